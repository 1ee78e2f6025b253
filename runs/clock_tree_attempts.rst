clk_core tree attempts
======================

The ``clk_core`` targets are an insertion of 4.0 ns and a skew of 0.6 ns
at ss, tt and ff in func mode, with the SRAM clock pins counted. The
frozen design missed both at ss with the first tree (run 1d5a200-signoff2,
4.589 ns and 1.330 ns). Four structures and a set of routed fixes were tried
on the same frozen RTL and floorplan, then a clock floorplan (release
1.3), and release 1.4 merged the nested gates in the RTL and met both
targets at every corner (section Release 1.4 attempts). Each was judged at the clock tree stage first and routed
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

Release 1.1 attempts
--------------------

The trials below were made on the placement of the release layout
(commit 9755b46, rebuilt from a clean build folder) and judged at the
clock tree stage with the placement estimate, one corner a session
(``scripts/corner_figures.tcl``) and ``make clock-budget`` at ss. The
release tree reads 4.813 ns and 0.981 ns at ss on that stage, within
0.005 ns of its routed figures. The new tree is in commit 1bbe593, and
commit f698653 takes the release tree back.

(f) Gate copies below repeated lines. Every sink passes an end driver, a
    twig and a leaf below its tap. A clock gate on the root is copied
    once for each twig group (same GATE and SCE nets), and a nested gate
    once for each leaf group, where it drives its registers directly, so
    that no gate drives a wire across its unit. Four variants were built:

    * f1, the release trunk (tap drivers at the core centre), end drivers
      of six twigs at the taps, twigs of eight within 250 um;
    * f2, a line of its own from the root mux for each tap (a driver
      beside the mux, clkbuf_16 repeaters at most 800 um apart), the
      ungated leaves below y 2,600 hung on the end drivers, balance bottom
      up (leaves, twigs under each end driver, end drivers);
    * f3, commit 1bbe593, twigs of four within 200 um and end drivers of
      eight placed halfway toward their twigs;
    * f4, f3 with the outer taps at their band middles.

(g) The ``clk_core`` pin moved up the west edge to y 3,900, the middle of
    the register area above the slot buffer, with the root mux beside
    it, on tree f3. Floorplan and placement were redone for it.

The nested gates were not merged into their parents in the RTL. In the
budgets of the release tree and of f2 the latest register sits behind the
GFSK gate alone, not behind a nested gate, so one gate level less there
would not move the latest sink, and the frozen RTL stays as it is.

An H-tree with a clkbuf_16 on each branch of each level was estimated in
a scratch session before (f). It reached its 16 central ends at 2.95 ns
at ss, which leaves about 4.3 ns at the registers. It was not built
further, and its script was not kept.

=========  ===============  ===============  ===============
trial      ss late / skew   tt late / skew   ff late / skew
=========  ===============  ===============  ===============
release    4.813 / 0.981    2.773 / 0.609    1.912 / 0.441
f1         4.851 / 0.968    2.755 / 0.579    1.896 / 0.419
f2         4.730 / 1.036    2.716 / 0.626    1.875 / 0.453
f3         4.996 / 1.082    2.846 / 0.643    1.944 / 0.451
f4         5.079 / 1.111    2.917 / 0.674    2.003 / 0.475
g          4.469 / 1.037    2.599 / 0.663    1.799 / 0.489
h          6.494 / 1.111    3.750 / 0.641    2.587 / 0.441
=========  ===============  ===============  ===============

All figures are at the clock tree stage (4_cts). Tree f3 without its
balance steps ends its latest register at 4.714 ns at ss, so the
balance itself adds up to 0.3 ns there.

What the budget shows
~~~~~~~~~~~~~~~~~~~~~

The stage budget of the latest sink of (g) at ss, a slot buffer write
register in the lowest row::

    0.209  mux2_8 at the pin (y 3,898)
    0.724  clkbuf_16 line driver beside the mux
    1.165 to 2.542  four repeaters, 780, 764, 779 and 789 um
    3.168  clkbuf_16 end driver, 1,335 um of tap net to it
    3.841  delay cell and leaf, 1,197 um of end net
    4.469  register

