SLVT clock cells and north chains
=================================

With LVT clock cells the top's north inputs missed setup at SS by 9.1 ps on
357 ``act_t*`` inputs (``make signoff`` of commit b1f0ce1). Two attempts had
missed it, the sizing of the north chains (North inputs after the first full
pass) and a shorter or designed tree (Clock rework trials). Both found the
same cause: the 5% derates take about a tenth of the clock insertion from the
north window, and each tile's registers come later at FF than at SS against
the top's, which costs the north inputs hold that a delay cell buys back at
about twice its price in setup. This third attempt changes the flavour of the
clock cells and of the north chains, since SLVT delay both is shorter and
grows less from FF to SS. On the way, four faults of the flow came to light
that had hidden or added to the miss, and each was fixed.

All trials ran the whole flow of both levels on this machine, tile stages on
four threads and routes on eight, as ``make signoff`` does.

Clock cells
-----------

On the tile's committed placement the tree builder gave, at SS and FF, with
placement estimates:

.. list-table::
   :header-rows: 1

   * - Tile tree
     - ``clk`` at the registers, SS
     - Mean, SS and FF
     - Leaf buffers, depth
   * - LVT buffers and gates (flow)
     - 215.4 to 226.4 ps
     - 234.0 and 144.3 ps
     - 217, 6 to 7
   * - SLVT buffers, LVT gates
     - 177.2 to 192.1 ps
     - not read
     - 270, 5
   * - SLVT buffers and gates
     - 171.2 to 186.7 ps
     - 188.7 and 123.7 ps
     - 270, 5 to 6

The tile's tree grows 1.53 from FF to SS with SLVT cells and 1.62 with LVT. At
the top on its committed placement, SLVT buffers reached the tile pins at
about 206 ps in place of 230 ps at SS. Synthesis keeps mapping the clock gates
to LVT, and the clock tree stage of each level gives them their SLVT twins.

The first build with SLVT clock cells alone (run *clocks* below) left the top
3.0 ps short on 116 inputs, where LVT had left it 9.1 ps short on 357.

North chains
------------

A north chain is padded for hold at FF and pays the padding's SS delay in
setup. The kit's buffers grow from FF to SS (at 1 fF, SS 15 ps slew, FF 10 ps)
by:

.. list-table::
   :header-rows: 1

   * - Cell
     - LVT
     - SLVT
   * - BUFx2, BUFx4, BUFx6f
     - 1.85, 1.80, 1.79
     - 1.73, 1.67, 1.68
   * - HB1xp67 to HB4xp67
     - 1.91 to 1.94
     - 1.78 to 1.80

The ECO of each level therefore gives every cell of a north chain its SLVT
twin before it sizes the chain, and sizes it from SLVT cells alone. In the
tile that took 923 cells to SLVT, and the tile's own sign-off setup went from
+0.4 to +4.3 ps with hold at +5.0 ps.

The top's ECO then left 715 LVT cells in its chains, because hold repair ran
after the tuning with its 5 ps margin and padded them again. The chains' cells
and nets are now held while the repairs run.

Tile clock flavours
-------------------

In that build the ECO's first round found tiles up to 13.4 ps early at SS.
Resizing a tile pin's driver needs new routes, which moved the tiles by more
than the sizing gained, so each ECO round now picks the flavour, LVT or SLVT,
of every cell that clocks one tile pin alone. A twin keeps the footprint and
the wires, and an LVT cell is 5 to 8 ps slower at SS and 2 to 3 ps at FF, so
the choice moves a tile about three times as far at SS as at FF. The first
round then brought the worst tile at SS to -4.2 ps, but sign-off read the top
4.2 ps short, where the router read 1.8 ps.

Extraction
----------

On that layout a clock net read 16.56 fF in the router's extraction and
18.30 fF in sign-off's, and the mean clock arrival at the top's registers came
out at 405.0 ps at SS with the router's SPEF and 415.0 ps with sign-off's. The
ECO had balanced the tiles and sized the north chains against clocks that
sign-off did not see. OpenROAD's extractor on a DEF of the layout, with the
kit's rules and via resistances, gave sign-off's 123,950 segments and 95,703
couplings and its mean arrival to 0.01 ps. The route, ECO and view stages of
both levels now extract so (``flow/common/extract.tcl``), in about 10 s for
the top.

