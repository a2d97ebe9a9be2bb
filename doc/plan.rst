Akita-IQ plan
=============

Akita-IQ is the integer issue scheduler of one core of a wide out-of-order
server processor. Rename dispatches up to four micro-ops a cycle. Consumers of
predicted long-latency producers (loads and divides) wait in a slow queue of
eight identical tiles, and every other micro-op waits in an 8-entry fast queue
in the top. A global select issues up to six micro-ops a cycle to six ports.
The block is built in ASAP7 for 800 MHz. The tile is hardened once and placed
eight times around the top, which sits at the corner of an L-shaped outline
around the core's integer register file.

Everything that you see at the ports is specified in the interface
specification (doc/interface.rst). This document gives the structure behind
it: units, pipeline, clocks, floorplan, power grid, budgets and sizes.

Design
------

Parameters
~~~~~~~~~~

The parameters stand in ``rtl/akita_pkg.sv``, except ``ENTRIES``, which is the
default of ``slow_tile`` and is never overridden at an instance.

================  =====  ======================================================
Name              Value  Meaning
================  =====  ======================================================
``TAG_W``         8      physical register tag (256 integer registers)
``AGE_W``         9      reorder-buffer index of 8 bits and a wrap bit
``PAYLOAD_W``     64     opaque micro-op payload
``CLASS_W``       2      port class
``DISPATCH_W``    4      dispatch slots
``ISSUE_W``       6      issue ports
``RETURN_W``      2      return-tag ports
``WAKE_W``        8      wakeup buses, six from the issue ports and two from
                         the return ports
``TILES``         8      slow tiles
``ENTRIES``       25     entries in each tile, from 20 to 28
``FAST_ENTRIES``  8      fast-queue entries
================  =====  ======================================================

``ENTRIES`` moves the size most. Throughput does not change between 20 and 28
entries, only the depth of the window does. It is set once, after the first
synthesis, to bring the placed total nearest 193,000 cells.

Micro-ops and port classes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A micro-op carries two sources (valid, tag and long-latency prediction), a
destination (valid and tag), a port class, its age and a payload. The age
orders micro-ops and selects what a flush removes. The four port classes, the
ports that each may use and the way each announces its result are given in the
interface specification (Port classes). Every port can issue ALU micro-ops, so
all six issue buses can carry a wakeup tag. The two return-tag ports carry
every variable-latency completion, loads and divides alike, and are arbitrated
outside the block.

Units
~~~~~

The top, ``akita_iq``, holds only wiring: ``clock_mux``, the units below and
the eight tiles, instanced in one generate loop (``gen_tile``, instance
``u_slow_tile``). Every unit runs on the clock root.

=================  =====  =====================================================
Unit               Level  Job
=================  =====  =====================================================
``dispatch``       top    registers the dispatch link, reads the ready table,
                          finds dependences inside a group, decodes
                          configuration packets, steers each micro-op, writes
                          the fast queue or one tile, and drives ``disp_ready``
``ready_table``    top    one ready bit per physical register with eight read
                          ports, cleared by dispatched destinations and set by
                          the wakeup buses
``fast_queue``     top    eight entries with a dependency matrix, so that
                          wakeup and select close in one cycle
``global_select``  top    registers the 16 tile candidates, fills the six
                          ports, drives the issue registers, the wakeup buses,
                          and the per-tile wakeup and grant registers
``flush_control``  top    registers flush and reset, keeps the flush window and
                          its age, the settle window after reset, and the
                          per-tile flush and reset registers
``config_regs``    top    issue throttle, port enables and steering threshold;
                          from release 1.2 the tile enables, with their
                          waiting value and flag
``slow_tile``      tile   one bank of ``ENTRIES`` entries in flops, source
                          comparators on all eight wakeup buses, an age matrix,
                          an oldest-first pre-select of two candidates, grant
                          handling and a free-entry count
``clock_mux``      top    clock root multiplexer from an inverter and an AO22
                          of the kit
``clock_gate``     both   one integrated clock gate (ICG) of the kit
=================  =====  =====================================================

Pipeline
--------

The cycle names follow the interface specification. *A* is the cycle in which
a group is on the ``disp_`` pins and accepted at its end, and *D1* and *D2* are
the two cycles after it. W[*t*] stands for the eight wakeup values of cycle
*t*. Bus *p* (0 to 5) is the destination tag on issue port *p* in *t*, valid
for an ALU or BRANCH micro-op with a destination. Buses 6 and 7 are the return
tags that were on the ``ld_`` pins in *t* − 1. The wakeup buses are driven
from copy registers in ``global_select``, so the broadcast fanout never loads
the issue outputs.

Dispatch
~~~~~~~~

==============  ===============================================================
Cycle           Work
==============  ===============================================================
*A*             The group is on the pins, and the input registers take it at
                the end of *A*.
*D1* = *A* + 1  Read the ready table, which holds W up to *D1* − 1 and the
                clears of older groups. Compare the sources with W[*D1*], and
                mark a source written by an older slot of the group as not
                ready. Decode configuration packets. Clear the ready bits of
                the group's destinations at the end of *D1*. Filter by an
                active flush.
*D2* = *A* + 2  Compare the sources with W[*D2*]. Steer by the fast-queue count
                with the group's older fast picks, the threshold and the
                tiles' room. Write the fast queue and load the per-tile
                ``wr_`` registers at the end of *D2*. Filter by an active
                flush.
*A* + 3         A slow write is on its tile's ``wr_`` pins and fills the entry
                at the end of *A* + 3. A fast entry can be selected.
==============  ===============================================================

A source written by an older slot of the same group stays not ready and
ignores W while the group is in flight, because any wakeup of that tag belongs
to the register's previous producer. Its prediction counts for steering.

The dispatch path exists to keep one invariant. Every micro-op sees each
wakeup value exactly once between its ready-table read and its entry write. A
tile write on the ``wr_`` pins in cycle *w* carries ready bits up to W[*w* −
1], and the tile's ``wk_`` pins carry W[*w* − 1] in *w*, so the tile does not
compare the write in *w* and compares the new entry from *w* + 1. A bench
assertion checks the invariant.

Fast loop
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``fast_queue``
     - ``global_select``
   * - *S*
     - an entry requests when it is valid, both sources are ready, no matrix
       bit is set and the flush filter does not remove it
     - selects the fast issues from the fast requests, throttle and port
       enables alone, then the slow candidates
   * - end of *S*
     - frees the issued entries and clears their matrix columns, and writes
       the new entries of *D2*
     - loads the issue registers
   * - *S* + 1
     - the dependents of the producers issued in *S* request
     - the producers are on their ports, and their tags are W[*S* + 1]

In every cycle *t* each valid entry compares its not-ready sources with W[*t*]
and sets their ready bits at the end of *t*. A new entry's matrix row is built
as follows.

* For a not-ready source whose producer is a valid fast entry not issued in
  *S*, with a destination and class ALU or BRANCH, the row points at that
  entry and the source counts as ready.
* An older slot of the same group written to the fast queue in the same cycle
  is treated alike, and the row points at its new entry.
* When the producer entry is issued in *S*, the row sets no bit and the source
  counts as ready.
* Any other not-ready source waits for W.

Matrix bits point only at ALU and BRANCH producers, because MULDIV and MEM
results arrive by return tag. The fast issue set depends only on the fast
entries, the throttle and the enables, because fast candidates precede all
slow ones. That path must stay short, because it closes the loop in one
cycle.

Slow path
~~~~~~~~~

*I* is the cycle in which the producer is on its issue port. From an issue
port, the path has exactly the five cycles that the requirements allow. A
return tag takes one cycle more, as the last paragraph of this section
states.

=======  =====  ===============================================================
Cycle    Place  Work
=======  =====  ===============================================================
*I*      top    W[*I*] is on the wakeup buses, and the per-tile ``wk_``
                registers take it at the end of *I*
*I* + 1  tile   ``wk_`` reaches the tile unregistered, every valid entry
                compares both sources, and ready bits are set at the end of *I*
                + 1
*I* + 2  tile   the pre-select picks the two oldest ready entries that are not
                offered and not being flushed, marks them offered and registers
                them on ``cd_``
*I* + 3  top    the candidate stage filters ``cd_`` by flush and settle,
                computes each candidate's count of older slow candidates per
                class, and registers them
*I* + 4  top    the decision adds the fast counts, assigns ports, loads the
                issue registers and the ``gr_`` registers
*I* + 5  top    the consumer is on its issue port, and ``gr_`` on the tile pins
                answers the offer of *I* + 2
=======  =====  ===============================================================

A return tag is registered in the cycle *R* in which it is on the pins and
then takes the same path from *I* = *R* + 1, so a tile consumer of a load or
divide issues in *R* + 6 without contention. That is one cycle more than the
five that the requirements allow a slow-bank consumer, and it is listed as a
miss in the README. An offered entry stays valid and marked. An accepted entry is freed,
and a rejected one becomes eligible again.

Configuration
~~~~~~~~~~~~~

=======  ======================================================================
Cycle    Work
=======  ======================================================================
*A*      the packet's group is accepted
*D1*     packets are decoded, illegal values are dropped, the highest legal
         slot for each register wins, and throttle and port enables load at the
         end of *D1*
*D2*     the decision uses the new throttle and enables, and the group is
         steered with the old threshold, which loads at the end of *D2*
*A* + 3  the issue pins show the new limits, and the next group is steered with
         the new threshold
