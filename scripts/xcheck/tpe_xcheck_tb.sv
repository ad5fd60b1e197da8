// Four-state simulation of tpe: no control output may be unknown once both resets have acted
`timescale 1ns/1ps
module tpe_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 2000;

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
  localparam int OUTPUTS = 17;

  bit checking = 1'b0;
  string phase = "reset";
  int faults = 0;
  int checked_cycles = 0;
  int unknown_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string output_name [OUTPUTS] = '{
    "rx_hdr_ready", "rx_ready", "pay_valid", "plc_valid", "ctx_req_valid", "ctx_rsp_ready",
    "err_valid", "err_irq", "axil_awready", "axil_wready", "axil_bvalid", "axil_arready",
    "axil_rvalid", "pay_last", "plc_last", "axil_bresp", "axil_rresp"
  };

  task automatic check_known(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("XCHECK unknown %s at %0t during %s", output_name[index], $realtime, phase);
      end
      unknown_cycles[index]++;
      faults++;
    end
  endtask

  // Handshakes and strobes in every cycle, the qualifiers of a transfer while its valid is high
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known(0, rx_hdr_ready);
      check_known(1, rx_ready);
      check_known(2, pay_valid);
      check_known(3, plc_valid);
      check_known(4, ctx_req_valid);
      check_known(5, ctx_rsp_ready);
      check_known(6, err_valid);
      check_known(7, err_irq);
      check_known(8, axil_awready);
      check_known(9, axil_wready);
      check_known(10, axil_bvalid);
      check_known(11, axil_arready);
      check_known(12, axil_rvalid);
      if (pay_valid === 1'b1) begin
        check_known(13, pay_last);
      end
      if (plc_valid === 1'b1) begin
        check_known(14, plc_last);
      end
      if (axil_bvalid === 1'b1) begin
        check_known(15, ^axil_bresp);
      end
      if (axil_rvalid === 1'b1) begin
        check_known(16, ^axil_rresp);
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
      stop_run($sformatf("write to 0x%h not answered", addr));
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
      stop_run($sformatf("read of 0x%h not answered", addr));
    end
  endtask

  // TCP payload of the next segment, built byte by byte
  logic [7:0] segment_bytes [0:511];
  int         segment_length;
  logic [7:0] header [0:17];

  task automatic put_byte(input logic [7:0] value);
    segment_bytes[segment_length] = value;
    segment_length++;
  endtask

  task automatic clear_header();
    for (int k = 0; k < 18; k++) begin
      header[k] = 8'h00;
    end
  endtask

  // One FPDU without markers: length, DDP header and payload, pad, CRC32c sent low byte first
  task automatic put_fpdu(input int header_length, input int payload_length, input bit bad_crc);
    int first;
    int ulpdu_length;
    logic [31:0] crc;
    first = segment_length;
    ulpdu_length = header_length + payload_length;
    put_byte(8'(ulpdu_length >> 8));
    put_byte(8'(ulpdu_length));
    for (int k = 0; k < header_length; k++) begin
      put_byte(header[k]);
    end
    for (int k = 0; k < payload_length; k++) begin
      put_byte(8'(k + 8'h40));
    end
    while ((segment_length - first) % 4 != 0) begin
      put_byte(8'h00);
    end
    crc = 32'hFFFF_FFFF;
    for (int k = first; k < segment_length; k++) begin
      crc = crc ^ {24'd0, segment_bytes[k]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    crc = ~crc;
    if (bad_crc) begin
      crc = crc ^ 32'h0000_0001;
    end
    for (int k = 0; k < 4; k++) begin
      put_byte(crc[8*k +: 8]);
    end
  endtask

  // One TCP segment from segment_bytes
  task automatic send_segment(input logic [9:0] conn, input logic [31:0] seq);
    int beats;
    int guard;
    beats = (segment_length + 31) / 32;
    guard = 0;
    @(negedge clk);
    rx_hdr_valid <= 1'b1;
    rx_hdr_conn <= conn;
    rx_hdr_seq <= seq;
    rx_hdr_len <= 14'(segment_length);
    while (rx_hdr_ready !== 1'b1 && guard < TIMEOUT_CYCLES) begin
      @(negedge clk);
      guard++;
    end
    @(negedge clk);
    rx_hdr_valid <= 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      rx_valid <= 1'b1;
      for (int k = 0; k < 32; k++) begin
        rx_data[8*k +: 8] <= (32*beat + k < segment_length) ? segment_bytes[32*beat + k] : 8'h00;
      end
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
      stop_run($sformatf("segment on connection %0d not taken", conn));
    end
  endtask

  // Raw bytes for a connection that is not enabled, so they leave as one host segment
  task automatic send_host_segment(input logic [9:0] conn, input int length);
    segment_length = 0;
    for (int k = 0; k < length; k++) begin
      put_byte(8'(k + 8'hA0));
    end
    send_segment(conn, 32'h0000_1000);
  endtask

  // Context memory: every request is answered 20 cycles later, with a region entry that
  // allows any Write of key 0x34 in protection domain 1, or a page-list line
  localparam int CTX_DELAY = 20;
  localparam logic [63:0] PAGE_BASE = 64'h0000_0040_0000_0000;

  logic [82:0] ctx_pending [$];
  logic [82:0] ctx_request;
  int          cycle = 0;
  int          ctx_requests = 0;
  int          final_commands = 0;
  int          tagged_commands = 0;
  int          error_events = 0;
  int          irq_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ctx_req_valid === 1'b1 && ctx_req_ready) begin
      ctx_pending.push_back({32'(cycle + CTX_DELAY), ctx_req_tag, ctx_req_kind, ctx_req_key});
      ctx_requests <= ctx_requests + 1;
    end
    if (ctx_rsp_valid && ctx_rsp_ready === 1'b1) begin
      ctx_rsp_valid <= 1'b0;
    end else if (!ctx_rsp_valid && ctx_pending.size() != 0) begin
      ctx_request = ctx_pending[0];
      if (ctx_request[82:51] <= cycle) begin
        ctx_pending.delete(0);
        ctx_rsp_valid <= 1'b1;
        ctx_rsp_tag <= ctx_request[50:43];
        ctx_rsp_kind <= ctx_request[42];
        ctx_rsp_key <= ctx_request[41:0];
        ctx_rsp_error <= 1'b0;
        if (ctx_request[42]) begin
          ctx_rsp_data <= {128'd0, PAGE_BASE + {ctx_request[40:0], 13'd0} + 64'h1000, PAGE_BASE + {ctx_request[40:0], 13'd0}};
        end else begin
          ctx_rsp_data <= {118'd0, 1'b1, 5'd12, 2'b00, 1'b1, 1'b1, 16'h0001, 8'h34, 40'h1_0000, 64'd0};
        end
      end
    end
    if (plc_valid === 1'b1 && plc_ready && plc_last === 1'b1) begin
      final_commands <= final_commands + 1;
      if (plc_kind === 2'd0) begin
        tagged_commands <= tagged_commands + 1;
      end
    end
    if (err_valid === 1'b1) begin
      error_events <= error_events + 1;
    end
    if (err_irq === 1'b1) begin
      irq_cycles <= irq_cycles + 1;
    end
  end

  // Verdict, also when a stuck handshake ends the run early
  task automatic finish_run();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK %s unknown in %0d cycles from %0t", output_name[index], unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("XCHECK %0d context requests, %0d final commands (%0d tagged), %0d error events, err_irq high in %0d cycles",
             ctx_requests, final_commands, tagged_commands, error_events, irq_cycles);
    $display("XCHECK %0d cycles checked, %0d faults", checked_cycles, faults);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  task automatic stop_run(input string reason);
    $display("XCHECK %s, run stopped", reason);
    faults++;
    finish_run();
  endtask

  task automatic expect_count(input int seen, input int least, input string what);
    if (seen < least) begin
      $display("XCHECK %s: %0d seen, at least %0d expected", what, seen, least);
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
    phase = "register accesses";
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

    // Connection 7 offloaded, markers off, protection domain 1
    axil_write(12'h020, 32'd7);
    axil_write(12'h030, 32'h0000_0000);
    axil_write(12'h034, 32'h0000_0000);
    axil_write(12'h038, 32'h0001_0000);
    axil_write(12'h03C, 32'h0001_0000);
    axil_write(12'h024, 32'd2);

    // Host segments of connections that are not enabled
    phase = "host segments";
    send_host_segment(10'd5, 40);
    send_host_segment(10'd6, 100);

    // An RDMA Write of 40 bytes to STag 0x1234 at TO 0x100, which misses both caches
    phase = "offloaded segments";
    clear_header();
    header[0] = 8'hC1;
    header[1] = 8'h40;
    header[4] = 8'h12;
    header[5] = 8'h34;
    header[12] = 8'h01;
    segment_length = 0;
    put_fpdu(14, 40, 1'b0);
    send_segment(10'd7, 32'h0000_2000);
    repeat (200) @(negedge clk);

    // A Send of 24 bytes whose CRC is wrong
    clear_header();
    header[0] = 8'h41;
    header[1] = 8'h43;
    header[9] = 8'h01;
    segment_length = 0;
    put_fpdu(18, 24, 1'b1);
    send_segment(10'd7, 32'h0000_203C);
    repeat (100) @(negedge clk);

    // Error log, interrupt clear, a second invalidation and the counters
    phase = "closing register accesses";
    axil_read(12'h040, value);
    axil_read(12'h050, value);
    axil_write(12'h058, 32'd1);
    axil_write(12'h040, 32'hFFFF_FFFF);
    axil_write(12'h010, 32'h0000_1234);
    axil_read(12'h100, value);
    axil_read(12'h114, value);
    axil_read(12'h124, value);
    repeat (100) @(negedge clk);

    // The stimulus must have reached the lookup path, the error path and the interrupt
    expect_count(ctx_requests, 2, "context requests");
    expect_count(final_commands, 2, "final placement commands");
    expect_count(tagged_commands, 1, "tagged placement commands");
    expect_count(error_events, 1, "error events");
    expect_count(irq_cycles, 1, "cycles with err_irq high");

    finish_run();
  end

  // Waveform of the design on request (+dump=FILE), for tracing an unknown value
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
  end

  initial begin
    #100us;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
