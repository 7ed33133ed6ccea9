Leman-VPS specification
=======================

Leman-VPS predicts the visibilities of a point-source sky model and subtracts
them from the measured visibilities of one polarization product. For baseline
``b``, channel ``c`` and source ``s`` it forms the term
``flux(s) * exp(2*pi*i*phi(b,s,c))``, sums the terms over the sources of the
model, multiplies the sum by the baseline's gain product ``g_p * conj(g_q)``
and subtracts the result from the measured visibility. The residuals leave in
baseline order.

The block is a hard macro in ASAP7 with eight identical hardened tiles
(``vps_tile``) and a top level (``leman_vps``) that holds two feeders, seven
SRAMs, the stream interfaces and control. The port and register details are in
the interface specification. This document gives the
arithmetic, the order of work, the run-time bounds, the resets and the physical
plan.

Arithmetic
----------

Every result below is bit-exact. The reference model (``tb/vps_model_pkg.sv``)
implements exactly these steps.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - value of the integer ``x``
   * - ``u``, ``v``, ``w``
     - signed 32-bit
     - ``x / 2^8`` wavelengths at the channel block's first channel
   * - ``l``, ``m``, ``n-1``
     - signed 20-bit
     - ``x / 2^19``
   * - phase ``phi0``, step ``dphi``
     - unsigned 20-bit, wrapping
     - ``x / 2^20`` turns
   * - channel step ratio ``rho``
     - unsigned 24-bit
     - ``x / 2^24``
   * - phasor, step phasor, gain, gain product
     - complex, each part signed 18-bit (Q1.17)
     - ``x / 2^17``
   * - flux
     - unsigned 18-bit
     - ``x`` visibility LSBs
   * - term ``T``
     - complex, each part signed 23-bit
     - ``x / 2^4`` visibility LSBs
   * - channel sum
     - complex, each part signed 32-bit
     - ``x / 2^4`` visibility LSBs
   * - visibility, residual
     - complex, each part signed 24-bit
     - ``x`` visibility LSBs

Q1.17 holds ``[-1, 1 - 2^-17]``. A result that leaves this range saturates,
so ``cos(0)``, a gain product of unit magnitude and a recursion that drifts
above one all end at ``2^17 - 1``.

Requantization
~~~~~~~~~~~~~~

Every requantization drops ``k`` low bits of an exact integer ``x`` with
rounding half away from zero::

   rnd(x, k) = sign(x) * floor((|x| + 2^(k-1)) / 2^k)

In two's complement this is ``(x + 2^(k-1) - (x < 0)) >>> k``, so the
increment needs the sign of the whole sum. ``sat(x, n)`` clamps ``x`` to
``[-2^(n-1), 2^(n-1) - 1]``, and ``wrap20(x)`` keeps the 20 low bits of ``x``.

Feeder
~~~~~~

For baseline ``b`` (``u``, ``v``, ``w``, antennas ``p`` and ``q``) and source
``s`` (``l``, ``m``, ``n1 = n-1``, ``flux``), with all products exact:

1. ``D = u*l + v*m + w*n1``, an integer in units of ``2^-27`` turns.
2. ``phi0 = wrap20(rnd(D, 7))``, the phase at the first channel.
3. ``dphi = wrap20(rnd(D * rho, 31))``, the phase step from one channel to the
   next.
4. ``P0 = phasor(phi0)`` and ``S = phasor(dphi)``.
5. Once per baseline, ``G = gain product(g_p, g_q)``.

The gain product, for ``g_p = a + ib`` and ``g_q = c + id``::

   G_re = sat(rnd(a*c + b*d, 17), 18)
   G_im = sat(rnd(b*c - a*d, 17), 18)

Phasor
~~~~~~

``phasor(phi)`` returns ``(cos, sin)`` of ``2*pi*phi/2^20`` in Q1.17. It folds
the phase to the nearest quarter turn and rotates the rest with a 20-step
CORDIC. All variables are integers, and ``>>>`` is an arithmetic shift
(floor).

