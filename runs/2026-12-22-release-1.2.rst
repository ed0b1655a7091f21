=====================
Release 1.2 sign-off
=====================

Release 1.2 adds spare cells to the base layers of both levels of release
1.1 (specification, section 12.5). Its record run was ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_TOP=12`` in
a fresh clone of commit ``0abb005`` with an empty build folder, from 14:15
to 15:46, beside the change trial of run 2026-12-22-eco-trial. It rebuilt
both levels with the same timing figures, spare names and nets as the
fifth trial of run 2026-12-22-spares and the working build of the same
commit (top +16.4 ps setup and +14.3 ps hold in the flow's own timing).
Commit ``441b11e`` holds its record. The release run, ``make signoff``
with ``--release`` from a clean clone of ``441b11e`` with an empty build
folder, started at 15:47; section 4 gives what was known when this record
was written.

1. Sign-off
===========

The verdicts::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS smw_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures that the run recorded, beside those of release 1.1 (run
2026-12-21-release-1.1):

==============================  =====================  =====================
Figure                          ``smw_band``           ``smw_top``
                                1.1 / 1.2              1.1 / 1.2
==============================  =====================  =====================
setup slack, SS                 +6.7 / +14.7 ps        +37.2 / +24.6 ps
hold slack, FF                  +9.8 / +9.8 ps         +15.0 / +11.6 ps
port skew                       11.6 / 7.8 ps          27.3 / 36.0 ps
clock slew, worst               25.4 / 31.8 ps         23.3 / 30.5 ps
static drop, worst rail         0.15 / 0.19%           1.29 / 1.28%
line / branch coverage          99.6 / 99.2% in both   99.9 / 99.0% in both
mutants, all                    29 of 30 in both       28 of 30 in both
mutants, control                18 of 20 in both       19 of 20 in both
DRC, violations                 0                      0
die area                        31,463 um2             484,741 um2
utilization                     52.8 / 52.6%           not judged
cell area                       3,539.7 / 3,494.1 um2  14,126.6 / 14,245.5 um2
cells at synthesis              15,655                 48,335 / 48,282
placed cells                    not taken              80,077 / 81,415
power, workload, TT             28.12 / 27.89 mW       246.9 / 244.7 mW
==============================  =====================  =====================

The partition's cell area fell by 45.6 um2 although its spares add 62.5
um2: repair after placement came out smaller on the new placement, and the
setup slack rose by 8 ps. The top's placed cells rose by 1,338, of which
1,155 are spares. The top's DRC ran on 986 of its 4,930 windows, and its
sign-off took 3,796 seconds. The top's global route ended with 126 tracks
over the derated capacity on 119 gcell edges, within the physical tracks,
and detailed routing left no violation. The top's control mutant 100 read as
a survivor again (section 1 of run 2026-12-21-release-1.1 gives why it can
read either way).

2. Project checks
=================

``make signoff`` ran the project's own checks on the routed layouts beside
the partition's sign-off. All passed.

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan shift, both levels         pass
four-state reset, both levels   pass
partition equivalence, routed   pass
flat timing, all modes          setup +8.8 ps at SS, hold +10.4 ps at FF,
                                every loaded net annotated; 4,751 drivers
                                have no load, the spares' outputs among
                                them
timing models against flat      pass, within 0.5 ps (limit 3 ps)
power and cells                 idle 2.31%, partial 39.99% of full load,
                                idle with samples at 0.5 in both runs
                                2.82%, gated flops 99.9%, SLVT 7.5%,
                                partition utilization 52.6% with spares
                                (16,017 of 30,442 um2), channels 11.95 um
static drop, own analysis       top 0.841% VDD, 0.801% VSS, partition
                                0.274% VDD, 0.287% VSS, sum at 1.25 times
                                full load 1.394% VDD, 1.360% VSS (limit 3%)
spares                          pass, both levels (section 3)
==============================  ==========================================

The flat timing of all three modes, in ps::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    8.8        0.0        14.7      0.0       0
   func     fast    201.5      0.0        10.4      0.0       0
   shift    slow    623.8      0.0        14.7      0.0       0
   shift    fast    821.9      0.0        10.4      0.0       0
   capture  slow    8.8        0.0        14.7      0.0       0
   capture  fast    201.5      0.0        10.4      0.0       0

Power at TT in mW, standard cells only:

===========================  ========  ======  =======
Figure                       workload  idle    partial
===========================  ========  ======  =======
release 1.1                  85.55     1.88    34.33
release 1.2                  83.33     1.93    33.33
===========================  ========  ======  =======

The idle standard cells draw 0.05 mW more on the testbench's samples and
0.14 mW more with samples at 0.5 (2.62 against 2.48 mW). The unused spares
leak 0.70 uW in all, so the change comes from the rebuilt repair and
buffering, not from the spares.

3. Spares
=========

The spare lists (``make spares``) of the routed layouts:

=========================  ===============  ===============
Figure                     smw_band         smw_top
=========================  ===============  ===============
clusters                   36               77
spare cells with ties      468              1,155
spare area                 62.46 um2        154.93 um2
share of standard cells    1.79%            1.09%
reach, every register      14.9 um          33.1 um
leakage at TT, unused      65.5 nW a copy,  173.8 nW
                           523.8 nW for 8
share of the level's       0.206%           0.106%
cell leakage
=========================  ===============  ===============

By type, the partition holds 36 each of NAND2x1, NOR2x1, AND2x2, OR2x2,
AO21x1, OA21x2, BUFx2, ICGx1 and TIELOx1, and 72 each of INVx1 and SDFHx1;
the top 77 of each of those and of XOR2x1 and BUFx4, and 154 each of INVx1
and SDFHx1.

4. Release run
==============

The release run had given, at 16:48::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

and the top's sign-off was still running. Its verdict and the hand-off sums
are not part of this record.
