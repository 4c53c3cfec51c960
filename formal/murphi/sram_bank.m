-- ===========================================================================
-- sram_bank.m
-- One SRAM bank's read-modify-write pipeline, cycle by cycle
-- ===========================================================================

const
  -- A non-zero BROKEN plants a fault: 1 takes END without waiting for the
  -- pass's writes, 2 applies a host reset without draining issued writes,
  -- 3 lets END miss a write or reservation in the grant register, 4 lets a
  -- read miss a write in the grant register, and 5 serves the peak-hold
  -- stream while it rests.
  BROKEN        : 0;
  HOST_RESETS   : 1;     -- host resets of sram in one run
  CLOCK_LOSSES  : 1;     -- sram clock losses in one run
  SNAPSHOTS     : true;
  PEAK_FOLDS    : true;

  PIXELS        : 2;     -- pixel words per region in this bank
  FIRINGS       : 2;     -- passes per frame
  AMPLITUDES    : 2;     -- peak-hold amplitudes 1 .. AMPLITUDES
  ZBT_LATENCY   : 2;     -- data phase, cycles after the address
  WRITE_OFFSET  : 3;     -- RMW write address, cycles after its read address
  SLOT_PERIOD   : 4;     -- readout slot, one cycle in SLOT_PERIOD
  QUEUE_DEPTH   : 2;     -- img to sram FIFO, entries
  PEAK_STALL    : 3;     -- cycles the peak-hold stream rests after it is served

type
  pixel_t       : 0 .. PIXELS - 1;
  firing_t      : 0 .. FIRINGS - 1;
  region_t      : 0 .. 1;
  value_t       : 0 .. FIRINGS + 1;     -- FIRINGS + 1 stands for any larger sum
  stamp_t       : 1 .. 2;
  age_t         : 1 .. ZBT_LATENCY;
  rmw_age_t     : 1 .. WRITE_OFFSET;
  phase_t       : 0 .. SLOT_PERIOD - 1;
  queue_index_t : 0 .. QUEUE_DEPTH - 1;
  queue_count_t : 0 .. QUEUE_DEPTH;
  pixel_count_t : 0 .. PIXELS;
  firing_count_t: 0 .. FIRINGS;

  space_t       : enum { ACC, PEAK, SNAP };
  tag_t         : enum { TAG_RMW, TAG_FRAME, TAG_READOUT, TAG_WRITE };
  operation_t   : enum { OP_ADD, OP_MAX };
  entry_kind_t  : enum { E_OPEN, E_PIXEL, E_END };
  pass_state_t  : enum { PC_OPEN, PC_PIXELS, PC_END, PC_WAIT };
  envelope_t    : enum { ENV_IDLE, ENV_READ, ENV_FOLD };
  snapshot_t    : enum { SNAP_IDLE, SNAP_REQUESTED, SNAP_COPY, SNAP_READOUT };

  address_t : record
    space  : space_t;
    region : region_t;     -- ACC only
    word   : pixel_t;      -- pixel, or snapshot word (the firing)
  end;

  command_t : record
    valid   : boolean;
    write   : boolean;
    address : address_t;
    value   : value_t;     -- write data
    tag     : tag_t;
    stream  : boolean;     -- belongs to the accumulator stream
  end;

  reservation_t : record
    valid     : boolean;
    address   : address_t;
    operation : operation_t;
    operand   : value_t;
    old       : value_t;   -- defined once the read data is back
  end;

  entry_t : record
    kind     : entry_kind_t;
    region   : region_t;
    first    : boolean;
    snapshot : boolean;
    word     : pixel_t;
    firing   : firing_t;
  end;

  peak_entry_t : record
    last  : boolean;       -- frame marker
    word  : pixel_t;
    value : value_t;
  end;