and that of f2's latest unbalanced sink, a GFSK register at y 5,481::

    0.302  mux2_8 at the pin (y 3,055)
    0.872  clkbuf_16 line driver beside the mux (the mux drives eight)
    1.322 to 2.212  three repeaters, 806, 719 and 728 um
    2.828  clkbuf_16 end driver, 858 um of tap net with 16 loads
    3.438  sdlclkp_4 gate copy, 890 um of end net
    4.161  clkbuf_16 leaf, the gate copy drives 228 um and six leaves
    4.640  register

A repeated clkbuf_16 line costs 0.45 ns for each 750 um at ss on the
placement estimate, about 0.6 ns/mm. The farthest registers lie 3.1 mm
of line (north) and 3.7 mm (south) from a pin at the middle of the west
edge, and about 2.6 and 4.5 mm from a pin at y 3,900. The pin and the
mux take 0.7 to 0.9 ns before the first line cell, and the end driver,
the twig and the leaf below a tap take at least 0.45 ns each. With the
pin at the middle this gives about 0.8 + 1.9 + 1.35 = 4.05 ns for the
far north registers before any balance, and moving the pin trades the
north for the south. The skew then comes from the balance: after it the
late arrivals still spread over 0.58 to 0.69 ns in every trial, so the
skew with the derate stays near 1.0 ns.

A copy of a clock gate also needs the equivalence proof to pair it. On
the routed release netlist with the GFSK gate and one accumulator gate
copied, the proof with the project's present job left the GFSK copy
unpaired and ended undecided after its 1,800 s budget. The job has a
setting that lets registers take copies of clock gates, and sign-off's
own equivalence and frozen-design checks accept cloned gates, but neither
was run on a copied tree.

(h) The stock tree builder over the twig level of (f3), with the gate
    copies, the twigs and the leaves of (f3) kept and the trunk, taps and
    end drivers left out. It built eleven levels of buffers from the mux
    to the SRAM clock pins in the lowest row.

What remains
------------

None of the trials reached 4.0 ns or 0.6 ns at ss. The release tree (e)
stays. No trial has more than 0.03 ns less skew at any corner, the lower
insertion of (g) comes with more skew and a moved pin, and the gate copies
of (f) and (g) have not been through an equivalence proof that pairs them. Reaching the target would
need about 1.2 ns of trunk to every head, which the distances above do not
allow at 0.6 ns/mm, a tree one level shallower below every head, and a
balance that leaves under 0.25 ns of spread. Balancing the chains again
on the routed parasitics made both figures worse (the trial above).
``clock-targets`` stays a pending row with the figures of (e). In (e) the
latest sink moved to a GFSK register in the far north, behind a repeated
tap and a fork net of 1,745 um (``doc/physical_plan.rst``, section
Clocks).

Release 1.2 attempts
--------------------

From release 1.2 the clock figures follow the definition in the
specification (section Clocks, resets and modes): propagated arrivals
without the derate, insertion the latest arrival at any register, latch
or SRAM clock pin, skew the latest minus the earliest. The figures above
this section were taken with the derate and are left as they were
measured.

The release tree restated
~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of run a47e23b-release (``scripts/corner_figures.tcl``, one
corner a session, routed and extracted):

========  ===================  ===============  ==================================
corner    insertion, skew      derated late,    timer's worst skew with
          (ns)                 early (ns)       common-path credit, setup / hold
========  ===================  ===============  ==================================
ss        4.584, 0.639         4.814, 3.749     2.658 / 2.083
tt        2.486, 0.335         2.610, 2.043     1.577 / 1.105
ff        1.633, 0.219         1.715, 1.343     1.131 / 0.702
========  ===================  ===============  ==================================

The tree still misses both targets at ss, since its late arrivals alone
spread over 0.639 ns, so the new definition moves no verdict of release
1.1. The timer's figure includes the 0.3 ns setup uncertainty and the
clock-gate enable checks, whose capture pin is the gate's clock pin and
lies well ahead of the registers, so it is far larger than the spread of
the register arrivals.

