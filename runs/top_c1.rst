top-c1 to top-g8: the top's clock tree and first global routes
================================================================

These runs take the placed top of top-p5 (6d14ad5, tile views of tile-r2)
through the clock tree stage and into global routing, in a frozen worktree
with the flow scripts of a5b65f4 to ed68a80 passed on the make command line.
Latencies and slacks are read at SS with placement parasitics, the flow's SDC
and 5% derates, in a scratch session on each stage's database.

Stock tree
----------

The stock tree (top-c1 to top-c4) stopped twice in legalization: first on
two dummy loads, then, with ``-dont_use_dummy_load``, on three clock buffers
that the builder had put over the tiles, more than the stock reach of 27 um
from the nearest channel. The detailed placer is now wrapped in
``pre_cts.tcl`` to get the placement stage's reach of 100 x 30 um.

With the tree built, the builder had put the tiles' clock pins and the 38
clock gates on a macro tree and then delayed the register tree by 52 delay
buffers to balance them against the tile's insertion delay (264.6 ps in its
slow view). Registers sat at 870 ps on average. The control strip's leaves
hung at the end of a 200 um wire from the centre and arrived at 1004 ps, and
the axil_clk tree, built on its own, at 81 ps. The crossing into the slave
missed by 537 ps at placement.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - register mean (ps)
     - after repair: setup WNS (ps)
     - hold buffers
   * - top-c4
     - stock, strip and axil_clk chained to the mean
     - 873
     - -126.2
     - 6,033
   * - top-c6
     - tiles taken off the tree, own branches (``clock_balance.tcl``)
     - 759
     - -95.0
     - 2,179

Own tile branches
-----------------

In top-c6 the tiles' and SRAMs' clock pins leave the net before the tree. The
tree builder then balances only the registers and clock gates, at 538 ps. A
buffer at the clk pin feeds a chain to each tile, laid along the line to its
clock pin at 120 um a stage. The farthest tile's shortest chain arrives at
494 ps, so the register tree is delayed at its root to 494 + 264.6 = 759 ps,
and the nearer tiles, the strip and the axil_clk tree get delay chains to
their targets. Every tile pin landed within 10 ps of its target except
tile 6 (+50 ps), which the final tap step of ``clock_balance.tcl`` now takes
back.

The worst paths after the tree's repair were the shared tile reset stage
(-95 ps to ``u_tile_7/rst_n``, fixed in the RTL by a first stage for each tile
in a5b65f4), the ``m_res_tready`` port into the output register (-52 ps) and
``axil_rst_n`` into the configuration registers (-52 ps). On both of the
latter, 5% derates on the two sides of about 760 ps of unshared clock path
cost about 110 ps.

Global route
------------

top-g6 (stock 25% derate on every layer) left horizontal overflow in 10,000
gcells after five rounds. Its map is the north band over tiles 1 to 3 and,
lighter, over tiles 5 to 7. About 740 to 840 nets cross each western tile;
the most congested were the tiles' ``op_data`` and ``vis_data`` pins, all on
the tile's north edge, and the west feeder's nets. top-g7 cut the M6 derate to
5%. It ran 20 rounds at over a minute each, and the overflow fell from
10,000 gcells to about 1,400 at round 15, then rose to about 5,000 at
round 20. It was stopped there.

Changes that followed (b3dfbc2): the tile's visibility bus moves to the south
edge beside the residuals, so the broadcast buses use both bands, and the
top's global route stops after 15 rounds and leaves what overflow remains to
the detailed router, bounded at 30 rounds. top-g8 (old pins, 10 rounds,
overflow allowed) checks the later stages' scripts.

Not checked here: hold at FF, the shift mode, and any routed figure.
