const
  MUTANT: 0;                -- 0 is the design, see Protocol models, Mutants

  SA_COUNT: 2;
  ROB_SIZE: 3;
  WINDOW: 4;
  SEQ_SPACE: 8;
  HIGH_MAX: 1;
  ESN_MAX: 15;              -- (HIGH_MAX + 1) * SEQ_SPACE - 1
  BYPASS_ENTRIES: 2;
  WRITE_STAGE: 5;           -- Cw: C(2B+1), and C5 for B = 1
  SEQ_CHOICES: 4;           -- the parser offers 0, 1, 5 and 6
  PACKETS: 3;
  INITS: 1;
  FAULTS: 0;
  FULL_RATE: 1;             -- 1 makes a start refused by the bypass admission an error
  QUIET_LIMIT: WRITE_STAGE + 6; -- cycles without a release while no lane job is out

  -- Last cycle, counted from the owner's C0, in which C2 may take a bypass
  -- entry. The design holds it through the C2 of the last commit that read
  -- the store before Cw.
  BYPASS_END: (MUTANT = 1) ? WRITE_STAGE : ((MUTANT = 6) ? WRITE_STAGE + 3 : WRITE_STAGE + 1);

type
  sa_t: scalarset (SA_COUNT);
  seq_t: 0 .. SEQ_SPACE - 1;
  esn_t: 0 .. ESN_MAX;
  wide_t: -1 .. ESN_MAX + SEQ_SPACE;
  tag_t: 0 .. ROB_SIZE - 1;
  count_t: 0 .. ROB_SIZE;
  stage_index_t: 1 .. WRITE_STAGE;
  bypass_index_t: 0 .. BYPASS_ENTRIES - 1;
  life_t: 0 .. WRITE_STAGE + 3;
  rank_t: 0 .. ROB_SIZE + 1;

  window_t: record
    top: esn_t;
    bits: array [0 .. WINDOW - 1] of boolean;
  end;

  entry_state_t: enum { FREE, PRECHECK, WAITING, DONE_PASS, DONE_FAIL, DONE_CONFLICT, DONE_REJECT, COMMITTING };
  disposition_t: enum { PASS, REPLAY, DUPLICATE, ICV_FAIL, LATE_REPLAY, SA_INIT, RESULT_CONFLICT };

  entry_t: record
    state: entry_state_t;
    pending: boolean;
    sa: sa_t;
    seq: seq_t;
    esn: esn_t;
    verdict: disposition_t; -- pre-check verdict: PASS, REPLAY or DUPLICATE
    flushed: boolean;
    after_init: boolean;    -- an init of its SA was written after its P1
    rank: rank_t;           -- older packets not yet released
  end;

  descriptor_t: record
    valid: boolean;
    sa: sa_t;
    seq: seq_t;
  end;

  result_t: record
    valid: boolean;
    tag: tag_t;
    pass: boolean;
  end;

  kind_t: enum { PACKET, INIT };

  stage_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    sa: sa_t;
    seq: seq_t;
    esn: esn_t;
    disposition: disposition_t;   -- PASS stands for "re-test at C2" until C2
    window: window_t;             -- gathered at C0, the result from C2 on
    writes: boolean;
    dispatched: boolean;
    after_init: boolean;
    rank: rank_t;
  end;

  bypass_t: record
    valid: boolean;
    sa: sa_t;
    window: window_t;
    life: life_t;                 -- cycles it is still valid
  end;

  init_state_t: enum { INIT_IDLE, INIT_WAITING, INIT_RUNNING };

