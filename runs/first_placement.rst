First placement and trial clock tree
====================================

Run 2d6b625-place placed the full design (127,633 cells, 20,625 flip-flops
as scan twins, 14 SRAMs) on a core of 1,680 x 5,875 um sized for 56%
utilization; the placed utilization with 10 um halos is 57.6%.

Setup at ss in func mode:

======================  =========  ==========  ===================
point                   WNS (ns)   TNS (ns)    failing endpoints
======================  =========  ==========  ===================
before timing repair    -1.76      -271.5      682
after placement         -0.39      -0.77       2
after the trial tree    -0.57      -1.39       --
======================  =========  ==========  ===================

Before repair the worst paths were the capture-to-sequencer handshake
(``u_capture.swap`` to ``u_seq.slot_number``, -1.76 ns, 3.7 mm of die),
trunk stage 3 into lanes 12 to 15 (-1.65 ns), the EVM SRAM's read data
into the shared complex multiplier (-1.16 ns), ``res_ready`` into the skid
register (-1.09 ns) and the end of the compare chain into ``peak``
(-0.97 ns). After repair two reset recovery paths remain, from the one core
reset synchronizer to ``u_bcast.state`` across the die. The fixes go into
the RTL: local reset synchronizers, a pipelined handshake and registers at
the chain's end and the multiplier's input.

The trial tree (the stock builder from the centre mux) gave ``clk_core``
insertion of 5.37 to 6.22 ns at ss, against 4.0 ns, with 14 to 18 buffer
levels. ``clk_smp`` reached 3.03 to 3.36 ns (target 3.5 ns). Of the 19,992
``clk_core`` sinks, 16,700 sit behind 93 clock gates, and the stock tree
pads every branch to the slowest. The planned trunk with the gates at its
taps is the next step. Global routing of that placement overflowed by
26,081 tracks, most of them in the 500 um above the slot buffer. Hold was
not repaired in this run (-0.17 ns after the tree).