Inverter trees
~~~~~~~~~~~~~~

Every tree of releases 1.0 and 1.1 was built of clkbuf_16 stages. A
rough reading of the ss Liberty gives clkinv_16 about 0.10 ns at a light
load and 0.7 ns/pF, against 0.26 ns and 1.0 ns/pF for clkbuf_16, so a
line of inverters about 1 mm apart was expected near 0.3 ns/mm. Five trees
of inverters were built on the release placement, each rebuilt from the
floorplan and routed to the ECO stage (5 minutes on 8 threads), and
judged on the routed layout as well as at the clock tree stage. All keep
the release root mux at the pin, the ``clk_smp`` and ``pclk`` trees and
the repair steps. Below the spine every gate on the root is copied once
for each head group in a half band and every nested gate once for each
leaf group, with the same enable and test enable nets.

(i1) A binary spine: an inverter beside the mux, a line to the core
     centre, then halves with a repeater at their middle and quarters,
     whose nodes drive the two drivers of each of 16 bands. Heads of up to
     10 loads within 300 um, nested copies and leaves of up to 28 sinks
     within 150 um, early heads delayed toward the 95th percentile.

(i2) The mux drives the line to the centre itself, and the spine halves
     down to pairs of bands (16 spine cells), with heads of up to 8 loads,
     leaves of 24 within 120 um and nested copies of 12 within 80 um.

(i3) (i2) with the early heads delayed only toward the median.

(i4) A fishbone: clkinv_16 repeaters every 700 um north and south of the
     centre along the centre line, with each band's drivers on the line
     where it passes the band, an inverter or a buffer by the polarity of
     that segment, and delay chains at the band drivers instead of the
     heads.

(i5) (i4) with clkinv_16 and clkbuf_16 band drivers, a level of clkbuf_16
     twigs of up to 8 heads within 300 um below them, and heads of up to 6
     loads within 150 um. This tree is commit cd5d48d, and commit 38d60cb
     takes the release tree back.

==========  ====================  ===============  ===============  ===============
tree        4_cts, ss             7_eco, ss        7_eco, tt        7_eco, ff
            insertion / skew      ins. / skew      ins. / skew      ins. / skew
==========  ====================  ===============  ===============  ===============
release                           4.584 / 0.639    2.486 / 0.335    1.633 / 0.219
i1          4.845 / 0.608         5.147 / 0.653    2.840 / 0.365    1.908 / 0.256
i2          5.126 / 0.527         5.342 / 0.698    2.960 / 0.413    1.983 / 0.286
i3          5.034 / 0.772         5.269 / 1.051    2.883 / 0.552    1.906 / 0.344
i4          5.145 / 1.088         5.621 / 1.457    2.969 / 0.698    1.909 / 0.407
i5          4.673 / --            4.781 / 1.137    2.604 / 0.584    1.760 / 0.394
==========  ====================  ===============  ===============  ===============

All figures are in ns, without derates. For (i5) the clock tree stage
was traced by ``make clock-budget`` alone, whose latest sink gives the
insertion, and its skew there was not measured. In every trial setup and hold
closed at the ECO stage except (i4), which left 38 ps of hold at ss and
43 ps at ff, and the cell area stayed within 0.2% of the release layout.

What the budget shows
~~~~~~~~~~~~~~~~~~~~~

The routed stage budget of (i2) at ss, its latest register, a trunk
register of the lane array at y 3,286::

    0.238  pin to root mux
    0.985  mux2_8 and the 934 um line to the centre
    1.601  centre inverter, two branches of 742 um
    1.984  repeater, 743 um
    2.394  half node, two branches of 742 um
    2.764  quarter node, two branches of 368 um
    3.099  eighth node, 410 um to four band drivers
    3.687  band driver, 1,090 um to 29 heads
    4.816  delay chain of 1.13 ns on an early head
    5.342  head, leaf and register

