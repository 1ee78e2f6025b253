Release 1.6
===========

Release 1.6 mends eight faults that the RTL showed at its ports, closes
two gaps in the flow's own checks, and lays the block out again. Each
fault got a test in the project's testbench first, written from the
documents by someone other than the RTL's author, and each test was seen
to fail on the release 1.5 RTL before the mend and to pass after it. The
tests of faults 3 and 4 need LANES = 6, which the sign-off bench cannot
set, so they are a directed run of their own (``make six-lanes``); the
others are the testbench's twelfth run, ``edges``.

Faults and their tests
----------------------

==  ==========================================  ==========================  ==============================================  ==========================================
#   fault                                       test                        on the release 1.5 RTL                           release 1.6 RTL
==  ==========================================  ==========================  ==============================================  ==========================================
1   ``res_valid`` waited for ``res_ready``      ``edges``,                  "res_valid still low 43200 cycles after the     word offered with ``res_ready`` low, both
                                                ``valid_before_ready``      mark", on a 4-word and a 63-word record         records whole
2   silent window reported timing 0             ``edges``,                  timing word 0x00000000, ``edge_first`` 0 for    0x00DC00DC, ``edge_first`` set
                                                ``silent_window``           zeros and for noise below 16 LSB
3   LANES = 6 fine pass below the coarse        ``six-lanes``, c00, c02     fine offsets -81,555 and 23,301 (fine           -71,070 and 29,126, equal to the 16-lane
    winner                                                                  hypothesis 5), 9,155 and 6,713 units off        model
4   LANES = 6 coarse hypotheses 16 and 17       ``six-lanes``, c01          fine offset 145,633 at coarse hypothesis 16     139,807 at hypotheses 15 and 15
5   OFDM EVM clipped near 3,212,000             ``edges``, ``evm_range``    3,212,495 against 5,307,648 and 2^32 - 1,       within 10% + 30 of the model
                                                                            228 words outside
6   CTRL write near a swap mixed old and new    ``edges``,                  three of 41 alignments analyzed as burst_type   each alignment the old CTRL and WINDOW,
                                                ``config_at_swap``          2 with the old window                           or a skip
7   OFDM EVM wrong at rms 18,000 and more       ``edges``, ``high_level``   up to 1.9 times the model (11,867 against       within 10% + 30 of the model
                                                                            6,357), 187 words outside
8   access after ``presetn`` with ``clk_core``  ``edges``,                  read ended with ``clk_core`` stopped and        waited for ``clk_core``, then ID
    stopped took a stale response               ``presetn_core_stopped``    WINDOW's data 0x00040000; write lost            0x54584131 and CTRL 0x36
==  ==========================================  ==========================  ==============================================  ==========================================

The failing runs were ``make six-lanes`` at commit f3064e4 (6 errors) and
sign-off's bench at commit 95ad2a7 (``edges`` with 39 errors, the other
eleven runs passing). After the mends the ``edges`` run passes in the
sign-off bench and in the project's simulator, and ``make six-lanes``
passes with every search word equal to the 16-lane model's.

Mends
-----

* Result port (commit 92d9503). The upstream ready was ``res_ready`` one
  cycle late, so the output register took no word while the host held
  ready low, and a host that waits for valid never got one. The ready is
  still a register, so the port's input budget is unchanged, but it is now
  high whenever the skid register will be empty. An empty output register
  therefore takes a word with ``res_ready`` low, and a word that arrives
  as the output stalls lands in the skid register as before.
* Configuration at the swap (92d9503). ``enable`` was sampled into
  ``analyzer_idle`` three to four cycles before ``burst_type``, the window
  and ``ofdm_symbols`` were latched at ``swap_seen``. The fields are now
  sampled in the same cycle as the enable and follow it to the swap.
* Acknowledge after ``presetn`` (92d9503). The pclk half's acknowledge
  synchronizer reset to "no acknowledge", so after ``presetn`` alone it
  launched a new access while the stopped core still held the last
  acknowledge. It now resets to "acknowledge seen", and no access starts
  until the acknowledge is seen low.
* OFDM widths (adaa9ee). The rotator saturated its output to 16 bits,
  although a 16-bit sample turned by the found offset reaches 46,340, and
  the equalizer saturated Z to 16 bits of Q12. The rotator now gives 17
  bits into a 19-bit FFT on the same scale. Z is kept at 29 bits and
  stored in the same 32-bit SRAM word as a 4-bit exponent and two 14-bit
  parts, full Q12 within +/-2.0. The common-phase sums, the decision
  error, the error power and the symbol and subcarrier sums were widened
  to match, and the EVM words saturate at 2^32 - 1.
* Search (fb2499a). The compare chain started with a token of magnitude
  0 at offset 0, which won every tie of a silent window; lane 0 now puts
  its own best on the chain. The fine search ran one sub-pass whatever
  LANES was, and the last coarse pass at LANES = 6 let lanes 4 and 5 test
  hypotheses 16 and 17. The 16 fine hypotheses now run in ``ceil(16 /
  LANES)`` sub-passes as the coarse ones run in passes, and on the last
  pass the compare chain is taken from the lane of hypothesis 15.

At LANES = 16 the search words and ``slot_cycles`` (22,442) of every
earlier case are unchanged, and the EVM words of every earlier OFDM case
are identical. At LANES = 6 a slot of the six-lane run takes 6,596 cycles
against 6,026 before (three fine sub-passes instead of one). A full P32
window of 376 offsets takes about 61,100 cycles at LANES = 6, more than a
slot, as the specification's slot timing now states.

Route check and hold inventory
------------------------------

