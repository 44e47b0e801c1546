Both revisions from a clean checkout
====================================

``make signoff SIGNOFF_THREADS=8 THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit ef5bd8c,
with an empty home folder and an empty build folder, started 2026-12-20 07:14. The clone has no copy of the
locked limits beside it, so its lock check was not applicable; the working tree's runs compare them.

First revision
--------------

Synthesis and the flow rebuilt a final DEF of the same SHA-256 as the one signed off at 03:50, so the layout
repeats exactly from the committed files at 8 threads.

::

    PASS  bench        11 of 11 items passed, 434 s
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  gatesim      14 of 14 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2601 s
    PASS  mutants      2 of 2 items passed, 2680 s
    SIGNOFF PASS clu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks on it passed: the targets check, the scan shift simulation (``SCAN PASS: 8347 bits
compared over 16 chains``), the four-state reset simulation and the equivalence proof of the routed netlist.
The recorded figures equalled those in ``runs/signoff.csv``.

Second revision
---------------

The first attempt stopped short: ``make signoff`` built the changed layout, but not the patched RTL copy and
its synthesis, which the second sign-off run, the reset simulation and the proof read, and those three
failed on missing files. The target now builds them first (commit 1c04bbb). In the same clone, the second
half of the target was then run on its own (08:26): the patched RTL and its synthesis, the whole sign-off
run with ``--record``, the targets check, the reset simulation and the proof. The changed layout, made by
the script from the rebuilt first revision, has a DEF of the same SHA-256 as the one signed off at 06:21.

::

    PASS  frozen       7 of 7 items passed, 481 s
    PASS  slack        36 of 36 items passed, 726 s
    PASS  bench        11 of 11 items passed, 1326 s
    PASS  gatesim      14 of 14 items passed, 2146 s
    PASS  drc          3 of 3 items passed, 2505 s
    PASS  mutants      2 of 2 items passed, 2606 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS clu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The targets check (utilization 52.02%, chains up to 491), the scan shift simulation (``SCAN PASS: 8652 bits
compared over 16 chains``, from the first attempt), the four-state reset simulation of the patched RTL and
the netlist, the equivalence proof against the patched RTL and the check of both revisions' hand-off views
passed.

