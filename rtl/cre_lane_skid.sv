// First-in first-out skid for flits that reach the adders while they are throttled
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

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign empty = count == '0;

  // storage
  logic [WIDTH-1:0] entry [ENTRIES];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head = entry[read_pointer];

endmodule
