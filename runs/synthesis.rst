First synthesis
===============

The tile and the top were synthesized at SS with their functional constraints,
and the tile once more for each allowed number of action slots. The tile meets
680 ps by the synthesis estimate of the layout at every size, with 0 to 2 ps to
spare, and its count at four slots (38,693 cells) lies nearest the planned
40,000. SLOTS therefore stays at 4.

Runs
----

Each level was built by the make target of ``tools/`` with four threads::

    make synth LEVEL=hvx_tile
    make synth LEVEL=bolson_hvx

Both levels were built from the RTL of commit 8c9b325. The netlists, reports
and logs are in ``build/hvx_tile/1_synth/`` and ``build/bolson_hvx/1_synth/``. For the size sweep, the RTL was copied to
``build/synth/slots_N/rtl`` with ``SLOTS`` set to N in its ``hvx_pkg.sv``, and
built with ``SYNTH_RTL`` and ``SYNTH_OUT`` pointing there.

Results
-------

Slack is given two ways. The estimate is the one that synthesis builds to: it
counts wires, the clock as ideal at the registers and the buffers that the
layout will put on wide nets. The unrepaired slack times the netlist as it
stands, with wires by fan-out and no such buffers. Cells and flops leave out the
eight tiles at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - SLVT share
     - Estimate slack (ps)
     - Unrepaired slack (ps)
   * - ``hvx_tile``
     - 38,693
     - 7,645
     - 5,595
     - 3.5%
     - +2
     - -22
   * - ``bolson_hvx``
     - 5,817
     - 2,531
     - 988
     - 0.0%
     - +80
     - +173

The SLVT share stays far under the 32% limit at both levels, so no SLVT cell
had to be barred beyond the sequential ones. Every register bit of the RTL kept
its own flop (7,645 of 7,645 in the tile). The scan swap will add about
560 um2 to the tile (0.073 um2 a flop), for some 6,150 um2.

The top has about 5,800 cells of its own, where the plan has 20,000. Its
registers are the west and east vector stages and the ring and drain control,
with little logic between them, so the planned size of the top should be
corrected rather than filled.

Tile size against SLOTS
-----------------------

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flops
     - Area (um2)
     - SLVT share
     - Estimate slack (ps)
     - Unrepaired slack (ps)
   * - 2
     - 24,795
     - 6,385
     - 3,739
     - 1.3%
     - +2
     - -19
   * - 3
     - 31,883
     - 7,015
     - 4,659
     - 2.9%
     - +1
     - -26
   * - 4
     - 38,693
     - 7,645
     - 5,595
     - 3.5%
     - +2
     - -22
   * - 5
     - 44,799
     - 8,275
     - 6,520
     - 3.3%
     - 0
     - -54

A slot costs about 6,700 cells and 630 flops. Four slots give 38,693 cells,
1,307 from the planned 40,000, and five give 44,799.

Settings
--------

Synthesis ran at high effort. At four slots that gave 4% fewer cells than the
default effort, for a smaller margin before repair:

.. list-table::
   :header-rows: 1

   * - Effort
     - Cells
     - Area (um2)
     - Estimate slack (ps)
     - Unrepaired slack (ps)
   * - medium
     - 40,198
     - 5,733
     - +7
     - +1
   * - high
     - 38,693
     - 5,595
     - +2
     - -22

