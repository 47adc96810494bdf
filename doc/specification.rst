Bolson-HVX specification
========================

Bolson-HVX is the header vector action datapath for eight match-action stages
of a switch chip. A 576-bit header vector enters on the west edge in every
cycle, passes through eight identical tiles in a row and leaves on the east
edge. Each tile applies up to SLOTS slot operations to the vector, with action
words that the match-table neighbour delivers on the north edge, and returns
16 condition flags to that neighbour for its next-table choice. A register
ring on its own clock holds the slot enables and immediates of every tile.

The chip has four pipes of sixteen match-action stages. One copy of this block
is half a pipe, so each pipe is two copies in series and the chip carries
eight copies. The block is built in ASAP7 for 1.47 GHz (680 ps) and has about
340,000 cells in eight hardened tiles and the top, with no macros.

What is seen at the ports and in the configuration registers is specified in
the Bolson-HVX interface, which is binding for the RTL, the reference model
and the testbench. This document tells you how the block is built and how its
main sizes and margins follow from the targets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level and sign-off name
     - Instances
     - Planned cells
     - Notes
   * - ``hvx_tile``
     - ``u_tile0`` to ``u_tile7``
     - 40,000 at SLOTS = 4 (38,693 at the first synthesis)
     - Hardened once and placed eight times in the same orientation
   * - ``bolson_hvx``
     - top
     - 6,000 of its own (5,817 at the first synthesis)
     - Holds the tiles as hardened blocks

The top was first planned at 20,000 cells of its own. Its logic is the west
and east vector stages, the ring master and drain control, with little logic
between registers, and the first synthesis gave 5,817 cells, so the planned
size was corrected to 6,000. Placement adds about 4,100 port buffers. The
locked cell ceiling of the top (40,000) still holds the corrected figure.

Each level is a module of the same name. The design configuration of the top
is ``design.json`` and that of the tile ``designs/hvx_tile.json``. Sign-off is
configured in ``signoff/bolson_hvx.toml`` and ``signoff/hvx_tile.toml``, and
the locked limits stand in ``signoff/bolson_hvx.limits.toml`` and
``signoff/hvx_tile.limits.toml``.

SLOTS is a localparam of the package ``hvx_pkg`` and is never overridden at
instantiation. Its range is 2 to 5 and its planned value 4. At 2 slots a tile
is expected near 24,000 cells, so one slot costs about 8,000 cells. After the
first synthesis SLOTS is set to the value whose tile count lies nearest
40,000. If the count is still far off, the planned size is corrected, and no
logic is added or removed to reach it.

Tile pipeline
-------------

A vector spends exactly 6 cycles in a tile, from its input register R0 to its
output register R6, so a tile holds seven register stages. The hop from one
tile's R6 to the next tile's R0 adds a cycle, and the tiles are 7 cycles
apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R0
     - Input registers for the vector at the west edge and for the action
       words at the north edge
   * - R0 to R1
     - Transport and fan-out. The header bytes go to the crossbar column, the
       action words go from the north edge to their slots, and the selects are
       predecoded. R1 holds the header copy and the action words, which the
       delay line needs in any case.
   * - R1 to R2
     - Operand crossbar, one 72-to-1 byte select for each operand byte (2 x 4
       x SLOTS of them), into the A and B operand registers of each slot
   * - R2 to R3
     - Slot ALU, 32 bits
   * - R3 to R4
     - Saturation, min and max and compare select, predicate evaluation, and
       alignment of the result to the destination offset
   * - R4 to R5
     - Byte write enables and collision priority for each destination byte
   * - R5 to R6
     - Merge multiplexer into the output register at the east edge and the
       flag register at the north edge

All slots read the vector as it entered the tile, so there is no forwarding
inside a tile. The vector is carried from R1 to R5 in delay registers, which
are clock-gated by the valid bit of their stage. Slot registers are also gated
by the enable of their slot.

Register ring and configuration
-------------------------------

Each tile stores 32 configuration words of 32 bits (1,024 bits) in
``ring_clk`` flops, which sit with the ring stop along the south edge of the
tile below the ALUs. The ring carries one 44-bit frame a cycle from the ring
master through the stops of tiles 0 to 7 and back to the master. A stop is
addressed by hop count, so the tiles need no tile number pins and one hardened
tile serves all eight positions. The frame format, the host requests and the
drain handshake are given in Register ring and Drain handshake of the
Bolson-HVX interface.

The datapath reads the configuration words straight from the ring flops. This
is a quasi-static crossing. A word is written only while drain control reports
the pipe drained, so no vector inside a tile sees it change. The crossing is
declared static with that reason, bounded with ``set_max_delay`` and exercised
by the testbench. The other crossings go through synchronizers.

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - Drain request
     - ``ring_clk``
     - ``clk``
     - ``hvx_sync``, two flops, with the raw ``ring_rst_n`` ORed in ahead of
       it
   * - Drain acknowledge
     - ``clk``
     - ``ring_clk``
     - ``hvx_sync``, two flops
   * - Drain violation flag
     - ``clk``
     - ``ring_clk``
     - ``hvx_sync``, two flops
   * - Configuration words
     - ``ring_clk``
     - ``clk``
     - Static while drained, ``set_max_delay``
   * - ``rst_n``, ``ring_rst_n``
     - pin
     - own domain
     - ``hvx_reset_sync``, three flops

The OR of the raw ring reset into the drain request cannot glitch when the
reset ends, because the internal ring reset has already set the ring master's
drain request by then.

Top logic
---------

The top's own logic sits in the west and east bays and in the south strip, and
its north port buffers in the north margin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``hvx_ingress``
     - Registers the vector and its 72 parity bits at the west edge, checks
       even parity of each byte, sets the drop and parity error bits, and
       drives tile 0 from a second register stage. Discards a vector that
       arrives while the pipe is drained.
   * - ``hvx_egress``
     - Registers the vector from tile 7, forces drop (and from release
       1.4 mirror) on a parity error, generates the parity of each byte and
       drives the output register at the east edge
   * - ``hvx_ring_master``
     - Host request and response ports, frame issue and return, drain
       request. One request is outstanding at a time.
   * - ``hvx_drain_ctrl``
     - In-flight count, hold wait, ``hv_in_hold`` (from a register at the west
       edge), drain acknowledge, violation flag
   * - ``hvx_reset_sync``
     - Reset synchronizers and their registered distribution to the tiles and
       the top's units
   * - ``hvx_test_ctrl``
     - Buffering of ``scan_en`` and ``test_mode`` to the tiles

