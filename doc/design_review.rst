Bolson-HVX design review
========================

The design was reviewed against its requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the hazards of the
drain handshake and the resets. Only faults that could be shown with a failing
case were reported. The design was changed for each of them, and the
specification and the Bolson-HVX interface describe the design as fixed.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stage schedule counted six registers a tile. Tile 1's R0 is a
       register of its own behind tile 0's R6, so a vector reaches it in cycle
       9 and not 8, which put tile 7's action words 7 cycles early and the
       block latency at 52 cycles instead of 60.
     - high
     - Tiles are 7 cycles apart and the block latency is 60. The interface,
       the reference model and the in-flight count use this schedule.
     - Top testbench ``test=traffic`` (every tile's actions on the schedule),
       and the latency check in every top run
   * - R2
     - With the pipe idle, the drain acknowledge rose one cycle after the
       hold. The upstream may still send for 4 cycles after it sees the hold,
       and its vector was then treated as a violation.
     - high
     - The acknowledge waits until the hold has been asserted for a fixed
       number of cycles and the in-flight count is zero. The wait was first 8
       cycles and is 72 since S1.
     - Top testbench ``test=hold_edge`` (vectors presented 4 and 66 cycles
       after the hold are delivered)
   * - R3
     - A release dropped the drain request while the ring side's synchronizer
       still read the acknowledge as 1 for two more edges. A write taken in
       that window was sent into a running pipe.
     - high
     - The ring master answers a release, and so takes the next write, only
       after its synchronized acknowledge reads 0.
     - Top testbench ``test=release_write`` (a release followed at once by a
       write)
   * - R4
     - Sixteen predicates, their complements and the always-true case need 33
       codes, which a 5-bit predicate select cannot hold.
     - medium
     - The predicate select has 6 bits (bit 5 always true, bit 4 invert, bits
       3:0 index), which leaves one reserved bit in the 80-bit action word.
     - Tile testbench ``test=merge`` (all 64 predicate selects)
   * - R5
     - A write to tile 2 left that stop with hop 0. Tiles 3 to 7 then also saw
       hop 0 and wrote their own word, and a read returned tile 7's word.
     - high
     - A stop takes a frame only when hop is 0 and rsp is clear, and forwards
       a frame with rsp set unchanged.
     - Top testbench ``test=ring``
   * - R6
     - Both resets at their minimum length from a random state with the drain
       request at 0. The core left reset in RUN well before the ring master's
       drain request came out of the ring's own synchronizer, so for about 10
       cycles vectors passed unconfigured tiles, and ``hv_in_hold`` was unknown
       in four-state simulation.
     - high
     - The raw ``ring_rst_n`` is ORed into the drain request ahead of the
       core's synchronizer, so the core sees a drain request within 3 cycles
       of any ring reset.
     - Top testbench ``test=both_reset``, and the four-state reset simulation
       (``make xcheck``)
   * - R7
     - A vector with bad parity got drop and parity error set in byte 68. A
       later slot that wrote byte 68 to set mirror cleared both, and the
       egress sent the vector out with fresh, good parity. A vector that
       arrived while the pipe was drained was also passed through the tiles
       while their configuration could change.
     - high
     - Context bits 31:26 are protected from the merge, the egress forces drop
       when the parity error bit is set, and the ingress discards a vector that
       arrives while drained and sets a sticky flag that the status request
       returns.
     - Top testbench ``test=parity`` (bad parity with byte 68 writes) and
       ``test=hold_edge`` (a vector sent while drained)
   * - R8
     - The north budgets left out the tile's clock insertion. A flag output
       allows the tile flop about 35 ps of clock lateness, but with equal
       arrival at the tile clock pins the tile's own tree makes it 150 to 250
       ps late. Every flag output failed, and hold from the ingress to tile 0
       failed at FF.
     - high
     - The top's tree reaches each tile clock pin early by the tile's
       insertion delay from its Liberty view, and the tile budgets are derived
       on that basis.
     - Flat timing (``make flat-timing``), and the top's sign-off timing
   * - R9
     - The first tile area of 5,700 um2 for 40,000 cells could not hold its
       flops. Candidate registers after a first crossbar level gave 9,000 to
       12,000 scan flops, which left less than 0.09 um2 for each logic cell
       and 64 to 77% utilization at the floorplan.
     - medium
     - The crossbar takes one cycle from R1 to R2 without candidate registers.
       The tile is estimated at 7,000 flops and 33,000 logic cells in about
       85 x 118 um at 62%, and is resized from the first synthesis.
     - First synthesis count (the run record First synthesis), and the floorplan check
       (``make check-floorplan``)
   * - R10
     - The top's share of the IR drop was too small for the virus power. Each
       rail's bump columns are 100 um apart, so current spreads 50 um sideways
       on M8 and the tiles' M6, and with 2 um M8 straps that alone costs about
       1.0 to 1.5%.
     - high
     - The 2.4% at virus power is shared as 0.6% for the tile and 1.8% for the
       top. M8 and M9 straps are grouped to cover about a third of the layer
       for each rail, with the sources at the bump pads.
     - Placed IR estimates in ``runs/``, and the sign-off IR check

A second review worked further cases through the drain handshake and the
resets. Each of its three cases was held for the design, that is, confirmed by
reasoning through the design, and each was fixed.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pipe of sixteen stages is two copies in series, A feeding B. A has no
       hold input, no backpressure and 60 cycles of latency, so with a hold
       wait of 8 cycles B acknowledged while a legal vector was still inside
       A, and discarded it when it arrived.
     - high
     - The hold goes to the source of the pipe, and drain control waits 72
       cycles of hold before the acknowledge. That covers 4 cycles of
       upstream reaction, 60 cycles of the first copy and 2 routing registers,
       66 in all, with margin.
     - Top testbench ``test=hold_edge`` (a vector presented 66 cycles after
       the hold is delivered)
   * - S2
     - After a core reset, a write frame issued on a stale acknowledge could
       reach a tile while vectors accepted after the restart were inside it.
     - high
     - ``hv_in_hold`` is 1 throughout a core reset. When the drain request is
       asserted, drain control restarts in DRAINED and the ingress discards
       every vector until the release. The upstream sends nothing after a
       reset until it sees the hold at 0.
     - Top testbench ``test=core_reset`` (a core reset while a write frame is
       on the ring)
   * - S3
     - A release that arrived before the acknowledge had risen could be
       answered on the stale 0, and the next write was then sent on a stale 1
       into a running pipe.
     - high
     - On a release with the drain request asserted, the ring master first
       waits until the synchronized acknowledge reads 1, then drops the
       request, and answers only after the acknowledge reads 0.
     - Top testbench ``test=early_release`` (a release before the
       acknowledge, then a write)

The plan of a clock trunk along the south strip was reviewed the same way,
from the requirements and the plan alone, before it was built. The trunk was
then built and timed in trials and not taken into the flow (run record Clock
rework trials), so the table gives for each case what was measured and what
stands with the builder's trees.

.. list-table:: Review of the clock trunk plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - C1
     - Between tiles 3 and 4 the trunk shares only the root, so the 5% derates
       act on some 430 ps of clock path at SS on each side of the R6 to R0
       hold check, and on ingress to tile 0 and tile 7 to egress likewise.
     - high
     - The trunk was not taken. With the builder's tree the top's hold is
       met in every mode at SS and FF.
     - Top sign-off hold check (+2.9 ps, run of commit 9ad9ffd), and the flat
       timing's hold across the tile boundaries in both modes (31.4 ps and more
       between tiles at FF)
   * - C2
     - Scan shift links between tiles and between domains have no logic, so
       the same clock pessimism falls on them, and chains that changed clock
       would need lockup latches.
     - medium
     - Each chain stays in one clock domain (Scan and clock gating in the
       specification), so no lockup latch is needed. Shift hold is timed.
     - Sign-off's ``shift`` mode, flat timing in shift mode, and
       ``make scan-sim``
   * - C3
     - The north budgets count from the top registers' mean arrival, timed
       late, while every north register is in a tile and captures with the
       early derate, which costs about 10% of the insertion.
     - high
     - Derived in Clock insertion and the north budget. The clock cells are
       SLVT, which takes the mean arrival at the top's registers from 451 to
       399 ps at SS, and the north chains are SLVT. The top's ECO ends by
       placing each tile's registers in the window that its own pins leave.
       Sign-off passes the north inputs with 3.2 ps of setup, flat timing
       with 1.2 ps.
     - Top sign-off setup check and flat timing (``make signoff`` of commit
       9ad9ffd, run record Tile windows)
   * - C4
     - Delay cells balanced at SS alone add about twice as much at SS as at
       FF, where the tile branch adds 1.5 to 1.6 times as much, so the tiles
       come out early at SS and late at FF.
     - high
     - Measured in the trials (pads 1.79, tile branch 1.60). The trunk was not
       taken. On the routed top the ECO picks the flavour of each cell that
       clocks one tile alone, which moves a tile about three times as far at
       SS as at FF. The tiles still come up to 7 ps early at SS and 15 ps
       late at FF.
     - Run records Clock rework trials, and SLVT clock cells and north chains
   * - C5
     - A trunk balanced on estimates before routing is not balanced on the
       extracted wires.
     - high
     - Measured: 10 to 25 ps between the tree stage and the routed trunk, and
       7 ps more after the ECO's reroute. The trunk was not taken.
     - Run record Clock rework trials
   * - C6
     - The tile's view gives the insertion as a minimum and maximum at one
       clock slew table, not the mean, and leaves out the variation inside
       the tile.
     - medium
     - The top's tuning reads the insertion at the pin's own slew and takes
       the middle of the two. The integration notes list what the views
       leave out.
     - Flat timing against the top's sign-off (``make flat-timing``), listed
       in signoff/pending where they differ
   * - C7
     - Two trunks side by side along the south strip couple, and no timing
       window separates ``ring_clk`` from ``clk``.
     - medium
     - Not analysed. Sign-off has no crosstalk analysis, and the trunk was
       not taken. The builder's trees of the two clocks do not run together
       along the strip.
     - None
   * - C8
     - The trunk's buffers in the south strip add current where the top's
       grid has no M4 and M5 straps.
     - medium
     - The trunk was not taken. The drop of both levels at the virus load is
       reported with its hot spots.
     - ``make ir-virus`` and sign-off's IR check
   * - C9
     - Small tile pin drivers and delay cells on long spans can give slow
       clock edges at SS.
     - medium
     - The clock slew at every register is within the limit. The ECO's
       tuning of the tile windows takes no pin driver that slows the edge at a
       tile pin past 80 ps at SS; the slowest, on tiles 0 and 1, are about 71
       ps, which the tile's root buffer re-drives and its views cover (run
       record Tile windows).
     - Sign-off's clocks check (slew at TT) and electrical check
   * - C10
     - The hand-off gives no insertion delay at the block's clock pins and no
       minimum port delays for the chip.
     - medium
     - The integration notes give the insertion by corner, the reference of
       the budgets and the port delays of both modes.
     - Integration notes
   * - C11
     - Balancing group means leaves the skew at the port registers unbounded.
     - low
     - Sign-off holds every port register within 30 ps of the mean, and the
       project's port-skew check holds each tile within 20 ps.
     - Sign-off's clocks check and ``make port-skew``

