top-r16: the strip's and the west channels' chains on the register tree
=======================================================================

8 threads. top-r16 is 7fba04d's clock (``clock_balance.tcl`` and
``clock_retap.tcl``) on top-r15's placement: stages 1 to 3 were copied from
top-r15's build into a worktree whose flow files equal main's at b2dabe1,
and the run started at the clock tree. The machine was shut down during its
detailed route; its build folder was lost with it, the congestion map's
picture included, so nothing below can be read again. Its figures are the
flow's own logs as they stood.

Cause
-----

In top-r15 the control strip's, the west channels' and ``axil_clk``'s
registers hang on delay chains that start at the clock root and share no
stage with the centre's register tree. Each chain is matched to the tree
on the placement estimate; after the route and again after extraction the
chains and the tree move apart (channel 2 at 870.3 ps against the tree's
785.7 ps in the ECO's first extraction at SS, strip 950.1, channel 1 963.3,
``axil_clk`` 883.8), and every path between them pays the difference plus
5% OCV on two unshared paths (RF-5).

Change (7fba04d)
----------------

- The strip's chain and the two west channels' chains start on a stage of
  the register tree (a tap) rather than at the root, so that the stages
  above the tap are shared with the centre's registers.
- The tiles' delay chains start on a stage of the tree's own delay chain
  where one is within reach, the stages below the tap counted.
- ``axil_clk``'s clock is a replica of the strip's clock path (15 stages)
  that drives the ``axil_clk`` tree's leaves, mended by ``axil_delay``
  stages or by trimming the replica's top.
- The re-tap of a later stage moves a load only to a stage within 40 um.

Clock tree (4_1_cts)
--------------------

About 21 minutes. The register tree is built to a 762 ps target; the
tree's delay chain has six stages. The strip taps ``clkbuf_0_clk_regs``
(488 ps, 223 um away) and keeps four stages; channels 2 and 1 tap
``clkbuf_1_0_0_clk_regs`` (537 ps) with four and three stages. The
``axil_clk`` replica came to 720.4 ps and two ``axil_delay`` stages brought
it to 781.8 ps. Tiles 0 to 3 tap the tree's chain (stages 1, 3, 4 and 4);
tiles 4 to 6 stay on the root.

.. list-table:: Mean clock arrival (ps) after the tree's repair, SS / FF
   :header-rows: 1

   * - group
     - top-r16
   * - register tree
     - 785.1 / 473.2
   * - strip
     - 768.7 / 468.3
   * - channel 2
     - 794.6 / 479.3
   * - channel 1
     - 748.2 / 457.3
   * - ``axil_clk``
     - 783.2 / 473.8
   * - tiles
     - 502 to 577 (SS)

After the tree: setup +0.21 ps (SS), hold +4.25 ps (FF); top-r15 read
+11.78 / -11.01. 6,375 hold buffers for 3,681 endpoints (top-r15: 6,770);
675 SLVT cells (1.01%).

Global route (5_1_grt)
----------------------

31.6 minutes. The first pass left 2 gcells of overflow on M6; after the
repair's incremental route, 3 gcells with an overflow of 1 each on M6 over
tile 3 (x 231 to 251 um, y 53 and 108 um). The detailed route was started
on that, against the rule of RF-1 that no detailed route starts with
overflow. The repair took setup from -31.3 to +0.047 ps and hold from
-58.2 ps (``u_regs.rho[10]``, clocked from channel 1) to +10.0 ps with 198
buffers (top-r15: 129).

.. list-table:: Mean clock arrival (ps) on the global route's estimate, SS
   :header-rows: 1

   * - group
     - top-r15
     - top-r16 (SS / FF)
   * - register tree
     - 704.2
     - 761.5 / 454.1
   * - strip
     - 662.2
     - 764.3 / 464.6
   * - channel 2
     - 682.1
     - 778.1 / 465.5
   * - channel 1
     - 668.4
     - 791.7 / 488.9
   * - ``axil_clk``
     - 660.0
     - 718.4 / 424.1
   * - tiles
     - not recorded
     - 450 to 610 (tile 6 at 610)

The strip and the channels now sit within 30 ps of the tree on the global
route's estimate (top-r15: 22 to 42 ps before it), but ``axil_clk`` lands
46 ps before the strip: its replica does not follow the strip's path once
the wires are routed. ``make top-grt-map``: M6 worst bin 0.85, none over
0.9; M7 0.55; M2 124 bins over 0.9 (worst 1.25), M3 33, M4 40 (worst 1.40
at (400, 100) um), M5 27.

Detailed route (5_2_route)
--------------------------

Started at 00:02 UTC: 21,684 violations after the first pass, 2,851 after
the second, 1,952 after the third (61 minutes in). The machine was shut
down before the fourth pass ended; no routed database, extraction, ECO or
sign-off exists for top-r16. Whether the taps hold the chains to the tree
after extraction, which is what RF-5 asks, was not seen.
