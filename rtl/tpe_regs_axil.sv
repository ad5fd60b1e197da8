// AXI4-Lite slave of the register interface, on reg_clk. Writes take address and
// data in the same cycle, and reads and writes are each served one at a time.
// Local registers answer at once, while writes to INVAL, WIN_CMD, IRQ_STATUS and
// ERR_POP become one request to the core over a four-phase handshake, and their
// response waits for the core's acknowledge. A request is raised only while the
// core shows neither acknowledge nor busy, so an acknowledge left over from before
// a register reset can never complete a later request.
module tpe_regs_axil
  import tpe_pkg::*;
(
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              scan_en,

  // AXI4-Lite
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              err_irq,

  // core reset port and core status and data, from core_clk flops
  input  logic              port_rst_n,
  input  logic              core_ready,
  input  logic              core_busy,
  input  logic              core_ack,
  input  conn_row_t         core_row,
  input  logic [10:1]       irq_status,
  input  logic              log_valid,
  input  err_event_t        log_head,
  input  logic [10:0][31:0] counters,

  // request to the core
  output logic              req,
  output logic              req_inval,
  output logic              req_win_read,
  output logic              req_win_write,
  output logic              req_irq_clear,
  output logic              req_err_pop,
  output logic [31:0]       req_data,
  output logic [9:0]        win_conn,
  output conn_row_t         win_data
);

  // Address map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_INVAL      = 12'h010;
  localparam logic [11:0] ADDR_WIN_CONN   = 12'h020;
  localparam logic [11:0] ADDR_WIN_CMD    = 12'h024;
  localparam logic [11:0] ADDR_WIN_DATA0  = 12'h030;
  localparam logic [11:0] ADDR_WIN_DATA1  = 12'h034;
  localparam logic [11:0] ADDR_WIN_DATA2  = 12'h038;
  localparam logic [11:0] ADDR_WIN_DATA3  = 12'h03C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h040;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h044;
  localparam logic [11:0] ADDR_ERR_LOG0   = 12'h050;
  localparam logic [11:0] ADDR_ERR_LOG1   = 12'h054;
  localparam logic [11:0] ADDR_ERR_POP    = 12'h058;

  localparam logic [31:0] ID_VALUE      = 32'h5450_4531;
  localparam logic [31:0] WIN_CMD_READ  = 32'd1;
  localparam logic [31:0] WIN_CMD_WRITE = 32'd2;

  logic              write_ready;
  logic              write_fire;
  logic              write_request;
  logic              write_win_conn;
  logic              write_irq_enable;
  logic [3:0]        write_win_data;
  logic              request_inval;
  logic              request_win_read;
  logic              request_win_write;
  logic              request_irq_clear;
  logic              request_err_pop;
  logic              pending;
  logic              core_idle;
  logic              request_done;
  logic              load_row;
  logic              req_data_clk;
  logic [3:0]        win_data_clk;
  logic [3:0]        win_data_enable;
  logic [3:0][31:0]  win_data_word;
  logic [127:0]      core_row_bits;
  logic [10:1]       irq_enable;
  logic              status_busy;
  logic [31:0]       log_word0;
  logic [31:0]       log_word1;
  logic              read_ready;
  logic              read_fire;
  logic              rdata_clk;
  logic [31:0]       read_value;

  // Write decode
  assign write_fire = write_ready & axil_awvalid & axil_wvalid;

  assign request_inval = axil_awaddr == ADDR_INVAL;
  assign request_win_read = (axil_awaddr == ADDR_WIN_CMD) & (axil_wdata == WIN_CMD_READ);
  assign request_win_write = (axil_awaddr == ADDR_WIN_CMD) & (axil_wdata == WIN_CMD_WRITE);
  assign request_irq_clear = axil_awaddr == ADDR_IRQ_STATUS;
  assign request_err_pop = axil_awaddr == ADDR_ERR_POP;
  assign write_request = request_inval | request_win_read | request_win_write
                       | request_irq_clear | request_err_pop;

  assign write_win_conn = write_fire & (axil_awaddr == ADDR_WIN_CONN);
  assign write_irq_enable = write_fire & (axil_awaddr == ADDR_IRQ_ENABLE);
  assign write_win_data[0] = write_fire & (axil_awaddr == ADDR_WIN_DATA0);
  assign write_win_data[1] = write_fire & (axil_awaddr == ADDR_WIN_DATA1);
  assign write_win_data[2] = write_fire & (axil_awaddr == ADDR_WIN_DATA2);
  assign write_win_data[3] = write_fire & (axil_awaddr == ADDR_WIN_DATA3);

  // Write channel and request handshake
  // The readies also take the rst_n port, because core_ready falls two or three clk cycles
  // after it. rst_n is timed like any other input of the common clock source, so it needs no
  // synchronizer, and one would let a transfer in after the core has gone into reset.
  assign core_idle = ~core_ack & ~core_busy;
  assign request_done = req & core_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_ready <= 1'b0;
      axil_bvalid <= 1'b0;
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~axil_bvalid & ~pending & axil_awvalid & axil_wvalid & core_ready & port_rst_n;
      axil_bvalid <= (write_fire & ~write_request) | request_done | (axil_bvalid & ~axil_bready);
      pending <= (write_fire & write_request) | (pending & ~request_done);
      req <= (pending & ~req & core_idle) | (req & ~core_ack);
    end
  end

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign axil_bresp = 2'b00;

  // Request kind and data, held while pending
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_inval <= 1'b0;
      req_win_read <= 1'b0;
      req_win_write <= 1'b0;
      req_irq_clear <= 1'b0;
      req_err_pop <= 1'b0;
    end else if (write_fire) begin
      req_inval <= request_inval;
      req_win_read <= request_win_read;
      req_win_write <= request_win_write;
      req_irq_clear <= request_irq_clear;
      req_err_pop <= request_err_pop;
    end
  end

  tpe_clock_gate u_gate_req_data (
    .clk         (reg_clk),
    .enable      (write_fire | ~reg_rst_n),
    .test_enable (scan_en),
    .gclk        (req_data_clk)
  );

  always_ff @(posedge req_data_clk) begin
    if (!reg_rst_n) begin
      req_data <= '0;
    end else begin
      req_data <= axil_wdata;
    end
  end

  // Window registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      win_conn <= '0;
    end else if (write_win_conn) begin
      win_conn <= axil_wdata[9:0];
    end
  end

  // A window read loads all four words from the core's row register
  // together with its acknowledge.
  assign load_row = request_done & req_win_read;
  assign core_row_bits = core_row;

  for (genvar w = 0; w < 4; w++) begin : g_win_data
    logic [31:0] word;

    assign win_data_enable[w] = write_win_data[w] | load_row | ~reg_rst_n;

    tpe_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (win_data_enable[w]),
      .test_enable (scan_en),
      .gclk        (win_data_clk[w])
    );

    always_ff @(posedge win_data_clk[w]) begin
      if (!reg_rst_n) begin
        word <= '0;
      end else if (load_row) begin
        word <= core_row_bits[32*w +: 32];
      end else begin
        word <= axil_wdata;
      end
    end

    assign win_data_word[w] = word;
  end

  assign win_data = win_data_word;

  // Interrupt
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= axil_wdata[10:1];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      err_irq <= 1'b0;
    end else begin
      err_irq <= |(irq_status & irq_enable);
    end
  end

  // Read channel
  assign read_fire = read_ready & axil_arvalid;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_ready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & ~axil_rvalid & axil_arvalid & core_ready & port_rst_n;
      axil_rvalid <= read_fire | (axil_rvalid & ~axil_rready);
    end
  end

  assign axil_arready = read_ready;
  assign axil_rresp = 2'b00;

  // Read data is taken in the address cycle, also from the core's flops
  assign status_busy = (pending & (req_inval | req_win_read | req_win_write)) | core_busy;

  // An empty log reads 0 in every field
  assign log_word0 = {1'b1, 5'd0, log_head.conn, 12'd0, log_head.code} & {32{log_valid}};
  assign log_word1 = log_head.info & {32{log_valid}};

  always_comb begin
    case (axil_araddr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {30'd0, status_busy, core_ready};
      ADDR_WIN_CONN:   read_value = {22'd0, win_conn};
      ADDR_WIN_DATA0:  read_value = win_data_word[0];
      ADDR_WIN_DATA1:  read_value = win_data_word[1];
      ADDR_WIN_DATA2:  read_value = win_data_word[2];
      ADDR_WIN_DATA3:  read_value = win_data_word[3];
      ADDR_IRQ_STATUS: read_value = {21'd0, irq_status, 1'b0};
      ADDR_IRQ_ENABLE: read_value = {21'd0, irq_enable, 1'b0};
      ADDR_ERR_LOG0:   read_value = log_word0;
      ADDR_ERR_LOG1:   read_value = log_word1;
      // counters, one word each from 0x100
      12'h100:         read_value = counters[0];
      12'h104:         read_value = counters[1];
      12'h108:         read_value = counters[2];
      12'h10C:         read_value = counters[3];
      12'h110:         read_value = counters[4];
      12'h114:         read_value = counters[5];
      12'h118:         read_value = counters[6];
      12'h11C:         read_value = counters[7];
      12'h120:         read_value = counters[8];
      12'h124:         read_value = counters[9];
      12'h128:         read_value = counters[10];
      default:         read_value = '0;
    endcase
  end

  tpe_clock_gate u_gate_rdata (
    .clk         (reg_clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    axil_rdata <= read_value;
  end

endmodule
