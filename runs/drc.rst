A wider DRC sample
==================

Sign-off DRC runs the kit's deck on a sample of the die, 87 of its 432 windows (24 by 18, about 9.6 by
9.9 um each), drawn from the run's seed. Every whole run draws the same ones, so the check ran alone with
six further seeds on each revision's final GDS: seeds 2 to 5 on 2026-12-20 between 10:23 and 13:00, at 3
or 4 threads each, and seeds 6 and 7 later that day:

::

    signoff run signoff/clu.toml --only drc --seed N -j 3 --out build/signoff/drc_clu_seedN
    signoff run signoff/clu_eco.toml --only drc --seed N -j 3 --out build/signoff/drc_clu_eco_seedN

The GDS files were those of the final DEFs of SHA-256 5934860749e5... (first revision) and c7c4c4b7756b...
(second revision, commit ffc6ce5). ``scripts/drc_windows.py`` names each window that a run checked by the
tile of the die that holds its centre, and counts the tiles over the runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Seed
     - Result
     - Markers of the stock rules (not judged)
     - Windows new to the runs above
     - Die covered so far
   * - first
     - default (whole run of 10:04)
     - PASS, 0 violations
     - 46,377
     - 87
     - 20.1%
   * - first
     - 2
     - PASS, 0 violations
     - 43,717
     - 36
     - 28.5%
   * - first
     - 3
     - PASS, 0 violations
     - 47,622
     - 35
     - 36.6%
   * - first
     - 4
     - PASS, 0 violations
     - 44,338
     - 13
     - 39.6%
   * - first
     - 5
     - PASS, 0 violations
     - 44,795
     - 15
     - 43.1%
   * - first
     - 6
     - PASS, 0 violations
     - 44,353
     - 10
     - 45.4%
   * - first
     - 7
     - PASS, 0 violations
     - 45,132
     - 8
     - 47.2%
   * - second
     - 2
     - PASS, 0 violations
     - 43,970
     - 87
     - 20.1%
   * - second
     - 3
     - PASS, 0 violations
     - 47,808
     - 46
     - 30.8%
   * - second
     - 4
     - PASS, 0 violations
     - 44,488
     - 22
     - 35.9%
   * - second
     - 5
     - PASS, 0 violations
     - 44,937
     - 22
     - 41.0%
   * - second
     - 6
     - PASS, 0 violations
     - 44,492
     - 11
     - 43.5%
   * - second
     - 7
     - PASS, 0 violations
     - 45,304
     - 10
     - 45.8%

Seeds 6 and 7 ran on 2026-12-20 from 20:12 to 21:00, four runs side by side at 3 threads each, on the
same GDS files. With the default draw, which the second revision's whole runs also check (6 windows not
in its six seeds), each revision has now been checked on 204 of the 432 windows (47.2%); after the first
four seeds it was 186 (43.1%). No run found a marker outside
the rules that stock blocks break, so no new marker came of the wider sample. The same seed drew the same
windows on both revisions but one. An even draw would have added about 55 and 53 new windows at the first
revision's seeds 4 and 5, where 13 and 15 came, so the draw favours some windows over others. Seeds 6 and
7 added 10 and 8 windows on the first revision, so further seeds were not run: at that rate the die would
take dozens of runs of 40 minutes each.

Not run: the deck on the whole die, and on the windows that no seed drew (228 of 432). The SRAMs are
black boxes in every window, as in the whole runs. The window count was seen to fail once, on a run folder
with no window GDS (``error: no window GDS in build/signoff/eco_slack/drc``).

Derivative and speed grade
--------------------------

The derivative's sign-off DRC covered the default draw of 87 windows. Seeds 2 to 7 ran on its final GDS
(release 1.1, DEF SHA-256 a850a263ff02...) on 2026-12-21, two at a time at 3 threads, beside the speed
grade's layout runs, from 06:50 to 09:00:

::

    signoff run signoff/clu_lp.toml --only drc --seed N -j 3 --out build/signoff/drc_clu_lp_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers of the stock rules (not judged)
     - Windows new to the runs above
     - Die covered so far
   * - default (release run of 1.1)
     - PASS, 0 violations
     -
     - 87
     - 20.1%
   * - 2
     - PASS, 0 violations
     - 45,896
     - 36
     - 28.5%
   * - 3
     - PASS, 0 violations
     - 49,495
     - 32
     - 35.9%
   * - 4
     - PASS, 0 violations
     - 45,748
     - 13
     - 38.9%
   * - 5
     - PASS, 0 violations
     - 46,676
     - 14
     - 42.1%
   * - 6
     - PASS, 0 violations
     - 46,074
     - 11
     - 44.7%
   * - 7
     - PASS, 0 violations
     - 46,410
     - 12
     - 47.5%

