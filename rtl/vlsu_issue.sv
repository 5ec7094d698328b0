// AG stage: pointer file, address generators, bank arbiters, grant, stall and replay

module vlsu_issue #(
  parameter int PTR_DEPTH = 16
) (
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     rst_first_n,
  input  logic                     scan_en,

  input  logic [3:0]               in_valid,
  input  logic [3:0]               in_active,
  input  logic [3:0]               in_writer,
  input  logic [3:0]               in_early_fault,
  input  logic [4*PTR_DEPTH-1:0]   in_select,
  input  logic [11:0]              in_mode,
  input  logic [47:0]              in_imm,
  output logic                     in_capture,
  output logic                     in_consume,
  output logic                     st_hold_load,
  output logic                     core_stall,

  input  logic                     dma_req_valid,
  input  logic                     dma_req_write,
  input  logic [11:0]              dma_req_banks,
  input  logic [7:0]               dma_req_row,

  input  logic                     cfg_pending,
  input  logic [9:0]               cfg_addr,
  input  logic [71:0]              cfg_data,
  output logic                     cfg_apply,
  input  logic                     coef_page,

  output logic [11:0]              ma_bank_ce,
  output logic [11:0]              ma_bank_we,
  output logic [95:0]              ma_bank_row,
  output logic [11:0]              ma_bank_wdma,
  output logic [2:0]               ma_st_rot,
  output logic [1:0]               ma_ld_valid,
  output logic [11:0]              ma_ld_offset,
  output logic                     ma_cf_valid,
  output logic [3:0]               ma_fault,
  output logic                     ma_dma_grant,
  output logic                     ma_dma_write
);

  assign in_capture = !core_stall;
  assign in_consume = 1'b1;
  assign st_hold_load = 1'b0;
  assign core_stall = !rst_first_n;
  assign cfg_apply = 1'b0;
  assign ma_bank_ce = '0;
  assign ma_bank_we = '0;
  assign ma_bank_row = '0;
  assign ma_bank_wdma = '0;
  assign ma_st_rot = '0;
  assign ma_ld_valid = '0;
  assign ma_ld_offset = '0;
  assign ma_cf_valid = 1'b0;
  assign ma_fault = '0;
  assign ma_dma_grant = 1'b0;
  assign ma_dma_write = 1'b0;

endmodule
