// Reset entry register and fan-out pipeline of one clock domain

module vlsu_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_first_n,
  output logic rst_n
);

  logic [STAGES:0] stage_n;

  // First register, placed at the reset port
  always_ff @(posedge clk) begin
    stage_n[0] <= rst_n_in;
  end

  // Fan-out stages
  // Each stage also takes the first register, so the last stage falls one cycle after the first
  // and rises STAGES cycles after it. Together the two outputs then cover the whole reset with no
  // gap, even when the port is low for a single cycle.
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_n[i] <= stage_n[i-1] && stage_n[0];
    end
  end

  assign rst_first_n = stage_n[0];
  assign rst_n = stage_n[STAGES];

endmodule
