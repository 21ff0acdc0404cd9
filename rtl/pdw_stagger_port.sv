// Stagger SRAM port shared by interval refill, acquisition and bus.
module pdw_stagger_port #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // INTERVAL REFILL
  input  logic [TRACKS-1:0]        need_read,
  input  logic [TRACKS-1:0][2:0]   reads_held,
  input  logic [TRACKS-1:0][3:0]   read_location,
  output logic [TRACKS-1:0]        read_issue,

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

  // READ DATA
  output logic [31:0]              stagger_data,    // acquisition and bus
  output logic [31:0]              refill_data,     // tracks

  // SRAM
  output logic                     ram_enable,
  output logic                     ram_write,
  output logic [7:0]               ram_address,
  output logic [31:0]              ram_write_data,
  input  logic [31:0]              ram_read_data
);

  // REFILL GRANT
  // The track holding the fewest intervals wins, the lowest-numbered among equals. The grant is
  // registered, so the read leaves a cycle later without the priority in front of the SRAM or the
  // tracks' read pointers.
  logic [TRACKS-1:0] refill_first;
  logic [3:0]        refill_index;
  logic [3:0]        refill_location;
  logic              refill_read;
  logic [7:0]        refill_address;
  logic              refill_take;

  always_comb begin
    logic [TRACKS-1:0] level_requests;
    logic              level_found;
    refill_first = '0;
    refill_index = 4'd0;
    level_found = 1'b0;
    for (int level = 0; level < 5; level++) begin
      for (int track = 0; track < TRACKS; track++) begin
        level_requests[track] = need_read[track] && reads_held[track] == 3'(level);
      end
      if (!level_found && level_requests != '0) begin
        level_found = 1'b1;
        for (int track = TRACKS - 1; track >= 0; track--) begin
          if (level_requests[track]) begin
            refill_first = '0;
            refill_first[track] = 1'b1;
            refill_index = 4'(track);
          end
        end
      end
    end
  end

  // TURNS
  // Refills and acquisition reads alternate while both wait, and a bus access that has waited four
  // cycles takes the next one, so neither the candidate scan nor the bus is held by a refill burst
  logic       engine_turn;
  logic       bus_turn;
  logic [1:0] bus_wait;

  assign refill_take = need_read != '0 && !(engine_turn && engine_request) && !bus_turn;

  always_comb begin
    refill_location = 4'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (refill_first[track]) begin
        refill_location = refill_location | read_location[track];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= '0;
      refill_read <= 1'b0;
      engine_turn <= 1'b0;
      bus_turn <= 1'b0;
      bus_wait <= 2'd0;
    end else begin
      read_issue <= refill_take ? refill_first : '0;
      refill_read <= refill_take;
      if (engine_grant) begin
        engine_turn <= 1'b0;
      end else if (refill_take && engine_request) begin
        engine_turn <= 1'b1;
      end
      if (bus_grant || !bus_request) begin
        bus_wait <= 2'd0;
      end else if (bus_wait != 2'd3) begin
        bus_wait <= bus_wait + 2'd1;
      end
      bus_turn <= bus_request && !bus_grant && bus_wait == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    refill_address <= {refill_index, refill_location};
  end

  // PRIORITY
  assign engine_grant = !refill_read && !bus_turn && engine_request;
  assign bus_grant = !refill_read && (bus_turn || !engine_request) && bus_request;

  // SRAM INPUTS
  always_comb begin
    if (refill_read) begin
      ram_address = refill_address;
    end else if (engine_request && !bus_turn) begin
      ram_address = engine_address;
    end else begin
      ram_address = bus_address;
    end
  end

  assign ram_enable = refill_read || engine_grant || bus_request;
  assign ram_write = bus_grant && bus_write;
  assign ram_write_data = bus_write_data;

  // READ CAPTURE
  // The SRAM output is captured every cycle with no enable, because it has only 1.5 ns left. The
  // tracks get a capture register of their own, so their store inputs do not load the one that
  // feeds the acquisition compare.
  // Kept processes, because synthesis merges identical registers
  logic [31:0] engine_capture;
  logic [31:0] refill_capture;

  (* keep *) always_ff @(posedge clk) begin
    engine_capture <= ram_read_data;
  end

  (* keep *) always_ff @(posedge clk) begin
    refill_capture <= ram_read_data;
  end

  assign stagger_data = engine_capture;
  assign refill_data = refill_capture;

endmodule
