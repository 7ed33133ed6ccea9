Top: SRAM columns hung from the north edge, top-r10
====================================================

top-r8's detailed route stalled with M6 shorts over and beside the gain
SRAM column (``runs/top_r8.rst``): with the five columns standing on the
south edge of the centre, about 1,000 nets had cells on both sides of the
middle column below the SRAMs' tops, and over an SRAM M6 is the only layer
that runs east-west. top-r10 moves the columns so that fewer nets must
cross them, and is built from the floorplan on (8 threads,
``make top-grt FROM=floorplan``, then ``make top-final``). Setup is at SS
with the flow's parasitics, hold at FF. Figures that touch the SRAMs rest
on their typical-only model and are estimates.

Where the crossing nets come from
---------------------------------

In top-r8's ``4_cts.odb``, cells were given the module of the named nets
around them (the netlist is flat; a cell takes the most frequent module of
its neighbours, repeated until no cell changes). The nets with cells on
both sides of a column and all of them within its height, so that no route
goes round it (a scratch script), by module:

- The residual collector (``u_res_collect``, 6,600 cells) spread over the
  whole width of the centre's south band (x = 296 to 452 um, y = 14 to
  43 um): it sums the residual buses of all eight tiles, whose pins are on
  the tiles' south edges. 107 to 175 of its own nets crossed each column,
  and with the residual and visibility bus registers (``u_res_bus``,
  ``u_vis_bus_*``) and the egress it made up most of the crossings; the
  median crossing net lay at y = 32 to 41 um.
- The rest were the feeders' own nets and the sequencer's answers to them.

So the south band of the centre, which every tile's residual and
visibility traffic enters, was the band that the columns cut.

The fix: columns hung from the north edge
-----------------------------------------

``top_macros.tcl`` now hangs each column from the north edge of the core
(SRAMs at y = 58.32 to 142.32 um), which leaves the south band, 56 um
high, free of SRAMs across the whole centre. A column may be mirrored (MY),
which puts the SRAM's pins on its east edge; the rows stop 1.296 um from
the pin side and 0.432 um from the other side (the east-edge M4 faults of
top-r8), and a row piece under 2 um between two SRAMs is dropped (two end
caps on top of each other failed DPL-0033 in a scratch run with the SRAMs
1 um apart). ``scripts/check_floorplan.tcl`` accepts R0 or MY for an SRAM
and looks for the pin channel on the pin side; ``make top-floorplan-cases``
turns one SRAM to R180 and the check fails on it, as it should.

Seven arrangements were placed and globally routed in scratch folders from
the same synthesis (4 threads each, the committed flow to ``3_place.odb``
with a scratch copy of ``top_macros.tcl``, then one global route with the
flow's layer adjustments and no repair, and the congestion map of
``grt_map.tcl``). Crossings are counted as above, west to east:

.. list-table::
   :header-rows: 1

   * - scratch run
     - columns
     - crossing nets a column
     - overflow (gcells)
     - worst M6 bin, centre
     - wirelength (um)
   * - v0
     - top-r8's: on the south edge, all R0
     - 753, 787, 892, 597, 319
     - 0
     - 0.80 at (385, 0)
     - 858,531
   * - v1
     - top-r8's order, hung from the north
     - 452, 514, 570, 474, 152
     - 2
     - 0.69 at (450, 25)
     - 839,051
   * - v2
     - top-r9's order (bank 0 MY facing bank 1), hung from the north
     - 390, 493, 473, 462, 173
     - 1
     - 0.70 at (455, 20)
     - 823,357
   * - v3
     - v2 with the staging column on the south edge
     - 358, 497, 530, 427, 300
     - 7
     - 0.74 at (435, 30)
     - 814,230
   * - v4a
     - table block in the middle (two facing pairs), staging at the east end
     - 484, 425, 425, 489, 179
     - 4
     - 0.68 at (450, 20)
     - 821,404
   * - v4b
     - table block in the middle, staging (MY) at the west end
     - 339, 422, 432, 432, 450
     - 0
     - 0.69 at (305, 15)
     - 813,275
   * - v4d
     - table block and staging column together in the middle
     - 456, 459, 459, 439, 439
     - 2
     - 0.70 at (460, 20)
     - 817,368

