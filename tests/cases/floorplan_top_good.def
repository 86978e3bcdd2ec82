VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 130000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6296 BY 481 STEP 54 270 ;
TRACKS X 16 DO 1771 STEP 192 LAYER M7 ;
TRACKS X 80 DO 1771 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 2031 STEP 64 LAYER M7 ;
COMPONENTS 8 ;
    - u_link cre_link + FIXED ( 10000 80000 ) N ;
    - u_lane0 cre_lane + FIXED ( 10000 20000 ) N ;
    - u_lane1 cre_lane + FIXED ( 80000 20000 ) N ;
    - u_lane2 cre_lane + FIXED ( 180000 20000 ) FN ;
    - u_lane3 cre_lane + FIXED ( 250000 20000 ) FN ;
    - u_monitor droop_temp_monitor + FIXED ( 148000 36000 ) N ;
    - u_clock_buffer INVx1_ASAP7_75t_R + PLACED ( 154000 70000 ) N ;
    - u_station DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 100000 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 339958 100000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 160000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 160000 129958 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M5 RECT ( 148000 36000 ) ( 172000 54000 ) ;
    - LAYER M6 RECT ( 148000 36000 ) ( 172000 54000 ) ;
    - LAYER M7 RECT ( 148000 36000 ) ( 172000 54000 ) ;
    - PLACEMENT RECT ( 144000 32000 ) ( 176000 58000 ) ;
END BLOCKAGES
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_clock_buffer A ) + USE CLOCK
      + ROUTED M5 ( 160000 129958 ) ( * 70135 ) VIA45
      NEW M4 ( 160000 70135 ) ( 154081 * ) ;
    - monitor_clock ( u_monitor clk ) ( u_clock_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 154924 53964 ) ( * 60000 ) ( 154000 * ) ;
    - link_wire ( u_link issue_valid[0] ) ( u_lane1 issue_valid ) + USE SIGNAL
      + ROUTED M7 ( 80080 75000 ) ( * 80000 ) ;
END NETS
END DESIGN
