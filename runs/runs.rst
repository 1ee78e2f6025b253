Hwange-TXA runs
===============

One row for each run that decided something. A run is named by the commit
it was built from and its stage. The RTL was frozen at 1d5a200, and later
commits changed the flow and the checks, until release 1.4 merged the
nested clock gates (cbd1b52) and release 1.6 mended faults at the ports
(92d9503, adaa9ee and fb2499a). Trials m1 to m12 ran variants of the flow on
the RTL of cbd1b52: m8, m9, m10 and m12 are the flows of eff7f89,
c4acbf8, 30a370b and b8b4eac.
Setup figures are at ss in func mode with scan flops, 5% derate and 0.3 ns
of uncertainty. Hold is at the same corner up to 1d5a200-eco, and from
a437d00-eco on it is the worst of both modes at every corner. A dash is a
figure that the run did not produce.

===================  ===========  =========  =========  =========  ========  =====  =============  ===================================
run                  stage        WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    cells, area    note
===================  ===========  =========  =========  =========  ========  =====  =============  ===================================
a6f5a40-synth        synthesis    --         --         --         --        --     177,809        first count, lane 6,058 cells
2d6b625-place        placement    -0.39      -0.77      --         --        --     127,633        economical lanes, GFSK, OFDM; 57.6%
2d6b625-cts-trial    trial tree   -0.57      -1.39      -0.17      26,081    --     127,633        clk_core insertion 5.37 to 6.22 ns
a40637e-place        placement    +0.62      0.00       +0.19      --        --     125,245        local reset synchronizers; -1.45 before repair
a40637e-signoff1     sign-off     -4.52      -172.9     +0.080     0         227    1,518,388 um2  scan ports mis-timed in func; see record
1d5a200-signoff2     sign-off     +0.071     0.00       +0.094     0         183    1,528,831 um2  frozen RTL; see record
1d5a200-eco          ECO          --         --         --         --        0      --             antenna diode; antenna and routing pass
a437d00-eco          sign-off     +0.233     0.00       -0.109     --        0      --             antenna, drc, electrical, slack, clocks
b547fde-eco          sign-off     +0.360     0.00       +0.058     --        --     --             same without drc; all four pass
5e0e26e-signoff      sign-off     +0.360     0.00       +0.058     --        0      5,350,236 um2  SIGNOFF PASS from a clean clone
0922dba-release      sign-off     +0.360     0.00       +0.093     --        0      5,350,226 um2  release 1.0, SIGNOFF PASS, recorded
dd6c721-release      sign-off     +0.360     0.00       +0.093     --        0      5,350,226 um2  --release bars, SIGNOFF PASS, lock
1bbe593-cts          trial tree   --         --         --         --        --     --             gate copies: clk_core 4.996 ns, 1.082
a47e23b-release      sign-off     +0.616     0.00       +0.083     --        0      5,383,593 um2  release 1.1, SIGNOFF PASS, recorded
691911b-release      sign-off     +0.616     0.00       +0.083     --        0      5,383,593 um2  --release bars, SIGNOFF PASS, lock
cd5d48d-eco          trial tree   --         --         --         --        --     --             inverter trees i1 to i5: best 4.781/1.137
fedc866-release      sign-off     --         --         --         --        --     --             setup repair on placement; electrical fails
97eeabe-eco          ECO          --         --         --         --        --     --             design repair on global routes: skew 0.636
70213d7-release      sign-off     +0.384     0.00       +0.082     --        0      5,332,514 um2  release 1.2, SIGNOFF PASS, recorded
7bae155-release      sign-off     +0.384     0.00       +0.082     --        0      5,332,514 um2  --release bars, SIGNOFF PASS, lock
2684e99-rebuild      ECO          +0.15      0.00       +0.09      4,067     0      --             release 1.2 flow rebuilt, flow's figures; 4.478/0.563
e941338-eco          trial tree   +0.24      0.00       +0.09      2,398     0      --             clock floorplan j16, flow's figures; 4.504/0.733
e941338-k1           trial tree   --         --         --         --        --     --             mux2i_4 and inverter at the pin: 3.876/0.597
cbd1b52-function     bench        --         --         --         --        --     122,423        merged gates: 17 of 17, 26/30, 16/20 mutants
cbd1b52-m4           trial tree   --         --         --         --        --     --             tap nets routed 2.2x HPWL: 3.856/0.627
cbd1b52-m6           trial tree   --         --         --         --        --     --             head balance on extracted wires: 4.061/0.723
eff7f89-release      sign-off     --         --         --         1,922     --     --             clock-pin slew at tt 227.76 ps; fails
c4acbf8-release      sign-off     +0.242     0.00       +0.082     1,833     0      5,352,400 um2  clock slew tt 166 ps, leaf slew ss; fails
30a370b-release      sign-off     --         --         --         --        --     --             stopped: the rows of c4acbf8 unchanged
b8b4eac-release      sign-off     --         --         --         1,604     --     --             data net slew 0.768 ns at ss; stopped
b55ecc3-release      sign-off     +0.201     0.00       +0.083     1,604     0      5,364,100 um2  release 1.4, SIGNOFF PASS, recorded
90222ad-release      sign-off     +0.201     0.00       +0.083     --        0      5,364,100 um2  release 1.4 --release bars, SIGNOFF PASS
7c48483-release      sign-off     --         --         --         --        --     --             spares; antenna fail at an SRAM pin; stopped
5553777-trial        metal trial  --         --         --         --        0      --             frozen base layers 0 changes, DRC, LVS pass
661b2ba-release      sign-off     +0.160     0.00       +0.099     --        0      5,397,240 um2  release 1.5 with spares, SIGNOFF PASS, recorded
3d22800-release      sign-off     +0.160     0.00       +0.099     --        0      5,397,240 um2  release 1.5 --release bars, SIGNOFF PASS
0f321c8-trial        ECO          +0.231     0.00       +0.100     --        --     132,823        port and OFDM mends; route check's figures
fb2499a-release      sign-off     --         --         --         --        --     --             release 1.6 RTL; stopped in DRC, see record
de9d94f-release      sign-off     +0.265     0.00       +0.099     --        0      5,426,640 um2  release 1.6, SIGNOFF PASS, recorded
===================  ===========  =========  =========  =========  ========  =====  =============  ===================================

