=========================
Peacock-SMW Release 1.2
=========================

Release 1.2 of Peacock-SMW is the segmented record writer of release 1.1
with spare cells in the base layers of both levels, so that a fix after
tape-out can be made in the metal layers alone, and with a metal-only change
stage tried on them. The RTL is that of release 1.1. Its layouts are those
of commit ``0abb005``, and commit ``441b11e`` holds the
record of their sign-off figures, from which the release run starts. The
later commits change only documents and run records. Nothing built is
committed. ``make signoff`` rebuilds both levels to GDS from a clean checkout
and judges them, ``make eco`` then makes the change on the routed top, and
``make handoff`` collects the views for chip integration, as the integration
notes describe.

1 Changes from release 1.1
==========================

Neither level of release 1.1 carried spare cells, so any fix after tape-out
would have needed new base layers for the partition's eight copies or the
top. Release 1.2 places clusters of tied spare gates, a spare clock gate and
two spare scan flops near the logic that a fix is most likely to touch and
within a reach of every register and clock gate (specification, section
12.5). The clusters are inserted after placement repair, locked, and kept out
of timing repair, buffer removal, the scan chains and the clock gate swaps.
The review of the plan, its cases and what followed stand in the design
review, "Review of the spare cells".

=====================  ==========================  ==========================
Spares                 ``smw_band``                ``smw_top``
=====================  ==========================  ==========================
clusters               36              77
cells, with the ties   468                 1,155
area                   62.46 um2                  154.93 um2
share of cell area     1.79%                 1.09%
reach, every register  14.9 um (limit 20 um)   33.1 um (limit 40 um)
leakage at TT          65.5 nW a copy                  173.8 nW
=====================  ==========================  ==========================

Each partition cluster holds a NAND2x1, a NOR2x1, an AND2x2, an OR2x2, two
INVx1, an AO21x1, an OA21x2, a BUFx2, an ICGx1 and two SDFHx1 on a TIELOx1;
the top's add an XOR2x1 and a BUFx4. The figures come from the spare lists
of run 2026-12-22-release-1.2.

Three further changes came with them. The partition's inputs get their pin
buffers again after placement repair and keep them, since with the spares in
place a hold buffer no longer took the last load of three command inputs off
their ports, which sign-off's ``electrical`` group failed (run
2026-12-22-spares, trial 3). The flow's constraint checks pass unclocked
register pins only where every one belongs to a spare. The hand-off lists
every spare.

The metal-only change stage is new (section 4). Release 1.2 tries it; it
does not release the change.

The cost of the spares and the rebuilt layouts, against release 1.1, on the
routed and extracted hierarchy (runs 2026-12-21-release-1.1 and
2026-12-22-release-1.2):

====================================  ============  ============  ==============
Figure                                Release 1.1   Release 1.2   Change
====================================  ============  ============  ==============
partition setup, SS, sign-off         +6.7 ps       +14.7 ps      +8.0 ps
partition hold, FF, sign-off          +9.8 ps       +9.8 ps       0
top setup, SS, sign-off               +37.2 ps      +24.6 ps      -12.6 ps
top hold, FF, sign-off                +15.0 ps      +11.6 ps      -3.4 ps
flat timing, setup SS / hold FF       +14.8/+7.9    +8.8/+10.4    -6.0/+2.5 ps
partition cell area                   3,539.7 um2   3,494.1 um2   -45.6 um2
top cell area                         14,126.6 um2  14,245.5 um2  +118.9 um2
partition utilization, routed         52.8%         52.6%         -0.2 points
routed top cells, no taps or fill     80,077        81,415        +1,338
idle standard cells, testbench        1.88 mW       1.93 mW       +0.05 mW
idle, testbench, of full load         2.20%         2.31%         +0.11 points
idle, samples at 0.5, of full load    2.61%         2.82%         +0.21 points
full load standard cells, testbench   85.55 mW      83.33 mW      -2.22 mW
partial, testbench, of full load      40.13%        39.99%        -0.14 points
top cells at synthesis, report        48,343        48,290        -53
====================================  ============  ============  ==============

The top's synthesis reads fewer cells than in release 1.1 because it times
against the partition's new slow view. Its report counts every instance,
the eight partitions among them; sign-off counts standard cells only, so it
gives eight fewer (48,290 and 48,282 in release 1.2, 48,343 and 48,335 in
release 1.1).

2 Verdicts
==========

A whole run of both levels with ``--record`` on commit ``0abb005`` gave
SIGNOFF PASS for the partition ``smw_band`` and for the top ``smw_top``, and
the project's own checks passed on the same layouts (run
2026-12-22-release-1.2). ``signoff/pending`` is empty. Commit ``441b11e``
holds that record. The release run, ``make signoff`` with ``--release`` from
a clean checkout of ``441b11e`` with an empty build folder, rebuilt both
routed DEFs bit for bit alike and gave SIGNOFF PASS for both levels with
every recorded figure within tolerance, and the project's checks passed
again (run 2026-12-22-release-1.2, section 4).

