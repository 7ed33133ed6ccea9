top-r14's ECO and sign-off, the power figure, and top-r15's SRAM straps
========================================================================

8 threads unless said. top-r14 is the top from synthesis at 0989f29
(``top_canonicalize.tcl``) with top-r13's scripts otherwise, in a worktree
of its own; its ECO ran the eco.tcl of 8f6b502.

top-r15 is the SRAM straps of 1348aa2 on 8f6b502 (the same change, made
on a branch of its own), in another worktree.

.. image:: images/top_r14_final.png
   :alt: top-r14's final layout

top-r14: route and ECO
----------------------

The detailed route went 23,125, 3,311, 2,446, 216, 25, 7, 7 and 0
violations (1 h 51 min with a pause, 24.5 GB). ``make top-final`` then ran
the ECO of 8f6b502, which routes every signal net again in both rounds
(``TOP_ECO_ROUTE_ALL = 2``): in top-r13 round 2 had routed only its 679 hold
cells' nets and their neighbours, and stood at 856 violations.

.. list-table::
   :header-rows: 1

   * - top-r14, each line on the extraction of its own route
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins
   * - routed, before the ECO
     - -34.14
     - -97.25
     - -137.15
     - 11
   * - round 1: re-tap of 9 tap nets, 230 cells, every net routed
       (0 violations after 8 passes, 54 min)
     - +7.71
     - -72.69
     - -106.67
     - 2
   * - round 2: re-tap of 4 tap nets, 677 cells (657 hold buffers), every
       net routed (0 violations after 7 passes, 56 min)
     - -47.43
     - +18.05
     - -6.72
     - 2

Both routes of every net ended clean at 26.3 and 26.7 GB; the stage took
two hours for the two rounds. The final stage drew the ports' pin metal.

Why the rounds do not settle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round moves the delay chains' loads to the tap that the extraction
before it asks for (``clock_retap.tcl``), with 62 to 70 ps a stage. The
``clock_arrivals`` lines of the ECO log (late mean at SS, register tree
769 ps before, 755 and 758 ps after the rounds):

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - before (ps)
     - round 1's tap, after its route (ps)
     - round 2's tap, after its route (ps)
   * - channel_2_clock
     - 114
     - 900.1
     - 2 stages earlier: 881.6
     - 2 more: 710.6
   * - channel_1_clock
     - 4
     - 982.1
     - 3 earlier: 751.5
     - unchanged: 750.5
   * - axil_clock
     - 78
     - 912.7
     - 2 earlier: 776.8
     - unchanged: 753.7
   * - strip_clock
     - 50
     - 956.6
     - 3 earlier: 776.2
     - unchanged: 773.3

Round 1 moved channel 2's eight leaves two stages (125 ps by the stage
delay) and they came out 18 ps earlier, not 125: the earlier tap lies
further along the chain from the leaves, and its new wire gave back most of
the stage. Round 2 found them 126 ps late again and moved them two more
stages, which this time took 171 ps off: the leaves then arrived 47 ps
before the tree. Its repair, after the re-tap, added 657 hold buffers (worst
-97 ps at SS, on scan paths into ``u_regs``, such as
``u_regs.settle[1]/SI``) on timing in which the re-tapped nets and the new
buffers' nets had no parasitics (``EST-0027``; their wires count as zero
until the next extraction). The chains are the cause (RF-5): a tap's delay depends on a
wire that only the route decides. Since e588a8e only round 1 re-taps
(``ECO_RETAP_ROUNDS``); judging a tap by its net's estimated wire is not
done.

Sign-off of top-r14's final layout
----------------------------------

``signoff run signoff/leman_vps.toml --out build/signoff_top -j 6`` in the
worktree, with the tile's sign-off folder linked in (46 minutes, verdict
``SIGNOFF FAIL``). 24 checks pass, among them routing, drc (0 violations
in the windows drawn), lvs, equiv, gatesim, bench, power, mutants, levels
(the tile's run passes on the same GDS and RTL) and goals.

- rtl passes (it fails only because its pending row had nothing left under
  it; the row is removed): ``top_canonicalize.tcl`` holds in a routed top
  (RF-18).
- clocks passes as on top-r13 (the worktree still had the row that the main
  line had removed).
- slack: setup -47.5 ps at SS on 3 endpoints, ``u_axil_slave.req_word[1]``
  (axil_clk) to ``u_regs.ack_rdata[2]`` (the strip's chain); the clocks
  stand 20 ps apart (754 and 774 ps), and the data path runs through five
  of round 2's hold buffers (``hold23173`` to ``hold23175``, ``hold23569``,
  ``hold23570``), about 265 ps, one of them a BUFx2 into 17.5 fF at 144 ps
  of slew. Hold -6.7 ps at FF on 23 endpoints of the same registers
  (``u_axil_slave.req_wdata[15]`` to ``u_regs.rho[15]``), +5.0 ps at TT,
  +18.1 ps at SS. Shift mode has 2.1 ns of setup slack.
- electrical: two pins over the 320 ps slew limit, ``hold23042/A`` at
  525.8 ps and ``hold23462/Y`` at 351.6 ps at SS (round 2's buffers; the
  ECO's own count after round 2 was 2).
- ir: VDD passes, VSS 2.535% at ``u_gain_tab_1``'s pin (399.8, 121.1) um
  against 2.5% (top-r13: 2.523% at the same pin); top-r15 below.
- record: not recorded (no passing run).

Figures: 54,900 cells from synthesis, 68,455 placed, 259,465 on all
levels; power 157.46 mW at TT (119.13 mW of it the tiles and SRAMs);
clock latency 710 ps and skew 101 ps at the top's registers.

The repair without wires
~~~~~~~~~~~~~~~~~~~~~~~~

Round 2's repair ran with the extraction read and no estimate in place
(``EST-0027``), so the resizer counted the wires of its new nets as zero.
A scratch session on round 1's database (``5_4_eco_r1.odb`` and its
extraction, no re-tap) ran ``estimate_parasitics -global_routing`` after
the global route and read the extraction over it: the figures stayed the
extraction's (+7.71 ps setup at SS, -72.69 / -106.67 ps hold at SS / FF;
-1.10 / -107.41 on the estimate alone), and ``repair_timing -hold`` found
353 endpoints and ended at +2.83 ps setup at SS and +6.05 ps hold at FF
with 31 resized cells and 17 buffers. eco.tcl does this since 343ba96; not
yet routed.

