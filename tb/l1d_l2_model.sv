module l1d_l2_model
  import l1d_ref_model::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] m_axi_awaddr,
  input  logic        m_axi_awvalid,
  output logic        m_axi_awready,
  input  logic [63:0] m_axi_wdata,
  input  logic [7:0]  m_axi_wstrb,
  input  logic        m_axi_wvalid,
  output logic        m_axi_wready,
  output logic [1:0]  m_axi_bresp,
  output logic        m_axi_bvalid,
  input  logic        m_axi_bready,

  input  logic [1:0]  m_axi_arid,
  input  logic [31:0] m_axi_araddr,
  input  logic        m_axi_arvalid,
  output logic        m_axi_arready,
  output logic [1:0]  m_axi_rid,
  output logic [63:0] m_axi_rdata,
  output logic [1:0]  m_axi_rresp,
  output logic        m_axi_rlast,
  output logic        m_axi_rvalid,
  input  logic        m_axi_rready
);

  typedef struct {
    logic [1:0]  id;
    logic [26:0] line;
    int          beat;
    longint      ready_cycle;
    bit          snapshot;
    logic [63:0] data [4];
    int          error_beat;
  } read_burst;

  typedef struct {
    logic [1:0]  resp;
    longint      ready_cycle;
    bit          late;
    logic [28:0] index;
    logic [63:0] data;
    logic [7:0]  strb;
  } write_response;

  // memory and settings, written by the testbench
  logic [63:0] memory [logic [28:0]];

  int     read_latency;
  int     read_jitter;
  int     write_latency;
  int     write_jitter;
  int     ar_stall_percent;
  int     aw_stall_percent;
  int     w_stall_percent;
  int     r_gap_percent;
  int     b_gap_percent;
  int     late_write_percent;
  bit     interleave;
  bit     hold_r;
  bit     hold_b;
  bit     hold_w;
  bit     hold_aw;
  bit     hold_ar;
  bit     held_lines [logic [26:0]];

  // A late write reaches the memory only when its response is raised, so that a read taken
  // after the write may still return the old bytes, as AXI allows.
  // A read error fails one beat of the next burst to read_error_line. A write error refuses
  // the next write to write_error_index. Each clears once used unless its sticky bit is set.
  // read_error_every fails the first beat of every burst.
  bit          read_error_armed;
  bit          read_error_every;
  bit          read_error_sticky;
  logic [26:0] read_error_line;
  int          read_error_beat;
  bit          write_error_armed;
  bit          write_error_sticky;
  logic [28:0] write_error_index;

  // counts for the testbench
  int      reads_accepted;
  int      writes_accepted;
  int      read_bursts_done;
  longint  last_r_last_cycle;

  longint        cycle;
  logic [31:0]   random_state;
  read_burst     bursts [$];
  logic [31:0]   aw_queue [$];
  logic [63:0]   w_data_queue [$];
  logic [7:0]    w_strb_queue [$];
  write_response b_queue [$];

  function automatic logic [63:0] read_word(logic [28:0] index);
    if (memory.exists(index)) return memory[index];
    return default_word(index);
  endfunction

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

  // Writes behind a late one are late too, so that writes reach the memory in order.
  function automatic bit late_pending();
    foreach (b_queue[i]) begin
      if (b_queue[i].late) return 1;
    end
    return 0;
  endfunction

  function void seed(int value);
    random_state = 32'(value) * 32'h2545_F491 + 32'h1234_5679;
    if (random_state == 0) random_state = 32'h1;
  endfunction

  function void defaults();
    read_latency = 6;
    read_jitter = 0;
    write_latency = 4;
    write_jitter = 0;
    ar_stall_percent = 0;
    aw_stall_percent = 0;
    w_stall_percent = 0;
    r_gap_percent = 0;
    b_gap_percent = 0;
    late_write_percent = 0;
    interleave = 0;
    hold_r = 0;
    hold_b = 0;
    hold_w = 0;
    hold_aw = 0;
    hold_ar = 0;
    held_lines.delete();
    read_error_armed = 0;
    read_error_every = 0;
    read_error_sticky = 0;
    write_error_armed = 0;
    write_error_sticky = 0;
  endfunction

  function void clear_memory();
    memory.delete();
  endfunction

  initial begin
    cycle = 0;
    seed(1);
    defaults();
    reads_accepted = 0;
    writes_accepted = 0;
    read_bursts_done = 0;
    last_r_last_cycle = 0;
  end

  // The port is reset with rst_n, which drops every transaction in flight and keeps the memory.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      b_queue.delete();
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rid <= '0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      m_axi_rlast <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_bresp <= '0;
    end else begin
      cycle++;

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        read_burst burst;
        burst.id = m_axi_arid;
        burst.line = m_axi_araddr[31:5];
        burst.beat = 0;
        burst.ready_cycle = cycle + longint'(read_latency) + longint'(next_random(read_jitter + 1));
        burst.snapshot = chance(50);
        burst.error_beat = -1;
        for (int k = 0; k < 4; k++) burst.data[k] = read_word({m_axi_araddr[31:5], 2'(k)});
        if (read_error_armed && read_error_line == m_axi_araddr[31:5]) begin
          burst.error_beat = read_error_beat;
          if (!read_error_sticky) read_error_armed = 0;
        end
        if (read_error_every) burst.error_beat = 0;
        bursts.push_back(burst);
        reads_accepted++;
      end

      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        foreach (bursts[i]) begin
          if (bursts[i].id == m_axi_rid) begin
            bursts[i].beat++;
            if (bursts[i].beat == 4) begin
              bursts.delete(i);
              read_bursts_done++;
              last_r_last_cycle = cycle;
            end
            break;
          end
        end
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        int choice;
        int ready_count;
        choice = -1;
        ready_count = 0;
        if (!hold_r && !chance(r_gap_percent)) begin
          foreach (bursts[i]) begin
            bit older_same_id;
            older_same_id = 0;
            for (int j = 0; j < i; j++) older_same_id |= bursts[j].id == bursts[i].id;
            if (!older_same_id && bursts[i].ready_cycle <= cycle && !held_lines.exists(bursts[i].line)) begin
              ready_count++;
              if (choice < 0 || (interleave && next_random(ready_count) == 0)) choice = i;
            end
          end
        end
        if (choice >= 0) begin
          int beat;
          logic [28:0] index;
          beat = bursts[choice].beat;
          index = {bursts[choice].line, 2'(beat)};
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= bursts[choice].id;
          m_axi_rdata <= bursts[choice].snapshot ? bursts[choice].data[beat] : read_word(index);
          m_axi_rresp <= bursts[choice].error_beat == beat ? RESP_SLVERR : RESP_OKAY;
          m_axi_rlast <= beat == 3;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= '0;
          m_axi_rlast <= 1'b0;
          m_axi_rresp <= '0;
        end
      end

      // write address and data, paired in order
      if (m_axi_awvalid && m_axi_awready) aw_queue.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) begin
        w_data_queue.push_back(m_axi_wdata);
        w_strb_queue.push_back(m_axi_wstrb);
      end
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        logic [31:0] address;
        logic [63:0] data;
        logic [7:0] strb;
        write_response response;
        address = aw_queue.pop_front();
        data = w_data_queue.pop_front();
        strb = w_strb_queue.pop_front();
        response.resp = RESP_OKAY;
        response.index = address[31:3];
        response.data = data;
        response.strb = strb;
        response.late = 0;
        if (write_error_armed && write_error_index == address[31:3]) begin
          response.resp = RESP_SLVERR;
          if (!write_error_sticky) write_error_armed = 0;
        end else if (chance(late_write_percent) || late_pending()) begin
          response.late = 1;
        end else begin
          memory[address[31:3]] = merge_bytes(read_word(address[31:3]), data, strb);
        end
        response.ready_cycle = cycle + longint'(write_latency) + longint'(next_random(write_jitter + 1));
        b_queue.push_back(response);
        writes_accepted++;
      end

      // write response
      if (m_axi_bvalid && m_axi_bready) void'(b_queue.pop_front());
      if (!m_axi_bvalid || m_axi_bready) begin
        if (b_queue.size() > 0 && !hold_b && b_queue[0].ready_cycle <= cycle && !chance(b_gap_percent)) begin
          if (b_queue[0].late) begin
            memory[b_queue[0].index] = merge_bytes(read_word(b_queue[0].index), b_queue[0].data, b_queue[0].strb);
            b_queue[0].late = 0;
          end
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= b_queue[0].resp;
        end else begin
          m_axi_bvalid <= 1'b0;
          m_axi_bresp <= '0;
        end
      end

      // ready signals
      m_axi_arready <= !hold_ar && !chance(ar_stall_percent);
      m_axi_awready <= !hold_aw && !chance(aw_stall_percent);
      m_axi_wready <= !hold_w && !chance(w_stall_percent);
    end
  end

endmodule
