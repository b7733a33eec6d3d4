=============================
Reference and protocol models
=============================

We keep three models of the chip next to the specification. ``model/trc_model.py`` is the reference
model in Python. It takes probe beats, one per probe_clk cycle, and gives the readout beats the host
receives. It also holds the host decoder that rebuilds the vector stream from a drain. Two Murphi models,
checked with Rumur, cover the parts where ordering decides correctness. ``model/dict_pipeline.m`` is the
dictionary lookup pipeline, cycle by cycle. ``model/capture_protocol.m`` is the capture, configuration and
readout protocol as messages. ``make model-test`` runs the Python tests and ``make model`` runs both Murphi
models and their mutants. Neither target is part of CI.

Reference model
===============

The model works at transaction level. Its time unit is the probe_clk cycle, and the readout moves one beat
every second cycle, as rd_clk does. The core itself has no delay in the model, so a vector is coded in
the cycle it arrives and a configuration packet acts in the cycle its last beat arrives. The class
``Chip`` holds the receiver with its packet marks and post-reset rule, the parser, the register map, the
sequencer, the coder with its dictionary and segment rule, the trace ring in four interleaved banks, the
MISR bank, the response buffer, the readout FIFO and the drain frames. ``decode_beats`` parses the frames
and decodes a drain as the Decoding section says. ``python3 model/trc_model.py`` prints the compression of
four standard streams of 40,000 vectors.

============================ =========== ======= ======= ======== ========= ===============
Stream                       Bits/vector Ratio   Hits    Literals Evictions Vectors/segment
============================ =========== ======= ======= ======== ========= ===============
random                       66.20       0.48    0       2,246    37,754    494
loop of 1,200 distinct       21.22       1.51    30,714  4,729    4,557     1,542
loop of 2,048, four per set  13.23       2.42    37,952  2,048    0         2,473
runs of eight repeats        17.36       1.84    35,000  2,046    2,954     1,885
============================ =========== ======= ======= ======== ========= ===============

Random data expands to about twice its size. Once the first segment has passed, almost every miss evicts
an entry that is not fresh and carries the replaced vector. The ring then holds about 1,980 random vectors,
and an early stop leaves at least about 1,480 of them after the trigger.

The tests in ``model/test_trc_model.py`` encode streams through the whole chip model, drain them and
decode them back vector by vector. They include every case below, and each one holds in the model.

- A vector written as a literal in segment 3 is hit in segment 4, where it fires the trigger, and the
  capture runs into segment 7. The trigger vector and every later vector decode, both when the entry is
  kept and when an eviction literal in segment 6 replaces it.
- Early stop in segment trigger + 3, with the trigger in segment 9 or later and 0, 1 or 4 vectors in
  flight. Every captured vector is in the trace, the oldest retained segment is the trigger's, and the
  four in-flight codes are evictions that still fit.
- A loop of 2,048 distinct vectors, four per set, hits on every vector from the second pass on.
- A write packet in flight while reset ends is ignored and writes nothing.
- Write packets with fewer or more data beats than their count are discarded and counted, and the next
  packet is framed correctly.

Other tests cover the register map, reads during a drain with a stalled host, an arm during a drain, stops
at all 16 fill levels of the last word, windows of 64 and 4,096 vectors and a change of WINDOW during a
capture. Two tests corrupt a hit code in the drained trace and an entry of the drained dictionary, and
check that the decoded stream differs. We also ran the tests against five broken copies of the model:
without the fresh clear, with a decoder that ignores eviction literals, with a wrong PLRU update, with a
smaller early-stop room and without the post-reset rule. The tests failed on every copy (9, 1, 4, 5 and
2 failures).

Decisions in the reference model
--------------------------------

The specification leaves some points open. The model decides them as follows, and the chip interface
note should state the same or its own choice.

- A packet in flight when reset ends is ignored beat by beat. It never forms a packet, so it does not
  count in PACKET_ERROR_COUNT.
- When the header beat of a packet is lost, the rest of the packet is discarded and counted once. When its
  last beat is lost, the packet is discarded at the next start mark or vector beat.
- CTRL reads as zero.
- A write to WINDOW is clamped on the whole 32-bit value, so 0x10 stores 12.
- The trigger vector counts in OCCURRENCES_k of every comparator that it matches.
- Beat 0 of the drain header shows state 3 (flush). An ARM in the same CTRL write as the STOP shows
  there as arm_pending.
- A segment opens with its first code, and segment 0 opens at the arm. A stop just after a segment
  closed leaves that closed segment as the last one, with 32,704 to 32,768 bits used.
- At a frame boundary a waiting response goes out before the next drain frame.
- The beat on rd_data counts among the beats that the readout FIFO holds.

Some results depend on clock phases that the model does not have, so a testbench must not compare them
exactly.

- A packet acts up to 12 core cycles after its last beat leaves the FIFO. The helper ``command`` leaves 12
  idle probe cycles after each CTRL write, and tests send no vector in that gap.
- After an early stop the chip takes 0 to 4 more vectors, depending on their spacing. The model takes up
  to ``in_flight`` (default 4) that arrive within that many probe cycles. A bench compares the decoded
  vectors with the header's vector count.
- The end of a drain reaches the core a few cycles after the host takes the end tag.

Findings
--------

- When a segment closes at exactly 32,704 bits, its word 511 is never written. Because every code length
  is a multiple of 4 bits, 32,704 is the only fill at which this happens. A closed segment that is not the
  last still sends that word, and its beats are stale SRAM contents. The decoder does not read it, the
  model sends it as unknown and the specification calls it undefined.
- Four evictions in flight at an early stop, from a room of 272 bits, leave fewer than 68 bits, so the
  segment rule closes the last permitted segment. This is harmless because no code follows.
