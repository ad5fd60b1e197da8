// Split-header table: DDP headers cut by a TCP segment end, held by connection
module tpe_split_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // search by connection
  input  logic [9:0]   find_conn,
  output logic         find_hit,
  output logic [2:0]   find_index,
  output logic [4:0]   find_count,
  // entry contents
  input  logic [2:0]   read_index,
  output logic [151:0] read_bytes,
  // release of an entry and insertion of a new one, with early supersets of both
  input  logic         release_valid,
  input  logic [2:0]   release_index,
  input  logic [7:0]   release_possible,
  input  logic         insert_valid,
  input  logic         insert_possible,
  input  logic [9:0]   insert_conn,
  input  logic [4:0]   insert_count,
  input  logic [151:0] insert_bytes,
  output logic [2:0]   insert_index,
  // register-window write of a connection
  input  logic         clear_valid,
  input  logic [9:0]   clear_conn,
  output logic         full
);

  logic [7:0]        used;
  logic [7:0][9:0]   owner;
  logic [7:0][4:0]   count;
  logic [7:0][151:0] bytes;
  logic [7:0]        match;
  logic [7:0]        open;
  logic [7:0]        load;

  always_comb begin
    find_hit = 1'b0;
    find_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      match[i] = used[i] && owner[i] == find_conn;
      if (match[i]) begin
        find_hit = 1'b1;
        find_index = 3'(i);
      end
    end
  end

  assign find_count = count[find_index];
  assign read_bytes = bytes[read_index];
  assign full = &used;

  // Lowest entry that is free, or freed in this cycle
  always_comb begin
    open = ~used;
    if (release_valid) begin
      open[release_index] = 1'b1;
    end
    insert_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (open[i]) begin
        insert_index = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      load[i] = insert_valid && insert_index == 3'(i);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clock;

    // Early enable: an insert can only take an entry that is free or being released, and the
    // exact load is selected on the data side
    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_possible && (!used[i] || release_possible[i])),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [9:0]   owner_q;
    logic [4:0]   count_q;
    logic [151:0] bytes_q;

    always_ff @(posedge entry_clock) begin
      if (load[i]) begin
        owner_q <= insert_conn;
        count_q <= insert_count;
        bytes_q <= insert_bytes;
      end
    end

    assign owner[i] = owner_q;
    assign count[i] = count_q;
    assign bytes[i] = bytes_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[i] <= 1'b0;
      end else if (load[i]) begin
        used[i] <= 1'b1;
      end else if (release_valid && release_index == 3'(i)) begin
        used[i] <= 1'b0;
      end else if (clear_valid && owner[i] == clear_conn) begin
        used[i] <= 1'b0;
      end
    end
  end

endmodule
