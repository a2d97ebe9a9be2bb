Akita-IQ design review
======================

The plan of Akita-IQ (doc/plan.rst) was reviewed against the requirements
before any design work. Each fault in the first table was shown with a
concrete case, and the plan was fixed before design work began. The second
table keeps later cases in the same form. A serious fault gives wrong
results, loses a micro-op, breaks a limit or leaves a layout that cannot be
built. A minor fault weakens a rule or a margin. The status of a row stays
open until its test or run has passed. Bench results are from
``python3 tb/run.py``, where all twelve runs pass.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Dependence inside one dispatch group
     - A load in slot 0 writes P7 and slot 1 reads P7. Both read the ready
       table in the same cycle, so slot 1 sees P7 ready, goes to the fast
       queue and issues ahead of the load.
     - serious
     - Each slot's sources are compared with the destinations of the older
       slots of its group. Such a source is not ready, and its prediction
       counts for steering.
     - Bench run with dependent pairs and chains inside groups, checked by
       the scoreboard
     - passed, intra_group run
   * - R2
     - Fast consumer written while its producer is selected
     - The producer is written in cycle 1 and selected in 2, and the consumer
       is written at the end of 2. The matrix wake of cycle 2 misses the new
       row, so the consumer issues two cycles after its producer. Its row can
       also point at the entry freed in 2, which a later micro-op reuses, and
       the two then wait for each other. Such chains spill to the tiles, and
       throughput falls well under four.
     - serious
     - A row written in cycle *S* counts the producers selected in *S* as
       woken and never points at an entry freed in *S*.
     - Dependent chains across back-to-back groups, with the scoreboard's
       one-cycle check, and the workload's throughput figure
     - passed, chains run; workload 4.00 a cycle
   * - R3
     - The credit check misses the group just accepted
     - Four tiles have one free entry each. Group G1 is accepted in *t* and
       not yet steered, ``disp_ready`` stays 1 and G2 is accepted. In *t* + 2
       G2 finds no tile and is lost.
     - serious
     - The group accepted in the current cycle counts as four writes in
       flight.
     - Slow-only dispatch into full tiles, with assertions that no write
       meets a full tile and no accepted micro-op is lost
     - passed, full_tiles run
   * - R4
     - The matrix wakes consumers of return-tag producers
     - A multiply writes p50 and an add reads it, both in the fast queue. The
       matrix wakes the add when the multiply is selected, long before the
       return tag of p50.
     - serious
     - Matrix bits point only at ALU and BRANCH producers with a
       destination.
     - MULDIV and MEM producers with fast-queue consumers, including a load
       predicted short
     - passed, long_producers run
   * - R5
     - The flush filter ends a cycle early
     - A flush arrives in *F*. Tile T2 pre-selects a younger entry never
       offered before in *F* + 2, which reaches the top in *F* + 3, after the
       filter, and issues in *F* + 5. Its grant can free a new micro-op in that
       entry, and its broadcast sets the ready bit of a reused tag. A single
       age register overwritten by a younger flush also lets the ages between
       the two flushes through.
     - serious
     - The tile masks its pre-select with its flush compare in the cycle it
       applies the flush. The top filters through *F* + 3, the tile ignores
       grants for flushed entries, and overlapping flushes keep the oldest
       age.
     - Flushes with candidates, grants and writes in flight, back-to-back
       flushes in both orders, and flushes across the age wrap
     - passed, flush run (246 flushes, 31 across the wrap)
   * - R6
     - Reset leaves a window at each end
     - ``rst_n`` is low in *R*. The registered reset clears ``disp_ready``
       only in *R* + 2, so a group is accepted in *R* + 1 while the logic is
       in reset. A one-cycle reset leaves the tiles out of step with the top,
       and candidates from before the reset issue after it.
     - serious
     - ``rst_n`` clears the ``disp_ready`` register directly. The top ignores
       candidates, return tags and flush until the reset has passed every
       tile, and a one-cycle reset is supported.
     - One-cycle and long resets in mid-traffic, each followed by a dispatch
       in the first cycle that ``disp_ready`` is high
     - passed, reset run
   * - R7
     - Configuration can stop issue for good
     - A packet clears the enable of port 2, the only MULDIV port, while a
       divide waits, or sets the throttle to 0. Nothing of that class issues
       again. A rule for micro-ops dispatched later cannot be built for those
       already queued, and two packets in one group had no order.
     - serious
     - A write that would leave a class without a port or the throttle at 0
       is ignored. Enables and throttle apply to every queued micro-op from the
       second cycle after the group is accepted, the threshold from the next
       group, and the highest slot wins.
     - Configuration run covering each rule, with the scoreboard following
       the settings cycle by cycle
     - passed, config run
   * - R8
     - The top does not fit a tile's slot
     - By the plan's own counts the top holds about 3,900 flops, 1,616 of them
       candidate bits, against a tile's 3,100, and a 600-bit issue
       multiplexer of 24 inputs. In a tile's outline it would start at 65 to
       73% before drivers, clock delay and hold buffers.
     - serious
     - Column 0 is widened to what the top needs at about 45% after its first
       synthesis. T0 and T7 sit against column 1, and the outer strips belong
       to the top.
     - First synthesis of both levels, and the top's placed utilization
     - met: column 0 of 114 µm holds the top at 45.0% (run 007)
   * - R9
     - The bump map starves the end columns
     - With VDD and VSS bumps in alternate columns, the end columns (the top,
       T0, T7, T3 and T6) get VSS from one side only. The dense corner slot
       puts the top near or over its share, while the tile's share is mostly
       unused.
     - serious
     - Checkerboard bump map with a mesh on M8 and M9 (strap pairs under
       every bump column and row were far too weak, run 016), each bump fed
       over its pad footprint, and the split moved to 0.4% in the tile and
       2.1% in the top at the virus power.
     - IR drop of the top at each of the eight placements, and of the tile
     - met: the top's sign-off reads 1.36% on VDD and 1.44% on VSS
       against 2.1% at 70.28 mW, the tile's 0.27% against 0.4%, and every
       placement passes the project's check at 1.2 times the virus power,
       worst 16.10 mV (2.30%) at T0's VSS (run 025, release 1.0); the
       900 MHz grade's figures are in doc/power.rst
   * - R10
     - The virus leaves tag buses idle
     - Sustained issue is four a cycle, so two of the six issue buses repeat
       each cycle, about a quarter of the comparators stay idle, and the IR
       power comes out about 15% low. Ports 4 and 5 could issue only MEM
       micro-ops, which announce no tag, so their buses and comparators never
       toggled.
     - serious
     - ALU micro-ops issue on all six ports. The virus is a 20-cycle burst of
       six-wide issue from full queues, with a new tag on every bus every
       cycle, and the power window is the burst.
     - The workload run's figures (occupancy and Hamming distance per bus)
       and the power of its window
     - met: six issues, a Hamming distance of 7.53 on every bus and 80%
       occupancy in the burst, after C5 (goal bench_occupancy_pct passes in
       run 025)
   * - R11
     - Oldest first across offers
     - A rejected candidate is out of sight for three cycles, and a younger
       candidate from its tile can issue first.
     - minor
     - Oldest first is stated per decision, among the candidates presented
       to it.
     - Scoreboard check of oldest first among each decision's candidates
     - passed, oldest_first run
   * - R12
     - Steering threshold read once per group
     - The fast queue holds 5 of 8 with a threshold of 8. Four fast-eligible
       micro-ops each see 5, and the queue would need 9 entries.
     - minor
     - The count includes the group's older fast picks and never exceeds the
       queue.
     - Steering at and around the threshold with full groups
     - passed, steering run
   * - R13
     - Return tag of a flushed divide
     - A divide flushed after issue returns its tag after rename has reused
       the register, and wakes the new producer's consumers early.
     - minor
     - Interface rule that neither return port carries a flushed micro-op's
       tag after the cycle following the flush.
     - The bench's stimulus keeps the rule, and doc/interface.rst states it
     - passed, flush run; stated in the interface
   * - R14
     - No multiplexer cell in ASAP7
     - ``clock_mux`` cannot be one cell, and an inverter with an AO22 is not
       glitch-free.
     - minor
     - The wrapper holds those two kit cells, kept as instantiated.
       ``test_mode`` changes only with both clocks stopped, and a reset
       follows.
     - Shift-mode timing and the structure check of the multiplexer
     - met: both levels pass shift timing and structure in sign-off
       (run 025, release 1.0)
   * - R15
     - Unbuffered nets between slots
     - Channels hold no cells, so a net from the top to T3 is one wire of up
       to 320 µm, which misses the slew limit on M2.
     - minor
     - Strong drivers in the top, routing on M6 and M7 (M4 where short), and
       M6 straps in pairs about every 20 µm.
     - M6 and M7 use and slew at the top's first global route
     - met: the top's electrical check passes with a worst slew of
       0.2746 ns against 0.319 ns (run 025, release 1.0)
   * - R16
     - Tile pin window at FF
     - Wire delay to the far tiles does not scale with corner, so a 30 ps
       window at SS opens to about 50 ps at FF and adds hold buffers on the
       near tiles' paths.
     - minor
     - The window is 30 ps at SS and 50 ps at FF, and the hold buffers are
       counted in the top's area.
     - Flat skew and insertion script at SS and FF
     - open against the row's 30 ps: the pin window is 35.3 ps at SS and
       6.7 ps at FF (run 024, release 1.0). The plan now bounds the tiles'
       register means instead (13.9 ps at SS against 60 ps), and the skew
       over all registers is 43.3 ps at SS and 31.0 ps at FF (run 025)

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A flush does not say which dispatch groups belong to the old path
     - A group stalled with ``disp_valid`` high across an older flush would be
       accepted once ``disp_ready`` rises, after the filter has ended. A
       corrected group accepted in the flush's own cycle would be removed by
       that flush.
     - serious
     - The interface's flush rules. Rename withdraws the waiting group in the
       cycle after the flush and offers corrected micro-ops only after
       ``disp_ready`` has fallen.
     - The bench's flush run with a stalled group
     - passed, flush run (51 groups withdrawn, 4 stalled on the tiles)
   * - C2
     - The drop along the tile's M5 stripes falls between the two IR budgets
     - Between M6 drops 20 µm apart, a stripe drops 15.6 µA/µm × 3.5 Ω/µm ×
       (10 µm)² / 2 = 2.7 mV, 0.39% of the supply. The tile's check feeds its
       M5 pins along their whole length and the top's check ends at them, so
       neither sees it.
     - serious
     - The tile's own IR check feeds M5 only at the M6 via positions of the
       worst placement. The per-placement script solves each placement from
       the bumps to the cells, M5 included, instead of adding two maxima.
     - The per-placement IR script (``make check-ir``), listed in
       doc/verification.rst
     - open for the split: the per-placement check solves each placement
       from the bumps to the cells with M5 included, and every placement
       passes at 1.2 times the virus power (worst 15.85 mV, 2.26%, at
       800 MHz and 17.67 mV, 2.52%, at 900 MHz, run 030); the tile fed at
       its M6 landings drops 4.6 to 4.8 mV at 800 MHz and 5.6 to 5.9 mV at
       900 MHz against its 3.36 mV share (doc/power.rst)
   * - C3
     - A return tag from before a reset wakes a new consumer
     - A load or divide issued before a reset returns its tag after the
       reset, and wakes a new consumer of the reallocated register early.
     - serious
     - The interface's reset rule. No return tag of a micro-op from before
       the reset arrives once ``disp_ready`` rises.
     - The bench's reset run with loads and divides outstanding
     - passed, reset run with loads and divides outstanding
   * - C4
     - The long arm has too few horizontal tracks for the tile nets
     - All 2,418 nets of T1 to T6 leave column 0 to the east. Over a tile
       only M6 runs along the arm, and at the line east of column 0 it was
       86% full, so 612 nets ran along the channels on M2 and M3 and setup
       missed by 320 ps at global route.
     - serious
     - One copy of the wakeup, flush and reset registers for each arm,
       driven once for each row of the long arm, which leaves about 2,100
       nets at the line. M2 and M3 closed over the long arm. Drivers and
       receivers of the tile nets fenced along the top's east and south
       edges, so that the nets leave the top at every height. Tile outputs
       sized for 60 fF. Channels widened from 8 to 9.9 µm.
     - The top's global and detailed route
     - passed: routed with no router violation on 9.9 µm channels (runs
       014, 016)
   * - C5
     - The dispatch credit stalls with tile entries free
     - Level tiles with three free entries each, 24 in all, stall dispatch
       at *k* = 4, because the rule asks for four tiles with *k* free
       entries each. ``disp_ready`` also rises only three cycles after the
       tile issue that frees an entry, so the virus burst, which starts on
       full tiles, keeps 76% of its entries valid against 80%.
     - minor
     - ``disp_ready`` rises when the tiles' free entries, each counted up to
       *k*, reach 4 *k*. Slow micro-ops take the tiles ranked by room, four
       or more counting alike, ties in rotation order. Grants on the tile
       pins count as freed entries, for which the top passes ``gr_valid``
       and ``gr_accept`` to ``dispatch``. The synthesized top grows by
       101.5 µm², which widens column 0 by 0.9 µm unless it is held.
     - Model self-tests of the rule, the full-tile run's level fill and
       four-tile case, the workload's occupancy, and the top's mutants and
       coverage
     - passed: occupancy 80%, 4.00 micro-ops a cycle, mutants 29 of 30 and
       20 of 20, reviewed below (K1 to K4)

