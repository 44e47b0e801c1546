Release 1.0
===========

Both revisions from a fresh clone of the repository in a folder beside the locked limits, so that the lock
was compared, with an empty build folder and an empty home folder, on 2026-12-20:

1. ``git clone`` at commit ffc6ce5, and ``make gds layout_picture eco_synth eco_gds eco_picture`` at 8
   threads (10:23). The first revision's final DEF came out with SHA-256 5934860749e5..., as in the working
   tree, and the second revision's with c7c4c4b7756b....
   The clone was then moved into the folder beside the locked limits; its build folder is a link to a
   folder of its own, so nothing in it changed.
2. ``git pull`` to commit db67277, which changed the testbench, the cases, the views, the sign-off
   configurations' power window and the make files, and no input of the layout. Make found the layout
   stages' inputs of the same content and ran none of them again; synthesis ran again because
   ``design.json`` changed, and wrote the same netlist.
3. ``make signoff SIGNOFF_LANES=2 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` (12:45 to 14:28): the hand-off
   views, both whole sign-off runs side by side with the figures recorded, and the project's own checks.
   The record is commit 3fe54d6.
4. ``signoff run signoff/clu.toml --release`` and ``signoff run signoff/clu_eco.toml --release``, each
   with ``-j 7`` and its own ``--out``, side by side (13:49 to 14:47).

First revision
--------------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 709 s
    PASS  lvs          7 of 7 items passed, 1100 s
    PASS  equiv        6 of 6 items passed, 1665 s
    PASS  placement    4 of 4 items passed, 1926 s
    PASS  bench        12 of 12 items passed, 1930 s
    PASS  grid         7 of 7 items passed, 2018 s
    PASS  electrical   13 of 13 items passed, 2235 s
    PASS  parasitics   3 of 3 items passed, 2237 s
    PASS  corners      11 of 11 items passed, 2238 s
    PASS  slack        36 of 36 items passed, 2238 s
    PASS  power        4 of 4 items passed, 2391 s
    PASS  rtl          7 of 7 items passed, 2476 s
    PASS  coverage     3 of 3 items passed, 2682 s
    PASS  gatesim      16 of 16 items passed, 2811 s
    PASS  constrained  19 of 19 items passed, 2959 s
    PASS  exceptions   3 of 3 items passed, 2959 s
    PASS  clocks       16 of 16 items passed, 2960 s
    PASS  sdc          21 of 21 items passed, 2960 s
    PASS  macros       11 of 11 items passed, 3120 s
    PASS  ir           2 of 2 items passed, 3126 s
    PASS  routing      5 of 5 items passed, 3155 s
    PASS  drc          3 of 3 items passed, 3538 s
    PASS  mutants      2 of 2 items passed, 3587 s
    SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +86.3 ps at SS, hold +8.4 ps at FF, 55,370 placed cells at 51.98%, die 41,166 um2, power
60.019 mW on the workload's region traffic at TT, static drop 1.95% on VDD and 2.24% on VSS, latency 167
cycles, mutants 30 of 30 and 19 of 20 in control logic. The one control survivor is the sweep restart of
the table read-back (``rtl/clu_noise_bank.v`` line 53, ``step_q < 3'd4`` stuck at 1).

Second revision
---------------

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 132 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 478 s
    PASS  placement    4 of 4 items passed, 650 s
    PASS  lvs          7 of 7 items passed, 881 s
    PASS  equiv        6 of 6 items passed, 1438 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  crossings    7 of 7 items passed, 1696 s
    PASS  bench        12 of 12 items passed, 1855 s
    PASS  electrical   13 of 13 items passed, 2162 s
    PASS  parasitics   3 of 3 items passed, 2168 s
    PASS  corners      11 of 11 items passed, 2169 s
    PASS  slack        36 of 36 items passed, 2169 s
    PASS  grid         7 of 7 items passed, 2493 s
    PASS  coverage     3 of 3 items passed, 2667 s
    PASS  constrained  19 of 19 items passed, 2785 s
    PASS  clocks       16 of 16 items passed, 2785 s
    PASS  exceptions   3 of 3 items passed, 2785 s
    PASS  sdc          21 of 21 items passed, 2785 s
    PASS  macros       11 of 11 items passed, 2963 s
    PASS  power        4 of 4 items passed, 3006 s
    PASS  routing      5 of 5 items passed, 3128 s
    PASS  gatesim      16 of 16 items passed, 3205 s
    PASS  ir           2 of 2 items passed, 3410 s
    PASS  drc          3 of 3 items passed, 3532 s
    PASS  mutants      2 of 2 items passed, 3649 s
    SIGNOFF PASS clu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +85.1 ps at SS, hold +8.4 ps at FF, 55,478 placed cells at 52.02%, 114 cells added and 6
removed, none moved, power 59.863 mW on the same traffic, static drop 1.95% and 2.24%, latency 167 cycles,
mutants 29 of 30 and 19 of 20. The survivors are the same sweep restart term and a tile gate's enable held
at 1, which changes no output of the design (section Open).

Own checks
----------

``make signoff`` ended with exit 0: every own check of both lanes passed.

.. list-table::
   :header-rows: 1

   * - Check
     - First revision
     - Second revision
   * - targets (``make check-targets``)
     - TARGETS PASS: 55,370 cells, SLVT 1.8%, utilization 51.98%, chains 86 to 481, insertion 232 and 155
       ps, skew 25 and 23 ps, window strobe to the tile gates 513 ps
     - TARGETS PASS: 55,478 cells, utilization 52.02%, chains 86 to 486, insertion 232 and 155 ps, skew 25
       and 23 ps, window strobe through the new gate 496 ps
   * - scan shift on the routed netlist
     - ``SCAN PASS: 8347 bits compared over 16 chains``
     - ``SCAN PASS: 8492 bits compared over 16 chains``
   * - four-state reset simulation, RTL and routed netlist
     - 284 samples each, no unknown control output
     - the same, on the patched RTL
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT, against the patched RTL
   * - tile clocks (``make test-clocks``, ``make test-clocks-eco``)
     - 3 passed: workload (54 regions), typical (48), clusters (421)
     - 3 passed, with the gates closed after all-clear
   * - hand-off views (``make check-views``)
     - Hand-off views PASS, both revisions
     -


Release runs
------------

Both gave SIGNOFF PASS under the release bars, with nothing open and the record compared with the
figures that step 3 wrote:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  crossings    7 of 7 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  rtl          7 of 7 items passed, 942 s
    PASS  lvs          7 of 7 items passed, 1120 s
    PASS  electrical   13 of 13 items passed, 1298 s
    PASS  parasitics   3 of 3 items passed, 1302 s
    PASS  corners      11 of 11 items passed, 1303 s
    PASS  slack        36 of 36 items passed, 1304 s
    PASS  placement    4 of 4 items passed, 1406 s
    PASS  coverage     3 of 3 items passed, 1520 s
    PASS  grid         7 of 7 items passed, 1704 s
    PASS  bench        12 of 12 items passed, 1725 s
    PASS  exceptions   3 of 3 items passed, 2015 s
    PASS  clocks       16 of 16 items passed, 2015 s
    PASS  constrained  19 of 19 items passed, 2015 s
    PASS  sdc          21 of 21 items passed, 2016 s
    PASS  macros       11 of 11 items passed, 2629 s
    PASS  power        4 of 4 items passed, 2646 s
    PASS  gatesim      16 of 16 items passed, 2911 s
    PASS  routing      5 of 5 items passed, 3038 s
    PASS  ir           2 of 2 items passed, 3200 s
    PASS  drc          3 of 3 items passed, 3349 s
    PASS  mutants      2 of 2 items passed, 3453 s
    SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  design       14 of 14 items passed, 206 s
    PASS  frozen       7 of 7 items passed, 433 s
    PASS  grid         7 of 7 items passed, 591 s
    PASS  equiv        6 of 6 items passed, 621 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  electrical   13 of 13 items passed, 750 s
    PASS  parasitics   3 of 3 items passed, 757 s
    PASS  corners      11 of 11 items passed, 760 s
    PASS  slack        36 of 36 items passed, 760 s
    PASS  crossings    7 of 7 items passed, 1209 s
    PASS  macros       11 of 11 items passed, 1630 s
    PASS  exceptions   3 of 3 items passed, 1705 s
    PASS  constrained  19 of 19 items passed, 1706 s
    PASS  clocks       16 of 16 items passed, 1706 s
    PASS  sdc          21 of 21 items passed, 1706 s
    PASS  bench        12 of 12 items passed, 1715 s
    PASS  placement    4 of 4 items passed, 1869 s
    PASS  power        4 of 4 items passed, 2215 s
    PASS  rtl          7 of 7 items passed, 2390 s
    PASS  coverage     3 of 3 items passed, 2708 s
    PASS  routing      5 of 5 items passed, 2905 s
    PASS  gatesim      16 of 16 items passed, 2926 s
    PASS  ir           2 of 2 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 3340 s
    PASS  mutants      2 of 2 items passed, 3432 s
    SIGNOFF PASS clu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of step 3: power 60.019 and 59.863 mW, setup +86.3 and +85.1 ps, hold +8.4 ps on
both, static drop 2.24%, latency 167 cycles, and the same mutant survivors.

Differences from earlier runs
-----------------------------

* Power is now counted over the region traffic of the workload (from its first beat to its last record),
  not over the whole run, nine tenths of which load the noise tables. The figure rose from 57.95 to 60.02
  mW on the first revision, and the static drop with it, from 2.23% to 2.24% on VSS (``runs/eco.rst``).
* The workload holds regions of 16 records back to back, so the latency figure is 167 cycles, the
  schedule's longest, in place of 160.
* The second revision's new registers sit on the leaves of their own logic: its hold is +8.4 ps in place of
  +5.3 ps, its insertion and skew those of the first revision, and its longest chain 486 in place of 491.
* The bench has 12 runs (``+test=typical`` added) and gatesim 16 items.

Not run or open
---------------

* ``make ci`` was not run in this clone. In another fresh clone (c82d4c9), ``.ci/run`` passed in 1,291 s
  beside other runs; the lanes were rebalanced after it (README, section Building).
* The project's own checks ran once, in step 3, and not again beside the release runs.
* The mutants check ran with its default draw only; the further seeds are in the working tree's runs
  (section Mutants of ``runs/signoff.rst``).

After the release
-----------------

Later commits change neither the RTL, the constraints nor the layout, so both final DEFs and the hand-off
views stand as released. They change the testbench (1fb884b: every cell changes last in some region, tied
seeds at every place of the sorter), the tile clock test (8813136: pulses on the wrong edge and label gates
in every core reset cycle; 158818e: it and the array test run in the simulator, and in CI) and add the
schedule proofs (bd2f259, e7951bf). On those, design, bench, coverage and mutants were run again on both
revisions with three draws (section Mutants of ``runs/signoff.rst``), and gatesim, which runs the bench on
the netlists, on both revisions (16 of 16 items passed on each, runs of 20:12 and 20:43 at 3 threads). The
power check runs the workload, whose stimulus did not change. DRC ran on two further seeds of each final
GDS (``runs/drc.rst``). A whole ``make signoff`` on 97d24d3 then ran every check and every own check again
on both revisions, all passing with the recorded figures (``runs/signoff.rst``, section Whole runs on the
changed testbench).
