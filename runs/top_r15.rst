top-r15's route, ECO and sign-off, and tile-r7
==============================================

8 threads unless said. top-r15 is the SRAM straps of 1348aa2 on 8f6b502,
in the worktree of ``runs/top_r14.rst`` (floorplan to global route there),
with main's ``eco.tcl`` and ``pin_metal.tcl`` copied in before its ECO
(81ce19d and ef53a7f); its other flow files equal main's at 81ce19d.

tile-r7: the tile from a fresh clone
------------------------------------

A fresh clone of 735546a with an empty ``build/``, ``make tile
NUM_CORES=4`` (1 h 28 min, the detailed route 66 min), then
``signoff run signoff/vps_tile.toml -j 3`` (23 min), while top-r15 routed
on 8 threads beside it.

- The ECO's first round (the placement estimate of 343ba96 under the
  extraction) found no setup or hold to repair and changed nothing:
  +30.48 ps setup at SS, +11.30 ps hold at FF.
- SIGNOFF PASS, 28 passed: setup +30.5 ps (SS), hold +11.3 ps (FF),
  9,290.1 um2, 27,945 synthesized cells, power 10.518 mW. Not recorded
  (``--record`` not given).
- The final netlist and the SS view are byte for byte those of the tile
  that top-r14 and top-r15 use (tile-r4's layout, rebuilt as tile-r5 and
  tile-r6): the tile repeats at 4 threads as at 8.

top-r15: detailed route
-----------------------

From the kept global route (0 overflow; +0.04 ps setup at SS and +10.02 ps
hold at FF after its repair), alone on the machine but for tile-r7: 23,816,
3,398, 2,592, 188, 9, 2, 2 and 0 violations in 1 h 13 min, 25.2 GB peak.
The run of the last session had been killed for memory in its fifth pass
while sign-off, the hand-off and a local CI shared the machine.

top-r15: the ECO's order of estimate and re-tap
-----------------------------------------------

343ba96 gave the repair an estimate of the new nets' wires under the
extraction, but top-r15's round 1 stopped three times before it repaired
anything:

1. ``estimate_parasitics -global_routing``, the SPEF read over it, then the
   re-tap: ``repair_design`` stopped on EST-0104 (inconsistent parasitics
   state). The re-tap removes chain stages with their nets, and the
   estimator then holds nets marked stale.
2. The estimate made again after the re-tap's global route: EST-0104 again.
3. The re-tap first (with no estimate made, as in top-r14), then the global
   route's estimate and the SPEF: ``repair_design`` stopped on RSZ-0074 (a
   net's global route reached 1 of its 3 pins).

81ce19d re-taps before any estimate and makes the placement's estimate
(Steiner trees) at both levels, then reads the extraction over it. Round 1
then ran: 5 buffers on 3 slew nets, no setup to repair, 144 hold endpoints
mended with 21 buffers (+6.02 ps on the estimate).

top-r15: ECO rounds
-------------------

.. list-table::
   :header-rows: 1

   * - top-r15, each line on the extraction of its own route
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins
   * - routed, before the ECO
     - -16.79
     - -76.18
     - -121.40
     - 6
   * - round 1: re-tap of 10 tap nets, 287 new or resized cells, every
       net routed (0 violations after 8 passes, 24,087 at the first)
     - +8.21
     - -77.60
     - -129.94
     - 7
   * - round 2: 3 slew buffers and 1,178 hold buffers (1,181 new cells;
       the repair's last pass reports 225), every net routed (0 violations
       after 8 passes, 25,069 at the first)
     - -233.32
     - +24.10
     - -12.95
     - 25

Round 1's repair had reached +6.02 ps hold on its estimate; its route left
-129.94 ps at FF. The re-tap had moved channel 2's leaves by one or two
stages against the tree's mean of 785.7 ps (late, SS); after the route the
tree's mean read 750.4 ps and channel 2's 903.5 ps (870.3 before), so its
114 registers came 153 ps after the tree. As in top-r14, a tap's delay
rests on wires that only the route decides, and a tree balanced by
structure (RF-5) is still not built.

Each route of every net took about 55 minutes at 26.7 GB; the stage ran
from 19:06 to 21:16, the final stage included.

Why round 2 lost setup
~~~~~~~~~~~~~~~~~~~~~~

