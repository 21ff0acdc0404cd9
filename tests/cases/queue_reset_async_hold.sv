// Clock roots, domain resets and the reset levels seen across domains.
module pdw_clock_reset_async_hold (
  input  logic clk_env,
  input  logic clk_pri,
  input  logic hclk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_env_fire,
  input  logic occ_pri_fire,
  input  logic rst_env_n,
  input  logic rst_pri_n,
  output logic clk_env_root,
  output logic clk_pri_root,
  output logic hclk_root,
  output logic env_rst_n,
  output logic pri_rst_n,
  output logic env_queue_rst_n,  // env reset, also held while clk_pri is in reset
  output logic pri_queue_rst_n,  // pri reset, also held while clk_env is in reset
  output logic env_in_reset_pri,
  output logic env_in_reset_h,
  output logic pri_in_reset_h
);

  // CLOCK ROOTS
  pdw_clock_controller u_occ_env (
    .clk       (clk_env),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fire      (occ_env_fire),
    .clk_root  (clk_env_root)
  );

  pdw_clock_controller u_occ_pri (
    .clk       (clk_pri),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fire      (occ_pri_fire),
    .clk_root  (clk_pri_root)
  );

  pdw_clock_mux u_hclk_mux (
    .clk_0   (hclk),
    .clk_1   (tck),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // DOMAIN RESETS
  pdw_reset_synchronizer u_env_reset (
    .clk         (clk_env_root),
    .reset_in_n  (rst_env_n),
    .test_mode   (test_mode),
    .reset_out_n (env_rst_n)
  );

  pdw_reset_synchronizer u_pri_reset (
    .clk         (clk_pri_root),
    .reset_in_n  (rst_pri_n),
    .test_mode   (test_mode),
    .reset_out_n (pri_rst_n)
  );

  // RESET LEVELS FOR LOGIC
  // Asserted and released through two stages, because the matcher and the AHB slave use them
  // as data. The hclk copies have no reset of their own, so the first transfer after hresetn
  // already sees the true level.
  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_env_in_reset_pri (
    .clk      (clk_pri_root),
    .rst_n    (pri_rst_n),
    .data_in  (~env_rst_n),
    .data_out (env_in_reset_pri)
  );

  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_env_in_reset_h (
    .clk      (hclk_root),
    .rst_n    (1'b1),
    .data_in  (~env_rst_n),
    .data_out (env_in_reset_h)
  );

  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_pri_in_reset_h (
    .clk      (hclk_root),
    .rst_n    (1'b1),
    .data_in  (~pri_rst_n),
    .data_out (pri_in_reset_h)
  );

  // QUEUE RESETS
  // Either domain's reset empties the queue, so each side is also held while the other domain
  // is in reset. The hold is set at once from the other reset pin and cleared through two stages.
  logic env_queue_hold;
  logic pri_queue_hold;

  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_env_queue_hold (
    .clk      (clk_env_root),
    .rst_n    (rst_pri_n),
    .data_in  (~pri_rst_n),
    .data_out (env_queue_hold)
  );

  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_pri_queue_hold (
    .clk      (clk_pri_root),
    .rst_n    (rst_env_n),
    .data_in  (~env_rst_n),
    .data_out (pri_queue_hold)
  );

  assign env_queue_rst_n = test_mode ? rst_env_n : env_rst_n & ~env_queue_hold;
  assign pri_queue_rst_n = test_mode ? rst_pri_n : pri_rst_n & ~pri_queue_hold;

endmodule
