const
  MUTANT: 0;                -- 0 is the design, others plant one fault
  STALE_RESULTS: 0;         -- 1 lets a duplicate lane result outlive its packet

  SA_COUNT: 2;
  ROB_SIZE: 3;
  WINDOW: 4;
  SEQ_SPACE: 8;
  HIGH_MAX: 1;
  ESN_MAX: 15;              -- (HIGH_MAX + 1) * SEQ_SPACE - 1
  PIPE_DEPTH: 3;            -- commits between C0 and Cw, SA inits included
  SLOTS: 3;                 -- packets between C0 and their release
  SUITE: 0;                 -- 1 runs every setting of the start states at once
  SEQ_CHOICES: 4;           -- 4 offers 0, 1, 5 and 6, 8 offers all
  PACKETS: 4;
  INITS: 1;                 -- 0 or 1
  FAULTS: 0;                -- 0 or 1
  SETTINGS: (SUITE = 1) ? 5 : 1;
  PACKET_LIMIT: (PACKETS > 4) ? PACKETS : 4;

type
  sa_t: scalarset (SA_COUNT);
  seq_t: 0 .. SEQ_SPACE - 1;
  esn_t: 0 .. ESN_MAX;
  wide_t: -1 .. ESN_MAX + SEQ_SPACE;
  tag_t: 0 .. ROB_SIZE - 1;
  count_t: 0 .. ROB_SIZE;
  depth_t: 0 .. PIPE_DEPTH;
  slot_t: 0 .. SLOTS;
  rank_t: 0 .. ROB_SIZE + SLOTS;

  window_t: record
    top: esn_t;
    bits: array [0 .. WINDOW - 1] of boolean;
  end;

  entry_state_t: enum { FREE, WAITING, DONE_PASS, DONE_FAIL, DONE_CONFLICT, DONE_REJECT, COMMITTING };
  disposition_t: enum { PASS, REPLAY, DUPLICATE, ICV_FAIL, LATE_REPLAY, SA_INIT, RESULT_CONFLICT };

  entry_t: record
    state: entry_state_t;
    pending: boolean;
    sa: sa_t;
    seq: seq_t;
    esn: esn_t;
    reject: disposition_t;  -- REPLAY, DUPLICATE or SA_INIT
    dispatched: boolean;
    flushed: boolean;
    generation: boolean;    -- flips on every allocation of the tag
    rank: rank_t;           -- older packets not yet released
    fresh: boolean;         -- pre-checked against a window written by an init of its SA
  end;

  job_t: record
    valid: boolean;
    sa: sa_t;               -- echo
    seq: seq_t;             -- echo
    generation: boolean;
  end;

  stray_t: record
    valid: boolean;
    tag: tag_t;
    pass: boolean;
    sa: sa_t;
    seq: seq_t;
    generation: boolean;
  end;

  record_kind_t: enum { PACKET, INIT };

  commit_t: record
    kind: record_kind_t;
    tag: tag_t;
    sa: sa_t;
    seq: seq_t;
    disposition: disposition_t;
    fill: boolean;          -- writes both copies
    window: window_t;
    dispatched: boolean;
    flushed: boolean;
    rank: rank_t;
    fresh: boolean;
  end;

  init_state_t: enum { INIT_NONE, INIT_ACTIVE, INIT_DONE };

var
  -- ENGINE
  store: array [sa_t] of window_t;      -- both copies, written together at Cw
  rob: array [tag_t] of entry_t;
  head: tag_t;                          -- commit start
  oldest: tag_t;                        -- free pointer
  tail: tag_t;
  used: count_t;
  writeback: array [0 .. PIPE_DEPTH - 1] of commit_t;
  writeback_count: depth_t;
  outbox: array [0 .. SLOTS - 1] of commit_t;
  outbox_count: slot_t;
  init_state: init_state_t;
  init_sa: sa_t;
  result_error: boolean;
  conflict_error: boolean;

  -- LANES
  lane_job: array [tag_t] of job_t;
  stray: stray_t;                       -- a faulty lane result

  -- ENVIRONMENT AND CHECKS
  choices: 1 .. SEQ_SPACE;
  packets_left: 0 .. PACKET_LIMIT;
  inits_left: 0 .. 1;
  faults_given: 0 .. 1;
  faults_left: 0 .. 1;
  reference: array [sa_t] of window_t;
  watch_sa: sa_t;
  watch_esn: esn_t;
  last_run: 0 .. 2;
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

