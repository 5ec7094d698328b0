-- Message model of the DMA channels, the core bundle handshake and both resets

-- The Makefile builds four variants from this file by rewriting the first
-- two constants: base revision, base revision under a streaming kernel
-- (expected to fail the grant liveness), and ECO revision under the kernel
-- and under any core traffic with both resets.
const
  ECO_GUARD : false;
  STREAMING : false;
  GUARD_LIMIT : 8;
  WRITE_DEPTH : 1;
  READ_DEPTH : 1;

type
  Addr : 0..1;
  DmaAddr : 0..0;
  Value : 0..1;
  Tag : 0..1;
  Kind : enum { WRITE, CONFIG };
  Channel : enum { WRITE_CHANNEL, READ_CHANNEL };
  WaitCount : 0..GUARD_LIMIT + 1;

  WriteEntry : record
    kind : Kind;
    addr : Addr;
    data : Value;
    -- reads ahead of it, up to the last earlier read of its address
    reads_first : 0..READ_DEPTH;
  end;

  ReadEntry : record
    addr : Addr;
    expected : Value;
    exact : boolean;
  end;

  -- ld0 and ld1 of one bundle on one bank group; pair means ld1 is on
  -- another row of the same banks and must replay behind ld0
  Bundle : record
    valid : boolean;
    addr : Addr;
    pair : boolean;
  end;

  Replay : record
    valid : boolean;
    addr : Addr;
    ld0 : boolean;
    ld1 : boolean;
  end;

var
  -- vlsu_dma (clk_dma)
  dma_in_reset : boolean;
  write_queue : array [0..WRITE_DEPTH - 1] of WriteEntry;
  write_count : 0..WRITE_DEPTH;
  write_tag : Tag;
  read_queue : array [0..READ_DEPTH - 1] of Addr;
  read_writes_first : array [0..READ_DEPTH - 1] of 0..WRITE_DEPTH;
  read_count : 0..READ_DEPTH;
  read_tag : Tag;
  response_valid : boolean;
  response_data : Value;

  -- vlsu_dma_bridge and vlsu_config (clk_core)
  core_in_reset : boolean;
  bridge_dma_reset : boolean;
  slot_valid : boolean;
  slot_channel : Channel;
  slot_tag : Tag;
  slot_addr : Addr;
  slot_data : Value;
  slot_granted : boolean;
  config_pending : boolean;
  config_tag : Tag;
  config_data : Value;
  config_orphan : boolean;
  write_ret_valid : boolean;
  write_ret_tag : Tag;
  read_ret_valid : boolean;
  read_ret_tag : Tag;
  read_ret_data : Value;
  priority : Value;
  guard_count : 0..GUARD_LIMIT;

  -- core pipeline
  port : Bundle;
  core_stall : boolean;
  in_stage : Bundle;
  replay : Replay;

  memory : array [Addr] of Value;

  -- router and core expectations
  router_writes : array [0..WRITE_DEPTH - 1] of WriteEntry;
  router_write_count : 0..WRITE_DEPTH;
  router_reads : array [0..READ_DEPTH] of ReadEntry;
  router_read_count : 0..READ_DEPTH + 1;
  last_value : array [Addr] of Value;
  last_known : array [Addr] of boolean;
  dma_wait : WaitCount;
  core_resets_left : 0..1;
  dma_resets_left : 0..1;

-- helpers

function write_head_new() : boolean;
begin
  return !dma_in_reset & write_count > 0
       & write_queue[0].reads_first = 0
       & !(write_ret_valid & write_ret_tag = write_tag);
end;

-- Reads and writes of one address keep their acceptance order. A new
-- request counts the entries of the other queue that must retire first.
function writes_before_read(a : Addr) : 0..WRITE_DEPTH;
var count : 0..WRITE_DEPTH;
begin
  count := 0;
  for i : 0..WRITE_DEPTH - 1 do
    if i < write_count then
      if write_queue[i].kind = WRITE & write_queue[i].addr = a then
        count := i + 1;
      end;
    end;
  end;
  return count;
