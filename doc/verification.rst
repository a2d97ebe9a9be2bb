Akita-IQ verification
=====================

The self-checking testbench ``akita_iq_tb`` drives ``akita_iq`` at its pins
only. It plays rename, the execution units and the load unit, and it checks
every issue port against its own scoreboard in every cycle. It is written from
the interface guide (*Akita-IQ interface*) alone. It does not override
parameters, look inside the design, use DPI or write files.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/akita_iq_tb.sv``
     - top module: the design as ``dut``, clocks that can stop low, the
       cycle engine, the directed tests and the run selection
   * - ``tb/akita_tb_pkg.sv``
     - types, age helpers and the classes below
   * - ``tb/iq_scoreboard.svh``
     - micro-op records, port and latency checks, configuration model,
       ``disp_ready`` windows
   * - ``tb/iq_rename.svh``
     - free list, ready registers, ages, the age span, groups and the traffic
       generators
   * - ``tb/iq_load_unit.svh``
     - return tags of MULDIV and MEM micro-ops, cancelled across flushes and
       resets
   * - ``tb/iq_random.svh``, ``tb/iq_group.svh``
     - a generator of its own (the same sequence in every simulator), and
       one dispatch group
   * - ``tb/run.py``
     - builds with Verilator under ``build/tb/`` and runs every run

The engine works in the middle of each cycle. It reads ``disp_ready`` and the
issue ports of the cycle, checks them, and then drives the return tags, the
dispatch group, the flush and the reset for that cycle. Cycle numbers in the
messages follow the interface guide: cycle *t* ends at rising edge *t*.

Rename behaves as the integration rules require. Ages increase with the slot
and across groups and wrap every 512. The ages from the oldest micro-op not
yet retired to the youngest offered span at most 250, a margin below the 256
that the reorder buffer allows. Destination tags come
from a free list and are freed only after their producer has woken and every
reader has issued. A waiting group is held unchanged. After a flush, rename
withdraws the waiting group, restarts ages at the flush age and offers
corrected micro-ops only after it has seen ``disp_ready`` low. Unused slots and
the fields of configuration packets carry random values, often a destination
equal to a younger slot's source, to catch compares that do not look at the
valid bit. The load unit never returns a flushed tag after *F* + 1 and drops
every outstanding return across a reset, except those that land while the
block ignores ``ld_valid`` (*R* to *R* + *k* + 4).

Checks
------

Each payload carries a unique identifier and a check word, so every issue is
traced back to its dispatch.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - identity
     - the payload is known, accepted before the issue cycle, and the class,
       age, destination and valid source tags match the dispatch
   * - exactly once
     - no micro-op issues twice, and at the end every accepted micro-op that
       was not flushed or reset has issued
   * - readiness
     - an issue is at least one cycle after the wakeup of each source: the
       producer's issue cycle *I* for ALU and BRANCH, the return cycle *R* for
       MULDIV and MEM, as the scoreboard recorded them
   * - flush
     - no micro-op at or younger than a flush age in *F* issues from *F* + 2
   * - reset
     - no micro-op accepted in *R* or earlier issues after *R* + 1
   * - configuration after a reset
     - writes due by *R* + 1 apply as usual, and every issue from *R* + 2 on
       is checked against the reset values, so a packet accepted in *R* − 2,
       *R* − 1 or *R* is undone
   * - tile capacity
     - the micro-ops that the steering rule sends to a tile, accepted and not
       yet issued, never exceed the 200 tile entries (checked from *A* + 2 on,
       in every run)
   * - credit stalls
     - in the full-tile run, a group waits on ``disp_ready`` only while the
       block may hold at least 121 micro-ops (at most three tiles with *k*
       free entries and fewer than *k* in the other five), or 181 at the
       first stall of a level fill; with three tiles drained, the groups
       place no more micro-ops beyond three tiles than the other five tiles
       have free entries
   * - credit at full tiles
     - in the full-tile run, a level fill of all 200 entries, one load for
       each tile, is accepted in 50 consecutive cycles; a waiting group then
       stays out while three tiles drain and is accepted in the cycle after
       the first issue from a fourth tile
   * - throttle
     - at most the throttle in force issue in a cycle
   * - ports
     - the ports used are exactly those that the port rules give for the
       issued classes and the enables in force: BRANCH on the lowest enabled
       of 0 and 1, MULDIV on 2, MEM on the lowest enabled of 4 and 5, ALU on
       the lowest enabled remaining ports
   * - priority
     - within a class, where both queues are known, a fast-queue micro-op
       takes a lower port than a tile candidate, and an older one a lower
       port than a younger one of the same queue
   * - latency
     - for directed micro-ops, the issue cycle equals the uncontended cycle
       of the interface guide plus any planned wait for a port
   * - ``disp_ready``
     - low in *F* + 1 to *F* + 3 after a flush, low from *R* + 1 and high in
       exactly *R* + *k* + 5 after a reset, never unknown, and high within
       16 cycles in an age-order case once every tile has a free entry and
       no group waits
   * - test mode
     - with both clocks stopped and ``test_mode`` set, ``clk`` alone changes
       no output, and ``scan_clk`` alone with ``scan_en`` low runs the block,
       so that after a reset on ``scan_clk`` ``disp_ready`` is low in *R* + 1
       to *R* + 4 and high in *R* + 5 and a ready group issues in *A* + 4 on
       ports 0 to 3
   * - progress
     - a micro-op still waiting 400 cycles after its sources woke is reported,
       and a watchdog ends a run at a cycle limit (60,000 by default) or 1 ms
       of simulated time

