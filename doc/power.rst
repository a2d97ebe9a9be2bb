Akita-IQ power and static IR drop
=================================

Supply reaches Akita-IQ only from the package's bump array at a 50 µm pitch.
The top's grid carries it down through a mesh of straps on M9 and M8, M7
straps, and M6 straps in pairs every 20 µm. Over each tile
the M6 straps land on the tile's M5 stripes, which are the tile's power pins,
and the tile's own M1 and M2 rails feed its cells. The limit is a static drop
of 3% of 0.7 V (21 mV) on each rail at 1.2 times the power-virus power, in each
of the eight tile placements and in the top.

Sign-off checks each level on its own, at the virus power: the tile fed along
its M5 pins, and the top from the bumps to the tile pins and its own cells.
The project's IR script checks what neither run sees. It solves each
placement from the bumps to the cells, with the tile's M5 stripes fed only
where the top's M6 straps land on them, at 1.2 times the power, and draws a
map of every placement.

Running the check
-----------------

The check takes each level's power from the virus activity, so you make
that first and then run the check from the repository's root::

    make virus-activity
    make check-ir

The script is ``flow/checks/ir_drop.py``. It reads the top's latest layout
(``final.def``, else ``route.def``, then ``cts.def``, then ``place.def``), the
routed tile (``build/slow_tile/final.def``), the bump feed points that the top's
grid script writes (``build/akita_iq/bump_sources.toml``) and a power table per
level. It prints a table per placement, writes ``build/checks/ir/summary.txt``
and draws the maps below. It exits with 1 and prints a ``MISS`` line for each
rail of each placement over the limit. A missing input, a cell that lies on no
rail, a feed point off the grid or a solve that does not converge also fail
the check, and so does an activity that is missing, that was made from other
netlists than the final ones, or that gives fewer than 95% of the pins their
activity.

=====================================  =========================================
Map                                    Contents
=====================================  =========================================
``build/checks/ir/placement_T0.png``   drop of T0 as placed, VDD and VSS side
to ``placement_T7.png``                by side, all eight on one colour scale
``build/checks/ir/tile.png``           the tile alone, fed at the M6 landings of
                                       its worst placement, in the tile's axes
``build/checks/ir/die.png``            the whole block
=====================================  =========================================

``make check-faults`` runs the check twice more on bad inputs and expects
``MISS`` lines from each. The first reads an empty activity folder. The
second keeps only the bumps of the leftmost bump column, which
``tests/keep_bump_column.py`` cuts from the floorplan's feed points at each
run.

For an early look before the final netlists exist, ``make check-ir
IR_POWER=estimate`` gives every net that is not a clock a toggle rate of
0.5 a cycle and a duty of 0.5 (``IR_ACTIVITY``) and reads the power from the
layouts. Every figure of such a run is printed as an ``ESTIMATE``, and no
such figure stands in this document as a result.

Method
------

The script builds a resistive network for each rail and solves it with
conjugate gradients in NumPy. It was chosen over OpenROAD's power grid
analysis because one network can then hold the top's grid and all eight tile
grids at once, each tile in its own position and orientation, and every drop
is found with all the currents flowing together. Nothing is added between
levels, so the result is neither the sum of two maxima nor a sum point by
point.

* Wires are the special wires of both layouts. Each tile's wires are moved to
  its placement, and mirrored for the lower row (``FS``). Nodes sit at every
  via and feed point, and at least every 1.08 µm along the cell rails.
* The M1 and M2 rails are taken in parallel, since via arrays join them along
  their whole length. Via stacks from M2 to M5 are kept cut by cut.
* The top's M5 to M6 vias over a tile join the top's M6 node to the tile's M5
  node at that point. A tile's M5 is fed there and nowhere else.
* Each bump holds its rail at the supply at the feed points under its pad
  footprint, on its own M9 strap, as the top's grid script lists them.
* Each cell draws its power divided by 0.7 V, times 1.2, from the node of its
  own rail nearest to its centre, and returns the same current on the other
  rail.

Resistance per square is the kit's wire resistance per µm (the platform's
``setRC.tcl``) times the layer's minimum width from the technology LEF. M8 and
M9 have no value there, so they take 0.01 kΩ/µm at minimum width, as the
sign-off command does. Via cuts take the same file's values.

=====  ============  =====  ===========
Layer  Ω per square  Cut    Ω per cut
=====  ============  =====  ===========
M1     1.268         V1     17.2
M2     0.832         V2     17.2
M3     0.654         V3     17.2
M4     0.487         V4     11.8
M5     0.463         V5     11.8
M6     0.380         V6     8.2
M7     0.401         V7     8.2
M8     0.400         V8     6.3
M9     0.400
=====  ============  =====  ===========

