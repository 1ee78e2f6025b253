Release 1.5
===========

Release 1.5 adds spare cells to the base layout, so that a change after
tape-out can be made in the metal and via layers alone. The RTL and the
synthesized netlist are those of release 1.4. The placement stage adds 72
groups of 38 cells (2,736 cells, 28,738 um2, 1.83% of the standard-cell
area of release 1.4) after the timed placement and before the clock tree,
and they stay where they are to the final layout (``flow/spares.tcl``,
``doc/physical_plan.rst`` section Spare cells, review cases S1 to S12 in
``doc/design_review.rst``). Two other changes came with them: every lockup
latch now starts beside the flop that feeds it, and OpenROAD's antenna
checker stands in after the ECO stage.

Release bars of release 1.4
---------------------------

Before any flow change, ``make signoff SIGNOFF_FLAGS=--release`` was
started from a clean clone of 90222ad, the commit that holds release 1.4's
``runs/signoff.csv``. Its first start was killed by the out-of-memory
handler in its DRC, while the first record run of release 1.5 and a DRC of
the metal trial shared the machine. The second start, run 90222ad-release,
gave SIGNOFF PASS with 30 checks passed and the record check 18 of 18
(``runs/release_1_4.rst``, section Release bars).

Lockup latch
------------

Release 1.4 read 149.08 ps of clock-pin slew at tt against 150 ps, at
``scan_lockup_7_0/GATE_N``, 21 ps above the next pin (127.4 ps). The latch
stood in the spine at x 797 um, where the placer had drawn it toward the
next flop of chain 7, while it is clocked with the flop before it, a lane
0 accumulator register. Its leaf, built beside the lane's accumulator gate
at x 153 um, drove it alone over 645 um. The placement stage now puts each
lockup latch beside the flop that feeds it before repair; the latch then
joins that flop's leaf (15 sinks), and the scan data takes the long wire,
with half the scan_clk period to spare.

First record run
----------------

Run 7c48483-release, the first record run of the base with spares, failed
sign-off's antenna check at 278 s::

    FAIL  antenna      0 of 1 items passed, 278 s
            fail nets: 1 nets break an antenna rule: sram_input233301 on met3 at
            u_slot_buffer.u_sram_a1.u_macro/addr1[3] (ratio 507.87, at most 400.00)

The flow's own check had passed it. Run on the same DEF, the router's
``check_antennas`` read a side area ratio of 524.53 against a required
2778.20, because it credits the driving buffer's diffusion, and OpenROAD's
read 507.87 against 400, because it credits a diffusion only where it
joins the gate below met3. The route ran from the pin buffer in the channel
east along met3, down the routing strip on met2 and into the pin on met3.
A spare group placed for the channel's cells had taken the channel's
corner beside the SRAM, so the pin buffers stood 18 um farther east. The
run was stopped after its logic checks, because the layout had to change.

Two changes followed (commit 5553777): no group stands within 60 um of an
SRAM side edge (seven centres moved toward the middle of the core), and
after the ECO stage OpenROAD's checker runs on the DEF, a second ECO puts a
diode beside each gate pin that it names, and the stage stops unless the
checker then finds none. A first version of that ECO was tried on the
failing layout: the diode legalized beside the pin buffer, 100 um from the
pin, the route kept its shape, and the stage stopped as intended. On the
new layout the checker finds no violation at its first run, and no diode is
added.

Metal-only trial
----------------