var
  -- STORE
  slot: 0 .. 1;                         -- 0 read slot, 1 write slot
  precheck_copy: array [sa_t] of window_t;
  commit_copy: array [sa_t] of window_t;

  -- PRE-CHECK
  input: descriptor_t;                  -- P0 register, read by P1
  p2: tag_t;
  p3: tag_t;
  p4: tag_t;

  -- REORDER BUFFER
  rob: array [tag_t] of entry_t;
  head: tag_t;                          -- commit start
  oldest: tag_t;                        -- free pointer
  tail: tag_t;
  used: count_t;

  -- LANES AND INGRESS
  lane_job: array [tag_t] of boolean;
  lane_fault: result_t;                 -- duplicate result, second lane
  captured: array [0 .. 1] of result_t;
  result_error: boolean;
  conflict_error: boolean;

  -- COMMIT
  stage: array [stage_index_t] of stage_t;
  bypass: array [bypass_index_t] of bypass_t;
  fill: bypass_index_t;
  init_state: init_state_t;
  init_sa: sa_t;
  init_wait: 0 .. 3;
  quiet: 0 .. QUIET_LIMIT;

  -- ENVIRONMENT AND CHECKS
  packets_left: 0 .. PACKETS;
  inits_left: 0 .. INITS;
  faults_left: 0 .. FAULTS;
  reference: array [sa_t] of window_t;
  watch_sa: sa_t;
  watch_esn: esn_t;
  last_pass_sa: sa_t;
  last_pass_esn: esn_t;
  out_of_range: boolean;

-- WINDOW ARITHMETIC

procedure clear_window(var w: window_t);
begin
  w.top := 0;
  for i: 0 .. WINDOW - 1 do
    w.bits[i] := false;
  end;
end;

-- ESN inference of RFC 4303 appendix A2.1, with -1 for an underflow of the high half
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

-- HELPERS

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

procedure clear_stage(k: stage_index_t);
begin
  undefine stage[k];
  stage[k].valid := false;
end;

procedure free_entry(t: tag_t);
begin
  undefine rob[t];
  rob[t].state := FREE;
  rob[t].pending := false;
  used := used - 1;
  oldest := (oldest + 1) % ROB_SIZE;
end;

function unreleased(): rank_t;
var n: rank_t;
begin
  n := 0;
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      n := n + 1;
    end;
  end;
  for k: stage_index_t do
    if stage[k].valid & stage[k].kind = PACKET then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(s: stage_t);
begin
  assert s.rank = 0 "released out of arrival order";
  assert s.after_init = (s.disposition = SA_INIT) "SA init flush does not match the rule";
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      rob[t].rank := rob[t].rank - 1;
    end;
  end;
  for k: stage_index_t do
    if stage[k].valid & stage[k].kind = PACKET then
      stage[k].rank := stage[k].rank - 1;
    end;
  end;
end;

-- another unreleased cipher job of the same SA and sequence number
function second_job(self: tag_t; sa: sa_t; seq: seq_t): boolean;
begin
  for t: tag_t do
    if t != self & rob[t].state != FREE & rob[t].state != PRECHECK then
      if rob[t].verdict = PASS & !rob[t].flushed & rob[t].sa = sa & rob[t].seq = seq then
        return true;
      end;
    end;
  end;
  for k: stage_index_t do
    if stage[k].valid & stage[k].kind = PACKET then
      if stage[k].dispatched & stage[k].disposition != SA_INIT & stage[k].sa = sa & stage[k].seq = seq then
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

procedure mark_after_init(sa: sa_t);
begin
  for t: tag_t do
    if rob[t].state != FREE then
      if rob[t].sa = sa then
        rob[t].after_init := true;
      end;
    end;
  end;
  for k: stage_index_t do
    if stage[k].valid & stage[k].kind = PACKET then
      if stage[k].sa = sa then
        stage[k].after_init := true;
      end;
    end;
  end;
end;

function init_running(sa: sa_t): boolean;
begin
  for k: stage_index_t do
    if stage[k].valid & stage[k].kind = INIT then
      if stage[k].sa = sa then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the bypass entry that a commit starting now fills at its C3 must be free by then
function admitted(): boolean;
var target: bypass_index_t; last_use: 0 .. WRITE_STAGE + 6;
begin
  if stage[2].valid then
    target := (fill + 1) % BYPASS_ENTRIES;
  else
    target := fill;
  end;
  if stage[2].valid & target = fill then
    last_use := BYPASS_END - 2;         -- filled by the commit now in C2
  elsif bypass[target].valid then
    last_use := bypass[target].life - 1;
  else
    last_use := 0;
  end;
  return last_use <= 3;
end;

function drained(): boolean;
begin
  return !input.valid & used = 0 & init_state = INIT_IDLE &
         (forall k: stage_index_t do !stage[k].valid end);
