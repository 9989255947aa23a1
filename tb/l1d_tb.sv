`timescale 1ns/1ps

module l1d_tb;
  import l1d_ref_model::*;

  localparam int  HIT_LATENCY = 4;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  REGISTER_RESET_CYCLES = 3;
  localparam int  READY_EARLIEST_EDGE = 2;
  localparam int  READY_LATEST_EDGE = 4;
  localparam int  REGISTER_ACK_LIMIT = 10;
  localparam int  MBIST_CYCLE_LIMIT = 8192;
  localparam int  FILL_MARGIN = 40;
  localparam int  STORE_ENTRIES = CONFIG_VALUE[7:0];
  localparam int  FORCED_DRAIN_LIMIT = 48;
  localparam int  REGISTER_TIMEOUT = 4000;
  localparam int  STUCK_FILL_LIMIT = 2;
  localparam real REG_CLK_PERIOD_NS = 33.333;
  localparam real REG_CLK_PHASE_NS = 5.129;

  // a load is answered within 3N + 265 cycles, N being the longest read from address handshake
  // to last beat
  localparam int  PARKED_LOAD_READS = 3;
  localparam int  PARKED_LOAD_CYCLES = 265;
  localparam int  PARKED_STREAM_CYCLES = 3000;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  real  period_ns;
  real  high_ns;

  // core port
  logic        core_req_valid;
  logic        core_req_ready;
  logic        core_req_write;
  logic [2:0]  core_req_id;
  logic [31:0] core_req_addr;
  logic [7:0]  core_req_be;
  logic [63:0] core_req_wdata;
  logic        core_rsp_valid;
  logic [2:0]  core_rsp_id;
  logic [63:0] core_rsp_rdata;
  logic        core_rsp_error;

  // axi
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [1:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [1:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  // register port
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // test pins
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  vologda_l1d dut (.*);

  l1d_l2_model l2 (.*);

  typedef struct {
    bit          write;
    int          id;
    logic [31:0] address;
    logic [7:0]  be;
    logic [63:0] data;
    int          gap;
    int          error_mode;
    bit          must_hit;
    bit          must_miss;
  } core_request;

  localparam int ERROR_NEVER = 0;
  localparam int ERROR_ALWAYS = 1;
  localparam int ERROR_MAYBE = 2;

  reference_model model = new();
  register_model  registers = new();

  // run state
  string       test_name;
  int          seed;
  bit          trace;
  longint      cycle;
  longint      watchdog_cycles;
  int          failures;
  bit          finishing;
  logic [31:0] random_state;
  int          reset_count;

  // core driver
  core_request request_queue [$];
  core_request current;
  bit          presenting;
  int          idle_cycles;
  int          pending_gap;
  longint      accepted_loads;
  longint      accepted_stores;

  // loads in flight
  int          load_error_mode [8];
  bit          load_must_hit [8];
  bit          load_must_miss [8];
  int          load_fills_at_accept [8];
  bit          load_fill_limit_hit [8];
  bit          fill_limit_active;
  longint      load_accept_cycle [8];
  logic [31:0] load_address [8];
  bit          error_allowed;
  bit          refusal_marked;

  // responses
  longint      responses;
  longint      error_responses;
  longint      hits_checked;
  int          max_hit_latency;

  // fills seen on axi
  longint      line_ar_cycle [logic [26:0]];
  longint      line_busy_until [logic [26:0]];
  int          line_ar_count [logic [26:0]];
  logic [26:0] arid_line [4];
  longint      arid_handshake_cycle [4];
  int          longest_read;
  bit          arid_busy [4];
  longint      reads_done;
  int          line_fills_done [logic [26:0]];
  longint      writes_done;
  longint      last_store_cycle;
  longint      last_write_cycle;
  int          writes_outstanding;
  longint      write_responses;
  longint      write_response_cycle;
  logic [31:0] aw_pending [$];
  logic [63:0] w_data_pending [$];
  logic [7:0]  w_strb_pending [$];

  // protocol monitor
  bit          monitor_armed;
  bit          reset_since_sample;
  int          edges_since_release;
  int          first_accept_after_reset;
  logic        previous_arvalid;
  logic        previous_arready;
  logic [46:0] previous_ar_payload;
  logic        previous_awvalid;
  logic        previous_awready;
  logic [53:0] previous_aw_payload;
  logic        previous_wvalid;
  logic        previous_wready;
  logic [72:0] previous_w_payload;

  // register port
  bit          register_busy;
  bit          register_reset_seen;
  bit          master_follows_reset;
  int          register_clean_count;
  longint      register_transfers;
  logic        previous_reg_ack;
  logic        previous_reg_req;
  bit          register_monitor_armed;

  // workload window
  bit          window_active;
  longint      window_hits;
  longint      window_loads;
  longint      window_ready_low;
  longint      window_start_cycle;
  longint      window_end_cycle;
  realtime     window_start_ns;
  realtime     window_end_ns;

  // random traffic
  logic [31:0] traffic_lines [$];
  bit          traffic_running;
  int          register_traffic_processes;

  // repeat_seen and command timing
  longint      repeat_responses;
  bit          arid_failed [4];
  longint      line_failed_cycle [logic [26:0]];
  longint      load_response_cycle [8];
  logic [63:0] load_response_data [8];
  realtime     clk_edge_ns;
  longint      clk_edge_cycle;
  realtime     reg_edge_ns;
  realtime     reg_period_seen;
  realtime     reg_req_rise_ns;

  // expected error counters
  int          count_tag;
  int          count_data;
  int          count_repeat;
  int          count_read;
  int          count_write;

  // helpers
  function automatic int next_random(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    if (range <= 1) return 0;
    return int'(random_state % 32'(range));
  endfunction

  function automatic bit chance(int percent);
    return next_random(100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    logic [31:0] upper;
    upper = 32'(next_random(32'h7FFF_FFFF)) ^ random_state;
    return {upper, 32'(next_random(32'h7FFF_FFFF)) ^ (random_state << 7)};
  endfunction

  function automatic logic [7:0] random_be();
    case (next_random(4))
      0: return 8'hFF;
      1: return 8'h01 << next_random(8);
      2: return next_random(2) ? 8'h0F : 8'hF0;
      default: begin
        logic [7:0] be;
        be = 8'(next_random(256));
        return be == 8'h00 ? 8'h81 : be;
      end
    endcase
  endfunction

  function automatic logic [31:0] line_address(int set, int tag);
    return {20'(tag), 7'(set), 5'b00000};
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int ar_count(logic [31:0] address);
    if (line_ar_count.exists(address[31:5])) return line_ar_count[address[31:5]];
    return 0;
  endfunction

  function automatic int fills_done(logic [31:0] address);
    if (line_fills_done.exists(address[31:5])) return line_fills_done[address[31:5]];
    return 0;
  endfunction

  // With a stuck tag bit every fill a load waits on gives it one parity event, found by its own
  // lookup or charged by the lookup that cleared the way, so it must answer by its second fill.
  // Counting completed reads leaves room for a fill already in flight when the load came.
  function automatic void check_fill_limit(logic [26:0] line);
    for (int id = 0; id < 8; id++) begin
      if (model.load_outstanding(id) && load_address[id][31:5] == line && !load_fill_limit_hit[id] &&
          fills_done({line, 5'b0}) - load_fills_at_accept[id] > STUCK_FILL_LIMIT) begin
        load_fill_limit_hit[id] = 1;
        fail($sformatf("load id %0d of %h still waits after %0d fills of its line", id, load_address[id],
                       fills_done({line, 5'b0}) - load_fills_at_accept[id]));
      end
    end
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at an odd phase so that its edges drift against clk.
  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_CLK_PERIOD_NS / 2.0);
    end
  end

  // time zero state
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_req_valid = 1'b0;
    core_req_write = 1'b0;
    core_req_id = '0;
    core_req_addr = '0;
    core_req_be = '0;
    core_req_wdata = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    cycle = 0;
    watchdog_cycles = 0;
    failures = 0;
    finishing = 0;
    reset_count = 0;
    presenting = 0;
    idle_cycles = 0;
    pending_gap = 0;
    accepted_loads = 0;
    accepted_stores = 0;
    error_allowed = 0;
    refusal_marked = 0;
    responses = 0;
    error_responses = 0;
    hits_checked = 0;
    max_hit_latency = 0;
    reads_done = 0;
    writes_done = 0;
    last_store_cycle = 0;
    last_write_cycle = 0;
    writes_outstanding = 0;
    write_responses = 0;
    write_response_cycle = 0;
    monitor_armed = 0;
    reset_since_sample = 1;
    edges_since_release = 0;
    first_accept_after_reset = -1;
    previous_arvalid = 1'b0;
    previous_arready = 1'b0;
    previous_ar_payload = '0;
    previous_awvalid = 1'b0;
    previous_awready = 1'b0;
    previous_aw_payload = '0;
    previous_wvalid = 1'b0;
    previous_wready = 1'b0;
    previous_w_payload = '0;
    register_busy = 0;
    register_reset_seen = 0;
    master_follows_reset = 1;
    register_clean_count = 0;
    register_transfers = 0;
    register_monitor_armed = 0;
    previous_reg_ack = 1'b0;
    previous_reg_req = 1'b0;
    window_active = 0;
    window_hits = 0;
    window_loads = 0;
    window_ready_low = 0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    traffic_running = 0;
    register_traffic_processes = 0;
    count_tag = 0;
    count_data = 0;
    count_repeat = 0;
    count_read = 0;
    count_write = 0;
    repeat_responses = 0;
    clk_edge_ns = 0.0;
    clk_edge_cycle = 0;
    reg_edge_ns = 0.0;
    reg_period_seen = REG_CLK_PERIOD_NS;
    reg_req_rise_ns = 0.0;
    fill_limit_active = 0;
    for (int i = 0; i < 8; i++) begin
      load_fills_at_accept[i] = 0;
      load_fill_limit_hit[i] = 0;
      load_error_mode[i] = ERROR_NEVER;
      load_must_hit[i] = 0;
      load_must_miss[i] = 0;
      load_accept_cycle[i] = 0;
      load_response_cycle[i] = 0;
      load_response_data[i] = '0;
      load_address[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      arid_busy[i] = 0;
      arid_failed[i] = 0;
      arid_line[i] = '0;
    end
  end

  // A reset of clk's domain drops every transfer in flight, in the cache and in L2's port, so
  // the model restarts from what L2 holds.
  always @(negedge rst_n) begin
    reset_count++;
    if (model != null) begin
      model.clear();
      foreach (l2.memory[i]) model.set_image(i, l2.memory[i]);
    end
    if (registers != null) registers.reset();
    count_tag = 0;
    count_data = 0;
    count_repeat = 0;
    count_read = 0;
    count_write = 0;
    line_ar_cycle.delete();
    line_busy_until.delete();
    line_failed_cycle.delete();
    for (int i = 0; i < 4; i++) arid_busy[i] = 0;
    for (int i = 0; i < 4; i++) arid_failed[i] = 0;
    writes_outstanding = 0;
    aw_pending.delete();
    w_data_pending.delete();
    w_strb_pending.delete();
    reset_since_sample = 1;
    #0.1;
    if (monitor_armed) begin
      if (core_req_ready !== 1'b0) fail("core_req_ready not low right after rst_n fell");
      if (core_rsp_valid !== 1'b0) fail("core_rsp_valid not low right after rst_n fell");
      if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        fail("axi valid not low right after rst_n fell");
      if (m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0) fail("axi ready not low right after rst_n fell");
    end
  end

  // clk domain: checks, then the request for the next cycle
  always @(posedge clk) begin
    cycle++;
    clk_edge_ns = $realtime;
    clk_edge_cycle = cycle;
    if (!finishing && watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_bench();
    end
    if (rst_n) edges_since_release++;
    if (!l2.write_error_armed) refusal_marked = 0;
    if (trace) trace_cycle();

    check_reset_outputs();
    check_unknown_outputs();
    monitor_axi();
    check_response();
    drive_request();

    if (window_active && window_loads > 0 && (request_queue.size() > 0 || presenting) && core_req_ready !== 1'b1)
      window_ready_low++;
    reset_since_sample = !rst_n;
  end

  function automatic void trace_cycle();
    string line;
    line = "";
    if (!rst_n) line = {line, " rst_n"};
    if (core_req_valid) line = {line, $sformatf(" req%s%s id %0d %h be %h", core_req_ready ? "" : "(wait)",
                                                core_req_write ? " store" : " load", core_req_id, core_req_addr, core_req_be)};
    if (core_rsp_valid) line = {line, $sformatf(" rsp id %0d %h%s", core_rsp_id, core_rsp_rdata, core_rsp_error ? " error" : "")};
    if (m_axi_arvalid) line = {line, $sformatf(" ar%s id %0d %h", m_axi_arready ? "" : "(wait)", m_axi_arid, m_axi_araddr)};
    if (m_axi_rvalid) line = {line, $sformatf(" r id %0d %h resp %0d%s", m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast ? " last" : "")};
    if (m_axi_awvalid) line = {line, $sformatf(" aw%s %h", m_axi_awready ? "" : "(wait)", m_axi_awaddr)};
    if (m_axi_wvalid) line = {line, $sformatf(" w%s %h strb %h", m_axi_wready ? "" : "(wait)", m_axi_wdata, m_axi_wstrb)};
    if (m_axi_bvalid) line = {line, $sformatf(" b resp %0d", m_axi_bresp)};
    if (rst_n && !core_req_ready) line = {line, " ready low"};
    if (line != "") $display("cycle %0d:%s", cycle, line);
  endfunction

  function automatic void check_reset_outputs();
    if (!monitor_armed) return;
    if (!rst_n || edges_since_release <= READY_EARLIEST_EDGE) begin
      if (core_req_ready !== 1'b0) fail("core_req_ready high in reset");
      if (core_rsp_valid !== 1'b0) fail("core_rsp_valid high in reset");
      if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0) fail("axi valid high in reset");
      if (m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0) fail("axi ready high in reset");
      return;
    end
    if (mbist_en) return;
    if (edges_since_release == READY_LATEST_EDGE + 1 && core_req_ready !== 1'b1)
      fail($sformatf("core_req_ready still low %0d edges after rst_n rose", READY_LATEST_EDGE));
    if (edges_since_release > READY_LATEST_EDGE && (m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1))
      fail("m_axi_rready or m_axi_bready low out of reset");
  endfunction

  function automatic void check_unknown_outputs();
    if (!monitor_armed) return;
    if (mbist_en && rst_n && core_req_ready !== 1'b0) fail("core_req_ready high in the MBIST mode");
    if ($isunknown({core_req_ready, core_rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                    m_axi_arvalid, m_axi_rready, mbist_done, mbist_fail}))
      fail("unknown value on a control output");
    if (core_rsp_valid === 1'b1 && $isunknown({core_rsp_id, core_rsp_error}))
      fail("unknown response id or error");
    if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                                             m_axi_arburst, m_axi_arcache, m_axi_arprot}))
      fail("unknown read address payload");
    if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                                             m_axi_awcache, m_axi_awprot}))
      fail("unknown write address payload");
    if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
      fail("unknown write data payload");
  endfunction

  // axi rules and the order of writes
  function automatic void monitor_axi();
    logic [46:0] ar_payload;
    logic [53:0] aw_payload;
    logic [72:0] w_payload;
    bit aw_new;
    bit w_new;
    ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    aw_payload = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot, 2'b00};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    aw_new = m_axi_awvalid && !(previous_awvalid && !previous_awready);
    w_new = m_axi_wvalid && !(previous_wvalid && !previous_wready);

    if (!reset_since_sample && rst_n) begin
      if (previous_arvalid && !previous_arready) begin
        if (!m_axi_arvalid) fail("arvalid fell before arready");
        else if (ar_payload !== previous_ar_payload) fail("read address changed while waiting for arready");
      end
      if (previous_awvalid && !previous_awready) begin
        if (!m_axi_awvalid) fail("awvalid fell before awready");
        else if (aw_payload !== previous_aw_payload) fail("write address changed while waiting for awready");
      end
      if (previous_wvalid && !previous_wready) begin
        if (!m_axi_wvalid) fail("wvalid fell before wready");
        else if (w_payload !== previous_w_payload) fail("write data changed while waiting for wready");
      end
      if (aw_new != w_new) fail("AW and W of a write not raised in the same cycle");
    end
    previous_arvalid = m_axi_arvalid;
    previous_arready = m_axi_arready;
    previous_ar_payload = ar_payload;
    previous_awvalid = m_axi_awvalid;
    previous_awready = m_axi_awready;
    previous_aw_payload = aw_payload;
    previous_wvalid = m_axi_wvalid;
    previous_wready = m_axi_wready;
    previous_w_payload = w_payload;
    if (!rst_n) return;

    // read address
    if (m_axi_arvalid) begin
      if (m_axi_arlen !== 8'd3 || m_axi_arsize !== 3'd3 || m_axi_arburst !== 2'b01 ||
          m_axi_arcache !== 4'b0011 || m_axi_arprot !== 3'b000)
        fail($sformatf("read attributes len %0d size %0d burst %0d cache %h prot %h", m_axi_arlen,
                       m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
      if (m_axi_araddr[4:0] !== 5'b0) fail($sformatf("read address %h not line aligned", m_axi_araddr));
      line_ar_cycle[m_axi_araddr[31:5]] = cycle;
      line_busy_until[m_axi_araddr[31:5]] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (m_axi_arvalid && m_axi_arready) begin
      if (arid_busy[m_axi_arid]) fail($sformatf("arid %0d used again before its last beat", m_axi_arid));
      foreach (arid_busy[i]) begin
        if (arid_busy[i] && arid_line[i] == m_axi_araddr[31:5])
          fail($sformatf("two reads of line %h outstanding", m_axi_araddr));
      end
      arid_busy[m_axi_arid] = 1;
      arid_failed[m_axi_arid] = 0;
      arid_line[m_axi_arid] = m_axi_araddr[31:5];
      arid_handshake_cycle[m_axi_arid] = cycle;
      if (line_ar_count.exists(m_axi_araddr[31:5])) line_ar_count[m_axi_araddr[31:5]]++;
      else line_ar_count[m_axi_araddr[31:5]] = 1;
    end

    // read data
    if (m_axi_rvalid && m_axi_rready) begin
      if (!arid_busy[m_axi_rid]) fail($sformatf("read data with id %0d not outstanding", m_axi_rid));
      if (m_axi_rresp !== RESP_OKAY) arid_failed[m_axi_rid] = 1;
      if (m_axi_rlast) begin
        if (arid_failed[m_axi_rid]) line_failed_cycle[arid_line[m_axi_rid]] = cycle;
        arid_failed[m_axi_rid] = 0;
        arid_busy[m_axi_rid] = 0;
        if (cycle - arid_handshake_cycle[m_axi_rid] > longest_read) longest_read = int'(cycle - arid_handshake_cycle[m_axi_rid]);
        line_busy_until[arid_line[m_axi_rid]] = cycle + FILL_MARGIN;
        reads_done++;
        line_fills_done[arid_line[m_axi_rid]] = fills_done({arid_line[m_axi_rid], 5'b0}) + 1;
        if (fill_limit_active) check_fill_limit(arid_line[m_axi_rid]);
      end
    end

    // write address and data
    if (m_axi_awvalid) begin
      if (m_axi_awlen !== 8'd0 || m_axi_awsize !== 3'd3 || m_axi_awburst !== 2'b01 ||
          m_axi_awcache !== 4'b0011 || m_axi_awprot !== 3'b000)
        fail($sformatf("write attributes len %0d size %0d burst %0d cache %h prot %h", m_axi_awlen,
                       m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot));
      if (m_axi_awaddr[2:0] !== 3'b0) fail($sformatf("write address %h not doubleword aligned", m_axi_awaddr));
    end
    if (m_axi_wvalid && m_axi_wlast !== 1'b1) fail("wlast low on a single beat write");
    if (m_axi_awvalid && m_axi_awready) aw_pending.push_back(m_axi_awaddr);
    if (m_axi_wvalid && m_axi_wready) begin
      w_data_pending.push_back(m_axi_wdata);
      w_strb_pending.push_back(m_axi_wstrb);
    end
    while (aw_pending.size() > 0 && w_data_pending.size() > 0) begin
      string message;
      message = model.check_write(aw_pending.pop_front(), w_strb_pending.pop_front(), w_data_pending.pop_front());
      if (message != "") fail(message);
      writes_done++;
      writes_outstanding++;
      last_write_cycle = cycle;
    end
    if (writes_outstanding > STORE_ENTRIES) fail("more writes outstanding than store-buffer entries");

    // write response
    if (m_axi_bvalid && m_axi_bready) begin
      string message;
      if (writes_outstanding == 0) fail("write response with no write outstanding");
      message = model.complete_write(m_axi_bresp, cycle);
      if (message != "") fail(message);
      write_responses++;
      write_response_cycle = cycle;
      writes_outstanding--;
    end
  endfunction

  // A load counts as a hit unless a read of its line was in flight at its handshake or was
  // issued before its response. Every other way to answer late (miss, parking, refetch) reads
  // the line, so such a load must answer in exactly 4 cycles.
  function automatic bit classify_hit(int id);
    logic [26:0] line;
    longint accept;
    line = load_address[id][31:5];
    accept = load_accept_cycle[id];
    if (line_ar_cycle.exists(line) && line_ar_cycle[line] >= accept) return 0;
    if (line_busy_until.exists(line) && line_busy_until[line] >= accept) return 0;
    return 1;
  endfunction

  // an error answers a failed fill when a fill of the load's line failed after the load was
  // taken, or so shortly before that the load may have joined it, and is otherwise a repeated
  // parity error
  function automatic bit failed_fill_error(int id);
    logic [26:0] line;
    line = load_address[id][31:5];
    return line_failed_cycle.exists(line) && line_failed_cycle[line] + FILL_MARGIN >= load_accept_cycle[id];
  endfunction

  function automatic void check_response();
    int id;
    int latency;
    int mode;
    bit hit;
    logic [63:0] expected;
    if (core_rsp_valid !== 1'b1 || !rst_n) return;
    id = core_rsp_id;
    responses++;
    if (!model.load_outstanding(id)) begin
      fail($sformatf("response with id %0d, which has no load outstanding", id));
      return;
    end
    latency = int'(cycle - load_accept_cycle[id]);
    hit = classify_hit(id);
    if (hit || load_must_hit[id]) begin
      hits_checked++;
      if (latency > max_hit_latency) max_hit_latency = latency;
      if (latency != HIT_LATENCY)
        fail($sformatf("load id %0d of %h found its line resident but answered after %0d cycles", id,
                       load_address[id], latency));
    end
    if (window_active && latency == HIT_LATENCY) window_hits++;
    if (load_must_miss[id] && hit)
      fail($sformatf("load id %0d of %h hit a line that must be invalid", id, load_address[id]));
    load_response_cycle[id] = cycle;
    load_response_data[id] = core_rsp_rdata;
    mode = load_error_mode[id];
    if (mode == ERROR_NEVER && error_allowed) mode = ERROR_MAYBE;
    if (core_rsp_error === 1'b1) error_responses++;
    if (core_rsp_error === 1'b1 && !failed_fill_error(id)) begin
      repeat_responses++;
      registers.repeat_error();
    end
    if (core_rsp_error === 1'b1 && mode == ERROR_NEVER)
      fail($sformatf("load id %0d of %h answered with an error", id, load_address[id]));
    if (core_rsp_error !== 1'b1 && mode == ERROR_ALWAYS)
      fail($sformatf("load id %0d of %h answered without the expected error", id, load_address[id]));
    if (core_rsp_error !== 1'b1 && !model.check_load(id, core_rsp_rdata, expected))
      fail($sformatf("load id %0d of %h returned %h, expected %h", id, load_address[id], core_rsp_rdata, expected));
    model.release_load(id, cycle);
  endfunction

  // core request driver
  function automatic int pick_load_id(int wanted);
    int start;
    if (wanted >= 0) return model.load_outstanding(wanted) ? -1 : wanted;
    start = next_random(8);
    for (int k = 0; k < 8; k++) begin
      if (!model.load_outstanding((start + k) % 8)) return (start + k) % 8;
    end
    return -1;
  endfunction

  function automatic void drive_request();
    if (core_req_valid === 1'b1 && core_req_ready === 1'b1 && rst_n) begin
      accept_request();
      presenting = 0;
      idle_cycles = 0;
    end else if (!presenting) begin
      idle_cycles++;
    end
    if (!presenting && request_queue.size() > 0 && idle_cycles >= request_queue[0].gap) begin
      core_request request;
      int id;
      request = request_queue[0];
      id = pick_load_id(request.write ? -1 : request.id);
      if (request.write && id < 0) id = next_random(8);
      if (id >= 0) begin
        void'(request_queue.pop_front());
        request.id = id;
        current = request;
        presenting = 1;
        core_req_write <= request.write;
        core_req_id <= 3'(id);
        core_req_addr <= request.address;
        core_req_be <= request.write ? request.be : 8'(next_random(256));
        core_req_wdata <= request.write ? request.data : random_word();
      end
    end
    core_req_valid <= presenting;
  endfunction

  function automatic void accept_request();
    logic [28:0] index;
    if (first_accept_after_reset < 0) first_accept_after_reset = edges_since_release;
    index = current.address[31:3];
    if (current.write) begin
      bit may_refuse;
      may_refuse = l2.write_error_armed && l2.write_error_index == index && !refusal_marked;
      if (may_refuse) refusal_marked = 1;
      model.accept_store(index, current.be, current.data, may_refuse);
      accepted_stores++;
      last_store_cycle = cycle;
      if (model.unretired_stores() > STORE_ENTRIES)
        fail($sformatf("%0d stores taken and not retired, more than the buffer holds", model.unretired_stores()));
      return;
    end
    if (model.load_outstanding(current.id)) fail($sformatf("bench used load id %0d twice", current.id));
    model.accept_load(current.id, index, cycle);
    load_error_mode[current.id] = current.error_mode;
    load_must_hit[current.id] = current.must_hit;
    load_must_miss[current.id] = current.must_miss;
    load_accept_cycle[current.id] = cycle;
    load_address[current.id] = current.address;
    load_fills_at_accept[current.id] = fills_done(current.address);
    load_fill_limit_hit[current.id] = 0;
    accepted_loads++;
    if (window_active) begin
      if (window_loads == 0) begin
        window_start_cycle = cycle;
        window_start_ns = $realtime;
      end
      window_loads++;
      window_end_cycle = cycle;
      window_end_ns = $realtime;
    end
  endfunction

  // register port monitor
  always @(posedge reg_clk) begin
    if (register_monitor_armed && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high in register reset");
    if (register_monitor_armed && reg_rst_n) begin
      if ($isunknown(reg_ack)) fail("unknown reg_ack");
      if (previous_reg_ack && previous_reg_req && reg_ack !== 1'b1) fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && !previous_reg_ack && !previous_reg_req) fail("reg_ack rose without a request");
    end
    previous_reg_ack = reg_ack === 1'b1;
    previous_reg_req = reg_req;
  end

  // reg_clk edges and the rise of reg_req, to place a command in a chosen clk cycle
  always @(posedge reg_clk) begin
    if (reg_edge_ns > 0.0) reg_period_seen = $realtime - reg_edge_ns;
    reg_edge_ns = $realtime;
  end

  always @(posedge reg_req) begin
    reg_req_rise_ns = $realtime;
    registers.transfer_start();
  end

  // The master shares reg_rst_n unless a test keeps the request through the reset.
  always @(negedge reg_rst_n) begin
    reset_count++;
    if (master_follows_reset) reg_req = 1'b0;
    register_reset_seen = 1;
    previous_reg_ack = 1'b0;
    previous_reg_req = 1'b0;
    #0.1;
    if (register_monitor_armed && reg_ack !== 1'b0) fail("reg_ack not low right after reg_rst_n fell");
  end

  // request queue
  task automatic push_load(logic [31:0] address, int id = -1, int error_mode = ERROR_NEVER, bit must_hit = 0,
                           bit must_miss = 0, int gap = 0);
    core_request request;
    request.write = 0;
    request.id = id;
    request.address = {address[31:3], 3'(next_random(8))};
    request.be = '0;
    request.data = '0;
    request.gap = gap + pending_gap;
    request.error_mode = error_mode;
    request.must_hit = must_hit;
    request.must_miss = must_miss;
    pending_gap = 0;
    request_queue.push_back(request);
  endtask

  task automatic push_store(logic [31:0] address, logic [7:0] be, logic [63:0] data, int gap = 0);
    core_request request;
    request.write = 1;
    request.id = 0;
    request.address = {address[31:3], 3'(next_random(8))};
    request.be = be;
    request.data = data;
    request.gap = gap + pending_gap;
    request.error_mode = ERROR_NEVER;
    request.must_hit = 0;
    request.must_miss = 0;
    pending_gap = 0;
    request_queue.push_back(request);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue();
    while (request_queue.size() > 0 || presenting) @(posedge clk);
  endtask

  function automatic bit loads_pending();
    return request_queue.size() > 0 || presenting || model.outstanding_loads() > 0;
  endfunction

  task automatic wait_loads();
    wait_queue();
    while (model.outstanding_loads() > 0) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_loads();
    while (!model.stores_drained()) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic load_now(logic [31:0] address, int error_mode = ERROR_NEVER, bit must_hit = 0, bit must_miss = 0);
    push_load(address, -1, error_mode, must_hit, must_miss);
    wait_loads();
  endtask

  task automatic store_now(logic [31:0] address, logic [7:0] be, logic [63:0] data);
    push_store(address, be, data);
    wait_idle();
  endtask

  task automatic preload_line(logic [31:0] line);
    for (int k = 0; k < 4; k++) begin
      logic [63:0] word;
      word = random_word();
      l2.memory[{line[31:5], 2'(k)}] = word;
      model.set_image({line[31:5], 2'(k)}, word);
    end
  endtask

  task automatic check_memory(string what);
    model.prune(cycle + 1000);
    if (model.stores.size() != 0) fail($sformatf("%s: %0d stores never completed", what, model.stores.size()));
    foreach (l2.memory[i]) begin
      if (l2.memory[i] !== model.base_word(i))
        fail($sformatf("%s: L2 holds %h at %h, expected %h", what, l2.memory[i], {i, 3'b000}, model.base_word(i)));
    end
    foreach (model.image[i]) begin
      if (model.image[i] !== l2.read_word(i))
        fail($sformatf("%s: L2 holds %h at %h, expected %h", what, l2.read_word(i), {i, 3'b000}, model.image[i]));
    end
  endtask

  // resets at their minimum length, asserted and released away from the clock edges
  function automatic void release_core_reset();
    edges_since_release = 0;
    first_accept_after_reset = -1;
    rst_n = 1'b1;
  endfunction

  task automatic reset_core(int cycles = CORE_RESET_CYCLES, bit push_first = 0, logic [31:0] first_address = '0);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    if (push_first) push_load(first_address);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    release_core_reset();
  endtask

  task automatic reset_register(int cycles = REGISTER_RESET_CYCLES);
    @(negedge reg_clk);
    #(REG_CLK_PERIOD_NS / 4.0);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    #(REG_CLK_PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_both(bit push_first = 0, logic [31:0] first_address = '0);
    @(negedge reg_clk);
    #(REG_CLK_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (push_first) push_load(first_address);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        #(period_ns / 4.0);
        release_core_reset();
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        #(REG_CLK_PERIOD_NS / 4.0);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Outputs are judged only after two edges of each clock in reset, since a random start state
  // may hold a synchronized reset that is already low and so acts at the first edge.
  task automatic start_bench();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    monitor_armed = 1;
    register_monitor_armed = 1;
    repeat (2) @(posedge clk);
    reset_both();
    wait_cycles(READY_LATEST_EDGE + 2);
  endtask

  task automatic check_first_access(string what);
    int waited;
    waited = 0;
    while (first_accept_after_reset < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (first_accept_after_reset < 0) fail($sformatf("no request taken after %s", what));
    else if (first_accept_after_reset > READY_LATEST_EDGE + 1)
      fail($sformatf("first request after %s taken at edge %0d after release", what, first_accept_after_reset));
  endtask

  // register port
  task automatic reg_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit done);
    int waited;
    int resets_before;
    bit timed;
    done = 0;
    rdata = '0;
    do @(posedge reg_clk); while (register_busy || !reg_rst_n);
    register_busy = 1;
    register_reset_seen = 0;
    resets_before = reset_count;
    timed = register_clean_count == reset_count && !(write && address == REG_CONTROL && data[0]);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(reg_ack === 1'b1 && reg_req === 1'b1 && reg_rst_n) && !(register_reset_seen && master_follows_reset) &&
               waited < REGISTER_TIMEOUT);
    if (register_reset_seen && master_follows_reset) begin
      registers.transfer_cut(write, address, data);
      register_busy = 0;
      return;
    end
    if (waited >= REGISTER_TIMEOUT) begin
      fail($sformatf("register transfer to %h got no acknowledge", address));
      reg_req <= 1'b0;
      register_busy = 0;
      return;
    end
    if (timed && reset_count == resets_before && waited > REGISTER_ACK_LIMIT)
      fail($sformatf("register transfer to %h acknowledged after %0d reg_clk cycles", address, waited));
    rdata = reg_rdata;
    done = 1;
    register_transfers++;
    registers.transfer_done(write, address, data, rdata);
    reg_req <= 1'b0;
    resets_before = reset_count;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack === 1'b1 && reset_count == resets_before && waited < REGISTER_TIMEOUT);
    if (waited >= REGISTER_TIMEOUT) fail("reg_ack stayed high after reg_req fell");
    register_clean_count = reset_count;
    register_busy = 0;
  endtask

  task automatic reg_write_now(logic [5:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1, address, data, rdata, done);
  endtask

  task automatic reg_read_now(logic [5:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, '0, value, done);
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    bit done;
    reg_access(0, address, '0, value, done);
    if (done && (value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // the model is read after the transfer, because an error response during a STATUS read may
  // or may not be seen by it
  task automatic reg_expect_model(logic [5:0] address, string what);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    bit done;
    reg_access(0, address, '0, value, done);
    registers.expected_read(address, expected, mask);
    if (address == REG_STATUS && registers.last_raced) mask = mask & ~STATUS_REPEAT;
    if (done && (value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic status_expect(logic [31:0] fields, logic [31:0] fields_mask, string what);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    bit done;
    reg_access(0, REG_STATUS, '0, value, done);
    registers.expected_status(fields, fields_mask, expected, mask);
    if (registers.last_raced) mask = mask & ~STATUS_REPEAT;
    if (done && (value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, REG_STATUS, value, expected, mask));
  endtask

  function automatic logic [31:0] inject_data(int lane, bit sticky);
    return 32'h1 | (32'(sticky) << 2) | (32'(lane) << 3);
  endfunction

  function automatic logic [31:0] inject_tag(int bit_index, bit sticky);
    return 32'h2 | (32'(sticky) << 2) | (32'(bit_index) << 8);
  endfunction

  task automatic expect_counters(string what);
    reg_expect(REG_COUNT_TAG, 32'(count_tag), '1, {what, ": tag count"});
    reg_expect(REG_COUNT_DATA, 32'(count_data), '1, {what, ": data count"});
    reg_expect(REG_COUNT_REPEAT, 32'(count_repeat), '1, {what, ": repeat count"});
    reg_expect(REG_COUNT_READ, 32'(count_read), '1, {what, ": read error count"});
    reg_expect(REG_COUNT_WRITE, 32'(count_write), '1, {what, ": write error count"});
  endtask

  task automatic find_log(int kind, int set, output int entry, output logic [31:0] value);
    entry = -1;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word;
      reg_read_now(REG_LOG + 6'(i), word);
      if (word[31] && int'(word[18:16]) == kind && int'(word[6:0]) == set && entry < 0) begin
        entry = i;
        value = word;
      end
    end
  endtask

  task automatic expect_log(int kind, int set, int count, bit repeated, string what);
    int entry;
    logic [31:0] value;
    find_log(kind, set, entry, value);
    if (entry < 0) begin
      fail($sformatf("%s: no log entry of kind %0d for set %0d", what, kind, set));
      return;
    end
    if (int'(value[27:24]) != count) fail($sformatf("%s: log entry %h counts %0d, expected %0d", what, value, value[27:24], count));
    if (value[30] !== repeated) fail($sformatf("%s: log entry %h repeated bit is not %0d", what, value, repeated));
    if ((value & ~LOG_MASK) !== 0) fail($sformatf("%s: log entry %h has unlisted bits set", what, value));
    if (kind != KIND_WRITE && value[12] !== 1'b1) fail($sformatf("%s: log entry %h has no way", what, value));
  endtask

  task automatic invalidate_all();
    reg_write_now(REG_CONTROL, 32'h1);
  endtask

  // random traffic over traffic_lines
  task automatic random_traffic(int count, int store_percent, int max_gap);
    traffic_running = 1;
    for (int n = 0; n < count; n++) begin
      logic [31:0] address;
      int gap;
      while (request_queue.size() > 2) @(posedge clk);
      address = traffic_lines[next_random(traffic_lines.size())] + 32'(8 * next_random(4));
      gap = chance(70) ? 0 : next_random(max_gap + 1);
      if (chance(store_percent)) push_store(address, random_be(), random_word(), gap);
      else push_load(address, -1, ERROR_NEVER, 0, 0, gap);
    end
    traffic_running = 0;
  endtask

  // SCRATCH checks and invalidates beside the traffic; a check spanning a reset is not judged.
  task automatic register_traffic(int invalidate_percent);
    register_traffic_processes++;
    while (traffic_running) begin
      logic [31:0] value;
      logic [31:0] readback;
      int resets_before;
      repeat (10 + next_random(40)) @(posedge reg_clk);
      if (!traffic_running) break;
      if (chance(invalidate_percent)) begin
        invalidate_all();
      end else begin
        value = random_word()[31:0];
        resets_before = reset_count;
        reg_write_now(REG_SCRATCH, value);
        reg_read_now(REG_SCRATCH, readback);
        if (reset_count == resets_before && readback !== value)
          fail($sformatf("SCRATCH reads %h after writing %h", readback, value));
        reg_expect(REG_ID, ID_VALUE, '1, "ID beside traffic");
      end
    end
    register_traffic_processes--;
  endtask

  task automatic wait_register_traffic();
    while (register_traffic_processes > 0 || register_busy) @(posedge clk);
  endtask

  task automatic finish_bench();
    finishing = 1;
    $display("FIGURE load_hit_latency_cycles %0d", max_hit_latency);
    $display("summary: %0d loads, %0d stores, %0d responses (%0d with error), %0d hits checked, %0d fills, %0d writes, %0d register transfers, %0d cycles",
             accepted_loads, accepted_stores, responses, error_responses, hits_checked, reads_done, writes_done,
             register_transfers, cycle);
    if (hits_checked == 0) fail("no load hit was seen");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", failures);
    end
    $finish;
  endtask

  // back-to-back load hits over one resident line in every set
  task automatic test_workload();
    logic [31:0] lines [$];
    longint reads_before;
    int length;
    real hits_per_cycle;
    length = 2048;
    start_bench();
    for (int set = 0; set < 128; set++) begin
      logic [31:0] line;
      line = line_address(set, 32'h3A000 + 32'h111 * set);
      preload_line(line);
      lines.push_back(line);
    end

    // warm-up
    foreach (lines[i]) push_load(lines[i] + 32'(8 * next_random(4)));
    wait_loads();
    wait_cycles(8);
    reads_before = reads_done;

    // window
    window_active = 1;
    for (int n = 0; n < length; n++) push_load(lines[next_random(lines.size())] + 32'(8 * next_random(4)), -1, ERROR_NEVER, 1);
    wait_loads();
    window_active = 0;

    hits_per_cycle = real'(window_hits) / real'(window_end_cycle - window_start_cycle + 1);
    if (window_loads != length) fail($sformatf("window took %0d loads of %0d", window_loads, length));
    if (window_ready_low != 0) fail($sformatf("core_req_ready low in %0d cycles of the window", window_ready_low));
    if (reads_done != reads_before) fail($sformatf("%0d fills during the window", reads_done - reads_before));
    if (window_hits != window_end_cycle - window_start_cycle + 1) fail("fewer load hits than cycles in the window");
    $display("FIGURE load_hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE workload_start_ns %0.3f", window_start_ns + 2.0 * period_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns + 2.0 * period_ns);
  endtask

  // random loads and stores on a few crowded sets
  task automatic test_random();
    int sets [3];
    int invalidate_percent;
    start_bench();
    for (int i = 0; i < 3; i++) sets[i] = next_random(128);
    for (int i = 0; i < 3; i++) begin
      for (int tag = 0; tag < 6; tag++) traffic_lines.push_back(line_address(sets[i], 32'h100 + 32'h40 * tag + i));
    end
    for (int i = 0; i < 4; i++) traffic_lines.push_back(line_address(next_random(128), 32'h7000 + i));
    invalidate_percent = seed % 2 == 0 ? 25 : 5;

    // mild bus
    l2.read_latency = 2;
    l2.read_jitter = 20;
    l2.write_latency = 1;
    l2.write_jitter = 20;
    l2.ar_stall_percent = 15;
    l2.aw_stall_percent = 15;
    l2.w_stall_percent = 15;
    l2.r_gap_percent = 10;
    l2.b_gap_percent = 10;
    l2.late_write_percent = 50;
    l2.interleave = 1;
    traffic_running = 1;
    fork
      register_traffic(invalidate_percent);
    join_none
    random_traffic(2500, 40, 3);
    wait_idle();
    wait_register_traffic();
    check_memory("random, mild bus");

    // slow, congested bus
    l2.read_latency = 10;
    l2.read_jitter = 40;
    l2.write_latency = 5;
    l2.write_jitter = 40;
    l2.ar_stall_percent = 50;
    l2.aw_stall_percent = 50;
    l2.w_stall_percent = 50;
    l2.r_gap_percent = 40;
    l2.b_gap_percent = 40;
    traffic_running = 1;
    fork
      register_traffic(invalidate_percent);
    join_none
    random_traffic(2000, 55, 2);
    wait_idle();
    wait_register_traffic();
    check_memory("random, congested bus");
  endtask

  // replacement
  function automatic logic [1:0] tree_victim(logic [2:0] tree);
    return tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  endfunction

  function automatic logic [2:0] tree_touch(logic [2:0] tree, logic [1:0] way);
    logic [2:0] next;
    next = tree;
    next[0] = ~way[1];
    if (way[1]) next[2] = ~way[0];
    else next[1] = ~way[0];
    return next;
  endfunction

  function automatic bit set_busy(int set);
    if (presenting && current.address[11:5] == 7'(set)) return 1;
    for (int id = 0; id < 8; id++) begin
      if (model.load_outstanding(id) && load_address[id][11:5] == 7'(set)) return 1;
    end
    return 0;
  endfunction

  // Every set runs one load sequence that fills all four ways and then tells every single bit
  // error of the tree apart. A step is issued in all sets before the next one, so the loads of
  // one set never overlap and the tree of the specification predicts each hit and miss.
  task automatic replacement_order();
    int         order [12];
    int         resident [128][4];
    logic [2:0] tree [128];
    order = '{0, 1, 2, 3, 0, 3, 4, 1, 2, 0, 2, 1};
    reset_core();
    wait_cycles(READY_LATEST_EDGE + 2);
    for (int set = 0; set < 128; set++) begin
      tree[set] = 3'b000;
      for (int way = 0; way < 4; way++) resident[set][way] = -1;
    end

    foreach (order[step]) begin
      for (int set = 0; set < 128; set++) begin
        logic [31:0] line;
        int way;
        line = line_address(set, 32'h5100 + order[step]);
        way = -1;
        for (int w = 0; w < 4; w++) begin
          if (resident[set][w] == order[step]) way = w;
        end
        while (request_queue.size() > 2 || set_busy(set)) @(posedge clk);
        if (way >= 0) begin
          push_load(line + 32'(8 * next_random(4)), -1, ERROR_NEVER, 1, 0);
        end else begin
          for (int w = 3; w >= 0; w--) begin
            if (resident[set][w] < 0) way = w;
          end
          if (way < 0) way = int'(tree_victim(tree[set]));
          resident[set][way] = order[step];
          push_load(line + 32'(8 * next_random(4)), -1, ERROR_NEVER, 0, 1);
        end
        tree[set] = tree_touch(tree[set], 2'(way));
      end
    end
    wait_loads();
  endtask

  // a store to the victim's line one to four cycles behind the evicting miss
  task automatic review_victim_store();
    logic [31:0] lines [4];
    logic [31:0] miss_line;
    int victim;
    int set;
    set = 21;
    for (int i = 0; i < 4; i++) lines[i] = line_address(set, 32'h40 + i);
    miss_line = line_address(set, 32'h80);

    // find the victim of the same sequence
    reset_core();
    wait_cycles(READY_LATEST_EDGE + 2);
    for (int i = 0; i < 4; i++) load_now(lines[i]);
    load_now(miss_line);
    victim = -1;
    for (int i = 0; i < 4 && victim < 0; i++) begin
      int reads_before;
      reads_before = ar_count(lines[i]);
      load_now(lines[i]);
      if (ar_count(lines[i]) != reads_before) victim = i;
    end
    if (victim < 0) begin
      fail("victim store: no line of the full set was evicted");
      return;
    end

    for (int distance = 1; distance <= 4; distance++) begin
      reset_core();
      wait_cycles(READY_LATEST_EDGE + 2);
      for (int i = 0; i < 4; i++) load_now(lines[i]);
      push_load(miss_line);
      push_store(lines[victim] + 8, 8'h3C, random_word(), distance - 1);
      wait_idle();
      for (int k = 0; k < 4; k++) load_now(miss_line + 32'(8 * k));
      for (int k = 0; k < 4; k++) load_now(lines[victim] + 32'(8 * k));
    end
  endtask

  // store then load to an absent line, zero to three cycles apart
  task automatic review_store_then_load();
    for (int gap = 0; gap < 4; gap++) begin
      logic [31:0] line;
      line = line_address(30 + gap, 32'h200 + gap);
      push_store(line + 32'(8 * gap), 8'h3C, random_word());
      push_load(line + 32'(8 * gap), -1, ERROR_NEVER, 0, 0, gap);
      push_load(line + 32'(8 * ((gap + 1) % 4)));
      wait_idle();
      load_now(line + 32'(8 * gap), ERROR_NEVER, 1);
    end

    // same, with the line's fill already pending
    l2.read_latency = 30;
    for (int gap = 0; gap < 4; gap++) begin
      logic [31:0] line;
      line = line_address(34 + gap, 32'h210 + gap);
      push_load(line);
      push_store(line + 8, 8'hF0, random_word(), gap);
      push_load(line + 8, -1, ERROR_NEVER, 0, 0, gap);
      push_store(line + 8, 8'h0F, random_word());
      push_load(line + 8);
      wait_idle();
    end
    l2.read_latency = 6;
  endtask

  // hits under secondary misses and under misses without a fill buffer
  task automatic review_hits_under_misses();
    logic [31:0] resident [4];
    for (int i = 0; i < 4; i++) begin
      resident[i] = line_address(40 + i, 32'h300 + i);
      load_now(resident[i]);
    end
    l2.read_latency = 40;
    push_load(line_address(44, 32'h310));
    push_load(line_address(44, 32'h310) + 8);
    push_load(resident[0], -1, ERROR_NEVER, 1);
    push_load(resident[1] + 8, -1, ERROR_NEVER, 1);
    for (int i = 1; i < 5; i++) begin
      push_load(line_address(44 + i, 32'h320 + i));
      push_load(resident[i % 4] + 16, -1, ERROR_NEVER, 1);
    end
    for (int n = 0; n < 120; n++) push_load(resident[n % 4] + 32'(8 * (n % 4)), -1, ERROR_NEVER, 1);
    wait_loads();
    l2.read_latency = 6;

    // fills ending while hits stream in
    for (int i = 0; i < 4; i++) push_load(line_address(50 + i, 32'h330 + i));
    for (int n = 0; n < 80; n++) push_load(resident[n % 4] + 32'(8 * (n % 4)), -1, ERROR_NEVER, 1);
    wait_loads();

    // A store that hits needs an array slot, which a stream of hits never leaves free, so it
    // must be forced out.
    wait_idle();
    push_store(resident[2] + 8, 8'h0F, random_word());
    for (int n = 0; n < 200; n++) push_load(resident[n % 4] + 32'(8 * (n % 4)));
    wait_queue();
    if (last_write_cycle < last_store_cycle || last_write_cycle - last_store_cycle > FORCED_DRAIN_LIMIT)
      fail($sformatf("store to a resident line not sent within %0d cycles under a stream of hits", FORCED_DRAIN_LIMIT));
    wait_idle();
    load_now(resident[2] + 8, ERROR_NEVER, 1);
  endtask

  // tag parity error in another way than the hit way
  task automatic tag_error_other_way(int set);
    logic [31:0] resident;
    logic [31:0] first;
    logic [31:0] second;
    int resident_reads;
    resident = line_address(set, 32'h71);
    first = line_address(set, 32'h72);
    second = line_address(set, 32'h73);
    load_now(resident);
    resident_reads = ar_count(resident);
    reg_write_now(REG_INJECT, inject_tag(2, 0));
    push_load(first);
    push_load(second);
    push_store(resident + 8, 8'h0F, random_word());
    for (int n = 0; n < 60; n++) begin
      push_load(resident + 32'(8 * (n % 4)));
      if (n % 8 == 3) push_store(resident + 16, 8'(1 << (n % 8)), random_word());
    end
    wait_idle();
    load_now(resident + 8);
    load_now(resident + 16);
    load_now(second);
    load_now(first);
    if (ar_count(resident) != resident_reads) fail("tag error in another way: the resident line was read again");
    if (ar_count(second) != 1) fail("tag error in another way: the clean line was read twice");
    count_tag++;
    expect_counters("tag error in another way");
    expect_log(KIND_TAG, set, 1, 0, "tag error in another way");
  endtask

  // rst_n with a write address taken and its data not, and a read in flight
  task automatic review_axi_reset();
    logic [31:0] cut_store;
    logic [31:0] new_store;
    logic [31:0] read_line;
    logic [63:0] old_word;
    int waited;
    cut_store = line_address(60, 32'h400) + 8;
    new_store = line_address(61, 32'h401) + 16;
    read_line = line_address(62, 32'h402);
    old_word = l2.read_word(cut_store[31:3]);

    l2.hold_w = 1;
    push_store(cut_store, 8'hFF, random_word());
    waited = 0;
    while (l2.aw_queue.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (l2.aw_queue.size() == 0) fail("axi reset: write address never taken");
    l2.hold_r = 1;
    push_load(read_line);
    waited = 0;
    while (l2.bursts.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (l2.bursts.size() == 0) fail("axi reset: read address never taken");

    reset_core(CORE_RESET_CYCLES, 1, read_line);
    l2.hold_w = 0;
    l2.hold_r = 0;
    check_first_access("rst_n with axi transfers in flight");
    push_store(new_store, 8'h5A, random_word());
    push_load(new_store);
    push_load(read_line + 24);
    wait_idle();
    if (l2.read_word(cut_store[31:3]) !== old_word) fail("axi reset: the cut write reached L2");
    check_memory("axi reset");
  endtask

  // Invalidate-all meets a pending fill, a held store and a stream of new misses. The pending
  // fill is held in L2 at first, so that the misses behind the command can be seen to start no
  // read.
  task automatic review_invalidate_pending_fill();
    logic [31:0] resident [3];
    logic [31:0] pending;
    bit invalidate_done;
    int misses;
    longint reads_held;
    for (int i = 0; i < 3; i++) begin
      resident[i] = line_address(70 + i, 32'h500 + i);
      load_now(resident[i]);
    end
    pending = line_address(73, 32'h510);
    l2.hold_r = 1;
    push_load(pending);
    push_store(pending + 8, 8'hFF, random_word());
    wait_queue();
    invalidate_done = 0;
    fork
      begin
        invalidate_all();
        invalidate_done = 1;
      end
    join_none
    wait_cycles(20);
    reads_held = l2.reads_accepted;
    for (int i = 0; i < 6; i++) push_load(line_address(74 + i, 32'h520 + i), -1, ERROR_NEVER, 0, 0, 2);
    wait_cycles(150);
    if (l2.reads_accepted != reads_held) fail("a fill started while invalidate-all was in progress");
    if (invalidate_done) fail("invalidate-all acknowledged before its pending fill was installed");
    l2.hold_r = 0;
    l2.read_latency = 30;
    misses = 6;
    while (!invalidate_done && misses < 200) begin
      push_load(line_address(74 + misses % 40, 32'h520 + misses), -1, ERROR_NEVER, 0, 0, 3);
      push_load(pending + 8);
      misses++;
      while (request_queue.size() > 1 && !invalidate_done) @(posedge clk);
    end
    if (!invalidate_done) begin
      while (!invalidate_done) @(posedge clk);
      fail("invalidate-all not acknowledged while new misses kept coming");
    end
    wait_idle();
    l2.read_latency = 6;
    for (int i = 0; i < 3; i++) load_now(resident[i] + 8, ERROR_NEVER, 0, 1);
    load_now(pending + 8);
    load_now(pending + 8, ERROR_NEVER, 1);
  endtask

  // A store that hit before an invalidate-all waits behind a held store. Its way is then given
  // to a new line, and the write channel is stalled until that line is installed, so a stale
  // hit way would write the store's bytes into the new line.
  task automatic invalidate_clears_hit_way(int set);
    logic [31:0] resident;
    logic [31:0] pending;
    logic [31:0] newcomer;
    bit invalidate_done;
    resident = line_address(set, 32'hE10);
    pending = line_address(set + 1, 32'hE11);
    newcomer = line_address(set, 32'hE12);
    load_now(resident);
    l2.hold_r = 1;
    push_load(pending);
    push_store(pending + 8, 8'hFF, random_word());
    push_store(resident + 8, 8'hFF, random_word());
    wait_queue();
    invalidate_done = 0;
    fork
      begin
        invalidate_all();
        invalidate_done = 1;
      end
    join_none
    wait_cycles(20);
    l2.hold_aw = 1;
    l2.hold_r = 0;
    while (!invalidate_done) @(posedge clk);
    load_now(newcomer + 8);
    l2.hold_aw = 0;
    wait_idle();
    load_now(newcomer + 8);
    load_now(resident + 8);
  endtask

  // write error on a store that hits, then loads of its bytes
  task automatic write_error_on_hit(int set);
    logic [31:0] line;
    line = line_address(set, 32'h600);
    load_now(line);
    l2.write_error_index = (line + 8) >> 3;
    l2.write_error_armed = 1;
    push_store(line + 8, 8'h0F, random_word());
    push_load(line + 8);
    push_load(line + 8, -1, ERROR_NEVER, 0, 0, 3);
    wait_idle();
    wait_cycles(2);
    load_now(line + 8);
    load_now(line + 8, ERROR_NEVER, 1);
    count_write++;
  endtask

  // a miss parked without a fill buffer and a younger store to its line
  task automatic parked_miss_younger_store();
    logic [31:0] target;
    target = line_address(80, 32'h700);
    l2.memory[target[31:3]] = 64'h0;
    model.set_image(target[31:3], 64'h0);
    l2.read_latency = 50;
    for (int i = 0; i < 4; i++) push_load(line_address(81 + i, 32'h710 + i));
    push_load(target);
    push_store(target, 8'hFF, 64'h1);
    push_load(target);
    wait_idle();

    // the same while an invalidate-all holds the misses
    target = line_address(85, 32'h720);
    push_load(line_address(86, 32'h721));
    wait_queue();
    fork
      invalidate_all();
    join_none
    wait_cycles(20);
    push_load(target);
    push_store(target, 8'hFF, random_word());
    push_load(target);
    wait_idle();
    while (register_busy) @(posedge clk);
    l2.read_latency = 6;
  endtask

  // Two loads of one line wait without a fill buffer, with a store to the line between them.
  // The store must stay held, and the fill that the first replay allocates must take the other
  // load along, or the older load would read the store's bytes.
  task automatic parked_loads_around_store(int older, int younger, int set);
    logic [31:0] target;
    logic [31:0] held [4];
    int ids [$];
    int waited;
    target = line_address(set, 32'h740 + older);
    for (int id = 0; id < 8; id++) begin
      if (id != older && id != younger) ids.push_back(id);
    end
    for (int i = 0; i < 4; i++) begin
      held[i] = line_address(set + 1 + i, 32'h750 + i);
      l2.held_lines[held[i][31:5]] = 1;
      push_load(held[i], ids[i]);
    end
    waited = 0;
    while (l2.bursts.size() < 4 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    push_load(target + 8, older);
    push_store(target + 8, 8'hFF, random_word());
    push_load(target + 8, younger);
    wait_queue();
    wait_cycles(10);
    l2.held_lines.delete(held[0][31:5]);
    wait_cycles(40);
    l2.held_lines.delete();
    wait_idle();
  endtask

  // All eight load IDs stay busy with misses to distinct lines, and each freed ID is used again
  // at once, so that four loads always wait without a fill buffer while new misses keep coming.
  task automatic parked_load_stream();
    longint stop_cycle;
    int issued;
    int longest;
    int longest_id;
    int bound;
    logic [31:0] longest_address;
    longint longest_accept;
    wait_idle();
    l2.read_latency = 1;
    l2.read_jitter = 2;
    stop_cycle = cycle + PARKED_STREAM_CYCLES;
    issued = 0;
    longest = 0;
    longest_id = 0;
    longest_address = '0;
    longest_accept = 0;
    longest_read = 0;
    while (cycle < stop_cycle || loads_pending()) begin
      if (cycle < stop_cycle && request_queue.size() == 0) begin
        push_load(line_address(issued % 128, 32'h6000 + issued / 128));
        issued++;
      end
      @(posedge clk);
      for (int id = 0; id < 8; id++) begin
        int waiting;
        if (!model.load_outstanding(id)) continue;
        waiting = int'(cycle - load_accept_cycle[id]);
        if (waiting > longest) begin
          longest = waiting;
          longest_id = id;
          longest_address = load_address[id];
          longest_accept = load_accept_cycle[id];
        end
      end
    end
    l2.read_latency = 6;
    l2.read_jitter = 0;
    bound = PARKED_LOAD_READS * longest_read + PARKED_LOAD_CYCLES;
    $display("parked load stream: %0d loads, longest wait %0d cycles, longest read %0d cycles, bound %0d cycles",
             issued, longest, longest_read, bound);
    if (longest > bound)
      fail($sformatf("parked load stream: load id %0d of %h taken in cycle %0d waited %0d cycles, more than %0d",
                     longest_id, longest_address, longest_accept, longest, bound));
  endtask

  // Loads 0 to 3 hold the four fill buffers while L2 holds their data. Load 6 parks and is
  // served by the buffer that load 0 frees, then loads 4, 5 and 7 park. Load 1's replay from
  // its fill must not move the turn, so the buffer that it frees goes to load 7, the one after
  // load 6, and the turn then wraps to loads 4 and 5.
  task automatic parked_turn_order();
    logic [31:0] line [8];
    int order [$];
    int waited;
    wait_idle();
    for (int id = 0; id < 8; id++) begin
      line[id] = line_address(40 + id, 32'h780 + id);
      if (id < 4 || id == 6) l2.held_lines[line[id][31:5]] = 1;
    end

    // four fills held
    for (int id = 0; id < 4; id++) push_load(line[id] + 8, id);
    waited = 0;
    while (l2.bursts.size() < 4 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    push_load(line[6] + 8, 6);
    wait_queue();
    wait_cycles(10);

    // load 6 takes the first buffer freed
    l2.held_lines.delete(line[0][31:5]);
    waited = 0;
    while (ar_count(line[6]) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (ar_count(line[6]) == 0) fail("parked turn order: load id 6 got no fill");

    // lower ids park after it
    push_load(line[4] + 8, 4);
    push_load(line[5] + 8, 5);
    push_load(line[7] + 8, 7);
    wait_queue();
    wait_cycles(10);
    l2.held_lines.delete(line[1][31:5]);
    waited = 0;
    while (ar_count(line[5]) == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    l2.held_lines.delete();
    wait_idle();

    order = '{6, 7, 4, 5};
    foreach (order[k]) begin
      if (ar_count(line[order[k]]) != 1) begin
        fail($sformatf("parked turn order: line %h of load id %0d read %0d times", line[order[k]], order[k],
                       ar_count(line[order[k]])));
      end else if (k > 0 && line_ar_cycle[line[order[k]][31:5]] <= line_ar_cycle[line[order[k-1]][31:5]]) begin
        fail($sformatf("parked turn order: load id %0d read its line in cycle %0d, not after load id %0d in cycle %0d",
                       order[k], line_ar_cycle[line[order[k]][31:5]], order[k-1],
                       line_ar_cycle[line[order[k-1]][31:5]]));
      end
    end
  endtask

  // reg_rst_n alone while an invalidate-all waits for a slow fill
  task automatic register_reset_during_invalidate();
    logic [31:0] value;
    reg_write_now(REG_SCRATCH, 32'h1234_5678);
    l2.hold_r = 1;
    push_load(line_address(90, 32'h800));
    wait_queue();
    fork
      invalidate_all();
    join_none
    repeat (12) @(posedge reg_clk);
    reset_register();
    fork
      begin
        repeat (40) @(posedge reg_clk);
        l2.hold_r = 0;
      end
    join_none
    reg_read_now(REG_SCRATCH, value);
    if (value !== 32'h1234_5678) fail($sformatf("read after reg_rst_n during invalidate returned %h", value));

    // a write in the read's place
    l2.hold_r = 1;
    push_load(line_address(91, 32'h801));
    wait_queue();
    fork
      invalidate_all();
    join_none
    repeat (12) @(posedge reg_clk);
    reset_register();
    fork
      begin
        repeat (40) @(posedge reg_clk);
        l2.hold_r = 0;
      end
    join_none
    reg_write_now(REG_SCRATCH, 32'h9ABC_DEF0);
    reg_expect(REG_SCRATCH, 32'h9ABC_DEF0, '1, "write after reg_rst_n during invalidate");
    wait_idle();
  endtask

  // write error while the fill holding the store's bytes writes back
  task automatic write_error_during_fill(int first_set);
    for (int offset = -1; offset <= 8; offset++) begin
      logic [31:0] line;
      int reads_before;
      int writes_before;
      int waited;
      line = line_address(first_set + offset + 1, 32'h900 + offset + 1);
      l2.hold_b = 1;
      l2.write_error_index = line >> 3;
      l2.write_error_armed = 1;
      writes_before = int'(writes_done);
      push_store(line, 8'hFF, random_word());
      waited = 0;
      while (writes_done == writes_before && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      reads_before = int'(reads_done);
      push_load(line);
      push_load(line + 8);
      waited = 0;
      while (reads_done == reads_before && waited < 400) begin
        @(posedge clk);
        waited++;
        if (offset < 0 && ar_count(line) > 0) break;
      end
      if (offset > 0) wait_cycles(offset);
      l2.hold_b = 0;
      wait_idle();
      wait_cycles(2);
      load_now(line);
      count_write++;
    end
  endtask

  task automatic test_review();
    start_bench();
    replacement_order();
    review_victim_store();
    review_store_then_load();
    review_hits_under_misses();
    tag_error_other_way(14);
    review_axi_reset();
    review_invalidate_pending_fill();
    invalidate_clears_hit_way(120);
    write_error_on_hit(95);
    parked_miss_younger_store();
    for (int older = 0; older < 8; older++) parked_loads_around_store(older, (older + 7) % 8, 2 + 5 * older);
    parked_load_stream();
    parked_turn_order();
    stuck_tag(97);
    register_reset_during_invalidate();
    write_error_during_fill(100);
    expect_counters("review");
    check_memory("review");
  endtask

  // parity
  task automatic fill_set(int set, int first_tag);
    for (int i = 0; i < 4; i++) load_now(line_address(set, first_tag + i));
  endtask

  function automatic int set_reads(int set, int first_tag);
    int reads;
    reads = 0;
    for (int i = 0; i < 4; i++) reads += ar_count(line_address(set, first_tag + i));
    return reads;
  endfunction

  task automatic data_error_once(int set);
    logic [31:0] line;
    int reads_before;
    line = line_address(set, 32'h51);
    reg_write_now(REG_INJECT, inject_data(3, 0));
    reg_expect(REG_INJECT, inject_data(3, 0), '1, "data injection armed");
    reads_before = ar_count(line);
    load_now(line + 8);
    load_now(line + 16);
    load_now(line + 24, ERROR_NEVER, 1);
    if (ar_count(line) - reads_before != 2) fail($sformatf("data error once: %0d fills of the line", ar_count(line) - reads_before));
    reg_expect(REG_INJECT, inject_data(3, 0) & ~32'h1, '1, "data injection used");
    count_data++;
    expect_counters("data error once");
    expect_log(KIND_DATA, set, 1, 0, "data error once");
  endtask

  task automatic tag_error_once(int set);
    logic [31:0] line;
    int reads_before;
    line = line_address(set, 32'h52);
    reg_write_now(REG_INJECT, inject_tag(1, 0));
    reads_before = ar_count(line);
    load_now(line);
    load_now(line + 8, ERROR_NEVER, 1);
    if (ar_count(line) - reads_before != 2) fail($sformatf("tag error once: %0d fills of the line", ar_count(line) - reads_before));
    reg_expect(REG_INJECT, inject_tag(1, 0) & ~32'h2, '1, "tag injection used");
    count_tag++;
    expect_counters("tag error once");
    expect_log(KIND_TAG, set, 1, 0, "tag error once");
  endtask

  task automatic data_error_repeated(int set);
    logic [31:0] line;
    int reads;
    line = line_address(set, 32'h53);
    fill_set(set, 32'h60);
    reads = set_reads(set, 32'h60);
    reg_write_now(REG_INJECT, inject_data(6, 1));
    load_now(line + 8, ERROR_ALWAYS);
    reg_expect(REG_INJECT, inject_data(6, 1), '1, "sticky data injection kept");
    reg_write_now(REG_INJECT, 32'h0);
    for (int i = 0; i < 4; i++) load_now(line_address(set, 32'h60 + i));
    if (set_reads(set, 32'h60) - reads != 1)
      fail($sformatf("repeated data error: %0d lines of the set evicted", set_reads(set, 32'h60) - reads));
    load_now(line + 8, ERROR_NEVER, 0, 1);
    count_data += 2;
    count_repeat++;
    expect_counters("repeated data error");
    expect_log(KIND_DATA, set, 2, 1, "repeated data error");
  endtask

  // A sticky tag injection acts as a stuck tag bit, and the load must end with an error. The
  // set is full, so the first fill evicts one line, and the refetch takes the cleared way and
  // evicts no second line.
  task automatic stuck_tag(int set);
    logic [31:0] line;
    int reads;
    line = line_address(set, 32'h54);
    fill_set(set, 32'h64);
    reads = set_reads(set, 32'h64);
    reg_write_now(REG_INJECT, inject_tag(0, 1));
    load_now(line + 16, ERROR_ALWAYS);
    reg_write_now(REG_INJECT, 32'h0);
    for (int i = 0; i < 4; i++) load_now(line_address(set, 32'h64 + i));
    if (set_reads(set, 32'h64) - reads != 1) fail($sformatf("stuck tag: %0d lines of the set evicted", set_reads(set, 32'h64) - reads));
    load_now(line + 16, ERROR_NEVER, 0, 1);
    count_tag += 2;
    count_repeat++;
    expect_counters("stuck tag");
    expect_log(KIND_TAG, set, 2, 1, "stuck tag");
  endtask

  task automatic store_not_injected(int set);
    logic [31:0] line;
    line = line_address(set, 32'h55);
    load_now(line);
    reg_write_now(REG_INJECT, inject_data(1, 0));
    store_now(line + 8, 8'hFF, random_word());
    load_now(line + 8, ERROR_NEVER, 1);
    reg_expect(REG_INJECT, inject_data(1, 0), '1, "injection still armed after a store");
    load_now(line_address(set + 1, 32'h56));
    count_data++;
    expect_counters("store not injected");
  endtask

  // After invalidate-all every way is invalid, so each round fills way 0 and logs the same entry.
  task automatic log_count_saturates(int set);
    logic [31:0] line;
    line = line_address(set, 32'h59);
    for (int round = 0; round < 17; round++) begin
      invalidate_all();
      reg_write_now(REG_INJECT, inject_data(round % 8, 0));
      load_now(line + 32'(8 * (round % 4)));
      count_data++;
    end
    expect_counters("log count saturation");
    expect_log(KIND_DATA, set, 15, 0, "log count saturation");
  endtask

  task automatic log_overflow();
    logic [31:0] value;
    reg_write_now(REG_CONTROL, 32'h6);
    count_tag = 0;
    count_data = 0;
    count_repeat = 0;
    count_read = 0;
    count_write = 0;
    expect_counters("after clearing");
    status_expect(32'h0, STATUS_MASK, "status after clearing");
    for (int i = 0; i < 8; i++) reg_expect(REG_LOG + 6'(i), 32'h0, '1, "log after clearing");

    reg_write_now(REG_INJECT, inject_data(0, 1));
    for (int i = 0; i < 9; i++) load_now(line_address(20 + 3 * i, 32'h57), ERROR_ALWAYS);
    reg_write_now(REG_INJECT, 32'h0);
    count_data = 18;
    count_repeat = 9;
    expect_counters("log overflow");
    status_expect(32'h84, STATUS_MASK, "status with a full log");
    for (int i = 0; i < 8; i++) begin
      reg_read_now(REG_LOG + 6'(i), value);
      if (value !== log_value(1, 1, 2, KIND_DATA, 1, int'(value[9:8]), 20 + 3 * i))
        fail($sformatf("log entry %0d reads %h", i, value));
    end

    // clear one entry, then a new event takes it
    reg_write_now(REG_LOG + 6'd3, 32'hFFFF_FFFF);
    reg_expect(REG_LOG + 6'd3, 32'h0, '1, "cleared log entry");
    status_expect(32'h74, STATUS_MASK, "status after clearing one entry");
    reg_write_now(REG_INJECT, inject_data(2, 0));
    load_now(line_address(61, 32'h58));
    count_data++;
    reg_read_now(REG_LOG + 6'd3, value);
    if (value !== log_value(1, 0, 1, KIND_DATA, 1, int'(value[9:8]), 61))
      fail($sformatf("new event in the freed log entry reads %h", value));
    reg_write_now(REG_CONTROL, 32'h4);
    status_expect(32'h0, STATUS_MASK, "status after clearing the log");
    expect_counters("log cleared, counters kept");
  endtask

  // A load whose refetch is pending after its first parity event replays only when the refetch
  // is installed. Lower fill buffers are held so that the line and its refetch take the chosen
  // buffer, and another line of the set is then installed with a tag error. Replayed early, the
  // load would see that error as its second parity event and end with core_rsp_error.
  task automatic refetch_replay_order(int buffer, int id, int set);
    logic [31:0] blockers [$];
    logic [31:0] line;
    logic [31:0] neighbour;
    int others [$];
    longint reads_before;
    int waited;
    line = line_address(set, 32'h5B00 + 8 * buffer + id);
    neighbour = line_address(set, 32'h5C00 + 8 * buffer + id);
    for (int other = 0; other < 7; other++) begin
      if (other != id) others.push_back(other);
    end
    wait_idle();
    for (int b = 0; b < buffer; b++) begin
      blockers.push_back(line_address(set + 20 + b, 32'h5A00 + 8 * buffer + id));
      l2.held_lines[blockers[b][31:5]] = 1;
      push_load(blockers[b], others[b]);
    end
    reg_write_now(REG_INJECT, inject_data(id, 0));

    reads_before = reads_done;
    push_load(line + 8, id);
    waited = 0;
    while (reads_done == reads_before && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    l2.held_lines[line[31:5]] = 1;
    waited = 0;
    while (ar_count(line) < 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (ar_count(line) < 2) fail("refetch replay order: the line was not fetched again");
    foreach (blockers[b]) l2.held_lines.delete(blockers[b][31:5]);
    for (int b = 0; b < buffer; b++) begin
      while (model.load_outstanding(others[b])) @(posedge clk);
    end

    reg_write_now(REG_INJECT, inject_tag(1, 0));
    push_load(neighbour + 16, 7);
    wait_queue();
    while (model.load_outstanding(7)) @(posedge clk);
    l2.held_lines.delete();
    wait_loads();
    count_data++;
    count_tag++;
    expect_counters("refetch replay order");
    expect_log(KIND_DATA, set, 1, 0, "refetch replay order");
    expect_log(KIND_TAG, set, 1, 0, "refetch replay order");
    reg_write_now(REG_CONTROL, 32'h4);
  endtask

  task automatic clear_errors();
    reg_write_now(REG_CONTROL, 32'h6);
    count_tag = 0;
    count_data = 0;
    count_repeat = 0;
    count_read = 0;
    count_write = 0;
  endtask

  // Only the first lookup after each fill of a stuck line finds the tag error, so the other loads
  // of that fill depend on being charged with it. Joiners with lower ids keep the first loads last
  // in replay order.
  task automatic shared_stuck_tag(string what, int set, int ids [$], int store_after = -1, int store_delay = -1,
                                  int joins = 0);
    logic [31:0] line;
    logic [31:0] value;
    int fills_before;
    int loads;
    int fills;
    int waited;
    int found;
    int fills_start;
    int latency;
    line = line_address(set, 32'h5D);
    preload_line(line);
    wait_idle();
    clear_errors();
    latency = l2.read_latency;
    l2.read_latency = 20;
    fills_before = ar_count(line);
    fills_start = fills_done(line);
    fill_limit_active = 1;
    reg_write_now(REG_INJECT, inject_tag(set % 3, 1));

    loads = 0;
    foreach (ids[k]) begin
      push_load(line + 32'(8 * (k % 4)), ids[k], ERROR_ALWAYS);
      loads++;
      if (k == store_after) push_store(line + 32'(8 * ((k + 1) % 4)), 8'h3C, random_word());
    end
    if (store_delay >= 0) begin
      waited = 0;
      while (fills_done(line) == fills_start && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(store_delay);
      push_store(line + 8, 8'hFF, random_word());
    end

    // joiners take the lowest free ids, so they replay ahead of the loads that wait longer
    for (int round = 0; round < joins; round++) begin
      int seen;
      int id;
      seen = ar_count(line);
      waited = 0;
      while (ar_count(line) == seen && loads_pending() && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (!loads_pending()) break;
      id = -1;
      for (int candidate = 0; candidate < 8 && id < 0; candidate++) begin
        bit queued;
        queued = 0;
        foreach (request_queue[q]) queued |= !request_queue[q].write && request_queue[q].id == candidate;
        if (!model.load_outstanding(candidate) && !queued) id = candidate;
      end
      push_load(line + 32'(8 * (round % 4)), id, ERROR_ALWAYS);
      loads++;
    end

    wait_loads();
    reg_write_now(REG_INJECT, 32'h0);
    fill_limit_active = 0;
    wait_idle();
    l2.read_latency = latency;

    // Each fill's tag error is found by exactly one lookup. A load that ends on a charged event
    // logs a repeated tag event without finding one, and whether COUNT_TAG counts that event too
    // is left open, so the tag count and the log count are held to a range.
    fills = ar_count(line) - fills_before;
    reg_read_now(REG_COUNT_TAG, value);
    if (int'(value) < fills || int'(value) > fills + loads)
      fail($sformatf("%s: tag count %0d for %0d fills and %0d loads", what, value, fills, loads));
    count_tag = int'(value);
    count_repeat = loads;
    expect_counters(what);
    found = 0;
    for (int i = 0; i < 8; i++) begin
      reg_read_now(REG_LOG + 6'(i), value);
      if (!value[31]) continue;
      found++;
      if (int'(value[18:16]) != KIND_TAG || int'(value[6:0]) != set || value[12] !== 1'b1 || value[9:8] !== 2'd0 ||
          value[30] !== 1'b1)
        fail($sformatf("%s: log entry %0d reads %h, expected a repeated tag error in set %0d way 0", what, i, value, set));
      else if (int'(value[27:24]) < (fills < 15 ? fills : 15) || int'(value[27:24]) > fills + loads)
        fail($sformatf("%s: log entry %0d counts %0d events for %0d fills and %0d loads", what, i, value[27:24], fills,
                       loads));
    end
    if (found != 1) fail($sformatf("%s: %0d log entries, expected one", what, found));
    $display("%s: %0d loads answered after %0d fills", what, loads, fills);
  endtask

  // Two stores refused by L2 clear ways 0 and 1 while the fill of a third line into way 2 waits
  // for its data. With a sticky data injection the fill's own load finds the error in way 2 on
  // its replay, and the refetch must go back into way 2, so the repeated error updates that
  // way's log entry.
  task automatic refetch_same_way(int set);
    logic [31:0] lines [2];
    logic [31:0] line;
    logic [31:0] value;
    longint responses_before;
    string what;
    what = "refetch after a data parity error";
    for (int way = 0; way < 2; way++) lines[way] = line_address(set, 32'h5E0 + way);
    line = line_address(set, 32'h5E2);
    wait_idle();
    invalidate_all();
    clear_errors();
    for (int way = 0; way < 2; way++) load_now(lines[way]);

    // each refusal is armed once the previous one was used
    l2.hold_b = 1;
    for (int way = 0; way < 2; way++) begin
      l2.write_error_index = (lines[way] + 8) >> 3;
      l2.write_error_armed = 1;
      push_store(lines[way] + 8, 8'hFF, random_word());
      while (l2.write_error_armed) @(posedge clk);
      wait_cycles(2);
    end

    reg_write_now(REG_INJECT, inject_data(set % 8, 1));
    l2.held_lines[line[31:5]] = 1;
    push_load(line + 16, -1, ERROR_ALWAYS);
    while (ar_count(line) == 0) @(posedge clk);
    responses_before = write_responses;
    l2.hold_b = 0;
    while (write_responses < responses_before + 2) @(posedge clk);
    l2.held_lines.delete(line[31:5]);
    wait_loads();
    reg_write_now(REG_INJECT, 32'h0);
    count_write += 2;
    count_data += 2;
    count_repeat++;
    expect_counters(what);

    for (int way = 0; way < 2; way++)
      reg_expect(REG_LOG + 6'(way), log_value(1, 0, 1, KIND_WRITE, 1, way, set), '1, {what, ": write error"});
    reg_read_now(REG_LOG + 6'd2, value);
    if (value !== log_value(1, 1, 2, KIND_DATA, 1, 2, set))
      fail($sformatf("%s: LOG2 reads %h, expected %h for the error found again in way 2", what, value,
                     log_value(1, 1, 2, KIND_DATA, 1, 2, set)));
    reg_read_now(REG_LOG + 6'd3, value);
    if (value !== 32'h0) fail($sformatf("%s: LOG3 reads %h, the refetch went to another way than way 2", what, value));
  endtask

  task automatic test_parity();
    start_bench();
    data_error_once(10);
    tag_error_once(11);
    data_error_repeated(12);
    stuck_tag(13);
    tag_error_other_way(14);
    store_not_injected(15);
    log_count_saturates(16);
    log_overflow();
    for (int buffer = 0; buffer < 4; buffer++) begin
      for (int id = 0; id < 7; id++) refetch_replay_order(buffer, id, 64 + 7 * (buffer % 2) + id);
    end
    shared_stuck_tag("stuck tag, loads 0 then 1", 104, '{0, 1});
    shared_stuck_tag("stuck tag, loads 1 then 0", 105, '{1, 0});
    shared_stuck_tag("stuck tag, loads 6 then 3", 106, '{6, 3});
    shared_stuck_tag("stuck tag, three loads", 107, '{4, 2, 6});
    shared_stuck_tag("stuck tag, store between loads 1 and 0", 108, '{1, 0}, 0);
    shared_stuck_tag("stuck tag, store between loads 5 and 0", 109, '{5, 0}, 0);
    for (int delay = 0; delay < 12; delay++)
      shared_stuck_tag($sformatf("stuck tag, store %0d cycles after the fill", delay), 110 + delay, '{0, 1}, -1, delay);
    shared_stuck_tag("stuck tag, loads joining each refetch", 122, '{7}, -1, -1, 6);
    shared_stuck_tag("stuck tag, two loads and joiners", 123, '{6, 7}, -1, -1, 6);
    refetch_same_way(12);
    check_memory("parity");
  endtask

  // axi errors
  task automatic read_error_fill(int beat);
    logic [31:0] line;
    line = line_address(40 + beat, 32'hA1);
    l2.read_latency = 30;
    l2.read_error_line = line[31:5];
    l2.read_error_beat = beat;
    l2.read_error_armed = 1;
    push_load(line, -1, ERROR_ALWAYS);
    push_load(line + 8, -1, ERROR_ALWAYS);
    push_store(line + 16, 8'hF0, random_word());
    wait_idle();
    l2.read_latency = 6;
    load_now(line + 16);
    load_now(line + 8, ERROR_NEVER, 1);
    count_read++;
    expect_log(KIND_READ, 40 + beat, 1, 0, "failed fill");
  endtask

  task automatic write_error_pending_fill(int set);
    logic [31:0] line;
    line = line_address(set, 32'hB2);
    l2.read_latency = 40;
    l2.write_error_index = (line + 8) >> 3;
    l2.write_error_armed = 1;
    push_load(line + 8);
    push_store(line + 8, 8'hFF, random_word());
    push_load(line + 8);
    wait_idle();
    l2.read_latency = 6;
    wait_cycles(2);
    load_now(line + 8);
    count_write++;
    expect_log(KIND_WRITE, set, 1, 0, "write error with a pending fill");
  endtask

  // A refused store behind an older store that waits at the head for its line's fill must not
  // reach the filled line. The write responses are held until the fill's read is out.
  task automatic write_error_behind_older_store(int set);
    logic [31:0] line;
    int waited;
    line = line_address(set, 32'hB3);
    l2.read_latency = 30;
    l2.hold_b = 1;
    l2.write_error_index = (line + 8) >> 3;
    l2.write_error_armed = 1;
    push_store(line, 8'hFF, random_word());
    push_store(line + 8, 8'hFF, random_word());
    push_load(line + 16);
    waited = 0;
    while (ar_count(line) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    l2.hold_b = 0;
    wait_idle();
    l2.read_latency = 6;
    wait_cycles(2);
    load_now(line + 8);
    load_now(line);
    count_write++;
  endtask

  // An older store to another line keeps the head of the buffer after its OKAY, because the
  // fill of that line is held in L2, and a store behind it is refused. A load taken two cycles
  // after the refusal must return L2's bytes, whether or not the line was resident.
  task automatic refused_store_behind_held_head(int set, bit resident, int tag = 32'hB40);
    logic [31:0] line;
    logic [31:0] other;
    logic [63:0] kept;
    logic [63:0] refused;
    longint writes_before;
    longint responses_before;
    string what;
    what = resident ? "refused store to a resident line" : "refused store to an absent line";
    line = line_address(set, tag);
    other = line_address(set + 1, tag + 1);
    preload_line(line);
    kept = l2.read_word(line[31:3] + 29'd1);
    if (resident) load_now(line + 8);

    // older store sent, then its line's fill held
    l2.hold_b = 1;
    l2.held_lines[other[31:5]] = 1;
    writes_before = writes_done;
    push_store(other + 24, 8'hFF, random_word());
    while (writes_done == writes_before) @(posedge clk);
    push_load(other + 8, 0);
    while (ar_count(other) == 0) @(posedge clk);

    // refused store behind it
    refused = ~kept;
    l2.write_error_index = (line + 8) >> 3;
    l2.write_error_armed = 1;
    push_store(line + 8, 8'hFF, refused);
    while (writes_done < writes_before + 2) @(posedge clk);
    responses_before = write_responses;
    l2.hold_b = 0;
    while (write_responses < responses_before + 2) @(posedge clk);

    // taken two or three cycles after the refusal, as the driver presents it at the next edge
    push_load(line + 8, 1);
    wait_queue();
    while (model.load_outstanding(1)) @(posedge clk);
    if (load_accept_cycle[1] >= write_response_cycle + 2 && load_response_data[1] === refused)
      fail($sformatf("%s: load of %h taken %0d cycles after the refusal returned the refused bytes %h, L2 holds %h",
                     what, line + 8, load_accept_cycle[1] - write_response_cycle, refused, kept));
    push_load(line + 8, 1);
    wait_queue();
    while (model.load_outstanding(1)) @(posedge clk);
    if (load_response_data[1] === refused)
      fail($sformatf("%s: second load of %h returned the refused bytes %h, L2 holds %h", what, line + 8, refused,
                     kept));
    l2.held_lines.delete(other[31:5]);
    wait_idle();
    count_write++;
  endtask

  // No register sets a counter, so COUNT_READ reaches its limit only through 65535 failed fills,
  // about 290,000 cycles.
  task automatic read_error_count_saturates();
    longint reads_before;
    int n;
    watchdog_cycles += 400000;
    l2.read_latency = 0;
    l2.read_error_every = 1;
    reads_before = reads_done;
    n = 0;
    while (reads_done - reads_before < 65536) begin
      while (request_queue.size() > 2) @(posedge clk);
      push_load(line_address(8 * (n % 16), 32'hA80 + n % 16), -1, ERROR_ALWAYS);
      n++;
    end
    wait_loads();
    l2.read_error_every = 0;
    l2.read_latency = 6;
    count_read = reads_done - reads_before > 65535 ? 65535 : int'(reads_done - reads_before);
    expect_counters("read error count saturation");
    reg_write_now(REG_CONTROL, 32'h6);
    count_read = 0;
  endtask

  task automatic test_axi_errors();
    start_bench();
    for (int beat = 0; beat < 4; beat++) read_error_fill(beat);
    write_error_on_hit(50);
    expect_log(KIND_WRITE, 50, 1, 0, "write error on a hit");
    write_error_pending_fill(51);
    write_error_during_fill(52);
    write_error_behind_older_store(63);
    refused_store_behind_held_head(64, 1);
    refused_store_behind_held_head(66, 0);

    // Each round takes one store more than the buffer holds, so the refused entry moves on by
    // one entry a round and takes every entry once.
    for (int round = 0; round < STORE_ENTRIES; round++) begin
      for (int k = 0; k < STORE_ENTRIES - 1; k++) push_store(line_address(70, 32'hB3F), 8'hFF, random_word());
      wait_idle();
      refused_store_behind_held_head(68 + 2 * (round % 8), round % 2, 32'hB50 + 2 * round);
    end
    expect_counters("axi errors");
    reg_write_now(REG_CONTROL, 32'h6);
    count_read = 0;
    count_write = 0;
    expect_counters("axi errors cleared");
    status_expect(32'h0, STATUS_MASK, "status after clearing");
    read_error_count_saturates();

    // back-pressure on every channel
    for (int i = 0; i < 3; i++) begin
      for (int tag = 0; tag < 5; tag++) traffic_lines.push_back(line_address(110 + i, 32'hC00 + tag));
    end
    l2.read_latency = 4;
    l2.read_jitter = 30;
    l2.write_latency = 2;
    l2.write_jitter = 30;
    l2.ar_stall_percent = 60;
    l2.aw_stall_percent = 60;
    l2.w_stall_percent = 60;
    l2.r_gap_percent = 50;
    l2.b_gap_percent = 50;
    l2.late_write_percent = 50;
    l2.interleave = 1;
    random_traffic(700, 45, 2);
    wait_idle();
    check_memory("axi errors");
  endtask

  // resets
  task automatic test_resets();
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      for (int tag = 0; tag < 6; tag++) traffic_lines.push_back(line_address(5 + 40 * i, 32'hD00 + tag));
    end
    push_load(traffic_lines[0]);
    start_bench();
    check_first_access("the first reset");
    l2.read_jitter = 20;
    l2.write_jitter = 20;
    l2.ar_stall_percent = 20;
    l2.w_stall_percent = 20;
    l2.late_write_percent = 30;
    l2.interleave = 1;

    // rst_n alone in mid-traffic
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(250, 45, 2);
      join_none
      wait_cycles(60 + next_random(200));
      reset_core(CORE_RESET_CYCLES, 1, traffic_lines[next_random(traffic_lines.size())]);
      check_first_access("rst_n alone");
      while (traffic_running) @(posedge clk);
      wait_idle();
      check_memory("rst_n alone");
    end

    // reg_rst_n alone beside core and register traffic
    for (int round = 0; round < 4; round++) begin
      traffic_running = 1;
      fork
        register_traffic(0);
        random_traffic(300, 40, 2);
      join_none
      repeat (20 + next_random(30)) @(posedge reg_clk);
      reset_register();
      reg_expect(REG_ID, ID_VALUE, '1, "first transfer after reg_rst_n");
      while (traffic_running) @(posedge clk);
      wait_idle();
      wait_register_traffic();
      check_memory("reg_rst_n alone");
    end

    // both together
    for (int round = 0; round < 4; round++) begin
      traffic_running = 1;
      fork
        register_traffic(0);
        random_traffic(300, 40, 2);
      join_none
      wait_cycles(80 + next_random(150));
      reset_both(1, traffic_lines[next_random(traffic_lines.size())]);
      check_first_access("both resets");
      reg_expect(REG_ID, ID_VALUE, '1, "first transfer after both resets");
      while (traffic_running) @(posedge clk);
      wait_idle();
      wait_register_traffic();
      check_memory("both resets");
    end

    reg_write_now(REG_SCRATCH, 32'hC0DE_0001);
    reg_expect(REG_SCRATCH, 32'hC0DE_0001, '1, "scratch after the resets");
    for (int i = 0; i < 3; i++) load_now(traffic_lines[6 * i]);
    for (int i = 0; i < 3; i++) load_now(traffic_lines[6 * i] + 8, ERROR_NEVER, 1);
  endtask

  // register port
  task automatic register_all_addresses(string what);
    for (int address = 0; address < 64; address++) reg_expect_model(6'(address), what);
  endtask

  task automatic core_reset_in_transfer();
    for (int offset = 0; offset < 44; offset++) begin
      logic [31:0] value;
      logic [31:0] scratch;
      bit write;
      bit done;
      write = offset % 2 == 0;
      scratch = 32'hA500_0000 + offset;
      reg_write_now(REG_SCRATCH, 32'h5A00_0000 + offset);
      fork
        reg_access(write, write ? REG_SCRATCH : REG_SCRATCH, scratch, value, done);
        begin
          while (reg_req !== 1'b1) @(posedge clk);
          wait_cycles(offset);
          reset_core();
        end
      join
      if (!done) fail($sformatf("register transfer cut by rst_n at offset %0d", offset));
      if (!write && value !== 32'h5A00_0000 + offset && value !== 32'h0)
        fail($sformatf("read cut by rst_n at offset %0d returned %h", offset, value));
      reg_read_now(REG_SCRATCH, value);
      if (write && value !== scratch && value !== 32'h0)
        fail($sformatf("write cut by rst_n at offset %0d left SCRATCH %h", offset, value));
      if (!write && value !== 32'h0) fail($sformatf("SCRATCH %h after rst_n at offset %0d", value, offset));
      reg_expect(REG_ID, ID_VALUE, '1, "ID after rst_n in a transfer");
      reg_expect(REG_CONFIG, CONFIG_VALUE, '1, "CONFIG after rst_n in a transfer");
    end
  endtask

  task automatic register_reset_in_transfer(bit keep_request);
    master_follows_reset = !keep_request;
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit done;
      old_value = 32'h3C00_0000 + offset;
      new_value = 32'hC300_0000 + offset;
      reg_write_now(REG_SCRATCH, old_value);
      fork
        reg_access(1, REG_SCRATCH, new_value, value, done);
        begin
          while (reg_req !== 1'b1) @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          reset_register();
        end
      join
      if (keep_request && !done) fail($sformatf("held request not served after reg_rst_n at offset %0d", offset));
      reg_read_now(REG_SCRATCH, value);
      if (keep_request && value !== new_value)
        fail($sformatf("held write after reg_rst_n at offset %0d left SCRATCH %h", offset, value));
      if (!keep_request && value !== new_value && value !== old_value)
        fail($sformatf("write cut by reg_rst_n at offset %0d left SCRATCH %h", offset, value));
      reg_expect(REG_ID, ID_VALUE, '1, "ID after reg_rst_n in a transfer");
      reg_write_now(REG_SCRATCH, ~new_value);
      reg_expect(REG_SCRATCH, ~new_value, '1, "SCRATCH after reg_rst_n in a transfer");
    end
    master_follows_reset = 1;
  endtask

  task automatic test_register();
    logic [31:0] patterns [4];
    start_bench();
    register_all_addresses("after reset");

    // writes to every address
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    foreach (patterns[p]) begin
      for (int address = 0; address < 64; address++) begin
        logic [31:0] data;
        data = patterns[p];
        if (address == REG_CONTROL) data = data & ~32'h1;
        if (address == REG_MBIST) data = data & ~32'h1;
        reg_write_now(6'(address), data);
        reg_expect_model(6'(address), $sformatf("after writing %h", data));
      end
      reg_write_now(REG_INJECT, 32'h0);
      register_all_addresses($sformatf("after writing %h everywhere", patterns[p]));
    end

    // control bits that start actions, with nothing to act on
    invalidate_all();
    reg_write_now(REG_MBIST, 32'h0FFF_0001);
    wait_cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("MBIST rerun acted on outside the MBIST mode");
    reg_expect(REG_MBIST, 32'h0, '1, "MBIST outside the MBIST mode");
    load_now(line_address(3, 32'hE00));
    load_now(line_address(3, 32'hE00) + 8, ERROR_NEVER, 1);
    invalidate_all();
    load_now(line_address(3, 32'hE00) + 8, ERROR_NEVER, 0, 1);

    // resets in each cycle of a transfer
    core_reset_in_transfer();
    register_reset_in_transfer(0);
    register_reset_in_transfer(1);

    review_invalidate_pending_fill();
    register_reset_during_invalidate();
    register_all_addresses("at the end");
  endtask

  // memory BIST
  task automatic wait_mbist(logic expected_fail, string what);
    int waited;
    waited = 0;
    while (!(mbist_done === 1'b1) && waited < MBIST_CYCLE_LIMIT + 100) begin
      @(posedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1) fail($sformatf("%s: MBIST not done after %0d cycles", what, waited));
    else if (waited > MBIST_CYCLE_LIMIT) fail($sformatf("%s: MBIST took %0d cycles", what, waited));
    if (mbist_fail !== expected_fail) fail($sformatf("%s: mbist_fail is %b", what, mbist_fail));
  endtask

  task automatic mbist_rerun(logic [11:0] map);
    reg_write_now(REG_MBIST, {4'h0, map, 16'h0001});
    wait_cycles(4);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done still high after a rerun with map %h", map));
    wait_mbist(map != 0, $sformatf("rerun with map %h", map));
    reg_expect(REG_MBIST, {4'h0, map, 14'h0, map != 0, 1'b1}, '1, $sformatf("MBIST after map %h", map));
    status_expect({30'h0, map != 0, 1'b1}, 32'h3, $sformatf("STATUS after map %h", map));
  endtask

  task automatic test_mbist();
    mbist_en = 1'b1;
    start_bench();
    wait_mbist(1'b0, "first run");
    reg_expect(REG_MBIST, 32'h0000_0001, '1, "MBIST after the first run");
    mbist_rerun(12'hA5C);
    mbist_rerun(12'h000);
    mbist_rerun(12'hFFF);
    mbist_rerun(12'h001);
    mbist_rerun(12'h800);

    // rst_n stops a run, which starts again after it
    reg_write_now(REG_MBIST, 32'h0000_0001);
    wait_cycles(300);
    reset_core();
    wait_cycles(2);
    if (mbist_done !== 1'b0) fail("mbist_done high right after rst_n in the MBIST mode");
    wait_mbist(1'b0, "run after rst_n");

    // functional mode afterwards
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(4);
    mbist_en = 1'b0;
    wait_cycles(4);
    reset_both(1, line_address(7, 32'hF00));
    check_first_access("leaving the MBIST mode");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("MBIST result not cleared by rst_n");
    reg_expect(REG_MBIST, 32'h0, '1, "MBIST in the functional mode");
    wait_loads();
    store_now(line_address(7, 32'hF00) + 8, 8'hC3, random_word());
    load_now(line_address(7, 32'hF00) + 8, ERROR_NEVER, 1);
    load_now(line_address(8, 32'hF01));
    load_now(line_address(8, 32'hF01) + 24, ERROR_NEVER, 1);
  endtask

  // repeat_seen
  task automatic expect_repeat(bit expected, string what);
    logic [31:0] value;
    bit done;
    if (!registers.repeat_unsure && registers.repeat_seen != expected)
      fail($sformatf("%s: the reference model holds repeat_seen %0d, the test expects %0d", what,
                     registers.repeat_seen, expected));
    reg_access(0, REG_STATUS, '0, value, done);
    if (!done) fail($sformatf("%s: STATUS read not acknowledged", what));
    else if (value[3] !== expected) fail($sformatf("%s: STATUS reads %h, repeat_seen expected %0d", what, value, expected));
    registers.repeat_known(expected);
  endtask

  function automatic void counters_cleared();
    count_tag = 0;
    count_data = 0;
    count_repeat = 0;
    count_read = 0;
    count_write = 0;
  endfunction

  function automatic logic [31:0] fault_line(int set);
    return line_address(set, 32'hB00 + set);
  endfunction

  function automatic int expected_count(logic [5:0] address);
    case (address)
      REG_COUNT_TAG: return count_tag;
      REG_COUNT_DATA: return count_data;
      REG_COUNT_REPEAT: return count_repeat;
      REG_COUNT_READ: return count_read;
      default: return count_write;
    endcase
  endfunction

  // repeat_flag steps
  // each action has one call site, because the simulator expands every call of a task with
  // timing in place and the bench would otherwise take much longer to compile
  typedef enum int {
    FLAG_WRITE,
    FLAG_EXPECT,
    FLAG_STATUS,
    FLAG_COUNTERS,
    FLAG_ADOPT_COUNT,
    FLAG_LOG,
    FLAG_NO_LOG,
    FLAG_FAULT_LOAD,
    FLAG_SINGLE_LOAD,
    FLAG_STREAM_LOADS,
    FLAG_FAILED_FILL,
    FLAG_FAILED_REFETCH,
    FLAG_MISS,
    FLAG_HIT,
    FLAG_READ_ALL,
    FLAG_RESET_REGISTER,
    FLAG_RESET_CORE,
    FLAG_RESET_BOTH
  } flag_action;

  typedef struct {
    flag_action  action;
    logic [5:0]  address;
    logic [31:0] value;
    int          set;
    int          kind;
    bit          tag_fault;
    string       what;
  } flag_step;

  flag_step flag_steps [$];
  longint   stream_errors;

  function automatic void step(flag_action action, string what = "", logic [31:0] value = '0, int set = 0,
                               bit tag_fault = 0, logic [5:0] address = '0, int kind = 0);
    flag_step entry;
    entry.action = action;
    entry.address = address;
    entry.value = value;
    entry.set = set;
    entry.kind = kind;
    entry.tag_fault = tag_fault;
    entry.what = what;
    flag_steps.push_back(entry);
  endfunction

  function automatic void step_write(logic [5:0] address, logic [31:0] value);
    step(FLAG_WRITE, "", value, 0, 0, address);
  endfunction

  function automatic void step_expect(bit value, string what);
    step(FLAG_EXPECT, what, 32'(value));
  endfunction

  function automatic void step_status(logic [31:0] fields, string what);
    step(FLAG_STATUS, what, fields);
  endfunction

  // a count of -1 stands for the kind's counter
  function automatic void step_log(int kind, int set, int count, bit repeated, string what);
    step(FLAG_LOG, what, 32'(count), set, repeated, '0, kind);
  endfunction

  // every fill of the line is injected while the sticky arm is set, so the load ends with
  // core_rsp_error at its second lookup
  function automatic void step_hard_fault(int set, bit tag_fault);
    step_write(REG_INJECT, tag_fault ? inject_tag(set % 3, 1) : inject_data(set % 8, 1));
    step(FLAG_FAULT_LOAD, "", 0, set, tag_fault);
    step_write(REG_INJECT, 32'h0);
  endfunction

  function automatic void step_single_error(int set);
    step_write(REG_INJECT, inject_data(set % 8, 0));
    step(FLAG_SINGLE_LOAD, "", 0, set);
  endfunction

  // four loads of one stuck line end with core_rsp_error in consecutive cycles after each
  // refetch, so the pipeline's events follow each other, and COUNT_REPEAT and the log entry
  // must count every one of them
  function automatic void step_stream(int set, bit tag_fault);
    step_write(REG_CONTROL, 32'hE);
    step_write(REG_INJECT, tag_fault ? inject_tag(1, 1) : inject_data(4, 1));
    step(FLAG_STREAM_LOADS, "", 0, set);
    step_write(REG_INJECT, 32'h0);
    step_expect(1, "loads of a stuck line");
    step(FLAG_ADOPT_COUNT, "loads of a stuck line", 0, 0, 0, REG_COUNT_REPEAT);
    step(FLAG_ADOPT_COUNT, "loads of a stuck line", 0, 0, 0, tag_fault ? REG_COUNT_TAG : REG_COUNT_DATA);
    step(FLAG_COUNTERS, "loads of a stuck line");
    step_log(tag_fault ? KIND_TAG : KIND_DATA, set, -1, 1, "loads of a stuck line");
  endfunction

  // the refetch after a parity error fails, so the load never looks up the line again
  function automatic void step_failed_refetch(int set, int beat, bit sticky);
    step_write(REG_INJECT, inject_data(set % 8, sticky));
    step(FLAG_FAILED_REFETCH, "", 32'(beat), set);
    step_write(REG_INJECT, 32'h0);
  endfunction

  task automatic run_flag_steps();
    foreach (flag_steps[n]) begin
      flag_step entry;
      int found;
      int waited;
      int count;
      logic [31:0] line;
      logic [31:0] value;
      entry = flag_steps[n];
      line = fault_line(entry.set);
      case (entry.action)
        FLAG_WRITE: begin
          reg_write_now(entry.address, entry.value);
          if (entry.address == REG_CONTROL && entry.value[1]) counters_cleared();
        end
        FLAG_EXPECT: expect_repeat(entry.value[0], entry.what);
        FLAG_STATUS: status_expect(entry.value, STATUS_MASK, entry.what);
        FLAG_COUNTERS: begin
          for (int address = REG_COUNT_TAG; address <= REG_COUNT_WRITE; address++)
            reg_expect(6'(address), 32'(expected_count(6'(address))), '1, $sformatf("%s: counter %0d", entry.what, address));
        end
        FLAG_ADOPT_COUNT: begin
          reg_read_now(entry.address, value);
          if (entry.address == REG_COUNT_REPEAT && longint'(value) != stream_errors)
            fail($sformatf("%s: COUNT_REPEAT %0d for %0d error responses", entry.what, value, stream_errors));
          if (entry.address == REG_COUNT_REPEAT) count_repeat = int'(value);
          if (entry.address == REG_COUNT_TAG) count_tag = int'(value);
          if (entry.address == REG_COUNT_DATA) count_data = int'(value);
        end
        FLAG_LOG: begin
          count = int'(entry.value);
          if (count < 0) count = entry.kind == KIND_TAG ? count_tag : count_data;
          expect_log(entry.kind, entry.set, count > 15 ? 15 : count, entry.tag_fault, entry.what);
        end
        FLAG_NO_LOG: begin
          find_log(entry.kind, entry.set, found, value);
          if (found >= 0) fail($sformatf("%s: log entry %0d reads %h", entry.what, found, value));
        end
        FLAG_FAULT_LOAD: begin
          load_now(line + 8, ERROR_ALWAYS);
          if (entry.tag_fault) count_tag += 2;
          else count_data += 2;
          count_repeat++;
        end
        FLAG_SINGLE_LOAD: begin
          load_now(line + 8);
          count_data++;
        end
        FLAG_STREAM_LOADS: begin
          stream_errors = repeat_responses;
          for (int id = 0; id < 4; id++) push_load(line + 32'(8 * id), id, ERROR_ALWAYS);
          wait_loads();
          stream_errors = repeat_responses - stream_errors;
          if (stream_errors != 4)
            fail($sformatf("stuck line in set %0d: %0d of 4 loads ended with a parity error", entry.set, stream_errors));
        end
        FLAG_FAILED_FILL: begin
          l2.read_error_line = line[31:5];
          l2.read_error_beat = 2;
          l2.read_error_armed = 1;
          push_load(line, -1, ERROR_ALWAYS);
          push_load(line + 8, -1, ERROR_ALWAYS);
          wait_loads();
          count_read++;
        end

        // the L2 model takes the error with the read, so it is armed after the first one
        FLAG_FAILED_REFETCH: begin
          push_load(line + 16, -1, ERROR_ALWAYS);
          waited = 0;
          while (ar_count(line) == 0 && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          @(posedge clk);
          #1;
          l2.read_error_line = line[31:5];
          l2.read_error_beat = int'(entry.value);
          l2.read_error_armed = 1;
          wait_loads();
          if (ar_count(line) != 2) fail($sformatf("failed refetch: %0d fills of the line", ar_count(line)));
          count_data++;
          count_read++;
        end
        FLAG_MISS: load_now(line + 24, ERROR_NEVER, 0, 1);
        FLAG_HIT: begin
          load_now(line);
          load_now(line + 24, ERROR_NEVER, 1);
        end
        FLAG_READ_ALL: register_all_addresses(entry.what);
        FLAG_RESET_REGISTER: reset_register();
        FLAG_RESET_CORE: begin
          reset_core(CORE_RESET_CYCLES, 1, line);
          check_first_access(entry.what);
          wait_loads();
        end
        FLAG_RESET_BOTH: begin
          reset_both(1, line);
          check_first_access(entry.what);
          wait_loads();
        end
        default: fail($sformatf("unknown repeat_flag step %0d", entry.action));
      endcase
    end
    flag_steps.delete();
  endtask

  // reg_req taken at the reg_clk edge taken_ns raises the request to clk one reg_clk cycle
  // later, it passes the two-flop synchronizer on the second clk edge after that, and the
  // command is carried out in the next cycle. cycles are numbered by the edge that ends them,
  // as the responses are.
  function automatic longint command_cycle(realtime taken_ns, output realtime margin_ns);
    realtime raised_ns;
    realtime since_ns;
    longint edges;
    raised_ns = taken_ns + reg_period_seen;
    since_ns = raised_ns - clk_edge_ns;
    edges = longint'($floor(since_ns / period_ns));
    margin_ns = since_ns - real'(edges) * period_ns;
    return clk_edge_cycle + edges + 4;
  endfunction

  // a hard-fault load is placed so that a STATUS read or a clear_repeat is carried out offset
  // cycles after the cycle of its core_rsp_error response. a load of a fresh set takes the same
  // number of cycles every time, and both are checked afterwards to have landed as planned.
  // where the two periods are not in a whole ratio the phase between the clocks moves from one
  // reg_clk period to the next, so a period whose edge falls within 0.1 ns of a clk edge is
  // passed over for the next one, up to align_search periods (8 unless given as a plusarg).
  task automatic repeat_aligned(bit clear, int offset, int set, int latency, output logic [31:0] rdata,
                                output bit aligned);
    realtime reference_ns;
    realtime start_ns;
    realtime margin_ns;
    longint command;
    longint response;
    longint accept;
    int periods;
    int search_bound;
    int passed_over;
    bit done;
    aligned = 0;
    rdata = '0;
    wait_idle();
    while (register_busy) @(posedge clk);
    @(posedge reg_clk);
    #0.01;
    reference_ns = reg_edge_ns;
    periods = 1;
    do begin
      periods++;
      start_ns = reference_ns + real'(periods) * reg_period_seen;
      command = command_cycle(start_ns, margin_ns);
      response = command - offset;
      accept = response - latency;
    end while (accept < cycle + 3);
    if (!$value$plusargs("align_search=%d", search_bound)) search_bound = 8;
    passed_over = 0;
    while ((margin_ns < 0.1 || margin_ns > period_ns - 0.1) && passed_over < search_bound) begin
      passed_over++;
      periods++;
      start_ns = reference_ns + real'(periods) * reg_period_seen;
      command = command_cycle(start_ns, margin_ns);
      response = command - offset;
      accept = response - latency;
    end
    if (margin_ns < 0.1 || margin_ns > period_ns - 0.1) begin
      fail($sformatf("command %0d cycles after a response: reg_clk edge %0.3f ns from a clk edge", offset, margin_ns));
      return;
    end
    $display("command %0d cycles after a response: reg_clk period %0d taken, %0d passed over, edge %0.3f ns after a clk edge",
             offset, periods, passed_over, margin_ns);

    fork
      begin
        do begin
          @(posedge clk);
          #0.01;
        end while (cycle < accept - 2);
        push_load(fault_line(set) + 8, 0, ERROR_ALWAYS);
      end
      // reg_req rises at a falling edge of reg_clk, so that the rising edge that takes it does
      // not depend on the order of events at that edge
      begin
        repeat (periods - 1) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_addr = clear ? REG_CONTROL : REG_STATUS;
        reg_write = clear;
        reg_wdata = clear ? CONTROL_CLEAR_REPEAT : 32'h0;
        reg_req = 1'b1;
        reg_access(clear, reg_addr, reg_wdata, rdata, done);
      end
    join
    wait_loads();
    count_data += 2;
    count_repeat++;
    aligned = done && load_accept_cycle[0] == accept && load_response_cycle[0] == response &&
              reg_req_rise_ns > start_ns - reg_period_seen + 1.0 && reg_req_rise_ns < start_ns - 1.0;
    if (!aligned)
      fail($sformatf("command %0d cycles after a response: load taken in %0d (planned %0d), answered in %0d (planned %0d), reg_req at %0.3f ns (taken at %0.3f)",
                     offset, load_accept_cycle[0], accept, load_response_cycle[0], response, reg_req_rise_ns, start_ns));
  endtask

  // a read sees the flag from the first cycle after the response on, and either value in the
  // response cycle itself. the flag is set at the edge that starts the response cycle, so a
  // clear in the cycle before it (the load's l3 cycle) meets the set and leaves the flag set,
  // and a clear in the response cycle or later clears it.
  task automatic repeat_sweep(bit clear, int first_set, int latency);
    string what;
    what = clear ? "clear_repeat" : "STATUS read";
    for (int offset = -3; offset <= 3; offset++) begin
      logic [31:0] value;
      bit aligned;
      if (!clear) begin
        reg_write_now(REG_CONTROL, CONTROL_CLEAR_REPEAT);
        expect_repeat(0, "before a read beside a hard fault");
      end
      repeat_aligned(clear, offset, first_set + offset + 3, latency, value, aligned);
      if (clear) reg_read_now(REG_STATUS, value);
      if (aligned) begin
        if (!clear && offset != 0 && value[3] !== (offset > 0))
          fail($sformatf("STATUS read %0d cycles from the response cycle reads %h", offset, value));
        if (clear && value[3] !== (offset < 0))
          fail($sformatf("clear_repeat %0d cycles from the response cycle leaves STATUS %h", offset, value));
        $display("%s %0d cycles from the response cycle: STATUS %h", what, offset, value);
      end
      registers.repeat_known(clear ? offset < 0 : 1);
    end
  endtask

  task automatic test_repeat_flag();
    int latency [2];
    start_bench();

    // aligned commands first, while reg_clk edges are far from clk edges
    reg_write_now(REG_INJECT, inject_data(5, 1));
    for (int i = 0; i < 2; i++) begin
      push_load(fault_line(98 + i) + 8, 0, ERROR_ALWAYS);
      wait_loads();
      latency[i] = int'(load_response_cycle[0] - load_accept_cycle[0]);
      count_data += 2;
      count_repeat++;
    end
    if (latency[0] != latency[1]) fail($sformatf("hard-fault loads took %0d and %0d cycles", latency[0], latency[1]));
    $display("hard-fault load answered %0d cycles after its handshake", latency[0]);
    for (int clear = 0; clear < 2; clear++) repeat_sweep(clear, 100 + 10 * clear, latency[0]);
    step_write(REG_INJECT, 32'h0);
    step(FLAG_COUNTERS, "aligned commands");

    // set with the log free
    step_write(REG_CONTROL, 32'hE);
    step_expect(0, "after clear_repeat");
    step_status(32'h0, "status before the first hard fault");
    step_hard_fault(1, 0);
    step_expect(1, "repeated data error, log free");
    step_status(32'h10, "status after one repeated data error");
    step(FLAG_COUNTERS, "repeated data error, log free");
    step_log(KIND_DATA, 1, 2, 1, "repeated data error, log free");
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_expect(0, "cleared after a data error");
    step_hard_fault(2, 1);
    step_expect(1, "repeated tag error, log free");
    step_status(32'h20, "status after a repeated tag error");
    step(FLAG_COUNTERS, "repeated tag error, log free");
    step_log(KIND_TAG, 2, 2, 1, "repeated tag error, log free");

    // kept by log and counter upkeep and by every other write
    step_write(REG_CONTROL, 32'h4);
    step_expect(1, "after clear_log");
    step_status(32'h0, "status after clear_log");
    step_write(REG_CONTROL, 32'h2);
    step(FLAG_COUNTERS, "after clear_counters");
    step_expect(1, "after clear_counters");
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_hard_fault(3, 0);
    step_write(REG_CONTROL, 32'h6);
    step_expect(1, "after clear_log and clear_counters together");
    step_hard_fault(4, 0);
    for (int i = 0; i < 8; i++) step_write(REG_LOG + 6'(i), 32'hFFFF_FFFF);
    step_status(32'h0, "status after LOGi writes");
    step_expect(1, "after LOGi writes");
    step_write(REG_INJECT, 32'hFFFF_FFFC);
    step_write(REG_INJECT, 32'h0);
    step_expect(1, "after INJECT writes");
    step_write(REG_MBIST, 32'h0FFF_0001);
    step_write(REG_MBIST, 32'h0);
    step_expect(1, "after MBIST writes");
    step_write(REG_SCRATCH, 32'hFFFF_FFFF);
    step_write(REG_CONFIG, 32'hFFFF_FFFF);
    step_write(REG_STATUS, 32'hFFFF_FFFF);
    step_write(6'h3F, 32'hFFFF_FFFF);
    step_expect(1, "after writes to other registers");
    step_write(REG_CONTROL, 32'h1);
    step_expect(1, "after invalidate-all");
    step_write(REG_CONTROL, ~CONTROL_CLEAR_REPEAT);
    step_expect(1, "after every CONTROL bit but clear_repeat");
    step(FLAG_READ_ALL, "repeat_seen set");
    step_expect(1, "after reading every register");
    step(FLAG_COUNTERS, "writes beside repeat_seen");

    // cleared by clear_repeat alone or with other bits
    step_hard_fault(5, 0);
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_expect(0, "after clear_repeat");
    step(FLAG_COUNTERS, "clear_repeat keeps the counters");
    step_log(KIND_DATA, 5, 2, 1, "clear_repeat keeps the log");
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_expect(0, "after clear_repeat twice");
    step_hard_fault(6, 0);
    step_write(REG_CONTROL, 32'hF);
    step_expect(0, "after every CONTROL bit");
    step_status(32'h0, "status after every CONTROL bit");
    step(FLAG_COUNTERS, "after every CONTROL bit");
    step_hard_fault(7, 1);
    step_write(REG_CONTROL, 32'hFFFF_FFFF);
    step_expect(0, "after writing CONTROL with all ones");
    step(FLAG_MISS, "", 0, 7);
    step_expect(0, "after a clean load of the cleared line");

    // set with the log full, and with log_overflow set
    step_write(REG_CONTROL, 32'hE);
    for (int set = 20; set < 28; set++) step_single_error(set);
    step_status(32'h80, "status with a full log");
    step_expect(0, "single parity errors");
    step_hard_fault(28, 0);
    step_expect(1, "repeated error into a full log");
    step_status(32'h84, "status after a repeated error into a full log");
    step(FLAG_COUNTERS, "repeated error into a full log");
    step(FLAG_NO_LOG, "repeated error into a full log", 0, 28, 0, '0, KIND_DATA);
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_expect(0, "cleared with the log full");
    step_status(32'h84, "clear_repeat keeps log_overflow");
    step_hard_fault(29, 1);
    step_expect(1, "repeated error with log_overflow set");
    step_status(32'h84, "status after a repeated error with log_overflow set");
    step(FLAG_COUNTERS, "repeated error with log_overflow set");
    step(FLAG_NO_LOG, "repeated error with log_overflow set", 0, 29, 0, '0, KIND_TAG);
    step_write(REG_CONTROL, 32'h6);
    step_expect(1, "clear_log and clear_counters after a full log");
    step_status(32'h0, "status after clearing a full log");

    // back-to-back repeated events of one stuck line
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_stream(60, 0);
    step_write(REG_CONTROL, CONTROL_CLEAR_REPEAT);
    step_stream(61, 1);

    // failed fills leave it clear
    step_write(REG_CONTROL, 32'hE);
    step(FLAG_FAILED_FILL, "", 0, 40);
    step_expect(0, "failed fill");
    step(FLAG_COUNTERS, "failed fill");
    step_failed_refetch(41, 0, 0);
    step_expect(0, "failed refetch after a parity error");
    step_failed_refetch(44, 3, 1);
    step_expect(0, "failed refetch of a stuck line");
    step(FLAG_COUNTERS, "failed refetches");
    step(FLAG_MISS, "", 0, 44);

    // resets
    step_hard_fault(50, 0);
    step_expect(1, "before reg_rst_n");
    step(FLAG_RESET_REGISTER);
    step_expect(1, "after reg_rst_n alone");
    step(FLAG_RESET_CORE, "rst_n with repeat_seen set", 0, 52);
    step_expect(0, "after rst_n alone");
    step_hard_fault(51, 1);
    step_expect(1, "before both resets");
    step(FLAG_RESET_BOTH, "both resets with repeat_seen set", 0, 53);
    step_expect(0, "after both resets");
    step(FLAG_HIT, "", 0, 54);
    run_flag_steps();
  endtask

  // scenario file
  task automatic scenario_start(string name);
    wait_idle();
    while (register_busy) @(posedge clk);
    l2.clear_memory();
    l2.defaults();
    error_allowed = 0;
    reset_core();
    wait_cycles(READY_LATEST_EDGE + 2);
  endtask

  task automatic scenario_wait(string name);
    int waited;
    if (pending_gap > 0) begin
      wait_queue();
      wait_cycles(pending_gap);
      pending_gap = 0;
    end
    waited = 0;
    while ((request_queue.size() > 0 || presenting || model.outstanding_loads() > 0 || !model.stores_drained() ||
            register_busy) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("scenario %s: wait did not complete", name));
  endtask

  task automatic test_cases();
    int file;
    string path;
    string line;
    string name;
    int scenarios;
    int failures_before;
    int line_number;
    bit in_scenario;
    if (!$value$plusargs("scenarios=%s", path)) path = "tests/cases/scenarios.txt";
    start_bench();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    scenarios = 0;
    line_number = 0;
    in_scenario = 0;
    failures_before = 0;
    name = "";
    while (!$feof(file)) begin
      string command;
      string word;
      string option;
      logic [31:0] address;
      logic [63:0] data;
      logic [7:0] be;
      int number;
      int second;
      int fields;
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      end
      command = "";
      if ($sscanf(line, "%s", command) < 1 || command == "") continue;
      case (command)
        "scenario": begin
          if (in_scenario) fail($sformatf("%s line %0d: scenario %s has no end", path, line_number, name));
          void'($sscanf(line, "%s %s", command, name));
          scenario_start(name);
          failures_before = failures;
          in_scenario = 1;
          scenarios++;
        end
        "preload": begin
          fields = $sscanf(line, "%s %h %h", command, address, data);
          if (fields != 3) fail($sformatf("%s line %0d: bad preload", path, line_number));
          l2.memory[address[31:3]] = data;
          model.set_image(address[31:3], data);
        end
        "l2": begin
          fields = $sscanf(line, "%s %d %d", command, number, second);
          if (fields != 3) fail($sformatf("%s line %0d: bad l2", path, line_number));
          l2.read_latency = number;
          l2.write_latency = second;
        end
        "gap": begin
          fields = $sscanf(line, "%s %d", command, number);
          if (fields != 2) fail($sformatf("%s line %0d: bad gap", path, line_number));
          pending_gap += number;
        end
        "load": begin
          fields = $sscanf(line, "%s %d %h", command, number, address);
          if (fields != 3 || number < 0 || number > 7) fail($sformatf("%s line %0d: bad load", path, line_number));
          else push_load(address, number);
        end
        "store": begin
          fields = $sscanf(line, "%s %h %h %h", command, address, be, data);
          if (fields != 4 || be == 0) fail($sformatf("%s line %0d: bad store", path, line_number));
          else push_store(address, be, data);
        end
        "inject": begin
          // The sticky word is read apart, since a scan that runs out of text counts as failed.
          fields = $sscanf(line, "%s %s %d", command, word, number);
          option = "";
          void'($sscanf(line, "%s %s %d %s", command, word, number, option));
          scenario_wait(name);
          if (fields != 3 || (word != "data" && word != "tag")) fail($sformatf("%s line %0d: bad inject", path, line_number));
          else begin
            if (option == "sticky") error_allowed = 1;
            reg_write_now(REG_INJECT, word == "data" ? inject_data(number, option == "sticky") : inject_tag(number, option == "sticky"));
          end
        end
        "invalidate": begin
          if (pending_gap > 0) begin
            wait_queue();
            wait_cycles(pending_gap);
            pending_gap = 0;
          end
          fork
            invalidate_all();
          join_none
          #0;
        end
        "wait": scenario_wait(name);
        "end": begin
          scenario_wait(name);
          if (!in_scenario) fail($sformatf("%s line %0d: end without scenario", path, line_number));
          $display("scenario %s: %s", name, failures == failures_before ? "pass" : "FAIL");
          in_scenario = 0;
        end
        default: fail($sformatf("%s line %0d: unknown command %s", path, line_number, command));
      endcase
    end
    $fclose(file);
    if (in_scenario) fail($sformatf("%s: scenario %s has no end", path, name));
    if (scenarios == 0) fail($sformatf("%s holds no scenario", path));
    $display("%0d scenarios run", scenarios);
    scenario_start("");
    load_now(line_address(9, 32'hF10));
    load_now(line_address(9, 32'hF10), ERROR_NEVER, 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 32'h1;
    watchdog_cycles = 150000;
    @(posedge clk);
    l2.seed(seed);
    l2.defaults();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "review": test_review();
      "parity": test_parity();
      "axi_errors": test_axi_errors();
      "resets": test_resets();
      "register": test_register();
      "mbist": test_mbist();
      "cases": test_cases();
      "repeat_flag": test_repeat_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_bench();
  end

endmodule
