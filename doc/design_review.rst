Hwange-TXA design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan later added cases
R1 to R5, the second ``clk_core`` structure of release 1.1 got a review
of its own (cases K1 to K9), the inverter structure of release 1.2 another
(cases L1 to L10), the clock floorplan of release 1.3 a third (cases M1
to M12), the one-gate-level tree of release 1.4 a fourth (cases N1 to
N13) and the spare cells of release 1.5 a fifth (cases S1 to S12). Each
row gives the failing case, its severity, what the design does about it,
and the testbench run or flow run that covers it. Run names are the
testbench's ``+test=`` values and the flow's make targets.

Plan review
-----------

====  ==============================================  ========  ==============================================  ========================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ========================
1     The 512x32 SRAM has port 0's clock, enables     high      Columns are turned so that ``clk0`` faces the   ``check-floorplan``,
      and upper address bits on its west edge and               spine, and each is set in from the core edge    routed run with no open
      port 1's on its east edge. Columns flush with             by a placement-blocked routing strip of 25 um
      the core edge leave one group unreachable.                or more.
2     A real sign template against the complex GFSK   high      Complex sign template, term ``+/-I +/-Q``.      ``workload``,
      preamble cancels, so the peak picks noise.                                                                ``templates``
3     A window of 720 offsets lets a P32 burst found  medium    Window by register; a span past the slot sets   ``window``
      at offset 600 end past sample 2,880; the drift            ``overrun`` and no measurement is made.
      fit reads samples that were never written.
4     The decimator sat at the north end, past the    high      The decimator is in ``bcast`` at the trunk's    ``workload`` (STF at 64
      lanes, so no lane received the STF stream, and            source and reads two or four samples a cycle;   and 128 points)
      the STF search was not budgeted.                          the STF search is budgeted.
5     Only the coarse winner reached the paths,       medium    Fine sub-pass at 0.48 kHz; the common phase is  ``fine``
      leaving up to 3.6 kHz of offset and an EVM                tracked per OFDM symbol. The fine offset is
      floor near 24%.                                           within the specification's Accuracy, not one
                                                                fine step, and 0.9 kHz leaves
                                                                an EVM floor of about 700 (Q16).
6     ``rst_n`` alone cleared one bridge toggle and   high      Four-phase handshake; each half applies the     ``reset_core``,
      not the other, so the core repeated or lost a             other domain's reset synchronously; the pclk    ``reset_apb``
      write.                                                    half answers with ``apb_pslverr`` while the
                                                                core is in reset.
7     The lane estimate is optimistic, and "nearest   medium    LANES stays 16 (see R3); the lane was made      first synthesis in
      85,000 cells" could pick 10 lanes and two                 economical first, 6,058 to 4,328 cells.         runs/, ``workload``
      passes.
8     A registered ``res_ready`` loses or repeats a   medium    ``res_ready`` drives the output register's      ``backpressure``
      word when ready drops.                                    load and the skid select directly.
9     With ``clk_core`` stopped, the sample domain    medium    The sample domain is released after the core;   ``late_clock``
      left reset and filled the FIFO while its                  a full FIFO drops samples and sets
      reader was held.                                          ``overflow``.
10    The far sinks of ``clk_core`` are about 4.9 mm  medium    Trial tree after the first placement; the       ``make clock-targets``;
      from the west pin, so insertion at ss may                 trunk was redesigned (taps driven from the      still open at 4.81 ns
      exceed 4.0 ns.                                            core centre, gates at the taps). The trials of  at ss in release 1.1
                                                                release 1.1 did not close it (K1, K2).          (run a47e23b-release)
11    Chain 7 began on a ``pclk`` flop, outside       medium    Every chain begins and ends on ``clk_core``     scan shift simulation,
      sign-off's window around the mean arrival in              flops beside the east pins, with lockup         sign-off ``clocks`` in
      shift.                                                    latches at each change of tree.                 shift
