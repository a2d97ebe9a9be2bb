Akita-IQ power grid and clock changes
=====================================

This note records every change to the power grid and to the clock structure
of both levels from the first full pass of each level on: the tile's first
pass to GDS (runs 008 and 009, commit 96bd853) and the top's first clock
tree (run 010, commit 524447b). Each entry gives the change, the report that
asked for it, the M6 tracks that it took from or gave back to the broadcast
buses, and the figures of the runs before and after it. The run numbers are
those of the records in runs/.

The broadcast buses are the nets from the top to the tiles of the long arm.
They run east on M6 over the tiles, the only horizontal layer left above a
tile's abstract, and about 2,100 of them cross the east edge of column 0
(run 014). The built top of run 016 has 2,574 M6 tracks across the long arm,
of which the supply straps take 88, counted on its final DEF.

Where a figure before a change was not measured, the tables say so. Several
changes went into one build together, and their figures are then the
build's and not the change's alone.

Power grid
----------

Tile: M5 stripes centred on the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a2314fc, measured in run 015. The tile's first stripe stood 0.3 µm
from the core's left edge and its last 4.4 µm from the right edge. The first
sign-off run after the power window moved to the virus burst read 0.417% of
drop on VSS against the tile's 0.4%, at an output buffer beyond the last
stripe, at (68.96, 2.7) µm. The floorplan now centres the stripes on the
core and keeps them on the M5 tracks, so that the outer stripes stand 2.4 µm
inside both edges. The stripes' count, width and pitch did not change, and
the change took no track from the top's buses, which pass above M5.

The tile's outputs were sized for 60 fF in the same build, and the timing
figures below belong to both changes.

==================================  =====================  ==============
Figure                              Before                 After (run 015)
==================================  =====================  ==============
setup WNS, func SS (ps)             +50.8 (run 012)        +48.5
setup WNS, func FF (ps)             +340.7 (run 009)       not measured
hold WNS (ps), SS and FF            +6.1 (run 012)         +5.9
tile skew, insertion                not measured           not measured
static IR, sign-off, VSS            0.417%, unnumbered     0.368%
                                    run after run 012
==================================  =====================  ==============

Top: mesh on M8 and M9
~~~~~~~~~~~~~~~~~~~~~~

Commit 998118b, measured in run 016. Under each bump column and row the top
had one pair of 1.6 µm straps on M8 and M9, which ran 50 µm between bumps
at 0.25 Ω/µm. The project's IR check read about 40 mV in each placement at
1.2 times the virus power against 21 mV, 85% of it in the top's grid. Each
layer is now a mesh of 2 µm straps, the widest that the rules allow, with a
VDD and a VSS strap in each 6 µm, and each bump pad covers at least two
straps of its rail. The mesh took no track from the buses, because M8
and M9 carry no signal.

The M6 offset and the pins kept off the M5 stripes (below) went into the
same build.

==================================  =====================  ======================
Figure                              Before (run 014)       After (run 016)
==================================  =====================  ======================
IR at 1.2 times, worst VDD          39.6 mV                15.0 mV
IR at 1.2 times, worst VSS          40.8 mV                15.5 mV
setup WNS at global route, SS (ps)  −98.7                  −101.0 (8 µm channels)
hold WNS at global route (ps)       +7.8                   +8.0
setup and hold at FF                not measured           not measured
skew, insertion                     not measured           not measured
==================================  =====================  ======================

Both IR figures come from the project's check on the clock-tree layout with
the tile's measured power and the top's estimate, as run 016 records them.

Top: M6 pairs inside the tile edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 998118b, measured in run 016. A tile's M5 stripes are fed only where
the top's M6 pairs land on them. At an offset of 2 µm the nearest landing
lay 14 to 17 µm from the cells at the tile's pin edge, which took most of
the tile's drop. The pairs now start at 10 µm, every 20 µm, which puts one
4 to 6 µm inside each edge of the tiles of rows 0 and 1. Across the long arm
the pairs stand at 10 to 150 µm in place of 2 to 162 µm, which leaves eight
pairs in place of nine. At 11 M6 tracks a pair this gave back 11 tracks to
the buses (99 to 88 of 2,574).

==================================  =====================  ======================
Figure                              Before                 After (run 016)
==================================  =====================  ======================
tile alone, fed at its landings     not measured           5.9 to 6.4 mV
M6 tracks taken across the arm      99 (from the rule)     88 (final DEF)
==================================  =====================  ======================

