const
  MUTANT: 0;                -- 0 is the design, others plant one fault
  RELEASE: 22;              -- 21 starts a complete head whose word is still queued

  SA_COUNT: 2;
  ROB_SIZE: 3;
  WINDOW: 4;
  SEQ_SPACE: 8;
  HIGH_MAX: 1;
  ESN_MAX: 15;              -- (HIGH_MAX + 1) * SEQ_SPACE - 1
  BYPASS_ENTRIES: 2;
  SUITE: 0;                 -- 1 runs every setting of the start states at once
  SEQ_CHOICES: 4;           -- the parser offers 0, 1, 5 and 6, or the first two
  PACKETS: 3;
  INITS: 1;                 -- 0 or 1
  FAULTS: 0;                -- 0 or 1
  DSP_STALLS: 0;            -- periods of dsp_ready low, 0 or 1
  CD_STALLS: 0;             -- periods of cd_ready low, 0 or 1
  FULL_RATE: 1;             -- 1 makes a refused start an error

  WRITE_STAGE: (BYPASS_ENTRIES > 1) ? 2 * BYPASS_ENTRIES + 1 : 5;
  SLOTS: (WRITE_STAGE + 1) / 2;
  NO_HIT: BYPASS_ENTRIES;   -- C2 takes the gathered window
  SETTINGS: (SUITE = 1) ? 6 : 1;
  PACKET_LIMIT: (PACKETS > 4) ? PACKETS : 4;
  QUIET_LIMIT: 2;           -- idle cycles while the engine holds work

type
  sa_t: scalarset (SA_COUNT);
  seq_t: 0 .. SEQ_SPACE - 1;
  esn_t: 0 .. ESN_MAX;
  wide_t: -1 .. ESN_MAX + SEQ_SPACE;
  tag_t: 0 .. ROB_SIZE - 1;
  count_t: 0 .. ROB_SIZE;
  stage_index_t: 1 .. WRITE_STAGE;
  bypass_index_t: 0 .. BYPASS_ENTRIES - 1;
  hit_t: 0 .. BYPASS_ENTRIES;
  slot_index_t: 0 .. SLOTS - 1;
  slot_count_t: 0 .. SLOTS;
  started_t: 0 .. SLOTS + WRITE_STAGE;
  rank_t: 0 .. ROB_SIZE + SLOTS + 1;

  window_t: record
    top: esn_t;
    bits: array [0 .. WINDOW - 1] of boolean;
  end;

  entry_state_t: enum { FREE, PRECHECK, WAITING, DONE, COMMITTING };
  disposition_t: enum { PASS, REPLAY, DUPLICATE, ICV_FAIL, LATE_REPLAY, SA_INIT, RESULT_CONFLICT };
  phase_t: enum { BEFORE_REQUEST, DURING_INIT, AFTER_INIT };

  -- A committing entry keeps only its flags and its search key.
  entry_t: record
    state: entry_state_t;
    pending: boolean;
    flushed: boolean;
    sa: sa_t;
    seq: seq_t;
    passed: boolean;        -- passed P3, queued for dispatch
    esn: esn_t;
    replay: boolean;        -- window verdict of P1, until P4
    duplicate: boolean;     -- pending match of P1, until P4
    code: disposition_t;    -- PASS is an ICV pass
    rank: rank_t;           -- older packets not yet released
    fresh: boolean;         -- P1 read a window written by an init of its SA
    phase: phase_t;         -- acceptance against the init of its SA
  end;

  descriptor_t: record
    valid: boolean;
    flushed: boolean;
    sa: sa_t;
    seq: seq_t;
    phase: phase_t;
  end;

  result_t: record
    valid: boolean;
    tag: tag_t;
    pass: boolean;
    conflict: boolean;
  end;

  kind_t: enum { PACKET, INIT };

  commit_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    sa: sa_t;
    seq: seq_t;
    esn: esn_t;
    fill: boolean;          -- takes a bypass entry and writes both copies
    entry: bypass_index_t;
    hit: hit_t;
    window: window_t;       -- gathered at C0, the result from C2 to C3
    disposition: disposition_t;
    dispatched: boolean;
    flushed: boolean;       -- also set by an init that starts after its C0
    rank: rank_t;
    fresh: boolean;
    phase: phase_t;
  end;

  bypass_t: record
    valid: boolean;
    sa: sa_t;
    window: window_t;
  end;

  init_state_t: enum { INIT_NONE, INIT_WAITING, INIT_RUNNING, INIT_DONE };