12    SRAM address and mask pins allow 0.04 ns of     medium    A max transition in the SDC, a run-time         sign-off ``electrical``
      slew, which no cell meets, so repair stops.               Liberty copy for repair, the pins listed as
                                                                macro pins.
====  ==============================================  ========  ==============================================  ========================

Second reading
--------------

====  ==============================================  ========  ==============================================  ========================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ========================
R1    A handset sends the inverse S-field, whose      high      Three selections: RFP S-field, PP S-field (Q    ``templates``
      waveform is the conjugate of the RFP one; with            signs inverted) and the STF, latched per slot.
      one legacy template it cannot be found.
R2    ``presetn`` alone in mid-write can load some    high      Four-phase handshake, held address and data     ``reset_apb``
      bits of a core register and not others, or                without reset, the write done as a whole in
      fake a new request.                                       one ``clk_core`` cycle, each half applying the
                                                                other reset synchronously.
R3    Choosing LANES by cell count can pick 15 lanes  medium    LANES stays 16; the lane's logic was reduced    first synthesis in
      and two passes, losing every second slot.                 first; the throughput goals stand.              runs/, ``workload``
R4    A host stall across a bank swap lets the next   medium    An analysis starts at a swap only after the     ``stall``
      slot's OFDM run overwrite the EVM SRAM under a            previous record has left the result memories;
      record that is still being sent.                          otherwise the slot is skipped and counted.
R5    A burst that starts before the window is        medium    ``edge_first`` flags a peak on the window's     ``window``
      measured at the window's first offset without             first offset; the fine sub-pass stays in the
      a flag.                                                   window.
====  ==============================================  ========  ==============================================  ========================

Findings on the frozen design
-----------------------------

====  ==============================================  ========  ==============================================  ========================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ========================
A     The specification gave each lane component a    high      The largest sum follows from the term bound,    ``make lane-range``,
      32-bit add and ``sat16(acc >>> 10)``, while               224 x 8,192 = 1,835,008, below 2^21. The        ``lane-range-bad``,
      the lanes use 15-bit terms, 22-bit                        22-bit accumulators hold it with 12.5% to       ``lane-words-bad``;
      accumulators and ``>>> 7``. A full-scale STF              spare, so the RTL stands, and the               largest sum 1,834,588
      at 128 points sums 224 terms.                             specification now states the lane's widths.
B     A clean checkout built a different layout,      high      The ECO stage takes nothing from outside the    ``make gds`` from a
      because the ECO stage read antenna nets and               flow and is the last stage; the sign-off        clean build folder;
      parasitics from an earlier sign-off run.                  files point at its output. The antenna cause    sign-off ``antenna``
                                                                (a long met3 run into an SRAM address pin)
                                                                is fixed by input buffers beside the SRAM
                                                                pins.
C     The README picture and figures came from        low       The picture is the final routed layout, and     README, ``runs/``
      several runs (a placement before the freeze,              every figure names the run of the final
      hold +0.080 against +0.094 ns).                           database it comes from.
====  ==============================================  ========  ==============================================  ========================

Second clock structure
----------------------

The reviewer had the requirements and the section that described the
second ``clk_core`` structure (``doc/physical_plan.rst``, section Second
structure) and worked the far north GFSK register, a lane accumulator
register, an SRAM clock pin in the lowest row, a slot buffer read register
and a lockup latch through it at ss with the 5% derate. The trials named
below are those of ``runs/clock_tree_attempts.rst``, measured at the clock
tree stage. The structure was not adopted, so most fixes are its own
record.

