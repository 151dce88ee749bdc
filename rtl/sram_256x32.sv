module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  logic macro_enable;
  logic macro_write;
  logic macro_read;
  logic read_issued;
  logic [31:0] macro_data;

  // memories are disabled in test mode, so scan never writes them
  assign macro_enable = enable & ~test_mode;
  assign macro_write = macro_enable & write;
  assign macro_read = macro_enable & ~write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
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
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_issued <= macro_read;
  end

  // read data on gated clocks, one gate a byte, loaded only in the cycle after a read
  for (genvar part = 0; part < 4; part++) begin : g_byte
    logic byte_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_issued),
      .scan_en(scan_en),
      .clk_gated(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      read_data[part * 8 +: 8] <= macro_data[part * 8 +: 8];
    end
  end

endmodule
