Akita-IQ integration guide
==========================

Akita-IQ is a hard block of 356.880 × 239.760 µm that you place around the
core's integer register file. Its cells stand in an L of eight slow tiles
and the top partition at the elbow, and the three slots at the upper right
of its bounding box, the notch, are left free for the register file. This
guide gives what you need to place, feed, clock and test the block, and the
rules that the core must keep at its ports. The hand-off views come from
``make handoff``, described at the end.

The block comes in two speed grades of the same RTL, outline, pins and
supply: 800 MHz and 900 MHz. ``make GRADE=800 handoff`` and ``make GRADE=900
handoff`` build the views of each. The outline and pins below are those of
both grades; the figures of each grade come from its routed top and tile of
run 035 (release 1.3), unless a figure names another run.

Outline and notch
-----------------

The outline is cut into slots four wide and three high. Column 0 is wider
than a tile, and the top owns its slot at the elbow and the strips beside
T0 and T7.

::

    y=239.76 +--------+
             |   T7   |        notch (register file)
    y=159.84 +--------+--------+--------+--------+
             |  TOP   |   T4   |   T5   |   T6   |
     y=79.92 +--------+--------+--------+--------+
             |   T0   |   T1   |   T2   |   T3   |
       y=0   +--------+--------+--------+--------+
            x=0    112.08   193.68   275.28   356.88

=======================  ======================================================
Item                     Value
=======================  ======================================================
die                      356.880 × 239.760 µm, 85,566 µm² of bounding box
slots                    81.600 × 79.920 µm, a tile of 71.658 × 71.820 µm in
                         each, with channels of 9.942 µm between columns and
                         8.088 µm between rows
column 0                 112.080 µm wide
notch                    x from 112.080 to 356.880 µm, y from 159.840 to
                         239.760 µm, 19,564 µm²
=======================  ======================================================

These are the figures of the layouts of run 035, the same for both grades.

The notch is a placement blockage and an obstruction on all layers from M1
to M9 in the block's layout, and the block draws nothing in it. The block's
issue ports face the notch from its lower and left edges, and they keep
three M5 or M4 tracks clear of its edge.

The block's LEF keeps the bounding box as its size, and its obstruction on
each layer stops at the notch, so the register file can be placed and
routed there (``make handoff`` cuts the obstruction of the abstract round the
notch, flow/handoff/notch_lef.py).

Pins
----

The block's signal pins lie on the edges of the L. Pins on a horizontal
edge use M5, and pins on a vertical edge M4.

==================  ==================================================
Interface           Edge
==================  ==================================================
clock, reset, test  west edge, beside the top's slot
dispatch            south edge, below column 0
return tags, flush  north edge, at the end of the short arm
issue ports 0 to 2  the notch's lower edge
issue ports 3 to 5  the notch's left edge
==================  ==================================================

The tables below are generated from the final DEF of each level
(``make GRADE=G doc-pins``), and you regenerate them after a floorplan
change. The tile's pins are internal to the block, but they show where the
top's nets land in the channels. The pin edges and layers are the same in
both grades; the place of a pin along its edge is not, because the flow
places the top's pins for each grade's timing, so each grade has its table.

The 800 MHz grade:

.. include:: integration_pins_800.rst

The 900 MHz grade:

.. include:: integration_pins_900.rst

Each tile passes its shared inputs (``rst_n``, ``scan_en``, ``wk_*``,
``fl_*``), which enter on its west edge, to copies on its east edge at the
same heights on M4, so that the tiles of a row of the long arm feed one
another across the channels between them. Each tile also carries the
per-tile nets of the next tile of its row on M4 pin pairs between the same
two edges (``next_*``, doc/interface.rst). These pins are internal to the
block.

Supply
------

Supply enters only from the package's bump array. The block has no supply
pin on its edges.

=======================  ======================================================
Item                     Value
=======================  ======================================================
bump pitch               50 µm
bump centres             (25 + 50 *i*, 25 + 50 *j*) µm from the die's lower
                         left corner
rails                    VDD where *i* + *j* is even, VSS where it is odd
pad                      16 µm, landing on the M9 straps of its rail
bumps over the L         25, feeding 351 VDD and 369 VSS points on M9
bumps over the notch     none used by the block
=======================  ======================================================