3 Contents of the hand-off
==========================

``make handoff`` writes one folder a level: the routed database, DEF and GDS
(the top's merged with the partitions in their eight places and the SRAMs as
empty cells), the abstract (the top's with its L-shaped outline and the
notch left free), timing models at SS, TT and FF, the gate-level netlist with
the stitched scan chains, the extracted parasitics, the constraints by mode,
the scan chain description and the test-mode settings, the power and IR
figures with the testbench runs, windows and activity files behind them, and
the list of every spare cell with its name, cell and place
(``LEVEL/spares/``). The release record lists the sums of every file
(run 2026-12-22-release-1.2, section 4).

4 The metal-only change, tried
==============================

A change after tape-out takes this form here. The design's RTL and scripts
stay as they are, so that ``make layout`` rebuilds the routed database of
the release. The change is a script on that database
(``flow/smw_top/eco_spares.tcl`` with the change's own script in ``eco/``),
and any RTL change is a patch in ``eco/`` that make applies to a copy under
the build folder. ``make eco`` applies the patch, synthesizes the patched
top with the top's own synthesis stage, and maps the change onto spare cells
already placed in the routed top, with no cell added, moved or resized. It
routes only the nets that changed, with the same M7 blocks beside the
crossing streams as the top's detailed route, then extracts, times and
writes DEF and GDS. ``signoff/smw_top_eco.toml`` is the change's own
sign-off configuration, with the top's limits, a ``[frozen]`` table that
keeps the base layers, pins and outline of the release's routed top, and
goals of no cell added, removed, resized or moved and at most 32 nets routed
again. ``make eco-trial`` judges it with ``--only
frozen,slack,routing,equiv``, and ``make signoff-eco`` judges it whole.

The change tried is the one that release 1.3 will make: each band stream's
hold closes while ``scan_en`` is high, so that the streams stop toggling in
scan shift (specification, section 11). It took one spare OR2x2 a band,
ahead of the inverter that drives the band's hold enable, and routed 31
nets again (run 2026-12-22-eco-trial). No cell was added, removed, moved or
resized. The changed paths keep at least +115 ps of setup at SS and +93 ps of
hold at FF, and the whole top keeps the release's +24.6 ps and +11.6 ps.
Sign-off's ``frozen``, ``slack``, ``routing`` and ``equiv`` passed on the
trial. ``make eco`` rebuilds the change from committed files once ``make
layout`` has built the base, and builds the base first where it is
missing.

5 Known limits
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
  mutants read 19 or 20 of 20 from run to run.
- The testbench accepts data or zeros in words next to a run start, so it
  alone would pass a stream hold that opens one cycle late. The hold bench
  catches that fault; it runs in CI, since sign-off's benches may not reach
  inside the design.
- The pin buffers of the stream inputs and their short wires to the hold
  gates still follow the samples in idle.
- In scan shift the stream hold registers carry chain data, so the streams
  pass whenever a 1 shifts through, unless the tester holds the band inputs
  constant (specification, section 11). The change of section 4 closes this
  and is tried, not released.
- Equivalence and the RTL comparison hold ``scan_en`` low, and the scan
  outputs are compared by the scan shift runs only. The change of section 4
  acts only in shift, so its function rests on the change script's check of
  constant values with ``scan_en`` at 1; no testbench drives ``scan_en``
  high, and release 1.3 needs a gate-level shift run with toggling band
  inputs.
- The change was judged by ``frozen``, ``slack``, ``routing`` and ``equiv``
  only; its DRC, LVS, electrical, drop and flat timing of the hierarchy were
  not run.
- The spares cannot serve a fix that repeats in each of the 24 pending
  entries, or one that needs a new signal between the top and a partition,
  which has no spare pin (specification, section 12.5).
- A spare flop used in a fix adds a sink to a balanced leaf of the clock
  tree and must join a scan chain, so such a change is signed off whole,
  clocks and hold included.
- The record ports' ready inputs still enable the port buffers' clock
  gates, whose clock comes about 260 ps ahead of the port registers, so
  their setup margin moves with placement.

6 Release 1.1
=============

Release 1.1 stays buildable from its commit. Its layouts are those of commit
``3ec01f1``, and commit ``29b6991`` holds their record, which its release run
matched (run 2026-12-21-release-1.1). It holds each band stream at zero at the
top's pins while its channel writes no beats (specification, section 5.6),
and has no spare cells. To rebuild and judge it, check out ``29b6991`` in a
clean clone with an empty build folder and run ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff``.

7 Release 1.0
=============

Release 1.0 stays buildable from its commit. Its layouts are those of commit
``4f10197``, and commit ``3f7b033`` holds their record, which its release run
matched (run 2026-12-21-release). To rebuild and judge it, check out
``3f7b033`` in a clean clone with an empty build folder and run ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``. Its stream inputs
are not held, so its idle power with random samples is 14.06% of full load,
against 2.61% in release 1.1.