A vector takes 60 cycles through the block: two ingress stages, eight tiles of
7 cycles and two egress stages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - ``ring_clk`` period
   * - ``func``
     - 0
     - 0
     - 680 ps
     - 5 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Each level has one SDC file for each mode
(``constraints/NAME_func.sdc`` and ``constraints/NAME_shift.sdc``), arranged by
clock and by interface.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins of the top. Each is
synchronized in its own domain by ``hvx_reset_sync`` and distributed through
registered stages, so every flop sees a synchronous reset. The tiles receive
both resets as synchronous inputs. In test mode the synchronizers are bypassed.
Only control state is reset, that is valid bits, state machines, counters and
flags.

What each reset does, its minimum length and the first transfer after it are
specified in Clocks and resets of the Bolson-HVX interface. The minimum lengths
are derived below.

Scan and clock gating
---------------------

The design uses full scan. Every flop is the kit's mux-D scan flop SDFH, whose
only output is the inverting QN, so each chain inverts its data once per flop.
The chains are stitched by location after placement, in each clock domain and
from west to east.

Each tile has 8 ``clk`` chains and 2 ``ring_clk`` chains. At the top, chain i
of tile k feeds chain i of tile k + 1, and the top's own flops form 2 ``clk``
chains and 1 ``ring_clk`` chain. The numbering of the 13 chains at the top
ports is given in Scan of the Bolson-HVX interface. A tile holds about 5,900
``clk`` flops and about 1,100 ``ring_clk`` flops, so each ``clk`` chain takes
about 740 flops a tile and about 5,900 from end to end, and each ``ring_clk``
chain about 4,400 (estimates).

Clock gates are the kit's integrated clock gate (ICG) behind the wrapper
``hvx_clock_gate``, with the test enable (SE) tied to ``scan_en``.
Synchronizers are behind the wrapper ``hvx_sync``. No chain ends on the first
stage of a synchronizer, because that flop can be metastable after a capture
and would drive ``scan_out`` directly.

Floorplan
---------

The eight tiles stand in one row between a west bay for the ingress and an
east bay for the egress. A strip along the south edge holds the rest of the
top's logic, and a narrow margin along the north edge holds the port buffers
of the match interface.

::

   +-------------------------------------------------------------------+
   |                          north margin                             |
   |      +-------+ +-------+ +-------+       +-------+ +-------+      |
   | west | tile0 | | tile1 | | tile2 |  ...  | tile6 | | tile7 | east |
   | bay  |       | |       | |       |       |       | |       | bay  |
   |      +-------+ +-------+ +-------+       +-------+ +-------+      |
   |                          south strip                              |
   +---------------------------------^---------------------------------+
                                clk, ring_clk

.. list-table:: Floorplan (estimates)
   :header-rows: 1

   * - Item
     - Size
   * - Tile
     - 87.75 x 117.99 um, from the first synthesis (planned about 85 x 118 um)
   * - Die
     - 820.85 x 132.84 um, 6.2 to 1 (planned about 800 x 132 um)
   * - Channels between tiles
     - 10 um, at most 12 um
   * - North margin
     - 4 um of top rows between the die edge and the tiles
   * - West and east bays
     - 24 um wide, level with the tiles
   * - South strip
     - 10 um high, the full width of the die, for the ring master, drain
       control, reset and test control, clock trunks and ring links

Tile utilization starts at 62% because the crossbar is bound by wires. The
tile is resized from the first synthesis as its cell area divided by 0.62.

Byte lanes run west to east. Byte 0 is at the south end of each vertical edge
and byte 71 at the north end, with every byte at the same y on the west and
east edges, so the wires between tiles are straight. The context bytes
therefore sit next to the north edge, where the action word and flag registers
are. The west, east and north pin orders of the tile and the top follow this
rule and are written by script.

Inside a tile, logic is placed in stage columns from west to east: input
registers, crossbar, ALUs, alignment, merge and output registers. The ring
stop and the configuration words sit along the south edge below the ALUs.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``hvx_tile``
     - M1 to M6
     - M1, M2, M5 and M6
   * - ``bolson_hvx``
     - M1 to M7
     - M1, M2 and M7 to M9. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - Rails along the cell rows
     - Rails in the bays and strips
   * - M3, M4
     - No straps, the crossbar needs these layers
     -
   * - M5
     - Vertical straps
     -
   * - M6
     - Horizontal straps, which are also the tile's power pins
     -
   * - M7
     -
     - Vertical straps over the whole die, landing on the tiles' M6 pins; in
       release 1.4 also a ``VDD`` strap in each gap between them over the tiles
   * - M8
     -
     - Horizontal straps; in release 1.4 five ``VDD`` to one ``VSS`` over the
       ``VSS`` bump columns' M9 straps
   * - M9
     -
     - Vertical straps under the bump columns

M8 and M9 straps are at most 2 um wide, the layer's MAXWIDTH in the kit's LEF.
Each rail therefore uses groups of parallel straps. On M9 each rail covers
about a third of the layer. On M8 narrow straps fill 93% of the layer, two in
three for VDD, because every tile's middle lies within 9 um of a VSS bump
column and 41 to 58 um from the VDD columns, so the tiles' VDD current spreads
further sideways (run record IR drop at the virus load). The package bumps are at 50 um pitch over the whole die, in columns
that alternate between VDD and VSS, and land on M9. In the top's IR analysis
the bumps are the only sources, each as the points on its net's M9 straps
under the bump's pad.

Under the virus load the worst drop is expected where the crossbar rows meet
the leaf clock buffers, and strap tracks there come from the congested layers.
Hot spots are cleared by added straps and vias and by spreading the clock
buffers, with timing kept closed in every mode.

The top's analysis draws each tile's current at the middle of the tile's M6
pins, and each tile's outline takes the top's drop there, so the top's drop
peaks where each tile's ``VDD`` current reaches the tile's vertical centre
line, under a ``VSS`` bump column. Release 1.4's top holds those drops under
the hot spot threshold with a power grid ECO after its metal-only ECO
(``flow/top/grid_eco.tcl``), which changes power metal alone:

* Over each ``VSS`` bump column's group of M9 straps, every other ``VSS`` M8
  strap becomes ``VDD``, with V7 vias onto the ``VDD`` M7 straps. There
  ``VSS`` needs M8 only to step down from its M9 straps to M7, and ``VDD``
  crosses the group on M8 to the tile's middle. The spans keep 0.16 um apart
  on each M8 track.
