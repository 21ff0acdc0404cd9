// Sum of the four samples ending at each lane, two cycles after the samples.
module pdw_lane_sum4 #(
  parameter int WIDTH = 16,
  parameter bit SIGNED = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][WIDTH-1:0] sample,
  output logic [3:0][WIDTH+1:0] sum
);

  logic [WIDTH-1:0]     last_sample;       // lane 3 of the previous cycle
  logic [3:0][WIDTH:0]  pair;              // lanes k-1 and k
  logic [WIDTH:0]       last_pair_2;
  logic [WIDTH:0]       last_pair_3;
  logic [3:0][WIDTH:0]  pair_next;
  logic [3:0][WIDTH+1:0] sum_next;

  function automatic logic [WIDTH:0] extend_sample(input logic [WIDTH-1:0] value);
    extend_sample = {SIGNED & value[WIDTH-1], value};
  endfunction

  function automatic logic [WIDTH+1:0] extend_pair(input logic [WIDTH:0] value);
    extend_pair = {SIGNED & value[WIDTH], value};
  endfunction

  // PAIRS
  always_comb begin
    pair_next[0] = extend_sample(last_sample) + extend_sample(sample[0]);
    for (int lane = 1; lane < 4; lane++) begin
      pair_next[lane] = extend_sample(sample[lane-1]) + extend_sample(sample[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= '0;
      pair <= '0;
    end else begin
      last_sample <= sample[3];
      pair <= pair_next;
    end
  end

  // FOUR-SAMPLE SUMS
  always_comb begin
    sum_next[0] = extend_pair(last_pair_2) + extend_pair(pair[0]);
    sum_next[1] = extend_pair(last_pair_3) + extend_pair(pair[1]);
    sum_next[2] = extend_pair(pair[0]) + extend_pair(pair[2]);
    sum_next[3] = extend_pair(pair[1]) + extend_pair(pair[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair_2 <= '0;
      last_pair_3 <= '0;
      sum <= '0;
    end else begin
      last_pair_2 <= pair[2];
      last_pair_3 <= pair[3];
      sum <= sum_next;
    end
  end

endmodule
