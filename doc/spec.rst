==========================
Oristano-CLU specification
==========================

Oristano-CLU is the topological cell clusterer of one slice of the trigger processor. It takes the
calorimeter cells of one region at a time from the router, marks seed and growth cells against a noise
table, grows labelled clusters over a fixed window of 20 iterations and sends up to 16 cluster records
per region to the merger. It is one flat block, ``clu``, on ASAP7 at 850 MHz, with about 50,000 placed
cells and ten SRAM macros. Each slice serves eight fixed regions in turn, and the block accepts a new
region every 96 cycles. A low-power derivative and its 1 GHz speed grade share the block's slot (sections
Low-power derivative and 1 GHz speed grade).

This document is the specification. The ports, registers and their timing are in the Oristano-CLU
interface document, and the faults found in the plan with their tests are in the design review table.

.. contents::
   :local:
   :depth: 1


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``ETA_ROWS`` (R)
     - 8
     - eta rows per region, a parameter of ``clu``; 6, 7 and 8 are supported
   * - ``PHI_BINS``
     - 32
     - phi bins per row, fixed
   * - ``BOUNDARY_ROW``
     - R / 2, rounded down
     - the row just above the granularity change
   * - cells per region
     - 32 R
     - 256 at R = 8
   * - beats per region (B)
     - 8 R
     - 64 at R = 8

``ETA_ROWS`` is the one parameter that moves the size. It was planned at 8 and chosen in 6 to 8 after
trial synthesis, as the value whose routed block comes nearest 50,000 placed cells. The trial placement of
2026-12-19 (run record "Trial placement and the choice of ETA_ROWS") gave 60,559 placed cells at 8 rows and
53,031 at 6, about 3,760 a row, and with the projected growth to routing 6 rows comes nearest. **The block is
built with R = 6** (B = 48, 192 cells a region). Figures below that depend on R are given as a formula, with
their value at R = 8 as planned, and the value at R = 6 where it binds a test.


Region and data format
======================

A region is R eta rows by 32 phi bins. Phi wraps around (bin 31 is next to bin 0), eta does not. A cell is
numbered ``c = 32*eta + phi``.

A region arrives as B beats on consecutive cycles. Beat ``b`` carries cells ``4b`` to ``4b+3``, which are
the cells of row ``b / 8`` at phi ``4*(b mod 8)`` to ``4*(b mod 8) + 3``. Lane ``k`` of ``cell_data`` is
bits ``16k+15 : 16k`` and holds cell ``4b+k``:

* bits ``16k+15 : 16k+14``, the gain (0 to 3)
* bits ``16k+13 : 16k``, the energy E, 14-bit two's complement

Each cell has a 2-bit class and a 5-bit label. Labels 0 to 15 are seed ranks, and label 31 means that the
cell belongs to no cluster.


Classification
==============

Sigma is the 16-bit unsigned table entry for the cell's gain. The classifier compares at full width, so no
comparison can overflow.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Class
     - Code
     - Condition
   * - seed
     - 2
     - E > 0 and E > 4 sigma
   * - grow
     - 1
     - \|E\| > 2 sigma, and not a seed
   * - other
     - 0
     - all other cells

Both comparisons are strict. Code 3 is never written.


Noise tables
============

There are eight noise tables, each a 64-word by 256-bit SRAM (``fakeram7_64x256``). Table ``t`` serves the
regions whose ``cell_region`` is ``t``. Word ``w`` holds the sigmas of the four cells of beat ``w``, for
all four gains. The sigma of lane ``k`` at gain ``g`` is word bits ``64k + 16g + 15 : 64k + 16g``. Words B
to 63 exist below 8 rows but are never read by the classifier.

The tables are loaded over APB through the staging word and the table command (interface document,
section APB registers). They are not reset. Their contents survive a reset of either clock domain and a
scan shift.


Seed sorter
===========

The sorter keeps the 16 seeds of highest energy. Seeds of equal energy are ordered by cell index, the lower
index first. The seed in place ``i`` of that order gets label ``i``, so label 0 is the most energetic seed.
A region with fewer than 16 seeds uses labels 0 to n-1. Seeds beyond the sixteenth keep class seed and
label 31, so they carry labels in the window but start no cluster.


Label array
===========

The array holds the class, label and changed flag of every cell, and a snapshot copy of each label. A
class write sets the four cells of one beat to their class, label 31 and flag 0.

Neighbours
----------

The neighbours of cell (eta ``e``, phi ``p``) are the eight cells around it, with phi taken modulo 32:

* in row ``e``, phi ``p-1`` and ``p+1``
* in row ``e+1``, phi ``p-1``, ``p`` and ``p+1``, when ``e < R-1``
* in row ``e-1``, phi ``p-1``, ``p`` and ``p+1``, when ``e > 0``

Row 0 has no neighbours below it and row R-1 none above it. The granularity change lies between rows
``BOUNDARY_ROW-1`` and ``BOUNDARY_ROW``, and each of these two rows has a setting bit in ``NEIGHBOR_MODE``:

* bit 0 set: a cell of row ``BOUNDARY_ROW-1`` takes its three neighbours in row ``BOUNDARY_ROW`` at phi
  ``p-2``, ``p`` and ``p+2``
* bit 1 set: a cell of row ``BOUNDARY_ROW`` takes its three neighbours in row ``BOUNDARY_ROW-1`` at phi
  ``p-2``, ``p`` and ``p+2``

Neighbours in the cell's own row and in its other adjacent row do not change. The two bits are
independent, so the relation need not be symmetric. With only bit 0 set, cell (``BOUNDARY_ROW-1``, 4)
looks at (``BOUNDARY_ROW``, 6), while that cell looks at phi 5, 6 and 7 of the row below.

A neighbour counts when its class is seed or grow. Cells of class other never count.

Rank load
---------

The rank load writes the sorter's labels into the array, four ranks a cycle over four cycles (ranks 0 to 3
first). Each valid lane writes its label into the label of the cell that holds that seed. Every cycle of
the rank load also sets every changed flag to 1, whatever it writes.

Window
------

