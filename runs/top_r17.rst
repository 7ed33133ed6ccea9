tile-r8, top-r17 and top-r18: a rebuild on a new machine, the top's first sign-off pass, and the strip off the tree
=================================================================================================================

8 threads unless said. The machine of top-r16 was replaced and its build
folder was not kept, so both levels were built again from the committed
files in an empty ``build/``.

tile-r8: the tile on the new machine
------------------------------------

``make tile NUM_CORES=8`` at b2dabe1 (57 minutes, synthesis to the three
views), then ``signoff run signoff/vps_tile.toml -j 4 --record`` (19
minutes) beside the top's synthesis: SIGNOFF PASS, 27 passed, setup
+30.5 ps at SS, hold +11.3 ps at FF, 9,290.1 um2, 27,945 synthesized
cells, 10.518 mW: the figures of tile-r4 to tile-r7. ``--record`` wrote
them to ``runs/signoff.csv``, where tile-r4's hold read 0.011264 ns and
tile-r8's reads 0.011297. ``make tile-check STAGE=6_final`` and ``make
tile-vt-share STAGE=6_final`` pass (SLVT 0.02%).

top-r17: the top from synthesis at b2dabe1
------------------------------------------

``make top-grt NUM_CORES=8`` from an empty top folder: synthesis to
placement in 8 minutes (54,915 cells), the tree stage in 23, the global
route in 31. Every figure of the tree stage and the global route equals
top-r16's (``runs/top_r16.rst``), which ran the same flow on top-r15's
placement: the placement comes out the same from synthesis.

- Global route: 2 gcells of overflow in the first pass; after the repairs
  3 gcells of 0.57 um, each with 5 wires on M6's 4 tracks, over tile 3
  (x 230.9, 236.0 and 250.8 um; y 53.0 and 107.7 um), on nets of the
  repair's buffers and ``u_link_back`` stage 0's ``data[38]``. The
  detailed route was started on them: RF-1's rule (no detailed route
  with overflow) was not met. A reroute of those nets in a session of its
  own, from the stored guides, did not run: the router loaded the routes
  but not their demand, and found nothing to reroute.
- ``make top-grt-map``: M6 worst bin 0.85, none over 0.9; M7 0.55; M2 124
  bins over 0.9 (worst 1.25), M3 33, M4 40 (worst 1.40 at (400, 100) um),
  M5 27 (``runs/images/top_r17_grt_map.png``).
- Detailed route: 21,684, 2,851, 1,952, 117, 11, 1, 1 and 0 violations in
  65 minutes.

On the extracted routes (the ECO's first extraction, ``eco before``):
setup +0.54 ps at SS, hold -19.39 ps at FF (TNS -138.8 ps), 11 slew pins.
top-r15 read -16.79 and -121.40 ps there.

.. list-table:: Mean clock arrival (ps, SS) on the extracted routes
   :header-rows: 1

   * - group
     - top-r15
     - top-r17
   * - register tree
     - 785.7
     - 778.1
   * - strip
     - 950.1
     - 814.0
   * - channel 2
     - 870.3
     - 813.5
   * - channel 1
     - 963.3
     - 801.7
   * - ``axil_clk``
     - 883.8
     - 792.0

With their chains on the register tree (7fba04d) the strip and the west
channels stand 24 to 36 ps after the tree on the extracted wires, against
85 to 178 ps in top-r15, and ``axil_clk`` 22 ps before the strip. The
register tree itself spreads from 725.2 to 829.7 ps.

top-r17: ECO and final
~~~~~~~~~~~~~~~~~~~~~~

``make top-final NUM_CORES=8`` (04:38 to 06:38 UTC, the final stage
included), two rounds, each routing every signal net again:

.. list-table:: The ECO's rounds (flow's extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - round
     - repair
     - route of every signal net
     - after the round's extraction
   * - 1
     - the re-tap moved two tiles' delay-chain loads; 6 slew nets (8
       buffers), 127 hold endpoints below the ECO's 6 ps margin (12
       buffers); 65 new or resized cells
     - 21,564, 2,231, 1,306, 83, 7, 7, 0 violations
     - setup -10.72 ps (1 endpoint), hold +2.04 ps, no slew or
       capacitance misses
   * - 2
     - 1 setup endpoint (1 Vt swap), 12 hold endpoints (2 buffers); 5
       new or resized cells
     - 22,140, 2,147, 1,292, 78, 9, 6, 6, 0 violations
     - setup +5.16 ps, hold +1.77 ps, no slew or capacitance misses

