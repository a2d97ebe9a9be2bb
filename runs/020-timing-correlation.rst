Top, the flow's timing against sign-off's
=========================================

At SS in func the flow's own timing of the routed top misses setup by
1.2 ps and the flat check by 0.6 ps (run 016), while sign-off's slack check
passes at +27.1 ps (run 017). This run splits the 28.3 ps on the same
layout, the final database of commit 4ae46bd with the tile of run 015. Each
timer was run on each extraction, the flow's own
(``build/akita_iq/final.spef``) and sign-off's
(``build/signoff/akita_iq/parasitics/SS.spef``).

Cause
-----

The difference lies in the extraction, not in the timing. Sign-off's
extraction models the long clock wire to T3 as ten resistors, one of them
2,394 Ω with 36.3 of the net's 48.2 fF on its far node. The flow's
extraction models the same wire as 61 resistors of at most 50 Ω, with the
capacitance spread along them. The totals agree, 2.88 against 2.89 kΩ and
49.2 against 48.2 fF. On sign-off's model the clock reaches T3's ``clk``
pin 23.1 ps later, with 280 ps of slew in place of 199 ps, and the tile's
setup time at that slower edge is 7.2 ps smaller. Every path into T3 gains
about 30 ps from the model alone. The wire to T2 is lumped the same way,
and its pin comes 8.9 ps later.

.. code-block:: text

   sign-off's SS.spef, clknet_leaf_0__07339_
   8 *44719:36 *44719:38 2394.53

   flow's timer, flow's extraction
     53.28   21.67   28.33 1396.26 ^ clkbuf_leaf_0__07339_/Y (BUFx24_ASAP7_75t_L)
            199.43   59.87 1456.12 ^ gen_tile[3].u_slow_tile/clk (slow_tile)
                   -508.48  931.62   library setup time

   sign-off, setup.rpt
     1   52.2236    0.0176    0.0304    1.3954 ^ clkbuf_leaf_0__07339_/Y (BUFx24_ASAP7_75t_L)
                       0.2804    0.0837    1.4791 ^ gen_tile[3].u_slow_tile/clk (slow_tile)
                                -0.5013    0.9620   library setup time

Both timers follow each model to 0.1 ps on this wire. A circuit simulation
of the two networks, with an ideal ramp at the driver and the couplings
grounded, gave 63.8 and 84.9 ps without derate. Sign-off's extraction also
reads 5.6% less capacitance over the top (273.7 against 290.0 pF, a median
of 7.4% less a net) and a median of 1.6% more resistance a net, so its data
paths are faster.

Runs
----

Every run times func at SS in a session of its own at four threads. The
flow's stage timing reads the SPEF files that ``PARASITICS`` names
(commit 013b629), in a folder of its own that links ``final.odb``. ``$PNR``
is the place-and-route command of tools/tools.mk.

.. code-block:: text

   BUILD_DIR=build/correlation/signoff_wires STAGE=final MODE=func CORNER=ss \
     CORNER_LIBS="$SLOW_LIBS build/slow_tile/slow_tile_ss.lib" \
     PARASITICS=build/signoff/akita_iq/parasitics/SS.spef \
     SDC=build/akita_iq/backend_func.sdc \
     $PNR -threads 4 -no_init -no_splash -exit flow/common/stage_timing.tcl

The plain timer, OpenSTA as sign-off runs it inside OpenROAD, reads the
netlist with sign-off's SDC (commit 44d4af2):

.. code-block:: text

   NAME=plain_func_ss REPORT_DIR=build/correlation DESIGN=akita_iq \
     NETLIST=build/akita_iq/final.v CORNER_LIBS="$SLOW_LIBS build/slow_tile/slow_tile_ss.lib" \
     PARASITICS=build/akita_iq/final.spef SDC=constraints/func/akita_iq.sdc \
     sta -threads 4 -no_init -no_splash -exit flow/common/plain_timing.tcl

For the third row the two clock nets were extracted again from the final
database and written alone (``write_spef -nets {clknet_leaf_0__07339_
clknet_leaf_2__07339_}``), and that file was read after sign-off's.

==================  =================================  ========  ===================
Timer               Wires                              WNS (ps)  Worst end
==================  =================================  ========  ===================
flow's              flow's extraction                  −1.2      T3 ``wk_tag[0]``
plain               flow's extraction                  −1.2      T3 ``wk_tag[0]``
flow's              sign-off's, with the flow's clock  +3.8      T3 ``wk_tag[0]``
                    wires to T2 and T3
flow's              sign-off's                         +26.1     port 5 ``word[69]``
plain               sign-off's                         +27.1     port 5 ``word[69]``
sign-off, run 017   sign-off's                         +27.1     port 5 ``word[69]``
==================  =================================  ========  ===================