The plan of the functional ECO that adds ADD1C (specification, Functional
ECO) was reviewed from the requirements, the change request and the plan
alone. Each finding below changed the plan before the ECO's database was
built, or is covered as the last column says.

.. list-table:: ECO review
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took the wires off every net of the 140 changed registers.
       Those include their clock, scan in and scan enable nets, so the
       router would have routed the gated clock leaves of the R3 stage again
       and moved the clock arrival of the whole stage, with 3.5 ps of hold
       in hand.
     - high
     - Only the nets of the new cells, which hold the registers' new D nets,
       and nets that lost a load are routed again. The registers' clock and
       scan wires stay.
     - Sign-off's frozen check of the ECO'd tile (clock tree unchanged) and
       its hold slack at SS and FF
   * - E2
     - The plan patched only the RTL. Opcode 26 with the predicate true
       gives ``wr_q`` = 1 in the ECO'd netlist and 0 in the frozen model and
       RTL, so the benches and an equivalence check against the frozen RTL
       must fail.
     - medium
     - The model, cases and benches are patched with the RTL, and the ECO's
       configurations read the patched copies. The ECO'd tile netlist is
       proved equal to the patched RTL.
     - ``make eco-equiv``, and sign-off's equiv and rtl checks of
       ``hvx_tile-eco``
   * - E3
     - The plan named no tests. The shorter incremental update HC + m + ~m'
       gives 0xFFFF where the full recomputation gives 0x0000 (HC = 0xDD2F,
       m = 0x5555, m' = 0x3285), so only the form of section 3 may be used.
     - medium
     - Model tests, tile ``test=add1c`` and the top's IPv4 case, which
       updates the checksum as HC' = ~(~HC + ~m + m') and compares it with a
       full recomputation, checksum 0x0000 on the way in and out included.
     - ``make ci`` (model), tile bench ``test=add1c``, top bench
       ``test=parity,add1c``
   * - E4
     - For opcode 26 the plan gave only x = 0, and left the carry, overflow,
       sign, equality, compare outcome and flags undefined.
     - medium
     - The interface states that ADD1C writes bytes exactly as ADD does and
       is no compare. The R3 carry and compare terms are internal and
       reach no port, and the flags change only through writes of bytes 66
       and 67.
     - Tile bench random runs against the model, with ADD1C in the mix
   * - E5
     - Synthesis's estimate put the new ``opa_q`` to ``y_q[31]`` path at 0.5
       ps of slack, and the new cells go into free sites with no placement
       of their own, so the Y slack of +296.6 ps was no argument.
     - medium
     - The ECO was tried on the signed-off database and changed after each
       trial (run record Functional ECO of the tile): a prefix adder, no full
       adder cells in the cones, repair on placement estimates with 70 ps in
       hand, then rounds on the routes.
     - Sign-off's slack check of ``hvx_tile-eco``
   * - E6
     - The one's complement adders are not gated by the opcode, so they
       toggle with every operation of the virus workload, ADD1C or not.
     - medium
     - The ECO's sign-off runs measure power and IR on the ECO'd layouts
       with the patched workload, which has ADD1C in its mix, and the IR of
       both levels is added again.
     - Sign-off's power and IR checks of both ECO configurations, and
       ``make ir-rails`` on their runs
   * - E7
     - The top's ECO had no goals and no start, and a balance buffer at a
       tile's clock pin that the window tuning sizes again breaks the top's
       frozen clock tree.
     - medium
     - The top's ECO configuration names the signed-off top as its start
       and has its own goals. The tuning changes only cells that it must, and
       each is listed under except with its reason.
     - Sign-off's frozen check and goals of ``bolson_hvx-eco``
   * - E8
     - Cones that come out all SLVT could push the tile over its SLVT share.
     - low
     - The share is measured on the ECO'd tile.
     - ``make eco-vt-share``
   * - E9
     - Sweeping every gate without loads could remove cells that had no
       loads before the ECO.
     - low
     - The sweep starts only from the changed registers' old D nets and
       follows their fan-in. The removed cells are listed by name in the
       frozen table.
     - Sign-off's frozen check of ``hvx_tile-eco``
   * - E10
     - The plan did not say whether the immediate form needs a change in the
       slot decode, or whether R4's compare reads the two carry selects.
     - low
     - The slot decode takes the immediate form from opcode bit 5 alone, and
       the compare outcome reads only the equality and less-than terms, so
       neither changes.
     - Tile bench ``test=add1c`` (opcode 58, and 26 with the predicate true)

