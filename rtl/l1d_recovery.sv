module l1d_recovery #(
  parameter int SB_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // register commands
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [5:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  // error events
  input  logic        pipe_repeat_error,
  input  logic        pipe_event_valid,
  input  logic [2:0]  pipe_event_kind,
  input  logic [6:0]  pipe_event_set,
  input  logic [1:0]  pipe_event_way,
  input  logic        fill_event_valid,
  input  logic [6:0]  fill_event_set,
  input  logic [1:0]  fill_event_way,
  input  logic        write_event_valid,
  input  logic [6:0]  write_event_set,
  input  logic [1:0]  write_event_way,
  input  logic        write_event_way_valid,

  // invalidate-all
  output logic        invalidate_request,
  input  logic        invalidate_done,

  // parity injection
  output logic        inject_data_arm,
  output logic        inject_tag_arm,
  output logic [2:0]  inject_data_lane,
  output logic [1:0]  inject_tag_bit,
  input  logic        inject_used,

  // memory test
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [11:0] mbist_fail_map,
  output logic        mbist_rerun,
  output logic [11:0] mbist_inject_map
);

  localparam int ENTRIES = 8;
  localparam logic [2:0] KIND_TAG = 3'd1;
  localparam logic [2:0] KIND_DATA = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_WRITE = 3'd4;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_CONTROL = 6'h02;
  localparam logic [5:0] ADDR_INJECT = 6'h03;
  localparam logic [5:0] ADDR_COUNT_TAG = 6'h04;
  localparam logic [5:0] ADDR_COUNT_DATA = 6'h05;
  localparam logic [5:0] ADDR_COUNT_REPEAT = 6'h06;
  localparam logic [5:0] ADDR_COUNT_READ = 6'h07;
  localparam logic [5:0] ADDR_COUNT_WRITE = 6'h08;
  localparam logic [5:0] ADDR_MBIST = 6'h09;
  localparam logic [5:0] ADDR_SCRATCH = 6'h0A;
  localparam logic [5:0] ADDR_CONFIG = 6'h0B;
  localparam logic [2:0] ADDR_LOG_PAGE = 3'b010;

  typedef struct packed {
    logic       valid;
    logic       repeated;
    logic [3:0] count;
    logic [2:0] kind;
    logic       way_valid;
    logic [1:0] way;
    logic [6:0] set;
  } entry_t;

  logic                      pipe_error_valid;
  logic                      pipe_error_repeated;
  logic [2:0]                pipe_error_kind;
  logic [1:0]                pipe_error_way;
  logic [6:0]                pipe_error_set;
  logic                      fill_error_valid;
  logic [1:0]                fill_error_way;
  logic [6:0]                fill_error_set;
  logic                      write_error_valid;
  logic                      write_error_way_valid;
  logic [1:0]                write_error_way;
  logic [6:0]                write_error_set;

  entry_t [ENTRIES-1:0]      log_entry;
  entry_t [ENTRIES-1:0]      log_cleared;
  entry_t [ENTRIES-1:0]      log_next;
  logic                      log_overflow;
  logic                      log_overflow_next;
  logic                      log_enable;
  logic                      log_clk;

  logic [ENTRIES-1:0]        pipe_match;
  logic [ENTRIES-1:0]        fill_match;
  logic [ENTRIES-1:0]        write_match;
  logic [ENTRIES-1:0]        free_first;
  logic [ENTRIES-1:0]        free_second;
  logic [ENTRIES-1:0]        free_third;
  logic [ENTRIES-1:0]        pipe_allocate;
  logic [ENTRIES-1:0]        fill_allocate;
  logic [ENTRIES-1:0]        write_allocate;
  logic                      pipe_lost;
  logic                      fill_lost;
  logic                      write_lost;
  logic [3:0]                valid_entries;

  logic [15:0]               count_tag;
  logic [15:0]               count_data;
  logic [15:0]               count_repeat;
  logic [15:0]               count_read;
  logic [15:0]               count_write;
  logic [31:0]               scratch;
  logic                      inject_sticky;

  logic                      write_command;
  logic                      write_control;
  logic                      write_inject;
  logic                      write_mbist;
  logic                      write_scratch;
  logic                      write_log;
  logic                      clear_counters;
  logic                      clear_log;
  logic                      start_invalidate;
  logic                      clear_repeat;
  logic                      repeat_seen;
  logic [31:0]               read_value;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        result = '0;
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic clear, input logic increment);
    logic [15:0] base;
    base = clear ? 16'd0 : value;
    if (increment && base != 16'hFFFF) begin
      base = base + 16'd1;
    end
    return base;
  endfunction

  // event registers
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      pipe_error_valid <= 1'b0;
      fill_error_valid <= 1'b0;
      write_error_valid <= 1'b0;
    end else begin
      pipe_error_valid <= pipe_event_valid;
      fill_error_valid <= fill_event_valid;
      write_error_valid <= write_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_error_repeated <= pipe_event_kind[2];
    pipe_error_kind <= {1'b0, pipe_event_kind[1:0]};
    pipe_error_way <= pipe_event_way;
    pipe_error_set <= pipe_event_set;
    fill_error_way <= fill_event_way;
    fill_error_set <= fill_event_set;
    write_error_way_valid <= write_event_way_valid;
    write_error_way <= write_event_way_valid ? write_event_way : 2'd0;
    write_error_set <= write_event_set;
  end

  // command decode
  assign write_command = cmd_valid && cmd_write;
  assign write_control = write_command && cmd_addr == ADDR_CONTROL;
  assign write_inject = write_command && cmd_addr == ADDR_INJECT;
  assign write_mbist = write_command && cmd_addr == ADDR_MBIST;
  assign write_scratch = write_command && cmd_addr == ADDR_SCRATCH;
  assign write_log = write_command && cmd_addr[5:3] == ADDR_LOG_PAGE;
  assign clear_counters = write_control && cmd_wdata[1];
  assign clear_log = write_control && cmd_wdata[2];
  assign start_invalidate = write_control && cmd_wdata[0];
  assign clear_repeat = write_control && cmd_wdata[3];

  // log clears, then events
  // a clear in the same cycle as an event goes first, and the event is
  // then logged into the cleared state
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      log_cleared[i] = log_entry[i];
      if (clear_log || (write_log && cmd_addr[2:0] == 3'(i))) begin
        log_cleared[i] = '0;
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      pipe_match[i] = log_cleared[i].valid
                      && log_cleared[i].set == pipe_error_set
                      && log_cleared[i].way_valid
                      && log_cleared[i].way == pipe_error_way
                      && log_cleared[i].kind == pipe_error_kind;
      fill_match[i] = log_cleared[i].valid
                      && log_cleared[i].kind == KIND_READ
                      && log_cleared[i].set == fill_error_set
                      && log_cleared[i].way_valid
                      && log_cleared[i].way == fill_error_way;
      write_match[i] = log_cleared[i].valid
                       && log_cleared[i].kind == KIND_WRITE
                       && log_cleared[i].set == write_error_set
                       && log_cleared[i].way_valid == write_error_way_valid
                       && log_cleared[i].way == write_error_way;
      free_first[i] = !log_cleared[i].valid;
    end

    // allocation in priority order
    pipe_allocate = (pipe_error_valid && pipe_match == '0) ? lowest(free_first) : '0;
    free_second = free_first & ~pipe_allocate;
    fill_allocate = (fill_error_valid && fill_match == '0) ? lowest(free_second) : '0;
    free_third = free_second & ~fill_allocate;
    write_allocate = (write_error_valid && write_match == '0) ? lowest(free_third) : '0;

    pipe_lost = pipe_error_valid && pipe_match == '0 && free_first == '0;
    fill_lost = fill_error_valid && fill_match == '0 && free_second == '0;
    write_lost = write_error_valid && write_match == '0 && free_third == '0;

    for (int i = 0; i < ENTRIES; i++) begin
      log_next[i] = log_cleared[i];
      if ((pipe_error_valid && pipe_match[i]) || (fill_error_valid && fill_match[i]) || (write_error_valid && write_match[i])) begin
        if (log_cleared[i].count != 4'hF) begin
          log_next[i].count = log_cleared[i].count + 4'd1;
        end
      end
      if (pipe_error_valid && pipe_match[i] && pipe_error_repeated) begin
        log_next[i].repeated = 1'b1;
      end
      if (pipe_allocate[i]) begin
        log_next[i] = '{valid: 1'b1, repeated: pipe_error_repeated, count: 4'd1, kind: pipe_error_kind,
                        way_valid: 1'b1, way: pipe_error_way, set: pipe_error_set};
      end
      if (fill_allocate[i]) begin
        log_next[i] = '{valid: 1'b1, repeated: 1'b0, count: 4'd1, kind: KIND_READ,
                        way_valid: 1'b1, way: fill_error_way, set: fill_error_set};
      end
      if (write_allocate[i]) begin
        log_next[i] = '{valid: 1'b1, repeated: 1'b0, count: 4'd1, kind: KIND_WRITE,
                        way_valid: write_error_way_valid, way: write_error_way, set: write_error_set};
      end
    end

    log_overflow_next = (log_overflow && !clear_log) || pipe_lost || fill_lost || write_lost;
  end

  // log storage
  // the gate is open during reset, so that a reset held from power-up
  // also reaches the log flops in simulation
  assign log_enable = !rst_n_sync || pipe_error_valid || fill_error_valid || write_error_valid || clear_log || write_log;

  l1d_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      log_entry <= '0;
      log_overflow <= 1'b0;
    end else begin
      log_entry <= log_next;
      log_overflow <= log_overflow_next;
    end
  end

  // error counters
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      count_tag <= '0;
      count_data <= '0;
      count_repeat <= '0;
      count_read <= '0;
      count_write <= '0;
    end else begin
      count_tag <= saturating_add(count_tag, clear_counters, pipe_error_valid && pipe_error_kind == KIND_TAG);
      count_data <= saturating_add(count_data, clear_counters, pipe_error_valid && pipe_error_kind == KIND_DATA);
      count_repeat <= saturating_add(count_repeat, clear_counters, pipe_error_valid && pipe_error_repeated);
      count_read <= saturating_add(count_read, clear_counters, fill_error_valid);
      count_write <= saturating_add(count_write, clear_counters, write_error_valid);
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      scratch <= '0;
      inject_data_arm <= 1'b0;
      inject_tag_arm <= 1'b0;
      inject_sticky <= 1'b0;
      inject_data_lane <= '0;
      inject_tag_bit <= '0;
      mbist_rerun <= 1'b0;
      mbist_inject_map <= '0;
    end else begin
      mbist_rerun <= 1'b0;
      if (write_scratch) begin
        scratch <= cmd_wdata;
      end

      // a write wins over a use in the same cycle
      if (write_inject) begin
        inject_data_arm <= cmd_wdata[0];
        inject_tag_arm <= cmd_wdata[1];
        inject_sticky <= cmd_wdata[2];
        inject_data_lane <= cmd_wdata[5:3];
        inject_tag_bit <= cmd_wdata[9:8];
      end else if (inject_used && !inject_sticky) begin
        inject_data_arm <= 1'b0;
        inject_tag_arm <= 1'b0;
      end

      if (write_mbist && cmd_wdata[0]) begin
        mbist_rerun <= 1'b1;
        mbist_inject_map <= cmd_wdata[27:16];
      end
    end
  end

  // hard-fault flag
  // set by the load's own response, ahead of the event queue, so an event
  // that the queue or the log drops still sets it
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      repeat_seen <= 1'b0;
    end else begin
      repeat_seen <= pipe_repeat_error || (repeat_seen && !clear_repeat);
    end
  end

  // invalidate-all
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      invalidate_request <= 1'b0;
    end else if (start_invalidate) begin
      invalidate_request <= 1'b1;
    end else if (invalidate_done) begin
      invalidate_request <= 1'b0;
    end
  end

  // register read
  always_comb begin
    valid_entries = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_entries = valid_entries + {3'd0, log_entry[i].valid};
    end

    read_value = '0;
    if (cmd_addr[5:3] == ADDR_LOG_PAGE) begin
      read_value = {log_entry[cmd_addr[2:0]].valid, log_entry[cmd_addr[2:0]].repeated, 2'b00,
                    log_entry[cmd_addr[2:0]].count, 5'd0, log_entry[cmd_addr[2:0]].kind, 3'd0,
                    log_entry[cmd_addr[2:0]].way_valid, 2'b00, log_entry[cmd_addr[2:0]].way, 1'b0,
                    log_entry[cmd_addr[2:0]].set};
    end else begin
      case (cmd_addr)
        ADDR_ID: read_value = 32'h4C31_4430;
        ADDR_STATUS: read_value = {15'd0, invalidate_request, 8'd0, valid_entries, repeat_seen, log_overflow, mbist_fail, mbist_done};
        ADDR_INJECT: read_value = {22'd0, inject_tag_bit, 2'b00, inject_data_lane, inject_sticky, inject_tag_arm, inject_data_arm};
        ADDR_COUNT_TAG: read_value = {16'd0, count_tag};
        ADDR_COUNT_DATA: read_value = {16'd0, count_data};
        ADDR_COUNT_REPEAT: read_value = {16'd0, count_repeat};
        ADDR_COUNT_READ: read_value = {16'd0, count_read};
        ADDR_COUNT_WRITE: read_value = {16'd0, count_write};
        ADDR_MBIST: read_value = {4'd0, mbist_fail_map, 14'd0, mbist_fail, mbist_done};
        ADDR_SCRATCH: read_value = scratch;
        ADDR_CONFIG: read_value = {16'd0, 4'd4, 4'd4, 8'(SB_DEPTH)};
        default: read_value = '0;
      endcase
    end
  end

  // command completion
  // a write returns zero, and an invalidate completes only when the core
  // reports every valid bit and hit way cleared
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cmd_done <= 1'b0;
      cmd_rdata <= '0;
    end else begin
      cmd_done <= (cmd_valid && !start_invalidate) || (invalidate_request && invalidate_done);
      if (cmd_valid) begin
        cmd_rdata <= cmd_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
