Hot spots of the top's grid
===========================

The specification counts a hot spot where a 10 um square of a level's drop
map averages more than 80% of the level's share at the virus power, 10.08 mV
at the top, and at the top each tile's outline takes the top's drop at that
tile (specification, Power grid). Hot spots are cleared by added straps and
vias and by spreading the clock buffers, with timing kept closed in every mode.

The rule as a step
------------------

``scripts/ir_virus.py report --fail-on-hot-spots`` lists each level's and
rail's hot spots and ends with FAIL where there is one. ``make
metal-ir-hot-spots`` runs it on the sign-off runs of the metal layouts, and
``make signoff`` runs it once both metal runs have passed (commit 55b6c06).
On the metal sign-off runs of ``make signoff`` of ea067b4, before any change
to the grid, it failed::

   ir_virus: hvx_tile VDD: 0 hot spots over 3.36 mV, hottest square 1.27 mV
   ir_virus: hvx_tile VSS: 0 hot spots over 3.36 mV, hottest square 1.23 mV
   ir_virus: bolson_hvx VDD: 8 hot spots over 10.08 mV, hottest square 11.42 mV; u_tile2 11.38 mV; u_tile3 11.42 mV; u_tile0 11.08 mV; u_tile1 11.25 mV; u_tile4 11.36 mV; u_tile5 11.27 mV; u_tile6 11.16 mV; u_tile7 10.92 mV
   ir_virus: bolson_hvx VSS: 0 hot spots over 10.08 mV, hottest square 6.07 mV
   ir_virus: FAIL: 8 hot spots at the virus power

The step covers release 1.4's metal layouts, the current release. Releases
1.2 and 1.3 and the spare layouts keep the grid without the change below, and
their tops keep the same eight hot spots.

Cause
-----

Sign-off's analysis of the top draws each tile's current at one node, which
it joins to the middle of each of the tile's M6 pins. Each tile's middle lies
1.1 to 7.5 um from the middle of a ``VSS`` bump column's M9 group, 50 um from
the ``VDD`` columns on either side. So each tile's 105 mA of ``VDD`` travels about 42 um on M8 from the nearest ``VDD``
pad's straps to the tile's middle, and then along the 0.288 um M6 pins
(1.3 ohm an um) to the nearest ``VDD`` M7 strap, which stood 0.56 to 1.06 um
from the middle. The ``VSS`` current of the tiles comes straight down from
the ``VSS`` M9 straps above, so ``VSS`` read 2.4 to 3.8 mV at the tiles. The
top's own cells beside the tiles read at most 7.11 mV on ``VDD``; the tiles'
nodes read 10.9 to 11.4 mV, since the whole tile's current converges on the
middle line.

Each hot spot's box holds 1 to 4 of the top's leaf clock buffers, in the
strips beside the tile, where the top's cells read at most 7.11 mV. The drop
over 10.08 mV lies only at the tiles' nodes, where no clock buffer stands, so
spreading the clock buffers cannot clear these hot spots.

Attempts
--------

Each variant was made by a scratch script on sign-off's database of the
metal top (``build/signoff/bolson_hvx-metal/layout/final.odb``) and analysed
with sign-off's own IR scripts of that run (``ir/VDD.tcl``, ``ir/VSS.tcl``)
pointed at the new database, so with the run's power, sources and layer
resistances. The scratch scripts are not in the tree; the grid stage below
makes the chosen variant. The unchanged database gave sign-off's figures
(11.42 mV on ``VDD`` at ``u_tile3``, 6.92 mV on ``VSS``).

.. list-table:: Top's drop, mV (hot spot above 10.08)
   :header-rows: 1

   * - Variant
     - ``VDD`` at the tiles
     - ``VSS`` worst
     - Outcome
   * - As signed off
     - 10.92 to 11.42
     - 6.92
     - 8 hot spots
   * - 1. ``VDD`` M7 straps in every gap within 3 um of each tile's middle
       (44 straps)
     - 9.85 to 10.50
     - not run
     - 5 tiles over 10.08
   * - 1. The same within 12 um (177 straps)
     - 9.83 to 10.48
     - not run
     - 4 tiles over 10.08
   * - 1. The same over each whole tile (662 straps)
     - 9.65 to 10.28
     - not run
     - 2 tiles over 10.08; the last um to the middle is cleared, the 42 um on
       M8 is not
   * - 2. With 1, every ``VSS`` M8 strap becomes ``VDD`` over the ``VSS`` M9
       groups
     - 8.26 to 8.81
     - failed
     - the ``VSS`` M9 straps there lose every M8 landing: sign-off's IR script
       stops (PSM-0069, ``VSS`` not connected)
   * - 2. With 1, all of M8 three ``VDD`` to one ``VSS``, whole straps
     - failed
     - failed
     - PSM-0069 on both rails in the scratch script; not followed up
   * - 2. With 1, every other ``VSS`` M8 strap becomes ``VDD`` within 40 um
       of each ``VSS`` column
     - 8.37 to 8.96
     - 10.08
     - ``VSS``'s worst pin, in the west bay, reaches the threshold, since its
       current to the bays crosses the changed spans
   * - 2. With 1, every other ``VSS`` M8 strap becomes ``VDD`` over the
       ``VSS`` M9 groups (23.5 um each side)
     - 8.86 to 9.43
     - 8.11
     - chosen

