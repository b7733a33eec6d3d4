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

Answers to the last three survivors
===================================

Three control mutants were left on the frozen RTL: 90 (the parser's queue-room flag stuck at 1), 105 (the
write hold on scan_en of trace bank 0 stuck open) and 108 (tok_length bit 2 stuck at 1). We added two
tests to the bench and argued the other two from the RTL.

- The ``packets`` run ends with a queue overfill step. Reads of eight comparator registers alternate with
  writes of eight at the full probe rate while rd_clk runs at 8.8 ns, 30 of each. Each answer must show one
  whole write packet and never an older one than the answer before it, PACKET_ERROR_COUNT must rise, the
  registers next to the written range must keep their values, and a write after the burst must take
  effect. On the real RTL 25 of the 30 reads are answered and 5 packets are discarded.
- A new run, ``test_mode``, holds test_mode high through a reset with probe_clk stopped and sends six
  vectors from the first probe_clk edge after rst_n rises. The bypassed synchronizers must let the first
  one in, so DROP_COUNT must read 6 (functional mode loses the first two). It then fills four dictionary
  sets, raises test_mode and scan_en over a running capture while 24 new vectors of those sets arrive, and
  ends the shift with a reset in test mode. The drain of an empty capture after the reset sends every
  dictionary entry, valid or not, and the 16 entries must hold what was written before the shift.

Registers are read only with test_mode low, because rd_data[11:0] carry the scan outputs in test mode.
The run must also hold on the stitched netlist, whose scan flops shift while scan_en is high. We checked
this on our own Verilator build of the flattened routed netlist that an earlier gate-level check had
written: ``test_mode`` passed from two random starts and from all ones, and ``packets`` from one random
start. The gate-level check of the sign-off command has not run on these commits.

What each survivor does now
---------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 90
     - the parser's queue-room flag stuck at 1
     - Caught by ``packets``. No packet is discarded, and a write whose header was overwritten in the full
       queue spills into the comparator registers next to the burst's range.
   * - 105
     - the write hold on scan_en of trace bank 0 stuck open
     - Survives. No run that also holds on the stitched netlist can show it, as argued below.
   * - 108
     - tok_length bit 2 stuck at 1
     - Survives and is equivalent, as argued below.

The run's lines for mutant 90::

   BENCH FAIL 238140.9 ns [packet queue overfill] PACKET_ERROR_COUNT rose by 0 in a burst of 60 packets
   that overfills the queue
   BENCH FAIL 238519.3 ns [framing after the overfill] register 0x18 next to the burst is 0xc01a1a01,
   expected 0xa5a50008

The ``test_mode`` checks were each seen to fail once, on scratch copies of ``rtl/`` outside the repository
with one line changed. With the dictionary ways' write hold opened (``write_active = write_enable`` in
``trc_sram_2p_512x32``) all 16 entries fail, for example ``dictionary set 25 way 0 holds 0a4e1581 after a
shift, written 5512706f before it, a vector sent during the shift``. With the probe_clk reset synchronizer's
test_mode input tied low, DROP_COUNT reads 4. With bank 0's hold opened as mutant 105 does, the run passes.

Parser queue and legal traffic
------------------------------

The overfill step runs rd_clk at 8.8 ns, above the specification's 50 MHz, so it tests the discard rule
rather than normal operation. The mutant changes the parser only when a configuration beat arrives with
32 words already queued, and the real RTL then discards the packet. Legal traffic that reached this point
would therefore break the specification's statement that the queue holds every packet that legal traffic
can leave waiting, so a test of legal traffic could only pass on the real RTL by leaving the mutant alone.

We measured the fill on a scratch bench outside the repository that reads ``queue_used`` at each push,
with probe_clk at 10 ns, core_clk at 8.695 ns and rd_rdy always high.

=========================================================== ========= ===============================
Traffic                                                     rd_clk    Deepest fill (words)
=========================================================== ========= ===============================
a read of 1 to 8 registers, then 0 to 3 writes of 8, looped 20 ns     15
random reads and writes of 1 to 8 registers, 6 seeds        20 ns     17
1 to 4 reads of 4 to 8 registers after a gap, 4 writes of 8 20 ns     11
a read of 6 to 8 registers, then 1 to 3 writes of 8, looped 16 ns     19
the same                                                    12 ns     32, packets discarded
the same                                                    8.8 ns    32, first discard after 1.6 us
=========================================================== ========= ===============================

