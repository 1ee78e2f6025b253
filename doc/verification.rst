Hwange-TXA verification
=======================

The block is checked by one self-checking testbench, ``hwange_txa_tb``,
against a reference model written in Python from *Hwange-TXA
specification* and *Hwange-TXA interface*. The model builds each test
slot (2,880 I/Q samples with a legacy P32 burst or a DECT-2020 burst at a
known timing and offset), runs the search and the measurement as
specified, and writes the slot and its expected record as hex files. The
testbench drives the slots through the sample port, programs the
registers over APB, and compares every result word with the model. A
directed run checks the range of the lane accumulators at full scale
(section Lane range).

Reference model
---------------

The model generates:

* legacy RFP and PP bursts (S-field, random A and B fields, GFSK with
  BT = 0.5, modulation index, carrier offset and linear drift as
  parameters);
* DECT-2020 bursts at N = 64 and 128 (STF, DRS from the LFSR, random QPSK
  data, carrier offset, a two-path channel and noise);
* a real signal that changes sign at every sample, and pure tones;
* the STF at 128 points reduced to the signs of its template at full
  scale, for the lane range run;
* the analysis: the coarse and fine search with the lane arithmetic of
  *Hwange-TXA specification*, section Sub-pass, and its tie rules, the
  GFSK figures and the OFDM EVM. The GFSK and OFDM paths are modelled in
  floating point after the integer steps that the specification fixes
  (decimation, filter).

The GFSK figures follow the path as specified. The filter runs on the
samples from ``t`` as stored, starting from zero, and ``f >>> 4`` is
subtracted from each discriminator output in units of 1/16. ``D_c`` and
the drift use ``F0`` after its division. For OFDM the model rotates the
decimated stream by the found offset and tracks the common phase from one
data symbol to the next.

The model's search is bit-true. It cuts, rotates, rounds and sums exactly
as the lanes do, and applies the tie rules of the lanes, the compare chain
and the fine sub-pass, so it predicts one result for each slot. The
testbench compares the timing word, the offset word and the peak magnitude
with it exactly. A timing or offset that differs from the model's fails at
once, because every later figure of that record is then moot.

``model/gen_cases.py`` writes the vectors to ``tests/cases`` from fixed
seeds: one sample file per slot, one case file per analyzed slot (its
configuration, the burst's true timing and offset, and the expected
record), ``index.hex``, which lists the cases of each run, and
``lane_stf128.hex`` for the lane range run. ``make vectors-check``
regenerates them and compares. ``model/gen_six_lanes.py`` writes the
slots and cases of the six-lane run to ``tests/six_lanes`` in the same
format, and ``make six-lanes`` regenerates and compares them before it
runs.

Tolerances
----------

A word is compared exactly where the specification fixes its arithmetic
bit by bit, and within a tolerance only where it leaves the rounding free.

=================================  ====================  ==========================================
record word                        check                 reason
=================================  ====================  ==========================================
header                             exact                 flags and fields (slot number and overflow
                                                         flag set by the testbench)
coarse and fine timing, offset,    exact                 the lanes, the compare chain and the fine
fine peak magnitude                                      grid are specified bit by bit
``F0``, ``D_run``, ``D_alt``,      2 units               the specification leaves the
``D_edge``                                               discriminator's rounding free
``drift``                          1% or 8 units,        the same
                                   whichever is larger
S-field errors, OFDM word 4        exact                 counts and fields
EVM words                          10% plus 30 units     the rotator, FFT, equalizer and scaling
                                                         round freely
=================================  ====================  ==========================================

In the half-turn case every discriminator step is an angle of exactly pi,
whose sign the specification leaves open. Its ``F0`` may lie within 2
units of the model's value or of that value less a whole turn (2^20
units). The model takes +pi.

