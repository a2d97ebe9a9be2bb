Shared tile inputs forwarded along the rows
===========================================

Run 017 left 1,101 pins over the slew limit on the top's nets to the far
tiles. The plan (Tile nets along the long arm) sorts them by class and
derives the fix of each: the shared inputs of a row pass from tile to tile,
the per-tile pins are packed at the near end of each tile's pin edge, and
the drivers and receivers of the far tiles stand nearest the middle
channel. The tile and the top were rebuilt on that RTL and floorplan in
three builds of the top (``make finish-tile views-tile``, ``make
finish-top``, 6 threads), each from its floorplan.

Builds
------

* a (commit 4ac3323 with the slots on the M4 grid): forwarded inputs, far
  tiles first in the fences, the scan enable repaired as a net, and the
  far tiles' clock nets at double width from a BUFx24. The first route of
  this build stopped with DRT-0073: the forwarded pins on M4 lay off the
  top's M4 tracks, because the slots stood on the row grid alone. The slots
  are now a multiple of 2.16 µm, which gives 9.72 µm channels between rows.
* b (commit e41499e): M6 pairs four to a slot, and every tile net longer
  than a slot held to its span plus 20 µm.
* c (commit 6f6b8ad): far tiles' clocks back at the
  default rule, long tile signal nets held to M6 and M7 as well. Its detailed
  route left 49 shorts on M6 at T4's west edge, which three more starts of
  the router did not clear, and extraction then stopped (RCX-0577).
* d: as b with the clocks of c, stopped in its detailed route when the
  dispatch credit landed.
* e: the dispatch credit in; column 0 widened to 113.568 µm from the larger
  synthesized top, stopped at its clock tree when review K3 asked to hold
  the frozen outline.
* f (commit f983fdd): column 0 held at 112.080 µm. This is the layout of the
  sign-off runs of this record.

Results
-------

Figures are the flow's own, on the final databases with extracted wires
(``build/akita_iq/timing_final_*``); the pins over the slew limit are those of
its electrical report at SS in func.

=====================================  =========  =========  =========  =========
Figure                                 Run 017    019 a      019 b      019 f
=====================================  =========  =========  =========  =========
func setup, SS (ps)                    −1.2       +54.5      +12.6      +9.0
func hold, FF (ps)                     +7.1       +8.0       +8.9       +8.5
router violations after route          0          0          0          0
pins over the slew limit               1,072      341        239        192
worst pin slew (ps)                    940        638        864        785
clock slew at T3 / T6 pins (ps)        201 / 211  190 / 233  184 / 375  196 / 278
tile pin window, SS (ps)               61.7       72.7       96.3       71.9
register arrivals, SS (ps)             411–479    411–504    427–539    423–517
=====================================  =========  =========  =========  =========

The forwarded inputs removed the wakeup, flush and reset nets from the far
tiles' misses (395 pins in run 017, none after). What is left are the
per-tile nets of T2, T3 and T6. Their routes run 350 to 470 µm against a span
of about 220 µm: they leave the fence on M7, go down over the row to a free
M6 track, and come back up to the pin edge. About 970 per-tile nets of each
row cross the top's east edge over some 1,240 M6 tracks, so the router finds
free tracks only away from the pin edge. Holding the nets to their span
(build b) took the misses from 341 to 239, with the far tiles of the upper
row now the worst.

Double width on the far tiles' clock wires lowered the slew at T3 only from
201 to 190 ps, because a 220 µm wire from one driver cannot be much faster,
and the tree, which estimates clock wires on M5, clocked those pins 50 to
60 ps early. The skew over both levels rose to 92 ps (a) and 111 ps (b),
over its limit, so build c goes back to the default rule.

Build f
-------

Build f keeps the far tiles' clocks at the default rule and holds the long
nets to their span. Of its 192 pins over the limit, 97 belong to T3 and 67
to T6, the rest to T2 (12) and a few near tiles' and the top's own pins. The
routed and extracted wires of 24 far nets average 15.5 Ω/µm and
0.196 fF/µm, from which the plan's derivation now reads a reach of about
280 µm for a BUFx12f, and the nets that miss are those routed past it.

The tile (commit 46c9e81, ``make finish-tile``) meets setup by 3.4 ps and
hold by 2.3 ps in the flow's own timing, the forwarded copies being the
closest paths, and 0 pins over its limits. Its die is 72.144 × 72.360 µm
(5,220 µm² against the 5,209 µm² of the outline goal). The top's die is
358.320 × 246.240 µm (88,233 µm²), within its goal.

Sign-off
--------

Whole runs of both levels on these layouts (``signoff run
signoff/slow_tile.toml -j 5 --record``, then the top's), recorded in
runs/signoff.csv:

==========================  ===========================  ===========================
Figure                      slow_tile                    akita_iq
==========================  ===========================  ===========================
verdict                     OPEN, 26 pass                OPEN, 26 pass
setup / hold slack (ps)     +32.4 / +5.5                 +9.7 / +8.2
pins over the slew limit    0                            188 at SS, worst 0.780 ns
power in the burst          5.84 mW                      68.86 mW, tiles included
static IR                   0.282% (limit 0.4%)          2.88% (limit 2.1%)
DRC, LVS                    pass, pass                   pass, pass
open                        outline goal (5,220 µm²)     electrical, IR, levels
==========================  ===========================  ===========================

The top's first run on this layout failed LVS: the top's GDS emptied the
tile's own via cells together with the kit's cells, so every tile in the
top had no vias. It had gone unseen while the top's configuration named the
tile without its GDS. The tile layout for the top's GDS now keeps the
tile's own cells (commit 62bb738), and LVS passes.

The top's IR now counts each tile copy with the power of the tile's own run.
Its worst drops lie at T7 (VDD) and T6 (VSS). The project's check at 1.2
times the power passes every tile placement (14.5 to 16.7 mV) and misses at
the top's own cells (26.0 mV) in the strip beside T0 (doc/power.rst).
