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
  endclass

  // A DMA read accepted and not yet answered
  class dma_read;
    int          addr;
    int          words;
    int          index[4];
    bit          known[4];
    bit [127:0]  allowed[4][$];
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
        if (dma_writes[w].cfg) continue;
        for (int i = 0; i < dma_writes[w].words; i++) begin
          if (dma_writes[w].index[i] == index) allowed.push_back(dma_writes[w].data[128 * i +: 128]);
        end
      end
    endfunction

    // A write whose landing is certain (a granted store)
    function void land_word(int index, bit [127:0] value);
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

    function void dma_write_accepted(int addr, bit cfg, bit [511:0] data);
      dma_write packet = new();
      packet.addr = addr;
      packet.cfg = cfg;
      packet.data = data;
      packet.applied = 0;
      packet.words = cfg ? 0 : dma_words(addr, packet.index);
      // Reads and writes of one unit keep their acceptance order, so a read
      // accepted before this write never sees its data. The testbench reports a
      // read and a write of the same edge with the write first.
      dma_writes.push_back(packet);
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
      end else begin
        for (int i = 0; i < packet.words; i++) begin
          int index = packet.index[i];
          mem_value[index] = packet.data[128 * i +: 128];
          mem_known[index] = 1;
          mem_extra[index] = packet.since[i];
        end
      end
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
    endfunction

    function void dma_read_accepted(int addr);
      dma_read request = new();
      int newest;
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
      bit        replay_at_start;
      bit        in_busy_at_start;
      expected_outputs result;

      cycle = cycle_now;
      returns[cycle % 8] = new();
      result = returns[(cycle + 4) % 8];

      replay_at_start = replay_pending;
      in_busy_at_start = in_busy();

      // Pointer read in the bundle's first AG cycle
      ag_from_in = 0;
      if (!replay_pending && in_full) begin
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
        need[s] = (replay_pending || ag_from_in) && replay[s].active ? replay[s].need : '0;
        rows[s] = replay[s].rows;
      end
      for (int s = 0; s < 4; s++) begin
        won[s] = 0;
        if (!((replay_pending || ag_from_in) && replay[s].active)) continue;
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
      replay_pending = 0;
      for (int s = 0; s < 4; s++) begin
        if ((ag_from_in || any_active) && replay[s].active) begin
          replay_pending = 1;
          replay[s].first_try = 0;
        end
      end
      if (replay_pending) replays++;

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

      stall = replay_pending || cfg_pending;
    endfunction

  endclass

endpackage