In the silent-symbol case every data subcarrier is 0 after the FFT, so
``Z'_k`` is 0 and each error is ``|Q(0)|^2`` = 2 whatever the channel
estimate is. Every EVM word is then 65,536 by the specification's
formulas. The words keep the EVM tolerance, because the scaling rounds
freely, and the RTL gives 65,536 for each subcarrier and 65,520 for each
symbol (a run of the testbench that prints every word, in
``build/verif_work``).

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
``fine``, ``templates`` and ``figures``, ``LAST_TIME`` and ``LAST_FREQ``
must equal its timing and offset words with the unlisted bits at 0.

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
                  FFT sizes, fine accuracy against the burst's offset. An                  record words as above
                  RFP burst at -56.2 kHz, below the lowest coarse
                  hypothesis, which lane 0 wins in the coarse pass and
                  lane 4 in the fine one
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
``figures``       inputs whose figures follow from the specification alone.   none         record words as above, ``F0``
                  Real samples of +/-20,000 that change sign at every                      of the half turns with either
                  sample, so that every discriminator step is a half turn.                 sign
                  Pure tones at -45 and -10 kHz. A DECT-2020 burst at 128
                  points whose DRS is 42 dB below its STF and whose two
                  data symbols are zero, so that every EVM word is 0 dB
``edges``         ``res_ready`` held low until ``res_valid`` rises, on a      8, R2, R5    record words as above, each
                  four-word and a 63-word record, then random. A CTRL                      alignment the old configuration
                  write that lowers ``enable``, and a WINDOW write after it,               or a skip, APB exact
                  at 41 alignments 10 ns apart around a mark. An ID read
                  and a CTRL write after ``presetn`` alone while
                  ``clk_core`` is stopped wait for the core and are served.
                  A silent window and one of noise below 16 LSB at window
                  start 220. DECT-2020 bursts whose data lie 20 and 22 dB
                  and 60 dB above the DRS, and clean bursts at complex rms
                  18,000 to 30,000, one with a second path. A burst at 128
                  points whose data symbols turn by 15 degrees each, over a
                  DRS that is 53 dB low on all but every sixth subcarrier
================  ==========================================================  ===========  ===============================

Each covering check prints its name when it passes (``template_sign``,
``stf_search``, ``lanes_throughput``, ``registered_ready``, ``rst_n_apb``,
``fifo_reader``, ``presetn_write_whole``, ``late_core_clock``,
``overflow_sticky``, ``window_overrun``, ``edge_first``, ``full_scale``,
``low_level``, ``fine_residual``, ``half_turn``, ``tone``,
``silent_symbols``, ``pp_template``, ``stall_swap``, ``skipped_carry``,
``enable_low_mark``, ``enable_low_in_progress``, ``valid_before_ready``,
``config_at_swap``, ``presetn_core_stopped``, ``silent_window``,
``evm_range``, ``high_level``, ``phase_step``).
Every run has a watchdog (``+watchdog_us``, 7 ms by default) and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Each new check was seen to fail once on a deliberately wrong expectation,
in a copy of the testbench or of the case files. The exact search words,
the half turns, the tones and the silent symbols were seen to fail on the
mutants that they answer (section Mutants).

Lane range
----------

A directed run, ``tb/lane_range.sv``, shows that the 22-bit accumulators
of *Hwange-TXA specification*, section Sub-pass, hold the largest sum at
full scale. It drives a lane array of 16 lanes, all at hypothesis 0, so
that every sample takes table entry 0. One pass of four sub-passes
streams the STF at 128 points reduced to the signs of its template at full
scale (+32,767 or -32,768, ``tests/cases/lane_stf128.hex``), its inverse,
and the same turned a quarter either way, so that both parts reach both
ends of their range. The taps come from the template ROM that the stream
source reads. Every tap then adds 8,188 to 8,192 units, against the bound
of 8,192.

The bench follows each part of the 64 complex accumulators with a 64-bit
copy that adds the lane's own term, and the two must agree after every
add. It
also compares each final sum with the formulas of the specification,
checks the chain's winner, and fails if the largest sum stays below 224 *
8,188 (short of full scale) or exceeds the accumulator's range.

=========================  ===================================================
``make`` target            result, run ``build/verif_lane`` on the working tree
                           on top of commit ``a939073``
=========================  ===================================================
``lane-range``             largest sum 1,834,588 of the bound 1,835,008, within
                           the 22-bit limit of 2,097,151, 57,344 adds checked,
                           no error
``lane-range-bad``         the same run held to 21 bits fails, first with lane 0
                           accumulator 0 at 1,056,510 ("beyond 21 bits")