-- The bypass entries hold every result that has not reached Cw, so commit
-- sees the newest of them or the store.
function newest(sa: sa_t): window_t;
var w: window_t;
begin
  w := store[sa];
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count then
      if writeback[i].sa = sa & writeback[i].fill then
        w := writeback[i].window;
      end;
    end;
  end;
  return w;
end;

-- FUNCTIONS

-- With top 0 these give in-window, ahead and underflow verdicts, after top 5
-- a saturating advance and a wrap into the next high half.
function offered(i: seq_t): seq_t;
begin
  if choices = SEQ_SPACE then
    return i;
  end;
  switch i
  case 0: return 0;
  case 1: return 1;
  case 2: return 5;
  else return 6;
  end;
end;

procedure drop_stray();
begin
  undefine stray;
  stray.valid := false;
end;

procedure drop_job(tag: tag_t);
begin
  undefine lane_job[tag];
  lane_job[tag].valid := false;
end;

procedure free_entry(tag: tag_t);
var generation: boolean;
begin
  generation := rob[tag].generation;
  undefine rob[tag];
  rob[tag].state := FREE;
  rob[tag].pending := false;
  rob[tag].generation := generation;
  used := used - 1;
  oldest := (oldest + 1) % ROB_SIZE;
  drop_job(tag);
  if STALE_RESULTS = 0 & stray.valid then
    if stray.tag = tag then
      drop_stray();
    end;
  end;
end;

procedure make_stray(tag: tag_t; pass: boolean; sa: sa_t; seq: seq_t; generation: boolean);
begin
  stray.valid := true;
  stray.tag := tag;
  stray.pass := pass;
  stray.sa := sa;
  stray.seq := seq;
  stray.generation := generation;
  faults_left := faults_left - 1;
end;

procedure take_result(tag: tag_t; pass: boolean; sa: sa_t; seq: seq_t; generation: boolean);
begin
  if rob[tag].state = WAITING & rob[tag].sa = sa & rob[tag].seq = seq then
    assert generation = rob[tag].generation "result of an earlier packet taken for this one";
    if pass then
      rob[tag].state := DONE_PASS;
    else
      rob[tag].state := DONE_FAIL;
    end;
    if MUTANT = 2 then
      rob[tag].pending := false;
    end;
  else
    assert faults_left < faults_given "result from a well-behaved lane that the entry does not expect";
    result_error := true;
  end;
end;

function is_packet(c: commit_t): boolean;
begin
  return c.kind = PACKET;
end;

-- packets from commit start to release
function started(): slot_t;
var n: slot_t;
begin
  n := outbox_count;
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count then
      if is_packet(writeback[i]) then
        n := n + 1;
      end;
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

-- A packet of the init's SA belongs to one of three runs, in arrival order:
-- judged on the old window, released as SA_INIT, judged on the new window.
procedure check_release(c: commit_t);
var run: 0 .. 2;
begin
  assert c.rank = 0 "released out of arrival order";
  if init_of(c.sa) then
    if c.disposition = SA_INIT then
      run := 1;
    elsif c.fresh then
      run := 2;
    else
      run := 0;
    end;
    assert run >= last_run "SA init flush does not match the rule";
    last_run := run;
  end;
end;

procedure release_ranks();
begin
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      rob[t].rank := rob[t].rank - 1;
    end;
  end;
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count then
      if is_packet(writeback[i]) then
        writeback[i].rank := writeback[i].rank - 1;
      end;
    end;
  end;
  for i: 0 .. SLOTS - 1 do
    if i < outbox_count then
      outbox[i].rank := outbox[i].rank - 1;
    end;
  end;
end;

-- another unreleased cipher job of the same SA and sequence number
function second_job(sa: sa_t; seq: seq_t): boolean;
begin
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      if rob[t].sa = sa & rob[t].seq = seq & rob[t].dispatched & !rob[t].flushed then
        return true;
      end;
    end;
  end;
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count then
      if is_packet(writeback[i]) then
        if writeback[i].sa = sa & writeback[i].seq = seq & writeback[i].dispatched & !writeback[i].flushed then
          return true;
        end;
      end;
    end;
  end;
  for i: 0 .. SLOTS - 1 do
    if i < outbox_count then
      if outbox[i].sa = sa & outbox[i].seq = seq & outbox[i].dispatched & !outbox[i].flushed then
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
  return used = 0 & writeback_count = 0 & outbox_count = 0 & init_state != INIT_ACTIVE & !stray.valid;