and that of (i5) at ss along its north line, to the band driver of the
farthest band::

    0.238  pin to root mux
    1.110  mux2_8 and the 934 um line to the centre
    1.630  centre inverter, 370 um each way and six band drivers
    1.975 to 2.542  three repeaters, 750, 746 and 732 um
    2.786  last repeater, 341 um to the band drivers at y 5,707

The measured inverter stage on the routed spine costs 0.27 to 0.38 ns
for 740 um with one load, about 0.45 ns/mm, and a node that drives two
branches 0.41 to 0.62 ns. A binary spine (i2) reaches its band drivers
after six inverters, at 3.0 to 3.1 ns. The fishbone (i5) reaches the far
band at 2.79 ns and the nearest at about 1.63 ns, a gap of 1.15 ns that
its band chains must take up. Below the spine every sink still passes a
band driver, a head and a leaf, and gated lane registers a gate copy and
a nested copy, which costs 1.5 to 2.2 ns at ss: a band driver on a wire
of 1 mm with 30 heads took 0.6 to 1.9 ns, a gate copy that drives several
loads 0.6 to 1.0 ns, and a leaf 0.3 to 0.5 ns. The far bands therefore end
near 4.3 ns at best, and the chains that delay the near bands were sized
on the placement estimate. After routing the chained bands became the
latest sinks of (i5) and (i4), as the chained heads had in release 1.0.
The release tree reaches its latest gate at 2.36 ns with three
clkbuf_16 stages (the mux into eight tap drivers at the centre, a tap
line of 939 um and a repeater over 1,053 um), which no inverter spine
matched.

The equivalence proof of the routed netlist of (i4), with 505 copies of
92 gates, ended undecided (exit 2) with the project's job after 785 s,
and also with the checker's setting that lets registers take copies of
clock gates, which it allows only with registers paired one to one and
which left 252 copies without a partner. The same setting changed nothing
on the release netlist, which proved in 62 s. A copied tree would need a
proof that pairs the copies before it could be adopted.

With the release placement and the pin at the middle of the west edge,
the far north registers lie about 3.7 mm of path from the pin. No
structure tried reached them in under 4.2 ns at ss, and the release tree
keeps the lowest insertion and skew of all. ``clock-targets`` stays a
pending row with the figures of the release tree.

Release 1.2 moved the route stage's setup repair ahead of global routing
(``doc/physical_plan.rst``, section Route and finish), which leaves most
registers at their synthesized size. With the same tree the release
layout (run 70213d7-release) reads 4.478 ns and 0.563 ns at ss, 2.424 ns
and 0.283 ns at tt and 1.594 ns and 0.186 ns at ff, so the skew now meets
0.6 ns at every corner and the insertion at ss stays 0.5 ns over.


Release 1.3 attempts
--------------------

Release 1.3 changed the floorplan for the clock instead of the tree alone
(``doc/physical_plan.rst``, section Clock floorplan): ``clk_core`` at y
3,600 um on the west edge, a region for each north unit held through the
timed placement pass, every root gate at the centre of its registers, and
a tree from a node on the centre line at the pin's height, with a line of
clkinv_16 down the spine to a tap at every SRAM row and another up the
centre line to the north heads. The flow is commit e941338, and commit
d115f3e takes the release 1.2 flow back. Each arrangement was judged at the
clock tree stage on the placement estimate, one corner a session
(``scripts/corner_figures.tcl``) with ``make clock-budget`` at ss, and the
best were routed to the ECO stage. All figures are in ns, without
derates.

(j1)  The unit regions, removed before the timed pass as in release 1.2,
      and four band taps at the node. The timed pass drew a lane 0
      register 2.8 mm south, and its branch was the latest sink.

(j2)  The regions hold the timed pass, which keeps no buffer or size. Every
      root gate's registers then lie within 829 um (the lanes) and 736 um
      (the OFDM datapath).

(j3)  A tap driver at the node for every group of four heads, 16 loads on
      the mux. The mux stage grew by 0.19 ns.

