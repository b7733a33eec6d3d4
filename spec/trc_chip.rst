===========================
Suni-TRC chip specification
===========================

Suni-TRC is a trace capture die for emulator boards, built in IHP SG13G2 with a pad ring. It takes one
32-bit probe vector per probe_clk cycle from an FPGA group, compresses the vector stream against a
2,048-entry dictionary, packs the codes into a 2,048-word trace ring and keeps MISR signatures for windows of
vectors. After a stop it drains the trace, the dictionary and the signatures to the host on a 16-bit
valid/ready port in rd_clk. The top level is ``trc_chip``; the logic sits in ``trc_core``.

This document is the specification from which the RTL, the reference model and the testbench are written.
Where it differs from the plan, it wins. The timing budgets, the pad order and the floorplan sizes are
derived in :doc:`timing`.

.. contents::
   :local:
   :depth: 1

Ports
=====

Every port has a pad. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA.

============== ===== ========== ===========================================================
Port           Dir   Clock      Function
============== ===== ========== ===========================================================
probe_clk      in    -          probe clock, 100 MHz, forwarded with the probe bus
probe_valid    in    probe_clk  a beat is present in this cycle
probe_cfg      in    probe_clk  the beat is a configuration beat
probe_data     in    probe_clk  32-bit vector or configuration word; bits 11:0 are scan inputs in test mode
core_clk       in    -          core clock, 115 MHz (8.695 ns)
rst_n          in    async      chip reset, active low
test_mode      in    static     1 selects scan test; 0 in functional use
scan_en        in    static     scan shift enable, raised only with test_mode 1; low in functional use
rd_clk         in    -          readout clock, 50 MHz, from the host
rd_rdy         in    rd_clk     the host takes a beat in this cycle
rd_valid       out   rd_clk     a beat is on rd_data
rd_data        out   rd_clk     16-bit readout beat; bits 11:0 are scan outputs in test mode
============== ===== ========== ===========================================================

The three clocks are asynchronous to each other. A beat on the probe port is a probe_clk cycle with
probe_valid high. A readout beat moves on a rising edge of rd_clk with rd_valid and rd_rdy both high. rd_valid
and rd_data are registered and change only after a rising edge of rd_clk.

Reset
=====

rst_n clears every register of the chip. It asserts asynchronously and is released synchronously in each
clock domain by a two-flop synchronizer, so each domain leaves reset on the second or third rising edge of
its clock after rst_n rises, counted from when that clock runs. There is one reset pin, and one reset clears
all three domains together. A domain whose clock is stopped stays in reset until its clock runs.

- rst_n must stay low for at least 100 ns, which covers five rd_clk cycles and the slowest synchronizer.
- While a domain is in reset, its port accepts nothing. Probe beats are dropped without a count, and
  rd_valid is low. A register read taken while the readout domain is in reset is answered once rd_clk runs.
- The probe port also accepts nothing while the core domain is in reset, which the probe receiver learns
  through a two-flop synchronizer in probe_clk. Beats are dropped without a count, and a packet whose header
  arrives then is dropped whole, including its beats that arrive after the core domain leaves reset.
- The host may send its first probe beat from the later of two rising edges of probe_clk, the fourth after
  rst_n rises and the second after the core domain leaves reset. With every clock running, the core domain
  leaves reset within two core_clk periods of rst_n rising (its synchronizer takes the third edge only when
  the first came too close to rst_n rising), before the third probe_clk edge, so the fourth edge is the
  later one. Only a board that starts core_clk late has to wait for the core domain. An earlier
  beat may be lost.
- On top of this, the probe receiver ignores configuration beats after reset until it has sampled one
  probe_clk cycle without a configuration beat. Its first sample is on the first edge after the probe domain
  leaves reset, the third or the fourth. A packet header is therefore taken from the fourth edge if the third
  edge was sampled and held no configuration beat, and in every case from the fifth edge if the fourth held
  none. A packet that was in flight while reset ended is discarded whole, and its remaining data can never be
  taken for a header.
- After reset the chip is idle, every register holds its reset value, the dictionary is empty and the trace
  and signature stores hold nothing that will be drained.

SRAM contents are not cleared by reset and need not be, because every entry is qualified by valid bits or
write pointers held in flops.

Probe port
==========

Each beat is one of two kinds.

- A vector beat has probe_cfg low. Its 32 data bits are the probe vector.
- A configuration beat has probe_cfg high. Configuration beats form packets.

