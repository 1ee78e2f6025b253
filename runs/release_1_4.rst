Release 1.4
===========

Release 1.4 merges the nested clock gates in the RTL, so that no register
sits behind two gates (commit cbd1b52), and builds the ``clk_core`` tree
on the clock floorplan of release 1.3 with an inverting root mux, a lane
driver at the node and an estimate of the tree's own nets that the routes
keep (commits eff7f89 and c4acbf8). It was the fifth attempt at the ss
insertion, after which ``clk_core`` meets 4.0 ns and 0.6 ns at ss, tt and
ff. The RTL change comes after the freeze (commit 1d5a200), because four
attempts on the frozen RTL had missed the ss insertion and the record of
the fourth named the nested gates as the stage that a shallower tree
needs removed (``runs/clock_tree_attempts.rst``).

RTL
---

* Each lane's four accumulator gates sit on ``clk`` with the lane's
  enable and their tap bit combined, and the GFSK filter's line gate on the
  free clock with the path's enable and ``shift`` combined (new filter
  ports ``free_clk`` and ``path_enable``). Every signal that the testbench
  reads keeps its name, and nothing under ``tb/`` changed.
* On the new RTL the locked testbench passes (17 of 17 items, the eleven
  runs among them), the mutants stay at 26 of 30 and 16 of 20 in control
  logic and the coverage at 96.7% of lines and 94.8% of branches (run
  cbd1b52-function, ``make function``). The lane range run and the
  four-state reset simulation pass with their spoiled cases, and the
  synthesized netlist is proved equivalent to the RTL (``make equiv``).
* The release 1.2 RTL is not proven equivalent to the new RTL: the
  equivalence checker refused the reference of the new RTL as its
  candidate before any comparison (``tools/README.rst``).
* Synthesis gives 122,423 cells against 124,113 for the frozen RTL, with
  the same 21,183 registers and 93 clock gates, none of them behind
  another gate (65 before).
* The worst setup of a gate enable on the placed design at ss is 3.736 ns
  (the GFSK line gate) against 3.877 ns on the release 1.2 placement.

Layout
------

The flow of b55ecc3 builds the tree described in ``doc/physical_plan.rst``
(section Clocks) on the clock floorplan: ``clk_core`` at y 3,600 um on the
west edge with the scan pins beside it on the east edge, a region for each
north unit, the core reset synchronizer at the centre of its loads, an
inverting root mux with an inverter that drives the node, inverter lines
to the slot buffer rows and the north heads, the lanes on a clkbuf_16 at
the node with taps of five heads, two taps a slot buffer row, leaves of at
most 20 sinks, and the tree's own nets estimated with fitted factors.
Trials m1 to m12 led there (``runs/clock_tree_attempts.rst``).

Two record runs failed before the release run, and one was stopped:

* eff7f89-release failed the clock-pin slew at tt: 227.76 ps against
  150 ps on 104 pins, behind row leaves whose small groups spanned 750 to
  850 um.
* c4acbf8-release failed the clock-pin slew at tt (166.34 ps on 61 pins,
  behind leaves of 26 to 28 sinks) and the electrical slew at ss (0.92 ns
  at the inputs of 22 leaves that one row tap drove over 2 mm). Its other
  checks passed, setup at +0.242 ns and hold at +0.082 ns among them.
* 30a370b-release was stopped at its start, because its rows were those
  that c4acbf8-release had failed.
* b8b4eac-release passed the clocks check (16 of 16) and every other check
  that had ended, but failed the electrical slew at ss on five pins of a
  lane 4 data net (0.768 ns against 0.75 ns), which the ECO stage's own
  extraction held at 0.726 ns. It was stopped during its DRC. The ECO
  stage's design repair now keeps 10% of each slew limit in hand
  (commit b55ecc3).

Since then every trial was judged on the ECO stage's electrical report
(no violation) and on the clock-pin slew at tt in the flow's extraction,
which read 0.167 ns on the leaf where sign-off read 166.34 ps.

Release run
-----------

Run b55ecc3-release is the record run of release 1.4: commit b55ecc3 in a
clean clone with an empty build folder, beside the project's locked
limits and testbench, on one machine of 15 cores and 48 GiB. Its command
lines, in the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=12

``make signoff`` synthesized, laid out the design to the ECO stage and its
GDS, ran the whole sign-off with ``--record`` (its drc check ending 4,384 s
after the start, while a CI run shared the machine for 28 minutes) and
then the project's own scripts. It took 81 minutes and exited with status
0. Its layout equals that of the trials before it byte for byte (the
final DEF compared), so the flow is repeatable. ``runs/signoff.csv``,
``runs/hold_inventory.rst``, ``runs/head_estimate.txt``, the tables of
``doc/integration.rst`` and the pictures in ``doc/pictures`` come from it.

From the sign-off report::

    PASS  lock (3 of 3)   design   size   bench   coverage   structure   crossings   equiv
    PASS  mutants   placement   gatesim   antenna   electrical (19 of 19)   parasitics
    PASS  slack (45 of 45)   corners   grid   power   rtl   exceptions   constrained
    PASS  clocks (16 of 16)   sdc   macros   ir   lvs   routing   drc   goals
    N/A   frozen, rebuilt, levels, faults, record (16 figures written, not compared)
    SIGNOFF PASS hwange_txa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the project's own scripts on the same layout::

    scan: chain 0 length 2648, 257 bits checked, 0 wrong   (chains 1 to 7 alike)
    reset: 0 of 490 clk_core edges with res_valid or res_last unknown
    reset: 0 of 236 pclk edges with apb_pready or apb_pslverr unknown
    slow     clk_core  insertion  3.662 ns (at most 4.0), skew  0.411 ns (at most 0.6)
    typical  clk_core  insertion  2.056 ns (at most 4.0), skew  0.239 ns (at most 0.6)
    fast     clk_core  insertion  1.404 ns (at most 4.0), skew  0.209 ns (at most 0.6)
    check_clock_targets: PASS
    The 762 classed hold cells take 3697.3 um2, 0.24% of the 1568179 um2 of standard cells (limit 2%).
    check_floorplan: PASS (utilization,area,strips,keepouts,channels,orientation,pins,layers)

