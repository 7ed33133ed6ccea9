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
