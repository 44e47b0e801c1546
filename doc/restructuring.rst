=====================================
Restructuring of the label recurrence
=====================================

In every window cycle each cell of the label array takes the smallest of its own label and the labels of
its counting neighbours, and sets its changed flag when the label moved (specification, section Window).
The recurrence must close in one cycle through nine 5-bit labels, which makes it one of the tightest paths
of the block, so the label cell computes it in a restructured form. Every change below stays inside the
cycle. The label, class, flag and snapshot registers, their loads and their enables are those of the
specification, so a cell that computes the same next values from the same register values and inputs is
cycle-exact.

Bitwise minimum
---------------

The specification defines a minimum over the own label and the labels of the counting neighbours, which
reads as a chain or tree of 5-bit comparators. The RTL resolves all nine candidates (eight offered labels
and the own label) together, one bit at a time from the top. A bit of the result is 0 when some candidate
still in the race holds 0 there, and a candidate drops out at the first bit where it holds 1 and the result
holds 0.

Once the bits above a given bit are decided, the candidates still in are those that agree with the minimum
on those bits. A candidate that drops out is larger than one that stays, so it can never be the minimum.
The minimum itself never drops out, because it holds 0 wherever the result does, so the result equals it
bit for bit. Ties and the order of the inputs make no difference.

Changed flag
------------

The specification sets the flag when the new label differs from the old one. The RTL takes the flag from
the minimum logic as the own label's drop-out bit, with no compare after the minimum. The own label is one
of the candidates, so the minimum is never above it. The own label drops out when some candidate is
strictly below it, that is when a counting neighbour holds a lower label, and this is the case in which the
new label differs from the old one.

Offered label of a cell of class other
--------------------------------------

In the specification a neighbour of class other is left out of the minimum. In the RTL every cell offers
one label to all eight of its readers, ``label | {5{class == other}}``, which is its label or 31. Readers
take the minimum over the offered labels without looking at classes, so the class is decoded once at the
sender instead of at each reader. Because 31 is the largest label and the reader's own label is always a
candidate, an offered 31 can neither lower the minimum nor make the own label drop out. Label and flag come
out as if the neighbour had been left out. For the same reason a seed or grow neighbour that holds 31
changes nothing.

Missing neighbours at the edge rows
-----------------------------------

Row 0 has no neighbours below and row R-1 none above. The array ties these three inputs of the cell to 31,
so every cell has the same nine-input minimum. This holds for the same reason as the offered label.

Register holds in the tile clock gates
--------------------------------------

The cell's registers hold because their tile clock gate is closed, and the snapshot register has no enable
of its own. A tile gate opens in every cycle in which a register of the tile can load: a class write to one
of the tile's two beats, a rank load, a window cycle, and core reset, which must reach the flags. In every
other cycle the cell's logic would hold the registers as well. In functional mode the snapshot gates open
only on the snapshot strobe, so the snapshot register loads exactly then.

Checking
--------

The reference cell ``tests/equiv/clu_label_cell_plain.v`` is written from the rule with a comparator chain for
the minimum and a 5-bit compare for the flag. It has the label cell's ports, registers and loads, and offers
31 when its class is other (a compare on the class in place of the OR), so the two cells can be compared at
their ports and an array of either is the same array. Class code 3 is never written. The proof covers every
register value, so the reference lets code 3 count, as the RTL does.

``make equiv-cell`` synthesizes the label cell and proves its netlist equal to the label cell's RTL and
then to the reference cell. Both proofs are register by register, from any register state and for all
input values. The 13 register bits (label, class, changed flag, snapshot label) pair by name, and every
register input and output port is compared. These are the results of 2026-12-20, with 3 threads.

.. list-table::
   :header-rows: 1

   * - Golden
     - Candidate
     - Register bits paired
     - Points compared
     - Result
     - Time
   * - label cell RTL
     - label cell netlist
     - 13
     - 37
     - equivalent
     - 1.1 s
   * - reference cell
     - label cell netlist
     - 13
     - 37
     - equivalent
     - 5.0 s
   * - reference cell with a fault
     - label cell netlist
     - 13
     - 37
     - not equivalent
     - 1.4 s

The faulty reference compared each neighbour with the own label instead of the running minimum. The proof
found the five label register inputs different, and the target failed.

The cell proof takes the two gated clocks as inputs, so the tile clock gates and the array's wiring are
outside it. The array test (``tests/array``, ``make test-array``) covers them. It holds the label, class and
flag of every cell, every snapshot label and all-clear to the reference model on every cycle, on the array
as built with its clock gates. The model leaves non-counting and missing neighbours out of the minimum, as
the specification does. On 2026-12-20 the test passed its nine cases at 6, 7 and 8 rows with 1,816,031
checks and no mismatch, with the simulator build limited to three jobs. The same run with the reference
cell in place of the label cell also passed, which ties the reference's offered 31 to the model.

Neighbour mode copies in the speed grade
----------------------------------------

The neighbour mode selects, in the two rows at the boundary, which labels of the facing row a cell reads
(specification, section Window). The stream input samples the NEIGHBOR_MODE register into one 2-bit register
at each accepted region, and in the released revisions that register drives the selects of all 64 boundary
cells, 640 multiplexer inputs in all. At 1 GHz its path into the minimum missed by 82 ps on the derivative's
routed layout, most of it in the fan-out from one far register.

The speed grade (``fast/speed_grade.patch``) keeps four copies of that register in the stream input, and
tile column t of the array reads copy t. Every copy has the same data input (NEIGHBOR_MODE), the same load
enable (the accept strobe) and the same synchronous reset, so the four hold the same value in every cycle,
and the value that every cell reads in any cycle is the one the single register held. The minimum, the
labels and the flags are therefore those of the derivative, cycle for cycle. Only the placement of the
select's source changes: each copy sits by the 16 cells of its tile column.

The array test takes the copies with ``-copies 4`` (``make test-array-fast``) and passes its three cases at
6 rows. On a copy of the speed grade's RTL whose boundary row below read the mode bit of the row above, it
reported mismatches from line 138 of the first case and failed two of the three cases. The schedule proofs
passed on the speed grade's RTL (``make test-proofs-fast``), each bad copy failing as it must.
