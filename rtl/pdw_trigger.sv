// Missing-pulse and anomaly triggers sharing one time bus at the pins.
module pdw_trigger #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     anomaly,
  input  logic [39:0]              anomaly_time,
  input  logic [TRACKS-1:0]        advance,
  input  logic [TRACKS-1:0][39:0]  deadline,

  output logic                     trg_missing,
  output logic                     trg_anomaly,
  output logic [39:0]              trg_time
);

  localparam int GROUPS = (TRACKS + 3) / 4;

  // Modular order of two times
  function automatic logic earlier(input logic [39:0] first, input logic [39:0] second);
    return 1'((first - second) >> 39);
  endfunction

  // Earliest of four times, invalid entries lose
  function automatic logic [40:0] earliest_of_four(input logic [3:0] valid, input logic [3:0][39:0] times);
    logic [40:0] low;
    logic [40:0] high;
    low = (valid[0] && (!valid[1] || earlier(times[0], times[1]))) ? {valid[0], times[0]} : {valid[1], times[1]};
    high = (valid[2] && (!valid[3] || earlier(times[2], times[3]))) ? {valid[2], times[2]} : {valid[3], times[3]};
    return (low[40] && (!high[40] || earlier(low[39:0], high[39:0]))) ? low : high;
  endfunction

  // GROUPS OF FOUR TRACKS
  logic [4*GROUPS-1:0]       padded_valid;
  logic [4*GROUPS-1:0][39:0] padded_deadline;
  logic [GROUPS-1:0]         group_valid;
  logic [GROUPS-1:0][39:0]   group_time;
  logic [GROUPS-1:0][40:0]   group_earliest;

  always_comb begin
    padded_valid = '0;
    padded_deadline = '0;
    padded_valid[TRACKS-1:0] = advance;
    padded_deadline[TRACKS-1:0] = deadline;
    for (int group = 0; group < GROUPS; group++) begin
      group_earliest[group] = earliest_of_four(padded_valid[4*group +: 4], padded_deadline[4*group +: 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= group_earliest[group][40];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_time[group] <= group_earliest[group][39:0];
    end
  end

  // ALL GROUPS
  logic [3:0]       all_valid;
  logic [3:0][39:0] all_time;
  logic [40:0]      all_earliest;
  logic             missing_new;
  logic [39:0]      missing_new_time;

  always_comb begin
    all_valid = '0;
    all_time = '0;
    all_valid[GROUPS-1:0] = group_valid;
    all_time[GROUPS-1:0] = group_time;
    all_earliest = earliest_of_four(all_valid, all_time);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_new <= 1'b0;
    end else begin
      missing_new <= all_earliest[40];
    end
  end

  always_ff @(posedge clk) begin
    missing_new_time <= all_earliest[39:0];
  end

  // READY STROBE
  // A strobe held back by an anomaly is merged with the next one, keeping the earlier deadline
  logic        missing_ready;
  logic [39:0] missing_ready_time;
  logic        missing_held;
  logic        merged;
  logic [39:0] merged_time;

  assign missing_held = anomaly && missing_ready;
  assign merged = missing_held || missing_new;
  assign merged_time = (missing_held && (!missing_new || earlier(missing_ready_time, missing_new_time)))
                     ? missing_ready_time : missing_new_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_ready <= 1'b0;
      missing_ready_time <= 40'd0;
    end else begin
      missing_ready <= merged;
      missing_ready_time <= merged_time;
    end
  end

  // PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_missing <= 1'b0;
      trg_anomaly <= 1'b0;
      trg_time <= 40'd0;
    end else begin
      trg_anomaly <= anomaly;
      trg_missing <= !anomaly && missing_ready;
      if (anomaly) begin
        trg_time <= anomaly_time;
      end else if (missing_ready) begin
        trg_time <= missing_ready_time;
      end else begin
        trg_time <= 40'd0;
      end
    end
  end

endmodule
