// Descriptor stream pin registers, advanced directly by dsc_ready.
module pdw_stream_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fifo_not_empty,
  input  logic [127:0] fifo_data,
  input  logic [7:0]   fifo_track,
  output logic         fifo_pop,

  output logic         dsc_valid,
  output logic [127:0] dsc_data,
  output logic [7:0]   dsc_track,
  input  logic         dsc_ready
);

  logic advance;

  assign advance = !dsc_valid || dsc_ready;
  assign fifo_pop = advance && fifo_not_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      dsc_data <= 128'd0;
      dsc_track <= 8'd0;
    end else if (advance) begin
      dsc_valid <= fifo_not_empty;
      if (fifo_not_empty) begin
        dsc_data <= fifo_data;
        dsc_track <= fifo_track;
      end
    end
  end

endmodule
