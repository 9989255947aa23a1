diff --git a/tb/l1d_ref_model.sv b/tb/l1d_ref_model.sv
index f4e1755..76410a8 100644
--- a/tb/l1d_ref_model.sv
+++ b/tb/l1d_ref_model.sv
@@ -19,9 +19,13 @@ package l1d_ref_model;
   localparam logic [31:0] CONFIG_VALUE = {16'h0000, 4'd4, 4'd4, 8'd16};
   localparam logic [31:0] INJECT_MASK  = 32'h0000_033F;
   localparam logic [31:0] MBIST_MASK   = 32'h0FFF_0003;
-  localparam logic [31:0] STATUS_MASK  = 32'h0001_00F7;
+  localparam logic [31:0] STATUS_MASK  = 32'h0001_00FF;
   localparam logic [31:0] LOG_MASK     = 32'hCF07_137F;
 
+  // release 1.2 bits
+  localparam logic [31:0] STATUS_REPEAT        = 32'h0000_0008;
+  localparam logic [31:0] CONTROL_CLEAR_REPEAT = 32'h0000_0008;
+
   // error kinds in the log
   localparam int KIND_TAG   = 1;
   localparam int KIND_DATA  = 2;
@@ -270,26 +274,84 @@ package l1d_ref_model;
 
     logic [31:0] scratch;
     logic [31:0] inject;
+    bit          repeat_seen;
+    bit          repeat_unsure;
+    longint      repeat_events;
+    longint      events_at_start;
+    bit          last_raced;
 
     function new();
       reset();
+      repeat_events = 0;
+      events_at_start = 0;
+      last_raced = 0;
     endfunction
 
+    // rst_n, never reg_rst_n alone
     function void reset();
       scratch = '0;
       inject = '0;
+      repeat_seen = 0;
+      repeat_unsure = 0;
     endfunction
 
     function void write(logic [5:0] address, logic [31:0] data);
       case (address)
         REG_SCRATCH: scratch = data;
         REG_INJECT: inject = data & INJECT_MASK;
+        REG_CONTROL: begin
+          if ((data & CONTROL_CLEAR_REPEAT) != 0) begin
+            repeat_seen = 0;
+            repeat_unsure = 0;
+          end
+        end
         default: ;
       endcase
     endfunction
 
