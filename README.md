# Leman-VPS

Leman-VPS is the sky-model visibility predictor and subtractor of a
low-frequency radio array's real-time calibration processor. For every
baseline, channel and source it forms the term flux * exp(2*pi*i*phi), sums
the sources, applies the baseline's gain product and subtracts the prediction
from the measured visibility. It is a hard macro in ASAP7 at 943 ps
(1.06 GHz): eight identical hardened tiles (`vps_tile`) in one row, and a top
level (`leman_vps`) with two feeders, seven SRAMs, AXI4-Stream ports for
visibilities, residuals and tables, and AXI4-Lite control.

![top-r19 after the ECO's fifth round, signed off, 753.8 x 145.8 um: eight tiles, the centre with its SRAM columns, buses over the tiles on M6](runs/images/top_r19_final.png)

![The signed-off tile (tile-r4), 65.7 x 141.5 um](runs/images/tile_r4_final.png)

The design at HEAD is **signed off at both levels**, on layouts that both
levels' flows built from an empty build folder (`runs/top_r19.rst`). The
tile `vps_tile` says **SIGNOFF PASS** as tile-r9 (1fb8c93; setup +30.5 ps
at SS, hold +11.3 ps at FF). The top `leman_vps` says **SIGNOFF PASS** as
top-r19 after its ECO's fifth round (flow of 230de15): 29 checks pass,
with setup +11.7 ps at SS, hold +0.7 ps at FF and port skew 42.4 ps at FF
against 47.15. The timing, the IR drop (2.06% on VDD, 2.01% on VSS) and
the power on the workload (155.39 mW at TT) are estimates, since they rest
on the SRAMs' typical-only model. Both runs are recorded in
`runs/signoff.csv`, and the project's own checks, flat timing and the
hand-off acceptance among them, pass on the same layouts. The bench's
`registers` run now also holds STATUS's DONE and TAB_ERR set through
writes that must not clear them (`runs/bench_m2.rst`); all twelve runs
pass on the RTL, and sign-off's gate-level simulation of top-r19 ran the
bench before that check. The macro is **not released**.

## Status

Figures come from the runs named in each row, with records in `runs/`:
release-1 (`runs/release_1.rst`, every stage's inputs as in fc7f67a),
tile-r4 (94f7aa3, signed off) and tile-r3, top-r2 and top-r3
(`runs/top_r2.rst`), and tile-r5, top-r4 and top-r5
(`runs/top_r4.rst`, at 9d88ce5 and 13a4672), top-r8, top-r8b and
top-r9 (`runs/top_r8.rst`, at 4b33bab), and top-r10 and top-r11
(`runs/top_r10.rst`, at d4e5f03 and c21390b), and tile-r6, top-r12 and
top-r12c (`runs/top_r12.rst`, at c25b3c7 for the tile and 439ca69 to
d39f7d1 for the top), and top-r12's final layout and sign-off and top-r13
(`runs/top_r13.rst`: top-r12's ECO of b1d4f95 and final of f142e09;
top-r13 at 3a5f8ec with the ECO of 72f4b08), and top-r14 and top-r15
(`runs/top_r14.rst`: top-r14 at 0989f29 with the ECO of 8f6b502, final
and sign-off; top-r15, 1348aa2's grid on 8f6b502, to global route), and
tile-r7 and top-r15's route, ECO (81ce19d), final and sign-off
(`runs/top_r15.rst`), top-r16 (`runs/top_r16.rst`, 7fba04d on top-r15's
placement, stopped in its detailed route by the machine), and tile-r8,
top-r17 and top-r18 (`runs/top_r17.rst`: both levels rebuilt at b2dabe1
on a new machine; top-r18 at 1f5cbe2 to global route), and top-r18's
route, ECO, final stage, sign-off and own checks with the flat-timing
causes (`runs/top_r18.rst`, 1f5cbe2's flow with the tile views of
6ad3352; sign-off and checks from main at 59d4bcd), and tile-r9 and
top-r19 (`runs/top_r19.rst`: both levels from an empty build folder at
1fb8c93; the ECO's rounds 2 to 5 on its route with the flow of 520c80a,
6857eaf and 230de15; sign-off and own checks of round 1's layout from main
at 1fb8c93 and fb00b1a, of round 4's at 6857eaf and of round 5's at
230de15).

- **RTL freeze at a5b65f4.** Three changes since, each with its reason: the
  residual bus is registered at the centre (7eeeb5f), since release-1's
  worst routed path had logic after 300 um of wire where the specification
  registers every bus at both ends; the AXI4-Lite slave decides its readies
  from both stages of the strip's core reset, since a ready raised at the
  `s_axil_aclk` edge before the core entered reset was still high inside it
  when `rst_n` was sampled low between two `s_axil_aclk` edges; and the
  table loader holds `s_tab_tready` low during a run while a source-list
  beat waits in its port register, since after a one-beat source-list
  packet it took the next packet's first beat (both d77fc30).
  The bench's `core_reset` and `start_in_packet` runs fail on the RTL
  before d77fc30 and pass on it, and all 12 runs pass.
- **Outline.** The die-area goals (tile 9,300 um2, top 110,000 um2) set a
  tile of 65.664 x 141.48 um (9,290 um2, 58%) and a top of 753.84 x 145.8 um
  (109,910 um2, 5.2:1) with 3.456 um channels, derived in `doc/spec.rst`.
- **Tile.** tile-r4 is signed off (SIGNOFF PASS, figures recorded in
  `runs/signoff.csv`): setup +30.5 ps at SS, hold +11.3 ps at FF, 9,290 um2,
  0 DRC, IR 0.36%. Rebuilt from the committed files as tile-r5, it passes
  again with the same figures.
- **Top floorplan and route.** Repeater stations on every tile bus (2,532
  BUFx4f, placed before global placement), the SRAM columns hung from the
  centre's north edge (d4e5f03), stacked SRAMs 2.16 um apart (c21390b) and
  a grid whose via stacks keep the DRC rules. Since top-r12 the detailed
  route ends with no violations (61 to 81 minutes at 8 threads) and the
  ECO's route of every signal net does too. The history of the floorplan
  (top-r2 to top-r11) is in `runs/top_r2.rst` to `runs/top_r10.rst`.
- **Top clock (RF-5, RF-16).** The centre's register tree has 745 to 785 ps
  of insertion at SS. The control strip, axil_clk, the registers in the
  channels between tiles 0 and 3 and each tile's clock pin hang on chains
  of BUFx12f stages that the tree stage grows to that arrival. Until
  top-r15 the chains started at the clock root, shared nothing with the
  tree, and on the extracted wires arrived 85 to 178 ps after it. Since
  7fba04d the strip's and the channels' chains start on a stage of the
  register tree, the tiles' on the tree's delay chain, and axil_clk's clock
  replicates the strip's path: on top-r17's extracted wires the strip and
  channels stand 24 to 36 ps after the tree and axil_clk 22 ps before the
  strip, and hold before the ECO read -19.4 ps at FF (top-r15: -121.4).
  The ECO still moves chain loads to the taps that the extraction gives
  (`clock_retap.tcl`), in its first round only and within 40 um. Since
  1f5cbe2 the strip's registers leave the clk net before the tree like
  the channels': on its net they had pulled the tree's root 140 um west of
  the centre's registers, spreading the tree from 720 to 851 ps and
  costing 6,375 hold buffers at the tree stage; without them the tree
  spreads 727 to 781 ps and takes 3,094 (top-r18, to global route). A
  tree balanced by its structure below the taps (a matched trunk) is not
  built.
- **Top IR drop (RF-17).** top-r12's sign-off read 3.147% on VDD and 3.230%
  on VSS against 2.5%, in two bands of the centre where pdngen had left
  the M8 straps beside an M6 pair without M5-to-M8 stacks. 3a5f8ec puts M8
  midway between the M6 pairs, and the flow's own analysis of top-r13
  nearly halves the worst drop on the same activity. top-r13's and
  top-r14's sign-offs then read VDD within 2.5% and VSS at 2.523% and
  2.535% at `u_gain_tab_1`'s pin, which lay up to 17 um from the nearest
  stack. 1348aa2 puts two M7 strap pairs over each SRAM, joined to the M6
  and M8 straps with no M6 landing; the flow's own analysis at the tree
  stage reads 3.77 mV there against 16.69 mV, and top-r15's sign-off
  passes IR: VSS 2.38%, VDD 2.47%, the worst drop now at the west edge by
  the tiles' clock delay chains.
- **rtl check (RF-18).** Synthesis joined equal registers of different
  names, folded registers into memory read ports and used X table
  entries, so sign-off's rtl check could not pair 1,663 registers of the
  feeders. `flow/scripts/top_canonicalize.tcl` (0989f29) stops all three,
  and the check passes on the top's synthesis with it (1.2% more cells) and
  on top-r14's final layout (sign-off).
- **ECO** (`flow/scripts/eco.tcl`). One session a round, since top-r12's
  second round crashed in the session of its first (417fe94). A later
  round that fails is dropped (72f4b08). At the top both rounds route every
  signal net again (8f6b502; both of top-r14's ended with no violation),
  and since 343ba96 the repair estimates its new nets' wires under the
  extraction: without it top-r14's round 2 added 657 hold buffers and its
  route left setup -47.5 ps at SS. 343ba96's order stopped top-r15's
  round 1 on EST-0104 and RSZ-0074; since 81ce19d the re-tap comes first
  and the estimate is the placement's. In top-r15 round 1 then took 287
  cells, round 2 1,181 (hold buffers into channel 2's registers, 60 to
  150 ps after the tree), and those buffers, legalized into the channels
  67 to 70 um apart, left setup -233.3 ps at SS (sign-off). In top-r17,
  with the chains on the register tree, round 1 took 65 cells and round 2
  5, and sign-off passed on round 2's layout. In top-r18 (routed hold
  -159.2 ps at FF, from channel 1's late registers) round 1 took 306 cells
  and round 2 86, and sign-off passed on round 2's. Rounds can also edit
  the clock's structure, each in a round named for it and run after a
  clean round: take delay-chain stages out (`ECO_BYPASS`, round 2),
  move named port registers two buffers up their chain and take hold
  buffers out of their data paths (`ECO_EARLIER`, round 3), swap chain
  stages to SLVT (`ECO_SLVT`, round 4), and split a long clock stage wire
  with a repeater (`ECO_REPEAT`, round 5). In top-r19 these brought the
  crossing between the clocks, the strip's port skew and its clock slew
  within their limits.
- **Flat timing (RF-8).** Until top-r17 the top's runs and sign-off read
  the tiles through Liberty views that were optimistic for hold and set no
  slew limit on their inputs: the FF view carried the late clock-to-output
  (write_timing_model's one table), so the top saw +13.0 ps where flat
  timing saw -5.6, and tile 4's scan inputs reached 1,271 ps unseen. The
  tile's views now take the early arrival at FF and the late at SS and TT
  and give each input the cells' 320 ps (8abf75b, 6ad3352). Flat timing
  takes the budgets' reference among the top's own registers as sign-off
  does, fails on slew and load as well, and accepts only the 32
  chain-first `SI` pins that the func-mode false path leaves unconstrained.
  top-r18 passes it in func and shift at SS and FF (setup +7.9 ps, hold
  +1.5 ps), the same figures as its sign-off (`runs/top_r18.rst`), and so
  does top-r19's round 5 (+11.7 / +0.7 ps, `runs/top_r19.rst`).
- **Hand-off views** (`make handoff-views`) and the **abstract acceptance**
  (`make abstract-accept`) pass on top-r19's round-5 layout: the LEF against
  the GDS (397 pins, 0 faults), the Liberty against flat timing (1,192
  figures a corner, 0.0 ps apart), and four blocks in a trial floorplan at
  SS and FF in both modes (the narrowest window, the gain solver's, 113 ps
  at FF). The two bad inputs fail as they should. The integration notes
  (`doc/integration.rst`) give that layout's pins, windows, acceptance,
  clock insertion, power and IR.

- **Clock crossing and scan shift.** The constraints put 48 ps of setup
  uncertainty between `clk` and `axil_clk` in both directions and time
  `scan_en` in shift against its 2,000 ps budget with no case analysis
  (30447b0, c2de18f). On top-r19's round-5 layout flat timing reads
  `axil_clk` to `clk` setup +19.3 ps at SS and hold +16.7 ps at FF, `clk`
  to `axil_clk` +29.4 and +43.9 ps, and `scan_en` in shift +84.5 ps of
  setup at SS to tile 7's scan flops (the tile's figures are in the
  targets table). The slice report is clean on tile-r9's final layout.

Open work: release 1.0, `make signoff SIGNOFF_FLAGS='--record --release'`
from a clean checkout, which repeats the ECO's five rounds. Sign-off's DRC
draws a part of the top's windows (`signoff help decks`); no whole-die DRC
of the top stands beside it. Channel 1's registers come 150 ps after the
register tree on top-r19's extraction, padded by hold buffers; not
changed. The strip's port skew at FF (42.4 of 47.15 ps) has the least
margin of the clock figures.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, tile | 943 ps at SS with 5% OCV, hold at FF | setup +30.5 ps (SS), hold +11.3 ps (FF), sign-off PASS; `scan_en` in shift +1,754.5 / +16.8 ps | tile-r4, 94f7aa3; tile-r8, b2dabe1; tile-r9, 1fb8c93 |
| core clock, top | 943 ps | setup +11.7 ps at SS, hold +0.7 ps at FF (sign-off and flat timing alike; estimates, SRAMs typical-only), port skew 42.4 ps of 47.15 at FF, clock slew 33.6 ps of 60 at TT; sign-off PASS | top-r19 (1fb8c93, ECO rounds to 5 as 230de15); top-r18 (1f5cbe2, previous constraints: +7.9 / +1.5 ps) |
| tile cells (synthesis) | 27,000 planned, 28,000 limit | 27,945 | tile-r4 |
| top cells of its own (synthesis) | 18,000 planned, 54,000 limit | 53,424; 54,900 with top_canonicalize.tcl (sign-off's size check passes) | release-1; top-r14 |
| die area | tile at most 9,300 um2, top at most 110,000 um2 | tile 9,290.1 um2 (sign-off); top 109,910 um2 (sign-off) | tile-r8; top-r18 |
| tile utilization | 58% | 57.8% (sign-off) | tile-r4 |
| top utilization | 52% | 52.9% (`make top-check`, window 50 to 54%) | top-r19 round 5 (top-r18: 52.8%) |
| tile IR drop | 0.5% | 0.36% (2.5 mV, sign-off) | tile-r4 |
| top IR drop | 2.5% | VDD 2.06%, VSS 2.01% (sign-off, workload at TT; estimate, SRAMs typical-only) | top-r19 round 5 (top-r18 alike) |
| SLVT share | at most 25% | tile 0.02% (sign-off's view of tile-r9: `make tile-vt-share`), top 0.66% (`make top-vt-share` on the final layout) | tile-r9; top-r19 round 5 |
| global route overflow, top | none | top-r19: 1 gcell on M6 after the repairs (the detailed route cleared it); top-r18: 0 in the first pass and after the repairs | top-r19, 1fb8c93; top-r18, 1f5cbe2 |
| detailed route, top | no violations | 0 after the route, after each of the ECO's two routes of every net and after its three routes of changed nets (rounds 3 to 5); sign-off routing, drc and lvs pass | top-r19 round 5 (top-r18 alike) |
| outline | about 5:1 | 753.84 x 145.8 um (5.2:1) planned | 7eeeb5f |
| layers | tile M1-M5, top M1-M7 | tile routes on M2-M5, top on M2-M7 | tile-r4, release-1 |
| throughput (workload, 256 baselines, 16 channels, 32 sources) | 16,384 cycles plus at most 512 fill | 16,684 cycles, fill 300 | tile-r4 (sign-off bench) |
| tile power on the workload | | 10.52 mW (TT) | tile-r4 |
| top power on the workload | | 155.39 mW (TT, sign-off; estimate, SRAMs typical-only) | top-r19 round 5 (top-r18: 155.72) |
| mutants | 26 of 30, 14 of 20 | tile 96.7%, control 100% (sign-off) | tile-r4 |

SRAM timing rests on the kit's typical-only fakeram model, so every top
figure that crosses an SRAM is an estimate.

## Build and test

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off and is required:
only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (calls `make ci`): sign-off's lock, design, bench, mutants and coverage at the top, lock, design, bench and coverage at the tile, the four-state check and its bad input, the feeder rate check and its bad inputs, the SLVT cap cases, the tile through global placement with the floorplan and scan check and its bad input, the slice report and its bad input on the placed tile, the top's synthesis, sign-off's early constraint checks at both levels, the func-mode scan-input proof with its bad input, and the congestion map's bad inputs; ends with `N passed, M failed` |
| `make` (`make all`) | both levels from RTL to GDS in order (tile, its views, top on them) and the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff NUM_CORES=8` | `make all`, then `signoff run` on both levels (the top's after the tile's, whose run it reads) and the project's own checks on the same layout; each step's log and status in `build/signoff/steps`, last line `N passed, M failed`; `SIGNOFF_FLAGS='--record --release'` for a release |
| `make tile`, `make top`, `make handoff` | the parts of `make all`; the final stage of each level runs the ECO stage on the routed database first (`flow/scripts/eco.tcl`, `make tile-eco`, `make top-eco`) |
| `make handoff-views` | the hand-off views in `build/handoff` from the built levels: GDS, LEF, Liberty at SS, TT and FF (each in a session of its own, from both netlists read flat), netlists of both levels, SPEF, the SDC of each mode and the scan chains' description |
| `make abstract-accept` | the chip owner's acceptance of the hand-off views: LEF against GDS, the Liberty's boundary arcs against flat timing of the routed block, and four blocks in a trial floorplan at SS and FF; `make abstract-accept-cases` is its bad inputs |
| `make feeder-rate` | every bench run from a random start, each ending in BENCH PASS, with each feeder's issue rate at the tiles' operand pins (`tb/vps_feeder_rate_check.sv`) and its internal invariants after the first reset (`tb/vps_feeder_check.sv`: issue in every slot with an eligible tile, a source response at its own word, no issue into a full queue, the request state at baseline responses and run starts, credit within the operand FIFO); `make feeder-rate-cases` is their bad inputs |
| `make tile-final`, `make top-final` (and `-synth`, `-place`, `-cts`, `-grt`, `-route`) | one level up to a stage; `FROM=stage` redoes that stage and the later ones |
| `make tile-views` | the tile's LEF and one Liberty view a corner (SS, TT, FF), each corner in a session of its own, from the routed tile; clock-to-output at the session's latest arrival (SS, TT) or earliest (FF), and each input pin limited to the cells' 320 ps (`flow/scripts/views.tcl`) |
| `make tile-check`, `make top-check` (`STAGE=`) | floorplan, utilization, the centre's density, channel widths and scan order on a database; `make top-floorplan-cases` turns one SRAM of the placed top to R180 and the check must fail |
| `make hop-table` | delay and slew of every repeater-station hop at SS on the routed top's netlist and SPEF (`scripts/hop_table.tcl`), a table by bus in `build/hop_table` |
| `make slice-report` (`STAGE=`) | the tile's slice report on one stage: every sliced register inside its slice (`flow/scripts/slice_report.tcl`, which the flow also runs after each placement and repair and the ECO after each round); `make slice-report-cases` moves one sliced register out of its slice and the report must stop |
| `make scan-check` | scan shift simulation through every chain of the tile and of the top (`scripts/scan_flush.py`); `make scan-check-cases` runs it on the broken netlists of `tests/cases` |
| `make scan-in-paths` | the proof for the func-mode false path through the tiles' `scan_in` pins (`scripts/scan_in_paths.tcl`); `make scan-in-paths-cases` is its bad input (scan_en at 1) |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset (`scripts/xcheck.py`); `make xcheck-cases` is its bad input |
| `make flat-timing` | both final netlists read flat in sta, each tile's SPEF by instance, func and shift at SS and FF (`scripts/flat_timing.tcl`); fails on setup, hold, slew or load over a limit, and any check_setup line but the 32 chain-first `SI` pins that the func-mode false path through the tiles' `scan_in` leaves unconstrained; port budgets count from the register that sign-off takes at the top (the tiles' registers out of the mean); gives the worst setup and hold paths between `clk` and `axil_clk` in each direction |
| `make tile-vt-share`, `make top-vt-share` (`STAGE=`) | cells by threshold flavour; fails at or above the 25% cap |
| `make tile-image`, `make top-image` (`STAGE=`) | a layout picture in `build/images` |
| `make top-grt-map` | the congestion map of the top's global route from its guides (`flow/scripts/grt_map.tcl`, `scripts/grt_map.py`): demand over tracks in 5 um bins, a PNG in `build/images` and the worst bins; `make grt-map-cases` is its bad inputs |
| `signoff run signoff/vps_tile.toml`, `signoff run signoff/leman_vps.toml` | each level's sign-off |

`build/` holds every result and is not committed. The project's own checks
are each seen to fail on a bad input: `make scan-check-cases`,
`make scan-in-paths-cases`, `make xcheck-cases`, `make vt-cases` (the SLVT
share and the Vt step on a netlist two fifths SLVT), and
`make flat-timing FLAT_SDC_EXTRA=tests/cases/flat_timing_setup_uncertainty.sdc`
(a whole-period setup uncertainty, run on the development netlists of
ed68a80) and `FLAT_SDC_EXTRA=tests/cases/flat_timing_false_endpoint.sdc`
(an unconstrained endpoint that the tiles' scan inputs do not reach; on
top-r17's final netlists it fails on check_setup), and `make floorplan-cases` (the placed tile with one cell
unplaced), `make slice-report-cases` (a sliced register moved out of its slice), `make feeder-rate-cases`, `make abstract-accept-cases` and
`make grt-map-cases` (a map with an unreadable line, one with no bins, and a
database without route guides). All
but the flat-timing and abstract acceptance cases run in CI; those two need
routed layouts.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, run-time bounds,
  resets and the physical plan
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review's cases and the test or run for each
- `runs/`: the table of runs and a record of each run that decided something
