900 MHz grade, attempt 1: synthesis at the grade's period
=========================================================

The cheapest lever first: both levels synthesized at 1.111 ns and taken
through the unchanged flow of release 1.0 (commit e04df43, ``make GRADE=900
THREADS=6 finish-tile views-tile``, then ``finish-top``). Nothing else
changed: the same outline, floorplan, tree, margins and repairs.

Result
------

=====================================  ================  ================
Figure                                 slow_tile         akita_iq
=====================================  ================  ================
synthesis, cells (SLVT share)          14,565 (4.7%)     44,275 (8.5%)
after the tree, flow setup (ps)        −5.3              −34.3
final, flow setup at SS (ps)           −4.4              −26.5
final, flow TNS at SS (ns)             −0.04             −0.47
final, flow hold at FF (ps)            +3.4              +7.2 (SS +28.6)
final cells LVT / RVT / SLVT           35.5 / 60.3 /     30.1 / 61.1 /
                                       4.2%              8.9%
=====================================  ================  ================

From −121.6 and −69.8 ps on the release layouts (run 026), synthesis at the
grade's period took the top to −26.5 ps and the tile to −4.4 ps at the
flow's own timing. Every failing end of the tile is a feedthrough, which
the flow's timer reads about 31 ps short of sign-off (run 028). Timed again
with the flow's common-path credit of run 028, the tile reads +5.5 ps with
no failing end, and the top −26.5 ps with 46 failing ends, all of them
flush port paths:

=================================================  =====  ==========
End, from ``flush_age``                            Ends   Worst (ps)
=================================================  =====  ==========
``u_fast_queue.removed``                           6      −26.5
``u_fast_queue.flushed_by_age``                    6      −25.8
``u_global_select.slow_memory``                    11     −14.4
``u_global_select.slow_muldiv``                    10     −13.9
``u_global_select.slow_branch``                    11     −13.5
``u_flush_control.flush_filter_age``               1      −1.4
``u_global_select.slow_alu``                       1      −1.1
=================================================  =====  ==========

The worst flush path runs 13 cells, all SLVT, from the pin buffer through
the age compare, the choice between the pin's age and the held compare, and
the slot select to ``removed``, with short wires (slews under 50 ps): the
logic, not its place, sets it. Its capture register's clock comes 68 ps
after the launch reference's late arrival in the flow's timer. Onward, the
registers at these ends have slack to spare, except ``removed``:

=====================================  ===========  ============
Registers                              Into (ps)    Onward (ps)
=====================================  ===========  ============
``removed``                            −26.5        +9.7
``flushed_by_age``                     −25.8        +825.9
``slow_memory``                        −14.4        +140.2
``slow_muldiv``                        −13.9        +153.3
``slow_branch``                        −13.5        +132.9
``slow_alu``                           −1.1         +88.4
``flush_filter_age``                   −1.4         +18.4
=====================================  ===========  ============

Setup repair after the tree and on the routed wires stopped with the core
two fifths empty: by its default price, a percent of the period was worth
2.4% of area after the tree and 2.7% on the routes, and further steps cost
more than that. Attempt 2 (run 029) pays more for speed, with the flow's
credit of run 028.
