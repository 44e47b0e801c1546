=============
Design review
=============

Oristano-CLU finds topological cell clusters in one slice of the trigger processor, one region every 96
cycles at 850 MHz on ASAP7. Its plan (Oristano-CLU architecture) was reviewed against the requirements
before design work, by working concrete cases through it and recomputing its budgets. Rows R1 to R10 are
the faults found there (Design review of the plan, sections Serious and Minor), with the fix now in the
specification. Rows D1 and D2 are places where this project departs from the plan's wording. Rows S1 to S5
come from a second reading of the plan against the requirements, in which nothing was run; each was then
tried on this design with the test or check that it names. Rows T1 to T7 come from the review of the 1 GHz
speed grade's one change to the clock tree (the SRAM gates' leaves), in which a reviewer given only the
specification and the change worked concrete cases with estimated delays. Rows E1 to E10 come from the
review of the spare pool and the metal-only change before the change was built, in which concrete cases
were worked from the specification and the change alone. A row stays open until the test or run that
covers it exists in the project and passes. The status column gives what has passed and where, as of the
release runs of both revisions on 2026-12-20, for rows T1 to T7 as of the speed grade's runs of 2026-12-21
(``runs/fast.rst``), and for rows E1 to E10 as of the runs of the speed grade with its pool and of the
metal-only revision on 2026-12-21 (run record of the metal-only revision).

