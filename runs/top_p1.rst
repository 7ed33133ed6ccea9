top-p1: first top placement
===========================

The top was placed with the abstract of the tile after its clock tree, the
seven SRAMs in upright columns toward the south of a 261 um centre, in a die
of 931.8 x 124.2 um (about 7.5:1). 57,209 cells, utilization 45.0%, centre
density 32%. The top's own logic is about 6,900 um2, far over the plan's
18,000 cells, mostly in the two feeders.

Setup at SS after placement was -494.5 ps, TNS -157.7 ns. The worst groups:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``s_axil_aresetn`` to ``u_regs`` (clk)
     - -494
     - a port with a 1,040 ps budget on axil_clk fed clk registers
   * - ``u_sequencer.run_rho`` to ``u_feeder_east.u_phase``
     - -309
     - 19 levels plus about 270 ps of wire
   * - ``u_sequencer.busy`` to ``u_table_load.tab_wr_data``
     - -287
     - a far register on a 128-bit enable
   * - status pulses to ``u_regs``
     - about -230
     - one cycle from the centre to the west strip

Every one is an RTL structure, so the fix went into the RTL (5e83176):
two register stages each way between the control strip and the centre, a
registered ``s_axil_aresetn``, local copies of the run registers and
responses, and a local reset copy in the strip.

.. image:: images/top_p1_place.png
