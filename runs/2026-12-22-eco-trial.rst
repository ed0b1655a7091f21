===========================================
Metal-only change on the routed top, trial
===========================================

Release 1.2 puts spare cell clusters into the base layers of both levels.
The change planned for release 1.3 closes each band stream's hold while
``scan_en`` is high, so that the streams stop toggling in scan shift
(specification, sections 5.6 and 11). This run tried the change stage
(``make synth-eco eco-top gds-eco picture-eco``, 4 threads) and its sign-off
configuration on the release's routed top, which the flow wrote at 06:56
from commit ``5badee7`` (77 clusters), and before that on an earlier
routed top with 60 clusters (section 5). Both bases were first copied to
``build/smw_top_eco/start`` with the partition's views and layout. The
change was then made again with ``make eco THREADS=8`` on the routed top
that the same commit's flow gives, rebuilt on a new machine at commit
``0abb005`` with every figure alike (the top of run 2026-12-22-release-1.2),
now with the M7 blocks beside the crossing streams in place during its
route, and sections 2 to 4 give that run.

1. Change
=========

The RTL change is one line in ``smw_top``, a patch applied to a copy of
``rtl/``::

   assign stream_pass   = stream_open & {8{!scan_en}};
   assign held_valid[0] = band0_valid & stream_pass[0];

In the routed top each band's ``stream_open`` register drives, through a
buffer in three bands, one inverter whose output feeds the buffer tree to
the band's 257 AND gates. The script puts an OR of the inverter's input net
and ``scan_en`` ahead of that inverter, so that the inverter gives the tree
``stream_open & !scan_en``. Three mappings were weighed:

=========================  ===========  ===========================================
Mapping                    Spares used  Result
=========================  ===========  ===========================================
OR2 ahead of the inverter  1 a band     the inverter, sized for the tree, keeps
                                        driving it, and the tree keeps its wires
NOR2 of QN and scan_en     1 a band     a NOR2x1 drives the whole tree over a new
                                        root wire, and the inverter is left idle
AND2 behind the inverter   2 a band     the AND2x2 drives the tree, and a spare
                                        inverter is needed on ``scan_en``
=========================  ===========  ===========================================

Only the OR2 leaves no cell without a load and changes no net of the tree,
so it was taken. The OR goes to the cluster nearest the cell that drives
the inverter's net, and ``scan_en`` comes from the nearest net of its
buffer tree (23,392 cell pins on it).

2. Spares and nets
==================

Every band found an unused OR2 within 7 um of its register. The places are
the cells' origins.

====  ===============  =================  ===============  ============  ===========
Band  Spare            Cell               Place (um)       To register   To inverter
====  ===============  =================  ===============  ============  ===========
0     spare_c000_or2   OR2x2_ASAP7_75t_R  119.29, 310.50   6.8 um        7.7 um
1     spare_c074_or2   OR2x2_ASAP7_75t_R  127.93, 299.43   2.7 um        62.7 um
2     spare_c003_or2   OR2x2_ASAP7_75t_R  234.47, 206.82   3.6 um        145.7 um
3     spare_c010_or2   OR2x2_ASAP7_75t_R  252.67, 284.85   1.1 um        2.5 um
4     spare_c008_or2   OR2x2_ASAP7_75t_R  127.87, 234.63   1.8 um        2.2 um
5     spare_c004_or2   OR2x2_ASAP7_75t_R  394.31, 235.17   2.2 um        3.0 um
6     spare_c005_or2   OR2x2_ASAP7_75t_R  511.70, 248.67   1.5 um        1.0 um
7     spare_c001_or2   OR2x2_ASAP7_75t_R  640.28, 244.35   1.3 um        2.0 um
====  ===============  =================  ===============  ============  ===========

The inverters of bands 1 and 2 stand where their enable trees begin, 63
and 146 um from the registers, so the OR2 drives that wire
(``stream_pass_1`` and ``stream_pass_2``) in place of the register's or
its buffer's output. 32 pins changed their net and 31 nets lost their
wires and were routed again:

==========================  ===========================================================
Nets                        Names
==========================  ===========================================================
inverter feeds (8)          ``_00117_``, ``net25316``, ``net655``, ``_00120_``,
                            ``net16885``, ``_00122_``, ``_00123_``, ``_00124_``
``scan_en`` branches (7)    ``net15815`` (bands 0 and 1), ``net25163``, ``net19583``,
                            ``net19582``, ``net14714``, ``net15848``, ``net14854``
cluster ties (8)            ``spare_c000_tie`` and the seven others of the table
new nets (8)                ``stream_pass_0`` to ``stream_pass_7``
==========================  ===========================================================

The route ran with the 7,692 M7 blocks of the top's own detailed route
beside the crossing streams, removed again after it, and left no violation
after five passes. Sign-off's ``frozen`` counted 31 nets rerouted. No cell was
added, moved or resized (566,034 instances with fill).

3. Timing of the changed nets
=============================

The stage times its result on its own extraction with the flow's
constraints, setup at SS and hold at FF. The table gives the worst path
through each OR's output and the worst hold path from ``scan_en``.

====  ==============  ============  ======================
Band  Setup, SS       Hold, FF      Hold from scan_en, FF
====  ==============  ============  ======================
0     +247.4 ps       +122.2 ps     +507.8 ps
1     +115.1 ps       +205.5 ps     +585.7 ps
2     +162.3 ps       +171.5 ps     +494.3 ps
3     +246.6 ps       +146.5 ps     +374.7 ps
4     +208.3 ps       +285.8 ps     +624.0 ps
5     +267.0 ps       +130.2 ps     +311.5 ps
6     +218.8 ps       +93.0 ps      +396.2 ps
7     +190.3 ps       +128.8 ps     +609.6 ps
====  ==============  ============  ======================

