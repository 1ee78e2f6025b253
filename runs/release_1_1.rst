Release 1.1
===========

Release 1.1 keeps the frozen RTL, the outline and the ``clk_core`` tree
of release 1.0. It gives the flow's wire model each corner's values
(``runs/rc_correlation.rst``), times the hand-off loading check through
the constraints' input drivers as well (``doc/integration.rst``), and
records the clock tree structures that were tried for the ss targets
(``runs/clock_tree_attempts.rst``). None of them met 4.0 ns and 0.6 ns
at ss, so ``clock-targets`` stays open in ``signoff/pending``.

Run a47e23b-release is the release run: commit a47e23b in a clean clone
with an empty build folder, in a folder beside the project's locked
limits, on one machine of 15 cores and 48 GiB. Its command lines, in the
clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=8

``make signoff`` synthesized, laid out the design to the ECO stage and
its GDS (about 5 minutes on 8 threads), ran the whole sign-off with
``--record`` (about 55 minutes on 14 cores, its drc check ending 3,298 s
after the start) and then the project's own scripts. It took 59 minutes in all and
exited with status 2 because ``clock-targets`` failed. A CI run of the
same commit shared the machine for 15 of those minutes. ``runs/signoff.csv``,
``runs/hold_inventory.rst``, the tables of ``doc/integration.rst`` and
the pictures in ``doc/pictures`` are the files that these runs wrote.

Verdicts
--------

From the sign-off report::

    PASS  lock (2 of 2)   design   bench   size   coverage   structure   equiv   mutants
    PASS  antenna   gatesim   placement   grid   power   parasitics   electrical
    PASS  slack (45 of 45)   macros   corners   crossings   constrained   clocks
    PASS  exceptions   sdc   rtl   ir   lvs   routing   drc   goals
    N/A   levels, faults, rebuilt, frozen, record (16 figures written, not compared)
    SIGNOFF PASS hwange_txa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the project's own scripts on the same layout::

    scan: chain 0 length 2648, 257 bits checked, 0 wrong   (chains 1 to 7 alike)
    reset: 0 of 490 clk_core edges with res_valid or res_last unknown
    reset: 0 of 236 pclk edges with apb_pready or apb_pslverr unknown
    FAIL clk_core at slow: insertion 4.814 ns over 4.0 ns
    FAIL clk_core at slow: skew 1.065 ns over 0.6 ns
    The 718 classed hold cells take 2942.8 um2, 0.19% of the 1587706 um2 of standard cells (limit 2%).
    check_floorplan: PASS (utilization,area,strips,keepouts,channels,orientation,pins,layers)

Figures
-------

==============================  ============  ============  ============
figure                          ss            tt            ff
==============================  ============  ============  ============
setup, func                     +0.616 ns     +2.930 ns     +3.464 ns
hold, func                      +0.265 ns     +0.133 ns     +0.083 ns
setup, shift                    +2.766 ns     +5.925 ns     +7.208 ns
hold, shift                     +0.475 ns     +0.181 ns     +0.083 ns
clk_core insertion, skew        4.814, 1.065  2.610, 0.567  1.715, 0.372
==============================  ============  ============  ============

Against release 1.0 (run 0922dba-release):

==============================  ==============  ==============
figure                          release 1.0     release 1.1
==============================  ==============  ==============
hold cells                      1,063 (0.31%)   718 (0.19%)
cell area                       1.554 mm2       1.588 mm2
placed cells                    160,465         165,378
wire                            6.03 m          6.13 m
worst setup, func ss            +0.360 ns       +0.616 ns
worst hold                      +0.093 ns       +0.083 ns
clock-pin slew at tt            143.3 ps        140.5 ps
workload power                  192.1 mW        193.6 mW
static IR drop                  2.42 mV         2.45 mV
==============================  ==============  ==============

The hold cells fell because repair at ff now sees fast wires. The cell
area rose by 2.1%. In this layout the setup repair of the route stage
began at -0.872 ns on 1,029 endpoints, the worst a recovery path into
``u_slot_buffer.u_reset_sync``, and inserted 3,251 buffers and removed
941 (``build/pnr/5_route.log``). The cause of that miss was not traced.

Hand-off
--------

``make handoff``, ``handoff-check`` (all six models and both SDC files,
each port group now timed with ideal inputs and through the drivers) and
``handoff-check-bad`` passed. ``handoff-check-drive-bad`` as first
committed built its spoiled case from the layout before the ECO stage,
whose ``clkdlybuf4s25_2`` cells on ``scan_in`` missed the hold budget by
35 ps in release 1.0. In this layout they keep +0.025 ns at ss, the
check passed on them, and so the target failed, as it must when its case
is not caught. The case now swaps the ``scan_in`` cells of a copy of the
final database to ``clkdlybuf4s15_2`` (commit 1096fb0). On the same
layout it misses by 97 ps at ss and is caught alone, and the spoiled load
of ``res_ready`` is caught alone in the driven pass. ``handoff-doc``,
``handoff-doc-bad`` and ``pictures-doc`` passed. The hand-off targets took
8 minutes.

Release bars
------------

Run 691911b-release judged the same layout against the release bars.
Commit 691911b is a47e23b with the hand-off bad case above and the
records of run a47e23b-release added, and no change to the RTL, the
constraints or the layout's scripts. It was cloned clean, with an empty
build folder, beside the project's locked limits. Its command lines, in
the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=8

``make signoff`` took 58 minutes, the sign-off about 54 of them on 14
cores (its drc check ending 3,252 s after the start), and a CI run of a
later commit shared the machine for 15 of them. From the sign-off
report::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hwange_txa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 28 checks passed as in run a47e23b-release, and every recorded
figure equals the one in ``runs/signoff.csv``. The project's own scripts
printed the same lines as above, clock-targets failing at ss alone with
the same figures, and the hold inventory they wrote differed from
``runs/hold_inventory.rst`` only in the run's name. The hand-off targets
passed in 5 minutes, both spoiled cases of ``handoff-check-drive-bad``
among them, and the tables that ``handoff-doc`` wrote and the pictures
differed from the committed ones only in the run's name, so the committed
files keep a47e23b.

What was not run
----------------

* The configuration freezes nothing and lists no rebuilt view, no fault
  and no hardened level, so ``frozen``, ``rebuilt``, ``faults`` and
  ``levels`` had nothing to judge.
* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on their typical-only views, so the SRAM paths at ss and ff and the
  power figures are estimates.
* The hand-off targets are not part of CI.
