Tile, routing to GDS and views
==============================

The tile behind its clock tree was routed globally and in detail on M2 to M5,
with M1 for pin access only, repaired once more on the global routes, filled
and written out (``make route-tile finish-tile views-tile``). The stages take
about 3 minutes on four threads, of which detailed routing takes 22 s.

Global routing leaves no overflow on any layer. The fullest layer is M4, at
34% of its tracks. Repair on the global routes then resizes about 480 cells
for setup and adds 196 hold buffers. Detailed routing ends with no violations after eight
iterations, and the router's own check, run again on the final database with
the fill in place, finds none either. Wire length is about 123 mm, most of it
on M3 and M4, and nothing is routed above M5.

Setup margin
------------

The first route repaired setup to 0 ps of slack at each stage and ended at
+26.0 ps. Once the constraints were read behind the wires rather than before
them, so that the reference pin of the port budgets is chosen from the routed
clock arrivals, the routed slack came out at +15.5 ps. Setup repair after the
tree and on the global routes was then given a margin of 25 ps. It costs 17
cells and 14 µm² and holds the routed slack above 40 ps.

Two options of the tree command that OpenROAD lacks were taken out of the
script. The tree came out the same (188 to 200 ps and 11.7 ps of skew by the
tree builder's own estimate).

==================================  =============  =============  ============
Figure                              First route    Wires before   25 ps margin
                                                   constraints
==================================  =============  =============  ============
func SS WNS, routed (ps)            +26.0          +15.5          +46.6
func FF hold, routed (ps)           +6.0           +6.6           +6.3
logic cells                         18,411         18,391         18,408
cell area (µm²)                     2,860.6        2,859.5        2,873.2
sign-off setup / hold (ps)          +29.6 / +6.1   not run        +50.8 / +6.1
==================================  =============  =============  ============

Figures
-------

Each mode and corner is timed in a session of its own, on extracted wires,
with the tree propagated (``make finish-tile``). Clock figures are register
arrivals without derates.

=====================  ============  ============  ============  ============
Figure                 func SS       func FF       shift SS      shift FF
=====================  ============  ============  ============  ============
WNS (ps)               +46.6         +335.3        +5,296.6      +5,588.8
TNS (ps)               0             0             0             0
hold (ps)              +22.5         +6.3          +22.5         +6.3
insertion (ps)         170 to 197    96 to 112     170 to 197    96 to 112
mean arrival (ps)      181.1         103.3         181.1         103.3
skew (ps)              27.2          16.4          27.2          16.4
=====================  ============  ============  ============  ============

The worst setup path still runs from ``fl_age`` through the free-entry count
to ``cr_free[3]``. The worst hold end at FF is between two candidate
registers (``candidate[67]`` to ``candidate[66]``).

=======================  ==================================================
Figure                   Value
=======================  ==================================================
die                      71.874 × 72.360 µm, core 69.714 × 70.200 µm
logic cells              18,408, of which 360 clock buffers and about
                         2,130 hold buffers (15,886 after placement)
taps and fill            782 taps, 20,236 fill and decap cells
cell area                2,873.2 µm² (2,896 µm² with taps, 59% of the core)
LVT / RVT / SLVT         22.5% / 77.1% / 0.4%
global overflow          0
router violations        0, and 0 with the fill in place
=======================  ==================================================

Hand-off
--------

``make finish-tile`` writes ``final.odb``, ``final.def``, ``final.v`` (no
taps or fill), ``final.spef`` and ``final.gds`` in ``build/slow_tile``. The
GDS is the final DEF streamed by KLayout with the kit's technology file and
merged with the kit's cell layouts, which are read in place and not copied.
The sign-off configuration reads the DEF and the GDS, because OpenROAD reads
no database of a newer schema than its own.

``make views-tile`` writes the abstract ``slow_tile.lef``, whose power pins
are the M5 stripes, and ``slow_tile_ss.lib``, ``slow_tile_tt.lib`` and
``slow_tile_ff.lib``, each corner in a session of its own and from the SDC
without the driving cell. The clock to ``cd_valid[0]`` is about 344, 238 and
181 ps at SS, TT and FF, at the smallest load.

Sign-off
--------

The layout groups of sign-off were run on the final DEF (``signoff run
signoff/slow_tile.toml --only slack,electrical,clocks,placement,routing``,
four jobs, about 9 minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   PASS  routing      5 of 5 items passed, 248 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  electrical   13 of 13 items passed, 309 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 309 s
   PASS  clocks       10 of 10 items passed, 525 s
   SIGNOFF PARTIAL slow_tile (not signed off): 5 passed

=============================  ==========  ==========  ==========
Sign-off figure                SS          TT          FF
=============================  ==========  ==========  ==========
func setup slack (ps)          +50.8       +241.7      +340.7
func hold slack (ps)           +21.0       +12.1       +6.1
shift setup slack (ps)         +5,300.8    +5,491.7    +5,590.7
shift hold slack (ps)          +21.0       +12.1       +6.1
mean clock arrival (ps)        179.5       130.7       102.7
=============================  ==========  ==========  ==========

Sign-off also reads 15.0 ps of clock skew, 9.7 ps of port skew, a clock slew
of 26.2 ps at the registers, 59.2% utilization and no router violation. Its
slack is 4 ps better for setup and equal for hold to the flow's own extracted
figures.

Not run yet: equivalence of the routed netlist, DRC and LVS by the kit's
decks, the power grid, IR drop, power, and the full sign-off run.
