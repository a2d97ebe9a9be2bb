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
     - top module: the design as ``dut``, clocks, the cycle engine, the
       directed tests and the run selection
   * - ``tb/akita_tb_pkg.sv``
     - types, age helpers and the classes below
   * - ``tb/iq_scoreboard.svh``
     - micro-op records, port and latency checks, configuration model,
       ``disp_ready`` windows
   * - ``tb/iq_rename.svh``
     - free list, ready registers, ages, the 200 micro-op window, groups and
       the traffic generators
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
and across groups and wrap every 512. The window from the oldest micro-op not
yet retired to the youngest offered never exceeds 200. Destination tags come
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
       exactly *R* + *k* + 5 after a reset, and never unknown
   * - progress
     - a micro-op still waiting 400 cycles after its sources woke is reported,
       and a watchdog ends a run at a cycle limit (60,000 by default) or 1 ms
       of simulated time

The uncontended cycle of a directed micro-op accepted in *A* is the latest of
*A* + 4 (fast queue) or *A* + 7 (tile), and for each source *I* + 1 (fast
consumer of a fast-queue ALU or BRANCH producer), *I* + 2 (fast consumer of a
tile producer), *R* + 3 (fast consumer of a return tag), *I* + 5 or *R* + 6
(tile consumer). Directed cases predict the queue from the steering rules and
keep the block free of contention, or add the planned wait where a test
limits ports on purpose. Tile consumers of a load are predicted only when they
are accepted three or more cycles before the return, because the cycle in
which steering reads the ready table is not part of the interface.

Configuration writes take effect in the scoreboard at *A* + 3 for the throttle
and the enables, the highest legal slot winning and illegal values ignored.
After a reset the defaults apply from *R* + 2, because the issue in *R* + 1 was
selected with the old settings. Rename sends no configuration packet in the
four cycles before a reset.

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
       at their exact cycle, and fast consumers of tile producers (*I* + 2)
   * - ``+test=full_tiles +seed=3``
     - R3
     - only slow micro-ops, waiting on held loads, for 6,000 cycles. The
       window is kept full for 20 cycles at a time, so that the tiles hold as
       many micro-ops as the 200 micro-op window allows, and then every load
       returns. The run fails if dispatch never stalls on the tiles. Every
       accepted micro-op must issue.
   * - ``+test=long_producers +seed=4``
     - R4
     - MULDIV and MEM producers returned from eight cycles after to three
       before the consumer's acceptance, multiply then add in the fast queue,
       consumers of two loads, one tag on both return ports, then 3,000 cycles
       rich in loads and divides with many short predictions
   * - ``+test=flush +seed=5``
     - R5, stalled group
     - 5,000 cycles with a flush every 25 cycles on average, a third of them
       followed by a second flush one to three cycles later with an older or a
       younger age, ages biased to micro-ops still waiting, and windows across
       the age wrap. Back-to-back flushes in both orders follow, then attempts to
       stall a group on nearly full tiles and withdraw it across a flush. The
       run fails if no waiting group is ever withdrawn.
   * - ``+test=reset +seed=6``
     - R6, reset
     - resets of 1, 13, 2, 1, 5 and 21 cycles in traffic with loads and divides
       outstanding, flushes inside the reset window, reset and flush in one
       cycle, and a group in the first cycle ``disp_ready`` is high after
       each, with its exact issue cycle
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
       places in age order
   * - ``+test=steering +seed=9``
     - R12
     - sixteen pairs of fast-queue occupancy and threshold, each probed with a
       full group of ready micro-ops and with a group that mixes one tile
       micro-op among them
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
for the return buses. The rest of the window holds micro-ops that the last
wave wakes after the burst. For 20 cycles six ALU micro-ops issue on all six
ports, both return ports carry a new tag, and rename refills as the window and
``disp_ready`` allow. Destination and return tags are chosen in advance, each
the free tag farthest in Hamming distance from the last on its bus. The run
prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` (the burst),
``FIGURE occupancy_pct`` and ``FIGURE hamming_bus0`` to ``hamming_bus7``.
Occupancy is inferred from the pins: micro-ops accepted and not yet issued in
each burst cycle, over 200 entries (eight in the fast queue, 24 in each tile).
The run fails when a burst cycle issues fewer than six or the mean occupancy is
below 80%.

Running
-------

Run every run from the repository root::

    python3 tb/run.py

It builds with Verilator (``--binary --timing``, four build jobs) under
``build/tb/``, runs each plusargs entry of ``design.json``'s bench list (its
own list until that file exists), four at a time, and prints each verdict and
its time. It exits with 1 when a run fails. ``--only test=flush`` picks runs and
``--no-build`` reuses the last build. The kit models of
``INVx1_ASAP7_75t_L``, ``AO22x2_ASAP7_75t_L`` and ``ICGx1_ASAP7_75t_L`` that
the clock wrappers instantiate are copied at build time from the platform's
RVT models, renamed, into ``build/tb/kit_cells.v``. They are not part of the
bench file list.

A run takes ``+trace`` to print every acceptance, issue and return, and
``+inject=N`` to corrupt its own observation on purpose (1: one payload bit,
2: one lost issue, 3: every ALU wakeup one cycle late, 4: throttle taken as
one), which shows that the checks fire.

Results
-------

The results below were last seen with ``python3 tb/run.py`` (Verilator 5.046)
on the RTL of the working tree. The seconds are wall time of each run, four
runs at a time, 17.7 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``test=intra_group,seed=1``
     - pass
     - 0.9
   * - ``test=chains,seed=2``
     - pass
     - 1.3
   * - ``test=full_tiles,seed=3``
     - fail: dispatch never stalled (198 slow micro-ops held at once)
     - 2.2
   * - ``test=long_producers,seed=4``
     - pass
     - 1.2
   * - ``test=flush,seed=5``
     - pass, 246 flushes, 31 across the age wrap, 47 groups withdrawn
     - 4.2
   * - ``test=reset,seed=6``
     - pass
     - 1.1
   * - ``test=config,seed=7``
     - pass
     - 1.0
   * - ``test=oldest_first,seed=8``
     - pass
     - 0.1
   * - ``test=steering,seed=9``
     - pass
     - 0.3
   * - ``test=random,seed=10``
     - pass
     - 2.0
   * - ``test=random,seed=11``
     - pass
     - 1.9
   * - ``test=workload,seed=12``
     - pass, 4.00 micro-ops a cycle, occupancy 81%, Hamming distance 7.53 on
       every bus, burst from 4444 ns to 4470 ns
     - 1.4

The full-tile run stays in and is listed in ``tb/pending``. The design holds
198 slow micro-ops without lowering ``disp_ready``, so its tiles have more
than the 24 entries assumed here, and the 200 micro-op window cannot fill them.
The occupancy figure uses 200 entries. With larger tiles the true share is
lower.

The same runs in the simulator (``poppy sim`` with the file list, the kit cell
copy and the same plusargs) give the same verdicts and figures, but each exits
with 1. Two concurrent assertions of the design, in ``rtl/dispatch.sv`` at
lines 544 and 547, fail at 625 ps, the first clock edge, while ``rst_n`` is low
and the registers are still unknown. Verilator starts every register at a
known value and does not see this. The testbench skips the issue ports in
cycle *R* + 1 of the first reset for the same reason.