Pin metal, hand-off views and abstract acceptance
-------------------------------------------------

``make handoff-views`` and ``make abstract-accept`` on top-r14's final
layout: the Liberty agreed with flat timing (1,192 figures a corner, 0.0 ps
apart) and the trial floorplan passed at SS and FF in both modes, but the
LEF against the GDS failed as on release-1: 366 pins drawn metal only in
part and 29 with none. The final stage had drawn the pin shapes as special
wires of the signal nets (f142e09); the DEF that the GDS is streamed from
lists only VDD and VSS under SPECIALNETS, so they never reached the GDS.
ef53a7f draws each shape as a path of the port's routed wire (a new wire
for the 29 unread inputs). The final stage ran again on the same routed
database (``make top-final FROM=finish``, 395 shapes), then the views (335
s) and the acceptance: PASS, 397 pins, 0 faults; both bad inputs of
``make abstract-accept-cases`` fail as they should. The windows and pins
are in ``doc/integration.rst``.

Sign-off ran again on that layout (``--out build/signoff_top_pm -j 6``, 53
minutes): the same verdict and figures, 24 checks passing, among them
routing, drc and lvs with the new pin metal; slack, electrical and ir open as
above, rtl and clocks failing only on their stale pending rows in the
worktree, record not written.

The power figure
----------------

Sign-off read 157.25 mW on top-r12's final layout and 72.6 mW on
top-r13's. Both runs' ``power/instances.tsv`` sum to the same cells' power
(59.1 and 58.6 mW, 21.0 mW of it the seven SRAMs); the difference lies
wholly in ``macro_power_mw`` (119.14 against 35.00 mW), the tiles' share.
At the top, each tile copy counts with its own sign-off run's power
(``signoff help levels``), and top-r13's run in the worktree had no tile
sign-off folder (the same cause as its failed ``levels``). top-r14's run
had ``build/signoff_tile`` linked in.

top-r15: M7 straps over the SRAMs
---------------------------------

top-r13's sign-off put the worst VSS drop (2.523%) at ``u_gain_tab_1``'s pin
(399.8, 121.1) um. The SRAMs had no M5-to-M8 stack over them
(``top_pdn_post.tcl`` removes them, for M6 routing), and ``u_bl_tab_1`` and
``u_gain_tab_*`` stand 0.56 um apart, so the pins in the middle of that
pair of columns drew their supply along the M6 straps over up to 17 um.
1348aa2 gives the SRAM grid two M7 pairs over each SRAM (0.544 um, 8.36 um
pitch) with vias to the M6 straps below and the M8 straps above, which need
no M6 landing. pdngen then puts no core stack over the SRAMs at all (the
post script removed 0, against 240 in top-r14), and keeps 300 M6-M7 and 160
M7-M8 vias of the new straps.

The flow's own static analysis (``analyze_power_grid`` at the slow corner
on each run's tree-stage database, placement parasitics, a flat 0.1 input
activity, sources on all top straps; not a sign-off figure) at the SRAMs'
supply pins:

.. list-table::
   :header-rows: 1

   * - drop at the SRAM pins (mV)
     - u_gain_tab_1 VDD
     - u_gain_tab_1 VSS
     - worst SRAM VDD
     - worst SRAM VSS
     - whole die VDD / VSS
   * - top-r14
     - 14.57
     - 16.69
     - 14.57 (u_gain_tab_1)
     - 16.69 (u_gain_tab_1)
     - 49.9 / 54.4
   * - top-r15
     - 3.35
     - 3.77
     - 4.38 (u_res_stage)
     - 5.62 (u_res_stage)
     - 49.7 / 54.1

The whole die's worst point in this analysis is the same in both, east of
``u_src_list`` below the SRAMs at (440.2, 45.6) um. top-r15's placement and
tree repeat top-r14's; global route 0 overflow, +0.04 ps setup and
+10.02 ps hold after its repair. Its detailed route (8 threads) went
23,816, 3,398, 2,592 and 188 violations and was killed by the kernel for
memory in its fifth pass, at 23 GB, while sign-off's second run on top-r14
(``-j 6``), the hand-off views and a local CI run shared the machine; the
global-route database is kept, and the route starts again from it.