The derivative has now been checked on 205 of the 432 windows, against 204 for each released revision.
The speed grade's final GDS (layout a3, DEF SHA-256 b55bdcb2f216..., equal to the release run's) had the
sign-off's default draw of 87 windows in its release run, with 0 violations and 48,289 stock markers. Seeds 2
to 7 were started on it at 09:00 beside the release runs, twice: the first time the disk filled, the second
time they were stopped after memory ran out and the kernel had killed a sign-off run. They were not started
again before the release, so the speed grade stands at 87 of 432 windows (20.1%), below the 204 of the other
layouts.

Speed grade with spares and metal revision (release 1.3)
---------------------------------------------------------

The speed grade's base with its spare pool (DEF SHA-256 2d8c24d6e13c..., equal in the working tree and the
release clone) had the sign-off's default draw in its whole run of 7bf7889's layout, and seeds 2 to 8 ran
on its final GDS in the working tree on 2026-12-21, at 2 or 3 threads beside other runs:

::

    signoff run signoff/clu_fast.toml --only drc --seed N -j 3 --out build/signoff/drc_clu_fast_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers of the stock rules (not judged)
     - Windows new to the runs above
     - Die covered so far
   * - default (whole run, 14:15)
     - PASS, 0 violations
     - 49,527
     - 87
     - 20.1%
   * - 2
     - PASS, 0 violations
     - 47,160
     - 38
     - 28.9%
   * - 3
     - PASS, 0 violations
     - 49,404
     - 28
     - 35.4%
   * - 4
     - PASS, 0 violations
     - 47,836
     - 16
     - 39.1%
   * - 5
     - PASS, 0 violations
     - 47,427
     - 13
     - 42.1%
   * - 6
     - PASS, 0 violations
     - 47,059
     - 10
     - 44.4%
   * - 7
     - PASS, 0 violations
     - 47,404
     - 10
     - 46.8%
   * - 8
     - PASS, 0 violations
     - 47,784
     - 9
     - 48.8%

Seeds 6 and 7 were stopped twice by a watchdog that ends DRC runs when free memory falls under 4 GB, which
happened at the peaks of the release runs (17:16 and 19:15), and ran again from 19:19 to 20:22 at 2 threads.
Seven draws reached 202 of the 432 windows (46.8%), two short of the 204 of the released revisions, so
seed 8 ran too (20:55 to 21:15, 7 threads). The speed grade's base with spares has now been checked on
211 of the 432 windows (48.8%), with no violation outside the rules that stock blocks break.

The metal revision's changes lie in 24 windows, found by comparing its GDS with the speed grade's layer by
layer (``make drc-metal``): M2, V1, V2 and M3 differ, and no other layer. Sign-off's draw cannot be pointed
at them. The default draw and seeds 2 to 8 would check 19 of the 24 (the same seed draws the same windows on
both layouts, which share the die), and none of them checks c06r06, c07r05, c14r05, c15r05 or c17r05.
The gap stays open, for a reason of the tool (tool: sign-off DRC cannot be pointed at chosen windows). It
cannot stand in ``signoff/pending``, whose rows must name a check of the configuration, and a row on the
DRC check, which passes on its draw, would have to be removed; a row with the key ``clu_metal:drc_windows``
was refused (``SIGNOFF ERROR: signoff/pending: clu_metal:drc_windows must name one check of this
configuration``). The project's own check stands in: ``scripts/drc_change.py`` clips each of the 24 windows, with a 1 um halo,
from both GDS, runs the kit's deck (``asap7.lydrc``) on each clip and compares the markers of each rule.
On the metal layout of 01c29be7f657 (2026-12-21, 32 minutes at 3 threads):

::

    c07r05  base 553  changed 553  new 0  gone 0
    c18r07  base 802  changed 802  new 0  gone 0
    DRC CHANGE PASS: 24 windows, 0 new markers

It was seen to fail on a copy with one M2 bar planted 10 nm from a new wire in window c07r05 (``DRC CHANGE
FAIL: 24 windows, 1 new markers in c07r05``, rule M2.S.1) and on a missing input. Its limits: markers are
matched by rule and box within 1 nm, the deck drops some spacing markers on edges of 36 nm or less (an 18 nm
stub beside a wire gave no marker), rules that reach beyond the 1 um halo see a cut neighbourhood in both
clips, and the SRAMs are black boxes. The layout was then rebuilt with four duplicate V1 vias removed
(DEF b2b85bc6ac8f..., ``runs/metal.rst``); a via drawn twice gives the same GDS shape, so the check's
windows and markers do not change. The metal revision's release run drew the sign-off's default 87
windows on it (``runs/release.rst``).


Release 1.4
-----------

The five layouts of release 1.4 were laid out anew (``runs/release.rst``). Each had the sign-off's default
draw of 87 windows in its whole run, with no violation. Seeds 2 to 4 then ran on the final GDS of the first
revision, the second, the derivative and the speed grade in the working tree on 2026-12-22, from 18:01 to
18:53, five runs at a time at 3 threads each:

::

    signoff run signoff/NAME.toml --only drc --seed N -j 3 --out build/signoff/drc_NAME_seedN