The chosen variant became a stage of the flow (commit e5be7db), which makes
it on the metal-only ECO's database in the flow's own session, with the M7
straps kept 1 um inside each tile's outline (629 straps). The same scratch
analysis of its DEF gave ``VDD`` 8.84 to 9.46 mV at the tiles and ``VSS``
8.11 mV at worst.

The grid ECO stage
------------------

``flow/top/grid_eco.tcl`` runs on ``build/metal/bolson_hvx/12_metal`` and
writes ``13_grid``, which ``final`` copies. It builds on the metal-only ECO's
database, so every earlier stage, script and patch stays in the build. It
logged::

   grid: 8 VSS bump columns, M9 groups 36.927-83.927, 136.927-183.927, 236.927-283.927, 336.927-383.927, 436.927-483.927, 536.927-583.927, 636.927-683.927, 736.927-783.927 um
   grid: 328 spans of 41 of the 82 VSS M8 straps became VDD, with 6888 V7 vias; 12464 VSS vias removed from them
   grid: 629 M7 VDD straps over the tiles, with 27047 V6 vias onto the tiles' VDD pins and 100659 V7 vias
   metal: all 717017 cells kept their masters and places
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   grid: every signal net's wires are those of build/metal/bolson_hvx/12_metal/bolson_hvx.def

The netlist is byte-identical to the metal stage's. The stage's extraction
differs from the metal stage's on 97 of 24,934 nets, each by at most 0.07%
of its capacitance (``*15743``, 7.58026 to 7.57495 fF). The change in the
picture: ``make grid-picture`` draws the M7 and M8 straps over
``u_tile3``'s middle before and after.

.. figure:: pictures/bolson_hvx_grid.png

   Top's M7 and M8 over ``u_tile3``'s middle, before and after the grid ECO
   (``make grid-picture``)

Before the sign-off runs, the flow's KLayout deck (the one sign-off runs)
was run in a scratch folder on two strips of the new top's GDS, 13 um and
12 um wide over the whole die's height, at ``u_tile3``'s middle and at the
east end of its changed M8 spans, and on the same strips of the spare top's
GDS. Besides markers that clipping the strips makes, and rules that sign-off
does not judge (``M8.S.6``, ``M8.S.8``, ``V7.M8.AUX.2``), the only count that
changed was ``V8.W.1`` at a strip's edge, which fell from 656 to 328 with
the V8 vias that the stage removed. Sign-off's own ``drc`` item checks a
fifth of the die's windows, drawn by its seed.

Sign-off
--------

``make signoff SIGNOFF_RECORD=1`` of commit 1af2876 ran on the build folder
that held every release's layouts, made from an empty folder by ``make
signoff`` of ea067b4. Its builds found every stage's inputs unchanged, since
the run before it (below) had made the grid stage and its DEF, and the top's
GDS from the first hand run of the stage. It passed::

   signoff_run: metal-top-signoff        PASS   63m37s  build/signoff_run/metal-top-signoff.log (SIGNOFF PASS bolson_hvx-metal: 30 passed; not applicable: antenna, rebuilt, faults, record)
   signoff_run: metal-ir-rails           PASS    0m00s  build/signoff_run/metal-ir-rails.log
   signoff_run: metal-ir-hot-spots       PASS    0m12s  build/signoff_run/metal-ir-hot-spots.log
   signoff_run: PASS, all 71 steps in 2h34m

Every one of the eight sign-off runs gave SIGNOFF PASS (tiles 28, 29, 28 and
28 checks; tops 30, 31, 30 and 30), and every project check passed on every
release, the metal layouts' flat timing (+2.10 ps setup on ``act_t7[134]``,
+2.06 ps hold on tile 1's flags), port skew and view checks among them.
``runs/signoff.csv`` did not change: the recorded figures of every run held.

