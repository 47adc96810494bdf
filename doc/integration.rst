Bolson-HVX integration notes
============================

Bolson-HVX is delivered as one hardened block, ``bolson_hvx``, that holds
eight match-action stages of a switch pipe. Each pipe of the chip is two
copies in series, A feeding B, so you place eight copies. The ports and
protocols are specified in the Bolson-HVX interface, and the floorplan, clock
plan and targets in the Bolson-HVX specification.

The figures below come from the full sign-off run from a clean checkout of
commit 9ad9ffd (``make signoff``), in which both levels give SIGNOFF PASS and
every check of the project passes, and from the flow build of that run, unless
a row names another run.

Outline and pins
----------------

The die is 820.85 x 132.84 um, with eight tiles in a row between a west and
an east bay, a 4 um north margin and a 10 um south strip (see Floorplan in the
specification). Signals are routed on M1 to M7 inside the block, and M8 and
M9 carry power only. The LEF abstract obstructs M1 to M9 over the whole
outline, so you can route nothing across the block.

The signal pins sit on the die edge. Positions are measured from the lower
left corner of the die, along y on the west and east edges and along x on the
north and south edges.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
     - Position
   * - West
     - ``hv_in_valid``, ``hv_in_data``, ``hv_in_parity`` and ``hv_in_hold``
       (650 pins)
     - M4
     - 0.192 um within a byte, 0.096 um on each side of a parity pin
     - y = 11.96 to 127.69 um, byte 0 at the south end, ``hv_in_hold`` at
       y = 5.39 um
   * - East
     - ``hv_out_valid``, ``hv_out_data``, ``hv_out_parity`` (649 pins)
     - M4
     - As on the west edge
     - y = 11.96 to 127.69 um, each byte at the same y as on the west edge
   * - North
     - ``act_t0`` to ``act_t7`` and ``flag_t0`` to ``flag_t7`` (2,688 pins)
     - M3
     - 0.252 um
     - x = 25.25 to 795.61 um, above the tiles
   * - South, middle
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ring host ports,
       ``scan_en``, ``test_mode``, ``scan_in[12:10]``, ``scan_out[12:10]``
       (90 pins)
     - M5
     - 0.192 um
     - x = 401.68 to 418.76 um
   * - South, ends
     - ``scan_in[9:0]`` at the west end, ``scan_out[9:0]`` at the east end
       (20 pins)
     - M3
     - 0.684 um
     - x = 27.15 to 33.31 um and 787.55 to 793.70 um

The pin order of each edge of both levels stands in ``doc/pins/``, one file
for each level and edge with the pin, its direction, layer, position in um
and byte lane or chain. ``make pin-order`` writes these files from the routed
layouts, and ``make pin-order-check`` compares the layouts with them. Take
the positions from those files, not from these notes.

Clocks
------

``clk`` (680 ps in functional mode) and ``ring_clk`` (5 ns) are asynchronous.
They enter on M5 at the middle of the south edge, at x = 410.32 and
410.51 um, and both shift at 10 ns in shift mode. Inside the block each trunk
feeds the clock pins of the tiles and the bays. The top's tree is balanced to
the tile registers, not to the tile clock pins (see Clock plan in the
specification).

The port budgets count from the mean clock arrival at the top's registers,
that is the registers outside the tiles. For each clock and corner, the
constraints take the top's register whose clock arrival (midway between early
and late) lies nearest that mean, and count each input and output delay of
that clock from this register's clock pin (``-reference_pin``). Tile
registers and clock gates are not counted. The budgets of your chip must
count from the same reference. Clock the logic on the other side of each port
at the block's mean arrival, and to do so reach each copy's clock pins earlier
than that logic by the insertion delay below, at SS and at FF.

The hand-off SDC names these pins in plain commands, one file for each mode
and corner. The reference pins of the layouts of commit 9ad9ffd are the same
in both modes:

