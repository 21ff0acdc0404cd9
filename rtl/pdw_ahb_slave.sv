// AHB-Lite slave with request and acknowledge crossings into clk_env and clk_pri.
module pdw_ahb_slave #(
  parameter int TRACKS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  // HADDR[31:16], HTRANS[0], HBURST, HPROT and HMASTLOCK carry nothing for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        env_in_reset_h,
  input  logic        pri_in_reset_h,
  output logic        env_request,
  output logic        pri_request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        env_acknowledge,
  input  logic [31:0] env_read_data,
  input  logic        env_error,
  input  logic        pri_acknowledge,
  input  logic [31:0] pri_read_data,
  input  logic        pri_error
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_5701;

  typedef enum logic [2:0] {
    READY,
    DECODE,
    CROSSING,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        accept;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  logic        target_pri;

  // ACKNOWLEDGE SYNCHRONIZERS
  // Both start at 1 after hresetn, so no request is raised until an acknowledge left over
  // from a transfer cut by the reset has been seen low.
  logic env_acknowledge_h;
  logic pri_acknowledge_h;

  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_env_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (env_acknowledge),
    .data_out (env_acknowledge_h)
  );

  pdw_synchronizer #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_pri_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pri_acknowledge),
    .data_out (pri_acknowledge_h)
  );

  // ADDRESS PHASE
  assign accept = hreadyout & hsel & hready & htrans[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write <= 1'b0;
      size <= '0;
    end else if (accept) begin
      address <= haddr[15:0];
      write <= hwrite;
      size <= hsize;
    end
  end

  // DECODE
  logic        bad_transfer;
  logic        local_hit;
  logic        env_hit;
  logic        pri_hit;
  logic        decode_error;
  logic [31:0] local_read_data;

  assign bad_transfer = size != 3'd2 || address[1:0] != 2'b00;
  assign local_hit = address[15:4] == 12'h000 && address[3:2] != 2'b11;
  assign env_hit = address[15:8] == 8'h10;
  assign pri_hit = address[15:11] == 5'b00100
                || address[15:10] == 6'b010000
                || address[15:11] == 5'b10000
                || address[15:13] == 3'b110;
  assign decode_error = bad_transfer
                     || !(local_hit || env_hit || pri_hit)
                     || (env_hit && env_in_reset_h)
                     || (pri_hit && pri_in_reset_h);

  always_comb begin
    case (address[3:2])
      2'b00:   local_read_data = BLOCK_ID;
      2'b01:   local_read_data = {30'd0, pri_in_reset_h, env_in_reset_h};
      default: local_read_data = 32'(TRACKS);
    endcase
  end

  // CROSSING
  logic target_in_reset;
  logic target_acknowledge;
  logic target_request;

  assign target_in_reset = target_pri ? pri_in_reset_h : env_in_reset_h;
  assign target_acknowledge = target_pri ? pri_acknowledge_h : env_acknowledge_h;
  assign target_request = env_request | pri_request;

  // TRANSFER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      target_pri <= 1'b0;
      env_request <= 1'b0;
      pri_request <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (accept) begin
            state <= DECODE;
            hreadyout <= 1'b0;
          end else begin
            state <= READY;
          end
        end
        DECODE: begin
          target_pri <= pri_hit;
          if (decode_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (local_hit) begin
            state <= READY;
            hreadyout <= 1'b1;
            if (!write) begin
              hrdata <= local_read_data;
            end
          end else begin
            state <= CROSSING;
          end
        end
        CROSSING: begin
          if (target_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            env_request <= 1'b0;
            pri_request <= 1'b0;
          end else if (!target_request && !target_acknowledge) begin
            env_request <= ~target_pri;
            pri_request <= target_pri;
          end else if (target_request && target_acknowledge) begin
            env_request <= 1'b0;
            pri_request <= 1'b0;
            if (target_pri ? pri_error : env_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= READY;
              hreadyout <= 1'b1;
              hrdata <= target_pri ? pri_read_data : env_read_data;
            end
          end
        end
        default: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // REQUEST PAYLOAD
  // Loaded only as a request rises and kept through hresetn, so a target that is still
  // capturing a request cut by the reset sees stable data.
  always_ff @(posedge clk) begin
    if (state == CROSSING && !target_in_reset && !target_request && !target_acknowledge) begin
      request_write <= write;
      request_address <= address;
      request_write_data <= hwdata;
    end
  end

endmodule
