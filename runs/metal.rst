==================================
Metal-only revision (release 1.3)
==================================

The metal-only revision ``clu_metal`` is the 1 GHz speed grade with ``CTRL[1]`` DROP_UNCONVERGED and the
ID 0x434C_0306, made from the spare pool of the speed grade's base with wiring on V1 to M3 (specification,
sections Spare cells and Metal-only revision). The script ran on 2026-12-21 on the speed grade's routed
database, whose final DEF has SHA-256 2d8c24d6e13c..., first at 7bf7889 (DEF 01c29be7f657..., the same at 4
and 8 threads, in the working tree and the release clone) and then, after the fix of section Sign-off, at
a1b29dd (DEF b2b85bc6ac8f...). The figures of the edit below are the first run's; the fix removed four
duplicate vias and changed nothing else.

What the script did
-------------------

The change adds three registers. ``u_regs.ctrl_drop`` is the CTRL bit, ``u_stream_in.region_drop`` takes
it when a region is accepted, and ``u_sequencer.back_drop`` is set at the snapshot when that region has not
converged, which keeps ``u_sequencer.emit_start`` from starting its records. The script finds by name each
register of the speed grade that the change reads or drives, maps every gate of the new and changed cones
onto the free spare of its kind nearest to the centre of the pins that it connects, and gives each new
register the spare flop nearest to the register whose logic it joins. It used 25 of the pool's 192 logic
gates, no buffer or delay cell, and 3 of its 21 flops:

::

    Gate read_data_8          OR2   on spare_stream1_or2_0            40.5 um from the centre of 3 pins
    Register u_regs.ctrl_drop on spare_regs0_sdfh_0, leaf clknet_leaf_86_clk_trunk_23980
    Metal change: 25 gates and 3 registers from the pool
    Nets: 25 new, 56 pins cut, 27 loads branched

.. list-table:: Spare gates used (edit log of the run)
   :header-rows: 1
   :widths: 30 10 32 14 14

   * - Function
     - Gate
     - Spare cell
     - Group
     - Distance (um)
   * - ``idle_or_ack``
     - NAND2
     - ``spare_apb0_nand2_0``
     - apb0
     - 12.0
   * - ``not_live_1``
     - OR2
     - ``spare_apb0_or2_0``
     - apb0
     - 12.6
   * - ``live``
     - NOR2
     - ``spare_apb0_nor2_1``
     - apb0
     - 0.5
   * - ``write_ctrl_select``
     - NOR2
     - ``spare_apb0_nor2_0``
     - apb0
     - 17.8
   * - ``write_ctrl``
     - AND2
     - ``spare_apb0_and2_0``
     - apb0
     - 1.7
   * - ``write_ctrl_bar``
     - NAND2
     - ``spare_apb0_nand2_1``
     - apb0
     - 12.2
   * - ``noconv_bar``
     - INV
     - ``spare_apb0_inv_0``
     - apb0
     - 12.4
   * - ``next_drop_bar``
     - AO22
     - ``spare_regs0_ao22_0``
     - regs0
     - 15.3
   * - ``next_drop``
     - NOR2
     - ``spare_regs0_nor2_0``
     - regs0
     - 22.1
   * - ``ctrl_read_bar``
     - OR2
     - ``spare_regs0_or2_0``
     - regs0
     - 9.6
   * - ``read_bar``
     - NAND2
     - ``spare_array0_nand2_0``
     - array0
     - 13.6
   * - ``ctrl_read``
     - NOR2
     - ``spare_array0_nor2_0``
     - array0
     - 17.6
   * - ``read_data_1``
     - OR2
     - ``spare_array0_or2_0``
     - array0
     - 16.2
   * - ``id_read``
     - NOR2
     - ``spare_array0_nor2_1``
     - array0
     - 13.9
   * - ``drop``
     - INV
     - ``spare_array0_inv_0``
     - array0
     - 9.8
   * - ``accept_bar``
     - INV
     - ``spare_array0_inv_1``
     - array0
     - 16.5
   * - ``read_data_8``
     - OR2
     - ``spare_stream1_or2_0``
     - stream1
     - 40.5
   * - ``region_hold``
     - NOR2
     - ``spare_array3_nor2_0``
     - array3
     - 10.9
   * - ``next_region_drop``
     - AO22
     - ``spare_array3_ao22_0``
     - array3
     - 23.2
   * - ``drop_taken``
     - NOR2
     - ``spare_array3_nor2_1``
     - array3
     - 21.4
   * - ``next_back_drop``
     - OR2
     - ``spare_array3_or2_0``
     - array3
     - 5.2
   * - ``emit_start``
     - AND2
     - ``spare_sequencer0_and2_0``
     - sequencer0
     - 10.9
   * - ``back_keep``
     - NOR2
     - ``spare_sequencer0_nor2_0``
     - sequencer0
     - 29.4
   * - ``back_keep_bar``
     - NAND2
     - ``spare_summer0_nand2_0``
     - summer0
     - 29.1
   * - ``back_held``
     - INV
     - ``spare_summer0_inv_0``
     - summer0
     - 26.8

