// W data station of one lane. Result slices queue in a FIFO and move on into
// two presented registers, A and B, which take turns driving the lane's slice
// of the W channel through one mux. The manager loads a register only while it
// is free, on registered conditions, so axi_wready reaches only the select.
module cre_axi_write_station
  import cre_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    store_valid,
  input  logic [SLICE_BITS-1:0]   store_data,
  input  logic [1:0]              load,
  input  logic                    accept,
  output logic                    has_data,
  output logic [SLICE_BITS-1:0]   wdata,
  output logic [SLICE_BITS/8-1:0] wstrb
);

  // The presented registers count towards the lane's WRITE_ENTRIES together
  // with the FIFO, because they take beats before the burst's address is out
  // and hold them until they are taken on the bus.
  localparam int FIFO_ENTRIES = WRITE_ENTRIES - 2;
  localparam int POINTER_BITS = $clog2(FIFO_ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_ENTRIES - 1);

  // The select drives the W pins through one mux, so it is kept in eight
  // copies of 16 data bits and 2 strobe bits each to hold its fanout down.
  // Synthesis must keep the copies apart.
  localparam int SELECT_COPIES = 8;
  localparam int GROUP_BITS = SLICE_BITS / SELECT_COPIES;
  localparam int GROUP_BYTES = GROUP_BITS / 8;

  logic [SLICE_BITS-1:0]    entries [FIFO_ENTRIES];
  logic [SLICE_BITS-1:0]    presented [2];
  logic [SLICE_BITS/8-1:0]  strobes [2];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    count;
  logic [POINTER_BITS:0]    count_left;
  logic                     push;
  logic                     pop;
  logic [SELECT_COPIES-1:0] select;

  assign push = store_valid && !flush;
  assign pop = |load && !flush;

  // The lane's store_valid arrives late, so the count is prepared without it.
  assign count_left = count - (POINTER_BITS+1)'(pop);

  // entries
  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[write_pointer] <= store_data;
    end
  end

  // presented registers
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (load[r]) begin
        presented[r] <= entries[read_pointer];
      end
    end
  end

  // A beat loaded while flushing completes a burst, so it has no strobes.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n) begin
        strobes[r] <= '0;
      end else if (load[r]) begin
        strobes[r] <= {(SLICE_BITS/8){!flush}};
      end
    end
  end

  // select copies
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (accept) begin
      select <= ~select;
    end
  end

  // W pins
  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_group
    assign wdata[GROUP_BITS*g +: GROUP_BITS] = select[g] ? presented[1][GROUP_BITS*g +: GROUP_BITS] : presented[0][GROUP_BITS*g +: GROUP_BITS];
    assign wstrb[GROUP_BYTES*g +: GROUP_BYTES] = select[g] ? strobes[1][GROUP_BYTES*g +: GROUP_BYTES] : strobes[0][GROUP_BYTES*g +: GROUP_BYTES];
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      has_data <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= push ? count_left + 1'b1 : count_left;
      has_data <= push || count_left != '0;
    end
  end

endmodule
