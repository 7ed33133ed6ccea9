Leman-VPS interface specification
=================================

Leman-VPS takes tables from the gain solver, visibilities from the corner-turn
buffer and control over AXI4-Lite, and returns residuals to the gain solver.
All stream ports are AXI4-Stream on ``clk``. Every output is driven from a
register. Arithmetic, run order and reset behaviour are in the specification.

Ports of ``leman_vps``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, at least 16 cycles
   * - ``irq``
     - out
     - 1
     - clk
     - west
     - DONE and IRQ_EN, level
   * - ``s_vis_tdata``
     - in
     - 64
     - clk
     - north
     - visibility, real part in 23:0, imaginary in 47:24, 63:48 ignored
   * - ``s_vis_tvalid``, ``s_vis_tready``
     - in, out
     - 1, 1
     - clk
     - north
     -
   * - ``s_vis_tlast``
     - in
     - 1
     - clk
     - north
     - expected on channel ``CHANNELS-1`` of every baseline
   * - ``m_res_tdata``
     - out
     - 64
     - clk
     - south
     - residual, real part in 23:0, imaginary in 47:24, 63:48 zero
   * - ``m_res_tvalid``, ``m_res_tready``
     - out, in
     - 1, 1
     - clk
     - south
     -
   * - ``m_res_tlast``
     - out
     - 1
     - clk
     - south
     - on channel ``CHANNELS-1`` of every baseline
   * - ``s_tab_tdata``
     - in
     - 128
     - clk
     - south
     - one table entry a beat
   * - ``s_tab_tdest``
     - in
     - 2
     - clk
     - south
     - 0 baseline table, 1 gain table, 2 source list, 3 discarded
   * - ``s_tab_tvalid``, ``s_tab_tready``, ``s_tab_tlast``
     - in, out, in
     - 1, 1, 1
     - clk
     - south
     -
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - west
     - ``clk`` divided by two, edge-aligned within 20 ps
   * - ``s_axil_aresetn``
     - in
     - 1
     - axil_clk
     - west
     - slave reset, active low
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - axil_clk
     - west
     - byte address, bits 1:0 ignored
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - axil_clk
     - west
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil_clk
     - west
     - byte lanes written
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - axil_clk
     - west
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wvalid``,
       ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rready``
     -
     - 1
     - axil_clk
     - west
     - AXI4-Lite handshakes
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - west
     - scan chains 0 to 7. Chain ``i`` (0 to 3) runs through tiles 0 to 3 and
       chain ``4+i`` through tiles 4 to 7, as chain ``i`` of each tile in
       order, then over a share of the top's own flops to ``scan_out``, which
       is low until the chains are stitched

Table entries
-------------

A table packet writes entries 0, 1, 2 and on, one a beat, from its first beat
to its ``tlast`` beat. Entries past the packet's end keep their old contents.
Beats after the 256th of one packet are accepted and dropped, and set
TAB_ERR. A packet with ``tdest`` 3 is accepted and dropped, and each of its
beats sets TAB_ERR.

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - field
   * - baseline (``tdest`` 0)
     - 31:0, 63:32, 95:64
     - ``u``, ``v``, ``w``, signed, LSB 1/256 wavelength
   * -
     - 103:96, 111:104
     - antennas ``p`` and ``q``
   * - gain (``tdest`` 1), entry = antenna
     - 17:0, 35:18
     - ``g_re``, ``g_im``, Q1.17
   * - source list (``tdest`` 2)
     - 19:0, 39:20, 59:40
     - ``l``, ``m``, ``n-1``, signed, LSB 2^-19
   * -
     - 77:60
     - flux, unsigned, in visibility LSBs

Other bits are stored and not read.

Stream order
------------

Visibilities arrive in baseline order, channels 0 to ``CHANNELS-1`` of a
baseline in order. Ingest takes them whenever a staging slot is free, also
before START and across runs, and holds up to two more beats in its port
registers (258 beats before the first START). The stream is one sequence of
baselines, and a run takes the next ``NB`` of them. A ``tlast`` on any other
beat than channel ``CHANNELS-1``, or its absence there, sets VIS_ERR, and the
beats are still taken by count. VIS_ERR is set when the faulty beat is
written into its staging slot, so a beat that waits for a free slot sets it
only once a run has freed that slot. Residuals leave in the same order,
``tlast`` on each baseline's last channel.

Registers
---------

Registers sit on ``clk`` and are reached over AXI4-Lite. ``rst_n`` returns
them to the reset values below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5650_5301
     - constant
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_1010
     - 7:0 CHANNELS, 15:8 SLOTS
   * - 0x008
     - CTRL
     - RW
     - 0
     - 0 START (write 1 requests a run, reads 1 while pending), 1 SWAP
       (write 1 requests a bank swap at the next start, reads 1 while
       pending), 8 IRQ_EN
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0
     - 0 BUSY (a run is active, from its start to its last residual
       handshake), 1 START_PENDING, 2 DONE (W1C), 3 ACTIVE_BANK,
       4 SWAP_PENDING, 5 TAB_OPEN, 8 VIS_ERR (W1C), 9 TAB_ERR (W1C)
   * - 0x010
     - NB
     - RW
     - 0
     - 7:0 number of baselines less one
   * - 0x014
     - NS
     - RW
     - 0
     - 7:0 number of sources less one
   * - 0x018
     - RHO
     - RW
     - 0
     - 23:0 channel step ratio, ``rho / 2^24``
   * - 0x01C
     - RUN_CYCLES
     - RO
     - 0
     - cycles of the last finished run (0 until a run has finished), from
       the cycle in which it starts, before START's B handshake, to its last
       residual handshake

