Commits of runs 001 to 011
==========================

runs/runs.csv gave ``uncommitted`` as the commit of runs 001 to 011. Each
of them was made before the commit that recorded it, on a working tree, so
the commit that the figures come from had to be found again. Runs 012 and
013 have no rows in the table.

Each candidate commit, taken from the history, the commit messages and the
run records, was exported into a folder of its own and rebuilt as far as
its run went, at four threads. Each stage is a make call of its own,
because the top's makefile picks the tile's views when it is read:

.. code-block:: text

   git archive COMMIT | tar -x -C build/history/COMMIT
   make -C build/history/COMMIT place-tile
   make -C build/history/COMMIT place-top

A row names a commit only where that commit's tree gives the run's figures
again to the last digit. The flow repeats itself exactly where its inputs
are the same, as the rebuilds below show. Where no commit does, the row
says ``not recorded``.

==================================  =========  ===========================================
Rows                                Commit     Ground
==================================  =========  ===========================================
001, tile synthesis                 not        at ``ENTRIES`` 24, which no commit holds.
                                    recorded   The RTL was first committed at d5011f0,
                                               with 28.
002, top synthesis                  a435471    rebuilt: 36,416 cells, 5,204.4 µm² and
                                               −163.4 ps on the same path
003, tile placement                 not        at 24 entries as run 001, and the first two
                                    recorded   columns are earlier states of the scripts
004 at 20 entries                   not        a scratch value given to synthesis
                                    recorded
004 at 28 entries                   not        a435471 gives 16,270 cells, +65.7 ps and
                                    recorded   3,042 µm², against 16,337, +67.5 and 3,036
005 on the provisional tile         not        an earlier netlist of 38,734 cells, by the
                                    recorded   run's own record
005 on the placed tile's views      d0d9fc7    rebuilt: +31.9, +5,350.0 and −7.9 ps,
                                               49,646 cells of 7,037 µm², die 360.0 ×
                                               254.3 µm
006 at 25 entries                   a1fbc69    rebuilt: +68.7 ps
007 after the decision restructure  dafc9cb    rebuilt on the tile at 27 entries: +77.7,
                                               +5,382.9 and −13.0 ps, 57,934 cells of
                                               8,035 µm². a1fbc69, with the tile at 25,
                                               gives +74.3 ps.
007 on the routed tile's views      ad2840d    rebuilt: +101.0, +5,379.8 and −4.5 ps.
                                               524447b gives the same.
008 at hold margins of 0 and 10 ps  not        trials at margins that no commit holds
                                    recorded
008, tile clock tree                96bd853    rebuilt: all four modes and corners,
                                               2,834.2 µm²
009, first route                    not        the scripts before the setup margin and
                                    recorded   before the constraints were read behind
                                               the wires
009, global and detailed route      96bd853    rebuilt: +39.9 and +7.0 ps on global
                                               routes, all four routed figures,
                                               2,873.2 µm²
009, sign-off                       96bd853    sign-off's run on that build's final DEF,
                                               not run again here
010, top clock tree                 not        524447b gives +34.8 ps, hold +21.3 ps,
                                    recorded   8,299.8 µm² and a tile pin window of
                                               29.4 ps, against +37.4, +18.5, 8,310.6 and
                                               20.3, from the same tile and top netlists
011, top global route               not        starts from run 010's clock tree
                                    recorded
==================================  =========  ===========================================

The rows of run 007 have no record of their own. Run 006 describes the
placement after the restructure, and the README the placement on the
routed tile's views. The trial row of run 016 (M6 pairs at a quarter slot)
stays ``uncommitted``, because that trial was never committed.

Not checked
-----------

Runs 001, 003 and 004 at 20 entries were not rebuilt with the parameter
changed by hand, since no commit could hold them. The sign-off rows of run
009 were not run again. The global route of run 011 was stopped early on
524447b, because its clock tree already differed from run 010's.
