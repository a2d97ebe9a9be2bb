Akita-IQ power and static IR drop
=================================

Supply reaches Akita-IQ only from the package's bump array at a 50 µm pitch.
The top's grid carries it down through a mesh of straps on M9 and M8, M7
straps, and M6 straps in pairs five to a slot, 16.4 µm apart. Over each tile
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

The run on the final netlists of run 024 (``make virus-activity`` on the
layouts of that run) gave these figures:

==============================  ===============================================
Figure                          Value
==============================  ===============================================
window                          4,444 to 4,470 ns, 26 ns, 20.8 cycles of 1.25 ns
occupancy                       80% of the 208 entries, mean over the burst
Hamming distance, buses 0 to 7  7.53 bits between successive tags, 7.47 on
                                bus 3
tile copy taken                 T2, 605,973 toggles in the window (T7, the
                                quietest, 586,064)
block                           978,887 pins and ports, 0.179 toggles per pin
                                and cycle
tile copy                       86,996 pins and ports, 0.183 toggles per pin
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
``slow_tile``, copy T2          2.720      3.364      0.034    6.118    100%
``akita_iq``, own cells         10.384     12.303     0.097    22.784   100%
block, each copy its own        31.9       34.6       0.4      66.89
==============================  =========  =========  =======  =======  =========

These are the figures of run 024. T2 carries T3's per-tile nets through its
feedthroughs, which raised its power from 5.830 mW (run 022) to 6.233 mW
with BUFx12f feedthroughs (run 023). Run 019 read 5.921 mW for the tile and
22.723 mW for the top's own cells, and the layouts of runs 015 and 016 read
5.097 mW and 22.990 mW. The tile's forwarded copies, its BUFx12f-class
output drivers and the fuller burst (80% of the entries against 76%) raised
the tile's share after run 016.

Scaling to 1.2 times
~~~~~~~~~~~~~~~~~~~~

The check scales every instance's power by 1.2 and draws power divided by
0.7 V from each rail. Each tile placement takes the table of the copy
above, so the check's block power is eight times the tile's plus the
top's, 4.8 mW more than the block with each copy at its own activity.

======================  ====================  =====================  ==============
Level                   Virus power (mW)      At 1.2 times (mW)      Per rail (mA)
======================  ====================  =====================  ==============
``slow_tile``, each     6.118                 7.342                  10.49
``akita_iq`` own cells  22.784                27.341                 39.06
block                   71.73                 86.07                  123.0
======================  ====================  =====================  ==============

The uniform rate of ``IR_POWER=estimate`` put the tile at 17.63 mW and the
top's own cells at 56.65 mW on the layouts of runs 015 and 016, 3.5 and 2.5
times the simulated power there. It was not run on the layouts of run 019.

Results
-------

