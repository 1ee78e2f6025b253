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

The specification leaves the rounding of the lane and path rotators open,
so the lanes' magnitudes can differ from the model's by a fraction of a
percent. Near the peak several lanes and offsets lie that close. The model
therefore lists every coarse and fine result whose magnitude is within 1%
of the best one, and computes the whole record for each. The testbench
takes the result whose timing word and offset word equal the RTL's, and
compares the other words with it. A timing or offset outside that list
fails.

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
fine peak magnitude                   0.5%
``F0``, ``D_run``, ``D_alt``,          2 units
``D_edge``
``drift``                             1% plus 2 units
S-field errors, OFDM word 4           exact
EVM words                             10% plus 30 units
====================================  ===========================================

We add 2 units to the drift tolerance because a burst without drift gives a
value near zero, where 1% is below the rounding of the division.

Besides the model, the testbench compares the found timing and offset with
the burst as it was made: within one sample and one coarse grid step for
the workload's bursts, and within the specified fine accuracy (1 kHz for
the S-field, 0.25 kHz for the STF) in the ``fine`` run.

Test plan
---------

Every run resets the block, leaves ``enable`` low at the first slot mark,
and clears ``SKIPPED`` in the first slot, so that only real skips are
counted. Slots other than the workload's end early, once the samples that
the analysis reads are in and the previous record has been checked.

===============  ==============================================================  ===================
run              checks                                                          design review
===============  ==============================================================  ===================
``workload``     RFP, DECT-2020 at 64 points, PP and DECT-2020 at 128 points,    2, 4, 7, R3
                 full slots, random offsets within +/-54 kHz and random timing,
                 ``res_ready`` high; prints ``slot_cycles`` (at most 43,200)
                 and ``slots_skipped`` (0); the power workload
``backpressure`` random ``res_ready`` (35% high) on a 119-word OFDM record and    8
                 a GFSK record; every word once, in order, held until it moves
``reset_core``   ``rst_n`` mid-slot in the access phase of a read (pslverr),     6, 9
                 an access in reset (ends at once), an access in the first
                 cycle after release, reset values, then a slot analyzed
``reset_apb``    ``presetn`` early and late in WINDOW writes; the value read     6, R2
                 back in the first cycle after release is old or new, CTRL and
                 SLOTS kept, records unchanged
``late_clock``   ``clk_core`` starts after ``rst_n`` while samples and a mark     9
                 arrive; two stops of ``clk_core`` one sample apart, each sets
                 ``overflow``, W1C, record flag in its own slot; W1C sweep
``window``       burst past the window's end (``overrun``, four words),           3, R5
                 burst on the last offset (``edge_last``), burst before the
                 first offset (``edge_first``), OFDM overrun
``fine``         offsets midway between coarse grid points, RFP and both FFT      5
                 sizes, fine accuracy against the burst's offset
``apb``          register map, reset values, refused accesses, unlisted bits,    none
                 SKIPPED write swept across skips, CTRL write swept across
                 swaps, ``ofdm_symbols`` 0 taken as 2, ``win_count`` 0 as 4
``templates``    RFP and PP bursts with their own template, then each with the   2, R1
                 other; the crossed peak must be lower
``stall``        ``res_ready`` low for more than a slot across a swap; the held   R4
                 OFDM record is intact, one slot is skipped and counted, and the
                 slot after it is analyzed
===============  ==============================================================  ===================

Each covering check prints its name when it passes (``template_sign``,
``stf_search``, ``lanes_throughput``, ``registered_ready``, ``rst_n_apb``,
``fifo_reader``, ``presetn_write_whole``, ``late_core_clock``,
``overflow_sticky``, ``window_overrun``, ``edge_first``,
``fine_residual``, ``pp_template``, ``stall_swap``). Every run has a
watchdog (``+watchdog_us``, 7 ms by default) and ends with ``BENCH PASS``
or ``BENCH FAIL``.

Limits
------

* The same-cycle rules (set wins for ``overflow`` and ``SKIPPED``, a CTRL
  write at a swap) cannot be aimed at from the pins. We sweep the write
  across the event in steps of 25 to 50 ns and check only that the outcome
  changes exactly once as the write moves later.
* The EVM does not depend on the DRS values, so a wrong DRS sequence in
  the RTL would not be seen.
* Scan shift is not exercised; the RTL ties ``scan_out`` low.
* ``enable`` low at a slot mark is not checked against ``SKIPPED``.
