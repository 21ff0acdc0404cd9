// Eight-entry stream FIFO that drops and counts copies when full.
module pdw_stream_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         push,
  input  logic         commit,          // the pushed copy may leave, on its push or later
  input  logic [126:0] push_data,
  input  logic [7:0]   push_track,

  // READ SIDE
  input  logic         pop,
  output logic         not_empty,
  output logic [127:0] head_data,
  output logic [7:0]   head_track,

  // LOST COUNTER
  input  logic         lost_clear,
  output logic [15:0]  lost_count
);

  localparam int ENTRIES = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       full;
  logic       accept;
  logic       staged;          // an accepted copy waits for its commit
  logic       store;
  logic       lost;            // a copy was dropped since the last stored one

  // A copy is written at its push and counted at its commit. No push comes between the two, and
  // pops alone can't reach the entry that waits, so it needs no other guard.
  assign full = count == 4'(ENTRIES);
  assign not_empty = count != 4'd0;
  assign accept = push && !full;
  assign store = commit && (accept || staged);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      staged <= 1'b0;
      lost <= 1'b0;
    end else begin
      staged <= (accept || staged) && !commit;
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, store} - {3'd0, pop};
      if (push) begin
        lost <= full;
      end
    end
  end

  // LOST COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= 16'd0;
    end else if (lost_clear) begin
      lost_count <= 16'd0;
    end else if (push && full && lost_count != 16'hFFFF) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // STORAGE
  // Each entry is written through its own clock gate in place of 136 enable muxes
  logic [ENTRIES-1:0][135:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         gated_clk;
    logic [135:0] word;

    pdw_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && write_pointer == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {push_track, lost, push_data};
    end

    assign entry[index] = word;
  end

  logic [135:0] head_entry;

  assign head_entry = entry[read_pointer];
  assign head_data = head_entry[127:0];
  assign head_track = head_entry[135:128];

endmodule
