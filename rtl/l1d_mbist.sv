module l1d_mbist (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  mbist_en,
  input  logic                  rerun,
  input  logic [11:0]           inject_map,
  output logic                  done,
  output logic                  fail,
  output logic [11:0]           fail_map,
  output logic                  active,

  // macro test ports
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_tag_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic [11:0]           bist_pattern,

  // load pipe capture registers
  input  logic [3:0][63:0]      data_capture,
  input  logic [3:0][7:0]       parity_capture,
  input  logic [3:0][45:0]      tag_capture
);

  typedef enum logic [2:0] {
    START,
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  state_t      state;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic [2:0]  drain_count;
  logic [11:0] inject;

  logic        descending;
  logic        two_operations;
  logic        operation_read;
  logic        operation_value;
  logic        last_operation;
  logic        last_address;
  logic        launch;

  logic [2:0]  read_pending;
  logic [2:0]  tag_pending;
  logic [2:0]  expect_pending;
  logic [11:0] mismatch;
  logic [11:0] mismatch_next;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    two_operations = element != 3'd0 && element != LAST_ELEMENT;
    operation_read = element != 3'd0 && !second;
    case (element)
      3'd1: operation_value = second;
      3'd2: operation_value = !second;
      3'd3: operation_value = second;
      3'd4: operation_value = !second;
      default: operation_value = 1'b0;
    endcase
    last_operation = !two_operations || second;
    last_address = descending ? address == 9'd0 : address == LAST_ADDRESS;
    launch = mbist_en && (state == START || ((state == IDLE || state == FINISH) && rerun));
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      state <= START;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      inject <= '0;
      active <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= launch ? ENTER : IDLE;
          active <= launch;
          bist_en <= launch;
        end
        IDLE, FINISH: begin
          if (launch) begin
            state <= ENTER;
            inject <= inject_map;
            active <= 1'b1;
            bist_en <= 1'b1;
            done <= 1'b0;
          end
        end
        ENTER: begin
          element <= '0;
          address <= '0;
          second <= 1'b0;
          state <= MARCH;
        end
        MARCH: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              drain_count <= DRAIN_CYCLES;
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            bist_en <= 1'b0;
            state <= LEAVE;
          end
        end
        LEAVE: begin
          active <= 1'b0;
          done <= 1'b1;
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // macro pins
  // element 0 writes inverted data into the macros of the injection map,
  // so that their first read fails
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      bist_men <= 1'b0;
      bist_tag_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= '0;
    end else begin
      bist_men <= state == MARCH;
      bist_tag_men <= state == MARCH && address[8:6] == 3'd0;
      bist_wen <= state == MARCH && !operation_read;
      bist_ren <= state == MARCH && operation_read;
      bist_addr <= address;
      bist_pattern <= {12{operation_value}} ^ ((element == 3'd0) ? inject : 12'd0);
    end
  end

  // read tracking
  // a read reaches the capture registers two cycles after its pins
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      read_pending <= '0;
      tag_pending <= '0;
      expect_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], state == MARCH && operation_read};
      tag_pending <= {tag_pending[1:0], state == MARCH && operation_read && address[8:6] == 3'd0};
      expect_pending <= {expect_pending[1:0], operation_value};
    end
  end

  // compare
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch_next[i] = read_pending[2] && (data_capture[i] != {64{expect_pending[2]}});
      mismatch_next[4 + i] = read_pending[2] && (parity_capture[i] != {8{expect_pending[2]}});
      mismatch_next[8 + i] = tag_pending[2] && (tag_capture[i] != {46{expect_pending[2]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      mismatch <= '0;
      fail_map <= '0;
      fail <= 1'b0;
    end else begin
      mismatch <= mismatch_next;
      if (launch) begin
        fail_map <= '0;
        fail <= 1'b0;
      end else begin
        fail_map <= fail_map | mismatch;
        fail <= fail | (mismatch != '0);
      end
    end
  end

endmodule
