// Placement commands: command build, output queue and the plc_ register
//
// The lookup pipeline and the miss slots each hand over one command part a cycle, from which
// the command is built. Pipeline commands wait in a queue whose room intake reserves, and slot
// commands take their own entry, after at most two queued or pipeline commands, once no
// queued command of their connection is as old. During an invalidation, commands of that STag
// become STAG discards.
module tpe_placement
  import tpe_pkg::ERR_STAG;
  import tpe_pkg::ERR_OVERSIZE;
  import tpe_pkg::KIND_TAGGED;
  import tpe_pkg::KIND_UNTAGGED;
  import tpe_pkg::KIND_DISCARD;
  import tpe_pkg::ddp_hdr_t;
  import tpe_pkg::plc_cmd_t;
  import tpe_pkg::err_event_t;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // Command parts from the lookup pipeline
  input  logic          pipe_valid,
  input  logic [1:0]    pipe_part,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ddp_hdr_t      pipe_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]    pipe_error,
  input  logic [63:0]   pipe_page,
  input  logic [20:0]   pipe_mask,
  input  logic [20:0]   pipe_to_low,
  input  logic [12:0]   pipe_first_bytes,
  input  logic [12:0]   pipe_second_len,

  // Queue room reserved by intake and returned by segments that used less
  input  logic [1:0]    credit_take,
  input  logic [3:0]    credit_return,
  output logic [1:0]    credit_room,

  // Command parts from the miss slots
  input  logic          slot_valid,
  input  logic          slot_picked,
  output logic          slot_ready,
  input  logic [1:0]    slot_part,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ddp_hdr_t      slot_hdr,
  input  logic [15:0]   slot_order_seg,
  input  logic [9:0]    slot_order_conn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]    slot_error,
  input  logic [63:0]   slot_page,
  input  logic [20:0]   slot_mask,
  input  logic [20:0]   slot_to_low,
  input  logic [12:0]   slot_first_bytes,
  input  logic [12:0]   slot_second_len,

  // Invalidation
  input  logic          kill_valid,
  input  logic [23:0]   kill_index,
  output logic          kill_busy,

  output logic          plc_valid,
  input  logic          plc_ready,
  output logic [1:0]    plc_kind,
  output logic [15:0]   plc_seg,
  output logic [9:0]    plc_conn,
  output logic [3:0]    plc_opcode,
  output logic          plc_last,
  output logic          plc_msg_end,
  output logic [63:0]   plc_addr,
  output logic [31:0]   plc_qn,
  output logic [12:0]   plc_offset,
  output logic [12:0]   plc_len,
  output logic [3:0]    plc_error,

  output logic          err_valid,
  output err_event_t    err,
  output logic          count_discard
);

  localparam logic [1:0] PART_WHOLE   = 2'd0;
  localparam logic [1:0] PART_FIRST   = 2'd1;
  localparam logic [1:0] PART_SECOND  = 2'd2;
  localparam logic [1:0] PART_DISCARD = 2'd3;

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int CREDIT_BITS = POINTER_BITS + 2;

  // The qn field carries the STag of a tagged segment and the QN of an untagged one. An
  // invalidation compares the STag, and a discard reports either one as its error information.

  function automatic plc_cmd_t to_discard(plc_cmd_t command, logic [3:0] code, logic [12:0] length);
    plc_cmd_t result;
    result = command;
    result.kind = KIND_DISCARD;
    result.last = 1'b1;
    result.addr = 64'd0;
    result.offset = 13'd0;
    result.len = length;
    result.error = code;
    return result;
  endfunction

  function automatic logic stag_match(logic [1:0] kind, logic [23:0] stag_index, logic [23:0] index);
    return (kind == KIND_TAGGED) && (stag_index == index);
  endfunction

  // Command build

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic plc_cmd_t build(logic [1:0] part, ddp_hdr_t header, logic [3:0] code, logic [63:0] page,
                                     logic [20:0] mask, logic [20:0] to_low, logic [12:0] first_bytes,
                                     logic [12:0] second_len);
    plc_cmd_t    result;
    logic [63:0] page_base;
    page_base = page & ~{43'd0, mask};
    result.seg = header.seg;
    result.conn = header.conn;
    result.opcode = header.opcode;
    result.kind = KIND_TAGGED;
    result.last = 1'b1;
    result.msg_end = header.last;
    result.addr = page_base | {43'd0, to_low};
    result.qn = header.is_tagged ? header.stag : header.qn;
    result.offset = 13'd0;
    result.len = header.len[12:0];
    result.error = 4'd0;
    case (part)
      PART_WHOLE: begin
        if (!header.is_tagged) begin
          result.kind = KIND_UNTAGGED;
          result.addr = header.to;
        end
      end
      PART_FIRST: begin
        result.last = 1'b0;
        result.msg_end = 1'b0;
        result.len = first_bytes;
      end
      PART_SECOND: begin
        result.addr = page_base;
        result.offset = first_bytes;
        result.len = second_len;
      end
      PART_DISCARD: begin
        result.kind = KIND_DISCARD;
        result.addr = 64'd0;
        result.error = code;
        result.len = (code == ERR_OVERSIZE) ? 13'd0 : header.len[12:0];
      end
    endcase
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  plc_cmd_t built;
  plc_cmd_t slot_built;

  assign built = build(pipe_part, pipe_hdr, pipe_error, pipe_page, pipe_mask, pipe_to_low, pipe_first_bytes, pipe_second_len);
  assign slot_built = build(slot_part, slot_hdr, slot_error, slot_page, slot_mask, slot_to_low, slot_first_bytes, slot_second_len);

  // Pipeline command register
  // A built command is registered before it meets the queue and the output arbitration, which
  // costs a hit one cycle of its reserve. It is compared with the invalidation in its decision
  // cycle only. An invalidation that starts while the command is in the register finds it in
  // the queue a cycle later, or on plc_ where kill_busy holds the acknowledge, as it would have
  // without the register, and it lasts far longer than a cycle.

  logic        pipe_valid_q;
  logic        pipe_marked_q;
  plc_cmd_t    built_q;
  logic [12:0] pipe_length_q;
  logic        pipe_clk;

  tpe_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_valid),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    built_q <= built;
    pipe_length_q <= pipe_hdr.len[12:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= 1'b0;
      pipe_marked_q <= 1'b0;
    end else begin
      pipe_valid_q <= pipe_valid;
      pipe_marked_q <= kill_valid && stag_match(built.kind, built.qn[31:8], kill_index);
    end
  end

  // Invalidation of arriving commands

  plc_cmd_t pipe_cmd;
  logic     pipe_live;
  logic     pipe_kill;

  assign pipe_kill = pipe_marked_q;
  assign pipe_live = pipe_valid_q && !(pipe_kill && !built_q.last);
  assign pipe_cmd = pipe_kill ? to_discard(built_q, ERR_STAG, pipe_length_q) : built_q;

  // A slot command of the STag being invalidated is held back: its slot is ended in the same
  // cycle and offers the discard instead.

  logic slot_kill;

  assign slot_kill = kill_valid && stag_match(slot_built.kind, slot_built.qn[31:8], kill_index);

  // Queue state

  plc_cmd_t [QUEUE_DEPTH-1:0] entry_q;
  logic [QUEUE_DEPTH-1:0] dead_q;
  logic [QUEUE_DEPTH-1:0] killed_q;
  logic [QUEUE_DEPTH-1:0] occupied;
  logic [QUEUE_DEPTH-1:0] entry_kill;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [CREDIT_BITS-1:0] used_q;

  // Reservations are given back a cycle late, which only holds the room low a little longer
  // and keeps the decision logic off the credit arithmetic
  logic                   sent_q;
  logic [3:0]             returned_q;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [POINTER_BITS-1:0] distance;
      distance = POINTER_BITS'(k) - head_q;
      occupied[k] = {1'b0, distance} < count_q;
      entry_kill[k] = kill_valid && occupied[k] && !dead_q[k] && !killed_q[k]
                   && stag_match(entry_q[k].kind, entry_q[k].qn[31:8], kill_index);
    end
  end

  // Slot commands wait while a queued command of their connection is as old as theirs

  logic [QUEUE_DEPTH-1:0] older_here;
  logic                   slot_blocked;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [15:0] age;
      age = entry_q[k].seg - slot_order_seg;
      older_here[k] = occupied[k] && !dead_q[k] && (entry_q[k].conn == slot_order_conn) && (age[15] || (age == 16'd0));
    end
  end

  assign slot_blocked = (|older_here) || slot_kill;

  // Output arbitration
  // A slot command goes in a cycle in which neither the queue nor the command register holds
  // a command, and otherwise after two of theirs, so that it falls into the gap after a
  // two-command hit where there is one and takes a cycle from hits only when their commands
  // come three or more in a row.
  // A pipeline command that meets the slot's turn is queued, in the entry its lookup reserved.
  // The command register needs no order compare: a slot command is offered two cycles after
  // its segment's decision at the earliest, when every older lookup has sent its commands.
  // The turn is decided before the order compare and the invalidation compare, so that only
  // the load enables wait for those: a slot command that is blocked in its turn gives the
  // cycle up, and the queue goes next.

  logic     load_ok;
  logic     queued;
  logic     slot_turn;
  logic     slot_lost_q;
  logic     slot_due_q;
  logic     head_live;
  logic     slot_take;
  logic     head_dead;
  logic     queue_take;
  logic     pop;
  logic     bypass;
  logic     enqueue;
  plc_cmd_t load_cmd;
  logic     load;

  // Commands are loaded whenever the skid register is empty, so plc_ready reaches only the
  // output registers' enables and not the arbitration behind them
  logic skid_valid_q;

  assign load_ok = !skid_valid_q;
  assign queued = (count_q != '0);
  assign head_dead = queued && (dead_q[head_q] || (entry_kill[head_q] && !entry_q[head_q].last));
  assign head_live = queued && !head_dead;
  assign slot_turn = load_ok && slot_valid && (slot_due_q || !(queued || pipe_valid_q));
  assign slot_take = slot_turn && !slot_blocked;
  assign slot_ready = slot_take;
  assign queue_take = load_ok && head_live && !slot_turn;
  assign pop = head_dead || queue_take;
  assign bypass = load_ok && !slot_turn && !queued && pipe_live;
  assign enqueue = pipe_live && !bypass;
  assign load = slot_take || queue_take || bypass;

  // Turns lost in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_lost_q <= 1'b0;
      slot_due_q <= 1'b0;
    end else if (load_ok && slot_valid) begin
      slot_lost_q <= !slot_turn;
      slot_due_q <= !slot_turn && slot_lost_q;
    end
  end

  plc_cmd_t head_cmd;

  assign head_cmd = (killed_q[head_q] || entry_kill[head_q])
                  ? to_discard(entry_q[head_q], ERR_STAG, entry_q[head_q].offset + entry_q[head_q].len)
                  : entry_q[head_q];

  // The select needs no compare result: a load from the queue only happens with the queue
  // not empty, and from the pipeline only with it empty
  always_comb begin
    if (slot_turn) begin
      load_cmd = slot_built;
    end else if (queued) begin
      load_cmd = head_cmd;
    end else begin
      load_cmd = pipe_cmd;
    end
  end

  // Entries

  // A killed final command is turned into its discard as it leaves the queue; the entry
  // itself only gets a flag.

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic     write_here;
    logic     entry_clk;
    plc_cmd_t entry_value;

    assign write_here = enqueue && (tail_q == POINTER_BITS'(k));

    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= pipe_cmd;
    end

    assign entry_q[k] = entry_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dead_q[k] <= 1'b0;
        killed_q[k] <= 1'b0;
      end else if (write_here) begin
        dead_q[k] <= 1'b0;
        killed_q[k] <= 1'b0;
      end else if (entry_kill[k]) begin
        dead_q[k] <= !entry_q[k].last;
        killed_q[k] <= entry_q[k].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      used_q <= '0;
      sent_q <= 1'b0;
      returned_q <= 4'd0;
    end else begin
      if (pop) begin
        head_q <= head_q + POINTER_BITS'(1);
      end
      if (enqueue) begin
        tail_q <= tail_q + POINTER_BITS'(1);
      end
      count_q <= count_q + COUNT_BITS'(enqueue) - COUNT_BITS'(pop);
      used_q <= used_q + CREDIT_BITS'(enqueue) - CREDIT_BITS'(pop) + CREDIT_BITS'(credit_take) - CREDIT_BITS'(sent_q) - CREDIT_BITS'(returned_q);
      sent_q <= pipe_valid;
      returned_q <= credit_return;
    end
  end

  // The room is taken from the sum of queued commands and reservations, which is kept in its
  // own register so that intake sees no adder. The sum never goes below zero.
  assign credit_room = (used_q <= CREDIT_BITS'(QUEUE_DEPTH - 2)) ? 2'd2
                     : (used_q == CREDIT_BITS'(QUEUE_DEPTH - 1)) ? 2'd1 : 2'd0;

  // Output and skid registers
  // A command loaded while plc_ is held goes to the skid register and follows from there.

  logic      out_free;
  logic      out_load;
  logic      skid_load;
  logic      may_load;
  logic      out_clk;
  logic      skid_clk;
  logic [31:0] out_qn_q;
  plc_cmd_t  skid_q;
  plc_cmd_t  out_cmd;

  assign out_free = !plc_valid || plc_ready;
  assign out_load = out_free && (load || skid_valid_q);
  assign skid_load = load && !out_free;
  assign out_cmd = skid_valid_q ? skid_q : load_cmd;

  // A load needs a pipeline command, a queued one or a picked slot, all known from registers
  assign may_load = pipe_valid_q || queued || slot_picked;

  // Early enable: the exact load is selected on the data side
  tpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free && (skid_valid_q || may_load)),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      plc_kind <= out_cmd.kind;
      plc_seg <= out_cmd.seg;
      plc_conn <= out_cmd.conn;
      plc_opcode <= out_cmd.opcode;
      plc_last <= out_cmd.last;
      plc_msg_end <= out_cmd.msg_end;
      plc_addr <= out_cmd.addr;
      plc_offset <= out_cmd.offset;
      plc_len <= out_cmd.len;
      plc_error <= out_cmd.error;
      out_qn_q <= out_cmd.qn;
      plc_qn <= (out_cmd.kind == KIND_UNTAGGED) ? out_cmd.qn : 32'd0;
    end
  end

  // Early enable without a hold: the skid register is read only while skid_valid_q is set,
  // and a cycle in which it opens without a load leaves skid_valid_q clear
  tpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_ok && !out_free && may_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= load_cmd;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      plc_valid <= 1'b0;
    end else if (out_free) begin
      plc_valid <= load || skid_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_load || (skid_valid_q && !out_free);
    end
  end

  // A command already on plc_ or in the skid register cannot change, so the invalidation
  // waits for it to leave

  assign kill_busy = kill_valid && ((plc_valid && (plc_kind == KIND_TAGGED) && (out_qn_q[31:8] == kill_index))
                                 || (skid_valid_q && (skid_q.kind == KIND_TAGGED) && (skid_q.qn[31:8] == kill_index)));

  // Error event and discard count at the transfer of a discard

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      err_valid <= plc_valid && plc_ready && (plc_kind == KIND_DISCARD);
      count_discard <= plc_valid && plc_ready && (plc_kind == KIND_DISCARD);
    end
  end

  always_ff @(posedge clk) begin
    if (plc_valid && plc_ready) begin
      err.code <= plc_error;
      err.conn <= plc_conn;
      err.info <= out_qn_q;
    end
  end

endmodule
