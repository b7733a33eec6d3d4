=====================
Unit interfaces
=====================

The units of ``trc_core`` meet at the signals below. All of them are in core_clk unless a clock is named.
A pulse is high for one core cycle. Read ports of the SRAM-backed stores give their data a fixed number of
cycles after the request and hold it until the next read lands: two cycles for the trace ring and the
signature store, three for the dictionary, whose macro output first enters rdata_q. The vector path and its stage names are described in the specification.

Shared wrappers
===============

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - trc_sync #(WIDTH)
     - clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]; two flops, the first stage feeds only the second
   * - trc_clock_gate
     - clk, enable, test_enable, gated_clk; sg13g2_slgcp_1 with SCE on test_enable
   * - trc_reset_sync
     - clk, rst_n, test_mode, rst_n_out; asynchronous assert, synchronous release
   * - trc_sram_2p_512x32
     - read_clk, read_enable, read_address[8:0], read_data[31:0], write_clk, write_enable, write_address[8:0], write_data[31:0], scan_en; port A reads, port B writes
   * - trc_sram_1p_512x64
     - clk, enable, write_enable, address[8:0], write_data[63:0], read_data[63:0], scan_en

Each SRAM wrapper holds its kit macro as ``u_macro``, ties the BIST inputs inactive and A_DLY and B_DLY to 1,
and forces the write enables off while scan_en is high.

trc_probe_rx
============

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - probe_clk, probe_rst_n
     - in
     - write side clock and reset
   * - probe_data[31:0]
     - in
     - pad inputs, registered in probe_clk
   * - probe_valid, probe_cfg
     - in
     - pad inputs, registered in probe_clk
   * - scan_en
     - in
     - test enable of the FIFO entry clock gates
   * - f_vector_valid
     - out
     - the F register holds a vector beat this cycle
   * - f_vector[31:0]
     - out
     - its data
   * - reg_write
     - out
     - pulse: write reg_write_data to reg_address
   * - reg_address[7:0]
     - out
     - 
   * - reg_write_data[31:0]
     - out
     - 
   * - read_request
     - out
     - pulse: read read_count registers from read_address
   * - read_address[7:0]
     - out
     - 
   * - read_count[3:0]
     - out
     - 1 to 8
   * - overflow_event
     - out
     - pulse: a beat with a lost mark reached F
   * - packet_error_event
     - out
     - pulse: discarded packets are counted, in packet order
   * - packet_error_amount[7:0]
     - out
     - how many, valid with packet_error_event

F loads the next FIFO entry every cycle that the FIFO is not empty and never waits. Beats enter the FIFO
only while the core domain is out of reset, which the receiver takes from core_rst_n through a two-flop
synchronizer in probe_clk.

trc_regs
========

Inputs are the register access signals of trc_probe_rx, the events ``overflow_event``,
``packet_error_event`` with ``packet_error_amount[7:0]``, ``drop_event``, ``arm_ignored_event`` and ``read_dropped`` (internal), the live status
``state[2:0]``, ``triggered``, ``early_stopped``, ``arm_pending``, the counters ``vector_count[31:0]``,
``trigger_index[31:0]`` and ``occurrences[N_TRIG-1:0][15:0]``, and ``response_pop`` from trc_readout.

.. list-table::
   :header-rows: 1

   * - Output
     - Dir
     - Meaning
   * - arm_command
     - out
     - pulse from a CTRL write
   * - stop_command
     - out
     - pulse from a CTRL write
   * - clear_command
     - out
     - pulse from a CTRL write
   * - pre_count[31:0]
     - out
     - PRE_COUNT
   * - post_count[31:0]
     - out
     - POST_COUNT
   * - window_log2[3:0]
     - out
     - WINDOW, always 6 to 12
   * - trigger_enable[N_TRIG-1:0]
     - out
     - TRIGGER_ENABLE
   * - mask[N_TRIG-1:0][31:0]
     - out
     - MASK_k
   * - value[N_TRIG-1:0][31:0]
     - out
     - VALUE_k
   * - target[N_TRIG-1:0][15:0]
     - out
     - 
   * - status[10:0]
     - out
     - STATUS as read
   * - drop_count[31:0]
     - out
     - DROP_COUNT
   * - response_available
     - out
     - a whole response frame is in the buffer
   * - response_beat[15:0]
     - out
     - the oldest buffered beat
   * - response_last
     - out
     - it is the last beat of its frame

trc_trigger
===========

Inputs: ``f_vector_valid``, ``t_valid``, ``t_vector[31:0]``, the comparator and count configuration,
``arm_command``, ``stop_command``, ``early_stop``, ``dict_busy``, ``packer_busy``, ``sig_busy`` and
``drain_done``.

