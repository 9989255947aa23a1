`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS = 8;
  localparam int  COMPARED_BITS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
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
  logic        m_axi_awready = 1'b0;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready = 1'b0;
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
  logic        m_axi_arready = 1'b0;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  vologda_l1d dut (.*);

  // shift clocks in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int marker [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // 0011 repeated, with one bit inverted at a marker that differs per chain
  function automatic bit pattern(int chain, int position);
    return position[1] ^ (position == marker[chain]);
  endfunction

  initial begin
    int chain_count;
    int longest;
    int shifts;
    int failed;

    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("scan shift: the chain lengths are missing (+chains=%0d expected)", CHAINS);
      $display("SCAN SHIFT FAIL");
      $error("no chain lengths");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)
          || length[chain] < 1) begin
        $display("scan shift: chain %0d has no length", chain);
        $display("SCAN SHIFT FAIL");
        $error("no chain length");
        $finish;
      end
      inverted[chain] = value[0];
      marker[chain] = 11 + 13 * chain;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + COMPARED_BITS;

    // scan_in changes and scan_out is read at the falling edge, half a period from the shift
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      failed += errors[chain] > 0;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
