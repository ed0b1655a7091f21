==========================================
Band partition sign-off at the current RTL
==========================================

The partition was rebuilt from a clean build folder at commit ``65b992b``
(synthesis to GDS and the three timing views, 8 threads) and signed off
whole with ``--record`` from that checkout. Its RTL is the one of commit
``7598ea7``, which holds the read issuer's second command register, and the
testbench is the one that checks the restart run. The run passed every
check and updated the partition's rows of ``runs/signoff.csv``.

The verdicts were as follows::

   PASS  slack        54 of 54 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  routing      6 of 6 items passed, 710 s
   PASS  bench        15 of 15 items passed, 893 s
   PASS  coverage     3 of 3 items passed, 934 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1366 s
   SIGNOFF PASS smw_band: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The layout is the same as in run 2026-12-20-band-signoff, so its timing,
area and drop are unchanged. The latency figure moved from 7 to 8 cycles
with the second command register. The table compares the two runs.

==========================  ==========================  ==========================
Figure                      2026-12-20 (``cdd3b52``)    2026-12-21 (``65b992b``)
==========================  ==========================  ==========================
setup slack, SS             +7.6 ps                     +7.6 ps
hold slack, FF              +10.5 ps                    +10.5 ps
trigger to first data       7 cycles                    8 cycles
power, workload, TT         27.9 mW                     27.9 mW
static drop, VDD            0.33%                       0.33%
line coverage               not recorded                99.6% (254 of 255)
branch coverage             not recorded                99.2% (119 of 120)
mutants, all                not recorded                27 of 30
mutants, control            not recorded                18 of 20
==========================  ==========================  ==========================

The one uncovered line and branch is the default arm of the partition's
register read multiplexer, for an address that the testbench never reads.

Five mutants survived, within the check's limits. They are 21
(``entry_lapped`` of pending entry 9 stuck at 0), 29 and 90 (the reset term
of the band input's unit gate enable), 30 (bit 1 of the pending table's write
address inverted) and 105 (``run_start`` stuck at 1 in the scheduler's lap
edge). The testbench of commit ``b4aa087`` checks the data of every word that
leaves after its overwrite without the overrun status, and its status run
walks every pending entry of channel 0 through a stalled record and a read in
the cycle after the overwrite. A copy of the RTL with mutant 21 or 30 in
``u_band0`` fails that run, and the real RTL passes it. The partition's
bench and mutant checks on that testbench (``--only bench,mutants``) then
caught 29 of 30 drawn mutants and 18 of 20 in control logic. The whole run
above used the testbench before that change, so the partition was signed
off whole again from commit ``323a48b``, on the same layout with that
testbench. That run also gave SIGNOFF PASS (27 passed), with the same timing,
drop and coverage figures and 29 of 30 drawn mutants and 18 of 20 in control
logic caught. Section 14 of the specification gives the reason why no port
shows the other three.

The run's notes name what it left out. The DRC deck ran on 64 of the die's
320 windows, and 29,419 markers in ten rules that the kit's own blocks also
break were not judged. The SRAM has no layout and its timing view is typical
only, so paths through it and its share of power and drop are estimates.
LVS traced the metal to the cells' pins, since the kit has no LVS deck.
Equivalence and the RTL comparison held ``scan_en`` low, and five compare
points of the register read data rest on 20,000 random cycles instead of a
proof.
