=================================
1 GHz speed grade (release 1.2)
=================================

The speed grade is the low-power derivative with ``clk`` at 1.000 ns (specification, section 1 GHz speed
grade). Its port budgets keep their times, so an input path has 470 ps inside the block and an output path
530 ps. This record gives the derivative's paths at 1 GHz, the fixes and what each gained, and the layout
runs.

The derivative at 1 GHz
-----------------------

We timed the released derivative at 1.000 ns before changing anything, with ``scripts/path_classes.tcl``:
the routed database and SS parasitics of its release run (release 1.1, DEF a850a263ff02...) and its placed
DEF with estimated wires and ideal clocks, at SS with 5% OCV and 35 ps of setup uncertainty. The script
sorts every endpoint's worst path into a class by its start and end registers. Classes with no path under
200 ps of slack are left out of the tables (the all-clear reduction and enable, the tile, SRAM and
accumulator gate enables, SRAM reads and writes, the record outputs).

.. list-table:: Derivative timed at 1.000 ns, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Class
     - Placed
     - Routed
     - Routed TNS (ps)
   * - label recurrence (label or class to label or flag)
     - -72.2, 222
     - -100.4, 294
     - -15,545
   * - neighbour mode into the array
     - -44.5, 12
     - -85.2, 35
     - -1,799
   * - summer (accumulators, lane sums, products)
     - -92.8, 144
     - -116.0, 372
     - -19,900
   * - sorter insert
     - +88.5
     - +59.1
     - 0
   * - classifier compare
     - +141.4
     - over 200
     - 0
   * - cell stream inputs (530 ps)
     - over 200
     - +167.1
     - 0

The routed failures fall in three classes. In the summer, 297 of the 372 endpoints are the accumulators'
adds (``s4_pick`` to the accumulator registers), 54 the lane sums (``s3`` to ``s4``) and 12 the
products. Each worst path splits as below. Cell delay includes the wire's load, wire is the RC delay to each
input pin, and the clock columns are the launch and capture arrivals at the registers with their derates.

.. list-table:: Worst routed path of each failing class
   :header-rows: 1

   * - Class
     - Slack
     - Cells
     - Cell
     - Wire
     - Launch clock
     - Capture clock
     - Pessimism removed
     - Setup
   * - label recurrence
     - -100.4
     - 28 (2 SLVT)
     - 1,043.5
     - 4.1
     - 264.5
     - 224.3
     - 37.3
     - 14.6
   * - neighbour mode
     - -85.2
     -
     - 997.3
     - 8.8
     - 261.1
     - 225.3
     - 17.3
     - 25.2
   * - summer (``s4_pick`` to an accumulator)
     - -116.0
     -
     - 1,042.6
     - 9.4
     - 257.8
     - 223.9
     - 20.1
     - 14.8

Reading the paths:

- The label recurrence is logic. Its 28 cells stand inside one tile and its wires take 4 ps. The clock
  costs 3 ps net, since both registers hang under neighbouring tile gates and 37 ps of the 40 ps derate
  difference is common path. The minimum was built for 1.176 ns, mostly in LVT.
- The neighbour mode path is the recurrence behind one register in the stream input that drives the
  selects of all 64 boundary cells: its fan-out tree and the far start cost about 50 ps over a label path.
- The summer's adds were built for 1.176 ns as well. The accumulator registers behind their gates were
  clocked 34 ps before the ``s4`` registers (14 ps after pessimism removal). The lane sums chained up to
  four conditional adds, three of them on join bits that are always 0.

Fixes and what each gained
--------------------------

