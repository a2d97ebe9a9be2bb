Choice of ENTRIES from placed counts
====================================

``ENTRIES`` is set once to bring the placed total, eight tiles and the top,
nearest 193,000 instances. The first synthesis at 24 entries gave a tile of
13,312 cells, about 60% of the estimate of 22,000, and a top of 36,416 cells,
about twice its estimate, so the choice rests on placed counts of both
levels rather than on the estimates.

The tile was placed at each candidate size (``make place-tile``, 4 threads,
taps and port buffers included). The top was placed once with the global
select restructured for timing (``make place-top``), at 57,934 instances with
taps and its 1,568 tile drivers, not counting the eight tile instances.

=======  ===============  ==========================  ============
ENTRIES  tile, placed     total (8 tiles + 57,934)    from 193,000
=======  ===============  ==========================  ============
24       15,780           184,174                     -8,826
25       16,668           191,278                     -1,722
26       17,228           195,758                     +2,758
27       18,002           201,950                     +8,950
28       19,028           210,158                     +17,158
=======  ===============  ==========================  ============

25 entries is nearest. The clock tree and hold repair will add to both
levels, which moves the total toward 193,000 rather than away from it. An
earlier choice of 28, and then 27, rested on a top of about 41,000 and 49,600
placed cells, before the top's decision stage was restructured (+6,800 cells
in synthesis).

Placed tile timing at 25 entries: func WNS +68.7 ps, TNS 0 (SS, ideal clocks).