=======  ======================================================================

Flush
~~~~~

=======  ======================================================================
Cycle    Work
=======  ======================================================================
*F*      The flush is on the pins. ``flush_control`` registers it at the end of
         *F*, and the pin clears the ``disp_ready`` register directly.
*F* + 1  The window is active with the oldest active age. The fast queue drops
         requests and removes entries at the end of *F* + 1. The candidate
         stage, the decision, *D1* and *D2* filter. The per-tile ``fl_``
         registers load.
*F* + 2  Each tile removes its entries at the end of *F* + 2 and masks its
         pre-select with the same compare. The filters stay on.
*F* + 3  This is the last cycle of the window. It catches the candidates that
         the tiles pre-selected in *F* + 1.
*F* + 4  ``disp_ready`` can be high again.
=======  ======================================================================

The fast queue decides in *F* what it removes at the end of *F* + 1. Each
entry's age of the next cycle is the age of the slot that writes it at the
end of *F*, or its own age where it is not written. The select of a slot
for an entry is that pair's write enable (slot writes the fast queue, entry
free, slot's rank among the writing slots equal to the entry's rank among
the free ones), so it is one-hot or zero for every entry. Where the flush
controller takes the pins' age (a flush on the pins that does not keep an
older held age), that age is compared once with the pins' age (at or
younger than it is flushed); otherwise the held compare with the window's
age stands, ``flushed_by_age`` for an entry not written and the compare of
the written slot's age otherwise. The result loads ``flushed_by_age`` in
every cycle, and, gated by the flush controller's filter of the next cycle
(high when the pins flush or the window stays active, low in reset),
``removed``, which therefore loads 0 in reset. It drops the entry's request
in *F* + 1 and frees the entry at the end of *F* + 1, where a write of the
same entry at the same edge wins: valid of the next cycle is valid without
the freed entries, or written. An entry that is empty in *F* may get its
bit from its stale age, which then frees nothing that the write keeps.

Until release 1.0 the RTL compared every slot's age and every entry's age
with the pins and then chose; release 1.1 chooses the age first, so that
one compare stands between the flush pins and the removal bit, for the
900 MHz grade (section Speed grades). Since the select is one-hot or zero,
the decision is the same, and ``make check-rewrite`` proves every register
and output of the fast queue equal to release 1.0's.

``flush_control`` drives ``flush_hold_next`` in the cycle the pin is taken and
in every active window cycle but the last, so that ``disp_ready`` is low in the
cycle after each. A second flush during the window keeps the older age and
starts the window again. A tile ignores a grant for an entry that the flush
cleared.

Reset
~~~~~

The ``rst_n`` pin is low in cycles *R* to *R* + *k*, with *k* of 0 or more.

========================  =====================================================
Cycle                     Work
========================  =====================================================
*R*                       The pin closes the port, since ``disp_ready`` is its
                          register ANDed with the pin, and clears the register
                          directly. ``ld_`` and ``flush_`` are not taken.
*R* + 1 to *R* + *k* + 1  ``rst`` is high and clears the top's units at the end
                          of each cycle. The per-tile ``rst_n`` registers,
                          loaded from the pin beside ``rst``, are low on the
                          tile pins.
*R* + 2 to *R* + *k* + 2  Each tile clears at the end of each cycle.
*R* + *k* + 3             ``cr_free`` shows empty tiles.
*R* + *k* + 4             In the last cycle of ``settle``, dispatch has
                          registered the free counts and sets ``disp_ready``.
*R* + *k* + 5             ``disp_ready`` is high, and return tags, flush and
                          tile candidates are taken again.
========================  =====================================================

``settle`` is high from *R* + 1 to *R* + *k* + 4. ``inputs_live``, the
``rst_n`` pin and not ``settle``, gates the ``ld_`` and ``flush_`` input
registers, and ``global_select`` drops ``cd_`` while ``settle`` is high. The
per-tile reset registers must load from the pin in parallel with ``rst``. One
more register stage would leave the tiles' free counts stale in *R* + *k* + 4
and delay ``disp_ready`` by a cycle whenever the tiles were nearly full.

Dispatch credit
~~~~~~~~~~~~~~~

``disp_ready`` is its register ANDed with the ``rst_n`` pin, so that a group
offered in the first cycle of a reset is not taken. It never depends on
``disp_valid``. The register's next value is 1 when the ``rst_n`` pin is high, ``rst`` is low, ``settle`` is low or
in its last cycle, ``flush_hold_next`` is low, and the tiles have room for *k*
groups. The terms are these.

* ``avail`` of a tile is its registered ``cr_free``, plus the grants on its
  ``gr_`` pins in this cycle and the last, less the writes to it decided in
  the two previous cycles.
* *k* is 1, plus 1 if *D2* holds a valid group, plus 1 if *D1* holds one, plus
  1 if the ``disp_ready`` register is 1 now.
* The tiles have room for *k* groups when the sum over the tiles of the
  smaller of ``avail`` and *k* is at least 4 *k*.

A write decided in *D2* in cycle *d* fills its entry at the end of *d* + 1,
shows on ``cr_free`` in *d* + 2 and in the registered count in *d* + 3, so
the registered count misses the writes of the two previous cycles. A grant on
the ``gr_`` pins in cycle *g* frees its entry at the end of *g*, before a
write decided in *g* lands, and shows in the registered count in *g* + 2, so
the count misses the grants of this cycle and the last. The candidate stage
and the decision filter by the flush age until the tiles have removed the
flushed entries, so no grant meets an entry that a flush frees, and no entry
is counted twice.

The group in *D2* now, the one in *D1*, the one that may be accepted now and
the one that may be accepted next cycle can each need one entry in four
tiles. A group takes at most one entry in a tile, so a tile can give these
groups no more than the smaller of its ``avail`` and *k*. When the sum is less
than 4 *k*, some mix of *k* groups has no place, so the rule stalls dispatch
only when it must. When the sum is 4 *k* or more, a group that takes the four
tiles ranked first by room (below) leaves a sum of at least 4 (*k* − 1) for
the groups behind it. Either those four tiles each had *k* or more and still
give *k* − 1, or no other tile had *k* or more and the sum falls by the four
entries taken. Every group therefore finds its tiles, and ``dispatch`` never
writes a tile whose ``avail`` is 0. Fast micro-ops never need a credit of
their own, because a full fast queue sends them to the tiles.

The earlier rule asked for four tiles with ``avail`` of at least *k*. It kept
every group placed as well, but it stalled level tiles with up to 8 *k* − 5
entries free, 27 at *k* = 4, where the sum rule stalls them only below 4 *k*.
It also took the registered count alone, so ``disp_ready`` rose three cycles
after the issue that freed an entry. The power virus starts on full tiles and
issues six a cycle against four dispatched, so each cycle of that delay costs
four entries for the rest of the burst. Counting the grants brings the rise to
the cycle after the issue, and the burst keeps 80% of its entries valid where
it kept 76% (doc/verification.rst, workload run).

Steering to tiles
~~~~~~~~~~~~~~~~~

The slow micro-ops of the group in *D2* take one tile each, in slot order,
from the tiles ranked by room, the smaller of ``avail`` and four. Ties go in
rotation order from a pointer that moves on by the number of slow micro-ops.
No tile can give more than four entries to the groups that the credit counts,
so room is all the rank needs to place them. Tiles with four or more free
entries take turns, which spreads a run of slow micro-ops over all eight
tiles and their pre-selects, and as the tiles fill, the fuller ones wait until
the others come down to them, so that the tiles fill evenly.

Both rules are formed each cycle from registered values: the free counts,
the writes of the last cycle, last cycle's grants less its writes, and the
grant registers of ``global_select``. Each tile's room is a unary level of
its free count that each grant moves up and each write moves down by one
step. The credit sorts the tiles' room bits to count the tiles with more than
*n* free entries for each *n*, and adds those counts in unary by AND-OR, so
neither rule has a carry chain. In the
top's placement (``make place-top`` on the tile's placed views, ideal clocks,
SS), the worst tile write register keeps 145.3 ps and ``disp_ready`` 196.5 ps
at commit 9f5bf5d, against 95.0 ps and 237.0 ps at commit c1d7a3e. The top's
worst end, now in the fast queue, keeps 79.9 ps, against 90.7 ps in the
global select before. The synthesized top grows by 101.5 µm² to 6,076.0 µm²
(``make synth-top``), and ``dispatch`` synthesized on its own grows by
54.8 µm² to 1,105.9 µm². The floorplan sizes column 0 from the synthesized
area, so the same run widens it from 112.080 µm to 112.992 µm unless it is
held at its frozen width.

Clocks, reset and modes
-----------------------

============  ============  =======  =====
Clock         Port          Period   Mode
============  ============  =======  =====
``clk``       ``clk``       1.25 ns  func
``scan_clk``  ``scan_clk``  10 ns    shift
============  ============  =======  =====

The two clocks are asynchronous and never timed against each other.
``clock_mux`` at the clock root selects ``scan_clk`` when ``test_mode`` is 1.
ASAP7 has no multiplexer cell, so the wrapper holds an inverter
(``INVx1_ASAP7_75t_L``, ``u_select_inv``) and an AO22
(``AO22x2_ASAP7_75t_L``, ``u_mux_ao22``), kept as instantiated. It is not
glitch-free, so ``test_mode`` changes only while both clocks are stopped, and
a reset follows. Each tile has one clock port, ``clk``, fed from the root, and
its constraints name the clock ``clk`` in func and ``scan_clk`` in shift.

