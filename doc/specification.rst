Hwange-TXA specification
========================

Hwange-TXA is the transmitter analyzer of the DECT and DECT-2020 tester.
It captures one slot of I/Q samples from the down-converter while it
analyzes the previous slot, finds the burst by a parallel search over
timing and carrier offset, measures it on the GFSK or the OFDM path, and
streams a result record to the host subsystem. The block is built in
sky130 (sky130_fd_sc_hd cells and the sky130 SRAM macros) and runs at
103.68 MHz.

This document is the specification that the RTL, the reference model and
the testbench are written from. The ports, registers and the result record
are specified in *Hwange-TXA interface*. Sizes and budgets are derived in
*Hwange-TXA physical plan*.

Data flow
---------

Samples enter at the south edge on ``clk_smp``, pass a 16-word
asynchronous FIFO into the ``clk_core`` domain, and are written into the
capture bank of the slot buffer. At each slot mark the banks swap and the
sequencer starts the analysis of the slot just captured:

1. The coarse search streams the slot's search window through the lane
   array. Each lane tests one carrier-offset hypothesis at four timing
   offsets at once.
2. The fine search retests four offsets around the coarse winner on a grid
   of offsets 15 times finer, in one sub-pass with 16 lanes or more.
3. The GFSK path or the OFDM path reads the burst from the found timing,
   removes the found offset, and measures it.
4. The sequencer formats the result record and sends it on the result
   port.

All analysis reads go through one stream source (``bcast``) and one
registered trunk that runs north along the lane array to the two paths.

Slot timing
-----------

A slot holds 2,880 samples at 6.912 MS/s (416.67 us), which is exactly
43,200 ``clk_core`` cycles, 15 cycles per sample. The analysis of a slot
must deliver the last result word within 43,200 cycles of its bank swap,
so that every slot is measured.

=============================================  ===============
phase                                          budget (cycles)
=============================================  ===============
coarse search and fine sub-pass                26,000
GFSK or OFDM measurement                       9,000
result record to the port, ``res_ready`` high  2,000
margin                                         6,200
=============================================  ===============

The search budget follows from the window. A sub-pass streams the L taps
plus three samples, and commands follow each other about 8 cycles apart,
so a P32 window of 376 offsets (94 sub-passes of 203 cycles) takes about
19,100 cycles, and an STF window of 128 decimated offsets at 128 points
(32 sub-passes of 235 cycles) about 7,500. The measurements were timed in
the units' own testbenches: the GFSK path needs about 3,030 cycles (2,502
samples and 503 to finish), and the OFDM path 3,657 cycles at N = 64 and
6,646 at N = 128, both with S = 9. The testbench's workload measured at
most 22,439 cycles for a whole slot.

The window therefore bounds the search. With LANES = 16 the coarse pass
and the fine sub-pass fit the 26,000 cycles up to these windows, each
sub-pass taking its ``L + 3`` samples and 8 cycles between commands:

==============  ========  ===================  ===================
``burst_type``  taps (L)  sub-pass (cycles)    largest ``win_count``
==============  ========  ===================  ===================
0, 1 (P32)      192       203                  508
2 (STF, 64)     112       123                  840
3 (STF, 128)    224       235                  436
==============  ========  ===================  ===================

A larger window can make the analysis run past the next slot mark, which
is then skipped. With fewer lanes the coarse pass and the fine sub-pass
are taken ``ceil(16 / LANES)`` times, and the largest window shrinks by
about that factor.

``slot_cycles`` is counted from the bank swap to the acceptance of the
slot's last result word. ``slots_skipped`` counts slot marks at which no
analysis was started.

Capture
-------

Sample format. A stored sample is one 32-bit word, I in bits [31:16] and
Q in bits [15:0], both two's complement.

Slot mark. ``smp_slot`` is high with the first sample of a slot. The
sample that carries the mark is stored as sample 0 of the new slot.
Samples that arrive after reset and before the first slot mark are
discarded. A slot that reaches 2,880 samples before the next mark stops
storing (later samples are dropped until the next mark). A slot mark that
comes early ends the slot with fewer samples; the unwritten words keep
their old contents.

