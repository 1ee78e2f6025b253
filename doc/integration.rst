Hwange-TXA integration notes
============================

Hwange-TXA goes into the chip top as a hard macro, ``hwange_txa``, a flat
sky130hd block of 1,700 x 5,903.36 um with fourteen SRAMs (twelve of
512x32 and two of 256x32). Its signals use met1 to met4, and its supply
grid met4 and met5. ``make handoff`` builds the views from the final
layout, ``make handoff-check`` loads them as the top would, and
``make handoff-doc`` writes the tables below from those runs. Each table
names its run by the commit and the layout that the views were taken
from, and the power tables also name the sign-off run whose activity and
drop analysis they use.

Views
-----

The views are written to ``build/handoff`` (``HANDOFF_DIR``) and are not
committed.

=====================  =====================================  ==========================================
view                   file in ``build/handoff``              contents
=====================  =====================================  ==========================================
layout                 ``hwange_txa.gds``                     the merged GDS of the final stage, which
                                                              sign-off judges
netlist                ``hwange_txa.v``                       without taps, fill and decap, and without
                                                              supply pins
netlist with supplies  ``hwange_txa.pg.v``                    every cell, taps, fill and decap included,
                                                              with ``VDD`` and ``VSS``
parasitics             ``spef/hwange_txa_{ss,tt,ff}.spef``    one file a corner, extracted as sign-off
                                                              does
constraints            ``sdc/hwange_txa_{func,shift}.sdc``    both modes, read without any project file
abstract               ``hwange_txa.lef``                     outline, pins, supply pins, obstructions
timing models          ``lib/hwange_txa_MODE_CORNER.lib``     func and shift at ss, tt and ff
hold inventory         ``hold_inventory.rst``                 a copy of ``runs/hold_inventory.rst``,
                                                              which names its own run and stage
spare cells            ``spares.tsv``                         every spare cell with its group, unit,
                                                              master, origin and orientation, and each
                                                              group's tie nets
=====================  =====================================  ==========================================

The parasitics are extracted from the final DEF with the kit's rules from
its calibre decks (max at ss, nom at tt, min at ff) and the kit's
resistance for each via cut, as sign-off extracts them.

Each timing model is written in a session with only its corner loaded,
because a fast view written beside the slow one takes the slow delays and
hides hold. The models come from the mode's constraints without
``set_driving_cell``, since the driver of a clock port would otherwise be
counted into every arc. A comment at the head of each model says whether
any port path passes through an SRAM, whose view is typical only.

.. handoff-doc: views

From run de9d94f (layout build/pnr/7_eco). The parasitics at ss and tt and ff are the same as those of sign-off's extraction in ``build/signoff/hwange_txa``, except for the date line. No port path of any model passes through an SRAM.

.. handoff-doc: end

The hand-off SDC is the project's constraints with the reference
registers of the port budgets written out by name, and without the line
that sources the sign-off procedures. These registers are the ones nearest
the mean clock arrival at all three corners. The file keeps the comments
of its source, and with them the reason for each exception.

Placement and pins
------------------

The block is placed unrotated (N), so that its interfaces face the rest of
the chip as planned. Samples enter from the south and results leave to the
north. The APB, the core clock and the resets come from the west, and the
scan ports sit on the east edge. The views were checked in that
orientation only.

Pins on the west and east edges are on met3, and pins on the north and
south edges on met2. Positions are the pin centres along the edge, counted
from the block's south-west corner.

Release 1.4 moved ``clk_core`` up the west edge from y 2,951.54 um to
y 3,600 um, the height where the block's clock tree starts, and the scan
pins to 400 um around the same height on the east edge (from y 2,751.62
to 3,148.74 um in release 1.2). A chip top that was floorplanned against
release 1.2 must route its ``clk_core`` and scan nets to the new places.
The other pins did not move.

.. handoff-doc: pins

From run de9d94f (layout build/pnr/7_eco), ``build/handoff/hwange_txa.lef``.

