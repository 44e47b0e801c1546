Hand-off views of both revisions
================================

Runs of 2026-12-20 on the routed layouts of both revisions: the first revision's final DEF of SHA-256
5934860749e5..., and the second's of c7c4c4b7756b... (commit ffc6ce5, with the new registers on the leaves
of their own logic):

* ``make -j4 THREADS=1 views``, 10:20:37 to 10:21:54 UTC, 16 sessions of one thread, four at a time
  (77 s in all)
* ``make check-views``, 10:27 UTC, 42 of 42 items PASS
* after the SDC reader moved into ``scripts/sdc_commands.tcl``, shared by the sessions and the check, the
  same two commands again at 12:17 UTC: 42 of 42 items PASS

Each revision's folder (``build/clu/views``, ``build/eco/views``) holds the abstract (``clu.lef``), copies of
the netlist, the parasitics and the GDS, and for each mode (``func``, ``scan_shift``) a Liberty model and
hand-off constraints at SS and at FF (``clu_MODE_CORNER.lib``, ``clu_MODE_CORNER.sdc``) with the mode's
inner exceptions (``clu_MODE_inner.sdc``). The folder ``view_checks`` beside it keeps what the check
compares the views with: a plain model of each session, the sign-off constraints as written out, their
environment, and the port slacks of both sets of constraints.

Sessions
--------

Every mode and corner is timed in a session of its own, with only that corner's libraries and parasitics
and that mode's sign-off constraints loaded. A fast model written with both corners loaded kept the slow
minimum period (1,107.5 ps), which would hide hold misses at a top level. Models written with and without
the constraints' driving cells came out the same. A second, short session of each mode and corner times the
netlist with the hand-off constraints, the inner exceptions and the sign-off environment.

In both modes the models have the same arcs. The library's setup and hold checks of the scan flops do not
depend on ``scan_en``, so the numbers differ by 0.15 ps at most (the clock pulse width at FF). The modes
differ in their constraints: the clock periods (1,176 ps against 10 ns for ``clk``), the value of ``scan_en``
and the scan port budgets (530 and 470 ps against 4.5 ns).

Exceptions
----------

The timing model keeps only exceptions given by ``-from`` (``LPN-0006``). The reset bounds run from
``rst_n`` and ``presetn`` to the first stage of their synchronizers, so the session checks that each port
reaches no other register, bounds it as a port alone, and cuts its clock relation from the model. A bound
by ``set_max_delay`` is not carried either: written with ``-from`` alone it still gave a plain setup arc of
-108.0 ps, so the setup arc is cut too. The reset pins now carry no arc, and the bound of 1,176 ps stands in
the hand-off constraints as ``set_max_delay -ignore_clock_latency -from [get_ports rst_n]`` with its hold
waived. The top must apply at the instance pin what the block leaves of it:

.. list-table::
   :header-rows: 1

   * - Pin
     - Left of the bound at SS (ps)
     - At FF (ps)
     - Hold
   * - ``rst_n``
     - 1,093.2
     - 1,135.3
     - none
   * - ``presetn``
     - 1,114.1
     - 1,144.5
     - none

The figures count from the pin through the constraints' driving cell, and are the same in both modes and
both revisions.

The four crossing bounds between ``clk`` and ``pclk`` lie wholly inside the block, and no model arc crosses
between the clocks, so a top that uses the models needs nothing for them. A top that times the netlist
flat sources ``clu_MODE_inner.sdc`` under ``current_instance`` of the block's instance, with its own clocks
named ``clk`` and ``pclk``. In OpenSTA (``sta``), with the first revision's netlist and SPEF in a wrapper,
that took the worst setup slack from -279.1 ps to +158.9 ps. The place-and-route tool, after ``link_design
-hier``, found none of the names under ``current_instance``, and needs them with the instance path.

Derates
-------

The model writer gives the checks (setup, hold, minimum period) the derates of the constraints and leaves the
delay arcs (clock to output, insertion) without them, whatever the constraints say. Written with a late derate
of 1.5 on the first revision, the record clock to output stayed at 460.9 ps while the minimum period rose from
1,107.5 to 1,584.5 ps. The models are kept so, because only that split can be right at a top. A
clock-to-output arc is a sum of late delays, so the top's own 5% on cell delays reproduces the block's. A
setup arc is late data less early clock, which no single derate of the arc can reproduce, so it must carry the
block's.

The top therefore derates the models' delay arcs with its own OCV (``-cell_delay``) and must not derate
their checks (``set_timing_derate -cell_check`` of 1.0 on the instance, where it derates checks elsewhere).
Each model's library comment says the same, and the check compares every arc with the plain model of the
same session.

Hand-off constraints
--------------------

The sign-off constraints count port budgets from the mean clock arrival at the block's registers, and the
written constraints tied them to one inner register's clock pin. The hand-off constraints name only ports
and clocks. Each clock gets a virtual twin (``clk_at_registers``) whose early and late source latency is the
arrival at that register at this corner, and the budgets count from it (first revision; the second's
differ by 0.1 ps at most):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``clk``
     - 185.3 / 216.7
     - 125.4 / 144.8
   * - ``pclk``
     - 93.4 / 108.2
     - 59.9 / 69.2

