Release 1.4
===========

Release 1.4 puts spare cells into both levels of release 1.3 and then takes
its first change, the "never" predicate and the mirror on a parity error, as
a metal-only ECO on them (specification, Spare cells and the metal-only ECO).
The figures below are from the dev build of commits 9c7551d to 2b121b6 unless
a run names another commit.

Spare stage
-----------

The first tile run stopped at the reach check, because the farthest register
(``u_in/hv_r0[575]``, in the north-west corner) lay 17.1 um from its nearest
cluster against a first limit of 15 um. A grid leaves up to 14.4 um (half the
pitch in x and y), and the legalizer moves a cluster's mean place by up to
about 3 um, so the limit became 18 um, which the specification now derives.
The first top run put the two clusters of the ring master at the middle of
all its cells, which its ring links spread from x = 152 to 409 um; the sites
now follow the middle of its registers (x = 398 to 411 um).

.. list-table:: Spare stage
   :header-rows: 1

   * - Figure
     - ``hvx_tile``
     - ``bolson_hvx``
   * - Clusters and cells
     - 75 and 849
     - 95 and 1,083
   * - Other cells moved by legalization
     - 0
     - 0
   * - Farthest register from a cluster
     - 17.1 um
     - 12.0 um
   * - Worst setup and hold, flow's extraction, before and after
     - +5.0 and +3.5 ps, unchanged
     - +1.6 and +2.1 ps, unchanged
   * - Router violations, detailed route time
     - 0, 2 s
     - 0
   * - Window tuning at the top
     - none needed
     - round 1 changed no cell

The tie nets routed incrementally, and the DEF of a second tile run was byte
for byte the first's. The refactored release 1.3 top stage, which now sources
``flow/top/window_tune.tcl``, gave that release's DEF, netlist and cell list
byte for byte.

Metal-only stage
----------------

The edits used 12 spares in the tile and 3 at the top, and routed 28 and 9
nets again. Every cell kept its master, place and orientation (141,406 tile
instances and 717,017 top instances, fill included).

The first top run reported -19.0 ps setup and -17.5 ps hold before any edit.
The top's constraints compute the output budgets from the registers' clock
arrival, and the stage had read them before the extracted wires, so the
budgets were estimates; the tile views were not the cause, since they agree
with the spare tile's within 0.03 ps at ``flag_out[1]``. The stage now reads
the constraints again after extraction, as the window tuning does, and gives
+1.6 and +2.0 ps before and after the edits.

Sign-off runs
-------------

Each configuration ran alone on the development build at four cores,
recording its figures, the tiles first since a top's run takes its tile's
power and judged GDS from the tile's run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Power
     - Frozen figures
   * - ``hvx_tile-spare``
     - SIGNOFF PASS, 28 checks, 46 minutes
     - +2.4 ps, +5.2 ps
     - 64.86 mW
     - 849 added, none removed or moved, 210 nets rerouted
   * - ``bolson_hvx-spare``
     - SIGNOFF PASS, 30 checks, 115 minutes
     - +4.2 ps, +2.1 ps
     - 533.0 mW
     - 1,083 added, none removed or moved, 102 nets rerouted
   * - ``hvx_tile-metal``
     - SIGNOFF PASS, 28 checks, 45 minutes
     - +3.1 ps, +5.2 ps
     - 64.84 mW
     - none added, removed or moved, 30 nets rerouted (at most 38)
   * - ``bolson_hvx-metal``
     - SIGNOFF PASS, 30 checks, 107 minutes
     - +4.1 ps, +2.0 ps
     - 532.9 mW
     - none added, removed or moved, 9 nets rerouted (at most 19)

The first ``hvx_tile-metal`` run failed only its frozen check, which could
not run on the layers that the configuration froze:

::

  ERROR frozen       8 of 18 items passed, 230 s
          error layer/LVTN: the layers are V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad

Sign-off reads routing and cut layers only, so the configurations now freeze
V0, and the implant and device layers rest on ``base_layers``, which holds
every cell and fill cell in its place. The first ``hvx_tile-spare`` run
failed the clock tree item, which counts the 24 spare flops as added
registers, and was stopped; the spare configurations list them under except:

::

  FAIL  frozen       5 of 6 items passed, 250 s
          fail clock_tree: 24 changes: spare_000_flop0 (added), spare_002_flop0 (added), spare_004_flop0 (added), spare_006_flop0 (added), spare_008_flop0 (added) and 19 more

Two more runs were stopped early to add ``--record`` and the
``nets_rerouted`` goals. The tiles' mutants leave the clock gate survivors
105 and 106 and the tops' 7, 107 and 109, as in release 1.3, and the clock
gate checks catch all five on release 1.4's sources
(``make metal-whitebox-mutants``). IR per rail at 1.25 times the virus power
is VDD 2.30% and VSS 1.23% of 3% for both releases' layouts
(``make spare-ir-rails``, ``make metal-ir-rails``).

Checks
------

