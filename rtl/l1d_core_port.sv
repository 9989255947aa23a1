module l1d_core_port
  import l1d_pkg::*;
#(
  parameter int SB_DEPTH = 16,
  localparam int SLOT_W = $clog2(SB_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,

  // core request
  input  logic                core_req_valid,
  output logic                core_req_ready,
  input  logic                core_req_write,
  input  logic [2:0]          core_req_id,
  input  logic [31:3]         core_req_address,
  input  logic [7:0]          core_req_be,
  input  logic [63:0]         core_req_wdata,

  // request in l1
  output logic                request_valid,
  output logic                request_write,
  output logic                request_replay,
  output logic [2:0]          request_id,
  output logic [31:3]         request_address,
  output logic [7:0]          request_be,
  output logic [63:0]         request_wdata,

  // slot plan
  input  logic                slot_request,
  output logic                replay_wanted,
  input  logic                replay_grant,
  input  logic                block,

  // store credits
  input  logic                retire_valid,
  input  logic [SLOT_W-1:0]   retire_slot,

  // forwarding mask of the load in l2, registered for l3
  input  logic                stage_replay,
  input  logic [2:0]          stage_id,
  output logic [SB_DEPTH-1:0] forward_mask,

  // l3 lookup
  input  logic                lookup_replay,
  input  logic [2:0]          lookup_id,
  input  logic [31:3]         lookup_address,
  input  logic [SB_DEPTH-1:0] entry_valid,
  output logic [1:0]          entry_state,
  output logic [1:0]          entry_fill,
  output logic                entry_parity_seen,
  output logic [SB_DEPTH-1:0] entry_age,
  output logic                parked_match,
  output logic [SB_DEPTH-1:0] attach_age,
  output logic                entry_refetch,
  output logic [1:0]          entry_refetch_way,
  output logic                line_refetch,
  output logic [1:0]          line_refetch_way,
  output logic                parked_any,
  output logic [3:0]          parked_ways,
  input  logic                update_valid,
  input  logic [1:0]          update_state,
  input  logic [1:0]          update_fill,
  input  logic                update_parity_seen,
  input  logic                update_first,
  input  logic                update_attach,
  input  logic                update_refetch,
  input  logic [1:0]          update_refetch_way,

  // fill buffers
  input  logic [3:0]          fill_free,
  input  logic [3:0]          fill_replay,
  output logic [3:0]          fill_waiters,

  // invalidate all
  input  logic                invalidate_request,
  output logic                invalidate_done,
  output logic                invalidate_clear,
  output logic                alloc_block
);

  localparam logic [1:0] INVALIDATE_IDLE = 2'd0;
  localparam logic [1:0] INVALIDATE_WAIT = 2'd1;
  localparam logic [1:0] INVALIDATE_CLEAR = 2'd2;
  localparam logic [1:0] INVALIDATE_DONE = 2'd3;

  // miss table
  logic [1:0]          state [LOADS];
  logic [LOADS-1:0]    in_flight;
  logic [1:0]          fill [LOADS];
  logic [LOADS-1:0]    parity_seen;
  logic [31:5]         line [LOADS];
  logic [4:3]          word [LOADS];
  logic [SB_DEPTH-1:0] age [LOADS];
  logic [LOADS-1:0]    refetch;
  logic [1:0]          refetch_target [LOADS];

  logic [LOADS-1:0]    line_match;
  logic [LOADS-1:0]    parked_other;
  logic [LOADS-1:0]    waiting_ready;
  logic [LOADS-1:0]    head_ready;
  logic [LOADS-1:0]    head_after;
  logic [2:0]          parked_turn;
  logic [LOADS-1:0]    candidates;
  logic [LOADS-1:0]    pick;
  logic [2:0]          pick_id;
  logic                head_in_flight;
  logic                replay_load;
  logic [2:0]          replay_id;

  logic                handshake;
  logic [SLOT_W:0]     committed;
  logic [SLOT_W:0]     committed_next;
  logic [SB_DEPTH-1:0] retire_mask;
  logic [1:0]          invalidate_state;

  assign handshake = core_req_valid & core_req_ready;
  assign retire_mask = retire_valid ? (SB_DEPTH'(1) << retire_slot) : '0;

  // request register, new request or replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_replay <= 1'b0;
      request_id <= '0;
      request_address <= '0;
    end else if (replay_load) begin
      request_valid <= 1'b1;
      request_write <= 1'b0;
      request_replay <= 1'b1;
      request_id <= replay_id;
      request_address <= {line[replay_id], word[replay_id]};
    end else begin
      request_valid <= handshake;
      request_replay <= 1'b0;
      if (handshake) begin
        request_write <= core_req_write;
        request_id <= core_req_id;
        request_address <= core_req_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      request_be <= core_req_be;
      request_wdata <= core_req_wdata;
    end
  end

  // store credits count stores from acceptance until their entry is freed
  assign committed_next = committed + (SLOT_W + 1)'(handshake & core_req_write) - (SLOT_W + 1)'(retire_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      core_req_ready <= 1'b0;
    end else begin
      committed <= committed_next;
      core_req_ready <= slot_request & ~block & (committed_next < (SLOT_W + 1)'(SB_DEPTH));
    end
  end

  // a replayed load forwards only from the stores older than it. this
  // cycle's retire is applied so that the register matches the table in l3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_mask <= '0;
    end else if (stage_replay) begin
      forward_mask <= age[stage_id] & ~retire_mask;
    end else begin
      forward_mask <= '1;
    end
  end

  // miss table lookups for l3
  assign entry_state = state[lookup_id];
  assign entry_fill = fill[lookup_id];
  assign entry_parity_seen = parity_seen[lookup_id];
  assign entry_age = age[lookup_id];
  assign entry_refetch = refetch[lookup_id];
  assign entry_refetch_way = refetch_target[lookup_id];

  always_comb begin
    for (int e = 0; e < LOADS; e++) begin
      line_match[e] = line[e] == lookup_address[31:5];
    end
  end

  // other loads parked without a fill buffer on the lookup line
  always_comb begin
    attach_age = '1;
    for (int e = 0; e < LOADS; e++) begin
      parked_other[e] = state[e] == MISS_NEED_FILL && line_match[e] && !(lookup_replay && lookup_id == 3'(e));
      if (parked_other[e]) begin
        attach_age = attach_age & age[e];
      end
    end
  end

  assign parked_match = |parked_other;

  // ways kept by loads parked after a data parity error. every load parked
  // on a line holds the same refetch way or none, so the set compare alone
  // finds the ways of other lines, and a replay that allocates for its own
  // line takes the way from its own entry.
  always_comb begin
    line_refetch = 1'b0;
    line_refetch_way = '0;
    parked_ways = '0;
    parked_any = 1'b0;
    for (int e = 0; e < LOADS; e++) begin
      if (state[e] == MISS_NEED_FILL) begin
        parked_any = 1'b1;
      end
      if (refetch[e] && line_match[e]) begin
        line_refetch = 1'b1;
        line_refetch_way = refetch_target[e];
      end
      if (refetch[e] && line[e][11:5] == lookup_address[11:5]) begin
        parked_ways = parked_ways | way_onehot(refetch_target[e]);
      end
    end
  end

  always_comb begin
    fill_waiters = '0;
    for (int e = 0; e < LOADS; e++) begin
      if (state[e] == MISS_WAIT_FILL) begin
        fill_waiters[fill[e]] = 1'b1;
      end
    end
  end

  // replay choice, waiting loads before parked ones
  always_comb begin
    head_in_flight = 1'b0;
    for (int e = 0; e < LOADS; e++) begin
      if (state[e] == MISS_NEED_FILL && in_flight[e]) begin
        head_in_flight = 1'b1;
      end
    end
    for (int e = 0; e < LOADS; e++) begin
      waiting_ready[e] = state[e] == MISS_WAIT_FILL && !in_flight[e] && fill_replay[fill[e]];
      head_ready[e] = state[e] == MISS_NEED_FILL && !in_flight[e] && !alloc_block
                      && |fill_free && !head_in_flight;
    end
    head_after = head_ready & ~((LOADS'(1) << parked_turn) - LOADS'(1));
    if (|waiting_ready) begin
      candidates = waiting_ready;
    end else if (|head_after) begin
      candidates = head_after;
    end else begin
      candidates = head_ready;
    end
    pick = candidates & ~(candidates - LOADS'(1));
    pick_id = '0;
    for (int e = 0; e < LOADS; e++) begin
      if (pick[e]) begin
        pick_id = 3'(e);
      end
    end
  end

  assign replay_wanted = |waiting_ready | |head_ready;

  // parked loads take turns by load id, from the one after the last replayed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_load <= 1'b0;
      replay_id <= '0;
      parked_turn <= '0;
    end else begin
      replay_load <= replay_grant;
      if (replay_grant) begin
        replay_id <= pick_id;
      end
      if (replay_grant && !(|waiting_ready)) begin
        parked_turn <= pick_id + 3'd1;
      end
    end
  end

  // miss table entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      parity_seen <= '0;
      refetch <= '0;
      for (int e = 0; e < LOADS; e++) begin
        state[e] <= MISS_FREE;
        fill[e] <= '0;
        line[e] <= '0;
        word[e] <= '0;
        age[e] <= '0;
        refetch_target[e] <= '0;
      end
    end else begin
      for (int e = 0; e < LOADS; e++) begin
        age[e] <= age[e] & ~retire_mask;

        if (replay_grant && pick[e]) begin
          in_flight[e] <= 1'b1;
        end

        // every load parked on the line joins the new fill
        if (update_attach && parked_other[e]) begin
          state[e] <= MISS_WAIT_FILL;
          fill[e] <= update_fill;
          refetch[e] <= 1'b0;
        end

        if (update_valid && lookup_id == 3'(e)) begin
          state[e] <= update_state;
          in_flight[e] <= 1'b0;
          parity_seen[e] <= update_parity_seen;
          fill[e] <= update_fill;
          refetch[e] <= update_refetch;
          refetch_target[e] <= update_refetch_way;
          if (update_first) begin
            line[e] <= lookup_address[31:5];
            word[e] <= lookup_address[4:3];
            age[e] <= entry_valid & ~retire_mask;
          end
        end
      end
    end
  end

  // invalidate all
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_state <= INVALIDATE_IDLE;
    end else begin
      case (invalidate_state)
        INVALIDATE_IDLE: begin
          if (invalidate_request) begin
            invalidate_state <= INVALIDATE_WAIT;
          end
        end
        INVALIDATE_WAIT: begin
          if (&fill_free) begin
            invalidate_state <= INVALIDATE_CLEAR;
          end
        end
        INVALIDATE_CLEAR: begin
          invalidate_state <= INVALIDATE_DONE;
        end
        default: begin
          if (!invalidate_request) begin
            invalidate_state <= INVALIDATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_done <= 1'b0;
    end else begin
      invalidate_done <= invalidate_state == INVALIDATE_CLEAR;
    end
  end

  assign invalidate_clear = invalidate_state == INVALIDATE_CLEAR;
  assign alloc_block = invalidate_state == INVALIDATE_WAIT || invalidate_state == INVALIDATE_CLEAR;

endmodule
