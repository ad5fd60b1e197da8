// Payload packing onto pay_
//
// Byte ranges of one payload segment are packed from byte 0 of a new beat. A beat that has
// filled up is held until more bytes of its segment arrive, so that the last beat of a DDP
// segment can still take pay_last. A split job carries the last range of one segment and the
// first range of the next: the second range is rotated on a lane of its own and held while the
// first one leaves, or takes a second cycle when the first one fills two beats. At the output,
// the last beat of a DDP segment waits for its FPDU's verdict, which the CRC unit delivers in
// FPDU order.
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
  input  logic         in_split,
  input  logic [4:0]   in_first2,
  input  logic [5:0]   in_count2,
  input  logic [15:0]  in_seg2,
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

  logic         room;
  logic         take;
  logic         split_done;
  logic         second;
  logic         both_fit;
  logic         part_ready;
  logic         part_take;
  logic [4:0]   part_first;
  logic [5:0]   part_count;
  logic [15:0]  part_seg;
  logic         part_last;
  logic         part_flush;
  logic [5:0]   fill_base;
  logic [4:0]   shift;
  logic [255:0] rotated;
  logic [255:0] rotated_second;
  logic [6:0]   total;
  logic [255:0] merged;

  // The range in work: the job's own, or the second range of a split job once the first has
  // been taken
  assign second = in_split && split_done;
  assign part_first = second ? in_first2 : in_first;
  assign part_count = second ? in_count2 : in_count;
  assign part_seg = second ? in_seg2 : in_seg;
  assign part_last = !second && in_last;
  assign part_flush = !second && in_flush;

  // A pending beat leaves while the next segment's first range is taken, unless that range
  // must leave at once too
  assign part_ready = room && (!pend_valid || !(part_last || part_flush));
  assign part_take = in_valid && part_ready;
  assign both_fit = in_split && !split_done && !pend_valid && {1'b0, fill} + {1'b0, in_count} <= 7'd32;
  assign in_ready = part_ready && (!in_split || split_done || both_fit);
  assign take = in_valid && in_ready;
  assign fill_base = pend_valid ? 6'd0 : fill;
  assign shift = part_first - fill_base[4:0];
  assign rotated = rotate_bytes(in_data, shift);
  assign rotated_second = rotate_bytes(in_data, in_first2);
  assign total = {1'b0, fill_base} + {1'b0, part_count};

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
  logic [5:0]   fill_next;
  logic [255:0] held_next;
  logic         held_load;
  logic         pend_next;

  always_comb begin
    emit = 1'b0;
    emit_data = merged;
    emit_bytes = 6'd32;
    emit_last = 1'b0;
    emit_seg = part_take ? part_seg : held_seg;
    emit_conn = part_take ? in_conn : held_conn;
    emit_host = part_take ? in_host : held_host;
    fill_next = fill;
    held_next = merged;
    held_load = 1'b0;
    pend_next = pend_valid;
    if (pend_valid) begin
      if (room) begin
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
      if (part_take) begin
        held_next = rotated;
        held_load = 1'b1;
        fill_next = total[5:0];
      end
    end else if (part_take && total > 7'd32) begin
      emit = 1'b1;
      held_next = rotated;
      held_load = 1'b1;
      fill_next = 6'(total - 7'd32);
      pend_next = part_last || part_flush;
    end else if (part_take && (part_last || (part_flush && total != 7'd0))) begin
      emit = 1'b1;
      emit_bytes = total[5:0];
      emit_last = part_last;
      fill_next = 6'd0;
      if (both_fit) begin
        held_next = rotated_second;
        held_load = 1'b1;
        fill_next = in_count2;
      end
    end else if (part_take) begin
      held_load = 1'b1;
      fill_next = total[5:0];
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
      pend_valid <= 1'b0;
      pend_last <= 1'b0;
      held_seg <= 16'd0;
      held_conn <= 10'd0;
      held_host <= 1'b0;
      split_done <= 1'b0;
    end else begin
      fill <= fill_next;
      pend_valid <= pend_next;
      if (part_take) begin
        pend_last <= part_last;
        held_seg <= both_fit ? in_seg2 : part_seg;
        held_conn <= in_conn;
        held_host <= in_host;
      end
      if (take) begin
        split_done <= 1'b0;
      end else if (part_take && in_split) begin
        split_done <= 1'b1;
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

  assign room = queue_count != (PW+1)'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_clock;
    logic entry_load;

    assign entry_load = emit && queue_write == PW'(i);

    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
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
      data_q <= emit_data;
      bytes_q <= emit_bytes;
      seg_q <= emit_seg;
      conn_q <= emit_conn;
      last_q <= emit_last;
      host_q <= emit_host;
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
      if (emit) begin
        queue_write <= (queue_write == PW'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= (queue_read == PW'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (PW+1)'(emit) - (PW+1)'(pop);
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