Review of the forwarded tile inputs
-----------------------------------

The change that passes the shared tile inputs from tile to tile along each
row of the long arm (plan, Tile nets along the long arm) was reviewed by a
reader who had no part in it and was given only the requirements, the plan
and the interface specification. Its faults are listed below with the fixes
taken.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - The budgets of the chained inputs do not add up
     - One constraint set serves every tile, with its shared inputs at 500 ps
       and the copies allowed to leave at 650 ps. The top may deliver
       ``fl_`` to T1 at 500 ps, so T3 sees it at 830 ps, and its flush
       compare to ``cd_`` ends at 1,545 ps against 1,215 ps, while each
       level passes on its own.
     - serious
     - A copy leaves within 110 ps of its input (output delay 605 ps), of
       which the early and late clocks of the budgets' reference register
       take about 30 ps, through one buffer by the input pin. The top
       delivers the shared inputs to the first tile of a row within 250 ps,
       so that the third sees them within 500 ps. Both budgets are in the
       plan's tile port budgets. A first try at 75 ps missed by 25.7 ps in
       the tile with three buffers on the path.
     - The tile's timing of every input to its copy at SS. The top's timing
       through the tiles' timing views, and the flat timing across both
       levels, from the arm registers to T3's and T6's registers
     - passed: the tile meets its copies' budget by 3.4 ps at SS and hold by 2.3 ps at FF, and the flat timing passes in both modes at SS and FF (run 019)
   * - F2
     - The reach of a wire is derived with half the measured resistance
     - The calibration net of run 017 has 7.1 kΩ and 81 fF, 23.7 Ω/µm
       over its 300 µm, against the 11.9 Ω/µm of M6 used. At 23.7 Ω/µm a
       BUFx12f reaches 176 µm, and T3's and T6's per-tile pins lie 174 to
       210 µm from the top.
     - serious
     - The derivation takes the routed and extracted resistance and
       capacitance per µm of run 019 (15.5 Ω/µm and 0.196 fF/µm over 24 far
       nets), against which the formula reads within 10% on three routed
       nets, and gives a reach of about 280 µm from a BUFx12f. The long tile
       nets are held to their span plus 20 µm. Holding them to M6 and M7 as
       well left 49 shorts that the router did not clear.
     - The top's routed and extracted slew at every pin of T2, T3, T5 and T6
     - met: the top's electrical check passes at every pin of the far
       tiles, worst slew 0.2746 ns against 0.319 ns (run 025, release 1.0)
   * - F3
     - A lumped 70 fF lets a weak driver stand at a tile output
     - A BUFx4f gives 293 ps into 70 fF, under the limit, but drives only
       160 µm of wire within it, and T3's nearest per-tile pin is 174 µm
       from the top.
     - serious
     - The tile's outputs to the top take 70 fF at a transition of at most
       110 ps, which only a BUFx12f-class driver gives.
     - The tile's output drivers, and the top's routed slew at T3's and
       T6's receivers
     - met: the tile's outputs meet 110 ps into 70 fF, and every receiver
       of T3 and T6 passes the top's electrical check (run 025, release
       1.0)
   * - F4
     - The forwarded copies add current at the tile's edges
     - 64 tag copies toggling every cycle of the virus, about 24 fF each,
       add about 0.43 mA along the west and east edges, estimated to take
       the tile's drop from 2.7 to 3.2 to 3.5 mV against its 2.8 mV share.
     - serious
     - A load of 5 fF on the copies, and the tile's IR run on the virus
       activity with the copies in.
     - The tile's sign-off IR check and the per-placement IR check
     - passed: the tile's sign-off IR reads 0.28% against 0.4%, and every placement passes the project's check at 14.5 to 16.7 mV (run 019)
   * - F5
     - The count of nets across the corner was left at the old figures
     - The plan still counts 6 × 408 nets and 2,750 M6 tracks. Below the
       notch there are 2 × 82.35 µm of height, 2,511 tracks before straps,
       and after the change about 1,940 nets take M6.
     - minor
     - The figures of Routing across the corner are taken from the change
       and the top's global route.
     - The top's global route
     - passed (run 019)
   * - F6
     - The tiles' scan enable reaches the second tile of a row as a timed
       signal in functional mode
     - The tile's timing view passes ``scan_en`` to ``scan_en_out`` with no
       logic function, so the functional constant stops at T1 and T4, and
       T2, T3, T5 and T6 time their scan enable as an input that arrives at
       about 900 ps.
     - minor
     - The top's constraints set the scan enable's constant on every tile's
       ``scan_en`` pin where the tiles are timing views. The plan states
       that ``scan_en`` is held constant in each mode and not budgeted.
     - The top's timing of each mode, with every tile's ``scan_en`` constant
     - passed: the top's constraints hold all eight tile scan enables constant (run 019)
   * - F7
     - The documents contradicted the change
     - The RTL freeze table, the interface's sentence on where tile inputs
       come from, the budget table's other end for four of the six long-arm
       tiles, and the sides that tile pins face.
     - minor
     - The passages are corrected.
     - Reading of the plan and the interface specification
     - passed
   * - F8
     - The copies of T0, T3, T6 and T7 drive nothing
     - 4 × 84 buffers have no load, against the rule that every cell serves
       the function.
     - minor
     - The plan states that they follow from hardening one identical tile.
     - None
     - passed
   * - F9
     - Counting slips
     - The south edge keeps 324 pins, not 328, and a tile has 112 per-tile
       inputs, not 111.
     - minor
     - The figures are corrected.
     - None
     - passed

