top-p3 to top-p5: the top on the reshaped tile
==============================================

These runs place the top in its 761.6 x 151.7 um outline with the routed
tile's LEF and Liberty views (tile-r2), the SRAM columns in the centre and
the control strip at the west end. Each RTL fix below came from reading the
worst paths of the run before it. Slack is read with the flow's SDC at SS,
placement parasitics and ideal clocks; "after repair" is a
``repair_timing -setup`` on the placed database in a scratch session, which
the flow itself runs only after the clock tree, so it stands for what the
tree stage will start from.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - placed WNS (ps)
     - after repair (ps)
     - worst paths after repair
   * - top-p2 (80 um tile)
     - e7c688e
     - -481
     - -353
     - ``scan_out[4:7]``: chains from tile 7 reached the west pins in one
       cycle
   * - top-p3
     - 582bb3f
     - -168.6
     - -59.1
     - the 32-bit run-length counter, mapped as one ripple chain; the first
       rotation pair of the west phasor
   * - top-p4
     - 54fc558
     - -151.1
     - -66.0
     - the gain product's add and rounding in one cycle
   * - top-p5
     - 6d14ad5
     - -116.8
     - -0.15
     - before repair only 15 endpoints fail, in the first rotation pair of
       the west phasor and the loader's ``run_hold``; after repair one
       endpoint in the east phasor's first pair misses by 0.15 ps

The fixes were: scan chains continued over the top's own flops to end
beside their pins (582bb3f), the counter split in halves with a registered
carry (54fc558), and the gain product's high sum registered before rounding
(6d14ad5).

The synthesized top has 53,724 cells of its own (top-p5), against 54,000 allowed by
sign-off, most of them in the two feeders.

top-p4 was also taken into the clock tree stage, which stopped::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  clkload10
   [INFO DPL-0035]  clkload11
   [ERROR DPL-0036] Detailed placement failed.

The tree builder put two dummy loads where no row is free. The top's clock
tree is the next stage of work, with the trunk of the plan.

.. image:: images/top_p4_place.png
