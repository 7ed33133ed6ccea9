# Leman-VPS

Leman-VPS is the sky-model visibility predictor and subtractor of a
low-frequency radio array's real-time calibration processor. For every
baseline, channel and source it forms the term flux * exp(2*pi*i*phi), sums
the sources, applies the baseline's gain product and subtracts the prediction
from the measured visibility. It is a hard macro in ASAP7 at 943 ps
(1.06 GHz): eight identical hardened tiles (`vps_tile`) in one row, and a top
level (`leman_vps`) with two feeders, seven SRAMs, AXI4-Stream ports for
visibilities, residuals and tables, and AXI4-Lite control.

![The routed top (release-1), 761.6 x 151.7 um: eight tiles, the centre with its SRAM columns, buses over the tiles on M6](runs/images/top_release1_final.png)

![The routed tile (release-1), 65.7 x 147.4 um](runs/images/tile_release1_final.png)

## Status

Figures below come from run release-1 (`runs/release_1.rst`): `make signoff`
in a fresh clone, every stage's inputs as in commit fc7f67a; the earlier
runs named in the table have records in `runs/`.

- **RTL freeze at a5b65f4.** Since then every RTL change needs a reason from
  a report, a review or a failing test in its commit message; none has been
  made.
- The tile `vps_tile` is routed (0 DRC) and its views are written one corner
  a session. Its sign-off on release-1 is **SIGNOFF FAIL**: a hold miss of
  0.04 ps at FF from `scan_in[0]` (func and shift) and the port
  `scan_out[1]` on a flop's net without a buffer. It passed at tile-r2
  (8befe36); its figures in `runs/signoff.csv` are now release-1's.
- The top `leman_vps` is routed and merged to GDS with the tile: after the
  tree -25.0 ps setup at SS and -53.5 ps hold at FF (flow figures), 213
  gcells of overflow after global route, 2 spacing violations left by the
  detailed router. Its sign-off on release-1 is **SIGNOFF FAIL** (9 checks
  pass, 14 open): setup -252.8 ps at SS, hold -109 ps, slew over the limit
  on 1,758 pins, and every bench test failing on the final netlist, because
  four SRAM clock pins had been joined to gated branches of the tree (fixed
  in 868239c, not yet rebuilt).
- **The macro is not signed off.** Every miss is in `signoff/pending` with
  its figure and cause.
- The testbench passes all twelve runs on the RTL; mutation and coverage
  checks pass in CI.