Bench runs are runs of ``tb/clu_tb.sv``, named by their plusargs. The array test is ``tests/array``
(``make test-array``), and run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Region B comes 96 cycles after region A with its largest seed in beat 0. B's sorter inserts start
       while A is still summed, so A's records take B's seed positions and converged bit.
     - serious
     - Seed positions, region number, energy memory and converged bit (and the iteration after the late
       change) are copied into the summer's region context at the snapshot. Records are built only from
       it.
     - ``+test=clusters`` (two regions 96 cycles apart with different seeds and convergence, every field)
       on the RTL and both revisions' netlists, and ``+test=workload``
     - passes on the RTL and on the synthesized and routed netlists of both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - R2
     - After the late change a region that converges at iteration 3 closes the array's gates until the
       next load, so the snapshot gets no clock edge and the summer uses the last region's labels.
     - serious
     - The snapshot registers have their own tile gates in the base, enabled only by the snapshot strobe.
     - ``tests/array`` on the late-change revision (every snapshot label equals its label after each
       snapshot), ``+test=clusters`` on that revision, and equal records from both revisions in
       ``+test=workload`` but for the iteration
     - passes on both revisions: ``tests/array`` snapshot check (``make test-array``, ``make
       test-array-eco``, which also checks that the tile clocks stop after all-clear while the snapshot
       clocks still pulse), ``+test=clusters`` and ``+test=workload`` at revision 2 (records with the
       iteration field)
   * - R3
     - All-clear is already 1 when the window opens (a last rank-load cycle that changes nothing, or flags
       left clear by the last region). The late change closes the gates after one iteration, and grow
       cells two steps from a seed stay unlabelled.
     - serious
     - The rank load sets every changed flag, so all-clear counts only the window's own iterations. This is
       in the base.
     - ``tests/array`` on both revisions with 0, 5, 12, 13 and 16 seeds and after a converged region,
       against the model on every cycle
     - passes on both revisions (``make test-array``, ``make test-array-eco``, all five seed counts)
   * - R4
     - ``rst_n`` is low for 3 to 4 ``clk`` cycles between two ``pclk`` edges while an access waits. The
       bridge never sees it, the core waits for the request to fall, and ``pready`` never rises.
     - serious
     - The core drives a ready level, 0 from any core reset for at least 41 cycles and until it has seen the
       request low. The bridge ends a waiting access with ``pslverr`` while it is 0, unless the core has
       acknowledged it, and drops the request.
     - ``+test=core_reset`` (pulses of 1 to 12 ``clk`` cycles at phases across a ``pclk`` period during a
       waiting read and a waiting write, then an access right after the reset)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - R5
     - ``presetn`` pulses while a table command waits for its table. The bridge starts an ID read, then the
       core carries out the old command and acknowledges, so the ID read returns the wrong data.
     - serious
     - The core abandons an access that it has not acknowledged when the request falls. After its reset
       the bridge starts nothing until it holds real samples of ready high and acknowledge low.
     - ``+test=apb_reset`` (a table command during its table's ingest, a one-cycle ``presetn`` pulse, then
       an ID read and a ``NEIGHBOR_MODE`` write and read)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - R6
     - A first beat for region 5 comes at beat 30 of region 2 with no gap. Region 5 is dropped, and region
       2 takes its beats as its own cells.
     - serious
     - A first beat inside an open region aborts it and is then judged as a new first beat. A dropped
       region's beats are tracked, and stray beats have their own counter.
     - ``+test=stream_errors`` (no records for either region, aborted and dropped one higher each, stray
       unchanged)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - R7
     - Row count and die were set from pre-tree figures. Scan hold, SRAM hold, the tree and repair add
       2,800 to 4,200 cells (8 to 24% of area), and a 219 x 169 um die would reach 53 to 58%.
     - serious
     - Growth is projected for each unit at first placement, ``ETA_ROWS`` is confirmed on the first routed
       run, and the outline comes from routed area (about 227 x 175 um).
     - ``runs/placement.rst`` and ``runs/route.rst`` (placed cells and utilization after placement and
       after routing)
     - closed: 53,031 placed cells at 49.1% (placement), 55,370 at 52.0% (routed), ``runs/placement.rst`` and ``runs/signoff.rst``; 54,171 at 51.68% in release 1.6
   * - R8
     - Hold buffers for the table inputs do not fit a 12 um channel (about 2,600 for a facing pair's 528
       inputs).
     - minor
     - Write data is held once per bit at the root of the write bus, address and enable registers stand
       about 30 um from the pins, channels are about 16 um with halos of at most 1 um.
     - ``runs/channels.rst`` (hold buffers and density per channel, overflow at the channel mouths) and the
       sign-off hold at the fast corner
     - closed: 99 to 142 hold buffers and 7.6 to 8.8% density in each 16 um channel, no overflow at the mouths, hold met at every corner (``runs/channels.rst``)
   * - R9
     - A bridge that leaves idle only on ``psel`` with ``penable`` low misses the first access after
       ``presetn`` rises.
     - minor
     - The bridge starts on ``psel`` at either level of ``penable``.
     - ``+test=apb_reset`` (an access in the first ``pclk`` cycle after ``presetn`` rises)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - R10
     - Below 8 rows, a source that sends 64 beats a region raises stray-beat errors.
     - minor
     - A region is 8 x ``ETA_ROWS`` beats, as the specification states.
     - ``+test=workload`` at the chosen ``ETA_ROWS`` (every error count stays 0)
     - passes on the RTL and the netlists at six rows, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - D1
     - The plan also holds the ready level low while the core holds an access it has not acknowledged. A
       table command that waits for the classifier would then always end with ``pslverr``.
     - serious
     - Ready is 0 only from a core reset until the core has seen the request low.
     - ``+test=contention`` (table commands during their table's ingest end without ``pslverr``) and
       ``+test=core_reset``
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - D2
     - The plan gives the record time only as about 180 cycles, so neither the record cycle nor the latency
       can be checked exactly.
     - minor
     - Record j leaves in cycle B + 104 + j, a latency of B + 103 + n cycles for n records.
     - ``+test=workload`` (latency and region interval) and ``+test=clusters`` (the cycle of every record)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``): latency 167 cycles with
       regions of 16 records, interval 96
   * - S1
     - The plan's ready level also falls while the core holds an access it has not acknowledged: for up to
       64 cycles when a table command waits for the classifier, and for a cycle or two on every register
       access. The bridge then ends the access with ``pslverr``, and for a short pulse only at some ``pclk``
       phases, so a write that took effect can be reported as failed.
     - serious
     - As D1: the level is 0 only from a core reset until the core has seen the request low.
     - ``+test=contention`` (a table write that waits through its table's ingest, and table reads at 16
       offsets across a ``pclk`` period, end without ``pslverr``); every register access of every run fails
       the run if it ends with ``pslverr``
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``); already handled by
       the fix of D1
   * - S2
     - A region whose first iteration without a change is the 20th. If the region context copied the converged
       bit at the edge at which the all-clear register takes the 20th iteration's flags, the record would
       say not converged, and after the late change it would carry a stale iteration.
     - minor
     - The snapshot and the context copy come in cycle B + 33, one cycle after the all-clear of the 20th
       iteration is registered (B + 32). After the late change the context takes the value that the
       iteration capture takes at that same edge, so an iteration of 20 is copied.
     - ``+test=clusters`` (a seed with a run of 18 grow cells, converged with iteration 20 in the late
       change's expected records, and with a run of 19, not converged, in the first and last rows with phi
       wrap, between regions of the other kind); ``tests/array`` case ``array_clusters`` (the same regions,
       all-clear on every cycle against the model)
     - passes on the RTL of both revisions (bench, with iteration 20 in the second revision's records) and
       in the array test; sign-off's gate-level bench passes on both routed netlists
   * - S3
     - If the late change fed the all-clear tree's result into the tile gates in the same cycle, the base
       could spend the whole cycle on the tree, and the new enable logic, its fan-out to 24 gates and the
       gates' earlier clock would no longer fit once the tree is frozen.
     - serious
     - The late change takes the enable from the all-clear register, so its new path starts at a clock
       edge, and the tree's path to that register is unchanged. The window strobe's path to every tile
       gate, which the new gate extends, must keep 150 ps of slack at the slow corner in the base.
     - ``make check-targets``, item ``gate enables`` (slack from the window strobe's register to each tile
       gate's enable, propagated clocks, routed parasitics)
     - passes on the routed base: worst slack 513 ps in the release's targets check (490 ps on the flow's
       parasitics, ``runs/signoff.rst``), the all-clear register 23 um from the strobe's; on the second
       revision the path through the new gate has 496 ps, and its sign-off slack passes (``runs/release.rst``)
   * - S4
     - After an APB reset the bridge's copy of the ready level reads 0 from its reset value. One rule of the
       plan then refuses an access with ``pslverr``; another makes it wait until the level has been
       sampled high. A bridge and a bench that each follow one rule disagree.
     - minor
     - For two ``pclk`` edges after an APB reset the synchronizers hold no real sample and an access waits.
       From then on a 0 means core reset and refuses the access.
     - ``+test=apb_reset`` (a read in the first ``pclk`` cycle after APB resets of several lengths is
       served without ``pslverr``) and ``+test=core_reset`` (accesses during a core reset are refused)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - S5
     - The plan leaves the reset value of the core's request synchronizer open. Reset to 0, a short core
       reset makes the core see the request low and raise ready; the request still held by the bridge is
       then taken as a new one with the table address and staging words cleared, and zeros are written to
       table 0, word 0, without ``pslverr``.
     - serious
     - The core's request synchronizer has no reset and follows the request through a core reset, so only a
       real low sample raises ready.
     - ``+test=core_reset`` (table write commands meet core resets of 1 to 12 cycles at 9 phases each; every
       one ends with ``pslverr``, and a region that reads table 0, word 0, is classified as before)
     - passes on the RTL and the netlists, both revisions' release runs (bench and gatesim, ``runs/release.rst``)
   * - T1
     - A buffer whose first load is a register may also feed tile gates, so a rule that looks at the first
       load alone can still hang an energy memory one gate stage early (about 215 ps against registers from
       239 ps at SS, 68 ps of skew). A buffer whose first load is a gate can also hide the near leaves below it.
     - serious
     - A leaf is a buffer whose every load is a flip-flop. The walk goes on below every other buffer and
       passes the gates by. The stage prints each SRAM's leaf and distance.
     - ``make check-targets`` on the speed grade, item ``sram clock arrival`` (no SRAM clock pin before the
       earliest register at SS and FF), seen to fail on the first 1 GHz layout; the clock tree stage's log
     - passes on layout a3: SRAM pins from 252 ps, registers from 233 ps at SS (164 and 145 ps at FF); fails
       on a1 (207 ps against 234 ps)
   * - T2
     - Nothing bounds the distance to the chosen leaf. A leaf 120 um away would add about 35 ps to the
       energy memories' clock and to their read paths.
     - minor
     - The stage stops when the nearest register leaf is more than 80 um from the pin (the review proposed
       40 um, but the noise tables' nearest register leaves lie 41 to 49 um away; 80 um of wire adds about
       12 ps at SS).
     - the clock tree stage's log; skew and insertion in ``make check-targets``; setup of the SRAM read
       class in ``scripts/path_classes.tcl``
     - passes on a3: leaves 4.8 to 60.8 um away, skew 47 ps at SS and 40 ps at FF, insertion 280 and 185 ps
   * - T3
     - Hung later, the energy memories need about 25 ps more hold at their inputs at FF, in both modes,
       and the hold buffers cost utilization.
     - serious
     - Hold repair runs after the new hookup, as in every layout. Utilization stays under the 52.1% bound.
     - sign-off hold at FF in both modes on the speed grade's final layout; ``make check-targets``
       utilization
     - passes on a3: worst hold +8.5 ps at FF in both modes, none failing; utilization 51.75%
   * - T4
     - The energy memories' read paths launch about 47 ps later at 1.000 ns.
     - minor
     - None in the tree while the leaf is near.
     - the SRAM read class of ``scripts/path_classes.tcl`` on the final layout
     - passes on a3: SRAM reads +254.5 ps at SS, against +229.3 ps on the derivative at 1.000 ns
   * - T5
     - The specification gives 1.176 ns, a crossing bound of one period at 1.176 ns, and "nearest ungated
       leaf", which a buffer that feeds tile gates also fits.
     - minor
     - The specification's section 1 GHz speed grade gives the clock, the crossing bound of one 1.000 ns
       period and the leaf rule in T1's words.
     - sign-off's sdc check (period and target of ``clk`` at 1.000 ns), ``make check-targets`` (SLVT share)
     - passes on a3 and in release 1.2: ``clk`` at 1.000 ns, SLVT 6.5%
   * - T6
     - Two leaf rules in one flow: a shared change could alter a released layout without notice.
     - minor
     - The rule follows ``FLOW_VARIANT``, which only the speed grade sets. The released layouts keep theirs.
     - the release run, which rebuilds the three released layouts to their recorded SHA-256
     - passes: release 1.2 rebuilt all three to their recorded DEFs (``runs/release.rst``)
   * - T7
     - The energy memory gate's enable comes from the summer's read request, and with the gate hung later
       its hold at FF can fall about 1 ps short.
     - minor
     - Hold repair after the hookup.
     - sign-off hold at FF on the final layout
     - passes on a3: worst hold +8.5 ps at FF, none failing, the SRAM gate enables among them
   * - E1
     - Gates of a change that land on far spares need long nets on M2 and M3 alone, which are slow and give
       poor slew.
     - serious
     - Each gate takes the free spare of its kind nearest to the pins that it connects, and the pool holds
       buffers for nets that still need them.
     - sign-off slack and electrical on the metal-only revision
     - passes in the metal-only revision's whole run: slack 33 of 33, electrical 13 of 13, the new register
       inputs at least +250.4 ps at SS. 24 of the 25 gates lie within 30 um of their pins, the worst 40.5
       um, and no buffer was needed
   * - E2
     - A pin that leaves a net whose wire reaches it through M4 or above needs a change on a held layer.
     - serious
     - A cut removes only the net's via onto the pin (V1) or trims M1 or M2 wire, never above M3.
     - sign-off frozen on the metal-only revision (held layers M4 to M9 and V3 to V8)
     - passes in the metal-only revision's whole run: frozen 18 of 18. All 56 cuts were at V1, and two tie
       wires were trimmed on M2
   * - E3
     - The region's drop bit and the sequencer's must be cleared by the core reset, or a region after a
       reset takes a stale bit.
     - serious
     - The mapped hold terms carry the core reset, as the RTL does.
     - sign-off equiv and rtl on the metal-only revision, bench run ``+test=drop_resets``, ``make
       test-metal-gates``
     - passes: equiv 6 of 6 and rtl 7 of 7 in the whole run, ``drop_resets`` in the sign-off bench of 15:06
       and on the routed netlist (``make test-metal-gates``), and sign-off's faults check (4 of 4) caught the
       planted fault without the reset in ``drop_resets``
   * - E4
     - The new registers' inputs may miss hold at FF.
     - minor
     - Delay cells (``HB1xp67``) of the pool where needed.
     - sign-off hold at FF on the metal-only revision
     - passes, none needed: the three new inputs have +33.5 ps or more at FF in the whole run, against the
       block's worst +8.4 ps, which is the speed grade's path
   * - E5
     - One flop a group is too few where the late change put most of its registers (east).
     - minor
     - Two flops in each east group (summer, record registers, sequencer).
     - the pool's table in the specification, ``make check-targets``
     - passes: the pool as built holds two flops in summer0, summer1, record0 and sequencer0, and the
       targets check of the speed grade counts the 554 spares apart (TARGETS PASS). The change used both
       flops of sequencer0
   * - E6
     - The mix has gaps: no tie-high cell, multiplexer or clock gate, and the weakest drives are barred from
       the design.
     - minor
     - Gates of x1 drive, ``AO22`` with an inverter as a multiplexer, a ``pclk`` flop in the APB group.
     - the edit maps every gate and register of the change onto the pool
     - passes: "Metal change: 25 gates and 3 registers from the pool" (edit log), with both multiplexers on
       ``AO22``
   * - E7
     - Registers and APB as one group leave one of them far from its spares, and dont_touch does not keep a
       later stage from moving cells.
     - minor
     - Separate groups for the registers and the bridge. The spares are placed before legalization, and the
       frozen check holds them afterwards.
     - sign-off frozen and the goal ``metal_only_cells`` = 0 on the metal-only revision
     - frozen passes (18 of 18, base layers included), and the goal ``metal_only_cells`` = 0 passed in
       the release runs of 1.3 (goals 5 of 5)
   * - E8
     - Branching a critical net adds load to it.
     - minor
     - The no-convergence term is taken from the data input of ``u_sequencer.event_noconv``, a net with
       slack.
     - sign-off setup on the metal-only revision
     - passes: worst setup +55.8 ps at SS in release 1.6, as the speed grade. On release 1.3's layout the
       branched input of ``event_noconv`` went from +561.8 to +514.2 ps
   * - E9
     - New M2 and M3 wires at gate inputs may break antenna rules.
     - minor
     - A shorter route or a jumper on M3 where one does.
     - sign-off antenna and the flow's antenna check
     - not checkable: the kit has no antenna rules, so sign-off antenna is N/A, and the flow's check, which
       reports no violation on the metal layout, has no rule to apply
   * - E10
     - The used spare flops keep their spare names, so a checker that pairs registers by name finds no
       partner for the new registers.
     - minor
     - Sign-off's equivalence pairs registers by function. The project's equivalence job renames the three
       used flops in its copy of the netlist.
     - sign-off equiv on the metal-only revision, ``make equiv-metal``
     - sign-off equiv passes (6 of 6). ``make equiv-metal`` ends without an answer (exit 2) and stays open
