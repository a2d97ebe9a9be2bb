Top, global route of the long arm
=================================

The top behind its clock tree was routed globally on M2 to M7
(``make route-top``) and repaired on the global routes, setup at SS with a
margin of 25 ps and hold at SS and FF with a margin of 5 ps. The stage is
written to start the detailed route only from a route without overflow,
with setup slack above −25 ps and no hold miss. It stopped there, and no
detailed route, fill or GDS of the top exists yet.

===================================  ====================  ====================
Figure (global routes, SS)           Before repair         After repair
===================================  ====================  ====================
func WNS (ps)                        −347.0                −319.7
func TNS (ps)                        −47,354.6             −38,252.3
failing setup ends                   199                   not counted
hold, SS and FF (ps)                 not measured          −25.6
overflow                             0                     0
logic cells                          59,298                63,797
cell area (µm²)                      8,310.6               8,740.9
worst slew on a tile net (ps)        1,481.9               1,697.8
clock slew at T2, T3, T5, T6 (ps)    494, 882, 468, 468    512, 710, 473, 743
===================================  ====================  ====================

Repair added 1,210 buffers for setup and 2,784 for hold. The routes of the
changed nets no longer fitted, so all nets were routed again, and the
slack that repair had reached (−131 ps on its own estimate) was lost.

What the routes show
--------------------

The first routes overflowed by 288,310 tracks, and the router needed most of
its rounds to reach none. Over the whole die M6 is 37.9% used and M7 31.7%,
but 13.4% of the die asks for more than detailed routing can fill, up to
148% over T4 at the mouth of the middle channel, at (128.8, 87.8) µm.

All 2,418 nets of T1 to T6 (403 a tile) leave the top's slot to the east
and cross the line x = 125 µm. Over a tile the abstract closes M1 to M5, and
in ASAP7 M6 is the only horizontal layer left above them. M7 runs north and
south and carries none of the length along the arm. Across that line the
global routes use:

=======  ======================================  ======  =====
Layer    Tracks across x = 125 µm                Used    Share
=======  ======================================  ======  =====
M6       about 2,430 over 161 µm, less straps    2,083   86%
M4       about 333, channel and margins only     322     97%
M2       about 410, channel and margins only     387     94%
=======  ======================================  ======  =====

The nets that do not fit on M6 run along the channel and the margins on M2
and M3: 612 of the 3,256 tile nets carry over 50 µm on those layers, and
they reach 500 to 700 µm in length. The eight clock wires to the tiles are
routed as signals, because the clock layer range covers no net that reaches
a register or block clock pin. The wire to T3 runs 92 µm on M2 and 105 µm on
M3, and its slew at the pin is 710 to 880 ps.

The worst path shows both effects. The clock reaches T3's pin at 441 ps,
237 ps after the last buffer, with 710 ps of slew. The tile's view then gives
469 ps from its clock to ``cd_age[0]``, and the 82 fF wire of that output
adds 497 ps before the first buffer in the top. The candidate logic behind
it takes 400 ps, and the path ends 320 ps late at
``u_global_select.gen_candidate[6].alu_before[1]``.

Trials
------

These trials were run on the same database outside the flow and timed on
their global routes without repair.

* Clock layer range M6 to M7: the tile clock wires are routed as before
  (202 µm of M2 to T3), for the reason above.
* M2 and M3 closed along the arm, east of the top's slot: 542 gcell edges
  overflow, and the router judges the die unable to close.
* M4 left free over the tiles, by an abstract without its M4 obstruction:
  9.3% of the die over what detailed routing can fill (from 13.4%), and a
  WNS of −113 ps with 134 failing ends, against −417 ps in the same trial
  without the change.

Diagnosis
---------

The long arm lacks the horizontal tracks for the nets between the top and
T1 to T6. The floorplan planned them on M6 and M7, but only M6 runs along the
arm, and at the line above it is 86% full, with the channel's M2 and M4
nearly full beside it. Repair can't help, because no cell can stand between
the top's slot and a tile. This needs a change of the floorplan or of the
tile interface, so the run stops at global routing. Three ways out, each
measured against the 2,418 nets at the line:

* Fewer nets a tile. The payload takes 192 of a tile's 403 nets (64 in,
  128 out); kept in the top and addressed by the tile, it would leave
  about 1,300 nets at the line. The wakeup buses are the same for every
  tile of a row, and one copy a row saves 72 nets a tile for four of the
  six tiles.
* A second horizontal layer over the tiles. M4 free over the tiles reached
  −113 ps in the trial above, still short, and costs the tile its main
  horizontal layer.
* More tiles in the short arm, so that fewer nets run along the long arm.

Not run
-------

Detailed routing, fill, the final database, DEF, netlist, parasitics and
GDS of the top, its picture, flat timing across the levels, and sign-off.
The GDS rule was tried on the DEF of the clock tree stage only. The
``[files]`` table of the top's sign-off configuration is unchanged.
