// Bank front end: write data choice, the SRAM and its read register.
// The SRAM output is only defined in the cycle after an access, so the read register takes it at
// the end of that cycle (MR) and only after a read, with its clock gated otherwise. The word is
// then held for the rotators, the coefficient output and the DMA bridge in RT.

module vlsu_bank (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ma_ce,
  input  logic         ma_we,
  input  logic [7:0]   ma_row,
  input  logic         ma_wdma,
  input  logic [127:0] st_data,
  input  logic [127:0] dma_data,

  output logic [127:0] rt_data
);

  logic [127:0] write_data;
  logic [127:0] sram_data;
  logic         mr_read;
  logic         read_clk;

  // Write data
  assign write_data = ma_wdma ? dma_data : st_data;

  // Memory
  vlsu_sram_256x128 u_sram (
    .clk   (clk_core),
    .ce    (ma_ce),
    .we    (ma_we),
    .addr  (ma_row),
    .wdata (write_data),
    .rdata (sram_data)
  );

  // Read register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mr_read <= 1'b0;
    end else begin
      mr_read <= ma_ce && !ma_we;
    end
  end

  vlsu_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (mr_read),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rt_data <= sram_data;
  end

endmodule
