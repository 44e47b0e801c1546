Clock tree runs
===============

The clock tree stage starts from the placed design at six eta rows (about 53,000 cells, 7,301 flops, ten
fakeram macros, 24 tile gates and 24 snapshot gates in the label array). Figures are from the stage's own
reports on placement estimates, setup late at the slow corner and hold early at the fast corner. Latency is
the clock network delay at register and macro clock pins, rise edge, early derate for the minimum and late
for the maximum, so the spread includes the derates.

Stock tree, 2026-12-19 23:11, from c4704b7
------------------------------------------

A tree built by the tree builder from the clock port, with the SRAM clock pins taken off before it and put
back on the port net after, as a reference.

::

    network latency u_noise_bank.g_table[4].u_sram.u_macro/clk   1747.22
    latency 215.91 1747.22, skew 1531.30

The registers saw 228 to 285 ps at the slow corner and 138 to 175 ps at the fast one, which is what a designed
tree has to match. Put back on the port net, each SRAM hangs on an unbuffered wire across the die, 1.5 ns
late. The macros must go onto the register tree, next to the leaves that clock their address registers.

Trunk and taps, 2026-12-19 23:14 to 23:28, from c4704b7
-------------------------------------------------------

The first tree had a scripted trunk from the corner pin to the array centre, four quadrant buffers under it
for the tile gates, and a west and an east branch of taps for the other registers, with the tree builder on
the taps and gates only.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slow latency (ps)
     - Result
   * - 1
     - trunk buffer every 50 um, LVT
     - up to 369
     - five trunk stages at about 30 ps each; over the 350 ps cap
   * - 2
     - trunk buffer every 100 um
     - 258 to 356
     - the hub carried 63 fF and took 73 ps
   * - 3
     - one trunk span of 179 um
     - 273 to 371
     - the long wire is slower than the buffer it saves
   * - 4
     - SLVT tree cells and gates, taps of at most 200 registers
     - 215 to 328
     - a fifth off the insertion; taps still uneven
   * - 5
     - one leaf buffer under each tile gate
     - array 251 to 270, band 282 to 348
     - the array is even, the band is not

The taps themselves were the fault. Each branch drove 16 to 20 taps over a 100 by 115 um zone, so a tap's
arrival followed its distance from the branch buffer, and the builder balanced each tap's leaves but not the
taps against each other or against the array. The builder then got the whole net below the hub, with the
tile gates and their leaf buffers kept as built. It counts the time behind each gate, so the gated registers
are balanced against the rest: 265 to 278 ps late at the slow corner, a spread of 13 ps, and 7 ps earlier
than the stock tree at the latest register.

SRAM clocks, 2026-12-19 23:25 to 23:48, from c4704b7 and 2f9d10c
----------------------------------------------------------------

A copy of the address registers' own leaf buffer, halfway to the macro, left the energy memories 34 ps late,
since their address registers stand 85 um away in the summer. Each macro now gets a BUFx16f beside its pin, fed
from the net above the ungated leaf nearest to the pin. A first version took the nearest leaf of any clock and
hung three macros on the pclk tree at 131 ps, so the search now runs only below the hub. A version that picked
the level above the leaf by trial, to put each macro 10 ps ahead of its registers, loaded the upper tree nets
with the long feed wires and moved the summer's registers to 316 ps, so it was dropped. The macros now arrive 8 to
17 ps after their address registers, and the hold repair covers their inputs.

Clock rule, 2026-12-20 00:44, from 2af37cc
------------------------------------------

The first full runs gave the trunk and upper tree nets a rule at double width and spacing. The router kept
none of it: it writes a wide clock wire at the least width, as taper without the rule's spacing, because the
via cuts under it would have to be as wide as the metal. 2,390 um of the ruled wire went out as taper. The
rule is now double spacing at the default width, and only 13 um are tapered, next to pins.

Final stage, 2026-12-20 01:19, from 729a1c7
-------------------------------------------

Trunk of three BUFx16f from the corner pin to the array centre (139.7, 91.5), 179 um. 175 tree buffers below
the hub, 48 gate leaf buffers, 10 SRAM buffers, and a tree of its own for pclk. 74 trunk and upper tree nets
at double spacing. The builder's own figures for the hub's tree, registers and gated registers alike:

::

    Latency 109.4 - 123.2 ps, skew 13.7 ps, largest slew at a register 44.0 ps, wire 10052 um

From the stage report, with the corner pin's own delay, the trunk and the derates:

::

    slow  222.98         network latency u_label_array.g_eta[2].g_phi[20].u_cell.snap_q[2]$_DFF_P_/CLK
    slow          300.46 network latency u_noise_bank.g_table[6].u_sram.u_macro/clk
    u_noise_bank.g_table[6].u_sram.u_macro: slow 300.5 ps, fast 188.4 ps; its 6 address registers 277.7 and 169.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - After repair
   * - WNS setup, slow (ps)
     - +89.4 (ideal clocks)
     - +75.3
     - +72.4
   * - TNS setup (ps)
     - 0
     - 0
     - 0
   * - Worst hold, fast (ps)
     - +23.3 (ideal clocks)
     - -26.9
     - +10.0
   * - Cells (no taps, macros or fillers)
     - 53,310
     - 53,310
     - 54,337
   * - Insertion, slow (ps)
     - 
     - 223 to 300 rise, 236 to 318 fall
     - same
   * - Insertion, fast (ps)
     - 
     - 155 to 217 rise, 166 to 236 fall
     - same
   * - Hold buffers added
     - 
     - 
     - 1,147
   * - SLVT share
     - 
     - 4.9%
     - 2.2%

The latest sinks are the SRAM clock pins, 11 to 23 ps after their address registers on these estimates. Over
all sinks, macros included and with the derates between early and late, the spread is 77 ps on the rising
edge and 83 ps on the falling edge at the slow corner, and 62 and 70 ps at the fast one. After routing it is
59 to 63 ps at the slow corner and 45 to 51 ps at the fast one, and sign-off reads 19 ps of skew and a mean
latency of 206 ps (see the routing runs).

What failed or is unchecked:

* On placement estimates the falling-edge spread at the slow corner is 83 ps, over the 80 ps limit, because
  the SRAM clocks are late. Routed and extracted, it is within the limit. Moving the SRAM buffers up one tree
  level to make the macros early was tried and dropped (see above).
* The clock-gating checks read up to 109 ps of setup skew here (102 ps routed) between the tile gates' clock
  pins and their enable registers, since the gate and its leaf buffer stand before the registers by design.
* Placement estimates read the write-data wires into the SRAMs 80 ps slower than extraction, so the hold of
  these inputs is only known after routing (see the routing runs).