=====  =============  ===========  =======================
Mode   ``test_mode``  ``scan_en``  Clock on every register
=====  =============  ===========  =======================
func   0              0            ``clk`` at 1.25 ns
shift  1              1            ``scan_clk`` at 10 ns
=====  =============  ===========  =======================

Every clock gate is ``clock_gate``, one ``ICGx1_ASAP7_75t_L`` whose test
enable is ``scan_en``. Wide registers loaded on an enable are gated: the entry
fields in the fast queue and the tiles, the issue payload, and the candidate
and write registers where it saves power.

``rst_n`` is synchronous and active low. It is registered at the top and again
in each tile, and no flop has an asynchronous reset, because no ASAP7 scan flop
has one. The scan clock domain has no reset.

Full scan uses ``SDFH`` flops in 36 chains, four in each tile and four in the
top. The RTL ties the scan outputs to 0, and the chains are stitched by
location after the first global placement. With the flop estimates below, a
tile chain holds about 780 flops and a top chain about 980, so a full shift
takes about 10 µs.

Floorplan
---------

The die is the bounding box of the L. The L is cut into slots four wide and
three high. The notch, the three upper-right slots, is a placement and routing
blockage on every layer, kept for the register file.

::

    y=3 +------+
        |  T7  |              notch (register file)
    y=2 +------+------+------+------+
        | TOP  |  T4  |  T5  |  T6  |
    y=1 +------+------+------+------+
        |  T0  |  T1  |  T2  |  T3  |
    y=0 +------+------+------+------+
       x=0     1      2      3      4

.. list-table::
   :header-rows: 1

   * - Slot
     - Column, row
     - Orientation
     - Pin edge faces
   * - T0
     - 0, 0
     - MX
     - the top slot
   * - T1, T2, T3
     - 1, 2, 3, row 0
     - MX
     - the middle channel
   * - T4, T5, T6
     - 1, 2, 3, row 1
     - R0
     - the middle channel
   * - T7
     - 0, 2
     - R0
     - the top slot
   * - top
     - 0, 1, and the strips beside T0 and T7
     - none
     - every tile, through the channels

The tile's pins are on its south edge in R0, on M5, so a mirrored tile has
them on its north edge. The shared inputs enter on its west edge and leave
again, driven anew, on its east edge, on M4, and the feedthroughs of the next
tile's nets cross the tile between the same two edges. The south or north
pins of every tile thus face the top slot or the middle channel, which runs between rows 0
and 1 from the top slot to the far end of the long arm. The top fills the slot at the elbow, which touches the notch
corner, so the issue registers sit next to the issue pins. Column 0 is wider
than a tile. T0 and T7 sit against column 1, and the strips that they leave
along the outer edge belong to the top. The return-tag and flush registers
sit in the upper strip, next to their pins.

Channels are 9.9 µm wide and hold no cells, and every tile keeps 9.9 µm from
its neighbours, the top's cells included. The nets between the top and the tiles
are driven by strong buffers in the top and routed on M6 and M7 over the tiles
(M4 where short), because an unbuffered 300 µm net on M2 misses the slew
limit. They drop to the tile pins in the channels. The shared inputs of a row
pass from tile to tile across the channels between them, as Tile nets along
the long arm derives.

==================  ===================================================
Interface           Pin side
==================  ===================================================
clock, reset, test  outer edge of the short arm, beside the top slot
dispatch            outer (bottom) edge of the long arm, below column 0
return tags, flush  end of the short arm
issue ports 0 to 2  inner edge of the long arm, at the notch corner
issue ports 3 to 5  inner edge of the short arm, at the notch corner
==================  ===================================================

Pins on a horizontal edge use the vertical layers (M5, M7), and pins on a
vertical edge the horizontal ones (M4, M6).

Power
-----

Supply enters only from the package's bump array at a 50 µm pitch. Bump
centres lie at (25 + 50 *i*, 25 + 50 *j*) µm from the die's lower left
corner, in a checkerboard with VDD where *i* + *j* is even and VSS where it is
odd, so that every point has bumps of both rails on each side. Only bumps over
the L feed the block. Each bump feeds the grid over its pad's footprint, not
at one point.

======  =======================================================================
Layer   Straps
======  =======================================================================
M9      a mesh of 2 µm straps, a VDD and a VSS strap in every 6 µm (2 µm is
        the widest that the rules allow), with each bump on the straps of
        its rail under its pad
M8      the same mesh across
M7      pairs of 0.544 µm straps every 25 µm carrying the supply down
M6      pairs five to a slot (16.416 µm), one centred on each tile's middle
        row and the outer ones 3.4 µm inside the tile's stripes' ends, to
        leave tracks for the top's nets and feed every part of a tile's
        stripes within 8.2 µm
M5      tile stripes, which are the tile's power pins and take the top's M6
        drops; the top's own area has stripes of the same width at half the
        tile's pitch (2.7 µm)
M2, M1  cell rails
======  =======================================================================

The tile pitch of 88 µm is not a multiple of the bump pitch, so the bumps and
the M6 pairs land differently on each of the eight tile copies.

IR drop
~~~~~~~

The limit is a static drop of 3% of 0.7 V (21 mV) on each rail at 1.2 times
the virus power. Drop is linear in current, so at the virus power itself the
two levels share 3% / 1.2 = 2.5% (17.5 mV).

=====  ==================  ============  ======================================
Share  At the virus power  At 1.2 times  Path
=====  ==================  ============  ======================================
tile   0.4% (2.8 mV)       0.48%         from the M5 stripes to the cells
top    2.1% (14.7 mV)      2.52%         from the bumps to the tile pins and
                                         the top's cells
sum    2.5%                3.0%
=====  ==================  ============  ======================================

The top takes the larger share because its path is longer and the corner slot
is the densest. Sign-off checks each share at the virus power. The project's
per-placement script solves each of the eight tile placements from the bumps
to the cells, M5 included, at 1.2 times the power, checks the 3% sum and draws
its map.

The drop along a tile's M5 stripe between two M6 drops falls between the two
checks, because sign-off feeds the tile along its whole M5 pins and the top's
check ends at those pins. A stripe that carries *j* per µm with
resistance *r* per µm, fed at points *L* apart, drops at most *j r L*\ :sup:`2`
/ 8 midway. With 15.6 µA/µm, 3.5 Ω/µm and *L* = 20 µm this is 2.7 mV, 0.39%,
nearly the whole tile share. The tile's own IR check therefore feeds its M5
stripes only at the M6 via positions of the worst placement, and the stripes'
width is chosen with this term in view.

IR analysis uses the switching activity simulated in the power virus below,
not default toggle rates, as part 05 (Activity 与翻转率) of *EDA 功耗分析入门教程*
(an introductory course on power analysis) describes.

Power virus
~~~~~~~~~~~

The workload run first fills the queues and sustains four dispatched and four
issued micro-ops a cycle for several thousand cycles, and prints ``FIGURE
uops_per_cycle`` (two decimals) from that phase. Sustained issue is bounded by
dispatch, so the virus is a burst. The run refills every entry, sets the
throttle to six, and then issues six ALU micro-ops a cycle on all six ports for
20 cycles while dispatch refills four. At least 80% of the entries stay valid.
Each issue bus and each return tag gets a new tag every cycle, at the largest
Hamming distance from its last that legal destination tags allow. The run
prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, the mean
occupancy and the mean Hamming distance per bus. The power window is the burst,
a peak window in the sense of part 06 (功耗分析方法学) of the same tutorial.

Timing and clock budgets
------------------------

The slow corner is SS at 0.63 V and 100 °C with 5% derate, 35 ps setup and
10 ps hold uncertainty. Hold is also closed at FF. SLVT cells are at most 32%
of all cells, and flops and clock buffers are LVT. The two paths expected to
bind are the fast loop and the decision in *I* + 4. Both close in the top slot,
and none of their wires leaves it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay from ``clk`` to any register is at most 600 ps, to match the
execution clusters.

=============================================  ============
Segment                                        Budget at SS
=============================================  ============
``clk`` pin through ``clock_mux`` to the root  60 ps
root to the eight tile ``clk`` pins            250 ps
tile ``clk`` pin to the tile's registers       200 ps
margin                                         90 ps
total                                          600 ps
=============================================  ============

Skew across both levels is at most 100 ps, divided as follows.

* The mean register arrivals of the eight tiles lie within 60 ps of each
  other at SS and at FF.
* A tile's own tree keeps its registers within 30 ps of each other.
* The top's own registers are balanced to the mean arrival at the tiles'
  registers and stay inside the span of those arrivals.

Every pair of registers then lies within 60 + 30 = 90 ps, which leaves 10 ps
of margin. The flat skew and insertion script checks these figures at SS and
FF.

