Top, clock tree
===============

The placed top on the hardened tile's views was given its clock tree and
repaired (``make cts-top``), with the slow and the fast Liberty loaded
together and each tile's view of the same corner. The tree starts at the
output of the clock multiplexer (``u_clock_mux.u_mux_ao22``) and reaches the
eight tile ``clk`` pins and the top's 6,188 registers and clock gates. It is
built of LVT buffers (BUFx24 at the root, then BUFx24, BUFx16f, BUFx12, BUFx8,
BUFx6f and BUFx4). The tree builder reads each tile's own insertion from the
clock tree paths of the tile's timing view, so that the top's registers come
out delayed to the tiles' registers. The SDC is then read again behind the
tree, setup is repaired at SS with a margin of 25 ps, and hold at SS and FF
with ``scan_en`` free and a margin of 5 ps, as in the tile. The stage takes
about a minute on four threads.

The tree has 526 buffers on up to 13 levels, one of them a BUFx24 on the
``clk`` pin ahead of the multiplexer. Repair adds 429 buffers for
setup and 3,505 for hold, and changes the threshold of about 12,500 cells.

Choices
-------

The tree builder first moved the AO22 of the multiplexer 130 µm from the
``clk`` pin to the corner of the top's slot and gave it an SLVT threshold.
The multiplexer is now held in place as instantiated while the tree is
built. The tree then starts next to the pin, and its insertion at SS grew
by about 40 ps.

A bound on skew is an option of the tree builder alone, so the script takes
it from the tool layer in ``CLOCK_TREE_OPTIONS``. The tool layer does not set
it yet, and these runs passed a bound of 30 ps on make's command line.
Without it the builder spends skew on the paths from the far tiles, as
below.

=============================  ====================  ===================
Figure at SS (placement)       No bound on skew      30 ps bound
=============================  ====================  ===================
tile pin window (ps)           91.9                  20.3
top registers against tiles    +22.3                 −0.9
latest register (ps)           576.0                 523.9
func WNS (ps)                  +11.5                 +37.4
=============================  ====================  ===================

Each tile's ``clk`` pin hangs on one wire from the edge of the top's slot,
because the channels hold no cells. To T3 and T6 that wire is about 200 µm,
and on placement estimates it gives 340 to 354 ps of slew at the pin, above
the pin's own limit of 314 ps in the tile's view. The eight wires are given a
rule of twice the width and spacing on M4 to M7. Placement estimates do not
see the rule, so the figures below still show the single width.

Figures
-------

Each mode and corner is timed in a session of its own, on placement wires,
with the tree propagated (``make cts-top``). Clock figures are rising
arrivals without derates. A tile's registers are its pin arrival plus the
clock tree paths of its view at the pin's slew, the mean of the earliest and
latest taken as the tile's mean.

==============================  ============  ============
Figure                          SS            FF
==============================  ============  ============
func WNS / TNS (ps)             +37.4 / 0     +264.1 / 0
func hold (ps)                  +18.5         +7.0
shift WNS / TNS (ps)            +5,287.4 / 0  +5,514.1 / 0
shift hold (ps)                 +18.5         +7.0
tile pins (ps)                  274.7–295.0   175.1–230.1
tile pin window (ps)            20.3          55.1
tiles' registers (ps)           440.7–523.9   269.2–359.3
tiles' mean (ps)                476.8         305.8
top registers (ps)              469.0–486.2   281.3–301.8
top mean against tiles (ps)     −0.9          −17.4
latest register (ps)            523.9         359.3
spread of all registers (ps)    83.2          90.1
==============================  ============  ============

Cells after the stage: 59,298 logic cells, 8,310.6 µm², LVT 28.7%,
RVT 66.8%, SLVT 4.5%.

Misses
------

* The tile pin window at FF is 55.1 ps against 50. The far tiles' wires do
  not speed up with the buffers, and the tree is balanced at SS. The wider
  wires of the tile clocks should close most of the gap, but this can only be
  judged on extracted wires.
* The slew at the T3 and T6 ``clk`` pins is above the pin's limit on
  placement estimates, and 777 other pins miss the 320 ps slew limit. Almost
  all of them are the top's receivers of tile outputs and the tile inputs
  themselves, so the long nets between the top and the tiles miss the slew
  limit before routing (804 such pins after placement).
* The functional SDC gives the unused ``scan_clk`` pin no input delay, and
  the check for unconstrained inputs stops on it. The back end reads a
  run-time copy (``build/akita_iq/backend_func.sdc``) that adds the shift
  mode's treatment of the stopped clock until the SDC has it.
