clk_core tree attempts
======================

The ``clk_core`` targets are an insertion of 4.0 ns and a skew of 0.6 ns
at ss, tt and ff in func mode, with the SRAM clock pins counted. The
frozen design missed both at ss with the first tree (run 1d5a200-signoff2,
4.589 ns and 1.330 ns). Four structures and a set of routed fixes were tried
on the same frozen RTL and floorplan. Each was judged at the clock tree stage first and routed
only when it looked better there. The figures come from ``make
corner-figures`` on the stage named, one corner a session. Skew is taken
between the earliest early arrival and the latest late arrival, with the
5% derate.

Attempts
--------

(a) Stock builder below an own trunk (run 1d5a200, the layout of the
    first whole sign-off). The root mux drives eight tap drivers at the
    core centre, the gates move to the taps, and the stock builder works
    on each gated net alone. Small trees came out up to 1 ns early and
    were padded with clkbuf_4 stages of 0.3 ns each.

(b) Stock builder over the whole clock (trial ``exA``, flow of commit
    a939073 with the own trunk taken out and ``-max_skew 0.25``). The
    builder reached the gates first and padded their branches. It was
    stopped at the clock tree stage with 6.15 to 6.36 ns of latency at ss.

(c) Equal depth below every head (run 94d31d8-eco). Every sink below a
    head, clock gates and fork buffers included, passes the same number
    of cells, with levels of clkbuf_16 twigs and clkbuf_8 leaves sized
    from the sink density. Heads that end early get a delay chain at
    their input. This cut the skew at tt and ff, but the leaves were too
    weak after routing. Sign-off failed the clock-pin slew at tt (233.9
    ps against 150 ps on 2,994 pins) and eight delay cells at the ends of
    the tap nets (0.86 ns of slew at ss).

(d) Balance level by level (run a437d00-eco). The heads, then the cells
    directly below them, then the leaves are balanced in turn, chains by
    the delay ladder and leaves by size under a slew limit of 0.23 ns.
    The tree nets above the leaves are routed on met3 and met4. Measured
    with the flow's old pattern rules (the same layout before commit
    fb3e35e) this gave 4.259 ns and 1.020 ns at ss. The figures below
    come from the kit's extraction rules, which sign-off uses, and they
    are higher.

(e) Routed slew fixes (run b547fde-eco). The release run 0922dba-release
    keeps this tree and its figures. Structure (d) with a repeater halfway on the four
    taps beyond 1,500 um, leaves sized down only below half the slew limit
    and sized up again on the extracted wires in the ECO stage, and small
    leaf groups held to 300 um. It was made for sign-off's slew checks,
    which it passes (``runs/layout_misses.rst``), and it lowered the skew
    at every corner.

A further trial stepped the last cell of every chain along the delay
ladder again in the ECO stage, on the extracted wires, toward the same
quantile as in the tree stage. It moved 17 head chains and 130 chains
below them, and the latest sink at ss rose from 4.631 to 5.182 ns with
the skew from 1.116 to 1.170 ns (layout build/t6 on the flow between
commits d34d90c and b547fde), so it was dropped.

Figures
-------

======  ============  ===============  ===============  ===============
run     stage         ss late / skew   tt late / skew   ff late / skew
======  ============  ===============  ===============  ===============
(a)     6_final       4.589 / 1.330    -- / 0.784       --
(b)     4_cts         6.36 / --        --               --
(c)     7_eco         4.251 / 1.244    2.419 / 0.707    1.658 / 0.489
(d)     7_eco         4.663 / 1.289    2.521 / 0.682    1.667 / 0.456
(e)     7_eco         4.808 / 1.059    2.611 / 0.570    1.712 / 0.383
======  ============  ===============  ===============  ===============

Rows (a) and (c) were measured with the platform's pattern rules, and rows
(d) and (e) with the kit's rules. ``clk_smp`` stays within its 3.5 ns in every
run (2.149 ns at ss in (e)).

Cause
-----

The stage budget of (d) at ss (``make clock-budget``, on 7_eco)::

    latest sink, 4.663 ns, u_lane_array.g_lane[2].u_lane.chain_out[22]
      0.257  mux2_8 at the pin, 830 um to the centre
      1.108  clkbuf_16 tap driver, 943 um of tap net
      1.798  clkdlybuf4s25_2 balance chain
      2.419  sdlclkp_4 lane gate
      2.877  clkbuf_2 balance chain at the fork
      3.178  clkbuf_16 fork, then two levels of clkbuf_16
      4.208  clkbuf_16 leaf driver, 176 um to 19 sinks
    earliest sink, 3.375 ns, u_slot_buffer.u_sram_a3.rd_data[13]
      1.003  clkbuf_16 tap driver, 1,206 um to a free head
      1.647  clkdlybuf4s15_2 chain, free head, one twig
      3.036  clkbuf_2 leaf (smallest size), 8 sinks

The trunk alone takes 1.69 to 2.15 ns to the heads at ss, and a gate with
three levels below it takes another 2.2 ns, so the latest head cannot
end before about 4.3 ns with this trunk. The 44 heads end between 4.228 and 4.663 ns
before the leaves are counted. The chains that balance them were sized
on the placement estimate at the clock tree stage, and after routing the
latest sink lies behind two chain cells (1.08 ns) that were meant to
delay an early head. Of the 1.289 ns of skew at ss, 0.36 ns is the derate
and 0.93 ns the spread of late arrivals. The heads' window after routing
makes 0.44 ns of that spread, and the rest lies inside the larger trees,
where some leaves are early even at their smallest size (the SRAM read
registers beside their macro).

What remains
------------

Reaching 4.0 ns at ss would need a trunk of about 1.2 ns to every head,
which a single stage from the centre cannot give over 2.1 mm, and trees
one level shallower below the largest gates. Balancing the chains again
on the routed parasitics made both figures worse (the trial above).
``clock-targets`` stays a pending row with the figures of (e). In (e) the
latest sink moved to a GFSK register in the far north, behind a repeated
tap and a fork net of 1,745 um (``doc/physical_plan.rst``, section
Clocks).
