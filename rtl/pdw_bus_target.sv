// Target side of an AHB crossing, issuing one local-bus access per request.
module pdw_bus_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_read_data,
  output logic        acknowledge_error,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   request_seen;
  logic   request_dropped;  // the request fell while the access was still running

  pdw_synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // An access whose request fell before it finished (the hclk side was reset) completes
  // without an acknowledge, so a later request is never answered with its result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_dropped <= 1'b0;
      acknowledge <= 1'b0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
    end else begin
      bus_request <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= BUSY;
            request_dropped <= 1'b0;
            bus_request <= 1'b1;
            bus_write <= request_write;
            bus_address <= request_address;
            bus_write_data <= request_write_data;
          end
        end
        BUSY: begin
          if (!request_seen) begin
            request_dropped <= 1'b1;
          end
          if (bus_done) begin
            if (request_seen && !request_dropped) begin
              state <= ACKNOWLEDGED;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Not reset, so a response whose acknowledge the hclk side has already seen survives a reset of
  // this domain until it is taken. It is loaded only while the acknowledge is low.
  always_ff @(posedge clk) begin
    if (state == BUSY && bus_done) begin
      acknowledge_read_data <= bus_read_data;
      acknowledge_error <= bus_error;
    end
  end

endmodule
