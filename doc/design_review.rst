=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through its stages and budgets, and only
faults that could be shown with a failing case were reported. Each fault below is fixed in
the specification, and none of the fixes eases a requirement. Bench runs are
named by their test plusarg (``test=NAME``). Model runs are named as ``make
model`` reports them, and the faulty model variants as ``model/murphi/run.sh
--mutants`` reports them. Run records are kept in runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With B = 2, X (SA 7) starts at t, Y (SA 9) at t + 2 and Z (SA 7) at
       t + 4. Z reads before X's write lands and needs X's bypass entry in its
       C2 at t + 6. If the entry is freed at t + 6, Z commits on the stale
       window and drops X's bit, so a replay of X passes later. Holding the
       entry longer under a start-time admission test runs three commits in
       ten cycles.
     - high
     - Only commits that write the window take an entry, in turn at start.
       The entry is loaded at C3 and stays valid until a newer fill of its SA
       or its own refill, which round robin puts after the C2 of the last
       commit whose read precedes its write. C1 searches the entries, C2 takes
       the hit. B entries carry one commit every two cycles for B of 2 or
       more.
     - test=commit_patterns (x,y,x, x,x,x and x,y,x,y at full rate, each with
       a replay), test=same_sa (cycles_per_commit), ``make model`` (messages,
       pipeline, pipeline_b3, pipeline_b4), mutants messages_m1 and
       pipeline_m1. The models hold an entry for a fixed time. The longer
       hold of the RTL is covered by the bench only.
   * - R2
     - The pending mask defined as the waiting entries. A (SA 5, seq 100) gets
       its ICV pass while an older head still waits, leaves the mask, and a
       replay of seq 100 passes pre-check and gets cipher work.
     - medium
     - Pending flag per entry, set on a pass at pre-check and cleared only by
       the entry's own release on ``cd_*`` (or by an SA init that flushes
       it).
     - test=commit_patterns (replay of a packet whose result is back but
       which has not committed is DUPLICATE and not dispatched), ``make
       model`` (messages, pipeline), mutants messages_m2 and pipeline_m2
   * - R3
     - Shift by delta modulo 512. Top 1000 with 990 seen, then ESN 1512
       commits. The shift is 0 and bit 10 now claims 1502, so the real 1502 is
       dropped. A delta of 600 shifts by 88.
     - medium
     - Delta of 512 or more clears the image (flag from delta[63:9] in C2,
       applied in C3). Delta of zero or less shifts nothing.
     - test=window (advances of 511, 512, 513, 600 and 2^31 and in-window
       commits, each followed by the edge packets of the new window)
   * - R4
     - SA init written into a spare write slot. A commit of the same SA that
       started earlier writes its older window over the init, and later
       commits take its bypass entry. The re-keyed SA then drops every packet.
       At full rate there is no spare slot and the init starves.
     - high
     - SA init as a pseudo-commit through C0 to Cw with priority over the
       next packet commit, loading a zero window into a bypass entry. Packets
       of the SA in flight are released as SA_INIT.
     - test=registers (SA init under full-rate same-SA traffic, then the
       fresh SA from sequence 1, and the access bound), ``make model``
       (messages, pipeline), mutants messages_m3 and pipeline_m3
   * - R5
     - A reset used only after its synchroniser. With ``pd_valid`` and
       ``pd_ready`` high, ``core_rst_n`` falls and the parser hands over
       descriptors for two or three more edges, which are then wiped. The same
       holds for ``dsp_*``, ``cd_*`` and ``reg_ack``. A gated group whose gate
       ignores reset keeps stale state.
     - high
     - The reset synchroniser output gates ``pd_ready``, ``dsp_valid``,
       ``cd_valid`` and ``reg_ack``, and every clock gate of a group with reset
       state has the reset in its enable. The assertion was first made
       asynchronous and is now synchronous (second review, case 3).
     - test=resets (each reset alone in every cycle of a transfer, both
       together, at the minimum length, from a random start, with an assertion
       that no handshake completes during reset)
   * - R6
     - Two lanes return one tag in the same cycle with different verdicts.
       Both see the entry waiting, no error is raised, and lane priority can
       commit a failed packet.
     - medium
     - Pairwise compare of the eight captured tags. On a match the entry
       completes as RESULT_CONFLICT and the sticky flag is set.
     - test=lanes (same tag on two lanes in one cycle, pass and fail, in
       every lane pair order), ``make model`` (messages and pipeline, their
       lane fault settings)
   * - R7
     - Hold at the macro inputs was not budgeted. About 2,650 input pins on
       about 1,400 nets need 50 ps of hold on a typical-only view, and a scan
       flop gives 27 ps at FF. Repair with 3 to 5 buffers each costs 4,000 to
       13,000 cells and 60 to 100 ps on every path into a macro at SS.
     - medium
     - One delay cell per macro input net, placed in the channels, counted in
       the cell and area figures, and 70 ps taken from every stage that ends
       at a macro.
     - run records r01, r03 to r08: each SRAM clock pin hangs on a buffer
       of its own that the tree balances with the registers, and the routed
       layout of r08 has 54 hold cells before 54 of the 2,650 SRAM input
       pins, against the 1,400 of the plan, with +16.2 ps of hold at those
       pins at FF by the router's extraction. The stage report counts these
       cells at every stage.
   * - R8
     - Choosing B to come nearest 50,000 cells picks 4, but with the write in
       C5 at most two entries are ever live, so two entries would be logic
       added for size.
     - medium
     - B also sets the write stage (Cw = C(2B+1)). Each entry holds its
       result until its Cw, where it supplies the write data, so every entry
       is live at full rate. B = 2 chosen after the first synthesis.
     - test=same_sa and test=workload (cycles_per_commit 2.000 at B = 2), run
       record of the first and second synthesis with the cell counts for each
       B, ``make model`` (pipeline_b3, pipeline_b4, full-rate check)
   * - R9
     - The south row in MY and R0 puts the read pins against the south edge,
       so 128 read bits per macro run past the write bits in each channel.
     - low
     - South row in R180 and MX, read pins next to the band.
     - floorplan check in CI (macro orientations), run record of the
       congestion map at global route

