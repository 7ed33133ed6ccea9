release-1: the first whole rebuild, both levels to GDS and sign-off
===================================================================

``make signoff`` in a fresh clone under ``/var/cache``, both levels from
RTL. Started at 10e8329 with eight threads. Before the top began, the clone
was brought forward to 29098a4, which changes only the top's SDC (the tiles'
scan inputs, see below) and adds a script, so the tile's stages are those of
that commit too. The top's global route then stopped (GRT-0116, below); the
clone was brought forward to c059187, whose only flow change is in
``top_grt.tcl``, and ``make signoff NUM_CORES=12`` went on from the global
route; later steps brought it to 96ab674 (global route), 7e0fb9e (sign-off
steps side by side) and fc7f67a (the tile in the top's GDS), each changing
only what the stages after the stopping point read. Every stage's inputs
are therefore those of fc7f67a.

Setup figures are at SS with the flow's SDC and 5% derates, hold at FF,
from the flow's logs unless marked otherwise; they are not sign-off figures.
Figures that cross an SRAM rest on its typical-only model and are estimates.

Tile (vps_tile)
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree and repair, Vt step
     - 21 swaps, SLVT 0 to 21 of 30,812 logic cells (0.07%); setup WNS
       12.4 to 31.0 ps; hold WNS 15.5 ps, no swap refused
   * - detailed route
     - 35:52 min at 8 threads, 0 violations, 141,792 um
   * - final
     - setup WNS +21.8 ps, hold WNS +1.4 ps (flow report), 32,581 cells,
       55.5% utilization
   * - views
     - SS, TT and FF Liberty, each in a session of its own, and LEF

The tile's own slow view times ``scan_in`` as a data pin: setup -79 to
-85 ps, hold +108 to +122 ps against its clk pin, whatever scan_en is.

Top (leman_vps), clock tree
---------------------------

Read in a scratch session on ``4_cts.odb`` (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register mean before balancing; the register tree delayed to
     - 578.6 ps; 761.3 ps (set by tile 7's branch plus the tile's 277.1 ps)
   * - chains (BUFx4 at the source)
     - tree 7, strip 27 and axil_clk 27 stages of 25.5 ps
   * - repair after the tree
     - 526 setup buffers, 1,423 resized; 263 hold buffers, "unable to
       repair all hold checks"
   * - Vt step
     - 537 swaps, SLVT 136 to 673 of 63,995 logic cells (1.05%); setup WNS
       -63.8 to -25.0 ps, TNS -1,432 to -86 ps; 17 swaps refused for hold
   * - setup after the step (SS)
     - -25.0 ps at ``tile_rst_n[5..7]`` (rst_n across 600 um from the west
       edge), -11.5 ps at ``u_table_load.tab_open`` (from ``s_tab_tvalid``
       400 um away, one wire of 180 ps at 546 ps slew); every other
       endpoint at +2 ps or more
   * - hold (FF)
     - WNS -53.5 ps, TNS -436 ps: the SRAMs' address and enable pins
       (u_bl_tab_0 -53.5 ps), scan-chain links from the control strip into
       the centre (-51.2 ps) and ``strip_stage_rst_n`` from the rst_n port
       (-99.8 ps at SS, -7.8 ps at FF)

In the earlier attempt at 10e8329 the worst setup path of this stage was
from ``scan_in[7:4]`` across the die into tile 4's ``scan_in`` (-152.6 ps);
29098a4 makes those pins false in func mode with a proof
(``make scan-in-paths``) and gives them the shift window in the flow.

Causes read from the paths, for the next closure run (not in this run):

- The SRAM clock pins were joined to the net of the nearest leaf buffer,
  which already drove 25 registers: at FF the pin saw 223 ps of slew and
  98 ps of wire, and the SRAM's clock came 157 ps after its address
  registers'.
- The strip's chain of lightly loaded BUFx4 keeps 54% of its SS delay at
  FF, the register tree about 73%; balanced at SS, the strip's registers
  came 142 ps before the centre's at FF.
- The hold of ``strip_stage_rst_n`` is against a 0 ps minimum port delay
  counted from a centre register, across about 790 ps of unshared clock
  path with 5% derates on both sides.

Top, global route
-----------------

First attempt (29098a4): 15 rounds with overflow allowed, 17:29 min at
8 threads. Final overflow 213 gcells (M6 186, M5 21, M4 3, M2 2, M7 1),
usage 21.4%, 1,074,259 um. The flow's incremental route after the power
recovery then stopped with GRT-0116, since ``-end_incremental`` does not
inherit ``-allow_congestion``; a80d3b5 passes it there too.

Second attempt (c059187, 12 threads): the same first pass (213 gcells),
then the incremental route with ``-allow_congestion`` passed, and the
parasitics estimate after the antenna repair found no route (EST-0005).
Third attempt (96ab674): both incremental calls are left out while nothing
changes between them, and the antenna repairs are off at the top (the kit
has no antenna rules). Passed: 21:25 min at 12 threads, overflow 213 gcells
as before.

Top, detailed route and final
-----------------------------

Detailed route at 12 threads, 50:11 min, peak 26.7 GB: 26,134 violations
after the first pass, 3,313, 2,149, 114, 4, then 3 to 2 from the 18th round
to the 30th; 2 left (M4 spacing beside the SRAMs u_gain_tab_0 and
u_res_stage), 909,971 um, 748,860 vias. The GDS merge then stopped: the
tile's layout was not among the merged files; fc7f67a names it
(``ADDITIONAL_GDS``), and the run went on from the merge. Final: 189,358
instances with fillers.

The clone was reset to fc7f67a for this step, which dropped its copy of
``runs/signoff.csv`` as written by the tile's recording run; the same
content was put back before the sign-off steps (it is committed with this
record).

Sign-off and own checks
-----------------------

``make signoff-steps`` (7e0fb9e's targets) ran every step side by side on
the layouts above.

Results (status files in ``build/signoff/steps``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/vps_tile.toml``
     - SIGNOFF FAIL: 24 passed; failed slack (hold -0.04 ps at FF from
       ``scan_in[0]``, func and shift, 1 of 11,923 endpoints) and electrical
       (``scan_out[1]`` on its last flop's net, no buffer). Setup +21.8 /
       +178.6 / +226.8 ps at SS / TT / FF, hold +20.9 ps at SS, IR 0.29% VDD
       and 0.36% VSS, 10.6 mW on the workload at TT, port skew 16.0 ps.
       record passed against the figures recorded from this layout
       (``--record``, 22:06 min at 3 threads, beside the build)
   * - ``signoff run signoff/leman_vps.toml``
     - SIGNOFF FAIL, 35 min at 8 threads: 9 passed; failed only on six
       pending rows that no longer fail (placement, macros, grid, lvs,
       corners, parasitics: removed); open: gatesim, equiv, rtl, structure,
       crossings, routing, power, ir, drc, slack, clocks, electrical, levels,
       record (each in ``signoff/pending`` with its figure). Setup -252.8 ps
       at SS, hold -109.4 ps at SS and -108.9 ps at FF; 53,424 cells at
       synthesis; 909,970 um of wire
   * - handoff
     - passed: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
   * - scan_check
     - passed: every chain of the tile (4 x 1,482 flops) and of the top
       (8 chains, 56,554 scan flops with the tiles') shifts with the length
       and inversion traced in the netlists
   * - scan_in_paths
     - passed, and its bad input (scan_en at 1) failed on 32 of 32 pins
   * - xcheck
     - passed: 793 cycles, no control output unknown after reset
   * - flat_timing
     - failed on the design, all four sessions ran: func SS setup
       -234.3 ps (621 endpoints), hold -64.4 ps; func FF hold -108.9 ps
       (962 endpoints); top to tile hold -77.5 ps at FF; 3,100 slew
       violations at SS; tile clock pins 675 to 935 ps at SS
   * - tile_vt, top_vt
     - passed: SLVT 0.07% (21 of 30,965 logic cells) and 1.05% (673 of
       63,995)
   * - tile_floorplan, top_floorplan
     - failed on the check's own faults: fillers counted as cells (100.0%
       and 99.9%), and the top's chains not traced through the tiles. With
       the check of bd35084 on the same layouts: tile 55.5%, passed; top
       48.1%, centre 36.3%, channels 2.16 um, eight chains of 1,141 or 1,142
       top flops, passed

The bench failure on the top's final netlist comes from ``post_cts.tcl``:
it joined the clock pins of u_src_list, u_res_stage, u_gain_tab_0 and
u_bl_tab_1 to the nearest leaf that drove scan flops, and those leaves hung
below residual entries' clock gates (traced on ``6_final.odb``). 868239c
takes only ungated leaves.

A second whole run of the top with ``--record`` (27:38 min at 10 threads,
after the build) gave the same verdict and figures and wrote the top's 14
figures to ``runs/signoff.csv``; its only other item is that the pending row
for record no longer applies, and the row is removed.

Pictures: ``images/tile_release1_final.png`` and
``images/top_release1_final.png``, both routed.
