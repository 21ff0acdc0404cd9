// Front-end registers on the clk_env local bus.
module pdw_frontend_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Local bus
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic        bus_error,
  output logic [31:0] bus_read_data,

  // Configuration
  output logic        enable,
  output logic        floor_hold,
  output logic [3:0]  floor_shift,
  output logic [15:0] high_offset,
  output logic [15:0] low_offset,
  output logic        floor_load,
  output logic [23:0] floor_load_value,
  output logic        time_load,
  output logic [39:0] time_load_base,     // loaded time less one sample
  output logic [39:7] time_load_upper,    // time_load_base[39:7] + 1

  // Status
  input  logic [23:0] floor_level,
  input  logic        pulse_open,
  input  logic        queue_drop
);

  localparam logic [15:0] FE_CTRL = 16'h1000;
  localparam logic [15:0] FE_HIGH_OFFSET = 16'h1004;
  localparam logic [15:0] FE_LOW_OFFSET = 16'h1008;
  localparam logic [15:0] FE_FLOOR = 16'h100C;
  localparam logic [15:0] FE_TIME_LO = 16'h1010;
  localparam logic [15:0] FE_TIME_HI = 16'h1014;
  localparam logic [15:0] FE_QUEUE_LOST = 16'h1018;
  localparam logic [15:0] FE_STATUS = 16'h101C;

  logic        write_strobe;
  logic        mapped;
  logic [31:0] read_value;
  logic [31:0] time_low;
  logic [32:5] time_low_base;              // time_low less one sample, borrow on top
  logic [32:7] time_low_upper;             // upper bits of time_low plus three samples, carry on top
  logic [7:0]  time_high;
  logic [15:0] queue_lost;

  // DECODE
  assign write_strobe = bus_request & bus_write;

  always_comb begin
    mapped = 1'b1;
    read_value = 32'h0000_0000;
    case (bus_address)
      FE_CTRL:        read_value = {20'h00000, floor_shift, 6'b000000, floor_hold, enable};
      FE_HIGH_OFFSET: read_value = {16'h0000, high_offset};
      FE_LOW_OFFSET:  read_value = {16'h0000, low_offset};
      FE_FLOOR:       read_value = {8'h00, floor_level};
      FE_TIME_LO:     read_value = time_low;
      FE_TIME_HI:     read_value = {24'h000000, time_high};
      FE_QUEUE_LOST:  read_value = {16'h0000, queue_lost};
      FE_STATUS:      read_value = {31'h00000000, pulse_open};
      default:        mapped = 1'b0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done <= bus_request;
      bus_error <= bus_request & ~mapped;
      bus_read_data <= (bus_request & ~bus_write) ? read_value : 32'h0000_0000;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      floor_hold <= 1'b0;
      floor_shift <= 4'h8;
      high_offset <= 16'h0800;
      low_offset <= 16'h0400;
      time_low <= '0;
      time_high <= '0;
    end else if (write_strobe) begin
      if (bus_address == FE_CTRL) begin
        enable <= bus_write_data[0];
        floor_hold <= bus_write_data[1];
        floor_shift <= bus_write_data[11:8];
      end
      if (bus_address == FE_HIGH_OFFSET) begin
        high_offset <= bus_write_data[15:0];
      end
      if (bus_address == FE_LOW_OFFSET) begin
        low_offset <= bus_write_data[15:0];
      end
      if (bus_address == FE_TIME_LO) begin
        time_low <= bus_write_data;
      end
      if (bus_address == FE_TIME_HI) begin
        time_high <= bus_write_data[7:0];
      end
    end
  end

  // TIME LOAD WORDS
  // Both low words follow time_low one cycle late, which is safe because the local bus never issues
  // two accesses on consecutive cycles. They keep the carry chains of the load away from the bus
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_base <= 28'hFFFFFFF;
      time_low_upper <= '0;
    end else begin
      time_low_base <= {1'b0, time_low[31:5]} - 28'd1;
      time_low_upper <= {1'b0, time_low[31:7]} + {25'd0, time_low[6:5] != 2'b00};
    end
  end

  // LOADS
  // The floor and the time counter load at the edge that takes the write.
  assign floor_load = write_strobe & (bus_address == FE_FLOOR);
  assign floor_load_value = bus_write_data[23:0];
  assign time_load = write_strobe & (bus_address == FE_TIME_HI);
  // The counter loads the time less one sample, together with its upper bits plus one cycle.
  assign time_load_base = {bus_write_data[7:0] - {7'b0000000, time_low_base[32]}, time_low_base[31:5], time_low[4:0]};
  assign time_load_upper = {bus_write_data[7:0] + {7'b0000000, time_low_upper[32]}, time_low_upper[31:7]};

  // QUEUE LOSSES
  // A clearing write wins over a drop in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_lost <= '0;
    end else if (write_strobe && bus_address == FE_QUEUE_LOST) begin
      queue_lost <= '0;
    end else if (queue_drop && queue_lost != 16'hFFFF) begin
      queue_lost <= queue_lost + 16'd1;
    end
  end

endmodule
