// Two-cycle compare and select of the head descriptor against every track.
module pdw_track_select #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     env_in_reset,

  // HEAD
  input  logic                     head_valid,
  input  logic [39:0]              head_time,
  output logic                     head_take,

  // TRACK VECTORS
  input  logic [TRACKS-1:0]        in_window,
  input  logic [TRACKS-1:0]        window_held,
  input  logic [TRACKS-1:0]        hold_set,
  input  logic [39:0]              hold_time,   // t_open of the judgement that sets hold_set
  output logic                     hold_renew,
  input  logic [TRACKS-1:0]        limits_met,
  input  logic [TRACKS-1:0]        locked,
  input  logic [TRACKS-1:0]        acquiring,
  input  logic [TRACKS-1:0]        deadline_passed,
  input  logic [TRACKS-1:0]        passed,
  input  logic [TRACKS-1:0]        pending,
  input  logic [TRACKS-1:0]        scan_ending, // the track of a scan in its last cycle
  input  logic [TRACKS-1:0]        scan_armed,  // a candidate take starts a scan of the track
  input  logic                     next_valid,  // the queue holds a descriptor behind the head
  input  logic                     next_held,   // a pending scan can change the next descriptor
  output logic [TRACKS-1:0]        hold_load,   // the track whose take started a scan, a cycle on
  input  logic                     hold_next_late, // the next descriptor is at or after the new hold time
  input  logic [TRACKS-1:0]        prefetch_valid,
  input  logic [TRACKS-1:0][4:0]   interval_index,
  input  logic [TRACKS-1:0][3:0]   read_location,
  output logic [TRACKS-1:0]        match_first,
  input  logic [39:0]              selected_last_time,

  // ACQUISITION RESULT

  // UPDATE
  output logic                     select_phase,
  output logic [TRACKS-1:0]        match_take,
  output logic [TRACKS-1:0]        candidate_take,
  output logic                     match_read,
  output logic [7:0]               match_address,

  // DECISION AND RETIRE
  output logic                     decide,
  output logic                     retire,
  output logic                     head_spent,  // the head is decided and waits in the queue
  output logic                     engine_retire,
  output logic [7:0]               decided_track,
  output logic                     anomaly,
  output logic [39:0]              anomaly_time,
  output logic                     interval_write,
  output logic [8:0]               interval_address,
  output logic [31:0]              interval_data
);

  // KEPT WINDOWS
  // The windows kept for an open pulse count only for the head whose time of arrival is that
  // pulse's t_open, which is kept here
  logic [39:0] held_time;

  assign hold_renew = hold_set != '0 && hold_time != held_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_time <= 40'd0;
    end else if (hold_set != '0) begin
      held_time <= hold_time;
    end
  end

  // COMPARE STAGE
  // A decided head stays in the queue while a pending scan could change the outcome of the
  // descriptor behind it, so that descriptor waits for the scan before it becomes the head
  logic              compare_ok;
  logic              next_clear;
  logic [TRACKS-1:0] match_vector;
  logic [TRACKS-1:0] window_vector;
  logic [TRACKS-1:0] held_vector;
  logic              held_owner;
  logic [TRACKS-1:0] candidate_vector;

  assign compare_ok = !select_phase && !head_spent && head_valid && !env_in_reset
                   && deadline_passed == '0 && passed == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_phase <= 1'b0;
      match_vector <= '0;
      window_vector <= '0;
      held_vector <= '0;
      held_owner <= 1'b0;
      candidate_vector <= '0;
    end else begin
      select_phase <= compare_ok;
      match_vector <= in_window & limits_met & locked;
      window_vector <= in_window & locked;
      held_vector <= window_held;
      held_owner <= head_time == held_time;
      candidate_vector <= limits_met & acquiring & ~pending;
    end
  end

  // SELECT STAGE
  logic [TRACKS-1:0] match_now;
  logic [TRACKS-1:0] candidate_now;
  logic [TRACKS-1:0] candidate_first;
  logic [3:0]        match_index;
  logic [3:0]        candidate_index;
  logic              any_match;
  logic              any_candidate;

  assign match_now = match_vector & locked;
  assign candidate_now = candidate_vector & acquiring;
  assign any_match = match_now != '0;
  assign any_candidate = candidate_now != '0;

  // Each bit checks all lower bits at once, so the choice is not a chain through the tracks
  always_comb begin
    match_index = 4'd0;
    candidate_index = 4'd0;
    for (int track = 0; track < TRACKS; track++) begin
      match_first[track] = match_now[track] && (match_now & TRACKS'((1 << track) - 1)) == '0;
      candidate_first[track] = candidate_now[track] && (candidate_now & TRACKS'((1 << track) - 1)) == '0;
    end
    for (int track = 0; track < TRACKS; track++) begin
      match_index = match_index | (match_first[track] ? 4'(track) : 4'd0);
      candidate_index = candidate_index | (candidate_first[track] ? 4'(track) : 4'd0);
    end
  end

  // SELECTED TRACK FIELDS
  logic [4:0]  selected_interval_index;
  logic [3:0]  selected_location;

  always_comb begin
    selected_interval_index = 5'd0;
    selected_location = 4'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (match_first[track]) begin
        selected_interval_index = selected_interval_index | interval_index[track];
        selected_location = selected_location | read_location[track];
      end
    end
  end

  // DECISION AND RETIRE
  // Each track's take is formed from its own bits and the flags, not from the global decision,
  // which fans out across the queue, the stream and the histories. A decided head leaves the
  // queue at once, unless a scan is pending or starts with it. It then stays until the last
  // cycle of the last pending scan, or until the next descriptor is clear of every pending scan.
  // A scan's last cycle counts only outside the select cycle, in which a take can delay it.
  logic select_go;
  logic prefetch_ready;
  logic hold;
  logic scan_start;
  logic leave;
  logic [TRACKS-1:0] pending_after;

  assign select_go = select_phase && head_valid && !env_in_reset;
  assign match_take = select_go ? match_first & prefetch_valid : '0;
  assign candidate_take = (select_go && !any_match) ? candidate_first : '0;

  assign prefetch_ready = (match_first & prefetch_valid) != '0;
  assign hold = any_match && !prefetch_ready;
  assign decide = select_go && !hold;
  assign scan_start = select_go && !any_match && (candidate_first & scan_armed) != '0;
  assign pending_after = select_phase ? pending : pending & ~scan_ending;
  assign leave = (pending_after == '0 || next_clear) && !env_in_reset;
  assign retire = (decide && !scan_start && leave) || (head_spent && leave);
  assign head_take = retire;

  // The next descriptor and the pending set are both steady from a compare to its select, so the
  // check of the compare cycle serves the select. None is taken from the cycle of a scan start,
  // and the next cycle checks the new scan's hold time as it is formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_spent <= 1'b0;
      next_clear <= 1'b0;
      hold_load <= '0;
    end else begin
      hold_load <= candidate_take & scan_armed;
      next_clear <= next_valid && !next_held && !scan_start && !(hold_load != '0 && hold_next_late);
      if (decide && !retire) begin
        head_spent <= 1'b1;
      end else if (retire || env_in_reset) begin
        head_spent <= 1'b0;
      end
    end
  end

  // The same decision formed again from the takes, so the engine's finish does not wait behind
  // the buffer tree of the global retire
  assign engine_retire = match_take != '0 || candidate_take != '0
                      || (select_go && !any_match && !any_candidate);

  assign match_read = select_go && prefetch_ready;
  assign match_address = {match_index, selected_location};

  always_comb begin
    if (any_match) begin
      decided_track = {4'b0000, match_index};
    end else if (any_candidate) begin
      decided_track = {4'b0100, candidate_index};
    end else begin
      decided_track = 8'hFF;
    end
  end

  // ANOMALY AND INTERVAL HISTORY
  // The interval is formed in the write cycle from the held time and last time, so the subtract
  // does not follow the priority select
  logic [39:0] interval_last;
  logic [39:0] interval;

  assign interval = anomaly_time - interval_last;
  assign interval_data = (interval[39:32] != 8'd0) ? 32'hFFFF_FFFF : interval[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anomaly <= 1'b0;
      interval_write <= 1'b0;
    end else begin
      anomaly <= decide && !any_match && ((window_vector & locked) != '0 || (held_vector != '0 && held_owner));
      interval_write <= match_read;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      anomaly_time <= head_time;
    end
    if (match_read) begin
      interval_address <= {match_index, selected_interval_index};
      interval_last <= selected_last_time;
    end
  end

endmodule