Bank layout. The slot buffer has two banks, A and B, of six 512x32 SRAMs.
Sample n (0 to 2,879) of a slot is stored in SRAM ``n mod 6`` of the
capture bank at address ``n div 6`` (0 to 479). Addresses 480 to 511 are
never written.

Bank swap. At a slot mark the capture bank becomes the analysis bank, and
the other bank becomes the capture bank, but only if the analyzer is idle
(see Sequencer). When the analyzer is busy the slot mark is counted as a
skipped slot, the capture bank stays as it is, and the new slot is
written over the slot that was being captured. Capture never waits.

FIFO overflow. A sample that finds the FIFO full is dropped, and the
sticky ``overflow`` status bit is set. Drops while ``clk_core`` is stopped
are seen, when it runs again, only by their number modulo 2.

Sync search
-----------

Templates
~~~~~~~~~

The search correlates the samples against a template of the selected
preamble. The template is the conjugate of the reference waveform
``r[t]``, reduced to the signs of its I and Q parts. Tap ``t`` of a template
is a pair of bits ``(ti, tq)``: ``ti`` is 1 when ``Re r[t] < 0`` and ``tq``
is 1 when ``Im r[t] < 0`` (a zero counts as positive). The correlation
term of sample ``x`` and tap ``t`` is::

    term_re =  x_i * (1 - 2*ti) + x_q * (1 - 2*tq)
    term_im =  x_q * (1 - 2*ti) - x_i * (1 - 2*tq)

A real sign template would cancel, because the GFSK phase of the preamble
sweeps back and forth.

==============  =====================================  ====  ================
``burst_type``  template                               taps  stream
==============  =====================================  ====  ================
0               legacy S-field, fixed part (RFP)       192   1 sample a cycle
1               legacy S-field, portable part (PP)     192   1 sample a cycle
2               DECT-2020 STF, 64 points (1.728 MHz)   112   decimated by 4
3               DECT-2020 STF, 128 points (3.456 MHz)  224   decimated by 2
==============  =====================================  ====  ================

The STF streams are decimated as the OFDM path's stream (see OFDM
measurement, Stream).

Legacy S-field. 32 bits sent MSB first: the RFP sends the preamble
``0xAAAA`` and the sync word ``0xE98A``, the PP sends their inverse
``0x5555`` and ``0x1675``. The reference waveform is GFSK at 1.152 Mbit/s
with BT = 0.5 and modulation index 0.5 (a deviation of +/-288 kHz, bit 1
toward positive frequency), six samples a bit, starting at phase 0 at the
first sample of bit 0. The Gaussian pulse is truncated to three bits. The
PP waveform is the complex conjugate of the RFP waveform, so its template
is the RFP template with every ``tq`` inverted. That rule also holds at tap
0, where ``Im r[0]`` is 0 (RFP ``tq`` = 0, PP ``tq`` = 1).

DECT-2020 STF. For an FFT of N points (64 or 128) the STF is seven
repetitions of an N/4-sample pattern, 7N/4 samples. The pattern is the
inverse DFT of the values ``+1`` or ``-1`` on subcarriers ``k = +/-4,
+/-8, ... , +/-(7N/16)`` (14 subcarriers at N = 64, 28 at N = 128), where
subcarrier ``k`` gets ``-1`` if bit ``(|k|/4 - 1) mod 10`` of ``0x2D3``
is 1 for ``k > 0``, or of ``0x1B5`` for ``k < 0``, and ``+1`` otherwise.
The pattern is scaled so that its largest I or Q magnitude is 1.

Search grid
~~~~~~~~~~~

Frequencies are counted in NCO units of 6.912 MHz / 2^24 (0.41199 Hz).
Each lane has a 24-bit phase accumulator that advances by ``inc << D``
per stream sample, where D is 0, 1 or 2 for a stream decimated by 1, 2 or
4, and rotates each sample by ``exp(-j 2 pi phase / 2^24)``. The phase
restarts at 0 at the first sample of every sub-pass.

With LANES = 16 the coarse grid is 16 hypotheses, 17,476 units (7.2 kHz)
apart, from -131,070 to +131,070 units (+/-54 kHz). Lane ``k`` takes
hypothesis ``base + k * step``. For LANES below 16 the 16 hypotheses are
taken in ``ceil(16 / LANES)`` passes; above 16 the grid has LANES points
over the same span, with ``step = floor(262,140 / (LANES - 1))``. Lanes
beyond hypothesis 15 in the last pass take no part. A later pass replaces
the winner of the earlier ones only with a strictly greater magnitude.

