// Reference model of the vector load/store cluster, used by the testbench as its scoreboard

package vlsu_ref_pkg;

  localparam int SAMPLE_WORDS = 2048;
  localparam int COEF_WORDS = 1024;
  localparam int MEM_WORDS = SAMPLE_WORDS + COEF_WORDS;

  // Request slots, in the bit order of core_fault
  localparam int LD0 = 0;
  localparam int LD1 = 1;
  localparam int ST = 2;
  localparam int CF = 3;

  typedef struct packed {
    logic        valid;
    logic [4:0]  ptr;
    logic [2:0]  mode;
    logic [11:0] imm;
    logic        pred;
  } request_t;

  typedef struct packed {
    logic [511:0]     st_data;
    request_t [3:0]   req;
  } bundle_t;

  typedef struct packed {
    logic [13:0] addr;
    logic [13:0] base;
    logic [14:0] length;
    logic [11:0] step;
    logic [7:0]  wrap;
    logic [7:0]  count;
  } pointer_t;

  // One request of the bundle in AG, latched at its first AG cycle
  typedef struct packed {
    logic        active;
    logic        writer;
    logic        fault;
    logic [4:0]  ptr;
    logic [13:0] addr;
    logic [13:0] new_addr;
    logic [7:0]  new_count;
    logic [11:0] need;
    logic [95:0] rows;
    logic        first_try;
  } ag_request_t;

  // Expected return on one data port
  class expected_data;
    int          cycle_presented;
    bit          first_try;
    int          offset;
    int          words;
    int          index[5];
    bit          known[5];
    bit [127:0]  allowed[5][$];
  endclass

  // Expected outputs of one core cycle
  class expected_outputs;
    bit            rvalid[3];
    expected_data  data[3];
    bit [3:0]      fault;
    // Set when reset may have dropped this return
    bit            optional;
    function new();
      foreach (rvalid[i]) begin
        rvalid[i] = 0;
        data[i] = null;
      end
      fault = 0;
      optional = 0;
    endfunction
  endclass

  // A DMA write accepted and not yet complete
  class dma_write;
    int          addr;
    bit          cfg;
    bit [511:0]  data;
    int          index[4];
    int          words;
    bit [127:0]  since[4][$];
    // Configuration packets: application cycle, once known
    bit          applied;
    // Presented to the arbiters as the model knows it, and landed at its grant
    bit          tracked;
    bit          landed;
    int          accepted_cycle;
  endclass

  // A DMA read accepted and not yet answered
  class dma_read;
    int          addr;
    int          words;
    int          index[4];
    bit          known[4];
    bit [127:0]  allowed[4][$];
    int          accepted_cycle;
  endclass

  // One memory word as it was before a landing in a cycle
  class memory_undo;
    int          cycle;
    int          index;
    bit [127:0]  value;
    bit          known;
    bit [127:0]  extra[$];
  endclass

  // Memory words, saved around a search for a forced DMA grant
  class memory_state;
    bit [127:0]  value[MEM_WORDS];
    bit          known[MEM_WORDS];
    bit [127:0]  extra[MEM_WORDS][$];
  endclass

  // Core-side state of the model at the start of one cycle, so that the
  // testbench can step a cycle again with a forced DMA grant
  class model_state;
    pointer_t    pointers[32];
    bit          coef_page;
    bit          channel_priority;
    bundle_t     in_bundle;
    bit          in_full;
    ag_request_t replay[4];
    bit          replay_pending;
    bit [511:0]  st_data_latched;
    bit          stall;
    int          cycle;
    bit          cfg_pending;
    dma_write    cfg_packet;
    bit          last_cycle_empty;
    expected_outputs returns[8];
    bit          uncertain;
    bit          dma_presented;
    bit [11:0]   dma_banks;
    dma_write    dma_packet;
    int          dma_wait;
    int          dma_present_cycle;
    int          forced_grants;
    longint      granted_requests;
    int          first_grant_cycle;
    int          last_grant_cycle;
    int          replays;
    bit [11:0]   core_need;
    int          configs_by_stall;
    dma_write    cfg_handles[$];
    bit          cfg_applied[$];
    dma_write    cfg_orphans[$];
  endclass

  class vlsu_ref_model;
    int ptr_depth;

    // Architectural state
    pointer_t    pointers[32];
    bit          coef_page;
    bit          channel_priority;

    // Memory: sample words 0-2047 (word w in bank w%8, row w/8), then coefficient words
    // (row r, bank b at 2048 + 4r + b). Each word has a value, a known flag, and extra
    // values it may also hold where the order of two writers is not fixed.
    bit [127:0]  mem_value[MEM_WORDS];
    bit          mem_known[MEM_WORDS];
    bit [127:0]  mem_extra[MEM_WORDS][$];

    dma_write    dma_writes[$];
    dma_read     dma_reads[$];
    dma_write    orphan_configs[$];

    // Pipeline state
    bundle_t     in_bundle;
    bit          in_full;
    ag_request_t replay[4];
    bit          replay_pending;
    bit [511:0]  st_data_latched;
    bit          stall;
    int          cycle;

    // Configuration write on the core side, from the first cycle it may be applied
    bit          cfg_pending;
    dma_write    cfg_packet;
    bit          last_cycle_empty;

    // Expected outputs, by cycle modulo 8
    expected_outputs returns[8];

    // Reset entry: everything granted from now on may or may not happen
    bit          uncertain;

    // DMA request at the arbiters, where the testbench knows it
    bit          guard;
    bit          dma_presented;
    bit [11:0]   dma_banks;
    dma_write    dma_packet;
    int          dma_wait;
    bit          dma_forced;
    int          dma_grant_cycle;
    bit          dma_grant_forced;
    int          dma_present_cycle;
    int          forced_grants;
    // Banks that the AG bundle of the last step needed
    bit [11:0]   core_need;

    // Landings of the last cycles, kept while the testbench may step them again
    bit          journal_on;
    memory_undo  journal[$];

    // Counters for figures
    longint      granted_requests;
    int          first_grant_cycle;
    int          last_grant_cycle;
    int          replays;
    int          configs_by_stall;
    int          configs_by_done;

    function new(int depth);
      ptr_depth = depth;
      foreach (mem_known[i]) begin
        mem_known[i] = 0;
        mem_value[i] = '0;
      end
      cycle = 0;
      granted_requests = 0;
      first_grant_cycle = -1;
      last_grant_cycle = -1;
      replays = 0;
      configs_by_stall = 0;
      configs_by_done = 0;
      uncertain = 0;
