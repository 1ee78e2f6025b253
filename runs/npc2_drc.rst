npc.2 markers beside and2_0
===========================

Every npc.2 marker of the routed design lies at a side edge of a
``sky130_fd_sc_hd__and2_0``. The cell draws an npc finger 0.16 um inside
one side edge, above the npc band that most cells carry from edge to edge
(y 0.975 to 1.345 um in a north row). When the neighbour's npc reaches the
shared edge above that band, the merged npc has a 0.16 um notch against
the rule's 0.27 um. The row rules allow such neighbours, and the filler
places them, so we keep ``and2_0`` out of synthesis and the flow.

Report
------

Run ``so_base`` is sign-off's drc check, with antenna, parasitics,
electrical, slack, power, clocks and IR drop, on ``build/base``. That
folder is the routed layout of the flow at commit a939073, with the same
DEF as ``build/pnr``. The check ran the kit's ``sky130A_mr.drc`` with the
front-end, back-end and grid rules in 60 minutes::

    OPEN  drc          3 of 4 items passed, 3592 s
            fail rule/npc.2: 183 of 'npc.2 : min. npc spacing, should be manually
            merged if less than : 0.27um' at (871.62, 3703.12) in hwange_txa,
            (928.20, 3967.36) in hwange_txa, (1456.28, 5084.88) in hwange_txa and
            180 more

No other rule has a marker in ``build/so_base/drc/main.lyrdb``.

Diagnosis
---------

``scripts/npc_markers.py`` reads the marker database, the DEF, the LEF
sizes and the cells' GDS. For each edge of a marker it finds the placed
cell whose npc boundary carries that edge, and it classes the two cells by
row, gap and orientation. With ``--pair-scan`` it also lists every pair of
the design's masters that breaks the space when abutted::

    python3 scripts/npc_markers.py --markers build/so_base/drc/main.lyrdb \
        --def build/base/6_final.def \
        --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
        --lef build/base/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        --lef build/base/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
        --gds $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
        --gds $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
        --gds $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
        --pair-scan 0.27 --tsv build/drc_markers/markers.tsv

All 183 markers were named. Each is a 0.160 um space between two abutted
cells in one row, and ``and2_0`` is one of the two in every case, which
confirms it as the master behind the markers. No marker involves a tie
cell, a tap, a diode, a one-site fill or an SRAM edge. A mirrored
``and2_0`` has its finger on the east side, and an unmirrored one on the
west side, and the neighbour always stands on the finger's side.

==================  ================  ==================  =======
neighbour           and2_0 mirrored   and2_0 unmirrored   markers
==================  ================  ==================  =======
decap_4             83                0                   83
decap_8             78                0                   78
o21ai_0             4                 8                   12
o21ai_1             3                 2                   5
buf_1               1                 3                   4
clkbuf_1            1                 0                   1
==================  ================  ==================  =======

A sample follows, with the marker centres in um. A lane's cells are under
``u_lane_array.g_lane[k].u_lane``.

=====  ======================  =================================  ==========================  ===================
place  marker at               and2_0                             neighbour                   relation
=====  ======================  =================================  ==========================  ===================
1      (871.620, 3703.121)     g_lane[11] ``_4888_``, S           FILL_1357_1873 decap_4 FS   abutted east
15     (925.440, 3401.518)     g_lane[7] ``_5687_``, FN           FILL_1246_1990 decap_8 N    abutted east
2      (928.200, 3967.363)     g_lane[15] ``_7354_``, FN          ``_6831_`` o21ai_1 FN       abutted east
67     (1591.680, 3249.302)    g_lane[3] ``_5007_``, N            ``_5015_`` o21ai_0 N        abutted west
45     (1157.900, 3521.166)    g_lane[9] ``_5301_``, N            rebuffer70712 buf_1 FN      abutted west
116    (860.120, 4516.822)     u_ofdm.u_rotator ``_5808_``, FN    ``_5807_`` o21ai_0 FN       abutted east
160    (867.940, 3755.086)     g_lane[13] ``_5747_``, FN          hold133745 clkbuf_1 N       abutted east
=====  ======================  =================================  ==========================  ===================

The npc of ``and2_0`` in the kit's GDS, in the cell's own frame
(2.30 x 2.72 um), is the band from x 0 to 2.30 with a finger from x 0.16
to 0.53 up to y 1.90. The finger is therefore 0.16 um from the west edge,
or from the east edge when the cell is mirrored (FN in a north row, S in
a south row). ``and2_1`` has the same outline with the band alone.

The neighbours that close the notch draw npc above the band right at the
shared edge:

