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
synchronizers, and the held address, write data, read data and error words. We listed each with its scheme.

The run then stood for 30 minutes in the C++ compile of the testbench for the bench and gatesim checks, and
the function run beside it had compiled its coverage build for 85 minutes. The generated C++ of the bench
module is one file of 54 to 72 MB, because every task with a delay is inlined at each call site and the APB,
counter and replay tasks call one another. We stopped both runs. The bench is being restructured so that each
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

Every run passed its bars (85% of all, 70% of control). The mutants check ran with the default draw in the release runs (``runs/release.rst``), and with seeds 2
and 3 on each revision in the working tree (``signoff run CONFIG --only bench,mutants --seed N``, 12:09 to
13:40, commit d18c537's testbench):

.. list-table::
   :header-rows: 1

   * - Revision, draw
     - Caught, all
     - Caught, control
     - Survivors
   * - first, default
     - 30 of 30
     - 19 of 20
     - 105
   * - second, default
     - 29 of 30
     - 19 of 20
     - 15, 106
   * - first, seed 2
     - 27 of 30
     - 19 of 20
     - 8, 27, 32, 105
   * - second, seed 2
     - 27 of 30
     - 19 of 20
     - 9, 27, 32, 107
   * - first, seed 3
     - 28 of 30
     - 20 of 20
     - 22, 28
   * - second, seed 3
     - 28 of 30
     - 20 of 20
     - 22, 28

The sorter lane and the table enable of the earlier survivors are now caught. What survives, with its
place and what it changes, by reading the RTL (none of these was proved):

* 105 and 106 (default, control), ``rtl/clu_noise_bank.v`` line 53, ``step_q < 3'd4`` stuck at 1: a read
  command whose sweep meets a classifier read of its table in step 4 or later starts again. The word read
  back is the same, and the interface bounds a table command's time (it waits while its table is read, and
  ends within 20 ``pclk`` cycles otherwise) rather than fixing it, so no port or register that the documents
  define changes. The exact completion check that the testbench was to gain needs a fixed time, which the
  interface does not give.
* 15 (second revision, default), ``rtl/clu_clock_gate.v`` line 9, the enable of tile (2, 3) held at 1: the
  tile's clock runs after convergence, and labels do not move then, so no output changes. The tile clock test
  and the array test catch it (``make test-clocks-eco``, ``make test-array-eco``).
* 8 and 9 (seed 2), ``rtl/clu_clock_gate.v`` line 9, the clock of tile (0, 0)'s snapshot gate inverted: the
  snapshot registers take the labels half a cycle off, and the labels hold from the end of the window to the
  next load, so they take the same values. The tile clock test counts the snapshot pulses; whether it
  catches this mutant was not run.
* 105 and 107 (seed 2), ``rtl/clu_label_array.v`` line 71 (90 in the second revision), ``~rst_n`` inverted
  in the enable of tile (5, 0): the tile's clock runs in every cycle outside reset, which changes no label
  in the first revision, as the gate only saves power there.
* 28 (seed 3), the same line, ``~rst_n`` stuck at 0 in the enable of tile (5, 3): that tile's registers get
  no clock during reset. Every register that the rank load and the class writes do not set before use is
  reset elsewhere, so no output changes, but this rests on reading, not on a test.
* 27 (seed 2), ``rtl/clu_label_cell.v`` line 77, ``~rank_write`` stuck at 1 in cell (1, 5): the cell also
  takes the window's minimum during the rank load. That can only bring a label forward, so final labels
  hold, but the converged bit and the iteration field can differ in a region whose last change runs through
  that cell. No region of the bench does so; this is a gap of the tests.
* 22 (seed 3), ``rtl/clu_label_cell.v`` line 97, the changed flag of cell (4, 0) stuck at 0: all-clear can
  come one iteration early when that cell changes last. Again a region that ends on that cell would catch it;
  this is a gap of the tests.
* 32 (seed 2), ``rtl/clu_seed_sorter.v`` line 135, bit 1 of the sorter's key memory stuck at 0: two seeds
  whose energies differ only in that bit tie and are ordered by cell index. The bench's regions have no such
  pair in the last places; this is a gap of the tests.
