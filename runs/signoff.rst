Sign-off runs on the routed design
==================================

First whole run, 2026-12-20 01:50, from 442f663
-----------------------------------------------

The first ``signoff run signoff/clu.toml`` on the routed layout (49.4% utilization) failed two checks at once
and then stalled.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 28 constant outputs not listed under [[allow]] ...: rec_data[0], rec_data[105] ...
            fail unread_input: 2 unread inputs not listed under [[allow]] ...: paddr[0], paddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 81 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_apb_reset_sync.stage1 (pclk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk), ...

Both were missing entries, not design faults. The iteration field and bits 127 to 105 of a record are 0 in
the base revision, and the byte-address bits of APB are ignored, as the interface document states. The 81
crossings are the three handshake levels into their synchronizers, the two reset pins into their reset
synchronizers, and the held address, write data, read data and error words. Each is now listed with its scheme.

The run then stood for 30 minutes in the C++ compile of the testbench for the bench and gatesim checks, and
the function run beside it had compiled its coverage build for 85 minutes. The generated C++ of the bench
module is one file of 54 to 72 MB, because every task with a delay is inlined at each call site and the APB,
counter and replay tasks call one another. Both runs were stopped. The bench is being restructured so that each
timed body exists once, and the function checks are open until then.

Layout and logic checks, 2026-12-20 02:17, from ee50f50
-------------------------------------------------------

The outline was then fixed at 52% from the first routed run (228.852 by 176.04 um core) and the layout built
again. ``signoff run signoff/clu.toml --only`` with every check that does not simulate the bench passed:

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 1656 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256
            note: the deck ran on 87 of the die's 432 windows; --seed draws others
    figures: die_area_um2=41166 core_area_um2=40287 cell_area_um2=7614.4 setup_slack_ns=0.08625
             hold_slack_ns=0.008358 clock_latency_ns=0.204 clock_skew_ns=0.0163 utilisation_pct=51.98
    SIGNOFF PARTIAL clu (not signed off): 21 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 49.4% outline (backend run, 00:45)
     - 52% outline (02:17)
   * - Die (um)
     - 236.8 x 182.8
     - 231.0 x 178.2
   * - Placed cells
     - 55,619
     - 55,370
   * - Setup, func, SS (ps)
     - +76.4
     - +86.3
   * - Hold, func, FF (ps)
     - +7.9
     - +8.4
   * - Router violations
     - 0
     - 0

The project's own targets check on the same layout (``make check-targets``) passed: insertion 232 ps at the
slow corner and 155 ps at the fast one, skew 25 and 23 ps over 7,225 clk sinks with the ten SRAM clock pins,
SLVT 1.8% of cells, chains of 86 to 481 flops, utilization 52.0% and an aspect of 1.296.

What was not run: bench, coverage, mutants, gatesim, power and static IR drop, which all need the bench's
build; the goals on latency and throughput, which read its figures; and the record, which this partial run
did not write. The DRC deck ran on 87 of 432 windows, as the command samples a die of this size. The fakeram
macros have no GDS in the kit, so DRC and LVS take them as their LEF pins.

Whole run, 2026-12-20 03:02, from 0c6f2b0
-----------------------------------------

