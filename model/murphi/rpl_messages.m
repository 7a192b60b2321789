const
  MUTANT: 0;                -- 0 is the design, see Protocol models, Mutants
  STALE_RESULTS: 0;         -- 1 lets a duplicate lane result outlive its packet

  SA_COUNT: 2;
  ROB_SIZE: 3;
  WINDOW: 4;
  SEQ_SPACE: 8;
  HIGH_MAX: 1;
  ESN_MAX: 15;              -- (HIGH_MAX + 1) * SEQ_SPACE - 1
  PIPE_DEPTH: 3;            -- commits between C0 and Cw
  PACKETS: 4;
  INITS: 1;
  FAULTS: 0;

type
  sa_t: scalarset (SA_COUNT);
  seq_t: 0 .. SEQ_SPACE - 1;
  esn_t: 0 .. ESN_MAX;
  wide_t: -1 .. ESN_MAX + SEQ_SPACE;
  tag_t: 0 .. ROB_SIZE - 1;
  count_t: 0 .. ROB_SIZE;
  depth_t: 0 .. PIPE_DEPTH;
  rank_t: 0 .. ROB_SIZE + PIPE_DEPTH;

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
    reject: disposition_t;  -- REPLAY or DUPLICATE
    dispatched: boolean;
    flushed: boolean;
    generation: boolean;    -- flips on every allocation of the tag
    after_init: boolean;    -- an init of its SA was written after its pre-check
    rank: rank_t;           -- older packets not yet released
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

  writeback_t: record
    kind: record_kind_t;
    tag: tag_t;
    sa: sa_t;
    seq: seq_t;
    disposition: disposition_t;
    window: window_t;
    dispatched: boolean;
    flushed: boolean;
    after_init: boolean;
    rank: rank_t;
  end;

var
  -- ENGINE
  store: array [sa_t] of window_t;      -- both copies, written together at Cw
  rob: array [tag_t] of entry_t;
  head: tag_t;                          -- commit start
  oldest: tag_t;                        -- free pointer
  tail: tag_t;
  used: count_t;
  writeback: array [0 .. PIPE_DEPTH - 1] of writeback_t;
  writeback_count: depth_t;
  init_active: boolean;
  init_sa: sa_t;
  result_error: boolean;
  conflict_error: boolean;

  -- LANES
  lane_job: array [tag_t] of job_t;
  stray: stray_t;                       -- a faulty lane result

  -- ENVIRONMENT AND CHECKS
  packets_left: 0 .. PACKETS;
  inits_left: 0 .. INITS;
  faults_left: 0 .. FAULTS;
  reference: array [sa_t] of window_t;
  watch_sa: sa_t;
  watch_esn: esn_t;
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

-- The bypass entries hold every result that has not reached Cw, so commit
-- sees the newest of them or the store.
function newest(sa: sa_t): window_t;
var w: window_t;
begin
  w := store[sa];
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count & writeback[i].sa = sa then
      if writeback[i].kind = INIT | writeback[i].disposition = PASS then
        w := writeback[i].window;
      end;
    end;
  end;
  return w;
end;

-- HELPERS

procedure drop_stray();
begin
  stray.valid := false;
  undefine stray.tag;
  undefine stray.pass;
  undefine stray.sa;
  undefine stray.seq;
  undefine stray.generation;
end;

procedure drop_job(tag: tag_t);
begin
  lane_job[tag].valid := false;
  undefine lane_job[tag].sa;
  undefine lane_job[tag].seq;
  undefine lane_job[tag].generation;
end;

procedure free_entry(tag: tag_t);
begin
  rob[tag].state := FREE;
  rob[tag].pending := false;
  undefine rob[tag].sa;
  undefine rob[tag].seq;
  undefine rob[tag].esn;
  undefine rob[tag].reject;
  undefine rob[tag].dispatched;
  undefine rob[tag].flushed;
  undefine rob[tag].after_init;
  undefine rob[tag].rank;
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
    assert faults_left < FAULTS "result from a well-behaved lane that the entry does not expect";
    result_error := true;
  end;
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
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count & writeback[i].kind = PACKET then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(r: writeback_t);
begin
  assert r.rank = 0 "released out of arrival order";
  assert r.after_init = (r.disposition = SA_INIT) "SA init flush does not match the rule";
  for t: tag_t do
    if rob[t].state != FREE & rob[t].state != COMMITTING then
      rob[t].rank := rob[t].rank - 1;
    end;
  end;
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count & writeback[i].kind = PACKET then
      writeback[i].rank := writeback[i].rank - 1;
    end;
  end;
end;

function same_packet_in_flight(sa: sa_t; seq: seq_t): boolean;
begin
  for t: tag_t do
    if rob[t].state != FREE then
      if rob[t].sa = sa & rob[t].seq = seq & rob[t].dispatched & !rob[t].flushed then
        return true;
      end;
    end;
  end;
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count & writeback[i].kind = PACKET then
      if writeback[i].sa = sa & writeback[i].seq = seq & writeback[i].dispatched & !writeback[i].flushed then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_writeback(r: writeback_t);
begin
  writeback[writeback_count] := r;
  writeback_count := writeback_count + 1;
end;

procedure pop_writeback();
begin
  for i: 0 .. PIPE_DEPTH - 2 do
    writeback[i] := writeback[i + 1];
  end;
  undefine writeback[PIPE_DEPTH - 1];
  writeback_count := writeback_count - 1;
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
  for i: 0 .. PIPE_DEPTH - 1 do
    if i < writeback_count & writeback[i].kind = PACKET then
      if writeback[i].sa = sa then
        writeback[i].after_init := true;
      end;
    end;
  end;