(j4)  Groups of up to 10 heads within 1,000 um, and groups cut along
      their longer side into whole groups of the limit, so leaves and
      twigs come out nearly full (1,177 tree cells against 1,515).

(j5)  (j4) with a tap of its own for a head of more than 1,000 sinks.

(j6)  (j5) with groups of 6 within 700 um.

(j7)  (j5) with every leaf at clkbuf_16 before the balance.

(j8)  (j7) with the free north registers in groups within 300 um. With
      600 um the OFDM macros' clock pins sat behind a head 1,646 um away.

(j9)  (j8) with row leaves within 400 um and up to 16 on a row tap, which
      takes a level of twigs out of every row.

(j10) (j9) with the pin at y 3,400.

(j11) (j9) with the core reset synchronizer and its gate at the centre of
      their loads.

(j12) (j9) with the line of clkinv_16 up the centre line, a point every
      500 um, on the placement of (j2).

(j13) (j12) on the placement of (j11).

(j14) (j13) with the gate's own registers beside its nested gates, with
      no fork.

(j15) (j13) with leaves of up to 20 sinks.

(j16) (j13) with heads balanced toward their 90th percentile, not the
      95th; commit e941338.

(j17) (j16) with leaves of up to 20 sinks.

(j18) (j16) balanced toward the 85th percentile.

(j19) (j16) with every chain stepped again along its ladder on the global
      routes in the route stage.

(j20) (j16) with taps of up to 3 heads.

(j21) (j20) within 400 um.

(j22) (j16) with the head chains stepped again on the extracted wires in
      the ECO stage. After the first round of swaps (36 of 54 chains) the
      extraction refused the layout (RCX-0577, 67 faults), because the new
      masters' pins touch the old wires. A balance on extracted wires
      therefore needs a route between rounds, and it was not pursued.

=======  ===============  ===============  ===============  ===============  ===============  ===============
trial    4_cts, ss        4_cts, tt        4_cts, ff        7_eco, ss        7_eco, tt        7_eco, ff
=======  ===============  ===============  ===============  ===============  ===============  ===============
j1       4.631 / 0.615    2.535 / 0.381    1.638 / 0.241
j2       4.314 / 0.443    2.362 / 0.250    1.575 / 0.203
j3       4.412 / 0.392    2.462 / 0.267    1.639 / 0.213
j4       4.321 / 0.382    2.434 / 0.258    1.630 / 0.205
j5       4.401 / 0.398    2.436 / 0.249    1.617 / 0.194
j6       4.396 / 0.389    2.454 / 0.233    1.632 / 0.190
j7       4.404 / 0.402    2.457 / 0.262    1.627 / 0.195
j8       4.154 / 0.382    2.333 / 0.242    1.560 / 0.208
j9       4.134 / 0.385    2.319 / 0.229    1.562 / 0.210
j10      4.170 / 0.387    2.390 / 0.319    1.608 / 0.258
j11      4.138 / 0.359    2.295 / 0.191    1.545 / 0.182
j12      4.012 / 0.382    2.262 / 0.233    1.509 / 0.188
j13      3.992 / 0.387    2.235 / 0.212    1.501 / 0.183    4.494 / 0.737    2.422 / 0.319    1.602 / 0.188
j14      4.070 / 0.465    2.247 / 0.256    1.502 / 0.207
j15      4.013 / 0.320    2.235 / 0.207    1.513 / 0.191
j16      3.954 / 0.411    2.224 / 0.271    1.483 / 0.208    4.504 / 0.733    2.447 / 0.376    1.606 / 0.233
j17      3.967 / 0.442    2.230 / 0.298    1.481 / 0.217
j18      3.954 / 0.502    2.224 / 0.302    1.483 / 0.225
j19                                                         5.016 / 1.241    2.720 / 0.640    1.790 / 0.399
j20      4.217 / 0.590    2.368 / 0.349    1.584 / 0.261    4.523 / 0.640    2.486 / 0.346    1.663 / 0.261
j21      4.268 / 0.547    2.400 / 0.328    1.605 / 0.250    4.548 / 0.618    2.504 / 0.321    1.677 / 0.243
=======  ===============  ===============  ===============  ===============  ===============  ===============

