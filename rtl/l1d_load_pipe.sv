module l1d_load_pipe
  import l1d_pkg::*;
#(
  parameter int SB_DEPTH = 16,
  localparam int SLOT_W = $clog2(SB_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,

  // request in l1
  input  logic                l1_valid,
  input  logic                l1_write,
  input  logic                l1_replay,
  input  logic [2:0]          l1_id,
  input  logic [31:3]         l1_address,
  input  logic [SLOT_W-1:0]   l1_slot,

  // macro outputs and their capture registers
  input  logic [3:0][63:0]    data_read,
  input  logic [3:0][7:0]     parity_read,
  input  logic [3:0][45:0]    tag_read,
  output logic [3:0][63:0]    data_capture,
  output logic [3:0][7:0]     parity_capture,
  output logic [3:0][45:0]    tag_capture,

  // valid and lru state of the set, read in l2
  output logic [6:0]          read_set,
  output logic                stage_replay,
  output logic [2:0]          stage_id,
  input  logic [3:0]          way_valid,
  input  logic [2:0]          way_lru,

  // lookup in l3
  output logic                lookup_replay,
  output logic [2:0]          lookup_id,
  output logic [31:3]         lookup_address,

  // store buffer
  input  logic [7:0]          forward_valid,
  input  logic [63:0]         forward_data,
  input  logic [SB_DEPTH-1:0] entry_valid,
  output logic                store_alloc_valid,
  output logic [SLOT_W-1:0]   store_alloc_slot,
  output logic                store_alloc_hit_valid,
  output logic [1:0]          store_alloc_hit_way,
  output logic                store_alloc_hold,
  output logic                store_alloc_ref_valid,
  output logic [1:0]          store_alloc_ref,
  output logic [3:0]          strip_ways,
  output logic                take_valid,
  output logic [1:0]          take_way,
  output logic [1:0]          take_fill,
  output logic                drop_ref,
  output logic                release_line,

  // miss table entry of the lookup's load id
  input  logic [1:0]          entry_state,
  input  logic [1:0]          entry_fill,
  input  logic                entry_parity_seen,
  input  logic [SB_DEPTH-1:0] entry_age,
  input  logic                parked_match,
  input  logic [SB_DEPTH-1:0] attach_age,
  input  logic                entry_refetch,
  input  logic [1:0]          entry_refetch_way,
  input  logic                line_refetch,
  input  logic [1:0]          line_refetch_way,
  input  logic                parked_any,
  input  logic [3:0]          parked_ways,
  input  logic                alloc_block,
  output logic                update_valid,
  output logic [1:0]          update_state,
  output logic [1:0]          update_fill,
  output logic                update_parity_seen,
  output logic                update_first,
  output logic                update_attach,
  output logic                update_refetch,
  output logic [1:0]          update_refetch_way,

  // fill buffers
  input  logic [3:0]          pending_match,
  input  logic [3:0]          replay_match,
  input  logic [3:0]          reserved_ways,
  input  logic [3:0]          fill_free,
  input  logic [3:0][1:0]     fill_way,
  input  logic [3:0]          fill_failed,
  output logic                fill_alloc_valid,
  output logic [1:0]          fill_alloc_fill,
  output logic [1:0]          fill_alloc_way,
  output logic [SB_DEPTH-1:0] fill_alloc_age,
  output logic                fill_attach_valid,
  output logic [1:0]          fill_attach_fill,
  output logic [SB_DEPTH-1:0] fill_attach_age,

  // valid and lru updates
  output logic [3:0]          clear_ways,
  output logic                touch_valid,
  output logic [1:0]          touch_way,

  // core response
  output logic                rsp_valid,
  output logic [2:0]          rsp_id,
  output logic [63:0]         rsp_rdata,
  output logic                rsp_error,
  output logic                rsp_repeat_error,

  // parity events
  output logic                pipe_event_valid,
  output logic [2:0]          pipe_event_kind,
  output logic [6:0]          pipe_event_set,
  output logic [1:0]          pipe_event_way
);

  localparam int QUEUE = 4;
  localparam int QUEUE_W = 3;

  // l2 and l3 stage registers
  logic                l2_valid;
  logic                l2_write;
  logic                l2_replay;
  logic [2:0]          l2_id;
  logic [31:3]         l2_address;
  logic [SLOT_W-1:0]   l2_slot;
  logic                l3_valid;
  logic                l3_write;
  logic                l3_replay;
  logic [2:0]          l3_id;
  logic [31:3]         l3_address;
  logic [SLOT_W-1:0]   l3_slot;

  // l3 lookup
  logic [3:0][22:0]    tag_entry;
  logic [3:0]          tag_ok;
  logic [3:0]          tag_error;
  logic [3:0]          tag_hit;
  logic [3:0]          data_ok;
  logic                hit;
  logic [1:0]          hit_way;
  logic                data_error;
  logic [63:0]         way_data;
  logic [63:0]         merged_data;

  // l3 decision
  logic                is_load;
  logic                is_store;
  logic                failed_replay;
  logic                parity_seen;
  logic                data_event;
  logic                tag_event;
  logic                repeat_event;
  logic                good_hit;
  logic                respond;
  logic                need_line;
  logic                any_pending;
  logic [1:0]          pending_fill;
  logic                any_replay;
  logic [1:0]          replay_fill;
  logic                alloc_possible;
  logic                attach;
  logic                allocate;
  logic                park;
  logic [SB_DEPTH-1:0] load_age;
  logic [1:0]          free_fill;
  logic [3:0]          cleared;
  logic [3:0]          blocked_ways;
  logic [3:0]          open_ways;
  logic [3:0]          lru_way;
  logic [3:0]          victim;
  logic                store_fill_hit;
  logic [1:0]          store_fill;

  // parity clears charged to the loads waiting on a fill
  logic [6:0]          fill_set [FILLS];
  logic [FILLS-1:0]    fill_in_set;
  logic [3:0]          tag_cleared;
  logic [3:0]          data_cleared;
  logic [FILLS-1:0]    charged;
  logic [FILLS-1:0]    charged_data;
  logic [FILLS-1:0]    charge_now;
  logic [FILLS-1:0]    charge_data_now;
  logic [FILLS-1:0]    fill_charged;
  logic [FILLS-1:0]    fill_charged_data;
  logic                charged_load;
  logic                charged_twice;
  logic                charge_log;

  // event queue
  logic [11:0]         queue [QUEUE];
  logic [11:0]         shifted [QUEUE];
  logic [QUEUE_W-1:0]  queue_count;
  logic [QUEUE_W-1:0]  queue_base;
  logic [QUEUE_W-1:0]  queue_second;
  logic [QUEUE_W-1:0]  queue_next_count;
  logic                tag_log;
  logic [2:0]          tag_log_kind;
  logic [1:0]          tag_log_way;
  logic                data_log;
  logic [2:0]          data_log_kind;
  logic                tag_event_valid;
  logic [11:0]         tag_event_entry;
  logic                data_event_valid;
  logic [11:0]         data_event_entry;

  // nothing may stand between the macro outputs and these registers,
  // because the read leaves less than a nanosecond of the cycle
  always_ff @(posedge clk) begin
    data_capture <= data_read;
    parity_capture <= parity_read;
    tag_capture <= tag_read;
  end

  // stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_write <= l1_write;
    l2_replay <= l1_replay;
    l2_id <= l1_id;
    l2_address <= l1_address;
    l2_slot <= l1_slot;
    l3_write <= l2_write;
    l3_replay <= l2_replay;
    l3_id <= l2_id;
    l3_address <= l2_address;
    l3_slot <= l2_slot;
  end

  assign read_set = l2_address[11:5];
  assign stage_replay = l2_valid & l2_replay;
  assign stage_id = l2_id;
  assign lookup_replay = l3_replay;
  assign lookup_id = l3_id;
  assign lookup_address = l3_address;

  // tag check
  always_comb begin
    tag_entry[0] = tag_capture[{l3_address[11], 1'b0}][22:0];
    tag_entry[1] = tag_capture[{l3_address[11], 1'b0}][45:23];
    tag_entry[2] = tag_capture[{l3_address[11], 1'b1}][22:0];
    tag_entry[3] = tag_capture[{l3_address[11], 1'b1}][45:23];
    for (int w = 0; w < WAYS; w++) begin
      tag_ok[w] = tag_parity(tag_entry[w][19:0]) == tag_entry[w][22:20];
      tag_error[w] = way_valid[w] & ~tag_ok[w];
      tag_hit[w] = way_valid[w] && tag_ok[w] && tag_entry[w][19:0] == l3_address[31:12];
      data_ok[w] = byte_parity(data_capture[w]) == parity_capture[w];
    end
  end

  assign hit = |tag_hit;
  assign hit_way = way_encode(tag_hit);
  assign data_error = |(tag_hit & ~data_ok);

  // way select and store merge
  always_comb begin
    way_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_data = way_data | ({64{tag_hit[w]}} & data_capture[w]);
    end
    for (int b = 0; b < 8; b++) begin
      merged_data[8*b +: 8] = forward_valid[b] ? forward_data[8*b +: 8] : way_data[8*b +: 8];
    end
  end

  // load outcome
  assign is_load = l3_valid & ~l3_write;
  assign is_store = l3_valid & l3_write;
  assign failed_replay = l3_replay && entry_state == MISS_WAIT_FILL && fill_failed[entry_fill];
  assign charged_load = l3_replay && entry_state == MISS_WAIT_FILL && fill_charged[entry_fill];
  assign charged_twice = charged_load & entry_parity_seen;
  assign parity_seen = l3_replay & (entry_parity_seen | charged_load);
  assign data_event = hit & data_error;
  assign tag_event = ~hit & |tag_error;
  assign repeat_event = ((data_event | tag_event) & parity_seen | charged_twice & ~hit) & ~failed_replay;
  assign good_hit = hit & ~data_error & ~failed_replay;
  assign respond = failed_replay | good_hit | repeat_event;
  assign need_line = is_load & ~respond;

  // where a missing load parks
  assign any_pending = |pending_match;
  assign pending_fill = way_encode(pending_match);
  assign any_replay = |replay_match;
  assign replay_fill = way_encode(replay_match);
  assign free_fill = way_encode(lowest_onehot4(fill_free));
  // while a load waits parked without a buffer only a replay allocates, so
  // that new misses cannot take every freed buffer ahead of it. a miss whose
  // set has every way kept or reserved parks.
  assign alloc_possible = ~alloc_block & |fill_free & ~any_replay & ~&blocked_ways & (l3_replay | ~parked_any);
  assign attach = need_line & any_pending;
  assign allocate = need_line & ~any_pending & alloc_possible;
  assign park = need_line & ~any_pending & ~alloc_possible;

  // victim choice. a refetch after a data parity error takes the way that
  // failed, and other lines of the set keep off that way.
  assign blocked_ways = l3_replay && entry_refetch ? ~way_onehot(entry_refetch_way) : reserved_ways | parked_ways;
  assign cleared = tag_error | (data_event ? tag_hit : 4'b0000);
  assign open_ways = (~way_valid | cleared) & ~blocked_ways;
  assign lru_way = way_onehot(lru_victim(way_lru));

  always_comb begin
    if (data_event) begin
      victim = tag_hit;
    end else if (|open_ways) begin
      victim = lowest_onehot4(open_ways);
    end else if (|(lru_way & ~blocked_ways)) begin
      victim = lru_way;
    end else begin
      victim = lowest_onehot4(~blocked_ways);
    end
  end

  // valid clears and lru
  assign clear_ways = !l3_valid ? 4'b0000
                    : tag_error | (is_load && data_event ? tag_hit : 4'b0000) | (allocate ? victim : 4'b0000);
  assign touch_valid = l3_valid & hit & (l3_write | (~data_error & ~failed_replay));
  assign touch_way = hit_way;

  // miss table
  assign update_valid = is_load;
  assign update_parity_seen = parity_seen | data_event | tag_event;
  assign update_first = ~l3_replay;
  assign update_attach = allocate;
  assign update_fill = attach ? pending_fill : free_fill;
  assign update_refetch = park & (data_event | line_refetch);
  assign update_refetch_way = data_event ? hit_way : line_refetch_way;

  always_comb begin
    if (respond) begin
      update_state = MISS_FREE;
    end else if (attach || allocate) begin
      update_state = MISS_WAIT_FILL;
    end else begin
      update_state = MISS_NEED_FILL;
    end
  end

  // the write-back merges only stores older than every load waiting on the
  // fill, which is the intersection of their age masks
  assign load_age = l3_replay ? entry_age : entry_valid;
  assign fill_alloc_valid = allocate;
  assign fill_alloc_fill = free_fill;
  assign fill_alloc_way = way_encode(victim);
  assign fill_alloc_age = load_age & attach_age;
  assign fill_attach_valid = attach;
  assign fill_attach_fill = pending_fill;
  assign fill_attach_age = load_age;

  // store buffer events of a load
  assign strip_ways = clear_ways;
  assign take_valid = allocate;
  assign take_way = way_encode(victim);
  assign take_fill = free_fill;
  assign drop_ref = park;

  // the last parked load of a line answered without a fill
  assign release_line = is_load & respond & l3_replay & (entry_state == MISS_NEED_FILL) & ~parked_match;

  // store allocation
  assign store_fill_hit = any_pending | any_replay;
  assign store_fill = any_pending ? pending_fill : replay_fill;
  assign store_alloc_valid = is_store;
  assign store_alloc_slot = l3_slot;
  assign store_alloc_hold = parked_match | store_fill_hit;
  assign store_alloc_ref_valid = ~parked_match & store_fill_hit;
  assign store_alloc_ref = store_fill;
  assign store_alloc_hit_valid = parked_match ? hit : (store_fill_hit | hit);
  assign store_alloc_hit_way = (~parked_match & store_fill_hit) ? fill_way[store_fill] : hit_way;

  // a parity clear of a way written by a fill counts as a parity event for
  // every load that still waits to replay from that fill. the clear is
  // matched against the fills one cycle later to keep it off the tag compare,
  // and a replay in l3 in that cycle takes the match directly.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FILLS; f++) begin
      if (fill_free[f]) begin
        fill_set[f] <= l3_address[11:5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_cleared <= '0;
      data_cleared <= '0;
      fill_in_set <= '0;
      charged <= '0;
      charged_data <= '0;
    end else begin
      tag_cleared <= l3_valid ? tag_error : 4'b0000;
      data_cleared <= is_load && data_event ? tag_hit : 4'b0000;
      for (int f = 0; f < FILLS; f++) begin
        fill_in_set[f] <= !fill_free[f] && fill_set[f] == l3_address[11:5];
      end
      charged <= fill_charged & ~fill_free;
      charged_data <= fill_charged_data & ~fill_free;
    end
  end

  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      charge_now[f] = fill_in_set[f] & |((tag_cleared | data_cleared) & way_onehot(fill_way[f]));
      charge_data_now[f] = fill_in_set[f] & |(data_cleared & way_onehot(fill_way[f]));
    end
  end

  assign fill_charged = charged | charge_now;
  assign fill_charged_data = charged_data | charge_data_now;

  // response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= is_load & respond;
      rsp_id <= l3_id;
      rsp_error <= failed_replay | repeat_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else if (is_load) begin
      rsp_rdata <= merged_data;
    end
  end

  // parity events
  assign tag_log = l3_valid & |tag_error;
  assign tag_log_kind = (is_load && tag_event && repeat_event) ? KIND_REPEAT_TAG : KIND_TAG;
  assign tag_log_way = way_encode(lowest_onehot4(tag_error));
  assign charge_log = is_load & charged_twice & ~hit & ~|tag_error & ~failed_replay;
  assign data_log = is_load & data_event | charge_log;

  // A load that ends with a repeated parity error logs a repeated event in
  // this cycle, so the decision is taken where the events leave l3, ahead of
  // the queue that may drop them.
  assign rsp_repeat_error = tag_log & tag_log_kind[2] | data_log & data_log_kind[2];

  always_comb begin
    if (charge_log) begin
      data_log_kind = fill_charged_data[entry_fill] ? KIND_REPEAT_DATA : KIND_REPEAT_TAG;
    end else if (repeat_event) begin
      data_log_kind = KIND_REPEAT_DATA;
    end else begin
      data_log_kind = KIND_DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_event_valid <= 1'b0;
      data_event_valid <= 1'b0;
    end else begin
      tag_event_valid <= tag_log;
      data_event_valid <= data_log;
    end
  end

  always_ff @(posedge clk) begin
    tag_event_entry <= {tag_log_kind, l3_address[11:5], tag_log_way};
    data_event_entry <= {data_log_kind, l3_address[11:5], charge_log ? fill_way[entry_fill] : hit_way};
  end

  // events wait in a short queue because one lookup can log two of them and
  // the log takes one a cycle. a full queue drops the newest event.
  assign queue_base = queue_count - QUEUE_W'(pipe_event_valid);
  assign queue_second = queue_base + QUEUE_W'(tag_event_valid);

  always_comb begin
    for (int q = 0; q < QUEUE; q++) begin
      if (pipe_event_valid) begin
        shifted[q] = q < QUEUE - 1 ? queue[(q + 1) % QUEUE] : queue[q];
      end else begin
        shifted[q] = queue[q];
      end
      if (tag_event_valid && queue_base == QUEUE_W'(q)) begin
        shifted[q] = tag_event_entry;
      end
      if (data_event_valid && queue_second == QUEUE_W'(q)) begin
        shifted[q] = data_event_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_next_count;
    end
  end

  always_ff @(posedge clk) begin
    queue <= shifted;
  end

  always_comb begin
    queue_next_count = queue_second + QUEUE_W'(data_event_valid);
    if (queue_next_count > QUEUE_W'(QUEUE)) begin
      queue_next_count = QUEUE_W'(QUEUE);
    end
  end

  assign pipe_event_valid = queue_count != '0;
  assign pipe_event_kind = queue[0][11:9];
  assign pipe_event_set = queue[0][8:2];
  assign pipe_event_way = queue[0][1:0];

endmodule
