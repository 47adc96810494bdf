# Bolson-HVX

Bolson-HVX is the header vector action datapath for eight match-action stages
of a switch chip. A 576-bit header vector passes west to east through eight
identical tiles in 60 cycles. Each tile applies four 32-bit slot ALUs to it
under action words from the north edge and returns 16 condition flags. It is
built in ASAP7 for 1.47 GHz as eight hardened tiles (`hvx_tile`) and a top
(`bolson_hvx`).

![Routed top, eight tiles in a row, from make signoff of 9ad9ffd (release 1.3 keeps this top)](runs/pictures/bolson_hvx_route.png)

## Current release

Release 1.3 adds ADD1C (opcode 26, for the incremental update of the IPv4
header checksum) to every slot as a functional ECO on the layouts of release
1.2 (specification, Functional ECO), in the configurations `hvx_tile-eco` and
`bolson_hvx-eco`. Its figures below are from `make signoff` of commit
0121806, whose sign-off runs are `signoff_run_07_tile_eco` and
`signoff_run_07_top_eco` in the run table. The IR sum is from that run's
`ir-rails` steps, and `runs/signoff.csv` records sign-off's figures.

| Target (specification) | Limit | Release 1.3 |
|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +3.5 ps; top +4.2 ps (tile 7's north inputs); flat timing +2.1 ps |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | tile +5.0 ps; top +2.1 ps; flat timing +2.1 ps (flags of tile 1 at FF) |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs, ADD1C in the mix |
| Latency, tile input to output register | at most 6 cycles | 6 |
| Tile size at SLOTS = 4 | about 40,000 cells | 39,679 synthesized (ECO netlist), 49,870 placed |
| ECO size, tile (specification, Functional ECO) | added 1,402, removed 200, moved 200 | 1,373, 169, 131 |
| Top's own logic | planned 6,000 (corrected from 20,000) | 5,817 synthesized |
| Outline at RTL freeze | tile at most 10,400 um2, die at most 109,500 um2 | unchanged (87.75 x 117.99 um, 820.85 x 132.84 um) |
| SLVT share | at most 32% of cells | tile 4.5%, top 17.8% |
| Static IR at virus power | tile 0.6%, top 1.8% | tile 0.39% at 64.8 mW; top VDD 1.44%, VSS 0.61% at 532.9 mW |
| Static IR at 1.25 x virus power, both levels | 3% | VDD 2.30%, VSS 1.23% (`make ir-rails`) |
| Router DRC, DRC deck, LVS | clean | clean at both levels |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.2% and 98.4% |
| Mutants caught, all and control | 85% and 70% | tile 100% and 90%; top 96.7% and 90% |
| Scan shift through every chain | | tile 10, top 13 chains pass on the ECO'd netlists |

## Closed and open

The run of 0121806 passed all 33 steps. Both levels of release 1.3 and of its
base release 1.2 give SIGNOFF PASS, and the project's checks pass on both. On
its build `signoff run --release` passes for both levels of release 1.3, and
`make eco-handoff` builds their package. These items stay open, and the run
record Release 1.3 gives each in full:

- The margins are thin, with +3.5 ps of setup on the tile's north inputs
  and +2.1 ps of hold in tile 7's window at the top on the flow's extraction.
- An ECO run that changes other cells fails the frozen check until the
  ECO's frozen tables are written again.
- The top's ECO stage repeats the window tuning loop of the top's timing ECO
  instead of sharing it.
- The tile's views are about 2 ps optimistic on the setup of `act_in`.
- The clock aims of about 320 ps insertion and 4 ps tile offset are not met,
  and the clock pins of tiles 0 and 1 see an edge of about 71 ps at SS.
- Sign-off cannot count its surviving mutants (tile 105 and 106, top 7, 107
  and 109). Only the benches' clock gate checks kill them, as was shown by
  hand on scratch copies.
- The top's ADD1C and IPv4 case shares a bench run with the parity case,
  because the bench holds the 12 runs that sign-off allows.

## Earlier releases

- Release 1.0, `make signoff` of b1f0ce1, where the top failed setup and was
  not signed off (run record Release 1.0).
- Release 1.1, `make signoff` of 89827bd, both levels signed off (run record
  Release 1.1).
- Release 1.2, `make signoff` of 9ad9ffd, both levels signed off with every
  check passing (run record Release 1.2).

## Using the repository

You need the machine's `signoff` command, which signs off a level only with
SIGNOFF PASS, and the tools listed in `tools/README.rst`, OpenROAD, KLayout
and Python 3 with pytest. The sign-off configurations are in `signoff/`,
with the specification's limits locked in `signoff/*.limits.toml`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs, which leaves the ECO's coverage, mutants, top stage and sign-off runs to `make signoff` |
| `make signoff` | Both releases from a clean checkout to GDS, with their four sign-off runs and the project's checks (`SIGNOFF_RECORD=1` records the figures) |
| `make handoff`, `make eco-handoff` | Hand-off packages of releases 1.2 and 1.3 in `build/handoff/` |
| `make tile-final`, `make top-final` | One level's flow, then `tile-gds`, `top-gds` and `tile-views` |
| `make eco`, `make eco-tile-final`, `make eco-top-final` | The functional ECO, with `eco-tile-frozen` and `eco-top-frozen` for its frozen tables |
| `make equiv`, `scan-sim`, `xcheck`, `whitebox`, `flat-timing`, `port-skew`, `vt-share`, `ir-rails`, `ir-report`, `check-views`, `check-floorplan`, `pin-order-check`, `flow-check` | The project's checks, most with an `eco-` form for release 1.3 |
| `make pictures`, `make ir-virus`, `make pin-order` | Pictures in `runs/pictures/`, IR maps and the pin orders in `doc/pins/` |
| `signoff run signoff/hvx_tile.toml` | Sign-off of one level |

`make help` lists the stages, and results go to `build/`.

## Documents

The specification, interface, design review and integration notes are in
`doc/`, with the pin orders in `doc/pins/`. The run table and the run
records are in `runs/`.
