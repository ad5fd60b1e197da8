// Tagged-placement engine: stream path, lookup path and register interface
module tpe
  import tpe_pkg::*;
#(
  parameter int MISS_SLOTS = 6
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched in the netlist
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // receive stream
  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [9:0]   rx_hdr_conn,
  input  logic [31:0]  rx_hdr_seq,
  input  logic [13:0]  rx_hdr_len,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_last,

  // payload to the receive buffer
  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic [5:0]   pay_bytes,
  output logic [15:0]  pay_seg,
  output logic [9:0]   pay_conn,
  output logic         pay_last,
  output logic [1:0]   pay_status,

  // placement commands
  output logic         plc_valid,
  input  logic         plc_ready,
  output logic [1:0]   plc_kind,
  output logic [15:0]  plc_seg,
  output logic [9:0]   plc_conn,
  output logic [3:0]   plc_opcode,
  output logic         plc_last,
  output logic         plc_msg_end,
  output logic [63:0]  plc_addr,
  output logic [31:0]  plc_qn,
  output logic [12:0]  plc_offset,
  output logic [12:0]  plc_len,
  output logic [3:0]   plc_error,

  // context port
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  output logic [7:0]   ctx_req_tag,
  output logic         ctx_req_kind,
  output logic [41:0]  ctx_req_key,
  input  logic         ctx_rsp_valid,
  output logic         ctx_rsp_ready,
  input  logic [7:0]   ctx_rsp_tag,
  input  logic         ctx_rsp_kind,
  input  logic [41:0]  ctx_rsp_key,
  input  logic         ctx_rsp_error,
  input  logic [255:0] ctx_rsp_data,

  // error events and interrupt
  output logic         err_valid,
  output logic [3:0]   err_code,
  output logic [9:0]   err_conn,
  output logic [31:0]  err_info,
  output logic         err_irq,

  // register interface
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  logic        hdr_valid;
  logic        hdr_ready;
  ddp_hdr_t    hdr;
  logic [1:0]  beats_held;
  logic        beat_done;
  logic        core_ready;
  logic        reg_reset;
  logic        win_valid;
  logic        win_write;
  logic [9:0]  win_conn;
  conn_row_t   win_wdata;
  logic        win_done;
  conn_row_t   win_rdata;
  logic        win_abandon;
  logic [15:0] win_abandon_seg;
  logic        inval_valid;
  logic [31:0] inval_stag;
  logic        inval_done;
  logic        stream_err_valid;
  err_event_t  stream_err;
  logic        lookup_err_valid;
  err_event_t  lookup_err;
  logic        count_segment;
  logic        count_ddp;
  logic        count_crc_error;
  logic        count_host;
  logic        count_rc_hit;
  logic        count_rc_miss;
  logic        count_pl_hit;
  logic        count_pl_miss;
  logic        count_ctx_drop;
  logic        count_discard;

  assign scan_out = '0;

  // Core reset register
  // The core takes its reset from a register, a cycle after the port, so that the reset tree
  // has a whole cycle to reach every flop. The ready and valid registers of the ports take the
  // port directly, because they must be low from the first edge of the reset.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  tpe_stream u_stream (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .rx_hdr_valid    (rx_hdr_valid),
    .rx_hdr_ready    (rx_hdr_ready),
    .rx_hdr_conn     (rx_hdr_conn),
    .rx_hdr_seq      (rx_hdr_seq),
    .rx_hdr_len      (rx_hdr_len),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .pay_bytes       (pay_bytes),
    .pay_seg         (pay_seg),
    .pay_conn        (pay_conn),
    .pay_last        (pay_last),
    .pay_status      (pay_status),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr             (hdr),
    .beats_held      (beats_held),
    .beat_done       (beat_done),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_conn        (win_conn),
    .win_wdata       (win_wdata),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .win_abandon     (win_abandon),
    .win_abandon_seg (win_abandon_seg),
    .core_ready      (core_ready),
    .err_valid       (stream_err_valid),
    .err             (stream_err),
    .count_segment   (count_segment),
    .count_ddp       (count_ddp),
    .count_crc_error (count_crc_error),
    .count_host      (count_host)
  );

  tpe_lookup #(
    .MISS_SLOTS (MISS_SLOTS)
  ) u_lookup (
    .clk            (clk),
    .reg_reset      (reg_reset),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr            (hdr),
    .beats_held     (beats_held),
    .beat_done      (beat_done),
    .plc_valid      (plc_valid),
    .plc_ready      (plc_ready),
    .plc_kind       (plc_kind),
    .plc_seg        (plc_seg),
    .plc_conn       (plc_conn),
    .plc_opcode     (plc_opcode),
    .plc_last       (plc_last),
    .plc_msg_end    (plc_msg_end),
    .plc_addr       (plc_addr),
    .plc_qn         (plc_qn),
    .plc_offset     (plc_offset),
    .plc_len        (plc_len),
    .plc_error      (plc_error),
    .ctx_req_valid  (ctx_req_valid),
    .ctx_req_ready  (ctx_req_ready),
    .ctx_req_tag    (ctx_req_tag),
    .ctx_req_kind   (ctx_req_kind),
    .ctx_req_key    (ctx_req_key),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_ready  (ctx_rsp_ready),
    .ctx_rsp_tag    (ctx_rsp_tag),
    .ctx_rsp_kind   (ctx_rsp_kind),
    .ctx_rsp_key    (ctx_rsp_key),
    .ctx_rsp_error  (ctx_rsp_error),
    .ctx_rsp_data   (ctx_rsp_data),
    .inval_valid    (inval_valid),
    .inval_stag     (inval_stag),
    .inval_done     (inval_done),
    .err_valid      (lookup_err_valid),
    .err            (lookup_err),
    .count_rc_hit   (count_rc_hit),
    .count_rc_miss  (count_rc_miss),
    .count_pl_hit   (count_pl_hit),
    .count_pl_miss  (count_pl_miss),
    .count_ctx_drop (count_ctx_drop),
    .count_discard  (count_discard)
  );

  tpe_regs u_regs (
    .reg_reset        (reg_reset),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .err_irq          (err_irq),
    .plc_valid        (plc_valid),
    .plc_ready        (plc_ready),
    .plc_seg          (plc_seg),
    .pay_valid        (pay_valid),
    .pay_ready        (pay_ready),
    .pay_last         (pay_last),
    .pay_status       (pay_status),
    .pay_seg          (pay_seg),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .err_conn         (err_conn),
    .err_info         (err_info),
    .core_ready       (core_ready),
    .win_valid        (win_valid),
    .win_write        (win_write),
    .win_conn         (win_conn),
    .win_wdata        (win_wdata),
    .win_done         (win_done),
    .win_rdata        (win_rdata),
    .win_abandon      (win_abandon),
    .win_abandon_seg  (win_abandon_seg),
    .inval_valid      (inval_valid),
    .inval_stag       (inval_stag),
    .inval_done       (inval_done),
    .stream_err_valid (stream_err_valid),
    .stream_err       (stream_err),
    .lookup_err_valid (lookup_err_valid),
    .lookup_err       (lookup_err),
    .count_segment    (count_segment),
    .count_ddp        (count_ddp),
    .count_crc_error  (count_crc_error),
    .count_host       (count_host),
    .count_rc_hit     (count_rc_hit),
    .count_rc_miss    (count_rc_miss),
    .count_pl_hit     (count_pl_hit),
    .count_pl_miss    (count_pl_miss),
    .count_ctx_drop   (count_ctx_drop),
    .count_discard    (count_discard)
  );

endmodule