A first build of the tile, on an earlier draft of the RTL, missed the clock by
193 ps. Its worst path ran from
a configuration word (``u_cfg/g_word[0].word_q[1]``) to the merge's lane
winners, which is the quasi-static crossing into the clk domain. The
constraint that bounds that crossing named the words as ``u_cfg/word*``, which
matched nothing once the words had moved into a generate block, and synthesis
only warned (SDC-002). With the pattern ``u_cfg/*word_q*`` the crossing is
bounded to one ring_clk period and the clock is met.

Critical path
-------------

In every build the tile's latest paths run from R2 into the slot ALU's adder
(R2 to R3). The subtract control ``inv`` (``ctrl_q[11]`` in
``g_slot[s].u_xbar``) inverts operand B and feeds the carry, so it passes two
inverter levels with fan-outs of 32 and 36 before the adder starts. OpenSTA
on the tile netlist (``build/synth/sta/tile_paths.tcl``, with the SS Liberty
of the synthesis and the functional SDC), with pin loads only and no wires,
gives these ten worst endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``g_slot[1].u_alu/x_q[30]``
     - 74.6
   * - ``g_slot[0].u_alu/x_q[31]``
     - 80.1
   * - ``g_slot[1].u_alu/x_q[31]``
     - 82.0
   * - ``g_slot[2].u_alu/x_q[19]``
     - 85.5
   * - ``g_slot[1].u_alu/ovf_q``
     - 85.7
   * - ``g_slot[2].u_alu/x_q[31]``
     - 89.7
   * - ``g_slot[2].u_alu/x_q[27]``
     - 93.4
   * - ``g_slot[2].u_alu/x_q[15]``
     - 94.0
   * - ``g_slot[2].u_alu/x_q[23]``
     - 94.1
   * - ``g_slot[0].u_alu/x_q[19]``
     - 97.3

The worst of them, with the fan-out, load in fF and slew in ps of each stage::

    Fanout    Cap   Slew  Delay   Time   Description
         1    1.8   34.4   59.8   59.8 v g_slot[1].u_xbar/ctrl_q[11]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
        32   17.3   64.0   37.8   97.7 ^ g_slot[1].u_xbar/_2567_/Y (INVx3_ASAP7_75t_SL)
        36   17.8   48.3   30.7  128.3 v g_slot[1].u_alu/_0923_/Y (INVx4_ASAP7_75t_SL)
    ...
         1    0.5   20.9   32.5  568.4 ^ g_slot[1].u_alu/_1550_/Y (AO221x1_ASAP7_75t_L)
                             643.0   data required time
                              74.6   slack (MET)

By the synthesis estimate, which adds wires, the worst path of this kind has
2 ps to spare, and -22 ps before the wide nets are buffered. On the path above
the two inverter levels take 69 ps. A copy of the ``inv`` register for each
operand byte would cut most of that.

Constraint check
----------------

``signoff run signoff/LEVEL.toml --early`` was run on each netlist. At the
tile, constrained and exceptions pass and sdc fails on every port in both
modes, because the tile's configuration gives no port budget, driver or load
(no ``[[timing.port]]`` gives input_ns, output_ns, its driver or load_ff). At
the top the layout export stops at ``u_tile0``, since the configuration does
not name ``hvx_tile`` as a macro (ORD-2013, LEF master ``hvx_tile`` not
found). On a copy of the project in ``build/synth/scratch``, with only the
entries below added to the two sign-off configurations, sdc, constrained and
exceptions pass at both levels, in both modes (SIGNOFF PARTIAL, the best an
early run gives). The configurations need:

- at the tile, a ``[[timing.port]]`` entry for each budget of the SDC (340 ps
  on the west and east edges and ``rst_n``, 482 ps on the north edge, 2.5 ns on
  the ring and ``ring_rst_n``, and the scan budgets of each mode), since the
  tile's budgets are not locked;
- at the top, entries in shift mode for the functional ports, whose locked
  budgets name only the functional mode, and for the scan ports in both modes;
- at both levels, the drivers (``BUFx8_ASAP7_75t_L`` on the clocks,
  ``BUFx4_ASAP7_75t_L`` elsewhere) and the loads (2 fF at the tile, 5 fF at the
  top);
- at the top, ``hvx_tile`` as a macro, without views until the tile is laid
  out.

The first check of the top also showed that its functional mode needs input
delays on ``scan_in``: the pins of chains 0 to 9 reach the tiles' scan pins in
every mode. The scan ports therefore have budgets in both modes.

Not checked
-----------

- Timing after layout. All slacks above take the clock as ideal, and none
  includes scan flops, clock tree skew or hold.
- Hold. OpenSTA shows -12 ps at SS from inputs such as ``act_in`` and
  ``ring_in_op`` to their first register, under their minimum input delay of 0,
  which the layout's hold repair must mend.
- The top's paths into and out of the tiles, which have no timing view yet.
  Synthesis guessed the black box's pin times.
- Equivalence of the netlists with the RTL, and gate-level simulation.
- The SDC with stitched scan chains. The chains are not stitched yet, so the
  scan ports of the tile drive nothing and were not judged.
