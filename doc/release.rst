=========================
Peacock-SMW Release 1.4
=========================

Release 1.4 of Peacock-SMW is the segmented record writer with three RTL
faults mended at run restarts and at the start of a core reset, and with
release 1.3's stream hold in scan shift carried in the RTL. Both levels are
laid out again from the RTL, constraints and flow scripts of this commit,
so ``make`` rebuilds the partition ``smw_band`` and the top ``smw_top``
that are handed off, and no metal-only change is applied. ``make signoff``
rebuilds both levels from a clean checkout and judges them, and ``make
handoff`` collects their views for chip integration. Both levels are
signed off (section 2).

1 Changes from release 1.3
==========================

The RTL changes are these (specification, sections 4.4 and 8, interface,
section 6.1).

==========================  ===============================================
Unit                        Change
==========================  ===============================================
``smw_aligner``             The unit gate stays open while
                            ``aligned_write`` is high, so that it falls
                            after every run, whether or not the run's last
                            beats were valid.
``smw_bank_scheduler``,     A run start takes priority over a write in its
``smw_ring``                own cycle for the write position and the gap
                            bits, since such a write holds a word of the
                            earlier run.
``smw_write_assembler``     The run start marks the even half of the first
                            word missing, so an even beat held from an
                            earlier run never pairs with the new run's
                            first beat.
``smw_axil_slave``,         A synchronizer with its first stage on ``clk``
``smw_ready_sync``          and its second on ``reg_clk`` masks the AXI
                            readies, which are low before the first
                            ``reg_clk`` edge after the core logic enters
                            reset.
``smw_top``                 The stream hold gates take
                            ``stream_open & !scan_en``, as release 1.3's
                            change did in the metal layers.
==========================  ===============================================

Before these changes a restart after a run whose last beats were invalid
could lose the run start's write position, so the new run's first record
could leave as zeros or with the overrun status. A restart a whole number of
2,048-cycle laps after the stop could join the old run's last half word to
the new run's first beat without the gap bit. An AXI write offered as
``rst_n`` fell could be taken on the fourth ``clk`` edge of the reset and
end with SLVERR. Each fault has a testbench run that fails on release 1.3's
RTL and passes on release 1.4's (``restart_invalid``, ``restart_lap`` and
``reset_entry``), and a fourth run, ``drain_hold``, catches the aligner
mutant that the first mend left alive (specification, section 14). The
project's flat timing check now fails on negative setup or hold slack in
any mode and corner and on a named path that is missing or negative, where
it had judged only the parasitic counts.

Release 1.4 against release 1.3, whose shipped top had no verdict, and
release 1.2, the last signed-off release:

==============================  ============  ============  ============
Figure                          Release 1.2   Release 1.3   Release 1.4
==============================  ============  ============  ============
partition setup, SS, sign-off   +14.7 ps      +14.7 ps      +11.5 ps
partition hold, FF, sign-off    +9.8 ps       +9.8 ps       +10.1 ps
top setup, SS, sign-off         +24.6 ps      +24.6 ps      +18.1 ps
top hold, FF, sign-off          +11.6 ps      +11.6 ps      +11.5 ps
flat timing, setup SS           +8.8 ps       +9.1 ps       +17.1 ps
flat timing, hold FF            +10.4 ps      +10.4 ps      +10.4 ps
top port skew, ``clk``          36.0 ps       not reached   18.0 ps
top drop, sign-off, worst rail  1.28%         1.28%         1.28%
partition cells, synthesis      15,655        15,655        15,370
top cells, synthesis            48,282        48,282        48,921
standard cells at TT, workload  83.33 mW      83.33 mW      82.46 mW
standard cells at TT, idle      1.93 mW       1.93 mW       1.82 mW
spares used in the top          0             8             0
band pins moving in shift       651,621       0             0
                                toggles
==============================  ============  ============  ============

Release 1.3's figures are those of its shipped top from the record run that
was stopped in DRC (run 2026-12-22-release-1.3), and release 1.2's those of
its release (run 2026-12-22-release-1.2); the shift toggles of both come
from run 2026-12-22-shift-hold. Release 1.4's come from its record run
(run 2026-12-23-release-1.4). The top's worst setup path now runs from
``rec1_ready`` to a register of the port buffer. The top's synthesis gives
639 cells more than release 1.2's and the partition's 285 fewer.

2 Verdicts
==========

``make signoff`` with ``--record`` ran on commit ``1b3c68f`` from a clean
clone with an empty build folder (run 2026-12-23-release-1.4). It rebuilt
both levels with the routed DEFs of the working build, ran the project's
checks, all of which passed, and gave::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS smw_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Commit ``94541b5`` holds the record of both levels. The release run,
``make signoff`` with ``--release`` from a clean clone of ``4af7b38`` with
an empty build folder on another machine, rebuilt both levels with the same
DEFs and GDS files, passed every project check, and gave::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS smw_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Its record checks matched all 17 figures of the partition and all 18 of the
top. ``make handoff`` in the same clone wrote 62 files whose SHA-256 sums
equal those of the record's hand-off (run 2026-12-23-release-1.4,
section 7).

3 Integration figures
=====================

The figures that the integration notes give for the hand-off were measured
on these layouts (run 2026-12-23-release-1.4): the window in which
``reg_clk`` may reach its pin, 46 ps before to 24 ps after ``clk``, set by
the hold paths from ``reg_clk`` to ``clk`` at FF and the setup paths from
``reg_clk`` to ``clk`` at SS, the insertion delays of the timing models,
the margins of the record ports' ready inputs, and the drops of both
levels.