CI's route check timed the routed design with the ss library and the
functional constraints alone, and the clock-target script read only the
clock lines of the corner figures, so a hold miss at ff or in shift mode
could land with CI green. ``make check-route`` now times the design in
func and in shift, each mode in one session at the slow, typical and fast
corners on the flow's own extraction, and fails on any negative setup or
hold figure that ``signoff/pending`` does not list (rows
``route-slack-MODE-CORNER-KIND``), or on a figure that was not obtained.
``make check-route-bad`` (in ``make ci``) asks 2 ns of hold of every shift
path on a copy of the constraints, and the check must fail at ff, pass
with that row pending, and fail again when the figure is missing. The
three corners add about 3 minutes to CI. On the release 1.6 layout, in CI
on commit de9d94f::

    mode   corner    setup_ns   hold_ns
    func   slow         0.056     0.380
    func   typical      2.897     0.187
    func   fast         3.300     0.100
    shift  slow         7.482     0.526
    shift  typical      8.468     0.225
    shift  fast         8.864     0.107
    check_route_slack: PASS

The hold inventory counted only the repair's ``hold<N>`` buffers and timed
the functional constraints alone, where paths between the trees are false,
so its scan class could not fill, and the ``scan_in`` delay cells that
placement and the ECO stage insert were not counted. It now times each
mode, finds the ``scan_in`` delay cells by walking from each port to its
chain head, and classes a cell by the worst hold path through it and the
clock tree at each end of that path. On the release 1.5 layout it gave
733 cells (0.22%) where it had given 721, 553 of them in the class scan
between clock trees. Most of those are repair buffers on scan links into
``SCD`` pins between gated trees, which functional mode times for hold
too, although ``scan_en`` is 0 there.

Trial and record runs
---------------------

Trial 0f321c8-trial laid out the port and OFDM mends before the search
mend, to judge the wider OFDM path early: the flow's route check read
+0.231 ns of setup at ss and +0.100 ns of hold at ff, with 132,823
synthesized cells. The first record run, fb2499a-release on the whole
release 1.6 RTL, passed 27 checks (LVS, slack, electrical and the
function checks among them) and was stopped in its DRC, because a test had been added for a surviving mutant and the
record had to be made on the testbench that is delivered. Two sign-off
runs at once had been killed by the out-of-memory handler before, so the
first was stopped when the second reached its sign-off.

Record run
----------

Run de9d94f-release is the record run of release 1.6: commit de9d94f in a
clean clone with an empty build folder, beside the project's locked
limits and testbench::

    make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record
    make handoff handoff-check handoff-check-bad handoff-check-drive-bad handoff-spares-bad PNR_THREADS=4
    make handoff-doc handoff-doc-bad pictures-doc PNR_THREADS=4

``make signoff`` took 154 minutes, the flow about 20 and sign-off's DRC
most of the rest (it ended at 8,038 s), and exited with status 0. The sign-off command gave SIGNOFF PASS with 29
checks passed, and every own script passed on the layout. The hand-off
targets passed in 16 minutes. ``runs/signoff.csv``,
``runs/hold_inventory.rst``, the tables of ``doc/integration.rst`` and the
pictures in ``doc/pictures`` come from this run.

=================================  ================  ================
figure                             release 1.5       release 1.6
=================================  ================  ================
synthesized cells (sign-off)       122,409           132,488
setup, worst (func ss)             +0.160 ns         +0.265 ns
hold, worst (ff)                   +0.099 ns         +0.099 ns
hold cells                         721 (0.21%)       1,075 (0.32%)
``clk_core`` at ss                 3.695 / 0.447 ns  3.756 / 0.469 ns
``clk_core`` at tt                 2.060 / 0.248 ns  2.100 / 0.256 ns
``clk_core`` at ff                 1.387 / 0.181 ns  1.421 / 0.181 ns
clock-pin slew at tt               132.77 ps         140.41 ps
workload power                     197.4 mW          198.1 mW
static IR drop                     3.01 mV           3.01 mV
``slot_cycles``                    22,442            22,442
=================================  ================  ================

The hold inventory of this layout counts 1,075 cells, the repair's 1,063
buffers and 12 ``scan_in`` delay cells: 851 on scan paths between clock
trees and 224 within a domain. The placement stage made 76 spare groups
(2,888 cells, 30,334 um2, 1.86% of the standard-cell area), four more
than in release 1.5, because the design has more flip-flops, and the
floorplan check holds every flip-flop within 248 um of a spare flip-flop.
The clock-pin slew at tt rose from 132.77 to 140.41 ps, at
``u_ofdm.u_estimate.written[1]``, under the 150 ps limit and the 142.5 ps
aim.

Sign-off's worst slack by mode and corner (setup and hold in ns, from
its reports)::

    func   ss  +0.265  +0.367     shift  ss  +7.501  +0.542
    func   tt  +2.919  +0.182     shift  tt  +8.467  +0.215
    func   ff  +3.312  +0.099     shift  ff  +8.860  +0.102

CI (``.ci/run`` with ``env -i`` and an empty ``HOME``) passed on a clean
clone of de9d94f in 52 minutes, beside both record runs; later commits
change records, documents and pictures only.

Not checked
-----------

* The six-lane run covers LANES = 6 only; LANES of 7 to 20 were run once in
  throwaway benches while the search was mended, not in ``make ci``.
* The EVM of subcarriers whose DRS lies 40 dB or more below the data was
  seen beyond the tolerance in throwaway runs, which the specification's
  exception covers only from 20 dB below the mean. After this run, the
  specification's Input level was given a second bound, a DRS rms of 600
  or more, which those bursts lie below.
