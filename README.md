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

![Placed top, eight tiles in a row](runs/pictures/bolson_hvx_place.png)

## Status

The design is **not signed off**. The RTL, the reference model, both
testbenches and the flow through placement at both levels are complete. Clock
trees, routing, GDS and the whole sign-off runs are in progress; every open
item stands in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps setup uncertainty | 680 ps | tile placed WNS +65.4 ps, top placed WNS +92.3 ps (ideal clocks) | runs/tile_place_01.rst, runs/top_place_01.rst |
| Hold, 8 ps uncertainty, also at FF | >= 0 | tile placed -6.3 ps before the tree (open) | runs/tile_place_01.rst |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs | testbenches `test=workload` |
| Latency, tile input to output register | at most 6 cycles | 6 | testbenches, every run |
| Tile size at SLOTS = 4 | about 40,000 cells | 38,693 cells, 7,645 flops | runs/synthesis.rst |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 cells synthesized, 11,027 placed | runs/synthesis.rst, runs/top_place_01.rst |
| Tile utilization | 62% at the floorplan | 62.0% | runs/tile_place_01.rst |
| Die outline, about 6 to 1 | | 820.85 x 132.84 um (6.2) | runs/top_place_01.rst |
| Channels between tiles | at most 12 um | 10.1 um | runs/top_place_01.rst |
| SLVT share | at most 32% of cells | tile 3.5%, top 0% (synthesis) | runs/synthesis.rst |
| Static IR at 1.25 x virus power | 3% (tile 0.6%, top 1.8% at 1 x) | estimates: tile 0.49%, top 0.66 to 1.57% | runs/tile_ir_01.rst, runs/top_ir_01.rst |

Figures come from the RTL of commits b11c3ae (tile layout), 66f2eac (top
layout) and 8c9b325 (synthesis). The IR figures are placed-grid estimates with
an assumed activity, not sign-off figures.

## Using the repository

Sign-off is the machine's `signoff` command, configured in `signoff/` for each
level with the specification's limits locked in `signoff/*.limits.toml`. Only
its verdict SIGNOFF PASS at every level counts as signed off. You need it, the tools listed in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, KLayout and Python 3 with pytest. `tools/` holds everything that
names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: limits, model tests, four-state reset checks, both testbenches with mutants, the flow through placement at both levels, early sign-off, the floorplan check and equivalence |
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
