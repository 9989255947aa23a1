`timescale 1ns/1ps

module reg_cdc_reset_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real REG_CLK_PERIOD_NS = 33.333;
  localparam real CAPTURE_WINDOW_NS = 0.2;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  REGISTER_RESET_CYCLES = 3;
  localparam int  HANDSHAKE_LIMIT = 10;
  localparam int  WAIT_LIMIT = 40;
  localparam int  PHASES = 8;
  localparam real SWEEP_STEP_NS = 1.1;
  localparam int  SWEEP_CYCLES = 12;
  localparam int  REPORT_LIMIT = 4;
  localparam logic [5:0] FIRST_ADDRESS = 6'd5;
  localparam logic [5:0] TRIAL_ADDRESS = 6'd6;
  localparam logic [5:0] NEXT_ADDRESS = 6'd7;
  localparam logic [5:0] WRITE_ADDRESS = 6'd9;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_rst_n_sync;
  logic test_mode = 1'b0;
  logic [1:0] core_reset_stages;
  logic [1:0] register_reset_stages;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // command target
  logic        cmd_valid;
  logic        cmd_write;
  logic [5:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  int unsigned generation = 0;
  logic [63:0] written;
  logic [31:0] written_value [64];

  l1d_reg_cdc dut (.*);

  // reset synchronizers of the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stages <= '0;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign rst_n_sync = core_reset_stages[1];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      register_reset_stages <= '0;
    end else begin
      register_reset_stages <= {register_reset_stages[0], 1'b1};
    end
  end

  assign reg_rst_n_sync = register_reset_stages[1];

  // register file
  // every rst_n starts a new generation, so a value from before the reset
  // differs from the one after it in every byte
  function automatic logic [31:0] register_value(logic [5:0] address, int unsigned count);
    logic [7:0] tag;
    tag = 8'(count);
    return {tag ^ 8'h5a, tag ^ {2'b01, address}, ~tag, tag ^ {2'b10, address}};
  endfunction

  always @(negedge rst_n_sync) begin
    generation++;
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cmd_done <= 1'b0;
      cmd_rdata <= '0;
      written <= '0;
    end else begin
      cmd_done <= cmd_valid;
      if (cmd_valid && cmd_write) begin
        written[cmd_addr] <= 1'b1;
        written_value[cmd_addr] <= cmd_wdata;
        cmd_rdata <= '0;
      end else if (cmd_valid) begin
        cmd_rdata <= written[cmd_addr] ? written_value[cmd_addr] : register_value(cmd_addr, generation);
      end
    end
  end

  // clocks
  realtime clk_rise = 0.0;
  realtime clk_period = CLK_PERIOD_NS;
  realtime reg_clk_rise = -1.0;
  real     clock_phase = 0.0;
  bit      phase_request = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  // values of the flops that read the acknowledge, taken just before each edge
  logic [31:0] state_before;
  logic        cmd_req_before;
  logic        ack_before;
  logic [31:0] rdata_before;

  initial begin
    real shift;
    forever begin
      #(REG_CLK_PERIOD_NS / 2);
      state_before = 32'(dut.reg_state);
      cmd_req_before = dut.cmd_req;
      ack_before = reg_ack;
      rdata_before = reg_rdata;
      reg_clk_rise = $realtime;
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD_NS / 2);
      reg_clk = 1'b0;

      // the next rise lands clock_phase after a clk rise
      if (phase_request) begin
        shift = clk_rise + clock_phase - ($realtime + REG_CLK_PERIOD_NS / 2);
        shift = shift - clk_period * $floor(shift / clk_period);
        phase_request = 1'b0;
        #(shift);
      end
    end
  end

  // flops held back
  string hold_list;
  bit    hold_state;
  bit    hold_cmd_req;
  bit    hold_ack;
  bit    hold_rdata;
  int    hold_backs = 0;

  function automatic void parse_holds(string list);
    string word;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        word = list.substr(start, i - 1);
        start = i + 1;
        case (word)
          "none": ;
          "reg_state": hold_state = 1'b1;
          "cmd_req": hold_cmd_req = 1'b1;
          "reg_ack": hold_ack = 1'b1;
          "reg_rdata": hold_rdata = 1'b1;
          default: $fatal(1, "reg cdc reset: +hold names an unknown flop: %s", word);
        endcase
      end
    end
  endfunction

  // A change of ack_sync just after an edge falls in the capture window of
  // the flops that read it. The chosen ones are put back to their value from
  // before the edge, as if the change had reached them ahead of their clock.
  always @(dut.ack_sync) begin
    if (reg_rst_n_sync === 1'b1 && $realtime > reg_clk_rise && $realtime - reg_clk_rise <= CAPTURE_WINDOW_NS) begin
      hold_backs++;
      if (hold_state) begin
        force dut.reg_state = type(dut.reg_state)'(state_before);
        release dut.reg_state;
      end
      if (hold_cmd_req) begin
        force dut.cmd_req = cmd_req_before;
        release dut.cmd_req;
      end
      if (hold_ack) begin
        force dut.reg_ack = ack_before;
        release dut.reg_ack;
      end
      if (hold_rdata) begin
        force dut.reg_rdata = rdata_before;
        release dut.reg_rdata;
      end
    end
  end

  // acknowledge changes only at reg_clk edges
  int off_edge_changes = 0;

  always @(dut.ack_sync) begin
    if (reg_rst_n_sync === 1'b1) begin
      assert ($realtime == reg_clk_rise)
      else begin
        off_edge_changes++;
        if (off_edge_changes <= REPORT_LIMIT) begin
          $error("reg cdc reset: ack_sync changed %.3f ns after a reg_clk edge", $realtime - reg_clk_rise);
        end
      end
    end
  end

  // register master
  realtime request_time;
  realtime ack_rise_time;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  task automatic transfer(logic write, logic [5:0] address, logic [31:0] data,
                          output logic [31:0] rdata, output string failure);
    bit acked;
    bit dropped;
    string kind;
    kind = write ? "write" : "read";
    failure = "";
    acked = 1'b0;
    dropped = 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    request_time = $realtime;
    for (int cycle = 0; cycle < WAIT_LIMIT && !acked; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    reg_req <= 1'b0;
    if (!acked) begin
      $sformat(failure, "%s of %02h not acknowledged within %0d reg_clk cycles", kind, address, WAIT_LIMIT);
      return;
    end
    for (int cycle = 0; cycle < WAIT_LIMIT && !dropped; cycle++) begin
      @(posedge reg_clk);
      dropped = reg_ack === 1'b0;
    end
    if (!dropped) begin
      $sformat(failure, "reg_ack of the %s of %02h still high %0d reg_clk cycles after reg_req fell",
               kind, address, WAIT_LIMIT);
    end
  endtask

  task automatic checked_transfer(logic write, logic [5:0] address, logic [31:0] data, logic [31:0] expected,
                                  output string failure);
    logic [31:0] rdata;
    transfer(write, address, data, rdata, failure);
    if (failure == "" && ack_rise_time - request_time > HANDSHAKE_LIMIT * REG_CLK_PERIOD_NS + 0.01) begin
      $sformat(failure, "%s of %02h acknowledged %.1f reg_clk cycles after reg_req rose",
               write ? "write" : "read", address, (ack_rise_time - request_time) / REG_CLK_PERIOD_NS);
    end
    if (failure == "" && !write && rdata !== expected) begin
      $sformat(failure, "read of %02h returned %08h, expected %08h", address, rdata, expected);
    end
  endtask

  // both resets, between trials
  task automatic reset_both(real phase);
    clock_phase = phase;
    phase_request = 1'b1;
    reg_req <= 1'b0;
    reg_rst_n = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES + 1) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (reg_rst_n_sync === 1'b1 && rst_n_sync === 1'b1);
    @(posedge reg_clk);
  endtask

  // trials
  int trials = 0;
  int failures = 0;
  real slowest = 0.0;
  string first_failure = "";

  task automatic note(string where, string failure);
    if (failure == "") begin
      return;
    end
    failures++;
    if (failures == 1) begin
      first_failure = {where, ": ", failure};
    end
    if (failures <= REPORT_LIMIT) begin
      $display("reg cdc reset: fail: %s: %s", where, failure);
    end
  endtask

  // Without after_take, rst_n falls delay_ns after the edge ahead of the
  // request. With it, rst_n falls delay_ns after the edge that comes
  // edge_index edges after the rise of ack_sync, so edge 1 is the one that
  // takes the acknowledge.
  task automatic trial(bit after_take, int edge_index, real delay_ns, real phase);
    int unsigned start_generation;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] before_value;
    logic [31:0] after_value;
    realtime reset_fall;
    realtime reset_rise;
    realtime reference;
    string where;
    string failure;
    string source;

    trials++;
    reset_both(phase);
    start_generation = generation;
    checked_transfer(1'b0, FIRST_ADDRESS, '0, register_value(FIRST_ADDRESS, start_generation), failure);
    if (failure != "") begin
      note($sformatf("trial %0d, first read", trials), failure);
      return;
    end

    ack_rise_time = -1.0;
    reset_fall = -1.0;
    reset_rise = -1.0;
    failure = "";
    fork
      begin
        @(posedge reg_clk);
        transfer(1'b0, TRIAL_ADDRESS, '0, rdata, failure);
      end
      begin
        @(posedge reg_clk);
        if (after_take) begin
          fork
            begin
              wait (dut.ack_sync === 1'b0);
              @(posedge dut.ack_sync);
            end
            repeat (WAIT_LIMIT) @(posedge reg_clk);
          join_any
          disable fork;
          #(edge_index * REG_CLK_PERIOD_NS + delay_ns);
        end else begin
          #(delay_ns);
        end
        rst_n = 1'b0;
        reset_fall = $realtime;
        #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
        rst_n = 1'b1;
        reset_rise = $realtime;
      end
    join

    if (after_take) begin
      $sformat(where, "trial %0d, rst_n %.3f ns after edge %0d from the rise of ack_sync, clk phase %.3f ns",
               trials, delay_ns, edge_index, phase);
    end else begin
      $sformat(where, "trial %0d, rst_n %.3f ns after the request, clk phase %.3f ns",
               trials, reset_fall - request_time, phase);
    end

    // the read of the trial
    before_value = register_value(TRIAL_ADDRESS, start_generation);
    after_value = register_value(TRIAL_ADDRESS, start_generation + 1);
    reference = request_time;
    if (reset_fall < ack_rise_time && reset_rise > reference) begin
      reference = reset_rise;
    end
    if (failure == "" && ack_rise_time - reference > slowest) begin
      slowest = ack_rise_time - reference;
    end
    if (failure == "" && ack_rise_time - reference > HANDSHAKE_LIMIT * REG_CLK_PERIOD_NS + 0.01) begin
      $sformat(failure, "read of %02h acknowledged %.1f reg_clk cycles after reg_req rose or rst_n ended",
               TRIAL_ADDRESS, (ack_rise_time - reference) / REG_CLK_PERIOD_NS);
    end
    if (failure == "" && rdata !== before_value && rdata !== after_value) begin
      if (rdata === register_value(FIRST_ADDRESS, start_generation)) begin
        source = "the previous read's value";
      end else begin
        source = "neither";
      end
      $sformat(failure, "read of %02h returned %08h (%s), expected %08h from before or %08h from after rst_n",
               TRIAL_ADDRESS, rdata, source, before_value, after_value);
    end
    if (failure != "") begin
      note(where, failure);
      return;
    end

    // later transfers
    data = {16'hc0de, 16'(trials)};
    checked_transfer(1'b0, NEXT_ADDRESS, '0, register_value(NEXT_ADDRESS, start_generation + 1), failure);
    if (failure == "") checked_transfer(1'b1, WRITE_ADDRESS, data, '0, failure);
    if (failure == "") checked_transfer(1'b0, WRITE_ADDRESS, '0, data, failure);
    if (failure == "") checked_transfer(1'b0, TRIAL_ADDRESS, '0, after_value, failure);
    note(where, failure);
  endtask

  initial begin
    if (!$value$plusargs("hold=%s", hold_list)) begin
      hold_list = "none";
    end
    parse_holds(hold_list);
    $display("reg cdc reset: held back: %s", hold_list);

    // around the edge that takes the acknowledge
    for (int phase = 0; phase < PHASES; phase++) begin
      trial(1'b1, 0, 0.1, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 0, REG_CLK_PERIOD_NS - 0.1, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 1, 0.05, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 1, 0.1, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 1, 0.19, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 1, 0.3, phase * CLK_PERIOD_NS / PHASES);
      trial(1'b1, 2, 0.1, phase * CLK_PERIOD_NS / PHASES);
    end

    // sweep from the edge before the request
    for (real delay = 0.05; delay < SWEEP_CYCLES * REG_CLK_PERIOD_NS; delay += SWEEP_STEP_NS) begin
      trial(1'b0, 0, delay, (trials * 2.9) - CLK_PERIOD_NS * $floor(trials * 2.9 / CLK_PERIOD_NS));
    end

    $display("reg cdc reset: %0d of %0d trials failed, %0d held back, ack_sync changed between reg_clk edges %0d times",
             failures, trials, hold_backs, off_edge_changes);
    $display("reg cdc reset: slowest read acknowledged %.1f reg_clk cycles after reg_req rose or rst_n ended",
             slowest / REG_CLK_PERIOD_NS);
    if (failures > 0) begin
      $display("reg cdc reset: first failure: %s", first_failure);
    end
    if (failures > 0 || off_edge_changes > 0) begin
      $error("reg cdc reset: fail");
    end else begin
      $display("reg cdc reset: pass");
    end
    $finish;
  end

endmodule