``lane-words-bad``         tap 100 of the STF template inverted in a copy of the
                           ROM fails, largest sum 1,818,208 ("short of full
                           scale")
=========================  ===================================================

A copy of the lane with 21-bit accumulators was also seen to fail, the
accumulator wrapping to -1,040,642 where its wide copy held 1,056,510.

Six lanes
---------

A directed run, ``tb/six_lanes.sv``, builds the whole block with LANES =
6 and analyzes four slots through its pins. With six lanes the 16 coarse
hypotheses take three passes and the 16 fine hypotheses three sub-passes,
and lanes beyond hypothesis 15 take no part. A six-lane block must
therefore return the search words of the 16-lane grid. The bench compares
words 1 to 3 of each record exactly with the model's search, which is the
16-lane one, and the measurement words within the tolerances above.

We placed the bursts so that the winners fall in every pass and every
sub-pass:

====  ==========================================  ======  ===============  ======  ====
case  burst                                       timing  window           coarse  fine
====  ==========================================  ======  ===============  ======  ====
c00   clean RFP at -72,400 units, 2.6 kHz above   100     16 from 92       3       14
      hypothesis 3
c01   RFP at +64 kHz, above the grid              201     16 from 192      15      15
c02   clean PP at 30,014 units                    300     16 from 292      9       10
c03   clean STF at 64 points at 89,368 units      60      16 from 52       13      2
====  ==========================================  ======  ===============  ======  ====

The coarse and fine columns are the hypotheses (0 to 15) that the model's
fine offset lies at. Two rules of *Hwange-TXA specification* are checked
on every record besides the model:

* A fine offset of the grid is ``-131,070 + 17,476 c - 8,738 + 1,165 h``
  for a coarse hypothesis ``c`` and a fine hypothesis ``h``. Because 17,476
  is 15 fine steps and one unit, ``c`` is the remainder of ``f + 139,808``
  modulo 1,165 and ``h`` follows from the quotient. Both must lie in 0 to
  15, so a winner from a lane beyond hypothesis 15 fails.
* The fine offset of a clean burst (c00, c02, c03) must lie within 1 kHz
  of the burst's offset.

The bench prints each record's timing, fine offset, hypotheses and the
cycles from its analysis mark at the pin to its last word, and ``FIGURE
slot_cycles`` for the largest.

``make six-lanes-bad`` runs a copy of the cases with four spoils, and
each must be reported:

=============================================  ===================================================
spoil                                          report
=============================================  ===================================================
burst of c00 set 2 kHz higher (-67,546 units)  c00 fine offset more than 1 kHz from the burst's
model's fine offset of c02 one unit higher     c02 search words differ from the model's
model's EVM of c03's first data symbol 256     c03 word 5 outside its tolerance
grid held to coarse hypotheses 0 to 14         c01 fine offset off the grid
=============================================  ===================================================

The run does not cover a grid of more than 16 lanes, and it does not aim
at a tie between hypotheses of different passes.

Limits
------

* The twelve runs take about 55 s together in sign-off's bench, above the
  40 s that it asks for, so its gate-level and mutant runs take longer.
* The same-cycle rules (set wins for ``overflow`` and ``SKIPPED``, a CTRL
  write at a swap, an overflow in the cycle of a mark) cannot be aimed at
  from the pins. We sweep the write across the event in steps of 25 to
  50 ns and check only that the outcome changes exactly once as the write
  moves later. The overflow at a mark is not swept.
* The ``edges`` run moves its CTRL write in steps of 10 ns, and the slip
  between the clocks makes the write land in every cycle near the swap.
  Each alignment is checked on its own, because at this step the outcome
  may change more than once. The two simulators that run the testbench
  take its slot mark one ``clk_smp`` edge apart, so the sweep spans
  400 ns to straddle the swap in both.
* The EVM does not depend on the DRS values, so a wrong DRS sequence in
  the RTL would not be seen.
* ``rst_n`` is lowered 3 ns after the second edge of the read's access
  phase. Lowered 23 to 75 ns after that edge, the read was seen to end
  normally with its data, which the interface's table of simultaneous
  events allows when the core answered before the ``pclk`` half saw the
  reset. Which wins when both come at the same edge is not checked.
* Accesses set up two to four ``pclk`` cycles after ``rst_n`` rises are
  not checked, because their outcome depends on the phase of the clocks.
* The GFSK figures and the EVM words are checked from an amplitude of
  1,000 (GFSK) and an rms of 3,000 (OFDM) up to full scale. DECT-2020
  bursts without noise at an rms of 600 (128 points) and 150 (64 points)
  gave EVM words about 30% above the model's, and lower levels are not in
  the plan. *Hwange-TXA specification*, section Input level, states the
  range that its tolerances cover, a DRS rms of 600 or more among it. The
  silent-symbol case lies outside that range on purpose, because its EVM
  does not depend on the level. The ``edges`` run's burst with its DRS at
  8 lies below that DRS level and is still held to the tolerance, which it
  meets with its largest EVM word at 2^32 - 1 (bench of run
  de9d94f-release); the phase-step burst leaves free the words of its weak DRS
  subcarriers and its symbol words. The search words are exact in every
  case of the plan.
* Scan shift is not exercised. The RTL ties ``scan_out`` low.

Mutants
-------

The sign-off draw catches 26 of 30 mutants over all modules (26
required) and 16 of 20 in control logic (14 required, two more proved
equivalent). These figures come from ``signoff run
signoff/hwange_txa.toml --only lock,design,bench,mutants -j 4`` on the
frozen RTL with the testbench and model described here (run
a437d00-mutants). The frozen design's sign-off caught 21 of 30 (run
1d5a200-signoff2).

