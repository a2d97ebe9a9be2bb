Outline within its goals
========================

Run 023 met every limit of the specification, and only the two outline goals
kept both sign-off runs open: the tile of 73.278 × 73.440 µm (5,381.5 µm²
against 5,209 µm²) and the block of 361.632 × 246.240 µm (89,048 µm² against
88,381 µm²). The tile starts at 52% utilization, so its outline follows the
cell area that the floorplan counts, and the 315 feedthroughs had added
91.5 µm² to that count. Two causes were found in the tile's floorplan, and
the layout was built again on the frozen RTL.

Causes
------

The floorplan counted each carried net as synthesis' BUFx2 and a BUFx4 at
each of its two ports (0.277 µm²), while placement builds one buffer between
the pins and no port buffer there (``buffer_ports`` leaves the inputs alone,
and the output's buffer becomes the feedthrough). The buffer that placement
builds was an LVT BUFx12f (0.262 µm²), which the plan's own reach figures do
not call for: a hop of up to 115 µm lies within the 170 µm reach of a BUFx4f
(doc/plan.rst, Feedthroughs of the next tile's nets).

The core stood 1.08 µm inside the die on every side. Outside the rows lie
only the pins, 0.084 µm deep, and the wires that reach them on the pin's
layer. The margin had no derivation in the plan, and it took 155 µm² of the
tile's outline.

Attempts
--------

Each row is one build of the tile from its floorplan (``make finish-tile``,
4 threads) on the synthesized netlist of run 023. Setup is the flow's own at
SS on the final extraction, hold at FF.

==================  ===========  ======  =====================  ============  ===========
Feedthrough buffer  Counted as   Margin  Tile die (µm)          Setup (ps)    Hold (ps)
==================  ===========  ======  =====================  ============  ===========
BUFx12f (run 023)   BUFx2 + 2    1.08    73.278 × 73.440        +2.3          +3.2
                    port bufs            (5,381.5 µm²)
BUFx12f             BUFx2 + 2    0.432   71.982 × 72.144        +1.0          +1.3
                    port bufs            (5,193.1 µm²)
BUFx6f              as built     1.08    72.738 × 72.900        −7.1 (a)      +2.8
                                         (5,302.6 µm²)
BUFx4f              as built     0.54    71.388 × 71.820        −17.4 (a)     +4.2
                                         (5,127.1 µm²)
BUFx8               as built     0.54    71.334 × 72.360        −7.2          +1.1
                                         (5,161.7 µm²)
BUFx10              as built     0.54    71.604 × 72.360        −4.4          +2.4
                                         (5,181.3 µm²)
BUFx6f              as built     0.54    71.658 × 71.820        −2.9          +2.1
                                         (5,146.5 µm²)
==================  ===========  ======  =====================  ============  ===========

(a) Built before the fix of the placement script below, with 57 dangling
buffers on the inputs of some feedthroughs in the first build of the last
row, and possibly in these.

In every row below the first two, the worst paths are feedthroughs. The
flow's timing starts a feedthrough's input budget from its reference
register's clock at the late derate and ends its output budget at the early
derate, and gives no credit for the common clock path, about 30 ps in all.
Sign-off times both from the same clock path: the feedthroughs of the last
row pass at +28.2 ps in the tile's sign-off run, against +34.7 ps with the
BUFx12f of run 023. The setup column moves by some 5 ps from build to build
with the tree, so the buffers between BUFx6f and BUFx10 were judged on the
outline.

The last row is the layout of this run: one LVT BUFx6f a feedthrough,
counted as built, and a margin of 0.54 µm (two rows). A BUFx12f alone at a
margin of 0.432 µm would also meet the goal, with 0.3% to spare.

Placement script
----------------

The first build of the last row left 57 BUFx2 cells on carried inputs with
no load, which the flat timing check found as 471 nets without parasitics
(against 18 in run 023) and failed on. Given the feedthrough's cell at the
floorplan, timing-driven placement had put a buffer of its own behind some
of them, and the placement script removed only the buffer next to the
output's. It now follows such a chain back to the input pin's net. The final
tile has one cell with an unloaded output, a full adder's unused carry, as
in run 023.

Results
-------

The tile and the top were built again (``make finish-tile views-tile``, 8
threads, then ``make finish-top``, 6 threads), and ``make -k checks``,
``make virus-activity`` and ``make check-ir`` ran on the final layouts.

The first top of this run kept the placement that it had made on the tile's
views before the placement script's fix: the top's placement read the
tile's LEF and Liberty without listing them among its inputs, so only its
later stages were redone, and that top read +33.9 ps at SS. A build from a
clean checkout (``make handoff`` at 4 threads, commit c49f17d) placed the
top anew and differed from it. With the views listed (commit 3327143) the
top was built again at 6 threads, and its final DEF, netlist and SPEF are
byte for byte those of the clean build. That top (+16.8 ps at SS, +5.3 ps in
the flat timing) failed the sign-off electrical check (Sign-off, below), and
the top was built once more with the fix of commit 1bcde9c. The figures
below are those of that last build, whose tile is unchanged.

=====================================  ==================  ==================
Figure                                 Run 023             Run 024
=====================================  ==================  ==================
tile floorplan count (µm²)             2,635.6             2,594.2
tile die (µm²)                         5,381.5             5,146.5
top die (µm)                           361.632 × 246.240   356.880 × 239.760
top die (µm²)                          89,048              85,566
channels, columns / rows (µm)          9.906 / 8.640       9.942 / 8.088
top's own cells at the floorplan       46.9%               47.3%
tile func SS setup / FF hold (ps)      +2.3 / +3.2         −2.9 / +2.1
top func SS setup / FF hold (ps)       +10.1 / +8.6        +17.4 / +7.2
flat func SS setup / FF hold (ps)      +10.1 / +5.9        +17.4 / +7.2
skew at SS / FF (ps)                   66.2 / 39.0         43.3 / 31.0
insertion at SS (ps)                   512.8               510.1
tiles' register means, SS (ps)         23.9                13.9
tile clock pins, SS (ps)               38.9                35.3
top pins over the slew limit, route    0                   0
M6 global use                          24.5%               25.2%
IR at 1.2 times, worst tile (mV)       14.46               16.10 (T0, VSS)
IR at 1.2 times, top's cells (mV)      17.82               15.18
cells of the block                     220,707             221,735
placed instances                       202,328             201,620
=====================================  ==================  ==================

The flat timing's worst path at SS runs from the ``flush_age`` input to the
global select (+17.4 ps), and paths into the tiles keep +32.6 ps. The worst
tile's drop rose by 1.6 mV, to T0's VSS at 2.30% against 3%, with the M6
pairs now every 15.984 µm, a fifth of the shorter slot. This was not
analysed further. The top's own cells keep column 0 at 112.080 µm, so their
rows are fewer and their share at the floorplan rises from 46.9% to 47.3%.

Sign-off
--------

The tile's whole run on this layout (``signoff run signoff/slow_tile.toml
-j 5 --record``) ends in SIGNOFF PASS with 27 checks passing: setup +22.3
ps, hold +7.4 ps, static IR 0.27% on each rail at 6.01 mW, DRC clean in the
36 of 64 windows that the deck drew, LVS, coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20, and the outline goal at 5,146.5
µm². Its first run, before the pending row went, failed only ``goals``
(nothing failed under the row) and ``record`` (the die area differed from
the recorded 5,381.5 µm²).

The top's first whole run on this layout (``-j 8``) failed only its
electrical check, every other check passing:

::

    fail slew/func/SS: 8 pins over; worst u_global_select.gen_candidate[7].u_candidate_gate.u_icg/SE 0.3361 ns (at most 0.32)
    fail slew/shift/SS: 8 pins over; worst u_global_select.gen_candidate[7].u_candidate_gate.u_icg/SE 0.3361 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Both causes lie in the top's flow and not in the outline. The scan enable
is held by case analysis, so only placement's repair, which frees it,
buffered its tree, and on placed wires. Once routed, its wires took eight
clock gates' enables past the limit. Run 023 passed with less wire there.
Stitching had connected each scan output straight to the last flop of its
chain and removed the port buffer that ``buffer_ports`` had put on the tied
output. Where that flop's output also feeds logic, as at chain 0 here, the
port meets logic. In run 023 a hold buffer stood there by chance. Commit
1bcde9c keeps the port buffer on the chain at the top, and the route step
runs ``repair_design`` with a 10% slew margin on the global routes with
``scan_en`` and ``test_mode`` free. The tile's final DEF did not change.
On the rebuilt top, ``signoff run --only electrical`` passes in every mode
and corner, the worst slew 0.2746 ns at SS.

The whole runs of both levels on the rebuilt layouts are those of ``make
signoff`` from a clean checkout (runs/025).