=====  =================  ====================  ===  =====  ======================  ============
edge   interface          port                  dir  layer  centre (um)             shape (um)
=====  =================  ====================  ===  =====  ======================  ============
west   core clock, reset  ``clk_core``          in   met3   y 3,600.26              0.8 x 0.3
west   APB                ``apb_pwdata[31:0]``  in   met3   y 3,853.22 to 4,152.42  0.8 x 0.3
west   APB                ``pclk``              in   met3   y 3,855.94              0.8 x 0.3
west   APB                ``apb_penable``       in   met3   y 3,868.18              0.8 x 0.3
west   APB                ``apb_paddr[11:0]``   in   met3   y 3,869.54 to 4,133.38  0.8 x 0.3
west   core clock, reset  ``rst_n``             in   met3   y 3,891.30              0.8 x 0.3
west   APB                ``presetn``           in   met3   y 4,059.94              0.8 x 0.3
west   APB                ``apb_pwrite``        in   met3   y 4,061.30              0.8 x 0.3
west   APB                ``apb_pslverr``       out  met3   y 4,072.18              0.8 x 0.3
west   APB                ``apb_psel``          in   met3   y 4,073.54              0.8 x 0.3
west   APB                ``apb_pready``        out  met3   y 4,074.90              0.8 x 0.3
west   APB                ``apb_prdata[31:0]``  out  met3   y 4,076.26 to 4,129.30  0.8 x 0.3
north  result port        ``res_data[31:0]``    out  met2   x 936.79 to 1,030.63    0.14 x 0.485
north  result port        ``res_valid``         out  met2   x 991.07                0.14 x 0.485
north  result port        ``res_ready``         in   met2   x 991.99                0.14 x 0.485
north  result port        ``res_last``          out  met2   x 996.59                0.14 x 0.485
east   scan               ``scan_in[7:0]``      in   met3   y 3,400.34 to 3,798.82  0.8 x 0.3
east   scan               ``scan_out[7:0]``     out  met3   y 3,445.22 to 3,454.74  0.8 x 0.3
east   scan               ``scan_en``           in   met3   y 3,649.22              0.8 x 0.3
east   scan               ``test_mode``         in   met3   y 3,684.58              0.8 x 0.3
east   scan               ``scan_clk``          in   met3   y 3,685.94              0.8 x 0.3
south  sample port        ``smp_valid``         in   met2   x 768.43                0.14 x 0.485
south  sample port        ``smp_q[15:0]``       in   met2   x 790.51 to 959.79      0.14 x 0.485
south  sample port        ``smp_i[15:0]``       in   met2   x 791.43 to 982.79      0.14 x 0.485
south  sample port        ``smp_slot``          in   met2   x 880.67                0.14 x 0.485
south  sample port        ``clk_smp``           in   met2   x 1,149.31              0.14 x 0.485
=====  =================  ====================  ===  =====  ======================  ============

.. handoff-doc: end

Supply
~~~~~~

``VDD`` and ``VSS`` have no pins inside the block. Each met5 strap runs
across the whole width, and both of its ends are pins at the west and the
east edges. The top continues the straps at the same heights, or joins its
met5 grid to these ends, on both edges. Sign-off's drop analysis fed the
grid at these points, and a top that feeds only one edge will see more
drop than the figures under Power.

.. handoff-doc: supply

From run de9d94f (layout build/pnr/7_eco), ``build/handoff/hwange_txa.lef``. The met5 straps number 216 for VDD, 216 for VSS.

===  ====  =====  ====  =================  ==========  ==========
net  edge  layer  pins  lower edge y (um)  pitch (um)  shape (um)
===  ====  =====  ====  =================  ==========  ==========
VDD  west  met5   216   37.28 to 5,885.28  27.2        4 x 1.6
VDD  east  met5   216   37.28 to 5,885.28  27.2        4 x 1.6
VSS  west  met5   216   23.68 to 5,871.68  27.2        4 x 1.6
VSS  east  met5   216   23.68 to 5,871.68  27.2        4 x 1.6
===  ====  =====  ====  =================  ==========  ==========

.. handoff-doc: end

Obstructions
~~~~~~~~~~~~

.. handoff-doc: obstructions