``make metal-trial`` copies the routed base of commit 5553777 (the same
layout as the record run's) and changes it with spare cells alone
(``eco/metal_trial.tcl``). It picks the spare flip-flop and the clk_core
leaf with room under its 20-sink limit that lie closest together:
``spare_4_lanes_sdfrtp_1_0`` and ``clk_core_free5_l0_3``, a lane leaf of 18
sinks, 8 um apart. The flip-flop's ``CLK`` comes off its tie onto the leaf,
its ``D`` onto the output of the first register of the leaf
(``u_lane_array._1380_``), a spare ``nand2_1`` of the same group takes the
flip-flop's output and that bit, and a spare ``inv_2`` follows the nand2.
No output of the change drives an existing net, so the function is
unchanged. The tie net, the leaf, the shadowed bit and the two new nets
lose their wires and are routed again; no cell is placed, moved or resized
and the fill stays. The router ended with no violation and the router's
antenna check with none.

Its own configuration (``signoff/hwange_txa_metal_trial.toml``) includes
the design's and freezes ``base_layers``, ``ports``, ``pins`` and
``outline`` against the routed base's DEF::

    make metal-trial-frozen    PASS  frozen  4 of 4 items passed (base_layers, ports, pins, outline: 0 changes)
                               cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 21
    make metal-trial-decks     PASS  lvs  11 of 11 items passed, 1751 s
                               PASS  drc   3 of 3 items passed, 3576 s

So a spare was reached without moving a base-layer shape, and the change
added ``mcon`` cuts on the spares' pins, which the frozen check does not
count as base layers. The frozen check did not need the spares under
``except``. A first trial on the layout of commit 7c48483 stopped at its first
edit, because the spares are don't-touch and the trial did not release
them; once it did, it passed its frozen check (23 nets rerouted) and its
LVS, and its DRC was stopped when that base was replaced.

The trial was not timed: its ``--only timing`` run would have shared the
machine with a whole sign-off run, and two such runs had been killed by
the out-of-memory handler. The added sink's clock-pin slew at tt therefore
rests on the leaf room argued in the plan, not on a measurement.

Record run
----------

Run 661b2ba-release is the record run of release 1.5: commit 661b2ba in a
clean clone with an empty build folder, beside the project's locked
limits and testbench::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=12

``make signoff`` took 75 minutes and exited with status 0, and the
hand-off targets passed in 8 minutes. Its first start, in the same way,
was killed by the out-of-memory handler in its DRC while the metal trial's
DRC shared the machine, and is not counted. ``runs/signoff.csv``,
``runs/hold_inventory.rst`` and the pictures in ``doc/pictures`` come from
this run (``spares.png`` marks every spare cell in red)::

    PASS  lock (3 of 3)   design   size   bench (17 of 17)   coverage   structure   equiv
    PASS  grid   placement   mutants   crossings   gatesim   antenna   macros
    PASS  electrical (19 of 19)   parasitics   slack (45 of 45)   corners   power   rtl
    PASS  constrained   exceptions   clocks (16 of 16)   sdc   ir   routing   lvs   drc   goals
    N/A   frozen, rebuilt, levels, faults, record (16 figures written, not compared)
    SIGNOFF PASS hwange_txa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the project's own scripts on the same layout::

    scan: chain 0 length 2648, 257 bits checked, 0 wrong   (chains 1 to 7 alike, chain 6 2647)
    reset: 0 of 490 clk_core edges with res_valid or res_last unknown
    reset: 0 of 236 pclk edges with apb_pready or apb_pslverr unknown
    slow     clk_core  insertion  3.695 ns (at most 4.0), skew  0.447 ns (at most 0.6)
    typical  clk_core  insertion  2.060 ns (at most 4.0), skew  0.248 ns (at most 0.6)
    fast     clk_core  insertion  1.387 ns (at most 4.0), skew  0.181 ns (at most 0.6)
    check_clock_targets: PASS
    The 721 classed hold cells take 3389.5 um2, 0.21% of the 1601353 um2 of standard cells (limit 2%).
    check_floorplan: PASS (utilization,area,strips,keepouts,channels,orientation,pins,layers,spares)

Against release 1.4 (run b55ecc3-release):

==============================  ==============  ==============
figure                          release 1.4     release 1.5
==============================  ==============  ==============
synthesized cells               122,409         122,409
placed cells (sign-off count)   --              163,167, of which 2,736 spares
cell area                       1.568 mm2       1.601 mm2
spare cells                     none            72 groups, 28,738 um2
utilization with halos          58.3%           58.7% (floorplan check)
hold cells                      762 (0.24%)     721 (0.21%)
wire                            6.89 m          6.93 m
worst setup, func ss            +0.201 ns       +0.160 ns
worst hold                      +0.083 ns       +0.099 ns
clock-pin slew at tt            149.08 ps       132.77 ps
workload power                  197.4 mW        197.4 mW
static IR drop                  2.97 mV         3.01 mV
clk_core at ss, no derates      3.662, 0.411    3.695, 0.447
==============================  ==============  ==============

The clock-pin slew at tt keeps 17 ps to the 150 ps limit and 9.7 ps to
142.5 ps; its worst pin is now a lane 7 register
(``u_lane_array.g_lane[7].u_lane.term_plus[2]``).

Release bars
------------

Run 3d22800-release ran ``make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` from a clean clone of commit 3d22800, which
holds the ``runs/signoff.csv`` of 661b2ba-release, with an empty build
folder beside the locked files. It rebuilt the layout and gave, in 75
minutes::

    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hwange_txa: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own scripts passed again (``check_clock_targets: PASS``,
``check_floorplan: PASS`` with the spare rule, the scan shift, reset and
hold inventory runs).

CI
--

Two CI runs of this release failed before the spares were set apart in
the project's own checks: ``check-place`` on 432 spare clock pins that the
timer lists as unclocked (commit 5d642b6 sets a pin apart only on its
group's tie, and a copy of the placed stage with one spare clock pin
disconnected still fails), and ``scan-proof`` on the spares' ``SCE`` on
their tie (commit 36531c3). ``.ci/run`` with ``env -i`` and an empty
``HOME`` then passed on a clean clone of 36531c3 in 24.5 minutes, beside
the release run; the later commits change records, documents and
pictures only.

What was not run
----------------

* The metal trial was not timed (above).
* The configuration freezes nothing and lists no rebuilt view, no fault
  and no hardened level, so ``frozen``, ``rebuilt``, ``faults`` and
  ``levels`` had nothing to judge in the base's run.
* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on their typical-only views.
