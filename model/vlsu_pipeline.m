-- Cycle model of IN, AG and the replay latch against the pointer file

const
  GENERATORS : 2;
  POINTERS : 2;
  ADDRESSES : 2;

type
  Gen : 0..GENERATORS - 1;
  Ptr : 0..POINTERS - 1;
  Address : 0..ADDRESSES - 1;
  Bank : 0..1;
  Sequence : 0..1;

  -- a request as it sits in IN; mode 1 is a post-increment by one
  Request : record
    valid : boolean;
    pred : boolean;
    ptr : Ptr;
    mode : 0..1;
    writer : boolean;
  end;

  Bundle : record
    valid : boolean;
    sequence : Sequence;
    request : array [Gen] of Request;
  end;

  -- a request waiting in the replay latch keeps the address it read
  Waiting : record
    pending : boolean;
    ptr : Ptr;
    mode : 0..1;
    writer : boolean;
    addr : Address;
    expected : Address;
  end;

  Latch : record
    valid : boolean;
    sequence : Sequence;
    request : array [Gen] of Waiting;
  end;

var
  pointer : array [Ptr] of Address;
  core_stall : boolean;
  in_stage : Bundle;
  replay : Latch;
  config_pending : boolean;
  config_ptr : Ptr;
  config_value : Address;
  dma_pending : boolean;
  dma_bank : Bank;

  -- reference pointer file, updated one whole bundle at a time in order
  reference : array [Ptr] of Address;
  next_sequence : Sequence;
  expected_sequence : Sequence;

function bank_of(a : Address) : Bank;
begin
  return a % 2;
end;

function step(a : Address; mode : 0..1) : Address;
begin
  return (a + mode) % ADDRESSES;
end;

procedure clear_bundle(var b : Bundle);
begin
  b.valid := false;
  undefine b.sequence;
  for g : Gen do
    b.request[g].valid := false;
    undefine b.request[g].pred;
    undefine b.request[g].ptr;
    undefine b.request[g].mode;
    undefine b.request[g].writer;
  end;
end;

procedure clear_waiting(var w : Waiting);
begin
  w.pending := false;
  undefine w.ptr;
  undefine w.mode;
  undefine w.writer;
  undefine w.addr;
  undefine w.expected;
end;

procedure clear_latch();
begin
  replay.valid := false;
  undefine replay.sequence;
  for g : Gen do
    clear_waiting(replay.request[g]);
  end;
end;

-- choice 0: no request, 1: predicated off, 2..5: pointer and mode
procedure set_request(var r : Request; choice : 0..5);
begin
  undefine r.writer;
  if choice = 0 then
    r.valid := false;
    undefine r.pred;
    undefine r.ptr;
    undefine r.mode;
  elsif choice = 1 then
    r.valid := true;
    r.pred := false;
    undefine r.ptr;
    undefine r.mode;
  else
    r.valid := true;
    r.pred := true;
    r.ptr := (choice - 2) / 2;
    r.mode := (choice - 2) % 2;
  end;
end;

function active(r : Request) : boolean;
begin
  return r.valid & r.pred;
end;

startstate
begin
  for p : Ptr do
    pointer[p] := 0;
    reference[p] := 0;
  end;
  core_stall := false;
  clear_bundle(in_stage);
  clear_latch();
  config_pending := false;
  undefine config_ptr;
  undefine config_value;
  dma_pending := false;
  undefine dma_bank;
  next_sequence := 0;
  expected_sequence := 0;
end;