Writing 1 to START while a run is active or a START is pending has no
effect. Writing 0 to START or SWAP has no effect, and a pending SWAP stays
pending until a run starts. Fields not listed read as zero and ignore writes.

Access rules
~~~~~~~~~~~~

- The slave accepts a write only with AW and W valid in the same cycle, and
  takes both in that cycle, so a write is never half accepted.
- One access is in flight at a time. The response comes after the access has
  taken effect in the ``clk`` domain.
- A read of an address outside 0x000 to 0x01C returns SLVERR with data zero.
  A write there, or to ID, CONFIG or RUN_CYCLES, returns SLVERR and changes
  nothing.
- Byte lanes with WSTRB low are not written.
- An idle slave raises AWREADY and WREADY, or ARREADY, in the
  ``s_axil_aclk`` cycle after it sees the valids, so an access is taken at the
  second ``s_axil_aclk`` edge after it is offered.
- When a read and a write are both valid in the same cycle and no access is in
  flight, the write is taken first. A write is valid when AWVALID and WVALID
  are both high, so with AWVALID alone a valid read is taken.
- The core is in reset from the second edge after ``rst_n`` is sampled low to
  the second edge after it is sampled high (specification, Clocks and
  resets). AWREADY, WREADY and ARREADY are low at every ``s_axil_aclk`` edge
  after the first of these up to at least the second, in both phases of the
  divider. An access can still be taken at the first of them when it is an
  ``s_axil_aclk`` edge, and it completes with SLVERR, as does an access
  accepted before it and not yet answered.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while a table packet is open
     - START_PENDING; the run starts after the packet's ``tlast`` beat is
       written
   * - START pending and a new packet offered back to back after ``tlast``
     - the new packet's first beat is not taken until the run has started
       and any swap is in force
   * - START while a run is active
     - no effect
   * - START as a run ends
     - no effect, or a new run (the order is free)
   * - START as the first beat of a table packet is taken
     - the run starts on the tables as they were, or waits for the packet's
       ``tlast`` beat (the order is free)
   * - SWAP written twice before a start
     - one swap
   * - source-list packet during a run
     - its first beat is held in the port register, ``s_tab_tready`` low,
       until the run ends
   * - baseline or gain packet during a run
     - written into the inactive bank; the run is not affected
   * - NB, NS or RHO written during a run
     - take effect at the next run start
   * - NB, NS, RHO or SWAP written as a run starts
     - the write applies to this run or to the next (the order is free)
   * - a W1C as the event that sets its bit occurs
     - the bit ends clear or set (the order is free)
   * - write and read of a staging SRAM in one cycle
     - round-robin: the side that lost the last conflict wins
   * - both feeders reading the source list
     - fixed slots: west feeder in cycles ``0 mod 3``, east in ``1 mod 3``
   * - AXI4-Lite read and write valid together
     - write first
   * - ``rst_n`` with an accepted access in flight
     - SLVERR
   * - ``s_axil_aresetn`` with an access in flight
     - the response is dropped; the register access has either taken effect
       or not started
   * - an access in the first cycle after either reset ends
     - ``rst_n``: held off for at least two cycles, then accepted. ``s_axil_aresetn``:
       taken as by an idle slave
   * - ``rst_n`` in the middle of a packet or a stream
     - the cut packet is abandoned, and the neighbour starts again at a first
       beat (integration notes)

Ports of ``vps_tile``
---------------------

Every bus between the top and a tile is credit-based. The sender holds a count
of free entries at the receiver, sends only with a credit, and the receiver
returns one credit, as a one-cycle pulse on the credit line, for each entry
that it frees. Register stages may be added on the data, valid and credit
lines without a change of protocol. All outputs come from registers and all
inputs go into registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - ``rst_n`` from the top's first reset stage
   * - ``op_valid``, ``op_data``
     - in
     - 1, 128
     - north
     - operand word; the feeder starts with 8 credits (operand FIFO depth)
   * - ``op_credit``
     - out
     - 1
     - north
     - one pulse for each word popped
   * - ``vis_valid``, ``vis_data``
     - in
     - 1, 48
     - south
     - visibility; the distributor starts with ``CHANNELS`` credits
   * - ``vis_credit``
     - out
     - 1
     - south
     - one pulse for each visibility read by gain apply
   * - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - south
     - residual; the tile starts with ``RES_CREDITS`` = 4 credits
   * - ``res_credit``
     - in
     - 1
     - south
     - one pulse for each residual that the top has taken
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - scan

Operand word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0, 35:18
     - ``P0`` real, imaginary
   * - 53:36, 71:54
     - ``S`` real, imaginary
   * - 89:72
     - flux
   * - 107:90, 125:108
     - ``G`` real, imaginary (words of a last group)
   * - 126
     - first
   * - 127
     - last

A tile receives, for each baseline, ``NG`` groups of four words in source
order, then the next baseline's. Visibilities and residuals of a baseline
travel in channel order, real part in bits 23:0.