var
  -- SRAM array
  acc_memory    : array [region_t] of array [pixel_t] of value_t;
  peak_memory   : array [pixel_t] of value_t;
  snap_memory   : array [firing_t] of value_t;

  -- controller tables
  grant         : command_t;      -- chosen by the select stage, issued next
  grant_reserve : reservation_t;  -- the reservation that the grant makes
  grant_reserved: boolean;        -- the grant is the reserved write
  pins          : array [age_t] of command_t;
  reservations  : array [rmw_age_t] of reservation_t;
  phase         : phase_t;        -- defined while the readout is enabled
  armed         : 0 .. WRITE_OFFSET + 1;
  peak_stall    : 0 .. PEAK_STALL;

  -- accumulator stream and pass
  acc_queue     : array [queue_index_t] of entry_t;
  acc_count     : queue_count_t;
  pass_open     : boolean;
  pass_region   : region_t;
  pass_first    : boolean;
  pass_snapshot : boolean;
  drained       : boolean;        -- pass_drained on its way to img

  -- peak-hold stream
  peak_queue    : array [queue_index_t] of peak_entry_t;
  peak_count    : queue_count_t;

  -- frame reader
  reader_pending: boolean;        -- frame_read_start crossing to sram
  reader_active : boolean;
  reader_region : region_t;
  reader_issued : pixel_count_t;
  reader_back   : pixel_count_t;

  -- snapshot
  snap_state    : snapshot_t;
  snap_stamp    : stamp_t;
  snap_damaged  : boolean;
  readout_issued: firing_count_t;
  readout_back  : firing_count_t;

  -- host reset and clock loss
  reset_request : boolean;
  resets_left   : 0 .. HOST_RESETS;
  losses_left   : 0 .. CLOCK_LOSSES;

  -- img side pass control
  pc_state      : pass_state_t;
  pc_region     : region_t;
  pc_firing     : firing_t;
  pc_snapshot   : boolean;
  pc_reopen     : boolean;        -- the pass is opened again after a reset
  pc_sent       : array [pixel_t] of boolean;

  -- envelope
  env_state     : envelope_t;
  env_region    : region_t;
  env_flagged   : boolean;
  env_next      : pixel_count_t;

  -- expected results
  frame_complete: array [region_t] of boolean;
  frame_started : array [region_t] of boolean;   -- envelope accepted the frame
  frame_flagged : array [region_t] of boolean;
  peak_valid    : boolean;
  peak_expected : array [pixel_t] of value_t;

-- ---------------------------------------------------------------------------
-- Functions and procedures
-- ---------------------------------------------------------------------------
function same_address(a : address_t; b : address_t) : boolean;
begin
  if a.space != b.space | a.word != b.word then return false; endif;
  if a.space = ACC then return a.region = b.region; endif;
  return true;
end;

function readout_enabled() : boolean;
begin
  return snap_state = SNAP_READOUT;
end;

-- The slot is given to the readout only once every RMW reserved before the
-- readout was enabled has issued its write.
function readout_armed() : boolean;
begin
  return readout_enabled() & armed = WRITE_OFFSET + 1;
end;

-- A write may not land on the readout slot or just before it, where it
-- would force a turnaround on the readout read. The offset counts from
-- the current cycle.
function write_slot_free(offset : 0 .. WRITE_OFFSET + 1) : boolean;
var p : 0 .. 2 * SLOT_PERIOD;
begin
  if !readout_enabled() then return true; endif;
  p := (phase + offset) % SLOT_PERIOD;
  return p != 0 & p != SLOT_PERIOD - 1;
end;

function last_write() : boolean;
begin
  return pins[1].valid & pins[1].write;
end;

-- A read chosen now issues in the next cycle, after the grant's access.
function read_slot_free() : boolean;
begin
  if grant.valid & grant.write & BROKEN != 4 then return false; endif;
  return !readout_enabled() | (phase + 1) % SLOT_PERIOD != 0;
end;

-- The grant register writes, or reserves a write, in the given space.
function grant_writes(space : space_t) : boolean;
begin
  return grant.valid & grant.address.space = space & (grant.write | grant_reserve.valid);
end;