The reason lies in the rates. The queue pops one word per core cycle except while an accepted read takes
its registers, one cycle per register, and a read is accepted only if its answer fits the 16-word response
buffer. Held reads are therefore paid for by answer words leaving through the 16-beat readout FIFO, at
most 0.22 words per core cycle at 50 MHz, while a write of eight brings at most 0.78 words per core cycle
and every read takes two probe cycles from the writes. On average the queue then shrinks by about 0.04
words per core cycle, and it grows only while the response buffer and the readout FIFO take up their free
room. That transient bounds the fill at about 31 words, once the open packet (up to 9 words) and the
FIFO's latency are allowed for. The average turns to growth for rd_clk periods below about 16 ns, which
agrees with the table. Because the bound lies only one word under 32, we count this as strong evidence
and not as a proof.

Mutant 105
----------

The mutant changes the chip only in a core_clk cycle with scan_en high in which the packer writes bank 0.
On the stitched netlist every such edge shifts the core's scan chains. Gate-level simulation runs every
bench run on that netlist, so a run has to reset the chip after a shift before it judges anything. After
the reset the trace ring cannot show what bank 0 held. ARM clears the ring, and the drain sends only the
words that the capture after the reset has written, plus at most word 511 of a segment closed with fewer
than 68 bits left. That word lies in bank 3, since word w of a segment is in bank w mod 4. The signature
store behaves the same way. The dictionary is different because its drain sends every entry, so the
``test_mode`` run checks the write hold there. Catching mutant 105 takes a look at the trace banks' write
enables during shift, which the bench may not take.

The scan shift simulation of the final netlist (``make scan-shift``) now watches the write enable of all
nine SRAMs (A_WEN of the trace banks and the signature RAM, B_WEN of the dictionary ways) at every shift
edge, and fails on any edge where one is high or unknown. On eco-8 it saw no write edge on any macro over
the 2,470 shift edges of its two patterns. ``make scan-shift-hold-fault`` opens trace bank 0's hold in a
copy of the netlist, tying the hold gate's scan_en input low as mutant 105 does, and the check then failed
on that macro alone (1,154 write edges) with every chain passing. This tests the hold on the netlist that
is handed off. It does not change the mutant's verdict, since the mutant check runs only the RTL bench.

A bench check at the macros, tried and not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds SRAM writes off while scan_en is high (specification, Scan and test). We tried a
checker in a scratch copy of the bench, bound to the two kit macro types, that fails the run on any write
edge of a selected port while the bench drives scan_en high, and that counts the writes the hold stopped, so
that ``test_mode`` cannot pass without exercising it. The macro types are the same in the RTL and in both
netlists, so one check served all of them. With it, the mutation check (``signoff run --only
bench,coverage,mutants``, folder ``build/signoff/bench_monitor``, on ``7b40fd1`` with the scratch bench)
caught mutant 105 in ``test_mode``::

   105,control,caught,"test=test_mode,read_period_ns=8.8","rtl/trc_sram_1p_512x64.sv:16: '~scan_en' stuck
   at 1 in 'write_enable & ~scan_en', in the logic of u_core.u_packer.g_bank[0].u_ram.write_active"
   BENCH FAIL 1788.3 ns [SRAM writes held in scan shift] trc_chip_tb.dut.u_core.u_packer.g_bank[0].u_ram.
   u_macro.u_write_hold: SRAM write at a clock edge with scan_en high

The control draw rose from 18 to 19 of 20, with 108 the only survivor, and the gate-level check passed 24 of
24 items on eco-8 with the same bench. The sign-off command's design check rejects it, since the bench may
not reach inside the design::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/trc_chip_tb.sv:45
           bind RM_IHPSG13_1P_512x64_c2_bm_bist, tb/trc_chip_tb.sv:52 bind RM_IHPSG13_2P_512x32_c2_bm_bist