From run de9d94f (layout build/pnr/7_eco), ``build/handoff/hwange_txa.lef``.

=====  =========================================
layer  obstruction
=====  =========================================
nwell  the whole block
pwell  the whole block
li1    the whole block
met1   the whole block
met2   the whole block
met3   the whole block
met4   the whole block
met5   432 straps, 1.6 um wide, x 4.0 to 1,696.0
=====  =========================================

.. handoff-doc: end

The top must not route met1 to met4 over the block. On met5 only the
straps are obstructed, and the top may route between them.

Clocks
------

Each clock enters on its own pin, and its tree is built inside the block
from a clock mux at the root, which selects ``scan_clk`` when
``test_mode`` is 1.

==============  =========  ==========================================
clock           pin edge   source that the block expects
==============  =========  ==========================================
``clk_core``    west       the chip PLL, 103.68 MHz
``clk_smp``     south      forwarded with the samples, 6.912 MHz
``pclk``        west       the APB clock, 50 MHz
``scan_clk``    east       the tester, 25 MHz, in shift mode only
==============  =========  ==========================================

The insertion delays below run from a sharp edge at each clock pin to the
clock pins of the registers and SRAMs, with the block's 5% derate. The
port budgets count from a reference register near the mean arrival, whose
early and late arrival at each corner is given too. The top balances its
own trees to these figures. Its ``clk_core`` and ``pclk`` registers on the
result and APB ports should see their clock about as late as the
reference register does. The samples must be launched from the
``clk_smp`` that travels with them, because their budget counts from the
pin.

.. handoff-doc: clocks

From run de9d94f (layout build/pnr/7_eco), rising arrivals in ns at the register and SRAM clock pins, from a sharp edge at the clock pin.

============  ======  ======  ========  =====  ======  ======================
clock         corner  sinks   earliest  mean   latest  reference early / late
============  ======  ======  ========  =====  ======  ======================
``clk_core``  ss      21,072  2.787     3.205  3.575   3.045 / 3.365
``clk_core``  tt      21,072  1.580     1.794  2.027   1.704 / 1.884
``clk_core``  ff      21,072  1.056     1.204  1.367   1.144 / 1.264
``clk_smp``   ss      586     1.691     1.850  1.963   1.758 / 1.943
``clk_smp``   tt      586     0.926     1.018  1.079   0.967 / 1.069
``clk_smp``   ff      586     0.616     0.683  0.725   0.649 / 0.717
``pclk``      ss      77      1.851     2.004  2.111   1.904 / 2.105
``pclk``      tt      77      1.014     1.099  1.158   1.044 / 1.154
``pclk``      ff      77      0.677     0.735  0.775   0.698 / 0.772
``scan_clk``  ss      21,735  4.102     5.602  6.131   5.322 / 5.882
``scan_clk``  tt      21,735  2.225     3.087  3.386   2.933 / 3.242
``scan_clk``  ff      21,735  1.452     2.037  2.243   1.935 / 2.139
============  ======  ======  ========  =====  ======  ======================

.. handoff-doc: end

The timing models carry these latencies as clock tree paths without the
derate. A top that derates the model's delays by 5% each way, as the block
does, gets the same earliest and latest arrivals.

When one clock stops, the rest of the block behaves as follows.

* With ``clk_core`` stopped, the core and the reading side of the sample
  FIFO stand still. Samples still enter on ``clk_smp`` until the 16-word
  FIFO is full, and later samples are dropped. Each dropped sample toggles
  the overflow event, which the core only sees when ``clk_core`` runs
  again, so after an even number of drops ``overflow`` can stay clear. An
  APB access waits for the core, and ``apb_pready`` stays low until
  ``clk_core`` runs again.
* With ``clk_smp`` stopped, no sample and no slot mark arrive, and no
  analysis starts. An analysis in progress completes and its record is
  sent. The registers stay accessible.
* With ``pclk`` stopped, no register access can be made. The core goes on
  analyzing with the configuration latched at the last bank swap.
* ``scan_clk`` is used in shift mode only and may stay low in functional
  mode.

