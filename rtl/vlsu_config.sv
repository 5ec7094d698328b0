// Coefficient page and DMA channel priority registers

module vlsu_config (
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic       cfg_apply,
  input  logic [9:0] cfg_addr,
  input  logic       cfg_bit,

  output logic       coef_page,
  output logic       dma_read_first
);

  localparam logic [9:0] ADDR_COEF_PAGE = 10'h100;
  localparam logic [9:0] ADDR_DMA_PRIORITY = 10'h101;

  // Coefficient page
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      coef_page <= 1'b0;
    end else if (cfg_apply && cfg_addr == ADDR_COEF_PAGE) begin
      coef_page <= cfg_bit;
    end
  end

  // Channel priority
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dma_read_first <= 1'b0;
    end else if (cfg_apply && cfg_addr == ADDR_DMA_PRIORITY) begin
      dma_read_first <= cfg_bit;
    end
  end

endmodule