The ECO's own report on round 2's extraction (a scratch session on
``5_4_eco_r2.odb`` with its SPEF and the flow's SDC): the three worst
setup paths at SS end on channel 2's link registers
(``u_link_back.g_registers.g_stage[1]``), clocked by ``channel_2_leaf_*``
after twelve chain stages. Two are the scan links from ``g_stage[0]``
(-233.3 and -183.0 ps into ``SI``), one a functional path from
``core_rst_n`` into ``control[7]`` (-156.4 ps). Sign-off times the first
in its func mode too (below).

.. code-block:: text

     1   29.9  250.5   77.7 1416.3 ^ hold23085/Y (BUFx2_ASAP7_75t_R)
     1    0.8   26.0  189.0 1605.3 ^ hold17015/Y (BUFx2_ASAP7_75t_R)
     ...
     1   34.3  282.0  107.9 1769.9 ^ hold23087/Y (BUFx2_ASAP7_75t_R)
     1    0.6   23.9  143.7 1913.6 ^ hold17016/Y (BUFx2_ASAP7_75t_R)
                            -233.3   slack (VIOLATED)

The path's hold buffers stand in the channels between the tiles (x = 151,
218 to 221 and 289 um) and each drives the wire over a whole tile, 67 to
70 um: 250 to 282 ps of slew and 190 ps of delay a hop, which the
repair's estimate did not hold. Round 2's hold buffers landed there
because the channels near their loads were full. In the final database
8,358 cells are hold buffers (7,180 before round 2); 541 of them drive a
net over 30 um of half-perimeter (416 before round 2).

The hold misses that these buffers repair come from the chains' clock:
channel 2's registers arrive 60 to 150 ps after the tree at SS. The
re-tap cannot hold them, since a tap's delay changes with the route
(top-r14 and top-r15 alike), and the hold repair then strings buffers across
the tiles. RF-5's structural tree remains the fix at the cause.

top-r15: sign-off
-----------------

``signoff run signoff/leman_vps.toml -j 8`` on the final layout (41 min,
drc most of it), with the tile's sign-off folder linked into the
worktree's ``build/``: SIGNOFF FAIL, 25 passed.

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/clk: 0.081837 ns (at most 0.04715), strip_stage_rst_n$_DFF_P_/CLK at 0.7837, mean 0.7018
   FAIL  ir      nothing fails under the pending row leman_vps:ir: remove the row
                 (VDD 2.47% at u_tile_0_delay_7 (3.7, 127.7) um, VSS 2.38% at u_tile_3_delay_5 (3.7, 128.0) um, ir/*.log)
   OPEN  slack   setup/func/SS: -0.23332 ns, g_stage[0].g_data.data[35] QN to g_stage[1].g_data.data[35] SI; 16 of 21272 endpoints miss
                 hold/func/FF: -0.012937 ns, u_axil_slave.req_word[2] to u_regs.rho[2]; 13 endpoints miss
   OPEN  electrical  slew/func/SS: 25 pins over; worst hold19438/A 0.5752 ns, place11860/A 0.4595 ns (at most 0.32)
   FAIL  record  power_mw not in runs/signoff.csv (no --record on a failing run)
   figures: synth_cells=54900 die_area_um2=1.0991e+05 cell_area_um2=9703.8 power_mw=157.65 setup_slack_ns=-0.23332 hold_slack_ns=-0.012937

- IR passes at both rails: the M7 straps of 1348aa2 took VSS from 2.535%
  at ``u_gain_tab_1`` (top-r14) to 2.38%, and the worst drop moved to the
  west edge, where the tiles' clock delay chains stand (x = 3.7 um). VDD
  reads 2.47%, within 0.03 points of the limit. Power and drop rest on
  the SRAMs' typical-only model and are estimates.
- routing, drc (the windows drawn), lvs, equiv, gatesim, rtl, bench,
  mutants and power pass; power 157.65 mW at TT (top-r14: 157.46).
- clocks fails on port skew: the strip's ``strip_stage_rst_n`` register is
  82 to 93 ps from the port registers' mean at SS, TT and FF; round 1's
  re-tap moved the strip's leaves two or three stages (top-r14 passed
  this check).
- slack and electrical stay open, worse than top-r14 (-47.5 ps setup,
  -6.7 ps hold, 2 slew pins), from round 2's hold buffers above.

top-r15 is not a better top than top-r14 in timing; it is the first whose
IR passes. The next top run needs a clock that does not rest on chain taps
(RF-5): without it the ECO trades hold against setup through buffers in
the channels.
