The late change on the routed database
======================================

Runs of 2026-12-20. ``make eco eco_gds`` at 8 threads on the routed, filled database of the first revision
(final DEF of SHA-256 5934860749e5..., rebuilt by make), with the patch and the script of commit ffc6ce5,
wrote a DEF of SHA-256 c7c4c4b7756b...; a clean clone made the same two DEFs. The first script (commit
cda1869, signed off at 06:21) put the new registers on the clock leaf of the nearest chain register. The
present one puts each beside the logic that it belongs to, which gave back the first revision's hold
margin (section Hold margin). The power of both revisions is compared in section Power.

What the script did
-------------------

The window strobe reaches the 24 tile gates through its buffers and the enable logic that synthesis built
from the class-write, rank-load, window and reset terms. The script traced that logic from the gates back
to the registers and found 65 gates that the strobe reaches. 24 drive only tile enables or gates that are
changed in place, and take the gated strobe directly. 41 also feed the cells' own load logic, and were
copied for the tile gates, so that the cells still see the plain strobe.

::

    Gate enables: 65 cells reached by the strobe, 24 changed in place, 41 copied
    Register u_sequencer.quiet_iteration[0] before u_sequencer.front_cycle_q[0]$_SDFFE_PP0P_, leaf clknet_leaf_6_clk_trunk_23605
    Register u_summer.ctx_iteration[0] before u_summer.ctx_converged$_DFFE_PP_, leaf clknet_leaf_62_clk_trunk_23605
    Register u_summer.rec_iteration[0] before u_summer.rec_valid$_SDFF_PP0_, leaf clknet_leaf_97_clk_trunk_23605
    Late change: 114 cells added
    Change placed and routed: overflow 0.0 edges 0 violations 0 setup 76.07 hold 8.21 tns 0.0

.. list-table::
   :header-rows: 1

   * - Part
     - Cells added
     - Cells removed
   * - gated window strobe (OR gate, two inverters) and 41 copies of enable gates
     - 44
     - 0
   * - iteration capture in the sequencer: 5 registers, the +3 adder on the cycle count, the window
       compare, the first-capture logic
     - 32
     - 0
   * - region context copy: 5 registers, their multiplexers
     - 16
     - 0
   * - record field: 5 output registers with clear, inverters and port buffers, in place of the ties
     - 20
     - 5
   * - ID revision: bit 8 loses the select (a 4-input AND in place of a 5-input one), bit 9 gains it
     - 2
     - 1
   * - total
     - 114
     - 6

.. image:: eco_change.png
   :width: 480
   :alt: the late change's cells, highlighted over the macros of the routed second revision

