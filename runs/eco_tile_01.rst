Functional ECO of the tile
==========================

The ADD1C ECO was tried eleven times on a copy of the signed-off tile
database (commit d059c06 layouts) before the stage was committed. Each trial
synthesized the patched RTL, patched the routed tile and repaired it, as
``flow/tile/eco_function.tcl`` does now. The figures below are the worst
setup and hold slack on the flow's own extraction of the routes, at SS for
setup and at SS and FF for hold. The signed-off tile reads +5.5 ps and +3.5
ps there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cone cells
     - Worst setup after the patch route
     - Final setup and hold
   * - 1
     - Carry select adder, both sums formed and one picked
     - 1,276
     - -268.8 ps
     - Stopped
   * - 2
     - Registers' clock and scan nets no longer routed again
     - 1,276
     - -270.5 ps
     - Stopped
   * - 3
     - Prefix adder, repair on placement estimates
     - 1,221
     - -87.8 ps
     - Stopped at -36.6 ps in the first round
   * - 4
     - Repair may spend more area, 70 ps in hand before routing
     - 1,221
     - -73.1 ps
     - Stopped at -19.9 ps
   * - 5
     - Full adder cell barred, cones rebuilt by repair, no old cell moved
       by repair, registers weigh more in the seeds
     - 1,146
     - -39.1 ps
     - -0.2 ps, +3.5 ps
   * - 6
     - Rounds aim 5 ps above zero, three rounds
     - 1,146
     - -39.1 ps
     - +5.0 ps, +3.5 ps, but 232 buffers on old nets and north chains
       touched
   * - 7
     - Every old cell held
     - 1,146
     - -62.5 ps
     - Repair changed nothing, -52.2 ps
   * - 8
     - North chains held
     - 1,146
     - -39.1 ps
     - -0.5 ps at ``act_r0[193]``
   * - 9
     - North chains and every register held
     - 1,146
     - -39.1 ps
     - Repair changed nothing, -34.8 ps
   * - 10
     - North chains and their R0 registers held
     - 1,146
     - -39.1 ps
     - -1.9 ps at ``act_r0[193]``
   * - 11
     - North chains sized again in each round, then held
     - 1,146
     - -39.1 ps
     - +5.0 ps, +3.5 ps

Trials 1 and 2
--------------

Synthesis's estimate put the new Y paths at 0.5 ps of slack, but the cones
sit in whatever sites were free and were sized for that estimate alone. The
first trial also took up the clock and scan wires of the changed registers,
which the plan's review found (design review, E1). The worst path had 18
levels, with a full adder's sum output at 123 ps::

   g_slot[1].u_xbar/opb_q[6]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)      281.1
   g_slot[1].u_alu/u_ones/eco_285_/SN (FAx1_ASAP7_75t_L)          805.4
   g_slot[1].u_alu/y_q[15]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)     1066.4
   slack (VIOLATED)                                               -270.5

Trials 3 to 5
-------------

The prefix adder halved the depth of the cones. Repair then stopped after
sizing a few cells, reporting that further steps gained less than they cost
in area with a third of the tile free. Letting it spend more area, rebuild
the new cones, and barring the full adder cell in the ECO's synthesis took
the routed tile to -0.2 ps. The router added about 70 ps to the worst new
path over its placement estimate (-14.4 ps estimated, -39.1 ps routed), so
the first repair now aims 70 ps above zero.

Trials 6 to 11
--------------

Aiming 5 ps above zero on the routes reached +5.0 ps, but repair then worked
on the north input paths too, whose slack was 5.3 ps. Holding every old cell,
or every register, left repair unable to change anything. With the chains
held but not their registers, a north input lost 9.6 ps: its R0 register was
sized up, which loaded the chain, and a sized R2 register in the reference
register's clock leaf moved the port budgets' reference by 1.3 ps::

   before  input3397/Y (BUFx2_ASAP7_75t_SL)    41.5   act_r0[193] SDFHx2   slack  +9.1
   after   input3397/Y (BUFx2_ASAP7_75t_SL)    44.5   act_r0[193] SDFHx3   slack  -0.5

Holding the R0 registers as well still left that input at -1.9 ps, because
the incremental routes also take up wires of nets near the new cells, and the
chain's net lost 3 ps there and its last buffer 7 ps. The stage now sizes
the north chains into their windows again in each round, as the tile's
timing ECO does, and holds them during repair:

::

   north_tune: act_in[195] setup -3.0 hold +17.9 to setup +12.7 hold +12.8
   eco: repair round 3 ... worst slack max 5.0, worst slack min 3.5

In the last trial repair put 227 buffers on the R2 operand outputs, which
part the new cones' loads from the X logic. They are counted in
``cells_added``.

Not checked here
----------------

These trials judged timing on the flow's own extraction only. Sign-off's
figures of the stage as committed come from the full ``make signoff`` run
(run record Release 1.3).
