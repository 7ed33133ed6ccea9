tile-r9 and top-r19: one layout round for issue 25
=================================================

8 threads unless said. The build folder of top-r18 was gone with the
machine, so both levels were built from the committed files in an empty
``build/``. The round carries every change of issue 25 at once: the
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

The rest of sign-off and the project's own checks have not been run on
this layout. The full sign-off below is of round 1's layout.

Layout of round 1's final stage: ``runs/images/top_r19_final.png``.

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

Tests of issue 25 and their known weaknesses
--------------------------------------------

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