end;

function reads_before_write(a : Addr) : 0..READ_DEPTH;
var count : 0..READ_DEPTH;
begin
  count := 0;
  for i : 0..READ_DEPTH - 1 do
    if i < read_count then
      if read_queue[i] = a then
        count := i + 1;
      end;
    end;
  end;
  return count;
end;

function read_head_valid() : boolean;
begin
  return !dma_in_reset & read_count > 0 & !response_valid
       & read_writes_first[0] = 0;
end;

function read_head_new() : boolean;
begin
  return read_head_valid()
       & !(read_ret_valid & read_ret_tag = read_tag);
end;

function router_write_pending(a : Addr) : boolean;
begin
  for i : 0..WRITE_DEPTH - 1 do
    if i < router_write_count then
      if router_writes[i].kind = WRITE & router_writes[i].addr = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function dma_request_pending() : boolean;
begin
  return slot_valid & !slot_granted;
end;

-- A configuration packet left over from before a DMA reset still counts,
-- so no later packet takes effect ahead of it.
function bridge_holds_write_head() : boolean;
begin
  return (slot_valid & slot_channel = WRITE_CHANNEL) | config_pending;
end;

procedure clear_slot();
begin
  slot_valid := false;
  undefine slot_channel;
  undefine slot_tag;
  undefine slot_addr;
  undefine slot_data;
  undefine slot_granted;
end;

procedure clear_config();
begin
  config_pending := false;
  undefine config_tag;
  undefine config_data;
  undefine config_orphan;
end;

procedure clear_returns();
begin
  write_ret_valid := false;
  undefine write_ret_tag;
  read_ret_valid := false;
  undefine read_ret_tag;
  undefine read_ret_data;
end;

procedure clear_bundle(var b : Bundle);
begin
  b.valid := false;
  undefine b.addr;
  undefine b.pair;
end;

procedure clear_replay();
begin
  replay.valid := false;
  undefine replay.addr;
  undefine replay.ld0;
  undefine replay.ld1;
end;

procedure check_load(a : Addr);
begin
  -- the core owns a buffer only once every write to it is done
  if !router_write_pending(a) & last_known[a] then
    assert memory[a] = last_value[a] "load returns stale data";
  end;
end;

startstate
begin
  dma_in_reset := false;
  undefine write_queue;
  write_count := 0;
  write_tag := 0;
  undefine read_queue;
  undefine read_writes_first;
  read_count := 0;
  read_tag := 0;
  response_valid := false;
  undefine response_data;

  core_in_reset := false;
  bridge_dma_reset := false;
  clear_slot();
  clear_config();
  clear_returns();
  priority := 0;
  guard_count := 0;

  if STREAMING then
    port.valid := true;
    port.addr := 0;
    port.pair := false;
  else
    clear_bundle(port);
  end;
  core_stall := false;
  clear_bundle(in_stage);
  clear_replay();

  for a : Addr do
    memory[a] := 0;
    last_value[a] := 0;
    last_known[a] := true;
  end;
  undefine router_writes;
  router_write_count := 0;
  undefine router_reads;
  router_read_count := 0;
  dma_wait := 0;
  core_resets_left := 1;
  dma_resets_left := 1;
end;

-- router side of the DMA port

ruleset a : DmaAddr; d : Value do
  rule "router sends write"
    !dma_in_reset & !core_in_reset & write_count < WRITE_DEPTH
  ==>
  begin
    assert router_write_count = write_count "write queue and router disagree";
    write_queue[write_count].kind := WRITE;
    write_queue[write_count].addr := a;
    write_queue[write_count].data := d;
    write_queue[write_count].reads_first := reads_before_write(a);
    write_count := write_count + 1;
    router_writes[router_write_count].kind := WRITE;
    router_writes[router_write_count].addr := a;
    router_writes[router_write_count].data := d;
    router_write_count := router_write_count + 1;
    last_value[a] := d;
    last_known[a] := true;
  end;
end;

