Tile, the V0 marker of the detailed route
=========================================

The tile's whole sign-off run 015 failed DRC on one marker of rule
V0.M1.AUX.3 at (23.52, 55.75) µm. The rule asks that the M1 over each V0 cut
in a cell has exactly the cut's width on two opposite sides. The same run of
the DRC check on the unchanged build at commit c1d7a3e
(``signoff run signoff/slow_tile.toml --only drc``) gave the marker again.

Cause
-----

The marker sits on the A2 pin of ``_15020_``, an AOI21x1 placed flipped at
(23.328, 55.620) µm. The pin's M1 has a tab over the cut that is exactly as
tall as the cut. Net ``_04423_`` ran an 18 nm M1 wire across the tab between
two V1 landings, and the router filled the 7 nm notches between that wire and
the pin's wide part with two patches. The merged M1 then reaches past the cut
on all four sides. Without the patches the tab's top and bottom edges would
still meet the cut beside the wire. This follows from the shapes and was not
run.

The detailed route put the shapes there. The clock-tree DEF holds no wire
of the net, and the routed DEF (``build/slow_tile/route.def``) already holds
both patches. Fill and the final DEF leave the net as it is, and the DRC
check found every wire of the database in the GDS, so the merge adds
nothing.

.. code-block:: text

   - _04423_ ( _15074_ B ) ( _15020_ A2 ) ( _15015_ Y ) + USE SIGNAL
     + ROUTED M1 ( 23517 55737 ) RECT ( 9 26 16 47 )
     NEW M1 ( 23517 55737 ) RECT ( 9 -11 16 8 )
     ...
     NEW M1 ( 23517 55754 ) ( * 55773 )
     NEW M1 ( 23517 55737 ) ( * 55754 )

The tile's route script had let the detailed route start at M1, although the
global route and the tile's layer settings start at M2. The route thus held
7,095 short M1 wires, 128 µm in all, and 112 M1 patches. Run 012 routed with
the same setting, and its layout put no such patch in the windows that the
deck drew.

Fix
---

The detailed route now starts at ``min_routing_layer`` (M2), as the global
route does, and M1 is used only inside the pins (commit b495f4e). The tile
was rebuilt from its clock-tree database (``make finish-tile views-tile
THREADS=4``, about a minute). The routed DEF has no M1 wire and no M1 patch,
and net ``_04423_`` now lands on the A2 pin with a V1 alone.

The sign-off DRC check on the rebuilt GDS reads:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 402 s
           fail pending/*: nothing fails under the pending row slow_tile:drc: remove the row
           note: the deck ran on 36 of the die's 64 windows; --seed draws others

The row is removed from signoff/pending. A second draw of windows
(``--seed 2``) passes too, and the two draws cover 50 of the 64 windows.

Results
-------

The "before" column is run 015 (commit a2314fc). Its route and DRC figures
come from that build, judged again at commit c1d7a3e. The "after" column is
the rebuild at commit b495f4e. Each sign-off run had ``-j 4`` and an
``--out`` folder of its own under ``build/``.

==================================  =================  =================
Figure                              Before             After
==================================  =================  =================
M1 wires of the router              7,095, 128 µm      0
M1 patches of the router            112                0
router violations                   0                  0
DRC markers judged                  1 (V0.M1.AUX.3)    0
DRC markers of stock rules          11,981 in 12       12,089 in 9 rules
                                    rules
signal wire length (µm)             127,164            126,922
sign-off setup / hold slack (ps)    +48.5 / +5.9       +46.7 / +4.8
routing, LVS                        pass               pass
==================================  =================  =================

The stock rules M1.S.4-5, M1.S.6 and V1.S.4 (69 markers before) no longer
show now that the router draws no M1. M4.S.3 to M4.S.5 rose from
1,410 to 1,588 markers with the new route. None of these rules is judged.

The after figures come from ``signoff run signoff/slow_tile.toml`` with
``--only drc``, ``--only drc --seed 2``, ``--only routing,lvs`` and
``--only slack``. Setup and hold pass in every mode and corner.

Not run
-------

No whole sign-off run was made, so power, IR, electrical, equivalence and
the function checks were not repeated on the rebuilt tile. Fourteen of the
64 windows were drawn by neither DRC run. The top was not rebuilt on the new
tile views.
