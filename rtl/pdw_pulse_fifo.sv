// Leading edges of the pulses whose descriptors have not been written yet.
module pdw_pulse_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             single      // exactly one entry
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH:0]      count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= '0;
    end else if (push) begin
      entry[write_pointer] <= push_data;
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign head = entry[read_pointer];
  assign empty = (count == '0);
  assign single = (count == 1);

endmodule
