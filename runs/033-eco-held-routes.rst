Release 1.2: the ECO's routes among held wires, and swept gates reused
======================================================================

Run 032 left the ECO with two goal misses (doc/plan.rst, Goals of the ECO):
986 and 990 nets rerouted against 800, and 37 cells removed at 800 MHz
against 20. This run records the two changes that address them (commits
90545f4 and c502abd) and their results in the working folder: ``make
GRADE=800 THREADS=4 eco-top`` and ``make GRADE=900 THREADS=4 eco-top`` at
commit c502abd, and ``signoff run signoff/akita_iq_eco.toml -D grade=...
--only`` the checks named on their layouts. The whole sign-off runs are
run 034.

Cause of the rerouted nets
--------------------------

Run 031 compared each net's routing statements in release 1.1's DEF and the
ECO's at 900 MHz: 647 nets had new wires although their pins had not
changed, in the cells that the 341 routed nets cross. The router loads the
wires already in the design and moves them to make way for the nets that
it routes; neither a wire type nor a dont-touch stops that in this tool.

The route among held wires
--------------------------

The ECO now runs in five steps (flow/eco.mk). ``flow/eco/eco.tcl`` applies
the patch, places, clocks and stitches the new cells and repairs them on
the placement's estimate as before; it then takes the wires off the nets
whose pins changed and writes the patched DEF. ``flow/eco/held_route.tcl``
reads that DEF in a scratch session, turns every other wired net into a
special net whose shapes are special wires (the router takes these as fixed
metal and does not route them), and routes the nets without wires. The nets
under a non-default rule (the clock trunks' double spacing) stay with the
router, wires and rule, so that new wires keep that spacing from them. A
held net is released and routed again only where the router needs its
room:

* a cell whose pin the router finds no way into: the held nets with shapes
  on M1, V1 or M2 over the cell;
* a violation left by the route: the held nets that the violation names
  (or, if it names none, those with shapes on its layer in its box).

``flow/eco/splice_routes.py`` puts the routed nets' entries into the
patched DEF in place of their unwired ones (and those of the nets under a
non-default rule, moved or not) and fails if any other part of the DEF
before the nets differs, so every held net keeps its wiring statement for
statement. ``flow/eco/eco_repair.tcl`` repairs setup and hold
on the extracted wires with every start cell locked and held, a second held
route takes the nets that the repair changed, and ``flow/eco/eco_finish.tcl``
swaps cells of short paths to SLVT, refills the rows and writes the final
layout.

=================================  =============  =============
Route among held wires             800 MHz        900 MHz
=================================  =============  =============
nets to route (pins changed)       394            341
held nets                          65,359         66,116
nets under a non-default rule,     160, 4         245, 13
moved by the router
pins without a way in, released    2, 4 nets      3, 12 nets
violations, released               42, 33 nets    164, 117 nets
violations at the end              0              0
repair: cells added, nets routed   7, 36          4, 23
again
violations after the routes,       1, 1           1, 1
with fill
=================================  =============  =============

The one violation is release 1.1's own (a VSS obstruction on M2 at
112.05, 159.84 um), before and after fill. A check of the spliced DEF from a
first trial at 800 MHz (read and checked by the router's checker) found
only that one.

Swept gates reused
------------------

At 800 MHz the proven patch left 37 gates without loads, most of them
gates of the credit logic whose function the patch copies into new gates
a few microns away. ``flow/eco/patch_netlist.py --def`` now gives a new
gate's pins to a swept gate of the same function (the same cell but for its
threshold) within 10 um of the new gate's place, the centre of the start
cells it connects to, nearest pairs first. The swept gate keeps its place
and its cell, so it counts neither as removed nor as added, and no cell
moves. The patch is proven after the reuse, as before.

=================================  =============  =============
Patch                              800 MHz        900 MHz
=================================  =============  =============
attempts until proven              3              3
cells added (17 registers)         174            151
gates swept, reused, removed       20, 16, 4      0, 0, 0
nets whose pins changed            375            276
=================================  =============  =============

Of the 16 reused gates 15 stand within 3.1 um of the new gate's place and
one at 6.5 um.

What failed on the way
----------------------

* The first held route released every net with a shape in the blocked
  cells' box on any layer (89 nets for two cells) and every net with a
  shape near a violation (449); release is now by layer for blocked pins
  and by name for violations (4 and 33 nets).