function acc_writes_pending() : boolean;
begin
  if BROKEN != 3 & grant.valid & grant.stream & (grant.write | grant_reserve.valid) then
    return true;
  endif;
  for a : rmw_age_t do
    if reservations[a].valid & reservations[a].address.space != PEAK then return true; endif;
  endfor;
  for a : age_t do
    if pins[a].valid & pins[a].write & pins[a].stream then return true; endif;
  endfor;
  return false;
end;

function peak_pending(word : pixel_t) : boolean;
begin
  if grant_writes(PEAK) & grant.address.word = word then return true; endif;
  for a : rmw_age_t do
    if reservations[a].valid & reservations[a].address.space = PEAK &
       reservations[a].address.word = word then return true; endif;
  endfor;
  for a : age_t do
    if pins[a].valid & pins[a].write & pins[a].address.space = PEAK &
       pins[a].address.word = word then return true; endif;
  endfor;
  return false;
end;

function peak_writes_pending() : boolean;
begin
  for w : pixel_t do
    if peak_pending(w) then return true; endif;
  endfor;
  return false;
end;

function writes_pending() : boolean;
begin
  if grant.valid & (grant.write | grant_reserve.valid) then return true; endif;
  for a : rmw_age_t do
    if reservations[a].valid then return true; endif;
  endfor;
  for a : age_t do
    if pins[a].valid & pins[a].write then return true; endif;
  endfor;
  return false;
end;

-- A new access must not touch a word owned by an RMW whose write is not yet
-- issued. The age WRITE_OFFSET entry is excluded because its write is the
-- access being issued.
procedure check_ownership(c : command_t);
begin
  for a : rmw_age_t do
    if a < WRITE_OFFSET & reservations[a].valid then
      assert !same_address(reservations[a].address, c.address)
        "ownership: access to a word whose read-modify-write is in flight";
    endif;
  endfor;
end;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_reservation(var r : reservation_t);
begin
  undefine r;
  r.valid := false;
end;

procedure pop_acc();
begin
  for i : queue_index_t do
    if i < QUEUE_DEPTH - 1 then acc_queue[i] := acc_queue[i + 1]; endif;
  endfor;
  undefine acc_queue[QUEUE_DEPTH - 1];
  acc_count := acc_count - 1;
end;

procedure pop_peak();
begin
  for i : queue_index_t do
    if i < QUEUE_DEPTH - 1 then peak_queue[i] := peak_queue[i + 1]; endif;
  endfor;
  undefine peak_queue[QUEUE_DEPTH - 1];
  peak_count := peak_count - 1;
end;

procedure push_acc(e : entry_t);
begin
  acc_queue[acc_count] := e;
  acc_count := acc_count + 1;
end;

-- ---------------------------------------------------------------------------
-- Domain reset, after the drain or on a lost clock
-- ---------------------------------------------------------------------------
procedure reset_domain(clock_lost : boolean);
begin
  if clock_lost then
    -- Writes that never reached the pins leave their words undefined in
    -- practice; a fixed value stands for that.
    for a : rmw_age_t do
      if reservations[a].valid then
        if reservations[a].address.space = ACC then
          acc_memory[reservations[a].address.region][reservations[a].address.word] := 0;
        elsif reservations[a].address.space = PEAK then
          peak_memory[reservations[a].address.word] := 0;
        endif;
      endif;
    endfor;
    for a : age_t do
      if pins[a].valid & pins[a].write then
        if pins[a].address.space = ACC then
          acc_memory[pins[a].address.region][pins[a].address.word] := 0;
        elsif pins[a].address.space = PEAK then
          peak_memory[pins[a].address.word] := 0;
        else
          snap_memory[pins[a].address.word] := 0;
        endif;
      endif;
    endfor;
    peak_valid := false;
  else
    assert !writes_pending() "reset: a write was issued and has not delivered its data";
  endif;

  clear_command(grant);
  clear_reservation(grant_reserve);
  grant_reserved := false;
  for a : age_t do clear_command(pins[a]); endfor;
  for a : rmw_age_t do clear_reservation(reservations[a]); endfor;
  if readout_enabled() then phase := 0; endif;
  armed := 0;
  peak_stall := 0;
  undefine acc_queue;
  acc_count := 0;
  undefine peak_queue;
  peak_count := 0;
  pass_open := false;
  undefine pass_region;
  undefine pass_first;
  undefine pass_snapshot;
  reset_request := false;

  -- The frame being accumulated and the frame being read are flagged.
  if !pc_snapshot then frame_flagged[pc_region] := true; endif;
  if pc_snapshot & snap_state = SNAP_COPY then snap_damaged := true; endif;
  if reader_pending | reader_active then frame_flagged[reader_region] := true; endif;
  reader_pending := false;
  reader_active := false;
  undefine reader_region;
  reader_issued := 0;
  reader_back := 0;
  readout_issued := 0;
  readout_back := 0;

  -- img side: an open pass is opened again, a closed one is reported
  -- drained, and a frame read or fold in progress is abandoned.
  drained := false;
  if pc_state = PC_PIXELS | pc_state = PC_END then
    pc_state := PC_OPEN;
    pc_reopen := true;
  elsif pc_state = PC_WAIT then
    drained := true;
  endif;
  if env_state != ENV_IDLE then
    env_state := ENV_IDLE;
    undefine env_region;
    undefine env_flagged;
    env_next := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- One sram cycle
