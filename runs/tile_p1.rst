tile-p1: first tile placement and clock tree
============================================

The tile was synthesized at SS with LVT and RVT (SLVT never loaded), with
DFFHQx4 barred so that every flop has a scan twin, and placed in an outline of
80.352 x 119.88 um sized from the scan netlist (4,131 um2 at synthesis, 441 um2
more for scan flops, 16% growth, 58%).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS (ps)
     - hold (ps)
   * - synthesis
     - 27,945 (5,928 flops, 70 clock gates)
     - 
     - 
     - 
   * - placement
     - 28,764
     - 49.7%
     - +17.3
     - 
   * - after CTS and repair
     - 
     - 54.8%
     - +0.3
     - +10.0

The worst path runs from ``u_gain_apply.stage3_imag`` to
``u_gain_apply.part[*]``, 17 cells deep. The 2,312 slice registers
(recursion 770, flux product 390, accumulator 1,152) sit in 54 slices and the
slice report finds every one inside its slice after placement and after the
post-CTS repair; the slices cost about 3 ps.

The tree has 142 to 321 ps of insertion delay, a skew of 179 ps between the
branches behind the 70 clock gates and the free branches, and needed 1,064
hold buffers after chains were ordered by clock net (5,889 before). The skew
is the next fix.

The outline gives a die of about 7.5:1 against the 5:1 of the plan, so the
next tile is reshaped taller at the same area.

.. image:: images/tile_p1_cts.png
