// How the DMA read queue's second slot relates to the original when its wait
// count may take another value at a DMA reset. Bound into vlsu_dma of both
// copies; the masked count is compared between them in every cycle.

module skid_relation (
  input  logic       valid,
  input  logic [1:0] wait_count,
  output logic [1:0] masked_wait_count
);

  // The count is read only while the slot holds a read, and a read that
  // enters the slot loads it
  assign masked_wait_count = valid ? wait_count : '0;

endmodule

bind vlsu_dma skid_relation u_skid_relation (
  .valid             (rd_skid_valid),
  .wait_count        (rd_skid_wait),
  .masked_wait_count ()
);