.. list-table:: Reference pins of the hand-off SDC
   :header-rows: 1

   * - Level and clock
     - SS
     - TT
     - FF
   * - ``bolson_hvx``, ``clk``
     - ``u_egress/staged_valid$_SDFF_PP0_/CLK``
     - Same
     - Same
   * - ``bolson_hvx``, ``ring_clk``
     - ``u_ring_master/data[15]$_DFFE_PP_/CLK``
     - ``u_ring_master/state[0]$_SDFFE_PP0P_/CLK``
     - ``u_ring_master/data[15]$_DFFE_PP_/CLK``
   * - ``hvx_tile``, ``clk``
     - ``g_slot[3].u_dec/imm[5]$_SDFF_PP0_/CLK``
     - ``u_hdr/hdr_r4[4]$_DFF_P_/CLK``
     - ``u_hdr/hdr_r2[328]$_DFF_P_/CLK``
   * - ``hvx_tile``, ``ring_clk``
     - ``u_cfg/g_word[3].word_q[1]$_DFF_P_/CLK``
     - ``u_cfg/g_word[2].word_q[21]$_DFF_P_/CLK``
     - ``u_cfg/g_word[30].word_q[18]$_DFF_P_/CLK``

Many registers lie within a fraction of a picosecond of the mean, so a layout
rebuilt by an ECO can name other pins. Take them from the first lines of each
SDC file, which list them.

.. list-table:: Clock insertion delay from the clock pin (ps)
   :header-rows: 1

   * - Clock and registers
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, mean at the top's registers
     - 400.1
     - 322.2
     - 280.4
     - Whole sign-off run of commit 9ad9ffd
   * - ``ring_clk``, mean at the top's registers
     - 299.6
     - 234.5
     - 199.3
     - Same
   * - ``clk``, earliest to latest register of the block
     - 366.7 to 420.0
     - 294.1 to 345.4
     - 250.0 to 305.9
     - The top's Liberty views of the same layout
   * - ``ring_clk``, earliest to latest register of the block
     - 276.0 to 308.2
     - 217.7 to 246.9
     - 186.8 to 214.6
     - Same
   * - ``clk``, mean at the registers of one tile
     - 171.5
     - 133.3
     - 113.4
     - Whole sign-off run of the tile, same commit
   * - ``clk``, registers of one tile
     - 147.6 to 178.7
     - 117.0 to 141.8
     - 100.3 to 122.4
     - The tile's Liberty views, same layout
   * - ``ring_clk``, registers of one tile
     - 115.4 to 135.8
     - 90.7 to 105.8
     - 77.5 to 89.9
     - Same

The Liberty figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs at 20 ps input transition, and the views give
them for other transitions. They give no mean, so take the reference from the
mean rows. The sign-off run of commit 9ad9ffd measured 43.9 ps of skew across
the top's registers and kept the port registers within 22.3 ps of the mean.
If you rebuild the top's clock tree, take the insertion delay of the tiles
from the tile's Liberty views, as the top does.

Port budgets
------------

The budgets below are the input and output delays of the constraints, in ps
from the reference above. In both modes the constraints add 20 ps of setup
and 8 ps of hold uncertainty on both clocks and 5% early and late derates on
cells and nets. Shift mode keeps the functional budgets of the data ports,
which the 10 ns period meets with ease.

.. list-table:: Port budgets (ps, maximum and minimum)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Functional mode
     - Shift mode
   * - ``hv_in_valid``, ``hv_in_data``, ``hv_in_parity`` (inputs)
     - west
     - ``clk``
     - 290, 0
     - 290, 0
   * - ``hv_in_hold`` (output)
     - west
     - ``clk``
     - 290, 0
     - 290, 0
   * - ``hv_out_valid``, ``hv_out_data``, ``hv_out_parity`` (outputs)
     - east
     - ``clk``
     - 290, 0
     - 290, 0
   * - ``act_t0`` to ``act_t7`` (inputs)
     - north
     - ``clk``
     - 442, 0
     - 442, 0
   * - ``flag_t0`` to ``flag_t7`` (outputs)
     - north
     - ``clk``
     - 442, 0
     - 442, 0
   * - ``ring_req_valid``, ``ring_req_op``, ``ring_req_tile``,
       ``ring_req_addr``, ``ring_req_wdata`` (inputs)
     - south
     - ``ring_clk``
     - 2,500, 0
     - 2,500, 0
   * - ``ring_req_ready``, ``ring_rsp_valid``, ``ring_rsp_error``,
       ``ring_rsp_rdata`` (outputs)
     - south
     - ``ring_clk``
     - 2,500, 0
     - 2,500, 0
   * - ``scan_in``, ``scan_out`` of chains 0 to 7, 10 and 11
     - south
     - ``clk``
     - 290, 0
     - 3,000, 0
   * - ``scan_in``, ``scan_out`` of chains 8, 9 and 12
     - south
     - ``ring_clk``
     - 2,400, 0
     - 3,000, 0

