// Pipelined restoring divider for a numerator below the denominator, one quotient bit per stage.
module pdw_divider #(
  parameter int WIDTH = 16,
  parameter int BITS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-1:0] denominator,
  output logic [BITS-1:0]  quotient       // floor(2^BITS numerator / denominator), BITS cycles later
);

  logic [BITS-2:0][WIDTH-1:0] remainder;   // leaving each stage but the last
  logic [BITS-2:0][WIDTH-1:0] divisor;
  logic [BITS-1:0][BITS-1:0]  partial;

  for (genvar stage = 0; stage < BITS; stage++) begin : g_stage
    logic [WIDTH-1:0] remainder_in;
    logic [WIDTH-1:0] divisor_in;
    logic [BITS-1:0]  partial_in;
    logic [WIDTH:0]   doubled;
    logic [WIDTH+1:0] difference;
    logic             quotient_bit;

    if (stage == 0) begin : g_first
      assign remainder_in = numerator;
      assign divisor_in = denominator;
      assign partial_in = '0;
    end else begin : g_next
      assign remainder_in = remainder[stage-1];
      assign divisor_in = divisor[stage-1];
      assign partial_in = partial[stage-1];
    end

    // TRIAL SUBTRACTION
    assign doubled = {remainder_in, 1'b0};
    assign difference = {1'b0, doubled} - {2'b00, divisor_in};
    assign quotient_bit = ~difference[WIDTH+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial[stage] <= '0;
      end else begin
        partial[stage] <= {partial_in[BITS-2:0], quotient_bit};
      end
    end

    if (stage < BITS - 1) begin : g_carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder[stage] <= '0;
          divisor[stage] <= '0;
        end else begin
          remainder[stage] <= quotient_bit ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
          divisor[stage] <= divisor_in;
        end
      end
    end
  end

  assign quotient = partial[BITS-1];

endmodule
