// One miss slot: the parked segment, its fetches, its copies of fetched data and its commands
//
// A slot is allocated for a miss (WAIT), a fence (CMD) or a fence from the fence queue (REPLAY),
// waits for its own and its joined fetches, replays (REPLAY, PIPE) and holds the segment's
// commands for the slot entry (CMD).
// It is freed after the final command once its responses are back and its fills installed
// (DRAIN until then).
module tpe_miss_slot
  import tpe_pkg::ddp_hdr_t;
  import tpe_pkg::ERR_STAG;
  import tpe_pkg::MAX_DDP_PAYLOAD;
#(
  parameter int SLOTS = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Slot decision: allocation by a new lookup, or the end of this slot's replay
  input  logic                     decide_here,
  input  logic                     decide_possible,
  input  logic                     decide_alloc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ddp_hdr_t                 decide_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]         decide_dep,
  input  logic                     decide_first_sent,
  input  logic                     decide_cmd,
  input  logic                     decide_replay,
  input  logic [1:0]               decide_left,
  input  logic                     decide_discard,
  input  logic [3:0]               decide_error,
  input  logic                     decide_fetch_region,
  input  logic                     decide_join_region,
  input  logic [SLOT_BITS-1:0]     decide_region_owner,
  input  logic [1:0]               decide_fetch_line,
  input  logic [1:0]               decide_join_line,
  input  logic [1:0][SLOT_BITS-1:0] decide_line_owner,
  input  logic [1:0]               decide_line_owner_index,
  input  logic [41:0]              decide_line,
  input  logic [41:0]              decide_line_next,
  input  logic                     decide_half,
  input  logic                     decide_crossing,
  input  logic                     decide_two_lines,
  input  logic [20:0]              decide_mask,
  input  logic [20:0]              decide_to_low,
  input  logic [12:0]              decide_first_bytes,
  input  logic [12:0]              decide_second_len,
  input  logic                     decide_page1_valid,
  input  logic                     decide_page1_error,
  input  logic [63:0]              decide_page1,
  input  logic                     decide_page2_valid,
  input  logic                     decide_page2_error,
  input  logic [63:0]              decide_page2,

  input  logic                     issue,

  input  logic                     sent_region,
  input  logic [1:0]               sent_line,

  // Response accepted for this slot, and registered for it before the key compare
  input  logic                     response,
  input  logic                     response_possible,
  input  logic                     response_line,
  input  logic                     response_index,
  input  logic                     response_error,
  input  logic [180:0]             response_region,
  input  logic [127:0]             response_data,

  input  logic                     region_install_taken,
  input  logic                     region_install_done,
  input  logic [1:0]               line_install_taken,
  input  logic [1:0]               line_install_done,

  input  logic                     command_taken,

  input  logic                     kill_valid,
  input  logic [23:0]              kill_index,
  input  logic                     mark,

  input  logic [SLOTS-1:0]         live_all,
  input  logic [SLOTS-1:0]         region_busy_all,
  input  logic [SLOTS-1:0][1:0]    line_busy_all,

  output logic                     free,
  output logic                     live,
  output logic                     waiting,
  output logic                     replay_ready,
  output logic                     command_ready,
  output logic                     draining,
  output logic                     killed,
  output logic                     region_busy,
  output logic [1:0]               line_busy,
  output logic                     want_region,
  output logic [1:0]               want_line,
  output logic                     out_region,
  output logic [1:0]               out_line,
  output logic                     install_region,
  output logic [1:0]               install_line,

  output ddp_hdr_t                 hdr,
  output logic                     have_region,
  output logic                     region_error,
  output logic [180:0]             region,
  output logic [41:0]              line,
  output logic [41:0]              line_next,
  output logic                     crossing,
  output logic [20:0]              mask,
  output logic [20:0]              to_low,
  output logic [12:0]              first_bytes,
  output logic [12:0]              second_len,
  output logic                     half,
  output logic                     page1_valid,
  output logic                     page1_error,
  output logic [63:0]              page1,
  output logic                     page2_valid,
  output logic                     page2_error,
  output logic [63:0]              page2,
  output logic [63:0]              rest1,
  output logic [63:0]              rest2,
  output logic [1:0]               left,
  output logic                     discard,
  output logic [3:0]               error,
  output logic                     first_sent,
  output logic                     order_clear
);

  localparam logic [2:0] PHASE_FREE   = 3'd0;
  localparam logic [2:0] PHASE_WAIT   = 3'd1;
  localparam logic [2:0] PHASE_REPLAY = 3'd2;
  localparam logic [2:0] PHASE_PIPE   = 3'd3;
  localparam logic [2:0] PHASE_CMD    = 3'd4;
  localparam logic [2:0] PHASE_DRAIN  = 3'd5;

  logic [2:0]           phase_q;
  logic [SLOTS-1:0]     dep_q;
  logic                 killed_q;

  logic                 marked_region_q;
  logic [1:0]           marked_line_q;
  logic                 install_region_q;
  logic [1:0]           install_line_q;
  logic                 filling_region_q;
  logic [1:0]           filling_line_q;
  logic                 join_region_q;
  logic [SLOT_BITS-1:0] region_owner_q;
  logic [1:0]           join_line_q;
  logic [1:0][SLOT_BITS-1:0] line_owner_q;
  logic [1:0]           line_owner_index_q;

  logic                 any_out;
  logic                 joins_done;
  logic                 kill_match;
  logic                 region_copy;
  logic                 line_copy;
  logic                 any_held;

  assign free = (phase_q == PHASE_FREE);
  assign live = !free && (phase_q != PHASE_DRAIN);
  assign waiting = (phase_q == PHASE_WAIT);
  assign replay_ready = (phase_q == PHASE_REPLAY);
  assign command_ready = (phase_q == PHASE_CMD);
  assign draining = (phase_q == PHASE_DRAIN);
  assign killed = killed_q;
  assign order_clear = (dep_q == '0);

  assign any_out = out_region || (|out_line);
  assign region_busy = (out_region && !marked_region_q) || install_region_q || filling_region_q;
  assign line_busy = (out_line & ~marked_line_q) | install_line_q | filling_line_q;
  assign install_region = install_region_q;
  assign install_line = install_line_q;

  assign kill_match = kill_valid && live && hdr.is_tagged && (hdr.len <= 16'(MAX_DDP_PAYLOAD)) && (hdr.stag[31:8] == kill_index);

  // A joined key is no longer in flight once its owner's fetch has been installed, dropped or
  // marked; the owner is the only slot that can have that key in flight.
  assign joins_done = !(join_region_q && region_busy_all[region_owner_q])
                   && !(join_line_q[0] && line_busy_all[line_owner_q[0]][line_owner_index_q[0]])
                   && !(join_line_q[1] && line_busy_all[line_owner_q[1]][line_owner_index_q[1]]);

  // Copies are taken by a waiting slot. A region fetch is marked only for the slot's own STag,
  // whose segment the invalidation has ended. A marked line is still copied for the slot's own
  // replay, since a live segment's STag was not the one invalidated, but it is never installed.
  assign region_copy = response && !response_line && !marked_region_q && waiting;
  assign line_copy = response && response_line && waiting;

  // A slot is held until its fills are installed, so that every fetched line and entry
  // reaches its cache once and a later hit does not fetch it again
  assign any_held = any_out || install_region_q || filling_region_q || (|install_line_q) || (|filling_line_q);

  // Phase

  logic [2:0] phase_next;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_FREE: begin
        if (decide_here && decide_alloc) begin
          phase_next = decide_cmd ? PHASE_CMD : decide_replay ? PHASE_REPLAY : PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (!any_out && joins_done) begin
          phase_next = PHASE_REPLAY;
        end
      end
      PHASE_REPLAY: begin
        if (issue) begin
          phase_next = PHASE_PIPE;
        end
      end
      PHASE_PIPE: begin
        if (decide_here) begin
          phase_next = decide_cmd ? PHASE_CMD : PHASE_WAIT;
        end
      end
      PHASE_CMD: begin
        if (command_taken && (left == 2'd1)) begin
          phase_next = any_held ? PHASE_DRAIN : PHASE_FREE;
        end
      end
      default: begin
        if (!any_held) begin
          phase_next = PHASE_FREE;
        end
      end
    endcase
    if (kill_match && ((phase_next == PHASE_WAIT) || (phase_next == PHASE_REPLAY) || (phase_next == PHASE_CMD))) begin
      phase_next = PHASE_CMD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_FREE;
      killed_q <= 1'b0;
      dep_q <= '0;
    end else begin
      phase_q <= phase_next;
      if (phase_next == PHASE_FREE) begin
        killed_q <= 1'b0;
      end else if (kill_match) begin
        killed_q <= 1'b1;
      end
      if (decide_here && decide_alloc) begin
        dep_q <= decide_dep;
      end else begin
        dep_q <= dep_q & live_all;
      end
    end
  end

  // Commands held for the slot entry

  logic cmd_kill;

  assign cmd_kill = kill_match && (phase_next == PHASE_CMD) && !(decide_here && decide_cmd && decide_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= 2'd0;
      discard <= 1'b0;
      error <= 4'd0;
      first_sent <= 1'b0;
    end else begin
      if (decide_here && decide_alloc) begin
        first_sent <= decide_first_sent;
      end else if (command_taken) begin
        first_sent <= 1'b1;
      end
      if (cmd_kill) begin
        left <= 2'd1;
        discard <= 1'b1;
        error <= ERR_STAG;
      end else if (decide_here && decide_cmd) begin
        left <= decide_left;
        discard <= decide_discard;
        error <= decide_error;
      end else if (command_taken) begin
        left <= left - 2'd1;
      end
    end
  end

  // Fetches, joins and installs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_region <= 1'b0;
      want_region <= 1'b0;
      marked_region_q <= 1'b0;
      install_region_q <= 1'b0;
      filling_region_q <= 1'b0;
      join_region_q <= 1'b0;
      region_owner_q <= '0;
      out_line <= 2'b00;
      want_line <= 2'b00;
      marked_line_q <= 2'b00;
      install_line_q <= 2'b00;
      filling_line_q <= 2'b00;
      join_line_q <= 2'b00;
      line_owner_q <= '0;
      line_owner_index_q <= 2'b00;
    end else begin
      // A slot is freed only with no fetch or install left, and an allocation sets every
      // other flag, so nothing is cleared on the way to FREE
      if (decide_here) begin
        out_region <= decide_fetch_region;
        want_region <= decide_fetch_region;
        marked_region_q <= 1'b0;
        join_region_q <= decide_join_region;
        region_owner_q <= decide_region_owner;
        out_line <= decide_fetch_line;
        want_line <= decide_fetch_line;
        marked_line_q <= 2'b00;
        join_line_q <= decide_join_line;
        line_owner_q <= decide_line_owner;
        line_owner_index_q <= decide_line_owner_index;
      end else begin
        if (sent_region) begin
          want_region <= 1'b0;
        end
        if (response && !response_line) begin
          out_region <= 1'b0;
        end
        for (int i = 0; i < 2; i++) begin
          if (sent_line[i]) begin
            want_line[i] <= 1'b0;
          end
          if (response && response_line && (response_index == i[0])) begin
            out_line[i] <= 1'b0;
          end
        end
        if (kill_match) begin
          join_region_q <= 1'b0;
          join_line_q <= 2'b00;
        end

        // A region request that has not left yet is withdrawn when it is marked. A line request
        // that has not left reads the memory after the invalidation, so it stays unmarked.
        if (mark) begin
          if (hdr.is_tagged && (hdr.stag[31:8] == kill_index)) begin
            if (want_region && !sent_region) begin
              out_region <= 1'b0;
              want_region <= 1'b0;
            end else begin
              marked_region_q <= out_region;
            end
          end
          for (int i = 0; i < 2; i++) begin
            if (!want_line[i] || sent_line[i]) begin
              marked_line_q[i] <= out_line[i];
            end
          end
        end
      end

      if (mark && hdr.is_tagged && (hdr.stag[31:8] == kill_index)) begin
        install_region_q <= 1'b0;
        filling_region_q <= 1'b0;
      end else if (region_copy) begin
        install_region_q <= !response_error && response_region[137]
                         && (response_region[136:132] >= 5'd12) && (response_region[136:132] <= 5'd21);
      end else if (region_install_taken) begin
        install_region_q <= 1'b0;
        filling_region_q <= 1'b1;
      end else if (region_install_done) begin
        filling_region_q <= 1'b0;
      end

      for (int i = 0; i < 2; i++) begin
        if (mark) begin
          install_line_q[i] <= 1'b0;
          filling_line_q[i] <= 1'b0;
        end else if (line_copy && !response_error && !marked_line_q[i] && (response_index == i[0])) begin
          install_line_q[i] <= 1'b1;
        end else if (line_install_taken[i]) begin
          install_line_q[i] <= 1'b0;
          filling_line_q[i] <= 1'b1;
        end else if (line_install_done[i]) begin
          filling_line_q[i] <= 1'b0;
        end
      end
    end
  end

  // Header, split counts and line number, written at the slot decision

  logic hdr_clk;
  logic split_clk;

  tpe_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (decide_here && decide_alloc),
    .test_enable (scan_en),
    .gclk        (hdr_clk)
  );

  // The decision's header carries its STag or QN in both fields, so one copy is kept
  logic [$bits(ddp_hdr_t)-33:0] hdr_stored;

  always_ff @(posedge hdr_clk) begin
    hdr_stored <= {decide_hdr[$bits(ddp_hdr_t)-1:64], decide_hdr[31:0]};
  end

  always_comb begin
    hdr = {hdr_stored[$bits(ddp_hdr_t)-33:32], 32'd0, hdr_stored[31:0]};
    hdr.qn = hdr.stag;
  end

  // Early enable: the exact load is selected on the data side
  tpe_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (decide_possible),
    .test_enable (scan_en),
    .gclk        (split_clk)
  );

  logic two_lines;

  always_ff @(posedge split_clk) begin
    if (decide_here) begin
      line <= decide_line;
      line_next <= decide_line_next;
      half <= decide_half;
      crossing <= decide_crossing;
      two_lines <= decide_two_lines;
      mask <= decide_mask;
      to_low <= decide_to_low;
      first_bytes <= decide_first_bytes;
      second_len <= decide_second_len;
    end
  end

  // Region entry copy

  logic region_clk;

  // Early enable without a hold: a copy needs the slot's own region fetch outstanding, and
  // until its response the slot has no region, which nothing reads then
  tpe_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (response_possible && !response_line && !marked_region_q && waiting && out_region),
    .test_enable (scan_en),
    .gclk        (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region <= response_region;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_region <= 1'b0;
      region_error <= 1'b0;
    end else if (decide_here && decide_alloc) begin
      have_region <= 1'b0;
      region_error <= 1'b0;
    end else if (region_copy) begin
      have_region <= 1'b1;
      region_error <= response_error;
    end
  end

  // Page addresses: from the lookup at the decision, or from a line response. Line A holds
  // the first page in half `half`, and the second one in its upper half when both pages are
  // in it; line B holds the second page in its lower half. The other half of each fetched
  // line is kept beside them for its install.

  logic page1_from_line;
  logic page2_from_line;
  logic page1_clk;
  logic page2_clk;

  assign page1_from_line = line_copy && !response_index;
  assign page2_from_line = line_copy && (response_index || (crossing && !two_lines));

  // Early enables without a hold. A decision opens the gate of a free slot, or of a page not
  // yet valid: a replay with a valid page takes that same page again. A line copy opens the
  // gate while that line is out, and a page fetched by a line stays invalid until the line
  // returns. A cycle that opens a gate without a load thus leaves its page invalid or its
  // slot free, and nothing reads the page then.
  logic page1_possible;
  logic page2_possible;
  logic line_possible;

  assign line_possible = response_possible && response_line && waiting;
  assign page1_possible = (decide_possible && (free || !page1_valid)) || (line_possible && out_line[0]);
  assign page2_possible = (decide_possible && (free || !page2_valid))
                       || (line_possible && (out_line[1] || (out_line[0] && crossing && !two_lines)));

  tpe_clock_gate u_page1_gate (
    .clk         (clk),
    .enable      (page1_possible),
    .test_enable (scan_en),
    .gclk        (page1_clk)
  );

  tpe_clock_gate u_page2_gate (
    .clk         (clk),
    .enable      (page2_possible),
    .test_enable (scan_en),
    .gclk        (page2_clk)
  );

  always_ff @(posedge page1_clk) begin
    if (decide_here) begin
      page1 <= decide_page1;
    end else begin
      page1 <= half ? response_data[127:64] : response_data[63:0];
    end
  end

  always_ff @(posedge page2_clk) begin
    if (decide_here) begin
      page2 <= decide_page2;
    end else begin
      page2 <= response_index ? response_data[63:0] : response_data[127:64];
    end
  end

  logic rest_clk;

  // Early enable from the registered response: the key compare selects the load on the data
  // side, so that it never reaches the gate, whose clock comes ahead of its registers'
  tpe_clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (response_possible && response_line && waiting),
    .test_enable (scan_en),
    .gclk        (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    if (line_copy && !response_index) begin
      rest1 <= half ? response_data[63:0] : response_data[127:64];
    end
    if (line_copy && response_index) begin
      rest2 <= response_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page1_valid <= 1'b0;
      page1_error <= 1'b0;
      page2_valid <= 1'b0;
      page2_error <= 1'b0;
    end else if (decide_here) begin
      page1_valid <= decide_page1_valid;
      page1_error <= decide_page1_error;
      page2_valid <= decide_page2_valid;
      page2_error <= decide_page2_error;
    end else begin
      if (page1_from_line) begin
        page1_valid <= 1'b1;
        page1_error <= response_error;
      end
      if (page2_from_line) begin
        page2_valid <= 1'b1;
        page2_error <= response_error;
      end
    end
  end

endmodule
