top-r18: the flat-timing misses read from their paths, the tile's views, and top-r18 to sign-off
==================================================================================================

Session of 2026-12-25 (from 07:49 UTC). top-r18's stages up to global
route are recorded in ``runs/top_r17.rst`` (1f5cbe2: the control strip's
registers off the clk net before the tree).

Flat timing of top-r17: three causes
------------------------------------

``make flat-timing`` on top-r17's final netlists failed (``runs/top_r17.rst``):
func SS setup -7.6 ps, FF hold -5.6 ps, slew up to 1,270.7 ps. Each was
read from its path against the same layout read as sign-off reads it (the
top's netlist and SPEF with the tile's Liberty views, one corner a session,
scratch scripts not kept).

Port budgets' reference (setup -7.6 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing paths run from ``s_tab_tdata[76]`` and its neighbours into
``u_table_load``. Their input delay counts from the register that
``at_mean_arrival`` takes (``/opt/signoff/sdc.tcl``), the one nearest the
mean clock arrival of all registers. Read flat, that mean takes in the
tiles' 8 x 2,900 registers, and the reference was a register inside tile 7
at 775.5 ps; sign-off reads the top with the tiles as hardened blocks,
whose registers the helper leaves out, and took
``u_table_load.skid_data[57]`` at 759.2 ps:

::

   hierarchical, SS:  clock network delay 759.2, input external delay 424.0
                      s_tab_tdata[76] -> u_table_load.port_data[76]  +8.6 ps
   flat, SS:          u_tile_7/u_residual_buffer...value[0]/CLK 775.5
                      same path                                      -7.6 ps

Flat timing now names the tiles' instances to the SDC
(``::port_reference_outside``), whose budgets section then leaves their
registers out of the mean; sign-off never sets the variable. With it the
flat run on top-r17 counts from ``u_res_collect.write_data[21]`` and reads
func SS setup +5.1 ps, sign-off's figure. This is a choice of the
reference, not a change to the paths: with the tiles' registers in the
mean the same layout misses by 7.6 ps, and the integration notes' budgets
are the ones that sign-off measures.

The FF view's clock-to-output (hold -5.6 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_tile_4/res_data[20]`` -> ``u_res_bus.sink_data[212]``: read with the
tile's FF view the top had +13.0 ps of hold, read flat -5.6. The view's arc
from ``clk`` to ``res_data[20]`` was 217.8 ps at the top (after the 0.95
early derate), the flat path from the tile's clock pin to its output
buffer 197.9. In a session of the view's own (the tile's database, SPEF
and SDC, derates off) the late arrival at ``res_data[20]`` was 223.6 ps
and the early 212.6: ``write_timing_model`` writes one table for setup and
hold alike, and wrote the late one. ``flow/scripts/views.tcl`` can shift
every clock-to-output table to the session's own latest or earliest
arrival at 10 fF (``VIEW_OUTPUT``), which the hand-off views used, but the
tile's views were written without it. ``make tile-views`` now writes SS
and TT late and FF early:

::

   views: 110 clock-to-output tables shifted to the early arrival at 10 fF, by -25.1 to -17.9 ps   (FF)
   views: 110 clock-to-output tables shifted to the late arrival at 10 fF, by -33.7 to -12.2 ps    (SS)
   views: 110 clock-to-output tables shifted to the late arrival at 10 fF, by -21.0 to -8.6 ps     (TT)

The model's own tables were later than the session's arrivals at every
corner; the shift makes SS and TT less pessimistic for setup at the top and
FF honest for hold.

No slew limit at the tile's inputs (slew 1,270.7 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives input pins no ``max_transition``, so the
top's repair and sign-off saw no limit at a tile's pin, while flat timing
sees the 320 ps of the tile's input buffer behind it. The views now give
each input pin the cells' limit of 320 ps less the slew that the tile's own
wire adds between the pin and the cells it drives. On tile-r8 only ``clk``
loses more than 0.02 ps, to its clock buffers (297.67 ps at SS); every
data input's buffer sits at its pin:

::

   views: 186 input pins limited to 320 ps less up to 24.4 ps of the block's own wire (186 of them drive cells)   (FF)
   views: 186 input pins limited to 320 ps less up to 22.3 ps of the block's own wire (186 of them drive cells)   (SS)

A first version of the script filtered the loads with ``is_hierarchical ==
false``, which matches no pin in OpenSTA, and wrote 320 ps on every pin;
CI's views of the placed tile stopped on its guard ("no input pin drives a
cell"). Those first views fed top-r18's ECO round 1; the corrected ones
(``clk`` alone differs) were in place for round 2 and sign-off.

Flat timing now fails on a slew or load over its limit as well (it
reported them before without failing).