The budget was first set on the tile ``clk`` pins, which were to arrive within
30 ps of each other at SS and 50 ps at FF. It does not hold for the far tiles
of the long arm. Their clock pins hang on a single wire of some 220 µm from
a driver in the top, because no cell can stand in the channels or over the
tiles, and they see about 200 to 280 ps of slew against 25 to 80 ps at the
near tiles. A tile's own tree then takes about 17 ps longer behind the far
pin (T3 196 ps against T1 179 ps at SS, run 019), so the pins must arrive
that much earlier for the registers to align, and the tree builder, which
plans a far branch with buffers that cannot be placed along it, clocks them
earlier still. Double width on those wires was tried and made the skew worse
(run 019). What the requirements bound is the skew over the registers, so
the budget is set on the tiles' register arrivals and the pin window is
reported without a bound. In run 019 the pins spread 71.9 ps at SS, the
tiles' means 63.8 ps at SS and 36.6 ps at FF, each tile's own spread is
18.7 ps at SS and 12.2 ps at FF, and the skew over all registers is 82.5 ps at
SS and 48.8 ps at FF. The tiles' means missed their 60 ps at SS by 3.8 ps,
because T3's registers led. The route now measures the tiles' means on the
global routes and puts a BUFx4 ahead of the leaf clock buffer of each tile
whose registers come more than 30 ps before the latest tile's, in up to
three rounds. In run 022 it placed seven, and the tiles' means spread
44.8 ps at SS and 19.2 ps at FF, each tile's own spread is 26.4 ps at SS and
16.5 ps at FF, and the skew over all registers is 71.3 ps at SS and 35.6 ps
at FF (make check-clock).

Top port budgets
~~~~~~~~~~~~~~~~

Input budgets give the arrival after the clock, and output budgets the time
that the core needs after the pin. Budgets count from the mean clock arrival
at the registers.

=================  =====  =======================  ============================
Ports              Mode   Budget                   Note
=================  =====  =======================  ============================
``disp_*`` inputs  func   500 ps                   from rename
``ld_*``           func   685 ps                   the load unit is distant
``flush_*``        func   625 ps                   ``flush_valid`` also clears
                                                   ``disp_ready``
``iss_*`` outputs  func   440 ps                   10 fF load
every other port   func   40% of 1.25 ns (500 ps)  BUFx4 driver, 5 fF load
every port         shift  40% of 10 ns (4 ns)
=================  =====  =======================  ============================

Tile port budgets
~~~~~~~~~~~~~~~~~

A tile's budgets follow from the top's path to or from each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Other end, in the top
     - Budget in func
   * - ``wr_*``, ``gr_*``
     - per-tile registers, directly or through the feedthroughs of the tile
       before it in the row
     - input at 40% (500 ps)
   * - ``wk_*``, ``fl_*``, ``rst_n``
     - one copy register for each arm, through the tiles before it in the
       row
     - input at 40% (500 ps), and within 250 ps at T1 and T4
   * - ``rst_n_out``, ``scan_en_out``, ``wk_*_out``, ``fl_*_out``
     - the shared inputs of the next tile in the row
     - within 110 ps of the input (output delay 605 ps)
   * - ``next_wr_*``, ``next_gr_*``
     - the next tile's per-tile registers
     - input at 40% (500 ps), and within 370 ps at the carrying tile
   * - ``next_cd_*``, ``next_cr_free``
     - the next tile's candidates and free count
     - input at 40% (500 ps)
   * - ``next_*_out``
     - the next tile's ``wr_*`` and ``gr_*``, or the top's candidate stage and
       dispatch
     - within 110 ps of the input (output delay 605 ps), into 25 fF
   * - ``cd_*``
     - candidate stage, directly or through the feedthroughs of the tile
       before it in the row
     - output within 40% (output delay 60%)
   * - ``cr_free``
     - dispatch's free-count registers, likewise
     - output within 40% (output delay 60%)
   * - ``scan_in``, ``scan_out``
     - top pins
     - 40%, and 40% of 10 ns in shift
   * - ``scan_en``
     - top pin, through the tiles before it in the row
     - constant in each mode, not budgeted

Every tile input leaves a top register and crosses up to about 320 µm of M6 and
M7 from a strong driver. The ASAP7 platform of OpenROAD's flow gives M6 about
12 Ω and 0.18 fF per µm, so that wire is about 3.8 kΩ and 56 fF, a distributed
delay (0.38 *RC*) near 80 ps. With the register's clock-to-output and the
driver, the far pin sees the signal roughly 250 ps after the clock at SS. This
is an estimate, not a timing run. The other half of the 500 ps covers the
derate, the clock difference between the top's register and the tile, and
detours around straps.

The tile keeps 60% of the period, about 715 ps after the setup uncertainty,
for its own input logic. ``wk_`` is compared in the cycle it arrives, and the
compare ends at the ready bits. The tile's longest input path starts at
``fl_``, because the flush compare masks the pre-select of the same cycle,
which picks the two oldest ready entries and loads ``cd_``. The outputs leave
tile registers, so 40% is ample inside the tile. The top keeps 60% for the wire
back and, for ``cd_``, the candidate stage's flush filter and age counts ahead
of its registers. Flat timing across the hierarchy checks both sides of each
budget together.

Speed grades
------------

Akita-IQ is built in two grades of the same RTL, outline, pins and supply.
``make GRADE=800`` (the default) and ``make GRADE=900`` build each into
``build/GRADE``, and sign-off reads one configuration per level for both.
Both grades build the RTL of release 1.3 with the flow of release 1.1.
Release 1.1's one change from release 1.0 is the fast queue's flush compare
(section Flush), made for the 900 MHz grade and proven equal to release
1.0's in every register and output (``make check-rewrite``), and release 1.3
adds the tile enables and the dispatch port's close in reset.

=====  ========  =====================================================
Grade  ``clk``   What differs
=====  ========  =====================================================
800    1.25 ns   the flow of release 1.1 at the grade's period
900    1.111 ns  synthesis and layout at the grade's period; the top's
                 useful skew (below)
=====  ========  =====================================================

Both grades keep the function in cycles, the scan clock at 10 ns, the
uncertainties, the 5% derates, hold at FF, and the limits on insertion
(600 ps), skew (100 ps), SLVT (32% of cells) and IR drop. The top's port
budgets that the neighbours set stay in picoseconds: dispatch 500 ps, load
tags 685 ps, flush 625 ps in, issue 440 ps out. Every other top port keeps
40% of the period, 444 ps at 900 MHz. The tile's budgets are shares of the
period: inputs 40% (444 ps), candidates and free counts out with an output
delay of 60% (667 ps), and a feedthrough or forwarded copy within 110 ps of
its input (output delay of the period less 40% and 145 ps, 522 ps).

The flush, load-tag and dispatch budgets do not shrink with the period, so
the logic behind them loses the whole 139 ps: the flush compare keeps
451 ps after the setup uncertainty against 590 ps at 800 MHz.

Failing ends at 1.111 ns by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of release 1.0 timed at 1.111 ns (run 026) fail in these
classes. Each row gives the slack that the class needs and the change that
closes it, cheapest first as the runs tried them.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst at release (ps)
     - Needs (ps)
     - Change
   * - Flush port paths into the fast queue's flush compare (``removed``,
       ``flushed_by_age``, 12 ends)
     - −121.6 (``removed``)
     - 122, against the fixed 625 ps budget
     - synthesis at 1.111 ns (all SLVT on the cone after it) and the
       repairs' price and effort left −26.5 ps (runs 027, 029); the RTL
       change of the flush compare, which puts one compare between the pins
       and the removal bit (section Flush)
   * - Flush port paths into the global select's slow candidates
       (``slow_alu``, ``slow_branch``, ``slow_muldiv``, ``slow_memory``,
       64 ends) and the flush filter's age
     - −121.6 (``slow_muldiv``)
     - 122
     - synthesis at 1.111 ns and the repairs; one clock buffer ahead of the
       slow candidate registers, whose paths onward have 88 to 153 ps to
       spare
   * - Load-tag port paths into the return tags
     - −117.4
     - 117
     - synthesis at 1.111 ns
   * - Top register paths: the fast loop into the issue words, the return
       tags into the dispatch write payload, the wakeup copies into the
       dependence matrix
     - −117.2
     - 117
     - synthesis at 1.111 ns and the repairs' price of speed; one clock
       buffer ahead of the issue words, which drive only the issue
       outputs (440 ps budget with over 100 ps to spare)
   * - Top registers to tile inputs (the arm copies of the flush age and
       wakeup tags)
     - −94.3
     - 94
     - synthesis at 1.111 ns of both levels
   * - Tile outputs into the top's candidate stage
     - −50.8
     - 51
     - synthesis at 1.111 ns
   * - Dispatch port paths, issue outputs
     - none failing
     - none
     - none
   * - Tile inputs (``fl_age`` to the free count and candidate valid bits,
       ``wk_tag`` to the ready bits)
     - −69.8
     - 70
     - synthesis at 1.111 ns
   * - Tile register paths (ready and valid bits to the candidate payload)
     - −28.9
     - 29
     - synthesis at 1.111 ns
   * - Feedthrough budgets
     - −2.9
     - none at sign-off (+28.2 ps in release 1.0)
     - the flow's common-path credit of the port budgets, which makes the
       flow's timing read as sign-off's (run 028)
   * - Tile's candidate and free-count outputs
     - none failing
     - none
     - none

After synthesis at the grade's period (run 027) the only failing ends
were flush port paths: 12 into the fast queue's flush compare, worst
−26.5 ps, and 34 into the slow candidates and the flush filter, worst
−14.4 ps; the tile passed once the flow read its feedthroughs as sign-off
does. Price, effort and useful skew closed the slow candidates, and the
fast queue's compare only with useful skew on ``removed`` (+5.6 ps at
sign-off, run 029); the RTL change of its flush compare closes it with
the removal bits on the tree's clock. The runs record the figures.

Derived sizes and margins
-------------------------

Each size below is derived from a cell area. Until the first synthesis, the
provisional values are used. The measured figures are entered where marked.