Each reset synchronizer needs edges of its own clock to release its
domain. A domain whose clock is stopped stays in reset after its reset
input rises, and the sample domain stays in reset until the core has left
it.

Resets
------

``rst_n`` resets the core and the sample domain, and ``presetn`` the APB
half of the bridge. Both assert asynchronously and are released through
synchronizers. After ``rst_n`` rises the domains leave reset in this
order:

1. ``regs`` and the reading side of the sample FIFO, two ``clk_core``
   edges later;
2. every other region of the core, two edges after that;
3. ``res_port``, two edges after the other regions and before any result
   can reach it;
4. the sample domain, after the core, so the FIFO never fills while its
   reader is held. The sample port takes samples from the third
   ``clk_smp`` edge after the second ``clk_core`` edge that follows the
   rise of ``rst_n``.

Each reset has this effect when it comes alone.

* ``rst_n`` returns the core, the sample domain and the registers to
  their reset values, and the FIFO contents and a partly captured slot are
  lost. From the third ``pclk`` edge after ``rst_n`` falls, the APB half
  answers each access at once with ``apb_pslverr`` = 1 and
  ``apb_prdata`` = 0, an access that was waiting included. An access
  that the core had answered before the ``pclk`` half saw the reset ends
  normally.
* ``presetn`` returns the APB half to idle. An access that the core had
  taken is completed as a whole, and one that it had not taken is lost.
  The core registers keep their values.

A reset pulse must last at least four cycles of the slower clock of the
domains that it resets. After ``rst_n`` an access whose setup phase is in
the first ``pclk`` cycle fails, and one set up five or more ``pclk``
cycles later is served. After ``presetn`` alone the first access is
served. When ``presetn`` rises within six ``pclk`` cycles of ``rst_n``,
the first access after ``rst_n`` may fail or be served.

Port budgets
------------

A budget is the external delay that the block allows at its pin. For an
input it is the time after the clock edge at which the data may arrive,
and for an output the time before the next edge at which the top needs
it. The clocks and the budgets of the specification are in
``signoff/hwange_txa.limits.toml``. In shift mode the tester holds the
functional inputs, and ``signoff/hwange_txa.toml`` times them against
``scan_clk`` with the scan ports' budget. ``constraints/func.sdc`` and
``constraints/shift.sdc`` set these figures. Every port is driven by
``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF.

.. handoff-doc: periods

============  =====  ===========  =============================
clock         mode   period (ns)  uncertainty setup / hold (ns)
============  =====  ===========  =============================
``clk_core``  func   9.645        0.30 / 0.05
``clk_smp``   func   144.670      0.30 / 0.05
``pclk``      func   20.000       0.30 / 0.05
``scan_clk``  shift  40.000       0.30 / 0.05
============  =====  ===========  =============================

.. handoff-doc: end

.. handoff-doc: budgets

=====  =============  =========  ========  ========  ======================  ==========================
mode   ports          direction  min (ns)  max (ns)  counted from            given in
=====  =============  =========  ========  ========  ======================  ==========================
func   ``smp_*``      input      5.0       65.0      the clock pin           ``hwange_txa.limits.toml``
func   ``res_ready``  input      0.0       4.3       the reference register  ``hwange_txa.limits.toml``
func   ``res_*``      output     0.0       3.9       the reference register  ``hwange_txa.limits.toml``
func   ``apb_*``      input      0.0       9.0       the reference register  ``hwange_txa.limits.toml``
func   ``apb_*``      output     0.0       8.0       the reference register  ``hwange_txa.limits.toml``
shift  ``scan_in*``   input      0.0       20.0      the reference register  ``hwange_txa.limits.toml``
shift  ``scan_out*``  output     0.0       20.0      the reference register  ``hwange_txa.limits.toml``
shift  ``smp_*``      input      0.0       20.0      the reference register  ``hwange_txa.toml``
shift  ``res_ready``  input      0.0       20.0      the reference register  ``hwange_txa.toml``
shift  ``apb_*``      input      0.0       20.0      the reference register  ``hwange_txa.toml``
=====  =============  =========  ========  ========  ======================  ==========================

.. handoff-doc: end