The steering rule is taken from the pins. A source predicted long is ready
for the steering of its group when its wakeup is on a bus in *A* + 2 or
earlier: the producer's issue cycle *I* for ALU and BRANCH, *R* + 1 for a
return tag on the pins in *R*. A micro-op with such a source not ready, or
written by an older slot of its group, goes to a tile whatever the fast queue
holds. The bench classifies every accepted micro-op this way in *A* + 2 and
counts the tile micro-ops held.

Dispatch readiness is bounded from the pins as follows. A group is written by
*A* + 3, so at most four groups wait unsteered and *k* is at most five. At a
stall the free entries, each tile's counted up to *k*, add up to less than
4 *k*. At most three tiles then have *k* or more, and the other five have
fewer than *k* together, so at least 200 − 75 − 4 = 121 micro-ops are held. In
a level fill, where every tile stays within one entry of the others, a stall
leaves fewer than 4 *k* entries free in all, so at least 181 micro-ops are
held. The held count that the bench compares is an upper bound: micro-ops
accepted and not yet issued, plus every issue of the last ten cycles. A level
fill of every entry therefore runs without a stall until its last group, and
a tile's entry counts as free from the issue of its micro-op, so four tiles
that each free an entry let a waiting group in the next cycle.

Several directed cases place micro-ops in known tiles and entries from the
pins alone. Steering ranks tiles by their free entries up to four and breaks
ties in rotation order. While every tile has four or more free entries, and
in a level fill down to the last entry, it sends the slow micro-ops of a run
of groups to the tiles in turn, so slow micro-op *i* of the run lands in tile
(*p* + *i*) mod 8 for a pointer *p* that the bench need not know, and a tile
writes its lowest free entry. Runs of a multiple of eight slow micro-ops
therefore give every tile the same entries, and the fast-queue micro-ops
between them do not move the pointer.

The wakeup-bus cases force a producer onto each bus. Six ready ALU
micro-ops that wake in one cycle issue together on ports 0 to 5 in age order,
so the producer of bus *b* is the *b*-th oldest of them. Buses 6 and 7 carry
a return on port 0 or port 1. Sixteen consumers in the tiles wait on the
producer, eight on the first source and eight on the second, so that every
tile holds one of each. Each tile offers both of its consumers in one
decision. The six oldest issue in *I* + 5 (or *R* + 6) and the others come
back four cycles later, so the sixteen issue in three waves four cycles apart.
Each bus then wakes a full block: 200 consumers fill every entry of every
tile and read the producer on both sources, so that each entry must see the
bus on both of its compares before it issues. Each bus does this twice, with
the producer's tag and then with its complement, so that every tag bit is
compared at both values. These consumers wake together and are checked for
readiness and for their issue, not for an exact cycle.

The age-order cases fill every tile with slow micro-ops that wait on loads,
with entries 21, 22 and 24 on their own wake loads and the rest on a quick
load. The quick load then returns and, once those entries have issued, the
refill writes the lowest free entries, so the refilled entries are younger
than the kept ones although their index is lower. Each kept entry is then
woken with two refilled entries of its tile, two tiles at a time, so that no
decision has more than six candidates. Each tile offers its two oldest ready
entries a cycle, so the kept entry and the older refilled entry issue in
*R* + 6 and the younger in *R* + 7. Over eleven such cases each of the
entries 0 to 20 and 23 follows each kept entry once. Three more cases
wake entries 21, 22 and 24 together in fill order, put entry 24 ahead of
refilled entries 21 and 22, and entry 22 ahead of refilled entry 21. The wake
loads are held just before the kept entries, which keeps every case within
the age span.

