// Page-list cache: 2 ways of 256 lines, data in 256x128 macros and tags in 256x34 macros
//
// A lookup reads its first line, and the next line in the following cycle when its two pages
// lie in two lines, with both tags compared as the data appears. Valid bits are flip-flops.
// Fills install only when neither way holds the line, and an invalidation clears every valid
// bit at once or walks the tag rows of a line range in the cycles that lookups leave free.
module tpe_pagelist_cache (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          lookup_valid,
  input  logic [7:0]    lookup_set,
  input  logic          lookup_two_lines,
  input  logic          lookup_half,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0]   lookup_line,
  input  logic [41:0]   lookup_line_next,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          first_hit,
  output logic [63:0]   first_page,
  output logic          second_hit,
  output logic [63:0]   next_page,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [41:0]   fill_line,
  input  logic [127:0]  fill_data,
  output logic          fill_done,

  input  logic          clear_all,
  input  logic          walk_valid,
  input  logic [41:0]   walk_first,
  input  logic [41:0]   walk_last,
  output logic          walk_done,

  output logic          starving
);

  localparam logic [2:0] ACCESS_NONE   = 3'd0;
  localparam logic [2:0] ACCESS_FIRST  = 3'd1;
  localparam logic [2:0] ACCESS_SECOND = 3'd2;
  localparam logic [2:0] ACCESS_CHECK  = 3'd3;
  localparam logic [2:0] ACCESS_WRITE  = 3'd4;
  localparam logic [2:0] ACCESS_WALK   = 3'd5;

  localparam logic [1:0] FILL_IDLE  = 2'd0;
  localparam logic [1:0] FILL_READ  = 2'd1;
  localparam logic [1:0] FILL_CHECK = 2'd2;
  localparam logic [1:0] FILL_WRITE = 2'd3;

  // Macro access registers, placed at the macro pins

  logic [7:0]   macro_addr_q;
  logic [1:0]   data_ce_q;
  logic [1:0]   tag_ce_q;
  logic [1:0]   macro_we_q;
  logic [33:0]  tag_wdata_q;

  logic [2:0]   op1_q;
  logic [2:0]   op2_q;
  logic [7:0]   set2_q;

  logic [2:0]   op_d;
  logic [7:0]   addr_d;
  logic [1:0]   data_ce_d;
  logic [1:0]   tag_ce_d;
  logic [1:0]   we_d;

  logic         second_pending_q;

  // Fill state

  logic [1:0]   fill_state_q;
  logic         fill_cancel_q;
  logic [41:0]  fill_line_q;
  logic         fill_way_q;
  logic         victim_pointer_q;
  logic         cancel_now;
  logic         fill_accept;
  logic         fill_finish;
  logic         write_pending;

  // Walk state

  logic         walk_active_q;
  logic [7:0]   walk_row_q;
  logic [8:0]   walk_left_q;
  logic [8:0]   walk_compares_q;
  logic [41:0]  walk_first_q;
  logic [41:0]  walk_last_q;
  logic         walk_issue;
  logic         walk_comparing;

  assign cancel_now = clear_all || walk_valid;
  assign fill_ready = (fill_state_q == FILL_IDLE);
  assign fill_accept = fill_valid && fill_ready;
  assign write_pending = (fill_state_q == FILL_WRITE) && !fill_cancel_q && !cancel_now;

  // Macro arbitration: lookups, then fills, then the walk

  always_comb begin
    op_d = ACCESS_NONE;
    addr_d = lookup_set;
    data_ce_d = 2'b00;
    tag_ce_d = 2'b00;
    we_d = 2'b00;
    if (lookup_valid) begin
      op_d = ACCESS_FIRST;
      data_ce_d = 2'b11;
      tag_ce_d = 2'b11;
    end else if (second_pending_q) begin
      op_d = ACCESS_SECOND;
      addr_d = macro_addr_q + 8'd1;
      data_ce_d = 2'b11;
      tag_ce_d = 2'b11;
    end else if (write_pending && !walk_comparing) begin
      op_d = ACCESS_WRITE;
      addr_d = fill_line_q[7:0];
      data_ce_d = fill_way_q ? 2'b10 : 2'b01;
      tag_ce_d = fill_way_q ? 2'b10 : 2'b01;
      we_d = fill_way_q ? 2'b10 : 2'b01;
    end else if ((fill_state_q == FILL_READ) && !cancel_now) begin
      op_d = ACCESS_CHECK;
      addr_d = fill_line_q[7:0];
      tag_ce_d = 2'b11;
    end else if (walk_active_q && (walk_left_q != 9'd0) && !write_pending) begin
      op_d = ACCESS_WALK;
      addr_d = walk_row_q;
      tag_ce_d = 2'b11;
    end
  end

  assign walk_issue = (op_d == ACCESS_WALK);

  // A walk compares its tags a cycle after the read and clears the matching valid bits in the
  // cycle after that, so no fill may write while a walk read is on its way to its compare. A
  // write issued in the compare cycle sets its bit at the edge of the clear, and wins.
  assign walk_comparing = (op1_q == ACCESS_WALK) || (op2_q == ACCESS_WALK);

  always_ff @(posedge clk) begin
    macro_addr_q <= addr_d;
    set2_q <= macro_addr_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce_q <= 2'b00;
      tag_ce_q <= 2'b00;
      macro_we_q <= 2'b00;
      op1_q <= ACCESS_NONE;
      op2_q <= ACCESS_NONE;
      second_pending_q <= 1'b0;
    end else begin
      data_ce_q <= data_ce_d;
      tag_ce_q <= tag_ce_d;
      macro_we_q <= we_d;
      op1_q <= op_d;
      op2_q <= op1_q;
      second_pending_q <= lookup_valid && lookup_two_lines;
    end
  end

  // Tag write data, loaded once per fill. The data's own register is the fill port's driver.

  logic wdata_clk;

  tpe_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    tag_wdata_q <= fill_line[41:8];
  end

  // Ways

  logic [1:0][127:0] way_data;
  logic [1:0][33:0]  way_tag;

  for (genvar w = 0; w < 2; w++) begin : g_way
    tpe_sram_256x128 u_data (
      .clk   (clk),
      .ce    (data_ce_q[w]),
      .we    (macro_we_q[w]),
      .addr  (macro_addr_q),
      .wdata (fill_data),
      .rdata (way_data[w])
    );

    tpe_sram_256x34 u_tag (
      .clk   (clk),
      .ce    (tag_ce_q[w]),
      .we    (macro_we_q[w]),
      .addr  (macro_addr_q),
      .wdata (tag_wdata_q),
      .rdata (way_tag[w])
    );
  end

  // Expected tags: the first line from protection, the second from the registered next line
  // number, which is valid in the cycle of the second compare. Each way compares its tag with
  // all three at once, and the access picks the result, so that the access type is off the
  // path from the macro.

  // Tag compare

  logic [255:0][1:0] valid_q;
  logic [1:0]   row_valid;
  logic [1:0]   way_hit;
  logic         any_hit;
  logic [1:0]   walk_match;
  logic         walk_check_q;
  logic [7:0]   walk_set_q;
  logic [1:0][33:0] walk_tag_q;

  assign row_valid = valid_q[set2_q];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      case (op2_q)
        ACCESS_FIRST:  way_hit[w] = row_valid[w] && (way_tag[w] == lookup_line[41:8]);
        ACCESS_SECOND: way_hit[w] = row_valid[w] && (way_tag[w] == lookup_line_next[41:8]);
        default:       way_hit[w] = row_valid[w] && (way_tag[w] == fill_line_q[41:8]);
      endcase
    end
  end

  // Walk compare, one cycle after the tag read

  logic walk_tag_clk;

  tpe_clock_gate u_walk_tag_gate (
    .clk         (clk),
    .enable      (op2_q == ACCESS_WALK),
    .test_enable (scan_en),
    .gclk        (walk_tag_clk)
  );

  always_ff @(posedge walk_tag_clk) begin
    walk_set_q <= set2_q;
    walk_tag_q <= way_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_check_q <= 1'b0;
    end else begin
      walk_check_q <= (op2_q == ACCESS_WALK);
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_match[w] = ({walk_tag_q[w], walk_set_q} >= walk_first_q)
                   && ({walk_tag_q[w], walk_set_q} <= walk_last_q);
    end
  end

  // The compare result is registered before it reaches the 256 rows of valid bits
  logic       walk_clear_q;
  logic [1:0] walk_clear_ways_q;
  logic [7:0] walk_clear_set_q;

  always_ff @(posedge clk) begin
    walk_clear_ways_q <= walk_match;
    walk_clear_set_q <= walk_set_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_clear_q <= 1'b0;
    end else begin
      walk_clear_q <= walk_check_q;
    end
  end

  assign any_hit = |way_hit;

  logic [127:0] hit_data;

  assign hit_data = (way_data[0] & {128{way_hit[0]}}) | (way_data[1] & {128{way_hit[1]}});

  // Results
  // The first line gives the segment's first page from its half and the next page from its
  // upper half. A second line read replaces the next page with its lower half.

  logic half1_q;
  logic half2_q;
  logic first_clk;
  logic second_clk;
  logic next_clk;

  always_ff @(posedge clk) begin
    half1_q <= lookup_half;
    half2_q <= half1_q;
  end

  tpe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((op2_q == ACCESS_FIRST) || (op2_q == ACCESS_SECOND)),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  tpe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (op2_q == ACCESS_FIRST),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  tpe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (op2_q == ACCESS_SECOND),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_hit <= any_hit;
    first_page <= half2_q ? hit_data[127:64] : hit_data[63:0];
  end

  always_ff @(posedge next_clk) begin
    next_page <= (op2_q == ACCESS_SECOND) ? hit_data[63:0] : hit_data[127:64];
  end

  always_ff @(posedge second_clk) begin
    second_hit <= any_hit;
  end

  // Valid bits
  // A line becomes valid at the edge where its macros write. A whole clear wins over a write
  // landing in the same cycle, because that fill was fetched before the invalidation.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (clear_all) begin
      valid_q <= '0;
    end else begin
      if (walk_clear_q) begin
        valid_q[walk_clear_set_q] <= valid_q[walk_clear_set_q] & ~walk_clear_ways_q;
      end
      if (op1_q == ACCESS_WRITE) begin
        valid_q[macro_addr_q][fill_way_q] <= 1'b1;
      end
    end
  end

  // Fill sequence
  // The victim is an invalid way, else the way under a pointer that toggles at each install
  // into a full set.

  assign fill_finish = ((fill_state_q == FILL_CHECK) && (op2_q == ACCESS_CHECK) && (fill_cancel_q || cancel_now || any_hit))
                    || (op_d == ACCESS_WRITE)
                    || (cancel_now && ((fill_state_q == FILL_READ) || (fill_state_q == FILL_WRITE)))
                    || (cancel_now && fill_accept);

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_line_q <= fill_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state_q <= FILL_IDLE;
      fill_cancel_q <= 1'b0;
      fill_way_q <= 1'b0;
      victim_pointer_q <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_finish;
      if (cancel_now) begin
        fill_cancel_q <= 1'b1;
      end
      case (fill_state_q)
        FILL_IDLE: begin
          fill_cancel_q <= 1'b0;
          if (fill_valid && !cancel_now) begin
            fill_state_q <= FILL_READ;
          end
        end
        FILL_READ: begin
          if (cancel_now) begin
            fill_state_q <= FILL_IDLE;
          end else if (op_d == ACCESS_CHECK) begin
            fill_state_q <= FILL_CHECK;
          end
        end
        FILL_CHECK: begin
          if (op2_q == ACCESS_CHECK) begin
            if (fill_cancel_q || cancel_now || any_hit) begin
              fill_state_q <= FILL_IDLE;
            end else begin
              fill_state_q <= FILL_WRITE;
              fill_way_q <= (&row_valid) ? victim_pointer_q : row_valid[0];
              if (&row_valid) begin
                victim_pointer_q <= !victim_pointer_q;
              end
            end
          end
        end
        default: begin
          if (cancel_now || (op_d == ACCESS_WRITE)) begin
            fill_state_q <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // Range walk
  // A range of fewer than 256 lines visits only its own rows; a longer one visits every row.

  // The range and its span are registered first and the walk starts in the next cycle, so
  // that the row count is taken from flops. The walk is done once its last clear has been made.
  logic [41:0] walk_span;
  logic        walk_all_q;
  logic [7:0]  walk_span_q;
  logic        walk_start_q;
  logic        walk_finish_q;

  assign walk_span = walk_last - walk_first;

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      walk_first_q <= walk_first;
      walk_last_q <= walk_last;
      walk_all_q <= walk_span >= 42'd255;
      walk_span_q <= walk_span[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start_q <= 1'b0;
      walk_active_q <= 1'b0;
      walk_row_q <= 8'd0;
      walk_left_q <= 9'd0;
      walk_compares_q <= 9'd0;
      walk_finish_q <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      walk_start_q <= walk_valid;
      walk_finish_q <= 1'b0;
      walk_done <= walk_finish_q;
      if (walk_start_q) begin
        walk_active_q <= 1'b1;
        if (walk_all_q) begin
          walk_row_q <= 8'd0;
          walk_left_q <= 9'd256;
          walk_compares_q <= 9'd256;
        end else begin
          walk_row_q <= walk_first_q[7:0];
          walk_left_q <= {1'b0, walk_span_q} + 9'd1;
          walk_compares_q <= {1'b0, walk_span_q} + 9'd1;
        end
      end else if (walk_active_q) begin
        if (walk_issue) begin
          walk_row_q <= walk_row_q + 8'd1;
          walk_left_q <= walk_left_q - 9'd1;
        end
        if (walk_check_q) begin
          walk_compares_q <= walk_compares_q - 9'd1;
          if (walk_compares_q == 9'd1) begin
            walk_active_q <= 1'b0;
            walk_finish_q <= 1'b1;
          end
        end
      end
    end
  end

  // Starvation flag: a fill or walk that has waited 8 cycles asks intake for a gap

  logic [2:0] wait_count_q;
  logic       background_waiting;

  assign background_waiting = ((fill_state_q == FILL_READ) || write_pending || (walk_active_q && (walk_left_q != 9'd0)))
                           && (lookup_valid || second_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= 3'd0;
      starving <= 1'b0;
    end else begin
      if (background_waiting) begin
        if (wait_count_q != 3'd7) begin
          wait_count_q <= wait_count_q + 3'd1;
        end
      end else begin
        wait_count_q <= 3'd0;
      end
      starving <= background_waiting && (wait_count_q == 3'd7);
    end
  end

endmodule