* Each gap between the M7 straps over a tile takes a 0.288 um ``VDD`` strap on
  the M7 tracks, at least 0.2 um from its neighbours, with a V6 via onto each
  ``VDD`` pin of the tile and a V7 via onto each ``VDD`` M8 strap, so the
  pins meet a ``VDD`` strap every 0.54 to 1.1 um.

No cell and no signal wire changes, and the vias are the grid's own. No
clock buffer stands at a tile's node, so the clock buffers stay where they
are. Releases 1.2 and 1.3 and release 1.4's spare layouts keep the grid
without these changes.

A hot spot is a square of 10 um by 10 um in which the drop map of a level
averages more than 80% of the level's share of the IR drop at the virus power,
that is 0.48% of the supply in the tile and 1.44% at the top (3.36 mV and
10.08 mV at TT). The map holds the largest drop of any cell supply pin in each
1 um square, from sign-off's static analysis of the routed level. A square
counts where at least half of its 1 um squares hold supply pins, and at the
top each tile's outline takes the top's drop at that tile. Overlapping hot
squares are one hot spot. ``make ir-virus`` draws the maps and lists the hot
spots, and ``make metal-ir-hot-spots``, a step of ``make signoff``, fails
where either level of the current release has a hot spot on either rail.

The IR drop is judged on the routed levels from sign-off's static analysis at
the virus load. ``make ir-rails`` reads the drop of each rail from the sign-off
runs of both levels and prints each against its level's share, which sign-off
judges itself. It holds the sum of the two levels at 1.25 times the virus power
against the 3% limit, which no single sign-off run sees. It fails
when a run, an item or a figure is missing or cannot be read, and when the top
was not signed off with the power of the tile run beside it. You can point it
at other sign-off runs, such as those of an ECO, with ``IR_TILE_SIGNOFF`` and
``IR_TOP_SIGNOFF``.

The placed IR estimate (``make tile-ir``, ``make top-ir``) checks the grid
before routing. It toggles every flop output and every input in each cycle
(activity 1.0), with estimated wires, so it is an early check of the straps
and vias, not a figure to sign off. It overstates the tile's power about two
times and can put the worst rail on the other net than sign-off does, as the
layouts of commit 9ad9ffd show:

.. list-table:: Placed estimate against sign-off, layouts of commit 9ad9ffd
   :header-rows: 1

   * - Level
     - Figure
     - Placed estimate
     - Sign-off, routed
   * - ``hvx_tile``
     - Power
     - 120.5 mW
     - 63.4 mW
   * - ``hvx_tile``
     - Drop, ``VDD`` and ``VSS``
     - 0.48% and 0.46%
     - 0.39% and 0.36%
   * - ``bolson_hvx``
     - Power
     - 495 mW
     - 521.6 mW
   * - ``bolson_hvx``
     - Drop, ``VDD`` and ``VSS``
     - 0.55% and 1.31%
     - 1.41% and 0.61%

Clock plan
----------

``clk`` and ``ring_clk`` enter at the middle of the south edge. Each trunk runs
along the south strip, feeds the clock pin of every tile (at the middle of the
tile's south edge) and branches to the bays.

The top's tree is balanced to the tile registers, not to the tile clock pins.
Each tile pin is reached earlier than the top's own registers by the tile's
insertion delay, as the tile's Liberty view gives it, so that tile and top
registers share one mean arrival within 20 ps. The north budgets and hold from
the ingress to tile 0 depend on this (see Clock insertion and the north budget
below). Both clocks are built this way.

The path from one tile's R6 to the next tile's R0 is register to register over
a channel, so the skew between neighbouring tiles must stay below the hold
margin of that path. Flat timing across the hierarchy (``make flat-timing``)
checks it in both modes at the slow and fast corners.

At the top, the tree builder grows each clock's tree from its port with the
tile pins as sinks, whose insertion it reads from the tile's view. A script
then gives each tile pin a driver of its own and sizes it, adding a further
buffer where a tile stays early, so that every tile's registers come nearest
their aims against the mean of the top's registers: on time at SS and 3 ps
early at FF. In the tile, the builder grows the trees from the south pins, and
every clock gate drives a tree of its own. Clock buffers and clock gates are
SLVT at both levels (see Clock insertion and the north budget). On the routed
top, the ECO gives each cell that clocks one tile pin alone the flavour, LVT or
SLVT, that brings the tile nearest its aims on the extracted wires, since a
twin keeps the cell's footprint and wires. Once the ECO's repairs are done, it
places each tile's ``clk`` registers in the window that the tile's own pins
leave them: the driver of the tile pin takes the size and flavour, and the
cells before it the flavour, that give the best lesser of setup and hold at
the tile's pins beyond 2 ps each, with the edge at the pin no slower than 80
ps at SS (see Clock insertion and the north budget).

A trunk of buffers along the south strip, with equal paths to every tile pin
and taps to the bays, was built and timed in trials, and not taken (run
record Clock rework trials). It reached the tile pins no sooner than the
builder, and its balance moved by 10 to 25 ps between the estimates before
routing and the extracted routes.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup corner
     - SS, 0.63 V, 100 C, 5% OCV on cells and nets
   * - Hold corners
     - SS and FF
   * - Liberty corners
     - SS, TT and FF
   * - Setup and hold uncertainty
     - 20 ps and 8 ps, in both modes
   * - West edge (``hv_in_*``)
     - 290 ps input and output delay
   * - East edge (``hv_out_*``)
     - 290 ps output delay
   * - North edge (``act_*``, ``flag_*``)
     - 442 ps input and output delay
   * - South edge (``ring_req_*``, ``ring_rsp_*``)
     - 2.5 ns input and output delay on ``ring_clk``
   * - Tile latency
     - 6 cycles from R0 to R6
   * - Throughput
     - One vector per cycle (1.47 billion vectors per second)
   * - SLVT cells
     - At most 32% of the cells of each level. LVT is the base flavour for
       flops. Clock buffers, clock gates and the cells of the north input
       chains are SLVT.
   * - Static IR drop
     - At most 3% per rail at 1.25 times the virus power, shared as 0.6% for
       the tile and 1.8% for the top at the virus power itself
   * - Cell count ceilings
     - 80,000 for the tile and 40,000 for the top's own logic

The port budgets are measured from the mean clock arrival at the registers.
The tile's budgets are derived below and are not locked.

RTL freeze
----------

The RTL is frozen at commit f9679ad, the last commit that changed ``rtl/``.
The first full pass took both levels from that RTL to routed GDS and through
whole sign-off runs. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Item
     - Value
   * - Tile
     - 87.75 x 117.99 um, 62% utilization at the floorplan (74% routed)
   * - Die
     - 820.85 x 132.84 um, eight tiles in a row with 10.1 um channels

The figures of each release stand in its run record (Release 1.0 to
Release 1.4), with the runs that gave them, and those of the current release
in the README.

Functional ECO: ADD1C
---------------------

Release 1.3 adds ADD1C (opcode 26, immediate form 58) to every slot of every
tile as a functional ECO on the signed-off layouts of release 1.2. The frozen
RTL in ``rtl/`` and the flow that builds release 1.2 stay as they are. The
change is a patch in ``eco/`` (RTL, model, cases and testbenches), which
``make eco-src`` applies to a copy in ``build/eco/src``, and a scripted stage
on the routed tile database (``flow/tile/eco_function.tcl``).

Function and cones
~~~~~~~~~~~~~~~~~~

A new module, ``hvx_ones_add``, forms both 16-bit one's complement sums from
the R2 operands. Each half takes the generate and propagate of every bit span
from a 16-bit prefix tree and joins its carry out as the carry in one gate
later, so the carry never ripples. The sum enters each slot's Y result, and
opcode 26 sets both carry selects of R3, so that R4 takes Y whatever the
carry. X, the adder, the compare terms and the write path stay as they are,
so ADD1C writes bytes exactly as ADD does. The sum goes through Y because the
X paths had +42.4 ps of setup slack at SS on the signed-off tile and the Y
paths +296.6 ps.

.. list-table:: Registers whose next state changes, per slot (R3, ``g_slot[s].u_alu``)
   :header-rows: 1

   * - Register
     - Bits
     - Change
   * - ``y_q``
     - 32
     - ORs in the one's complement sum when the opcode is 26
   * - ``rctl_q[8]``, ``rctl_q[7]``
     - 2
     - The carry selects, also set by opcode 26
   * - ``wr_q``
     - 1
     - Set by opcode 26 with its predicate

That makes 35 registers a slot and 140 a tile. Their fan-in cones reach back
only to the same slot's R2 registers (``opa_q``, ``opb_q``, three bits of
``ctrl_q``, ``op_q`` and ``pred_q``). No flop is added or removed, no clock
gate or enable changes, and the scan chains stay as stitched.

