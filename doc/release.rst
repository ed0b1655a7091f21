=========================
Peacock-SMW Release 1.3
=========================

Release 1.3 of Peacock-SMW is the segmented record writer of release 1.2
whose top closes every band stream's hold in scan shift. The change is made
in the metal layers alone: the partition and the base layers of the top are
those of release 1.2, and in each band one spare OR2 that release 1.2 placed
in the top is wired between the hold's enable register and its inverter
(specification, sections 5.6 and 11). The RTL in ``rtl/``, the constraints
and the flow scripts keep release 1.2's content, so that ``make`` rebuilds
release 1.2's partition and base top. The change is a patch in ``eco/``,
applied to a copy of the RTL, and a script on the routed base. The shipped
top, ``smw_top_eco``, is the base with that change. Its layouts are those of
commit ``9b421a6``. ``make signoff`` rebuilds the partition, the base top
and the change from a clean checkout and judges all three, and ``make
handoff`` collects the views of the partition and of the shipped top for
chip integration. Release 1.3 is not yet signed off (section 2), and
release 1.2 remains the signed-off release.

1 Changes from release 1.2
==========================

In release 1.2 the eight ``stream_open`` registers lie in the top's scan
chains, so in shift a stream passed to its partition whenever a 1 shifted
through its register, and the band pins of the partitions followed the
samples, unless the tester held the band inputs constant. Release 1.3 gives
the hold gates ``stream_open & !scan_en``. Release 1.2 tried the change on
its spares (run 2026-12-22-eco-trial); release 1.3 ships it, signed off
whole.

=================================  ==========================================
Change                             Figure
=================================  ==========================================
cells used                         8 spare OR2x2, one a band; none added,
                                   removed, resized or moved
