Clock pin buffers
=================

The layouts of commit 89827bd pass sign-off at both levels, but the project's
flat timing misses one north input, ``act_t0[182]``, by 0.8 ps at SS, where
sign-off through the tile's views passes it by 1.1 ps (run record SLVT clock
cells and north chains). This record traces the 1.9 ps between the two to its
cause and reports two trials at the miss. Neither is on the main line: the
layouts of 89827bd stay the signed-off ones.

Both trials ran on this machine from a copy of the clean-checkout build of
89827bd, the tile's stages on four threads and the top's routes on eight.

The path in both timers
-----------------------

The same path, ``act_t0[182]`` to ``u_tile0/u_in/act_r0[180]``, at SS in
functional mode. Sign-off reads the tile through its SS view (``signoff run``
of 89827bd, ``timing/func/SS/setup.rpt``); flat timing reads the tile's routed
netlist and extraction (``make flat-timing``, ``build/flat/flat_func_SS_paths.rpt``).
Times in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Sign-off (view)
     - Flat timing
   * - Launch: the reference register ``u_egress/staged_valid``, late
     - 427.0
     - 427.0
   * - Data at the tile pin (442 budget, port, ``BUFx6f`` SLVT)
     - 898.2
     - 898.1
   * - Capture: ``clkbuf_3_0__f_clk``, the last shared cell, early
     - 826.5
     - 826.5
   * - ``clkbuf_leaf_0_clk`` (``BUFx4`` LVT), which drives only the tile pin
     - 64.4 into 10.41 fF, slew 40.4
     - 61.7
   * - Tile's tree from its pin to the register, and the register's setup,
       less the data path inside the tile (109.7)
     - -27.8 (the view's setup arc)
     - -27.2
   * - Required at the tile pin, with 20 ps uncertainty
     - 899.4
     - 897.4
   * - Slack
     - +1.1
     - -0.8

The whole difference lies in one cell: the top's driver of the tile's clock
pin. The tile's ``clk`` pin sits on the south edge, and its tree's root in the
middle, some 60 um of trunk away. A timing view can show that trunk only as a
capacitance on the pin (10.85 fF in the SS view), so sign-off loads the driver
with the whole of it. Flat timing sees the trunk's resistance, which shields
the driver from part of that capacitance, and times the driver 2.7 ps faster.
The view therefore clocks the tile's registers about 2 ps late. That is
optimistic for the setup of the tile's inputs and pessimistic for their hold,
and pessimistic for the setup of the tile's outputs. Flat timing is the
nearer of the two, and the views are optimistic by about 2 ps on the north
inputs' setup.

Trial 1: size the tiles' clock drivers on the routed wires
----------------------------------------------------------

The top's ECO sizes the drivers of the tiles' ``ring_clk`` pins on the routed
wires, and only trims the ``clk`` pins by the flavour of their own cells,
because sizing had moved the ``clk`` pins by more than it gained. On the
routed wires of 89827bd tile 0 came 7.2 ps early at SS and 9.4 ps early at
FF, behind a driver that was already LVT. The trial sized the ``clk`` drivers
as well in the first ECO round (one line of the ECO script, changed on a
copy of commit d132054 and not committed), with the
flavour trim of every round after it:

.. list-table::
   :header-rows: 1

   * - Top after the ECO
     - 89827bd
     - Trial 1
   * - Setup at SS, views (ECO's extraction)
     - +1.2 ps
     - +0.4 ps
   * - Hold, views
     - +3.0 ps
     - +4.0 ps
   * - Worst tile offset, SS and FF
     - -7.2 and +14.9 ps
     - +5.5 and +11.3 ps
   * - Flat timing, worst north input at SS
     - -0.8 ps (``act_t0[182]``)
     - -1.3 ps (``act_t7[182]``)

The miss moved from tile 0 to tile 7 and grew. The trial was not kept.

Trial 2: a buffer at each tile clock pin
----------------------------------------

The cause calls for a small load on the pin. In the trial (commit 838e4cf, on
the branch ``clock-pin-buffer``) the tile's clock tree step gives each of
``clk`` and ``ring_clk`` one SLVT ``BUFx12`` placed beside the pin, which
drives the trunk to the root with the root's spacing rule. The pin loads fell
from 10.85 to 1.33 fF (``clk``) and to 1.36 fF (``ring_clk``). Both levels were
then built again through the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - 89827bd
     - Trial 2
   * - Tile's ``clk`` insertion in its views, SS and FF
     - 166.4 and 113.3 ps
     - 185.9 and 126.0 ps
   * - Tile ECO, setup and hold (the flow's timing)
     - +3.0 and +5.2 ps (sign-off)
     - +4.7 and +3.5 ps
   * - Top ECO, setup at SS, views
     - +1.2 ps
     - -4.6 ps on ``act_t0[53]`` (TNS -130.7 ps)
   * - Top ECO, hold, views
     - +3.0 ps
     - +6.0 ps
   * - Flat timing, worst north input at SS
     - -0.8 ps on ``act_t0[182]``
     - -3.75 ps on ``act_t0[53]``
   * - Views against flat timing on that input
     - views 2.0 ps looser
     - views 0.85 ps stricter
   * - Tile offsets against the top's registers, SS
     - -7.2 to +6.1 ps
     - -14.3 to -2.8 ps
   * - Tile offsets, FF
     - -12.4 to +14.9 ps
     - -5.9 to +4.3 ps
   * - Flags, flat timing, SS setup
     - +3.6 ps
     - +1.95 ps

The pin buffer removes the views' optimism, as the cause predicts: on the
worst north input the views are now 0.85 ps stricter than flat timing, where
they were 2.0 ps looser. But the top's first pass on the new tile left every
tile's registers early at SS (up to 14.3 ps) while on time at FF. The pins'
drivers now see little load, so the branches to the tiles gained less delay
from FF to SS than the top's own branches, and neither the drivers' sizes nor
their flavours can delay a tile at SS without delaying it at FF. The north
inputs then miss by 4.6 ps in the views. No sign-off run was made of the
trial. Closing it needs the top's branches to the tiles and to its own
registers given like shares of wire and cells, which is the aim of the clock
plan that is not met (specification, Clock insertion and the north budget).

Report lines
------------

Sign-off of 89827bd, ``timing/func/SS/setup.rpt``, the capture clock of the
traced path and its slack (times in ns)::

     3   19.6448    0.0290    0.0506    0.8265 ^ clkbuf_3_0__f_clk/Y (BUFx12_ASAP7_75t_SL)
     1   10.4147    0.0404    0.0644    0.8909 ^ clkbuf_leaf_0_clk/Y (BUFx4_ASAP7_75t_L)
                    0.0405    0.0007    0.8916 ^ u_tile0/clk (hvx_tile)
                              0.0278    0.8994   library setup time
                                        0.0011   slack (MET)

Flat timing of 89827bd, ``flat_func_SS_paths.rpt``, the same stretch (ps)::

  50.6  826.5 ^ clkbuf_3_0__f_clk/Y (BUFx12_ASAP7_75t_SL)
  61.7  888.3 ^ clkbuf_leaf_0_clk/Y (BUFx4_ASAP7_75t_L)
  41.3  929.6 ^ u_tile0/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
         -0.8   slack (VIOLATED)

Trial 1, the top's ECO log and flat timing::

  eco: after: worst setup slack 0.4 ps, TNS 0.0 ps, worst hold slack 4.0 ps, hold TNS 0.0 ps, tile registers against the top's: SS +5.5 ps, FF +11.3 ps
  flat: all           SS  setup     -1.29  act_t7[182] -> u_tile7/u_in/act_r0[180]$_DFF_P_/D
  flat: FAIL in mode func, clocks propagated, 2 misses, 32 s

Trial 2, the top's ECO log, its balance report and flat timing::

  eco: after: worst setup slack -4.6 ps, TNS -130.7 ps, worst hold slack 6.0 ps, hold TNS 0.0 ps, tile registers against the top's: SS -14.3 ps, FF +10.3 ps
  clk at SS: mean arrival at the top's registers 402.9 ps
    u_tile0  pin  202.6 ps, slew  12.4 ps, insertion  185.9 ps, registers  388.6 ps, offset  -14.3 ps
  flat: north act in  SS  setup     -3.75  act_t0[53] -> u_tile0/u_in/act_r0[53]$_DFF_P_/D
  flat: FAIL in mode func, clocks propagated, 2 misses, 30 s

The ECO's worst offsets in these lines count both clocks; the FF offset of
+10.3 ps in trial 2 is ``ring_clk`` on tile 0.

What stands
-----------

Three attempts have now missed the flat figure on the north inputs: the SLVT
clock cells and north chains (-0.8 ps), sizing the tiles' clock drivers on the
routed wires (-1.3 ps), and clock pin buffers (-3.75 ps). The best figure,
-0.8 ps, stays in ``signoff/pending`` with its cause, the design is not signed
off while that row stands, and the hand-off of 89827bd says that the tile's
views are about 2 ps optimistic on the setup of ``act_in``.
