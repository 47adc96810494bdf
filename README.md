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
whole sign-off run (27 checks, run record First tile sign-off). The top
`bolson_hvx` is routed with no router violation and its GDS is merged, but its
second whole sign-off run fails on setup at the north inputs; those items stand in `signoff/pending`. The RTL is not frozen
yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +7.2 ps; top -12.1 ps on 1,553 `act_t*` inputs (open) | runs/tile_signoff_01.rst, runs/top_signoff_01.rst |
| Hold, 8 ps uncertainty, at FF | >= 0 | tile +6.0 ps; top +0.03 ps | same |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels | same |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs | testbenches `test=workload` |
| Latency, tile input to output register | at most 6 cycles | 6 | testbenches, every run |
| Tile size at SLOTS = 4 | about 40,000 cells | 38,693 synthesized | runs/synthesis.rst |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 synthesized | runs/synthesis.rst |
| Tile utilization | 62% at the floorplan | 62.0% (74% routed) | runs/tile_place_01.rst |
| Die outline, about 6 to 1 | | 820.85 x 132.84 um (6.2) | runs/top_place_01.rst |
| Channels between tiles | at most 12 um | 10.1 um | runs/top_place_01.rst |
| SLVT share | at most 32% of cells | tile 0.2%, top 0.7% | `make vt-share` |
| Static IR at virus power (3% at 1.25 x, shared) | tile 0.6%, top 1.8% | tile 0.36% at 63 mW a tile; top 1.68% at 520 mW | runs/tile_signoff_01.rst, runs/top_signoff_01.rst |
| Router DRC, DRC deck, LVS | clean | clean at both levels | same |

The tile figures come from the sign-off run of the layout built at commit
c7fd998, the top figures from the run at commit 4c17f00 (its layout was
built before the bench change of commit 3b71f86).

Open items, with their cause in `signoff/pending` and the run records:

- Top setup at the north inputs: the tile meets `act_in` with 7 ps against
  its 482 ps budget, and the 5% derates on the top's clock paths of about
  450 ps take 30 to 35 ps that the north budget split does not allow for. The
  tile's `act_in` budget has to be derived again with those derates.
- The top bench run `test=ack_edge`, added for a surviving mutant, failed in
  the top's second whole sign-off run, whose bench predated the bench's last
  change; the committed bench passes it in `--only design,bench`. The top's
  coverage, gate simulation and mutant checks have not been run again since.
- Surviving mutants that only make slot registers load on more cycles
  (tile 105 and 106, top 6, 107 and 109) are argued unobservable at the ports
  in the bench's notes and have no test.
- Flat timing across the hierarchy has been run only with ideal or partial
  clocks, not on the routed top with its tree.

## Using the repository

Sign-off is the machine's `signoff` command, configured in `signoff/` for each
level with the specification's limits locked in `signoff/*.limits.toml`. Only
its verdict SIGNOFF PASS at every level counts as signed off. You need it, the tools listed in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, KLayout and Python 3 with pytest. `tools/` holds everything that
names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: limits, model tests, four-state reset checks, both testbenches with mutants, the flow through placement at both levels, early sign-off, the floorplan checks and equivalence |
| `make tile-final`, `make top-final` | The flow of one level through clock tree, routing and ECO; `tile-gds`, `top-gds` merge the GDS |
| `make equiv`, `make scan-sim`, `make flat-timing`, `make vt-share` | Equivalence to the RTL, scan shift simulation, flat timing and SLVT share |
| `make tile-place`, `make top-place` | Synthesis, floorplan, power grid, scan and placement of one level |
| `make place` | Both levels |
| `make xcheck` | Four-state reset simulation of both levels |
| `signoff run signoff/hvx_tile.toml` | Sign-off of the tile (then of `bolson_hvx`) |

Build results go to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocks, power and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, encodings and behaviour, binding for the RTL,
  the model and the testbenches.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to use the block.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.
