// Physical-only ASAP7 cells of the flow's flavours (L and SL): taps, fill and
// decap, without logic. The flow fills each row with the flavour of its cells.
module TAPCELL_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule
