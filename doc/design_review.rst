Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are the ``+test=`` entries of
``tb/leman_vps_tb.sv``. A row whose covering stage has not run yet says so in
the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 560 x 112 um die left 57 to 97 um for five SRAM columns that need
       83.6 um.
     - critical
     - Die about 620 x 124 um, 2 um channels, a 130 um centre with the
       columns toward the south.
     - top floorplan and placement run; macro legality in CI
   * - DR-2
     - The tile's area left out scan and the growth from tree and repair.
     - high
     - Both levels sized from the scan netlist plus 8 to 24% growth.
     - routed tile: 54.3% after routing (sign-off, run tile-r2)
   * - DR-3
     - START in mid-packet made a bank active with half-old contents.
     - high
     - The loader holds its target to ``tlast``; START and its swap wait for
       an open packet; source-list packets wait for the run's end.
     - bench ``start_in_packet``
   * - DR-4
     - A following baseline's G scaled the last channels of the one before.
     - high
     - G rides on the last group's words and enters gain apply with that
       group's channel 0 sum.
     - bench ``gains`` and ``workload``
   * - DR-5
     - One multiplier for all of the feeder's products cost five cycles a
       word.
     - high
     - A second pipelined multiplier for ``D * rho``, G off the word path.
     - workload fill figure (297 cycles); ``make feeder-rate``, which runs
       every bench run with two checkers bound in. One, bound into the top
       (``tb/vps_feeder_rate_check.sv``), watches the tiles' operand pins for
       at most one word per feeder in three cycles, none without credit, and
       in the workload a run of 8 words three cycles apart. The other, bound
       into each feeder, checks from the first reset on that every slot with
       an eligible tile issues a word, that a source response meets its own
       word at the head of the queue, that no word is issued into a full
       queue, that the request state is waiting at each baseline response and
       idle at the run start, and that no credit count exceeds the operand
       FIFO's depth. ``make feeder-rate-cases`` fails the first with a
       padding word sent a cycle early and with a six-cycle feeder. Not yet
       run on a netlist
   * - DR-6
     - Accesses lost or replayed across one-sided resets; pulses lost across
       the clock crossing.
     - high
     - Four-phase level handshake cleared by either reset; SLVERR for an
       accepted access when ``rst_n`` asserts.
     - bench ``core_reset`` and ``axil_reset``
   * - DR-7
     - A one-cycle ``rst_n`` left the feeder one credit ahead of the tile.
     - high
     - Equal reset depth at both ends, 16-cycle minimum, every valid and
       credit bit reset.
     - bench ``core_reset``
   * - DR-8
     - NS = 8 took twice the tile bound through the single-port staging
       SRAMs.
     - medium
     - The specification states both bounds and the padded term count.
     - bench ``staging``; workload fill figure
   * - DR-9
     - NS = 0 never ended a run, and 256 did not fit 8 bits.
     - medium
     - NB and NS written as count less one.
     - bench ``one_source`` and ``full_flux``
   * - DR-10
     - Point feeds at 50 um bumps read 2.5% at the top.
     - high
     - Feeds over 16 um pad footprints; 0.5% tile and 2.5% top.
     - sign-off ``ir``: tile 0.29% VDD, 0.36% VSS (release-1); the top's
       run had no activity in release-1, since the workload failed on its
       final netlist (gated SRAM clocks, fixed in 868239c). top-r17's
       sign-off, on the workload with each tile's own current: VDD 2.06%,
       VSS 2.01% (``runs/top_r17.rst``), within 2.5%
   * - DR-11
     - A tile view with a driving cell on ``clk`` hid a 12 ps hold miss.
     - high
     - Views from the routed tile, one corner a session, no driving cell on
       ``clk``; 6 ps hold margin in the tile.
     - views written one corner a session without a driving cell (run
       tile-r2); ``make flat-timing`` (``scripts/flat_timing.tcl``) reads
       both netlists flat with each tile's SPEF, boundary paths reported
       apart, and fails a tightened SDC (``tests/cases``). Its first run on
       the routed top (release-1) fails: func SS setup -234.3 ps, FF hold
       -108.9 ps, top-to-tile hold -77.5 ps at FF. The tile's hold repair aims
       at 16 ps; the tile ended at -0.04 ps at FF after routing (release-1)
   * - DR-12
     - 710 SRAM inputs need about 3,500 hold buffers.
     - lesser
     - Counted in the top's area; SRAM clock pins on the register tree.
     - top-c6: SRAM clock pins rejoin the register tree after it is built;
       the tree's repair put in 2,179 hold buffers for the whole top (6,033
       with the stock macro tree, top-c4)
   * - DR-13
     - The slice report skipped the repair at global route.
     - lesser
     - A report after every repair step.
     - slice report after placement, the post-CTS repair (run tile-p1), and
       after the repair at global route and after routing (tile, release-1).
       It also ends every ECO round where slices are set (the tile), failing
       on a register outside its slice, and ``make slice-report`` runs it on
       any stage (``make slice-report-cases``, a moved register, fails):
       clean after tile-r9's ECO round and on its final layout
       (``runs/top_r19.rst``)
   * - DR-14
     - Stage budgets read at the platform's fast default corner.
     - lesser
     - Budgets read at SS with LVT.
     - synthesis maps at SS (CORNER = WC) with LVT and RVT, runs tile-p1
       and tile-r2
   * - DR-15
     - Channel and strip rows had rails but no straps.
     - lesser
     - An M5 strap pair in every channel and the strip.
     - sign-off ``grid`` at the top: passed (release-1)
   * - DR-16
     - Registers behind ``m_res_tlast``, BRESP and RRESP were unknown after
       reset.
     - lesser
     - Every register behind a control output is reset.
     - ``make xcheck`` (``scripts/xcheck.py``, Icarus, in CI): 793 cycles
       through both resets and a short run, no unknown control output; the
       case with BRESP unreset fails it
   * - DR-17
     - At the phase centre a full-scale source comes out 30 LSBs low at
       channel 15.
     - lesser
     - Stated in the specification and reproduced by the model.
     - bench ``extremes``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A START granted in the gap between two back-to-back packets let the
       second packet overwrite the bank that the run had just made active.
     - high
     - While START is pending the loader takes no new first beat, and a beat
       held in the port register counts as an open packet.
     - bench ``start_in_packet``
   * - SR-2
     - The top's IR analysis could run with no current in the tiles.
     - high
     - Each tile's power comes from its own sign-off run, applied at the
       top.
     - sign-off ``ir`` at the top: ran in release-1 but had no activity, the
       workload failing on the final netlist (gated SRAM clocks, fixed in
       868239c). top-r17's sign-off ran it with tile-r8's sign-off folder in
       place (power 156.92 mW with the tiles' share; without that folder
       top-r13's read 72.6 mW) and passed (``runs/top_r17.rst``)
   * - SR-3
     - After ``rst_n`` the rest of a cut packet was taken as a new one.
     - medium
     - ``rst_n`` resets the neighbours' stream logic too, stated in the
       interface and the integration notes.
     - bench ``packet_reset``
   * - SR-4
     - NB, NS or rho rewritten during a run changed that run.
     - medium
     - All three are copied into run registers at the start.
     - bench ``registers``
   * - SR-5
     - Skew between the two clock pins could break hold on the crossing.
     - medium
     - 20 ps pin-to-pin skew stated, and added to the hold uncertainty
       between the clocks.
     - sign-off timing at FF (not run yet)
   * - SR-6
     - A write with AW accepted and W not yet had no valid outcome at
       ``rst_n``.
     - medium
     - AW and W are accepted only together.
     - bench ``registers`` and ``core_reset``

Review of the closure plan
--------------------------

The outline at the new die-area goals, the channels with repeater stations
and the register stage at the centre's end of the residual bus were given,
with the requirements only, to a reviewer who had no part in them, before
the first full run on them. Its cases were worked with OpenSTA on the kit's
cells (LVT, SS and FF, M6 at 11.86 ohm/um and 0.176 fF/um, ideal clocks).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - With the kit's row halo of 2 um around macros, a 3.456 um channel
       has no rows, so the stations have no sites.
     - high
     - Already in the flow: the top's MACRO_ROWS_HALO_X and _Y are 0, so
       rows run up to the tiles. The plan now says so.
     - top-r2 placement: 2,532 stations placed and legal (DPL overlap
       check)
   * - CR-2
     - ``rst_n`` registered once at the west pin and fed to tile 7 across
       740 um and 11 stations arrives at 590 to 606 ps against 538 ps.
     - medium
     - Each tile's reset register is free in placement and has stations
       only on its output, so it is pulled to the centre's near edge; the
       input wire from the pin is repaired. Setup at the register and at the
       tile pin is read in every run.
     - top-r2 slack at SS; top-r17's sign-off meets setup at SS on every
       path, these among them (worst +5.1 ps, ``runs/top_r17.rst``)
   * - CR-3
     - A centre-rooted clock reaches the strip's registers about 290 ps
       after ``s_axil_aclk`` reaches the slave at FF, which breaks hold
       between the slave and the registers; tapping the trunk near the pin
       instead puts about 145 ps of skew on the centre-to-strip paths.
     - medium
     - The structural tree must give ``axil_clk`` a branch matched to the
       clock's latency at the strip, with a stated limit; not built yet.
       The 20 ps pin skew is added to the setup and the hold uncertainty
       between the clocks.
     - release-1's chains shared nothing with the tree. Since 7fba04d
       ``axil_clk``'s clock replicates the strip's path from a stage of the
       register tree, and the strip's chain starts on that tree; on
       top-r17's extraction ``axil_clk`` stands 22 ps before the strip, and
       its sign-off passes hold at FF (+1.8 ps) with the 20 ps pin skew in
       the hold uncertainty (``runs/top_r17.rst``). Setup between the clocks
       now carries the 20 ps too (48 ps). On top-r19's extraction
       ``axil_clk`` stands 116 ps after the register tree and 20 ps after
       the strip, and the crossing misses: ``axil_clk`` to ``clk`` setup
       -31.9 ps at SS (hold +32.6 ps at FF), ``clk`` to ``axil_clk`` hold
       -13.2 ps at FF (setup +152.7 ps at SS), sign-off and flat timing
       alike. With one ``axil_clk`` chain stage taken out by the ECO (round
       2) and the strip's rounds 3 to 5, flat timing on the final layout
       reads ``axil_clk`` to ``clk`` setup +19.3 ps at SS and hold +16.7 ps
       at FF, ``clk`` to ``axil_clk`` setup +29.4 ps and hold +43.9 ps, and
       sign-off's slack check passes (``runs/top_r19.rst``). A trunk matched
       by its structure is not built (RF-5).
   * - CR-4
     - Utilization has no margin: the tile is 57.87% and the top 51.8% on
       release-1's area, and 299 um2 of stations take the top to 52.7%.
     - medium
     - The floorplan check states its formula (cells and SRAMs over the
       core less the tiles' footprints) and judges each stage within two
       points of the target after routing; 52.7% lies inside.
     - floorplan check on top-r2; ``make top-check`` (utilization within
       two points of the target after routing) passes on top-r17's final
       layout (``runs/top_r17.rst``)
   * - CR-5
     - Tile 0 at 2.16 + 8 + 3.456 = 13.616 um is off the site and track
       grids.
     - low
     - Already in the flow: top_plan.tcl snaps every tile to 0.432 um, so
       tile 0 stands at 13.824 um.
     - floorplan check (macro placement)
   * - CR-6
     - With a 5.4 um M5 strap pitch four channels have no VDD and VSS pair.
     - low
     - Already in the flow: top_pdn.tcl puts one M5 pair in every channel
       by query of the tile positions.
     - sign-off ``grid`` at the top
   * - CR-7
     - Figures in the plan were off: a station hop is about 50 ps at SS,
       not 25 to 35, so four take 180 to 200 ps; the far pins lie 277 um
       from the centre, not 260; 754.272 um is the largest width under the
       goal.
     - low
     - The plan's figures corrected.
     - review of the plan's text

Findings from release-1
-----------------------

Release-1's reports gave these findings at the top. Each row names the
cause found in the reports, the fix and the run that shows it. A row whose
run has not reached the stage that judges it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - id
     - finding and cause
     - fix
     - run and status
   * - RF-1
     - Detailed route started with 213 gcells of overflow, with no repair
       after the tree or the global route (``SKIP_INCREMENTAL_REPAIR``).
     - Repair after the tree (``post_cts.tcl``) and after the global route
       (``SKIP_INCREMENTAL_REPAIR = 0``). No detailed route starts with
       overflow or with setup at global route worse than a few ps.
     - top-r5: overflow 0, setup +0.06 ps and hold +10.03 ps after the
       global-route repair (flow). Its detailed route stalled (RF-14).
       top-r16 and top-r17 started their detailed routes with 3 gcells
       (0.57 um, 5 wires on 4 M6 tracks) over tile 3 after the repairs: the
       rule was not met there. top-r18 (1f5cbe2, the strip off the tree):
       no overflow in the first pass or after the repairs, setup +0.073 ps
       and hold +10.01 ps (``runs/top_r17.rst``); not yet routed.
   * - RF-2
     - No planned repeaters on the tile buses: 834 ps of slew at the
       visibility sinks and 1,758 pins over the limit.
     - Repeater stations placed by ``stations.tcl`` before global placement
       in 3.456 um channels.
     - top-r5: 2,532 stations on 824 nets; the global-route repair fixed 59
       slew nets. ``make hop-table`` on top-r10's routed wires at SS:
       3,588 hops, worst 113.1 ps and 202 ps of slew at a hop's end, on the
       residual buses (``runs/top_r10.rst``); not yet on a signed-off top.
   * - RF-3
     - M6 carried 186 of the 213 overflowing gcells.
     - M6 keeps all its tracks in the global route (13a4672); the router's
       5% held back for pin access, which M6 over the tiles never needs.
     - top-r5: 66 gcells of overflow at 5%, 0 at 0
       (``runs/images/top_r5_grt_map.png``).
   * - RF-4
     - 392 M6.W.2 and 93 V7.M7.EN.1 from the power grid's stacks.
     - Stacks kept to 8 rows of cuts under 0.8 um M8 straps
       (``top_pdn.tcl``).
     - Clean in a grid-only run of the kit's deck; not yet in a routed top.
   * - RF-5
     - 761 ps of insertion from delay chains that share nothing with the
       centre's tree.
     - A tree balanced by its structure (trunk to a centre root).
     - Open: top-r5 still balances by chains, to 772.4 ps. On top-r10's
       extracted wires the axil_clk chain put its registers 200 ps (SS) to
       230 ps (FF) after clk's, and the ECO repaired the crossings with
       data-path buffers (``runs/top_r10.rst``). top-r12 prints the
       arrivals by branch at each stage (``clock_arrivals.tcl``): on the
       global route's estimate every chain stage is 41 to 48 ps against the
       55 to 66 that grew it, so the strip and axil_clk registers land
       together, 70 to 85 ps before the tree's mean; the ECO moves chain
       loads to the taps that the extraction gives them
       (``clock_retap.tcl``); still chains, not a trunk
       (``runs/top_r12.rst``). top-r12's final layout: the re-tap hung 41
       link registers directly on a chain stage, whose clock slew (415 ps
       at TT) and hold misses (-110.7 ps at FF) are what sign-off left
       open. top-r13 routed and extracted: the chains' registers 135 to
       165 ps after the tree's mean of 766 ps at SS; the ECO's re-tap
       brought them within 2 to 35 ps of it, and sign-off's clocks check
       passes on top-r13's final layout (``runs/top_r13.rst``). top-r14's
       ECO: round 1 moved channel 2's leaves two stages and its route gave
       back all but 18 of the 125 ps; round 2 moved them two more and they
       came out 47 ps before the tree, since a tap's delay rests on a wire
       that only the route decides. Since e588a8e only round 1 re-taps
       (``runs/top_r14.rst``). top-r15's ECO: round 1 moved channel 2's
       leaves one or two stages earlier, and after its route they read
       903.5 ps against the tree's 750.4 (870.3 and 785.7 before); round 2
       strung 1,178 hold buffers into channel 2's link registers across the
       tiles, setup at SS fell to -233.3 ps, and sign-off's port skew
       failed on ``strip_stage_rst_n`` (82 to 93 ps from the mean,
       ``runs/top_r15.rst``). Since 7fba04d the strip's and the west
       channels' chains start on a stage of the register tree and
       ``axil_clk``'s clock replicates the strip's path; top-r16 (on
       top-r15's placement) held the strip and channels within 30 ps of
       the tree on the global route's estimate, with ``axil_clk`` 46 ps
       early; the machine stopped during its detailed route, so the
       extracted arrivals were not seen (``runs/top_r16.rst``). top-r17,
       the same flow rebuilt from synthesis: on the extracted wires the
       strip and channels stand 24 to 36 ps after the tree (top-r15: 85 to
       178), ``axil_clk`` 22 ps before the strip, and hold before the ECO
       was -19.4 ps at FF (top-r15: -121.4). top-r18 takes the strip's
       registers off the tree builder's net, which had pulled the tree's
       root 140 um west: the tree's spread at the tree stage fell from
       720-851 to 727-781 ps (``runs/top_r17.rst``). top-r19: on the
       extraction the ``axil_clk`` and strip chains stood 116 and 96 ps
       after the tree, because every chain stage drives a 110 to 140 um
       wire, so the chains run later against the tree at FF than at SS.
       The ECO took one ``axil_clk`` stage out (round 2), moved the strip's
       two port registers two buffers up their chain and put three strip
       stages in SLVT (rounds 3 and 4). Port skew then passed at every
       corner, but those two registers sat at the far end of a 139 um
       stage wire and broke the clock slew limit (88.6 ps at TT against
       60). Round 5 splits that wire with a repeater: port skew 42.4 ps at
       FF against 47.15, worst clock slew 33.6 ps (``runs/top_r19.rst``).
       Shared upper stages, but still chains below the taps, not a trunk.
   * - RF-6
     - Logic after 300 um of wire on ``u_tile_7/res_valid``.
     - The residual bus is registered at the centre (7eeeb5f).
     - In every run since top-r2; sign-off's slack check passes on it in
       top-r17, top-r18 and top-r19's final layouts
       (``runs/top_r19.rst``).
   * - RF-7
     - Hold misses at the SRAM pins, the strip's scan links and the tile's
       ``scan_in[0]``.
     - SRAM clock buffers (868239c), the tile's scan-input buffer, and the
       ECO stage on the routed database.
     - Tile signed off (tile-r4 to tile-r8). Top: the ECO stage runs on
       the routed database since top-r10. The register tree's own skew
       made most of the hold repair at the tree stage: its root stood 140
       um west of the centre's registers while the strip's registers were
       on its net, and 3,681 endpoints took 6,375 buffers (top-r17); with
       the strip's registers taken off before the tree (1f5cbe2), 1,843
       endpoints took 3,094 (top-r18, ``runs/top_r17.rst``).
   * - RF-8
     - Flat timing failed at SS and FF.
     - ``make flat-timing`` on the final netlists.
     - top-r17 (signed off): func SS setup -7.6 ps (``s_tab_tdata[76]``),
       func and shift FF hold -5.6 ps (tile 4's ``res_data[20]`` into
       ``u_res_bus``), and slew up to 1,270.7 ps at tile 4's scan-input
       buffer, which the tile's view does not limit; shift SS passes
       (``runs/top_r17.rst``). Causes read from the paths
       (``runs/top_r18.rst``): the flat run took the budgets' reference
       register among all registers, the tiles' too, 16.3 ps later than
       sign-off's at the top (flat timing now leaves the tiles' registers
       out as sign-off does: func SS +5.1 ps on top-r17, sign-off's figure);
       the tile's FF view carried the late clock-to-output (223.6 ps against
       212.6 early for ``res_data[20]``), so the top's hold read +13.0 ps
       where flat timing read -5.6 (the views now take the early arrival at
       FF and the late at SS and TT); and the view gave its inputs no
       ``max_transition`` (now the cells' 320 ps). Read with the new views,
       top-r17's own hierarchy shows the same misses (hold -9.48 ps on 17
       ``u_res_bus`` endpoints, slew at tile 4's ``scan_in`` and tiles 4 to
       7's ``scan_en``); flat timing now fails on slew as well. top-r18, whose
       ECO and sign-off read the new views, passes flat timing in func and
       shift at SS and FF (setup +7.9 ps, hold +1.5 ps, no slew or load
       over a limit), equal to the ECO's own figures with the views, and
       its sign-off passes (``runs/top_r18.rst``). Met on top-r18; a
       rebuild from a clean checkout (release 1.0) has not yet shown it.
   * - RF-9
     - The top's ``gatesim``, ``equiv`` and ``rtl`` failed on gated SRAM
       clocks.
     - SRAM clocks from ungated leaves (868239c).
     - top-r10's final layout: sign-off's gatesim and equiv pass; its rtl
       check still finds 1,666 registers' next states that differ
       (``runs/top_r10.rst``). With ``top_canonicalize.tcl`` (RF-18) rtl
       passes from top-r14 on; top-r17's sign-off passes rtl, gatesim and
       equiv (``runs/top_r17.rst``).
   * - RF-10
     - ``[[allow]]`` and ``[[crossing]]`` entries without reasons.
     - Each entry states why it holds (``signoff/leman_vps.toml``).
     - Read by sign-off's design check in CI.
   * - RF-11
     - No IR analysis at the top with workload activity.
     - Sign-off's IR with each tile's own current.
     - Run on top-r12's and top-r14's final layouts with the tile's run in
       place (worst 3.230% and 2.535%), and on top-r13's without it in its
       worktree (2.523%); not yet passing (RF-17).
   * - RF-12
     - The feeder's assertions, its issue rate among them, had been removed.
     - ``make feeder-rate`` with its bad inputs (DR-5).
     - In CI.
   * - RF-13
     - The README named an issue and gave no figure sources.
     - Status with commits and runs; changes named by what they do or by
       their commit.
     - README and the run records; ``git grep`` finds no issue named in the
       repository's files at the commit that states this.
   * - RF-14
     - top-r5's detailed route stalled at 93 violations, most on M6 over
       the gain SRAM column against the landings of the SRAM grid's
       M5-to-M8 via stacks (every 2.7 by 5 um), which the global route does
       not count.
     - The centre's M5 and M6 straps run over the SRAMs and the stacks
       over them are removed (``top_pdn_post.tcl``), so the global route
       counts what M6 holds there; rows stop beside the SRAMs' pins
       (4b33bab). The drop at the SRAMs is not yet measured.
     - top-r8: the landings are gone and overflow is 0, but the detailed
       route stalls at 264 violations on signal nets over and beside the
       gain column, which about 990 nets cross on M6; top-r9 (a column order
       with the baseline banks facing one channel) moved the M6 hot spot to
       the south edge and was not routed (``runs/top_r8.rst``). The
       columns now hang from the north edge, leaving the south band where
       the tiles' residual and visibility buses come in free of SRAMs
       (top-r10, ``runs/top_r10.rst``): 348 to 464 nets must cross a
       column (top-r8: 725 to 971), the map's worst M6 bin is 0.84 and 0
       are over 0.9. Its detailed route is open.
   * - RF-15
     - The 2,532 repeater stations' VDD and VSS pins were on no net in
       every database up to global route: ``stations.tcl`` marks them
       dont_touch and ``global_connect`` skips dont_touch cells
       (ODB-0383). Found by the floorplan check on top-r10's placement.
     - ``supply_connect.tcl`` joins the supply pins of dont_touch cells
       after ``global_connect``, after detailed placement, after the tree
       and in the ECO stage.
     - On a copy of top-r10's global route: 5,064 pins joined and the
       floorplan check passes. top-r10's own stations are joined in its
       ECO stage (``runs/top_r10.rst``).
   * - RF-16
     - Registers fixed or placed in the channels between tiles 1 and 2
       (the link stages and 45 configuration registers) were clocked from
       the centre's tree through nets across tiles 2 and 3, where only M6
       and M7 are open. On top-r11's and top-r12's global routes one such
       net had 727 ps of slew, those registers were clocked at up to
       1,074 ps against the tree's mean of 743 ps, and hold stood at
       -232 ps through 480 passes of repair. Found by reading the path
       with its clock expanded on top-r12's tree-stage database.
     - The clock pins of every register in those channels leave the net
       before the tree and hang on leaves of up to 16 fed by a chain per
       channel from the root (``pre_cts.tcl``, ``clock_balance.tcl``;
       6b92bb0 for the link stages, ddbcfdc for all).
     - top-r12 (6b92bb0): the link registers at 684 ps on the global
       route's estimate, hold -17.4 ps after its repair, the rest left at
       ``u_regs``; ddbcfdc on top-r12's placement (tree stage only): 127
       registers at 810.9 ps against the tree's 761.2
       (``runs/top_r12.rst``).
   * - RF-17
     - The top's static drop was 3.07% to 3.29% against 2.5%, worst in two
       bands of the centre 25 um tall. pdngen had left out the M5-to-M8
       stacks of every M8 strap within about 0.2 um of an M6 pair (M8 on a
       10 um pitch, M6 pairs on 5.4 um): 4 of the 14 straps of each net in
       the centre had none, and the M5 straps fed those rows over up to
       12 um. Found by listing the M7-to-M8 vias by strap after the flow's
       own analysis of top-r12 put its worst drop there.
     - M8 on a 10.8 um pitch midway between the M6 pairs (3a5f8ec): every
       strap stacked, 322 stacks a net in the centre against 235.
     - top-r12 final (sign-off): 3.147% / 3.230%. top-r13, flow's own
       analysis at five times the workload's power: worst drop 63.1 and
       42.2 mV against top-r12's 109.0 and 82.5 mV. top-r13's sign-off:
       VDD 2.28% passes, VSS 2.523% at a gain SRAM's pin, over the column
       whose stacks ``top_pdn_post.tcl`` removes; top-r14's: VSS 2.535% at
       the same pin. 1348aa2 puts two M7 pairs over each SRAM, joined to
       the M6 and M8 straps without M6 landings; the flow's own analysis
       at the tree stage reads 3.77 mV at that pin against 16.69 mV
       (top-r15, ``runs/top_r14.rst``). top-r15's sign-off: IR passes,
       VDD 2.47% and VSS 2.38%, the worst drop at the west edge by the
       tiles' clock delay chains, not at the SRAMs (``runs/top_r15.rst``).
       VDD stands 0.03 points inside the limit.
   * - RF-18
     - Sign-off's rtl check found 1,663 of 9,598 registers' next states
       different from the RTL on top-r12's final netlist, all but 4 in the
       feeders. Synthesis had joined equal registers of different names
       (``opt_merge``: the feeders' ``stage`` with ``u_phase.step``),
       folded output registers into memory read ports (``memory_dff``) and
       used the phasors' X table entries (``opt_expr``, ``opt_dff``), so
       the check could not pair the registers behind them. Found from the
       check's ``points.txt`` and a verbose Yosys replay.
     - ``top_canonicalize.tcl`` (0989f29): X to 0, arrays mapped to
       registers before the memory pass, every RTL flop kept from merging;
       625 more cells (1.2%).
     - The rtl check passes on the top's synthesis with it (3 of 31,093
       points on random cycles), and on top-r14's final layout (sign-off,
       ``runs/top_r14.rst``).
