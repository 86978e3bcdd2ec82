// Runs of the top-level testbench, included in cre_tb

  // ------------------------------------------------------------------
  // reference self-check

  function automatic logic [63:0] fp32_to_double(input logic [31:0] value);
    int exponent;
    exponent = value[30:23];
    return {value[31], 11'(exponent - 127 + 1023), value[22:0], 29'b0};
  endfunction

  // Double has more than twice the binary32 precision, so rounding its
  // exact-to-double sum once more gives the correctly rounded binary32 sum.
  function automatic logic [31:0] double_to_fp32(input logic [63:0] value);
    int exponent;
    logic [52:0] kept;
    logic [28:0] rest;
    if (value[62:52] == 0) return {value[63], 31'b0};
    exponent = int'(value[62:52]) - 1023 + 127;
    kept = {1'b1, value[51:0]} >> 29;
    rest = value[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) kept++;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent <= 0) return {value[63], 31'b0};
    if (exponent >= 255) return {value[63], 8'hFF, 23'b0};
    return {value[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic bit self_test();
    logic [31:0] crc, a, b, want;
    logic [63:0] state, r;
    bit good;
    good = 1;

    // the specification's CRC examples, and a zero remainder with the CRC appended
    crc = 0;
    for (int i = 0; i < FLITS; i++) crc = crc_update(crc, '0);
    if (crc != 0) good = 0;
    crc = crc_update(0, 512'd1);
    for (int i = 1; i < FLITS; i++) crc = crc_update(crc, '0);
    if (crc != 32'h15CB3C5C) good = 0;
    crc = 0;
    for (int i = 0; i < FLITS; i++) crc = crc_update(crc, {64{8'hA5}});
    if (crc != 32'h3E5A8556) good = 0;
    crc = crc_update(crc_update(0, 512'hDEADBEEF), {crc_update(0, 512'hDEADBEEF), 480'b0});
    if (crc != 0) good = 0;
    if (!good) $display("reference: CRC examples differ");

    // directed sums
    if (fp32_add(32'h3F800000, 32'h33800000) != 32'h3F800000) good = 0;
    if (fp32_add(32'h3F800001, 32'h33800000) != 32'h3F800002) good = 0;
    if (fp32_add(32'h7F7FFFFF, 32'h7F7FFFFF) != 32'h7F800000) good = 0;
    if (fp32_add(32'h00000000, 32'h80000000) != 32'h00000000) good = 0;
    if (fp32_add(32'h80000000, 32'h80000000) != 32'h80000000) good = 0;
    if (fp32_add(32'h00C00000, 32'h80800000) != 32'h00000000) good = 0;
    if (fp32_add(32'h80C00000, 32'h00800000) != 32'h80000000) good = 0;
    if (fp32_add(32'h7F800000, 32'hFF800000) != QNAN32) good = 0;
    if (fp32_add(32'h7FA00000, 32'h3F800000) != QNAN32) good = 0;
    if (fp32_add(32'h3F800000, 32'h00000001) != 32'h3F800000) good = 0;
    if (bf16_add(16'h3F80, 16'h3B80) != 16'h3F80) good = 0;
    if (bf16_add(16'h3F81, 16'h3B80) != 16'h3F82) good = 0;
    if (bf16_add(16'h7F7F, 16'h7B00) != 16'h7F80) good = 0;
    if (bf16_add(16'h7F81, 16'h3F80) != 16'h7FC0) good = 0;
    if (!good) $display("reference: directed sums differ");

    // the BF16 table in both operand orders
    foreach (BF16_TABLE[k]) begin
      for (int order = 0; order < 2; order++) begin
        a[15:0] = order ? BF16_TABLE[k][31:16] : BF16_TABLE[k][47:32];
        b[15:0] = order ? BF16_TABLE[k][47:32] : BF16_TABLE[k][31:16];
        if (bf16_add(a[15:0], b[15:0]) != BF16_TABLE[k][15:0]) begin
          $display("reference: BF16 %h + %h gives %h, table %h", a[15:0], b[15:0], bf16_add(a[15:0], b[15:0]), BF16_TABLE[k][15:0]);
          good = 0;
        end
      end
    end

    // normal operands against the simulator's double arithmetic
    state = 64'h0123_4567_89AB_CDEF;
    for (int k = 0; k < 2000; k++) begin
      r = next_random(state);
      a = {r[63], 8'(1 + r[62:55] % 254), r[22:0]};
      b = {r[54], 8'(a[30:23]) + 8'(r[53:50]) - 8'(r[49:46]), r[45:23]};
      if (k % 3 == 0) b = {~a[31], a[30:23], r[45:23]};
      if (k % 5 == 1) b = {r[54], 8'(1 + r[53:46] % 254), r[45:23]};
      if (b[30:23] == 0 || b[30:23] == 255) continue;
      want = double_to_fp32($realtobits($bitstoreal(fp32_to_double(a)) + $bitstoreal(fp32_to_double(b))));
      if (fp32_add(a, b) != want) begin
        $display("reference: %h + %h gives %h, double arithmetic %h", a, b, fp32_add(a, b), want);
        good = 0;
      end
    end
    return good;
  endfunction

  // ------------------------------------------------------------------
  // common checks

  bit irq_seen = 0;
  always @(negedge reg_clk) if (reg_irq === 1'b1) irq_seen = 1;

  task automatic check_committed(input string what);
    foreach (plan_lines[k])
      if (u_memory.lines[plan_lines[k]] !== u_memory.expected[plan_lines[k]])
        fail($sformatf("%s: scratchpad line %h holds %h", what, plan_lines[k] << 6, u_memory.lines[plan_lines[k]][63:0]));
  endtask

  task automatic wait_until_sent(input int count, input int limit);
    int waited;
    waited = 0;
    while (east_received < count && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (east_received < count) fail($sformatf("only %0d tx flits, waited for %0d", east_received, count));
  endtask

  task automatic stall_all(input int percent, input int long_stall);
    u_memory.ar_stall = percent;
    u_memory.r_stall = percent;
    u_memory.aw_stall = percent;
    u_memory.w_stall = percent;
    u_memory.b_stall = percent;
    u_memory.long_stall = long_stall;
  endtask

  // register values after a core reset, with our neighbors up
  task automatic check_reset_values(input string what);
    logic [31:0] value;
    note({"reset values ", what});
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 0);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 0 || value[15:8] != 0 || value[31:16] != 0 || value[7:5] != 0)
      fail($sformatf("%s: STATUS %h", what, value));
    if (!value[STATUS_RX_UP] || !value[STATUS_TX_UP]) fail($sformatf("%s: STATUS %h, links not up", what, value));
    reg_expect(REG_ERROR, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    for (int w = 0; w < 4; w++) reg_expect(REG_DESC_DATA0 + w, 0);
    reg_expect(REG_CRC_ERRORS, 0);
    reg_expect(REG_FLITS_SENT, 0);
    reg_expect(REG_FLITS_RECEIVED, 0);
    reg_expect(REG_AXI_ID, 0);
    reg_expect(REG_THROTTLE, 32'hFF);
    reg_expect(REG_MONITOR, {16'b0, cre_monitor_stim_pkg::temp_code, cre_monitor_stim_pkg::droop_code});
    reg_expect(REG_MONITOR_CONTROL, 1);
    reg_expect(REG_THROTTLE_CYCLES, 0);
  endtask

  // counters start again from a core reset
  task automatic counters_reset();
    east_received = 0;
    east_cycle_of.delete();
    east_time_of.delete();
  endtask

  task automatic short_group(input int region, input string what);
    descriptor_t group[$];
    group.push_back(step(REDUCE_PUT, region % 2, 1, region));
    group[0].group_end = 1;
    run_group(group, 10, what);
  endtask

  // ------------------------------------------------------------------
  // workload: sustained BF16 REDUCE_PUT at full rate

  task automatic test_workload();
    descriptor_t group[$];
    int first, window, in_window, start, base;
    real gbps;
    watchdog_ns = 60000;
    start_up();

    group.push_back(step(REDUCE_PUT, 0, 12, 0));
    group[0].group_end = 1;
    run_group(group, 2, "BF16 workload");

    // window over chunks 2 to 9
    first = 256;
    window = 1024;
    start = east_cycle_of[first];
    in_window = 0;
    for (int n = first; n < east_received; n++)
      if (east_cycle_of[n] < start + window) in_window++;
    // flits per cycle times 64 bytes over the bench's own core_clk period
    gbps = real'(in_window) / real'(window) * 64.0 / core_period;
    $display("FIGURE ring_gbps %0.1f", gbps);
    $display("FIGURE workload_start_ns %0.1f", east_time_of[first]);
    $display("FIGURE workload_end_ns %0.1f", east_time_of[first] + window * core_period);
    if (gbps < 89.6) fail($sformatf("ring throughput %0.1f GB/s, want 89.6", gbps));

    // FP32 at the same rate
    base = east_received;
    group.delete();
    group.push_back(step(REDUCE_PUT, 1, 4, 1));
    group[0].group_end = 1;
    run_group(group, 2, "FP32 workload");
    check_rate(base + 128, 256, 1, "FP32 REDUCE_PUT");
  endtask

  // ------------------------------------------------------------------
  // steps: every step type in both formats, bit-exact

  task automatic test_steps();
    descriptor_t group[$];
    descriptor_t d;
    logic [2:0] kinds[6];
    logic [2:0] swap;
    int pick, base, waited;
    watchdog_ns = 300000;
    start_up();
    directed = 1;
    stall_all(10, 0);
    east_consume_percent = 80;
    west_gap_percent = 10;

    // all six in BF16, then shuffled in FP32
    kinds = '{REDUCE_PUT, REDUCE_STORE_PUT, REDUCE_STORE, STORE_PUT, STORE, PUT};
    for (int format = 0; format < 2; format++) begin
      group.delete();
      for (int n = 0; n < 6; n++) group.push_back(step(kinds[n], format, 2, format * 8 + n, 8'h21 + n));
      group[5].group_end = 1;
      group[0].interrupt = 1;
      run_group(group, 30, format ? "FP32 steps" : "BF16 steps");
      check_committed("steps");
      for (int n = 5; n > 0; n--) begin
        pick = random_below(n + 1);
        swap = kinds[n];
        kinds[n] = kinds[pick];
        kinds[pick] = swap;
      end
    end

    // one type at a time, formats mixed inside a group
    for (int n = 0; n < 6; n++) begin
      group.delete();
      group.push_back(step(kinds[n], n % 2, 1, 20 + n, 8'h40 + n));
      group.push_back(step(kinds[(n + 1) % 6], (n + 1) % 2, 1, 26 + n, 8'h50 + n));
      group[1].group_end = 1;
      run_group(group, 50, $sformatf("%s with %s", kind_name(kinds[n]), kind_name(kinds[(n + 1) % 6])));
      check_committed("mixed formats");
    end

    // queue wrap and high addresses
    group.delete();
    for (int n = 0; n < 14; n++) begin
      d = step(kinds[n % 6], n % 2, 1, 0, 8'h60 + 8'(n));
      d.operand = 32'hF5A4_0000 + 32'h2000 * n;
      d.result = 32'h9B68_0000 + 32'h2000 * n;
      d.interrupt = n == 9;
      group.push_back(d);
    end
    group[13].group_end = 1;
    run_group(group, 20, "high addresses");
    check_committed("high addresses");

    // step_done with the send queue full
    note("step_done behind held sends");
    stall_all(0, 0);
    west_gap_percent = 0;
    east_consume_percent = 3;
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_STEP_DONE);
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 2, 30, 8'h70));
    group[0].interrupt = 1;
    group[0].group_end = 1;
    base = east_received;
    fork
      run_group(group, 10, "step_done behind held sends");
      begin
        waited = 0;
        while (reg_irq !== 1'b1 && waited < 60000) begin
          core_cycles(1);
          waited++;
        end
        if (reg_irq === 1'b1 && east_received - base < 2 * FLITS)
          fail($sformatf("step_done with %0d of %0d sends out", east_received - base, 2 * FLITS));
      end
    join
    reg_write(REG_IRQ_ENABLE, 0);
    east_consume_percent = 100;

    // step_done with the send queue full, its sends paced one in 40 cycles.
    // The east neighbor takes the 8 flits of its credits and holds them, so
    // the queue fills with 128 flits; from then on each send frees one entry,
    // the next flit is issued into it, and no send follows for 39 cycles. The
    // step's last flit is therefore issued with the queue full behind it, and
    // step_done must wait for all 256 sends.
    note("step_done behind a full send queue, sends paced");
    core_cycles(50);
    east_consume_percent = 0;
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_STEP_DONE);
    group.delete();
    group.push_back(step(REDUCE_PUT, 1, 2, 31, 8'h71));
    group[0].interrupt = 1;
    group[0].group_end = 1;
    base = east_received;
    fork
      run_group(group, 10, "step_done behind a full send queue");
      begin
        bit early;
        early = 0;
        waited = 0;
        while (east_received - base < RX_CREDITS && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(400);
        if (east_received - base != RX_CREDITS)
          fail($sformatf("%0d flits sent on the east neighbor's %0d credits", east_received - base, RX_CREDITS));
        waited = 0;
        while (east_received - base < 2 * FLITS && waited < 400 && !early) begin
          // one flit taken, clear of the model's falling edge
          #(core_period * 0.25);
          east_consume_percent = 100;
          core_cycles(1);
          #(core_period * 0.25);
          east_consume_percent = 0;
          repeat (39) begin
            core_cycles(1);
            if (!early && reg_irq === 1'b1 && east_received - base < 2 * FLITS) begin
              fail($sformatf("step_done with %0d of %0d paced sends out", east_received - base, 2 * FLITS));
              early = 1;
            end
          end
          waited++;
        end
        east_consume_percent = 100;
      end
    join
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  // ------------------------------------------------------------------
  // ring: three tiles, two modelled, one all-reduce group, then a fence

  // Every tile runs the same step list in the same segments order, so tile t
  // handles segment (t - step) mod 3 and consumes what tile t - 1 sent.
  task automatic ring_group(input logic [2:0] kinds[5], input int steps, input int chunks,
                            input logic [31:0] operand_base, input logic [31:0] result_base,
                            input bit interrupts, input int limit_cycles, input string what);
    descriptor_t group[$];
    logic [511:0] tile_data [int];
    logic [31:0] crc, value, received_before;
    int segment, waited, start_cycle, last_step1, sending;
    int unsigned line;
    descriptor_t d;
    note(what);

    // tile data and every tile's flits
    ring_fp32 = 0;
    ring_kinds = kinds;
    ring_steps = steps;
    ring_out.delete();
    ring_crc.delete();
    for (int tile = 0; tile < 3; tile++)
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < chunks; j++)
          for (int i = 0; i < FLITS; i++)
            for (int e = 0; e < 32; e++) tile_data[ring_key(tile, k, j, i)][16*e +: 16] = special_bf16(seed, 5);
    for (int s = 0; s < steps; s++)
      for (int tile = 0; tile < 3; tile++)
        for (int j = 0; j < chunks; j++) begin
          crc = 0;
          segment = (tile - s + 6) % 3;
          for (int i = 0; i < FLITS; i++) begin
            if (kinds[s] == PUT) ring_out[ring_key(tile, s, j, i)] = tile_data[ring_key(tile, segment, j, i)];
            else if (reduces(kinds[s]))
              ring_out[ring_key(tile, s, j, i)] =
                reduce_flit(ring_out[ring_key((tile + 2) % 3, s - 1, j, i)], tile_data[ring_key(tile, segment, j, i)], 0);
            else ring_out[ring_key(tile, s, j, i)] = ring_out[ring_key((tile + 2) % 3, s - 1, j, i)];
            crc = crc_update(crc, ring_out[ring_key(tile, s, j, i)]);
          end
          ring_crc[ring_key(tile, s, j, 0)] = crc;
        end

    // our descriptors, operands and expected results
    for (int s = 0; s < steps; s++) begin
      segment = (0 - s + 6) % 3;
      d = make_descriptor(kinds[s], 0, 8'h10 + 8'(s), 8'h10 + 8'(s) - 8'h1, chunks,
                          operand_base + segment * chunks * CHUNK_BYTES, result_base + segment * chunks * CHUNK_BYTES);
      d.interrupt = interrupts && (s == 1 || s == steps - 1);
      d.group_end = s == steps - 1;
      group.push_back(d);
    end
    plan_east.delete();
    plan_label.delete();
    plan_lines.delete();
    for (int j = 0; j < chunks; j++)
      for (int s = 0; s < steps; s++)
        for (int i = 0; i < FLITS; i++) begin
          segment = (0 - s + 6) % 3;
          if (reads_operand(kinds[s])) u_memory.lines[(group[s].operand + CHUNK_BYTES * j + 64 * i) >> 6] = tile_data[ring_key(0, segment, j, i)];
          if (sends(kinds[s])) begin
            plan_east.push_back(ring_flit(0, s, j, i));
            plan_label.push_back($sformatf("ring step %0d chunk %0d flit %0d", s, j, i));
          end
          if (stores(kinds[s])) begin
            line = (group[s].result + CHUNK_BYTES * j + 64 * i) >> 6;
            u_memory.expected[line] = ring_out[ring_key(0, s, j, i)];
            plan_lines.push_back(line);
          end
        end
    plan_west.delete();
    start_streams();
    ring_items = chunks * steps * FLITS;
    ring_b_item = 0;
    ring_c_item = 0;
    ring_c_fifo.delete();
    ring_b_send.delete();
    ring_c_send.delete();
    reg_read(REG_FLITS_RECEIVED, received_before);
    reg_write(REG_IRQ_ENABLE, interrupts ? 32'h3 : 32'h0);
    ring_mode = 1;
    start_cycle = core_cycle;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);

    // the first interrupt comes from step 1
    if (interrupts) begin
      sending = 0;
      for (int s = 0; s < steps; s++) sending += sends(kinds[s]);
      last_step1 = (chunks - 1) * sending * FLITS + 2 * FLITS;
      waited = 0;
      while (reg_irq !== 1'b1 && waited < limit_cycles) begin
        core_cycles(1);
        waited++;
      end
      if (reg_irq !== 1'b1) fail("no interrupt from the ring group");
      if (east_received < last_step1) fail($sformatf("interrupt after only %0d tx flits, step 1 ends at %0d", east_received, last_step1));
      reg_read(REG_IRQ_STATUS, value);
      if (!value[IRQ_STEP_DONE]) fail($sformatf("IRQ_STATUS %h without step_done", value));
      if (value[IRQ_GROUP_DONE] && (east_expect.size() != 0 || !stores_done())) fail("group_done before the group finished");
      reg_write(REG_IRQ_STATUS, 32'h1);
    end

    // every tile done within the bound
    waited = 0;
    while ((east_expect.size() != 0 || ring_c_item < ring_items || ring_b_item < ring_items || west_stream.size() != 0 ||
            ring_c_send.size() != 0 || !stores_done()) && core_cycle - start_cycle < limit_cycles)
      core_cycles(16);
    if (core_cycle - start_cycle >= limit_cycles) begin
      fail($sformatf("%s stalled: tile B at item %0d, tile C at %0d of %0d, %0d tx flits missing", what,
                     ring_b_item, ring_c_item, ring_items, east_expect.size()));
      show_state();
    end
    wait_group_done(what);
    $display("FIGURE ring_group_cycles %0d", core_cycle - start_cycle);
    if (interrupts) begin
      reg_cycles(8);
      if (reg_irq !== 1'b0) fail("reg_irq still high after IRQ_STATUS was cleared");
    end
    check_stores(what);
    check_committed(what);
    reg_read(REG_FLITS_RECEIVED, value);
    if (value != received_before + chunks * (steps - 1) * FLITS)
      fail($sformatf("FLITS_RECEIVED %0d after %s, want %0d", value, what, received_before + chunks * (steps - 1) * FLITS));
    reg_expect(REG_ERROR, 0);
    reg_write(REG_IRQ_ENABLE, 0);
    ring_mode = 0;
  endtask

  task automatic test_ring();
    descriptor_t group[$];
    logic [2:0] kinds[5];
    watchdog_ns = 200000;
    start_up();

    // the all-reduce group, two chunks per descriptor
    kinds = '{PUT, REDUCE_PUT, REDUCE_STORE_PUT, STORE_PUT, STORE};
    ring_group(kinds, 5, 2, 32'h0200_0000, 32'h0600_0000, 1, 30000, "ring all-reduce");

    // the protocol model's deadlock case: a PUT of 256 flits, more than the send queue and east buffer
    kinds = '{PUT, REDUCE_PUT, REDUCE_STORE, PUT, PUT};
    ring_group(kinds, 3, 2, 32'h0220_0000, 32'h0620_0000, 0, 6000, "ring PUT, REDUCE_PUT, REDUCE_STORE");

    // fence: a PUT sends the sums that the REDUCE_STORE_PUT before it stored
    group.push_back(step(REDUCE_STORE_PUT, 1, 2, 10, 8'h31));
    group.push_back(step(PUT, 1, 2, 11, 8'h32));
    group[1].operand = group[0].result;
    group[1].fence = 1;
    group[1].group_end = 1;
    for (int k = 0; k < 2 * CHUNK_BYTES / 64; k++) u_memory.lines[(group[0].result >> 6) + k] = '1;
    for (int k = 0; k < 2 * CHUNK_BYTES / 1024; k++) u_memory.fenced[(group[0].result >> 10) + k] = 1;
    u_memory.fence_all = 1;
    u_memory.write_latency = 50;
    run_group(group, 20, "fence");

    // the same with the stored data as a reduce operand
    group.delete();
    group.push_back(step(STORE, 0, 1, 12, 8'h33));
    group.push_back(step(REDUCE_STORE_PUT, 0, 1, 13, 8'h34));
    group[1].operand = group[0].result;
    group[1].fence = 1;
    group[1].group_end = 1;
    for (int k = 0; k < CHUNK_BYTES / 1024; k++) u_memory.fenced[(group[0].result >> 10) + k] = 1;
    run_group(group, 20, "fence before a reduce");
    u_memory.write_latency = 2;
    u_memory.fenced.delete();
    u_memory.fence_all = 0;
  endtask

  // ------------------------------------------------------------------
  // latency and throttle

  task automatic test_latency();
    descriptor_t group[$];
    logic [31:0] value;
    int base, latency, cycle0, release0, last_before, first_after, held;
    int unsigned line;
    watchdog_ns = 150000;
    start_up();

    // flit later, in both formats
    for (int format = 0; format < 2; format++) begin
      group.delete();
      group.push_back(step(REDUCE_PUT, format, 1, format));
      group[0].group_end = 1;
      plan_group(group, 10);
      start_streams();
      west_hold = 1;
      base = east_received;
      push_group(group);
      reg_write(REG_CONTROL, 32'h1);
      core_cycles(400);
      for (int k = 0; k < 4; k++) begin
        west_release = 1;
        wait_until_sent(base + k + 1, 100);
        latency = east_cycle_of[base + k] - west_send_cycle[west_sent - 1];
        note($sformatf("%s flit %0d later: latency %0d cycles", format ? "FP32" : "BF16", k, latency));
        if (latency > 16) fail($sformatf("latency %0d cycles with the flit later, limit 16", latency));
        else if (latency != 12) fail($sformatf("latency %0d cycles with the flit later, specified 12", latency));
        $display("FIGURE latency_flit_later %0d", latency);
        core_cycles(30);
      end
      west_release = FLITS - 5;
      wait_until_sent(base + FLITS - 1, 1000);
      core_cycles(30);
      west_release = 1;
      wait_until_sent(base + FLITS, 100);
      latency = east_cycle_of[base + FLITS - 1] - west_send_cycle[west_sent - 1];
      note($sformatf("%s flit 127 later: latency %0d cycles", format ? "FP32" : "BF16", latency));
      if (latency != 13) fail($sformatf("latency %0d cycles for flit 127 as the later event, specified 13", latency));
      west_hold = 0;
      wait_streams(5000, "flit-later group");
      wait_group_done("flit-later group");
      end

    // operand later
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 1, 2));
    group[0].group_end = 1;
    plan_group(group, 10);
    start_streams();
    u_memory.hold_reads = 1;
    base = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(300);
    if (west_stream.size() != FLITS - RX_CREDITS) fail($sformatf("%0d flits left to send, want %0d", west_stream.size(), FLITS - RX_CREDITS));
    u_memory.hold_reads = 0;
    wait_until_sent(base + 8, 200);
    for (int k = 0; k < 8; k++) begin
      line = (group[0].operand >> 6) + k;
      latency = east_cycle_of[base + k] - u_memory.r_beat_cycle[line];
      note($sformatf("operand %0d later: latency %0d cycles", k, latency));
      if (latency > 16) fail($sformatf("latency %0d cycles with the operand later, limit 16", latency));
      else if (latency != 14) fail($sformatf("latency %0d cycles with the operand later, specified 14", latency));
      if (k == 0) $display("FIGURE latency_operand_later %0d", latency);
    end
    wait_streams(5000, "operand-later group");
    wait_group_done("operand-later group");

    // throttle in the middle of a full-rate pass
    reg_write(REG_THROTTLE, 32'h100 | 32'd100);
    cre_monitor_stim_pkg::temp_code = 8'd77;
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 4, 3));
    group[0].group_end = 1;
    plan_group(group, 10);
    start_streams();
    base = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_until_sent(base + 200, 3000);
    @(negedge core_clk);
    cre_monitor_stim_pkg::droop_code = 8'd200;
    cycle0 = core_cycle + 1;
    core_cycles(20);
    reg_read(REG_MONITOR, value);
    if (value[7:0] != 200 || value[15:8] != 77 || !value[16]) fail($sformatf("MONITOR %h while throttled", value));
    // The hold ends with the count's low byte at FD, just short of its carry.
    while (core_cycle < cycle0 + 508) core_cycles(1);
    @(negedge core_clk);
    cre_monitor_stim_pkg::droop_code = 8'd50;
    release0 = core_cycle + 1;
    core_cycles(40);

    last_before = -1;
    first_after = -1;
    for (int n = base; n < east_received; n++) begin
      if (east_cycle_of[n] < release0) last_before = east_cycle_of[n];
      else if (first_after < 0) first_after = east_cycle_of[n];
    end
    $display("FIGURE throttle_last_tx_cycle %0d", last_before - cycle0);
    $display("FIGURE throttle_resume_tx_cycle %0d", first_after - release0);
    if (last_before < cycle0) fail("no flit left tx after the droop, the pass was not running");
    if (last_before - cycle0 > 10) fail($sformatf("reduced flit at tx in cycle %0d after the droop, limit 10", last_before - cycle0));
    if (first_after < 0 || first_after - release0 > 10)
      fail($sformatf("first flit after the release in cycle %0d, want issue 4 cycles after and tx 6 later", first_after - release0));
    wait_streams(5000, "throttled group");
    wait_group_done("throttled group");
    reg_read(REG_THROTTLE_CYCLES, value);
    held = release0 - cycle0;
    if (value != held) fail($sformatf("THROTTLE_CYCLES %0d, code above the threshold for %0d cycles", value, held));
    reg_read(REG_MONITOR, value);
    if (value[7:0] != 50 || value[16]) fail($sformatf("MONITOR %h after the release", value));

    // no throttle while disabled, nor with the monitor off
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) reg_write(REG_THROTTLE, 32'd100);
      else begin
        reg_write(REG_THROTTLE, 32'h100 | 32'd100);
        reg_write(REG_MONITOR_CONTROL, 32'h0);
      end
      group.delete();
      group.push_back(step(REDUCE_PUT, 0, 2, 4 + variant));
      group[0].group_end = 1;
      base = east_received;
      plan_group(group, 10);
      start_streams();
      push_group(group);
      cre_monitor_stim_pkg::droop_code = 8'd220;
      reg_write(REG_CONTROL, 32'h1);
      wait_streams(5000, "unthrottled group");
      wait_group_done("unthrottled group");
        check_rate(base + 64, 160, 0, variant ? "monitor off" : "throttle disabled");
      reg_expect(REG_THROTTLE_CYCLES, held);
      reg_read(REG_MONITOR, value);
      if (value[16] || (variant == 1 && value[15:0] != 0)) fail($sformatf("MONITOR %h with %s", value, variant ? "the monitor off" : "the throttle disabled"));
      cre_monitor_stim_pkg::droop_code = 8'd0;
    end
    reg_write(REG_MONITOR_CONTROL, 32'h1);
    reg_expect(REG_ERROR, 0);

    // short throttles in a full-rate pass
    reg_write(REG_THROTTLE, 32'h100 | 32'd100);
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 3, 6));
    group[0].group_end = 1;
    plan_group(group, 10);
    start_streams();
    base = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_until_sent(base + 20, 3000);
    for (int k = 0; k < 40; k++) begin
      cre_monitor_stim_pkg::droop_code = 8'd200;
      core_cycles(2 + k % 5);
      cre_monitor_stim_pkg::droop_code = 8'd50;
      core_cycles(3 + k % 7);
    end
    wait_streams(5000, "pulsed throttle");
    wait_group_done("pulsed throttle");
    reg_write(REG_THROTTLE, 32'hFF);

    // read-ahead limit of 32 bursts
    group.delete();
    group.push_back(step(REDUCE_PUT, 1, 6, 7));
    group[0].group_end = 1;
    plan_group(group, 10);
    start_streams();
    west_hold = 1;
    west_release = 0;
    base = u_memory.read_bursts;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(2000);
    note($sformatf("%0d read bursts ahead of a held ring", u_memory.read_bursts - base));
    if (u_memory.read_bursts - base > 32) fail($sformatf("%0d read bursts ahead of a held ring, staging holds 32", u_memory.read_bursts - base));
    if (u_memory.read_bursts - base < 8) fail($sformatf("only %0d read bursts ahead of a held ring", u_memory.read_bursts - base));
    west_hold = 0;
    wait_streams(8000, "reads ahead of a held ring");
    wait_group_done("reads ahead of a held ring");
    reg_expect(REG_ERROR, 0);
  endtask

  // ------------------------------------------------------------------
  // errors

  task automatic bad_descriptor_case(input descriptor_t group[$], input string what);
    logic [31:0] value;
    int sent, reads, writes;
    descriptor_t good[$];
    note(what);

    // the west offers flits that the group could take
    good.push_back(step(REDUCE_PUT, 0, 1, 40));
    plan_group(good, 0);
    west_stream = plan_west;
    east_expect.delete();
    east_label.delete();
    sent = east_received;
    reads = u_memory.read_bursts;
    writes = u_memory.write_bursts;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_stopped(what);
    expect_error_bits(1 << ERROR_BAD_DESCRIPTOR, 0, what);
    reg_read(REG_STATUS, value);
    if (value[15:8] != group.size() || value[STATUS_ACTIVE]) fail($sformatf("%s: STATUS %h", what, value));
    if (east_received != sent || u_memory.read_bursts != reads || u_memory.write_bursts != writes)
      fail($sformatf("%s: part of the group ran: %0d flits, %0d reads, %0d writes", what,
                     east_received - sent, u_memory.read_bursts - reads, u_memory.write_bursts - writes));
    restart(1, 0);
  endtask

  task automatic header_case(input int variant);
    descriptor_t group[$];
    logic [31:0] value;
    int sent;
    string what;
    what = $sformatf("header mismatch in field %0d", variant);
    note(what);
    group.push_back(step(REDUCE_PUT, 0, 1, 3));
    group[0].group_end = 1;
    plan_group(group, 0);
    case (variant)
      0: plan_west[20].header[24] = ~plan_west[20].header[24];
      1: plan_west[20].header[8] = ~plan_west[20].header[8];
      2: plan_west[20].header[1] = ~plan_west[20].header[1];
      default: plan_west[20].header[0] = ~plan_west[20].header[0];
    endcase
    start_streams();
    sent = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_stopped(what);
    expect_error_bits(1 << ERROR_RX_HEADER, (1 << ERROR_RX_LINK_LOST) | (1 << ERROR_TX_LINK_LOST), what);
    if (east_received - sent > 20) fail($sformatf("%s: %0d flits sent past the bad one", what, east_received - sent - 20));
    reg_read(REG_STATUS, value);
    if (value[15:8] != 1 || value[STATUS_ACTIVE]) fail($sformatf("%s: STATUS %h", what, value));
    restart(1, 0);
  endtask

  task automatic test_errors();
    descriptor_t group[$];
    descriptor_t d;
    logic [31:0] value;
    int crc_base;
    watchdog_ns = 400000;
    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h4);

    // CRC errors on a forwarded, a stored and a passed chunk
    note("CRC errors");
    crc_fault[0 * 65536 + 0] = 1;
    crc_fault[1 * 65536 + 1] = 2;
    crc_fault[2 * 65536 + 0] = 2;
    group.push_back(step(REDUCE_PUT, 0, 2, 0));
    group.push_back(step(REDUCE_STORE, 0, 2, 1));
    group.push_back(step(STORE_PUT, 1, 2, 2));
    group[2].group_end = 1;
    plan_group(group, 10);
    crc_fault.delete();
    start_streams();
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    wait_streams(10000, "CRC errors");
    wait_status(STATUS_ACTIVE, 0, 40, "CRC errors: group over");
    reg_expect(REG_IRQ_STATUS, (1 << IRQ_ERROR) | (1 << IRQ_GROUP_DONE));
    check_stores("CRC errors");
    expect_error_bits(1 << ERROR_RX_CRC, 0, "CRC errors");
    reg_expect(REG_CRC_ERRORS, 3);
    reg_cycles(8);
    if (reg_irq !== 1'b1) fail("no error interrupt for the CRC errors");
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_cycles(8);
    if (reg_irq !== 1'b0) fail("reg_irq high after the error was cleared");
    reg_expect(REG_CRC_ERRORS, 3);

    // header fields
    for (int variant = 0; variant < 4; variant++) header_case(variant);

    // bad descriptors
    group.delete();
    d = step(REDUCE_PUT, 0, 1, 4);
    d.group_end = 1;
    d.kind = 3'd6;
    group.push_back(d);
    bad_descriptor_case(group, "type 6");
    group[0].kind = 3'd7;
    bad_descriptor_case(group, "type 7");
    group[0].kind = REDUCE_PUT;
    group[0].chunks = 0;
    bad_descriptor_case(group, "zero chunks");
    group[0].chunks = 1;
    group[0].operand[9] = 1;
    bad_descriptor_case(group, "misaligned operand");
    group[0] = step(REDUCE_STORE, 0, 1, 4);
    group[0].group_end = 1;
    group[0].result[6] = 1;
    bad_descriptor_case(group, "misaligned result");
    group.delete();
    group.push_back(step(PUT, 0, 1, 4));
    group.push_back(step(REDUCE_PUT, 0, 2, 5));
    group[1].group_end = 1;
    bad_descriptor_case(group, "chunk counts differ");
    group[1].chunks = 1;
    group[1].kind = 3'd6;
    bad_descriptor_case(group, "bad second descriptor");

    // unused misaligned addresses are fine
    group.delete();
    group.push_back(step(STORE, 0, 1, 6));
    group[0].operand[9:6] = 4'hF;
    group.push_back(step(PUT, 1, 1, 7));
    group[1].result[8] = 1;
    group[1].group_end = 1;
    run_group(group, 10, "unused fields misaligned");

    // queue overflow
    note("queue overflow");
    d = step(PUT, 0, 1, 8);
    d.group_end = 1;
    reg_write(REG_CONTROL, 32'h0);
    for (int w = 0; w < 4; w++) reg_write(REG_DESC_DATA0 + w, encode_descriptor(d) >> (32 * w));
    for (int k = 0; k < 128; k++) reg_write(REG_DESC_PUSH, 0);
    reg_expect(REG_STATUS, 128 << 8, 32'hFF03);
    reg_expect(REG_ERROR, 0);
    reg_write(REG_DESC_PUSH, 0);
    reg_expect(REG_STATUS, 128 << 8, 32'hFF03);
    expect_error_bits(1 << ERROR_QUEUE_OVERFLOW, 0, "queue overflow");
    reg_write(REG_CONTROL, 32'h4);
    reg_expect(REG_STATUS, 0, 32'hFF03);
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);

    // AXI4 error responses and wrong IDs, reads then writes
    note("AXI4 read errors");
    group.delete();
    group.push_back(step(REDUCE_STORE_PUT, 1, 2, 9));
    group[0].group_end = 1;
    u_memory.read_response[(group[0].operand >> 10) + 1] = 2'b10;
    u_memory.read_response[(group[0].operand >> 10) + 9] = 2'b11;
    u_memory.read_wrong_id[(group[0].operand >> 10) + 3] = 1;
    run_group(group, 10, "AXI4 read errors", 0);
    expect_error_bits(1 << ERROR_AXI_READ, 0, "AXI4 read errors");
    u_memory.read_response.delete();
    u_memory.read_wrong_id.delete();
    reg_write(REG_ERROR, 32'h1FF);
    note("AXI4 write errors");
    group[0] = step(REDUCE_STORE, 0, 2, 10);
    group[0].group_end = 1;
    u_memory.write_response[(group[0].result >> 10) + 2] = 2'b10;
    u_memory.write_response[(group[0].result >> 10) + 10] = 2'b11;
    run_group(group, 10, "AXI4 write errors", 0);
    expect_error_bits(1 << ERROR_AXI_WRITE, 0, "AXI4 write errors");
    u_memory.write_response.delete();
    reg_write(REG_ERROR, 32'h1FF);
    note("AXI4 wrong write ID");
    group[0] = step(STORE, 0, 1, 11);
    group[0].group_end = 1;
    u_memory.write_wrong_id[(group[0].result >> 10) + 5] = 1;
    run_group(group, 10, "AXI4 wrong write ID", 0);
    expect_error_bits(1 << ERROR_AXI_WRITE, 0, "AXI4 wrong write ID");
    u_memory.write_wrong_id.delete();
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);

    // long stalls on every channel
    note("long stalls");
    stall_all(30, 4);
    east_consume_percent = 60;
    west_gap_percent = 20;
    group.delete();
    group.push_back(step(REDUCE_STORE_PUT, 0, 2, 12));
    group.push_back(step(STORE, 1, 2, 13));
    group[1].group_end = 1;
    run_group(group, 10, "long stalls");
    stall_all(0, 0);
    east_consume_percent = 100;
    west_gap_percent = 0;

    // address stalls under stores
    note("address stalls");
    u_memory.aw_stall = 40;
    u_memory.aw_long_stall = 20;
    group.delete();
    group.push_back(step(REDUCE_STORE, 0, 2, 15));
    group.push_back(step(STORE_PUT, 1, 2, 16));
    group[1].group_end = 1;
    run_group(group, 10, "address stalls");
    u_memory.aw_stall = 0;
    u_memory.aw_long_stall = 0;

    // overrun with the link down, then with the buffer full
    note("overrun");
    west_enable = 0;
    core_cycles(20);
    west_stream.push_back('{32'h1234_5678, random_flit(seed)});
    west_force = 1;
    core_cycles(10);
    west_stream.delete();
    expect_error_bits(1 << ERROR_RX_OVERRUN, 0, "flit on a link that is down");
    reg_write(REG_ERROR, 32'h1FF);
    west_enable = 1;
    core_cycles(30);
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 1, 14));
    group[0].group_end = 1;
    plan_group(group, 10);
    start_streams();
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(100);
    if (west_stream.size() != FLITS - RX_CREDITS) fail($sformatf("west sent %0d flits into an idle tile", FLITS - west_stream.size()));
    west_force = 1;
    core_cycles(10);
    expect_error_bits(1 << ERROR_RX_OVERRUN, 0, "flit into a full buffer");
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
    push_group(group);
    wait_streams(5000, "group after the overrun");
    wait_group_done("group after the overrun");
    reg_expect(REG_ERROR, 0);
  endtask

  // ------------------------------------------------------------------
  // lost links

  // A neighbor leaves while the group runs; we must stop and restart cleanly.
  task automatic link_case(input bit west_side, input int after_flits, input bit between_chunks, input string what);
    descriptor_t group[$];
    logic [31:0] value;
    int drop_cycle, base, sent;
    note(what);
    group.push_back(step(between_chunks ? REDUCE_PUT : REDUCE_STORE_PUT, 0, 3, west_side ? 0 : 1));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();
    u_memory.allow_zero_strobe = 1;
    west_follow_stop = !west_side;
    east_follow_stop = west_side;
    if (between_chunks) begin
      west_hold = 1;
      west_release = FLITS;
    end
    base = east_received;
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    if (between_chunks) begin
      wait_until_sent(base + FLITS, 3000);
      core_cycles(60);
    end else begin
      wait_until_sent(base + after_flits, 3000);
    end

    // the neighbor goes down
    @(negedge core_clk);
    drop_cycle = core_cycle;
    if (west_side) begin
      west_enable = 0;
      west_stream.delete();
    end else begin
      east_enable = 0;
    end
    sent = east_received;
    core_cycles(12);
    if (rx_ready !== 1'b0 || tx_active !== 1'b0) fail($sformatf("%s: rx_ready %b tx_active %b 12 cycles after the loss", what, rx_ready, tx_active));
    else begin
      $display("FIGURE link_stop_cycles %0d", (west_side ? east_active_fall_cycle : west_ready_fall_cycle) - drop_cycle);
      if ((west_side ? east_active_fall_cycle : west_ready_fall_cycle) - drop_cycle > 4)
        fail($sformatf("%s: the stop reached the other link %0d cycles after the loss", what,
                       (west_side ? east_active_fall_cycle : west_ready_fall_cycle) - drop_cycle));
    end
    wait_stopped(what);
    expect_error_bits(1 << (west_side ? ERROR_RX_LINK_LOST : ERROR_TX_LINK_LOST), 0, what);
    reg_read(REG_STATUS, value);
    if (value[15:8] != 1 || value[STATUS_ACTIVE] || value[STATUS_RX_UP] || value[STATUS_TX_UP])
      fail($sformatf("%s: STATUS %h in the stop", what, value));
    note($sformatf("%s: %0d flits had left, %0d zero-strobe beats", what, sent - base, u_memory.zero_strobe_beats));

    // restart from the queue head with empty buffers
    west_follow_stop = 0;
    east_follow_stop = 0;
    west_hold = 0;
    base = east_received;
    restart(0, 1);
    wait_streams(8000, {what, ", restarted"});
    wait_group_done({what, ", restarted"});
    check_stores(what);
    if (!between_chunks) check_rate(base + 128, 128, 0, {what, ", rate after the restart"});
    reg_expect(REG_ERROR, 0);
  endtask

  task automatic test_linkloss();
    descriptor_t group[$];
    logic [31:0] value;
    bit answered;
    logic [2:0] response;
    int base;
    watchdog_ns = 250000;
    start_up();

    // FLITS_RECEIVED holds flits taken before a stop, so only our own tally is kept here
    link_case(1, 150, 0, "west link lost in mid-chunk");
    link_case(0, 200, 0, "east link lost in mid-chunk");
    link_case(1, 0, 1, "west link lost between chunks");
    link_case(0, 0, 1, "east link lost between chunks");

    // links down before the group starts are no error
    note("links down before the group");
    west_enable = 0;
    east_enable = 0;
    core_cycles(50);
    group.push_back(step(REDUCE_PUT, 0, 1, 3));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(200);
    reg_read(REG_STATUS, value);
    if (value[STATUS_STOPPED]) fail($sformatf("STATUS %h: stopped while the links were down before the group", value));
    west_enable = 1;
    core_cycles(200);
    east_enable = 1;
    wait_streams(5000, "group after the links came up");
    wait_group_done("group after the links came up");
    reg_expect(REG_ERROR, 0);

    // idle bounce of both links, then full rate
    note("idle link bounce");
    east_enable = 0;
    core_cycles(5);
    east_enable = 1;
    west_enable = 0;
    core_cycles(3);
    west_enable = 1;
    core_cycles(30);
    reg_expect(REG_ERROR, 0);
    base = east_received;
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 3, 4));
    group[0].group_end = 1;
    run_group(group, 5, "after an idle link bounce", 0);
    check_rate(base + 128, 128, 0, "rate after the link bounce");

    // a register-ring neighbor stops in mid-packet
    note("register packet cut short");
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 1);
    reg_cycles(20);
    reg_expect(REG_IRQ_ENABLE, 0);
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 2);
    reg_expect(REG_IRQ_ENABLE, 0);
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 5);
    reg_expect(REG_IRQ_ENABLE, 0);
    if (out_packets.size() != 0) fail("response to a cut packet");
    reg_access(OP_READ, REG_ID, 0, answered, response, value);
    if (!answered || response != OP_READ_DONE || value != ID_VALUE) fail("register ring did not recover from cut packets");
  endtask

  // ------------------------------------------------------------------
  // resets in traffic

  task automatic test_reset_traffic();
    descriptor_t group[$];
    logic [31:0] value;
    bit answered;
    logic [2:0] response;
    int waited, base;
    watchdog_ns = 250000;
    start_up();

    // core reset with a read burst and a write burst open
    note("core reset in mid-traffic");
    u_memory.read_latency = 12;
    u_memory.write_latency = 8;
    u_memory.w_stall = 30;
    u_memory.r_stall = 10;
    group.push_back(step(REDUCE_STORE_PUT, 0, 4, 0));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    waited = 0;
    while (!(u_memory.write_beat >= 3 && u_memory.write_beat <= 12 && u_memory.read_beat != 0) && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 20000) fail("no moment with a read and a write burst open");

    // Both neighbors misbehave once our outputs are down: flits in every cycle
    // until rx_ready is high at the pins, ready and credits until tx_active is.
    // The streams' expectations end where the core reset takes effect, when
    // core_rst_n falls: the pulse is first stepped clear of both clocks'
    // edges, and a flit sent on tx_ before the fall is still checked. The
    // wait is on the level, since the pulse may fall in the fork's first
    // time step.
    #(core_period * 0.37);
    fork
      pulse_core_reset(core_reset_minimum());
      begin
        wait (core_rst_n === 1'b0);
        west_stream.delete();
        east_expect.delete();
        east_label.delete();
      end
      begin
        core_cycles(3);
        if (rx_ready !== 1'b0 || tx_active !== 1'b0) fail("rx_ready or tx_active still high in the core reset");
        west_junk = 1;
        east_junk = 1;
      end
    join
    counters_reset();
    u_memory.read_latency = 4;
    u_memory.write_latency = 2;
    u_memory.w_stall = 0;
    u_memory.r_stall = 0;

    // a write to the link's registers in the first cycle after
    reg_access(OP_WRITE, REG_IRQ_ENABLE, 32'h5, answered, response, value);
    if (!answered) fail("no response to the access right after the core reset");
    else if (response != OP_WRITE_DONE && response != OP_WRITE_ERROR) fail($sformatf("response op %b", response));
    reg_expect(REG_IRQ_ENABLE, answered && response == OP_WRITE_DONE ? 32'h5 : 32'h0);
    reg_write(REG_IRQ_ENABLE, 0);
    if (west_junk || east_junk) fail("rx_ready or tx_active not up after the core reset");
    core_cycles(40);
    reg_read(REG_STATUS, value);
    if (value[15:0] & 16'hFF03) fail($sformatf("STATUS %h after the core reset", value));
    expect_error_bits(0, 1 << ERROR_RX_OVERRUN, "after the core reset");
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
    configure_ids(4'h5, 4'h6);

    // Only the 8 credits of the link coming up may count, so the east
    // neighbor holds its buffer until 8 flits are in.
    group.delete();
    group.push_back(step(REDUCE_STORE_PUT, 0, 3, 1));
    group[0].group_end = 1;
    east_consume_percent = 0;
    fork
      run_group(group, 5, "group after the core reset");
      begin
        waited = 0;
        while (east_received < RX_CREDITS && waited < 4000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(200);
        if (east_received != RX_CREDITS) fail($sformatf("%0d flits sent on the 8 credits after the core reset", east_received));
        east_consume_percent = 100;
      end
    join
    check_rate(256, 128, 0, "rate after the core reset");

    // register reset in mid-packet while a group runs
    note("register reset in mid-traffic");
    group.delete();
    group.push_back(step(REDUCE_PUT, 1, 4, 2));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    fork
      send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 3);
      begin
        reg_cycles(1);
        #(reg_period * 0.6);
        pulse_reg_reset(reg_reset_minimum());
      end
    join
    out_packets.delete();
    reg_access(OP_READ, REG_ID, 0, answered, response, value);
    if (answered && (response != OP_READ_DONE || value != ID_VALUE)) fail($sformatf("ID read right after the register reset: op %b value %h", response, value));
    if (!answered) begin
      note("the access in the first cycle after the register reset was not taken");
      reg_expect(REG_ID, ID_VALUE);
    end
    wait_streams(6000, "group across the register reset");
    wait_group_done("group across the register reset");
    reg_expect(REG_ERROR, 0);

    // register reset while the node sends a response
    note("register reset during a response");
    out_packets.delete();
    send_words(packet_words(node_id, OP_READ, REG_ID, 0), 3);
    waited = 0;
    while (reg_out_valid !== 1'b1 && waited < 600) begin
      reg_cycles(1);
      waited++;
    end
    #(reg_period * 0.2);
    pulse_reg_reset(reg_reset_minimum());
    out_packets.delete();
    reg_cycles(60);
    if (out_packets.size() != 0) fail("a response came after the register reset");
    reg_expect(REG_ID, ID_VALUE);

    // full rate after the resets
    base = east_received;
    group.delete();
    group.push_back(step(REDUCE_PUT, 0, 3, 3));
    group[0].group_end = 1;
    run_group(group, 5, "group after both resets");
    check_rate(base + 128, 128, 0, "rate after the register reset");
  endtask

  // ------------------------------------------------------------------
  // minimum-length resets from a random start

  task automatic test_reset_minimum();
    logic [31:0] value;
    watchdog_ns = 250000;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    reg_node_id = node_id;
    core_rst_n = 1;
    reg_rst_n = 1;

    // random inputs before any reset
    u_memory.quiet = 1;
    scramble = 1;
    repeat (50 + random_below(200)) begin
      @(negedge core_clk);
      reg_in_valid = random_below(2);
      reg_in_data = 16'(next_random(seed));
    end
    reg_in_valid = 0;

    // both at their minimum, asserted together
    note("both resets at minimum length");
    #(core_period * 0.41);
    pulse_both_resets();
    scramble = 0;
    u_memory.quiet = 0;
    west_enable = 1;
    east_enable = 1;
    core_cycles(20);
    check_reset_values("after both resets");
    configure_ids(4'h1, 4'h2);
    short_group(0, "after both resets");

    // core alone
    note("core reset alone at minimum length");
    reg_write(REG_THROTTLE, 32'h1C8);
    #(core_period * 0.13);
    pulse_core_reset(core_reset_minimum());
    counters_reset();
    core_cycles(20);
    check_reset_values("after the core reset");
    configure_ids(4'h7, 4'h8);
    short_group(1, "after the core reset");

    // register node alone keeps the core's state
    note("register reset alone at minimum length");
    reg_write(REG_THROTTLE, 32'h1C8);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_write(REG_CONTROL, 32'h0);
    push_descriptor(step(PUT, 0, 1, 2));
    #(reg_period * 0.7);
    pulse_reg_reset(reg_reset_minimum());

    // the first word at edge 4, the earliest the node takes one
    repeat (3) @(posedge reg_clk);
    reg_expect(REG_THROTTLE, 32'h1C8);
    reg_expect(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_STATUS, 1 << 8, 32'hFF03);
    reg_write(REG_CONTROL, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    short_group(2, "after the register reset");

    // overlapping, in both orders
    note("core reset with a register reset inside it");
    fork
      pulse_core_reset(core_reset_minimum());
      begin
        #(reg_period * 0.3);
        pulse_reg_reset(reg_reset_minimum());
      end
    join
    counters_reset();
    core_cycles(20);
    check_reset_values("after overlapping resets");
    configure_ids(4'h9, 4'hB);
    short_group(3, "after overlapping resets");

    note("register reset first, core reset released first");
    fork
      pulse_reg_reset(16 * reg_period);
      begin
        #(reg_period * 3.1);
        pulse_core_reset(core_reset_minimum());
      end
    join
    counters_reset();
    core_cycles(20);
    check_reset_values("after the second overlap");
    configure_ids(4'hC, 4'hD);
    short_group(4, "after the second overlap");
    neighbor_offsets();
  endtask

  // ------------------------------------------------------------------
  // neighbor resets at every offset from ours, the protocol model's stale credit case

  task automatic neighbor_offsets();
    logic [31:0] value;
    int offset;
    note("neighbor resets at offsets from the core reset");
    for (int k = -16; k <= 16; k++) begin
      offset = k < 0 ? -k : k;
      fork
        begin
          if (k > 0) core_cycles(offset);
          #(core_period * 0.37);
          pulse_core_reset(core_reset_minimum());
        end
        begin
          if (k < 0) core_cycles(offset);
          west_enable = 0;
          east_enable = 0;
          core_cycles(64);
          west_enable = 1;
          east_enable = 1;
        end
      join
      core_cycles(60);
      if (west_credits != RX_CREDITS) fail($sformatf("offset %0d: west neighbor holds %0d credits after the link came up", k, west_credits));
    end
    counters_reset();
    expect_error_bits(0, 0, "after the neighbor resets");
    configure_ids(4'h3, 4'hA);
    short_group(5, "after the neighbor resets");
  endtask

  // ------------------------------------------------------------------
  // reset edge swept over one register access

  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;

  // One access with a minimum-length reset that starts offset core cycles
  // after the packet does. The reset start is nudged clear of clock edges.
  task automatic sweep_access(input int resets, input bit write, input logic [6:0] number, input int offset,
                              input logic [31:0] written, output bit answered, output logic [2:0] response,
                              output logic [31:0] data, output realtime reset_time, output realtime last_word_time,
                              output realtime response_time);
    packet_t p;
    int waited;
    bit reset_over;
    out_packets.delete();
    reset_over = 0;
    @(negedge reg_clk);
    fork
      begin
        send_words(packet_words(node_id, write ? OP_WRITE : OP_READ, number, written), 3);
        last_word_time = $realtime - reg_period / 2.0;

        // A register reset cuts the response, and the caller looks for late ones.
        waited = 0;
        while (out_packets.size() == 0 && waited < 400 && !(resets != RESET_CORE && reset_over)) begin
          reg_cycles(1);
          waited++;
        end
      end
      begin
        #(offset * core_period + 0.05);
        case (resets)
          RESET_CORE: begin
            clear_of_edges(core_reset_minimum());
            reset_time = $realtime;
            pulse_core_reset(core_reset_minimum());
          end
          RESET_REG: begin
            clear_of_edges(reg_reset_minimum());
            reset_time = $realtime;
            pulse_reg_reset(reg_reset_minimum());
          end
          default: begin
            clear_of_edges(core_reset_minimum(), reg_reset_minimum());
            reset_time = $realtime;
            pulse_both_resets();
          end
        endcase
        reset_over = 1;
      end
    join
    answered = out_packets.size() != 0;
    response = 3'b010;
    data = 0;
    response_time = 0;
    if (answered) begin
      p = out_packets.pop_front();
      response = p.words[9:7];
      data = p.words[47:16];
      response_time = p.start_time;
    end
  endtask

  // A core reset at every cycle of one access: the answer must be well formed,
  // an error if the reset came first, and the write's effect must agree.
  task automatic sweep_core(input bit write, input logic [6:0] number, input logic [31:0] reset_value, input int window);
    logic [31:0] value, want;
    bit answered;
    logic [2:0] response;
    realtime reset_time, last_word_time, response_time;
    for (int offset = 0; offset < window; offset++) begin
      want = 32'h100 | offset[7:0];
      sweep_access(RESET_CORE, write, number, offset, want, answered, response, value, reset_time, last_word_time,
                   response_time);
      if (!answered) fail($sformatf("core reset at offset %0d, register %h: no response", offset, number));
      else if (response == (write ? OP_WRITE_DONE : OP_READ_DONE)) begin
        if (!write && value != ID_VALUE) fail($sformatf("core reset at offset %0d: ID read as %h", offset, value));
        if (reset_time < last_word_time)
          fail($sformatf("core reset at offset %0d, register %h, before the request: done, want error", offset, number));
      end else if (response == (write ? OP_WRITE_ERROR : OP_READ_ERROR)) begin
        if (reset_time > response_time + reg_period)
          fail($sformatf("core reset at offset %0d, register %h, after the response: error", offset, number));
      end else fail($sformatf("core reset at offset %0d, register %h: response op %b", offset, number, response));
      core_cycles(12);
      if (write) begin
        reg_read(number, value);
        if (value != reset_value && value != want)
          fail($sformatf("core reset at offset %0d: register %h reads %h", offset, number, value));
        if (value == want && response != OP_WRITE_DONE)
          fail($sformatf("core reset at offset %0d: write to %h took effect but answered %b", offset, number, response));
      end
    end
    if (!write) reg_expect(REG_ID, ID_VALUE);
  endtask

  // A register reset, or both resets, at every cycle of one write: no
  // response after the reset, and an answered write must have taken effect.
  task automatic sweep_reg(input int resets, input logic [6:0] number, input int window);
    logic [31:0] value, old_value, want;
    bit answered;
    logic [2:0] response;
    realtime reset_time, last_word_time, response_time;
    reg_read(number, old_value);
    for (int offset = 0; offset < window; offset++) begin
      want = 32'h100 | ((offset * 3) & 8'hFF);
      sweep_access(resets, 1, number, offset, want, answered, response, value, reset_time, last_word_time, response_time);
      reg_cycles(60);
      if (out_packets.size() != 0) fail($sformatf("register reset at offset %0d: late packet", offset));
      out_packets.delete();
      if (answered && response_time > reset_time) fail($sformatf("register reset at offset %0d: response after the reset", offset));
      reg_read(number, value);
      if (resets == RESET_BOTH) begin
        if (value != 0 && value != want) fail($sformatf("both resets at offset %0d: register %h reads %h", offset, number, value));
        if (answered && response == OP_WRITE_ERROR && value == want)
          fail($sformatf("both resets at offset %0d: write to %h answered with an error took effect", offset, number));
      end else begin
        if (value != old_value && value != want)
          fail($sformatf("register reset at offset %0d: register %h reads %h, want %h or %h", offset, number, value, old_value, want));
        if (answered && value != want) fail($sformatf("register reset at offset %0d: answered but register %h reads %h", offset, number, value));
      end
      old_value = value;
    end
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic test_reset_sweep();
    int window, start_cycle;
    watchdog_ns = 900000;
    start_up();

    // length of one access in core cycles
    start_cycle = core_cycle;
    reg_expect(REG_ID, ID_VALUE);
    window = core_cycle - start_cycle + 8;
    $display("FIGURE register_access_cycles %0d", window - 8);

    // a link register read, a top register write and a link register write
    note("core reset swept over register accesses");
    sweep_core(0, REG_ID, ID_VALUE, window);
    sweep_core(1, REG_THROTTLE, 32'hFF, window);
    sweep_core(1, REG_DESC_DATA0 + 1, 32'h0, window);

    note("register reset swept over a write");
    sweep_reg(RESET_REG, REG_THROTTLE, window);

    note("both resets swept over a write");
    sweep_reg(RESET_BOTH, REG_DESC_DATA0 + 1, window);

    counters_reset();
    configure_ids(4'h3, 4'hA);
    short_group(0, "after the reset sweep");
  endtask

  // ------------------------------------------------------------------
  // register map and register ring

  task automatic test_registers();
    logic [31:0] value;
    bit answered;
    logic [2:0] response;
    logic [6:0] unmapped[6];
    packet_t p;
    descriptor_t group[$];
    watchdog_ns = 200000;
    start_up();
    counters_reset();
    configure_ids(0, 0);
    check_reset_values("at start");
    configure_ids(4'h3, 4'hA);

    // read-write fields
    reg_write(REG_IRQ_ENABLE, '1);
    reg_expect(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_AXI_ID, '1);
    reg_expect(REG_AXI_ID, 32'hFF);
    configure_ids(4'h3, 4'hA);
    reg_write(REG_THROTTLE, '1);
    reg_expect(REG_THROTTLE, 32'h1FF);
    reg_write(REG_THROTTLE, 32'hFF);
    reg_write(REG_MONITOR_CONTROL, '1);
    reg_expect(REG_MONITOR_CONTROL, 32'h1F);
    reg_write(REG_MONITOR_CONTROL, 32'h1);

    // fields kept through other writes
    reg_write(REG_MONITOR_CONTROL, 32'h15);
    reg_write(REG_THROTTLE, 32'h1E0);
    reg_write(REG_AXI_ID, 32'h3C);
    reg_expect(REG_MONITOR_CONTROL, 32'h15);
    reg_write(REG_MONITOR_CONTROL, 32'h0A);
    reg_expect(REG_THROTTLE, 32'h1E0);
    reg_expect(REG_AXI_ID, 32'h3C);
    reg_write(REG_MONITOR_CONTROL, 32'h1);
    reg_write(REG_THROTTLE, 32'hFF);
    configure_ids(4'h3, 4'hA);
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_DESC_DATA0 + w, 32'hA5C3_0F00 ^ w);
      reg_expect(REG_DESC_DATA0 + w, 32'hA5C3_0F00 ^ w);
    end
    reg_write(REG_CONTROL, '1);
    reg_expect(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0);

    // read-only registers keep their value
    foreach (unmapped[k]) unmapped[k] = 0;
    for (int k = 0; k < 7; k++) begin
      logic [6:0] number;
      number = k == 0 ? REG_ID : k == 1 ? REG_STATUS : k == 2 ? REG_CRC_ERRORS : k == 3 ? REG_FLITS_SENT :
               k == 4 ? REG_FLITS_RECEIVED : k == 5 ? REG_MONITOR : REG_THROTTLE_CYCLES;
      reg_access(OP_WRITE, number, '1, answered, response, value);
      if (!answered || (response != OP_WRITE_DONE && response != OP_WRITE_ERROR)) fail($sformatf("write to read-only %h: op %b", number, response));
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 0, 32'hFF03);
    reg_expect(REG_CRC_ERRORS, 0);
    reg_expect(REG_FLITS_SENT, 0);
    reg_expect(REG_MONITOR, {16'b0, cre_monitor_stim_pkg::temp_code, cre_monitor_stim_pkg::droop_code});
    reg_expect(REG_THROTTLE_CYCLES, 0);

    // W1C: an overrun sets ERROR and IRQ_STATUS.error
    west_enable = 0;
    core_cycles(10);
    west_stream.push_back('{32'h0, '0});
    west_force = 1;
    core_cycles(10);
    west_stream.delete();
    west_enable = 1;
    reg_expect(REG_ERROR, 1 << ERROR_RX_OVERRUN);
    reg_expect(REG_IRQ_STATUS, 1 << IRQ_ERROR);
    reg_cycles(6);
    if (reg_irq !== 1'b0) fail("reg_irq high with the interrupt disabled");
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_ERROR);
    reg_cycles(6);
    if (reg_irq !== 1'b1) fail("reg_irq low with an enabled interrupt pending");
    reg_write(REG_ERROR, ~(32'd1 << ERROR_RX_OVERRUN));
    reg_expect(REG_ERROR, 1 << ERROR_RX_OVERRUN);
    reg_write(REG_ERROR, 1 << ERROR_RX_OVERRUN);
    reg_expect(REG_ERROR, 0);
    reg_write(REG_IRQ_STATUS, 1 << IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_cycles(6);
    if (reg_irq !== 1'b0) fail("reg_irq high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 0);

    // numbers outside the map
    unmapped = '{7'h0E, 7'h0F, 7'h20, 7'h3F, 7'h45, 7'h7F};
    foreach (unmapped[k]) begin
      reg_access(OP_READ, unmapped[k], 0, answered, response, value);
      if (!answered || response != OP_READ_ERROR) fail($sformatf("read of unmapped %h: answered %0d op %b", unmapped[k], answered, response));
      reg_access(OP_WRITE, unmapped[k], 32'h1234, answered, response, value);
      if (!answered || response != OP_WRITE_ERROR) fail($sformatf("write of unmapped %h: answered %0d op %b", unmapped[k], answered, response));
    end

    // packets that are forwarded unchanged
    for (int k = 0; k < 8; k++) begin
      logic [47:0] words;
      logic [2:0] op;
      op = 3'(k);
      words = packet_words(k < 2 ? node_id ^ 6'h11 : node_id, op, REG_IRQ_ENABLE, 32'h0000_0007);
      if (k < 2 || !(op inside {OP_READ, OP_WRITE})) begin
        out_packets.delete();
        send_words(words, 3);
        reg_cycles(8);
        if (out_packets.size() != 1) fail($sformatf("packet op %b node %0d: %0d packets out", op, words[15:10], out_packets.size()));
        else begin
          p = out_packets.pop_front();
          if (p.words != words) fail($sformatf("forwarded packet %h, want %h", p.words, words));
          if (p.start - last_in_cycle < 1 || p.start - last_in_cycle > 4)
            fail($sformatf("forwarded packet starts %0d cycles after the last word", p.start - last_in_cycle));
        end
      end
    end
    reg_expect(REG_IRQ_ENABLE, 0);

    // a request while the node is busy is discarded
    out_packets.delete();
    send_words(packet_words(node_id, OP_WRITE, REG_THROTTLE, 32'h133), 3);
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h3), 3);
    reg_cycles(300);
    if (out_packets.size() != 1) fail($sformatf("%0d responses to two back-to-back requests", out_packets.size()));
    out_packets.delete();
    reg_expect(REG_THROTTLE, 32'h133);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_write(REG_THROTTLE, 32'hFF);

    // short and long packets
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 2);
    send_words(packet_words(node_id, OP_WRITE, REG_IRQ_ENABLE, 32'h7), 4);
    reg_cycles(40);
    if (out_packets.size() != 0) fail("response to a short or long packet");
    reg_expect(REG_IRQ_ENABLE, 0);

    // another node number through a register reset
    reg_rst_n = 0;
    reg_cycles(2);
    reg_node_id = 6'd33;
    reg_cycles(8);
    reg_rst_n = 1;
    reg_cycles(4);
    node_id = 6'd33;
    reg_expect(REG_ID, ID_VALUE);
    out_packets.delete();
    send_words(packet_words(6'd21, OP_READ, REG_ID, 0), 3);
    reg_cycles(8);
    if (out_packets.size() != 1 || out_packets[0].words[9:7] != OP_READ) fail("old node number not forwarded");
    out_packets.delete();

    // queue count and clear
    reg_write(REG_CONTROL, 0);
    for (int k = 0; k < 3; k++) push_descriptor(step(PUT, 0, 1, k));
    reg_expect(REG_STATUS, 3 << 8, 32'hFF03);
    reg_write(REG_CONTROL, 32'h4);
    reg_expect(REG_STATUS, 0, 32'hFF03);

    // counters after a group
    group.push_back(step(REDUCE_STORE_PUT, 0, 1, 5));
    group.push_back(step(STORE, 1, 1, 6));
    group[1].group_end = 1;
    run_group(group, 10, "counters");
    reg_expect(REG_CRC_ERRORS, 0);
  endtask

  // ------------------------------------------------------------------
  // random traffic

  bit droop_random = 0;
  int droop_hold = 0;
  always @(negedge core_clk) begin
    if (droop_random) begin
      if (droop_hold > 0) droop_hold--;
      else if (random_below(400) == 0) begin
        cre_monitor_stim_pkg::droop_code = cre_monitor_stim_pkg::droop_code > 100 ? 8'd40 : 8'd180;
        droop_hold = 10 + random_below(60);
      end
    end
  end

  task automatic test_random();
    descriptor_t group[$];
    descriptor_t d;
    int count, chunks, region, droop_choice, stall_choice;
    watchdog_ns = 400000;
    droop_choice = -1;
    stall_choice = -1;
    void'($value$plusargs("droop=%d", droop_choice));
    void'($value$plusargs("stalls=%d", stall_choice));
    start_up();
    reg_write(REG_THROTTLE, 32'h100 | 32'd100);
    region = 0;
    for (int g = 0; g < 6; g++) begin
      stall_all(random_below(30), random_below(2));
      u_memory.read_latency = 2 + random_below(20);
      u_memory.write_latency = 2 + random_below(20);
      east_consume_percent = 50 + random_below(51);
      west_gap_percent = random_below(30);
      droop_random = random_below(2);
      if (droop_choice >= 0) droop_random = droop_choice;
      if (!droop_random) cre_monitor_stim_pkg::droop_code = 0;
      if (stall_choice == 0) begin
        stall_all(0, 0);
        east_consume_percent = 100;
        west_gap_percent = 0;
      end
      note($sformatf("  throttle pulses %0d, stalls %0d %0d %0d %0d %0d, read latency %0d, east %0d%%, west gaps %0d%%",
                     droop_random, u_memory.ar_stall, u_memory.r_stall, u_memory.aw_stall, u_memory.w_stall, u_memory.b_stall,
                     u_memory.read_latency, east_consume_percent, west_gap_percent));
      count = 1 + random_below(4);
      chunks = 1 + random_below(2);
      group.delete();
      for (int n = 0; n < count; n++) begin
        d = step(3'(random_below(6)), random_below(2), chunks, region, 8'(8'h30 + n + 8 * g));
        d.interrupt = random_below(2);
        region++;

        // sometimes read what an earlier step of the group stored, behind a fence
        if (n > 0 && reads_operand(d.kind) && random_below(3) == 0 && stores(group[n - 1].kind)) begin
          d.operand = group[n - 1].result;
          d.fence = 1;
        end
        group.push_back(d);
      end
      group[count - 1].group_end = 1;
      note($sformatf("random group %0d: %0d descriptors of %0d chunks", g, count, chunks));
      foreach (group[n])
        note($sformatf("  %s %s fence %0d operand %h result %h", kind_name(group[n].kind), group[n].fp32 ? "FP32" : "BF16",
                       group[n].fence, group[n].operand, group[n].result));
      run_group(group, 20, $sformatf("random group %0d", g));
      check_committed("random group");
    end
    droop_random = 0;
    cre_monitor_stim_pkg::droop_code = 0;
  endtask

  // ------------------------------------------------------------------
  // retire_loss: a ring link falls in the cycles around a group's retire

  localparam int OUTCOME_STOPPED = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_BOTH = 2;
  localparam int OUTCOME_NEITHER = 3;

  // A restart that finds no group at the queue head leaves the west's flits in
  // our receive buffer, so the queue is cleared and both links bounced to empty it.
  task automatic recover_ring();
    west_stream.delete();
    east_expect.delete();
    east_label.delete();
    reg_write(REG_CONTROL, 32'h5);
    west_enable = 0;
    east_enable = 0;
    core_cycles(LOW_CYCLES + 4);
    west_enable = 1;
    east_enable = 1;
    core_cycles(40);
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // One group held just short of its end: case A holds the 8th B response of
  // a REDUCE_STORE, case B the last credit for flit 127 of a PUT. The held
  // event comes at the anchor cycle and the neighbor's level falls offset
  // cycles from it, both driven at the same falling edge for offset 0.
  task automatic retire_trial(input bit put_case, input bit west_side, input int offset, input int trial,
                              output int outcome);
    descriptor_t group[$];
    logic [31:0] address, status, irq, error, lost;
    int anchor, fall, base, waited, tries;
    string what, seen;
    what = $sformatf("retire_loss %s %s fall %0d", put_case ? "B" : "A", west_side ? "rx" : "tx", offset);
    lost = 1 << (west_side ? ERROR_RX_LINK_LOST : ERROR_TX_LINK_LOST);

    address = 32'h0800_0000 + 32'h0002_0000 * trial;
    group.push_back(make_descriptor(put_case ? PUT : REDUCE_STORE, 1, 8'h01, 8'h02, 1, address, address + 32'h0001_0000));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();

    // run up to the held event
    base = put_case ? east_received : u_memory.write_responses;
    if (put_case) east_take_limit = FLITS - RX_CREDITS - 1;
    else u_memory.b_allowed = 7;
    push_group(group);
    waited = 0;
    while (waited < 4000 && (put_case ? east_received - base < FLITS - 1 || u_memory.outstanding() != 0 :
                             u_memory.write_responses - base < 7 || u_memory.b_queue.size() != 1 || u_memory.aw_queue.size() != 0)) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: the group did not reach its held event", what));
    core_cycles(40);

    // held event and fall
    anchor = core_cycle + 10;
    fall = anchor + offset;
    if (put_case) east_take_cycle = anchor;
    else u_memory.b_release_cycle = anchor;
    if (west_side) west_drop_cycle = fall;
    else east_drop_cycle = fall;
    core_cycles(10 + (offset > 0 ? offset : 0) + 30);
    if ((west_side ? west_active_fall_cycle : east_ready_fall_cycle) != fall)
      fail($sformatf("%s: the neighbor's level fell in cycle %0d, planned %0d", what,
                     west_side ? west_active_fall_cycle : east_ready_fall_cycle, fall));
    if (!put_case && u_memory.b_cycle != anchor)
      fail($sformatf("%s: the last B response came in cycle %0d, planned %0d", what, u_memory.b_cycle, anchor));
    east_take_limit = -1;
    east_take_cycle = -1;
    east_drop_cycle = -1;
    west_drop_cycle = -1;
    u_memory.b_allowed = -1;
    u_memory.b_release_cycle = -1;

    // outcome
    reg_read(REG_STATUS, status);
    if (status[STATUS_STOPPED]) begin
      wait_stopped(what);
      reg_read(REG_STATUS, status);
    end else begin
      tries = 0;
      while ((status[STATUS_ACTIVE] || status[15:8] != 0) && tries < 20) begin
        reg_read(REG_STATUS, status);
        tries++;
      end
    end
    reg_read(REG_IRQ_STATUS, irq);
    reg_read(REG_ERROR, error);
    if (status[STATUS_STOPPED] && status[15:8] == 1 && !irq[IRQ_GROUP_DONE]) begin
      outcome = OUTCOME_STOPPED;
      seen = "stopped, kept";
    end else if (!status[STATUS_STOPPED] && status[15:8] == 0 && irq[IRQ_GROUP_DONE]) begin
      outcome = OUTCOME_DONE;
      seen = "completed";
    end else if (status[STATUS_STOPPED]) begin
      outcome = OUTCOME_BOTH;
      seen = "stopped, group retired";
    end else begin
      outcome = OUTCOME_NEITHER;
      seen = "neither stopped nor completed";
    end
    if (put_case && outcome != OUTCOME_STOPPED) seen = $sformatf("%s, flit 127 at %0d", seen, east_valid_cycle - anchor);
    note($sformatf("%s: %s (STATUS %h IRQ_STATUS %h ERROR %h)", what, seen, status, irq, error));

    case (outcome)
      OUTCOME_STOPPED: begin
        if (error !== lost || irq !== 1 << IRQ_ERROR)
          fail($sformatf("%s: stopped with ERROR %h IRQ_STATUS %h, want %h %h", what, error, irq, lost, 1 << IRQ_ERROR));
      end
      OUTCOME_DONE: begin
        if (error !== 0 || irq !== 1 << IRQ_GROUP_DONE)
          fail($sformatf("%s: completed with ERROR %h IRQ_STATUS %h", what, error, irq));

        // A fall at the pins by the cycle of flit 127 on tx loses that flit at
        // the east, and a fall before the last response comes while the group waits for it.
        if (put_case && fall <= east_valid_cycle)
          fail($sformatf("%s: completed though the link fell in cycle %0d and flit 127 was sent in cycle %0d",
                         what, fall, east_valid_cycle));
        if (!put_case && fall < anchor)
          fail($sformatf("%s: completed though the link fell %0d cycles before the last B response", what, anchor - fall));
        if (east_expect.size() != 0) fail($sformatf("%s: completed with %0d tx flits lost", what, east_expect.size()));
        check_stores(what);
      end
      OUTCOME_BOTH:
        fail($sformatf("%s: the tile stopped and the group left the queue: STATUS %h IRQ_STATUS %h ERROR %h",
                       what, status, irq, error));
      default:
        fail($sformatf("%s: neither stopped nor completed: STATUS %h IRQ_STATUS %h ERROR %h", what, status, irq, error));
    endcase

    // Software restarts a stopped tile, and its neighbors run the group again from its start.
    if (status[STATUS_STOPPED]) begin
      restart(0, 1);
      waited = 0;
      while ((east_expect.size() != 0 || west_stream.size() != 0 || !stores_done()) && waited < 3000) begin
        core_cycles(16);
        waited += 16;
      end
      if (waited < 3000) begin
        wait_group_done({what, ", restarted"});
        check_stores({what, ", restarted"});
        expect_error_bits(0, 0, {what, ", restarted"});
      end else begin
        reg_read(REG_STATUS, status);
        fail($sformatf("%s, restarted: the ring hangs, STATUS %h, %0d rx flits not taken, %0d tx flits missing",
                       what, status, west_stream.size(), east_expect.size()));
        recover_ring();
      end
    end else begin
      west_enable = 1;
      east_enable = 1;
      core_cycles(LOW_CYCLES + 24);
      reg_write(REG_IRQ_STATUS, 32'h7);
      if (outcome == OUTCOME_NEITHER) recover_ring();
      else expect_error_bits(0, 0, {what, ", link back"});
    end
  endtask

  // Both links in turn, a fresh group per cycle, until the group completes
  // at least twice past the held event.
  task automatic retire_sweep(input bit put_case, input bit west_side, input int first, input int last, inout int trial);
    int outcome, completions, last_stop;
    completions = 0;
    last_stop = first - 1;
    for (int offset = first; offset <= last || (completions < 2 && offset <= last + 10); offset++) begin
      retire_trial(put_case, west_side, offset, trial, outcome);
      trial++;
      if (outcome == OUTCOME_STOPPED) last_stop = offset;
      if (outcome == OUTCOME_DONE) completions++;
    end
    if (last_stop < first) fail($sformatf("retire_loss %s %s: no trial stopped the tile", put_case ? "B" : "A", west_side ? "rx" : "tx"));
    if (completions == 0) fail($sformatf("retire_loss %s %s: no trial let the group complete", put_case ? "B" : "A", west_side ? "rx" : "tx"));
    $display("FIGURE retire_loss_%s_%s_last_stop %0d", put_case ? "b" : "a", west_side ? "rx" : "tx", last_stop);
  endtask

  task automatic test_retire_loss();
    int trial;
    watchdog_ns = 250000;
    start_up();
    reg_write(REG_CONTROL, 32'h1);
    trial = 0;
    for (int side = 0; side < 2; side++) retire_sweep(0, side[0], -6, 3, trial);
    for (int side = 0; side < 2; side++) retire_sweep(1, side[0], -6, 3, trial);
    short_group(0, "group after the sweeps");
  endtask

  // ------------------------------------------------------------------
  // axi_id: AXI_ID rewritten while bursts are open

  // The memory answers 200 cycles after each address and takes at most two
  // bursts until AXI_ID has been written, then four. It answers a burst of
  // the newest ID ahead of older bursts of other IDs. With wrong_answer the
  // second burst, issued with the old ID, is answered with the new one.
  task automatic id_change_group(input bit writes, input logic [7:0] old_ids, input logic [7:0] new_ids,
                                 input bit wrong_answer, input int region, input string what);
    descriptor_t group[$];
    int waited, beats, reordered;
    int unsigned block;
    note(what);
    configure_ids(old_ids[3:0], old_ids[7:4]);
    group.push_back(make_descriptor(writes ? STORE : REDUCE_PUT, 1, 8'h01, 8'h02, 4,
                                    32'h0C00_0000 + 32'h0010_0000 * region, 32'h0E00_0000 + 32'h0010_0000 * region));
    group[0].group_end = 1;
    plan_group(group, 5);
    start_streams();

    // slow scratchpad
    u_memory.newest_first = 1;
    if (writes) begin
      u_memory.write_latency = 200;
      u_memory.write_limit = 2;
    end else begin
      u_memory.read_latency = 200;
      u_memory.read_limit = 2;
    end
    block = (writes ? group[0].result : group[0].operand) >> 10;
    if (wrong_answer && writes) u_memory.write_id_answer[block + 1] = new_ids[7:4];
    if (wrong_answer && !writes) u_memory.read_id_answer[block + 1] = new_ids[3:0];
    reordered = writes ? u_memory.writes_reordered : u_memory.reads_reordered;

    // Hold the first addresses until just before the AXI_ID write, because the
    // write takes most of the 200 cycles.
    u_memory.hold_addresses = 1;
    reg_write(REG_CONTROL, 32'h0);
    push_group(group);
    reg_write(REG_CONTROL, 32'h1);
    waited = 0;
    while ((writes ? axi_awvalid : axi_arvalid) !== 1'b1 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(20);
    u_memory.hold_addresses = 0;
    core_cycles(10);

    // new IDs with two bursts open
    if ((writes ? u_memory.open_writes() : u_memory.read_queue.size()) != 2)
      fail($sformatf("%s: %0d bursts open, want 2", what, writes ? u_memory.open_writes() : u_memory.read_queue.size()));
    beats = writes ? u_memory.write_responses : u_memory.read_beats;
    u_memory.read_id_before = old_ids[3:0];
    u_memory.write_id_before = old_ids[7:4];
    u_memory.read_id = new_ids[3:0];
    u_memory.write_id = new_ids[7:4];
    u_memory.id_change_cycle = 32'h7FFF_FFFF;
    reg_write(REG_AXI_ID, {24'b0, new_ids});
    u_memory.id_change_cycle = core_cycle;
    if ((writes ? u_memory.open_writes() : u_memory.read_queue.size()) < 2 ||
        (writes ? u_memory.write_responses : u_memory.read_beats) != beats)
      fail($sformatf("%s: a burst was answered before AXI_ID had been written", what));
    if (writes) u_memory.write_limit = 4;
    else u_memory.read_limit = 4;

    wait_streams(20000, what);
    wait_group_done(what);
    check_stores(what);
    expect_error_bits(wrong_answer ? 1 << (writes ? ERROR_AXI_WRITE : ERROR_AXI_READ) : 0, 0, what);
    note($sformatf("%s: %0d responses given ahead of older bursts of another ID", what,
                   (writes ? u_memory.writes_reordered : u_memory.reads_reordered) - reordered));

    u_memory.newest_first = 0;
    u_memory.read_latency = 4;
    u_memory.write_latency = 2;
    u_memory.read_limit = 0;
    u_memory.write_limit = 0;
    u_memory.id_change_cycle = -1;
    u_memory.read_id_answer.delete();
    u_memory.write_id_answer.delete();
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_axi_id();
    watchdog_ns = 60000;
    start_up();

    // Writes go first, because the bad sums of a faulty read side end the run at 30 errors.
    id_change_group(1, 8'h00, 8'h55, 0, 0, "write ID changed with write bursts open");
    id_change_group(0, 8'h00, 8'h55, 0, 1, "read ID changed with read bursts open");

    // a response whose ID differs from its own burst's is still an error
    id_change_group(0, 8'h55, 8'hAA, 1, 2, "old read burst answered with the new ID");
    id_change_group(1, 8'hAA, 8'h55, 1, 3, "old write burst answered with the new ID");
  endtask