end;

-- START

procedure budget(packets: 0 .. PACKET_LIMIT; inits: 0 .. 1; faults: 0 .. 1; sequences: 1 .. SEQ_SPACE);
begin
  packets_left := packets;
  inits_left := inits;
  faults_given := faults;
  faults_left := faults;
  choices := sequences;
end;

ruleset setting: 0 .. SETTINGS - 1 do
  startstate
  begin
    for s: sa_t do
      clear_window(store[s]);
      clear_window(reference[s]);
    end;
    for t: tag_t do
      rob[t].state := FREE;
      rob[t].pending := false;
      rob[t].generation := false;
      lane_job[t].valid := false;
    end;
    head := 0;
    oldest := 0;
    tail := 0;
    used := 0;
    writeback_count := 0;
    outbox_count := 0;
    init_state := INIT_NONE;
    result_error := false;
    conflict_error := false;
    stray.valid := false;
    last_run := 0;
    out_of_range := false;

    if SUITE = 0 then
      budget(PACKETS, INITS, FAULTS, SEQ_CHOICES);
    else
      switch setting
      case 0: budget(4, 1, 0, 4);
      case 1: budget(3, 1, 0, 8);
      case 2: budget(4, 0, 0, 8);
      case 3: budget(3, 1, 1, 4);
      else budget(3, 0, 1, 8);
      end;
    end;
  end;
end;

-- PARSER DESCRIPTOR AND PRE-CHECK

-- P0 to P4 in one step. A descriptor of an SA whose init is between C0 and
-- Cw is flushed and not dispatched.
ruleset sa: sa_t; choice: seq_t do
  rule "descriptor"
    used < ROB_SIZE & packets_left > 0 & choice < choices
  ==>
  var esn: wide_t; verdict: disposition_t; flushed: boolean; match: boolean; t: tag_t; older: rank_t; seq: seq_t;
  begin
    seq := offered(choice);
    t := tail;
    esn := infer_esn(store[sa].top, seq);
    flushed := init_state = INIT_ACTIVE & init_sa = sa;

    match := false;
    for u: tag_t do
      if rob[u].pending then
        if rob[u].sa = sa & rob[u].seq = seq then
          match := true;
        end;
      end;
    end;

    if esn > ESN_MAX then
      out_of_range := true;
    elsif esn < 0 then
      verdict := REPLAY;
    elsif seen(store[sa], esn) then
      verdict := REPLAY;
    elsif match then
      verdict := DUPLICATE;
    else
      verdict := PASS;
    end;

    if !out_of_range then
      if verdict = DUPLICATE & !flushed then
        assert exists u: tag_t do
                 rob[u].state != FREE & rob[u].sa = sa & rob[u].seq = seq & rob[u].dispatched & !rob[u].flushed
               end
          "duplicate verdict against a packet flushed by an SA init";
      end;
      if verdict = PASS & !flushed then
        assert !second_job(sa, seq) "second cipher job for one sequence number";
      end;

      older := unreleased();
      rob[t].sa := sa;
      rob[t].seq := seq;
      rob[t].flushed := flushed;
      if STALE_RESULTS = 1 then
        rob[t].generation := !rob[t].generation;
      end;
      rob[t].rank := older;
      rob[t].fresh := init_of(sa) & init_state = INIT_DONE;
      if verdict = PASS & !flushed then
        rob[t].state := WAITING;
        rob[t].esn := esn;
        rob[t].pending := true;
        rob[t].dispatched := true;
        lane_job[t].valid := true;
        lane_job[t].sa := sa;
        lane_job[t].seq := seq;
        lane_job[t].generation := rob[t].generation;
      else
        rob[t].state := DONE_REJECT;
        rob[t].pending := false;
        if flushed then
          rob[t].reject := SA_INIT;
        else
          rob[t].reject := verdict;
        end;
        rob[t].dispatched := false;
      end;
      tail := (tail + 1) % ROB_SIZE;
      used := used + 1;
      packets_left := packets_left - 1;
    end;
  end;
