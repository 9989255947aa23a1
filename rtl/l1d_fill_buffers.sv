module l1d_fill_buffers
  import l1d_pkg::*;
#(
  parameter int SB_DEPTH = 16,
  localparam int SLOT_W = $clog2(SB_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // l3 lookup
  input  logic [31:5]         lookup_line,
  output logic [3:0]          pending_match,
  output logic [3:0]          replay_match,
  output logic [3:0]          reserved_ways,
  output logic [3:0]          fill_free,
  output logic [3:0][1:0]     fill_way,
  output logic [3:0]          fill_replay,
  output logic [3:0]          fill_failed,

  // allocation in l3
  input  logic                alloc_valid,
  input  logic [1:0]          alloc_fill,
  input  logic [31:5]         alloc_line,
  input  logic [1:0]          alloc_way,
  input  logic [SB_DEPTH-1:0] alloc_age,
  input  logic                attach_valid,
  input  logic [1:0]          attach_fill,
  input  logic [SB_DEPTH-1:0] attach_age,

  // store buffer
  input  logic                retire_valid,
  input  logic [SLOT_W-1:0]   retire_slot,
  input  logic                poison_valid,
  input  logic [1:0]          poison_fill,
  output logic [3:0]          fill_pending,

  // read address
  output logic [3:0]          ar_request,
  output logic [3:0][26:0]    ar_line,
  input  logic                ar_take,
  input  logic [1:0]          ar_take_fill,

  // read data, registered at the port
  input  logic                r_valid,
  input  logic [1:0]          r_id,
  input  logic [63:0]         r_data,
  input  logic                r_error,
  input  logic                r_last,

  // write-back
  output logic [3:0]          writeback_wanted,
  input  logic                writeback_start,
  input  logic [1:0]          writeback_start_fill,
  input  logic                select_valid,
  input  logic [1:0]          select_fill,
  input  logic [1:0]          select_word,
  input  logic                prepare_valid,
  input  logic [1:0]          prepare_fill,
  input  logic [1:0]          prepare_word,
  input  logic                slot_valid,
  output logic [1:0]          merge_fill,
  output logic [1:0]          merge_word,
  output logic [SB_DEPTH-1:0] merge_age,
  input  logic [7:0]          merge_valid,
  input  logic [63:0]         merge_data,
  output logic [63:0]         writeback_data,
  output logic [7:0]          writeback_parity,
  output logic [22:0]         writeback_tag_entry,
  output logic [6:0]          writeback_set,
  output logic [1:0]          writeback_way,
  output logic [1:0]          writeback_word,
  output logic                set_valid,
  output logic                touch_valid,

  // parity injection
  input  logic                inject_data_arm,
  input  logic                inject_tag_arm,
  input  logic [2:0]          inject_data_lane,
  input  logic [1:0]          inject_tag_bit,
  output logic                inject_used,

  // replay and release
  input  logic [3:0]          waiters,
  output logic [3:0]          release_fill,
  output logic [3:0]          release_strip,

  // read error event
  output logic                fill_event_valid,
  output logic [6:0]          fill_event_set,
  output logic [1:0]          fill_event_way
);

  logic [2:0]          state [FILLS];
  logic [31:5]         line [FILLS];
  logic [1:0]          way [FILLS];
  logic [SB_DEPTH-1:0] age [FILLS];
  logic [3:0][63:0]    data [FILLS];
  logic [1:0]          beat [FILLS];
  logic [FILLS-1:0]    failed;
  logic [FILLS-1:0]    poisoned;

  logic [FILLS-1:0]    pending;
  logic [FILLS-1:0]    beat_write;
  logic [FILLS-1:0]    poison_now;
  logic [SB_DEPTH-1:0] retire_mask;

  logic        inject_data_apply;
  logic        inject_tag_apply;
  logic [2:0]  inject_lane_apply;
  logic [1:0]  inject_bit_apply;
  logic        inject_data_now;
  logic        inject_tag_now;
  logic [2:0]  inject_lane_now;
  logic [1:0]  inject_bit_now;
  logic [63:0] prepare_raw;
  logic [63:0] prepare_merged;
  logic [7:0]  prepare_inject;
  logic [7:0]  writeback_inject;
  logic [2:0]  prepare_tag_parity;
  logic        slot_last;
  logic [1:0]  slot_fill;

  assign retire_mask = retire_valid ? (SB_DEPTH'(1) << retire_slot) : '0;

  // status per buffer
  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      pending[f] = state[f] == FILL_REQUEST || state[f] == FILL_RECEIVE
                   || state[f] == FILL_READY || state[f] == FILL_WRITEBACK;
      pending_match[f] = pending[f] && line[f] == lookup_line;
      replay_match[f] = state[f] == FILL_REPLAY && line[f] == lookup_line;
      fill_free[f] = state[f] == FILL_FREE;
      fill_pending[f] = pending[f];
      fill_way[f] = way[f];
      fill_replay[f] = state[f] == FILL_REPLAY;
      fill_failed[f] = failed[f];
      ar_request[f] = state[f] == FILL_REQUEST;
      ar_line[f] = line[f];
      writeback_wanted[f] = state[f] == FILL_READY;
      release_fill[f] = state[f] == FILL_REPLAY && !waiters[f];
      release_strip[f] = failed[f] | poisoned[f];
    end
  end

  always_comb begin
    reserved_ways = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (state[f] != FILL_FREE && line[f][11:5] == lookup_line[11:5]) begin
        reserved_ways = reserved_ways | way_onehot(way[f]);
      end
    end
  end

  // beats into the data, one clock gate per word
  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      beat_write[f] = r_valid && r_id == 2'(f) && state[f] == FILL_RECEIVE;
      poison_now[f] = poison_valid && poison_fill == 2'(f) && pending[f];
    end
  end

  for (genvar f = 0; f < FILLS; f++) begin : g_fill
    for (genvar k = 0; k < 4; k++) begin : g_word
      logic        word_clock;
      logic [63:0] word_data;

      l1d_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_write[f] && beat[f] == 2'(k)),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= r_data;
      end

      assign data[f][k] = word_data;
    end
  end

  // buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FILLS; f++) begin
        state[f] <= FILL_FREE;
        line[f] <= '0;
        way[f] <= '0;
        age[f] <= '0;
        beat[f] <= '0;
      end
      failed <= '0;
      poisoned <= '0;
    end else begin
      for (int f = 0; f < FILLS; f++) begin
        if (attach_valid && attach_fill == 2'(f)) begin
          age[f] <= age[f] & attach_age & ~retire_mask;
        end else begin
          age[f] <= age[f] & ~retire_mask;
        end
        if (poison_now[f]) begin
          poisoned[f] <= 1'b1;
        end

        case (state[f])
          FILL_FREE: begin
            if (alloc_valid && alloc_fill == 2'(f)) begin
              state[f] <= FILL_REQUEST;
              line[f] <= alloc_line;
              way[f] <= alloc_way;
              age[f] <= alloc_age & ~retire_mask;
              beat[f] <= '0;
              failed[f] <= 1'b0;
              poisoned[f] <= 1'b0;
            end
          end
          FILL_REQUEST: begin
            if (ar_take && ar_take_fill == 2'(f)) begin
              state[f] <= FILL_RECEIVE;
            end
          end
          FILL_RECEIVE: begin
            if (beat_write[f]) begin
              beat[f] <= beat[f] + 2'd1;
              if (r_error) begin
                failed[f] <= 1'b1;
              end
              if (r_last) begin
                state[f] <= (failed[f] || r_error) ? FILL_REPLAY : FILL_READY;
              end
            end
          end
          FILL_READY: begin
            if (writeback_start && writeback_start_fill == 2'(f)) begin
              state[f] <= FILL_WRITEBACK;
            end
          end
          FILL_WRITEBACK: begin
            if (slot_last && slot_fill == 2'(f)) begin
              state[f] <= FILL_REPLAY;
            end
          end
          FILL_REPLAY: begin
            if (!waiters[f]) begin
              state[f] <= FILL_FREE;
            end
          end
          default: begin
            state[f] <= FILL_FREE;
          end
        endcase
      end
    end
  end

  // read error event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_event_valid <= 1'b0;
      fill_event_set <= '0;
      fill_event_way <= '0;
    end else begin
      fill_event_valid <= 1'b0;
      for (int f = 0; f < FILLS; f++) begin
        if (beat_write[f] && r_last && (failed[f] || r_error)) begin
          fill_event_valid <= 1'b1;
          fill_event_set <= line[f][11:5];
          fill_event_way <= way[f];
        end
      end
    end
  end

  // merge port
  assign merge_fill = prepare_fill;
  assign merge_word = prepare_word;
  assign merge_age = age[prepare_fill];

  // injection is sampled once per write-back, at its first word
  assign inject_data_now = prepare_word == 2'd0 ? inject_data_arm : inject_data_apply;
  assign inject_tag_now = prepare_word == 2'd0 ? inject_tag_arm : inject_tag_apply;
  assign inject_lane_now = prepare_word == 2'd0 ? inject_data_lane : inject_lane_apply;
  assign inject_bit_now = prepare_word == 2'd0 ? inject_tag_bit : inject_bit_apply;

  // the word is picked when its slot is planned, merged with the store
  // buffer in the next cycle and written in the one after, with its parity
  // computed on the way to the macros
  always_ff @(posedge clk) begin
    if (select_valid) begin
      prepare_raw <= data[select_fill][select_word];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      prepare_merged[8*b +: 8] = merge_valid[b] ? merge_data[8*b +: 8] : prepare_raw[8*b +: 8];
    end
    prepare_inject = '0;
    if (inject_data_now) begin
      prepare_inject = 8'd1 << inject_lane_now;
    end
    prepare_tag_parity = tag_parity(line[prepare_fill][31:12]);
    if (inject_tag_now) begin
      prepare_tag_parity = prepare_tag_parity ^ (3'd1 << inject_bit_now);
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_valid) begin
      writeback_data <= prepare_merged;
      writeback_inject <= prepare_inject;
      writeback_tag_entry <= {prepare_tag_parity, line[prepare_fill][31:12]};
      writeback_set <= line[prepare_fill][11:5];
      writeback_way <= way[prepare_fill];
      writeback_word <= prepare_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_data_apply <= 1'b0;
      inject_tag_apply <= 1'b0;
      inject_lane_apply <= '0;
      inject_bit_apply <= '0;
      inject_used <= 1'b0;
      slot_fill <= '0;
    end else begin
      inject_used <= 1'b0;
      if (prepare_valid) begin
        slot_fill <= prepare_fill;
      end
      if (prepare_valid && prepare_word == 2'd0) begin
        inject_data_apply <= inject_data_arm;
        inject_tag_apply <= inject_tag_arm;
        inject_lane_apply <= inject_data_lane;
        inject_bit_apply <= inject_tag_bit;
        inject_used <= inject_data_arm | inject_tag_arm;
      end
    end
  end

  assign writeback_parity = byte_parity(writeback_data) ^ writeback_inject;

  // last slot writes the tag and sets the valid bit
  assign slot_last = slot_valid && writeback_word == 2'd3;
  assign touch_valid = slot_last;
  assign set_valid = slot_last && !poisoned[slot_fill] && !poison_now[slot_fill];

endmodule