The pairs do not fall alike in each row. Over T7 the lowest pair lies just
below the ends of the stripes, and T7 misses the IR limit (see the check's
result below and doc/power.rst).

Top: pins kept off the M5 stripes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 998118b. Run 013 found six shorts of VSS to dispatch pins on M5 at
the bottom edge, where the top's M5 stripes run to the die's edge in the
outer strip. The pin placer now excludes each stripe pair on the bottom and
top edges. The routing check of run 017 finds no short. The change moves
pins only and takes no track.

Trial not taken: M6 pairs at a quarter slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 016 built the top once more with the M6 pairs at a pitch of a quarter
slot (20.608 µm), which puts them 3.86 µm inside the stripes' ends in each
row. It was not taken, because it cured T7 but lost setup.

==========================================  ==========  ==================
Figure (run 016)                            Taken grid  Quarter-slot pairs
==========================================  ==========  ==================
tracks over 115% at global route            4,219       3,720
setup at global route before repair (ps)    −37.0       −78.3
setup after the repair on routed wires      −1.15       −19.45
IR at 1.2 times, worst placement            25.18 (T7)  14.57 mV (T4)
==========================================  ==========  ==================

Clock structure
---------------

Top: a bound on skew for the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f0b4638, measured in run 010. The tree runs from the clock
multiplexer to the eight tile ``clk`` pins and the top's registers, with a
BUFx24 root and LVT buffers from BUFx24 down to BUFx4. Without a bound the
tree builder spent skew on the paths from the far tiles and opened the tile
pin window to 91.9 ps at SS. The tool layer now passes a bound of 30 ps.
The figures are on placement wires.

==================================  =====================  ======================
Figure (run 010, placement)         Without a bound        Bound of 30 ps
==================================  =====================  ======================
setup WNS, func SS (ps)             +11.5                  +37.4
setup WNS, func FF (ps)             not measured           +264.1
hold WNS, SS / FF (ps)              +15.2 / not measured   +18.5 / +7.0
tile pin window, SS (ps)            91.9                   20.3
latest register, SS (ps)            576.0                  523.9
spread of all registers, SS (ps)    not measured           83.2
IR                                  not measured           not measured
==================================  =====================  ======================

Top: clock multiplexer held in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 524447b, run 010. The tree builder had moved the multiplexer's AO22
130 µm from the ``clk`` pin to the corner of the top's slot and given it an
SLVT threshold. It is now held as instantiated while the tree is built, so
the tree starts next to the pin. The insertion at SS grew by about 40 ps.
The change's other figures were not measured on their own.

Top: rule of the tile clock wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight wires from the edge of the top's slot to the tile ``clk`` pins
carry no buffer, because the channels hold no cells.

* Commit 524447b, run 010: twice the width and spacing on M4 to M7, because
  on placement estimates the wires to T3 and T6 gave 340 to 354 ps of slew
  at the pin against the pin's limit of 314 ps. Each wire then took about
  three M6 tracks in place of one.
* Commit a2314fc, run 014: back to the default rule, because at the wider
  rule the router took the wires round the crowded mouth of the middle
  channel, and the far pins saw 505 and 558 ps of slew (T3, T6). This gave
  back about two M6 tracks for each of the six wires to the long arm, a
  figure from the rule and not from a layout.
* Commit a2314fc with the hook of commit 344a75a, run 014: the tile clock
  wires are kept to M6 and M7, and M2 and M3 are closed over the long arm.
  In run 011 the clock wire to T3 ran 92 µm on M2 and 105 µm on M3 and saw
  710 to 880 ps of slew. Each of the six wires to the long arm takes one
  M6 track along the arm.

=====================================  =====================  ======================
Figure                                 Before                 After
=====================================  =====================  ======================
clock slew at T3 and T6 pins (ps)      882, 468 (run 011,     193, 235 (run 014,
                                       global route)          global route)
setup WNS at global route, SS (ps)     −41.4 (run 014, first  −62.7 (run 014, M2 and
                                       trial)                 M3 closed, default rule)
setup and hold at FF                   not measured           not measured
skew, insertion                        not measured           not measured
IR                                     not measured           not measured
=====================================  =====================  ======================

