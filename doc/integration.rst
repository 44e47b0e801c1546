========================
Oristano-CLU integration
========================

``clu`` goes into the chip as a hard block, once for each slice, in two revisions built from this
repository. Release 1.1 adds a low-power derivative of the second (section Low-power derivative),
release 1.2 that derivative's speed grade at 1 GHz (section 1 GHz speed grade), and release 1.3 a revision
of the speed grade made in metal alone (section Metal-only revision). The first revision is the
design frozen at RTL freeze. The second carries the late change of the second stepping (specification,
section Late change) and is the first one's routed layout with 121 cells added and 6 removed by script
(release 1.6), so the two have the same outline, pins, supply grid and clock tree. They differ in the
record's iteration field and the ID register.

Each revision is handed over in a folder of its own, ``build/clu/views`` and ``build/eco/views``, which
``make views`` fills: the abstract, Liberty timing models at SS and FF, the constraints, the netlist, the
parasitics and the GDS. Both revisions are signed off in release 1.0, whose runs rebuilt both layouts from
a fresh clone with DEFs of the recorded SHA-256 (``runs/release.rst``). Every figure below names the run
that made it, and the records of those runs are in ``runs/``. Pin and macro positions are those of the final DEFs.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die
     - 231.012 by 178.2 um (41,166 um²), origin at the south-west corner
   * - core
     - 228.852 by 176.04 um, 1.08 um inside the die on every side
   * - utilization
     - 51.68% in the first revision and 51.72% in the second (release 1.6 runs)
   * - macros
     - eight ``fakeram7_64x256`` in two rows along the north and south edges of the west 170 um, and two
       ``fakeram7_128x64`` east of them (see SRAM views and layout)

The outline has been fixed since RTL freeze (specification, section Floorplan), and sign-off holds the
second revision to the first one's outline, pins and pin order.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 8 28

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge
   * - north
     - ``clk``, ``rst_n``
     - 2
     - M5
     - ``clk`` at x = 225.036 um, ``rst_n`` at 223.020 um
   * - west
     - ``cell_valid``, ``cell_first``, ``cell_region[2:0]``, ``cell_data[63:0]``
     - 69
     - M4
     - y = 48.972 to 110.988 um
   * - east
     - ``rec_valid``, ``rec_last``, ``rec_data[127:0]``
     - 130
     - M4
     - y = 64.812 to 126.636 um
   * - south
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 116
     - M5
     - x = 193.836 to 228.972 um

Every signal pin is a shape of 0.084 by 0.024 um that reaches the die edge, 0.084 um deep. Neighbouring
pins are at least 0.096 um apart, one track. The pin placer chose the order along each edge from the cells
behind the pins, so it follows neither bit order nor port order. It is the same in both revisions.

West edge, south to north, bits of ``cell_data`` unless named::

    47 63 62 46 15 14 30 31 cell_region[2] cell_region[0] cell_region[1] cell_first cell_valid
    44 43 41 42 45 40 39 38 36 37 35 28 33 32 34 26 27 60 25 58 59 24 23 57 29 56 22 55 21 54 61
    20 19 17 52 53 51 16 18 49 48 50 12 11 10 9 7 8 5 6 13 4 3 1 2 0

East edge, south to north, bits of ``rec_data`` unless named::

    88 89 87 80 79 58 78 57 77 55 56 76 53 54 52 75 rec_last 86 51 85 74 84 83 82 81 73 72 113
    117 33 120 50 104 5 111 71 49 rec_valid 102 103 4 112 99 108 34 48 106 127 70 125 107 123 98
    105 100 3 69 101 35 47 68 46 36 67 45 66 37 44 65 43 109 2 0 38 126 114 110 121 116 115 124
    64 42 122 119 118 1 41 39 63 40 32 31 30 62 29 28 27 26 61 25 60 24 59 6 23 22 95 7 97 91 92
    94 93 96 90 8 15 17 9 21 14 16 20 18 19 10 13 11 12

South edge, west to east, the pins stand in the sorted order of their names, one track apart. The first 98
run from x = 193.836 to 203.148 um: ``paddr[10]``, ``paddr[11]``, ``paddr[2]`` to ``paddr[9]``, ``pclk``,
``penable``, ``prdata`` (bits 0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9), ``pready``, ``presetn``, ``psel``,
``pslverr``, ``pwdata`` (in the order of ``prdata``), ``pwrite``, ``scan_en`` and ``scan_out`` (bits 0, 10 to
15, 1 to 9). The last 18 run from x = 226.188 to 228.972 um: ``paddr[0]``, ``paddr[1]`` and ``scan_in`` (bits
0, 10 to 15, 1 to 9). ``paddr[1:0]`` are not read (interface document, section Ports).

