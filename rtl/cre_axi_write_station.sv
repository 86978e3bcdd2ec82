// W data station of one lane. Result slices queue in a FIFO and move on into
// two data banks, which take turns driving the lane's slice of the W channel.
// The banks are refilled only on registered conditions, so axi_wready never
// reaches the wide enables; it only moves the bank that drives the bus.
module cre_axi_write_station
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  store_valid,
  input  logic [SLICE_BITS-1:0] store_data,
  input  logic                  refill,
  input  logic                  taken,
  output logic                  has_data,
  output logic [SLICE_BITS-1:0] wdata
);

  // The two banks count towards the station's WRITE_ENTRIES.
  localparam int FIFO_ENTRIES = WRITE_ENTRIES - 2;
  localparam int POINTER_BITS = $clog2(FIFO_ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(FIFO_ENTRIES - 1);

  // The bank select drives the W pins through one mux, so it is kept in
  // eight copies of 16 bits each to hold the fanout down ahead of the port.
  // Synthesis must keep the copies apart.
  localparam int SELECT_COPIES = 8;
  localparam int GROUP_BITS = SLICE_BITS / SELECT_COPIES;

  logic [SLICE_BITS-1:0]    entries [FIFO_ENTRIES];
  logic [SLICE_BITS-1:0]    banks [2];
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    count;
  logic [POINTER_BITS:0]    count_left;
  logic                     push;
  logic                     bank_write;
  logic [SELECT_COPIES-1:0] bank_read;

  assign push = store_valid && !flush;

  // The lane's store_valid arrives late, so the count is prepared without it.
  assign count_left = count - (POINTER_BITS+1)'(refill);

  // entries
  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[write_pointer] <= store_data;
    end
  end

  // banks
  always_ff @(posedge core_clk) begin
    if (refill) begin
      banks[bank_write] <= entries[read_pointer];
    end
  end

  // bank select
  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_group
    assign wdata[GROUP_BITS*g +: GROUP_BITS] = bank_read[g] ? banks[1][GROUP_BITS*g +: GROUP_BITS] : banks[0][GROUP_BITS*g +: GROUP_BITS];
  end

  // The banks stay untouched while flushing, so a beat already on the bus
  // keeps its data until it is taken.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_read <= '0;
    end else if (flush) begin
      bank_write <= bank_read[0];
    end else begin
      if (refill) begin
        bank_write <= !bank_write;
      end
      if (taken) begin
        bank_read <= ~bank_read;
      end
    end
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
      if (refill) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= push ? count_left + 1'b1 : count_left;
      has_data <= push || count_left != '0;
    end
  end

endmodule