The setup figures of run 014 belong to the closed M2 and M3 and the default
rule together.

Tile: clock tree
~~~~~~~~~~~~~~~~

The tile's tree has not changed since its first pass (run 008): a BUFx12
root and LVT buffers from BUFx12 down to BUFx4, 331 buffers for 3,558
sinks, on M4 and M5. Commit 7ce288f changed only how its latency is
reported, and the rebuilt tile was the same (func SS WNS +46.6 ps, FF hold
+6.3 ps).

Where the routed top stands
---------------------------

The routed top of run 016 (commit 4ae46bd) and the tile of run 015 carry
all changes above that were taken.

==================================  ==============  ==============
Figure (run 016)                    SS              FF
==================================  ==============  ==============
setup WNS, func (ps)                −1.2            +242.8
hold WNS, func (ps)                 +25.4           +7.1
tile pin window (ps)                61.7            10.8
latest insertion, flat (ps)         487.8           291.8
skew over all registers, flat (ps)  67.9            31.2
==================================  ==============  ==============

The top's sign-off run passes with +27.1 ps of setup and +4.4 ps of hold
slack over all modes and corners, and reads an IR drop of 4.44% on VDD and
4.32% on VSS at the virus power against 2.1% (run 017). The project's IR
check at 1.2 times the virus power, with the simulated activity of the
burst on the final netlists of both levels (``make check-ir`` at commit
913af76, doc/power.rst), reads 13.5 to 15.1 mV at T0 to T6, 26.3 mV at T7
and 47.1 mV at the top's cells against 21 mV.

Changes of run 019
------------------

Run 019 rebuilt both levels with the forwarded tile inputs (commits e217052
to 1cc64fc). Its builds a to f are described in runs/019. The figures after
each change are from the flow's own final timing and the flat clock figures
of its build (``build/akita_iq/timing_final_*``); the IR figures are in
doc/power.rst.

Top: M6 pairs four to a slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit e41499e, built in 019 b and kept. At a pitch of 20 µm from 10 µm the
lowest pair over T7 fell below the ends of its stripes, and T7 dropped
3.69% at 1.2 times the virus power (run 017, make check-ir). The pairs now
stand at a quarter of the slot height from an eighth (20.48 µm from
10.24 µm, on the M6 tracks), so every tile has the same four landings, the
outer ones about 4.3 µm inside its stripes' ends. The slots are 82.08 µm
high since run 019, so there are four pairs in each slot row as before, and
the change took no further track from the broadcast buses (about 42 M6
tracks in each row of the long arm, as in run 016).

==================================  ==================  ==================
Figure                              Before (019 a)      After (019 f)
==================================  ==================  ==================
setup WNS, func SS (ps)             +54.5               +9.0
hold WNS, func FF (ps)              +8.0                +8.5
skew over all registers, SS (ps)    92.2                93.9
latest insertion, SS (ps)           503.6               517.3
IR at 1.2 times, T7                 26.31 mV (run 016   see doc/power.rst
                                    layout, commit
                                    913af76)
==================================  ==================  ==================

The two builds differ in more than the pairs (019 f has the far tiles'
clocks at the default rule, the long nets held to their span, the review's
tile changes and the dispatch credit), so the timing figures are the
builds' and not the change's alone.

Top: far tiles' clock wires at double width, tried and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 017 saw 201 and 211 ps of slew at the clock pins of T3 and T6, against
about 25 ps at T0, T4 and T7, and the tile clock pins spread over 61.7 ps
against the plan's 30 ps. Builds 019 a and b gave the clock nets of T2, T3,
T5 and T6 a rule of double width on M6 and M7 at the default spacing and a
BUFx24 driver feeding that pin alone. The wires take one more M6 track each
over the long arm, four in all. The tree, which estimates clock wires at
M5's resistance, then clocked those pins 50 to 60 ps early, and the skew
over both levels passed its limit in 019 b. Build 019 f routes them at the
default rule again, with the tree's own drivers.

==================================  ========  ========  ========  ========
Figure, SS                          Run 017   019 a     019 b     019 f
==================================  ========  ========  ========  ========
clock slew at T3 / T6 pin (ps)      201/211   190/233   184/375   196/278
tile pin window (ps)                61.7      72.7      96.3      71.9
skew over all registers (ps)        67.9      92.2      111.5     93.9
latest insertion (ps)               487.8     503.6     538.5     517.3
==================================  ========  ========  ========  ========

