# Bolson-HVX

Bolson-HVX is the header vector action datapath for eight match-action stages
of a switch chip. A 576-bit header vector (64 header bytes and a 64-bit packet
context word) enters on the west edge every cycle, passes through eight
identical tiles in a row and leaves on the east edge 60 cycles later. Each tile
gathers operands byte by byte from the vector through an operand crossbar, runs
four 32-bit slot ALUs on action words from the match-table neighbour on the
north edge, merges the results back into the vector with the highest slot
winning, and returns 16 condition flags. A register ring on its own 200 MHz
clock holds each tile's slot enables and immediates. The block is built in
ASAP7 for 1.47 GHz as eight hardened tiles (`hvx_tile`) and a top
(`bolson_hvx`).

![Routed top, eight tiles in a row](runs/pictures/bolson_hvx_route.png)

## Status

Release 1.3 adds ADD1C (opcode 26, two 16-bit one's complement sums for the
incremental update of the IPv4 header checksum) to every slot of every tile,
as a functional ECO on the signed-off layouts of release 1.2. The frozen RTL
and flow still build release 1.2; the ECO is a patch in `eco/` and a scripted
stage on the routed tile (specification, Functional ECO). The last `make
signoff` run, from a clean checkout of commit 0121806, built release 1.2
from scratch, with the same layouts as its release, applied the ECO, signed
off each tile and then its top in two lanes, and ran the project's checks:
all 33 steps passed as one run in 3 h 06 min (run record Release 1.3):

- `hvx_tile` and `hvx_tile-eco` give SIGNOFF PASS (28 checks each), and
  `bolson_hvx` and `bolson_hvx-eco` give SIGNOFF PASS (30 checks each); the
  ECO's figures, recorded, equal those already in `runs/signoff.csv`.
- Scan shift, four-state reset, flat timing, port-register skew, SLVT share,
  floorplan checks and equivalence pass on both releases, and the ECO'd
  tile's views and pin orders match its layout; IR per rail, from sign-off's
  routed drop of both levels, passes for both releases (VDD 2.25% and 2.30%
  at 1.25 times the virus power against 3%).

In each tile the ECO added 1,373 cells, removed 169 and moved 131; the
clock tree, pins, outline and every other cell stayed, as sign-off's frozen
check shows. The top keeps its release 1.2 layout with the ECO'd tile.
On that run's build, `signoff run --release` gives SIGNOFF PASS for
`hvx_tile-eco` (29 checks) and `bolson_hvx-eco` (31 checks), lock, levels,
goals and record included.

| Target (specification) | Limit | Release 1.3 (ECO'd) | Release 1.2 (frozen base) |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +3.5 ps; top +4.2 ps (tile 7's north inputs); flat timing +2.1 ps | tile +3.0 ps; top +3.2 ps; flat timing +1.2 ps |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | tile +5.0 ps; top +2.1 ps; flat timing +2.1 ps (flags of tile 1 at FF) | tile +5.2 ps; top +2.9 ps; flat timing +1.7 ps |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels | met at both levels |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs, ADD1C in the mix | 1.0 |
| Latency, tile input to output register | at most 6 cycles | 6 | 6 |
| Tile size at SLOTS = 4 | about 40,000 cells | 39,679 synthesized (ECO netlist), 49,870 placed | 38,708 synthesized |
| ECO size, tile (specification, Functional ECO) | added 1,402, removed 200, moved 200 | 1,373, 169, 131 | |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 synthesized | 5,817 |
| Outline at RTL freeze | tile at most 10,400 um2, die at most 109,500 um2 | unchanged | 87.75 x 117.99 um; 820.85 x 132.84 um |
| SLVT share | at most 32% of cells | tile 4.5%, top 17.8% | tile 3.1%, top 17.8% |
| Static IR at virus power | tile 0.6%, top 1.8% | tile 0.39% at 64.8 mW; top VDD 1.44%, VSS 0.61% at 532.9 mW | tile 0.39% at 63.4 mW; top VDD 1.41%, VSS 0.61% at 521.6 mW |
| Static IR at 1.25 x virus power, both levels | 3% | VDD 2.30%, VSS 1.23% (`make ir-rails`) | VDD 2.25%, VSS 1.22% |
| Router DRC, DRC deck, LVS | clean | clean at both levels | clean |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.2% and 98.4% | tile 100% and 100%; top 99.1% and 98.4% |
| Mutants caught, all and control | 85% and 70% | tile 100% and 90%; top 96.7% and 90% | |
| Scan shift through every chain | | tile 10, top 13 chains pass on the ECO'd netlists | the same on release 1.2 |