The abstract is written from the routed layout with every occupied layer filled to the outline. It
obstructs M1 to M8 and the LVT and SLVT implant layers over the whole die, the signal and supply pins
included. The top can therefore route over the block only on M9 and the pad layer, and must reach each
signal pin from outside the outline on the pin's own layer. Inside the block M8 carries only the supply
straps, and signals stay on M1 to M7.


Power
=====

The block has one supply, ``VDD`` and ``VSS``, and no power domains. Its grid is built on the layers below.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Layer
     - Use
     - Width and pitch of a pair
   * - M1, M2
     - rails along the cell rows
     - 0.018 um, 0.54 um
   * - M4
     - the SRAMs' own supply bars, joined by vias to the M5 straps above them
     - the macros' own
   * - M5
     - straps over the whole core, the macros included
     - 0.12 um, 5.4 um
   * - M6
     - straps
     - 0.288 um, 5.4 um
   * - M7
     - straps
     - 0.544 um, 21.6 um
   * - M8
     - straps, the block's supply pins
     - 1.6 um, 21.6 um

The supply pins are eight ``VDD`` and eight ``VSS`` straps on M8, each 1.6 um wide and running west to east
across the core, from x = 1.08 to 229.932 um. The ``VDD`` straps are centred at y = 7.68 + 21.6 k um and
the ``VSS`` straps at y = 5.08 + 21.6 k um, for k = 0 to 7. The top connects its grid on M9 to every strap
with vias along the strap's length. The block's drop was measured with the M8 straps as the sources, so a
strap fed only at its ends, or not at all, does not give the measured figures.

The specification limits the static drop to 3% of the supply on each rail (21 mV at 0.7 V), with every
SRAM modeled at 2.5 mW when active (section Power grid). Sign-off measured the block's own drop at TT, at
the power of the workload's region traffic:

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Revision
     - Drop in the block
     - Power
     - Run
   * - first
     - 13.7 mV (1.95%) on VDD, 15.7 mV (2.24%) on VSS, worst at ``u_energy_store.g_memory[0]``
     - 59.94 mW
     - release 1.6 run
   * - second
     - 1.95% on VDD, 2.24% on VSS, at the same place
     - 59.79 mW
     - release 1.6 run

The drop in the chip's grid, from its supply to the block's M8 straps, adds to the block's own. The chip's
grid may therefore take at most 0.76% of the supply (5.3 mV) on VSS and 1.05% (7.3 mV) on VDD, at every
point of every strap, while the block draws about 86 mA (59.9 mW at 0.7 V).


Clock
=====

The core clock comes from the chip's clock spine to ``clk`` at the north-east corner, because the slices
stack in a column fed from one side. Inside, a trunk runs from the corner to the centre of the label array,
and one tree below it is balanced over every sink, the ten SRAM clock pins included (specification, section
Clocking). The second revision keeps that tree and hangs its 15 new registers on existing leaves.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Specification
     - First revision
     - Second revision
   * - insertion at SS, latest sink (ps)
     - at most 350
     - 229
     - 229
   * - insertion at FF, latest sink (ps)
     - at most 350
     - 150
     - 150
   * - skew over the ``clk`` sinks at SS and FF (ps)
     - at most 80
     - 22 and 19 over 7,238 sinks
     - 22 and 19 over 7,253 sinks
   * - mean latency at SS, sign-off (ps)
     -
     - 204.5
     - 204.6
   * - port registers against the mean arrival at SS (ps)
     -
     - within 5.7
     - within 8.0

The insertion and skew rows are the targets checks of release 1.6, which take the latest arrival of the
rising edge at each sink with the constraints' derates. The sign-off rows are from release 1.6's whole
runs, and the mean latency at FF is 133 ps in both revisions. All of these hold with ``clk`` driven as the
constraints drive every input, by a ``BUFx4_ASAP7_75t_R``, and a slower edge at the pin adds to them.