-- ---------------------------------------------------------------------------
-- The grant register holds the access that the select stage chose in the
-- cycle before. It is issued first, and the select stage then chooses the
-- access of the next cycle, seeing the issued access through the grant
-- register.
procedure clock_cycle();
var
  issue         : command_t;
  reserve       : reservation_t;
  next          : command_t;
  next_reserve  : reservation_t;
  next_reserved : boolean;
  hold          : boolean;
  peak_rests    : boolean;
  read_value    : value_t;
  head          : entry_t;
begin
  -- Issue
  issue := grant;
  reserve := grant_reserve;
  if grant_reserved then
    assert reservations[WRITE_OFFSET].valid "reserved write issued without its reservation";
    assert !isundefined(reservations[WRITE_OFFSET].old) "RMW write issued before its read data";
    if reservations[WRITE_OFFSET].operation = OP_ADD then
      if reservations[WRITE_OFFSET].old >= FIRINGS then
        issue.value := FIRINGS + 1;
      else
        issue.value := reservations[WRITE_OFFSET].old + reservations[WRITE_OFFSET].operand;
      endif;
    elsif reservations[WRITE_OFFSET].old >= reservations[WRITE_OFFSET].operand then
      issue.value := reservations[WRITE_OFFSET].old;
    else
      issue.value := reservations[WRITE_OFFSET].operand;
    endif;
    if readout_armed() then
      assert write_slot_free(0) "RMW write landed on the readout slot";
    endif;
  endif;

  -- Ownership and turnaround of the access issued in this cycle
  if issue.valid then
    if !grant_reserved then
      check_ownership(issue);
    endif;
    if !issue.write then
      assert !last_write() "read issued straight after a write";
    endif;
  endif;

  -- Select: reserved write of the RMW whose read left WRITE_OFFSET - 1
  -- cycles ago
  clear_command(next);
  clear_reservation(next_reserve);
  next_reserved := false;
  hold := reset_request & BROKEN != 2;

  if reservations[WRITE_OFFSET - 1].valid then
    next.valid := true;
    next.write := true;
    next.address := reservations[WRITE_OFFSET - 1].address;
    next.tag := TAG_WRITE;
    next.stream := reservations[WRITE_OFFSET - 1].address.space != PEAK;
    next_reserved := true;
  endif;

  -- Select: readout slot
  if !next.valid & !hold & readout_armed() & (phase + 1) % SLOT_PERIOD = 0 then
    assert !(grant.valid & grant.write) "readout slot follows a write";
    if readout_issued < FIRINGS then
      next.valid := true;
      next.write := false;
      next.address.space := SNAP;
      next.address.word := readout_issued;
      next.tag := TAG_READOUT;
      next.stream := false;
      readout_issued := readout_issued + 1;
    endif;
  endif;

  -- Select: peak-hold stream, frame marker drains, pixels are
  -- read-max-write. The handshake and the new head cross the die through
  -- registers, so a served head leaves the queue only after PEAK_STALL
  -- cycles, and the stream rests until then.
  peak_rests := peak_stall > 0;
  if peak_stall > 0 then
    peak_stall := peak_stall - 1;
    if peak_stall = 0 then pop_peak(); endif;
  endif;
  if peak_count > 0 & !hold & (!peak_rests | BROKEN = 5) then
    if peak_queue[0].last then
      if !peak_writes_pending() then peak_stall := PEAK_STALL; endif;
    elsif !next.valid & read_slot_free() & write_slot_free(WRITE_OFFSET + 1) then
      next.valid := true;
      next.write := false;
      next.address.space := PEAK;
      next.address.word := peak_queue[0].word;
      next.tag := TAG_RMW;
      next.stream := false;
      next_reserve.valid := true;
      next_reserve.address := next.address;
      next_reserve.operation := OP_MAX;
      next_reserve.operand := peak_queue[0].value;
      if peak_valid & peak_queue[0].value > peak_expected[peak_queue[0].word] then
        peak_expected[peak_queue[0].word] := peak_queue[0].value;
      endif;
      peak_stall := PEAK_STALL;
    endif;
  endif;

  -- Select: frame reader
  if reader_pending & !reader_active then
    reader_active := true;
    reader_pending := false;
  endif;
  if reader_active & reader_issued < PIXELS & !next.valid & !hold & read_slot_free() then
    next.valid := true;
    next.write := false;
    next.address.space := ACC;
    next.address.region := reader_region;
    next.address.word := reader_issued;
    next.tag := TAG_FRAME;
    next.stream := false;
    reader_issued := reader_issued + 1;
  endif;

  -- Select: accumulator stream
  if acc_count > 0 & !hold then
    head := acc_queue[0];
    switch head.kind
    case E_OPEN:
      if pass_open then error "OPEN while a pass is open"; endif;
      -- A first firing may not overwrite a region that is being read out.
      if !(head.first & (reader_pending | reader_active) & reader_region = head.region) then
        if head.first & !head.snapshot then
          frame_complete[head.region] := false;
          frame_started[head.region] := false;
        endif;
        pass_open := true;
        pass_region := head.region;
        pass_first := head.first;
        pass_snapshot := head.snapshot;
        pop_acc();
      endif;
    case E_END:
      if !pass_open then error "END without an open pass"; endif;
      if BROKEN = 1 | !acc_writes_pending() then
        pass_open := false;
        undefine pass_region;
        undefine pass_first;
        undefine pass_snapshot;
        if drained then error "pass_drained while the previous one is unseen"; endif;
        drained := true;
        pop_acc();
      endif;
    case E_PIXEL:
      if !pass_open then error "pixel without an open pass"; endif;
      if !next.valid then
        if pass_snapshot then
          if write_slot_free(1) then
            next.valid := true;
            next.write := true;
            next.address.space := SNAP;
            next.address.word := head.firing;
            next.value := snap_stamp;
            next.tag := TAG_WRITE;
            next.stream := true;
            pop_acc();
          endif;
        elsif pass_first then
          if write_slot_free(1) then
            next.valid := true;
            next.write := true;
            next.address.space := ACC;
            next.address.region := pass_region;
            next.address.word := head.word;
            next.value := 1;
            next.tag := TAG_WRITE;
            next.stream := true;
            pop_acc();
          endif;
        elsif read_slot_free() & write_slot_free(WRITE_OFFSET + 1) then
          next.valid := true;
          next.write := false;
          next.address.space := ACC;
          next.address.region := pass_region;
          next.address.word := head.word;
          next.tag := TAG_RMW;
          next.stream := true;
          next_reserve.valid := true;
          next_reserve.address := next.address;
          next_reserve.operation := OP_ADD;
          next_reserve.operand := 1;
          pop_acc();
        endif;
      endif;
    endswitch;
  endif;

  -- Data phase of the access issued ZBT_LATENCY cycles ago
  if pins[ZBT_LATENCY].valid then
    if pins[ZBT_LATENCY].write then
      switch pins[ZBT_LATENCY].address.space
      case ACC:
        acc_memory[pins[ZBT_LATENCY].address.region][pins[ZBT_LATENCY].address.word] :=
          pins[ZBT_LATENCY].value;
      case PEAK:
        peak_memory[pins[ZBT_LATENCY].address.word] := pins[ZBT_LATENCY].value;
      case SNAP:
        snap_memory[pins[ZBT_LATENCY].address.word] := pins[ZBT_LATENCY].value;
      endswitch;
    else
      switch pins[ZBT_LATENCY].address.space
      case ACC:
        read_value := acc_memory[pins[ZBT_LATENCY].address.region][pins[ZBT_LATENCY].address.word];
      case PEAK:
        read_value := peak_memory[pins[ZBT_LATENCY].address.word];
      case SNAP:
        read_value := snap_memory[pins[ZBT_LATENCY].address.word];
      endswitch;

      switch pins[ZBT_LATENCY].tag
      case TAG_RMW:
        assert reservations[ZBT_LATENCY].valid &
               same_address(reservations[ZBT_LATENCY].address, pins[ZBT_LATENCY].address)
          "read data returned to the wrong RMW";
        reservations[ZBT_LATENCY].old := read_value;
      case TAG_FRAME:
        assert reader_active "frame data without a frame read";
        assert frame_complete[reader_region] "envelope read a frame that is not complete";
        if !env_flagged then
          assert read_value = FIRINGS "frame sum differs from the sum of its partial sums";
        endif;
        reader_back := reader_back + 1;
      case TAG_READOUT:
        assert snap_state = SNAP_READOUT "readout data outside a readout";
        if !snap_damaged then
          assert read_value = snap_stamp "snapshot readout returned a word not copied";
        endif;
        readout_back := readout_back + 1;
      case TAG_WRITE:
        error "read tagged as a write";
      endswitch;
    endif;
  endif;

  -- Shift the tables and load the grant register
  for a := ZBT_LATENCY to 2 by -1 do
    pins[a] := pins[a - 1];
  endfor;
  pins[1] := issue;

  for a := WRITE_OFFSET to 2 by -1 do
    reservations[a] := reservations[a - 1];
  endfor;
  reservations[1] := reserve;

  grant := next;
  grant_reserve := next_reserve;
  grant_reserved := next_reserved;

  if readout_enabled() then
    phase := (phase + 1) % SLOT_PERIOD;
    if armed < WRITE_OFFSET + 1 then armed := armed + 1; endif;
  endif;

  -- Frame read complete
  if reader_active & reader_back = PIXELS then
    reader_active := false;
    undefine reader_region;
    reader_issued := 0;
    reader_back := 0;
  endif;

  -- Drain before reset
  if reset_request & (BROKEN = 2 | !writes_pending()) then
    reset_domain(false);
  endif;