1. Quadrant ``q = ((phi + 2^17) >> 18) mod 4``. Remainder
   ``r = phi - q * 2^18``, taken modulo ``2^20`` as a signed 20-bit value, so
   ``-2^17 <= r < 2^17``.
2. ``x = 636751``, ``y = 0``, ``z = r * 16``. The start value is
   ``round(2^20 / K)``, ``K = prod(sqrt(1 + 2^-2i))`` over ``i = 0 .. 19``.
3. For ``i = 0 .. 19``: if ``z >= 0`` then ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + A[i]``, with all three updates taken from the old values.
4. By quadrant, ``(c, s)`` is ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or
   ``(y, -x)`` for ``q = 0, 1, 2, 3``.
5. ``cos = sat(rnd(c, 3), 18)``, ``sin = sat(rnd(s, 3), 18)``.

``x`` and ``y`` fit in signed 22 bits, ``z`` in signed 24 bits. The angle
constants ``A[i] = round(atan(2^-i) / (2*pi) * 2^24)`` are:

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
     - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 2097152
     - 5
     - 83416
     - 10
     - 2608
     - 15
     - 81
   * - 1
     - 1238021
     - 6
     - 41718
     - 11
     - 1304
     - 16
     - 41
   * - 2
     - 654136
     - 7
     - 20860
     - 12
     - 652
     - 17
     - 20
   * - 3
     - 332050
     - 8
     - 10430
     - 13
     - 326
     - 18
     - 10
   * - 4
     - 166669
     - 9
     - 5215
     - 14
     - 163
     - 19
     - 5

Over a sweep of every 997th phase the result lies within 1.45 LSB of the exact
cosine and sine. ``phasor(0) = (131071, 0)``, ``phasor(2^18) = (0, 131071)``
and ``phasor(2^19) = (-131072, 0)``.

Tile
~~~~

For one baseline the tile forms, for each source ``k`` and channel
``c = 0 .. CHANNELS-1``::

   P(0)   = P0
   P(c+1) = cmul(P(c), S)
   T(c)   = (rnd(P_re(c) * flux, 13), rnd(P_im(c) * flux, 13))

with ``cmul(x, y) = (sat(rnd(x_re*y_re - x_im*y_im, 17), 18),
sat(rnd(x_re*y_im + x_im*y_re, 17), 18))``. The channel sum ``A(c)`` is the
exact sum of ``T(c)`` over the baseline's sources, padding included. For a full
flux on 256 sources ``|A| < 256 * 2^22 = 2^30``, so 32 bits cannot overflow.
Then::

   pred_re  = rnd(A_re*G_re - A_im*G_im, 21)
   pred_im  = rnd(A_re*G_im + A_im*G_re, 21)
   residual = (sat(vis_re - pred_re, 24), sat(vis_im - pred_im, 24))

Accuracy at the phase centre
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``D = 0`` both ``P0`` and ``S`` are ``1 - 2^-17``, so ``P(c)`` falls by about
``c * 2^-17`` and a source of full flux (``2^18 - 1``) comes out about ``2c``
LSBs low, 30 LSBs at channel 15. We accept this. It is below the noise of one
visibility, and the model reproduces it.

Order of work
-------------

A run processes ``NB`` baselines (1 to 256) against ``NS`` sources (1 to
256), with the channel count ``CHANNELS`` fixed at 16 in ``vps_pkg``.
Baseline ``b`` goes to tile ``b mod 8``. Tiles 0 to 3 are fed by the west
feeder and tiles 4 to 7 by the east feeder.