.. list-table:: ``bolson_hvx-metal``, before and after the grid ECO
   :header-rows: 1

   * - Figure
     - ``make signoff`` of ea067b4
     - ``make signoff`` of 1af2876
   * - Setup, hold (worst of every mode and corner)
     - +4.1 ps, +2.0 ps
     - +4.1 ps, +2.0 ps
   * - Power in the window
     - 610.0 mW
     - 610.0 mW
   * - IR drop ``VDD`` (share 1.8%)
     - 1.631%, 11.42 mV at ``u_tile3``
     - 1.351%, 9.46 mV at ``u_tile2``
   * - IR drop ``VSS``
     - 0.989%, 6.92 mV in the west bay
     - 1.158%, 8.11 mV, the same leaf clock buffer
   * - Nets rerouted (goal at most 19)
     - 9
     - 11, the two supply nets added
   * - DRC, LVS, frozen (ports, pins, outline, clock tree, placement, base
       layers, V0)
     - pass
     - pass

``make metal-ir-rails``::

   ir_rails: both levels VDD: 1.806%, 2.257% at 1.25 times the virus power, limit 3%, margin +0.743%
   ir_rails: both levels VSS: 1.587%, 1.983% at 1.25 times the virus power, limit 3%, margin +1.017%
   ir_rails: PASS: both levels within 3% at 1.25 times the virus power

``make metal-ir-hot-spots`` in the same run::

   ir_virus: hvx_tile VDD: 0 hot spots over 3.36 mV, hottest square 1.27 mV
   ir_virus: hvx_tile VSS: 0 hot spots over 3.36 mV, hottest square 1.23 mV
   ir_virus: bolson_hvx VDD: 0 hot spots over 10.08 mV, hottest square 9.46 mV
   ir_virus: bolson_hvx VSS: 0 hot spots over 10.08 mV, hottest square 7.26 mV
   ir_virus: PASS: no hot spot on either rail of either level at the virus power

The top's drop at the tiles' nodes on ``VDD`` is now 9.38, 9.40, 9.46, 9.06,
9.02, 9.04, 8.97 and 8.84 mV (``u_tile0`` to ``u_tile7``), 75% of the share
at most; on ``VSS`` 3.10 to 4.64 mV. ``make metal-ir-virus`` drew the maps
again from these runs.

.. figure:: pictures/metal_ir_bolson_hvx_VDD.png

   Top, ``VDD``, at 610.0 mW after the grid ECO (``make metal-ir-virus``)

.. figure:: pictures/metal_ir_bolson_hvx_VSS.png

   Top, ``VSS``, at 610.0 mW after the grid ECO (``make metal-ir-virus``)

``make metal-handoff`` then built release 1.4's package again with the new
top, and each of its 12 SDC files timed as the project's within 0.1 ps.

A run stopped
~~~~~~~~~~~~~

The first ``make signoff SIGNOFF_RECORD=1``, of commit e5be7db, started
release 1.2's top beside the metal tile and two other tops: 43 GB by the
script's estimates of 13 GB a tile and 10 GB a top. The kernel killed the
top's run twelve minutes in::

   Out of memory: Killed process 21799 (python3) total-vm:15818000kB, anon-rss:11571668kB
   signoff_run: top-signoff              FAIL   12m10s  build/signoff_run/top-signoff.log (no verdict)

By then its builds, the three tile runs it had finished (SIGNOFF PASS) and
the checks that needed no top run had passed. The run was stopped, the
script's estimate of a top's run raised to 13 GB (commit 1af2876), so that
no more than three runs share the machine, and ``make signoff`` was made
again whole.

CI
--

``.ci/run`` on a fresh clone of 1af2876 with an empty ``HOME`` passed 42 of 42
steps in 1,653 s. CI does not run the top's later stages or the sign-off
runs, which ``make signoff`` makes. The later commits change documents,
records and pictures only.

Not checked
-----------

* The top's analysis draws each tile's current at one node; the grid ECO
  lowers the drop at that node. Where the tiles' cells draw their current, the
  top's drop is not analysed by sign-off or by the project.
* ``VSS`` of the top rose from 0.99% to 1.16% at its worst pin, in the west
  bay, since the ``VSS`` current to the bays crosses the changed M8 spans. It
  stays within its share and under the hot spot threshold (hottest square
  7.26 mV).
* The margin to a hot spot is 0.62 mV at ``u_tile2``'s node.
* The scratch analyses and the DRC strips are not in the tree, and were not
  repeated on the committed stage's output except as said above.
* Releases 1.2 and 1.3 and the spare layouts keep their hot spots; the step
  does not judge them.