Twelve more cases fill entries 0 to 23 and keep entry 23 alone. Each refills
two lower entries behind it, entries 0 to 22 in turn and entry 0 twice, and
wakes the three together. Entry 23 and the older refilled entry must issue in
*R* + 6 and the younger in *R* + 7, so every lower entry must order itself
behind an older entry 23. Apart from them, only the hole case below entry 24
keeps entry 23 ahead of a refilled lower entry, entry 10.

Further age-order cases follow. In the first, every waiter reads its load on
the second source, so that a tile entry written with a second source not yet
ready must wait for it. Entry 2 is woken with entries 6 and 22, entry 4 with
entry 21, and kept entry 19 with refilled entry 7. Entry 6 must then issue in
the cycle of entry 2, and every issue must carry the payload of a single
micro-op. Three hole cases then fill every entry below entry 14, 15 or
24 and free one hole below it (entry 9, 8 or 10). The refill writes the hole
and then the free entry above it, and both wake together behind two kept
entries, so both issue in one cycle only if the first write took the hole
alone. The last case frees only entries 4 and 5 of every tile. The refill
groups are accepted only if each tile counts its two free entries, since
every other entry stays held until the refill has been written.

The test-mode case stops both clocks low. The cycle engine pauses while
``clk`` runs alone and keeps its cycle count, and the inputs it drove for the
reset cycle are restored before ``clk`` restarts, so the block sees that
reset on its first edge in functional mode.

The uncontended cycle of a directed micro-op accepted in *A* is the latest of
*A* + 4 (fast queue) or *A* + 7 (tile), and for each source *I* + 1 (fast
consumer of a fast-queue ALU or BRANCH producer), *I* + 2 (fast consumer of a
tile producer), *R* + 3 (fast consumer of a return tag), *I* + 5 or *R* + 6
(tile consumer). Directed cases predict the queue from the steering rules and
keep the block free of contention, or add the planned wait where a test
limits ports on purpose. A consumer predicted long is expected in the fast
queue from *A* = *R* − 1 or *A* = *I* − 2 on, and in a tile before.

Configuration writes take effect in the scoreboard at *A* + 3 for the throttle
and the enables, the highest legal slot winning and illegal values ignored.
At a reset the scoreboard keeps the writes due by *R* + 1, drops the later
ones and applies the reset values from *R* + 2. Rename may send configuration
packets up to and in the reset cycle.

Runs
----

