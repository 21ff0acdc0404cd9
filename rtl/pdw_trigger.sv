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

  localparam int PAIRS = (TRACKS + 1) / 2;
  localparam int GROUPS = (TRACKS + 3) / 4;

  // Modular order of two times
  function automatic logic earlier(input logic [39:0] first, input logic [39:0] second);
    return 1'((first - second) >> 39);
  endfunction

  // Earlier of two times, an invalid entry loses
  function automatic logic [40:0] earliest_of_two(input logic first_valid, input logic [39:0] first_time,
                                                  input logic second_valid, input logic [39:0] second_time);
    return (first_valid && (!second_valid || earlier(first_time, second_time))) ? {first_valid, first_time}
                                                                              : {second_valid, second_time};
  endfunction

  // PAIRS OF TRACKS
  // One modular compare per stage, so the earliest deadline takes three cycles
  logic [2*PAIRS-1:0]       padded_valid;
  logic [2*PAIRS-1:0][39:0] padded_deadline;
  logic [40:0]              pair_pick;
  logic [PAIRS-1:0]         pair_earliest_valid;
  logic [PAIRS-1:0][39:0]   pair_earliest_time;
  logic [PAIRS-1:0]         pair_valid;
  logic [PAIRS-1:0][39:0]   pair_time;

  always_comb begin
    padded_valid = '0;
    padded_deadline = '0;
    for (int track = 0; track < TRACKS; track++) begin
      padded_valid[track] = advance[track];
      padded_deadline[track] = deadline[track];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_pick = earliest_of_two(padded_valid[2*pair], padded_deadline[2*pair],
                                  padded_valid[2*pair+1], padded_deadline[2*pair+1]);
      pair_earliest_valid[pair] = pair_pick[40];
      pair_earliest_time[pair] = pair_pick[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_valid[pair] <= pair_earliest_valid[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_time[pair] <= pair_earliest_time[pair];
    end
  end

  // GROUPS OF FOUR TRACKS
  logic [2*GROUPS-1:0]       pair_padded_valid;
  logic [2*GROUPS-1:0][39:0] pair_padded_time;
  logic [40:0]               group_pick;
  logic [GROUPS-1:0]         group_earliest_valid;
  logic [GROUPS-1:0][39:0]   group_earliest_time;
  logic [GROUPS-1:0]         group_valid;
  logic [GROUPS-1:0][39:0]   group_time;

  always_comb begin
    pair_padded_valid = '0;
    pair_padded_time = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_padded_valid[pair] = pair_valid[pair];
      pair_padded_time[pair] = pair_time[pair];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_pick = earliest_of_two(pair_padded_valid[2*group], pair_padded_time[2*group],
                                   pair_padded_valid[2*group+1], pair_padded_time[2*group+1]);
      group_earliest_valid[group] = group_pick[40];
      group_earliest_time[group] = group_pick[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= group_earliest_valid[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_time[group] <= group_earliest_time[group];
    end
  end

  // ALL GROUPS
  logic [3:0]       all_valid;
  logic [3:0][39:0] all_time;
  logic [40:0]      all_earliest;
  logic             missing_new;
  logic [39:0]      missing_new_time;

  logic [40:0] all_low;
  logic [40:0] all_high;

  always_comb begin
    all_valid = '0;
    all_time = '0;
    for (int group = 0; group < GROUPS; group++) begin
      all_valid[group] = group_valid[group];
      all_time[group] = group_time[group];
    end
    all_low = earliest_of_two(all_valid[0], all_time[0], all_valid[1], all_time[1]);
    all_high = earliest_of_two(all_valid[2], all_time[2], all_valid[3], all_time[3]);
    all_earliest = earliest_of_two(all_low[40], all_low[39:0], all_high[40], all_high[39:0]);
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