The stage
~~~~~~~~~

#. The patched RTL is synthesized with the frozen design's script, with the
   full adder cell barred (39,679 cells, against 38,708 frozen). The fan-in
   cones of the 140 registers are taken from that netlist
   (``scripts/eco_cones.py``): 1,146 cells and 292 boundary nets, all of them
   register outputs.
#. On the routed tile, with the fill taken out, the cone cells are created,
   joined to the same registers' outputs, and the registers' D pins are moved
   onto them. The gates left without loads are removed (169), starting from
   the registers' old D nets.
#. Each new cell is put at the mean place of the cells that it connects to,
   registers weighted four times, and the new cells are legalized with every
   other cell held.
#. Setup and hold are repaired on placement estimates, aiming 70 ps above
   zero, since the routes added that much in the first trial. The new nets,
   and nets that lost a load, are routed incrementally. The registers' clock
   and scan wires are not taken up.
#. Three rounds on the tile's own extraction size the north input chains
   into their windows again, as the tile's timing ECO does, and repair setup
   with 5 ps in hand and hold with 3 ps, with the chains and their R0
   registers held. The fill goes back in.

No cell is placed again globally and the clock tree is not rebuilt. The
stage lists the cells that it added, removed and moved
(``10_function/cells.txt``), from which the frozen table is generated; it
leaves out fill, which it takes out and puts back, and taps, which are
physical cells that sign-off's placement check does not compare. The
legalization moved 11 taps along their rows, which the stage's log counts;
the tile's DRC in sign-off passes with them. The top
keeps its database, reads the ECO'd tile's views and GDS, and tunes its tile
windows again (``flow/top/eco_function.tcl``).

Size of the ECO
~~~~~~~~~~~~~~~

The ECO configurations hold these figures as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, tile
     - 1,402
     - The 1,146 cone cells and at most one buffer on each of the 256 R2
       operand outputs that the cones join, where repair parts the new loads
       from the X logic
   * - ``cells_removed``, tile
     - 200
     - The 169 gates of the old Y, carry select and write cones, with about
       20% for a different synthesis of the cones
   * - ``cells_moved``, tile
     - 200
     - The repairs resize about 250 cells and, at 73% utilization, about half
       of them or their neighbours must shift to fit
   * - Each, top
     - 20
     - The window tuning changes at most the balance buffers of the eight
       tiles' clock pins, two cells a tile

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The trial that the stage now repeats gave, on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off tile
     - ECO'd tile
   * - Worst setup at SS
     - +5.5 ps
     - +5.0 ps
   * - Worst hold at SS and FF
     - +3.5 ps
     - +3.5 ps
   * - Worst setup into ``y_q`` at SS
     - +296.6 ps
     - +24.4 ps
   * - Cells added, removed, moved
     - None
     - 1,373, 169, 131
   * - SLVT share
     - 3.1%
     - 4.5%

At the top, the ECO'd tile's registers come about 1.3 ps later at SS and
1.6 ps later at FF against the top's. Before the windows were tuned again
the top's worst setup was +0.7 ps. Tile 0's balance buffer went from BUFx2 to
BUFx4 and back, and the top ends as signed off, at +1.6 ps setup and +2.1
ps hold on the flow's extraction (+1.6 and +2.9 in release 1.2). Sign-off's
figures stand in the run record Release 1.3. The trials that led to this stage are in the
run record Functional ECO of the tile.

Spare cells and the metal-only ECO
----------------------------------

Release 1.4 puts spare cells into both levels of release 1.3 before tapeout,
and then takes its first change after tapeout with those spares and wiring
alone. The release 1.2 and 1.3 flows stay as they are. The spare stage
(``flow/tile/spare.tcl``, ``flow/top/spare.tcl``) starts from the release 1.3
databases, and the metal-only stage (``flow/tile/metal.tcl``,
``flow/top/metal.tcl``) from the spare databases. Each level has a sign-off
configuration of its own at each step: ``hvx_tile-spare``,
``bolson_hvx-spare``, ``hvx_tile-metal`` and ``bolson_hvx-metal``.

