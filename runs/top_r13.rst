top-r12's ECO and sign-off, the grid's missing stacks, and top-r13
=================================================================

8 threads unless said. top-r12 is the build of the last record
(``runs/top_r12.rst``, c21390b's floorplan, link chain of 6b92bb0); top-r13
is the top from synthesis at 3a5f8ec and later, in a worktree of its own.

top-r12: the ECO with every signal net routed again
---------------------------------------------------

``make top-final`` ran the ECO of b1d4f95 on top-r12's clean route. Round 1
read the extraction (-274.8 ps setup at SS, -139.4 ps hold at FF), moved the
axil_clk, link and strip loads three taps earlier on their chains, repaired
379 cells and routed all 67,852 signal nets again with the 1,113 clock nets
kept. The detailed route went 21,262, 2,345, 1,406, 47, 3, 3 and 0
violations (61 minutes, 25.6 GB). Its extraction:

.. list-table::
   :header-rows: 1

   * - top-r12
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins
   * - routed, before the ECO
     - -274.8
     - -110.6
     - -139.4
     - 29
   * - ECO round 1, extracted
     - -8.18
     - -45.85
     - -110.73
     - 82

Round 2 found 138 hold endpoints and inserted 273 buffers, then the session
crashed in ``global_route -end_incremental`` (signal 11 in the router's pin
access, ``drt::FlexGCWorker::Impl::initDesign``) and the stage ended without
a result. Since then each round runs in a session of its own (417fe94), and
a later round routes the nets beside its new cells again (72f4b08).

Round 1's database went to the final stage by hand (``5_4_eco_r1.odb``
copied to ``5_4_eco.odb`` and ``5_route.odb``), with the ports' pin metal of
f142e09 (395 shapes), and sign-off read it (``signoff run
signoff/leman_vps.toml --out build/signoff_top -j 4``):

- routing, lvs, equiv, gatesim, bench, power, crossings, macros, grid and
  the rest pass; routing passes with no violation, so the pending row of
  routing has nothing left under it.
- slack: setup -4.3 ps at SS (``m_res_tready`` to ``u_res_egress``, 2
  endpoints); hold -45.9 ps at SS, -80.6 ps at TT and -110.7 ps at FF, every
  worst path into ``u_link_back.g_registers.g_stage[1]`` or
  ``u_link_out.g_stage[0]``.
- clocks and electrical: 82 clock pins of those same link registers over the
  slew limit (415 ps at TT against 60, 409 ps at SS against 320). The re-tap
  hung the 41 registers of ``g_stage[1]`` directly on chain stage 3, whose
  BUFx12f drives the chain's wire as well. top-r13's channel registers hang
  on leaves of 16 (ddbcfdc), which the re-tap moves instead of registers.
- ir: 3.147% on VDD at ``clkbuf_6_33__f_clk_regs`` (287.8, 113.7) um and
  3.230% on VSS at ``u_gain_tab_1`` (399.8, 121.1) um, against 2.5% (see the
  grid below).
- rtl: 1,663 of 9,598 registers' next states differ, all but 4 in the two
  feeders (see below).

``make flat-timing`` on the same layout: func SS setup -5.0 ps and hold
-45.9 ps, FF hold -110.7 ps, tile to top hold -20.5 ps at FF; every session
also lists 32 unconstrained endpoints (``check_setup``), the first scan
flop of each tile chain, whose ``scan_in`` pins the top's SDC makes false in
func mode.

The grid's missing stacks
-------------------------

The flow's own static analysis (``analyze_power_grid`` on top-r12's routed
database, a flat 0.1 activity, so about five times sign-off's power) put the
worst drop of both nets in the centre at y 40 to 60 um, at (309, 54) um, and
sign-off's worst points of top-r10 and top-r12 lie at y 57.8, 113.7, 114.2
and 121.1 um. Listing the M7-to-M8 vias by strap showed why: in the centre
the M8 straps at y 41.16, 46.16, 51.16, 56.16 and 106.16 to 121.16 um have
no stack at all, while each other strap has 34 (19 over the SRAM columns).
Those straps lie within 0.2 um of an M6 pair (5.4 um pitch against M8's
10 um), and pdngen leaves the stack out there. In two bands 25 um tall the
M5 straps fed the rows over up to 12 um.

3a5f8ec puts the M8 straps on a 10.8 um pitch midway between the M6 pairs.
On top-r12's floorplan every M8 strap in the centre then has its stacks:
322 a net against 235. top-r13 is built on it. The same analysis on
top-r13's routed database (same activity, same parasitics step):

.. list-table::
   :header-rows: 1

   * - flow's static analysis, 256 mW
     - VDD worst (mV)
     - VDD mean (mV)
     - VSS worst (mV)
     - VSS mean (mV)
   * - top-r12 (10 um M8 pitch)
     - 109.0 at (309.2, 54.3)
     - 16.6
     - 82.5 at (309.6, 54.5)
     - 15.1
   * - top-r13 (10.8 um, every strap stacked)
     - 63.1 at (309.2, 54.3)
     - 6.5
     - 42.2 at (434.0, 45.4)
     - 7.1

These are not sign-off figures: the activity is a flat 0.1 on the inputs,
which gives about five times the workload's power. The worst VDD point is
the row end beside ``u_res_stage``'s east edge.

The rtl check: registers that synthesis joins or folds
-------------------------------------------------------

The 1,663 registers are ``u_feeder_*`` state, fields and datapath
registers, listed as unmatched, differing or undecided in the check's
``points.txt``, behind registers that it could not pair with the RTL. A
verbose Yosys replay of the flow's synthesis of the top (scratch folders,
``signoff run ... --only rtl`` on each synthesized netlist) found four
causes:

.. list-table::
   :header-rows: 1

   * - registers
     - Yosys step
     - log line
   * - feeders' ``stage[0..6]`` and ``u_phase.step[7]``,
       ``res_write_address[7:4]``, ``bl_req_ready``
     - ``opt_merge`` after techmap joins equal flops of different names
     - ``Redirecting output \Q: \u_feeder_east.stage [0] = \u_feeder_east.u_phase.step [0]``
   * - ``baseline``, fields, ``queue_read`` and its copies
     - ``memory_dff`` folds output registers into read ports; the read
       address registers that ``memory_map`` builds are merged
     - ``Checking read port \u_feeder_east.field_first'[0] ...: merging output FF to cell``
   * - ``pattern_1[0]``, ``pattern_2[0]``, ``u_rotate_7.x_in[19]``, 80
       ``x_7``/``y_7`` bits
     - ``opt_expr`` and ``opt_dff`` use the start tables' X entries
     - ``Setting constant 1-bit at position 19 on ... $driver$x_7 ($dff)``
   * - ``g_pair[5].x_reg[1:0]``, ``g_pair[3].g_angle.angle_reg[0]``
     - removed as unloaded
     - (none)

``-nofsm`` (FSM recoding off) had taken the count to 514 only through its
side effects; with the fix below the recoded ``request_state`` passes.
``flow/scripts/top_canonicalize.tcl`` (SYNTH_CANONICALIZE_TCL of the top)
sets X to 0, maps the arrays to registers before the memory pass and keeps
every RTL flop from being merged:

.. list-table::
   :header-rows: 1

   * - synthesis of the top
     - rtl check
     - cells
     - flops
     - std-cell area (um2)
   * - ``-noabc -nofsm`` (scratch)
     - 514 registers differ
     - 54,290
     - 9,526
     - 7,251.9
   * - ``-noabc`` with top_canonicalize.tcl
     - pass (7 of 7), 3 points left to random runs
     - 54,915
     - 9,573
     - 7,321.4

