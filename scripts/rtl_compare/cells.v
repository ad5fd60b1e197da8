// Functional models of the two sequential kit cells that synthesis uses
module DFFHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;

endmodule

// The clock gate stays a black box in both designs, and its pins are compared
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