The port budgets count from the mean clock arrival at the block's registers (interface document, section
Port timing). The top must therefore deliver the edge to ``clk`` early enough that the block's registers
see it together with the router's launching registers and the merger's capturing ones. Any difference comes
out of those budgets. A block clock later than the router's shortens the hold margin of the cell stream,
and one later than the merger's shortens the setup budget of the record stream. An earlier block clock
does the reverse. The router and the merger were matched to the specification's 350 ps cap.

``pclk`` enters on the south edge at x = 194.796 um and has a tree of its own. It is asynchronous to
``clk`` in both modes, so the top does not balance the two. Its insertion is 113 ps at SS and 72 ps at FF,
with 7 ps of skew at SS and 7 ps at FF over its 88 sinks, in both revisions (targets checks of release 1.6). The APB budgets count from
the mean ``pclk`` arrival at the bridge's registers, in the same way.


Resets and start-up
===================

Each clock domain has its own active-low reset, ``rst_n`` for the core and ``presetn`` for the APB bridge.
Each pin enters only a two-flop synchronizer, and every flop of the block has a synchronous reset or none.
A reset therefore acts only at edges of its own clock, and its clock must run while it is low. The domain
takes its reset values at the second edge after the first low sample and runs from the third edge after
the last one (interface document, section Resets). What a reset of one domain alone does is in the
specification, section Resets.

At start-up the top applies, in order:

1. the supplies, with ``scan_en`` at 0 and both resets low
2. ``clk`` and ``pclk``, running while the resets stay low for at least two rising edges of their own clock
3. the release of both resets, in either order, since the domains are independent
4. the first APB access, no sooner than the third ``pclk`` edge after the last low sample of ``presetn``
   and at least 100 ns after the last ``clk`` edge that sampled ``rst_n`` low, since an access that starts
   sooner after the core reset may end with ``pslverr``
5. over APB, the noise tables of the regions in use, ``NEIGHBOR_MODE``, and last ``CTRL.ENABLE``
6. regions from the router

The noise tables are never reset, so their contents are undefined after power-up, and a core reset alone
keeps them. ``CTRL.ENABLE`` and ``NEIGHBOR_MODE`` return to 0 at every core reset, and first beats that
arrive while ``CTRL.ENABLE`` is 0 are counted as dropped regions. Until a domain has taken its reset values,
its outputs (``rec_valid``, ``pready``, ``pslverr``) are unknown and must be ignored. Holding the router,
the merger and the APB master in reset at least as long covers this.

``pclk`` runs at 100 MHz. The register map, with the table window and the table command, is in the
Oristano-CLU interface document, section APB registers.


Scan
====

Scan is full, with 16 chains. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes
clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Chains
     - Clock
     - Flops, first revision
     - Flops, second revision
   * - 0 to 14
     - ``clk``
     - 482 each, but 480 in chain 14
     - 482 each, but 487 in chain 5, 492 in chain 10 and 480 in chain 14
   * - 15
     - ``pclk``
     - 88
     - 88

The lengths are the chains of the release 1.6 layouts, as the shift simulation traced them. The second
revision's longer chains hold the 15 new registers that the late change's script places (``runs/eco.rst``).
Both clocks shift at 100 MHz, with ``scan_en`` held at 1 for the whole shift. A load of the longest chain
takes 482 cycles in the first revision and 492 in the second (4.92 us). In shift every clock gate is open,
and the SRAMs' chip and write enables are forced off, so the noise tables keep their contents. In
functional operation ``scan_en`` must be held at 0. The constraints tie it there, so nothing in that mode
is timed with it toggling. The budgets of the scan ports in either mode are in the interface document,
section Port timing.

Each link runs from a flop's inverted output to the next flop's scan input, so the data are inverted at
every flop. Pattern generation must take each chain's order and polarity from the hand-off netlist. No
test patterns are delivered. The shift simulation through every chain of the routed netlist passed for both
revisions (``SCAN PASS: 8364 bits compared over 16 chains`` and ``8669 bits``, release 1.6 runs).


Revisions
=========

Software tells the revisions apart by the ID register at 0x000. Bits 15 to 8 hold the revision.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First revision
     - Second revision
   * - ID register
     - 0x434C_0106
     - 0x434C_0206
   * - ``rec_data[4:0]``, iteration field
     - tied to 0
     - registered, the converging iteration (1 to 20) or 0
   * - record pins with timing arcs in the models
     - 102
     - 107
   * - iteration field, clock to output at SS and FF
     -
     - 334.2 ps and 202.9 ps (views of release 1.6)
   * - placed cells
     - 54,171
     - 54,286
   * - setup at SS and hold at FF, worst slack
     - +67.9 ps and +8.8 ps
     - +67.9 ps and +8.8 ps

