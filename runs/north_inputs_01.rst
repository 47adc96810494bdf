North inputs after the first full pass
======================================

The top's second whole sign-off run (Top sign-off of the routed top) failed
setup at SS on 1,553 ``act_t*`` inputs, by 12.1 ps at worst, with hold met by
0.03 ps. The tile met its own ``act_in`` budget of 482 ps with 7.2 ps to
spare.

Cause
-----

Sign-off counts the top's 442 ps from the register nearest the mean clock
arrival of the top's own registers, 458.8 ps down the tree at SS with the
late derate, and captures in the tile behind a tile pin reached at 200.7 ps
with the early derate. Inside the tile alone both clock paths are about
215 ps long, so the 5% derates cost the north inputs some 20 ps more at the
top than in the tile. The worst path of the first run, as sign-off gave it::

    0.4588   u_ingress/g_group[5].in_group[6]$_DFF_P_/CLK   (reference)
    0.9008   input external delay  (+0.442)
    0.9300   u_tile4/act_in[149]                            (top buffer, 29 ps)
    0.8807   u_tile4/clk                                    (capture)
    0.9178   data required time
   -0.0121   slack (VIOLATED)

Inside the tile that bit went through three hold buffers (113.7 ps at SS)
while its hold slack at FF was 19.7 ps. Hold repair on estimated wires had
padded many chains past what setup allowed, and the stock setup repair in
the ECO, with buffer removal allowed, undid nothing (its steps were taken
back).

Fixes
-----

* The tile's ``act_in`` window was derived from the top's figures:
  498 ps late and -8 ps early (specification, Tile port budgets). The full
  window of -13 to 500 ps was tried on the routed tile and left the chains
  7 ps short at both edges after sizing.
* The stages before the tile's ECO keep the early edge at 0. The ECO sizes
  each buffer from a north pin to R0 for the lesser of its setup and hold
  slack beyond 3 ps, puts SLVT delay cells ahead of R0 where hold stays
  short, and does this twice on extracted wires, because a weak delay cell
  in the middle of a chain read 15 ps slower once its wires were routed.
* The top's ECO sizes its north port buffers the same way, and reads the
  constraints again after each extraction: with the reference register
  chosen before extraction, its timing read the north inputs 3.7 ps better
  than sign-off.
* SLVT cells on the last levels of the top's own register branches were
  tried, because the tiles' registers sit behind wire-heavy branches and a
  tile balanced at one corner was 8 to 15 ps early at SS and late at FF
  against the top's registers. They brought the top's registers some 15 ps
  earlier at SS, further than the tile pins' drivers could follow, and were
  taken off again.

Results
-------

The tile passed its whole sign-off run (27 checks) with the new window.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup at SS (north inputs)
     - Top hold at FF
     - Tile offsets SS, FF (flow)
   * - First full pass
     - -12.1 ps, 1,553 endpoints
     - +0.03 ps
     - -4.5 to +12.2, -5.6 to +8.9 ps
   * - Tile window and tuning
     - -5.8 ps, 1,413 endpoints, -2.0 ns in all
     - +0.48 ps
     - -12.4 to -2.6, -0.8 to +11.2 ps
   * - SLVT on one level of the top's register branches (flow only)
     - -1.7 ps
     - -2.8 ps on north inputs
     - up to +10.9, up to +16.1 ps
   * - SLVT on three levels (sign-off slack only)
     - -10.8 ps, 148 endpoints, -0.40 ns in all
     - met
     - +3.2 to +14.7, +4.5 to +14.7 ps
   * - Without SLVT, ECO timed against the reference on its wires (flow)
     - -5.5 ps, -0.16 ns in all
     - -0.0 ps
     - up to -12.5, up to +11.2 ps
   * - Same, north chains sized for hold first (committed, whole sign-off)
     - -9.1 ps, 357 endpoints, -1.06 ns in all
     - +1.3 ps
     - up to -12.5, up to +11.7 ps

The third configuration read hold 1.6 ps short at FF in sign-off on 18 north
inputs, where the router's timing had -0.0 ps. The top's ECO therefore sizes
the chains that stay under 3 ps of hold a second time, with setup allowed
11 ps below hold. The last configuration is the committed one, and its whole
sign-off run is recorded in Top sign-off after the north-input rework.

Every configuration left each tile's north inputs about 4 to 8 ps short in
setup at SS plus 1.8 times hold at FF, the exchange that a delay cell offers
between the corners. Sizing the chains and balancing the tile clock pins only
move the miss between the two edges and between tiles. What is left is the
derate on the two clock paths of some 430 ps, which only a shorter tree, in
the tile or at the top, can reduce. That stays open in ``signoff/pending``.

Not run: a tile tree with fewer levels. The flat timing and port skew
scripts were run only on the layout before this rework.