Every arrangement hung from the north halves the crossings of the worst
column (892 to 570 or fewer). v4b has the fewest crossings on its worst
column, the only zero overflow of the hung ones and the shortest wire, and
is the one committed: the staging column (residual under visibility, MY)
against the centre's west edge, then a block of the four table columns in
the middle of the rest, baseline bank 0 (MY) facing bank 1 across a 14 um
channel, bank 1 back to back with the gain banks (MY), which face the
source list across another 14 um channel. The feeders' own nets are now
the largest group that crosses (up to 197 a column), since the placer
spreads each feeder into the channels.

Supply pins of the repeater stations
------------------------------------

The floorplan check on top-r10's ``3_place.odb`` failed on 5,064 supply
pins: the VDD and VSS pins of all 2,532 repeater stations were on no net.
``stations.tcl`` marks the stations dont_touch, and ``global_connect``
skips dont_touch instances (``ODB-0383``), so no stage had joined them.
The new ``supply_connect.tcl`` runs ``global_connect`` and then joins the
supply pins of dont_touch cells by their type; it replaces the plain
``global_connect`` after detailed placement, after the tree, and twice in
the ECO stage. top-r10's own placement and tree ran before it, so its
stations are joined in its ECO stage. On a copy of top-r10's
``5_1_grt.odb`` it joined 5,064 pins and the floorplan check passed.

Tree, global route and repair
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-r8 (4b33bab)
     - top-r10
   * - after the tree and the Vt step: setup, hold at FF
     - +20.07 ps, -16.34 ps
     - +14.48 ps, -10.09 ps
   * - SLVT cells
     - 463 of 66,228 (0.70%)
     - 516 of 66,559 (0.78%)
   * - crossing nets a column in ``4_cts.odb`` (as above)
     - 773, 805, 971, 725, 370
     - 348, 431, 438, 438, 464
   * - global-route overflow
     - 0
     - 1 gcell in the first pass (M6 over tile 3 at (250.2, 53.0) um,
       capacity 4, usage 5); no congestion reported by the incremental
       routes after the repairs
   * - repair_design: slew nets, buffers
     - 95, 193
     - 33, 85
   * - setup before and after repair_timing
     - -18.9 ps, -3.45 ps
     - 118 endpoints, +0.16 ps
   * - hold at FF after repair
     - +10.00 ps (287 buffers)
     - +4.28 ps at ``u_tile_4/op_data[51]`` (19 buffers; RSZ-0064: not
       all within the 10 ps margin)
   * - congestion map: M6 bins over 0.9, worst
     - 1, 0.91 at (345, 35) um, where the route stalled
     - 0, 0.84 at (290, 140) um (the op buses over the staging column's
       north-west corner); in the south band 0.72 at (450, 25) um

The map is ``runs/images/top_r10_grt_map.png``.

Detailed route
--------------

``make top-final`` (8 threads) routed it in 61 minutes (top-r8 was stopped
after more than two hours):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 29
   * - top-r8 violations
     - 24,488
     - 3,819
     - 2,619
     - 561
     - 292 at pass 10, 264 at pass 13, stopped
   * - top-r10 violations
     - 21,979
     - 3,031
     - 74
     - 13
     - 2 from pass 6 to the last

The two that stayed are M4 spacing faults at the seams of the two stacked
columns, the only places where two SRAMs touch:

::

   violation type: Metal Spacing
     srcs: inst:u_res_stage.u_macro net:u_vis_dist.stage_read_data\[0\]
     bbox = (307.4320, 100.3200) - (307.4560, 100.3680) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_gain_tab_0.u_macro net:gain_tab_1_read_data\[0\]
     bbox = (408.0880, 100.3200) - (408.1120, 100.3680) on Layer M4

The wire to the lowest pin of the upper SRAM runs on M4 between 0 and
48 nm above the lower SRAM's top edge, where the lower SRAM's M4
obstruction ends. ``top_macros.tcl`` now stands stacked SRAMs 2.16 um
apart and cuts the rows in the gap (top-r11).

Timing on the routed wires
--------------------------

The ECO stage extracts the routed layout (OpenRCX) and reads, before its
repair:

::

   eco: before slow setup  -146.53 ps (TNS  -3747.94), hold   -84.80 ps (TNS   -130.36)
   eco: before fast setup   237.75 ps (TNS      0.00), hold  -143.79 ps (TNS  -7343.34)

``eco.tcl`` now prints the worst paths at this point with their clock paths
expanded. Both misses are between ``clk`` and ``axil_clk``:

- setup at SS, -146.5 ps, from ``u_axil_slave.req`` (axil_clk, clock pin
  at 934.2 ps) to ``u_regs.rho[19]`` (clk, clock pin at 1680.2 - 943 =
  737.2 ps);
- hold at FF, -143.8 ps, from ``scan_en`` (its budget counted from clk's
  mean register arrival, 448.8 ps at FF) to ``u_axil_slave.req_wdata[3]/SE``
  (axil_clk, 679.9 ps at FF).

The axil_clk registers are clocked about 200 ps (SS) and 230 ps (FF) after
clk's. The 13-stage chain that ``clock_balance.tcl`` builds from the
``s_axil_aclk`` pin reached the root of the axil_clk tree at 868.4 ps at SS
on the extracted wires, where the tree stage had it at 782.9 ps against a
target of 772.5 ps; its stages, each driving about 115 um of wire, are
slower on the extracted wires than in the estimate that balanced them, and
the register tree under that root adds another 66 ps. This is top-r8b's
-115 ps hold at ``u_axil_slave``, read now. It is design review finding
RF-5 (a tree balanced by chains rather than by its structure), still open.

The ECO's repair brought setup to +2.52 ps (63 endpoints repaired) and hold
to +6.06 ps (232 endpoints, 523 buffers), on the ECO's own parasitics.

The ECO's route (4 threads, the Makefile's ``ECO_THREADS``) took the wires
off the 963 changed nets and the 2 nets of the route's faults, and routed
them among the kept wires: 1,865 violations after its first pass, 537, 524,
482, then 481 from the fourth pass to the thirtieth, in 63 minutes. The
ECO stage stopped on them, as it is written to. 315 of the 481 are shorts
between two signal nets, spread over the whole die, most of them between a
kept net and a rerouted one, for example

::

   violation type: Short
     srcs: net:net68 net:net299
     bbox = (2.8440, 31.9110) - (2.8620, 31.9570) on Layer M3

with 123 end-of-line keep-out, 18 spacing, 15 cut-spacing and 9
end-of-line faults. top-r8b's ECO route had stopped the same way at 720.
A route that leaves a fault in place for 26 passes does not move the kept
wire; the ECO now has ``ECO_ROUTE_ALL=1``, which takes every net's wire off
so that its route starts from the guides as the flow's own does, and
``ECO_ALLOWED_VIOLATIONS`` (default 0), which lets a run whose faults are
known go on to its final stage so that sign-off can read it.

top-r10's ECO was run again with both (``ECO_ROUTE_ALL=1
ECO_ALLOWED_VIOLATIONS=10 make top-final FROM=eco ECO_THREADS=8``, the two
seam faults being known). A first start of that command rebuilt the
floorplan's macro and tap-cell steps of top-r10's folder, since the stack
gap had changed ``top_macros.tcl``; it was stopped in the power-grid step,
before any later result was written, and the later results were touched
back into their order, so the ECO read top-r10's own routed database.

That run's repair was the same as the first one's (538 cells, 523 hold
buffers). Its route of all 69,249 nets took 21,704, 2,821, 1,947, 77, 10,
10 and then 2 violations to its thirtieth pass (8 threads, 64 minutes):
the two seam faults again, and nothing else. The ECO then read on its own
extraction of the new routes:

::

   eco: after  slow setup   -37.32 ps (TNS   -305.27), hold    13.44 ps (TNS      0.00)
   eco: after  fast setup   233.73 ps (TNS      0.00), hold   -42.76 ps (TNS   -218.81)
   eco: after  violations: slew 1, capacitance 0

so the full route moved the wires that the repair had been judged on, and
the clk/axil_clk crossings miss again by tens of picoseconds; an ECO whose
route moves every wire needs a second repair on its own result. The final
stage ran on it (``runs/images/top_r10_final.png``). ``make hop-table`` on
the final netlist and SPEF: worst hop 107.6 ps and 197.2 ps of slew, on the
residual buses.

Repeater stations per hop (RF-2)
--------------------------------