var
  -- STORE
  slot: 0 .. 1;                         -- 0 read slot, 1 write slot
  precheck_copy: array [sa_t] of window_t;
  commit_copy: array [sa_t] of window_t;

  -- PRE-CHECK
  input: descriptor_t;                  -- P0
  p2: tag_t;
  p3: tag_t;
  p4: tag_t;
  dispatch_queue: array [0 .. 1] of tag_t;
  dispatch_count: 0 .. 2;

  -- REORDER BUFFER
  rob: array [tag_t] of entry_t;
  head: tag_t;                          -- commit start
  oldest: tag_t;                        -- free pointer
  tail: tag_t;
  used: count_t;

  -- LANES AND INGRESS
  lane_job: array [tag_t] of boolean;
  lane_fault: result_t;                 -- duplicate result, second lane
  captured: array [0 .. 1] of result_t; -- I1
  checked: array [0 .. 1] of result_t;  -- I2, written in I3
  result_error: boolean;
  conflict_error: boolean;

  -- COMMIT
  stage: array [stage_index_t] of commit_t;
  bypass: array [bypass_index_t] of bypass_t;
  fill_next: bypass_index_t;
  fill_hold: 0 .. 3;
  release_queue: array [slot_index_t] of commit_t;
  release_count: slot_count_t;
  init_state: init_state_t;
  init_sa: sa_t;
  init_wait: 0 .. 3;

  -- PORTS
  dsp_ready: boolean;
  cd_ready: boolean;

  -- ENVIRONMENT AND CHECKS
  choices: 1 .. SEQ_CHOICES;
  packets_left: 0 .. PACKET_LIMIT;
  inits_left: 0 .. 1;
  faults_given: 0 .. 1;
  faults_left: 0 .. 1;
  dsp_stalls_left: 0 .. 1;
  cd_stalls_given: 0 .. 1;
  cd_stalls_left: 0 .. 1;
  reference: array [sa_t] of window_t;
  watch_sa: sa_t;
  watch_esn: esn_t;
  last_pass_sa: sa_t;
  last_pass_esn: esn_t;
  last_run: 0 .. 2;
  quiet: 0 .. QUIET_LIMIT;
  out_of_range: boolean;

-- WINDOW ARITHMETIC

procedure clear_window(var w: window_t);
begin
  w.top := 0;
  for i: 0 .. WINDOW - 1 do
    w.bits[i] := false;
  end;
end;

-- ESN inference of RFC 4303 appendix A2.2, with -1 for an underflow of the high half
function infer_esn(top: esn_t; seq: seq_t): wide_t;
var high: 0 .. HIGH_MAX; low: seq_t;
begin
  high := top / SEQ_SPACE;
  low := top % SEQ_SPACE;
  if low >= WINDOW - 1 then
    if seq >= low - (WINDOW - 1) then
      return high * SEQ_SPACE + seq;
    else
      return (high + 1) * SEQ_SPACE + seq;
    end;
  else
    if seq >= low + SEQ_SPACE - (WINDOW - 1) then
      if high = 0 then
        return -1;
      else
        return (high - 1) * SEQ_SPACE + seq;
      end;
    else
      return high * SEQ_SPACE + seq;
    end;
  end;
end;

function seen(w: window_t; esn: esn_t): boolean;
begin
  if esn > w.top then
    return false;
  end;
  if w.top - esn >= WINDOW then
    return true;
  end;
  return w.bits[w.top - esn];
end;

procedure slide(var w: window_t; esn: esn_t);
var delta: 0 .. ESN_MAX;
begin
  if esn > w.top then
    delta := esn - w.top;
    for i := WINDOW - 1 to 0 by -1 do
      if i >= delta then
        w.bits[i] := w.bits[i - delta];
      else
        w.bits[i] := false;
      end;
    end;
    w.bits[0] := true;
    w.top := esn;
  else
    w.bits[w.top - esn] := true;
  end;
end;

-- FUNCTIONS

-- With top 0 these give in-window, ahead and underflow verdicts, after top 5
-- a saturating advance and a wrap into the next high half.
function offered(i: 0 .. SEQ_CHOICES - 1): seq_t;
begin
  switch i
  case 0: return 0;
  case 1: return 1;
  case 2: return 5;
  else return 6;
  end;
end;

procedure clear_commit(var c: commit_t);
begin
  undefine c;
  c.valid := false;
end;

procedure free_entry(t: tag_t);
begin
  undefine rob[t];
  rob[t].state := FREE;
  rob[t].pending := false;
  used := used - 1;
  oldest := (oldest + 1) % ROB_SIZE;
end;

function is_packet(c: commit_t): boolean;
begin
  if c.valid then
    return c.kind = PACKET;
  end;
  return false;
end;

