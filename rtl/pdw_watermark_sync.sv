// Handshake crossing of the front-end watermark into clk_pri.
module pdw_watermark_sync (
  input  logic        clk_env,
  input  logic        env_rst_n,
  input  logic [39:0] env_wm_time,
  input  logic        env_wm_open,
  input  logic [39:0] env_wm_now,
  input  logic        clk_pri,
  input  logic        pri_rst_n,
  output logic        wm_valid,
  output logic [39:0] wm_time,
  output logic        wm_open,
  output logic [39:0] wm_now
);

  logic        request;
  logic        request_pri;
  logic        acknowledge;
  logic        acknowledge_env;
  logic [39:0] held_time;
  logic        held_open;
  logic [39:0] held_now;

  // SOURCE SIDE
  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_acknowledge (
    .clk      (clk_env),
    .rst_n    (env_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_env)
  );

  always_ff @(posedge clk_env or negedge env_rst_n) begin
    if (!env_rst_n) begin
      request <= 1'b0;
      held_time <= '0;
      held_open <= 1'b0;
      held_now <= '0;
    end else if (!request && !acknowledge_env) begin
      request <= 1'b1;
      held_time <= env_wm_time;
      held_open <= env_wm_open;
      held_now <= env_wm_now;
    end else if (request && acknowledge_env) begin
      request <= 1'b0;
    end
  end

  // DESTINATION SIDE
  // The request takes one stage more than the queue's write pointer, so a bundle is never
  // seen ahead of a descriptor written before it.
  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync_request (
    .clk      (clk_pri),
    .rst_n    (pri_rst_n),
    .data_in  (request),
    .data_out (request_pri)
  );

  always_ff @(posedge clk_pri or negedge pri_rst_n) begin
    if (!pri_rst_n) begin
      acknowledge <= 1'b0;
      wm_valid <= 1'b0;
      wm_time <= '0;
      wm_open <= 1'b0;
      wm_now <= '0;
    end else if (request_pri && !acknowledge) begin
      acknowledge <= 1'b1;
      wm_valid <= 1'b1;
      wm_time <= held_time;
      wm_open <= held_open;
      wm_now <= held_now;
    end else if (!request_pri && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
