====
Runs
====

Every run that reached a new stage or decided something, newest last. Setup is WNS at the slow corner and
hold the worst slack at the fast corner, both in ps. Layout figures before routing are the flow's own, on
placement or global-route estimates; routed figures are on extracted parasitics. Cells are placed cells
without taps, fillers or macros, and area is their cell area. The records beside this table give the paths,
the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Rows
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - 2026-12-19 23:00 trial placement
     - 16a7217
     - 8
     - placed
     - +100.8
     - 0
     - 
     - 
     - 
     - 8,358
     - 60,559
     - ``placement.rst``
   * - 2026-12-19 23:15 trial placement
     - 2f9d10c
     - 6
     - placed
     - +92.6
     - 0
     - 
     - 
     - 
     - 7,412
     - 53,031
     - ``placement.rst``
   * - 2026-12-20 00:14 clock tree
     - 2af37cc
     - 6
     - clock tree, repaired
     - +52.7
     - 0
     - +10.0
     - 
     - 
     - 
     - 54,210
     - ``cts.rst``
   * - 2026-12-20 00:45 first route
     - 2af37cc
     - 6
     - routed, filled, GDS
     - +66.0
     - 0
     - +8.1
     - 0
     - 0
     - 7,619
     - 55,619
     - ``route.rst``
   * - 2026-12-20 01:50 first whole sign-off
     - 442f663
     - 6
     - sign-off, stopped
     - +76.4
     - 0
     - +7.9
     - 0
     - 
     - 7,619
     - 55,619
     - ``signoff.rst``
   * - 2026-12-20 02:17 outline at 52%, layout and logic sign-off
     - ee50f50
     - 6
     - routed, 21 sign-off checks pass
     - +86.3
     - 0
     - +8.4
     - 0
     - 0
     - 7,614
     - 55,370
     - ``signoff.rst``
   * - 2026-12-20 03:02 whole sign-off
     - 0c6f2b0
     - 6
     - every check passes on its items; verdict FAIL on stale open-item rows
     - +86.3
     - 0
     - +8.4
     - 0
     - 0
     - 7,614
     - 55,370
     - ``signoff.rst``
   * - 2026-12-20 03:50 confirming whole sign-off
     - 56876ee
     - 6
     - SIGNOFF PASS
     - +86.3
     - 0
     - +8.4
     - 0
     - 0
     - 7,614
     - 55,370
     - ``signoff.rst``
   * - 2026-12-20 05:15 late change, second revision, whole sign-off
     - cda1869
     - 6
     - routed, GDS; every check passes but exceptions (constraints edited during the run)
     - +85.5
     - 0
     - +5.3
     - 0
     - 0
     - 7,628
     - 55,478
     - ``eco.rst``
   * - 2026-12-20 06:21 second revision, whole sign-off again
     - cda1869
     - 6
     - SIGNOFF PASS
     - +85.5
     - 0
     - +5.3
     - 0
     - 0
     - 7,628
     - 55,478
     - ``eco.rst``
   * - 2026-12-20 07:14 both revisions from a clean checkout
     - ef5bd8c, 1c04bbb
     - 6
     - SIGNOFF PASS, both revisions
     - +86.3, +85.5
     - 0
     - +8.4, +5.3
     - 0
     - 0
     - 7,614, 7,628
     - 55,370, 55,478
     - ``release.rst``
   * - 2026-12-20 10:04 whole sign-off of the first revision, rebuilt on a new build machine
     - 64758e6 (working tree)
     - 6
     - SIGNOFF PASS, with the testbench then being changed
     - +86.3
     - 0
     - +8.4
     - 0
     - 0
     - 7,614
     - 55,370
     - ``eco.rst`` (power diagnosis)
   * - 2026-12-20 10:17 second revision, new registers beside their own logic (slack, frozen)
     - ffc6ce5
     - 6
     - routed, slack and frozen pass
     - +85.1
     - 0
     - +8.4
     - 0
     - 
     - 7,628
     - 55,478
     - ``eco.rst``
   * - 2026-12-20 10:23 to 13:00 DRC on four further seeds of each revision
     - ffc6ce5
     - 6
     - drc pass, 186 of 432 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``drc.rst``
   * - 2026-12-20 12:13 power on region traffic, workload and typical regions, both revisions
     - d18c537 (working tree)
     - 6
     - power pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco.rst``
   * - 2026-12-20 12:45 release 1.0, both revisions from a fresh clone, recorded and then under the release
       bars
     - db67277 (record 3fe54d6)
     - 6
     - SIGNOFF PASS, both revisions, both runs
     - +86.3, +85.1
     - 0
     - +8.4, +8.4
     - 0
     - 0
     - 7,614, 7,628
     - 55,370, 55,478
     - ``release.rst``
   * - 2026-12-20 19:09 mutants with the default draw and seeds 2 and 3, both revisions, with the tile clock
       test's new checks and the schedule proofs beside them
     - 8813136
     - 6
     - design, bench, coverage and mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff.rst``
   * - 2026-12-20 22:02 whole sign-off and own checks of both revisions on the changed testbench
     - 97d24d3
     - 6
     - SIGNOFF PASS, both revisions
     - +86.3, +85.1
     - 0
     - +8.4, +8.4
     - 0
     - 0
     - 7,614, 7,628
     - 55,370, 55,478
     - ``signoff.rst``
   * - 2026-12-21 01:19 derivative, SRAM gates only, to global route and the route stage
     - 1e65655
     - 6
     - route stage stopped on one gcell edge one track over
     - +55.7
     - 0
     - 
     - 1
     - 
     - 
     - 
     - ``lp.rst``
   * - 2026-12-21 01:29 derivative with the accumulator gates, routed, then its sign-off up to power
     - 9bcfd11
     - 6
     - routed; targets fail (utilization, 71 ps skew); sign-off clock slew fails
     - +72.4
     - 0
     - +6.9
     - 0
     - 
     - 7,745
     - 56,687
     - ``lp.rst``
   * - 2026-12-21 02:38 derivative, tree, chain order and leaf fixes, routed, then its sign-off for 2,000 s
     - 7a873f8
     - 6
     - routed; targets pass; sign-off slew fails at the scan enable of the reset synchronizers
     - +52.7
     - 0
     - +8.8
     - 0
     - 
     - 
     - 55,436
     - ``lp.rst``
   * - 2026-12-21 03:17 release 1.1, all three layouts from a fresh clone, recorded, then the derivative
       under the release bars
     - a6221bd (record 432d9a7)
     - 6
     - SIGNOFF PASS, all three
     - +86.3, +85.1, +60.0
     - 0
     - +8.4, +8.4, +8.9
     - 0
     - 0
     - 7,614, 7,628, 7,649
     - 55,370, 55,478, 55,437
     - ``release.rst``
   * - 2026-12-21 06:50 release 1.1's derivative timed at 1.000 ns, placed and routed, by path class
     - c99ea00
     - 6
     - timed only; label recurrence, summer and neighbour mode fail
     - -116.0
     - -37,244
     -
     -
     -
     -
     - 55,437
     - ``fast.rst``
   * - 2026-12-21 06:58 speed grade a1: RTL patch, synthesis and layout at 1.000 ns, routed, then its
       sign-off but for the record
     - 9b82a0e
     - 6
     - routed; every sign-off check run passes; targets pass, skew 65 ps at SS
     - +60.4
     - 0
     - +8.6
     - 0
     -
     -
     - 54,180
     - ``fast.rst``
   * - 2026-12-21 07:02 speed grade a0: the derivative's RTL synthesized at 1.000 ns, to global route, 4
       threads
     - 9b82a0e
     - 6
     - global route repaired (router's timer)
     - +54.7
     - 0
     - +10.0
     - 0
     -
     -
     - 56,778
     - ``fast.rst``
   * - 2026-12-21 07:44 speed grade a2: SRAM gates on leaves whose first load is a register
     - f53d19f and the first form of the leaf rule
     - 6
     - routed (router's timer); targets pass, skew 59 ps at SS, 52 ps at FF
     - +66.1
     - 0
     - +9.2
     - 0
     -
     -
     - 54,117
     - ``fast.rst``
   * - 2026-12-21 07:58 speed grade a3: SRAM gates on leaves that drive flip-flops alone, within 80 um
     - af608cb
     - 6
     - routed; sign-off slack and clocks pass; targets pass, skew 47 ps at SS
     - +68.5
     - 0
     - +8.5
     - 0
     -
     -
     - 53,818
     - ``fast.rst``
   * - 2026-12-21 09:05 release 1.2, all four layouts from a fresh clone, recorded, then the speed grade
       under the release bars
     - 9ad3f77 (record 332ccdd in the release clone)
     - 6
     - SIGNOFF PASS for the first and second revisions and the speed grade; the derivative's run killed when
       memory ran out, and run again alone
     - +86.2, +85.1, +68.5 (speed grade)
     - 0
     - +8.4, +8.4, +8.5
     - 0
     - 0
     - 7,520 (speed grade)
     - 55,370, 55,478, 55,437, 53,818
     - ``release.rst``
   * - 2026-12-21 14:05 speed grade with the spare pool, routed, then its whole sign-off and own checks
     - 7bf7889
     - 6
     - routed; SIGNOFF FAIL on frozen alone (derivative's DEF not yet built), which then passed in its own
       run; targets and the other own checks pass
     - +71.4
     - 0
     - +8.4
     - 0
     - 0
     - 7,555
     - 53,848 and 554 spares
     - ``fast.rst``
   * - 2026-12-21 14:09 metal-only revision in M1 to M3 on the speed grade's routed database, then its whole
       sign-off and own checks
     - 7bf7889
     - 6
     - routed; sign-off stopped after 19 passing checks, with no verdict; targets, slot, scan shift and reset
       simulation pass; tile and SRAM clock tests fail on the speed grade's bench, then pass on the metal
       bench (4b78bef); equivalence job no answer
     - +71.4
     - 0
     - +8.4
     -
     - 0 new in the changed windows
     - 7,555
     - 53,848 and 554 spares
     - ``metal.rst``
   * - 2026-12-21 16:08 release 1.3 in a fresh clone of 6726dbd: five layouts, whole sign-off runs and own
       checks in lanes
     - 6726dbd
     - 6
     - first and second revision, derivative and speed grade SIGNOFF PASS; metal revision SIGNOFF FAIL on
       four V1 cut shorts (vias drawn twice), fixed in a1b29dd
     - +71.4 (speed grade, metal)
     - 0
     - +8.4
     - 0
     - 0
     - 7,555
     - 53,848 and 554 spares
     - ``release.rst``
   * - 2026-12-21 19:09 metal revision rebuilt without the duplicate vias, release run
     - 04ea1be
     - 6
     - SIGNOFF PASS under the release bars, 31 passed
     - +71.4
     - 0
     - +8.4
     - 0
     - 0
     - 7,555
     - 53,848 and 554 spares
     - ``metal.rst``, ``release.rst``
   * - 2026-12-22 05:50 release 1.4 in a clone brought to 650a982: five layouts on the fixed core reset RTL,
       whole sign-off runs and own checks in lanes
     - 650a982
     - 6
     - second revision, derivative and speed grade SIGNOFF PASS; metal revision SIGNOFF FAIL on the
       parasitics of two branched nets; first revision's run not made
     - +58.2 (speed grade, metal)
     - 0
     - +6.7 (second revision)
     - 0
     - 0
     - 7,584 (speed grade)
     - 54,301 and 554 spares
     - ``release.rst``, ``metal.rst``
   * - 2026-12-22 15:31 release 1.4's first revision, rebuilt byte for byte in the working tree, whole run
       with ``--record`` and own checks
     - e9662b4
     - 6
     - SIGNOFF PASS, 28 passed; own checks pass
     - +79.0
     - 0
     - +6.7
     - 0
     - 0
     - 7,616
     - 54,987
     - ``release.rst``
   * - 2026-12-22 15:57 metal revision built again with the splice that leaves out branch wires lying on
       the net's own, whole run with ``--record`` and own checks
     - 2b4694b
     - 6
     - SIGNOFF PASS, 30 passed; own checks pass but the equivalence job (no answer)
     - +58.2
     - 0
     - +8.7
     - 0
     - 0 new in the changed windows
     - 7,584
     - 54,301 and 554 spares
     - ``metal.rst``, ``release.rst``
   * - 2026-12-22 21:29 release 1.5: five layouts on the bridge's fix in the working tree
     - 498a8f6 and the bridge's fix
     - 6
     - first revision's route stage stopped on one gcell edge one track over after hold repair; the others
       routed
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
     - ``release.rst``
   * - 2026-12-22 21:44 release 1.5: first revision routed with the whole global route after an overflow,
       five whole sign-off runs with ``--record`` and own checks in lanes
     - e45ce05, cff9033
     - 6
     - all five SIGNOFF PASS; own checks pass but the derivative's targets (utilization 52.12%, at most
       52.1%) and the metal revision's equivalence job (no answer)
     - +77.8 (first), +55.8 (speed grade, metal)
     - 0
     - +8.3 (derivative)
     - 0
     - 0
     - 7,611 (first), 7,671 (derivative)
     - 55,372 (first), 54,271 and 554 spares (speed grade)
     - ``release.rst``
   * - 2026-12-23 02:58 scratch layouts of release 1.5's RTL at high and at max synthesis effort, first
       revision and derivative
     - 9848201 with the synthesis effort changed
     - 6
     - routed; floorplan and targets checks pass on both builds (placed 51.15% and 51.10%, routed 51.68% and
       51.59% on the first revision, 51.59% and 51.57% on the derivative); max gave 65 ps of clock skew
     - 
     - 
     - 
     - 0
     - 
     - 
     - 54,171 (high, first), 53,384 (high, derivative)
     - ``release.rst``
   * - 2026-12-23 03:06 release 1.6 layouts, every layout synthesized at high effort, in the working tree
       and a scratch copy
     - 08e2383
     - 6
     - first revision, derivative and speed grade routed; the late change stopped on bit 9 of the read data,
       and the metal route found no clean source pin for two branches on the new speed grade
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``release.rst``
   * - 2026-12-23 03:13 release 1.6 layouts with the late change's new bit 9 rule and the speed grade at
       medium effort; slack and electrical checks of sign-off on the three new layouts
     - dbc8f11
     - 6
     - all five routed; speed grade and metal revision equal to release 1.5's DEFs; slack and electrical
       PASS on the first, second and derivative
     - +67.9 (first, second), +74.8 (derivative)
     - 0
     - +8.8 (first, second), +8.0 (derivative)
     - 0
     - 
     - 7,494 (first), 7,508 (second), 7,458 (derivative)
     - 54,171 (first), 54,286 (second), 53,384 (derivative)
     - ``release.rst``
   * - 2026-12-23 04:11 release 1.6: ``make signoff`` with ``--record`` in a clean checkout with an empty
       build folder, five whole sign-off runs and own checks in two lanes at 7 threads
     - b0d4811
     - 6
     - all five SIGNOFF PASS and every own check passes, the metal revision's equivalence job among them;
       first revision placed at 51.15%, derivative routed at 51.59%
     - +67.9 (first, second), +55.8 (speed grade, metal)
     - 0
     - +8.0 (derivative)
     - 0
     - 0
     - 7,494 (first), 7,458 (derivative)
     - 54,171 (first), 53,384 (derivative), 54,271 and 554 spares (speed grade)
     - ``release.rst``
