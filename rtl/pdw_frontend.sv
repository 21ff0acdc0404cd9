// Pulse detection on clk_env, from the sample pins to queue descriptors and the watermark.
module pdw_frontend (
  input  logic         clk,
  input  logic         rst_n,

  // Samples
  input  logic         smp_valid,
  input  logic [127:0] smp_data,

  // Descriptor queue
  output logic         queue_write,
  output logic [127:0] queue_data,
  input  logic         queue_drop,

  // Watermark
  output logic [39:0]  wm_time,
  output logic         wm_open,
  output logic [39:0]  wm_now,

  // Local bus
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic         bus_error,
  output logic [31:0]  bus_read_data
);

  // The time base runs with stage 10 and holds the time of lane 0 less one sample. Its reset value
  // puts time 0 on sample 0 there, eleven edges after the pin register takes cycle 0.
  localparam logic [39:0] BASE_AT_RESET = 40'hFF_FFFF_FA60;
  localparam logic [39:7] UPPER_AT_RESET = BASE_AT_RESET[39:7] + 33'd1;
  localparam logic [19:0] WIDTH_LIMIT = 20'hFFFFF;
  localparam int CARRY_STAGES = 5;

  // Pin register
  logic             pin_valid;
  logic [127:0]     pin_data;
  logic [3:0][15:0] magnitude;
  logic [3:0][15:0] phase;

  // Configuration
  logic             enable;
  logic             floor_hold;
  logic [3:0]       floor_shift;
  logic [15:0]      high_offset;
  logic [15:0]      low_offset;
  logic             floor_load;
  logic [23:0]      floor_load_value;
  logic [23:0]      floor_level;
  logic             time_load;
  logic [39:0]      time_load_base;
  logic [39:7]      time_load_upper;

  // Envelope
  logic [3:0][15:0] smooth_early;
  logic [3:0][15:0] smooth;
  logic [15:0]      smooth_before;
  logic [15:0]      high_threshold;
  logic [15:0]      low_threshold;
  logic             lead;
  logic [1:0]       lead_lane;
  logic [1:0]       trail_lane;
  logic             pulse_open;
  logic             pulse_active;
  logic             close;
  logic             close_forced;
  logic             short_pulse;
  logic [1:0]       close_lane;
  logic [15:0]      peak;

  // Edge times
  logic [39:0]      cycle_base;
  logic [39:7]      base_upper_next;     // cycle_base[39:7] + 1
  logic             upper_carry;         // base_upper_next[22:7] is all ones
  logic             lead_ready;
  logic [1:0]       lead_ready_lane;
  logic [39:0]      lead_time_next;
  logic [39:0]      lead_time;
  logic [39:0]      trail_time;

  // Descriptor pipeline, stages 7 to 11
  logic [CARRY_STAGES-1:0]       close_delay;
  logic [CARRY_STAGES-1:0]       forced_delay;
  logic [CARRY_STAGES-1:0]       short_delay;
  logic [CARRY_STAGES-1:0][15:0] peak_delay;

  // Stage 12
  logic             close_12;
  logic             forced_12;
  logic             short_12;
  logic [15:0]      peak_12;
  logic [20:0]      width_low;
  logic [19:0]      lead_upper_next;
  logic [20:0]      width_low_12;
  logic             upper_same_12;
  logic             upper_next_12;
  logic             width_fits;
  logic [19:0]      width;
  logic [15:0]      mean;
  logic [15:0]      frequency;
  logic [15:0]      chirp;

  // Watermark
  logic [CARRY_STAGES:0] active_delay;        // stages 6 to 11
  logic [39:0]      fifo_head;
  logic             fifo_empty;
  logic             fifo_single;

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= smp_valid;
      pin_data <= smp_data;
    end
  end

  // A cycle without valid samples counts as four samples of magnitude 0 and phase 0.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      magnitude[lane] = pin_valid ? pin_data[32*lane +: 16] : 16'h0000;
      phase[lane] = pin_valid ? pin_data[32*lane+16 +: 16] : 16'h0000;
    end
  end

  // REGISTERS
  pdw_frontend_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_read_data    (bus_read_data),
    .enable           (enable),
    .floor_hold       (floor_hold),
    .floor_shift      (floor_shift),
    .high_offset      (high_offset),
    .low_offset       (low_offset),
    .floor_load       (floor_load),
    .floor_load_value (floor_load_value),
    .time_load        (time_load),
    .time_load_base   (time_load_base),
    .time_load_upper  (time_load_upper),
    .floor_level      (floor_level),
    .pulse_open       (pulse_open),
    .queue_drop       (queue_drop)
  );

  // ENVELOPE
  pdw_envelope u_envelope (
    .clk              (clk),
    .rst_n            (rst_n),
    .magnitude        (magnitude),
    .enable           (enable),
    .floor_hold       (floor_hold),
    .floor_shift      (floor_shift),
    .high_offset      (high_offset),
    .low_offset       (low_offset),
    .floor_load       (floor_load),
    .floor_load_value (floor_load_value),
    .floor_level      (floor_level),
    .smooth_early     (smooth_early),
    .smooth           (smooth),
    .smooth_before    (smooth_before),
    .high_threshold   (high_threshold),
    .low_threshold    (low_threshold),
    .lead             (lead),
    .lead_lane        (lead_lane),
    .trail_lane       (trail_lane),
    .pulse_open       (pulse_open),
    .pulse_active     (pulse_active),
    .close            (close),
    .close_forced     (close_forced),
    .short_pulse      (short_pulse),
    .close_lane       (close_lane),
    .peak             (peak)
  );

  // TIME BASE
  // The increment of the upper bits is kept in its own register, so the counter and the edge times
  // select a stored value instead of waiting for a 33-bit carry. That register counts in two halves,
  // and the carry between them is registered one cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_base <= BASE_AT_RESET;
      base_upper_next <= UPPER_AT_RESET;
      upper_carry <= &UPPER_AT_RESET[22:7];
    end else if (time_load) begin
      cycle_base <= time_load_base;
      base_upper_next <= time_load_upper;
      upper_carry <= &time_load_upper[22:7];
    end else begin
      cycle_base <= {base_upper_next, cycle_base[6:0]};
      base_upper_next[22:7] <= base_upper_next[22:7] + 16'd1;
      base_upper_next[39:23] <= base_upper_next[39:23] + {16'd0, upper_carry};
      upper_carry <= base_upper_next[22:7] == 16'hFFFE;
    end
  end

  // EDGE INTERPOLATOR
  pdw_edge_interpolator u_interpolator (
    .clk              (clk),
    .rst_n            (rst_n),
    .smooth           (smooth),
    .smooth_before    (smooth_before),
    .high_threshold   (high_threshold),
    .low_threshold    (low_threshold),
    .lead             (lead),
    .lead_lane        (lead_lane),
    .trail_lane       (trail_lane),
    .cycle_base       (cycle_base),
    .base_upper_next  (base_upper_next),
    .lead_ready       (lead_ready),
    .lead_ready_lane  (lead_ready_lane),
    .lead_time_next   (lead_time_next),
    .lead_time        (lead_time),
    .trail_time       (trail_time)
  );

  // FREQUENCY UNIT
  pdw_frequency_unit u_frequency (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .smooth           (smooth_early),
    .close_forced     (close_forced),
    .close_lane       (close_lane),
    .lead             (lead_ready),
    .lead_lane        (lead_ready_lane),
    .short_pulse      (short_12),
    .mean             (mean),
    .frequency        (frequency),
    .chirp            (chirp)
  );

  // DESCRIPTOR PIPELINE
  // The peak is taken at stage 7, before the next pulse can restart it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= '0;
      forced_delay <= '0;
      short_delay <= '0;
      peak_delay <= '0;
    end else begin
      close_delay <= {close_delay[CARRY_STAGES-2:0], close};
      forced_delay <= {forced_delay[CARRY_STAGES-2:0], close_forced};
      short_delay <= {short_delay[CARRY_STAGES-2:0], short_pulse};
      peak_delay <= {peak_delay[CARRY_STAGES-2:0], peak};
    end
  end

  // WIDTH
  // The width fits when the upper halves differ by exactly the borrow of the lower ones. Both upper
  // compares are made beside the lower subtraction and the choice is left to the output stage.
  assign width_low = {1'b0, trail_time[19:0]} - {1'b0, lead_time[19:0]};
  assign lead_upper_next = lead_time[39:20] + 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_12 <= 1'b0;
      forced_12 <= 1'b0;
      short_12 <= 1'b0;
      peak_12 <= '0;
      width_low_12 <= '0;
      upper_same_12 <= 1'b0;
      upper_next_12 <= 1'b0;
    end else begin
      close_12 <= close_delay[CARRY_STAGES-1];
      forced_12 <= forced_delay[CARRY_STAGES-1];
      short_12 <= short_delay[CARRY_STAGES-1];
      peak_12 <= peak_delay[CARRY_STAGES-1];
      width_low_12 <= width_low;
      upper_same_12 <= trail_time[39:20] == lead_time[39:20];
      upper_next_12 <= trail_time[39:20] == lead_upper_next;
    end
  end

  // DESCRIPTOR OUTPUT
  assign width_fits = width_low_12[20] ? upper_next_12 : upper_same_12;
  assign width = (forced_12 || !width_fits) ? WIDTH_LIMIT : width_low_12[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_data <= '0;
    end else begin
      queue_write <= close_12;
      queue_data <= {2'b00, width == WIDTH_LIMIT, short_12, chirp, frequency, mean, peak_12, width, lead_time};
    end
  end

  // WATERMARK
  // A leading edge enters the FIFO at stage 11 while the time base moves on to the next cycle, so
  // each bundle is one consistent snapshot. A written pulse leaves the FIFO at its write edge and
  // the bundle shows it one edge later, two cycles after queue_write.
  pdw_pulse_fifo #(
    .DEPTH            (2),
    .WIDTH            (40)
  ) u_pulse_fifo (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (lead_ready),
    .push_data        (lead_time_next),
    .pop              (queue_write),
    .head             (fifo_head),
    .empty            (fifo_empty),
    .single           (fifo_single)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[CARRY_STAGES-1:0], pulse_active};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_time <= '0;
      wm_open <= 1'b0;
      wm_now <= '0;
    end else begin
      wm_time <= fifo_empty ? cycle_base : fifo_head;
      wm_open <= fifo_single & active_delay[CARRY_STAGES];
      wm_now <= cycle_base;
    end
  end

endmodule
