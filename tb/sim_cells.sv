// Behavioural kit cells for quick local simulation only. The sign-off bench
// builds its own models from the kit's Liberty, so this file is not in
// design.json.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = GATE | SCE;
  end

  assign GCLK = CLK & open_latch;

endmodule
