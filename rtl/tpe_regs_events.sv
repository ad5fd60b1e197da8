// Error events of the stream and lookup units leave on err_* one per cycle. An
// event that cannot leave in the cycle it arrives waits in a queue, so both units
// may report in the same cycle and events leave in arrival order, the stream's
// first within one cycle. The error log, IRQ_STATUS and the lost-event pulse
// follow the events as they leave.
//
// A discard's event comes after its command on plc_ and names its payload segment.
// The segment's verdict on pay_ decides it: a bad CRC was reported by the stream,
// which comes first in the order of codes, so the discard's event is dropped. An
// event whose verdict has not passed pay_ yet is held until it does. A window write
// that abandons an FPDU gives that FPDU a good verdict here, since pay_ never will.
module tpe_regs_events
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        stream_err_valid,
  input  err_event_t  stream_err,
  input  logic        lookup_err_valid,
  input  err_event_t  lookup_err,
  input  logic [15:0] lookup_err_seg,
  input  logic        verdict_valid,
  input  logic [15:0] verdict_seg,
  input  logic        verdict_bad,
  input  logic        irq_clear,
  input  logic [10:1] irq_clear_mask,
  input  logic        err_pop,
  output logic        err_valid,
  output err_event_t  err,
  output logic [10:1] irq_status,
  output logic        log_valid,
  output err_event_t  log_head,
  output logic        log_lost,
  output logic        busy
);

  // The queue grows only in a cycle where both units report while it holds
  // events. Eight entries take sixteen lookup events in consecutive cycles (one
  // for each slot at the largest MISS_SLOTS) against a stream event in every
  // other cycle.
  localparam int QUEUE_DEPTH = 8;
  localparam int LOG_DEPTH = 4;

  logic                              queue_empty;
  logic                              queue_full;
  logic [2:0]                        queue_head;
  logic [2:0]                        queue_tail;
  logic [2:0]                        queue_next;
  logic [3:0]                        queue_count;
  logic                              push_first;
  logic                              push_second;
  logic                              first_from_stream;
  err_event_t [QUEUE_DEPTH-1:0]      queue_entry;
  logic                              send_valid;
  err_event_t                        send_event;
  logic                              send_clk;
  logic                              log_pop;
  logic                              log_room;
  logic                              log_write;
  logic [1:0]                        log_head_index;
  logic [1:0]                        log_tail;
  logic [2:0]                        log_count;
  err_event_t [LOG_DEPTH-1:0]        log_entry;
  logic [10:1]                       irq_set;
  logic [10:1]                       irq_keep;

  // Verdicts of the last 32 payload segment numbers up to the newest one seen, and the
  // numbers of the last four bad verdicts for discards that come later than that, after
  // a miss. Entry i belongs to the one number of that window whose bits 4:0 are i: as
  // the newest number moves on, the entries of the numbers that leave the window are
  // cleared, so that an entry never answers for a number other than its own, however
  // late the verdicts between come or whether they come at all.
  localparam int RECENT = 32;
  localparam int BAD_DEPTH = 4;
  localparam int HELD_DEPTH = 4;

  logic [15:0]                       newest_seg;
  logic [15:0]                       verdict_distance;
  logic                              verdict_newer;
  logic                              verdict_recent;
  logic [RECENT-1:0]                 recent_valid;
  logic [RECENT-1:0]                 recent_leave;
  logic [RECENT-1:0]                 recent_bad;
  logic [BAD_DEPTH-1:0]              bad_valid;
  logic [BAD_DEPTH-1:0][15:0]        bad_seg;
  logic [1:0]                        bad_next;
  logic [15:0]                       discard_distance;
  logic [4:0]                        discard_index;
  logic                              discard_pending;
  logic                              discard_recent;
  logic                              discard_passed;
  logic                              discard_was_bad;
  logic                              discard_listed;
  logic                              discard_same;
  logic                              discard_drop;
  logic                              discard_hold;
  logic                              discard_send;
  logic [HELD_DEPTH-1:0]             held_valid;
  logic [HELD_DEPTH-1:0]             held_ready;
  logic [HELD_DEPTH-1:0][15:0]       held_seg;
  err_event_t [HELD_DEPTH-1:0]       held_event;
  logic [HELD_DEPTH-1:0]             held_match;
  logic                              held_free;
  logic [1:0]                        held_slot;
  logic                              release_go;
  logic                              release_any;
  logic [1:0]                        release_slot;
  logic                              lookup_valid;
  err_event_t                        lookup_event;

  // Newest segment number with a verdict, and the recent verdicts
  assign verdict_distance = verdict_seg - newest_seg;
  assign verdict_newer = verdict_distance != 16'd0 && !verdict_distance[15];
  assign verdict_recent = verdict_newer || (16'(newest_seg - verdict_seg) < 16'(RECENT));

  // Entries whose numbers leave the window when a newer verdict moves the newest number
  // on by verdict_distance: those of the numbers newest_seg + 1 - 32 up to
  // verdict_seg - 32, every entry for a step of 32 or more
  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      recent_leave[i] = verdict_valid && verdict_newer
                     && (verdict_distance >= 16'(RECENT)
                         || {11'd0, 5'(5'(i) - newest_seg[4:0] - 5'd1)} < verdict_distance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_seg <= 16'hFFFF;
      recent_valid <= '0;
      bad_valid <= '0;
      bad_next <= '0;
    end else begin
      // A listed number half a wrap behind the newest is dropped, so that it never
      // matches a later segment of the same number
      for (int i = 0; i < BAD_DEPTH; i++) begin
        if (bad_seg[i][15:14] == newest_seg[15:14] + 2'd2) begin
          bad_valid[i] <= 1'b0;
        end
      end
      if (verdict_valid) begin
        if (verdict_newer) begin
          newest_seg <= verdict_seg;
        end
        for (int i = 0; i < RECENT; i++) begin
          if (recent_leave[i]) begin
            recent_valid[i] <= 1'b0;
          end
        end
        if (verdict_recent) begin
          recent_valid[verdict_seg[4:0]] <= 1'b1;
        end
        if (verdict_bad) begin
          bad_valid[bad_next] <= 1'b1;
          bad_next <= bad_next + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid && verdict_recent) begin
      recent_bad[verdict_seg[4:0]] <= verdict_bad;
    end
    if (verdict_valid && verdict_bad) begin
      bad_seg[bad_next] <= verdict_seg;
    end
  end

  // Discard decision. A number above the newest has no verdict yet. Within the
  // recent ones its own entry says, and older ones count as passed and are
  // looked up among the bad verdicts.
  assign discard_distance = newest_seg - lookup_err_seg;
  assign discard_index = lookup_err_seg[4:0];
  assign discard_pending = discard_distance[15];
  assign discard_recent = !discard_pending && discard_distance < 16'(RECENT);
  assign discard_passed = recent_valid[discard_index];
  assign discard_was_bad = recent_bad[discard_index];
  assign discard_same = verdict_valid && verdict_seg == lookup_err_seg;

  always_comb begin
    discard_listed = 1'b0;
    for (int i = 0; i < BAD_DEPTH; i++) begin
      if (bad_valid[i] && bad_seg[i] == lookup_err_seg) begin
        discard_listed = 1'b1;
      end
    end
  end

  always_comb begin
    discard_drop = 1'b0;
    discard_hold = 1'b0;
    if (discard_same) begin
      discard_drop = verdict_bad;
    end else if (discard_pending) begin
      discard_hold = 1'b1;
    end else if (discard_recent) begin
      discard_hold = !discard_passed;
      discard_drop = discard_passed && discard_was_bad;
    end else begin
      discard_drop = discard_listed;
    end
  end

  // With every held entry in use a pending event goes out at once
  always_comb begin
    held_free = 1'b0;
    held_slot = '0;
    for (int h = HELD_DEPTH - 1; h >= 0; h--) begin
      if (!held_valid[h]) begin
        held_free = 1'b1;
        held_slot = 2'(h);
      end
    end
  end
  assign discard_send = lookup_err_valid && !discard_drop && (!discard_hold || !held_free);

  // Held events. A good verdict makes an entry ready, a bad one frees it, and a
  // ready entry goes out only while nothing else is on its way out, so that it
  // never adds to a burst that the queue must take.
  for (genvar h = 0; h < HELD_DEPTH; h++) begin : g_held_match
    assign held_match[h] = held_valid[h] && !held_ready[h] && verdict_valid && held_seg[h] == verdict_seg;
  end

  always_comb begin
    release_any = 1'b0;
    release_slot = '0;
    for (int h = HELD_DEPTH - 1; h >= 0; h--) begin
      if (held_ready[h]) begin
        release_any = 1'b1;
        release_slot = 2'(h);
      end
    end
  end

  assign release_go = release_any && !discard_send && queue_empty && !stream_err_valid && !lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_ready <= '0;
    end else begin
      for (int h = 0; h < HELD_DEPTH; h++) begin
        if (held_match[h]) begin
          held_valid[h] <= !verdict_bad;
          held_ready[h] <= !verdict_bad;
        end
      end
      if (release_go) begin
        held_valid[release_slot] <= 1'b0;
        held_ready[release_slot] <= 1'b0;
      end
      if (lookup_err_valid && discard_hold && held_free) begin
        held_valid[held_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_err_valid && discard_hold && held_free) begin
      held_seg[held_slot] <= lookup_err_seg;
      held_event[held_slot] <= lookup_err;
    end
  end

  // Events readied or on their way out
  assign busy = (|held_ready) | lookup_valid | ~queue_empty;

  // Lookup events as the queue takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= discard_send || release_go;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_send) begin
      lookup_event <= lookup_err;
    end else if (release_go) begin
      lookup_event <= held_event[release_slot];
    end
  end

  // Oldest event out, the rest into the queue
  assign queue_empty = queue_count == 4'd0;
  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_next = queue_tail + 3'd1;

  assign send_valid = ~queue_empty | stream_err_valid | lookup_valid;

  always_comb begin
    if (!queue_empty) begin
      send_event = queue_entry[queue_head];
    end else if (stream_err_valid) begin
      send_event = stream_err;
    end else begin
      send_event = lookup_event;
    end
  end

  // With an empty queue only a second event waits, and it is the lookup's. A
  // full queue still takes one event, because its head leaves in the same cycle.
  assign push_first = queue_empty ? (stream_err_valid & lookup_valid)
                                   : (stream_err_valid | lookup_valid);
  assign push_second = ~queue_empty & ~queue_full & stream_err_valid & lookup_valid;
  assign first_from_stream = ~queue_empty & stream_err_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {2'd0, ~queue_empty};
      queue_tail <= queue_tail + {2'd0, push_first} + {2'd0, push_second};
      queue_count <= queue_count - {3'd0, ~queue_empty} + {3'd0, push_first} + {3'd0, push_second};
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic       entry_clk;
    logic       at_tail;
    logic       write;
    err_event_t entry;

    assign at_tail = queue_tail == 3'(e);
    assign write = (push_first & at_tail) | (push_second & (queue_next == 3'(e)));

    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (at_tail & first_from_stream) begin
        entry <= stream_err;
      end else begin
        entry <= lookup_event;
      end
    end

    assign queue_entry[e] = entry;
  end

  // Event output
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= send_valid;
    end
  end

  tpe_clock_gate u_gate_send (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gclk        (send_clk)
  );

  always_ff @(posedge send_clk) begin
    err <= send_event;
  end

  // Error log. A pop in the cycle of an event frees its entry first, so that
  // event is logged.
  assign log_pop = err_pop & (log_count != 3'd0);
  assign log_room = (log_count != 3'(LOG_DEPTH)) | log_pop;
  assign log_write = err_valid & log_room;
  assign log_lost = err_valid & ~log_room;
  assign log_tail = log_head_index + log_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_head_index <= '0;
      log_count <= '0;
    end else begin
      log_head_index <= log_head_index + {1'b0, log_pop};
      log_count <= log_count + {2'd0, log_write} - {2'd0, log_pop};
    end
  end

  for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_log
    logic       entry_clk;
    err_event_t entry;

    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (log_write & (log_tail == 2'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= err;
    end

    assign log_entry[e] = entry;
  end

  assign log_valid = log_count != 3'd0;
  assign log_head = log_entry[log_head_index];

  // Interrupt status. An event wins over a clear of its own bit in one cycle.
  for (genvar c = 1; c <= 10; c++) begin : g_irq
    assign irq_set[c] = err_valid & (err.code == 4'(c));
    assign irq_keep[c] = irq_status[c] & ~(irq_clear & irq_clear_mask[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= irq_keep | irq_set;
    end
  end

  // A second waiting event that finds the queue full is lost
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_full & stream_err_valid & lookup_valid));
    end
  end

endmodule
