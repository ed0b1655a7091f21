===================================
Band partition sign-off, recorded
===================================

The routed partition of run 2026-12-20-band-route (layout at commit
``cdd3b52``) was signed off whole with ``--record`` from the checkout at
``59eb354``, which adds the structure check's listing of the unused write
bits and the tied read bits. The testbench was the one in the checkout at
20:19 UTC, with the stress of the link credit that landed at ``550ea96``.
The run passed every check and wrote ``runs/signoff.csv``.

The verdicts were as follows::

   PASS  slack        54 of 54 items passed, 812 s
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  bench        15 of 15 items passed, 1380 s
   PASS  coverage     3 of 3 items passed, 1713 s
   PASS  ir           2 of 2 items passed, 1851 s
   PASS  gatesim      24 of 24 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2491 s
   SIGNOFF PASS smw_band: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The main figures are given in the table below.

==========================  =================
Figure                      Value
==========================  =================
setup slack, SS             +7.6 ps
hold slack, FF              +10.5 ps
cell area                   3,527 um2
die area                    30,608 um2
power, workload, TT         27.9 mW
static drop                 0.33% (limit 0.5%)
synthesized cells           15,655
placed cells                21,105
utilization                 54.2%
clock latency, SS           252 ps
clock skew                  19.7 ps
==========================  =================

The run's notes name what it left out. The DRC deck ran on 64 of the
die's 320 windows, and 29,419 markers in ten rules that the kit's own
blocks also break were not judged. The SRAM has no layout and its timing
view is typical only, so paths through it are estimates. LVS traced the
metal to the cells' pins, since the kit has no LVS deck. Equivalence and
the RTL comparison held ``scan_en`` low, and five compare points of the
register read data rest on 20,000 random cycles instead of a proof.
