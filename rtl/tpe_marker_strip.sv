// Removal of one run of marker bytes from a beat
module tpe_marker_strip (
  input  logic [255:0] raw,
  input  logic [31:0]  ahead,    // byte k lies ahead of the marker run
  input  logic [4:0]   run,      // one-hot length of the run, 0 to 4 bytes
  output logic [255:0] stripped
);

  logic [287:0] padded;

  assign padded = {32'd0, raw};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (ahead[k]) begin
        stripped[8*k +: 8] = raw[8*k +: 8];
      end else begin
        stripped[8*k +: 8] = ({8{run[0]}} & padded[8*k +: 8])
                           | ({8{run[1]}} & padded[8*(k+1) +: 8])
                           | ({8{run[2]}} & padded[8*(k+2) +: 8])
                           | ({8{run[3]}} & padded[8*(k+3) +: 8])
                           | ({8{run[4]}} & padded[8*(k+4) +: 8]);
      end
    end
  end

endmodule
