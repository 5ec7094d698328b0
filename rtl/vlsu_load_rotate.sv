// Word select and element rotation of one vector load.
// The eight sample bank read registers form a ring of 64 samples in RT, and the load's result is
// the 32 samples that start at its offset a[5:0]. One rotation by that offset picks the four or
// five words and aligns the samples at once.

module vlsu_load_rotate (
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          ma_valid,
  input  logic [5:0]    ma_offset,

  input  logic [1023:0] bank_rdata,

  output logic          rt_valid,
  output logic [511:0]  rt_data
);

  logic          mr_valid;
  logic [5:0]    mr_offset;
  logic [5:0]    rt_offset;
  logic [1023:0] ring [0:6];

  // Valid and offset pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mr_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      mr_valid <= ma_valid;
      rt_valid <= mr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    mr_offset <= ma_offset;
    rt_offset <= mr_offset;
  end

  // Element rotation
  // Rotate right by a[5:0] samples, largest step first, so that each later level only has to
  // keep the samples that can still reach the 32 outputs.
  assign ring[0] = bank_rdata;

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    localparam int STEP = 16 << (5 - level);

    assign ring[level+1] = rt_offset[5-level] ? {ring[level][STEP-1:0], ring[level][1023:STEP]} : ring[level];
  end

  assign rt_data = ring[6][511:0];

endmodule
