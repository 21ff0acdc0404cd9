// Stagger SRAM port shared by match prefetch, deadline refill, acquisition and bus.
module pdw_stagger_port #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // MATCH PREFETCH
  input  logic                     match_read,
  input  logic [TRACKS-1:0]        match_take,
  input  logic [7:0]               match_address,

  // DEADLINE REFILL
  input  logic [TRACKS-1:0]        need_read,
  input  logic [TRACKS-1:0][3:0]   read_location,

  // ACQUISITION
  input  logic                     engine_request,
  input  logic [7:0]               engine_address,
  output logic                     engine_grant,

  // BUS
  input  logic                     bus_request,
  input  logic                     bus_write,
  input  logic [7:0]               bus_address,
  input  logic [31:0]              bus_write_data,
  output logic                     bus_grant,

  // TRACKS
  output logic [TRACKS-1:0]        read_issue,
  output logic [TRACKS-1:0]        prefetch_load,
  output logic [31:0]              stagger_data,

  // SRAM
  output logic                     ram_enable,
  output logic                     ram_write,
  output logic [7:0]               ram_address,
  output logic [31:0]              ram_write_data,
  input  logic [31:0]              ram_read_data
);

  // REFILL CHOICE
  logic [TRACKS-1:0] refill_first;
  logic [3:0]        refill_index;
  logic [3:0]        refill_location;
  logic              refill;

  always_comb begin
    refill_first = '0;
    refill_index = 4'd0;
    for (int track = TRACKS - 1; track >= 0; track--) begin
      if (need_read[track]) begin
        refill_first = '0;
        refill_first[track] = 1'b1;
        refill_index = 4'(track);
      end
    end
  end

  always_comb begin
    refill_location = 4'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (refill_first[track]) begin
        refill_location = refill_location | read_location[track];
      end
    end
  end

  assign refill = need_read != '0;

  // PRIORITY
  assign engine_grant = !match_read && !refill && engine_request;
  assign bus_grant = !match_read && !refill && !engine_request && bus_request;
  assign read_issue = match_read ? match_take : refill ? refill_first : '0;

  // SRAM INPUTS
  always_comb begin
    if (match_read) begin
      ram_address = match_address;
    end else if (refill) begin
      ram_address = {refill_index, refill_location};
    end else if (engine_request) begin
      ram_address = engine_address;
    end else begin
      ram_address = bus_address;
    end
  end

  assign ram_enable = match_read || refill || engine_request || bus_request;
  assign ram_write = bus_grant && bus_write;
  assign ram_write_data = bus_write_data;

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_load <= '0;
    end else begin
      prefetch_load <= read_issue;
    end
  end

  // The SRAM output is captured every cycle with no enable, because it has only 1.5 ns left
  always_ff @(posedge clk) begin
    stagger_data <= ram_read_data;
  end

endmodule