==========================================  ===========  =======================================
mutant                                      before       now
==========================================  ===========  =======================================
lane 0 ``step`` bit 21 stuck at 0           survived     caught by ``fine`` (exact search words)
GFSK ``engine_zero`` without its real part  survived     caught by ``figures`` (half turns)
CORDIC tail bit 18 of ``y_first - x``       survived     caught by ``figures`` (tones)
128-point FFT stage, butterfly ``a_re[2]``  survived     caught by ``figures`` (silent symbols)
lane 4 rotation table index bit 3           survived     caught by ``stall`` (exact search words)
common-phase sum, bit 28 of its first add   survived     caught by ``edges`` (phase steps)
==========================================  ===========  =======================================

The exact search words catch the lane mutants wherever the mutated lane
wins. The tones catch the CORDIC tail because every step of a pure tone
takes the same path through it, so its error, 1 to 5 units, no longer
averages out over the 416 bits. The zero data symbols catch the butterfly
because any stray FFT output is magnified by the weak DRS's equalizer
coefficients, which left the subcarrier EVM words down to 35,766 against
65,536.

The inverted bit 28 in the common-phase sum adds and removes 2^28 in
turn, so over an even K it cancels unless the real part of ``P`` passes
2^28 within the symbol. That needs data about 50 dB above the DRS on most
subcarriers. The phase-step burst has such weak DRS subcarriers, and the
mutant's wrong angle leaves its other subcarriers' EVM words at 786 to
1,051 where the model has 1 to 12.

The survivors of the draws change no record that the specification
defines. We found the reasons by reading the RTL and by running copies of
it with each mutant in ``build/verif_work``:

=====================================  ============================================================
mutant                                 reason
=====================================  ============================================================
EVM subcarrier sum, a pass-through     Propagate bits below a level's span feed only other
propagate bit of the prefix adder      propagate bits, which no carry reads. With all of them held
(``ofdm_adder.sv``, line 29)           at 0 the 27-bit adder of release 1.5 was proved equal to the
                                       original by a SAT proof, and the same proof failed with one
                                       live propagate bit held at 0. The 37-bit adder of release 1.6
                                       has the same structure and was not proved again.
``peak`` fine flag inverted when no    The flag then toggles in every cycle between pass starts.
pass starts                            Every chain result reaches ``peak`` an even number of cycles
                                       after its pass start (90 plus L + 10 for each sub-pass, L =
                                       112, 192 or 224), so the flag holds its loaded value whenever
                                       a result arrives. A copy that printed the count saw 212 to
                                       20,290 cycles, all even.
GFSK ``sfield_errors`` loaded in       The count is final before the measurement finishes, and the
every cycle                            record reads it before the next measurement can start. No
                                       record word changed in any run.
equalizer common phase, ``z_re[1]``    The common-phase sum loses at most 2 units on a subcarrier
stuck at 1 in ``-z_re``                of about 8,000, a phase error far below the free rounding of
                                       the EVM. EVM words moved by one unit.
