===================================
Partition grid: M5 straps at 2.7 um
===================================

The layouts of commit ``fc29642`` met every target but one of the
project's own: the partition's drop analysis, fed where the top's M7 straps
cross the partition's M6 straps, read 0.502% on VSS against the
partition's 0.5% share of the drop (run 2026-12-21-first-record).
Sign-off's own ``ir`` check of the same partition read 0.36% and passed.
Commit ``4f10197`` lays the partition's M5 straps every 2.7 um in place of
5.4 um. A trial build of that commit's layout inputs at 8 threads, with the
project's power run on it, gave the figures below. The record run of the
commit itself (run 2026-12-21-release) rebuilt both levels' routed DEFs bit
for bit alike, so its figures are the same.

1. Cause
========

The own analysis printed::

   smw_band  VSS       80462     3.517    0.502     ...     0.50   missed
   worst at 52.3, 4.9 um, clkbuf_0__07035_

``clkbuf_0__07035_`` is the ``BUFx16f`` root of the input stage's gated
clock, next to the 257 ``band_`` pins on the south edge. The input stage's
registers and their clock tree fill the south half of the core, and their
random sample streams toggle every second cycle, so that half draws the
densest current. The map of VSS showed the drop in horizontal streaks along
the rows of that half, up to 3.5 mV, not in patches around the feed points:
it builds up in the M1 and M2 rails, which carried each row's current up to
5.4 um to the nearest M5 strap.

2. Fix
======

The partition's core grid lays its M5 straps every 2.7 um, the pitch that
the SRAMs' grid already uses, which halves the longest rail run to a strap.
The straps take twice as many of the M5 tracks over the logic as before. A
strap nearer the south edge alone would have helped only the root buffer,
while the streaks cover the whole input stage.

3. Result
=========

The trial routed with no violation, and the power run on it gave:

==================================  =================  =================
Figure                              ``fc29642``        ``4f10197``
==================================  =================  =================
partition drop, own, VDD / VSS      0.427% / 0.502%    0.247% / 0.256%
worst point, VSS                    52.3, 4.9 um       58.6, 36.2 um
top drop, own, VDD / VSS            0.851% / 0.795%    0.823% / 0.886%
sum at 1.25 times full load         1.60% / 1.62%      1.34% / 1.43%
partition setup / hold, flow        +5.1 / +10.2 ps    +9.8 / +10.4 ps
partition setup / hold, sign-off    +4.7 / +9.8 ps     +6.7 / +9.8 ps
partition drop, sign-off            0.36%              0.15%
top setup / hold, flow              +16.1 / +15.6 ps   +16.0 / +12.5 ps
partition utilization               52.6%              52.8%
partition M5 use, global route      not recorded       28.3%
idle / partial power, of full load  4.97% / 41.75%     5.45% / 41.97%
gated flops / SLVT cells            99.9% / 8.8%       99.9% / 5.2%
==================================  =================  =================

The ``fc29642`` column repeats the figures of run 2026-12-21-first-record; its
flow slacks come from the rebuild of the same commit at the start of this
run. The maps of the new layouts are those of run 2026-12-21-release.