end;

-- ---------------------------------------------------------------------------
-- Rules: sram clock
-- ---------------------------------------------------------------------------
-- Every other rule is an img-side, host or clock step and may fall between
-- any two sram cycles.
rule "clock"
  true
==>
begin
  clock_cycle();
end;

-- ---------------------------------------------------------------------------
-- Rules: pass control and lanes
-- ---------------------------------------------------------------------------
rule "open pass"
  pc_state = PC_OPEN & acc_count < QUEUE_DEPTH &
  -- The envelope has taken the frame two back before its region is reused.
  !(pc_firing = 0 & !pc_snapshot & frame_complete[pc_region] & !frame_started[pc_region])
==>
var e : entry_t;
begin
  if pc_firing = 0 & !pc_snapshot & !pc_reopen then
    frame_flagged[pc_region] := false;
  endif;
  pc_reopen := false;
  undefine e;
  e.kind := E_OPEN;
  e.region := pc_region;
  e.first := pc_firing = 0;
  e.snapshot := pc_snapshot;
  push_acc(e);
  -- A pass opened again after a reset may have sent every pixel already.
  if forall q : pixel_t do pc_sent[q] endforall then
    pc_state := PC_END;
  else
    pc_state := PC_PIXELS;
  endif;
end;

ruleset p : pixel_t do
  rule "send pixel"
    pc_state = PC_PIXELS & !pc_sent[p] & acc_count < QUEUE_DEPTH &
    (!pc_snapshot | p = 0)
  ==>
  var e : entry_t;
  begin
    undefine e;
    e.kind := E_PIXEL;
    e.word := p;
    e.firing := pc_firing;
    push_acc(e);
    pc_sent[p] := true;
    if pc_snapshot then
      for q : pixel_t do pc_sent[q] := true; endfor;
    endif;
    if forall q : pixel_t do pc_sent[q] endforall then
      pc_state := PC_END;
    endif;
  end;