Split between the levels
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the flat result the script reports the split that the budgets use. The
top's share of a placement is the largest drop at its M6 landings in the flat
solve. The tile's share is the tile solved alone with its M5 held at the
supply only at that placement's landings, which differ between placements
because the M6 pairs sit on a die grid and the lower row is mirrored. The
script also solves the tile fed along its whole stripes, as sign-off does.

Power
-----

The power of each cell comes from the switching activity simulated in the
virus burst, as the activity-based estimation of *EDA 功耗分析入门教程*
(section "Activity 与翻转率") describes. A net's toggle rate and its share
of time at 1, taken from a simulation of the real workload over the window
of interest, replace a default rate. The window is the burst, the peak
window of the workload.

Activity of the burst
~~~~~~~~~~~~~~~~~~~~~

``make virus-activity`` (``flow/checks/virus_activity.py``) runs the
workload run of the testbench (``+test=workload +seed=12``) in the simulator
on the final netlist of the top with the tile's final netlist in all eight
copies, with the kit's cell models and no timing. It runs twice. The first
run finds the burst from the bench's ``FIGURE virus_start_ns`` and ``FIGURE
virus_end_ns``, and the second, with the same seed, dumps every signal of the
block from the start to the end of that window and has to find the same
window. ``flow/checks/saif_window.py`` then counts, for every bit, its time
at 0, at 1 and unknown and its toggles inside the window, and writes two
SAIF files under ``build/activity/``.

=============================  ================================================
File                           Contents
=============================  ================================================
``akita_iq.saif``              every cell pin and port of the block, the
                               tiles' cells included, under
                               ``akita_iq_tb/dut``
``slow_tile.saif``             one tile copy's cell pins and ports, under
                               its instance path
``akita_iq.scope``,            the instance path that each SAIF's design
``slow_tile.scope``            stands under
``virus_activity.txt``         the window, occupancy, Hamming distances,
                               toggles of each tile copy, and the sha256 of
                               both netlists
=============================  ================================================

The tile is measured where it stands, inside the block, so its activity is
that of one tile copy of the same run. The script takes the copy with the
most toggles in the window, and ``ACTIVITY_TILE_COPY`` can name another.
The top's file holds the tiles' cells too, because power takes a net's
activity from its driver, and the top's receivers of the tile outputs are
driven from inside the tiles.

The run on the final netlists of runs 015 and 016 (``make virus-activity``
at commit 913af76) gave these figures:

==============================  ===============================================
Figure                          Value
==============================  ===============================================
window                          4,444 to 4,470 ns, 26 ns, 20.8 cycles of 1.25 ns
occupancy                       76% of the 208 entries, mean over the burst
Hamming distance, buses 0 to 7  7.53 bits between successive tags, 7.47 on
                                bus 3
tile copy taken                 T2, 564,377 toggles in the window (T6, the
                                quietest, 551,473)
block                           940,349 pins and ports, 0.175 toggles per pin
                                and cycle
tile copy                       82,801 pins and ports, 0.181 toggles per pin
                                and cycle
==============================  ===============================================

Power of each instance
~~~~~~~~~~~~~~~~~~~~~~

``flow/checks/ir_power.tcl`` reads each level's final netlist and extracted
SPEF at the typical corner (TT, 0.7 V, 25 °C), the corner at which sign-off
judges power, with the functional SDC's drivers and loads and the clocks
propagated, annotates the SAIF, and writes the power of every instance. The
top is read with the tile's netlist and SPEF in every copy, and its table
keeps only the top's own cells. The step fails when fewer than 95% of the
pins of the written cells take their activity from the SAIF or from their
clock.

==============================  =========  =========  =======  =======  =========
Level, in the virus burst       Internal   Switching  Leakage  Total    Pins from
                                (mW)       (mW)       (mW)     (mW)     the SAIF
==============================  =========  =========  =======  =======  =========
``slow_tile``, copy T2          2.407      2.674      0.016    5.097    100%
``akita_iq``, own cells         9.613      13.303     0.074    22.990   100%
block, each copy its own        28.9       33.3       0.2      62.38
==============================  =========  =========  =======  =======  =========

The sign-off runs measured 5.03 mW for the tile (run 015) and 22.58 mW for
the top's own cells (run 017) over the same window.

Scaling to 1.2 times
~~~~~~~~~~~~~~~~~~~~

The check scales every instance's power by 1.2 and draws power divided by
0.7 V from each rail. Each tile placement takes the table of the copy
above, so the check's block power is eight times the tile's plus the
top's, 1.4 mW more than the block with each copy at its own activity.

======================  ====================  =====================  ==============
Level                   Virus power (mW)      At 1.2 times (mW)      Per rail (mA)
======================  ====================  =====================  ==============
``slow_tile``, each     5.097                 6.116                  8.74
``akita_iq`` own cells  22.990                27.588                 39.41
block                   63.77                 76.53                  109.3
======================  ====================  =====================  ==============

