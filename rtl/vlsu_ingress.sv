// IN stage: the core request registers at the west edge.
// A bundle is taken whenever core_stall is low. The pointer index is decoded
// to a one-hot select, an index beyond the file or a reserved mode is marked
// as a fault, and the single writer of each named pointer is chosen here.
// The valid bits clear once AG has taken the bundle and no new one arrives.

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

  logic [3:0]             port_valid;
  logic [3:0]             port_active;
  logic [4:0]             port_ptr [4];
  logic [2:0]             port_mode [4];
  logic [11:0]            port_imm [4];
  logic [3:0]             port_writer;
  logic [3:0]             port_fault;
  logic [4*PTR_DEPTH-1:0] port_select;

  // Request order: ld0, ld1, st, cf
  assign port_valid = {core_cf_valid, core_st_valid, core_ld1_valid, core_ld0_valid};
  assign port_active = port_valid & {core_cf_pred, core_st_pred, core_ld1_pred, core_ld0_pred};
  assign port_ptr[0] = core_ld0_ptr;
  assign port_ptr[1] = core_ld1_ptr;
  assign port_ptr[2] = core_st_ptr;
  assign port_ptr[3] = core_cf_ptr;
  assign port_mode[0] = core_ld0_mode;
  assign port_mode[1] = core_ld1_mode;
  assign port_mode[2] = core_st_mode;
  assign port_mode[3] = core_cf_mode;
  assign port_imm[0] = core_ld0_imm;
  assign port_imm[1] = core_ld1_imm;
  assign port_imm[2] = core_st_imm;
  assign port_imm[3] = core_cf_imm;

  // Select decode, index and mode faults
  for (genvar r = 0; r < 4; r++) begin : g_request
    for (genvar p = 0; p < PTR_DEPTH; p++) begin : g_entry
      assign port_select[r*PTR_DEPTH+p] = port_ptr[r] == 5'(p);
    end
    assign port_fault[r] = (port_ptr[r] >= 5'(PTR_DEPTH)) | (port_mode[r] >= 3'd5);
  end

  // Writer choice: the highest-ranked active request naming a pointer
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      port_writer[r] = port_active[r];
      for (int h = 0; h < r; h++) begin
        if (port_active[h] && port_ptr[h] == port_ptr[r]) begin
          port_writer[r] = 1'b0;
        end
      end
    end
  end

  // Control registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_active <= '0;
      in_writer <= '0;
      in_early_fault <= '0;
    end else if (in_capture) begin
      in_valid <= port_valid;
      in_active <= port_active;
      in_writer <= port_writer;
      in_early_fault <= port_fault;
    end else if (in_consume) begin
      in_valid <= '0;
      in_active <= '0;
      in_writer <= '0;
    end
  end

  // Request fields
  always_ff @(posedge clk_core) begin
    if (in_capture) begin
      in_select <= port_select;
      in_mode <= {port_mode[3], port_mode[2], port_mode[1], port_mode[0]};
      in_imm <= {port_imm[3], port_imm[2], port_imm[1], port_imm[0]};
    end
  end

endmodule
