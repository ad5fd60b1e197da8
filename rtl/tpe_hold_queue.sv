// Holding queue of new lookups, from the DDP header to the slot decision
//
// Every header stays here until its lookup has sent its commands or taken a slot, and entries
// shift toward the head, so the lookup being decided is entry 0. A header that finds nothing
// waiting is issued in its own cycle from the stream's register, and a cancel rewinds the issue
// point to the head. Entries are compared with the STag being invalidated while that lasts.
module tpe_hold_queue
  import tpe_pkg::ddp_hdr_t;
  import tpe_pkg::MAX_DDP_PAYLOAD;
#(
  parameter int DEPTH = 5
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  ddp_hdr_t      hdr,

  // Next lookup to issue
  output logic          issue_valid,
  output ddp_hdr_t      issue_hdr,
  input  logic          issue_take,

  // Lookup being decided
  output ddp_hdr_t      head_hdr,
  output logic          head_first_sent,
  output logic          head_killed,
  output logic          head_counted,
  output logic          head_pages_counted,
  input  logic          retire,
  input  logic          cancel,
  input  logic          cancel_first_sent,
  input  logic          cancel_pages_counted,

  input  logic          kill_valid,
  input  logic [23:0]   kill_index
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  ddp_hdr_t [DEPTH-1:0]  entry;
  logic [DEPTH-1:0]      first_sent_q;
  logic [DEPTH-1:0]      killed_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] issued_q;

  logic                  accept;
  logic                  bypass;
  logic [COUNT_BITS-1:0] count_after_retire;
  logic [COUNT_BITS-1:0] count_next;

  assign accept = hdr_valid && hdr_ready;
  assign bypass = (issued_q == count_q);
  assign count_after_retire = count_q - COUNT_BITS'(retire);
  assign count_next = count_after_retire + COUNT_BITS'(accept);

  // Issue: the oldest entry not yet issued, else the arriving header

  always_comb begin
    issue_hdr = hdr;
    for (int i = 0; i < DEPTH; i++) begin
      if (issued_q == COUNT_BITS'(i)) begin
        issue_hdr = entry[i];
      end
    end
    if (bypass) begin
      issue_hdr = hdr;
    end
  end

  assign issue_valid = bypass ? accept : 1'b1;

  // Head

  assign head_hdr = entry[0];
  assign head_first_sent = first_sent_q[0];
  assign head_killed = killed_q[0];

  // Only the head is ever cancelled, so the counted flags belong to the head alone and
  // clear when it retires

  always_ff @(posedge clk) begin
    if (!rst_n || retire) begin
      head_counted <= 1'b0;
      head_pages_counted <= 1'b0;
    end else if (cancel) begin
      head_counted <= 1'b1;
      head_pages_counted <= head_pages_counted || cancel_pages_counted;
    end
  end

  // Entries keep one 32-bit field for the STag of a tagged segment and the QN of an untagged
  // one, and give it out as both. Every reader looks at the field that the segment's type
  // selects.

  localparam int STORED_BITS = $bits(ddp_hdr_t) - 32;

  function automatic logic [STORED_BITS-1:0] compact(ddp_hdr_t header);
    return {header.conn, header.seg, header.is_tagged, header.last, header.opcode,
            header.is_tagged ? header.stag : header.qn, header.to, header.pd, header.len};
  endfunction

  function automatic ddp_hdr_t expand(logic [STORED_BITS-1:0] stored);
    ddp_hdr_t header;
    header = {stored[STORED_BITS-1:32], 32'd0, stored[31:0]};
    header.qn = header.stag;
    return header;
  endfunction

  logic [STORED_BITS-1:0] arriving;

  assign arriving = compact(hdr);

  // Entries shift toward the head when it retires

  // Oversized segments are ended by their own error and never use the STag's entry
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic kill_match(ddp_hdr_t header, logic active, logic [23:0] index);
    logic        tagged_segment;
    logic [15:0] length;
    logic [23:0] stag_index;
    tagged_segment = header.is_tagged;
    length = header.len;
    stag_index = header.stag[31:8];
    return active && tagged_segment && (length <= 16'(MAX_DDP_PAYLOAD)) && (stag_index == index);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     shift_in;
    logic     write_in;
    logic     entry_clk;
    logic [STORED_BITS-1:0] entry_value;
    logic [STORED_BITS-1:0] next_value;
    logic     next_first_sent;
    logic     next_killed;

    // The slot decision's retire comes late, so it only chooses between two ready compares
    assign write_in = accept && (retire ? (count_q == COUNT_BITS'(i + 1)) : (count_q == COUNT_BITS'(i)));

    if (i + 1 < DEPTH) begin : g_next
      assign shift_in = retire && (COUNT_BITS'(i + 1) < count_q);
      assign next_value = write_in ? arriving : compact(entry[i + 1]);
      assign next_first_sent = first_sent_q[i + 1];
      assign next_killed = killed_q[i + 1] || kill_match(entry[i + 1], kill_valid, kill_index);
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next_value = arriving;
      assign next_first_sent = 1'b0;
      assign next_killed = 1'b0;
    end

    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift_in || write_in),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= next_value;
    end

    assign entry[i] = expand(entry_value);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_sent_q[i] <= 1'b0;
        killed_q[i] <= 1'b0;
      end else if (write_in) begin
        first_sent_q[i] <= 1'b0;
        killed_q[i] <= kill_match(hdr, kill_valid, kill_index);
      end else if (shift_in) begin
        first_sent_q[i] <= next_first_sent;
        killed_q[i] <= next_killed;
      end else begin
        if ((i == 0) && cancel) begin
          first_sent_q[i] <= first_sent_q[i] || cancel_first_sent;
        end
        if (kill_match(entry[i], kill_valid, kill_index)) begin
          killed_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      issued_q <= '0;
      hdr_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      if (cancel) begin
        issued_q <= '0;
      end else begin
        issued_q <= issued_q + COUNT_BITS'(issue_take) - COUNT_BITS'(retire);
      end
      hdr_ready <= (count_next < COUNT_BITS'(DEPTH));
    end
  end

endmodule
