/* Timing model of the cre_tile case at SS, with the setup arc of rx_valid raised by 30 ps (bad case) */
library (cre_tile_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }

  cell ("cre_tile") {
    area : 0.525;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5114;
      rise_capacitance : 0.511385;
      rise_capacitance_range (0.371711, 0.511385);
      fall_capacitance : 0.510635;
      fall_capacitance_range (0.365101, 0.510635);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("49.82,50.09,50.36,50.87,51.83,52.5,53.5,56.98");
        }
        fall_constraint(template_1) {
 values("51.01,51.07,51.13,51.33,51.9,53.92,57.29,63.25");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("26.52,28.22,29.92,33.57,41.28,54.42,72.53,97.4");
        }
        cell_fall(template_2) {
 values("33.22,34.82,36.41,39.9,47.42,61.24,80.76,106.56");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("26.77,28.48,30.18,33.83,41.54,54.68,72.82,97.71");
        }
        cell_fall(template_2) {
 values("33.47,35.06,36.66,40.15,47.67,61.48,81.04,106.87");
        }
      }
    }
    pin("rx_valid") {
      direction : input;
      capacitance : 0.5065;
      rise_capacitance : 0.506500;
      rise_capacitance_range (0.366815, 0.506500);
      fall_capacitance : 0.506375;
      fall_capacitance_range (0.360785, 0.506375);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("5.18,3.39,1.61,-1.85,-8.5,-18.58,-32.66,-51",\
 "6.98,5.2,3.41,-0.04,-6.69,-16.78,-30.86,-49.2",\
 "8.79,7,5.22,1.76,-4.89,-14.97,-29.05,-47.39",\
 "12.6,10.82,9.03,5.58,-1.07,-11.16,-25.24,-43.58",\
 "20.74,18.95,17.17,13.72,7.06,-3.02,-17.1,-35.44",\
 "34.94,33.16,31.38,27.92,21.27,11.19,-2.89,-21.23",\
 "54.77,52.99,51.21,47.75,41.1,31.02,16.94,-1.4",\
 "82.08,80.29,78.51,75.06,68.4,58.32,44.24,25.9");
        }
        fall_constraint(template_3) {
 values("24.4,22.83,21.25,17.82,11.04,0.2,-14.04,-32.33",\
 "26.22,24.64,23.07,19.64,12.85,2.02,-12.22,-30.51",\
 "28.03,26.46,24.89,21.45,14.67,3.83,-10.41,-28.7",\
 "31.84,30.27,28.69,25.26,18.48,7.64,-6.6,-24.89",\
 "40.01,38.43,36.86,33.43,26.64,15.81,1.57,-16.72",\
 "54.54,52.96,51.39,47.96,41.17,30.34,16.1,-2.2",\
 "74.99,73.41,71.84,68.41,61.62,50.79,36.55,18.25",\
 "103.24,101.67,100.09,96.66,89.88,79.04,64.8,46.51");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("40.84,42.82,44.79,48.6,55.95,67.08,82.61,103.44",\
 "39.2,41.17,43.15,46.96,54.3,65.43,80.96,101.8",\
 "37.56,39.53,41.5,45.32,52.66,63.79,79.32,100.15",\
 "34.11,36.09,38.06,41.87,49.21,60.35,75.88,96.71",\
 "26.72,28.69,30.67,34.48,41.82,52.95,68.48,89.31",\
 "13.55,15.52,17.5,21.31,28.65,39.78,55.31,76.15",\
 "-4.99,-3.01,-1.04,2.78,10.12,21.25,36.78,57.61",\
 "-29.15,-27.18,-25.21,-21.39,-14.05,-2.92,12.61,33.44");
        }
        fall_constraint(template_3) {
 values("32.55,34.29,36.03,39.82,47.34,59.44,75.38,95.87",\
 "30.9,32.64,34.37,38.17,45.69,57.79,73.72,94.21",\
 "29.24,30.98,32.72,36.52,44.03,56.13,72.07,92.56",\
 "25.81,27.55,29.28,33.08,40.6,52.7,68.64,89.13",\
 "18.39,20.13,21.87,25.66,33.18,45.28,61.22,81.71",\
 "4.97,6.71,8.45,12.24,19.76,31.86,47.8,68.29",\
 "-14.05,-12.31,-10.57,-6.78,0.74,12.84,28.78,49.27",\
 "-40.37,-38.63,-36.89,-33.1,-25.58,-13.48,2.46,22.95");
        }
      }
    }
    pin("tx_valid") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("109.93,122.15,131.92,260.78,408.34",\
 "117.02,129.24,139.01,267.87,415.43",\
 "124.82,137.04,146.81,275.67,423.23",\
 "138.83,151.05,160.82,289.68,437.23",\
 "158.62,170.84,180.61,309.47,457.03",\
 "185.97,198.2,207.97,336.83,484.39");
        }
        rise_transition(template_5) {
 values("10.9,27.98,46.33,85.03,165.5,328.29,654.2");
        }
        cell_fall(template_4) {
 values("108.77,118.54,126.33,223.91,335.08",\
 "115.86,125.63,133.42,231.01,342.17",\
 "123.66,133.43,141.22,238.8,349.97",\
 "137.68,147.45,155.24,252.83,363.99",\
 "157.5,167.27,175.06,272.64,383.81",\
 "184.85,194.61,202.41,299.99,411.15");
        }
        fall_transition(template_6) {
 values("8.13,33.29,59.99,115.8,229.54,457.43");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("114.63,127.66,137.6,266.43,414.14",\
 "121.72,134.75,144.69,273.52,421.23",\
 "129.51,142.54,152.49,281.31,429.02",\
 "143.52,156.55,166.49,295.32,443.03",\
 "163.32,176.36,186.3,315.12,462.84",\
 "190.7,203.74,213.68,342.5,490.22");
        }
        rise_transition(template_5) {
 values("12.32,29.08,47.16,85.41,165.55,328.3,654.21");
        }
        cell_fall(template_4) {
 values("113.18,123.7,131.88,229.54,340.64",\
 "120.27,130.79,138.97,236.63,347.74",\
 "128.07,138.59,146.77,244.42,355.53",\
 "142.09,152.61,160.79,258.45,369.55",\
 "161.92,172.44,180.61,278.27,389.38",\
 "189.28,199.8,207.98,305.64,416.74");
        }
        fall_transition(template_5) {
 values("9.21,21.96,34.28,60.59,115.95,229.58,457.47");
        }
      }
    }
  }

}
