// On-chip clock controller for one fast domain.
module pdw_clock_controller (
  input  logic clk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  input  logic fire,
  output logic clk_root
);

  logic       fire_synchronized;
  logic       fire_previous;
  logic       capture_start;
  logic [1:0] window;
  logic       gate_enable;
  logic       gated_clk;
  logic       select_tck;

  // PULSE GENERATOR
  // Held in reset by test_mode, so it can never close the gate in functional mode.
  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_fire (
    .clk      (clk),
    .rst_n    (test_mode),
    .data_in  (fire),
    .data_out (fire_synchronized)
  );

  assign capture_start = fire_synchronized & ~fire_previous & ~scan_en;

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      fire_previous <= 1'b0;
      window <= 2'b00;
    end else begin
      fire_previous <= fire_synchronized;
      if (capture_start) begin
        window <= 2'b11;
      end else begin
        window <= {1'b0, window[1]};
      end
    end
  end

  // GATE AND MUX
  assign gate_enable = ~test_mode | window[0];
  assign select_tck = test_mode & scan_en;

  pdw_controller_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .gated_clk (gated_clk)
  );

  pdw_clock_mux u_mux (
    .clk_0   (gated_clk),
    .clk_1   (tck),
    .select  (select_tck),
    .clk_out (clk_root)
  );

endmodule
