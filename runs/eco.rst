The late change on the routed database
======================================

Run of 2026-12-20, ``make eco eco_gds`` at 8 threads on the routed, filled database of the first revision
(commit 56876ee's layout, rebuilt by make), then ``signoff run signoff/clu_eco.toml -j 8 --record``. The
patch and the script are those of commit cda1869. The script was later moved behind the tool layer's
incremental step and run again at 3 and at 8 threads: each wrote a DEF of the same SHA-256.

What the script did
-------------------

The window strobe reaches the 24 tile gates through its buffers and the enable logic that synthesis built
from the class-write, rank-load, window and reset terms. The script traced that logic from the gates back
to the registers and found 65 gates that the strobe reaches. 24 drive only tile enables or gates that are
changed in place, and take the gated strobe directly. 41 also feed the cells' own load logic, and were
copied for the tile gates, so that the cells still see the plain strobe.

::

    Gate enables: 65 cells reached by the strobe, 24 changed in place, 41 copied
    Register u_sequencer.quiet_iteration[0] before u_sequencer.front_cycle_q[6]$_SDFFE_PP0P_, 0.9 um apart
    Register u_summer.ctx_iteration[0] before u_noise_bank.write_data_q[111]$_DFFE_PP_, 30.6 um apart
    Register u_summer.rec_iteration[0] before u_summer.ctx_region[0]$_DFFE_PP_, 10.1 um apart
    Late change: 114 cells added
    Change placed and routed: overflow 0.0 edges 0 violations 0 setup 76.41 hold 5.90 tns 0.0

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
sign-off's count), with no router violation. The 15 registers took the clock leaves of the chain registers
they stand in front of. Chain 4 took ten of them and chain 10 five, to 491 and 486 registers.

The context registers landed 30 um from the nearest chain register: they start at the centre of what they
connect to, between the sequencer and the summer, and the nearest free sites there lie beside the noise
tables' write-data root. Their clock leaf is that root's, and their paths have slack.

Sign-off
--------

The first whole run (05:15) failed one check, ``exceptions``, which reported six of the crossing
exceptions in ``constraints/clu_func.sdc`` as matching no path. The constraints file had been edited while
that run was going (a trial of the hand-off views, since undone), so the run read two versions of it. The
check alone on the same layout then passed (``--only exceptions``, 26 exceptions, 324 endpoints), and a
second whole run with ``--record`` (06:21, inputs of the same SHA-256 as the first) gave:

::

    PASS  equiv        6 of 6 items passed, 370 s
    PASS  frozen       7 of 7 items passed, 446 s
    PASS  slack        36 of 36 items passed, 683 s
    PASS  lvs          7 of 7 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 956 s
    PASS  bench        11 of 11 items passed, 982 s
    PASS  power        4 of 4 items passed, 1832 s
    PASS  gatesim      14 of 14 items passed, 1873 s
    PASS  ir           2 of 2 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2415 s
    PASS  mutants      2 of 2 items passed, 2525 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS clu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] figures were 114 cells added, 6 removed, none resized or moved, and 225 nets rerouted, so the
``late_change_cells`` goal (cells added and moved, at most 300) read 114.

The [frozen] check holds the ports, the clock tree, the placement of every first-revision cell, the pins,
their order and the outline to the first revision's final DEF. Its exceptions are the six removed cells and
the 15 new registers, which the clock tree check sees as new sinks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First revision (03:50, 56876ee)
     - Second revision
   * - setup, func, SS (ps)
     - +86.3
     - +85.5
   * - hold, func and scan_shift, FF (ps)
     - +8.4
     - +5.3
   * - placed cells
     - 55,370
     - 55,478
   * - cell area (um2)
     - 7,614
     - 7,628
   * - utilization
     - 51.98%
     - 52.02%
   * - registers in synthesis
     - 7,301
     - 7,316
   * - wire length (um)
     - 529,716
     - 532,395
   * - power on the workload, TT (mW)
     - 57.95
     - 57.95
   * - static IR drop, worst rail
     - 2.23%
     - 2.23%
   * - clock latency, skew (ps)
     - 204, 16
     - 204, 16
   * - mutants caught
     - 29 of 30
     - 28 of 30

The worst hold path moved: the five context registers joined the clock leaf of the noise tables'
write-data root, whose latency rose by about 3 ps, so the scan path from ``write_data_q[255]`` into
``write_data_q[80]`` on that leaf now has 5.3 ps. It meets the margin-free sign-off check, though it is
the least margin of the block.

The sign-off power figure did not move. The change saves clock edges in the array only, in window cycles
after convergence, and the power figure is dominated by the ten SRAMs (49.2 mW). The array test counts the
window cycles in which the second revision holds every tile clock: 57 of 160, 142 of 180 and 128 of 280 in
its three cases, so the array's registers see 36 to 79% fewer window edges there. No figure of the saving
in mW was made.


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