The iteration field's figure is from the views of release 1.6 (the latest of the five rising and falling
clock-to-output arcs, at the views check's reference slew and load), and the others from the release 1.6
runs. Everything else at the ports is the same: the 317 ports, their pins, layers, positions and order,
the outline, the supply pins and the port budgets. The merger must accept an iteration field of 0 from the
first revision. Bits 127 to 105 of a record are 0 in both.


Low-power derivative
====================

Release 1.1 adds a third layout, the low-power derivative, handed over in ``build/lp/views``. It is the
second revision with a clock gate before each SRAM and before each of the summer's 16 accumulators
(specification, section Low-power derivative), laid out anew from its own netlist. At the chip top it
changes nothing:

* the die, the core, the 317 signal pins with their layers, shapes and positions, the ten macros' places
  and orientations and the supply wiring are those of the second revision's final DEF. ``make check-slot``
  compares them shape by shape (``SLOT PASS``), and sign-off's frozen check holds ports, pins, pin order and
  outline to the same DEF.
* its function at the ports and registers is the second revision's, cycle for cycle, so its ID register
  reads 0x434C_0206 as the second revision's does. Software cannot tell the two apart, and need not.
* the port budgets, resets, start-up, scan protocol and supplies are as above.

What differs inside is the clock tree, the scan chains and the figures below, so a top takes the
derivative's own views and netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second revision
     - Derivative
   * - insertion at SS and FF, latest sink (ps)
     - 229 and 150
     - 263 and 170
   * - skew over the ``clk`` sinks at SS and FF (ps)
     - 22 and 19
     - 33 and 26
   * - ``pclk`` insertion at SS and FF, skew at SS and FF (ps)
     - 113 and 72, 7 and 7
     - 106 and 67, 5 and 5
   * - placed cells, utilization
     - 54,286, 51.72%
     - 53,384, 51.59% (within the bound of 52.1% that it is held to)
   * - scan chains
     - 88 to 492 flops
     - 88 to 483 flops
   * - setup at SS and hold at FF, worst slack (ps)
     - +67.9 and +8.8
     - +74.8 and +8.0
   * - power on the workload's region traffic (TT)
     - 59.79 mW
     - 38.40 mW
   * - static drop in the block, VDD and VSS
     - 1.95% and 2.24%
     - 1.47% and 1.68%

The clock figures are the targets checks of release 1.6, the others its sign-off runs. The later clock
leaves the port budgets as they are, since they count from the mean arrival at the block's registers, but
the top must balance its clock to that arrival, as for the other revisions. The chip's grid may take the
difference between the block's own drop and 3% of the supply, which is larger for the derivative.

The power saving rests on the SRAM view's clock-pin energy, which the view charges on every edge at the
pin whether or not the macro is enabled. A real macro that is not enabled would draw less on an edge, so
the saving is an estimate on that view.

1 GHz speed grade
=================

Release 1.2 adds a fourth layout, the derivative's speed grade at 1 GHz, handed over in ``build/fast/views``,
with its own netlist, since its RTL differs from the derivative's in two cycle-exact places and its tree and
chains are its own. Release 1.3 lays it out again with a pool of 554 spare cells in its base (specification,
section Spare cells), which serve no function until a metal change connects them.
It runs ``clk`` at 1.000 ns in functional mode (specification, section 1 GHz speed grade). At the chip top:

* The clock. ``clk`` must come at 1.000 ns with no more than the 35 ps of setup and 10 ps of hold
  uncertainty that the block was closed with, at SS and FF with 5% OCV. The top balances its clock to the
  block's mean register arrival, as for the other layouts (figures below). Scan shift and ``pclk`` keep
  10 ns.
* The port budgets keep their times, not their shares of the period: the router's side of a cell stream
  path keeps 530 ps and the merger's side of a record path 470 ps, counted from the mean clock arrival at
  the block's registers, as at 850 MHz. APB keeps 4.5 ns each way. The block's own share of a stream path
  shrinks instead, to 470 ps in and 530 ps out, and the block meets it.
