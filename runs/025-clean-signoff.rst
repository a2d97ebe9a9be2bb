The whole sign-off from a clean checkout
=======================================

``make signoff`` ran once on a clean checkout of commit 1bcde9c, beside the
project's working folder so that the lock check could compare, with an empty
home folder and no build folder (``make THREADS=6 SIGNOFF_JOBS=8 signoff``).
It rebuilt both levels from synthesis to GDS, ran the sign-off command on
the tile and then on the top with ``--record``, made the virus activity and
ran the project's own checks and IR check. It took 85 minutes and ended with
exit status 0.

Result
------

==========================  ===========================  ===========================
Figure                      slow_tile                    akita_iq
==========================  ===========================  ===========================
verdict                     PASS, 27 checks              PASS, 29 checks
setup / hold slack (ps)     +22.3 / +7.4                 +20.1 / +7.7
worst slew at SS            0.0968 ns (limit 0.11)       0.2746 ns (limit 0.319)
power in the burst          6.01 mW                      70.28 mW, tiles included
static IR                   0.27% VDD, 0.27% VSS         1.36% VDD, 1.44% VSS
DRC, LVS                    pass (36 of 64 windows),     pass (173 of 864 windows),
                            pass                         pass
coverage                    100%, 100%                   100%, 99.1%
mutants                     30 of 30, 20 of 20           29 of 30, 20 of 20
outline goal                5,146.5 µm² (5,209)          85,566 µm² (88,381)
==========================  ===========================  ===========================

Both runs compared the project's copies of the locked limits with the lock
(``lock`` passes), and the top's ``levels`` check read the tile's PASS. The
top's surviving mutant is the grant gate that doc/verification.rst lists.
The project's own checks that followed all pass: scan shift through the 36
chains, four-state control outputs, SLVT share (4.1%), utilization (52.0%
at the start), channels, the flat clock (43.3 ps of skew at SS and 31.0 ps
at FF, insertion 510.1 ps), flat timing (+17.4 ps of setup at SS and +7.2
ps of hold at FF in functional mode), and the IR drop of every placement at
1.2 times the virus power (worst 16.10 mV, 2.30%, at T0's VSS).

The final DEFs, netlists and SPEF of both levels are byte for byte those of
run 024's last build, so the layout figures of run 024 stand. ``make
handoff`` then ran on a clean checkout of commit 3704267 with an empty home
folder (4 threads, 11 minutes) and wrote the 27 views and their manifest,
again from final DEFs, netlists and SPEF byte for byte those of this run. The record
check is not applicable to a run with ``--record``, which writes the figures
to runs/signoff.csv instead of comparing them.

Report excerpts
---------------

The check lines and verdicts of the two runs, from the output of ``make signoff``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        5 of 5 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  slack        30 of 30 items passed, 103 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 168 s
    PASS  routing      5 of 5 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  clocks       10 of 10 items passed, 449 s
    PASS  constrained  19 of 19 items passed, 449 s
    PASS  sdc          20 of 20 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  bench        15 of 15 items passed, 601 s
    PASS  drc          3 of 3 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  power        3 of 3 items passed, 832 s
    PASS  ir           2 of 2 items passed, 853 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slow_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  crossings    2 of 2 items passed, 200 s
    PASS  macros       7 of 7 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 625 s
    PASS  parasitics   3 of 3 items passed, 731 s
    PASS  electrical   13 of 13 items passed, 731 s
    PASS  slack        36 of 36 items passed, 733 s
    PASS  corners      11 of 11 items passed, 733 s
    PASS  bench        16 of 16 items passed, 755 s
    PASS  equiv        6 of 6 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 888 s
    PASS  coverage     3 of 3 items passed, 1007 s
    PASS  routing      6 of 6 items passed, 1237 s
    PASS  gatesim      24 of 24 items passed, 1615 s
    PASS  power        4 of 4 items passed, 1759 s
    PASS  ir           2 of 2 items passed, 2179 s
    PASS  drc          3 of 3 items passed, 2809 s
    PASS  mutants      2 of 2 items passed, 2892 s
    PASS  exceptions   3 of 3 items passed, 3419 s
    PASS  clocks       10 of 10 items passed, 3419 s
    PASS  constrained  19 of 19 items passed, 3420 s
    PASS  sdc          21 of 21 items passed, 3420 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS akita_iq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