Each pair is insertion / skew. Setup and hold closed at the ECO stage in
every routed trial (j16: setup met at every corner, hold +0.338 ns at ss,
+0.173 at tt, +0.088 at ff in the flow's extraction).

What the trials show
~~~~~~~~~~~~~~~~~~~~

The regions did what the floorplan asked of them: with the timed pass held
in them, the GFSK gate's registers came into 461 x 462 um and the OFDM
datapath's into 736 x 402 um (table in ``doc/physical_plan.rst``, section
Clock floorplan). At the clock tree stage the latest heads before any
balance were then the GFSK gate (4.151 ns in j16), the tap of SRAM row 1
(4.096 ns) and the OFDM datapath gate (3.931 ns), and the line of
inverters up the centre line took 0.12 ns off the insertion against taps
of clkbuf_16 from the node with repeaters (j12 against j9).

The placement estimate did not hold once routed. In j16 the heads on the
node's tap drivers, each with eight or nine gates or free heads on about
1 mm of net, arrived 0.44 to 0.59 ns later in the extracted layout than on
the estimate, while the line stages and the single-load taps moved by 0.1
to 0.2 ns. The chains that the balance had put on those heads stayed, so
the latest sink became a lane trunk register behind a free head with
1.35 ns of chain (``doc/physical_plan.rst``, section Clock floorplan).
Stepping the chains again on the global routes (j19) made it worse, as
the same step on the extracted wires did in release 1.0: the global routes
give every short net at least a gcell of wire, and the chains below the
heads rose toward a higher target. Taps of three heads (j20, j21) brought
the routed skew to 0.618 to 0.640 ns but the insertion stayed above
4.5 ns.

With the floorplan at global route the overflow fell from 4,067 to 2,398
tracks, 2,058 of the 2,301 listed gcells in the lanes' band. The worst
setup path at the clock tree stage had +0.421 ns (a GFSK CORDIC register),
against +0.248 ns on the release layout.

