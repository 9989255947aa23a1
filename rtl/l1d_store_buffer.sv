module l1d_store_buffer
  import l1d_pkg::*;
#(
  parameter int SB_DEPTH = 16,
  localparam int SLOT_W = $clog2(SB_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // reservation in l1
  input  logic                reserve_valid,
  input  logic [31:3]         reserve_address,
  input  logic [7:0]          reserve_be,
  input  logic [63:0]         reserve_data,
  output logic [SLOT_W-1:0]   reserve_slot,

  // l3 lookup and forwarding
  input  logic [31:3]         lookup_address,
  input  logic [SB_DEPTH-1:0] lookup_mask,
  output logic [7:0]          forward_valid,
  output logic [63:0]         forward_data,
  output logic [SB_DEPTH-1:0] entry_valid,

  // l3 store allocation
  input  logic                alloc_valid,
  input  logic [SLOT_W-1:0]   alloc_slot,
  input  logic                alloc_hit_valid,
  input  logic [1:0]          alloc_hit_way,
  input  logic                alloc_hold,
  input  logic                alloc_ref_valid,
  input  logic [1:0]          alloc_ref,

  // l3 load events on the lookup line and set
  input  logic [3:0]          strip_ways,
  input  logic                take_valid,
  input  logic [1:0]          take_way,
  input  logic [1:0]          take_fill,
  input  logic                drop_ref,
  input  logic                release_line,

  // fill buffer release
  input  logic [3:0]          release_fill,
  input  logic [3:0]          release_strip,
  input  logic                invalidate_clear,

  // write-back merge
  input  logic [1:0]          merge_fill,
  input  logic [1:0]          merge_word,
  input  logic [SB_DEPTH-1:0] merge_age,
  output logic [7:0]          merge_valid,
  output logic [63:0]         merge_data,

  // drain
  output logic                drain_ready,
  output logic [31:3]         drain_address,
  output logic [7:0]          drain_be,
  output logic [63:0]         drain_data,
  output logic [7:0]          drain_parity,
  output logic                drain_hit_valid,
  output logic [1:0]          drain_hit_way,
  output logic                drain_forced,
  input  logic                drain_go,

  // write response, free and refused writes
  input  logic                response_valid,
  input  logic                response_error,
  input  logic [3:0]          fill_pending,
  output logic                retire_valid,
  output logic [SLOT_W-1:0]   retire_slot,
  output logic                poison_valid,
  output logic [1:0]          poison_fill,
  output logic                clear_valid,
  output logic [6:0]          clear_set,
  output logic [1:0]          clear_way,

  // write error event
  output logic                write_event_valid,
  output logic [6:0]          write_event_set,
  output logic [1:0]          write_event_way,
  output logic                write_event_way_valid
);

  localparam int FORCE_COUNT = (3 * SB_DEPTH) / 4;
  localparam int FORCE_WAIT = 32;
  localparam int GROUPS = (SB_DEPTH + 3) / 4;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(SB_DEPTH - 1)) begin
      return '0;
    end
    return slot + SLOT_W'(1);
  endfunction

  // highest set bit in two levels of four
  function automatic logic [SB_DEPTH-1:0] highest_onehot(input logic [SB_DEPTH-1:0] vector);
    logic [4*GROUPS-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_top;
    logic [4*GROUPS-1:0] result;
    padded = (4 * GROUPS)'(vector);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[4*g +: 4];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_top[g] = group_any[g] & ~|(group_any >> (g + 1));
    end
    for (int g = 0; g < GROUPS; g++) begin
      result[4*g + 3] = group_top[g] & padded[4*g + 3];
      result[4*g + 2] = group_top[g] & padded[4*g + 2] & ~padded[4*g + 3];
      result[4*g + 1] = group_top[g] & padded[4*g + 1] & ~|padded[4*g + 2 +: 2];
      result[4*g] = group_top[g] & padded[4*g] & ~|padded[4*g + 1 +: 3];
    end
    return result[SB_DEPTH-1:0];
  endfunction

  // entries between the head and the tail are in age order, with a wrap at
  // the end of the array. the youngest match is the highest one below the
  // tail if there is one, else the highest one overall. the write-back
  // merge uses this form and the load forward the faster matrix below.
  function automatic logic [SB_DEPTH-1:0] youngest(input logic [SB_DEPTH-1:0] match,
                                                   input logic [SB_DEPTH-1:0] below_tail);
    logic [SB_DEPTH-1:0] lower;
    lower = match & below_tail;
    if (|lower) begin
      return highest_onehot(lower);
    end
    return highest_onehot(match);
  endfunction

  // entry storage
  logic [31:3] entry_address [SB_DEPTH];
  logic [7:0]  entry_be [SB_DEPTH];
  logic [63:0] entry_data [SB_DEPTH];

  // entry flags
  logic [SB_DEPTH-1:0] valid;
  logic [SB_DEPTH-1:0] sent;
  logic [SB_DEPTH-1:0] acked;
  logic [SB_DEPTH-1:0] refused;
  logic [SB_DEPTH-1:0] hold;
  logic [SB_DEPTH-1:0] ref_valid;
  logic [1:0]          ref_fill [SB_DEPTH];
  logic [SB_DEPTH-1:0] hit_valid;
  logic [1:0]          hit_way [SB_DEPTH];

  // pointers
  logic [SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0] send_slot;
  logic [SLOT_W-1:0] ack_slot;
  logic [SLOT_W-1:0] candidate_slot;
  logic [SLOT_W-1:0] tail_slot;
  logic [SLOT_W:0]   entry_count;
  logic [5:0]        wait_cycles;

  logic [SB_DEPTH-1:0] below_tail;
  logic [SB_DEPTH-1:0] younger [SB_DEPTH];
  logic [SB_DEPTH-1:0] line_match;
  logic [SB_DEPTH-1:0] set_match;
  logic [SB_DEPTH-1:0] address_match;
  logic [SB_DEPTH-1:0] byte_match [8];
  logic [SB_DEPTH-1:0] byte_select [8];
  logic [SB_DEPTH-1:0] merge_match;
  logic [SB_DEPTH-1:0] merge_byte_match [8];
  logic [SB_DEPTH-1:0] merge_select [8];

  logic        response_strip;
  logic [6:0]  response_set;
  logic [1:0]  response_way;
  logic        retire;
  logic        head_free;
  logic        alloc_released;

  assign reserve_slot = tail_slot;
  assign entry_valid = valid;

  // entry storage, clock gated per entry
  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [31:3] address;
    logic [7:0]  be;
    logic [63:0] data;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (reserve_valid && tail_slot == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= reserve_address;
      be <= reserve_be;
      data <= reserve_data;
    end

    assign entry_address[i] = address;
    assign entry_be[i] = be;
    assign entry_data[i] = data;
  end

  // lookup compare
  // a refused entry stays valid only until the head reaches it, so it is
  // left out of every compare, which then sees it as already free
  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      set_match[i] = valid[i] && !refused[i] && entry_address[i][11:5] == lookup_address[11:5];
      line_match[i] = set_match[i] && entry_address[i][31:12] == lookup_address[31:12];
      address_match[i] = line_match[i] && entry_address[i][4:3] == lookup_address[4:3];
    end
  end

  // entry j is younger than entry i if both lie on the same side of the
  // tail and j is higher, or if j lies below the tail and i does not. the
  // matrix comes from registers only, so it is ready before the compare.
  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (j > i) begin
          younger[i][j] = below_tail[j] | ~below_tail[i];
        end else begin
          younger[i][j] = below_tail[j] & ~below_tail[i];
        end
      end
    end
  end

  // forwarding to the l3 load
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        byte_match[b][i] = address_match[i] & lookup_mask[i] & entry_be[i][b];
      end
      for (int i = 0; i < SB_DEPTH; i++) begin
        byte_select[b][i] = byte_match[b][i] & ~|(byte_match[b] & younger[i]);
      end
      forward_valid[b] = |byte_match[b];
      forward_data[8*b +: 8] = '0;
      for (int i = 0; i < SB_DEPTH; i++) begin
        forward_data[8*b +: 8] = forward_data[8*b +: 8] | ({8{byte_select[b][i]}} & entry_data[i][8*b +: 8]);
      end
    end
  end

  // write-back merge of the allocating load's older stores
  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      merge_match[i] = valid[i] && merge_age[i] && !refused[i] && ref_valid[i] && ref_fill[i] == merge_fill
                       && entry_address[i][4:3] == merge_word;
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        merge_byte_match[b][i] = merge_match[i] & entry_be[i][b];
      end
      merge_select[b] = youngest(merge_byte_match[b], below_tail);
      merge_valid[b] = |merge_byte_match[b];
      merge_data[8*b +: 8] = '0;
      for (int i = 0; i < SB_DEPTH; i++) begin
        merge_data[8*b +: 8] = merge_data[8*b +: 8] | ({8{merge_select[b][i]}} & entry_data[i][8*b +: 8]);
      end
    end
  end

  // the drain candidate is registered a cycle ahead to keep the entry
  // select off the macro input paths. a way or hold flag that changes in
  // that cycle does no harm, because a way that loses its line is refilled
  // whole before it is valid again and only older stores gain a hold late.
  assign candidate_slot = drain_go ? next_slot(send_slot) : send_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
      drain_hit_valid <= 1'b0;
      drain_hit_way <= '0;
    end else begin
      drain_ready <= valid[candidate_slot] & ~sent[candidate_slot] & ~hold[candidate_slot];
      drain_hit_valid <= hit_valid[candidate_slot];
      drain_hit_way <= hit_way[candidate_slot];
    end
  end

  always_ff @(posedge clk) begin
    drain_address <= entry_address[candidate_slot];
    drain_be <= entry_be[candidate_slot];
    drain_data <= entry_data[candidate_slot];
    drain_parity <= byte_parity(entry_data[candidate_slot]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_forced <= 1'b0;
    end else begin
      drain_forced <= drain_ready & drain_hit_valid & ~drain_go
                      & (entry_count > (SLOT_W + 1)'(FORCE_COUNT) || wait_cycles >= 6'(FORCE_WAIT));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else if (drain_go || !drain_ready || !drain_hit_valid) begin
      wait_cycles <= '0;
    end else if (wait_cycles < 6'(FORCE_WAIT)) begin
      wait_cycles <= wait_cycles + 6'd1;
    end
  end

  // write responses come in order and mark the oldest sent entry. an entry
  // whose line has a pending fill stays until that fill has written back,
  // because the write-back merges it from here and L2 may have served the
  // read before the write.
  assign response_set = entry_address[ack_slot][11:5];
  assign response_way = hit_way[ack_slot];
  assign response_strip = response_valid & response_error & hit_valid[ack_slot];
  assign clear_valid = response_strip;
  assign clear_set = response_set;
  assign clear_way = response_way;
  assign poison_valid = response_valid & response_error & ref_valid[ack_slot];
  assign poison_fill = ref_fill[ack_slot];

  assign head_free = refused[head_slot] | ~ref_valid[head_slot] | ~fill_pending[ref_fill[head_slot]];
  assign retire = valid[head_slot] & acked[head_slot] & head_free;
  assign retire_valid = retire;
  assign retire_slot = head_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_event_valid <= 1'b0;
      write_event_set <= '0;
      write_event_way <= '0;
      write_event_way_valid <= 1'b0;
    end else begin
      write_event_valid <= response_valid & response_error;
      write_event_set <= response_set;
      write_event_way <= response_way;
      write_event_way_valid <= hit_valid[ack_slot];
    end
  end

  // a store allocated against a fill that frees in the same cycle
  assign alloc_released = alloc_ref_valid & release_fill[alloc_ref];

  // entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sent <= '0;
      acked <= '0;
      refused <= '0;
      hold <= '0;
      ref_valid <= '0;
      hit_valid <= '0;
      for (int i = 0; i < SB_DEPTH; i++) begin
        ref_fill[i] <= '0;
        hit_way[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        if (alloc_valid && alloc_slot == SLOT_W'(i)) begin
          valid[i] <= 1'b1;
          sent[i] <= 1'b0;
          acked[i] <= 1'b0;
          refused[i] <= 1'b0;
          hold[i] <= alloc_hold & ~alloc_released;
          ref_valid[i] <= alloc_ref_valid & ~alloc_released;
          ref_fill[i] <= alloc_ref;
          hit_way[i] <= alloc_hit_way;
          hit_valid[i] <= alloc_hit_valid & ~invalidate_clear
                          & ~(alloc_released & release_strip[alloc_ref])
                          & ~(response_strip && response_set == lookup_address[11:5]
                              && response_way == alloc_hit_way);
        end else if (retire && head_slot == SLOT_W'(i)) begin
          valid[i] <= 1'b0;
          hold[i] <= 1'b0;
          ref_valid[i] <= 1'b0;
          hit_valid[i] <= 1'b0;
        end else if (valid[i]) begin
          // release by the fill
          if (ref_valid[i] && release_fill[ref_fill[i]]) begin
            hold[i] <= 1'b0;
            ref_valid[i] <= 1'b0;
            if (release_strip[ref_fill[i]]) begin
              hit_valid[i] <= 1'b0;
            end
          end

          // way lost to an invalidation
          if (invalidate_clear
              || (set_match[i] && hit_valid[i] && strip_ways[hit_way[i]])
              || (response_strip && hit_valid[i] && entry_address[i][11:5] == response_set
                  && hit_way[i] == response_way)) begin
            hit_valid[i] <= 1'b0;
          end

          // last parked load of the line answered
          if (release_line && line_match[i] && !ref_valid[i]) begin
            hold[i] <= 1'b0;
          end

          // line parked again, the hold outlives the old fill
          if (drop_ref && line_match[i]) begin
            ref_valid[i] <= 1'b0;
            hold[i] <= hold[i];
          end

          // line given to a new fill
          if (take_valid && line_match[i]) begin
            hit_valid[i] <= 1'b1;
            hit_way[i] <= take_way;
            ref_valid[i] <= 1'b1;
            ref_fill[i] <= take_fill;
            hold[i] <= hold[i] | ~sent[i];
          end

          if (drain_go && send_slot == SLOT_W'(i)) begin
            sent[i] <= 1'b1;
          end

          if (response_valid && ack_slot == SLOT_W'(i)) begin
            acked[i] <= 1'b1;
            refused[i] <= response_error;
          end
        end
      end
    end
  end

  // pointers and count, with the entries below the tail kept as a mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_tail <= '0;
      head_slot <= '0;
      send_slot <= '0;
      ack_slot <= '0;
      tail_slot <= '0;
      entry_count <= '0;
    end else begin
      if (retire) begin
        head_slot <= next_slot(head_slot);
      end
      if (drain_go) begin
        send_slot <= next_slot(send_slot);
      end
      if (response_valid) begin
        ack_slot <= next_slot(ack_slot);
      end
      if (reserve_valid) begin
        tail_slot <= next_slot(tail_slot);
        for (int i = 0; i < SB_DEPTH; i++) begin
          below_tail[i] <= SLOT_W'(i) < next_slot(tail_slot);
        end
      end
      entry_count <= entry_count + (SLOT_W + 1)'(alloc_valid) - (SLOT_W + 1)'(retire);
    end
  end

endmodule