Tile outline
~~~~~~~~~~~~

The tile starts at 52% utilization:

    outline area = tile cell area / 0.52

The outline is square, rounded up to the cell-row grid.

============================  =============================================
Figure                        Value
============================  =============================================
estimate                      22,000 cells, about 3,328 µm², 80 × 80 µm
first synthesis, 24 entries   13,312 cells, 2,110.6 µm²
synthesis, 25 entries         14,164 cells, 2,225.1 µm²
core at 52%                   69.7 × 70.2 µm (4,279 µm² of rows)
die with the pin margin       71.9 × 72.4 µm
with the forwarded copies     2,544.1 µm² with scan flops and port buffers,
                              core 69.714 × 70.200 µm, die 71.874 × 72.360
                              µm, 5,200.8 µm² (run 022)
with the feedthroughs         2,594.2 µm² with one BUFx6f a carried net,
                              core 70.578 × 70.740 µm, die 71.658 × 71.820
                              µm at a 0.54 µm margin, 5,146.5 µm² (run 024)
============================  =============================================

The tile is about 60% of its estimate, so the outline is set from the
synthesized area and not from the estimate (runs 001 and 006). The rows come
first, an even count up to the square's side, and the width is the area at
52% over their height. Taken from the square's side, the width counted the
rows' rounding twice and gave 72.144 µm (5,220 µm², run 019), over the
outline goal of 5,209 µm².

The count takes each cell that placement builds at the start. A carried net
of the next tile is one buffer between its two pins and gets no port
buffer, so the floorplan gives synthesis' buffer on that net the carried
buffer's size and counts no port buffer at its pins. Every other port but
the clock counts one BUFx4.

The core stands 0.54 µm, two rows, inside the die on every side. Outside
the rows lie only the pins, 0.084 µm deep on the die's edge, and the wires
that reach them on the pin's own layer, so the margin has to keep the end
cells of the rows clear of the pins and no more. Until run 023 it was 1.08
µm, which took 155 µm² of the outline for nothing.

Column 0
~~~~~~~~

The top's own cells are placed at about 45% utilization, lower than a tile's,
because the top also takes the strong drivers of the tile nets, the clock
delay buffers and the hold buffers of the near tiles, and because the issue
multiplexer is wire-bound. With column 0 of width *W*\ :sub:`0`, tile
width *w*, slot height *h* and channel *c*, the top owns its slot and the two
strips beside T0 and T7:

    top area = *h* *W*\ :sub:`0` + 2 *h* (*W*\ :sub:`0` − *w* − *c*)
    = *h* (3 *W*\ :sub:`0` − 2 *w* − 2 *c*)

Setting the top area to the top's cell area / 0.45 gives

    *W*\ :sub:`0` = (top cell area / (0.45 *h*) + 2 (*w* + *c*)) / 3

=========================  ====================================================
Figure                     Value
=========================  ====================================================
estimate                   17,000 cells, about 4,200 µm²
first synthesis            36,416 cells, 5,204 µm² (run 002)
synthesis after the        43,225 cells, 6,141 µm², 6,592 µm² with each flop
decision restructure       counted as its scan flop
*W*\ :sub:`0`              114.0 µm, which places the top's 6,592 µm² at 45.0%
                           of its 14,657 µm² of rows
=========================  ====================================================

The top's own count is more than twice its estimate of 17,000, because the
issue multiplexer, the candidate registers, the write and grant registers of
each tile, the wakeup copies and the ready table are larger than a tile's
equivalents. The synthesized area, not the estimate, sets *W*\ :sub:`0`.

Channels
~~~~~~~~

A channel holds no cells, only the drops from M6 and M7 to the pins of the
tiles on either side and the routing halo at each tile's edge. A tile has about
408 pins on its 80 µm pin edge, one every 0.2 µm, so its drops fit in one
staggered row, estimated at 2 µm deep with the halo. The middle channel serves
two facing pin edges and so needs about 4 µm. The channel was first 8 µm,
double that, to leave room for drops moved aside by straps. At the mouth of
the middle channel, where the nets of the long arm turn towards the pins,
the detailed route of the top left its last violations at 8 µm, and at
9.9 µm, just under the 10 µm limit, the global route had 4,219 tracks over
115% of what detailed routing fills, against 7,154 at 8 µm (run 016).

Since run 023 a column channel also holds the carried and forwarded pin
pairs, 399 on each facing edge at the same heights. The top's global route
of run 023 has no overflow and its detailed route no violation, with M6 at
24.5% of its capacity against 32.4% in run 022. The tile's outline of
71.820 µm leaves 8.088 µm between the rows in the slot of 79.920 µm (run
024).

Bounding box
~~~~~~~~~~~~

With an edge margin *e* for the pins and the boundary cells, the box is

    width = 2 *e* + *W*\ :sub:`0` + 3 *c* + 3 *w*

    height = 2 *e* + 3 *h* + 2 *c*

With the tile of 25 entries and its feedthroughs (*w* = 71.658 µm, *h* =
71.820 µm) and *W*\ :sub:`0` held at 112.080 µm, the slots snap to the M5
track pitch across and to 2.16 µm upward, the common multiple of the row
height and the M4 pitch on which the forwarded pins lie. The channels are
then 9.942 µm between columns and 8.088 µm between rows, and the placed
top's die is 356.880 × 239.760 µm, 85,566 µm² (run 024). The
notch is the upper right three slots, about 23% of the box. Seven bump
columns and five bump rows cross the die, and 25 bumps lie over the L.

Tile nets along the long arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell can stand in a channel, so a net between the top and a tile of the
long arm is one wire from a driver in column 0 to the tile pin. This section
derives how long such a wire can be within the slew limit of 320 ps at SS, and
sets the structure of the nets from it.

The far end of a wire of length *L* from a driver of resistance *R*\ :sub:`d`
to a pin load *C*\ :sub:`L` sees a 10 to 90% transition of about

    *t* = 2.2 *R*\ :sub:`d` (*cL* + *C*\ :sub:`L`) + 0.9 *rc* *L*\ :sup:`2` + 2.2 *rL* *C*\ :sub:`L`

with *r* and *c* the wire's resistance and capacitance per µm. The figures are
these:

====================================  ======================================
Figure                                Value
====================================  ======================================
*r*, routed tile nets, extracted      15.5 Ω/µm with vias and jogs (run 019,
                                      24 nets to T2, T3, T5 and T6; M6 alone
                                      has 11.9 Ω/µm, M4 and M5 about 20)
*c*, routed tile nets, extracted      0.196 fF/µm, coupling included
*R*\ :sub:`d`, BUFx12f at SS          0.65 kΩ (0.446 ps/fF of delay / 0.69)
*R*\ :sub:`d`, BUFx4f at SS           1.85 kΩ
*C*\ :sub:`L`, tile pin and its       2 fF
buffer
====================================  ======================================

On three routed nets of run 019, of 261 to 325 µm, the formula gives 338,
352 and 364 ps against 340, 357 and 331 ps measured. **The longest run within
the slew limit is about 280 µm from a BUFx12f and about 170 µm from a
BUFx4f**, counted as routed length, detours included. An earlier version of
this derivation took *r* as M6's 11.9 Ω/µm and read 235 µm, and the net that
calibrated it had 23.6 Ω/µm, because it ran long stretches on M4 and M5.

Run 017 shows why the far tiles missed. The routed length of a net to T2 or T3
was 290 to 350 µm, against 92 to 246 µm from the top's east edge to the pins.
The drivers stood up to 100 µm inside column 0, the upper row's along the whole
east edge, and the nets detoured on M7 around one another. Its 1,101 pins over
the limit sort into these classes:

===========================  =====  =========================================
Class                        Pins   Fix
===========================  =====  =========================================
shared row inputs (``wk_``,  395    forwarded through the tiles of the row,
``fl_``, ``rst_n``,                 one channel per hop
``scan_en``)
per-tile inputs (``wr_``,    161    pins at the near end of the south edge,
``gr_``, ``scan_in``)               drivers of the far tiles first at the
                                    top's east edge
tile outputs at the top's    506    the same, with output buffers sized for
receivers                           the wire
scan enable inside the top   33     a buffer tree on the top's ``scan_en``
other                        6      the repair of the next run
===========================  =====  =========================================

Forwarding. Each tile passes its shared inputs through and drives them again
on its far side. The inputs ``wk_*``, ``fl_*``, ``rst_n`` and ``scan_en`` have
their pins on the tile's west edge, and the copies ``wk_valid_out``,
``wk_tag_out``, ``fl_valid_out``, ``fl_age_out``, ``rst_n_out`` and
``scan_en_out`` leave from the east edge, each at the same height as its
input, on M4. Mirroring about the x axis keeps west and east, so in each row
the copy of T1 feeds T2 and that of T2 feeds T3 (T4, T5 and T6 alike) across
one 9.9 µm channel in a straight wire. The top drives only T1, T4, T0 and T7.
T4's west edge faces the top slot, and T1's faces the channel beside T0. The
forwarded copies of T0, T3, T6 and T7 are left open.

Per-tile nets. The 324 pins left on the south edge are packed into its west
half, nearest the top, so that T3's and T6's pins lie 174 to 210 µm from the
top's east edge instead of up to 246 µm. The drivers and receivers of the far
tiles take the places at the top's east edge next to the middle channel, and
those of the near tiles the places behind them. The tile's output buffers are
sized for the wire back, a load of 70 fF at a transition of at most 110 ps,
which only a BUFx12f-class driver meets. A lumped load alone would pass a
BUFx4f, which reaches only about 170 µm.

