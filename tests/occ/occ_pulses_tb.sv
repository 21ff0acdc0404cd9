`timescale 1ns / 1ps

module occ_pulses_tb;

  localparam int CHAINS = 8;
  localparam int PATTERNS = 8;
  localparam int SHIFT_CLOCKS = 48;       // per pattern after the first full load
  localparam realtime ENV_PERIOD = 7.273;
  localparam realtime ENV_HIGH = 3.636;
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime PRI_HIGH = 4.166;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime TOLERANCE = 0.002;

  `include "monitor_sizes.vh"

  int chain_length [CHAINS];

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

  // CLOCKS
  // Each source notes its rising edge before making it, so a monitor woken
  // by that edge already sees the new time.
  realtime env_rise = -1.0;
  realtime pri_rise = -1.0;
  realtime tck_rise = -1.0;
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

  function automatic logic near(input realtime time_a, input realtime time_b);
    return (time_a - time_b < TOLERANCE) && (time_b - time_a < TOLERANCE);
  endfunction

  // EDGE MONITORS
  // Domains: 0 clk_env, 1 clk_pri, 2 hclk.
  logic    counting = 1'b0;
  int      shift_edges [MONITORED_FLOPS];
  int      capture_edges [MONITORED_FLOPS];
  logic    flop_gated [MONITORED_FLOPS];
  int      flop_domain [MONITORED_FLOPS];
  int      domain_edges [2];              // distinct capture edge times in this pattern
  realtime domain_edge_time [2][4];
  int      stray_shift [3];
  int      stray_capture [3];
  int      tck_in_capture [3];
  int      unknown_edges [3];
  int      unknown_gated [3];
  int      edge_domain;
  realtime edge_time;

  // A gated register may see an unknown edge where its enable comes from an
  // unwritten SRAM word. Such an edge must still fall on a functional edge.
  task automatic note_edge(input int index, input logic level);
    edge_domain = flop_domain[index];
    edge_time = $realtime;
    if (level !== 1'b1) begin
      if (flop_gated[index]) unknown_gated[edge_domain]++;
      else unknown_edges[edge_domain]++;
    end
    if (scan_en) begin
      shift_edges[index]++;
      if (!near(edge_time, tck_rise)) stray_shift[edge_domain]++;
    end else if (edge_domain == 2) begin
      capture_edges[index]++;
      if (!near(edge_time, tck_rise)) stray_capture[edge_domain]++;
    end else begin
      if (!near(edge_time, edge_domain ? pri_rise : env_rise)) begin
        stray_capture[edge_domain]++;
        if (near(edge_time, tck_rise)) tck_in_capture[edge_domain]++;
      end
      if (level !== 1'b1) return;
      capture_edges[index]++;
      if (domain_edges[edge_domain] == 0 || !near(edge_time, domain_edge_time[edge_domain][(domain_edges[edge_domain] - 1) % 4])) begin
        domain_edge_time[edge_domain][domain_edges[edge_domain] % 4] = edge_time;
        domain_edges[edge_domain]++;
      end
    end
  endtask

  `include "monitors.vh"

  // PROTOCOL STEPS
  logic [31:0] lfsr = 32'hC0FF_EE01;

  task automatic shift(input int clocks);
    for (int cycle = 0; cycle < clocks; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain];
      end
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA300_0001 : 32'h0);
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
  int expected_edges [3];
  int wrong_count [3];
  int wrong_shift [3];
  int free_flops [3];
  int gated_flops [3];

  task automatic check_pattern(input int pattern, input int fired);
    int bad;
    realtime spacing;
    bad = 0;
    for (int domain = 0; domain < 3; domain++) begin
      wrong_count[domain] = 0;
      wrong_shift[domain] = 0;
    end
    expected_edges[0] = (fired == 0) ? 2 : 0;
    expected_edges[1] = (fired == 1) ? 2 : 0;
    for (int index = 0; index < MONITORED_FLOPS; index++) begin
      if (flop_domain[index] < 2) begin
        if (flop_gated[index] ? capture_edges[index] > expected_edges[flop_domain[index]]
                              : capture_edges[index] != expected_edges[flop_domain[index]])
          wrong_count[flop_domain[index]]++;
      end
      if (shift_edges[index] != shift_tck_edges) wrong_shift[flop_domain[index]]++;
    end
    for (int domain = 0; domain < 2; domain++) begin
      spacing = (domain_edges[domain] == 2) ? domain_edge_time[domain][1] - domain_edge_time[domain][0] : 0.0;
      $write("pattern %0d, %s: %0d capture edges", pattern, domain ? "clk_pri" : "clk_env", domain_edges[domain]);
      if (domain_edges[domain] == 2) $write(" %.3f ns apart", spacing);
      $display(", %0d registers with a wrong count, %0d stray, %0d from tck, %0d unknown (%0d gated)",
        wrong_count[domain], stray_capture[domain], tck_in_capture[domain], unknown_edges[domain],
        unknown_gated[domain]);
      if (domain_edges[domain] != expected_edges[domain]) bad++;
      if (domain_edges[domain] == 2 && !near(spacing, domain ? PRI_PERIOD : ENV_PERIOD)) bad++;
      if (wrong_count[domain] || stray_capture[domain] || tck_in_capture[domain] || unknown_edges[domain]) bad++;
    end
    for (int domain = 0; domain < 3; domain++) begin
      if (wrong_shift[domain] || stray_shift[domain]) begin
        $display("pattern %0d, domain %0d: %0d registers missed shift clocks, %0d stray shift edges",
          pattern, domain, wrong_shift[domain], stray_shift[domain]);
        bad++;
      end
    end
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
    domain_edges[0] = 0;
    domain_edges[1] = 0;
    for (int domain = 0; domain < 3; domain++) begin
      stray_shift[domain] = 0;
      stray_capture[domain] = 0;
      tck_in_capture[domain] = 0;
      unknown_edges[domain] = 0;
      unknown_gated[domain] = 0;
    end
  endtask

  // SEQUENCE
  int longest;
  int fired;
  int tck_before;
  realtime offset;

  initial begin
    `include "chain_lengths.vh"
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end

    // Functional reset, then test mode with the resets released.
    #(10 * TCK_PERIOD);
    rst_env_n = 1'b1;
    rst_pri_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    #(10 * TCK_PERIOD);
    @(negedge tck);
    test_mode = 1'b1;
    set_scan_en(1'b1, 0.0);

    // A full load leaves every register at a known value.
    shift(longest);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      fired = pattern % 2;
      offset = 1.3 * pattern;
      clear_counts();
      counting = 1'b1;
      tck_before = tck_edges;
      shift(SHIFT_CLOCKS);
      shift_tck_edges = tck_edges - tck_before;

      set_scan_en(1'b0, offset);
      #(TCK_PERIOD + 0.7 * pattern);
      if (fired) occ_pri_fire = 1'b1;
      else occ_env_fire = 1'b1;
      #(4 * TCK_PERIOD);
      occ_env_fire = 1'b0;
      occ_pri_fire = 1'b0;
      #(TCK_PERIOD);
      set_scan_en(1'b1, offset);
      counting = 1'b0;
      check_pattern(pattern, fired);
    end

    for (int domain = 0; domain < 3; domain++) begin
      free_flops[domain] = 0;
      gated_flops[domain] = 0;
    end
    for (int index = 0; index < MONITORED_FLOPS; index++) begin
      if (flop_gated[index]) gated_flops[flop_domain[index]]++;
      else free_flops[flop_domain[index]]++;
    end
    $display("monitored registers: clk_env %0d + %0d gated, clk_pri %0d + %0d gated, hclk %0d + %0d gated",
      free_flops[0], gated_flops[0], free_flops[1], gated_flops[1], free_flops[2], gated_flops[2]);
    if (failures) $display("OCC PULSES FAIL: %0d of %0d patterns", failures, PATTERNS);
    else $display("OCC PULSES PASS: %0d patterns, two functional pulses each, no tck edge in capture", PATTERNS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((4096 + PATTERNS * (SHIFT_CLOCKS + 20) + 100) * TCK_PERIOD);
    $display("OCC PULSES FAIL: watchdog");
    $finish;
  end

endmodule