.. list-table:: Project checks on the spare and metal layouts (dev build)
   :header-rows: 1

   * - Check
     - Spare
     - Metal
   * - Scan shift, 10 tile and 13 top chains
     - pass
     - pass
   * - Four-state reset
     - pass
     - pass
   * - Floorplan checks
     - pass, after the check took the 24 spare flops out of the chain count
     - pass
   * - Equivalence with the RTL (tile, top)
     - pass (release 1.3's RTL)
     - pass (release 1.4's RTL)
   * - Flat timing, worst setup at SS and hold at FF
     - +2.14 ps (``act_t7[132]``), +2.05 ps
     - +2.10 ps (``act_t7[134]``), +2.06 ps
   * - Port skew, view checks (148 figures within 2 ps)
     - pass
     - pass
   * - SLVT share
     - tile 4.5%, top 16.7%
     - tile 4.5%, top 16.7%
   * - Pin orders
     - pass
     - pass
   * - Clock gate checks and their five mutants
     - release 1.3's sources: pass, 5 of 5 caught
     - pass, 5 of 5 caught

Two checks were seen to fail on bad inputs. The floorplan check failed on a
copy of the spare tile's DEF in which one spare flop's SE pin left its tie
net (``FAIL 24 spare flops outside the chains, D, SI, SE and clock tied low
but spare_000_flop0``). The tile's equivalence check of the spare tile
against release 1.4's RTL, before the edits, failed (``NOT-EQUIVALENT``, first
difference at ``hv_out_data[520]``).

Review and probes
-----------------

A review of the plan worked cases on the trial databases (Bolson-HVX design
review, Spare cell and metal-only ECO review, cases M1 to M5). Its main
finding, M1, is a loss that no report of the stage showed: ``metal_pred_1`` runs beside the hold chain of ``act_in[134]``
and slows it by 1.75 ps at SS, which makes that input the design's worst
flat setup path at +2.10 ps. The metal stages now time every endpoint before
and after the edits; on the tile they list 42 endpoints that lost more than
0.5 ps:

::

  metal: setup slack of g_slot[2].u_dec/pred$_DFF_P_/D fell 59.59 ps, from 196.1 to 136.5 ps
  metal: setup slack of g_slot[3].u_dec/pred$_DFF_P_/D fell 53.87 ps, from 138.1 to 84.2 ps
  metal: setup slack of u_in/act_r0[170]$_DFF_P_/SI fell 27.19 ps, from 567.7 to 540.5 ps
  metal: setup slack of u_in/act_r0[133]$_DFF_P_/D fell 1.63 ps, from 6.9 to 5.3 ps
  metal: 42 endpoint slacks fell by more than 0.5 ps

The SI losses are functional-mode setup on the action word registers' scan
inputs, whose QN nets now also run to the spare NORs, with over 500 ps left.
The tile stages also read their port budgets after extraction now (case M2);
the spare stage then reads +3.1 ps of setup before the spares and +4.3 ps
after, and the metal stage +4.3 ps before and after the edits, against
sign-off's +2.4 ps and +3.1 ps. The spare stages report the clusters' largest
shift from their sites (4.6 um in the tile, 1.4 um at the top) and the
farthest register from a spare flop (29.3 um and 23.8 um). These figures come
from runs of the revised stages into scratch folders, which gave the same
layouts.

Two of the four extra clusters in the top's strip fall within 1.5 um of base
clusters, beside the drain control and the ring master, so those units have
three clusters near them where four were planned. The layout stays, since the
reach limit holds.

Writing the release 1.4 benches showed that the top bench's wait for a taken
request races the ring master: a status request is answered in the next ring
cycle, so the bench's outstanding flag can rise and fall between two of its
polls, and ``+test=both_reset`` then waits to the watchdog. Seeds 3, 4, 7, 8
and 9 hang in the simulator (4, 5, 7 and 9 in Verilator), on the benches of
releases 1.2, 1.3 and 1.4 alike; sign-off's seed 1 never draws a status
request. Release 1.4's bench counts taken requests on the falling edge, with
a time-out, and rotates the request type so that every run takes all four
(``eco/metal/both_reset.patch``); seeds 3, 4 and 7 then pass. The benches of
releases 1.2 and 1.3 keep the race.

The lock was copied again; it already held release 1.3's RTL patch, so
nothing changed, and ``signoff run --only lock`` passed.

Rebuilt layouts and hand-off
----------------------------

``make metal-handoff`` ran the stages again with the scripts of commit
06638d4, which report more than the ones that built the judged layouts and
share the spare stage's cluster steps in procedures. Every DEF, GDS, LEF,
Liberty view and netlist that the four sign-off runs judged came out with
the hash that the run recorded among its inputs. The package holds both
levels' GDS, views at SS, TT and FF and the SDC of each mode and corner, and
its 12 SDC files time as the project's constraints within 0.1 ps.

Lanes of make signoff
---------------------

``make signoff`` now holds eight sign-off runs. The builds run in one lane,
tiles first, and each sign-off run or check starts as soon as the steps it
needs have passed and the machine has room: at most 43 GB, with a tile's run
taken as 13 GB, a top's as 10 GB, a build as 6 GB and a check as 3 GB, and
at most 16 cores on the machine's 15, since no run keeps all four of its
cores busy. With the run times above (tile about 45 minutes, top about 100
to 115) and about 45 minutes of builds, the tiles' runs start from the sixth
minute, the last top starts when the last tile ends, and the whole run should
end in about three and a half hours. The scheduler ran on a selection of
checks (``SIGNOFF_STEPS``), and its dry listing shows the 70 steps, but
``make signoff`` has not yet run as a whole.

Release run and CI
------------------

``signoff run --release`` on ``hvx_tile-metal``, with the build of its
sign-off run and ``runs/signoff.csv`` as committed, gave SIGNOFF PASS with 29
checks, its record check among them (17 figures within 2%). The CI run of
046fb56 (``.ci/run`` with an empty HOME on a fresh clone, the flow on four
threads) passed 42 of 42 steps in 2,142 s beside that release run; the runs
of 2b121b6 and 0cb4ec4 had passed 42 of 42 in 2,456 and 2,226 s beside two
sign-off runs each.

Not run
-------

* ``make signoff`` of all eight configurations from a clean checkout.
* ``signoff run --release`` on ``hvx_tile-spare``, ``bolson_hvx-spare`` and
  ``bolson_hvx-metal``.
* Sign-off's single-instance clock gate mutations against the benches' clock
  gate checks.