Forwarding the shared inputs takes 84 pins on each of the west and east edges,
84 M4 tracks (6%) and 84 output buffers (about 1% of the area), and it takes
168 of the about 2,100 nets off the top's M6 and M7 over the long arm.
Carrying the per-tile nets as well was first set aside. Run 019 shows that
the far tiles' per-tile nets still miss, so the feedthroughs below take them
up for the next tile of each row.

Timing of the forwarded inputs. A tile passes its input to its copy within
110 ps at SS (its output delay on the copies is 605 ps after an input delay
of 500 ps, less the 35 ps of setup uncertainty). About 30 ps of that goes to
the difference between the late and early clock of the register that the
budgets count from. The copy is driven from the input pin by one RVT BUFx3,
which is slow enough to hold at FF. With about 15 ps in each channel, the
third tile of a row sees a shared input 250 ps after the first, so the top
delivers the shared inputs to T1 and T4 within 250 ps and every tile then
sees them within its own budget of 500 ps. From the issue register
the wakeup takes about 60 ps to the register's output, 40 ps in the top's
driver and 30 ps of wire to T1, 130 ps in all. The scan enable is held
constant in each mode (0 in func, 1 in shift) and has no budget.

Every tile carries the 84 buffers of its copies, because the tile is hardened
once and placed eight times. Those of T0, T3, T6 and T7 drive no wire. The wakeup in I+1 of
the slow path keeps its cycle. The top's timing through the tiles' timing
models and the flat timing across both levels check the chain as a whole.

Feedthroughs of the next tile's nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run 019 leaves 188 pins over the slew limit at SS in sign-off. The flow's own
report of that layout counts 192, and 174 of them lie on the write, grant,
candidate and free-count nets of T2, T3, T5 and T6, routed 350 to 470 µm
round the other nets of their row.
Every tile therefore carries the per-tile nets of the next tile in its row
through feedthroughs. The next tile's inputs enter on the west edge and leave,
driven anew, on the east edge. Its outputs enter on the east edge and leave,
driven anew, on the west edge. T1 carries the nets of T2 and T2 those of T3,
and T4 and T5 carry those of T5 and T6. The top's wires for T2 and T5 then
end at the west edges of T1 and T4, beside column 0, and those for T3 and T6
at the west edges of T2 and T5. The feedthroughs of T0, T3, T6 and T7 carry
nothing. Their outputs on the west edge are left open. The east edges of T3,
T6 and T7 face the die's edge or the notch, where no tie cell can stand, so
each of these tiles feeds the carried outputs that enter its east edge from
its own carried inputs leaving that edge, two outputs from each input, pin
beside pin. T3 and T6 take their own per-tile inputs on their west edges
too, straight across the channel from T2's and T5's copies, and T0 and T7
take tied inputs on their west edges from the strips beside them. A first
build that tied every idle input low (run 023 a) left 1,260 pins on one tie
net, which repair split into 1,261 buffers in the top's rows and wires of up
to 300 µm to the east edges, the worst nets of its global route (890 ps).

A feedthrough is a pin pair at one height on M4, like a forwarded pair, with
one buffer and no register. These are the nets that a tile carries.

=================================  =====================  =====================
Nets of the next tile              Enter                  Leave
=================================  =====================  =====================
``wr_*`` (105), ``gr_*`` (3)       108 on the west edge   108 on the east edge
``cd_*`` (202), ``cr_free`` (5)    207 on the east edge   207 on the west edge
=================================  =====================  =====================

The change does not touch the other 18 pins of that report. They are the scan
inputs of T2, T3, T5 and T6, three of T1's and T4's own nets, seven shared
inputs of T0 and T7, and four of the top's own pins. The scan nets are not
carried, and carrying them too would take 8 more pairs a tile.

The alternative carries every per-tile net of every farther tile, so that T1
carries the nets of both T2 and T3 and the top reaches T1 alone. Because the
tile is identical in every slot, each tile would need twice the
feedthroughs.

=====================================  =========================  ======================
Figure, per tile                       Next tile only             Every farther tile
=====================================  =========================  ======================
nets carried                           315                        630
pins gained on each of the west and    315                        630
east edges
pins on each of those edges, with the  399                        714
84 forwarded pairs
share of the 502 pin places at the     79%                        142%, does not fit
least spacing of 0.144 µm on the
72.36 µm edge
buffers                                315                        630
buffer area, BUFx2 to BUFx6f           23 to 46 µm², 0.9 to 1.8%  46 to 92 µm²
                                       of 2,544.1 µm²
M4 inside the tile, 72.1 µm a net      22.7 mm, 20.9% of the      45.5 mm, 41.8%, and
                                       1,507 tracks, and 26.5%    47.4% with the pairs
                                       with the forwarded pairs
=====================================  =========================  ======================

The 399 pairs stand 0.144 µm apart and take 57.3 µm of the 70.2 µm core
height. Synthesis of the RTL of commit 691ea4e (``make synth-tile`` and
``make synth-top``) takes the tile from 14,225 to 14,595 cells and from
2,234.6 to 2,261.2 µm², of which the feedthroughs are 315 BUFx2. The top's
own logic is unchanged, its count moves from 44,132 to 44,485 cells in the
mapping, and one tie cell drives the 1,260 tied pins. The placed block gains
the 2,520 buffers of the eight tiles. Built first with one LVT BUFx12f a
feedthrough and counted as synthesis' BUFx2 with two port buffers, the
floorplan's count rose from 2,544.1 to 2,635.6 µm², and at the 52% start the
tile grew to 73.278 × 73.440 µm (5,381.5 µm² against the outline goal of
5,209 µm²) and the top's die to 361.632 × 246.240 µm (89,048 µm² against
88,381 µm², run 023). With one LVT BUFx6f a feedthrough, counted as built,
and the edge margin of two rows (Tile outline), the count is 2,594.2 µm²,
the tile 71.658 × 71.820 µm (5,146.5 µm²) and the top's die 356.880 ×
239.760 µm (85,566 µm²), both within their goals (run 024).

The wires after the change are these, for the slots of run 019.

=====================================  ================================  ==============
Wire                                   Runs                              Span
=====================================  ================================  ==============
top to a far tile's carrying tile      from the top's east edge to the   about 170 µm
                                       west edge of T2 or T5, 92 µm
                                       across and up to 75 µm along
top to a near tile's carrying tile     to the west edge of T1 or T4      up to 90 µm
hop                                    from the carrying tile's east     up to 115 µm
                                       edge to the next tile's pins in
                                       the west 39 µm of its pin edge
=====================================  ================================  ==============

The longest of the top's wires is about 170 µm against the reach of about
280 µm from a BUFx12f, so it keeps its slew as long as its route stays within
1.6 times its span. In run 019 the nets that missed were routed 1.6 to 2.1
times their span, round the about 650 nets of T2 and T3 (or T5 and T6) over
T1 and T4. After the change only the 315 nets of T3 or T6 cross T1 or T4 on
M6, a quarter of a row's 1,240 tracks. A hop lies within the 170 µm reach of
a BUFx4f.

Timing of the feedthroughs. A feedthrough has the budget of a forwarded
copy: its output follows its input within 110 ps at SS (input delay 500 ps,
output delay 605 ps), about 30 ps of which is the clock difference of the
budgets' reference, and it drives 25 fF, a hop of 115 µm and a pin. The
budgets of a carried tile then add up as follows.

=====================================  ==========================  ==========================
Segment                                Inputs (``wr_``, ``gr_``)   Outputs (``cd_``,
                                                                   ``cr_free``)
=====================================  ==========================  ==========================
carried tile                           pins within 500 ps          pins within 465 ps
                                                                   (output delay 750 ps)
hop                                    20 ps                       20 ps
feedthrough                            110 ps                      110 ps
top                                    to the carrying tile        from the carrying tile
                                       within 370 ps               to its register, 620 ps
=====================================  ==========================  ==========================

The top keeps 620 ps for a carried tile's candidates, against 750 ps for a
tile that it reaches directly. Its candidate stage took 553 to 560 ps from
the receiver of T3's and T6's candidates to its register in run 019, so the
budgets of the two levels close with little to spare, and the flat timing
decides.

The flat timing of run 019 at SS (the layout of commit f983fdd), queried pin
by pin, gives for every per-tile pin of T2, T3, T5 and T6 the slack of its worst path and the delay of the wire that the change
replaces, from the top's driver to the tile pin or from the tile's last cell
to the top's receiver. Their sum is the room for the new segment. The cells at
both ends keep their delays of run 019, which the sharper transitions after
the change can only shorten. The new segment is an estimate. A wire takes
0.38 *rc* *L*\ :sup:`2` + 0.69 *rL* *C*\ :sub:`L` with the figures above,
counted 10 µm longer for the driver inside column 0, so 14 ps to the west
edge of T1 or T4, 41 ps (a transition of 154 ps) to that of T2 or T5, and
18 ps for the hop. The feedthrough takes 80 ps, its budget less the clock
difference. The new segment is then 112 ps for T2 and T5 and 139 ps for T3
and T6.

