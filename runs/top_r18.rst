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