nets routed again                  31 (the change's bound is 32)
changed paths, setup at SS         +115.1 ps at least (band 1)
changed paths, hold at FF          +93.0 ps at least (band 6)
``scan_en`` to the OR2, hold FF    +311.5 ps at least (band 5)
=================================  ==========================================

The figures of each band's path stand in the change's report
(``smw_top/change/bands.rpt`` of the hand-off). Two further changes came with the
release. The GDS writers of both levels no longer stamp the file and its
cells with the time of writing, so that the same DEF gives the same bytes
(section 5). The project's checks gained a shift run with moving band
inputs, named paths in flat timing (the record ports' ready inputs and the
paths from ``scan_en``), and spare lists that count used spares as ordinary
cells.

The cost of the change against the base, on the routed and extracted
hierarchy of the record run (run 2026-12-22-release-1.3):

=====================================  ============  ============  ============
Figure                                 Base top      Shipped top   Change
=====================================  ============  ============  ============
top setup, SS, sign-off timing         +24.6 ps      +24.6 ps      0
top hold, FF, sign-off timing          +11.6 ps      +11.6 ps      0
flat timing, setup SS                  +8.8 ps       +9.1 ps       +0.3 ps
flat timing, hold FF                   +10.4 ps      +10.4 ps      0
cells, area                            81,415 cells  81,415 cells  0
unused spares, top                     1,155         1,147         -8
unused spare area, top                 154.93 um2    154.23 um2    -0.70 um2
standard cells at TT, workload         83.33 mW      83.33 mW      0.00
standard cells at TT, idle             1.93 mW       1.93 mW       0.00
static drop, sign-off, worst rail      1.28%         1.28%         0
top's own cells in scan shift, TT      14.40 mW      13.56 mW      -0.84 mW
=====================================  ============  ============  ============

The change costs no area, since it uses cells already placed, and no
measurable timing or functional power. In scan shift it saves 0.84 mW of
the top's standard-cell power (run 2026-12-22-shift-hold). The sign-off
timing and drop of the shipped top are read from the timing reports and
voltage files of its stopped sign-off run (section 2); the other figures
come from the project's checks of the same run.

2 Verdicts
==========

``make signoff`` with ``--record`` ran on commit ``9b421a6`` from a clean
clone with an empty build folder (run 2026-12-22-release-1.3). It rebuilt
release 1.2's partition and base top with bit-identical routed DEFs and the
change with the DEF of its trial. The partition gave SIGNOFF PASS, and the
project's checks passed on the base top and the shipped top. The sign-off
runs of ``smw_top`` and ``smw_top_eco``, side by side, passed every check
they finished (for the shipped top lock, design, bench, coverage, mutants,
size, structure, placement, crossings, equiv, frozen, grid, rtl, macros,
gatesim, parasitics, electrical, power, slack, corners, LVS, IR and
routing), but
their DRC had judged about an eighth of its 986 windows after 70 minutes on
this machine and could not end in the time available. Both runs were
stopped, so neither top has a verdict or a record, and the release run has
not been made. What remains for release 1.3 is a record run with the two
tops judged one after the other at full thread count, its record commit,
and the release run from that commit.

3 Function in scan shift
========================

Sign-off's equivalence holds ``scan_en`` at 0, so it proves func and
capture unchanged and cannot see the change act. The shift run of the top
with its eight partitions shifts random patterns through all 114 chains
while every band input toggles at random in every cycle, and watches all
2,056 band pins of the partitions in every shift cycle. On the shipped top
no band pin moved. On release 1.2's base all 2,056 moved, in 1,200 of 1,202
cycles, and the run failed as it must (run 2026-12-22-shift-hold).

==================================  ============  ============
Scan shift, TT                      Base          Shipped top
==================================  ============  ============
band pin toggles, shift window      651,621       0
top's own standard cells            14.40 mW      13.56 mW
one partition's standard cells      2.82 mW       2.79 mW
==================================  ============  ============

The power comes from each run's own activity over 6,404 ns of shift with
every chain full. ``scan_en`` must fall at least one shift period before the
first capture edge (integration notes, section 6). At SS the paths from
``scan_en`` through the OR2 cells settle in 2.20 ns and every path from
``scan_en`` in 2.60 ns, against the shift period of 10 ns (flat timing of
run 2026-12-22-release-1.3). A review of the change (design review, "Review
of the scan-shift hold change") found no functional fault; a stuck-at-0 on
an OR2's ``scan_en`` input is the one fault that no scan pattern finds
(specification, section 11).

4 Record ports' ready paths
===========================

``rec0_ready`` and ``rec1_ready`` enable the port buffers' clock gates, whose
clock comes about 260 ps ahead of the port registers, so their margin moves
with placement. Flat timing in func mode names their worst paths, to the
gates and to any register. The older releases were rebuilt from their
commits and timed with the same query.

=====================================  =======  =======  =======  =======
Setup slack at SS, ps                  1.0      1.1      1.2      1.3
=====================================  =======  =======  =======  =======
``rec0_ready`` to its clock gates      +24.3    +40.5    +32.6    +32.9
``rec0_ready``, worst path             +16.7    +40.5    +27.7    +28.0
``rec1_ready`` to its clock gates      +51.3    +65.2    +49.5    +49.8
``rec1_ready``, worst path             +24.1    +39.4    +49.5    +49.8
=====================================  =======  =======  =======  =======

Hold at FF on the same paths keeps at least +28.3 ps in every release. The
1.2 and 1.3 figures come from run 2026-12-22-release-1.3; 1.0 and 1.1 from
rebuilds of commits ``3f7b033`` and ``29b6991``, whose worst paths equal
those that their release records give (+16.7 and +40.5 ps).

5 Contents of the hand-off
==========================

``make handoff`` writes one folder for the partition and one for the shipped
top: the routed database, DEF and GDS (the top's merged with the partitions
in their eight places and the SRAMs as empty cells), the abstract, timing
models at SS, TT and FF, the gate-level netlist with the stitched scan
chains, the extracted parasitics, the constraints by mode, the scan chain
description and the test-mode settings, the power and IR figures with the
testbench runs, windows and activity files behind them, and the list of
every spare cell with its state. The top's folder also holds the change's
patch, script and reports (``smw_top/change/``), and its spare list marks
the eight OR2 cells as used. The base top is not handed off. The record
run's hand-off, 66 files, has its sums in run 2026-12-22-release-1.3; the
release run that must repeat them has not been made.

Release 1.2's GDS files differed in bytes between its record and release
runs while the DEFs were alike. The differing bytes were the dates that the
writer puts into the library header and into each cell's header (204
records in the partition, 448 in the top) and nothing else. The writers now
write zero dates, two writes of the same DEF gave identical files, and a
layout comparison of a dated against an undated file of each level, cell
by cell and by a flat XOR of every layer, found no difference in cells,
layers or shapes (run 2026-12-22-release-1.3, section 5). The partition's
and the top's GDS of the record run had the same sums as two earlier
builds of the same DEFs.

6 Known limits
==============

The following limits hold for this release.

- Release 1.3 is not signed off. The DRC of the base top and of the
  shipped top, the shipped top's clock checks (port skew and clock slew),
  the constraint checks that follow the timing audit, levels, goals and
  record were not finished, and the release run has not been made
  (section 2).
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
- The testbench accepts data or zeros in words next to a run start, so it
  alone would pass a stream hold that opens one cycle late. The hold bench
  catches that fault; it runs in CI, since sign-off's benches may not reach
  inside the design.
- The pin buffers of the stream inputs and their short wires to the hold
  gates still follow the samples in idle and in shift.
- Equivalence and the RTL comparison hold ``scan_en`` low. The change's
  function in shift rests on the shift run, which uses zero-delay cell
  models, and on the change script's check of constant values.
- A stuck-at-0 on an OR2's ``scan_en`` input is found by no scan pattern
  (specification, section 11). No pattern generator has been run.
- The spares cannot serve a fix that repeats in each of the 24 pending
  entries, or one that needs a new signal between the top and a partition,
  which has no spare pin (specification, section 12.5).
- The record ports' ready inputs still enable the port buffers' clock gates,
  so their setup margin moves with placement (section 4).

7 Release 1.2
=============

Release 1.2 stays buildable from its commit. Its layouts are those of commit
``0abb005``, and commit ``441b11e`` holds their record, which its release run
matched (run 2026-12-22-release-1.2). It adds spare cells to the base layers
of both levels of release 1.1 (specification, section 12.5) and the
metal-only change stage, which it tried with the change that release 1.3
ships. To rebuild and judge it, check out ``441b11e`` in a clean clone with
an empty build folder and run ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff``. Its GDS files carry the dates of writing, so their bytes
differ from build to build, and its hand-off sums of the GDS files cannot
be repeated.

8 Release 1.1
=============

Release 1.1 stays buildable from its commit. Its layouts are those of commit
``3ec01f1``, and commit ``29b6991`` holds their record, which its release run
matched (run 2026-12-21-release-1.1). It holds each band stream at zero at the
top's pins while its channel writes no beats (specification, section 5.6),
and has no spare cells. To rebuild and judge it, check out ``29b6991`` in a
clean clone with an empty build folder and run ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff``.

9 Release 1.0
=============

Release 1.0 stays buildable from its commit. Its layouts are those of commit
``4f10197``, and commit ``3f7b033`` holds their record, which its release run
matched (run 2026-12-21-release). To rebuild and judge it, check out
``3f7b033`` in a clean clone with an empty build folder and run ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``. Its stream inputs
are not held, so its idle power with random samples is 14.06% of full load,
against 2.61% in release 1.1.
