Tile size against ENTRIES
=========================

To let the window depth be chosen from data, the tile was synthesized and
placed at other values of ``ENTRIES`` with the same scripts, the parameter
given to synthesis in a scratch run. The RTL and its default of 24 were not
changed. Placed counts include the tap cells and the buffers that placement
adds, the port buffers among them.

=======  ===========  =========  ===========  ============  ===========
ENTRIES  Synthesized  Cell area  Core         Placed cells  Placed WNS
=======  ===========  =========  ===========  ============  ===========
20       10,880       1,726.8    61.6 × 62.1  12,869        +62.6
24       13,312       2,110.6    68.0 × 68.0  15,780        +77.3
26       14,738       2,327.1    71.3 × 71.3  17,228        +65.6
27       15,347       2,422.3    72.7 × 72.9  18,002        +73.2
28       16,337       2,553.7    74.6 × 75.1  19,028        +67.5
=======  ===========  =========  ===========  ============  ===========

Cell area is in µm², the core in µm and slack in ps. Each entry adds about
680 synthesized and 770 placed cells to a tile, so about 6,200 placed cells
to the block.

Eight tiles hold 102,952 placed cells at 20 entries, 126,240 at 24, 144,016
at 27 and 152,224 at 28. The top synthesizes to 36,424 cells with the tiles
as black boxes. With about 8% added by placement and some 1,900 tap cells for
an outline at 45%, it places at about 41,200 cells, which gives a total of
about 193,400 at 28 entries and 185,200 at 27. 28 is then nearest the
193,000 of the requirements, and stays so unless the top places at more than
44,900 cells. The top's placed count is an estimate until the top is placed,
and clock tree and hold buffers come on top of every figure.
