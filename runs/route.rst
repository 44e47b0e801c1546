Routing runs
============

The routing stage takes the clock tree stage's database through global routing, repair on the global routes,
detailed routing on M2 to M7 and the antenna check. Figures after detailed routing are on extracted parasitics,
setup late at the slow corner and hold early at the fast corner.

Flat adjustment, 2026-12-19 23:28, from c4704b7
-----------------------------------------------

With the platform's reserve of 0.25 on every layer, global routing ended with 12 horizontal gcell edges one
track over the adjusted capacity, though each still had free tracks. The congestion report puts them at the
array's west and east sides and at the SRAM pin edges inside two channels:

::

    violation type: Horizontal congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (119.7000, 90.6300) - (120.2700, 91.2000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (120.8400, 21.6600) - (121.4100, 22.2300) on Layer -

The congestion map shows the array as the hottest region, darkest along its west and east tiles, where the
class and rank buses enter and the 960 snapshot label bits leave for the summer. The clock rule was not the
cause: without it 11 edges overflowed, and with double spacing 19. More rounds of rip-up left 12.

The upper layers carry those long buses and have few pins, while M2 and M3 carry the pin access. The
platform's 0.25 stayed on M2 and M3, and the reserve on M4 to M7 was lowered. At 0.15 the first netlist routed without
overflow, but the netlist of 2f9d10c (rec_data cleared on reset) left two edges over after the repair's
hold buffers, one at the array's west side and one at a channel pin edge. At 0.10 both global routes of that
netlist are clean, and detailed routing still closes to no violation within 15 passes.

SRAM input hold, 2026-12-20 00:04, from 2f9d10c
-----------------------------------------------

On the first netlist of 2f9d10c the routed design missed hold by 1.5 ps at a noise table's write data:

::

    u_noise_bank.g_table[3].u_sram.u_macro/wd_in[167] (fakeram7_64x256)  213.4  211.9   -1.5 (VIOLATED)

The write-data root register sees its clock 40 ps before the table does, and the 50 ps of SRAM hold leaves the
wire to the table to cover the rest. The placement estimate read that wire 80 ps slower than extraction, the
global-route estimate 10 to 20 ps slower, so repair on estimates stopped short. A hold margin of 20 ps for every
end inserted 5,591 buffers and still left the table input at +1.0 ps, so it was dropped. The hold repairs now
give the SRAM clock pins an uncertainty of 35 ps, in place of 10, for the repair alone. The SRAM inputs end
at +32 ps or more after routing, and the margin for all other ends stays at 10 ps.

Final stage, 2026-12-20 01:20, from 729a1c7
-------------------------------------------

Clock rule at double spacing (see the clock tree runs), reserves of 0.25 on M2 and M3 and 0.10 above. No
overflow in the first global route or in the one after repair. Detailed routing passed from 6,322 violations
after the first pass to none after the ninth, and the antenna check found nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - After repair
     - Routed, extracted
   * - WNS setup, slow (ps)
     - +57.4
     - +56.5
     - +66.0
   * - TNS setup (ps)
     - 0
     - 0
     - 0
   * - Worst hold, fast (ps)
     - +0.7
     - +10.1
     - +8.1
   * - Overflowing gcell edges
     - 0
     - 0
     - 
   * - Router violations
     - 
     - 
     - 0
   * - Cells (no taps, macros or fillers)
     - 54,337
     - 55,619
     - 55,619
   * - Insertion, slow (ps)
     - 194 to 263 rise
     - 194 to 263 rise
     - 182 to 242 rise, 189 to 252 fall
   * - Insertion, fast (ps)
     - 128 to 182 rise
     - 128 to 182 rise
     - 120 to 166 rise, 125 to 176 fall
   * - Hold buffers added
     - 
     - 1,279
     - 

The latest sinks are still SRAM clock pins. The routed skew over all sinks, macros included, is 59 to 63 ps at
the slow corner and 45 to 51 ps at the fast one, derates included. The worst hold path after routing is a scan
shift path in the summer (QN to SI, +8.1 ps). The worst setup path runs in the summer's accumulators.

Sign-off on the final DEF and GDS, with slack, electrical, clocks, placement and routing only:

::

    PASS  placement    4 of 4 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 604 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 605 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
    PASS  routing      5 of 5 items passed, 999 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 1036 s
    figures: die_area_um2=43283 core_area_um2=42381 cell_area_um2=7626 wire_length_um=5.3803e+05 period_ns=1.176 setup_slack_ns=0.076442 hold_slack_ns=0.007942

Its other figures: mean clock latency 206 ps (slow) and 137 ps (fast), clock skew 19 ps, clock slew 36 ps, port
skew 8 ps, 55,619 placed cells at 49.4% utilization, no router violation. Setup in shift has 952 ps of slack,
and hold in shift is the same +7.9 ps as in func. Sign-off's setup slack is 10 ps better than the flow's own,
its hold slack the same within 0.2 ps. The SRAM figures rest on their typical-only views and are estimates.

An earlier sign-off of the same layout named each SRAM's clock buffer and its output net alike, and the timer
then dropped parasitic nodes of those ten nets from the SPEF. The net now has a name of its own, and the
figures did not move.

What failed or is unchecked:

* Sign-off ran only the five groups above. DRC, LVS, antennas, the grid and IR drop were not run.
* The SRAM macros have no layout in the kit, so the GDS holds them as empty cells, which sign-off treats as black
  boxes.
* The global router's own measure of how much detailed routing can fill still puts 5% of the die above it,
  mostly the channels. Detailed routing closed regardless, but a larger netlist may not.
* The hold repairs added 2,426 buffers in all, more than the design review's 1,700 for scan shift. Their chains
  end at 802 scan inputs, 701 SRAM input pins and about 1,500 inputs of functional logic and registers.
* The congestion picture comes from the open tool's own global router on the global-route DEF, with the same
  layers and reserves. It is a map of demand, and the overflow figures above are the flow's.