We fixed each class at its cause, in this order, and judged each step at placement (the same timing script
on the placed DEF, ideal clocks) and at global route (the router's own timer).

1. Synthesis and layout at 1.000 ns. The derivative's RTL synthesized with the 1 GHz constraints builds
   wider carry networks and a shorter minimum, and repair uses SLVT where a path needs it (run a0, at 4
   threads).
2. The RTL patch (``fast/speed_grade.patch``): each lane sum as one masked sum of the lanes above it, and
   four copies of the neighbour mode register, one per tile column (run a1). The copies are cycle-exact
   (restructuring notes, section Neighbour mode copies in the speed grade).
3. The SRAM gate leaves (run a3, below).

.. list-table:: Worst slack (ps) by class at placement, and the layout at global route
   :header-rows: 1

   * - Class or figure
     - Derivative
     - a0: synthesis at 1 GHz
     - a1: with the RTL patch
   * - label recurrence, placed
     - -72.2
     - +44.1
     - +81.6
   * - neighbour mode, placed
     - -44.5
     - +51.0
     - +91.6
   * - summer, placed
     - -92.8
     - +20.4
     - +90.7
   * - setup after global-route repair (router)
     -
     - +54.7
     - +42.7
   * - cells after global-route repair
     -
     - 56,778
     - 54,180
   * - SLVT share after global-route repair
     -
     - 7.5%
     - 4.2%

Synthesis at the new clock took every class from failing to passing at placement. The patch added 70 ps
to the summer and 41 ps to the neighbour mode, and it saved 2,600 cells and 3.3 points of SLVT that repair
had spent on a0 to close the same paths. The label recurrence also reads 37 ps better on a1, with no
change to its logic; the two netlists were placed apart (a0 at 4 threads), so that difference is the
placer's and not the patch's.

The clock tree
--------------

The derivative's skew over the ``clk`` sinks grew from 25 to 42 ps with its gates (targets checks of
release 1.1). We listed the arrival at every register, gate and SRAM clock pin by group
(``scripts/clock_arrivals.tcl``, late arrivals with derates, on each run's own parasitics):

.. list-table:: Clock arrivals at SS (ps): earliest, mean, latest
   :header-rows: 1

   * - Sinks
     - Derivative
     - a1
     - a3
   * - tile registers (2,496)
     - 254.2, 262.8, 269.8
     - 245.5, 258.7, 270.4
     - 246.3, 256.3, 264.9
   * - accumulator registers (1,344)
     - 243.8, 255.8, 269.2
     - 239.0, 250.3, 265.7
     - 238.7, 250.7, 262.3
   * - other registers
     - 253.3 to 289.6
     - 247.6 to 277.1
     - 248.3 to 284.2
   * - SRAM gates (10)
     - 231.0, 240.7, 251.4
     - 178.1, 228.9, 246.2
     - 229.2, 242.5, 255.3
   * - SRAM clock pins (10)
     - 265.0, 275.9, 287.4
     - 215.0, 264.7, 283.0
     - 261.1, 277.7, 291.3
   * - spread over all sinks
     - 45.8
     - 67.9
     - 52.6

The derivative's skew comes from both ends. The accumulator registers sit under their own gates and come
about 7 ps before the other registers, and the SRAM pins behind their gates come 15 to 30 ps after them,
the latest sinks of all being noise-table registers beside the pins. At 1 GHz the label paths do not pay for
it: both ends of a label path hang under neighbouring tile gates, and of the derivative's 40 ps between launch
and capture 37 ps is common path that pessimism removal gives back.

The first 1 GHz layout (a1) brought a new cause. Its energy memories took their clock at 215 and 216 ps,
30 ps before any register, because their gates hung on a buffer that feeds six tile gates, one gate stage
above the register leaves. The rule that picks an SRAM gate's leaf took any buffer whose first load is
sequential, and an ICG counts. The skew rose to 65 ps at SS (targets check). No path failed, but the 80 ps
bound was close and nothing in the tree asked for it. We made the rule exact for the speed grade: a leaf
drives flip-flops alone, the walk passes gate-feeding buffers by, and a leaf more than 80 um from the pin
stops the stage (design review, rows T1 to T7). In a3 every SRAM pin comes after the earliest register, and
the skew is 47 ps at SS and 40 ps at FF. The chosen leaves lie 4.8 to 60.8 um from the pins (clock tree
stage log). The tree is otherwise the derivative's, and no skew is used on purpose.

Layout runs
-----------

All three runs are the whole flow at 8 threads from the speed grade's netlist (a0 at 4 threads, to global
route only), timed at sign-off by ``signoff run --only slack,electrical,clocks`` (a1, a3) and checked by
``make check-targets``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (SS)
     - Hold (FF)
     - Cells
     - SLVT
     - Utilization
     - Skew SS/FF
     - Insertion SS/FF
   * - a1
     - RTL patch, synthesis and layout at 1.000 ns
     - +60.4
     - +8.6
     - 54,180
     - 4.2%
     - 51.80%
     - 65/41
     - 272/177
   * - a2
     - SRAM gates on leaves whose first load is a register
     - +66.1 (router)
     - +9.2 (router)
     - 54,117
     - 6.6%
     - 51.80%
     - 59/52
     - 292/196
   * - a3
     - SRAM gates on leaves that drive flip-flops alone, within 80 um
     - +68.5
     - +8.5
     - 53,818
     - 6.5%
     - 51.75%
     - 47/40
     - 280/185

a2 was the rule as first written. The review showed that a buffer whose first load is a register may still
feed gates (row T1), and a2's skew at FF grew to 52 ps, so a3 takes the rule that looks at every load. a3
is the speed grade's layout. At 1.000 ns its worst setup slack is +68.5 ps, so by its own paths it would
close at a period of 931.5 ps (1.07 GHz); the port budgets are fixed times, so that figure is only a margin.

Worst routed slack by class on a3 (SS, ``scripts/path_classes.tcl``): label recurrence +81.2 ps, summer
+68.5 ps, neighbour mode into the array +105.0 ps, sorter +152.6 ps, every other class, SRAM reads and
writes and the ports included, over +150 ps. Against the derivative at 1.000 ns, the recurrence gained
181.6 ps, the summer 184.5 ps and the neighbour mode 190.2 ps. The recurrence's worst path now holds 25
cells, 6 of them SLVT, and its data path fell from 1,047.6 to 870.6 ps (a1).

SLVT, leakage and hold
----------------------

The SLVT share rose from 2.0% (1,123 of 55,437 cells) on the derivative to 6.5% (3,520 of 53,818) on a3,
counted by ``make check-targets``, far under the 32% allowed. Repair chose them: synthesis kept its price on
SLVT leakage, and the synthesized netlist held 473 SLVT cells of 48,609. Hold at FF stayed at +8.5 ps against the
derivative's +8.9 ps, since hold repair pads to the same margin; the leakage figures are in the release run
below.
