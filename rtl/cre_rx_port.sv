// Ring receive port. Flits from the west neighbor are registered and kept in
// an 8-entry buffer whose head the issue logic takes with pop. An empty buffer
// passes the input register straight to the head, so a flit can be issued in
// the cycle after it arrives. Every flit that leaves returns a credit, and the
// running CRC-32 of each chunk is checked against the header of its flit 127.
module cre_rx_port
  import cre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   stop,

  // ring pins
  input  logic                   rx_valid,
  input  logic [HEADER_BITS-1:0] rx_header,
  input  logic [FLIT_BITS-1:0]   rx_data,
  input  logic                   rx_active,
  output logic                   rx_credit,
  output logic                   rx_ready,

  // buffer head to the issue logic
  output logic                   link_up,
  output logic                   head_valid,
  output logic [HEADER_BITS-1:0] head_header,
  output logic [FLIT_BITS-1:0]   head_data,
  output logic                   head_crc_bad,
  input  logic                   pop,

  // error events
  output logic                   crc_error,
  output logic                   overrun
);

  localparam int POINTER_BITS = $clog2(RX_ENTRIES);
  localparam int INDEX_BITS = $clog2(FLITS_PER_CHUNK);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(FLITS_PER_CHUNK - 1);

  // input register
  logic                   in_valid;
  logic                   in_active;
  logic                   in_ready;
  logic [HEADER_BITS-1:0] in_header;
  logic [FLIT_BITS-1:0]   in_data;

  // A flit is judged by the rx_ready that was on the pins with it, so in_ready
  // keeps that level for the cycle in which the flit sits in the register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_active <= 1'b0;
      in_ready <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_active <= rx_active;
      in_ready <= rx_ready;
      rx_ready <= !stop;
    end
  end

  always_ff @(posedge core_clk) begin
    in_header <= rx_header;
    in_data <= rx_data;
  end

  // link state
  logic running;

  assign link_up = in_active && in_ready;
  assign running = link_up && !stop;

  // accept or discard
  logic [POINTER_BITS:0]   count;
  logic [INDEX_BITS-1:0]   frame_index;
  logic                    full;
  logic                    accept;
  logic                    in_last;

  assign full = count == (POINTER_BITS + 1)'(RX_ENTRIES);
  assign accept = in_valid && running && !full;
  assign in_last = frame_index == LAST_INDEX;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= in_valid && (!link_up || full);
    end
  end

  // chunk framing since link up
  always_ff @(posedge core_clk) begin
    if (!rst_n || !running) begin
      frame_index <= '0;
    end else if (accept) begin
      frame_index <= frame_index + 1'b1;
    end
  end

  // buffer storage
  logic [HEADER_BITS-1:0]  buffer_header [RX_ENTRIES];
  logic [FLIT_BITS-1:0]    buffer_data [RX_ENTRIES];
  logic [RX_ENTRIES-1:0]   buffer_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // The accepted flit is written even when it falls through and is taken at
  // once, so the wide write enables do not wait for pop.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RX_ENTRIES; i++) begin
      if (accept && write_pointer == POINTER_BITS'(i)) begin
        buffer_header[i] <= in_header;
        buffer_data[i] <= in_data;
        buffer_last[i] <= in_last;
      end
    end
  end

  // head and fall-through
  logic buffered;
  logic head_last;
  logic take;
  logic store;
  logic release_entry;
  logic chunk_failed;

  assign buffered = count != '0;
  assign head_header = buffered ? buffer_header[read_pointer] : in_header;
  assign head_data = buffered ? buffer_data[read_pointer] : in_data;
  assign head_last = buffered ? buffer_last[read_pointer] : in_last;

  // Flit 127 never falls through: its CRC result is registered with its
  // buffer write, so it can be issued one cycle after arrival at the earliest.
  assign head_valid = running && (buffered || (accept && !in_last));
  assign head_crc_bad = head_last && chunk_failed;

  assign take = pop && head_valid;
  assign store = accept && !(take && !buffered);
  assign release_entry = take && buffered;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !running) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(release_entry);
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (release_entry) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // running CRC
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] remainder;
  logic        check;

  cre_crc32_flit u_crc (
    .crc_in  (crc_state),
    .data    (in_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n || !running) begin
      crc_state <= '0;
    end else if (accept) begin
      crc_state <= in_last ? '0 : crc_next;
    end
  end

  // A good chunk leaves a zero remainder after its own CRC.
  always_ff @(posedge core_clk) begin
    if (accept && in_last) begin
      remainder <= crc_next ^ in_header;
    end
  end

  assign chunk_failed = remainder != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      check <= accept && in_last;
      crc_error <= check && chunk_failed;
    end
  end

  // credits
  logic                  link_was_up;
  logic [POINTER_BITS:0] owed;
  logic [POINTER_BITS:0] owed_start;
  logic                  credit_next;

  assign owed_start = (link_up && !link_was_up) ? (POINTER_BITS + 1)'(RX_ENTRIES) : owed;
  assign credit_next = running && (owed_start != '0 || take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_was_up <= 1'b0;
      owed <= '0;
      rx_credit <= 1'b0;
    end else begin
      link_was_up <= link_up;
      owed <= running ? owed_start + (POINTER_BITS + 1)'(take) - (POINTER_BITS + 1)'(credit_next) : '0;
      rx_credit <= credit_next;
    end
  end

endmodule
