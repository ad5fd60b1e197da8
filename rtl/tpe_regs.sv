// Register interface: AXI4-Lite slave on reg_clk, and the request decoder, counters and error events on clk
module tpe_regs
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // AXI4-Lite and interrupt, on reg_clk
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte strobes are ignored, every write takes the whole word
  input  logic [3:0]  axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        err_irq,

  // command and payload handshakes that pair discard events with verdicts, on clk
  input  logic        plc_valid,
  input  logic        plc_ready,
  input  logic [15:0] plc_seg,
  input  logic        pay_valid,
  input  logic        pay_ready,
  input  logic        pay_last,
  input  logic [1:0]  pay_status,
  input  logic [15:0] pay_seg,

  // error events, on clk
  output logic        err_valid,
  output logic [3:0]  err_code,
  output logic [9:0]  err_conn,
  output logic [31:0] err_info,

  // core side
  input  logic        core_ready,
  output logic        win_valid,
  output logic        win_write,
  output logic [9:0]  win_conn,
  output conn_row_t   win_wdata,
  input  logic        win_done,
  input  conn_row_t   win_rdata,
  input  logic        win_abandon,
  input  logic [15:0] win_abandon_seg,
  output logic        inval_valid,
  output logic [31:0] inval_stag,
  input  logic        inval_done,
  input  logic        stream_err_valid,
  input  err_event_t  stream_err,
  input  logic        lookup_err_valid,
  input  err_event_t  lookup_err,
  input  logic        count_segment,
  input  logic        count_ddp,
  input  logic        count_crc_error,
  input  logic        count_host,
  input  logic        count_rc_hit,
  input  logic        count_rc_miss,
  input  logic        count_pl_hit,
  input  logic        count_pl_miss,
  input  logic        count_ctx_drop,
  input  logic        count_discard,
  output logic        reg_reset
);

  logic              req;
  logic              req_inval;
  logic              req_win_read;
  logic              req_win_write;
  logic              req_irq_clear;
  logic              req_err_pop;
  logic [31:0]       req_data;
  logic [9:0]        req_conn;
  conn_row_t         req_row;
  logic              ready;
  logic              busy;
  logic              ack;
  logic              irq_clear;
  logic [10:1]       irq_clear_mask;
  logic              err_pop;
  err_event_t        err;
  logic [10:1]       irq_status;
  logic              log_valid;
  err_event_t        log_head;
  logic              log_lost;
  logic [10:0]       count;
  logic [10:0][31:0] counters;
  logic              abandon_wait;
  logic              abandon_verdict;
  logic              abandon_hold;
  logic [15:0]       abandon_seg;
  logic              events_busy;

  tpe_regs_axil u_axil (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .err_irq       (err_irq),
    .port_rst_n    (port_rst_n),
    .core_ready    (ready),
    .core_busy     (busy),
    .core_ack      (ack),
    .core_row      (win_wdata),
    .irq_status    (irq_status),
    .log_valid     (log_valid),
    .log_head      (log_head),
    .counters      (counters),
    .req           (req),
    .req_inval     (req_inval),
    .req_win_read  (req_win_read),
    .req_win_write (req_win_write),
    .req_irq_clear (req_irq_clear),
    .req_err_pop   (req_err_pop),
    .req_data      (req_data),
    .win_conn      (req_conn),
    .win_data      (req_row)
  );

  tpe_regs_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .hold           (abandon_hold),
    .req            (req),
    .req_inval      (req_inval),
    .req_win_read   (req_win_read),
    .req_win_write  (req_win_write),
    .req_irq_clear  (req_irq_clear),
    .req_err_pop    (req_err_pop),
    .req_data       (req_data),
    .req_conn       (req_conn),
    .req_row        (req_row),
    .ready          (ready),
    .busy           (busy),
    .ack            (ack),
    .win_valid      (win_valid),
    .win_write      (win_write),
    .win_conn       (win_conn),
    .win_wdata      (win_wdata),
    .win_done       (win_done),
    .win_rdata      (win_rdata),
    .inval_valid    (inval_valid),
    .inval_stag     (inval_stag),
    .inval_done     (inval_done),
    .irq_clear      (irq_clear),
    .irq_clear_mask (irq_clear_mask),
    .err_pop        (err_pop)
  );

  // Segment of each discard and verdict. The lookup reports a discard's event in
  // the cycle after its transfer on plc_, so the number is taken at the transfer.
  logic        discard_seg_clk;
  logic [15:0] discard_seg;
  logic        pay_verdict;
  logic        abandon_take;
  logic        verdict_clk;
  logic        verdict_valid;
  logic        verdict_bad;
  logic [15:0] verdict_seg;

  tpe_clock_gate u_gate_discard_seg (
    .clk         (clk),
    .enable      (plc_valid & plc_ready),
    .test_enable (scan_en),
    .gclk        (discard_seg_clk)
  );

  always_ff @(posedge discard_seg_clk) begin
    discard_seg <= plc_seg;
  end

  // An FPDU abandoned by a window write never gets its verdict, so it is given a good
  // one, in the first cycle without a verdict on pay_. The write is acknowledged once
  // that verdict has passed and the events it readied have left, so a second write
  // never finds the first one's verdict still waiting.
  assign pay_verdict = pay_valid & pay_ready & pay_last;
  assign abandon_take = abandon_wait & ~pay_verdict;
  assign abandon_hold = win_abandon | abandon_wait | abandon_verdict | events_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      abandon_wait <= 1'b0;
      abandon_verdict <= 1'b0;
    end else begin
      verdict_valid <= pay_verdict | abandon_wait;
      abandon_wait <= win_abandon | (abandon_wait & pay_verdict);
      abandon_verdict <= abandon_take;
    end
  end

  always_ff @(posedge clk) begin
    if (win_abandon) begin
      abandon_seg <= win_abandon_seg;
    end
  end

  tpe_clock_gate u_gate_verdict (
    .clk         (clk),
    .enable      ((pay_valid & pay_last) | abandon_wait),
    .test_enable (scan_en),
    .gclk        (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_bad <= ~abandon_take & (pay_status == PAY_CRC_BAD);
    verdict_seg <= abandon_take ? abandon_seg : pay_seg;
  end

  tpe_regs_events u_events (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .stream_err_valid (stream_err_valid),
    .stream_err       (stream_err),
    .lookup_err_valid (lookup_err_valid),
    .lookup_err       (lookup_err),
    .lookup_err_seg   (discard_seg),
    .verdict_valid    (verdict_valid),
    .verdict_seg      (verdict_seg),
    .verdict_bad      (verdict_bad),
    .irq_clear        (irq_clear),
    .irq_clear_mask   (irq_clear_mask),
    .err_pop          (err_pop),
    .err_valid        (err_valid),
    .err              (err),
    .irq_status       (irq_status),
    .log_valid        (log_valid),
    .log_head         (log_head),
    .log_lost         (log_lost),
    .busy             (events_busy)
  );

  assign err_code = err.code;
  assign err_conn = err.conn;
  assign err_info = err.info;

  // Counter order follows the address map from CTR_SEGMENTS
  assign count[0] = count_segment;
  assign count[1] = count_ddp;
  assign count[2] = count_crc_error;
  assign count[3] = count_discard;
  assign count[4] = count_rc_hit;
  assign count[5] = count_rc_miss;
  assign count[6] = count_pl_hit;
  assign count[7] = count_pl_miss;
  assign count[8] = count_ctx_drop;
  assign count[9] = count_host;
  assign count[10] = log_lost;

  tpe_regs_counters u_counters (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .count    (count),
    .counters (counters)
  );

  // Register reset for the core's request generation
  always_ff @(posedge reg_clk) begin
    reg_reset <= !reg_rst_n;
  end

endmodule