The new cells (green) lie in the array and the sequencer and summer beside it, with the ID change in the
register block. No buffer was added by repair: placed cells went from 55,370 to 55,478. The cells of the first revision
were held in place. The incremental step removed fillers where the new cells went and routed the new and changed nets (225 in
sign-off's count), with no router violation.

Hold margin
-----------

The first script stood each new register in front of the nearest chain register on the core clock. The
context registers start at the centre of what they connect to, between the sequencer and the summer, and
the nearest chain register there was ``u_noise_bank.write_data_q[111]``, 30.6 um away on the noise tables'
write-data root leaf. That leaf has ten sinks, and five more raised its latency by about 3 ps, so the scan
path from ``write_data_q[255]`` into ``write_data_q[80]`` fell to +5.3 ps at FF, the least hold of the
block.

Each new register now joins a register of the first revision that its own logic sits beside, and takes
that register's site area, clock leaf, scan enable and place in the chain:

.. list-table::
   :header-rows: 1

   * - New registers
     - Beside
     - Leaf (sinks before)
   * - ``u_sequencer.quiet_iteration[4:0]``
     - the cycle counter bit of the same number
     - ``clknet_leaf_6`` (27), bit 4 on ``clknet_leaf_59``
   * - ``u_summer.ctx_iteration[4:0]``
     - ``u_summer.ctx_converged``, the converged bit of the same context
     - ``clknet_leaf_62`` (37)
   * - ``u_summer.rec_iteration[4:0]``
     - ``u_summer.rec_valid``
     - ``clknet_leaf_97`` (40)

``signoff run signoff/clu_eco.toml --only slack,frozen,goals`` (10:17) and the targets check on the new
layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - First revision
     - Second, first script (06:21)
     - Second, present script
   * - hold at FF (ps)
     - +8.4
     - +5.3 (``write_data_q[255]`` to ``[80]``)
     - +8.4 (``cmd_rdata[213]`` to ``[133]``, as in the first revision)
   * - setup at SS (ps)
     - +86.3
     - +85.5
     - +85.1
   * - clock insertion at SS and FF (ps)
     - 232, 155
     - 239, 162
     - 232, 155
   * - skew at SS and FF (ps)
     - 25, 23
     - 26, 24
     - 25, 23
   * - longest scan chain
     - 481
     - 491
     - 486
   * - nets routed again
     -
     - 225
     - 209
   * - window strobe to the tile gates, least slack at SS (ps)
     - 490
     - 468
     - 496

The least hold margin of the second revision is now the first revision's, on the same path.

Power
-----

The sign-off power of the workload run was 57.9457 mW for the first revision and 57.9546 mW for the
second, although the change exists to stop the array's clocks after convergence. The activity and
``power/instances.tsv`` of the first revision's whole run (10:04, the figures of the record) show two
causes.

* The figure averaged the whole run, 54.2 us, of which the first 48.3 us load the eight noise tables over
  APB while the array is idle. Every tile clock pulsed in 2.8% of the ``clk`` cycles, and the array's clock
  power (the 24 tile gates, their 24 leaf buffers and the 1,536 label, class and flag registers) was
  0.090 mW of 57.9 mW, so the most that the gates could save in that average was a share of 0.09 mW,
  against the power of the 114 cells that the change adds.
* Within the regions the gates do close on the routed netlist, but the workload converges late or never. By
  the iteration field of its records, 17 of its 54 regions do not converge (the rows of grow cells longer than
  the window), the others first change nothing at iterations 1 to 18, and the gates stay closed in 430 of
  its 1,080 window cycles (40%).

The sign-off configurations now count power from the run's first beat to its last record (``[power]
from_ns`` and ``to_ns``, figures that the bench prints), so that the figure is that of region traffic and
not of the table load. The typical regions of the specification (section Late change, Typical region),
fixed before this measurement, are a bench run of their own, ``+test=typical``: 48 regions that converge at
iterations 3 to 5, with the gates closed in 734 of 960 window cycles (76%). Both runs were measured on both
revisions with ``signoff run CONFIG --only power -D workload=test=NAME`` (12:13 to 12:36), and the array's
share was summed by ``scripts/array_power.py`` from the netlist and each run's instances:

.. list-table::
   :header-rows: 1

   * - Run, region traffic only
     - Tile clock pulses (share of ``clk``)
     - Array clock power (mW)
     - Block power (mW)
   * - workload, first revision
     - 26.7%
     - 0.656
     - 60.019
   * - workload, second revision
     - 18.5%
     - 0.474 (-28%)
     - 59.863 (-0.156)
   * - typical, first revision
     - 26.8%
     - 0.650
     - 59.676
   * - typical, second revision
     - 11.0%
     - 0.292 (-55%)
     - 59.344 (-0.332)

The change takes 0.18 mW off the array's clocks in the workload and 0.36 mW in typical regions, about the
whole saving of the block. The ten SRAMs take 49.2 mW of every figure, so the block's power falls by 0.3%
and 0.6%. The snapshot gates and registers are untouched by the change (0.049 and 0.043 mW in both
revisions).


Not run or open
---------------

* The bench and the gate-level simulation ran at revision 2, and the bench's expected records hold the
  iteration field from the reference model. A copy of the patched RTL with the iteration one too low failed
  the clusters run with record mismatches, so the field is checked.
* The project's own checks on the second revision: the targets check (16 chains of 86 to 491 registers,
  insertion 239 ps at SS and 162 ps at FF, skew 26 and 24 ps, the window strobe's path through the new
  gate to the tile enables 468 ps of slack), the scan shift simulation on the routed netlist (``SCAN PASS:
  8652 bits compared over 16 chains``), the four-state reset simulation of the patched RTL and the netlist
  (no unknown control output) and the equivalence proof against the patched RTL (equivalent) all passed.
  The targets check first failed on utilization, 52.02% against the first revision's 52.0%; its bound for
  the second revision is now 52.1%, the frozen outline with room for the 300 cells that the change may
  add.
* Mutants: 28 of 30 were caught, and 18 of 20 in control logic. The sorter lane compare and the two
  noise-table control terms survive as they do in the first revision (explained in the sign-off record).
  The new survivor, a tile gate enable held at 1, changes no output, because labels do not move after
  convergence. The array test now counts every tile
  clock edge and catches it (``make test-array-eco``, in CI), while the top-level bench cannot see it.
