Runs
====

Each row is one implementation run at 943 ps. Setup figures are at SS
(WC libraries, 5% derates, 28 ps uncertainty), hold at FF, read by the flow's
own reports unless the record says otherwise; they are not sign-off figures.
Figures that rest on the SRAMs' typical-only model are estimates. Commit is
the RTL and scripts the run was made from.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area / util
   * - `tile-p1 <tile_p1.rst>`_
     - vps_tile
     - 8fd3258 (RTL), scripts as in 89d50fd
     - CTS
     - +17.3 at place, +0.3 after CTS
     - 0
     - +10.0
     - not run
     - not run
     - 80.4 x 119.9 um, 54.8% after CTS
   * - `tile-r1 <tile_r1.rst>`_
     - vps_tile
     - e4ad3c5
     - detailed route
     - -9.9 at global route
     - -32
     - +10.0 at global route
     - 0
     - 0 (router)
     - 29,392 cells
   * - `tile-r2 <tile_r2.rst>`_
     - vps_tile
     - 8befe36
     - final, sign-off
     - +19.8 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 147.4 um, 54.3%
   * - `tile-r4 <top_r2.rst>`_
     - vps_tile
     - 94f7aa3
     - final, views, sign-off (PASS)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um, 57.8%
   * - `tile-r6 <top_r12.rst>`_
     - vps_tile
     - c25b3c7 (ECO of 439ca69)
     - final, views, sign-off (PASS)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um
   * - `tile-r7 <top_r15.rst>`_
     - vps_tile
     - 735546a, fresh clone, 4 threads
     - final, views, sign-off (PASS)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um
   * - `tile-r9 <top_r19.rst>`_
     - vps_tile
     - c2de18f (scan_en timed in shift, slice report after each ECO
       round), empty build folder
     - final, views, sign-off (PASS, recorded)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um
   * - `top-r19 <top_r19.rst>`_
     - leman_vps
     - 1fb8c93 (RTL d77fc30, 48 ps setup between the clocks, scan_en
       timed in shift), empty build folder
     - final on ECO round 1 (round 2 stopped on GRT-0703), sign-off FAIL
       (slack, clocks, electrical); flat timing fails alike. Rounds 2 to 4
       again by hand (520c80a, 6857eaf): final on round 4, sign-off OPEN
       (28 passed; clock slew 88.6 ps at two strip registers); round 5
       (230de15): sign-off PASS (29 passed, recorded), own checks pass
     - +20.02 after the tree; +0.014 after the global-route repair; -66.14
       routed; -31.9 after round 1; +8.1 after round 4; +11.7 after round 5
       (sign-off and flat, SS)
     - -64.0 after round 1; 0 after rounds 4 and 5 (sign-off)
     - -0.11 after the tree; -117.59 routed; -13.2 after round 1; +0.7
       after rounds 4 and 5 (sign-off and flat, FF)
     - 1 gcell on M6 after the repairs
     - 0 after the route (62 min) and after each ECO round's route;
       sign-off routing, drc and lvs pass on rounds 4 and 5
     - 753.8 x 145.8 um, 52.8%
   * - `tile-r8 <top_r17.rst>`_
     - vps_tile
     - b2dabe1, new machine, empty build folder
     - final, views, sign-off (PASS, recorded)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um
   * - `top-r18 <top_r18.rst>`_ (to global route in `top_r17.rst <top_r17.rst>`_)
     - leman_vps
     - 1f5cbe2 (the strip's registers off the tree's net) on top-r17's
       placement, worktree, 4 threads to global route, 8 after; the tile's
       views of 6ad3352 (early FF clock-to-output, input max_transition)
       from the ECO on
     - final, sign-off (PASS, recorded), flat timing pass, hand-off views
       and abstract acceptance pass
     - +20.08 after the tree; -18.08 before and +0.073 after the
       global-route repair; -89.47 routed; +8.27 after ECO round 1; +7.9
       after round 2 (sign-off and flat, SS)
     - 0 (sign-off)
     - +2.31 after the tree; +10.01 after the global-route repair; -159.20
       routed; -24.29 after round 1; +1.5 after round 2 (sign-off and
       flat, FF)
     - 0 (first pass and after the repairs)
     - 0 after the route (65 min) and after each ECO route; sign-off
       routing and drc pass
     - 753.8 x 145.8 um
   * - `top-r17 <top_r17.rst>`_
     - leman_vps
     - b2dabe1, from synthesis, empty build folder
     - final, sign-off (PASS, recorded with the old tile views); flat
       timing fails
     - +0.21 after the tree; +0.047 after the global-route repair; +0.54
       routed; -10.72 after ECO round 1; +5.1 after round 2 (sign-off, SS)
     - 0 (sign-off)
     - +4.25 after the tree; +10.0 after the global-route repair; -19.39
       routed; +2.04 after round 1; +1.8 after round 2 (sign-off, FF)
     - 3 gcells of 1 on M6 after the repair (2 in the first pass)
     - 0 after 8 passes (65 min) and after each ECO route; sign-off
       routing and drc pass
     - 753.8 x 145.8 um
   * - `top-r16 <top_r16.rst>`_
     - leman_vps
     - 7fba04d (the chains on the register tree, axil_clk replica) on
       top-r15's placement, worktree
     - detailed route, third pass (the machine stopped)
     - +0.21 after the tree; +0.047 after the global-route repair
     - not recorded
     - +4.25 after the tree; +10.0 after the global-route repair
     - 3 gcells of 1 on M6 after the repair (2 in the first pass)
     - 1,952 after the third pass, not finished
     - 753.8 x 145.8 um
   * - `top-r15 <top_r15.rst>`_
     - leman_vps
     - 1348aa2 (M7 straps over the SRAMs) on 8f6b502, worktree; ECO of
       81ce19d, pin metal of ef53a7f
     - final, sign-off (FAIL: clocks, slack, electrical; IR passes)
     - +0.04 after the global-route repair; -16.79 routed; +8.21 after ECO
       round 1; -233.3 after round 2 (sign-off, SS)
     - -1,131 (flow, round 2)
     - +10.02 after the global-route repair; -121.40 routed; -129.94 after
       round 1; -12.9 after round 2 (sign-off, FF)
     - 0
     - 0 after 8 passes (the first route killed for memory in its fifth);
       0 after each ECO route; sign-off routing and drc pass
     - 753.8 x 145.8 um
   * - `top-r14 <top_r14.rst>`_
     - leman_vps
     - 0989f29 (top_canonicalize.tcl), ECO of 8f6b502 (two rounds, every
       net routed in each), worktree
     - final, sign-off (FAIL: slack, electrical, ir open)
     - +11.78 after the tree; +0.04 after the global-route repair;
       -34.14 routed; +7.71 after round 1; -47.5 after round 2 (sign-off,
       SS)
     - -104.6 after round 2 (ECO's extraction)
     - -11.01 after the tree; +10.03 after the global-route repair;
       -137.2 routed; -106.7 after round 1; -6.7 after round 2 (sign-off,
       FF)
     - 0
     - 0 after eight passes (1 h 51 min); the ECO's routes 0 and 0
     - 753.8 x 145.8 um
   * - `top-r13 <top_r13.rst>`_
     - leman_vps
     - 3a5f8ec (M8 between the M6 pairs) on e6a7017, ECO of 72f4b08,
       worktree
     - final, sign-off (FAIL: slack, electrical, ir, rtl open)
     - +18.96 after the tree; +0.01 after the global-route repair;
       +0.91 routed; +1.19 after the ECO (SS)
     - 0
     - -7.95 after the tree; +10.03 after the global-route repair;
       -95.5 (FF) routed; -36.6 (FF) after the ECO
     - 0
     - 0 after its eighth pass (73 min); the ECO's route 0
     - 753.8 x 145.8 um
   * - `top-r12 <top_r13.rst>`_
     - leman_vps
     - c21390b's floorplan; link chain of 6b92bb0 from the tree stage;
       ECO of b1d4f95 (round 1 kept by hand), final of f142e09
     - final, sign-off (FAIL: rtl, ir, slack, clocks, electrical open)
     - -274.8 routed and extracted; -8.18 after the ECO's round 1;
       -4.3 (sign-off, SS)
     - -7,243 routed; -6.4 (sign-off)
     - -139.4 (FF) routed; -110.7 (sign-off, FF)
     - 3 gcells in the first pass
     - 0 (route and the ECO's route); sign-off routing and DRC pass
     - 753.8 x 145.8 um
   * - `top-r12c <top_r12.rst>`_
     - leman_vps
     - ddbcfdc (channel chains) on top-r12's placement, scratch folder
     - global route; detailed route started (4 threads)
     - +18.96 after the tree; +0.15 after the global-route repair
     - 0
     - -7.95 after the tree; +10.03 after the global-route repair
     - 2 gcells in the first pass
     - not yet
     - 753.8 x 145.8 um
   * - `top-r11 <top_r10.rst>`_
     - leman_vps
     - c21390b (stacked SRAMs 2.16 um apart)
     - global route, stopped in its hold repair
     - +0.02 after the global-route repair
     - 0
     - -232.1 (u_link_out) in the hold repair
     - 3 gcells in the first pass
     - not run
     - 753.8 x 145.8 um
   * - `top-r10 <top_r10.rst>`_
     - leman_vps
     - d4e5f03 (SRAM columns hung from the north edge); ECO of 4e9bfef
     - final (ECO run again with every net routed, ECO_ALLOWED_VIOLATIONS=10)
     - +0.16 after the global-route repair; -146.5 routed before the ECO;
       -37.32 after it (ECO's extraction)
     - -305 after the ECO
     - +4.28 after the global-route repair; -143.8 (FF) routed before the
       ECO; -42.76 (FF) after it
     - 1 gcell in the first pass, none after the repairs
     - 2 after the route and after the ECO (M4 at the stacked SRAMs' seams)
     - 753.8 x 145.8 um, 53.5% at global route
   * - `top-r9 <top_r8.rst>`_
     - leman_vps
     - 4b33bab with a scratch column order (not committed)
     - global route (judged there, not routed)
     - +0.06 after the global-route repair
     - 0
     - +10.00 after the global-route repair
     - 0
     - not run (M6 map bin 1.24 at the south edge)
     - 753.8 x 145.8 um
   * - `top-r8b <top_r8.rst>`_
     - leman_vps
     - 4b33bab, DETAILED_ROUTE_END_ITERATION = 6 on the command line
     - ECO stage, stopped on 720 routing violations
     - -97.38 on the routed, extracted layout before the ECO
     - -1,974
     - -115.13 (FF) before the ECO
     - 0
     - 362 after the route, 720 after the ECO's route
     - 753.8 x 145.8 um
   * - `top-r8 <top_r8.rst>`_
     - leman_vps
     - 4b33bab
     - detailed route, stopped in pass 14
     - -3.45 after the global-route repair
     - -3.4
     - +10.00 after the global-route repair
     - 0
     - 264 after pass 13 (M6 over and beside the gain column)
     - 753.8 x 145.8 um
   * - `top-r7 <top_r4.rst>`_
     - leman_vps
     - 7f1cd86 (reverted in 25ec577)
     - detailed route, stopped in pass 2 (same database as top-r5)
     - +0.06 after the global-route repair
     - 0
     - +10.03 after the global-route repair
     - 0
     - 3,556 after pass 1, as top-r5
     - 753.8 x 145.8 um
   * - `top-r5 <top_r4.rst>`_
     - leman_vps
     - 9d88ce5; 13a4672 from global route
     - detailed route, stopped at 93 violations
     - +20.01 after the Vt step; +0.06 after the global-route repair (M6 at
       0), -309.4 before it with M6 at 5% (top-r5a)
     - 0
     - -15.17 after the Vt step; +10.03 after the global-route repair
     - 66 (M6 at 5%), 0 (M6 at 0)
     - 93 (router, stopped after pass 8)
     - 753.8 x 145.8 um
   * - `tile-r5 <top_r4.rst>`_
     - vps_tile
     - 9d88ce5 (tile inputs of 94f7aa3)
     - final, views, sign-off (PASS, not recorded again)
     - +30.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 65.7 x 141.5 um, 57.8%
   * - `top-r4 <top_r4.rst>`_
     - leman_vps
     - 9d88ce5
     - clock tree and Vt step (global route lost with the machine)
     - +20.01 after the Vt step
     - 0
     - -15.25 after the Vt step
     - not read
     - not run
     - 753.8 x 145.8 um, 164 link registers fixed
   * - `G1, G2, E1, E1b, r3grt <top_r4.rst>`_
     - leman_vps
     - top-r3's ``4_cts.odb``, global-route settings of 9d88ce5 (G2, r3grt)
     - global route (scratch); r3grt in its repair
     - -333.5 (G1), -310.2 (G2), -519 (E1), -583 (E1b)
     - -63,544 (G2)
     - -139 (G1), -71.4 (G2), -253 (E1)
     - 139 (G1), 31 (G2), 1,099 (E1), 937 (E1b), 5 (r3grt)
     - not run
     - 753.8 x 145.8 um
   * - `top-r2 <top_r2.rst>`_
     - leman_vps
     - 7eeeb5f
     - global route, stopped in its repair
     - -102.5 after the tree's repair, -98.1 after the Vt step; -395.8 at
       global route
     - -3,577 after the Vt step; -61,182 at global route
     - -24.6 after the tree's repair
     - 238 (M6 157, M4 62)
     - not run
     - 753.8 x 145.8 um, 2,532 stations
   * - `cts A to F <top_r2.rst>`_
     - leman_vps
     - top-r2's placement
     - clock tree, no repair
     - -246.5 (A) to -182.6 (E)
     -
     - -159.7 (A) to -84.0 (E)
     - not run
     - not run
     - 753.8 x 145.8 um
   * - `top-s1 <top_r2.rst>`_
     - leman_vps
     - working tree before 7eeeb5f (scratch)
     - placement
     - -138.5 (tab_open), -128.8 with tab_open fixed
     - -21,562
     - not run
     - not run
     - not run
     - 753.8 x 145.8 um
   * - `tile-r3 <top_r2.rst>`_
     - vps_tile
     - 7eeeb5f (tile inputs)
     - final, views
     - +31.8
     - 0
     - +16.5 (FF view session)
     - 0
     - 0 (router)
     - 65.7 x 141.5 um, 58%
   * - `release-1 <release_1.rst>`_
     - both
     - fc7f67a
     - final, GDS, sign-off at both levels (both FAIL)
     - tile +21.8, top -252.8 (sign-off, SS)
     - top -42,420 (sign-off, SS)
     - tile -0.04 (FF), top -109.4 (SS) (sign-off)
     - top 213 gcells after global route
     - tile 0; top 2 (router), 485 in the deck's windows
     - tile 55.5%; top 48.1%, 761.6 x 151.7 um
   * - `top-c7, top-c8 <top_c7.rst>`_
     - leman_vps
     - release-1 databases, scripts after 96ab674
     - clock tree
     - -37.8 (c7), -328.6 (c8, undone)
     - -115 (c7)
     - -98.3 (c7; FF -85.7)
     - not run
     - not run
     - 761.6 x 151.7 um
   * - `top-c1 to top-g8 <top_c1.rst>`_
     - leman_vps
     - 6d14ad5 placement, flow scripts a5b65f4 to ed68a80
     - clock tree; global route (g6 to g8)
     - -126.2 (c4), -95.0 (c6) after the tree's repair
     -
     - not read
     - 10,000 gcells (g6), about 1,400 to 5,000 (g7)
     - not run
     - 761.6 x 151.7 um
   * - `top-p5 <top_p3.rst>`_
     - leman_vps
     - 6d14ad5
     - placement
     - -116.8 placed, -0.15 after a setup repair
     - -12,619 placed, -0.15 after repair
     - not run
     - not run
     - not run
     - 761.6 x 151.7 um, 53,739 cells at synthesis
   * - `top-p3, top-p4 <top_p3.rst>`_
     - leman_vps
     - 582bb3f, 54fc558
     - placement; p4 stopped in CTS (DPL-0036)
     - -168.6, -151.1 placed; -59.1, -66.0 after repair
     -
     -
     -
     -
     - 761.6 x 151.7 um
   * - `top-p1 <top_p1.rst>`_
     - leman_vps
     - 8fd3258
     - placement
     - -494.5
     - -157,700
     - not run
     - not run
     - not run
     - 931.8 x 124.2 um, 45.0%

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checks
     - result
   * - `bench-m1 <bench_m1.rst>`_
     - 5e719d5
     - ``signoff --only lock,design,bench,mutants``
     - bench 12 of 12; mutants 28 of 30 and 18 of 20 caught
   * - `bench-m2 <bench_m2.rst>`_
     - f98df3b (RTL), bench as committed with the record
     - ``signoff --only bench`` on the RTL and on seven copies with one line
       of ``vps_regs`` changed
     - 12 of 12 on the RTL; each copy fails the ``registers`` run
