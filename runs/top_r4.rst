Top: clock routes, global-route layers and top-r4
=================================================

top-r3 met setup after the tree but read -335 ps once its clock nets had
routes. These runs find where the routed clock moves and what the router
does to the clock and to the buses, on top-r3's ``4_cts.odb`` in a scratch
folder (4 threads each, no repair unless stated), and then take 9d88ce5
through the tree as top-r4. Times are at SS with global-route parasitics,
hold at FF. Figures that touch the SRAMs rest on their typical-only model
and are estimates.

Clock nets on the router's layers
---------------------------------

In G1 the clock nets were routed on M4 to M7 and the rest on M2 to M7, as
9d88ce5's ``top_grt.tcl`` sets it. The centre's registers arrived between
703 and 965 ps, where the tree's placement estimate had 653 to 800 ps. The
worst path has its launch 189 ps after its capture:

::

   863.9  clock network delay (propagated)   u_feeder_west.u_phase.direction[12]  (launch)
   674.8  clock network delay (propagated)   u_distance_multiplier.product_sum[15]  (capture)
   -333.5  slack (VIOLATED)

One leaf shows the cause. ``clknet_6_51__leaf_clk_regs`` spans about 40 um,
with 6.96 fF of wire at placement and 25.7 fF after global route (39.9 um on
M4, 122.6 um on M5): the gain SRAM pair blocks M1 to M4 between its sinks,
and the route goes round it.

G2 added the router's resistance-aware layer assignment
(``ENABLE_RESISTANCE_AWARE``), which puts long nets on the upper layers.
E1 and E1b instead kept the clock nets on M6 and M7 (or M5 to M7) with the
tree built on an M6 estimate.

.. list-table::
   :header-rows: 1

   * - run
     - clock layers, setting
     - overflow (gcells)
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - centre register arrivals (ps)
   * - G1
     - M4-M7
     - 139 (M6 62, M5 46)
     - -333.5
     - -139
     - 703 to 965
   * - G2
     - M4-M7, resistance-aware
     - 31
     - -310.2, -63,544
     - -71.4
     - 659 to 822
   * - E1
     - M6-M7, tree on an M6 estimate
     - 1,099 (M6 825)
     - -519
     - -253
     - 655 to 951
   * - E1b
     - M5-M7
     - 937 (M6 897)
     - -583
     -
     - 653 to 1,125

M6 already carries the buses over the tiles, so the clock cannot go there.
G2's settings went into 9d88ce5. The ORFS global-route stage on top-r3's
tree with them (r3grt) left an overflow of 5 gcells (M6 4). Its repair fixed
206 slew nets with 387 buffers in 375 s and then started on setup at
-322.4 ps, which was top-r3's ``u_sequencer.run_done`` path through the
strip, fixed at the source in top-r4 (below). It had reached -257.7 ps after
40 iterations when the session ended, and its end is not known.

The congestion map
------------------

The router's heat map cannot be saved in this install (GUI-0078), so
``make top-grt-map`` reads the guides in the database: guide length on each
layer against the tracks of each 5 um bin, less macro obstructions and the
layer adjustments. On G2 the centre's M2 to M5 are the hot part (M2 139 bins
over 0.9, worst 1.31 at (320, 115) um, M3 73, M4 36, M5 42), between and
above the SRAM columns. M6 and M7 have no bin over 0.9 (worst 0.82 and
0.59); the channels read between 0.8 and 1.0. Supply straps are not taken
off the tracks, so the figures read low where straps run.

top-r4
------

9d88ce5 from synthesis (``make top-grt FROM=floorplan NUM_CORES=8``), which
also fixes the 164 link registers of ``u_link_out`` and ``u_link_back`` in
the channels between tiles 1 and 2 and between tile 3 and the centre
(``link_anchor.tcl``). In top-r3 ``u_table_load.tab_open`` had followed the
link into the control strip.

.. list-table::
   :header-rows: 1

   * - after the tree
     - top-r3
     - top-r4
   * - registers before balancing, delayed to
     - 490.0 ps, 772.0 ps
     - 495.6 ps, 772.5 ps
   * - control strip's leaves, chain stages
     - more, with the link registers
     - 3 leaves, 33 registers, 13 stages
   * - setup before, after the tree's repair
     - -208.3, -136.1 ps
     - -176.3, -24.35 ps
   * - hold before, after the tree's repair
     - , +10.0 ps (6,212 buffers)
     - -95, -15 ps (19 buffers, RSZ-0064)
   * - Vt step: SLVT swaps, share
     - 0.73%
     - 503, 0.75%
   * - setup WNS, TNS; hold WNS after the Vt step
     - -86.8 ps, -86.8 ps; -10.3 ps
     - +20.01 ps, 0; -15.25 ps

The only setup miss of top-r3 after the tree is gone. Hold repair stopped
after 19 buffers with RSZ-0064, leaving -15.25 ps at FF on a scan input.
top-r4's global route had started when the session ended; nothing of it was
read, and its databases were lost with the machine.

tile-r5
-------

