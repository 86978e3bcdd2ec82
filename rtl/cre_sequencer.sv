// Step sequencer. When a whole group is queued and run is set, it first reads
// and checks every descriptor of the group, then walks the group chunk-major
// with two walkers: one hands the issue stage a record per chunk of every
// descriptor, the other hands the read-ahead a record per chunk that reads an
// operand, running ahead of issue. Both fetch from the descriptor queue again
// for every record. The group retires once its last flit has issued and every
// send and write of it has finished.
module cre_sequencer
  import cre_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  stopped,
  input  logic                  run,
  input  logic                  clear_request,

  // descriptor queue
  output logic                  queue_read_valid,
  output logic [6:0]            queue_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved descriptor bits are ignored.
  input  logic [127:0]          queue_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]            queue_head,
  input  logic                  queue_group_queued,
  output logic                  queue_pop,
  output logic [7:0]            queue_pop_count,
  output logic                  queue_clear,

  // records to the issue stage
  output logic                  record_valid,
  input  logic                  record_take,
  output step_type_t            record_type,
  output logic                  record_fp32,
  output logic                  record_interrupt,
  output logic [7:0]            record_tag,
  output logic [7:0]            record_receive_tag,
  output logic [15:0]           record_chunk,
  output logic [6:0]            record_address,
  output logic                  record_last,
  output logic                  record_last_chunk,
  output logic [BLOCK_BITS-1:0] record_block,

  // records to the read-ahead
  output logic                  read_valid,
  input  logic                  read_take,
  output logic                  read_fence,
  output logic [15:0]           read_chunk,
  output logic [6:0]            read_address,
  output logic [BLOCK_BITS-1:0] read_block,

  // completion from the issue stage
  input  logic                  last_issued,
  input  logic                  group_quiet,

  // links
  input  logic                  rx_link_up,
  input  logic                  tx_link_up,

  // status and events
  output logic                  group_active,
  output logic                  bad_descriptor,
  output logic                  group_done,
  output logic                  rx_link_lost,
  output logic                  tx_link_lost
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN
  } state_t;

  state_t      state;
  logic [6:0]  last_address;
  logic [15:0] last_chunk;
  logic        last_issued_seen;

  assign group_active = state != IDLE;

  // queue reads, issue walker first
  logic issue_request;
  logic read_request;
  logic check_request;
  logic issue_grant;
  logic read_grant;
  logic check_grant;
  logic [6:0] issue_position;
  logic [6:0] read_position;
  logic [6:0] check_position;

  assign issue_grant = issue_request;
  assign read_grant = read_request && !issue_request;
  assign check_grant = check_request && !issue_request && !read_request;
  assign queue_read_valid = issue_request || read_request || check_request;

  always_comb begin
    if (issue_request) begin
      queue_read_address = issue_position;
    end else if (read_request) begin
      queue_read_address = read_position;
    end else begin
      queue_read_address = check_position;
    end
  end

  // data return, two cycles after the grant
  logic [2:0] granted;
  logic [2:0] returned;
  logic       issue_return;
  logic       read_return;
  logic       check_return;

  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      granted <= '0;
      returned <= '0;
    end else begin
      granted <= {check_grant, read_grant, issue_grant};
      returned <= granted;
    end
  end

  assign issue_return = returned[0];
  assign read_return = returned[1];
  assign check_return = returned[2] && state == CHECK;

  // descriptor fields
  step_type_t  data_type;
  logic [15:0] data_chunks;
  logic        data_reads;
  logic        data_stores;
  logic        data_bad;
  logic        check_first;

  assign data_type = step_type_t'(queue_read_data[2:0]);
  assign data_chunks = queue_read_data[31:16];
  assign data_reads = !queue_read_data[2];
  assign data_stores = data_type inside {STEP_REDUCE_STORE_PUT, STEP_REDUCE_STORE, STEP_STORE_PUT, STEP_STORE};

  // descriptor check
  assign data_bad = queue_read_data[2:1] == 2'b11
    || data_chunks == '0
    || (!check_first && data_chunks != last_chunk)
    || (data_reads && queue_read_data[41:32] != '0)
    || (data_stores && queue_read_data[73:64] != '0);

  // group start
  logic start;

  assign start = state == IDLE && run && queue_group_queued && !stopped && !bad_descriptor && !group_done && !clear_request;
  assign queue_clear = clear_request && state == IDLE;
  assign check_request = state == CHECK;

  // While checking, last_address is the descriptor whose data returns next,
  // and it stays on the group's last descriptor once the group runs.
  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped) begin
      state <= IDLE;
      bad_descriptor <= 1'b0;
      group_done <= 1'b0;
      check_first <= 1'b0;
      check_position <= '0;
      last_address <= '0;
    end else begin
      bad_descriptor <= 1'b0;
      group_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
            check_first <= 1'b1;
            check_position <= queue_head;
            last_address <= queue_head;
          end
        end
        CHECK: begin
          if (check_grant) begin
            check_position <= check_position + 1'b1;
          end
          if (check_return) begin
            check_first <= 1'b0;
            if (data_bad) begin
              state <= IDLE;
              bad_descriptor <= 1'b1;
            end else if (queue_read_data[6]) begin
              state <= RUN;
            end else begin
              last_address <= last_address + 1'b1;
            end
          end
        end
        default: begin
          if (last_issued_seen && group_quiet) begin
            state <= IDLE;
            group_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // While checking, last_chunk holds the first descriptor's chunk count. It
  // becomes the last chunk number when the group runs.
  always_ff @(posedge core_clk) begin
    if (check_return && queue_read_data[6]) begin
      last_chunk <= data_chunks - 1'b1;
    end else if (check_return && check_first) begin
      last_chunk <= data_chunks;
    end
  end

  // retire
  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped || state != RUN) begin
      last_issued_seen <= 1'b0;
    end else if (last_issued) begin
      last_issued_seen <= 1'b1;
    end
  end

  assign queue_pop = group_done;
  assign queue_pop_count = {1'b0, last_address - queue_head} + 8'd1;

  // walker positions
  logic [15:0] issue_chunk;
  logic        issue_walked;
  logic        issue_waiting;
  logic [15:0] read_walk_chunk;
  logic        read_walked;
  logic        read_waiting;
  logic        issue_address_last;
  logic        issue_chunk_last;
  logic        read_address_last;
  logic        read_chunk_last;

  // A walker's data return comes at least two cycles after its position last
  // changed, so the compares are registered to keep them off the return path.
  always_ff @(posedge core_clk) begin
    issue_address_last <= issue_position == last_address;
    issue_chunk_last <= issue_chunk == last_chunk;
    read_address_last <= read_position == last_address;
    read_chunk_last <= read_walk_chunk == last_chunk;
  end

  assign issue_request = state == RUN && !issue_walked && !issue_waiting && !record_valid;
  assign read_request = state == RUN && !read_walked && !read_waiting && !read_valid;

  // issue walker
  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped || state != RUN) begin
      issue_position <= queue_head;
      issue_chunk <= '0;
      issue_walked <= 1'b0;
      issue_waiting <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (issue_grant) begin
        issue_waiting <= 1'b1;
      end
      if (issue_return) begin
        issue_waiting <= 1'b0;
        record_valid <= 1'b1;
        if (issue_address_last) begin
          issue_position <= queue_head;
          issue_chunk <= issue_chunk + 1'b1;
          issue_walked <= issue_chunk_last;
        end else begin
          issue_position <= issue_position + 1'b1;
        end
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_return) begin
      record_type <= data_type;
      record_fp32 <= queue_read_data[3];
      record_interrupt <= queue_read_data[5];
      record_tag <= queue_read_data[15:8];
      record_receive_tag <= queue_read_data[103:96];
      record_chunk <= issue_chunk;
      record_address <= issue_position;
      record_last <= issue_address_last && issue_chunk_last;
      record_last_chunk <= issue_chunk_last;
      record_block <= queue_read_data[95:74] + BLOCK_BITS'({issue_chunk, 3'b000});
    end
  end

  // read-ahead walker, skips records that read no operand
  always_ff @(posedge core_clk) begin
    if (!rst_n || stopped || state != RUN) begin
      read_position <= queue_head;
      read_walk_chunk <= '0;
      read_walked <= 1'b0;
      read_waiting <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_grant) begin
        read_waiting <= 1'b1;
      end
      if (read_return) begin
        read_waiting <= 1'b0;
        read_valid <= data_reads;
        if (read_address_last) begin
          read_position <= queue_head;
          read_walk_chunk <= read_walk_chunk + 1'b1;
          read_walked <= read_chunk_last;
        end else begin
          read_position <= read_position + 1'b1;
        end
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_return) begin
      read_fence <= queue_read_data[4];
      read_chunk <= read_walk_chunk;
      read_address <= read_position;
      read_block <= queue_read_data[63:42] + BLOCK_BITS'({read_walk_chunk, 3'b000});
    end
  end

  // link loss while a group is active
  logic rx_was_up;
  logic tx_was_up;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_was_up <= 1'b0;
      tx_was_up <= 1'b0;
      rx_link_lost <= 1'b0;
      tx_link_lost <= 1'b0;
    end else begin
      rx_was_up <= rx_link_up;
      tx_was_up <= tx_link_up;
      rx_link_lost <= group_active && !stopped && rx_was_up && !rx_link_up;
      tx_link_lost <= group_active && !stopped && tx_was_up && !tx_link_up;
    end
  end

endmodule