Thirteen of the kept flops drive nothing: ``g_pair[4].g_angle.angle_reg[3:0]``
and ``g_pair[5].x_reg[1:0]`` of each feeder and
``u_vis_dist.west_vis_data[47]``. With the script committed (0989f29), the
synthesis of the top read as the final netlist (scratch configuration,
``--only rtl,structure,size``): rtl passes (3 of 31,093 points on random
cycles), size passes (54,900 cells), and structure lists only what the
layout adds (scan_out driven by the chains, the tiles' supply pins), no
unloaded register. ``signoff --early`` on it passes. top-r14 builds the top
from it; the check on a routed top's final netlist is still to run.

top-r13: route, ECO and sign-off
--------------------------------

top-r13 is the top from synthesis at 3a5f8ec with the ECO of 72f4b08
(worktree of its own, 8 threads). Its placement and tree repeat top-r12c's
(+18.96 ps setup, -7.95 ps hold after the tree); global route 0 overflow
(top-r12c: 2 gcells), +0.01 ps setup and +10.03 ps hold after its repair.
The detailed route went 23,536, 3,369, 2,471, 206, 16, 12, 12 and 0
violations (73 minutes of routing; 81 in all with an 8-minute pause while
top-r12's ECO held the memory).

.. list-table::
   :header-rows: 1

   * - top-r13
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins
   * - routed, extracted, before the ECO
     - +0.91
     - -9.56
     - -95.49
     - 37
   * - ECO round 1 (re-tap, 148 cells, every net routed, 0 violations)
     - +1.19
     - +13.79
     - -36.63
     - 10

On the extraction before the ECO the chains' registers arrived late
together (axil_clk 903.0 ps, channel 2 929.6 ps, strip 900.5 ps against the
tree's 766.4 ps at SS). The re-tap brought them to 764.9, 798.2 and
780.0 ps against 762.8 ps after round 1's route. Round 2 repaired hold with
679 new or resized cells and routed 3,141 nets (1,988 of them beside the new
cells); its route stood at 856 violations from its fourth pass to its
tenth (520 shorts on M2 to M7, 241 end-of-line keep-out, most between x 250
and 350 um), so it was dropped and round 1 is the result. The final stage
drew the 395 pin shapes as metal.

``make flat-timing`` on it: func SS setup +1.2 ps and hold +13.8 ps, FF
hold -36.6 ps (121 endpoints), tile to top hold -9.4 ps at FF.

top-r14: the rtl fix in a routed top
------------------------------------

top-r14 is the top from synthesis at 0989f29 (``top_canonicalize.tcl``)
with top-r13's scripts otherwise. After the tree +11.78 ps setup and
-11.01 ps hold; global route 0 overflow, +0.04 ps setup and +10.03 ps hold
after its repair. Its detailed route (8 threads) stood at 3,311 violations
after its second pass when the session ended; the global-route database is
kept for the next session.

Sign-off of top-r13's final layout (``signoff run signoff/leman_vps.toml
--out build/signoff_top -j 6`` in the worktree, 47 minutes): 23 checks pass,
among them routing, drc (228 of 1,140 windows drawn, as by design), lvs,
equiv, gatesim, bench, power (72.6 mW at TT, against 157.25 mW read on
top-r12's final layout, a difference not yet explained), mutants and
clocks. Open: slack (hold -36.6 ps at FF on 88 scan endpoints, -1.4 ps at
TT), electrical (10 scan pins at up to 341 ps of slew against 320), ir (VDD
2.28% passes, VSS 2.523% at ``u_gain_tab_1``'s pin) and rtl (102 of 9,668
registers, the phasors' ``x_7`` and ``y_7`` behind the X table entries;
why this final netlist pairs the other groups that top-r12's did not, from
the same synthesis, is not known). Failed: clocks (its pending row had
nothing left under it, removed), levels (the worktree had no tile sign-off
folder; the tile's run is in the main checkout) and record (not recorded).
Verdict ``SIGNOFF FAIL``.