Beats enter a 32-entry asynchronous FIFO in probe_clk and leave it in core_clk, one a cycle. The core never
stalls the FIFO, and the core clock is faster than the probe clock, so the FIFO does not fill in normal
operation. If a beat arrives while the FIFO is full, that beat is lost, and the next beat that enters the
FIFO carries a lost mark. Each lost mark adds one to OVERFLOW_COUNT and sets STATUS.overflow.

Configuration packets
---------------------

A packet is a run of configuration beats in consecutive probe_clk cycles. It starts with the first
configuration beat after a cycle without one and ends with the last configuration beat before a cycle
without one, so packets must be separated by at least one probe_clk cycle with probe_valid or probe_cfg low.
The receiver marks the start and the end of each packet in probe_clk, before the FIFO.

The first beat is the header, and a write packet carries its data beats after it.

=========== ======= =========================================================
Header bits Field   Meaning
=========== ======= =========================================================
31:28       op      1 write, 2 read; any other value is an error
27:24       count   number of registers, 1 to 8; 0 or above 8 is an error
23:8        -       ignored
7:0         address first register word address
=========== ======= =========================================================

A write packet has exactly ``count`` data beats and writes registers ``address`` to ``address + count - 1``
in order. A read packet is the header alone and reads the same range. The whole packet is collected in a
queue of 32 words and is applied only when its last beat has arrived and its length agrees with its header.
The queue holds every packet that legal traffic can leave waiting, and a packet that would overfill it is
discarded as an error. A packet is discarded, and PACKET_ERROR_COUNT incremented and STATUS.packet_error set, when any of
these holds:

- the op or count field is invalid;
- a write packet has fewer or more data beats than ``count``, or a read packet has data beats;
- the range runs past address 0xFF;
- a lost mark arrives while a packet is open, which means that the FIFO overflowed inside it (one error
  is counted, whether the marked beat is a configuration beat or a vector). A lost mark on a header beat
  discards the open packet before it, and the new packet is taken.

A discarded packet writes nothing. The next start mark begins a new packet, so one bad packet never
misframes the next. Register writes take effect in packet order, one register per core cycle. A packet that
finds no earlier packet waiting takes effect within 12 core cycles of its last beat leaving the FIFO. A read
takes its register values at the same point, register k of the range on the k+1st cycle.
Vectors that enter the FIFO within 16 probe_clk cycles after a packet's last beat may reach F before or after
the packet takes effect, so a host that needs an exact capture boundary after ARM or STOP leaves that gap.

A discarded packet is counted in packet order as well. Its count and STATUS.packet_error take effect after
every earlier packet has applied, so a read in an earlier packet returns its values without them, and before
any later packet applies. A CLEAR just before a bad packet therefore leaves PACKET_ERROR_COUNT at 1 and
STATUS.packet_error set.

Registers
=========

Registers are 32 bits wide and word addressed. Unlisted addresses read as zero and ignore writes. Writes
to read-only registers are ignored. Fields not listed read as zero.

========= ================== ==== ========== ===================================================
Address   Name               Type Reset      Contents
========= ================== ==== ========== ===================================================
0x00      ID                 RO   0x54524301 chip identifier
0x01      PARAMS             RO   N_TRIG     3:0 number of trigger comparators
0x02      CTRL               WO   -          0 ARM, 1 STOP, 2 CLEAR; each bit written 1 is a command
0x03      STATUS             RO   0          see below
0x04      PRE_COUNT          RW   0          vectors after arming before the trigger may fire
0x05      POST_COUNT         RW   0          vectors captured after the trigger vector
0x06      WINDOW             RW   6          3:0 log2 of the signature window, 6 to 12
0x07      TRIGGER_ENABLE     RW   0          bit k enables comparator k, k < N_TRIG
0x08      VECTOR_COUNT       RO   0          vectors captured since arming
0x09      TRIGGER_INDEX      RO   0xFFFFFFFF index of the trigger vector, all ones before a trigger
0x0A      OVERFLOW_COUNT     RO   0          probe FIFO overflows (lost marks)
0x0B      PACKET_ERROR_COUNT RO   0          discarded configuration packets
0x0C      DROP_COUNT         RO   0          vectors that arrived while no capture was running
0x10+4k   MASK_k             RW   0          comparator k mask
0x11+4k   VALUE_k            RW   0          comparator k value
0x12+4k   TARGET_k           RW   0          15:0 occurrences that fire comparator k
0x13+4k   OCCURRENCES_k      RO   0          15:0 matches counted by comparator k
========= ================== ==== ========== ===================================================

