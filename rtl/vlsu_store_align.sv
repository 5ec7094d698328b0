// Store data registers and word rotation to bank positions.
// The IN register takes the store data with each accepted bundle, and the AG register keeps it
// from the bundle's first AG cycle until the next bundle arrives, so it is still there in the MA
// cycle of a store granted on a replay. In MA each sample bank picks the store word that lands on it.

module vlsu_store_align (
  input  logic          clk_core,
  input  logic          scan_en,

  input  logic          in_capture,
  input  logic          st_hold_load,
  input  logic          core_st_valid,
  input  logic [511:0]  core_st_data,

  input  logic [2:0]    ma_st_rot,
  output logic [1023:0] st_bank_data
);

  logic         in_enable;
  logic         in_clk;
  logic [511:0] in_data;
  logic         ag_enable;
  logic         ag_clk;
  logic [511:0] ag_data;

  // IN stage
  assign in_enable = in_capture && core_st_valid;

  vlsu_clock_gate u_in_gate (
    .clk       (clk_core),
    .enable    (in_enable),
    .scan_en   (scan_en),
    .clk_gated (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= core_st_data;
  end

  // AG stage
  assign ag_enable = st_hold_load;

  vlsu_clock_gate u_ag_gate (
    .clk       (clk_core),
    .enable    (ag_enable),
    .scan_en   (scan_en),
    .clk_gated (ag_clk)
  );

  always_ff @(posedge ag_clk) begin
    ag_data <= in_data;
  end

  // Word rotation
  // Bank b takes store word (b - rot) mod 8. Only words 0 to 3 exist, and a bank whose word
  // number is 4 to 7 is not written, so the low two bits of the difference are enough.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [1:0] word;

    assign word = 2'(bank) - ma_st_rot[1:0];
    assign st_bank_data[128*bank +: 128] = ag_data[128*word +: 128];
  end

endmodule
