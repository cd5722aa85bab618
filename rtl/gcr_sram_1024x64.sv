// Single-port 1024 x 64 SRAM with a register on its read data.

module gcr_sram_1024x64 (
  input  logic clk,
  input  logic select,
  input  logic write,
  input  logic [9:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // A_DLY is tied high as the datasheet asks; BIST port unused
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Read data are registered at the macro pins because the access takes most of the period.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
