==============
Mutation runs
==============

First mutation run
==================

We ran ``signoff run signoff/trc_chip.toml --only mutants -j 4`` on commit ``f04bd4b``, the first commit
whose bench passed. It took 927 s and passed both bars. Of 54 drawn mutants, 43 were caught (31 by a
failing run, 12 by a hang), 2 were proved equivalent, 2 were set aside by the tool's rules and 7 survived::

   PASS  mutants      2 of 2 items passed, 927 s

Each survivor was read against the RTL and the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Finding
   * - 10
     - all
     - a dictionary set's valid and PLRU bits lose their reset
     - No output can show it. ARM clears the whole state array before the first lookup, and no lookup runs without an ARM, so the reset value is never read.
   * - 0
     - all
     - the probe_cfg input register loses its reset (survived in the CI run on a59f4f8; set aside in the first)
     - No output can show it. The register is read only together with the probe_valid input register, which keeps its reset, so its value in the first cycle after reset is never used.
   * - 32
     - all
     - a dictionary set's fresh bits lose their reset
     - As mutant 10.
   * - 105
     - control
     - tok_length bit 2 stuck at 1
     - No output can show it. The three code lengths 12, 36 and 68 all have bit 2 set.
   * - 90
     - control
     - the parser's queue-room flag stuck at 1
     - Not reachable by legal traffic. Packets arrive at most one beat per probe_clk cycle and leave one register per core cycle; the deepest fill seen in the unit tests was 16 of 32 words. A bench step with enough read packets held back by a busy response path to fill 32 words has not been found.
   * - 13
     - all
     - a clock gate's test enable stuck at 0
     - Shows only in scan shift. The RTL bench runs test_mode and scan_en low; the scan shift simulation of the stitched netlist is the test that reaches it, and it is not written yet.
   * - 102
     - control
     - the SRAM write hold on scan_en stuck open
     - As mutant 13.
   * - 107
     - control
     - the early-stop room rule fires on any hit in the last permitted segment
     - The early_stop run used incompressible data, so no hit ever came in that segment. The run now has a step with hits from the start of that segment, which must stop on the exact code. Rebuilt with mutant 107 it fails (2,012 vectors captured where 2,689 are expected).

The bench runs took 109 to 118 s in all against the 40 s budget, which slows mutants and gate-level
simulation; most of the time is the drains of the dictionary and full rings at 50 MHz. Every run but the
workload then drained on a 9.1 ns rd_clk, which brought the runs to 60 s.

A profile of the bench (gprof and perf on our own Verilator build) put 67% of the simulator's time in the
1,178 clock-gate cell models and 29% in evaluating clock triggers, so every clock edge of any clock is
expensive. The bench now drains on an 8.8 ns rd_clk, parks probe_clk while it waits for a drain, sends
register reads back to back, and runs shorter stimulus with the same steps and checks. ``rtl_simulation_s``
fell from 68.4 to 27.8 s on a quiet machine and reads 38 to 47 s while the flow runs beside it, so the
budget is not held with margin. Coverage is 99.8% of lines and 97.9% of branches. The shorter early-stop
step first let mutant 9 survive (the room rule using the hit length for every code); the step now sends
its last vectors one every 11 probe cycles and checks that the capture ends on exactly the model's vector
with an eviction as the stopping code, and mutant 9 is caught again. The final run caught 27 of 30 in the
general draw and 17 of 20 in control logic.

On scratch copies of the RTL, one clock gate per dictionary set in place of two brought all runs to 24 s,
and flop enables in place of the per-set gates to 8.5 s. That change is for the RTL, not the bench.

A rehearsal of the CI run with N_TRIG = 4 and the bench of commit ``80f98b6`` caught mutant
107 and passed both bars in 563 s; the other six survivors stand as above.

Open: mutants 13 and 102 act only in scan shift. The scan shift simulation of the stitched netlist now
exists (``make scan-shift``), but the mutant check runs the RTL bench, where no chain exists, so they
survive there. Mutant 90 has no test.

Mutation run on the frozen RTL
==============================

One clock gate per dictionary set changed the state array's RTL, and with it the draw. We ran
``signoff run signoff/trc_chip.toml --only lock,design,bench,coverage,mutants`` on commit ``d296596``
while the flow ran beside it. It passed every check in 308 s of mutation time::

   PASS  bench        16 of 16 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 308 s

``rtl_simulation_s`` read 24.0 s (25.3 s on a quiet machine, against 44.2 s for the two-gate RTL on the
same machine). The bench caught 28 of 30 in the general draw (6 of them by a hang) and 17 of 20 in control
logic. Two mutants were proved equivalent and one was set aside by the tool's rules.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Finding
   * - 0
     - all
     - the probe_cfg input register loses its reset
     - As before: no output can show it.
   * - 7
     - all
     - the fresh bit of set 385, way 3, stuck at 0
     - New in this draw. A replacement of that entry in the segment that wrote it becomes an eviction
       literal instead of a literal, which decodes to the same vectors. No run fills set 385 past four
       ways within one segment and compares the codes themselves.
   * - 90
     - control
     - the parser's queue-room flag stuck at 1
     - As before: not reachable by legal traffic, and no test.
   * - 105
     - control
     - the trace bank write hold on scan_en stuck open
     - As mutant 102 before: it shows only in scan shift, which the RTL bench does not run.
   * - 108
     - control
     - tok_length bit 2 stuck at 1
     - As mutant 105 before: the three code lengths 12, 36 and 68 all have bit 2 set.

Mutant 7 then got its test. The ``loops`` run gained a step that gives every set eight distinct vectors
within one segment, two captures of 256 sets each, so that all four ways are filled and then replaced
while fresh, and the existing exact comparison of the drained trace checks that every one of those
codes is a plain literal. Built with set 385's fresh bit 3 forced to 0 it fails::

   BENCH FAIL 459156.9 ns [fresh replacement in sets 256 to 511] segment 1 word 75 is 8728609c1a56944f,
   expected 8728609c1a56944b; first wrong bit 4861 lies in vector 1053 (70136439), model code literal way 3

With the step, the mutant check caught 30 of 30 in the general draw (mutant 0 was now proved equivalent)
and 17 of 20 in control logic, with mutants 90, 105 and 108 left as above, in 341 s under load.
``rtl_simulation_s`` read 26.6 s under load; the step adds 6.8% of simulated time.