A single wire of some 220 µm from a driver in the top cannot bring a far
tile's clock slew near the near tiles' 25 to 80 ps (plan, Tile nets along the
long arm), so the far pins' windows follow from their slew, and the tile pin
window of 30 ps stays open with its figure in signoff/pending. The far pins
also arrive early beyond what their slew explains. In 019 f T3's registers
see 196 ps of insertion behind the pin against 179 ps for T1's, 17 ps more,
but its pin arrives 72 ps before T1's, so its registers lead by 55 ps. The
wire estimate alone does not explain it (M5's 19.3 Ω/µm against the routed
15.5 Ω/µm changes the Elmore delay of 230 µm by about 7 ps). The tree builder
plans a far sink's branch with buffers along the way, which no row over the
tiles can hold. Run 022 added delay ahead of the early tiles' leaf drivers
after the global route (below).

Changes of run 022
------------------

Run 022 rebuilt both levels with the three changes below (commits ae9091c to
a08d73c) and is described in runs/022. The three went into one build, so the
figures after them are the build's. Timing and skew are from the flow's final
timing and ``make -k checks``, the IR figures at 1.2 times from ``make
check-ir`` and at the virus power from the sign-off runs.

Top: M6 pairs five to a slot on the tiles' middle rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 112521e. The top's sign-off run of run 019 read 2.83% on VDD at T7.
Solving its IR again with the M5 resistance near zero gave 4.0 mV at T7
against 19.8 mV: the solver puts a tile's whole current on its M5 stripes
along the tile's middle row, which lay midway between two landings of the
pairs four to a slot. The pairs now stand at a fifth of the slot (16.416 µm),
one centred on every tile's middle row, so each tile has five landings, the
outer ones 3.4 µm inside its stripes' ends. The fifth pair takes about 11 of
each slot's 1,282 M6 tracks from the broadcast buses, and the M6 capacity of
the global route fell from 1,785,171 to 1,763,968 track segments, with the
narrower die.

Top: M5 stripes at 2.7 µm in the top's rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 112521e. The project's check read 26.02 mV at the top's own cells by
the clock's root buffer, and the same sign-off solutions put about 8.8 of the
18.0 mV there in the top's M5 stripes and 4.5 mV in the rails between them.
The stripes stand at 2.7 µm from 5.4 µm, at the same width. They run only in
the top's rows, where the broadcast buses run on M6 and M7, and take about 7
of each 56 M5 tracks of column 0.

Top: delay ahead of the leaf clock buffers of early tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit a08d73c. The tiles' mean register arrivals spread 63.8 ps at SS in run
019 against the plan's 60 ps, because the tree, which estimates clock wires
on M5, clocked the far tiles early. After the global route the flow measures
each tile's mean at SS through the tile's view and puts a BUFx4 ahead of the
leaf clock buffer of each tile that comes more than 30 ps before the latest
tile, beside that buffer, in up to three rounds. In run 022 it put seven, on
T0, T1, T2, T3, T6 (two) and T7. The buffers stand in the top's rows and take
no track from the buses.

==================================  ==================  ==================
Figure                              Before (run 019)    After (run 022)
==================================  ==================  ==================
setup WNS, func SS (ps)             +9.0                +14.1
hold WNS, func FF (ps)              +8.5                +8.0
tiles' register means, SS / FF      63.8 / 36.6         44.8 / 19.2
(ps)
skew over all registers, SS / FF    82.5 / 48.8         71.3 / 35.6
(ps)
latest insertion, SS / FF (ps)      517.5 / 330.4       526.5 / 323.3
IR at 1.2 times, worst tile (mV)    16.67 (T6, VSS)     14.90 (T6, VSS)
IR at 1.2 times, top's cells (mV)   26.02 (VDD)         17.59 (VSS)
sign-off IR at the virus power      2.83% VDD,          1.37% VDD,
                                    2.88% VSS           1.71% VSS
==================================  ==================  ==================

Run 023
-------

Run 023 (the feedthroughs, runs/023) changed neither the grid nor the clock
structure. The tile's outline grew to 73.278 × 73.440 µm, and the M6 pairs,
still at a fifth of the slot, stand within 0.024 µm of each tile's middle
row. The clock step after the global route put two delay buffers, on T3 and
T6.
With the per-tile nets of the far tiles ending at the near tiles, the far
tiles' clock wires found straighter routes.