A tile works on one baseline at a time, in ``NG = ceil(NS / 4)`` groups of four
sources. Group ``g`` holds sources ``4g .. 4g+3``. Where ``4g + k >= NS`` the
feeder sends a padding word with ``P0 = S = 0`` and zero flux, whose terms are
zero. Within a group, cycle ``4c + k`` handles source ``k`` at channel ``c``,
so a group takes ``4 * CHANNELS`` cycles and one term is retired every cycle.
Consecutive groups run back to back.

The four words of one group carry the flags ``first`` (``g = 0``) and ``last``
(``g = NG - 1``). A group with ``first`` set adds its terms to zero, other
groups to the stored partial sums. The words of a last group carry the
baseline's gain product ``G``, which reaches gain apply together with that
group's channel 0 sum.

A tile starts a group only when its four operand words are in its FIFO, and for
a last group also when all ``CHANNELS`` visibilities of the baseline are in its
visibility buffer and its residual buffer is empty. It never stalls inside a
group.

Each feeder issues at most one operand word every three cycles, round-robin
over its four tiles, skipping a tile that has no credit or no word to send.
A tile consumes one word every ``CHANNELS`` cycles, so at 16 channels the four
tiles need three words in every 12 cycles against the feeder's four.

Run time
~~~~~~~~

The tiles bound a run at::

   tile_bound = ceil(NB / 8) * CHANNELS * 4 * NG   cycles

Each visibility costs one write and one read of the single-port visibility
staging SRAM, and each residual the same of the residual staging SRAM, so
also::

   staging_bound = 2 * NB * CHANNELS   cycles

A run takes the larger bound plus fill. For ``NB`` a multiple of 8, the tile
bound is the larger one from ``NS = 13`` up, and the two are equal at
``NS = 16``. The workload (``NB = 256``, ``NS = 32``) has a padded term count
of ``ceil(NB/8) * 8 * CHANNELS * 4 * NG = 131,072`` and a tile bound of
16,384 cycles, and fill (cycles less terms / 8) must not exceed 512 cycles.
Cycles are counted from the AXI4-Lite write of START (its B handshake) to the
last residual handshake on ``m_res``.

Staging
~~~~~~~

Both staging SRAMs hold ``SLOTS = 256 / CHANNELS = 16`` baseline slots of
``CHANNELS`` words. Visibility ingest writes the ``n``-th baseline that
arrives on ``s_vis`` into slot ``n mod SLOTS`` once that slot is free. The
distributor sends the run's baselines to their tiles in baseline order and
frees a slot when it has read it. The residual collector writes baseline
``b``'s residuals into slot ``b mod SLOTS`` of the residual SRAM, taking a
tile's words only while that slot is free. Egress sends the slots in baseline
order. At most eight baselines are in flight in the tiles and there are 16
slots, so a late tile cannot lock the others out.

Each staging SRAM has one port. When a write and a read request the same cycle,
the one that lost the last conflict wins (round-robin), so neither side waits
more than one cycle.

Runs, tables and banks
----------------------

The baseline and gain tables are double-buffered. The table loader writes only
the inactive bank, and the sequencer reads only the active one. A bank swap is
requested over AXI4-Lite and takes effect at the next run start. The source
list has one bank, and a source-list packet waits for the end of a run.

A run starts when START has been written, no run is active and no table
packet is open. A packet is open from the handshake of its first beat to the
write of its last or, for ``tdest`` 3, until its last beat is dropped. A beat
held in the loader's port register counts as an open packet. While a START is
pending, the loader takes no new first beat, so a packet that follows another
one back to back waits until the run has started and the swap is in force.
At the start, the pending swap, ``NB``, ``NS`` and ``rho`` are copied into run
registers, and every unit reads those copies. The configuration registers can
then be rewritten for the next run at any time.

The run ends at the handshake of the last residual on ``m_res``. DONE is then
set, and the interrupt is raised if it is enabled.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 943 ps
     - everything except the AXI4-Lite slave
   * - ``axil_clk``
     - ``s_axil_aclk``
     - 1,886 ps
     - AXI4-Lite slave

