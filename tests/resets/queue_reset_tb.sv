`timescale 1ns / 1ps

`ifndef QUEUE_RESET_MODULE
`define QUEUE_RESET_MODULE pdw_clock_reset
`endif

module queue_reset_tb;

  // CLOCKS
  localparam realtime ENV_PERIOD = 7.273;
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam int ROUNDS = 400;

  logic clk_env = 1'b0;
  logic clk_pri = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #(0.37);
    forever #(ENV_PERIOD / 2.0) clk_env = ~clk_env;
  end

  initial begin
    #(1.91);
    forever #(PRI_PERIOD / 2.0) clk_pri = ~clk_pri;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #20.0 tck = ~tck;

  // DUT
  logic rst_env_n = 1'b0;
  logic rst_pri_n = 1'b0;
  logic clk_env_root;
  logic clk_pri_root;
  logic hclk_root;
  logic env_rst_n;
  logic pri_rst_n;
  logic env_queue_rst_n;
  logic pri_queue_rst_n;
  logic env_in_reset_pri;
  logic env_in_reset_h;
  logic pri_in_reset_h;
  logic pri_in_reset_env;

  `QUEUE_RESET_MODULE dut (
    .clk_env          (clk_env),
    .clk_pri          (clk_pri),
    .hclk             (hclk),
    .tck              (tck),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .occ_env_fire     (1'b0),
    .occ_pri_fire     (1'b0),
    .rst_env_n        (rst_env_n),
    .rst_pri_n        (rst_pri_n),
    .clk_env_root     (clk_env_root),
    .clk_pri_root     (clk_pri_root),
    .hclk_root        (hclk_root),
    .env_rst_n        (env_rst_n),
    .pri_rst_n        (pri_rst_n),
    .env_queue_rst_n  (env_queue_rst_n),
    .pri_queue_rst_n  (pri_queue_rst_n),
`ifdef QUEUE_RESET_PRI_IN_RESET_ENV
    .pri_in_reset_env (pri_in_reset_env),
`endif
    .env_in_reset_pri (env_in_reset_pri),
    .env_in_reset_h   (env_in_reset_h),
    .pri_in_reset_h   (pri_in_reset_h)
  );

`ifndef QUEUE_RESET_PRI_IN_RESET_ENV
  assign pri_in_reset_env = 1'b0;
`endif

  // FAULT COUNTS
  // rules (a) to (e) at indices 0 to 4
  int faults [5] = '{0, 0, 0, 0, 0};
  string first_fault [5];
  bit checking = 0;

  function automatic void fault(int rule, string message);
    if (faults[rule] == 0) first_fault[rule] = message;
    faults[rule]++;
  endfunction

  // EDGE TIMES
  realtime env_edge_time = -1.0;
  realtime pri_edge_time = -1.0;
  realtime env_fall_time = -1.0;
  realtime pri_fall_time = -1.0;
  realtime env_in_reset_pri_rise = -1.0;
  realtime pri_in_reset_env_rise = -1.0;

  always @(posedge clk_env) env_edge_time = $realtime;
  always @(posedge clk_pri) pri_edge_time = $realtime;
  always @(negedge rst_env_n) env_fall_time = $realtime;
  always @(negedge rst_pri_n) pri_fall_time = $realtime;
  always @(posedge env_in_reset_pri) env_in_reset_pri_rise = $realtime;
  always @(posedge pri_in_reset_env) pri_in_reset_env_rise = $realtime;

  // READ SIDE
  // Checked 1 ps after the change, when every event of its time step has settled.
  always @(pri_queue_rst_n) if (checking) begin
    realtime at;
    logic value;
    bit own_reset;
    at = $realtime;
    value = pri_queue_rst_n;
    #0.001;
    own_reset = value === 1'b0 && pri_fall_time == at;
    if (!own_reset && pri_edge_time != at)
      fault(0, $sformatf("pri_queue_rst_n went to %b at %0.3f ns, off the clk_pri edge at %0.3f ns", value, at, pri_edge_time));
    if (!own_reset && value === 1'b0 && env_in_reset_pri_rise != at)
      fault(1, $sformatf("pri_queue_rst_n fell at %0.3f ns, env_in_reset_pri last rose at %0.3f ns", at, env_in_reset_pri_rise));
  end

  // WRITE SIDE
  always @(env_queue_rst_n) if (checking) begin
    realtime at;
    logic value;
    bit own_reset;
    at = $realtime;
    value = env_queue_rst_n;
    #0.001;
    own_reset = value === 1'b0 && env_fall_time == at;
    if (!own_reset && env_edge_time != at)
      fault(2, $sformatf("env_queue_rst_n went to %b at %0.3f ns, off the clk_env edge at %0.3f ns", value, at, env_edge_time));
    if (!own_reset && value === 1'b0 && pri_in_reset_env_rise != at)
      fault(3, $sformatf("env_queue_rst_n fell at %0.3f ns, pri_in_reset_env last rose at %0.3f ns", at, pri_in_reset_env_rise));
  end

  // STIMULUS
  // Each round asserts rst_env_n, rst_pri_n or both at a random offset within the clock
  // periods, holds it for 60 to 200 ns and leaves 150 to 300 ns before the next round.
  initial begin
    int seed;
    int rounds_env;
    int rounds_pri;
    int total;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));
    rounds_env = 0;
    rounds_pri = 0;

    #(100.0);
    rst_env_n = 1'b1;
    rst_pri_n = 1'b1;
    #(200.0);
    checking = 1;

    for (int round = 0; round < ROUNDS; round++) begin
      int which;
      realtime hold;
      which = $urandom_range(2, 0);
      hold = 60.0 + 0.001 * $urandom_range(140000, 0);
      #(0.001 * $urandom_range(60000, 0));
      if (which != 1) begin
        rst_env_n = 1'b0;
        rounds_env++;
      end
      if (which != 0) begin
        if (which == 2) #(0.001 * $urandom_range(20000, 0));
        rst_pri_n = 1'b0;
        rounds_pri++;
      end
      #(hold);

      // held in reset
      if (env_queue_rst_n !== 1'b0 || pri_queue_rst_n !== 1'b0)
        fault(4, $sformatf("round %0d: %s held %0.1f ns, env_queue_rst_n %b, pri_queue_rst_n %b", round,
                             which == 0 ? "rst_env_n" : which == 1 ? "rst_pri_n" : "both resets", hold,
                             env_queue_rst_n, pri_queue_rst_n));
      rst_env_n = 1'b1;
      rst_pri_n = 1'b1;
      #(150.0 + 0.001 * $urandom_range(150000, 0));

      // released
      if (env_queue_rst_n !== 1'b1 || pri_queue_rst_n !== 1'b1)
        fault(4, $sformatf("round %0d: 150 ns after the release, env_queue_rst_n %b, pri_queue_rst_n %b", round,
                             env_queue_rst_n, pri_queue_rst_n));
    end
    checking = 0;
    #1;

    $display("%0d rounds, rst_env_n in %0d, rst_pri_n in %0d", ROUNDS, rounds_env, rounds_pri);
`ifndef QUEUE_RESET_PRI_IN_RESET_ENV
    fault(3, "pdw_clock_reset has no pri_in_reset_env output");
`endif
    total = 0;
    for (int rule = 0; rule < 5; rule++) begin
      if (faults[rule] > 0)
        $display("rule (%c): %0d faults, first: %s", 8'(97 + rule), faults[rule], first_fault[rule]);
      total += faults[rule];
    end
    if (total == 0) $display("QUEUE RESET PASS");
    else $display("QUEUE RESET FAIL");
    $finish;
  end

endmodule
