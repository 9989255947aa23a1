module l1d_valid_lru
  import l1d_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // read in l2, registered for l3
  input  logic [6:0] read_set,
  output logic [3:0] read_valid,
  output logic [2:0] read_lru,

  // l3 lookup updates
  input  logic [6:0] lookup_set,
  input  logic [3:0] lookup_clear,
  input  logic       lookup_touch,
  input  logic [1:0] lookup_touch_way,

  // fill write-back
  input  logic       fill_set_valid,
  input  logic       fill_touch,
  input  logic [6:0] fill_set,
  input  logic [1:0] fill_way,

  // refused write
  input  logic       response_clear,
  input  logic [6:0] response_set,
  input  logic [1:0] response_way,

  input  logic       invalidate_clear
);

  logic [3:0] valid [SETS];
  logic [2:0] lru [SETS];
  logic       touch_valid;
  logic [6:0] touch_set;
  logic [1:0] touch_way;

  // a clear of the same way in the same cycle wins over the fill's set
  function automatic logic [3:0] next_valid(input logic [3:0] current, input logic [6:0] set);
    logic [3:0] result;
    result = current;
    if (fill_set_valid && fill_set == set) begin
      result = result | way_onehot(fill_way);
    end
    if (lookup_set == set) begin
      result = result & ~lookup_clear;
    end
    if (response_clear && response_set == set) begin
      result = result & ~way_onehot(response_way);
    end
    if (invalidate_clear) begin
      result = '0;
    end
    return result;
  endfunction

  // The last write-back slot leaves l3 empty, so a fill and a lookup never
  // touch the lru state in the same cycle.
  assign touch_valid = fill_touch | lookup_touch;
  assign touch_set = fill_touch ? fill_set : lookup_set;
  assign touch_way = fill_touch ? fill_way : lookup_touch_way;

  function automatic logic [2:0] next_lru(input logic [2:0] current, input logic [6:0] set);
    if (touch_valid && touch_set == set) begin
      return lru_touch(current, touch_way);
    end
    return current;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
        lru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= next_valid(valid[s], 7'(s));
        lru[s] <= next_lru(lru[s], 7'(s));
      end
    end
  end

  // read with this cycle's updates bypassed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_lru <= '0;
    end else begin
      read_valid <= next_valid(valid[read_set], read_set);
      read_lru <= next_lru(lru[read_set], read_set);
    end
  end

endmodule
