// Domain reset with asynchronous assertion and a two-flop synchronized release.
module pdw_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic released;

  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync_reset (
    .clk      (clk),
    .rst_n    (reset_in_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // The tester holds the pin inactive in test mode and the synchronizer stays off the chains.
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
