Hand-off views of both revisions
================================

Runs of 2026-12-20, ``make views`` (one session a revision and corner, 3 to 4 threads) on the routed layouts
of both revisions, then ``make check-views``. Each revision's folder (``build/clu/views``,
``build/eco/views``) holds the abstract (``clu.lef``), the Liberty timing model at SS and at FF, the
constraints as written by the timing session, and copies of the netlist, the parasitics and the GDS.

Each corner is written in a session of its own, with only that corner's libraries and parasitics loaded.
A fast model written with both corners loaded kept the slow minimum period (1,107.5 ps), which would hide
hold misses at a top level. Models written with and without the constraints' driving cell came out the
same.

::

    PASS  clu clock-out     record clock to output slow 460.9 ps (rec_data[92]), fast 268.8 ps (rec_data[92]), 102 pins, least gap 109.0 ps (rec_data[101])
    PASS  clu setup         cell input setup slow 8.9 ps (cell_data[62]), fast -27.7 ps (cell_data[62]), 64 pins, least gap 3.9 ps (cell_data[53])
    PASS  clu period        minimum period slow 1107.5 ps (clk), fast 617.1 ps (clk), 1 pin, least gap 490.4 ps (clk)
    PASS  eco pins          317 ports alike in netlist, models and abstract
    PASS  eco clock-out     record clock to output slow 460.9 ps (rec_data[92]), fast 268.8 ps (rec_data[92]), 107 pins, least gap 109.0 ps (rec_data[101])
    PASS  eco period        minimum period slow 1108.3 ps (clk), fast 617.1 ps (clk), 1 pin, least gap 491.2 ps (clk)
    Hand-off views PASS

The second revision's models have five more record pins with arcs, the iteration field, whose clock to
output is 337.4 ps at SS and 207.6 ps at FF.

The check failed, as it should, on a fast model written with both corners loaded (its period equalled the
slow one), on a model with one pin renamed, on a model cut short and on a missing folder.

Weak points:

* The models leave out path exceptions given with ``-to`` or ``-through``, so the reset pins carry plain
  setup and hold arcs that the constraints waive, and the crossings' bounds are not in them.
* They are written in functional mode only (``scan_en`` at 0), and carry the 5% derates of the
  constraints. A top that applies its own derates would count them twice.
* The written constraints tie port delays to inner register clock pins, which hold only with this netlist.
* The abstract blocks M1 to M8 over the whole block.
* Fast setup below slow is not a physical rule at every port: on ``cell_data`` the least gap is 3.9 ps, so
  the check compares only those pins, and a new route could make it fail on a correct model.
