=========================
Peacock-SMW Release 1.1
=========================

Release 1.1 of Peacock-SMW is the segmented record writer of release 1.0
with one change: each band stream is held at zero at the top's pins while
its channel writes no beats (specification, section 5.6). Its layouts are
those of commit ``3ec01f1``, and commit ``29b6991`` holds the record of
their sign-off figures, from which the release run starts. The later
commits change only documents and run records. The partition ``smw_band`` is unchanged, and its layout is that of release 1.0
bit for bit. Nothing built is committed. ``make signoff`` rebuilds both
levels to GDS from a clean checkout and judges them, and ``make handoff``
collects the views for chip integration, as the integration notes describe.

1 Changes from release 1.0
==========================

Release 1.0 met its idle power target on the testbench's idle run, whose
samples count up, but with random samples its ungated band streams drew
8.45 mW more in idle, and the band DSPs keep streaming while acquisition is
stopped. The RTL was changed once after the freeze, at commit ``f0df071``,
for that reason. One AND gate per stream bit, 2,056 in all, stands behind
each stream input's pin buffer and passes the stream only while its
channel's ``acq_write`` is high, from a register of its own per band. The
data written to the rings and sent on the record ports is unchanged, which
the testbench and the hold bench show on every run.

The layout flow places each band's gates where its stream meets the spine,
and keeps the streams' pin buffers, which sign-off requires at every input,
as placed. The power run now gives the idle ratio with random samples in
both the idle and the full-load run, as the target asks.

The change gained the following on the routed and extracted hierarchy (runs
2026-12-21-release and 2026-12-21-release-1.1):

====================================  ============  ============  ==============
Figure                                Release 1.0   Release 1.1   Change
====================================  ============  ============  ==============
idle, samples at 0.5, of full load    14.06%        2.61%         -11.45 points
idle standard cells, samples at 0.5   13.08 mW      2.48 mW       -10.60 mW
idle, testbench, of full load         5.45%         2.20%         -3.25 points
idle standard cells, testbench        4.63 mW       1.88 mW       -2.75 mW
full load, testbench                  84.91 mW      85.55 mW      +0.64 mW
partial, testbench, of full load      41.97%        40.13%        -1.84 points
top cells at synthesis                46,103        48,343        +2,240
routed top cells, no taps or fill     79,323        80,077        +754
====================================  ============  ============  ==============

Release 1.0 gave its idle figure with random samples as 15.40%, with the
full load's samples still counting. Taken with random samples in both runs
it was 14.06%, inside the target, but the streams still toggled in idle.

2 Verdicts
==========

A whole run of both levels with ``--record`` on commit ``3ec01f1`` gave
SIGNOFF PASS for the partition ``smw_band`` and for the top ``smw_top``, and
the project's own checks passed on the same layouts (run
2026-12-21-release-1.1). ``signoff/pending`` is empty. The release run,
``make signoff`` with ``--release`` from a clean checkout of commit
``29b6991``, which holds that record, with an empty build folder, rebuilt
both layouts bit for bit alike, and gave SIGNOFF PASS for both levels with
every recorded figure within tolerance (run 2026-12-21-release-1.1,
section 3).

3 Contents of the hand-off
==========================

``make handoff`` writes one folder a level: the routed database, DEF and GDS
(the top's merged with the partitions in their eight places and the SRAMs as
empty cells), the abstract (the top's with its L-shaped outline and the
notch left free), timing models at SS, TT and FF, the gate-level netlist with
the stitched scan chains, the extracted parasitics, the constraints by mode,
the scan chain description and the test-mode settings, and the power and IR
figures with the testbench runs, windows and activity files behind them.
The release record lists the sums of every file (run
2026-12-21-release-1.1, section 4).

4 Known limits
==============

The following limits hold for this release.

- DRC is judged by the sign-off command on a sample of windows of each
  level, and markers in rules that the kit's own blocks also break are not
  judged.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device is extracted.
- The SRAM macro has no layout and a typical-only timing view. Paths through
  it are derated by 10% at every corner, its power follows the
  specification's model, and every figure that rests on it (timing through
  the SRAMs, total power and every static drop) is an estimate.
- Mutants that survive the testbench are listed in the specification,
  section 14, each with the reason why no port shows it. The top's control
  mutants read 19 or 20 of 20 from run to run (section 2).
- The testbench accepts data or zeros in words next to a run start, so it
  alone would pass a stream hold that opens one cycle late. The hold bench
  catches that fault; it runs in CI, since sign-off's benches may not reach
  inside the design.
- The pin buffers of the stream inputs and their short wires to the hold
  gates still follow the samples in idle, 0.60 mW at random samples.
- In scan shift the stream hold registers carry chain data, so the streams
  pass whenever a 1 shifts through, unless the tester holds the band inputs
  constant (specification, section 11).
- Equivalence and the RTL comparison hold ``scan_en`` low, and the scan
  outputs are compared by the scan shift runs only.
- The record ports' ready paths keep a setup margin that moves with
  placement: +40.5 ps at SS in flat timing of this release on
  ``rec0_ready``, against +16.7 ps in release 1.0 and +1.2 ps on the layouts
  first recorded for it (runs 2026-12-21-release-1.1, 2026-12-21-release and
  2026-12-21-ready-trial).

5 Release 1.0
=============

Release 1.0 stays buildable from its commit. Its layouts are those of commit
``4f10197``, and commit ``3f7b033`` holds their record, which its release run
matched (run 2026-12-21-release). To rebuild and judge it, check out
``3f7b033`` in a clean clone with an empty build folder and run ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``. Its stream inputs
are not held, so its idle power with random samples is that of section 1.
