Hwange-TXA interface
====================

This is what is seen at the ports and registers of ``hwange_txa``. The
function behind it is in *Hwange-TXA specification*.

Ports
-----

Every input is registered next to its pins on its own clock, and every
output comes from a register, except ``res_ready`` (see Result port) and
``apb_psel``, which starts an access in its setup phase through a few
gates so that a failed access can end in the first cycle of its access
phase. ``apb_penable`` is not needed by a slave that holds
``apb_pready`` low until it is done, and is not read.

===============  ===  =====  ========  =========================================
port             dir  width  clock     function
===============  ===  =====  ========  =========================================
``clk_core``     in   1      --        core clock, 103.68 MHz
``rst_n``        in   1      async     core and sample reset, active low
``pclk``         in   1      --        APB clock, 50 MHz
``presetn``      in   1      async     APB reset, active low
``apb_psel``     in   1      pclk      APB select
``apb_penable``  in   1      pclk      APB enable (access phase)
``apb_pwrite``   in   1      pclk      1 for a write
``apb_paddr``    in   12     pclk      byte address, bits [1:0] ignored
``apb_pwdata``   in   32     pclk      write data
``apb_prdata``   out  32     pclk      read data
``apb_pready``   out  1      pclk      access complete
``apb_pslverr``  out  1      pclk      access failed
``clk_smp``      in   1      --        sample clock, 6.912 MHz, with the samples
``smp_valid``    in   1      clk_smp   a sample this cycle
``smp_slot``     in   1      clk_smp   first sample of a slot
``smp_i``        in   16     clk_smp   I, two's complement
``smp_q``        in   16     clk_smp   Q, two's complement
``res_valid``    out  1      clk_core  result word valid
``res_last``     out  1      clk_core  last word of a record
``res_data``     out  32     clk_core  result word
``res_ready``    in   1      clk_core  host takes the word
``scan_clk``     in   1      --        scan shift clock, 25 MHz
``scan_en``      in   1      scan_clk  shift enable
``test_mode``    in   1      static    selects ``scan_clk`` for every tree
``scan_in``      in   8      scan_clk  chain inputs
``scan_out``     out  8      scan_clk  chain outputs (0 in the RTL)
===============  ===  =====  ========  =========================================

Sample port
-----------

A sample is taken on each rising ``clk_smp`` edge with ``smp_valid`` high.
``smp_slot`` counts only with ``smp_valid``. The port accepts samples only
while the sample domain is out of reset; until then they are dropped
without setting ``overflow``. After ``rst_n`` rises, the port takes
samples from the third ``clk_smp`` edge after the second ``clk_core`` edge
that follows the rise. The first slot mark after that starts the first
slot.

Result port
-----------

A word moves on each rising ``clk_core`` edge with ``res_valid`` and
``res_ready`` high. ``res_valid`` does not wait for ``res_ready``. It
stays high and the word stays unchanged until it moves. ``res_ready`` may
change in any cycle; no word is lost or repeated. The port is idle
(``res_valid`` low) in reset.

APB
---

The port follows the AMBA APB protocol with wait states. An access takes
at least five ``pclk`` cycles, from the setup phase to the cycle with
``apb_pready`` high, while it crosses into ``clk_core`` and back.
``apb_pready`` is high for one cycle to end it; ``apb_pslverr`` is valid
with it. ``apb_prdata`` is 0 except in the cycle that ends a read.

An access fails (``apb_pslverr`` = 1, no effect, ``apb_prdata`` = 0) when:

* its address is not in the register map;
* it writes a read-only register;
* the core is in reset, as the ``pclk`` half sees it (up to five ``pclk``
  cycles after ``rst_n`` rises). It then ends in the first cycle of its
  access phase, or at once if it was waiting.

Registers
---------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes.