On round 1's extraction the strip read 798.7 ps, channel 2 802.0,
channel 1 789.4 and ``axil_clk`` 789.6 against the tree's 765.6. The
re-tap could not move the strip's and channels' leaves, which already
hang on each chain's last stage (tap 0): the chains are late, not early,
and the stage above lies beyond the re-tap's 40 um reach. The final
database holds 182,536 instances, 6,862 of them hold buffers. Layout:
``runs/images/top_r17_final.png``.

top-r17: sign-off
~~~~~~~~~~~~~~~~~

``signoff run signoff/leman_vps.toml -j 8 --record`` on the final layout
(33 minutes, drc 31 of them), with tile-r8's sign-off folder in
``build/signoff/vps_tile``. A first run read every check as passing but
failed electrical, slack and clocks on their pending rows ("nothing fails
under the pending row: remove the row"); it was stopped during drc, the
three rows were removed from ``signoff/pending``, and the run was made
again:

::

   PASS  electrical   13 of 13   slew/func/SS: 0 pins over; worst place14363/Y 0.3114 ns (at most 0.32)
   PASS  slack        36 of 36
   PASS  clocks       16 of 16   port_skew/func/SS/clk: 0.04432 ns (at most 0.04715), u_table_load.port_data[80]
   PASS  ir           2 of 2     drop/VDD: 2.0566 % (at most 2.5), 14.4 mV at u_tile_7 (717.288, 72.9)
                                 drop/VSS: 2.0144 % (at most 2.5), 14.1 mV at u_tile_3 (252.264, 72.9)
   PASS  drc          3 of 3     deck: ran 258 rules
   figures: synth_cells=54900 die_area_um2=1.0991e+05 core_area_um2=1.0604e+05 power_mw=156.92
   period_ns=0.943 setup_slack_ns=0.005134 hold_slack_ns=0.001773 timed_endpoints=42776
   exceptions=3 excepted_endpoints=32 fill_cycles=300
   SIGNOFF PASS leman_vps: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first SIGNOFF PASS of the top: setup +5.1 ps at SS, hold +1.8 ps at
FF, both on figures that cross the SRAMs' typical-only model and so
estimates. With tile-r8 both levels pass from one rebuild, and
``--record`` wrote both levels' figures to ``runs/signoff.csv``. The
margins are thin: the flow's own extraction read the same +5.16 and
+1.77 ps. The drc check draws a part of the die's windows (``signoff help
decks``), not the whole die.

top-r17: the project's own checks on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make top-check STAGE=6_final``: passes; ``make top-vt-share
  STAGE=6_final``: passes, SLVT 1.07%.
- ``make flat-timing`` (both netlists flat, each corner and mode in its
  own sta session) fails in three of four runs (RF-8 open):

  ::

     func ss FAIL setup_wns=-7.6 setup_violations=3 hold_wns=27.2 slew_violations=8
     func ff FAIL setup_wns=226.6 hold_wns=-5.6 hold_violations=7 slew_violations=6
     shift ss PASS setup_wns=1856.1 hold_wns=27.2 slew_violations=8
     shift ff FAIL hold_wns=-5.6 hold_violations=7 slew_violations=6

  The worst setup path at SS is ``s_tab_tdata[76]`` into
  ``u_table_load.port_data[76]`` (-7.6 ps), the worst hold path at FF
  ``u_tile_4/res_data[20]`` into ``u_res_bus.sink_data[212]`` (-5.6 ps),
  tile to top. Flat timing also shows slew that sign-off's tile views do
  not: 1,270.7 ps at ``u_tile_4/scan_in_0_buffer/A`` and 880 to 1,256 ps
  at three more pins inside tile 4 on its scan inputs, and 342 to 495 ps
  at ``hold3701/A`` inside tiles 4 to 7, against the 320 ps limit. Run
  flat, the slew check sees the net from the top's driver through the
  tile's pin to the tile's own input buffer, for which the tile's
  Liberty pin carries no limit; the cause at the top's driver was not
  read.
- The flat run reports 32 unconstrained endpoints, the ``SI`` pins of four
  registers in each tile (``check_setup.rpt``); not read further.

top-r18: the control strip off the tree builder's net
-----------------------------------------------------

