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
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign rst_first_n = stage_n[0];
  assign rst_n = stage_n[STAGES];

endmodule
