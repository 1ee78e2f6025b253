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
