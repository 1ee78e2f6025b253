Whole sign-off of the frozen design
===================================

Run ``1d5a200-signoff2`` is the whole sign-off of the routed design at RTL
freeze (commit 1d5a200, 124,019 synthesized cells), in func and shift at
ss, tt and ff, made with ``--record``, which wrote ``runs/signoff.csv``.
The layout is ``build/pnr/6_final`` of that commit: the clock trunk, two
placement passes, route, finish and GDS, 4 minutes from synthesis on 8
threads. The run took 64 minutes.

23 checks passed, among them slack (setup and hold in both modes at every
corner), rtl, equiv, gatesim, coverage, structure, placement, grid,
routing (0 violations), LVS, IR drop and the goals. Verdict: SIGNOFF FAIL,
with crossings, antenna, drc, clocks and electrical failing and mutants
open.

====================  ==============  ==============  ==============
figure                ss              tt              ff
====================  ==============  ==============  ==============
setup, func           +0.071 ns       +3.288 ns       +3.583 ns
hold, func            +0.295 ns       +0.151 ns       +0.094 ns
setup, shift          +4.525 ns       +6.841 ns       +7.786 ns
hold, shift           +0.517 ns       +0.208 ns       +0.103 ns
====================  ==============  ==============  ==============

Other figures: power 193.7 mW on the workload (macros by their views,
an estimate), static IR drop 2.44 mV (0.14%) fed over the met5 strap ends,
cell area 1.529 mm2, cells and macros 5.325 mm2, 156,184 placed cells,
6.09 m of wire.

Failures, from the report:

* crossings: ``static/scan_in*: matches no crossing``. The functional
  crossing entry for the scan inputs was removed after this run.
* antenna: ``net74848 on met3 at u_slot_buffer.u_sram_b1.u_macro/addr1[4]
  (ratio 2752.67, at most 400.00)``. The router's own check passes this
  net. The ECO stage now puts a diode on each net of a sign-off antenna
  report; on this layout the sign-off antenna and routing checks then
  passed (run ``1d5a200-eco``), but the whole sign-off was not repeated.
* drc: ``rule/npc.2: 183`` markers (227 in the first run).
* electrical: ``slew/func/ss_100C_1v60: 31 pins over; worst
  load_slew127112/A 1.569 ns``, down from 2,447 once the scan enable
  tree's slew was repaired with its case analysis lifted.
* clocks: ``slew/func/tt_025C_1v80: 162.51 ps (at most 150)``, 82 of 21,187
  clock pins.

The project's own scripts on the same layout: the scan shift simulation
passed on all eight chains, the hold inventory classed 1,502 hold cells
(0.57% of the cell area), and the clock targets failed (clk_core 4.589 ns
at ss, skew 1.330 ns with the SRAM clock pins counted).
