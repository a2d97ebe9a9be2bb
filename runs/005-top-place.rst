Top, first floorplan and placement
==================================

The synthesized top (36,416 cells, 6,100 flops, 5,204 µm²) was floorplanned
around eight tiles, given scan flops, placed, stitched into its four chains
and repaired (``make place-top``), then timed at SS in both modes with the
kit's wire values, ideal clocks, 5% derate and the uncertainty of the SDC.
Floorplan and placement take about 10 s and 4 minutes on four threads.

Column 0 is sized from the synthesized area, counting each flop as its scan
flop (5,649 µm²), at 45% of the top's rows. The tile views were written from
the tile's placed database, one corner a session and without the port driver,
because the hardened tile has no views yet. An earlier run on a provisional
80 × 80 µm outline and view, with an earlier netlist of 38,734 cells, is kept
for comparison. Its slack rests on a guessed tile view and is no measure of
the tile's interface.

The first placement kept only 46 of its 1,568 tile drivers, which setup
repair removed or replaced, because the driver names that the buffer
insertion returns carry an appended number and the ``set_dont_touch`` on the
given name matched nothing. The drivers and their nets are now found through
the tile pin and held, and all 1,568 stay.

======================================  ===============  ===================
Figure                                  Provisional      Placed-tile views
======================================  ===============  ===================
tile outline (µm)                       80.00 × 80.00    76.68 × 76.68
die (µm)                                369.9 × 264.1    360.0 × 254.3
column 0 (µm)                           105.8            105.8
top's rows (µm²)                        12,451           12,553
utilization at floorplan                45.0%            45.0%
utilization placed                      54.3%            56.1%
placed cells, with taps                 55,852           49,646
func WNS / TNS (ps)                     +15.9 / 0        +31.9 / 0
shift WNS / TNS (ps)                    +5,404.5 / 0     +5,350.0 / 0
hold before the tree (ps)               -10.9            -7.9
======================================  ===============  ===================

The worst functional ends are the issue payload words of the global select
(``u_global_select.gen_port[4].word[87]``, +33.9 ps). Paths to the tile
inputs keep about 180 ps, and paths from the tile outputs about 60 ps.

The placement estimate gives every wire the platform's mean resistance,
about 2.7 times that of M6 and M7. Under it 886 nets from tile outputs break
the 320 ps slew limit at their first load in the top (up to 678 ps, all from
the far tiles), and 232 tile inputs break the tile view's limit (up to
528 ps at T3). No capacitance or fanout limit is broken. These nets are meant
for M6 and M7, so the first global route decides them.

The floorplan check passes on the placed DEF (``make check-top-floorplan``)
and fails on ``tests/cases/top_floorplan_bad.def`` with eight misses
(``make check-top-floorplan-cases``). Not run yet: clock tree, routing,
extraction, IR drop and sign-off timing.