* The router's separate access step found every pin reachable; only the
  route itself stops for a pin that held metal shuts in, so the release
  follows the route's own stop (tools/eco_hooks.tcl).
* The repair session first timed the design with no wire parasitics (the
  extraction was not handed to the timer) and its setup repair saw 860
  false misses on the placement's estimate; it now extracts for timing.
* Held as special wires, the clock trunks kept only their layers' own
  spacing: the router's check of the final layouts found new wires inside
  their rule's double spacing at 201 places at 800 MHz and 362 at 900 MHz
  (none in release 1.1), and every clock arrival rose by about 2.7 ps at
  SS (insertion 501.5 against 498.9 ps). Growing the held trunks' shapes by
  the rule's extra spacing made wide metal of them: 11,867 violations and
  6,998 released nets at 800 MHz, taken back. The nets under the rule now
  stay with the router (commit c502abd); no such place is left, the router
  moved 4 of the 160 at 800 MHz and 13 of the 245 at 900 MHz (comparison
  of each net's routing statements in the two final DEFs), and insertion is
  498.9 ps again at 800 MHz.
* The SLVT swaps at 900 MHz were taken back because hold, already 3.6 ps
  after the repair (an input port path of release 1.1, not touched by the
  ECO), stood under the 5 ps margin; a round is now taken back only if it
  takes hold under the margin or under where it was.
* The repair on extracted wires moved a start cell by one site; the start
  cells are now locked during the repairs as in the first step.
* A DEF holds no rules of global connection, so the finish step connects
  the supplies by the top's own rules before its check.
* The first reuse applied an earlier round's move of a reused gate's pin
  after the reuse and closed two loops through the credit logic; the
  stage timing stopped on them. The move is now dropped, the reuse is
  applied last, and the netlist as applied is checked against the new one
  by simulation before anything is built on it (``eco_applied.v``); that
  check failed on the looped netlist with 2,365 cells on loops.

Results
-------

``signoff run signoff/akita_iq_eco.toml --only frozen,goals`` on the
layouts of commit c502abd (the goals that need the bench's and the size
check's figures read as errors in such a run and are left out here):

=================================  ==================  ==================
Figure                             800 MHz             900 MHz
=================================  ==================  ==================
cells added (goal 400)             202                 191
cells removed (goal 20)            4                   0
cells resized (no goal)            23 (SLVT swaps)     97 (SLVT swaps)
cells moved (goal 0)               0                   0
nets rerouted (goal 800)           462                 483
frozen                             pass, 7 of 7        pass, 7 of 7
=================================  ==================  ==================

Worst register-to-register paths at SS into the new logic's ends
(``flow/eco/eco_paths.tcl``), placed on the placement's estimate and routed
on the final SPEF, against release 1.1:

==================  ==============  ==============  ==============  ==============
Ends (ps)           800 MHz,        800 MHz,        900 MHz,        900 MHz,
                    placed          routed          placed          routed
==================  ==============  ==============  ==============  ==============
``disp_ready``      +100.5 to       +106.8 to       +48.0 to        +42.0 to
                    +20.9           +153.8          −26.9           +53.9
tile writes         +61.5 to +34.9  +61.9 to +43.0  +58.6 to −4.8   +49.5 to +45.7
write gates         +64.3 to +40.6  +75.7 to +45.2  +80.4 to +38.4  +76.7 to +60.4
new registers       +262.8          +222.8          +181.3          +138.0
==================  ==============  ==============  ==============  ==============

At 800 MHz the finish step's timer, which reads the platform's own via
values and is the more pessimistic, put ``disp_ready``'s path under the 10
ps margin (+0.3 ps), and its 23 SLVT swaps took that path's cells of the
credit logic; on the final SPEF it reads +153.8 ps. At 900 MHz the 97 SLVT
swaps took the setup of that timer from −33.3 to +10.3 ps.

The flow's final timing of the whole top on OpenROAD's SPEF: 800 MHz func
SS +21.9 ps, FF hold +7.4 ps, insertion 498.9 ps at SS (release 1.1: +20.4,
+7.4, 498.9); 900 MHz +10.5 ps, +6.9 ps, 559.9 ps (+10.3, +6.9, 559.3).

Both goal misses of run 032 are closed, and signoff/pending is empty
(commit a4fb622).