Second review
=============

A second reading of the plan found five more cases. Each held for the plan,
and each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An SA init enters C0 while an old packet of the SA is still in P0, so
       it is not flushed. It reads the old top in P1, gets the old high half,
       passes its ICV with the old key and commits against the new top of 0,
       which moves the top far ahead. The new SA's packets then infer the
       wrong high half and fail.
     - high
     - Packets of the SA in P0 at the init's C0, and every packet whose P1
       read falls between the init's C0 and its Cw, are flushed as well. The
       init is acknowledged only after Cw.
     - test=review_cases, ``make model`` (messages, pipeline with its
       dispatch stall setting), mutant pipeline_m10 (no P0 flush)
   * - 2
     - A core reset alone sweeps every window to zero and ``pd_ready`` rises
       without software. A recorded old packet of a live SA then infers high
       half 0, passes its ICV with the key still in the lanes, and commits as
       new.
     - high
     - ENABLE bit in CONTROL, cleared by the core reset. ``pd_ready`` stays
       low until the sweep has ended and software, having replaced the keys,
       sets ENABLE.
     - test=review_cases, test=resets
   * - 3
     - An asynchronously asserted reset drops ``cd_valid``, ``dsp_valid``,
       ``pd_ready`` or ``reg_ack`` at any moment, inside the setup window of a
       neighbour that is still running, which can corrupt its pointers.
     - medium
     - Reset asserted and released through two plain flops, whose output
       drives both the internal reset and the port gates. Its delay is part of
       the minimum reset length.
     - test=resets (port outputs change only at clock edges, and every
       handshake is cut cleanly)
   * - 4
     - A register reset alone during an SA init write. The core samples
       address and data straight from the requester, which is being reset, and
       can initialise the wrong SA.
     - high
     - Address, data and write flag captured into registers without reset,
       the request passed on one cycle later, and no new request taken until
       the core has finished. The core reports busy and acknowledge levels,
       whose synchronisers keep tracking it while the port is in reset.
     - test=registers, test=resets (register reset in every cycle of an SA
       init write)
   * - 5
     - The plan did not say when an ROB entry is free. With the head as the
       free mark, a new packet takes an entry at C0 of its old owner and
       overwrites the tag, so a copy of the old packet passes pre-check and
       the old owner's Cw clears the new packet's pending flag.
     - high
     - Separate commit-start and free pointers. The free pointer advances at
       the entry's release on ``cd_*`` and sets the full test.
     - test=review_cases, mutants messages_m4 and pipeline_m4

Protocol models
===============

