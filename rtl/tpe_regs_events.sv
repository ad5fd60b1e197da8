// Error events of the stream and lookup units leave on err_* one per cycle. An
// event that cannot leave in the cycle it arrives waits in a queue, so both units
// may report in the same cycle and events leave in arrival order, the stream's
// first within one cycle. The error log, IRQ_STATUS and the lost-event pulse
// follow the events as they leave.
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
  input  logic        irq_clear,
  input  logic [10:1] irq_clear_mask,
  input  logic        err_pop,
  output logic        err_valid,
  output err_event_t  err,
  output logic [10:1] irq_status,
  output logic        log_valid,
  output err_event_t  log_head,
  output logic        log_lost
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

  // Oldest event out, the rest into the queue
  assign queue_empty = queue_count == 4'd0;
  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_next = queue_tail + 3'd1;

  assign send_valid = ~queue_empty | stream_err_valid | lookup_err_valid;

  always_comb begin
    if (!queue_empty) begin
      send_event = queue_entry[queue_head];
    end else if (stream_err_valid) begin
      send_event = stream_err;
    end else begin
      send_event = lookup_err;
    end
  end

  // With an empty queue only a second event waits, and it is the lookup's. A
  // full queue still takes one event, because its head leaves in the same cycle.
  assign push_first = queue_empty ? (stream_err_valid & lookup_err_valid)
                                   : (stream_err_valid | lookup_err_valid);
  assign push_second = ~queue_empty & ~queue_full & stream_err_valid & lookup_err_valid;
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
        entry <= lookup_err;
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
      assert (!(queue_full & stream_err_valid & lookup_err_valid));
    end
  end

endmodule
