tile-r9 and top-r19: both levels on RTL d77fc30 from an empty build folder
==========================================================================

8 threads unless said. The build folder of top-r18 was gone with the
machine, so both levels were built from the committed files in an empty
``build/``. The round carries these changes at once: the
AXI4-Lite readies gated by both stages of the strip's core reset and the
table loader's hold on a waiting source-list beat (d77fc30), the 48 ps setup
uncertainty between ``clk`` and ``axil_clk`` and ``scan_en`` timed in shift
(30447b0, c2de18f), the slice report after every ECO round (c2de18f) and the
feeder's internal checks (91241f8, testbench only).

tile-r9
-------

``make tile NUM_CORES=8`` at c2de18f, 20:27 to 21:18 UTC (51 minutes,
synthesis to the three views; detailed route 33 minutes). The tile's RTL and
the flow's own SDC mode are those of tile-r8, and the layout came out the
same: the ECO read setup +30.48 ps at SS and hold +11.30 ps at FF on its
extraction, and its one round changed nothing. The slice report now ends
that round::

   slice_report: u_accumulator     1152 registers inside their slices
   slice_report: u_flux_product     390 registers inside their slices
   slice_report: u_recursion        770 registers inside their slices
   eco: round 1 changed nothing

``signoff run signoff/vps_tile.toml -j 3 --record`` (main at 1fb8c93, the
tile's files as at c2de18f): SIGNOFF PASS vps_tile, 27 passed,
setup +30.5 ps at SS, hold +11.3 ps at FF, 9,290.1 um2, 27,945 synthesized
cells, 10.518 mW, the figures of tile-r8. Shift mode now times ``scan_en``
with no case analysis: sign-off counts 29,954 timed endpoints and one
exception where tile-r8 had 23,956 and two. Read in a scratch sta session on the final netlist
and SPEF with the shift SDC, its worst paths are:

.. list-table:: ``scan_en`` in shift (5 ns, 2,000 ps budget), tile-r9
   :header-rows: 1

   * - check
     - corner
     - worst slack
     - endpoint
   * - setup
     - SS
     - +1,754.5 ps
     - ``u_residual_buffer.u_entries.g_entry[1].value[6]`` SE, after
       nine buffers (1,117 ps from the pin)
   * - hold
     - FF
     - +16.8 ps
     - ``op_data_q[127]`` SE

``make slice-report STAGE=6_final``, ``make tile-check STAGE=6_final`` and
``make tile-vt-share STAGE=6_final`` (SLVT 0.02%) pass.

top-r19: the top from synthesis
-------------------------------

``make top NUM_CORES=8`` at 1fb8c93 (the top's flow as at d77fc30 and
30447b0), 21:20 UTC on. Synthesis to placement in 11 minutes (56,079
cells), the tree stage in 13, the global route in 49, the detailed route in
62 (21,666 violations in the first pass, 0 at the end).

.. list-table:: Tree stage and global route (flow's reports)
   :header-rows: 1

   * - figure
     - top-r18
     - top-r19
   * - register tree after the tree's repair, SS (min..max)
     - 762.2 (727.2..781.0)
     - 760.1 (726.1..780.2)
   * - strip / channel 2 / channel 1 / ``axil_clk``
     - 740.0 / 760.6 / 784.4 / 731.7
     - 738.4 / 760.6 / 785.3 / 733.0
   * - hold endpoints and buffers at the tree stage
     - 1,843; 3,094
     - 1,887; 2,716
   * - setup / hold after the tree
     - +20.08 / +2.31
     - +20.02 / -0.11
   * - SLVT cells
     - 488 (0.77%)
     - 420 (0.66%)
   * - global route overflow after the repairs
     - 0
     - 1 gcell on M6
   * - global-route repair
     - setup -18.08 to +0.073
     - 239 setup endpoints to +0.014; 428 hold endpoints (worst -57.7 ps,
       tile 5's ``op_data`` pins) took 378 buffers

The detailed route was started on the one gcell of overflow (RF-1's rule
not met there); it ended with no violation. Tile 5's clock pin stood
631.6 ps on the global route's estimate against 438 to 536 for the other
tiles, which is where the hold buffers went.

ECO
~~~

On the extraction of the route, the ECO read setup -66.14 ps at SS and
hold -117.59 ps at FF (TNS -6,533 ps). The mean clock arrivals (SS): the
register tree 696.9 ps, channel 2 705.0, the strip 793.4, ``axil_clk``
813.5, channel 1 878.8. The worst setup path is the new 48 ps crossing,
``u_axil_slave.req_word[2]`` to ``u_regs.ns_m1[7]`` (launch on
``axil_clk`` 116 ps after channel 2's capture)::

   -48.0 1511.9   inter-clock uncertainty
   -20.9 1491.0   library setup time
        -1557.1   data arrival time
          -66.1   slack (VIOLATED)

The re-tap found every chain's loads already on its last stage, so it could
not make ``axil_clk``, the strip or channel 1 earlier (the stage above
lies beyond its 40 um reach).

.. list-table:: The ECO's rounds (flow's extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - round
     - repair
     - route of every signal net
     - after the round's extraction
   * - 1
     - 289 new or resized cells (69 hold buffers), 2 Vt swaps
     - 21,331 violations in the first pass, 0 at the end
     - setup -31.89 ps (``u_axil_slave.req_word[0]`` to
       ``u_regs.ack_rdata[1]``), hold -13.20 ps (``u_regs.ack_rdata[27]``
       to ``u_axil_slave.s_axil_rdata[27]``), 12 slew pins
   * - 2, as ``make top`` ran it
     - setup repair stopped at its 15th pass on ``GRT-0703`` (no route
       segment at a pin) in a buffering move, at -9.10 ps; the round was
       dropped and the final stage took round 1's layout
     - not run
     - (round 1's)

Both misses are the crossing between the clocks, in the two directions
that ``axil_clk``'s lateness costs: setup from the slave into the
registers and hold from the registers back into the slave. c157bd4 lets a
round take a chain stage out (``ECO_BYPASS``), and the top takes out
``axil_clock_1`` in round 2: the chain's last stage (``axil_clock_0``,
beside the leaf buffers at x 7.5 um) is fed from stage 2 (x 81.9, y 18.1
um) in place of stage 1 (x 81.9, y 127.7 um), one stage of 59 ps less.
Round 2 was then run again alone on round 1's database, three times:

.. list-table:: Round 2 again (flow's figures before its route)
   :header-rows: 1

   * - stages out
     - repair
     - outcome
   * - ``axil_clock_1``, setup by sizing and pin swaps only (c157bd4)
     - no setup endpoint; 65 hold endpoints below the ECO's 6 ps margin
       took 9 buffers; 80 new or resized cells
     - stopped in its route to try the next line (the strip's port
       registers, below)
   * - ``axil_clock_1``, ``axil_clock_2`` and ``strip_clock_1``, the same
       moves
     - setup -34.87 ps at ``strip_stage_rst_n`` (``rst_n``'s 377 ps
       budget against the earlier strip); the first sizing move stopped
       on ``GRT-0703``
     - no result
   * - ``axil_clock_1``, stock moves (2c04564 with ``ECO_BYPASS`` on the
       command line, the Makefile's default since)
     - as the first line: no setup endpoint, 65 hold endpoints took 9
       buffers
     - route of every signal net 21,145 violations in the first pass, 0 at
       the end; on its own extraction setup +11.69 ps at SS, hold +0.84 ps
       at FF, no slew or capacitance miss

The bypass itself moved the loads and took the stages out as meant (log
lines ``axil_clock_0/A moved from axil_clock_net_1 to axil_clock_net_2``,
``removed axil_clock_1, left without loads``). ``GRT-0703`` in round 2
came both with and without buffering moves, so limiting the moves does not
avoid it, and the Makefile takes no stage out by default (2c04564).

The final stage was run again on that round-2 layout at the end of the
session, and sign-off's timing checks alone read it (``signoff run
signoff/leman_vps.toml --only slack,clocks,electrical``, main at
520c80a): setup +11.69 ps at SS and hold +0.85 ps at FF (estimates), slack
and electrical pass on every item, and port skew misses at 55.0 ps at SS
(62.5 TT, 65.7 FF) against 47.15, ``u_regs.irq`` on the strip's chain,
which round 2 leaves as it was::

   fail port_skew/func/SS/clk: 0.055015 ns (at most 0.04715), u_regs.irq$_SDFF_PN0_/CLK at 0.6808, mean 0.6258; 2 of 440 port registers over
   figures: period_ns=0.943 setup_slack_ns=0.01169 hold_slack_ns=0.000845

The rest of sign-off and the project's own checks were not run on this
layout. Rounds 3 and 4 (below) start from it. The full sign-off in the next
section is of round 1's layout.

The layout picture of round 1's final stage was committed in 4498261;
``runs/images/top_r19_final.png`` now shows round 5's.

Sign-off of round 1's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leman_vps.toml -j 8 --record`` on the final stage
that ``make top`` left (round 1's layout), with tile-r9's sign-off folder,
from main at 1fb8c93: SIGNOFF FAIL, with three checks failing::

   FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.031902 ns, u_axil_slave.req_word[0] to u_regs.ack_rdata[1]; 20 of 21272 endpoints miss
        fail hold/func/FF: -0.013202 ns, u_regs.ack_rdata[27] to u_axil_slave.s_axil_rdata[27]; 36 of 21272 endpoints miss
        fail hold/shift/FF: -0.013202 ns, the same path; 36 of 30909 endpoints miss
   FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.066891 ns (at most 0.04715), u_regs.irq at 0.6936, mean 0.6268; 2 of 440 port registers over
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 12 pins over; worst u_feeder_east.op_data[74] SI 0.3738 ns (at most 0.32)

Crossings (with the new ``strip_stage_rst_n`` entry), drc, lvs, rtl,
gatesim, equiv, routing, IR, power (155.38 mW on the workload, an
estimate), mutants and the rest pass: 26 passed. ``--record`` wrote the
run's figures to ``runs/signoff.csv`` in place of top-r18's (setup
-0.031902 ns, hold -0.013202 ns, 52,381 timed endpoints, 54,932
synthesized cells). The port skew miss is the
strip's chain: ``u_regs.irq`` stands 96 ps after the register tree with the
rest of the strip. Shift mode now times 30,909 endpoints against func's
21,272, ``scan_en`` among them.

Own checks on the same layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` fails with sign-off's figures, and gives the
crossing's worst paths in each direction:

.. list-table:: Crossing between ``clk`` and ``axil_clk``, flat timing, top-r19 round 1
   :header-rows: 1

   * - direction
     - setup, SS (48 ps)
     - hold, FF (28 ps)
   * - ``clk`` to ``axil_clk``
     - +152.7 ps
     - -13.2 ps
   * - ``axil_clk`` to ``clk``
     - -31.9 ps
     - +32.6 ps

``scan_en`` in shift at the top: +78.2 ps of setup at SS from the pin to
``u_tile_7``'s ``u_residual_buffer`` SE pins (ten hold buffers at the pin,
sixteen repeaters across the die and the tile's own nine-buffer tree),
+2,164.7 ps to the top's own flops. The hand-off views were written
(``make handoff-views``); ``make abstract-accept`` then stopped in all
four trials on "has no uncertainty between clk and axil_clk", because
``write_sdc`` writes setup and hold between the clocks in lines of their
own once the two differ. fb00b1a reads them, and the acceptance then
passes (1,192 arcs 0.0 ps apart at SS and FF, 397 pins 0 faults, trials
at SS and FF in both modes with no window closed); its two bad inputs fail
as they should. ``make scan-check`` (56,983 scan flops), ``make
scan-in-paths`` (and its case), ``make xcheck``, ``make feeder-rate``
(12 runs with both checkers), ``make top-check STAGE=6_final``
(utilization 52.8%), ``make top-vt-share`` (SLVT 0.65%) and the tile's
floorplan, slice and SLVT checks pass.

Rounds 3 and 4: the strip's port registers
------------------------------------------

``u_regs.irq`` and ``strip_stage_rst_n`` are the only port registers on
the strip's clock chain. Their clock pins hang on the leaves of
``strip_clock_0``, whose input net ``strip_clock_net_1`` is a 139 um wire
from ``strip_clock_1`` (x 81.9, y 126.6 um) back to the west edge (x 7.5,
y 62.4 um), like every stage of the chain. Wires dominate the chain, so at
FF it stands later against the register tree than at SS, and the port
skew misses most at FF. Read in scratch sta sessions on round 2's
extraction (moved pins without wire):

.. list-table:: Clock arrival at ``u_regs.irq`` (late, ps), round 2's extraction
   :header-rows: 1

   * - change
     - SS
     - FF
   * - none
     - 725.2
     - 518.2
   * - on ``strip_clock_net_0`` (the leaf skipped)
     - 699.0
     - 501.7
   * - on ``strip_clock_net_1`` (two buffers up)
     - 655.5
     - 470.4
   * - every strip stage in SLVT
     - 665.7
     - 497.3

The whole chain in SLVT also broke setup into the strip's other registers
(-35.0 ps at SS). Two buffers up costs ``rst_n``'s path to
``strip_stage_rst_n`` 69 ps of setup at SS (-7.3 ps), but that path carries
13 hold buffers (30 ps each at SS) and had 201 ps of hold to spare at SS
and 42 ps at FF. The ECO therefore moves the two clock pins up and takes
hold buffers out next to a moved register's D pin while its setup is below
30 ps (6857eaf, ``ECO_EARLIER``).

Round 3, on round 2's database, took six sessions to run through. The
first stopped on a missing timer command. Taken out by odb between timing
queries, the buffers left the timer's graph stale, and the next
``repair_timing`` crashed (signal 11 in ``Sdc::isLeafPinClock``). Taken out
by the resizer's ``remove_buffers``, the global route stopped on
``GRT-0703`` as round 2's own removal had. Through the timer's netlist
commands between queries it crashed again (signal 11 in
``SearchThru::searchThru``). Chosen on one timing state and made at once,
but after the round's estimate, the edits left the hold repair on
``EST-0104``. Made before the estimate, like the re-tap's, the round ran::

   eco: round 3: u_regs.irq$_SDFF_PN0_/CLK moved from strip_leaf_net_0 to strip_clock_net_1, ahead of strip_leaf_0 and strip_clock_0
   eco: strip_stage_rst_n$_DFF_P_/D: hold19465 out (34.1 ps late, 13.9 ps early): setup about 26.5 ps, hold about 75.5 ps
   eco: strip_stage_rst_n$_DFF_P_/D: hold17910 out (33.1 ps late, 13.3 ps early): setup about 59.5 ps, hold about 62.1 ps
   eco: round 3: 6 new or resized cells, 0 cells swapped to another Vt
   eco: round 3: 80 nets to route again
   eco: round 3: 0 routing violations

Its route (130, 13, 1 and 0 violations after each pass, 37 minutes) also
routed ``strip_clock_net_1`` again, without its non-default rule, and the
whole strip came out 13 ps (FF) to 19 ps (SS) slower. The moved registers
gained 40.3 ps at SS but only 18.6 ps at FF, about 17 ps in sign-off's
terms where 18.6 were needed, and two paths into the strip's later
registers (``u_link_back`` to ``u_regs.ack_rdata``) missed hold by up to
1.4 ps at FF. Round 4 swaps ``strip_clock_1``, ``_3`` and ``_4`` to SLVT
(``ECO_SLVT``), chosen on round 3's extraction from the stages' gains (2
to 3.4 ps each at FF, 6 to 10 at SS). Its hold repair added one buffer,
and its route of 32 nets ended with no violation.

.. list-table:: The ECO's last rounds (flow's extraction; setup SS, hold FF)
   :header-rows: 1

   * - round
     - setup (ps)
     - hold (ps)
     - strip registers, late SS (moved / others)
     - strip registers, early FF (moved / others)
   * - 2
     - +11.69
     - +0.84
     - 724.5 (all)
     - 456.5 (all)
   * - 3
     - +11.69
     - -1.44
     - 682.8 / 741.2
     - 439.2 / 469.7
   * - 4
     - +8.13
     - +0.72
     - 654.4 / 712.5
     - 430.2 / 460.7

``signoff run --only slack,clocks,electrical`` on round 4's final stage
(``build/so_top_r4``) passes slack (setup +8.1 ps at SS, hold +0.7 ps at
FF, estimates) and electrical. Port skew now passes at every corner, but
the two moved registers break the clock slew limit at TT::

   pass port_skew/func/SS/clk 0.010805 ns (at most 0.04715), strip_stage_rst_n$_DFF_P_/CLK at 0.6149, mean 0.6257
   pass port_skew/func/TT/clk 0.020711 ns (at most 0.04715), u_regs.irq$_SDFF_PN0_/CLK at 0.5166, mean 0.4959
   pass port_skew/func/FF/clk 0.03887 ns (at most 0.04715), u_regs.irq$_SDFF_PN0_/CLK at 0.4608, mean 0.4219
   fail slew/func/TT 88.647 ps (at most 60), u_regs.irq$_SDFF_PN0_/CLK; 2 of 9559 pins over

They sit at the far end of the 139 um stage wire, which before round 3
drove only the input of ``strip_clock_0``. A leaf buffer of their own
there would clear the slew (9.9 ps) but not the skew: in a scratch session
on round 4's extraction, with the SPEF's node of ``u_regs.irq`` given to a
``BUFx12f`` SLVT leaf, the leaf's input slew read 105 ps and the
registers came 20.3 ps later at FF (late), which puts the skew near 58 ps.
The wire itself must get faster, which round 5 does (below).

Sign-off and own checks of round 4's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leman_vps.toml -j 8 --record`` on round 4's final
stage (main at 6857eaf, tile-r9's sign-off folder), 04:56 to 05:30 UTC:
every check passes but clocks, which fails on the clock slew above and
stands open under its row in ``signoff/pending``::

   OPEN  clocks       14 of 16 items passed, 577 s
   PASS  drc          3 of 3 items passed, 2055 s
   figures: ... power_mw=155.38 period_ns=0.943 setup_slack_ns=0.00812 hold_slack_ns=0.000724 timed_endpoints=52381
   SIGNOFF OPEN leman_vps (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Slack, crossings, electrical, IR (VDD 2.06%, VSS 2.01%), power (155.38 mW
on the workload at TT), drc, lvs, rtl, gatesim, equiv, mutants (the three
known survivors of ``runs/bench_m1.rst``) and the rest pass. Setup +8.1 ps
at SS (``u_axil_slave.req_word[1]`` to ``u_regs.ack_rdata[1]``, the
crossing into the strip, which the SLVT stages made 3.6 ps tighter) and
hold +0.7 ps at FF (``u_sequencer`` to ``u_src_list``'s address pin, as in
round 2) are estimates, since the timing rests on the SRAMs' typical-only
model. ``--record`` wrote these
figures to ``runs/signoff.csv``.

The project's own checks ran on the same layout and all pass:

.. list-table:: Own checks on round 4's layout
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - func SS setup +8.1 ps, func FF hold +0.7 ps, shift SS setup
       +84.6 ps (``scan_en`` to tile 7), no slew or load over a limit;
       between the clocks ``axil_clk`` to ``clk`` setup +8.1 ps (SS) and
       hold +16.4 ps (FF), ``clk`` to ``axil_clk`` setup +56.2 ps and hold
       +44.9 ps
   * - ``make handoff-views``, ``make abstract-accept`` and its cases
     - views in 332 s; 397 pins, 0 faults; trials at SS and FF in both
       modes with no window closed; both bad inputs fail as they should
   * - ``make scan-check``
     - 56,983 of 56,983 scan flops flushed
   * - ``make scan-in-paths`` and its case, ``make xcheck``, ``make
       feeder-rate``
     - pass (the case fails as it should; 793 cycles with no unknown
       output; 12 runs)
   * - ``make top-check``, ``make top-vt-share``
     - utilization 52.9%; SLVT 0.66%
   * - the tile's floorplan, slice and SLVT checks on tile-r9
     - pass

Round 5: a repeater on the strip's stage wire
---------------------------------------------

Round 5 (230de15, ``ECO_REPEAT``) splits ``strip_clock_net_1`` with a
buffer of its driver's cell halfway between ``strip_clock_1`` and the
farthest load, and the buffer drives the net's three loads
(``strip_clock_0`` and the two moved registers)::

   eco: round 5: strip_clock_net_1_repeater (BUFx12f_ASAP7_75t_SL) placed at 43.81 87.75 um on strip_clock_net_1, 155.6 um from its farthest load, drives its 3 loads
   eco: round 5: 2 new or resized cells, 1 cells swapped to another Vt
   eco: round 5: 35 nets to route again
   eco: round 5: 0 routing violations
   eco: after (r5)     slow setup    11.69 ps (TNS      0.00), hold    28.18 ps (TNS      0.00)
   eco: after (r5)     fast setup   230.57 ps (TNS      0.00), hold     0.72 ps (TNS      0.00)

The repair saw setup at the strip's registers at -41.7 ps on the estimate
of the new wires, removed one buffer and swapped one cell; on the
extraction setup is back to round 2's +11.69 ps. Its route took 77, 25,
24 and 0 violations after each pass (about 35 minutes). ``signoff run --only
slack,clocks,electrical`` on its final stage passes all three checks:

.. list-table:: Round 4 against round 5 (sign-off)
   :header-rows: 1

   * - figure
     - round 4
     - round 5
   * - port skew, SS / TT / FF (ps, limit 47.15)
     - 10.8 / 20.7 / 38.9
     - 10.7 / 26.7 / 42.4
   * - worst clock slew at TT (ps, limit 60)
     - 88.6 (``u_regs.irq``)
     - 33.6 (elsewhere)
   * - setup SS / hold FF (ps)
     - +8.1 / +0.7
     - +11.7 / +0.7

Only the check that ``signoff/pending`` has a failure under each row
failed, so its clocks row went and the file is empty.

Sign-off and own checks of round 5's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leman_vps.toml -j 8 --record`` on round 5's final
stage (main at 230de15, tile-r9's sign-off folder, ``signoff/pending``
empty), 06:04 to 06:40 UTC::

   PASS  clocks       16 of 16 items passed, 507 s
   PASS  drc          3 of 3 items passed, 1996 s
   figures: ... power_mw=155.39 period_ns=0.943 setup_slack_ns=0.01169 hold_slack_ns=0.000724 timed_endpoints=52381
   SIGNOFF PASS leman_vps: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.7 ps at SS (``u_feeder_west.u_phase``, as in round 2), hold
+0.7 ps at FF (``u_sequencer`` to ``u_src_list``'s address pin), IR 2.06%
on VDD and 2.01% on VSS, and 155.39 mW on the workload at TT are estimates,
since they rest on the SRAMs' typical-only model. Mutants leave the three
known survivors of ``runs/bench_m1.rst``. ``--record`` wrote the figures to
``runs/signoff.csv``. With tile-r9's recorded SIGNOFF PASS on the tile's
unchanged layout, both levels now pass.

The project's own checks ran again on this layout, side by side with
sign-off, and all pass:

.. list-table:: Own checks on round 5's layout
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - func SS setup +11.7 ps, func FF hold +0.7 ps, shift SS setup
       +84.5 ps (``scan_en`` to tile 7), no slew or load over a limit;
       ``axil_clk`` to ``clk`` setup +19.3 ps (SS) and hold +16.7 ps (FF),
       ``clk`` to ``axil_clk`` setup +29.4 ps and hold +43.9 ps
   * - ``make handoff-views``, ``make abstract-accept`` and its cases
     - views in 292 s; 397 pins, 0 faults; 1,192 arcs a corner 0.0 ps
       apart; trials at SS and FF in both modes with no window closed
       (the gain solver's window 113 ps at FF); both bad inputs fail as
       they should
   * - ``make scan-check``
     - 56,983 of 56,983 scan flops flushed
   * - ``make scan-in-paths`` and its case, ``make xcheck``, ``make
       feeder-rate``
     - pass (the case fails as it should; no unknown output; 12 runs)
   * - ``make top-check``, ``make top-vt-share``
     - utilization 52.9%; SLVT 0.66%
   * - the tile's floorplan, slice and SLVT checks on tile-r9
     - pass

Layout of round 5's final stage: ``runs/images/top_r19_final.png``.

Tests of the reset gating and the one-beat packet, and their known weaknesses
-----------------------------------------------------------------------------

``access_at_core_reset`` runs inside the bench's ``core_reset`` run and
``one_beat_source`` inside ``start_in_packet``, since sign-off's design
check allows 12 bench runs. On c2de18f's RTL both runs fail::

   BENCH FAIL: an AXI4-Lite read address was taken while the core is in reset (cycle 1748)
   BENCH FAIL: an access was taken inside the core reset, 3 cycles after rst_n was sampled low (cycle 1761)
   BENCH FAIL: AXI4-Lite write data was taken while the core is in reset (cycle 1854)
   BENCH FAIL: s_tab took a beat while the source-list beat taken at cycle 2547 waited for the end of the run (cycle 2548)

and on d77fc30 all 12 runs pass (Verilator, ``make feeder-rate``, and
sign-off's bench). The reset test also samples ``rst_n`` low on an
``s_axil_aclk`` edge: the read and the write are then taken at the edge the
core enters reset and answered SLVERR, and the write leaves NB unchanged.
Weaknesses that stay:

- The seed changes neither the access timing nor the slave's state in the
  reset test, so other seeds repeat the same cases; the "held off"
  outcome of the second phase never occurs on this RTL, so its check has
  not run; only an idle slave is reset.
- A write applied and cleared inside the reset window can't be seen at
  the ports.
- ``one_beat_source`` judges the order of the two packets only through
  the next run's results (they go to different tables), and covers one
  packet length.
- The feeder's checks reuse the feeder's own signals, so the issue check
  catches only a change to its defining line, and a broken
  ``datapath_free`` or pad flag passes the source-response check; they
  exist only in RTL simulation (the feeders are flattened in the
  netlists), and the bench holds ``rst_n`` low from time 0, so the window
  before the first reset is one or two edges.
- Before d4b3fd7, ``make feeder-rate`` passed runs that printed BENCH FAIL
  (the bench exits with status 0); it now requires BENCH PASS.