* ``decap_4`` and ``decap_8`` reach y 1.475 from their west edge (for
  0.455 and 1.735 um). All 563,962 fill cells take the row's orientation, so
  this edge meets only a mirrored ``and2_0``. Every mirrored ``and2_0``
  with a decap on its east side is marked (161), and none of the 40
  unmirrored ones with a decap on the west side.
* ``o21ai_0``, ``o21ai_1``, ``buf_1`` and ``clkbuf_1`` reach y 1.41 to
  1.705 at one edge (22 markers).

The filler fills each gap with the largest cells first, starting at the
west end. All 136,599 fill runs of ``build/base`` are in that order. So a
decap ends up against the east edge of any mirrored ``and2_0`` that has a
gap of four sites or more on that side.

The pair scan over the cell masters of the design, both orientations in a
north row, finds 56 pairs under 0.27 um. Every one of them contains
``and2_0`` (0.160 um) or ``conb_1`` (0.255 um, from its lower npc shape,
which stands 0.255 um inside both edges). The tie cells are already padded
by a site in every legalization.

The synthesized netlist holds only 6 ``and2_0``. The repair steps of the
flow size cells down to it: 903 after placement, 1,347 after the clock
tree and 955 in the final DEF, 50 of them new cells of timing repair.
The kit's own OpenLane setup lists the cell among those to exclude for
DRC (``libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells``).

Small cases
-----------

``tests/cases/drc/`` holds four DEFs of two kit cells in one north row
of ``unithd`` sites. ``run_cases.sh`` streams each to GDS with
``scripts/gds_merge.py``, runs the whole kit deck on it (front end, back
end and grid, one thread, 16 s in all) and reads the result with
``scripts/npc_markers.py``. The deck cannot select single rules, so the
whole deck runs. It fails when a breaking case is clean, when a clean case
has a marker of any rule, or when a stray marker in ``stray_marker.lyrdb``
is accepted.

================  ===========================================  ==================================
case              placement                                    deck result
================  ===========================================  ==================================
and2_0_decap      and2_0 FN at x 0, decap_4 N abutted east     npc.2, 0.160 um at (2.220, 1.518)
and2_1_decap      the same with and2_1                         clean
o21ai_and2_0      o21ai_0 N at x 0, and2_0 N abutted east      npc.2, 0.160 um at (1.920, 1.622)
o21ai_and2_1      the same with and2_1                         clean
================  ===========================================  ==================================

Each breaking case gives two markers at one place, because the deck
reports the space once in the frame of each cell. The script counts
places. With one fill_1 between the mirrored ``and2_0`` and the
``decap_4`` the deck was clean as well (a trial, not kept as a case),
so the rule needs the abutment.

Kit cells placed as the row rules allow break npc.2 on their own, so the
cause lies in the ``and2_0`` layout and not in the flow.

Fix
---

We considered these options:

* Placement padding on ``and2_0`` does not hold. The filler places after
  legalization and puts a decap back against the cell.
* Dropping the decaps from the fill list would clear 161 markers and keep
  22. It would also take away most of the decoupling.
* Editing npc in the GDS merge would change kit cells.
* A ``dont_use`` entry removes the only master that comes within 0.27 um
  of its neighbours apart from the padded tie cell. ``and2_1`` has the
  same footprint, so synthesis and repair take it, or another AND, instead.

The cell goes into both lists. The flow reads ``dont_use`` in
``flow/settings.tcl`` at every stage that sizes cells, and synthesis reads
``DONT_USE_CELLS`` in the Makefile.

To check the fix before a rerun, every ``and2_0`` of ``build/base``'s DEF
was renamed to ``and2_1`` (same size, pins not matched, so the result
says nothing about routing or LVS) and merged to GDS in
``build/drc_swap``. The kit deck with the front-end rules alone, which
contain npc.1 and npc.2, then reported no marker of any rule in 13
minutes on two threads.

Counts
------

===================================  ========================  ========================
figure                               so_base (a939073)         so_t4 (a437d00-eco)
===================================  ========================  ========================
npc.2 markers, sign-off drc          183                       0
and2_0 in the final DEF              955                       0
===================================  ========================  ========================

The first whole sign-off (``a40637e-signoff1``) had 227 markers. We
could not recount them, because that layout is no longer present, so the
share that the tie cell padding removed is not known from markers.

Not checked
-----------

* Run so_t4 is sign-off's drc, antenna, clocks, electrical and slack
  checks on the layout of commit a437d00 (the flow with ``and2_0`` kept
  out, ECO stage included). Its drc check passed every rule in 3,628 s,
  and setup stayed met at every corner (+0.233 ns). Its other misses had
  other causes and are recorded elsewhere.
* The swapped layout in ``build/drc_swap`` was checked for the front-end
  rules only, and it was not routed for ``and2_1``.
* The SRAMs are black boxes in the deck, so npc inside them is unchecked.
