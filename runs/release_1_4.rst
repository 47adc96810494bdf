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
