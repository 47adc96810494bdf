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

The design is **not signed off**. The tile `hvx_tile` gives SIGNOFF PASS in a
whole sign-off run (27 checks). The top `bolson_hvx` is routed, its GDS is
merged, and its whole sign-off run gives SIGNOFF OPEN: 28 checks pass, and
setup at SS stays open on 357 north inputs (`act_t*`) by up to 9.1 ps, as
`signoff/pending` lists it. The RTL is frozen at commit f9679ad
(specification, RTL freeze).

| Target (specification) | Limit | Measured | Run record |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +1.6 ps; top -9.1 ps on 357 `act_t*` inputs (open) | Tile sign-off with the north window; Top sign-off after the north-input rework |
| Hold, 8 ps uncertainty, at FF | >= 0 | tile +2.0 ps; top +1.3 ps | same |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels | same |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs | testbenches `test=workload` |
| Latency, tile input to output register | at most 6 cycles | 6 | testbenches, every run |
| Tile size at SLOTS = 4 | about 40,000 cells | 38,708 synthesized | same |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 synthesized | runs/synthesis.rst |
| Tile utilization | 62% at the floorplan | 62% (74.1% routed) | Tile sign-off with the north window |
| Tile and die outline, about 6 to 1 | | 87.75 x 117.99 um; 820.85 x 132.84 um (6.2) | same |
| Channels between tiles | at most 12 um | 10.1 um | runs/top_place_01.rst |
| SLVT share | at most 32% of cells | tile 1.2%, top 11.7% | `make vt-share` on the layouts above |
| Static IR at virus power (3% at 1.25 x, shared) | tile 0.6%, top 1.8% | tile 0.40% at 63.6 mW; top 1.71% at 526 mW | sign-off runs above |
| Router DRC, DRC deck, LVS | clean | clean at both levels | same |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.1% and 98.4% | same |
| Clock insertion and skew, top | | 451 ps, 17.9 ps at the registers | Top sign-off after the north-input rework |
| Scan shift through every chain | | tile 10 chains, top 13 chains pass on the routed netlists | `make scan-sim` on the layouts above |

The tile figures come from the sign-off run of the layout built at commit
0448b83 with the benches of commit 2740334, the top figures from the run at
commit 83a1806. `runs/signoff.csv` holds both runs' figures.

![Routed tile](runs/pictures/hvx_tile_route.png)

Open items, with their cause in `signoff/pending` and the run records:

- Top setup at the north inputs. The first full pass missed by 12.1 ps
  because the tile's `act_in` budget left out the 5% derates on the top's
  clock paths of some 430 ps. The tile's window is now derived from the top
  (-8 to 498 ps) and the north chains are sized into it at both levels, which
  took the miss to 9.1 ps on 357 inputs with hold met. The tiles' registers
  still come 12 ps early at SS and late at FF against the top's, because their
  clock branches are wire-heavy, so every tile's north inputs are 4 to 8 ps
  short in setup plus 1.8 times hold. Three configurations were tried (run
  record North inputs after the first full pass). A shorter clock tree in the
  tile or at the top is the remedy that is left, and it has not been tried.
- The project's flat timing fails in functional mode on the north flags
  (-17.5 ps) and passes in shift mode. It counts the budgets from the register
  nearest the mean of all registers, 9.6 ps earlier at SS than the mean of the
  top's own registers that sign-off uses; counted from the latter the flags
  miss by about 7.9 ps. Sign-off's top timing reads the tiles through their
  views and passes the flags, so the two disagree by more than the views can
  explain; that difference has not been traced.
- Five mutants survive sign-off (tile 105 and 106, top 6, 107 and 109). Each
  makes a clock gate load on more cycles, which no port shows. The benches'
  clock gate checks, built with `HVX_WHITE_BOX` (`make whitebox`), kill all
  five, but sign-off runs its benches at the ports on flattened netlists and
  cannot count them.
- The flat timing miss stands in `signoff/pending` as `flat_timing`.
- The IR figures of `make ir-report` come from the placed layouts with a
  stand-in activity; sign-off's IR check on the routed layouts is the one
  that counts.

## Using the repository

Sign-off is the machine's `signoff` command, configured in `signoff/` for each
level with the specification's limits locked in `signoff/*.limits.toml`. Only
its verdict SIGNOFF PASS at every level counts as signed off. You need it, the
tools listed in `tools/README.rst` (synthesis, place and route, simulation and
equivalence), OpenROAD, KLayout and Python 3 with pytest. `tools/` holds
everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command (22 steps, 22 minutes on 15 cores from a fresh clone at commit 158674d, all passed): limits, model tests, four-state reset checks, clock gate checks, both testbenches with coverage and mutants, the flow through routing and the ECO at both levels with a flow check of each, early sign-off, floorplan checks, equivalence, scan shift and SLVT share on the routed netlists |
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
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