endruleset;

rule "close pass"
  pc_state = PC_END & acc_count < QUEUE_DEPTH
==>
var e : entry_t;
begin
  undefine e;
  e.kind := E_END;
  push_acc(e);
  pc_state := PC_WAIT;
end;

-- The readout slot counter runs freely in the controller, so a readout can
-- begin at any phase.
ruleset start_phase : phase_t do
rule "pass drained"
  pc_state = PC_WAIT & drained &
  (start_phase = 0 | (pc_firing = FIRINGS - 1 & pc_snapshot))
==>
begin
  drained := false;
  if !pc_snapshot & !frame_flagged[pc_region] then
    for q : pixel_t do
      assert acc_memory[pc_region][q] = pc_firing + 1
        "pass_drained before every write of the pass completed";
    endfor;
  endif;
  for q : pixel_t do pc_sent[q] := false; endfor;
  if pc_firing = FIRINGS - 1 then
    if pc_snapshot then
      snap_state := SNAP_READOUT;
      phase := start_phase;
      armed := 0;
      readout_issued := 0;
      readout_back := 0;
    else
      frame_complete[pc_region] := true;
    endif;
    pc_firing := 0;
    pc_region := 1 - pc_region;
    pc_snapshot := snap_state = SNAP_REQUESTED;
    if pc_snapshot then
      snap_state := SNAP_COPY;
      snap_stamp := 3 - snap_stamp;
      snap_damaged := false;
    endif;
  else
    pc_firing := pc_firing + 1;
  endif;
  pc_state := PC_OPEN;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Rules: envelope
