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
writes that power per instance (``power/instances.tsv``) in a full run of the
tile. The check uses it when ``build/signoff/slow_tile/power/instances.tsv``
exists.

Until then both levels use an estimate from ``flow/checks/ir_power.tcl``.
OpenROAD computes each instance's power at the typical corner with the func
SDC's clock and a toggle rate of 0.5 per clock cycle and a duty of 0.5 on
every net that is not a clock (``IR_ACTIVITY``). The tile is read with its
extracted parasitics, and the top with wires estimated from its placement. A
uniform rate of 0.5 is a vectorless guess. It lies above the likely rate of
the stored payload and below that of the tag buses under the virus, so the
figures below are estimates. The top has no measured power yet in any case.
Once the tile's measured table exists, the top's estimate is scaled by the
ratio of the tile's measured to estimated power.

======================  ================  ======================
Level                   Power (estimate)  At 1.2 times, per rail
======================  ================  ======================
``slow_tile``, each     16.58 mW          28.4 mA
``akita_iq`` own cells  55.98 mW          96.0 mA
block                   188.6 mW          323 mA
======================  ================  ======================

Results
-------

These figures come from ``make check-ir`` on the top's clock-tree layout
(``build/akita_iq/cts.def``, whose grid is final), the routed tile and the
estimated power above. They are estimates. Drops are in mV at 1.2 times the
power, and each location is the worst powered cell's centre in die
coordinates.

=========  ======  ==========  =====  ============  ==========  =====  ============
Placement  Orient  VDD (mV)    VDD %  Where (µm)    VSS (mV)    VSS %  Where (µm)
=========  ======  ==========  =====  ============  ==========  =====  ============
T0         FS      98.8        14.11  (90.0, 74.7)  104.4       14.91  (79.7, 74.1)
T1         FS      94.0        13.43  (160.5, 74.4) 95.7        13.67  (164.4, 74.4)
T2         FS      94.1        13.45  (240.4, 74.4) 97.1        13.86  (249.8, 74.7)
T3         FS      106.2       15.17  (343.1, 74.4) 108.0       15.43  (346.7, 74.1)
T4         N       112.5       16.07  (164.4, 86.5) 112.9       16.13  (159.6, 86.8)
T5         N       108.7       15.53  (251.3, 86.3) 115.7       16.53  (249.8, 86.3)
T6         N       113.0       16.15  (341.0, 86.3) 131.5       18.79  (346.7, 86.8)
T7         N       113.4       16.20  (91.5, 166.7) 111.2       15.89  (96.3, 167.3)
top cells  N       115.1       16.45  (51.9, 160.0) 126.6       18.08  (113.8, 160.5)
=========  ======  ==========  =====  ============  ==========  =====  ============

Every placement misses the 21 mV limit on both rails, by five to six times at
this estimated power. Drop is linear in current, so with this grid the limit
is met only if the block's virus power is at most about 188.6 × 21 / 131.5 =
30 mW.

=========  =======  ========  ========  =======  ========  ========
Placement  VDD top  VDD tile  VDD flat  VSS top  VSS tile  VSS flat
=========  =======  ========  ========  =======  ========  ========
T0         86.0     16.7      98.8      92.0     15.2      104.4
T3         96.3     16.7      106.2     100.3    15.2      108.0
T4         94.2     22.4      112.5     92.8     23.1      112.9
T6         96.2     22.4      113.0     115.4    23.1      131.5
T7         100.5    21.5      113.4     93.4     22.0      111.2
=========  =======  ========  ========  =======  ========  ========

The summary lists all eight. Two findings hold whatever the power turns out
to be, because they are ratios.

* The top's grid takes about 85% of the drop. Its M7 straps (0.544 µm every
  25 µm) and the M8 and M9 pairs carry the current over 25 to 50 µm, while
  the tile's own share is about 15%.
* Fed at its M6 landings the tile drops 22.4 mV (VDD) and 23.1 mV (VSS) at T4,
  against 2.9 mV and 2.3 mV fed along its whole stripes. Each M5 stripe is fed
  at only three landings, 20 µm apart. Its ends beyond the outer landings are
  fed from one side, so their drop grows as *j r L*\ :sup:`2` / 2 rather than
  / 8. The worst cells of every placement lie at the tile's south (pin) edge,
  14.4 µm beyond the last landing in T0 to T3 and 17 to 17.5 µm in T4 to T7. The tile's 0.48% budget is met only when the stripes are fed
  along their length, as sign-off feeds them.

What is not covered
-------------------

* Power is estimated on both levels, and the top's always is. The tile's
  full sign-off run wrote no virus power for these figures, because its
  workload test failed (``BENCH FAIL`` at cycle 2000) on the RTL and on the
  final netlist, so its power and IR checks could not run.
* Each tile copy gets the same power per instance, from one tile's run.
* The top's own cells are judged with the placements. A cell that lies on no
  rail fails the check, so no cell is left out.
* Current density is not checked. The kit has no current limits.
* The top was read at its clock-tree stage. Routing adds no supply wire, so the
  grid is the same, but the top's power table is made again once a later
  layout exists, because its instance names change.
