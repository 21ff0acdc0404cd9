`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 128;        // compared bits per chain beyond its length
  localparam realtime ENV_PERIOD = 7.273;
  localparam realtime PRI_PERIOD = 8.333;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam realtime TCK_PERIOD = 40.0;

  int chain_length [CHAINS];

  // PORTS
  logic         clk_env = 1'b0;
  logic         clk_pri = 1'b0;
  logic         hclk = 1'b0;
  logic         tck = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic         rst_env_n = 1'b1;
  logic         rst_pri_n = 1'b1;
  logic         hresetn = 1'b1;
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
    .dsc_ready    (1'b0),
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
    .occ_env_fire (1'b0),
    .occ_pri_fire (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // They keep running through the shift, since the controllers must keep them
  // away from the registers.
  always #(ENV_PERIOD / 2.0) clk_env = ~clk_env;

  initial begin
    #1.3;
    forever #(PRI_PERIOD / 2.0) clk_pri = ~clk_pri;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // PATTERN
  // One 32-bit Galois LFSR for each chain, with its own seed.
  logic [31:0]         lfsr [CHAINS];
  logic [MAX_LENGTH+EXTRA_BITS-1:0] sent [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
  endfunction

  // SHIFT AND COMPARE
  int longest;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures;
  logic expected;

  initial begin
    `include "chain_lengths.vh"
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (longest < 1 || longest > MAX_LENGTH) begin
      $display("SCAN SHIFT FAIL: chain lengths out of range (longest %0d)", longest);
      $finish;
    end
    cycles = longest + EXTRA_BITS;

    #(5 * TCK_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // compare after the previous edge, drive the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = sent[chain][cycle - chain_length[chain]];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("chain %0d: %0d registers, %0d bits compared, %0d mismatches", chain, chain_length[chain],
        compared[chain], mismatches[chain]);
      if (mismatches[chain]) $write(", first after %0d clocks", first_mismatch[chain]);
      $display("");
      if (mismatches[chain] || compared[chain] < EXTRA_BITS) failures++;
    end
    if (failures) $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d shift clocks", CHAINS, cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((MAX_LENGTH + EXTRA_BITS + 10) * TCK_PERIOD);
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
