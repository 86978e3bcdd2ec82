// AXI4 subordinate model of the tile scratchpad
module cre_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  import cre_ref_pkg::*;

  // contents by 64-byte line, and what the running test expects to be stored
  logic [511:0] lines [int unsigned];
  logic [511:0] expected [int unsigned];
  int store_count [int unsigned];
  logic [511:0] uncommitted [int unsigned];

  // responses by 1 KB block
  logic [1:0] read_response [int unsigned];
  logic [1:0] write_response [int unsigned];
  bit read_wrong_id [int unsigned];
  bit write_wrong_id [int unsigned];
  bit fenced [int unsigned];
  int pending_writes [int unsigned];

  // settings
  int ar_stall = 0;
  int r_stall = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_stall = 0;
  int long_stall = 0;
  int aw_long_stall = 0;
  int read_latency = 4;
  int write_latency = 2;
  bit hold_reads = 0;
  bit allow_zero_strobe = 0;
  bit check_stores = 1;
  bit quiet = 0;
  logic [3:0] read_id = 0;
  logic [3:0] write_id = 0;

  // Open bursts per channel (0 for no limit), all addresses held off, and
  // responses of the newest ID ahead of older bursts of other IDs
  int read_limit = 0;
  int write_limit = 0;
  bit newest_first = 0;
  bit hold_addresses = 0;

  // B responses that may still be given (-1 for no limit), and a cycle in
  // which one more is given
  int b_allowed = -1;
  int b_release_cycle = -1;

  // AXI_ID rewritten in traffic: a burst whose valid rose by id_change_cycle
  // may still carry the ID from before
  logic [3:0] read_id_before = 0;
  logic [3:0] write_id_before = 0;
  int id_change_cycle = -1;

  // the ID given in the responses of a 1 KB block, in place of its burst's own
  logic [3:0] read_id_answer [int unsigned];
  logic [3:0] write_id_answer [int unsigned];
  logic [63:0] seed = 64'h2545_F491_4F6C_DD1D;

  // statistics
  int errors = 0;
  int read_bursts = 0;
  int write_bursts = 0;
  int read_beats = 0;
  int write_beats = 0;
  int zero_strobe_beats = 0;
  int unexpected_stores = 0;
  int r_beat_cycle [int unsigned];
  int last_activity = 0;
  int write_responses = 0;
  int b_cycle = -1;
  int reads_reordered = 0;
  int writes_reordered = 0;

  typedef struct {
    logic [31:0] address;
    logic [3:0] id;
    int due;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strobe;
    logic last;
  } beat_t;

  burst_t read_queue[$];
  logic [511:0] read_snapshot[$];
  bit fence_all = 0;
  int aw_presented = 0;
  int w_accepted = 0;
  bit last_aw_handshake = 0;
  bit last_ar_handshake = 0;
  int ar_rise = 0;
  int aw_rise = 0;
  burst_t aw_queue[$];
  burst_t b_queue[$];
  beat_t w_queue[$];
  int read_beat = 0;
  int write_beat = 0;
  bit r_presented = 0;
  bit b_presented = 0;

  // stall state per channel
  int ar_hold = 0;
  int r_hold = 0;
  int aw_hold = 0;
  int w_hold = 0;
  int b_hold = 0;

  // previous cycle, for the stability rules
  logic last_arvalid = 0;
  logic last_arready = 0;
  logic [31:0] last_araddr;
  logic [3:0] last_arid;
  logic last_awvalid = 0;
  logic last_awready = 0;
  logic [31:0] last_awaddr;
  logic [3:0] last_awid;
  logic last_wvalid = 0;
  logic last_wready = 0;
  logic [511:0] last_wdata;

  function automatic void fail(input string message);
    if (quiet) return;
    errors++;
    $display("BENCH FAIL %0.3f ns cycle %0d axi: %s", $realtime, cycle, message);
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] r;
    r = next_random(seed);
    return int'(r[40:9] % limit);
  endfunction

  function automatic bit stall(inout int hold, input int percent);
    if (hold > 0) begin
      hold--;
      return 1;
    end
    if (long_stall > 0 && random_below(1000) < long_stall) begin
      hold = 100 + random_below(200);
      return 1;
    end
    return percent > 0 && random_below(100) < percent;
  endfunction

  function automatic int outstanding();
    return read_queue.size() + aw_queue.size() + b_queue.size() + w_queue.size() + (write_beat != 0);
  endfunction

  function automatic int open_writes();
    return aw_queue.size() + b_queue.size();
  endfunction

  // the ID a burst may carry, given when its valid rose
  function automatic logic [3:0] id_wanted(input logic [3:0] id, input int rise, input logic [3:0] now,
                                           input logic [3:0] previous);
    return id_change_cycle >= 0 && rise <= id_change_cycle && id == previous ? previous : now;
  endfunction

  // Oldest read of the newest ID to the front, with its data. Called between bursts only.
  function automatic void read_newest_first();
    burst_t burst;
    logic [511:0] beats[$];
    int k;
    if (read_queue.size() < 2) return;
    k = 0;
    while (read_queue[k].id != read_queue[read_queue.size() - 1].id) k++;
    if (k == 0) return;
    burst = read_queue[k];
    read_queue.delete(k);
    read_queue.push_front(burst);
    for (int n = 0; n < 16; n++) beats.push_back(read_snapshot[16 * k + n]);
    for (int n = 0; n < 16; n++) read_snapshot.delete(16 * k);
    for (int n = 15; n >= 0; n--) read_snapshot.push_front(beats[n]);
    reads_reordered++;
  endfunction

  // The same for B responses. While the newest burst still waits for W
  // beats, older bursts of other IDs get no response.
  function automatic bit write_newest_first();
    burst_t burst;
    logic [3:0] newest;
    int k;
    if (b_queue.size() == 0) return 1;
    newest = aw_queue.size() > 0 ? aw_queue[aw_queue.size() - 1].id : b_queue[b_queue.size() - 1].id;
    if (b_queue[0].id == newest) return 1;
    k = 0;
    while (k < b_queue.size() && b_queue[k].id != newest) k++;
    if (k == b_queue.size()) return 0;
    burst = b_queue[k];
    b_queue.delete(k);
    b_queue.push_front(burst);
    writes_reordered++;
    return 1;
  endfunction

  // check a burst's fields
  function automatic void check_burst(input string channel, input logic [31:0] address, input logic [7:0] len,
                                      input logic [2:0] size, input logic [1:0] burst, input logic [3:0] id,
                                      input logic [3:0] want_id);
    if (len != 8'd15 || size != 3'd6 || burst != 2'b01)
      fail($sformatf("%s burst at %h has len %0d size %0d burst %0d, want 15 6 1", channel, address, len, size, burst));
    if (address[9:0] != 0) fail($sformatf("%s address %h is not 1 KB aligned", channel, address));
    if (id != want_id) fail($sformatf("%s id %0d, want %0d", channel, id, want_id));
  endfunction

  // a write beat reaches the scratchpad when its burst is answered
  function automatic void take_beat(input logic [31:0] address, input beat_t beat);
    int unsigned line;
    line = address >> 6;
    write_beats++;
    if (beat.last != (write_beat == 15)) fail($sformatf("wlast %0d on beat %0d of the burst at %h", beat.last, write_beat, address - 64 * write_beat));
    if (beat.strobe == '0) begin
      zero_strobe_beats++;
      if (!allow_zero_strobe) fail($sformatf("zero-strobe beat to %h while the tile runs", address));
      return;
    end
    if (beat.strobe != '1) begin
      fail($sformatf("partial strobe %h to %h", beat.strobe, address));
      return;
    end
    if (check_stores) begin
      if (!expected.exists(line)) begin
        unexpected_stores++;
        fail($sformatf("store to %h, which the test does not expect", address));
      end else begin
        if (beat.data !== expected[line])
          fail($sformatf("store to %h\n  seen %h\n  want %h", address, beat.data, expected[line]));
        if (store_count.exists(line)) store_count[line]++;
        else store_count[line] = 1;
      end
    end
    uncommitted[line] = beat.data;
  endfunction

  function automatic void commit(input logic [31:0] address);
    int unsigned line;
    for (int k = 0; k < 16; k++) begin
      line = (address >> 6) + k;
      if (uncommitted.exists(line)) begin
        lines[line] = uncommitted[line];
        uncommitted.delete(line);
      end
    end
  endfunction

  function automatic void clear();
    read_queue.delete();
    aw_queue.delete();
    b_queue.delete();
    w_queue.delete();
    uncommitted.delete();
    pending_writes.delete();
    read_snapshot.delete();
    aw_presented = 0;
    w_accepted = 0;
    last_aw_handshake = 0;
    read_beat = 0;
    write_beat = 0;
    r_presented = 0;
    b_presented = 0;
    ar_hold = 0;
    r_hold = 0;
    aw_hold = 0;
    w_hold = 0;
    b_hold = 0;
    last_arvalid = 0;
    last_awvalid = 0;
    last_wvalid = 0;
    last_ar_handshake = 0;
  endfunction

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  // ARESETn clears the port at once
  always @(negedge rst_n) begin
    arready = 0;
    rvalid = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    clear();
  end

  always @(negedge clk) begin
    logic [511:0] data;
    int unsigned line;
    int unsigned block;
    bit answer;
    if (!rst_n) begin
      arready = 0;
      rvalid = 0;
      awready = 0;
      wready = 0;
      bvalid = 0;
      clear();
    end else begin

      // stability of the manager's valids
      if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr)) fail("AR valid or address changed before ready");
      if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr)) fail("AW valid or address changed before ready");
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata)) fail("W valid or data changed before ready");
      if (last_arvalid && !last_arready && arvalid && arid != last_arid) fail($sformatf("ARID changed from %0d to %0d before ready", last_arid, arid));
      if (last_awvalid && !last_awready && awvalid && awid != last_awid) fail($sformatf("AWID changed from %0d to %0d before ready", last_awid, awid));
      if (arvalid && (!last_arvalid || last_ar_handshake)) ar_rise = cycle;
      if (awvalid && (!last_awvalid || last_aw_handshake)) aw_rise = cycle;

      // a W beat only after its burst's address was presented in an earlier cycle
      if (wvalid && w_accepted / 16 >= aw_presented)
        fail($sformatf("W beat %0d presented before the address of its burst", w_accepted % 16));
      if (awvalid && (!last_awvalid || last_aw_handshake)) aw_presented++;

      // read address
      arready = !stall(ar_hold, ar_stall) && !hold_addresses && (read_limit == 0 || read_queue.size() < read_limit);
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst, arid, id_wanted(arid, ar_rise, read_id, read_id_before));
        block = araddr >> 10;
        if (fenced.exists(block) && pending_writes.exists(block) && pending_writes[block] > 0)
          fail($sformatf("fenced read of %h while a write there has no response", araddr));
        if (fenced.exists(block) && fence_all)
          foreach (pending_writes[other])
            if (pending_writes[other] > 0) fail($sformatf("fenced read of %h while the write at %h has no response", araddr, other << 10));

        // read data as of the address handshake
        for (int k = 0; k < 16; k++) begin
          line = (araddr >> 6) + k;
          read_snapshot.push_back(lines.exists(line) ? lines[line] : {16{32'hDEAD_0000 | line[15:0]}});
        end
        read_queue.push_back('{araddr, arid, cycle + read_latency});
        read_bursts++;
        last_activity = cycle;
      end

      // read data
      if (newest_first && !r_presented && read_beat == 0) read_newest_first();
      if (!r_presented && read_queue.size() > 0 && read_queue[0].due <= cycle && !hold_reads && !stall(r_hold, r_stall)) begin
        line = (read_queue[0].address >> 6) + read_beat;
        block = read_queue[0].address >> 10;
        rdata = read_snapshot[0];
        rid = (read_wrong_id.exists(block) && read_wrong_id[block]) ? ~read_queue[0].id : read_queue[0].id;
        if (read_id_answer.exists(block)) rid = read_id_answer[block];
        rresp = read_response.exists(block) ? read_response[block] : 2'b00;
        rlast = read_beat == 15;
        r_presented = 1;
      end
      rvalid = r_presented;
      if (r_presented && rready) begin
        line = (read_queue[0].address >> 6) + read_beat;
        r_beat_cycle[line] = cycle;
        void'(read_snapshot.pop_front());
        read_beats++;
        r_presented = 0;
        read_beat++;
        if (read_beat == 16) begin
          read_beat = 0;
          void'(read_queue.pop_front());
        end
        last_activity = cycle;
      end

      // write address
      if (aw_long_stall > 0 && aw_hold == 0 && random_below(1000) < aw_long_stall) aw_hold = 100 + random_below(200);
      awready = !stall(aw_hold, aw_stall) && !hold_addresses && (write_limit == 0 || open_writes() < write_limit);
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst, awid, id_wanted(awid, aw_rise, write_id, write_id_before));
        aw_queue.push_back('{awaddr, awid, 0});
        block = awaddr >> 10;
        if (pending_writes.exists(block)) pending_writes[block]++;
        else pending_writes[block] = 1;
        write_bursts++;
        last_activity = cycle;
      end

      // write data, taken before its address if need be
      wready = !stall(w_hold, w_stall);
      if (wvalid && wready) begin
        w_accepted++;
        w_queue.push_back('{wdata, wstrb, wlast});
        last_activity = cycle;
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        take_beat(aw_queue[0].address + 64 * write_beat, w_queue.pop_front());
        write_beat++;
        if (write_beat == 16) begin
          write_beat = 0;
          b_queue.push_back('{aw_queue[0].address, aw_queue[0].id, cycle + write_latency});
          void'(aw_queue.pop_front());
        end
      end

      // write response
      answer = 1;
      if (newest_first && !b_presented) answer = write_newest_first();
      if (!b_presented && b_queue.size() > 0 && b_queue[0].due <= cycle && answer && (b_allowed != 0 || cycle == b_release_cycle) &&
          !stall(b_hold, b_stall)) begin
        block = b_queue[0].address >> 10;
        bid = (write_wrong_id.exists(block) && write_wrong_id[block]) ? ~b_queue[0].id : b_queue[0].id;
        if (write_id_answer.exists(block)) bid = write_id_answer[block];
        b_cycle = cycle;
        bresp = write_response.exists(block) ? write_response[block] : 2'b00;
        b_presented = 1;
      end
      bvalid = b_presented;
      if (b_presented && bready) begin
        commit(b_queue[0].address);
        block = b_queue[0].address >> 10;
        pending_writes[block]--;
        void'(b_queue.pop_front());
        b_presented = 0;
        write_responses++;
        if (b_allowed > 0) b_allowed--;
        last_activity = cycle;
      end

      last_aw_handshake = awvalid && awready;
      last_ar_handshake = arvalid && arready;
      last_arvalid = arvalid;
      last_arready = arready;
      last_araddr = araddr;
      last_arid = arid;
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awid = awid;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
    end
  end

endmodule
