Akita-IQ power and static IR drop
=================================

Supply reaches Akita-IQ only from the package's bump array at a 50 µm pitch.
The top's grid carries it down through M9 and M8 strap pairs under the bump
columns and rows, M7 straps, and M6 straps in pairs every 20 µm. Over each tile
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

Run the check from the repository's root::

    make check-ir

The script is ``flow/checks/ir_drop.py``. It reads the top's latest layout
(``final.def``, else ``route.def``, then ``cts.def``, then ``place.def``), the
routed tile (``build/slow_tile/final.def``), the bump feed points that the top's
grid script writes (``build/akita_iq/bump_sources.toml``) and a power table per
level. It prints a table per placement, writes ``build/checks/ir/summary.txt``
and draws the maps below. It exits with 1 and prints a ``MISS`` line for each
rail of each placement over the limit. A missing input, a cell that lies on no
rail, a feed point off the grid or a solve that does not converge also fail
the check.

=====================================  =========================================
Map                                    Contents
=====================================  =========================================
``build/checks/ir/placement_T0.png``   drop of T0 as placed, VDD and VSS side
to ``placement_T7.png``                by side, all eight on one colour scale
``build/checks/ir/tile.png``           the tile alone, fed at the M6 landings of
                                       its worst placement, in the tile's axes
``build/checks/ir/die.png``            the whole block
=====================================  =========================================

``make check-faults`` runs the check once more with the feed points of
``tests/cases/ir_bumps_column0.toml``, which keeps only the bumps of the
leftmost bump column, and expects ``MISS`` lines.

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

The requirements ask for the switching activity simulated in the virus burst,
as part 05 (Activity 与翻转率) of *EDA 功耗分析入门教程* describes, over the
burst as the peak window of part 06 (功耗分析方法学). The sign-off command
writes that power per instance (``power/instances.tsv``) in a whole run of
each level, and the check reads it from ``build/signoff/NAME/`` where it
exists and names the instances of the layout that it reads. Otherwise it
takes an estimate from ``flow/checks/ir_power.tcl``: OpenROAD's power at the
typical corner with a toggle rate of 0.5 per cycle and a duty of 0.5 on every
net that is not a clock (``IR_ACTIVITY``), for the top scaled by the tile's
measured to estimated ratio. Such figures are marked as estimates.

======================  ==============================  ======================
Level                   Power in the virus burst        At 1.2 times, per rail
======================  ==============================  ======================
``slow_tile``, each     5.03 mW, measured (run 015)     8.6 mA
``akita_iq`` own cells  22.58 mW, measured (run 017)    38.7 mA
block                   62.83 mW                        107.7 mA
======================  ==============================  ======================

The uniform rate of 0.5 had put the tile at 17.67 mW, 3.5 times its measured
power, and the top's own cells, scaled by that ratio, at 16.15 mW.

Results
-------

These figures come from ``make check-ir`` on the routed top of run 016
(9.9 µm channels, the mesh on M8 and M9, M6 pairs every 20 µm from 10 µm),
the routed tile of run 015, and the measured power of both levels. Drops
are in mV at 1.2 times the power, and each location is the worst powered
cell's centre in die coordinates.

=========  ======  ========  =====  ==============  ========  =====  ==============
Placement  Orient  VDD (mV)  VDD %  Where (µm)      VSS (mV)  VSS %  Where (µm)
=========  ======  ========  =====  ==============  ========  =====  ==============
T0         FS      13.49     1.93   (48.5, 43.3)    14.38     2.05   (56.3, 40.1)
T1         FS      13.21     1.89   (139.8, 76.3)   13.56     1.94   (138.2, 40.1)
T2         FS      13.17     1.88   (220.7, 76.3)   13.72     1.96   (220.1, 40.1)
T3         FS      13.50     1.93   (294.2, 43.3)   13.74     1.96   (301.9, 40.1)
T4         N       13.89     1.98   (134.3, 119.5)  14.88     2.13   (134.8, 120.0)
T5         N       13.44     1.92   (216.2, 119.5)  14.33     2.05   (216.7, 120.0)
T6         N       14.09     2.01   (298.1, 119.5)  14.48     2.07   (298.6, 120.0)
T7         N       25.85     3.69   (56.9, 171.0)   25.21     3.60   (57.7, 171.3)
top cells  N       45.88     6.55   (111.2, 160.8)  44.49     6.36   (111.2, 161.6)
=========  ======  ========  =====  ==============  ========  =====  ==============

The maps of this result, one for each placement and one of the whole
block, are committed in doc/images/ir/ (``make doc-pictures`` copies them
from the check's output). T0 to T6 meet the 21 mV limit. Before the mesh, with a pair of 1.6 µm straps
under each bump column and row, the tile's measured power and the top's
estimate gave 34 to 41 mV in every placement, 85% of it in the top's grid
(run 016).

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
20 µm away. Fed at its landings the tile alone drops 14.7 mV at T7 against
5.8 to 6.7 mV at the other placements. A pitch of a quarter slot (20.608
µm) puts the pairs at the same heights in every tile, 3.9 µm inside the
stripes' ends. Built and routed as a trial (run 016), with the top's power
estimated, it brought every placement under the limit (T7 14.06 and 14.31
mV), but it was not taken, because its routed setup came out at −19.5 ps
against −1.2 ps.

=========  =======  ========  ========  =======  ========  ========
Placement  VDD top  VDD tile  VDD flat  VSS top  VSS tile  VSS flat
=========  =======  ========  ========  =======  ========  ========
T0         9.26     5.75      13.49     9.86     6.35      14.38
T4         8.58     6.18      13.89     8.98     6.72      14.88
T7         13.37    14.73     25.85     12.97    14.38     25.21
=========  =======  ========  ========  =======  ========  ========

The split between the levels misses even where the sum passes. Fed at its
landings the tile drops 5.8 to 6.7 mV, against its 3.36 mV share at 1.2
times the power, while fed along its whole stripes, as sign-off feeds it,
it drops 2.9 mV.

What is not covered
-------------------

* Each tile copy gets the same power per instance, from one tile's run.
* The top's own cells are judged with the placements. A cell that lies on no
  rail fails the check, so no cell is left out.
* Current density is not checked. The kit has no current limits.
