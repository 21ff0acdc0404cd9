`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime ENV_PERIOD = 7.273;
  localparam realtime ENV_HIGH = 3.636;
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime PRI_HIGH = 4.166;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam realtime HCLK_HIGH = 8.333;
  localparam int PULSE_SPACING = 64;      // clk_env cycles
  localparam int PULSE_LENGTH = 12;

  // PORTS
  logic         clk_env = 1'b0;
  logic         clk_pri = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_env_n = 1'b1;
  logic         rst_pri_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         dsc_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          dsc_valid;
  wire  [127:0] dsc_data;
  wire  [7:0]   dsc_track;
  wire          trg_missing;
  wire          trg_anomaly;
  wire  [39:0]  trg_time;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [7:0]   scan_out;

  pdw dut (
    .clk_env      (clk_env),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (dsc_ready),
    .dsc_data     (dsc_data),
    .dsc_track    (dsc_track),
    .trg_missing  (trg_missing),
    .trg_anomaly  (trg_anomaly),
    .trg_time     (trg_time),
    .hclk         (hclk),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hmastlock    (1'b0),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .clk_pri      (clk_pri),
    .tck          (1'b0),
    .rst_env_n    (rst_env_n),
    .rst_pri_n    (rst_pri_n),
    .hresetn      (hresetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .occ_env_fire (1'b0),
    .occ_pri_fire (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always begin
    clk_env = 1'b1;
    #(ENV_HIGH);
    clk_env = 1'b0;
    #(ENV_PERIOD - ENV_HIGH);
  end

  initial begin
    #1.3;
    forever begin
      clk_pri = 1'b1;
      #(PRI_HIGH);
      clk_pri = 1'b0;
      #(PRI_PERIOD - PRI_HIGH);
    end
  end

  initial begin
    #2.1;
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH);
      hclk = 1'b0;
      #(HCLK_PERIOD - HCLK_HIGH);
    end
  end

  // OUTPUT CHECKS
  // Each output is sampled at the falling edge of its own clock once every
  // reset has acted, and through every later reset.
  logic checking = 1'b0;
  int   unknown_count [7];
  real  first_unknown [7];
  int   samples = 0;
  string output_name [7] = '{"dsc_valid", "dsc_track", "trg_missing", "trg_anomaly", "trg_time",
                             "hreadyout", "hresp"};

  task automatic note_unknown(input int index, input logic unknown);
    if (!unknown) return;
    if (unknown_count[index] == 0) first_unknown[index] = $realtime;
    unknown_count[index]++;
  endtask

  always @(negedge clk_pri) begin
    if (checking) begin
      samples++;
      note_unknown(0, $isunknown(dsc_valid));
      note_unknown(1, $isunknown(dsc_track));
      note_unknown(2, $isunknown(trg_missing));
      note_unknown(3, $isunknown(trg_anomaly));
      note_unknown(4, $isunknown(trg_time));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      note_unknown(5, $isunknown(hreadyout));
      note_unknown(6, $isunknown(hresp));
    end
  end

  // SAMPLES
  // Noise on every lane, and a strong pulse every PULSE_SPACING cycles while
  // pulses_on is set.
  logic pulses_on = 1'b0;
  int   env_cycle = 0;
  int   phase_offset;

  always @(posedge clk_env) begin
    env_cycle <= env_cycle + 1;
    smp_valid <= #0.5 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      phase_offset = $urandom_range(0, 65535);
      if (pulses_on && (env_cycle % PULSE_SPACING) < PULSE_LENGTH) begin
        smp_data[32*lane +: 16] <= #0.5 16'(12000 + $urandom_range(0, 255));
      end else begin
        smp_data[32*lane +: 16] <= #0.5 16'($urandom_range(0, 255));
      end
      smp_data[32*lane+16 +: 16] <= #0.5 16'(phase_offset);
    end
    dsc_ready <= #0.5 ($urandom_range(0, 3) != 0);
  end

  // AHB MASTER
  int ahb_errors = 0;

  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 64);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 64);
    if (hresp !== 1'b0) ahb_errors++;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    ahb_access(1'b1, address, data);
  endtask

  task automatic ahb_read(input logic [31:0] address);
    ahb_access(1'b0, address, 32'd0);
  endtask

  // Track 0 expects one pulse every PULSE_SPACING cycles, in 1/32 sample.
  task automatic configure;
    ahb_write(32'h4000, PULSE_SPACING * 4 * 32);
    ahb_write(32'h2404, 32'd2048);
    ahb_write(32'h2400, 32'h0000_0001);
    ahb_write(32'h1000, 32'h0000_0801);
  endtask

  task automatic status_reads(input int count);
    for (int read = 0; read < count; read++) begin
      ahb_read(32'h0000);
      ahb_read(32'h0004);
      ahb_read(32'h1000);
      ahb_read(32'h2414);
    end
  endtask

  // SEQUENCE
  int failures;
  int descriptors = 0;
  int missing_triggers = 0;
  int anomaly_triggers = 0;

  initial begin
    // every domain reset together
    #1;
    rst_env_n = 1'b0;
    rst_pri_n = 1'b0;
    hresetn = 1'b0;
    #(2 * HCLK_PERIOD);
    checking = 1'b1;
    #(8 * HCLK_PERIOD);
    rst_env_n = 1'b1;
    rst_pri_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    // traffic with descriptors and triggers
    configure();
    pulses_on = 1'b1;
    status_reads(4);
    #(6 * PULSE_SPACING * ENV_PERIOD);
    pulses_on = 1'b0;
    #(4 * PULSE_SPACING * ENV_PERIOD);
    pulses_on = 1'b1;

    // clk_env domain reset alone, with accesses while it is held and right after
    #(PULSE_SPACING * ENV_PERIOD + 5 * ENV_PERIOD);
    rst_env_n = 1'b0;
    status_reads(2);
    rst_env_n = 1'b1;
    ahb_read(32'h1000);
    ahb_write(32'h1000, 32'h0000_0801);
    #(3 * PULSE_SPACING * ENV_PERIOD);

    // clk_pri domain reset alone
    rst_pri_n = 1'b0;
    status_reads(2);
    rst_pri_n = 1'b1;
    ahb_read(32'h2414);
    configure();
    #(3 * PULSE_SPACING * ENV_PERIOD);

    // AHB reset alone, in the data phase of a transfer, then a transfer in the
    // first cycle after release
    fork
      ahb_read(32'h2414);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #3;
        hresetn = 1'b0;
      end
    join
    #(4 * HCLK_PERIOD);
    @(posedge hclk);
    hresetn <= 1'b1;
    ahb_read(32'h0000);
    status_reads(2);
    #(2 * PULSE_SPACING * ENV_PERIOD);

    // REPORT
    checking = 1'b0;
    failures = 0;
    for (int index = 0; index < 7; index++) begin
      if (unknown_count[index]) begin
        $display("%s: %0d unknown samples, first at %.3f ns", output_name[index], unknown_count[index],
          first_unknown[index]);
        failures++;
      end
    end
    $display("%0d clk_pri samples, %0d descriptors, %0d missing and %0d anomaly triggers, %0d AHB errors",
      samples, descriptors, missing_triggers, anomaly_triggers, ahb_errors);
    if (failures) $display("XCHECK FAIL: %0d of 7 control outputs unknown after reset", failures);
    else $display("XCHECK PASS: no control output unknown after reset");
    $finish;
  end

  // ACTIVITY
  always @(posedge clk_pri) begin
    if (dsc_valid === 1'b1 && dsc_ready) descriptors++;
    if (trg_missing === 1'b1) missing_triggers++;
    if (trg_anomaly === 1'b1) anomaly_triggers++;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
