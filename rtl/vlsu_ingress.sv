// IN stage: core request registers, pointer select decode and writer choice

module vlsu_ingress #(
  parameter int PTR_DEPTH = 16
) (
  input  logic                     clk_core,
  input  logic                     rst_n,

  input  logic                     core_ld0_valid,
  input  logic [4:0]               core_ld0_ptr,
  input  logic [2:0]               core_ld0_mode,
  input  logic [11:0]              core_ld0_imm,
  input  logic                     core_ld0_pred,
  input  logic                     core_ld1_valid,
  input  logic [4:0]               core_ld1_ptr,
  input  logic [2:0]               core_ld1_mode,
  input  logic [11:0]              core_ld1_imm,
  input  logic                     core_ld1_pred,
  input  logic                     core_st_valid,
  input  logic [4:0]               core_st_ptr,
  input  logic [2:0]               core_st_mode,
  input  logic [11:0]              core_st_imm,
  input  logic                     core_st_pred,
  input  logic                     core_cf_valid,
  input  logic [4:0]               core_cf_ptr,
  input  logic [2:0]               core_cf_mode,
  input  logic [11:0]              core_cf_imm,
  input  logic                     core_cf_pred,

  input  logic                     in_capture,
  input  logic                     in_consume,

  output logic [3:0]               in_valid,
  output logic [3:0]               in_active,
  output logic [3:0]               in_writer,
  output logic [3:0]               in_early_fault,
  output logic [4*PTR_DEPTH-1:0]   in_select,
  output logic [11:0]              in_mode,
  output logic [47:0]              in_imm
);

  assign in_valid = '0;
  assign in_active = '0;
  assign in_writer = '0;
  assign in_early_fault = '0;
  assign in_select = '0;
  assign in_mode = '0;
  assign in_imm = '0;

endmodule
