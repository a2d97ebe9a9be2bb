Tile, whole sign-off after the top's changes
============================================

The tile was rebuilt with two changes that the top's routing and the last
sign-off run asked for, and judged again by a whole run with ``--record``
(``signoff run signoff/slow_tile.toml -j 4 --record``, 33 minutes).

* Outputs sized for a load of 60 fF, the wire back to the top from a far
  tile, in place of 5 fF (constraints by mode).
* M5 stripes centred on the core. The first run after the power window moved
  to the virus burst read 0.417% of drop on VSS against the tile's 0.4%, at
  an output buffer 4.4 µm beyond the last stripe, at (68.96, 2.7) µm. The
  outer stripes now stand 2.4 µm inside both edges.

==================================  ==============  ==============
Figure                              Run 012         This run
==================================  ==============  ==============
setup slack, func SS (ps)           +50.8           +48.5
hold slack (ps)                     +6.1            +5.9
cell area (µm²)                     2,873.2         2,843.7
power in the virus burst (mW)       2.71 (whole     5.03
                                    workload)
static IR drop                      0.145%          0.368% (2.58 mV)
DRC                                 pass            1 marker
==================================  ==============  ==============

The run passes 25 checks, among them slack, clocks, electrical, routing,
LVS, equivalence, RTL, gatesim, coverage, power and IR. DRC fails on one
marker of rule V0.M1.AUX.3 at (23.52, 55.75) µm, in the 36 of the 64 windows
that the deck drew. It is listed in signoff/pending and not yet diagnosed.
The occupancy goal stays open (76% against 80%). The drop rose against run 012
because that run took its power from the whole workload run, and the power
of the burst is 1.9 times as high.
