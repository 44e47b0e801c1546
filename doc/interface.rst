======================
Oristano-CLU interface
======================

The block has two clock domains. The core (``clk``) takes the cell stream from the router and sends
cluster records to the merger, with no backpressure on either stream. The APB bridge (``pclk``) gives
software the registers and the noise-table window. This document gives what is seen at the ports and
registers. The function behind them, the record layout, the stream error rules and the clocks are in the
Oristano-CLU specification. R is ``ETA_ROWS`` and B = 8 R is the number of beats in a region (64 at R = 8).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``cell_valid``
     - in
     - 1
     - clk
     - a beat is on the stream
   * - ``cell_first``
     - in
     - 1
     - clk
     - the beat is beat 0 of a region
   * - ``cell_region``
     - in
     - 3
     - clk
     - region number, read with ``cell_first``
   * - ``cell_data``
     - in
     - 64
     - clk
     - four cells, lane k at bits ``16k+15:16k`` as {gain[1:0], energy[13:0]}
   * - ``rec_valid``
     - out
     - 1
     - clk
     - a record is on the stream (registered)
   * - ``rec_last``
     - out
     - 1
     - clk
     - last record of the region (registered)
   * - ``rec_data``
     - out
     - 128
     - clk
     - record (registered), layout in the specification, section Record layout
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, asynchronous to ``clk``. It may stop between accesses, never while one is in flight.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``psel``
     - in
     - 1
     - pclk
     - APB select
   * - ``penable``
     - in
     - 1
     - pclk
     - APB enable
   * - ``pwrite``
     - in
     - 1
     - pclk
     - APB write
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data (registered)
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer done (registered)
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer error, only with ``pready`` (registered)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in func
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - chain inputs, ``scan_in[15]`` on pclk
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - chain outputs, ``scan_out[15]`` on pclk; 0 in the RTL

All inputs are sampled at the rising edge of their clock, and all outputs change after it.


Port timing
===========

Budgets count from the mean clock arrival at the registers, with a minimum of 0 in each direction. Every
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 18 14 30

   * - Ports
     - Mode
     - Clock
     - Budget
   * - ``cell_valid``, ``cell_first``, ``cell_region``, ``cell_data``
     - func
     - clk
     - input delay 530 ps
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - func
     - clk
     - output delay 470 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - func, scan_shift
     - pclk
     - input delay 4.5 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - func, scan_shift
     - pclk
     - output delay 4.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - scan_shift
     - clk
     - 4.5 ns each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - func
     - clk
     - as the cell and record streams
   * - ``scan_in[15]``, ``scan_out[15]``
     - func, scan_shift
     - pclk
     - 4.5 ns each way
   * - ``scan_en``
     - scan_shift
     - clk, pclk
     - input delay 4.5 ns
   * - ``scan_en``
     - func
     - none
     - held at 0 by case analysis
   * - ``rst_n``, ``presetn``
     - func, scan_shift
     - none
     - asynchronous (specification, section Clock-domain crossings)


Cell stream
===========

A region is B beats on consecutive cycles. Beat 0 has ``cell_first`` high and the region number on
``cell_region``. The other beats have ``cell_first`` low, and ``cell_region`` is not read on them.
``cell_first``, ``cell_region`` and ``cell_data`` are not read in a cycle with ``cell_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 16 36

   * - Cycle
     - ``cell_valid``
     - ``cell_first``
     - ``cell_region``
     - ``cell_data``
   * - 0
     - 1
     - 1
     - region
     - cells 0 to 3
   * - b, 1 to B-1
     - 1
     - 0
     - any
     - cells 4b to 4b+3
   * - until the next region
     - 0
     - any
     - any
     - any

The spacing between regions and the acceptance, abort, drop and stray-beat rules are in the specification,
section Cell stream rules and errors. An event on the pins shows in its counter and status bit within 8
cycles, and a region that did not converge shows by the cycle in which its first record would leave.


Record stream
=============

A region's records leave in fixed cycles after its first beat (specification, section Schedule and
latency), on consecutive cycles in ascending label order, with ``rec_last`` high on the last one. A region
with no cluster sends nothing, and an aborted region sends nothing. The records of two regions never
touch, because the region spacing is far longer than a burst of at most 16 records.

``rec_last`` is 0 and ``rec_data`` is all zero in every cycle in which ``rec_valid`` is 0. There is no
backpressure, so the merger must take a record in every cycle that has one.

In the metal-only revision, a region accepted with ``CTRL.DROP_UNCONVERGED`` = 1 that does not converge
(its records would carry the converged bit 0) sends nothing: ``rec_valid`` and ``rec_last`` stay 0 and
``rec_data`` stays zero in all of its record cycles. It still sets ``STATUS.NOCONV`` and counts in
``CNT_NOCONV``, in the same cycles as before. A region that converges, and any region accepted with the bit
at 0, sends its records unchanged.


APB
===

Handshake
---------

