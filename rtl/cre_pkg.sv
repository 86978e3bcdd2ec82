package cre_pkg;

  // sizing
  parameter int ADDERS_PER_LANE = 8;
  parameter int LANES = 4;
  parameter int FLIT_BITS = 512;
  parameter int SLICE_BITS = 128;
  parameter int HEADER_BITS = 32;

  // queues and buffers
  parameter int FLITS_PER_CHUNK = 128;
  parameter int RX_ENTRIES = 8;
  parameter int SKID_ENTRIES = 8;
  parameter int STAGING_SLOTS = 512;
  parameter int SLOT_BITS = 9;
  parameter int SEND_ENTRIES = 128;
  parameter int WRITE_ENTRIES = 16;
  parameter int DESC_ENTRIES = 128;
  parameter int BURST_BEATS = 16;
  parameter int BLOCK_BITS = 22;

  // step types
  typedef enum logic [2:0] {
    STEP_PUT              = 3'd0,
    STEP_REDUCE_PUT       = 3'd1,
    STEP_REDUCE_STORE_PUT = 3'd2,
    STEP_REDUCE_STORE     = 3'd3,
    STEP_STORE_PUT        = 3'd4,
    STEP_STORE            = 3'd5
  } step_type_t;

  // lane operations
  typedef enum logic [1:0] {
    OP_ADD          = 2'd0,
    OP_PASS_RING    = 2'd1,
    OP_PASS_OPERAND = 2'd2
  } lane_op_t;

  // cycles per flit for a data type
  function automatic int issue_interval(input bit fp32);
    int values;
    values = fp32 ? 4 : 8;
    return (values + ADDERS_PER_LANE - 1) / ADDERS_PER_LANE;
  endfunction

endpackage
