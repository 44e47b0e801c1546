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
