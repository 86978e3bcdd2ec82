VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 185 STEP 54 270 ;
COMPONENTS 4 ;
    - u_ram fakeram_256x64 + FIXED ( 0 4000 ) FN ;
    - u_address INVx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - u_data DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 24000 ) N ;
    - u_issue DFFHQNx1_ASAP7_75t_SL + PLACED ( 30000 45000 ) N ;
END COMPONENTS
PINS 5 ;
    - issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 49958 ) N ;
    - send_valid + NET send_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 31000 49958 ) N ;
    - operand_valid + NET operand_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 42 ) N ;
    - store_valid + NET store_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 31000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 25000 ) N ;
END PINS
NETS 3 ;
    - address ( u_ram addr_in[0] ) ( u_address Y ) + USE SIGNAL ;
    - data ( u_ram rd_out[0] ) ( u_data D ) + USE SIGNAL ;
    - issue_valid ( PIN issue_valid ) ( u_issue D ) + USE SIGNAL ;
END NETS
END DESIGN
