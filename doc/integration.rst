Integration notes
=================

Leman-VPS is delivered as a hard macro with GDS, LEF, Liberty at SS and FF,
the routed netlist, SPEF and the SDC of each mode. These notes give what the
chip must provide around it. Ports and registers are in the interface
specification (``doc/interface.rst``).

Clocks
------

- ``s_axil_aclk`` is ``clk`` divided by two, with rising edges aligned at the
  macro's pins to within 20 ps in either direction. The crossing between the
  AXI4-Lite slave and the registers is timed as synchronous, with these 20 ps
  added to the hold uncertainty between the two clocks, so a larger skew can
  break hold there at any frequency.
- Both clocks enter on the west edge. The block balances its own trees, so
  the chip should drive both pins from points of equal insertion delay.

Resets
------

- ``rst_n`` and ``s_axil_aresetn`` are synchronous to their clocks, active
  low. ``rst_n`` must be held for at least 16 ``clk`` cycles.
- ``rst_n`` resets the block's stream ports. The gain solver and the
  corner-turn buffer must reset their stream logic with it, abandon any packet
  cut by the reset and start again with a first beat, because the block takes
  the first beat after the reset as the start of a packet or of a new
  sequence of baselines.
- ``s_axil_aresetn`` alone resets the slave's channels only. The AXI4-Lite
  master must reset with it, since an owed response is dropped.

Power
-----

- The supplies are fed from the chip's bumps over the macro's M9 straps.
  The sign-off IR analysis assumes a 16 um pad footprint on a 50 um pitch for
  each rail, over the straps. Other feeds need a new analysis.
- The static IR-drop limit of 3% is shared as 0.5% inside each tile and 2.5%
  in the top's grid, because the two drops add.

Timing views
------------

The tile's views are written from the routed tile, one corner a session,
from an SDC with no driving cell on ``clk``. The macro's own Liberty views
follow the same rule.