The chains carry no data in functional mode, but their pins still meet the
first and last flops, so they keep a budget there. ``rst_n`` and ``ring_rst_n`` are
asynchronous and have no budget, and the block bounds each pin to one period
of its clock up to its synchronizer. ``scan_en`` and ``test_mode`` are
constants in each mode of the constraints, so no budget stands on them and no
capture cycle is timed.

The constraints assume the following at your side of the ports. Your
neighbour must meet them, or its budgets must allow for the difference.

.. list-table:: Loads and drivers in the constraints
   :header-rows: 1

   * - Ports
     - Assumed
   * - All inputs and outputs
     - 5 fF of load, for a port buffer of the neighbouring block up to about
       25 um from the die edge (about 4 fF of wire and 1 fF of pin, estimate)
   * - Inputs other than the clocks
     - Driven by a ``BUFx4_ASAP7_75t_L``, the neighbour's port buffer
   * - ``clk``, ``ring_clk``
     - Driven by a ``BUFx8_ASAP7_75t_L``

Upstream and the hold
---------------------

Vectors cross the west and east edges at up to one a cycle with no
backpressure. The only way to stop traffic is ``hv_in_hold``, and the upstream
must present no vector later than 4 cycles after it sees the hold at 1. Copy
A has no hold input and cannot stall, so the hold must be routed to the source
of the pipe, which is the only place where traffic can stop. Route the hold of
both copies to the source, and stop the source while either of them is 1.

A host write raises the hold. Drain control waits until the hold has been 1
for at least 72 cycles and no vector is inside the block, then acknowledges
to the ring master, which sends the write. A release lowers the hold again.
The four phases are given in Drain handshake of the Bolson-HVX interface.

The source may lie one copy of the block and 2 routing registers ahead of
copy B, and the 72-cycle wait covers that with 6 cycles of margin (see Hold
wait of the drain in the specification). Extra registers on the vector route
between the copies, or on the route of the hold back to the source, use up
that margin. Only the case of a vector presented 66 cycles after the hold
rises is verified.

After a reset, the upstream must send nothing until it sees the hold at 0. A
vector presented while the pipe is drained is discarded and sets the sticky
drain violation flag, which the status request returns.

Match interface
---------------

The match-table neighbour of tile k drives ``act_tk`` and reads ``flag_tk``
on the north edge, above tile k. The tiles stand 97.848 um apart, and the
north ports of tile k lie from x = 25.25 + 97.848 k to 110.67 + 97.848 k um,
with the action words first, slot 0 at the west end, and the 16 flags at the
east end. The action words carry no valid bit. They must arrive in the cycle
that Stage schedule in the Bolson-HVX interface gives for the vector they
belong to, and are ignored in cycles in which no vector enters the tile. The
flags change only when a vector leaves the tile.

The north budgets leave most of the cycle to the neighbour, so its registers
should sit close to those ports. Note that the north inputs do not yet meet
their full budget (see Open items).

Host ring
---------

The host reaches the configuration through the ring ports on the south edge,
on ``ring_clk``. A request transfers with ``ring_req_valid`` and
``ring_req_ready`` both 1, and the ring master answers it with a one-cycle
``ring_rsp_valid`` pulse. One request is outstanding at a time, and the host
must accept every response pulse. The requests (read, write, release and
status) and their outcomes are given in Host requests and Requests that meet
in the Bolson-HVX interface, and the words of each tile in Register ring.

A write drains the pipe and leaves it held, so ``hv_in_hold`` stays 1 and the
source of the pipe stays stopped until you send a release. Group the writes
and send one release after the last of them.

.. list-table:: Host sequences
   :header-rows: 1

   * - Event
     - What the host must do
   * - Power-up
     - Write all 32 words of every tile, then send a release. The words have
       no reset, and the pipe stays held until the release.
   * - Ring reset alone
     - The words are kept but the pipe is held. Write again any word whose
       write had not been answered, since it may or may not have taken
       effect, then send a release.
   * - Core reset alone
     - Nothing more. If a drain was requested, the pipe restarts drained and
       stays held until the release that the host sends as usual. Vectors
       that reach the block during the reset are lost. When it restarts
       drained, so are those that reach it before the release, and they set
       the drain violation flag, even from an upstream that kept the hold
       rule (interface, Drain handshake).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous and active low at the pins, and each is