The machine was replaced between sessions, so the tile was built again from
the committed files (``make tile NUM_CORES=8``, 49 min from synthesis to its
three views, 30:12 min of it in detailed route). It repeats tile-r4: +30.48
ps of setup in the flow's final report, 251.2 ps of insertion in its slow
view. ``signoff run signoff/vps_tile.toml`` (6 threads) says **SIGNOFF
PASS**, 28 passed, with the figures that tile-r4 recorded (setup +30.5 ps,
hold +11.3 ps, 9,290.1 um2, 10.52 mW). It was not recorded again.

top-r5: M6 keeps its tracks
---------------------------

top-r5 is 9d88ce5 again from synthesis on this machine, 8 threads, with the
tile rebuilt first (tile-r5, below). Up to the tree it repeats top-r4 to the
figure: registers at 495.6 ps delayed to 772.4 ps, setup +20.01 ps and hold
-15.17 ps at FF after the Vt step, 503 SLVT cells (0.75%).

Its global route (top-r5a) left 66 gcells of overflow, all on M6 and one
track each. 49 of them lie in one row of gcells over tile 3 (y = 98.6 um,
x = 240 to 280 um), where four nets cross the tile beside the buses: the
clock leaf net ``clknet_6_1__leaf_clk_regs`` from the centre's edge to a
buffer in the channel between tiles 2 and 3, a scan net and two repair
buffers' nets. The router reported GRT-0704 (reduce M6's adjustment from 5%
to 0%). Over the tiles M6 reaches no pins, so the 5% held back for pin
access only took tracks from the buses. The detours that the overflow left
spread into the clock nets and the centre: setup read -309.4 ps before the
repair, and the repair was still at -157.6 ps after 1,600 iterations when it
was stopped.

top-r5 proper is the same ``4_cts.odb`` through the global-route stage with
M6 at 0 (13a4672):

.. list-table::
   :header-rows: 1

   * - global route stage
     - top-r5a (M6 at 5%)
     - top-r5 (M6 at 0)
   * - overflow after the route
     - 66 (M6 66)
     - 0
   * - route time (8 threads)
     - 11:50 min
     - 7:39 min
   * - repair_design: slew nets, buffers, time
     - 220, 417, 1,076 s
     - 59, 107, 95 s
   * - setup WNS before and after repair_timing
     - -309.4 ps, stopped at -157.6 ps
     - -24.7 ps, +0.06 ps (187 endpoints to 0)
   * - hold WNS at FF after repair
     - not reached
     - +10.03 ps (187 buffers)

The congestion map of top-r5's route (``make top-grt-map``,
``runs/images/top_r5_grt_map.png``) has, in its own reading of the guides,
151 bins of M2 over 0.9 (worst 1.46 at (320, 115) um), 60 of M3 and 25 of
M4, all in the centre's logic band and beside its SRAM columns, and 14 of
M6 (worst 1.02); M7 peaks at 0.71. The router's own count is 0.

Detailed route of top-r5
------------------------

``make top-final`` on top-r5's global route (8 threads) came down from
23,483 violations after the first pass to 3,556, 132 and 111 (pass 5) and
93 (passes 7 and 8), about 20 min a pass from pass 7 on, and was stopped in
pass 9. At pass 5, 82 of the 111 were M6 shorts and spacing faults over the
gain SRAM column (x = 347 to 362 um, y = 19 to 47 um), half of them against
VDD or VSS, and 10 were M4 spacing faults at the SRAMs' west-edge pins:

::

   Viol/Layer          M2     M4     V5     M6     V6
   CutSpcTbl            0      0      3      0      2
   EOL                  0      0      0      3      0
   Metal Spacing        1      8      0     41      0
   Short                0      0      0     32      0
   eolKeepOut           0      0      0      9      0

The supply shapes there are the landings of the SRAM grid's M5-to-M8 via
stacks: 54 x 600 nm on M6 at every SRAM M5 strap (2.7 um apart) under every
M8 strap (5 um apart), so that every 5 um a band of M6 across the column is
broken every 2.7 um. The nets that cross a column east-west have only M6
there, and the global route counts none of these landings (M6 resources are
the same with or without them). top-r7 (7f1cd86) took the centre's M6
straps off the SRAMs instead, but those straps already stopped there; it
routed the same database to the same counts and was stopped, and the change
was reverted (25ec577).

A scratch run of the same ``4_cts.odb`` (top-r6, not committed) instead
told the global route that M6 over each SRAM had 30% fewer tracks
(``set_global_routing_region_adjustment``). It moved traffic onto M5 and M7
(M5 demand 100,750 to 221,351, M7 98,539 to 184,252), left 1 gcell of
overflow over tile 3, 603 slew nets for the repair and setup at -326.8 ps
before repair_timing, and was stopped there.

The fix for the next run is at the cause: fewer stacks over the SRAM
columns (on every other SRAM M5 strap, or at the columns' edges), with the
drop checked at the SRAMs, or a routing blockage on M6 beside each stack so
that the global route sees it.

Not run or not read
-------------------

- top-r4's global route and its repair, detailed route and sign-off (top-r5
  repeats top-r4 up to the tree).
- The top's detailed route to zero, the ECO stage, its final stage and sign-off.
- r3grt's end.
- The structural clock trunk of the plan (a matched trunk from a centre
  root) is not built; the tree still reaches tile 7 and the centre's
  registers by delay chains from the west pin (772.5 ps).