The whole top reads +16.4 ps setup and +14.3 ps hold there, the base's own
figures to the tenth. With ``scan_en`` held at 1 the timer's constants
give 0 on all 2,056 band pins of the partitions after the change, and on
none of them before it.

4. Sign-off trial
=================

The trial ran ``make eco-trial SIGNOFF_JOBS_TOP=8``, that is::

   signoff run -j 8 signoff/smw_top_eco.toml -D base=build/smw_top \
     --only frozen,slack,routing,equiv --out build/so_eco_trial

It gave::

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       3 of 3 items passed, 224 s
   PASS  slack        54 of 54 items passed, 504 s
   PASS  routing      6 of 6 items passed, 1507 s
   figures: setup_slack_ns=0.024563 hold_slack_ns=0.011647
   SIGNOFF PARTIAL smw_top_eco (not signed off): 4 passed

Its setup and hold slack equal those of the release's own sign-off of the
base, since no changed path is the worst. ``equiv`` compares with
``scan_en`` at 0 only.

The frozen figures were:

==================  =====  =====
Figure              Value  Goal
==================  =====  =====
cells_added         0      0
cells_removed       0      0
cells_resized       0      0
cells_moved         0      0
nets_rerouted       31     32
==================  =====  =====

The stage's run times were as follows.

==============================  ==========
Step                            Time
==============================  ==========
load of the base                4 s
edits and their checks          3 s
route of the changed nets       3 s
extraction                      4 s
reports                         2 s
whole ``make eco``, with GDS    45 s
sign-off, ``frozen``            224 s
sign-off, ``routing``           1,507 s
==============================  ==========

5. Earlier base: two registers on one cluster
=============================================

On the routed top of 06:17 (60 clusters) the registers of bands 2 and 3
stood 1.1 um apart with one cluster between them, and band 4's register
had its nearest cluster 1.4 um away, the one that band 3 reached next. With
the OR2 alone in each cluster, band 2 took ``spare_c012_or2``, band 3
``spare_c005_or2`` at 45.1 um, and band 4 was left with ``spare_c003_or2``
126.6 um from its register and inverter, which stood together. The
register's QN then ran 128.6 um out to the OR2, and the OR2 drove 127.6 um
back:

::

   u_root_gates.stream_open[4]$_DFF_P_/QN (SDFHx1)   176.1 ps   slew 233.8 ps
   spare_c003_or2/Y (OR2x2)                          134.7 ps   slew 120.9 ps
   ...  u_band4/band_data[155]                       setup, SS   -16.8 ps

The mix of one OR2 a cluster did not serve two registers on one cluster.
The change now takes the cluster's AO21 as a second OR, with both AND
inputs on the feed, so band 3 took ``spare_c012_ao21`` 1.8 um from its
register, band 4 ``spare_c005_or2`` at 1.9 um, and the worst changed path
read +171.0 ps (band 1). That trial's sign-off passed ``frozen`` (29 nets
rerouted), ``equiv`` and ``routing``, and failed ``slack`` on one stream
path that the change does not touch::

   fail setup/func/SS: -0.006621 ns (at least 0), band4_data[213] to
   u_band4/band_data[213]; 1 of 42785 endpoints miss

In the flow's own timer that path read -3.09 ps on the base before the
change and -3.07 ps after it, while the base's final stage had reported
+15.5 ps for the whole top. The partition's views were also written again
while that sign-off ran, so its slack is not taken as a figure of the
change. The release's routed top of section 2 gives each register its own
cluster, after the spare sites were chosen again on the built tree.

6. Checks of the script
=======================

Each check of the change script was seen to fail once, on release 1.1's
routed top with eight spare-like clusters made in a scratch session:

============================================  ================================================
Bad input                                     Message
============================================  ================================================
an inverter named as a spare                  ``_38819_ is not an unused spare``
a spare with one input taken off its tie      ``spare_c000_or2 is not an unused spare``
an inverter resized and a spare moved         ``2 cells differ from the base: _38819_ resized
                                              from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R;
                                              spare_c001_or2 moved ...``
a pin rewired without the change's calls      ``2 pins changed outside the change``
band 5's OR2 without ``scan_en``              ``257 band pins still move in scan shift``
the changed top taken as the base             ``the base holds every stream in scan
                                              shift already``
============================================  ================================================

7. Benches, and what was not run
================================

The patched RTL passed the stream hold bench in all twelve testbench runs
(``make eco-bench``) and sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` on the change's configuration, as CI runs them
for the top (segment cycles 130, overruns 0, latency 8 cycles; the same four
mutants survive as in release 1.1's draw), in runs made on the first base of
this trial. On the base of section 2, ``make eco-checks`` gave ``SCAN SHIFT
PASS`` and ``XPROP PASS`` on the changed netlist with the base's chain
list, and ``make eco-bench`` passed the stream hold bench on the patched
RTL in all twelve testbench runs.

Sign-off's equivalence compares only with ``scan_en`` at 0, where the change
does nothing, so the new function rests on the script's check of constant
values and on the scan shift run. No testbench drives ``scan_en`` high.
The trial left out the other checks of the configuration, among them DRC,
LVS, electrical, drop and the flat timing of the hierarchy. The
specification still describes release 1.2, in which the streams pass in
shift whenever a 1 shifts through ``stream_open``.