-- packets from C0 to their release, the release queue's occupancy
function started(): started_t;
var n: started_t;
begin
  n := release_count;
  for k: stage_index_t do
    if is_packet(stage[k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function unreleased(): rank_t;
var n: rank_t;
begin
  n := started();
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      n := n + 1;
    end;
  end;
  return n;
end;

function init_of(sa: sa_t): boolean;
begin
  if init_state = INIT_NONE then
    return false;
  end;
  return init_sa = sa;
end;

-- The reference window of an SA belongs to its init from the init's C2 on.
function reference_fresh(sa: sa_t): boolean;
begin
  if !init_of(sa) then
    return false;
  end;
  if init_state = INIT_DONE then
    return true;
  end;
  for k: stage_index_t do
    if k >= 3 & stage[k].valid then
      if stage[k].kind = INIT then
        return true;
      end;
    end;
  end;
  return false;
end;

function phase_now(sa: sa_t): phase_t;
begin
  if !init_of(sa) then
    return BEFORE_REQUEST;
  elsif init_state = INIT_DONE then
    return AFTER_INIT;
  else
    return DURING_INIT;
  end;
end;

-- Every pass at P3 queues its word, so a passed packet whose tag is no longer queued has been
-- dispatched.
function queued(t: tag_t): boolean;
begin
  for i: 0 .. 1 do
    if i < dispatch_count then
      if dispatch_queue[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A packet of the init's SA belongs to one of three runs, in arrival order:
-- judged on the old window, released as SA_INIT, judged on the new window.
procedure check_release(c: commit_t);
var run: 0 .. 2;
begin
  assert c.rank = 0 "released out of arrival order";
  assert !c.dispatched | !queued(c.tag) "released with the dispatched bit at 1 before its dispatch";
  if init_of(c.sa) then
    if c.disposition = SA_INIT then
      run := 1;
    elsif c.fresh then
      run := 2;
    else
      run := 0;
    end;
    assert run >= last_run "SA init flush does not match the rule";
    assert c.phase != AFTER_INIT | run = 2 "SA init flush does not match the rule";
    assert c.phase != BEFORE_REQUEST | init_state != INIT_DONE | run != 2 "SA init flush does not match the rule";
    last_run := run;
  end;
end;

-- another unreleased cipher job of the same SA and sequence number
function second_job(self: tag_t; sa: sa_t; seq: seq_t): boolean;
begin
  for t: tag_t do
    if t != self & rob[t].state != FREE & rob[t].state != COMMITTING then
      if rob[t].passed & !rob[t].flushed & rob[t].sa = sa & rob[t].seq = seq then
        return true;
      end;
    end;
  end;
  for k: stage_index_t do
    if is_packet(stage[k]) then
      if stage[k].dispatched & !stage[k].flushed & stage[k].sa = sa & stage[k].seq = seq then
        return true;
      end;
    end;
  end;
  for i: slot_index_t do
    if i < release_count then
      if release_queue[i].dispatched & !release_queue[i].flushed & release_queue[i].sa = sa & release_queue[i].seq = seq then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure forget_watch(sa: sa_t);
begin
  if !isundefined(watch_sa) then
    if watch_sa = sa then
      undefine watch_sa;
      undefine watch_esn;
    end;
  end;
end;

function drained(): boolean;
begin
  return !input.valid & used = 0 & release_count = 0 &
         (init_state = INIT_NONE | init_state = INIT_DONE) &
         (forall k: stage_index_t do !stage[k].valid end);
end;

-- START

procedure budget(packets: 0 .. PACKET_LIMIT; inits: 0 .. 1; faults: 0 .. 1;
                 dsp_stalls: 0 .. 1; cd_stalls: 0 .. 1; sequences: 1 .. SEQ_CHOICES);
begin
  packets_left := packets;
  inits_left := inits;
  faults_given := faults;
  faults_left := faults;
  dsp_stalls_left := dsp_stalls;
  cd_stalls_given := cd_stalls;
  cd_stalls_left := cd_stalls;
  choices := sequences;
end;

ruleset setting: 0 .. SETTINGS - 1 do
  startstate
  begin
    slot := 0;
    for s: sa_t do
      clear_window(precheck_copy[s]);
      clear_window(commit_copy[s]);
      clear_window(reference[s]);
    end;
    input.valid := false;
    dispatch_count := 0;
    for t: tag_t do
      rob[t].state := FREE;
      rob[t].pending := false;
      lane_job[t] := false;
    end;
    head := 0;
    oldest := 0;
    tail := 0;
    used := 0;
    lane_fault.valid := false;
    for l: 0 .. 1 do
      captured[l].valid := false;
      checked[l].valid := false;
    end;
    result_error := false;
    conflict_error := false;
    for k: stage_index_t do
      stage[k].valid := false;
    end;
    for b: bypass_index_t do
      bypass[b].valid := false;
    end;
    fill_next := 0;
    fill_hold := 0;
    release_count := 0;
    init_state := INIT_NONE;
    init_wait := 0;
    dsp_ready := true;
    cd_ready := true;
    last_run := 0;
    quiet := 0;
    out_of_range := false;

    if SUITE = 0 then
      budget(PACKETS, INITS, FAULTS, DSP_STALLS, CD_STALLS, SEQ_CHOICES);
    else
      switch setting
      case 0: budget(3, 1, 0, 0, 0, 4);
      case 1: budget(4, 0, 0, 0, 0, 4);
      case 2: budget(3, 0, 1, 0, 0, 4);
      case 3: budget(3, 1, 0, 1, 0, 2);
      case 4: budget(3, 1, 0, 0, 1, 2);
      else budget(3, 0, 1, 1, 0, 2);
      end;
    end;
  end;
end;

-- REGISTER PORT, PORTS AND LANE FAULTS

-- An SA_INIT register write reaches the core between two clock edges.
ruleset sa: sa_t do
  rule "SA init request"
    init_state = INIT_NONE & inits_left > 0
  ==>
  begin
    init_state := INIT_WAITING;
    init_sa := sa;
    init_wait := 0;
    inits_left := inits_left - 1;
  end;
end;

rule "dsp_ready falls"
  dsp_ready & dsp_stalls_left > 0
==>
begin
  dsp_ready := false;
  dsp_stalls_left := dsp_stalls_left - 1;
end;

rule "dsp_ready rises"
  !dsp_ready
==>
begin
  dsp_ready := true;
end;

rule "cd_ready falls"
  cd_ready & cd_stalls_left > 0
==>
begin
  cd_ready := false;
  cd_stalls_left := cd_stalls_left - 1;
end;

rule "cd_ready rises"
  !cd_ready
==>
begin
  cd_ready := true;
end;

ruleset t: tag_t; pass: boolean do
  rule "duplicate lane result in the next cycle"
    faults_left > 0 & !lane_fault.valid &
    (rob[t].state = WAITING | rob[t].state = DONE | rob[t].state = COMMITTING) & rob[t].passed
  ==>
  begin
    lane_fault.valid := true;
    lane_fault.tag := t;
    lane_fault.pass := pass;
    faults_left := faults_left - 1;
  end;
end;

rule "watch the ESN just accepted"
  !isundefined(last_pass_sa) & isundefined(watch_sa)
==>
begin
  watch_sa := last_pass_sa;
  watch_esn := last_pass_esn;
  undefine last_pass_sa;
  undefine last_pass_esn;
end;

-- CLOCK

-- Every value is first formed from the registers as they stand during the
-- cycle, then the registers are loaded as at the closing edge. The parser
-- offers sa and seq only when offer is set. sa is passed by reference because
-- the rule without an offer has no value for it, and the verifier stops on a
-- read of an undefined value.
procedure clock(offer: boolean; var sa: sa_t; seq: seq_t; lane: 0 .. 2 * ROB_SIZE);
  var
    read_slot: boolean;
    init_waiting: boolean;
    init_window: boolean;
    fill_ready: boolean;
    head_ready: boolean;
    head_hold: boolean;
    head_fills: boolean;
    in_commit: started_t;
    init_start: boolean;
    head_start: boolean;
    has_p3: boolean;
    p3_tag: tag_t;
    p3_flushed: boolean;
    p3_pass: boolean;
    p3_ahead: boolean;
    p1_go: boolean;
    p1_flush: boolean;
    p1_esn: wide_t;
    p1_replay: boolean;
    p1_duplicate: boolean;
    clash: boolean;
    waiting: boolean;
    next_checked: array [0 .. 1] of result_t;
    search: hit_t;
    fill_same: boolean;
    candidate: commit_t;
    from_queue: boolean;
    released: boolean;
    writer: commit_t;
    next: commit_t;
    w: window_t;
    t: tag_t;
    needed: boolean;
    older: rank_t;
    moving: boolean;
    kept: 0 .. 2;
    kept_queue: array [0 .. 1] of tag_t;
  begin
    undefine last_pass_sa;
    undefine last_pass_esn;
    read_slot := slot = 0;
    moving := !isundefined(p2) | !isundefined(p3) | !isundefined(p4) |
              captured[0].valid | captured[1].valid | checked[0].valid | checked[1].valid |
              (exists k: stage_index_t do stage[k].valid end);

    -- C0 choice, SA init first
    init_waiting := MUTANT != 3 & init_state = INIT_WAITING;
    init_window := init_state = INIT_RUNNING;
    fill_ready := BYPASS_ENTRIES > 1 | fill_hold = 0;
    head_ready := rob[head].state = DONE;
    head_hold := RELEASE != 21 & queued(head);
    head_fills := false;
    if head_ready then
      head_fills := rob[head].code = PASS & !rob[head].flushed;
    end;
    in_commit := started();
    init_start := read_slot & init_waiting & fill_ready;
    head_start := read_slot & !init_waiting & head_ready & in_commit < SLOTS & (fill_ready | !head_fills) & !head_hold;

    -- only a lane fault completes a head whose word is still queued
    if read_slot & head_ready & !init_waiting & !head_start then
      assert FULL_RATE = 0 | (in_commit = SLOTS & cd_stalls_left < cd_stalls_given) | head_hold "a complete head was refused a start";
    end;

    -- P3 verdict
    has_p3 := !isundefined(p3);
    p3_pass := false;
    p3_ahead := false;
    if has_p3 then
      assert read_slot "P3 outside a read slot";
      p3_tag := p3;
      p3_flushed := rob[p3_tag].flushed;
      if MUTANT != 8 & init_start then
        if rob[p3_tag].sa = init_sa then
          p3_flushed := true;
        end;
      end;
      p3_pass := !rob[p3_tag].replay & !rob[p3_tag].duplicate & !p3_flushed;
      if MUTANT = 5 then
        p3_ahead := !rob[p3_tag].replay & !rob[p3_tag].duplicate;
      elsif MUTANT != 7 then
        p3_ahead := p3_pass;
      end;
    end;

    -- P1 read, pending search and verdict
    p1_go := false;
    if read_slot & input.valid then
      p1_go := dispatch_count = 0 | (dispatch_count = 1 & !has_p3);
    end;
    if p1_go then
      assert used < ROB_SIZE "P1 finds no free entry";
      p1_flush := input.flushed;
      if init_start | init_window then
        if input.sa = init_sa then
          p1_flush := true;
        end;
      end;
      p1_esn := infer_esn(precheck_copy[input.sa].top, input.seq);
      if p1_esn > ESN_MAX then
        out_of_range := true;
        p1_replay := false;
      elsif p1_esn < 0 then
        p1_replay := true;
      else
        p1_replay := seen(precheck_copy[input.sa], p1_esn);
      end;

      p1_duplicate := false;
      for u: tag_t do
        if rob[u].pending then
          if rob[u].sa = input.sa & rob[u].seq = input.seq then
            p1_duplicate := true;
          end;
        end;
      end;
      if p3_ahead then
        if rob[p3_tag].sa = input.sa & rob[p3_tag].seq = input.seq then
          p1_duplicate := true;
        end;
      end;

      if p1_duplicate & !p1_replay & !p1_flush & !out_of_range then
        assert exists u: tag_t do
                 rob[u].state != FREE & !rob[u].flushed & rob[u].sa = input.sa & rob[u].seq = input.seq &
                 (rob[u].passed | (has_p3 & u = p3_tag & p3_pass))
               end
          "duplicate verdict against a packet flushed by an SA init";
      end;
    end;

    -- I2 result check
    clash := false;
    if captured[0].valid & captured[1].valid then
      clash := captured[0].tag = captured[1].tag;
    end;
    for l: 0 .. 1 do
      undefine next_checked[l];
      next_checked[l].valid := false;
      if captured[l].valid then
        t := captured[l].tag;
        waiting := rob[t].state = WAITING &
                   !(exists m: 0 .. 1 do checked[m].valid & checked[m].tag = t end);
        if clash then
          assert faults_left < faults_given "result conflict without a lane fault";
          conflict_error := true;
        end;
        if waiting then
          next_checked[l].valid := true;
          next_checked[l].tag := t;
          next_checked[l].pass := captured[l].pass;
          next_checked[l].conflict := clash;
        else
          assert faults_left < faults_given "result that the entry does not expect";
          result_error := true;
        end;
      end;
    end;

    -- C1 bypass search, which counts the fill that C3 makes now
    if stage[1].valid then
      assert !read_slot "C1 outside a write slot";
      if stage[1].kind = PACKET & stage[1].fill then
        search := NO_HIT;
        fill_same := false;
        if MUTANT != 9 & stage[3].valid then
          fill_same := stage[3].fill & stage[3].sa = stage[1].sa;
        end;
        for i := BYPASS_ENTRIES - 1 to 0 by -1 do
          if MUTANT != 9 & stage[3].valid & stage[3].fill & stage[3].entry = i then
            if fill_same then
              search := i;
            end;
          elsif bypass[i].valid & !fill_same then
            if bypass[i].sa = stage[1].sa then
              search := i;
            end;
          end;
        end;
        stage[1].hit := search;
      end;
    end;

    -- C2 newest window and re-test
    if stage[2].valid then
      assert read_slot "C2 outside a read slot";
      next := stage[2];
      if next.kind = INIT then
        clear_window(next.window);
        clear_window(reference[next.sa]);
        forget_watch(next.sa);
      elsif next.fill then
        if next.hit = NO_HIT then
          w := next.window;
        else
          w := bypass[next.hit].window;
        end;
        assert w = reference[next.sa] "commit did not get the newest window";
        assert next.fresh = reference_fresh(next.sa) "commit re-test against a window from the other side of an SA init";
        if seen(w, next.esn) then
          next.disposition := LATE_REPLAY;
        else
          next.disposition := PASS;
          slide(w, next.esn);
          reference[next.sa] := w;
          if !isundefined(watch_sa) then
            if watch_sa = next.sa & watch_esn = next.esn then
              error "one ESN accepted twice";
            end;
          end;
          last_pass_sa := next.sa;
          last_pass_esn := next.esn;
        end;
        next.window := w;
      end;
      stage[2] := next;
    end;

    -- Cw write from the bypass entry
    clear_commit(writer);
    if stage[WRITE_STAGE].valid then
      assert !read_slot "Cw outside a write slot";
      writer := stage[WRITE_STAGE];
      if writer.fill then
        precheck_copy[writer.sa] := bypass[writer.entry].window;
        commit_copy[writer.sa] := bypass[writer.entry].window;
      end;
      if writer.kind = INIT then
        init_state := INIT_DONE;
      elsif MUTANT = 12 then
        rob[writer.tag].pending := false;
      end;
    end;

    -- design review R4, init clears both copies in a spare write slot
    if MUTANT = 3 & !read_slot & init_state = INIT_WAITING & !writer.valid then
      clear_window(precheck_copy[init_sa]);
      clear_window(commit_copy[init_sa]);
      clear_window(reference[init_sa]);
      forget_watch(init_sa);
      init_state := INIT_DONE;
    end;

    -- release on cd_*, oldest first
    released := false;
    from_queue := release_count > 0;
    if from_queue then
      candidate := release_queue[0];
    else
      candidate := writer;
    end;
    if cd_ready & is_packet(candidate) then
      released := true;
      check_release(candidate);
      for u: tag_t do
        if rob[u].state != FREE & rob[u].state != COMMITTING then
          rob[u].rank := rob[u].rank - 1;
        end;
      end;
      for k: stage_index_t do
        if is_packet(stage[k]) & k != WRITE_STAGE then
          stage[k].rank := stage[k].rank - 1;
        end;
      end;
      for i: slot_index_t do
        if i > 0 & i < release_count then
          release_queue[i].rank := release_queue[i].rank - 1;
        end;
      end;
      if is_packet(writer) & from_queue then
        writer.rank := writer.rank - 1;
      end;
      if MUTANT != 4 then
        assert rob[candidate.tag].state = COMMITTING & candidate.tag = oldest "release for an entry that is not committing";
        free_entry(candidate.tag);
      end;
      if from_queue then
        for i: slot_index_t do
          if i + 1 < release_count then
            release_queue[i] := release_queue[i + 1];
          end;
        end;
        release_count := release_count - 1;
        clear_commit(release_queue[release_count]);
      end;
    end;
    if is_packet(writer) & (from_queue | !released) then
      undefine writer.window;
      undefine writer.hit;
      undefine writer.entry;
      undefine writer.esn;
      assert release_count < SLOTS "release queue overflow";
      release_queue[release_count] := writer;
      release_count := release_count + 1;
    end;

    -- C3 fill, which supersedes every other entry of the SA
    if stage[3].valid then
      assert !read_slot "C3 outside a write slot";
      if stage[3].fill then
        for i: bypass_index_t do
          if i = stage[3].entry then
            bypass[i].valid := true;
            bypass[i].sa := stage[3].sa;
            bypass[i].window := stage[3].window;
          elsif MUTANT != 6 & bypass[i].valid then
            if bypass[i].sa = stage[3].sa then
              bypass[i].valid := false;
            end;
          end;
        end;
      end;
      undefine stage[3].window;
    end;

    -- C0 start and the commit stages
    for k := WRITE_STAGE to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    clear_commit(next);
    if init_start then
      next.valid := true;
      next.kind := INIT;
      next.sa := init_sa;
      next.fill := true;
      next.entry := fill_next;
      init_state := INIT_RUNNING;
    elsif head_start then
      t := head;
      next.valid := true;
      next.kind := PACKET;
      next.tag := t;
      next.sa := rob[t].sa;
      next.seq := rob[t].seq;
      next.fill := head_fills;
      next.dispatched := rob[t].passed;
      next.flushed := rob[t].flushed;
      next.rank := rob[t].rank;
      next.fresh := rob[t].fresh;
      next.phase := rob[t].phase;
      if rob[t].flushed then
        next.disposition := SA_INIT;
      else
        next.disposition := rob[t].code;
      end;
      if head_fills then
        next.entry := fill_next;
        next.esn := rob[t].esn;
        next.window := commit_copy[next.sa];
      end;
      undefine rob[t].esn;
      undefine rob[t].code;
      undefine rob[t].rank;
      undefine rob[t].fresh;
      undefine rob[t].phase;
      rob[t].state := COMMITTING;
      head := (head + 1) % ROB_SIZE;
      if MUTANT = 4 then
        free_entry(t);
      end;
    end;
    stage[1] := next;
    if next.valid & next.fill then
      fill_next := (fill_next + 1) % BYPASS_ENTRIES;
      if BYPASS_ENTRIES = 1 then
        fill_hold := 3;
      end;
    elsif fill_hold > 0 then
      fill_hold := fill_hold - 1;
    end;

    -- design review R1, an entry dropped once its owner has issued the write
    if MUTANT = 1 then
      if stage[WRITE_STAGE].valid & stage[WRITE_STAGE].fill then
        bypass[stage[WRITE_STAGE].entry].valid := false;
      end;
    end;

    -- SA init flush, also of packets whose commit has started
    if init_start then
      for u: tag_t do
        if rob[u].state != FREE then
          if rob[u].sa = init_sa then
            rob[u].flushed := true;
            if MUTANT != 5 then
              rob[u].pending := false;
            end;
          end;
        end;
      end;
      for k: stage_index_t do
        if is_packet(stage[k]) then
          if stage[k].sa = init_sa then
            stage[k].flushed := true;
          end;
        end;
      end;
      for i: slot_index_t do
        if i < release_count then
          if release_queue[i].sa = init_sa then
            release_queue[i].flushed := true;
          end;
        end;
      end;
      if MUTANT != 10 & input.valid then
        if input.sa = init_sa then
          input.flushed := true;
        end;
      end;
      -- words of the SA still queued for dispatch are dropped
      if MUTANT = 11 then
        kept := 0;
        undefine kept_queue;
        for i: 0 .. 1 do
          if i < dispatch_count then
            if rob[dispatch_queue[i]].sa != init_sa then
              kept_queue[kept] := dispatch_queue[i];
              kept := kept + 1;
            end;
          end;
        end;
        dispatch_queue := kept_queue;
        dispatch_count := kept;
      end;
    end;

    -- P4 verdict into the entry
    if !isundefined(p4) then
      assert !read_slot "P4 outside a write slot";
      t := p4;
      if rob[t].passed then
        rob[t].state := WAITING;
        rob[t].pending := true;
      else
        rob[t].state := DONE;
        if rob[t].flushed then
          rob[t].code := SA_INIT;
        elsif rob[t].replay then
          rob[t].code := REPLAY;
        else
          rob[t].code := DUPLICATE;
        end;
        undefine rob[t].esn;
      end;
      undefine rob[t].replay;
      undefine rob[t].duplicate;
      undefine p4;
    end;

    -- dispatch on dsp_*
    if dsp_ready & dispatch_count > 0 then
      lane_job[dispatch_queue[0]] := true;
      if dispatch_count = 2 then
        dispatch_queue[0] := dispatch_queue[1];
      else
        undefine dispatch_queue[0];
      end;
      undefine dispatch_queue[1];
      dispatch_count := dispatch_count - 1;
    end;

    -- P3 into the dispatch queue
    if has_p3 then
      if p3_pass then
        assert !second_job(p3_tag, rob[p3_tag].sa, rob[p3_tag].seq) "second cipher job for one sequence number";
        assert dispatch_count < 2 "dispatch queue overflow";
        dispatch_queue[dispatch_count] := p3_tag;
        dispatch_count := dispatch_count + 1;
      end;
      rob[p3_tag].passed := p3_pass;
      p4 := p3_tag;
      undefine p3;
    end;

    -- P2
    if !isundefined(p2) then
      assert !read_slot "P2 outside a write slot";
      p3 := p2;
      undefine p2;
    end;

    -- P1 allocation
    if p1_go & !out_of_range then
      t := tail;
      older := unreleased();
      undefine rob[t];
      rob[t].state := PRECHECK;
      rob[t].pending := false;
      rob[t].flushed := p1_flush;
      rob[t].sa := input.sa;
      rob[t].seq := input.seq;
      rob[t].passed := false;
      if p1_esn >= 0 then
        rob[t].esn := p1_esn;
      end;
      rob[t].replay := p1_replay;
      rob[t].duplicate := p1_duplicate;
      rob[t].rank := older;
      rob[t].fresh := init_of(input.sa) & init_state = INIT_DONE;
      rob[t].phase := input.phase;
      tail := (tail + 1) % ROB_SIZE;
      used := used + 1;
      p2 := t;
      undefine input;
      input.valid := false;
    end;

    -- I3 result into the entry
    for l: 0 .. 1 do
      if checked[l].valid then
        t := checked[l].tag;
        rob[t].state := DONE;
        if checked[l].conflict then
          rob[t].code := RESULT_CONFLICT;
        elsif checked[l].pass then
          rob[t].code := PASS;
        else
          rob[t].code := ICV_FAIL;
        end;
        if MUTANT = 2 then
          rob[t].pending := false;
        end;
      end;
    end;
    checked := next_checked;

    -- I1 lane capture
    for l: 0 .. 1 do
      undefine captured[l];
      captured[l].valid := false;
    end;
    if lane != 0 then
      t := (lane - 1) / 2;
      captured[0].valid := true;
      captured[0].tag := t;
      captured[0].pass := (lane - 1) % 2 = 1;
      lane_job[t] := false;
    end;
    if lane_fault.valid then
      captured[1] := lane_fault;
      undefine lane_fault;
      lane_fault.valid := false;
    end;

    -- P0 accept on pd_*
    if offer & !input.valid & used < ROB_SIZE then
      input.valid := true;
      input.flushed := false;
      input.sa := sa;
      input.seq := seq;
      input.phase := phase_now(sa);
      packets_left := packets_left - 1;
    end;

    -- bypass contents that no C2 or write will read
    for i: bypass_index_t do
      if !bypass[i].valid & !isundefined(bypass[i].sa) then
        needed := false;
        for k: stage_index_t do
          if k >= 2 & stage[k].valid then
            if k = 2 & stage[k].kind = PACKET & stage[k].fill then
              if stage[k].hit = i then
                needed := true;
              end;
            end;
            if k >= 4 & stage[k].fill then
              if stage[k].entry = i then
                needed := true;
              end;
            end;
          end;
        end;
        if !needed then
          undefine bypass[i].sa;
          undefine bypass[i].window;
        end;
      end;
    end;

    -- init wait bound
    if init_state = INIT_WAITING then
      assert FULL_RATE = 0 | init_wait < 2 "SA init waited more than one commit slot";
      if init_wait < 3 then
        init_wait := init_wait + 1;
      end;
    else
      init_wait := 0;
    end;

    -- progress, counted only while nothing moves and nothing is held outside
    if moving | released | p1_go | head_start | init_start | drained() | !cd_ready | dispatch_count > 0 | lane_fault.valid |
       (exists u: tag_t do lane_job[u] end) then
      quiet := 0;
    else
      assert quiet < QUIET_LIMIT "engine stuck with nothing held outside";
      quiet := quiet + 1;
    end;

    slot := 1 - slot;
  end;

ruleset lane: 0 .. 2 * ROB_SIZE do
  rule "cycle"
    lane = 0 | lane_job[(lane - 1) / 2]
  ==>
  var no_sa: sa_t;
  begin
    clock(false, no_sa, 0, lane);
  end;

  ruleset sa: sa_t; choice: 0 .. SEQ_CHOICES - 1 do
    rule "cycle with a descriptor"
      packets_left > 0 & choice < choices & (lane = 0 | lane_job[(lane - 1) / 2])
    ==>
    var offered_sa: sa_t;
    begin
      offered_sa := sa;
      clock(true, offered_sa, offered(choice), lane);
    end;
  end;
end;

-- PROPERTIES

assume "ESN inside the modelled range" !out_of_range;

invariant "the two window copies agree"
  forall s: sa_t do
    precheck_copy[s] = commit_copy[s]
  end;

invariant "store matches the reference when no write is in flight"
  forall s: sa_t do
    (forall k: stage_index_t do
       k < 3 | !stage[k].valid | stage[k].sa != s | !stage[k].fill
     end)
      -> commit_copy[s] = reference[s]
  end;

invariant "a pending flag belongs to an unreleased packet that passed"
  forall t: tag_t do
    rob[t].pending -> (rob[t].state != FREE & rob[t].passed)
  end;

invariant "at most ROB_SIZE packets between acceptance and release"
  unreleased() + (input.valid ? 1 : 0) <= ROB_SIZE;

-- Only the first queued word can hold the head, since every older packet has left the queue
-- before its commit starts. A compare of that word alone would then do for the hold.
invariant "a queued tag of the head is in the first queue word"
  RELEASE = 21 | dispatch_count < 2 | dispatch_queue[1] != head;