* What does not change: the die, the 317 pins with their layers, shapes, positions and order, the macros'
  places and the supply straps are the derivative's (``make check-slot-fast`` compares them with the
  derivative's final DEF), and so are the function, cycle for cycle, the ID register, the latency of 167
  cycles, the region interval of 96 cycles, the resets, the scan protocol and the supplies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Speed grade
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - mean clock arrival at the registers at SS, which the port budgets count from
     - 229 ps
     - 246 ps
   * - insertion at SS and FF, latest sink (ps)
     - 263 and 170
     - 276 and 180
   * - skew over the ``clk`` sinks at SS and FF (ps)
     - 33 and 26
     - 32 and 29
   * - ``pclk`` insertion at SS and FF, skew at SS and FF (ps)
     - 106 and 67, 5 and 5
     - 108 and 69, 5 and 4
   * - placed cells, utilization
     - 53,384, 51.59%
     - 54,271 and 554 spares, 51.88%
   * - scan chains
     - 88 to 483 flops
     - 89 to 484 flops
   * - setup at SS and hold at FF, worst slack (ps)
     - +74.8 and +8.0
     - +55.8 and +8.5
   * - power on the workload's region traffic (TT)
     - 38.40 mW
     - 40.39 mW at 1 GHz
   * - static drop in the block, VDD and VSS
     - 1.47% and 1.68%
     - 1.55% and 1.77%

Both columns are the targets checks and whole sign-off runs of release 1.6 (``runs/release.rst``). The chip's grid may take the difference between the block's own drop and 3% of
the supply, 1.23% (8.6 mV) on VSS for the speed grade. Its views are written at 1.000 ns; a top that runs
the part slower can take them as they are, since every path then has more room.

Metal-only revision
===================

Release 1.3 adds a fifth layout, ``clu_metal``, for a stepping that keeps the speed grade's base masks. It is
the speed grade with one new control bit, made in M1 to M3 from the pool's spare cells (specification,
section Metal-only revision), and is handed over in ``build/metal/views``, which ``make views`` fills. At the
chip top:

* The ID register reads 0x434C_0306, and ``CTRL`` bit 1 is DROP_UNCONVERGED, read-write. Every core reset
  clears it, and an APB reset alone leaves it as it is. Software that never sets it sees the speed grade but
  for the ID.
* A region accepted with the bit set that does not converge sends no record. ``rec_valid`` and
  ``rec_last`` stay low and ``rec_data`` stays zero through its record cycles, as for a region with no
  cluster, so the merger needs no change. ``STATUS.NOCONV`` and ``CNT_NOCONV`` count the region as before.
  Where a write to the bit meets a first beat or a reset, the interface document gives the outcome
  (sections Record stream and Requests that meet).
* What does not change: the die, the 317 pins with their layers, shapes, positions and order, the macros'
  places and the supply wiring (``make check-slot-metal`` compares them with the speed grade's final DEF,
  SLOT PASS), the clock tree and the scan chains, the port budgets, the latency, the region interval, the
  resets and the scan protocol.
* The three flops that the change uses keep their spare names in the netlist (``spare_regs0_sdfh_0`` holds
  ``u_regs.ctrl_drop``, ``spare_sequencer0_sdfh_1`` ``u_stream_in.region_drop`` and
  ``spare_sequencer0_sdfh_0`` ``u_sequencer.back_drop``). Pattern generation takes the chains from the
  hand-off netlist, as for the other layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Speed grade
     - Metal-only revision
   * - ID register
     - 0x434C_0206
     - 0x434C_0306
   * - insertion and skew at SS and FF (ps)
     - 276 and 180, 32 and 29
     - 276 and 180, 32 and 29
   * - placed cells, utilization
     - 54,271 and 554 spares, 51.88%
     - the same cells, 51.88%
   * - scan chains
     - 89 to 484 flops
     - 89 to 484 flops
   * - setup at SS and hold at FF, worst slack (ps)
     - +55.8 and +8.5
     - +55.8 and +8.5
   * - power on the workload's region traffic (TT), static drop
     - 40.39 mW, 1.55% and 1.77%
     - 40.39 mW, 1.55% and 1.77%

The figures are the targets checks and whole sign-off runs of release 1.6 (``runs/release.rst``). The
metal revision's views in ``build/metal/views`` passed the views check with the other four layouts.

Using the pool for a later change
---------------------------------