-- One core cycle, in which a bundle, a configuration packet and a DMA
-- request may arrive
ruleset load_choice : 0..5; store_choice : 0..5;
        config_choice : 0..POINTERS * ADDRESSES; dma_choice : 0..2 do
  rule "core cycle"
    (config_choice = 0 | !config_pending)
    & (dma_choice = 0 | !dma_pending)
  ==>
  var
    work : Latch;
    first : boolean;
    need : array [Bank] of boolean;
    granted : array [Gen] of boolean;
    apply_config : boolean;
    taken : boolean;
    writer_seen : array [Ptr] of boolean;
  begin
    -- AG source: the replay latch, or the bundle in IN reading the pointers
    first := !replay.valid & in_stage.valid;
    if replay.valid then
      work := replay;
    elsif in_stage.valid then
      assert in_stage.sequence = expected_sequence "bundle out of order";
      work.valid := true;
      work.sequence := in_stage.sequence;
      for g : Gen do
        if active(in_stage.request[g]) then
          work.request[g].pending := true;
          work.request[g].ptr := in_stage.request[g].ptr;
          work.request[g].mode := in_stage.request[g].mode;
          work.request[g].writer := in_stage.request[g].writer;
          work.request[g].addr := pointer[in_stage.request[g].ptr];
          work.request[g].expected := reference[in_stage.request[g].ptr];
        else
          clear_waiting(work.request[g]);
        end;
      end;
      -- reference: the whole bundle takes effect at once
      for g : Gen do
        if active(in_stage.request[g]) & in_stage.request[g].writer then
          reference[in_stage.request[g].ptr] :=
            step(reference[in_stage.request[g].ptr], in_stage.request[g].mode);
        end;
      end;
    else
      work.valid := false;
      undefine work.sequence;
      for g : Gen do
        clear_waiting(work.request[g]);
      end;
    end;

    apply_config := config_pending & !in_stage.valid & !replay.valid;

    -- per-bank arbitration, generator 0 ranks above generator 1, DMA last
    for b : Bank do
      need[b] := false;
    end;
    for g : Gen do
      granted[g] := false;
      if work.request[g].pending then
        if !need[bank_of(work.request[g].addr)] then
          granted[g] := true;
        end;
        need[bank_of(work.request[g].addr)] := true;
      end;
    end;
    if dma_pending & !need[dma_bank] then
      dma_pending := false;
      undefine dma_bank;
    end;

    -- grants and commits
    for p : Ptr do
      writer_seen[p] := false;
    end;
    for g : Gen do
      if granted[g] then
        assert work.request[g].addr = work.request[g].expected
          "request uses a pointer value other than its bundle's";
        if work.request[g].writer then
          assert !writer_seen[work.request[g].ptr] "two writers of one pointer";
          writer_seen[work.request[g].ptr] := true;
          pointer[work.request[g].ptr] :=
            step(work.request[g].addr, work.request[g].mode);
        end;
        clear_waiting(work.request[g]);
      end;
    end;

    if apply_config then
      assert !writer_seen[config_ptr] "configuration write meets a commit";
      pointer[config_ptr] := config_value;
      reference[config_ptr] := config_value;
      config_pending := false;
      undefine config_ptr;
      undefine config_value;
    end;

    -- replay latch
    if work.valid & (work.request[0].pending | work.request[1].pending) then
      replay := work;
    else
      if work.valid then
        expected_sequence := (expected_sequence + 1) % 2;
      end;
      clear_latch();
    end;

    -- IN and the port
    taken := !core_stall;
    if taken & !first & in_stage.valid then
      error "IN overwritten while its bundle waits";
    end;
    if taken then
      -- the core is free to offer any bundle, so the one it held at the
      -- port is chosen when it is taken
      if load_choice = 0 & store_choice = 0 then
        clear_bundle(in_stage);
      else
        in_stage.valid := true;
        in_stage.sequence := next_sequence;
        next_sequence := (next_sequence + 1) % 2;
        set_request(in_stage.request[0], load_choice);
        set_request(in_stage.request[1], store_choice);

        -- single writer per pointer, chosen in IN
        for p : Ptr do
          writer_seen[p] := false;
        end;
        for g : Gen do
          if active(in_stage.request[g]) then
            in_stage.request[g].writer := !writer_seen[in_stage.request[g].ptr];
            writer_seen[in_stage.request[g].ptr] := true;
          end;
        end;
      end;
    elsif first then
      clear_bundle(in_stage);
    end;

    -- arrivals
    if config_choice > 0 then
      config_pending := true;
      config_ptr := (config_choice - 1) / ADDRESSES;
      config_value := (config_choice - 1) % ADDRESSES;
    end;
    if dma_choice > 0 then
      dma_pending := true;
      dma_bank := dma_choice - 1;
    end;

    core_stall := replay.valid | config_pending;
  end;
end;

-- with no replay pending, the pointer file equals the reference
invariant "no lost update"
  replay.valid | forall p : Ptr do pointer[p] = reference[p] end;

liveness "replay finishes"
  !replay.valid;

liveness "configuration applied"
  !config_pending;
