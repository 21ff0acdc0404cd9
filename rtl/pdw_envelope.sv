// Envelope smoothing, noise floor, hysteresis chain and pulse state machine.
module pdw_envelope (
  input  logic             clk,
  input  logic             rst_n,

  // Stage 0
  input  logic [3:0][15:0] magnitude,

  // Configuration
  input  logic             enable,
  input  logic             floor_hold,
  input  logic [3:0]       floor_shift,
  input  logic [15:0]      high_offset,
  input  logic [15:0]      low_offset,
  input  logic             floor_load,
  input  logic [23:0]      floor_load_value,
  output logic [23:0]      floor_level,

  // Stage 3
  output logic [3:0][15:0] smooth_early,

  // Stage 4
  output logic [3:0][15:0] smooth,
  output logic [15:0]      smooth_before,      // lane 3 of the previous cycle
  output logic [15:0]      high_threshold,
  output logic [15:0]      low_threshold,
  output logic             lead,
  output logic [1:0]       lead_lane,
  output logic [1:0]       trail_lane,
  output logic             pulse_open,

  // Stage 5
  output logic             pulse_active,       // ACTIVE and not saturated

  // Stage 6, for the cycle that holds the trailing sample
  output logic             close,              // a descriptor is due
  output logic             close_forced,
  output logic             short_pulse,
  output logic [1:0]       close_lane,
  output logic [15:0]      peak                // running peak of the open pulse
);

  localparam logic [12:0] LAST_OPEN_CYCLE = 13'd8191;

  // Stage 2
  logic [3:0][17:0] magnitude_sum;
  logic [3:0][15:0] smooth_2;

  // Stage 3
  logic [15:0]      high_threshold_3;
  logic [15:0]      low_threshold_3;
  logic [3:0]       above_high;
  logic [3:0]       above_low;
  logic [15:0]      minimum;
  logic [3:0]       below;                   // lane holds the cycle minimum
  logic [15:0]      minimum_next;

  // Floor and thresholds
  logic [23:0]      floor_value;
  logic [23:0]      floor_target;
  logic [14:0]      fraction_mask;
  logic             fraction_borrow;
  logic [23:0]      floor_down;
  logic [23:0]      target_down;
  logic [23:0]      floor_sum;
  logic [23:0]      floor_carry;
  logic [8:0]       floor_low;
  logic [8:0]       floor_middle;
  logic [8:0]       floor_middle_carry;
  logic [7:0]       floor_high;
  logic [7:0]       floor_high_carry;
  logic             middle_carry;
  logic [23:0]      floor_next;
  logic [16:0]      high_sum;
  logic [16:0]      low_sum;
  logic [15:0]      high_register;
  logic [15:0]      low_register;

  // Stage 4
  logic             active;                    // ACTIVE, which is also the level of lane 3
  logic             hold;                      // HOLD
  logic [4:0]       chain;
  logic [3:0]       level;
  logic [3:0]       rise;
  logic [3:0]       fall;
  logic [1:0]       first_rise;
  logic [1:0]       last_fall;
  logic [3:0]       level_4;
  logic             close_4;

  // Stage 5
  logic [12:0]      age;                       // cycles since the leading edge
  logic [12:0]      age_next;
  logic             saturated;
  logic             forced;
  logic             forced_next;
  logic             short_next;
  logic [1:0]       open_lane;
  logic [1:0]       span_lane;
  logic [4:0]       span;
  logic             lead_5;
  logic             short_5;
  logic [1:0]       trail_lane_5;
  logic [15:0]      cycle_peak;
  logic [3:0][15:0] level_smooth;
  logic [15:0]      peak_low;
  logic [15:0]      peak_high;
  logic [15:0]      peak_next;

  // SMOOTHING
  pdw_lane_sum4 #(
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_smoothing (
    .clk    (clk),
    .rst_n  (rst_n),
    .sample (magnitude),
    .sum    (magnitude_sum)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      smooth_2[lane] = 16'(magnitude_sum[lane] >> 2);
    end
  end

  // COMPARES AND CYCLE MINIMUM
  // All six lane compares run side by side and pick the minimum in one select, to keep two compare
  // levels out of the stage.
  assign below[0] = (smooth_2[0] <= smooth_2[1]) & (smooth_2[0] <= smooth_2[2]) & (smooth_2[0] <= smooth_2[3]);
  assign below[1] = (smooth_2[1] < smooth_2[0]) & (smooth_2[1] <= smooth_2[2]) & (smooth_2[1] <= smooth_2[3]);
  assign below[2] = (smooth_2[2] < smooth_2[0]) & (smooth_2[2] < smooth_2[1]) & (smooth_2[2] <= smooth_2[3]);
  assign below[3] = ~below[0] & ~below[1] & ~below[2];

  always_comb begin
    minimum_next = 16'h0000;
    for (int lane = 0; lane < 4; lane++) begin
      minimum_next = minimum_next | (below[lane] ? smooth_2[lane] : 16'h0000);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_early <= '0;
      above_high <= '0;
      above_low <= '0;
      minimum <= '0;
      high_threshold_3 <= '0;
      low_threshold_3 <= '0;
    end else begin
      smooth_early <= smooth_2;
      for (int lane = 0; lane < 4; lane++) begin
        above_high[lane] <= enable & (smooth_2[lane] > high_register);
        above_low[lane] <= enable & (smooth_2[lane] > low_register);
      end
      minimum <= minimum_next;
      high_threshold_3 <= high_register;
      low_threshold_3 <= low_register;
    end
  end

  // NOISE FLOOR
  // The floor register, the threshold register and the compare register put three cycles between a
  // floor value and the cycle compared against it, which is part of the function.
  // The update F + ((Q - F) >>> s) is formed as F - (F >> s) + (Q >> s) - b, where b is the borrow
  // between the bits that both shifts drop. A carry-save row folds the three words, and the final
  // addition is a carry select over three bytes, so the loop holds one short carry chain instead of
  // a subtraction, a shift and an addition in series.
  assign floor_target = {minimum, 8'h00};
  assign fraction_mask = ~(15'h7FFF << floor_shift);
  assign fraction_borrow = (floor_target[14:0] & fraction_mask) < (floor_value[14:0] & fraction_mask);
  assign floor_down = ~(floor_value >> floor_shift);
  assign target_down = floor_target >> floor_shift;
  assign floor_sum = floor_value ^ floor_down ^ target_down;
  assign floor_carry = {(floor_value[22:0] & floor_down[22:0]) | (floor_value[22:0] & target_down[22:0]) |
                        (floor_down[22:0] & target_down[22:0]), ~fraction_borrow};
  assign floor_low = {1'b0, floor_sum[7:0]} + {1'b0, floor_carry[7:0]};
  assign floor_middle = {1'b0, floor_sum[15:8]} + {1'b0, floor_carry[15:8]};
  assign floor_middle_carry = {1'b0, floor_sum[15:8]} + {1'b0, floor_carry[15:8]} + 9'd1;
  assign floor_high = floor_sum[23:16] + floor_carry[23:16];
  assign floor_high_carry = floor_sum[23:16] + floor_carry[23:16] + 8'd1;
  assign middle_carry = floor_low[8] ? floor_middle_carry[8] : floor_middle[8];
  assign floor_next = {middle_carry ? floor_high_carry : floor_high,
                       floor_low[8] ? floor_middle_carry[7:0] : floor_middle[7:0], floor_low[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_value <= '0;
    end else if (floor_load) begin
      floor_value <= floor_load_value;
    end else if (!active && !hold && enable && !floor_hold) begin
      floor_value <= floor_next;
    end
  end

  assign floor_level = floor_value;

  // THRESHOLDS
  assign high_sum = {1'b0, floor_value[23:8]} + {1'b0, high_offset};
  assign low_sum = {1'b0, floor_value[23:8]} + {1'b0, low_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_register <= '0;
      low_register <= '0;
    end else begin
      high_register <= high_sum[16] ? 16'hFFFF : high_sum[15:0];
      low_register <= low_sum[16] ? 16'hFFFF : low_sum[15:0];
    end
  end

  // HYSTERESIS CHAIN
  // Lane 3 of the previous cycle is high exactly when the state is ACTIVE, so the state bit starts the chain.
  assign chain[0] = active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_chain
    assign chain[lane+1] = chain[lane] ? above_low[lane] : above_high[lane];
    assign level[lane] = chain[lane+1];
    assign rise[lane] = ~chain[lane] & chain[lane+1];
    assign fall[lane] = chain[lane] & ~chain[lane+1];
  end

  assign first_rise = rise[0] ? 2'd0 :
                      rise[1] ? 2'd1 :
                      rise[2] ? 2'd2 : 2'd3;
  assign last_fall = fall[3] ? 2'd3 :
                     fall[2] ? 2'd2 :
                     fall[1] ? 2'd1 : 2'd0;

  // PULSE STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      hold <= 1'b0;
      level_4 <= '0;
      lead <= 1'b0;
      lead_lane <= '0;
      trail_lane <= '0;
      close_4 <= 1'b0;
    end else begin
      active <= level[3];
      hold <= ~level[3] & (active | (|level));
      level_4 <= level;
      lead <= ~active & ~hold & (|rise);
      lead_lane <= first_rise;
      trail_lane <= last_fall;
      close_4 <= hold & ~(|level);
    end
  end

  assign pulse_open = active | hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
      smooth_before <= '0;
      high_threshold <= '0;
      low_threshold <= '0;
    end else begin
      smooth <= smooth_early;
      smooth_before <= smooth[3];
      high_threshold <= high_threshold_3;
      low_threshold <= low_threshold_3;
    end
  end

  // FORCED CLOSE AND SATURATION
  assign age_next = lead ? 13'd0 : age + 13'd1;
  assign forced_next = ~saturated & pulse_open & (age_next == LAST_OPEN_CYCLE);

  // SHORT PULSE
  // Only spans of up to four cycles can be short, so the low bits of the age give n_T - n_L.
  assign open_lane = lead ? lead_lane : span_lane;
  assign span = {age_next[2:0], trail_lane} - {3'b000, open_lane};
  assign short_next = (age_next < 13'd5) & (span < 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      saturated <= 1'b0;
      forced <= 1'b0;
      span_lane <= '0;
      lead_5 <= 1'b0;
      short_5 <= 1'b0;
      trail_lane_5 <= '0;
      pulse_active <= 1'b0;
    end else begin
      age <= age_next;
      saturated <= pulse_open & (saturated | forced_next);
      forced <= forced_next;
      if (lead) begin
        span_lane <= lead_lane;
      end
      lead_5 <= lead;
      short_5 <= short_next;
      trail_lane_5 <= trail_lane;
      pulse_active <= active & ~saturated & ~forced_next;
    end
  end

  // A normal close is seen one cycle after its trailing sample and a forced close in the closing
  // cycle itself, so the forced one is delayed here to line both up on the trailing cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
      close_forced <= 1'b0;
      short_pulse <= 1'b0;
      close_lane <= '0;
    end else begin
      close <= (close_4 & ~saturated) | forced;
      close_forced <= forced;
      short_pulse <= short_5 & ~forced;
      close_lane <= trail_lane_5;
    end
  end

  // PEAK
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level_smooth[lane] = level_4[lane] ? smooth[lane] : 16'h0000;
    end
  end

  assign peak_low = (level_smooth[1] > level_smooth[0]) ? level_smooth[1] : level_smooth[0];
  assign peak_high = (level_smooth[3] > level_smooth[2]) ? level_smooth[3] : level_smooth[2];
  assign peak_next = (peak_high > peak_low) ? peak_high : peak_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_peak <= '0;
      peak <= '0;
    end else begin
      cycle_peak <= peak_next;
      if (lead_5) begin
        peak <= cycle_peak;
      end else if (cycle_peak > peak) begin
        peak <= cycle_peak;
      end
    end
  end

endmodule
