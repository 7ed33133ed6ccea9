top-c7 and top-c8: SRAM clock buffers, wire-driving delay chains, anchored flops
================================================================================

Clock-tree runs of the top in scratch folders, from the databases of the
release run (release-1, tile views of that run), with the flow scripts of the
working tree after 96ab674. Figures are read in a scratch session on each
``4_cts.odb`` (placement parasitics, flow SDC, 5% derates): setup at SS, hold
at FF unless marked.

top-c7 (from release-1's ``3_place.odb``, 6 threads):

- ``post_cts.tcl``: each SRAM clock pin gets a buffer of its own beside the
  pin, fed from the input net of the nearest leaf buffer, instead of a
  place on that leaf's net.
- ``clock_balance.tcl``: the stages of a chain beyond the distance to its
  loads stand by turns near the south and north edges of the core and drive
  a wire each (BUFx12f, about 58 ps a stage at SS), instead of BUFx4 stages
  at the source (25.5 ps at SS, 14 ps at FF).

top-c8 (from release-1's ``3_2_place_iop.odb``, 3 threads): top-c7 plus
``tile_rst_n[0..7]`` placed 40% of the way from rst_n to each tile's rst_n
pin and ``u_table_load.tab_open`` beside the s_tab ports, after global
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (stock scripts)
     - top-c7
     - top-c8
   * - setup WNS, TNS (SS)
     - -25.0, -86
     - -37.8, -115
     - -328.6, -1,223
   * - worst setup endpoints
     - tile_rst_n[5..7], tab_open
     - tab_open, tile_rst_n[5..7]
     - tile_rst_n[4,5,7], tab_open
   * - hold WNS, TNS (all corners)
     - -99.8, -436
     - -98.3, -119
     - -126.3, -391
   * - hold at the SRAM pins (FF)
     - -53.5
     - none below 0
     - none below 0
   * - strip to centre scan links (FF)
     - -51.2
     - none below -15
     - -24.8
   * - hold buffers
     - 263
     - 517
     -

top-c7 keeps both script changes: the SRAM pins' hold misses and the strip's
skew at FF are gone, and hold TNS falls from -436 to -119 ps; what is left
is ``strip_stage_rst_n`` (-85.7 ps at FF, -98.3 ps at SS), which the repair
does not fix while rst_n's other loads miss setup. Setup is 12.8 ps worse at
``tab_open``, whose last wire (180 ps, 546 ps slew in release-1) no step
repairs.

top-c8 is undone: with the reset stages spread over the west half, rst_n's
buffer tree ran past each of them in turn and the stages missed by up to
329 ps; ``tab_open`` by the ports missed by 182 ps, its other inputs now far.
The reset stages and ``tab_open`` stay open for closure.