synchronized in its own domain inside the block. Both clocks must run during
either reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - In functional mode
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 10.9 ns
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - 40 ns

The lengths are derived in Reset minimum lengths of the specification, and
the effect of each reset is given in Clocks and resets of the Bolson-HVX
interface. At power-up, assert both together and hold each for at least its
minimum length. Either may end first. The raw ``ring_rst_n`` forces the drain
request into the ``clk`` domain within 3 ``clk`` cycles, so the core leaves
reset drained and the pipe stays held until the host has written the
configuration and sent a release. The testbench checks both resets at their
minimum lengths from a random state. After a reset the first transfer can be
made once ``ring_req_ready`` reads 1 (ring) or ``hv_in_hold`` reads 0
(vectors).

In test mode the reset synchronizers are bypassed, and the pins drive the
resets directly.

Scan
----

The block uses full scan with 13 chains on ``scan_in[12:0]`` and
``scan_out[12:0]``. In shift mode ``scan_en`` and ``test_mode`` are 1, and
both clocks shift at 10 ns. ``scan_en`` is also the test enable of every clock
gate, and ``test_mode`` bypasses the reset synchronizers. In functional mode
tie both to 0. Chain i of tile k feeds chain i of tile k + 1, and no chain
changes clock, so there are no lockup latches (see Scan and clock gating in
the specification and Scan in the Bolson-HVX interface).

.. list-table:: Scan chains at the top ports
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops
   * - 0, 2, 4, 6
     - ``clk``
     - Through tiles 0 to 7, west to east
     - 6,584 each
   * - 1, 3, 5, 7
     - ``clk``
     - Through tiles 0 to 7, west to east
     - 6,592 each
   * - 8
     - ``ring_clk``
     - Through tiles 0 to 7, west to east
     - 4,272
   * - 9
     - ``ring_clk``
     - Through tiles 0 to 7, west to east
     - 4,280
   * - 10
     - ``clk``
     - The top's flops west of their median x (ingress and the west end of
       the south strip)
     - 1,237
   * - 11
     - ``clk``
     - The top's other ``clk`` flops (south strip and egress)
     - 1,237
   * - 12
     - ``ring_clk``
     - The top's ``ring_clk`` flops
     - 57

The lengths come from the scan stitch reports of the build of commit
9ad9ffd (823 or 824 flops in each ``clk`` chain of a tile, 534 and 535 in its
``ring_clk`` chains). The chains are stitched by location after placement,
so a new layout can change their lengths and the flop order, and the routed
netlist of the hand-off gives both. Every flop is a scan flop with an
inverting output, so data is inverted once for each flop that it passes. A
shift through all 13 chains passes in simulation of the routed netlists
(``make scan-sim``). The block delivers no test patterns.

Power
-----

The block has one supply domain with the rails ``VDD`` and ``VSS``, at
0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). The bumps of the package are the
grid's only sources. They land on the block's M9 straps, which stand in
groups of 16 straps of 2 um at 3 um pitch under each bump column (see Power
grid in the specification).

.. list-table:: Bump pattern that sign-off assumes
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 50 um in x and y
   * - Bumps
     - 17 columns of 3, centred on the die, the first at x = 10.43 um,
       y = 16.42 um
   * - Pads
     - 16 um
   * - Rails
     - Columns alternate, with ``VDD`` in the first and last column (9
       columns) and ``VSS`` in the 8 between

Place each copy so that the chip's bumps fall on this pattern with the
matching rail. Sign-off feeds each rail at these points, and no other
bump position has been analysed.

The specification allows 3% of static drop on each rail at 1.25 times the
virus power. Sign-off measures at the virus power itself, so the 2.4% that
this leaves is shared as 0.6% for the tile and 1.8% for the top (see IR drop
split in the specification). The virus power is that of the testbench's
virus workload at TT, averaged over the virus traffic alone (specification,
Virus power).

