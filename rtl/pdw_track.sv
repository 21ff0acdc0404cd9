// One matcher track with its configuration, window, interval store and counters.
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
  input  logic        interval_bank,   // bank of that slot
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

  // DEADLINE
  input  logic        judge,
  output logic        deadline_passed,
  output logic        passed,
  output logic        advance,
  output logic [39:0] deadline,        // window end, or candidate time in ACQUIRE

  // MATCH, CANDIDATE AND ACQUISITION RESULT
  input  logic        match_take,
  input  logic        candidate_take,
  input  logic        engine_done,
  input  logic        engine_lock,
  input  logic [7:0]  engine_mask,
  input  logic [2:0]  engine_slot,
  input  logic [39:0] head_time,
  input  logic [39:0] engine_time,
  input  logic [39:0] engine_window,

  // STAGGER REFILL
  input  logic        read_issue,      // registered port grant, the read leaves in this cycle
  input  logic [31:0] stagger_data,    // port capture register
  output logic        need_read,
  output logic [2:0]  reads_held,      // stored intervals and reads in flight
  output logic [3:0]  read_location,   // {bank, slot} of the next read

  // STATE
  output logic        locked,
  output logic        acquiring,
  output logic        restart,
  output logic        pending,
  output logic        interval_ready,  // store holds an interval for a match
  output logic [23:0] tolerance,
  output logic [39:0] last_time,
  output logic [7:0]  candidate_mask,
  output logic [2:0]  length,
  output logic        bank_in_use,
  output logic [4:0]  interval_index
);

  // CONFIGURATION STAGE
  // A write is applied a cycle after the bus offers it, so the bus decode ends in these registers
  // and not in the track's state. The bus holds its address and data for the whole access.
  logic        held_write;
  logic [3:0]  held_offset;
  logic [31:0] held_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    held_offset <= config_offset;
    held_data <= config_data;
  end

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

  assign write_control = held_write && held_offset == 4'd0;
  assign clear_misses = held_write && held_offset == 4'd6;
  assign clear_matches = held_write && held_offset == 4'd7;

  // WIDTH CEILING
  // The width limit is clamped when it is written, so the compare reads width_max alone
  logic [19:0] width_ceiling;  // shortest interval written less one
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
    end else if (held_write) begin
      case (held_offset)
        4'd0: begin
          enable <= held_data[0];
          bank_request <= held_data[1];
          length0 <= held_data[6:4];
          length1 <= held_data[10:8];
        end
        4'd1: tolerance <= held_data[23:0];
        4'd2: width_min <= held_data[19:0];
        4'd3: width_max <= bound_below_ceiling ? width_bound : width_ceiling;
        4'd4: begin
          frequency_min <= held_data[15:0];
          frequency_max <= held_data[31:16];
        end
        default: ;
      endcase
    end else if (interval_write && bound_below_width) begin
      width_max <= width_bound;
    end
  end

  // STATE REGISTERS
  logic [1:0]  state;
  logic [2:0]  slot;
  logic        slot_bank;
  logic [2:0]  read_slot;
  logic [7:0]  hit_history;
  logic [15:0] miss_count;
  logic [15:0] match_count;
  logic        blocked;
  logic        blocked_valid;

  assign locked = state == LOCKED;
  assign acquiring = state == ACQUIRE;
  assign length = bank_in_use ? length1 : length0;

  // INTERVAL STORE
  localparam int DEPTH = 5;

  logic [DEPTH-1:0][31:0] stored_interval;
  logic [DEPTH-1:0][3:0]  stored_location;   // {bank, slot}
  logic [2:0]       stored_count;

  assign interval_ready = stored_count != 3'd0;

  // READY DEADLINES
  logic [3:1][39:0] ready_deadline;
  logic [3:1]       ready_valid;

  // COMPARE
  // The window is kept as its end D. The window test (D - t) mod 2^40 <= 2h is decided from one
  // three-operand sum D - t - 2h - 1 + 2^41 and the borrow of D - t, so no compare follows a carry
  // chain. The select's vectors and the open pulse's window are formed against the pair's probe
  // time, the head copy or without a head the watermark, whose select is a register. Only the judge
  // uses the probe that may also pick the current time, so that select does not lie on the compare
  // path.
  function automatic logic within_window(input logic [39:0] window_end, input logic [39:0] point,
                                  input logic [24:0] width);
    logic [40:0] offset;
    logic [41:0] excess;
    offset = {1'b0, window_end} - {1'b0, point};
    excess = {2'd0, window_end} + {2'd0, ~point} + {2'd0, 15'h7FFF, ~width} + 42'd1;
    return offset[40] ? excess[41:40] == 2'd0 : !excess[41];
  endfunction

  // A deadline is behind a time when their modular difference is negative; the low bits of the
  // difference are zero exactly when those of the operands are equal
  function automatic logic behind(input logic [39:0] window_end, input logic [39:0] point);
    logic [39:0] difference;
    difference = window_end - point;
    return difference[39] && window_end[38:0] != point[38:0];
  endfunction

  logic [39:0] probe;
  logic [24:0] window_width;
  logic        probe_is_now;

  assign probe_is_now = probe_may_use_now && blocked_valid && !blocked;
  assign probe = probe_is_now ? probe_now : probe_time;
  assign window_width = {tolerance, 1'b0};
  assign in_window = within_window(deadline, probe_time, window_width);

  assign limits_met = probe_width >= width_min
                   && probe_width <= width_max
                   && $signed(probe_frequency) >= $signed(frequency_min)
                   && $signed(probe_frequency) <= $signed(frequency_max);

  // JUDGE
  logic       judge_passed;
  logic [3:1] ready_behind;
  logic [4:1] last_pass;       // the pass of this number returns the track to ACQUIRE
  logic [2:0] pass_count;
  logic [2:0] passes;          // registered judge

  // The open pulse can only hold back a track whose window and width limit it can still meet
  logic open_pulse_fits;

  assign open_pulse_fits = in_window && open_span[39:20] == 20'd0 && open_span[19:0] <= width_max;
  assign deadline_passed = judge && locked && behind(deadline, probe_time);
  assign judge_passed = judge && locked && behind(deadline, probe);

  always_comb begin
    for (int index = 1; index <= 3; index++) begin
      ready_behind[index] = behind(ready_deadline[index], probe);
    end
  end

  always_comb begin
    logic [3:0] zeros;
    for (int count = 1; count <= 4; count++) begin
      zeros = 4'(count);
      for (int bit_index = 0; bit_index < 8 - count; bit_index++) begin
        zeros = zeros + {3'd0, !hit_history[bit_index]};
      end
      last_pass[count] = zeros >= 4'd4;
    end
  end

  // Each pass needs the next ready deadline, except the one that ends the lock. Judged against the
  // current time past an open pulse, a track passes one deadline only, because the window after it
  // may hold that pulse.
  always_comb begin
    pass_count = 3'd0;
    if (judge_passed && (ready_valid[1] || last_pass[1])) begin
      pass_count = 3'd1;
      if (!probe_is_now && !last_pass[1] && ready_behind[1] && (ready_valid[2] || last_pass[2])) begin
        pass_count = 3'd2;
        if (!last_pass[2] && ready_behind[2] && (ready_valid[3] || last_pass[3])) begin
          pass_count = 3'd3;
          if (!last_pass[3] && ready_behind[3]) begin
            pass_count = 3'd4;
          end
        end
      end
    end
  end

  assign passed = passes != 3'd0;
  assign advance = passed && locked;

  // CATCH-UP RESULT
  logic        final_pass;
  logic [39:0] caught_deadline;
  logic [2:0]  caught_slot;
  logic        caught_bank;
  logic [2:0]  caught_count;    // intervals taken from the store

  always_comb begin
    final_pass = 1'b0;
    case (passes)
      3'd1: final_pass = last_pass[1];
      3'd2: final_pass = last_pass[2];
      3'd3: final_pass = last_pass[3];
      3'd4: final_pass = last_pass[4];
      default: ;
    endcase
    case (passes)
      3'd1: begin
        caught_deadline = final_pass ? deadline : ready_deadline[1];
        caught_slot = final_pass ? slot : stored_location[0][2:0];
        caught_bank = final_pass ? slot_bank : stored_location[0][3];
      end
      3'd2: begin
        caught_deadline = final_pass ? ready_deadline[1] : ready_deadline[2];
        caught_slot = final_pass ? stored_location[0][2:0] : stored_location[1][2:0];
        caught_bank = final_pass ? stored_location[0][3] : stored_location[1][3];
      end
      3'd3: begin
        caught_deadline = final_pass ? ready_deadline[2] : ready_deadline[3];
        caught_slot = final_pass ? stored_location[1][2:0] : stored_location[2][2:0];
        caught_bank = final_pass ? stored_location[1][3] : stored_location[2][3];
      end
      default: begin
        caught_deadline = ready_deadline[3];
        caught_slot = stored_location[2][2:0];
        caught_bank = stored_location[2][3];
      end
    endcase
    caught_count = final_pass ? 3'd0 : passes;
  end

  // NEXT STAGGER READ
  logic [2:0] next_read_slot;
  logic       next_read_bank;

  assign next_read_slot = (read_slot >= length) ? 3'd0 : read_slot + 3'd1;
  assign next_read_bank = (next_read_slot == 3'd0) ? bank_request : bank_in_use;
  assign read_location = {next_read_bank, next_read_slot};

  // EVENTS
  logic       enable_on;
  logic       enable_off;
  logic       bank_flip;
  logic       lock_now;
  logic       reread;
  logic [7:0] next_history;
  logic [7:0] full_mask;

  assign enable_on = write_control && held_data[0] && !enable;
  assign enable_off = write_control && !held_data[0] && enable;
  assign bank_flip = !locked && bank_in_use != bank_request;
  assign restart = (env_in_reset && enable) || enable_on || enable_off || bank_flip;
  assign lock_now = engine_done && engine_lock;

  // A write that changes the bank request or a length, or a stagger write to a bank that the track
  // is reading, keeps the first stored interval and reads the rest again. The decision is
  // registered, so the bus decode does not reach the store.
  logic control_change;
  logic bank_read;
  logic reread_next;

  assign control_change = write_control && (held_data[1] != bank_request || held_data[6:4] != length0
                                            || held_data[10:8] != length1);

  always_comb begin
    bank_read = slot_bank == interval_bank || bank_in_use == interval_bank;
    for (int index = 0; index < DEPTH; index++) begin
      if (index < int'(stored_count) && stored_location[index][3] == interval_bank) begin
        bank_read = 1'b1;
      end
    end
  end

  assign reread_next = control_change || (interval_write && bank_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reread <= 1'b0;
    end else begin
      reread <= reread_next;
    end
  end

  assign next_history = {hit_history[6:0], match_take};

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

  assign match_window = select_time + {8'd0, stored_interval[0]} + {16'd0, tolerance};

  // REFILL PIPELINE
  logic       drop_reads;       // reads in flight are discarded
  logic       drop_reads_late;  // a grant made before the drop leaves now
  logic       issue_valid;
  logic       load_valid;
  logic       fresh_valid;
  logic [3:0] load_location;
  logic [3:0] fresh_location;
  assign drop_reads = restart || lock_now || reread || (advance && final_pass);
  assign issue_valid = read_issue && !drop_reads_late && !drop_reads;
  assign reads_held = stored_count + {2'd0, load_valid} + {2'd0, fresh_valid};
  assign need_read = locked && !read_issue && int'(reads_held) < DEPTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_reads_late <= 1'b0;
      load_valid <= 1'b0;
      fresh_valid <= 1'b0;
    end else begin
      drop_reads_late <= drop_reads;
      load_valid <= issue_valid;
      fresh_valid <= load_valid && !drop_reads;
    end
  end

  always_ff @(posedge clk) begin
    load_location <= read_location;
    fresh_location <= load_location;
  end

  // STORE UPDATE
  // Taking from the front, the refill landing behind it and a reread are applied in that order.
  // The words are placed without regard to a drop, which only the count sees, so the bus decode
  // behind a restart does not reach the store's data.
  logic [2:0]       taken;
  logic [2:0]       kept;
  logic [DEPTH-1:0][31:0] shifted_interval;
  logic [DEPTH-1:0][3:0]  shifted_location;
  logic [2:0]       next_count;
  logic             push;

  assign taken = match_take ? 3'd1 : advance ? caught_count : 3'd0;
  assign kept = stored_count - taken;
  assign push = fresh_valid && !drop_reads;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      shifted_interval[index] = stored_interval[index];
      shifted_location[index] = stored_location[index];
      for (int offset = 1; offset <= 3; offset++) begin
        if (int'(taken) == offset && index + offset < DEPTH) begin
          shifted_interval[index] = stored_interval[index + offset];
          shifted_location[index] = stored_location[index + offset];
        end
      end
      if (fresh_valid && int'(kept) == index) begin
        shifted_interval[index] = stagger_data;
        shifted_location[index] = fresh_location;
      end
    end
    next_count = kept + {2'd0, push};
    if (restart || lock_now || (advance && final_pass)) begin
      next_count = 3'd0;
    end else if (reread && kept != 3'd0) begin
      next_count = 3'd1;
    end else if (reread) begin
      next_count = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    stored_interval <= shifted_interval;
    stored_location <= shifted_location;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= 3'd0;
    end else if (enable_off) begin
      stored_count <= 3'd0;
    end else begin
      stored_count <= next_count;
    end
  end

  // READY DEADLINES
  logic window_update;
  logic ready_change;

  assign window_update = match_take || advance || (candidate_take && candidate_mask != 8'd0) || lock_now;
  assign ready_change = window_update || restart || reread;

  always_ff @(posedge clk) begin
    ready_deadline[1] <= deadline + {8'd0, stored_interval[0]};
    ready_deadline[2] <= deadline + {8'd0, stored_interval[0]} + {8'd0, stored_interval[1]};
    ready_deadline[3] <= deadline + {8'd0, stored_interval[0]} + {8'd0, stored_interval[1]}
                       + {8'd0, stored_interval[2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= '0;
    end else begin
      for (int index = 1; index <= 3; index++) begin
        ready_valid[index] <= locked && !ready_change && int'(stored_count) >= index;
      end
    end
  end

  // TRACK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISABLED;
      bank_in_use <= 1'b0;
      slot <= 3'd0;
      slot_bank <= 1'b0;
      read_slot <= 3'd0;
      deadline <= 40'd0;
      hit_history <= 8'd0;
      candidate_mask <= 8'd0;
      pending <= 1'b0;
      interval_index <= 5'd0;
    end else begin
      if (enable_off) begin
        state <= DISABLED;
        candidate_mask <= 8'd0;
        pending <= 1'b0;
      end else if (restart) begin
        if (enable || enable_on) begin
          state <= ACQUIRE;
        end
        bank_in_use <= enable_on ? held_data[1] : bank_request;
        hit_history <= 8'd0;
        candidate_mask <= 8'd0;
        pending <= 1'b0;
      end else begin
        if (match_take) begin
          deadline <= match_window;
          slot <= stored_location[0][2:0];
          slot_bank <= stored_location[0][3];
          hit_history <= next_history;
          interval_index <= interval_index + 5'd1;
        end else if (advance) begin
          deadline <= caught_deadline;
          slot <= caught_slot;
          slot_bank <= caught_bank;
          hit_history <= hit_history << passes;
          if (final_pass) begin
            state <= ACQUIRE;
            candidate_mask <= 8'd0;
            pending <= 1'b0;
          end
        end else if (candidate_take) begin
          if (candidate_mask == 8'd0) begin
            candidate_mask <= full_mask;
          end else begin
            deadline <= select_time;
            pending <= 1'b1;
          end
        end else if (engine_done) begin
          pending <= 1'b0;
          candidate_mask <= engine_mask;
          if (engine_lock) begin
            state <= LOCKED;
            deadline <= engine_window;
            slot <= engine_slot;
            slot_bank <= bank_in_use;
            read_slot <= engine_slot;
            hit_history <= 8'hFF;
          end
        end

        // Read pointer: back to the kept interval on a reread, else on with each read
        if (reread && !lock_now) begin
          if (kept != 3'd0) begin
            read_slot <= shifted_location[0][2:0];
            bank_in_use <= shifted_location[0][3];
          end else if (match_take || advance) begin
            read_slot <= match_take ? stored_location[0][2:0] : caught_slot;
            bank_in_use <= match_take ? stored_location[0][3] : caught_bank;
          end else begin
            read_slot <= slot;
            bank_in_use <= slot_bank;
          end
        end else if (issue_valid) begin
          read_slot <= next_read_slot;
          bank_in_use <= next_read_bank;
        end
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
  end

  // PIPELINE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 3'd0;
      blocked <= 1'b1;
      blocked_valid <= 1'b0;
    end else begin
      passes <= (ready_change || restart) ? 3'd0 : pass_count;
      blocked <= open_pulse_fits;
      blocked_valid <= open_check && !window_update;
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
      end else if (advance && !restart) begin
        miss_count <= (miss_count > 16'hFFFF - {13'd0, passes}) ? 16'hFFFF : miss_count + {13'd0, passes};
      end
      if (clear_matches) begin
        match_count <= 16'd0;
      end else if (match_take && !restart && match_count != 16'hFFFF) begin
        match_count <= match_count + 16'd1;
      end
    end
  end

  // REGISTER READ
  // The bank bit is that of the next interval the track will use, stored or still to come
  logic status_bank;
  logic slot_wraps;

  assign slot_wraps = slot >= (slot_bank ? length1 : length0);
  assign status_bank = !locked ? bank_in_use
                     : (stored_count != 3'd0) ? stored_location[0][3]
                     : slot_wraps ? bank_request : slot_bank;

  always_comb begin
    case (read_offset)
      4'd0: read_data = {21'd0, length1, 1'b0, length0, 2'd0, bank_request, enable};
      4'd1: read_data = {8'd0, tolerance};
      4'd2: read_data = {12'd0, width_min};
      4'd3: read_data = {12'd0, width_max};
      4'd4: read_data = {frequency_max, frequency_min};
      4'd5: read_data = {3'd0, interval_index, hit_history, candidate_mask, 1'b0, slot, 1'b0, status_bank, state};
      4'd6: read_data = {16'd0, miss_count};
      4'd7: read_data = {16'd0, match_count};
      4'd8: read_data = deadline[31:0];
      4'd9: read_data = {24'd0, deadline[39:32]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