====  ==============================================  ========  ==============================================  ========================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ========================
K1    The far north GFSK register arrives at 4.02 to  high      None within the structure: the register lies    trials f2 (4.640 ns
      4.77 ns before the derate by the plan's own               3.1 mm of line from the mux at about 0.6 ns/mm  without balance) and g
      figures, 4.22 to 5.01 ns with it, so the 3.7              and needs three cells below its tap. The        (4.469 ns, pin moved);
      ns aim and the 4.0 ns limit both fail.                    release tree stays and the miss stays pending.  ``make clock-targets``
K2    Balance to the 95th percentile leaves sinks     high      The derate alone takes 0.1 of the insertion,    trials f1 to g, skew
      above the target, and with the derate the                 so 0.6 ns needs under about 0.23 ns of nominal  0.968 to 1.082 ns at ss
      spread must stay under 0.13 to 0.23 ns. A                 spread. No trial came under 0.55 ns of spread.
      0.3 ns outlier at 4.77 ns gives 0.76 ns of
      skew.
K3    Leaves hung directly on an end driver near      medium    Depth set by a y line was a shortcut; a tree    trial f2, ``make
      the y 2,600 line share it with twigs one                  to be routed would set it per line.             clock-budget``
      level deeper, and chains can only delay.
K4    A nested gate copy drives 20 registers and is   medium    Nested copies would need their own sizing       trial f3 (leaf sizing
      left out of leaf sizing and of its slew                   step; the release tree keeps the nested gates   of clkbuf leaves only)
      check.                                                    beside their parent with clkbuf levels below.
K5    The section counted nine slot buffer SRAMs      low       The section's count was wrong: the twelve       ``check-floorplan``
      (18 clock pins) below y 2,550; the design has             512x32 macros stand in six rows, and the top
      twelve, and its top row reaches y 2,700.                  row's six clock pins lie above y 2,550.
K6    An SRAM clock pin in the lowest row and a       medium    The release tree puts the free registers and    sign-off ``slack`` on
      read register on another tap share only the               the SRAM clock pins of one tap and side under   the SRAM read paths
      port and the mux, so their skew comes off the             one free head, as before.                       (typical views only)
      half cycle of the SRAM read.
K7    Balance and hold repair are planned at ss       medium    Trials were read at ss, tt and ff; hold repair  ``make corner-figures``,
      only, with chains of 1.3 to 2.5 ns on early               stays at ss and ff with each corner's wire      hold inventory
      branches.                                                 values (``runs/rc_correlation.rst``).
K8    A lockup latch on another leaf than the flop    low       Lockup latches follow the last flop of each     scan shift simulation,
      that launches into it can miss hold in shift,             tree and stay on that flop's tree; the scan     sign-off ``clocks`` in
      and the scan_clk route to the mux is not                  clock enters through the root mux of            shift
      budgeted.                                                 ``clk_core``, timed in mode shift.
K9    Each gate copy adds a latch that the            low       An equivalence run on a routed netlist with     trial note in
      equivalence proof must pair with the RTL's                two gates copied left one copy unpaired and     ``runs/clock_tree_attempts.rst``
      gate.                                                     ended undecided; the job's setting for copied
                                                                gates was not tried.
====  ==============================================  ========  ==============================================  ========================

Inverter structure
------------------

The reviewer had the requirements and the clock section of release 1.2
(the definition of the clock figures and ``doc/physical_plan.rst``,
section Inverter structure, with the floorplan facts it relies on) and
worked the far north GFSK register, a lane accumulator register behind a
nested gate, an SRAM clock pin in the lowest row, the read register beside
it and a lockup latch through it at ss. The trials named are those of
``runs/clock_tree_attempts.rst``. The structure was not adopted, so most
fixes are its own record.

====  ==============================================  ========  ==============================================  ==================================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==================================
L1    The kept tree read 4.58 ns and 0.64 ns at ss,   high      None found in this release. On the release 1.2  ``make clock-targets``, run
      over 4.0 and 0.6 ns, and the inverter plan                layout the kept tree reads 4.48 ns and 0.56     70213d7-release
      itself came to 3.65 ns, over its 3.5 ns aim.              ns, and the insertion miss stays in
                                                                ``signoff/pending`` with its figures and the
                                                                stage that limits it.
L2    Sinks pass no gate (SRAM pins, read registers,  high      Gate levels were not merged in the RTL. The     trial budgets in
      latches), one or two, and the plan budgets no             frozen RTL stays, and the balance takes up the  ``runs/clock_tree_attempts.rst``
      gate row and no skew. A lane accumulator at               difference in both trees.
      about 4.05 ns against an SRAM pin at 3.30 ns
      gives 0.75 ns.
L3    Every stage was planned at 0.22 ns of input     medium    The plan's stage figures were the first         trials i2 and i5
      slew, and a band driver's net of 1 mm with 30             reading. The trials measured 0.3 to 0.5 ns of
      heads at 0.22 ns. It measured 0.59 ns in i2.              slew and 0.59 to 1.9 ns on band nets, and i5
                                                                split them by a level of twigs.
L4    Nested gates below an inverting head or leaf    medium    Heads and leaves are clkbuf cells or gate       polarity check of the trial flow
      would see the clock inverted and close on the             copies in every trial, and the tree stage
      falling edge.                                             stopped on any band driver with the wrong
                                                                polarity.
L5    Buffer, mux and delay stages move the falling   medium    The figures now report the shortest high time   ``make corner-figures``, sign-off
      edge against the rising one, which comes off              at an SRAM clock pin and the worst read setup   ``slack``
      the SRAM's half-cycle read.                               slack: 4.489 ns and +3.08 ns at ss on the
                                                                release 1.2 layout.
L6    A lockup latch on clk_core protects only hops   medium    The chains end and begin on clk_core flops      scan shift simulation, sign-off
      launched on clk_core, and a hop from clk_smp              with a lockup latch at each change of tree,     ``slack`` in shift
      or pclk may miss hold in shift.                           and shift hold is signed off at ss, tt and ff.
L7    Result outputs and the ready input at the       medium    The port budgets are signed off at every        sign-off ``ports``, ``make
      north edge lose budget with a late tree (4.81             corner with the kept tree, and the hand-off     handoff-check``
      ns derated).                                              check times each port group.
L8    The fishbone (i4, i5) reached the far band at   medium    A far gated register still passes a band        trials i4 and i5
      2.79 ns, and with chains sized after                      driver, a twig, a gate copy and a leaf, about
      extraction it might end near 3.9 ns.                      1.3 to 1.5 ns, so it ends near 4.1 ns at best.
                                                                Rebalancing chains on the routed wires made
                                                                release 1.0's tree worse and was not repeated.
L9    The planned column sums to 3.65 ns against a    low       The section states both, and the measured       document only
      3.5 ns aim, and the measured column to 5.35 ns            total is the report's arrival (5.342 ns).
      against a printed 5.34 ns.
L10   Hundreds of gate copies must each be paired     low       The copies share the gate's enable and test     equivalence runs on the routed
      with one RTL gate by the equivalence proof.               nets. The proof of trial i4 (505 copies) ended  netlist of trial i4
                                                                undecided with the project's job and with its
                                                                setting for copied gates. No copied tree was
                                                                adopted.
====  ==============================================  ========  ==============================================  ==================================

Clock floorplan
---------------

The reviewer had the requirements, the specification's clock section and
the floorplan and clock sections of the release 1.3 plan (regions, pins,
the clock floorplan with its first budget, the trunk and the heads), and
worked the far north GFSK register, a 256x32 clock pin, the lowest slot
buffer row, a result port register against its 3.9 ns output budget and
the scan clock path to the moved mux at ss. Polarity passed: every sink
sees an even number of inversions and every gate the true clock. The
result port keeps 1.0 to 1.8 ns for its clock-to-output at the arrivals
of the plan and the trials. The trials are those of
``runs/clock_tree_attempts.rst``. The arrangement was not adopted, so most
fixes are its own record.

====  ==============================================  ========  ==============================================  ==================================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==================================
M1    The first budget gave 3.49 ns for the latest    high      The budget was taken again with the stages of   trials j1 to j21
      sink, but trials of the arrangement read 4.138            M2 to M4 and comes to 4.59 ns at the GFSK
      to 4.154 ns at the clock tree stage, over 4.0             line-gate register, over 3.6 ns. The
      ns and 0.55 ns over the 3.6 ns that building              arrangement was built before that and routed
      required.                                                 at 4.494 to 5.016 ns, so it was not adopted
                                                                and the release 1.2 layout stays.
M2    The latest north sink sits behind a nested      high      Added to the budget as a nested-gate row.       trials j14, j16
      gate, which the budget left out: a GFSK line-             Merging the nested gates into their parents
      gate register reads 3.96 ns plus the tap                  needs an RTL change, and the RTL is frozen.
      driver, and no pin height brings it under 3.6             Hanging the own registers beside the nested
      ns.                                                       gates without the fork made the GFSK tree
                                                                later (4.474 against 4.151 ns).
M3    Each north group has a driver at its point of   high      Added to the budget. Measured, a node driver    trials j16, j20, j21
      the line, and the budget has no row for it                of nine heads on 1,068 um took 0.77 ns on the
      (0.45 to 1.02 ns by the earlier trees).                   estimate and 0.98 ns routed; taps of three
                                                                heads gave a routed skew of 0.618 to 0.640 ns
                                                                and an insertion over 4.5 ns.
M4    The mux's 0.82 ns was measured into 830 um of   high      The node holds the first cell of each line and  clock budget of trial j16
      wire, but at the node it also drives both                 the tap drivers of the node's heads, as
      lines and the tap drivers.                                proposed. The budget now takes the measured
                                                                1.00 ns (0.91 ns on the estimate, 1.01 ns
                                                                routed).
M5    The plan has no row for the earliest sink or    medium    Every trial was measured at ss, tt and ff at    ``make clock-targets`` on each
      the skew, and the chains are set at ss alone              the clock tree stage and the routed ones after  trial
      while the skew limit holds at tt and ff too.              extraction. tt and ff met 0.6 ns in every
                                                                trial but j19 (0.640 ns at tt); the ss skew
                                                                rose to 0.618 to 1.241 ns once routed.
M6    The scan clock path to the moved mux is not     medium    The chains change tree only through a lockup    sign-off ``slack`` in shift on run
      budgeted, and a pclk-to-clk_core hop in a                 latch and are ordered by tree (physical plan,   70213d7-release
      chain would miss hold in shift by about 1.1 ns            section Scan), and shift hold is signed off at
      at ss.                                                    ss, tt and ff. The trial moved the scan pins
                                                                with the clock pin, so scan_clk crosses the
                                                                core to the mux as before. The trial was not
                                                                signed off.
M7    No slew budget is given for the line, tap,      medium    The release layout passes sign-off's            sign-off ``electrical``, run
      head and scan clock nets.                                 electrical and clock-pin slew checks. The       70213d7-release
                                                                trial layouts were not signed off, so their
                                                                slews were not checked there.
M8    The OFDM datapath box, 742 um wide, cannot      low       The box stood below the macros, and the record  document only
      stand between the two 256x32 macros, which are            describes it so.
      320 um apart.
M9    The clk_core root box at y 3,600 lies inside    low       Both muxes were placed beside their pins in     clock budget reports
      the lane band, and the clk_smp box inside the             every run: the clk_smp mux at x 1,130, y 46 on
      south region.                                             the release layout, the clk_core mux at x 30,
                                                                y 3,601 in the trial. The box only holds the
                                                                mux near its pin.
M10   The slot buffer section starts the rows 200 um  low       The first row stands at the first height at or  ``check-floorplan``
      above the core edge, which does not give the              above 200 um from the core edge that gives the
      0.8 um offset that it claims; only y 212.16               offset, y 212.16 on the die. The section now
      does.                                                     says so.
M11   Arithmetic: 0.45 x 1.48 is 0.67 ns, the OFDM    low       Corrected in the plan: 3.39 ns at the OFDM      document only
      gate hangs on the point at y 5,100 (1.50 mm),             datapath with the first costs.
      and the buffered-line south figure is 3.97 ns.
M12   The GFSK spread is given as 514 x 1,588 um in   low       They measure different things: the box of the   document only
      one place and 1,746 um in another.                        gate's registers (515 x 1,589 um on the
                                                                release layout) and the half perimeter of its
                                                                fork's net (1,746 um). The plan names each.
