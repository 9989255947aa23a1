module l1d_arbiter
  import l1d_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // slot plan
  input  logic [3:0]        writeback_wanted,
  input  logic              replay_wanted,
  input  logic              drain_forced,
  output logic              slot_request,
  output logic              replay_grant,
  output logic              writeback_start,
  output logic [1:0]        writeback_start_fill,
  output logic              select_valid,
  output logic [1:0]        select_fill,
  output logic [1:0]        select_word,
  output logic              prepare_valid,
  output logic [1:0]        prepare_fill,
  output logic [1:0]        prepare_word,
  output logic              slot_valid,

  // request in l1
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [11:3]       request_address,

  // prepared write-back word
  input  logic [63:0]       writeback_data,
  input  logic [7:0]        writeback_parity,
  input  logic [22:0]       writeback_tag_entry,
  input  logic [6:0]        writeback_set,
  input  logic [1:0]        writeback_way,
  input  logic [1:0]        writeback_word,

  // store drain
  input  logic              drain_ready,
  input  logic [11:3]       drain_address,
  input  logic [7:0]        drain_be,
  input  logic [63:0]       drain_data,
  input  logic [7:0]        drain_parity,
  input  logic              drain_hit_valid,
  input  logic [1:0]        drain_hit_way,
  input  logic              write_space,
  output logic              drain_go,

  // data and parity macros
  output logic [3:0]        data_enable,
  output logic              data_write,
  output logic              data_read,
  output logic [8:0]        data_address,
  output logic [63:0]       data_write_data,
  output logic [63:0]       data_bit_mask,
  output logic [15:0]       parity_write_data,
  output logic [15:0]       parity_bit_mask,

  // tag macros
  output logic [3:0]        tag_enable,
  output logic              tag_write,
  output logic              tag_read,
  output logic [5:0]        tag_address,
  output logic [63:0]       tag_write_data,
  output logic [63:0]       tag_bit_mask
);

  // the owner of each array slot is chosen two cycles ahead, so that
  // core_req_ready can be a register and no accepted request waits.
  logic [1:0] decision;
  logic [1:0] plan_next_kind;
  logic [1:0] plan_next_fill;
  logic [1:0] plan_next_word;
  logic [1:0] plan_now_kind;
  logic       writeback_active;
  logic [1:0] writeback_fill;
  logic [1:0] writeback_count;
  logic [1:0] decision_fill;
  logic [1:0] decision_word;

  logic       lookup;
  logic       load;
  logic       slot_writeback;
  logic       slot_tag_write;
  logic       drain_write;

  // slot decision
  always_comb begin
    decision = SLOT_REQUEST;
    decision_fill = writeback_fill;
    decision_word = writeback_count;
    writeback_start = 1'b0;
    writeback_start_fill = way_encode(lowest_onehot4(writeback_wanted));
    replay_grant = 1'b0;
    if (writeback_active) begin
      decision = SLOT_WRITEBACK;
    end else if (|writeback_wanted) begin
      decision = SLOT_WRITEBACK;
      decision_fill = writeback_start_fill;
      decision_word = 2'd0;
      writeback_start = 1'b1;
    end else if (replay_wanted) begin
      decision = SLOT_REPLAY;
      replay_grant = 1'b1;
    end else if (drain_forced) begin
      decision = SLOT_FORCED;
    end
  end

  assign slot_request = decision == SLOT_REQUEST;
  assign select_valid = decision == SLOT_WRITEBACK;
  assign select_fill = decision_fill;
  assign select_word = decision_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_fill <= '0;
      writeback_count <= '0;
      plan_next_kind <= SLOT_REQUEST;
      plan_next_fill <= '0;
      plan_next_word <= '0;
      plan_now_kind <= SLOT_REQUEST;
    end else begin
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_fill <= writeback_start_fill;
        writeback_count <= 2'd1;
      end else if (writeback_active) begin
        writeback_count <= writeback_count + 2'd1;
        if (writeback_count == 2'd3) begin
          writeback_active <= 1'b0;
        end
      end
      plan_next_kind <= decision;
      plan_next_fill <= decision_fill;
      plan_next_word <= decision_word;
      plan_now_kind <= plan_next_kind;
    end
  end

  // write-back words are merged one cycle before their slot
  assign prepare_valid = plan_next_kind == SLOT_WRITEBACK;
  assign prepare_fill = plan_next_fill;
  assign prepare_word = plan_next_word;
  assign slot_valid = plan_now_kind == SLOT_WRITEBACK;

  // array access in l1
  assign slot_writeback = slot_valid;
  assign slot_tag_write = slot_valid && writeback_word == 2'd3;
  assign lookup = request_valid;
  assign load = request_valid & ~request_write;
  assign drain_go = drain_ready & write_space & (~drain_hit_valid | (~slot_writeback & ~request_valid));
  assign drain_write = drain_go & drain_hit_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      data_enable[w] = load || (slot_writeback && writeback_way == 2'(w))
                       || (drain_write && drain_hit_way == 2'(w));
    end
  end

  assign data_write = slot_writeback | drain_write;
  assign data_read = load;

  always_comb begin
    if (slot_writeback) begin
      data_address = {writeback_set, writeback_word};
      data_write_data = writeback_data;
      data_bit_mask = '1;
      parity_write_data = {8'h00, writeback_parity};
      parity_bit_mask = '1;
    end else if (drain_write) begin
      data_address = drain_address[11:3];
      data_write_data = drain_data;
      data_bit_mask = byte_mask(drain_be);
      parity_write_data = {8'h00, drain_parity};
      parity_bit_mask = {8'h00, drain_be};
    end else begin
      data_address = request_address[11:3];
      data_write_data = '0;
      data_bit_mask = '0;
      parity_write_data = '0;
      parity_bit_mask = '0;
    end
  end

  // tag macro m holds two ways selected by m[0], for the sets whose bit 6 is m[1]
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tag_enable[m] = (lookup && request_address[11] == m[1])
                      || (slot_tag_write && writeback_set[6] == m[1] && writeback_way[1] == m[0]);
    end
  end

  assign tag_write = slot_tag_write;
  assign tag_read = lookup;
  assign tag_address = slot_tag_write ? writeback_set[5:0] : request_address[10:5];
  assign tag_write_data = slot_tag_write ? {9'd0, writeback_tag_entry, 9'd0, writeback_tag_entry} : '0;
  assign tag_bit_mask = !slot_tag_write ? '0 : writeback_way[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
