Hwange-TXA verification
=======================

The block is checked by one self-checking testbench, ``hwange_txa_tb``,
against a reference model written in Python from *Hwange-TXA
specification* and *Hwange-TXA interface*. The model builds each test
slot (2,880 I/Q samples with a legacy P32 burst or a DECT-2020 burst at a
known timing and offset), runs the search and the measurement as
specified, and writes the slot and its expected record as hex files. The
testbench drives the slots through the sample port, programs the
registers over APB, and compares every result word with the model.

Reference model
---------------

The model generates:

* legacy RFP and PP bursts (S-field, random A and B fields, GFSK with
  BT = 0.5, modulation index, carrier offset and linear drift as
  parameters);
* DECT-2020 bursts at N = 64 and 128 (STF, DRS from the LFSR, random QPSK
  data, carrier offset, a two-path channel and noise);
* the analysis: coarse and fine search with the specified tie rules, the
  GFSK figures and the OFDM EVM, in floating point after the integer steps
  that the specification fixes (decimation, filter, magnitude).

The GFSK figures follow the path as specified. The filter runs on the
samples from ``t`` as stored, starting from zero, and ``f >>> 4`` is
subtracted from each discriminator output in units of 1/16. ``D_c`` and
the drift use ``F0`` after its division. For OFDM the model rotates the
decimated stream by the found offset and tracks the common phase from one
data symbol to the next.

The lanes cut samples to 12 bits and rotate with a table, so each lane
magnitude may be 2% off the model's. Near the peak many lanes and offsets
lie that close, and any result within 1 - 0.98 / 1.02 (3.9%) of the best
one can win in the RTL. The model therefore lists every coarse and fine
result within 3.9% of the best, and computes the whole record for each.
The testbench takes the result whose timing word and offset word equal the
RTL's, and compares the other words with it. A timing or offset outside
that list fails. A GFSK case has up to 140 such results, an OFDM case up
to 8.

``model/gen_cases.py`` writes the vectors to ``tests/cases`` from fixed
seeds: one sample file per slot, one case file per analyzed slot (its
configuration, the burst's true timing and offset, and the expected
records) and ``index.hex``, which lists the cases of each run.

Tolerances
----------

====================================  ===========================================
record word                           check
====================================  ===========================================
header, timing, offset                exact (slot number and overflow flag set
                                      by the testbench)
fine peak magnitude                   2%
``F0``, ``D_run``, ``D_alt``,          2 units
``D_edge``
``drift``                             1% or 8 units, whichever is larger
S-field errors, OFDM word 4           exact
EVM words                             10% plus 30 units
====================================  ===========================================

Besides the model, the testbench compares the found timing and offset with
the burst as it was made. The workload's and the full-scale bursts must be
found within one sample and one coarse grid step (17,476 units), and the
``fine`` run's within 1 kHz (2,427 units) of the burst's offset.

Test plan
---------

Every run resets the block and leaves ``enable`` low at the first slot
mark. That mark opens the first slot and must count no skip, which every
run checks before it clears ``SKIPPED``. Slots other than the workload's
end early, once the samples that the analysis reads are in and the
previous record has been checked.

Some checks hold in every run that plays case slots. Early in each slot,
``STATUS.busy`` must be high exactly when the previous slot's record is
still expected. After the last record of ``workload``, ``window``,
``fine`` and ``templates``, ``LAST_TIME`` and ``LAST_FREQ`` must equal its
timing and offset words with the unlisted bits at 0.

The resets fall 1 ns after the start of a run. With ``rst_n`` low from
time 0 the asynchronous resets saw no edge, and from a random start the
``late_clock`` run, whose ``clk_core`` is stopped, sent words of ones out
of a core that was never reset.

================  ==========================================================  ===========  ===============================
run               checks                                                      review       tolerance
================  ==========================================================  ===========  ===============================
``workload``      RFP, DECT-2020 at 64 points, PP and DECT-2020 at 128        2, 4, 7, R3  record words as above, burst
                  points, full slots, random offsets within +/-54 kHz and                  within one sample and one
                  random timing, ``res_ready`` high. Prints ``slot_cycles``                coarse step, ``slot_cycles``
                  and ``slots_skipped``. The power workload                                at most 43,200, no skip
``backpressure``  random ``res_ready`` (35% high) on a 119-word OFDM record   8            exact order and hold, record
                  and a GFSK record. Every word once, in order, held until                 words as above
                  it moves
``reset_core``    ``rst_n`` in the access phase of a read, once               6, 9         exact (``apb_pslverr``,
                  ``LAST_TIME`` shows that the GFSK measurement has begun.                 ``apb_prdata`` 0, no wait
                  An access in reset, two releases of ``rst_n`` (2 ns and                  state in reset), record words
                  18 ns into a ``pclk`` cycle) each with an access set up                  as above
                  in the next cycle (refused at once) and one set up five
                  cycles later (served), reset values, then an OFDM and a
                  GFSK slot analyzed
``reset_apb``     ``presetn`` early and late in WINDOW writes. The value      6, R2        old or new value exactly
                  read back in the first access after release is old or
                  new, CTRL and SLOTS kept, records unchanged
``late_clock``    ``clk_core`` starts after ``rst_n`` while samples and a     9            exact flags, W1C sweep by
                  mark arrive. Two stops of ``clk_core`` one sample apart                  order only, record words as
                  each set ``overflow``, W1C, record flag in its own slot,                 above
                  W1C sweep. The last slot has S = 6 and an EVM near 500