``peak`` coarse magnitude loaded when  ``coarse_mag`` is only compared between coarse passes, and
no result is taken                     16 lanes need one pass.
lane 3 ``search_sample`` for every     The lane then also clocks the measurement streams. Its best
stream                                 is cleared at the next pass, which always ends with
                                       magnitudes, so no output changes.
GFSK filter ``out_valid`` never reset  A stale valid meets only the start of the next measurement,
                                       which restarts the path and flushes 17 zero samples first.
lane 4 ``pipeline_busy``, first three  The lane's clock then runs while it is idle. When it is busy
terms inverted                         a later term of the same OR holds it on, because every
                                       sub-pass streams more than three samples.
GFSK line gate, ``busy`` stuck at 1    The line gate then opens on ``shift`` alone. ``shift`` comes
in ``path_enable``                     from registers on the path's own gated clock (``flush``,
                                       ``receiving`` and ``trailing``), which are all low once the
                                       path has finished, so the lines do not move while the path
                                       sleeps and only the clock power differs. A copy run
                                       confirms it (below).
=====================================  ============================================================

With the merged clock gates of release 1.4 (commit cbd1b52) the draw
changed in control logic only, and the lane 4 mutant was not drawn. The
release 1.6 RTL draws the common-phase sum's bit 28 in place of the
equalizer's ``z_re[1]``, and the ``edges`` run's phase-step burst catches
it. Its survivors are the propagate bit, the fine flag and
``sfield_errors`` of the whole draw and, in control logic, the coarse
magnitude, lane 3's ``search_sample``, the filter's ``out_valid`` and the
GFSK line gate's ``busy``. The counts are 27 of 30 and 16 of 20, two of
them proved equivalent. The last survivor changes only when the lines'
clock runs, so no test was added for it.

The last survivor was run in a copy of the RTL (``make line-gate-mutant``,
part of ``make ci``). The target copies the RTL twice, changes exactly that
line of ``gfsk.sv`` in the second copy, and runs the locked testbench on
both with a probe bound into ``gfsk`` (``scripts/line_gate_probe.sv``).
The probe traces the filter's 32 delay-line registers and every GFSK
output at each falling edge of clk_core, and
``scripts/line_gate_compare.py`` compares the two traces cycle by cycle.

==============  ==================  =====================  ==========  =============
test            line clock edges    path clock edges       cycles      traces differ
==============  ==================  =====================  ==========  =============
workload        5,040 / 5,040       6,056 / 193,051        193,052     none
backpressure    2,520 / 2,520       3,028 / 71,128         71,129      none
reset_core      2,537 / 2,537       3,053 / 132,752        132,753     none
reset_apb       5,040 / 5,040       6,056 / 87,595         87,596      none
late_clock      0 / 0               0 / 88,933             88,934      none
window          10,080 / 10,080     12,112 / 268,923       268,924     none
fine            5,040 / 5,040       6,056 / 137,766        137,767     none
templates       10,080 / 10,080     12,112 / 160,383       160,384     none
stall           2,520 / 2,520       3,028 / 130,954        130,955     none
figures         7,560 / 7,560       9,084 / 142,925        142,926     none
==============  ==================  =====================  ==========  =============

Counts are original / mutant. Both copies passed every test, the line
clock never ran while ``start`` and ``busy`` were low, and ``shift`` was
never high then. In the mutant the path's own clock runs in every cycle,
which is the clock power named in the table above. The spoiled case
(``make line-gate-mutant-bad``) also ties ``shift`` to 1 in the line
gate's enable. The testbench still passed ``window`` there, but the lines
differed in 258,848 of 268,924 cycles and the compare script failed, as
the target expects.

The ``apb`` test is left out of the copy runs, because it fails in the
project's simulator on the unchanged RTL as well: ``enable`` falls before
the slot mark in its ``enable_low_in_progress`` step, and the testbench
reports ``ERROR watchdog after 7000 us, 1 records still expected``. Our
reading, not tested further, is a race in the locked testbench
(``wait (samples_sent >= 2)`` in ``run_enable`` passes at once on the
previous slot's count) that this simulator orders differently from
sign-off's. Run alone, the test failed the same way in both copies with no
difference in lines or outputs over 725,690 cycles. Sign-off's bench runs
all twelve tests, ``apb`` included, and passes.