====  ==============================================  ========  ==============================================  ==================================

One gate level
--------------

The reviewer had the requirements, the specification's clock section and
the regions, pins and clock sections of the release 1.4 plan with its
budget (section One gate level), and worked the far north GFSK register, a
lane accumulator register behind its merged gate, an FFT stage 64
register, the lowest slot buffer row, a result port register against its
3.9 ns output budget, the scan clock to every merged gate in shift and a
merged enable's setup at ss. The reviewer found every merged gate to give
exactly the clock edges of the two gates it replaces, in every mode and
with no glitch, found every sink's inversion count even, and worked the
result port to 1.66 ns of derated room for its clock-to-output at the
measured arrival (3.53 ns) and the merged enable's window to about 7.9 ns.
The trials are those of ``runs/clock_tree_attempts.rst``.

====  ==============================================  ========  ==============================================  ==================================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==================================
N1    The lane accumulator row (2.97 ns) and its      medium    The row took the lanes' own stages measured in  clock budget of run e941338-k1
      counterfactual (2.65 ns) sum below the general            k1 (merged gate 0.33, twig 0.32, leaf 0.34 ns
      stage ranges: with them the row is 3.15 to                over 44 registers), below the general ranges.
      3.40 ns.                                                  The plan now says that each class row took its
                                                                own measured path.
