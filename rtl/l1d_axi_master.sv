module l1d_axi_master (
  input  logic            clk,
  input  logic            rst_n,

  // fill requests
  input  logic [3:0]      ar_request,
  input  logic [3:0][26:0] ar_line,
  output logic            ar_take,
  output logic [1:0]      ar_take_fill,

  // read data, registered
  output logic            r_valid,
  output logic [1:0]      r_id,
  output logic [63:0]     r_data,
  output logic            r_error,
  output logic            r_last,

  // store writes
  input  logic            write_valid,
  input  logic [31:3]     write_address,
  input  logic [63:0]     write_data,
  input  logic [7:0]      write_strobe,
  output logic            write_space,

  // write responses, registered
  output logic            response_valid,
  output logic            response_error,

  // axi write address
  output logic [31:0]     m_axi_awaddr,
  output logic [7:0]      m_axi_awlen,
  output logic [2:0]      m_axi_awsize,
  output logic [1:0]      m_axi_awburst,
  output logic [3:0]      m_axi_awcache,
  output logic [2:0]      m_axi_awprot,
  output logic            m_axi_awvalid,
  input  logic            m_axi_awready,

  // axi write data
  output logic [63:0]     m_axi_wdata,
  output logic [7:0]      m_axi_wstrb,
  output logic            m_axi_wlast,
  output logic            m_axi_wvalid,
  input  logic            m_axi_wready,

  // axi write response
  input  logic [1:0]      m_axi_bresp,
  input  logic            m_axi_bvalid,
  output logic            m_axi_bready,

  // axi read address
  output logic [1:0]      m_axi_arid,
  output logic [31:0]     m_axi_araddr,
  output logic [7:0]      m_axi_arlen,
  output logic [2:0]      m_axi_arsize,
  output logic [1:0]      m_axi_arburst,
  output logic [3:0]      m_axi_arcache,
  output logic [2:0]      m_axi_arprot,
  output logic            m_axi_arvalid,
  input  logic            m_axi_arready,

  // axi read data
  input  logic [1:0]      m_axi_rid,
  input  logic [63:0]     m_axi_rdata,
  input  logic [1:0]      m_axi_rresp,
  input  logic            m_axi_rlast,
  input  logic            m_axi_rvalid,
  output logic            m_axi_rready
);

  logic        address_free;
  logic        output_free;
  logic        skid_valid;
  logic [31:3] skid_address;
  logic [63:0] skid_data;
  logic [7:0]  skid_strobe;

  // constant attributes
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wlast = 1'b1;

  // the read address is taken only into an empty register, to keep arready
  // off the fill state
  assign address_free = ~m_axi_arvalid;
  assign ar_take = address_free & |ar_request;
  assign ar_take_fill = ar_request[0] ? 2'd0 : ar_request[1] ? 2'd1 : ar_request[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_arid <= '0;
      m_axi_araddr <= '0;
    end else if (ar_take) begin
      m_axi_arvalid <= 1'b1;
      m_axi_arid <= ar_take_fill;
      m_axi_araddr <= {ar_line[ar_take_fill], 5'd0};
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // read data and write responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
      r_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      m_axi_bready <= 1'b1;
      r_valid <= m_axi_rvalid & m_axi_rready;
      response_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_error <= m_axi_rresp != 2'b00;
    r_last <= m_axi_rlast;
    response_error <= m_axi_bresp != 2'b00;
  end

  // write address and data leave together, each held until its own ready
  assign output_free = (~m_axi_awvalid | m_axi_awready) & (~m_axi_wvalid | m_axi_wready);
  assign write_space = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      m_axi_awvalid <= skid_valid | write_valid;
      m_axi_wvalid <= skid_valid | write_valid;
      skid_valid <= 1'b0;
    end else begin
      if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
      if (write_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awaddr <= '0;
      m_axi_wdata <= '0;
      m_axi_wstrb <= '0;
    end else if (output_free && skid_valid) begin
      m_axi_awaddr <= {skid_address, 3'd0};
      m_axi_wdata <= skid_data;
      m_axi_wstrb <= skid_strobe;
    end else if (output_free && write_valid) begin
      m_axi_awaddr <= {write_address, 3'd0};
      m_axi_wdata <= write_data;
      m_axi_wstrb <= write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      skid_address <= write_address;
      skid_data <= write_data;
      skid_strobe <= write_strobe;
    end
  end

endmodule