Sub-pass
~~~~~~~~

Each lane has four complex accumulators, one per timing offset. A
sub-pass for first offset ``o`` streams ``L + 3`` samples ``x[o .. o+L+2]``
(L taps, in stream samples) with template tap ``c[s]`` beside sample ``s``.
Accumulator ``j`` (0 to 3) restarts at stream sample ``s = j`` and adds the
term of sample ``s`` with tap ``c[s - j]`` until ``s = j + L - 1``, so it
tests offset ``o + j``.

Rotation. The lane cuts each stream sample to 12 bits, ``c_i = x_i >>> 4``
and ``c_q = x_q >>> 4``. Stream sample ``s`` of a sub-pass has the phase ``p
= s * (inc << D) mod 2^24``, which is rounded to one of 1,024 points a turn,
``n = (p[23:14] + p[13]) mod 1024``. With the octant ``m = n div 128`` and
``r = n mod 128``, the table index is ``k = r`` in an even octant and ``k =
128 - r`` in an odd one, and the sample is turned by ``q = ((m + 1) div 2)
mod 4`` quarter turns. The table holds, for ``k`` = 0 to 128::

    d_k = round(512 * (cos(k pi / 512) - sin(k pi / 512)))
    u_k = round(512 * (cos(k pi / 512) + sin(k pi / 512)))

With ``(f_d, f_u) = (d_k, u_k)`` in an even octant and ``(u_k, d_k)`` in an
odd one, the lane forms the sum and the difference of the rotated sample's
parts in units of 8 of the 16-bit sample::

    plus  = (c_i * f_d + c_q * f_u + 128) >>> 8
    minus = (c_i * f_u - c_q * f_d + 128) >>> 8

and turns ``(plus, minus)`` into ``(-minus, plus)`` once for each quarter
turn. The terms of section Templates are then:

======  ======  ===========  ===========
``ti``  ``tq``  ``term_re``  ``term_im``
======  ======  ===========  ===========
0       0       ``plus``     ``-minus``
0       1       ``minus``    ``plus``
1       0       ``-minus``   ``-plus``
1       1       ``-plus``    ``minus``
======  ======  ===========  ===========

Widths. A 16-bit sample has ``|x_i| + |x_q| <= 65,536``, so a term is at
most 8,192 units (``d_k + u_k <= 1,024`` at every ``k``, so the table's
rounding cannot make it larger). The longest template has 224 taps, so no
sum exceeds 224 * 8,192 = 1,835,008 in magnitude, which is below 2^21 =
2,097,152. Terms are 15 bits wide, and each accumulator component is a
22-bit two's complement add and select, with 12.5% of its range to spare.
When accumulator ``j`` completes, the lane forms its magnitude::

    a_i = acc_re >>> 7,  a_q = acc_im >>> 7
    mag = a_i * a_i + a_q * a_q                   (29 bits, unsigned)

``acc >>> 7`` in these units is ``acc >>> 10`` in units of the 16-bit
sample. It stays within +/-14,336, so it needs no saturation, and the
magnitude stays below 2^29. The lane keeps the magnitude if it is strictly
greater than the best of the pass so far, with its offset. Ties keep the
earlier offset.

Coarse pass
~~~~~~~~~~~

The search window is ``win_start`` (first offset) and ``win_count``
(number of offsets, a multiple of 4), in stream samples: stored samples
for the S-field and decimated samples for the STF. The coarse pass runs
``win_count / 4`` sub-passes at offsets ``win_start + 4m``. At the end of
a pass the lanes pass their best (magnitude, offset, lane) along a
registered compare chain in lane order. Lane 0 starts the chain with its
own best, and a later lane replaces the chain's value only with a strictly
greater magnitude, so the lowest lane wins a tie. A window whose search
reads past the slot's last stored sample gives undefined search words, and
the record's header fields stay valid.

Fine sub-pass
~~~~~~~~~~~~~

