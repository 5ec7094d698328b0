// DMA channel unit on clk_dma: write, read and response channels, request queues and the retire handshake

module vlsu_dma (
  input  logic         clk_dma,
  input  logic         dma_rst_n,
  input  logic         scan_en,

  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [9:0]   dma_wr_addr,
  input  logic         dma_wr_cfg,
  input  logic [511:0] dma_wr_data,
  output logic         dma_wr_done,

  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [9:0]   dma_rd_addr,

  output logic         dma_rsp_valid,
  input  logic         dma_rsp_ready,
  output logic [511:0] dma_rsp_data,

  output logic         wr_head_valid,
  output logic         wr_head_tag,
  output logic [9:0]   wr_head_addr,
  output logic         wr_head_cfg,
  output logic [511:0] wr_head_data,
  output logic         rd_head_valid,
  output logic         rd_head_tag,
  output logic [9:0]   rd_head_addr,
  output logic         dma_in_reset,

  input  logic         wr_ret_valid,
  input  logic         wr_ret_tag,
  input  logic         rd_ret_valid,
  input  logic         rd_ret_tag,
  input  logic [511:0] rd_ret_data,
  input  logic         core_in_reset
);

  logic rst_first_n;
  logic rst_n;

  vlsu_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk         (clk_dma),
    .rst_n_in    (dma_rst_n),
    .rst_first_n (rst_first_n),
    .rst_n       (rst_n)
  );

  assign dma_wr_ready = 1'b0;
  assign dma_wr_done = 1'b0;
  assign dma_rd_ready = 1'b0;
  assign dma_rsp_valid = 1'b0;
  assign dma_rsp_data = '0;
  assign wr_head_valid = 1'b0;
  assign wr_head_tag = 1'b0;
  assign wr_head_addr = '0;
  assign wr_head_cfg = 1'b0;
  assign wr_head_data = '0;
  assign rd_head_valid = 1'b0;
  assign rd_head_tag = 1'b0;
  assign rd_head_addr = '0;
  assign dma_in_reset = !(rst_first_n && rst_n);

endmodule