The pool stands in 16 groups named after the unit that they serve: six over the label array, two beside the
summer and one beside the record registers on the east side, two by the sorter, two by the stream input on
the west side, one for the core registers and one for the APB bridge in the south, and one beside the
sequencer. The run record of the speed grade (section Spare pool) gives each group's place. Each group
holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``AO22x1``,
``OAI21x1``, ``AOI21x1`` and ``XOR2x1``, a ``BUFx2``, a ``BUFx4``, two ``HB1xp67`` delay cells and one or
two ``SDFHx1`` scan flops on existing clock leaves and chains. Every spare input is held low by a tie cell of
its own.

The change is a script on the routed database (``flow/metal.tcl``). It finds every spare by query: a cell
named ``spare_GROUP_KIND_N`` is free while its output is open, and a flop while its data input is still on
its tie. Each gate takes the free spare of its kind nearest to the centre of its pins, and each new register
the free core-clock flop nearest to the register whose logic it joins. The APB group's ``pclk`` flop is
skipped by that search and must be named by the change that needs it.

The metal-only revision used 25 gates and 3 flops. What is left:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Groups
     - Logic gates left (of 12)
     - Flops left
     - Used by the metal revision
   * - apb0
     - 5
     - 2 (one on ``pclk``)
     - 7 gates
   * - array0
     - 6
     - 1
     - 6 gates
   * - array3
     - 8
     - 1
     - 4 gates
   * - regs0
     - 9
     - 0
     - 3 gates and the flop
   * - sequencer0
     - 10
     - 0
     - 2 gates and both flops
   * - summer0
     - 10
     - 2
     - 2 gates
   * - stream1
     - 11
     - 1
     - 1 gate
   * - the other nine groups
     - 12 each
     - 1 each, 2 in summer1 and record0
     - none

That leaves 167 logic gates, all 64 buffers and delay cells and 18 flops. A later change must keep to these
limits:

* Only M1 via pads, V1, M2, V2 and M3 may change. M4 to M9 and V3 to V8 hold the clock tree above its
  leaves and the supply straps, and sign-off's frozen check holds them, with the cells and their places.
* No cell may be added, removed, resized or moved, so a net that is too long for its slew needs a pool
  buffer, and a new register's hold a pool delay cell.
* The registers and sequencer groups have no flop left. A new register there takes the nearest free flop
  of another group, such as stream1's, about 18 um from the registers group's flop, or array3's, about 18 um
  from the sequencer group's.
* A change on the APB side has five logic gates left in its own group, and the next ones come from array0,
  about 10 um to the north-east.

SRAM views and layout
=====================

The ten SRAMs are the kit's ``fakeram7`` macros, which have one timing view, at typical conditions, and no
layout.

.. list-table::
   :header-rows: 1
   :widths: 48 20 20 12

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
   * - ``u_noise_bank.g_table[0].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 1.08, 130.32
     - MY
   * - ``u_noise_bank.g_table[1].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 50.33, 130.32
     - R0
   * - ``u_noise_bank.g_table[2].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 88.58, 130.32
     - MY
   * - ``u_noise_bank.g_table[3].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 137.83, 130.32
     - R0
   * - ``u_noise_bank.g_table[4].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 1.08, 1.08
     - R180
   * - ``u_noise_bank.g_table[5].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 50.33, 1.08
     - MX
   * - ``u_noise_bank.g_table[6].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 88.58, 1.08
     - R180
   * - ``u_noise_bank.g_table[7].u_sram.u_macro``
     - ``fakeram7_64x256``
     - 137.83, 1.08
     - MX
   * - ``u_energy_store.g_memory[0].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 175.08, 155.52
     - MY
   * - ``u_energy_store.g_memory[1].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 175.08, 1.08
     - R180

The typical view serves both corners, with twice the constraints' derate on the macros (10% in place of
5%). The following are therefore estimates:

* setup and hold on every path into and out of the macros, in particular the read data of the tables into
  the classifier, the energy memories into the summer, and the hold of about 50 ps at the macros' inputs at
  FF, which the hold repair met with 35 ps of clock uncertainty at the SRAM clock pins in place of 10
* the clock arrival at the SRAM clock pins, which are among the latest sinks, since the typical view
  gives their load
* the power, of which 49.2 mW of 59.9 mW is in the SRAMs (release 1.6 run of the first revision), and the
  static drop, whose worst point is at an energy memory

With no layout, the GDS holds the two masters as empty cells, placed as in the table. DRC and LVS took the
macros as their LEF pins, so neither checked the inside of a macro or its spacing to the wiring around it.
The top must merge the layout of each master into the empty cell of the same name, then run DRC and LVS over
the block with them, and time the macro paths and compute the drop again with views characterized at SS
and FF. The block's GDS holds the kit's standard cells, the taps and the filler cells, and no metal fill.


