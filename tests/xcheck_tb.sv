// Unknown control outputs after both resets, from an unknown start

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int HANDSHAKE_LIMIT = 400;

  // First edge after which each output is judged. Core edge 1 is the first
  // clk_core rising edge and the first with core_rst_n low; clk_dma rises with
  // the odd core edges, so its edge 1 is the first with dma_rst_n low. Returns
  // and faults clear two core edges later, through the reset pipeline.
  localparam int STALL_JUDGED_FROM = 1;
  localparam int RETURN_JUDGED_FROM = 3;
  localparam int DMA_JUDGED_FROM = 1;
  localparam real SAMPLE_DELAY_NS = 0.05;

  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;
  logic core_rst_n = 1'b0;
  logic dma_rst_n = 1'b0;

  // Core ports, one request slot each for ld0, ld1, st and cf
  logic [3:0]   valid;
  logic [4:0]   ptr [4];
  logic [2:0]   mode [4];
  logic [11:0]  imm [4];
  logic [3:0]   pred;
  logic [511:0] st_data;

  wire          core_ld0_rvalid, core_ld1_rvalid, core_cf_rvalid, core_stall;
  wire  [511:0] core_ld0_rdata, core_ld1_rdata, core_cf_rdata;
  wire  [3:0]   core_fault;

  // DMA ports
  logic         dma_wr_valid;
  logic [9:0]   dma_wr_addr;
  logic         dma_wr_cfg;
  logic [511:0] dma_wr_data;
  logic         dma_rd_valid;
  logic [9:0]   dma_rd_addr;
  logic         dma_rsp_ready;
  wire          dma_wr_ready, dma_wr_done, dma_rd_ready, dma_rsp_valid;
  wire  [511:0] dma_rsp_data;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  yelm_vlsu dut (
    .clk_core        (clk_core),
    .clk_dma         (clk_dma),
    .core_rst_n      (core_rst_n),
    .dma_rst_n       (dma_rst_n),
    .core_ld0_valid  (valid[0]),
    .core_ld0_ptr    (ptr[0]),
    .core_ld0_mode   (mode[0]),
    .core_ld0_imm    (imm[0]),
    .core_ld0_pred   (pred[0]),
    .core_ld1_valid  (valid[1]),
    .core_ld1_ptr    (ptr[1]),
    .core_ld1_mode   (mode[1]),
    .core_ld1_imm    (imm[1]),
    .core_ld1_pred   (pred[1]),
    .core_st_valid   (valid[2]),
    .core_st_ptr     (ptr[2]),
    .core_st_mode    (mode[2]),
    .core_st_imm     (imm[2]),
    .core_st_pred    (pred[2]),
    .core_cf_valid   (valid[3]),
    .core_cf_ptr     (ptr[3]),
    .core_cf_mode    (mode[3]),
    .core_cf_imm     (imm[3]),
    .core_cf_pred    (pred[3]),
    .core_st_data    (st_data),
    .core_ld0_rvalid (core_ld0_rvalid),
    .core_ld0_rdata  (core_ld0_rdata),
    .core_ld1_rvalid (core_ld1_rvalid),
    .core_ld1_rdata  (core_ld1_rdata),
    .core_cf_rvalid  (core_cf_rvalid),
    .core_cf_rdata   (core_cf_rdata),
    .core_fault      (core_fault),
    .core_stall      (core_stall),
    .dma_wr_valid    (dma_wr_valid),
    .dma_wr_ready    (dma_wr_ready),
    .dma_wr_addr     (dma_wr_addr),
    .dma_wr_cfg      (dma_wr_cfg),
    .dma_wr_data     (dma_wr_data),
    .dma_wr_done     (dma_wr_done),
    .dma_rd_valid    (dma_rd_valid),
    .dma_rd_ready    (dma_rd_ready),
    .dma_rd_addr     (dma_rd_addr),
    .dma_rsp_valid   (dma_rsp_valid),
    .dma_rsp_ready   (dma_rsp_ready),
    .dma_rsp_data    (dma_rsp_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  int core_edges;
  int dma_edges;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b1;
    core_edges++;
    if (core_edges % 2 == 1) begin
      clk_dma = 1'b1;
      dma_edges++;
    end
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    if (core_edges % 2 == 0) clk_dma = 1'b0;
  end

  // Control outputs against their judgement windows
  localparam int OUTPUT_COUNT = 12;
  string output_name [OUTPUT_COUNT] = '{"core_stall", "core_ld0_rvalid", "core_ld1_rvalid", "core_cf_rvalid",
                                        "core_fault[0]", "core_fault[1]", "core_fault[2]", "core_fault[3]",
                                        "dma_wr_ready", "dma_rd_ready", "dma_rsp_valid", "dma_wr_done"};
  int unknown_samples [OUTPUT_COUNT];
  int first_unknown_edge [OUTPUT_COUNT];
  int samples;
  int errors;

  function automatic logic [OUTPUT_COUNT-1:0] control_outputs();
    return {dma_wr_done, dma_rsp_valid, dma_rd_ready, dma_wr_ready, core_fault, core_cf_rvalid, core_ld1_rvalid,
            core_ld0_rvalid, core_stall};
  endfunction

  function automatic bit judged(int index);
    if (index == 0) return core_edges >= STALL_JUDGED_FROM;
    if (index < 8) return core_edges >= RETURN_JUDGED_FROM;
    return dma_edges >= DMA_JUDGED_FROM;
  endfunction

  // Traffic seen at the ports
  int load_returns;
  int coefficient_returns;
  int faults;
  int writes_done;
  int responses;
  int stall_cycles;

  // Sampled just after the falling edge, once the stimulus of that edge is applied
  always @(negedge clk_core) begin
    logic [OUTPUT_COUNT-1:0] value;
    #(SAMPLE_DELAY_NS);
    value = control_outputs();
    samples++;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (judged(index) && $isunknown(value[index])) begin
        if (unknown_samples[index] == 0) begin
          first_unknown_edge[index] = core_edges;
          $display("%s is %b after core edge %0d (clk_dma edge %0d)", output_name[index], value[index], core_edges,
                   dma_edges);
        end
        unknown_samples[index]++;
        errors++;
      end
    end
    if (core_ld0_rvalid === 1'b1) load_returns++;
    if (core_ld1_rvalid === 1'b1) load_returns++;
    if (core_cf_rvalid === 1'b1) coefficient_returns++;
    if (core_fault !== 4'b0000 && !$isunknown(core_fault)) faults++;
    if (core_stall === 1'b1 && core_rst_n === 1'b1) stall_cycles++;
    if (clk_dma === 1'b1) begin
      if (dma_wr_done === 1'b1) writes_done++;
      if (dma_rsp_valid === 1'b1 && dma_rsp_ready === 1'b1) responses++;
    end
  end

  // A start from zeros would make the check empty
  bit start_unknown;

  initial begin
    #(CORE_PERIOD_NS / 4.0);
    start_unknown = $isunknown(control_outputs());
  end

  // Stimulus

  typedef struct {
    bit [3:0]  valid;
    bit [3:0]  pred;
    bit [4:0]  ptr [4];
    bit [2:0]  mode [4];
    bit [11:0] imm [4];
  } bundle_t;

  function automatic bundle_t request(int slot, int pointer, int update, int immediate, bit predicate = 1'b1);
    bundle_t bundle;
    bundle = '{default: '0};
    bundle.valid[slot] = 1'b1;
    bundle.pred[slot] = predicate;
    bundle.ptr[slot] = 5'(pointer);
    bundle.mode[slot] = 3'(update);
    bundle.imm[slot] = 12'(immediate);
    return bundle;
  endfunction

  function automatic bundle_t merge(bundle_t first, bundle_t second);
    for (int slot = 0; slot < 4; slot++) begin
      if (second.valid[slot]) begin
        first.valid[slot] = 1'b1;
        first.pred[slot] = second.pred[slot];
        first.ptr[slot] = second.ptr[slot];
        first.mode[slot] = second.mode[slot];
        first.imm[slot] = second.imm[slot];
      end
    end
    return first;
  endfunction

  function automatic bit [511:0] pointer_entry(int address, int base, int length, int step, int wrap);
    bit [511:0] data;
    data = '0;
    data[13:0] = 14'(address);
    data[29:16] = 14'(base);
    data[46:32] = 15'(length);
    data[59:48] = 12'(step);
    data[71:64] = 8'(wrap);
    return data;
  endfunction

  // Inputs that no valid qualifies are left unknown
  task automatic idle_core_inputs();
    valid = '0;
    pred = 'x;
    for (int slot = 0; slot < 4; slot++) begin
      ptr[slot] = 'x;
      mode[slot] = 'x;
      imm[slot] = 'x;
    end
    st_data = 'x;
  endtask

  task automatic idle_dma_inputs();
    dma_wr_valid = 1'b0;
    dma_wr_addr = 'x;
    dma_wr_cfg = 'x;
    dma_wr_data = 'x;
    dma_rd_valid = 1'b0;
    dma_rd_addr = 'x;
  endtask

  task automatic fail(string message);
    errors++;
    $display("%s", message);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // A bundle is taken at the first rising edge that follows a cycle with core_stall low
  task automatic present(bundle_t bundle);
    int waited;
    valid = bundle.valid;
    pred = bundle.pred;
    for (int slot = 0; slot < 4; slot++) begin
      ptr[slot] = bundle.valid[slot] ? bundle.ptr[slot] : 'x;
      mode[slot] = bundle.valid[slot] ? bundle.mode[slot] : 'x;
      imm[slot] = bundle.valid[slot] ? bundle.imm[slot] : 'x;
    end
    st_data = bundle.valid[2] ? {16{32'hc0de0000 + 32'(core_edges)}} : 'x;
    waited = 0;
    while (core_stall !== 1'b0) begin
      @(negedge clk_core);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("a core bundle was not taken in %0d cycles", HANDSHAKE_LIMIT));
        break;
      end
    end
    @(negedge clk_core);
    idle_core_inputs();
  endtask

  // DMA inputs change at clk_core falling edges inside a clk_dma high phase,
  // and a transfer happens at the next clk_dma rising edge with ready high.
  task automatic dma_phase();
    do @(negedge clk_core); while (clk_dma !== 1'b1);
  endtask

  task automatic dma_write(int address, bit configuration, bit [511:0] data);
    int waited;
    dma_phase();
    dma_wr_valid = 1'b1;
    dma_wr_addr = 10'(address);
    dma_wr_cfg = configuration;
    dma_wr_data = data;
    waited = 0;
    while (dma_wr_ready !== 1'b1) begin
      dma_phase();
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("DMA write to %03h was not accepted in %0d clk_dma cycles", address, HANDSHAKE_LIMIT));
        break;
      end
    end
    dma_phase();
    dma_wr_valid = 1'b0;
    dma_wr_addr = 'x;
    dma_wr_cfg = 'x;
    dma_wr_data = 'x;
  endtask

  task automatic dma_read(int address);
    int waited;
    dma_phase();
    dma_rd_valid = 1'b1;
    dma_rd_addr = 10'(address);
    waited = 0;
    while (dma_rd_ready !== 1'b1) begin
      dma_phase();
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("DMA read of %03h was not accepted in %0d clk_dma cycles", address, HANDSHAKE_LIMIT));
        break;
      end
    end
    dma_phase();
    dma_rd_valid = 1'b0;
    dma_rd_addr = 'x;
  endtask

  task automatic wait_for(string what, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(negedge clk_core);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("%s: %0d of %0d seen after %0d cycles", what, counter, target, HANDSHAKE_LIMIT));
        break;
      end
    end
  endtask

  initial begin
    idle_core_inputs();
    idle_dma_inputs();
    dma_rsp_ready = 1'b1;
    $display("xcheck: core_stall judged from core edge %0d, rvalid and core_fault from core edge %0d, DMA outputs from clk_dma edge %0d",
             STALL_JUDGED_FROM, RETURN_JUDGED_FROM, DMA_JUDGED_FROM);

    // Both resets from the unknown start, then idle
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    core_cycles(30);

    // Pointer 0 for loads, 1 for coefficient reads, 2 for stores; coefficient page 0
    dma_write(10'h000, 1'b1, pointer_entry(0, 0, 16384, 32, 0));
    dma_write(10'h001, 1'b1, pointer_entry(0, 0, 8192, 32, 0));
    dma_write(10'h002, 1'b1, pointer_entry(4096, 0, 16384, 32, 3));
    dma_write(10'h100, 1'b1, '0);
    dma_write(10'h000, 1'b0, {16{32'h5a5a0001}});
    dma_write(10'h200, 1'b0, {16{32'ha5a50002}});
    wait_for("dma_wr_done pulses", writes_done, 6);

    // Bundles: shared load with a colliding store and a coefficient read, an
    // unaligned load, an out-of-range pointer, a predicated-off load
    present(merge(merge(request(0, 0, 0, 0), request(1, 0, 2, 0)), merge(request(2, 2, 3, 0), request(3, 1, 2, 0))));
    present(request(0, 0, 1, 5));
    present(request(1, 20, 0, 0));
    present(request(1, 0, 2, 0, 1'b0));
    present(merge(request(2, 2, 2, 0), request(3, 1, 0, 0)));
    core_cycles(10);

    // DMA reads, one of them unmapped, with a short back-pressure on the response
    dma_read(10'h000);
    dma_read(10'h300);
    dma_rsp_ready = 1'b0;
    core_cycles(8);
    dma_rsp_ready = 1'b1;
    wait_for("DMA responses", responses, 2);
    core_cycles(20);

    // Each reset alone, then idle
    core_rst_n = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
    core_cycles(12);
    dma_phase();
    dma_rst_n = 1'b0;
    core_cycles(4);
    dma_rst_n = 1'b1;
    core_cycles(12);
    present(request(0, 0, 0, 0));
    core_cycles(12);

    // Results
    $display("traffic: %0d load returns, %0d coefficient returns, %0d fault samples, %0d stall cycles, %0d dma_wr_done, %0d responses",
             load_returns, coefficient_returns, faults, stall_cycles, writes_done, responses);
    if (!start_unknown) fail("the control outputs were known before the first clock edge");
    if (load_returns == 0 || coefficient_returns == 0 || faults == 0 || stall_cycles == 0)
      fail("the traffic did not reach every control output");
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_samples[index] != 0)
        $display("%s unknown in %0d samples, first after core edge %0d", output_name[index], unknown_samples[index],
                 first_unknown_edge[index]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d samples over %0d core edges", samples, core_edges);
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("unknown control output or stalled traffic");
    end
    $finish;
  end

endmodule
