================================
Core reset and the APB handshake
================================

The bench's ``core_reset`` run gained three sweeps (release 1.4): writes to ``TABLE_ADDR`` set up 0 to
40 ns after core resets of one to three edges, table writes that wait for their table while a reset of
one or two edges lands around the region's last table read, and one-edge resets at nine offsets around
the first record of a burst. On the RTL of release 1.3 the run failed, stopping at 25 errors in the
first sweep, and the causes below lie in the bridge, the register block and the summer that every
revision shares.

Causes
------

* The ready level fell at the first reset edge and rose again as soon as the core saw the request low,
  3.5 ns later after a one-edge reset at 850 MHz. The bridge started a write on its old copy of the level,
  the core took it, and the bridge then saw the short low and ended the transfer with ``pslverr``.
* The reset cleared the acknowledge at once, so an acknowledge raised less than a ``pclk`` period before
  the reset was never seen, and the bridge refused a table write that had been done. A table write whose
  macro wrote at the first reset edge was never acknowledged at all.
* ``send_select`` in the summer had no reset. After a one-edge reset it still picked a label, and the
  output register loaded that label's sums with ``rec_valid`` 0.

Fix
---

* The core's request synchronizer has no reset, and the acknowledge falls only once the request has been
  seen low, through a reset too. A table write whose macro writes at the first reset edge is acknowledged
  at that edge.
* The ready level stays low for 40 cycles after the reset ends, and the copy to the bridge follows two
  cycles later, so it falls after any acknowledge that the reset can leave standing. The bridge ranks the
  acknowledge above the ready level.
* ``send_select`` is reset.

A further weakness was found by reasoning on that fix: ``pclk`` may stop between accesses, and a core
reset during the stop leaves the bridge's synchronized copies from before it. ``tests/pclk_stop`` was
written to show it (``make test-pclk-stop``, ``make test-pclk-stop-fast``). It stops ``pclk`` at the end
of an access, two idle edges later, or 25 ns after edge L, gives a core reset of one to three edges,
starts ``pclk`` again 20 to 120 ns after edge L in 0.37 ns steps, and sets up a write to ``TABLE_ADDR``
at the first or second edge: 4,470 trials, each checked for ``pslverr`` against the register's value,
the 10-cycle bound and the 100 ns rule. It found two faults:

* A write set up at the second edge started on the old copy and was refused on the first edge's sample of
  the low, although the core had taken it 12 cycles after the level rose.
* With the old copy at 0, every write at the first two edges was refused, even 100 ns and more after the
  reset.

The core now refuses a request that it first sees within 24 cycles of the level's rise, and drops the
level again until the request falls. By the estimate in the register block's comment 7 cycles and one
``pclk`` period serve (17 cycles at 1 GHz), and 12 failed the test. The bridge
refuses a new access only two edges after its setup phase, on a sample of the level taken during it.

Results
-------

Runs of the simulator on 2026-12-22, on the RTL of each commit and, for the bench, on the RTL of all five
levels (the speed grade and the metal revision at 1.000 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL of release 1.3 and 80f093c
     - RTL of 0de0210
   * - bench, ``+test=core_reset``
     - fails each sweep (25 errors at the first, e.g. ``write to TABLE_ADDR set up 14.3 ns after edge L
       of a 1-edge core reset ended with pslverr, yet TABLE_ADDR reads 0000042d``)
     - passes on all five levels, ``reset sweep: 216 pulses, pslverr at most 44.7 ns after edge F``
   * - every other bench run
     - passes
     - passes on all five levels
   * - ``make test-pclk-stop``
     - 80f093c: 792 of 4,470 trials fail; ecbd3ab (12-cycle guard): 414 fail
     - 4,470 trials, 1,728 refused, 2,742 served, none failed; 33,018 at 0.05 ns steps, none failed
   * - ``make test-pclk-stop-fast`` (1.000 ns)
     - ecbd3ab: 450 of 4,470 fail
     - 4,470 trials, 1,221 refused, 3,249 served, none failed; 33,018 at 0.05 ns steps, none failed

The pclk stop test covers the RTL only, writes to one register, resets of one to three edges and setup at
the first two edges. Reads, table commands and APB resets during the hazard, and the netlists, are not
covered by it. Its port monitor and time-out were never triggered.

A stop at the ready level's fall (release 1.5)
----------------------------------------------

The fix above left one case. With ``pclk`` running through a core reset and stopped right after the first
edge at which the bridge's synchronizer samples the ready level low, the synchronizer's first flop holds
the low across the stop and its second still holds the high from before the reset. At the first edge
after the restart the bridge started the access on the high and raised its request; at the next edge it
read the first flop's stale low and ended the transfer with ``pslverr``, while the core, out of its reset
for long enough, had taken the request and carried the write out. The count of edges that made the bridge
refuse a new access only on a sample taken during it was cleared while the request was up, so it did not
cover this path.

``tests/pclk_stop`` gained that stop (the fourth, ``+stop=3``): the core reset runs with ``pclk`` running,
``pclk`` stops right after the first rising edge at which the core's ready level to the bridge is low,
and starts again 30 to 120 ns after edge L in 0.37 ns steps, with the write set up at the first or second
edge, 1,458 trials more. The bridge now refuses an access, whether its request is up or not, only on a
copy of the level taken at or after the edge that sampled its setup phase; the count starts again at the
setup of an access that follows one dropped without ``pready``.

Runs of the simulator on 2026-12-22:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL of release 1.4 (0de0210)
     - RTL with the bridge's fix
   * - ``make test-pclk-stop``
     - 354 of 5,928 trials fail, all at the new stop with setup at the first edge: every such write is
       refused (729 of 729), and from a restart 76.6 ns after L on the register holds the written value
     - 5,928 trials, 2,265 refused, 3,663 served, none failed
   * - ``make test-pclk-stop-fast`` (1.000 ns)
     - 447 of 5,928 fail (the speed grade's RTL with the bridge of release 1.4)
     - 5,928 trials, 1,542 refused, 4,386 served, none failed
   * - sign-off bench (first revision, ``--only design,bench``)
     - passes
     - passes

At the new stop a write set up at the first edge is now refused only up to a restart 76.2 ns after edge
L, and served from there on. The test still covers the RTL only, writes to one register and sets up at
the first two edges; reads, table commands, APB resets during the hazard and the netlists are not covered
by it.
