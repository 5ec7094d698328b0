// Read capture and element rotation of one vector load.
// In MR the words of the banks this load reads are captured straight from the SRAM outputs, one
// clock gate per bank, because an SRAM output is only defined in the cycle after its access.
// In RT the eight captured words form a ring of 64 samples, and the result is the 32 samples
// starting at the load's offset a[5:0], which picks the four or five words and aligns them at once.

module vlsu_load_rotate (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ma_valid,
  input  logic [5:0]    ma_offset,

  input  logic [1023:0] bank_rdata,

  output logic          rt_valid,
  output logic [511:0]  rt_data
);

  logic          mr_valid;
  logic [5:0]    mr_offset;
  logic [7:0]    mr_used;
  logic [5:0]    rt_offset;
  logic [1023:0] captured;
  logic [1023:0] ring [0:6];

  // MR stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mr_valid <= 1'b0;
    end else begin
      mr_valid <= ma_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    mr_offset <= ma_offset;
  end

  // Banks read by the load
  // Word i of the load sits in bank (a[5:3] + i) mod 8. Five words are read when a[2:0] is not 0.
  for (genvar bank = 0; bank < 8; bank++) begin : g_used
    logic [2:0] word;

    assign word = 3'(bank) - mr_offset[5:3];
    assign mr_used[bank] = mr_valid && (word < 3'd4 || (word == 3'd4 && mr_offset[2:0] != 3'd0));
  end

  // Read capture
  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    logic         bank_clk;
    logic [127:0] word;

    vlsu_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (mr_used[bank]),
      .scan_en   (scan_en),
      .clk_gated (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= bank_rdata[128*bank +: 128];
    end

    assign captured[128*bank +: 128] = word;
  end

  // RT stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= mr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rt_offset <= mr_offset;
  end

  // Element rotation
  // Rotate right by a[5:0] samples, largest step first, so that each later level only has to
  // keep the samples that can still reach the 32 outputs.
  assign ring[0] = captured;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    localparam int STEP = 16 << (5 - level);

    assign ring[level+1] = rt_offset[5-level] ? {ring[level][STEP-1:0], ring[level][1023:STEP]} : ring[level];
  end

  assign rt_data = ring[6][511:0];

endmodule