ruleset d : Value do
  rule "router sends priority packet"
    !dma_in_reset & !core_in_reset & write_count < WRITE_DEPTH
  ==>
  begin
    write_queue[write_count].kind := CONFIG;
    undefine write_queue[write_count].addr;
    write_queue[write_count].data := d;
    write_queue[write_count].reads_first := 0;
    write_count := write_count + 1;
    router_writes[router_write_count].kind := CONFIG;
    undefine router_writes[router_write_count].addr;
    router_writes[router_write_count].data := d;
    router_write_count := router_write_count + 1;
  end;
end;

ruleset a : DmaAddr do
  rule "router sends read"
    !dma_in_reset & !core_in_reset & read_count < READ_DEPTH
  ==>
  begin
    read_queue[read_count] := a;
    read_writes_first[read_count] := writes_before_read(a);
    read_count := read_count + 1;
    router_reads[router_read_count].addr := a;
    router_reads[router_read_count].expected := last_value[a];
    router_reads[router_read_count].exact := last_known[a];
    router_read_count := router_read_count + 1;
  end;
end;

rule "router takes response"
  response_valid
==>
begin
  assert router_read_count > 0 "response with no read outstanding";
  if router_reads[0].exact then
    assert response_data = router_reads[0].expected "read returns wrong data";
  end;
  for i : 0..READ_DEPTH - 1 do
    router_reads[i] := router_reads[i + 1];
  end;
  undefine router_reads[READ_DEPTH];
  router_read_count := router_read_count - 1;
  response_valid := false;
  undefine response_data;
end;

-- vlsu_dma pops a head that the bridge has retired

rule "dma pops write head"
  !dma_in_reset & write_count > 0
  & write_ret_valid & write_ret_tag = write_tag
==>
begin
  assert router_write_count > 0 "dma_wr_done with no packet outstanding";
  assert router_writes[0].kind = write_queue[0].kind "dma_wr_done out of order";
  if write_queue[0].kind = WRITE then
    assert router_writes[0].addr = write_queue[0].addr "dma_wr_done out of order";
    assert memory[write_queue[0].addr] = write_queue[0].data
      "dma_wr_done before the write landed";
  else
    assert priority = write_queue[0].data
      "dma_wr_done before the configuration took effect";
  end;
  for i : 0..WRITE_DEPTH - 1 do
    if i < WRITE_DEPTH - 1 then
      write_queue[i] := write_queue[i + 1];
      router_writes[i] := router_writes[i + 1];
    end;
  end;
  undefine write_queue[WRITE_DEPTH - 1];
  undefine router_writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;
  router_write_count := router_write_count - 1;
  write_tag := 1 - write_tag;
  for i : 0..READ_DEPTH - 1 do
    if i < read_count then
      if read_writes_first[i] > 0 then
        read_writes_first[i] := read_writes_first[i] - 1;
      end;
    end;
  end;
end;

rule "dma pops read head"
  !dma_in_reset & read_count > 0
  & read_ret_valid & read_ret_tag = read_tag
==>
begin
  assert !response_valid "read retired with the response buffer full";
  response_valid := true;
  response_data := read_ret_data;
  for i : 0..READ_DEPTH - 1 do
    if i < READ_DEPTH - 1 then
      read_queue[i] := read_queue[i + 1];
      read_writes_first[i] := read_writes_first[i + 1];
    end;
  end;
  undefine read_queue[READ_DEPTH - 1];
  undefine read_writes_first[READ_DEPTH - 1];
  read_count := read_count - 1;
  read_tag := 1 - read_tag;
  for i : 0..WRITE_DEPTH - 1 do
    if i < write_count then
      if write_queue[i].reads_first > 0 then
        write_queue[i].reads_first := write_queue[i].reads_first - 1;
      end;
    end;
  end;
end;

-- bridge takes new heads

rule "bridge takes write head"
  !core_in_reset & !bridge_dma_reset & write_head_new()
  & !bridge_holds_write_head()
  & (write_queue[0].kind = CONFIG
     | (!slot_valid & (priority = 0 | !read_head_new())))