Figures of release 1.3 are from the `make signoff` run of 0121806, the IR
sum from its `ir-rails` steps; the run of db434c1 gave the same figures.
Those of release 1.2 are from the `make signoff` run of 9ad9ffd, which the
runs of db434c1 and 0121806 repeat with the same layouts. The sign-off figures of both releases are recorded in `runs/signoff.csv`.

![Tile cells by unit: stage columns, clock gates (magenta) and north input registers (yellow)](runs/pictures/hvx_tile_units.png)

Open items and weaknesses, with the run records that give their cause:

- The margins are thin. The ECO'd tile keeps +3.5 ps of setup on its north
  inputs, and at the top the ECO'd tile's registers come about 1.3 ps later
  at SS and 1.6 ps later at FF against the top's, which took tile 7's hold
  window from +2.9 to +2.1 ps on the flow's extraction. The ECO holds the
  north input chains and their registers during its repairs and sizes the
  chains again in each round, because an earlier trial lost 9.6 ps on one of
  them (run record Functional ECO of the tile).
- The ECO's frozen tables list every removed and moved cell by name and are
  generated from the ECO stage's own list (`make eco-tile-frozen`,
  `make eco-top-frozen`); a later ECO run that changes other cells fails
  sign-off's frozen check until the table is written again and reviewed.
- The top's ECO stage (`flow/top/eco_function.tcl`) repeats the window
  tuning loop of the top's timing ECO (`flow/top/eco.tcl`) with small
  changes, rather than sharing it: an edit of the frozen script would build
  the release 1.2 top again, whose layout the ECO keeps.
- The tile's views are about 2 ps optimistic on the setup of its `act_in`
  pins and pessimistic on their hold and on the setup of `flag_out`: they
  show the 60 um trunk from the tile's south clock pin to its root as a
  lumped 10.85 fF pin load (run record Clock pin buffers). Flat timing, which
  sees the trunk's resistance, passes, and the integration notes give the
  difference.
- The aims of about 320 ps of insertion and 4 ps of tile offset are not met:
  the tiles' registers sit 4 ps early to 6 ps late at SS and 13 ps early to
  15 ps late at FF against the top's, since a tile's branch is wire-heavy
  (run record SLVT clock cells and north chains). The edge at the clock pins
  of tiles 0 and 1 is about 71 ps at SS behind small drivers; the tile's root
  buffer re-drives it.
- Mutants that survive sign-off make a clock gate load on more cycles, which
  no port shows: tile 105 and 106 in both releases, and top 6, 107 and 109 in
  release 1.2, and top 7, 107 and 109 in release 1.3. The benches' clock
  gate checks, built with `HVX_WHITE_BOX` (`make whitebox`, and `make
  eco-whitebox` on the patched sources, both in CI), kill them, but sign-off
  runs its benches at the ports on flattened netlists and cannot count them.
  On the patched sources each of the five mutations, applied to every
  instance rather than to the one that sign-off drew, failed the checks (run
  by hand on scratch copies; no script keeps those copies; run record
  Release 1.3).
- The top bench holds the 12 runs that sign-off allows, so the top's ADD1C
  and IPv4 case runs after the parity case in one run (`test=parity,add1c`).
- Release 1.2 (run record Release 1.2): `signoff run --release` passed for
  both levels on the clean-checkout build of commit 9ad9ffd, and `make
  handoff` built the package. Its layouts are byte-identical in the run of
  db434c1.