All twelve gave PASS with no violation outside the rules that stock blocks break. Markers of those rules (not
judged), and windows by ``scripts/drc_windows.py``:

.. list-table::
   :header-rows: 1

   * - Layout (final DEF)
     - Default draw
     - Seed 2
     - Seed 3
     - Seed 4
     - Windows checked
   * - first revision (42550c8b40d3...)
     - 46,705
     - 44,688
     - 48,390
     - 45,825
     - 170 of 432 (39.4%), the default draw's 87 and 38, 31 and 14 new
   * - second revision (0e84a0334bb5...)
     - whole run of the clone
     - 44,888
     - 48,624
     - 46,031
     - 154 of 432 (35.6%) in the three seeds
   * - derivative (1d65b397cfee...)
     - whole run of the clone
     - 45,715
     - 49,800
     - 45,274
     - 154 of 432 (35.6%) in the three seeds
   * - speed grade (27c931dbbf3e...)
     - whole run of the clone
     - 46,337
     - 49,474
     - 47,676
     - 152 of 432 (35.2%) in the three seeds; 167 (38.7%) with the metal revision's default draw
   * - metal revision (af59108c6fba...)
     - 48,819
     -
     -
     -
     - 87, and the 24 windows of the change by ``make drc-metal``: no new marker

The folders of the clone's whole runs are not on this machine, so their default draws are not counted in
the coverage of the second revision, the derivative and the speed grade. The default draw is not quite the
same on two layouts of one die: the first and metal revisions' share 84 of their 87 windows. Not run on the
new layouts: seeds 5 to 8, and the deck on the whole die.

Release 1.5
-----------

The five layouts of release 1.5 were laid out anew (``runs/release.rst``). Each had the sign-off's default
draw of 87 windows in its whole run, with no violation. Seeds 2 to 4 then ran on the final GDS of the first
revision, the second, the derivative and the speed grade in the working tree from 22:33 on 2026-12-22 to
01:01 on 2026-12-23, up to three runs at a time at 3 threads each, beside the whole runs:

::

    signoff run signoff/NAME.toml --only drc --seed N -j 3 --out build/signoff/drc_NAME_seedN

All twelve gave PASS with no violation outside the rules that stock blocks break. Markers of those rules (not
judged), and windows by ``scripts/drc_windows.py`` over the whole run and the three seeds:

.. list-table::
   :header-rows: 1

   * - Layout (final DEF)
     - Default draw
     - Seed 2
     - Seed 3
     - Seed 4
     - Windows checked
   * - first revision (fc64094a6319...)
     - 47,079
     - 45,224
     - 47,538
     - 44,976
     - 175 of 432 (40.5%)
   * - second revision (bb749db9cd12...)
     - 47,238
     - 45,409
     - 47,782
     - 44,782
     - 175 of 432 (40.5%)
   * - derivative (3fdb88b3947e...)
     - 47,911
     - 45,244
     - 49,450
     - 46,094
     - 171 of 432 (39.6%)
   * - speed grade (65a5116a272c...)
     - 47,653
     - 46,109
     - 49,135
     - 48,756
     - 166 of 432 (38.4%); the metal revision's default draw adds none
   * - metal revision (12aec40a30f9...)
     - 47,653
     -
     -
     -
     - 87, and the 39 windows of the change by ``make drc-metal``: no new marker

The metal change now lies in 39 windows (24 on release 1.4's layout), on M2, V1, V2 and M3 only; sign-off's
draw still cannot be pointed at them (tool: the draw comes from a seed; the command's help was read again at
release 1.5 and gives no setting for it). Not run on the new layouts: seeds 5 to 8, and the deck on the
whole die.

Release 1.6
-----------

The first revision, the second and the derivative were laid out anew from the new synthesis
(``runs/release.rst``); the speed grade and the metal revision kept release 1.5's layouts, so their rows
above still hold. Each new layout had the sign-off's default draw in its whole run in the clean checkout,
with no violation. Seeds 2 to 4 then ran in that checkout on the same GDS files from 05:08 to 07:16 on
2026-12-23, at 3 threads, one or two at a time, with the command above. All gave PASS with no violation outside the rules
that stock blocks break.

.. list-table::
   :header-rows: 1

   * - Layout (final DEF)
     - Default draw
     - Seed 2
     - Seed 3
     - Seed 4
     - Windows checked
   * - first revision (24dc8f6da329...)
     - 46,789
     - 45,620
     - 47,977
     - 45,042
     - 174 of 432 (40.3%)
   * - second revision (f3377d64257b...)
     - 46,944
     - 46,065
     - 48,166
     - 45,180
     - 174 of 432 (40.3%)
   * - derivative (ac372dc978ab...)
     - 49,437
     - 47,545
     - 50,514
     - 47,674
     - 172 of 432 (39.8%)

Not run on the new layouts: seeds 5 to 8, and the deck on the whole die.
