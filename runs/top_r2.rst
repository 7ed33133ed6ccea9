tile-r3, tile-r4, top-r2, top-r3 and the clock-tree experiments: the new outline and the stations
=================================================================================================

The first runs at the die-area goals of the limits (tile 9,300 um2, top
110,000 um2), with repeater stations on every bus between the centre and the
tiles and the residual bus registered at the centre. Setup at SS, hold at FF,
from the flow's logs or from scratch sessions on the stage databases
(placement parasitics, flow SDC, 5% derates); none of them is a sign-off
figure. Figures that cross an SRAM rest on its typical-only model and are
estimates.

tile-r3
-------

``make tile NUM_CORES=8`` at 7eeeb5f's tile inputs (the tile's own files did
not change after it): 65.664 x 141.48 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (65.664 x 147.42 um)
     - tile-r3 (65.664 x 141.48 um)
   * - utilization after the tree, final
     - 55.5% final
     - 56%, 58% (5,123 um2)
   * - Vt step: SLVT cells, setup WNS after it
     - 21, +31.0 ps
     - 14, +36.3 ps
   * - detailed route
     - 35:52 min, 0 violations, 141,792 um
     - 33:05 min, 0 violations, 141,176 um
   * - final setup WNS (flow)
     - +21.8 ps
     - +31.8 ps, TNS 0
   * - views: worst slack in the FF session (no derates)
     - not recorded
     - hold +16.5 ps

The tile's hold ECO stage was not part of this run.

tile-r4 (94f7aa3): signed off
-----------------------------

tile-r3's sign-off failed only on ``scan_in[0]`` meeting its chain's first
flop with no buffer (electrical, port_buffers) and on the figures recorded
for the old outline. tile-r4 redid the tile from placement with the buffer
that ``scan_stitch.tcl`` now puts on such a port, then the ECO stage and the
final stage.

- The ECO stage with the flow's hold margin (16 ps) added 264 hold buffers
  where hold was +11.3 ps at FF; their routes left 86 violations and the
  stage failed, which stopped ``make``. With ``ECO_HOLD_MARGIN = 6`` it found
  nothing to change (0 cells, 0 nets). That run used the ECO script of
  f410e08; the later script, which also routes the changed nets when there
  are some, was committed after it and did not run on tile-r4.
- ``signoff run signoff/vps_tile.toml --record`` (10 threads, 9 min):
  **SIGNOFF PASS**, 27 passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile-r4
   * - setup slack, SS / TT / FF
     - +30.5 / +151.8 / +200.2 ps
   * - hold slack, SS / TT / FF
     - +26.5 / +22.6 / +11.3 ps
   * - clock latency, skew, port skew (SS)
     - 258.2 ps, 38.1 ps, 11.3 ps
   * - die, utilization
     - 9,290.1 um2 (goal 9,300), 57.8%
   * - power on the workload (TT), IR drop
     - 10.52 mW, 0.36% (2.5 mV)
   * - wire, vias, DRC
     - 140,360 um, 309,057, 0
   * - mutants
     - 96.7% (control 100%)

top-s1: stations and the table loader (scratch)
-----------------------------------------------

Placement only, in a scratch folder, with a LEF written from tile-r3's
``4_cts.odb`` and release-1's tile Liberty.

- ``stations.tcl`` placed 2,564 BUFx4f on 832 nets; 16 pairs overlapped,
  since the east chains' scan inputs crossed the west channels at the same
  ranks as the west wires. A wire now moves one place inward when its place
  is taken, and nets with a port get no station (2,532 on 824 nets).
- With the stations set dont_touch, timing-driven global placement stopped
  at once: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  u_vis_bus_west.sink_data[47]`` after ``ODB-1211 Load pin 'station_1852/A'
  is dont_touch``. The nets into the stations are dont_touch too now.
