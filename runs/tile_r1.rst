tile-r1: first tile route
=========================

The committed scripts of tile-p1 were run from synthesis to detailed routing
on the RTL with the recursion slot fix (e4ad3c5), on six threads.

At global route the repair started from -25.8 ps (31 endpoints, worst
``u_gain_apply.part[8]``) and ended at -9.9 ps, TNS -32 ps; it added 71 hold
buffers and left no overflow. The router then finished with::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:21:01, elapsed time = 00:50:58

The run was stopped before the final stage because the tile is being
reshaped, and no sign-off was run on it. It shows that the tile routes clean
on M1 to M5 at this density and that gain apply holds the last 10 ps.
