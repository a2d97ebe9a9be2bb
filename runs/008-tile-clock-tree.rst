Tile, clock tree and hold margin
================================

The placed tile at ``ENTRIES`` = 25 was given its clock tree and repaired
(``make cts-tile``), with the slow and the fast Liberty loaded together. The
tree starts at the ``clk`` pin on the south edge and is built of LVT buffers
(BUFx12 at the root, then BUFx12, BUFx8, BUFx6f and BUFx4), with clock wires
priced on M5. The SDC is then read again behind the
tree, so that the port budgets count from the mean clock arrival. Setup is
repaired at SS, and hold at SS and FF with ``scan_en`` free, so that the scan
paths into the SI pins are repaired in the same pass as the functional ones.
The stage takes about 20 s on four threads.

The tree has 360 buffers on six levels for 3,558 scan flops and 25 clock
gates. The tree builder reports 188 to 200 ps of insertion and 11.7 ps of
skew at SS on its own estimate. Areas in this record and the next are logic
cell area, with taps and fill left out.

Hold margin
-----------

Beyond the 10 ps hold uncertainty of the SDC, the repair was given a margin of
its own, because hold inside a block reads a few picoseconds worse in flat
timing than in the block alone. Three margins were tried on the same tree.

===========  ============  ===============  ===========  =============
Margin (ps)  Ends below    Hold buffers     Cells        Area (µm²)
             the margin
===========  ============  ===============  ===========  =============
0            144           264              16,532       2,712.4
5            1,316         1,922            18,190       2,833.4
10           2,526         2,120            18,388       2,848.2
===========  ============  ===============  ===========  =============

Most of the ends between 0 and 5 ps are scan paths from a flop's QN to the SI
pin of its neighbour in the chain, which the chain order keeps short. The
margin of 5 ps is kept, near the 4 to 6 ps by which flat timing has read
hold inside ASAP7 blocks worse than the block alone. It costs 1,658 buffers
and 121 µm² (4.5% of the tile's cell area) over no margin.

Figures
-------

Setup repair after the tree was later given a margin of 25 ps (see the
routing record), which added 40 buffers and left the tree as it was. The
figures below are from that run. Each mode and corner is timed in a session
of its own, on placement wires, with the tree propagated (``make cts-tile``).
Clock figures are register arrivals without derates.

=====================  ============  ============  ============  ============
Figure                 func SS       func FF       shift SS      shift FF
=====================  ============  ============  ============  ============
WNS (ps)               +47.4         +338.8        +5,297.4      +5,588.8
TNS (ps)               0             0             0             0
hold (ps)              +20.5         +5.9          +20.5         +5.9
insertion (ps)         175 to 200    99 to 115     175 to 200    99 to 115
mean arrival (ps)      186.5         105.9         186.5         105.9
skew (ps)              24.3          16.5          24.3          16.5
=====================  ============  ============  ============  ============

The worst setup path runs from ``fl_age`` through the free-entry count to
``cr_free``. The worst hold end at FF is a write input into an entry register
(``wr_age[8]`` to ``gen_entry[12].entry_fields[72]``).

Cells after the stage: 18,236 logic cells (15,886 after placement), 2,835.9 µm²,
LVT 22.7%, RVT 76.9%, SLVT 0.4%. The tree fits the tile's 200 ps of insertion
at SS and its 40 ps of skew.
