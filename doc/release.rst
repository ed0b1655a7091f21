=========================
Peacock-SMW Release 1.0
=========================

Release 1.0 of Peacock-SMW is the segmented record writer as built from
commit ``fc29642``: the RTL frozen at ``7598ea7``, the testbench, the
constraints of both levels by mode, the layout flow of the partition
``smw_band`` and of the top ``smw_top``, and their sign-off configurations.
The later commits change only documents and run records, and rebuild both
layouts unchanged. Nothing built is committed. ``make signoff`` rebuilds
both levels to GDS from a clean checkout and judges them, and
``make handoff`` collects the views for chip integration, as the integration
notes describe.

1 Verdicts
==========

A whole run of both levels on the release layouts (run
2026-12-21-release) gave SIGNOFF PASS for the partition ``smw_band``. The
top ``smw_top`` passed 27 checks and failed ``levels`` alone, because its
run began before the partition's passing run existed. The release run, with
``--release`` on this commit from a clean checkout, follows in the same
record.

2 Contents of the hand-off
==========================

``make handoff`` writes one folder a level: the routed database, DEF and GDS
(the top's merged with the partitions in their eight places and the SRAMs as
empty cells), the abstract (the top's with its L-shaped outline and the
notch left free), timing models at SS, TT and FF, the gate-level netlist with
the stitched scan chains, the extracted parasitics, the constraints by mode,
the scan chain description and the test-mode settings, and the power and IR
figures with the testbench runs, windows and activity files behind them.
The release record lists the sums of every file (run 2026-12-21-release).

3 Known limits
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
  section 14, each with the reason why no port shows it.
- Equivalence and the RTL comparison hold ``scan_en`` low, and the scan
  outputs are compared by the scan shift runs only.
- The record ports' ready paths keep a small setup margin, which moves with
  placement (run 2026-12-21-ready-trial).

The partition's own drop analysis, fed at the top's strap crossings, reads
0.502% on VSS against its 0.5% share. It is the one row of
``signoff/pending``.