.. list-table:: Virus power and static IR drop
   :header-rows: 1

   * - Level
     - Virus power
     - Drop (share)
     - Run
   * - ``hvx_tile``
     - 73.3 mW a tile
     - 0.45% on ``VDD``, 0.43% on ``VSS`` (0.6%)
     - Sign-off of ``hvx_tile-metal`` in ``make signoff`` of commit 1af2876
   * - ``bolson_hvx``
     - 610 mW for the block with its tiles
     - 1.35% on ``VDD``, 1.16% on ``VSS`` (1.8%)
     - Sign-off of ``bolson_hvx-metal`` in the same run

The two drops add to 1.81% on ``VDD`` at the virus power, 2.26% at 1.25 times
it when scaled with the current (estimate), so your own grid has 0.74% of
``VDD`` left at the block's worst point; on ``VSS`` they add to 1.59%, 1.98% at
1.25 times, leaving 1.02%. Neither level has a hot spot: the top's drop at
each tile's node, which counts for the tile's whole outline, is 8.84 to
9.46 mV, under the 10.08 mV (80% of the top's share) that makes one, after
the top's power grid ECO (specification, Power grid; run record Hot spots of
the top's grid). At 0.70 V the block draws about
0.87 A, about 32 mA for each of the 27 ``VDD`` bumps on average (estimate).
The current of single bumps is not measured.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and writes each level's
package to ``build/handoff/LEVEL/``. You need the top's package to place and
time the block, and the tile's to read the top's netlist with its tiles.

Each SDC file (``LEVEL_MODE_CORNER.sdc``) is written by
``scripts/handoff_sdc.tcl``, which its first line names. The script reads
the level's own constraints on the routed database and extracted routes, and
writes what they resolve to. It then reads the written file alone on the same
layout, and ``make handoff`` fails unless the worst setup and hold slack of
each clock agree within 0.1 ps. ``make handoff-sdc`` writes the files of one
level from another database, such as an ECO's, with ``HANDOFF_SDC_LEVEL``,
``HANDOFF_SDC_DB`` and ``HANDOFF_SDC_OUT``.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Content
     - Left out
   * - GDS
     -
     - Layout, the top merged with its tiles
     - Metal fill, which the flow does not add
   * - LEF
     -
     - Abstract with the outline, the signal pins on the die edge and the
       supply pins on M1, M2 and M7 to M9
     - The inside of the block, given as obstructions of M1 to M9 over the
       whole outline
   * - Liberty
     - SS, TT, FF
     - Timing of the ports against the clock pins, written from the SDC
       without driving cells. Each output's tables count only the load
       outside the block, and the output pins carry no capacitance.
     - On-chip variation inside the block, crosstalk and power. Clock
       insertion is given only as ``min_clock_tree_path`` and
       ``max_clock_tree_path``. Path exceptions with ``-through`` or ``-to``
       are left out, which can make the view tighter than the block.
   * - Netlist
     -
     - Routed Verilog netlist with the scan chains stitched, the top with
       the tiles as instances
     - Filler cells
   * - SPEF
     - SS, TT, FF
     - Parasitics from OpenROAD's extractor with the kit's rules and via
       resistances, as sign-off extracts them, the top's nets in the top's
       file and the tile's in the tile's
     - Nothing
   * - SDC
     - ``func`` and ``shift``, each at SS, TT and FF
     - Constraints of each mode in plain SDC commands, written from the
       routed layout with the reference pins resolved at the file's corner.
       They read no other file. Times are in ps and loads in fF.
     - Nothing

Apply the 5% derates of your chip to the arcs of the Liberty views, as
sign-off does at the top. When the tile's views of commit d3f32fe were held
against the tile's timing without derates, their clock-to-output arcs agreed
within 1.2 ps, and their setup and hold requirements were 7 to 15 ps tighter
(run record Routed tile views at the top).

Release 1.3
-----------

Release 1.3 adds ADD1C (opcode 26) to every slot, as a functional ECO on the
layouts of release 1.2 (specification, Functional ECO). For the chip this
changes the function and the tile's contents, and nothing of the block's
outline, pins, clocks or budgets:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against 1.2
   * - Outline, pins and pin orders of both levels
     - Unchanged, checked by ``make eco-check-views`` (LEF outline and 1,606
       pins as frozen) and ``make eco-pin-order-check``
   * - Port budgets, modes, resets, scan chains
     - Unchanged. The chains keep their flops and order, and shift on the
       ECO'd netlists (``make eco-scan-sim``, 10 chains a tile and 13 at the
       top)
   * - The top's layout
     - As signed off: the window tuning on the new views ends with every
       balance buffer as before
   * - Tile contents
     - 1,373 cells added, 169 removed and 131 moved in each tile
   * - Hand-off package
     - ``make eco-handoff``, in ``build/handoff/eco/``, with the SDC of each
       mode and corner in plain commands

