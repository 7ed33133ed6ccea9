# Leman-VPS

Leman-VPS is the sky-model visibility predictor and subtractor of a
low-frequency radio array's real-time calibration processor. For every
baseline, channel and source it forms the term flux * exp(2*pi*i*phi), sums
the sources, applies the baseline's gain product and subtracts the prediction
from the measured visibility. It is a hard macro in ASAP7 at 943 ps
(1.06 GHz): eight identical hardened tiles (`vps_tile`) in one row, and a top
level (`leman_vps`) with two feeders, seven SRAMs, AXI4-Stream ports for
visibilities, residuals and tables, and AXI4-Lite control.

![The placed top, 761.6 x 151.7 um: eight tiles and the SRAM columns of the centre](runs/images/top_p4_place.png)

![The routed tile, 65.7 x 147.4 um](runs/images/tile_r2_final.png)

## Status

Figures below come from commit 6d14ad5 and the runs named in the table
(records in `runs/`).

- The tile `vps_tile` is routed and passes `signoff run signoff/vps_tile.toml`
  with **SIGNOFF PASS** (run tile-r2, layout from 8befe36).
- The top `leman_vps` is placed with the routed tile's views at -0.15 ps
  after a setup repair; it is not yet through its clock tree (the first
  attempt stopped in legalization), routing or sign-off, so **the macro is
  not signed off**. Its open items are in `signoff/pending` and below.
- The testbench passes all twelve runs on the RTL, and the mutation check
  passes in CI.

Open work: the top's clock tree (trunk along the row), routing and sign-off;
the Vt assignment step (SLVT is not used at all yet); the project's own
scan-shift, four-state and flat-timing scripts; hand-off views and
`make signoff`; RTL freeze.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, tile | 943 ps at SS with 5% OCV, hold at FF | setup +19.8 ps (SS), hold +4.2 ps (FF), sign-off | tile-r2, 8befe36 |
| core clock, top | 943 ps | placed: -116.8 ps before repair, -0.15 ps after a setup repair (no clock tree yet) | top-p5, 6d14ad5 |
| tile cells (synthesis) | 27,000 planned, 54,000 limit | 27,945 | tile-r2 |
| top cells of its own (synthesis) | 18,000 planned, 54,000 allowed by sign-off | 53,724 (feeders 2 x 19,300) | top-p5 |
| tile utilization | 58% | 54.3% | tile-r2 |
| tile IR drop | 0.5% | 0.32% | tile-r2 |
| clock skew, tile | port registers within 30 ps of the mean | skew 36.5 ps, port skew 14.5 ps | tile-r2 |
| SLVT share | at most 25% | 0% (not loaded) | tile-r2 |
| outline | about 5:1 | 761.6 x 151.7 um (5.0:1) | top-p5 |
| layers | tile M1-M5, top M1-M7 | tile routes on M2-M5 | tile-r2 |
| throughput (workload, 256 baselines, 16 channels, 32 sources) | 16,384 cycles plus at most 512 fill | 16,681 cycles, fill 297 | bench, 54fc558 |
| tile power on the workload | | 10.5 mW (TT) | tile-r2 |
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
