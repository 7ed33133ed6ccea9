Integration notes
=================

Leman-VPS is delivered as a hard macro of 753.84 x 145.8 um, one for each
polarization product, so the processor places four. The corner-turn buffer
sits to the north, the gain solver to the south, and clocks, resets,
AXI4-Lite and scan enter on the west edge. These notes give what the chip
must provide around it. Ports and registers are in the interface
specification, and resets and clocking in the specification.

Figures below come from top-r19 where they name it: the top's final layout
after the ECO's fifth round (the flow at 230de15), built from synthesis with
tile-r9 (run record "tile-r9 and top-r19", section "Round 5: a repeater on
the strip's stage wire"). Its views were written by ``make handoff-views``
from its final databases with tile-r9. It signs off (SIGNOFF PASS, 29
checks) and passes flat timing and the abstract acceptance below. Figures
that name top-r18 (top-r17's placement, the clock of 1f5cbe2, the tile's
views of 6ad3352 from the ECO on), top-r14 (0989f29, the ECO of 8f6b502) or
release-1 (fc7f67a) come from those runs. Release 1.0, which builds all of
this from a clean checkout, is not yet made (see the README). Figures that
cross an SRAM, and the power and IR drop, rest on the SRAMs' typical-only
model and are estimates.

Hand-off views
--------------

``make handoff-views`` writes them into ``build/handoff`` in about five
minutes (top-r19, 292 s on 2 threads a session).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``leman_vps.gds``
     - the routed top with the eight tiles merged in
   * - ``leman_vps.lef``
     - abstract: size, pins, obstructions on M1 to M9, supplies on M9
   * - ``leman_vps_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS, TT and FF
   * - ``leman_vps.v``, ``vps_tile.v``
     - final netlists of the top and the tile, with scan
   * - ``leman_vps.spef``, ``vps_tile.spef``
     - parasitics of each level, for every corner
   * - ``leman_vps_func.sdc``, ``leman_vps_shift.sdc``
     - the block's constraints in each mode, as sign-off reads them
   * - ``leman_vps_scan.txt``
     - every scan chain: ports, length, tiles in order, inversion, order of
       the flops

Each Liberty view is written in an sta session of its own, from both final
netlists read flat with their SPEF, and from the block's SDC without a driving
cell on the clocks. Reading the tiles by their own views instead put the
``scan_in`` and ``scan_en`` arcs up to 150 ps off flat timing, because a
tile's scalar setup and hold do not follow the slow edges of the long nets
into it. Three of OpenSTA's shortcuts in ``write_timing_model`` are corrected
in ``flow/scripts/views.tcl``:

- A clock-to-output table is built from the driving cell and a lumped load,
  which leaves out the wire to the pin (``m_res_tdata[3]`` read 1,008 ps at
  10 fF against 1,072 ps). Each table is shifted to the block's own arrival at
  10 fF: the latest in the SS and TT views, the earliest in the FF view, since
  the chip reads the one table for setup and hold alike.
- The insertion delay of a clock pin leaves out the latency inside a hardened
  block below it. Written from the top's database, ``max_clock_tree_path`` of
  ``clk`` read 589 ps at SS against 880 ps.
- Input pins get no ``max_transition``. Each input pin of a view now carries
  the 320 ps limit of the ASAP7 cells that it drives, less the slew that the
  block's own wire adds on the way, so that the chip's tools check and
  repair the slew of the nets into the block. The tile's views carry the
  same (top-r17's flat timing found 1,271 ps at a tile's scan input that
  the top's runs had not seen; ``runs/top_r18.rst``).

One SPEF a level serves every corner. The kit has one set of extraction
rules, and in release-1 sign-off's SS, TT and FF parasitics were one file,
the same as the flow's but for its date line. To time the block flat, read
``leman_vps.spef`` on the top and ``vps_tile.spef`` with ``-path`` on each of
``u_tile_0`` to ``u_tile_7``.

The mode SDCs are written with ``write_sdc`` after the parasitics, so each
port budget names the register nearest the mean clock arrival at SS, as
sign-off chooses it. Their clock and port lines describe the block alone. The
chip keeps their exceptions (the false path through the tiles' ``scan_in``
pins in func) and the budget of ``scan_en`` in shift (2,000 ps, both clocks
at 5 ns), and replaces the clocks and the other port delays with its own.
Func mode holds ``scan_en`` at 0 by case analysis.

Pins
----

Every signal pin is on M4 at the west edge or on M5 at the north and south
edges, 0.288 um deep. The table was written by
``scripts/abstract_accept_layout.py`` from top-r19's ``leman_vps.lef``
(the same table as top-r18's).
Positions are y on the west edge and x on the others, from the block's lower
left corner.

============  =====  ==================  ======  ====  =========  =======
edge          layer  port                dir     pins  from (um)  to (um)
============  =====  ==================  ======  ====  =========  =======
west          M4     ``scan_en``         input   1     2.7        2.7
west          M4     ``scan_in``         input   8     3.8        11.5
west          M4     ``scan_out``        output  8     12.7       20.4
west          M4     ``irq``             output  1     21.5       21.5
west          M4     ``rst_n``           input   1     22.6       22.6
west          M4     ``s_axil_aresetn``  input   1     23.7       23.7
west          M4     ``s_axil_araddr``   input   12    24.8       37.0
west          M4     ``s_axil_arvalid``  input   1     38.1       38.1
west          M4     ``s_axil_arready``  output  1     39.2       39.2
west          M4     ``s_axil_rdata``    output  32    40.3       74.6
west          M4     ``s_axil_rresp``    output  2     75.7       76.8
west          M4     ``s_axil_rvalid``   output  1     77.9       77.9
west          M4     ``s_axil_rready``   input   1     79.0       79.0
west          M4     ``clk``             input   1     80.1       80.1
west          M4     ``s_axil_aclk``     input   1     81.2       81.2
west          M4     ``s_axil_awaddr``   input   12    82.3       94.5
west          M4     ``s_axil_awvalid``  input   1     95.6       95.6
west          M4     ``s_axil_awready``  output  1     96.7       96.7
west          M4     ``s_axil_wdata``    input   32    97.8       132.0
west          M4     ``s_axil_wstrb``    input   4     133.1      136.5
west          M4     ``s_axil_wvalid``   input   1     137.6      137.6
west          M4     ``s_axil_wready``   output  1     138.7      138.7
west          M4     ``s_axil_bresp``    output  2     139.8      140.9
west          M4     ``s_axil_bvalid``   output  1     142.0      142.0
west          M4     ``s_axil_bready``   input   1     143.1      143.1
north         M5     ``s_vis_tdata``     input   64    291.7      465.6
north         M5     ``s_vis_tvalid``    input   1     468.3      468.3
north         M5     ``s_vis_tlast``     input   1     471.1      471.1
north         M5     ``s_vis_tready``    output  1     473.8      473.8
south         M5     ``m_res_tdata``     output  64    291.0      377.9
south         M5     ``m_res_tvalid``    output  1     379.3      379.3
south         M5     ``m_res_tlast``     output  1     380.7      380.7
south         M5     ``m_res_tready``    input   1     382.0      382.0
south         M5     ``s_tab_tdata``     input   128   383.1      471.4
south         M5     ``s_tab_tdest``     input   2     472.1      472.8
south         M5     ``s_tab_tvalid``    input   1     473.5      473.5
south         M5     ``s_tab_tlast``     input   1     474.2      474.2
south         M5     ``s_tab_tready``    output  1     474.9      474.9
top (supply)  M9     ``VSS``             inout   38    6.2        746.2
top (supply)  M9     ``VDD``             inout   37    16.2       736.2
============  =====  ==================  ======  ====  =========  =======

The stream pins sit over the centre, where the feeders, staging SRAMs and
port registers are, so the neighbours' buses need not run along the tiles.
Unused bits are still pins: ``s_vis_tdata[63:48]``, the AXI4-Lite byte
address bits 1:0, ``s_axil_wdata[31:24]`` and ``s_axil_wstrb[3]`` are not
read, and ``m_res_tdata[63:48]``, ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are driven low. They have no arcs in the Liberty.

Routing and keep-outs
---------------------

- The top routes M1 to M7 and carries its grid on M8 and M9. The LEF
  obstructs M1 to M9 over the whole outline, so the chip routes nothing over
  the block.
- Each pin has a window in the obstruction of its layer: one pitch in from
  the pin's inner end and one and a half pitches to either side of its track.
  With one pitch to the side, OpenROAD's detailed router finds no access
  point on the pins (DRT-0073).
- The block's own wires run to within 0.02 to 0.07 um of its edges on M2 to
  M6.
  Chip wires keep the layer's spacing from the outline, which the obstruction
  at the edge already enforces.
- Each pin is drawn metal over its whole shape, up to the edge: the top's
  final stage adds the shape as a path of the port's routed wire
  (``flow/scripts/pin_metal.tcl``, ef53a7f). In release-1 and up to
  top-r14's first final stage only the inner end was metal.
- Leave at least 20 um beside the west edge for the clock leaves and the 128
  west pins, as in the trial floorplan below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 943 ps
     - 5 ns
   * - ``s_axil_aclk``
     - ``axil_clk``
     - 1,886 ps, ``clk`` divided by two
     - 5 ns, the same clock as ``clk``

- ``s_axil_aclk`` is ``clk`` divided by two, with rising edges aligned at the
  block's pins to within 20 ps in either direction. The crossing between the
  AXI4-Lite slave and the registers is timed as synchronous, with these 20 ps
  added to the setup and the hold uncertainty between the two clocks, so a
  larger skew can break hold there at any frequency.
- The two pins are aligned with each other, not balanced by their insertion
  delays. The block balances its own trees.
- The chip's registers that talk to the block are balanced against the
  block's registers, that is, clocked later than the block's clock pin. The
  windows for each neighbour are in the acceptance below.

Insertion delay from each clock pin to the registers and SRAMs that it
clocks, from top-r19's hand-off Liberty (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge at the pin, with top-r18's in
brackets):

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 499.9 to 770.0 (502.4 to 826.8)
     - 394.1 to 636.7 (396.1 to 685.7)
     - 333.6 to 558.6 (335.6 to 602.6)
   * - ``s_axil_aclk``
     - 644.2 to 662.9 (732.9 to 752.4)
     - 530.3 to 545.9 (606.8 to 623.0)
     - 463.3 to 477.0 (532.2 to 546.3)

The spread on ``clk`` runs from the top's earliest registers to the tiles'
latest. The port registers are the top's, and the budgets count from their
mean arrival.

Resets
------

Both resets are synchronous to their clocks and active low, and they are
timed as inputs: ``rst_n`` within the 377 ps budget on ``clk``,
``s_axil_aresetn`` within 1,040 ps on ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - the block
     - the neighbours
   * - ``rst_n`` alone, at least 16 ``clk`` cycles
     - Resets the core: run, pending START and swap, bank select, tiles,
       feeders, staging slots, stream ports and the configuration registers.
       The core is in reset from the second edge after it is sampled low to
       the second edge after it is sampled high. No stream port and no
       AXI4-Lite channel accepts a transfer after the first of these edges
       up to and including the second. A stream beat taken at that first
       edge is dropped, and an AXI4-Lite access taken then completes with
       SLVERR, as does an access accepted before it and not yet answered.
     - The corner-turn buffer and the gain solver reset their stream logic
       with it, abandon any packet cut by the reset and start again with a
       first beat, because the block takes the first beat after the reset as
       the start of a packet or of a new sequence of baselines. The
       AXI4-Lite master sees SLVERR on an access in flight and is held off
       for at least two cycles after the reset ends.
   * - ``s_axil_aresetn`` alone
     - Resets the slave's channels only, and drops any response it owed.
       Configuration and any run carry on, and no access is replayed.
     - The AXI4-Lite master must reset with it, since an owed response is
       dropped. An access in the first cycle after the reset ends is taken
       as by an idle slave.

Power
-----

- The supplies are 38 ``VDD`` and 38 ``VSS`` straps on M9, 1.6 um wide, on a
  20 um pitch for each rail and from y = 2.15 to 149.59 um. The chip joins
  them from its bumps.
- The static IR-drop limit of 3% per rail is shared between the levels,
  because their drops add: 0.5% inside each tile and 2.5% in the top's grid
  (the specification's Physical plan, and the limits of sign-off at each
  level). Sign-off feeds each rail over its M9 pins, whole length, so the
  chip's share of the 3% is nothing. Its own drop up to and along the M9
  straps, bumps and package included, comes on top and is for the chip to
  budget. We have not analysed it.
- In release-1 the tile's drop was 0.29% on ``VDD`` and 0.36% on ``VSS``.
  In top-r19 (sign-off, workload at TT, each tile with its own current) the
  top's drop is 2.057% on ``VDD`` (worst at ``u_tile_7``, (717.3, 72.9) um)
  and 2.014% on ``VSS`` (``u_tile_3``, (252.3, 72.9) um), within its 2.5%
  share. Both are estimates, and top-r18 read the same figures at the same
  places.

Power on the sustained workload at TT (256 baselines, 32 sources), from
sign-off's run on top-r19's final layout (run record "tile-r9 and
top-r19", section "Sign-off and own checks of round 5's layout"). The
SRAMs' figures rest on their typical-only model, so every figure below is
an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - note
   * - whole block
     - 155.39
     - sign-off's clock power in it: 15.63 (top-r18: 155.72 and 15.98)
   * - tiles and SRAMs
     - 119.13
     - each tile copy counted with its own sign-off run (tile-r9, 10.52 mW
       alone)
   * - SRAMs
     - 20.99
     - seven, from the instance table
   * - top's own cells
     - 36.26
     - the rest (top-r18: 36.59)

Scan
----

Every flop is a scan flop and every clock gate takes ``scan_en`` on its test
enable. Shift runs both clocks at 5 ns (200 MHz) with ``scan_en`` high, and
the port budgets are 2,000 ps, that of ``scan_en`` included, because the
block times its tree to every scan flop and clock gate in shift. In func,
``scan_en`` must be held low. The chains, from ``leman_vps_scan.txt``
(written by ``scripts/scan_description.py`` from top-r19's netlists, with
the tracing of ``scripts/scan_flush.py``), are the same as top-r18's:

.. list-table::
   :header-rows: 1

   * - chain
     - tiles in order (tile chain)
     - length
     - top's own flops
     - inverted
   * - 0 to 3
     - ``u_tile_0`` to ``u_tile_3`` (0 to 3)
     - 7,123
     - 1,195
     - yes
   * - 4 to 6
     - ``u_tile_4`` to ``u_tile_7`` (0 to 2)
     - 7,123
     - 1,195
     - yes
   * - 7
     - ``u_tile_4`` to ``u_tile_7`` (3)
     - 7,122
     - 1,194
     - no

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Each tile chain has
1,482 flops and does not invert; the top's share ends near the west pins. An
inverted chain returns the complement of what was shifted in.

Abstract acceptance
-------------------

``make abstract-accept`` takes the chip owner's place and reads only the
hand-off views. It fails on any miss.

- The LEF against the GDS (``scripts/abstract_accept_layout.py``, KLayout):
  size and origin, every pin rectangle a pin shape of the GDS on drawn metal
  and labelled with the pin's name, no other pin shape or label, and every
  metal shape under an obstruction of its layer or on a pin's own track.
- The Liberty at SS and FF against flat timing (``scripts/abstract_accept_arcs.py``
  and ``scripts/abstract_accept_flat.tcl``): both netlists flat in sta with
  their SPEF, under the views' port conditions (data inputs driven by BUFx4,
  no driver and no source latency on the clocks, 10 fF on the outputs, no
  derates). Input setup and hold, clock to output at 10 fF (latest at SS,
  earliest at FF), and the earliest and latest insertion of each clock pin
  must agree within 5 ps, and a port has arcs exactly where flat timing has
  paths. The flat figures take two minutes for both corners (``make -j2``)
  and are kept until the netlists or SPEF change.
- A trial floorplan (``scripts/abstract_accept.tcl``, OpenROAD): four blocks
  in a row with 20 um between them and 40 um strips north and south,
  origins on a 0.192 um grid so that the pins lie on the chip's tracks. Every
  signal pin must be on an edge, on M2 to M7 in the direction that leaves
  that edge, clear of the obstructions, free to leave its edge, and the
  detailed router must find an access point on it. The Liberty and LEF must
  have the same ports.
- Timing in the trial, at SS and FF in func and shift. One clock port feeds
  a toggle flop, and two matched trunks with a repeater pair a block carry
  ``clk`` and ``s_axil_aclk`` to leaf buffers at each block's west edge; the
  two pins must then be within the 20 ps. The chip-side budget is the
  block's own: each neighbour's data reaches an input by the mode SDC's
  ``-max`` delay after the neighbour's clock edge and not before its
  ``-min``, and the same for what an output must meet, with 28 ps of setup
  and 8 ps of hold uncertainty and 5% derates on the chip's cells. The trial
  finds, for each neighbour (north, south and west on ``clk``, west on
  ``axil_clk``), the window of its clock edge after the block's clock pin
  in which every port meets setup and hold, and fails where a window is
  closed. ``scan_in`` and ``scan_out`` are timed in shift only.

The tolerance of 5 ps is set against the chip's own margins. The views and the
flat figures come from the same netlists, parasitics and port conditions, so
they should agree to the rounding, and any difference is an error of the view
that the chip would take as real. 5 ps stays inside the 8 ps hold uncertainty
at every port, the smallest margin the chip holds there.

A bad input of each kind is in ``tests/cases``: a setup arc of
``s_vis_tdata[5]`` set to 500 ps in the SS view, and the LEF pin
``s_tab_tdata[7]`` moved along the south edge to x = 1.0 um. ``make
abstract-accept-cases`` applies each to a copy of the hand-off and expects the
acceptance to fail on it. The two cases took 12 s and 13 s on top-r19's
hand-off with the flat figures kept, and both failed as they should, as
they did on top-r18's.

Results on top-r19's final databases after ECO round 5 (``make
handoff-views``, then ``make abstract-accept``, 13 s once the flat figures
were written). top-r18's were the same except where the table gives them:

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - LEF against GDS
     - pass: 397 pins (395 signal), 470 pin shapes, 0 faults. Before the
       pin metal was drawn as wire (the first final stage, pin metal as
       special wires that the DEF left out), 366 pins were drawn only in
       part and the 29 unread inputs had no metal at all, as in release-1.
   * - Liberty against flat, SS and FF
     - pass, 1,192 figures at each corner, largest difference 0.0 ps
   * - trial pins
     - pass: 395 signal pins on their edges, clear of the obstructions, and
       the router reaches all of them
   * - trial clocks
     - pass: ``clk`` and ``s_axil_aclk`` 1.7 ps apart at SS, 2.1 ps at FF
       (top-r18: 1.6 and 2.1)
   * - trial timing, func
     - pass, windows below
   * - trial timing, shift
     - pass. The west window (``clk``) runs from 330.9 to 763.4 ps at SS
       and from 328.8 to 516.9 ps at FF (top-r18: 408.9 to 814.6 and 350.5
       to 537.4). ``irq`` hold bounds it from above, and ``rst_n`` hold from
       below, except at FF, where ``scan_en`` hold does. The north one
       widens to 456.4 to 903.8 ps at SS (top-r18: 478.2 to 1,024.7).

Windows of the neighbours' clock edge after the block's clock pin in func
(ps), alike for the four blocks (top-r19, with top-r18's in brackets):

.. list-table::
   :header-rows: 1

   * - neighbour
     - clock
     - SS
     - FF
     - bound by (low, high)
   * - north, corner-turn buffer
     - ``clk``
     - 456 to 831 (530 to 840)
     - 347 to 561 (369 to 645)
     - SS: ``s_vis_tlast`` hold, ``s_vis_tdata`` setup; FF:
       ``s_vis_tlast`` hold, ``s_vis_tready`` hold
   * - south, gain solver
     - ``clk``
     - 481 to 742 (514 to 778)
     - 349 to 462 (379 to 490)
     - SS: ``s_tab_tdest`` hold, ``m_res_tdata`` hold; FF:
       ``s_tab_tdata`` hold, ``m_res_tdata`` hold
   * - west, control
     - ``clk``
     - 331 to 763 (409 to 815)
     - 313 to 517 (351 to 537)
     - ``rst_n`` hold, ``irq`` hold
   * - west, AXI4-Lite master
     - ``axil_clk``
     - 474 to 786 (560 to 874)
     - 392 to 520 (459 to 588)
     - ``s_axil_wdata`` hold, ``s_axil_rdata`` hold

The gain solver's window is the narrowest, 113 ps at FF (top-r18: 111,
release-1: 40), against 262 ps at SS.

Release-1's own hand-off views, written from the top's database with the
tiles' Liberty, fail the same acceptance: ``max_clock_tree_path`` of ``clk``
589 ps at SS against 880 ps flat (428 against 617 at FF), clock to output up
to 64 ps off on 165 arcs at SS and 184 at FF, ``scan_in`` and ``scan_en``
setup and hold up to 153 ps off, supply pins in the Liberty that the netlist
lacks, and all 395 signal pins under the LEF's obstructions.

Not checked by the acceptance: the TT view, the chip's own IR drop, and the
shift mode's clocking, which the trial times through the same divider path
undivided.