==>
begin
  if write_queue[0].kind = CONFIG then
    if config_pending then
      -- an orphan packet from before a DMA reset is still waiting
      error "configuration register already holds a packet";
    end;
    config_pending := true;
    config_tag := write_tag;
    config_data := write_queue[0].data;
    config_orphan := false;
  else
    slot_valid := true;
    slot_channel := WRITE_CHANNEL;
    slot_tag := write_tag;
    slot_addr := write_queue[0].addr;
    slot_data := write_queue[0].data;
    slot_granted := false;
  end;
end;

rule "bridge takes read head"
  !core_in_reset & !bridge_dma_reset & read_head_new()
  & !slot_valid
  & (priority = 1 | !write_head_new() | write_queue[0].kind = CONFIG
     | bridge_holds_write_head())
==>
begin
  slot_valid := true;
  slot_channel := READ_CHANNEL;
  slot_tag := read_tag;
  slot_addr := read_queue[0];
  undefine slot_data;
  slot_granted := false;
end;

rule "bridge retires write"
  !core_in_reset & !bridge_dma_reset
  & slot_valid & slot_granted & slot_channel = WRITE_CHANNEL
==>
begin
  if write_ret_valid & write_ret_tag = slot_tag then
    error "write retired twice";
  end;
  write_ret_valid := true;
  write_ret_tag := slot_tag;
  clear_slot();
end;

rule "bridge retires read"
  !core_in_reset & !bridge_dma_reset
  & slot_valid & slot_granted & slot_channel = READ_CHANNEL
==>
begin
  if read_ret_valid & read_ret_tag = slot_tag then
    error "read retired twice";
  end;
  read_ret_valid := true;
  read_ret_tag := slot_tag;
  read_ret_data := slot_data;
  clear_slot();
end;

-- DMA reset seen through the synchronous crossing
rule "bridge follows dma_in_reset"
  !core_in_reset & bridge_dma_reset != dma_in_reset
==>
begin
  bridge_dma_reset := dma_in_reset;
  if dma_in_reset then
    -- a granted write has already landed, but its retire is dropped so
    -- that its stale tag can never match a head after the reset
    clear_slot();
    clear_returns();
    if config_pending then
      config_orphan := true;
    end;
    guard_count := 0;
    dma_wait := 0;
  end;
end;

-- one core cycle: arbitration in AG, IN and replay latch, stall register