`ifdef ECO_REVISION
      guard = 1;
`else
      guard = 0;
`endif
      forced_grants = 0;
      journal_on = 0;
      dma_grant_cycle = -1;
      dma_grant_forced = 0;
      dma_present_cycle = -1;
      dma_withdraw();
      foreach (returns[i]) returns[i] = new();
      core_reset();
    endfunction

    // Core reset: pointer file, configuration and pipeline clear; memory stays
    function void core_reset();
      foreach (pointers[i]) pointers[i] = '0;
      coef_page = 0;
      channel_priority = 0;
      in_full = 0;
      in_bundle = '0;
      replay_pending = 0;
      foreach (replay[i]) replay[i] = '0;
      stall = 1;
      cfg_pending = 0;
      cfg_packet = null;
      last_cycle_empty = 1;
      // Returns still in flight may or may not come out after a short reset
      foreach (returns[i]) returns[i].optional = 1;
      // A configuration packet that reached the core side is presented again
      foreach (dma_writes[i]) dma_writes[i].applied = 0;
      // The bridge empties, and the guard starts again from zero
      dma_withdraw();
    endfunction

    function model_state save();
      model_state state = new();
      state.pointers = pointers;
      state.coef_page = coef_page;
      state.channel_priority = channel_priority;
      state.in_bundle = in_bundle;
      state.in_full = in_full;
      state.replay = replay;
      state.replay_pending = replay_pending;
      state.st_data_latched = st_data_latched;
      state.stall = stall;
      state.cycle = cycle;
      state.cfg_pending = cfg_pending;
      state.cfg_packet = cfg_packet;
      state.last_cycle_empty = last_cycle_empty;
      foreach (returns[i]) begin
        state.returns[i] = new();
        state.returns[i].rvalid = returns[i].rvalid;
        state.returns[i].data = returns[i].data;
        state.returns[i].fault = returns[i].fault;
        state.returns[i].optional = returns[i].optional;
      end
      state.uncertain = uncertain;
      state.dma_presented = dma_presented;
      state.dma_banks = dma_banks;
      state.dma_packet = dma_packet;
      state.dma_wait = dma_wait;
      state.dma_present_cycle = dma_present_cycle;
      state.forced_grants = forced_grants;
      state.granted_requests = granted_requests;
      state.first_grant_cycle = first_grant_cycle;
      state.last_grant_cycle = last_grant_cycle;
      state.replays = replays;
      state.core_need = core_need;
      state.configs_by_stall = configs_by_stall;
      foreach (dma_writes[w]) begin
        if (!dma_writes[w].cfg) continue;
        state.cfg_handles.push_back(dma_writes[w]);
        state.cfg_applied.push_back(dma_writes[w].applied);
      end
      state.cfg_orphans = orphan_configs;
      return state;
    endfunction

    function void restore(model_state state);
      pointers = state.pointers;
      coef_page = state.coef_page;
      channel_priority = state.channel_priority;
      in_bundle = state.in_bundle;
      in_full = state.in_full;
      replay = state.replay;
      replay_pending = state.replay_pending;
      st_data_latched = state.st_data_latched;
      stall = state.stall;
      cycle = state.cycle;
      cfg_pending = state.cfg_pending;
      cfg_packet = state.cfg_packet;
      last_cycle_empty = state.last_cycle_empty;
      foreach (returns[i]) begin
        returns[i] = new();
        returns[i].rvalid = state.returns[i].rvalid;
        returns[i].data = state.returns[i].data;
        returns[i].fault = state.returns[i].fault;
        returns[i].optional = state.returns[i].optional;
      end
      uncertain = state.uncertain;
      dma_presented = state.dma_presented;
      dma_banks = state.dma_banks;
      dma_packet = state.dma_packet;
      dma_wait = state.dma_wait;
      dma_present_cycle = state.dma_present_cycle;
      forced_grants = state.forced_grants;
      granted_requests = state.granted_requests;
      first_grant_cycle = state.first_grant_cycle;
      last_grant_cycle = state.last_grant_cycle;
      replays = state.replays;
      core_need = state.core_need;
      configs_by_stall = state.configs_by_stall;
      foreach (state.cfg_handles[i]) state.cfg_handles[i].applied = state.cfg_applied[i];
      orphan_configs = state.cfg_orphans;
    endfunction

    // Starvation guard

    // The bridge presents a DMA request from AG cycle first on. A write
    // given here does not land before its grant.
    function void dma_present(int addr, int first, dma_write packet = null);
      dma_presented = 1;
      dma_banks = dma_bank_mask(addr);
      dma_wait = 0;
      dma_forced = 0;
      dma_grant_cycle = -1;
      dma_grant_forced = 0;
      dma_present_cycle = first;
      dma_packet = packet;
      if (packet != null) packet.tracked = 1;
    endfunction

    function void dma_withdraw();
      dma_presented = 0;
      dma_banks = '0;
      dma_wait = 0;
      dma_forced = 0;
      if (dma_packet != null && !dma_packet.landed) dma_packet.tracked = 0;
      dma_packet = null;
    endfunction

    // The DMA side holds no request, so the next one accepted is presented
    // in the cycle after its acceptance edge
    function bit dma_side_idle();
      return dma_writes.size() == 0 && dma_reads.size() == 0 && orphan_configs.size() == 0
             && !cfg_pending && !dma_presented;
    endfunction

    static function bit [11:0] dma_bank_mask(int addr);
      bit [11:0] banks = '0;
      if (addr < 'h200) begin
        for (int i = 0; i < 4; i++) banks[(4 * addr + i) % 8] = 1;
      end else if (addr < 'h300) begin
        banks[11:8] = '1;
      end
      return banks;
    endfunction

    function memory_state save_memory();
      memory_state state = new();
      state.value = mem_value;
      state.known = mem_known;
      state.extra = mem_extra;
      return state;
    endfunction

    function void restore_memory(memory_state state);
      mem_value = state.value;
      mem_known = state.known;
      mem_extra = state.extra;
    endfunction

    // Address and bank helpers

    static function bit [13:0] sext12(bit [11:0] value);
      return {{2{value[11]}}, value};
    endfunction

    function bit is_sample_slot(int slot);
      return slot != CF;
    endfunction

    function void bank_needs(int slot, bit [13:0] a, output bit [11:0] need, output bit [95:0] rows);
      int words;
      int bank;
      bit [7:0] row;
      need = '0;
      rows = '0;
      if (slot == CF) begin
        row = {a[12] ^ coef_page, a[11:5]};
        for (int b = 0; b < 4; b++) begin
          need[8 + b] = 1;
          rows[8 * (8 + b) +: 8] = row;
        end
      end else begin
        words = (slot == ST || a[2:0] == 0) ? 4 : 5;
        for (int i = 0; i < words; i++) begin
          bank = (a[5:3] + i) % 8;
          row = a[13:6] + ((a[5:3] + i >= 8) ? 1 : 0);
          need[bank] = 1;
          rows[8 * bank +: 8] = row;
        end
      end
    endfunction

    function bit check_fault(int slot, request_t req, pointer_t entry);
      bit [15:0] a;
      bit [15:0] low;
      bit [15:0] high;
      if (req.ptr >= ptr_depth) return 1;
      if (req.mode >= 5) return 1;
      a = {2'b00, entry.addr};
      low = {2'b00, entry.base};
      high = {2'b00, entry.base} + {1'b0, entry.length};
      if (a < low || a + 32 > high) return 1;
      if (slot == CF) begin
        if (a + 32 > 8192) return 1;
        if (a[4:0] != 0) return 1;
      end else begin
        if (a + 32 > 16384) return 1;
        if (slot == ST && a[2:0] != 0) return 1;
      end
      return 0;
    endfunction

    function void next_pointer(request_t req, pointer_t entry, output bit [13:0] addr, output bit [7:0] count);
      bit at_wrap;
      at_wrap = entry.count == entry.wrap;
      addr = entry.addr;
      count = entry.count;
      case (req.mode)
        3'd1: addr = entry.addr + sext12(req.imm);
        3'd2: addr = entry.addr + sext12(entry.step);
        3'd3: begin
          addr = at_wrap ? entry.base : entry.addr + sext12(entry.step);
          count = at_wrap ? 8'd0 : entry.count + 8'd1;
        end
        3'd4: begin
          addr = at_wrap ? entry.addr + sext12(req.imm) : entry.addr + sext12(entry.step);
          count = at_wrap ? 8'd0 : entry.count + 8'd1;
        end
        default: ;
      endcase
    endfunction

    // Memory words that a read may return

    function void word_allowed(int index, output bit known, output bit [127:0] allowed[$]);
      allowed.delete();
      known = mem_known[index];
      allowed.push_back(mem_value[index]);
      for (int i = 0; i < mem_extra[index].size(); i++) allowed.push_back(mem_extra[index][i]);
      foreach (dma_writes[w]) begin
        if (dma_writes[w].cfg || dma_writes[w].tracked) continue;
        for (int i = 0; i < dma_writes[w].words; i++) begin
          if (dma_writes[w].index[i] == index) allowed.push_back(dma_writes[w].data[128 * i +: 128]);
        end
      end
    endfunction

    // A write whose landing is certain (a granted store)
    function void journal_word(int index);
      memory_undo entry;
      if (!journal_on) return;
      entry = new();
      entry.cycle = cycle;
      entry.index = index;
      entry.value = mem_value[index];
      entry.known = mem_known[index];
      entry.extra = mem_extra[index];
      journal.push_back(entry);
    endfunction

    // Memory as it was before the step of cycle first
    function void undo_landings(int first);
      while (journal.size() > 0 && journal[$].cycle >= first) begin
        memory_undo entry = journal.pop_back();
        mem_value[entry.index] = entry.value;
        mem_known[entry.index] = entry.known;
        mem_extra[entry.index] = entry.extra;
      end
    endfunction

    function void trim_journal(int oldest);
      while (journal.size() > 0 && journal[0].cycle < oldest) void'(journal.pop_front());
    endfunction

    function void land_word(int index, bit [127:0] value);
      journal_word(index);
      mem_value[index] = value;
      mem_known[index] = 1;
      mem_extra[index].delete();
      foreach (dma_writes[w]) begin
        for (int i = 0; i < dma_writes[w].words; i++) begin
          if (dma_writes[w].index[i] == index) dma_writes[w].since[i].push_back(value);
        end
      end
      note_read_values(index, value);
    endfunction

    // A write that may or may not land
    function void maybe_land_word(int index, bit [127:0] value);
      journal_word(index);
      if (mem_known[index]) mem_extra[index].push_back(value);
      note_read_values(index, value);
    endfunction

    function void note_read_values(int index, bit [127:0] value);
      foreach (dma_reads[r]) begin
        for (int i = 0; i < dma_reads[r].words; i++) begin
          if (dma_reads[r].index[i] == index) dma_reads[r].allowed[i].push_back(value);
        end
      end
    endfunction

    // DMA side: acceptance and completion

    static function int dma_words(int addr, ref int index[4]);
      if (addr < 'h200) begin
        for (int i = 0; i < 4; i++) index[i] = 4 * addr + i;
        return 4;
      end
      if (addr < 'h300) begin
        for (int i = 0; i < 4; i++) index[i] = SAMPLE_WORDS + 4 * (addr - 'h200) + i;
        return 4;
      end
      return 0;
    endfunction

    function dma_write dma_write_accepted(int addr, bit cfg, bit [511:0] data);
      dma_write packet = new();
      packet.accepted_cycle = cycle;
      packet.addr = addr;
      packet.cfg = cfg;
      packet.data = data;
      packet.applied = 0;
      packet.words = cfg ? 0 : dma_words(addr, packet.index);
      // Reads and writes of one unit keep their acceptance order, so a read
      // accepted before this write never sees its data. The testbench reports a
      // read and a write of the same edge with the write first.
      dma_writes.push_back(packet);
      return packet;
    endfunction

    // Called for each dma_wr_done pulse. Returns 0 when no packet was outstanding,
    // 2 for a configuration packet that the model still holds pending, else 1.
    function int dma_write_done(output dma_write packet);
      int status = 1;
      if (dma_writes.size() == 0) return 0;
      packet = dma_writes.pop_front();
      orphan_configs.delete();
      if (packet.cfg) begin
        if (cfg_packet == packet) begin
          status = 2;
          cfg_pending = 0;
          cfg_packet = null;
        end
        if (!packet.applied) begin
          apply_config(packet);
          configs_by_done++;
        end
      end else if (!packet.landed) begin
        for (int i = 0; i < packet.words; i++) begin
          int index = packet.index[i];
          mem_value[index] = packet.data[128 * i +: 128];
          mem_known[index] = 1;
          mem_extra[index] = packet.since[i];
        end
      end
      if (packet == dma_packet) dma_withdraw();
      return status;
    endfunction

    // DMA reset: outstanding writes may or may not have landed, reads are dropped,
    // and a configuration packet already on the core side may still be applied
    function void dma_reset();
      foreach (dma_writes[w]) begin
        if (dma_writes[w].cfg && !dma_writes[w].applied && dma_writes[w] != cfg_packet) begin
          orphan_configs.push_back(dma_writes[w]);
        end
        for (int i = 0; i < dma_writes[w].words; i++) begin
          maybe_land_word(dma_writes[w].index[i], dma_writes[w].data[128 * i +: 128]);
        end
      end
      dma_writes.delete();
      dma_reads.delete();
      dma_withdraw();
    endfunction

    function dma_read dma_read_accepted(int addr);
      dma_read request = new();
      int newest;
      request.accepted_cycle = cycle;
      request.addr = addr;
      request.words = dma_words(addr, request.index);
      for (int i = 0; i < request.words; i++) begin
        int index = request.index[i];
        newest = -1;
        foreach (dma_writes[w]) begin
          if (!dma_writes[w].cfg && dma_writes[w].addr == addr) newest = w;
        end
        if (newest >= 0) begin
          // The read must not pass an earlier write to its address
          request.known[i] = 1;
          request.allowed[i].push_back(dma_writes[newest].data[128 * i +: 128]);
          for (int s = 0; s < dma_writes[newest].since[i].size(); s++) request.allowed[i].push_back(dma_writes[newest].since[i][s]);
        end else begin
          bit [127:0] values[$];
          word_allowed(index, request.known[i], values);
          request.allowed[i] = values;
        end
      end
      dma_reads.push_back(request);
      return request;
    endfunction

    // Returns a message when the response data is not allowed
    function string dma_read_response(logic [511:0] data);
      dma_read request;
      if (dma_reads.size() == 0) return "response without a read";
      request = dma_reads.pop_front();
      if (request.words == 0) begin
        if (data !== '0) return $sformatf("unmapped read 0x%03x returned %h", request.addr, data);
        return "";
      end
      for (int i = 0; i < 4; i++) begin
        bit match = 0;
        if (!request.known[i]) continue;
        for (int v = 0; v < request.allowed[i].size(); v++) begin
          if (data[128 * i +: 128] === request.allowed[i][v]) match = 1;
        end
        if (!match) begin
          return $sformatf("read 0x%03x word %0d returned %h, expected %h", request.addr, i,
                           data[128 * i +: 128], request.allowed[i][0]);
        end
      end
      return "";
    endfunction

    // Configuration packets on the core side

    function void apply_config(dma_write packet);
      int p;
      packet.applied = 1;
      if (packet.addr < 'h20) begin
        p = packet.addr;
        if (p < ptr_depth) begin
          pointers[p].addr = packet.data[13:0];
          pointers[p].base = packet.data[29:16];
          pointers[p].length = packet.data[46:32];
          pointers[p].step = packet.data[59:48];
          pointers[p].wrap = packet.data[71:64];
          pointers[p].count = 0;
        end
      end else if (packet.addr == 'h100) begin
        coef_page = packet.data[0];
      end else if (packet.addr == 'h101) begin
        channel_priority = packet.data[0];
      end
    endfunction

    // The oldest configuration packet not yet applied, or null
    function dma_write next_config();
      foreach (dma_writes[w]) begin
        if (dma_writes[w].cfg && !dma_writes[w].applied) return dma_writes[w];
      end
      return null;
    endfunction

    // The DUT raised core_stall where the model had no reason, so a configuration
    // packet became pending in the last cycle at the latest. When that cycle had IN
    // and AG empty it was applied then, and the stall is the cycle that this costs.
    // Returns 0 when no packet could be pending.
    function bit learn_config_pending();
      dma_write packet;
      if (cfg_pending) return 0;
      packet = next_config();
      if (packet == null && orphan_configs.size() > 0) packet = orphan_configs.pop_front();
      if (packet == null) return 0;
      configs_by_stall++;
      stall = 1;
      if (last_cycle_empty) begin
        apply_config(packet);
      end else begin
        cfg_pending = 1;
        cfg_packet = packet;
      end
      return 1;
    endfunction

    // IN holds a bundle with a valid request
    function bit in_busy();
      if (!in_full) return 0;
      for (int s = 0; s < 4; s++) begin
        if (in_bundle.req[s].valid) return 1;
      end
      return 0;
    endfunction

    // Expected outputs of a cycle, at most four ahead of the last step
    function expected_outputs outputs_at(int cycle_now);
      return returns[cycle_now % 8];
    endfunction

    // One core cycle, with the bundle at the ports in this cycle. The outputs of
    // this cycle must have been checked before.
    function void step(bundle_t port, int cycle_now);
      bit [11:0] need[4];
      bit [95:0] rows[4];
      bit        won[4];
      bit        any_active;
      bit        taken;
      bit        applied;
      bit        ag_from_in;
      bit        forced;
      bit        force_next;
      bit        replay_at_start;
      bit        in_busy_at_start;
      expected_outputs result;

      cycle = cycle_now;
      returns[cycle % 8] = new();
      result = returns[(cycle + 4) % 8];

      replay_at_start = replay_pending;
      in_busy_at_start = in_busy();

      // A forced DMA cycle has AG to itself. The bundle in IN stays there,
      // a replay keeps its waiting requests, and nothing commits.
      forced = guard && dma_presented && cycle >= dma_present_cycle && dma_wait >= 8;

      // Pointer read in the bundle's first AG cycle
      ag_from_in = 0;
      if (!forced && !replay_pending && in_full) begin
        pointer_t entry[4];
        int writer_slot[32];
        foreach (writer_slot[p]) writer_slot[p] = -1;
        for (int s = 0; s < 4; s++) begin
          request_t req = in_bundle.req[s];
          if (req.valid && req.pred && writer_slot[req.ptr] < 0) writer_slot[req.ptr] = s;
        end
        for (int s = 0; s < 4; s++) begin
          request_t req = in_bundle.req[s];
          ag_request_t latch = '0;
          entry[s] = (req.ptr < ptr_depth) ? pointers[req.ptr] : pointer_t'('0);
          latch.active = req.valid && req.pred;
          latch.writer = latch.active && writer_slot[req.ptr] == s;
          latch.fault = check_fault(s, req, entry[s]);
          latch.ptr = req.ptr;
          latch.addr = entry[s].addr;
          next_pointer(req, entry[s], latch.new_addr, latch.new_count);
          latch.first_try = 1;
          bank_needs(s, latch.addr, latch.need, latch.rows);
          replay[s] = latch;
        end
        st_data_latched = in_bundle.st_data;
        ag_from_in = 1;
      end

      // Arbitration of the AG bundle
      any_active = 0;
      for (int s = 0; s < 4; s++) begin
        need[s] = !forced && (replay_pending || ag_from_in) && replay[s].active ? replay[s].need : '0;
        rows[s] = replay[s].rows;
      end
      for (int s = 0; s < 4; s++) begin
        won[s] = 0;
        if (forced || !((replay_pending || ag_from_in) && replay[s].active)) continue;
        any_active = 1;
        won[s] = 1;
        for (int b = 0; b < 12; b++) begin
          if (!need[s][b]) continue;
          case (s)
            LD1: if (need[LD0][b] && rows[LD0][8 * b +: 8] != rows[LD1][8 * b +: 8]) won[s] = 0;
            ST:  if (need[LD0][b] || need[LD1][b]) won[s] = 0;
            default: ;
          endcase
        end
      end

      // DMA at the arbiters: granted when no core request needs its banks,
      // or in the forced cycle. Eight waiting cycles in a row decide the
      // forced cycle, and its stall, at the end of the eighth.
      dma_forced = forced;
      force_next = 0;
      core_need = need[LD0] | need[LD1] | need[ST] | need[CF];
      if (dma_presented && cycle >= dma_present_cycle) begin
        if (forced) forced_grants++;
        if (forced || (core_need & dma_banks) == 0) begin
          dma_grant_cycle = cycle;
          dma_grant_forced = forced;
          if (dma_packet != null) begin
            for (int i = 0; i < dma_packet.words; i++) begin
              if (uncertain) maybe_land_word(dma_packet.index[i], dma_packet.data[128 * i +: 128]);
              else land_word(dma_packet.index[i], dma_packet.data[128 * i +: 128]);
            end
            dma_packet.landed = 1;
          end
          dma_withdraw();
        end else begin
          dma_wait++;
          force_next = guard && dma_wait >= 8;
        end
      end

      // Grants: access, commit, expected return
      for (int s = 0; s < 4; s++) begin
        if (!won[s]) continue;
        granted_requests++;
        if (first_grant_cycle < 0) first_grant_cycle = cycle;
        last_grant_cycle = cycle;
        replay[s].active = 0;
        if (replay[s].fault) begin
          result.fault[s] = 1;
          continue;
        end
        if (replay[s].writer) begin
          pointers[replay[s].ptr].addr = replay[s].new_addr;
          pointers[replay[s].ptr].count = replay[s].new_count;
        end
        if (s == ST) begin
          for (int i = 0; i < 4; i++) begin
            int index = replay[s].addr[13:3] + i;
            if (uncertain) maybe_land_word(index, st_data_latched[128 * i +: 128]);
            else land_word(index, st_data_latched[128 * i +: 128]);
          end
        end else begin
          expected_data data = new();
          int port_index = (s == CF) ? 2 : s;
          data.first_try = replay[s].first_try;
          data.cycle_presented = -1;
          if (s == CF) begin
            int row = {replay[s].addr[12] ^ coef_page, replay[s].addr[11:5]};
            data.offset = 0;
            data.words = 4;
            for (int i = 0; i < 4; i++) data.index[i] = SAMPLE_WORDS + 4 * row + i;
          end else begin
            data.offset = replay[s].addr[2:0];
            data.words = (replay[s].addr[2:0] == 0) ? 4 : 5;
            for (int i = 0; i < data.words; i++) data.index[i] = (replay[s].addr[13:3] + i) % SAMPLE_WORDS;
          end
          for (int i = 0; i < data.words; i++) begin
            bit [127:0] values[$];
            word_allowed(data.index[i], data.known[i], values);
            data.allowed[i] = values;
          end
          result.rvalid[port_index] = 1;
          result.data[port_index] = data;
        end
      end
      if (uncertain) result.optional = 1;

      // Replay state after this cycle
      if (!forced) begin
        replay_pending = 0;
        for (int s = 0; s < 4; s++) begin
          if ((ag_from_in || any_active) && replay[s].active) begin
            replay_pending = 1;
            replay[s].first_try = 0;
          end
        end
        if (replay_pending) replays++;
      end

      // Configuration write, applied in a cycle with IN and AG empty
      applied = 0;
      last_cycle_empty = !replay_at_start && !in_busy_at_start;
      if (cfg_pending && last_cycle_empty) begin
        apply_config(cfg_packet);
        cfg_pending = 0;
        cfg_packet = null;
        applied = 1;
      end

      // IN register
      taken = !stall;
      if (taken) begin
        in_bundle = port;
        in_full = 1;
      end else if (ag_from_in) begin
        in_full = 0;
      end

      stall = replay_pending || cfg_pending || force_next;
    endfunction

  endclass

endpackage