North edge rail
---------------

Sign-off's IR check then failed on VSS at a port buffer on the north edge,
where the LVT build had read about 3 mV (run *extraction*, and 2.35% in run
*flavours*)::

    FAIL  ir           1 of 2 items passed, 479 s
            fail drop/VSS: 2.9304 % (at most 1.8), 20.5 mV at input1090 (46.656, 132.84)

The top's rows ran up to the die's north edge, so the rail there lay half
outside the die, and pdngen placed none of its 312 via stacks
(``3_pdn/failed_vias.rpt``). The cells of the top row drew their VSS current
along 800 um of M1 to the east end. The builds with SLVT chains put 487 cells
into that row, where the LVT build had 122. The rows now stop one row under
the north edge, and every stack is placed.

Views
-----

The views' output tables started their load axis at the output net's own
load, which each output also carried as pin capacitance. OpenSTA adds that
capacitance to the load above, so the top timed the old views right, but a
reader that leaves it out read five of the top's outputs up to 14 ps early and
the view check failed. The view step now starts every output's load axis at
zero and gives outputs no capacitance, which reads the same in both kinds of
timer. The top's slack through the tile views moved by under 0.05 ps, and the
view check passes at every level and corner (reversed, the shift failed it
at every corner of the top).

Runs
----

The failed sign-off runs read, for the top's setup::

    *clocks*      fail setup/func/SS: -0.002968 ns (at least 0), act_t6[64] to u_tile6/act_in[64]; 116 of 12689 endpoints miss
    *chains*      fail setup/func/SS: -0.00079 ns (at least 0), act_t2[129] to u_tile2/act_in[129]; 2 of 12689 endpoints miss
    *flavours*    fail setup/func/SS: -0.0042 ns (at least 0), act_t5[132] to u_tile5/act_in[132]; 67 of 12689 endpoints miss
    *extraction*  fail setup/func/SS: -0.003702 ns (at least 0), act_t7[182] to u_tile7/act_in[182]; 70 of 12689 endpoints miss


.. list-table::
   :header-rows: 1

   * - Run, commit
     - Top setup at SS
     - Top hold
     - Flat timing, north inputs and flags
     - Top IR, VSS
   * - LVT (``make signoff``), b1f0ce1
     - -9.1 ps, 357 inputs
     - +1.3 ps
     - -11.1 ps, +2.5 ps
     - 0.74%
   * - *clocks*, SLVT clock cells
     - -3.0 ps, 116 inputs
     - +1.4 ps
     - -2.0 ps, +3.0 ps
     - not run
   * - *chains*, dcff71e
     - -0.8 ps, 2 inputs
     - +4.6 ps
     - +1.4 ps, +6.2 ps
     - not run
   * - *flavours*, 3b851d2 and tile flavours
     - -4.2 ps, 67 inputs
     - +0.6 ps
     - -3.3 ps, +3.3 ps
     - 2.35%, fails
   * - *extraction*, dfb9a36 and 81ace8f (slack and IR only)
     - -3.7 ps, 70 inputs
     - +1.1 ps
     - not run
     - 2.93%, fails
   * - *rows*, 0a268a6 (slack and IR only)
     - +1.1 ps
     - +3.0 ps
     - -0.8 ps, +3.6 ps
     - passes
   * - ``make signoff``, 89827bd
     - +1.1 ps
     - +3.0 ps
     - -0.8 ps, +3.6 ps
     - 0.61%

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit 89827bd with
an empty build folder and built layouts byte-identical to those of run
*rows*. It took 50 minutes::

    signoff_run: tile-signoff       PASS   11m44s  (SIGNOFF PASS hvx_tile: 27 passed; not applicable:
                                                   frozen, macros, antenna, rebuilt, levels, faults, record)
    signoff_run: top-signoff        PASS   29m06s  (SIGNOFF PASS bolson_hvx: 29 passed; not applicable:
                                                   frozen, antenna, rebuilt, faults, record)
    signoff_run: flat-timing        FAIL    0m55s
    signoff_run: FAIL, 1 of 18 steps failed (flat-timing) in 0h50m