A transfer starts at the ``pclk`` edge that samples its setup phase and ends at the edge that samples
``pready``. A read returns the register as it stands, and a write takes effect, in one core cycle between
those two edges. Every bound and order below counts from those two edges.

The bridge is an APB3 slave. It starts an access at a ``pclk`` edge at which ``psel`` is high and it is
idle, whatever the level of ``penable``, so that an access whose setup phase fell in a reset is still
seen in its access phase. It holds address, write flag and write data, raises a level request to the core,
and ends the transfer when the core's synchronized acknowledge rises. ``pready`` is high for one cycle,
with ``penable`` high, and ``prdata`` and ``pslverr`` are valid in that cycle. The bridge then drops the
request and waits for the acknowledge to fall before it starts another access, so one access is in flight
at a time and accesses are carried out in bus order.

* ``pslverr`` is 0 in every cycle in which ``pready`` is 0.
* ``prdata`` carries the read data with ``pready`` on a read. It is 0 with ``pready`` on a write or on a
  transfer ended with ``pslverr`` by the ready level, and holds its value between transfers (0 after an
  APB reset).
* Every register lives in the core domain, so every access goes through the handshake.
* An access to any address but ``TABLE_CMD`` ends within 10 ``pclk`` cycles of the edge that samples its
  setup phase. A table command ends within 20.
* The core also drives a ready level to the bridge. It is 0 from edge F+4 of any core reset (section
  Resets) until edge L+45 at least, and after that until the core has seen the request low, and 1
  otherwise. Each low therefore lasts at least 41 ``clk`` cycles, and the bridge sees every core reset
  before the core can take an access again. A request that the core first sees less than 24 cycles after
  the level rose may have been started on the bridge's copy from before the reset (``pclk`` stopped during
  it), so the core does not take it and drops the level again until the request falls. While the bridge's
  synchronized copy is 0 and the acknowledge is not up, it ends a waiting access with ``pslverr`` = 1 and
  drops its request. It judges an access so only from two edges after its setup phase was sampled, on a
  copy taken at or after that edge, whether its request is already up or not, since the copy before it
  may be from before a ``pclk`` stop. Until two
  edges after an APB reset the synchronized copies hold no real sample, and the bridge makes an access wait
  rather than refuse it.
* The acknowledge ranks above the ready level. The core holds it through a core reset until it has seen
  the request low, and acknowledges a table write whose macro writes at edge F+2. So an access that the
  core has carried out ends normally, and one that ends with ``pslverr`` has not been carried out.
* The core's synchronizer of the request has no reset and follows the request through a core reset, so a
  request that was up across the reset holds the ready level low and is refused, never taken as new with
  the registers cleared.
* If ``psel`` or ``penable`` falls while the request is up, which only a master reset on its own can cause,
  the bridge drops the request without a response. The access may or may not have been carried out, but a
  table command still waiting for its table is not.

APB registers
-------------

Byte addresses, 32-bit registers. Bits not listed read 0 and ignore writes. Writes to read-only registers
are ignored and complete without error. An address not in the table reads 0 with ``pslverr`` = 1, and a
write to it is ignored with ``pslverr`` = 1. Every register returns to its reset value on a core reset,
and an APB reset alone changes none.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 13 27 27

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Side effects
   * - 0x000
     - ID
     - RO
     - 0x434C_0106 (R = 6), 0x434C_0206 in the second revision, 0x434C_0306 in the metal-only revision
     - [31:16] 0x434C; [15:8] revision, 0x01 in the base, 0x02 after the late change and 0x03 in the
       metal-only revision; [7:0] R
     - none
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE; [1] DROP_UNCONVERGED in the metal-only revision
     - both read at each first beat; ENABLE = 0 makes every first beat a drop; a region accepted with
       DROP_UNCONVERGED = 1 that does not converge sends no record
   * - 0x008
     - STATUS
     - RW1C
     - 0
     - [0] ABORT, [1] DROP, [2] STRAY, [3] NOCONV, each sticky
     - a 1 written clears the bit; a set in the same cycle wins
   * - 0x00C
     - NEIGHBOR_MODE
     - RW
     - 0
     - [0] row ``BOUNDARY_ROW-1``, [1] row ``BOUNDARY_ROW``
     - taken when a region is accepted
   * - 0x010
     - CNT_ACCEPTED
     - RO
     - 0
     - [31:0] accepted regions
     - counts up, wraps at 2^32
   * - 0x014
     - CNT_DROPPED
     - RO
     - 0
     - [31:0] dropped regions
     - as above
   * - 0x018
     - CNT_ABORTED
     - RO
     - 0
     - [31:0] aborted regions
     - as above
   * - 0x01C
     - CNT_STRAY
     - RO
     - 0
     - [31:0] stray beats
     - as above
   * - 0x020
     - CNT_NOCONV
     - RO
     - 0
     - [31:0] regions that did not converge
     - as above
   * - 0x040
     - TABLE_ADDR
     - RW
     - 0
     - [5:0] word, [10:8] table
     - none; not changed by a command
   * - 0x044
     - TABLE_CMD
     - WO, reads 0
     - 
     - [31:0] command: 1 write, 2 read, other values do nothing
     - 1 writes the staging word into the addressed table word; 2 reads that word into the staging word;
       the transfer ends when the command is done
   * - 0x060 to 0x07C
     - STAGE0 to STAGE7
     - RW
     - 0
     - STAGEi holds bits ``32i+31:32i`` of the 256-bit staging word
     - a read command overwrites all eight