The sample inputs count from the ``clk_smp`` pin, because the samples
arrive with that clock. The other budgets count from the reference
register of the port's clock (see Clocks). In shift mode the functional
inputs reach only the ``D`` and ``DE`` pins of scan flops, which shift
mode does not time, so the slack table shows them as false.

The slack below comes from the routed layout with the sign-off extraction
and the project's constraints, one session a mode and corner, as sign-off
times it. A negative figure is a miss of the budget at the block's pin.

.. handoff-doc: slack

From run de9d94f (layout build/pnr/7_eco), routed timing with the sign-off extraction, worst slack in ns.

=====  =============  ===  ========  ========  ========  =======  =======  =======
mode   ports          dir  setup ss  setup tt  setup ff  hold ss  hold tt  hold ff
=====  =============  ===  ========  ========  ========  =======  =======  =======
func   ``smp_*``      in   80.241    79.930    79.781    3.210    3.973    4.286
func   ``res_ready``  in   1.448     3.160     3.886     1.565    0.725    0.445
func   ``res_*``      out  3.540     4.476     4.797     0.813    0.416    0.266
func   ``apb_*``      in   8.285     9.413     9.922     0.556    0.225    0.105
func   ``apb_*``      out  10.388    11.054    11.287    0.818    0.396    0.242
shift  ``scan_in*``   in   16.334    17.936    18.559    0.563    0.291    0.190
shift  ``scan_out*``  out  17.448    18.580    18.963    0.674    0.323    0.142
shift  ``smp_*``      in   false     false     false     false    false    false
shift  ``res_ready``  in   false     false     false     false    false    false
shift  ``apb_*``      in   false     false     false     false    false    false
=====  =============  ===  ========  ========  ========  =======  =======  =======

.. handoff-doc: end

Loading check
~~~~~~~~~~~~~

``make handoff-check`` builds an empty top with one placed instance of the
block, reads the abstract and one timing model with the kit's technology,
cells and corner library, and checks:

* the outline against the frozen one of ``flow/settings.tcl``;
* every signal pin against its planned edge and layer;
* that every met5 strap ends in a supply pin at both edges, and that met1
  to met4 are obstructed over the whole block;
* each port group against its budget, one path for setup and one for
  hold, with the top's clocks at the specification's periods and
  uncertainties.

Each group is timed twice. In the first pass the inputs switch ideally,
and the top's slack through the model is compared with the block's slack
in the session that wrote the model, which has no input drivers either.
In the second pass every input, the clocks included, is driven by
``sky130_fd_sc_hd__buf_2`` with 20 fF through the ``set_driving_cell``
and ``set_load`` lines of the mode's constraints, and the slack is
compared with the block's under those constraints, as in the slack table.
The driver's delay and slew add to every input path, so for the inputs
the first pass gives the least hold and the second the least setup. In
release 1.0 the ``clkdlybuf4s25_2`` cells on ``scan_in`` of the layout
before the ECO stage missed the hold budget by 35 ps at ss in the first
pass and kept 0.185 ns in the second. In the release 1.1 layout the same
cells keep +0.025 ns at ss in the first pass.

In both passes the model must not read better than the block, within 5 ps
of rounding. It has no common path pessimism removal between the
reference register and the register that launches or captures, so a group
counted from the reference register may read worse by up to that
register's early to late spread (the last column of the clock table). The
model's delay arcs are not derated while its setup and hold arcs are, and
the check derates cell and net delays by 5% each way, as the block's
constraints do.

The check also reads each hand-off SDC on its own with the block's
netlist. What the timer then holds must equal what it held after reading
the project's constraints, and the file must source nothing and name no
path of the build machine.

.. handoff-doc: check

From run de9d94f (layout build/pnr/7_eco), ``make handoff-check``.