The core reset synchronizer and its test-mode gate, placed at the centre
of their loads in j11 and later trials, reach the slot buffer's own
synchronizer through 13 buffers with +5.001 ns of recovery slack at ss
(j16, flow's extraction), against 30 buffers that ran north to the lanes
and back with +1.016 ns on the release layout. It was taken back with the
floorplan, because it changes the layout.

What limits the insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

This floorplan was the fourth attempt at the ss insertion, after the
buffered trees of release 1.0, the repeated lines and gate copies of
release 1.1 and the inverter trees of release 1.2. None routed better than
the release 1.2 tree (4.478 ns and 0.563 ns), which stays. At ss every
gated register passes, below the mux, a node or point driver, its gate,
a nested gate or fork, a twig and a leaf, each 0.4 to 1.0 ns, so the GFSK
and lane registers come to about 4.2 ns before any balance on the
placement estimate and later once routed; the far north distance itself
is no longer the limit. Routed and extracted, the latest sinks below the
heads that the balance left without a chain in j16 end at 4.202 ns (GFSK),
4.031 ns (OFDM datapath), 4.028 ns (row 1) and 4.006 ns (row 0), so even a
balance on the extracted wires would leave the insertion near 4.2 ns. A shallower tree needs the nested gates merged
into their parents in the RTL, which is frozen, and a balance that works
on extracted wires.

Release 1.4 attempts
--------------------

Release 1.4 merged the nested clock gates in the RTL (commit cbd1b52), so
that no register sits behind two gates, and built the tree on the clock
floorplan of release 1.3. It was the fifth attempt at the ss insertion.
The budget came first (``doc/physical_plan.rst``, section One gate level):
3.36 ns at the latest class with a spread of 0.39 ns on the clock
floorplan, and 4.41 ns on the release 1.2 floorplan, whose GFSK and OFDM
datapath registers spread over 1.3 to 1.6 mm. The mux row was priced by
two runs of trial j16 on the frozen RTL with only the mux row changed:

(k0) A clkinv_16 beside the mux2_8, which drives the node (run
     e941338-k0). The mux2_8 took 0.43 ns into the one inverter.

(k1) The mux2_8 replaced by an inverting mux2i_4 with a clkinv_16 beside
     it (run e941338-k1): 0.72 ns from the mux input to the node against
     1.01 ns, and every stage on the node faster for the sharper edge.

The trials below ran the merged RTL of cbd1b52 with the flow of commit
eff7f89 or a variant of it, from the floorplan, in build folders outside
the repository with 6 to 8 pinned threads. The head table is ``make
head-estimate``: every head's routed arrival at ss against the clock tree
stage's estimate.

(m1) The lanes on the first inverter of the south line, and a twig level
     more in every slot buffer row. The lane taps doubled that inverter's
     delay, and row 0's far SRAM clock pins ended 1.1 ns after their row
     tap.

(m2) The lanes on a clkbuf_16 of their own at the node, the rows without
     the extra level, and the tree's own nets estimated with factors from
     the capacitance ratios of k1. Rows were estimated 0.10 to 0.14 ns
     late, since the south line kept its estimate.

(m3) (m2) with the factors of k1 and m2 together and the south line left
     as estimated. The stages were then estimated 0.02 to 0.05 ns slower
     than routed.

(m4) (m3) with the factors fitted to m3's stage delays. Lane tap nets of
     ten heads were routed up to 2.2 times their half perimeter through
     the lanes' band and left their heads up to 0.27 ns late.

(m5) (m4) with the heads balanced again in the ECO stage on the extracted
     wires, chains added where a head had none, and one incremental route.

(m6) (m5) with two rounds, a route and a new extraction between them, the
     second round moving chain cells only. The top step of the delay
     ladder, from clkdlybuf4s25_2 to clkdlybuf4s50_2, is 0.43 ns, so the
     heads that the balance took up to the 90th percentile ended up to
     0.2 ns past it, and the insertion rose.

(m7) (m4) without the ECO balance, with the lane taps held to five heads
     within 500 um.

(m8) (m7) with the node and lane driver factors fitted to m3 and m7
     together; the flow of commit eff7f89. Its record run eff7f89-release
     failed sign-off's clock-pin slew at tt (227.76 ps against 150 ps on
     104 pins), behind row leaves whose small groups spanned 750 to 850 um.

(m9) (m8) with row leaves within 200 um and up to 24 on a row tap; the
     flow of commit c4acbf8. Its record run c4acbf8-release failed the
     clock-pin slew at tt again (166.34 ps on 61 pins), behind clkbuf_16
     leaves of 26 to 28 sinks in the OFDM datapath and the lanes, and the
     electrical slew at ss (0.92 ns at the inputs of row 1's 22 leaves,
     which one row tap drove over 2 mm).

(m10) (m9) with at most 20 sinks on any leaf; the flow of commit 30a370b,
     whose record run was stopped once c4acbf8-release had shown the row
     tap's slew, since m10 has the same rows.

(m11) (m10) with up to 12 cells on a row tap, so the rows take a twig
     level, and the ECO stage sizing up weak chain cells (row 4's tap input
     read 0.77 ns of slew behind a clkbuf_1). Row 1 became the latest sink
     at 3.897 ns with 0.585 ns of skew.

(m12) (m10) with two taps a row, one for each column, and the chain cell
     sizing of m11; the flow of commit b8b4eac. Its ECO stage reports no
     slew, capacitance or fanout violation, and its worst clock-pin slew at
     tt is 0.130 ns in the flow's extraction. With the ECO stage's slew
     margin of commit b55ecc3 it is the release layout, with the same
     clock figures.

