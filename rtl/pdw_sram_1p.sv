// Single-port SRAM wrapper around the kit's RM_IHPSG13_1P macros.
module pdw_sram_1p #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic memory_enable;

  // SRAM enables are held off during shift
  assign memory_enable = enable & ~scan_en;

  generate
    if (WORDS == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WORDS == 512 && WIDTH == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
  endgenerate

endmodule
