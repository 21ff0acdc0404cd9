`timescale 1ns / 1ps

module timed_pulses_tb;

  // Patterns 0 to 3 leave the functional clock gates as reset and the
  // unloaded chains leave them, so their registers may see no pulse; patterns
  // 4 and 5 force those gates open, and every register then counts.
  localparam int PATTERNS = 6;
  localparam int GATES_OPEN_FROM = 4;
  localparam int SHIFT_CLOCKS = 3;        // per pattern
  localparam realtime ENV_PERIOD = 7.273;
  localparam realtime ENV_HIGH = 3.636;
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime PRI_HIGH = 4.166;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam realtime TCK_PERIOD = 40.0;

  // An edge at a register belongs to the latest rising edge of a clock at its
  // pin that lies LATENCY_MIN to LATENCY_MAX before it. The window holds the
  // 2.7 ns insertion target with the 0.6 ns skew target past it and the fast
  // corner's shorter trees, and it stays well under the 7.273 ns period, so
  // every edge has exactly one source edge.
  localparam realtime LATENCY_MIN = 0.2;
  localparam realtime LATENCY_MAX = 4.0;
  // Both pulses take the same cells to a register, so their spacing there
  // differs from the period only by the slew each one meets.
  localparam realtime SPACING_TOLERANCE = 0.010;
  // A gate that opens or closes inside a pulse clips it well beyond this.
  localparam realtime WIDTH_TOLERANCE = 0.5;

  `include "monitor_sizes.vh"

  // PORTS
  logic         clk_env = 1'b0;
  logic         clk_pri = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_env_n = 1'b0;
  logic         rst_pri_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         occ_env_fire = 1'b0;
  logic         occ_pri_fire = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          dsc_valid;
  wire  [127:0] dsc_data;
  wire  [7:0]   dsc_track;
  wire          trg_missing;
  wire          trg_anomaly;
  wire  [39:0]  trg_time;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  pdw dut (
    .clk_env      (clk_env),
    .smp_valid    (1'b0),
    .smp_data     (128'd0),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (1'b1),
    .dsc_data     (dsc_data),
    .dsc_track    (dsc_track),
    .trg_missing  (trg_missing),
    .trg_anomaly  (trg_anomaly),
    .trg_time     (trg_time),
    .hclk         (hclk),
    .hsel         (1'b0),
    .haddr        (32'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .clk_pri      (clk_pri),
    .tck          (tck),
    .rst_env_n    (rst_env_n),
    .rst_pri_n    (rst_pri_n),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .occ_env_fire (occ_env_fire),
    .occ_pri_fire (occ_pri_fire),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // DELAY ANNOTATION
  initial begin
    `include "annotate.vh"
  end

  // CONTROLLER PINS FOR THE WAVEFORMS
  wire env_gate_enable = dut.\u_clk.u_occ_env.u_gate.u_cell .GATE;
  wire env_gated_clock = dut.\u_clk.u_occ_env.u_gate.u_cell .GCLK;
  wire env_select_tck = dut.\u_clk.u_occ_env.u_mux.u_cell .S;
  wire env_root = dut.\u_clk.u_occ_env.u_mux.u_cell .X;
  wire pri_gate_enable = dut.\u_clk.u_occ_pri.u_gate.u_cell .GATE;
  wire pri_gated_clock = dut.\u_clk.u_occ_pri.u_gate.u_cell .GCLK;
  wire pri_select_tck = dut.\u_clk.u_occ_pri.u_mux.u_cell .S;
  wire pri_root = dut.\u_clk.u_occ_pri.u_mux.u_cell .X;

  // CLOCKS
  // Each source notes its rising edge before making it.
  realtime env_rise = -100.0;
  realtime pri_rise = -100.0;
  realtime tck_rise = -100.0;
  logic    tck_hold = 1'b0;               // keeps tck low while scan_en changes
  int      tck_edges = 0;

  initial begin
    forever begin
      env_rise = $realtime;
      clk_env = 1'b1;
      #(ENV_HIGH);
      clk_env = 1'b0;
      #(ENV_PERIOD - ENV_HIGH);
    end
  end

  initial begin
    #1.3;
    forever begin
      pri_rise = $realtime;
      clk_pri = 1'b1;
      #(PRI_HIGH);
      clk_pri = 1'b0;
      #(PRI_PERIOD - PRI_HIGH);
    end
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  initial begin
    forever begin
      #(TCK_PERIOD / 2.0);
      if (!tck_hold) begin
        tck_rise = $realtime;
        tck_edges++;
        tck = 1'b1;
      end
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  function automatic logic in_window(input realtime latency);
    return latency >= LATENCY_MIN && latency <= LATENCY_MAX;
  endfunction

  // EDGE MONITORS
  // Domains: 0 clk_env, 1 clk_pri, 2 hclk.
  logic    counting = 1'b0;
  logic    gates_open = 1'b0;
  int      shift_edges [MONITORED_FLOPS];
  int      capture_edges [MONITORED_FLOPS];
  realtime first_edge [MONITORED_FLOPS];
  realtime last_edge [MONITORED_FLOPS];
  logic    flop_gated [MONITORED_FLOPS];
  int      flop_domain [MONITORED_FLOPS];
  realtime source_edge [2][4];            // port edges that the capture edges came from
  int      source_edges [2];
  int      stray_shift [3];
  int      stray_capture [3];
  int      tck_in_capture [3];
  int      unknown_edges [3];
  int      unknown_gated [3];
  realtime latency_low [3];               // capture, tck at the hclk registers
  realtime latency_high [3];
  realtime shift_low;
  realtime shift_high;
  realtime width_low [2];
  realtime width_high [2];
  int      short_pulses [2];

  task automatic note_latency(input int domain, input realtime latency);
    if (latency < latency_low[domain]) latency_low[domain] = latency;
    if (latency > latency_high[domain]) latency_high[domain] = latency;
  endtask

  task automatic note_edge(input int index, input logic level);
    int      domain;
    realtime now;
    realtime source;
    domain = flop_domain[index];
    now = $realtime;
    if (level !== 1'b1) begin
      if (flop_gated[index]) unknown_gated[domain]++;
      else unknown_edges[domain]++;
    end
    if (scan_en) begin
      shift_edges[index]++;
      if (!in_window(now - tck_rise)) stray_shift[domain]++;
      else begin
        if (now - tck_rise < shift_low) shift_low = now - tck_rise;
        if (now - tck_rise > shift_high) shift_high = now - tck_rise;
      end
      return;
    end
    if (domain == 2) begin
      capture_edges[index]++;
      if (in_window(now - tck_rise)) note_latency(domain, now - tck_rise);
      else stray_capture[domain]++;
      return;
    end
    source = domain ? pri_rise : env_rise;
    if (!in_window(now - source)) begin
      stray_capture[domain]++;
      if (in_window(now - tck_rise)) tck_in_capture[domain]++;
      return;
    end
    if (level !== 1'b1) return;
    note_latency(domain, now - source);
    if (capture_edges[index] == 0) first_edge[index] = now;
    last_edge[index] = now;
    capture_edges[index]++;
    if (source_edges[domain] == 0 || source_edge[domain][(source_edges[domain] - 1) % 4] != source) begin
      source_edge[domain][source_edges[domain] % 4] = source;
      source_edges[domain]++;
    end
  endtask

  task automatic note_fall(input int index, input logic level);
    int      domain;
    realtime width;
    domain = flop_domain[index];
    if (scan_en || domain == 2 || level !== 1'b0 || capture_edges[index] == 0) return;
    width = $realtime - last_edge[index];
    if (width < width_low[domain]) width_low[domain] = width;
    if (width > width_high[domain]) width_high[domain] = width;
    if (width < (domain ? PRI_HIGH : ENV_HIGH) - WIDTH_TOLERANCE
        || width > (domain ? PRI_HIGH : ENV_HIGH) + WIDTH_TOLERANCE) short_pulses[domain]++;
  endtask

  `include "monitors.vh"
  `include "gates.vh"
  `include "falls.vh"

  // PROTOCOL STEPS
  task automatic shift(input int clocks);
    for (int cycle = 0; cycle < clocks; cycle++) begin
      @(negedge tck);
      scan_in = $urandom;
    end
    @(negedge tck);
  endtask

  // tck stays low for a period before and after the change.
  task automatic set_scan_en(input logic value, input realtime offset);
    tck_hold = 1'b1;
    #(TCK_PERIOD + offset);
    scan_en = value;
    #(TCK_PERIOD - offset);
    tck_hold = 1'b0;
  endtask

  // CHECKS PER PATTERN
  int failures = 0;
  int shift_tck_edges;
  int expected_edges [2];
  int wrong_count [2];
  int wrong_spacing [2];
  int wrong_shift [3];

  task automatic check_pattern(input int pattern, input int fired);
    int      bad;
    int      domain;
    realtime spacing;
    bad = 0;
    for (domain = 0; domain < 3; domain++) wrong_shift[domain] = 0;
    for (domain = 0; domain < 2; domain++) begin
      wrong_count[domain] = 0;
      wrong_spacing[domain] = 0;
      expected_edges[domain] = (fired == domain) ? 2 : 0;
    end
    for (int index = 0; index < MONITORED_FLOPS; index++) begin
      domain = flop_domain[index];
      if (domain < 2) begin
        if (flop_gated[index] && !gates_open ? capture_edges[index] > expected_edges[domain]
                              : capture_edges[index] != expected_edges[domain])
          wrong_count[domain]++;
        spacing = last_edge[index] - first_edge[index] - (domain ? PRI_PERIOD : ENV_PERIOD);
        if (capture_edges[index] == 2 && (spacing > SPACING_TOLERANCE || spacing < -SPACING_TOLERANCE))
          wrong_spacing[domain]++;
      end
      if (shift_edges[index] != shift_tck_edges) wrong_shift[domain]++;
    end
    for (domain = 0; domain < 2; domain++) begin
      if (gates_open) $write("pattern %0d (gates open), ", pattern);
      else $write("pattern %0d, ", pattern);
      $write("%s: %0d pulses", domain ? "clk_pri" : "clk_env", source_edges[domain]);
      if (source_edges[domain] == 2)
        $write(" %.3f ns apart at the pin, latency %.3f to %.3f ns, width %.3f to %.3f ns",
          source_edge[domain][1] - source_edge[domain][0], latency_low[domain], latency_high[domain],
          width_low[domain], width_high[domain]);
      $display("; %0d registers with a wrong count, %0d with a wrong spacing, %0d short or long pulses, %0d stray, %0d from tck, %0d unknown (%0d gated)",
        wrong_count[domain], wrong_spacing[domain], short_pulses[domain], stray_capture[domain],
        tck_in_capture[domain], unknown_edges[domain], unknown_gated[domain]);
      if (source_edges[domain] != expected_edges[domain]) bad++;
      if (source_edges[domain] == 2) begin
        spacing = source_edge[domain][1] - source_edge[domain][0] - (domain ? PRI_PERIOD : ENV_PERIOD);
        if (spacing > SPACING_TOLERANCE || spacing < -SPACING_TOLERANCE) bad++;
      end
      if (wrong_count[domain] || wrong_spacing[domain] || short_pulses[domain] || stray_capture[domain]
          || tck_in_capture[domain] || unknown_edges[domain] || (gates_open && unknown_gated[domain])) bad++;
    end
    for (domain = 0; domain < 3; domain++) begin
      if (wrong_shift[domain] || stray_shift[domain]) begin
        $display("pattern %0d, domain %0d: %0d registers missed shift clocks, %0d stray shift edges",
          pattern, domain, wrong_shift[domain], stray_shift[domain]);
        bad++;
      end
    end
    $display("pattern %0d, tck: latency %.3f to %.3f ns in shift, %.3f to %.3f ns at the hclk registers in capture",
      pattern, shift_low, shift_high, latency_low[2], latency_high[2]);
    if (stray_capture[2] || unknown_edges[2]) begin
      $display("pattern %0d, hclk: %0d capture edges away from tck, %0d unknown", pattern, stray_capture[2],
        unknown_edges[2]);
      bad++;
    end
    if (bad) failures++;
  endtask

  task automatic clear_counts;
    for (int index = 0; index < MONITORED_FLOPS; index++) begin
      shift_edges[index] = 0;
      capture_edges[index] = 0;
    end
    shift_low = 1.0e9;
    shift_high = 0.0;
    for (int domain = 0; domain < 3; domain++) begin
      stray_shift[domain] = 0;
      stray_capture[domain] = 0;
      tck_in_capture[domain] = 0;
      unknown_edges[domain] = 0;
      unknown_gated[domain] = 0;
      latency_low[domain] = 1.0e9;
      latency_high[domain] = 0.0;
    end
    for (int domain = 0; domain < 2; domain++) begin
      source_edges[domain] = 0;
      width_low[domain] = 1.0e9;
      width_high[domain] = 0.0;
      short_pulses[domain] = 0;
    end
  endtask

  // SEQUENCE
  // The waveforms cover the first pattern of each controller.
  int      fired;
  int      tck_before;
  realtime offset;

  initial begin
    $dumpfile(`PULSE_VCD);
    $dumpvars(0, clk_env, clk_pri, tck, test_mode, scan_en, occ_env_fire, occ_pri_fire);
    $dumpvars(0, env_gate_enable, env_gated_clock, env_select_tck, env_root);
    $dumpvars(0, pri_gate_enable, pri_gated_clock, pri_select_tck, pri_root);
    `include "dumps.vh"
    $dumpoff;

    // Functional reset, then test mode with the resets released.
    #(4 * TCK_PERIOD);
    rst_env_n = 1'b1;
    rst_pri_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    #(2 * TCK_PERIOD);
    @(negedge tck);
    test_mode = 1'b1;
    set_scan_en(1'b1, 0.0);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      fired = pattern % 2;
      offset = 1.3 * pattern;
      clear_counts();
      counting = 1'b1;
      tck_before = tck_edges;
`ifndef PULSE_GATES_SHUT
      gates_open = pattern >= GATES_OPEN_FROM;
      if (gates_open) open_gates();
`else
      gates_open = 1'b0;
`endif
      shift(SHIFT_CLOCKS);
      shift_tck_edges = tck_edges - tck_before;

      if (pattern < 2) $dumpon;
      set_scan_en(1'b0, offset);
      #(TCK_PERIOD + 0.7 * pattern);
      if (fired) occ_pri_fire = 1'b1;
      else occ_env_fire = 1'b1;
      #(4 * TCK_PERIOD);
      occ_env_fire = 1'b0;
      occ_pri_fire = 1'b0;
      #(TCK_PERIOD);
      set_scan_en(1'b1, offset);
      $dumpoff;
      counting = 1'b0;
`ifdef PULSE_GATES_SHUT
      gates_open = pattern >= GATES_OPEN_FROM;  // counted as open, left shut
`endif
      check_pattern(pattern, fired);
      if (gates_open) release_gates();
    end

    if (failures) $display("TIMED PULSES FAIL: %0d of %0d patterns", failures, PATTERNS);
    else $display("TIMED PULSES PASS: %0d patterns, two functional pulses each, no tck edge in capture; %0d functional gates forced open from pattern %0d",
      PATTERNS, FUNCTIONAL_GATES, GATES_OPEN_FROM);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((40 + PATTERNS * (SHIFT_CLOCKS + 20)) * TCK_PERIOD);
    $display("TIMED PULSES FAIL: watchdog");
    $finish;
  end

endmodule
