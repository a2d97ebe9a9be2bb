Top, supply mesh and wider channels
===================================

Run 014 left the top's detailed route with 25 violations that further
starts of the router did not clear, and the project's IR check read about
5% at 1.2 times the virus power in every placement, with the tile's measured
power of the burst. Four changes were tried together on the floorplan of
run 014 (``make route-top``), and then the channels were widened in a second
build beside it.

Changes
-------

* Pins off the top's M5 stripes. Five dispatch pins on the bottom edge lay
  on VSS stripes of the outer strip, which no router start can mend. The pin
  placer now excludes each stripe pair on the bottom and top edges.
* M8 and M9 as a mesh of 2 µm straps, a VDD and a VSS strap in every 6 µm,
  in place of one 1.6 µm pair under each bump column and row. 2 µm is the
  widest strap that the rules allow on these layers.
* M6 pairs at an offset of 10 µm in place of 2 µm, which puts a pair 4 to
  6 µm inside each tile's edges. The tile's stripes are fed only at these
  landings, and the nearest one had lain 14 to 17 µm from the cells at the
  tile's pin edge.
* Channels of 9.9 µm in place of 8 µm (``channel`` in the top's settings),
  just under the 10 µm limit after the slots snap to the tracks and rows.

A stage that routes the last violations again (``route_fix``) was added
after the route. Taking the wires of the 32 nets in run 014's violations out
and routing them anew raised 25 violations to 777, and further starts with
other random draws left 25, so the stage keeps the wires and only tries
other draws.

Results
-------

=========================================  ===========  ===========
Figure                                     Channels     Channels
                                           8 µm         9.9 µm
=========================================  ===========  ===========
die (µm)                                   352.2 ×      357.7 ×
                                           241.4        247.1
setup on global routes before repair (ps)  −101.0       −37.0
tracks over 115% at global route           7,154        4,219
detailed route, violations left            331 when     0
                                           stopped
=========================================  ===========  ===========

The build with 8 µm channels was stopped during its detailed route once the
wider channels had routed clean.

Routed top with 9.9 µm channels
-------------------------------

The repair on routed wires took setup from −37.0 ps on global routes to
−1.15 ps in two rounds and then stopped, because its second round changed
nothing. The stage leaves 0 router violations, and the route repair stage
had nothing to do. Filling then left one marker, an end-of-line keep-out
between the VSS rail on M2 and the notch's obstruction at (112.05, 164.70)
µm. The figures below are from the stage timing of the final database
(extracted, ``build/akita_iq/timing_final_*``) and from the project's flat
checks (``make check-clock``, ``make check-flat-timing``) on the final
netlists and parasitics of both levels.

=================================  ==============  ==============
Figure                             SS              FF
=================================  ==============  ==============
func setup WNS (ps)                −1.2            +242.8
func hold WNS (ps)                 +25.4           +7.1
shift setup WNS (ps)               +5,306.5        +5,492.8
shift hold WNS (ps)                +25.4           +7.4
tile pin window (ps)               61.7            10.8
latest insertion, flat (ps)        487.8           291.8
skew over all registers, flat      67.9            31.2
flat setup, func (ps)              −0.6            +245.5
flat hold, func (ps)               +7.6            +1.2
=================================  ==============  ==============

The far tiles' clock pins see 201 and 211 ps of slew (T3, T6) against
about 25 ps at T0, T4 and T7, so their own trees take longer, and the tree
builder, which balances the registers, clocks those pins earliest. Their
registers then fall in the same window as the others (411 to 478 ps at SS),
and the skew over both levels stays within its limit, but the pins spread
61.7 ps against the 30 ps of the plan. 1,072 pins of the tile nets stay over
their slew or load limit after the repair, the worst the reset input of T3
by 195%, because no cell can stand on the 300 µm between the top's edge and
a far tile.

IR check at 1.2 times the virus power, with the tile's measured power of the
burst and the top's estimate scaled by the tile's measured to estimated
ratio, on the clock-tree layout with 8 µm channels (``make check-ir``):

=========  ========  ========  ============================
Rail       Run 014   Mesh      Split of the worst placement
=========  ========  ========  ============================
VDD        39.6 mV   15.0 mV   top 9.2, tile 5.9 mV
VSS        40.8 mV   15.5 mV   top 9.2, tile 6.4 mV
=========  ========  ========  ============================

Every placement passes the 21 mV limit, the worst at 2.2% in the top's own
cells. Fed only at its M6 landings the tile alone drops 5.9 to 6.4 mV,
against its 3.36 mV share of the budget at 1.2 times the power, so the
split between the levels still misses although the sum passes.

Trial: M6 pairs at a quarter slot
---------------------------------

With 82.35 µm slots the M6 pairs, every 20 µm from 10 µm, fall 4 to 6 µm
inside the tiles of rows 0 and 1, but the lowest pair over T7 falls just
below the ends of its stripes. The project's IR check on this run's routed
top reads 25.18 mV (3.60%) at T7, where the tile alone fed at its landings
drops 14.7 mV, and passes every other placement (doc/power.rst). A trial
build put the pairs at a pitch of a quarter slot (20.608 µm), found from the
tile's VDD pin shapes, 3.86 µm inside the stripes' ends in every row:

==========================================  ==========  ==================
Figure                                      This run    Quarter-slot pairs
==========================================  ==========  ==================
tracks over 115% at global route            4,219       3,720
setup on global routes before repair (ps)   −37.0       −78.3
setup after the repair on routed wires      −1.15       −19.45
IR check, worst placement at 1.2 times      25.18 (T7)  14.57 mV (T4)
==========================================  ==========  ==================

The trial is not taken, because its repair on routed wires stopped 19.5 ps
short. Its grid settings are the cure for T7 once that miss is closed.