N2    Class rows mix the ends of the stage ranges.    medium    Recorded in the plan's One gate level section.  run b55ecc3-release, ``make clock-
      At the upper ends the OFDM datapath reaches               Built, the OFDM datapath class ended at 3.590   budget``
      3.66 ns and row 0 3.77 ns, over the 3.6 ns                ns and row 0 at 3.621 ns.
      building rule.
N3    Rows 1 to 5 are not in the budget. Unbalanced   medium    Row taps are heads and take chains like any     run b55ecc3-release, row tap
      they end 1.2 to 1.5 ns before the latest                  head (rows 2 to 5 on the release layout). The   chains
      class, and the plan did not say that row taps             plan now says so and records the missing rows.
      take chains.
N4    The budget prices row 0 with a twig level that  medium    The twig level was tried and dropped (m1). The  trial m1, run b55ecc3-release
      Heads and levels forbids, and no rule places              south region's registers join row 0, now
      the south region's registers or prices the                stated. Row 0 with its outer SRAM clock pins
      outer-edge SRAM pins.                                     ends at 3.621 ns.
N5    Trial m8 reads 3.64 ns and 0.48 ns, over the    medium    The rule applies to the paper budget. The plan  run b55ecc3-release, ``make clock-
      3.6 ns and 0.45 ns of the building rule, and              now reports insertion and skew against the      targets``
      the text compared class spread with skew.                 specification's 4.0 ns and 0.6 ns (3.683 ns
                                                                and 0.486 ns on the release layout), and the
                                                                miss of the budget with its causes.
