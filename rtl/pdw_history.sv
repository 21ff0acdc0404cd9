// Descriptor and interval history writes with bus reads and the 128-bit snapshot.
module pdw_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MATCHER WRITES
  input  logic         select_phase,
  input  logic         retire,
  input  logic [126:0] retire_data,
  input  logic         interval_write,
  input  logic [8:0]   interval_address,
  input  logic [31:0]  interval_data,
  output logic [31:0]  history_count,

  // BUS READS
  input  logic         descriptor_request,
  input  logic [8:0]   descriptor_entry,
  output logic         descriptor_grant,
  output logic [127:0] snapshot,
  input  logic         interval_request,
  input  logic [8:0]   interval_read_address,
  output logic         interval_grant,
  output logic [31:0]  interval_read_data,

  // DESCRIPTOR HISTORY SRAMS
  output logic         descriptor_enable,
  output logic         descriptor_write,
  output logic [8:0]   descriptor_address,
  output logic [127:0] descriptor_write_data,
  input  logic [127:0] descriptor_read_data,

  // INTERVAL HISTORY SRAM
  output logic         interval_enable,
  output logic         interval_ram_write,
  output logic [8:0]   interval_ram_address,
  output logic [31:0]  interval_write_data,
  input  logic [31:0]  interval_ram_read_data
);

  // DESCRIPTOR HISTORY
  // Bus reads take only compare-phase cycles, in which the matcher never retires
  assign descriptor_grant = descriptor_request && !select_phase;
  assign descriptor_enable = retire || descriptor_grant;
  assign descriptor_write = retire;
  assign descriptor_address = retire ? history_count[8:0] : descriptor_entry;
  assign descriptor_write_data = {1'b0, retire_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= 32'd0;
    end else if (retire) begin
      history_count <= history_count + 32'd1;
    end
  end

  // SNAPSHOT
  logic snapshot_load;
  logic snapshot_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_load <= 1'b0;
    end else begin
      snapshot_load <= descriptor_grant;
    end
  end

  // The 512-word read leaves no time for an enable mux, so the snapshot clock is gated
  pdw_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= descriptor_read_data;
  end

  // INTERVAL HISTORY
  assign interval_grant = interval_request && !interval_write;
  assign interval_enable = interval_write || interval_grant;
  assign interval_ram_write = interval_write;
  assign interval_ram_address = interval_write ? interval_address : interval_read_address;
  assign interval_write_data = interval_data;

  always_ff @(posedge clk) begin
    interval_read_data <= interval_ram_read_data;
  end

endmodule
