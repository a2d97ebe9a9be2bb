Top, first whole sign-off run on the routed top
===============================================

The routed top of run 016 (commit 4ae46bd, 9.9 µm channels) was judged by
a whole run of the sign-off command in both modes at every corner
(``signoff run signoff/akita_iq.toml -j 4 --record``, patience 4), on its
final DEF, GDS and netlist, with the tile's views of run 015 and the bump
feed points of the floorplan as power sources. It took 82 minutes, the SDC
audit of the timing group and DRC most of it.

Checks
------

=============  ========  ===========================================================
Check          Result    Figure or reason
=============  ========  ===========================================================
lock, design   pass
bench          pass      16 items; coverage passes, mutants not part of this run
gatesim        pass      24 items on the synthesized and final netlists
equiv, rtl     pass      scan_en and test_mode held at 0, scan outputs left out
crossings      pass
structure      pass
placement      pass
macros, size   pass
grid           pass      VDD and VSS fed at 351 and 369 bump points
routing        pass      no router marker, no open or short
parasitics     pass
corners        pass      one set of RC rules serves both corners (note)
slack          pass      +27.1 ps setup, +4.4 ps hold, every mode and corner, timed
                         with the tile's views
clocks         pass
sdc            pass
constrained    pass
exceptions     pass
power          pass      22.58 mW for the top's own cells in the virus burst
lvs            pass      traced to the cells' pins, no device extraction in ASAP7
electrical     open      1,100 pins over the slew limit at SS (969 at TT, 924 at
                         FF), the worst T3's ``rst_n`` at 0.940 ns against 0.320
ir             open      4.44% on VDD, 4.32% on VSS, against 2.1%
drc            pass      180 of the die's 900 windows drawn; 149,958 markers in 16
                         rules that stock blocks break too are not judged
goals          open      virus occupancy 76% against 80%
=============  ========  ===========================================================

The verdict was SIGNOFF FAIL, with 13 checks passed outright. Every other
check but electrical, IR and the occupancy goal failed only on a pending
row written before the top was routed (drc, lvs, parasitics, slack, corners,
power, routing, gatesim, clocks, sdc, constrained, exceptions): each of them
passes, and those rows are removed. The figures are in runs/signoff.csv.

Electrical
----------

The nets between the top and the far tiles run about 300 µm from the top's
fenced drivers to the tile pins, with no cell on the way because the
channels hold none. Of the 1,101 pins in the report at SS, 506 are the
receivers of tile outputs at the top's edge, 561 are tile inputs (188 of T3,
112 of T2, 103 of T6, 79 of T5, 63 of T1 and 16 of T4) and 34 are other
pins. The stage timing of run 016 counted 1,072
such pins after the repair on routed wires, which can only size the drivers
and receivers at the top's edge.

IR
--

======  ======  ================  ==================================
Rail    Drop    Where (µm)        Cell
======  ======  ================  ==================================
VDD     4.44%   (111.24, 160.65)  ``tile_drive_647648``
VSS     4.32%   (111.24, 161.46)  ``tile_drive_638639``
======  ======  ================  ==================================

Both lie in the fence of the upper row's drivers, at its end next to the
notch corner. The project's IR check with this run's power per instance
finds the same place (doc/power.rst). The drivers there switch every cycle
under the virus, stand together in a band 7.6 µm wide, and are fed from a
corner of the mesh that has no bump beside it.

The project's own checks
------------------------

``make -k checks`` and ``make check-ir`` on the same final netlists,
parasitics and layouts:

======================  ======  ==============================================
Check                   Result  Figure
======================  ======  ==============================================
scan shift, tile        pass    4 chains of 889 and 890 flops
scan shift, top         pass    4 chains of 1,420 and 1,421 flops
scan shift, block       pass    36 chains, the tiles' from their netlist
four-state control      pass    19 control outputs known after reset, in
                                traffic and idle
SLVT share              pass    1.9% of 206,983 cells
utilization             pass    tile 51.6% at floorplan
channels                pass    9.91 to 9.99 µm, no cells
clock tree, flat        pass    487.8 ps insertion and 67.9 ps skew at SS,
                                291.8 and 31.2 ps at FF
flat timing             miss    func setup −0.6 ps at SS on one end; hold
                                +7.6 (SS), +1.2 ps (FF); shift passes
IR per placement        miss    T7 3.69%, the top's cells 6.55%, T0 to T6
                                pass (doc/power.rst)
======================  ======  ==============================================

Not run or not judged
---------------------

Mutants are run by CI and not in this run. The tile's power enters the
top's run only as its Liberty states it, which is none, so the top's IR
figure counts the top's own cells.
