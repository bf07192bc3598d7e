// Antenna pattern table, 256 x 16, read only by the gain pass
module sram_pattern (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        pass_owns,
  input  logic        loader_write,
  input  logic [7:0]  loader_address,
  input  logic [15:0] loader_data,
  input  logic        pass_read,
  input  logic [7:0]  pass_address,
  output logic [15:0] read_data
);

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_address;
  logic [15:0] mem_data;
  logic [15:0] mem_mask;
  logic [15:0] mem_read_data;

  memory_port #(
    .ADDRESS_BITS(8),
    .DATA_BITS(16)
  ) u_port (
    .clk(clk),
    .srst_n(srst_n),
    .pass_owns(pass_owns),
    .feeder_owns(1'b0),
    .loader_write(loader_write),
    .loader_address(loader_address),
    .loader_data(loader_data),
    .loader_mask({16{1'b1}}),
    .pass_enable(pass_read),
    .pass_write(1'b0),
    .pass_address(pass_address),
    .pass_data('0),
    .pass_mask('1),
    .feeder_read(1'b0),
    .feeder_address('0),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_read(mem_read),
    .mem_address(mem_address),
    .mem_data(mem_data),
    .mem_mask(mem_mask),
    .mem_read_data(mem_read_data),
    .read_data(read_data)
  );

  // BIST port unused, A_DLY tied high
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(mem_write),
    .A_REN(mem_read),
    .A_ADDR(mem_address),
    .A_DIN(mem_data),
    .A_DLY(1'b1),
    .A_DOUT(mem_read_data),
    .A_BM(mem_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

endmodule