==================================  ==================  ==================
Figure                              Run 022             Run 023
==================================  ==================  ==================
setup WNS, func SS (ps)             +14.1               +10.1
hold WNS, func FF (ps)              +8.0                +8.6
clock slew at T3 / T6 pins, SS      182.7 / 187.1       166.6 / 158.3
(ps)
tiles' register means, SS / FF      44.8 / 19.2         23.9 / 24.9
(ps)
skew over all registers, SS / FF    71.3 / 35.6         66.2 / 39.0
(ps)
latest insertion, SS / FF (ps)      526.5 / 323.3       512.8 / 313.5
IR at 1.2 times, worst tile (mV)    14.90 (T6, VSS)     14.46 (T6, VSS)
IR at 1.2 times, top's cells (mV)   17.59 (VSS)         17.82 (VDD)
sign-off IR at the virus power      1.37% VDD,          1.69% VDD,
                                    1.71% VSS           1.65% VSS
==================================  ==================  ==================

Run 024
-------

Run 024 (the outline within its goals, runs/024) moved the grid with the
outline and changed no rule. The slots are 79.920 µm high, so the M6 pairs,
five to a slot, stand every 15.984 µm in place of 16.416 µm, and the pair on
each tile's middle row lies within 0.012 µm of it. The straps take the same
five pairs a slot, and a slot's M6 tracks fall by 2.6% with its height. The
top's global route uses 25.2% of M6 (24.5% in run 023). The clock step after the global
route put six delay buffers, on T1, T2, T3 (two), T5 and T6.

==================================  ==================  ==================
Figure                              Run 023             Run 024
==================================  ==================  ==================
setup WNS, func SS (ps)             +10.1               +17.4
hold WNS, func FF (ps)              +8.6                +7.2
clock slew at T3 / T6 pins, SS      166.6 / 158.3       136.6 / 152.4
(ps)
tiles' register means, SS / FF      23.9 / 24.9         13.9 / 14.8
(ps)
skew over all registers, SS / FF    66.2 / 39.0         43.3 / 31.0
(ps)
latest insertion, SS / FF (ps)      512.8 / 313.5       510.1 / 317.6
IR at 1.2 times, worst tile (mV)    14.46 (T6, VSS)     16.10 (T0, VSS)
IR at 1.2 times, top's cells (mV)   17.82 (VDD)         15.18 (VSS)
sign-off IR at the virus power      1.69% VDD,          1.36% VDD,
                                    1.65% VSS           1.44% VSS
==================================  ==================  ==================

Release 1.1
-----------

Release 1.1 (runs 027 to 030) changed the clock structure in three ways
and the grid in none.

* Useful skew of the 900 MHz grade (commit a4aaee2). After the tree, the
  clock pins of the issue words (``u_global_select.gen_port*.word*``, 600
  registers) and of the global select's slow candidates (64 registers) get
  one BUFx4 for each leaf net ahead of them, 75 buffers in all, so that
  they capture about 20 ps later. Their onward paths have 88 to 300 ps to
  spare, and the flush port paths into the slow candidates and the fast loop
  into the issue words gain that much (runs 027 and 029). Grades of 1.2 ns
  and more get none.
* The tile clock window (commit 307daca). The route puts a delay buffer
  ahead of the leaf clock buffer of each tile whose registers' mean arrival
  at SS comes more than 20 ps before the latest tile's, in place of 30 ps:
  with the issue words as the latest arrival, T6 stood 29.4 ps early and the
  skew over both levels read 104.1 ps at 900 MHz. The route put six delay
  buffers at 800 MHz and four at 900 MHz.
* The final SPEF is OpenROAD's extraction, as sign-off's (commit a4aaee2),
  so the figures below rest on a different extraction from those of release
  1.0, whose clock pins to T3 and T6 the tool's own extraction modelled
  along their length (run 020).

==================================  ==================  ==================  ==================
Figure                              Release 1.0         1.1, 800 MHz        1.1, 900 MHz
                                    (run 024)           (run 030)           (run 030)
