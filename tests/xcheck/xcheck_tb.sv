`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real REG_CLK_PERIOD_NS = 33.333;
  localparam real REG_CLK_PHASE_NS = 5.129;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  REGISTER_RESET_CYCLES = 3;
  localparam int  RUN_CYCLES = 600;
  localparam int  MBIST_CYCLE_LIMIT = 20000;
  localparam int  HANDSHAKE_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        core_req_valid = 1'b0;
  logic        core_req_ready;
  logic        core_req_write = 1'b0;
  logic [2:0]  core_req_id = '0;
  logic [31:0] core_req_addr = '0;
  logic [7:0]  core_req_be = '0;
  logic [63:0] core_req_wdata = '0;
  logic        core_rsp_valid;
  logic [2:0]  core_rsp_id;
  logic [63:0] core_rsp_rdata;
  logic        core_rsp_error;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic [3:0]  m_axi_awcache;
  logic [2:0]  m_axi_awprot;
  logic        m_axi_awvalid;
  logic        m_axi_awready = 1'b1;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b1;
  logic [1:0]  m_axi_bresp = '0;
  logic        m_axi_bvalid = 1'b0;
  logic        m_axi_bready;
  logic [1:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic [3:0]  m_axi_arcache;
  logic [2:0]  m_axi_arprot;
  logic        m_axi_arvalid;
  logic        m_axi_arready = 1'b1;
  logic [1:0]  m_axi_rid = '0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  logic        m_axi_rready;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  vologda_l1d dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // judged outputs
  localparam int CONTROLS = 17;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "core_req_ready", "core_rsp_valid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "m_axi_arvalid", "m_axi_rready", "mbist_done", "mbist_fail",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, mbist_fail, mbist_done, m_axi_rready, m_axi_arvalid,
                     m_axi_bready, m_axi_wvalid, m_axi_awvalid, core_rsp_valid, core_req_ready};

  bit clk_armed;
  bit reg_armed;
  int checked_cycles;
  int failures;
  int unknown_cycles [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void fail(string message);
    failures++;
    $display("x check: %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void unknown(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_cycles[name]++;
    last_unknown[name] = $realtime;
  endfunction

  // Outputs are read at the falling edge of clk, where every register output is settled.
  always @(negedge clk) begin
    if (clk_armed) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) unknown(CONTROL_NAMES[index]);
      end
      if (reg_armed && $isunknown(reg_ack)) unknown("reg_ack");
      if (core_rsp_valid === 1'b1 && $isunknown({core_rsp_id, core_rsp_error})) unknown("core_rsp_id or core_rsp_error");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        unknown("read address and attributes");
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}))
        unknown("write address and attributes");
      if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wstrb, m_axi_wlast})) unknown("m_axi_wstrb or m_axi_wlast");
      if (reg_armed && reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // resets from time zero, each held for its minimum length
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    clk_armed = 1;
    rst_n = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_armed = 1;
    reg_rst_n = 1'b1;
  end

  // l2 read port: four beats per request, a few cycles after the address
  logic [33:0] read_requests [$];
  int          reads;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
      read_requests.push_back({m_axi_arid, m_axi_araddr});
  end

  initial begin
    forever begin
      logic [33:0] request;
      wait (read_requests.size() > 0);
      repeat (3) @(negedge clk);
      request = read_requests.pop_front();
      for (int beat = 0; beat < 4; beat++) begin
        m_axi_rvalid = 1'b1;
        m_axi_rid = request[33:32];
        m_axi_rdata = {request[31:0] + 32'(8 * beat), ~(request[31:0] + 32'(8 * beat))};
        m_axi_rlast = beat == 3;
        do @(negedge clk); while (m_axi_rready !== 1'b1);
      end
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
      reads++;
    end
  end

  // l2 write port: one response per address and data pair, in order
  int write_addresses;
  int write_beats;
  int write_responses;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) write_addresses++;
    if (rst_n === 1'b1 && m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) write_beats++;
  end

  initial begin
    forever begin
      wait (write_responses < write_addresses && write_responses < write_beats);
      repeat (2) @(negedge clk);
      m_axi_bvalid = 1'b1;
      do @(negedge clk); while (m_axi_bready !== 1'b1);
      m_axi_bvalid = 1'b0;
      write_responses++;
    end
  end

  // core port
  bit [7:0] waiting_ids;
  int       responses;

  always @(negedge clk) begin
    if (clk_armed && core_rsp_valid === 1'b1) begin
      waiting_ids[core_rsp_id] = 1'b0;
      responses++;
    end
  end

  task automatic core_request(bit write, logic [31:0] address, logic [63:0] data, logic [2:0] id);
    int waited;
    @(negedge clk);
    core_req_valid = 1'b1;
    core_req_write = write;
    core_req_addr = address;
    core_req_be = write ? 8'h0f : 8'h00;
    core_req_wdata = data;
    core_req_id = id;
    waited = 0;
    while (core_req_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) fail($sformatf("request to %h not taken", address));
    else if (!write) waiting_ids[id] = 1'b1;
    @(negedge clk);
    core_req_valid = 1'b0;
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (waiting_ids != 0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waiting_ids != 0) fail($sformatf("loads %b got no response", waiting_ids));
  endtask

  // register port
  int register_transfers;

  task automatic register_access(bit write, logic [5:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) fail($sformatf("register %h not acknowledged", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) fail($sformatf("reg_ack stays high after register %h", address));
    register_transfers++;
  endtask

  // traffic after the reset: idle, then misses, stores, hits and register transfers
  localparam logic [31:0] LOAD_ADDRESSES [6] = '{
    32'h0000_1000, 32'h0000_1008, 32'h0000_1450, 32'h0000_1458, 32'h0002_18a0, 32'h0002_18b8
  };

  task automatic functional_run();
    repeat (50) @(negedge clk);
    fork
      begin
        for (int load = 0; load < 6; load++) core_request(0, LOAD_ADDRESSES[load], '0, 3'(load));
        wait_responses();
        core_request(1, 32'h0000_1008, 64'h0123_4567_89ab_cdef, '0);
        core_request(1, 32'h0000_3000, 64'h5555_aaaa_5555_aaaa, '0);
        for (int load = 0; load < 6; load++) core_request(0, LOAD_ADDRESSES[load], '0, 3'(load));
        wait_responses();
      end
      begin
        register_access(0, 6'h00, '0);
        register_access(1, 6'h0a, 32'h1234_5678);
        register_access(0, 6'h0a, '0);
        register_access(0, 6'h01, '0);
      end
    join
    while (checked_cycles < RUN_CYCLES) @(negedge clk);
    if (responses < 12) fail($sformatf("%0d of 12 load responses seen", responses));
    if (reads == 0 || write_responses < 2) fail($sformatf("%0d fills and %0d write responses seen", reads, write_responses));
    if (register_transfers < 4) fail($sformatf("%0d of 4 register transfers done", register_transfers));
  endtask

  task automatic mbist_run();
    int waited;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_CYCLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1) fail($sformatf("mbist_done not seen in %0d cycles", MBIST_CYCLE_LIMIT));
    repeat (100) @(negedge clk);
    $display("mbist_done after %0d cycles, mbist_fail %b", waited, mbist_fail);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "func";
    mbist_en = test == "mbist";
    wait (clk_armed && reg_armed);
    if (test == "func") functional_run();
    else if (test == "mbist") mbist_run();
    else fail($sformatf("unknown test %s", test));

    foreach (unknown_cycles[name]) begin
      failures++;
      $display("x check: %s unknown in %0d cycles, first at %.3f ns, last at %.3f ns",
               name, unknown_cycles[name], first_unknown[name], last_unknown[name]);
    end
    $display("x check: %s, %0d cycles, %0d outputs unknown, %0d fills, %0d stores, %0d loads, %0d register transfers",
             test, checked_cycles, unknown_cycles.num(), reads, write_responses, responses, register_transfers);
    if (failures > 0) begin
      $display("X CHECK FAIL");
      $error("%0d failures", failures);
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

  initial begin
    #((MBIST_CYCLE_LIMIT + RUN_CYCLES + 1000) * CLK_PERIOD_NS);
    $display("x check: watchdog");
    $display("X CHECK FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
