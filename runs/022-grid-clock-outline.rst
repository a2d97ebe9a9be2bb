Top grid over the tiles' middle rows, tile clocks evened, tile outline
=====================================================================

Run 019 left four items open beside the top's electrical misses: the top's
sign-off IR (2.83% on VDD at T7 and 2.88% on VSS at T6 against 2.1%), the
project's IR check at the top's own cells (26.0 mV at 1.2 times the virus
power against 21 mV), the tiles' register arrivals (means spread 63.8 ps at
SS against the plan's 60 ps) and the tile's outline goal (5,220 µm² against
5,209 µm²). This run takes each at its cause. Both levels were rebuilt from
their floorplans on the frozen RTL (``make finish-tile views-tile``, then
``make finish-top``, 8 threads, commit a08d73c).

Causes and fixes
----------------

**Sign-off IR at the tiles.** The sign-off solution of run 019 was run again
with one layer's resistance set near zero at a time, on the same layout and
power. With M5 taken as ideal the drop at T7 fell from 19.8 to 4.0 mV, and
the current file showed why: the solver puts a tile's whole current on its
M5 stripes along the tile's middle row, and with the M6 pairs four to a slot
that row lay midway between two landings, about 10 µm from each. The pairs
now stand five to a slot (16.416 µm), one of them centred on every tile's
middle row, so the current enters M6 where the solver puts it, and every
point of a stripe lies within 8.2 µm of a landing.

=================================  ==============
Layer set near zero (run 019)      T7 drop (mV)
=================================  ==============
none                               19.8
M5                                 4.0
M6                                 16.3
M7                                 18.3
M8 and M9                          18.2
vias V5 to V7                      18.2
=================================  ==============

**The top's own cells.** The same solutions put 18.0 mV at the clock's root
buffer beside T0. With M5 ideal it fell to 9.2 mV, with M1 and M2 ideal to
13.5 mV, and with the M5 resistance halved to 14.8 mV. The top's M5 stripes
stand at 2.7 µm, half their pitch, which halves both the stripes' current and
the rails' length between them. They take about 7 of each 56 M5 tracks in
column 0, where the tile nets run on M6 and M7.

**Tile clocks.** The tree estimates clock wires on M5, so it takes the long
wires to the far tiles for slower than they route, and clocked T3's
registers early. After the global route the flow now measures each tile's
mean register arrival at SS from the tile's view and puts a BUFx4 ahead of
the leaf clock buffer of each tile that comes more than 30 ps before the
latest one, in up to three rounds. It placed seven: the global-route
estimate went from a spread of 64.3 ps to 23.0 ps, and the extracted flat
figure from 63.8 ps to 44.8 ps.

.. code-block:: text

   route: clock round 1, tile register means 488.2 to 552.5 ps, spread 64.3 ps
   route: clock round 3, tile register means 521.1 to 544.1 ps, spread 23.0 ps
   route: 7 delay buffers ahead of tile leaf clock buffers

**Tile outline.** The floorplan took the width from the square's side, which
counted the rounding of the rows to an even count a second time. The width
now comes from the area at 52% over the rows' height: 71.874 × 72.360 µm
(5,200.8 µm²), starting utilization 52.0%. The top's slots are 81.792 µm
across, its channels 9.918 µm between columns, and its die 357.456 ×
246.240 µm (88,020 µm²).

A global-route trial on the clock-tree database of run 019 held every long
tile net to the longer of 250 µm and its span plus 20 µm, so that the nets of
the nearer tiles would give their tracks to the far ones. The global route
came out the same, track for track (568,713 of 1,785,171 M6 track segments,
278 tile pins over 320 ps in both), so the change was not taken.

Results
-------

Flow figures are from the final databases with extracted wires
(``build/*/timing_final_*``), the clock and flat figures from ``make -k
checks``, and the IR figures at 1.2 times from ``make check-ir`` on the
activity of ``make virus-activity``.

=====================================  ==================  ==================
Figure                                 Run 019             Run 022
=====================================  ==================  ==================
tile die (µm²)                         5,220               5,200.8
top die (µm²)                          88,233              88,020
tile func SS setup / FF hold (ps)      +3.4 / +2.3         +4.2 / +2.7
top func SS setup / FF hold (ps)       +9.0 / +8.5         +14.1 / +8.0
flat func SS setup / FF hold (ps)      +9.0 / +5.6         +14.1 / +6.1
tiles' register means, SS / FF (ps)    63.8 / 36.6         44.8 / 19.2
skew over all registers, SS / FF (ps)  82.5 / 48.8         71.3 / 35.6
latest insertion, SS (ps)              517.5               526.5
IR at 1.2 times, tiles (mV)            14.5 to 16.7        11.7 to 14.9
IR at 1.2 times, top's cells (mV)      26.02               17.59
M6 global use (track segments)         568,713             571,852
=====================================  ==================  ==================

Sign-off
--------

Whole runs of both levels on these layouts (``signoff run
signoff/slow_tile.toml -j 6 --record``, then the top's with ``-j 6``),
recorded in runs/signoff.csv.

==========================  ===========================  ===========================
Figure                      slow_tile                    akita_iq
==========================  ===========================  ===========================
verdict                     PASS, 27 checks              OPEN, 28 checks
setup / hold slack (ps)     +22.8 / +5.7                 +26.6 / +7.6
pins over the slew limit    0                            170 at SS, worst 0.586 ns
power in the burst          5.74 mW                      68.43 mW, tiles included
static IR                   0.29% VDD, 0.27% VSS         1.37% VDD, 1.71% VSS
                            (limit 0.4%)                 (limit 2.1%)
DRC, LVS                    pass, pass                   pass in 180 of 900 windows, pass
mutants                     30 of 30, 20 of 20           29 of 30, 20 of 20
==========================  ===========================  ===========================

The tile's first run on this layout failed only because its outline goal,
listed as open since run 019, now passed, and the sign-off command asks for
the pending row to go. The row was removed and the tile run again. With the
tile's run passing, the top's ``levels`` check passes too, and the top's
only open check is electrical. The top's mutant survivor is the grant gate
that no input reaches (doc/verification.rst).

Still open
----------

The top's electrical misses remain: 170 pins at SS, the per-tile nets of T3
and T6 and the far tiles' scan inputs, which the router detours past the
reach of one driver. The change in this run shortened them a little (188 pins
and 0.780 ns in run 019). The structure that takes them, every tile carrying
the next tile's per-tile nets, is run 023.