======  =============  ====  ===========  ====================================================================
offset  name           type  reset        fields
======  =============  ====  ===========  ====================================================================
0x000   ``ID``         RO    0x5458_4131  identification
0x004   ``CTRL``       RW    0x0000_0000  [0] ``enable``, [2:1] ``burst_type``, [7:4] ``ofdm_symbols``
0x008   ``WINDOW``     RW    0x0178_0000  [11:0] ``win_start``, [25:16] ``win_count`` (multiple of 4)
0x00C   ``STATUS``     mix   0x0000_0000  [0] ``overflow`` (W1C), [1] ``busy`` (RO), [2] ``record_lost`` (W1C)
0x010   ``SLOTS``      RO    0            slot marks seen, wraps
0x014   ``SKIPPED``    RW    0            slot marks that started no analysis; a write clears it
0x018   ``LAST_TIME``  RO    0            [11:0] fine timing of the last analysis
0x01C   ``LAST_FREQ``  RO    0            [23:0] fine offset of the last analysis, signed NCO units
======  =============  ====  ===========  ====================================================================

``burst_type`` is 0 for an RFP S-field, 1 for a PP S-field, 2 for an STF
of 64 points and 3 for 128 points. ``ofdm_symbols`` is S, 2 to 9; other
values are taken as 9 above and 2 below. ``win_count`` of 0 is taken as 4.
``record_lost`` is reserved and reads 0. ``busy`` is high from a bank swap
until that slot's record is in the result FIFO, and ``enable`` low alone
does not set it. ``LAST_TIME`` and ``LAST_FREQ`` are loaded when the
search of an analysis ends, before its record is sent.

Configuration is latched at each bank swap. A write that lands in the same
``clk_core`` cycle as the swap takes effect from the next slot.

Simultaneous events
~~~~~~~~~~~~~~~~~~~

============================================  ================================================
case                                          outcome
============================================  ================================================
``STATUS`` write of 1 to ``overflow`` in the  ``overflow`` stays 1 (set wins)
cycle that an overflow is seen
``SKIPPED`` write in the cycle of a skip      ``SKIPPED`` reads 1 afterwards
``CTRL`` or ``WINDOW`` write at a bank swap   the swapped slot uses the old value
APB access at a bank swap                     served normally; the swap is not delayed
full sample FIFO                              the sample is dropped, ``overflow`` is set
                                              (see *Hwange-TXA specification*, Capture)
``res_ready`` held low                        the record waits; up to 10 words can wait (8 in
                                              the result FIFO, 2 at the port), and once a
                                              record does not fit, slot marks are skipped
                                              and counted in ``SKIPPED``
window overrun                                record with ``overrun`` set and no measurement
``rst_n`` during an APB access                the access ends with ``apb_pslverr`` = 1, unless
                                              the core had answered it before the ``pclk``
                                              half saw the reset
``presetn`` during an APB access              the core completes or drops it as a whole
============================================  ================================================

Result record
-------------

One record is sent for each analyzed slot, in order, ``res_last`` on its
last word.

====  =============================================================================
word  contents
====  =============================================================================
0     [31:28] 0xA, [27:26] ``burst_type``, [25] ``edge_first``, [24] ``edge_last``,
      [23] ``overrun``, [22] ``overflow`` seen during the slot, [15:0] slot number
1     [11:0] fine timing ``t``, [27:16] coarse timing (stream samples)
2     [23:0] fine carrier offset, signed NCO units (0.41199 Hz), sign-extended
3     fine peak magnitude
====  =============================================================================

With ``overrun`` set the record ends at word 3. Otherwise the GFSK path
(``burst_type`` 0 or 1) adds:

====  ==============================
word  contents
====  ==============================
4     ``F0``, signed, 6.592 Hz units
5     ``D_run``
6     ``D_alt``
7     ``D_edge``
8     ``drift``
9     [5:0] S-field errors
====  ==============================

and the OFDM path (``burst_type`` 2 or 3) adds:

============  ================================================
word          contents
============  ================================================
4             [3:0] S, [15:8] K
5 to S+3      EVM of data symbols 1 to S-1, Q16
S+4 to S+K+3  EVM of subcarriers ``-K/2 .. -1, 1 .. K/2``, Q16
============  ================================================

The slot number is the value of ``SLOTS`` after the slot's mark, modulo
2^16.