-- ---------------------------------------------------------------------------
ruleset r : region_t do
  rule "envelope starts frame read"
    env_state = ENV_IDLE & frame_complete[r] & !frame_started[r] &
    !reader_pending & !reader_active
  ==>
  begin
    frame_started[r] := true;
    env_state := ENV_READ;
    env_region := r;
    env_flagged := frame_flagged[r];
    reader_pending := true;
    reader_region := r;
  end;
endruleset;

rule "envelope read done"
  env_state = ENV_READ & !reader_pending & !reader_active
==>
begin
  -- Flagged frames are not folded into the peak hold.
  if env_flagged | !PEAK_FOLDS then
    env_state := ENV_IDLE;
    undefine env_region;
    undefine env_flagged;
  else
    env_state := ENV_FOLD;
    env_next := 0;
  endif;
end;

ruleset v : 1 .. AMPLITUDES do
  rule "envelope folds a pixel"
    env_state = ENV_FOLD & env_next < PIXELS & peak_count < QUEUE_DEPTH
  ==>
  begin
    peak_queue[peak_count].last := false;
    peak_queue[peak_count].word := env_next;
    peak_queue[peak_count].value := v;
    peak_count := peak_count + 1;
    env_next := env_next + 1;
  end;
endruleset;

rule "envelope ends fold"
  env_state = ENV_FOLD & env_next = PIXELS & peak_count < QUEUE_DEPTH
