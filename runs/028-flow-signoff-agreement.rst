The flow's timing against sign-off's
====================================

At a tighter clock the flow's own timing decides every step, so it has to
read as sign-off does. In release 1.0 it did not at either level: the tile's
flow read −2.9 ps on its feedthroughs where sign-off read +28.2 ps, and the
top's extraction modelled the long clock wires to T2 and T3 otherwise than
sign-off's (run 020). This run finds both causes on the same layouts and
mends them in the flow (commits 173f628 and the extraction commit that
follows it).

The timer: one arrival at the reference register
------------------------------------------------

A port budget counts from the clock's arrival at one reference register
(``at_mean_arrival``). On the tile of release 1.0, with sign-off's own SPEF
in both timers, the same feedthrough reads:

===========================================  ===========  ===========
``next_cd_valid[1]`` to its copy             flow's       sign-off's
                                             timer (ps)   timer (ps)
===========================================  ===========  ===========
reference clock where the data leaves        205.6 late   206.1
reference clock where the output captures    174.6 early  206.1
slack                                        −2.3         +28.8
===========================================  ===========  ===========

The flow's timer takes the reference register's arrival late at the launch
and early at the capture, with no credit for the clock path that both
share; sign-off's takes the one late arrival for both at setup, and the one
early arrival for both at hold (+59.8 against +28.8 ps on the same path at
SS hold). Inputs agree: both timers launch them at the late arrival at
setup and the early one at hold, and capture them at a register.

The flow now gives each output delay with a reference pin the gap between
the two arrivals back, from the slow corner at setup, and at hold in the
sessions that load one corner (flow/common/read_design.tcl). With both
corners loaded, the flow's timer gives the arrivals of the slow corner
alone, so hold is repaired there without the credit, on the safe side.
On the tile of release 1.0 with sign-off's SPEF the flow then reads:

==============================  ========  ========  =========
Tile of release 1.0             before    after     sign-off
==============================  ========  ========  =========
setup at SS (ps)                −2.9      +19.5     +22.3
hold at FF (ps)                 (n/a)     +7.43     +7.4
==============================  ========  ========  =========

The extraction
--------------

On the 900 MHz tile of run 029's second attempt the flow's final timing
read +22.1 ps at SS against sign-off's +27.5 ps. With sign-off's SPEF the
flow's timer reads +27.4 ps, so the 5.3 ps lie in the extraction: on the
worst path of the flow, ``fl_age[2]`` to ``cr_free[3]``, the two SPEF files
give 22.1 and 29.1 ps. Giving the place-and-route tool's extraction the
kit's cut resistances, as sign-off does, changed nothing (+22.12 ps both
ways): its extractor models wires in its own way, as run 020 found for the
clock wires to T2 and T3.

The final SPEF of each level is therefore extracted by OpenROAD from the
final DEF, with the kit's cut resistances from the platform's wire values
(V9 takes V8's), with the kit's rules (flow/common/extract.tcl, ``make``
target ``final.spef``). On the 900 MHz layouts of run 029's second attempt
both levels' SPEF files equal sign-off's ``SS.spef`` byte for byte after
the header's date. The flow's final timing, its clock figures, the tile's
timing views, the hand-off's SPEF and the project's flat checks all read
this file. The repairs on routed wires still use the tool's own
extraction.

Comparison on the same layouts
------------------------------

Each row times one final layout; "flow" is the flow's stage timing with the
flow's SPEF, "sign-off" is ``signoff run --only slack`` (func).

==============================================  =========  =========  ========
Layout                                          flow (ps)  sign-off   Δ (ps)
                                                           (ps)
==============================================  =========  =========  ========
900 MHz tile, attempt 2, setup SS, tool's SPEF  +22.1      +27.5      5.4
900 MHz tile, attempt 2, setup SS, new SPEF     +27.4      +27.5      0.1
900 MHz tile, attempt 2, hold FF                +6.8       +6.6       0.2
900 MHz top, attempt 2, setup SS, new SPEF      −18.2      −16.3      1.9
900 MHz top, attempt 2, hold FF, new SPEF       +7.8       +7.8       0.0
900 MHz top, attempt 3, setup SS, new SPEF      +6.1       +5.6       0.5
900 MHz top, attempt 3, hold FF, new SPEF       +7.7       +7.7       0.0
==============================================  =========  =========  ========

Every difference here is within 2 ps. The 1.9 ps left on the top's
attempt 2 lie on the same flush path (``flush_age[2]`` to ``removed[0]``)
in both; their cause was not split further. On the final layouts (run 030)
the tiles and the 900 MHz top agree within 0.6 ps, and the 800 MHz top's
flow reads 6.4 ps less setup slack than sign-off on one flush path, from the
timers' delay calculation (5.8 ps) and their choice of reference register
(1.8 ps); run 030 gives the split.