The two protocol models found four more cases in the plan and the decisions
taken after the reviews. Each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M6
     - The plan holds a bypass entry through the C2 of the commit that starts
       in the read slot after its Cw. At B = 2 an init starts C0 in cycle 4
       and a reject in cycle 6, and the next complete head is refused in
       cycle 8 because its C3 would fill the init's entry, held to cycle 12.
       Back-to-back commits run two in six cycles (283 Mpps).
     - high
     - An entry is needed only through the C2 of the last commit that read
       the commit copy before its Cw, and the RTL's round robin never refills
       it earlier. No start is refused at B of 2 or more.
     - ``make model`` (pipeline, pipeline_b3, pipeline_b4, full-rate check),
       mutants pipeline_m6 (no supersede) and pipeline_m9 (C1 search misses
       the C3 fill), test=same_sa, test=commit_patterns
   * - M5, M8
     - An init of SA 0 has C0 in cycle 2 and Cw in cycle 7. SA 0 seq 0 has
       its P1 in cycle 6 and is flushed but keeps its pending flag (or, in
       P3 in the init's C0 cycle, sets it). The new SA's seq 0, with its P1
       in cycle 8, is dropped as DUPLICATE.
     - medium
     - Flushing clears the pending flag at once and wins over a flag set in
       the same cycle. A flushed descriptor in P3 never matches.
     - ``make model`` (messages, pipeline), mutants messages_m5,
       pipeline_m5 and pipeline_m8. No bench case yet.
   * - stale
     - SA 1 seq 1 fails its ICV and a lane repeats the fail after the
       release. The tag comes round again to a retransmission of seq 1, which
       takes the stale result, because the echo fields are equal. After an SA
       init the same path can give a new packet a stale pass.
     - medium
     - None in the engine. The result word has no room for a tag generation
       bit. The interface requires exactly one result per dispatch, and the
       specification states what a lane that breaks it can cause.
     - mutant messages_stale (the case itself). No bench case.
   * - B = 1
     - With one entry the plan's admission refuses every second start,
       whatever the SAs and dispositions, so every stream runs at one commit
       per four cycles.
     - low
     - B of 1 stays outside the product range. The RTL spaces only the fills
       four cycles apart.
     - mutant pipeline_b1, variant pipeline_b1_slow (``run.sh --variants``)

The models also fail, as they must, on the review's faults R1, R2 and R4, on
an entry freed at C0 (second review case 5), and on four faults of the design
as built: a C1 search that misses the C3 fill (M9), no flush of P0 (M10), an
init that drops queued dispatch words (M11) and a pending flag cleared at Cw
instead of at the release (M12). M11 and M12 show only under a port stall. The
testbench has a case for each in ``test=review_cases``.

Changes made with the RTL
=========================

The RTL then changed the design in ways that the reviews and the models have
not seen: tags and pending flags are freed at the release instead of at Cw,
with a release queue of B + 1 slots, only commits that write the window take a
bypass entry, which is held until a newer fill of its SA or its own refill,
the write data comes from the bypass entry, a packet flushed by the end of
its P3 is not dispatched, the lane results take three stages, and the register
port holds its request level until it has seen the core's acknowledge. The specification
gives the argument for each. They have not had an independent review of their
own. The protocol models were then brought to the design as built (tags and
flags freed at the release, the release queue, superseding bypass entries,
three-stage lane results, port stalls) and find no counterexample with
``make model``; the bench runs above cover the same changes at full size.

Release 1.1 review
==================

The DISPATCHED flag of release 1.1 (``cd_data[12]``, ID 0x52504C02) was
reviewed from the interface, the specification and the RTL, with directed and
random testbenches written for the review. Those testbenches were scratch
files outside the repository and were not kept. The RTL needed no change. F1, F3 and
F4 are fixed in the documents, and F2 is not fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - A reject that an SA init marks after its P3, for example a REPLAY
       waiting behind a head whose lane result is still out, is released as
       SA_INIT with the bit at 0. The RTL is right, since the packet is never
       dispatched, but the interface (Dispositions) and the specification
       (SA init) gave the bit as 1 for every packet that the init meets
       later.
     - low
     - Documents only. The bit is 1 exactly when the packet passed the
       pre-check. The SA init table of the specification has a row for a
       pass and a row for a reject past P4.
     - test=review_cases (reject behind a waiting head)
   * - F2
     - With ``dsp_ready`` low, packet X passes the pre-check and its word
       waits in the dispatch queue, while its entry waits for a result from
       P4. Two lanes return X's tag in one cycle, which only a lane fault can
       do. X is released as RESULT_CONFLICT with the bit at 1 and dispatched
       after its release. The rule that a packet with the bit at 1 was
       dispatched before its release does not hold here. A single result
       with correct echoes for a queued tag would do the same, which the
       lane rules already exclude.
     - low
     - None in releases 1.1 to 2.1. Fixed in release 2.2 by a metal-only
       change on the 2.1 spares: the commit start of the ROB head waits while
       the head's tag is in a valid word of the dispatch queue (Release 2.2
       below). The exception under Where requests meet is gone from the
       interface.
     - in 2.2: test=review_cases (conflict on a queued word, now expecting
       the release after the dispatch), the bench's dispatched-before-release
       check on every release, ``make model`` (its invariant fails on 2.1)
   * - F3
     - The interface said that at the release the packet buffer knows
       whether a lane output belongs to the packet and can free it. The
       engine only knows that it took the packet's lane result at least
       2B + 4 ``core_clk`` edges (8 at B = 2) before the release edge.
     - medium
     - The interface gives that guarantee and leaves the order of a lane's
       output and its result to the system. The integration notes repeat
       it for the chip.
     - none, a rule outside the block
   * - F4
     - The interface told the packet buffer to use the bit only where ID
       reads 0x52504C02, which would shut out later releases.
     - low
     - The bit is used from ID 0x52504C02 on, comparing IDs as numbers.
     - none, text only
   * - slots
     - The specification gave the release queue B + 1 slots. At B = 1 the
       RTL and the pipeline model have 3, because Cw is C5 for B of 1 as for
       B of 2 and the count is (w + 1) / 2.
     - low
     - Specification text (Release queue, Reorder buffer and the protocol
       model table).
     - none, text only

The review also worked these cases through, and each came out correct: a
packet in P0 held by back-pressure at the init's C0, in P1 at C0 or in any
read slot up to Cw, and in P3 in the init's C0 cycle (bit 0 in each), P2 or P4
at C0 (impossible, write slots), a word queued behind a low ``dsp_ready``
(bit 1, dispatched after the acknowledge), a dispatched packet with its result
outstanding and one with its result back before its commit (bit 1), a flush in
C0 (impossible, the init has priority), C0 to Cw and the release queue under a
low ``cd_ready`` (fixed at C0), two inits back to back, a core reset (the slot
valid flags hide unreset bits), a result with a wrong echo (dropped, the entry
keeps waiting), a conflict on a dispatched waiting entry (code 6, bit 1), a
result for a flushed dispatched packet (taken), a stale code of an earlier
occupant of the ROB entry (the done flag guards it), LATE_REPLAY (bit 1), the
init's pseudo-commit bit (never reaches the port), the carry at B = 1 to 4
(random runs of about 40,000 packets and 150 inits at each B agreed with
``dsp_*``), and the field layout and ID in simulation.

Release 2.0 review, first reading
=================================