==================================  ==================  ==================  ==================
setup WNS, func SS, flow (ps)       +17.4               +20.4               +10.3
hold WNS, func FF, flow (ps)        +7.2                +7.4                +6.9
clock slew at T3 / T6 pins, SS      136.6 / 152.4       169.3 / 160.1       187.0 / 180.6
(ps)
tiles' register means, SS / FF      13.9 / 14.8         31.2 / 38.5         11.8 / 29.5
(ps)
skew over all registers, SS / FF    43.3 / 31.0         51.9 / 52.8         83.2 / 47.2
(ps)
latest insertion, SS / FF (ps)      510.1 / 317.6       498.9 / 322.6       559.3 / 331.6
IR at 1.2 times, worst tile (mV)    16.10 (T0, VSS)     15.85 (T0, VSS)     16.83 (T0, VSS)
IR at 1.2 times, top's cells (mV)   15.18 (VSS)         15.08 (VSS)         17.67 (VSS)
sign-off IR at the virus power      1.36% VDD,          1.35% VDD,          1.63% VDD,
                                    1.44% VSS           1.47% VSS           1.76% VSS
==================================  ==================  ==================  ==================

The flow's figures are its final stage timing and clock figures; the
register means, skew and insertion are ``make check-clock`` on the final
netlists and SPEF of both levels. The latest register at 900 MHz is an
issue word behind its skew buffer; at 800 MHz a register of T3.

Release 1.2
-----------

The ECO of release 1.2 (runs 031 and 033) leaves the power grid as release
1.1 has it and adds 17 registers of ``config_regs`` (the tile enables, their
waiting value and flag) to the clock tree, with no new clock cell. Each new
register takes the leaf net of the nearest start register whose leaf traces
back through buffers to the clock root's multiplexer and not to a clock
gate, so that it is clocked in every cycle, and the scan enable of the same
register. No clock buffer was moved, added or resized (the frozen clock
tree check lists only the 17 new sinks). The leaf nets that take new
registers are routed again; since run 033 every other net keeps its wires
but for the nets under the clock trunks' non-default rule, which stay with
the router so that new wires keep their double spacing: it moved the wires
of 4 of the 160 at 800 MHz and 13 of the 245 at 900 MHz.

=====  =========================================================
Grade  Leaf nets that took the new registers
=====  =========================================================
800    ``clknet_leaf_60`` 9, ``_59`` 3, ``_57`` 2, ``_58`` 2,
       ``_36`` 1 (each ``clknet_leaf_N__010539_``)
900    ``clknet_leaf_50`` 6, ``_45`` 4, ``_47`` 4, ``_24`` 1,
       ``_72`` 1, ``_76`` 1
=====  =========================================================

==================================  ==================  ==================  ==================  ==================
Figure                              1.1, 800 MHz        1.2, 800 MHz        1.1, 900 MHz        1.2, 900 MHz
                                    (run 030)           (run 033)           (run 030)           (run 033)
==================================  ==================  ==================  ==================  ==================
setup WNS, func SS, flow (ps)       +20.4               +21.9               +10.3               +10.5
hold WNS, func FF, flow (ps)        +7.4                +7.4                +6.9                +6.9
skew over all registers, SS / FF    51.9 / 52.8         51.9 / 52.8         83.2 / 47.2         83.8 / 47.3
(ps)
latest insertion, SS / FF (ps)      498.9 / 322.6       498.9 / 322.7       559.3 / 331.6       559.9 / 331.6
top's registers at SS (ps)          473.7 to 495.6      474.0 to 495.7      509.7 to 559.3      511.6 to 559.9
==================================  ==================  ==================  ==================  ==================

The skew and insertion are ``make check-clock`` on the ECO's final netlist
and SPEF with release 1.1's tile (``make GRADE=... checks-eco`` in the
working folder at commit c502abd), the timing the flow's final stage timing
of the same layouts. Run 031's first ECO layouts read 51.9 / 52.7 ps and
498.9 ps at 800 MHz and 83.3 / 47.1 ps and 559.4 ps at 900 MHz; a layout of
the held route before the trunks were left to the router read 501.5 ps of
insertion at 800 MHz, its new wires inside the trunks' double spacing at
201 places (run 033).

Changes of the coming runs
--------------------------

This section is kept for the grid and clock changes after run 024. Enter
each change as above, with its commit, the report that asked for it, the
tracks it takes from the broadcast buses or gives back, and a table of the
figures before and after it from the runs that measured them.