``s_axil_aclk`` is ``clk`` divided by two outside the block, with rising edges
aligned at the pins to within 20 ps (integration notes). The crossing between
the slave and the registers is timed as an ordinary synchronous path, with the
20 ps added to the setup and the hold uncertainty in both directions. It
carries one access at a time as a four-phase handshake on levels (request,
then acknowledge, then both low), so no pulse crosses.

Both resets are active low and synchronous. ``rst_n`` reaches the top's logic
and each tile's logic through two register stages (the top's first stage feeds
the tiles, which add one), so both ends of every credit loop leave reset on
the same edge. ``rst_n`` must be held for at least 16 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` alone
     - The core resets: run, pending START and swap, bank select, tiles,
       feeders, staging slots and stream ports. The configuration registers
       return to their reset values. The core is in reset from the second
       edge after ``rst_n`` is sampled low to the second edge after it is
       sampled high. No stream port and no AXI4-Lite channel accepts a
       transfer after the first of these edges up to and including the
       second. A transfer can still be taken at that first edge. A stream
       beat taken then is dropped, and an AXI4-Lite access taken then
       completes with SLVERR, as does an access accepted before it and not
       yet answered, so no transfer is left half done. A packet or stream cut
       by the reset is abandoned, and the first beat offered after the reset
       starts a new packet or a new run's data.
   * - ``s_axil_aresetn`` alone
     - The slave's channel state resets, and any response it owed is dropped.
       Configuration and any run carry on. The handshake registers on both
       sides of the crossing are cleared, so no access is replayed.

Control state is reset: every valid and credit bit of a bus stage, every
counter and state machine, and every register behind a control output.
Datapath pipelines and SRAM contents are not.

Modes
-----

``func`` runs both clocks at their periods. In ``shift``, ``scan_en`` is high
and both clocks run at 5 ns. Every flop is a scan flop, and every clock gate
takes ``scan_en`` on its test enable. Scan ports are declared in the RTL at
both levels. A tile has four chains, with outputs tied low until they are
stitched in its layout. The top has eight. Chains 0 to 3 pass through tiles
0 to 3 in order and chains 4 to 7 through tiles 4 to 7, linked in the RTL.
The layout continues each chain from its last tile over an eighth of the
top's own flops, ending near the west pins, so no chain runs from the east
tiles to a pin in one cycle. Outputs are tied low until then.

Physical plan
-------------

The die is 753.8 x 145.8 um (5.2:1, 109,910 um2), between the corner-turn
buffer to the north and the gain solver to the south. The eight tiles sit in
one row, all R0, with channels of 3.456 um (eight steps of 0.432 um, the common grid of the
sites and the M5 tracks), tiles 0
to 3 west of a centre about 185 um wide and tiles 4 to 7 east of it. A control
strip of 8 um at the west end holds the clock entry, the AXI4-Lite slave and
the configuration registers::

                               north: s_vis pins
   +----+----+-+----+-+----+-+----+-+-------------------+-+----+-+----+-+----+-+----+
   |ctrl| T0 | | T1 | | T2 | | T3 | | feeders, SRAMs,   | | T4 | | T5 | | T6 | | T7 |
   |clk |    | |    | |    | |    | | sequencer, staging| |    | |    | |    | |    |
   +----+----+-+----+-+----+-+----+-+-------------------+-+----+-+----+-+----+-+----+
                         south: m_res and s_tab pins

The centre holds five SRAM columns (three 256x128 macros, the gain banks
stacked, the visibility staging SRAM over the residual staging SRAM) that
hang from its north edge, so that the band south of them, where the residual
and visibility buses of all eight tiles come in, is free of SRAMs across the
whole centre. The staging column stands against the centre's west edge. The
four table columns, which only the sequencer reads, form a block in the
middle of the rest, in two pairs whose pins face each other across a 14 um
channel (baseline banks 0 and 1; gain banks and source list). An SRAM's pins
lie on its west edge when it is upright (R0) and on its east edge when it is
mirrored (MY); the rows stop 1.296 um from the pin side and 0.432 um from
the other side. This departs from the plan's columns toward the south edge:
with them, about 1,000 nets had to cross the middle column on M6 and the
top's detailed route stalled there (``runs/top_r8.rst``, ``runs/top_r10.rst``).

Sizes
~~~~~

The plan's first estimates were a tile of 3,500 um2 of cells with scan
(6,800 um2 at 58%, 57 x 120 um) and a top of 18,000 cells of its own. The
first syntheses replaced them, and the outline follows the routed cell areas
of the first full build (release-1):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - footprint
   * - tile
     - 27,945 at synthesis, 4,131 um2; 5,120 um2 routed
     - 65.664 x 141.48 um (9,290 um2), core 8,847 um2, 57.9% at the routed
       area
   * - top
     - 53,424 of its own at synthesis (two feeders of about 19,300 each),
       7,022 um2 of SRAM
     - 753.84 x 145.8 um; 31,720 um2 of core outside the tiles, 51.8% at
       release-1's routed area

The tile is taller and narrower than planned so that eight of them with the
centre keep the outline near 5:1. Its width of 152 site pitches leaves
63.5 um of core, and 139.3 um of core height (whole row pairs) gives 58% on
release-1's 5,120 um2. The top's width, a multiple of 0.432 um, keeps the die
under 110,000 um2 at the tile's height plus the 2.16 um core margins. The feeders are the largest departure from the plan: the
20-step phasor and the two multipliers of each feeder need about 13,500
cells between them, and the top's own logic is three times the first
estimate.

Channels and repeater stations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles use M1 to M5, so over them the top has M6 for east-west wires and
M7 for north-south. Every wire between the centre and a tile pin gets a
repeater (BUFx4f) in each channel that it crosses, placed by script before
global placement and fixed, so that no stage drives more than one tile width
of M6 (about 66 um) and the bus registers are pulled to the centre's edge.
Broadcast buses (operands and visibilities) are tapped at each tile from
the repeater east or west of it. The counts per channel, from the top's
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - channel
     - wires with a station
   * - tile 0 to 1, 1 to 2, 2 to 3 (the same from tile 7 to 4)
     - 235, 290, 345
   * - tile 3 to centre, centre to tile 4
     - 396 each

Nets with a port (the chains' scan inputs) and the clock get no station.
Along a channel the wires of each half keep the order of their pins. North
edge wires (operands, valid, credit, reset, scan links: 160 per half) and south
edge wires (visibilities and residuals: 256 per half) each run from their
edge inward, 0.135 um apart (two stations a row), so that they fill about
22 um and 35 um of the 139 um height. At 0.064 um pitch that uses about half
of the M6 tracks in those bands and leaves the middle of each tile for the
strip's and the centre's own wires. A channel row of 3.456 um takes seven
BUFx4f between its end cells: two hold the stations and the rest is left to
hold buffers and repair, which the legalizer brings from over the tiles.

Timing budgets
~~~~~~~~~~~~~~

Every top port has a register within a few microns of its pins. The stream
ports leave 943 - 377 = 566 ps inside the block and the table port 519 ps.
Every bus between the top and a tile is registered at both ends: at the
top's end by a bus stage (one each for operands, visibilities and residuals),
and inside the tile. Between them lie up to 277 um of M6 (to the far pins
of tiles 0 and 7) and up to four stations. One station and its tile width
of M6 take about 50 ps at SS, so the far tiles' pins are reached in about
200 to 260 ps from the bus register's clock. The
tile's own port budgets give the outside 60% of the period (566 ps). Each
stage of the four-cycle recursion has at most 650 ps of logic at synthesis,
read at SS with LVT.

The 3% static IR-drop limit is shared as 0.5% in the tile and 2.5% at the top.