A write to WINDOW below 6 stores 6 and above 12 stores 12, judged on the whole 32-bit value. A read of CTRL
returns zero. Counters saturate at all ones, except VECTOR_COUNT, which wraps, so
TRIGGER_INDEX and the vector indices of the drain header are modulo 2^32 and STATUS.triggered alone says
whether the trigger fired. CLEAR zeroes
OVERFLOW_COUNT, PACKET_ERROR_COUNT and DROP_COUNT and the sticky STATUS bits; it does not touch a capture.
When one CTRL write carries several commands, CLEAR acts first, then STOP, then ARM. An event in the same
cycle as CLEAR is counted after the clear. A packet cut by the end of reset is not counted as an error.

===== ============ ======================================================================
Bits  Name         Meaning
===== ============ ======================================================================
2:0   state        0 idle, 1 capture, 2 post-trigger, 3 flush, 4 drain
4     triggered    the trigger has fired in the current or last capture
5     early_stop   the last capture stopped because the ring was full after the trigger
6     arm_pending  an arm is waiting for the drain to end
7     arm_ignored  sticky: an arm arrived while a capture was running and was ignored
8     read_dropped sticky: a register read did not fit the response buffer and was dropped
9     overflow     sticky: the probe FIFO overflowed
10    packet_error sticky: a configuration packet was discarded
===== ============ ======================================================================

Capture sequence
================

Vectors are counted and numbered when they are captured, from 0 at the arm. A captured vector is taken by
the trigger comparators and the signature bank and is coded into the trace. Vectors that arrive while no
capture runs (idle, flush, drain) are counted in DROP_COUNT and have no other effect. Configuration packets
are served in every state. PRE_COUNT, POST_COUNT, TRIGGER_ENABLE, MASK_k, VALUE_k and TARGET_k act from their
write on, also during a capture. Only WINDOW waits for the next arm.

1. ARM in the idle state clears the dictionary's valid, fresh and PLRU state, the trace ring, the signature
   bank, VECTOR_COUNT, TRIGGER_INDEX, the occurrence counters, STATUS.triggered and STATUS.early_stop, and
   enters the capture state on the next cycle.
2. In capture, vectors are coded into the ring, which overwrites its oldest segment when it is full.
   Comparators count matches only once PRE_COUNT vectors have been captured.
3. The trigger vector is the first vector, after PRE_COUNT vectors have been captured, for which an enabled
   comparator fires.
   It is captured, TRIGGER_INDEX takes its index and the state moves to post-trigger.
4. Capture stops after POST_COUNT more vectors, or on STOP, or early. The early stop protects the trigger's
   segment: the segment in which the trigger vector's code lies and the three after it may be written, and
   capture stops while the last of these still has room for every vector already captured (see the
   segment rule). STATUS.early_stop is then set. A POST_COUNT written after the trigger, at or below the
   number of vectors already captured after it, stops the capture at once.
5. At a stop the state becomes flush. No further vector is captured; a vector already received but not yet
   captured is dropped and counted. Every captured vector is coded, the open trace word is padded with zeros
   and written, and the open signature window is written. Then the drain starts.
6. The drain sends its frames and ends when the host has taken the end frame's tag beat, as seen in core_clk
   through the readout FIFO's read pointer. The state then returns to
   idle, unless an arm is pending, in which case the arm acts at once.

An ARM in flush or drain sets STATUS.arm_pending and acts when the drain ends, so a new capture never
overwrites data that has not been drained. An ARM in capture or post-trigger is ignored and sets
STATUS.arm_ignored. STOP in idle, flush or drain has no effect. An ARM in the cycle in which capture stops by
itself (post count reached or early stop) is pending, as after a STOP.

Trigger comparators
-------------------

There are N_TRIG comparators (4 in this design; the parameter may be 4 to 12, see Size). Comparator k matches a vector
v when ``(v & MASK_k) == (VALUE_k & MASK_k)``. In the capture state, once PRE_COUNT vectors have been
captured, a match increments OCCURRENCES_k (saturating at 0xFFFF). This rule counts every vector captured
since the arm, also past 2^32, so a capture that has passed 2^32 vectors has passed any PRE_COUNT. Comparator
k fires on the match that brings OCCURRENCES_k to ``max(TARGET_k, 1)``, if TRIGGER_ENABLE bit k is set.
Occurrences stop counting once the trigger has fired.

