First synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL (commit a6f5a40, LANES = 16, ss
corner) gave 177,809 cells with 25,878 flip-flops, against about 85,000
planned. The count was over the locked limit of 170,000.

==============  ===========  ===========  =======================================
unit            planned      first        after the economy work (2d6b625)
==============  ===========  ===========  =======================================
corr_lane       3,300        6,008-6,457  4,490-5,311 (16 lanes)
ofdm            12,500       46,953       32,738
gfsk            6,500        21,960       10,778
bcast           3,000        2,897        2,975
seq             2,500        2,050        2,247
others          7,200        3,787        3,660
total           85,000       177,809      127,633
==============  ===========  ===========  =======================================

We kept LANES at 16. Fewer lanes need more passes: at 15 lanes the 16
hypotheses take two passes, the search alone then needs about 39,600
cycles, and every second slot would be lost (by the plan's estimate of 19,800 cycles for a coarse pass). The throughput goals (43,200
cycles, no skipped slot) are the specification's and stand, and the
design fits the 7 mm2 area limit with room to spare (cells 1.2 mm2, macros
3.8 mm2).

Instead we made the repeated and the large units economical:

* The lane shares one squarer over its four accumulators, narrows its
  terms to 14 and 15 bits and its accumulators to 21 and 22, and gates the
  accumulator pairs' clocks: 6,058 to 4,328 cells in unit synthesis.
* The GFSK path removes the found offset after the discriminator, where
  frequency is additive, instead of rotating every sample: 18,122 to
  10,251 cells.
* The OFDM path shares one complex multiplier between its passes and the
  coefficient squares, narrows the FFT data to 18 bits and uses
  three-multiplier twiddle products: 45,259 to 31,074 cells.

The design is still about 1.5 times the planned cell count. The remaining
ideas (a narrower lane rotation, one reciprocal in place of two dividers in
the OFDM coefficients) each changed near-tie search results or were not
tried.
