package l1d_pkg;

  localparam int WAYS = 4;
  localparam int FILLS = 4;
  localparam int LOADS = 8;
  localparam int SETS = 128;

  // error kinds, bit 2 for a repeated error
  localparam logic [2:0] KIND_TAG = 3'd1;
  localparam logic [2:0] KIND_DATA = 3'd2;
  localparam logic [2:0] KIND_REPEAT_TAG = 3'd5;
  localparam logic [2:0] KIND_REPEAT_DATA = 3'd6;

  // owner of an array slot
  localparam logic [1:0] SLOT_REQUEST = 2'd0;
  localparam logic [1:0] SLOT_WRITEBACK = 2'd1;
  localparam logic [1:0] SLOT_REPLAY = 2'd2;
  localparam logic [1:0] SLOT_FORCED = 2'd3;

  // fill buffer states
  localparam logic [2:0] FILL_FREE = 3'd0;
  localparam logic [2:0] FILL_REQUEST = 3'd1;
  localparam logic [2:0] FILL_RECEIVE = 3'd2;
  localparam logic [2:0] FILL_READY = 3'd3;
  localparam logic [2:0] FILL_WRITEBACK = 3'd4;
  localparam logic [2:0] FILL_REPLAY = 3'd5;

  // miss table states
  localparam logic [1:0] MISS_FREE = 2'd0;
  localparam logic [1:0] MISS_WAIT_FILL = 2'd1;
  localparam logic [1:0] MISS_NEED_FILL = 2'd2;

  function automatic logic [7:0] byte_parity(input logic [63:0] data);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) begin
      parity[b] = ^data[8*b +: 8];
    end
    return parity;
  endfunction

  function automatic logic [2:0] tag_parity(input logic [19:0] tag);
    return {^tag[19:16], ^tag[15:8], ^tag[7:0]};
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] enables);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8*b +: 8] = {8{enables[b]}};
    end
    return mask;
  endfunction

  function automatic logic [3:0] way_onehot(input logic [1:0] way);
    return 4'b0001 << way;
  endfunction

  function automatic logic [1:0] way_encode(input logic [3:0] onehot);
    logic [1:0] way;
    way = '0;
    for (int w = 0; w < 4; w++) begin
      if (onehot[w]) begin
        way = way | 2'(w);
      end
    end
    return way;
  endfunction

  function automatic logic [3:0] lowest_onehot4(input logic [3:0] vector);
    return vector & ~(vector - 4'd1);
  endfunction

  // bit 0 of the lru tree picks a pair of ways, bits 1 and 2 the way in each pair
  function automatic logic [1:0] lru_victim(input logic [2:0] lru);
    return lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] next;
    next = lru;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

endpackage
