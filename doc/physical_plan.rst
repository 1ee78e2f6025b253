Hwange-TXA physical plan
========================

Hwange-TXA is laid out as one flat level, ``hwange_txa``, in sky130hd with
fourteen SRAM macros. The outline is long and narrow: samples enter at the
south edge, the slot buffer and the lane array follow the data north, and
the measurement paths and the result port sit at the north end. These notes
derive the sizes and margins that the flow settings carry. Figures that come
from a layout run name the run by the first twelve digits of the SHA-256 of
its synthesis input list (``build/synth/synth.sum``). All of them come from
run a4b6dc981cc0 (RTL of commit 2d6b625) with the settings as committed.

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

In that run the netlist had 127,633 cells with 1,331,531 um2 at
scan size, which gives a core of 9.87 mm2, so 1,680 x 5,875 um after
rounding to rows and a die of 1,700 x 5,895 um (1:3.5). The height moves
with the netlist until the RTL is frozen. The planned 6.3 mm2 of cells,
taps and macros with halos gives 11.3 mm2 at 56%, about 1,680 x 6,710 um,
which is the 1:4 outline.

Slot buffer
-----------

The twelve 512x32 macros stand in six rows of two, starting 200 um above
the core's south edge. Each macro has pins on all four edges: port 0's
clock, selects and upper address bits on its west edge, port 1's select and
address bits on its east edge. So every column is turned to put ``clk0``
toward the spine, and its outer pins face a routing strip along the core
edge.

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
placement and are removed before repair, because the legalizer keeps every
cell outside a group away from them.

==============  ========================================  ======================================
region          cells                                     box
==============  ========================================  ======================================
south           ``smp_if``, ``capture``                   full width, lowest 200 um
lane 0 to 15    ``corr_lane`` *k* and its stage           pairs either side of the centre line,
                                                          south to north above the slot buffer
regs            ``regs``                                  250 x 300 um at the west edge, at the
                                                          foot of the north part
res_port        ``res_port``                              600 x 60 um under the north pins
north           ``peak``, ``gfsk``, ``ofdm``, ``seq``     the rest of the north part
clock roots     the three clock muxes                     40 x 40 um boxes
==============  ========================================  ======================================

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

``clk_core`` is placed at the middle of the west edge. The sample and
result pins take the middle 600 um of their edges, the APB pins the height
of the regs box, and the scan pins 400 um around the middle of the east
edge.

Clocks
------

Each domain's clock mux is the root of its tree. The ``clk_core`` mux is
held at the core centre, the others beside their clock pins.

==========  ==================  ==========  ===============================
clock       insertion           skew        note
==========  ==================  ==========  ===============================
clk_core    4.0 ns              0.6 ns      at every corner, with the trunk
                                            redesigned if the trial tree
                                            reads over 3.5 ns at ss
clk_smp     3.5 ns                          kept short because the sample
                                            inputs have 5 ns of minimum
                                            delay at the pin
==========  ==================  ==========  ===============================

The far sinks of ``clk_core`` lie about 2.9 mm from the core centre. The
first trial used the stock tree builder from the centre mux and gave, at ss
with the 5% derate:

* ``clk_core``: 5.37 to 6.22 ns at register and macro clock pins, 14 to 18
  buffer levels, 0.85 ns between the earliest and latest pin
* ``clk_smp``: 3.03 to 3.36 ns, 9 to 10 levels
* ``pclk``: 2.89 to 3.20 ns, 8 levels

So ``clk_core`` misses the 3.5 ns trigger, while ``clk_smp`` meets its
target. Each stage of the stock binary tree costs about 0.3 ns at ss.
The trunk from the plan replaces the upper levels by long clkbuf_16 spans
on met4 to taps along the centre line. We estimate that one 800 um span
costs about 0.45 ns, so three spans reach the far taps.

Of the 19,992 ``clk_core`` sinks only about 3,300 hang directly on the
root. The rest sit behind 93 clock gates, and the stock tree pads every
branch to the slowest gated one. A trunk that leaves the gated branches to
separate trees (tried once, not kept) gave 4.4 to 9.3 ns, so the trunk must
carry the clock gates at its taps and balance their branches.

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

Global routing of the trial tree on met1 to met4 still overflows. With the
layer adjustments 0.45, 0.35, 0.1 and 0.1 the overflow was as below. The
first and last rows come from the placement stage before its final repair
step was added.

============================================  ===============
floorplan                                     overflow tracks
============================================  ===============
1,680 um core, lanes 10 um above the SRAMs    48,916
1,680 um core, 60 um head band                26,081
1,800 um core, 60 um head band                22,279
============================================  ===============

Most of what is left sits in the 500 um above the slot buffer, where the
spine, the write pins of row 5, the first lane rows and the scan enable
tree meet.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, with
``SCE`` on ``scan_en``. Until the chains are stitched, each ``SCD`` takes
the flop's own ``Q``, which gives each output the one extra load that the
chain will add. Placed timing therefore includes the scan mux.
