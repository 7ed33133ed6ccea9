bench-m1: testbench and mutants
===============================

``signoff run signoff/leman_vps.toml --only mutants`` on 5e719d5 caught 28
of 30 mutants over all modules (bar 26) and 18 of 20 in control logic (bar
14). On e7c688e (the smaller feeder) the draw moved and again caught 28 of
30 and 18 of 20. An earlier draw on e4ad3c5 left six survivors; two got new tests
(rounding carries of gain apply on every tile, and NS written with byte lane
0 masked). Four survive, and no output shows them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test fails
   * - clock of accumulator store entry 4 of tile 5 inverted
     - the entry is written once per group and read 59 cycles or more later,
       so a write half a cycle early changes nothing read
   * - bit 119 of the baseline table write data inverted
     - bits 127:112 of a baseline entry are stored and never read
   * - gain capture enable of tile 1 inverted
     - the next G can load only once the residual buffer is empty, when the
       current G has no use left
   * - reset value of the east feeder's round-robin pointer
     - only which east tile gets the first word changes; data and order at
       the ports stay the same, and the specification fixes no start tile

The draw on e7c688e adds one survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test fails
   * - group-cycle counter of tile 2 not cleared at a group's start
     - the 6-bit counter counts only inside a group, whose 64 cycles wrap it
       to zero, so the clear writes the value already there; an induction
       proof of the sequencer alone shows the two equal at 16 channels and
       finds a difference at 12

The draw on af76c23 (the run-length counter in halves) added survivor
``count_low_full`` stuck at 0, which only a run longer than 65,536 cycles
shows. The ``full_flux`` run now has 136 baselines of 256 sources (69,632
cycles) and checks RUN_CYCLES, which catches it; the twelve runs then take
9.4 s of simulation.

A bench copy that hashed every output pin on every cycle saw no difference
for the first three in all twelve runs. The bench's twelve runs take 3.6 s of
simulation.
