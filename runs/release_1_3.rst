Release 1.3
===========

Release 1.3 is release 1.2 with ADD1C taken in as a functional ECO
(specification, Functional ECO). ``make signoff SIGNOFF_RECORD=1`` ran on a
fresh clone of commit db434c1 with an empty build folder. It built release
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
``make signoff`` now runs each top in a lane of its own and the two tiles
in turn in a third (commit dd56bda).

Release runs
------------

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
     - Not made (its whole run passed with its figures recorded, too late
       for a release run in this session)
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

Not done
--------

The release run of ``bolson_hvx-eco`` was not made, and ``make signoff``
with the two lanes of commit 6006d92 has not been run as a whole.
