// Multi-stage synchronizer for signals entering a clock domain.
module pdw_synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        sync_stage[stage] <= RESET_VALUE;
      end
    end else begin
      sync_stage[0] <= data_in;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_stage[stage] <= sync_stage[stage-1];
      end
    end
  end

  assign data_out = sync_stage[STAGES-1];

endmodule
