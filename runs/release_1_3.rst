Release 1.3
===========

Release 1.3 is release 1.2 with ADD1C taken in as a functional ECO
(specification, Functional ECO). ``make signoff SIGNOFF_RECORD=1`` ran
twice, each time on a fresh clone with an empty build folder: on commit
0121806, where all 33 steps passed as one run, and before that on commit
db434c1, where two of the four sign-off runs had to be made again.

Run of commit 0121806
---------------------

Commit 0121806 runs the sign-off runs in two lanes, each tile and then its
top (``scripts/signoff_run.sh``), and holds the cleaned-up ECO scripts (one
route-and-fill procedure in the tile's stage, the GDS and view rules shared
by both tiles, taps left out of the stage's cell list). Beside it ran two
whole CI runs (``.ci/run`` with an empty HOME on fresh clones).

.. list-table:: Steps of the run
   :header-rows: 1

   * - Steps
     - Outcome
   * - Both levels of release 1.2 to GDS and views
     - Pass, 15 minutes
   * - The ECO: patched synthesis, the tile's stage, views, GDS, the top
     - Pass, 11 minutes
   * - ``hvx_tile``, then ``bolson_hvx``
     - SIGNOFF PASS, 28 checks in 44 minutes; SIGNOFF PASS, 30 checks in
       100 minutes, with the release 1.2 figures (setup +3.0 and +3.2 ps,
       hold +5.2 and +2.9 ps, 63.4 and 521.6 mW)
   * - ``hvx_tile-eco``, then ``bolson_hvx-eco``, recording
     - SIGNOFF PASS, 28 checks in 48 minutes; SIGNOFF PASS, 30 checks in
       103 minutes. The figures written to ``runs/signoff.csv`` equal the
       ones recorded from the run of db434c1, so the file is unchanged
   * - Project checks of both releases
     - All pass: scan shift, four-state reset, flat timing (ECO'd: +2.14 ps
       setup at SS on ``act_t7[132]``, +2.05 ps hold at FF on tile 1's
       flags), port skew, SLVT share, IR per rail (VDD 2.25% and 2.30% of 3%),
       floorplan checks, equivalence, the ECO'd tile's view checks and pin
       orders
   * - Layouts unchanged to the end
     - Pass
   * - The whole run
     - ``signoff_run: PASS, all 33 steps in 3h06m``

The DEFs of all four layouts are byte-identical to those of the run of
db434c1, and their GDS files differ only in the dates of the library and
structure headers (compared with those dates blanked). The ECO stage logs 11 taps moved by legalization, which its cell
list leaves out (specification, Functional ECO).

The CI run of 0121806 passed 30 of 30 steps in 2,258 s. The benches ended
with the flow's lane at 1,724 s, and the early sign-off runs then ran alone;
commit 821d360 runs them in the flow's lane, and its CI run passed 30 of 30
steps in 1,753 s (29 minutes). Both ran beside the sign-off runs above.
The CI run of 3a1230d, which adds the clock gate checks on the patched
sources, passed 31 of 31 steps in 1,652 s (28 minutes), beside the
hand-off build. It is the last whole run of ``make ci`` at this release,
``.ci/run`` with an empty HOME on a fresh clone and the flow on four threads.

Clock gate checks against the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's surviving mutants of the ECO'd levels (tile 105 and 106, top 7,
107 and 109) were applied by hand, each to every instance of its line, to
scratch copies of the patched sources, and ``make whitebox`` ran on each copy
with the ECO's design files (commit 39bf517). Each run failed; the first
mismatch of each:

.. list-table::
   :header-rows: 1

   * - Mutation (survivors)
     - First mismatch
   * - ``hvx_clock_gate.sv``: SE on ``~test_enable`` (top 7)
     - ``BENCH FAIL clk cycle 4 field R1 delay gate test enable expected 0 actual 1``
   * - ``hvx_xbar.sv``: ``load = valid`` (top 107)
     - ``BENCH FAIL clk cycle 4283 field slot 0 R2 gate enable (R1 valid 1, slot enable 0) expected 0 actual 1``
   * - ``hvx_xbar.sv``: ``load = slot_en`` (top 109)
     - ``BENCH FAIL clk cycle 87 field slot 0 R2 gate enable (R1 valid 0, slot enable 1) expected 0 actual 1``
   * - ``hvx_result.sv``: ``load = 1'b1`` (tile 105)
     - ``BENCH FAIL clk cycle 4 field slot 0 R4 gate enable (R3 valid 0, slot enable x) expected 0 actual 1``
   * - ``hvx_slot_decode.sv``: ``load = valid`` (tile 106)
     - ``BENCH FAIL clk cycle 4282 field slot 0 R1 gate enable (R0 valid 1, slot enable 0) expected 0 actual 1``

A mutation on every instance is wider than sign-off's, which changes one
instance; that the checks read every gate of every tile is what makes them
see the single one too, and that narrower case was not run.

Release runs
~~~~~~~~~~~~

With the build of that run and ``runs/signoff.csv`` as committed,
``signoff run --release`` ran on both ECO configurations side by side
(``-j 6`` and ``-j 7``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Time
   * - ``hvx_tile-eco``
     - SIGNOFF PASS, 29 checks (lock and record included), figures as
       recorded (setup +3.5 ps, hold +5.0 ps, 64.8 mW)
     - 30 minutes
   * - ``bolson_hvx-eco``
     - SIGNOFF PASS, 31 checks (lock, levels, goals and record included),
       figures as recorded (setup +4.2 ps, hold +2.1 ps, 532.9 mW)
     - 64 minutes

Their last lines::

    SIGNOFF PASS hvx_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bolson_hvx-eco: 31 passed; not applicable: antenna, rebuilt, faults

``make eco-handoff`` then built the package of both ECO'd levels on the same
build, in ``build/handoff/eco/`` (GDS, LEF, netlist, Liberty and SPEF at SS,
TT and FF, and the SDC of each mode and corner); each of its 12 SDC files
times as the project's constraints within 0.1 ps.

Run of commit db434c1
---------------------

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone of commit db434c1
with an empty build folder. It built release
1.2 from scratch, whose layouts came out byte-identical to those of release
1.2 and of the ECO's trials, applied the ECO to them, and started the four
whole sign-off runs side by side on four cores each.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Steps
     - Outcome
   * - Both levels of release 1.2 to GDS and views
     - Pass, 14 minutes
   * - The ECO: patched synthesis, the tile's stage, views, GDS, the top
     - Pass, 11 minutes
   * - ``hvx_tile``, ``bolson_hvx``
     - ``hvx_tile`` SIGNOFF PASS, 28 checks. ``bolson_hvx`` SIGNOFF FAIL:
       28 checks passed, levels and record failed, because its run took the
       tile's power (0 mW) and judged GDS before the tile's run had ended
   * - ``hvx_tile-eco``
     - SIGNOFF PASS, 28 checks, recorded
   * - ``bolson_hvx-eco``
     - Killed after 21 minutes, no verdict
   * - ``bolson_hvx-eco``, run again on the same build
     - SIGNOFF PASS, 30 checks, recorded, in 73 minutes
   * - ``bolson_hvx``, run again on the same build after its tile's run
     - SIGNOFF PASS, 30 checks, figures as recorded for release 1.2 (521.6 mW)
   * - Project checks of both releases
     - Every check passes on both releases (scan shift, four-state reset,
       flat timing, port skew, SLVT share, floorplan checks, equivalence, and
       on the ECO'd levels view checks and pin orders), and the layouts were
       unchanged at the end; IR per rail could not run until the tops' runs
       were made again, and then passes on both releases (VDD 2.25% and
       2.30% of 3%)

The four runs together took the machine's 47 GB down to 1.3 GB free, and
the ECO'd top's run ended without a verdict at that time: each top's run
holds about 9.6 GB itself. Its steps that had run all passed. The run was
started again on the same build with ``SIGNOFF_STEPS=eco-top-signoff``, and
``make signoff`` then ran each top in a lane of its own and the two tiles
in turn in a third (commit dd56bda), and since commit 6006d92 runs each tile
and then its top in two lanes, so that a top's run never starts before its
tile's has ended.

Release runs of db434c1
~~~~~~~~~~~~~~~~~~~~~~~

With the ECO'd tile's figures in ``runs/signoff.csv``, ``signoff run
signoff/hvx_tile_eco.toml --release`` ran on the same build. The top's
figures were recorded only at the end of its second run.

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Setup at SS
     - Hold
     - Power, IR
     - ECO size
   * - ``hvx_tile-eco``
     - SIGNOFF PASS, 29 checks (lock and record included)
     - +3.5 ps (``act_in[182]``)
     - +5.0 ps
     - 64.8 mW, VDD 0.39%, VSS 0.37%
     - 1,373 added, 169 removed, 74 resized, 131 moved
   * - ``bolson_hvx-eco``
     - SIGNOFF PASS, 31 checks (lock, levels and record included), run in a
       later session on this build
     - +4.2 ps (``act_t7[132]``)
     - +2.1 ps
     - 532.9 mW, VDD 1.44%, VSS 0.61%
     - Nothing added, removed or moved

The tile's release run's last line::

    SIGNOFF PASS hvx_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Against release 1.2 the tile's setup moved from +3.0 to +3.5 ps and its
hold from +5.2 to +5.0 ps, both on the north inputs, and its power rose by
1.4 mW (2.3%) at the virus load with ADD1C in the mix. Its coverage stays at
100% of lines and branches, and 30 of 30 mutants and 18 of 20 control
mutants are caught; the two survivors are the clock gate mutants 105 and
106 of release 1.2.

``make eco-handoff`` built the package of both ECO'd levels in
``build/handoff/eco/`` on the trial build, whose layouts are byte-identical
to this run's; each of its 12 SDC files times as the project's constraints
within 0.1 ps.

The ECO'd top's own checks on the run again: flat timing passes with +2.1 ps
of setup at SS (``act_t7[132]``, +1.2 ps in release 1.2) and +2.1 ps of hold
at FF (tile 1's flags, +1.7 ps), and ``make ir-rails`` on the two ECO'd runs
gives VDD 2.30% and VSS 1.23% for both levels at 1.25 times the virus power
(3% allowed). Against release 1.2 the top's power rose by 11.3 mW, 1.4 mW in
each tile. Top coverage stays at 99.2% of lines and 98.4% of branches, and
29 of 30 mutants and 18 of 20 control mutants are caught; the survivors (7,
107 and 109) each make a clock gate load on more cycles, as in release 1.2.

In a later session, ``signoff run signoff/bolson_hvx_eco.toml --release``
ran on the same build of db434c1 (``-j 6``, 74 minutes) and gave SIGNOFF
PASS with 31 checks, lock, levels, goals and record included, at the figures
above::

    SIGNOFF PASS bolson_hvx-eco: 31 passed; not applicable: antenna, rebuilt, faults

State at release
----------------

The release's figures are those of the run of 0121806, the IR sum from its
``ir-rails`` steps, and the run of db434c1 gave the same figures. In each
tile the ECO added 1,373 cells, removed 169 and moved 131. The clock tree,
pins, outline and every other cell stayed, as sign-off's frozen check shows,
and the top keeps its release 1.2 layout with the ECO'd tile in place.

.. figure:: pictures/hvx_tile_eco_path.png

   Worst new path into Y on the ECO'd tile, from the R2 operand register to
   the R3 result register, drawn by ``make eco-pictures`` at commit d8f3ebe

Open at release
---------------

* The margins are thin. The ECO'd tile keeps +3.5 ps of setup on its north
  inputs in the run of 0121806. In the top's ECO stage the ECO'd tile's
  registers come about 1.3 ps later at SS and 1.6 ps later at FF against the
  top's, which took tile 7's hold window from +2.9 to +2.1 ps on the flow's
  extraction (specification, Functional ECO). The ECO holds the north input
  chains and their registers during its repairs and sizes the chains again
  in each round, because an earlier trial lost 9.6 ps on one of them (run
  record Functional ECO of the tile).
* The ECO's frozen tables list every removed and moved cell by name and are
  generated from the ECO stage's own list (``make eco-tile-frozen``,
  ``make eco-top-frozen``). A later ECO run that changes other cells fails
  sign-off's frozen check until the table is written again and reviewed.
* The top's ECO stage (``flow/top/eco_function.tcl``) repeats the window
  tuning loop of the top's timing ECO (``flow/top/eco.tcl``) with small
  changes, rather than sharing it. An edit of the frozen script would build
  the release 1.2 top again, whose layout the ECO keeps.
* The tile's views are about 2 ps optimistic on the setup of its ``act_in``
  pins and pessimistic on their hold and on the setup of ``flag_out``,
  because they show the 60 um trunk from the tile's south clock pin to its
  root as a lumped 10.85 fF pin load (run record Clock pin buffers). Flat
  timing, which sees the trunk's resistance, passes, and the integration
  notes give the difference.
* The aims of about 320 ps of insertion and 4 ps of tile offset are not met.
  In the run of 9ad9ffd (run record Tile windows) the tiles' registers sit
  4 ps early to 6 ps late at SS and 13 ps early to 15 ps late at FF against
  the top's, since a tile's branch is wire-heavy (run record SLVT clock
  cells and north chains). The edge at the clock pins of tiles 0 and 1 is
  about 71 ps at SS in that run, behind small drivers, and the tile's root
  buffer re-drives it.
* Mutants that survive sign-off make a clock gate load on more cycles, which
  no port shows. They are tile 105 and 106 in both releases, top 6, 107 and
  109 in release 1.2, and top 7, 107 and 109 in release 1.3. The benches'
  clock gate checks, built with ``HVX_WHITE_BOX`` (``make whitebox``, and
  ``make eco-whitebox`` on the patched sources, both in CI), kill them, but
  sign-off runs its benches at the ports on flattened netlists and cannot
  count them. On the patched sources each of the five mutations, applied to
  every instance rather than to the one that sign-off drew, failed the
  checks. Those runs were made by hand on scratch copies, and no script keeps
  the copies (Clock gate checks against the survivors, above).
* The top bench holds the 12 runs that sign-off allows, so the top's ADD1C
  and IPv4 case runs after the parity case in one run (``test=parity,add1c``).
