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

Both levels are signed off at the specification's targets. The last `make
signoff` run, from a clean checkout of commit 9ad9ffd, built both levels to
GDS and ran both whole sign-off runs and the project's checks, with
`signoff/pending` empty (run record Tile windows):

- `hvx_tile` gives SIGNOFF PASS (27 checks).
- `bolson_hvx` gives SIGNOFF PASS (29 checks).
- Scan shift, four-state reset, flat timing, port-register skew, SLVT share,
  IR per rail, floorplan checks and equivalence pass.

A second `make signoff` run, from a fresh clone of commit 898be81 on a newly
started machine, passed all 18 steps with the same figures (run record Full
sign-off run on a newly started machine). The commits after 9ad9ffd change
documents and records only. The RTL is
frozen at commit f9679ad (specification, RTL freeze).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +3.0 ps; top +3.2 ps (tile 7's north inputs); flat timing +1.2 ps | `make signoff`, 9ad9ffd |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | tile +5.2 ps; top +2.9 ps; flat timing +1.7 ps | same |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels | same |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs | same, testbenches `test=workload` |
| Latency, tile input to output register | at most 6 cycles | 6 | same, every bench run |
| Tile size at SLOTS = 4 | about 40,000 cells | 38,708 synthesized | same |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 synthesized | same; runs/synthesis.rst |
| Outline at RTL freeze | tile at most 10,400 um2, die at most 109,500 um2 | 87.75 x 117.99 um (10,354 um2); 820.85 x 132.84 um (109,042 um2) | same |
| Channels between tiles | at most 12 um | 10.1 um | runs/top_place_01.rst |
| SLVT share | at most 32% of cells | tile 3.1%, top 17.8% | `make signoff`, 9ad9ffd |
| Static IR at virus power | tile 0.6%, top 1.8% | tile 0.39% at 63.4 mW; top VDD 1.41%, VSS 0.61% at 521.6 mW | same |
| Static IR at 1.25 x virus power, both levels | 3% | VDD 2.25%, VSS 1.22% (sum of worst points) | same, read by `scripts/ir_virus.py` |
| IR hot spots (specification, Power grid) | none | none (hottest: top VDD over tile 3, 78% of its share) | same |
| Router DRC, DRC deck, LVS | clean | clean at both levels | same |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.1% and 98.4% | same |
| Clock insertion at SS and FF, mean at the top's registers | | 400 and 280 ps (SLVT clock cells) | same |
| Scan shift through every chain | | tile 10 chains, top 13 chains pass on the routed netlists | same |

The sign-off figures of that run are recorded in `runs/signoff.csv`.

![Tile cells by unit: stage columns, clock gates (magenta) and north input registers (yellow)](runs/pictures/hvx_tile_units.png)

Open items and weaknesses, with the run records that give their cause:

- The margins are thin. At the top, sign-off passes the north inputs with
  3.2 ps of setup and tile 7's with 2.9 ps of hold, and flat timing passes
  them with 1.2 ps of setup and tile 1's flags with 1.7 ps of hold at FF.
  The top's ECO ends by placing each tile's registers in the window that its
  own pins leave (run record Tile windows); tile 7's window is the narrowest,
  since its registers come 15 ps late at FF against the top's.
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
- Five mutants survive sign-off (tile 105 and 106, top 6, 107 and 109). Each
  makes a clock gate load on more cycles, which no port shows. The benches'
  clock gate checks, built with `HVX_WHITE_BOX` (`make whitebox`), kill all
  five, but sign-off runs its benches at the ports on flattened netlists and
  cannot count them.
- Release 1.2 (run record Release 1.2): `signoff run --release` passes for
  both levels on the clean-checkout build of commit 9ad9ffd, and `make
  handoff` built the package from that build. Release 1.1 (commit 89827bd)
  passed sign-off with flat timing 0.8 ps short on one north input.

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
| `make ci` | The test command (23 steps, 31 minutes on 15 cores from a fresh clone at commit 23c716d with an empty HOME on a newly started machine, all passed; the flow runs on four threads, as `make signoff`): limits, model tests, four-state reset checks, clock gate checks, both testbenches with coverage and mutants, the flow through routing and the ECO at both levels with a flow check of each, early sign-off, floorplan checks, equivalence, scan shift, SLVT share and pin orders on the routed layouts |
| `make signoff` | Both levels from a clean checkout to GDS, both whole sign-off runs, then scan shift, four-state reset, flat timing, port skew, SLVT share, IR per rail, floorplan checks and equivalence, with a line each and a verdict (`SIGNOFF_RECORD=1` records the sign-off figures) |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode, of both levels in `build/handoff/` |
| `make pin-order`, `make pin-order-check` | The pin order of every edge of both levels in `doc/pins/`, written from and compared with the routed layouts |
| `make check-views` | Each level's hand-off Liberty views against its routed timing per port group, and the tile's against the flat top, within 2 ps (passes at every level and corner on the layouts of 9ad9ffd) |
| `make ir-virus`, `make pictures` | Sign-off's IR at the virus load with rail maps and hot spots; the unit, clock tree and worst-path pictures in `runs/pictures/` |
| `make tile-final`, `make top-final` | The flow of one level through clock tree, routing and ECO; `tile-gds`, `top-gds` merge the GDS, `tile-views` writes the tile's hand-off views |
| `make tile-flow-check`, `make top-flow-check` | Constraints, supply pins, wires, router report and slack of a level's last stage, against `signoff/pending` |
| `make equiv`, `make scan-sim`, `make vt-share` | Equivalence to the RTL, scan shift simulation and SLVT share |
| `make flat-timing`, `make port-skew`, `make ir-report` | Flat timing of the routed hierarchy with its trees, clock arrival at the port registers, and static drop per rail |
| `make xcheck`, `make whitebox` | Four-state reset simulation, and the benches' clock gate checks |
| `make tile-place`, `make top-place`, `make place` | Synthesis, floorplan, power grid, scan and placement |
| `signoff run signoff/hvx_tile.toml` | Sign-off of the tile (then of `bolson_hvx`) |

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