The uniform rate of ``IR_POWER=estimate`` puts the tile at 17.63 mW and the
top's own cells at 56.65 mW, 3.5 and 2.5 times the simulated power, on the
same layouts.

Results
-------

These figures come from ``make check-ir`` at commit 913af76, on the routed
top of run 016 (commit 4ae46bd: 9.9 µm channels, the
mesh on M8 and M9, M6 pairs every 20 µm from 10 µm), the routed tile of run
015 (commit a2314fc), and the activity above. Drops are in mV at 1.2 times
the power, and each location is the worst powered cell's centre in die
coordinates.

=========  ======  ========  =====  ==============  ========  =====  ==============
Placement  Orient  VDD (mV)  VDD %  Where (µm)      VSS (mV)  VSS %  Where (µm)
=========  ======  ========  =====  ==============  ========  =====  ==============
T0         FS      13.77     1.97   (48.5, 43.3)    14.64     2.09   (56.3, 40.1)
T1         FS      13.50     1.93   (139.8, 76.3)   13.81     1.97   (138.2, 40.1)
T2         FS      13.46     1.92   (220.7, 76.3)   13.98     2.00   (220.1, 40.1)
T3         FS      13.78     1.97   (294.2, 43.3)   14.00     2.00   (301.9, 40.1)
T4         N       14.11     2.02   (138.9, 118.1)  15.06     2.15   (134.8, 120.0)
T5         N       13.64     1.95   (216.2, 119.5)  14.54     2.08   (220.6, 119.5)
T6         N       14.30     2.04   (298.1, 119.5)  14.64     2.09   (298.6, 120.0)
T7         N       26.31     3.76   (56.9, 171.0)   25.66     3.67   (57.7, 171.3)
top cells  N       47.10     6.73   (111.2, 160.8)  45.02     6.43   (111.2, 161.6)
=========  ======  ========  =====  ==============  ========  =====  ==============

T0 to T6 meet the 21 mV limit, and T7 and the top's cells miss it. Every
placement reads 0.2 to 0.5 mV more than with the sign-off runs' power per
instance, which the check read before it took the activity, and the top's
cells 1.2 mV more on VDD and 0.5 mV on VSS.
Before the mesh, with a pair of 1.6 µm straps under each bump column and
row, the tile's measured power and the top's estimate gave 34 to 41 mV in
every placement, 85% of it in the top's grid (run 016). The maps of each
placement and of the whole block are in doc/images/ir/, made by ``make
doc-pictures`` from the check's output of this run.

The top's cells miss at the drivers of the tile nets of the upper row,
which are fenced in a band 7.6 µm wide along the top's east edge and switch
every cycle under the virus. The worst stand at the band's upper end, next
to the notch corner, where no bump lies and the mesh stops. The top's whole
sign-off run reads the same place at the virus power itself (4.44% on VDD,
run 017).

T7 misses because of where its M6 landings fall. The M6 pairs stand every
20 µm from 10 µm, which puts them 4 to 6 µm inside the tiles of rows 0 and
1, but with 82.35 µm slots the lowest pair over T7 falls just below the ends
of its stripes, so the cells at T7's pin edge are fed from a landing about
20 µm away. Fed at its landings the tile alone drops 15.0 mV at T7 against
5.9 to 6.8 mV at the other placements. A pitch of a quarter slot (20.608
µm) puts the pairs at the same heights in every tile, 3.9 µm inside the
stripes' ends. Built and routed as a trial (run 016), with the top's power
estimated, it brought every placement under the limit (T7 14.06 and 14.31
mV), but it was not taken, because its routed setup came out at −19.5 ps
against −1.2 ps.

=========  =======  ========  ========  =======  ========  ========
Placement  VDD top  VDD tile  VDD flat  VSS top  VSS tile  VSS flat
=========  =======  ========  ========  =======  ========  ========
T0         9.48     5.90      13.77     10.09    6.48      14.64
T4         8.74     6.30      14.11     9.14     6.80      15.06
T7         13.66    15.01     26.31     13.26    14.64     25.66
=========  =======  ========  ========  =======  ========  ========

The split between the levels misses even where the sum passes. Fed at its
landings the tile drops 5.9 to 6.8 mV, against its 3.36 mV share at 1.2
times the power, while fed along its whole stripes, as sign-off feeds it,
it drops 3.0 mV on VDD and 2.7 mV on VSS.

What is not covered
-------------------

* Each tile copy gets the same power per instance, that of the busiest
  copy (T2), although each copy switches a little differently.
* Glitches are not counted, because the simulation runs the cells without
  delay.
* The top's own cells are judged with the placements. A cell that lies on no
  rail fails the check, so no cell is left out.
* Current density is not checked. The kit has no current limits.
