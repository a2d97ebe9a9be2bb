Top, routing the long arm
=========================

Run 011 stopped at global route with setup 320 ps short, because all 2,418
nets between the top and T1 to T6 had to cross the east edge of column 0,
where M6 is the only horizontal layer over the tiles, and 612 of them ran
along the channels on M2 and M3. This run took the top from its clock tree
through detailed routing (``make route-top``, eight threads). Each change
below was judged at global route on the same clock-tree database, and only
the last few were taken through detailed routing. The figures are from
``build/akita_iq/route.log`` of each trial.

Changes
-------

* RTL (commit 6ce6f46): one copy of the wakeup, flush and reset registers
  for each arm in place of one for each tile. About 2,100 nets now reach
  the tiles of the long arm.
* Tile: outputs sized for 60 fF in place of 5 fF, the wire back from a far
  tile.
* Top placement: one driver for each tile input net and row (the shared
  nets get one driver in each row of the long arm), and one receiver for
  each tile output. The drivers and receivers of the upper row are fenced in
  a band along the top's east edge, those of the lower row in a band along
  its south edge above T0.
* Top floorplan: M2 and M3 closed over the long arm east of the channel
  along column 0.
* Clock tree: the tile clock wires at the default rule. At twice the width
  and spacing the router took them round the mouth of the middle channel.
* Route: the tile nets kept to M4 to M7 and the tile clocks to M6 and M7
  by the router's layer hook (tools/), no setup repair on global routes,
  hold repair with buffers alone, and a repair on the routed wires after the
  detailed route.

Trials
------

=============================================  ============  =============  ==========
Trial, in order                                Setup at GR   Tracks over    Detailed
                                               (ps)          115% at GR     route left
=============================================  ============  =============  ==========
run 011                                        −347.0        not counted    not run
shared copies, tile outputs at 60 fF           −41.4         not counted    not run
then M2 and M3 closed, default clock rule      −62.7         12,637         not run
then one driver per row                        −240.2        13,961         7,668
then routability-driven placement, padding     −194.4        9,880          5,856
then drivers fenced                            −8.3          8,048          3,380
then receivers fenced                          −62.9         6,096          974
then column 0 channel open, fences at 30%      −98.7         5,735          36
=============================================  ============  =============  ==========

Setup at GR is the worst slack on the global routes before any repair. The
clock slew at the far tiles' pins fell from 505 and 558 ps (T3, T6) with the
wide rule to 193 and 235 ps at the default rule.

Repair on global routes made things worse in every form tried. Sizing every
cell took the worst slack from −41 to −131 ps, and repair a few cells at a
time from −240 to −485 ps, and the buffers of either overflowed the
incremental global route (GRT-0232). Setup is now repaired on routed wires
only.

Where the violations were
-------------------------

Without fences the drivers of the tile nets stood at the mouth of the middle
channel, and the detailed router found more nets than tracks at (97 to 112,
87 to 92) µm. With the drivers fenced, some 500 receiving buffers that
repair had put on the tile outputs stood in the same place (794 cells in
100 µm²). With both fenced, the violations moved to the channel along
column 0, where the fenced cells reached their pins over the closed M2 and
M3, and the router reported an obstruction taking the tracks. That channel
is now open on M2 and M3.

The last trial's first detailed route took 23 minutes on eight threads and
left 36 violations (metal spacing and shorts on M6, most over T4). The
repair on routed wires that follows it was still in its rounds, routing
again after each, when this record was written, so the stage has written
no routed database yet and the top has no extracted timing.

Not run
-------

Fill, the final database, GDS, extracted timing and the whole sign-off run
of the top wait for the routing stage to end. A trial with M4 closed as well over the long arm stopped the global router
(GRT-0116), so M4 stays open in the channels.
