// Phase-step and magnitude sums over the leading and trailing windows, giving mean magnitude, frequency and chirp.
module pdw_frequency_unit (
  input  logic             clk,
  input  logic             rst_n,

  // Stage 0
  input  logic [3:0][15:0] phase,

  // Stage 3
  input  logic [3:0][15:0] smooth,

  // Stage 6, for the cycle that holds the trailing sample
  input  logic             close_forced,
  input  logic [1:0]       close_lane,

  // Stage 10, for the cycle of the leading edge
  input  logic             lead,
  input  logic [1:0]       lead_lane,

  // Stage 12 results
  input  logic             short_pulse,
  output logic [15:0]      mean,
  output logic [15:0]      frequency,
  output logic [15:0]      chirp
);

  localparam int CARRY_STAGES = 5;

  // Phase steps
  logic [3:0][15:0] phase_1;
  logic [15:0]      last_phase;               // lane 3 of the previous cycle
  logic [3:0][15:0] step;

  // Window sums
  logic [3:0][19:0] step_window;             // stage 6
  logic [3:0][19:0] step_window_before;
  logic [3:0][19:0] smooth_window;           // stage 7
  logic [3:0][19:0] smooth_window_before;

  // Trailing window
  logic             close_forced_7;
  logic [1:0]       close_lane_7;
  logic [CARRY_STAGES-1:0][19:0] trail_step;         // stages 7 to 11
  logic [CARRY_STAGES-1:0][19:0] trail_smooth;       // stages 8 to 12
  logic [19:0]      trail_step_12;

  // Leading window
  logic             lead_11;
  logic [1:0]       lead_lane_11;
  logic [19:0]      lead_step;               // from stage 11
  logic [19:0]      lead_smooth;             // from stage 12

  // Results
  logic [20:0]      smooth_total;
  logic [20:0]      step_total;
  logic [20:0]      step_change;

  // PHASE STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_1 <= '0;
      last_phase <= '0;
      step <= '0;
    end else begin
      phase_1 <= phase;
      last_phase <= phase_1[3];
      step[0] <= phase_1[0] - last_phase;
      for (int lane = 1; lane < 4; lane++) begin
        step[lane] <= phase_1[lane] - phase_1[lane-1];
      end
    end
  end

  // WINDOW SUMS
  pdw_window_sum #(
    .WIDTH         (16),
    .SIGNED        (1'b1)
  ) u_step_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (step),
    .window        (step_window),
    .window_before (step_window_before)
  );

  pdw_window_sum #(
    .WIDTH         (16),
    .SIGNED        (1'b0)
  ) u_smooth_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (smooth),
    .window        (smooth_window),
    .window_before (smooth_window_before)
  );

  // TRAILING WINDOW
  // A forced close takes the sixteen samples ending with lane 3 of the closing cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_forced_7 <= 1'b0;
      close_lane_7 <= '0;
      trail_step <= '0;
      trail_smooth <= '0;
      trail_step_12 <= '0;
    end else begin
      close_forced_7 <= close_forced;
      close_lane_7 <= close_lane;
      trail_step[0] <= close_forced ? step_window[3] : step_window_before[close_lane];
      trail_smooth[0] <= close_forced_7 ? smooth_window[3] : smooth_window_before[close_lane_7];
      for (int stage = 1; stage < CARRY_STAGES; stage++) begin
        trail_step[stage] <= trail_step[stage-1];
        trail_smooth[stage] <= trail_smooth[stage-1];
      end
      trail_step_12 <= trail_step[CARRY_STAGES-1];
    end
  end

  // LEADING WINDOW
  // Four cycles after the leading edge the window that starts at its rise sample is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_11 <= 1'b0;
      lead_lane_11 <= '0;
      lead_step <= '0;
      lead_smooth <= '0;
    end else begin
      lead_11 <= lead;
      lead_lane_11 <= lead_lane;
      if (lead) begin
        lead_step <= step_window_before[lead_lane];
      end
      if (lead_11) begin
        lead_smooth <= smooth_window_before[lead_lane_11];
      end
    end
  end

  // MEAN, FREQUENCY AND CHIRP
  // A short pulse uses the leading window twice, which halves to the window itself and gives no
  // chirp. The sums are formed for the trailing window alone and the short case is selected last,
  // to keep the select out of the carry chains.
  assign smooth_total = {1'b0, lead_smooth} + {1'b0, trail_smooth[CARRY_STAGES-1]};
  assign step_total = {lead_step[19], lead_step} + {trail_step_12[19], trail_step_12};
  assign step_change = {trail_step_12[19], trail_step_12} - {lead_step[19], lead_step};

  assign mean = short_pulse ? lead_smooth[19:4] : smooth_total[20:5];
  assign frequency = short_pulse ? lead_step[19:4] : step_total[20:5];
  assign chirp = short_pulse ? 16'h0000 :
                 (step_change[20] == step_change[19]) ? step_change[19:4] :
                 step_change[20] ? 16'h8000 : 16'h7FFF;

endmodule
