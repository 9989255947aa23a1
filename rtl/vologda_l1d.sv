module vologda_l1d #(
  parameter int SB_DEPTH = 16
) (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // core request
  input  logic        core_req_valid,
  output logic        core_req_ready,
  input  logic        core_req_write,
  input  logic [2:0]  core_req_id,
  input  logic [31:0] core_req_addr,
  input  logic [7:0]  core_req_be,
  input  logic [63:0] core_req_wdata,

  // core response
  output logic        core_rsp_valid,
  output logic [2:0]  core_rsp_id,
  output logic [63:0] core_rsp_rdata,
  output logic        core_rsp_error,

  // axi write address
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic [3:0]  m_axi_awcache,
  output logic [2:0]  m_axi_awprot,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,

  // axi write data
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,

  // axi write response
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // axi read address
  output logic [1:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,

  // axi read data
  input  logic [1:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  import l1d_pkg::*;

  localparam int SLOT_W = $clog2(SB_DEPTH);

  // resets
  logic rst_n_sync;
  logic reg_rst_n_sync;

  // request in l1
  logic                request_valid;
  logic                request_write;
  logic                request_replay;
  logic [2:0]          request_id;
  logic [31:3]         request_address;
  logic [7:0]          request_be;
  logic [63:0]         request_wdata;

  // slot plan
  logic                slot_request;
  logic                replay_wanted;
  logic                replay_grant;
  logic                core_block;
  logic                writeback_start;
  logic [1:0]          writeback_start_fill;
  logic                select_valid;
  logic [1:0]          select_fill;
  logic [1:0]          select_word;
  logic                prepare_valid;
  logic [1:0]          prepare_fill;
  logic [1:0]          prepare_word;
  logic                slot_valid;

  // l3 lookup
  logic                lookup_replay;
  logic [2:0]          lookup_id;
  logic [31:3]         lookup_address;
  logic [6:0]          read_set;
  logic                stage_replay;
  logic [2:0]          stage_id;
  logic [SB_DEPTH-1:0] forward_mask;
  logic [3:0]          way_valid;
  logic [2:0]          way_lru;
  logic [3:0]          clear_ways;
  logic                touch_valid;
  logic [1:0]          touch_way;

  // miss table
  logic [1:0]          entry_state;
  logic [1:0]          entry_fill;
  logic                entry_parity_seen;
  logic [SB_DEPTH-1:0] entry_age;
  logic                parked_match;
  logic [SB_DEPTH-1:0] attach_age;
  logic                entry_refetch;
  logic [1:0]          entry_refetch_way;
  logic                line_refetch;
  logic [1:0]          line_refetch_way;
  logic                parked_any;
  logic [3:0]          parked_ways;
  logic                alloc_block;
  logic                update_valid;
  logic [1:0]          update_state;
  logic [1:0]          update_fill;
  logic                update_parity_seen;
  logic                update_first;
  logic                update_attach;
  logic                update_refetch;
  logic [1:0]          update_refetch_way;

  // store buffer
  logic [SLOT_W-1:0]   reserve_slot;
  logic [7:0]          forward_valid;
  logic [63:0]         forward_data;
  logic [SB_DEPTH-1:0] entry_valid;
  logic                store_alloc_valid;
  logic [SLOT_W-1:0]   store_alloc_slot;
  logic                store_alloc_hit_valid;
  logic [1:0]          store_alloc_hit_way;
  logic                store_alloc_hold;
  logic                store_alloc_ref_valid;
  logic [1:0]          store_alloc_ref;
  logic [3:0]          strip_ways;
  logic                take_valid;
  logic [1:0]          take_way;
  logic [1:0]          take_fill;
  logic                drop_ref;
  logic                release_line;
  logic [1:0]          merge_fill;
  logic [1:0]          merge_word;
  logic [SB_DEPTH-1:0] merge_age;
  logic [7:0]          merge_valid;
  logic [63:0]         merge_data;
  logic                drain_ready;
  logic [31:3]         drain_address;
  logic [7:0]          drain_be;
  logic [63:0]         drain_data;
  logic [7:0]          drain_parity;
  logic                drain_hit_valid;
  logic [1:0]          drain_hit_way;
  logic                drain_forced;
  logic                drain_go;
  logic                retire_valid;
  logic [SLOT_W-1:0]   retire_slot;
  logic                poison_valid;
  logic [1:0]          poison_fill;
  logic                response_clear;
  logic [6:0]          response_set;
  logic [1:0]          response_way;

  // fill buffers
  logic [3:0]          pending_match;
  logic [3:0]          replay_match;
  logic [3:0]          reserved_ways;
  logic [3:0]          fill_free;
  logic [3:0]          fill_pending;
  logic [3:0][1:0]     fill_way;
  logic [3:0]          fill_replay;
  logic [3:0]          fill_failed;
  logic                fill_alloc_valid;
  logic [1:0]          fill_alloc_fill;
  logic [1:0]          fill_alloc_way;
  logic [SB_DEPTH-1:0] fill_alloc_age;
  logic                fill_attach_valid;
  logic [1:0]          fill_attach_fill;
  logic [SB_DEPTH-1:0] fill_attach_age;
  logic [3:0]          fill_waiters;
  logic [3:0]          release_fill;
  logic [3:0]          release_strip;
  logic [3:0]          writeback_wanted;
  logic [63:0]         writeback_data;
  logic [7:0]          writeback_parity;
  logic [22:0]         writeback_tag_entry;
  logic [6:0]          writeback_set;
  logic [1:0]          writeback_way;
  logic [1:0]          writeback_word;
  logic                fill_set_valid;
  logic                fill_touch;

  // axi side
  logic [3:0]          ar_request;
  logic [3:0][26:0]    ar_line;
  logic                ar_take;
  logic [1:0]          ar_take_fill;
  logic                r_valid;
  logic [1:0]          r_id;
  logic [63:0]         r_data;
  logic                r_error;
  logic                r_last;
  logic                write_space;
  logic                response_valid;
  logic                response_error;

  // recovery
  logic                cmd_valid;
  logic                cmd_write;
  logic [5:0]          cmd_addr;
  logic [31:0]         cmd_wdata;
  logic                cmd_done;
  logic [31:0]         cmd_rdata;
  logic                pipe_repeat_error;
  logic                pipe_event_valid;
  logic [2:0]          pipe_event_kind;
  logic [6:0]          pipe_event_set;
  logic [1:0]          pipe_event_way;
  logic                fill_event_valid;
  logic [6:0]          fill_event_set;
  logic [1:0]          fill_event_way;
  logic                write_event_valid;
  logic [6:0]          write_event_set;
  logic [1:0]          write_event_way;
  logic                write_event_way_valid;
  logic                invalidate_request;
  logic                invalidate_done;
  logic                invalidate_clear;
  logic                inject_data_arm;
  logic                inject_tag_arm;
  logic [2:0]          inject_data_lane;
  logic [1:0]          inject_tag_bit;
  logic                inject_used;

  // memory test
  logic                mbist_rerun;
  logic [11:0]         mbist_inject_map;
  logic [11:0]         mbist_fail_map;
  logic                mbist_active;
  logic                bist_en;
  logic                bist_men;
  logic                bist_tag_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [8:0]          bist_addr;
  logic [11:0]         bist_pattern;

  // macro pins
  logic [3:0]          data_enable;
  logic                data_write;
  logic                data_read;
  logic [8:0]          data_address;
  logic [63:0]         data_write_data;
  logic [63:0]         data_bit_mask;
  logic [15:0]         parity_write_data;
  logic [15:0]         parity_bit_mask;
  logic [3:0]          tag_enable;
  logic                tag_write;
  logic                tag_read;
  logic [5:0]          tag_address;
  logic [63:0]         tag_write_data;
  logic [63:0]         tag_bit_mask;
  logic [3:0][63:0]    data_read_data;
  logic [3:0][15:0]    parity_read_data;
  logic [3:0][63:0]    tag_read_data;
  logic [3:0][7:0]     parity_used;
  logic [3:0][45:0]    tag_used;
  logic [3:0][63:0]    data_capture;
  logic [3:0][7:0]     parity_capture;
  logic [3:0][45:0]    tag_capture;

  // the byte offset of a core address, the scan inputs and the spare macro
  // bits are not read here. the scan chains are stitched in the layout.
  logic                inputs_unused;
  logic                macro_bits_unused;

  assign inputs_unused = ^{core_req_addr[2:0], scan_in};

  assign scan_out = '0;

  // reset synchronizers
  l1d_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  l1d_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // core port and miss table
  assign core_block = mbist_en | mbist_active;

  l1d_core_port #(
    .SB_DEPTH (SB_DEPTH)
  ) u_core_port (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .core_req_valid     (core_req_valid),
    .core_req_ready     (core_req_ready),
    .core_req_write     (core_req_write),
    .core_req_id        (core_req_id),
    .core_req_address   (core_req_addr[31:3]),
    .core_req_be        (core_req_be),
    .core_req_wdata     (core_req_wdata),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_replay     (request_replay),
    .request_id         (request_id),
    .request_address    (request_address),
    .request_be         (request_be),
    .request_wdata      (request_wdata),
    .slot_request       (slot_request),
    .replay_wanted      (replay_wanted),
    .replay_grant       (replay_grant),
    .block              (core_block),
    .retire_valid       (retire_valid),
    .retire_slot        (retire_slot),
    .stage_replay       (stage_replay),
    .stage_id           (stage_id),
    .forward_mask       (forward_mask),
    .lookup_replay      (lookup_replay),
    .lookup_id          (lookup_id),
    .lookup_address     (lookup_address),
    .entry_valid        (entry_valid),
    .entry_state        (entry_state),
    .entry_fill         (entry_fill),
    .entry_parity_seen  (entry_parity_seen),
    .entry_age          (entry_age),
    .parked_match       (parked_match),
    .attach_age         (attach_age),
    .entry_refetch      (entry_refetch),
    .entry_refetch_way  (entry_refetch_way),
    .line_refetch       (line_refetch),
    .line_refetch_way   (line_refetch_way),
    .parked_any         (parked_any),
    .parked_ways        (parked_ways),
    .update_valid       (update_valid),
    .update_state       (update_state),
    .update_fill        (update_fill),
    .update_parity_seen (update_parity_seen),
    .update_first       (update_first),
    .update_attach      (update_attach),
    .update_refetch     (update_refetch),
    .update_refetch_way (update_refetch_way),
    .fill_free          (fill_free),
    .fill_replay        (fill_replay),
    .fill_waiters       (fill_waiters),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done),
    .invalidate_clear   (invalidate_clear),
    .alloc_block        (alloc_block)
  );

  // array slots
  l1d_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .writeback_wanted     (writeback_wanted),
    .replay_wanted        (replay_wanted),
    .drain_forced         (drain_forced),
    .slot_request         (slot_request),
    .replay_grant         (replay_grant),
    .writeback_start      (writeback_start),
    .writeback_start_fill (writeback_start_fill),
    .select_valid         (select_valid),
    .select_fill          (select_fill),
    .select_word          (select_word),
    .prepare_valid        (prepare_valid),
    .prepare_fill         (prepare_fill),
    .prepare_word         (prepare_word),
    .slot_valid           (slot_valid),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address[11:3]),
    .writeback_data       (writeback_data),
    .writeback_parity     (writeback_parity),
    .writeback_tag_entry  (writeback_tag_entry),
    .writeback_set        (writeback_set),
    .writeback_way        (writeback_way),
    .writeback_word       (writeback_word),
    .drain_ready          (drain_ready),
    .drain_address        (drain_address[11:3]),
    .drain_be             (drain_be),
    .drain_data           (drain_data),
    .drain_parity         (drain_parity),
    .drain_hit_valid      (drain_hit_valid),
    .drain_hit_way        (drain_hit_way),
    .write_space          (write_space),
    .drain_go             (drain_go),
    .data_enable          (data_enable),
    .data_write           (data_write),
    .data_read            (data_read),
    .data_address         (data_address),
    .data_write_data      (data_write_data),
    .data_bit_mask        (data_bit_mask),
    .parity_write_data    (parity_write_data),
    .parity_bit_mask      (parity_bit_mask),
    .tag_enable           (tag_enable),
    .tag_write            (tag_write),
    .tag_read             (tag_read),
    .tag_address          (tag_address),
    .tag_write_data       (tag_write_data),
    .tag_bit_mask         (tag_bit_mask)
  );

  // macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign parity_used[w] = parity_read_data[w][7:0];
    assign tag_used[w] = {tag_read_data[w][54:32], tag_read_data[w][22:0]};
  end

  assign macro_bits_unused = ^{parity_read_data[0][15:8], parity_read_data[1][15:8],
                               parity_read_data[2][15:8], parity_read_data[3][15:8],
                               tag_read_data[0][63:55], tag_read_data[0][31:23],
                               tag_read_data[1][63:55], tag_read_data[1][31:23],
                               tag_read_data[2][63:55], tag_read_data[2][31:23],
                               tag_read_data[3][63:55], tag_read_data[3][31:23]};

  l1d_sram_data u_data0 (
    .clk             (clk),
    .enable          (data_enable[0]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (data_write_data),
    .bit_mask        (data_bit_mask),
    .read_data       (data_read_data[0]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({64{bist_pattern[0]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_data u_data1 (
    .clk             (clk),
    .enable          (data_enable[1]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (data_write_data),
    .bit_mask        (data_bit_mask),
    .read_data       (data_read_data[1]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({64{bist_pattern[1]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_data u_data2 (
    .clk             (clk),
    .enable          (data_enable[2]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (data_write_data),
    .bit_mask        (data_bit_mask),
    .read_data       (data_read_data[2]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({64{bist_pattern[2]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_data u_data3 (
    .clk             (clk),
    .enable          (data_enable[3]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (data_write_data),
    .bit_mask        (data_bit_mask),
    .read_data       (data_read_data[3]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({64{bist_pattern[3]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_parity u_parity0 (
    .clk             (clk),
    .enable          (data_enable[0]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (parity_write_data),
    .bit_mask        (parity_bit_mask),
    .read_data       (parity_read_data[0]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({16{bist_pattern[4]}}),
    .bist_bit_mask   ({16{1'b1}})
  );

  l1d_sram_parity u_parity1 (
    .clk             (clk),
    .enable          (data_enable[1]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (parity_write_data),
    .bit_mask        (parity_bit_mask),
    .read_data       (parity_read_data[1]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({16{bist_pattern[5]}}),
    .bist_bit_mask   ({16{1'b1}})
  );

  l1d_sram_parity u_parity2 (
    .clk             (clk),
    .enable          (data_enable[2]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (parity_write_data),
    .bit_mask        (parity_bit_mask),
    .read_data       (parity_read_data[2]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({16{bist_pattern[6]}}),
    .bist_bit_mask   ({16{1'b1}})
  );

  l1d_sram_parity u_parity3 (
    .clk             (clk),
    .enable          (data_enable[3]),
    .write           (data_write),
    .read            (data_read),
    .address         (data_address),
    .write_data      (parity_write_data),
    .bit_mask        (parity_bit_mask),
    .read_data       (parity_read_data[3]),
    .bist_enable     (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr),
    .bist_write_data ({16{bist_pattern[7]}}),
    .bist_bit_mask   ({16{1'b1}})
  );

  l1d_sram_tag u_tag0 (
    .clk             (clk),
    .enable          (tag_enable[0]),
    .write           (tag_write),
    .read            (tag_read),
    .address         (tag_address),
    .write_data      (tag_write_data),
    .bit_mask        (tag_bit_mask),
    .read_data       (tag_read_data[0]),
    .bist_enable     (bist_en),
    .bist_men        (bist_tag_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr[5:0]),
    .bist_write_data ({64{bist_pattern[8]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_tag u_tag1 (
    .clk             (clk),
    .enable          (tag_enable[1]),
    .write           (tag_write),
    .read            (tag_read),
    .address         (tag_address),
    .write_data      (tag_write_data),
    .bit_mask        (tag_bit_mask),
    .read_data       (tag_read_data[1]),
    .bist_enable     (bist_en),
    .bist_men        (bist_tag_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr[5:0]),
    .bist_write_data ({64{bist_pattern[9]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_tag u_tag2 (
    .clk             (clk),
    .enable          (tag_enable[2]),
    .write           (tag_write),
    .read            (tag_read),
    .address         (tag_address),
    .write_data      (tag_write_data),
    .bit_mask        (tag_bit_mask),
    .read_data       (tag_read_data[2]),
    .bist_enable     (bist_en),
    .bist_men        (bist_tag_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr[5:0]),
    .bist_write_data ({64{bist_pattern[10]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  l1d_sram_tag u_tag3 (
    .clk             (clk),
    .enable          (tag_enable[3]),
    .write           (tag_write),
    .read            (tag_read),
    .address         (tag_address),
    .write_data      (tag_write_data),
    .bit_mask        (tag_bit_mask),
    .read_data       (tag_read_data[3]),
    .bist_enable     (bist_en),
    .bist_men        (bist_tag_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_address    (bist_addr[5:0]),
    .bist_write_data ({64{bist_pattern[11]}}),
    .bist_bit_mask   ({64{1'b1}})
  );

  // load pipeline
  l1d_load_pipe #(
    .SB_DEPTH (SB_DEPTH)
  ) u_load_pipe (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .l1_valid              (request_valid),
    .l1_write              (request_write),
    .l1_replay             (request_replay),
    .l1_id                 (request_id),
    .l1_address            (request_address),
    .l1_slot               (reserve_slot),
    .data_read             (data_read_data),
    .parity_read           (parity_used),
    .tag_read              (tag_used),
    .data_capture          (data_capture),
    .parity_capture        (parity_capture),
    .tag_capture           (tag_capture),
    .read_set              (read_set),
    .stage_replay          (stage_replay),
    .stage_id              (stage_id),
    .way_valid             (way_valid),
    .way_lru               (way_lru),
    .lookup_replay         (lookup_replay),
    .lookup_id             (lookup_id),
    .lookup_address        (lookup_address),
    .forward_valid         (forward_valid),
    .forward_data          (forward_data),
    .entry_valid           (entry_valid),
    .store_alloc_valid     (store_alloc_valid),
    .store_alloc_slot      (store_alloc_slot),
    .store_alloc_hit_valid (store_alloc_hit_valid),
    .store_alloc_hit_way   (store_alloc_hit_way),
    .store_alloc_hold      (store_alloc_hold),
    .store_alloc_ref_valid (store_alloc_ref_valid),
    .store_alloc_ref       (store_alloc_ref),
    .strip_ways            (strip_ways),
    .take_valid            (take_valid),
    .take_way              (take_way),
    .take_fill             (take_fill),
    .drop_ref              (drop_ref),
    .release_line          (release_line),
    .entry_state           (entry_state),
    .entry_fill            (entry_fill),
    .entry_parity_seen     (entry_parity_seen),
    .entry_age             (entry_age),
    .parked_match          (parked_match),
    .attach_age            (attach_age),
    .entry_refetch         (entry_refetch),
    .entry_refetch_way     (entry_refetch_way),
    .line_refetch          (line_refetch),
    .line_refetch_way      (line_refetch_way),
    .parked_any            (parked_any),
    .parked_ways           (parked_ways),
    .alloc_block           (alloc_block),
    .update_valid          (update_valid),
    .update_state          (update_state),
    .update_fill           (update_fill),
    .update_parity_seen    (update_parity_seen),
    .update_first          (update_first),
    .update_attach         (update_attach),
    .update_refetch        (update_refetch),
    .update_refetch_way    (update_refetch_way),
    .pending_match         (pending_match),
    .replay_match          (replay_match),
    .reserved_ways         (reserved_ways),
    .fill_free             (fill_free),
    .fill_way              (fill_way),
    .fill_failed           (fill_failed),
    .fill_alloc_valid      (fill_alloc_valid),
    .fill_alloc_fill       (fill_alloc_fill),
    .fill_alloc_way        (fill_alloc_way),
    .fill_alloc_age        (fill_alloc_age),
    .fill_attach_valid     (fill_attach_valid),
    .fill_attach_fill      (fill_attach_fill),
    .fill_attach_age       (fill_attach_age),
    .clear_ways            (clear_ways),
    .touch_valid           (touch_valid),
    .touch_way             (touch_way),
    .rsp_valid             (core_rsp_valid),
    .rsp_id                (core_rsp_id),
    .rsp_rdata             (core_rsp_rdata),
    .rsp_error             (core_rsp_error),
    .rsp_repeat_error      (pipe_repeat_error),
    .pipe_event_valid      (pipe_event_valid),
    .pipe_event_kind       (pipe_event_kind),
    .pipe_event_set        (pipe_event_set),
    .pipe_event_way        (pipe_event_way)
  );

  // valid bits and replacement
  l1d_valid_lru u_valid_lru (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .read_set         (read_set),
    .read_valid       (way_valid),
    .read_lru         (way_lru),
    .lookup_set       (lookup_address[11:5]),
    .lookup_clear     (clear_ways),
    .lookup_touch     (touch_valid),
    .lookup_touch_way (touch_way),
    .fill_set_valid   (fill_set_valid),
    .fill_touch       (fill_touch),
    .fill_set         (writeback_set),
    .fill_way         (writeback_way),
    .response_clear   (response_clear),
    .response_set     (response_set),
    .response_way     (response_way),
    .invalidate_clear (invalidate_clear)
  );

  // store buffer
  l1d_store_buffer #(
    .SB_DEPTH (SB_DEPTH)
  ) u_store_buffer (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .scan_en               (scan_en),
    .reserve_valid         (request_valid & request_write),
    .reserve_address       (request_address),
    .reserve_be            (request_be),
    .reserve_data          (request_wdata),
    .reserve_slot          (reserve_slot),
    .lookup_address        (lookup_address),
    .lookup_mask           (forward_mask),
    .forward_valid         (forward_valid),
    .forward_data          (forward_data),
    .entry_valid           (entry_valid),
    .alloc_valid           (store_alloc_valid),
    .alloc_slot            (store_alloc_slot),
    .alloc_hit_valid       (store_alloc_hit_valid),
    .alloc_hit_way         (store_alloc_hit_way),
    .alloc_hold            (store_alloc_hold),
    .alloc_ref_valid       (store_alloc_ref_valid),
    .alloc_ref             (store_alloc_ref),
    .strip_ways            (strip_ways),
    .take_valid            (take_valid),
    .take_way              (take_way),
    .take_fill             (take_fill),
    .drop_ref              (drop_ref),
    .release_line          (release_line),
    .release_fill          (release_fill),
    .release_strip         (release_strip),
    .invalidate_clear      (invalidate_clear),
    .merge_fill            (merge_fill),
    .merge_word            (merge_word),
    .merge_age             (merge_age),
    .merge_valid           (merge_valid),
    .merge_data            (merge_data),
    .drain_ready           (drain_ready),
    .drain_address         (drain_address),
    .drain_be              (drain_be),
    .drain_data            (drain_data),
    .drain_parity          (drain_parity),
    .drain_hit_valid       (drain_hit_valid),
    .drain_hit_way         (drain_hit_way),
    .drain_forced          (drain_forced),
    .drain_go              (drain_go),
    .response_valid        (response_valid),
    .response_error        (response_error),
    .fill_pending          (fill_pending),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .poison_valid          (poison_valid),
    .poison_fill           (poison_fill),
    .clear_valid           (response_clear),
    .clear_set             (response_set),
    .clear_way             (response_way),
    .write_event_valid     (write_event_valid),
    .write_event_set       (write_event_set),
    .write_event_way       (write_event_way),
    .write_event_way_valid (write_event_way_valid)
  );

  // fill buffers
  l1d_fill_buffers #(
    .SB_DEPTH (SB_DEPTH)
  ) u_fill_buffers (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .scan_en              (scan_en),
    .lookup_line          (lookup_address[31:5]),
    .pending_match        (pending_match),
    .replay_match         (replay_match),
    .reserved_ways        (reserved_ways),
    .fill_free            (fill_free),
    .fill_way             (fill_way),
    .fill_replay          (fill_replay),
    .fill_failed          (fill_failed),
    .alloc_valid          (fill_alloc_valid),
    .alloc_fill           (fill_alloc_fill),
    .alloc_line           (lookup_address[31:5]),
    .alloc_way            (fill_alloc_way),
    .alloc_age            (fill_alloc_age),
    .attach_valid         (fill_attach_valid),
    .attach_fill          (fill_attach_fill),
    .attach_age           (fill_attach_age),
    .retire_valid         (retire_valid),
    .retire_slot          (retire_slot),
    .poison_valid         (poison_valid),
    .poison_fill          (poison_fill),
    .fill_pending         (fill_pending),
    .ar_request           (ar_request),
    .ar_line              (ar_line),
    .ar_take              (ar_take),
    .ar_take_fill         (ar_take_fill),
    .r_valid              (r_valid),
    .r_id                 (r_id),
    .r_data               (r_data),
    .r_error              (r_error),
    .r_last               (r_last),
    .writeback_wanted     (writeback_wanted),
    .writeback_start      (writeback_start),
    .writeback_start_fill (writeback_start_fill),
    .select_valid         (select_valid),
    .select_fill          (select_fill),
    .select_word          (select_word),
    .prepare_valid        (prepare_valid),
    .prepare_fill         (prepare_fill),
    .prepare_word         (prepare_word),
    .slot_valid           (slot_valid),
    .merge_fill           (merge_fill),
    .merge_word           (merge_word),
    .merge_age            (merge_age),
    .merge_valid          (merge_valid),
    .merge_data           (merge_data),
    .writeback_data       (writeback_data),
    .writeback_parity     (writeback_parity),
    .writeback_tag_entry  (writeback_tag_entry),
    .writeback_set        (writeback_set),
    .writeback_way        (writeback_way),
    .writeback_word       (writeback_word),
    .set_valid            (fill_set_valid),
    .touch_valid          (fill_touch),
    .inject_data_arm      (inject_data_arm),
    .inject_tag_arm       (inject_tag_arm),
    .inject_data_lane     (inject_data_lane),
    .inject_tag_bit       (inject_tag_bit),
    .inject_used          (inject_used),
    .waiters              (fill_waiters),
    .release_fill         (release_fill),
    .release_strip        (release_strip),
    .fill_event_valid     (fill_event_valid),
    .fill_event_set       (fill_event_set),
    .fill_event_way       (fill_event_way)
  );

  // axi master
  l1d_axi_master u_axi_master (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .ar_request     (ar_request),
    .ar_line        (ar_line),
    .ar_take        (ar_take),
    .ar_take_fill   (ar_take_fill),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_error        (r_error),
    .r_last         (r_last),
    .write_valid    (drain_go),
    .write_address  (drain_address),
    .write_data     (drain_data),
    .write_strobe   (drain_be),
    .write_space    (write_space),
    .response_valid (response_valid),
    .response_error (response_error),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // register port
  l1d_reg_cdc u_reg_cdc (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_sync     (rst_n_sync),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

  // error log, counters and register file
  l1d_recovery #(
    .SB_DEPTH (SB_DEPTH)
  ) u_recovery (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .scan_en               (scan_en),
    .cmd_valid             (cmd_valid),
    .cmd_write             (cmd_write),
    .cmd_addr              (cmd_addr),
    .cmd_wdata             (cmd_wdata),
    .cmd_done              (cmd_done),
    .cmd_rdata             (cmd_rdata),
    .pipe_repeat_error     (pipe_repeat_error),
    .pipe_event_valid      (pipe_event_valid),
    .pipe_event_kind       (pipe_event_kind),
    .pipe_event_set        (pipe_event_set),
    .pipe_event_way        (pipe_event_way),
    .fill_event_valid      (fill_event_valid),
    .fill_event_set        (fill_event_set),
    .fill_event_way        (fill_event_way),
    .write_event_valid     (write_event_valid),
    .write_event_set       (write_event_set),
    .write_event_way       (write_event_way),
    .write_event_way_valid (write_event_way_valid),
    .invalidate_request    (invalidate_request),
    .invalidate_done       (invalidate_done),
    .inject_data_arm       (inject_data_arm),
    .inject_tag_arm        (inject_tag_arm),
    .inject_data_lane      (inject_data_lane),
    .inject_tag_bit        (inject_tag_bit),
    .inject_used           (inject_used),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .mbist_fail_map        (mbist_fail_map),
    .mbist_rerun           (mbist_rerun),
    .mbist_inject_map      (mbist_inject_map)
  );

  // memory test
  l1d_mbist u_mbist (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .mbist_en       (mbist_en),
    .rerun          (mbist_rerun),
    .inject_map     (mbist_inject_map),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .fail_map       (mbist_fail_map),
    .active         (mbist_active),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_tag_men   (bist_tag_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .data_capture   (data_capture),
    .parity_capture (parity_capture),
    .tag_capture    (tag_capture)
  );

endmodule
