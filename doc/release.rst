=========================
Peacock-SMW Release 1.0
=========================

Release 1.0 of Peacock-SMW is the segmented record writer as built from
commit ``4f10197``: the RTL frozen at ``7598ea7``, the testbench, the
constraints of both levels by mode, the layout flow of the partition
``smw_band`` and of the top ``smw_top``, and their sign-off configurations.
The later commits change only documents, run records, the record of
sign-off figures and the spine's cut table that the floorplan script
writes, and rebuild both layouts bit for bit alike. Nothing built
is committed. ``make signoff`` rebuilds both levels to GDS from a clean
checkout and judges them, and ``make handoff`` collects the views for chip
integration, as the integration notes describe.

1 Verdicts
==========

A whole run of both levels with ``--record`` on commit ``4f10197`` gave
SIGNOFF PASS for the partition ``smw_band`` and for the top ``smw_top``.
The release run, ``make signoff`` with ``--release`` from a clean checkout
of commit ``3f7b033``, which holds that record, with an empty build folder,
rebuilt both layouts bit for bit alike and gave SIGNOFF PASS for both
levels, every recorded figure within the record check's tolerance. The
project's own checks passed on both runs' layouts, and ``signoff/pending``
is empty (run 2026-12-21-release).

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
- The idle power target is met on the testbench's idle run, 5.5% of full
  load. With random sample data the ungated band streams would raise it to
  15.4%, over the 15% target (specification, section 10.1).
- Equivalence and the RTL comparison hold ``scan_en`` low, and the scan
  outputs are compared by the scan shift runs only.
- The record ports' ready paths keep a setup margin that moves with
  placement, +16.7 ps at SS in flat timing of this release and +1.2 ps on
  the layouts first recorded (runs 2026-12-21-release and
  2026-12-21-ready-trial).
