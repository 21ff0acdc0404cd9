// Clock controller gate without a test enable.
module pdw_controller_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clk)
  );

endmodule