=======================  ======  ======  ======================  ================================
model                    result  checks  model minus block (ns)  worst slack of false groups (ns)
=======================  ======  ======  ======================  ================================
``hwange_txa_func_ss``   PASS    20      -0.201 to 0.000         none
``hwange_txa_func_tt``   PASS    20      -0.109 to +0.001        none
``hwange_txa_func_ff``   PASS    20      -0.075 to +0.001        none
``hwange_txa_shift_ss``  PASS    8       -0.317 to +0.001        -0.564
``hwange_txa_shift_tt``  PASS    8       -0.213 to +0.001        -0.285
``hwange_txa_shift_ff``  PASS    8       -0.109 to 0.000         -0.197
=======================  ======  ======  ======================  ================================

========================  ======  ================  =======================
hand-off SDC              result  commands as read  from the project's file
========================  ======  ================  =======================
``hwange_txa_func.sdc``   PASS    612               612
``hwange_txa_shift.sdc``  PASS    495               495
========================  ======  ================  =======================

The check found no fault.

.. handoff-doc: end

``make handoff-check-bad`` spoils three copies, and each must fail with
its own fault and no other. In the abstract ``res_valid`` is moved to the
east edge, the ss model of func loses the setup arc of ``res_ready``, and
the hand-off SDC of func loses the hold exception of ``rst_n``.
``make handoff-check-drive-bad`` adds two cases in the same way. The
shift model and figures at ss are written from a copy of the final layout
with ``clkdlybuf4s15_2`` on every ``scan_in``, one step down the delay
ladder from the cell that the ECO stage replaces, and must fail on the
``scan_in`` hold budget (run a47e23b: 97 ps short). The ss model of func
with no input load on ``res_ready`` must fail the comparison with the
block in the driven pass (run a47e23b: 17 ps too much setup slack).

Scan
----

All flops are scan flops, and eight chains run from ``scan_in[k]`` to
``scan_out[k]``. Chain 7 also crosses the ``clk_smp`` and ``pclk`` flops,
with a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) after the last flop of
each tree. The chains begin and end on ``clk_core`` flops.

.. handoff-doc: chains

From run de9d94f (layout build/pnr/7_eco), ``build/pnr/reports/2_2_scan_chains.rpt``.

=====  ==============  ===============  =====  =======  ===================================================================
chain  in              out              flops  lockups  trees from head to tail
=====  ==============  ===============  =====  =======  ===================================================================
0      ``scan_in[0]``  ``scan_out[0]``  2,710  0        ``clk_core``
1      ``scan_in[1]``  ``scan_out[1]``  2,710  0        ``clk_core``
2      ``scan_in[2]``  ``scan_out[2]``  2,709  0        ``clk_core``
3      ``scan_in[3]``  ``scan_out[3]``  2,709  0        ``clk_core``
4      ``scan_in[4]``  ``scan_out[4]``  2,709  0        ``clk_core``
5      ``scan_in[5]``  ``scan_out[5]``  2,709  0        ``clk_core``
6      ``scan_in[6]``  ``scan_out[6]``  2,709  0        ``clk_core``
7      ``scan_in[7]``  ``scan_out[7]``  2,710  4        ``clk_core`` > ``clk_smp`` > ``clk_core`` > ``pclk`` > ``clk_core``
=====  ==============  ===============  =====  =======  ===================================================================

.. handoff-doc: end

In shift mode all trees run on ``scan_clk``, so both ends of every chain
take it through the ``clk_core`` tree. The top connects the scan ports as
follows.

* ``scan_clk`` comes from the tester's shift clock, with a period of
  40 ns or more. It may stay low in functional mode.
* ``test_mode`` is static, 1 for the whole test and 0 in functional mode.
  It selects ``scan_clk`` at every tree root and holds the synchronized
  resets inactive. ``rst_n`` and ``presetn`` still reach the reset
  synchronizers, and the tester holds them high during shift.
* ``scan_en`` is 1 while the chains shift and 0 in functional mode. It
  drives a buffer tree inside the block. Both modes hold it constant, and
  its change between shift and capture is not timed at block level. The
  tester must let it settle well before the next ``scan_clk`` edge.
* ``scan_in`` and ``scan_out`` are timed against ``scan_clk`` with 20 ns
  of budget each way. In functional mode they carry nothing and are only
  bounded.

Spare cells
-----------

