Hwange-TXA physical plan
========================

Hwange-TXA is laid out as one flat level, ``hwange_txa``, in sky130hd with
fourteen SRAM macros. The outline is long and narrow: samples enter at the
south edge, the slot buffer and the lane array follow the data north, and
the measurement paths and the result port sit at the north end. These notes
derive the sizes and margins that the flow settings carry. Figures that come
from a layout run name the run. The outline was fixed at RTL freeze from the
frozen netlist (commit 1d5a200), and release 1.4 changed only the RTL's
clock gating (commit cbd1b52) within it. The clock, route and finish
figures are those of the release 1.4 layout, from its release run
b55ecc3-release, whose flow's logs and layout equal those of trial m12
with the ECO stage of b55ecc3. Release 1.5 added spare cells to that
layout (section Spare cells), and its record run 661b2ba-release gives
the figures of that section and of the base with spares.

Outline
-------

The core width is set by the slot buffer. Two columns of 512x32 macros
(683.1 um wide) sit 30 um in from the core edges, and the spine between them
carries the read and write buses, the stream source and the root of the
clock tree. We keep the spine near 250 um:

* core width = 2 x 30 + 2 x 683.1 + spine = 1,680 um, which leaves a spine
  of 253.8 um
* the die adds a 10 um margin on every side for pins and strap ends, so the
  die is 1,700 um wide

The core height follows from the utilization target of 56%. Utilization is
the area of standard cells and taps, plus the macros grown by a 10 um halo
on every side, over the core area. Flops are counted at the size of their
scan twins, because the swap comes right after the floorplan.

* macros with halos: 12 x 703.1 x 436.54 + 2 x 499.78 x 417.5 = 4,100,492 um2
* taps: one 0.46 um site in every 28 um of row, a share t = 0.0164 of the
  row area
* core area = (cells + (1 - t) x macros) / (0.56 - t)

The outline was fixed at RTL freeze (commit 1d5a200) from the frozen
netlist, 124,020 cells: the core is 1,680 x 5,883.36 um (2,163 rows,
9.88 mm2) and the die 1,700 x 5,903.36 um (10.04 mm2, about 1:3.5), at
56.0% utilization with halos. The planned 6.3 mm2 of cells, taps and
macros with halos would have given 11.3 mm2 at 56%, about 1,680 x
6,710 um, the 1:4 outline; the design came out smaller, so the outline is
shorter.

Slot buffer
-----------

The twelve 512x32 macros stand in six rows of two. The lowest row stands
at the first height at least 200 um above the core's south edge at which
its top edge lies 0.8 um above a multiple of 6.9 um, 202.16 um above the
core edge (y 212.16 um on the die). Each macro has pins on all four edges:
port 0's clock, selects and upper address bits on its west edge, port 1's
select and address bits on its east edge. So every column is turned to put
``clk0`` toward the spine, and its outer pins face a routing strip along
the core edge.

======  ================  ================  ==========================
row     west (bank A)     east (bank B)     edge toward the south
======  ================  ================  ==========================
0       MY (FN)           R0 (N)            port 0, writes
1       R180 (S)          MX (FS)           port 1, reads
2       MY (FN)           R0 (N)            port 0, writes
3       R180 (S)          MX (FS)           port 1, reads
4       MY (FN)           R0 (N)            port 0, writes
5       R180 (S)          MX (FS)           port 1, reads
======  ================  ================  ==========================

Rows are mirrored in pairs, so one channel holds two read edges and the
next two write edges. The channel pitch is 483.0 um (70 x 6.9 um), so every
row's top edge lies 0.8 um above a multiple of 6.9 um, an offset at which
sky130 SRAM columns are known to route to every pin. The resulting channels
are 66.46 um, over the 60 um minimum. The bottom row's write edge faces the
capture logic in the south region.

* Routing strips: 30 um between each column and the core edge. Their rows
  are removed and a hard placement blockage covers them, so no cell or tap
  lands there and the met3 pins on the outer edges stay reachable.
* Keep-outs: rows are cut 10 um around every macro.
* Channels: a soft placement blockage over each channel keeps global
  placement out, while repair and clock buffers may still use it.
* Head band: the lanes start 60 um above the top row, and the band between
  carries a soft blockage too. Row 5 has its write pins on its north edge,
  and every bus out of the spine turns there.

The two 256x32 macros (``u_sram_chest``, ``u_sram_evm``) sit in R0 in the
north part, 200 um below the core's north edge, at 200 um and 1,000 um from
the west core edge. That leaves 200 um on their west sides, 320 um between
them and 200 um on the east side for their side pins.

Regions
-------

Regions are built from the unit names in the netlist. They guide global
placement and hold its timed pass, and they are removed before repair,
because the legalizer keeps every cell outside a group away from them.

==============  ========================================  ======================================
region          cells                                     box
==============  ========================================  ======================================
south           ``smp_if``, ``capture``                   full width, lowest 200 um
lane 0 to 15    ``corr_lane`` *k* and its stage           pairs either side of the centre line,
                                                          south to north above the slot buffer
regs            ``regs``                                  250 x 300 um at the west edge, at the
                                                          foot of the north part
res_port        ``res_port``                              600 x 60 um under the north pins
peak            ``peak``                                  169 x 169 um just above the lanes
OFDM FFT        ``ofdm`` FFT stages and twiddles          631 x 631 um on the centre line
GFSK            ``gfsk``                                  456 x 456 um west of the FFT
seq             ``seq``                                   249 x 249 um east of the FFT
OFDM datapath   the rest of ``ofdm``                      740 x 390 um below and between its
                                                          two macros
clock roots     the three clock muxes                     40 x 40 um boxes
==============  ========================================  ======================================

Each north unit's box is sized from its cells at the lanes' density of
55%, so that no root gate serves registers spread over the whole north
part. Cells of no unit listed here have no region. With them the GFSK
gate's registers lie within 456 x 452 um, the OFDM datapath's within 735 x
405 um and the FFT stage 64's within 411 x 593 um (release layout), against
515 x 1,589 um, 699 x 1,257 um and 667 x 443 um in release 1.2, and one
level of twigs below a gate reaches them all.

Lane *k* (even) takes the west half and lane *k* + 1 the east half of one
row, and each row is as tall as the lanes' area at 55% density needs.
Trunk stage 0 goes with lane 0, stage *g* with lane 4 *g*, and the last
stage with lane 15.

Pins
----

Signals route on met1 to met4. Pins on the west and east edges use met3,
those on the north and south edges met2.

