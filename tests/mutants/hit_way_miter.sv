module hit_way_miter #(
  parameter int SB_DEPTH = 16,
  parameter bit QUALIFY_DRAIN_WAY = 1'b1,
  localparam int SLOT_W = $clog2(SB_DEPTH)
) (
  input logic                rst_n,
  input logic                scan_en,
  input logic                reserve_valid,
  input logic [31:3]         reserve_address,
  input logic [7:0]          reserve_be,
  input logic [63:0]         reserve_data,
  input logic [31:3]         lookup_address,
  input logic [SB_DEPTH-1:0] lookup_mask,
  input logic                alloc_valid,
  input logic [SLOT_W-1:0]   alloc_slot,
  input logic                alloc_hit_valid,
  input logic [1:0]          alloc_hit_way,
  input logic                alloc_hold,
  input logic                alloc_ref_valid,
  input logic [1:0]          alloc_ref,
  input logic [3:0]          strip_ways,
  input logic                take_valid,
  input logic [1:0]          take_way,
  input logic [1:0]          take_fill,
  input logic                drop_ref,
  input logic                release_line,
  input logic [3:0]          release_fill,
  input logic [3:0]          release_strip,
  input logic                invalidate_clear,
  input logic [1:0]          merge_fill,
  input logic [1:0]          merge_word,
  input logic [SB_DEPTH-1:0] merge_age,
  input logic                drain_go,
  input logic                response_valid,
  input logic                response_error,
  input logic [3:0]          fill_pending
);

  typedef struct packed {
    logic [SLOT_W-1:0]   reserve_slot;
    logic [7:0]          forward_valid;
    logic [63:0]         forward_data;
    logic [SB_DEPTH-1:0] entry_valid;
    logic [7:0]          merge_valid;
    logic [63:0]         merge_data;
    logic                drain_ready;
    logic [31:3]         drain_address;
    logic [7:0]          drain_be;
    logic [63:0]         drain_data;
    logic [7:0]          drain_parity;
    logic                drain_hit_valid;
    logic [1:0]          drain_hit_way;
    logic                drain_forced;
    logic                retire_valid;
    logic [SLOT_W-1:0]   retire_slot;
    logic                poison_valid;
    logic [1:0]          poison_fill;
    logic                clear_valid;
    logic [6:0]          clear_set;
    logic [1:0]          clear_way;
    logic                write_event_valid;
    logic [6:0]          write_event_set;
    logic [1:0]          write_event_way;
    logic                write_event_way_valid;
  } buffer_outputs_t;

  logic clk;
  logic started = 1'b0;

  proof_clock u_clock (.clk);

  // Reset is asserted through the first rising edge and is free after it,
  // because a reset in mid-traffic is where a hit_way without reset keeps an
  // old way.
  always_ff @(negedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  buffer_outputs_t original;
  buffer_outputs_t mutant;

  l1d_store_buffer #(.SB_DEPTH(SB_DEPTH)) u_original (
    .*,
    .reserve_slot          (original.reserve_slot),
    .forward_valid         (original.forward_valid),
    .forward_data          (original.forward_data),
    .entry_valid           (original.entry_valid),
    .merge_valid           (original.merge_valid),
    .merge_data            (original.merge_data),
    .drain_ready           (original.drain_ready),
    .drain_address         (original.drain_address),
    .drain_be              (original.drain_be),
    .drain_data            (original.drain_data),
    .drain_parity          (original.drain_parity),
    .drain_hit_valid       (original.drain_hit_valid),
    .drain_hit_way         (original.drain_hit_way),
    .drain_forced          (original.drain_forced),
    .retire_valid          (original.retire_valid),
    .retire_slot           (original.retire_slot),
    .poison_valid          (original.poison_valid),
    .poison_fill           (original.poison_fill),
    .clear_valid           (original.clear_valid),
    .clear_set             (original.clear_set),
    .clear_way             (original.clear_way),
    .write_event_valid     (original.write_event_valid),
    .write_event_set       (original.write_event_set),
    .write_event_way       (original.write_event_way),
    .write_event_way_valid (original.write_event_way_valid)
  );

  l1d_store_buffer_mutant #(.SB_DEPTH(SB_DEPTH)) u_mutant (
    .*,
    .reserve_slot          (mutant.reserve_slot),
    .forward_valid         (mutant.forward_valid),
    .forward_data          (mutant.forward_data),
    .entry_valid           (mutant.entry_valid),
    .merge_valid           (mutant.merge_valid),
    .merge_data            (mutant.merge_data),
    .drain_ready           (mutant.drain_ready),
    .drain_address         (mutant.drain_address),
    .drain_be              (mutant.drain_be),
    .drain_data            (mutant.drain_data),
    .drain_parity          (mutant.drain_parity),
    .drain_hit_valid       (mutant.drain_hit_valid),
    .drain_hit_way         (mutant.drain_hit_way),
    .drain_forced          (mutant.drain_forced),
    .retire_valid          (mutant.retire_valid),
    .retire_slot           (mutant.retire_slot),
    .poison_valid          (mutant.poison_valid),
    .poison_fill           (mutant.poison_fill),
    .clear_valid           (mutant.clear_valid),
    .clear_set             (mutant.clear_set),
    .clear_way             (mutant.clear_way),
    .write_event_valid     (mutant.write_event_valid),
    .write_event_set       (mutant.write_event_set),
    .write_event_way       (mutant.write_event_way),
    .write_event_way_valid (mutant.write_event_way_valid)
  );

  // outputs in every step
  always_comb begin
    reserve_slot: assert (mutant.reserve_slot == original.reserve_slot);
    forward_valid: assert (mutant.forward_valid == original.forward_valid);
    forward_data: assert (mutant.forward_data == original.forward_data);
    entry_valid: assert (mutant.entry_valid == original.entry_valid);
    merge_valid: assert (mutant.merge_valid == original.merge_valid);
    merge_data: assert (mutant.merge_data == original.merge_data);
    drain_ready: assert (mutant.drain_ready == original.drain_ready);
    drain_address: assert (mutant.drain_address == original.drain_address);
    drain_be: assert (mutant.drain_be == original.drain_be);
    drain_data: assert (mutant.drain_data == original.drain_data);
    drain_parity: assert (mutant.drain_parity == original.drain_parity);
    drain_hit_valid: assert (mutant.drain_hit_valid == original.drain_hit_valid);
    drain_forced: assert (mutant.drain_forced == original.drain_forced);
    retire_valid: assert (mutant.retire_valid == original.retire_valid);
    retire_slot: assert (mutant.retire_slot == original.retire_slot);
    poison_valid: assert (mutant.poison_valid == original.poison_valid);
    poison_fill: assert (mutant.poison_fill == original.poison_fill);
    clear_valid: assert (mutant.clear_valid == original.clear_valid);
    clear_set: assert (mutant.clear_set == original.clear_set);
    write_event_valid: assert (mutant.write_event_valid == original.write_event_valid);
    write_event_set: assert (mutant.write_event_set == original.write_event_set);
    write_event_way_valid: assert (mutant.write_event_way_valid == original.write_event_way_valid);
  end

  // ways only under their flags
  always_comb begin
    if (original.drain_hit_valid || !QUALIFY_DRAIN_WAY) begin
      drain_hit_way: assert (mutant.drain_hit_way == original.drain_hit_way);
    end
    if (original.clear_valid) begin
      clear_way: assert (mutant.clear_way == original.clear_way);
    end
    if (original.write_event_way_valid) begin
      write_event_way: assert (mutant.write_event_way == original.write_event_way);
    end
  end

endmodule