end;

-- START

startstate
begin
  slot := 0;
  for s: sa_t do
    clear_window(precheck_copy[s]);
    clear_window(commit_copy[s]);
    clear_window(reference[s]);
  end;
  input.valid := false;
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
  end;
  result_error := false;
  conflict_error := false;
  for k: stage_index_t do
    stage[k].valid := false;
  end;
  for b: bypass_index_t do
    bypass[b].valid := false;
    bypass[b].life := 0;
  end;
  fill := 0;
  init_state := INIT_IDLE;
  init_wait := 0;
  quiet := 0;
  packets_left := PACKETS;
  inits_left := INITS;
  faults_left := FAULTS;
  out_of_range := false;
end;

-- REGISTER PORT AND LANE FAULTS

-- An SA_INIT register write reaches the core between two clock edges.
ruleset sa: sa_t do
  rule "SA init request"
    init_state = INIT_IDLE & inits_left > 0
  ==>
  begin
    init_state := INIT_WAITING;
    init_sa := sa;
    init_wait := 0;
    inits_left := inits_left - 1;
  end;
end;

ruleset t: tag_t; pass: boolean do
  rule "duplicate lane result in the next cycle"
    faults_left > 0 & !lane_fault.valid & rob[t].state != FREE & rob[t].state != PRECHECK & rob[t].verdict = PASS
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

