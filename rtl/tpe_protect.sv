// Protection, bounds and page-list entry of a tagged segment
//
// The header is registered two cycles ahead of the region entry, its 4 KB carry a cycle later,
// and its end and the byte counts of a split with the region result. In the cycle after the
// region read the cheap checks are made and the low bits of the page-list entry give the
// page-list set, which goes straight to the page-list macros. The next cycle forms the full
// entry number and the bounds result, and the outputs are registered.
module tpe_protect
  import tpe_pkg::ERR_NONE;
  import tpe_pkg::ERR_OVERSIZE;
  import tpe_pkg::ERR_STAG;
  import tpe_pkg::ERR_KEY;
  import tpe_pkg::ERR_PD;
  import tpe_pkg::ERR_ACCESS;
  import tpe_pkg::ERR_BOUNDS;
  import tpe_pkg::ERR_CONTEXT;
  import tpe_pkg::OP_WRITE;
  import tpe_pkg::OP_READ_RSP;
  import tpe_pkg::OP_READ_REQ;
  import tpe_pkg::OP_TERMINATE;
  import tpe_pkg::MAX_DDP_PAYLOAD;
  import tpe_pkg::region_entry_t;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Header, two cycles ahead of the region result
  input  logic          head_valid,
  input  logic          head_tagged,
  input  logic [3:0]    head_opcode,
  input  logic [7:0]    head_key,
  input  logic [15:0]   head_pd,
  input  logic [63:0]   head_to,
  input  logic [15:0]   head_len,

  // Region result
  input  logic          region_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  region_entry_t region_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          region_error,
  input  logic          pages_wanted,

  // Page-list read, to the macro registers
  output logic          pl_read,
  output logic [7:0]    pl_set,
  output logic          pl_two_lines,
  output logic          pl_half,

  // Registered results, two cycles after the region result
  output logic [3:0]    check_error,
  output logic          check_region_miss,
  output logic          check_crossing,
  output logic          check_two_lines,
  output logic          check_half,
  output logic [41:0]   check_line,
  output logic [41:0]   check_line_next,
  output logic [12:0]   check_first_bytes,
  output logic [12:0]   check_second_len,
  output logic [20:0]   check_mask,
  output logic [20:0]   check_to_low
);

  // Header register
  // The header arrives late through the issue multiplexer, so every term of it is formed from
  // the registered copy in the following cycles.
  logic        head_clk;
  logic        tagged_q;
  logic [3:0]  opcode_q;
  logic [7:0]  key_q;
  logic [15:0] pd_q;
  logic [63:0] to_q;
  logic [15:0] len_q;
  logic        nonzero;
  logic        oversize;

  tpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    tagged_q <= head_tagged;
    opcode_q <= head_opcode;
    key_q <= head_key;
    pd_q <= head_pd;
    to_q <= head_to;
    len_q <= head_len;
  end

  assign nonzero = (len_q != 16'd0);
  assign oversize = len_q > 16'(MAX_DDP_PAYLOAD);

  logic valid6_q;
  logic valid7_q;
  logic valid8_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
      valid8_q <= 1'b0;
    end else begin
      valid6_q <= head_valid;
      valid7_q <= valid6_q;
      valid8_q <= valid7_q;
    end
  end

  // 4 KB carry, a cycle after the header register
  // A segment of at most 4 KB that carries out of bit 11 crosses a page of 2**(12+k) bytes
  // exactly when TO bits 12 to 11+k are all ones, so the carry can then reach bit 12+k.

  logic [9:0]  page_run_d;
  logic [9:0]  page_run_q;
  logic        carry_4k_q;
  logic        carry_clk;

  always_comb begin
    logic run;
    run = 1'b1;
    for (int k = 0; k < 10; k++) begin
      page_run_d[k] = run;
      run = run && to_q[12 + k];
    end
  end

  tpe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (valid6_q),
    .test_enable (scan_en),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_4k_q <= ({1'b0, to_q[11:0]} + len_q[12:0]) > 13'd4096;
    page_run_q <= page_run_d;
  end

  // Page size decode

  logic [4:0] shift;
  logic [9:0] shift_select;
  logic       shift_ok;

  assign shift = region_entry.page_shift;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      shift_select[k] = (shift == 5'(12 + k));
    end
  end

  assign shift_ok = |shift_select;

  // Shifted offsets and the page-list set

  logic [42:0] to_pages;
  logic [42:0] base_pages;
  logic [8:0]  entry_low;
  logic        crossing;
  logic [20:0] mask;

  always_comb begin
    logic [42:0] to_shifted;
    logic [42:0] base_shifted;
    to_pages = '0;
    base_pages = '0;
    for (int k = 0; k < 10; k++) begin
      to_shifted = 43'(to_q >> (12 + k));
      base_shifted = 43'(region_entry.base >> (12 + k));
      to_pages = to_pages | (to_shifted & {43{shift_select[k]}});
      base_pages = base_pages | (base_shifted & {43{shift_select[k]}});
    end
  end

  assign entry_low = region_entry.pl_first[8:0] + to_pages[8:0] - base_pages[8:0];
  assign crossing = nonzero && carry_4k_q && |(page_run_q & shift_select);

  always_comb begin
    mask = 21'h000fff;
    for (int i = 12; i < 21; i++) begin
      mask[i] = (shift > 5'(i));
    end
  end

  // Checks available in the cycle of the region result

  logic stag_error;
  logic key_error;
  logic pd_error;
  logic access_error;
  logic tagged_opcode_ok;
  logic untagged_opcode_ok;
  logic below_base;
  logic early_error;

  assign stag_error = !region_entry.valid;
  assign key_error = region_entry.key != key_q;
  assign pd_error = region_entry.pd != pd_q;
  assign tagged_opcode_ok = ((opcode_q == OP_WRITE) && region_entry.write_ok)
                         || ((opcode_q == OP_READ_RSP) && region_entry.read_rsp_ok);
  assign untagged_opcode_ok = (opcode_q == OP_READ_REQ)
                           || ((opcode_q >= 4'd3) && (opcode_q <= OP_TERMINATE));
  assign access_error = tagged_q ? !tagged_opcode_ok : !untagged_opcode_ok;
  assign below_base = to_q < region_entry.base;
  assign early_error = region_error || stag_error || key_error || pd_error || access_error || !shift_ok;

  assign pl_read = valid7_q && tagged_q && !oversize && region_hit && pages_wanted && !early_error;
  assign pl_set = entry_low[8:1];
  assign pl_two_lines = crossing && entry_low[0];
  assign pl_half = entry_low[0];

  // Second cycle: entry number and bounds

  logic        p2_clk;
  logic [3:0]  p2_error_q;
  logic        p2_region_miss_q;
  logic        p2_below_q;
  logic [64:0] p2_limit_q;
  logic [42:0] p2_to_pages_q;
  logic [42:0] p2_base_pages_q;
  logic [42:0] p2_pl_first_q;
  logic [42:0] p2_pl_after_q;
  logic        p2_crossing_q;
  logic        p2_two_lines_q;
  logic [20:0] p2_mask_q;
  logic [20:0] p2_to_low_q;
  logic        p2_tagged_q;
  logic [64:0] p2_end_q;
  logic [12:0] p2_first_bytes_q;
  logic [12:0] p2_second_len_q;
  logic        p2_shift_error_q;
  logic [3:0]  early_code;

  // Codes before BOUNDS in the order of the error table; BOUNDS is added next cycle
  always_comb begin
    early_code = ERR_NONE;
    if (oversize) begin
      early_code = ERR_OVERSIZE;
    end else if (!tagged_q) begin
      early_code = untagged_opcode_ok ? ERR_NONE : ERR_ACCESS;
    end else if (!region_hit) begin
      early_code = ERR_NONE;
    end else if (region_error) begin
      early_code = ERR_CONTEXT;
    end else if (stag_error) begin
      early_code = ERR_STAG;
    end else if (key_error) begin
      early_code = ERR_KEY;
    end else if (pd_error) begin
      early_code = ERR_PD;
    end else if (access_error) begin
      early_code = ERR_ACCESS;
    end
  end

  tpe_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (valid7_q),
    .test_enable (scan_en),
    .gclk        (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_error_q <= early_code;
    p2_region_miss_q <= tagged_q && !oversize && !region_hit;
    p2_below_q <= below_base;
    p2_limit_q <= {1'b0, region_entry.base} + {25'd0, region_entry.length};
    p2_to_pages_q <= to_pages;
    p2_base_pages_q <= base_pages;
    p2_pl_first_q <= region_entry.pl_first;
    p2_pl_after_q <= region_entry.pl_first + 43'd2;
    p2_crossing_q <= crossing;
    p2_two_lines_q <= pl_two_lines;
    p2_mask_q <= mask;
    p2_to_low_q <= to_q[20:0] & mask;
    p2_tagged_q <= tagged_q;
    p2_end_q <= {1'b0, to_q} + {49'd0, len_q};
    p2_first_bytes_q <= {1'b0, 12'd0 - to_q[11:0]};
    p2_second_len_q <= {1'b0, to_q[11:0]} + len_q[12:0] - 13'd4096;
    p2_shift_error_q <= !shift_ok;
  end

  // BOUNDS ranks after ACCESS and before CONTEXT for a bad page size

  logic [42:0] entry;
  logic [41:0] line_after;
  logic        bounds_error;
  logic [3:0]  final_code;

  assign entry = p2_pl_first_q + p2_to_pages_q - p2_base_pages_q;
  assign line_after = 42'((p2_pl_after_q + p2_to_pages_q - p2_base_pages_q) >> 1);
  assign bounds_error = p2_below_q || (p2_end_q > p2_limit_q);

  always_comb begin
    final_code = p2_error_q;
    if ((p2_error_q == ERR_NONE) && p2_tagged_q && !p2_region_miss_q) begin
      if (bounds_error) begin
        final_code = ERR_BOUNDS;
      end else if (p2_shift_error_q) begin
        final_code = ERR_CONTEXT;
      end
    end
  end

  logic out_clk;

  tpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid8_q),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    check_error <= final_code;
    check_region_miss <= p2_region_miss_q;
    check_crossing <= p2_crossing_q;
    check_two_lines <= p2_two_lines_q;
    check_half <= entry[0];
    check_line <= entry[42:1];
    check_line_next <= line_after;
    check_first_bytes <= p2_first_bytes_q;
    check_second_len <= p2_second_len_q;
    check_mask <= p2_mask_q;
    check_to_low <= p2_to_low_q;
  end

endmodule
