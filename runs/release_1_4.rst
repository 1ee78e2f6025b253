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
