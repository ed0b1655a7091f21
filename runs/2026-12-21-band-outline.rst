======================================
Partition outline from measured growth
======================================

The signed-off partition of run 2026-12-21-band-signoff filled 54.2% of its
core against the specification's 53%. Its outline had been derived from the
synthesized cell area grown by a flat 1.25, and the routed cells had grown
1.375 times. The partition was re-derived, rebuilt from synthesis at
8 threads and signed off whole with ``--record`` from commit ``5ed346a``.
SIGNOFF PASS.

1. Cause
========

The cell count of each stage of the signed-off layout shows where the growth
came from. The scan swap alone adds 14%, because each of the 4,980 flops
becomes a larger scan flop, and the taps (74 um2, 0.25% of the core) were not
in the rule at all. Placement repair, the clock tree and hold repair then add
1.205 times the scan-swapped area.

===============================  ============  ============
Stage                            Cells         Area
===============================  ============  ============
synthesis                        15,655        2,565 um2
scan swap and taps               18,184        3,002 um2
placement repair and pin cells   20,157        3,209 um2
clock tree                       22,255        3,484 um2
repair after the tree, routing   23,642        3,601 um2
===============================  ============  ============

Hold buffers were 2,119 cells but only 167 um2, 0.55% of the core, so no
recovery of hold chains alone could have closed the 1.2 points.

2. Fix
======

The floorplan script counts each flop at the area of its scan twin, counts
the taps as 0.25% of the core, and grows the rest by a factor taken from
routed runs. A first rebuild at 1.21 gave an outline 158.544 um wide, whose
cells grew 1.212 after the swap and filled 52.9% (routed setup +7.6 ps, hold
+10.7 ps in the flow). Since two earlier runs of the same netlist had grown
1.184 and 1.205, the factor was raised to 1.23, and the script now stops
when the outline exceeds the specification's goal of 31,500 um2 and when a
flop has no scan twin. Both stops were seen on a bad input (a lowered goal
and a planted ``DFFHQx4``). A review of the change found seven cases, entered
in the design review as OR-1 to OR-7.

3. Result
=========

The partition is 158.976 by 197.91 um and the top's box 846.4 by 572.7 um
(484,740 um2 against 485,000), with channels of 11.95 um. The sign-off
printed::

   PASS  slack        54 of 54 items passed, 575 s
   PASS  electrical   19 of 19 items passed, 573 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  goals        1 of 1 items passed, 0 s
        die_area_um2 pass 31463 (at most 31500)
   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The utilization is the project's own figure (``scripts/cell_figures.py`` on
the routed DEF), which counts cells, taps and SRAMs against the core.

==========================  ============================  ============================
Figure                      2026-12-21-band-signoff       this run
==========================  ============================  ============================
outline                     154.656 x 197.91 um           158.976 x 197.91 um
die area                    30,608 um2                    31,463 um2
routed utilization          54.2%                         52.6%
cells (with taps)           23,642                        22,994
hold buffers                2,119                         1,252
setup slack, SS             +7.6 ps                       +4.7 ps
hold slack, FF              +10.5 ps                      +9.8 ps
static drop, VDD / VSS      0.33% / 0.33%                 0.36% / 0.36%
power, workload, TT         27.9 mW                       28.1 mW
line / branch coverage      99.6% / 99.2%                 99.6% / 99.2%
mutants, all / control      29 of 30 / 18 of 20           29 of 30 / 18 of 20
==========================  ============================  ============================

The setup margin is 3 ps smaller, and the partition's timing views of this
layout are those that the top uses. Only one grid step of room is left under the
die-area goal (specification, section 12.1). DRC ran on 64 of the 320
windows, as in every run.
