// Reset release assertions on the reset registers inside yelm_vlsu, bound from the testbench build

module vlsu_reset_checks (
  input logic       clk_core,
  input logic       clk_dma,
  input logic [2:0] core_stage_n,
  input logic [1:0] dma_stage_n,
  input logic       core_stall,
  input logic       dma_wr_ready,
  input logic       dma_rd_ready
);

  // Armed once each reset has been sampled, so that start-up values are not judged
  logic core_armed;
  logic dma_armed;

  initial begin
    core_armed = 1'b0;
    dma_armed = 1'b0;
  end

  always @(posedge clk_core) begin
    if (core_stage_n[0] === 1'b0) core_armed <= 1'b1;
  end

  always @(posedge clk_dma) begin
    if (dma_stage_n[0] === 1'b0) dma_armed <= 1'b1;
  end

  // Core entry edge
  // The clk_dma edge just after the first core edge that samples the reset low
  // may still take a DMA transfer, because the readies were registered before
  // it. The DMA side keeps such a transfer, so that edge is exempt below.
  // first_history holds the first register after the last two core edges.
  logic [1:0] first_history;
  logic       core_entry_edge;

  always @(posedge clk_core) begin
    first_history <= {first_history[0], core_stage_n[0]};
  end

  assign core_entry_edge = (first_history[0] && !core_stage_n[0]) || (first_history[1] && !first_history[0]);

  // A bundle is taken only when every core reset register is high
  core_stall_release: assert property (@(posedge clk_core) disable iff (!core_armed)
    core_stall === 1'b0 |-> core_stage_n === 3'b111)
    else $error("core_stall low with the core reset registers at %b", $sampled(core_stage_n));

  // A DMA transfer is taken only when both DMA reset registers are high
  dma_ready_release: assert property (@(posedge clk_dma) disable iff (!dma_armed)
    (dma_wr_ready === 1'b1 || dma_rd_ready === 1'b1) |-> dma_stage_n === 2'b11)
    else $error("DMA ready high with the DMA reset registers at %b", $sampled(dma_stage_n));

  // and, apart from the entry edge, when every core reset register is high
  dma_ready_core_release: assert property (@(posedge clk_dma) disable iff (!core_armed)
    (dma_wr_ready === 1'b1 || dma_rd_ready === 1'b1) && !core_entry_edge |-> core_stage_n === 3'b111)
    else $error("DMA ready high with the core reset registers at %b", $sampled(core_stage_n));

endmodule

bind yelm_vlsu vlsu_reset_checks u_reset_checks (
  .clk_core     (clk_core),
  .clk_dma      (clk_dma),
  .core_stage_n (u_core_reset.stage_n),
  .dma_stage_n  (u_dma.u_reset_pipe.stage_n),
  .core_stall   (core_stall),
  .dma_wr_ready (dma_wr_ready),
  .dma_rd_ready (dma_rd_ready)
);