==================================================  =============
Cause                                               Share of WNS
==================================================  =============
capacitance and resistance outside the two wires    +5.0 ps
clock wires to T2 and T3 lumped by sign-off         +22.4 ps
timer                                               +0.9 ps
SDC copy with the ``scan_clk`` delay, Liberty       0.0 ps
copies
total, run 016 to run 017                           +28.3 ps
==================================================  =============

The plain timer matches sign-off's report to 0.1 ps on both worst ends
(+27.1 and +33.4 ps) with the kit's own Liberty, so sign-off's copies of the
sequential Liberty change nothing here. Derates (0.95 early and 1.05 late on
cells and nets), the 35 ps setup uncertainty and the BUFx4 driver on every
input, ``clk`` among them, are the same in both, as sign-off's
``effective.sdc`` shows. Neither timer adds the clock tree paths of the
tile's view as latency at its pin, because the view's setup arcs already
hold the tile's own tree.

Path by path
------------

Both worst ends in the flow's timer, on each extraction:

==========================================  =========  ==========  ========
T3 ``wk_tag[0]`` from ``arm_wk_tag[64]``    Flow's     Sign-off's  Slack
==========================================  =========  ==========  ========
launch clock at the register (ps)           504.0      502.5       +1.4
data to the tile pin (ps)                   428.8      425.9       +2.9
capture clock at T3 ``clk`` (ps)            206.1      229.2       +23.1
tile setup from its view (ps)               508.5      501.3       +7.2
clock reconvergence credit (ps)             19.0       18.9        0.0
slack (ps)                                  −1.2       +33.4       +34.6
==========================================  =========  ==========  ========

==========================================  =========  ==========  ========
Port 5 ``word[69]`` from ``depend[0][6]``   Flow's     Sign-off's  Slack
==========================================  =========  ==========  ========
launch clock at the register (ps)           505.5      502.2       +3.4
data (ps)                                   1,138.8    1,125.6     +13.2
capture clock at the register (ps)          430.2      428.5       −1.7
setup (ps)                                  17.6       17.7        −0.1
slack (ps)                                  +11.4      +26.1       +14.7
==========================================  =========  ==========  ========

With the derates off, the flow's clock figures on sign-off's SPEF (a copy
of ``flow/top/clock_figures.tcl`` changed to read it) put T3's pin at 249.4
against 225.2 ps, T2's at 269.7 against 260.8 ps, and every other tile pin
within 2.3 ps. The tile pin window goes from 61.7 to 58.6 ps.

The flat check times the same end through the tile's netlist, to
``src2_ready[11]`` in T3. It reads −0.6 ps on the flow's extraction and
+34.0 ps on sign-off's, against −1.2 and +33.4 ps through the view, so the
view is 0.6 ps pessimistic at both clock slews.

Fault in the flat check
-----------------------

The port budgets count from the mean clock arrival at the registers. The
flat check took that mean over the tiles' registers too, which put the
reference of every port budget about 20 ps earlier than the top's own
timing and sign-off do, and its worst hold ends were top input ports read
too small. It now hides the tiles' registers from the constraints while it
reads them (commit cb0227c). The mean comes out at 468.0 ps at SS, as in the
top's own timing, and ``make flat-timing-fault`` still catches the 600 ps
clock (−650.6 ps).

=================================  ============  ============
Flat figure, final netlists        Before        After
=================================  ============  ============
func setup, SS (ps)                −0.6          −0.6
func hold, SS (ps)                 +7.6          +20.1
func setup, FF (ps)                +245.5        +237.8
func hold, FF (ps)                 +1.2          +6.4
shift setup, SS (ps)               +5,333.0      +5,306.5
shift hold, FF (ps)                +2.7          +6.4
=================================  ============  ============

The worst hold ends now lie inside the tiles, and shift setup at SS equals
the flow's own figure.

Conclusion
----------

Neither figure stands as it is. The flow's −1.2 ps rests on its higher
capacitance, and sign-off's +27.1 ps on a lumped model of the clock wire to
T3 that delays that clock by about 23 ps. On sign-off's capacitance with
the two clock wires modelled along their length the top has +3.8 ps, at T3.
Sign-off's slack on paths into T3 and T2 is no margin until those wires are
extracted with their capacitance spread.

Not checked
-----------

Which extraction's capacitance is nearer the silicon was not judged, since
the kit has no reference solver. Hold, the FF and TT corners and the shift
mode were not split path by path. At FF the flow's timer reads hold +7.1 ps
on its own extraction and +6.1 ps on sign-off's, against sign-off's +4.4 ps.
The circuit simulation and the comparison of the two SPEF files were made
by scripts that are not kept.
