// Local bus decode of the matcher registers, track table and memories.
module pdw_matcher_registers #(
  parameter int TRACKS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LOCAL BUS
  input  logic                     bus_request,
  input  logic                     bus_write,
  input  logic [15:0]              bus_address,
  input  logic [31:0]              bus_write_data,
  output logic                     bus_done,
  output logic                     bus_error,
  output logic [31:0]              bus_read_data,

  // TRACK TABLE
  output logic [TRACKS-1:0]        track_write,
  output logic [3:0]               track_offset,
  output logic [3:0]               track_read_offset,
  output logic [31:0]              track_data,
  input  logic [TRACKS-1:0][31:0]  track_read_data,
  output logic [TRACKS-1:0]        track_interval_write,
  output logic [19:0]              track_width_bound,  // TRK_WMAX data, or a stagger interval less one

  // MATCHER REGISTERS
  input  logic [15:0]              stream_lost,
  output logic                     stream_lost_clear,
  input  logic [31:0]              history_count,

  // STAGGER SRAM
  output logic                     stagger_request,
  output logic [7:0]               stagger_address,
  input  logic                     stagger_grant,
  input  logic [31:0]              stagger_data,

  // HISTORIES
  output logic                     interval_request,
  output logic [8:0]               interval_address,
  input  logic                     interval_grant,
  input  logic [31:0]              interval_data,
  output logic                     descriptor_request,
  output logic [8:0]               descriptor_entry,
  input  logic                     descriptor_grant,
  input  logic [127:0]             snapshot
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    MEMORY_WAIT
  } bus_state_t;

  typedef enum logic [2:0] {
    REGION_NONE,
    REGION_MATCHER,
    REGION_TRACK,
    REGION_STAGGER,
    REGION_INTERVAL,
    REGION_DESCRIPTOR
  } region_t;

  bus_state_t state;
  logic       wait_count;

  // DECODE
  region_t    address_region;
  region_t    region;
  logic [3:0] table_track;
  logic [3:0] interval_track;
  logic       misaligned;
  logic       error;

  assign table_track = bus_address[9:6];
  assign interval_track = bus_address[10:7];
  assign track_offset = bus_address[5:2];
  assign track_data = bus_write_data;

  always_comb begin
    if (bus_address[15:10] == 6'b001000) begin
      address_region = REGION_MATCHER;
    end else if (bus_address[15:10] == 6'b001001) begin
      address_region = REGION_TRACK;
    end else if (bus_address[15:10] == 6'b010000) begin
      address_region = REGION_STAGGER;
    end else if (bus_address[15:11] == 5'b10000) begin
      address_region = REGION_INTERVAL;
    end else if (bus_address[15:13] == 3'b110) begin
      address_region = REGION_DESCRIPTOR;
    end else begin
      address_region = REGION_NONE;
    end
  end

  // The address is held from the request until the access is done, and the access starts a cycle
  // after the request, so the region and track are decoded into registers to keep the decode out
  // of the read path
  logic [TRACKS-1:0] track_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= REGION_NONE;
      track_select <= '0;
    end else begin
      region <= address_region;
      for (int track = 0; track < TRACKS; track++) begin
        track_select[track] <= table_track == 4'(track);
      end
    end
  end

  assign misaligned = bus_address[1:0] != 2'd0;

  always_comb begin
    case (region)
      REGION_MATCHER: error = misaligned || bus_address[9:3] != 7'd0;
      REGION_TRACK: error = misaligned || int'(table_track) >= TRACKS || track_offset > 4'd9;
      REGION_STAGGER: error = misaligned || int'(table_track) >= TRACKS;
      REGION_INTERVAL: error = misaligned || bus_write || int'(interval_track) >= TRACKS;
      REGION_DESCRIPTOR: error = misaligned || bus_write;
      default: error = 1'b1;
    endcase
  end

  // WINDOW READBACK
  // Tracks hold the window end D, and the low edge D - 2h is formed here from three reads held in
  // registers, so the subtract is not in series with the track read mux
  logic        window_read;
  logic [1:0]  window_step;
  logic [23:0] window_tolerance;
  logic [7:0]  window_high;
  logic [31:0] window_end;
  logic [39:0] window_low;

  // REGISTER ACCESS
  logic              register_access;
  logic              register_finish;
  logic              memory_access;
  logic [31:0]       track_word;
  logic [31:0]       register_word;

  assign register_access = state == ACCESS && !error
                        && (region == REGION_MATCHER || region == REGION_TRACK
                            || (region == REGION_DESCRIPTOR && bus_address[3:2] != 2'd0));
  assign memory_access = state == ACCESS && !error && !register_access;
  assign window_read = region == REGION_TRACK && !bus_write && (track_offset == 4'd8 || track_offset == 4'd9);
  assign register_finish = register_access && (!window_read || window_step == 2'd3);

  // The read offset goes to every track's read mux, so it is registered from the values the next
  // cycle will have
  logic       next_window_read;
  logic [1:0] next_window_step;
  logic [3:0] next_read_offset;

  assign next_window_read = address_region == REGION_TRACK && !bus_write
                         && (track_offset == 4'd8 || track_offset == 4'd9);
  assign next_window_step = (register_access && window_read) ? window_step + 2'd1 : window_step;

  always_comb begin
    if (!next_window_read) begin
      next_read_offset = track_offset;
    end else if (next_window_step == 2'd0) begin
      next_read_offset = 4'd1;
    end else if (next_window_step == 2'd1) begin
      next_read_offset = 4'd9;
    end else begin
      next_read_offset = 4'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_read_offset <= 4'd0;
    end else begin
      track_read_offset <= next_read_offset;
    end
  end

  assign window_low = {window_high, window_end} - {15'd0, window_tolerance, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_step <= 2'd0;
      window_tolerance <= 24'd0;
      window_high <= 8'd0;
      window_end <= 32'd0;
    end else if (register_access && window_read) begin
      window_step <= next_window_step;
      if (window_step == 2'd0) begin
        window_tolerance <= track_word[23:0];
      end
      if (window_step == 2'd1) begin
        window_high <= track_word[7:0];
      end
      if (window_step == 2'd2) begin
        window_end <= track_word;
      end
    end
  end

  assign track_write = (register_access && bus_write && region == REGION_TRACK) ? track_select : '0;
  assign stream_lost_clear = register_access && bus_write && region == REGION_MATCHER && !bus_address[2];

  always_comb begin
    track_word = 32'd0;
    for (int track = 0; track < TRACKS; track++) begin
      if (track_select[track]) begin
        track_word = track_word | track_read_data[track];
      end
    end
  end

  always_comb begin
    case (region)
      REGION_MATCHER: register_word = bus_address[2] ? history_count : {16'd0, stream_lost};
      REGION_TRACK: begin
        if (!window_read) begin
          register_word = track_word;
        end else if (track_offset == 4'd8) begin
          register_word = window_low[31:0];
        end else begin
          register_word = {24'd0, window_low[39:32]};
        end
      end
      default: register_word = snapshot[32*bus_address[3:2] +: 32];
    endcase
  end

  // WIDTH BOUND
  // An interval leaves room for the pulse and for the 128 samples that the watermark can trail its
  // trailing edge, so the bound is the interval less 4,097, at least 0. Intervals whose bound passes
  // the 20-bit width saturate and leave every limit as it is.
  localparam logic [31:0] INTERVAL_MARGIN = 32'd4097;

  logic [31:0] interval_less_margin;
  logic [19:0] interval_bound;

  assign interval_less_margin = bus_write_data - INTERVAL_MARGIN;

  always_comb begin
    if (bus_write_data < INTERVAL_MARGIN) begin
      interval_bound = 20'd0;
    end else if (interval_less_margin[31:20] != 12'd0) begin
      interval_bound = 20'hFFFFF;
    end else begin
      interval_bound = interval_less_margin[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_width_bound <= 20'd0;
    end else if (address_region == REGION_STAGGER) begin
      track_width_bound <= interval_bound;
    end else begin
      track_width_bound <= bus_write_data[19:0];
    end
  end

  // MEMORY ACCESS
  logic memory_grant;

  assign stagger_request = memory_access && region == REGION_STAGGER;
  assign stagger_address = bus_address[9:2];
  assign interval_request = memory_access && region == REGION_INTERVAL;
  assign interval_address = bus_address[10:2];
  assign descriptor_request = memory_access && region == REGION_DESCRIPTOR;
  assign descriptor_entry = bus_address[12:4];
  assign memory_grant = (stagger_request && stagger_grant) || (interval_request && interval_grant)
                     || (descriptor_request && descriptor_grant);

  // The stagger grant comes late from the matcher's select, so the track sees the written interval
  // a cycle after the SRAM write. The matcher's first read of it returns later still.
  logic stagger_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stagger_written <= 1'b0;
    end else begin
      stagger_written <= stagger_request && stagger_grant && bus_write;
    end
  end

  assign track_interval_write = stagger_written ? track_select : '0;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 1'b0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_read_data <= 32'd0;
    end else begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_request) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (error) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_error <= 1'b1;
            bus_read_data <= 32'd0;
          end else if (register_finish) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_read_data <= bus_write ? 32'd0 : register_word;
          end else if (memory_grant) begin
            if (bus_write) begin
              state <= IDLE;
              bus_done <= 1'b1;
              bus_read_data <= 32'd0;
            end else begin
              state <= MEMORY_WAIT;
              wait_count <= 1'b1;
            end
          end
        end
        default: begin
          wait_count <= 1'b0;
          if (!wait_count) begin
            state <= IDLE;
            bus_done <= 1'b1;
            case (region)
              REGION_STAGGER: bus_read_data <= stagger_data;
              REGION_INTERVAL: bus_read_data <= interval_data;
              default: bus_read_data <= snapshot[31:0];
            endcase
          end
        end
      endcase
    end
  end

endmodule
