// PRI matcher of the clk_pri domain with its track slices, triggers, stream and histories.
module pdw_matcher #(
  parameter int TRACKS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         env_in_reset,

  // QUEUE HEAD
  input  logic         head_valid,
  // Head bit 127 is always 0, and the stream and the history fill in their own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         empty,
  input  logic         rest_empty,
  output logic         head_take,
  input  logic         next_valid,
  // Of the next descriptor only the time, width and frequency are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] next_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // WATERMARK
  input  logic         wm_valid,
  input  logic [39:0]  wm_time,
  input  logic         wm_open,
  input  logic [39:0]  wm_now,

  // DESCRIPTOR STREAM
  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [7:0]   dsc_track,
  input  logic         dsc_ready,

  // TRIGGERS
  output logic         trg_missing,
  output logic         trg_anomaly,
  output logic [39:0]  trg_time,

  // LOCAL BUS
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic         bus_error,
  output logic [31:0]  bus_read_data
);

  // HEAD FIELDS
  logic [39:0] head_time;
  logic [19:0] head_width;
  logic [15:0] head_frequency;

  assign head_time = head_data[39:0];
  assign head_width = head_data[59:40];
  assign head_frequency = head_data[107:92];

  // WATERMARK
  // With the open pulse alone in flight, cycles alternate between finding the tracks it can
  // still match and judging deadlines, and the bundle is held across each pair
  logic        watermark_valid;
  logic        watermark_open;
  logic [39:0] watermark_time;
  logic [39:0] watermark_now;
  logic        open_mode;
  logic        open_check;
  logic        probe_open;
  logic [39:0] probe_time;
  logic [39:0] open_span;
  logic        judge;

  assign open_mode = !head_valid && empty && watermark_open;

  // A decided head that waits in the queue is judged past from its second cycle of waiting. The
  // watermark register then holds, from the cycle before, the time of the descriptor behind it,
  // or the front end's watermark when nothing is queued or in flight behind it, or else the
  // head's own time. The next descriptor only changes on a pop, which ends the wait.
  logic        head_spent;
  logic        spent_seen;
  logic        probe_head;
  logic [39:0] spent_time;

  assign spent_time = next_valid ? next_data[39:0] : rest_empty ? wm_time : head_time;
  assign probe_head = head_valid && !(head_spent && spent_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spent_seen <= 1'b0;
    end else begin
      spent_seen <= head_spent;
    end
  end

  // env_in_reset clears the queue's read side on the edge that sets it, so the head, the empty
  // flag and the watermark bundle are not read from that edge on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_check <= 1'b0;
    end else begin
      open_check <= open_mode && !open_check && !env_in_reset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_valid <= 1'b0;
      watermark_open <= 1'b0;
      watermark_time <= 40'd0;
      watermark_now <= 40'd0;
    end else if (env_in_reset) begin
      watermark_valid <= 1'b0;
      watermark_open <= 1'b0;
    end else if (!(open_mode && open_check)) begin
      watermark_valid <= wm_valid;
      watermark_open <= wm_open;
      watermark_time <= head_spent ? spent_time : wm_time;
      watermark_now <= wm_now;
    end
  end

  // The open pulse is probed without the queue's empty flag, which is late. Without a head a
  // non-empty queue clears judge, so the probe chosen then never reaches a register that is used.
  assign probe_open = !head_valid && watermark_open && !open_check;
  assign probe_time = probe_head ? head_time : watermark_time;
  assign open_span = watermark_now - watermark_time;
  assign judge = watermark_valid && !env_in_reset && (head_valid || (empty && !(open_mode && open_check)));

  // TRACK SIGNALS
  logic [TRACKS-1:0]       track_write;
  logic [3:0]              track_offset;
  logic [3:0]              track_read_offset;
  logic [31:0]             track_data;
  logic [TRACKS-1:0][31:0] track_read_data;
  logic [TRACKS-1:0]       track_interval_write;
  logic [19:0]             track_width_bound;
  logic [TRACKS-1:0]       in_window;
  logic [TRACKS-1:0]       window_held;
  logic [TRACKS-1:0]       hold_set;
  logic                    hold_renew;
  logic [39:0]             hold_time;
  logic [TRACKS-1:0]       scan_armed;
  logic [TRACKS-1:0]       holds_next;
  logic [TRACKS-1:0]       hold_load;
  logic                    next_held;
  logic                    hold_next_late;
  logic [TRACKS-1:0][19:0] width_ceiling;
  logic                    decide;
  logic                    retire;
  logic [TRACKS-1:0]       limits_met;
  logic [TRACKS-1:0]       deadline_passed;
  logic [TRACKS-1:0]       passed;
  logic [TRACKS-1:0]       advance;
  logic [TRACKS-1:0][39:0] deadline;
  logic [TRACKS-1:0]       match_take;
  logic [TRACKS-1:0]       candidate_take;
  logic [TRACKS-1:0]       engine_done;
  logic                    engine_lock;
  logic [7:0]              engine_mask;
  logic [2:0]              engine_slot;
  logic [39:0]             engine_time;
  logic [39:0]             engine_window;
  logic [23:0]             engine_tolerance;
  logic [TRACKS-1:0]       read_issue;
  logic [TRACKS-1:0]       prefetch_load;
  logic [31:0]             stagger_read_data;
  logic [31:0]             stagger_data;
  logic [TRACKS-1:0]       need_read;
  logic [TRACKS-1:0][3:0]  read_location;
  logic [TRACKS-1:0]       locked;
  logic [TRACKS-1:0]       acquiring;
  logic [TRACKS-1:0]       restart;
  logic [TRACKS-1:0]       pending;
  logic [TRACKS-1:0]       scan_ending;
  logic [TRACKS-1:0][23:0] window_half;
  logic [TRACKS-1:0]       prefetch_valid;
  logic [TRACKS-1:0][23:0] tolerance;
  logic [TRACKS-1:0][39:0] last_time;
  logic [TRACKS-1:0][39:0] candidate_time;
  logic [TRACKS-1:0][7:0]  candidate_mask;
  logic [TRACKS-1:0][2:0]  length;
  logic [TRACKS-1:0]       bank_in_use;
  logic [TRACKS-1:0][4:0]  interval_index;

  // TRACK SLICES
  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    pdw_track u_track (
      .clk             (clk),
      .rst_n           (rst_n),
      .env_in_reset    (env_in_reset),
      .config_write    (track_write[track]),
      .config_offset   (track_offset),
      .config_data     (track_data),
      .read_offset     (track_read_offset),
      .read_data       (track_read_data[track]),
      .interval_write  (track_interval_write[track]),
      .width_bound     (track_width_bound),
      .probe_time      (probe_time),
      .probe_now       (watermark_now),
      .probe_may_use_now (probe_open),
      .open_check      (open_mode && open_check),
      .probe_width     (head_width),
      .probe_frequency (head_frequency),
      .open_span       (open_span),
      .in_window       (in_window[track]),
      .limits_met      (limits_met[track]),
      .next_width      (next_data[59:40]),
      .next_frequency  (next_data[107:92]),
      .holds_next      (holds_next[track]),
      .judge           (judge),
      .deadline_passed (deadline_passed[track]),
      .passed          (passed[track]),
      .advance         (advance[track]),
      .deadline        (deadline[track]),
      .window_held     (window_held[track]),
      .hold_set        (hold_set[track]),
      .hold_renew      (hold_renew),
      .decide          (decide),
      .match_take      (match_take[track]),
      .candidate_take  (candidate_take[track]),
      .engine_done     (engine_done[track]),
      .engine_lock     (engine_lock),
      .engine_mask     (engine_mask),
      .engine_slot     (engine_slot),
      .head_time       (head_time),
      .engine_time     (engine_time),
      .engine_window   (engine_window),
      .engine_tolerance (engine_tolerance),
      .read_issue      (read_issue[track]),
      .prefetch_load   (prefetch_load[track]),
      .stagger_data    (stagger_data),
      .need_read       (need_read[track]),
      .read_location   (read_location[track]),
      .locked          (locked[track]),
      .acquiring       (acquiring[track]),
      .restart         (restart[track]),
      .pending         (pending[track]),
      .prefetch_valid  (prefetch_valid[track]),
      .tolerance       (tolerance[track]),
      .window_half     (window_half[track]),
      .width_ceiling   (width_ceiling[track]),
      .last_time       (last_time[track]),
      .candidate_time  (candidate_time[track]),
      .candidate_mask  (candidate_mask[track]),
      .length          (length[track]),
      .bank_in_use     (bank_in_use[track]),
      .interval_index  (interval_index[track])
    );
    assign scan_armed[track] = candidate_mask[track] != 8'd0;
  end

  // The open pulse's t_open of a judgement, in the cycle in which that judgement's advances keep
  // their windows
  always_ff @(posedge clk) begin
    hold_time <= watermark_time;
  end

  // SHARED OPERANDS
  // The select cycle and the start of a candidate scan never coincide, so they share these muxes.
  // A pending track's half-width is the TRK_TOL of its take, with which the scan judges and locks.
  logic              select_phase;
  logic [TRACKS-1:0] match_first;
  logic [TRACKS-1:0] pending_first;
  logic [TRACKS-1:0] operand_select;
  logic [23:0]       selected_tolerance;
  logic [39:0]       selected_last_time;

  assign operand_select = select_phase ? match_first : pending_first;

  always_comb begin
    selected_tolerance = 24'd0;
    selected_last_time = 40'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (operand_select[track]) begin
        selected_tolerance = selected_tolerance | window_half[track];
        selected_last_time = selected_last_time | last_time[track];
      end
    end
  end

  // COMPARE AND SELECT
  logic         match_read;
  logic [7:0]   match_address;
  logic         engine_retire;
  logic [7:0]   decided_track;
  logic         anomaly;
  logic [39:0]  anomaly_time;
  logic         interval_write;
  logic [8:0]   interval_address;
  logic [31:0]  interval_data;

  pdw_track_select #(
    .TRACKS (TRACKS)
  ) u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .env_in_reset     (env_in_reset),
    .head_valid       (head_valid),
    .head_time        (head_time),
    .head_take        (head_take),
    .in_window        (in_window),
    .window_held      (window_held),
    .hold_set         (hold_set),
    .hold_time        (hold_time),
    .hold_renew       (hold_renew),
    .limits_met       (limits_met),
    .locked           (locked),
    .acquiring        (acquiring),
    .deadline_passed  (deadline_passed),
    .passed           (passed),
    .pending          (pending),
    .scan_ending      (scan_ending),
    .scan_armed       (scan_armed),
    .next_valid       (next_valid),
    .next_held        (next_held),
    .hold_next_late   (hold_next_late),
    .hold_load        (hold_load),
    .prefetch_valid   (prefetch_valid),
    .interval_index     (interval_index),
    .read_location      (read_location),
    .match_first        (match_first),
    .selected_last_time (selected_last_time),
    .select_phase       (select_phase),
    .match_take         (match_take),
    .candidate_take     (candidate_take),
    .match_read       (match_read),
    .match_address    (match_address),
    .decide           (decide),
    .retire           (retire),
    .head_spent       (head_spent),
    .engine_retire    (engine_retire),
    .decided_track    (decided_track),
    .anomaly          (anomaly),
    .anomaly_time     (anomaly_time),
    .interval_write   (interval_write),
    .interval_address (interval_address),
    .interval_data    (interval_data)
  );

  // HOLD TIME
  // A take that starts a scan forms its hold time, the candidate's time plus the shortest interval
  // written to the track less h and one, in the next cycle. No window of the scan's lock can start
  // before it. An interval of 4,097 or less counts as 0. The taking track's operands are picked in
  // the select cycle. One register keeps the earliest hold time of the scans pending since none
  // was, so a descriptor past it waits for all of them.
  logic [19:0] take_ceiling;
  logic [23:0] take_tolerance;
  logic [20:0] hold_interval;
  logic [23:0] hold_tolerance;
  logic [39:0] hold_new;
  logic [39:0] hold_earliest;
  logic        hold_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] hold_order;
  logic [40:0] new_offset;
  logic [40:0] next_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        next_late;

  always_comb begin
    take_ceiling = 20'd0;
    take_tolerance = 24'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (candidate_take[track]) begin
        take_ceiling = take_ceiling | width_ceiling[track];
        take_tolerance = take_tolerance | tolerance[track];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_interval <= (take_ceiling == 20'd0) ? 21'd0 : {1'b0, take_ceiling} + 21'd4097;
    hold_tolerance <= take_tolerance;
  end

  assign hold_new = anomaly_time + {19'd0, hold_interval} + {16'hFFFF, ~hold_tolerance};
  assign hold_order = {1'b0, hold_new} - {1'b0, hold_earliest};
  assign hold_other = (pending & ~hold_load) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_earliest <= 40'd0;
    end else if (hold_load != '0 && (!hold_other || hold_order[39])) begin
      hold_earliest <= hold_new;
    end
  end

  // The low bits of a difference are zero exactly when those of the operands are equal
  assign new_offset = {1'b0, hold_new} - {1'b0, next_data[39:0]};
  assign hold_next_late = new_offset[39] && hold_new[38:0] != next_data[38:0];
  assign next_offset = {1'b0, hold_earliest} - {1'b0, next_data[39:0]};
  assign next_late = next_offset[39] && hold_earliest[38:0] != next_data[38:0];
  assign next_held = holds_next != '0 || (hold_other && next_late);

  // ACQUISITION
  logic       engine_request;
  logic [7:0] engine_address;
  logic       engine_grant;

  pdw_acquisition #(
    .TRACKS (TRACKS)
  ) u_acquisition (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending        (pending),
    .acquiring      (acquiring),
    .restart            (restart),
    .candidate_time     (candidate_time),
    .candidate_mask     (candidate_mask),
    .length             (length),
    .bank_in_use        (bank_in_use),
    .pending_first      (pending_first),
    .selected_tolerance (selected_tolerance),
    .selected_last_time (selected_last_time),
    .select_phase       (select_phase),
    .retire             (engine_retire),
    .read_request   (engine_request),
    .read_address   (engine_address),
    .read_grant     (engine_grant),
    .stagger_data   (stagger_data),
    .done           (engine_done),
    .ending         (scan_ending),
    .lock           (engine_lock),
    .result_mask    (engine_mask),
    .result_slot    (engine_slot),
    .result_time    (engine_time),
    .result_window  (engine_window),
    .result_tolerance (engine_tolerance)
  );

  // STAGGER SRAM
  logic        stagger_bus_request;
  logic [7:0]  stagger_bus_address;
  logic        stagger_bus_grant;
  logic        stagger_enable;
  logic        stagger_write;
  logic [7:0]  stagger_address;
  logic [31:0] stagger_write_data;

  pdw_stagger_port #(
    .TRACKS (TRACKS)
  ) u_stagger_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .match_read     (match_read),
    .match_take     (match_take),
    .match_address  (match_address),
    .need_read      (need_read),
    .read_location  (read_location),
    .engine_request (engine_request),
    .engine_address (engine_address),
    .engine_grant   (engine_grant),
    .bus_request    (stagger_bus_request),
    .bus_write      (bus_write),
    .bus_address    (stagger_bus_address),
    .bus_write_data (bus_write_data),
    .bus_grant      (stagger_bus_grant),
    .read_issue     (read_issue),
    .prefetch_load  (prefetch_load),
    .stagger_data   (stagger_data),
    .ram_enable     (stagger_enable),
    .ram_write      (stagger_write),
    .ram_address    (stagger_address),
    .ram_write_data (stagger_write_data),
    .ram_read_data  (stagger_read_data)
  );

  pdw_sram_1p #(
    .WORDS (256),
    .WIDTH (32)
  ) u_stag_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stagger_enable),
    .write      (stagger_write),
    .address    (stagger_address),
    .write_data (stagger_write_data),
    .read_data  (stagger_read_data)
  );

  // TRIGGERS
  pdw_trigger #(
    .TRACKS (TRACKS)
  ) u_trigger (
    .clk          (clk),
    .rst_n        (rst_n),
    .anomaly      (anomaly),
    .anomaly_time (anomaly_time),
    .advance      (advance),
    .deadline     (deadline),
    .trg_missing  (trg_missing),
    .trg_anomaly  (trg_anomaly),
    .trg_time     (trg_time)
  );

  // DESCRIPTOR STREAM
  logic         fifo_pop;
  logic         fifo_not_empty;
  logic [127:0] fifo_data;
  logic [7:0]   fifo_track;
  logic         stream_lost_clear;
  logic [15:0]  stream_lost;

  pdw_stream_fifo u_stream_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (decide),
    .commit     (retire || env_in_reset),
    .push_data  (head_data[126:0]),
    .push_track (decided_track),
    .pop        (fifo_pop),
    .not_empty  (fifo_not_empty),
    .head_data  (fifo_data),
    .head_track (fifo_track),
    .lost_clear (stream_lost_clear),
    .lost_count (stream_lost)
  );

  pdw_stream_output u_stream_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_track     (fifo_track),
    .fifo_pop       (fifo_pop),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_track      (dsc_track),
    .dsc_ready      (dsc_ready)
  );

  // HISTORIES
  logic [31:0]  history_count;
  logic         descriptor_request;
  logic [8:0]   descriptor_entry;
  logic         descriptor_grant;
  logic [127:0] snapshot;
  logic         interval_request;
  logic [8:0]   interval_read_address;
  logic         interval_grant;
  logic [31:0]  interval_read_data;
  logic         descriptor_enable;
  logic         descriptor_write;
  logic [8:0]   descriptor_address;
  logic [127:0] descriptor_write_data;
  logic [127:0] descriptor_read_data;
  logic         interval_enable;
  logic         interval_ram_write;
  logic [8:0]   interval_ram_address;
  logic [31:0]  interval_write_data;
  logic [31:0]  interval_ram_read_data;

  pdw_history u_history (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .select_phase           (select_phase),
    .retire                 (decide),
    .retire_data            (head_data[126:0]),
    .interval_write         (interval_write),
    .interval_address       (interval_address),
    .interval_data          (interval_data),
    .history_count          (history_count),
    .descriptor_request     (descriptor_request),
    .descriptor_entry       (descriptor_entry),
    .descriptor_grant       (descriptor_grant),
    .snapshot               (snapshot),
    .interval_request       (interval_request),
    .interval_read_address  (interval_read_address),
    .interval_grant         (interval_grant),
    .interval_read_data     (interval_read_data),
    .descriptor_enable      (descriptor_enable),
    .descriptor_write       (descriptor_write),
    .descriptor_address     (descriptor_address),
    .descriptor_write_data  (descriptor_write_data),
    .descriptor_read_data   (descriptor_read_data),
    .interval_enable        (interval_enable),
    .interval_ram_write     (interval_ram_write),
    .interval_ram_address   (interval_ram_address),
    .interval_write_data    (interval_write_data),
    .interval_ram_read_data (interval_ram_read_data)
  );

  pdw_sram_1p #(
    .WORDS (512),
    .WIDTH (32)
  ) u_ival_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (interval_enable),
    .write      (interval_ram_write),
    .address    (interval_ram_address),
    .write_data (interval_write_data),
    .read_data  (interval_ram_read_data)
  );

  pdw_sram_1p #(
    .WORDS (512),
    .WIDTH (64)
  ) u_hist_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data[63:0]),
    .read_data  (descriptor_read_data[63:0])
  );

  pdw_sram_1p #(
    .WORDS (512),
    .WIDTH (64)
  ) u_hist_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data[127:64]),
    .read_data  (descriptor_read_data[127:64])
  );

  // REGISTERS
  pdw_matcher_registers #(
    .TRACKS (TRACKS)
  ) u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_read_data      (bus_read_data),
    .track_write        (track_write),
    .track_offset       (track_offset),
    .track_read_offset  (track_read_offset),
    .track_data         (track_data),
    .track_read_data    (track_read_data),
    .track_interval_write (track_interval_write),
    .track_width_bound  (track_width_bound),
    .stream_lost        (stream_lost),
    .stream_lost_clear  (stream_lost_clear),
    .history_count      (history_count),
    .stagger_request    (stagger_bus_request),
    .stagger_address    (stagger_bus_address),
    .stagger_grant      (stagger_bus_grant),
    .stagger_data       (stagger_data),
    .interval_request   (interval_request),
    .interval_address   (interval_read_address),
    .interval_grant     (interval_grant),
    .interval_data      (interval_read_data),
    .descriptor_request (descriptor_request),
    .descriptor_entry   (descriptor_entry),
    .descriptor_grant   (descriptor_grant),
    .snapshot           (snapshot)
  );

endmodule
