// Register ring node on reg_clk. A whole three-word packet is taken in and
// then either forwarded unchanged or, when it is a request to this node,
// carried out in the core domain through a four-phase request and acknowledge
// handshake before the response goes out in its place. The address, data and
// write flag stay in the packet registers, stable while the request is high.
module cre_reg_node (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic [5:0]  node_id,

  // ring
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        irq,

  // from the core domain
  input  logic        core_rst_n,
  input  logic        core_irq,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        error,

  // to the core domain
  output logic        request,
  output logic        write,
  output logic [6:0]  address,
  output logic [31:0] wdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    ACCESS,
    RELEASE,
    SEND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  capture;
  logic        packet_done;
  logic [15:0] word0;
  logic [15:0] word1;
  logic [15:0] word2;
  logic        match;
  logic        core_up;
  logic        ack_sync;
  logic        set_status;
  logic        status_error;
  logic        load_rdata;
  logic [1:0]  send_index;

  cre_reg_parser u_parser (
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .idle        (state == IDLE),
    .in_valid    (in_valid),
    .capture     (capture),
    .packet_done (packet_done)
  );

  // crossings
  cre_sync2 u_core_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  cre_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  cre_sync2 u_irq_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  // requests are operations 000 and 001
  assign match = word0[15:10] == node_id && word0[9:8] == 2'b00;

  // sequence
  always_comb begin
    state_next = state;
    set_status = 1'b0;
    status_error = 1'b0;
    load_rdata = 1'b0;
    case (state)
      IDLE: begin
        if (packet_done) begin
          state_next = match ? START : SEND;
        end
      end
      START: begin
        if (!core_up) begin
          set_status = 1'b1;
          status_error = 1'b1;
          state_next = SEND;
        end else if (!ack_sync) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (!core_up) begin
          set_status = 1'b1;
          status_error = 1'b1;
          state_next = RELEASE;
        end else if (ack_sync) begin
          set_status = 1'b1;
          status_error = error;
          load_rdata = !word0[7] && !error;
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_sync) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_index == 2'd2) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == ACCESS;
    end
  end

  // Packet words. A response keeps the node and register numbers, and the
  // operation becomes done (10x) or error (11x).
  always_ff @(posedge reg_clk) begin
    if (capture[0]) begin
      word0 <= in_data;
    end else if (set_status) begin
      word0[9:8] <= {1'b1, status_error};
    end
    if (capture[1]) begin
      word1 <= in_data;
    end else if (load_rdata) begin
      word1 <= rdata[15:0];
    end
    if (capture[2]) begin
      word2 <= in_data;
    end else if (load_rdata) begin
      word2 <= rdata[31:16];
    end
  end

  assign write = word0[7];
  assign address = word0[6:0];
  assign wdata = {word2, word1};

  // send
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      send_index <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= state == SEND;
      if (state == SEND) begin
        send_index <= send_index == 2'd2 ? 2'd0 : send_index + 2'd1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    case (send_index)
      2'd0: out_data <= word0;
      2'd1: out_data <= word1;
      default: out_data <= word2;
    endcase
  end

endmodule
