// Self-checking top-level testbench of yelm_vlsu
//
// Checked exactly, cycle by cycle, against the reference model: core_stall,
// the three rvalid outputs and core_fault in every cycle outside the reset
// windows, the data of every return, and so the pointer value that every
// request used. rdata must hold its last value in every cycle with rvalid low,
// core reset windows included. A configuration packet is placed
// in the cycle the rule gives once the DUT raises core_stall for it, and then
// checked exactly. core_stall and the DMA readies are checked in the reset
// windows at the ports, and the DMA outputs are checked low in a DMA reset.
//
// Checked loosely, where the specification leaves the choice free: the latency
// of each DMA channel (only bounded by the tests' time-outs); when a DMA write
// lands (a load before its dma_wr_done may see the old or the new data, after
// it only the new); the data of a DMA read against core stores on its unit
// (any value the words held meanwhile); a configuration packet applied in an
// idle cycle, which raises no stall (placed at its dma_wr_done, with no bundle
// in between); returns and stores around a core reset (may or may not
// happen); the reset exit counts (equal for every reset of a run, and exact
// only in the reset_release case). DMA completion is checked by function:
// data, one dma_wr_done per packet, responses in order, reads and writes of
// one unit in acceptance order, nothing accepted in reset, and no completion
// while the core holds the banks in the base revision.
//
// ECO_REVISION selects the starvation guard in the model and in the checks
// that differ between the revisions. A DMA request accepted while the DMA
// side holds no other is presented from a cycle the interface gives, and the
// model arbitrates it exactly in both revisions, forced grant included. A
// request presented at a cycle the interface leaves open can only be forced
// in the ECO revision, and such a grant is found from the outputs: the last
// cycles are stepped again with the grant forced in each candidate cycle, and
// the one that explains every recorded output is kept.

