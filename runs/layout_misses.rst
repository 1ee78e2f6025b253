Sign-off misses of the a437d00 layout
=====================================

Run so_t4 is sign-off's lock, antenna, clocks, electrical, slack and drc
checks on the layout of commit a437d00, the first built with the kit's
extraction rules, the fitted wire model, the per-level tree balance and
``and2_0`` kept out. Antenna and drc passed. Four misses were left, each
with its own cause. Run so_t7 is the same checks but drc on the layout of
commit b547fde, which fixes all four.

Port buffer
-----------

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_psel

Placement inserts a buffer on every input port, but the setup repair that
follows removed 4,231 buffers, the one of ``apb_psel`` among them. Placement
and the ECO stage now put a buffer back on every input that meets logic
directly (14 after placement, 3 in the ECO stage of b547fde).

Shift hold at a chain head
--------------------------

::

    fail hold/shift/ss_100C_1v60: -0.10877 ns (at least 0), scan_in[6] to
        u_lane_array.g_lane[3].u_lane.acc_im[23]$_DFF_P_/SCD

The scan inputs are timed against the mean ``scan_clk`` arrival, and the
head of chain 6 sits behind a lane gate and an accumulator gate, 0.69 ns
after it at ss. The flow repairs with the functional constraints, where
``scan_en`` is 0 and this path is not timed. Each ``scan_in`` buffer is now
a ``clkdlybuf4s25_2``, kept from repair, which adds about 0.6 ns at ss to a
path whose setup has 20 ns of input budget. The loading check of the
hand-off views, which drives the ports without slew, later found this 35 ps
short at ss on the b547fde layout, so the ECO stage of commit 0922dba
steps the eight cells up to ``clkdlybuf4s50_2``.

Slew at the far taps
--------------------

::

    fail slew/func/ss_100C_1v60: 11 pins over; worst clk_core_tap7_free1/A
        0.7799 ns (at most 0.75)

Every pin was a head or chain input at the far end of tap 0 or tap 7, each
driven by one clkbuf_16 at the core centre over 2,100 um of met3 and met4.
Pulling the taps in to 1,950 um (so_t5) made it worse, 0.809 ns on 10
pins, because the heads of the outer band then crowded onto the same two
taps. The four taps beyond 1,500 um now have a repeater halfway. The
flow's extraction gives 0.48 ns at the worst tap load.

Clock-pin slew at tt
--------------------

::

    fail slew/func/tt_025C_1v80: 251.96 ps (at most 150),
        u_slot_buffer.u_sram_b2.rd_data[23]$_DFF_P_/CLK; 1504 of 21187 pins over

Two causes. The leaf balance moved 276 leaves up and down in each of its
last rounds, and the state after the last round was never timed again, so
a leaf taken down a size could drive twice the slew that it was checked
at. And groups of up to seven sinks were kept whole whatever their span,
so some SRAM read registers hung on clkbuf_16 leaves over 500 to 770 um
(0.37 to 0.50 ns at ss). Now a leaf goes down a size only below half the
slew limit, every leaf over the limit goes up at the end of the balance
and again in the ECO stage on extracted wires, and a small group may span
300 um at most. so_t5 had the first fix only and left 16 pins (241.6 ps).

Results
-------

==========================  ======================  ======================
item                        so_t4 (a437d00)         so_t7 (b547fde)
==========================  ======================  ======================
port buffers                1 port without          pass
slew at ss                  11 pins, 0.780 ns       pass
hold in shift at ss         -0.109 ns, 2 ends       pass
clock-pin slew at tt        1,504 pins, 252.0 ps    pass
worst setup, any corner     +0.233 ns               +0.360 ns
worst hold, any corner      -0.109 ns               +0.058 ns
clk_core skew at tt         0.682 ns                0.570 ns
clk_core latest at ss       4.663 ns                4.808 ns
==========================  ======================  ======================

The clock figures come from ``make corner-figures`` on each layout. The
repeaters and larger leaves cost 0.15 ns of insertion at ss. so_t7 left
drc out. The whole sign-off of the release judges it on the same layout.
