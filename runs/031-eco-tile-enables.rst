Release 1.2: the tile enables as an ECO of release 1.1
========================================================

Configuration register 3 became the tile enables (doc/plan.rst, Release
1.2). The change was made as an ECO on each grade's routed top of release
1.1, built in the working folder from commit 749f84a's RTL and scripts; the
tile kept its layout and views. The records below come from ``make
GRADE=800 eco-top`` and ``make GRADE=900 eco-top`` at THREADS=6, whose
stages are the patched RTL's synthesis, the netlist patch, the ECO stage,
extraction, stage timing and the path report, and from ``signoff run
signoff/akita_iq_eco.toml --only ...`` on their layouts. The layouts of the
ECO stage's final version are those of commit 7886668 plus the save of the
placed stage.

The patch
---------

Synthesis of the patched RTL gave 42,961 cells at 800 MHz and 43,568 at
900 MHz (release 1.1's top: 44,583 and 43,513), with every register kept
by name. No tool computes
a functional patch, so ``flow/eco/patch_netlist.py`` finds it. It simulates
the routed netlist and the new one on shared random patterns, once with the
new registers at the values that hide the change (setting A) and once
random (setting B). In each round it takes the earliest nets of the new
netlist that the change alters but that equal a routed net in setting A,
gives that routed net the new logic (an AND or OR with the new register
where that is exact, else a copy of the new netlist's gates back to nets
that equal routed ones), and moves only the loads whose sinks stay equal.
It then proves the result: both netlists are built into one and-inverter
graph with a miter output for each of the 10,482 register inputs, clock
gate enables, tile pins and ports, and the SAT solver of the installed logic
tools decides each output. A counterexample becomes a pattern of the next
attempt.

=============================  ==================  ==================
Patch                          800 MHz             900 MHz
=============================  ==================  ==================
attempts until proven          5                   3
counterexamples used           533                 179
rounds in the last attempt     7                   3
cells added                    198 (17 registers)  151 (17 registers)
gates swept as dead            37                  0
nets whose pins changed        431                 276
=============================  ==================  ==================

The room nets of the plan do not exist as single nets in either routed
netlist: synthesis had merged each tile's room into its ranking and credit
logic. The first two rounds therefore find 37 or 38 level and room-like
nets of the tiles and give each one an AND or OR with its tile's enable, and the
later rounds copy small pieces of the credit and steering logic (1 to 43
cells each).

The ECO stage
-------------

``flow/eco/eco.tcl`` reads release 1.1's ``final.odb``, takes out the fill,
applies the patch, and places each new cell at the centre of the cells it
connects to (a new register at the centre of its loads), legalized with
every start cell locked. Each new register takes the leaf clock net and the
scan enable of the nearest start register on an ungated leaf, and goes into
the shortest of the top's chains after its nearest flop. Repairs work on new
and touched nets only, before the route on the placement's estimate and
after it on extracted wires; only nets whose pins changed lose their wires;
cells of paths still short of a 10 ps margin take their SLVT twins; the
rows are filled again.

=============================  ==================  ==================
ECO stage                      800 MHz             900 MHz
=============================  ==================  ==================
nets routed again              434                 341
router violations, after fill  0, 1                0, 1
SLVT swaps                     none needed         53 (−11.0 to +10.7 ps
                                                   in the stage's timer)
start cells moved              0                   0
top chains                     1,427 × 3, 1,426    1,427 × 3, 1,426
=============================  ==================  ==================

The one violation with the fill in place is the one of release 1.1's own
finish at the same place (a VSS obstruction on M2).

Timing of the new logic
-----------------------

Worst register-to-register paths at SS into each group of ends, from
``flow/eco/eco_paths.tcl``. The groups are ``disp_ready``, the tile write
registers, the enables of their clock gates, and the new registers. Placed:
the ECO's placed stage, before the route, against release 1.1's layout,
both on the placement's estimate of every wire. Routed: the ECO's final
layout against release 1.1's, each on its final SPEF.

==================  ==============  ==============  ==============  ==============
Ends (ps)           800 MHz,        800 MHz,        900 MHz,        900 MHz,
                    placed          routed          placed          routed
==================  ==============  ==============  ==============  ==============
``disp_ready``      +100.5 to       +106.8 to       +48.0 to        +42.0 to
                    +34.7           +34.3           −26.9           +62.4
tile writes         +61.5 to +34.5  +61.9 to +34.5  +58.6 to −4.8   +49.5 to +23.8
write gates         +64.3 to +38.5  +75.7 to +52.1  +80.4 to +38.4  +76.7 to +49.9
new registers       +225.1          +157.7          +181.3          +172.8
==================  ==============  ==============  ==============  ==============

At 900 MHz the placed stage misses on ``disp_ready`` and the tile writes;
the repair on extracted wires and the 53 SLVT swaps close them.

The flow's final timing of the whole top on the same SPEF: 800 MHz func SS
+22.5 ps (release 1.1 +20.4) and hold at FF +7.0 ps (+7.4); 900 MHz +12.4
ps (+10.3) and +6.9 ps (+6.9). Insertion at SS is 498.8 and 559.4 ps, as in
release 1.1.

What failed on the way
----------------------

* The first engine moved every load of a matched net, which broke the
  ``last_change`` registers that share those nets, and crept on for nine
  rounds and 610 cells. Loads now move only where an incremental
  simulation shows that no matched sink stops matching.
* Its inverter folding took ``xp33`` cells, which synthesis and repair
  bar; the drives below x1 were taken out of its choices.
* Placement-stage setup repair saw hundreds of false misses on the
  estimate of the start layout's long nets. Without it the new registers
  (SDFHx1) and an INVx1 drove 13 to 17 fF of wire, and the 900 MHz
  ``disp_ready`` read −363.5 ps and the tile writes −441.9 ps. The repair
  was restored, each new register is centred on its loads, and the repair
  on extracted wires and the SLVT swaps followed.
* A hold buffer sits between some flops of release 1.1's chains, so the
  stitching now follows buffers back from the next flop's scan input.
* The SLVT swaps took four clock gates, whose SLVT cells have no timing in
  the libraries read, and 416 register pins were left unclocked at 900 MHz;
  clock gates and cells without a timed twin are left out.
* The repairs moved two and three start cells by one site (the frozen
  placement check); every start cell is now locked from the patch on, and
  the stage fails if any start cell moved.
* Sign-off's equivalence check found 211 registers of the first 800 MHz
  patch (``disp_ready`` and tile 3's write registers) that random patterns
  had taken for equal. The proof and the attempts on its counterexamples
  followed, and random words now lean towards 0 or 1 in four words of
  five; with the proof alone, the 800 MHz patch still failed one output in
  each of six attempts until the leaning words came in.

Sign-off items run on these layouts
-----------------------------------

``signoff run signoff/akita_iq_eco.toml -D grade=900 --only equiv,frozen,goals``
on the proven patch: equiv PASS (6 of 6, on the layout before the start
cells were locked throughout); frozen PASS (7 of 7, the exceptions of
signoff/akita_iq_eco_frozen_900.toml) on the final layout; goals cells
added 189 (400; the patch's 151 and the repair buffers), removed 0 (20),
moved 0 (0), resized 53 (the SLVT swaps, no goal), nets rerouted 990
against 800, a miss. The same at 800 MHz (``--only frozen,goals``): frozen
PASS (7 of 7); cells added 216, moved 0, resized 0, and two misses, 37
cells removed against 20 (the swept gates) and 986 nets rerouted against
800. The router changes the wires of about 550 to 650
nets beside the 341 and 434 that it routes again, in the cells that those
nets cross. A comparison of each net's routing statements in release 1.1's
and the ECO's DEF at 900 MHz (a short script run once, not kept) found 789
changed nets, 647 of which kept their pins: 548 nets of the top's logic and
88 nets between the top and the tiles (57 into the tile receivers, 31 from
the tile drivers), the rest on the scan and clock leaves. Both misses stand
in signoff/pending; no attempt to hold the other nets' wires has been made
yet. The whole sign-off runs of both grades are run 032.
