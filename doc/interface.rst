Akita-IQ interface
==================

Akita-IQ is the integer issue scheduler of one core. Rename hands it up to
four micro-ops a cycle, and it issues up to six a cycle to the register-file
read stage. This guide gives what you see at its ports, cycle by cycle, and
what the core around it must do. Times are in cycles of ``clk``. Cycle *t*
is the cycle that ends at rising edge *t*; "registered in *t*" means captured
at the edge that ends *t*.

Top-level ports
---------------

Slot *s* (0 to 3) of a vector field occupies bits ``[W*s +: W]``, and port *p*
(0 to 5) of an issue field bits ``[W*p +: W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 1.25 ns
   * - ``scan_clk``
     - 1
     - in
     - scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - reset, active low, synchronous to ``clk``
   * - ``test_mode``
     - 1
     - in
     - 1 selects ``scan_clk`` at the clock root
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 36 each
     - in, out
     - scan chains 0 to 3 are the top's own, chains 4 *t* + 4 to 4 *t* + 7 run
       through tile *t*
   * - ``disp_valid``
     - 4
     - in
     - slot holds a micro-op or a configuration packet
   * - ``disp_ready``
     - 1
     - out
     - the block accepts a group at the end of this cycle
   * - ``disp_cfg``
     - 4
     - in
     - slot is a configuration packet
   * - ``disp_src1_valid``, ``disp_src2_valid``
     - 4 each
     - in
     - source is used
   * - ``disp_src1_tag``, ``disp_src2_tag``
     - 32 each
     - in
     - source physical register, 8 bits a slot
   * - ``disp_src1_long``, ``disp_src2_long``
     - 4 each
     - in
     - the source's producer is predicted long-latency
   * - ``disp_dst_valid``
     - 4
     - in
     - micro-op writes a register
   * - ``disp_dst_tag``
     - 32
     - in
     - destination physical register
   * - ``disp_class``
     - 8
     - in
     - port class, 2 bits a slot
   * - ``disp_age``
     - 36
     - in
     - reorder-buffer index with wrap bit, 9 bits a slot
   * - ``disp_payload``
     - 256
     - in
     - opaque payload, 64 bits a slot; configuration data in a packet
   * - ``ld_valid``
     - 2
     - in
     - return port carries a tag
   * - ``ld_tag``
     - 16
     - in
     - returned destination tag, 8 bits a port
   * - ``flush_valid``
     - 1
     - in
     - flush request
   * - ``flush_age``
     - 9
     - in
     - every micro-op at or younger than this age is removed
   * - ``iss_valid``
     - 6
     - out
     - port issues a micro-op this cycle
   * - ``iss_src1_tag``, ``iss_src2_tag``
     - 48 each
     - out
     - source tags
   * - ``iss_dst_valid``
     - 6
     - out
     - micro-op writes a register
   * - ``iss_dst_tag``
     - 48
     - out
     - destination tag
   * - ``iss_class``
     - 12
     - out
     - port class
   * - ``iss_age``
     - 54
     - out
     - age
   * - ``iss_payload``
     - 384
     - out
     - payload

Every functional input is registered at the top before use. ``rst_n`` also
clears the ``disp_ready`` register directly, closes the dispatch port in its
own cycle and stops the return-tag and flush inputs from being taken, and
``flush_valid``, where it is taken, also clears ``disp_ready``.
Every output leaves a register, except that ``disp_ready`` is its register
ANDed with ``rst_n``. The fields of an issue port, its
``iss_dst_valid`` bit included, are undefined while its ``iss_valid`` bit is
low, and can be unknown after a reset until the port first issues. While it
is high, every field is as dispatched, the tags of unused sources and of a
missing destination included.

Port classes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Ports
     - Result announced by
   * - ALU
     - 0
     - 0, 1, 2, 3, 4, 5
     - its issue port, in the issue cycle
   * - BRANCH
     - 1
     - 0, 1
     - its issue port, in the issue cycle
   * - MULDIV
     - 2
     - 2
     - a return tag
   * - MEM
     - 3
     - 4, 5
     - a return tag

Ages
----

Age *a* is older than age *b* when their wrap bits are equal and
``a[7:0] < b[7:0]``, or when the wrap bits differ and ``a[7:0] > b[7:0]``.
This order is correct while the ages of all micro-ops in flight span fewer
than 256, which the reorder buffer of 256 entries guarantees. The block holds
up to 8 × ``ENTRIES`` + 8 micro-ops (208 at 25 entries).

A micro-op is removed by a flush when its age equals the flush age or is
younger.

Dispatch link
-------------

A group transfers at the end of a cycle in which ``disp_ready`` is 1 and at
least one ``disp_valid`` bit is 1. ``disp_ready`` depends on a register and
``rst_n`` alone, and never on ``disp_valid`` in the same cycle. While a valid group waits,
rename holds it unchanged, except as the flush and reset rules below allow.

The valid slots of a group need not be contiguous. Their ages increase with
the slot number, and each group is younger than every earlier group that no
flush has removed. Rename
never gives two live micro-ops the same destination tag.

A slot with ``disp_cfg`` set is a configuration packet. It is not a
micro-op, never issues and is not removed by a flush. Only
``disp_payload[1:0]`` and ``disp_payload[15:8]`` of that slot are read.

.. list-table::
   :header-rows: 1

   * - ``payload[1:0]``
     - Register
     - Value in ``payload[15:8]``
     - Legal values
     - After reset
   * - 0
     - issue throttle
     - bits 2:0, micro-ops a cycle
     - 1 to 6
     - 6
   * - 1
     - port enables
     - bits 5:0, one bit a port
     - port 2 set, one of ports 0 and 1 set, one of ports 4 and 5 set
     - all set
   * - 2
     - steering threshold
     - bits 3:0, fast-queue entries
     - 0 to 8
     - 8
   * - 3
     - tile enables
     - bits 7:0, one bit a tile (T0 to T7)
     - at least four bits set
     - all set

Bits of ``payload[15:8]`` beyond those named are ignored. A write with a
value outside its legal range is ignored. Among the legal
writes of one group to one register, the highest slot wins. The steering
threshold applies from the next group. Port enables and the throttle apply to
every queued micro-op on the issue ports from cycle *A* + 3 on, where *A* is
the cycle in which the packet's group is accepted. Micro-ops of the packet's
own group are steered with the old threshold.

Register 3 is new in release 1.2. Releases 1.0 and 1.1 ignore a write to it.

Tile enables
~~~~~~~~~~~~

A disabled tile takes no new micro-op, and its free entries count as none for
``disp_ready``. Micro-ops that already wait in it wake, issue and are flushed
as before, and its candidates keep their place in the global select. Four
enabled tiles are the least that the legal values allow, because the slow
micro-ops of one group take four different tiles.

New enables cannot apply in the cycle after the write, because ``disp_ready``
has already counted the tiles' room for the groups accepted up to then. A
legal write therefore waits, and dispatch stops while the groups counted with
the old enables are steered.

* The packet's group is accepted in *A*, and the write is decoded in *A* + 1.
* ``disp_ready`` is low from *A* + 3 until the new enables apply.
* The new enables apply at the end of cycle *E*, the first cycle from
  *A* + 2 on in which ``disp_ready`` is low and no group was accepted in
  *E* − 1. *E* is *A* + 2 when ``disp_ready`` is low in *A* + 2 and no group
  is accepted in *A* + 1, and never later than *A* + 4.
* Every group accepted before *E* − 1 is steered with the old enables, in
  *E* or earlier. The count that forms ``disp_ready`` and the steering use
  the new enables from *E* + 1, and ``disp_ready`` can be 1 again in
  *E* + 2.
* A legal write holds dispatch whatever its value, also when it leaves the
  enables as they are.
* A second legal write decoded before *E* replaces the waiting value. The
  enables then take the later value, and the earlier one never applies.

The rotation pointer of the steering still moves over all eight tiles, so
enabled tiles with four or more free entries do not always take strict
turns. Tiles with less room still rank below tiles with more.

Register 3 never written leaves the block as it was in release 1.1, cycle
for cycle at every functional port, but for ``disp_ready`` in *R* (Reset).
The top's scan chains are longer than in release 1.1 (doc/integration.rst).

Dispatch readiness
~~~~~~~~~~~~~~~~~~

``disp_ready`` is 1 only when every accepted group is sure of a place. A slow
micro-op needs a free entry in a tile, and the slow micro-ops of a group go to
different tiles. Fast micro-ops need no credit of their own, because a full
fast queue steers them to the tiles, but every group waits for room in the
tiles, whatever its mix, because the mix of the next group is not known when
``disp_ready`` is formed.

In each cycle *t* the block counts the free entries of each enabled tile,
which are its entries less the micro-ops steered to it before *t* that still
wait there. A disabled tile counts none.
A micro-op stops waiting in the cycle in which it is on an issue port, or in
*F* + 4 of the first flush in *F* whose age covers it. The block also counts *k*, the groups
that may still need entries: one for a group accepted in *t* − 2, one for a
group accepted in *t* − 1, one when ``disp_ready`` is 1 in *t*, whether or not
a group is offered, and one for the group of *t* + 1. ``disp_ready`` is 1 in
*t* + 1 when the free entries of the tiles, each tile's counted up to *k*, add
up to at least 4 *k*.

A tile takes at most one micro-op of each group, so this is exactly the room
that *k* groups of four slow micro-ops need, and the steering rule below places
every such group whenever the room is there. Four tiles with one free entry
each take one group, for example, and three empty tiles take none.
``disp_ready`` is also low while a flush or a reset is in progress (see
below).

Steering
~~~~~~~~

Each micro-op goes to the fast queue or to one tile.

* A source is ready when its register's ready bit is set and no older slot of
  the same group writes it. The ready state used for steering counts every
  wakeup value up to cycle *A* + 2 of a group accepted in *A*.
* A micro-op goes to a tile when one of its valid sources is not ready and is
  predicted long-latency.
* It also goes to a tile when the fast queue, counting its valid entries and
  the older fast picks of the same group, holds at least the steering
  threshold or eight entries.
* Otherwise it goes to the fast queue.
* The slow micro-ops of a group take one tile each, in slot order, from the
  tiles ranked by their free entries as ``disp_ready`` counts them in
  *A* + 2. A disabled tile, with none counted, ranks last and is never
  taken. Tiles with four or more free entries rank alike, and ties go in
  rotating order from the rotation pointer. The pointer then moves on by the
  number of slow micro-ops, so that tiles with equal room fill in turn.

Ready table
~~~~~~~~~~~

The block keeps one ready bit per physical register. All are set after
reset. A dispatched micro-op's destination clears its bit, and each wakeup
value sets the bit of its tag. A clear and a set of one register in one cycle
leave it clear, because the set belongs to the register's previous producer.

Wakeup
------

The block has eight wakeup buses. Buses 0 to 5 carry the destination tag of
each issue port in its issue cycle, valid when ``iss_valid``, ``iss_dst_valid``
and an ALU or BRANCH class are all present. Buses 6 and 7 carry the return
tags of ``ld_valid`` and ``ld_tag`` in the cycle after they are on the pins.
A micro-op is ready to issue once the wakeup of each valid source has been
seen.

Without contention for ports, a consumer issues at these cycles, where *I* is
the cycle in which its producer is on an issue port and *R* the cycle in which
the return tag is on ``ld_tag``:

.. list-table::
   :header-rows: 1

   * - Consumer
     - Producer
     - Issue cycle
   * - fast queue
     - ALU or BRANCH in the fast queue
     - *I* + 1
   * - fast queue
     - ALU or BRANCH from a tile
     - *I* + 2
   * - fast queue
     - MULDIV or MEM, by return tag
     - *R* + 3
   * - tile
     - ALU or BRANCH
     - *I* + 5
   * - tile
     - MULDIV or MEM, by return tag
     - *R* + 6

A consumer never issues before *I* + 1 or *R* + 1. A micro-op whose sources
are ready when it is accepted in cycle *A* issues in *A* + 4 from the fast
queue and in *A* + 7 from a tile, without contention.

Issue
-----

In each cycle the global select takes its candidates in priority order: the
ready fast-queue entries, oldest first, then the candidates offered by the
tiles in this decision, oldest first. Let *N* be the smaller of the throttle
and the number of enabled ports, and let a restricted class (BRANCH, MULDIV,
MEM) have as many places as it has enabled ports.

* A BRANCH, MULDIV or MEM candidate is admitted when fewer candidates of its
  class than its places come before it. Every ALU candidate is admitted.
* The first *N* admitted candidates issue.
* BRANCH micro-ops take the enabled ports of 0 and 1, MULDIV port 2, and MEM
  the enabled ports of 4 and 5. ALU micro-ops then take the remaining enabled
  ports. Within each class, the first in priority order takes the lowest
  port.

A candidate from a tile that is not issued returns to its tile and can be
offered again four cycles later. A younger candidate of that tile can issue
meanwhile, so oldest first holds within each decision only.

Flush
-----

A flush on the pins in cycle *F* removes every micro-op at or younger than
``flush_age``, wherever it is in the block.

* No micro-op at or younger than the flush age is on an issue port from
  *F* + 2 on.
* A group accepted in *F* or earlier is filtered by age like every queued
  micro-op.
* ``disp_ready`` is low in *F* + 1 to *F* + 3 and can rise in *F* + 4.
* The fast queue and the tiles have removed the flushed micro-ops by the end
  of *F* + 2, and the top filters tile candidates and writes in flight
  against the flush age in *F* + 1 to *F* + 3.
* A micro-op that the flush removes and whose group is steered in *F* + 1 to
  *F* + 3 takes no queue entry, is not counted and does not move the
  rotation pointer.
* A second flush before the first has finished keeps the older of the two
  ages, and its own window starts again.
* In the cycle after the flush is on the pins, rename withdraws any group
  that was waiting with ``disp_valid`` high. It offers corrected-path
  micro-ops only once it has seen ``disp_ready`` low after the flush, so a
  corrected micro-op is never accepted in *F*. A flush in the window in which
  a reset has the block ignore ``flush_valid`` (Reset) is not taken, clears
  nothing and needs no withdraw, because ``disp_ready`` may stay high after
  it.
* Neither return port carries the tag of a flushed micro-op after *F* + 1.

A return tag in *F* or *F* + 1 of a flushed micro-op sets a ready bit of a
register that is free at that point. Rename cannot reallocate that register
before ``disp_ready`` rises, so the set is harmless.

Reset
-----

``rst_n`` low in cycles *R* to *R* + *k* (*k* of 0 or more) clears every valid
bit in the block, sets every ready bit, sets the rotation pointer to T0 and
returns the configuration to its reset values. A reset of one cycle is
enough.

* ``disp_ready`` is low from *R* and rises in *R* + *k* + 5, so a group
  offered in *R* is not taken, whatever ``disp_ready`` was in *R* − 1.
* ``ld_valid`` and ``flush_valid`` are ignored from *R* to *R* + *k* + 4.
* No micro-op accepted before *R* issues after *R* + 1.
* Every issue from *R* + 2 on uses the reset values of the configuration. A
  configuration packet accepted before *R* is undone by the reset.
* Once ``disp_ready`` rises, neither return port carries the tag of a
  micro-op issued before the reset. The core must cancel or drain its
  outstanding loads and divides across a reset of the scheduler, because the
  block cannot tell an old return from a new one.

The scan clock domain has no reset.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on every register
   * - functional
     - 0
     - 0
     - ``clk``
   * - scan shift
     - 1
     - 1
     - ``scan_clk``

The clock multiplexer at the root is not glitch-free, so ``test_mode`` changes
only while both clocks are stopped, and a reset follows. The 36 scan chains
use ``SDFH`` flops, whose output is inverted, so a chain inverts in an odd
number of flops. Each chain ends on its own ``scan_out`` bit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both return ports carry one tag in one cycle
     - one set of that ready bit; both wake every consumer
   * - a return tag and an issue tag name one register in one cycle
     - one set; order free
   * - a destination is dispatched in the cycle its old tag is on a wakeup bus
     - the bit ends clear (see the ready table)
   * - a flush in the cycle a group is accepted
     - the group is filtered by the flush age
   * - a return tag in the cycle of a flush
     - taken as usual
   * - a second flush in *F* + 1 to *F* + 3
     - the older age is kept and the window restarts
   * - a configuration packet among micro-ops in one group
     - the micro-ops are steered with the old threshold; the packet takes no
       queue entry
   * - several packets to one register in one group
     - the highest legal slot wins; illegal ones are ignored
   * - a tile write in the cycle its entry is flushed
     - the write is never to a flushed entry: the write path is filtered by
       the same flush, and a tile writes only free entries
   * - a grant for an entry that a flush cleared
     - the tile ignores it
   * - a grant and a flush for one entry in one cycle
     - the flush wins and the entry is freed once
   * - ``flush_valid`` and ``rst_n`` low in one cycle
     - the reset wins; the flush is ignored
   * - dispatch and a configuration write to the throttle in one cycle
     - the new throttle applies from *A* + 3 to every micro-op
   * - a tile-enables write and slow micro-ops of groups accepted up to
       *E* − 2 that are steered to a tile that the write disables
     - they enter that tile, since they were counted with the old enables,
       and wait, issue and are flushed there as usual; no micro-op of a group
       accepted after *E* enters it
   * - a tile-enables write and a flush (the packet's group accepted in
       *F*, or the write waiting in *F*)
     - the packet is not removed and the write applies as without the flush;
       ``disp_ready`` stays low until both the flush window and the wait are
       over
   * - a tile-enables write and a reset (``rst_n`` low in any cycle from
       *A* + 1 to *E*)
     - the reset wins: the waiting write is dropped and every tile is enabled
   * - a group offered in the first cycle of a reset
     - not taken, since ``disp_ready`` is low from *R*
   * - tile-enables writes in two groups before the first applies
     - the later legal value applies, once, at the end of *E*

Tile ports
----------

Each slow tile (``slow_tile``) holds ``ENTRIES`` entries. The shared inputs
(``rst_n``, ``scan_en``, ``wk_*``, ``fl_*``) enter on its west edge, their
forwarded copies (``rst_n_out``, ``scan_en_out``, ``wk_*_out``,
``fl_*_out``) leave on its east edge, and the feedthroughs of
the next tile's nets (``next_*``) enter and leave on the same two edges. Every
other port is on its south edge. Candidate slot *c* (0 or 1) of a field
occupies bits ``[W*c +: W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - clock from the top's root, ``clk`` or ``scan_clk``
   * - ``rst_n``
     - 1
     - in
     - reset from a top register, registered again in the tile
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - four scan chains
   * - ``wr_valid``
     - 1
     - in
     - write one micro-op into a free entry
   * - ``wr_src1_valid``, ``wr_src1_tag``, ``wr_src1_ready``
     - 1, 8, 1
     - in
     - first source and its ready state
   * - ``wr_src2_valid``, ``wr_src2_tag``, ``wr_src2_ready``
     - 1, 8, 1
     - in
     - second source and its ready state
   * - ``wr_dst_valid``, ``wr_dst_tag``
     - 1, 8
     - in
     - destination
   * - ``wr_class``, ``wr_age``, ``wr_payload``
     - 2, 9, 64
     - in
     - class, age and payload
   * - ``wk_valid``, ``wk_tag``
     - 8, 64
     - in
     - the eight wakeup buses, one cycle after the top's
   * - ``fl_valid``, ``fl_age``
     - 1, 9
     - in
     - flush
   * - ``gr_valid``, ``gr_accept``
     - 1, 2
     - in
     - answer to the candidates offered three cycles earlier
   * - ``cd_valid``
     - 2
     - out
     - candidate slot holds an entry
   * - ``cd_src1_tag``, ``cd_src2_tag``, ``cd_dst_valid``, ``cd_dst_tag``
     - 16, 16, 2, 16
     - out
     - candidate fields
   * - ``cd_class``, ``cd_age``, ``cd_payload``
     - 4, 18, 128
     - out
     - candidate fields
   * - ``cr_free``
     - 5
     - out
     - free entries
   * - ``rst_n_out``, ``scan_en_out``
     - 1, 1
     - out
     - ``rst_n`` and ``scan_en`` passed through, driven anew
   * - ``wk_valid_out``, ``wk_tag_out``
     - 8, 64
     - out
     - ``wk_valid`` and ``wk_tag`` passed through, driven anew
   * - ``fl_valid_out``, ``fl_age_out``
     - 1, 9
     - out
     - ``fl_valid`` and ``fl_age`` passed through, driven anew
   * - ``next_wr_valid``, ``next_wr_src1_valid``, ``next_wr_src1_tag``,
       ``next_wr_src1_ready``, ``next_wr_src2_valid``, ``next_wr_src2_tag``,
       ``next_wr_src2_ready``, ``next_wr_dst_valid``, ``next_wr_dst_tag``,
       ``next_wr_class``, ``next_wr_age``, ``next_wr_payload``
     - as ``wr_*``, 105 in all
     - in
     - the next tile's write, from the top, on the west edge
   * - ``next_gr_valid``, ``next_gr_accept``
     - 1, 2
     - in
     - the next tile's grant, from the top, on the west edge
   * - ``next_wr_*_out``, ``next_gr_*_out``
     - as their inputs, 108 in all
     - out
     - the next tile's write and grant passed through, driven anew on the east
       edge
   * - ``next_cd_valid``, ``next_cd_src1_tag``, ``next_cd_src2_tag``,
       ``next_cd_dst_valid``, ``next_cd_dst_tag``, ``next_cd_class``,
       ``next_cd_age``, ``next_cd_payload``
     - as ``cd_*``, 202 in all
     - in
     - the next tile's candidates, on the east edge
   * - ``next_cr_free``
     - 5
     - in
     - the next tile's free entries, on the east edge
   * - ``next_cd_*_out``, ``next_cr_free_out``
     - as their inputs, 207 in all
     - out
     - the next tile's candidates and free entries passed through, driven
       anew on the west edge

All tile inputs except ``clk``, ``scan_en`` and ``scan_in`` come from top
registers, directly, through the forwarded copies of the tiles before it in
its row or through the feedthroughs of the tile before it. The tile registers
every output but the forwarded copies and the feedthroughs. The
wakeup buses are copies of the top's wakeup values, registered one cycle later.
The tiles of one arm share one copy of the wakeup, flush and reset registers
(T0 and T7 in the short arm, T1 to T6 in the long arm), so every tile sees the
same values in the same cycle. In the long arm the top drives these inputs of
the first tile of each row (T1 and T4), and each tile's forwarded copies drive
the next tile of its row (T1 to T2 to T3, T4 to T5 to T6). A forwarded copy
is the input itself through buffers, with no register, so it changes in the
same cycle. The forwarded copies of T0, T3, T6 and T7 are not connected.

Each tile of the long arm but the last of a row also carries the per-tile
nets of the next tile in its row: T1 those of T2, T2 those of T3, T4 those of
T5 and T5 those of T6. The top drives the next tile's write and grant on the
carrying tile's ``next_wr_*`` and ``next_gr_*`` pins, and their copies drive
the next tile's ``wr_*`` and ``gr_*`` pins. The next tile's ``cd_*`` and
``cr_free`` drive the carrying tile's ``next_cd_*`` and ``next_cr_free``
pins, and their copies reach the top. A feedthrough is combinational from pin
to pin: each ``next_*_out`` bit is its input bit through buffers, with no
register and no logic, so a carried net changes in the same cycle as the
register that drives it, and every cycle below holds for a carried tile as
for the others. The top reaches the per-tile pins of T0, T1, T4 and T7
directly. The feedthroughs
of T0, T3, T6 and T7 carry nothing, and their outputs on the west edge are
left open. Each of these tiles feeds the ``next_cd_*`` and ``next_cr_free``
pins of its east edge from its own ``next_wr_*_out`` and ``next_gr_*_out``
pins beside them, two inputs from each output. T3 and T6 take their own
per-tile inputs on their ``next_wr_*`` and ``next_gr_*`` pins too, and T0
and T7 take them tied low.

* A write in cycle *w* fills the lowest free entry at the end of *w*. The top
  never writes a full tile, and each write is younger than every valid entry
  of the tile. A write's ready bits cover every wakeup value up
  to the top's cycle *w* − 1, so the tile does not compare the write with the
  wakeup buses in *w*.
* In each cycle every valid entry compares both sources with the eight
  wakeup buses and sets the matching ready bits at the end of the cycle.
* In cycle *P* the pre-select picks the two oldest valid entries whose
  sources are ready, that are not already offered and that the flush of
  cycle *P* does not remove. It marks them offered and registers them on
  ``cd_*``, the older in slot 0. The fields of a candidate slot are undefined
  while its ``cd_valid`` bit is low.
* ``gr_valid`` and ``gr_accept`` in *P* + 3 answer the offer of *P*. An
  accepted entry is freed at the end of *P* + 3. ``gr_accept`` counts only
  while ``gr_valid`` is 1. An offered entry that is not accepted becomes
  eligible again, and an offer that finds its entry flushed is dropped.
* A flush in cycle *F* on ``fl_*`` removes, at the end of *F*, every entry at
  or younger than ``fl_age``.
* ``cr_free`` in cycle *t* + 1 counts the free entries at the end of *t*.
* A reset (``rst_n`` low in *t*) clears the tile at the end of *t* + 1.
