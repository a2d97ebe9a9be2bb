Both grades signed off from clean checkouts
===========================================

``make signoff`` ran once for each grade on a clean checkout beside the
project's working folder, so that the lock check could compare, with an
empty home folder and no build folder:

* 800 MHz: commit 307daca, ``make GRADE=800 THREADS=6 SIGNOFF_JOBS=4
  signoff``, 2 h 15 min, exit 0.
* 900 MHz: commit 1acd950, ``make GRADE=900 THREADS=6 SIGNOFF_JOBS=5
  signoff``, 1 h 56 min, exit 0.

Commit 1acd950 only adds the frozen tile outline to the floorplan, which
leaves the 800 MHz tile as it was: rebuilt from commit 1acd950 in the
working folder, its final DEF, netlist, abstract and timing views are byte
for byte those of the clean run of commit 307daca, and its SPEF differs
only in the date of its header, so the top's inputs did not change. Each run rebuilt both levels from
synthesis to GDS, ran the sign-off command on the tile and then on the top
with ``--record``, made the virus activity at the grade's period, and ran the
project's own checks and IR check.

Before these, a clean run of commit a03ef00 failed at 800 MHz on one tile
output's slew (``cd_payload[17]``, 111.8 ps against 110 ps, where the flow's
timer read 105.9 ps on the same SPEF; fixed in commit 4826c09), and its
900 MHz layouts had a tile of 71.496 µm against the frozen 71.658 µm (fixed
in commit 1acd950). At 900 MHz with the tile of commit 4826c09 the flat
skew read 104.1 ps (fixed in commit 307daca). Those runs were stopped.

Result
------

==========================  ==================  ==================  ==================  ==================
Figure                      slow_tile, 800 MHz  akita_iq, 800 MHz   slow_tile, 900 MHz  akita_iq, 900 MHz
==========================  ==================  ==================  ==================  ==================
verdict                     PASS, 27 checks     PASS, 29 checks     PASS, 27 checks     PASS, 29 checks
setup at SS (ps)            +28.5               +26.8               +27.4               +10.9
hold at FF (ps)             +7.7                +7.4                +6.7                +6.9
flow's setup SS / hold FF   +28.4 / +7.7        +20.4 / +7.4        +27.6 / +7.1        +10.3 / +6.9
(ps)
worst slew at SS (ns)       0.0912 (0.11)       0.2877 (0.319)      0.0913 (0.11)       0.3071 (0.319)
port registers from the     9.6                 10.8                13.2 (55.6)         33.2 (55.6)
mean at SS (ps)
power in the burst (mW)     6.15                70.76               6.97                80.62
static IR, VDD / VSS        0.26% / 0.28%       1.35% / 1.47%       0.27% / 0.29%       1.63% / 1.76%
DRC windows, LVS            36 of 64, pass      173 of 864, pass    36 of 64, pass      173 of 864, pass
coverage, lines / branches  100% / 100%         100% / 99.1%        100% / 100%         100% / 99.1%
mutants, all / control      30/30, 20/20        29/30, 20/20        30/30, 20/20        29/30, 20/20
outline goal (µm²)          5,146.5 (5,209)     85,566 (88,381)     5,146.5 (5,209)     85,566 (88,381)
==========================  ==================  ==================  ==================  ==================

The flow's figures are its final stage timing of the same layouts on the
same SPEF. Hold agrees within 0.4 ps everywhere, setup within 0.6 ps at
the tiles and at the 900 MHz top, and the 800 MHz top's flow reads 6.4 ps
less than sign-off, more than the 5 ps asked. Both timers have the same
worst path there, ``flush_age[2]`` to ``u_flush_control.flush_filter_age[1]``:
the reference register's arrival is 510.1 ps in the flow and 508.3 ps in
sign-off (the two timers pick different registers nearest the mean), and
the data take 478.1 ps in the flow against 472.3 ps in sign-off on the
same SPEF, 1.2% more in the flow's delay calculation. That difference was
not mended and stands as a listed weakness: the flow is the pessimistic
side. The tile's port registers at 900 MHz were not taken from its report
here; its clocks check passed. The figure in the table comes from
``signoff run signoff/slow_tile.toml -D grade=900`` in the working folder
at commit 7ffc7cc (run 032, SIGNOFF PASS), on a tile built from the files
of commit 1acd950: the latest port register at SS arrives 13.2 ps after
the mean, against 55.6 ps.