The plan of the 1 GHz grade (the *Closure of the 1 GHz grade* note), the
measurement m01 and the first 2.0 layout (r13, with the 1 GHz sign-off run s10
still going) were read by one reader who had not worked on them, from the
requirements, the release request, the constraints, the sign-off settings, the
flow changes and the run logs, with two small timing sessions of the reader's
own. Note that the reading came after r13 had been routed: r13 was the first
trial of the plan's first step and no routed layout before it was kept. Every
layout after it, from r15 on, carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - s10 fails ``port_buffers``: ``dsp_data[80]`` to ``[84]`` are driven
       by OAI22 gates. The repair after the tree folded their output buffers
       (an inverter pair since placement) into the logic, because at 1 GHz
       the dispatch outputs are close to their budget.
     - serious
     - The net between each output and its buffer is kept from global
       placement on (``flow/global_place_post.tcl``). Keeping the input nets
       too left ``lr7_data[29]`` on its flop 27.5 ps short of hold at SS
       (r14, stopped at global route), so inputs stay free. A check after
       the route ECO and after the last repair fails the stage when a port
       reaches logic (``flow/port_check.tcl``); on r13 it names the same
       five ports.
     - r15 (0 ports), sign-off ``electrical`` in s12 and s13
   * - G2
     - The 1 GHz configuration ran the bench and the workload with
       ``core_clk`` at 1.176 ns, because both configurations read
       ``design.json``. Power and IR at 1 GHz would use 850 MHz activity,
       and no run had ``core_clk`` at five times ``reg_clk``.
     - serious
     - ``design_1ghz.json`` gives ``core_clk`` 1.000 ns, and the 1 GHz
       configuration reads it. The locked bench is unchanged and takes the
       period from its command line.
     - s12 (bench, workload, power and IR at 1.000 ns)
   * - G3
     - The interface, specification, integration notes and README gave
       850 MHz as the only grade. The interface is the chip's contract and
       showed 470 ps for a port that the fast bin budgets at 400 ps.
     - serious
     - Both grades in the interface (port budgets at each, the reset
       bound of one period), the specification (clock table, crossing bound,
       throughput), the integration notes and the README.
     - none, text only
   * - G4
     - The last repair stage could pass without doing its job: nothing
       checked that sign-off's parasitics covered every net (a net left out
       keeps the router's values), the stage had no verdict, and its rule
       did not depend on the aims or the constraints.
     - minor
     - Each parasitics file must hold a net for every routed signal net
       (87,130 on r13, equal to the routed count), the stage fails on
       negative slack after the repair and on a port without a buffer, and
       it depends on ``flow/config.mk`` and the constraints.
     - r15 closure log
   * - G5
     - The plan and m01 were not committed, the plan had gaps, and its
       second step claimed more than it does.
     - minor
     - m01 with its scripts is committed. The plan says that the last
       repair adds cells only where sign-off's parasitics show less than
       its aims, and that it is judged after routing.
     - none, text only
   * - G6
     - The release rebuild fetched from a remote named ``origin`` and could
       not run in a copy without history; ``make signoff`` needs it for the
       frozen start.
     - minor
     - The fetch takes the first remote (``RELEASE_REMOTE``) and fails with
       the commit named when none gives it. A shallow clone with its remote
       renamed fetched and exported the tree; a repository without the
       commit fails with the message. The README says that the releases and
       the frozen check need the repository's history.
     - tried by hand, r16
   * - G7
     - The hand-off read-back skipped the comparison with sign-off without a
       word when a sign-off folder was missing, now for two grades.
     - minor
     - A named sign-off folder without its timing facts fails the read-back.
     - h03
   * - G8
     - Minimum pulse width appears in no report file at 1 GHz; sign-off's
       report files of it are empty.
     - note
     - By the SS libraries the flops and clock gates need 40 to 81 ps at the
       routed clock slew of at most 55 ps, against 500 ps of each phase. The
       sign-off slack check does judge it as an item of its own: +434.9 ps at
       SS at 1 GHz (s12), +522.9 ps at 850 MHz (s13).
     - s12, s13 (``slack``)
   * - G9
     - SRAM timing at 1 GHz rests on the macros' typical view.
     - note
     - The worst SRAM read at SS has +122.8 ps, so it passes with a clock to
       output up to 0.363 ns, 1.66 times the typical 0.218 ns. Stated in the
       integration notes.
     - reader's session on s10's parasitics
   * - G10
     - The record of the 850 MHz configuration holds 1.1's figures and the
       1 GHz configuration has none.
     - note
     - Both configurations recorded on the 2.0 layout.
     - s12, s13

The reader also worked these through, and each came out correct: the
rounding of the 1 GHz budgets (399.7, 450.7 and 501.7 ps up to 400, 451 and
502), every 1 GHz bound at least as tight as the 850 MHz one, hold at FF on
r13 against both grades (+12.3 ps at the same lane input), setup at SS at 1
GHz (+83.0 ps, as sign-off), the crossing bound at 1 GHz (+165.6 ps), the reset
and shift bounds, the frozen comparison (outline and all 903 pin shapes equal
to the rebuilt 1.0 layout), both release rebuilds against their digests,
throughput (2.0 cycles per commit, 500 Mpps), IR at 1 GHz by scaling 1.1
(about 1.9%), the clock gate enables (+94.6 ps) and the arithmetic of m01. Not
checked in this reading: setup at 850 MHz, the hand-off views of 2.0, DRC,
and the resolution time of the synchronisers at 1 GHz (about 900 ps of the
1,000 ps cycle against about 1,076 ps at 850 MHz, with no time constant for the
cells at hand).

Release 2.0 review, second reading
==================================

