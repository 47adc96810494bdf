Bolson-HVX integration notes
============================

Bolson-HVX is delivered as one hardened block, ``bolson_hvx``, that holds
eight match-action stages of a switch pipe. Each pipe of the chip is two
copies in series, A feeding B, so you place eight copies. The ports and
protocols are specified in the Bolson-HVX interface, and the floorplan, clock
plan and targets in the Bolson-HVX specification.

Upstream and the hold
---------------------

Vectors cross the west and east edges at up to one a cycle with no
backpressure. The only way to stop traffic is ``hv_in_hold``, and the upstream
must present no vector later than 4 cycles after it sees the hold at 1. Copy
A has no hold input and cannot stall, so the hold must be routed to the source
of the pipe, which is the only place where traffic can stop. Route the hold of
both copies to the source, and stop the source while either of them is 1.

The source may lie one copy of the block and 2 routing registers ahead of
copy B, and the hold wait of drain control covers that with a few cycles of
margin (see Derivation of sizes and margins in the specification). Extra
registers on the vector route between the copies, or on the route of the hold
back to the source, use up that margin. Only the case of a vector presented 66
cycles after the hold rises is verified.

After a reset, the upstream must send nothing until it sees the hold at 0. A
vector presented while the pipe is drained is discarded and sets the sticky
drain violation flag, which the status request returns.

Match interface
---------------

The match-table neighbour of tile k drives ``act_tk`` and reads ``flag_tk``
on the north edge, above tile k. The action words carry no valid bit. They
must arrive in the cycle that Stage schedule in the Bolson-HVX interface gives
for the vector they belong to, and are ignored in cycles in which no vector
enters the tile. The flags change only when a vector leaves the tile.

The north ports of each tile sit on the die edge above it, in the order that
the north pin order gives. The north budgets leave most of the cycle to the
neighbour, so its registers should sit close to those ports.

Host ring
---------

The host reaches the configuration through the ring ports on the south edge,
on ``ring_clk``. One request is outstanding at a time, and the host must accept
every response pulse. The requests and their outcomes are given in Host
requests and Requests that meet in the Bolson-HVX interface.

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
       stays held until the release that the host sends as usual.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous and enter at the middle of the south
edge. The port budgets are measured from the mean clock arrival at the block's
registers, and the top's Liberty view gives that arrival as the insertion
delay from the clock pins. Balance the chip's tree to the block's registers,
reaching each copy's clock pins early by that insertion delay, in the same way
as the top reaches its tiles. If you rebuild the top's clock tree, take the
insertion delay of the tiles from the tile's Liberty view.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins. Both
clocks must run during either reset. The minimum lengths and the effect of
each reset are given in Clocks and resets of the Bolson-HVX interface. At
power-up assert both for at least their minimum lengths. In test mode the
reset synchronizers are bypassed, and the pins drive the resets directly.

Scan
----

The block has 13 scan chains on ``scan_in[12:0]`` and ``scan_out[12:0]``. In
shift mode ``scan_en`` and ``test_mode`` are 1, and both clocks shift at
10 ns. The chain numbering and order are given in Scan of the Bolson-HVX
interface. Every flop inverts, so data on a chain is inverted once for each
flop that it passes. The chains are stitched after placement, so their lengths
and the flop order are known only from the routed netlist. In functional mode
tie ``scan_en`` and ``test_mode`` to 0.

Power bumps
-----------

The bumps of the package are the grid's only sources. They stand at 50 um
pitch over the whole die, in columns that alternate between VDD and VSS, and
land on the block's M9 straps. Place each copy so that the chip's bump columns
fall on its M9 strap groups with the matching rail. The die has room for 16
columns, 8 for each rail, of 2 or 3 bumps, depending on where the chip's bump
grid falls. At the estimated virus power of about 0.5 W and 0.7 V each VDD
bump carries about 30 to 45 mA (estimate).

Hand-off views
--------------

``make handoff`` builds every view of both levels and writes it under
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Use
   * - GDS
     - ``hvx_tile``, ``bolson_hvx``
     -
     - Layout, the top merged with its tiles
   * - LEF
     - ``hvx_tile``, ``bolson_hvx``
     -
     - Abstracts for placement and routing
   * - Liberty
     - ``hvx_tile``, ``bolson_hvx``
     - SS, TT, FF
     - Timing models, with clock insertion delay
   * - Netlist
     - ``hvx_tile``, ``bolson_hvx``
     -
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - ``hvx_tile``, ``bolson_hvx``
     -
     - Extracted parasitics for flat timing
   * - SDC
     - ``hvx_tile``, ``bolson_hvx``
     - ``func``, ``shift``
     - Constraints of each mode
   * - Pin orders
     - ``hvx_tile``, ``bolson_hvx``
     - west, east, north
     - Pin sequence and position on each edge
   * - IR report
     - ``hvx_tile``, ``bolson_hvx``
     - virus load
     - Static IR drop of each rail at the virus power

Not yet delivered
-----------------

The layout and sign-off figures are not in these notes. They are kept in
``runs/``, with a table of the runs and a record of each run that decided
something, and the README gives the targets against the measured results and
says whether every level signs off. Until it does, take the following as
open.

* The sizes, budgets and power figures of the specification are estimates
  until the synthesis and layout runs measure them.
* Any target that a run has missed is listed with its figure in
  ``signoff/pending``.
* The views in ``build/handoff/`` are only as final as the routed databases
  that they are built from.
* The scan chain lengths and the flop order exist only once the chains are
  stitched.
* The block delivers no test patterns.