Dictionary and codes
====================

The dictionary holds up to 2,048 distinct vectors in 512 sets of four ways. Within a set it keeps the most
recently used four by pseudo-LRU; five recent vectors that share a set cannot all stay, and this is how we
read the requirement's 2,048 most recent distinct vectors. Its data lives in four
two-port 512 x 32 SRAMs, one per way. Each entry has a valid bit and a fresh bit, and each set has three
PLRU bits, all in flip-flops.

The set of a vector v is ``v[8:0] ^ v[17:9] ^ v[26:18] ^ {4'b0000, v[31:27]}``.

Each captured vector is looked up in its set, and exactly one code is emitted for it:

- Hit: a valid way holds the vector. The code is the hit token.
- Miss: the victim way is the lowest invalid way, or the PLRU way when all four are valid. The vector is
  written into the victim. If the victim was valid and not fresh, the code is an eviction literal, which also
  carries the vector that was replaced; otherwise it is a literal.

The hit token is the 11-bit index (set and way) behind a one-bit prefix.

============== ====== ===================================================
Code           Bits   Fields, most significant first
============== ====== ===================================================
hit token      12     ``0``, set (9), way (2)
literal        36     ``10``, way (2), vector (32)
eviction       68     ``11``, way (2), vector (32), replaced vector (32)
============== ====== ===================================================

The PLRU bits ``b0 b1 b2`` of a set choose the victim among four valid ways: way ``b1`` if b0 is 0, else way
``2 + b2``. An access (hit or write) to way w sets b0 to 1 and b1 to ``~w[0]`` for w < 2, and sets b0 to 0
and b2 to ``~w[0]`` for w >= 2. A write sets the entry's valid and fresh bits.

Every vector sees the effect of every earlier vector, whatever the spacing, including back-to-back repeats
in one set. Entries stay until they are replaced. The dictionary never needs to be cleared during a capture.

Trace ring and segments
=======================

Codes are packed most significant bit first into 64-bit words, each word starting at bit 63. The ring holds
2,048 words in four single-port 512 x 64 SRAMs, word ``w`` in bank ``w mod 4`` at address ``w div 4``, so
consecutive words lie in different banks and two words can be written in one cycle.

The ring is divided into four segments of 512 words (32,768 bits). Segments are numbered from 0 at the arm,
and segment ``n`` occupies words ``512 (n mod 4)`` to ``512 (n mod 4) + 511``. A code never crosses a segment
boundary:

- The first code after the arm starts segment 0 at bit 0.
- After each code, if fewer than 68 bits remain in the segment, the segment is closed. Its open word, if it
  holds any code bits, is padded with zeros and written in the same cycle. A word that holds no code bits is
  not written, and the drain sends it with undefined contents. The next code, if any, starts the next segment
  at its bit 0; a segment is opened only by its first code.
- Opening a segment clears every fresh bit of the dictionary before the segment's first vector is looked
  up. The first code of a segment therefore never treats an entry written in an earlier segment as fresh.
  The clear also wins over the fresh bit that the closing code's own write sets, and it covers the state
  that the pipeline forwards from one vector to the next, not only the state in flops.

A code thus always starts where at least 68 bits remain, and a decoder reading a closed segment stops
where fewer than 68 bits remain. The boundary is decided in the lookup pipeline from each code's length.

Early stop
----------

Let the trigger's segment be ``s``. Segments ``s + 1`` to ``s + 3`` may be opened, and segment ``s + 4``,
which would overwrite it, may not. In segment ``s + 3`` the capture stops early once fewer than 340 bits (five
codes of 68) remain after a code. The vectors already captured at that point are at most four, and their
codes fit in segment ``s + 3``. They may close it, but no later segment is opened. If one of them reaches the
post count, STATUS.early_stop may be set or clear.

Decoding
========

The retained trace is the last four segments, or all segments if fewer than four were opened. Every vector in
it can be decoded exactly, from its first segment on, with the help of the dictionary that the drain sends.

- The dictionary state at the start of the oldest retained segment is rebuilt entry by entry. For each entry,
  the first literal or eviction literal in the retained trace that writes it gives its earlier content: an
  eviction literal carries it, and a plain literal means that the entry was invalid then, because fresh
  bits were cleared when that segment opened. An entry that no retained code writes holds the drained
  content.
- From that state the trace decodes forward. A hit names a set and way, a literal or eviction literal writes
  its vector into its way.

The reference model in ``model/trc_model.py`` implements both the coder and this decoder.

Signature bank
==============

Eight 32-bit MISRs take every captured vector. MISR k, with polynomial ``P_k``, updates as
``m = {m[30:0], 1'b0} ^ (m[31] ? P_k : 0) ^ v``, and starts each window at zero, so the first vector of a
window gives ``m = v``.

===== ============ ===== ============
k     P_k          k     P_k
===== ============ ===== ============
0     0x04C11DB7   4     0x000000C5
1     0x5A0849E7   5     0xA09F76B5
2     0x000000AF   6     0xA38FD547
3     0x00400007   7     0x34B9B5DF
===== ============ ===== ============

Each polynomial, with its x^32 term, is primitive. A window is ``2^WINDOW`` captured vectors, from 64 to 4,096.
WINDOW is read at the arm and holds for the whole capture; a later write takes effect at the next arm. At the end of a window the eight signatures are
written to the signature SRAM as four 64-bit words, ``{MISR 2j, MISR 2j+1}`` at address ``4 (n mod 128) + j``
for window ``n``. The store keeps the last 128 windows. At the flush, a window that holds at least one vector
is written the same way, and the drain header gives its length.

Readout
=======

Everything on the readout port is a frame: a tag beat, then the number of payload beats that it gives. A
frame is never interrupted, and frames follow each other without gaps other than those of rd_rdy.

======== ============ ==================================================================
Tag bits Field        Meaning
======== ============ ==================================================================
15:12    type         1 response, 2 drain header, 3 trace, 4 dictionary way, 5 valid bits,
                      6 signature window, 7 drain end
11:0     length       payload beats
======== ============ ==================================================================

Every 32- or 64-bit value is sent most significant beat first.

Register responses
------------------

A read of ``count`` registers gives a frame of type 1 with ``1 + 2 count`` payload beats: one beat
``{4'b0, count, address}``, then each register's value. Responses wait in a buffer of 32 beats and enter
the readout stream only between frames, in the order of their requests. Behind the buffer the readout FIFO
holds 16 beats. A read whose frame does not fit the free space of the buffer is dropped and sets
STATUS.read_dropped. With rd_rdy low and no drain running, two responses of eight registers therefore wait
and a third read is dropped.

During a drain, a waiting response goes out at the next frame boundary, ahead of the next drain frame, and at
least one drain frame follows each response frame. A trace frame lasts about 41 us at 50 MHz, so a second
eight-register read sent during one frame can find the buffer full and be dropped. Neither a read nor a
stalled host ever stalls the probe path.

Drain
-----

The drain sends, in this order:

1. One header frame (type 2) of 16 beats.
2. One trace frame (type 3) for each retained segment, oldest first, four beats a word. Every segment but
   the last sends its 512 words. The last segment, closed or not, sends the words that hold its bits (511
   words when it closed at exactly 32,704 bits).
3. Four dictionary frames (type 4), way 0 to 3, each with 1,024 beats: the entries of sets 0 to 511. The
   beats of an entry whose valid bit is clear are undefined.
4. One valid frame (type 5) of 128 beats. Beat i holds the valid bits of sets 4i to 4i + 3, set 4i + j in
   bits ``4j + 3 : 4j`` and way w at bit ``4j + w``.
5. One signature frame (type 6) of 16 beats for each retained window, oldest first: MISR 0 to 7.
6. One end frame (type 7) with no payload.

===== ===========================================================
Beat  Drain header contents
===== ===========================================================
0     STATUS bits 10:0 in the first flush cycle (its state field reads 3)
1-2   vectors captured
3-4   trigger vector index, all ones if none
5     number of retained segments, 1 to 4
6     number of the oldest retained segment, modulo 2^16
7     bits used in the last segment, 0 to 32,768
8-9   index of the first vector coded in the oldest retained segment
10-11 windows written since the arm
12    vectors in the last window
13    WINDOW of the capture
14-15 DROP_COUNT when the drain starts
===== ===========================================================

Beats 8-9 and 12 are 0 when no vector was captured. Windows retained are the last
``min(128, windows written)``. A segment that holds no code yet (a stop right after the arm) is still sent,
with no payload beats.

Throughput and latency
======================

The core takes one vector per core cycle without a stall, including back-to-back repeats in one set. The
probe port delivers at most 100 M vectors/s, against 115 M core cycles a second, so no vector is lost in
normal operation. A vector is in the token register (TOK) exactly five core cycles after it is in the FIFO
output register (F).

Internal structure
==================

The vector path in core_clk has one register stage per row.

======= ============================================================================================
Stage   Work
======= ============================================================================================
F       FIFO output register; the beat is a vector or a configuration beat
T       capture register; the comparators and MISRs take the vector here
L0      set = hash(vector); the L0 register drives the read address of all four ways
L1      the macros read; the set's valid, fresh and PLRU bits are pre-read from flops
L2      read data registered (rdata_q); bypass, four compares, hit way, victim, write through port B,
        state update, code and length, segment boundary
TOK     code register, into the packer
======= ============================================================================================

A read of vector n is sampled at the same clock edge as the write of vector n-2 and one edge before the write
of vector n-1, so L2 overrides the read data of a matching set and way from a two-deep write bypass, the
newer write first. The state of a set written at the end of L2 is forwarded to the next vector's pre-read,
and the fresh bits cleared by a segment opening are masked from that pre-read.

============ =================================================================== ===========
Unit         Contents                                                            Clock
============ =================================================================== ===========
trc_probe_rx input registers, packet marks, 32-entry FIFO, F, packet parser      probe, core
trc_regs     registers, commands, response buffer                                core
trc_trigger  comparators, occurrence counters, capture sequencer                 core
trc_sigbank  eight MISRs, window control, signature SRAM                         core
trc_dict     T to TOK, four 2P SRAMs, state flops, segment boundary, early stop  core
trc_packer   code packing, trace ring of four 1P SRAMs                           core
trc_readout  drain sequencer, frames, response merge, readout FIFO               core, rd
============ =================================================================== ===========

Clock crossings are the probe FIFO (Gray pointers through two-flop synchronizers, data qualified by the
synchronized write pointer), the readout FIFO built the same way, and the reset synchronizers.

The reference model and the two protocol models, what they check and what they decided, are described in
:doc:`models`. The unit interfaces are listed in :doc:`units`.

Size
====

N_TRIG is the area parameter. It was set after the first full synthesis to bring the cell count nearest the
estimate of 31,000. The counts are of logic cells in the ORFS netlist at the slow corner, without ABC's
buffers, pads and macros.

====== ======================== =========== ======= =============
N_TRIG State array gating       Logic cells Flops   Clock gates
====== ======================== =========== ======= =============
8      two gates a set          42,423      11,894  1,194
4      two gates a set          40,612      11,506  1,178
4      one gate a set           47,623      11,506  666
====== ======================== =========== ======= =============

We use N_TRIG = 4, the nearest to the estimate within the accepted range of 4 to 12. The design is about
16,600 cells (54%) above the estimate, and neither padding nor cutting function is done to close the gap. The
estimate counted about 28,000 cells before the tree and repair, and these parts of the function exceed it:

- The dictionary's state array holds 512 x 11 flops (valid, fresh and PLRU bits) behind one clock gate a
  set, and its pre-read and update add a 512-way multiplexer and decoder. A segment opening clocks every
  set to clear its fresh bits, so the seven valid and PLRU flops of each set carry a hold multiplexer,
  about 7,000 cells in all. Two gates a set, one of them for the fresh bits alone, needed no multiplexer,
  but each gate then served four or seven flops, under the eight that the gating rule asks for, and the
  1,024 gate models took two thirds of the testbench's simulation time.
- The probe receiver holds 32 entries of 36 bits, since each entry carries its start, end and lost marks,
  and the packet queue holds 32 words, about 5,500 cells against 3,000.
- The register unit holds the 32-beat response buffer and the comparator registers, about 3,300 cells
  against 1,200.

The 11,506 flops, nearly nine in ten of them in these three units, are most of the difference.

Scan and test
=============

With test_mode high, resets bypass their synchronizers, probe_data[k] is the scan input and rd_data[k] the
scan output of chain k for k < 12, and scan_en selects shift. The twelve chains are nine in core_clk, two in
probe_clk and one in rd_clk. Clock gates pass the clock while scan_en is high, and SRAM writes are held off
while scan_en is high. Both act on scan_en alone, whatever the level of test_mode, so a board must hold
scan_en low in functional use.