end;

-- LANES AND RESULT INGRESS

ruleset t: tag_t; pass: boolean do
  rule "lane result"
    lane_job[t].valid
  ==>
  begin
    take_result(t, pass, lane_job[t].sa, lane_job[t].seq, lane_job[t].generation);
    drop_job(t);
  end;

  rule "lane duplicate result"
    faults_left > 0 & !stray.valid & rob[t].state != FREE & rob[t].dispatched
  ==>
  begin
    make_stray(t, pass, rob[t].sa, rob[t].seq, rob[t].generation);
  end;
end;

ruleset t: tag_t do
  rule "lane result for a reject"
    faults_left > 0 & !stray.valid & rob[t].state != FREE & !rob[t].dispatched
  ==>
  begin
    make_stray(t, true, rob[t].sa, rob[t].seq, rob[t].generation);
  end;

  rule "lane result with a wrong echo"
    faults_left > 0 & !stray.valid & rob[t].state != FREE
  ==>
  begin
    make_stray(t, true, rob[t].sa, (rob[t].seq + 1) % SEQ_SPACE, rob[t].generation);
  end;
end;

rule "faulty result ingress"
  stray.valid
==>
var r: stray_t;
begin
  r := stray;
  drop_stray();
  take_result(r.tag, r.pass, r.sa, r.seq, r.generation);
end;

rule "two results for one tag in one cycle"
  stray.valid & lane_job[stray.tag].valid
==>
var t: tag_t;
begin
  t := stray.tag;
  drop_stray();
  drop_job(t);
  conflict_error := true;
  if rob[t].state = WAITING then
    rob[t].state := DONE_CONFLICT;
    if MUTANT = 2 then
      rob[t].pending := false;
    end;
  end;
end;

-- SA INIT

-- The register write enters C0 at once, ahead of the next packet commit. It
-- flushes every packet of the SA, and those whose commit has started lose
-- their pending flag although their disposition stands.
ruleset sa: sa_t do
  rule "SA init"
    MUTANT != 3 & init_state = INIT_NONE & inits_left > 0 & writeback_count < PIPE_DEPTH
  ==>
  var r: commit_t;
  begin
    inits_left := inits_left - 1;
    for t: tag_t do
      if rob[t].state != FREE then
        if rob[t].sa = sa then
          rob[t].flushed := true;
          if MUTANT != 5 then
            rob[t].pending := false;
          end;
        end;
      end;
    end;
    for i: 0 .. PIPE_DEPTH - 1 do
      if i < writeback_count then
        if is_packet(writeback[i]) & writeback[i].sa = sa then
          writeback[i].flushed := true;
        end;
      end;
    end;
    for i: 0 .. SLOTS - 1 do
      if i < outbox_count then
        if outbox[i].sa = sa then
          outbox[i].flushed := true;
        end;
      end;
    end;
    undefine r;
    r.kind := INIT;
    r.sa := sa;
    r.fill := true;
    clear_window(r.window);
    writeback[writeback_count] := r;
    writeback_count := writeback_count + 1;
    clear_window(reference[sa]);
    forget_watch(sa);
    init_state := INIT_ACTIVE;
    init_sa := sa;
  end;

  -- design review R4, both copies cleared at once in a spare write slot
  rule "SA init in a spare write slot"
    MUTANT = 3 & inits_left > 0
  ==>
  begin
    inits_left := inits_left - 1;
    clear_window(store[sa]);
    clear_window(reference[sa]);
    forget_watch(sa);
    init_state := INIT_DONE;
    init_sa := sa;
  end;
end;

-- COMMIT

