// One matcher track with its configuration, window, prefetch and counters.
module pdw_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        env_in_reset,

  // CONFIGURATION ACCESS
  input  logic        config_write,
  input  logic [3:0]  config_offset,
  input  logic [31:0] config_data,
  input  logic [3:0]  read_offset,
  output logic [31:0] read_data,
  input  logic        interval_write,  // a stagger slot of this track was written
  input  logic [19:0] width_bound,     // TRK_WMAX data, or that interval less one

  // COMPARE
  input  logic [39:0] probe_time,      // head time of arrival, else wm_time
  input  logic [39:0] probe_now,       // wm_now
  input  logic        probe_may_use_now,
  input  logic        open_check,      // probe_time is the open pulse
  input  logic [19:0] probe_width,
  input  logic [15:0] probe_frequency,
  input  logic [39:0] open_span,       // wm_now - wm_time of the probed bundle
  output logic        in_window,
  output logic        limits_met,
  input  logic [19:0] next_width,      // the descriptor behind the head
  input  logic [15:0] next_frequency,
  output logic        holds_next,      // the next descriptor may be a candidate of the pending scan

  // DEADLINE
  input  logic        judge,
  output logic        deadline_passed,
  output logic        passed,
  output logic        advance,
  output logic [39:0] deadline,        // window end
  output logic        window_held,     // a passed window is kept for the open pulse's compare
  output logic        hold_set,        // this cycle keeps a passed window for the open pulse
  input  logic        hold_renew,      // a window is kept for another open pulse than before

  // MATCH, CANDIDATE AND ACQUISITION RESULT
  input  logic        decide,          // the head's compare has ended in a select
  input  logic        match_take,
  input  logic        candidate_take,
  input  logic        engine_done,
  input  logic        engine_lock,
  input  logic [7:0]  engine_mask,
  input  logic [2:0]  engine_slot,
  input  logic [39:0] head_time,
  input  logic [39:0] engine_time,
  input  logic [39:0] engine_window,
  input  logic [23:0] engine_tolerance,

  // STAGGER READS
  input  logic        read_issue,
  input  logic        prefetch_load,
  input  logic [31:0] stagger_data,    // read capture, one cycle after prefetch_load
  output logic        need_read,
  output logic [3:0]  read_location,   // {bank, slot} of the next read

  // STATE
  output logic        locked,
  output logic        acquiring,
  output logic        restart,
  output logic        pending,
  output logic        prefetch_valid,
  output logic [23:0] tolerance,
  output logic [23:0] window_half,     // half-width of the window end, TRK_TOL of the take while a scan is pending
  output logic [19:0] width_ceiling,   // shortest interval written less 4,097, or 0
  output logic [39:0] last_time,
  output logic [39:0] candidate_time,
  output logic [7:0]  candidate_mask,
  output logic [2:0]  length,
  output logic        bank_in_use,
  output logic [4:0]  interval_index
);

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // CONFIGURATION
  logic        enable;
  logic        bank_request;
  logic [2:0]  length0;
  logic [2:0]  length1;
  logic [19:0] width_min;
  logic [19:0] width_max;
  logic [15:0] frequency_min;
  logic [15:0] frequency_max;

  logic write_control;
  logic clear_misses;
  logic clear_matches;

  assign write_control = config_write && config_offset == 4'd0;
  assign clear_misses = config_write && config_offset == 4'd6;
  assign clear_matches = config_write && config_offset == 4'd7;

  // WIDTH CEILING
  // The width limit is clamped when it is written, so the compare reads width_max alone
  logic        bound_below_ceiling;
  logic        bound_below_width;

  assign bound_below_ceiling = width_bound < width_ceiling;
  assign bound_below_width = width_bound < width_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_ceiling <= 20'hFFFFF;
    end else if (interval_write && bound_below_ceiling) begin
      width_ceiling <= width_bound;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bank_request <= 1'b0;
      length0 <= 3'd0;
      length1 <= 3'd0;
      tolerance <= 24'd0;
      width_min <= 20'd0;
      width_max <= 20'hFFFFF;
      frequency_min <= 16'h8000;
      frequency_max <= 16'h7FFF;
    end else if (config_write) begin
      case (config_offset)
        4'd0: begin
          enable <= config_data[0];
          bank_request <= config_data[1];
          length0 <= config_data[6:4];
          length1 <= config_data[10:8];
        end
        4'd1: tolerance <= config_data[23:0];
        4'd2: width_min <= config_data[19:0];
        4'd3: width_max <= bound_below_ceiling ? width_bound : width_ceiling;
        4'd4: begin
          frequency_min <= config_data[15:0];
          frequency_max <= config_data[31:16];
        end
        default: ;
      endcase
    end else if (interval_write && bound_below_width) begin
      width_max <= width_bound;
    end
  end

  // STATE REGISTERS
  logic [1:0] state;
  logic [31:0] prefetch;
  logic [31:0] prefetch_held;
  logic        prefetch_fresh;
  logic [2:0] slot;
  logic [2:0] read_slot;
  logic [7:0] hit_history;
  logic [15:0] miss_count;
  logic [15:0] match_count;
  logic       load_pending;
  logic       blocked;
  logic       blocked_valid;
  logic       open_inside;     // the open pulse lay in the window at the last check
  logic       open_released;   // the last judgement used now in place of the open pulse

  assign locked = state == LOCKED;
  assign acquiring = state == ACQUIRE;
  assign length = bank_in_use ? length1 : length0;

  // COMPARE
  // The window is kept as its end D, and the difference D - probe serves the deadline. The window
  // test (D - probe) mod 2^40 <= 2h is decided from one three-operand sum D - probe - 2h - 1 + 2^41
  // and the borrow of D - probe, so no compare follows a carry chain. The test uses the half-width
  // that D was formed with, and a new TRK_TOL reaches it only when the window is recentred.
  logic [39:0] probe;
  logic        use_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] window_offset;
  logic [41:0] window_excess;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] window_width;

  // A pending track takes part in no compare, so its limit comparators judge the next
  // descriptor instead
  logic [19:0] compare_width;
  logic [15:0] compare_frequency;

  assign use_now = probe_may_use_now && blocked_valid && !blocked;
  assign probe = use_now ? probe_now : probe_time;
  assign compare_width = pending ? next_width : probe_width;
  assign compare_frequency = pending ? next_frequency : probe_frequency;
  assign window_width = {window_half, 1'b0};
  assign window_offset = {1'b0, deadline} - {1'b0, probe};
  assign window_excess = {2'd0, deadline} + {2'd0, ~probe} + {2'd0, 15'h7FFF, ~window_width} + 42'd1;
  assign in_window = window_offset[40] ? window_excess[41:40] == 2'd0 : !window_excess[41];

  assign limits_met = compare_width >= width_min
                   && compare_width <= width_max
                   && $signed(compare_frequency) >= $signed(frequency_min)
                   && $signed(compare_frequency) <= $signed(frequency_max);

  // DEADLINE
  // The open pulse can only hold back a track whose window and width limit it can still meet.
  logic open_pulse_fits;

  assign open_pulse_fits = in_window && open_span[39:20] == 20'd0 && open_span[19:0] <= width_max;
  // The low bits of the difference are zero exactly when those of the operands are equal
  assign deadline_passed = judge && locked && window_offset[39] && deadline[38:0] != probe[38:0];

  // HELD NEXT DESCRIPTOR
  // A descriptor that fails the track's limits is no candidate of it. The scan locks with the
  // TRK_TOL of its take, so a later write moves no window before the scan ends.
  assign holds_next = pending && limits_met;

  assign advance = passed && locked && prefetch_valid;

  // NEXT STAGGER READ
  logic [2:0] next_read_slot;
  logic       next_read_bank;

  assign next_read_slot = (read_slot >= length) ? 3'd0 : read_slot + 3'd1;
  assign next_read_bank = (next_read_slot == 3'd0) ? bank_request : bank_in_use;
  assign read_location = {next_read_bank, next_read_slot};
  assign need_read = locked && !prefetch_valid && !load_pending;

  // EVENTS
  logic       enable_on;
  logic       enable_off;
  logic       bank_flip;
  logic [7:0] next_history;
  logic [3:0] zero_count;
  logic [7:0] full_mask;

  assign enable_on = write_control && config_data[0] && !enable;
  assign enable_off = write_control && !config_data[0] && enable;
  assign bank_flip = !locked && bank_in_use != bank_request;
  assign restart = (env_in_reset && enable) || enable_on || enable_off || bank_flip;

  assign next_history = {hit_history[6:0], match_take};

  always_comb begin
    zero_count = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      zero_count = zero_count + {3'd0, !next_history[bit_index]};
    end
  end

  always_comb begin
    full_mask = 8'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      full_mask[bit_index] = bit_index <= int'(length);
    end
  end

  // MATCH WINDOW
  // The head does not change from the compare cycle to the select cycle, so a copy taken every
  // cycle next to the track serves all loads of the select cycle. Every track forms the window it
  // would take on a match, so the select cycle only picks its load.
  logic [39:0] select_time;
  logic [39:0] match_window;

  always_ff @(posedge clk) begin
    select_time <= head_time;
  end

  assign match_window = select_time + {8'd0, prefetch} + {16'd0, tolerance};

  // RECENTRE AND ADVANCE
  // A half-width that differs from TRK_TOL moves D by the difference, so the window stays centred
  // on the expected arrival. One sum serves this and the advance by the prefetched interval.
  logic        recentre;
  logic [31:0] advance_interval;
  logic [39:0] step_window;

  assign recentre = locked && window_half != tolerance;
  assign advance_interval = advance ? prefetch : 32'd0;
  assign step_window = deadline + {8'd0, advance_interval} + {16'd0, tolerance} - {16'd0, window_half};

  // TRACK STATE
  logic window_update;

  assign window_update = match_take || advance || recentre || (candidate_take && candidate_mask != 8'd0)
                      || (engine_done && engine_lock);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISABLED;
      bank_in_use <= 1'b0;
      slot <= 3'd0;
      read_slot <= 3'd0;
      deadline <= 40'd0;
      hit_history <= 8'd0;
      candidate_mask <= 8'd0;
      pending <= 1'b0;
      prefetch_valid <= 1'b0;
      interval_index <= 5'd0;
      window_half <= 24'd0;
    end else begin
      if (match_take) begin
        deadline <= match_window;
        window_half <= tolerance;
        slot <= read_slot;
        hit_history <= next_history;
        interval_index <= interval_index + 5'd1;
        prefetch_valid <= 1'b0;
      end else if (advance) begin
        deadline <= step_window;
        window_half <= tolerance;
        slot <= read_slot;
        hit_history <= next_history;
        prefetch_valid <= 1'b0;
        if (zero_count >= 4'd4) begin
          state <= ACQUIRE;
          candidate_mask <= 8'd0;
          pending <= 1'b0;
        end
      end else if (!restart) begin
        if (recentre) begin
          deadline <= step_window;
          window_half <= tolerance;
        end

        if (candidate_take) begin
          if (candidate_mask == 8'd0) begin
            candidate_mask <= full_mask;
          end else begin
            window_half <= tolerance;
            pending <= 1'b1;
          end
        end else if (engine_done) begin
          pending <= 1'b0;
          candidate_mask <= engine_mask;
          if (engine_lock) begin
            state <= LOCKED;
            deadline <= engine_window;
            window_half <= engine_tolerance;
            slot <= engine_slot;
            read_slot <= engine_slot;
            hit_history <= 8'hFF;
            prefetch_valid <= 1'b0;
          end
        end else if (prefetch_load) begin
          prefetch_valid <= 1'b1;
        end
      end

      if (read_issue && !restart) begin
        read_slot <= next_read_slot;
        bank_in_use <= next_read_bank;
      end

      // RESTART
      // A match or an advance in the cycle of a restart completes first, with its count, history
      // and index, because the select and the trigger have already emitted it
      if (enable_off) begin
        state <= DISABLED;
        candidate_mask <= 8'd0;
        pending <= 1'b0;
        prefetch_valid <= 1'b0;
      end else if (restart) begin
        if (enable || enable_on) begin
          state <= ACQUIRE;
        end
        bank_in_use <= enable_on ? config_data[1] : bank_request;
        hit_history <= 8'd0;
        candidate_mask <= 8'd0;
        pending <= 1'b0;
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Last match or candidate time, not reset
  always_ff @(posedge clk) begin
    if (match_take || (candidate_take && candidate_mask == 8'd0)) begin
      last_time <= select_time;
    end else if (engine_done) begin
      last_time <= engine_time;
    end
    if (candidate_take && candidate_mask != 8'd0) begin
      candidate_time <= select_time;
    end
  end

  // PREFETCH
  // The SRAM output reaches only the port's capture register, because its late data cannot also
  // drive every track. In the cycle after the load the word is still in that register, and it is
  // kept here from then on.
  assign prefetch = prefetch_fresh ? stagger_data : prefetch_held;

  always_ff @(posedge clk) begin
    if (prefetch_fresh) begin
      prefetch_held <= stagger_data;
    end
  end

  // PIPELINE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      prefetch_fresh <= 1'b0;
      passed <= 1'b0;
      blocked <= 1'b1;
      blocked_valid <= 1'b0;
      open_inside <= 1'b0;
      open_released <= 1'b0;
    end else begin
      load_pending <= read_issue;
      prefetch_fresh <= prefetch_load;
      passed <= deadline_passed && !window_update && !restart;
      blocked <= open_pulse_fits;
      blocked_valid <= open_check && !window_update;
      open_inside <= in_window;
      open_released <= use_now && open_inside;
    end
  end

  // HELD WINDOW
  // A window that held t_open and passed while the open pulse was judged by now is kept for that
  // pulse's compare. The select keeps t_open with it and counts the kept window only for the head
  // with that time of arrival. Any compare ends the keeping, and so does a window kept for another
  // open pulse, since that pulse can be open only once the first one's descriptor has been compared.
  assign hold_set = advance && open_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_held <= 1'b0;
    end else if (restart || decide) begin
      window_held <= 1'b0;
    end else if (hold_set) begin
      window_held <= 1'b1;
    end else if (hold_renew) begin
      window_held <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= 16'd0;
      match_count <= 16'd0;
    end else begin
      if (clear_misses) begin
        miss_count <= 16'd0;
      end else if (advance && miss_count != 16'hFFFF) begin
        miss_count <= miss_count + 16'd1;
      end
      if (clear_matches) begin
        match_count <= 16'd0;
      end else if (match_take && match_count != 16'hFFFF) begin
        match_count <= match_count + 16'd1;
      end
    end
  end

  // REGISTER READ
  always_comb begin
    case (read_offset)
      4'd0: read_data = {21'd0, length1, 1'b0, length0, 2'd0, bank_request, enable};
      4'd1: read_data = {8'd0, tolerance};
      4'd2: read_data = {12'd0, width_min};
      4'd3: read_data = {12'd0, width_max};
      4'd4: read_data = {frequency_max, frequency_min};
      4'd5: read_data = {3'd0, interval_index, hit_history, candidate_mask, 1'b0, slot, 1'b0, bank_in_use, state};
      4'd6: read_data = {16'd0, miss_count};
      4'd7: read_data = {16'd0, match_count};
      4'd8: read_data = deadline[31:0];
      4'd9: read_data = {24'd0, deadline[39:32]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
