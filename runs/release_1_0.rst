Release 1.0
===========

Run 0922dba-release is the release run of Hwange-TXA 1.0: commit 0922dba
in a clean clone with an empty build folder, on one machine of 15 cores
and 48 GiB. Its command lines, in the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=4

A first call of ``make signoff`` with both ``--record`` and ``--release``
built the layout and then stopped, because the command takes the two in
separate runs. The second call found the layout built. ``make signoff``
synthesized, laid out the design to the ECO stage and its GDS (4 minutes
on 8 threads), ran the whole sign-off with ``--record`` (64 minutes on 14
cores) and then the project's own scripts on the same layout. ``runs/signoff.csv``,
``runs/hold_inventory.rst``, the tables of ``doc/integration.rst`` and
the pictures in ``doc/pictures`` are the files that these runs wrote.
The hand-off targets took 10 minutes.

Verdicts
--------

From the sign-off report::

    PASS  antenna   drc   lvs   routing   grid   ir   power   placement   macros
    PASS  slack (45 of 45)   corners   electrical   clocks   parasitics   sdc
    PASS  constrained   exceptions   crossings   rtl   equiv   gatesim   structure
    PASS  design   size   bench   coverage   mutants   goals
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   rebuilt, frozen, levels, faults, record
    SIGNOFF PASS hwange_txa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

From the project's own scripts on the same layout::

    scan: chain 0 length 2648, 257 bits checked, 0 wrong   (chains 1 to 7 alike)
    reset: 0 of 490 clk_core edges with res_valid or res_last unknown
    reset: 0 of 236 pclk edges with apb_pready or apb_pslverr unknown
    FAIL clk_core at slow: insertion 4.808 ns over 4.0 ns
    FAIL clk_core at slow: skew 1.059 ns over 0.6 ns
    The 1063 classed hold cells take 4788.3 um2, 0.31% of the 1554339 um2 of standard cells (limit 2%).
    check_floorplan: PASS (utilization,area,strips,keepouts,channels,orientation,pins,layers)

Figures
-------

==============================  ============  ============  ============
figure                          ss            tt            ff
==============================  ============  ============  ============
setup, func                     +0.360 ns     +2.882 ns     +3.451 ns
hold, func                      +0.299 ns     +0.156 ns     +0.093 ns
setup, shift                    +3.873 ns     +6.496 ns     +7.572 ns
hold, shift                     +0.469 ns     +0.205 ns     +0.098 ns
clk_core insertion, skew        4.808, 1.059  2.611, 0.570  1.712, 0.383
==============================  ============  ============  ============

Other figures: 124,099 synthesized cells, 160,465 placed cells, cell
area 1.554 mm2, cells and macros 5.350 mm2, clock-pin slew 143.3 ps at
tt, workload power 192.1 mW (an estimate, with the SRAMs from their
views), static IR drop 2.42 mV (0.13%), 6.03 m of wire, 0 router and 0
DRC violations, 26 of 30 and 16 of 20 mutants caught, 96.7% of lines and
94.8% of branches covered.

The hand-off views were built from the same layout, and the loading check
passed for all six models and both SDC files. The scan_in hold budget at
ss, which the b547fde layout missed by 35 ps in that check, now has
+0.350 ns. CI's ``.ci/run`` passed on the same commit in another clean
clone with an empty home folder and ``SIGNOFF_CORES=4`` in 26 minutes.

Release bars
------------

Run dd6c721-release judged the same layout against the release bars.
Commit dd6c721 is 0922dba with documents and records added, and no change
to the RTL, the constraints, the flow or the scripts. It was cloned clean,
with an empty build folder, into a folder beside the project's locked
limits, so that the lock check had them to compare. Its command lines,
in the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release
    make handoff handoff-check handoff-check-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=8

Synthesis took 30 seconds, the layout to the ECO stage and its GDS 4
minutes on 8 threads, the sign-off 65 minutes on 14 cores (its drc check
alone 3,899 s) and the project's own scripts 1 minute; the hand-off
targets took 9 minutes. From the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hwange_txa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 28 checks passed as in run 0922dba-release. Every figure of
the report equals the recorded one in ``runs/signoff.csv`` (setup
+0.359502 ns, hold +0.093195 ns, 192.06 mW, 1,554,339 um2 of cells,
6,034,188 um of wire). The project's own scripts printed the same lines
as above, clock-targets failing at ss alone with the same figures, and
the hold inventory they wrote differed from ``runs/hold_inventory.rst``
only in the run's name. The hand-off targets passed, the loading check
for all six models and both SDC files, and the tables that
``handoff-doc`` wrote into ``doc/integration.rst`` differed from the
committed ones only in the run's name, so the committed files keep
0922dba.

What was not run
----------------

* In run 0922dba-release the sign-off lock check had no locked limits
  beside the clone and reported N/A, and ``signoff lock`` on the working
  tree of the same commit passed. Run dd6c721-release, with the locked
  limits beside its clone, passed the check.
* The configuration freezes nothing and lists no rebuilt view, no fault
  and no hardened level, so ``frozen``, ``rebuilt``, ``faults`` and
  ``levels`` had nothing to judge.
* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on their typical-only views, so the SRAM paths at ss and ff and the
  power figures are estimates.