`timescale 1ns/1ps

module yelm_vlsu_tb;

  import vlsu_ref_pkg::*;

  // Pointer depth of the DUT, found by the probe at the start of every run
  int ptr_depth;
  bit probing;
  localparam int MAX_ERRORS = 20;

  // Clocks and control
  real   period_ns;
  string test_name;
  int    seed;
  logic  clk_core;
  logic  clk_dma;
  logic  core_rst_n;
  logic  dma_rst_n;

  // Core ports
  logic         core_ld0_valid, core_ld1_valid, core_st_valid, core_cf_valid;
  logic [4:0]   core_ld0_ptr, core_ld1_ptr, core_st_ptr, core_cf_ptr;
  logic [2:0]   core_ld0_mode, core_ld1_mode, core_st_mode, core_cf_mode;
  logic [11:0]  core_ld0_imm, core_ld1_imm, core_st_imm, core_cf_imm;
  logic         core_ld0_pred, core_ld1_pred, core_st_pred, core_cf_pred;
  logic [511:0] core_st_data;
  logic         core_ld0_rvalid, core_ld1_rvalid, core_cf_rvalid;
  logic [511:0] core_ld0_rdata, core_ld1_rdata, core_cf_rdata;
  logic [3:0]   core_fault;
  logic         core_stall;

  // DMA ports
  logic         dma_wr_valid, dma_wr_ready, dma_wr_cfg, dma_wr_done;
  logic [9:0]   dma_wr_addr;
  logic [511:0] dma_wr_data;
  logic         dma_rd_valid, dma_rd_ready;
  logic [9:0]   dma_rd_addr;
  logic         dma_rsp_valid, dma_rsp_ready;
  logic [511:0] dma_rsp_data;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  yelm_vlsu dut (
    .clk_core        (clk_core),
    .clk_dma         (clk_dma),
    .core_rst_n      (core_rst_n),
    .dma_rst_n       (dma_rst_n),
    .core_ld0_valid  (core_ld0_valid),
    .core_ld0_ptr    (core_ld0_ptr),
    .core_ld0_mode   (core_ld0_mode),
    .core_ld0_imm    (core_ld0_imm),
    .core_ld0_pred   (core_ld0_pred),
    .core_ld1_valid  (core_ld1_valid),
    .core_ld1_ptr    (core_ld1_ptr),
    .core_ld1_mode   (core_ld1_mode),
    .core_ld1_imm    (core_ld1_imm),
    .core_ld1_pred   (core_ld1_pred),
    .core_st_valid   (core_st_valid),
    .core_st_ptr     (core_st_ptr),
    .core_st_mode    (core_st_mode),
    .core_st_imm     (core_st_imm),
    .core_st_pred    (core_st_pred),
    .core_cf_valid   (core_cf_valid),
    .core_cf_ptr     (core_cf_ptr),
    .core_cf_mode    (core_cf_mode),
    .core_cf_imm     (core_cf_imm),
    .core_cf_pred    (core_cf_pred),
    .core_st_data    (core_st_data),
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

  vlsu_ref_model model;

  // Random numbers of our own, so every simulator draws the same stimulus
  bit [31:0] rng_state;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = random32();
    return value;
  endfunction

  // Errors and end of run

  int errors;
  bit trace;
  int cycle;

  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Core driver state

  bundle_t     core_queue[$];
  bundle_t     port_bundle;
  bit          port_from_queue;
  int          bundles_taken;
  int          last_taken_cycle;

  // Core reset state
  int          core_reset_request;
  bit          core_rst_prev;
  int          core_reset_cycle;
  int          core_release_cycle;
  bit          core_recovering;
  int          core_exit_cycles;
  bit          outputs_checked;
  bit          hold_known[3];
  logic [511:0] hold_data[3];

  // DMA driver state

  typedef struct {
    int          addr;
    bit          cfg;
    bit [511:0]  data;
  } dma_write_t;

  dma_write_t  write_queue[$];
  int          read_queue[$];
  bit          write_presented;
  bit          read_presented;
  int          dma_reset_request;
  bit          dma_rst_prev;
  int          dma_reset_edge_cycle;
  bit          config_held_at_dma_reset;
  bit          dma_recovering;
  int          dma_exit_cycles;
  int          dma_release_cycle;
  bit          dma_checked;
  int          rsp_ready_mode;
  bit          rsp_pending_prev;
  logic [511:0] rsp_data_prev;
  int          writes_accepted;
  int          writes_done;
  int          reads_accepted;
  int          reads_answered;
  logic [511:0] last_response_data;
  int          last_done_cycle;
  int          last_response_cycle;
  int          last_read_accept_cycle;
  int          last_write_accept_cycle;
  bit          ready_seen;
  int          last_dma_cycle;
  bit          last_dma_wr_ready;
  bit          last_dma_rd_ready;

  // DMA requests as the starvation guard sees them. A request accepted while
  // the DMA side holds no other is presented from a known cycle, and the model
  // places its grant. For any other the port leaves that cycle open, so in the
  // ECO revision a forced grant of it is found from the core outputs.
  class guard_request;
    int          addr;
    bit          write;
    dma_write    packet;
    int          earliest;
    bit          known;
    bit          granted;
    int          done_cycle;
    // DMA reset: the bridge may still grant it for a few cycles after this one
    int          reset_cycle;
  endclass

  guard_request guard_requests[$];
  localparam int HISTORY = 16;
  int          history_cycle[HISTORY];
  model_state  history_state[HISTORY];
  bundle_t     history_bundle[HISTORY];
  bit          history_usable[HISTORY];
  bit [11:0]   history_need[HISTORY];
  logic        observed_stall[HISTORY];
  logic        observed_valid[HISTORY][3];
  logic [511:0] observed_data[HISTORY][3];
  logic [3:0]  observed_fault[HISTORY];
  int          forces_learned;
  int          forces_placed;
  // Forced grants found from the outputs, kept while a later cycle can still
  // show a different explanation of the same outputs
  int          learned_cycle[$];
  guard_request learned_request[$];
  model_state  stepped_state[HISTORY];

  // Stall and return cycles seen by the guard cases
  bit          watching;
  int          stall_seen[$];
  int          ld0_seen[$];
  int          cf_seen[$];

  // Workload measurement
  bit          measuring;
  int          measured_bundles;
  int          measured_requests;
  int          first_return_cycle;
  int          last_return_cycle;
  int          max_load_latency;
  int          load_presented[2][$];
  bit          kernel_measuring;
  int          kernel_requests;
  int          kernel_first_cycle;
  int          kernel_last_cycle;

  event        cycle_done;

  // Captured returns for the tests' own checks
  bit          capture_on;
  int          captured_ld0[$];
  int          captured_ld1[$];
  int          captured_st[$];
  int          captured_cf[$];
  bit          capture_vectors;
  logic [511:0] captured_ld0_vectors[$];
  logic [511:0] captured_ld1_vectors[$];
  logic [511:0] captured_cf_vectors[$];

  // Clocks: clk_dma rises with every second clk_core rising edge
  bit clocks_running;

  initial begin
    clocks_running = 0;
    clk_core = 0;
    clk_dma = 0;
    #(1.0);
    clocks_running = 1;
    forever begin
      {clk_core, clk_dma} = 2'b11;
      #(period_ns / 2.0);
      clk_core = 0;
      #(period_ns / 2.0);
      {clk_core, clk_dma} = 2'b10;
      #(period_ns / 2.0);
      clk_core = 0;
      #(period_ns / 2.0);
    end
  end

  // Port drive

  function automatic void drive_bundle(bundle_t bundle);
    core_ld0_valid = bundle.req[LD0].valid;
    core_ld0_ptr = bundle.req[LD0].ptr;
    core_ld0_mode = bundle.req[LD0].mode;
    core_ld0_imm = bundle.req[LD0].imm;
    core_ld0_pred = bundle.req[LD0].pred;
    core_ld1_valid = bundle.req[LD1].valid;
    core_ld1_ptr = bundle.req[LD1].ptr;
    core_ld1_mode = bundle.req[LD1].mode;
    core_ld1_imm = bundle.req[LD1].imm;
    core_ld1_pred = bundle.req[LD1].pred;
    core_st_valid = bundle.req[ST].valid;
    core_st_ptr = bundle.req[ST].ptr;
    core_st_mode = bundle.req[ST].mode;
    core_st_imm = bundle.req[ST].imm;
    core_st_pred = bundle.req[ST].pred;
    core_cf_valid = bundle.req[CF].valid;
    core_cf_ptr = bundle.req[CF].ptr;
    core_cf_mode = bundle.req[CF].mode;
    core_cf_imm = bundle.req[CF].imm;
    core_cf_pred = bundle.req[CF].pred;
    core_st_data = bundle.st_data;
  endfunction

  // Data check of one return against the words it may hold

  function automatic bit data_matches(logic [511:0] observed, expected_data expected);
    for (int i = 0; i < expected.words; i++) begin
      bit any;
      if (!expected.known[i]) continue;
      any = 0;
      for (int v = 0; v < expected.allowed[i].size(); v++) begin
        bit same = 1;
        for (int lane = 0; lane < 32; lane++) begin
          int position = expected.offset + lane;
          if (position / 8 != i) continue;
          if (observed[16 * lane +: 16] !== expected.allowed[i][v][16 * (position % 8) +: 16]) same = 0;
        end
        if (same) any = 1;
      end
      if (!any) return 0;
    end
    return 1;
  endfunction

  function automatic logic [511:0] expected_image(expected_data expected);
    logic [511:0] image = 'x;
    for (int lane = 0; lane < 32; lane++) begin
      int position = expected.offset + lane;
      int i = position / 8;
      if (i < expected.words && expected.known[i]) image[16 * lane +: 16] = expected.allowed[i][0][16 * (position % 8) +: 16];
    end
    return image;
  endfunction

  // Core outputs of this cycle against the model
  function automatic void check_core_outputs(bit returns_optional);
    expected_outputs expected = model.outputs_at(cycle);
    logic observed_valid[3];
    logic [511:0] observed_data[3];
    string names[3] = '{"ld0", "ld1", "cf"};
    bit optional = returns_optional || expected.optional;
    observed_valid[0] = core_ld0_rvalid;
    observed_valid[1] = core_ld1_rvalid;
    observed_valid[2] = core_cf_rvalid;
    observed_data[0] = core_ld0_rdata;
    observed_data[1] = core_ld1_rdata;
    observed_data[2] = core_cf_rdata;

    for (int p = 0; p < 3; p++) begin
      if (observed_valid[p] === 1'b1 && expected.rvalid[p]) begin
        if (!data_matches(observed_data[p], expected.data[p])) begin
          fail($sformatf("%s data %h, expected %h", names[p], observed_data[p], expected_image(expected.data[p])));
        end
      end else if (observed_valid[p] === 1'b1) begin
        fail($sformatf("%s rvalid without a return (expected fault %b)", names[p], expected.fault));
      end else if (observed_valid[p] !== 1'b0) begin
        fail($sformatf("%s rvalid is %b", names[p], observed_valid[p]));
      end else if (expected.rvalid[p] && !optional) begin
        fail($sformatf("%s rvalid missing", names[p]));
      end
      if (observed_valid[p] === 1'b1) begin
        if (measuring && p < 2 && load_presented[p].size() > 0) begin
          int latency = cycle - load_presented[p].pop_front();
          if (latency > max_load_latency) max_load_latency = latency;
        end
        if (measuring) begin
          if (first_return_cycle < 0) first_return_cycle = cycle;
          last_return_cycle = cycle;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (core_fault[s] === 1'b1 && !expected.fault[s]) fail($sformatf("core_fault[%0d] without a fault", s));
      else if (core_fault[s] !== 1'b1 && core_fault[s] !== 1'b0) fail($sformatf("core_fault[%0d] is %b", s, core_fault[s]));
      else if (core_fault[s] === 1'b0 && expected.fault[s] && !optional) fail($sformatf("core_fault[%0d] missing", s));
    end
  endfunction

  // rdata holds the last return while rvalid is low, in and after a core reset too
  function automatic void check_rdata_hold();
    logic observed_valid[3];
    logic [511:0] observed_data[3];
    string names[3] = '{"ld0", "ld1", "cf"};
    observed_valid[0] = core_ld0_rvalid;
    observed_valid[1] = core_ld1_rvalid;
    observed_valid[2] = core_cf_rvalid;
    observed_data[0] = core_ld0_rdata;
    observed_data[1] = core_ld1_rdata;
    observed_data[2] = core_cf_rdata;

    for (int p = 0; p < 3; p++) begin
      if (observed_valid[p] === 1'b1) begin
        hold_known[p] = 1;
        hold_data[p] = observed_data[p];
      end else if (hold_known[p] && observed_data[p] !== hold_data[p]) begin
        fail($sformatf("%s rdata changed while rvalid was low", names[p]));
        hold_data[p] = observed_data[p];
      end
    end
  endfunction

  // Outputs of a recorded cycle against the model, without side effects
  function automatic bit outputs_differ(int at);
    expected_outputs expected = model.outputs_at(at);
    int slot = at % HISTORY;
    for (int p = 0; p < 3; p++) begin
      logic valid = observed_valid[slot][p];
      if (valid === 1'b1 && expected.rvalid[p]) begin
        if (!data_matches(observed_data[slot][p], expected.data[p])) return 1;
      end else if (valid !== 1'b0) begin
        return 1;
      end else if (expected.rvalid[p] && !expected.optional) begin
        return 1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      logic fault = observed_fault[slot][s];
      if (fault === 1'b1 && !expected.fault[s]) return 1;
      if (fault !== 1'b1 && fault !== 1'b0) return 1;
      if (fault === 1'b0 && expected.fault[s] && !expected.optional) return 1;
    end
    return 0;
  endfunction

  function automatic void record_observation();
    int slot = cycle % HISTORY;
    observed_stall[slot] = core_stall;
    observed_valid[slot][0] = core_ld0_rvalid;
    observed_valid[slot][1] = core_ld1_rvalid;
    observed_valid[slot][2] = core_cf_rvalid;
    observed_data[slot][0] = core_ld0_rdata;
    observed_data[slot][1] = core_ld1_rdata;
    observed_data[slot][2] = core_cf_rdata;
    observed_fault[slot] = core_fault;
  endfunction

  // Steps cycles first to last-1 again with the request in the eighth cycle
  // of its wait in first, so that first+1 is its forced cycle, and compares
  // every recorded cycle after first up to last
  function automatic bit step_with_force(int first, int last, guard_request request);
    model.restore(history_state[first % HISTORY]);
    model.undo_landings(first);
    model.dma_present(request.addr, first - 7, request.packet);
    model.dma_wait = 7;
    for (int c = first; c <= last; c++) begin
      int slot = c % HISTORY;
      if (c > first) begin
        if (c < last && !history_usable[slot]) return 0;
        // A stall that the model did not expect may still place a
        // configuration packet, as in the cycle itself
        if (observed_stall[slot] === 1'b1 && !model.stall) begin
          if (!model.learn_config_pending()) return 0;
        end else if (observed_stall[slot] !== 1'b1 && model.stall) begin
          return 0;
        end
        if (outputs_differ(c)) return 0;
      end
      if (c < last) begin
        if (c > first) stepped_state[slot] = model.save();
        model.step(history_bundle[slot], c);
        history_need[slot] = model.core_need;
        if (c == first && !model.dma_presented) return 0;
        if (c == first + 1 && model.dma_grant_cycle != c) return 0;
      end
    end
    return 1;
  endfunction

  // A DMA request presented from a cycle the port leaves open may be forced
  // through in the ninth cycle of its wait, which shows as a stall in that
  // cycle. Looks for the one forced cycle f, from this cycle back six, that
  // explains the outputs up to this cycle: a request accepted early enough
  // whose banks the core needed in each of the eight cycles before f.
  function automatic bit learn_force(int now_cycle);
    model_state now = model.save();
    memory_state memory = model.save_memory();
    memory_undo journal[$] = model.journal;
    bit [11:0] needs[HISTORY] = history_need;
    int order[$];
    for (int back = 0; back <= 6; back++) begin
      int forced_cycle = now_cycle - back;
      int first = forced_cycle - 1;
      int slot = first % HISTORY;
      guard_request undone[$];
      if (history_cycle[slot] != first || !history_usable[slot]) break;
      if (history_state[slot].dma_presented) continue;
      // Forces found before from this cycle on are taken back while trying
      foreach (learned_cycle[i]) begin
        if (learned_cycle[i] >= forced_cycle) undone.push_back(learned_request[i]);
      end
      foreach (undone[i]) take_back(undone[i]);
      // A write and a read of different units accepted at one edge are
      // presented in the order of the channel priority, so the one presented
      // first is tried first. On one unit the write goes first.
      order.delete();
      foreach (guard_requests[r]) order.push_back(r);
      for (int i = 0; i + 1 < order.size(); i++) begin
        if (model.channel_priority && guard_requests[order[i]].write && !guard_requests[order[i + 1]].write
            && guard_requests[order[i]].addr != guard_requests[order[i + 1]].addr
            && guard_requests[order[i]].earliest == guard_requests[order[i + 1]].earliest) begin
          int swap = order[i];
          order[i] = order[i + 1];
          order[i + 1] = swap;
          i++;
        end
      end
      foreach (order[o]) begin
        int r = order[o];
        guard_request request = guard_requests[r];
        bit [11:0] banks = vlsu_ref_model::dma_bank_mask(request.addr);
        bit streak = 1;
        if (request.known || request.granted || request.earliest > forced_cycle - 8) continue;
        if (request.done_cycle >= 0 && request.done_cycle <= forced_cycle) continue;
        if (request.reset_cycle >= 0 && forced_cycle > request.reset_cycle + 6) continue;
        for (int c = forced_cycle - 8; c < forced_cycle; c++) begin
          if (history_cycle[c % HISTORY] != c || (needs[c % HISTORY] & banks) == 0) streak = 0;
        end
        if (trace) $display("trace %0d: try unit 0x%03x forced in %0d, streak %b", now_cycle, request.addr, forced_cycle, streak);
        if (!streak) continue;
        if (step_with_force(first, now_cycle, request)) begin
          for (int c = first + 1; c < now_cycle; c++) history_state[c % HISTORY] = stepped_state[c % HISTORY];
          for (int i = learned_cycle.size() - 1; i >= 0; i--) begin
            if (learned_cycle[i] >= forced_cycle) begin
              learned_cycle.delete(i);
              learned_request.delete(i);
              forces_learned--;
            end
          end
          request.granted = 1;
          foreach (guard_requests[later]) begin
            if (later != r && !guard_requests[later].granted && guard_requests[later].earliest < forced_cycle + 2) guard_requests[later].earliest = forced_cycle + 2;
          end
          learned_cycle.push_back(forced_cycle);
          learned_request.push_back(request);
          while (learned_cycle.size() > 0 && learned_cycle[0] < now_cycle - HISTORY) begin
            void'(learned_cycle.pop_front());
            void'(learned_request.pop_front());
          end
          forces_learned++;
          if (trace) $display("trace %0d: forced DMA grant of unit 0x%03x found in cycle %0d", now_cycle, request.addr, forced_cycle);
          return 1;
        end
        model.restore(now);
        model.restore_memory(memory);
        model.journal = journal;
        history_need = needs;
        if (request.packet != null) begin
          request.packet.tracked = 0;
          request.packet.landed = 0;
        end
      end
      foreach (undone[i]) redo(undone[i]);
    end
    if (trace) begin
      $display("trace %0d: no forced grant found among %0d requests", now_cycle, guard_requests.size());
      foreach (guard_requests[r]) begin
        $display("trace   unit 0x%03x earliest %0d known %b granted %b done %0d reset %0d", guard_requests[r].addr,
                 guard_requests[r].earliest, guard_requests[r].known, guard_requests[r].granted, guard_requests[r].done_cycle,
                 guard_requests[r].reset_cycle);
      end
    end
    return 0;
  endfunction

  function automatic void take_back(guard_request request);
    request.granted = 0;
    if (request.packet != null) begin
      request.packet.tracked = 0;
      request.packet.landed = 0;
    end
  endfunction

  function automatic void redo(guard_request request);
    request.granted = 1;
    if (request.packet != null) begin
      request.packet.tracked = 1;
      request.packet.landed = 1;
    end
  endfunction

  function automatic void add_guard_request(int addr, bit write, dma_write packet, bit known);
    guard_request request = new();
    request.addr = addr;
    request.write = write;
    request.packet = packet;
    request.earliest = cycle + 3;
    request.known = known;
    request.granted = 0;
    request.done_cycle = -1;
    request.reset_cycle = -1;
    guard_requests.push_back(request);
    if (known) model.dma_present(addr, cycle + 3, packet);
    while (guard_requests.size() > 0 && (guard_requests[0].done_cycle >= 0 && guard_requests[0].done_cycle < cycle - 2 * HISTORY
                                         || guard_requests[0].reset_cycle >= 0 && guard_requests[0].reset_cycle < cycle - 2 * HISTORY)) begin
      void'(guard_requests.pop_front());
    end
  endfunction

  // The model granted the request that it knew
  function automatic void placed_grant();
    bit found = 0;
    foreach (guard_requests[r]) begin
      if (found) begin
        if (guard_requests[r].earliest < cycle + 2) guard_requests[r].earliest = cycle + 2;
      end else if (guard_requests[r].known && !guard_requests[r].granted) begin
        guard_requests[r].granted = 1;
        found = 1;
        if (model.dma_grant_forced) forces_placed++;
      end
    end
  endfunction

  function automatic void guard_write_done(dma_write packet);
    foreach (guard_requests[r]) begin
      if (guard_requests[r].packet == packet && guard_requests[r].done_cycle < 0) begin
        guard_requests[r].done_cycle = cycle;
        return;
      end
    end
  endfunction

  function automatic void guard_read_done();
    foreach (guard_requests[r]) begin
      if (!guard_requests[r].write && guard_requests[r].done_cycle < 0 && guard_requests[r].reset_cycle < 0) begin
        guard_requests[r].done_cycle = cycle;
        return;
      end
    end
  endfunction

  // One core cycle, at the falling edge of clk_core
  task automatic core_cycle();
    bit drive_low;
    bit in_reset;
    bit stall_expected_high;
    bit taken;

    // Reset of this cycle, sampled at its end
    drive_low = core_reset_request > 0;
    if (drive_low) core_reset_request--;

    // core_stall. The reset exit count is from the cycle after the first high
    // sample, as the interface gives it (h+N), and must be equal for every reset.
    in_reset = !core_rst_prev;

    // ECO revision: outputs that the model did not expect may come from a
    // forced DMA grant that it could not place
    if (model.guard) begin
      record_observation();
      if (outputs_checked && !in_reset && !core_recovering && !probing && !model.uncertain) begin
        // An unexpected stall may also place a configuration packet. A forced
        // grant is tried first, because one found here can still be taken
        // back by a later cycle, and the packet is then placed again.
        bit differs = outputs_differ(cycle);
        if (core_stall === 1'b1 && !model.stall) differs = 1;
        if (core_stall !== 1'b1 && model.stall) differs = 1;
        if (differs) void'(learn_force(cycle));
      end
    end
    if (in_reset) begin
      if (core_stall !== 1'b1) fail("core_stall low during core reset");
    end else if (core_recovering) begin
      int count = cycle - core_release_cycle - 1;
      if (core_stall === 1'b0) begin
        core_recovering = 0;
        if (count > 4) fail($sformatf("core_stall low %0d cycles after reset release", count));
        if (core_exit_cycles >= 0 && core_exit_cycles != count) begin
          fail($sformatf("core reset exit took %0d cycles, earlier %0d", count, core_exit_cycles));
        end
        core_exit_cycles = count;
        model.stall = 0;
      end else if (core_stall !== 1'b1) begin
        fail($sformatf("core_stall is %b after reset", core_stall));
      end else if (count >= 4) begin
        fail("core_stall still high 4 cycles after reset release");
        core_recovering = 0;
      end
    end else if (outputs_checked) begin
      if (core_stall === 1'b1 && !model.stall) begin
        if (!model.learn_config_pending()) fail("core_stall high, expected low");
      end else if (core_stall !== 1'b1 && model.stall) begin
        fail($sformatf("core_stall %b, expected high", core_stall));
        model.stall = 0;
      end
    end

    if (trace) begin
      expected_outputs expected = model.outputs_at(cycle);
      $display("trace %0d rst %b stall %b/%b rvalid %b%b%b/%b%b%b fault %b/%b in %b replay %b cfg %b",
               cycle, core_rst_prev, core_stall, model.stall, core_ld0_rvalid, core_ld1_rvalid, core_cf_rvalid,
               expected.rvalid[0], expected.rvalid[1], expected.rvalid[2], core_fault, expected.fault,
               model.in_full, model.replay_pending, model.cfg_pending);
    end

    // Returns and faults
    check_rdata_hold();
    if (outputs_checked) begin
      bit settled = in_reset && cycle - core_reset_cycle >= 8;
      if (settled) begin
        if (core_ld0_rvalid !== 1'b0 || core_ld1_rvalid !== 1'b0 || core_cf_rvalid !== 1'b0 || core_fault !== 4'b0) begin
          fail("return or fault after the core reset has acted");
        end
      end else if (!probing) begin
        check_core_outputs(in_reset || core_recovering);
      end
    end

    // Streams for the tests' own checks: the first sample of each return, -1 for a fault
    if (capture_on) begin
      if (core_ld0_rvalid === 1'b1) captured_ld0.push_back(int'(core_ld0_rdata[15:0]));
      if (core_fault[0] === 1'b1) captured_ld0.push_back(-1);
      if (core_ld1_rvalid === 1'b1) captured_ld1.push_back(int'(core_ld1_rdata[15:0]));
      if (core_fault[1] === 1'b1) captured_ld1.push_back(-1);
      if (core_fault[2] === 1'b1) captured_st.push_back(-1);
      if (core_cf_rvalid === 1'b1) captured_cf.push_back(int'(core_cf_rdata[15:0]));
      if (core_fault[3] === 1'b1) captured_cf.push_back(-1);
    end
    if (capture_vectors) begin
      if (core_ld0_rvalid === 1'b1) captured_ld0_vectors.push_back(core_ld0_rdata);
      if (core_ld1_rvalid === 1'b1) captured_ld1_vectors.push_back(core_ld1_rdata);
      if (core_cf_rvalid === 1'b1) captured_cf_vectors.push_back(core_cf_rdata);
    end


    if (watching && outputs_checked && !in_reset) begin
      if (core_stall === 1'b1) stall_seen.push_back(cycle);
      if (core_ld0_rvalid === 1'b1) ld0_seen.push_back(cycle);
      if (core_cf_rvalid === 1'b1) cf_seen.push_back(cycle);
    end

    // Bundle of this cycle
    taken = core_stall === 1'b0 && !in_reset;
    if (!port_from_queue && core_queue.size() > 0) begin
      port_bundle = core_queue.pop_front();
      port_from_queue = 1;
    end
    drive_bundle(port_bundle);
    if (taken && port_from_queue) begin
      bundles_taken++;
      last_taken_cycle = cycle;
      if (measuring) begin
        measured_bundles++;
        for (int s = 0; s < 4; s++) begin
          if (port_bundle.req[s].valid && port_bundle.req[s].pred) measured_requests++;
        end
        for (int s = 0; s < 2; s++) begin
          if (port_bundle.req[s].valid && port_bundle.req[s].pred) load_presented[s].push_back(cycle);
        end
      end
      if (kernel_measuring) begin
        for (int s = 0; s < 4; s++) begin
          if (port_bundle.req[s].valid && port_bundle.req[s].pred) kernel_requests++;
        end
      end
    end

    // Reset entry: from the AG cycle of this one on, grants may or may not act
    if (drive_low && core_rst_prev) begin
      core_reset_cycle = cycle;
      model.uncertain = 1;
      model.dma_withdraw();
      for (int c = 1; c <= 4; c++) model.returns[(cycle + c) % 8].optional = 1;
    end

    // Model step
    if (in_reset || core_recovering) model.stall = 1;
    if (model.guard) begin
      int slot = cycle % HISTORY;
      history_cycle[slot] = cycle;
      history_state[slot] = model.save();
      history_bundle[slot] = taken ? port_bundle : bundle_t'('0);
      history_usable[slot] = outputs_checked && !in_reset && !core_recovering && !probing && !model.uncertain
                             && cycle != dma_reset_edge_cycle;
      history_need[slot] = '0;
      model.journal_on = 1;
      model.trim_journal(cycle - HISTORY);
    end
    if (outputs_checked || in_reset) model.step(taken ? port_bundle : bundle_t'('0), cycle);
    if (model.guard) begin
      history_need[cycle % HISTORY] = model.core_need;
      if (model.dma_grant_cycle == cycle) placed_grant();
    end
    if (taken) begin
      port_from_queue = 0;
      port_bundle = '0;
    end

    // Reset release: the model starts again from the reset state
    if (!drive_low && !core_rst_prev) begin
      core_release_cycle = cycle;
      core_recovering = 1;
      model.core_reset();
      model.uncertain = 0;
      outputs_checked = 1;
      foreach (guard_requests[r]) begin
        if (guard_requests[r].done_cycle >= 0) continue;
        guard_requests[r].known = 0;
        guard_requests[r].granted = 0;
        guard_requests[r].earliest = cycle + 1;
      end
    end
    core_rst_n = !drive_low;
    core_rst_prev = !drive_low;
  endtask

  // One DMA cycle, at the falling edge of clk_core in its first core cycle
  task automatic dma_cycle();
    bit drive_low;
    bit in_reset;
    bit core_blocked;
    bit core_quiet;
    bit write_accept;
    bit read_accept;
    bit response;
    bit side_idle;

    drive_low = dma_reset_request > 0;
    if (dma_reset_request > 0) dma_reset_request--;
    in_reset = !dma_rst_prev;
    last_dma_cycle = cycle;
    last_dma_wr_ready = dma_wr_ready === 1'b1;
    last_dma_rd_ready = dma_rd_ready === 1'b1;

    // Readies must be low while either domain is in reset. For a core reset that
    // is from the first clk_dma edge after its first edge e (core cycle r+1) until
    // the first clk_dma edge at or after h+N, where h begins core cycle release+1.
    core_blocked = core_reset_cycle >= 0 && cycle >= core_reset_cycle + 2 &&
                   (!core_rst_prev || cycle <= core_release_cycle + 1);
    core_quiet = core_rst_prev && !core_recovering && cycle > core_release_cycle + 12;
    if (dma_checked && (in_reset || core_blocked)) begin
      if (dma_wr_ready !== 1'b0 || dma_rd_ready !== 1'b0) begin
        fail($sformatf("DMA ready high during %s reset", in_reset ? "DMA" : "core"));
      end
    end
    if (dma_checked && in_reset) begin
      if (dma_rsp_valid !== 1'b0 || dma_wr_done !== 1'b0) fail("DMA response or done during DMA reset");
    end

    // DMA reset exit: readies high from h+N, N at most 3 clk_dma cycles, where h
    // begins core cycle release+2. Counted only when the core side is not the cause.
    if (dma_checked && dma_recovering && !in_reset) begin
      int count = (cycle - dma_release_cycle - 2) / 2;
      if (dma_wr_ready === 1'b1 || dma_rd_ready === 1'b1) begin
        dma_recovering = 0;
        if (core_quiet && dma_release_cycle > core_release_cycle + 12) begin
          if (count > 3) fail($sformatf("DMA ready high %0d DMA cycles after DMA reset release", count));
          if (dma_exit_cycles >= 0 && dma_exit_cycles != count) begin
            fail($sformatf("DMA reset exit took %0d DMA cycles, earlier %0d", count, dma_exit_cycles));
          end
          dma_exit_cycles = count;
        end
      end else if (core_quiet && dma_release_cycle > core_release_cycle + 12 && count > 3) begin
        fail("DMA readies still low 3 DMA cycles after DMA reset release");
        dma_recovering = 0;
      end
    end

    if (dma_checked && !in_reset) begin
      // Completions
      if (dma_wr_done === 1'b1) begin
        dma_write packet;
        int placed = model.configs_by_done;
        int status = model.dma_write_done(packet);
        if (status != 0 && !packet.cfg) guard_write_done(packet);
        if (status == 0) fail("dma_wr_done without an outstanding write");
        if (status == 2) fail($sformatf("configuration 0x%03x completed before the cycle it may be applied", packet.addr));
        if (trace && model.configs_by_done != placed) $display("trace configuration 0x%03x placed at dma_wr_done", packet.addr);
        writes_done++;
        last_done_cycle = cycle;
      end else if (dma_wr_done !== 1'b0) begin
        fail($sformatf("dma_wr_done is %b", dma_wr_done));
      end

      // Response channel, with this DMA cycle's ready
      case (rsp_ready_mode)
        0: dma_rsp_ready = 1;
        1: dma_rsp_ready = random_below(3) != 0;
        default: dma_rsp_ready = 0;
      endcase
      if (rsp_pending_prev) begin
        if (dma_rsp_valid !== 1'b1) fail("dma_rsp_valid dropped before its transfer");
        else if (dma_rsp_data !== rsp_data_prev) fail("dma_rsp_data changed before its transfer");
      end
      response = dma_rsp_valid === 1'b1 && dma_rsp_ready === 1'b1;
      if (dma_rsp_valid !== 1'b0 && dma_rsp_valid !== 1'b1) fail($sformatf("dma_rsp_valid is %b", dma_rsp_valid));
      if (response) begin
        string message = model.dma_read_response(dma_rsp_data);
        if (message != "") fail(message);
        guard_read_done();
        reads_answered++;
        last_response_cycle = cycle;
        last_response_data = dma_rsp_data;
      end
      rsp_pending_prev = dma_rsp_valid === 1'b1 && dma_rsp_ready !== 1'b1;
      rsp_data_prev = dma_rsp_data;
    end else begin
      rsp_pending_prev = 0;
      dma_rsp_ready = 0;
    end

    // Requests of this DMA cycle; valid never looks at ready
    if (!write_presented && write_queue.size() > 0) write_presented = 1;
    if (!read_presented && read_queue.size() > 0) read_presented = 1;
    dma_wr_valid = write_presented;
    dma_wr_addr = write_presented ? 10'(write_queue[0].addr) : '0;
    dma_wr_cfg = write_presented ? write_queue[0].cfg : 1'b0;
    dma_wr_data = write_presented ? write_queue[0].data : '0;
    dma_rd_valid = read_presented;
    dma_rd_addr = read_presented ? 10'(read_queue[0]) : '0;

    // Transfers at the end of this DMA cycle; writes first, so that a read at the
    // same edge counts as later and returns the written data
    write_accept = write_presented && dma_wr_ready === 1'b1 && dma_checked;
    read_accept = read_presented && dma_rd_ready === 1'b1 && dma_checked;
    if (dma_wr_ready === 1'b1 || dma_rd_ready === 1'b1) ready_seen = 1;
    side_idle = model.dma_side_idle() && !(write_accept && read_accept) && core_rst_prev && !core_recovering;
    if (write_accept) begin
      dma_write packet = model.dma_write_accepted(write_queue[0].addr, write_queue[0].cfg, write_queue[0].data);
      if (!write_queue[0].cfg && write_queue[0].addr < 'h300) add_guard_request(write_queue[0].addr, 1, packet, side_idle);
      void'(write_queue.pop_front());
      write_presented = 0;
      writes_accepted++;
      last_write_accept_cycle = cycle;
    end
    if (read_accept) begin
      void'(model.dma_read_accepted(read_queue[0]));
      add_guard_request(read_queue[0], 0, null, side_idle && read_queue[0] < 'h300);
      void'(read_queue.pop_front());
      read_presented = 0;
      reads_accepted++;
      last_read_accept_cycle = cycle;
    end

    // A transfer at the edge that samples the DMA reset is dropped with the rest
    if (drive_low && dma_rst_prev) begin
      dma_reset_edge_cycle = cycle;
      config_held_at_dma_reset = model.cfg_pending;
      model.dma_reset();
      foreach (guard_requests[r]) begin
        if (guard_requests[r].done_cycle >= 0 || guard_requests[r].reset_cycle >= 0) continue;
        guard_requests[r].reset_cycle = cycle;
        guard_requests[r].known = 0;
      end
      writes_accepted = 0;
      writes_done = 0;
      reads_accepted = 0;
      reads_answered = 0;
    end
    if (!drive_low && !dma_rst_prev) begin
      dma_release_cycle = cycle;
      dma_recovering = 1;
      dma_checked = 1;
    end
    dma_rst_n = !drive_low;
    dma_rst_prev = !drive_low;
  endtask

  // Monitor and drivers, at the falling edge of clk_core
  // The four-state simulator sees a falling edge when the clock leaves X at time 0
  always @(negedge clk_core) begin
    if (clocks_running) begin
      if (clk_dma === 1'b1) dma_cycle();
      core_cycle();
      cycle++;
      -> cycle_done;
    end
  end

  // Watchdog
  initial begin
    int limit_cycles;
    limit_cycles = 30000;
    #1;
    #(period_ns * limit_cycles);
    $display("ERROR watchdog after %0d cycles in test %s", limit_cycles, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic request_t request(int ptr, int mode = 0, int imm = 0, bit pred = 1);
    request_t value;
    value.valid = 1;
    value.ptr = 5'(ptr);
    value.mode = 3'(mode);
    value.imm = 12'(imm);
    value.pred = pred;
    return value;
  endfunction

  function automatic bundle_t empty_bundle();
    return '0;
  endfunction

  function automatic logic [511:0] pointer_packet(int addr, int base, int length, int step, int wrap);
    logic [511:0] data = '0;
    data[13:0] = 14'(addr);
    data[29:16] = 14'(base);
    data[46:32] = 15'(length);
    data[59:48] = 12'(step);
    data[71:64] = 8'(wrap);
    return data;
  endfunction

  function automatic void push_write(int addr, bit [511:0] data, bit cfg = 0);
    dma_write_t packet;
    packet.addr = addr;
    packet.cfg = cfg;
    packet.data = data;
    write_queue.push_back(packet);
  endfunction

  function automatic void push_pointer(int p, int addr, int base, int length, int step, int wrap);
    push_write(p, pointer_packet(addr, base, length, step, wrap), 1);
  endfunction

  // Sample s holds s, coefficient c holds 0x8000 + c, so every lane names its address
  function automatic bit [511:0] coded_unit(int unit);
    bit [511:0] data;
    for (int lane = 0; lane < 32; lane++) begin
      if (unit < 'h200) data[16 * lane +: 16] = 16'(32 * unit + lane);
      else data[16 * lane +: 16] = 16'h8000 | 16'(32 * (unit - 'h200) + lane);
    end
    return data;
  endfunction

  // Samples first to first+31 of coded sample memory
  function automatic bit [511:0] coded_samples(int first);
    bit [511:0] data;
    for (int lane = 0; lane < 32; lane++) data[16 * lane +: 16] = 16'(first + lane);
    return data;
  endfunction

  // The oldest captured vector against the expected one
  function automatic void expect_vector(string what, logic [511:0] expected, ref logic [511:0] observed[$]);
    logic [511:0] vector;
    if (observed.size() == 0) begin
      fail($sformatf("%s: no data returned", what));
      return;
    end
    vector = observed.pop_front();
    if (vector !== expected) fail($sformatf("%s: data %h, expected %h", what, vector, expected));
  endfunction

  task automatic wait_writes(int timeout = 4000);
    int start = cycle;
    while (write_queue.size() > 0 || write_presented || model.dma_writes.size() > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("DMA writes not complete after %0d cycles (%0d queued, %0d outstanding)",
                       timeout, write_queue.size(), model.dma_writes.size()));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_reads(int timeout = 4000);
    int start = cycle;
    while (read_queue.size() > 0 || read_presented || model.dma_reads.size() > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("DMA reads not answered after %0d cycles", timeout));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_core(int timeout = 4000);
    int start = cycle;
    while (core_queue.size() > 0 || port_from_queue) begin
      if (cycle - start > timeout) begin
        fail("core bundles not taken in time");
        return;
      end
      @(cycle_done);
    end
    wait_cycles(8);
  endtask

  task automatic configure(int p, int addr, int base, int length, int step, int wrap);
    push_pointer(p, addr, base, length, step, wrap);
    wait_writes();
  endtask

  task automatic fill_units(int first, int count, bit coded = 1);
    for (int u = first; u < first + count; u++) push_write(u, coded ? coded_unit(u) : random512());
  endtask

  task automatic reset_both(int cycles = 12);
    core_reset_request = cycles;
    dma_reset_request = cycles / 2 + 1;
    wait_cycles(cycles + 8);
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    wait_cycles(cycles + 6);
  endtask

  // Pointer depth: entries 8 to 24 get a valid window and one load each. The
  // entries below the depth return data and the others fault, with nothing in
  // between. A core reset then clears the entries again.
  task automatic probe_depth();
    int found = -1;
    for (int p = 8; p <= 24; p++) push_pointer(p, 64 * p, 0, 16384, 0, 0);
    wait_writes();
    probing = 1;
    capture_on = 1;
    for (int p = 8; p <= 24; p++) core_queue.push_back(bundle_of(request(p)));
    wait_core();
    capture_on = 0;
    probing = 0;
    if (captured_ld0.size() != 17) begin
      fail($sformatf("depth probe saw %0d returns", captured_ld0.size()));
    end else begin
      for (int p = 8; p <= 24; p++) begin
        int value = captured_ld0[p - 8];
        if (value < 0 && found < 0) found = p;
        if (found >= 0 && value >= 0) fail($sformatf("entry %0d returned data above the depth %0d", p, found));
      end
      if (found < 0) fail("every entry up to 24 returned data");
      else ptr_depth = found;
    end
    captured_ld0.delete();
    model.ptr_depth = ptr_depth;
    $display("PTR_DEPTH %0d", ptr_depth);
    core_reset(12);
  endtask

  // Run end: everything outstanding must complete
  task automatic finish_run();
    wait_core();
    wait_writes();
    wait_reads();
    wait_cycles(10);
    if (model.replay_pending) fail("a replay is still pending at the end");
    $display("%0d bundles, %0d replay cycles, %0d DMA writes and %0d reads, %0d configuration packets placed by core_stall and %0d at dma_wr_done",
             bundles_taken, model.replays, writes_done, reads_answered, model.configs_by_stall, model.configs_by_done);
    if (model.guard) $display("ECO revision: %0d forced DMA grants placed by the model, %0d found from the outputs", forces_placed, forces_learned);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Test helpers for the tests' own checks

  function automatic bundle_t bundle_of(request_t ld0 = '0, request_t ld1 = '0, request_t st = '0,
                                        request_t cf = '0, bit [511:0] data = '0);
    bundle_t bundle = '0;
    bundle.req[LD0] = ld0;
    bundle.req[LD1] = ld1;
    bundle.req[ST] = st;
    bundle.req[CF] = cf;
    bundle.st_data = data;
    return bundle;
  endfunction

  function automatic void expect_stream(string what, int expected[$], ref int observed[$]);
    string text;
    bit same = expected.size() == observed.size();
    if (same) begin
      foreach (expected[i]) begin
        if (expected[i] != observed[i]) same = 0;
      end
    end
    if (!same) begin
      text = "";
      foreach (observed[i]) text = {text, $sformatf(" %0d", observed[i])};
      text = {text, " / expected"};
      foreach (expected[i]) text = {text, $sformatf(" %0d", expected[i])};
      fail($sformatf("%s:%s", what, text));
    end
    observed.delete();
  endfunction

  // Workload: both loads on one aligned stream, the store on the other four
  // sample banks, a coefficient read in every bundle

  task automatic test_workload();
    int bundles = 1536;
    real start_ns;
    real end_ns;
    int span;

    // Buffers in rows 0 to 127 and coefficient rows 0 to 127, as a kernel's set-up would load them
    for (int u = 0; u < 256; u++) push_write(u, random512());
    for (int r = 0; r < 128; r++) push_write('h200 + r, random512());
    push_pointer(0, 0, 0, 8192, 64, 127);
    push_pointer(1, 32, 32, 8160, 64, 127);
    push_pointer(2, 0, 0, 4096, 32, 127);
    push_pointer(3, 32, 32, 8160, 64, 127);
    push_pointer(4, 32, 32, 8160, 64, 127);
    push_pointer(5, 0, 0, 8192, 64, 127);
    wait_writes(6000);
    wait_cycles(4);

    // Phase A on one pointer, phase B on two equal pointers; the stores of phase A
    // are the loads of phase B
    for (int i = 0; i < bundles; i++) begin
      core_queue.push_back(bundle_of(request(0, 3), request(0, 3), request(1, 3), request(2, 3), random512()));
    end
    for (int i = 0; i < bundles; i++) begin
      core_queue.push_back(bundle_of(request(3, 3), request(4, 3), request(5, 3), request(2, 3), random512()));
    end
    measuring = 1;
    start_ns = $realtime;
    wait_core();
    measuring = 0;
    end_ns = $realtime;

    // Read part of phase B's stores back over DMA
    for (int u = 0; u < 32; u++) read_queue.push_back(2 * u);
    wait_reads();

    span = last_return_cycle - first_return_cycle + 1;
    if (measured_bundles != 2 * bundles) fail($sformatf("%0d workload bundles taken", measured_bundles));
    $display("workload: %0d requests granted over %0d cycles", measured_requests, span);
    $display("FIGURE requests_per_cycle %0.3f", real'(measured_requests) / real'(span));
    $display("FIGURE load_latency_cycles %0d", max_load_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // FIR kernel: sliding unaligned load, a coefficient row per tap, a store per
  // output vector

  task automatic test_kernel();
    int taps = 8;
    int outputs = 160;
    int span;

    fill_units(0, 163);
    fill_units('h200, 8);
    // Block skip walks a, a+1, ..., a+7, then a+32
    push_pointer(0, 3, 0, 5216, 1, taps - 1);
    push_pointer(1, 0, 0, 256, 32, taps - 1);
    push_pointer(2, 8192, 8192, 8192, 32, 0);
    wait_writes();
    wait_cycles(4);

    for (int n = 0; n < outputs; n++) begin
      for (int k = 0; k < taps; k++) begin
        request_t st = (k == taps - 1) ? request(2, 2) : request_t'('0);
        core_queue.push_back(bundle_of(request(0, 4, 32 - (taps - 1)), '0, st, request(1, 3), random512()));
      end
    end
    measuring = 1;
    wait_core();
    measuring = 0;
    span = last_return_cycle - first_return_cycle + 1;
    $display("kernel: %0d requests over %0d cycles, %0d replay cycles", measured_requests, span, model.replays);
    $display("FIGURE kernel_requests_per_cycle %0.3f", real'(measured_requests) / real'(span));
  endtask

  // Random bundles with conflicts and replays, DMA traffic and configuration
  // writes alongside

  function automatic request_t random_request(int slot);
    request_t req = '0;
    int draw;
    req.valid = random_below(100) < 70;
    req.pred = random_below(100) < 85;
    draw = random_below(100);
    if (draw < 3) req.ptr = 5'(ptr_depth + random_below(32 - ptr_depth));
    else if (draw < 30) req.ptr = 5'(random_below(ptr_depth));
    else if (slot == CF) req.ptr = 5'(12 + random_below(4));
    else if (slot == ST) req.ptr = 5'(8 + random_below(4));
    else req.ptr = 5'(random_below(12));
    draw = random_below(100);
    if (draw < 3) req.mode = 3'(5 + random_below(3));
    else if (draw < 60) req.mode = 3;
    else req.mode = 3'(random_below(5));
    req.imm = 12'(random_below(129) - 64);
    if (slot == ST || slot == CF) req.imm = 12'(int'(req.imm) & ~(slot == CF ? 31 : 7));
    return req;
  endfunction

  function automatic void random_pointer(int p);
    int base;
    int length;
    int addr;
    int step;
    if (p >= 12) begin
      // Coefficient pointers
      base = 32 * random_below(16);
      length = 32 * (1 + random_below(16));
      addr = base + 32 * random_below(length / 32 + 1);
      step = random_below(2) ? 32 : -32;
      if (random_below(8) == 0) base = base + 4096;
    end else begin
      base = random_below(1536);
      if (p >= 8) base = base & ~7;
      length = random_below(8) == 0 ? 0 : 32 + random_below(512);
      addr = base + random_below(length + 8);
      if (p >= 8) addr = addr & ~7;
      step = (p >= 8) ? 8 * (random_below(17) - 8) : random_below(97) - 48;
    end
    push_pointer(p, addr, base, length, step, random_below(10) < 3 ? random_below(256) : random_below(8));
  endfunction

  // A configuration packet not yet placed by the model
  function automatic bit config_in_flight();
    foreach (write_queue[i]) begin
      if (write_queue[i].cfg) return 1;
    end
    return model.next_config() != null || model.cfg_pending;
  endfunction

  // A DMA read or write, not a configuration packet, not yet complete
  function automatic bit dma_data_in_flight();
    foreach (write_queue[i]) if (!write_queue[i].cfg) return 1;
    foreach (model.dma_writes[i]) if (!model.dma_writes[i].cfg) return 1;
    return read_queue.size() > 0 || model.dma_reads.size() > 0;
  endfunction

  task automatic test_random();
    int bundles = 4000;
    bit data_allowed;
    bit config_allowed;
    fill_units(0, 64, 0);
    fill_units('h200, 16, 0);
    fill_units('h280, 16, 0);
    for (int p = 0; p < ptr_depth; p++) random_pointer(p);
    wait_writes();
    rsp_ready_mode = 1;

    // Bundles are drawn one cycle ahead. A configuration packet applied in an
    // idle cycle raises no stall, so while one is on its way every bundle holds
    // a valid request and the model places the packet by core_stall.
    for (int i = 0; i < bundles; i++) begin
      bundle_t bundle = '0;
      bit idle = random_below(100) < 8;
      while (core_queue.size() > 0) @(cycle_done);
      if (idle && config_in_flight()) idle = 0;
      if (!idle) begin
        for (int s = 0; s < 4; s++) bundle.req[s] = random_request(s);
        if (config_in_flight()) bundle.req[LD0].valid = 1;
      end
      bundle.st_data = random512();
      core_queue.push_back(bundle);

      // DMA traffic on the same buffers. In the ECO revision one DMA transfer
      // at a time is sent, with no configuration packet under way, so that
      // each is presented at the cycle that the interface gives and the
      // model places every forced grant itself.
      data_allowed = !model.guard || !config_in_flight() && !dma_data_in_flight();
      if (random_below(100) < 6 && data_allowed) begin
        push_write(random_below(64), random512());
        data_allowed = !model.guard;
      end
      if (random_below(100) < 2 && data_allowed) begin
        push_write('h200 + random_below(16), random512());
        data_allowed = !model.guard;
      end
      if (random_below(100) < 6 && data_allowed) begin
        read_queue.push_back(random_below(64));
        data_allowed = !model.guard;
      end
      if (random_below(100) < 2 && data_allowed) begin
        read_queue.push_back('h200 + random_below(16));
        data_allowed = !model.guard;
      end
      if (random_below(1000) < 5 && data_allowed) read_queue.push_back('h300 + random_below(256));
      config_allowed = !model.guard || !dma_data_in_flight();
      if (random_below(1000) < 8 && config_allowed) random_pointer(random_below(ptr_depth));
      if (random_below(1000) < 2 && config_allowed) push_write('h100, 512'(random_below(2)), 1);
    end
    wait_core(20000);
    wait_writes();
    wait_reads();
  endtask

  // Every pointer mode, with the worked sequences of the specification

  task automatic run_ld0(int ptr, int mode, int imm, int count);
    for (int i = 0; i < count; i++) core_queue.push_back(bundle_of(request(ptr, mode, imm)));
  endtask

  task automatic test_modes();
    fill_units(0, 512);
    fill_units('h200, 16);
    push_pointer(0, 256, 0, 4096, 0, 0);
    push_pointer(1, 1000, 0, 4096, 0, 0);
    push_pointer(2, 1029, 0, 4096, 8, 0);
    push_pointer(3, 2048, 2048, 128, 32, 3);
    push_pointer(4, 0, 0, 4096, 32, 1);
    push_pointer(5, 3072, 3072, 1024, 32, 0);
    push_pointer(6, 0, 0, 256, 32, 3);
    push_pointer(7, 16352, 0, 16384, 64, 0);
    push_pointer(8, 608, 512, 128, -32, 3);
    push_pointer(9, 4000, 0, 16384, -8, 2);
    wait_writes();
    capture_on = 1;

    // Post-modify by immediate, up and down
    run_ld0(0, 1, 32, 3);
    run_ld0(0, 0, 0, 1);
    run_ld0(1, 1, -40, 3);
    run_ld0(1, 0, 0, 1);
    wait_core();
    expect_stream("post-modify by immediate", '{256, 288, 320, 352, 1000, 960, 920, 880}, captured_ld0);

    // Post-modify by index
    run_ld0(2, 2, 0, 3);
    run_ld0(2, 0, 0, 1);
    wait_core();
    expect_stream("post-modify by index", '{1029, 1037, 1045, 1053}, captured_ld0);

    // Modulo wrap: wrap = 3 returns to base after four accesses
    run_ld0(3, 3, 0, 6);
    run_ld0(8, 3, 0, 6);
    wait_core();
    expect_stream("modulo wrap", '{2048, 2080, 2112, 2144, 2048, 2080, 608, 576, 544, 512, 512, -1}, captured_ld0);
    // The last access left entry 8 below its base, and it does not commit
    run_ld0(8, 0, 0, 1);
    wait_core();
    expect_stream("modulo wrap below base", '{-1}, captured_ld0);

    // Block skip: blocks of two with step 32, then a jump of 96
    run_ld0(4, 4, 96, 6);
    wait_core();
    expect_stream("block skip", '{0, 32, 128, 160, 256, 288}, captured_ld0);

    // Block skip with a negative step, and the count carried between modes
    run_ld0(9, 4, 64, 4);
    run_ld0(9, 2, 0, 1);
    run_ld0(9, 4, 64, 4);
    wait_core();
    expect_stream("block skip down", '{4000, 3992, 3984, 4048, 4040, 4032, 4024, 4088, 4080}, captured_ld0);

    // Reserved modes fault and do not move the pointer
    run_ld0(0, 5, 32, 1);
    run_ld0(0, 6, 32, 1);
    run_ld0(0, 7, 32, 1);
    run_ld0(0, 0, 0, 1);
    wait_core();
    expect_stream("reserved modes", '{-1, -1, -1, 352}, captured_ld0);

    // Address arithmetic wraps at 2^14
    run_ld0(7, 2, 0, 2);
    wait_core();
    expect_stream("address wrap", '{16352, 32}, captured_ld0);

    // Store with post-modify, read back through ld1
    for (int i = 0; i < 3; i++) begin
      bit [511:0] data;
      for (int lane = 0; lane < 32; lane++) data[16 * lane +: 16] = 16'(16'h4000 + 32 * i + lane);
      core_queue.push_back(bundle_of('0, '0, request(5, 2), '0, data));
    end
    push_pointer(10, 3072, 3072, 1024, 32, 0);
    wait_core();
    wait_writes();
    for (int i = 0; i < 3; i++) core_queue.push_back(bundle_of('0, request(10, 1, 32)));
    wait_core();
    expect_stream("store post-modify", '{16'h4000, 16'h4020, 16'h4040}, captured_ld1);

    // Coefficient read with modulo wrap over four rows
    for (int i = 0; i < 6; i++) core_queue.push_back(bundle_of('0, '0, '0, request(6, 3)));
    wait_core();
    expect_stream("coefficient modulo wrap", '{16'h8000, 16'h8020, 16'h8040, 16'h8060, 16'h8000, 16'h8020}, captured_cf);

    // Mode 1 on the store and mode 4 on a coefficient read in one bundle with loads
    push_pointer(11, 0, 0, 256, 32, 0);
    wait_writes();
    for (int i = 0; i < 4; i++) begin
      core_queue.push_back(bundle_of(request(3, 3), request(3, 1, 8), request(5, 1, 64), request(11, 4, 64), random512()));
    end
    wait_core();
    capture_on = 0;

    sweep_entries();
  endtask

  // Every entry from every generator. Each round walks four entries, one per
  // generator, 258 accesses with wrap 255, so the count takes every value and
  // returns to 0 once. Even rounds use modulo wrap, odd rounds block skip. The
  // store runs one vector ahead of the loads, so each load reads what the
  // store of the bundle before wrote, and a store walk off its course shows in
  // the load data. An entry is configured again in a later round from a count
  // of 2, which the configuration must clear.
  task automatic sweep_entries();
    int offset[4];
    int walked;
    fill_units('h210, 240);
    wait_writes();
    walked = 0;
    for (int i = 0; i < 4; i++) offset[i] = i * ptr_depth / 4 + i % 2;
    for (int round = 0; round < ptr_depth; round++) begin
      int entry[4];
      int mode = (round % 2 == 0) ? 3 : 4;
      for (int i = 0; i < 4; i++) entry[i] = (round + offset[i]) % ptr_depth;
      push_pointer(entry[LD0], 0, 0, 16384, 32, 255);
      push_pointer(entry[LD1], 0, 0, 16384, 32, 255);
      push_pointer(entry[ST], 32, 32, 16352, 32, 255);
      push_pointer(entry[CF], 0, 0, 8192, 32, 255);
      wait_writes();
      for (int k = 0; k < 258; k++) begin
        core_queue.push_back(bundle_of(request(entry[LD0], mode, 64), request(entry[LD1], mode, 64),
                                       request(entry[ST], mode, 64), request(entry[CF], mode, -2048), random512()));
      end
      wait_core();
      walked += 4;
    end

    // Wrap 0 on every entry: each access returns the pointer to its base. The
    // sweep's stores stayed below this region, so the data still names its address.
    for (int p = 0; p < ptr_depth; p++) push_pointer(p, 9216 + 64 * p + 32, 9216 + 64 * p, 128, 32, 0);
    wait_writes();
    captured_ld0.delete();
    capture_on = 1;
    for (int p = 0; p < ptr_depth; p++) run_ld0(p, 3, 0, 2);
    wait_core();
    capture_on = 0;
    for (int p = 0; p < ptr_depth; p++) begin
      if (captured_ld0.size() < 2 || captured_ld0[0] != 9216 + 64 * p + 32 || captured_ld0[1] != 9216 + 64 * p) begin
        fail($sformatf("wrap 0 on entry %0d", p));
      end
      repeat (2) if (captured_ld0.size() > 0) void'(captured_ld0.pop_front());
    end
    $display("entry sweep: %0d walks of 258 accesses over %0d entries", walked, ptr_depth);
  endtask

  // Window faults, end of memory, alignment and pointer index

  task automatic test_faults();
    int expected[$];
    fill_units(0, 48);
    fill_units(500, 12);
    fill_units('h200, 4);
    fill_units('h2FC, 4);
    wait_writes();
    capture_on = 1;

    // Every entry is zero after reset, so every access faults
    core_queue.push_back(bundle_of(request(0), request(9), request(3), request(15)));
    wait_core();
    expect_stream("unconfigured ld0", '{-1}, captured_ld0);
    expect_stream("unconfigured ld1", '{-1}, captured_ld1);
    expect_stream("unconfigured st", '{-1}, captured_st);
    expect_stream("unconfigured cf", '{-1}, captured_cf);

    // Window edges: window 1024 to 1119
    push_pointer(0, 1023, 1024, 96, 0, 0);
    push_pointer(1, 1024, 1024, 96, 0, 0);
    push_pointer(2, 1088, 1024, 96, 0, 0);
    push_pointer(3, 1089, 1024, 96, 0, 0);
    // End of sample memory, with windows that reach past it
    push_pointer(4, 16352, 16000, 16384, 0, 0);
    push_pointer(5, 16353, 16000, 16384, 0, 0);
    push_pointer(6, 16380, 16000, 16384, 0, 0);
    push_pointer(7, 16383, 16383, 16384, 0, 0);
    wait_writes();
    for (int p = 0; p < 8; p++) run_ld0(p, 0, 0, 1);
    wait_core();
    expect_stream("load window and end of memory", '{-1, 1024, 1088, -1, 16352, -1, -1, -1}, captured_ld0);

    // The store: aligned at the end, misaligned, past the end
    push_pointer(8, 16352, 16000, 16384, 0, 0);
    push_pointer(9, 16356, 16000, 16384, 0, 0);
    push_pointer(10, 16380, 16000, 16384, 0, 0);
    push_pointer(11, 1024, 1024, 31, 0, 0);
    wait_writes();
    for (int p = 8; p < 12; p++) core_queue.push_back(bundle_of('0, '0, request(p), '0, random512()));
    wait_core();
    expect_stream("store faults", '{-1, -1, -1}, captured_st);
    run_ld0(4, 0, 0, 1);
    wait_core();
    void'(captured_ld0.pop_front());

    // Coefficient reads: last row, past the end, misaligned
    push_pointer(12, 8160, 0, 16384, 0, 0);
    push_pointer(13, 8192, 0, 16384, 0, 0);
    push_pointer(14, 8176, 0, 16384, 0, 0);
    push_pointer(15, 16, 0, 16384, 0, 0);
    wait_writes();
    for (int p = 12; p < 16; p++) core_queue.push_back(bundle_of('0, '0, '0, request(p)));
    wait_core();
    expect_stream("coefficient faults", '{16'h8000 + 8160, -1, -1, -1}, captured_cf);

    // Pointer index at or above PTR_DEPTH
    core_queue.push_back(bundle_of(request(ptr_depth), request(ptr_depth + 4), request(31), request(ptr_depth + 1)));
    wait_core();
    expect_stream("index ld0", '{-1}, captured_ld0);
    expect_stream("index ld1", '{-1}, captured_ld1);
    expect_stream("index st", '{-1}, captured_st);
    expect_stream("index cf", '{-1}, captured_cf);

    // A configuration packet for an entry at or above PTR_DEPTH has no effect
    push_pointer(ptr_depth, 64, 0, 4096, 0, 0);
    push_pointer(31, 64, 0, 4096, 0, 0);
    wait_writes();
    core_queue.push_back(bundle_of(request(ptr_depth), request(31)));
    wait_core();
    expect_stream("index after configuration", '{-1}, captured_ld0);
    expect_stream("index after configuration ld1", '{-1}, captured_ld1);

    // Faulting requests still take their banks. An index above the depth
    // competes at address 0, so ld1 on row 1 of banks 0 to 3 replays.
    push_pointer(0, 64, 0, 4096, 0, 0);
    push_pointer(1, 0, 0, 4096, 0, 0);
    push_pointer(2, 200, 0, 4096, 1, 0);
    push_pointer(3, 5, 100, 4096, 1, 0);
    wait_writes();
    core_queue.push_back(bundle_of(request(31), request(0)));
    // Out of window ld0 at 5 (banks 0 to 4, row 0) against ld1 at 64
    core_queue.push_back(bundle_of(request(3), request(0)));
    // Faulting ld1 losing to ld0, and a store behind both
    core_queue.push_back(bundle_of(request(0), request(3), request(1), '0, random512()));
    // A faulting writer leaves its pointer alone, whatever ld1 asks
    core_queue.push_back(bundle_of(request(3, 2), request(3, 1, 64)));
    core_queue.push_back(bundle_of(request(2, 2), request(3, 0)));
    wait_core();
    expect_stream("competing faults ld0", '{-1, -1, 64, -1, 200}, captured_ld0);
    expect_stream("competing faults ld1", '{64, 64, -1, -1, -1}, captured_ld1);
    capture_on = 0;

    case_misaligned_store_window();
  endtask

  // Case misaligned_store_window. Pointer 0 holds the window 100 to 163 at
  // address 100. A store there would write words 12 to 15, samples 96 to 127,
  // and so reach 96 to 99 below the window. It must fault with no write and no
  // commit, though its mode would move the pointer. A coefficient read through
  // pointer 2 at 48 (window 32 to 95) must fault the same way. Aligned accesses
  // in the same windows then work and commit.
  task automatic case_misaligned_store_window();
    int errors_before = errors;
    bit [511:0] stored;
    bit [511:0] expected;
    for (int lane = 0; lane < 32; lane++) stored[16 * lane +: 16] = 16'(16'hA000 + lane);
    fill_units(3, 3);
    fill_units('h200, 3);
    push_pointer(0, 100, 100, 64, 32, 0);
    push_pointer(1, 96, 0, 16384, 0, 0);
    push_pointer(2, 48, 32, 64, 32, 0);
    wait_writes();
    captured_ld0.delete();
    captured_ld1.delete();
    captured_st.delete();
    captured_cf.delete();
    captured_ld0_vectors.delete();
    captured_ld1_vectors.delete();
    captured_cf_vectors.delete();
    capture_on = 1;
    capture_vectors = 1;

    // Misaligned store and coefficient read, each with a mode that commits
    core_queue.push_back(bundle_of('0, '0, request(0, 1, 32), '0, stored));
    core_queue.push_back(bundle_of(request(1), request(0)));
    core_queue.push_back(bundle_of('0, '0, '0, request(2, 1, 32)));
    core_queue.push_back(bundle_of(request(2)));
    wait_core();
    expect_stream("misaligned store", '{-1}, captured_st);
    expect_stream("misaligned coefficient read", '{-1}, captured_cf);
    expect_stream("after the misaligned accesses ld0", '{96, 48}, captured_ld0);
    expect_stream("after the misaligned store ld1", '{100}, captured_ld1);
    expect_vector("samples 96 to 127 after the misaligned store", coded_samples(96), captured_ld0_vectors);
    expect_vector("pointer 0 after the misaligned store", coded_samples(100), captured_ld1_vectors);
    expect_vector("pointer 2 after the misaligned coefficient read", coded_samples(48), captured_ld0_vectors);

    // Aligned controls: the store at 104 commits 128, the coefficient read at 32 commits 64
    push_pointer(0, 104, 100, 64, 32, 0);
    push_pointer(2, 32, 32, 64, 32, 0);
    wait_writes();
    core_queue.push_back(bundle_of('0, '0, request(0, 1, 24), '0, stored));
    core_queue.push_back(bundle_of(request(0)));
    core_queue.push_back(bundle_of(request(1)));
    core_queue.push_back(bundle_of('0, '0, '0, request(2, 1, 32)));
    core_queue.push_back(bundle_of(request(2)));
    wait_core();
    if (captured_st.size() != 0) fail("aligned store in the window faulted");
    expect_stream("aligned coefficient read", '{16'h8000 + 32}, captured_cf);
    expect_stream("after the aligned accesses ld0", '{int'(stored[16 * 24 +: 16]), 96, 64}, captured_ld0);
    expected = coded_samples(128);
    expected[127:0] = stored[511:384];
    expect_vector("pointer 0 after the aligned store", expected, captured_ld0_vectors);
    expected = coded_samples(96);
    expected[511:128] = stored[383:0];
    expect_vector("samples 96 to 127 after the aligned store", expected, captured_ld0_vectors);
    expect_vector("pointer 2 after the aligned coefficient read", coded_samples(64), captured_ld0_vectors);
    expect_vector("aligned coefficient read", coded_unit('h201), captured_cf_vectors);
    capture_vectors = 0;
    capture_on = 0;
    $display("case misaligned_store_window: store at 100 in the window 100 to 163 and coefficient read at 48 %s",
             errors == errors_before ? "faulted with no write and no commit, aligned controls passed" : "FAILED");
  endtask

  // DMA port: data, order, configuration, unmapped addresses, hand-off,
  // channel priority, starvation and response back-pressure

  task automatic wait_done_count(int count, int timeout = 2000);
    int start = cycle;
    while (writes_done < count) begin
      if (cycle - start > timeout) begin
        fail($sformatf("dma_wr_done count %0d, expected %0d", writes_done, count));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_accepts(int writes, int reads, int timeout = 2000);
    int start = cycle;
    while (writes_accepted < writes || reads_accepted < reads) begin
      if (cycle - start > timeout) begin
        fail("DMA requests not accepted in time");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic test_dma();
    bit [511:0] data;
    int done_count;
    int answered;

    // Writes and reads of every kind, with the response channel held at random
    rsp_ready_mode = 1;
    for (int i = 0; i < 40; i++) begin
      int unit = (random_below(4) == 0) ? 'h200 + random_below(256) : random_below(512);
      push_write(unit, random512());
      if (random_below(2) == 0) read_queue.push_back(unit);
      if (random_below(3) == 0) read_queue.push_back(random_below(768));
    end
    wait_writes();
    wait_reads();

    // Unmapped addresses: writes complete with no effect, reads return zeros
    push_write('h000, coded_unit('h000));
    push_write('h100, coded_unit('h100));
    push_write('h200, coded_unit('h200));
    push_write('h2FF, coded_unit('h2FF));
    push_write('h300, random512());
    push_write('h3FF, random512());
    push_write('h380, random512());
    wait_writes();
    read_queue.push_back('h000);
    read_queue.push_back('h100);
    read_queue.push_back('h200);
    read_queue.push_back('h2FF);
    read_queue.push_back('h300);
    read_queue.push_back('h3FF);
    read_queue.push_back('h3AB);
    wait_reads();
    rsp_ready_mode = 0;

    // Configuration packets with no effect still complete
    done_count = writes_done;
    push_write('h102, random512(), 1);
    push_write('h3FF, random512(), 1);
    push_write('h0FF, random512(), 1);
    wait_writes();
    if (writes_done != done_count + 3) fail("configuration packets without effect did not all complete");

    // Coefficient page: core address 160 reads physical row 5, then row 133
    push_write('h205, coded_unit('h205));
    push_write('h285, coded_unit('h285));
    push_pointer(12, 160, 0, 8192, 0, 0);
    wait_writes();
    capture_on = 1;
    core_queue.push_back(bundle_of('0, '0, '0, request(12)));
    wait_core();
    push_write('h100, 512'(1), 1);
    wait_writes();
    core_queue.push_back(bundle_of('0, '0, '0, request(12)));
    wait_core();
    push_write('h100, 512'(0), 1);
    wait_writes();
    core_queue.push_back(bundle_of('0, '0, '0, request(12)));
    wait_core();
    expect_stream("coefficient page", '{16'h8000 + 160, 16'h8000 + 133 * 32, 16'h8000 + 160}, captured_cf);

    // Hand-off: a write starved by loads on its banks completes only once they
    // stop, and the first load after its dma_wr_done sees the new data
    push_pointer(0, 384, 0, 16384, 0, 0);
    push_pointer(1, 320, 0, 16384, 0, 0);
    push_pointer(2, 416, 0, 16384, 0, 0);
    wait_writes();
    for (int i = 0; i < 160; i++) core_queue.push_back(bundle_of(request(0)));
    wait_cycles(10);
    done_count = writes_done;
    data = random512();
    push_write(10, data);
    wait_accepts(writes_accepted + 1, 0);
    while (core_queue.size() > 4) @(cycle_done);
    // The ECO guard forces the write through while the loads run
    if (!model.guard && writes_done != done_count) fail("DMA write completed while loads held its banks in every cycle");
    if (model.guard && writes_done != done_count + 1) fail("ECO revision: DMA write not forced through while loads held its banks");
    wait_done_count(done_count + 1);
    core_queue.push_back(bundle_of(request(1)));
    wait_core();
    captured_ld0.delete();

    // Write then read of one unit under load pressure: the read returns the
    // written data with either channel priority
    for (int priority_value = 1; priority_value >= 0; priority_value--) begin
      push_write('h101, 512'(priority_value), 1);
      wait_writes();
      for (int i = 0; i < 120; i++) core_queue.push_back(bundle_of(request(0)));
      wait_cycles(6);
      push_write(14, random512());
      wait_accepts(writes_accepted + 1, 0);
      read_queue.push_back(14);
      wait_accepts(0, reads_accepted + 1);
      answered = reads_answered;
      while (core_queue.size() > 4) @(cycle_done);
      if (!model.guard && reads_answered != answered) fail("DMA read answered while loads held its banks in every cycle");
      if (model.guard && reads_answered != answered + 1) fail("ECO revision: DMA read not forced through while loads held its banks");
      wait_core();
      wait_writes();
      wait_reads();
    end

    // Channel priority: a write and a read accepted together while both their
    // banks are loaded. The presented head is held until granted, so once the
    // read's banks are free it is answered only when the read channel is first.
    for (int priority_value = 0; priority_value <= 1; priority_value++) begin
      int written;
      push_write('h101, 512'(priority_value), 1);
      wait_writes();
      for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(0), request(2)));
      for (int i = 0; i < 60; i++) core_queue.push_back(bundle_of(request(0)));
      wait_cycles(6);
      written = writes_done;
      answered = reads_answered;
      push_write(16, random512());
      read_queue.push_back(19);
      while (core_queue.size() > 4) @(cycle_done);
      if (!model.guard) begin
        if (priority_value == 0 && reads_answered != answered) fail("read passed a presented write with the write channel first");
        if (priority_value == 1 && reads_answered == answered) fail("read not answered first with the read channel first");
        if (writes_done != written) fail("write completed while loads held its banks in every cycle");
      end else if (reads_answered != answered + 1 || writes_done != written + 1) begin
        fail("ECO revision: write and read not both forced through while loads held their banks");
      end
      wait_core();
      wait_writes();
      wait_reads();
    end
    push_write('h101, 512'(0), 1);
    wait_writes();

    // Starvation in the base revision: a coefficient read in every bundle holds a
    // coefficient write off, and the sample write and page swap behind it wait
    push_pointer(13, 0, 0, 256, 32, 7);
    wait_writes();
    for (int i = 0; i < 200; i++) core_queue.push_back(bundle_of('0, '0, '0, request(13, 3)));
    wait_cycles(6);
    done_count = writes_done;
    push_write('h240, coded_unit('h240));
    push_write(3, random512());
    push_write('h100, 512'(1), 1);
    while (core_queue.size() > 4) @(cycle_done);
    if (!model.guard && writes_done != done_count) fail("a write completed behind a coefficient write starved by coefficient reads");
    if (model.guard && writes_done != done_count + 3) fail("ECO revision: the writes behind a coefficient write did not complete while coefficient reads ran");
    wait_core();
    wait_writes();
    if (writes_done != done_count + 3) fail("starved writes did not all complete");
    push_pointer(14, 32 * (64 + 128), 0, 8192, 0, 0);
    wait_writes();
    captured_cf.delete();
    core_queue.push_back(bundle_of('0, '0, '0, request(14)));
    wait_core();
    expect_stream("coefficient write after starvation", '{16'h8000 + 64 * 32}, captured_cf);
    push_write('h100, 512'(0), 1);
    wait_writes();

    // Case read_behind_write. A read of unit 0 waits in the bridge on banks 0
    // to 3, which loads hold in every cycle, and a write to unit 0 is accepted
    // meanwhile, so the DMA side would no longer present the read. Once the
    // loads stop the read must be answered, with the old data since it was
    // accepted first, and the write must complete. A load then reads the new
    // data.
    push_write(0, coded_unit(0));
    push_pointer(0, 0, 0, 16384, 0, 0);
    wait_writes();
    for (int priority_value = 0; priority_value <= 1; priority_value++) begin
      bit [511:0] old_data = coded_unit(0);
      bit [511:0] new_data = random512();
      int written;
      string outcome;
      push_write('h101, 512'(priority_value), 1);
      wait_writes();
      for (int i = 0; i < 100; i++) core_queue.push_back(bundle_of(request(0)));
      wait_cycles(6);
      answered = reads_answered;
      written = writes_done;
      read_queue.push_back(0);
      wait_accepts(0, reads_accepted + 1);
      // The ECO guard grants the read in the ninth cycle of its wait, so the
      // write comes sooner there, while the read still waits
      wait_cycles(model.guard ? 2 : 8);
      push_write(0, new_data);
      wait_accepts(writes_accepted + 1, 0);
      while (core_queue.size() > 4) @(cycle_done);
      if (!model.guard && reads_answered != answered) fail("read_behind_write: read answered while loads held its banks");
      if (!model.guard && writes_done != written) fail("read_behind_write: write completed while loads held its banks");
      if (model.guard && (reads_answered != answered + 1 || writes_done != written + 1)) begin
        fail("read_behind_write: ECO revision, read and write not forced through while loads held their banks");
      end
      wait_core();
      wait_reads();
      wait_writes();
      if (reads_answered != answered + 1 || writes_done != written + 1) begin
        fail("read_behind_write: read or write did not complete after the loads stopped");
      end
      outcome = "other";
      if (last_response_data == old_data) outcome = "old";
      if (last_response_data == new_data) outcome = "new";
      $display("case read_behind_write, channel priority %0d: read answered with the %s data, write complete",
               priority_value, outcome);
      core_queue.push_back(bundle_of(request(0)));
      wait_core();
      push_write(0, old_data);
      wait_writes();
    end
    push_write('h101, 512'(0), 1);
    wait_writes();

    // Response back-pressure: data holds while dma_rsp_ready is low
    rsp_ready_mode = 2;
    for (int i = 0; i < 8; i++) read_queue.push_back(2 * i + 1);
    wait_cycles(120);
    if (dma_rsp_valid !== 1'b1) fail("no response waiting under back-pressure");
    rsp_ready_mode = 0;
    wait_reads();
    capture_on = 0;

    case_dma_write_after_read();
  endtask

  // Case dma_write_after_read. A read of unit X is accepted and waits, and then
  // a write to X is accepted. The read must return the data from before the
  // write, whatever the channel priority, in each of these ways of waiting:
  // (a) for room in the response buffer, which the router keeps full;
  // (b) queued behind an earlier read, or write, of unit Y that the bridge
  // serves while loads hold Y's banks; (c) in the bridge, held off by loads on
  // X's banks. (d) A read and a write of X on the same edge count the write as
  // first, so the read returns the new data.
  localparam int UNIT_X = 61;
  localparam int UNIT_Y = 60;

  task automatic case_dma_write_after_read();
    int errors_before = errors;
    push_pointer(4, 32 * UNIT_Y, 0, 16384, 0, 0);
    push_pointer(5, 32 * UNIT_X, 0, 16384, 0, 0);
    wait_writes();
    for (int priority_value = 0; priority_value <= 1; priority_value++) begin
      push_write('h101, 512'(priority_value), 1);
      wait_writes();
      write_after_read("a", priority_value);
      write_after_read("b read", priority_value);
      write_after_read("b write", priority_value);
      write_after_read("c", priority_value);
      write_after_read("d", priority_value);
    end
    push_write('h101, 512'(0), 1);
    wait_writes();
    $display("case dma_write_after_read: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  task automatic write_after_read(string variant, int priority_value);
    bit [511:0] old_data = coded_unit(UNIT_X);
    bit [511:0] new_data = random512();
    int answered;
    int written;
    string outcome;
    string expected;
    push_write(UNIT_X, old_data);
    push_write(UNIT_Y, coded_unit(UNIT_Y));
    wait_writes();
    answered = reads_answered;
    expected = variant == "d" ? "new" : "old";

    case (variant)
      "a": begin
        // Two responses fill the buffer while dma_rsp_ready is held low
        rsp_ready_mode = 2;
        read_queue.push_back(UNIT_Y);
        read_queue.push_back(UNIT_Y - 2);
        wait_accepts(0, reads_accepted + 2);
        wait_cycles(30);
        read_queue.push_back(UNIT_X);
        wait_accepts(0, reads_accepted + 1);
        written = writes_done;
        push_write(UNIT_X, new_data);
        wait_accepts(writes_accepted + 1, 0);
        wait_cycles(40);
        if (reads_answered != answered) fail("dma_write_after_read (a): response taken while dma_rsp_ready was low");
        if (writes_done != written) fail("dma_write_after_read (a): write completed before the earlier read of its unit was served");
        rsp_ready_mode = 0;
      end
      "b read", "b write": begin
        for (int i = 0; i < 60; i++) core_queue.push_back(bundle_of(request(4)));
        wait_cycles(6);
        if (variant == "b read") begin
          read_queue.push_back(UNIT_Y);
          wait_accepts(0, reads_accepted + 1);
        end else begin
          push_write(UNIT_Y, random512());
          wait_accepts(writes_accepted + 1, 0);
        end
        wait_cycles(6);
        read_queue.push_back(UNIT_X);
        wait_accepts(0, reads_accepted + 1);
        push_write(UNIT_X, new_data);
        wait_accepts(writes_accepted + 1, 0);
        while (core_queue.size() > 4) @(cycle_done);
        if (!model.guard && reads_answered != answered) fail($sformatf("dma_write_after_read (%s): read answered while loads held unit Y", variant));
        if (model.guard && reads_answered != answered + (variant == "b read" ? 2 : 1)) begin
          fail($sformatf("dma_write_after_read (%s): ECO revision, reads not answered while loads held unit Y", variant));
        end
      end
      "c": begin
        for (int i = 0; i < 60; i++) core_queue.push_back(bundle_of(request(5)));
        wait_cycles(6);
        read_queue.push_back(UNIT_X);
        wait_accepts(0, reads_accepted + 1);
        wait_cycles(model.guard ? 2 : 8);
        push_write(UNIT_X, new_data);
        wait_accepts(writes_accepted + 1, 0);
        while (core_queue.size() > 4) @(cycle_done);
        if (!model.guard && reads_answered != answered) fail("dma_write_after_read (c): read answered while loads held its banks");
        if (model.guard && reads_answered != answered + 1) fail("dma_write_after_read (c): ECO revision, read not forced through while loads held its banks");
      end
      default: begin
        for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(5)));
        wait_cycles(6);
        push_write(UNIT_X, new_data);
        read_queue.push_back(UNIT_X);
        wait_accepts(writes_accepted + 1, reads_accepted + 1);
        if (last_read_accept_cycle != last_write_accept_cycle) fail("dma_write_after_read (d): read and write not accepted on one edge");
      end
    endcase
    wait_core();
    wait_reads();
    wait_writes();
    outcome = "other";
    if (last_response_data == old_data) outcome = "old";
    if (last_response_data == new_data) outcome = "new";
    $display("case dma_write_after_read (%s), channel priority %0d: read answered with the %s data, %s expected",
             variant, priority_value, outcome, expected);

    // The write has completed, so a later read returns its data
    read_queue.push_back(UNIT_X);
    wait_reads();
    if (last_response_data != new_data) fail($sformatf("dma_write_after_read (%s): read after the write's completion returned old data", variant));
  endtask

  // Same address and same pointer cases

  task automatic test_hazards();
    bit [511:0] data;
    fill_units(0, 128);
    fill_units('h200, 4);
    push_pointer(0, 320, 0, 4096, 0, 0);
    push_pointer(1, 320, 0, 4096, 0, 0);
    push_pointer(2, 323, 0, 4096, 0, 0);
    push_pointer(3, 330, 0, 4096, 0, 0);
    push_pointer(4, 360, 0, 4096, 0, 0);
    push_pointer(5, 386, 0, 4096, 0, 0);
    push_pointer(6, 448, 0, 4096, 0, 0);
    push_pointer(7, 450, 0, 4096, 0, 0);
    wait_writes();
    capture_on = 1;

    // Two loads on one row share the read, also across the bank 7 to 0 turn
    core_queue.push_back(bundle_of(request(0), request(1)));
    core_queue.push_back(bundle_of(request(2), request(3)));
    core_queue.push_back(bundle_of(request(4), request(5)));
    core_queue.push_back(bundle_of(request(2), request(2)));
    wait_core();
    expect_stream("shared reads ld0", '{320, 323, 360, 323}, captured_ld0);
    expect_stream("shared reads ld1", '{320, 330, 386, 323}, captured_ld1);

    // A load and the store of one bundle on one bank: the load reads the old
    // data, the next bundle's load the stored data
    data = random512();
    core_queue.push_back(bundle_of(request(7), '0, request(6), '0, data));
    core_queue.push_back(bundle_of(request(7)));
    wait_core();
    expect_stream("load against store", '{450, int'(data[47:32])}, captured_ld0);

    // Writer rule
    push_pointer(8, 1024, 0, 4096, 64, 0);
    push_pointer(9, 1152, 0, 4096, 64, 0);
    push_pointer(10, 1280, 0, 4096, 64, 0);
    push_pointer(11, 1344, 0, 4096, 64, 0);
    push_pointer(13, 0, 0, 4096, 32, 0);
    wait_writes();
    // A writer in mode 0 leaves the pointer alone
    core_queue.push_back(bundle_of(request(8, 0), request(8, 2)));
    core_queue.push_back(bundle_of(request(8, 0)));
    // A predicated-off ld0 is no writer, so ld1 commits
    core_queue.push_back(bundle_of(request(8, 2, 0, 0), request(8, 1, 64)));
    core_queue.push_back(bundle_of(request(8, 0)));
    wait_core();
    expect_stream("writer in mode 0 and predicated off", '{1024, 1024, 1088}, captured_ld0);
    expect_stream("writer ld1", '{1024, 1024}, captured_ld1);

    // ld0 and the store on pointer 9 collide: ld0 commits at its grant, the
    // store replays from the latched value and commits nothing
    data = random512();
    core_queue.push_back(bundle_of(request(9, 2), '0, request(9, 1, 640), '0, data));
    core_queue.push_back(bundle_of(request(9, 0), request(0, 0)));
    push_pointer(12, 1152, 0, 4096, 0, 0);
    wait_core();
    wait_writes();
    core_queue.push_back(bundle_of(request(12)));
    wait_core();
    expect_stream("writer across a replay", '{1152, 1216, int'(data[15:0])}, captured_ld0);
    captured_ld1.delete();

    // The writer itself replays: ld1 on pointer 10 loses to ld0 and commits one
    // cycle later, the store on pointer 10 two cycles later without a commit
    core_queue.push_back(bundle_of(request(11), request(10, 2), request(10, 1, 320), request(13, 2), random512()));
    core_queue.push_back(bundle_of(request(10, 0), '0, '0, request(13, 0)));
    wait_core();
    expect_stream("replayed writer ld0", '{1344, 1344}, captured_ld0);
    expect_stream("replayed writer ld1", '{1280}, captured_ld1);
    expect_stream("coefficient writer", '{16'h8000 + 0, 16'h8000 + 32}, captured_cf);
    // A load and a coefficient read on one pointer: the load is the writer
    core_queue.push_back(bundle_of(request(13, 0), '0, '0, request(13, 2)));
    core_queue.push_back(bundle_of('0, '0, '0, request(13, 0)));
    wait_core();
    captured_ld0.delete();
    expect_stream("coefficient not writer", '{16'h8000 + 32, 16'h8000 + 32}, captured_cf);
    capture_on = 0;

    // The other pairs on one pointer: the higher-ranked request is the writer
    // and the lower one, granted later or in mode 2, never commits
    push_pointer(10, 1408, 0, 4096, 64, 0);
    push_pointer(13, 0, 0, 4096, 32, 0);
    wait_writes();
    capture_on = 1;
    core_queue.push_back(bundle_of('0, request(10, 0), request(10, 2), '0, coded_unit(44)));
    core_queue.push_back(bundle_of('0, request(13, 0), '0, request(13, 2)));
    core_queue.push_back(bundle_of('0, '0, request(13, 0), request(13, 1, 64), coded_unit(0)));
    core_queue.push_back(bundle_of(request(10), '0, '0, request(13)));
    wait_core();
    expect_stream("pairs ld0", '{1408}, captured_ld0);
    expect_stream("pairs ld1", '{1408, 0}, captured_ld1);
    expect_stream("pairs cf", '{16'h8000, 16'h8000, 16'h8000}, captured_cf);
    capture_on = 0;

    // A configuration write of pointer 14 against a two-round replay on it, with
    // the packet's arrival swept over the replay
    push_pointer(15, 1600, 0, 4096, 0, 0);
    wait_writes();
    for (int offset = 0; offset < 14; offset++) begin
      push_pointer(14, 1536, 0, 8192, 64, 0);
      wait_writes();
      push_pointer(14, 2048 + 64 * offset, 0, 8192, 64, 0);
      for (int i = 0; i < offset; i++) core_queue.push_back(bundle_of(request(0), request(1)));
      core_queue.push_back(bundle_of(request(14, 2), request(15), request(14, 1, 128), '0, random512()));
      for (int i = 0; i < 3; i++) core_queue.push_back(bundle_of(request(14, 2)));
      wait_core();
      wait_writes();
    end

    // DMA and core on one bank and one unit: ordered by grant, either outcome
    push_pointer(6, 1280, 0, 4096, 0, 0);
    push_pointer(7, 1344, 0, 4096, 0, 0);
    wait_writes();
    rsp_ready_mode = 1;
    for (int i = 0; i < 30; i++) begin
      core_queue.push_back(bundle_of('0, '0, request(6), '0, random512()));
      core_queue.push_back(bundle_of(request(6)));
      core_queue.push_back(bundle_of('0, '0, request(7), '0, random512()));
      if (i % 3 == 0) push_write(40, random512());
      if (i % 4 == 0) read_queue.push_back(42);
      if (i % 5 == 0) read_queue.push_back(40);
    end
    wait_core();
    wait_writes();
    wait_reads();
    read_queue.push_back(40);
    read_queue.push_back(42);
    core_queue.push_back(bundle_of(request(6), request(7)));
    wait_core();
    wait_reads();
    rsp_ready_mode = 0;
  endtask

  // Core reset alone with a DMA read and write in flight at every cycle offset

  task automatic test_core_reset();
    fill_units(0, 64);
    fill_units('h200, 4);
    wait_writes();

    // Every entry clears: windows that hold address 0 before the reset fault after it
    for (int p = 0; p < ptr_depth; p++) push_pointer(p, 32 * p, 0, 16384, 32, 255);
    wait_writes();
    for (int p = 0; p < ptr_depth; p++) core_queue.push_back(bundle_of(request(p, 3), request(p, 3), '0, request(p, 3)));
    wait_core();
    core_reset(10);
    capture_on = 1;
    for (int p = 0; p < ptr_depth; p++) core_queue.push_back(bundle_of(request(p), '0, request(p), request(p)));
    wait_core();
    capture_on = 0;
    foreach (captured_ld0[i]) if (captured_ld0[i] != -1) fail($sformatf("ld0 after reset returned data on entry %0d", i));
    if (captured_ld0.size() != ptr_depth || captured_st.size() != ptr_depth || captured_cf.size() != ptr_depth) begin
      fail("an access after reset did not fault");
    end
    captured_ld0.delete();
    captured_st.delete();
    captured_cf.delete();

    for (int offset = 0; offset < 16; offset++) begin
      int row = offset % 16;
      push_pointer(0, 32, 32, 2016, 64, 15);
      push_pointer(1, 0, 0, 128, 32, 3);
      wait_writes();
      for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(0, 3), request(0, 3), '0, request(1, 3)));
      wait_cycles(3);
      push_write(2 * row, random512());
      read_queue.push_back(2 * ((row + 8) % 16));
      wait_accepts(writes_accepted + 1, reads_accepted + 1);
      wait_cycles(offset);

      // Reset in mid-traffic, of 10, 1 or 3 cycles; the core drops its bundles,
      // DMA keeps presenting
      core_queue.delete();
      port_from_queue = 0;
      port_bundle = '0;
      core_reset_request = (offset % 4 == 1) ? 1 : (offset % 4 == 2) ? 3 : 10;
      push_write(2 * ((row + 4) % 16), random512());
      read_queue.push_back(2 * ((row + 12) % 16));
      // The first bundle after the reset is taken and faults on the cleared
      // pointers; its returns are the last of the run so far
      wait_cycles(2);
      captured_ld0.delete();
      captured_cf.delete();
      capture_on = 1;
      core_queue.push_back(bundle_of(request(0), '0, '0, request(1)));
      wait_core();
      wait_cycles(4);
      capture_on = 0;
      if (captured_ld0.size() == 0 || captured_ld0[$] != -1) fail("first ld0 after reset did not fault");
      if (captured_cf.size() == 0 || captured_cf[$] != -1) fail("first coefficient read after reset did not fault");
      captured_ld0.delete();
      captured_cf.delete();
      wait_writes();
      wait_reads();

      // Every write landed: load the units written before and during the reset
      push_pointer(2, 64 * row, 0, 16384, 0, 0);
      push_pointer(3, 64 * ((row + 4) % 16), 0, 16384, 0, 0);
      wait_writes();
      core_queue.push_back(bundle_of(request(2), request(3)));
      wait_core();
    end

    case_reset_release_core();
  endtask

  // The DMA readies of every DMA cycle that starts in core cycles first to
  // last, against the cycles in which they must be low. Returns the first
  // DMA cycle from the given one on in which they were high, or -1.
  task automatic watch_readies(string what, int first, int last, int low_from, int high_from, int accept_from,
                               output int first_high);
    first_high = -1;
    while (cycle <= last) begin
      @(cycle_done);
      if (last_dma_cycle == cycle - 1 && last_dma_cycle >= first) begin
        bit expected_high = last_dma_cycle < low_from || last_dma_cycle >= high_from;
        if (last_dma_wr_ready != expected_high || last_dma_rd_ready != expected_high) begin
          fail($sformatf("%s: DMA readies %b%b in the DMA cycle from core cycle %0d, expected %b", what,
                         last_dma_wr_ready, last_dma_rd_ready, last_dma_cycle - first, expected_high));
        end
        if (first_high < 0 && last_dma_cycle >= accept_from && last_dma_wr_ready) first_high = last_dma_cycle;
      end
    end
  endtask

  // First DMA cycle that starts at or after a core cycle
  function automatic int dma_cycle_from(int core_cycle_index);
    return core_cycle_index + ((core_cycle_index - last_dma_cycle) & 1);
  endfunction

  // Case reset_release, core side. One-cycle core resets sampled at either
  // phase of clk_dma, edge e. A bundle is presented through the reset, and a
  // DMA write and read either through it or from the first DMA cycle with the
  // readies low. core_stall must be high from e up to h+3 and the bundle taken
  // in the cycle from h+3. The readies must be low from the first clk_dma edge
  // after e until the first one at or after h+3, and the write and the read are
  // accepted at the first edge that they allow. The bundle faults on the
  // cleared pointers, the write completes and reads back, and the read returns
  // its unit.
  task automatic case_reset_release_core();
    int errors_before = errors;
    for (int round = 0; round < 4; round++) begin
      int phase = round % 2;
      bit through = round < 2;
      bit [511:0] data = random512();
      int unit_written = 2 * round + 40;
      int unit_read = 2 * round + 41;
      int drive_cycle;
      int edge_e;
      int edge_h;
      int low_from;
      int high_from;
      int push_cycle;
      int first_high;
      string presented;
      string accepted;
      wait_core();
      wait_writes();
      wait_reads();
      while (((cycle - last_dma_cycle) & 1) != phase) @(cycle_done);
      drive_cycle = cycle;
      edge_e = drive_cycle + 1;
      edge_h = drive_cycle + 2;
      low_from = dma_cycle_from(edge_e + 1);
      high_from = dma_cycle_from(edge_h + 3);
      core_reset_request = 1;
      @(cycle_done);
      captured_ld0.delete();
      captured_ld1.delete();
      captured_st.delete();
      captured_cf.delete();
      capture_on = 1;
      core_queue.push_back(bundle_of(request(0), request(1), request(3), request(2), random512()));
      if (!through) begin
        while (cycle <= low_from) @(cycle_done);
      end
      push_cycle = cycle;
      push_write(unit_written, data);
      read_queue.push_back(unit_read);
      watch_readies("reset_release core", drive_cycle, edge_h + 12, low_from, high_from, dma_cycle_from(push_cycle), first_high);
      if (last_write_accept_cycle != first_high || last_read_accept_cycle != first_high) begin
        fail($sformatf("reset_release core: write and read accepted from core cycles %0d and %0d, first DMA cycle with ready high %0d",
                       last_write_accept_cycle - drive_cycle, last_read_accept_cycle - drive_cycle, first_high - drive_cycle));
      end
      wait_core();
      capture_on = 0;
      if (last_taken_cycle != edge_h + 3) fail($sformatf("reset_release core: bundle taken in the cycle from h+%0d", last_taken_cycle - edge_h));
      if (core_exit_cycles != 3) fail($sformatf("reset_release core: core_stall low from h+%0d", core_exit_cycles));
      expect_stream("reset_release core ld0", '{-1}, captured_ld0);
      expect_stream("reset_release core ld1", '{-1}, captured_ld1);
      expect_stream("reset_release core st", '{-1}, captured_st);
      expect_stream("reset_release core cf", '{-1}, captured_cf);
      wait_writes();
      wait_reads();
      read_queue.push_back(unit_written);
      wait_reads();
      if (last_response_data != data) fail("reset_release core: the write accepted after the reset did not read back");
      presented = through ? "through the reset" : "once the readies were low";
      if (first_high < low_from) accepted = "at the first clk_dma edge after e, and kept";
      else accepted = $sformatf("in the DMA cycle from h+%0d", first_high - edge_h);
      $display("case reset_release, core reset at clk_dma phase %0d, DMA requests presented %s: accepted %s, bundle taken at h+%0d",
               phase, presented, accepted, last_taken_cycle - edge_h);
    end
    $display("case reset_release, core side: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  // DMA reset alone: a read in the pipeline, a starved read, a write and a
  // configuration packet in flight, then a read in the first cycle after reset

  task automatic test_dma_reset();
    fill_units(0, 64);
    fill_units('h200, 8);
    push_pointer(0, 640, 0, 4096, 0, 0);
    push_pointer(2, 0, 0, 256, 32, 7);
    push_pointer(3, 1024, 0, 4096, 0, 0);
    wait_writes();
    rsp_ready_mode = 0;
    for (int round = 0; round < 40; round++) begin
      int offset = round % 12;
      int reset_cycles = 1 + (round / 12) % 3;
      int unit = 2 * (round % 8) + 17;
      // Loads on banks 0 to 3 and coefficient reads keep running throughout
      for (int i = 0; i < 50; i++) core_queue.push_back(bundle_of(request(0), '0, '0, request(2, 3)));
      wait_cycles(4);
      if (round >= 36) begin
        // A configuration packet, on either side of the crossing
        push_pointer(3, 1088 + 64 * round, 0, 4096, 0, 0);
        wait_accepts(writes_accepted + 1, 0);
        wait_cycles(2 * (round - 36));
      end else if (offset < 10) begin
        // A read on free banks, caught at each point of its way, and a write behind it
        read_queue.push_back(unit);
        push_write(unit + 2, random512());
        wait_accepts(0, reads_accepted + 1);
        wait_cycles(offset);
      end else begin
        // A read and a write starved on the loaded banks
        read_queue.push_back(22);
        push_write(24, random512());
        wait_cycles(30);
      end
      dma_reset_request = reset_cycles;
      // Presented during the reset, accepted at the first cycle with ready high
      read_queue.push_back(unit + 4);
      wait_cycles(2 * reset_cycles + 2);
      wait_reads();
      wait_writes();
      core_queue.push_back(bundle_of(request(3)));
      wait_core();
    end

    // Case config_over_dma_reset. A packet for pointer 5 waits on the core side
    // behind bundles that replay twice (ld0, ld1 and the store on three rows of
    // banks 0 to 3), and the DMA reset comes. A second packet and a write are
    // presented during the reset and taken at the first edges with the readies
    // high. The older packet must take effect first, then the second one, then
    // the write. ld0 reads through pointer 5 and ld1 through pointer 6 in every
    // bundle, so the loads show which packet is in effect in each cycle. The
    // second packet is for pointer 5 in even rounds and pointer 6 in odd ones.
    begin
      int held = 0;
      push_pointer(9, 32 * 83, 0, 16384, 0, 0);
      for (int round = 0; round < 12; round++) begin
        int second = (round % 2 == 0) ? 5 : 6;
        push_pointer(5, 640, 0, 4096, 0, 0);
        push_pointer(6, 1280, 0, 4096, 0, 0);
        push_pointer(8, 1920, 0, 4096, 0, 0);
        wait_writes();
        for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(5), request(6), request(8), '0, random512()));
        wait_cycles(7);
        push_pointer(5, 704, 0, 4096, 0, 0);
        wait_accepts(writes_accepted + 1, 0);
        wait_cycles(round);
        dma_reset_request = 1;
        wait_cycles(2);
        push_pointer(second, second == 5 ? 768 : 1344, 0, 4096, 0, 0);
        push_write(83, random512());
        if (config_held_at_dma_reset) held++;
        wait_writes();
        wait_core();
        core_queue.push_back(bundle_of(request(9)));
        wait_core();
      end
      $display("case config_over_dma_reset: the older packet was held on the core side at the DMA reset in %0d of 12 rounds", held);
      if (held == 0) fail("config_over_dma_reset: no round held the packet on the core side at the DMA reset");
    end

    case_reset_release_dma();
    case_dma_done_after_reset();
  endtask

  // Case reset_release, DMA side. A one-cycle DMA reset, edge e, with a write
  // and a read presented through it, while the core presents a bundle in every
  // cycle. The readies must be low from e until h+2 and the write and the read
  // accepted at the edge that ends the DMA cycle from h+2. The core runs on, so
  // every bundle, also the first one after the reset, returns its data, the
  // write completes and reads back, and the read returns its unit.
  task automatic case_reset_release_dma();
    int errors_before = errors;
    bit [511:0] data = random512();
    int drive_cycle;
    int edge_e;
    int edge_h;
    int first_high;
    int bundles;
    push_write(4, coded_unit(4));
    push_write(5, coded_unit(5));
    push_write('h204, coded_unit('h204));
    push_pointer(12, 128, 0, 16384, 0, 0);
    push_pointer(13, 160, 0, 16384, 0, 0);
    push_pointer(14, 128, 0, 8192, 0, 0);
    wait_writes();
    wait_reads();
    wait_core();
    while (((cycle - last_dma_cycle) & 1) != 0) @(cycle_done);
    drive_cycle = cycle;
    edge_e = drive_cycle + 2;
    edge_h = drive_cycle + 4;
    dma_reset_request = 1;
    for (int i = 0; i < 16; i++) core_queue.push_back(bundle_of(request(12), request(13), '0, request(14)));
    captured_ld0_vectors.delete();
    captured_ld1_vectors.delete();
    captured_cf_vectors.delete();
    capture_vectors = 1;
    @(cycle_done);
    if (dma_reset_edge_cycle != drive_cycle) fail("reset_release DMA: reset not driven in the planned DMA cycle");
    push_write(7, data);
    read_queue.push_back(6);
    watch_readies("reset_release DMA", drive_cycle, edge_h + 12, edge_e, edge_h + 4, drive_cycle, first_high);
    if (last_write_accept_cycle != edge_h + 4 || last_read_accept_cycle != edge_h + 4) begin
      fail($sformatf("reset_release DMA: write and read accepted from core cycles %0d and %0d after h, expected 4",
                     last_write_accept_cycle - edge_h, last_read_accept_cycle - edge_h));
    end
    wait_core();
    capture_vectors = 0;
    bundles = captured_ld0_vectors.size();
    if (bundles != 16 || captured_ld1_vectors.size() != 16 || captured_cf_vectors.size() != 16) begin
      fail($sformatf("reset_release DMA: %0d, %0d and %0d returns of 16 bundles", bundles, captured_ld1_vectors.size(),
                     captured_cf_vectors.size()));
    end
    for (int i = 0; i < bundles; i++) begin
      expect_vector("reset_release DMA ld0", coded_unit(4), captured_ld0_vectors);
      expect_vector("reset_release DMA ld1", coded_unit(5), captured_ld1_vectors);
      expect_vector("reset_release DMA cf", coded_unit('h204), captured_cf_vectors);
    end
    wait_writes();
    wait_reads();
    read_queue.push_back(7);
    wait_reads();
    if (last_response_data != data) fail("reset_release DMA: the write accepted after the reset did not read back");
    $display("case reset_release, DMA side: write and read accepted at the edge that ends the DMA cycle from h+%0d, %s",
             (last_write_accept_cycle - edge_h) / 2, errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case dma_done_after_reset. Write W0 to unit 44 waits in the bridge while
  // loads hold banks 0 to 3, and it is granted in the AG cycle g of the first
  // of three empty bundles after them. The DMA reset is sampled at core edge
  // g+k, k from -5 to 4, for 1 to 3 DMA cycles, so W0 is dropped, granted,
  // landed or completed as the reset comes. W1 to the same unit with new data
  // is presented from the reset on and accepted at the first edge with ready
  // high, and loads on unit 44 hold it off. After the reset exactly one
  // dma_wr_done may come, and only once W1 has landed: a load of the unit
  // presented in the next cycle must return W1's data.
  localparam int UNIT_HELD = 44;

  task automatic case_dma_done_after_reset();
    int errors_before = errors;
    // In the ECO revision W0 must still wait, fewer than nine cycles, at the gap
    int hold_before = model.guard ? 12 : 30;
    int gap = 3;
    int hold_after = 40;
    int rounds = 0;
    push_pointer(10, 32 * UNIT_HELD, 0, 16384, 0, 0);
    wait_writes();
    wait_reads();
    wait_core();
    for (int length = 1; length <= 3; length++) begin
      for (int offset = -5; offset <= 4; offset++) begin
        bit [511:0] first_data = random512();
        bit [511:0] second_data = random512();
        int start;
        int reset_cycle;
        int taken_before = bundles_taken;
        string sign = offset < 0 ? "-" : "+";
        string round_name = $sformatf("dma_done_after_reset (reset at g%s%0d, %0d DMA cycles)", sign, offset < 0 ? -offset : offset, length);

        // The DMA cycle that drives the reset starts in core cycle g+k-2
        while (((cycle + hold_before + offset - 1 - last_dma_cycle) & 1) != 0) @(cycle_done);
        start = cycle;
        reset_cycle = start + hold_before + offset - 1;
        for (int i = 0; i < hold_before; i++) core_queue.push_back(bundle_of(request(10)));
        for (int i = 0; i < gap; i++) core_queue.push_back(empty_bundle());
        for (int i = 0; i < hold_after; i++) core_queue.push_back(bundle_of(request(10)));
        wait_cycles(4);
        push_write(UNIT_HELD, first_data);
        while (cycle < reset_cycle) @(cycle_done);
        dma_reset_request = length;
        @(cycle_done);
        if (dma_reset_edge_cycle != reset_cycle) fail($sformatf("%s: reset not driven in the planned DMA cycle", round_name));
        push_write(UNIT_HELD, second_data);

        // No completion while the loads hold W1 off
        while (core_queue.size() > 4) @(cycle_done);
        if (!model.guard && writes_done != 0) fail($sformatf("%s: dma_wr_done while loads held the write accepted after the reset", round_name));

        // The stream ran without a stall, so g is where it was planned
        while (bundles_taken < taken_before + hold_before + gap + hold_after) @(cycle_done);
        // The ECO guard forces W1 through the loads after the gap, at one stall
        if (last_taken_cycle != start + hold_before + gap + hold_after - 1 + (model.guard ? 1 : 0)) begin
          fail($sformatf("%s: the core stalled %0d cycles", round_name, last_taken_cycle - (start + hold_before + gap + hold_after - 1)));
        end
        wait_done_count(1);

        // The router hands the unit to the core in the cycle after dma_wr_done
        captured_ld0_vectors.delete();
        capture_vectors = 1;
        core_queue.push_back(bundle_of(request(10)));
        wait_core();
        capture_vectors = 0;
        // In the ECO revision W1 is forced through while the loads still run,
        // so the load waits behind them
        if (!model.guard && last_taken_cycle != last_done_cycle + 1) fail($sformatf("%s: the load after dma_wr_done was not taken at once", round_name));
        if (captured_ld0_vectors.size() == 0 || captured_ld0_vectors[$] !== second_data) begin
          fail($sformatf("%s: load after dma_wr_done did not return the new data", round_name));
        end
        captured_ld0_vectors.delete();
        wait_writes();
        wait_cycles(20);
        if (writes_done != 1) fail($sformatf("%s: %0d dma_wr_done pulses after the reset", round_name, writes_done));
        rounds++;
      end
    end
    $display("case dma_done_after_reset: %0d rounds, DMA reset of 1 to 3 DMA cycles sampled from 5 core edges before W0's grant to 4 after, %s",
             rounds, errors == errors_before ? "one dma_wr_done after each reset, after W1 landed" : "FAILED");
  endtask


  // DMA starvation guard. The same stimulus runs in both revisions: in the
  // base revision DMA is held off while the core needs its banks, in the ECO
  // revision a request presented from cycle p and not granted in p to p+7 is
  // granted in p+8, a cycle that AG gives to DMA alone with core_stall high.
  // Most requests here are accepted while the DMA side holds no other, so p
  // is the cycle after the acceptance edge and the model places each grant.

  function automatic string cycle_list(int cycles[$], int origin);
    string text = "";
    foreach (cycles[i]) text = {text, $sformatf(" %0d", cycles[i] - origin)};
    return text == "" ? " none" : text;
  endfunction

  // Stalls seen against those expected, as offsets from p
  function automatic void expect_stalls(string what, int p, int expected[$]);
    bit same = stall_seen.size() == expected.size();
    if (same) foreach (expected[i]) if (stall_seen[i] != p + expected[i]) same = 0;
    if (!same) fail($sformatf("%s: core_stall high in p+%s, expected in p+%s", what, cycle_list(stall_seen, p),
                              cycle_list(expected, 0)));
  endfunction

  // Accepts one DMA request with the DMA side idle and returns its p
  task automatic present_alone(int addr, bit write, bit [511:0] data, output int p);
    if (!model.dma_side_idle()) fail("guard: DMA side not idle before a request");
    if (write) begin
      push_write(addr, data);
      wait_accepts(writes_accepted + 1, 0);
      p = last_write_accept_cycle + 3;
    end else begin
      read_queue.push_back(addr);
      wait_accepts(0, reads_accepted + 1);
      p = last_read_accept_cycle + 3;
    end
    if (model.dma_present_cycle != p) fail($sformatf("guard: request 0x%03x not presented at a known cycle", addr));
  endtask

  task automatic start_watch();
    stall_seen.delete();
    ld0_seen.delete();
    cf_seen.delete();
    watching = 1;
  endtask

  task automatic test_guard();
    fill_units(0, 32);
    fill_units('h200, 144);
    wait_writes();
    case_guard_loads();
    case_guard_coefficients();
    case_guard_clear();
    case_guard_core_reset();
    case_guard_dma_reset();
    case_guard_store_and_loads();
    case_guard_config();
    $display("guard: %0d forced DMA grants placed by the model, %0d found from the outputs", forces_placed, forces_learned);
  endtask

  // Case guard_loads. ld0 reads unit 10 or 12 (sample banks 0 to 3) in every
  // cycle by modulo wrap, and a write to unit 10 comes. ECO: core_stall is
  // high in p+8 alone, the bundle that would have entered AG then waits in IN
  // and returns in p+13 after a gap in p+12, its pointer update is committed
  // once, and it and every later load of unit 10 return the new data. Base:
  // no stall and no dma_wr_done while the loads run.
  task automatic case_guard_loads();
    int errors_before = errors;
    bit [511:0] fresh = random512();
    int p;
    int done_before;
    push_pointer(0, 320, 320, 128, 64, 1);
    wait_writes();
    start_watch();
    for (int i = 0; i < 48; i++) core_queue.push_back(bundle_of(request(0, 3)));
    wait_cycles(6);
    done_before = writes_done;
    present_alone(10, 1, fresh, p);
    while (core_queue.size() > 4) @(cycle_done);
    watching = 0;
    if (model.guard) begin
      expect_stalls("guard_loads", p, '{8});
      if (writes_done != done_before + 1) fail("guard_loads: no dma_wr_done while the loads ran");
      foreach (ld0_seen[i]) if (ld0_seen[i] == p + 12) fail("guard_loads: ld0 returned in p+12");
      if (!(p + 13 inside {ld0_seen})) fail("guard_loads: the held load did not return in p+13");
    end else begin
      expect_stalls("guard_loads", p, '{});
      if (writes_done != done_before) fail("guard_loads: dma_wr_done while the loads held the banks");
    end
    wait_core();
    wait_writes();
    captured_ld0_vectors.delete();
    capture_vectors = 1;
    core_queue.push_back(bundle_of(request(0, 0)));
    wait_core();
    capture_vectors = 0;
    expect_vector("guard_loads: unit 10 after the write", fresh, captured_ld0_vectors);
    $display("case guard_loads: write presented from p = %0d, stalls at p+%s, %s", p, cycle_list(stall_seen, p),
             errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_coefficients. The coefficient read walks rows 0 to 67 by
  // modulo wrap (wrap 67), one read a cycle, and a write to one of those rows
  // comes at a different count in each round, so that the read held in p+8
  // is at counts 63 to 67, the wrap among them. It reads its pointer in p+9
  // and commits once. The model checks the row of every later read.
  task automatic case_guard_coefficients();
    int errors_before = errors;
    int placed_before = forces_placed;
    push_pointer(13, 0, 0, 8192, 32, 67);
    wait_writes();
    for (int round = 0; round < 5; round++) begin
      bit [511:0] fresh = random512();
      int p;
      int start;
      int done_before;
      int row;
      int count = 63 + round;
      start_watch();
      // The read in AG in cycle c has count c - start - 1 modulo 68. A write
      // accepted in the DMA cycle that starts in start + n has p = start + n + 3,
      // so n = count - 10 puts the read of that count in AG in p+8.
      while (((cycle - last_dma_cycle) & 1) != count % 2) @(cycle_done);
      start = cycle;
      for (int i = 0; i < 68 + 80; i++) core_queue.push_back(bundle_of('0, '0, '0, request(13, 3)));
      wait_cycles(count - 10);
      done_before = writes_done;
      row = 1 + round;
      present_alone('h200 + row, 1, fresh, p);
      while (core_queue.size() > 4) @(cycle_done);
      watching = 0;
      if (p + 8 - start - 1 != count) fail($sformatf("guard_coefficients round %0d: p = start+%0d", round, p - start));
      if (model.guard) begin
        expect_stalls($sformatf("guard_coefficients round %0d", round), p, '{8});
        if (writes_done != done_before + 1) fail("guard_coefficients: no dma_wr_done while the reads ran");
        foreach (cf_seen[i]) if (cf_seen[i] == p + 12) fail("guard_coefficients: coefficient read returned in p+12");
      end else begin
        expect_stalls($sformatf("guard_coefficients round %0d", round), p, '{});
        if (writes_done != done_before) fail("guard_coefficients: dma_wr_done while coefficient reads ran");
      end
      $display("case guard_coefficients round %0d: write to row %0d presented from p = start+%0d, read held at count %0d, stalls at p+%s",
               round, row, p - start, (p + 8 - start - 1) % 68, cycle_list(stall_seen, p));
      wait_core();
      wait_writes();
      push_pointer(13, 0, 0, 8192, 32, 67);
      wait_writes();
    end
    if (model.guard && forces_placed != placed_before + 5) fail("guard_coefficients: not every round forced a grant");
    $display("case guard_coefficients: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_clear. (a) A write waits k cycles (k = 0 to 7) and is granted
  // in a single empty bundle in p+k, without a stall. A second write accepted
  // while the first waited is presented at a cycle that the port leaves open,
  // at least two cycles after that grant, and it must wait a full eight cycles
  // of its own before its forced cycle. (b) The first write is granted in the
  // gap and completes, the DMA side stays idle for a while, and the next write
  // must wait eight cycles from its own p.
  task automatic case_guard_clear();
    int errors_before = errors;
    push_pointer(0, 320, 0, 16384, 0, 0);
    push_pointer(1, 384, 0, 16384, 0, 0);
    wait_writes();
    for (int k = 0; k < 8; k++) begin
      int p;
      int gap;
      int start;
      bit [511:0] first_data = random512();
      // (a) the second write behind the first
      while (((cycle - last_dma_cycle) & 1) != 0) @(cycle_done);
      start = cycle;
      // Bundle i is taken in start+i and is in AG in start+i+1, and the write
      // accepted in the DMA cycle from start has p = start+3
      gap = 3 + k;
      start_watch();
      for (int i = 0; i < 40; i++) core_queue.push_back(i == gap - 1 ? empty_bundle() : bundle_of(request(i % 2)));
      push_write(10, first_data);
      push_write(12, random512());
      wait_accepts(writes_accepted + 1, 0);
      p = last_write_accept_cycle + 3;
      while (core_queue.size() > 4) @(cycle_done);
      watching = 0;
      if (p != start + 3) fail($sformatf("guard_clear: first write presented from start+%0d", p - start));
      if (model.guard) begin
        // one forced cycle for the second write, p2+8 with p2 at least two
        // cycles after the first write's grant in the gap
        if (stall_seen.size() != 1) fail($sformatf("guard_clear (a) k=%0d: stalls at p+%s", k, cycle_list(stall_seen, p)));
        else if (stall_seen[0] < start + gap + 2 + 8) fail($sformatf("guard_clear (a) k=%0d: second write forced %0d cycles after the first's grant", k, stall_seen[0] - (start + gap)));
      end else begin
        expect_stalls($sformatf("guard_clear (a) k=%0d", k), p, '{});
      end
      wait_core();
      wait_writes();

      // (b) the next write alone, after the first completed
      while (((cycle - last_dma_cycle) & 1) != 0) @(cycle_done);
      start = cycle;
      start_watch();
      for (int i = 0; i < 64; i++) core_queue.push_back(i == gap - 1 ? empty_bundle() : bundle_of(request(i % 2)));
      push_write(10, random512());
      wait_accepts(writes_accepted + 1, 0);
      wait_done_count(writes_done + 1, 100);
      wait_cycles(2 * k);
      present_alone(12, 1, random512(), p);
      while (core_queue.size() > 4) @(cycle_done);
      watching = 0;
      if (model.guard) expect_stalls($sformatf("guard_clear (b) k=%0d", k), p, '{8});
      else expect_stalls($sformatf("guard_clear (b) k=%0d", k), p, '{});
      wait_core();
      wait_writes();
    end
    $display("case guard_clear: grants in the gap after 0 to 7 waiting cycles, then a write behind and a write alone, %s",
             errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_core_reset. A write to unit 0 waits k cycles (k = 2, 4, 6)
  // under loads, and a one-cycle core reset comes. A bundle is presented
  // through the reset and taken in the first cycle after it, and loads follow
  // in every cycle. The pointers are cleared, so the loads fault but still
  // need banks 0 to 3 at address 0. The DMA side presents the write again at
  // a cycle that the port leaves open, and its wait starts from zero, so a
  // forced cycle for it comes in h+8 at the earliest (h begins the cycle after
  // the release cycle). A second write, accepted alone once the first has
  // completed, must then wait exactly its own eight cycles.
  task automatic case_guard_core_reset();
    int errors_before = errors;
    for (int k = 2; k <= 6; k += 2) begin
      int p;
      int released;
      int first_stalls;
      push_pointer(0, 0, 0, 16384, 0, 0);
      wait_writes();
      for (int i = 0; i < 30; i++) core_queue.push_back(bundle_of(request(0)));
      wait_cycles(4);
      present_alone(0, 1, random512(), p);
      while (cycle < p + k) @(cycle_done);
      core_queue.delete();
      port_from_queue = 0;
      port_bundle = '0;
      core_reset_request = 1;
      for (int i = 0; i < 60; i++) core_queue.push_back(bundle_of(request(i % 3)));
      wait_cycles(2);
      released = core_release_cycle;
      while (core_recovering || !core_rst_prev) @(cycle_done);
      start_watch();
      wait_done_count(writes_done + 1, 40);
      first_stalls = stall_seen.size();
      present_alone(0, 1, random512(), p);
      while (core_queue.size() > 4) @(cycle_done);
      watching = 0;
      if (first_stalls > (model.guard ? 1 : 0) || first_stalls == 1 && stall_seen[0] < released + 1 + 8) begin
        fail($sformatf("guard_core_reset k=%0d: stalls%s cycles after the reset release, before the second write", k,
                       cycle_list(stall_seen, released)));
      end
      for (int i = 0; i < first_stalls; i++) void'(stall_seen.pop_front());
      if (model.guard) expect_stalls($sformatf("guard_core_reset k=%0d, second write", k), p, '{8});
      else expect_stalls($sformatf("guard_core_reset k=%0d, second write", k), p, '{});
      wait_core();
      wait_writes();
      $display("case guard_core_reset k=%0d: first write completed with %0d stalls, second write presented %0d cycles after the reset release, stalls at p+%s",
               k, first_stalls, p - released, cycle_list(stall_seen, p));
    end
    $display("case guard_core_reset: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_dma_reset. A write waits k cycles (k = 0, 2, 4) under loads,
  // and a one-cycle DMA reset, sampled at most seven cycles into the wait,
  // drops it. A second write is presented through
  // the reset and accepted at the first edge with the readies high, with the
  // DMA side idle, so its p is known: it must wait its own eight cycles.
  task automatic case_guard_dma_reset();
    int errors_before = errors;
    push_pointer(0, 320, 0, 16384, 0, 0);
    wait_writes();
    for (int k = 0; k <= 4; k += 2) begin
      int p;
      int p2;
      for (int i = 0; i < 60; i++) core_queue.push_back(bundle_of(request(0)));
      wait_cycles(4);
      present_alone(10, 1, random512(), p);
      while (cycle < p + k) @(cycle_done);
      while (((cycle - last_dma_cycle) & 1) != 0) @(cycle_done);
      dma_reset_request = 1;
      @(cycle_done);
      start_watch();
      push_write(10, random512());
      wait_accepts(writes_accepted + 1, 0);
      p2 = last_write_accept_cycle + 3;
      if (model.dma_present_cycle != p2) fail("guard_dma_reset: write after the reset not presented at a known cycle");
      while (core_queue.size() > 4) @(cycle_done);
      watching = 0;
      if (model.guard) expect_stalls($sformatf("guard_dma_reset k=%0d", k), p2, '{8});
      else expect_stalls($sformatf("guard_dma_reset k=%0d", k), p2, '{});
      wait_core();
      wait_writes();
      $display("case guard_dma_reset k=%0d: DMA reset driven %0d cycles into the wait, next write accepted in the DMA cycle from h+%0d, stalls at p+%s",
               k, dma_reset_edge_cycle - p, (last_write_accept_cycle - dma_reset_edge_cycle - 4) / 2, cycle_list(stall_seen, p2));
    end
    $display("case guard_dma_reset: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_store_and_loads. ld0 and ld1 read samples 337 to 368 (banks 2
  // to 6, one row, shared) and the store writes words 38 to 41 (banks 6, 7, 0
  // and 1), so every bundle replays its store once and needs banks 0 to 3 in
  // both of its AG cycles. A write to unit 10 (words 40 to 43) is forced
  // through. The stream starts at either parity, so that p+8 meets a fresh
  // bundle, which waits in IN with all three requests, in one round, and the
  // store's replay round, which moves to p+9, in the other. The store lands
  // after the forced write and its words stay.
  task automatic case_guard_store_and_loads();
    int errors_before = errors;
    int fresh_rounds = 0;
    push_pointer(0, 337, 0, 16384, 0, 0);
    push_pointer(1, 304, 0, 16384, 0, 0);
    push_pointer(2, 320, 0, 16384, 0, 0);
    wait_writes();
    for (int round = 0; round < 2; round++) begin
      int p;
      int start;
      bit [511:0] stored = random512();
      bit [511:0] fresh = random512();
      bit [511:0] unit10;
      while (((cycle - last_dma_cycle) & 1) != round) @(cycle_done);
      start = cycle;
      start_watch();
      for (int i = 0; i < 24; i++) core_queue.push_back(bundle_of(request(0), request(0), request(1), '0, stored));
      wait_cycles(1);
      present_alone(10, 1, fresh, p);
      while (core_queue.size() > 2) @(cycle_done);
      wait_cycles(4);
      watching = 0;
      if (model.guard) begin
        // Fresh bundles enter AG in start+1, start+3 and so on
        bit fresh_at_force = ((p + 8 - (start + 1)) % 2) == 0;
        if (!((p + 8) inside {stall_seen})) fail($sformatf("guard_store_and_loads round %0d: no stall in p+8", round));
        if (fresh_at_force) begin
          // the held bundle enters AG in p+9 and its store replays in p+10
          fresh_rounds++;
          if ((p + 9) inside {stall_seen} || !((p + 10) inside {stall_seen})) begin
            fail($sformatf("guard_store_and_loads round %0d: stalls at p+%s with the bundle held", round, cycle_list(stall_seen, p)));
          end
        end else if (!((p + 9) inside {stall_seen})) begin
          fail($sformatf("guard_store_and_loads round %0d: the store's replay round did not move to p+9", round));
        end
      end
      wait_core();
      wait_writes();
      captured_ld0_vectors.delete();
      capture_vectors = 1;
      core_queue.push_back(bundle_of(request(2)));
      wait_core();
      capture_vectors = 0;
      // In the base revision the write lands after every store
      unit10 = fresh;
      if (model.guard) unit10[255:0] = stored[511:256];
      expect_vector("guard_store_and_loads: unit 10 after the store and the write", unit10, captured_ld0_vectors);
      $display("case guard_store_and_loads round %0d: p = start+%0d, stalls at p+%s", round, p - start, cycle_list(stall_seen, p));
    end
    if (model.guard && fresh_rounds != 1) fail("guard_store_and_loads: p+8 did not meet a fresh bundle in exactly one round");
    $display("case guard_store_and_loads: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  // Case guard_config. (a) A read of unit 10 waits under loads, and a
  // configuration packet for the channel priority reaches the core side. The
  // core stalls until IN is empty, and in that cycle the read is granted
  // without the force. The loads go on and no forced grant follows. (b) A
  // write waits under loads with a configuration packet behind it. The write
  // is forced through, and the packet is applied in a later cycle with IN
  // empty, which the model places by core_stall.
  task automatic case_guard_config();
    int errors_before = errors;
    int placed_before;
    int p;
    int answered;
    push_pointer(0, 320, 0, 16384, 0, 0);
    wait_writes();
    placed_before = forces_placed;
    for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(0)));
    wait_cycles(4);
    answered = reads_answered;
    start_watch();
    present_alone(10, 0, '0, p);
    push_write('h101, 512'(0), 1);
    while (core_queue.size() > 4) @(cycle_done);
    watching = 0;
    if (reads_answered != answered + 1) fail("guard_config (a): read not granted in the cycle that applied the packet");
    if (forces_placed != placed_before) fail("guard_config (a): a forced grant after the packet");
    wait_core();
    wait_writes();
    wait_reads();
    $display("case guard_config (a): read presented from p, stalls at p+%s", cycle_list(stall_seen, p));

    placed_before = forces_placed;
    for (int i = 0; i < 40; i++) core_queue.push_back(bundle_of(request(0)));
    wait_cycles(4);
    start_watch();
    present_alone(10, 1, random512(), p);
    push_write('h101, 512'(0), 1);
    while (core_queue.size() > 4) @(cycle_done);
    watching = 0;
    if (model.guard) begin
      if (forces_placed != placed_before + 1) fail("guard_config (b): the write was not forced");
      if (stall_seen.size() == 0 || stall_seen[0] != p + 8) fail($sformatf("guard_config (b): stalls at p+%s", cycle_list(stall_seen, p)));
    end
    wait_core();
    wait_writes();
    $display("case guard_config (b): write presented from p, stalls at p+%s", cycle_list(stall_seen, p));
    $display("case guard_config: %s", errors == errors_before ? "passed" : "FAILED");
  endtask

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9e3779b9 ^ 32'(seed * 7919);
    if (rng_state == 0) rng_state = 1;

    errors = 0;
    cycle = 0;
    trace = $test$plusargs("trace");
    ptr_depth = 16;
    probing = 0;
    model = new(ptr_depth);
    core_queue.delete();
    port_bundle = '0;
    port_from_queue = 0;
    bundles_taken = 0;
    last_taken_cycle = -1;
    core_reset_request = 16;
    core_rst_prev = 0;
    core_reset_cycle = 0;
    core_release_cycle = -100;
    core_recovering = 0;
    core_exit_cycles = -1;
    outputs_checked = 0;
    foreach (hold_known[p]) begin
      hold_known[p] = 0;
      hold_data[p] = '0;
    end
    write_queue.delete();
    read_queue.delete();
    write_presented = 0;
    read_presented = 0;
    dma_reset_request = 6;
    dma_rst_prev = 0;
    dma_reset_edge_cycle = 0;
    config_held_at_dma_reset = 0;
    dma_recovering = 0;
    dma_exit_cycles = -1;
    dma_release_cycle = -100;
    dma_checked = 0;
    rsp_ready_mode = 0;
    rsp_pending_prev = 0;
    rsp_data_prev = '0;
    writes_accepted = 0;
    writes_done = 0;
    reads_accepted = 0;
    reads_answered = 0;
    last_response_data = '0;
    last_done_cycle = -1;
    last_response_cycle = -1;
    last_read_accept_cycle = -1;
    last_write_accept_cycle = -1;
    ready_seen = 0;
    last_dma_cycle = -1;
    last_dma_wr_ready = 0;
    last_dma_rd_ready = 0;
    forces_learned = 0;
    forces_placed = 0;
    watching = 0;
    foreach (history_cycle[i]) history_cycle[i] = -1;
    measuring = 0;
    measured_bundles = 0;
    measured_requests = 0;
    first_return_cycle = -1;
    last_return_cycle = -1;
    max_load_latency = 0;
    kernel_measuring = 0;
    kernel_requests = 0;
    kernel_first_cycle = -1;
    kernel_last_cycle = -1;
    capture_on = 0;
    captured_ld0.delete();
    captured_ld1.delete();
    captured_st.delete();
    captured_cf.delete();
    capture_vectors = 0;
    captured_ld0_vectors.delete();
    captured_ld1_vectors.delete();
    captured_cf_vectors.delete();

    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    dma_rst_n = 0;
    drive_bundle('0);
    dma_wr_valid = 0;
    dma_wr_addr = '0;
    dma_wr_cfg = 0;
    dma_wr_data = '0;
    dma_rd_valid = 0;
    dma_rd_addr = '0;
    dma_rsp_ready = 0;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    wait_cycles(30);
    probe_depth();
    case (test_name)
      "workload":   test_workload();
      "kernel":     test_kernel();
      "random":     test_random();
      "modes":      test_modes();
      "faults":     test_faults();
      "dma":        test_dma();
      "hazards":    test_hazards();
      "core_reset": test_core_reset();
      "dma_reset":  test_dma_reset();
      "guard":      test_guard();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
