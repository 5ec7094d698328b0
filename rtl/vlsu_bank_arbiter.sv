// Fixed-priority arbiter of one bank: load 0, load 1, store, then DMA

module vlsu_bank_arbiter (
  input  logic req_ld0,
  input  logic req_ld1,
  input  logic req_st,
  input  logic req_dma,
  input  logic same_row,
  output logic win_ld0,
  output logic win_ld1,
  output logic win_st,
  output logic win_dma
);

  // Load 1 shares the read when load 0 wants the same row
  assign win_ld0 = req_ld0;
  assign win_ld1 = req_ld1 & (!req_ld0 | same_row);
  assign win_st = req_st & !req_ld0 & !req_ld1;
  assign win_dma = req_dma & !req_ld0 & !req_ld1 & !req_st;

endmodule
