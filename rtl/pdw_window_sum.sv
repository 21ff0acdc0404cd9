// Sum of the sixteen samples ending at each lane, four cycles after the samples.
module pdw_window_sum #(
  parameter int WIDTH = 16,
  parameter bit SIGNED = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][WIDTH-1:0] sample,
  output logic [3:0][WIDTH+3:0] window,         // ending at lane k
  output logic [3:0][WIDTH+3:0] window_before   // ending just before lane k
);

  logic [3:0][WIDTH+1:0] quad;
  logic [3:0][WIDTH+1:0] last_quad;
  logic [3:0][WIDTH+2:0] half;
  logic [3:0][WIDTH+2:0] last_half;
  logic [3:0][WIDTH+2:0] older_half;
  logic [WIDTH+3:0]      last_window;           // lane 3 of the previous cycle
  logic [3:0][WIDTH+2:0] half_next;
  logic [3:0][WIDTH+3:0] window_next;

  function automatic logic [WIDTH+2:0] extend_quad(input logic [WIDTH+1:0] value);
    extend_quad = {SIGNED & value[WIDTH+1], value};
  endfunction

  function automatic logic [WIDTH+3:0] extend_half(input logic [WIDTH+2:0] value);
    extend_half = {SIGNED & value[WIDTH+2], value};
  endfunction

  pdw_lane_sum4 #(
    .WIDTH  (WIDTH),
    .SIGNED (SIGNED)
  ) u_lane_sum (
    .clk    (clk),
    .rst_n  (rst_n),
    .sample (sample),
    .sum    (quad)
  );

  // EIGHT-SAMPLE SUMS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      half_next[lane] = extend_quad(quad[lane]) + extend_quad(last_quad[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_quad <= '0;
      half <= '0;
    end else begin
      last_quad <= quad;
      half <= half_next;
    end
  end

  // SIXTEEN-SAMPLE SUMS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window_next[lane] = extend_half(half[lane]) + extend_half(older_half[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_half <= '0;
      older_half <= '0;
      window <= '0;
      last_window <= '0;
    end else begin
      last_half <= half;
      older_half <= last_half;
      window <= window_next;
      last_window <= window[3];
    end
  end

  assign window_before[0] = last_window;
  assign window_before[1] = window[0];
  assign window_before[2] = window[1];
  assign window_before[3] = window[2];

endmodule
