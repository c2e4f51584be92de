// Single-port 256x32 SRAM macro of the kit with its test and BIST pins tied.
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic memory_enable;
  logic read_enable;

  // The macro stays disabled in test mode, so that scan shift never reaches the array
  assign memory_enable = enable & ~test_mode;
  assign read_enable = ~write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
