module cre_lane
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // issue from the link partition
  input  logic                  issue_valid,
  input  logic [1:0]            issue_op,
  input  logic                  issue_fp32,
  input  logic [SLOT_BITS-1:0]  issue_slot,
  input  logic                  issue_to_send,
  input  logic                  issue_to_store,
  input  logic [SLICE_BITS-1:0] issue_data,
  input  logic                  flush,

  // operand beats from the read station
  input  logic                  operand_valid,
  input  logic [SLICE_BITS-1:0] operand_data,

  // droop throttle
  input  logic                  throttle,

  // results
  output logic                  send_valid,
  output logic [SLICE_BITS-1:0] send_data,
  output logic                  store_valid,
  output logic [SLICE_BITS-1:0] store_data
);

endmodule
