// Payload packing onto pay_
//
// Byte ranges of one payload segment are packed from byte 0 of a new beat. A beat that has
// filled up is held until more bytes of its segment arrive, so that the last beat of a DDP
// segment can still take pay_last. A crossing job carries the last range of one segment and the
// first range of the next: the second range is rotated on a lane of its own and held while the
// first one leaves. The queue takes two beats in a cycle, so a range that ends its segment
// leaves beside a pending beat or the full beat ahead of it. At the output, the last beat of a
// DDP segment waits for its FPDU's verdict, which the CRC unit delivers in FPDU order.
module tpe_pay_pack
  import tpe_pkg::PAY_GOOD, tpe_pkg::PAY_CRC_BAD, tpe_pkg::PAY_HOST;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_first,
  input  logic [5:0]   in_count,
  input  logic [15:0]  in_seg,
  input  logic [9:0]   in_conn,
  input  logic         in_host,
  input  logic         in_last,
  input  logic         in_flush,
  input  logic         in_cross,
  input  logic         in_next_last,
  input  logic [4:0]   in_next_first,
  input  logic [5:0]   in_next_count,
  input  logic [15:0]  in_next_seg,
  input  logic         verdict_valid,
  input  logic         verdict_bad,
  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic [5:0]   pay_bytes,
  output logic [15:0]  pay_seg,
  output logic [9:0]   pay_conn,
  output logic         pay_last,
  output logic [1:0]   pay_status
);

  // byte k of the result is byte k + amount of the input, modulo 32
  function automatic logic [255:0] rotate_bytes(input logic [255:0] x, input logic [4:0] amount);
    logic [255:0] r;
    r = x;
    r = amount[0] ? {r[7:0], r[255:8]} : r;
    r = amount[1] ? {r[15:0], r[255:16]} : r;
    r = amount[2] ? {r[31:0], r[255:32]} : r;
    r = amount[3] ? {r[63:0], r[255:64]} : r;
    r = amount[4] ? {r[127:0], r[255:128]} : r;
    return r;
  endfunction

  // Packing
  logic [255:0] held;
  logic [5:0]   fill;
  logic [15:0]  held_seg;
  logic [9:0]   held_conn;
  logic         held_host;
  logic         pend_valid;
  logic         pend_last;
  logic [5:0]   space;

  logic         room;
  logic         room_two;
  logic         take;
  logic         closes;
  logic         overflow;
  logic         needs_two;
  logic [5:0]   fill_base;
  logic [4:0]   shift;
  logic [255:0] rotated;
  logic [255:0] next_rotated;
  logic [6:0]   total;
  logic [255:0] merged;

  // A job whose range ends its segment gives a beat at once. A pending beat leaves beside it,
  // and so does the first beat of a range that fills two; the queue then takes both. in_ready
  // reaches every tracker pass, so it compares the job's count with the registered room left
  // in the open beat (space) rather than adding it to the fill.
  assign closes = in_last || (in_flush && total != 7'd0);
  assign overflow = !pend_valid && total > 7'd32;
  assign needs_two = (pend_valid && (in_last || in_flush)) || (in_cross && !pend_valid && in_count > space);
  assign in_ready = needs_two ? room_two : room;
  assign take = in_valid && in_ready;
  assign fill_base = pend_valid ? 6'd0 : fill;
  assign shift = in_first - fill_base[4:0];
  assign rotated = rotate_bytes(in_data, shift);
  assign next_rotated = rotate_bytes(in_data, in_next_first);
  assign total = {1'b0, fill_base} + {1'b0, in_count};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      merged[8*k +: 8] = (k < fill) ? held[8*k +: 8] : rotated[8*k +: 8];
    end
  end

  logic         emit;
  logic [255:0] emit_data;
  logic [5:0]   emit_bytes;
  logic         emit_last;
  logic [15:0]  emit_seg;
  logic [9:0]   emit_conn;
  logic         emit_host;
  logic         emit_extra;
  logic [5:0]   extra_bytes;
  logic [5:0]   fill_next;
  logic [255:0] held_next;
  logic         held_load;
  logic         pend_next;
  logic         pend_last_next;
  logic [15:0]  held_seg_next;

  always_comb begin
    emit = 1'b0;
    emit_data = merged;
    emit_bytes = 6'd32;
    emit_last = 1'b0;
    emit_seg = take ? in_seg : held_seg;
    emit_conn = take ? in_conn : held_conn;
    emit_host = take ? in_host : held_host;
    emit_extra = 1'b0;
    extra_bytes = total[5:0];
    fill_next = fill;
    held_next = merged;
    held_load = 1'b0;
    pend_next = pend_valid;
    pend_last_next = pend_last;
    held_seg_next = take ? in_seg : held_seg;
    if (pend_valid && room) begin
      emit = 1'b1;
      emit_data = held;
      emit_bytes = fill;
      emit_last = pend_last;
      emit_seg = held_seg;
      emit_conn = held_conn;
      emit_host = held_host;
      fill_next = 6'd0;
      pend_next = 1'b0;
    end
    if (take) begin
      if (pend_valid) begin
        // the range starts a new beat beside the pending one
        held_next = rotated;
        held_load = 1'b1;
        fill_next = total[5:0];
        emit_extra = closes;
      end else if (overflow) begin
        emit = 1'b1;
        held_next = rotated;
        held_load = 1'b1;
        fill_next = 6'(total - 7'd32);
        extra_bytes = 6'(total - 7'd32);
        emit_extra = in_cross || (closes && room_two);
        pend_next = closes && !emit_extra;
        pend_last_next = in_last;
      end else if (closes) begin
        emit = 1'b1;
        emit_bytes = total[5:0];
        emit_last = in_last;
        fill_next = 6'd0;
      end else begin
        held_load = 1'b1;
        fill_next = total[5:0];
      end
      if (emit_extra) begin
        fill_next = 6'd0;
      end
      // the second range of a crossing job opens its segment's first beat
      if (in_cross) begin
        held_next = next_rotated;
        held_load = 1'b1;
        fill_next = in_next_count;
        pend_next = in_next_last;
        pend_last_next = 1'b1;
        held_seg_next = in_next_seg;
      end
    end
  end

  logic held_clock;

  tpe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
      space <= 6'd32;
      pend_valid <= 1'b0;
      pend_last <= 1'b0;
      held_seg <= 16'd0;
      held_conn <= 10'd0;
      held_host <= 1'b0;
    end else begin
      fill <= fill_next;
      space <= 6'd32 - fill_next;
      pend_valid <= pend_next;
      pend_last <= pend_last_next;
      if (take) begin
        held_seg <= held_seg_next;
        held_conn <= in_conn;
        held_host <= in_host;
      end
    end
  end

  // Beat queue, deep enough to cover the wait for a verdict
  localparam int DEPTH = 5;
  localparam int PW = 3;

  logic [DEPTH-1:0]        queue_used;
  logic [DEPTH-1:0][255:0] queue_data;
  logic [DEPTH-1:0][5:0]   queue_bytes;
  logic [DEPTH-1:0][15:0]  queue_seg;
  logic [DEPTH-1:0][9:0]   queue_conn;
  logic [DEPTH-1:0]        queue_last;
  logic [DEPTH-1:0]        queue_host;
  logic [PW-1:0]           queue_write;
  logic [PW-1:0]           queue_read;
  logic [PW:0]             queue_count;
  logic                    pop;

  logic [PW-1:0] queue_write_extra;

  assign room = queue_count != (PW+1)'(DEPTH);
  assign room_two = queue_count < (PW+1)'(DEPTH - 1);
  assign queue_write_extra = (queue_write == PW'(DEPTH - 1)) ? '0 : queue_write + 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_clock;
    logic entry_load;
    logic entry_extra;

    assign entry_extra = emit_extra && queue_write_extra == PW'(i);
    assign entry_load = (emit && queue_write == PW'(i)) || entry_extra;

    // Early enable: the entries that the next one or two beats would take are free, so they
    // may load in any cycle with a job or a pending beat, and queue_used follows the exact load
    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pend_valid || in_valid)
                    && ((room && queue_write == PW'(i)) || (room_two && queue_write_extra == PW'(i)))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [255:0] data_q;
    logic [5:0]   bytes_q;
    logic [15:0]  seg_q;
    logic [9:0]   conn_q;
    logic         last_q;
    logic         host_q;

    always_ff @(posedge entry_clock) begin
      if (entry_extra) begin
        data_q <= rotated;
        bytes_q <= extra_bytes;
        seg_q <= in_seg;
        conn_q <= in_conn;
        last_q <= in_last;
        host_q <= in_host;
      end else begin
        data_q <= emit_data;
        bytes_q <= emit_bytes;
        seg_q <= emit_seg;
        conn_q <= emit_conn;
        last_q <= emit_last;
        host_q <= emit_host;
      end
    end

    assign queue_data[i] = data_q;
    assign queue_bytes[i] = bytes_q;
    assign queue_seg[i] = seg_q;
    assign queue_conn[i] = conn_q;
    assign queue_last[i] = last_q;
    assign queue_host[i] = host_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_used[i] <= 1'b0;
      end else if (entry_load) begin
        queue_used[i] <= 1'b1;
      end else if (pop && queue_read == PW'(i)) begin
        queue_used[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (emit_extra) begin
        queue_write <= (queue_write_extra == PW'(DEPTH - 1)) ? '0 : queue_write_extra + 1'b1;
      end else if (emit) begin
        queue_write <= queue_write_extra;
      end
      if (pop) begin
        queue_read <= (queue_read == PW'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (PW+1)'(emit) + (PW+1)'(emit_extra) - (PW+1)'(pop);
    end
  end

  // Verdicts in FPDU order, bypassed when the queue is empty
  logic [7:0] verdicts;
  logic [2:0] verdict_write;
  logic [2:0] verdict_read;
  logic [3:0] verdict_count;
  logic       verdict_have;
  logic       verdict_head;
  logic       verdict_pop;

  assign verdict_have = verdict_count != 4'd0 || verdict_valid;
  assign verdict_head = (verdict_count != 4'd0) ? verdicts[verdict_read] : verdict_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdicts <= 8'd0;
      verdict_write <= 3'd0;
      verdict_read <= 3'd0;
      verdict_count <= 4'd0;
    end else begin
      if (verdict_valid) begin
        verdicts[verdict_write] <= verdict_bad;
        verdict_write <= verdict_write + 3'd1;
      end
      if (verdict_pop) begin
        verdict_read <= verdict_read + 3'd1;
      end
      verdict_count <= verdict_count + 4'(verdict_valid) - 4'(verdict_pop);
    end
  end

  // Output register
  logic head_used;
  logic head_waits;
  logic out_free;
  logic out_clock;

  assign head_used = queue_used[queue_read];
  assign head_waits = queue_last[queue_read] && !queue_host[queue_read] && !verdict_have;
  assign out_free = !pay_valid || pay_ready;
  assign pop = head_used && out_free && !head_waits;
  assign verdict_pop = pop && queue_last[queue_read] && !queue_host[queue_read];

  tpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    pay_data <= queue_data[queue_read];
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pay_valid <= 1'b0;
    end else if (pop) begin
      pay_valid <= 1'b1;
    end else if (pay_ready) begin
      pay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_bytes <= 6'd0;
      pay_seg <= 16'd0;
      pay_conn <= 10'd0;
      pay_last <= 1'b0;
      pay_status <= 2'd0;
    end else if (pop) begin
      pay_bytes <= queue_bytes[queue_read];
      pay_seg <= queue_seg[queue_read];
      pay_conn <= queue_conn[queue_read];
      pay_last <= queue_last[queue_read];
      if (!queue_last[queue_read]) begin
        pay_status <= PAY_GOOD;
      end else if (queue_host[queue_read]) begin
        pay_status <= PAY_HOST;
      end else begin
        pay_status <= verdict_head ? PAY_CRC_BAD : PAY_GOOD;
      end
    end
  end

endmodule
