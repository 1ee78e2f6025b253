First whole sign-off run
========================

Run ``signoff_full1`` was the first whole sign-off of a routed layout, in
both modes at ss, tt and ff. The layout came from the routing flow at the
RTL of commit a40637e (124,020 synthesized cells), copied aside and
handed to the sign-off command with ``-D synth=... -D pnr=...``. It took 62
minutes, 28 of them in DRC.

21 checks passed, among them bench, gate simulation, coverage (96.7% of
lines, 94.7% of branches), equivalence, structure, crossings, placement,
grid, routing (0 router violations), antennas, LVS, IR drop (2.5 mV, 0.14%)
and hold at every corner (worst +0.080 ns, func at ff).

===========  ============================================  ============================================
check        report line                                   cause and fix
===========  ============================================  ============================================
rtl          read_slang: these cells are in no Liberty     the lanes' accumulators, one clock gate
             file and no [[macro]]: $mem_v2                each, were an unpacked array; now packed
slack        setup/func/ss_100C_1v60: -4.5185 ns,          func.sdc timed the scan ports against
             scan_in[2] to a lane flop's SCD               clk_core at half the period; now bounded at
                                                           the core period like asynchronous ports
sdc          input_delay/func: scan_in[0] ... no           the same constraint
             [[timing.port]] gives input_ns
constrained  input_delay/shift: 69 inputs have no          functional ports now timed against scan_clk
             set_input_delay                               in shift, with port entries of the project's
                                                           own for that mode
electrical   slew/func/ss_100C_1v60: 2447 pins over;       the scan_en tree is held dont_touch with
             worst scan_en_tree_2_0/A 1.627 ns (at most    buffers too weak for its wires
             0.75)
clocks       slew/func/tt_025C_1v80: 153.29 ps (at most    59 clock pins over the limit
             150), u_bcast.sum_q[12]/CLK
drc          rule/npc.2: 227 markers                       tie cells beside some cells; padding in
                                                           every legalization
record       runs/signoff.csv has no row for hwange_txa    the final run is made with --record
===========  ============================================  ============================================

Mutants stayed open at 21 of 30 (``signoff/pending``). The early
sign-off on the same DEF passed lock, placement, sdc, constrained and
exceptions in both modes once the constraints above were changed.

Setup slack by mode and corner, with the scan ports still mis-timed:
func -4.519 ns (ss), -0.581 (tt), +1.150 (ff); shift +6.213, +7.739 and
+8.370 ns. clk_core's mean arrival at ss was 3.90 ns, with 2.63 ns of skew
over all clocks.
