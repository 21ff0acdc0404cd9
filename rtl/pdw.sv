// Zibaldone-PDW pulse descriptor and PRI trigger block.
module pdw #(
  parameter int TRACKS = 8
) (
  // WEST EDGE, SOUTH TO NORTH
  input  logic         clk_env,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [127:0] dsc_data,
  output logic [7:0]   dsc_track,
  output logic         trg_missing,
  output logic         trg_anomaly,
  output logic [39:0]  trg_time,
  input  logic         hclk,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // SOUTH EDGE
  input  logic         clk_pri,
  input  logic         tck,
  input  logic         rst_env_n,
  input  logic         rst_pri_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         occ_env_fire,
  input  logic         occ_pri_fire,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic clk_env_root;
  logic clk_pri_root;
  logic hclk_root;
  logic env_rst_n;
  logic pri_rst_n;
  logic env_queue_rst_n;
  logic pri_queue_rst_n;
  logic env_in_reset_pri;
  logic pri_in_reset_env;
  logic env_in_reset_h;
  logic pri_in_reset_h;

  pdw_clock_reset u_clk (
    .clk_env          (clk_env),
    .clk_pri          (clk_pri),
    .hclk             (hclk),
    .tck              (tck),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .occ_env_fire     (occ_env_fire),
    .occ_pri_fire     (occ_pri_fire),
    .rst_env_n        (rst_env_n),
    .rst_pri_n        (rst_pri_n),
    .clk_env_root     (clk_env_root),
    .clk_pri_root     (clk_pri_root),
    .hclk_root        (hclk_root),
    .env_rst_n        (env_rst_n),
    .pri_rst_n        (pri_rst_n),
    .env_queue_rst_n  (env_queue_rst_n),
    .pri_queue_rst_n  (pri_queue_rst_n),
    .env_in_reset_pri (env_in_reset_pri),
    .pri_in_reset_env (pri_in_reset_env),
    .env_in_reset_h   (env_in_reset_h),
    .pri_in_reset_h   (pri_in_reset_h)
  );

  // FRONT END
  logic         queue_write;
  logic [127:0] queue_data;
  logic         queue_drop;
  logic [39:0]  env_wm_time;
  logic         env_wm_open;
  logic [39:0]  env_wm_now;
  logic         env_bus_request;
  logic         env_bus_write;
  logic [15:0]  env_bus_address;
  logic [31:0]  env_bus_write_data;
  logic         env_bus_done;
  logic         env_bus_error;
  logic [31:0]  env_bus_read_data;

  pdw_frontend u_frontend (
    .clk            (clk_env_root),
    .rst_n          (env_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .queue_write    (queue_write),
    .queue_data     (queue_data),
    .queue_drop     (queue_drop),
    .wm_time        (env_wm_time),
    .wm_open        (env_wm_open),
    .wm_now         (env_wm_now),
    .bus_request    (env_bus_request),
    .bus_write      (env_bus_write),
    .bus_address    (env_bus_address),
    .bus_write_data (env_bus_write_data),
    .bus_done       (env_bus_done),
    .bus_error      (env_bus_error),
    .bus_read_data  (env_bus_read_data)
  );

  // QUEUE AND WATERMARK
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         next_valid;
  logic [127:0] next_data;
  logic         empty;
  logic         rest_empty;
  logic         wm_valid;
  logic [39:0]  wm_time;
  logic         wm_open;
  logic [39:0]  wm_now;

  pdw_queue u_queue (
    .clk_env      (clk_env_root),
    .env_rst_n    (env_queue_rst_n),
    .write        (queue_write),
    .write_data   (queue_data),
    .drop         (queue_drop),
    .pri_in_reset (pri_in_reset_env),
    .clk_pri      (clk_pri_root),
    .pri_rst_n    (pri_queue_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .next_valid   (next_valid),
    .next_data    (next_data),
    .empty        (empty),
    .rest_empty   (rest_empty),
    .scan_en      (scan_en)
  );

  pdw_watermark_sync u_wm_sync (
    .clk_env     (clk_env_root),
    .env_rst_n   (env_queue_rst_n),
    .env_wm_time (env_wm_time),
    .env_wm_open (env_wm_open),
    .env_wm_now  (env_wm_now),
    .clk_pri     (clk_pri_root),
    .pri_rst_n   (pri_queue_rst_n),
    .wm_valid    (wm_valid),
    .wm_time     (wm_time),
    .wm_open     (wm_open),
    .wm_now      (wm_now)
  );

  // MATCHER
  logic         pri_bus_request;
  logic         pri_bus_write;
  logic [15:0]  pri_bus_address;
  logic [31:0]  pri_bus_write_data;
  logic         pri_bus_done;
  logic         pri_bus_error;
  logic [31:0]  pri_bus_read_data;

  pdw_matcher #(
    .TRACKS (TRACKS)
  ) u_matcher (
    .clk            (clk_pri_root),
    .rst_n          (pri_rst_n),
    .scan_en        (scan_en),
    .env_in_reset   (env_in_reset_pri),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .empty          (empty),
    .rest_empty     (rest_empty),
    .head_take      (head_take),
    .next_valid     (next_valid),
    .next_data      (next_data),
    .wm_valid       (wm_valid),
    .wm_time        (wm_time),
    .wm_open        (wm_open),
    .wm_now         (wm_now),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_track      (dsc_track),
    .dsc_ready      (dsc_ready),
    .trg_missing    (trg_missing),
    .trg_anomaly    (trg_anomaly),
    .trg_time       (trg_time),
    .bus_request    (pri_bus_request),
    .bus_write      (pri_bus_write),
    .bus_address    (pri_bus_address),
    .bus_write_data (pri_bus_write_data),
    .bus_done       (pri_bus_done),
    .bus_error      (pri_bus_error),
    .bus_read_data  (pri_bus_read_data)
  );

  // AHB SLAVE AND CROSSINGS
  logic         env_request;
  logic         pri_request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_write_data;
  logic         env_acknowledge;
  logic [31:0]  env_read_data;
  logic         env_error;
  logic         pri_acknowledge;
  logic [31:0]  pri_read_data;
  logic         pri_error;

  pdw_ahb_slave #(
    .TRACKS (TRACKS)
  ) u_ahb (
    .clk                (hclk_root),
    .rst_n              (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .env_in_reset_h     (env_in_reset_h),
    .pri_in_reset_h     (pri_in_reset_h),
    .env_request        (env_request),
    .pri_request        (pri_request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .env_acknowledge    (env_acknowledge),
    .env_read_data      (env_read_data),
    .env_error          (env_error),
    .pri_acknowledge    (pri_acknowledge),
    .pri_read_data      (pri_read_data),
    .pri_error          (pri_error)
  );

  pdw_bus_target u_env_target (
    .clk                   (clk_env_root),
    .rst_n                 (env_rst_n),
    .request               (env_request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (env_acknowledge),
    .acknowledge_read_data (env_read_data),
    .acknowledge_error     (env_error),
    .bus_request           (env_bus_request),
    .bus_write             (env_bus_write),
    .bus_address           (env_bus_address),
    .bus_write_data        (env_bus_write_data),
    .bus_done              (env_bus_done),
    .bus_error             (env_bus_error),
    .bus_read_data         (env_bus_read_data)
  );

  pdw_bus_target u_pri_target (
    .clk                   (clk_pri_root),
    .rst_n                 (pri_rst_n),
    .request               (pri_request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (pri_acknowledge),
    .acknowledge_read_data (pri_read_data),
    .acknowledge_error     (pri_error),
    .bus_request           (pri_bus_request),
    .bus_write             (pri_bus_write),
    .bus_address           (pri_bus_address),
    .bus_write_data        (pri_bus_write_data),
    .bus_done              (pri_bus_done),
    .bus_error             (pri_bus_error),
    .bus_read_data         (pri_bus_read_data)
  );

  // SCAN
  // The chains are stitched after synthesis and scan_in is read only then.
  assign scan_out = '0;

endmodule
