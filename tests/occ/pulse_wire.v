`timescale 1ns / 1ps
// Wire delay from a driver to one load pin, taken from an SDF INTERCONNECT entry.
module pdw_pulse_wire #(
  parameter realtime RISE = 0.0,
  parameter realtime FALL = 0.0
) (
  input  wire A,
  output wire X
);

  buf #(RISE, FALL) u_delay (X, A);

endmodule