ruleset sa: sa_t; choice: 0 .. SEQ_CHOICES - 1; offer: boolean; lane: 0 .. 2 * ROB_SIZE do
  rule "cycle"
    (offer | choice = 0) & (!offer | packets_left > 0) &
    (lane = 0 | lane_job[(lane - 1) / 2])
  ==>
  var
    read_slot: boolean;
    rob_full: boolean;
    old_p3: tag_t;
    start: kind_t;
    starting: boolean;
    spare: boolean;
    released: boolean;
    next: stage_t;
    w: window_t;
    e: wide_t;
    t: tag_t;
    b: bypass_index_t;
    verdict: disposition_t;
    match: boolean;
    taken: boolean;
  begin
    undefine last_pass_sa;
    undefine last_pass_esn;
    read_slot := slot = 0;
    rob_full := used = ROB_SIZE;
    if isundefined(p3) then
      undefine old_p3;
    else
      old_p3 := p3;
    end;
    starting := false;
    released := false;
    spare := !read_slot & !stage[WRITE_STAGE].valid;

    -- Cw write slot
    if stage[WRITE_STAGE].valid then
      assert !read_slot "Cw outside a write slot";
      next := stage[WRITE_STAGE];
      clear_stage(WRITE_STAGE);
      if next.writes then
        precheck_copy[next.sa] := next.window;
        commit_copy[next.sa] := next.window;
      end;
      released := true;
      if next.kind = INIT then
        mark_after_init(next.sa);
        init_state := INIT_IDLE;
        undefine init_sa;
      else
        if MUTANT != 4 then
          assert rob[next.tag].state = COMMITTING & next.tag = oldest "Cw for an entry that is not committing";
        end;
        if rob[next.tag].state != FREE then
          rob[next.tag].pending := false;
        end;
        release(next);
        if MUTANT != 4 then
          free_entry(next.tag);
        end;
      end;
    end;

    -- design review R4, init clears both copies in a spare write slot
    if MUTANT = 3 & spare & init_state = INIT_WAITING then
      clear_window(precheck_copy[init_sa]);
      clear_window(commit_copy[init_sa]);
      clear_window(reference[init_sa]);
      forget_watch(init_sa);
      mark_after_init(init_sa);
      init_state := INIT_IDLE;
      undefine init_sa;
    end;

    -- C2 newest window and re-test
    if stage[2].valid then
      next := stage[2];
      if next.kind = INIT then
        clear_window(next.window);
        next.writes := true;
        clear_window(reference[next.sa]);
        forget_watch(next.sa);
      elsif next.disposition = PASS then
        w := next.window;
        taken := false;
        for k := 1 to BYPASS_ENTRIES do
          b := (fill + BYPASS_ENTRIES - k) % BYPASS_ENTRIES;
          if !taken & bypass[b].valid then
            if bypass[b].sa = next.sa then
              w := bypass[b].window;
              taken := true;
            end;
          end;
        end;
        assert w = reference[next.sa] "commit did not get the newest window";
        if seen(w, next.esn) then
          next.disposition := LATE_REPLAY;
          next.writes := false;
          undefine next.window;
        else
          slide(w, next.esn);
          next.window := w;
          next.writes := true;
          reference[next.sa] := w;
          if !isundefined(watch_sa) then
            if watch_sa = next.sa & watch_esn = next.esn then
              error "one ESN accepted twice";
            end;
          end;
          last_pass_sa := next.sa;
          last_pass_esn := next.esn;
        end;
      else
        next.writes := false;
      end;
      stage[2] := next;
    end;

    -- C0 init first, then the head entry
    if read_slot then
      if MUTANT != 3 & init_state = INIT_WAITING then
        start := INIT;
        starting := true;
      elsif used > 0 & (rob[head].state = DONE_PASS | rob[head].state = DONE_FAIL |
                        rob[head].state = DONE_CONFLICT | rob[head].state = DONE_REJECT) then
        start := PACKET;
        starting := true;
      end;
      if starting & !admitted() then
        assert FULL_RATE = 0 "bypass admission refused a start";
        starting := false;
      end;
    end;

    -- bypass ageing and C3 fill
    for i: bypass_index_t do
      if bypass[i].valid then
        if bypass[i].life <= 1 then
          undefine bypass[i];
          bypass[i].valid := false;
          bypass[i].life := 0;
        else
          bypass[i].life := bypass[i].life - 1;
        end;
      end;
    end;
    if stage[3].valid then
      if stage[3].writes then
        bypass[fill].valid := true;
        bypass[fill].sa := stage[3].sa;
        bypass[fill].window := stage[3].window;
        bypass[fill].life := BYPASS_END - 3;
      else
        undefine bypass[fill];
        bypass[fill].valid := false;
        bypass[fill].life := 0;
      end;
      fill := (fill + 1) % BYPASS_ENTRIES;
    end;

    -- advance the commit stages
    for k := WRITE_STAGE to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    clear_stage(1);
    if starting then
      undefine next;
      next.valid := true;
      next.kind := start;
      if start = INIT then
        next.sa := init_sa;
        init_state := INIT_RUNNING;
      else
        t := head;
        next.tag := t;
        next.sa := rob[t].sa;
        next.seq := rob[t].seq;
        next.dispatched := rob[t].verdict = PASS;
        next.after_init := rob[t].after_init;
        next.rank := rob[t].rank;
        if rob[t].flushed then
          next.disposition := SA_INIT;
        elsif rob[t].state = DONE_REJECT then
          next.disposition := rob[t].verdict;
        elsif rob[t].state = DONE_FAIL then
          next.disposition := ICV_FAIL;
        elsif rob[t].state = DONE_CONFLICT then
          next.disposition := RESULT_CONFLICT;
        else
          next.disposition := PASS;
          next.esn := rob[t].esn;
          next.window := commit_copy[next.sa];
        end;
        rob[t].state := COMMITTING;
        head := (head + 1) % ROB_SIZE;
        if MUTANT = 4 then
          free_entry(t);
        end;
      end;
      stage[1] := next;
    end;

    -- P1 window read, pending compare and allocation
    if read_slot & input.valid & !rob_full then
      t := tail;
      e := infer_esn(precheck_copy[input.sa].top, input.seq);

      match := false;
      for u: tag_t do
        if rob[u].state != FREE & rob[u].pending then
          if rob[u].sa = input.sa & rob[u].seq = input.seq then
            match := true;
          end;
        end;
      end;
      if MUTANT != 7 & !isundefined(old_p3) then
        if rob[old_p3].sa = input.sa & rob[old_p3].seq = input.seq & (MUTANT = 5 | !rob[old_p3].flushed) then
          match := true;
        end;
      end;

      if e > ESN_MAX then
        out_of_range := true;
      elsif e < 0 then
        verdict := REPLAY;
      elsif seen(precheck_copy[input.sa], e) then
        verdict := REPLAY;
      elsif match then
        verdict := DUPLICATE;
      else
        verdict := PASS;
      end;

      if !out_of_range then
        rob[t].flushed := init_running(input.sa);
        if verdict = DUPLICATE & !rob[t].flushed then
          assert exists u: tag_t do
                   rob[u].state != FREE & !rob[u].flushed & rob[u].sa = input.sa & rob[u].seq = input.seq
                 end
            "duplicate verdict against a packet flushed by an SA init";
        end;
        rob[t].rank := unreleased();
        rob[t].state := PRECHECK;
        rob[t].pending := false;
        rob[t].sa := input.sa;
        rob[t].seq := input.seq;
        if e >= 0 then
          rob[t].esn := e;
        end;
        rob[t].verdict := verdict;
        rob[t].after_init := false;
        tail := (tail + 1) % ROB_SIZE;
        used := used + 1;
        p2 := t;
        undefine input;
        input.valid := false;
      end;
    end;

    -- P4 dispatch
    if !read_slot & !isundefined(p4) then
      t := p4;
      if rob[t].state = PRECHECK then
        if rob[t].verdict = PASS then
          if !rob[t].flushed then
            assert !second_job(t, rob[t].sa, rob[t].seq) "second cipher job for one sequence number";
          end;
          rob[t].state := WAITING;
          lane_job[t] := true;
        end;
      end;
      undefine p4;
    end;

    -- P3 verdict
    if read_slot & !isundefined(old_p3) then
      t := old_p3;
      if rob[t].verdict = PASS then
        if MUTANT = 5 | !rob[t].flushed then
          rob[t].pending := true;
        end;
      else
        rob[t].state := DONE_REJECT;
      end;
      p4 := t;
      undefine p3;
    end;

    -- P2
    if !read_slot & !isundefined(p2) then
      p3 := p2;
      undefine p2;
    end;

    -- init flush at C0
    if starting & start = INIT then
      for u: tag_t do
        if rob[u].state != FREE & rob[u].state != COMMITTING then
          if rob[u].sa = init_sa then
            rob[u].flushed := true;
            if MUTANT = 8 & !isundefined(old_p3) then
              if u != old_p3 then
                rob[u].pending := false;
              end;
            elsif MUTANT != 5 then
              rob[u].pending := false;
            end;
          end;
        end;
      end;
    end;

    -- result ingress
    if captured[0].valid & captured[1].valid & captured[0].tag = captured[1].tag then
      assert faults_left < FAULTS "result conflict without a lane fault";
      conflict_error := true;
      t := captured[0].tag;
      if rob[t].state = WAITING then
        rob[t].state := DONE_CONFLICT;
        if MUTANT = 2 then
          rob[t].pending := false;
        end;
      end;
    else
      for l: 0 .. 1 do
        if captured[l].valid then
          t := captured[l].tag;
          if rob[t].state = WAITING then
            if captured[l].pass then
              rob[t].state := DONE_PASS;
            else
              rob[t].state := DONE_FAIL;
            end;
            if MUTANT = 2 then
              rob[t].pending := false;
            end;
          else
            assert faults_left < FAULTS "result that the entry does not expect";
            result_error := true;
          end;
        end;
      end;
    end;

    -- lane capture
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

    -- parser accept
    if offer & !input.valid then
      input.valid := true;
      input.sa := sa;
      input.seq := offered(choice);
      packets_left := packets_left - 1;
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

    -- progress bound
    if released | drained() | lane_fault.valid | (exists u: tag_t do lane_job[u] end) then
      quiet := 0;
    else
      assert quiet < QUIET_LIMIT "no release for QUIET_LIMIT cycles with no lane job out";
      quiet := quiet + 1;
    end;

    slot := 1 - slot;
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
       k < 3 | !stage[k].valid | stage[k].sa != s | !stage[k].writes
     end)
      -> commit_copy[s] = reference[s]
  end;

invariant "a pending flag belongs to an unreleased packet that passed"
  forall t: tag_t do
    rob[t].pending -> (rob[t].state != FREE & rob[t].verdict = PASS)
  end;