The staging word has the layout of a noise-table word (specification, section Noise tables). A table
command uses the table only in cycles in which the classifier does not read it, so it waits while a region
of that table is being classified, and the classifier is never delayed.


Resets
======

Each reset input is sampled at the rising edges of its own clock. For a reset pulse, F is the first edge
at which the input is sampled low and L the last. The domain's registers take their reset values at edges
F+2 to L+2, and the domain runs normally from edge L+3.

Core reset (``rst_n``, edges of ``clk``):

* Beats sampled up to edge L+2 are lost. A beat sampled at edge L+3 or later is judged by the stream rules,
  and since ``CTRL.ENABLE`` is then 0, a first beat is a drop until software sets it again.
* ``rec_valid`` is 0 from edge F+2 until the first record of a region accepted after the reset. A record
  burst that the reset cuts ends without ``rec_last``.
* An APB access that is waiting when the reset starts, or that starts during it, ends with ``pslverr`` = 1
  within 60 ns of edge F or of its own start, whichever is later, and is not carried out. An access that
  the core had already acknowledged ends normally, and so does a table write whose macro writes at edge
  F+2. A register write made that way is then undone by the reset, and a table write stays.
* An access that starts less than 100 ns after edge L may end either way, with ``pslverr`` = 1 or served by
  the core after its reset. An access that starts 100 ns or more after edge L is served.

APB reset (``presetn``, edges of ``pclk``):

* ``pready`` and ``pslverr`` are 0 and ``prdata`` is 0 from edge F+2. No transfer completes during the
  reset, and the bridge drops its request at edge F+2.
* The core abandons an access it has not acknowledged, so a table command waiting for its table is never
  carried out. An access it had already acknowledged stays done.
* An access in the two ``pclk`` edges after the reset waits. If the core is then in reset, it ends with
  ``pslverr`` as during any core reset, and otherwise it is served. So an access on the bus at edge L+3,
  including one whose setup phase came in the first ``pclk`` cycle after ``presetn`` rose, is served
  normally while the core is out of reset, and ends within 10 ``pclk`` cycles of edge L+3.
* The core and both streams run on undisturbed.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table command and the classifier's read of the same table
     - The command waits and the classifier is never delayed. A command whose transfer has ended before the
       region's first beat is on the pins applies to every beat of it. One whose transfer starts after that
       beat waits for the region's last read. Between the two either, the same for every beat. Commands on
       other tables do not wait.
   * - A write to ``NEIGHBOR_MODE`` while a region is in flight
     - The region keeps the value it was accepted with, and the write takes effect at the next accepted
       region. A write whose transfer has ended before a region's first beat is on the pins applies to that
       region. One whose transfer starts after that beat applies from the next. Between the two the order
       is free.
   * - A write to ``CTRL`` and a first beat
     - As for ``NEIGHBOR_MODE``. A region that is already open always finishes. ENABLE and
       DROP_UNCONVERGED are taken together, so a region sees both bits of the same write.
   * - A write to ``CTRL.DROP_UNCONVERGED`` between a region's first beat and its records
     - The region keeps the value it was accepted with, and its records are sent or dropped by it. The
       write applies from the next accepted region.
   * - A core reset while a region accepted with ``CTRL.DROP_UNCONVERGED`` = 1 is in flight
     - The reset cuts the region as any core reset does (section Resets), so it sends no record, and its
       converged state is never judged. The bit reads 0 from edge F+2, so regions accepted after the reset
       send their records until software sets it again.
   * - An APB reset with ``CTRL.DROP_UNCONVERGED`` = 1
     - The bit stays 1, and regions go on being dropped when they do not converge.
   * - A counter or ``STATUS`` read in the cycle the value changes
     - The read returns the old value, and the next read shows the change.
   * - A write of 1 to a ``STATUS`` bit in the cycle a new error sets it
     - The set wins and the bit stays 1. Bits without a new error are cleared as written.
   * - Two errors in one cycle
     - Each is counted and flagged once (specification, section Cell stream rules and errors).
   * - A waiting APB access and a core reset
     - The access ends with ``pslverr`` = 1 and the bridge drops the request. It is not carried out.
   * - A waiting APB access and an APB reset
     - The transfer ends without ``pready``. The core abandons it, and a waiting table command is dropped.
   * - A table read (``TABLE_CMD`` = 2) and a table write by another command
     - Commands are carried out one at a time in bus order, so they never overlap. A read after a write to
       the same word returns the written data.
   * - A write to ``TABLE_ADDR`` or a staging register and a command
     - They never overlap, for the same reason. A command uses the values written before it.