Review of the dispatch credit
-----------------------------

The credit and steering rule of C5 was reviewed by a reader who had no part
in it and was given only the requirements, the plan and the interface
specification. The reader found the rule itself sound: *k* groups that each
need four different tiles fit exactly when the tiles' free entries, each
counted up to *k*, reach 4 *k*, and steering by room keeps that true for the
groups still in flight. The faults were in the text around it.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - K1
     - A flush in the last cycles of a reset could leave rename waiting
     - After a one-cycle reset in 100, ``flush_valid`` in 104 is ignored, so
       ``disp_ready`` rises in 105 and stays high. Rename, which offers the
       corrected path only after it has seen ``disp_ready`` low after a
       flush, would wait for good.
     - serious
     - The interface states that a flush in the window in which a reset has
       the block ignore ``flush_valid`` is not taken and needs no withdraw,
       and that ``flush_valid`` clears ``disp_ready`` only where it is taken.
     - The bench's reset run presents flushes in that window (23 flushes,
       4 of them ignored in reset, ``python3 tb/run.py``), and its rename
       model withdraws only for the flushes that the block takes
     - passed, reset run
   * - K2
     - The time at which a flushed entry counts as free was ambiguous for
       overlapping flushes
     - A flush in 10 of age 50 and one in 11 of age 40 both remove an entry
       of age 55, which the block counts free from 14, while *F* + 4 of the
       second flush reads 15.
     - minor
     - The interface counts it from *F* + 4 of the first flush whose age
       covers it.
     - The bench's back-to-back flushes in the flush run
     - passed, flush run
   * - K3
     - The change would reopen the frozen outline
     - The synthesized top grows by 101.5 µm², and sizing column 0 from it
       would widen the die by 0.9 µm and move the notch and pins.
     - minor
     - Column 0 is held at its frozen 112.080 µm, and the top's cells stand
       at 46.1% of its rows.
     - The top's floorplan (run 019)
     - passed: die 358.320 × 246.240 µm
   * - K4
     - "Fast micro-ops never stall dispatch" was false
     - With every tile full of micro-ops waiting for a missed load,
       ``disp_ready`` is low and a group of four fast micro-ops waits too.
     - minor
     - The interface states that every group waits for room in the tiles,
       whatever its mix.
     - The full-tiles run
     - passed, full-tiles run

