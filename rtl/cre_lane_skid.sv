// First-in first-out skid for flits that reach the adders while they are throttled.
// The oldest entry is kept in its own head register, so the adders see it straight
// from a flop. The other entries wait in a ring of ENTRIES - 1 registers and move
// into the head register as it is popped. A push into an empty skid, or one that
// coincides with popping the last entry, goes straight into the head register.
module cre_lane_skid #(
  parameter int WIDTH = 8,
  parameter int ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int RING_ENTRIES = ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(RING_ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    head_load;
  logic                    head_from_push;
  logic                    ring_push;
  logic                    ring_pop;

  // entry movement
  assign head_from_push = push & (empty | (count == COUNT_BITS'(1) & pop));
  assign ring_push = push & ~head_from_push;
  assign ring_pop = pop & (count > COUNT_BITS'(1));
  assign head_load = head_from_push | ring_pop;

  // occupancy
  // The empty flag has its own flop, apart from the count, because it selects the
  // lane's bypass mux for every bit of the head on the way to the adders.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      empty <= (empty | (count == COUNT_BITS'(1) & pop)) & ~push;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ring storage
  logic [WIDTH-1:0] entry [RING_ENTRIES];

  always_ff @(posedge clk) begin
    if (ring_push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // oldest ring entry
  logic [WIDTH-1:0] ring_head;

  always_comb begin
    ring_head = entry[0];
    for (int i = 1; i < RING_ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        ring_head = entry[i];
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_from_push ? push_data : ring_head;
    end
  end

endmodule
