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

Results
-------

=====================================  ==================  ==================
Figure                                 Run 022             Run 023
=====================================  ==================  ==================
tile die (µm²)                         5,200.8             5,381.5
top die (µm²)                          88,020              89,048
channels, columns / rows (µm)          9.918 / 9.720       CHANNELS
tile func SS setup / FF hold (ps)      +4.2 / +2.7         +2.3 / +3.2
top func SS setup / FF hold (ps)       +14.1 / +8.0        +10.1 / +8.6
top pins over the slew limit, flow     182                 0
M6 global use (track segments)         571,852 (32.4%)     436,295 (24.5%)
tile M4 global use                     42.2%               53.3%
tiles' register means, SS (ps)         44.8                MEANS
IR at 1.2 times, worst tile (mV)       14.90               14.46
IR at 1.2 times, top's cells (mV)      17.59               17.82
placed instances                       203,178             202,328
=====================================  ==================  ==================

Sign-off
--------

SIGNOFF_TABLE

Still open
----------

OPEN_TEXT
