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
folder, gave SIGNOFF PASS for both levels (section 4).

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

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_TOP=14`` in a fresh clone of commit
``441b11e`` with an empty build folder, from 15:47 to 17:22. It rebuilt both
routed DEFs bit for bit alike those of the record run (SHA-256 ``24fa2bfb...``
for the partition, ``533394d4...`` for the top). The GDS files differ in
their bytes from the record run's; what differs in them was not examined,
and sign-off's DRC, LVS and record passed on both. Its verdicts::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS smw_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

``record`` passed 17 of 17 items for the partition and 18 of 18 for the top,
so every recorded figure lay within its tolerance, and ``runs/signoff.csv``
was left unchanged. The project's checks passed again on the rebuilt layouts
(scan shift, four-state reset, equivalence, flat timing with the same six
rows as section 2, both timing models within 3 ps, power and the spare
lists). The top's sign-off took 3,926 seconds.

``make handoff`` in the same clone then wrote its views, 62 files, whose sums
stand in ``build/handoff/SHA256SUMS`` (SHA-256 of that file
``7cc9f1d4c615b0ffbfb78dd03a227fe0b94c4da8e23aa1d552ff34b556122514``)::

   3a4334fa00cafe9399d12b9f2efce9f53f882feb4fa7d5e01fb7a0e5f72acc1c  ./smw_band/abstract/smw_band.lef
   8ecc528d9f483e149b410d7894da3277910af711333a9e92187332d00afea61b  ./smw_band/abstract/smw_band_ports.csv
   d58ad5db6dd6b74799dd978bdf4478cc5167c8900ef900ecc5799fe81da73387  ./smw_band/abstract/smw_band_ports.rst
   c640605aa66e603454ab31b16847464e8272d3de6f663b1da8cae17b4afb9550  ./smw_band/constraints/capture.sdc
   bd44ba8fa99300c3db8700a05f6645604fb3d06b4606becdf5ba61c955b8bd30  ./smw_band/constraints/func.sdc
   869695ca8fcfb2fb32ce9b08ae26e8b16c73b9b160a0ed4baf61badb21377a28  ./smw_band/constraints/shift.sdc
   438ec1b1d42f697d3a9fe0ce4593cc0e4a5870d586b6a9879de27232f39dadea  ./smw_band/constraints/smw_band.sdc
   46d87874f1ab49d03b802f934c78c31748ef7568797283e3cd51accdcac3a93b  ./smw_band/constraints/views.sdc
   24fa2bfb3ba345706024b5dfcf6b0913ecdd52e196de649722d7c5697db7262c  ./smw_band/layout/smw_band.def
   02043002f27ffe4c3b2978b9a18ce868ad281f994e9b0bd0f61924c78b20fb43  ./smw_band/layout/smw_band.gds
   a12efbfdc3e8564c9279d55625bd5f2c7edca52299c4a3900d3262b7a7d6643b  ./smw_band/layout/smw_band.odb
   59720862e30819aa0769116e8478cb56ffaf6afa7d58035c1b62aa96a66caac6  ./smw_band/netlist/smw_band.v
   788e91ccd1844601dd40662b2a35a19bbb61af2f4df30fa08c004f02c89b0166  ./smw_band/parasitics/smw_band.spef
   49ebf9e5373dafdd699ecef3623a5ab0a5d9859977ddc969826bfc410426be7d  ./smw_band/power/activity.txt
   49f61a491f29bf555877d3ceb8346359c83d48f6e03c8cc1f7ec8f5b647e6ccb  ./smw_band/power/ir.rpt
   ca0a8fca6a91eadfaa8a3cad768abaa4491d8ffd96c5ed6517f1ac80aa7d9793  ./smw_band/power/power.json
   41fb93ea1b825d452d54986754958145c2a52658fc85f6be3896855ae477a014  ./smw_band/power/power.rpt
   1431f3170051fb9edb7f17cfe39570df1f9635b37327f30a49f831ff662a0310  ./smw_band/power/smw_band_VDD.png
   c92c4f9b19cd646ae1adf77021393d85324e6c7f0f7da0a5dcaabb6ac38b1849  ./smw_band/power/smw_band_VSS.png
   a656251df2b4df983ac09e0352b257fd19959def37bf2a87f879d03a6392c7b3  ./smw_band/power/summary.csv
   48f2ecffe2529820bd2bb630805e0eb9d6fedd8d8a7a21b08d080bf1a6ed30a3  ./smw_band/power/summary.txt
   701df71fcf007de190d9e3edda24a546e9e09e0360fb685602da343d31e4aa41  ./smw_band/spares/smw_band_spares.csv
   08943a71a976e0608f83ac2b6a570f0a877b76277469fa9abf9eba45d35aa87f  ./smw_band/spares/smw_band_spares.txt
   79fcd068e2901737a0feeb39da10cb8a8cde4c4f0d125c84d23749e3b3f681f3  ./smw_band/test/smw_band_scan_chains.csv
   48ba30c9476efaec627539af08e67085bc0013cada396e394c99c6558002ef01  ./smw_band/timing/smw_band_arcs.txt
   addc651f4574d3e78cb966ac0a90f1d43e0fa24a415148bfb93f1fdf49648db9  ./smw_band/timing/smw_band_fast.lib
   8779ad338ef3547a59e5b9196a25290703c8ef2e280ac1c69f7dc781b75e6d9a  ./smw_band/timing/smw_band_slow.lib
   50b0a27c0745b5a9a8d27b1523935c3184bc7bd0d2e2fe5b9b75099383a808db  ./smw_band/timing/smw_band_typical.lib
   e72bdf7145454be9093231e288cc0806e37f8305235d40861fce6b7104637b69  ./smw_top/abstract/smw_top.lef
   b3ee976deadcdb94402b9999755937e041feb6d062fd075aa599f17333788e03  ./smw_top/abstract/smw_top_ports.csv
   fed319a8f2d563800d6fda9174cc4aa06a6cfa813271e207f870a9c469cbb3aa  ./smw_top/abstract/smw_top_ports.rst
   40635ad26eeabeba387e772dbf38e148305cd8b9caeac78c250431d9a5a9511b  ./smw_top/constraints/smw_top_capture.sdc
   8322b8f7bd8056dc03a54f7b7e58a7b55d350f5021e4f2969ce3efe02a27e853  ./smw_top/constraints/smw_top_func.sdc
   7e7c19766590fbebd5dffa7892a4e4eb8f9b2dfe7d2e213ae6611983587f0f8a  ./smw_top/constraints/smw_top_shift.sdc
   f3275db2758adc9dcdb84c43002b367c6982aa7d8d4c43514b3882f20de27dca  ./smw_top/constraints/source/capture.sdc
   61d3f9693f277f0f407fbd4f72333094d9accece8286b452dbef17fd056e6a85  ./smw_top/constraints/source/func.sdc
   d570d069a9e0c152974e25b5ee35e2df02098797a75a58fe3114dc86531f9c70  ./smw_top/constraints/source/shift.sdc
   c4a091a017a642783c8d6de00e54d7786f65d142306f4a4a66fa67747908636f  ./smw_top/constraints/source/smw_top.sdc
   20b805d8351a347a3cbfeccbf0e27b40ed1598cded934e5bd28b5ed87ce33964  ./smw_top/constraints/source/views.sdc
   533394d43c43628da5ade19bceba734bfb60e176dbfdf1129d747e17d0820d1a  ./smw_top/layout/smw_top.def
   b0d820c159d6ab24691dceb9159341115c42f75ab14d5531df69fd3bb5a17155  ./smw_top/layout/smw_top.gds
   e92d1add3cfb2924e7ad15932f1d63b777e365d61b6f26d18ac9be15e01d99c4  ./smw_top/layout/smw_top.odb
   d612bb47ead1e384af947f2936d0275c9265052af011c1e3f302d1890ebfa9fd  ./smw_top/netlist/smw_top.v
   bebc6a7de4f99d48a02932cd33489e2507d47dba410b9f76d74e92e3d4646180  ./smw_top/parasitics/smw_top.spef
   63a4b32b4b2dba0f7a2abd1879d8df66dfb7c28bea2c540c44e817d4a79c5fa5  ./smw_top/power/VDD.vsrc
   482a8b9bbfc81697c52dd668f1351b4e6db8379de04696d04a9ee6179b0e0510  ./smw_top/power/VSS.vsrc
   49ebf9e5373dafdd699ecef3623a5ab0a5d9859977ddc969826bfc410426be7d  ./smw_top/power/activity.txt
   49f61a491f29bf555877d3ceb8346359c83d48f6e03c8cc1f7ec8f5b647e6ccb  ./smw_top/power/ir.rpt
   ca0a8fca6a91eadfaa8a3cad768abaa4491d8ffd96c5ed6517f1ac80aa7d9793  ./smw_top/power/power.json
   41fb93ea1b825d452d54986754958145c2a52658fc85f6be3896855ae477a014  ./smw_top/power/power.rpt
   aa404b5c4a17831fb46215706ca2712023615ed88a3079ae812543ad5b358674  ./smw_top/power/smw_top_VDD.png
   544fb0ac99fd07767de8175c7d386760422154dd0e7b7c8af911be10e424e53c  ./smw_top/power/smw_top_VSS.png
   a656251df2b4df983ac09e0352b257fd19959def37bf2a87f879d03a6392c7b3  ./smw_top/power/summary.csv
   48f2ecffe2529820bd2bb630805e0eb9d6fedd8d8a7a21b08d080bf1a6ed30a3  ./smw_top/power/summary.txt
   297e372a16e37de69f972984f9ef7eef19e71f396151e4cdfd6db711c0e018c2  ./smw_top/spares/smw_top_spares.csv
   37e9aa511dd9da7bebdbbcab9394e6147e349d92a478d61c0397e5346042b8d7  ./smw_top/spares/smw_top_spares.txt
   ffe0f780f0011b5add56c3e8f6ec656be026d238613e62bb1ead912c88eee527  ./smw_top/test/smw_top_scan_chains.csv
   3cd7d7b672d566116331ce5434a6031a0bb4b1b20adf5069f443f03bcbdd8f04  ./smw_top/test/smw_top_test_modes.txt
   c13ed3761c268cf900530f4da4c1d3a55501c0ca20cb761861589e5cd16b86d6  ./smw_top/timing/smw_top_arcs.txt
   e1b9a7d41d7a733d508f1cdefac7dadc7376eedbc510c29ae0fc29246d68e216  ./smw_top/timing/smw_top_fast.lib
   a8ccd555cf1647697eb2e37bbc03b2fb6fd32352668c61800e7edf29e3dd9e78  ./smw_top/timing/smw_top_slow.lib
   2fe9845ef94ad3f96643fdf5006bcdf5d720adb23af1341a1b4d4115edc8241b  ./smw_top/timing/smw_top_typical.lib
