// Reset synchronizer: asserted at once, released at the second clock edge
module bcr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  bcr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan takes the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
