// Bank front end: write data choice between the store aligner and DMA, and the SRAM

module vlsu_bank (
  input  logic         clk_core,

  input  logic         ma_ce,
  input  logic         ma_we,
  input  logic [7:0]   ma_row,
  input  logic         ma_wdma,
  input  logic [127:0] st_data,
  input  logic [127:0] dma_data,

  output logic [127:0] rd_data
);

  logic [127:0] write_data;

  // Write data
  assign write_data = ma_wdma ? dma_data : st_data;

  // Memory
  vlsu_sram_256x128 u_sram (
    .clk   (clk_core),
    .ce    (ma_ce),
    .we    (ma_we),
    .addr  (ma_row),
    .wdata (write_data),
    .rdata (rd_data)
  );

endmodule
