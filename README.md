# Bolson-HVX

Bolson-HVX is the header vector action datapath for eight match-action stages
of a switch chip. A 576-bit header vector passes west to east through eight
identical tiles in 60 cycles. Each tile applies four 32-bit slot ALUs to it
under action words from the north edge and returns 16 condition flags. It is
built in ASAP7 for 1.47 GHz as eight hardened tiles (`hvx_tile`) and a top
(`bolson_hvx`).

![Routed top, eight tiles in a row, from make signoff of 9ad9ffd; release 1.4 keeps its cells and adds spare clusters in free sites (runs/pictures/bolson_hvx_spares.png)](runs/pictures/bolson_hvx_route.png)

## Current release

Release 1.4 puts spare cells into both levels of release 1.3 and takes its
first change after tapeout as a metal-only ECO on them: a predicate select
with bits 5:4 at 11 now means "never", and the egress sets mirror with drop
on a parity error (specification, Spare cells and the metal-only ECO). A
power grid ECO then adds `VDD` metal to the top over the tiles' middles,
which clears the top's IR hot spots with no cell or signal wire changed
(specification, Power grid). Its configurations are `hvx_tile-spare`,
`bolson_hvx-spare`, `hvx_tile-metal` and `bolson_hvx-metal`. The figures
below are from `make signoff` of commit 1af2876, which passed all 71 of its
steps (run record Hot spots of the top's grid). Power and IR drop are taken
over the virus traffic alone. `runs/signoff.csv` records the figures, and
`make metal-handoff` builds the package.

| Target (specification) | Limit | Release 1.4 |
|---|---|---|
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 20 ps uncertainty | >= 0 | tile +3.1 ps; top +4.1 ps; flat timing +2.10 ps (`act_t7[134]`) |
| Hold, 8 ps uncertainty, at SS and FF | >= 0 | tile +5.2 ps; top +2.0 ps; flat timing +2.06 ps (flags of tile 1 at FF) |
| Shift mode, 10 ns, both clocks | >= 0 | met at both levels |
| Throughput | 1 vector per cycle | 1.0 (1.47 G vectors/s), both virus runs, every slot acting on every cycle |
| Latency, tile input to output register | at most 6 cycles | 6 |
| Tile size at SLOTS = 4 | about 40,000 cells | 39,493 synthesized (release 1.4's RTL), 50,719 placed with the spares |
| Spare cells (specification, Count and mix) | tile 849, top 1,083; none removed or moved | tile 849, top 1,083; none removed or moved |
| Metal-only ECO | no cell added, removed or moved; nets rerouted tile 38, top 19 | none added, removed or moved; 30 and 11 nets rerouted (the top's 11 count the two supply nets that the grid ECO changes) |
| Top's own logic | planned 6,000 (corrected from 20,000) | 6,309 synthesized from release 1.4's RTL, with the full adder barred as for release 1.3's tile (5,817 in release 1.2) |
| Outline at RTL freeze | tile at most 10,400 um2, die at most 109,500 um2 | unchanged (87.75 x 117.99 um, 820.85 x 132.84 um) |
| SLVT share | at most 32% of cells | tile 4.5%, top 16.7% |
| Static IR at virus power | tile 0.6%, top 1.8% | tile 0.45% at 73.3 mW; top VDD 1.35%, VSS 1.16% at 610.0 mW |
| Static IR at 1.25 x virus power, both levels | 3% | VDD 2.26%, VSS 1.98% (`make metal-ir-rails`) |
| IR hot spots (specification, Power grid) | none | none at either level; hottest at the top 9.46 mV against 10.08 mV (`make metal-ir-hot-spots`) |
| Router DRC, DRC deck, LVS | clean | clean at both levels |
| Coverage, lines and branches | 90% | tile 100% and 100%; top 99.2% and 98.4% |
| Mutants caught, all and control | 85% and 70% | tile 100% and 90%; top 96.7% and 90% |
| Scan shift through every chain | | tile 10, top 13 chains pass on the metal netlists |

## Closed and open

All four configurations of release 1.4 give SIGNOFF PASS with the power
window, and the project's checks pass on the spare and metal layouts: scan
shift, four-state reset, flat timing, port skew, SLVT share, IR per rail, the
hot spot rule, floorplan checks, equivalence with each release's RTL, the
views and the pin orders. `make signoff` of 1af2876 passed as a whole. The
run records Release 1.4, Power window of the virus workload and Hot spots of
the top's grid give the runs. These items stay open:

- The hot spot rule is a step for the current release alone. The tops of
  releases 1.2 and 1.3 and release 1.4's spare top keep the grid without the
  power grid ECO, and with it the eight hot spots at the tiles' outlines
  (10.9 to 11.4 mV against 10.08 mV).
- The top's margin to a hot spot is 0.62 mV (9.46 mV at `u_tile2`'s node),
  and the grid ECO took the top's `VSS` drop from 0.99% to 1.16% at its worst
  pin, in the west bay. The analysis draws each tile's current at one node,
  so the top's grid over the tiles' cells is judged only there.
- `signoff run --release` passed on `hvx_tile-metal` (29 checks) and has not
  run on the other three release 1.4 configurations.
- The margins are thin: +2.10 ps of flat setup on tile 7's `act_in[134]`,
  which a new wire slowed by 1.75 ps, and +2.06 ps of flat hold on tile 1's
  flags.
- Sign-off cannot count its surviving clock gate mutants (tile 105 and 106,
  top 7, 107 and 109). The benches' clock gate checks kill each of them when
  applied to every instance (`make eco-whitebox-mutants` and
  `metal-whitebox-mutants`); the single-instance mutations are not run.
- The benches of releases 1.2 and 1.3 keep a race in their wait for a taken
  ring request, which hangs `+test=both_reset` on seeds that draw a status
  request (3, 4, 7, 8 and 9 in the simulator). Sign-off's seed 1 does not.
  Release 1.4's bench is fixed.
- Two of the four extra spare clusters beside the ring master and the drain
  control fall on base clusters, so those units have three clusters near
  them. A spare flop can be up to 29.3 um from a tile register.
- The tile's views are about 2 ps optimistic on the setup of `act_in`, the
  clock aims of about 320 ps insertion and 4 ps tile offset are not met, and
  the clock pins of tiles 0 and 1 see an edge of about 71 ps at SS, as in
  release 1.3.
- The top's ADD1C and IPv4 case and the mirror case share a bench run with
  the parity case, because the bench holds the 12 runs that sign-off allows.

## Earlier releases

- Release 1.0, `make signoff` of b1f0ce1, where the top failed setup and was
  not signed off (run record Release 1.0).
- Release 1.1, `make signoff` of 89827bd, both levels signed off (run record
  Release 1.1).
- Release 1.2, `make signoff` of 9ad9ffd, both levels signed off with every
  check passing (run record Release 1.2).
- Release 1.3, ADD1C as a functional ECO, `make signoff` of 0121806 with all
  33 steps passing and both release runs passing (run record Release 1.3).

Releases 1.2 and 1.3 take the power window from the common configurations,
and all four of their sign-off runs passed again with it (run record Power
window of the virus workload).

## Using the repository

You need the machine's `signoff` command, which signs off a level only with
SIGNOFF PASS, and the tools listed in `tools/README.rst`, OpenROAD, KLayout
and Python 3 with pytest. The sign-off configurations are in `signoff/`,
with the specification's limits locked in `signoff/*.limits.toml`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs, which leaves the later releases' coverage, mutants, top stages and sign-off runs to `make signoff` |
| `make signoff` | Every release from a clean checkout to GDS, with the eight sign-off runs and the project's checks (`SIGNOFF_RECORD=1` records release 1.4's figures, `SIGNOFF_DRY=1` lists the steps) |
| `make handoff`, `make eco-handoff`, `make metal-handoff` | Hand-off packages of releases 1.2, 1.3 and 1.4 in `build/handoff/` |
| `make tile-final`, `make top-final` | One level's flow, then `tile-gds`, `top-gds` and `tile-views` |
| `make eco`, `make spare`, `make metal` | Release 1.3's functional ECO, the spare cells and release 1.4's metal-only ECO with the top's power grid ECO, each on the layouts before it |
| `make equiv`, `scan-sim`, `xcheck`, `whitebox`, `flat-timing`, `port-skew`, `vt-share`, `ir-rails`, `ir-report`, `metal-ir-hot-spots`, `check-views`, `check-floorplan`, `pin-order-check`, `flow-check` | The project's checks, most with `eco-`, `spare-` and `metal-` forms for the later layouts, and `eco-whitebox-mutants`, `metal-whitebox-mutants` |
| `make pictures`, `make spare-pictures`, `make grid-picture`, `make ir-virus`, `make metal-ir-virus`, `make pin-order` | Pictures in `runs/pictures/`, IR maps of releases 1.2 and 1.4, and the pin orders in `doc/pins/` |
| `signoff run signoff/hvx_tile.toml` | Sign-off of one level |

`make help` lists the stages, and results go to `build/`.

## Documents

The specification, interface, design review and integration notes are in
`doc/`, with the pin orders in `doc/pins/`. The run table and the run
records are in `runs/`.