The window is 20 cycles, one iteration a cycle. In each iteration every cell, of any class, takes the
smallest of its own label and the labels of its counting neighbours. Touching clusters merge into the
smaller label, and cells of class other join the cluster next to them as boundary cells without passing
the label on. The changed flag of a cell is set when its label changed in that iteration and cleared
otherwise.

Restructuring the minimum for timing is allowed only if it is cycle-exact, so that every label, class and
flag of the array equals the reference model's after every cycle. The array test (``tests/array``) checks
this, and each restructuring has its own note that says why it is cycle-exact.

All-clear and converged bit
---------------------------

All-clear is the registered NOR of every changed flag, one cycle after the flags. Because the rank load
sets every flag, all-clear is 0 from the rank load until an iteration of this window changes nothing. It
can never be left over from the last region or from a rank load that changed no label.

The converged bit of a region is all-clear after the flags of the 20th iteration have been reduced. It is 1
when some iteration of the window changed nothing, since the labels cannot move after that. A region whose
converged bit is 0 increments ``CNT_NOCONV`` and sets ``STATUS.NOCONV``.

The 20th iteration runs in cycle B + 31, its flags are reduced into the all-clear register at the end of
cycle B + 32, and the summer copies the converged bit from that register at the snapshot, at the end of
cycle B + 33. A region whose first iteration without a change is the 20th is therefore converged. The flags
hold until the next rank load, so the all-clear is still qualified by this window in the snapshot cycle.

Window length
-------------

In a region, any cell is at most ``max(R-1, 16) = 16`` steps from any other along neighbours, so 20
iterations cover a compact cluster anywhere in the region with four iterations to spare for paths that
bend around cells of class other. A longer window is limited by the region interval. The snapshot comes in
cycle ``B + 13 + W`` for a window of W iterations, and it must come before the next region's first class
write in cycle 102, so W can be at most ``88 - B``, which is 24 at R = 8. The latency limit would allow 29.
Clusters that need more than 20 iterations show as regions that did not converge.

Snapshot and region context
---------------------------

The records of a region leave long after the next region has started, so nothing that they use may live in
a unit that the next region rewrites. In one cycle at the end of the window (the snapshot), every label is
copied into its snapshot register, and the summer copies into its region context:

* the cell index of each of the 16 seeds and whether it is valid
* the region number (``cell_region`` of the first beat)
* the energy memory and half that hold the region
* the converged bit (and, after the late change, the iteration)

Records are built only from the snapshot labels, the region context and the energy memory. The snapshot
registers have clock gates of their own, enabled only by the snapshot strobe.


Summer and records
==================

The two energy memories (``fakeram7_128x64``) take one beat a word during ingest. Even and odd accepted
regions use different memories, and address bit 6 is bit 1 of the accepted-region count, so each memory
holds the last two regions that used it. After the snapshot the summer reads the region back, one beat (four
cells) a cycle, and adds each cell to the sums of the label that it holds in the snapshot.

For each label L from 0 to 15 that at least one cell holds at the end of the window, one record is sent,
in ascending label order. The sums run over the cells that hold L. The seed of L is the cell into which
rank L was loaded, even when that cell itself ended with a smaller label. Offsets are

* ``deta = eta - eta_seed``, from -7 to 7
* ``dphi = ((phi - phi_seed + 16) mod 32) - 16``, from -16 to 15

Record layout
-------------

``rec_data``, least significant bit first. Signed fields are two's complement, and every sum is exact (the
widths hold 256 cells at the extreme energies, 105 bits in all).

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Width
     - Content
   * - 4:0
     - iteration
     - 5
     - first window iteration that changed nothing (1 to 20), 0 when not converged; 0 in the base
       revision (see Late change)
   * - 5
     - converged
     - 1
     - converged bit of the region
   * - 32:6
     - phi sum
     - 27, signed
     - sum of E times dphi
   * - 58:33
     - eta sum
     - 26, signed
     - sum of E times deta
   * - 80:59
     - energy sum
     - 22, signed
     - sum of E
   * - 89:81
     - cell count
     - 9
     - number of cells that hold the label
   * - 94:90
     - seed phi
     - 5
     - phi of the seed of the label
   * - 97:95
     - seed eta
     - 3
     - eta of the seed of the label
   * - 101:98
     - label
     - 4
     - L
   * - 104:102
     - region
     - 3
     - region number from the region context
   * - 127:105
     - zero
     - 23
     - always 0

A region in which no cell holds a label from 0 to 15 sends no record.


Schedule and latency
====================

Cycle 0 is the cycle in which beat 0 of a region is on the pins. The table gives the nominal schedule at
R = 8, with the general form where it depends on B. Only the beat and record rows bind the RTL at the
ports. Inside, the steps may move as long as the snapshot of a region comes before the next region's first
class write and first sorter insert, and nothing that a region's records use is rewritten by the next
region before its last record.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - Cycles (general)
     - Cycles at R = 8
     - Length
   * - beats on the pins
     - 0 to B-1
     - 0 to 63
     - B
   * - input register and framing, beat b
     - b+1
     - 1 to 64
     - 1 each
   * - table address, macro read, gain select, table select, beat b
     - b+2 to b+4
     - 2 to 67
     - 3 each
   * - compare and class register, beat b
     - b+5
     - 5 to 68
     - 1 each
   * - class write, energy write and sorter insert, beat b
     - b+6
     - 6 to 69
     - 1 each
   * - last sorter merge
     - B+6 to B+7
     - 70 to 71
     - 2
   * - rank load
     - B+8 to B+11
     - 72 to 75
     - 4
   * - window, 20 iterations
     - B+12 to B+31
     - 76 to 95
     - 20
   * - all-clear of the 20th iteration
     - B+32
     - 96
     - 1
   * - snapshot and region context
     - B+33
     - 97
     - 1
   * - summer read, one beat a cycle
     - B+34 to 2B+33
     - 98 to 161
     - B
   * - summer pipeline (label select, seed offsets, products, accumulate)
     - 2B+34 to B+102
     - 162 to 166
     - 5 at R = 8
   * - record build and output register
     - B+103
     - 167
     - 1
   * - record j on the pins
     - B+104+j
     - 168 to 183
     - n