Cause
~~~~~

The register tree's arrivals spread from 719.6 to 851.3 ps at the tree
stage (placement estimate, SS), and the hold repair there found 3,681
endpoints (worst -88.3 ps, TNS -42,524 ps against its 10 ps margin) and
inserted 6,375 buffers. A scratch session on top-r17's ``4_cts.odb``
printed every register's clock arrival with its place and the path of
the latest and the earliest:

::

   x 280-300 um: mean 761.4 ps    x 440-460 um: mean 810.0 ps
   latest leaf (x 470.9): clkbuf_0 (x 219.5) -> clkbuf_1_0_0 (287.0)
     -> 319.6 -> 352.7 -> 385.1 -> 396.6 -> 470.9, 793.8 ps at its input
   earliest leaf (x 311.6): clkbuf_0 (x 219.5) -> clkbuf_1_1_0 (287.0)
     -> 317.5 -> 308.9 -> 308.9 -> 310.2 -> 311.6, 689.8 ps

The tree's root stood at x 219.5 over tile 3 and both first-level buffers
at x 287, the centre's west edge: the sinks that the tree builder
balanced reached from the strip's 50 registers at the die's west edge to
the centre's east edge, so the tree was centred 140 um west of the
centre's registers, and its east half hung on longer branches.
``clock_balance.tcl`` then moved the strip's leaves to a chain of their
own, but the tree kept its shape.

Fix (1f5cbe2, worktree)
~~~~~~~~~~~~~~~~~~~~~~~

``pre_cts.tcl`` takes the strip's registers off the clk net before the
tree, as it does the west channels' (group 0), and ``clock_balance.tcl``
gives them leaves of up to 16 registers and a chain named ``strip_clock``
as before, tapping the register tree or its delay chain.

Tree stage (4 threads, on top-r17's placement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - top-r17
     - top-r18
   * - register tree, SS (min..max)
     - 785.1 (719.6..851.3)
     - 762.2 (727.2..781.0)
   * - mean by x, 280 to 460 um
     - 758 to 810
     - 756 to 767
   * - hold endpoints before repair (worst, TNS)
     - 3,681 (-88.3, -42,524)
     - 1,843 (-65.5, -17,870)
   * - hold buffers
     - 6,375
     - 3,094
   * - setup / hold after the tree
     - +0.21 / +4.25
     - +20.08 / +2.31
   * - SLVT cells
     - 675 (1.01%)
     - 488 (0.77%)
   * - strip / channel 2 / channel 1 / ``axil_clk``
     - 768.7 / 794.6 / 748.2 / 783.2
     - 740.0 / 760.6 / 784.4 / 731.7

The strip now taps ``tree_clock_0`` (314.6 ps, 90 um from its leaves)
with seven stages, channel 2 ``clkbuf_regs_0_clk`` with three, channel 1
``tree_clock_0`` with nine.

Global route (4 threads)
~~~~~~~~~~~~~~~~~~~~~~~~

No overflow in the first pass or after the repairs (top-r17: 2 and 3
gcells). Setup -18.08 ps before the repair, +0.073 after; hold -1.02 ps
before, +10.01 after with 248 buffers (top-r17: -31.3 / +0.047 and
-58.2 / +10.0 with 198). ``make top-grt-map`` (the project's reading of
the guides, not the router's figure): M6 worst bin 0.96 with 3 bins over
0.9 (top-r17: 0.85, none), M7 0.67, M2 144 bins over 0.9 (worst 1.24), M3
30, M4 75 (worst 1.33 at (260, 145) um), M5 24
(``runs/images/top_r18_grt_map.png``).

.. list-table:: Mean clock arrival (ps) on the global route's estimate, SS
   :header-rows: 1

   * - group
     - top-r17
     - top-r18
   * - register tree
     - 761.5
     - 690.5
   * - strip
     - 764.3
     - 623.0
   * - channel 2
     - 778.1
     - 664.4
   * - channel 1
     - 791.7
     - 655.6
   * - ``axil_clk``
     - 718.4
     - 613.4

The chains, grown on the placement estimate, come out 26 to 77 ps before
the tree on the global route's: the strip's seven stages lose more than
the four it had from ``clkbuf_0_clk_regs`` in top-r17. top-r18 was not
routed in this session: its detailed route and top-r17's ECO would not
fit in memory together.
