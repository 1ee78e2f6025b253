Hwange-TXA microarchitecture
============================

These are the contracts between the units of *Hwange-TXA specification*.
Every signal is in the ``clk_core`` domain unless its unit says otherwise.
"Cycle c" is the cycle after rising edge c. A pulse is high for exactly one
cycle. Unless a unit states a latency, outputs are registered. Every unit
but ``smp_if``, ``regs`` and ``clkrst`` takes ``core_rst_n`` and
``test_mode`` and passes the reset through a ``txa_reset_sync`` of its own
(``lane_array`` has one for each group of four lanes).

Wrappers
--------

Every kit cell that the RTL names sits behind one of these modules.

===================  ===================================================================
module               contents
===================  ===================================================================
``txa_sram_512x32``  one ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_macro``,
                     and the read register of port 1 beside it
``txa_sram_256x32``  one ``sky130_sram_1kbyte_1rw1r_32x256_8`` as ``u_macro``,
                     with read registers for port 0 and port 1
``txa_clock_gate``   ``sky130_fd_sc_hd__sdlclkp_4`` (``SCE`` on ``scan_en``)
``txa_clock_mux``    ``sky130_fd_sc_hd__mux2_4``, ``scan_clk`` selected by ``test_mode``
``txa_sync``         two-flop synchronizer, flops ``sync_stage1`` and ``sync_stage2``
``txa_reset_sync``   reset synchronizer, asynchronous assertion, two flops,
                     forced inactive by ``test_mode``
===================  ===================================================================

SRAM wrappers. Port 0 writes and port 1 reads (the 256x32 also reads on
port 0). Chip selects and write enables are active high at the wrapper
(``wr_en``, ``rd_en``); the wrapper inverts them for the macro. Read data
is registered at the first rising edge after the access, so a read issued
in cycle c (inputs stable before edge c+1) gives ``rd_data`` in cycle c+2.
Nothing but that register is on the macro's read data. Instance names
inside ``slot_buffer`` are ``u_sram_a0`` to ``u_sram_a5`` and ``u_sram_b0``
to ``u_sram_b5``, and inside ``ofdm`` ``u_sram_chest`` and ``u_sram_evm``:
the floorplan finds them by these names.

Sample path
-----------

``smp_if`` (``clk_smp`` and ``clk_core``)
  Inputs ``smp_valid``, ``smp_slot``, ``smp_i``, ``smp_q`` are registered on
  ``clk_smp`` next to the pins. The FIFO holds 16 words of 33 bits (slot
  mark and sample). Outputs in ``clk_core``: ``fifo_valid``, ``fifo_slot``,
  ``fifo_data[31:0]`` and input ``fifo_pop``. ``overflow_event`` is a pulse in
  ``clk_core`` for each overflow toggle seen.

``capture``
  Pops the FIFO and writes the capture bank: ``wr_en``, ``wr_bank`` (0 for
  A), ``wr_ram[2:0]`` (0 to 5), ``wr_addr[8:0]``, ``wr_data[31:0]``. At a slot
  mark it reads its own register of ``analyzer_idle``, one cycle late; when
  it is high it swaps and pulses ``swap`` with ``analysis_bank``, otherwise
  it pulses ``skip``. After a swap it swaps again only once that register has
  fallen, because ``seq`` lowers ``analyzer_idle`` two cycles after ``swap``.
  ``slot_mark`` pulses at every mark.

``slot_buffer``
  Write port as above. Read port from ``bcast``: ``rd_en``, ``rd_bank``,
  ``rd_addr[0:5][8:0]`` (one address for each SRAM of the bank). ``rd_data
  [0:5][31:0]`` belongs to a read issued in cycle c in cycle c+3 (the SRAM
  read register, then the bank mux register).

Stream source and trunk
-----------------------

``bcast`` takes one stream command at a time, when ``cmd_ready`` is high:

=======================================================================  ===========================================================
signal                                                                   meaning
=======================================================================  ===========================================================
``cmd_valid``                                                            pulse: a command
``cmd_bank``                                                             analysis bank
``cmd_first``                                                            first stored sample (12 bits)
``cmd_count``                                                            stream samples to send (12 bits)
``cmd_decim``                                                            0, 1 or 2: one stream sample from 1, 2 or 4 stored samples
``cmd_dest``                                                             0 search, 1 GFSK, 2 OFDM
``cmd_tmpl``                                                             template (``burst_type``), for the search
``cmd_offset``                                                           stream offset of the first sample, for the search (12 bits)
``cmd_pass_first`` first sub-pass of a pass: the lanes clear their best
``cmd_report``                                                           send no samples; send a report token for the compare chain
=======================================================================  ===========================================================

``inc_base[23:0]`` and ``inc_step[23:0]`` are static inputs from ``seq``,
held for at least 40 cycles before a pass starts and through it.

The trunk leaves ``bcast`` as one registered bundle (``trunk_t`` in
``txa_pkg``): ``valid``, ``first`` (stream sample 0), ``last``, ``dest``,
``decim``, ``i[15:0]``, ``q[15:0]``, ``tap_valid`` (template tap present, s <
L), ``tap_first``, ``tap_last``, ``ti``, ``tq``, ``offset[11:0]``,
``pass_first``, ``report``, and the static ``inc_base`` and ``inc_step``.
A register stage (``trunk_stage``) sits before every fourth lane and after
the last one; ``lane_array`` holds the lanes and the stages. The trunk then
feeds ``gfsk`` and ``ofdm``, which take the samples whose ``dest`` is theirs.

