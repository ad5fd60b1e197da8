// Stream path: framing, CRC32c and connection state
module tpe_stream
  import tpe_pkg::conn_row_t, tpe_pkg::ddp_hdr_t, tpe_pkg::err_event_t;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [9:0]   rx_hdr_conn,
  input  logic [31:0]  rx_hdr_seq,
  input  logic [13:0]  rx_hdr_len,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_last,
  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic [5:0]   pay_bytes,
  output logic [15:0]  pay_seg,
  output logic [9:0]   pay_conn,
  output logic         pay_last,
  output logic [1:0]   pay_status,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output ddp_hdr_t     hdr,
  output logic [1:0]   beats_held,
  output logic         beat_done,
  input  logic         win_valid,
  input  logic         win_write,
  input  logic [9:0]   win_conn,
  input  conn_row_t    win_wdata,
  output logic         win_done,
  output conn_row_t    win_rdata,
  output logic         win_abandon,
  output logic [15:0]  win_abandon_seg,
  output logic         core_ready,
  output logic         err_valid,
  output err_event_t   err,
  output logic         count_segment,
  output logic         count_ddp,
  output logic         count_crc_error,
  output logic         count_host
);

  // Beat counts follow rx_hdr_len, which rx_last must agree with
  logic unused_last;

  assign unused_last = rx_last;

  logic         read_request;
  logic [9:0]   read_conn;
  logic         read_grant;
  logic         row_valid;
  conn_row_t    row;
  logic         write_valid;
  logic [9:0]   write_conn;
  conn_row_t    write_row;
  logic         write_ready;
  logic         quiet;
  logic         win_cleared;

  logic         crc_valid;
  logic         crc_ready;
  logic [255:0] crc_data;
  logic [4:0]   crc_first;
  logic [5:0]   crc_count;
  logic         crc_start;
  logic         crc_resume;
  logic [31:0]  crc_state;
  logic         crc_end;
  logic         crc_flush;
  logic         crc_abort;
  logic         crc_cross;
  logic [5:0]   crc_cut;
  logic         crc_next_end;
  logic [31:0]  crc_next_seq;
  logic         crc_merge;
  logic [1:0]   crc_entry;
  logic [41:0]  crc_tag;
  logic         verdict_valid;
  logic         verdict_bad;
  logic [41:0]  verdict_tag;
  logic         state_valid;
  logic [31:0]  state;

  tpe_conn_state u_conn_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_conn    (read_conn),
    .read_grant   (read_grant),
    .row_valid    (row_valid),
    .row          (row),
    .write_valid  (write_valid),
    .write_conn   (write_conn),
    .write_row    (write_row),
    .write_ready  (write_ready),
    .quiet        (quiet),
    .win_valid    (win_valid),
    .win_write    (win_write),
    .win_conn     (win_conn),
    .win_wdata    (win_wdata),
    .win_done     (win_done),
    .win_rdata    (win_rdata),
    .win_cleared  (win_cleared),
    .win_abandon  (win_abandon),
    .win_abandon_seg (win_abandon_seg),
    .core_ready   (core_ready)
  );

  tpe_framing u_framing (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .rx_hdr_valid    (rx_hdr_valid),
    .rx_hdr_ready    (rx_hdr_ready),
    .rx_hdr_conn     (rx_hdr_conn),
    .rx_hdr_seq      (rx_hdr_seq),
    .rx_hdr_len      (rx_hdr_len),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .read_request    (read_request),
    .read_conn       (read_conn),
    .read_grant      (read_grant),
    .row_valid       (row_valid),
    .row             (row),
    .write_valid     (write_valid),
    .write_conn      (write_conn),
    .write_row       (write_row),
    .write_ready     (write_ready),
    .quiet           (quiet),
    .win_cleared     (win_cleared),
    .win_conn        (win_conn),
    .crc_valid       (crc_valid),
    .crc_ready       (crc_ready),
    .crc_data        (crc_data),
    .crc_first       (crc_first),
    .crc_count       (crc_count),
    .crc_start       (crc_start),
    .crc_resume      (crc_resume),
    .crc_state       (crc_state),
    .crc_end         (crc_end),
    .crc_flush       (crc_flush),
    .crc_abort       (crc_abort),
    .crc_cross       (crc_cross),
    .crc_cut         (crc_cut),
    .crc_next_end        (crc_next_end),
    .crc_next_seq        (crc_next_seq),
    .crc_merge       (crc_merge),
    .crc_entry       (crc_entry),
    .crc_tag         (crc_tag),
    .verdict_valid   (verdict_valid),
    .verdict_bad     (verdict_bad),
    .verdict_tag     (verdict_tag),
    .state_valid     (state_valid),
    .state           (state),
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
    .err_valid       (err_valid),
    .err             (err),
    .count_segment   (count_segment),
    .count_ddp       (count_ddp),
    .count_crc_error (count_crc_error),
    .count_host      (count_host)
  );

  tpe_crc32c u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (crc_valid),
    .in_ready      (crc_ready),
    .in_data       (crc_data),
    .in_first      (crc_first),
    .in_count      (crc_count),
    .in_start      (crc_start),
    .in_resume     (crc_resume),
    .in_state      (crc_state),
    .in_end        (crc_end),
    .in_flush      (crc_flush),
    .in_abort      (crc_abort),
    .in_cross      (crc_cross),
    .in_cut        (crc_cut),
    .in_next_end       (crc_next_end),
    .in_next_seq       (crc_next_seq),
    .in_merge      (crc_merge),
    .in_entry      (crc_entry),
    .in_tag        (crc_tag),
    .verdict_valid (verdict_valid),
    .verdict_bad   (verdict_bad),
    .verdict_tag   (verdict_tag),
    .state_valid   (state_valid),
    .state_out     (state)
  );

endmodule