M9 and M8 carry a mesh of 2 µm straps, a VDD and a VSS strap in each
6 µm. The mesh reaches M7 pairs every 25 µm, M6 pairs every 16.0 µm that
land on the tiles' M5 stripes, one on each tile's middle row, and the cell
rails. In the block's LEF the supply
wiring is listed as the shapes of its VDD and VSS pins.

The supply is 0.7 V. In the virus burst, simulated at each grade's period,
the block draws 70.7 mW at 800 MHz and 81.1 mW at 900 MHz at TT (the top's
sign-off runs of run 035, doc/power.rst), and the IR limit is 3% of the
supply on each rail at 1.2 times that power, which every placement and the
top's own cells meet at both grades (doc/power.rst).

Clocks
------

==============  ==============  ======================  ======
Clock           Pin             Period                  Mode
==============  ==============  ======================  ======
``clk``         ``clk``         1.25 ns (800 MHz),      func
                                1.111 ns (900 MHz)
``scan_clk``    ``scan_clk``    10 ns                   shift
==============  ==============  ======================  ======

The two clocks are asynchronous. A multiplexer at the root selects
``scan_clk`` while ``test_mode`` is 1, and it is not glitch-free. All
registers of the block, the tiles' included, are clocked from that root.

The insertion from the ``clk`` pin to the tile pins comes from the top's
final stage timing on its extracted wires, and the arrivals at the registers
and the skew from ``make check-clock`` on the extracted wires of both
levels, both of run 035. At 900 MHz the top's issue words and slow
candidates are clocked one buffer, about 20 ps, after the tree (useful
skew), and they are the latest registers.

=================================  ==============  ==============  ==============  ==============
Figure                             800 MHz, SS     800 MHz, FF     900 MHz, SS     900 MHz, FF
=================================  ==============  ==============  ==============  ==============
tile ``clk`` pins                  241.2–270.7 ps  159.7–187.9 ps  267.7–277.2 ps  167.8–190.6 ps
tiles' registers                   440.5–494.1 ps  263.4–319.8 ps  454.3–500.3 ps  270.7–325.4 ps
top's registers                    466.5–487.4 ps  280.6–300.5 ps  468.6–529.6 ps  282.4–318.7 ps
latest register                    494.1 ps        319.8 ps        529.6 ps        325.4 ps
skew over all registers            53.6 ps         56.4 ps         75.3 ps         54.7 ps
tiles' register means              32.8 ps apart   42.2 ps apart   20.7 ps apart   37.0 ps apart
=================================  ==============  ==============  ==============  ==============

The budget of the insertion is 600 ps, to match the execution clusters. The
``scan_clk`` insertion was not measured on its own. Shift timing passes with
+5,307.7 ps of setup slack at SS in the flat timing of run 024.

Port budgets
------------

Input budgets give the arrival after the clock at the block's pin, and
output budgets the time that the core needs after the pin. Both count from
the mean clock arrival at the block's registers. The SDC of each mode in the
hand-off states them.

=================  =====  =======================  ============================
Ports              Mode   Budget                   Note
=================  =====  =======================  ============================
``disp_*`` inputs  func   500 ps                   from rename
``ld_*``           func   685 ps                   the load unit is distant
``flush_*``        func   625 ps                   ``flush_valid`` also clears
                                                   ``disp_ready``
``iss_*`` outputs  func   440 ps                   10 fF load
every other port   func   40% of the period        BUFx4 driver, 5 fF load;
                          (500 ps at 800 MHz,      the four above are the
                          444 ps at 900 MHz)       same at both grades
every port         shift  40% of 10 ns (4 ns)
=================  =====  =======================  ============================

``disp_ready`` is its register ANDed with ``rst_n``, so one path runs from
pin to pin. It takes both pins' budgets and has what they leave of the
period, 250 ps at 800 MHz and 222 ps at 900 MHz, of which the clock
uncertainty takes 35 ps. Sign-off times it at +68.7 ps of setup slack at SS
(800 MHz) and +19.8 ps (900 MHz), and at +59.3 ps and +66.0 ps of hold at
FF (run 035).

The block's flow times setup at +16.9 ps (800 MHz) and +9.7 ps (900 MHz) at
SS on the extraction that sign-off uses, and the sign-off runs pass with
+19.7 ps of setup and +7.3 ps of hold slack at 800 MHz and +10.0 ps and
+7.4 ps at 900 MHz (run 035). The top's timing views and abstract of each
grade are written from its layout by ``make GRADE=... handoff``.

