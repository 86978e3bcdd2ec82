// Codes that the monitor model presents, set by the testbench
package cre_monitor_stim_pkg;

  logic [7:0] droop_code = 8'd0;
  logic [7:0] temp_code = 8'd64;

endpackage