Distances are Manhattan, from the spare's origin to the centre of its pins. All but one gate lie within
30 um. ``read_data_8`` (the OR gate in front of the ID read-data register) took the stream group's OR gate at
40.5 um, because the APB and registers groups each hold one OR2 and both were already taken.

.. list-table:: New registers
   :header-rows: 1
   :widths: 30 26 14 30

   * - Register
     - Spare flop
     - Group
     - Clock leaf (sinks)
   * - ``u_regs.ctrl_drop``
     - ``spare_regs0_sdfh_0``
     - regs0
     - ``clknet_leaf_86`` (32)
   * - ``u_stream_in.region_drop``
     - ``spare_sequencer0_sdfh_1``
     - sequencer0
     - ``clknet_leaf_19`` (31)
   * - ``u_sequencer.back_drop``
     - ``spare_sequencer0_sdfh_0``
     - sequencer0
     - ``clknet_leaf_19`` (31)

The flops hung on these leaves since the speed grade's clock tree was built, and they keep their places in
the scan chains, so the tree and the chains are as before (sinks counted on the speed grade's DEF).

Nets and layers
---------------

* 25 new nets were routed whole.
* 56 pins were cut from 31 nets: 53 spare inputs left their tie nets, and the data inputs of
  ``u_regs.bus_rdata[1]``, ``u_regs.bus_rdata[8]`` and ``u_sequencer.emit_start`` left their old nets for
  the new OR and AND gates. A cut removes the net's via onto the pin (V1 with its M1 and M2 pads), and the
  rest of the net's wire stays. On the two sequencer flops the tie's M2 wire was also trimmed back.
* 27 loads were branched onto 18 existing nets (the three flops' output nets among them) by 22 new branch
  wires, each from the net's pin nearest to its loads.

The router laid 1,015 um of wire for the new nets and branches, 723 um on M2 and 291 um on M3, with 90 V1
and 481 V2 vias.

No existing wire was rerouted. The change altered V1, M2, V2 and M3, and no M1 shape, since the vias' M1
pads lie within the cells' pins (the layer comparison of the two GDS files, DRC record). M4 to M9 and V3 to
V8 carry the clock tree above its leaves and the supply straps and are held. Sign-off's frozen check passed
on all 18 items, the held layers included.

The router runs in a scratch design in which every other net is fixed. Two attempts were made (the lane's
layout log):

* Attempt 1 (``route_1``) left markers on two branches, both on M2 against neighbouring design wires: an
  end-of-line keep-out (two markers) on the branch from ``_067081_/D`` to ``spare_array0_nor2_1/B``, and a
  short on the branch from ``_066559_/B2`` to ``spare_regs0_ao22_0/A2``, a pin that the router reported as
  walled in. The check put those two source pins on the avoid list.
* Attempt 2 (``route_2``) took the next source pins, ``_054127_/A`` and ``_055306_/A``, and was clean on
  the change's nets ("check: the change's nets are clean in the scratch route"). The splice then wrote the
  layout.

Both attempts also reported minimum-area markers (17 in attempt 2) on the fixed wires of existing nets, which
the check does not count, since the scratch design redraws those wires. The DRC of the windows that the change
touches found no new marker (DRC record).

.. image:: metal_change.png
   :width: 480
   :alt: the metal change's wiring, highlighted over the macros of the routed speed grade

The wiring lies along the south of the core, between the registers group (x = 76 um) and the sequencer
group (x = 166 um), with one M3 run north to the summer group (y = 100 um) for ``back_keep_bar`` and
``back_held``. The flow's antenna check found no violation.

Timing
------

The worst paths of the block are those of the speed grade, to the picosecond. The new paths have wide
margins, so no delay cell of the pool was needed for hold:

.. list-table:: Worst slack (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Speed grade
     - Metal revision
   * - setup at SS, sign-off
     - +71.4
     - +71.4
   * - hold at FF, sign-off
     - +8.4
     - +8.4
   * - setup at FF and hold at SS, sign-off
     - +297.2 and +26.6
     - +297.2 and +26.6
   * - setup at SS and hold at FF, the flow's own timing after routing
     - +61.92 and +9.19
     - +61.92 and +9.19

.. list-table:: New and changed register inputs, sign-off slack (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (data input)
     - Setup SS, before
     - Setup SS, after
     - Hold FF, before
     - Hold FF, after
   * - ``u_regs.ctrl_drop``
     -
     - +631.1
     -
     - +33.5
   * - ``u_stream_in.region_drop``
     -
     - +250.4
     -
     - +45.1
   * - ``u_sequencer.back_drop``
     -
     - +401.3
     -
     - +43.0
   * - ``u_sequencer.emit_start``
     - +565.0
     - +492.2
     - +40.4
     - +49.2
   * - ``u_regs.bus_rdata[1]``
     - +545.6
     - +473.4
     - +31.1
     - +63.5
   * - ``u_regs.bus_rdata[8]``
     - +537.0
     - +453.2
     - +30.0
     - +65.1
   * - ``u_sequencer.event_noconv``, whose input net the change branches
     - +561.8
     - +514.2
     - 
     - 

Sign-off figures are the functional mode's endpoint tables of the two whole runs of 2026-12-21. The metal
run was stopped before it wrote its report (section Sign-off), so its worst slacks are read from those
tables, after its slack check had passed (33 of 33). The flow's figures are the finish stage of each layout.
The flow's own reports of the worst paths (``metal_setup.txt``, ``metal_hold.txt`` against the speed grade's
``final_setup.txt``, ``final_hold.txt``) list the same paths, with slacks within 0.6 ps (a few APB bridge
paths beside the new wires), and none of them runs through the change. Those reports give only the worst
paths of each clock, so the new paths' figures come from sign-off's tables.

Sign-off
--------

Release 1.3's whole run of the metal revision (``make signoff`` in the release clone of 6726dbd, 6 threads,
16:27 to 19:05) passed 29 checks and failed one, the routing rules:

::

    FAIL  routing      4 of 5 items passed, 6207 s
            fail rules/Cut_Short/V1: 4 in .../clu_metal/routing/violations.txt: _006863_ at 95.985 52.227 um,
            _006879_ at 95.391 61.983 um, _024438_ at 93.312 54.495 um and 1 more
    PASS  faults       4 of 4 items passed, 2721 s
    SIGNOFF FAIL clu_metal (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt,
    levels, record

Each of the four is a V1 via placed twice at the same point on the same net: once by the net's own wire,
on the pin from which a branch starts, and again by the router's scratch session, which starts the branch
with a via of its own on that pin. The splice kept both. A cut drawn twice is the same shape in the GDS, so
DRC, LVS and the changed-window check did not see it, but the rules check counts overlapping cuts as a
short. The splice now drops the router's copy of a via that the net already has at that point (a1b29dd),
and the rebuilt layout (DEF SHA-256 b2b85bc6ac8f...) differs from the first only by those four via lines;
its flow timing is the same to the picosecond. The four nets are the branches' sources ``_006863_``
(``u_regs.state[1]``'s term), ``_006879_`` (the CTRL select), ``_024438_`` (the old read-data term of bit 1)
and ``spare_sequencer0_sdfh_1_scan`` (``region_drop``'s inverted output).

The record of that run (04ea1be) gave the metal revision's figures, and ``signoff run
signoff/clu_metal.toml --release -j 6`` ran on the rebuilt layout in the release clone at 04ea1be:

The release run passed, 31 checks with nothing open (19:09 to 21:21):

::

    PASS  frozen       18 of 18 items passed, 634 s
    PASS  slack        33 of 33 items passed, 828 s
    PASS  routing      5 of 5 items passed, 4676 s
    PASS  gatesim      22 of 22 items passed, 5333 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 2012 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS clu_metal: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal the record run's: setup +71.4 ps at SS, hold +8.4 ps at FF, 40.450 mW on the workload,
drop 1.55% on VDD and 1.77% on VSS, ``metal_only_cells`` 0.

Mutants meet their bars on the patched RTL, 28 of 30 and 19 of 20 in control logic, with the speed grade's
three survivors. One of the 30 was drawn in the new logic: ``u_sequencer.snapshot`` held at 1 as the
condition of ``back_drop <= region_drop & ~all_clear``, caught by ``drop_resets``. The four planted faults
(``metal/faults``) each fail the bench: ``no_read_back`` in ``registers``, ``ignore_convergence`` and
``sampled_every_cycle`` in ``drop_traffic``, and ``drop_not_reset`` in ``drop_resets`` ("CTRL after the
core reset: read 00000002 from 004, expected 00000000").

Own checks
----------

The lane's own checks ran by hand in the release clone on the rebuilt layout (19:10 to 19:45), with the
lane's commands, since the lane's queue had been stopped (``runs/release.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - targets (``make LAYOUT=fast check-targets`` with the metal configuration)
     - TARGETS PASS: 53,848 cells and 554 spares, SLVT 5.9%, utilization 51.84%, chains 87 to 484,
       insertion 279 and 178 ps, skew 41 and 30 ps over 7,256 sinks, as the speed grade
   * - slot (``make check-slot-metal``)
     - SLOT PASS: die, rows, pins, macros and every supply shape as the speed grade's DEF
   * - scan shift on the routed netlist
     - ``SCAN PASS: 8411 bits compared over 16 chains``
   * - four-state reset simulation, patched RTL and routed netlist
     - 284 samples each, no unknown control output
   * - equivalence of the routed netlist with the patched RTL (``make equiv-metal``)
     - not passed: INCONCLUSIVE (exit 2) after 529 s, no relation found between the registers (tools
       notes, section Equivalence); sign-off's own equivalence check passed
   * - array test, tile clocks and schedule proofs on the patched RTL, with its own bench copy
     - 3 passed, 3 passed, both proofs pass and both bad copies fail
   * - gate-level runs of the new bit (``make test-metal-gates``)
     - METAL GATES PASS: the three drop runs pass on the routed netlist, and the copy with
       ``spare_sequencer0_sdfh_0``'s data input tied low fails all three
   * - SRAM clocks on the routed netlist, with the metal bench
     - SRAM CLOCKS PASS: the good netlist passes its four runs, and each bad copy fails as it must
   * - hand-off views (``make views``, ``make check-views``)
     - Hand-off views PASS on all five layouts, the metal revision's rebuilt from the fixed layout

Peak memory
-----------

``scripts/peak_memory.sh`` measured each whole run: 16.9 GB at 4 threads in the working tree beside the
speed grade's run, 17.9 GB in the release's record run and 23.6 GB in its release run, both at 6 threads.

Not run or open
---------------

* ``make equiv-metal`` has no answer and is not passed (above).
* The DRC windows that the change touches are checked by the project's own comparison, not by sign-off,
  which cannot be pointed at them (``runs/drc.rst``, ``signoff/pending``).
* The speed grade's eight bench runs were not simulated on the metal netlist by the project's own test;
  sign-off's gate-level check ran its workload runs on it.

Release 1.4: the change on the new base
=======================================

The speed grade was laid out anew in release 1.4, with the fix of the core reset handshake in its RTL, so
the script ran again on the new base (release clone at 650a982, 2026-12-22). It took 25 gates and 3
flops of the pool, as before, from the groups apb0, regs0, array0, array3, sequencer0 and stream1, each
gate 0.3 to 34.6 um from the centre of its pins, and made 25 new nets, 56 pin cuts and 27 branched loads:

::

    Register u_regs.ctrl_drop on spare_regs0_sdfh_0, leaf clknet_leaf_54_clk_trunk_23861
    Register u_stream_in.region_drop on spare_apb0_sdfh_0, leaf clknet_leaf_84_clk_trunk_23861
    Register u_sequencer.back_drop on spare_sequencer0_sdfh_1, leaf clknet_leaf_89_clk_trunk_23861
    Metal change: 25 gates and 3 registers from the pool
    Nets: 25 new, 56 pins cut, 27 loads branched

The new base showed three weaknesses of the routing script that the base of release 1.3 had not:

* A cut pin could stay shut in by the wiring that had led to it. Over ``u_sequencer.emit_start/D`` the old
  net's M2 landing, its V2 and an M3 riser remained once the V1 was cut, and the router stopped with no
  access point for the pin. Over a spare flop's D pin a tie net's M2 jog did the same. The script now
  drops, from the cut point, the M2 wires and the via up to M3 that lead nowhere else. It keeps M3, and
  keeps a wire that runs into another pin's via, since that via needs the wire to enclose it. A first
  version that took such wires left 10 V1.M2.EN.2 markers, which ``make drc-metal`` found.
* A branch's source landing is left out of the scratch session so that the router can reach the pin, and
  the router drew other new nets over two of them. The extraction of the finished layout then stopped on
  four nets that touched. The splice now measures each restored landing against the other new wiring and,
  within one spacing, gives the branch another source in the next attempt.
* Sign-off's extraction found a branch apart from its net, although the session that made the layout
  extracted it whole: the branch ran along the net's own M2 wire from the source pin's via. The final DEF
  is now read afresh and extracted in each attempt (``flow/metal_extract.tcl``), and a branch whose loads
  lie in another piece than its source gets another source.

The build took four attempts: two where the scratch route left a violation on a branch (both sources on
``_061534_``), one whose two landings were crowded, and a fourth that was clean and whole. Six attempts are
now allowed.

That layout (DEF dc130859b0f0...) still failed sign-off's parasitics check on ``_000529_`` and ``_006896_``,
each cut off at the branch to its spare gate (``runs/release.rst``, release 1.4). The project's check had read
the DEF once and extracted it with the vias at no resistance. Sign-off writes the DEF out, reads that copy
into a new chip, saves it and extracts the saved database with each cut layer at the kit's via resistance.
Followed step by step on the same layout, the extraction joined both branches after one reading with no via
resistance, and cut both off after sign-off's reading, and also after one reading with the vias' resistance.
Both branches start with an M2 wire that lies on the net's own M2 wire, from the junction at the source
pin (the via on ``_052330_/A``, the M2 pin of ``u_regs.event_accepted_q/SI``) to the branch's via up. With
those two wires taken out of the DEF by hand, the same extraction found both nets whole.

So the check now reads the DEF as sign-off does (``flow/metal_extract.tcl``, in two sessions: write, then
read), and fails on the old layout with both nets. The splice leaves out a branch wire that lies end to end
on the net's own wire, on its layer and track; the branch then meets that wire where its via leaves it. The
metal drawn is the same. The layout was built again on 2026-12-22 (DEF af59108c6fba...): four attempts as
before (two scratch violations on ``_061534_``, one crowded landing), 8 vias and 4 wires already on their
nets dropped, and the check found the 25 new nets and 20 branches whole. Its whole sign-off run with
``--record`` gave SIGNOFF PASS, 30 passed, parasitics 0 of 57,881 loaded nets partial at each corner, and
``make drc-metal`` found no new marker in the 24 windows (``runs/release.rst``, release 1.4).
