// Connection state: four banks of 256 rows, bank = connection[1:0], row = connection[9:2]
//
// After reset every row is walked to zero before core_ready rises. A descriptor's read is
// granted in the cycle the descriptor is presented, and its row comes out two cycles later.
// A write-back yields its bank once to a read presented in the same cycle and wins the next
// time; the framing keeps a written row visible to later segments until every read that
// could have missed it has returned. A register-window access waits until the stream is
// quiet, and no read is granted while one is requested. A window write first reads the old
// row: when that row has an FPDU in progress past its header, the FPDU is abandoned and its
// payload segment number is reported, because its verdict will never come.
module tpe_conn_state
  import tpe_pkg::conn_row_t;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // descriptor reads
  input  logic         read_request,
  input  logic [9:0]   read_conn,
  output logic         read_grant,
  output logic         row_valid,
  output logic [127:0] row,
  // write-backs
  input  logic         write_valid,
  input  logic [9:0]   write_conn,
  input  logic [127:0] write_row,
  output logic         write_ready,
  // register window
  input  logic         quiet,
  input  logic         win_valid,
  input  logic         win_write,
  input  logic [9:0]   win_conn,
  input  conn_row_t    win_wdata,
  output logic         win_done,
  output conn_row_t    win_rdata,
  output logic         win_cleared,
  output logic         win_abandon,
  output logic [15:0]  win_abandon_seg,
  output logic         core_ready
);

  // Reset walk
  logic [8:0] walk_count;
  logic       walking;

  assign walking = !walk_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= 9'd0;
      core_ready <= 1'b0;
    end else begin
      if (!core_ready) begin
        walk_count <= walk_count + 9'd1;
      end
      core_ready <= core_ready || walk_count == 9'd259;
    end
  end

  // Register-window access
  logic win_started;
  logic win_finished;
  logic win_go;
  logic win_read_1;
  logic win_read_2;
  logic win_put;
  logic win_open;

  assign win_go = win_valid && core_ready && quiet && !win_started && !win_finished;

  // Old row read back for a write, in win_rdata
  assign win_open = win_rdata.enable && !win_rdata.host
                 && (win_rdata.fpdu_left != 16'd0 || win_rdata.in_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_started <= 1'b0;
      win_finished <= 1'b0;
      win_read_1 <= 1'b0;
      win_read_2 <= 1'b0;
      win_put <= 1'b0;
      win_done <= 1'b0;
      win_cleared <= 1'b0;
      win_abandon <= 1'b0;
    end else begin
      win_read_1 <= win_go;
      win_read_2 <= win_read_1;
      win_put <= win_read_2 && win_write;
      win_cleared <= win_put;
      win_abandon <= win_put && win_open;
      win_done <= win_put || (win_read_2 && !win_write);
      if (win_go) begin
        win_started <= 1'b1;
      end else if (win_done) begin
        win_started <= 1'b0;
      end
      if (win_done) begin
        win_finished <= 1'b1;
      end else if (!win_valid) begin
        win_finished <= 1'b0;
      end
    end
  end

  // Bank arbitration
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic       clash;
  logic       write_yielded;
  logic       open;

  assign read_bank = read_conn[1:0];
  assign write_bank = write_conn[1:0];
  // Only a read that can be granted is a clash. A read held back by a window request would
  // otherwise hold the write-back too, and the window waits for the write-back to retire.
  assign open = core_ready && !win_valid;
  assign clash = open && read_request && write_valid && read_bank == write_bank;
  assign read_grant = open && read_request && !(clash && write_yielded);
  assign write_ready = core_ready && write_valid && !win_go && !win_started && !(clash && !write_yielded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_yielded <= 1'b0;
    end else if (write_ready) begin
      write_yielded <= 1'b0;
    end else if (clash) begin
      write_yielded <= 1'b1;
    end
  end

  // Macro inputs
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [127:0]     bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic [3:0]       ce_next;
  logic [3:0]       we_next;
  logic [3:0][7:0]  addr_next;
  logic [127:0]     wdata_next;

  always_comb begin
    ce_next = 4'd0;
    we_next = 4'd0;
    addr_next = bank_addr;
    wdata_next = write_row;
    if (walking) begin
      ce_next = 4'hF;
      we_next = 4'hF;
      for (int b = 0; b < 4; b++) begin
        addr_next[b] = walk_count[7:0];
      end
      wdata_next = 128'd0;
    end else if (win_go || win_put) begin
      ce_next[win_conn[1:0]] = 1'b1;
      we_next[win_conn[1:0]] = win_put;
      addr_next[win_conn[1:0]] = win_conn[9:2];
      wdata_next = win_wdata;
    end else begin
      // Every bank not written takes the descriptor's row address, so that rx_hdr_valid
      // reaches only the chip enables. An address without ce starts no access.
      for (int b = 0; b < 4; b++) begin
        addr_next[b] = read_conn[9:2];
      end
      if (read_grant) begin
        ce_next[read_bank] = 1'b1;
      end
      if (write_ready) begin
        ce_next[write_bank] = 1'b1;
        we_next[write_bank] = 1'b1;
        addr_next[write_bank] = write_conn[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
    end else begin
      bank_ce <= ce_next;
      bank_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= addr_next;
  end

  logic wdata_clock;

  // Early enable, without the bank arbitration: the write data is used only with bank_we,
  // which is set only in a cycle that loads it
  tpe_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (walking || win_valid || write_valid),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    bank_wdata <= wdata_next;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tpe_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // Read data, in the cycle after the macro read
  logic [3:0] read_1;
  logic [3:0] read_2;
  logic       stream_1;
  logic       stream_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 4'd0;
      read_2 <= 4'd0;
      stream_1 <= 1'b0;
      stream_2 <= 1'b0;
    end else begin
      read_1 <= ce_next & ~we_next;
      read_2 <= read_1;
      stream_1 <= read_grant;
      stream_2 <= stream_1;
    end
  end

  always_comb begin
    row = 128'd0;
    for (int b = 0; b < 4; b++) begin
      if (read_2[b]) begin
        row = row | bank_rdata[b];
      end
    end
  end

  assign row_valid = stream_2;

  always_ff @(posedge clk) begin
    if (win_read_2) begin
      win_rdata <= row;
    end
    if (win_put) begin
      win_abandon_seg <= win_rdata.pay_seg;
    end
  end

endmodule