- During a drain, a response waits for the end of the current frame. A trace frame lasts about 41 us at
  rd_clk, so within one frame only 32 beats of reads fit in the response buffer, and more are dropped even
  when the host never stalls.

Dictionary pipeline model
=========================

The model runs T, L0, L1 and L2 once per core cycle, with a new vector or a bubble entering T. It has
two sets and two ways, with one PLRU bit, which is the four-way tree reduced to one pair. Values 0 to 2
share set 0 and value 3 is alone in set 1, so lookups collide in set 0 and a bypass entry of the other set
must not match. Hit, literal and eviction codes take 1, 2 and 3 units, and a segment of 6 units closes
when fewer than 3 remain.

The SRAM samples L0's read address at the same edge as L2's write. When both name the same entry, the read
data is left undefined, and Rumur stops on any use of an undefined value. Every other idle field is
undefined too. L2 decides from ``rdata_q``, the two-deep write bypass (the writes of the last two cycles,
the newer first) and the state pre-read, which comes from the flops or is forwarded from L2 for the same
set. A segment opening clears every fresh flop at the edge of the closing decision, and the first vector of
the new segment masks the fresh bits of its own pre-read. In every cycle the L2 decision is checked
against a sequential dictionary fed the vectors in input order: the kind, way and replaced vector of each
code, the segment start, the order of vectors and the valid bits.

============================= ========== ======== ==================================================
Run                           States     Time     Result
============================= ========== ======== ==================================================
design                        895,375    19 s     no error
bypass one deep               1,595      0 s      B C - A: A reads way 1 at the edge of C's write
no bypass                     660        0 s      A A: the second A reads before the first is written
no state forward              180        0 s      A B: B takes way 0 again
no fresh mask                 4,020      0 s      B A | B C: C is a literal, should evict A
closing write beats the clear 391,855    4 s      A B | D A C: C is a literal, should evict B
============================= ========== ======== ==================================================

A to C are values in one set, D is in the other set, "-" is a bubble and "|" marks the segment boundary.
The design passes. We had to decide one point that the specification does not state. When the closing
code writes an entry, that entry's fresh bit must end up clear, so the segment clear wins over the fresh
bit set by that same write. The last mutant shows that the other order loses the eviction literal that a
decoder starting at the new segment needs. The mask must also cover the state forwarded from L2, not only
the flop read.

The model leaves out the arm during a capture, the TOK register and the packer, the early stop and the
drain reads through port A, which only run after the flush. A bypass that holds the last two writes,
whatever cycles they were in, behaves the same as the one modelled.

Capture protocol model
======================

The host sends vector beats and whole configuration packets (ARM, STOP and register reads) into a probe
channel of two messages, and takes readout beats from a channel of two beats whenever it likes, so every
rd_rdy stall pattern is covered. The chip takes one message at F. Captured vectors pass a pipeline of
two into a ring of four. The ring overwrites before the trigger and stops early after it when the room
left before the trigger's slot is no more than the pipeline can hold. The drain is a header, one trace
frame with one beat per vector and an end frame. Register reads go into a response buffer of one frame,
which joins the readout only between frames. A vector carries a one-bit identity, which is enough to show
a lost, repeated or swapped vector.

The host raises an error on every beat that its state does not expect: a tag inside a frame, a response
without a read, a drain frame out of order, a trace of the wrong length or content, or an end before every
captured vector. The model also checks these points.

- Every captured vector is in the ring when the flush ends and reaches the host in order.
- An arm never clears data that has not been drained, and the trigger's slot is never overwritten.
- The F rule is enabled whenever the probe channel holds a message, whatever the readout state.
- The chip can always return to idle, and every read is answered or dropped. These two are liveness
  properties. The model has no stuck state.

============================= ========== ======== ==================================================
Run                           States     Time     Result
============================= ========== ======== ==================================================
design                        6,839,168  72 s     no error
early-stop room one short     39,282     0 s      trigger vector overwritten
flush without waiting         663        0 s      stop right after the trigger drains without it
arm during flush acts         1,286      0 s      arm overwrites undrained data
read waits for buffer room    48         0 s      two reads in a row stop the probe path
response inside a frame       77,431     0 s      response tag inside the trace frame
pipeline moves only on input  200,560    4 s      stop, then no beats: the chip never leaves flush
============================= ========== ======== ==================================================

The model leaves out packet framing and its errors, which the reference model covers beat by beat, as
well as PRE_COUNT, CLEAR, overflow, reset, the dictionary, signature and valid frames and more than one
response frame. Its post-trigger count of 5 is larger than the ring, so the early stop is exercised.

Bench tests from the counterexamples
====================================

Each counterexample becomes a testbench case at full size.

- Three distinct vectors in one set with a bubble before the third (B C - A), and A A back to back.
- A B back to back in one set with both missing, so B must take the other way.
- A segment that closes on a literal into set S, followed back to back by a hit and then a miss in S whose
  victim is the entry written just before the boundary. The miss must be an eviction literal.
- A segment that closes on a literal of B, with B's entry evicted later in the next segment. The eviction
  literal must carry B.
- Incompressible data at the full probe rate after the trigger, with a post-trigger count larger than the
  ring, ending in an early stop that keeps the trigger segment.
- A STOP right after the trigger vector, with the header count and decoded trace compared.
- An ARM during the flush and another during the drain. The drain must equal the first capture.
- Two reads of eight registers with rd_rdy low, during a full-rate vector stream, with no vector lost.
- A read issued during the trace frame of a drain. Its response must come after the frame.
- A STOP followed by an idle probe bus. The drain must still complete.