N6    A north tap may hold ten heads within 1,000     medium    Heads of more than 1,000 sinks (GFSK, OFDM      run b55ecc3-release, ``make clock-
      um, but the budget prices taps of one or two              datapath, FFT stages 32 and 64) have taps of    budget``
      heads. A GFSK gate on such a tap would reach              their own, now stated. The shared taps carry
      3.57 to 3.99 ns.                                          the smaller heads, and the latest of their
                                                                classes (GFSK line gate) ends at 3.622 ns.
N7    One gate level hangs the lanes on the first     low       The flow chose each tap by the line's           trials m1, m2
      south line inverter and prices buffer taps                polarity, but that arrangement was dropped
      there, an odd inversion count, and ten-head               (m1). The plan now records that the lanes hang
      taps against the built five.                              on a clkbuf_16 at the node.
N8    If the 93 clock gates' latches count as sinks,  medium    The figures never counted them, and the         sign-off ``slack`` (clock-gating
      the skew is at least 1.42 ns.                             specification now states that clock gates are   checks), run b55ecc3-release
                                                                cells of the tree, with their enables timed by
                                                                the clock-gating checks.
N9    The scan clock branches to the three roots are  medium    Chain 7 has a lockup latch at each of its four  sign-off ``slack`` in shift mode,
      not budgeted, and a chain link from a clk_core            changes of tree (section Scan), and sign-off    ``make scan-sim``, run
      flop into a clk_smp flop may miss hold by                 times hold in shift mode at ss, tt and ff.      b55ecc3-release
      about 1 ns at ss.