The block holds groups of unused cells, so that a change found after
tape-out can be made in met1 to met4 and their cuts alone. The groups
stand among the flip-flops of each unit, and the groups of ``top`` serve
the spine and the long nets between the units. Each group holds the mix of
the physical plan (*Hwange-TXA physical plan*, Spare cells) with its own
``conb_1`` tie cell.

* Every input of a spare is tied to the group's ``spare_<group>_low``
  net, except ``RESET_B``, which is on ``spare_<group>_high``, so the
  spare flip-flops are out of reset and no clock tree drives them. No
  output is connected, and no spare is on a scan chain.
* The cells are named ``spare_<group>_<unit>_<cell>_<index>`` (for
  example ``spare_6_smp_if_sdfrtp_1_0``), and the tie cell
  ``spare_<group>_<unit>_tie``.
* The cells are placed ``FIRM``, and they and their tie nets are marked
  don't-touch, so no stage after placement moves, resizes or removes
  them.

The full list, with each cell's master, origin and orientation and the
tie nets of each group, is the view ``spares.tsv``. ``make handoff``
writes it only when every group holds the whole mix and both of its tie
nets are driven by its own tie cell. The table gives the groups and cells
of each unit, with the span of their origins from the block's south-west
corner.

.. handoff-doc: spares

From run de9d94f (layout build/pnr/7_eco), ``build/handoff/spares.tsv``.

===============  ======  =====  =====================  =====================
unit             groups  cells  x of the origins (um)  y of the origins (um)
===============  ======  =====  =====================  =====================
``lanes``        25      950    24.38 to 1,684.98      3,089.92 to 3,865.12
``top``          18      684    106.72 to 1,590.68     179.52 to 5,722.88
``ofdm``         14      532    453.10 to 1,240.62     4,289.44 to 5,233.28
``slot_buffer``  5       190    784.30 to 911.26       193.12 to 2,592.16
``gfsk``         4       152    73.14 to 373.06        4,403.68 to 4,798.08
``clkrst``       3       114    102.58 to 1,464.64     179.52 to 4,085.44
``peak``         2       76     760.84 to 928.28       3,927.68 to 4,090.88
``seq``          2       76     1,282.94 to 1,446.24   4,452.64 to 4,711.04
``regs``         1       38     59.34 to 91.08         4,071.84 to 4,131.68
``res_port``     1       38     937.94 to 981.18       5,839.84 to 5,877.92
``smp_if``       1       38     793.04 to 830.76       51.68 to 89.76
all              76      2,888  24.38 to 1,684.98      51.68 to 5,877.92
===============  ======  =====  =====================  =====================

.. handoff-doc: end

``make handoff-spares-bad`` spoils three copies of the final DEF, and the
list must fail on each and not be written. One copy lacks the cells of the
sample interface's group, one has no spare cell, and one has a spare that
is not placed.

Power
-----

The workload is the testbench run that sign-off uses for power, played on
the routed netlist. Its activity is annotated on the pins, and each corner
is computed with its cell library and parasitics. The SRAMs count by their
Liberty views, which are typical only. Their power is therefore the same
at each corner, and the totals at ss and ff are estimates.

.. handoff-doc: power

From run de9d94f (layout build/pnr/7_eco), mW on the workload at each corner.

======  ========  =========  =======  =====  ==========  =====  ==================
corner  internal  switching  leakage  cells  SRAM views  total  pins annotated
======  ========  =========  =======  =====  ==========  =====  ==================
ss      38.7      26.2       0.945    65.8   76.9        142.7  595,969 of 596,048
tt      49.1      32.0       0.002    81.2   76.9        158.1  595,969 of 596,048
ff      56.0      35.9       0.003    91.9   76.9        168.9  595,969 of 596,048
======  ========  =========  =======  =====  ==========  =====  ==================

.. handoff-doc: end

Sign-off computes its power at tt. To the SRAM views it adds the
full-access power that its configuration sets for the drop analysis,
3 mW for each 512x32 and 2 mW for each 256x32 SRAM. The static drop comes
from sign-off's analysis at that power, with ideal supplies at the met5
strap ends. The chip allows 3% of 1.8 V on each rail, and the top's own
drop up to the strap ends adds to the block's.

