bench-m2: the STATUS write-one-to-clear test
============================================

The bench's ``registers`` run (``tb/leman_vps_tb.sv``, ``test_registers``)
checks DONE and TAB_ERR of STATUS against writes that must leave them set
(interface specification, Registers). With a run finished, DONE set and
IRQ_EN clear, it sends an eight-beat packet for tdest 3, which sets TAB_ERR,
and then:

- writes STATUS with zero, with a one in every read-only bit, with DONE's
  bit and lane 0 masked, and with TAB_ERR's bit and lane 1 masked, and reads
  STATUS with DONE and TAB_ERR still set;
- writes CTRL with its reserved bits 2 and 9 set (taken), RHO with bits 2
  and 9 set (taken; the model's RHO follows), ID and the unmapped address
  0x020 with all ones (both answered SLVERR), and reads STATUS with DONE and
  TAB_ERR still set;
- clears TAB_ERR and reads STATUS with DONE alone set.

Before the test, every STATUS write came either with DONE's bit set or while
DONE was clear, and TAB_ERR was cleared at once after each packet that set
it, so a clear taken from any STATUS write, or from bit 2 or 9 of the write
data of any register, passed every run.

Runs
----

``signoff run signoff/leman_vps.toml --only bench`` (Verilator, twelve
runs), on commit f98df3b's RTL with the new bench, and on copies of it with
one line of ``rtl/vps_regs.sv`` changed. The first fault is the one that
passed every CI test at f98df3b; the others are its neighbours in the same
three lines, made to see which writes of the test catch which fault:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - first failing line of the ``registers`` run
   * - as committed
     - 12 of 12 runs pass
     -
   * - line 157: ``done & ~(write_status | req_wstrb[0] & req_wdata[2])``
     - ``registers`` fails
     - STATUS with DONE and TAB_ERR after STATUS writes that clear neither:
       register 00c reads 00000200, expected 00000204 (cycle 2642)
   * - line 157: ``done & ~(req_wstrb[0] & req_wdata[2])``
     - ``registers`` fails
     - STATUS with DONE and TAB_ERR after writes of their bits to other
       registers: register 00c reads 00000200, expected 00000204 (cycle 2706)
   * - line 157: ``done & ~(write_status & req_wdata[2])``
     - ``registers`` fails
     - as the first, at cycle 2642
   * - line 157: ``done & ~(write_status & req_wstrb[0])``
     - ``registers`` fails
     - as the first, at cycle 2642
   * - line 159: ``tab_error_seen & ~(write_status | req_wstrb[1] & req_wdata[9])``
     - ``registers`` fails (passed all twelve runs with the bench of f98df3b)
     - STATUS with DONE and TAB_ERR after STATUS writes that clear neither:
       register 00c reads 00000004, expected 00000204 (cycle 2642)
   * - line 159: ``tab_error_seen & ~(req_wstrb[1] & req_wdata[9])``
     - ``registers`` fails
     - STATUS with DONE and TAB_ERR after writes of their bits to other
       registers: register 00c reads 00000004, expected 00000204 (cycle 2706)
   * - line 158: ``vis_error_seen & ~(write_status | req_wstrb[1] & req_wdata[8])``
     - ``registers`` fails (with the bench of f98df3b as well)
     - STATUS during a run: register 00c reads 00000009, expected 00000109
       (cycle 1436)

On each changed copy the other eleven runs pass. The RTL is unchanged.

Known weaknesses
----------------

- VIS_ERR is not held set through the new writes; only the one fault of
  its line tried above was run, and the existing checks caught it.
- The writes come in one order at one point of one run; the seed does not
  move them. A write that clears a bit in the same cycle as the event that
  sets it is not in this test.
- The gate-level simulation of sign-off's record (top-r19) ran the bench
  before this test; the new bench has run on the RTL only, since no
  netlist was built in this round.