With the bench restructured (each timed APB and stimulus body in one process, 4 MB of C++ in place of 54 MB),
the whole run finished in 44 minutes at 8 threads, with ``--record``. Every check passed on its own items, and
the only failures were the open-items rows written while the bench could not build:

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed            drc_violations=0, drc_stock_markers=46377
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            pass drop/VDD 1.9444 % (at most 3), 13.6 mV at u_energy_store.g_memory[0].u_sram.u_macro
            pass drop/VSS 2.2343 % (at most 3), 15.6 mV at u_energy_store.g_memory[0].u_sram.u_macro
            fail pending/* nothing fails under the pending row clu:ir: remove the row
    FAIL  mutants      2 of 3 items passed            29 of 30 caught, 18 of 20 in control logic
    FAIL  coverage     3 of 4 items passed            lines 99.43%, branches 98.86%
    FAIL  gatesim      14 of 15 items passed          all seven runs on both netlists, from three seeds and all ones
    FAIL  power        4 of 5 items passed            57.95 mW on test=workload at TT, 49.2 mW of it in the SRAMs
    FAIL  goals        2 of 3 items passed            latency 160 cycles (at most 192), interval 96 (at most 96)
    figures: bench_latency_cycles=160 bench_region_interval_cycles=96 die_area_um2=41166 power_mw=57.946
             setup_slack_ns=0.08625 hold_slack_ns=0.008358
    SIGNOFF FAIL clu (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

The open-items list was removed after this run. The three surviving mutants are a sorter lane that only
acts when four seeds of one beat merge (their weakest never reaches a record), a restart step of the table
read-back that only moves its completion time within the specified bound, and a table enable stuck on,
which re-reads a held address that nothing uses. The uncovered lines are the full case's default in the
register block and two branches that need the APB request to fall within two core cycles of being seen.

The die-area goal was added to the configuration after this run started, so it was not judged here
(41,166 um² against 41,167).

Confirming run, 2026-12-20 03:50, from 56876ee
----------------------------------------------

The same layout, with the open-items list removed and the die-area goal added, at 14 threads:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 246 s
    PASS  bench        11 of 11 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  placement    4 of 4 items passed, 466 s
    PASS  grid         7 of 7 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  rtl          7 of 7 items passed, 685 s
    PASS  electrical   13 of 13 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 801 s
    PASS  slack        36 of 36 items passed, 803 s
    PASS  corners      11 of 11 items passed, 803 s
    PASS  macros       11 of 11 items passed, 978 s
    PASS  gatesim      14 of 14 items passed, 1132 s
    PASS  power        4 of 4 items passed, 1237 s
    PASS  routing      5 of 5 items passed, 1512 s
    PASS  exceptions   3 of 3 items passed, 1564 s
    PASS  constrained  19 of 19 items passed, 1564 s
    PASS  clocks       16 of 16 items passed, 1564 s
    PASS  sdc          21 of 21 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  ir           2 of 2 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1667 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace the earlier ones in ``runs/signoff.csv``.


Room for the late change at the tile gates, 2026-12-20
------------------------------------------------------

The targets check gained an item, ``gate enables``: the slow-corner setup slack from the window strobe's
register to the enable of each of the 24 tile clock gates, with propagated clocks and the routed
parasitics, which the late change's enable gate will extend. Run on the routed layout of 56876ee with its
extracted SPEF (``SPEF=build/clu/final/clu_slow.spef make -f ci.mk check-targets``, 8 threads):

::

    PASS  gate enables      window strobe to 24 tile gates: worst slow slack 490 ps at u_label_array.g_tile_row[5].g_tile[0].u_gate.u_icg/ENA (at least 150 ps); all-clear register 23 um from the strobe's

Every other item of the check gave the figures above. With the bound raised to 600 ps in a scratch copy of
the targets, the item failed as it should:

::

    FAIL  gate enables      window strobe to 24 tile gates: worst slow slack 490 ps at u_label_array.g_tile_row[5].g_tile[0].u_gate.u_icg/ENA (at least 600 ps); all-clear register 23 um from the strobe's
    TARGETS FAIL (1)

Mutants, 2026-12-20
-------------------

The testbench gained, for the three survivors of the first revision and the second revision's tile gate:
a directed region in which four seeds of one beat take the last places of the sorter in all 24 energy
orders, a check of every SRAM access against a cause that the documents give (through the macro models, so
it runs on RTL and netlists), and the tile clock test (``tests/clocks``), which binds probes into the tile
gates and checks every tile clock pulse on the RTL of both revisions. The sign-off bench cannot hold those
probes, since binding into the design counts as reaching inside it.

Two further draws (``--seed 2`` and ``--seed 3``) on d18c537's testbench left survivors, each answered
since:

* A gap of the tests: ``rtl/clu_seed_sorter.v`` line 135, bit 1 of the sorter's key memory stuck at 0 (seed
  2). Two seeds whose energies differ only in that bit tie and are ordered by cell index. The tie regions
  now put the earlier seed of a tied pair at every place of the sorter's list, not only the last (1fb884b).
* A gap of the tests: ``rtl/clu_label_cell.v`` line 97, the changed flag of cell (4, 0) stuck at 0 (seed
  3), so that all-clear comes one iteration early when that cell changes last. The late-convergence regions
  now end on every cell of the array by its lowest bit alone, rows 1 and 6 by a ring closed on the edge row
  (1fb884b).
* ``rtl/clu_clock_gate.v`` line 9, the clock of tile (0, 0)'s snapshot gate inverted (seed 2, numbers 8 and
  9): the snapshot registers take the labels half a cycle early, and a label register holds its value for
  the whole cycle, so they take the same values, half a cycle sooner. The tile clock test now counts pulses that start while the
  gate's input clock is low (8813136).
* ``rtl/clu_label_array.v`` line 71 (90 in the second revision), ``~rst_n`` inverted in the enable of tile
  (5, 0) (seed 2, numbers 105 and 107): the tile's clock runs in every cycle outside reset, which in the
  first revision changes no label. The tile clock test's pulse counts catch it on both revisions.
* The same line, ``~rst_n`` stuck at 0 in the enable of tile (5, 3) (seed 3, number 28): that tile gets no
  clock during core reset, so its four changed flags keep their power-up value, which from the check's
  start of zeros is already their reset value. The tile clock test now requires every label gate to pulse
  in every core reset cycle (8813136). No output changes: the flags are read only through the all-clear
  that a snapshot samples, and ``tests/proofs`` proves that every snapshot follows a rank load, which sets
  every flag, since the last reset (e7951bf).
* ``rtl/clu_label_cell.v`` line 77, ``~rank_write`` stuck at 1 in cell (1, 5) (seed 2, number 27): the term
  is redundant. A cell's rank hit needs the rank load, and ``tests/proofs`` proves that the rank load and
  the label windows never share a cycle, with the region inputs free (bd2f259). It changes no register.
  The earlier reading of this mutant as a gap of the tests was wrong.
* ``rtl/clu_noise_bank.v`` line 53, ``step_q < 3'd4`` stuck at 1 (default draw, control, 105 in the first
  revision and 106 in the second): a read command whose sweep meets a classifier read of its table in step
  4 or later starts again. The word read back is the same, and the interface bounds a table command's time
  (it waits while its table is read, and ends within 20 ``pclk`` cycles otherwise) rather than fixing it,
  so no port or register that the documents define changes, and an exact completion check has no time to
  hold to.
* ``rtl/clu_clock_gate.v`` line 9, the enable of tile (2, 3) held at 1 (default draw, second revision,
  number 15): the tile's clock runs after convergence, and labels do not move then, so no output changes.
  The tile clock test and the array test catch it (``make test-clocks-eco``, ``make test-array-eco``).

The tile clock test's answers were run on copies of the RTL with each mutant written in by hand (the
snapshot gate through a parameter of the gate module, the enables through the tile's condition), each copy
failing all three of its runs: tile (5, 3) with 8813136's testbench, and the snapshot gate and tile (5, 0)
(both revisions) with the testbench before its reset-cycle check, which can only add failures. The
unchanged RTL of both revisions passed all three runs with 8813136's testbench (``make test-clocks``,
``make test-clocks-eco``). Those runs were built with Verilator. In the simulator (158818e, which makes it
the tests' default), the unchanged RTL passed again and the four copies failed all three runs each, with
the same messages; the snapshot gate's count was 593 where Verilator gave 591, and tile (5, 3) missed 37
of 38 reset cycles (the simulator starts in four states; where the two extra pulses and the one reset
pulse come from was not traced).

Every draw then ran on 8813136's testbench (``signoff run CONFIG --only design,bench,coverage,mutants``,
``--seed N`` where given, own ``--out``; the default draw and seed 2 from 19:09 at 3 threads each, seed 3
from 19:44 at 6), and every check passed:

.. list-table::
   :header-rows: 1

   * - Revision, draw
     - Caught, all
     - Caught, control
     - Survivors, all
     - Survivors, control
   * - first, default
     - 30 of 30
     - 19 of 20
     - 
     - 105 (sweep restart)
   * - second, default
     - 29 of 30
     - 19 of 20
     - 15 (tile gate held open)
     - 106 (sweep restart)
   * - first, seed 2
     - 28 of 30
     - 19 of 20
     - 8 (snapshot gate clock), 27 (rank-write term)
     - 105 (tile enable reset term)
   * - second, seed 2
     - 28 of 30
     - 19 of 20
     - 9 (snapshot gate clock), 27 (rank-write term)
     - 107 (tile enable reset term)
   * - first, seed 3
     - 29 of 30
     - 20 of 20
     - 28 (tile enable reset term)
     - 
   * - second, seed 3
     - 29 of 30
     - 20 of 20
     - 28 (tile enable reset term)
     - 

On d18c537's testbench the seed 2 draws caught 27 of 30 in both revisions (the sorter's key bit also
survived) and the seed 3 draws 28 of 30 (the changed flag of cell (4, 0) also survived). Every draw passes
the bars (26 of 30, 14 of 20). Each survivor left is caught by the tile clock test, proved redundant, or,
for the sweep restart, changes only a completion time that the interface bounds and does not fix. The
check itself proved these equivalent and drew others in their place: the default draw's tile (2, 3) enable
held at 1 in the first revision, where the gate only saves power, and the sorter's ``rank_send`` stuck at 1
as the condition of the rank register loads (control, both revisions); seed 2's ``cmd_write`` stuck at 0
in ``rtl/clu_regs.v`` line 319, the reset of the acknowledge synchronizer's second stage, ``~classify_q``
stuck at 1 in the noise tables' sweep select and the bridge's ``bus_req`` stuck at 0 (control); seed 3's
request-seen condition of ``cmd_write`` (control). Seed 2 also set aside an energy memory's ``test_en``
term under the check's rule for a RAM's pins (which case of the rule applied, the report does not say).

Whole runs on the changed testbench, 2026-12-20 22:02
-----------------------------------------------------

``make signoff SIGNOFF_LANES=2 SIGNOFF_THREADS=7`` on 97d24d3, beside the locked limits, with the layouts of
both revisions up to date (final DEFs 5934860749e5... and c7c4c4b7756b..., as released), took 85 minutes:

::

    SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    TARGETS PASS                                                   (both revisions)
    SCAN PASS: 8347 bits compared over 16 chains                   (first revision)
    SCAN PASS: 8492 bits compared over 16 chains                   (second revision)
    PASS  rtl  284 samples, no unknown control output              (reset simulation, both revisions)
    PASS  netlist  284 samples, no unknown control output
    Verdict: EQUIVALENT (exit 0)                                   (routed netlist, both revisions)
    3 passed, 0 failed                                             (tile clocks, both revisions)
    PASS rank load and windows apart                               (both revisions)
    PASS a rank load before every snapshot
    Hand-off views PASS

Every figure equals the record in ``runs/signoff.csv``: setup +86.3 and +85.1 ps, hold +8.4 ps at FF,
power 60.019 and 59.863 mW, static drop 2.24%, latency 167 cycles, mutants 100% and 96.7% with 95% in
control logic (default draw). The record was not renewed.
