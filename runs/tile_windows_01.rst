Tile windows
============

The layouts of commit 89827bd pass sign-off at both levels, but the project's
flat timing missed one north input, ``act_t0[182]``, by 0.8 ps at SS. Three
attempts at the views' error on that input had missed (run record Clock pin
buffers). This record looks instead at where each tile's registers sit in the
window that the tile's own pins leave them, and reports the change that
closes flat timing: the top's ECO ends by placing each tile there.

Every figure here was measured on this machine. "Flat" is the project's flat
timing (``scripts/flat_timing.tcl`` on the routed netlists and extractions of
both levels), or, for one tile's pins, the same setup with its worst path
through those pins reported. "Views" is sign-off's timing through the tile's
Liberty views.

Each tile's window
------------------

The eight tiles share one layout, so what tells them apart is where the top's
tree clocks their registers, and the top's own cells on their ports: a port
buffer on each north input, and on each flag output the hold buffers that the
repairs put in. Flat timing of 89827bd, the worst path through each tile's
pins, in ps (inputs: ``act_t*`` to the tile's registers; flags: the tile's
``flag_out`` registers to ``flag_t*``):

.. list-table::
   :header-rows: 1

   * - Tile
     - Driver of the ``clk`` pin
     - Inputs, setup SS
     - Inputs, hold FF
     - Flags, setup SS
     - Flags, hold FF
   * - 0
     - ``BUFx4`` LVT
     - -0.80
     - 27.86
     - 11.63
     - 13.54
   * - 1
     - ``BUFx2`` LVT
     - 4.46
     - 32.82
     - 14.17
     - 2.57
   * - 2
     - ``BUFx4`` LVT
     - 2.19
     - 29.69
     - 11.48
     - 13.05
   * - 3
     - ``BUFx2`` LVT
     - 11.55
     - 20.41
     - 3.56
     - 17.02
   * - 4
     - ``BUFx2`` SLVT
     - 0.26
     - 20.55
     - 14.48
     - 25.17
   * - 5
     - ``BUFx2`` SLVT
     - 1.77
     - 22.63
     - 11.29
     - 23.13
   * - 6
     - ``BUFx2`` SLVT
     - 1.79
     - 22.53
     - 11.55
     - 23.21
   * - 7
     - ``BUFx3`` SLVT
     - 1.40
     - 5.20
     - 11.13
     - 48.31

At SS a tile's inputs and its flags share one window: clocking the tile later
gives its inputs setup and takes about as much from its flags. Trading the
driver of tile 0's pin on the same wires (flat, the cell swapped in the timer
alone) shows it:

.. list-table::
   :header-rows: 1

   * - Driver of ``u_tile0/clk``
     - Inputs, setup SS
     - Inputs, hold FF
     - Flags, setup SS
     - Flags, hold FF
     - Edge at the pin, SS
   * - ``BUFx4`` SLVT
     - -10.31
     - 32.00
     - 22.43
     - 9.85
     - 39.9 ps
   * - ``BUFx4`` LVT (89827bd)
     - -0.80
     - 27.86
     - 11.63
     - 13.54
     - 45.4 ps
   * - ``BUFx4`` RVT
     - 14.86
     - 20.00
     - -6.18
     - 20.49
     -
   * - ``BUFx2`` LVT
     - 5.14
     - 28.05
     - 4.32
     - 13.24
     - 74.7 ps

Tile 0 had 10.8 ps of window at SS and used it -0.8 and 11.6: the aims that
the top's tile drivers are tuned to count from the mean of the top's
registers, and met them, but the middle of tile 0's window lies about 6 ps
later. The RVT twin overshoots by 17 ps, and a smaller LVT driver lands near
the middle. The sizes do not order by delay (``BUFx4`` is later than both
``BUFx3`` and ``BUFx5`` here), since the edge at the pin changes the tile's
insertion and its setup arcs, so a tuning has to time each choice.

The change
----------

