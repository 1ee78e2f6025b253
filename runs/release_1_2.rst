Release 1.2
===========

Release 1.2 keeps the frozen RTL, the outline and the ``clk_core`` tree
of releases 1.0 and 1.1. It takes the clock figures on propagated
arrivals without the derate (*Hwange-TXA specification*, section Clocks,
resets and modes), records five trees of inverter lines that were built
and routed for the ss targets (``runs/clock_tree_attempts.rst``), and
moves the route stage's setup repair from the global routes to the
placement estimate. None of the inverter trees beat the kept tree, whose
skew now meets 0.6 ns at every corner. Its insertion at ss stays 0.48 ns
over 4.0 ns, so ``clock-targets`` stays open in ``signoff/pending`` and
the design is not signed off.

Run 70213d7-release is the release run: commit 70213d7 in a clean clone
with an empty build folder, in a folder beside the project's locked
limits and testbench, on one machine of 15 cores and 48 GiB. Its command
lines, in the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=8

``make signoff`` synthesized, laid out the design to the ECO stage and
its GDS, ran the whole sign-off with ``--record`` (its drc check ending
3,692 s after the start, while a CI run shared the machine for 20
minutes) and then the project's own scripts. It took 67 minutes in all
and exited with status 2 because ``clock-targets`` failed.
``runs/signoff.csv``, ``runs/hold_inventory.rst``, the tables of
``doc/integration.rst`` and the pictures in ``doc/pictures`` are the
files that these runs wrote.

Verdicts
--------

From the sign-off report::

    PASS  lock (3 of 3)   design   size   bench   coverage   structure   antenna   equiv
    PASS  mutants   gatesim   placement   grid   power   parasitics   electrical (19 of 19)
    PASS  slack (45 of 45)   macros   corners   exceptions   constrained   clocks   sdc
    PASS  rtl   ir   lvs   routing   drc   goals
    N/A   levels, faults, rebuilt, frozen, record (16 figures written, not compared)
    SIGNOFF PASS hwange_txa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From the project's own scripts on the same layout::

    scan: chain 0 length 2648, 257 bits checked, 0 wrong   (chains 1 to 7 alike)
    reset: 0 of 490 clk_core edges with res_valid or res_last unknown
    reset: 0 of 236 pclk edges with apb_pready or apb_pslverr unknown
    slow     clk_core  insertion  4.478 ns (at most 4.0), skew  0.563 ns (at most 0.6)
    FAIL clk_core at slow: insertion 4.478 ns over 4.0 ns
    The 687 classed hold cells take 2822.7 um2, 0.18% of the 1536627 um2 of standard cells (limit 2%).
    check_floorplan: PASS (utilization,area,strips,keepouts,channels,orientation,pins,layers)

Figures
-------

==============================  ============  ============  ============
figure                          ss            tt            ff
==============================  ============  ============  ============
setup, func                     +0.384 ns     +2.765 ns     +3.375 ns
hold, func                      +0.289 ns     +0.146 ns     +0.082 ns
setup, shift                    +0.563 ns     +4.809 ns     +6.496 ns
hold, shift                     +0.478 ns     +0.179 ns     +0.082 ns
clk_core insertion, skew        4.478, 0.563  2.424, 0.283  1.594, 0.186
SRAM clock high time            4.489 ns                    4.718 ns
==============================  ============  ============  ============

The clock figures are without derates. With the derate the same layout
reads 4.701 ns and 0.983 ns at ss. The SRAM clock high time is the
shortest over the SRAM clock pins, against a half period of 4.823 ns, and
the read paths keep +3.08 ns of setup slack at ss in the flow's
extraction.

Against release 1.1 (run a47e23b-release):

==============================  ==============  ==============
figure                          release 1.1     release 1.2
==============================  ==============  ==============
hold cells                      718 (0.19%)     687 (0.18%)
cell area                       1.588 mm2       1.537 mm2
placed cells                    165,378         163,077
wire                            6.13 m          6.12 m
worst setup, func ss            +0.616 ns       +0.384 ns
worst hold                      +0.083 ns       +0.082 ns
clock-pin slew at tt            140.5 ps        142.0 ps
workload power                  193.6 mW        192.0 mW
static IR drop                  2.45 mV         2.41 mV
clk_core at ss, no derates      4.584, 0.639    4.478, 0.563
==============================  ==============  ==============

Route stage repair
------------------