+    // a load answered with core_rsp_error for a repeated parity error
+    function void repeat_error();
+      repeat_seen = 1;
+      repeat_events++;
+    endfunction
+
+    // an error response between reg_req rising and the acknowledge may come before or after
+    // the command, so a clear_repeat that met one, or that reg_rst_n cut, leaves the flag to
+    // the next STATUS read
+    function void transfer_start();
+      events_at_start = repeat_events;
+    endfunction
+
+    function void transfer_done(bit write, logic [5:0] address, logic [31:0] data, logic [31:0] rdata);
+      last_raced = repeat_events != events_at_start;
+      if (write) this.write(address, data);
+      if (write && address == REG_CONTROL && (data & CONTROL_CLEAR_REPEAT) != 0 && last_raced) repeat_unsure = 1;
+      if (!write && address == REG_STATUS && !last_raced) observe_status(rdata);
+    endfunction
+
+    function void transfer_cut(bit write, logic [5:0] address, logic [31:0] data);
+      if (write && address == REG_CONTROL && (data & CONTROL_CLEAR_REPEAT) != 0 && repeat_seen) repeat_unsure = 1;
+    endfunction
+
+    function void repeat_known(bit value);
+      repeat_seen = value;
+      repeat_unsure = 0;
+    endfunction
+
+    function void observe_status(logic [31:0] value);
+      if (repeat_unsure) repeat_known(value[3]);
+    endfunction
+
+    // status fields that the tests follow, with repeat_seen from this model
+    function void expected_status(logic [31:0] fields, logic [31:0] fields_mask, output logic [31:0] value,
+                                  output logic [31:0] mask);
+      value = (fields & ~STATUS_REPEAT) | (repeat_seen ? STATUS_REPEAT : 32'h0);
+      mask = fields_mask | STATUS_REPEAT;
+      if (repeat_unsure) mask = mask & ~STATUS_REPEAT;
+    endfunction
+
     // Registers whose contents follow events (status, counters, log, mbist) are checked by the
-    // tests themselves, so mask 0 is returned for them.
+    // tests themselves, so mask 0 is returned for them. repeat_seen is kept here instead.
     function void expected_read(logic [5:0] address, output logic [31:0] value, output logic [31:0] mask);
       value = '0;
       mask = '1;
@@ -299,7 +361,10 @@ package l1d_ref_model;
         REG_SCRATCH: value = scratch;
         REG_INJECT: value = inject;
         REG_CONTROL: value = '0;
-        REG_STATUS: mask = ~STATUS_MASK;
+        REG_STATUS: begin
+          value = repeat_seen ? STATUS_REPEAT : 32'h0;
+          mask = ~STATUS_MASK | (repeat_unsure ? 32'h0 : STATUS_REPEAT);
+        end
         REG_MBIST: mask = ~MBIST_MASK;
         REG_COUNT_TAG, REG_COUNT_DATA, REG_COUNT_REPEAT, REG_COUNT_READ, REG_COUNT_WRITE: mask = 32'hFFFF_0000;
         default: begin
diff --git a/tb/l1d_tb.sv b/tb/l1d_tb.sv
index 43dc89a..5b67e12 100644
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -207,6 +207,17 @@ module l1d_tb;
   bit          traffic_running;
   int          register_traffic_processes;
 
+  // repeat_seen and command timing
+  longint      repeat_responses;
+  bit          arid_failed [4];
+  longint      line_failed_cycle [logic [26:0]];
+  longint      load_response_cycle [8];
+  realtime     clk_edge_ns;
+  longint      clk_edge_cycle;
+  realtime     reg_edge_ns;
+  realtime     reg_period_seen;
+  realtime     reg_req_rise_ns;
+
   // expected error counters
   int          count_tag;
   int          count_data;
@@ -378,6 +389,12 @@ module l1d_tb;
     count_repeat = 0;
     count_read = 0;
     count_write = 0;
+    repeat_responses = 0;
+    clk_edge_ns = 0.0;
+    clk_edge_cycle = 0;
+    reg_edge_ns = 0.0;
+    reg_period_seen = REG_CLK_PERIOD_NS;
+    reg_req_rise_ns = 0.0;
     fill_limit_active = 0;
     for (int i = 0; i < 8; i++) begin
       load_fills_at_accept[i] = 0;
@@ -386,10 +403,12 @@ module l1d_tb;
       load_must_hit[i] = 0;
       load_must_miss[i] = 0;
       load_accept_cycle[i] = 0;
+      load_response_cycle[i] = 0;
       load_address[i] = '0;
     end
     for (int i = 0; i < 4; i++) begin
       arid_busy[i] = 0;
+      arid_failed[i] = 0;
       arid_line[i] = '0;
     end
   end
@@ -410,7 +429,9 @@ module l1d_tb;
     count_write = 0;
     line_ar_cycle.delete();
     line_busy_until.delete();
+    line_failed_cycle.delete();
     for (int i = 0; i < 4; i++) arid_busy[i] = 0;
+    for (int i = 0; i < 4; i++) arid_failed[i] = 0;
     writes_outstanding = 0;
     aw_pending.delete();
     w_data_pending.delete();
@@ -429,6 +450,8 @@ module l1d_tb;
   // clk domain: checks, then the request for the next cycle
   always @(posedge clk) begin
     cycle++;
+    clk_edge_ns = $realtime;
+    clk_edge_cycle = cycle;
     if (!finishing && watchdog_cycles > 0 && cycle > watchdog_cycles) begin
       fail($sformatf("watchdog after %0d cycles", cycle));
       finish_bench();
@@ -554,6 +577,7 @@ module l1d_tb;
           fail($sformatf("two reads of line %h outstanding", m_axi_araddr));
       end
       arid_busy[m_axi_arid] = 1;
+      arid_failed[m_axi_arid] = 0;
       arid_line[m_axi_arid] = m_axi_araddr[31:5];
       if (line_ar_count.exists(m_axi_araddr[31:5])) line_ar_count[m_axi_araddr[31:5]]++;
       else line_ar_count[m_axi_araddr[31:5]] = 1;
@@ -562,7 +586,10 @@ module l1d_tb;
     // read data
     if (m_axi_rvalid && m_axi_rready) begin
       if (!arid_busy[m_axi_rid]) fail($sformatf("read data with id %0d not outstanding", m_axi_rid));
+      if (m_axi_rresp !== RESP_OKAY) arid_failed[m_axi_rid] = 1;
       if (m_axi_rlast) begin
+        if (arid_failed[m_axi_rid]) line_failed_cycle[arid_line[m_axi_rid]] = cycle;
+        arid_failed[m_axi_rid] = 0;
         arid_busy[m_axi_rid] = 0;
         line_busy_until[arid_line[m_axi_rid]] = cycle + FILL_MARGIN;
         reads_done++;
@@ -619,6 +646,15 @@ module l1d_tb;
     return 1;
   endfunction
 
+  // an error answers a failed fill when a fill of the load's line failed after the load was
+  // taken, or so shortly before that the load may have joined it, and is otherwise a repeated
+  // parity error
+  function automatic bit failed_fill_error(int id);
+    logic [26:0] line;
+    line = load_address[id][31:5];
+    return line_failed_cycle.exists(line) && line_failed_cycle[line] + FILL_MARGIN >= load_accept_cycle[id];
+  endfunction
+
   function automatic void check_response();
     int id;
     int latency;
@@ -644,9 +680,14 @@ module l1d_tb;
     if (window_active && latency == HIT_LATENCY) window_hits++;
     if (load_must_miss[id] && hit)
       fail($sformatf("load id %0d of %h hit a line that must be invalid", id, load_address[id]));
+    load_response_cycle[id] = cycle;
     mode = load_error_mode[id];
     if (mode == ERROR_NEVER && error_allowed) mode = ERROR_MAYBE;
     if (core_rsp_error === 1'b1) error_responses++;
+    if (core_rsp_error === 1'b1 && !failed_fill_error(id)) begin
+      repeat_responses++;
+      registers.repeat_error();
+    end
     if (core_rsp_error === 1'b1 && mode == ERROR_NEVER)
       fail($sformatf("load id %0d of %h answered with an error", id, load_address[id]));
     if (core_rsp_error !== 1'b1 && mode == ERROR_ALWAYS)
@@ -744,6 +785,17 @@ module l1d_tb;
     previous_reg_req = reg_req;
   end
 
+  // reg_clk edges and the rise of reg_req, to place a command in a chosen clk cycle
+  always @(posedge reg_clk) begin
+    if (reg_edge_ns > 0.0) reg_period_seen = $realtime - reg_edge_ns;
+    reg_edge_ns = $realtime;
+  end
+
+  always @(posedge reg_req) begin
+    reg_req_rise_ns = $realtime;
+    registers.transfer_start();
+  end
+
   // The master shares reg_rst_n unless a test keeps the request through the reset.
   always @(negedge reg_rst_n) begin
     reset_count++;
@@ -941,6 +993,7 @@ module l1d_tb;
     end while (!(reg_ack === 1'b1 && reg_req === 1'b1 && reg_rst_n) && !(register_reset_seen && master_follows_reset) &&
                waited < REGISTER_TIMEOUT);
     if (register_reset_seen && master_follows_reset) begin
+      registers.transfer_cut(write, address, data);
       register_busy = 0;
       return;
     end
@@ -955,7 +1008,7 @@ module l1d_tb;
     rdata = reg_rdata;
     done = 1;
     register_transfers++;
-    if (write) registers.write(address, data);
+    registers.transfer_done(write, address, data, rdata);
     reg_req <= 1'b0;
     resets_before = reset_count;
     waited = 0;
@@ -987,11 +1040,30 @@ module l1d_tb;
       fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
   endtask
 
+  // the model is read after the transfer, because an error response during a STATUS read may
+  // or may not be seen by it
   task automatic reg_expect_model(logic [5:0] address, string what);
     logic [31:0] expected;
     logic [31:0] mask;
+    logic [31:0] value;
+    bit done;
+    reg_access(0, address, '0, value, done);
     registers.expected_read(address, expected, mask);
-    reg_expect(address, expected, mask, what);
+    if (address == REG_STATUS && registers.last_raced) mask = mask & ~STATUS_REPEAT;
+    if (done && (value & mask) !== (expected & mask))
+      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
+  endtask
+
+  task automatic status_expect(logic [31:0] fields, logic [31:0] fields_mask, string what);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    logic [31:0] value;
+    bit done;
+    reg_access(0, REG_STATUS, '0, value, done);
+    registers.expected_status(fields, fields_mask, expected, mask);
+    if (registers.last_raced) mask = mask & ~STATUS_REPEAT;
+    if (done && (value & mask) !== (expected & mask))
+      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, REG_STATUS, value, expected, mask));
   endtask
 
   function automatic logic [31:0] inject_data(int lane, bit sticky);
@@ -1812,7 +1884,7 @@ module l1d_tb;
     count_read = 0;
     count_write = 0;
     expect_counters("after clearing");
-    reg_expect(REG_STATUS, 32'h0, STATUS_MASK, "status after clearing");
+    status_expect(32'h0, STATUS_MASK, "status after clearing");
     for (int i = 0; i < 8; i++) reg_expect(REG_LOG + 6'(i), 32'h0, '1, "log after clearing");
 
     reg_write_now(REG_INJECT, inject_data(0, 1));
@@ -1821,7 +1893,7 @@ module l1d_tb;
     count_data = 18;
     count_repeat = 9;
     expect_counters("log overflow");
-    reg_expect(REG_STATUS, 32'h84, STATUS_MASK, "status with a full log");
+    status_expect(32'h84, STATUS_MASK, "status with a full log");
     for (int i = 0; i < 8; i++) begin
       reg_read_now(REG_LOG + 6'(i), value);
       if (value !== log_value(1, 1, 2, KIND_DATA, 1, int'(value[9:8]), 20 + 3 * i))
@@ -1831,7 +1903,7 @@ module l1d_tb;
     // clear one entry, then a new event takes it
     reg_write_now(REG_LOG + 6'd3, 32'hFFFF_FFFF);
     reg_expect(REG_LOG + 6'd3, 32'h0, '1, "cleared log entry");
-    reg_expect(REG_STATUS, 32'h74, STATUS_MASK, "status after clearing one entry");
+    status_expect(32'h74, STATUS_MASK, "status after clearing one entry");
     reg_write_now(REG_INJECT, inject_data(2, 0));
     load_now(line_address(61, 32'h58));
     count_data++;
@@ -1839,7 +1911,7 @@ module l1d_tb;
     if (value !== log_value(1, 0, 1, KIND_DATA, 1, int'(value[9:8]), 61))
       fail($sformatf("new event in the freed log entry reads %h", value));
     reg_write_now(REG_CONTROL, 32'h4);
-    reg_expect(REG_STATUS, 32'h0, STATUS_MASK, "status after clearing the log");
+    status_expect(32'h0, STATUS_MASK, "status after clearing the log");
     expect_counters("log cleared, counters kept");
   endtask
 
@@ -2131,7 +2203,7 @@ module l1d_tb;
     count_read = 0;
     count_write = 0;
     expect_counters("axi errors cleared");
-    reg_expect(REG_STATUS, 32'h0, STATUS_MASK, "status after clearing");
+    status_expect(32'h0, STATUS_MASK, "status after clearing");
     read_error_count_saturates();
 
     // back-pressure on every channel
@@ -2350,7 +2422,7 @@ module l1d_tb;
     if (mbist_done !== 1'b0) fail($sformatf("mbist_done still high after a rerun with map %h", map));
     wait_mbist(map != 0, $sformatf("rerun with map %h", map));
     reg_expect(REG_MBIST, {4'h0, map, 14'h0, map != 0, 1'b1}, '1, $sformatf("MBIST after map %h", map));
-    reg_expect(REG_STATUS, {30'h0, map != 0, 1'b1}, 32'h3, $sformatf("STATUS after map %h", map));
+    status_expect({30'h0, map != 0, 1'b1}, 32'h3, $sformatf("STATUS after map %h", map));
   endtask
 
   task automatic test_mbist();
@@ -2390,6 +2462,516 @@ module l1d_tb;
     load_now(line_address(8, 32'hF01) + 24, ERROR_NEVER, 1);
   endtask
 
+  // repeat_seen
+  task automatic expect_repeat(bit expected, string what);
+    logic [31:0] value;
+    bit done;
+    if (!registers.repeat_unsure && registers.repeat_seen != expected)
+      fail($sformatf("%s: the reference model holds repeat_seen %0d, the test expects %0d", what,
+                     registers.repeat_seen, expected));
+    reg_access(0, REG_STATUS, '0, value, done);
+    if (!done) fail($sformatf("%s: STATUS read not acknowledged", what));
+    else if (value[3] !== expected) fail($sformatf("%s: STATUS reads %h, repeat_seen expected %0d", what, value, expected));
+    registers.repeat_known(expected);
+  endtask
+
+  function automatic void counters_cleared();
+    count_tag = 0;
+    count_data = 0;
+    count_repeat = 0;
+    count_read = 0;
+    count_write = 0;
+  endfunction
+
+  function automatic logic [31:0] fault_line(int set);
+    return line_address(set, 32'hB00 + set);
+  endfunction
+
+  function automatic int expected_count(logic [5:0] address);
+    case (address)
+      REG_COUNT_TAG: return count_tag;
+      REG_COUNT_DATA: return count_data;
+      REG_COUNT_REPEAT: return count_repeat;
+      REG_COUNT_READ: return count_read;
+      default: return count_write;
+    endcase
+  endfunction
+
+  // repeat_flag steps
+  // each action has one call site, because the simulator expands every call of a task with
+  // timing in place and the bench would otherwise take much longer to compile
+  typedef enum int {
+    FLAG_WRITE,
+    FLAG_EXPECT,
+    FLAG_STATUS,
+    FLAG_COUNTERS,
+    FLAG_ADOPT_COUNT,
+    FLAG_LOG,
+    FLAG_NO_LOG,
+    FLAG_FAULT_LOAD,
+    FLAG_SINGLE_LOAD,
+    FLAG_STREAM_LOADS,
+    FLAG_FAILED_FILL,
+    FLAG_FAILED_REFETCH,
+    FLAG_MISS,
+    FLAG_HIT,
+    FLAG_READ_ALL,
+    FLAG_RESET_REGISTER,
+    FLAG_RESET_CORE,
+    FLAG_RESET_BOTH
+  } flag_action;
+
+  typedef struct {
+    flag_action  action;
+    logic [5:0]  address;
+    logic [31:0] value;
+    int          set;
+    int          kind;
+    bit          tag_fault;
+    string       what;
+  } flag_step;
+
+  flag_step flag_steps [$];
+  longint   stream_errors;
+
+  function automatic void step(flag_action action, string what = "", logic [31:0] value = '0, int set = 0,
+                               bit tag_fault = 0, logic [5:0] address = '0, int kind = 0);
+    flag_step entry;
+    entry.action = action;
+    entry.address = address;
+    entry.value = value;
+    entry.set = set;
+    entry.kind = kind;
+    entry.tag_fault = tag_fault;
+    entry.what = what;
+    flag_steps.push_back(entry);
+  endfunction
+
+  function automatic void step_write(logic [5:0] address, logic [31:0] value);
+    step(FLAG_WRITE, "", value, 0, 0, address);
+  endfunction
+
+  function automatic void step_expect(bit value, string what);
+    step(FLAG_EXPECT, what, 32'(value));
+  endfunction
+
+  function automatic void step_status(logic [31:0] fields, string what);
+    step(FLAG_STATUS, what, fields);
+  endfunction
+
+  // a count of -1 stands for the kind's counter
+  function automatic void step_log(int kind, int set, int count, bit repeated, string what);
+    step(FLAG_LOG, what, 32'(count), set, repeated, '0, kind);
+  endfunction
+
+  // every fill of the line is injected while the sticky arm is set, so the load ends with
+  // core_rsp_error at its second lookup
+  function automatic void step_hard_fault(int set, bit tag_fault);
+    step_write(REG_INJECT, tag_fault ? inject_tag(set % 3, 1) : inject_data(set % 8, 1));
+    step(FLAG_FAULT_LOAD, "", 0, set, tag_fault);
+    step_write(REG_INJECT, 32'h0);
+  endfunction
+
+  function automatic void step_single_error(int set);
+    step_write(REG_INJECT, inject_data(set % 8, 0));
+    step(FLAG_SINGLE_LOAD, "", 0, set);
+  endfunction
+
+  // four loads of one stuck line end with core_rsp_error in consecutive cycles after each
+  // refetch, so the pipeline's events follow each other, and COUNT_REPEAT and the log entry
+  // must count every one of them
+  function automatic void step_stream(int set, bit tag_fault);
+    step_write(REG_CONTROL, 32'hE);
+    step_write(REG_INJECT, tag_fault ? inject_tag(1, 1) : inject_data(4, 1));
+    step(FLAG_STREAM_LOADS, "", 0, set);
+    step_write(REG_INJECT, 32'h0);
+    step_expect(1, "loads of a stuck line");
+    step(FLAG_ADOPT_COUNT, "loads of a stuck line", 0, 0, 0, REG_COUNT_REPEAT);
+    step(FLAG_ADOPT_COUNT, "loads of a stuck line", 0, 0, 0, tag_fault ? REG_COUNT_TAG : REG_COUNT_DATA);
+    step(FLAG_COUNTERS, "loads of a stuck line");
+    step_log(tag_fault ? KIND_TAG : KIND_DATA, set, -1, 1, "loads of a stuck line");
+  endfunction
+
+  // the refetch after a parity error fails, so the load never looks up the line again
+  function automatic void step_failed_refetch(int set, int beat, bit sticky);
+    step_write(REG_INJECT, inject_data(set % 8, sticky));
+    step(FLAG_FAILED_REFETCH, "", 32'(beat), set);
+    step_write(REG_INJECT, 32'h0);
+  endfunction
+
+  task automatic run_flag_steps();
+    foreach (flag_steps[n]) begin
+      flag_step entry;
+      int found;
+      int waited;
+      int count;
+      logic [31:0] line;
+      logic [31:0] value;
+      entry = flag_steps[n];
+      line = fault_line(entry.set);
+      case (entry.action)
+        FLAG_WRITE: begin
+          reg_write_now(entry.address, entry.value);
+          if (entry.address == REG_CONTROL && entry.value[1]) counters_cleared();
+        end
+        FLAG_EXPECT: expect_repeat(entry.value[0], entry.what);
+        FLAG_STATUS: status_expect(entry.value, STATUS_MASK, entry.what);
+        FLAG_COUNTERS: begin
+          for (int address = REG_COUNT_TAG; address <= REG_COUNT_WRITE; address++)
+            reg_expect(6'(address), 32'(expected_count(6'(address))), '1, $sformatf("%s: counter %0d", entry.what, address));
+        end
+        FLAG_ADOPT_COUNT: begin
+          reg_read_now(entry.address, value);
+          if (entry.address == REG_COUNT_REPEAT && longint'(value) != stream_errors)
+            fail($sformatf("%s: COUNT_REPEAT %0d for %0d error responses", entry.what, value, stream_errors));
+          if (entry.address == REG_COUNT_REPEAT) count_repeat = int'(value);
+          if (entry.address == REG_COUNT_TAG) count_tag = int'(value);
+          if (entry.address == REG_COUNT_DATA) count_data = int'(value);
+        end
+        FLAG_LOG: begin
+          count = int'(entry.value);
+          if (count < 0) count = entry.kind == KIND_TAG ? count_tag : count_data;
+          expect_log(entry.kind, entry.set, count > 15 ? 15 : count, entry.tag_fault, entry.what);
+        end
+        FLAG_NO_LOG: begin
+          find_log(entry.kind, entry.set, found, value);
+          if (found >= 0) fail($sformatf("%s: log entry %0d reads %h", entry.what, found, value));
+        end
+        FLAG_FAULT_LOAD: begin
+          load_now(line + 8, ERROR_ALWAYS);
+          if (entry.tag_fault) count_tag += 2;
+          else count_data += 2;
+          count_repeat++;
+        end
+        FLAG_SINGLE_LOAD: begin
+          load_now(line + 8);
+          count_data++;
+        end
+        FLAG_STREAM_LOADS: begin
+          stream_errors = repeat_responses;
+          for (int id = 0; id < 4; id++) push_load(line + 32'(8 * id), id, ERROR_ALWAYS);
+          wait_loads();
+          stream_errors = repeat_responses - stream_errors;
+          if (stream_errors != 4)
+            fail($sformatf("stuck line in set %0d: %0d of 4 loads ended with a parity error", entry.set, stream_errors));
+        end
+        FLAG_FAILED_FILL: begin
+          l2.read_error_line = line[31:5];
+          l2.read_error_beat = 2;
+          l2.read_error_armed = 1;
+          push_load(line, -1, ERROR_ALWAYS);
+          push_load(line + 8, -1, ERROR_ALWAYS);
+          wait_loads();
+          count_read++;
+        end
+
+        // the L2 model takes the error with the read, so it is armed after the first one
+        FLAG_FAILED_REFETCH: begin
+          push_load(line + 16, -1, ERROR_ALWAYS);
+          waited = 0;
+          while (ar_count(line) == 0 && waited < 400) begin
+            @(posedge clk);
+            waited++;
+          end
+          @(posedge clk);
+          #1;
+          l2.read_error_line = line[31:5];
+          l2.read_error_beat = int'(entry.value);
+          l2.read_error_armed = 1;
+          wait_loads();
+          if (ar_count(line) != 2) fail($sformatf("failed refetch: %0d fills of the line", ar_count(line)));
+          count_data++;
+          count_read++;
+        end
+        FLAG_MISS: load_now(line + 24, ERROR_NEVER, 0, 1);
+        FLAG_HIT: begin
+          load_now(line);
+          load_now(line + 24, ERROR_NEVER, 1);
+        end
+        FLAG_READ_ALL: register_all_addresses(entry.what);
+        FLAG_RESET_REGISTER: reset_register();
+        FLAG_RESET_CORE: begin
+          reset_core(CORE_RESET_CYCLES, 1, line);
+          check_first_access(entry.what);
+          wait_loads();
+        end
+        FLAG_RESET_BOTH: begin
+          reset_both(1, line);
+          check_first_access(entry.what);
+          wait_loads();
+        end
+        default: fail($sformatf("unknown repeat_flag step %0d", entry.action));
+      endcase
+    end
+    flag_steps.delete();
+  endtask
+
+  // reg_req taken at the reg_clk edge taken_ns raises the request to clk one reg_clk cycle
+  // later, it passes the two-flop synchronizer on the second clk edge after that, and the
+  // command is carried out in the next cycle. cycles are numbered by the edge that ends them,
+  // as the responses are.
+  function automatic longint command_cycle(realtime taken_ns, output realtime margin_ns);
+    realtime raised_ns;
+    realtime since_ns;
+    longint edges;
+    raised_ns = taken_ns + reg_period_seen;
+    since_ns = raised_ns - clk_edge_ns;
+    edges = longint'($floor(since_ns / period_ns));
+    margin_ns = since_ns - real'(edges) * period_ns;
+    return clk_edge_cycle + edges + 4;
+  endfunction
+
+  // a hard-fault load is placed so that a STATUS read or a clear_repeat is carried out offset
+  // cycles after the cycle of its core_rsp_error response. a load of a fresh set takes the same
+  // number of cycles every time, and both are checked afterwards to have landed as planned.
+  // where the two periods are not in a whole ratio the phase between the clocks moves from one
+  // reg_clk period to the next, so a period whose edge falls within 0.1 ns of a clk edge is
+  // passed over for the next one, up to align_search periods (8 unless given as a plusarg).
+  task automatic repeat_aligned(bit clear, int offset, int set, int latency, output logic [31:0] rdata,
+                                output bit aligned);
+    realtime reference_ns;
+    realtime start_ns;
+    realtime margin_ns;
+    longint command;
+    longint response;
+    longint accept;
+    int periods;
+    int search_bound;
+    int passed_over;
+    bit done;
+    aligned = 0;
+    rdata = '0;
+    wait_idle();
+    while (register_busy) @(posedge clk);
+    @(posedge reg_clk);
+    #0.01;
+    reference_ns = reg_edge_ns;
+    periods = 1;
+    do begin
+      periods++;
+      start_ns = reference_ns + real'(periods) * reg_period_seen;
+      command = command_cycle(start_ns, margin_ns);
+      response = command - offset;
+      accept = response - latency;
+    end while (accept < cycle + 3);
+    if (!$value$plusargs("align_search=%d", search_bound)) search_bound = 8;
+    passed_over = 0;
+    while ((margin_ns < 0.1 || margin_ns > period_ns - 0.1) && passed_over < search_bound) begin
+      passed_over++;
+      periods++;
+      start_ns = reference_ns + real'(periods) * reg_period_seen;
+      command = command_cycle(start_ns, margin_ns);
+      response = command - offset;
+      accept = response - latency;
+    end
+    if (margin_ns < 0.1 || margin_ns > period_ns - 0.1) begin
+      fail($sformatf("command %0d cycles after a response: reg_clk edge %0.3f ns from a clk edge", offset, margin_ns));
+      return;
+    end
+    $display("command %0d cycles after a response: reg_clk period %0d taken, %0d passed over, edge %0.3f ns after a clk edge",
+             offset, periods, passed_over, margin_ns);
+
+    fork
+      begin
+        do begin
+          @(posedge clk);
+          #0.01;
+        end while (cycle < accept - 2);
+        push_load(fault_line(set) + 8, 0, ERROR_ALWAYS);
+      end
+      // reg_req rises at a falling edge of reg_clk, so that the rising edge that takes it does
+      // not depend on the order of events at that edge
+      begin
+        repeat (periods - 1) @(posedge reg_clk);
+        @(negedge reg_clk);
+        reg_addr = clear ? REG_CONTROL : REG_STATUS;
+        reg_write = clear;
+        reg_wdata = clear ? CONTROL_CLEAR_REPEAT : 32'h0;
+        reg_req = 1'b1;
+        reg_access(clear, reg_addr, reg_wdata, rdata, done);
+      end
+    join
+    wait_loads();
+    count_data += 2;
+    count_repeat++;
+    aligned = done && load_accept_cycle[0] == accept && load_response_cycle[0] == response &&
+              reg_req_rise_ns > start_ns - reg_period_seen + 1.0 && reg_req_rise_ns < start_ns - 1.0;
+    if (!aligned)
+      fail($sformatf("command %0d cycles after a response: load taken in %0d (planned %0d), answered in %0d (planned %0d), reg_req at %0.3f ns (taken at %0.3f)",
+                     offset, load_accept_cycle[0], accept, load_response_cycle[0], response, reg_req_rise_ns, start_ns));
+  endtask
+
+  // a read sees the flag from the first cycle after the response on, and either value in the
+  // response cycle itself. the flag is set at the edge that starts the response cycle, so a
+  // clear in the cycle before it (the load's l3 cycle) meets the set and leaves the flag set,
+  // and a clear in the response cycle or later clears it.
+  task automatic repeat_sweep(bit clear, int first_set, int latency);
+    string what;
+    what = clear ? "clear_repeat" : "STATUS read";
+    for (int offset = -3; offset <= 3; offset++) begin
+      logic [31:0] value;
+      bit aligned;
+      if (!clear) begin
+        reg_write_now(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+        expect_repeat(0, "before a read beside a hard fault");
+      end
+      repeat_aligned(clear, offset, first_set + offset + 3, latency, value, aligned);
+      if (clear) reg_read_now(REG_STATUS, value);
+      if (aligned) begin
+        if (!clear && offset != 0 && value[3] !== (offset > 0))
+          fail($sformatf("STATUS read %0d cycles from the response cycle reads %h", offset, value));
+        if (clear && value[3] !== (offset < 0))
+          fail($sformatf("clear_repeat %0d cycles from the response cycle leaves STATUS %h", offset, value));
+        $display("%s %0d cycles from the response cycle: STATUS %h", what, offset, value);
+      end
+      registers.repeat_known(clear ? offset < 0 : 1);
+    end
+  endtask
+
+  task automatic test_repeat_flag();
+    int latency [2];
+    start_bench();
+
+    // aligned commands first, while reg_clk edges are far from clk edges
+    reg_write_now(REG_INJECT, inject_data(5, 1));
+    for (int i = 0; i < 2; i++) begin
+      push_load(fault_line(98 + i) + 8, 0, ERROR_ALWAYS);
+      wait_loads();
+      latency[i] = int'(load_response_cycle[0] - load_accept_cycle[0]);
+      count_data += 2;
+      count_repeat++;
+    end
+    if (latency[0] != latency[1]) fail($sformatf("hard-fault loads took %0d and %0d cycles", latency[0], latency[1]));
+    $display("hard-fault load answered %0d cycles after its handshake", latency[0]);
+    for (int clear = 0; clear < 2; clear++) repeat_sweep(clear, 100 + 10 * clear, latency[0]);
+    step_write(REG_INJECT, 32'h0);
+    step(FLAG_COUNTERS, "aligned commands");
+
+    // set with the log free
+    step_write(REG_CONTROL, 32'hE);
+    step_expect(0, "after clear_repeat");
+    step_status(32'h0, "status before the first hard fault");
+    step_hard_fault(1, 0);
+    step_expect(1, "repeated data error, log free");
+    step_status(32'h10, "status after one repeated data error");
+    step(FLAG_COUNTERS, "repeated data error, log free");
+    step_log(KIND_DATA, 1, 2, 1, "repeated data error, log free");
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_expect(0, "cleared after a data error");
+    step_hard_fault(2, 1);
+    step_expect(1, "repeated tag error, log free");
+    step_status(32'h20, "status after a repeated tag error");
+    step(FLAG_COUNTERS, "repeated tag error, log free");
+    step_log(KIND_TAG, 2, 2, 1, "repeated tag error, log free");
+
+    // kept by log and counter upkeep and by every other write
+    step_write(REG_CONTROL, 32'h4);
+    step_expect(1, "after clear_log");
+    step_status(32'h0, "status after clear_log");
+    step_write(REG_CONTROL, 32'h2);
+    step(FLAG_COUNTERS, "after clear_counters");
+    step_expect(1, "after clear_counters");
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_hard_fault(3, 0);
+    step_write(REG_CONTROL, 32'h6);
+    step_expect(1, "after clear_log and clear_counters together");
+    step_hard_fault(4, 0);
+    for (int i = 0; i < 8; i++) step_write(REG_LOG + 6'(i), 32'hFFFF_FFFF);
+    step_status(32'h0, "status after LOGi writes");
+    step_expect(1, "after LOGi writes");
+    step_write(REG_INJECT, 32'hFFFF_FFFC);
+    step_write(REG_INJECT, 32'h0);
+    step_expect(1, "after INJECT writes");
+    step_write(REG_MBIST, 32'h0FFF_0001);
+    step_write(REG_MBIST, 32'h0);
+    step_expect(1, "after MBIST writes");
+    step_write(REG_SCRATCH, 32'hFFFF_FFFF);
+    step_write(REG_CONFIG, 32'hFFFF_FFFF);
+    step_write(REG_STATUS, 32'hFFFF_FFFF);
+    step_write(6'h3F, 32'hFFFF_FFFF);
+    step_expect(1, "after writes to other registers");
+    step_write(REG_CONTROL, 32'h1);
+    step_expect(1, "after invalidate-all");
+    step_write(REG_CONTROL, ~CONTROL_CLEAR_REPEAT);
+    step_expect(1, "after every CONTROL bit but clear_repeat");
+    step(FLAG_READ_ALL, "repeat_seen set");
+    step_expect(1, "after reading every register");
+    step(FLAG_COUNTERS, "writes beside repeat_seen");
+
+    // cleared by clear_repeat alone or with other bits
+    step_hard_fault(5, 0);
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_expect(0, "after clear_repeat");
+    step(FLAG_COUNTERS, "clear_repeat keeps the counters");
+    step_log(KIND_DATA, 5, 2, 1, "clear_repeat keeps the log");
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_expect(0, "after clear_repeat twice");
+    step_hard_fault(6, 0);
+    step_write(REG_CONTROL, 32'hF);
+    step_expect(0, "after every CONTROL bit");
+    step_status(32'h0, "status after every CONTROL bit");
+    step(FLAG_COUNTERS, "after every CONTROL bit");
+    step_hard_fault(7, 1);
+    step_write(REG_CONTROL, 32'hFFFF_FFFF);
+    step_expect(0, "after writing CONTROL with all ones");
+    step(FLAG_MISS, "", 0, 7);
+    step_expect(0, "after a clean load of the cleared line");
+
+    // set with the log full, and with log_overflow set
+    step_write(REG_CONTROL, 32'hE);
+    for (int set = 20; set < 28; set++) step_single_error(set);
+    step_status(32'h80, "status with a full log");
+    step_expect(0, "single parity errors");
+    step_hard_fault(28, 0);
+    step_expect(1, "repeated error into a full log");
+    step_status(32'h84, "status after a repeated error into a full log");
+    step(FLAG_COUNTERS, "repeated error into a full log");
+    step(FLAG_NO_LOG, "repeated error into a full log", 0, 28, 0, '0, KIND_DATA);
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_expect(0, "cleared with the log full");
+    step_status(32'h84, "clear_repeat keeps log_overflow");
+    step_hard_fault(29, 1);
+    step_expect(1, "repeated error with log_overflow set");
+    step_status(32'h84, "status after a repeated error with log_overflow set");
+    step(FLAG_COUNTERS, "repeated error with log_overflow set");
+    step(FLAG_NO_LOG, "repeated error with log_overflow set", 0, 29, 0, '0, KIND_TAG);
+    step_write(REG_CONTROL, 32'h6);
+    step_expect(1, "clear_log and clear_counters after a full log");
+    step_status(32'h0, "status after clearing a full log");
+
+    // back-to-back repeated events of one stuck line
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_stream(60, 0);
+    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
+    step_stream(61, 1);
+
+    // failed fills leave it clear
+    step_write(REG_CONTROL, 32'hE);
+    step(FLAG_FAILED_FILL, "", 0, 40);
+    step_expect(0, "failed fill");
+    step(FLAG_COUNTERS, "failed fill");
+    step_failed_refetch(41, 0, 0);
+    step_expect(0, "failed refetch after a parity error");
+    step_failed_refetch(44, 3, 1);
+    step_expect(0, "failed refetch of a stuck line");
+    step(FLAG_COUNTERS, "failed refetches");
+    step(FLAG_MISS, "", 0, 44);
+
+    // resets
+    step_hard_fault(50, 0);
+    step_expect(1, "before reg_rst_n");
+    step(FLAG_RESET_REGISTER);
+    step_expect(1, "after reg_rst_n alone");
+    step(FLAG_RESET_CORE, "rst_n with repeat_seen set", 0, 52);
+    step_expect(0, "after rst_n alone");
+    step_hard_fault(51, 1);
+    step_expect(1, "before both resets");
+    step(FLAG_RESET_BOTH, "both resets with repeat_seen set", 0, 53);
+    step_expect(0, "after both resets");
+    step(FLAG_HIT, "", 0, 54);
+    run_flag_steps();
+  endtask
+
   // scenario file
   task automatic scenario_start(string name);
     wait_idle();
@@ -2558,6 +3140,7 @@ module l1d_tb;
       "register": test_register();
       "mbist": test_mbist();
       "cases": test_cases();
+      "repeat_flag": test_repeat_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
