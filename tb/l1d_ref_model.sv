package l1d_ref_model;

  // register map
  localparam logic [5:0] REG_ID           = 6'h00;
  localparam logic [5:0] REG_STATUS       = 6'h01;
  localparam logic [5:0] REG_CONTROL      = 6'h02;
  localparam logic [5:0] REG_INJECT       = 6'h03;
  localparam logic [5:0] REG_COUNT_TAG    = 6'h04;
  localparam logic [5:0] REG_COUNT_DATA   = 6'h05;
  localparam logic [5:0] REG_COUNT_REPEAT = 6'h06;
  localparam logic [5:0] REG_COUNT_READ   = 6'h07;
  localparam logic [5:0] REG_COUNT_WRITE  = 6'h08;
  localparam logic [5:0] REG_MBIST        = 6'h09;
  localparam logic [5:0] REG_SCRATCH      = 6'h0A;
  localparam logic [5:0] REG_CONFIG       = 6'h0B;
  localparam logic [5:0] REG_LOG          = 6'h10;

  localparam logic [31:0] ID_VALUE     = 32'h4C31_4430;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 4'd4, 4'd4, 8'd16};
  localparam logic [31:0] INJECT_MASK  = 32'h0000_033F;
  localparam logic [31:0] MBIST_MASK   = 32'h0FFF_0003;
  localparam logic [31:0] STATUS_MASK  = 32'h0001_00FF;
  localparam logic [31:0] LOG_MASK     = 32'hCF07_137F;

  // release 1.2 bits
  localparam logic [31:0] STATUS_REPEAT        = 32'h0000_0008;
  localparam logic [31:0] CONTROL_CLEAR_REPEAT = 32'h0000_0008;

  // error kinds in the log
  localparam int KIND_TAG   = 1;
  localparam int KIND_DATA  = 2;
  localparam int KIND_READ  = 3;
  localparam int KIND_WRITE = 4;

  // bus errors
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A load taken up to this many cycles after a refused store's write response may still see
  // the store's bytes.
  localparam int REFUSED_WINDOW = 1;

  function automatic logic [63:0] default_word(logic [28:0] index);
    logic [31:0] address;
    address = {index, 3'b000};
    return {address * 32'h9E37_79B1, address ^ 32'h5A5A_C3C3};
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_data, logic [63:0] new_data, logic [7:0] be);
    logic [63:0] result;
    result = old_data;
    for (int i = 0; i < 8; i++) begin
      if (be[i]) result[8*i +: 8] = new_data[8*i +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] log_value(bit valid, bit repeated, int count, int kind, bit way_valid,
                                            int way, int set);
    logic [31:0] value;
    value = '0;
    value[31] = valid;
    value[30] = repeated;
    value[27:24] = 4'(count > 15 ? 15 : count);
    value[18:16] = 3'(kind);
    value[12] = way_valid;
    value[9:8] = 2'(way);
    value[6:0] = 7'(set);
    return value;
  endfunction

  typedef struct {
    longint     seq;
    logic [28:0] index;
    logic [7:0]  be;
    logic [63:0] data;
    bit          may_refuse;
    bit          sent;
    bit          completed;
    bit          refused;
    longint      complete_cycle;
  } store_record;

  typedef struct {
    bit          outstanding;
    longint      seq;
    logic [28:0] index;
    longint      accept_cycle;
  } load_record;

  class reference_model;

    logic [63:0] image [logic [28:0]];
    store_record stores [$];
    load_record  loads [8];
    longint      next_seq;
    int          store_count;
    int          write_count;
    int          refused_count;

    function new();
      clear();
    endfunction

    function void clear();
      image.delete();
      stores.delete();
      foreach (loads[i]) loads[i].outstanding = 0;
      next_seq = 0;
    endfunction

    function void set_image(logic [28:0] index, logic [63:0] data);
      image[index] = data;
    endfunction

    function logic [63:0] base_word(logic [28:0] index);
      if (image.exists(index)) return image[index];
      return default_word(index);
    endfunction

    // accepted requests
    function void accept_store(logic [28:0] index, logic [7:0] be, logic [63:0] data, bit may_refuse = 0);
      store_record record;
      record.seq = next_seq;
      record.index = index;
      record.be = be;
      record.data = data;
      record.may_refuse = may_refuse;
      record.sent = 0;
      record.completed = 0;
      record.refused = 0;
      record.complete_cycle = 0;
      stores.push_back(record);
      next_seq++;
      store_count++;
    endfunction

    function void accept_load(int id, logic [28:0] index, longint cycle);
      loads[id].outstanding = 1;
      loads[id].seq = next_seq;
      loads[id].index = index;
      loads[id].accept_cycle = cycle;
      next_seq++;
    endfunction

    function bit load_outstanding(int id);
      return loads[id].outstanding;
    endfunction

    function int outstanding_loads();
      int count;
      count = 0;
      foreach (loads[i]) count += loads[i].outstanding;
      return count;
    endfunction

    function bit stores_drained();
      foreach (stores[i]) begin
        if (!stores[i].completed) return 0;
      end
      return 1;
    endfunction

    function int unretired_stores();
      int count;
      count = 0;
      foreach (stores[i]) count += !stores[i].completed;
      return count;
    endfunction

    function int unsent_stores();
      int count;
      count = 0;
      foreach (stores[i]) count += !stores[i].sent;
      return count;
    endfunction

    // Value a is the word with every store applied that L2 may refuse, value b without them.
    // A byte is correct when it matches either. A store that L2 is set to refuse is uncertain
    // until its response, and a refused one stays uncertain for loads taken up to
    // REFUSED_WINDOW cycles after it.
    function void expected_load(int id, output logic [63:0] value_a, output logic [63:0] value_b);
      load_record load;
      load = loads[id];
      value_a = base_word(load.index);
      value_b = value_a;
      foreach (stores[i]) begin
        if (stores[i].seq < load.seq && stores[i].index == load.index) begin
          bit certain;
          bit uncertain;
          certain = stores[i].completed ? !stores[i].refused : !stores[i].may_refuse;
          uncertain = stores[i].completed ? stores[i].refused && load.accept_cycle <= stores[i].complete_cycle + REFUSED_WINDOW
                                          : stores[i].may_refuse;
          if (certain) value_b = merge_bytes(value_b, stores[i].data, stores[i].be);
          if (certain || uncertain) value_a = merge_bytes(value_a, stores[i].data, stores[i].be);
        end
      end
    endfunction

    function bit check_load(int id, logic [63:0] data, output logic [63:0] expected);
      logic [63:0] value_a;
      logic [63:0] value_b;
      bit ok;
      expected_load(id, value_a, value_b);
      expected = value_a;
      ok = 1;
      for (int i = 0; i < 8; i++) begin
        if (data[8*i +: 8] !== value_a[8*i +: 8] && data[8*i +: 8] !== value_b[8*i +: 8]) ok = 0;
      end
      return ok;
    endfunction

    function void release_load(int id, longint cycle);
      loads[id].outstanding = 0;
      prune(cycle);
    endfunction

    // write channel order
    function string check_write(logic [31:0] address, logic [7:0] strb, logic [63:0] data);
      foreach (stores[i]) begin
        if (!stores[i].sent) begin
          stores[i].sent = 1;
          write_count++;
          if (address[31:3] !== stores[i].index || address[2:0] !== 3'b000)
            return $sformatf("write address %h, expected store to %h", address, {stores[i].index, 3'b000});
          if (strb !== stores[i].be)
            return $sformatf("write to %h strobes %h, expected %h", address, strb, stores[i].be);
          if (merge_bytes(64'h0, data, strb) !== merge_bytes(64'h0, stores[i].data, stores[i].be))
            return $sformatf("write to %h data %h, expected %h (strobes %h)", address, data, stores[i].data, strb);
          return "";
        end
      end
      return $sformatf("write to %h with no store waiting", address);
    endfunction

    function string complete_write(logic [1:0] resp, longint cycle);
      foreach (stores[i]) begin
        if (stores[i].sent && !stores[i].completed) begin
          stores[i].completed = 1;
          stores[i].refused = resp != RESP_OKAY;
          stores[i].complete_cycle = cycle;
          refused_count += stores[i].refused;
          prune(cycle);
          return "";
        end
      end
      return "write response with no write outstanding";
    endfunction

    // Completed stores fold into the image once no outstanding load is older, and a refused
    // one is dropped once no load can still see it.
    function void prune(longint cycle);
      while (stores.size() > 0 && stores[0].completed) begin
        bit keep;
        keep = 0;
        foreach (loads[i]) begin
          if (loads[i].outstanding) begin
            if (!stores[0].refused && loads[i].seq < stores[0].seq) keep = 1;
            if (stores[0].refused && loads[i].seq > stores[0].seq &&
                loads[i].accept_cycle <= stores[0].complete_cycle + REFUSED_WINDOW) keep = 1;
          end
        end
        if (stores[0].refused && cycle <= stores[0].complete_cycle + REFUSED_WINDOW) keep = 1;
        if (keep) break;
        if (!stores[0].refused) image[stores[0].index] = merge_bytes(base_word(stores[0].index), stores[0].data, stores[0].be);
        void'(stores.pop_front());
      end
    endfunction

  endclass

  // register file as seen from the register port
  class register_model;

    logic [31:0] scratch;
    logic [31:0] inject;
    bit          repeat_seen;
    bit          repeat_unsure;
    longint      repeat_events;
    longint      events_at_start;
    bit          last_raced;

    function new();
      reset();
      repeat_events = 0;
      events_at_start = 0;
      last_raced = 0;
    endfunction

    // rst_n, never reg_rst_n alone
    function void reset();
      scratch = '0;
      inject = '0;
      repeat_seen = 0;
      repeat_unsure = 0;
    endfunction

    function void write(logic [5:0] address, logic [31:0] data);
      case (address)
        REG_SCRATCH: scratch = data;
        REG_INJECT: inject = data & INJECT_MASK;
        REG_CONTROL: begin
          if ((data & CONTROL_CLEAR_REPEAT) != 0) begin
            repeat_seen = 0;
            repeat_unsure = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // a load answered with core_rsp_error for a repeated parity error
    function void repeat_error();
      repeat_seen = 1;
      repeat_events++;
    endfunction

    // an error response between reg_req rising and the acknowledge may come before or after
    // the command, so a clear_repeat that met one, or that reg_rst_n cut, leaves the flag to
    // the next STATUS read
    function void transfer_start();
      events_at_start = repeat_events;
    endfunction

    function void transfer_done(bit write, logic [5:0] address, logic [31:0] data, logic [31:0] rdata);
      last_raced = repeat_events != events_at_start;
      if (write) this.write(address, data);
      if (write && address == REG_CONTROL && (data & CONTROL_CLEAR_REPEAT) != 0 && last_raced) repeat_unsure = 1;
      if (!write && address == REG_STATUS && !last_raced) observe_status(rdata);
    endfunction

    function void transfer_cut(bit write, logic [5:0] address, logic [31:0] data);
      if (write && address == REG_CONTROL && (data & CONTROL_CLEAR_REPEAT) != 0 && repeat_seen) repeat_unsure = 1;
    endfunction

    function void repeat_known(bit value);
      repeat_seen = value;
      repeat_unsure = 0;
    endfunction

    function void observe_status(logic [31:0] value);
      if (repeat_unsure) repeat_known(value[3]);
    endfunction

    // status fields that the tests follow, with repeat_seen from this model
    function void expected_status(logic [31:0] fields, logic [31:0] fields_mask, output logic [31:0] value,
                                  output logic [31:0] mask);
      value = (fields & ~STATUS_REPEAT) | (repeat_seen ? STATUS_REPEAT : 32'h0);
      mask = fields_mask | STATUS_REPEAT;
      if (repeat_unsure) mask = mask & ~STATUS_REPEAT;
    endfunction

    // Registers whose contents follow events (status, counters, log, mbist) are checked by the
    // tests themselves, so mask 0 is returned for them. repeat_seen is kept here instead.
    function void expected_read(logic [5:0] address, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONFIG: value = CONFIG_VALUE;
        REG_SCRATCH: value = scratch;
        REG_INJECT: value = inject;
        REG_CONTROL: value = '0;
        REG_STATUS: begin
          value = repeat_seen ? STATUS_REPEAT : 32'h0;
          mask = ~STATUS_MASK | (repeat_unsure ? 32'h0 : STATUS_REPEAT);
        end
        REG_MBIST: mask = ~MBIST_MASK;
        REG_COUNT_TAG, REG_COUNT_DATA, REG_COUNT_REPEAT, REG_COUNT_READ, REG_COUNT_WRITE: mask = 32'hFFFF_0000;
        default: begin
          if (address >= REG_LOG && address < REG_LOG + 8) mask = ~LOG_MASK;
        end
      endcase
    endfunction

  endclass

endpackage