ruleset choice : 0..4 do
  rule "core cycle"
    !core_in_reset
    & (!STREAMING | choice = 1 | choice = 2)
  ==>
  var
    use_replay : boolean;
    a : Addr;
    ld0 : boolean;
    ld1 : boolean;
    dma_pending : boolean;
    force : boolean;
    dma_wins : boolean;
    ld0_wins : boolean;
    ld1_wins : boolean;
    apply_config : boolean;
    taken : boolean;
  begin
    -- AG source
    use_replay := replay.valid;
    ld0 := false;
    ld1 := false;
    if use_replay then
      a := replay.addr;
      ld0 := replay.ld0;
      ld1 := replay.ld1;
    elsif in_stage.valid then
      a := in_stage.addr;
      ld0 := true;
      ld1 := in_stage.pair;
    end;

    apply_config := config_pending & !in_stage.valid & !replay.valid;

    -- per-bank arbitration
    dma_pending := dma_request_pending() & !bridge_dma_reset;
    force := ECO_GUARD & dma_pending & guard_count = GUARD_LIMIT;
    dma_wins := false;
    ld0_wins := false;
    ld1_wins := false;
    if force & (ld0 | ld1) & a = slot_addr then
      dma_wins := true;
    else
      ld0_wins := ld0;
      ld1_wins := ld1 & !ld0;
      dma_wins := dma_pending & !((ld0 | ld1) & a = slot_addr);
    end;

    -- grants
    if ld0_wins then
      check_load(a);
    end;
    if ld1_wins then
      check_load(a);
    end;
    if dma_wins then
      if slot_channel = WRITE_CHANNEL then
        if config_pending & config_orphan then
          error "write takes effect ahead of an earlier configuration packet";
        end;
        memory[slot_addr] := slot_data;
      else
        slot_data := memory[slot_addr];
      end;
      slot_granted := true;
    end;

    -- starvation guard and its observer
    if dma_pending & !dma_wins then
      if guard_count < GUARD_LIMIT then
        guard_count := guard_count + 1;
      end;
      if dma_wait <= GUARD_LIMIT then
        dma_wait := dma_wait + 1;
      end;
    else
      guard_count := 0;
      dma_wait := 0;
    end;
    if !ECO_GUARD then
      guard_count := 0;
      dma_wait := 0;
    end;

    -- configuration write
    if apply_config then
      priority := config_data;
      if !config_orphan then
        if write_ret_valid & write_ret_tag = config_tag then
          error "configuration retired twice";
        end;
        write_ret_valid := true;
        write_ret_tag := config_tag;
      end;
      clear_config();
    end;

    -- replay latch and IN
    ld0 := ld0 & !ld0_wins;
    ld1 := ld1 & !ld1_wins;
    taken := !core_stall;
    if taken & replay.valid then
      error "bundle taken while a replay is pending";
    end;
    if ld0 | ld1 then
      replay.valid := true;
      replay.addr := a;
      replay.ld0 := ld0;
      replay.ld1 := ld1;
    else
      clear_replay();
    end;
    if !use_replay then
      if taken then
        in_stage := port;
      else
        clear_bundle(in_stage);
      end;
    elsif taken then
      error "IN overwritten while its bundle waits";
    end;

    -- core presents the next bundle once this one is taken
    if taken then
      switch choice
      case 0:
        clear_bundle(port);
      case 1, 2:
        port.valid := true;
        port.addr := 0;
        port.pair := choice = 2;
      case 3, 4:
        port.valid := true;
        port.addr := 1;
        port.pair := choice = 4;
      end;
    end;

    core_stall := replay.valid | config_pending;
  end;
end;

-- resets, each alone, once per run, at any time

rule "core reset asserted"
  !STREAMING & !core_in_reset & !dma_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := 0;
  core_in_reset := true;
  clear_slot();
  clear_config();
  clear_returns();
  priority := 0;
  guard_count := 0;
  dma_wait := 0;
  clear_bundle(port);
  core_stall := true;
  clear_bundle(in_stage);
  clear_replay();
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
  core_stall := false;
end;

rule "DMA reset asserted"
  !STREAMING & !dma_in_reset & !core_in_reset & dma_resets_left > 0
==>
begin
  dma_resets_left := 0;
  dma_in_reset := true;
  undefine write_queue;
  write_count := 0;
  write_tag := 0;
  undefine read_queue;
  undefine read_writes_first;
  read_count := 0;
  read_tag := 0;
  response_valid := false;
  undefine response_data;

  -- router view: queued writes may or may not have landed
  for i : 0..WRITE_DEPTH - 1 do
    if i < router_write_count then
      if router_writes[i].kind = WRITE then
        last_known[router_writes[i].addr] := false;
      end;
    end;
  end;
  undefine router_writes;
  router_write_count := 0;
  undefine router_reads;
  router_read_count := 0;
end;

-- the reset lasts at least one clk_dma cycle, two core cycles, so the
-- bridge has seen it before it ends
rule "DMA reset released"
  dma_in_reset & bridge_dma_reset
==>
begin
  dma_in_reset := false;
end;

-- properties

invariant "guard bounds the wait"
  !ECO_GUARD | dma_wait <= GUARD_LIMIT;

invariant "no data beside an idle response"
  response_valid | isundefined(response_data);

liveness "DMA request eventually granted"
  !dma_request_pending();

liveness "write channel drains"
  (STREAMING & !ECO_GUARD) | write_count = 0;

liveness "read channel drains"
  (STREAMING & !ECO_GUARD) | (read_count = 0 & !response_valid);

liveness "configuration applied"
  !config_pending;
