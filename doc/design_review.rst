Hwange-TXA design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan later added cases
R1 to R5. Each row gives the failing case, its severity, what the design
does about it, and the testbench run or flow run that covers it. Run names
are the testbench's ``+test=`` values and the flow's make targets.

Plan review
-----------

=====  ============================================================  ========  ===============================================  =============================
 #     failing case                                                  severity  fix                                              covered by
=====  ============================================================  ========  ===============================================  =============================
1      The 512x32 SRAM has port 0's clock, enables and upper         high      Columns are turned so that ``clk0`` faces the    ``check-floorplan``, routed
       address bits on its west edge and port 1's on its east        spine, and each is set in from the core edge by  run with no open
       edge. Columns flush with the core edge leave one group        a placement-blocked routing strip of 25 um or
       unreachable.                                                  more.
2      A real sign template against the complex GFSK preamble        high      Complex sign template, term ``+/-I +/-Q``.       ``workload``, ``templates``
       cancels, so the peak picks noise.
3      A window of 720 offsets lets a P32 burst found at offset      medium    Window by register; a span past the slot sets    ``window``
       600 end past sample 2,880; the drift fit reads samples that             ``overrun`` and no measurement is made.
       were never written.
4      The decimator sat at the north end, past the lanes, so no     high      The decimator is in ``bcast`` at the trunk's     ``workload`` (STF at 64 and
       lane received the STF stream, and the STF search was not                source and reads two or four samples a cycle;    128 points)
       budgeted.                                                               the STF search is budgeted.
5      Only the coarse winner reached the paths, leaving up to       medium    Fine sub-pass at 0.48 kHz; common phase per      ``fine``
       3.6 kHz of offset and an EVM floor near 24%.                            OFDM symbol.
6      ``rst_n`` alone cleared one bridge toggle and not the         high      Four-phase handshake; each half applies the      ``reset_core``, ``reset_apb``
       other, so the core repeated or lost a write.                            other domain's reset synchronously; the pclk
                                                                               half answers with ``apb_pslverr`` while the core
                                                                               is in reset.
7      The lane estimate is optimistic, and "nearest 85,000 cells"   medium    LANES stays 16 (see R3); the lane is made        first synthesis in runs/,
       could pick 10 lanes and two passes.                                     economical first.                                ``workload``
8      A registered ``res_ready`` loses or repeats a word when       medium    ``res_ready`` drives the output register's load  ``backpressure``
       ready drops.                                                            and the skid select directly.
9      With ``clk_core`` stopped, the sample domain left reset and   medium    The sample domain is released after the core;    ``late_clock``
       filled the FIFO while its reader was held.                              a full FIFO drops samples and sets
                                                                               ``overflow``.
10     The far sinks of ``clk_core`` are about 4.9 mm from the       medium    Trial tree after the first placement; the        ``cts`` (trial tree report)
       west pin, so insertion at ss may exceed 4.0 ns.                         trunk is redesigned if it reads over 3.5 ns.
11     Chain 7 began on a ``pclk`` flop, outside sign-off's          medium    Every chain begins and ends on ``clk_core``      scan shift simulation, sign-off
       window around the mean arrival in shift.                                flops beside the east pins, with lockup latches  ``clocks`` in shift
                                                                               at each change of tree.
12     SRAM address and mask pins allow 0.04 ns of slew, which no    medium    A max transition in the SDC, a run-time Liberty  sign-off ``electrical``
       cell meets, so repair stops.                                            copy for repair, the pins listed as macro pins.
=====  ============================================================  ========  ===============================================  =============================

Second reading
--------------

=====  ============================================================  ========  ===============================================  =============================
 #     failing case                                                  severity  fix                                              covered by
=====  ============================================================  ========  ===============================================  =============================
R1     A handset sends the inverse S-field, whose waveform is the    high      Three selections: RFP S-field, PP S-field (Q     ``templates``
       conjugate of the RFP one; with one legacy template it                   signs inverted) and the STF, latched per slot.
       cannot be found.
R2     ``presetn`` alone in mid-write can load some bits of a core   high      Four-phase handshake, held address and data      ``reset_apb``
       register and not others, or fake a new request.                         without reset, the write done as a whole in one
                                                                               ``clk_core`` cycle, each half applying the other
                                                                               reset synchronously.
R3     Choosing LANES by cell count can pick 15 lanes and two        medium    LANES stays 16; the lane's logic is reduced      first synthesis in runs/,
       passes, losing every second slot.                                       first; the throughput goals stand.               ``workload``
R4     A host stall across a bank swap lets the next slot's OFDM     medium    An analysis starts at a swap only after the      ``stall``
       run overwrite the EVM SRAM under a record that is still                 previous record has left the result memories;
       being sent.                                                             otherwise the slot is skipped and counted.
R5     A burst that starts before the window is measured at the      medium    ``edge_first`` flags a peak on the window's      ``window``
       window's first offset without a flag.                                   first offset; the fine sub-pass stays in the
                                                                               window.
=====  ============================================================  ========  ===============================================  =============================
