// Event counters of the core domain, 32 bits each, cleared by rst_n and wrapping
module tpe_regs_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [10:0]       count,
  output logic [10:0][31:0] counters
);

  for (genvar i = 0; i < 11; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    // The gate opens during reset too, since the clear is synchronous
    tpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (count[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counters[i] = value;
  end

endmodule