Records
-------

* ``first_synthesis.rst``: cells by unit and the choice of LANES
* ``first_placement.rst``: placed timing, the trial clock tree and congestion
* ``placement_fixes.rst``: the RTL fixes for the placed long paths
* ``first_signoff.rst``: the first whole sign-off of a routed layout
* ``final_signoff.rst``: the whole sign-off of the frozen design
* ``rc_correlation.rst``: the flow's wire parasitics against sign-off's
* ``npc2_drc.rst``: the npc.2 markers beside ``and2_0`` and their fix
* ``layout_misses.rst``: the sign-off misses of the a437d00 layout
* ``clock_tree_attempts.rst``: the ``clk_core`` tree structures, the clock floorplan and the
  one-gate-level trees compared
* ``release_1_0.rst``: the release run of release 1.0
* ``release_1_1.rst``: the release runs of release 1.1
* ``release_1_2.rst``: the release runs of release 1.2 and the route stage's repair
* ``release_1_4.rst``: the merged clock gates, the release 1.4 tree and its release runs
* ``release_1_5.rst``: the spare cells, the metal-only trial and the release runs of release 1.5
* ``release_1_6.rst``: the faults mended at the ports, their tests, the route check and hold
  inventory, and the record run of release 1.6
* ``hold_inventory.rst``: the hold cells of the released layout, generated
* ``signoff.csv``: the recorded figures, written by the sign-off command
