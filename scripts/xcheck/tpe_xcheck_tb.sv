// Four-state simulation of tpe: no control output may be unknown once both resets have acted
`timescale 1ns/1ps
module tpe_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         rx_hdr_valid = 1'b0;
  logic         rx_hdr_ready;
  logic [9:0]   rx_hdr_conn = '0;
  logic [31:0]  rx_hdr_seq = '0;
  logic [13:0]  rx_hdr_len = '0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic         rx_last = 1'b0;

  logic         pay_valid;
  logic         pay_ready = 1'b1;
  logic [255:0] pay_data;
  logic [5:0]   pay_bytes;
  logic [15:0]  pay_seg;
  logic [9:0]   pay_conn;
  logic         pay_last;
  logic [1:0]   pay_status;

  logic         plc_valid;
  logic         plc_ready = 1'b1;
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
  logic         ctx_req_ready = 1'b1;
  logic [7:0]   ctx_req_tag;
  logic         ctx_req_kind;
  logic [41:0]  ctx_req_key;
  logic         ctx_rsp_valid = 1'b0;
  logic         ctx_rsp_ready;
  logic [7:0]   ctx_rsp_tag = '0;
  logic         ctx_rsp_kind = 1'b0;
  logic [41:0]  ctx_rsp_key = '0;
  logic         ctx_rsp_error = 1'b0;
  logic [255:0] ctx_rsp_data = '0;

  logic         err_valid;
  logic [3:0]   err_code;
  logic [9:0]   err_conn;
  logic [31:0]  err_info;
  logic         err_irq;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = 4'hF;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  tpe dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .rx_hdr_valid (rx_hdr_valid), .rx_hdr_ready (rx_hdr_ready), .rx_hdr_conn (rx_hdr_conn),
    .rx_hdr_seq (rx_hdr_seq), .rx_hdr_len (rx_hdr_len),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_last (rx_last),
    .pay_valid (pay_valid), .pay_ready (pay_ready), .pay_data (pay_data), .pay_bytes (pay_bytes),
    .pay_seg (pay_seg), .pay_conn (pay_conn), .pay_last (pay_last), .pay_status (pay_status),
    .plc_valid (plc_valid), .plc_ready (plc_ready), .plc_kind (plc_kind), .plc_seg (plc_seg),
    .plc_conn (plc_conn), .plc_opcode (plc_opcode), .plc_last (plc_last), .plc_msg_end (plc_msg_end),
    .plc_addr (plc_addr), .plc_qn (plc_qn), .plc_offset (plc_offset), .plc_len (plc_len),
    .plc_error (plc_error),
    .ctx_req_valid (ctx_req_valid), .ctx_req_ready (ctx_req_ready), .ctx_req_tag (ctx_req_tag),
    .ctx_req_kind (ctx_req_kind), .ctx_req_key (ctx_req_key),
    .ctx_rsp_valid (ctx_rsp_valid), .ctx_rsp_ready (ctx_rsp_ready), .ctx_rsp_tag (ctx_rsp_tag),
    .ctx_rsp_kind (ctx_rsp_kind), .ctx_rsp_key (ctx_rsp_key), .ctx_rsp_error (ctx_rsp_error),
    .ctx_rsp_data (ctx_rsp_data),
    .err_valid (err_valid), .err_code (err_code), .err_conn (err_conn), .err_info (err_info),
    .err_irq (err_irq),
    .axil_awvalid (axil_awvalid), .axil_awready (axil_awready), .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid), .axil_wready (axil_wready), .axil_wdata (axil_wdata),
    .axil_wstrb (axil_wstrb), .axil_bvalid (axil_bvalid), .axil_bready (axil_bready),
    .axil_bresp (axil_bresp), .axil_arvalid (axil_arvalid), .axil_arready (axil_arready),
    .axil_araddr (axil_araddr), .axil_rvalid (axil_rvalid), .axil_rready (axil_rready),
    .axil_rdata (axil_rdata), .axil_rresp (axil_rresp)
  );

  // reg_clk rises with every other rise of clk
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Control outputs, sampled half a clk cycle after each rising edge
  bit checking = 1'b0;
  int faults = 0;
  int checked_cycles = 0;

  task automatic check_known(input logic value, input string name);
    if ($isunknown(value)) begin
      faults++;
      if (faults <= 20) begin
        $display("XCHECK unknown %s at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known(rx_hdr_ready, "rx_hdr_ready");
      check_known(rx_ready, "rx_ready");
      check_known(pay_valid, "pay_valid");
      check_known(pay_last, "pay_last");
      check_known(plc_valid, "plc_valid");
      check_known(plc_last, "plc_last");
      check_known(ctx_req_valid, "ctx_req_valid");
      check_known(ctx_rsp_ready, "ctx_rsp_ready");
      check_known(err_valid, "err_valid");
      check_known(err_irq, "err_irq");
      check_known(axil_awready, "axil_awready");
      check_known(axil_wready, "axil_wready");
      check_known(axil_bvalid, "axil_bvalid");
      check_known(axil_arready, "axil_arready");
      check_known(axil_rvalid, "axil_rvalid");
      check_known(|scan_out, "scan_out");
      if (axil_bvalid === 1'b1) begin
        check_known(^axil_bresp, "axil_bresp");
      end
      if (axil_rvalid === 1'b1) begin
        check_known(^axil_rresp, "axil_rresp");
      end
    end
  end

  // Register accesses, driven and sampled before each reg_clk rise
  task automatic reg_step();
    do @(negedge clk); while (reg_clk);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    int guard;
    guard = 0;
    axil_awvalid <= 1'b1;
    axil_awaddr <= addr;
    axil_wvalid <= 1'b1;
    axil_wdata <= data;
    while (axil_awready !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      reg_step();
      guard++;
    end
    reg_step();
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    while (axil_bvalid !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      reg_step();
      guard++;
    end
    reg_step();
    if (guard >= TIMEOUT_CYCLES) begin
      $display("XCHECK write to 0x%h not answered", addr);
      faults++;
    end
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    int guard;
    guard = 0;
    axil_arvalid <= 1'b1;
    axil_araddr <= addr;
    while (axil_arready !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      reg_step();
      guard++;
    end
    reg_step();
    axil_arvalid <= 1'b0;
    while (axil_rvalid !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      reg_step();
      guard++;
    end
    data = axil_rdata;
    reg_step();
    if (guard >= TIMEOUT_CYCLES) begin
      $display("XCHECK read of 0x%h not answered", addr);
      faults++;
    end
  endtask

  // One TCP segment of a connection that is not enabled, so it leaves as a host segment
  task automatic send_segment(input logic [9:0] conn, input logic [13:0] length);
    int beats;
    int guard;
    beats = (length + 31) / 32;
    guard = 0;
    @(negedge clk);
    rx_hdr_valid <= 1'b1;
    rx_hdr_conn <= conn;
    rx_hdr_seq <= 32'h0000_1000;
    rx_hdr_len <= length;
    while (rx_hdr_ready !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      @(negedge clk);
      guard++;
    end
    @(negedge clk);
    rx_hdr_valid <= 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      rx_valid <= 1'b1;
      rx_data <= {8{32'hA5A5_0000 + beat}};
      rx_last <= beat == beats - 1;
      while (rx_ready !== 1'b1 && guard < TIMEOUT_CYCLES) begin
        @(negedge clk);
        guard++;
      end
      @(negedge clk);
    end
    rx_valid <= 1'b0;
    rx_last <= 1'b0;
    if (guard >= TIMEOUT_CYCLES) begin
      $display("XCHECK segment on connection %0d not taken", conn);
      faults++;
    end
  endtask

  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets at their minimum lengths, from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge clk);
        reg_rst_n <= 1'b1;
      end
    join
    checking = 1'b1;

    // Registers, once the core is ready
    axil_read(12'h000, value);
    if (value !== 32'h5450_4531) begin
      $display("XCHECK ID read back 0x%h", value);
      faults++;
    end
    axil_read(12'h004, value);
    axil_write(12'h044, 32'h0000_07FE);
    axil_write(12'h020, 32'd5);
    axil_write(12'h024, 32'd1);
    axil_read(12'h030, value);
    axil_write(12'h010, 32'h0000_0100);

    // Traffic
    send_segment(10'd5, 14'd40);
    send_segment(10'd6, 14'd100);
    repeat (100) @(negedge clk);
    axil_read(12'h100, value);
    axil_read(12'h124, value);
    axil_read(12'h050, value);
    repeat (200) @(negedge clk);

    $display("XCHECK %0d cycles checked, %0d faults", checked_cycles, faults);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