-- The verifier may watch the ESN of a PASS and fail on a second PASS of it.
procedure commit_start(watch: boolean);
var r: commit_t; w: window_t; t: tag_t;
begin
  t := head;
  undefine r;
  r.kind := PACKET;
  r.tag := t;
  r.sa := rob[t].sa;
  r.seq := rob[t].seq;
  r.dispatched := rob[t].dispatched;
  r.flushed := rob[t].flushed;
  r.rank := rob[t].rank;
  r.fresh := rob[t].fresh;
  r.fill := false;

  if rob[t].flushed then
    r.disposition := SA_INIT;
  elsif rob[t].state = DONE_REJECT then
    r.disposition := rob[t].reject;
  elsif rob[t].state = DONE_FAIL then
    r.disposition := ICV_FAIL;
  elsif rob[t].state = DONE_CONFLICT then
    r.disposition := RESULT_CONFLICT;
  else
    r.fill := true;
    if MUTANT = 1 then
      w := store[r.sa];
    else
      w := newest(r.sa);
    end;
    assert w = reference[r.sa] "commit did not get the newest window";
    assert r.fresh = init_of(r.sa) "commit re-test against a window from the other side of an SA init";
    if seen(w, rob[t].esn) then
      r.disposition := LATE_REPLAY;
    else
      r.disposition := PASS;
      slide(w, rob[t].esn);
      reference[r.sa] := w;

      if isundefined(watch_sa) then
        if watch then
          watch_sa := r.sa;
          watch_esn := rob[t].esn;
        end;
      elsif watch_sa = r.sa & watch_esn = rob[t].esn then
        error "one ESN accepted twice";
      end;
    end;
    r.window := w;
  end;

  undefine rob[t].esn;
  undefine rob[t].reject;
  undefine rob[t].rank;
  undefine rob[t].fresh;
  rob[t].state := COMMITTING;
  if MUTANT = 4 then
    free_entry(t);
  end;
  head := (head + 1) % ROB_SIZE;
  writeback[writeback_count] := r;
  writeback_count := writeback_count + 1;
end;

rule "commit start"
  writeback_count < PIPE_DEPTH & started() < SLOTS &
  (rob[head].state = DONE_PASS | rob[head].state = DONE_FAIL | rob[head].state = DONE_CONFLICT | rob[head].state = DONE_REJECT)
==>
begin
  commit_start(false);
end;

rule "commit start and watch its ESN"
  writeback_count < PIPE_DEPTH & started() < SLOTS & isundefined(watch_sa) &
  rob[head].state = DONE_PASS & !rob[head].flushed
==>
begin
  commit_start(true);
end;

-- Cw, which writes both copies from the bypass entry
rule "commit write"
  writeback_count > 0
==>
var r: commit_t;
begin
  r := writeback[0];
  for i: 0 .. PIPE_DEPTH - 2 do
    writeback[i] := writeback[i + 1];
  end;
  undefine writeback[PIPE_DEPTH - 1];
  writeback_count := writeback_count - 1;

  if r.fill then
    store[r.sa] := r.window;
  end;
  if r.kind = INIT then
    assert init_state = INIT_ACTIVE "init write without an active init";
    init_state := INIT_DONE;
  else
    if MUTANT != 4 then
      assert rob[r.tag].state = COMMITTING "write for an entry that is not committing";
    end;
    if MUTANT = 12 & rob[r.tag].state != FREE then
      rob[r.tag].pending := false;
    end;
    undefine r.window;
    outbox[outbox_count] := r;
    outbox_count := outbox_count + 1;
  end;
end;

-- release on cd_*, which frees the tag and its pending flag
rule "release"
  outbox_count > 0
==>
var r: commit_t;
begin
  r := outbox[0];
  for i: 0 .. SLOTS - 2 do
    outbox[i] := outbox[i + 1];
  end;
  undefine outbox[SLOTS - 1];
  outbox_count := outbox_count - 1;

  check_release(r);
  release_ranks();
  if MUTANT != 4 then
    assert rob[r.tag].state = COMMITTING & r.tag = oldest "release for an entry that is not committing";
    free_entry(r.tag);
  end;
end;

-- with every budget spent a drained engine just idles
rule "idle"
  drained() & packets_left = 0 & inits_left = 0
==>
begin
end;

-- PROPERTIES

assume "ESN inside the modelled range" !out_of_range;

invariant "a pending flag belongs to an unreleased dispatched packet"
  forall t: tag_t do
    rob[t].pending -> (rob[t].state != FREE & rob[t].dispatched)
  end;

invariant "store matches the reference when no write is in flight"
  forall s: sa_t do
    (forall i: 0 .. PIPE_DEPTH - 1 do i >= writeback_count | writeback[i].sa != s end)
      -> store[s] = reference[s]
  end;

invariant "at most ROB_SIZE packets between acceptance and release"
  unreleased() <= ROB_SIZE;