end;

function drained(): boolean;
begin
  return used = 0 & writeback_count = 0 & !init_active & !stray.valid;
end;

-- START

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
  init_active := false;
  result_error := false;
  conflict_error := false;
  stray.valid := false;
  packets_left := PACKETS;
  inits_left := INITS;
  faults_left := FAULTS;
  out_of_range := false;
end;

-- PARSER DESCRIPTOR AND PRE-CHECK

ruleset sa: sa_t; seq: seq_t do
  rule "descriptor"
    used < ROB_SIZE & packets_left > 0
  ==>
  var esn: wide_t; verdict: disposition_t; flushed: boolean; match: boolean; t: tag_t;
  begin
    t := tail;
    esn := infer_esn(store[sa].top, seq);
    flushed := init_active & init_sa = sa;

    match := false;
    for u: tag_t do
      if rob[u].state != FREE & rob[u].pending then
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
        assert exists u: tag_t do rob[u].state != FREE & rob[u].sa = sa & rob[u].seq = seq & !rob[u].flushed end
          "duplicate verdict against a packet flushed by an SA init";
      end;
      if verdict = PASS & !flushed then
        assert !same_packet_in_flight(sa, seq) "second cipher job for one sequence number";
      end;

      rob[t].sa := sa;
      rob[t].seq := seq;
      if esn >= 0 then
        rob[t].esn := esn;
      end;
      rob[t].flushed := flushed;
      rob[t].after_init := false;
      if STALE_RESULTS = 1 then
        rob[t].generation := !rob[t].generation;
      end;
      rob[t].rank := unreleased();
      if verdict = PASS then
        rob[t].state := WAITING;
        rob[t].pending := !flushed;
        rob[t].dispatched := true;
        lane_job[t].valid := true;
        lane_job[t].sa := sa;
        lane_job[t].seq := seq;
        lane_job[t].generation := rob[t].generation;
      else
        rob[t].state := DONE_REJECT;
        rob[t].reject := verdict;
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

-- The register write enters C0 at once, ahead of the next packet commit.
ruleset sa: sa_t do
  rule "SA init"
    MUTANT != 3 & !init_active & inits_left > 0 & writeback_count < PIPE_DEPTH
  ==>
  var r: writeback_t;
  begin
    inits_left := inits_left - 1;
    for t: tag_t do
      if rob[t].state != FREE & rob[t].state != COMMITTING then
        if rob[t].sa = sa then
          rob[t].flushed := true;
          if MUTANT != 5 then
            rob[t].pending := false;
          end;
        end;
      end;
    end;
    r.kind := INIT;
    r.sa := sa;
    clear_window(r.window);
    push_writeback(r);
    clear_window(reference[sa]);
    forget_watch(sa);
    init_active := true;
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
    mark_after_init(sa);
  end;
end;

-- COMMIT

ruleset watch: boolean do
  rule "commit start"
    writeback_count < PIPE_DEPTH &
    (rob[head].state = DONE_PASS | rob[head].state = DONE_FAIL | rob[head].state = DONE_CONFLICT | rob[head].state = DONE_REJECT)
  ==>
  var r: writeback_t; w: window_t;
  begin
    r.kind := PACKET;
    r.tag := head;
    r.sa := rob[head].sa;
    r.seq := rob[head].seq;
    r.dispatched := rob[head].dispatched;
    r.flushed := rob[head].flushed;
    r.after_init := rob[head].after_init;
    r.rank := rob[head].rank;

    if rob[head].flushed then
      r.disposition := SA_INIT;
    elsif rob[head].state = DONE_REJECT then
      r.disposition := rob[head].reject;
    elsif rob[head].state = DONE_FAIL then
      r.disposition := ICV_FAIL;
    elsif rob[head].state = DONE_CONFLICT then
      r.disposition := RESULT_CONFLICT;
    else
      if MUTANT = 1 then
        w := store[r.sa];
      else
        w := newest(r.sa);
      end;
      assert w = reference[r.sa] "commit did not get the newest window";
      if seen(w, rob[head].esn) then
        r.disposition := LATE_REPLAY;
      else
        r.disposition := PASS;
        slide(w, rob[head].esn);
        r.window := w;
        reference[r.sa] := w;

        if isundefined(watch_sa) then
          if watch then
            watch_sa := r.sa;
            watch_esn := rob[head].esn;
          end;
        elsif watch_sa = r.sa & watch_esn = rob[head].esn then
          error "one ESN accepted twice";
        end;
      end;
    end;

    rob[head].state := COMMITTING;
    if MUTANT = 4 then
      free_entry(head);
    end;
    head := (head + 1) % ROB_SIZE;
    push_writeback(r);
  end;
end;

rule "commit write"
  writeback_count > 0
==>
var r: writeback_t;
begin
  r := writeback[0];
  pop_writeback();

  if r.kind = INIT then
    assert init_active "init write without an active init";
    store[r.sa] := r.window;
    mark_after_init(r.sa);
    init_active := false;
    undefine init_sa;
  else
    if MUTANT != 4 then
      assert rob[r.tag].state = COMMITTING & r.tag = oldest "write for an entry that is not committing";
    end;
    if r.disposition = PASS then
      store[r.sa] := r.window;
    end;
    if rob[r.tag].state != FREE then
      rob[r.tag].pending := false;
    end;
    release(r);
    if MUTANT != 4 then
      free_entry(r.tag);
    end;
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