Review of the feedthroughs
--------------------------

The change that makes every tile carry the per-tile nets of the next tile of
its row (plan, Feedthroughs of the next tile's nets) was reviewed by a reader
who had no part in it and was given only the requirements and the changed
plan. The reader found the counts of nets, pins and M4 tracks, the wire
estimates and the cycles right, and the slow wakeup unchanged. Its faults are
listed below with the fixes taken.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - The tied inputs of the idle feedthroughs cannot be reached
     - The east edges of T3, T6 and T7 face the die's edge or the notch, so
       621 tied pins have no tie cell near them, and one tie net of 1,260
       pins breaks fanout and capacitance.
     - serious
     - An idle tile feeds the carried outputs entering its east edge from
       its own carried inputs leaving that edge, pin beside pin. T3 and T6
       take their own per-tile inputs on their west edges, across the
       channel, and only T0 and T7 take tied inputs, from the strips beside
       them.
     - The top's route and LVS (run 023)
     - passed: the top routes with no violation and passes LVS (run 023)
   * - N2
     - The far return path is driven by the tile's buffer over 250 µm
     - T3's candidates leave T2's west edge for the top's receivers through
       the feedthrough's own buffer, which a BUFx6f drives to a transition
       of 330 to 345 ps.
     - serious
     - Every feedthrough is one LVT buffer by the pin that it leaves from,
       held against repair, so the tile's 72 µm of M4 loads the driver
       outside the tile and not the buffer. It was a BUFx12f in run 023
       and is a BUFx6f from run 024.
     - Slew at the top's receivers in the top's sign-off (runs 023 and 024)
     - passed: no pin over the slew limit, the worst 0.279 ns (run 023);
       with the BUFx6f the worst carried output reaches the top's receiver
       at 148 ps in the flow's final timing at SS (run 024)
   * - N3
     - The binding path fails in the plan's own estimate
     - T5's candidates through T4 miss by about 2 ps with the wires at their
       longest, and by 20 to 40 ps with the terms that the estimate leaves
       out.
     - serious
     - The carried pairs stand nearest the pin edge, so the hops and the
       top's wires from T1 and T4 are short. The flat timing decides.
     - Flat timing at SS (run 023, ``make check-flat-timing``)
     - passed: flat +10.1 ps at SS, sign-off +15.8 ps (run 023)
   * - N4
     - The tile's start rises above 52%
     - At run 019's outline the feedthroughs' buffers take the start to
       52.2 to 52.7%.
     - serious
     - The floorplan keeps 52% and the outline grows to 73.278 × 73.440 µm,
       the top's die to 361.632 × 246.240 µm (run 023). Counting the
       feedthroughs as built, with a BUFx6f each and a margin of 0.54 µm,
       the tile is 71.658 × 71.820 µm and the die 356.880 × 239.760 µm
       (run 024).
     - The floorplan and ``make check-utilization`` (runs 023 and 024)
     - fixed, both outline goals met (run 024)
   * - N5
     - A third of the tile's M4 is taken in the pin band
     - 399 pairs in a 57 µm band take 33% of its M4 tracks across the tile.
     - serious
     - The tile's route decides.
     - The tile's route (run 023)
     - passed: M4 at 53.3% in the global route, no overflow and no violation (run 023)
   * - N6
     - The column channels carry five times the pins
     - Up to 399 pins face each other at the same heights across a column
       channel, about 630 via stacks in 9.9 × 57 µm.
     - serious
     - The top's route decides. The pins stay level, because a jog inside
       the tile would take a second M4 track from every pair.
     - The top's global and detailed route (run 023)
     - passed: no overflow, M6 at 24.5%, no violation (run 023)
   * - N7
     - The synthesized BUFx2 misses the slew limit
     - A BUFx2 by the input pin drives 187 µm to a transition of about
       435 ps.
     - minor
     - The flow replaces it with an LVT buffer by the output pin (N2).
     - The tile's electrical check (run 023)
     - passed: the tile's electrical check (run 023)
   * - N8
     - Port buffering would put three buffers in series
     - With the flow's port buffers each feedthrough would pass an input
       buffer, its own buffer and an output buffer.
     - minor
     - As for the forwarded copies, the output buffer takes the input pin's
       net and the input's buffer is removed, so one cell stands between
       the pins.
     - The tile's placement log counts 315 carried nets driven so (run 023)
     - passed
   * - N9
     - The feedthroughs' current gathers at the tile's edges
     - About 0.42 mA in a 1 µm strip along the east edge could push the edge
       stripe's drop over the tile's share.
     - serious
     - The tile's sign-off takes its power from T1, whose feedthroughs
       carry T2's nets, and the project's check feeds every placement.
     - The tile's sign-off IR and ``make check-ir`` (run 023)
     - passed: tile 0.23%, every placement within 14.5 mV at 1.2 times (run 023)
   * - N10
     - The new ports have no hold budgets
     - Fast LVT buffers could miss hold and take hold buffers inside the
       feedthroughs.
     - minor
     - Every carried port has a minimum budget of 0, as the forwarded
       copies do, and the buffers are held against repair.
     - The tile's hold at FF (run 023)
     - passed: tile hold +6.5 ps at FF, no hold buffer in a feedthrough (run 023)
   * - N11
     - Eighteen misses of run 019 have no fix
     - The far tiles' scan inputs and a few shared inputs of T0 and T7 are
       not carried.
     - minor
     - The shared inputs of the short arm get a driver at each tile. The
       scan inputs keep their direct wires over the lighter M6.
     - The top's electrical check (run 023)
     - passed: no pin over the slew limit (run 023)
   * - N12
     - Nothing says how a broken feedthrough bit is caught
     - Equivalence and LVS pass a wrong connection in the top's RTL, and no
       drawn mutant falls on a plain assign.
     - minor
     - An assertion in the top compares every carried tile's pins with the
       nets that the top meant for it, bit by bit, and a fault case breaks
       one feedthrough bit.
     - ``python3 tb/run.py --patch tests/cases/slow_tile_feedthrough_bit.patch``
       fails all twelve runs
     - passed
   * - N13
     - Cell counts are not explained
     - The tile gains 370 cells for 315 feedthroughs, and the top 353.
     - minor
     - The counts of the built layout stand in runs/023.
     - runs/023
     - passed
   * - N14
     - Stale passages in the plan
     - Routing across the corner, Channels, Sizes and the frozen values
       still describe run 019.
     - text
     - Updated with the figures of run 023.
     - None
     - passed
   * - N15
     - Wording of the timing passages
     - The 30 ps of the budgets' reference is called a clock difference on a
       path without a clock.
     - text
     - The 30 ps are the early and late clocks of the budgets' reference
       register, which both ends of a carried path count from, as the
       copies' F1 states.
     - None
     - passed

Review of the flush compare
---------------------------

The change of release 1.1 that chooses each fast-queue entry's age of the
next cycle before the compare with the flush pins (plan, Flush, and Speed
grades) was reviewed by a reader who had no part in it and was given only
the requirements and the changed plan, not the RTL. The reader found no
case in which the change gives a wrong result from the plan alone, and
checked these cases correct: the choice of the age before the compare for
a select that is one-hot or zero; four slots writing at once; a slot that
writes no entry; a full queue; a flush in the cycle an entry is written; an
entry issued and rewritten at the same edge; groups in *D1* or *D2* during
the window; a second flush, younger or older, in the window; ages at the
wrap; the held age's filter in *D2*; the dependence matrix; the function in
cycles; the one-cycle fast loop; the budget arithmetic; the pins' load in
the fast queue. Its findings, all minor as the plan stood, with the fixes
taken:

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - The plan does not say whether a write or a free of the same entry
       wins, while ``removed`` can be set for an entry that is empty in *F*
     - Entry 2 issues in *F*, its stale age is flushed, and a survivor is
       written into it at the end of *F* + 1, when ``removed`` frees it. If
       the free wins, the survivor is lost.
     - minor (serious if the free wins)
     - The plan now states that the write wins: valid of the next cycle is
       valid without the freed entries, or written. The RTL has done so
       since the first freeze, and the change leaves it as it was.
     - ``make check-rewrite`` proves every register and output of the fast
       queue equal to release 1.0's; the locked bench's flush run
     - passed: proven equal; the locked bench passes all twelve runs on the
       new RTL
   * - Q2
     - ``flushed_by_age`` has no stated load, clear or reader
     - A stale mark on an entry rewritten in the window could drop a
       survivor; a second flush could reload it from the younger age.
     - minor
     - The plan now states that it loads every cycle from the same
       decision, and that it stands for the held compare only for entries
       not written, the written slot's compare otherwise. Unchanged by the
       change.
     - ``make check-rewrite``
     - passed: proven equal to release 1.0
   * - Q3
     - "Gated by the filter" does not name the signal
     - If the gate were the registered window, a first flush in *F* would
       not remove a younger micro-op written at the end of *F*.
     - minor (serious with that gate)
     - The plan names the flush controller's filter of the next cycle,
       high when the pins flush or the window stays active.
     - ``make check-rewrite``; the locked bench's flush run
     - passed: proven equal to release 1.0
   * - Q4
     - The equivalence rests on a select that the plan does not define
     - A select decoded from a rank that the steering counts for every
       slot could point two slots at one entry, and an OR of their ages is
       neither age.
     - minor
     - The plan defines the select as the pair's write enable, one-hot or
       zero by construction.
     - ``make check-rewrite`` proves equality with no constraint on the
       select, and catches a copy in which a written entry compares its
       old age
     - passed
   * - Q5
     - The compare moves behind the allocation path, which was not timed
     - The path from the tiles' room through steering, the ranks, the
       select and the age choice now ends in a full compare.
     - minor
     - Timed in the grade's layouts: no end of that path is among the
       failing or the worst.
     - Flow timing of attempt 4 (run 029) and the clean sign-off runs
     - passed: in the flow at 1.111 ns, SS, the paths into ``removed``
       meet at +30.9 ps from registers (the worst from a wakeup copy) and
       +28.2 ps from the flush pins, and the block's worst end is a flush
       port path into the slow candidates, +16.7 ps (run 029)
   * - Q6
     - The plan says "same RTL" and "release 1.0" for the 800 MHz grade
       while the RTL changes
     - ``make GRADE=800`` builds the changed RTL, which release 1.0's
       sign-off does not cover.
     - minor
     - Speed grades now states that both grades build release 1.1's RTL,
       and the 800 MHz grade is signed off again on it.
     - Clean sign-off of both grades
     - passed: SIGNOFF PASS for both levels at both grades from clean
       checkouts (run 030)
   * - Q7
     - The figures of the speed grades do not split the flush class
     - The −121.6 ps and "within 27 ps" mix the fast queue's and the slow
       candidates' ends.
     - minor
     - The class table now has a row for each, with the worst end of each.
     - runs 026, 027 and 029
     - passed
   * - Q8
     - Hold and skew of the flush compare's registers are not shown
     - A shorter pin path and a delayed capture clock both cut hold from
       the flush port at FF.
     - minor
     - ``removed`` keeps the tree's clock in the grade's layout; the flush
       ports' hold delay is 0 ps in the constraints. Hold at FF and the
       skew are reported for both grades.
     - Flow timing and ``make check-clock``
     - passed: in the flow, hold at FF into ``removed`` +12.0 ps and into
       ``flushed_by_age`` +9.4 ps (run 029); at 900 MHz sign-off's hold
       +6.9 ps at the top, the flat check's +6.7 ps, skew 83.2 ps and
       insertion 559.3 ps (run 030)
   * - Q9
     - Reset of ``removed`` and ``flushed_by_age`` is not stated
     - Unreset ages compared in the first cycle after reset could leave
       ``removed`` unknown.
     - minor
     - The plan now states that the filter is low in reset, so ``removed``
       loads 0; ``flushed_by_age`` stands only behind the filter.
     - ``make check-rewrite``; the four-state check ``make check-xprop``
     - passed: proven equal to release 1.0; the four-state check passes
       at both grades (run 030)

Review of the tile enables
--------------------------

Release 1.2 gives configuration register 3 the tile enables, with a wait
that holds ``disp_ready`` low until the groups counted with the old enables
are steered (plan, Release 1.2: tile enables; interface specification, Tile
enables). The change was reviewed before its RTL patch by a reader who had
no part in it and was given only the requirements, the changed plan and the
interface specification. The reader found no case in which a group loses its
tiles or a micro-op enters a disabled tile, and worked these cases through
correct: the bounds on *E* (*A* + 2 to *A* + 4) and on the low cycles of
``disp_ready``; steering of the groups accepted up to *E* − 2 with the old
enables; the credit's *k* in *E*, *E* + 1 and *E* + 2; writes in consecutive
groups; groups accepted in *A* + 1 and *A* + 2; a disable of a tile that is
being steered to; a re-enable; four tiles enabled with two free entries
each; a flush in *A*, *A* + 1, *A* + 2, *E* and during the wait; a reset in
each cycle from *A* to *E*; a write in the first group after reset; a write
that leaves the value as it is; an illegal and a legal write in one group;
the other registers written in the same group; grants to a disabled tile;
the goals of the ECO recomputed. Its findings, with the fixes taken:

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The change had no verification in the plan, and the claim that a
       block with register 3 never written is release 1.1's was not shown
     - 163 of the 256 values of a register-3 packet are legal in release
       1.2 and hold ``disp_ready``; a bench or model of release 1.1 that
       sends them would no longer match.
     - major
     - The plan now lists the bench patch, the model patch and a proof
       (section Verification of the change), and states that the locked
       bench's two junk writes to register 3 (0, illegal, and 255, legal)
       leave every locked run passing.
     - ``eco/tb.patch``, ``eco/model.patch``, ``make check-eco-hidden``,
       the locked bench on the patched RTL
     - passed: the 19 runs of the patched bench pass on the patched RTL
       and 13 hand-made mutants of the new logic are caught; the model's
       77 tests pass; the proof holds for 48,968 signals and fails on both
       bad patches (doc/verification.rst)
   * - E2
     - The timing claim rested on release 1.0 figures at 800 MHz, and the
       credit path was described as the free-count wire
     - At 1.111 ns the release 1.0 figures leave the tile write registers
       6.3 ps, and 15 ps more would fail them.
     - major
     - The plan now names the register-to-register paths that the change
       lengthens, leaves timing to the specification's limits in both
       grades, and has the ECO's run record give their routed slack before
       and after. The enable moves into the room logic's first gate level
       if the 900 MHz grade misses.
     - ``flow/eco/eco_paths.tcl`` on release 1.1 and on the ECO, each
       grade; sign-off timing of the ECO
     - passed in the flow: routed, ``disp_ready`` +106.8 to +34.3 ps and
       the tile writes +61.9 to +34.5 ps at 800 MHz, +42.0 to +62.4 ps and
       +49.5 to +23.8 ps at 900 MHz, with 53 SLVT swaps at 900 MHz and
       the AND gates kept (run 031); sign-off in run 032
   * - E3
     - The rotation pointer does not give disabled-tile configurations
       strict turns
     - With tiles 0 to 3 enabled, one slow micro-op a group and the
       pointer over all eight tiles, tile 0 takes five groups in eight.
     - minor
     - Kept, so that the change stays in the room's AND gates; the
       interface specification states the uneven turns, and the plan
       states that the room rank evens the tiles once they hold more than
       20 micro-ops each.
     - The four-tile workload run of the bench patch
     - passed: with four tiles the slow-heavy stream runs at 2.44
       micro-ops a cycle, bound by the 100 entries, with no overfill
       (``tile_workload``)
   * - E4
     - "Cycle for cycle at every port" does not hold for the scan ports
     - 17 new flip-flops lengthen the top's four chains, and an odd number
       in a chain turns its polarity over.
     - minor
     - The claim is now for the functional ports; the ECO writes the new
       chain file, and the integration guide gives the chains.
     - ``make check-scan-top`` and ``check-scan-block`` on the ECO
     - passed on the first 800 MHz layout of run 031: the top's chains
       of 1,427, 1,427, 1,427 and 1,426 flops and all 36 chains shift
       (``make checks-eco``); the final layouts of both grades in run 032
   * - E5
     - The cost of the wait was stated too narrowly, and the credit's
       groups "write" where they are steered
     - A group in *A* + 2 alone gives *E* = *A* + 4 and three low cycles.
     - minor
     - Both sentences were reworded.
     - none needed
     - passed
   * - E6
     - The units table did not list the new registers
     - ``config_regs`` holds the enables, their waiting value and flag.
     - minor
     - The table now lists them.
     - none needed
     - passed

Findings of release 1.3
-----------------------

Two faults against the requirements were found in release 1.2 by working
cases through the interface specification. The first is fixed in release
1.3. The second is listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 4 12 24 7 24 20 6

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - A group offered in the first cycle of a reset is taken and then
       removed, while the requirements let no port accept a transfer while
       the logic behind it is in reset
     - The tiles have room in *R* − 1, so ``disp_ready`` is formed 1 for
       *R*. Rename offers a group in *R*, the first cycle with ``rst_n``
       low, and the register still holds 1, so the group transfers at the
       end of *R*. The reset removes it in *R* + 1, and none of it issues.
     - serious
     - ``disp_ready`` is its register ANDed with the ``rst_n`` pin, so the
       port is closed in every cycle with ``rst_n`` low. The new path from
       the ``rst_n`` pin to the ``disp_ready`` pin has the port budgets of
       both pins (integration guide, Port budgets).
     - Bench run ``reset_offer`` of ``bench/tb.patch``, which reads
       ``disp_ready`` at every clock edge after ``rst_n`` has fallen and
       offers groups in *R* after a cycle with ``disp_ready`` high; the
       model's reset tests; sign-off timing of both grades
     - passed: the run fails on release 1.2's RTL and passes on release
       1.3's (run 035)
   * - P2
     - A tile consumer of a return tag issues six cycles after the tag,
       where the requirements allow a slow-bank consumer five cycles after
       its producer
     - A load's return tag is on ``ld_tag`` in *R*, and its consumer waits
       in a tile with every other source ready. The tag is registered at
       the pins and is on the wakeup buses in *R* + 1, so the consumer
       issues in *R* + 6. An ALU or BRANCH producer meets the bound (*I* +
       5).
     - major
     - None in release 1.3. Taking the tag onto the tiles' wakeup copies
       from the pins would change when the tiles see a return against
       dispatch and the fast queue, and so the invariant that every
       micro-op sees each wakeup value once. The miss stands in the
       README's table of targets, and the plan counts the return tag's
       extra cycle.
     - The interface specification's Wakeup table, which the bench's
       uncontended issue checks hold to *R* + 6
     - open