![Worst new path into Y on the ECO'd tile, from the R2 operand register to the R3 result register](runs/pictures/hvx_tile_eco_path.png)

![Top clock trees, in two halves](runs/pictures/bolson_hvx_clock.png)

## Using the repository

Sign-off is the machine's `signoff` command, configured in `signoff/` for each
level with the specification's limits locked in `signoff/*.limits.toml`. Only
its verdict SIGNOFF PASS at every level counts as signed off. You need it, the
tools listed in `tools/README.rst` (synthesis, place and route, simulation and
equivalence), OpenROAD (pictures, floorplan checks and the extraction of the
routes), KLayout and Python 3 with pytest. `tools/` holds
everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command (31 steps; its last whole run, `.ci/run` with an empty HOME on a fresh clone, is named in the run record Release 1.3; the flow runs on four threads): limits, model tests, four-state reset checks, clock gate checks, both testbenches with coverage and mutants, the flow through routing and the timing ECO at both levels with a flow check of each, early sign-off, floorplan checks, equivalence, scan shift, SLVT share and pin orders on the routed layouts; and of the functional ECO, the patched sources, model, cases and clock gate checks, the lock, design and bench checks of both ECO configurations, and the tile's ECO stage with its equivalence to the patched RTL. The ECO's coverage, mutants, top stage and sign-off runs are left to `make signoff` |
| `make signoff` | Both levels from a clean checkout to GDS, the functional ECO on them, the four whole sign-off runs in two lanes, each tile and then its top (`hvx_tile`, `bolson_hvx`; `hvx_tile-eco`, `bolson_hvx-eco`), about three hours on this machine, then scan shift, four-state reset, flat timing, port skew, SLVT share, IR per rail, floorplan checks and equivalence of the frozen levels, and the same with view checks and pin orders on the ECO'd levels, with a line each and a verdict (`SIGNOFF_RECORD=1` records the ECO runs' figures) |
| `make handoff`, `make eco-handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode and corner in plain commands, of both levels of release 1.2 in `build/handoff/`, and of release 1.3 in `build/handoff/eco/` |
| `make pin-order`, `make pin-order-check` | The pin order of every edge of both levels in `doc/pins/`, written from and compared with the routed layouts |
| `make check-views` | Each level's hand-off Liberty views against its routed timing per port group, and the tile's against the flat top, within 2 ps (passes at every level and corner on the layouts of 9ad9ffd) |
| `make ir-virus`, `make pictures` | Sign-off's IR at the virus load with rail maps and hot spots; the unit, clock tree and worst-path pictures in `runs/pictures/` |
| `make tile-final`, `make top-final` | The flow of one level through clock tree, routing and ECO; `tile-gds`, `top-gds` merge the GDS, `tile-views` writes the tile's hand-off views |
| `make tile-flow-check`, `make top-flow-check` | Constraints, supply pins, wires, router report and slack of a level's last stage, against `signoff/pending` |
| `make equiv`, `make scan-sim`, `make vt-share` | Equivalence to the RTL, scan shift simulation and SLVT share |
| `make flat-timing`, `make port-skew`, `make ir-rails` | Flat timing of the routed hierarchy with its trees, clock arrival at the port registers, and sign-off's drop per rail of both levels with their sum at 1.25 times the virus power (`make ir-report` gives the placed estimate) |
| `make xcheck`, `make whitebox` | Four-state reset simulation, and the benches' clock gate checks |
| `make tile-place`, `make top-place`, `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make eco`, `make eco-tile-final`, `make eco-top-final` | The functional ECO: patched sources in `build/eco/src`, its synthesis, the tile's ECO stage on the signed-off tile, views and GDS, and the top with the ECO'd tile; `eco-tile-frozen`, `eco-top-frozen` write the frozen tables of the ECO configurations |
| `make eco-equiv`, `eco-scan-sim`, `eco-xcheck`, `eco-flat-timing`, `eco-port-skew`, `eco-vt-share`, `eco-check-floorplan`, `eco-check-views`, `eco-pin-order-check` | The project's checks on the ECO'd levels, against the patched RTL |
| `signoff run signoff/hvx_tile.toml` | Sign-off of the tile (then of `bolson_hvx`, and of the ECO's `hvx_tile_eco` and `bolson_hvx_eco`) |

`make help` lists the stages. Build results go to `build/`, which is not
committed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocks, power and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, encodings and behaviour, binding for the RTL,
  the model and the testbenches.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to use the block.
- `doc/pins/`: the pin order of every edge of both levels, generated from
  the routed layouts by `scripts/pin_order.py`.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