These figures come from ``make check-ir`` on the routed top and tile of run
024 (the feedthroughs, M6 pairs five to a slot on the tiles' middle rows,
the top's M5 stripes at 2.7 µm, the mesh on M8 and M9) and the activity
above. Drops are in mV at 1.2 times the power, and each location is
the worst powered cell's centre in die coordinates.

=========  ======  ========  =====  ==============  ========  =====  ==============
Placement  Orient  VDD (mV)  VDD %  Where (µm)      VSS (mV)  VSS %  Where (µm)
=========  ======  ========  =====  ==============  ========  =====  ==============
T0         FS      14.27     2.04   (40.3, 20.6)    16.10     2.30   (39.7, 20.1)
T1         FS      12.36     1.77   (121.9, 20.6)   13.76     1.97   (121.3, 20.1)
T2         FS      11.46     1.64   (203.5, 20.6)   12.55     1.79   (202.9, 20.1)
T3         FS      12.80     1.83   (285.1, 20.6)   12.32     1.76   (290.4, 19.8)
T4         N       13.49     1.93   (121.9, 139.2)  14.37     2.05   (121.3, 139.7)
T5         N       12.24     1.75   (203.5, 139.2)  12.41     1.77   (206.9, 144.3)
T6         N       13.48     1.93   (285.1, 139.2)  12.57     1.80   (310.6, 143.8)
T7         N       14.33     2.05   (40.3, 219.1)   14.43     2.06   (40.0, 219.4)
top cells  N       14.26     2.04   (25.6, 79.5)    15.18     2.17   (29.5, 49.3)
=========  ======  ========  =====  ==============  ========  =====  ==============

Every placement and the top's own cells meet the 21 mV limit. Run 023 read
11.5 to 14.5 mV at the tiles and 17.82 mV at the top's cells, run 022
11.7 to 14.9 mV at the tiles and 17.59 mV at the top's cells, run 019 14.5 to
16.7 mV and 26.02 mV, in the strip beside T0 by the clock's root buffer, and
the layouts of runs 015 and 016 26.31 mV at T7 and 47.10 mV at the top's
cells. The maps of each placement and of the whole block are in
doc/images/800/ir/ and doc/images/900/ir/, made by ``make GRADE=G
doc-pictures`` from the check's output of run 035 on each grade's layouts
(below). Each map gives the worst drop of
each rail and where it lies, as in the table above.

Two grid changes of run 022 closed the top's cells (doc/grid_and_clock_changes.rst).
The top's M5 stripes stand at 2.7 µm, half the tile's pitch: in the sign-off
solution of run 019 about 8.8 of the 18.0 mV at the clock's root buffer lay
in those stripes and 4.5 mV in the rails between them. The M6 pairs stand
five to a slot, one of them centred on each tile's middle row, so every
tile has five landings 16.0 µm apart (16.4 µm until run 023), and no point
of a stripe lies more than 8 µm from one.

=========  =======  ========  ========  =======  ========  ========
Placement  VDD top  VDD tile  VDD flat  VSS top  VSS tile  VSS flat
=========  =======  ========  ========  =======  ========  ========
T0         11.19    4.68      14.27     12.79    4.93      16.10
T4         9.78     4.70      13.49     10.89    4.87      14.37
T7         11.03    4.70      14.33     11.45    4.87      14.43
=========  =======  ========  ========  =======  ========  ========

The split between the levels still misses where the sum passes. Fed at its
landings the tile drops 4.7 to 4.9 mV, against its 3.36 mV share at 1.2
times the power, while fed along its whole stripes, as sign-off feeds it,
it drops 2.83 mV on VDD and 2.60 mV on VSS (run 024). With four landings (run 019) it
dropped 6.6 to 7.0 mV.

Sign-off IR at the top
----------------------

The top's sign-off run feeds the grid at the bump feed points and judges the
drop at the virus power against the top's share of 2.1%. Until run 019 the
top's configuration named the tile with its LEF and Liberty only, so the
sign-off command counted no power in the tiles, as its note on run 017 said
(the power of ``slow_tile`` is only what Liberty and ``power.macro_mw``
state), and the drop of 4.44% lay at the top's own cells. Since run 019 the
configuration names the tile's GDS too, which makes it a hardened block:
each tile copy then counts with the power of the tile's own sign-off run, its
current goes through the top's mesh, and the top's ``levels`` check holds
the tile's run to the same GDS and RTL. On the layout of run 019 the top's
sign-off run read 2.83% on VDD at T7 and 2.88% on VSS at T6 against 2.1%.

The sign-off solution puts each tile copy's whole current on the nodes of
its M5 stripes along the tile's middle row. Solved again with the M5
resistance near zero, the solution of run 019 read 4.0 mV at T7 against
19.8 mV, so four fifths of that drop lay in the tile's own stripes between
the middle row and the two M6 landings 10 µm on either side of it. Since run
022 an M6 pair stands centred on every tile's middle row, and the top's
sign-off run of run 022 read 1.37% on VDD and 1.71% on VSS, that of run
023 1.69% and 1.65%, and that of run 025 reads 1.36% on VDD and 1.44% on
VSS, all within the top's share. The
tile's own stripes still carry its current to the landings, which the
project's check above counts with the current spread over the tile's cells.
That check, which solves the bumps to every cell of both levels at 1.2 times
the power, remains the measure of the sum.

The grades of release 1.1
-------------------------

Release 1.1 signs off two grades, each on its own layouts, virus activity
and power. The workload's virus burst is simulated again at each grade's
period (``make GRADE=900 virus-activity`` runs the bench at 1.111 ns), and
the power of each instance comes from that activity on that grade's final
netlists and SPEF; nothing is scaled from the other grade. The sections
above describe release 1.0 (runs 024 and 025); the 800 MHz grade of release
1.1 is rebuilt on the RTL and flow of release 1.1, and its figures below
replace them. The maps of each grade are in doc/images/GRADE/ir/.

The virus activity of each grade (``make GRADE=G virus-activity``, on the
final netlists of run 030):

==============================  ========================  ========================
Figure                          800 MHz                   900 MHz
==============================  ========================  ========================
window                          4,444 to 4,470 ns, 20.8   3,953 to 3,976 ns, 20.7
                                cycles of 1.25 ns         cycles of 1.111 ns
occupancy                       80% of the 208 entries    80% of the 208 entries
Hamming distance, buses         7.53 bits                 7.53 bits
tile copy taken                 T2, 611,541 toggles       T2, 608,307 toggles
==============================  ========================  ========================

Power of each level in the burst at TT, from ``flow/checks/ir_power.tcl``
(``make GRADE=G check-ir``), every pin taking its activity from the SAIF or
its clock:

==================================  =========  =========  =======  =======
Level, in the virus burst           Internal   Switching  Leakage  Total
                                    (mW)       (mW)       (mW)     (mW)
==================================  =========  =========  =======  =======
800 MHz, ``slow_tile`` copy T2      2.814      3.277      0.041    6.133
800 MHz, ``akita_iq`` own cells     9.903      11.625     0.097    21.625
800 MHz, block, each copy its own   32.301     33.188     0.428    65.917
900 MHz, ``slow_tile`` copy T2      3.166      3.725      0.049    6.941
900 MHz, ``akita_iq`` own cells     11.566     13.225     0.124    24.915
900 MHz, block, each copy its own   36.825     37.806     0.518    75.148
==================================  =========  =========  =======  =======

The check takes eight times the busiest tile copy and the top's own cells:
70.69 mW at 800 MHz and 80.44 mW at 900 MHz, 84.83 and 96.53 mW at 1.2
times, 121.2 and 137.9 mA on each rail. The power rises by 13.8% with the
clock's 12.5%, a little more than in proportion, because the 900 MHz
netlists hold more cells and faster ones: the top's SLVT cells rise from
4,073 to 5,794 and its LVT cells from 17,840 to 19,666, the tile's SLVT
cells from 1,290 to 1,583 (``make GRADE=G check-vt``).


Static IR drop at 1.2 times the virus power, limit 21.0 mV (3% of 0.7 V) on
each rail, each placement solved from the bumps to the cells of both levels
(``make GRADE=G check-ir``, run 030's netlists):

=========  ==================  ==================  ==================  ==================
Placement  800 MHz VDD (mV)    800 MHz VSS (mV)    900 MHz VDD (mV)    900 MHz VSS (mV)
=========  ==================  ==================  ==================  ==================
T0         14.28 (2.04%)       15.85 (2.26%)       15.97 (2.28%)       16.83 (2.40%)
T1         12.40 (1.77%)       13.50 (1.93%)       13.59 (1.94%)       14.60 (2.09%)
T2         11.49 (1.64%)       12.30 (1.76%)       13.62 (1.95%)       14.45 (2.06%)
T3         12.82 (1.83%)       12.02 (1.72%)       14.49 (2.07%)       14.68 (2.10%)
T4         13.48 (1.93%)       14.03 (2.00%)       14.63 (2.09%)       15.32 (2.19%)
T5         12.26 (1.75%)       12.15 (1.74%)       14.34 (2.05%)       14.60 (2.09%)
T6         13.49 (1.93%)       12.30 (1.76%)       15.09 (2.16%)       15.03 (2.15%)
T7         14.16 (2.02%)       13.89 (1.98%)       15.57 (2.22%)       14.96 (2.14%)
top cells  13.91 (1.99%)       15.08 (2.15%)       16.41 (2.34%)       17.67 (2.52%)
=========  ==================  ==================  ==================  ==================

Every placement and the top's own cells pass at both grades; the worst is
the top's cells on VSS at 900 MHz, 17.67 mV (2.52%).


The split between the levels still misses at both grades where the sum
passes. Fed at its M6 landings, the tile alone drops 4.60 to 4.79 mV at
800 MHz and 5.64 to 5.91 mV at 900 MHz, against its 3.36 mV share (0.48%)
at 1.2 times the power; fed along its whole stripes, as its sign-off run
feeds it, it drops 3.05 mV on VDD and 2.60 mV on VSS at 800 MHz and 3.16 mV
and 2.91 mV at 900 MHz, within the share. The cause is the one described
above for release 1.0: four fifths of the tile's drop at its landings lies
in its own M5 stripes between the landings, which the sign-off split does
not give the tile. It is not closed in release 1.1 and stays listed here
and in doc/design_review.rst (C2).

The sign-off runs of run 030 read, at the virus power, 1.35% on VDD and
1.47% on VSS at the top for 70.8 mW (800 MHz) and 1.63% and 1.76% for
80.6 mW (900 MHz), against the top's share of 2.1%, and 0.26% and 0.28% in
the tile for 6.15 mW (800 MHz) and 0.27% and 0.29% for 6.97 mW (900 MHz),
against its 0.4%.


Release 1.3
-----------

Release 1.3 is built from its RTL at both grades (run 035), with the same
grid, bumps and tile as release 1.1, and the checks above ran again on its
final netlists and SPEF. The virus windows are those of release 1.1 (4,444
to 4,470 ns at 800 MHz, 3,953 to 3,976 ns at 900 MHz), with 80% occupancy
and T2 the busiest tile copy.

==================================  ==============  ==============
Figure, at TT in the burst          800 MHz         900 MHz
==================================  ==============  ==============
``slow_tile`` copy T2               6.133 mW        6.941 mW
``akita_iq`` own cells              21.586 mW       25.412 mW
eight busiest copies and the top    70.65 mW        80.94 mW
at 1.2 times, per rail              84.78 mW,       97.12 mW,
                                    121.1 mA        138.8 mA
worst placement, VDD / VSS          14.25 mV (T7) / 15.93 mV (T0) /
                                    15.40 mV (T0)   16.66 mV (T0)
top's own cells, VDD / VSS          13.71 / 13.11   15.39 / 14.97
                                    mV              mV
tile alone at its M6 landings       4.79 / 4.60 mV  5.91 / 5.69 mV
sign-off, top, VDD / VSS            1.37% / 1.30%   1.51% / 1.45%
                                    at 70.74 mW     at 81.11 mW
sign-off, tile, worst rail          0.28%, 1.95 mV  0.29%, 2.01 mV
                                    at 6.15 mW      at 6.97 mW
==================================  ==============  ==============

Every placement and the top's own cells pass at both grades, the worst
being T0 on VSS at 900 MHz, 16.66 mV (2.38%). The tile alone still drops
more than its 3.36 mV share when fed at its M6 landings, as in release 1.1
(C2). The maps in doc/images/GRADE/ir/ are those of run 035.


What is not covered
-------------------

* Each tile copy gets the same power per instance, that of the busiest
  copy (T2), although each copy switches a little differently.
* Glitches are not counted, because the simulation runs the cells without
  delay.
* The top's own cells are judged with the placements. A cell that lies on no
  rail fails the check, so no cell is left out.
* Current density is not checked. The kit has no current limits.
