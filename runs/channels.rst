Table channels
==============

The eight noise tables (fakeram7_64x256) stand in a north and a south row as two facing pairs in each, and
every pair has its pins on a channel of about 16 um. The design review (R8) estimated about five hold buffers
for each table input, or about 2,600 for the 528 inputs of a pair, which would not fit a 12 um channel. The
floorplan answers with 16 um channels and halos of 1 um, with write data held once per bit at the root of the
write bus, and with the address, enable and write-enable registers standing about 30 um from their pins.

Channel report, 2026-12-20 03:21, from 8c89abd
----------------------------------------------

The report reads the routed DEF of the 52% outline, the layout of the sign-off run at 02:17 (Sign-off runs,
layout and logic checks), which was built from ee50f50. It finds each channel from the tables' placed boxes and
pin edges, and counts hold buffers by the names that the hold repair gives them. It ran in 36 s on two threads::

    openroad -exit -no_init -no_splash scripts/channel_report.tcl

::

    tables                  orients   box (um)                             width cells um2  density  hold to tables
    table0 facing table1    MY/R0     (34.33 130.32) (50.33 177.12)        16.00      62.8     8.4%   122       118
    table2 facing table3    MY/R0     (121.83 130.32) (137.83 177.12)      16.00      58.7     7.8%   142       138
    table4 facing table5    R180/MX   (34.33 1.08) (50.33 47.88)           16.00      65.8     8.8%    99        96
    table6 facing table7    R180/MX   (121.83 1.08) (137.83 47.88)         16.00      56.6     7.6%   108       104
    Hold buffers in the channels: 471
    Standard cells over the core outside the macros: 28.7%
    Hold buffers between the table inputs and their registers: 1316, 1013 of them ahead of more than one input
      outside the channels: 860, 860 of them ahead of more than one input

Each channel is 16.00 by 46.80 um. Density is the standard-cell area inside the channel over its area, with
fillers left out and taps counted. The 1 um halos count as channel area, so on the 14 um of rows alone the
density is 8.7 to 10.1%. Of the design's 2,189 hold buffers, 471 lie in the channels and 456 of these drive
toward table inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Design review
     - Routed
   * - Channel width (um)
     - 12
     - 16.00
   * - Hold buffers in a channel
     - about 2,600
     - 99 to 142
   * - Hold buffers in a channel, per pin of its pair
     - about 5
     - 0.18 to 0.26
   * - Hold buffers ahead of all 2,112 table inputs
     - 
     - 1,316
   * - Standard-cell density in a channel
     - 
     - 7.6 to 8.8% (28.7% for the whole core outside the macros)

What met the hold
-----------------

* Write data. 2,040 of the 2,048 write-data pins have a hold buffer between the pin and its root register, up
  to six in series, but most of that delay is shared. The 860 hold buffers ahead of table inputs that lie
  outside the channels each drive toward more than one table, so they sit on the write bus before it branches.
  A one-off query put the 10th to 90th percentile of their positions at x 73 to 99 um and y 74 to 101 um,
  which is the band round the write-bus root between the four channels. The channels keep only the last
  stage near the pins.
* Address and strobes. The 64 registers stand 27 to 32 um from the middle of their pin group, inside the
  channel. Every one of these 64 pins still has two to four hold buffers in series, which is few cells.
* The hold buffer count by name agrees with the repair's own totals for this layout, 1,095 after the clock
  tree and 1,094 after global routing. 40 of them are now BUFx2 or BUFx4 cells. The totals of 1,279 and 2,426
  in Routing runs belong to the earlier 49.4% layout.

The report does not time. On this layout the flow's worst hold at the fast corner over every endpoint is
+8.5 ps, on a scan shift path between two noise-bank registers, and sign-off reads +8.4 ps, so every table
input meets hold by at least that. The per-pin figure of Routing runs (SRAM input hold, +32 ps or more at the
table inputs) comes from an earlier layout.

Channel mouths
--------------

The congestion picture of this layout shows global-route demand against capacity. Read by eye, the channels
run at about 20 to 50%, with a band of about 60 to 70% across the write-data pins halfway along each
channel. No gcell at a mouth reaches the top of the scale. The hottest are a few orange gcells, roughly 80 to
90%, along the pin edges of tables 1 and 5 where the west channels open onto the band. The east channels open
beside the label array, where the band reads 70 to 90% throughout, and their mouths are no hotter than that.
Global routing of this layout ended with no overflowing gcell edge, and its tightest spot lies over table 1,
outside the channels.

What failed or is unchecked:

* Hold slack at each table input was not read on this layout. Only the worst endpoint over the design bounds it.
* The mouth figures are read from the picture's colour scale, and the picture comes from the open tool's global
  router, not from the flow's.
* The report was seen to fail once. With DEF set to a file that does not exist it stopped with
  ``CHANNELS FAIL: can't read missing.def: no such file`` and exit code 1.