N10   A 4.4 times wire delay is not supported by the  low       4.4 is the measured ratio of driver-to-load     ``make head-estimate``, run
      stated capacitance and length ratios, and the             delays, now said so. ``make head-estimate``     b55ecc3-release
      head check leaves out the row taps and the                includes the row taps, which hang on the south
      south line.                                               line.
N11   The GFSK row reads as four cells below the      low       The row now reads gate, twig beside it, leaf,   plan wording
      tap.                                                      as priced.
N12   No rows for the result port's output path, the  low       The merged enables' worst setup on the placed   sign-off ``slack``, ``make clock-
      merged enables' setup or the free head stage.             design is now in the plan (3.736 ns at ss).     budget``, run b55ecc3-release
                                                                The output path and the free heads are timed
                                                                by sign-off and measured in the class table
                                                                (result port 3.521 ns).
N13   Rounding and source mismatches: stage rows add  low       The stage table is given to the picosecond,     plan wording
      to 3.66 ns, spread 0.20 or 0.21 ns, the mux               and each figure now names its run or trial
      saving, register boxes from two trials, 27                (j16, k1, m8 or the release run). The 0.10 ns
      taps against 18 lane taps, the node wire of               mux saving excludes the pin to the mux.
      819 or 850 um.
====  ==============================================  ========  ==============================================  ==================================

Spare cells
-----------

