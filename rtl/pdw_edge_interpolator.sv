// Leading and trailing edge times to 1/32 sample from the threshold crossings.
module pdw_edge_interpolator (
  input  logic             clk,
  input  logic             rst_n,

  // Stage 4
  input  logic [3:0][15:0] smooth,
  input  logic [15:0]      smooth_before,    // lane 3 of the previous cycle
  input  logic [15:0]      high_threshold,
  input  logic [15:0]      low_threshold,
  input  logic             lead,
  input  logic [1:0]       lead_lane,
  input  logic [1:0]       trail_lane,

  // Stage 10
  input  logic [39:0]      cycle_base,       // time of lane 0 less one sample
  input  logic [39:7]      base_upper_next,  // cycle_base[39:7] + 1
  output logic             lead_ready,       // leading edge of this cycle, time on lead_time_next
  output logic [1:0]       lead_ready_lane,
  output logic [39:0]      lead_time_next,

  // Stage 11
  output logic [39:0]      lead_time,        // held until the next leading edge
  output logic [39:0]      trail_time        // candidate of this cycle
);

  localparam int DIVIDER_STAGES = 5;

  logic [15:0]      lead_before;
  logic [15:0]      lead_at;
  logic [15:0]      trail_before;
  logic [15:0]      trail_at;
  logic [16:0]      lead_numerator;
  logic [16:0]      lead_denominator;
  logic [16:0]      trail_numerator;
  logic [16:0]      trail_denominator;
  logic             lead_zero;
  logic             lead_full;
  logic             trail_zero;
  logic             trail_full;

  logic             lead_valid_5;
  logic [1:0]       lead_lane_5;
  logic [15:0]      lead_numerator_5;
  logic [15:0]      lead_denominator_5;
  logic             lead_zero_5;
  logic             lead_full_5;
  logic [1:0]       trail_lane_5;
  logic [15:0]      trail_numerator_5;
  logic [15:0]      trail_denominator_5;
  logic             trail_zero_5;
  logic             trail_full_5;

  logic [DIVIDER_STAGES-1:0]      lead_valid_delay;
  logic [DIVIDER_STAGES-1:0][1:0] lead_lane_delay;
  logic [DIVIDER_STAGES-1:0][1:0] lead_clamp_delay;
  logic [DIVIDER_STAGES-1:0][1:0] trail_lane_delay;
  logic [DIVIDER_STAGES-1:0][1:0] trail_clamp_delay;
  logic [4:0]       lead_quotient;
  logic [4:0]       trail_quotient;
  logic [4:0]       lead_fraction;
  logic [4:0]       trail_fraction;
  logic [7:0]       lead_low;
  logic [7:0]       trail_low;
  logic [39:0]      trail_time_next;

  // CROSSING SAMPLES
  assign lead_before = (lead_lane == 2'd0) ? smooth_before : smooth[lead_lane - 2'd1];
  assign lead_at = smooth[lead_lane];
  assign trail_before = (trail_lane == 2'd0) ? smooth_before : smooth[trail_lane - 2'd1];
  assign trail_at = smooth[trail_lane];

  // NUMERATOR, DENOMINATOR AND CLAMPS
  assign lead_numerator = {1'b0, high_threshold} - {1'b0, lead_before};
  assign lead_denominator = {1'b0, lead_at} - {1'b0, lead_before};
  assign lead_zero = lead_numerator[16] | (lead_numerator == 17'd0);
  assign lead_full = lead_at <= high_threshold;

  assign trail_numerator = {1'b0, trail_before} - {1'b0, low_threshold};
  assign trail_denominator = {1'b0, trail_before} - {1'b0, trail_at};
  assign trail_zero = trail_numerator[16] | (trail_numerator == 17'd0);
  assign trail_full = trail_at >= low_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid_5 <= 1'b0;
      lead_lane_5 <= '0;
      lead_numerator_5 <= '0;
      lead_denominator_5 <= '0;
      lead_zero_5 <= 1'b0;
      lead_full_5 <= 1'b0;
      trail_lane_5 <= '0;
      trail_numerator_5 <= '0;
      trail_denominator_5 <= '0;
      trail_zero_5 <= 1'b0;
      trail_full_5 <= 1'b0;
    end else begin
      lead_valid_5 <= lead;
      lead_lane_5 <= lead_lane;
      lead_numerator_5 <= lead_numerator[15:0];
      lead_denominator_5 <= lead_denominator[15:0];
      lead_zero_5 <= lead_zero;
      lead_full_5 <= lead_full;
      trail_lane_5 <= trail_lane;
      trail_numerator_5 <= trail_numerator[15:0];
      trail_denominator_5 <= trail_denominator[15:0];
      trail_zero_5 <= trail_zero;
      trail_full_5 <= trail_full;
    end
  end

  // DIVIDERS
  pdw_divider #(
    .WIDTH       (16),
    .BITS        (5)
  ) u_lead_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator   (lead_numerator_5),
    .denominator (lead_denominator_5),
    .quotient    (lead_quotient)
  );

  pdw_divider #(
    .WIDTH       (16),
    .BITS        (5)
  ) u_trail_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator   (trail_numerator_5),
    .denominator (trail_denominator_5),
    .quotient    (trail_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid_delay <= '0;
      lead_lane_delay <= '0;
      lead_clamp_delay <= '0;
      trail_lane_delay <= '0;
      trail_clamp_delay <= '0;
    end else begin
      lead_valid_delay <= {lead_valid_delay[DIVIDER_STAGES-2:0], lead_valid_5};
      lead_lane_delay <= {lead_lane_delay[DIVIDER_STAGES-2:0], lead_lane_5};
      lead_clamp_delay <= {lead_clamp_delay[DIVIDER_STAGES-2:0], {lead_zero_5, lead_full_5}};
      trail_lane_delay <= {trail_lane_delay[DIVIDER_STAGES-2:0], trail_lane_5};
      trail_clamp_delay <= {trail_clamp_delay[DIVIDER_STAGES-2:0], {trail_zero_5, trail_full_5}};
    end
  end

  // EDGE TIMES
  // The base is the time of the sample before lane 0, so the edge lies {lane, f} above it. The carry out
  // of the low seven bits picks the upper bits or their increment, to keep a 40-bit carry chain out of the stage.
  assign lead_fraction = lead_clamp_delay[DIVIDER_STAGES-1][1] ? 5'd0 :
                         lead_clamp_delay[DIVIDER_STAGES-1][0] ? 5'd31 : lead_quotient;
  assign trail_fraction = trail_clamp_delay[DIVIDER_STAGES-1][1] ? 5'd0 :
                          trail_clamp_delay[DIVIDER_STAGES-1][0] ? 5'd31 : trail_quotient;
  assign lead_low = {1'b0, cycle_base[6:0]} + {1'b0, lead_lane_delay[DIVIDER_STAGES-1], lead_fraction};
  assign trail_low = {1'b0, cycle_base[6:0]} + {1'b0, trail_lane_delay[DIVIDER_STAGES-1], trail_fraction};
  assign lead_time_next = {lead_low[7] ? base_upper_next : cycle_base[39:7], lead_low[6:0]};
  assign trail_time_next = {trail_low[7] ? base_upper_next : cycle_base[39:7], trail_low[6:0]};

  assign lead_ready = lead_valid_delay[DIVIDER_STAGES-1];
  assign lead_ready_lane = lead_lane_delay[DIVIDER_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_time <= '0;
      trail_time <= '0;
    end else begin
      if (lead_ready) begin
        lead_time <= lead_time_next;
      end
      trail_time <= trail_time_next;
    end
  end

endmodule