Issue 3 (first full pass) is resolved by this: both levels have a whole
`signoff run` report from the one rebuild release-1, the project's own
checks ran on it (`runs/release_1.rst`), and the RTL is frozen. Commits
after fc7f67a (SRAM clock buffers on ungated leaves, wire-driving delay
chains, the scan_out buffer, the floorplan check's fixes) are not in
release-1's figures.

Open work (closure), each with its row in `signoff/pending`: a rebuild with
the fixes above; repair after the clock tree stage at the top (slew, setup
at the reset stages, `tab_open` and the tile 7 residual path, hold at
`strip_stage_rst_n`); a hold ECO on the routed tile and a routing ECO for
the top's two spacing violations; the M6 width and V7 enclosure rules in the
top's DRC; `[[allow]]` and `[[crossing]]` entries for the top's constant
outputs, unread inputs and AXI4-Lite crossings.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, tile | 943 ps at SS with 5% OCV, hold at FF | setup +21.8 ps (SS), hold -0.04 ps (FF, from `scan_in[0]`), sign-off | release-1, fc7f67a |
| core clock, top | 943 ps | after the tree: -25.0 ps setup (SS), -53.5 ps hold (FF), flow figures; routed, sign-off: -252.8 ps setup (SS), -109.4 ps hold (SS), -108.9 ps hold (FF) | release-1, fc7f67a |
| tile cells (synthesis) | 27,000 planned, 54,000 limit | 27,945 | release-1 |
| top cells of its own (synthesis) | 18,000 planned, 54,000 allowed by sign-off | 53,424 | release-1 |
| tile utilization | 58% | 55.5% after routing (flow) | release-1 |
| tile IR drop | 0.5% | 0.29% VDD, 0.36% VSS | release-1 |
| top IR drop | 2.5% | not measured: the workload failed on the final netlist (gated SRAM clocks) | release-1 |
| clock, tile | port registers within 47.2 ps (5% of the period) of the mean, sign-off bar | port skew 16.0 ps (SS); latency 278 ps (SS) | release-1 |
| SLVT share | at most 25% | tile 0.07% (21 of 30,812), top 1.05% (673 of 63,995) after the Vt step | release-1 |
| global route overflow, top | none | 213 gcells (186 on M6) after 15 rounds | release-1 |
| outline | about 5:1 | 761.6 x 151.7 um (5.0:1) | release-1 |
| layers | tile M1-M5, top M1-M7 | tile routes on M2-M5, top on M2-M7 | release-1 |
| throughput (workload, 256 baselines, 16 channels, 32 sources) | 16,384 cycles plus at most 512 fill | 16,683 cycles, fill 299 | release-1 (sign-off bench) |
| tile power on the workload | | 10.6 mW (TT) | release-1 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench-m1, e7c688e |

SRAM timing rests on the kit's typical-only fakeram model, so every top
figure that crosses an SRAM is an estimate.

## Build and test

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off and is required:
only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (calls `make ci`): sign-off's lock, design, bench, mutants and coverage at the top, lock, design, bench and coverage at the tile, the four-state check and its bad input, the SLVT cap cases, the tile through global placement with the floorplan and scan check and its bad input, the top's synthesis, sign-off's early constraint checks at both levels, and the func-mode scan-input proof with its bad input; ends with `N passed, M failed` |
| `make` (`make all`) | both levels from RTL to GDS in order (tile, its views, top on them) and the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff NUM_CORES=8` | `make all`, then `signoff run` on both levels and the project's own checks on the same layout; each step's log and status in `build/signoff/steps`, last line `N passed, M failed` |
| `make tile`, `make top`, `make handoff` | the parts of `make all` |
| `make tile-final`, `make top-final` (and `-synth`, `-place`, `-cts`, `-grt`, `-route`) | one level up to a stage; `FROM=stage` redoes that stage and the later ones |
| `make tile-views` | the tile's LEF and one Liberty view a corner (SS, TT, FF), each corner in a session of its own, from the routed tile |
| `make tile-check`, `make top-check` (`STAGE=`) | floorplan, utilization, the centre's density, channel widths and scan order on a database |
| `make scan-check` | scan shift simulation through every chain of the tile and of the top (`scripts/scan_flush.py`); `make scan-check-cases` runs it on the broken netlists of `tests/cases` |
| `make scan-in-paths` | the proof for the func-mode false path through the tiles' `scan_in` pins (`scripts/scan_in_paths.tcl`); `make scan-in-paths-cases` is its bad input (scan_en at 1) |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset (`scripts/xcheck.py`); `make xcheck-cases` is its bad input |
| `make flat-timing` | both final netlists read flat in sta, each tile's SPEF by instance, func and shift at SS and FF (`scripts/flat_timing.tcl`) |
| `make tile-vt-share`, `make top-vt-share` (`STAGE=`) | cells by threshold flavour; fails at or above the 25% cap |
| `make tile-image`, `make top-image` (`STAGE=`) | a layout picture in `build/images` |
| `signoff run signoff/vps_tile.toml`, `signoff run signoff/leman_vps.toml` | each level's sign-off |

`build/` holds every result and is not committed. The project's own checks
are each seen to fail on a bad input: `make scan-check-cases`,
`make scan-in-paths-cases`, `make xcheck-cases`, `make vt-cases` (the SLVT
share and the Vt step on a netlist two fifths SLVT), and
`make flat-timing FLAT_SDC_EXTRA=tests/cases/flat_timing_setup_uncertainty.sdc`
(a whole-period setup uncertainty, run on the development netlists of
ed68a80), and `make floorplan-cases` (the placed tile with one cell
unplaced). All but the flat-timing case run in CI.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, run-time bounds,
  resets and the physical plan
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review's cases and the test or run for each
- `runs/`: the table of runs and a record of each run that decided something