The reviewer had the requirements and the plan's Spare cells section with
a few facts of the block (outline, clocks and periods, the leaf limits,
the clock-pin slew limit and the result port's budget), and worked a
counter bit in a lane accumulator, a flag in the GFSK region behind its
gate, an APB register field, a sample FIFO change on clk_smp, a result port
register against its 3.9 ns budget, a spare on a clk_core leaf at tt and
the spare area against the fixed outline, and added five cases of its own.
It found the result port and the area sound.

====  ==============================================  ========  ==============================================  ==================================
#     failing case                                    severity  fix                                             covered by
====  ==============================================  ========  ==============================================  ==================================
S1    A counter bit added to a lane accumulator must  medium    The plan now says that a spare hangs on the     plan wording, make check-floorplan
      hang on the lane's gated leaf, not the nearest            leaf of the tree that clocks the registers it
      clk_core leaf, or it counts while the                     works with, gated where they are gated, and
      accumulator holds. The adder has no net for a             that a new bit takes its carry from registered
      carry into a new top bit, and the loop keeps              outputs. Every lane register has a spare
      about 0.2 ns at ss.                                       flip-flop within 300 um.
S2    A flag behind the GFSK gate loses a write-one   medium    The plan now says that a flag which software    plan wording
      clear that arrives while the gate is closed.              clears hangs on a free clk_core leaf or on a
      The plan named no gated net as a clock source.            gate whose enable covers the clear. Its
                                                                crossings are checked by the change's own
                                                                sign-off.
S3    An APB field's decode of two nand2_1 and a      medium    The mix now has four a22oi_1. A wider decode    mix in flow/settings.tcl, plan
      nor2_1 is a four-input AND, and four read bits            takes the cells of a neighbouring group. The    wording
      need four a22oi_1 where the group had two.                field joins the clock of the register file
      Neither the crossing nor a second group was               that it extends, so the existing four-phase
      named.                                                    handshake is its crossing.
S4    A change on clk_smp in the sample FIFO: Gray    low       The group in the sample interface serves the    plan wording
      pointers, synchronizer stages and the sample              clk_smp side and the capture group the
      inputs' hold at ff are not discussed.                     clk_core side. The rules of the FIFO's
                                                                crossing and the port's hold belong to the
                                                                change and its sign-off; the base's clk_smp
                                                                tree is unchanged by the spares.
S5    A result port register against its 3.9 ns       low       Accepted as sound. A change to more than a few  plan wording
      budget. The plan is sound (clock-to-output                port bits takes the flip-flops of the
      about 0.8 to 1.1 ns at ss), but one group of              neighbouring OFDM and sequencer groups. Port
      six flip-flops serves 71 port registers, and              register skew of a change is judged by its own
      port register skew is not named.                          sign-off's clocks check.
S6    A spare added to a clk_core leaf at tt: the     high      The plan now gives the room: 9.7 ps from the    run 661b2ba-release clocks check;
      leaf room was not given, the wire of a spare              base's worst register pin (132.77 ps at tt) to  the metal trial was not timed
      250 um away (55 to 65 fF) exceeds a full                  142.5 ps, enough for a spare within about 20
      leaf's pins, and the 149.08 ps lockup latch               um of a clkbuf_8 leaf or 35 um of a clkbuf_16
      pin has no room.                                          leaf, else a leaf with fewer sinks or a spare
                                                                buf_4 as a leaf of its own. The lockup latches
                                                                now stand beside the flop that feeds them,
                                                                which removed the 149.08 ps pin.
S7    The spare area against the fixed outline; the   low       Sound. The plan gives the utilization with      make check-floorplan, run
      band of 1% to 2% needs its reason, and the                spares (58.4% placed, 58.7% routed), the local  661b2ba-release
      density that groups add in the busiest bins is            density a group adds (2.6 points a 125 um bin)
      not given.                                                and why the band is kept.
S8    Hold after a change at ff (+0.08 ns) cannot be  medium    Two dlygate4sd3_1 are added to every group.     mix in flow/settings.tcl, make
      repaired without a delay cell in the mix.                 Spares are not hold cells in the hold           hold-inventory
                                                                inventory.
S9    One conb_1 drives about 90 pins on a            medium    A change removes the tie net's wires and        trial 5553777-trial
      don't-touch net; if the router chains the tie,            routes it again without the pin it takes,
      cutting it at one pin floats the pins past the            which is a metal change. The metal trial does
      cut.                                                      so on a group's low tie net. No fanout limit
                                                                applies to the tie nets (none in the SDC or
                                                                Liberty).
S10   The layers a change may alter are not named. A  medium    The plan now names met1 to met4 with mcon and   trial 5553777-trial, frozen check
      spare output on li1 has no mcon, so taking it             via to via3, never li1 or below. Whether
      adds an mcon. Antennas of long change nets are            sign-off's frozen check counts mcon as a base
      not covered.                                              layer is shown by the metal trial. Antennas of
                                                                a change are judged by its sign-off; a change
                                                                routes its long nets up early as the base's
                                                                antenna repair does.
S11   Equivalence with 432 spare flip-flops and 72    medium    Sign-off's equivalence and the checker's proof  run 661b2ba-release equiv, make
      spare clock gates in the netlist, and a spare             of the routed netlist run on the base with the  equiv-route
      that takes a register's role under another                spares. A change's own configuration compares
      name.                                                     it, with the spare keeping its name.
S12   Figures within the section disagreed (groups    low       The table now separates the groups placed for   make check-floorplan-spares-bad
      and flip-flops of the unit table, proportion              flip-flops from those placed for other cells
      wording, sdlclkp_2 against the design's                   and sums to 21,183. The clock gate is one
      sdlclkp_4), and the spoiled case might not                drive size down on purpose. The spoiled case
      fail.                                                     removes the sample interface's group and was
                                                                seen to fail (110 flip-flops over 300 um).
====  ==============================================  ========  ==============================================  ==================================