.. handoff-doc: drop

From run de9d94f (layout build/pnr/7_eco) and its sign-off run ``build/signoff/hwange_txa``. Sign-off computed 198.1 mW at tt, of which 116.9 mW are the SRAMs: 76.9 mW from their views and 40.0 mW of full-access power from its configuration.

=======  ================  =============  ===========  ===================  =========================
rail     static drop (mV)  of the supply  chip budget  share of the budget  worst at
=======  ================  =============  ===========  ===================  =========================
``VDD``  2.97              0.165%         3%           5.5%                 ``clk_core_tap20_driver``
``VSS``  3.01              0.167%         3%           5.6%                 ``clk_core_tap15_driver``
=======  ================  =============  ===========  ===================  =========================

.. handoff-doc: end

Exceptions the top must keep
----------------------------

The hand-off SDC carries every exception of the block with its reason. A
top that times the block flat, with the netlist, the parasitics and that
SDC, keeps them all, among them the bounds of the crossings between
``clk_core``, ``clk_smp`` and ``pclk`` and the shift-mode false path to
the ``D`` and ``DE`` pins of the scan flops. A top that times the block by
its models sees only the boundary and must add these at the ports.

=====  ==========================================  ==============================================
mode   exception                                   why the top keeps it
=====  ==========================================  ==============================================
func   ``test_mode`` = 0 and ``scan_en`` = 0       the func models assume them
shift  ``test_mode`` = 1 and ``scan_en`` = 1       the shift models assume them
both   ``rst_n`` and ``presetn`` bounded at        asynchronous, released through synchronizers
       9.645 ns, no hold check                     inside the block
func   ``scan_in`` and ``scan_out`` bounded at     the chains do not shift in func, and the model
       9.645 ns, no hold check                     drops the bound on ``scan_out``
shift  false path from the functional inputs       they reach only ``D`` and ``DE`` of scan flops,
                                                   which shift does not time
shift  functional outputs bounded at 9.645 ns,     the tester ignores them, and the model drops
       no hold check                               this bound
both   5% derate early and late on cell and net    the model's delay arcs are not derated
       delays
=====  ==========================================  ==============================================

The models leave out the exceptions that are given with ``-to`` or
``-through``. In shift mode they therefore time the functional inputs
into the data pins of the scan flops, which the block does not (the last
column of the loading check's table). The top must cut those paths, as
the false path row above says. ``make scan-proof`` proves that each scan flop ignores ``D`` and
``DE`` while ``scan_en`` is 1.

The crossings between ``clk_core``, ``clk_smp`` and ``pclk`` lie inside
the block, bounded at the core period with no hold check. The top treats
the three clocks as asynchronous to each other at the block's pins, and
times each port against the clock of its group only.

Open at block level
-------------------

These were not checked at block level, and the top must check them or
carry the risk.

* A port group that misses its budget in the slack table, and any fault
  that the loading check lists, is open. The top must close it in its own
  timing, for example with delay on its side of the port.
* SRAM paths at ss and ff. The SRAMs have a typical view only, derated by
  10% each way, so the paths into and out of them are estimates away from
  tt. The header of each model says whether any port path rests on these
  views.
* Flat timing. The block's slack is its own, against budgets that count
  from its reference registers. Its hold inside was not timed with the
  top's real clock arrival, and the top's trees must reach the block's
  pins with the skew that the budgets assume.
* The loading check times the models with ideal inputs and with the
  ``buf_2`` drivers of the constraints. A top whose drivers differ from
  both must time the ports with its own.
* Capture mode (``test_mode`` = 1, ``scan_en`` = 0) is not timed, and
  neither is the switch of ``scan_en``.
* The items open in ``signoff/pending`` hold for the handed-off block
  too.
* Antennas at the block's pins. The abstract carries the gate and metal
  areas of the pins from the layout, and the top's antenna repair must
  read them.
* The drop figure assumes ideal supplies at the strap ends on both edges,
  and counts the SRAMs at the configuration's full-access power.
* The activity comes from a run without cell delays, and glitch power is
  left out.
* The views were loaded unrotated only.
