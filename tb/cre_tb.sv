// Top-level testbench of the all-reduce engine
module cre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cre_ref_pkg::*;

  localparam int RX_CREDITS = 8;
  localparam int LOW_CYCLES = 16;

  // register reply checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_WRITE = 1;
  localparam int CHECK_READ = 2;
  localparam int CHECK_VALUE = 3;

  // run settings
  string test = "steps";
  int seed_value = 1;
  real core_period = 0.714;
  real reg_period = 5.0;
  real watchdog_ns = 300000.0;
  logic [63:0] seed;

  // clocks
  logic core_clk = 0;
  logic reg_clk = 0;
  int core_cycle = 0;
  int reg_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      /* verilator lint_off ZERODLY */
      #(core_period / 2.0);
      /* verilator lint_on ZERODLY */
      core_clk = ~core_clk;
    end
  end

  // The register clock starts at an odd offset so that its edges walk across the core clock.
  localparam real REG_CLOCK_START = 1.37;

  initial begin
    #(REG_CLOCK_START);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // design ports
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic rx_valid;
  logic [31:0] rx_header;
  logic [511:0] rx_data;
  logic rx_active;
  logic rx_credit;
  logic rx_ready;
  logic tx_valid;
  logic [31:0] tx_header;
  logic [511:0] tx_data;
  logic tx_active;
  logic tx_credit;
  logic tx_ready;
  logic [3:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic reg_in_valid;
  logic [15:0] reg_in_data;
  logic reg_out_valid;
  logic [15:0] reg_out_data;
  logic [5:0] reg_node_id;
  logic reg_irq;

  cre dut (.*);

  cre_axi_memory u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(core_cycle),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready)
  );

  // ------------------------------------------------------------------
  // results

  int errors = 0;

  function automatic void finish_run();
    int total;
    total = errors + u_memory.errors;
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", total, test);
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // watchdog, and an end to runs that keep failing
  always #1000 begin
    if (errors + u_memory.errors > 30) finish_run();
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  function automatic int random_below(input int limit);
    logic [63:0] r;
    r = next_random(seed);
    return int'(r[40:9] % limit);
  endfunction

  // ------------------------------------------------------------------
  // reset rules at the ports

  bit reset_checks = 0;
  bit reset_reported = 0;
  bit release_reported = 0;
  bit ready_edge_shown = 0;
  bit core_reset_edge = 0;
  bit reg_reset_edge = 0;
  int core_release_edge = 0;
  int reg_low_count = 0;

  // Release edges count from the first rising edge after the pin rises. The
  // bench never moves a reset pin at a clock edge, so there is no race here.
  // A pin that starts low has not fallen, and the synchronizer models act on
  // the fall, so such a first reset is not judged until it has been released.
  bit core_fell = 0;
  bit reg_fell = 0;

  always @(negedge core_rst_n) begin
    core_reset_edge = 0;
    core_fell = 1;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_edge = 0;
    reg_fell = 1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_reset_edge = core_fell;
      core_release_edge = 0;
    end else if (core_release_edge < 1000000) begin
      core_release_edge++;
    end
  end

  always @(posedge reg_clk) if (reg_rst_n !== 1'b1) reg_reset_edge = reg_fell;

  // Each output is judged as registered at the last rising edge: low from the
  // first edge of a core reset, readies and links up at edge 5 or 6, the AXI4
  // readies at edge 6, and no valid or credit before edge 6.
  always @(negedge core_clk) begin
    logic [8:0] quiet;
    quiet = {rx_ready, tx_active, rx_credit, tx_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready};
    if (core_rst_n !== 1'b1) begin
      if (!reset_checks || core_release_edge != 0) reset_reported = 0;
      reset_checks = 1;
      if (core_reset_edge && quiet !== 0 && !reset_reported) begin
        fail($sformatf("port not idle in core reset: rx_ready tx_active rx_credit tx_valid arvalid awvalid wvalid rready bready %b", quiet));
        reset_reported = 1;
      end
      release_reported = 0;
    end else if (reset_checks && !release_reported) begin
      if (core_release_edge <= 4 && quiet !== 0) begin
        fail($sformatf("edge %0d after the core reset: rx_ready tx_active rx_credit tx_valid arvalid awvalid wvalid rready bready %b",
                       core_release_edge, quiet));
        release_reported = 1;
      end
      if (core_release_edge == 5 && quiet[6:0] !== 0) begin
        fail($sformatf("edge 5 after the core reset: rx_credit tx_valid arvalid awvalid wvalid rready bready %b", quiet[6:0]));
        release_reported = 1;
      end
      if (core_release_edge == 5 && !ready_edge_shown) begin
        $display("FIGURE link_ready_edge %0d", rx_ready === 1'b1 && tx_active === 1'b1 ? 5 : 6);
        ready_edge_shown = 1;
      end
      if (core_release_edge == 6 && (rx_ready !== 1'b1 || tx_active !== 1'b1 || axi_rready !== 1'b1 || axi_bready !== 1'b1)) begin
        fail($sformatf("edge 6 after the core reset: rx_ready %b tx_active %b axi_rready %b axi_bready %b",
                       rx_ready, tx_active, axi_rready, axi_bready));
        release_reported = 1;
      end
      if (core_release_edge > 8 && $isunknown(quiet)) begin
        fail("unknown control output after reset");
        release_reported = 1;
      end
      if (core_release_edge > 8 && (axi_rready !== 1 || axi_bready !== 1)) begin
        fail("axi_rready or axi_bready low out of reset");
        release_reported = 1;
      end
    end
  end

  int rx_ready_fall = 0;
  int tx_active_fall = 0;
  logic last_rx_ready = 0;
  logic last_tx_active = 0;
  always @(negedge core_clk) begin
    if (last_rx_ready === 1'b1 && rx_ready !== 1'b1) rx_ready_fall = core_cycle;
    if (last_tx_active === 1'b1 && tx_active !== 1'b1) tx_active_fall = core_cycle;
    if (reset_checks && last_rx_ready !== 1'b1 && rx_ready === 1'b1 && core_cycle - rx_ready_fall < LOW_CYCLES)
      fail($sformatf("rx_ready rose %0d cycles after it fell", core_cycle - rx_ready_fall));
    if (reset_checks && last_tx_active !== 1'b1 && tx_active === 1'b1 && core_cycle - tx_active_fall < LOW_CYCLES)
      fail($sformatf("tx_active rose %0d cycles after it fell", core_cycle - tx_active_fall));
    last_rx_ready = rx_ready;
    last_tx_active = tx_active;
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n) reg_low_count++;
    else reg_low_count = 0;
    if (reset_checks && !reg_rst_n && reg_reset_edge && (reg_out_valid !== 0 || reg_irq !== 0))
      fail($sformatf("register node not idle in reset: reg_out_valid %b reg_irq %b", reg_out_valid, reg_irq));
    if (reset_checks && reg_rst_n && reg_low_count == 0 && $isunknown({reg_out_valid, reg_irq}) && reg_cycle > 40)
      fail("unknown register ring output");
  end

  // ------------------------------------------------------------------
  // west neighbor: sender on our rx link

  flit_t west_stream[$];
  bit west_enable = 1;
  bit west_hold = 0;
  int west_release = 0;
  bit west_force = 0;
  bit west_junk = 0;
  bit west_follow_stop = 0;
  int west_gap_percent = 0;
  int west_credits = 0;
  logic west_ready_seen = 0;
  logic west_credit_seen = 0;
  bit west_up = 0;
  int west_sent = 0;
  int west_send_cycle [int];
  int west_ready_fall_cycle = 0;
  bit west_active_out = 0;
  int west_active_fall_cycle = -100;
  int west_drop_cycle = -1;

  // ------------------------------------------------------------------
  // east neighbor: receiver on our tx link

  flit_t east_expect[$];
  string east_label[$];
  flit_t east_buffer[$];
  bit east_enable = 1;
  bit east_follow_stop = 0;
  int east_consume_percent = 100;
  int east_credits_due = 0;
  logic east_active_seen = 0;
  bit east_up = 0;
  int east_down_cycle = -100;
  int east_received = 0;
  int east_cycle_of [int];
  int east_discarded = 0;
  int east_active_fall_cycle = 0;
  realtime east_time_of [int];
  bit east_ready_out = 0;
  bit east_junk = 0;
  int east_ready_fall_cycle = -100;
  int east_valid_cycle = -100;
  bit scramble = 0;

  // falls and a flit taken in set cycles, and a limit on flits taken (-1 for none)
  int east_drop_cycle = -1;
  int east_take_cycle = -1;
  int east_take_limit = -1;

  // ring tiles beyond the east neighbor, for the ring run
  bit ring_mode = 0;
  logic [2:0] ring_kinds[5];
  int ring_steps = 5;
  int ring_items = 0;
  int ring_b_item = 0;
  int ring_c_item = 0;
  int ring_chunks = 0;
  logic ring_fp32 = 0;
  flit_t ring_c_fifo[$];
  flit_t ring_b_send[$];
  flit_t ring_c_send[$];
  logic [511:0] ring_out [int];
  logic [31:0] ring_crc [int];

  function automatic int ring_key(input int tile, input int step, input int chunk, input int index);
    return ((tile * 8 + step) * 256 + chunk) * 128 + index;
  endfunction

  function automatic flit_t ring_flit(input int tile, input int step, input int chunk, input int index);
    flit_t f;
    f.data = ring_out[ring_key(tile, step, chunk, index)];
    f.header = index < 127 ? flit_header(8'h10 + 8'(step), chunk, index, ring_fp32) : ring_crc[ring_key(tile, step, chunk, 0)];
    return f;
  endfunction

  function automatic void east_check(input flit_t f);
    int element;
    if (east_expect.size() == 0) begin
      fail($sformatf("tx flit with no flit expected: header %h", f.header));
      return;
    end
    if (f.header !== east_expect[0].header || f.data !== east_expect[0].data) begin
      element = 0;
      while (element < 32 && f.data[16*element +: 16] === east_expect[0].data[16*element +: 16]) element++;
      fail($sformatf("tx flit %s: header %h want %h; first differing 16-bit element %0d: %h want %h",
                     east_label[0], f.header, east_expect[0].header, element,
                     element < 32 ? f.data[16*element +: 16] : 16'h0, element < 32 ? east_expect[0].data[16*element +: 16] : 16'h0));
    end
    void'(east_expect.pop_front());
    void'(east_label.pop_front());
  endfunction

  // neighbor and ring tile models, one step per cycle
  always @(negedge core_clk) begin
    if (scramble) begin
      rx_valid = random_below(2);
      rx_header = 32'(next_random(seed));
      rx_data = random_flit(seed);
      rx_active = random_below(2);
      tx_credit = random_below(2);
      tx_ready = random_below(2);
      west_ready_seen = 0;
      west_credit_seen = 0;
      east_active_seen = 0;
      east_up = 0;
      east_buffer.delete();
    end else begin
      model_step();
    end
  end

  task automatic model_step();
    bit up;
    int chunk, step, index;
    flit_t f;

    // east link state; a level that falls stays low for 16 cycles
    if (core_cycle == east_drop_cycle) east_enable = 0;
    if (east_ready_out && !east_enable) east_ready_fall_cycle = core_cycle;
    east_ready_out = east_enable && (east_ready_out || core_cycle - east_ready_fall_cycle >= LOW_CYCLES);
    tx_ready = east_ready_out;
    up = east_ready_out && east_active_seen;
    if (east_up && !up) begin
      east_buffer.delete();
      east_credits_due = 0;
      east_down_cycle = core_cycle;
    end
    if (!east_up && up) east_credits_due = RX_CREDITS;
    east_up = up;

    // east arrival; the port rules in reset are checked on their own
    if (tx_valid === 1'b1 && core_rst_n === 1'b1 && core_release_edge > 5) begin
      f.header = tx_header;
      f.data = tx_data;
      east_valid_cycle = core_cycle;
      if (tx_active !== 1'b1) fail("tx_valid while tx_active is low");
      if (!east_up) begin
        if (core_cycle - east_down_cycle > 1) fail("tx flit while the east link is down");
        east_discarded++;
      end else if (east_buffer.size() >= RX_CREDITS) begin
        fail("tx flit with no credit left");
      end else begin
        east_check(f);
        east_buffer.push_back(f);
        east_cycle_of[east_received] = core_cycle;
        east_time_of[east_received] = $realtime;
        east_received++;
      end
    end
    if (east_active_seen && tx_active !== 1'b1) begin
      east_active_fall_cycle = core_cycle;
      if (east_follow_stop) east_enable = 0;
    end
    east_active_seen = tx_active === 1'b1;

    // east consumer, or tiles B and C of the ring
    if (ring_mode) begin
      if (ring_b_item < ring_items) begin
        chunk = ring_b_item / (ring_steps * FLITS);
        step = (ring_b_item % (ring_steps * FLITS)) / FLITS;
        index = ring_b_item % FLITS;
        if ((!takes_ring(ring_kinds[step]) || east_buffer.size() > 0) &&
            (!sends(ring_kinds[step]) || ring_b_send.size() < FLITS)) begin
          if (takes_ring(ring_kinds[step])) begin
            void'(east_buffer.pop_front());
            east_credits_due++;
          end
          if (sends(ring_kinds[step])) ring_b_send.push_back(ring_flit(1, step, chunk, index));
          ring_b_item++;
        end
      end
      if (ring_c_item < ring_items) begin
        chunk = ring_c_item / (ring_steps * FLITS);
        step = (ring_c_item % (ring_steps * FLITS)) / FLITS;
        index = ring_c_item % FLITS;
        if ((!takes_ring(ring_kinds[step]) || ring_c_fifo.size() > 0) &&
            (!sends(ring_kinds[step]) || ring_c_send.size() < FLITS)) begin
          if (takes_ring(ring_kinds[step])) void'(ring_c_fifo.pop_front());
          if (sends(ring_kinds[step])) ring_c_send.push_back(ring_flit(2, step, chunk, index));
          ring_c_item++;
        end
      end

      // send queues onto the links, one flit a cycle
      if (ring_b_send.size() > 0 && ring_c_fifo.size() < RX_CREDITS) ring_c_fifo.push_back(ring_b_send.pop_front());
      if (ring_c_send.size() > 0 && west_stream.size() < 2) west_stream.push_back(ring_c_send.pop_front());
    end else if (east_buffer.size() > 0 &&
                 (core_cycle == east_take_cycle || (east_take_limit != 0 && random_below(100) < east_consume_percent))) begin
      void'(east_buffer.pop_front());
      east_credits_due++;
      if (east_take_limit > 0) east_take_limit--;
    end

    // east credit pulses
    tx_credit = 0;
    if (east_up && east_credits_due > 0) begin
      tx_credit = 1;
      east_credits_due--;
    end

    // ready and a credit in every cycle until tx_active is high at the pins
    if (east_junk && tx_active === 1'b1) east_junk = 0;
    if (east_junk) begin
      tx_ready = 1;
      tx_credit = 1;
    end

    // west link state, on the ready and credit registered last cycle
    if (core_cycle == west_drop_cycle) west_enable = 0;
    if (west_active_out && !west_enable) west_active_fall_cycle = core_cycle;
    west_active_out = west_enable && (west_active_out || core_cycle - west_active_fall_cycle >= LOW_CYCLES);
    rx_active = west_active_out;
    up = west_active_out && west_ready_seen;
    if (!up) west_credits = 0;
    else if (west_credit_seen) west_credits++;
    if (west_credits > RX_CREDITS) fail($sformatf("west neighbor holds %0d credits", west_credits));
    west_up = up;

    // west send
    rx_valid = 0;
    if (west_force && west_stream.size() > 0) begin
      rx_valid = 1;
      rx_header = west_stream[0].header;
      rx_data = west_stream[0].data;
      west_force = 0;
    end else if (up && west_credits > 0 && west_stream.size() > 0 && (!west_hold || west_release > 0) &&
                 random_below(100) >= west_gap_percent) begin
      f = west_stream.pop_front();
      rx_valid = 1;
      rx_header = f.header;
      rx_data = f.data;
      west_credits--;
      west_send_cycle[west_sent] = core_cycle;
      west_sent++;
      if (west_release > 0) west_release--;
    end
    if (!rx_valid) begin
      rx_header = f.header ^ 32'h5A5A_0001;
      rx_data = ~f.data;
    end

    // a flit in every cycle until rx_ready is high at the pins
    if (west_junk && rx_ready === 1'b1) west_junk = 0;
    if (west_junk) begin
      rx_valid = 1;
      rx_header = 32'hFFFF_FFFF;
      rx_data = {16{32'hA5A5_0000 | 32'(core_cycle)}};
    end
    if (west_ready_seen && rx_ready !== 1'b1) begin
      west_ready_fall_cycle = core_cycle;
      if (west_follow_stop) begin
        west_enable = 0;
        west_stream.delete();
      end
    end
    west_ready_seen = rx_ready === 1'b1;
    west_credit_seen = rx_credit === 1'b1;
  endtask

  // ------------------------------------------------------------------
  // register ring master

  logic [5:0] node_id = 6'd21;
  typedef struct {
    logic [47:0] words;
    int start;
    realtime start_time;
  } packet_t;
  packet_t out_packets[$];
  int out_run = 0;
  int out_start = 0;
  realtime out_start_time = 0;
  logic [47:0] out_words;
  bit out_cut = 0;
  int last_in_cycle = 0;

  // output framing
  // Nothing is judged before the first register reset: a random start state
  // may send part of a packet.
  bit reg_reset_seen = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) out_cut = 1;
    if (!reg_rst_n) reg_reset_seen = 1;
    if (!reg_reset_seen) begin
      out_run = 0;
    end else if (reg_out_valid === 1'b1) begin
      if (out_run == 0) begin
        out_start = reg_cycle;
        out_start_time = $realtime;
      end
      if (out_run < 3) out_words[16*out_run +: 16] = reg_out_data;
      out_run++;
    end else begin
      if (out_run == 3) out_packets.push_back('{out_words, out_start, out_start_time});
      else if (out_run != 0 && !out_cut) fail($sformatf("register ring packet of %0d words", out_run));
      out_run = 0;
      out_cut = !reg_rst_n;
    end
  end

  task automatic send_words(input logic [47:0] words, input int length);
    @(negedge reg_clk);
    for (int k = 0; k < length; k++) begin
      reg_in_valid = 1;
      reg_in_data = k < 3 ? words[16*k +: 16] : 16'(next_random(seed));
      last_in_cycle = reg_cycle;
      @(negedge reg_clk);
    end
    reg_in_valid = 0;
    reg_in_data = 16'(next_random(seed));
  endtask

  function automatic logic [47:0] packet_words(input logic [5:0] node, input logic [2:0] op, input logic [6:0] number,
                                               input logic [31:0] value);
    return {value[31:16], value[15:0], node, op, number};
  endfunction

  // One process owns the ring input and carries out every access. The
  // simulator inlines tasks at each call, and this keeps the packet code in one place.
  logic [2:0] request_op;
  logic [6:0] request_number;
  logic [31:0] request_value;
  logic [31:0] request_want;
  logic [31:0] request_mask;
  int request_check;
  int request_timeout;
  bit request_pending = 0;
  bit reply_answered;
  logic [2:0] reply_op;
  logic [31:0] reply_data;

  initial begin
    packet_t p;
    int waited;
    forever begin
      wait (request_pending);
      out_packets.delete();
      send_words(packet_words(node_id, request_op, request_number, request_value), 3);
      waited = 0;
      while (out_packets.size() == 0 && waited < request_timeout) begin
        @(negedge reg_clk);
        waited++;
      end
      reply_answered = out_packets.size() != 0;
      reply_op = 3'b010;
      reply_data = 0;
      if (reply_answered) begin
        p = out_packets.pop_front();
        reply_op = p.words[9:7];
        reply_data = p.words[47:16];
        if (p.words[15:10] != node_id || p.words[6:0] != request_number)
          fail($sformatf("response to register %h names node %0d register %h", request_number, p.words[15:10], p.words[6:0]));
      end
      check_reply();
      repeat (1 + random_below(2)) @(negedge reg_clk);
      request_pending = 0;
    end
  end

  // one request and its response; answered is 0 when none came
  task automatic reg_access(input logic [2:0] op, input logic [6:0] number, input logic [31:0] value,
                            output bit answered, output logic [2:0] response, output logic [31:0] data,
                            input int timeout = 600);
    request_op = op;
    request_number = number;
    request_value = value;
    request_timeout = timeout;
    request_check = CHECK_NONE;
    request_pending = 1;
    wait (!request_pending);
    answered = reply_answered;
    response = reply_op;
    data = reply_data;
  endtask

  function automatic void check_reply();
    if (request_check == CHECK_NONE) return;
    if (!reply_answered) fail($sformatf("no response from register %h", request_number));
    else if (request_check == CHECK_WRITE) begin
      if (reply_op != OP_WRITE_DONE || reply_data != request_value)
        fail($sformatf("write of %h to register %h answered with op %b data %h", request_value, request_number, reply_op, reply_data));
    end else if (reply_op != OP_READ_DONE) fail($sformatf("read of register %h answered with op %b", request_number, reply_op));
    else if (request_check == CHECK_VALUE && (reply_data & request_mask) !== (request_want & request_mask))
      fail($sformatf("register %h reads %h, want %h (mask %h)", request_number, reply_data, request_want, request_mask));
  endfunction

  task automatic reg_call(input logic [2:0] op, input logic [6:0] number, input logic [31:0] value,
                          input int check, input logic [31:0] want, input logic [31:0] mask);
    request_op = op;
    request_number = number;
    request_value = value;
    request_timeout = 600;
    request_check = check;
    request_want = want;
    request_mask = mask;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic reg_write(input logic [6:0] number, input logic [31:0] value);
    reg_call(OP_WRITE, number, value, CHECK_WRITE, 0, 0);
  endtask

  task automatic reg_read(input logic [6:0] number, output logic [31:0] value);
    reg_call(OP_READ, number, 0, CHECK_READ, 0, 0);
    value = reply_data;
  endtask

  task automatic reg_expect(input logic [6:0] number, input logic [31:0] want, input logic [31:0] mask = '1);
    reg_call(OP_READ, number, 0, CHECK_VALUE, want, mask);
  endtask

  // ------------------------------------------------------------------
  // resets and set-up

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic hold_core_reset(input int cycles);
    core_rst_n = 0;
    core_cycles(cycles);
    #(core_period * 0.3);
    core_rst_n = 1;
  endtask

  task automatic hold_reg_reset(input int cycles);
    reg_rst_n = 0;
    reg_cycles(cycles);
    #(reg_period * 0.3);
    reg_rst_n = 1;
  endtask

  // The minimum lengths in time. The core reset needs 64 core and 8 register
  // cycles, whichever is longer.
  function automatic realtime core_reset_minimum();
    return 64.0 * core_period > 8.0 * reg_period ? 64.0 * core_period : 8.0 * reg_period;
  endfunction

  function automatic realtime reg_reset_minimum();
    return 8.0 * reg_period;
  endfunction

  function automatic bit near_edge(input realtime t);
    real core_phase, reg_phase;
    core_phase = t - $floor(t / (core_period / 2.0)) * (core_period / 2.0);
    reg_phase = (t - REG_CLOCK_START) - $floor((t - REG_CLOCK_START) / (reg_period / 2.0)) * (reg_period / 2.0);
    return core_phase < 0.03 || core_phase > core_period / 2.0 - 0.03 ||
           reg_phase < 0.03 || reg_phase > reg_period / 2.0 - 0.03;
  endfunction

  // A pin that moves at a clock edge may be counted at that edge or the next,
  // so both ends of a pulse are kept 30 ps clear of either clock's edges.
  task automatic clear_of_edges(input realtime length, input realtime other_length = 0.0);
    int tries;
    tries = 0;
    while ((near_edge($realtime) || near_edge($realtime + length) || near_edge($realtime + other_length)) && tries < 100) begin
      #0.011;
      tries++;
    end
  endtask

  task automatic pulse_core_reset(input realtime length);
    clear_of_edges(length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input realtime length);
    clear_of_edges(length);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  task automatic pulse_both_resets();
    clear_of_edges(core_reset_minimum(), reg_reset_minimum());
    fork
      begin
        core_rst_n = 0;
        #(core_reset_minimum());
        core_rst_n = 1;
      end
      begin
        reg_rst_n = 0;
        #(reg_reset_minimum());
        reg_rst_n = 1;
      end
    join
  endtask

  task automatic start_up();
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    reg_node_id = node_id;
    reg_in_valid = 0;
    reg_in_data = 0;
    rx_valid = 0;
    rx_header = 0;
    rx_data = 0;
    rx_active = 0;
    tx_credit = 0;
    tx_ready = 0;

    // The resets fall after time 0. A fall at time 0 can come before the
    // design's processes wait for it, and the synchronizers then miss it.
    u_memory.quiet = 1;
    core_rst_n = 1;
    reg_rst_n = 1;
    #(core_period * 1.25);
    core_rst_n = 0;
    reg_rst_n = 0;
    u_memory.quiet = 0;
    fork
      hold_core_reset(70);
      hold_reg_reset(10);
    join
    core_cycles(10);
    // the node takes its first word at the fourth reg_clk edge after reset
    reg_cycles(1);
    configure_ids(4'h3, 4'hA);
  endtask

  task automatic configure_ids(input logic [3:0] read_id, input logic [3:0] write_id);
    u_memory.read_id = read_id;
    u_memory.write_id = write_id;
    reg_write(REG_AXI_ID, {24'b0, write_id, read_id});
  endtask

  // ------------------------------------------------------------------
  // groups: plan, program, wait

  flit_t plan_west[$];
  flit_t plan_east[$];
  string plan_label[$];
  int unsigned plan_lines[$];
  int plan_received = 0;
  int plan_sent = 0;
  int crc_fault [int];
  bit directed = 0;
  int crc_errors_total = 0;

  function automatic void directed_pair(input logic fp32, inout logic [511:0] ring, inout logic [511:0] operand);
    logic [31:0] fp32_cases [16][2];
    logic [15:0] bf16_cases [16][2];
    fp32_cases = '{
      '{32'h00000000, 32'h80000000}, '{32'h80000000, 32'h80000000}, '{32'h7F800000, 32'hFF800000},
      '{32'h7F800123, 32'h3F800000}, '{32'h3F800000, 32'h00000001}, '{32'h00400000, 32'h80400000},
      '{32'h7F7FFFFF, 32'h7F7FFFFF}, '{32'h3F800000, 32'hBF800000}, '{32'h3F800000, 32'h33800000},
      '{32'h3F800001, 32'h33800000}, '{32'h00C00000, 32'h80800000}, '{32'h80C00000, 32'h00800000},
      '{32'hFF800000, 32'h3F800000}, '{32'hFF800000, 32'hFFC00001}, '{32'h80400000, 32'h80400000},
      '{32'hFF7FFFFF, 32'hF3800000}};
    bf16_cases = '{
      '{16'h0000, 16'h8000}, '{16'h8000, 16'h8000}, '{16'h7F80, 16'hFF80}, '{16'h7F81, 16'h3F80},
      '{16'h3F80, 16'h0001}, '{16'h0040, 16'h8040}, '{16'h7F7F, 16'h7F7F}, '{16'h3F80, 16'hBF80},
      '{16'h3F80, 16'h3B80}, '{16'h3F81, 16'h3B80}, '{16'h00C0, 16'h8080}, '{16'h80C0, 16'h0080},
      '{16'h7F7F, 16'h7B00}, '{16'h4B80, 16'h3F81}, '{16'hFF80, 16'hFFC1}, '{16'h8040, 16'h8040}};
    for (int k = 0; k < 16; k++) begin
      if (fp32) begin
        ring[32*k +: 32] = fp32_cases[k][0];
        operand[32*k +: 32] = fp32_cases[k][1];
      end else begin
        ring[16*k +: 16] = bf16_cases[k][0];
        operand[16*k +: 16] = bf16_cases[k][1];
      end
    end
  endfunction

  // BF16 sums with their results typed in, {ring, operand, sum}
  localparam int BF16_CASES = 29;
  localparam logic [47:0] BF16_TABLE [BF16_CASES] = '{
    // ties to even, kept and rounded up, and just above a tie
    {16'h3F80, 16'h3B80, 16'h3F80}, {16'h3F81, 16'h3B80, 16'h3F82}, {16'hBF80, 16'hBB80, 16'hBF80},
    {16'hBF83, 16'hBB80, 16'hBF84}, {16'h3F80, 16'h3B81, 16'h3F81}, {16'h3F81, 16'hBB80, 16'h3F80},
    // rounding carry into the exponent, and overflow
    {16'h3FFF, 16'h3B80, 16'h4000}, {16'h407F, 16'h3C00, 16'h4080}, {16'h7F7F, 16'h7B00, 16'h7F80},
    {16'hFF7F, 16'hFB00, 16'hFF80}, {16'h7F7F, 16'h7F7F, 16'h7F80}, {16'h7F7E, 16'h7B00, 16'h7F7E},
    // subnormal results and inputs
    {16'h00C0, 16'h8080, 16'h0000}, {16'h80C0, 16'h0080, 16'h8000}, {16'h0100, 16'h8080, 16'h0080},
    {16'h0040, 16'h8040, 16'h0000}, {16'h8040, 16'h8040, 16'h8000}, {16'h3F80, 16'h0001, 16'h3F80},
    // NaN and infinities
    {16'h7F81, 16'h3F80, 16'h7FC0}, {16'hFFC1, 16'h0000, 16'h7FC0}, {16'h7F80, 16'hFF80, 16'h7FC0},
    {16'hFF80, 16'h3F80, 16'hFF80},
    // signed zeros and cancellation
    {16'h0000, 16'h8000, 16'h0000}, {16'h8000, 16'h8000, 16'h8000}, {16'h3F80, 16'hBF80, 16'h0000},
    {16'h4000, 16'hBFFF, 16'h3C00}, {16'hC2F7, 16'h42F6, 16'hBF00}, {16'h3F80, 16'hBF7F, 16'h3B80},
    {16'h0080, 16'h8081, 16'h8000}};

  // Over 2 * BF16_CASES flits every element, so every adder of every lane, meets
  // every case once in each operand order.
  function automatic void bf16_table_flit(input int index, inout logic [511:0] ring, inout logic [511:0] operand);
    logic [47:0] entry;
    for (int e = 0; e < 32; e++) begin
      entry = BF16_TABLE[(index + e) % BF16_CASES];
      if (index < BF16_CASES) begin
        ring[16*e +: 16] = entry[47:32];
        operand[16*e +: 16] = entry[31:16];
      end else begin
        ring[16*e +: 16] = entry[31:16];
        operand[16*e +: 16] = entry[47:32];
      end
    end
  endfunction

  function automatic void cancelling_flit(input logic fp32, input int index, inout logic [511:0] ring,
                                          inout logic [511:0] operand);
    logic [31:0] a, b;
    for (int e = 0; e < (fp32 ? 16 : 32); e++) begin
      {a, b} = cancelling_pair(seed, fp32, index + e);
      if (fp32) begin
        ring[32*e +: 32] = a;
        operand[32*e +: 32] = b;
      end else begin
        ring[16*e +: 16] = a[15:0];
        operand[16*e +: 16] = b[15:0];
      end
    end
  endfunction

  task automatic plan_group_work(input descriptor_t group[$], input int percent_special);
    logic [511:0] ring, operand, result, sent_ring;
    logic [511:0] written [int unsigned];
    bit used [int unsigned];
    logic [31:0] crc_ring, crc_result;
    int unsigned line;
    int chunks, fault;
    descriptor_t d;

    plan_west.delete();
    plan_east.delete();
    plan_label.delete();
    plan_lines.delete();
    plan_received = 0;
    plan_sent = 0;
    chunks = group[0].chunks;
    for (int j = 0; j < chunks; j++) begin
      for (int n = 0; n < group.size(); n++) begin
        d = group[n];
        crc_ring = 0;
        crc_result = 0;
        fault = crc_fault.exists(n * 65536 + j) ? crc_fault[n * 65536 + j] : 0;
        for (int i = 0; i < FLITS; i++) begin
          special_pair(seed, d.fp32, percent_special, ring, operand);
          if (directed && i == 0) directed_pair(d.fp32, ring, operand);
          if (directed && i >= 1 && i <= 48 && reduces(d.kind)) cancelling_flit(d.fp32, i, ring, operand);
          if (directed && i >= 49 && i < 49 + 2 * BF16_CASES && reduces(d.kind) && !d.fp32)
            bf16_table_flit(i - 49, ring, operand);

          // operand from memory, or from an earlier step of this group
          if (reads_operand(d.kind)) begin
            line = (d.operand + CHUNK_BYTES * j + 64 * i) >> 6;
            if (written.exists(line)) operand = written[line];
            else if (used.exists(line)) operand = u_memory.lines[line];
            else u_memory.lines[line] = operand;
            used[line] = 1;
          end

          // ring flit, possibly damaged after its CRC was taken
          crc_ring = crc_update(crc_ring, ring);
          sent_ring = ring;
          if (fault == 2 && i == 37) sent_ring[301] = ~sent_ring[301];
          if (takes_ring(d.kind)) begin
            plan_west.push_back('{i < 127 ? flit_header(d.receive_tag, j, i, d.fp32) :
                                  (fault == 1 ? crc_ring ^ 32'h0000_0100 : crc_ring), sent_ring});
            plan_received++;
          end

          // result
          case (d.kind)
            PUT: result = operand;
            STORE_PUT, STORE: result = sent_ring;
            default: result = reduce_flit(sent_ring, operand, d.fp32);
          endcase
          crc_result = crc_update(crc_result, result);
          if (sends(d.kind)) begin
            plan_east.push_back('{i < 127 ? flit_header(d.tag, j, i, d.fp32) :
                                  (takes_ring(d.kind) && fault != 0 ? ~crc_result : crc_result), result});
            plan_label.push_back($sformatf("descriptor %0d %s chunk %0d flit %0d", n, kind_name(d.kind), j, i));
            plan_sent++;
          end
          if (stores(d.kind)) begin
            line = (d.result + CHUNK_BYTES * j + 64 * i) >> 6;
            u_memory.expected[line] = result;
            written[line] = result;
            plan_lines.push_back(line);
          end
        end
      end
    end
  endtask

  task automatic start_streams();
    west_stream = plan_west;
    east_expect = plan_east;
    east_label = plan_label;
    foreach (plan_lines[k]) u_memory.store_count.delete(plan_lines[k]);
  endtask

  task automatic push_descriptor(input descriptor_t d);
    logic [127:0] bits;
    bits = encode_descriptor(d);
    for (int w = 0; w < 4; w++) reg_write(REG_DESC_DATA0 + w, bits[32*w +: 32]);
    reg_write(REG_DESC_PUSH, 0);
  endtask

  task automatic push_group(input descriptor_t group[$]);
    foreach (group[n]) push_descriptor(group[n]);
  endtask

  function automatic bit stores_done();
    foreach (plan_lines[k])
      if (!u_memory.store_count.exists(plan_lines[k])) return 0;
    return 1;
  endfunction

  task automatic wait_streams(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while ((east_expect.size() != 0 || west_stream.size() != 0 || !stores_done()) && waited < limit_cycles) begin
      core_cycles(16);
      waited += 16;
    end
    if (waited >= limit_cycles) begin
      fail($sformatf("%s did not finish: %0d tx flits missing, %0d rx flits not taken, stores done %0d",
                     what, east_expect.size(), west_stream.size(), stores_done()));
      show_state();
    end
  endtask

  task automatic show_state();
    logic [31:0] status, error;
    reg_read(REG_STATUS, status);
    reg_read(REG_ERROR, error);
    note($sformatf("STATUS %h ERROR %h; west credits %0d up %0d; east buffer %0d up %0d; AXI reads %0d writes %0d open %0d",
                   status, error, west_credits, west_up, east_buffer.size(), east_up, u_memory.read_bursts,
                   u_memory.write_bursts, u_memory.outstanding()));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int tries, input string what);
    logic [31:0] status;
    int k;
    k = 0;
    do begin
      reg_read(REG_STATUS, status);
      k++;
    end while (status[bit_index] !== value && k < tries);
    if (status[bit_index] !== value) fail($sformatf("STATUS %h: %s not reached", status, what));
  endtask

  // step_done expected with group_done, -1 for unknown
  int step_done_want = -1;

  task automatic wait_group_done(input string what);
    logic [31:0] value;
    int k;
    k = 0;
    do begin
      reg_read(REG_IRQ_STATUS, value);
      k++;
    end while (!value[IRQ_GROUP_DONE] && k < 40);
    if (!value[IRQ_GROUP_DONE]) fail($sformatf("%s: group_done not set", what));

    // Both events end on the same responses, so a second read allows for a cycle between them.
    if (step_done_want == 1 && value[IRQ_GROUP_DONE] && !value[IRQ_STEP_DONE]) reg_read(REG_IRQ_STATUS, value);
    if (step_done_want >= 0 && value[IRQ_GROUP_DONE] && value[IRQ_STEP_DONE] != step_done_want[0])
      fail($sformatf("%s: IRQ_STATUS %h, step_done wanted %0d", what, value, step_done_want));
    step_done_want = -1;
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // every store once, and nothing left in the scratchpad port
  task automatic check_stores(input string what);
    foreach (plan_lines[k]) begin
      if (!u_memory.store_count.exists(plan_lines[k])) fail($sformatf("%s: line %h never stored", what, plan_lines[k] << 6));
      else if (u_memory.store_count[plan_lines[k]] != 1)
        fail($sformatf("%s: line %h stored %0d times", what, plan_lines[k] << 6, u_memory.store_count[plan_lines[k]]));
    end
  endtask

  task automatic run_group_work(input descriptor_t group[$], input int percent_special, input string what,
                                input bit expect_clean);
    logic [31:0] value, sent_before, received_before;
    int before_sent;
    plan_group_work(group, percent_special);
    reg_read(REG_FLITS_SENT, sent_before);
    reg_read(REG_FLITS_RECEIVED, received_before);
    start_streams();
    before_sent = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_streams(40000 + 3000 * group.size() * group[0].chunks, what);
    step_done_want = 0;
    foreach (group[n]) if (group[n].interrupt) step_done_want = 1;
    wait_group_done(what);
    check_stores(what);
    reg_read(REG_STATUS, value);
    if (value[15:8] != 0 || value[STATUS_ACTIVE] || value[STATUS_STOPPED])
      fail($sformatf("%s: STATUS %h after the group", what, value));
    if (expect_clean) reg_expect(REG_ERROR, 0);
    if (east_received - before_sent != plan_sent) fail($sformatf("%s: %0d flits sent, want %0d", what, east_received - before_sent, plan_sent));
    reg_expect(REG_FLITS_SENT, sent_before + plan_sent);
    reg_expect(REG_FLITS_RECEIVED, received_before + plan_received);
  endtask

  // planning and whole groups run in processes of their own, for the same reason
  descriptor_t group_request[$];
  int special_request;
  string what_request;
  bit clean_request;
  bit plan_pending = 0;
  bit run_pending = 0;

  initial forever begin
    wait (plan_pending);
    plan_group_work(group_request, special_request);
    plan_pending = 0;
  end

  initial forever begin
    wait (run_pending);
    run_group_work(group_request, special_request, what_request, clean_request);
    run_pending = 0;
  end

  task automatic plan_group(input descriptor_t group[$], input int percent_special);
    group_request = group;
    special_request = percent_special;
    plan_pending = 1;
    wait (!plan_pending);
  endtask

  task automatic run_group(input descriptor_t group[$], input int percent_special, input string what,
                           input bit expect_clean = 1);
    group_request = group;
    special_request = percent_special;
    what_request = what;
    clean_request = expect_clean;
    run_pending = 1;
    wait (!run_pending);
  endtask

  // flits per cycle at tx over count flits from flit number first
  function automatic real tx_rate(input int first, input int count);
    if (!east_cycle_of.exists(first) || !east_cycle_of.exists(first + count - 1)) return 0.0;
    return real'(count) / real'(east_cycle_of[first + count - 1] - east_cycle_of[first] + 1);
  endfunction

  task automatic check_rate(input int first, input int count, input logic fp32, input string what);
    real rate, want;
    rate = tx_rate(first, count);
    want = 1.0 / real'(cre_pkg::issue_interval(fp32));
    note($sformatf("%s: %0.3f flits per cycle over %0d flits", what, rate, count));
    if (rate < want) fail($sformatf("%s: %0.3f flits per cycle, want %0.3f", what, rate, want));
  endtask

  function automatic descriptor_t step(input logic [2:0] kind, input logic fp32, input int chunks,
                                       input int region, input logic [7:0] tag = 8'h21);
    descriptor_t d;
    d = make_descriptor(kind, fp32, tag, tag - 8'h10, chunks, 32'h0100_0000 + region * 32'h0004_0000,
                        32'h0400_0000 + region * 32'h0004_0000);
    return d;
  endfunction

  // stop, drain and restart with the group still queued or with a clean queue
  task automatic wait_stopped(input string what);
    wait_status(STATUS_STOPPED, 1, 40, {what, ": stopped"});
    wait_status(STATUS_DRAINED, 1, 200, {what, ": drained"});
    if (u_memory.outstanding() != 0) fail($sformatf("%s: drained with %0d AXI transfers open", what, u_memory.outstanding()));
  endtask

  task automatic restart(input bit clear_queue, input bit refill);
    logic [31:0] value;
    west_stream.delete();
    east_expect.delete();
    east_label.delete();
    ring_mode = 0;
    if (clear_queue) begin
      reg_write(REG_CONTROL, 32'h4);
      reg_read(REG_STATUS, value);
      if (value[15:8] != 0) fail($sformatf("clear_queue left %0d descriptors", value[15:8]));
    end
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
    west_enable = 1;
    east_enable = 1;
    u_memory.allow_zero_strobe = 0;
    if (refill) start_streams();
    reg_write(REG_CONTROL, clear_queue ? 32'h2 : 32'h3);
    reg_read(REG_STATUS, value);
    if (value[STATUS_STOPPED]) fail($sformatf("STATUS %h after restart", value));
  endtask

  task automatic expect_error_bits(input logic [31:0] want, input logic [31:0] optional, input string what);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if ((value & ~optional) !== want) fail($sformatf("%s: ERROR %h, want %h", what, value, want));
  endtask

  // ------------------------------------------------------------------
  // tests

  `include "cre_tb_tests.svh"

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "steps": test_steps();
      "ring": test_ring();
      "latency": test_latency();
      "errors": test_errors();
      "linkloss": test_linkloss();
      "reset_traffic": test_reset_traffic();
      "reset_minimum": test_reset_minimum();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "random": test_random();
      "retire_loss": test_retire_loss();
      "axi_id": test_axi_id();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name a second test, which starts again from reset after the
  // first, so that more tests fit in the runs that sign-off allows.
  string then_test = "";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("seed=%d", seed_value));
    seed = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed_value) << 17) ^ 64'(seed_value);
    u_memory.seed = seed ^ 64'h1234_5678;
    if (!self_test()) begin
      fail("reference model self-test");
      finish_run();
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test, seed_value, core_period));
    run_test(test);
    if (then_test != "") begin
      test = {test, " then ", then_test};
      note($sformatf("test %s", test));
      run_test(then_test);
    end
    finish_run();
  end

endmodule
