Feedthroughs of the next tile's nets
====================================

After run 022 the top's only misses were electrical: 170 pins over the slew
limit at SS, the per-tile nets of T3 and T6 that the router detoured past the
reach of one driver, because some 970 per-tile nets of each row crossed the
top's east edge on about 1,240 M6 tracks. Fenced drivers (runs 014 to 017)
and forwarding the shared inputs with span limits (runs 019 and 022) had
shortened them without clearing them. This run takes the structure that the
plan derives in Feedthroughs of the next tile's nets: every tile carries the
per-tile nets of the next tile of its row, T1 those of T2 and T2 those of T3,
T4 those of T5 and T5 those of T6. The change was reviewed (doc/design_review.rst,
N1 to N15), and the RTL is frozen again from commit 0138506.

Builds
------

Both levels were built from synthesis in the worktree of the change
(``make finish-tile views-tile``, then ``make finish-top``, 6 threads).

* a (commits 8f08621 to a505d5e, with the tile's pairs and buffers): the
  idle feedthroughs' inputs tied low. One tie cell held 1,260 pins, repair
  put 1,261 buffers behind it in the top's rows, and their wires of up to
  300 µm to the east edges of T3 and T6 were the worst nets of the global
  route: 483 pins over 320 ps, 455 of them tied pins, and the worst 890 ps.
  Two far tiles that now kept only four scan drivers got fences 0.43 µm
  wide, where detailed placement failed.
* b (commit 0138506): an idle tile feeds the carried outputs that enter its
  east edge from its own carried inputs leaving that edge, pin beside pin.
  The global route left 4 pins over the limit, all of them shared wakeup
  inputs of T0, and the final timing 2, on one wire from a single driver to
  both T0 and T7 (340 ps at T0).
* c (commit f598328): a driver for each tile of the short arm. This is the
  layout of the sign-off runs below.

The tile took several tries at its buffers, each through ``make
finish-tile``:

=====================================  ==================  ============
Feedthrough buffer                     func SS setup (ps)  FF hold (ps)
=====================================  ==================  ============
synthesis's BUFx2, repair free         −40.2               +21.5
RVT BUFx12f by the west pin, 70 fF     −47.8               +1.1
LVT BUFx6f by the output pin, 25 fF    −6.4                +4.6
LVT BUFx12f by the output pin, 25 fF   +2.3                +3.2
=====================================  ==================  ============

The last row also gives the forwarded copies an RVT BUFx4f: with the
carried pairs beside them a BUFx3 missed setup by 7 ps, and a BUFx6f met
hold at FF by 0.3 ps.

The idle feedthroughs were then fed in a loop of assigns instead of a
package function (commit 8b7b274), because the simulator counted the
branches of the package's elaboration-time functions in the tile's coverage
(13 of 19 branches) once one of its functions ran at run time. Both levels
synthesize to the same netlists as at commit f598328, so the layouts stand.

Three of the project's checks had to learn the new pins. The floorplan check
held every pin but the forwarded pairs to the south edge and failed the 630
carried pins; it now holds the carried pairs to the west and east edges on
M4, level across the tile. The utilization check took the start from the
floorplan's cells alone and read 49.7%, because the 630 new ports' buffers
weigh 1.3% of the core; it now counts a buffer at every signal port, as the
floorplan does, and reads 52.0%. The virus activity took the tie cells that
repair names after T0 and T7 for those tiles, which then counted no toggle;
it now takes the tile instances alone. The floorplan and utilization checks
still fail on their bad inputs.

Results
-------

=====================================  ==================  ==================
Figure                                 Run 022             Run 023
=====================================  ==================  ==================
tile die (µm²)                         5,200.8             5,381.5
top die (µm²)                          88,020              89,048
channels, columns / rows (µm)          9.918 / 9.720       9.906 / 8.640
tile func SS setup / FF hold (ps)      +4.2 / +2.7         +2.3 / +3.2
top func SS setup / FF hold (ps)       +14.1 / +8.0        +10.1 / +8.6
top pins over the slew limit, flow     182                 0
M6 global use (track segments)         571,852 (32.4%)     436,295 (24.5%)
tile M4 global use                     42.2%               53.3%
tiles' register means, SS (ps)         44.8                23.9
IR at 1.2 times, worst tile (mV)       14.90               14.46
IR at 1.2 times, top's cells (mV)      17.59               17.82
placed instances                       203,178             202,328
=====================================  ==================  ==================

Sign-off
--------

Whole runs of both levels on these layouts (``signoff run
signoff/slow_tile.toml -j 5 --record``, then the top's with ``-j 8``),
recorded in runs/signoff.csv. Before them, ``signoff run --only
electrical`` on the top found no pin over a limit, and the pending row of
the top's electrical misses went.

==========================  ===========================  ===========================
Figure                      slow_tile                    akita_iq
==========================  ===========================  ===========================
verdict                     OPEN, 26 checks pass         OPEN, 27 checks pass
open                        outline goal                 outline goal, levels
setup / hold slack (ps)     +20.9 / +6.5                 +15.8 / +8.5
pins over the slew limit    0                            0, worst 0.279 ns at SS
power in the burst          6.13 mW                      70.63 mW, tiles included
static IR                   0.23% VDD, 0.22% VSS         1.69% VDD, 1.65% VSS
DRC, LVS                    pass, pass                   pass (185 of 925 windows),
                                                         pass
coverage                    100%, 100%                   100%, 99.1%
mutants                     30 of 30, 20 of 20           29 of 30, 20 of 20
==========================  ===========================  ===========================

The tile's first run on this layout failed its coverage on the branches of
the package's elaboration-time functions, which the loop of commit 8b7b274
cleared; the second run is the one recorded. The top's ``levels`` check is
open because the tile's run is OPEN on its outline goal.

Still open
----------

Every limit of the specification is met at both levels. The two outline
goals are open: the tile, sized at the 52% start that the requirements fix,
grows with the feedthroughs' 315 buffers to 73.278 × 73.440 µm (5,381.5 µm²
against 5,209 µm²), and the block to 361.632 × 246.240 µm (89,048 µm² against
88,381 µm²). To meet them the tile would start at about 53.8%, or carry fewer
nets. Both stand in signoff/pending, and the tile's OPEN run keeps the top's
``levels`` check open.

``make handoff`` ran from a clean checkout of commit 87e87c8 in 11 minutes
at 4 threads and wrote the 27 views and their manifest. Its synthesized
netlists and final DEFs of both levels are byte for byte those of this
record.