- After placement the worst path was ``s_tab_tvalid`` to
  ``u_table_load.tab_open`` (-138.5 ps): the register sat in the control
  strip, 460 um from its pin. A fence over the table loader's registers made
  global placement diverge (HPWL 0.38 m to 22 m from iteration 300, overflow
  back to 0.84); fixing tab_open beside its pin moved the miss to
  ``tab_open`` to ``u_sequencer.run_start`` (-246.5 ps before repair in
  top-r2, through logic that the strip's link registers hold in the strip).
  That is the result top-c8 had already shown; the fix was taken out again
  and is not in any later run.

top-r2 (7eeeb5f, 10 threads, stopped at global route)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 2,532 stations; repair: 898 buffers on 170 nets; one slew miss left
       (on tab_open's wire)
   * - clock tree
     - tile insertion 250.5 ps (tile-r3's view); registers at 536.5 ps,
       delayed to 772.0 ps by tile 7's branch (8 stages); strip 323
       registers at 666.4 ps; 7 SRAM clock pins on their own buffers
   * - repair after the tree
     - setup -246.5 to -102.5 ps (``u_sequencer.run_start``, from
       tab_open); 1,406 hold buffers, hold left at -24.6 ps
       (``u_table_load.port_data``)
   * - Vt step
     - 796 swaps, SLVT 1.14%; setup -162.7 to -98.1 ps, TNS -3,577 ps; hold
       -20.4 ps, 2,105 swaps refused for hold
   * - global route
     - 7:16 min; overflow 238 (M6 157, M4 62, M7 11, M5 7, M2 1), 991,057 um
   * - repair after global route
     - repair_design 610 s: 175 slew misses, 311 buffers; setup then
       -395.8 ps, TNS -61,182 ps; repair_timing at -275 ps after 1,330
       moves, stopped there (no detailed route with that setup)

The table loader's port registers show the cause of the worst paths after
the tree. Their hold at FF is against a 0 ps minimum input delay counted from
the mean clock arrival, and their clocks came 57 ps later than the mean at FF
(577 against 520 ps) but on the mean at SS. Hold repair put nine buffers ahead
of each input, and those cost up to 98 ps of setup at SS:

::

   u_table_load.port_data[121]$_DFFE_PP_/D  1698.85  1796.99  -98.14 (VIOLATED)
     800.7  800.7   clock network delay (propagated)
     424.0 1224.7 v input external delay
     ... hold16594, hold16282, hold16595, input140, hold16283, hold16596 ...

The registers' clock arrivals spread 172 ps at SS (688 to 861 ps). The
latest hang on leaves that drive long wires; one leaf buffer took 180 ps:

::

   744.13 ^ clkbuf_5_31_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
   924.58 ^ clkbuf_leaf_239_clk_regs/Y (BUFx24_ASAP7_75t_L)
   926.04 ^ u_table_load.tab_wr_data[95]$_DFFE_PP_/CLK

Clock-tree experiments
----------------------

From top-r2's ``3_place.odb``, 4 threads each: the tree and the flow's
balancing (``pre_cts.tcl``, ``clock_balance.tcl``) without repair, then the
registers' arrivals and the worst slack before repair.

.. list-table::
   :header-rows: 1

   * - run
     - tree builder arguments beyond the flow's
     - arrivals at SS (min, mean, max)
     - setup, hold before repair
   * - A
     - none (as top-r2)
     - 688, 743, 861
     - -246.5, -159.7
   * - B
     - ``-balance_levels``
     - 688, 743, 861 (no change)
     - -246.5, -159.7
   * - C
     - clusters of 20 within 30 um
     - 688, 745, 837
     - -262.3, -129.6
   * - D
     - clusters of 16 within 20 um, a buffer every 60 um
     - 675, 708, 791
     - -206.8, -101.0
   * - E
     - clusters of 12 within 15 um, a buffer every 60 um
     - 663, 714, 802
     - -182.6, -84.0
   * - F
     - clusters of 16 within 20 um, a buffer every 40 um
     - 698, 749, 821
     - -252.2, -127.9

E goes into the flow. The latest registers left are on the east side of the
centre (the east operand bus, 776 ps mean against 714), which the tree
reaches last from the west pin, and the chain that delays the register tree
to tile 7's branch (5 stages of about 56 ps) stays. Neither is fixed here.

top-r3 (10 threads, stopped at global route)
--------------------------------------------

7eeeb5f with tab_open free again, the tree builder's clusters of experiment E
(``CTS_ARGS``), and the power grid whose stacks from M5 to M8 keep to 8 rows
of cuts, under M8 straps of 0.8 um on a 10 um pitch (``top_pdn.tcl``, for the
M6.W.2 and V7.M7.EN.1 markers of release-1).

.. list-table::
   :header-rows: 1

   * - stage
     - top-r2
     - top-r3
   * - registers before balancing, delayed to
     - 536.5 ps, 772.0 ps
     - 490.0 ps, 772.0 ps
   * - setup before, after the tree's repair
     - -246.5, -102.5 ps
     - -208.3, -136.1 ps (8 endpoints left)
   * - hold buffers, hold after the tree's repair
     - 1,406, -24.6 ps
     - 6,212, +10.0 ps
   * - Vt step: SLVT share, setup WNS and TNS after it
     - 1.14%, -98.1 ps, -3,577 ps
     - 0.73%, -86.8 ps, -86.8 ps (tab_open alone)
   * - hold at FF after the Vt step
     - -20.4 ps
     - -10.3 ps
   * - global route overflow
     - 238 (M6 157, M4 62)
     - 66 (M6 39, M4 17, M7 9)
   * - global route time
     - 7:16 min
     - 9:09 min

After the tree only ``s_tab_tvalid`` to ``u_table_load.tab_open`` misses
setup: the register follows its loads into the control strip, 460 um from
the pin. The hold buffers (6,212) sit mostly on the table loader's inputs,
whose hold is against a 0 ps minimum input delay.

After top-r3's tree, setup at global route before any repair there was
-559.5 ps on 779 endpoints in the flow's run (after its repair_design: 219
slew misses, 398 buffers, 974 s); top-r3 stopped there. A scratch global
route of the same ``4_cts.odb`` (``global_route -allow_congestion``, global
route parasitics, no repair) read -335.1 ps, TNS -85,857 ps. The worst paths
are inside the centre, and their clocks moved apart once the clock nets had
routes: the launch of the worst path arrives 380 ps after its capture, and
a data wire took 498 ps:

::

   1028.6  clock network delay (propagated)   u_res_egress.full[5]  (launch)
    648.6  clock network delay (propagated)   u_res_collect.res_credit[3]  (capture)
   -335.1  slack (VIOLATED)

   34  57.6  35.5   71.2  1355.4 v place10905/Y (BUFx6f_ASAP7_75t_R)
    1   0.7  50.8  498.4  1853.8 v _68982_/Y (OA211x2_ASAP7_75t_R)

So the tree, balanced on placement estimates (M5 clock wires), does not
hold once the router takes the clock nets round the congestion. The next
step is to route the clock nets first on fixed layers with their own rule
and to read the tree's arrivals at global route before repair. The scratch
database is kept in the build folder for that.

Global route
------------

The overflow of top-r2 sits over the west tiles (x 50 to 300 um) at 30 to
60 um and near 100 um from the south edge (the router's report of round 5),
outside the stations' bands (0 to 35 um from the south edge and 0 to 22 um
from the north). The stations did not lower the overflow (release-1: 213,
top-r2: 238). Two causes are read from the plan but not yet checked against
the congestion map: the control strip's traffic to the centre (about 190
nets across each west channel in release-1's placement: the links, the
configuration, resets and the strip's clock chains), which gets no station,
and the grid's via stacks from M5 to M8 over the tiles, which cut bands of
M6 under each M8 strap. top-r3 changed the grid's stacks (8 rows of cuts,
twice as many) and the tree's clusters together and ended with 66; which of
the two lowered the overflow is not separated.