The checker is therefore not in the bench, and mutant 105 survives. The command lets a macro's own model
read variables in a package of the bench (``[[macro]]`` model), so the same check could live in a model of
each kit SRAM. Those models were written later, and the bench now catches mutant 105 (section "SRAM models
of the bench").

Mutant 108
----------

``tok_length`` is loaded with ``code_length`` on every core_clk edge without an enable, and
``code_length`` is 12, 36 or 68 on every path of its ``always_comb`` in ``trc_dict_segment``. Bit 2 is
therefore 1 after the first edge that follows reset. It is 0 only while core reset holds the register
and until that first edge. In that time ``tok_valid`` is 0 too, because it is reset and then loaded from
``l2_valid``, which is also reset. The packer is the only reader of ``tok_length``, and every use is
qualified by ``tok_valid``: the word loads, the completed-word and second-word writes, and the open-word
update. The mutant is therefore equivalent. The tool reports it as a survivor because its proof did not
finish within the time it allows.

Run and figures
---------------

We ran ``signoff run signoff/trc_chip.toml --only lock,design,bench,coverage,mutants -j 2`` on commit
``dd2cf50`` while the flow ran beside it (load average 12 to 20 on 15 cores)::

   FAIL  lock         1 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 934 s

The lock check failed because the ``signoff/trc_chip.limits.toml`` committed on this branch is older than
the locked copy. None of the other checks reads the changed limits. The draw is the same as before. The
``test_mode`` run is the shortest, and it is now the first run to fail on 28 of the 48 mutants caught. The
mutation time grew with the machine's load, since the bench check took 160 s against 50 s in the earlier
run for the same work apart from the new run.

In the table, the mutant figures and ``rtl_simulation_s`` before are those of the last run above, with
the fresh replacement step. Coverage and simulated time before were measured on ``ba980c1``, whose bench
and RTL are the same as in that run.

================================= ====================== ======================
Figure                            Before                 After (``dd2cf50``)
================================= ====================== ======================
General draw caught               30 of 30               30 of 30
Control draw caught               17 of 20               18 of 20
Lines covered                     877 of 879             877 of 879
Branches covered                  380 of 388             382 of 388
Simulated time, all runs          3,161 us               3,210 us
``rtl_simulation_s``              26.6 s under load      27.2 s under load
================================= ====================== ======================

The ``test_mode`` run covers the two branches that were missing on the scan output mux and the reset
bypass. The two new pieces add 49 us, or 1.6%, to the simulated time. The per-run times below come from
the bench check of the same run. Unchanged runs vary by up to 50% from one run to the next on this
machine. Alternating runs of the two commits' binaries took 23.5 and 25.9 s before against 21.3 and
22.7 s after, so the difference is within that noise.

============= ========= ================
Run           Time (s)  Simulated (us)
============= ========= ================
registers     2.3       238
capture       2.7       295
bypass        2.7       275
loops         3.9       462
overflow      0.8       56
fill          4.9       616
packets       2.9       241 (234 before)
early_stop    2.7       300
reset         1.7       261
workload      2.1       286
no_stall      0.8       138
test_mode     0.4       42
============= ========= ================

Not checked: the clock gates' pass-through under scan_en and the reset bypass of the core_clk and rd_clk
domains have no effect at the ports that the RTL and the stitched netlist share. The first is covered on
the netlist by the scan shift simulation, and the second by nothing. The write hold of the trace banks and
the signature store was then checked only on the final netlist, by the scan shift simulation (see mutant
105). The bench's SRAM models below check it in every run since.

SRAM models of the bench
========================

The bench now simulates the nine SRAMs on models of its own, ``tb/models``, one for each kit macro type,
named under ``[[macro]]`` in ``signoff/trc_chip.toml``. Each behaves as the kit's functional model and in
addition reports every write port edge that comes while the bench holds scan_en high. The bench package
``trc_tb_status`` (``tb/trc_tb_status.sv``) holds scan_en, which the bench drives onto the chip's pad, and
the check that the models call. It fails the run on an edge whose port is selected and writing, and
counts the edges on which a port is selected and neither writing nor reading, which only the hold gives.
The ``test_mode`` run fails if the shift held no write, so that it cannot pass without exercising the
hold. The models read only the package and the pins of their own macro, so the bench stays outside the
design, and the same models serve the RTL and both netlists because the macro types and pins are the
same in each.

How far the models follow the kit's
-----------------------------------

``make sram-models`` runs both model sets in Icarus on the same random traffic, with the BIST port taking
over at random, masks of all ones, all zeros or random bits, and addresses mostly within 16 words so that
reads find written words. The two ports of the two-port macro run at 10 and 14 ns with edges that never
meet, since the kit's model leaves the order of two same-time writes to one word to the simulator. The
traces of the outputs must agree line for line at three seeds::

   seed 1   34287 lines   30372 known  PASS
   seed 2   34287 lines   30312 known  PASS
   seed 3   34287 lines   30269 known  PASS
   SRAM MODELS PASS

``make sram-models-fault`` drops the bit mask from the single-port model's write-through, and the check
then fails at every seed, from line 15, 5 and 5. Not compared: unknown values on the BIST enable and on
the clocks, and two ports writing one word on the same edge. The chip ties the BIST pins low, and port A
of each two-port macro only reads.

Run and figures
---------------

We ran ``signoff run signoff/trc_chip.toml --only design,bench,coverage,mutants,gatesim -j 8`` on the
bench of ``a9851ab`` (folder ``build/signoff/m105_function``, the final database's netlist for the
gate-level check). Every check passed, and mutant 105 is caught in ``test_mode``::

   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 398 s
           note: survivor 108 (control): rtl/trc_dict.sv:395: u_core.u_dict.tok_length[2] stuck at 1

   105,control,caught,"test=test_mode,read_period_ns=8.8","rtl/trc_sram_1p_512x64.sv:16: '~scan_en' stuck
   at 1 in 'write_enable & ~scan_en', in the logic of u_core.u_packer.g_bank[0].u_ram.write_active"
   BENCH FAIL 1788.3 ns [SRAM writes held in scan shift] trc_chip_tb.dut.u_core.u_packer.g_bank[0].u_ram.
   u_macro: SRAM write at a clock edge with scan_en high

The ``test_mode`` run saw 442 write port edges in the shift on the RTL, 10 of them held. On the
synthesized netlist it saw 11 held writes from each of the four starts, and on the final netlist 16 to
26, with no write on either. In the table,
before is the whole sign-off run of eco-9 on ``366042f`` (clean checkout).

================================= ====================== ======================
Figure                            Before (``366042f``)   After (``a9851ab``)
================================= ====================== ======================
General draw caught               30 of 30               30 of 30
Control draw caught               18 of 20               19 of 20
Survivors                         105, 108               108 (equivalent)
Lines covered                     877 of 879             877 of 879
Branches covered                  382 of 388             382 of 388
gatesim                           24 of 24               24 of 24
``rtl_simulation_s``              16.1 s                 17.9 s
================================= ====================== ======================

The bench is otherwise unchanged, and the draw is the same, since it follows the RTL's text. The extra
1.8 s of bench time is within the run-to-run spread on this machine noted above. Mutant 108 stays, argued
equivalent above.


The mended RTL
==============

The RTL of ``27789c8`` changes the text that the draw follows, so both draws are new. A run of
``signoff run signoff/trc_chip.toml --only lock,design,bench,coverage,mutants -j 4`` on the bench of that
commit (folder ``build/signoff/function1``) passed, with three survivors::

   note: survivor 26 (all): rtl/trc_probe_rx.sv:128: '~beat_cfg | beat_start' stuck at 1 in
   '~beat_cfg | beat_start | packet_admitted', in the logic of u_core.u_probe_rx.beat_write
   note: survivor 94 (control): rtl/trc_probe_rx.sv:128: '~beat_cfg' stuck at 1, in the logic of
   u_core.u_probe_rx.beat_write
   note: survivor 109 (control): rtl/trc_dict.sv:395: u_core.u_dict.tok_length[2] stuck at 1

Mutants 26 and 94 both let the data beats of a packet whose header was dropped while the core was in
reset into the FIFO. No step sent a packet across the moment the probe side learns that the core is out of
reset, so the ``reset`` run gained one: a write of eight registers whose header arrives while core_clk is
stopped after a reset and whose data beats arrive after the core has left it, with core_clk started at the
header and at the fourth data beat. Nothing may apply and no error may count. A copy of the RTL with the
packet admission removed fails it::

   register 0x04 after a write with core_clk started at beat 0 of it is 0xbad2001, expected 0x0

Mutant 109 is the former 108, equivalent as argued above: the three code lengths all have bit 2 set.

The same round added cases for two discards in one cycle, a good header that closes a cut packet, errors
held behind queued reads and a CLEAR behind held errors. Each fails on a copy of the RTL with the matching
one-line fault (two discards counted as one, a lost-mark discard not carried, held errors released while a
read waits or is busy).

The whole run of ``make signoff`` at ``82dbc0b`` (folder ``build/signoff/trc_chip``) then caught 30 of 30
in the general draw and 19 of 20 in control logic, with 109 the only survivor::

   PASS  mutants      2 of 2 items passed, 1111 s
           note: survivor 109 (control): rtl/trc_dict.sv:395: u_core.u_dict.tok_length[2] stuck at 1

Coverage in the same run was 894 of 898 lines and 398 of 406 branches. The lines left are the wrap of
``vector_count`` and its flag in ``trc_trigger``, which no chip-level run reaches and the trigger wrap
check covers, and the branches include the saturation of the held packet errors.
