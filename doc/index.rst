============
Oristano-CLU
============

Oristano-CLU is the topological cell clusterer of one slice of the trigger processor. It takes a region of
calorimeter cells from the router every 96 cycles, classifies each cell against a per-cell noise table,
grows clusters from the 16 most energetic seeds over a fixed window of 20 iterations, and sends one record
per cluster to the merger. It is a flat block on ASAP7 at 850 MHz, with ten SRAM macros and an APB3 port on
its own 100 MHz clock. The specification estimates about 50,000 placed cells, and the layouts hold 54,171 in
the first revision and 54,286 in the second (release 1.6 runs).

* `Specification <spec.rst>`_: function, schedule and latency, resets, scan, clocking and floorplan.
* `Interface <interface.rst>`_: ports, port timing, streams, APB registers, resets and requests that meet.
* `Design review <design_review.rst>`_: the faults found in the plan, their fixes and the tests that cover
  them.
* `Restructuring of the label recurrence <restructuring.rst>`_: the label cell's restructured minimum,
  flag and offered label, why each is cycle-exact, and their proof.
* `Integration <integration.rst>`_: outline, pins and abstract, power and static drop, clock, resets, scan,
  the two revisions, the SRAM views and layout, and the hand-off timing models.
