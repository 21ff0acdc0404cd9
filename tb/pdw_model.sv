// Untimed reference model of the front end, the descriptor queue and the PRI matcher.
package pdw_model_pkg;

  // TIME ARITHMETIC
  localparam longint unsigned TIME_MASK = 64'h0000_00FF_FFFF_FFFF;
  localparam longint unsigned TIME_HALF = 64'h0000_0080_0000_0000;
  localparam int unsigned WIDTH_SATURATED = 32'h000F_FFFF;
  localparam int FORCED_CLOSE_CYCLES = 8192;
  localparam int QUEUE_DEPTH = 256;

  function automatic longint unsigned time_wrap(longint value);
    return longint'(value) & TIME_MASK;
  endfunction

  // a is later than b
  function automatic bit time_later(longint unsigned a, longint unsigned b);
    longint unsigned difference;
    difference = (a - b) & TIME_MASK;
    return difference != 0 && difference < TIME_HALF;
  endfunction

  function automatic longint unsigned time_max(longint unsigned a, longint unsigned b);
    return time_later(a, b) ? a : b;
  endfunction

  function automatic int signed16(int value);
    int low;
    low = value & 32'hFFFF;
    return (low >= 32768) ? low - 65536 : low;
  endfunction

  function automatic int edge_fraction(int numerator, int denominator);
    if (numerator <= 0) return 0;
    if (numerator >= denominator) return 31;
    return (32 * numerator) / denominator;
  endfunction

  // DESCRIPTOR
  typedef struct {
    longint          index;
    int              epoch;
    longint          toa_raw;          // 32 (n_L - 1) + f, before the time offset
    int unsigned     width;
    int unsigned     peak;
    int unsigned     mean;
    int              frequency;
    int              chirp;
    bit              short_pulse;
    bit              saturated;
    longint          trailing_cycle;   // cycle of the trailing sample, or the closing cycle
    longint          close_cycle;
    longint          open_now_raw;     // last 'now' while the pulse was ACTIVE, before the time offset
    bit              open_rule;        // the pulse was ACTIVE while it was the only one in flight
    bit              queue_lost;
    longint unsigned toa;              // with the time offset, once known
    longint unsigned open_now;
    longint          n_lead;           // for failure reports
    longint          n_trail;
    int              lead_numerator;
    int              lead_denominator;
    int              trail_numerator;
    int              trail_denominator;
  } fe_descriptor_t;

  function automatic logic [127:0] pack_descriptor(fe_descriptor_t d);
    logic [127:0] bits;
    bits = '0;
    bits[39:0]    = d.toa[39:0];
    bits[59:40]   = d.width[19:0];
    bits[75:60]   = d.peak[15:0];
    bits[91:76]   = d.mean[15:0];
    bits[107:92]  = d.frequency[15:0];
    bits[123:108] = d.chirp[15:0];
    bits[124]     = d.short_pulse;
    bits[125]     = d.saturated;
    bits[126]     = d.queue_lost;
    return bits;
  endfunction

  // PULSE UNDER CONSTRUCTION
  class pdw_pulse;
    longint          n_lead;
    longint          cycle_lead;
    longint          toa_raw;
    int              lead_numerator;
    int              lead_denominator;
    int              trail_numerator;
    int              trail_denominator;
    int unsigned     peak;
    longint unsigned lead_ss;
    longint          lead_sd;
    int              lead_count;
    bit              closed;
    bit              forced;
    longint          n_trail;
    longint          trail_raw;
    longint unsigned trail_ss;
    longint          trail_sd;
    longint          trailing_cycle;
    longint          close_cycle;
    longint          last_active_cycle;
  endclass

  // FRONT END
  class pdw_frontend_model;

    // configuration
    bit          enable;
    bit          floor_hold;
    int unsigned floor_shift;
    int unsigned high_offset;
    int unsigned low_offset;

    // time base
    int              epoch;
    longint          cycle;
    bit              offset_known;
    longint unsigned offset;
    longint unsigned load_value;
    longint          load_earliest;

    // sample history
    int unsigned magnitude_history [3];
    int unsigned last_phase;
    int unsigned last_smooth;
    bit          last_state;
    int unsigned floor_value;
    int unsigned floor_delay [3];
    int unsigned ring_smooth [32];
    int          ring_step [32];

    // pulse state machine
    int          state;                // 0 IDLE, 1 ACTIVE, 2 HOLD
    bit          saturated;
    pdw_pulse    open_pulse;
    pdw_pulse    pending [$];
    longint      last_write_cycle;

    // results
    longint          descriptor_count;
    fe_descriptor_t  emitted [$];
    int unsigned     last_high;
    int unsigned     last_low;
    int unsigned     floor_by_cycle [longint];   // F_c, for failure reports

    function new();
      reset_registers();
      reset_state();
      epoch = 0;
      descriptor_count = 0;
    endfunction

    function void reset_registers();
      enable = 0;
      floor_hold = 0;
      floor_shift = 8;
      high_offset = 'h800;
      low_offset = 'h400;
      floor_value = 0;
      offset_known = 1;
      offset = 0;
    endfunction

    function void reset_state();
      cycle = 0;
      foreach (magnitude_history[k]) magnitude_history[k] = 0;
      last_phase = 0;
      last_smooth = 0;
      last_state = 0;
      floor_value = 0;
      foreach (floor_delay[k]) floor_delay[k] = 0;
      foreach (ring_smooth[k]) ring_smooth[k] = 0;
      foreach (ring_step[k]) ring_step[k] = 0;
      state = 0;
      saturated = 0;
      open_pulse = null;
      pending.delete();
      last_write_cycle = -1000;
    endfunction

    // rst_env_n: registers and pipeline return to reset values, time restarts at 0
    function void domain_reset();
      reset_registers();
      reset_state();
      epoch++;
    endfunction

    function void write_ctrl(int unsigned value);
      enable = value[0];
      floor_hold = value[1];
      floor_shift = (value >> 8) & 4'hF;
    endfunction

    // a floor load is only deterministic while the floor is not tracking
    function void load_floor(int unsigned value);
      floor_value = value & 24'hFF_FFFF;
      foreach (floor_delay[k]) floor_delay[k] = floor_value;
    endfunction

    // 'issued' is the cycle in which the AHB write was issued
    function void load_time(longint unsigned value, longint issued);
      offset_known = 0;
      load_value = value & TIME_MASK;
      load_earliest = issued;
    endfunction

    // The load cycle is found from the first descriptor seen after the load.
    function bit resolve_offset(longint toa_raw, longint unsigned toa_seen);
      longint unsigned candidate;
      longint unsigned distance;
      candidate = (toa_seen - longint'(toa_raw)) & TIME_MASK;
      distance = (load_value - candidate) & TIME_MASK;
      if (distance % 128 != 0) return 0;
      if (longint'(distance / 128) < load_earliest - 8 || longint'(distance / 128) > load_earliest + 256) return 0;
      offset = candidate;
      offset_known = 1;
      return 1;
    endfunction

    function longint unsigned sample_time(longint sample);
      return time_wrap(32 * sample + longint'(offset));
    endfunction

    function void finish_times(ref fe_descriptor_t d);
      d.toa = time_wrap(d.toa_raw + longint'(offset));
      d.open_now = time_wrap(d.open_now_raw + longint'(offset));
    endfunction

    function int unsigned clamp16(int unsigned value);
      return (value > 'hFFFF) ? 'hFFFF : value;
    endfunction

    function void window_sums(longint last_sample, output longint unsigned ss, output longint sd);
      ss = 0;
      sd = 0;
      for (longint n = last_sample - 15; n <= last_sample; n++) begin
        ss += ring_smooth[n & 31];
        sd += ring_step[n & 31];
      end
    endfunction

    // one clk_env cycle of four samples
    function void step(bit valid, logic [127:0] data);
      int unsigned smooth [4];
      int          phase_step [4];
      bit          above [4];
      bit          rise [4];
      bit          fall [4];
      int unsigned previous_smooth [4];
      int unsigned high;
      int unsigned low;
      int unsigned minimum;
      int          first_rise;
      int          last_fall;
      bit          end0;
      bit          any1;
      bit          was_idle;
      bit          state_bit;

      high = clamp16((floor_delay[2] >> 8) + high_offset);
      low = clamp16((floor_delay[2] >> 8) + low_offset);
      last_high = high;
      last_low = low;
      was_idle = (state == 0);
      state_bit = last_state;
      minimum = 'hFFFF;
      first_rise = -1;
      last_fall = -1;

      // smoothing, phase steps and the hysteresis chain
      for (int k = 0; k < 4; k++) begin
        int unsigned magnitude;
        int unsigned phase;
        longint n;
        n = 4 * cycle + k;
        magnitude = valid ? int'(data[32*k +: 16]) : 0;
        phase = valid ? int'(data[32*k+16 +: 16]) : 0;
        previous_smooth[k] = last_smooth;
        smooth[k] = (magnitude + magnitude_history[0] + magnitude_history[1] + magnitude_history[2]) >> 2;
        phase_step[k] = signed16(int'(phase) - int'(last_phase));
        if (!enable) above[k] = 0;
        else if (state_bit) above[k] = smooth[k] > low;
        else above[k] = smooth[k] > high;
        rise[k] = !state_bit && above[k];
        fall[k] = state_bit && !above[k];
        if (rise[k] && first_rise < 0) first_rise = k;
        if (fall[k]) last_fall = k;
        state_bit = above[k];
        if (smooth[k] < minimum) minimum = smooth[k];
        ring_smooth[n & 31] = smooth[k];
        ring_step[n & 31] = phase_step[k];
        magnitude_history[2] = magnitude_history[1];
        magnitude_history[1] = magnitude_history[0];
        magnitude_history[0] = magnitude;
        last_phase = phase;
        last_smooth = smooth[k];
      end
      last_state = state_bit;
      end0 = !above[3];
      any1 = above[0] || above[1] || above[2] || above[3];

      // pulse state machine
      case (state)
        0: begin
          if (first_rise >= 0) begin
            longint n;
            n = 4 * cycle + first_rise;
            open_pulse = new();
            open_pulse.n_lead = n;
            open_pulse.cycle_lead = cycle;
            open_pulse.lead_numerator = int'(high) - int'(previous_smooth[first_rise]);
            open_pulse.lead_denominator = int'(smooth[first_rise]) - int'(previous_smooth[first_rise]);
            open_pulse.toa_raw = 32 * (n - 1) + edge_fraction(open_pulse.lead_numerator, open_pulse.lead_denominator);
            open_pulse.peak = 0;
            open_pulse.lead_ss = 0;
            open_pulse.lead_sd = 0;
            open_pulse.lead_count = 0;
            open_pulse.closed = 0;
            open_pulse.forced = 0;
            open_pulse.last_active_cycle = -1;
            pending.push_back(open_pulse);
            for (int k = first_rise; k < 4; k++) if (above[k] && smooth[k] > open_pulse.peak) open_pulse.peak = smooth[k];
            if (end0) begin
              set_candidate(last_fall, smooth, previous_smooth, low);
              state = 2;
            end else begin
              state = 1;
            end
          end
        end
        1: begin
          update_peak(above, smooth);
          if (end0) begin
            set_candidate(last_fall, smooth, previous_smooth, low);
            state = 2;
          end
        end
        default: begin
          if (!any1) begin
            if (open_pulse != null) close_pulse();
            state = 0;
            saturated = 0;
          end else begin
            update_peak(above, smooth);
            if (end0) set_candidate(last_fall, smooth, previous_smooth, low);
            else state = 1;
          end
        end
      endcase

      // an open pulse holds back tracks only while ACTIVE with SAT clear
      if (open_pulse != null && state == 1) open_pulse.last_active_cycle = cycle;

      // leading windows
      foreach (pending[i]) begin
        for (int k = 0; k < 4; k++) begin
          longint n;
          n = 4 * cycle + k;
          if (n >= pending[i].n_lead && n < pending[i].n_lead + 16) begin
            pending[i].lead_ss += smooth[k];
            pending[i].lead_sd += phase_step[k];
            pending[i].lead_count++;
          end
        end
      end

      // forced close at the width limit
      if (open_pulse != null) if (state != 0 && cycle == open_pulse.cycle_lead + FORCED_CLOSE_CYCLES - 1) begin
        open_pulse.forced = 1;
        open_pulse.closed = 1;
        window_sums(4 * cycle + 3, open_pulse.trail_ss, open_pulse.trail_sd);
        open_pulse.trailing_cycle = cycle;
        open_pulse.close_cycle = cycle;
        open_pulse = null;
        saturated = 1;
      end

      // noise floor
      if (was_idle && enable && !floor_hold) begin
        int difference;
        difference = int'(minimum << 8) - int'(floor_value);
        floor_value = int'(floor_value) + (difference >>> floor_shift);
      end
      floor_delay[2] = floor_delay[1];
      floor_delay[1] = floor_delay[0];
      floor_delay[0] = floor_value;
      floor_by_cycle[cycle] = floor_value;
      if (floor_by_cycle.exists(cycle - 64)) floor_by_cycle.delete(cycle - 64);

      emit_ready();
      cycle++;
    endfunction

    function void update_peak(bit above [4], int unsigned smooth [4]);
      if (open_pulse == null) return;
      for (int k = 0; k < 4; k++) if (above[k] && smooth[k] > open_pulse.peak) open_pulse.peak = smooth[k];
    endfunction

    function void set_candidate(int lane, int unsigned smooth [4], int unsigned previous_smooth [4], int unsigned low);
      longint n;
      if (open_pulse == null) return;
      n = 4 * cycle + lane;
      open_pulse.n_trail = n;
      open_pulse.trail_numerator = int'(previous_smooth[lane]) - int'(low);
      open_pulse.trail_denominator = int'(previous_smooth[lane]) - int'(smooth[lane]);
      open_pulse.trail_raw = 32 * (n - 1) + edge_fraction(open_pulse.trail_numerator, open_pulse.trail_denominator);
      window_sums(n - 1, open_pulse.trail_ss, open_pulse.trail_sd);
      open_pulse.trailing_cycle = cycle;
    endfunction

    function void close_pulse();
      open_pulse.closed = 1;
      open_pulse.close_cycle = cycle;
      open_pulse = null;
    endfunction

    // pulses leave in order of their leading edge once both windows are complete
    function void emit_ready();
      while (pending.size() > 0 && pending[0].closed && pending[0].lead_count >= 16) begin
        pdw_pulse p;
        fe_descriptor_t d;
        longint unsigned ss_trail;
        longint sd_trail;
        longint chirp;
        longint unsigned span;
        p = pending.pop_front();
        d = '{default: 0};
        d.index = descriptor_count++;
        d.epoch = epoch;
        d.toa_raw = p.toa_raw;
        d.peak = p.peak;
        d.n_lead = p.n_lead;
        d.n_trail = p.forced ? -1 : p.n_trail;
        d.lead_numerator = p.lead_numerator;
        d.lead_denominator = p.lead_denominator;
        d.trail_numerator = p.trail_numerator;
        d.trail_denominator = p.trail_denominator;
        d.trailing_cycle = p.trailing_cycle;
        d.close_cycle = p.close_cycle;
        d.open_now_raw = 32 * (4 * (p.last_active_cycle + 1)) - 32;
        d.open_rule = p.last_active_cycle >= 0 && last_write_cycle < p.last_active_cycle;
        if (p.forced) begin
          d.width = WIDTH_SATURATED;
          d.short_pulse = 0;
          ss_trail = p.trail_ss;
          sd_trail = p.trail_sd;
        end else begin
          span = (p.trail_raw - p.toa_raw) & TIME_MASK;
          d.width = (span > WIDTH_SATURATED) ? WIDTH_SATURATED : int'(span);
          d.short_pulse = (p.n_trail - p.n_lead) < 16;
          ss_trail = d.short_pulse ? p.lead_ss : p.trail_ss;
          sd_trail = d.short_pulse ? p.lead_sd : p.trail_sd;
        end
        d.saturated = (d.width == WIDTH_SATURATED);
        d.mean = int'((p.lead_ss + ss_trail) >> 5);
        d.frequency = int'((p.lead_sd + sd_trail) >>> 5);
        chirp = (sd_trail - p.lead_sd) >>> 4;
        if (chirp > 32767) chirp = 32767;
        if (chirp < -32768) chirp = -32768;
        d.chirp = int'(chirp);
        last_write_cycle = p.trailing_cycle + 14;
        if (offset_known) finish_times(d);
        emitted.push_back(d);
      end
    endfunction

    function string explain(fe_descriptor_t d);
      string text;
      text = $sformatf("rise sample %0d (lead %0d/%0d), fall sample %0d (trail %0d/%0d), floor F_(c-1..c-5) of the rise:",
                       d.n_lead, d.lead_numerator, d.lead_denominator, d.n_trail, d.trail_numerator, d.trail_denominator);
      for (int k = 1; k <= 5; k++)
        if (floor_by_cycle.exists(d.n_lead / 4 - k)) text = {text, $sformatf(" %06h", floor_by_cycle[d.n_lead / 4 - k])};
      return text;
    endfunction

    function bit pulse_open();
      return open_pulse != null;
    endfunction

  endclass

  // MATCHER
  typedef struct {
    logic [127:0]    data;     // bits 126:0 as taken from the queue
    logic [7:0]      tag;
    bit              anomaly;
    longint          index;
  } retired_t;

  typedef struct {
    longint unsigned deadline;
    int              track;
  } miss_t;

  class pdw_matcher_model;

    int tracks;

    // configuration
    bit          enable [16];
    bit          bank_request [16];
    int          length0 [16];
    int          length1 [16];
    longint      half_width [16];
    int unsigned width_min [16];
    int unsigned width_max [16];
    int unsigned width_ceiling [16];  // shortest interval written since reset, less the margin
    int          frequency_min [16];
    int          frequency_max [16];

    // state
    int              state [16];      // 0 DISABLED, 1 ACQUIRE, 2 LOCKED
    bit              bank [16];
    int              slot [16];
    longint unsigned low_edge [16];
    longint unsigned last_match [16];
    int unsigned     hits [16];
    bit              has_first [16];
    int unsigned     mask [16];
    longint unsigned candidate_time [16];
    longint unsigned prefetch [16];
    int              prefetch_slot [16];
    int unsigned     miss_count [16];
    int unsigned     match_count [16];
    int unsigned     interval_index [16];

    // memories
    longint unsigned stagger [256];
    longint unsigned interval_history [512];
    logic [127:0]    history [512];
    longint unsigned history_count;

    // results
    retired_t retired [$];
    fe_descriptor_t source [$];          // the descriptor behind each retired entry
    miss_t    missed [$];
    longint unsigned anomalies [$];
    longint   retired_count;

    localparam longint unsigned INTERVAL_MARGIN = 4097;  // width limit below the shortest interval

    function new(int track_count);
      tracks = track_count;
      foreach (stagger[k]) stagger[k] = 0;
      foreach (interval_history[k]) interval_history[k] = 0;
      foreach (history[k]) history[k] = '0;
      retired_count = 0;
      domain_reset();
    endfunction

    // rst_pri_n: track table, counters and history count return to reset values
    function void domain_reset();
      for (int i = 0; i < 16; i++) begin
        enable[i] = 0;
        bank_request[i] = 0;
        length0[i] = 1;
        length1[i] = 1;
        half_width[i] = 0;
        width_min[i] = 0;
        width_max[i] = WIDTH_SATURATED;
        width_ceiling[i] = WIDTH_SATURATED;
        frequency_min[i] = -32768;
        frequency_max[i] = 32767;
        state[i] = 0;
        bank[i] = 0;
        slot[i] = 0;
        low_edge[i] = 0;
        last_match[i] = 0;
        hits[i] = 0;
        has_first[i] = 0;
        mask[i] = 0;
        candidate_time[i] = 0;
        prefetch[i] = 0;
        prefetch_slot[i] = 0;
        miss_count[i] = 0;
        match_count[i] = 0;
        interval_index[i] = 0;
      end
      history_count = 0;
    endfunction

    // rst_env_n seen from clk_pri
    function void env_reset();
      for (int i = 0; i < tracks; i++) begin
        if (enable[i]) begin
          state[i] = 1;
          has_first[i] = 0;
          mask[i] = 0;
          hits[i] = 0;
        end
      end
    endfunction

    function int pattern_length(int i, bit which);
      return which ? length1[i] : length0[i];
    endfunction

    function longint unsigned interval(int i, bit which, int position);
      return stagger[(i << 4) | (int'(which) << 3) | position];
    endfunction

    // AHB writes to the track table
    function void write_register(int i, int offset_address, int unsigned value);
      case (offset_address)
        'h00: begin
          bit new_enable;
          bit new_bank;
          new_enable = value[0];
          new_bank = value[1];
          length0[i] = ((value >> 4) & 7) + 1;
          length1[i] = ((value >> 8) & 7) + 1;
          bank_request[i] = new_bank;
          if (new_enable && !enable[i]) begin
            state[i] = 1;
            bank[i] = new_bank;
            has_first[i] = 0;
            mask[i] = 0;
          end else if (!new_enable && enable[i]) begin
            state[i] = 0;
          end else if (state[i] != 2 && bank[i] != new_bank) begin
            bank[i] = new_bank;
            has_first[i] = 0;
            mask[i] = 0;
          end
          if (state[i] == 0) bank[i] = new_bank;
          enable[i] = new_enable;
        end
        'h04: begin
          // a LOCKED track keeps its window centred on the expected arrival
          longint new_half_width;
          new_half_width = value & 24'hFF_FFFF;
          if (state[i] == 2) low_edge[i] = time_wrap(low_edge[i] + half_width[i] - new_half_width);
          half_width[i] = new_half_width;
        end
        'h08: width_min[i] = value & 20'hF_FFFF;
        'h0C: begin
          width_max[i] = value & 20'hF_FFFF;
          if (width_max[i] > width_ceiling[i]) width_max[i] = width_ceiling[i];
        end
        'h10: begin
          frequency_min[i] = signed16(value & 'hFFFF);
          frequency_max[i] = signed16((value >> 16) & 'hFFFF);
        end
        'h18: miss_count[i] = 0;
        'h1C: match_count[i] = 0;
        default: ;
      endcase
    endfunction

    // AHB writes to the stagger SRAM, each of which also caps the track's width limit
    function void write_interval(int word, int unsigned value);
      int i;
      longint unsigned limit;
      i = word >> 4;
      stagger[word] = value;
      limit = (value <= INTERVAL_MARGIN) ? 0 : longint'(value) - INTERVAL_MARGIN;
      if (limit < width_ceiling[i]) width_ceiling[i] = int'(limit);
      if (width_max[i] > limit) width_max[i] = int'(limit);
    endfunction

    function longint unsigned deadline(int i);
      return time_wrap(low_edge[i] + 2 * half_width[i]);
    endfunction

    function bit in_window(int i, longint unsigned t);
      return ((t - low_edge[i]) & TIME_MASK) <= longint'(2 * half_width[i]);
    endfunction

    function bit meets_limits(int i, int unsigned w, int f);
      return w >= width_min[i] && w <= width_max[i] && f >= frequency_min[i] && f <= frequency_max[i];
    endfunction

    // read of the interval for the slot after 'slot', with the bank switch at the pattern wrap
    function void issue_prefetch(int i);
      int next;
      next = (slot[i] + 1) % pattern_length(i, bank[i]);
      if (next == 0 && bank[i] != bank_request[i]) bank[i] = bank_request[i];
      prefetch[i] = interval(i, bank[i], next);
      prefetch_slot[i] = next;
    endfunction

    function int zero_count(int unsigned history_bits);
      int count;
      count = 0;
      for (int k = 0; k < 8; k++) if (!history_bits[k]) count++;
      return count;
    endfunction

    function void miss(int i);
      missed.push_back('{deadline: deadline(i), track: i});
      low_edge[i] = time_wrap(low_edge[i] + prefetch[i]);
      slot[i] = prefetch_slot[i];
      hits[i] = (hits[i] << 1) & 'hFF;
      if (miss_count[i] < 'hFFFF) miss_count[i]++;
      issue_prefetch(i);
      if (zero_count(hits[i]) >= 4) begin
        state[i] = 1;
        has_first[i] = 0;
        mask[i] = 0;
      end
    endfunction

    function void advance_track(int i, longint unsigned watermark);
      int guard;
      guard = 0;
      while (state[i] == 2 && time_later(watermark, deadline(i)) && guard < 100000) begin
        miss(i);
        guard++;
      end
    endfunction

    function void advance_to(longint unsigned watermark);
      for (int i = 0; i < tracks; i++) advance_track(i, watermark);
    endfunction

    function void lock(int i, longint unsigned t, int position);
      state[i] = 2;
      slot[i] = position;
      low_edge[i] = time_wrap(t + interval(i, bank[i], position) - half_width[i]);
      hits[i] = 'hFF;
      last_match[i] = t;
      issue_prefetch(i);
    endfunction

    function void candidate(int i, longint unsigned t);
      int length;
      int unsigned new_mask;
      longint unsigned spacing;
      length = pattern_length(i, bank[i]);
      if (!has_first[i]) begin
        has_first[i] = 1;
        candidate_time[i] = t;
        mask[i] = (1 << length) - 1;
        return;
      end
      spacing = (t - candidate_time[i]) & TIME_MASK;
      new_mask = 0;
      for (int j = 0; j < length; j++) begin
        if (mask[i][j]) begin
          longint unsigned value;
          longint difference;
          value = interval(i, bank[i], j);
          difference = longint'(spacing) - longint'(value);
          if (difference < 0) difference = -difference;
          if (difference <= half_width[i]) new_mask |= 1 << ((j + 1) % length);
        end
      end
      candidate_time[i] = t;
      if (new_mask == 0) begin
        mask[i] = (1 << length) - 1;
      end else if ((new_mask & (new_mask - 1)) == 0) begin
        int position;
        position = 0;
        while (!new_mask[position]) position++;
        mask[i] = 0;
        has_first[i] = 0;
        lock(i, t, position);
      end else begin
        mask[i] = new_mask;
      end
    endfunction

    function void match(int i, longint unsigned t);
      longint unsigned spacing;
      int address;
      spacing = (t - last_match[i]) & TIME_MASK;
      if (spacing > 64'hFFFF_FFFF) spacing = 64'hFFFF_FFFF;
      address = (i << 5) | interval_index[i];
      interval_history[address] = spacing;
      interval_index[i] = (interval_index[i] + 1) & 31;
      last_match[i] = t;
      low_edge[i] = time_wrap(t + prefetch[i] - half_width[i]);
      slot[i] = prefetch_slot[i];
      hits[i] = ((hits[i] << 1) | 1) & 'hFF;
      if (match_count[i] < 'hFFFF) match_count[i]++;
      issue_prefetch(i);
    endfunction

    // a descriptor taken from the queue
    function void process(fe_descriptor_t d);
      longint unsigned t;
      int unsigned w;
      int f;
      int selected;
      bit windowed;
      retired_t r;
      logic [127:0] bits;

      t = d.toa;
      w = d.width;
      f = d.frequency;

      // Deadlines before the leading edge pass first. While the pulse was the only one
      // open, a track that it can no longer match was judged against 'now' instead. Such a
      // track still judges the pulse for an anomaly in the window that held its leading edge.
      advance_to(t);
      windowed = 0;
      for (int i = 0; i < tracks; i++) if (state[i] == 2 && in_window(i, t)) windowed = 1;
      if (d.open_rule) begin
        for (int i = 0; i < tracks; i++) begin
          if (state[i] != 2) continue;
          if (!in_window(i, t)) begin
            advance_track(i, d.open_now);
          end else begin
            longint unsigned release_time;
            release_time = time_max(time_wrap(t + width_max[i]), deadline(i));
            if (time_later(d.open_now, release_time)) advance_track(i, d.open_now);
          end
        end
      end

      // compare and select
      selected = -1;
      for (int i = 0; i < tracks; i++) begin
        if (state[i] == 2 && in_window(i, t) && selected < 0 && meets_limits(i, w, f)) selected = i;
      end

      bits = pack_descriptor(d);
      r.data = bits;
      r.anomaly = 0;
      r.index = retired_count++;
      if (selected >= 0) begin
        r.tag = 8'(selected);
        match(selected, t);
      end else begin
        int acquiring;
        acquiring = -1;
        if (windowed) begin
          r.anomaly = 1;
          anomalies.push_back(t);
        end
        for (int i = 0; i < tracks; i++) begin
          if (acquiring < 0 && state[i] == 1 && meets_limits(i, w, f)) acquiring = i;
        end
        if (acquiring >= 0) begin
          r.tag = 8'h40 | 8'(acquiring);
          candidate(acquiring, t);
        end else begin
          r.tag = 8'hFF;
        end
      end
      source.push_back(d);
      history[history_count % 512] = bits;
      history_count++;
      retired.push_back(r);
    endfunction

    function int unsigned status_value(int i);
      int unsigned value;
      value = state[i] & 3;
      value |= int'(bank[i]) << 2;
      value |= (slot[i] & 7) << 4;
      value |= (mask[i] & 'hFF) << 8;
      value |= (hits[i] & 'hFF) << 16;
      value |= (interval_index[i] & 31) << 24;
      return value;
    endfunction

  endclass

endpackage
