Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are the ``+test=`` entries of
``tb/leman_vps_tb.sv``. A row whose covering stage has not run yet says so in
the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 560 x 112 um die left 57 to 97 um for five SRAM columns that need
       83.6 um.
     - critical
     - Die about 620 x 124 um, 2 um channels, a 130 um centre with the
       columns toward the south.
     - top floorplan and placement run; macro legality in CI
   * - DR-2
     - The tile's area left out scan and the growth from tree and repair.
     - high
     - Both levels sized from the scan netlist plus 8 to 24% growth.
     - routed tile: 54.3% after routing (sign-off, run tile-r2)
   * - DR-3
     - START in mid-packet made a bank active with half-old contents.
     - high
     - The loader holds its target to ``tlast``; START and its swap wait for
       an open packet; source-list packets wait for the run's end.
     - bench ``start_in_packet``
   * - DR-4
     - A following baseline's G scaled the last channels of the one before.
     - high
     - G rides on the last group's words and enters gain apply with that
       group's channel 0 sum.
     - bench ``gains`` and ``workload``
   * - DR-5
     - One multiplier for all of the feeder's products cost five cycles a
       word.
     - high
     - A second pipelined multiplier for ``D * rho``, G off the word path.
     - workload fill figure (297 cycles); the rate itself is seen only in the
       feeder's unit test, since the bench cannot reach inside the design and
       the RTL's issue assertion fired from the random starts of gate-level
       simulation and was removed
   * - DR-6
     - Accesses lost or replayed across one-sided resets; pulses lost across
       the clock crossing.
     - high
     - Four-phase level handshake cleared by either reset; SLVERR for an
       accepted access when ``rst_n`` asserts.
     - bench ``core_reset`` and ``axil_reset``
   * - DR-7
     - A one-cycle ``rst_n`` left the feeder one credit ahead of the tile.
     - high
     - Equal reset depth at both ends, 16-cycle minimum, every valid and
       credit bit reset.
     - bench ``core_reset``
   * - DR-8
     - NS = 8 took twice the tile bound through the single-port staging
       SRAMs.
     - medium
     - The specification states both bounds and the padded term count.
     - bench ``staging``; workload fill figure
   * - DR-9
     - NS = 0 never ended a run, and 256 did not fit 8 bits.
     - medium
     - NB and NS written as count less one.
     - bench ``one_source`` and ``full_flux``
   * - DR-10
     - Point feeds at 50 um bumps read 2.5% at the top.
     - high
     - Feeds over 16 um pad footprints; 0.5% tile and 2.5% top.
     - sign-off ``ir``: tile 0.29% VDD, 0.36% VSS (release-1); the top's
       run had no activity, since the workload failed on its final netlist
       (gated SRAM clocks, fixed in 868239c), so it is open
   * - DR-11
     - A tile view with a driving cell on ``clk`` hid a 12 ps hold miss.
     - high
     - Views from the routed tile, one corner a session, no driving cell on
       ``clk``; 6 ps hold margin in the tile.
     - views written one corner a session without a driving cell (run
       tile-r2); ``make flat-timing`` (``scripts/flat_timing.tcl``) reads
       both netlists flat with each tile's SPEF, boundary paths reported
       apart, and fails a tightened SDC (``tests/cases``). Its first run on
       the routed top (release-1) fails: func SS setup -234.3 ps, FF hold
       -108.9 ps, top-to-tile hold -77.5 ps at FF. The tile's hold repair aims
       at 16 ps; the tile ended at -0.04 ps at FF after routing (release-1)
   * - DR-12
     - 710 SRAM inputs need about 3,500 hold buffers.
     - lesser
     - Counted in the top's area; SRAM clock pins on the register tree.
     - top-c6: SRAM clock pins rejoin the register tree after it is built;
       the tree's repair put in 2,179 hold buffers for the whole top (6,033
       with the stock macro tree, top-c4)
   * - DR-13
     - The slice report skipped the repair at global route.
     - lesser
     - A report after every repair step.
     - slice report after placement, the post-CTS repair (run tile-p1), and
       after the repair at global route and after routing (tile, release-1)
   * - DR-14
     - Stage budgets read at the platform's fast default corner.
     - lesser
     - Budgets read at SS with LVT.
     - synthesis maps at SS (CORNER = WC) with LVT and RVT, runs tile-p1
       and tile-r2
   * - DR-15
     - Channel and strip rows had rails but no straps.
     - lesser
     - An M5 strap pair in every channel and the strip.
     - sign-off ``grid`` at the top: passed (release-1)
   * - DR-16
     - Registers behind ``m_res_tlast``, BRESP and RRESP were unknown after
       reset.
     - lesser
     - Every register behind a control output is reset.
     - ``make xcheck`` (``scripts/xcheck.py``, Icarus, in CI): 793 cycles
       through both resets and a short run, no unknown control output; the
       case with BRESP unreset fails it
   * - DR-17
     - At the phase centre a full-scale source comes out 30 LSBs low at
       channel 15.
     - lesser
     - Stated in the specification and reproduced by the model.
     - bench ``extremes``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A START granted in the gap between two back-to-back packets let the
       second packet overwrite the bank that the run had just made active.
     - high
     - While START is pending the loader takes no new first beat, and a beat
       held in the port register counts as an open packet.
     - bench ``start_in_packet``
   * - SR-2
     - The top's IR analysis could run with no current in the tiles.
     - high
     - Each tile's power comes from its own sign-off run, applied at the
       top.
     - sign-off ``ir`` at the top: ran in release-1 but had no activity, the
       workload failing on the final netlist (gated SRAM clocks, fixed in
       868239c); open
   * - SR-3
     - After ``rst_n`` the rest of a cut packet was taken as a new one.
     - medium
     - ``rst_n`` resets the neighbours' stream logic too, stated in the
       interface and the integration notes.
     - bench ``packet_reset``
   * - SR-4
     - NB, NS or rho rewritten during a run changed that run.
     - medium
     - All three are copied into run registers at the start.
     - bench ``registers``
   * - SR-5
     - Skew between the two clock pins could break hold on the crossing.
     - medium
     - 20 ps pin-to-pin skew stated, and added to the hold uncertainty
       between the clocks.
     - sign-off timing at FF (not run yet)
   * - SR-6
     - A write with AW accepted and W not yet had no valid outcome at
       ``rst_n``.
     - medium
     - AW and W are accepted only together.
     - bench ``registers`` and ``core_reset``