Count and mix
~~~~~~~~~~~~~

A spare cluster holds one tie cell and ten gates, and every other cluster of
a level's base grid also holds one scan flop. All are LVT, the flavour of the
flops, in small sizes that repair may use. The inverters are ``INVx2``
rather than ``INVx1``, so that they can drive the few um of new wire that a
fix brings.

.. list-table:: Cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area, um2
   * - ``INVx2``
     - 2
     - 0.117
   * - ``BUFx2``
     - 1
     - 0.073
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
   * - ``AOI21x1``
     - 1
     - 0.117
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - 0.321
   * - ``TIELOx1``
     - 1
     - 0.044
   * - ``SDFHx1``, every other base cluster
     - 1
     - 0.365

The expected fix is of the kind that this release takes: one control bit of
each slot, or one bit of a top unit, gets a new function of signals that are
already near it. Such a fix needs two to four gates for each changed
register, and one register for each slot of a tile, so about 16 gates in a
tile's columns and four in a top unit. A cluster covers one register's fix
twice over, or two registers' at once. A fix that adds state uses the flop.

The count per level follows from the grid that keeps a cluster near every
register, and from the free sites:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Free sites before
   * - ``hvx_tile``
     - 48 base and 27 in the columns, 24 with a flop
     - 849
     - 85.3 um2, 0.9% of the core
     - 2,513 um2, 25.3% of the core
   * - ``bolson_hvx``
     - 75 base and 20 near the units, 38 with a flop
     - 1,083
     - 110.8 um2
     - 20,115 um2 outside the tiles

The tile's spares take 3.4% of its free sites. Its cells other than taps go
from 74.2% to 75.0% of the core (74.7% to 75.5% with the taps). These counts, with their tie cells, are the
``cells_added`` goals of the spare configurations.

Placement
~~~~~~~~~

The clusters stand on a regular grid over each level. Every cell of a cluster
is created at its grid site, and the legalizer puts it into the nearest free
sites with every other cell locked, so no cell of release 1.3 moves. The fill
is taken out first and put back after the tie nets are routed.

* In the tile the base grid covers the core at 14.3 by 14.5 um (6 by 8
  sites). Where the corners between those sites fall inside the slot decode,
  ALU, merge or write control column, they hold a cluster too, which doubles
  the density there. The columns are the boxes of the middle 80% of each
  unit's cells, found by query.
* At the top the bays hold two columns of sites 12 um apart and rows
  14.7 um apart, with a third column between them for the ingress and egress
  registers. The south strip holds one row of sites 20 um apart, and the
  ring master's and drain control's registers each have two more clusters
  5 um either side of their middle.

Every register must have a cluster within 18 um (x plus y) of it. A grid
leaves half its pitch in x and in y, 14.4 um in the tile, and legalization
moves a cluster's mean place from its site, by up to 4.6 um in the tile,
which the stage reports. The sum would allow 19.0 um, so the limit is not a
bound that the grid guarantees but one that the stage checks on the placed
clusters. It measures the farthest register and fails above the limit: 17.1
um in the tile (``u_in/hv_r0[575]``, in the north-west corner) and 12.0 um at
the top. A spare flop is farther, since only every other base cluster holds
one: up to 29.3 um in the tile (``u_merge/hv_out_data[504]``) and 23.8 um at
the top (``u_ring_master/data[23]``). Two of the four clusters beside the
ring master and the drain control fall within 1.5 um of base clusters, so
those units have three clusters near them rather than four.

Ties, holds and treatment
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a cluster, the flop's D, SI, SE and clock pins among them, is
on the cluster's tie-low net, and every output is open. With its clock held
low, a spare flop joins no clock tree and loads none, and it never switches.
The spare cells and their tie nets are dont_touch, so no repair removes or
resizes them. The spare databases keep the ports, pins, pin order, outline,
clock tree and the place of every release 1.3 cell, and add no other cell.
The clock tree check counts the spare flops as new registers, so the
configurations list ``spare_*_flop0`` as its only exception. Sign-off's
placement item compares only cells with logic pins, so the taps rest on the
stage's own check, which fails if any cell, taps included, has moved.

* Scan: a spare flop is a scan flop outside every chain. The chains and
  their order stay as stitched, and the scan shift simulation reads them
  from the same stitch reports. A spare flop that a later fix uses must be
  stitched into a chain by that fix, or listed as unscanned.
* Equivalence: the spares drive nothing, so they are outside every cone
  that equivalence compares. The spare layouts are proved equal to release
  1.3's RTL, and sign-off compares them with release 1.3's netlists.
* SLVT share: the spares are LVT, so the share falls slightly.
* Power: the spares never switch, so they add leakage only, which sign-off's
  power check includes at the virus workload.

Change of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Two changes are taken as a metal-only ECO (Bolson-HVX interface, Predicate
select and slot enable, and Egress):

* A predicate select with bits 5:4 at 11 is "never": the slot does not act
  for that vector, so it writes no byte and no predicate and squashes no
  lower slot. Bits 5:4 at 10 stay "always".
* The egress sets mirror (context bit 25, byte 68 bit 1) as well as drop in
  every vector whose parity error bit (byte 68 bit 2) is set, and byte 68's
  output parity follows the forced bits.

The RTL, model and test changes are a patch set in ``eco/metal/``, which
``make metal-src`` applies after release 1.3's patches.

Cones and spares
~~~~~~~~~~~~~~~~

Every act of a slot follows its R1 predicate register, so only that register
changes in each slot: it takes ``old & ~(psel[5] & psel[4])``, where old is
its release 1.3 input. The action word registers drive the complement of
their bits on QN, so a NOR of the two QN nets gives ``psel[5] & psel[4]``. At the top only the
output register of the mirror bit and the parity register of byte 68
change. The staged registers also drive the complement on QN, so the new
mirror ``m | e`` is a NAND of the two QN nets, and the parity flips by
``e & ~m`` where the force sets a clear mirror bit.

.. list-table:: Edits (``eco/metal/tile_edits.tcl``, ``eco/metal/top_edits.tcl``)
   :header-rows: 1

   * - Register
     - New input
     - Spares
   * - ``g_slot[s].u_dec/pred``, each slot s
     - ``NOR(INV(old), NOR(act_r0[79s+78].QN, act_r0[79s+77].QN))``
     - ``nor0``, ``inv0`` and ``nor1`` of ``spare_043`` to ``spare_046``
       for slots 0 to 3
   * - ``u_egress/g_group[8].out_group[33]``
     - ``NAND(staged_group[33].QN, staged_group[34].QN)``
     - ``spare_090_nand0``
   * - ``u_egress/g_group[8].parity_group[4]``
     - ``XOR(old, NOR(staged_group[34].QN, old mirror))``
     - ``spare_035_nor0``, ``spare_035_xor0``