=====================  ====  ==============  ========  ===============
Path                   Tile  Slack, run 019  Room      Slack, estimate
=====================  ====  ==============  ========  ===============
dispatch write         T2    242.0 ps        328.5 ps  216.5 ps
(``wr_``)              T3    109.2 ps        236.7 ps  97.7 ps
                       T5    277.6 ps        335.4 ps  223.4 ps
                       T6    162.9 ps        227.3 ps  88.3 ps
grant (``gr_``)        T2    243.9 ps        291.9 ps  179.9 ps
                       T3    143.1 ps        265.6 ps  126.6 ps
                       T5    203.0 ps        292.3 ps  180.3 ps
                       T6    131.2 ps        260.5 ps  121.5 ps
candidates to the      T2    107.4 ps        153.4 ps  41.4 ps
top's select           T3    163.1 ps        251.7 ps  112.7 ps
(``cd_``)              T5    70.2 ps         110.2 ps  −1.8 ps
                       T6    73.4 ps         206.0 ps  67.0 ps
free count             T2    710.6 ps        770.1 ps  658.1 ps
(``cr_free``)          T3    690.7 ps        785.5 ps  646.5 ps
                       T5    586.8 ps        650.5 ps  538.5 ps
                       T6    621.2 ps        732.3 ps  593.3 ps
=====================  ====  ==============  ========  ===============

The binding path is T5's candidates through T4, because T5's direct wire to
the top was short. With every wire at its longest it misses by about 2 ps.
If the 207 output pairs take the places nearest the middle channel, T5's hop
shortens to about 86 µm and the top's wire from T4 to about 20 µm, and the
estimate rises to about 18 ps. The carried pairs therefore stand nearest
the pin edge, below the forwarded pairs, with each carried input pair
beside the two carried output pairs that it feeds at an idle tile.

The tile's layout settled the buffer (run 023). Standing by the pin that a
carried net enters, a buffer drives the 72 µm of M4 across the tile as well
as its load beyond, and the carried nets missed their 110 ps by 15 to 48 ps
at SS; left to repair, such a buffer became a chain of four cells. Each
feedthrough is therefore one LVT buffer, placed by the pin that the net
leaves from and held against repair, and the 72 µm of M4 loads the driver
outside the tile. A BUFx12f there met the 110 ps at SS with 2.3 ps to spare
in the flow's timing (run 023). A BUFx6f takes about 10 ps more and reads
2.9 ps short in the flow, whose budgets take the reference register's clock
late at the input and early at the output with no credit for the common
path. Sign-off times both delays from the same clock path, and the BUFx6f
keeps the smaller outline (run 024). The forwarded copies beside them
take an RVT BUFx4f: a BUFx3 with its wire missed setup by 7 ps, and a
BUFx6f met hold at FF by 0.3 ps. The flat timing decides whether the
budgets of the two levels close: +10.1 ps at SS in run 023 and +17.4 ps in
run 024, whose worst path runs from the ``flush_age`` input to the global
select, and +32.6 ps into the tiles.

The feedthroughs hold no register, so every per-tile net keeps its cycle. A
write is on the ``wr_`` pins in *A* + 3, the candidates leave the tile's
registers in *I* + 2 for the top's candidate stage in *I* + 3, the grant is
on the ``gr_`` pins in *I* + 5, and ``cr_free`` follows the state a cycle
later. The five cycles of the slow path and the wakeup's forwarded copies are
unchanged.

A feedthrough switches with the carried tile's nets. In the burst of the
workload run (``+test=workload +seed=12`` on the RTL of commit 691ea4e, with
the tiles' ports traced), the carried inputs of T1, T2, T4 and T5 toggle 0.10
to 0.13 times a bit a cycle and the carried outputs 0.17 to 0.18 times. With
about 40 fF a net that is about 0.4 mW (0.6 mA) of wire switching at the two
edges of each carrying tile, which the tile's IR checks have to see. The tile's sign-off takes its power from T1, whose
feedthroughs carry T2's nets, because those of T0 carry nothing.

Routing across the corner
~~~~~~~~~~~~~~~~~~~~~~~~~

Until run 022 every per-tile net of T1 to T6 left the top eastward on M6,
the only horizontal layer free over the tiles, about 6 × 323 = 1,940 nets.
Below the notch the two rows of slots are 2 × 82.08 µm high, 2,565 M6
tracks, of which the supply pairs take about 105. Each row of the long arm
put about 970 nets on some 1,240 tracks, 78% of them, and the nets of a far
tile found free tracks only away from its pin edge. With the feedthroughs
(run 023) the nets of T1 and T2 (T4 and T5) end beside column 0 at the near
tile's pins and west edge, and only the 315 carried nets of T3 (T6) and the
far tiles' scan inputs cross the near tile on M6. The top's global route puts
436,295 track segments on M6 against 571,852 in run 022.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells, first synthesis
     - Cells, synthesis at 25 entries
     - Placements
     - Instances as placed
   * - ``slow_tile``
     - 22,000
     - 13,312 at 24 entries
     - 14,164
     - 8
     - 16,668 each, 133,344 in all
   * - ``akita_iq`` own logic
     - 17,000
     - 36,416
     - 43,225
     - 1
     - 57,934
   * - total
     - 193,000
     -
     -
     -
     - 191,278

Placed counts include taps and the buffers of placement. ``ENTRIES`` is 25,
the size that brings the placed total nearest 193,000 (run 006). The clock
tree and hold repair add about 2,500 cells to each tile after placement.
With the forwarded copies and the feedthroughs, synthesis gives 14,624 tile
cells and 44,668 top cells, and the placed block of run 024 holds 201,620
instances (8 × 18,004 + 57,588).

The first synthesis decides. The figures here are corrected to it, and the
design is neither cut nor padded to meet them.

Verification
------------

A Python reference model in ``model/`` states the rules: steering, issue
order within the port limits, wakeup latencies, flush and reset. The
self-checking SystemVerilog testbench in ``tb/`` is written from this
specification and the interface specification by someone other than the RTL's
author. It keeps its own scoreboard of ready registers and checks that every
dispatched micro-op issues exactly once unless flushed, never before its
sources are ready, within its class, enables and throttle, oldest first where
the rules say so, and within the latency bounds. It has at most twelve runs,
under 40 s together, and one of them is the workload. The runs and what each
covers are listed in doc/verification.rst.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing, skew and insertion across
the hierarchy at SS and FF, the per-placement IR script, and a check in CI
that holds the placed design to the floorplan and scan targets.

RTL freeze
----------

The RTL was first frozen at commit 6ce6f46, which shares the wakeup, flush
and reset copies among the tiles of each arm. Two reviewed changes followed,
each with a reason from a report: the forwarded copies of the shared tile
inputs (commit e217052, for the slew misses of run 017, review F1 to F9) and
the dispatch credit by the tiles' room (commit 9f5bf5d, for the occupancy
goal, review C5 and K1 to K4). The RTL was frozen again from commit 1cc64fc.
A third reviewed change followed for the slew misses of runs 019 and 022:
every tile carries the per-tile nets of the next tile of its row (commits
8f08621 to 8b7b274, review N1 to N15). The RTL is frozen again from commit
8b7b274 for release 1.0. From then on an RTL change needs a
reason from a report, a review or a failing test, and coverage is among the
checks of every landing. The frozen values below are those of run 023, and
the outline that of run 024, which changed the layout and not the RTL.

Release 1.1 made one reviewed change for the 900 MHz grade: the fast queue
chooses each entry's age of the next cycle before the compare with the
flush pins (commit a0cb0fe, for the flush port misses of runs 027 and 029,
review Q1 to Q9), proven equal to release 1.0's fast queue in every
register and output. The RTL of both grades is frozen again from commit
a0cb0fe. The frozen values below stand for both grades.

Release 1.2 left the frozen RTL as it was and made the tile enables as an
ECO of each grade's routed top (section Release 1.2: tile enables, review
E1 to E6). Release 1.3 closes the dispatch port in the first cycle of a
reset (review P1). It is a new run, not an ECO: ``rtl/`` holds the tile
enables and that change, and the flow of release 1.1 builds every level of
both grades from it. The patches in ``eco/``, the scripts in
``flow/eco/`` and ``signoff/akita_iq_eco.toml`` stay in the tree for
release 1.2, whose commit 723bb49 runs them, and make no longer builds
them.

===========================  ==============================================
Item                         Frozen value
===========================  ==============================================
``ENTRIES``                  25
tile outline                 71.658 × 71.820 µm, the shared inputs and the
                             next tile's carried inputs on the west edge
                             with their copies on the east edge, the next
                             tile's carried outputs on the east edge with
                             their copies on the west edge, the other pins
                             on the south edge
column 0                     112.080 µm, held since the first freeze
die                          356.880 × 239.760 µm, slots 81.600 × 79.920 µm
===========================  ==============================================

Release 1.2: tile enables
-------------------------

