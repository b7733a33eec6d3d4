=============
Design review
=============

The plan was reviewed before design work, and the specification again after it changed the dictionary's
retention scheme. Each review worked concrete cases through the documents and kept only faults that it
could show. This table keeps every finding, its fix, and the test or run that covers it. Bench runs are
named by their plusargs in ``design.json``.

Review of the plan
==================

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The segment clear came from the packer, one to three vectors late, so the first codes of a segment could name entries that a decoder starting there cannot resolve.
     - The boundary is decided in L2 from each code's length, and the first vector of a segment sees the fresh bits cleared.
     - bench ``test=segments``; model ``dict_pipeline.m``
   * - DR-2
     - medium
     - Clearing the store at every segment keeps one segment of literals, and a loop of 1,200 distinct vectors never compresses.
     - Superseded by SR-3: entries stay until replaced, and eviction literals with the dictionary drain make every retained vector decodable.
     - bench ``test=loops``; ``model-test``
   * - DR-3
     - medium
     - A drain started at stop while vectors were still in the pipeline and the packer's open word, so counted vectors were missing.
     - A stop closes capture, empties the pipeline, writes the open word and gives the last segment's bit count in the drain header.
     - bench ``test=fill_levels``
   * - DR-4
     - high
     - A register read had no path that neither stalled the probe path nor split a trace frame.
     - Tagged frames; responses have their own 32-beat buffer, join only between frames, and a read that does not fit is dropped with a sticky bit.
     - bench ``test=registers``
   * - DR-5
     - medium
     - One lost configuration beat misframed every later packet.
     - Start and end marks in probe_clk, a 32-word packet queue, apply only a complete and correct packet.
     - bench ``test=packets``
   * - DR-6
     - medium
     - Arming during a drain overwrote undrained data.
     - An arm in flush or drain waits for the drain to end, with STATUS.arm_pending.
     - bench ``test=arm_drain``
   * - DR-7
     - medium
     - A post-trigger count could wrap the ring over the trigger on incompressible data.
     - Early stop once the segment three after the trigger's has fewer than 340 bits left.
     - bench ``test=early_stop``
   * - DR-8
     - high
     - A 10 pF load on the inputs made probe setup fail by about 4.9 ns.
     - The 10 pF load stands on the outputs only; inputs keep the buf_8 driver.
     - early sign-off (sdc, electrical)
   * - DR-9
     - medium
     - The east edge had no spare length for the fillers that supply pads need.
     - The east core supply pair moves south; every supply pad has a filler of at least 2 um on both sides.
     - flow/check_floorplan.tcl, DRC of the pad ring
   * - DR-10
     - medium
     - Readout outputs reach their pins about 1.7 ns after the clock at the fast corner, under the 2 ns minimum.
     - The output hold check at -2.0 ns makes hold repair add the delay.
     - output hold at the fast corner in sign-off timing
   * - DR-11
     - medium
     - ``cells = 62000`` allows three times the 31,000 estimate.
     - Not changed; the ceiling is twice the estimate, and N_TRIG steers the count.
     - cell count in runs/ at each synthesis
   * - DR-12
     - note
     - Scan flops time functional crossings in shift between clocks driven in phase.
     - The crossing bounds stand in both modes.
     - sign-off timing in shift

Second review of the plan
=========================

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - A trigger vector that hits an entry written in the segment before the trigger's could not be decoded once that segment was overwritten.
     - Fixed by SR-3's scheme: every retained segment decodes exactly, so the trigger vector does too.
     - ``model-test`` (trigger after wrap); bench ``test=wraps``
   * - SR-2
     - high
     - Early stop left up to three captured vectors with no room in the last permitted segment.
     - The early stop keeps room for five 68-bit codes, and the four vectors in flight are coded into that segment.
     - bench ``test=early_stop``; ``model-test``
   * - SR-3
     - high
     - Invalidating entries two segments old kept at most about 1,870 live vectors, so a loop of 2,048 distinct vectors never hit.
     - Entries stay until replaced. A literal whose victim is valid and not fresh carries the replaced vector, and the drain sends the dictionary, so the host rebuilds the state at the oldest retained segment.
     - bench ``test=loops``; ``model-test``
   * - SR-4
     - medium
     - A packet in flight when reset ends had its data taken for a header.
     - After reset, configuration beats are ignored until a cycle without one.
     - bench ``test=reset``; ``model-test``
   * - SR-5
     - medium
     - A packet of the wrong length could not be discarded without a buffer.
     - End marks in probe_clk and a 32-word queue; the packet is applied only when its last beat agrees with its header.
     - bench ``test=packets``; ``model-test``

Review of the specification
===========================

The specification's changes (fresh bits, eviction literals, interleaved banks, packet marks) were reviewed
against the requirements alone.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - medium
     - A 68-bit code from bit 60 of word 509 fills words 509 and 510 and closes the segment, so padding word 511 would be a third write.
     - A word with no code bits is not written, and the decoder never reads past the closing point.
     - bench ``test=wraps``
   * - SP-2
     - medium
     - WINDOW written during a capture left the host unable to place the windows.
     - WINDOW is read at the arm and holds for the whole capture.
     - bench ``test=windows``
   * - SP-3
     - low
     - The early-stop text said that the in-flight codes never close the segment.
     - Reworded: they fit in the segment and may close it, and no later segment opens.
     - ``model-test``
   * - SP-4
     - low
     - A saturating vector index made the trigger index ambiguous after 2^32 vectors.
     - VECTOR_COUNT wraps, and STATUS.triggered says whether the trigger fired.
     - none; needs 2^32 vectors
   * - SP-5
     - low
     - A lost end-marked beat left its packet open.
     - A lost mark closes an open packet as one error.
     - bench ``test=packets``
   * - SP-6
     - low
     - A register range past 0xFF was undefined.
     - Such a packet is an error.
     - bench ``test=packets``
   * - SP-7
     - low
     - Reset release stated at exactly the second edge.
     - Second or third edge.
     - bench ``test=reset``
   * - SP-8
     - low
     - The drain end was tied to the host's taking of the last beat, which the core cannot see.
     - The readout FIFO's read pointer counts beats taken by the host and crosses back, so the core sees the end frame taken.
     - bench ``test=arm_drain``

Notes from the same review are settled in the specification: the hit token is an 11-bit index behind a
prefix bit, the reading of "2,048 most recent distinct vectors" for a set-associative store is stated, and
the uncertain capture boundary after ARM or STOP is given as 16 probe_clk cycles.