Timing models
=============

Each revision's views folder holds 15 files, which ``make views`` writes from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``clu.lef``
     - the abstract (see Outline and pins)
   * - ``clu_MODE_CORNER.lib``
     - Liberty models of the block in ``func`` and ``scan_shift`` at SS and FF, one cell ``clu`` each
   * - ``clu_MODE_CORNER.sdc``
     - hand-off constraints of the mode at that corner, naming only ports and clocks
   * - ``clu_MODE_inner.sdc``
     - the mode's exceptions inside the block, for a top that times the netlist flat
   * - ``clu.v``
     - the routed netlist, without fillers and taps
   * - ``clu_slow.spef``, ``clu_fast.spef``
     - the extracted parasitics, which differ only in name, because the kit's extraction rules have a
       single model
   * - ``clu.gds``
     - the layout, with the SRAMs as empty cells

Every mode and corner is written in a session of its own, with only that corner's libraries and parasitics
and that mode's constraints loaded. A fast model written with both corners loaded kept the slow minimum
period, which would hide hold misses at the top. The two modes give the same arcs, within 0.15 ps, because
the scan flops' checks do not depend on ``scan_en``. They differ in their constraints: the clock periods,
the value of ``scan_en`` and the scan port budgets.

The top must apply the following with the models:

* Resets. The reset pins carry no arc. The block bounds ``rst_n`` and ``presetn`` to 1,176 ps from the pin
  to the first stage of their synchronizers, with hold waived, and the hand-off constraints hold that bound
  as a port delay. At the instance pin the top has 1,096.1 ps at SS and 1,134.4 ps at FF for ``rst_n``, and
  1,112.1 and 1,143.7 ps for ``presetn``, with no hold check, in the first and second revisions' views of
  release 1.6.
* Crossings. The four bounds between ``clk`` and ``pclk`` lie inside the block, and no model arc crosses
  between the clocks, so a top that uses the models needs nothing for them. A top that times the netlist
  flat sources ``clu_MODE_inner.sdc`` under ``current_instance`` of the block, with its clocks named
  ``clk`` and ``pclk``.
* Derates. The models' setup, hold and minimum-period checks carry the block's 5% derates, and their delay
  arcs (clock to output, insertion) carry none. The top derates the delay arcs with its own OCV
  (``-cell_delay``) and must not derate the checks again (``set_timing_derate -cell_check`` of 1.0 on the
  instance, where it derates checks elsewhere).
* Port budgets. The hand-off constraints count the budgets from a virtual twin of each clock
  (``clk_at_registers``, ``pclk_at_registers``), whose early and late latency is the clock's arrival at the
  block's registers at that corner (194.4 to 226.0 ps at SS and 123.9 to 143.3 ps at FF for ``clk`` in the
  first revision of release 1.6; the constraints of each release's views carry their own). They hold at a
  top with any netlist, since they name no inner pin. Timed with them, no port has more slack than in
  sign-off, and ports come out up to 24.1 ps lower in the first revision, 24.0 ps in the second, 24.1 ps
  in the derivative and 35.0 ps in the speed grade and the metal revision (``make check-views`` on release
  1.6's layouts), because a virtual clock shares no clock path with the launching registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (views of release 1.6, ``make check-views``, first revision, functional mode)
     - SS
     - FF
   * - record clock to output, worst (``rec_data[90]``)
     - 391.9 ps (second revision 391.9 ps)
     - 231.8 ps (231.8 ps)
   * - cell data setup plus clock insertion, worst (``cell_data[47]``)
     - 204.4 ps (204.4 ps)
     - 116.5 ps (116.5 ps)
   * - clock insertion of ``clk``
     - 218.7 ps (218.7 ps)
     - 155.6 ps (155.6 ps)
   * - minimum period of ``clk``
     - 1,116.1 ps (1,116.1 ps)
     - 628.4 ps (628.4 ps)

``make check-views`` compares the pins of the models, the abstract and the netlist, the fast corner against
the slow one, the modes, the derates, the exceptions and the hand-off constraints. The record of the views
runs gives its items and the bad inputs on which each was seen to fail. The abstract blocks M1 to M8 over
the whole block, so the top routes over it only on M9 and above.