======  =====  =================================================================
edge    pins   ports
======  =====  =================================================================
south   35     ``clk_smp``, ``smp_valid``, ``smp_slot``, ``smp_i[15:0]``, ``smp_q[15:0]``
north   35     ``res_valid``, ``res_last``, ``res_data[31:0]``, ``res_ready``
west    85     ``clk_core``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` (81)
east    19     ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
======  =====  =================================================================

``clk_core`` is placed on the west edge at y 3,600 um, the height of the
node where its tree starts, so that the lines to the slot buffer and to
the north part are about equally long. The sample and result pins take
the middle 600 um of their edges, the APB pins the height of the regs
box, and the scan pins 400 um around y 3,600 um on the east edge, where
the scan clock reaches the root mux on the shortest path across the
core. Up to release 1.2 ``clk_core`` sat at the middle of the west edge
(y 2,951.54 um).

Clocks
------

Each domain's clock mux is the root of its tree. The ``clk_smp`` and
``pclk`` muxes sit beside their clock pins, and the tree builder works
from them. The sample domain's reset synchronizer is placed with
``smp_if`` in the south region, because the ``clk_smp`` tree otherwise
reached 3 mm north for its two flops and read 3.98 ns at ss. The
``clk_core`` mux is held beside its pin from the floorplan on.

The core reset synchronizer and the gate that holds its output inactive
in test mode are placed at the centre of their 154 loads (x 397 um,
y 3,312 um). Left to the placer, the gate landed in the slot buffer's
spine, and repair reached the slot buffer's own synchronizer through 30
buffers that ran north to the lanes and back, with +1.016 ns of recovery
slack at ss on the release 1.2 layout. At the centre of the loads it is
reached through 19 buffers with +3.703 ns (release layout, flow's
extraction).

==========  ==================  ==========  ===============================
clock       insertion           skew        note
==========  ==================  ==========  ===============================
clk_core    4.0 ns              0.6 ns      at every corner
clk_smp     3.5 ns                          kept short because the sample
                                            inputs have 5 ns of minimum
                                            delay at the pin
==========  ==================  ==========  ===============================

Insertion and skew are taken on propagated arrivals without the derate,
as the specification defines them (section Clocks, resets and modes).
The derate is a margin of the path analysis, which sign-off applies to
setup and hold path by path with credit for the shared part of the tree.
On the tree itself it would count twice, up to 0.25 ns between two
registers that share 2.5 ns of trunk. ``scripts/corner_figures.tcl``
reports the derated arrivals and the timer's worst skew beside the
figures for information.

Release 1.4 merged the nested clock gates in the RTL (commit cbd1b52), so
every one of the 93 ``clk_core`` gates sits on the clock itself: 16 lane
gates, 64 accumulator gates, the GFSK gate, the GFSK line gate, the OFDM
datapath gate and ten FFT and twiddle gates. Of the 20,550 sinks, the
registers and SRAM clock pins that no gate serves hang on free heads and
row taps. The tree is built by ``flow/cts.tcl`` on the clock floorplan
(section Clock floorplan) in these steps.

Root and lines
~~~~~~~~~~~~~~

* ``clk_core`` enters the west edge at y 3,600 um. The root mux stands
  beside the pin. The RTL names a mux2_4 there, and the clock tree stage
  replaces it by an inverting mux2i_4 of the same name with a clkinv_16
  beside it, which drives the 850 um to the node on the centre line. A
  mux2_8 took 1.0 ns into that wire and left 0.9 ns of slew at the node,
  and the pair takes 0.72 ns with 0.3 to 0.4 ns of slew. The scan clock
  passes the same pair, so its polarity is unchanged.
* From the node a line of clkinv_16 runs down the spine, one cell at
  each SRAM row's middle, and a second one up the centre line with a
  point every 500 um (y 4,100, 4,600, 5,100 and 5,600 um). The row taps
  and the north tap drivers hang on the lines, a clkbuf_16 where the line
  carries the clock true and a clkinv_16 where it carries it inverted,
  so every sink sees an even number of inversions.
* The lanes and the lane trunk are the heads nearest the node. They hang
  on a clkbuf_16 at the node, on taps of at most five heads within
  500 um, one stage later than the north heads at the node would be.
  With one gate level they would otherwise end 0.7 ns before the north
  heads.
* The root mux, the inverter, the lines and every tap net carry a rule of
  twice the width and spacing and are kept from repair. Tree nets that
  reach no register route on met3 and met4.

Heads and levels
~~~~~~~~~~~~~~~~

* Every gate stands at the centre of its registers, and the free north
  registers go to clkbuf_16 heads in groups of up to 400 within 300 um.
  A north head goes to the line point nearest its height, on taps of up
  to ten heads within 1,000 um, and a head of more than 1,000 sinks (the
  GFSK, OFDM datapath and FFT stage 32 and 64 gates) has a tap of its
  own. The release tree has 137 heads (131 north heads on 27 taps, 18 of
  them for the lanes, and 6 row taps more), with 1,380 cells below the
  heads.
* Below a head every sink passes the same number of cells: leaves of
  clkbuf_8 for up to 20 sinks within 150 um and twigs of clkbuf_16 for up
  to 10 cells within 600 um, with levels added until at most 12 remain.
  The first level stands beside its gate. The slot buffer's sinks hang on
  two row taps with clkbuf_16 leaves of up to 20 within 200 um and up to
  24 cells on a tap. The two taps stand side by side on the south line,
  one for each column's sinks, and the south region's registers join
  row 0. The row taps are heads like the gates and the free heads.
* Two record runs failed sign-off's clock-pin slew at tt (150 ps). With a
  row span of 400 um, small groups of five to seven sinks, which may span
  twice the limit, drew leaf nets of 750 to 850 um (227.76 ps, run
  eff7f89-release). With 26 to 28 sinks, clkbuf_16 leaves in the OFDM
  datapath and the lanes read 166.34 ps (run c4acbf8-release), the value
  that the flow's own extraction gives at tt. With at most 20 sinks the
  flow reads 0.130 ns at worst. That run also failed the electrical slew
  at ss: one tap a row drove 22 leaves over 2 mm (0.92 ns at their inputs
  against 0.75 ns), so each row got a tap for each column, and the ECO
  stage sizes up a chain's clkbuf_1 or clkbuf_2 whose loads see more than
  0.6 ns.
* The tree is balanced at ss level by level, as in the earlier releases:
  chains of delay cells at the heads toward their 90th percentile, the
  same for the cells directly below them, and then the leaves by size
  toward the median under a slew limit of 0.23 ns. The ECO stage sizes
  leaves up again on the extracted wires where their slew is over it.

Clock estimate
~~~~~~~~~~~~~~

The balance sizes its chains on the placement estimate, and in the
clock floorplan trial j16 the heads on tap drivers of eight or nine heads
arrived 0.44 to 0.59 ns later once routed. The routed nets of the tree
were read against the estimate, net by net, in the pricing run
e941338-k1:

* The line nets, point to point along the centre line, routed within 12%
  of their half perimeter. Their capacitance came to 0.92 to 1.32 times
  the estimate and their wire delay to 1.15 times.
* The tap nets came to 1.28 to 1.60 times their estimated capacitance,
  and their wire delay, driver pin to load pin, to 4.4 times (a measured
  ratio; their resistance was not measured apart). Their routes ran 1.0
  to 1.6 times the half
  perimeter, on met3 and met4 under the double-width rule, which
  extracted at 0.20 to 0.29 fF/um against the 0.17 fF/um that the
  estimate gives every clock net. The node's net came to 1.37 times.

So the tree's own nets get their estimate scaled apart from the leaf
nets. After each estimate, ``estimate_tree`` (``flow/setup.tcl``) takes
the reduced model of every tap, node, north line and lane driver net and
sets it again with its capacitance and wire delays scaled. Scaled by the
capacitance ratios (trial m3), every such stage was estimated 0.02 to
0.05 ns slower than it routed, since the reduced model keeps the
estimate's resistance. The factors are therefore fitted to the stage
delays at ss of the routed trials m3 and m7, each against its own clock
tree stage:

==================  ============  ===========
nets driven by      capacitance   wire delay
==================  ============  ===========
tap drivers         1.2           4.45
root inverter       1.35          1.15
north line          1.05          1.15
lane driver         1.2           1.15
south line          1.0           1.0
==================  ============  ===========

The taps of the lanes were also limited to five heads within 500 um,
because tap nets of ten heads over 760 to 1,150 um through the lanes'
crowded band were routed up to 2.2 times their half perimeter in trial
m4 and left their heads 0.25 to 0.27 ns late, more than any factor can
hold. ``make head-estimate`` prints every head's arrival at ss on the
clock tree stage's estimate against the routed and extracted layout. On
trial m8, built with these factors, all 131 heads arrived within 0.1 ns
of the estimate (routed minus estimate from -0.074 to +0.053 ns, mean
+0.003 ns), and so did those of trial m9 and of the release layout
(all 137 heads from -0.086 to +0.046 ns, mean -0.007 ns). In trials m10
and m11 five accumulator gates on one lane tap came up to 0.167 ns late,
so the estimate holds the lane taps to about 0.1 ns and no closer. The
release table is in ``runs/release_1_4.rst``.

Budget
~~~~~~

``make clock-budget`` traces the latest and the earliest ``clk_core``
sink at ss through the routed and extracted layout without derates, and
the latest sink of each class in ``scripts/clock_budget_classes.tsv``
(run b55ecc3-release):

==========================  =================  =================
stage                       latest sink (ns)   earliest sink (ns)
==========================  =================  =================
pin to root mux             0.194              0.194
mux2i_4                     0.299              0.299
inverter and node           0.406              0.405
line inverters              0.613 (2, north)   1.405 (6, south)
tap driver or row tap       0.665              0.517
gate                        0.485
balance cell                0.227              0.261
twig                        0.386
leaf and its wire           0.387              0.170
total                       3.662              3.251
==========================  =================  =================

The latest sink is a register behind the FFT's 16-point twiddle gate, on
a tap driver shared by six heads over 1,180 um, and the earliest a read
register of slot buffer row 1, whose taps have no balance chain. The
classes end within 0.109 ns of each other:

=================================  ==============
class                              latest (ns)
=================================  ==============
far north GFSK register            3.552
GFSK filter line register          3.622
OFDM datapath register             3.595
FFT stage 64 register              3.606
lane accumulator register          3.627
lane register                      3.624
result port register               3.521
256x32 clock pin                   3.518
lowest slot buffer row             3.621
=================================  ==============

Against the budget (section One gate level), the lane driver took 0.55 ns
and not 0.35 ns, because it drives 18 tap drivers, every head took its
balance chain toward the heads' 90th percentile, and the rows' taps drive
their leaves across half a row. The latest class budgeted at 3.36 ns
ends at 3.627 ns, and the skew is 0.411 ns.

The merged gates' enables pass through one more AND gate before their
latch. On the placed design at ss the worst setup of any gate enable is
3.736 ns (the GFSK line gate, from a lane stage's report register through
``start``), against 3.877 ns on the release 1.2 placement (a lane gate,
from its own ``tap_valid_delay``).

.. image:: pictures/clock_tree.png
   :width: 300

The picture shows the routed ``clk_core`` tree of the release run, drawn
by ``scripts/clock_picture.py`` from the net routes: the trunk in red from
the west pin through the root mux and the node to the lines and the tap
drivers, the heads and their nets in orange, the first and second levels
below the heads in green and purple, the leaf nets in pale blue and the
SRAMs in grey.

Figures
~~~~~~~

The figures are from the routed and extracted layout of the release run
b55ecc3-release (``make clock-targets``), one session a corner, without
derates. Without derates the skew equals the spread of the late arrivals.

========  ==========  ====================  ==========
corner    clock       insertion             skew
========  ==========  ====================  ==========
slow      clk_core    3.25 to 3.66 ns       0.41 ns
typical   clk_core    1.82 to 2.06 ns       0.24 ns
fast      clk_core    1.20 to 1.40 ns       0.21 ns
slow      clk_smp     1.64 to 1.66 ns       0.02 ns
typical   clk_smp     0.89 to 0.91 ns       0.02 ns
fast      clk_smp     0.60 to 0.61 ns       0.01 ns
slow      pclk        1.51 to 1.53 ns       0.02 ns
========  ==========  ====================  ==========

``clk_core`` meets 4.0 ns and 0.6 ns at every corner, with 3.662 ns and
0.411 ns at ss. The shortest high time at an SRAM clock pin, which bounds
the SRAM's half-cycle read, is 5.172 ns at ss and 4.981 ns at ff against
a half period of 4.823 ns, because the tree passes the falling edge up to
0.35 ns later than the rising one. The read paths keep +1.79 ns
of setup slack at ss and +3.30 ns at ff in the flow's extraction.

Second structure
~~~~~~~~~~~~~~~~

A second ``clk_core`` tree was planned for 3.7 ns and 0.5 ns at ss and
tried on the release placement. Every tap gets a line of its own from the
root mux, with a clkbuf_16 driver beside the mux and repeaters at most
800 um apart, east to the centre line and then north or south. Below the
tap every sink passes an end driver, a twig and a leaf. A clock gate on
the root is copied once for each twig group of four loads within 200 um,
with the same enable and test nets, so that no gate drives a wire across
its unit. A nested gate is copied once for each group of 20 registers
within 100 um and drives them directly. Ungated leaves below y 2,600 hang
on the end drivers, one level less, because the lowest SRAM row lies
about 3.7 mm of line from the mux.

The plan took its cell delays from the clock-budget report of the release
layout at ss: 0.45 ns for a clkbuf_16 repeater over 750 um, 0.45 ns for a
cell with a short net, and 0.3 ns from the pin to the mux input. The mux
into its eight drivers was taken from the Liberty view (0.213 ns and
1.95 ns/pF). The clock tree stage of the built tree (trial f2 in
``runs/clock_tree_attempts.rst``, whose later variant f3 is commit
1bbe593) measured the stages as follows.

==========================  =============  =============  ===============
stage, at ss                planned (ns)   latest (ns)    earliest (ns)
==========================  =============  =============  ===============
pin to root mux             0.30           0.30           0.27
mux and line driver         0.35           0.57           0.52
repeaters                   1.35           1.34           0.37
tap net to end driver       0.45           0.62           0.40
end driver                  0.45           0.61           0.40
twig (gate copy)            0.45           0.72           0.49
leaf and register           0.45           0.48           0.31
balance chains                                            0.94
total                       3.80           4.64 (3.69)
==========================  =============  =============  ===============

The latest column is the far north GFSK register of the tree without its
balance (4.64 ns), and the earliest column a lane register near the
centre, with its chains, in the balanced tree (3.69 ns). Even as planned,
the far north registers lie 3.1 mm of line from the mux, so the plan
itself was over its 3.7 ns aim by the measured 0.6 ns/mm. The built
stages came out 0.2 ns slower each where a net carries more than a few
loads. The balanced tree read 4.730 ns and 1.036 ns at ss against 4.813
ns and 0.981 ns for the release tree, and no variant did better (the
table in ``runs/clock_tree_attempts.rst``), so the release tree stays and
``clock-targets`` stays open at ss.

Inverter structure
~~~~~~~~~~~~~~~~~~

For release 1.2 a tree of inverters was planned for 3.5 ns and 0.45 ns
at ss and built in five variants (trials i1 to i5 in
``runs/clock_tree_attempts.rst``). The root mux drives a line to the core
centre, and a spine of clkinv_16 along the centre line reaches a driver
for each half of 16 bands of 368 um, every driver through the same number
of inverters. Below the drivers every sink passes a head and a leaf. A
gate on the root is copied once for each head group in a half band and a
nested gate once for each leaf group, with the same enable and test
enable nets, and every gate sees the clock through an even number of
inversions.

The plan took clkinv_16 from the ss Liberty (0.10 ns and 0.69 ns/pF at an
input slew of 0.22 ns), the spine wires from the flow's extraction of the
release trunk (about 0.3 ohm/um and 0.22 fF/um with twice the width and
spacing), and the pin, gates and leaves from the release budget. The
measured column is the latest register of trial i2, routed and extracted,
without derates.

==============================  =============  =============
stage, at ss                    planned (ns)   measured (ns)
==============================  =============  =============
pin to root mux                 0.24           0.24
mux and line to the centre      0.70           0.75
centre node, two branches       0.38           0.62
repeater                        0.24           0.38
half node, two branches         0.38           0.41
quarter node                    0.27           0.37
eighth node to band drivers     0.27           0.33
band driver to its heads        0.22           0.59
balance chain                                  1.13
head, leaf and register         0.95           0.53
total                           3.65           5.34
==============================  =============  =============

The plan budgeted the latest sink alone. It counted on every sink passing
the same spine stages and left the earliest sink and the skew to the
balance, which the review of the section found (case L2 in
``doc/design_review.rst``). Even as planned the spine's six inverters and
the cells below it came to 3.65 ns, over the aim. Built, each stage with two branches or a band
driver's net of 1 mm and 30 heads cost far more than planned, because the
input slews were 0.3 to 0.5 ns and not 0.22 ns. A fishbone spine (i4 and
i5) reached the far band at 2.79 ns but left the near bands 1.15 ns early,
and the chains that took that up were sized on the placement estimate.
No variant beat the release tree, which read 4.58 ns and 0.64 ns on the
same route stage, so it stays, and the inverter tree is kept in the
history as commit cd5d48d.

Clock floorplan
~~~~~~~~~~~~~~~

With the trees of releases 1.0 to 1.2 the latest sink was a far north
GFSK register: 2.27 ns through the trunk to its gate, then 2.2 ns of
gate, fork and twigs, because the gate's registers spread over 515 x
1,589 um. For release 1.3 the floorplan was changed for the clock (commit
e941338, taken back in d115f3e):

* ``clk_core`` moves up the west edge to y 3,600 um with its root mux
  beside it, and the scan pins follow it on the east edge.
* ``peak``, the OFDM FFT, the OFDM datapath, ``gfsk`` and ``seq`` each get
  a region sized from their cells at the lanes' density of 55%, the OFDM
  datapath's below its two 256x32 macros, and the regions hold the timed
  placement pass, which keeps no buffer or size.
* The tree starts at a node on the centre line at the pin's height. A line
  of clkinv_16 runs down the spine with a tap at every SRAM row, and a
  second one up the centre line with a point every 500 um, where the north
  heads hang on drivers of their own, a clkbuf_16 or a clkinv_16 by the
  line's polarity.
* Every root gate stands at the centre of its registers, the free
  registers go to heads by place, and the core reset synchronizer and its
  test-mode gate stand at the centre of their loads.

The root gates' registers came together as planned. On the placed design
(run e941338-eco against the release layout):

=========================  ======  ===================  ===================
root gate                  sinks   release 1.2 (um)     trial (um)
=========================  ======  ===================  ===================
OFDM datapath              1,923   699 x 1,257          736 x 402
OFDM FFT stage 64          2,340   667 x 443            364 x 596
OFDM FFT stage 32          1,188   387 x 231            320 x 291
GFSK                       1,780   515 x 1,589          461 x 462
lanes 0 to 3               492     768 to 911 x 474     815 to 831 x 89
                                   to 680               to 103
lanes 4 to 15              492     702 to 882 x 128     816 to 835 x 93
                                   to 218               to 104
=========================  ======  ===================  ===================

The budget was first taken at ss from stage costs measured on routed
layouts of the earlier trees: pin to root mux 0.24 ns, the mux2_8 over 830
um 0.82 ns, a line of clkinv_16 0.45 ns/mm and of clkbuf_16 0.6 ns/mm, a
root gate that drives several loads 0.8 ns, a twig level 0.45 ns, a leaf
0.4 ns and a row tap 0.6 ns. It gave 3.39 ns at the OFDM datapath (1.5 mm
of line to the point at y 5,100 um) and 3.49 ns at the lowest slot buffer
row, a spread of 0.10 ns, and the pin height that equalizes the two sides
came out near 3,470 um. That reached the 3.6 ns below which the
arrangement was to be built, and it was built. The review of the section
(cases M1 to M12 in ``doc/design_review.rst``) then found three stages
that the budget had left out: the driver at each point of the north line
(0.45 to 1.02 ns by the earlier trees), the nested gates below the GFSK
and lane gates, and the load of the line cells and tap drivers on the mux
at the node. With them, at the same costs:

==============================  ===============  ===============  ===============
stage, at ss                    GFSK line-gate   lane             row 0 (ns)
                                register (ns)    accumulator
                                                 register (ns)
==============================  ===============  ===============  ===============
pin to root mux                 0.24             0.24             0.24
mux and 830 um to the node      1.00             1.00             1.00
inverter line                   0.45 (1.0 mm)                     1.43 (3.18 mm)
tap driver at the point         0.45             0.80
root gate or row tap            0.80             0.80             0.60
nested gate                     0.80             0.80
twig level                      0.45
leaf and its wire               0.40             0.40             0.40
total                           4.59             4.04             3.67
==============================  ===============  ===============  ===============

The mux row takes the stage measured from the mux input to the node's
cells (0.91 ns at the clock tree stage and 1.01 ns routed, against 0.82 ns
over the bare wire). By the
corrected budget no pin height brings the gated north registers under
3.6 ns, so by its own rule the arrangement should not have been built.

Built, the arrangement did better than the corrected budget at the clock
tree stage and worse once routed. The best variant read 3.954 ns and
0.411 ns at ss on the placement estimate, and 4.504 ns and 0.733 ns
routed and extracted (``runs/clock_tree_attempts.rst``, release 1.3
attempts). The placement estimate priced a tap driver at the node that
drives nine lane gates over 1,068 um at 0.77 ns, and the extracted
layout gave it 0.98 ns; every head on such a net arrived 0.44 to 0.59 ns
later than the balance had counted on, while the line stages and the
single-load taps kept within 0.2 ns. The chains that the balance had
sized on the estimate stayed at the heads that the extracted wires made
late. The routed stage budget of the latest sink, a register of the lane
array's trunk behind a free head at the node:

==========================  =================
stage                       latest sink (ns)
==========================  =================
pin to root mux             0.18
mux and wire to the node    1.01
tap driver, 9 heads         1.12
balance chain at the head   1.35
free head                   0.33
balance cell at the leaf    0.26
leaf and its wire           0.27
total                       4.50
==========================  =================

No variant routed better than the release 1.2 layout (4.478 ns and
0.563 ns), so the release 1.2 floorplan and tree stay. This was the
fourth attempt at the ss insertion, after the buffered trees of release
1.0, the repeated lines and gate copies of release 1.1 and the inverter
trees of release 1.2. What limits the insertion at ss is the depth of the
gated trees. Below the mux a GFSK or lane register still passes a node or
point driver, its gate, a nested gate or fork, a twig and a leaf, 0.4 to
1.0 ns each at ss, and before any balance the GFSK registers came to
4.151 ns at the clock tree stage. A balance sized on the placement
estimate then misses the heads that the extracted wires make 0.3 to 0.6
ns later. Removing a level needs the nested gates merged into their
parents, which the frozen RTL did not allow. Release 1.4 merged them and
kept this floorplan (section One gate level and the tree described at
the start of this section).

One gate level
~~~~~~~~~~~~~~

Release 1.4 changes the clock gating so that no register sits behind two
gates. The budget below was written before any RTL or flow change, at ss
without derates, from routed and extracted layouts. ``make clock-budget``
now also traces the latest sink of each class in
``scripts/clock_budget_classes.tsv`` stage by stage. The stage costs come
from four layouts: the release 1.2 layout (run 2684e99-rebuild, the flow
of 70213d7), trial j16 of the clock floorplan (run e941338-eco), and two runs
of j16 with only the mux row changed. Run e941338-k0 puts a clkinv_16
beside the mux2_8. Run e941338-k1 puts the same inverter beside a mux2i_4
in place of the mux2_8. The inverting mux and the inverter give the same
function and the same clock polarity as the mux alone.

The mux row is priced first. In each row the node is the net that the
row drives, 819 to 947 um of wire to the centre line:

=========================================  ============  ============  ============
mux row, routed, at ss                     pin to mux    mux           to node
=========================================  ============  ============  ============
mux2_8 into 947 um, 8 loads (release)      0.24          0.82          1.05
mux2_8 into 834 um, 5 loads (j16)          0.18          1.01          1.19
mux2_8, clkinv_16 beside it (k0)           0.19          0.43 + 0.45   1.07
mux2i_4, clkinv_16 beside it (k1)          0.18          0.32 + 0.40   0.90
=========================================  ============  ============  ============

A clkbuf_16 beside the mux2_8 was measured in release 1.1 (trial g): the
mux into that one load took 0.52 ns at the clock tree stage, so the pair
cost as much as the mux alone. The mux2_8 takes 0.43 ns even into one
inverter, and the mux2i_4 0.32 ns. The inverter also leaves a sharp edge
on the node (0.25 to 0.40 ns of slew against 0.89 ns from the mux2_8), so
every stage that the node drives gains as well: in k1 the first north
line stage took 0.34 ns against 0.50 ns in j16, and a tap driver at the
node with eight lane heads on 806 um took 0.70 ns against 1.12 ns with
nine heads on 1,067 um. The budget uses k1's mux row.

Stage costs at ss, routed and extracted (k1 unless named):

==========================================================  ============
stage                                                       cost (ns)
==========================================================  ============
pin to the mux                                              0.18
mux2i_4 into the inverter beside it                         0.32
inverter into the node, 819 um and 5 loads                  0.40
line stage, clkinv_16 over 500 um, first after the node     0.34
line stage, clkinv_16 over 500 um, further                  0.19 to 0.28
tap driver, 1 head on 515 to 585 um                         0.41 to 0.44
tap driver at the node, 8 lane heads on 806 um              0.70
gate into its first level beside it                         0.40 to 0.44
twig over 370 to 550 um, 5 to 10 loads                      0.41 to 0.51
leaf into 20 to 28 registers                                0.39 to 0.47
row tap, inverter beside the line                           0.19
row leaf over 748 um, 15 loads                              0.26
==========================================================  ============

Balance cells are left out: the budget is the structure before any
balance, and the spread is the room that the balance must take up. With
the nested gates merged, each class then takes these stages to its
latest sink. The release 1.2 floorplan (pin at the middle of the west
edge, the trunk of eight taps with repeaters, the release placement)
keeps its own measured stages below the mux row:

======================  ======================================  =====  =========================================  =====
class                   release 1.2 floorplan                   (ns)   clock floorplan (pin at y 3,600)           (ns)
======================  ======================================  =====  =========================================  =====
far north GFSK          mux row, tap driver, repeater to 7      4.41   mux row, 2 line stages, tap driver with 2  3.36
register                loads, gate, first level, twig over            heads, gate, twig beside it, leaf
                        1,746 um, twig, leaf
GFSK filter line        as above to the repeater, gate, twig    3.52   as above, the merged line gate the second  3.26
register                over 818 um, leaf                              head
OFDM datapath register  mux row, tap driver, repeater to 9      4.38   mux row, 3 line stages, inverter tap,      3.25
                        loads, gate, twig, two twigs over              gate, twig, leaf
                        838 and 817 um, leaf
FFT stage 64 register   as the GFSK gate, gate, twig, leaf      3.87   mux row, 2 line stages, tap driver, gate,  3.07
                                                                       twig, leaf
lane accumulator        mux row, tap driver with 13 loads,      2.86   mux row, first south line stage, tap       2.97
register                merged gate, twig, leaf                        driver with 10 heads, merged gate, twig,
                                                                       leaf
lane register           mux row, tap driver, gate, twig over    3.53   as above, gate, twig beside it, leaf       3.30
                        900 um, twig, leaf
result port register    mux row, tap driver, repeater, free     3.38   mux row, 4 line stages, tap driver, free   3.13
                        head, twig, leaf                               head, leaf
256x32 clock pin        as above                                3.62   as above                                   3.08
lowest slot buffer row  mux row, tap driver, repeater, free     3.58   mux row, 7 line stages, row tap, twig,     3.29
                        head, twig, leaf                               row leaf
latest                                                          4.41                                              3.36
spread                                                          1.55                                              0.39
======================  ======================================  =====  =========================================  =====

The release 1.2 column keeps the release placement: the GFSK gate's
registers spread over 515 x 1,589 um and the OFDM datapath's over 699 x
1,257 um, so a first level across 1,746 um and two twig levels stay even
with the nested gates merged, and the mux row alone takes 0.10 ns off
(0.72 ns from the mux input to the node against 0.82 ns).
A gate per GFSK submodule (seven groups, each within 286 x 337 um except
the top level and the CORDIC tail) would still hang the finisher's gate
on a repeater net from y 3,876 to 5,650 um, about 3.8 ns. No arrangement
on that floorplan comes under 3.6 ns.

On the clock floorplan the regions kept the GFSK gate's registers within
461 x 462 um and the OFDM datapath's within 736 x 402 um in trial j16,
register to register, so one twig
level serves every gate and no gate per submodule is needed. With the
nested gates merged, the GFSK gate loses its fork (0.40 ns) and the lane
gates lose theirs (0.36 ns). The lanes then have 80 gates on the clock,
16 lane gates and 64 accumulator gates. On tap drivers at the node, ten
heads each (0.70 ns measured for eight on 806 um, 0.73 ns priced for ten
at 4 fF a gate pin), the accumulator registers would come to 2.65 ns,
0.71 ns before the GFSK registers. So the lane tap drivers hang on the
output of the first inverter of the south line, which stands at the
node (0.35 ns). The lowest slot buffer row takes its level of twigs
again (0.40 ns). The latest sink is then a far north GFSK register at
3.36 ns, with the GFSK tap driver carrying the merged line gate as a
second head (+0.05 ns), and the earliest class a lane accumulator
register at 2.97 ns, a spread of 0.39 ns: within the 3.6 ns and 0.45 ns
under which an arrangement is built. The clock floorplan moves
``clk_core`` up the west edge to y 3,600 um, a change to the chip top
(``doc/integration.rst``), and the mux2i_4 with its inverter replaces
the mux2_4 that the RTL names in ``txa_clock_mux``.

What the budget left open: the stages of j16 and k1 came with the frozen
RTL's heads, and the estimate that sizes the balance gave heads 0.27 ns
earlier than the routes in k1 (up to 0.32 ns for the lane heads), which
the tree had to correct before the balance could hold (section Clock
estimate).

Built (run b55ecc3-release), the insertion at ss came to 3.662 ns and
the skew to 0.411 ns, over the 3.6 ns that the budget had to reach
before building, and within the specification's 4.0 ns and 0.6 ns.
Three things differ from the arrangement budgeted:

* The lanes hang on a clkbuf_16 at the node (the lane driver) and not on
  the first inverter of the south line, whose delay their tap drivers
  doubled (trial m1). The lane driver took 0.55 ns into its 18 tap
  drivers, against the 0.35 ns budgeted for the line stage.
* The rows kept their single level of leaves, because a twig level more
  put row 0's far clock pins 1.1 ns after their row tap (m1). Their
  leaves span 200 um, and each row has a tap for each column.
* Every head took a balance chain toward the heads' 90th percentile, so
  the latest class ended at 3.627 ns, not 3.36 ns.

The review of this section (cases N1 to N13 in ``doc/design_review.rst``)
found that the class rows mix the ends of the stage ranges: each row took
its class's own stages measured in k1, and at the upper ends of the
general stage table the OFDM datapath comes to 3.66 ns and row 0 (with
its twig) to 3.77 ns, over 3.6 ns. It also found that rows 1 to 5 of the
slot buffer were left out: nearer the node, they end up to 1.2 to 1.5 ns
before the latest class when unbalanced, so their row taps take chains
like every head (on the release layout one cell each for both taps of
rows 2 to 5, from clkdlybuf4s15_2 to clkdlybuf4s50_2, one for row 0's
east tap and none for row 1). The trials
on the way are in
``runs/clock_tree_attempts.rst`` (Release 1.4 attempts).

Power grid
----------

=======  ===========  ===========  ==========  ===============================
layer    direction    width        pitch       use
=======  ===========  ===========  ==========  ===============================
met1     east-west    0.48 um      row         rails on the cell rows
met4     north-south  1.6 um       27.14 um    straps, not over the macros
met5     east-west    1.6 um       27.2 um     straps over everything
=======  ===========  ===========  ==========  ===============================

Every SRAM has a macro grid that joins the met5 straps to its met4 supply
ring (``vccd1``, ``vssd1``). The supply pins are 4 um pieces at both ends of
every met5 strap on the west and east edges, and these are the IR sources.

The IR budget is 3% of 1.8 V, 54 mV on each rail. Each net has one met5
strap every 27.2 um, 216 straps on the 5,875 um core. A strap is 1,700 um
long at 0.0178 ohm/um, 30.3 ohm, and it is fed from both ends, so a
uniform load drops I x R / 8 at its middle. For every 100 mW of core power
(55.6 mA on each rail) a strap carries 0.26 mA and drops 1.0 mV. The met4
straps and met1 rails add little, as they carry the current only over 27 um.
The budget therefore holds for several hundred milliwatts. The SRAMs add
3 mW for each 512x32 and 2 mW for each 256x32 at full access, which is
local to their rings.

Routability
-----------

The overflow above the slot buffer came from placement, not from the
floorplan. Timing-driven global placement buffers and sizes as it goes,
and its new buffers join no region. The legalizer kept them out of every
region, so in the trial run about 28,600 um2 of buffers went into the
spine and the head band, up to 2.8 mm from where the placer had put them.
Among them were the root buffers of the scan enable tree and the repair
buffers of the long nets into the lanes, the FFT and the GFSK path, and a
fan of wires left the top of the spine for the whole north half. With the
scan enable tree (1,879 nets) taken out of the trial tree's global route,
its overflow fell from 27,857 to 1,336 tracks.

Global placement therefore runs twice. The first pass keeps the regions
and adds no buffer. The regions are then removed, and an incremental
timing-driven pass buffers and sizes from where the units stand. Without
the regions that pass pulls some lane logic into the spine beside the top
SRAM row, and the spine's met2 there is the most crowded place left. Two
blockages over it were tried and dropped. A partial one at 30% density
failed the placement check, which counts every tap under it as misplaced.
A soft one moved the logic into the spine below the top row and raised the
overflow to 10,791 tracks, 133% at the tightest gcell.

The figures below are tracks over the capacity left by the layer
adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4, and the share of
detailed routing's capacity at the tightest gcell.

================================================  ===============  ===========
run                                               overflow tracks  tightest
================================================  ===============  ===========
trial tree, one timed placement pass              27,857           261%
trial tree, scan enable tree left out             1,336
two placement passes, after the trunk             4,851            115%
the same, wires by corner (run a47e23b-release)    4,042            113%
setup repaired first (run 70213d7-release)        4,067            113%
clock floorplan trial (run e941338-eco)           2,398            118%
release 1.4 (run b55ecc3-release)                 1,604            117%
================================================  ===============  ===========

.. image:: pictures/congestion.png
   :width: 300

The picture shows the cells of the global route stage of run
b55ecc3-release coloured by unit, with the gcells that the router lists
over the adjusted capacity in red, brighter for larger overflow. Of the
1,435 listed gcells, 1,147 and the tightest lie in the lanes' band
between y 2,900 and 4,000 um, and the rest north of it.

The clock floorplan (section Clock floorplan) holds every north unit in a
region through the timed pass and leaves less overflow. In the trial
2,058 of its 2,301 listed gcells lay in the lanes' band between y 3,000
and 4,000 um, where its tightest gcell lies. Release 1.4 keeps it, and its
tightest gcell (117%) lies in the same band, at x 1,283 um and y 3,422
um.

The overflow that is left lies over the adjusted capacity only: every one
of its gcell edges still has free tracks, 88% of it is on met2, and the
detailed router closes with no violation. Adjustments of 0.3 and 0.2 on
met1 and met2 still left 604 tracks, so the figure does not reach zero by
the adjustments alone.

Route and finish
----------------

Each stage reads the database of the one before, writes its own database
and a DEF, and runs again only when the content of its inputs changes
(``make route``, ``make finish``, ``make gds``). Every stage after the
tree reads the constraints with the clock tree counted as built, so that
the port budgets follow the mean register arrival. Repair runs with the
slow (ss_100C_1v60) and fast (ff_n40C_1v95) cell views loaded together,
each with the typical SRAM view.

* Clock tree stage: the trunk and the trees, then design repair, setup
  repair with a margin of 0.05 ns and hold repair with a margin of 0.1 ns.
  The first hold margin of 0.05 ns left two scan paths in a lane 0.04 ns
  short at ff after extraction.
* Route stage: design and setup repair on the placement estimate, then
  global route on met1 to met4, with the layer adjustments set in this
  stage only, because the placer reads them too, design repair again and
  hold repair on the global routes, then an incremental route. The second
  design repair buffers the scan enable tree, which ended 0.04 ns over
  its slew limit at ss when repaired on the placement estimate alone. The global routes give every
  net at least one gcell of wire, so on the worst paths short nets carried
  1.72 times their extracted capacitance (median of 878 nets). Setup
  repaired on them began at -0.68 ns on 1,029 endpoints, inserted 3,254
  buffers and resized 30,682 cells in release 1.1, although the same
  layout met setup after detailed routing with no repair at all. On the
  placement estimate the repair begins at 0 ns and inserts 32 buffers.
* Antennas: ``repair_antennas`` with a diode and a margin of 30%. The SRAM
  abstracts are run-time copies whose input pins carry
  ``ANTENNAGATEAREA 0.06``, so the nets into the macros are judged too.
* Detailed route on met1 to met4, then ``check_antennas``.
* Antenna ECO: the router's own antenna check passed a route into an SRAM
  pin that OpenROAD's checker, which sign-off runs, failed on its met3
  side area (507.87 against 400), because that checker credits a driver's
  diffusion only where it joins the gate below the layer in question. So
  after the ECO stage OpenROAD's ``check_antennas`` stands in on the DEF
  (``flow/antenna_check.tcl``), a second ECO puts a diode beside each gate
  pin that it names (``flow/antenna_eco.tcl``), and the stage stops unless
  the checker then finds none.
* Finish: decap and fill cells, global connections, and the final reports
  on extracted parasitics.
* GDS: KLayout streams the final DEF with the technology and cell LEFs,
  replaces every cell by its layout from the kit's cell and SRAM GDS, and
  copies the top's pin shapes from datatype 16 to datatype 20. A cell that
  no GDS holds stops the merge (``make gds-bad`` shows this with the SRAM
  layouts left out).

The stages gave the figures below (run b55ecc3-release). Placement is timed
at ss alone, the later stages at ss and ff with both views in one session.
Setup and hold are the worst slacks. The design area holds the cells, the
taps and the macros, before fill.

============  ==========  ==========  ===============  ==========  ===================
stage         setup       hold        overflow tracks  router DRC  design area
============  ==========  ==========  ===============  ==========  ===================
placement     0.43 ns     0.23 ns                                  5.42 mm2 (55%)
clock tree    0.27 ns     0.10 ns                                  5.45 mm2 (55%)
global route  -0.62 ns    0.10 ns     1,604
final         0.06 ns     0.09 ns                      0           5.46 mm2 (55%)
ECO           0.05 ns     0.09 ns                      0           5.46 mm2 (55%)
============  ==========  ==========  ===============  ==========  ===================

The global route figure is not a miss: the global routes give short nets
about twice their extracted capacitance, and the same paths meet once
routed and extracted. One session a corner, the ECO stage's layout meets
setup at ss, tt and ff, and its worst hold is 0.28 ns at ss, 0.15 ns at tt
and 0.09 ns at ff. After the repair with diodes the antenna check finds no
violation, and the ECO stage's electrical report lists no slew,
capacitance or fanout violation. The ECO stage's design repair keeps 10%
of each slew limit in hand, because sign-off read 0.768 ns on a lane's
data net where this stage read 0.726 ns (run b8b4eac-release failed its
electrical check on five such pins).

Sign-off's timing of the release layout (run b55ecc3-release) passes every
slack check (45 of 45) and every electrical check (19 of 19): setup +0.201
ns at ss in func mode, hold +0.083 ns at ff, clock-pin slew 149.08 ps at
tt against 150 ps (at a lockup latch's gate), and the result port's
outputs keep +4.02 ns of setup at ss against their 3.9 ns budget. Three
record runs of release 1.4 failed before it: two on the clock-pin slew at
tt and the electrical slew at ss behind the row and datapath leaves, and
one on a lane data net's slew (``runs/release_1_4.rst``).

``make corner-figures FIGURES_STAGE=6_final`` gives the clock and timing
figures of a stage at ss, tt and ff, one session a corner, as sign-off
times them. With both repair corners in one session the port budgets of
an earlier run were timed against an ideal clock, because the constraints
had been read before the tree was counted as built, and hold repair put
seven delay cells on ``res_ready``.

Spare cells
-----------

The layout holds groups of unused cells, so that a change found after
tape-out can be made in the metal and via layers alone. Each group is a
fixed mix of cells, tied off and placed with the rest of the design, and
the groups follow the flip-flops of every unit. The synthesized netlist and
the RTL hold no spare cell. The placement stage adds them
(``flow/spares.tcl``) after the timed placement and before the clock tree.

Mix
~~~

A late change in this block is one of four kinds. One group serves each
of the first three alone, and two neighbouring groups serve an 8-bit
counter.

==========================  =====  ==============================================
cell                        count  serves
==========================  =====  ==============================================
``sdfrtp_1``                4      register field bits, a flag, counter bits
``sdfxtp_1``                1      a datapath register bit, a pipeline stage
``sedfxtp_1``               1      a datapath register bit with its own enable
``sdlclkp_2``               1      the write gate of a field, a counter's enable
``inv_2``                   4      polarity, carry terms
``nand2_1``                 4      decode, carry chain
``nor2_1``                  4      decode, a synchronous clear
``a21oi_1``                 2      a flag's set-and-hold term
``o21ai_1``                 2      a flag's clear term
``a22oi_1``                 4      read terms into the APB read mux
``xor2_1``                  2      counter bits, a compare bit
``xnor2_1``                 2      counter bits, an equality compare
``mux2_1``                  2      a select added to a datapath register
``buf_4``                   2      a long net, a fanout split
``dlygate4sd3_1``           2      hold repair of the change
``conb_1``                  1      the group's tie cell
==========================  =====  ==============================================

The flip-flops are the scan kinds that the design's registers become
(``sdfrtp_1`` for registers with a reset, ``sdfxtp_1`` and ``sedfxtp_1``
for datapath registers), and the clock gate is the design's gate kind
with its test enable, one drive size down from the root gates'
``sdlclkp_4`` because it serves a few registers.

* A register field of up to four bits: four ``sdfrtp_1`` with the write
  data on ``D``, the clock gate as the field's write enable, the decode
  from ``nand2_1`` and ``nor2_1`` (a decode wider than four inputs takes
  the cells of a neighbouring group), and one ``a22oi_1`` a bit into the
  existing read mux. The field joins the clock of the register file that
  it extends, so the crossing to the other domain is the existing
  four-phase handshake.
* A flag with its clear: one ``sdfrtp_1``, an ``a21oi_1`` that sets and
  holds it, an ``o21ai_1`` or ``nor2_1`` for the write-one clear, and an
  inverter for polarity. A flag that software clears must hang on a leaf
  of the free clk_core tree, or on a gate whose enable covers the clear,
  because a clear that arrives while its gate is closed is lost.
* A counter of up to 8 bits with enable and clear: eight ``sdfrtp_1``
  from two groups, two ``xor2_1`` and two ``xnor2_1`` from each, the carry
  chain from ``nand2_1`` and ``inv_2``, ``nor2_1`` for the clear, and the
  clock gate for the enable. A bit added to an existing counter or
  accumulator takes its carry from registered outputs, since the
  synthesized adder has no net for a carry into a new top bit.
* A select or an enable added to a datapath register in any unit: a
  ``mux2_1`` ahead of the register's ``D``, or the register's function
  moved to the group's ``sedfxtp_1`` with the enable on ``DE``.

Count and area
~~~~~~~~~~~~~~

A group is 38 cells and 399 um2. The number of groups follows from their
reach: every flip-flop must have a group within 250 um (Manhattan), so
that a spare flip-flop joins any register through less than 300 um of
wire, about 0.1 ns at ss on met2 and met3 behind a ``buf_4``. The
placement stage puts a group at the mean of the uncovered flip-flops of
the densest 125 um bin, and repeats until none is left. It then does the
same for every other cell with a reach of 600 um, so that the repair and
port buffers in the spine and on long nets also have a group near.

On the placed design this gives 59 groups for the 21,183 flip-flops and
13 more for the 132,678 other cells: 72 groups, 2,736 cells and
28,738 um2, which is 1.83% of the 1.568 mm2 of standard cells of release
1.4 and within the band of 1% to 2% that the release set. The band keeps
the spare area small against the outline, which is fixed, and the count
is set by the reach, not by the band. On the release 1.4 placement a reach
of 300 um gave 1.46% and one of 200 um 2.39%, over the band, and a reach of
500 um for the other cells added two more groups than 600 um. The
synthesized cell count is unchanged, and the placed design holds 2,736
cells more.

Where they stand
~~~~~~~~~~~~~~~~

No group stands within 60 um of an SRAM's side edge, where the route stage
puts the buffers of the SRAM's input pins within 50 um of their pins. The
first base placed a group for the channel's cells in the corner beside
``u_sram_a1``, the pin buffers moved east, and the route into
``addr1[3]`` climbed to met3 and down again, which sign-off's antenna
check failed (run 7c48483-release). A group centre inside that band moves
toward the middle of the core, and the legalizer keeps the spares out of
it.

Each group stands where some registers had none within reach, so the
flip-flops a group serves vary from 4 (the clock and reset unit) to 716
(the sample interface, whose registers are packed):

===========================  ======  ==========  ==============================
unit                         groups  flip-flops  where
===========================  ======  ==========  ==============================
lane array                   23      8,645       the lanes' band
OFDM path and FFT            14      7,909       north, between the macros
GFSK path                    6       1,833       north-west
sequencer                    2       670         north-east
result port                  1       71          north edge
peak search                  1       365         above the lanes
APB registers                1       213         west
sample interface (clk_smp)   1       716         south
capture                      1       37          south
slot buffer                  4       666         the spine between the columns
clock and reset              1       4           centre
top-level flip-flops         4       54          spine
top-level buffers            13                  spine and long nets
===========================  ======  ==========  ==============================

The flip-flop column counts the registers that each group was placed for
(21,183 in all). On the placed design every flip-flop is within 237 um of
a spare flip-flop and every other cell within 550 um of a group's centre.
The route stage adds buffers at the SRAM pins in the channels, and on the
routed design the farthest of them is 702 um from a group.
``make check-floorplan`` holds every flip-flop to 300 um of a spare
flip-flop and every other cell to 750 um of a group's centre, and checks
each group's mix. Its spoiled case
(``make check-floorplan-spares-bad``) removes the sample interface's group
from the placed design and must fail.

Spares add 0.29 points to the utilization of the fixed outline (the
floorplan check counts them with the cells, 58.4% placed and 58.7% routed against the 56% target
within its 3-point band) and 0.029 mm2 to the placed area, far under the
7 mm2 limit. They are not hold cells and the hold inventory does not count
them. In the densest bins a group adds up to 2.6 points of local density,
which the route stage's congestion shows (Routability).

How a change reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every input is tied through the group's own ``conb_1``: ``RESET_B`` to
  its high output, so every spare flip-flop is out of reset, and every
  other input, ``CLK``, ``SCE`` and ``GATE`` too, to its low output. No
  output is connected. A change removes the wires of the tie net and of
  the nets it joins and routes them again without the pin it takes, so a
  tie is cut in metal even where the router chained it from pin to pin.
* A change may alter met1 to met4 and the cuts ``mcon`` and ``via`` to
  ``via3``, never ``li1`` or any layer below it. A cell pin is on ``li1``,
  so taking a spare's output adds an ``mcon`` on its pin, as every routed
  pin has one.
* Names follow ``spare_<group>_<unit>_<cell>_<index>`` (for example
  ``spare_6_smp_if_sdfrtp_1_0``), with the tie cell
  ``spare_<group>_<unit>_tie`` and the tie nets ``spare_<group>_low`` and
  ``spare_<group>_high``, so ``get_cells spare_*`` finds every spare and
  ``get_cells spare_*_regs_*`` those placed for the APB registers.
* The cells are placed ``FIRM`` and marked don't-touch, and so are their
  tie nets: repair never sizes, buffers or removes them, the legalizer of
  later stages never moves them, and fill goes round them. No Liberty or
  SDC limit bounds the tie nets' fanout, and ``conb_1`` may drive 1.9 pF.
* They are off the clock trees: ``CLK`` and ``GATE`` are tied low, so no
  tree drives them, and the clock-pin slew, the skew and the balance do
  not see them. They are off the scan chains, because the chains are
  stitched by location before the spares are placed and a spare in a
  chain would shift a constant. A spare that becomes a register joins a
  chain only by a change of its own.
* A change clocks a spare flip-flop from the nearest leaf of the tree that
  clocks the registers it works with: a clk_core leaf, gated where those
  registers are gated (a lane accumulator's bit hangs on its lane's gated
  leaf), a pclk leaf in the APB registers, or a clk_smp leaf in the sample
  interface. scan_clk reaches the clk_core leaves through the root mux in
  test. The clk_core leaves hold at most 20 sinks within 150 um (200 um in
  the slot buffer's rows), the clk_smp and pclk leaves up to 40 within
  150 um.
* Leaf room at tt: a ``clkbuf_8`` leaf's output slew grows by about
  1.6 ps a femtofarad near a full leaf, a ``clkbuf_16`` by about 1.1 ps.
  One more sink adds a clock pin (2.4 fF for ``sdfrtp_1``) and its wire,
  0.2 fF an um on met3. So the leaf of the base's worst register pin,
  132.77 ps at tt (run 661b2ba-release), keeps 9.7 ps to 142.5 ps, enough
  for a spare within about 20 um of a ``clkbuf_8`` leaf or 35 um of a
  ``clkbuf_16`` leaf, and most leaves read far less; a
  spare farther out needs a leaf with fewer sinks or a spare ``buf_4`` as
  its own leaf on the same twig. A leaf cannot be resized by a metal-only
  change, so the base must meet 142.5 ps before any spare is used.
* A change's hold is mended with the group's ``dlygate4sd3_1`` and
  ``buf_4``, and its timing, crossings and equivalence are checked by its
  own sign-off configuration, with the spare that takes a register's role
  keeping its spare name.

ECOs
----

``make eco`` takes the finished database (``6_final``) and repairs the
violations that are left, then routes only what changed.

* Parasitics come from sign-off's SPEF files where ``ECO_SPEF_DIR`` names
  their folder, one file a corner, and from extraction otherwise.
* Fill is removed, and design, setup and hold repair run inside an
  incremental global route. ``ECO_SETUP_MARGIN`` can ask for more setup
  slack than the flow's margin. Hold repair aims at 0 ns here, because the
  flow's 0.1 ns margin added 1,535 buffers to a layout that met hold.
* Unchanged cells are locked while new and resized cells are legalized.
* The wires of every net on a new or resized cell are removed, and the
  detailed router draws them again. Fill and global connections follow.

A test round with ``ECO_SETUP_MARGIN=0.3`` resized 431 cells and added
one hold buffer, and the router drew the 1,358 touched nets again in 3 s
with no violation. The worst setup slack rose from 0.13 to 0.25 ns.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, with
``SCE`` on ``scan_en``. After a first global placement the scan stage
stitches eight chains by location: chains 0 to 6 hold clk_core flops,
chain 7 the clk_smp and pclk flops between clk_core stretches, with a
lockup latch at each of its four changes of tree. Every chain begins and
ends on clk_core flops beside the east pins, and no chain ends on a
synchronizer's first stage. The chains hold 2,647 or 2,648 flops each.
``scan_en`` drives a buffer tree that the scan stage builds by location;
the route stage repairs its slew with the case analysis lifted, because
the timer sees no slew on a constant net.

``make scan-sim`` flushes a pattern through every chain of the routed
netlist, and ``make scan-proof`` proves the false path to ``D`` and ``DE``
in shift mode.
