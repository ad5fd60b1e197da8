// Self-checking top-level testbench of the tagged-placement engine
module tpe_tb;

  `include "tpe_tb_defs.svh"

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic running;
  real  period_ns;
  real  half_period;

  // Ports of the engine
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rx_hdr_valid;
  logic         rx_hdr_ready;
  logic [9:0]   rx_hdr_conn;
  logic [31:0]  rx_hdr_seq;
  logic [13:0]  rx_hdr_len;
  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic         rx_last;
  logic         pay_valid;
  logic         pay_ready;
  logic [255:0] pay_data;
  logic [5:0]   pay_bytes;
  logic [15:0]  pay_seg;
  logic [9:0]   pay_conn;
  logic         pay_last;
  logic [1:0]   pay_status;
  logic         plc_valid;
  logic         plc_ready;
  logic [1:0]   plc_kind;
  logic [15:0]  plc_seg;
  logic [9:0]   plc_conn;
  logic [3:0]   plc_opcode;
  logic         plc_last;
  logic         plc_msg_end;
  logic [63:0]  plc_addr;
  logic [31:0]  plc_qn;
  logic [12:0]  plc_offset;
  logic [12:0]  plc_len;
  logic [3:0]   plc_error;
  logic         ctx_req_valid;
  logic         ctx_req_ready;
  logic [7:0]   ctx_req_tag;
  logic         ctx_req_kind;
  logic [41:0]  ctx_req_key;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_ready;
  logic [7:0]   ctx_rsp_tag;
  logic         ctx_rsp_kind;
  logic [41:0]  ctx_rsp_key;
  logic         ctx_rsp_error;
  logic [255:0] ctx_rsp_data;
  logic         err_valid;
  logic [3:0]   err_code;
  logic [9:0]   err_conn;
  logic [31:0]  err_info;
  logic         err_irq;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  tpe dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_hdr_valid  (rx_hdr_valid),
    .rx_hdr_ready  (rx_hdr_ready),
    .rx_hdr_conn   (rx_hdr_conn),
    .rx_hdr_seq    (rx_hdr_seq),
    .rx_hdr_len    (rx_hdr_len),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_bytes     (pay_bytes),
    .pay_seg       (pay_seg),
    .pay_conn      (pay_conn),
    .pay_last      (pay_last),
    .pay_status    (pay_status),
    .plc_valid     (plc_valid),
    .plc_ready     (plc_ready),
    .plc_kind      (plc_kind),
    .plc_seg       (plc_seg),
    .plc_conn      (plc_conn),
    .plc_opcode    (plc_opcode),
    .plc_last      (plc_last),
    .plc_msg_end   (plc_msg_end),
    .plc_addr      (plc_addr),
    .plc_qn        (plc_qn),
    .plc_offset    (plc_offset),
    .plc_len       (plc_len),
    .plc_error     (plc_error),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_tag   (ctx_req_tag),
    .ctx_req_kind  (ctx_req_kind),
    .ctx_req_key   (ctx_req_key),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_ready (ctx_rsp_ready),
    .ctx_rsp_tag   (ctx_rsp_tag),
    .ctx_rsp_kind  (ctx_rsp_kind),
    .ctx_rsp_key   (ctx_rsp_key),
    .ctx_rsp_error (ctx_rsp_error),
    .ctx_rsp_data  (ctx_rsp_data),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_conn      (err_conn),
    .err_info      (err_info),
    .err_irq       (err_irq),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  // Case tables
  string        test;
  logic [255:0] ops_mem  [0:MAX_OPS-1];
  logic [255:0] data_mem [0:MAX_WORDS-1];
  logic [319:0] ctx_file [0:MAX_CTX-1];
  logic [255:0] seg_mem  [0:MAX_SEGS-1];
  logic [255:0] cmd_mem  [0:2*MAX_SEGS-1];
  logic [127:0] pay_mem  [0:MAX_PAY-1];
  int           seg_total;
  int           pay_total;
  int           tcp_total;

  // Run state
  longint cycle;
  int     failures;
  int     pace_misses;
  bit     judge_core;
  bit     judge_reg;
  logic   rst_q;
  logic   reg_rst_q;
  longint core_fall;
  longint core_rise;
  bit     walk_seen;
  longint last_activity;
  int     note;
  bit     trace;

  // Bench random numbers, one stream per driver
  logic [31:0] rand_rx;
  logic [31:0] rand_ctx;
  logic [31:0] rand_out;
  logic [31:0] rand_axi;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [255:0] noise(input logic [31:0] seed);
    logic [255:0] value;
    logic [31:0]  x;
    x = seed | 32'h1;
    for (int k = 0; k < 8; k++) begin
      x = xorshift(x);
      value[32*k +: 32] = x;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s t=%0t cycle=%0d: %s", test, $time, cycle, message);
    if (failures >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test, failures);
      $finish;
    end
  endtask

  // A pace miss does not count toward the stop, so that every set of a run is measured
  task automatic pace_miss(input string message);
    pace_misses++;
    $display("BENCH FAIL %s t=%0t cycle=%0d: %s", test, $time, cycle, message);
  endtask

  // Segment state
  seg_rec_t segs       [0:MAX_SEGS-1];
  bit       seg_due    [0:MAX_SEGS-1];
  bit       seg_first  [0:MAX_SEGS-1];
  bit       seg_final  [0:MAX_SEGS-1];
  byte      seg_inval  [0:MAX_SEGS-1];
  int       due_head   [0:MAX_TCP-1];
  int       due_next   [0:MAX_SEGS-1];
  int       seg_base;
  int       due_count;
  int       final_count;
  int       open_q     [0:1023][$];

  // TCP segment state
  longint   desc_time  [0:MAX_TCP-1];
  int       tcp_word   [0:MAX_TCP-1];
  int       tcp_len    [0:MAX_TCP-1];
  longint   pay_bytes_tcp [0:MAX_TCP-1];
  longint   pay_last_tcp  [0:MAX_TCP-1];
  longint   beat_time  [0:MAX_WORDS-1];

  // Program position
  int       prog_seg_end;
  int       prog_pay_end;
  int       err_seg_ptr;

  // Figures
  int       latency_max;
  int       latency_count;
  longint   last_plc_stall;
  longint   last_pay_stall;

  // Error events
  int       err_expected [bit [45:0]];
  int       err_observed [bit [45:0]];
  bit [45:0] log_q [$];
  int       log_lost;
  logic [10:0] irq_status;
  logic [10:0] irq_enable;
  int       discard_seen;

  // Expected payload position
  int       pay_ptr;
  int       pay_off;

  function automatic pay_rec_t pay_item(input int index);
    return pay_rec_t'(pay_mem[index]);
  endfunction

  function automatic cmd_rec_t cmd_item(input int index);
    return cmd_rec_t'(cmd_mem[index]);
  endfunction

  function automatic logic [7:0] rx_byte(input longint address);
    return data_mem[address / 32][8 * (address % 32) +: 8];
  endfunction

  function automatic bit [45:0] event_key(input logic [3:0] code, input logic [9:0] conn,
                                          input logic [31:0] info);
    return {code, conn, info};
  endfunction

  function automatic string event_text(input bit [45:0] key);
    return $sformatf("code %0d conn %0d info %08h", key[45:42], key[41:32], key[31:0]);
  endfunction

  // Clocks: reg_clk toggles with every rising edge of clk, in the same time step
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    running = 1'b1;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    while (running) begin
      #(half_period);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Receive stream driver
  typedef struct {
    int          conn;
    logic [31:0] seq;
    int          len;
    int          gap;
    int          word;
    int          tcp;
  } rx_seg_t;

  rx_seg_t rx_q [$];
  rx_seg_t rx_beats_q [$];
  int      rx_beat;
  int      rx_gap;
  bit      rx_gap_armed;
  int      rx_pct;
  bit      rx_flush;

  function automatic int beats_of(input int len);
    return (len + 31) / 32;
  endfunction

  task automatic mark_due(input int tcp);
    int s;
    s = due_head[tcp];
    while (s >= 0) begin
      if (s >= seg_base && !seg_due[s]) begin
        seg_due[s] = 1'b1;
        due_count++;
        open_q[segs[s].conn].push_back(s);
      end
      s = due_next[s];
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || rx_flush) begin
      if (rx_flush) begin
        rx_q.delete();
        rx_beats_q.delete();
        rx_beat = 0;
        rx_gap_armed = 1'b0;
        rx_flush = 1'b0;
      end
      rx_hdr_valid <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      logic hdr_taken;
      logic beat_taken;
      hdr_taken = rx_hdr_valid && rx_hdr_ready;
      beat_taken = rx_valid && rx_ready;
      if (hdr_taken) begin
        rx_seg_t s;
        s = rx_q.pop_front();
        desc_time[s.tcp] = cycle;
        if (trace)
          $display("TRACE %0d desc tcp %0d conn %0d seq %08h len %0d", cycle, s.tcp, s.conn, s.seq, s.len);
        mark_due(s.tcp);
        rx_beats_q.push_back(s);
        rx_gap_armed = 1'b0;
      end
      if (beat_taken) begin
        beat_time[rx_beats_q[0].word + rx_beat] = cycle;
        rx_beat++;
        if (rx_beat == beats_of(rx_beats_q[0].len)) begin
          void'(rx_beats_q.pop_front());
          rx_beat = 0;
        end
      end

      // next descriptor
      rand_rx = xorshift(rand_rx);
      if ((rx_hdr_valid && !hdr_taken) || rx_q.size() == 0) begin
        rx_hdr_valid <= rx_hdr_valid && !hdr_taken;
        if (!(rx_hdr_valid && !hdr_taken)) begin
          rx_hdr_conn <= rand_rx[9:0];
          rx_hdr_seq <= xorshift(rand_rx ^ 32'h3c3c3c3c);
          rx_hdr_len <= rand_rx[23:10];
        end
      end else begin
        if (!rx_gap_armed) begin
          rx_gap = rx_q[0].gap;
          rx_gap_armed = 1'b1;
        end
        if (rx_gap > 0) begin
          rx_gap--;
          rx_hdr_valid <= 1'b0;
        end else begin
          rx_hdr_valid <= 1'b1;
          rx_hdr_conn <= rx_q[0].conn[9:0];
          rx_hdr_seq <= rx_q[0].seq;
          rx_hdr_len <= rx_q[0].len[13:0];
        end
      end

      // next beat
      if (rx_valid && !beat_taken) begin
        rx_valid <= 1'b1;
      end else if (rx_beats_q.size() != 0 && (rx_pct >= 100 || int'(rand_rx[30:24]) % 100 < rx_pct)) begin
        rx_valid <= 1'b1;
        rx_data <= data_mem[rx_beats_q[0].word + rx_beat];
        rx_last <= (rx_beat == beats_of(rx_beats_q[0].len) - 1);
      end else begin
        rx_valid <= 1'b0;
        rx_data <= noise(rand_rx ^ 32'h5a5a5a5a);
        rx_last <= rand_rx[31];
      end
    end
  end

  // Output ready drivers
  int  plc_pct;
  bit  plc_hold;
  int  pay_pct;

  always @(posedge clk) begin
    rand_out = xorshift(rand_out);
    pay_ready <= pay_pct >= 100 || int'(rand_out[6:0]) % 100 < pay_pct;
    plc_ready <= !plc_hold && (plc_pct >= 100 || int'(rand_out[14:8]) % 100 < plc_pct);
    if (!pay_ready) begin
      last_pay_stall <= cycle;
    end
    if (!plc_ready) begin
      last_plc_stall <= cycle;
    end
  end

  // Reset rules of the core ports
  logic   pay_valid_q;
  logic   pay_ready_q;
  logic [255:0] pay_data_q;
  logic [5:0]   pay_bytes_q;
  logic [15:0]  pay_seg_q;
  logic [9:0]   pay_conn_q;
  logic         pay_last_q;
  logic [1:0]   pay_status_q;
  logic   plc_valid_q;
  logic   plc_ready_q;
  logic [159:0] plc_payload_q;
  logic   ctx_req_valid_q;
  logic   ctx_req_ready_q;
  logic [50:0]  ctx_req_payload_q;
  longint plc_shown;

  function automatic logic [159:0] plc_payload();
    return {plc_kind, plc_seg, plc_conn, plc_opcode, plc_last, plc_msg_end, plc_addr, plc_qn,
            plc_offset, plc_len, plc_error};
  endfunction

  always @(posedge clk) begin
    rst_q <= rst_n;
    if (!rst_n && !judge_core && rst_q === 1'b0) begin
      judge_core <= 1'b1;
    end
    if (rst_q == 1'b0 && rst_n) begin
      core_rise <= cycle;
      walk_seen <= 1'b0;
    end

    if (judge_core) begin
      if (rst_q == 1'b0) begin
        if (rx_hdr_ready || rx_ready || pay_valid || plc_valid || ctx_req_valid || err_valid)
          fail($sformatf("ready or valid high in reset: rx_hdr_ready %0b rx_ready %0b pay_valid %0b plc_valid %0b ctx_req_valid %0b err_valid %0b",
                         rx_hdr_ready, rx_ready, pay_valid, plc_valid, ctx_req_valid, err_valid));
        if (ctx_rsp_ready)
          fail("ctx_rsp_ready high in reset or in the cycle after it");
      end else if (rst_n) begin
        if (!ctx_rsp_ready)
          fail("ctx_rsp_ready low outside reset");
        if (cycle < core_rise + WALK_MIN) begin
          if (rx_hdr_ready || rx_ready || pay_valid || plc_valid || ctx_req_valid || err_valid)
            fail($sformatf("ready or valid high %0d cycles after the core reset, before the walk can have ended",
                           cycle - core_rise));
        end
        if (rx_hdr_ready && !walk_seen) begin
          walk_seen <= 1'b1;
        end
        if (!walk_seen && !rx_hdr_ready && rx_hdr_valid && cycle == core_rise + WALK_MAX)
          fail($sformatf("core not ready %0d cycles after the core reset", WALK_MAX));
      end

      // valid held and payload stable until the transfer
      if (rst_q && rst_n) begin
        if (pay_valid_q && !pay_ready_q &&
            (!pay_valid || pay_data != pay_data_q || pay_bytes != pay_bytes_q || pay_seg != pay_seg_q ||
             pay_conn != pay_conn_q || pay_last != pay_last_q || pay_status != pay_status_q))
          fail("pay_ beat dropped or changed before its transfer");
        if (plc_valid_q && !plc_ready_q && (!plc_valid || plc_payload() != plc_payload_q))
          fail("plc_ command dropped or changed before its transfer");
        if (ctx_req_valid_q && !ctx_req_ready_q &&
            (!ctx_req_valid || {ctx_req_tag, ctx_req_kind, ctx_req_key} != ctx_req_payload_q))
          fail("ctx_ request dropped or changed before its transfer");
      end
    end
    pay_valid_q <= pay_valid && rst_n;
    pay_ready_q <= pay_ready;
    pay_data_q <= pay_data;
    pay_bytes_q <= pay_bytes;
    pay_seg_q <= pay_seg;
    pay_conn_q <= pay_conn;
    pay_last_q <= pay_last;
    pay_status_q <= pay_status;
    plc_valid_q <= plc_valid && rst_n;
    plc_ready_q <= plc_ready;
    plc_payload_q <= plc_payload();
    ctx_req_valid_q <= ctx_req_valid && rst_n;
    ctx_req_ready_q <= ctx_req_ready;
    ctx_req_payload_q <= {ctx_req_tag, ctx_req_kind, ctx_req_key};
    if (plc_valid && (!plc_valid_q || plc_ready_q)) begin
      plc_shown <= cycle;
    end
  end

  // Payload checker
  always @(posedge clk) begin
    if (judge_core && rst_n && pay_valid && pay_ready) begin
      check_beat();
      last_activity <= cycle;
    end
  end

  task automatic check_beat();
    int       g;
    int       left;
    int       k;
    pay_rec_t item;
    seg_rec_t rec;
    g = seg_base + int'(pay_seg);
    if (g >= seg_total) begin
      fail($sformatf("pay_ beat of segment number %0d, beyond the run", pay_seg));
      return;
    end
    rec = segs[g];
    if (pay_conn != rec.conn)
      fail($sformatf("pay_ segment %0d: conn %0d, expected %0d", pay_seg, pay_conn, rec.conn));
    if (pay_bytes > 32)
      fail($sformatf("pay_bytes %0d", pay_bytes));
    if (pay_ptr >= pay_total) begin
      fail($sformatf("pay_ beat of segment %0d after the last expected payload", pay_seg));
      return;
    end
    item = pay_item(pay_ptr);
    if (pay_bytes == 0) begin
      if (!pay_last)
        fail($sformatf("pay_ segment %0d: beat with 0 bytes and no pay_last", pay_seg));
      if (item.kind != 2 || int'(item.segment) != g) begin
        fail($sformatf("pay_ segment %0d: 0-byte verdict beat, expected %s of segment %0d",
                       pay_seg, item.kind == 0 ? "data" : "the verdict on the last data beat",
                       int'(item.segment) - seg_base));
        return;
      end
      if (pay_status != item.status)
        fail($sformatf("pay_ segment %0d: status %0d, expected %0d", pay_seg, pay_status, item.status));
      pay_ptr++;
      pay_off = 0;
      return;
    end

    k = 0;
    while (k < int'(pay_bytes)) begin
      if (pay_ptr >= pay_total) begin
        fail($sformatf("pay_ segment %0d: %0d bytes beyond the expected payload", pay_seg, int'(pay_bytes) - k));
        return;
      end
      item = pay_item(pay_ptr);
      if (item.kind != 0 || int'(item.segment) != g) begin
        fail($sformatf("pay_ segment %0d: %0d bytes where %s of segment %0d is expected", pay_seg,
                       int'(pay_bytes) - k, item.kind == 0 ? "data" : "a verdict",
                       int'(item.segment) - seg_base));
        return;
      end
      left = int'(item.length) - pay_off;
      while (left > 0 && k < int'(pay_bytes)) begin
        if (pay_data[8*k +: 8] != rx_byte(longint'(item.address) + pay_off)) begin
          fail($sformatf("pay_ segment %0d: byte %0d of the beat is %02h, expected %02h", pay_seg, k,
                         pay_data[8*k +: 8], rx_byte(longint'(item.address) + pay_off)));
          return;
        end
        k++;
        pay_off++;
        left--;
        pay_bytes_tcp[item.tcp]++;
      end
      pay_last_tcp[item.tcp] = cycle;
      if (left == 0) begin
        pay_ptr++;
        pay_off = 0;
      end
    end

    // the verdict goes with the last data beat when its CRC came in the same TCP segment
    if (pay_off == 0 && pay_ptr < pay_total && pay_item(pay_ptr).kind == 1 &&
        int'(pay_item(pay_ptr).segment) == g) begin
      if (!pay_last)
        fail($sformatf("pay_ segment %0d: last data beat without pay_last", pay_seg));
      if (pay_status != pay_item(pay_ptr).status)
        fail($sformatf("pay_ segment %0d: status %0d, expected %0d", pay_seg, pay_status,
                       pay_item(pay_ptr).status));
      pay_ptr++;
    end else begin
      if (pay_last)
        fail($sformatf("pay_ segment %0d: pay_last before the end of the segment or its CRC", pay_seg));
      if (pay_status != 0)
        fail($sformatf("pay_ segment %0d: status %0d on a beat without pay_last", pay_seg, pay_status));
    end
  endtask

  // Command checker
  always @(posedge clk) begin
    if (judge_core && rst_n && plc_valid && plc_ready) begin
      check_command();
      last_activity <= cycle;
    end
  end

  function automatic string cmd_text(input cmd_rec_t c);
    return $sformatf("kind %0d seg %0d conn %0d op %0d last %0b msg_end %0b addr %016h qn %08h offset %0d len %0d error %0d",
                     c.kind, c.seg, c.conn, c.opcode, c.last, c.msg_end, c.addr, c.qn, c.offset, c.len, c.error);
  endfunction

  function automatic cmd_rec_t seen_cmd();
    cmd_rec_t c;
    c = '0;
    c.kind = plc_kind;
    c.seg = plc_seg;
    c.conn = plc_conn;
    c.opcode = plc_opcode;
    c.last = plc_last;
    c.msg_end = plc_msg_end;
    c.addr = plc_addr;
    c.qn = plc_qn;
    c.offset = plc_offset;
    c.len = plc_len;
    c.error = plc_error;
    return c;
  endfunction

  function automatic bit same_cmd(input cmd_rec_t a, input cmd_rec_t b);
    return a.kind == b.kind && a.seg == b.seg && a.conn == b.conn && a.opcode == b.opcode &&
           a.last == b.last && a.msg_end == b.msg_end && a.addr == b.addr && a.qn == b.qn &&
           a.offset == b.offset && a.len == b.len && a.error == b.error;
  endfunction

  function automatic cmd_rec_t stag_discard(input int g);
    cmd_rec_t c;
    c = '0;
    c.kind = 2'd2;
    c.seg = segs[g].number;
    c.conn = segs[g].conn;
    c.opcode = segs[g].opcode;
    c.last = 1'b1;
    c.msg_end = segs[g].last;
    c.len = segs[g].length[12:0];
    c.error = 4'd5;
    c.present = 1'b1;
    return c;
  endfunction

  task automatic check_command();
    int       g;
    int       latency;
    longint   start;
    cmd_rec_t seen;
    cmd_rec_t first;
    cmd_rec_t final_cmd;
    seg_rec_t rec;
    bit       matched;
    bit       stag_alt;

    seen = seen_cmd();
    if (trace)
      $display("TRACE %0d plc %s", cycle, cmd_text(seen));
    g = seg_base + int'(plc_seg);
    if (g >= seg_total || !seg_due[g]) begin
      fail($sformatf("plc_ command for a segment without a complete DDP header: %s", cmd_text(seen)));
      return;
    end
    rec = segs[g];
    if (rec.kind == 2'd2) begin
      fail($sformatf("plc_ command for host segment %0d: %s", plc_seg, cmd_text(seen)));
      return;
    end
    if (seg_final[g]) begin
      fail($sformatf("plc_ command after the final command of segment %0d: %s", plc_seg, cmd_text(seen)));
      return;
    end
    first = cmd_item(2 * g);
    final_cmd = cmd_item(2 * g + 1);
    stag_alt = seg_inval[g] != 0;

    // order within the connection
    for (int i = 0; i < open_q[rec.conn].size(); i++) begin
      int h;
      h = open_q[rec.conn][i];
      if (h >= g)
        break;
      if (plc_last && plc_msg_end)
        fail($sformatf("message end of segment %0d passed segment %0d of conn %0d", plc_seg,
                       h - seg_base, rec.conn));
      else if (!segs[h].may_park)
        fail($sformatf("command of segment %0d passed segment %0d of conn %0d, which cannot be parked",
                       plc_seg, h - seg_base, rec.conn));
    end

    if (!plc_last) begin
      if (seg_first[g] || !(rec.has_first || rec.first_optional) || seg_inval[g] == 2 ||
          !same_cmd(seen, first)) begin
        fail($sformatf("plc_ first command of segment %0d: seen %s, expected %s", plc_seg,
                       cmd_text(seen), (rec.has_first || rec.first_optional) && !seg_first[g] && seg_inval[g] != 2 ?
                       cmd_text(first) : "none"));
      end
      seg_first[g] = 1'b1;
      return;
    end

    matched = 1'b0;
    if (seg_inval[g] != 2 && same_cmd(seen, final_cmd) && (seg_first[g] || !rec.has_first)) begin
      matched = 1'b1;
      if (final_cmd.kind == 2'd2 && rec.discard_event) begin
        err_expected[event_key(final_cmd.error, rec.conn, rec.stag)]++;
      end
    end else if (stag_alt && same_cmd(seen, stag_discard(g))) begin
      matched = 1'b1;
      if (rec.discard_event)
        err_expected[event_key(4'd5, rec.conn, rec.stag)]++;
    end
    if (!matched) begin
      fail($sformatf("plc_ final command of segment %0d: seen %s, expected %s%s%s", plc_seg, cmd_text(seen),
                     seg_inval[g] == 2 ? cmd_text(stag_discard(g)) : cmd_text(final_cmd),
                     seg_inval[g] == 1 ? " or the invalid-STag discard" : "",
                     rec.has_first && !seg_first[g] ? " after its first command" : ""));
    end
    if (plc_kind == 2'd2) begin
      discard_seen++;
    end
    seg_final[g] = 1'b1;
    final_count++;
    for (int i = 0; i < open_q[rec.conn].size(); i++) begin
      if (open_q[rec.conn][i] == g) begin
        open_q[rec.conn].delete(i);
        break;
      end
    end

    // hit latency
    if (rec.latency_ok && matched && seg_inval[g] == 0) begin
      if (rec.header_beat == 0)
        start = desc_time[rec.due_tcp];
      else
        start = beat_time[tcp_word[rec.due_tcp] + int'(rec.header_beat)];
      if (last_plc_stall < start && last_pay_stall < start) begin
        latency = int'(((plc_valid_q && !plc_ready_q) ? plc_shown : cycle) - start);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > HIT_LATENCY_MAX)
          fail($sformatf("hit latency of segment %0d is %0d cycles", plc_seg, latency));
      end
    end
  endtask

  // Error events
  always @(posedge clk) begin
    if (judge_core && rst_n && rst_q && err_valid) begin
      bit [45:0] key;
      key = event_key(err_code, err_conn, err_info);
      err_observed[key]++;
      if (trace)
        $display("TRACE %0d err %s", cycle, event_text(key));
      if (log_q.size() < 4)
        log_q.push_back(key);
      else
        log_lost++;
      if (err_code != 0)
        irq_status[err_code] = 1'b1;
      if (err_code == 0 || err_code > 10)
        fail($sformatf("error event with code %0d", err_code));
      last_activity <= cycle;
    end
  end

  // Context memory
  typedef struct {
    logic [7:0]   tag;
    logic         kind;
    logic [41:0]  key;
    logic [255:0] data;
    logic         error;
    longint       due;
    bit           held;
    bit           stale;
    bit           marked;
    bit           dup;
  } ctx_entry_t;

  logic [255:0] ctx_data [bit [63:0]];
  bit           ctx_err  [bit [63:0]];
  ctx_entry_t   ctx_out  [$];
  ctx_entry_t   ctx_cur;
  bit           ctx_busy;
  ctx_entry_t   ctx_last;
  bit           ctx_have_last;
  int           ctx_lat_lo;
  int           ctx_lat_hi;
  int           ctx_req_pct;
  bit           ctx_hold;
  int           ctx_drop_expected;
  bit           nofetch_on;
  logic         nofetch_kind;
  logic [41:0]  nofetch_lo;
  logic [41:0]  nofetch_hi;
  longint       ctx_last_event;
  longint       ctx_fill_time [bit [63:0]];
  bit           gen_known;
  int           gen_expect;
  string        gen_reason;

  function automatic bit [63:0] ctx_index(input logic kind, input logic [41:0] key);
    return {7'd0, kind, 14'd0, key};
  endfunction

  always @(posedge clk) begin
    rand_ctx = xorshift(rand_ctx);
    if (judge_core && rst_n && ctx_req_valid && ctx_req_ready) begin
      ctx_entry_t e;
      bit [63:0] index;
      e.tag = ctx_req_tag;
      e.kind = ctx_req_kind;
      e.key = ctx_req_key;
      index = ctx_index(ctx_req_kind, ctx_req_key);
      if (!ctx_req_kind && ctx_req_key[41:24] != 0)
        fail($sformatf("region request key %011h above bit 23", ctx_req_key));

      // tag generation: 0 after a reset of both domains, one step per core reset alone
      if (int'(ctx_req_tag[SLOT_BITS-1:0]) >= MISS_SLOTS)
        fail($sformatf("context request tag %02h names slot %0d of %0d", ctx_req_tag,
                       ctx_req_tag[SLOT_BITS-1:0], MISS_SLOTS));
      if (gen_known && int'(ctx_req_tag >> SLOT_BITS) != gen_expect)
        fail($sformatf("context request tag %02h carries generation %0d, expected %0d %s", ctx_req_tag,
                       ctx_req_tag >> SLOT_BITS, gen_expect, gen_reason));
      gen_expect = int'(ctx_req_tag >> SLOT_BITS);
      gen_known = 1'b1;
      gen_reason = "as the earlier requests since the last reset";
      if (nofetch_on && ctx_req_kind == nofetch_kind && ctx_req_key >= nofetch_lo && ctx_req_key <= nofetch_hi)
        fail($sformatf("%s %011h fetched, where the bench expects it cached", ctx_req_kind ? "page-list line" : "region",
                       ctx_req_key));
      foreach (ctx_out[i]) begin
        if (ctx_out[i].kind == e.kind && ctx_out[i].key == e.key && !ctx_out[i].stale &&
            !ctx_out[i].marked && !ctx_out[i].dup)
          fail($sformatf("second fetch of %s %011h while the first is outstanding",
                         e.kind ? "line" : "region", e.key));
      end
      if (ctx_busy && ctx_cur.kind == e.kind && ctx_cur.key == e.key && !ctx_cur.stale &&
          !ctx_cur.marked && !ctx_cur.dup)
        fail($sformatf("second fetch of %s %011h while the first is being answered",
                       e.kind ? "line" : "region", e.key));
      if (ctx_data.exists(index)) begin
        e.data = ctx_data[index];
        e.error = ctx_err[index];
      end else begin
        e.data = noise(rand_ctx);
        e.error = 1'b1;
      end
      if (e.kind) begin
        logic [255:0] filler;
        filler = noise(rand_ctx ^ 32'h1234);
        e.data[255:128] = filler[255:128];
      end
      e.held = ctx_hold;
      e.due = cycle + ctx_lat_lo + (ctx_lat_hi > ctx_lat_lo ? int'(rand_ctx % (ctx_lat_hi - ctx_lat_lo + 1)) : 0);
      e.stale = 1'b0;
      e.marked = 1'b0;
      e.dup = 1'b0;
      ctx_out.push_back(e);
      if (trace)
        $display("TRACE %0d ctx request tag %02h %s %011h due %0d", cycle, e.tag, e.kind ? "line" : "region",
                 e.key, e.held ? -1 : e.due);
      ctx_last_event <= cycle;
    end

    if (ctx_rsp_valid && ctx_rsp_ready) begin
      if (trace)
        $display("TRACE %0d ctx response tag %02h %s %011h error %0b%s%s", cycle, ctx_cur.tag,
                 ctx_cur.kind ? "line" : "region", ctx_cur.key, ctx_cur.error, ctx_cur.stale ? " stale" : "",
                 ctx_cur.dup ? " repeated" : "");
      if (rst_n && judge_core) begin
        if (ctx_cur.stale || ctx_cur.dup)
          ctx_drop_expected++;
      end
      if (!ctx_cur.dup && !ctx_cur.stale) begin
        ctx_last = ctx_cur;
        ctx_have_last = 1'b1;
        ctx_fill_time[ctx_index(ctx_cur.kind, ctx_cur.key)] = cycle;
      end
      ctx_busy = 1'b0;
      ctx_last_event <= cycle;
    end

    if (!ctx_busy) begin
      int pick;
      int count;
      pick = -1;
      count = 0;
      foreach (ctx_out[i]) begin
        if (!ctx_out[i].held && ctx_out[i].due <= cycle) begin
          count++;
          if (pick < 0 || int'(rand_ctx[7:0]) % count == 0)
            pick = i;
        end
      end
      if (pick >= 0) begin
        ctx_cur = ctx_out[pick];
        ctx_out.delete(pick);
        ctx_busy = 1'b1;
      end
    end
    ctx_rsp_valid <= ctx_busy;
    if (ctx_busy) begin
      ctx_rsp_tag <= ctx_cur.tag;
      ctx_rsp_kind <= ctx_cur.kind;
      ctx_rsp_key <= ctx_cur.key;
      ctx_rsp_error <= ctx_cur.error;
      ctx_rsp_data <= ctx_cur.data;
    end else begin
      ctx_rsp_tag <= rand_ctx[7:0];
      ctx_rsp_kind <= rand_ctx[8];
      ctx_rsp_key <= {rand_ctx[9:0], rand_ctx};
      ctx_rsp_error <= rand_ctx[12];
      ctx_rsp_data <= noise(rand_ctx ^ 32'h0f0f0f0f);
    end
    ctx_req_ready <= ctx_req_pct >= 100 || int'(rand_ctx[22:16]) % 100 < ctx_req_pct;
  end

  // Register interface master
  typedef enum logic [2:0] {AXI_IDLE, AXI_WRITE, AXI_B, AXI_AR, AXI_R} axi_state_t;

  axi_state_t   axi_state;
  bit           axi_pending;
  bit           axi_busy;
  bit           axi_done;
  bit           axi_write;
  bit           axi_inval;
  logic [11:0]  axi_addr;
  logic [31:0]  axi_data;
  logic [31:0]  axi_expect;
  logic [31:0]  axi_mask;
  logic [31:0]  axi_alt;
  int           axi_src;
  int           axi_flags;
  bit           axi_check;
  logic [31:0]  axi_rdata_seen;
  bit           axi_aw_done;
  bit           axi_w_done;
  longint       axi_start;
  longint       nb_aw_cycle;
  longint       nb_b_cycle;
  bit           axi_nonblocking;
  logic [31:0]  inval_stag;
  int           inval_seg_end;

  task automatic inval_accepted();
    logic [23:0] index;
    index = inval_stag[31:8];
    for (int g = seg_base; g < inval_seg_end; g++) begin
      if (segs[g].kind == 2'd0 && segs[g].stag[31:8] == index && !seg_final[g] && seg_inval[g] == 0)
        seg_inval[g] = 1;
    end
  endtask

  task automatic inval_finished();
    logic [23:0] index;
    index = inval_stag[31:8];
    for (int g = seg_base; g < inval_seg_end; g++) begin
      if (segs[g].kind == 2'd0 && segs[g].stag[31:8] == index && !seg_final[g])
        seg_inval[g] = 2;
    end
    foreach (ctx_out[i]) begin
      if (ctx_out[i].kind || ctx_out[i].key[23:0] == index)
        ctx_out[i].marked = 1'b1;
    end
    if (ctx_busy && (ctx_cur.kind || ctx_cur.key[23:0] == index))
      ctx_cur.marked = 1'b1;
  endtask

  function automatic logic [31:0] derived(input int source, output bit skip);
    skip = 1'b0;
    case (source)
      SRC_ERR_LOG0: derived = log_q.size() == 0 ? 32'h0 :
                              {1'b1, 5'd0, log_q[0][41:32], 12'd0, log_q[0][45:42]};
      SRC_ERR_LOG1: begin
        skip = log_q.size() == 0;
        derived = log_q.size() == 0 ? 32'h0 : log_q[0][31:0];
      end
      SRC_IRQ_STATUS: derived = {21'd0, irq_status};
      SRC_DISCARD: derived = discard_seen;
      SRC_CTX_DROP: derived = ctx_drop_expected;
      SRC_ERR_LOST: derived = log_lost;
      SRC_IRQ_ENABLE: derived = {21'd0, irq_enable};
      default: derived = 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] derived_mask(input int source, input logic [31:0] mask);
    case (source)
      SRC_ERR_LOG0: return log_q.size() == 0 ? 32'h80000000 : 32'h83FF000F;
      SRC_IRQ_STATUS: return 32'h000007FE;
      SRC_IRQ_ENABLE: return 32'h000007FE;
      default: return mask;
    endcase
  endfunction

  task automatic axi_finish_read(input logic [31:0] rdata);
    logic [31:0] expected;
    logic [31:0] mask;
    bit          skip;
    bit          ok;
    axi_rdata_seen = rdata;
    if (!axi_check)
      return;
    mask = derived_mask(axi_src, axi_mask);
    expected = axi_src == SRC_LITERAL ? axi_expect : derived(axi_src, skip);
    if (skip)
      return;
    ok = (rdata & mask) == (expected & mask);
    if (axi_flags & F_ALTERNATIVE)
      ok = ok || (rdata & mask) == (axi_alt & mask);
    if (axi_flags & F_RESET_RULE) begin
      if (nb_b_cycle >= 0 && nb_b_cycle < core_fall)
        ok = (rdata & mask) == (axi_expect & mask);
      else if (nb_aw_cycle < 0 || nb_aw_cycle >= core_fall)
        ok = (rdata & mask) == (axi_alt & mask);
      else
        ok = (rdata & mask) == (axi_expect & mask) || (rdata & mask) == (axi_alt & mask);
      expected = (nb_b_cycle >= 0 && nb_b_cycle < core_fall) ? axi_expect : axi_alt;
    end
    if (!ok)
      fail($sformatf("register %03h read %08h, expected %08h%s (mask %08h)", axi_addr, rdata, expected,
                     (axi_flags & (F_ALTERNATIVE | F_RESET_RULE)) ? $sformatf(" or %08h",
                     (axi_flags & F_RESET_RULE) && expected == axi_alt ? axi_expect : axi_alt) : "", mask));
  endtask

  task automatic axi_finish_write();
    if (axi_addr == REG_IRQ_ENABLE)
      irq_enable = axi_data[10:0] & 11'h7FE;
    if (axi_addr == REG_IRQ_STATUS)
      irq_status = irq_status & ~axi_data[10:0];
    if (axi_addr == REG_ERR_POP && log_q.size() != 0)
      void'(log_q.pop_front());
    if (axi_inval)
      inval_finished();
  endtask

  logic axil_bvalid_q;
  logic axil_bready_q;
  logic axil_rvalid_q;
  logic axil_rready_q;
  logic [33:0] axil_r_q;
  logic [1:0] axil_b_q;
  longint reg_edges;

  // rst_n as the register domain sampled it at the previous reg_clk edge
  logic reg_core_q;

  always @(posedge reg_clk) begin
    reg_core_q <= rst_n;
  end

  always @(posedge reg_clk) begin
    rand_axi = xorshift(rand_axi);
    reg_rst_q <= reg_rst_n;
    reg_edges <= reg_edges + 1;
    if (!reg_rst_n && !judge_reg && reg_rst_q === 1'b0)
      judge_reg <= 1'b1;

    // reset rules of the register ports
    if (judge_reg) begin
      if (reg_rst_q == 1'b0) begin
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
          fail($sformatf("axil_ ready or valid high in the register reset: aw %0b w %0b ar %0b b %0b r %0b",
                         axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        if (err_irq)
          fail("err_irq high in the register reset");
      end
      if (judge_core && !(reg_core_q && !rst_n) && (core_rise < core_fall || cycle < core_rise + WALK_MIN) &&
          (axil_awready || axil_wready || axil_arready))
        fail($sformatf("axil_ ready high at a reg_clk edge after one that sampled rst_n low, before the core is ready: aw %0b w %0b ar %0b",
                       axil_awready, axil_wready, axil_arready));
      if (reg_rst_q && reg_rst_n) begin
        if (axil_bvalid_q && !axil_bready_q && (!axil_bvalid || axil_bresp != axil_b_q))
          fail("axil_ write response dropped or changed before its transfer");
        if (axil_rvalid_q && !axil_rready_q && (!axil_rvalid || {axil_rresp, axil_rdata} != axil_r_q))
          fail("axil_ read data dropped or changed before its transfer");
      end
    end
    axil_bvalid_q <= axil_bvalid && reg_rst_n;
    axil_bready_q <= axil_bready;
    axil_rvalid_q <= axil_rvalid && reg_rst_n;
    axil_rready_q <= axil_rready;
    axil_r_q <= {axil_rresp, axil_rdata};
    axil_b_q <= axil_bresp;

    if (!reg_rst_n) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
      irq_enable = 11'd0;
      if (axi_busy) begin
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end
      axi_state <= AXI_IDLE;
    end else begin
      if (axi_busy && cycle - axi_start > 20000) begin
        fail($sformatf("register access to %03h not answered in 20000 cycles", axi_addr));
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        axil_arvalid <= 1'b0;
        axi_busy = 1'b0;
        axi_done = 1'b1;
        axi_state <= AXI_IDLE;
      end
      case (axi_state)
        AXI_IDLE: begin
          axil_awaddr <= rand_axi[11:0];
          axil_wdata <= xorshift(rand_axi);
          axil_araddr <= rand_axi[23:12];
          if (axi_pending) begin
            axi_pending = 1'b0;
            axi_busy = 1'b1;
            axi_start = cycle;
            axi_aw_done = 1'b0;
            axi_w_done = 1'b0;
            if (axi_write) begin
              axil_awvalid <= 1'b1;
              axil_wvalid <= 1'b1;
              axil_awaddr <= axi_addr;
              axil_wdata <= axi_data;
              axil_wstrb <= rand_axi[3:0];
              axi_state <= AXI_WRITE;
            end else begin
              axil_arvalid <= 1'b1;
              axil_araddr <= axi_addr;
              axi_state <= AXI_AR;
            end
          end
        end
        AXI_WRITE: begin
          if (axil_awvalid && axil_awready) begin
            axi_aw_done = 1'b1;
            axil_awvalid <= 1'b0;
            axil_awaddr <= rand_axi[11:0];
          end
          if (axil_wvalid && axil_wready) begin
            axi_w_done = 1'b1;
            axil_wvalid <= 1'b0;
            axil_wdata <= xorshift(rand_axi);
          end
          if (axi_aw_done && axi_w_done) begin
            if (axi_nonblocking)
              nb_aw_cycle = cycle;
            if (axi_inval)
              inval_accepted();
            axil_bready <= 1'b1;
            axi_state <= AXI_B;
          end
        end
        AXI_B: begin
          axil_awaddr <= rand_axi[11:0];
          axil_wdata <= xorshift(rand_axi);
          if (axil_bvalid && axil_bready) begin
            if (axil_bresp != 2'b00)
              fail($sformatf("write to %03h answered %0d", axi_addr, axil_bresp));
            if (axi_nonblocking)
              nb_b_cycle = cycle;
            axil_bready <= 1'b0;
            axi_finish_write();
            axi_busy = 1'b0;
            axi_done = 1'b1;
            axi_state <= AXI_IDLE;
          end
        end
        AXI_AR: begin
          if (axil_arvalid && axil_arready) begin
            axil_arvalid <= 1'b0;
            axil_araddr <= rand_axi[23:12];
            axil_rready <= 1'b1;
            axi_state <= AXI_R;
          end
        end
        AXI_R: begin
          axil_araddr <= rand_axi[23:12];
          if (axil_rvalid && axil_rready) begin
            if (axil_rresp != 2'b00)
              fail($sformatf("read of %03h answered %0d", axi_addr, axil_rresp));
            axil_rready <= 1'b0;
            axi_finish_read(axil_rdata);
            axi_busy = 1'b0;
            axi_done = 1'b1;
            axi_state <= AXI_IDLE;
          end
        end
        default: axi_state <= AXI_IDLE;
      endcase
    end
  end

  // Program
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic axi_post(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [31:0] expected, input logic [31:0] mask, input int source,
                          input int flags, input logic [31:0] alt, input bit check, input bit inval,
                          input bit nonblocking);
    while (axi_pending || axi_busy)
      tick();
    axi_write = write;
    axi_addr = addr;
    axi_data = data;
    axi_expect = expected;
    axi_mask = mask;
    axi_src = source;
    axi_flags = flags;
    axi_alt = alt;
    axi_check = check;
    axi_inval = inval;
    axi_nonblocking = nonblocking;
    if (nonblocking) begin
      nb_aw_cycle = -1;
      nb_b_cycle = -1;
    end
    axi_done = 1'b0;
    axi_pending = 1'b1;
    if (!nonblocking) begin
      while (!axi_done)
        tick();
    end
  endtask

  task automatic axi_wait();
    while (axi_pending || axi_busy)
      tick();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] value);
    axi_post(1'b0, addr, 0, 0, 0, SRC_LITERAL, 0, 0, 1'b0, 1'b0, 1'b0);
    value = axi_rdata_seen;
  endtask

  function automatic bit drained();
    if (rx_q.size() != 0 || rx_beats_q.size() != 0 || rx_hdr_valid || rx_valid)
      return 1'b0;
    if (pay_ptr < prog_pay_end)
      return 1'b0;
    if (final_count != due_count)
      return 1'b0;
    if (ctx_out.size() != 0 || ctx_busy)
      return 1'b0;
    return !axi_pending && !axi_busy;
  endfunction

  task automatic check_events();
    for (int g = err_seg_ptr; g < prog_seg_end; g++) begin
      if (g >= seg_base && segs[g].has_stream_error)
        err_expected[event_key(segs[g].stream_code, segs[g].conn, segs[g].stream_info)]++;
    end
    err_seg_ptr = prog_seg_end;
    foreach (err_expected[key]) begin
      int seen;
      seen = err_observed.exists(key) ? err_observed[key] : 0;
      if (seen != err_expected[key])
        fail($sformatf("error event %s seen %0d times, expected %0d", event_text(key), seen, err_expected[key]));
    end
    foreach (err_observed[key]) begin
      if (!err_expected.exists(key))
        fail($sformatf("unexpected error event %s, seen %0d times", event_text(key), err_observed[key]));
    end
    err_expected.delete();
    err_observed.delete();
  endtask

  task automatic drain(input int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!drained() || cycle < last_activity + 16 || cycle < ctx_last_event + 16) begin
      if (cycle > limit) begin
        report_pending();
        return;
      end
      tick();
    end
    check_events();
  endtask

  task automatic report_pending();
    string what;
    what = "";
    if (rx_q.size() != 0 || rx_beats_q.size() != 0)
      what = {what, $sformatf(" %0d TCP segments not taken (rx_hdr_ready %0b rx_ready %0b);",
                              rx_q.size() + rx_beats_q.size(), rx_hdr_ready, rx_ready)};
    if (pay_ptr < prog_pay_end) begin
      pay_rec_t item;
      item = pay_item(pay_ptr);
      what = {what, $sformatf(" pay_ waits for %s of segment %0d;",
                              item.kind == 0 ? "data" : "a verdict", int'(item.segment) - seg_base)};
    end
    if (final_count != due_count) begin
      int shown;
      shown = 0;
      what = {what, $sformatf(" %0d segments without a final command:", due_count - final_count)};
      for (int g = seg_base; g < seg_total && shown < 6; g++) begin
        if (seg_due[g] && !seg_final[g]) begin
          what = {what, $sformatf(" %0d", g - seg_base)};
          shown++;
        end
      end
      what = {what, ";"};
    end
    if (ctx_out.size() != 0 || ctx_busy)
      what = {what, $sformatf(" %0d context responses not taken;", ctx_out.size() + int'(ctx_busy))};
    if (axi_pending || axi_busy)
      what = {what, $sformatf(" register access to %03h not finished;", axi_addr)};
    fail($sformatf("drain timed out:%s", what));
  endtask

  task automatic do_reset(input int flags, input int core_cycles, input int reg_cycles,
                          input int reg_delay, input logic [127:0] w);
    int  core_start;
    int  reg_start;
    int  step;
    int  core_low;
    int  core_end;
    int  reg_end;
    int  overlap;
    bit  core_on;
    bit  reg_on;
    bit  core_done;
    bit  reg_done;
    longint reg_mark;
    core_start = reg_delay < 0 ? -reg_delay : 0;
    reg_start = reg_delay < 0 ? 0 : reg_delay;
    core_done = !(flags & F_CORE);
    reg_done = !(flags & F_REG);
    core_on = 1'b0;
    reg_on = 1'b0;
    core_low = 0;
    core_end = core_start;
    reg_end = reg_start;
    step = 0;
    while (!(core_done && reg_done)) begin
      if (!core_done && !core_on && step == core_start) begin
        rst_n = 1'b0;
        core_on = 1'b1;
        core_fall = cycle;
        rx_flush = 1'b1;
        seg_base = int'(w[31:0]);
        pay_ptr = int'(w[63:32]);
        pay_off = 0;
        err_seg_ptr = seg_base;
        due_count = 0;
        final_count = 0;
        for (int c = 0; c < 1024; c++)
          open_q[c].delete();
        err_expected.delete();
        err_observed.delete();
        log_q.delete();
        log_lost = 0;
        irq_status = 11'd0;
        discard_seen = 0;
        ctx_drop_expected = 0;
        foreach (ctx_out[i])
          ctx_out[i].stale = 1'b1;
        if (ctx_busy)
          ctx_cur.stale = 1'b1;
      end
      if (!reg_done && !reg_on && step == reg_start) begin
        reg_rst_n = 1'b0;
        reg_on = 1'b1;
        reg_mark = reg_edges;
      end
      @(posedge clk);
      if (core_on && !rst_n)
        core_low++;
      @(negedge clk);
      step++;
      if (core_on && core_low >= core_cycles) begin
        rst_n = 1'b1;
        core_on = 1'b0;
        core_done = 1'b1;
        core_end = step;
      end
      if (reg_on && reg_edges - reg_mark >= reg_cycles) begin
        reg_rst_n = 1'b1;
        reg_on = 1'b0;
        reg_done = 1'b1;
        reg_end = step;
      end
    end

    // Expected tag generation. Resets that overlap or lie apart by fewer than 4 clk cycles
    // leave it unjudged until the next request, because "low together" is then a matter of
    // which edge samples which reset.
    overlap = (core_end < reg_end ? core_end : reg_end) - (core_start > reg_start ? core_start : reg_start);
    if ((flags & F_CORE) && (flags & F_REG) && overlap >= 4) begin
      gen_known = 1'b1;
      gen_expect = 0;
      gen_reason = "after a reset of both domains";
    end else if ((flags & F_CORE) && (!(flags & F_REG) || overlap <= -4)) begin
      gen_expect = (gen_expect + 1) % (1 << GEN_BITS);
      gen_reason = "after a core reset alone";
    end else if (flags & F_CORE) begin
      gen_known = 1'b0;
    end else begin
      gen_reason = "across a register reset alone";
    end
  endtask

  task automatic measure(input int kind, input int first, input int last);
    if (kind == MEASURE_THROUGHPUT) begin
      longint bytes;
      longint end_cycle;
      real    gbps;
      bytes = 0;
      end_cycle = 0;
      for (int t = first; t <= last; t++) begin
        bytes += pay_bytes_tcp[t];
        if (pay_last_tcp[t] > end_cycle)
          end_cycle = pay_last_tcp[t];
      end
      gbps = real'(bytes) * 8.0 / (real'(end_cycle - desc_time[first] + 1) * period_ns);
      $display("FIGURE throughput_gbps %0.1f", gbps);
      $display("workload: %0d payload bytes in %0d cycles over %0d TCP segments", bytes,
               end_cycle - desc_time[first] + 1, last - first + 1);
      if (gbps < 200.0)
        fail($sformatf("throughput %0.1f Gb/s, below 200", gbps));
    end else if (kind == MEASURE_INTERVAL) begin
      real interval;
      interval = real'(desc_time[last] - desc_time[first]) / real'(last - first);
      $display("FIGURE segment_cycles %0.2f", interval);
      if (interval > 2.0)
        fail($sformatf("mean descriptor interval %0.2f cycles, above 2", interval));
    end
  endtask

  task automatic load_case();
    logic [255:0] info;
    string base;
    base = {"tests/cases/", test, "/"};
    $readmemh({base, "ops.hex"}, ops_mem);
    info = ops_mem[0];
    if (op_code(info) != OP_INFO) begin
      fail($sformatf("cannot read %sops.hex", base));
      return;
    end
    seg_total = int'(op_a(info));
    pay_total = int'(op_b(info));
    tcp_total = int'(op_w(info)[63:32]);
    if (seg_total > MAX_SEGS || pay_total > MAX_PAY || int'(op_c(info)) > MAX_WORDS ||
        int'(op_w(info)[31:0]) > MAX_CTX || tcp_total > MAX_TCP) begin
      fail("case larger than the bench tables");
      return;
    end
    $readmemh({base, "data.hex"}, data_mem);
    $readmemh({base, "ctx.hex"}, ctx_file);
    $readmemh({base, "seg.hex"}, seg_mem);
    $readmemh({base, "cmd.hex"}, cmd_mem);
    $readmemh({base, "pay.hex"}, pay_mem);
    for (int t = 0; t < MAX_TCP; t++) begin
      due_head[t] = -1;
      desc_time[t] = -1;
      tcp_word[t] = 0;
      tcp_len[t] = 0;
      pay_bytes_tcp[t] = 0;
      pay_last_tcp[t] = 0;
    end
    for (int g = MAX_SEGS - 1; g >= 0; g--) begin
      segs[g] = g < seg_total ? seg_rec_t'(seg_mem[g]) : '0;
      seg_due[g] = 1'b0;
      seg_first[g] = 1'b0;
      seg_final[g] = 1'b0;
      seg_inval[g] = 0;
      due_next[g] = -1;
    end
    for (int g = seg_total - 1; g >= 0; g--) begin
      if (segs[g].due_tcp != NEVER_DUE && segs[g].kind != 2'd2) begin
        due_next[g] = due_head[segs[g].due_tcp];
        due_head[segs[g].due_tcp] = g;
      end
    end
  endtask

  task automatic run_program();
    int pc;
    logic [255:0] op;
    pc = 1;
    forever begin
      op = ops_mem[pc];
      pc++;
      case (op_code(op))
        OP_END: return;
        OP_SEG: begin
          rx_seg_t s;
          s.conn = int'(op_a(op));
          s.seq = op_b(op);
          s.len = int'(op_c(op));
          s.gap = int'(op_d(op));
          s.word = int'(op_w(op)[31:0]);
          s.tcp = int'(op_w(op)[63:32]);
          tcp_word[s.tcp] = s.word;
          tcp_len[s.tcp] = s.len;
          prog_pay_end = int'(op_w(op)[95:64]);
          prog_seg_end = int'(op_w(op)[127:96]);
          rx_q.push_back(s);
        end
        OP_WAIT: repeat (int'(op_a(op))) tick();
        OP_DRAIN: drain(int'(op_a(op)));
        OP_REG_WRITE: axi_post(1'b1, op_a(op)[11:0], op_b(op), 0, 0, SRC_LITERAL, op_flags(op), 0, 1'b0,
                               1'b0, (op_flags(op) & F_NONBLOCKING) != 0);
        OP_REG_READ: axi_post(1'b0, op_a(op)[11:0], 0, op_b(op), op_c(op), int'(op_d(op)), op_flags(op),
                              op_w(op)[31:0], 1'b1, 1'b0, (op_flags(op) & F_NONBLOCKING) != 0);
        OP_REG_WAIT: axi_wait();
        OP_CTX_LOAD: begin
          for (int i = int'(op_a(op)); i < int'(op_a(op) + op_b(op)); i++) begin
            bit [63:0] index;
            index = ctx_index(ctx_file[i][316], ctx_file[i][297:256]);
            ctx_data[index] = ctx_file[i][255:0];
            ctx_err[index] = ctx_file[i][312];
          end
        end
        OP_CTX_MODE: begin
          ctx_lat_lo = int'(op_a(op));
          ctx_lat_hi = int'(op_b(op));
          ctx_req_pct = int'(op_c(op));
          ctx_hold = (op_flags(op) & F_HOLD) != 0;
        end
        OP_CTX_RELEASE: begin
          int released;
          bit by_key;
          released = 0;
          by_key = (op_flags(op) & F_BY_KEY) != 0;
          foreach (ctx_out[i]) begin
            if (ctx_out[i].held && (op_a(op) == 0 || released < int'(op_a(op))) &&
                (!by_key || (ctx_out[i].kind == op_w(op)[64] && ctx_out[i].key == op_w(op)[41:0]))) begin
              ctx_out[i].held = 1'b0;
              ctx_out[i].due = cycle + 1 + released;
              released++;
            end
          end
        end
        OP_PLC_MODE: begin
          plc_pct = int'(op_a(op));
          plc_hold = (op_flags(op) & F_HOLD) != 0;
        end
        OP_PAY_MODE: pay_pct = int'(op_a(op));
        OP_RX_MODE: rx_pct = int'(op_a(op));
        OP_INVAL: begin
          bit [63:0] index;
          index = ctx_index(1'b0, {18'd0, op_a(op)[31:8]});
          if (ctx_data.exists(index) && !(op_flags(op) & F_KEEP_CTX))
            ctx_data[index][137] = 1'b0;
          while (axi_pending || axi_busy)
            tick();
          inval_stag = op_a(op);
          inval_seg_end = prog_seg_end;
          axi_post(1'b1, REG_INVAL, op_a(op), 0, 0, SRC_LITERAL, 0, 0, 1'b0, 1'b1,
                   (op_flags(op) & F_NONBLOCKING) != 0);
        end
        OP_RESET: do_reset(op_flags(op), int'(op_a(op)), int'(op_b(op)), int'(signed'(op_c(op))), op_w(op));
        OP_WAIT_DESC: begin
          longint limit;
          limit = cycle + 20000;
          while (desc_time[int'(op_a(op))] < 0 && cycle < limit)
            tick();
          if (desc_time[int'(op_a(op))] < 0)
            fail($sformatf("descriptor of TCP segment %0d not taken", op_a(op)));
        end
        OP_WAIT_BEAT: wait_beat(int'(op_a(op)), int'(op_b(op)), int'(op_c(op)));
        OP_FINAL_BY: final_by(int'(op_a(op)), longint'(op_b(op)));
        OP_FINAL_AFTER_FILL: final_after_fill(int'(op_a(op)), longint'(op_b(op)), op_w(op)[64], op_w(op)[41:0]);
        OP_PACE: pace(int'(op_a(op)), int'(op_b(op)), int'(op_c(op)));
        OP_MEASURE: measure(int'(op_a(op)), int'(op_b(op)), int'(op_c(op)));
        OP_CTX_DUP: begin
          if (ctx_have_last) begin
            ctx_entry_t e;
            e = ctx_last;
            e.dup = 1'b1;
            e.stale = 1'b0;
            e.held = 1'b0;
            e.due = cycle + op_a(op);
            ctx_out.push_back(e);
          end else begin
            fail("no context response to repeat");
          end
        end
        OP_NOFETCH: begin
          nofetch_on = (op_flags(op) & 1) != 0;
          nofetch_kind = (op_flags(op) & F_REGION) == 0;
          nofetch_lo = op_w(op)[41:0];
          nofetch_hi = op_w(op)[105:64];
        end
        OP_CHECK_IRQ: begin
          repeat (24) tick();
          if (err_irq != ((irq_status & irq_enable) != 0))
            fail($sformatf("err_irq %0b with IRQ_STATUS %03h and IRQ_ENABLE %03h", err_irq, irq_status, irq_enable));
        end
        OP_REG_SUM: begin
          logic [31:0] first;
          logic [31:0] second;
          axi_read(op_a(op)[11:0], first);
          axi_read(op_b(op)[11:0], second);
          if (first + second != op_c(op))
            fail($sformatf("registers %03h and %03h read %0d and %0d, expected %0d together",
                           op_a(op)[11:0], op_b(op)[11:0], first, second, op_c(op)));
        end
        OP_NOTE: begin
          note = int'(op_a(op));
          if (trace)
            $display("TRACE %0d phase %0d", cycle, note);
        end
        OP_WAIT_FINAL: begin
          longint limit;
          limit = cycle + 20000;
          while (!seg_final[int'(op_a(op))] && cycle < limit)
            tick();
          if (!seg_final[int'(op_a(op))])
            fail($sformatf("no final command for segment %0d", int'(op_a(op)) - seg_base));
        end
        default: begin
          fail($sformatf("unknown operation %02h at %0d", op_code(op), pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Final-command deadlines, from the descriptor of the segment's header
  typedef struct {
    int     segment;
    longint bound;
  } deadline_t;

  deadline_t deadline_q [$];

  always @(posedge clk) begin
    if (judge_core && rst_n) begin
      for (int i = deadline_q.size() - 1; i >= 0; i--) begin
        int     g;
        longint start;
        g = deadline_q[i].segment;
        start = desc_time[segs[g].due_tcp];
        if (seg_final[g]) begin
          deadline_q.delete(i);
        end else if (start >= 0 && cycle > start + deadline_q[i].bound) begin
          fail($sformatf("no final command for segment %0d within %0d cycles of its descriptor",
                         g - seg_base, deadline_q[i].bound));
          deadline_q.delete(i);
        end
      end
    end
  end

  task automatic final_by(input int segment, input longint bound);
    deadline_t d;
    d.segment = segment;
    d.bound = bound;
    deadline_q.push_back(d);
  endtask

  // Final-command deadlines from a context response, judged while plc_ready stays high
  typedef struct {
    int          segment;
    longint      bound;
    logic        kind;
    logic [41:0] key;
    longint      posted;
  } fill_deadline_t;

  fill_deadline_t fill_deadline_q [$];

  always @(posedge clk) begin
    if (judge_core && rst_n) begin
      for (int i = fill_deadline_q.size() - 1; i >= 0; i--) begin
        fill_deadline_t d;
        bit [63:0]      index;
        longint         fill;
        string          what;
        d = fill_deadline_q[i];
        index = ctx_index(d.kind, d.key);
        fill = -1;
        if (ctx_fill_time.exists(index) && ctx_fill_time[index] >= d.posted)
          fill = ctx_fill_time[index];
        if (d.kind)
          what = $sformatf("the response to line %011h", d.key);
        else
          what = $sformatf("the response to region %011h", d.key);
        if (seg_final[d.segment]) begin
          if (fill < 0)
            fail($sformatf("final command of segment %0d left before %s", d.segment - seg_base, what));
          fill_deadline_q.delete(i);
        end else if (fill >= 0 && last_plc_stall >= fill) begin
          fail($sformatf("plc_ready fell after %s at cycle %0d, so the bound of segment %0d cannot be judged",
                         what, fill, d.segment - seg_base));
          fill_deadline_q.delete(i);
        end else if (fill >= 0 && cycle > fill + d.bound) begin
          fail($sformatf("no final command for segment %0d within %0d cycles of %s at cycle %0d, with plc_ready high",
                         d.segment - seg_base, d.bound, what, fill));
          fill_deadline_q.delete(i);
        end
      end
    end
  end

  task automatic final_after_fill(input int segment, input longint bound, input logic kind,
                                  input logic [41:0] key);
    fill_deadline_t d;
    d.segment = segment;
    d.bound = bound;
    d.kind = kind;
    d.key = key;
    d.posted = cycle;
    fill_deadline_q.push_back(d);
  endtask

  task automatic wait_beat(input int tcp, input int beat, input int limit);
    longint limit_cycle;
    limit_cycle = cycle + limit;
    while (!(desc_time[tcp] >= 0 && beat_time[tcp_word[tcp] + beat] > desc_time[tcp] &&
             beat_time[tcp_word[tcp] + beat] <= cycle) && cycle < limit_cycle)
      tick();
    if (cycle >= limit_cycle)
      fail($sformatf("beat %0d of TCP segment %0d not taken in %0d cycles, which the case needs",
                     beat, tcp, limit));
  endtask

  // Receive pace of hits with every ready high and every beat offered at once. A TCP segment
  // of n beats whose DDP segments need P beats on pay_ may take max(n, P) + 1 cycles, since
  // every DDP segment starts a new pay_ beat and one without payload still takes its verdict
  // beat. Where no segment of the set has P > n, no beat but the first of a segment may wait.
  // The span runs from the first beat or the first descriptor to the last beat, or from the
  // first descriptor to the last, which judges every segment but the last.
  task automatic pace(input int first, input int last, input int span_kind);
    longint span;
    longint allowed;
    real    mean;
    real    bound;
    int     stalls;
    int     over;
    int     beats;
    int     judged;
    int     pay_beats [int];
    int     piece_bytes [longint];
    bit     piece_verdict [longint];
    string  where;
    string  basis;

    // pay_ beats of each TCP segment, counted for each DDP segment's bytes in it
    for (int i = 0; i < pay_total; i++) begin
      pay_rec_t item;
      int       t;
      longint   piece;
      item = pay_item(i);
      t = int'(item.tcp);
      piece = longint'(item.segment) << 20 | longint'(t);
      if (t >= first && t <= last && segs[int'(item.segment)].kind != 2'd2) begin
        if (!piece_bytes.exists(piece)) begin
          piece_bytes[piece] = 0;
          piece_verdict[piece] = 1'b0;
        end
        if (item.kind == 2'd0)
          piece_bytes[piece] += int'(item.length);
        else if (item.kind == 2'd2)
          piece_verdict[piece] = 1'b1;
      end
    end
    foreach (piece_bytes[piece]) begin
      int t;
      t = int'(piece[19:0]);
      pay_beats[t] = (pay_beats.exists(t) ? pay_beats[t] : 0) + (piece_bytes[piece] + 31) / 32 +
                     int'(piece_verdict[piece]);
    end

    judged = span_kind == PACE_DESCRIPTORS ? last - first : last - first + 1;
    allowed = 0;
    over = 0;
    for (int t = first; t <= last; t++) begin
      int need;
      beats = beats_of(tcp_len[t]);
      need = pay_beats.exists(t) ? pay_beats[t] : 0;
      if (need > beats)
        over++;
      if (t < first + judged)
        allowed += (need > beats ? need : beats) + 1;
    end

    stalls = 0;
    where = "";
    if (over == 0)
      for (int t = first; t <= last; t++)
        for (int k = 1; k < beats_of(tcp_len[t]); k++)
          if (beat_time[tcp_word[t] + k] - beat_time[tcp_word[t] + k - 1] != 1) begin
            if (stalls == 0)
              where = $sformatf(", first beat %0d of TCP segment %0d taken %0d cycles after beat %0d", k, t,
                                beat_time[tcp_word[t] + k] - beat_time[tcp_word[t] + k - 1], k - 1);
            stalls++;
          end

    beats = beats_of(tcp_len[last]);
    case (span_kind)
      PACE_FROM_DESCRIPTOR: begin
        span = beat_time[tcp_word[last] + beats - 1] - desc_time[first] + 1;
        basis = "first descriptor to last beat";
      end
      PACE_DESCRIPTORS: begin
        span = desc_time[last] - desc_time[first];
        basis = "first descriptor to last descriptor";
      end
      default: begin
        span = beat_time[tcp_word[last] + beats - 1] - beat_time[tcp_word[first]] + 1;
        basis = "first beat to last beat";
      end
    endcase
    mean = real'(span) / real'(judged);
    bound = real'(allowed) / real'(judged);
    $display("pace: TCP segments %0d to %0d, %0d with more pay_ beats than beats, %0d cycles from %s, %0d allowed, %0.2f cycles a segment, at most %0.2f",
             first, last, over, span, basis, allowed, mean, bound);
    if (span > allowed || stalls != 0)
      pace_miss($sformatf("pace of TCP segments %0d to %0d on hits: %0.2f cycles a segment, at most %0.2f allowed; %s",
                          first, last, mean, bound, over != 0 ?
                          $sformatf("beat waits not judged, since %0d segments need more pay_ beats than beats", over) :
                          $sformatf("rx_ready low ahead of %0d beats that are not the first of their segment%s", stalls, where)));
  endtask

  // Watchdog
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles, phase %0d", watchdog_cycles, note));
      report_pending();
      $finish;
    end
  end

  // Main
  int seed;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_q = 1'b1;
    reg_rst_q = 1'b1;
    reg_core_q = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rx_hdr_valid = 1'b0;
    rx_hdr_conn = 10'd0;
    rx_hdr_seq = 32'd0;
    rx_hdr_len = 14'd0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_last = 1'b0;
    pay_ready = 1'b0;
    plc_ready = 1'b0;
    ctx_req_ready = 1'b0;
    ctx_rsp_valid = 1'b0;
    ctx_rsp_tag = 8'd0;
    ctx_rsp_kind = 1'b0;
    ctx_rsp_key = 42'd0;
    ctx_rsp_error = 1'b0;
    ctx_rsp_data = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = 12'd0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'd0;
    axil_wstrb = 4'd0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'd0;
    axil_rready = 1'b0;
    cycle = 0;
    failures = 0;
    pace_misses = 0;
    judge_core = 1'b0;
    judge_reg = 1'b0;
    core_fall = 0;
    core_rise = -1000000;
    walk_seen = 1'b0;
    last_activity = 0;
    note = 0;
    seg_base = 0;
    due_count = 0;
    final_count = 0;
    prog_seg_end = 0;
    prog_pay_end = 0;
    err_seg_ptr = 0;
    latency_max = 0;
    latency_count = 0;
    last_plc_stall = -1;
    last_pay_stall = -1;
    log_lost = 0;
    irq_status = 11'd0;
    irq_enable = 11'd0;
    discard_seen = 0;
    pay_ptr = 0;
    pay_off = 0;
    rx_beat = 0;
    rx_gap = 0;
    rx_gap_armed = 1'b0;
    rx_pct = 100;
    rx_flush = 1'b0;
    plc_pct = 100;
    plc_hold = 1'b0;
    pay_pct = 100;
    ctx_busy = 1'b0;
    ctx_have_last = 1'b0;
    ctx_lat_lo = 4;
    ctx_lat_hi = 30;
    ctx_req_pct = 100;
    ctx_hold = 1'b0;
    ctx_drop_expected = 0;
    nofetch_on = 1'b0;
    nofetch_kind = 1'b1;
    nofetch_lo = '0;
    nofetch_hi = '0;
    ctx_last_event = 0;
    gen_known = 1'b0;
    gen_expect = 0;
    gen_reason = "";
    axi_state = AXI_IDLE;
    axi_pending = 1'b0;
    axi_busy = 1'b0;
    axi_done = 1'b0;
    axi_nonblocking = 1'b0;
    axi_inval = 1'b0;
    nb_aw_cycle = -1;
    nb_b_cycle = -1;
    axi_start = 0;
    reg_edges = 0;
    pay_valid_q = 1'b0;
    plc_valid_q = 1'b0;
    ctx_req_valid_q = 1'b0;
    axil_bvalid_q = 1'b0;
    axil_rvalid_q = 1'b0;
    plc_shown = 0;
    inval_stag = 32'd0;
    inval_seg_end = 0;
    watchdog_cycles = 200000;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    seed = 1;
    foreach (test[i])
      seed = seed * 31 + int'(test[i]);
    void'($value$plusargs("seed=%d", seed));
    rand_rx = 32'h9e3779b9 ^ seed;
    rand_ctx = 32'h7f4a7c15 ^ (seed * 3);
    rand_out = 32'h2545f491 ^ (seed * 5);
    rand_axi = 32'h6a09e667 ^ (seed * 7);
    load_case();

    // Both resets at their minimum lengths from the first edge
    do_reset(F_CORE | F_REG, 8, 4, 0, '0);
    if (failures == 0)
      run_program();
    if (latency_count != 0)
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("%s: %0d cycles, %0d hits timed, %0d payload segments", test, cycle, latency_count, seg_total);
    if (failures == 0 && pace_misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test, failures + pace_misses);
    running = 1'b0;
  end

endmodule
