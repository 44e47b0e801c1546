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