The same reader read the result before the release: the fixes of the first
reading, the release layout r15 as built from a clean checkout, the drafts of
the documents and run records, and the sign-off runs as far as they had gone
(s11 and s12), with three small timing sessions of the reader's own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The port check let flops, clock gates, ties and macros sit on a port
       net, which sign-off does not accept. r14's own case, ``lr7_data[29]``
       straight on its flop, passed it. In r15, 56 input ports have lost the
       buffer that placement gave them and are buffered only by hold cells
       added later, so an input that loses its buffer and needs no padding
       would reach its flop unseen.
     - serious
     - The check allows buffers, inverters and delay cells on a port net, and
       a tie cell only as the driver of an output. It passes on r15 and fails
       on r13 (five outputs) and on r15 with ``lr7_data[29]`` joined to its
       flop. The layout is not changed: the input buffers are still free to
       go, and the check stops any layout in which one goes without a
       replacement. Listed in the README.
     - r15, s12 and s13 (``electrical``)
   * - H2
     - The record of r15 said that the final netlist was proved equal to the
       RTL in the clean checkout. ``make own-checks`` had no such step, and
       it was run on r13 only.
     - serious
     - ``make own-checks`` runs ``equiv-final``; the record was corrected.
     - s14
   * - H3
     - ``make signoff`` from the clean checkout failed: the command refuses
       ``--record`` with ``--release``, and the drafts spoke of runs that did
       not exist.
     - serious
     - The record is written in runs of its own (s12, s13), and the release
       bars run in ``make signoff SIGNOFF_FLAGS=--release`` from a clean
       checkout of the final commit (s14, s15). s11 records the failure.
     - s11 to s15
   * - H4
     - The parasitics coverage check of the last repair counts nets and does
       not match names, so a file with one net renamed passes. Its errors had
       not been seen to fail, and its verdict is at 0 ps, not at the aims.
     - minor
     - The count check was seen to fail on a truncated file (5,356 nets
       against 87,125). Matching names is not done, which the README lists.
       The verdict stays at 0 ps because the aims are repair targets and
       sign-off judges the slack.
     - check run by hand on r15
   * - H5
     - Several places still gave the 850 MHz grade only: the specification's
       mode table and IR budget, the interface's access times in ns, the
       integration notes' power and IR.
     - minor
     - Each names the 1 GHz figure beside the 850 MHz one, or says which
       grade it gives.
     - none, text only
   * - H6
     - The drafts cited a hand-off run that did not exist yet, credited the
       frozen check with grid and feed points that it does not compare, and
       credited s11 with checks of a make that failed.
     - minor
     - The hand-off of 2.0 is run (h03). The feed points are compared by
       ``make power-sources`` (no change to the committed list) and the own
       check, not by the frozen check. The records were corrected.
     - h03
   * - H7
     - At 1 GHz ``reg_clk`` is exactly five ``core_clk`` periods, so every
       1 GHz bench run meets the crossings at one phase only.
     - note
     - The 850 MHz runs sweep the phase by 296 ps a ``reg_clk`` cycle and
       cover the crossings. Stated in the verification weaknesses of the
       README.
     - s13 (bench at 850 MHz)
   * - H8
     - The grade is chosen by Tcl globals that stay set, so a session that
       read the 1 GHz file and then ``func.sdc`` would stay at 1 GHz.
     - note
     - None: every reader takes one grade per session. Changing the
       constraints now would rebuild the layout for no change in timing.
     - none
   * - H9
     - ``design_1ghz.json`` repeats ``design.json``; a difference beyond the
       period would go unseen, and CI runs the bench at 850 MHz only.
     - note
     - A CI step fails when the two differ in anything but the core_clk
       period and target (seen to fail with a bench run dropped). The 1 GHz
       bench runs in the 1 GHz sign-off.
     - CI step ``grades``
   * - H10
     - The README picture was 1.1's layout, and the seeded DRC draw had no
       verdict.
     - note
     - The picture is drawn from the 2.0 layout, and the seeded draw runs on
       its own (d02).
     - d02

The reader confirmed G1 for the outputs (all 308 output nets kept, every
switching output on a buffer or inverter, the 28 reserved outputs on ties),
G2 (the 1 GHz bench and coverage print a period of 1.000 ns, the 850 MHz runs
1.176 ns), the dependencies of G4, G5, G6 (the start path of the frozen check
still assumes ``build/``, noted in the README), G7 (it cannot tell a stale
folder from the right one) and G8, and most figures of the drafts against the
logs. Not checked in this reading: the sign-off verdicts, slew and capacitance
on the kept output nets, the hand-off views, and the resolution time of the
synchronisers at 1 GHz.

Release 2.1 plan
================

The release request for 2.1 came with five serious faults of its first plan
already fixed in it. They are kept here with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - A spare with an open output is removed by the buffer removal of
       global placement and by the dead-logic removal after each scan stitch.
       A protected spare takes no scan, clock or supply connection.
     - serious
     - Supplies are joined before protection. Gates, ties and hold cells
       are protected when they are placed, the spare flops after the tree's
       stitch and hold repair. A spare count fails every stage from global
       placement to the final export.
     - r17 (the count passes at every stage), the probes of the count
       (``make check-probes``), ``make spare-check``
   * - J2
     - The F2 sizing case compared the head's tag against both dispatch
       queue words without their valid terms. A word keeps its contents
       after its transfer, and P3 writes the tail word for rejects too, so
       the compare matches a stale tag and holds the head for ever.
     - serious
     - The case in the specification (Floorplan, Spare cells) compares only
       queued words, with the count and the head pointer as valid terms.
     - in 2.2: test=review_cases (stale dispatch words), seen to fail on a
       copy of the patched RTL without the head pointer's term
   * - J3
     - The spare reach was set from wire RC alone, about three times too far
       for an x1 spare, which adds about 1 ps per um at SS.
     - serious
     - The reach is taken from the weakest spare's drive into the wire plus
       the wire's RC, against 140 ps of a joined path's slack: 40 um round
       trip, which sets the pitch.
     - ``make spare-check`` on r17: 95% of the logic cells lie within
       34.7 um of every spare type
   * - J4
     - No hold cells among the spares: a fix across two tree leaves or into
       a macro input could not meet hold with base-layer cells fixed.
     - serious
     - Six of the flow's hold cells in every cluster, counted from the 2.0
       hold figures.
     - none, sized on paper from s12
   * - J5
     - "Beside its pin" is impossible for inputs whose pin sits over a macro
       row flush with the core edge.
     - serious
     - The buffer is placed per edge: in a strip of three rows past the
       macro at the pin's x, clear of the channels.
     - the port check at placement, after the route ECO and after the last
       repair of r17, and its probes