=====================================  ==========  ==========
Path, flat timing in func              Setup, SS   Hold, FF
=====================================  ==========  ==========
``rec0_ready`` to its clock gates      +30.5 ps    +44.7 ps
``rec0_ready``, worst path             +30.5 ps    +27.7 ps
``rec1_ready`` to its clock gates      +37.9 ps    +35.9 ps
``rec1_ready``, worst path             +17.1 ps    +35.9 ps
``clk`` to ``reg_clk``, registers      +295.3 ps   +47.1 ps
``reg_clk`` to ``clk``, registers      +24.2 ps    +46.3 ps
=====================================  ==========  ==========

``rec1_ready``'s worst path now ends at a register of the port buffer
(``record_overrun[1]``) rather than at its clock gates, and the ready
margins moved by 2 to 33 ps from release 1.3's, as they do with each
placement.

4 Function in scan shift
========================

The shift run of the top with its eight partitions shifts random patterns
through all 114 chains while every band input toggles at random in every
cycle, and watches all 2,056 band pins of the partitions in every shift
cycle. None moved (run 2026-12-23-release-1.4). The top's own standard
cells take 13.55 mW and one partition's 2.84 mW at TT over 6,404 ns of
shift. ``scan_en`` must fall at least one shift period before the first
capture edge (integration notes, section 6). In shift mode at SS every path
from ``scan_en`` keeps +7,719.8 ps of the 10 ns period and its paths to the
partitions' band registers +7,941.7 ps.

5 Contents of the hand-off
==========================

``make handoff`` writes one folder for the partition and one for the top:
the routed database, DEF and GDS (the top's merged with the partitions in
their eight places and the SRAMs as empty cells), the abstract, timing
models at SS, TT and FF, the gate-level netlist with the stitched scan
chains, the extracted parasitics, the constraints by mode, the scan chain
description and the test-mode settings, the power and IR figures with the
testbench runs, windows and activity files behind them, and the list of
every spare cell with its state. The record run's hand-off holds 62 files,
with their sums in ``SHA256SUMS`` (run 2026-12-23-release-1.4). The GDS
writers write zero dates, so the same DEF gives the same bytes.

6 Known limits
==============

The following limits hold for this release.

- DRC is judged by the sign-off command on a sample of windows of each
  level (64 of the partition's 320 and 986 of the top's 4,930), and markers
  in rules that the kit's own blocks also break are not judged.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device is extracted.
- The SRAM macro has no layout and a typical-only timing view. Paths through
  it are derated by 10% at every corner, its power follows the
  specification's model, and every figure that rests on it (timing through
  the SRAMs, total power and every static drop) is an estimate.
- Mutants that survive the testbench are listed in the specification,
  section 14, each with the reason why no port shows it. Sign-off runs the
  four newest testbench runs as a further bench, which counts for coverage
  and mutants but not in its bench check and not at a release run.
- The testbench's monitor accepts data or zeros in words next to a run
  start. The hold bench catches a stream hold that opens a cycle late and
  runs in CI, since sign-off's benches may not reach inside the design. The
  restart runs check their own records word by word, and rest on measured
  pipeline figures that the testbench cannot see.
- An AXI transfer can still complete on the third ``clk`` edge after
  ``rst_n`` falls, when ``reg_clk`` rises on it, and then ends with SLVERR
  (interface, section 6.1).
- Equivalence and the RTL comparison hold ``scan_en`` low. The hold in shift
  rests on the shift run, which uses zero-delay cell models.
- A stuck-at-0 on the ``scan_en`` input of a band's hold OR2 is found by no
  scan pattern (specification, section 11). No pattern generator has been
  run.
- The pin buffers of the stream inputs and their short wires to the hold
  gates still follow the samples in idle and in shift.
- The record ports' ready inputs still enable the port buffers' clock gates,
  so their setup margin moves with placement (section 3).

7 Release 1.3
=============

Release 1.3 was not signed off. Its layouts are those of commit
``9b421a6``: release 1.2's partition and top with a metal-only change on
eight spare OR2 cells that closed every stream hold in scan shift. Its
record run gave SIGNOFF PASS for the partition, and the sign-off of both
tops was stopped in DRC (run 2026-12-22-release-1.3). Release 1.4 carries
the same function in its RTL. The change's patch and script in ``eco/``,
its make include ``eco/eco.mk``, ``flow/smw_top/eco_spares.tcl``,
``flow/smw_top/eco_picture.tcl`` and ``signoff/smw_top_eco.toml`` stay in
the tree outside the build, and run at commit ``a6d9ff5``, where the
include stands in ``mk/``.

8 Release 1.2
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

9 Release 1.1
=============

Release 1.1 stays buildable from its commit. Its layouts are those of commit
``3ec01f1``, and commit ``29b6991`` holds their record, which its release run
matched (run 2026-12-21-release-1.1). It holds each band stream at zero at the
top's pins while its channel writes no beats (specification, section 5.6),
and has no spare cells. To rebuild and judge it, check out ``29b6991`` in a
clean clone with an empty build folder and run ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff``.

10 Release 1.0
==============

Release 1.0 stays buildable from its commit. Its layouts are those of commit
``4f10197``, and commit ``3f7b033`` holds their record, which its release run
matched (run 2026-12-21-release). To rebuild and judge it, check out
``3f7b033`` in a clean clone with an empty build folder and run ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``. Its stream inputs
are not held, so its idle power with random samples is 14.06% of full load,
against 2.61% in release 1.1.