After its two repair rounds, the top's ECO (``flow/top/eco.tcl``,
``tune_tile_windows`` in ``flow/top/clock_balance.tcl``) times, for each tile,
the worst setup and hold slack at all of the tile's pins, and gives the driver
of its ``clk`` pin the size and flavour (SLVT or LVT, ``BUFx2`` to ``BUFx24``),
and the cells before it that clock only that tile the flavour, that give the
best lesser of the two beyond 2 ps each. A choice that slows the edge at the
tile pin past 80 ps at SS is not taken. The resized drivers are legalized and
their nets routed again, a cell that only changes its flavour keeps its place
and wires, and a second round on the new extraction finds what the routes
moved. The ECO's log on the clean-checkout build of the tile::

  clock_balance: u_tile0/clk cells BUFx2_ASAP7_75t_L, setup 2.0 and hold 15.6 ps at its pins, were 1.2 and 15.5, pin slew 70.9 ps
  clock_balance: u_tile3/clk cells BUFx4_ASAP7_75t_L, setup 6.9 and hold 17.0 ps at its pins, were 1.3 and 16.1, pin slew 42.8 ps
  clock_balance: u_tile4/clk cells BUFx4_ASAP7_75t_L, setup 6.4 and hold 13.6 ps at its pins, were 2.2 and 17.8, pin slew 42.3 ps
  eco: window round 1, 4 cells changed
  eco: window round 1, 4 cells moved or resized, 8 nets to route again
  clock_balance: u_tile6/clk cells BUFx4_ASAP7_75t_L,BUFx2_ASAP7_75t_SL, setup 6.0 and hold 16.7 ps at its pins, were 5.6 and 16.6, pin slew 41.0 ps
  eco: window round 2, 1 cells changed
  eco: after: worst setup slack 1.6 ps, TNS 0.0 ps, worst hold slack 2.9 ps, hold TNS 0.0 ps, tile registers against the top's: SS +5.6 ps, FF +14.9 ps

Tile 2's driver went from ``BUFx4`` LVT to ``BUFx2`` SLVT as well. Tiles 1, 5
and 7 kept theirs.

Two placements of the tuning were tried first and not kept, both on the same
build:

* Inside each repair round, before the repairs, with sizes in the first round:
  the second round began with hold at -9.3 ps before its repair, the tuning
  took tile 7's driver to SLVT for it, the repair then mended that hold
  anyway, and the ECO ended at -10.6 ps of setup on ``act_t7[155]``.
* Inside each repair round, after the repairs: the first round's hold repair
  had already padded tile 0's flags for the early clock that the tree stage
  left it (70.2 ps of the top's cells after the tile pin, against 54.5 ps in
  89827bd), so the flags held tile 0 early and the ECO ended at -4.9 ps on
  ``act_t0[182]``.

The kept placement, after both rounds, leaves the repairs as they were in
89827bd and moves only what the tiles' windows allow.

Results
-------

Flat timing of the tile windows' layout, the worst path through each tile's
pins, in ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - Driver of the ``clk`` pin
     - Inputs, setup SS
     - Inputs, hold FF
     - Flags, setup SS
     - Flags, hold FF
   * - 0
     - ``BUFx2`` LVT
     - 5.14
     - 27.89
     - 3.98
     - 13.19
   * - 1
     - ``BUFx2`` LVT
     - 3.51
     - 33.61
     - 14.92
     - 1.69
   * - 2
     - ``BUFx2`` SLVT
     - 1.67
     - 30.94
     - 11.20
     - 11.62
   * - 3
     - ``BUFx4`` LVT
     - 5.88
     - 20.11
     - 10.29
     - 17.23
   * - 4
     - ``BUFx4`` LVT
     - 4.18
     - 17.12
     - 10.22
     - 28.19
   * - 5
     - ``BUFx2`` SLVT
     - 2.06
     - 22.11
     - 10.55
     - 23.42
   * - 6
     - ``BUFx4`` LVT
     - 3.74
     - 19.27
     - 9.45
     - 26.09
   * - 7
     - ``BUFx3`` SLVT
     - 1.20
     - 5.11
     - 11.14
     - 48.31