Each run is one plusargs entry. ``+period_ns=1.25`` is appended to each.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Directed cases and traffic
   * - ``+test=intra_group +seed=1``
     - R1
     - chains through one group, loads and divides in slot 0 or 1 with fast
       and tile consumers, a tile producer with a fast consumer in one group,
       empty slots and configuration packets with junk destinations, then
       2,500 cycles of groups rich in dependencies
   * - ``+test=chains +seed=2``
     - R2
     - consumers one to three cycles after their producer, four chains with a
       group every cycle for 2,000 cycles and with random gaps for 1,000, all
       at their exact cycle, fast consumers of tile producers (*I* + 2), and
       for each of the eight wakeup buses sixteen tile consumers, one on each
       source in every tile, at their exact cycles, then all 200 tile entries
       woken from each bus on both sources, once with a destination tag and
       once with its complement
   * - ``+test=full_tiles +seed=3``
     - R3
     - only slow micro-ops, waiting on held loads, for 6,000 cycles. A group
       is offered every cycle. The empty tiles first fill level until
       ``disp_ready`` falls. The five tiles of one load then drain and take
       the refill ahead of the other three, and then those three drain, so
       that every group needs an entry in the five refilled tiles. Random
       releases follow, with the age span kept full for 20 cycles at a time.
       The run fails if dispatch never stalls on the tiles. Every accepted
       micro-op must issue once. Last, every entry is filled level with one
       held load for each tile, three tiles drain while a group waits, and
       then a fourth drains.
   * - ``+test=long_producers +seed=4``
     - R4
     - MULDIV and MEM producers returned from eight cycles after to three
       before the consumer's acceptance, with the queue of a consumer
       predicted long checked on both sides of *A* + 2, multiply then add in
       the fast queue,
       consumers of two loads, one tag on both return ports, then 3,000 cycles
       rich in loads and divides with many short predictions
   * - ``+test=flush +seed=5``
     - R5, stalled group
     - 5,000 cycles with a flush every 25 cycles on average, a third of them
       followed by a second flush one to three cycles later with an older or a
       younger age, ages biased to micro-ops still waiting, and windows across
       the age wrap. Back-to-back flushes in both orders follow, then attempts to
       stall a group on nearly full tiles and withdraw it across a flush. The
       run fails if no waiting group is ever withdrawn. Last, 18 entries of
       every tile wait on one load and a flush takes an age with bit 3 of
       its low byte set, at most eight ages above micro-ops of entry 16 that
       it keeps. Those micro-ops must issue once the load returns.
   * - ``+test=reset +seed=6``
     - R6, reset
     - resets of 1, 13, 2, 1, 5 and 21 cycles in traffic with loads and divides
       outstanding, flushes inside the reset window, reset and flush in one
       cycle, and a group in the first cycle ``disp_ready`` is high after
       each, with its exact issue cycle. Two planned resets of 1 and 7
       cycles follow ready micro-ops accepted in *R* − 3 to *R*, tile
       consumers due in *R* + 1 and *R* + 2, and packets in *R* − 2, *R* − 1
       and *R* that set the throttle to 1 and 2, reduce the enables and set
       the threshold to 0 and 1. After each, a full group issues in *A* + 4,
       six micro-ops issue in one cycle on six ports and a full group goes to
       the fast queue. Last, both clocks stop with four micro-ops in flight
       and ``test_mode`` is set. Twelve cycles of ``clk`` alone follow, then
       ``scan_clk`` alone with a reset and a ready group. With both clocks
       stopped again ``test_mode`` returns to 0 and a reset of four cycles
       follows, after which a group is accepted in *R* + *k* + 5 and issues
       in *A* + 4.
   * - ``+test=config +seed=7``
     - R7
     - throttle written with its own micro-ops, throttle and enables applied
       to queued micro-ops in *A* + 3 and not in *A* + 2, every illegal write,
       the highest slot winning, four registers in one group, the threshold
       from the next group, restricted classes on reduced ports, then 2,500
       cycles with random writes
   * - ``+test=oldest_first +seed=8``
     - R11
     - fast-queue micro-ops released together with younger ones in other
       slots, tile candidates rejected and offered again four cycles later,
       a young fast micro-op ahead of an old tile candidate, restricted class
       places in age order, then fourteen age-order cases in which entries
       21, 22 and 24 of every tile are older than refilled lower entries,
       each woken with younger entries of its tile at their exact cycles,
       twelve in which entry 23 is older than two refilled lower entries,
       and five more: pairs of entries woken alone with the load on the
       second source, holes below entries 14, 15 and 24, and tiles whose only
       free entries are 4 and 5
   * - ``+test=steering +seed=9``
     - R12
     - sixteen pairs of fast-queue occupancy and threshold, each probed with a
       full group of ready micro-ops and with a group that mixes one tile
       micro-op among them, then consumers predicted long accepted from
       *I* − 5 to *I* + 1 of a fast-queue and of a tile ALU producer
   * - ``+test=random +seed=10``, ``+test=random +seed=11``
     - all
     - 6,000 cycles of mixed traffic with flushes, configuration writes and
       one reset
   * - ``+test=workload +seed=12``
     - throughput and power
     - see below