Record j of a region (j from 0) is on the pins in cycle ``B + 104 + j``, on consecutive cycles, with
``rec_last`` on the last one. Below 8 rows the summer finishes its read earlier and holds its sums until
cycle B+103, so the record cycle keeps this form for every R.

Latency
-------

The latency, from the cycle of the first beat to the cycle of the last record, is ``B + 103 + n`` cycles
for a region with n records. The longest is 167 cycles at R = 6 with 16 records (183 at R = 8), against the
limit of 192, which leaves 25 cycles (9 at R = 8). At R = 8 the cycles from the first beat to the last record, both included, add up as
64 beats, 6 from the last beat to its class write, 2 for the sorter, 4 for the rank load, 20 for the
window, 2 for the all-clear and snapshot, 64 for the summer read, 6 for the summer pipeline and the output
register, and 16 records, 184 in all.

The bench measures it in the workload run as ``latency_cycles`` (the largest value over the run's regions),
and the sustained region interval as ``region_interval_cycles``.

Throughput
----------

Regions may start every 96 cycles, and the block sustains that rate with no loss. Each unit finishes its
part of a region inside that interval:

* the classifier is done with the region's last beat in cycle B+5 (69)
* the array is busy from the first class write to the snapshot, cycles 6 to B+33 (92 cycles), and the next
  region's first class write comes in cycle 102
* the sorter holds its list from cycle 6 until the context copy in cycle B+33, and the next region's first
  insert comes in cycle 102
* the summer is busy from cycle B+34 to the last record, 86 cycles at R = 8, and the next region's read
  starts in cycle B+130
* a region's energy memory is next written by the region after next, from cycle 198 on, after the read has
  ended in cycle 2B+33


Cell stream rules and errors
============================

There is no backpressure on either stream. A beat is a cycle with ``cell_valid`` high, and a first beat is
a beat with ``cell_first`` high. ``cell_region`` is read only on a first beat, and every other input is
ignored in a cycle with ``cell_valid`` low.

A first beat is accepted when ``CTRL.ENABLE`` is 1 and it comes at least 96 cycles after the last accepted
first beat, or is the first since the core reset. An accepted region then expects B beats, its first beat
included, on consecutive cycles. Its region number, ``NEIGHBOR_MODE`` and energy memory are taken at that
point, so a later write to ``NEIGHBOR_MODE`` applies from the next accepted region. ``CTRL.ENABLE`` is only
looked at for first beats, so clearing it lets an open region finish and send its records.

A region is 8 R beats long (48 at 6 rows, 56 at 7, 64 at 8). A source that sends 64 beats at fewer rows
gets stray-beat errors.

The errors, each with its own counter and status bit:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Error
     - Case
     - Effect
   * - abort (gap)
     - a cycle without ``cell_valid`` while an accepted region has beats to come
     - the region sends no record and is not judged for convergence (it never counts in ``CNT_NOCONV`` or
       sets ``STATUS.NOCONV``), ``CNT_ABORTED`` + 1, ``STATUS.ABORT``
   * - abort (first beat inside a region)
     - a first beat while an accepted region has beats to come
     - the open region is aborted as above, is not judged for convergence either, and the new first beat
       is then judged on its own
   * - drop
     - a first beat with ``CTRL.ENABLE`` = 0, or less than 96 cycles after the last accepted one
     - the region and its beats are ignored, ``CNT_DROPPED`` + 1, ``STATUS.DROP``
   * - stray beat
     - a beat that is not a first beat, with no open or dropped region to belong to
     - the beat is ignored, ``CNT_STRAY`` + 1, ``STATUS.STRAY``
   * - not converged
     - a region whose converged bit is 0
     - records are sent, ``CNT_NOCONV`` + 1, ``STATUS.NOCONV``

Further rules:

* A first beat inside an open region always comes less than 96 cycles after that region's first beat, so it
  is always dropped after the abort. Its beats are tracked as a dropped region.
* A dropped region's beats are tracked like an accepted region's, B beats on consecutive cycles, and are not
  counted as stray. A gap ends the tracking without an error, and a first beat ends it and is judged.
* After an abort by a gap, the rest of the aborted region's beats are stray beats, one count each.
* An aborted region was accepted. It is counted in ``CNT_ACCEPTED`` and its first beat starts the 96-cycle
  spacing.
* A cycle can raise several errors (an abort and a drop from one first beat, or any error with a not
  converged region). Each is counted once, and a counter never counts more than one a cycle.


Resets
======

Each clock domain has its own reset, ``rst_n`` for the core and ``presetn`` for the APB bridge. Each enters
through its own two-flop reset synchronizer and acts synchronously. There is no asynchronous reset in the
block, because the ASAP7 library has no scan flop with one. Every flop has a synchronous reset or none.
The exact cycles at the ports are in the interface document, section Resets.

A core reset alone:

* the cell stream accepts nothing and ``rec_valid`` stays low while it lasts
* regions in flight are lost and send no records
* every core register, counters included, returns to its reset value, so ``CTRL.ENABLE`` is 0 afterwards
* the noise tables keep their contents
* the core drives its ready level to the bridge low for at least 41 cycles from the reset, and until it has
  seen the bridge's request low, so the bridge sees every core reset. The bridge ends an access that is
  waiting, or a new one, with ``pslverr`` while that level is low, unless the core has acknowledged it. The
  core holds its acknowledge through the reset until the request falls, and starts no access while the
  level is low, so an access ended with ``pslverr`` has not been carried out.

An APB reset alone:

* the bridge returns to idle and holds ``pready`` low, and the core runs on with the streams undisturbed
* the core abandons an access that it has not acknowledged, so a table command that was waiting for its
  table is never carried out
* after the reset the bridge starts no request until its synchronizers hold real samples of the core's
  ready level (high) and acknowledge (low). An access in the two ``pclk`` edges after the reset waits. If
  the core is then in reset, it ends with ``pslverr`` as during any core reset, and otherwise it is served.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - clk
     - pclk
     - Conditions
   * - func
     - 1.176 ns
     - 10 ns
     - ``scan_en`` = 0 (case analysis)
   * - scan_shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, every clock gate open, SRAM ``ce_in`` and ``we_in`` forced to 0

``scan_en`` is static in each mode. In the block it drives the test enable of every clock gate
(``clu_clock_gate``), and the SRAM wrappers force ``ce_in`` and ``we_in`` to 0 while it is high, so a shift
never reads or writes a table. A capture cycle is a func cycle.

Scan is full, in 16 chains of at most 500 flops. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the flops on ``clk`` and chain 15 those on ``pclk``, and no chain mixes clocks. The RTL
leaves ``scan_in`` unused and ties ``scan_out`` to 0, and the layout flow swaps in scan flops after the
floorplan and stitches the chains by location after the first global placement.

The chain count follows from the flop count. The plan expected about 6,300 flops. The netlist at R = 6 has
7,301: 2,496 in the label array (13 a cell), about 2,300 in the summer (its 16 accumulators of 84 bits, the
region context and the pipeline), about 800 in the noise bank (the staging and read-back words and the
table control), 543 in the core registers, 526 in the sorter, and the rest in the input pipeline and the
bridge. The bridge and its synchronizers put 86 on ``pclk``, which gives chain 15. The other 7,215 need at
least 15 chains of 500 and make 15 chains of 481, which leaves 285 places for the late change's flops and
keeps a shift load at 5 us (500 cycles at 100 MHz). At R = 8 the 8,047 clk flops would not fit, which is a
second reason for six rows.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.176 ns
     - core clock, 850 MHz; enters at the north-east corner
   * - ``pclk``
     - 10 ns
     - APB clock, 100 MHz; asynchronous to ``clk`` in both modes

Setup and hold are closed at SS, 0.63 V, 100 C with 5% OCV derates, and hold is closed at FF as well.
Clock uncertainty is 35 ps for setup and 10 ps for hold. The clock tree of each clock keeps insertion delay at
most 350 ps and skew at most 80 ps, at every sink and macros included. The insertion cap keeps the block
matched to the router and the merger.

The ``clk`` tree enters at the north-east corner, runs a trunk to the centre of the label array and then
west along the band (see Floorplan). The array hangs a balanced subtree under its tile clock gates, so that
neighbouring tiles see almost the same arrival and the short neighbour paths of the window meet hold. The
insertion from the corner is estimated at about 300 ps and the nine-input label minimum at about 1,115 of
the 1,176 ps in LVT, so both are the first items checked on the trial netlist.

Clock gates
-----------

All clock gating is in the label array, through ``clu_clock_gate`` (the kit's ``ICGx2_ASAP7_75t_R``, with
``scan_en`` on its test enable). The cells of a row are grouped in tiles of eight adjacent folded columns
(see Label array placement), which are the cells of beats ``8e + t`` and ``8e + 7 - t`` of row ``e``. Each
tile has two gates:

* the label, class and flag gate, enabled by a class write to either of its beats, the rank load, the
  window, or the core reset (so that the synchronous reset reaches the flags)
* the snapshot gate, enabled only by the snapshot strobe

At six rows that is 24 tiles and 48 gates. The RTL names the RVT cell, and the clock tree stage swaps each gate
for its SLVT twin (``ICGx2_ASAP7_75t_SL``) to shorten the insertion delay.

Clock-domain crossings
----------------------

``rst_n`` and ``presetn`` are asynchronous inputs. Each reaches only the first stage of its reset
synchronizer. Between the clocks, single bits cross through two-flop synchronizers (``clu_sync``): the
bridge's request into the core, and the core's acknowledge and ready level into the bridge. Multi-bit values
cross only as data held stable while the level that qualifies them is up: address, write flag and write data
with the request, and read data and error with the acknowledge. Every crossing path, the resets included,
is bounded at one ``clk`` period (1.176 ns) of data path delay, with no hold check.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.3 wide by 1 tall at 52% utilization, macros included. The first estimate is
7,400 um² of routed standard cells and taps (scan flops, clock tree, hold buffers and repair included) and
13,170 um² of macros:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - routed cells and taps
     - 7,400 um²
   * - 8 noise tables, 33.25 x 46.8 um each
     - 12,449 um²
   * - 2 energy memories, 16.72 x 21.6 um each
     - 722 um²
   * - total
     - 20,571 um²
   * - core at 52%, 20,571 / 0.52
     - 39,560 um²
   * - height, sqrt(39,560 / 1.3)
     - 174.4 um
   * - width, 1.3 x 174.4
     - 226.8 um

The core is therefore about 227 by 175 um (39,725 um², 51.8%). The first floorplans use this estimate. The
outline is fixed at RTL freeze from the area of the first routed run, and joins the specification's limits
then.

The first routed run at six rows (2026-12-20 00:45, commit 2af37cc) held 7,619 um² of cells, 13,171 um² of
macros and the taps, 20,950 um² in all. At 52% that is a core of 40,288 um², 228.852 by 176.04 um on the
site and row grid, and a die of 231.012 by 178.2 um (41,166 um²) with the 1.08 um margin. This outline is
fixed from RTL freeze on, and the sign-off configuration holds the die area to it as a goal. Routed in it, the
block measured 52.0% (run record "Sign-off runs on the routed design").

Cell area was expected to grow by 8 to 24% from the placed scan netlist to the routed block. The routed run
in this outline (2026-12-20, commit 56876ee) measured much less: 51.48% placed and 51.98% routed, since the
placement stage already repairs slew and capacitance. The clock tree and the hold buffers added 0.50 points,
so the placed design before the clock tree is held to at most 51.5% utilization in this outline.

Macros
------

The fakeram pins all lie on one vertical edge in M4, so macros take only R0, MY, MX or R180. In the
``fakeram7_64x256`` the read data pins are at the bottom of that edge and the address and control pins at
the top.

* The eight tables stand in two rows of two facing pairs in the west 170 um, one row flush with the north
  edge and one with the south edge. North row, west to east: MY, R0, MY, R0. South row: R180, MX, R180, MX.
  Each pair has its pins on a channel of about 16 um between the two macros, and the read data pins face
  the band between the rows.
* A pair is 33.25 + 16 + 33.25 = 82.5 um wide, so two pairs with their halos take about 167 of the 170 um.
  The two rows take 93.6 um of the height and leave a band of about 80 um between them.
* Halos are at most 1 um.
* Each channel holds the gain select of its two tables and their part of the AND-OR table select. The
  tables need about 50 ps of hold at their inputs. Write data is held once per bit at the root of the
  write bus in the band, not at each of the 2,048 ``wd_in`` pins, and the address, enable and write-enable
  registers stand about 30 um from the pins, so the channels do not fill with hold buffers.
* The two energy memories stand beside the summer in the east 57 um, with their pins toward it.

Data flow and pins
------------------

The band between the table rows carries the data west to east: the input registers and classifier at the
west edge, then the sorter, the APB registers and the staging word, then the label array, then the summer
with the energy memories, and the record registers at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Edge
     - Ports
     - Pins
   * - west, in the band
     - cell stream
     - 69
   * - east
     - record stream
     - 130
   * - south
     - APB (``pclk`` and ``presetn`` included) and scan
     - 116
   * - north, at the east end
     - ``clk``, ``rst_n``
     - 2

West and east pins are on M4, north and south pins on M5.

Label array placement
---------------------

The array is placed by script as a grid of tiles, found by the instance names ``g_eta[e].g_phi[p].u_cell``
and the tile gates. Its 32 columns are in folded phi order (0, 31, 1, 30, 2, 29, ..., 15, 16), so that every
neighbour, the wrap from 31 to 0 and the ``p±2`` neighbours at the boundary rows included, is at most four
columns away (two for ``p±1``). Rows run in eta order. A tile is eight adjacent columns of one row, so each
row is four tiles wide. The array sits in the eastern part of the band, next to the summer, with the
all-clear tree rooted at its centre.

Power grid
----------

* M1 and M2 rails along the cell rows
* M5 and M6 straps over the whole core, across the macros
* a coarser top mesh on M8, whose straps are the block's supply pins
* the macros join through their M4 supply pins by a macro grid

Static IR drop stays within 3% of the supply on each rail (21 mV at 0.7 V), with every SRAM modeled at
2.5 mW when active and the M8 pins as the sources. The drop in the chip's grid above those pins adds to
the block's, so the 3% is shared between the two levels. The block's sign-off holds its own drop to the
whole 3%, and the chip's grid may take what the block leaves (integration notes, section Power).

Layers and threshold voltages
-----------------------------

Signals are routed on M1 to M7. M8 carries only the supply mesh. LVT cells are unrestricted, and SLVT
cells may be at most 32% of all cells. They are expected to go mainly to the label minimum.


Late change
===========

One functional ECO is approved for the second stepping, and both revisions are delivered. It changes two
things:

* The array's label, class and flag gates stay closed in every window cycle in which all-clear is 1, that
  is from the cycle after the registered flags are all clear until the next region loads. Their enable
  becomes a class write to the tile, the rank load, or the window and not all-clear. The enable is taken
  from the all-clear register at the array centre, never from the tree ahead of it, so the new path starts
  at a clock edge and must reach every tile gate in one cycle; the tree's own path is unchanged. The gates
  then close one iteration after the first iteration without a change, which changes nothing either. The
  base keeps room for the new gate: the window strobe's path to every tile gate has at least 150 ps of slack
  at the slow corner (targets check, item ``gate enables``). The snapshot gates are untouched, so the
  snapshot still happens.
* The record's iteration field carries the converging iteration, the number (1 to 20) of the first window
  iteration that changed nothing, or 0 when the region did not converge. It takes a 5-bit capture
  register and its 5-bit copy in the region context. The copy is made at the snapshot edge and takes the
  value that the capture register takes at that same edge, so a region whose first iteration without a
  change is the 20th carries 20.

The revision field of the ID register changes with it (interface document, section APB registers).

Typical region
--------------

The workload run is a stress mix: up to 24 seeds, blobs of random shape, and regions with a row-long chain
of grow cells that never converge. The saving of the late change is judged on typical regions as well,
which hold what a region of the detector holds in a normal bunch crossing:

* noise in every cell, Gaussian with the cell's sigma, so that about 4.6% of the cells (9 of 192) are grow
  cells from noise alone, of either sign, and a seed from noise is rare (3 cells in 100,000)
* one to four showers, each a seed with up to eight grow cells among its eight neighbours
* no cell beyond two steps of its seed along grow cells, so that labels stop moving by the fifth iteration
  and the region converges with an iteration field of 5 or less

Regions start every 96 cycles, as in the workload. This definition was fixed before either revision's
power was measured on such regions, and the test that generates them checks the occupancy and the
iteration field of every region.

Everything the change needs is in the base so that it stays small. The tile gates and the separate snapshot
gates, the registered changed flags, the one-cycle all-clear tree and its rank-load qualifier, the
sequencer's cycle counter (from which the iteration number is taken) and the iteration field are all there,
and the base drives the field with 0. Because labels do not
move once an iteration has changed nothing, closing the gates leaves the array's contents and every record
field other than the iteration as they are on every cycle. The clock tree stays frozen, at most 300 cells
may be added or moved, and the new flops join existing clock leaves and scan chains. The change is a patch
and a script on the frozen database, with its own sign-off configuration under the same limits.

Second revision
---------------

The change is a patch of the RTL (``eco/late_change.patch``), which make applies to a copy of the frozen
RTL, and a layout script (``flow/eco.tcl``) that edits the frozen routed database. Its RTL is:

* ``clu_label_array``: the tile enable takes ``window_en & ~all_clear_q`` in place of ``window_en``.
* ``clu_sequencer``: a 5-bit capture register. All-clear in cycle c holds the flags of iteration
  c - (B + 13), so from the window's first cycle on, the first cycle with all-clear set gives the iteration
  number from the low bits of the cycle counter. The register clears at each region start, and the
  sequencer's iteration output is the value that the register takes at the coming edge.
* ``clu_summer``: a 5-bit copy in the region context, taken at the snapshot, and a 5-bit output register
  that drives bits 4 to 0 of the record, cleared by the core reset and between records.
* ``clu_regs``: revision 0x02 in the ID register.

The script finds every object by name or by tracing the netlist, so it fails rather than edit the wrong
cell. In the layout the window strobe reaches the 24 tile gates through buffers and the enable logic, which
synthesis merged with the class-write and rank-load terms. Each gate of that logic that the strobe reaches
takes the gated strobe (one OR gate of the strobe's complement and the all-clear register, and an inverter
for the other polarity), and a gate that also feeds other logic is copied for the tile gates. The ID change
removes the ID select from the AND that forms bit 8 of the read data and adds it to bit 9 through one AND
gate. The five ties of the iteration field give way to the new output registers and their port buffers.

Each new register joins a register of the first revision beside its own logic: the capture register the
cycle counter, the context copy the converged bit of the context, and the record field the record's valid
bit. It takes that register's site area, clock leaf and scan enable, and stands in front of it in its
chain, so the clock tree gains only loads on leaves near the new logic and the chains stay within 500
registers (the longest reaches 492 in release 1.6). Existing cells are held in place while the new ones go
to the nearest free sites, and only the nets whose pins changed are routed again. The block then holds
51.72% of its core (release 1.6). The outline is frozen, so the second revision is held to 52.1%, which
leaves room for the 300 cells that the change may add. The figures are in the run record of the late change.


Low-power derivative
====================

Release 1.1 adds a derivative of the second revision that draws less power in the same slot, with its SRAM
and accumulator clocks gated. Its function at
the ports and registers is the second revision's, cycle for cycle, and its die, pins, macro places and supply
straps are the released layout's, so a chip top takes it in place of either revision without change.

SRAM clocks
-----------

Each SRAM wrapper puts a clock gate (``clu_icg``, the kit's ``ICGx2_ASAP7_75t_R``) ahead of the
macro's clock pin. The gate is enabled by the macro's own chip enable, so the macro gets a clock edge exactly
in the cycles that read or write it. ``scan_en`` on the test enable opens it in scan shift, when the strobes
are held low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - SRAM
     - Clocked in
   * - noise table ``t``
     - each cycle in which the classifier reads it (the beats of a region whose ``cell_region`` is ``t``), and
       each cycle in which an APB table command to table ``t`` loads a word from the staging word or reads one
       back
   * - energy memory ``m``
     - each cycle that writes a beat's energies into it, and each cycle in which the summer reads a record's
       energies from it
   * - every SRAM
     - every cycle of scan shift

A macro that gets no edge keeps its contents and its read port, as it does on an edge with its enable low,
so the gates change no read data. The gate's enable path starts at the registered strobes beside the macro
pins (noise tables) or at the summer's read request (energy memories), and is timed like the strobes.

The saving rests on the SRAM view's clock-pin energy, 1.345 pJ on each rising and each falling edge at the
pin, which the view charges whether or not the macro is enabled. A real macro that is not enabled would draw
less of it, so the saving is an estimate on that view. The fixed 2.5 mW of each SRAM in the power model is
drawn either way.

Accumulator clocks
------------------

Each of the summer's 16 accumulators (energy, eta, phi and count of one label, 84 registers) has a gate of
its own, enabled when the region restarts or when a lane adds into that label. In any other cycle all its
addends are zero, so the gated register keeps exactly the value that it would have loaded. The accumulators
are clocked in about 3% of the cycles of the workload on average, and 14% at most. ``scan_en`` opens these
gates in shift as well.

Implementation
--------------

The change is a patch of the second revision's RTL (``lp/low_power.patch``), which make applies to a copy of
that RTL. The copy goes through synthesis and the whole layout flow in its own build folder, with the same
floorplan settings, so the outline, macro places and supply grid come out as the released layout's. The
pins are placed from the released layout (``lp/pin_places.tcl``, generated from the second revision's
final DEF by ``scripts/pin_places.py``), and ``make check-slot`` compares die, rows, pins, macro places and
supply wiring with that DEF.

The clock tree is built anew. Each SRAM gate takes the place of the buffer that the released revisions put
beside the macro's clock pin: it stands a quarter of the way from the pin to the nearest ungated leaf
buffer, and is fed from that leaf's input net. It is swapped for the kit's ``ICGx8DC_ASAP7_75t_SL``, which
drives the macro's 25 fF clock pin in about 30 ps at the slow corner, as the buffer does, where ``ICGx2``
takes about 75. The macros' clock pins stay within the tree's limits of 350 ps insertion and 80 ps skew.

An accumulator's registers spread over the summer, so its gate drives four small leaf buffers
(``BUFx8_ASAP7_75t_SL``) of at most 24 registers each, split by location. Scan stitching keeps each
accumulator's registers together in its chain, in their own location order, because chain neighbours on
other leaves would need a hold buffer on nearly every link. The derivative fits the second revision's
outline and is held to its utilization bound of 52.1%, since the gates and leaves take about 0.05 points.

1 GHz speed grade
=================

Release 1.2 adds a speed grade of the low-power derivative, ``clu_fast``, with ``clk`` at 1.000 ns
(1 GHz) in functional mode. Its function at the ports and registers is the derivative's, cycle for cycle, and
so are the latency of 167 cycles, the region interval of 96 cycles, the outline, pins, macro places and
supply straps, and the power limit of 45.0 mW on the workload's region traffic. Scan shift and ``pclk`` keep
their 10 ns.

The port budgets keep their times: the cell stream arrives 530 ps after the clock, records leave with 470 ps
to spare, and APB keeps 4.5 ns each way. At 1.000 ns the block's own share of an input path is therefore 470
ps and of an output path 530 ps. Every crossing between ``pclk`` and ``clk`` and every reset pin path is held
to one ``clk`` period, 1.000 ns. The constraints take the period from ``CLK_PERIOD_PS``, which the speed
grade's runs set to 1000.

The speed grade changes the derivative's RTL in two places (``fast/speed_grade.patch``), both cycle-exact:

* Each summer lane adds only the lanes above it, whose join bits are the only ones that can be set, as one
  masked sum. The derivative's loop chose each addend in turn, so the lane sum was a chain of adders.
* The stream input keeps the neighbour mode in four equal copies, and tile column t of the label array
  reads copy t (restructuring notes, section Neighbour mode copies in the speed grade).

The copy is synthesized and laid out at 1.000 ns in its own build folder, on the derivative's floorplan
settings and pins. Timing repair puts SLVT cells where paths need them, within the 32% share. The clock tree
is the derivative's, with one rule made exact: each SRAM's clock gate is fed from the input net of the
nearest leaf buffer that drives flip-flops alone, and a buffer that feeds any clock gate is not such a leaf,
since it stands one gate stage earlier. A leaf more than 80 um from the macro's clock pin stops the layout.

Spare cells
===========

Release 1.3 gives the speed grade a pool of spare cells in its base layers, so that a later functional change
can be made in metal alone. The pool serves no function until a change connects it, and it is counted apart
from the design's cells.

Size and mix
------------

The pool is sized from the changes that it must carry. The late change took 15 registers and 99 gates,
mostly two-input gates and inverters (20 AND2, 19 inverters, 14 OR2, 13 NAND2, 5 NOR2, 5 AO22, 5 buffers),
with a few wider gates (5 NOR3, 5 AND3, one each of AND4, AND5, OR4 and AO21) and four XOR or XNOR gates.
Each wider gate maps onto two or three of the pool's gates, so a change of that size needs about 125 logic
gates and 15 registers. The metal-only change below needs 3 registers and about 30 gates. A metal-only
change can add no cell, so the pool also holds the buffers that its own nets need for slew and the delay
cells that hold repair needs on new register inputs.

The pool has 16 groups. Each holds 16 gates and one or two scan flops:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - scan flop (``SDFHx1``, the design's own scan master)
     - 1 or 2
     - a new register
   * - ``INVx1``
     - 2
     - polarity
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - logic
   * - ``AND2x2``, ``OR2x2``, ``AO22x1``, ``OAI21x1``, ``AOI21x1``, ``XOR2x1``
     - 1 each
     - logic, multiplexers, parity and counters
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - slew on new or longer nets
   * - ``HB1xp67``
     - 2
     - hold repair

That gives 21 registers and 192 logic gates, which carries a change of the late change's size, and 64 buffers
and delay cells. The east groups (summer, record registers and sequencer) hold two flops each, because the
late change put ten of its fifteen registers there, and the APB group holds one flop on ``pclk`` beside its
core-clock flop, so that a change to the bridge finds a register in its own clock domain. Gates have x1
drive, since the weaker cells are barred from the design, and are of the LVT flavour, as most of the
design's logic is. The pool has no tie-high cell, multiplexer or clock gate: a NAND2 or NOR2 with one input
tied gives an inverter, ``AO22x1`` with an inverter gives a multiplexer, and a new register's enable is a
multiplexer on its data input. Every gate and flop has a tie cell of its own, which ties all of a gate's
inputs and a flop's data input low, so that connecting one spare disturbs only its own tie net. Gates are
marked dont_touch, so that repair leaves them as placed, and flops are not, so that the tree builder can
connect their clock pins.

Placement
---------

A change lands where the logic it changes lies, and a spare's wire to its loads costs delay, so the groups
follow the data flow of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Unit
     - Groups
     - Place
   * - label array
     - 6
     - spread over the tiles in the middle of the core
   * - summer and record registers
     - 3
     - east, one beside the record output registers
   * - seed sorter
     - 2
     - beside the sorter
   * - stream input
     - 2
     - west, beside the input registers
   * - registers and APB bridge
     - 2
     - south
   * - sequencer
     - 1
     - beside the sequencer

The layout script finds each unit's cells by name, takes a target point from them, and puts the group in
the least dense bin of the global placement near that point, so that the spares take room that placement
left free. The groups are created after global placement and before scan stitching, and the legalizer then
places them with the rest. The run record of the speed grade gives each group's place.

Spare registers
---------------

A spare register is a scan flop with its data input tied low and its scan enable on the branch of the
nearest design flop. Its clock pin is on the root net of
its clock before the tree is built, so the tree builder hangs it on a leaf near it and balances it with the
design's registers. Scan stitching takes it into a chain by location like any register, the ``pclk`` flop
into the chain on ``pclk``. A change that uses one then keeps the clock tree and full scan as they are. The
20 core-clock registers add one or two to each of the 15 core-clock chains, which stay within 500.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Plan
   * - area
     - 42.9 um2 (gates 23.1, registers 7.7, ties 12.1), 0.11 points of the core
   * - utilization
     - about 51.9%, within the slot's bound of 52.1%
   * - leakage
     - under 1% of the cells' leakage
   * - clock power
     - 21 register clock pins on existing leaves, about 0.05 mW at 1 GHz, within 45.0 mW
   * - clock tree
     - insertion and skew as before, within 350 ps and 80 ps

The measured figures are in the run record of the speed grade.

Metal-only revision
===================

Release 1.3 adds ``clu_metal``, a revision of the speed grade made in metal alone on its base layers with
spares. Its function is the speed grade's, cycle for cycle, except for three items:

* ``CTRL[1]`` is DROP_UNCONVERGED, read-write, reset to 0 by the core reset. An APB reset alone leaves it.
* A region accepted with DROP_UNCONVERGED set that does not converge sends no record. ``STATUS.NOCONV`` and
  ``CNT_NOCONV`` take it as before. A region that converges sends its records unchanged, and a region
  accepted with the bit clear is never affected.
* The ID register's revision field reads 0x03 (ID 0x434C_0306 at R = 6).

The interface gives the outcome where requests meet (interface, sections APB registers and Requests that
meet).

Logic
-----

The bit is sampled with ``CTRL.ENABLE`` at each accepted region's first beat and travels with the region's
context, as the region number does:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Function
   * - ``u_regs.ctrl_drop``
     - CTRL bit 1, written with ENABLE, cleared by the core reset, read back in bit 1 of CTRL
   * - ``u_stream_in.region_drop``
     - the CTRL bit at accept, held until the next accept; cleared by the core reset
   * - ``u_sequencer.back_drop``
     - at the snapshot, the region's bit and not converged (all-clear low); cleared by the core reset
   * - ``u_sequencer.emit_start``
     - not set for a region whose ``back_drop`` is set

The snapshot (cycle B+33) comes before the next accept (cycle 96 or later at R = 6), so ``region_drop``
still holds the bit of the region that the snapshot takes, as ``region`` does. Without the start of emission
the summer's record order stays empty, so ``rec_valid`` and ``rec_last`` stay low and ``rec_data`` stays
zero through the region's record cycles. The snapshot, the no-convergence event and the energy reads are
unchanged.

The change is a patch of the speed grade's RTL (``metal/drop_unconverged.patch``), which make applies to a
copy. Its synthesis is the reference for equivalence. The layout is not synthesized again.

Mapping onto spares
-------------------

The revision is a script on the speed grade's routed database (``flow/metal.tcl``). It finds every existing
signal by register name, builds the new and changed cones from spares picked by query near their loads, and
connects them. Each new register takes the spare register nearest to the speed grade's register whose
logic it joins (``ctrl_enable``, ``region_start`` and ``emit_start``). In the speed grade's layout that gives
``ctrl_drop`` the registers group's flop, and ``region_drop`` and ``back_drop`` the two of the sequencer
group, because the placer put ``region_start`` beside the sequencer, whose snapshot logic it feeds. Each gate
takes the free spare nearest to the pins that it connects. The changed cones are:

* the CTRL write of bit 1: access state EXEC, synchronized request, write flag and CTRL select, with the
  core reset, as ENABLE has them;
* the read of CTRL bit 1 and of ID bit 8: the read term of the same state with the CTRL or ID select, added
  to the read-data registers' inputs by an OR gate;
* the region's bit at accept, from the region start register's input, which is the accept term under reset;
* the sequencer's bit at the snapshot, from the snapshot register and all-clear;
* the start of emission, whose register input takes an AND gate with ``back_drop``'s inverted output.

Net changes of three kinds are made. A new net is routed whole. A pin that leaves a net (a spare's input
leaving its tie, a register input taken over by a new gate) is cut from the net's wire at its via. A net that
gains a load keeps its wire and gets a branch from its pin nearest to the load.

Masks
-----

The change may alter five masks: M1, V1, M2, V2 and M3. The spares' pins are on M1 and are reached from M2
through V1, and M2 (horizontal) with M3 (vertical) route in both directions, so no change needs a higher
layer. M1 is allowed for a via's landing pad where a pin's own shape does not cover it. The change as built
altered four masks, V1, M2, V2 and M3, and no M1 shape (``make drc-metal``, which compares the two GDS layer
by layer). M4 to M7 carry the clock tree above its leaves and M5 to
M8 the supply straps, so M4 to M9 and the vias between them (V3 to V8) are held unchanged. A pin that leaves
a net is cut by removing the net's via onto it, so the rest of that net's wire stays as it is, on every
layer. The router works in a session in which every other net is fixed, with M3 as its top layer. Slew and
hold are repaired with the pool's buffers and delay cells and with wiring alone, and an antenna by a shorter
route or a jumper on M3.

Sign-off
--------

``signoff/clu_metal.toml`` takes the speed grade's locked limits and a frozen table on the speed grade's
final layout: ports, clock tree, base layers, pins, pin order and outline, and the held layers M4 to M9 and
V3 to V8. A goal holds the cells added, removed, resized or moved to zero. Equivalence
is against the synthesis of the patched RTL. The metal revision meets every target of the speed grade.

RTL freeze
==========

The RTL is frozen at commit 2f9d10c (2026-12-19), the last change to ``rtl/``, declared on 2026-12-20 once the
bench reached 99.4% of lines and 98.9% of branches and caught 29 of 30 mutants and 18 of 20 in control logic
(function checks of the sign-off command on commit 0c6f2b0). From then on an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

Changes after freeze:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - 80f093c, ecbd3ab and 0de0210 (2026-12-22), ``clu_regs``, ``clu_apb_bridge``, ``clu_sync``,
       ``clu_summer``
     - The core's request synchronizer has no reset. The acknowledge falls only with the request, through
       a core reset too, and a table write that its macro carries out at the first reset edge is
       acknowledged. The ready level holds low for 40 cycles after a core reset ends and reaches the bridge
       two cycles after the core's own copy. The bridge ranks the acknowledge above the ready level.
       ``send_select`` is reset. In ecbd3ab and 0de0210, a request first seen within 24 cycles of the ready
       level's rise is refused, and the bridge refuses a new access only on a sample of the level taken
       during it, since its copy may be from before a ``pclk`` stop.
     - Failing test, ``+test=core_reset``: a write refused with ``pslverr`` at a short core reset had been
       carried out, a table write whose acknowledge the reset cleared or whose macro wrote at the first
       reset edge was refused, and ``rec_data`` was not zero with ``rec_valid`` 0 after a one-edge reset
       (interface, sections Resets and Record stream). With ``pclk`` stopped over a core reset, an access
       at the first edges after it could be refused although carried out, or refused 100 ns and more after
       the reset (``make test-pclk-stop``). In every revision, since each is built on this RTL.
   * - 76e55a7 (2026-12-22), ``clu_apb_bridge``
     - The bridge ends an access with ``pslverr`` on a low ready level only once its synchronizer has taken
       the level at or after the edge that sampled the access's setup phase, whether its request is up or
       not; the count of those edges starts again at the setup of an access that follows one dropped
       without ``pready``.
     - Failing test, ``make test-pclk-stop``: with ``pclk`` stopped right after the first edge that samples
       the ready level low, a write set up at the first edge after the restart ended with ``pslverr``
       although the core had carried it out, and was refused 100 ns and more after the reset (interface,
       sections Ports, Resets and Handshake). In every revision, since each is built on this RTL.

