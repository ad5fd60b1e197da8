// Core side of the register requests. The request level and its kind and data are
// taken by core_clk flops in the same cycle, so a request is always seen with its
// own data, whatever the phase of reg_clk and even across a register reset. A
// request starts once the core is ready. An invalidation or window access holds
// inval_valid or win_valid until its unit answers, the other requests act at once,
// and the acknowledge then stays high until the request level falls. A window
// write is acknowledged only once hold is low, so that the error event of an FPDU
// that the write abandons leaves ahead of the write response.
module tpe_regs_core
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        hold,

  // request from the register domain, from reg_clk flops
  input  logic        req,
  input  logic        req_inval,
  input  logic        req_win_read,
  input  logic        req_win_write,
  input  logic        req_irq_clear,
  input  logic        req_err_pop,
  input  logic [31:0] req_data,
  input  logic [9:0]  req_conn,
  input  conn_row_t   req_row,

  // status to the register domain
  output logic        ready,
  output logic        busy,
  output logic        ack,

  // connection-state window and invalidation
  output logic        win_valid,
  output logic        win_write,
  output logic [9:0]  win_conn,
  output conn_row_t   win_wdata,
  input  logic        win_done,
  input  conn_row_t   win_rdata,
  output logic        inval_valid,
  output logic [31:0] inval_stag,
  input  logic        inval_done,

  // interrupt clear and log pop
  output logic        irq_clear,
  output logic [10:1] irq_clear_mask,
  output logic        err_pop
);

  logic        req_seen;
  logic        cmd_inval;
  logic        cmd_win_read;
  logic        cmd_win_write;
  logic        cmd_irq_clear;
  logic        cmd_err_pop;
  logic [31:0] cmd_data;
  logic        idle;
  logic        capture;
  logic        start;
  logic        start_unit;
  logic        answered;
  logic        unit_done;
  logic        done;
  logic        read_done;

  assign idle = ~busy & ~ack;
  assign capture = idle & ~req_seen;
  assign start = idle & req_seen & ready;
  assign start_unit = start & (cmd_inval | cmd_win_read | cmd_win_write);
  assign answered = (inval_valid & inval_done) | (win_valid & win_done);
  assign done = (answered | unit_done) & ~(cmd_win_write & hold);
  assign read_done = win_valid & win_done & ~cmd_win_write;

  // Handshake and unit requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      req_seen <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      unit_done <= 1'b0;
      inval_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      ready <= core_ready;
      req_seen <= req;
      busy <= start_unit | (busy & ~done);
      ack <= (start & ~start_unit) | (busy & done) | (ack & req_seen);
      unit_done <= busy & ~done & (answered | unit_done);
      inval_valid <= (start & cmd_inval) | (inval_valid & ~inval_done);
      win_valid <= (start & (cmd_win_read | cmd_win_write)) | (win_valid & ~win_done);
    end
  end

  // Request kind and data, taken with the request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_inval <= 1'b0;
      cmd_win_read <= 1'b0;
      cmd_win_write <= 1'b0;
      cmd_irq_clear <= 1'b0;
      cmd_err_pop <= 1'b0;
    end else if (capture) begin
      cmd_inval <= req_inval;
      cmd_win_read <= req_win_read;
      cmd_win_write <= req_win_write;
      cmd_irq_clear <= req_irq_clear;
      cmd_err_pop <= req_err_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_data <= req_data;
      win_conn <= req_conn;
    end
  end

  // The row register carries the write data out and the read data back
  always_ff @(posedge clk) begin
    if (capture) begin
      win_wdata <= req_row;
    end else if (read_done) begin
      win_wdata <= win_rdata;
    end
  end

  assign win_write = cmd_win_write;
  assign inval_stag = cmd_data;
  assign irq_clear = start & cmd_irq_clear;
  assign irq_clear_mask = cmd_data[10:1];
  assign err_pop = start & cmd_err_pop;

endmodule