The latency counts from the clock port through the constraints' driving cell (about 16 ps at SS on the ``clk``
trunk), which the models' insertion arcs leave out. Drivers, loads, uncertainty and derates are the top's and
are left out. Timed with these constraints and the sign-off environment, the netlist gives every input the
slack of sign-off to 0.05 ps, in both modes and revisions. Outputs come out up to 30.9 ps lower at SS and 13.6
ps at FF (``rec_data``), the clock reconvergence credit that the inner register shared with the launching
ones, which a virtual clock can't have.

Check
-----

::

    PASS  clu files         15 views in build/clu/views
    PASS  clu func mode     clocks clk 1176 ps, pclk 10000 ps, case scan_en=0, at both corners
    PASS  clu func derates  312 delay arcs plain, 524 checks derated (least 4.2 ps over plain), at both corners
    PASS  clu func exceptions  4 crossing bounds inner, 2 from ports (rst_n, presetn) with no arcs
    PASS  clu func constraints  ports and clocks only, 1132 port slacks at or below sign-off's, at most 30.9 ps below (rec_data[39] max at slow)
    PASS  clu scan_shift mode  clocks clk 10000 ps, pclk 10000 ps, case scan_en=1, at both corners
    PASS  clu scan_shift period  minimum period slow 1107.5 ps (clk), fast 617.1 ps (clk), 1 pin, least gap 490.4 ps (clk)
    PASS  eco func clock-out  record clock to output slow 460.9 ps (rec_data[92]), fast 268.8 ps (rec_data[92]), 107 pins, least gap 109.0 ps (rec_data[101])
    PASS  eco func period   minimum period slow 1108.7 ps (clk), fast 617.1 ps (clk), 1 pin, least gap 491.6 ps (clk)
    PASS  eco scan_shift constraints  ports and clocks only, 1152 port slacks at or below sign-off's, at most 30.8 ps below (rec_data[64] max at slow)
    Hand-off views PASS

The earlier items (models, pins, clock-out, setup, latency, period) now run for each mode. The check failed,
as it should, on a fast model written with both corners loaded, on a model with one pin renamed, on a model
cut short and on a missing folder. Each new item failed once on a bad input, made in a linked copy of
``build/clu``:

.. list-table::
   :header-rows: 1

   * - Item
     - Bad input
     - What the check printed
   * - mode
     - the functional constraints at SS in place of the shift ones
     - ``slow: clock clk of 1176.0 ps, not 10000.0 ps; slow: case values scan_en 0, not scan_en 1``
   * - derates
     - the plain FF model in place of the delivered one
     - ``fast: checks without derates: cell_first hold_rising, ...; fast: the comment does not state the
       derates``
   * - derates
     - the clock-to-output tables of the SS model scaled by 1.05
     - ``slow: delay arcs not plain: pready rising_edge, pslverr rising_edge, ...``
   * - exceptions
     - an SS model written without the cut, as before
     - ``slow model: rst_n has arcs; slow model: presetn has arcs``
   * - exceptions
     - the inner exceptions without the request crossing
     - ``inner bounds 3, not 4 as in sign-off; inner hold waivers 3, not 4``
   * - exceptions
     - the shift constraints at FF without the bound of ``rst_n``
     - ``fast: no bound of 1176.0 ps from rst_n``
   * - constraints
     - the sign-off constraints as written out, in place of the hand-off ones
     - ``slow: names -reference_pin, get_cells, get_lib_cells, get_pins; slow: cell_first has no -min delay
       on clk_at_registers; ...``
   * - constraints
     - the hand-off constraints at SS without their latencies, timed again
     - ``slow: clk_at_registers has no early and late latency; ...; slow: slack above sign-off: cell_first
       max +216.7 ps, ...``
   * - constraints
     - the SS latencies in the FF constraints
     - ``fast: clk_at_registers latency 185.3 to 216.7 ps outside the model's insertion 124.38 to 156.24 ps``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Views a revision
     - 8
     - 15
   * - Models
     - SS and FF, ``func`` only
     - SS and FF in ``func`` and ``scan_shift``
   * - Reset pins
     - setup and hold arcs, hold waived
     - no arcs, bound in the constraints
   * - Crossing bounds
     - in neither model nor constraints for a top
     - inner exceptions, relative to the block
   * - Derates
     - unstated, checks derated and delay arcs plain
     - the same split, stated in the models and checked
   * - Port budgets
     - from an inner register's clock pin
     - from virtual clocks, ports and clocks only
   * - Check items a revision
     - 6
     - 21

Weak points
-----------

* The check's latency range allows 25 ps over the models' insertion for the clock driver, a margin and not
  a measured figure.
* The port slacks of sign-off and of the hand-off constraints both come from the same tool, and the
  environment of the second run is the one written by the first.
* The check reads the split of the derates as this model writer makes it. Another release that derates
  the delay arcs will fail it, and the top's rule must then be changed.
* The abstract blocks M1 to M8 over the whole block.
* Fast setup below slow is not a physical rule at every port: on ``cell_data`` the least gap is 3.9 ps, so
  the check compares only those pins, and a new route could make it fail on a correct model.