Sign-off through the tile's views, on the same layout, the worst north input
of each tile (``timing/func/*/sta.tsv`` of the run below), in ps, with flat
timing's setup beside it:

.. list-table::
   :header-rows: 1

   * - Tile
     - Inputs, setup SS, 89827bd
     - Inputs, setup SS
     - Same, flat timing
     - Inputs, hold FF, 89827bd
     - Inputs, hold FF
   * - 0
     - 1.15
     - 6.95
     - 5.14
     - 25.54
     - 24.92
   * - 1
     - 6.40
     - 5.45
     - 3.51
     - 29.65
     - 30.44
   * - 2
     - 4.38
     - 3.77
     - 1.67
     - 27.13
     - 27.88
   * - 3
     - 13.33
     - 7.73
     - 5.88
     - 17.52
     - 17.95
   * - 4
     - 2.22
     - 6.14
     - 4.18
     - 17.76
     - 14.80
   * - 5
     - 3.91
     - 4.17
     - 2.06
     - 19.54
     - 19.01
   * - 6
     - 3.93
     - 5.94
     - 3.74
     - 19.45
     - 16.65
   * - 7
     - 3.36
     - 3.17
     - 1.20
     - 3.01
     - 2.92

The views stay 1.8 to 2.2 ps looser than flat timing on the inputs' setup,
the lumped pin load of the run record Clock pin buffers.

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=8`` ran on a fresh clone of
commit 9ad9ffd with an empty build folder, in 55 minutes; both layouts came
out byte-identical to those of the trial build above::

    signoff_run: tile-signoff       PASS   13m29s  (SIGNOFF PASS hvx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record)
    signoff_run: top-signoff        PASS   29m39s  (SIGNOFF PASS bolson_hvx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record)
    signoff_run: flat-timing        PASS    1m07s
    signoff_run: PASS, all 18 steps in 0h54m

Every step passed, signoff/pending empty: both builds to GDS, both whole
sign-off runs, scan shift, four-state reset, flat timing, port-register skew,
SLVT share, IR per rail, floorplan checks, equivalence, and the check that no
layout changed after sign-off began. Flat timing's lines::

    flat: all           SS  setup      1.20  act_t7[132] -> u_tile7/u_in/act_r0[131]$_DFF_P_/D
    flat: all           FF  hold       1.69  u_tile1/u_merge/flag_out[10]$_SDFFE_PP0P_/QN -> flag_t1[10]
    flat: PASS in mode func, clocks propagated, limit 0 ps, 32 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make signoff``, 89827bd
     - ``make signoff``, 9ad9ffd
   * - Top setup at SS, sign-off
     - +1.1 ps (``act_t0[182]``)
     - +3.2 ps (tile 7's inputs)
   * - Top hold, sign-off
     - +3.0 ps
     - +2.9 ps (tile 7's inputs at FF)
   * - Flat timing, func, setup SS and hold FF
     - -0.80 and +2.57 ps
     - +1.20 and +1.69 ps
   * - Tile registers against the top's, SS (ECO's extraction)
     - -7.2 to +6.1 ps
     - -4.2 to +5.6 ps
   * - Same, FF
     - -12.4 to +14.9 ps
     - -13.3 to +14.9 ps
   * - Top power, IR VDD and VSS at virus power
     - 521.6 mW, 1.41% and 0.61%
     - 521.6 mW, 1.41% and 0.61%
   * - Top clock skew, port registers within
     - 43.9 ps, 22.4 ps
     - 43.9 ps, 22.3 ps
   * - Tile
     - SIGNOFF PASS, +3.0 and +5.2 ps
     - unchanged (byte-identical layout)

runs/signoff.csv holds the run's figures.

What stands
-----------

* The margins stay thin: in flat timing 1.2 ps of setup on tile 7's inputs
  and 1.7 ps of hold on tile 1's flags at FF, in sign-off 2.9 ps of hold on
  tile 7's inputs. Tile 7's window is the narrowest: its registers sit
  behind the longest branch and come 15 ps late at FF against the top's, and
  no driver moves them earlier at FF without moving them earlier at SS.
* The views' error on the north inputs stands (run record Clock pin
  buffers): they remain about 2 ps optimistic on the inputs' setup, and the
  tuning, which times through them, aims each tile about 2 ps off the middle
  that flat timing sees.
* The edge at the pins of tiles 0 and 1 is about 71 ps at SS. Sign-off holds
  the register clock pins to 60 ps at TT; the tile's root buffer re-drives
  the pin's edge, and its views cover pin slews up to 300 ps.
* The tuning is the last step of the ECO and has no repair after it. It
  takes only choices that raise the lesser slack at the tile's pins on the
  wires it times; the routes of a resized driver can still move a tile by a
  few ps, which its second round and the ECO's final extraction show.