The top's worst paths in sign-off::

    setup/func/SS pass 0.001147 ns (at least 0), act_t0[182] to u_tile0/act_in[182]
    hold/func/FF  pass 0.003013 ns (at least 0), act_t7[210] to u_tile7/act_in[210]
    drop/VDD      pass 1.4114 % (at most 1.8), 9.88 mV at u_tile3 (361.503, 69.477)
    drop/VSS      pass 0.61114 % (at most 1.8), 4.28 mV at clkbuf_leaf_0_u_ingress__1230_ (9.936, 84.78)

Before and after, from the whole sign-off runs of commits b1f0ce1 and
89827bd (clock arrivals as sign-off reports them, offsets from the ECO's
balance report):

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT clock cells, b1f0ce1
     - SLVT, 89827bd
   * - ``clk`` mean at the top's registers, SS and FF
     - 450.6 and 278.5 ps
     - 399.0 and 279.4 ps
   * - ``clk`` mean at a tile's registers from its pin, SS and FF
     - 215.5 and 134.0 ps
     - 171.5 and 113.4 ps
   * - ``ring_clk`` mean at the top's registers, SS and FF
     - 363.3 and 227.4 ps
     - 299.6 and 199.3 ps
   * - Worst tile offset, SS and FF (router's extraction before, OpenROAD's
       after)
     - -12.5 and +11.7 ps
     - -7.2 and +14.9 ps
   * - Top setup at SS and hold at FF
     - -9.1 ps (357 inputs) and +1.3 ps
     - +1.1 and +3.0 ps
   * - Tile setup at SS and hold
     - +1.6 and +2.0 ps
     - +3.0 and +5.2 ps
   * - Flat timing, north inputs and flags at SS
     - -11.1 and +2.5 ps
     - -0.8 and +3.6 ps
   * - Clock skew across the top's registers, port registers from the mean
     - 17.9 and 10.5 ps
     - 43.9 and 22.4 ps
   * - Clock power, tile and top's own
     - 6.24 and 1.98 mW
     - 6.56 and 1.99 mW
   * - Power, tile and top
     - 63.6 and 526.5 mW
     - 63.4 and 521.6 mW
   * - Static drop, tile; top VDD and VSS
     - 0.40%; 1.42% and 0.74%
     - 0.39%; 1.41% and 0.61%
   * - Both levels at 1.25 times the virus power, VDD and VSS
     - 2.27% and 1.38%
     - 2.25% and 1.22%
   * - SLVT share, tile and top
     - 1.2% and 11.7%
     - 3.1% and 17.8%

The skew across the top's registers grew from 17.9 to 43.9 ps, which was not
analysed. Sign-off's clock and port-skew checks and the project's port-skew
check pass.

Every change of the flow, the views included (the top's placement reads the
tile's views), built another top, and the north inputs moved by up to 4 ps
from one top to the next at nearly the same settings. The router's own
extraction explains part of that for the runs before *extraction*. The margins
are small: the north inputs pass by about 1 ps.

Tried and not taken
-------------------

* LVT and SLVT cells both offered to the tile pins' drivers at the tree
  stage: the tiles stayed 5 to 7 ps early at SS and late at FF, and the top's
  ECO read -3.7 ps.
* A buffer distance for the top's builder of 50 and 30 um: the top's
  registers came 539 and 575 ps after the port at SS, against 396 ps.

Not met or not checked
----------------------

* The aims of an insertion of about 320 ps at SS and of every tile within
  about 4 ps of the top's registers at both corners are not met (table below).
  A tile's branch is wire-heavy and grows less from FF to SS than the top's
  gated branches, and no knob of the flow changes that share by more than a
  few ps.
* Flat timing misses one north input by 0.8 ps at SS, where sign-off passes
  it by 1.1 ps through the tile's views (signoff/pending).
* Flat timing meets hold between tiles with 28.5 ps and more at FF, and the
  flags' hold at FF with only 2.6 ps; neither was analysed further.