The ECO'd tile's registers come about 1.3 ps later at SS and 1.6 ps later at
FF against the top's than in release 1.2, so the windows of the north inputs
move by that much. The reference pins of the hand-off SDC are listed at the
top of each file; on the ECO'd tile they are other registers than on the
release 1.2 tile. Sign-off's figures of both ECO'd levels stand in the
run record Release 1.3 with the run that gave them.

Release 1.4
-----------

Release 1.4 puts spare cells into both levels of release 1.3, and takes two
changes as a metal-only ECO on them (specification, Spare cells and the
metal-only ECO). For the chip it changes the function and the metal and via
layers, and nothing of the block's outline, pins, clocks, budgets or layers
below M1:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against 1.3
   * - Predicate select 11
     - "Never": the slot does not act for that vector. In release 1.3 it was
       "always", so a match table that used selects 0x30 to 0x3F for
       "always" must use 0x20 to 0x2F before it runs on release 1.4
       (Bolson-HVX interface, Predicate select and slot enable)
   * - Egress on a parity error
     - Sets mirror (context bit 25) as well as drop, so the mirror session
       receives each corrupted vector; byte 68's output parity covers both
   * - Spare cells
     - 849 in each tile and 1,083 at the top, in clusters of ten gates on a
       tie cell, every input tied low, every output open, spare flops
       clocked by nothing and outside the chains. Power adds their leakage
       only
   * - Outline, pins, pin orders, scan chains
     - Unchanged, checked by ``make metal-check-views`` and
       ``make metal-pin-order-check``; the chains shift on the metal
       netlists (``make metal-scan-sim``)
   * - Timing at the ports
     - The tile's north input ``act_in[134]`` is 1.78 ps later at SS in the
       tile's view, from coupling to a new wire; the other arcs move by
       under 1.2 ps
   * - Hand-off package
     - ``make metal-handoff``, in ``build/handoff/metal/``

A later fix takes the spares by name (``spare_NNN_KIND``) in an edit file
like those in ``eco/metal/``, and the metal-only stage checks that no cell
moves.

Open items
----------

In the full sign-off run from a clean checkout of commit 9ad9ffd, both the
tile and the top give SIGNOFF PASS, the project's own checks all pass, and
the tables above quote that run. Release 1.3 keeps these items, with the
changes that its section above gives. What stays open is margin, and what
the views leave out:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - North inputs, setup at SS
     - +3.2 ps in sign-off, +1.2 ps in flat timing (tile 7)
     - The tile's views are about 2 ps optimistic on the setup of its
       ``act_in`` pins: they show the 60 um trunk from the tile's south
       ``clk`` pin to its tree's root as a lumped 10.85 fF on the pin, so the
       top's driver of the pin times about 2.7 ps slow and the tile's
       registers about 2 ps late. Flat timing sees the trunk's resistance and
       is the nearer figure (run record Clock pin buffers).
   * - North inputs, hold at FF
     - +2.9 ps in sign-off, +5.1 ps in flat timing (tile 7)
     - Tile 7's registers come about 15 ps late at FF against the top's, and
       no driver of its pin moves them earlier at FF alone (run record Tile
       windows).
   * - Flags, hold at FF
     - +1.7 ps in flat timing (tile 1); sign-off, which counts the reference
       on the data's own edge, passes them with about 37 ps
     - The flags' setup and the north inputs' setup share one window at SS,
       and the top's ECO places each tile in the middle of its own.

Keep your paths to the ``act_t*`` pins at least 2 ps inside the budget at SS
when you time the block through its views, or time the tile flat, with its
netlist and extraction, where a path to or from it is within 3 ps of its
limit. The same lumped pin load makes the tile's views about 2 ps
pessimistic on the hold of the ``act_in`` pins and on the setup of the
``flag_out`` pins. The flags pass in sign-off with 39.5 ps of setup and in
flat timing, which counts the reference on the stricter edge, with 4.0 ps.