``make hop-table`` (``scripts/hop_table.tcl``) reads a routed netlist and
its SPEF in OpenSTA at SS and lists every station hop: from a station's
input pin to the next pin on its chain, the difference of the latest
arrivals, and the latest slew at the hop's end. On top-r10's routed
database before the ECO (its netlist written from ``5_3_fillcell.odb``
without the fill and tap cells, and the ECO's extraction of it): 3,588 hops
on the 2,532 stations, worst by bus:

::

   bus                                hops    worst delay    worst slew
   east_tile_op_data                   896        90.7 ps      160.0 ps
   tile_res_data                       960       113.1 ps      202.1 ps
   u_op_bus_west.sink_data             896        82.9 ps      128.9 ps
   u_vis_bus_west.sink_data            336        84.9 ps      136.4 ps
   east_tile_vis_data                  336        90.7 ps      178.3 ps
   tile_vis_credit                      20       102.6 ps      181.0 ps

The worst hop is 113.1 ps and the worst slew at a hop's end 202 ps, both
on the residual buses. The hops are between stations of one bus; the first
hop, from the bus's register to its first station, is not in the table.

Sign-off of top-r10's final layout
----------------------------------

``signoff run signoff/leman_vps.toml`` (8 jobs) on the final layout. The
groups that had reported when this record was written:

- pass: size, placement, grid, structure, crossings, design, parasitics,
  corners, bench, coverage, macros, exceptions, constrained, sdc, lvs, and
  now equiv, gatesim and power, whose pending rows (open since release-1's
  gated SRAM clocks) are removed, as sign-off asks. LVS passing includes
  the stations' supply pins (RF-15).
- slack: setup -37.3 ps at SS (62 of 21,214 endpoints, worst
  ``u_vis_dist.west_vis_data[4]`` to ``u_axil_slave.s_axil_rdata[0]/SI``),
  hold -42.8 ps at FF (17 endpoints, ``u_link_back`` to
  ``u_regs.ack_rdata[25]``) and -17.6 ps at TT: the clk/axil_clk and
  strip/centre crossings of RF-5.
- ir: static drop 3.07% on VDD (at u_tile_4_clock_2, (287.4, 114.2) um)
  and 3.29% on VSS (at (401.3, 57.8) um, just below the hung columns),
  against 2.5%; SRAM power is the kit model's, so these are estimates.
- routing: the 2 seam faults and 5 shorts of VSS rails on M2 to the SRAMs'
  obstructions at their lower edges (y = 58.325 um): the rows ran up to the
  hung columns, and the rail at the top of the last row lies half under the
  SRAM. c21390b cuts the rows 2.16 um below each SRAM too; not yet in a
  routed top.
- clocks: the port registers' skew, ``u_regs.irq`` 127.6 ps from the mean
  at SS (2 of 440 over 47 ps).
- electrical: 1 pin over 320 ps of slew at SS (325.9 ps).
- rtl: 1,666 of 9,598 registers' next states still differ from the RTL.

The run ended ``SIGNOFF FAIL leman_vps (not signed off): 17 passed;
failed: gatesim, equiv, power, drc, levels, goals, record; open: rtl,
routing, ir, slack, clocks, electrical``. gatesim, equiv, power, drc,
levels and goals failed only because their pending rows had nothing left
under them; those rows are removed. The deck ran on 228 of the die's 1,140
windows and found nothing there (93,076 markers in 16 rules that stock
blocks break too are not judged); the rest of the die is not drawn. record
fails because the figures differ from release-1's in ``runs/signoff.csv``;
they are recorded with ``--record`` only on a pass.

top-r11: the stack gap, judged at global route
----------------------------------------------

The committed floorplan of c21390b (stacked SRAMs 2.16 um apart) was built
in a folder of its own from top-r10's synthesis (8 threads). After the tree
and the Vt step setup was +18.02 ps and hold -4.72 ps (474 SLVT, 0.72%);
the first global route left 3 gcells of overflow. The clock balance put 41
registers on 4 strip leaves (top-r10: 27 on 3), and after the global route
hold at FF stood at -232.1 ps at ``u_link_out...data[37]`` through 480
passes of the hold repair (TNS from -22.5 to -13.7 ns). It was stopped
there and not routed. Its cause was not read; that the strip's leaves took
14 more registers than in top-r10 points at the clock balance (RF-5), but
was not checked.

Open
----

- A final top without the seam faults and rail shorts (c21390b's floorplan),
  an ECO that repairs again after its full route, and sign-off to its
  verdict with ``--record``.
- IR at the top: 3.07% and 3.29% against 2.5%.
- The clock chains: axil_clk arrives 200 to 230 ps after clk on the
  extracted wires (RF-5).