==>
begin
  peak_queue[peak_count].last := true;
  undefine peak_queue[peak_count].word;
  undefine peak_queue[peak_count].value;
  peak_count := peak_count + 1;
  env_state := ENV_IDLE;
  undefine env_region;
  undefine env_flagged;
  env_next := 0;
end;

-- ---------------------------------------------------------------------------
-- Rules: host and clocks
-- ---------------------------------------------------------------------------
rule "host resets sram"
  resets_left > 0 & !reset_request
==>
begin
  resets_left := resets_left - 1;
  reset_request := true;
end;

rule "sram clock lost"
  losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  reset_domain(true);
end;

rule "scan start"
  !peak_valid & peak_count = 0 & !peak_writes_pending() & env_state != ENV_FOLD
==>
begin
  for w : pixel_t do
    peak_memory[w] := 0;
    peak_expected[w] := 0;
  endfor;
  peak_valid := true;
end;

rule "snapshot requested"
  SNAPSHOTS & snap_state = SNAP_IDLE
==>
begin
  snap_state := SNAP_REQUESTED;
end;

rule "snapshot released"
  snap_state = SNAP_READOUT & readout_back = FIRINGS
==>
begin
  snap_state := SNAP_IDLE;
  undefine phase;
  armed := 0;
  readout_issued := 0;
  readout_back := 0;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------
startstate
begin
  for r : region_t do
    for w : pixel_t do acc_memory[r][w] := 0; endfor;
    frame_complete[r] := false;
    frame_started[r] := false;
    frame_flagged[r] := false;
  endfor;
  for w : pixel_t do
    peak_memory[w] := 0;
    peak_expected[w] := 0;
    pc_sent[w] := false;
  endfor;
  for f : firing_t do snap_memory[f] := 0; endfor;
  clear_command(grant);
  clear_reservation(grant_reserve);
  grant_reserved := false;
  for a : age_t do clear_command(pins[a]); endfor;
  for a : rmw_age_t do clear_reservation(reservations[a]); endfor;
  undefine phase;
  armed := 0;
  peak_stall := 0;
  undefine acc_queue;
  acc_count := 0;
  pass_open := false;
  undefine pass_region;
  undefine pass_first;
  undefine pass_snapshot;
  drained := false;
  undefine peak_queue;
  peak_count := 0;
  reader_pending := false;
  reader_active := false;
  undefine reader_region;
  reader_issued := 0;
  reader_back := 0;
  snap_state := SNAP_IDLE;
  snap_stamp := 1;
  snap_damaged := false;
  readout_issued := 0;
  readout_back := 0;
  reset_request := false;
  resets_left := HOST_RESETS;
  losses_left := CLOCK_LOSSES;
  pc_state := PC_OPEN;
  pc_region := 0;
  pc_firing := 0;
  pc_snapshot := false;
  pc_reopen := false;
  env_state := ENV_IDLE;
  undefine env_region;
  undefine env_flagged;
  env_next := 0;
  peak_valid := true;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "peak hold keeps every maximum it was given"
  forall w : pixel_t do
    (peak_valid & !peak_pending(w)) -> peak_memory[w] = peak_expected[w]
  endforall;

invariant "at most one owner per word"
  forall a : rmw_age_t do
    (forall b : rmw_age_t do
      (a != b & reservations[a].valid & reservations[b].valid) ->
        !same_address(reservations[a].address, reservations[b].address)
    endforall) &
    ((grant_reserve.valid & reservations[a].valid) ->
      !same_address(grant_reserve.address, reservations[a].address))
  endforall;

invariant "frame reader and first firing never share a region"
  (reader_active & pass_open & pass_first & !pass_snapshot) -> reader_region != pass_region;

-- Every pass boundary advances the firing, and a first firing waits for the
-- read of its region, so passes that keep draining also mean frames that
-- complete and frame reads that finish.
liveness "passes keep draining"
  pc_state = PC_WAIT & drained;
