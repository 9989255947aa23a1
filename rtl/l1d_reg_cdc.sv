module l1d_reg_cdc (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [5:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_DONE
  } reg_state_t;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_BUSY,
    CMD_ACK
  } cmd_state_t;

  reg_state_t  reg_state;
  cmd_state_t  cmd_state;

  logic        req_in;
  logic        write_in;
  logic [5:0]  addr_in;
  logic [31:0] wdata_in;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        cmd_req;
  logic        ack_unmasked;
  logic        ack_sync;
  logic        clk_rst_n_on_reg;

  logic        req_sync;
  logic        aborted;
  logic        ack;
  logic [31:0] rdata_hold;

  // port inputs
  always_ff @(posedge reg_clk or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // acknowledge into reg_clk
  l1d_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (ack),
    .q     (ack_unmasked)
  );

  // clk reset into reg_clk
  // rst_n is sampled as data, so that its assertion and its release reach
  // the handshake only at reg_clk edges. for up to two reg_clk cycles after
  // rst_n falls the handshake may still take an acknowledge raised before
  // the reset. its read data holds, because a command carried out again
  // after the reset rewrites it ten clk cycles after rst_n fell at the
  // earliest.
  l1d_sync u_clk_reset_on_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (rst_n),
    .q     (clk_rst_n_on_reg)
  );

  assign ack_sync = ack_unmasked & clk_rst_n_on_reg;

  // register port handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      reg_state <= REG_IDLE;
      cmd_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (req_in && !ack_sync) begin
            cmd_req <= 1'b1;
            reg_state <= REG_WAIT;
          end
        end
        REG_WAIT: begin
          if (ack_sync) begin
            cmd_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_state <= REG_DONE;
          end
        end
        REG_DONE: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // command hold
  // no reset here, so that a reg_clk reset never changes the command while
  // the clk side may still be sampling it
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_IDLE && req_in && !ack_sync) begin
      hold_write <= write_in;
      hold_addr <= addr_in;
      hold_wdata <= wdata_in;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n_sync) begin
    if (!reg_rst_n_sync) begin
      reg_rdata <= '0;
    end else if (reg_state == REG_WAIT && ack_sync) begin
      reg_rdata <= rdata_hold;
    end
  end

  // request into clk
  l1d_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // command sequence
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cmd_state <= CMD_IDLE;
      cmd_valid <= 1'b0;
      aborted <= 1'b0;
      ack <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (cmd_state)
        CMD_IDLE: begin
          if (req_sync) begin
            cmd_valid <= 1'b1;
            aborted <= 1'b0;
            cmd_state <= CMD_BUSY;
          end
        end
        CMD_BUSY: begin
          if (!req_sync) begin
            aborted <= 1'b1;
          end
          if (cmd_done) begin
            if (aborted || !req_sync) begin
              cmd_state <= CMD_IDLE;
            end else begin
              ack <= 1'b1;
              cmd_state <= CMD_ACK;
            end
          end
        end
        CMD_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            cmd_state <= CMD_IDLE;
          end
        end
        default: begin
          cmd_state <= CMD_IDLE;
        end
      endcase
    end
  end

  // command capture
  always_ff @(posedge clk) begin
    if (cmd_state == CMD_IDLE && req_sync) begin
      cmd_write <= hold_write;
      cmd_addr <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  // read data hold
  // no reset here, so that a clk reset cannot change the data while reg_clk
  // may be sampling it
  always_ff @(posedge clk) begin
    if (cmd_state == CMD_BUSY && cmd_done) begin
      rdata_hold <= cmd_rdata;
    end
  end

endmodule