Figures
-------

==============================  ============  ============  ============
figure                          ss            tt            ff
==============================  ============  ============  ============
setup, func                     +0.201 ns     +2.862 ns     +3.309 ns
hold, func                      +0.493 ns     +0.193 ns     +0.092 ns
setup, shift                    +11.40 ns     +15.12 ns     +16.70 ns
hold, shift                     +0.545 ns     +0.215 ns     +0.111 ns
clk_core insertion, skew        3.662, 0.411  2.056, 0.239  1.404, 0.209
SRAM clock high time            5.172 ns                    4.981 ns
==============================  ============  ============  ============

The clock figures are without derates. The recorded hold figure,
+0.083 ns, is the worst over both modes and every corner, and the
clock-pin slew at tt, 149.08 ps at a lockup latch's gate against 150 ps,
is the figure with the least room.

Against release 1.2 (run 70213d7-release):

==============================  ==============  ==============
figure                          release 1.2     release 1.4
==============================  ==============  ==============
synthesized cells               124,099         122,409
hold cells                      687 (0.18%)     762 (0.24%)
cell area                       1.537 mm2       1.568 mm2
wire                            6.12 m          6.89 m
worst setup, func ss            +0.384 ns       +0.201 ns
worst hold                      +0.082 ns       +0.083 ns
clock-pin slew at tt            142.0 ps        149.08 ps
workload power                  192.0 mW        197.4 mW
static IR drop                  2.41 mV         2.97 mV
clk_core at ss, no derates      4.478, 0.563    3.662, 0.411
core reset to the slot buffer   30 buffers,     19 buffers,
                                +1.016 ns       +3.703 ns
==============================  ==============  ==============

The head table of ``make head-estimate`` on this layout is
``runs/head_estimate.txt``: all 137 heads within 0.1 ns of the clock tree
stage's estimate, from -0.086 to +0.046 ns. Its first lines and its summary,
with the columns narrowed::

    head                                            estimate    routed  routed - estimate
    u_ofdm.u_fft.u_stage2.u_gate.u_cell/CLK            2.469     2.515              0.046
    clk_core_free20_head/A                             2.332     2.372              0.040
    heads 137, routed - estimate from -0.086 to 0.046 ns, mean -0.007 ns, 0 beyond 0.1 ns

Hand-off
--------

``make handoff``, ``handoff-check`` (all six models and both SDC files,
each port group timed with ideal inputs and through the drivers),
``handoff-check-bad``, ``handoff-check-drive-bad``, ``handoff-doc`` and
``handoff-doc-bad`` passed in 7 minutes. The spoiled ``scan_in`` cells
missed their hold budget by 0.008 ns at ss and were caught alone, and the
spoiled load of ``res_ready`` was caught alone in the driven pass. The
hand-off LEF places ``clk_core`` at y 3,600.26 um on the west edge
(``doc/integration.rst``). ``pictures-doc`` first stopped on the new tree,
because the clock picture looked for tap drivers two stages below the pin;
it was run again with the picture script of commit f325727 on the same
layout, and ``pictures-bad`` passed.

Release bars
------------

Run 90222ad-release ran the release bars on release 1.4: commit 90222ad,
which holds the ``runs/signoff.csv`` of b55ecc3-release and changes
records and documents only after b55ecc3, in a clean clone with an empty
build folder, beside the locked files::

    make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=12

It rebuilt the layout from the committed files and gave, in 65 minutes::

    PASS  lock (3 of 3)   design   size   bench (17 of 17)   coverage   structure   equiv
    PASS  placement   gatesim   mutants   crossings   antenna   power   grid   macros
    PASS  parasitics   electrical (19 of 19)   slack (45 of 45)   corners   rtl
    PASS  constrained   clocks (16 of 16)   sdc   exceptions   ir   routing   lvs   drc   goals
    PASS  record       18 of 18 items passed
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS hwange_txa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure lay within 2% of ``runs/signoff.csv`` (setup
+0.201 ns, hold +0.083 ns, 197.42 mW), and
the project's own scripts printed the lines of the record run: every
chain shifted its 257 checked bits with none wrong, no control output was
unknown after reset, ``check_clock_targets: PASS`` and
``check_floorplan: PASS``. The hand-off targets passed again in 6 minutes.

An earlier start of the same run (commit 90222ad) was killed by the
machine's out-of-memory handler after 59 minutes, in its DRC, while a
second sign-off run and a DRC of another layout shared the machine. It is
not counted. Since then one whole sign-off runs at a time.

What was not run
----------------

* The configuration freezes nothing and lists no rebuilt view, no fault
  and no hardened level, so ``frozen``, ``rebuilt``, ``faults`` and
  ``levels`` had nothing to judge.
* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on their typical-only views.
* The release 1.2 RTL was not proven equivalent to the release 1.4 RTL
  (``tools/README.rst``).