After the coarse pass the fine search tests 16 hypotheses, hypothesis
``h`` at ``f_c + (h - 7.5) * fine_step`` rounded toward minus infinity by
computing ``base = f_c - 8 * fine_step + fine_step / 2`` in integers, where
``f_c`` is the coarse winner's hypothesis and ``fine_step = 1,165`` units
(0.48 kHz). For LANES of 16 or more one sub-pass runs with lane ``k`` at
hypothesis ``k``, and lanes beyond hypothesis 15 take no part. Below 16
the hypotheses are taken in ``ceil(16 / LANES)`` sub-passes, as the coarse
ones are in passes. Every fine sub-pass starts at the coarse winner's
offset minus 1, clamped so that all four offsets lie in the window. The
fine result is the winner of these sub-passes by the rules of the coarse
search: the burst timing ``t`` (stream samples) and the carrier offset
``f`` (NCO units).

Accuracy. The sign templates shift the correlation peak slightly off the
carrier offset, and the magnitude changes little between fine steps, so
the fine offset is not within one fine step. It is within 1 kHz of the
carrier offset in a clean OFDM burst, and within 2 kHz in a clean GFSK
burst that peaks at 1,000 or more. The OFDM path tracks the phase that
this residual turns from symbol to symbol, and the GFSK path measures the
rest as ``F0``. The lanes cut samples to 12 bits and rotate with a
1,024-point table, so the peak magnitude of word 3 matches a
floating-point model within 2%.

Flags
~~~~~

The record flags a fine timing on the window's first offset
(``edge_first``) or on its last offset (``edge_last``). In either case the
burst may lie outside the window and the figures may be wrong. A slot
mark must precede the earliest expected burst by more than the window's
first offset.

Measurement span. The GFSK path reads 2,502 stored samples from ``t``
(S, A and B fields of a P32 burst, 2,496 samples, and six more for the
filter and the last bit's centre). The OFDM path reads ``7N/4 + S (N +
N/8)`` decimated samples from ``t``, with S symbols. If the span would
run past the slot (sample 2,880, or 720 and 1,440 decimated samples), the
``overrun`` flag is set and no measurement is made.

GFSK measurement
----------------

The GFSK path reads the stored samples from ``t``, one a cycle. It
removes the found offset after the discriminator, where frequency is
additive, so it needs no rotator: ``f >>> 4`` is subtracted from each
discriminator output in units of 1/16 (``f`` in NCO units, an arithmetic
shift toward minus infinity). The filter then acts on the signal before
the offset is removed, so its response is slightly asymmetric about the
carrier when the offset is large; the model does the same. The filter
starts from zero: samples before ``t`` count as 0.

Measurement filter. A 15-tap symmetric low-pass FIR on I and Q, a
Hamming-windowed sinc with its cut-off at 1.0 MHz (-0.7 dB at 500 kHz,
-6 dB at 1 MHz, -22 dB at 1.5 MHz)::

    h[0..14] = 1, -20, -65, -67, 112, 520, 977, 1180,
               977, 520, 112, -67, -65, -20, 1          (sum 4,096)

The output is ``(sum h[k] x[n-k]) >>> 12``, rounded toward minus infinity,
saturated to 16 bits. The filter may be built with distributed arithmetic
on nonnegative tables (*FIR filter design using distributed arithmetic
approach* and *New distributed arithmetic algorithm for low-power FIR
filter*).

Discriminator. The frequency of filtered sample ``y[n]`` is the angle of
``y[n] * conj(y[n-1])`` in units of 2 pi / 2^16 per sample (105.47 Hz a
unit), carried in units of 1/16 of that, less ``f >>> 4``.

Slicer. Bit ``i`` (0 to 415) is sampled at stored sample ``6i + 3 + 7``
from ``t``, the symbol centre delayed by the filter's group delay of seven
samples. Its frequency is ``f_i`` and its decision ``s_i`` is +1 when
``f_i >= 0``, else -1. For a PP burst the decisions are taken as for an
RFP burst (the bit values are then inverted).

Classes. Bit ``i`` (1 to 414) is a *run* when ``s_(i-1) = s_i = s_(i+1)``,
an *alternation* when ``s_(i-1) = s_(i+1) != s_i``, and an *edge*
otherwise. Bits 0 and 415 belong to no class.

Results, over bits 0 to 415 (N = 416), in units of 1/16 of a
discriminator unit (6.592 Hz), signed 32 bits:

* offset ``F0 = (sum f_i) / N``
* deviation of class c, ``D_c = (sum over c of s_i * (f_i - F0)) / N_c``,
  for run, alternation and edge (0 when ``N_c`` is 0)
* drift over the B-field (bits 96 to 415), the least-squares slope of
  ``g_i = f_i - s_i * D_c(i)`` against the bit number, times 319 (the
  change of frequency from the first to the last bit of the B-field). Bits
  without a class have ``D = 0`` there.
* S-field errors: the number of bits 0 to 31 whose decision differs from
  the selected S-field.

``D_c`` uses ``F0`` as rounded. Divisions round toward zero. The model
and the RTL may differ by 2 units in F0 and D_c, and in drift by 1% or 8
units, whichever is larger.

OFDM measurement
----------------

Burst. A DECT-2020 burst is the STF (7N/4 samples) followed by S symbols
(``ofdm_symbols``, 2 to 9) of ``N + N/8`` samples each, N/8 of them cyclic
prefix. Symbol 0 is the DRS. The occupied subcarriers are ``k = +/-1 ..
+/-(7N/16)``: K = 56 at N = 64 and 112 at N = 128. Every occupied
subcarrier of every symbol carries QPSK, ``(+/-1 +/-j)``. The DRS values
come from the 9-bit LFSR ``x^9 + x^5 + 1`` seeded with all ones, two bits a
subcarrier (``b0`` then ``b1``) in the order ``k = -K/2 .. -1, 1 .. K/2``;
the value is ``(1 - 2 b0) + j (1 - 2 b1)``. The LFSR's output bit is its
feedback bit, ``s[n] = s[n-9] xor s[n-5]``.

Stream. The OFDM path reads the decimated stream from ``t``. Decimation by
``2^D`` sums ``2^D`` consecutive stored samples and shifts the sum right by
D (arithmetic shift), stored samples ``2^D m`` to ``2^D m + 2^D - 1``
making decimated sample ``m``. The
path rotates the decimated stream by the found offset,
``exp(-j 2 pi (f << D) m / 2^24)`` for decimated sample ``m`` from ``t``
(D = 2 at N = 64 and 1 at N = 128), with the tracked common phase below
added from the second data symbol on.

FFT window. Symbol s starts at ``7N/4 + s (N + N/8)``; its FFT window
starts N/16 samples into the cyclic prefix, so timing errors of up to
N/16 samples stay within it. The linear phase that this gives is part of
the channel estimate.

Channel estimate. From the DRS: ``H_k = Y_k * conj(X_k) / 2``, and the
equalizer coefficient ``C_k = conj(H_k) / |H_k|^2``. Both are kept in the
channel-estimate SRAM (words ``k mod 128`` for H and ``128 + (k mod 128)``
for C).

Equalizer and common phase. For each data symbol, ``Z_k = Y_k * C_k``.
The residual offset turns the constellation from symbol to symbol, so the
common phase is tracked: with ``W_k = Z_k * exp(-j phi_(s-1))``, where
``phi_(s-1)`` is the common phase of the previous data symbol (0 for the
first), the common phase of symbol s is ``phi_s = phi_(s-1) + angle(P)``
with ``P = sum_k W_k * conj(Q(W_k))`` and ``Q`` the QPSK decision, and
``Z'_k = Z_k * exp(-j phi_s)``. Tracking holds for the residual of up
to 1 kHz that the fine sub-pass leaves. At 2 kHz the decisions are biased
and the bias builds up from symbol to symbol (the model's symbol EVM at
S = 9 then reaches 11,000 to 31,000). A residual of 0.9 kHz leaves an
inter-carrier floor of about 700 (Q16).

EVM. The error of subcarrier k is ``E_k = |Z'_k - Q(Z'_k)|^2``. The EVM of
a symbol is ``sum_k E_k / (2K)`` and the EVM of a subcarrier is ``sum_s E_k
/ (2 (S - 1))``, both as a power ratio in Q16 (65,536 is 0 dB), saturated
at 2^32 - 1. Per-subcarrier sums are kept in the EVM SRAM. The model and
the RTL may differ by 10% of the value plus 30 units. This tolerance does
not hold for a subcarrier whose channel estimate lies 20 dB or more below
the mean, where the equalizer's rounding is amplified by ``1/|H|^2``, nor
for a symbol word whose error comes more than 10% from such subcarriers.