The workload run first streams a load, two chain micro-ops and a tile consumer
of an earlier load in every group. After 400 cycles it measures 3,000 cycles
and prints ``FIGURE uops_per_cycle`` as the lower of the dispatch and issue
rates. It fails below 4.00. It then fills the block for the burst: a chain of
five micro-ops wakes five waves of six tile micro-ops one cycle apart, each
later wave waits on the wave five cycles earlier, and twenty held loads wait
for the return buses. The rest of the age span holds micro-ops that the last
wave wakes after the burst. For 20 cycles six ALU micro-ops issue on all six
ports, both return ports carry a new tag, and rename refills as the age span
and ``disp_ready`` allow. Destination and return tags are chosen in advance, each
the free tag farthest in Hamming distance from the last on its bus. The run
prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` (the burst),
``FIGURE occupancy_pct`` and ``FIGURE hamming_bus0`` to ``hamming_bus7``.
Occupancy is inferred from the pins and printed with its basis: in each burst
cycle, the micro-ops accepted four or more cycles before, so written into an
entry, and not issued before that cycle, over the 208 entries of the block
(eight in the fast queue and eight tiles of 25). The run fails when a burst
cycle issues fewer than six. It reports a mean occupancy below 80% but does
not fail on it, because the 80% bound is a goal of the sign-off
configuration and the run also gives the activity for power.

Running
-------

Run every run from the repository root::

    python3 tb/run.py

It builds with Verilator (``--binary --timing``, four build jobs) under
``build/tb/``, runs each plusargs entry of ``design.json``'s bench list (its
own list until that file exists), four at a time, and prints each verdict and
its time. It exits with 1 when a run fails. ``--only test=flush`` picks runs and
``--no-build`` reuses the last build. ``--patch FILE`` builds from copies of
the design files with the patch applied, under ``build/tb/patched/``, to show
a check failing. The kit models of
``INVx1_ASAP7_75t_L``, ``AO22x2_ASAP7_75t_L`` and ``ICGx1_ASAP7_75t_L`` that
the clock wrappers instantiate are copied at build time from the platform's
RVT models, renamed, into ``build/tb/kit_cells.v``. They are not part of the
bench file list.

A run takes ``+trace`` to print every acceptance, issue and return, and
``+inject=N`` to corrupt its own observation on purpose, which shows that the
checks fire:

.. list-table::
   :header-rows: 1

   * - ``N``
     - Corruption
     - Check that fires
   * - 1
     - one payload bit
     - identity
   * - 2
     - one lost issue
     - exactly once
   * - 3
     - every ALU wakeup one cycle late
     - readiness
   * - 4
     - throttle taken as one
     - throttle
   * - 5
     - stalled slow groups taken as accepted (``full_tiles``)
     - tile capacity, exactly once, the level-fill stall
   * - 6
     - held micro-ops misread (``full_tiles``)
     - credit stalls, both floors and the three-tile bound
   * - 7
     - configuration kept across a reset (``reset``)
     - throttle and ports after a reset
   * - 8
     - steering read in *A* + 1 (``long_producers``, ``steering``)
     - latency at the steering boundary

Results
-------

The results below were last seen with ``python3 tb/run.py`` (Verilator 5.046)
at commit 07c3c75, whose design is that of commit 1cc64fc. The seconds are
wall time of each run, four runs at a time, 14.5 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``test=intra_group,seed=1``
     - pass
     - 0.7
   * - ``test=chains,seed=2``
     - pass, 5,029 cycles, every issue checked against its uncontended
       cycle except the 3,200 consumers of the full-block wakeups
     - 1.2
   * - ``test=full_tiles,seed=3``
     - pass: the level fill stalls with 198 of 200 tile entries held, the
       five drained tiles take 44 micro-ops of refill, and with three tiles
       drained 39 groups place 39 micro-ops beyond them, against at most 81
       free entries in the other five. The level fill of every entry is
       accepted in 50 consecutive cycles, and the waiting group in the cycle
       after the fourth tile's first issue.
     - 1.7
   * - ``test=long_producers,seed=4``
     - pass
     - 1.1
   * - ``test=flush,seed=5``
     - pass, 246 flushes, 31 across the age wrap, 51 groups withdrawn, 4 of
       them stalled on the tiles, and a flush at age 380 that keeps one
       micro-op of entry 16
     - 1.6
   * - ``test=reset,seed=6``
     - pass, including the test-mode case
     - 0.8
   * - ``test=config,seed=7``
     - pass
     - 0.9
   * - ``test=oldest_first,seed=8``
     - pass, 6,330 cycles, 2,243 issues checked against their uncontended
       cycle
     - 1.7
   * - ``test=steering,seed=9``
     - pass
     - 0.3
   * - ``test=random,seed=10``
     - pass
     - 1.5
   * - ``test=random,seed=11``
     - pass
     - 1.7
   * - ``test=workload,seed=12``
     - pass: occupancy 80% (mean 167.0, lowest 146 of 208 entries), 4.00
       micro-ops a cycle, six issues in every burst cycle, Hamming distance
       7.53 on every bus, burst from 4444 ns to 4470 ns
     - 1.2

The workload run meets its occupancy goal of 80%. Before the burst the block
holds 205 micro-ops, and fewer than four tiles have a free entry. The first
burst issues leave the tiles in cycle 0, and ``disp_ready`` rises in the next
cycle, because an entry counts as free from the issue of its micro-op. From
then on six issues against four dispatches lose two entries a cycle. The
margin is small. By the arithmetic of the burst, each cycle by which
``disp_ready`` rose later would take three entries off the mean, and the
four-tile rule of commit c1d7a3e, which waited three cycles for the
registered free counts, gave 76% (mean 159.2).

The four-state simulator that tools/README.rst names ran all twelve runs at
commit 10e5db3, with the bench's file list, seed 1 and the plusargs
``+test=NAME +seed=N +period_ns=1.25``. Every run ended with BENCH PASS and
exit code 0, and the workload run printed 4.00 micro-ops a cycle and 80%. The
design's assertions are quiet before the first reset. The cycle counts of
some runs, such as the full-tile run, differ by a few cycles between the two
simulators. The testbench skips the issue ports in cycle *R* + 1 of the first
reset, whose issue registers may still hold power-up values in a four-state
simulator.

Each injection of the table above was run once in the simulator at commit
10e5db3 and made its run fail: 1 to 4 in ``random`` with seed 10, 5 with the
tile count at 202 and more, 6 with both stall floors and the three-tile
bound, 7 with throttle errors after the reset, and 8 with tile consumers
issuing three cycles before their tile cycle in ``long_producers`` and
``steering``. The full-tile run of commit 10e5db3, built on the design of
commit c1d7a3e, fails on both checks of the credit at full tiles: the level
fill of every entry took 55 cycles for 50 groups, and the waiting group was
accepted three cycles after the fourth tile's first issue.

The top's RTL asserts that every tile that the tile before it carries sees
the top's own write and grant values on its pins, and that the top receives
that tile's candidates and free count unchanged. The case
``tests/cases/slow_tile_feedthrough_bit.patch`` drops bit 4 of the free count
that a tile carries for the next one. With it every run failed on that
assertion at its first clock edge (``python3 tb/run.py --patch
tests/cases/slow_tile_feedthrough_bit.patch`` at commit 008ee65). The same
fault with the assertions taken out failed 4 of the 12 runs on the bench's
own checks: the watchdog in ``chains``, ``flush`` and ``oldest_first``, and
the credit stalls in ``full_tiles``.

Sign-off function checks
------------------------

The sign-off command's function checks ran at commit a4fc5f6, whose design and
bench are those above.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/akita_iq.toml --only bench,mutants,coverage
       --out build/signoff_fn -j 4``, 11 minutes
     - bench 16 of 16 items; coverage 100% of lines (795 of 795) and 99.1%
       of branches (113 of 114); mutants 29 of 30 caught, with 2 more proved
       equivalent, and 20 of 20 in control logic, with 1 more proved
       equivalent
   * - ``signoff run signoff/slow_tile.toml --only bench,coverage --out
       build/signoff_fn_tile -j 4``, 2.5 minutes
     - bench 15 of 15 items, through the top's bench; coverage 100% of lines
       (109 of 109) and of branches (13 of 13)
   * - ``signoff run signoff/akita_iq.toml --only bench,goals --out
       build/signoff_goals -j 4``, and the same for
       ``signoff/slow_tile.toml`` into ``build/signoff_goals_tile``
     - ``bench_occupancy_pct`` 80 (at least 80) and ``bench_uops_per_cycle``
       4 (at least 4) pass; ``die_area_um2`` is not measured by these runs,
       which build no layout, so the goals check ends in error

The branch not reached is the clamp of a steering threshold above eight in
``dispatch``, which a legal configuration never sets, since the threshold
register ignores writes above eight. The surviving mutant holds
``gr_valid`` of tile 5 at 1 where ``dispatch`` gates the grants that it
counts. ``global_select`` sets a ``gr_accept`` bit only for a registered
candidate, which also sets ``gr_valid``, so no input at the pins reaches this
mutant, and it has no better test.

Mutant 104 of the tile's own control draw inverts the clear of the
age-matrix bit that marks entry 23 as older than entry 19, so that bit is
cleared in every cycle in which entry 23 is not written. The order goes wrong
only when entry 23 is older than a refilled entry 19 and both are ready in
one decision, which no case of ``oldest_first`` set up before the entry-23
cases. The following ran at commit 07c3c75.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/slow_tile.toml --only mutants --out
       build/signoff_mut -j 4``, 2.8 minutes
     - 30 of 30 caught and 20 of 20 in control logic, none proved
       equivalent; mutant 104 fails ``test=oldest_first,seed=8`` in the
       entry-23 cases, with unknown payloads on ports 2 and 3 from cycle 5006
   * - ``signoff run signoff/akita_iq.toml --only bench,coverage --out
       build/signoff_fn -j 4``, 3.3 minutes
     - bench 16 of 16 items; coverage 100% of lines (795 of 795) and 99.1%
       of branches (113 of 114), the same branch not reached

The same change, made in a copy of the RTL and run with ``python3
tb/run.py``, fails ``oldest_first`` in the entry-23 cases. With the bench of
commit b58623c it passes ``oldest_first`` and fails ``full_tiles`` on an
unknown payload in cycle 1657. The mutant draws of the top and the four-state
simulator were not run again at commit 07c3c75.

Release 1.1
-----------

The bench is locked from release 1.1 on and did not change. The RTL change
of release 1.1 (the fast queue's flush compare, doc/plan.rst Flush) was run
against it and against release 1.0's fast queue:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 tb/run.py`` at commit a0cb0fe's RTL
     - 12 runs passed, 14.7 s of simulation
   * - ``make check-rewrite``
     - every register and output of the fast queue proven equal to release
       1.0's (commit 5af612a), 4,735 signals, with the two internal
       signals whose meaning the rewrite changed left out by name
   * - ``make GRADE=800 check-faults`` at commit 1acd950
     - every case caught, ``rewrite_written_age`` among them: a copy in
       which a written entry compares its old age with the flush pins is
       not proven equal (``tests/cases/fast_queue_written_age.patch``). The
       broken scan chain's patch was written again from the 800 MHz tile's
       final netlist (``tests/break_scan_chain.py``); it does not apply to
       the 900 MHz tile's netlist, so the cases run at the 800 MHz grade
   * - ``make GRADE=800 signoff`` and ``make GRADE=900 signoff`` (run 030)
     - at both grades bench 16 of 16 items, coverage 100% of lines (798 of
       798) and 99.1% of branches (113 of 114, the same branch), mutants 29
       of 30 (the same survivor) and 20 of 20 at the top, and the tile's 30
       of 30 and 20 of 20

The workload run for power runs at each grade's period (``+period_ns=1.25``
and ``+period_ns=1.111``); the throughput of 4.00 micro-ops a cycle and the
occupancy of 80% are the same at both, since the function in cycles is.

Tile enables and the dispatch port in reset
-------------------------------------------

Release 1.2 gives configuration register 3 the tile enables (interface
specification, Tile enables), and release 1.3 closes the dispatch port in
the first cycle of a reset (interface specification, Reset). The bench
stays locked, and the new runs are a patch, ``bench/tb.patch``, that
``make bench-sources`` applies to a copy in ``build/bench/tb``, beside
copies of the RTL and the model. The runs were written from the interface
specification. The patch adds ``tb/iq_tile_tests.svh`` and makes
the scoreboard follow the enables in every run: a value is legal with four
or more bits set, the wait and cycle *E* are modelled from ``disp_ready``, a
second write replaces the waiting value and a reset drops it. The
micro-ops steered with each set of enabled tiles never exceed 25 an enabled
tile, which catches an overfill and a micro-op put into a disabled tile, and
the credit floors count the enabled tiles only. A new check asks
``disp_ready`` to be 1 whenever the enabled tiles must have room for *k*
groups and nothing else holds dispatch.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=tile_write +seed=21``
     - writes that disable and enable tiles with groups accepted in *A* + 1
       and *A* + 2, in *A* + 1 only, in *A* + 2 only and in neither, the
       exact *E* and the next group at *E* + 2; a disable with groups
       counted over eight tiles in flight; an enable with four full tiles;
       two writes before *E*
   * - ``+test=tile_illegal +seed=22``
     - values with 0 to 3 bits set, alone, beside micro-ops and beside a
       legal throttle write, never hold dispatch; the highest legal slot
       wins, told apart by which four tiles have room
   * - ``+test=tile_disabled +seed=23``
     - micro-ops in disabled tiles wake and issue at their expected cycles
       and are flushed; 98 issue from 196 held, then exactly 100 and 200 fit
   * - ``+test=tile_flush_reset +seed=24``
     - a flush in *A* to *A* + 4 and a second flush in the window leave the
       write to apply at its *E*; a reset in *A* (the write is not taken),
       *A* + 1, *A* + 2 and *E*, and a flush with a reset in *A*, drop it
       and enable all tiles
   * - ``+test=tile_after_reset +seed=25``
     - three resets in mixed traffic, each followed by a write in the first
       group accepted after it
   * - ``+test=tile_workload +seed=26``
     - a slow-heavy stream (a load and three tile consumers a group, loads
       back after 40 cycles) with eight and with four tiles enabled
   * - ``+test=tile_random +seed=27``
     - mixed traffic with frequent legal and illegal register-3 writes,
       flushes and a reset
   * - ``+test=reset_offer +seed=28``
     - ``disp_ready`` read at every clock edge, after ``rst_n`` has fallen,
       must be 0 while ``rst_n`` is low; groups of four micro-ops and
       groups with a throttle packet offered in *R* after a cycle with
       ``disp_ready`` high, with resets of 1, 3 and 6 cycles, are not
       taken, none of their micro-ops issues and the throttle is 6 after
       the reset; six resets in mixed traffic

``make bench`` runs the patched bench's 20 runs, the locked bench's 12 and
these 8, on the RTL with ``tb/run.py`` of the copy. At commit 9a9e5cd all
20 passed in 14.5 s of simulation. The workload figures were
``FIGURE uops_per_cycle_8_tiles 4.00`` and
``FIGURE uops_per_cycle_4_tiles 2.44``, dispatched and issued alike; with
four tiles the stream is bound by the 100 entries that hold the consumers
for 40 cycles. ``signoff/akita_iq.toml`` runs the locked bench as its
bench and the eight runs as an extra bench, which its coverage and mutant
checks count.

The bench reads ``disp_ready`` in the middle of each cycle, before it
drives ``rst_n`` for that cycle, and takes a group as accepted on that
value. In the first cycle of a reset it therefore takes a group as accepted
that the block does not take, and drops it with the reset, which is the
outcome that the interface specification gives. The edge check of
``reset_offer`` is what tells the two apart. On release 1.2's RTL, where
``disp_ready`` is its register alone, the run fails with 14 errors, the
first two "disp_ready is 1 in cycle 18 with rst_n low, so the group on the
pins is taken" and "the group offered in R = 18 is taken: disp_ready is 1
once rst_n is low" (run 035); on release 1.3's RTL it passes.

The locked bench's twelve runs pass on the RTL. Its configuration
run writes register 3 as junk twice, with 0, which is illegal, and with 255,
which now enables every tile and holds ``disp_ready`` for one to three
cycles; no run fails, so none is listed as an intended change.

The bench patch was shown to catch faults. Two switches of its own, off by
default, corrupt its observation: ``+inject=9`` tells the scoreboard one
tile fewer than written (``tile_write`` fails with 568 errors, the first
"76 micro-ops sent to tiles 00001111 are held, those tiles have 75
entries"), and ``+inject=10`` expects the hold to end one cycle early (12
errors). Thirteen mutants of release 1.2's patched RTL, each one edit in a copy (the
enables applied a cycle early or late, *E* taken without an empty pipeline,
the four-bit rule ignored or off by one, disabled tiles' room counted,
steering allowed into disabled tiles, no hold or a short hold, a reset that
applies the waiting write, the first of two writes or the lowest legal slot
winning), were all caught by the new runs in the simulator.

What the ports cannot show is listed as a weakness. Which four tiles are
enabled is seen only through their room, and only where a case fills one
set on purpose; for five to seven tiles the uneven turns of the rotation
leave only the bound of 25 an enabled tile; the occupancy count is a lower
bound, since a micro-op that spills from a full fast queue is not counted;
and an earlier write that applies briefly before a later one would show
only through ``disp_ready``.

With register 3 never written, release 1.2's RTL is release 1.1's at every
functional port. Release 1.2's ``make check-eco-hidden`` proved it in two
steps with Yosys:
by induction on the configuration registers, the waiting flag stays clear
and every enable stays set from reset while no packet writes register 3;
then the patched top with those two registers at those values is proven
equal to the frozen top in every register and output (48,968 signals), the
tiles cut out as free inputs and compared outputs. ``make check-eco-faults``
runs it on two bad patches in tests/cases: a reset value with tile 7
disabled fails the first step, and a hold of ``disp_ready`` on every group
in *D1* fails the second. Release 1.3 also differs from release 1.1 in
``disp_ready`` in the first cycle of a reset, so both targets stand at
release 1.2's commit 723bb49 and are not run from release 1.3 on.

The reference model has the tile enables (12 tests: decode, the cycles of
*E*, a disable with groups in flight, an enable, flush and reset in the
wait, two writes, illegal writes, random traffic with writes) and the
port's close in reset (a group offered in *R* is not taken, and
``disp_ready`` is low from *R*). All 78 tests pass with ``python3
test_model.py`` run in ``model/``.

Release 1.2's netlist patch of the layout was proven equal to the patched RTL's
synthesis by ``flow/eco/patch_netlist.py`` before it is written. The ECO's
first step writes the netlist as it applied the patch to the routed
database (``eco_applied.v``), and make checks it against the same synthesis
with fresh random patterns (``patch_netlist.py --check``) before anything
is built on it, so that a patch that the database took otherwise than the
proven netlist stops there. The check failed on the netlist of a first
reuse of swept gates whose moves had been applied in the wrong order (2,365
cells on combinational loops, run 033). Sign-off's equivalence check of the
final layout against the synthesis stands after both.