Release 1.2 gives configuration register 3 a job. Its eight bits enable the
slow tiles, so that the core can shorten the slow window, save power or keep
a tile out of use (interface specification, section Tile enables). Release
1.2 made the change after RTL freeze as an ECO of release 1.1 in each grade
(section Release 1.2's ECO). From release 1.3 it is part of ``rtl/`` and
``model/``, and the layout is built from it.

Function
~~~~~~~~

``config_regs`` decodes register 3 in *D1* like the other registers: a
value is legal with four or more bits set, and the highest legal slot of a
group wins. A legal value loads a waiting register at the end of *D1*, and
a waiting flag holds ``disp_ready`` low from the next cycle. The flag and
the enables load at the end of the first cycle in which *D1* holds no group
and ``disp_ready`` is low, which is the interface specification's cycle *E*.
Reset clears the flag and sets every enable.

``dispatch`` gives a disabled tile no room. Each tile's room, the smaller of
its ``avail`` and four in unary, is ANDed with the tile's enable before the
credit counts it and before the tiles are ranked, so a disabled tile adds
nothing to the credit and ranks below every tile with room. Its free count,
grants and writes in flight are still tracked, so that its room is right
again as soon as it is enabled. Nothing else changes. Grants, flushes and
wakeups reach a disabled tile as before.

Why every group finds its tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit argument of section Dispatch credit holds for any fixed set of
tiles: in a cycle *t* with enables *N*, ``disp_ready`` of *t* + 1 admits a
group only when the enabled tiles have room for the *k* groups that may
still be steered in *t* to *t* + 3, and each group steered with *N* leaves
room for the rest. The argument fails only if a group counted with one set of
enables is steered with another. The wait prevents that.

* Up to *E*, the enables are the old ones. The groups steered in *E* or
  earlier were accepted in *E* − 2 or earlier and were counted with the old
  enables only.
* At the end of *E* no group is in flight behind *D2*. *D1* is empty in *E*,
  no group is accepted in *E*, and ``disp_ready`` is low in *E* + 1,
  because the flag was still set in *E*. *D2* of *E* + 1 and *E* + 2 is
  therefore empty.
* The first group after the change is accepted in *E* + 2 or later, on a
  ``disp_ready`` formed in *E* + 1 or later from the new enables alone, with
  *k* of one in *E* + 1. From there the argument runs with the new enables.

Both directions are the same case. Disabling a tile can leave micro-ops
steered to it before *E* on their way in: they were counted in its room and
land in free entries. Enabling a tile adds room that no group has counted.
A disabled tile's entries are never written after *E* + 1, because its room
is zero from *E* + 1 and the steering never reaches a tile without room
(the dispatch assertion that every write finds an open tile checks this
with the enables applied). With four tiles enabled, every group of four
slow micro-ops still has its four tiles, since each tile counts up to *k*
entries towards the 4 *k* that the credit asks.

The wait costs ``disp_ready`` one to three cycles a write, low from
*A* + 3 to *E* + 1. It is one cycle when *E* is *A* + 2, two when a group
is accepted in *A* + 1 and none in *A* + 2 (or ``disp_ready`` is high in
*A* + 2 with no group offered), and three whenever a group is accepted in
*A* + 2. Writes are rare, so the throughput of 4.00 micro-ops a cycle is
not touched. A flush in the same cycles does not change the
write, since configuration packets skip the flush filter. A reset clears
the flag and sets the enables, so the write is dropped. With register 3
never written, the flag stays clear and every enable stays set, and the
block is release 1.1's in every cycle but for ``disp_ready`` in the first
cycle of a reset.

Release 1.2's ECO
~~~~~~~~~~~~~~~~~

Release 1.2 was built this way, and its commit 723bb49 runs the scripts
named here. Release 1.1's routed top database of each grade is the start. The tile does
not change and keeps its views. The RTL patch (``eco/rtl.patch``) is
applied to a copy of ``rtl/`` in the build folder and synthesized with the
top's synthesis script. No tool computes a functional patch, so
``flow/eco/patch_netlist.py`` finds it: it simulates the routed netlist and
the resynthesized one with random register and input values, once with the
new registers at the values that hide the change and once random, and takes
the earliest nets of the new netlist that the change alters but that equal
a net of the routed netlist while the change is hidden. Each such net of the
routed netlist gets the new logic that drives its counterpart, copied from
the new netlist up to nets that equal routed ones and to the new registers,
and its loads move to the copy. Gates left without loads are swept. The
script repeats on the registers and outputs that still differ until every
one equals the new netlist's. A swept gate that has the function of a new
gate (the same cell but for its threshold) and stands within 10 um of the
new gate's place, the centre of the start cells that it connects to, takes
that gate's pins in its stead, keeping its own place and cell: it is then
neither removed nor added, and no cell moves. Nearest pairs go first. The
ECO stage (``flow/eco/eco.tcl`` and the steps after it) then works on the
routed database.

* It removes the fill, creates the new cells and connections, and places
  the new cells at the centre of the cells that they connect to, legalized
  with every existing cell locked.
* It stitches each new flip-flop into the nearest of the top's scan chains,
  keeping the chains within one flop of each other, and connects its clock
  to the leaf net of the nearest flip-flop of the same clock.
* It repairs slew, capacitance and timing only on new and touched nets,
  before the route on the placement's estimate and after it on extracted
  wires, with the start cells locked and held.
* It takes the wires off the nets whose pins changed and routes only those,
  among the held wires of every other net: a scratch session reads the
  patched DEF, makes every other wired net a special net whose shapes are
  special wires, which the router takes as fixed metal, and routes the nets
  without wires (``flow/eco/held_route.tcl``). The nets under a non-default
  rule, the clock trunks, stay with the router with their wires and rule,
  so that new wires keep the rule's spacing from them. The wiring of the
  routed nets and of those under the rule is then spliced into the patched
  DEF (``flow/eco/splice_routes.py``), and every other net keeps its wiring
  statement for statement. A held net is released and
  routed again only where the router needs its room: the nets with shapes
  on M1, V1 or M2 over a cell whose pin has no way in, and the held nets
  named by a violation that the route leaves. The repair on extracted
  wires is routed the same way, and the rows are refilled.
* Where a path through the new logic is still short of a 10 ps margin,
  the cells of such paths take their SLVT twins, which have the footprint
  and pins of their LVT or RVT cells, so no cell moves and no wire changes.
  A round that does not raise the worst setup slack, or that takes hold at
  either corner below 5 ps, is taken back. Flip-flops and clock gates keep
  their cells.

Goals of the ECO
~~~~~~~~~~~~~~~~

The goals of ``signoff/akita_iq_eco.toml`` bound the frozen figures, set
from the logic of the change before the first ECO run.

=====================  ======  ================================================
Figure                 Goal    Derivation
=====================  ======  ================================================
cells added            ≤ 400   17 flip-flops, about 25 gates for each slot's
                               decode of four set bits, 24 for the highest
                               slot's value, 16 for the two load enables,
                               32 AND gates on the rooms and one in
                               ``disp_ready``'s next value, about 190 in
                               all, with twice that for repair buffers and
                               a frontier that lands behind the rooms
cells removed          ≤ 20    none expected, since the old room logic keeps
                               its loads through the AND gates; room for
                               gates that the patch leaves dead
cells moved            0       every existing cell is locked
nets rerouted          ≤ 800   the new nets (about 200), the 32 room nets, the
                               register outputs of *D1* that the decode reads
                               (48), the scan chain and clock leaf nets that
                               gain a flip-flop (about 30), and twice that
                               for neighbours that the router moves
=====================  ======  ================================================

The new logic lands on two register-to-register paths that start at the
free-count, write and grant registers: the credit to ``disp_ready`` and the
steering to the tile write registers and their clock gates. One AND gate on
each room bit and one input more in ``disp_ready``'s next value add about
15 ps at SS to each. Timing has no goal of its own: the specification's
limits hold for the ECO in both grades, with setup and hold met in both
modes at both corners. The worst routed slack of these ends before and
after the ECO is recorded in the ECO's run record for each grade. If the
900 MHz grade cannot meet them with the AND gates, the enable moves into
the first gate level of the room logic, where it adds no level.

Rotation with tiles disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rotation pointer still moves over all eight tiles by the number of slow
micro-ops. With some tiles disabled, tiles with four or more free entries
then do not take strict turns: with tiles 0 to 3 enabled and one slow
micro-op a group, the pointer's eight positions pick tile 0 five times. The
room rank evens this out once the tiles hold more than 20 micro-ops each,
because a tile with less room then ranks below the others. The pointer is
kept as it is, so that the change stays within the room's AND gates and a
disabled tile cannot change the order of the enabled ones. The interface
specification states the uneven turns.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``bench/tb.patch`` adds bench runs for register 3 to a copy of the locked
  bench, written from the interface specification: writes in mid-traffic
  in both directions with groups in flight, an illegal value, a disabled
  tile's micro-ops issued and flushed, a flush and a reset with the write,
  a write in the first group after reset, and a slow-heavy workload with
  four tiles enabled. It also adds the run of the dispatch port in reset
  (doc/verification.rst). The top's sign-off configuration runs them
  beside the locked bench.
* The locked bench runs unchanged on the RTL. Its configuration
  test writes register 3 twice as junk, once with 0 (illegal, ignored) and
  once with 255 (legal, all tiles enabled), and the second write now holds
  ``disp_ready`` for one to three cycles. Every run of the locked bench
  still passes.
* The reference model in ``model/`` has the new register.
* Release 1.2's ``make check-eco-hidden`` proved that its RTL with register
  3 never written is release 1.1's at every functional port: first that the
  flag stays clear and every enable stays set from reset while no packet
  writes register 3, and then that with the flag clear and the enables set
  every register and output equals release 1.1's. Release 1.3 also differs
  from release 1.1 in ``disp_ready`` in the first cycle of a reset, so the
  proof stands for release 1.2 alone.
* The scan ports differ. The new flip-flops lengthen the top's chains and
  change the polarity of some of them, and the integration guide gives the
  new lengths.

Integration
-----------

The integration guide (doc/integration.rst) gives what the core must do and how you place, feed, clock and test the block.
