// West output registers, with the coefficient valid and fault pipelines.
// Coefficient data needs no rotation and goes from the coefficient bank read registers to its
// output register in RT, in step with the loads. Data registers are clock gated and hold their
// value while the matching valid is low. Each data gate's enable also takes the reset, so that a
// data register cannot load at the edge at which reset clears its valid.

module vlsu_egress (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ld0_rt_valid,
  input  logic [511:0] ld0_rt_data,
  input  logic         ld1_rt_valid,
  input  logic [511:0] ld1_rt_data,

  input  logic         ma_cf_valid,
  input  logic [511:0] cf_bank_rdata,
  input  logic [3:0]   ma_fault,

  output logic         core_ld0_rvalid,
  output logic [511:0] core_ld0_rdata,
  output logic         core_ld1_rvalid,
  output logic [511:0] core_ld1_rdata,
  output logic         core_cf_rvalid,
  output logic [511:0] core_cf_rdata,
  output logic [3:0]   core_fault
);

  logic         mr_cf_valid;
  logic [3:0]   mr_fault;
  logic         rt_cf_valid;
  logic [3:0]   rt_fault;
  logic         cf_out_clk;
  logic         ld0_out_clk;
  logic         ld1_out_clk;

  // Valid and fault pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mr_cf_valid <= 1'b0;
      mr_fault <= '0;
      rt_cf_valid <= 1'b0;
      rt_fault <= '0;
      core_ld0_rvalid <= 1'b0;
      core_ld1_rvalid <= 1'b0;
      core_cf_rvalid <= 1'b0;
      core_fault <= '0;
    end else begin
      mr_cf_valid <= ma_cf_valid;
      mr_fault <= ma_fault;
      rt_cf_valid <= mr_cf_valid;
      rt_fault <= mr_fault;
      core_ld0_rvalid <= ld0_rt_valid;
      core_ld1_rvalid <= ld1_rt_valid;
      core_cf_rvalid <= rt_cf_valid;
      core_fault <= rt_fault;
    end
  end

  // Output data
  vlsu_clock_gate u_ld0_gate (
    .clk       (clk_core),
    .enable    (ld0_rt_valid && rst_n),
    .scan_en   (scan_en),
    .clk_gated (ld0_out_clk)
  );

  always_ff @(posedge ld0_out_clk) begin
    core_ld0_rdata <= ld0_rt_data;
  end

  vlsu_clock_gate u_ld1_gate (
    .clk       (clk_core),
    .enable    (ld1_rt_valid && rst_n),
    .scan_en   (scan_en),
    .clk_gated (ld1_out_clk)
  );

  always_ff @(posedge ld1_out_clk) begin
    core_ld1_rdata <= ld1_rt_data;
  end

  vlsu_clock_gate u_cf_gate (
    .clk       (clk_core),
    .enable    (rt_cf_valid && rst_n),
    .scan_en   (scan_en),
    .clk_gated (cf_out_clk)
  );

  always_ff @(posedge cf_out_clk) begin
    core_cf_rdata <= cf_bank_rdata;
  end

endmodule