=======  ===============  ===============  ===============  ===============  ===============  ===============  =====================
trial    4_cts, ss        4_cts, tt        4_cts, ff        7_eco, ss        7_eco, tt        7_eco, ff        heads, routed - est.
=======  ===============  ===============  ===============  ===============  ===============  ===============  =====================
k0                                                          4.092 / 0.643    2.279 / 0.300    1.557 / 0.198
k1                                                          3.876 / 0.597    2.130 / 0.286    1.432 / 0.194
m1       4.566 / 1.521    2.660 / 0.960    1.820 / 0.680    4.135 / 0.987    2.365 / 0.594    1.626 / 0.424    -0.212 to +0.024
m2       3.705 / 0.743    2.163 / 0.508    1.477 / 0.375    3.725 / 0.617    2.082 / 0.313    1.403 / 0.228    -0.148 to +0.076
m3       3.753 / 0.774    2.128 / 0.443    1.433 / 0.307    3.711 / 0.469    2.074 / 0.266    1.399 / 0.196    -0.229 to -0.002
m4       3.627 / 0.502    2.073 / 0.325    1.414 / 0.263    3.856 / 0.627    2.098 / 0.262    1.409 / 0.188    -0.030 to +0.274
m5                                                          3.919 / 0.581    2.140 / 0.287    1.451 / 0.228
m6                                                          4.061 / 0.723    2.251 / 0.372    1.517 / 0.248
m7       3.557 / 0.572    2.078 / 0.406    1.418 / 0.320    3.674 / 0.500    2.045 / 0.242    1.377 / 0.191    -0.016 to +0.136
m8       3.601 / 0.616    2.095 / 0.423    1.428 / 0.330    3.642 / 0.481    2.027 / 0.242    1.366 / 0.190    -0.074 to +0.053
m9       3.726 / 0.708    2.133 / 0.424    1.419 / 0.280    3.683 / 0.486    2.072 / 0.300    1.400 / 0.227    -0.075 to +0.062
m10      3.717 / 0.691    2.129 / 0.418    1.418 / 0.277    3.700 / 0.398    2.085 / 0.274    1.410 / 0.212    -0.074 to +0.167
m11      3.804 / 0.800    2.173 / 0.474    1.455 / 0.321    3.897 / 0.585    2.213 / 0.380    1.504 / 0.283    -0.055 to +0.146
m12      3.616 / 0.612    2.059 / 0.361    1.390 / 0.274    3.662 / 0.411    2.056 / 0.238    1.404 / 0.209    -0.086 to +0.046
=======  ===============  ===============  ===============  ===============  ===============  ===============  =====================

Each pair is insertion / skew in ns, without derates, one corner a
session. Setup and hold met at every corner at the ECO stage of every
routed trial in the flow's extraction. The heads column is the range of
routed minus estimated arrival over the 131 heads (137 in m12); m8, m9
and m12 have all within 0.1 ns (mean +0.003, +0.007 and -0.007 ns), m10
and m11 five beyond it (accumulator gates of two lanes on one lane tap,
up to 0.167 ns), m7 18 and m4 26.

What the trials show
~~~~~~~~~~~~~~~~~~~~

The mux row was the largest single stage. With the mux2i_4 and its
inverter the frozen RTL already routed at 3.876 ns and 0.597 ns (k1),
and with the merged gates the lane and GFSK trees lost their forks: the
latest class of m12 ends at 3.63 ns. The remaining spread comes from the
estimate that the balance works on. The tap nets, not the lines, were
the nets that the estimate missed, and the worst of them were the long
tap nets of many heads through the lanes' crowded band. Shorter lane taps
(m7) and factors fitted to routed stage delays (m8) held every head
within 0.1 ns. A balance on the extracted wires with routes between its
rounds (m5, m6) did not beat it, because the ladder's steps are coarse at
the top and chains added to a tap net leave that net estimated until
the next route.

At ss the latest lane register of m12 still passes the mux, the node, the
lane driver with its 18 tap drivers, a tap, a balance chain, the gate, a
balance cell, a twig and a leaf. What limits the insertion now is the
balance itself: every head is delayed toward the 90th percentile of the
heads, 3.53 ns at the clock tree stage of m12. The estimate still misses a lane tap net that
the router takes round the lanes' crowded band (m4, m10, m11).