The stage joins the spares' inputs to the named nets, leaves their tie nets,
moves each register's D pin to its new net, takes the wires off every net
that changed and routes them again incrementally. The fill stays. It then
checks that every cell kept its master, place and orientation, and fails
otherwise. No cell is added, removed, moved or resized, so the layers below
M1 are unchanged. The goals also bound ``nets_rerouted``: 38 in the tile (the
12 new nets, the 16 nets that the edits join or leave, and up to 10 nets that
the router may move beside them) and 19 at the top (3 new, 6 joined or left,
and 10). The metal configurations keep the ports, pins, pin order,
outline, clock tree, placement and base layers (the same cells in the same
places, fill included) with no exception. Their frozen layers are those below
M1 that sign-off reads from the layout, which is V0 alone, since the implant,
well, gate and active layers come with the cells. Their goals are 0 cells
added, removed and moved.

Timing of the edits
~~~~~~~~~~~~~~~~~~~

The stages' own timing, on the flow's extraction, before and after the edits
(setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``g_slot[0].u_dec/pred``
     - +227.5 ps
     - +178.2 ps
     - +28.5 ps
     - +32.2 ps
   * - ``g_slot[1].u_dec/pred``
     - +205.6 ps
     - +151.5 ps
     - +18.0 ps
     - +28.7 ps
   * - ``g_slot[2].u_dec/pred``
     - +196.1 ps
     - +136.5 ps
     - +19.0 ps
     - +25.4 ps
   * - ``g_slot[3].u_dec/pred``
     - +138.1 ps
     - +84.2 ps
     - +37.4 ps
     - +38.3 ps
   * - ``out_group[33]`` of group 8
     - +502.9 ps
     - +469.0 ps
     - +25.8 ps
     - +31.0 ps
   * - ``parity_group[4]`` of group 8
     - +357.9 ps
     - +296.6 ps
     - not reported
     - +46.6 ps

The routed nets of the edits, each with its other loads, are:

.. list-table::
   :header-rows: 1

   * - Nets
     - Routed length
   * - New predicate inputs (``metal_pred_*``)
     - 10.8 to 14.9 um
   * - Old predicate nets, now to the spare inverter alone
     - 9.9 to 14.4 um
   * - Action word QN nets of bits 78 and 77, now also to the spare NOR
     - 9.4 to 20.9 um
   * - New mirror input (``metal_mirror``) and parity input (``metal_parity``)
     - 11.5 and 6.2 um
   * - Staged QN nets of bits 33 and 34
     - 22.9 and 27.2 um

The new paths add two gates and those wires to paths with over 130 ps to
spare. Slot 2 loses most (59.6 ps), and slot 3 keeps the least (+84.2 ps),
because its old predicate net now runs 14.4 um to its cluster, which adds
30 ps to the net's driver. The new hold paths from the action word and staged
registers pass two gates and are longer than the paths that they join. On
the SI pins that the action word QN nets also drive, shift-mode hold at FF
improves (``act_r0[76]`` from +15.9 to +22.6 ps). No repair runs after the
edit, because repair would add or resize cells.

The rerouted nets also couple to neighbours that no edit touches. In the
tile, ``metal_pred_1`` runs beside the hold chain of ``act_in[134]`` with
0.32 fF of coupling, and that input's path to ``u_in/act_r0[133]`` is 1.75 ps
slower at SS. The SS view's setup arc of ``act_in[134]`` moves by 1.78 ps and
that of ``act_in[160]`` by 1.12 ps; in all 26 arcs move by 0.1 ps or more.
In flat timing the worst setup at SS moves from +2.14 ps (``act_t7[132]``) to
+2.10 ps (``act_t7[134] -> u_tile7/u_in/act_r0[133]``), and the worst hold at
FF from +2.05 to +2.06 ps. The path keeps its margin, so the wire stays as
routed. The stages time the layout before and after the edits on the
extracted wires, with the constraints read again after extraction as
sign-off reads them, and list every endpoint whose setup or hold slack falls
by more than 0.5 ps.

The top reads the metal tile's views. The balance buffers are not sized
again, since that would change cells. The window of each tile is reported at
the start of the top's stage, and sign-off judges it.

Derivation of sizes and margins
-------------------------------

The figures in this section are estimates. The synthesis and layout runs
replace them with measured figures, which are recorded in ``runs/``.

Tile area and outline
~~~~~~~~~~~~~~~~~~~~~

At SLOTS = 4 a tile holds about 7,000 flops and 33,000 logic cells.

* Flops: 7,000 x 0.36 um2 (scan flop) = 2,520 um2.
* Logic: 33,000 x 0.09 um2 = 2,970 um2.
* Total: 5,490 um2 of synthesized cells, taken as about 6,100 um2 with an
  allowance of about 11% for the clock tree, tap cells and repair buffers
  that the layout adds.
* At 62% utilization: 6,100 / 0.62 = about 9,840 um2, rounded to 10,000 um2.

The die height is the tile height h plus 14 um of margin and strip, and the
die width is 8 tile widths w plus 118 um of channels and bays. Holding the die
near 6 to 1 with w x h = 10,000 um2 gives h = 118 um and w = 85 um. The tile
has 437 cell rows of 0.27 um, about six rows for each byte lane. The first
synthesis corrects these figures.

Die size
~~~~~~~~

* Width: 8 tiles x 85 um + 7 channels x 10 um + 2 bays x 24 um = 798 um,
  about 800 um.
* Height: 118 um + 4 um north margin + 10 um south strip = 132 um.
* Area: about 0.106 mm2, with an aspect ratio of 6.0.

Pin pitch
~~~~~~~~~

The west and east tile edges take their pins on a horizontal layer and the
north edge on a vertical one. M3 and M4 carry no straps, so each edge fits its
pins on one of them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Mean pitch
     - Tracks per pin
   * - Tile west, east
     - 577 (vector and valid)
     - 118 um
     - 0.20 um
     - 4.3 on M4 (48 nm), 3.2 on M6 (64 nm)
   * - Tile north
     - 336 (SLOTS x 80 + 16)
     - 85 um
     - 0.25 um
     - 7.0 on M3 (36 nm), 5.3 on M5 (48 nm)
   * - Top west
     - 650 (vector, parity, valid, hold)
     - 118 um beside the tiles
     - 0.18 um
     - 3.8 on M4

At SLOTS = 5 the tile north edge has 416 pins at 0.20 um, still 5.7 M3
tracks a pin.

Tile port budgets
~~~~~~~~~~~~~~~~~

Between tiles, the register to register path from R6 to the next R0 has the
period less the setup uncertainty, 680 - 20 = 660 ps. With an output budget X
on ``hv_out`` and an input budget Y on ``hv_in``, the two tiles keep
660 - X and 660 - Y, and the channel wire and its load take about 20 ps.
Then X + Y = 660 + 20 = 680 ps, about 340 ps each. That leaves about 320 ps
inside each tile, which is ample because R0 and R6 sit at their edges.

On the north edge the top's port buffer and the wire across the north margin
take about 40 ps. For ``flag_out`` the tile therefore sees 442 + 40 = about
482 ps outside it, which leaves 680 - 20 - 482 = about 178 ps from the flag
register to the pin.

The ``act_in`` window cannot be split that way, because sign-off counts the
top's 442 ps from the mean arrival at the top's own registers, about 430 ps
down the top's tree at SS, with the 5% late derate on that path, and captures
in the tile with the early derate on the top's path to the tile pin (about
210 ps) and on the tile's own tree. Inside the tile alone both paths are only
about 215 ps long. The act inputs of the first full pass missed setup at the
top by 12.1 ps with a 482 ps late budget, although the tile met it. The
window is therefore derived from that pass's worst tiles, as the top sees
them, and counted from the tile's mean arrival:

.. list-table::
   :header-rows: 1

   * - Edge
     - Derivation (ps)
     - Tile budget
   * - Late, at SS (tile 4)
     - 442 + 29 (port buffer and wire) + 458.8 (top's reference, late)
       - 200.7 (tile pin, early) - 229.8 (tile's reference, late) = 499.5
     - 498 ps
   * - Early, at FF (tile 7)
     - 0 + 14.6 (port buffer and wire) + 251.3 (top's reference, early)
       - 158.4 (tile pin, late) - 120.4 (tile's reference, early) = -12.9
     - -8 ps

The budget takes the late edge 1.5 ps and the early edge 4.9 ps inside those
figures, on the expectation that the top holds each tile's clock offset within
about 3 ps of its aim (see Clock insertion and the north budget). With the
full -13 to 500 ps window, no sizing of the chains met both edges in the tile,
so the tile's window is 506 ps wide, and the top sizes its own port buffer on
each input to put every tile's bits inside it. The stages before the tile's
ECO keep the early edge at 0, because hold repair on estimated wires pads
these chains past what the late edge allows. The ECO then sizes each buffer
from the pin to R0 for the lesser of its setup and hold slack on extracted
wires.

With SLVT clock cells the same derivation, from the sign-off run of commit
89827bd, gives:

.. list-table::
   :header-rows: 1

   * - Edge
     - Derivation (ps)
     - Result
   * - Late, at SS (tile 0)
     - 442 + 29.2 (port buffer and wire) + 427.0 (top's reference, late)
       - 211.6 (tile pin, early) - 186.0 (tile's reference, late) = 500.6
     - 2.6 ps outside the window
   * - Early, at FF (tile 7)
     - 0 + 14.0 (port buffer and wire) + 267.6 (top's reference, early)
       - 193.0 (tile pin, late) - 104.2 (tile's reference, early) = -15.6
     - 7.6 ps outside the window

The window is kept. These tiles' chains meet it with 3.0 ps of setup and some
10 ps of hold in hand, which the top uses: sign-off passed the top's north
inputs with 1.1 ps of setup and 3.0 ps of hold, and passes them with 3.2 and
2.9 ps since the top's ECO places each tile in its own window (commit 9ad9ffd,
run record Tile windows). A window as wide as these figures, 516 ps, is wider
than the 513 ps that no sizing of the chains met. The ``flag_out`` budget of
482 ps is kept too, since the flags pass at the top with 39.5 ps in sign-off
and 4.0 ps of setup and 1.7 ps of hold in flat timing.

Each level counts its port budgets from the register nearest the mean clock
arrival at that level's own registers, at each corner, as sign-off takes it.
At the top these are the top's own registers, without the tiles' and without
the clock gates, because sign-off reads each tile through its timing views.
The tiles' registers outnumber the top's 24 to 1, so a mean over every
register of the flat layout would lie 9.6 ps earlier at SS, on a register in
a tile on another branch of the tree. Flat timing across the hierarchy counts
from the top's own registers as well. On an output, sign-off's timer clocks
the reference register on the data's own edge, and flat timing on the
opposite edge with the common part of the tree given back, which costs the
flags some 39 ps at SS. The flag outputs are held to flat timing's figure, the
stricter one (run record North flag outputs in flat timing and sign-off).

On the north inputs the tile's views are about 2 ps optimistic in setup, and
flat timing is the nearer figure. The tile's ``clk`` pin lies on the south
edge, some 60 um of trunk from the tree's root, and a view can show that trunk
only as a lumped load of 10.85 fF on the pin. Sign-off then times the top's
driver of the pin 2.7 ps slower than flat timing does on the trunk's
resistance, and clocks the tile's registers about 2 ps late: optimistic for
the setup of the tile's inputs, pessimistic for their hold and for the setup
of its outputs. A buffer beside each clock pin removes the difference (views
0.85 ps stricter than flat timing in a trial), but the top's first pass on it
missed the north inputs by 4.6 ps, so the layouts keep the pin unbuffered and
the north inputs are held to flat timing's figure (run record Clock pin
buffers).

Clock insertion and the north budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flag output has 680 - 442 - 20 = 218 ps from the mean clock arrival at the
top's registers to the top's port. The data path from the tile's flag flop
through the tile's and the top's buffers takes about 180 ps at the slow
corner with OCV, which leaves about 35 ps for the tile flop to be clocked
later than the top's registers. The tile's own tree takes 150 to 250 ps. If
the top balanced its tree to the tile clock pins, the tile flops would be late
by that much, every flag output would fail, and hold from the ingress's second
stage to tile 0's R0 would fail at FF. The top's tree must therefore reach
each tile pin early by the tile's insertion delay.

The 5% derates cost the north paths about 10% of the insertion at the tile
registers, because the reference is timed late and the capture early. With
LVT clock cells at SS a buffer level that drives four to eight loads costs 27
to 37 ps, and 100 um of trunk about 50 ps. The tile's 6,588 ``clk`` sinks need
six levels, about 210 ps, and the top reached the tile pins after about 230
ps, so the tile registers were clocked about 450 ps after the port at SS and
290 ps at FF, and the derates took about 45 and 29 ps. A tile tree of four
levels was slower, because each level then drove three times the load (run
record Clock rework trials). The clock cells are therefore SLVT: on the same
placement the tile's tree takes 189 ps at SS and 124 ps at FF in place of 234
and 144 ps, and the top's registers are clocked some 50 ps sooner at SS but no sooner at FF,
where the clock wires, which grow little between corners, take a larger share. The
derates then take about 40 and 28 ps. An insertion of 320 ps at SS is not
reached: sign-off reads the mean at the top's registers at 399 ps at SS and
279 ps at FF, against 451 and 278 ps with LVT clock cells.

The north inputs' window in the tile (Tile port budgets) assumes that each
tile's registers stay within about 3 ps of the aims, on time at SS and 3 ps
early at FF. The routed top of commit 89827bd left them up to 7 ps early at
SS and up to 15 ps late at FF, and most
tiles later at FF than at SS against the top's, because a tile's registers sit
behind a long, wire-heavy branch whose delay grows less from FF to SS than
that of the top's gated branches. A branch of cells grows by about 1.5 (SLVT)
or 1.6 (LVT) from FF to SS, and wire not at all, since one set of extraction
rules serves every corner. Each picosecond that a tile comes late at FF costs
its north inputs hold, which a delay cell buys back at the price of its SS
delay in setup. SLVT buffers grow 1.67 to 1.73 from FF to SS and LVT buffers
1.79 to 1.85, so every cell of the north chains at both levels is SLVT, which
takes a chain padded for 45 ps of hold at FF some 5 ps under its LVT delay at
SS (run record SLVT clock cells and north chains).

The aims count from the mean of the top's registers, but what a tile's
registers must meet is the window that its own pins leave, and the tiles'
windows differ on the top's side: their flag outputs carry hold buffers of
different delay, and their north inputs ports of different lengths. At SS a
tile's north inputs and its flags share one window, since clocking the tile
later gives its inputs setup and takes as much from its flags. On the routed
top of commit 89827bd, tile 0 met its aims with its inputs 0.8 ps short and
its flags 11.6 ps to spare in flat timing. The ECO therefore ends by placing
each tile's registers in the middle of its own window (Clock plan), which
leaves the tiles between 4.2 ps early and 5.6 ps late at SS and between 13.3
ps early and 14.9 ps late at FF (run record Tile windows). The smallest
drivers taken, ``BUFx2`` on tiles 0 and 1, give an edge of about 71 ps at the
tile pin at SS. The tuning takes no driver whose edge at the pin is slower
than 80 ps at SS. That bound is set, not derived: it lies above the slowest
edge taken, the tile's root buffer re-drives the edge, sign-off holds the
registers' clock pins to 60 ps at TT, and the tile's views hold the insertion
delay for pin slews up to 300 ps.

The clock offsets that matter are those that sign-off extracts. The router's
own extraction gave the top's clock nets about 10% less capacitance and put
the mean arrival at the top's registers 10 ps early at SS, so the layout
stages extract their routes with OpenROAD's extractor and the kit's via
resistances, as sign-off does.

IR drop split
~~~~~~~~~~~~~

Static IR drop scales with the current. The limit of 3% at 1.25 times the
virus power is 3 / 1.25 = 2.4% at the virus power, which is what sign-off
measures. The drops of the tile and the top add, so the 2.4% is shared as
0.6% for the tile and 1.8% for the top.

The top takes the larger share because bump columns alternate between rails,
so each rail's columns are 100 um apart. Current spreads up to 50 um sideways
on M8 and on the tiles' M6 to reach a column. With M8 straps of at most 2 um
covering a third of the layer, that spread alone costs about 1.0 to 1.5%. The
tile's own drop, from its M6 pins through the via stacks to the rails, is
about 0.3 to 0.5%. Sign-off holds the drop of each routed level to its share.

Virus power
~~~~~~~~~~~

The virus drives every slot in every cycle on random bytes, inverts the data
each cycle and toggles the predicates, so nearly every node switches every
cycle.

The virus power is the average over the virus traffic alone. The workload
test of each testbench prints the figures ``virus_from_ns``, when the first
vector leaves and every stage holds a virus vector, and ``virus_to_ns``, when
the last vector enters. Both levels' sign-off configurations take them as the
power window, so the configuration writes, the power-up and the drain are
left out.

* Flops: about 3 fJ a flop a cycle, 7,000 x 3 fJ x 1.47 GHz = about 31 mW a
  tile.
* Logic: about 0.5 fJ a logic cell a cycle (assumed for the crossbar's long
  wires), 33,000 x 0.5 fJ x 1.47 GHz = about 24 mW a tile.
* Tile: about 55 mW over 0.01 mm2, 5 to 6 W/mm2.
* Die: 8 x 55 mW = 0.44 W, and with the top's own logic about 0.5 W.

Hold wait of the drain
~~~~~~~~~~~~~~~~~~~~~~

The upstream may present vectors for 4 cycles after it sees the hold. The
source of the pipe may be one more copy of this block away, which is 60
cycles of latency and 2 routing registers. A vector can therefore arrive
4 + 60 + 2 = 66 cycles after ``hv_in_hold`` rises. The hold wait of 72 cycles
leaves 6 cycles of margin for registers on the route of the hold to the
source.

In-flight count
~~~~~~~~~~~~~~~

The in-flight count holds the vectors that the ingress input register has
accepted and that have not left the egress. With 60 cycles of latency and one
vector a cycle it reaches at most 61, which needs 6 bits. The hold wait
counter needs 7 bits to count to 72.

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

A reset passes 3 synchronizer stages and 2 distribution stages, and the pin
must stay low until the reset has reached the logic and held it for one cycle.
The shortest reset that does this is 3 + 2 + 1 = 6 cycles of its clock.

* ``rst_n``: 16 ``clk`` cycles, 10 cycles of margin over the 6.
* ``ring_rst_n``: 8 ``ring_clk`` cycles, 2 cycles of margin. The 6 cycles also
  let the internal ring reset set the ring master's drain request before the
  raw reset stops forcing it.