Input level
-----------

The tolerances above hold for bursts whose I and Q peak at 1,000 or more
(GFSK) and whose complex rms, ``sqrt(mean(I^2 + Q^2))``, is 1,500 or more
over the DRS and data symbols and 600 or more over the DRS alone (OFDM).
Below that, rounding in the lanes and in the FFT dominates: an RFP burst
at a peak of 300 gave a magnitude 3.2% off the model, OFDM bursts at an
rms of 150 to 600 gave EVM figures about 30% above it, and under a DRS
whose rms is below 600 the FFT's rounding rules the channel estimate, so
subcarrier words can lie beyond the tolerance.

Sequencer
---------

At a slot mark with the analyzer idle, the sequencer latches the slot's
configuration (``burst_type``, window, ``ofdm_symbols``), swaps the banks
and starts the analysis. The analyzer is busy from the swap until the
last word of the slot's record has been read out of the result memories
(the path result registers and the EVM SRAM) into the result FIFO. A slot
mark that finds the analyzer busy is skipped and counted. So a host that
holds ``res_ready`` low keeps the record intact, and once the result FIFO
cannot take the rest of a record, the slots that pass meanwhile are
skipped. Up to 10 words can wait: 8 in the result FIFO and 2 at the port
(*Hwange-TXA interface*, section Simultaneous events, row ``res_ready``
held low).

``enable`` low stops new analyses, and an analysis in progress completes.
While ``enable`` is low the analyzer is not idle, so slot marks do not
swap the banks and each is counted in ``SKIPPED``. The first slot mark
after reset opens the first slot, with no swap and no skip. An overflow
seen in the cycle of a slot mark counts toward the slot that ends there.

Clocks, resets and modes
------------------------

============  =========  ============================  =============================
clock         period     source                        domain
============  =========  ============================  =============================
``clk_core``  9.645 ns   west edge, chip PLL           everything but the two below
``clk_smp``   144.67 ns  south edge, with the samples  sample port, FIFO write side
``pclk``      20 ns      west edge                     APB bridge, pclk half
``scan_clk``  40 ns      east edge                     every flip-flop in shift mode
============  =========  ============================  =============================

The modes are functional (``test_mode`` = 0, ``scan_en`` = 0) and scan
shift (``test_mode`` = 1, ``scan_en`` = 1). In each domain a clock mux at
the root of the tree selects ``scan_clk`` when ``test_mode`` is 1, and
``test_mode`` holds the synchronized resets inactive.

The ``clk_core`` tree is held to an insertion of 4.0 ns and a skew of
0.6 ns at ss, tt and ff, and the ``clk_smp`` tree to an insertion of
3.5 ns. Both are taken on the propagated delays of the routed and
extracted layout in functional mode, one corner at a time:

* the sinks are the register clock pins, the latch enables and the SRAM
  clock pins of the clock, with the rising edge at each, and the clock
  gates count as cells of the tree, not as sinks, because the
  clock-gating checks time their enables;
* insertion is the latest arrival from the clock port at any sink;
* skew is the latest minus the earliest arrival over those sinks.

No derate enters these figures. The 5% derate is an analysis margin,
which sign-off applies to setup and hold path by path with credit for the
common part of the tree, and applying it to the tree itself would give
two sinks that share 2.5 ns of trunk up to 0.25 ns of skew that no path
sees. The derated arrivals and the timer's worst skew with that credit
are reported beside the figures for information.

Every ``clk_core`` clock gate is a latch gate on the clock itself, held
open by ``scan_en`` in shift, and no register sits behind two gates. A
lane's four accumulator gates take the lane's own enable together with
their tap's, and the GFSK delay lines' gate takes the GFSK path's enable
(``start`` or busy) together with the filter's shift. A gate behind
another gate latched its enable in the same low phase of the clock as its
parent, and ``scan_en`` opened both, so the combined enable gives the
registers exactly the clock edges that the two gates in series gave.

Crossings are only these:

* the sample FIFO: Gray pointers through two-flop synchronizers, the
  words qualified by them;
* the overflow event, a toggle through a two-flop synchronizer;
* the APB bridge: a four-phase request and acknowledge through two-flop
  synchronizers, with address, write data and read data held;