Scan and test modes
-------------------

Full scan uses ``SDFH`` flops, whose output is inverted, in 36 chains. Each
chain runs from its own ``scan_in`` bit to its own ``scan_out`` bit.

==================  ======================  ==========  =====================
Chains              Where                   Flops       At ``scan_out``
==================  ======================  ==========  =====================
0                   the top                 1,426       true
1, 2, 3             the top                 1,427       inverted
4 *t* + 4, + 6      tile *t* (0 to 7)       889         inverted
4 *t* + 5, + 7      tile *t* (0 to 7)       890         true
==================  ======================  ==========  =====================

The chains are the same in both grades. A full shift takes 1,427 cycles of
``scan_clk``. The project's scan check shifts a pattern through all 36
chains of the final netlists (run 035). Release 1.1's top had chains of
1,422 and 1,423 flops, and the 17 registers of the tile enables lengthen
them.

=====  =============  ===========  =======================
Mode   ``test_mode``  ``scan_en``  Clock on every register
=====  =============  ===========  =======================
func   0              0            ``clk``
shift  1              1            ``scan_clk``
=====  =============  ===========  =======================

``test_mode`` changes only while both clocks are stopped, and a reset
follows. ``scan_en`` is also the test enable of all clock gates. The scan
clock domain has no reset.

Rules the core must keep
------------------------

The interface specification (doc/interface.rst) states these rules in full.

* Rename holds a waiting group unchanged while ``disp_ready`` is low, except
  as the flush and reset rules allow, and keeps ages and destination tags as
  the Dispatch link section states.
* In the cycle after a flush is on the pins, rename withdraws any group that
  was waiting with ``disp_valid`` high. It offers corrected micro-ops only
  after it has seen ``disp_ready`` low, and the return ports stop carrying
  flushed tags after *F* + 1 (Flush section).
* Across a reset of the scheduler, the core cancels or drains its
  outstanding loads and divides, so that no return tag of a micro-op issued
  before the reset arrives once ``disp_ready`` rises (Reset section).
* ``test_mode`` changes only with both clocks stopped, followed by a reset,
  and each scan chain's inversion is as the Test modes section states.
* From release 1.2, a packet to configuration register 3 sets the tile
  enables. A legal write, one with four or more tiles enabled, holds
  ``disp_ready`` low for one to three cycles (Tile enables section), so
  write the register only when a pause of dispatch costs nothing, such as
  after a flush. Releases 1.0 and 1.1 ignore the register.

Views and how to rebuild them
-----------------------------

``make GRADE=800 handoff`` or ``make GRADE=900 handoff`` builds all views
of a grade from a checkout. It builds the tile through its flow targets to
GDS and its views, then the top on the tile's views, then the virus activity
at the grade's period, and copies the files into ``build/GRADE/handoff/``.
``build/GRADE/handoff/MANIFEST.txt`` lists each file with its
size, its sha256, the build file it came from, and the commit. The folder is
not committed. A layout stage that is already built is redone only when its
inputs change, and a whole build from nothing takes several hours.

.. list-table::
   :header-rows: 1

   * - File, for each level NAME
     - Contents
   * - ``NAME/NAME.gds``
     - layout, the top's with the tile's layout in each slot
   * - ``NAME/NAME.lef``
     - abstract
   * - ``NAME/NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing view at SS, TT and FF
   * - ``NAME/NAME.v``
     - final netlist
   * - ``NAME/NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - parasitics of the final layout
   * - ``NAME/NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode
   * - ``activity/``
     - SAIF of the virus burst for each level, the instance path of each,
       and the report of the run

The kit's extraction rules hold one corner, and the SPEF of each corner is
the flow's one extraction, made by OpenROAD from the final DEF as the
sign-off run makes its own (they agree but for the date in the header). The SDC of each mode is written by the timer from
``constraints/MODE/NAME.sdc`` behind the built tree at SS, so that it needs
none of the helper files that the project's constraints read, and it refers
each port budget to the clock pin of one register at the mean arrival. The
activity of the tile is that of one tile copy, named in the report.

``make doc-pins PIN_RUNS="..."`` writes the pin tables of this guide again
from the final DEF of each level, with a sentence that names the runs.