Minor points of the same reading, also in the plan: spare flops without an
asynchronous reset (the design's resets are synchronous), ``reg_clk`` spares
on chain 15 near the register port (four, chain 15 at 69 flops in r17), and a
spare count from global placement on.

Release 2.1 review, before the first full route
===============================================

One reader who had not written the scripts read the sizing notes, the flow
changes, the settings and the sign-off help, and the first 2.1 placement,
with read-only timing sessions of their own and an equivalence run of the
placed netlist (equivalent). This was before the first full route (r17). The
reader found the first placement stopped by the new port check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The port check measured a north lane buffer's depth from the south
       macro row on the same x (-185.4 um), and failed 527 ports.
     - serious
     - The anchor is found by walking in from the pin's edge over the
       macros and channels that touch it, the same walk for the placement
       and the check.
     - r17 (568 inputs pass at placement), probe with buffer and plan
       moved 20 um
   * - K2
     - ``cd_ready`` sits inside the north row's halo line on the east edge,
       so its buffer was walked across the whole row, 174 um from its pin.
     - serious
     - East and west pins search the rows within reach of the pin's y, each
       row from its own anchor. ``cd_ready`` is now beside its pin.
     - r17 (``cd_ready`` 2 um from its pin)
   * - K3
     - Both new checks compared against plans that the same flow wrote, and
       neither had a planted fault.
     - minor
     - The unread inputs are checked against the list in the settings, the
       spare check compares every cluster's cells with the others, and both
       checks were seen to fail on planted faults.
     - ``make check-probes``, ``make spare-check-probes``
   * - K4
     - Spare scan input hold was checked only at the tree stage.
     - minor
     - Checked at the tree, the route ECO and the last repair.
     - r17 (worst +15.9 ps at FF after the ECO, +16.0 ps after the last
       repair)
   * - K5
     - Clusters at the mouths of the channels, where the window buses fan
       out.
     - minor
     - 5 um at each mouth are kept out.
     - r17 floorplan
   * - K6
     - Spare flops as scan groups of their own made the chains tour the
       clusters (45 of 72 spare scan inputs fed by another spare, 40 um hops).
     - minor
     - A spare flop joins the branch of its nearest flop.
     - r17: 23 of 72, each the second flop of a cluster's pair
   * - K7
     - The hold table took the slowest clock to output; with the fastest,
       the worst leaf pair within 40 um needs 28.2 ps, more than an HB3.
     - minor
     - Stated in the specification; the cluster's HB4 covers it.
     - none, text only
   * - K8
     - A stale comment said that input nets stay free.
     - minor
     - Corrected.
     - none

Release 2.1 review, the result
==============================

A reader who had not worked on the layout read the result before the release
runs ended: the layout r17 and its logs, the whole 1 GHz sign-off run on the
development build of r17 (every check passed but ``frozen``, which cannot run
there), the own checks, the records and the drafts of the documents, with
scripts of the reader's own on copies of the outputs. No layout session was
run, and the 850 MHz sign-off had not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The record still held the 2.0 figures. At 1 GHz the setup slack of
       +68.4 ps lies 18.8 ps below the recorded +87.2 ps, 1.2 ps inside the
       record's 2% of the period, and 850 MHz had not run on 2.1.
     - serious
     - The release runs pass the record check against the 2.0 figures (the
       850 MHz setup slack is +198.9 ps against +180.4 ps). The records are
       renewed on the 2.1 layout in runs of their own after the release
       runs.
     - s16, s17, s18, s19
   * - L2
     - The congestion growth was put wholly in the band's west part; the
       2.0 hot spot grew too, and two clusters sit in the worst overflow.
     - minor
     - The record says so. Routing closed with no marker.
     - r17
   * - L3
     - The documents gave +87 ps as the tightest paths that a spare fix can
       join; in 2.1 they are +68.4 and +69.5 ps (lane 2's decode), 15 um
       from a cluster.
     - minor
     - Corrected in the specification and the README.
     - s17
   * - L4
     - r17 gave the fast-corner hold before the last repair, counted cells
       two ways without saying so, and left the spare hold cells out of the
       hold cell count; two spare scan hops run between clusters.
     - minor
     - The record states each count's basis and the figure after the
       repair (+14.5 ps, s17).
     - r17, s17
   * - L5
     - Power without the spares was not reported, and the integration notes
       put the spares' cost at leakage alone.
     - minor
     - From sign-off's power by instance: 0.088 mW, nearly all in the 72
       spare flops' clock pins.
     - s17 (power by instance)
   * - L6
     - The spare check judged the clusters only against the flow's own plan,
       so a cell type dropped from every cluster would pass.
     - minor
     - The check compares every cluster with the settings' cell lists and
       fails when no cluster holds ``reg_clk`` flops; seen to fail with one
       NAND2x1 dropped from the settings. A missing whole cluster is still
       judged only against the plan.
     - ``make spare-check``, r17
   * - L7
     - The hold answer used a cluster's one HB4xp67 twice.
     - minor
     - The specification says a second such path takes a neighbour's.
     - none, text only
   * - L8
     - Spare flops have only QN and a free-running clock, so a held bit
       needs a mux, and a four-bit gated change spans two or three clusters.
     - minor
     - Stated in the integration notes; the sizing does not count it.
     - none
   * - L9
     - One tie drives about 60 inputs, and the spares and tie nets are
       protected; cutting one input without opening the others, and lifting
       the protection, were not tried.
     - minor
     - Stated in the integration notes.
     - none
   * - L10
     - The clock skew rose from 37 to 47 ps, and the worst path captures on
       a leaf shared with a spare flop.
     - note
     - Most of the rise is in two gated pre-check subtrees (46.4 ps without
       the spare flops). Every check passes.
     - r17, s17
   * - L11
     - The spare plan reached the specification in the same commit as the
       scripts, not before them, and r17 was built from an uncommitted tree.
     - note
     - True. The clean rebuild of the committed flow gives r17's DEF byte for
       byte.
     - s16 (layout digest)
   * - L12
     - The F2 sizing case uses 2.0's timing, and its route crosses the
       congested band.
     - note
     - None: the case shows that the grid cannot carry F2 anyway.
     - none

Release 2.2 plan
================

The release request for 2.2 came with three serious faults of its first plan
already fixed in it. They are kept here with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A valid term written in the RTL as ``(count == 2) | (count == 1 &
       head == s)`` differs from what spare gates on the count's two flops
       compute at a count of 3. Equivalence compares next states from any
       matching start, so it fails there although the queue never reaches 3.
     - serious
     - The RTL patch writes each valid term as the gates build it,
       ``queue_count[1] | (queue_count[0] & (queue_head == s))``, with the
       reason beside it.
     - the equivalence chain of ``make eco-equiv-final`` (changed netlist
       against the resynthesised patched RTL, and that against the RTL)
   * - M2
     - The ID must read 0x52504C03 so that the packet buffer can tell 2.2
       from 2.1, and read data bit 0 has no gate that a metal change can
       reach without a spare of its own.
     - serious
     - One OR2 of the register port's cluster ORs the existing decode of
       address 0 (``cap_addr[15:2] == 0``, found by simulation and checked
       over all 16,384 values) into read data bit 0.
     - test=registers and test=resets read the ID on the RTL and, in
       sign-off's netlist simulation, on the final netlist
   * - M3
     - A fresh layout of the patched RTL would be a new base layer set, and
       own checks that read such a layout say nothing about the metal change.
     - serious
     - The change is a scripted stage on the rebuilt 2.1 database, which
       starts only when the rebuilt layout equals the 2.1 digests. The RTL,
       bench and model changes are patches in ``eco/``, applied to a copy,
       and the 2.2 configurations and own checks read the changed layout.
     - ``make eco``, ``make eco-own-checks``, the frozen check with
       ``base_layers``

Minor points of the same reading, also in the plan: ``hold`` is high in
ordinary back-pressure while the head's word waits, so no assertion or cover
point treats it as a fault; more passages of the documents change; the long
nets need a layer range; the tapped nets' paths are reported; the router's
extra reroutes and the DRC windows of the changed nets are listed.

Release 2.2 review, before the release route
============================================

One reader who had not written the change read the plan, the patch, the stage
scripts and the first change results, with a random simulation of their own
against the synthesis of the patched RTL and timing sessions on sign-off's
parasitics of the first changed layout. Development routes of the stage (runs
in ``runs/e02.rst``) came before this reading; no layout was released before
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - Synthesis built the commit start twice. The first plan gated only
       ``_121870_``, and the copy ``_123709_`` still drives the slot count,
       the slot tail, ``fill_next`` and ``c1_fill``. With the head done while
       its word is queued, the slot ring books commits that never start and
       the engine stops until a core reset.
     - serious
     - A signature search of the start netlist finds every net equal to the
       start node (three, and two complements). A second AND2 gates the copy.
     - ``make eco-equiv-final`` (equivalent on the final layout; the first
       plan's netlist gave no verdict, exit 2), test=review_cases at gate
       level in sign-off's netlist simulation
   * - N2
     - The first plan missed the 1 GHz setup by 92.8 ps at the C1 clock gate:
       three long legs, three head bits on BUFx2, partial matches on x1
       drivers.
     - serious
     - The compare stands beside the queue words, every head bit leg and the
       return leg have a BUFx4 or INVx4, the result comes back once, and the
       C1 gate's enable takes a NAND2 of its own. Four plans were timed
       (``runs/e02.rst``); the last keeps +6.6 ps at 1 GHz, 13.4 ps short of
       the 20 ps aim.
     - ``signoff run ... --only slack`` on each plan, the release runs
   * - N3
     - The bench and the model were not patched, so the 2.2 bench failed on
       the ID and waited for ever in the queued-word case.
     - serious
     - ``eco/bench.patch`` and ``eco/model.patch``.
     - ``make eco-function`` at both grades
   * - N4
     - ``eco-equiv-final`` had no recipe, and the plan's equivalence run
       gave no verdict.
     - serious
     - The 2.1 synthesis hints do not fit the patched RTL. The changed
       netlist is proved against the synthesis of the patched RTL, and that
       synthesis against the RTL.
     - ``make eco-equiv-final``
   * - N5
     - The stage copied ``final.odb`` and its constraints, which no digest
       covers.
     - minor
     - The stage writes its loaded database as DEF and compares it, section
       by section, with the 2.1 DEF whose digest it checked.
     - ``make eco`` (start comparison)
   * - N6
     - Beside fixed clock wires the router kept only the LEF spacing, not the
       clock rule's double spacing, at a few places (12 in the first plan).
     - minor
     - Accepted: sign-off judges the LEF spacing, and the clock nets' wires
       are unchanged. The final route reports eight such places.
     - the router's log of ``make eco``
   * - N7
     - The long-net rule took whole existing nets, and moved their old
       branches onto M4 and M5.
     - minor
     - Only new nets are held to M4 and M5, and the change taps the far
       word bits and the queue head through a repeater beside them.
     - ``make eco-route-check``
   * - N8
     - The timing script of the change's paths was run by no target and
       failed on nothing.
     - minor
     - ``make eco-paths`` runs it at both grades on both layouts and fails on
       a missing pin or path.
     - ``make eco-paths``
   * - N9
     - The router's report test passed when the report was missing.
     - minor
     - The stage requires the report first.
     - ``make eco``
   * - N10
     - A failed run left the previous plan's layout in place.
     - minor
     - The stage deletes its old results first.
     - ``make eco``
   * - N11
     - The four-state run and the planted RTL fault of the 2.2 configurations
       read the 2.1 RTL.
     - minor
     - Stated in the README; the 2.2 RTL differs from 2.1 in the hold and
       the ID alone, whose reset behaviour the four-state run of 2.1 covers.
     - none
   * - N12
     - The tools notes and the documents still described 2.1.
     - minor
     - Updated with the release.
     - none

Release 2.2 review, the result
==============================

A second reader, who had not written the change either, read the result
before the release: the plan, the stage, the changed layout against 2.1, the
own checks' logs, and sign-off's timing of the layout at both grades, with a
comparison of the two GDS files and timing sessions of their own. No
sign-off, DRC, LVS or simulation was run by the reader.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - At the first commit of the plan's answer the bench and model patches
       were named but not committed, and the 2.2 bench failed three runs.
     - serious
     - Committed before the release run.
     - v03, the release runs
   * - P2
     - The C1 clock gate's enable keeps +6.6 ps at 1 GHz, 13.4 ps short of
       the 20 ps aim that the spares were sized for, and no document said so.
     - minor
     - Stated in the specification (As built in release 2.2), the README
       and the integration notes.
     - e02, the release runs
   * - P3
     - ``make eco-paths`` had not run, timed FF with the SS parasitics, and
       would have read parasitics older than the layout.
     - minor
     - Each corner reads its own parasitics, and the target refuses 2.2
       parasitics older than the changed layout.
     - ``make eco-paths`` in the release checkout
   * - P4
     - The route difference did not fail on a net that the plan did not
       touch.
     - minor
     - It fails with ``--no-extra``, which the make target gives; seen to
       fail with nine nets left out of the touched list.
     - ``make eco-route-check``
   * - P5
     - The spare check skipped a pin of a used spare that the plan does not
       name.
     - minor
     - Such a pin fails the check.
     - ``make eco-spare-check``
   * - P6
     - The first plan's fault planted in a copy of the final netlist gave no
       verdict (exit 2), not a difference.
     - minor
     - None: the check fails on it. A real fault can look like a limit of
       the checker, as the tools notes say.
     - ``make eco-equiv-final``
   * - P7
     - No DRC had run on the changed layout.
     - minor
     - The default draws of s20, s21 and s24 (clean, the same 140 windows
       as 2.1, 43 of the 92 windows that the changed nets cross) and six
       seeded draws (clean). Together they judge 350 of the 696 windows and
       all 92 that the changed nets cross.
     - s20, s21, s24, d04
   * - P8
     - Several claims of this document were wrong: long nets on weak
       drivers (the count, queue head and reduction legs), eight spacing
       places, not two, and a plan-level proof that was not run.
     - minor
     - Corrected above.
     - none
   * - P9
     - The new wires beside clock nets moved clock arrivals by up to 1.9 ps.
     - note
     - Timed by sign-off with the new parasitics.
     - the release runs
   * - P10
     - Seven spare types now lie farther than 40 um from the logic at the
       95th percentile, and clusters 18, 21 and 23 have no BUFx4 left.
     - note
     - Stated with the spares left in the specification.
     - ``make eco-spare-check``


Release 2.3, register port after a core reset
=============================================

A reading of the register port against the interface's reset rules found that
a core reset lets the core take again a request level raised before it. The
three cases below share that cause. Each is a directed case of the bench's
``resets`` run in the 2.3 bench patch (``test_reset_repeat``), which fails on
the 2.2 RTL (v04).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A write of ENABLE acknowledged just before a core reset, with
       ``reg_req`` held after ``reg_ack``: the request level was still high
       when the reset ended, the core performed the write again, and the
       intake reopened after the sweep with no write of ENABLE after the
       reset.
     - serious
     - The port lowers its request level as it acknowledges, and the core
       takes no request until the sweep has passed window 16, so it never
       sees a level from before the reset that the port has dropped.
     - case 1, v04
   * - R2
     - Both resets, the core released first: the core took the request
       that the port raised during the core reset before the register
       reset cleared it, and CONTROL read 1 after both resets.
     - serious
     - The same hold-off lets the register reset clear the level first,
       within the interface's ``reg_clk`` period range of 5.0 ns to 9.6 ns
       (interface, Ports).
     - case 2, v04
   * - R3
     - An SA init acknowledged just before a core reset: the core took it
       again, the port went idle on the levels that the reset had cleared,
       and the next access waited for the sweep.
     - serious
     - The core no longer takes the dropped level, so the levels that the
       port sees low after a reset belong to an idle core, and the port is
       idle once ``reg_ack`` has fallen.
     - case 3, v04
   * - R4
     - An access that meets a core reset, or starts within the hold-off,
       now takes up to 12 ``reg_clk`` cycles from the first edge after the
       reset, not 6.
     - note
     - Stated in the interface (Access bound) and derived in the
       specification (Crossing). The 2.3 bench checks it.
     - ``resets``
   * - R5
     - A first mend, in which a core reset left the core refusing the
       request level until it saw it low, failed two points of the new
       cases: both resets falling together let the core take a request
       that reached it just after its reset ended, and a refusal seen late
       by the port made it capture a request again that the core had
       already performed.
     - serious
     - Replaced by the hold-off before the release route.
     - v04
   * - R6
     - With the faster return to idle of 2.3, the bench's sweep of an SA
       init across a packet (``init_boundary``) met C0 - P3 at 2 but not
       at 0 at 850 MHz, because the rounds start at other phases of
       ``reg_clk`` to the read slots.
     - minor
     - The 2.3 bench patch runs the sweep again from a later ``reg_clk``
       edge, up to four sweeps, until both distances have been met. Every
       distance met is still judged.
     - ``review_cases``