* the reset synchronizers.

Resets
~~~~~~

``rst_n`` asserts asynchronously in the ``clk_core`` and ``clk_smp``
domains. The ``clk_core`` reset synchronizer releases ``regs`` and the
reading side of the sample FIFO two edges after ``rst_n`` rises. Every other
region of the core (each group of four lanes, ``bcast``, ``slot_buffer``,
``capture``, ``peak``, ``gfsk``, ``ofdm`` and ``seq``) passes that reset
through a synchronizer of its own, so all of them leave reset together two
edges later. ``res_port``, at the north edge, takes its reset from the
synchronizer of ``seq`` beside it through one more, and leaves reset two
edges after the others, before any result can reach it. The ``clk_smp`` domain is released by a
synchronizer of the core's synchronized reset two ``clk_smp`` edges later,
which is after every region, so the FIFO never fills while its reader is
held. ``presetn`` asserts in the ``pclk`` domain alone.

The APB bridge uses a four-phase handshake, so that a reset of either half
can only lower a request or an acknowledge and never creates one. Each
half takes the other domain's reset through a synchronizer and applies it
synchronously. The held address and data have no reset.

* ``rst_n`` alone: the core, the sample domain and the registers return to
  their reset values; FIFO contents and a partly captured slot are lost.
  From the third ``pclk`` edge after ``rst_n`` falls, the ``pclk`` half
  answers every access at once with ``apb_pslverr`` = 1, ``apb_prdata`` = 0
  and no effect, including an access that was waiting for the core.
* ``presetn`` alone: the ``pclk`` half returns to idle. An access that the
  core had taken is completed by the core as a whole; one that it had not
  taken is lost. Core registers keep their values.

The minimum reset pulse is four cycles of the slower clock of the domains
that it resets.

First access. The ``pclk`` half sees the core leave reset only after the
core's synchronized reset has passed its own two-flop synchronizer. An
access whose setup phase is in the first ``pclk`` cycle after ``rst_n``
rises ends with ``apb_pslverr`` = 1, and one whose setup phase comes five
or more ``pclk`` cycles after it is served; in between, the outcome
depends on the phase of the two clocks. After ``presetn`` alone the first
access is served normally. When ``presetn`` rises within six ``pclk``
cycles of ``rst_n``, the first access after ``rst_n`` may fail or be
served.

Units
-----

The cell counts are the plan of record. They come from the synthesized
netlist of the delivered RTL at ss (``make synth``, commit fb2499a):
132,502 cells (the 14 SRAMs among them) with 21,675 registers.

================================================================  ===============================================================  ===========  ==============
unit                                                              function                                                         clock        cells
================================================================  ===============================================================  ===========  ==============
smp_if                                                            sample port registers, 16-word asynchronous FIFO                 smp / core   1,132
capture                                                           slot counter, bank swap, writes to the capture bank              core         129
slot_buffer                                                       12 SRAM wrappers, read-data registers, bank read mux             core         1,059
bcast                                                             stream source, decimator, template ROM, trunk head               core         2,862
corr_lane                                                         NCO, rotator, four complex accumulators, magnitude, best         core         4,566-4,815 each
lane_array                                                        trunk register stages between groups of four lanes               core         492
peak                                                              end of the compare chain, coarse and fine winners, flags         core         1,121
gfsk                                                              rotator, filter, discriminator, slicer, least squares            core         11,051
ofdm                                                              rotator, CP removal, 64/128-point FFT, estimate, equalizer, EVM  core         36,811
seq                                                               slot sequencer, passes, record formatter, result FIFO            core         2,405
res_port                                                          output register and skid register at the north pins              core         295
regs                                                              APB bridge and register file                                     pclk / core  672
clkrst                                                            clock muxes, clock gates, reset synchronizers                    all          13
top                                                               port buffers and glue                                            all          132
================================================================  ===============================================================  ===========  ==============

The first plan estimated about 85,000 cells, with 3,300 for each lane,
6,500 for the GFSK path and 12,500 for the OFDM path. The estimate counted
these three datapaths low; the lanes, the GFSK path and the OFDM path are
built economically with every function kept (*First synthesis and the
choice of LANES*, in runs/). The smaller units come in under their
estimates.

The contracts between the units are in *Hwange-TXA microarchitecture*.
