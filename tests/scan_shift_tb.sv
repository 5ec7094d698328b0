// Scan shift through every chain of a layout netlist, against the chains of its DEF

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_EDGES = 48;
  localparam int SINGLE_CLOCK_EDGES = 40;
  localparam int MAX_REPORTS = 10;

  logic         clk_core = 1'b0;
  logic         clk_dma = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Functional inputs held still during the shift
  logic         core_rst_n = 1'b0;
  logic         dma_rst_n = 1'b0;
  logic         core_request_bit = 1'b0;
  logic [4:0]   core_ptr = '0;
  logic [2:0]   core_mode = '0;
  logic [11:0]  core_imm = '0;
  logic [511:0] wide_zero = '0;
  logic [9:0]   dma_addr = '0;

  wire          core_ld0_rvalid, core_ld1_rvalid, core_cf_rvalid, core_stall;
  wire  [511:0] core_ld0_rdata, core_ld1_rdata, core_cf_rdata, dma_rsp_data;
  wire  [3:0]   core_fault;
  wire          dma_wr_ready, dma_wr_done, dma_rd_ready, dma_rsp_valid;

  yelm_vlsu dut (
    .clk_core        (clk_core),
    .clk_dma         (clk_dma),
    .core_rst_n      (core_rst_n),
    .dma_rst_n       (dma_rst_n),
    .core_ld0_valid  (core_request_bit),
    .core_ld0_ptr    (core_ptr),
    .core_ld0_mode   (core_mode),
    .core_ld0_imm    (core_imm),
    .core_ld0_pred   (core_request_bit),
    .core_ld1_valid  (core_request_bit),
    .core_ld1_ptr    (core_ptr),
    .core_ld1_mode   (core_mode),
    .core_ld1_imm    (core_imm),
    .core_ld1_pred   (core_request_bit),
    .core_st_valid   (core_request_bit),
    .core_st_ptr     (core_ptr),
    .core_st_mode    (core_mode),
    .core_st_imm     (core_imm),
    .core_st_pred    (core_request_bit),
    .core_cf_valid   (core_request_bit),
    .core_cf_ptr     (core_ptr),
    .core_cf_mode    (core_mode),
    .core_cf_imm     (core_imm),
    .core_cf_pred    (core_request_bit),
    .core_st_data    (wide_zero),
    .core_ld0_rvalid (core_ld0_rvalid),
    .core_ld0_rdata  (core_ld0_rdata),
    .core_ld1_rvalid (core_ld1_rvalid),
    .core_ld1_rdata  (core_ld1_rdata),
    .core_cf_rvalid  (core_cf_rvalid),
    .core_cf_rdata   (core_cf_rdata),
    .core_fault      (core_fault),
    .core_stall      (core_stall),
    .dma_wr_valid    (core_request_bit),
    .dma_wr_ready    (dma_wr_ready),
    .dma_wr_addr     (dma_addr),
    .dma_wr_cfg      (core_request_bit),
    .dma_wr_data     (wide_zero),
    .dma_wr_done     (dma_wr_done),
    .dma_rd_valid    (core_request_bit),
    .dma_rd_ready    (dma_rd_ready),
    .dma_rd_addr     (dma_addr),
    .dma_rsp_valid   (dma_rsp_valid),
    .dma_rsp_ready   (core_request_bit),
    .dma_rsp_data    (dma_rsp_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chains as the layout has them
  int errors;
  int arrival_errors [16];
  int order_errors [16];
  int edges [16];
  bit history [16][$];
  bit [31:0] random_state [16];

  `include "chains.svh"

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  function automatic bit chain_clocked(int chain, bit core, bit dma);
    return CHAIN_ON_DMA[chain] ? dma : core;
  endfunction

  // A flop at position p has taken the bit that entered p edges before the last edge
  function automatic void check_flop(int chain, int position, bit inverts, logic value);
    int entered;
    logic expected;
    entered = edges[chain] - 1 - position;
    if (entered < 0) return;
    expected = history[chain][entered] ^ inverts;
    if (value !== expected) begin
      order_errors[chain]++;
      errors++;
      if (order_errors[chain] <= MAX_REPORTS)
        $display("chain %0d: flop %0d of %0d holds %b, expected %b", chain, position, CHAIN_LENGTH[chain],
                 value, expected);
    end
  endfunction

  // The bit at scan_out entered exactly the chain's length of edges before
  function automatic void check_outputs(string phase);
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (edges[chain] < CHAIN_LENGTH[chain]) continue;
      expected = history[chain][edges[chain] - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
      if (scan_out[chain] !== expected) begin
        arrival_errors[chain]++;
        errors++;
        if (arrival_errors[chain] <= MAX_REPORTS)
          $display("chain %0d (%s): scan_out is %b after %0d edges, expected %b", chain, phase, scan_out[chain],
                   edges[chain], expected);
      end
    end
  endfunction

  // One shift cycle of the chosen clocks; the other clock stays low
  task automatic shift(bit core, bit dma, string phase);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clocked(chain, core, dma)) scan_in[chain] = next_bit(chain);
    end
    #(HALF_PERIOD_NS);
    clk_core = core;
    clk_dma = dma;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clocked(chain, core, dma)) begin
        history[chain].push_back(scan_in[chain]);
        edges[chain]++;
      end
    end
    #(HALF_PERIOD_NS);
    clk_core = 1'b0;
    clk_dma = 1'b0;
    check_outputs(phase);
  endtask

  initial begin
    int seed;
    int longest;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (CHAIN_COUNT != 16) $fatal(1, "the layout has %0d chains, the ports 16", CHAIN_COUNT);
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      random_state[chain] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (chain + 1);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    $display("scan shift: %0d chains, %0d flops, longest %0d, seed %0d", CHAIN_COUNT, FLOP_COUNT, longest, seed);

    // Both clocks together, as in shift mode, from the unknown power-up state
    repeat (longest + EXTRA_EDGES) shift(1'b1, 1'b1, "both clocks");
    check_flop_order();

    // Each clock alone: a flop on the wrong clock moves when its chain should hold, or the reverse
    repeat (SINGLE_CLOCK_EDGES) shift(1'b1, 1'b0, "clk_core alone");
    repeat (SINGLE_CLOCK_EDGES) shift(1'b0, 1'b1, "clk_dma alone");
    check_flop_order();

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d %s %4d flops %0d edges: %s", chain, CHAIN_ON_DMA[chain] ? "clk_dma " : "clk_core",
               CHAIN_LENGTH[chain], edges[chain],
               arrival_errors[chain] == 0 && order_errors[chain] == 0 ? "pass" :
               $sformatf("FAIL (%0d wrong bits at scan_out, %0d flops holding a wrong bit)", arrival_errors[chain],
                         order_errors[chain]));
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