The project's own checks that followed pass at both grades:

==========================================  ====================  ====================
Check                                       800 MHz               900 MHz
==========================================  ====================  ====================
scan shift, 36 chains                       pass                  pass
four-state control outputs                  pass                  pass
SLVT share (block)                          6.5%                  8.3%
starting utilization (tile)                 52.0%                 51.8%
channels                                    9.942 / 8.088 µm      9.942 / 8.088 µm
flat clock: skew SS / FF (ps)               51.9 / 52.8           83.2 / 47.2
flat clock: insertion SS / FF (ps)          498.9 / 322.6         559.3 / 331.6
flat timing: func setup SS, hold FF (ps)    +20.4, +7.4           +10.3, +6.7
flat timing: shift setup SS (ps)            +5,309.7              +5,420.0
the flush compare's rewrite                 proven equal          proven equal
IR at 1.2 times, worst placement (mV)       15.85 (T0, VSS)       16.83 (T0, VSS)
IR at 1.2 times, top's cells (mV)           15.08 (VSS)           17.67 (VSS)
==========================================  ====================  ====================

``make GRADE=800 handoff`` and ``make GRADE=900 handoff`` then ran in the
same clean checkouts, after the sign-off runs, and wrote the 27 views and
the manifest of each grade from those layouts (about a minute each, the
layouts being built). The only file of either checkout that differs from its
commit is runs/signoff.csv, which the sign-off runs' ``--record`` wrote,
so the manifests say "with uncommitted changes"; the rows written are
committed after these runs.


Report excerpts
---------------

The check lines and verdicts of the four runs, from the output of ``make
signoff``:

::

    signoff 1.6d: slow_tile-800 (block, asap7); logs in build/signoff/slow_tile-800
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 78 s
    PASS  equiv        5 of 5 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  slack        30 of 30 items passed, 311 s
    PASS  clocks       10 of 10 items passed, 845 s
    PASS  coverage     3 of 3 items passed, 852 s
    PASS  power        3 of 3 items passed, 947 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1167 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1243 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slow_tile-800: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    signoff 1.6d: akita_iq-800 (block, asap7); logs in build/signoff/akita_iq-800
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  electrical   13 of 13 items passed, 1565 s
    PASS  slack        36 of 36 items passed, 1568 s
    PASS  coverage     3 of 3 items passed, 1707 s
    PASS  power        4 of 4 items passed, 2312 s
    PASS  ir           2 of 2 items passed, 2778 s
    PASS  clocks       10 of 10 items passed, 4492 s
    PASS  drc          3 of 3 items passed, 5812 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5826 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS akita_iq-800: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    signoff 1.6d: slow_tile-900 (block, asap7); logs in build/signoff/slow_tile-900
    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        30 of 30 items passed, 186 s
    PASS  equiv        5 of 5 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 474 s
    PASS  clocks       10 of 10 items passed, 649 s
    PASS  power        3 of 3 items passed, 810 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  drc          3 of 3 items passed, 912 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 996 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slow_tile-900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    signoff 1.6d: akita_iq-900 (block, asap7); logs in build/signoff/akita_iq-900
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 582 s
    PASS  electrical   13 of 13 items passed, 1218 s
    PASS  slack        36 of 36 items passed, 1221 s
    PASS  coverage     3 of 3 items passed, 1721 s
    PASS  power        4 of 4 items passed, 2719 s
    PASS  ir           2 of 2 items passed, 2996 s
    PASS  clocks       10 of 10 items passed, 4561 s
    PASS  drc          3 of 3 items passed, 5004 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5060 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS akita_iq-900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