``corr_lane`` (parameter ``LANE_INDEX``)
  Takes the trunk and ``inc_in[23:0]``, and drives ``inc_out = inc_in +
  inc_step`` (registered) to the next lane; lane 0 takes ``inc_base``. On
  the compare chain it takes ``chain_in`` (``valid``, ``mag[31:0]``,
  ``offset[11:0]``, ``lane[4:0]``) and drives ``chain_out`` one cycle after
  ``chain_in.valid``: its own best if strictly greater, else ``chain_in``.
  Lane 0's ``chain_in`` is the report token, and lane 0 drives its own
  best whatever the token holds. The token travels on the trunk with
  ``report`` = 1 and ``valid`` = 0. The report
  must follow the last search sample by at least 9 cycles, and no pass
  may start before ``peak`` has given the previous result. A lane
  gates its clock when no search sample is on its trunk input and its
  pipeline is empty. Each accumulator pair has a gate of its own on
  ``clk`` whose enable is the lane's enable and the pair's
  ``tap_valid_delay`` bit together. The pair was clocked behind the lane
  gate with its tap bit alone, and both latches close on the same edge of
  ``clk``, so the pair still clocks on exactly the same edges.
  ``lane_array`` takes the chain from the last lane, or, while ``seq``'s
  ``pass_short`` is high, from the lane that holds hypothesis 15.
  ``pass_short`` changes only at the end of the 40-cycle hold, when the
  report token of the previous pass has left the top lane.

``peak``
  Takes the chain's output and ``seq``'s ``pass_start``, ``pass_fine``,
  ``pass_index``, and the pass's ``inc_base`` and ``inc_step``. Keeps the
  best coarse result over the coarse passes of a slot and the best fine
  result over its fine sub-passes (strictly greater wins). Outputs
  ``coarse_offset``, ``coarse_freq``,
  ``fine_offset``, ``fine_freq`` (``inc_base + lane * inc_step``, 24 bits),
  ``fine_mag`` and ``result_valid`` (pulse after each chain result).

Measurement paths
-----------------

Both paths ask for their samples. A request (``req_valid`` pulse,
``req_first[11:0]`` in stream samples from ``t``, ``req_count[11:0]``) is
served by ``seq`` as one stream command with ``dest`` of that path. A path
asks again only after the last sample of its previous request.

Every unit with a clock gate also takes ``scan_en``, and the units on
the trunk take it as ``trunk`` (``trunk_t``).

``gfsk``
  Inputs ``start`` (pulse), ``freq[23:0]`` (found offset, subtracted after
  the discriminator), ``pp`` (PP burst). Asks for one stream of 2,502
  samples.
  Outputs ``done`` (pulse) and ``f0``, ``dev_run``, ``dev_alt``,
  ``dev_edge``, ``drift`` (32 bits each) and ``sfield_errors[5:0]``, held
  until the next ``start``. The path gates its clock between requests
  (enable ``start`` or busy). The filter's delay lines have a gate of
  their own on ``clk`` whose enable is that path enable and the filter's
  ``shift`` together. The lines were clocked behind the path gate with
  ``shift`` alone, and both latches close on the same edge of ``clk``, so
  they still shift on exactly the same edges.

``ofdm``
  Inputs ``start``, ``freq[23:0]``, ``n128`` (0 for N = 64), ``symbols[3:0]``
  (S). Asks for one stream of N samples per symbol, the FFT window. The
  rotator phase of stream sample ``m`` from ``t`` is ``(freq << D) * m mod
  2^24``, plus the tracked common phase of the previous data symbol, so it
  starts each symbol's window at that phase. Outputs
  ``done`` (pulse). Results are read by ``seq`` through ``res_sel`` (0
  symbol EVM, 1 subcarrier EVM), ``res_index[7:0]``, ``res_rd`` (pulse),
  giving ``res_data[31:0]`` three cycles later; reads may come every cycle
  while the path is idle. Symbol index 0 is data symbol 1, and subcarrier
  index 0 to K-1 runs ``-K/2 .. -1, 1 .. K/2``.

Sequencer and ports
-------------------

``seq``
  Registers ``swap``, ``analysis_bank``, ``slot_mark`` and
  ``overflow_event`` as they arrive from the south edge and acts on all four
  one cycle later. Holds ``analyzer_idle``, latches at ``swap`` the
  configuration sampled with the ``enable`` that allowed it, runs the
  passes, serves path requests, formats the record into
  the result FIFO (8 words) and reads path results. Status to ``regs``:
  ``busy``, ``last_timing``, ``last_freq``.

``res_port``
  The output register and its skid register at the north pins.
  ``res_ready`` drives the output register's load enable and the skid
  select directly. Only a registered ready, low while the skid register is
  full, goes upstream to ``seq``.

``regs`` (``pclk`` and ``clk_core``)
  The APB bridge halves and the register file of *Hwange-TXA interface*.
  Configuration outputs to ``seq``; counters count ``slot_mark``, ``skip``
  and ``overflow_event``.

``clkrst``
  The three clock muxes, the reset synchronizers, and the release order of
  *Hwange-TXA specification*, section Resets.