.. list-table::
   :header-rows: 1

   * - Output
     - Dir
     - Meaning
   * - capture_enable
     - out
     - F may load T this cycle; combinational, low from the cycle a stop is decided
   * - t_trigger
     - out
     - the vector in T is the trigger vector; combinational from T
   * - arm_clear
     - out
     - pulse: clear dictionary state, ring, signature bank and counters
   * - flush_start
     - out
     - pulse: the pipeline is empty after a stop; write open word and window
   * - drain_start
     - out
     - pulse: the flush has ended
   * - drop_event
     - out
     - pulse: a vector in F was not captured
   * - arm_ignored_event
     - out
     - an ARM in capture or post-trigger is ignored, in the cycle of the state decision
   * - state[2:0]
     - out
     - sequencer state as STATUS gives it
   * - triggered, early_stopped
     - out
     - STATUS bits
   * - arm_pending
     - out
     - STATUS bit
   * - vector_count[31:0]
     - out
     - VECTOR_COUNT
   * - trigger_index[31:0]
     - out
     - TRIGGER_INDEX
   * - occurrences[N_TRIG-1:0]
     - out
     - OCCURRENCES_k, 16 bits each

The sequencer waits in flush until ``dict_busy``, ``packer_busy`` and ``sig_busy`` are all low, pulses
``flush_start``, waits until ``packer_busy`` and ``sig_busy`` are low again, and pulses ``drain_start``.

trc_dict
========

Inputs: ``f_vector_valid``, ``f_vector[31:0]``, ``capture_enable``, ``t_trigger``, ``arm_clear``, ``scan_en``,
and the drain reads below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - t_valid, t_vector[31:0]
     - out
     - the T register
   * - tok_valid
     - out
     - TOK holds a code
   * - tok_code[67:0]
     - out
     - the code, first bit at 67, unused low bits zero
   * - tok_length[6:0]
     - out
     - 12, 36 or 68
   * - tok_segment_start
     - out
     - this code is the first of its segment
   * - tok_slot[1:0]
     - out
     - ring slot (segment number mod 4) of the code
   * - early_stop
     - out
     - pulse from a register: the early-stop room rule has fired
   * - dict_busy
     - out
     - any of T, L0, L1, L2, TOK holds a vector
   * - retained_segments[2:0]
     - out
     - 1 to 4
   * - oldest_segment[15:0]
     - out
     - number of the oldest retained segment
   * - last_segment_bits[15:0]
     - out
     - bits used in the newest segment
   * - oldest_first_index[31:0]
     - out
     - index of the first vector coded in the oldest retained segment
   * - drain_dict_read
     - in
     - read way drain_dict_way of set drain_dict_set through port A
   * - drain_dict_way[1:0]
     - in
     - 
   * - drain_dict_set[8:0]
     - in
     - 
   * - drain_dict_data[31:0]
     - out
     - next cycle
   * - drain_valid_index[6:0]
     - in
     - group of four sets
   * - drain_valid_bits[15:0]
     - out
     - next cycle

trc_sigbank
===========

Inputs: ``t_valid``, ``t_vector[31:0]``, ``window_log2``, ``arm_clear``, ``flush_start``, ``scan_en``,
``drain_sig_read``, ``drain_sig_address[8:0]``. Outputs: ``drain_sig_data[63:0]`` (next cycle),
``windows_written[31:0]``, ``last_window_count[12:0]``, ``sig_busy``.

trc_packer
==========

Inputs: the TOK signals of trc_dict, ``arm_clear``, ``flush_start``, ``scan_en``, ``drain_trace_read``,
``drain_trace_word[10:0]``. Outputs: ``drain_trace_data[63:0]`` (next cycle) and ``packer_busy`` (a word is
still to be written). The packer writes up to two words a cycle into different banks.

trc_readout
===========

Inputs in core_clk: ``drain_start``, the header fields (``status``, ``vector_count``, ``trigger_index``,
``retained_segments``, ``oldest_segment``, ``last_segment_bits``, ``oldest_first_index``,
``windows_written``, ``last_window_count``, ``window_log2``, ``drop_count``), the response buffer signals
of trc_regs and the drain read data. Outputs in core_clk: ``response_pop``, the drain read requests and
``drain_done``, a pulse once the host has taken the end frame (the read pointer that crosses back counts
beats taken). In rd_clk: ``rd_valid``,
``rd_data[15:0]`` and the input ``rd_rdy``, with ``rd_rst_n``.