top-r17 read again with the new views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's netlist and SPEF with the new views (sta, func and shift, one
corner a session) show what flat timing showed:

.. list-table::
   :header-rows: 1

   * - top-r17
     - old views (sign-off)
     - new views
     - flat
   * - hold, FF
     - +1.77 ps
     - -9.48 ps, 17 endpoints, all ``u_res_bus.sink_data`` from tile 4
     - -5.6 ps, 7 endpoints
   * - setup, SS
     - +5.13 ps
     - +5.13 ps
     - +5.1 ps (sign-off's reference)
   * - max slew
     - none
     - tile 4 ``scan_in[0..3]`` 880 to 1,271 ps, ``scan_en`` of tiles 4 to 7
       342 to 495 ps (SS)
     - the same pins' buffers inside the tiles

So top-r17's sign-off pass rests on the old views; with the new ones its
hold and electrical checks would fail. It stays recorded as it ran.

Unconstrained endpoints
~~~~~~~~~~~~~~~~~~~~~~~

In func mode the 32 ``SI`` pins of the first flop of each tile chain are
unconstrained, since the SDC makes every path through the tiles'
``scan_in`` pins false (``make scan-in-paths`` shows that with scan_en at 0
none passes them). Flat timing takes exactly the unconstrained endpoints
that ``get_fanout`` reaches from those pins and counts every other line of
``check_setup`` as a problem. Bad input:
``tests/cases/flat_timing_false_endpoint.sdc`` takes the driver of one
``u_res_bus`` register out of timing.

Route, ECO and final stage (8 threads, worktree of 1f5cbe2)
-----------------------------------------------------------

top-r18's global route (``runs/top_r17.rst``) went on in its worktree:
``make top-route`` 65 min (3,886 s, 24.8 GB), 0 violations; ``make
top-final``: the ECO 2 h 19 min in two rounds, the final stage 8 min. The
tile's views were swapped for the new ones between the route and the ECO
(their file times kept, so that the flow did not take them for a new
input and synthesize the top again), so the stages up to the route used
the old views and the ECO, the final stage and sign-off the new.

.. list-table:: The ECO's own extraction (ps)
   :header-rows: 1

   * - 
     - setup SS
     - hold SS
     - hold FF
     - slew / load
   * - routed, before the ECO
     - -89.47
     - -146.48
     - -159.20 (TNS -8,254)
     - 17 / 0
   * - round 1: 306 cells (20 buffers on 8 nets for slew, 27 setup
       endpoints, 219 hold endpoints), 14 Vt swaps; every signal net routed
       again
     - +8.27
     - +28.49
     - -24.29 (TNS -1,056)
     - 6 / 0
   * - round 2: 86 cells (4 buffers on 2 nets for slew, 116 hold
       endpoints); routed again, 0 violations
     - +7.93
     - +29.77
     - +1.46
     - 0 / 0

Channel 1's late registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed database before the ECO, channel 1's four registers
(``u_regs.rho[14]`` and its neighbours, between tiles 0 and 1) were
clocked at 928.8 ps at SS against the register tree's 725.3, and the worst
hold, -159.2 ps at FF, ran into that group's neighbours
(``u_regs.rho[11]/SI``). The extraction's clock path (scratch session on
``5_3_fillcell.odb`` with the ECO's SPEF):

::

   tree_clock_0/Y 348.6 -> channel_1_clock_8 .. _1 (eight BUFx12f, 66.7 to
   75.1 ps each) -> channel_1_leaf_0/Y 928.6
   stages at x 81.9 um, y 17.3 .. 18.9 and 126.9 .. 128.5 by turns; leaf at y 71.3

The chain that the tree stage grew to the tree's arrival zigzags across
the channel's full height, about 110 um a stage; on the global route's
estimate the group stood at 655.6 ps. The re-tap keeps a load within 40 um
of its tap, and no stage lies within 40 um of the leaf, so it stayed on
the last stage; the hold repair padded the paths instead. Noticed, not
changed: a chain whose stages stand together near its leaf, or a re-tap
that may move the leaf, would remove those 200 ps.

Flat timing of top-r18
----------------------

``make flat-timing`` on top-r18's final netlists and SPEF with tile-r8's
(8abf75b's script; 4 sessions of about 4 minutes): **passes in both modes
at SS and FF**, the first layout to do so.

.. list-table:: (ps)
   :header-rows: 1

   * - session
     - setup
     - hold
     - top to tile (setup / hold)
     - tile to top (setup / hold)
     - slew, load
   * - func SS
     - +7.9
     - +29.8
     - +21.2 / +115.4
     - +298.1 / +73.8
     - 0, 0
   * - func FF
     - +237.1
     - +1.5
     - +405.7 / +17.0
     - +534.8 / +13.8
     - 0, 0
   * - shift SS
     - +2,110.3
     - +29.8
     - +2,110.3 / +115.4
     - +4,355.1 / +73.8
     - 0, 0
   * - shift FF
     - +2,412.9
     - +1.5
     - +2,412.9 / +17.0
     - +4,591.8 / +13.8
     - 0, 0

Tile to tile in shift: +4,297.3 / +76.3 at SS, +4,585.2 / +19.8 at FF.
check_setup: the 32 chain-first ``SI`` pins in func, nothing else. The
budgets count from ``u_feeder_west.record_w[3][10]`` (SS) and
``u_table_load.tab_wr_data[108]`` (FF) for ``clk``. The tiles' registers
are clocked from 485.5 to 802.9 ps at SS, the top's from 583.6 to 879.2.
The flat figures equal the ECO's own extraction of the top with the tiles'
new views (+7.93 / +1.46 ps): on the boundary the views now agree with
flat timing.

Sign-off of top-r18
-------------------

``signoff run signoff/leman_vps.toml -j 8 --record`` from main at 59d4bcd
with ``build/leman_vps`` linked to the worktree's results and tile-r8's
sign-off folder in place (37 minutes, drc 2,229 s of it)::

   SIGNOFF PASS leman_vps: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-r17 (old views)
     - top-r18 (new views)
   * - setup, SS (estimate: crosses the SRAMs' typical-only model)
     - +5.1 ps
     - +7.9 ps
   * - hold, FF (estimate)
     - +1.8 ps
     - +1.5 ps
   * - IR, VDD / VSS
     - 2.06% / 2.01%
     - 2.0566% at ``u_tile_7`` (717.3, 72.9) / 2.0137% at ``u_tile_3``
       (252.3, 72.9)
   * - port skew, ``clk`` (at most 47.15 ps)
     - 44.3 ps
     - 41.3 ps (FF), 35.7 (TT), 31.6 (SS)
   * - clock slew, TT (at most 60 ps)
     - pass (figure not copied)
     - 31.5 ps
   * - power on the workload, TT (estimate)
     - 156.92 mW
     - 155.72 mW (tiles and SRAMs 119.13)
   * - cell area, wire length
     - 9,598.36 um2, 725,495 um
     - 9,363.35 um2, 711,170 um

electrical and slack, which now read the tile's pins with their
``max_transition`` and the FF view's early clock-to-output, pass. The
figures are recorded in ``runs/signoff.csv``.

Own checks on the same layout (main at 59d4bcd, the tile's are tile-r8's
from ``runs/top_r17.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass in func and shift at SS and FF (above)
   * - ``make top-check STAGE=6_final``
     - pass: utilization 52.8% (window 50 to 54%), channels 3.46 um, scan
       order
   * - ``make top-vt-share STAGE=6_final``
     - pass: SLVT 0.82%
   * - ``make scan-check``
     - pass: 56,983 of 56,983 scan flops flushed through every chain, 221 s
   * - ``make scan-in-paths scan-in-paths-cases``
     - pass, and the bad input fails
   * - ``make xcheck``, ``make feeder-rate``
     - pass
   * - ``make handoff-views``
     - written in 320 s; the top's views give 277 input pins a
       ``max_transition``, the tightest 320 less 195.6 ps of the block's
       own wire
   * - ``make abstract-accept abstract-accept-cases``
     - pass: LEF against GDS 397 pins, 0 faults; Liberty against flat
       1,192 figures a corner, 0.0 ps apart; trial floorplan at SS and FF in
       both modes, 0 windows closed; both bad inputs fail

Not a rebuild: top-r18 is top-r17's synthesis and placement (b2dabe1),
1f5cbe2's tree and global route, the route and ECO of that flow, and the
tile's views of 6ad3352 from the ECO on. ``make`` from a clean checkout at
HEAD builds the same flow with those views from the start; that run, the
release run of 1.0, has not been made.

Release bars
------------

``signoff run signoff/vps_tile.toml -j 3 --release`` on tile-r8's layout
(main at 4f81da1): ``SIGNOFF PASS vps_tile: 28 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults``. The top's run with
``--release -j 6`` on top-r18, started after it at 13:05 UTC, had passed
25 checks (lock, placement, size, design, grid, structure, equiv,
crossings, parasitics, electrical, corners, slack, lvs, bench, coverage,
exceptions, clocks, constrained, sdc, macros, routing, power, rtl, ir,
gatesim) and failed none when the session stopped it at 13:32, with drc,
mutants and the rest still running: its verdict is not known.