In release 1.1 the route stage's setup repair ran on the global routes.
It began at -0.68 ns (TNS -192.10 ns) with 1,029 endpoints below its
margin, inserted 3,254 buffers, removed 941 and resized 30,682 cells. The
recovery path into ``u_slot_buffer.u_reset_sync`` that led its log was not
the cause: that reset comes from the core reset synchronizer through the
``test_mode`` gate and a chain of 30 buffers, and it passed with +0.41 ns
at the clock tree stage and +0.20 ns on the global routes. Every
violating endpoint was a register-to-register path inside one unit
(``u_ofdm`` 234, ``u_gfsk`` 64, 20 to 45 in each lane), with no SRAM input
buffer on it, and the same endpoints had +0.25 to +0.36 ns at the clock
tree stage. The launch and capture clocks moved by 0.17 and 0.15 ns alike,
while the data paths grew by about 0.5 ns of wire. The global routes give
every net at least one gcell of wire, so short nets on those paths carried
1.72 times their extracted capacitance (median of 878 nets), and the same
layout routed with no setup repair at all met setup after extraction
(+0.11 ns).

The route stage now runs design and setup repair on the placement
estimate, then design repair again and hold repair on the global routes
(commits ea4b3c2 and 70213d7):

==============================  ==============  ==============
route stage                     release 1.1     release 1.2
==============================  ==============  ==============
setup repair starts at          -0.68 ns        0.00 ns
endpoints below the margin      1,029           2
buffers inserted, removed       3,254, 941      32, 0
cells resized                   30,682          9,507
design repair on global routes                  272 buffers
hold buffers                    544             511
cell area after sign-off        1.588 mm2       1.537 mm2
==============================  ==============  ==============

Fewer registers were sized up, so the clock arrivals moved too: with the
same tree the ``clk_core`` skew at ss fell from 0.639 to 0.563 ns.

Hand-off
--------

``make handoff``, ``handoff-check`` (all six models and both SDC files,
each port group timed with ideal inputs and through the drivers),
``handoff-check-bad`` and ``handoff-check-drive-bad`` passed. The spoiled
``scan_in`` cells missed their hold budget by 0.131 ns at ss and were
caught alone, and the spoiled load of ``res_ready`` was caught alone in
the driven pass. ``handoff-doc``, ``handoff-doc-bad`` and
``pictures-doc`` passed. The hand-off targets took 8 minutes, and they
now run in ``make ci`` too.

Release bars
------------

Run 7bae155-release judged the same layout against the release bars.
Commit 7bae155 is 70213d7 with the records of run 70213d7-release added,
and no change to the RTL, the constraints or the layout's scripts. It was
cloned clean, with an empty build folder, beside the project's locked
files. Its command lines, in the clone's root::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=12

``make signoff`` took 80 minutes, the sign-off about 75 of them on 14
cores (its drc check ending 4,422 s after the start), and a CI run of the
same commit shared the machine for 27 of them. From the sign-off
report::

    PASS  lock         3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hwange_txa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 28 checks passed as in run 70213d7-release, and every recorded
figure equals the one in ``runs/signoff.csv``. The project's own scripts
printed the same lines as above, ``clock-targets`` failing on the ss
insertion alone with the same figures, and the hold inventory they wrote
differed from ``runs/hold_inventory.rst`` only in the run's name.
The hand-off targets passed in 8 minutes, both spoiled cases of
``handoff-check-drive-bad`` among them (the ``scan_in`` cells again 0.131
ns short), and the tables that ``handoff-doc`` wrote differed from the
committed ones only in the run's name and the pictures not at all, so
the committed files keep 70213d7.

Runs that failed
----------------

* fedc866-release, the first record run of this release, had setup repair
  and the scan enable tree's design repair both on the placement
  estimate. Its electrical check failed: three pins of the scan enable
  tree over the 0.75 ns slew limit at ss (``load_slew180041/A`` 0.789 ns,
  ``scan_en_tree_1_7/A`` 0.788 ns). The run was stopped before its DRC.
* 97eeabe moved the design repair to the global routes alone. Its setup
  repair on the placement estimate then met the slew misses itself and
  sized up 9,659 cells, and ``clk_core`` read 4.604 ns and 0.636 ns at ss
  on its layout, so the run was stopped before sign-off had finished.
  70213d7 repairs the design on both estimates, and sign-off's electrical
  check alone passed 19 of 19 on its layout before the release run.

What was not run
----------------

* The configuration freezes nothing and lists no rebuilt view, no fault
  and no hardened level, so ``frozen``, ``rebuilt``, ``faults`` and
  ``levels`` had nothing to judge.
* The SRAMs are black boxes in DRC and LVS, and their timing and power
  rest on their typical-only views, so the SRAM paths at ss and ff and the
  power figures are estimates.
* The inverter trees were not taken through sign-off, only through the
  flow's ECO stage and the project's clock figures.