The plan of the spare cells and of the metal-only ECO of release 1.4
(specification, Spare cells and the metal-only ECO) was reviewed from the
requirements, the change request and the plan, with the spare and metal
databases of its trial runs to work cases on. M1 to M5 are its findings, and
M6 was found while the testbench was written from the change request. The
wires were kept as routed, and the plan, the stages and the benches changed
as the last two columns say.

.. list-table:: Spare cell and metal-only ECO review
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan said that the tile's port timing moves by under 0.1 ps. The
       new net ``metal_pred_1`` runs beside the hold chain of
       ``act_in[134]`` with 0.32 fF of coupling, which makes that input's
       path 1.75 ps slower at SS and moves its setup arc in the SS view by
       1.78 ps. In flat timing it becomes the worst setup path of the
       design, +2.10 ps against +2.14 ps before. The stage reported only
       paths through the spares and could not see it.
     - medium
     - The path keeps its margin, so the wire stays. The plan gives the
       figures, and the metal stages time every endpoint before and after
       the edits and list each setup or hold slack that falls by more than
       0.5 ps.
     - ``make metal-flat-timing``, the metal stages' endpoint lists, and
       the timing checks of ``hvx_tile-metal`` and ``bolson_hvx-metal``
   * - M2
     - The tile's spare and metal stages read the port budgets before the
       wires were extracted, so they reported +5.0 ps of setup where
       sign-off reads +2.4 ps (spare) and +3.1 ps (metal). Read after
       extraction, the budgets' reference register changes with the edit,
       which hid the loss of M1 by 0.9 ps.
     - low
     - Both tile stages read the constraints again after extraction, as the
       top's stages do.
     - The stages' logs against the timing checks of ``hvx_tile-spare`` and
       ``hvx_tile-metal``
   * - M3
     - The reach limit of 18 um was derived from a legalization shift of
       about 3 um, but clusters moved up to 4.6 um from their sites, which
       would allow 19.0 um. The plan stated no reach for the spare flops,
       which are up to 29.3 um from a register in the tile and 23.8 um at
       the top.
     - low
     - The plan states the limit as one that the stage checks on the placed
       clusters, not one that the grid guarantees, and gives the flops'
       reach. The stage reports the largest shift and the flops' reach.
     - The spare stages' reach check, which fails above 18 um
   * - M4
     - Sign-off's frozen placement item compares only cells with logic pins,
       so a tap moved by the spare stage's legalization would pass. The
       metal configurations did not bound the nets that the router takes
       up; 18 existing tile nets changed where the edits touched 16.
     - low
     - The spare stage fails if any cell, taps included, moves. The metal
       configurations bound ``nets_rerouted`` at 38 in the tile and 19 at
       the top.
     - The spare stages' own check, and the frozen check and goals of
       ``hvx_tile-metal`` and ``bolson_hvx-metal``
   * - M5
     - The plan said that the action word and staged registers hold their
       bits on QN, that the old predicate nets also feed the spare
       inverter, that slot 3 loses most setup, and that the spares are the
       smallest sizes. QN carries the complement, the old nets feed the
       inverter alone, slot 2 loses most (59.6 ps), and ``INVx1`` is
       smaller than the ``INVx2`` used.
     - low
     - The text is corrected. The NOR and NAND are right because QN is the
       complement.
     - Equivalence of both metal layouts with release 1.4's RTL
       (``make metal-equiv``, sign-off's equiv and rtl checks)
   * - M6
     - The virus workload drew predicate selects with bits 5:4 at 11, which
       release 1.4 makes "never", so it would no longer drive every slot.
     - medium
     - The workload draws bits 5:4 at 10 only, and the benches check that
       every slot acts on every workload vector. Bit 4 no longer toggles,
       which lowers the tile's virus power by 0.02%.
     - ``+test=workload`` of both benches, and sign-off's power check of
       ``hvx_tile-metal``