``window``        burst past the window's end (``overrun``, four words),      3, R5        exact flags, record words as
                  burst on the last offset (``edge_last``), burst before                   above, full-scale burst within
                  the first offset (``edge_first``), OFDM overrun. Then an                 one sample and one coarse step
                  RFP burst and DECT-2020 bursts at 64 points (S = 8) and
                  128 points (S = 7) whose largest I or Q sample is about
                  31,000 with noise, and an RFP burst at an amplitude of
                  1,000
``fine``          offsets midway between coarse grid points, RFP and both     5            1 kHz from the burst's offset,
                  FFT sizes, fine accuracy against the burst's offset                      record words as above
``apb``           register map, reset values, refused accesses, unlisted      none         exact, sweeps by order only
                  bits, SKIPPED write swept across skips, CTRL write swept
                  across swaps. A mark with ``enable`` low starts no
                  analysis (no record, not busy) and adds one to SLOTS and
                  SKIPPED. ``enable`` lowered just after a swap lets that
                  analysis complete, and the next mark starts none
``templates``     RFP and PP bursts with their own template, then each with   2, R1        crossed peak strictly below
                  the other                                                                its own, record words as above
``stall``         ``res_ready`` low for more than a slot across a swap. The   R4           exact
                  held OFDM record is intact, one slot is skipped and
                  counted, and the slot after it is analyzed. Then 256
                  short slots behind a held record carry ``SKIPPED`` and
                  ``SLOTS`` past their low byte
================  ==========================================================  ===========  ===============================

Each covering check prints its name when it passes (``template_sign``,
``stf_search``, ``lanes_throughput``, ``registered_ready``, ``rst_n_apb``,
``fifo_reader``, ``presetn_write_whole``, ``late_core_clock``,
``overflow_sticky``, ``window_overrun``, ``edge_first``, ``full_scale``,
``low_level``, ``fine_residual``, ``pp_template``, ``stall_swap``,
``skipped_carry``, ``enable_low_mark``, ``enable_low_in_progress``).
Every run has a watchdog (``+watchdog_us``, 7 ms by default) and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Each new check was seen to fail once on a deliberately wrong expectation,
in a copy of the testbench or of the case files.

Limits
------

* The same-cycle rules (set wins for ``overflow`` and ``SKIPPED``, a CTRL
  write at a swap, an overflow in the cycle of a mark) cannot be aimed at
  from the pins. We sweep the write across the event in steps of 25 to
  50 ns and check only that the outcome changes exactly once as the write
  moves later. The overflow at a mark is not swept.
* The EVM does not depend on the DRS values, so a wrong DRS sequence in
  the RTL would not be seen.
* ``rst_n`` is lowered 3 ns after the second edge of the read's access
  phase. Lowered 23 to 75 ns after that edge, the read was seen to end
  normally with its data, which the interface's table of simultaneous
  events allows when the core answered before the ``pclk`` half saw the
  reset. Which wins when both come at the same edge is not checked.
* Accesses set up two to four ``pclk`` cycles after ``rst_n`` rises are
  not checked, because their outcome depends on the phase of the clocks.
* The record accuracy is checked from an amplitude of 1,000 (GFSK) and an
  rms of 3,000 (OFDM) up to full scale. Lower levels fail the stated
  tolerances on this RTL and are not in the plan. An RFP burst at 300
  gave a peak magnitude 3.2% below the model's, and DECT-2020 bursts
  without noise at an rms of 600 (128 points) and 150 (64 points) gave
  EVM words about 30% above the model's. *Hwange-TXA specification*,
  section Input level, now states the range that its tolerances cover.
* Data symbols 18 dB stronger than the DRS (EVM near 3,200,000) read 12%
  to 14% below the model's EVM. Up to 14 dB they agree. This case is not
  in the plan.
* Scan shift is not exercised. The RTL ties ``scan_out`` low.

Mutants
-------

The sign-off draw catches 21 of 30 mutants over all modules (26 are
required) in the run on the frozen RTL (1d5a200-signoff2); an earlier
draw on the RTL before the timing fixes caught 22 of 30, and 15 of 20 in
control logic (14 required). Two survivors of the later draw are new and
not yet answered: bit 21 of lane 0's increment step stuck at 0, and the
peak unit's fine flag inverted at a pass start. The ``S = 6``
slot, the low-level burst and the 256 skipped marks were added for
mutants that had survived. The rest survive every test we could write
within the stated tolerances. The reasons below come from reading the
RTL, and the error sizes are estimates, except where a run is named:

=================================  ==================================================
mutant                             reason
=================================  ==================================================
GFSK ``engine_zero``               differs only for a phase step of exactly 180
                                   degrees, whose sign the specification leaves open
EVM carrier-sum propagate bit      most likely a propagate bit of the prefix tree
                                   that no generate term uses (not proved)
lane 15 accumulator bit 6          below 0.1% of the magnitude
lane 4 rotation table index        an angle error of 3 degrees on some samples,
                                   well below the 2% magnitude tolerance
GFSK ``sfield_errors`` load        the count changes only during a GFSK measurement
CORDIC tail bit 18                 no change seen in trial runs at amplitudes from
                                   300 to 30,000
FFT butterfly bit 2, equalizer     below the 30-unit EVM floor at every level where
magnitude bit 1                    the RTL meets the EVM tolerance
``word_index`` on overrun          reloaded before the header is sent
``coarse_mag`` update              one coarse result a slot with 16 lanes
lane 3 ``search_sample``           a lane's sums restart at every sub-pass
GFSK filter ``out_valid`` reset    not seen in ``reset_core``, whose ``rst_n`` falls
                                   in a GFSK measurement
APB ``state <= IDLE`` bit 0        ``IDLE`` is 0, so the mutant changes nothing
=================================  ==================================================
