=====================
Release 1.3 sign-off
=====================

Release 1.3 ships release 1.2's top with the metal-only change that closes
every band stream's hold in scan shift (specification, sections 5.6 and 11).
Its record run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_PARALLEL=3 SIGNOFF_TOPS_PARALLEL=2 SIGNOFF_JOBS_BAND=4
SIGNOFF_JOBS_TOP=7 SIGNOFF_JOBS_ECO=7`` in a fresh clone of commit
``9b421a6`` with an empty build folder, from 19:36, with
40 GB of swap added to the machine's 47 GB so that both tops could be judged
at once. It rebuilt the partition, release 1.2's base top and the change.
Both routed DEFs of release 1.2 came out bit for bit alike, and the
change's DEF equals that of the change trial (run 2026-12-22-eco-trial):

==================  ==================================================================
Layout              SHA-256 of the routed DEF
==================  ==================================================================
``smw_band``        ``24fa2bfb3ba345706024b5dfcf6b0913ecdd52e196de649722d7c5697db7262c``
``smw_top``, base   ``533394d43c43628da5ade19bceba734bfb60e176dbfdf1129d747e17d0820d1a``
release 1.2's top   ``533394d43c43628da5ade19bceba734bfb60e176dbfdf1129d747e17d0820d1a``
``smw_top_eco``     ``02d57b2eb3c172f925155e8d8f00c7bd6c8c077f6e50842430d104c0ae2250e4``
==================  ==================================================================

Release 1.2's top DEF sum is the one that its release run handed off (run
2026-12-22-release-1.2, section 4). The run did not end: the two tops'
sign-off was stopped in DRC (section 1), so no record of the tops was
written and no release run followed. The commits after ``9b421a6`` change
the shift run's record, documents and the spare list's reach lines, which
were taken again on the record run's layouts (section 3), and no layout
input.

1. Sign-off
===========

The partition gave::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures equal release 1.2's, and the rows it wrote to
``runs/signoff.csv`` left the file unchanged. The base top and the shipped
top were then judged side by side, seven jobs each, with the machine's
memory extended by swap. Each passed every check it finished:

============  ==============================================================
Level         Checks passed before the run was stopped
============  ==============================================================
smw_top       lock, size, structure, design, bench, coverage, placement,
              crossings, equiv, grid, rtl, macros, gatesim, parasitics,
              electrical, power, slack, corners, mutants, LVS, IR
smw_top_eco   the same, frozen (3 of 3: base layers, pins and outline
              against the rebuilt base) and routing (6 of 6, after 6,841 s)
============  ==============================================================

DRC was the longest check. Its 986 windows took 1.3 to 6 minutes each on
one core, where release 1.2's top DRC of about an hour at twelve jobs
implies about 0.7, and three or four ran at
a time beside the timing audits and the routing tiles. After 70 minutes
each top had judged 116 to 129 windows, which put the end some hours past
the time available, so the base top's run was stopped at 22:12 and the
shipped top's at 22:40, when its DRC had judged 145 windows and its
timing audits had run for 90 minutes. Neither top has a verdict, and
clocks, sdc, constrained, exceptions, levels, goals and record had not run
or not ended, nor had the base top's routing. A DRC-only run of the
shipped top alone at fourteen jobs then judged 59 windows in 6.5 minutes,
about 9 a minute, so each top's DRC takes about two hours on this machine,
and a record run that judges the tops one after the other takes five to
six hours. The shipped top's sign-off timing, read from the run's reports,
keeps +24.6 ps of setup at SS and +11.6 ps of hold at FF in func and
capture, equal to the base's, and its static drop read from the voltage
files is 1.25% on VDD and 1.28% on VSS (8.74 and 8.96 mV). A trial
sign-off of the shipped top on the working build an hour earlier had passed
the same checks, and was stopped in DRC after 185 windows.

Its mutant draw on the patched RTL caught 27, found 1 equivalent and left 3
survivors of 31, and caught 19 of 20 control mutants.

2. Project checks
=================

``make signoff`` ran the project's checks on the routed layouts of the base
top and of the shipped top beside the partition's sign-off. All passed.

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan shift                      pass: partition, base top, shipped top
four-state reset                pass: partition, base top, shipped top,
                                with ``scan_en`` and ``test_mode`` named
                                at 0
shift run, moving band inputs   pass on the shipped top, fail on the base
                                as required (run 2026-12-22-shift-hold)
stream hold bench, patched RTL  pass, 12 of 12 runs
partition equivalence, routed   pass
flat timing, all modes          shipped top: setup +9.1 ps at SS, hold
                                +10.4 ps at FF; base: +8.8 and +10.4 ps;
                                every loaded net annotated
timing models against flat      pass, within 1.0 ps (limit 3 ps), both
                                tops
power and cells, shipped top    idle 2.31%, partial 39.99% of full load,
                                idle with samples at 0.5 in both runs
                                2.82%, gated flops 99.9%, SLVT 7.5%,
                                partition utilization 52.6%, channels
                                11.95 um
static drop, own analysis       top 0.841% VDD, 0.801% VSS, partition
                                0.274% VDD, 0.287% VSS, sum at 1.25 times
                                full load 1.394% VDD, 1.360% VSS (limit 3%)
spares                          pass: partition, base top, shipped top
                                with 8 used (section 3)
==============================  ==========================================

The flat timing of the shipped top, in ps. The base top's rows are those of
release 1.2 (run 2026-12-22-release-1.2, section 2); only func and capture
at SS differ, +8.8 against +9.1 ps.

::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    9.1        0.0        14.7      0.0       0
   func     fast    203.2      0.0        10.4      0.0       0
   shift    slow    623.8      0.0        14.7      0.0       0
   shift    fast    821.9      0.0        10.4      0.0       0
   capture  slow    9.1        0.0        14.7      0.0       0
   capture  fast    203.2      0.0        10.4      0.0       0

The named paths of the same sessions, in ps:

===================================  ==========  ==========  ==========
Path                                 base top    shipped     corner,
                                                 top         mode
===================================  ==========  ==========  ==========
``rec0_ready`` to its clock gates    +32.6       +32.9       SS, func
``rec0_ready``, worst                +27.7       +28.0       SS, func
``rec1_ready`` to its clock gates    +49.5       +49.8       SS, func
``rec1_ready``, worst                +49.5       +49.8       SS, func
ready paths, hold, worst             +28.3       +30.1       FF, func
``scan_en``, every path              +7,399.9    +7,400.2    SS, shift
``scan_en`` through the spare OR2s   none        +7,799.4    SS, shift
``scan_en`` through the spare OR2s,  none        +315.8      FF, shift
hold
===================================  ==========  ==========  ==========

In shift the clocks run at 10 ns, so the paths from ``scan_en`` settle in
2.60 ns at SS, and those through the OR2 cells in 2.20 ns. Release 1.0 and
1.1's ready paths (release notes, section 4) come from rebuilds of commits
``3f7b033`` and ``29b6991`` timed by the same script.

Power at TT in mW, standard cells only, is that of release 1.2 to the
second decimal on both the base and the shipped top:

===========================  ========  ======  =======
Figure                       workload  idle    partial
===========================  ========  ======  =======
release 1.2, base top        83.33     1.93    33.33
release 1.3, shipped top     83.33     1.93    33.33
===========================  ========  ======  =======

3. Spares
=========

The spare lists of the routed layouts. The shipped top uses eight OR2x2
spares, which count as ordinary cells: its spare area falls by their
0.70 um2, and its leakage table leaves them out.

=========================  ===============  ===============  ===============
Figure                     smw_band         smw_top, base    shipped top
=========================  ===============  ===============  ===============
clusters                   36               77               77, 8 with a
                                                             used cell
spare cells, unused        468              1,155            1,147
spare area, unused         62.46 um2        154.93 um2       154.23 um2
share of standard cells    1.79%            1.09%            1.08%
reach, every register      14.9 um          33.1 um          33.1 um
reach to an unused OR2     14.9 um          33.1 um          82.2 um
leakage at TT, unused      65.5 nW a copy   173.8 nW         172.4 nW
=========================  ===============  ===============  ===============

An unused OR2 now lies up to 82.2 um from a register (``clockgate$_73`` to
cluster ``spare_c068``), since eight of the 77 have been taken; a later fix
that needs an OR2 there can take the cluster's AO21 with both AND inputs
tied together, as the change script does. The spare list's reach lines
were written again with the script of commit ``b6cf2e4`` on the record
run's layouts; the record run's own list gave the reach over the 69
clusters that have no used cell (82.2 um) and has been replaced.

4. Release run
==============

No release run was made, since the record run of the tops did not end.
``make handoff`` ran in the record run's clone after the project's checks,
and wrote 66 files. The spare lists were taken again with commit
``b6cf2e4``'s script before it. The sums stand in ``SHA256SUMS``::

   3a4334fa00cafe9399d12b9f2efce9f53f882feb4fa7d5e01fb7a0e5f72acc1c  ./smw_band/abstract/smw_band.lef
   8ecc528d9f483e149b410d7894da3277910af711333a9e92187332d00afea61b  ./smw_band/abstract/smw_band_ports.csv
   d58ad5db6dd6b74799dd978bdf4478cc5167c8900ef900ecc5799fe81da73387  ./smw_band/abstract/smw_band_ports.rst
   c640605aa66e603454ab31b16847464e8272d3de6f663b1da8cae17b4afb9550  ./smw_band/constraints/capture.sdc
   bd44ba8fa99300c3db8700a05f6645604fb3d06b4606becdf5ba61c955b8bd30  ./smw_band/constraints/func.sdc
   869695ca8fcfb2fb32ce9b08ae26e8b16c73b9b160a0ed4baf61badb21377a28  ./smw_band/constraints/shift.sdc
   438ec1b1d42f697d3a9fe0ce4593cc0e4a5870d586b6a9879de27232f39dadea  ./smw_band/constraints/smw_band.sdc
   46d87874f1ab49d03b802f934c78c31748ef7568797283e3cd51accdcac3a93b  ./smw_band/constraints/views.sdc
   24fa2bfb3ba345706024b5dfcf6b0913ecdd52e196de649722d7c5697db7262c  ./smw_band/layout/smw_band.def
   9f6a859a89079602139ab084a8e0fac3136f26354dfc963b01fe8b7f16d67612  ./smw_band/layout/smw_band.gds
   a12efbfdc3e8564c9279d55625bd5f2c7edca52299c4a3900d3262b7a7d6643b  ./smw_band/layout/smw_band.odb
   59720862e30819aa0769116e8478cb56ffaf6afa7d58035c1b62aa96a66caac6  ./smw_band/netlist/smw_band.v
   788e91ccd1844601dd40662b2a35a19bbb61af2f4df30fa08c004f02c89b0166  ./smw_band/parasitics/smw_band.spef
   6ff514d7f1cae6aa71ff9f67c4d88d3a0c8c8bf538f0675994819cd0f4358ba6  ./smw_band/power/activity.txt
   49f61a491f29bf555877d3ceb8346359c83d48f6e03c8cc1f7ec8f5b647e6ccb  ./smw_band/power/ir.rpt
   d6b9db4b33832e6b87d6576aa7a4a8667cccdc4e28a6b7428f39a070f8154bda  ./smw_band/power/power.json
   865748185cb0977a7abbdf9386d70b28627a0c7f9aac9ae0ad73ba8d3b4eef4f  ./smw_band/power/power.rpt
   1431f3170051fb9edb7f17cfe39570df1f9635b37327f30a49f831ff662a0310  ./smw_band/power/smw_band_VDD.png
   c92c4f9b19cd646ae1adf77021393d85324e6c7f0f7da0a5dcaabb6ac38b1849  ./smw_band/power/smw_band_VSS.png
   504d305ae4753691fe02b0f52383fa520bb4903dfc0e09071d6f2532769fa2b4  ./smw_band/power/summary.csv
   cc5828335cf6e74cedb4d9ae90c1789939bac5636f9b8a724dc1c80e5cf0eabb  ./smw_band/power/summary.txt
   701df71fcf007de190d9e3edda24a546e9e09e0360fb685602da343d31e4aa41  ./smw_band/spares/smw_band_spares.csv
   3cd4b6f8110aca1a0109222ba0bae7a288b2869636333f1287d4f900c2bedfb9  ./smw_band/spares/smw_band_spares.txt
   79fcd068e2901737a0feeb39da10cb8a8cde4c4f0d125c84d23749e3b3f681f3  ./smw_band/test/smw_band_scan_chains.csv
   48ba30c9476efaec627539af08e67085bc0013cada396e394c99c6558002ef01  ./smw_band/timing/smw_band_arcs.txt
   addc651f4574d3e78cb966ac0a90f1d43e0fa24a415148bfb93f1fdf49648db9  ./smw_band/timing/smw_band_fast.lib
   8779ad338ef3547a59e5b9196a25290703c8ef2e280ac1c69f7dc781b75e6d9a  ./smw_band/timing/smw_band_slow.lib
   50b0a27c0745b5a9a8d27b1523935c3184bc7bd0d2e2fe5b9b75099383a808db  ./smw_band/timing/smw_band_typical.lib
   e72bdf7145454be9093231e288cc0806e37f8305235d40861fce6b7104637b69  ./smw_top/abstract/smw_top.lef
   b3ee976deadcdb94402b9999755937e041feb6d062fd075aa599f17333788e03  ./smw_top/abstract/smw_top_ports.csv
   fed319a8f2d563800d6fda9174cc4aa06a6cfa813271e207f870a9c469cbb3aa  ./smw_top/abstract/smw_top_ports.rst
   78b224d6651ed1208b610936f972e7d5ccccb9cb5d4e1a96dc672667ff82c337  ./smw_top/change/bands.rpt
   aec11ecd262b4caa3ac55a9c6e71387ab129747561fe371fdc418344c88a4975  ./smw_top/change/nets.rpt
   88ac7c9c76949bcaeddaf77a69bf51eaaaece24252e565ac4ad54113a32a75e0  ./smw_top/change/stream_scan_hold.patch
   410a7fd962842dcac9473e8929bd565ecda94397d5ca6d800c26eba8bfe6ffd1  ./smw_top/change/stream_scan_hold.tcl
   40635ad26eeabeba387e772dbf38e148305cd8b9caeac78c250431d9a5a9511b  ./smw_top/constraints/smw_top_capture.sdc
   8322b8f7bd8056dc03a54f7b7e58a7b55d350f5021e4f2969ce3efe02a27e853  ./smw_top/constraints/smw_top_func.sdc
   7e7c19766590fbebd5dffa7892a4e4eb8f9b2dfe7d2e213ae6611983587f0f8a  ./smw_top/constraints/smw_top_shift.sdc
   f3275db2758adc9dcdb84c43002b367c6982aa7d8d4c43514b3882f20de27dca  ./smw_top/constraints/source/capture.sdc
   61d3f9693f277f0f407fbd4f72333094d9accece8286b452dbef17fd056e6a85  ./smw_top/constraints/source/func.sdc
   d570d069a9e0c152974e25b5ee35e2df02098797a75a58fe3114dc86531f9c70  ./smw_top/constraints/source/shift.sdc
   c4a091a017a642783c8d6de00e54d7786f65d142306f4a4a66fa67747908636f  ./smw_top/constraints/source/smw_top.sdc
   20b805d8351a347a3cbfeccbf0e27b40ed1598cded934e5bd28b5ed87ce33964  ./smw_top/constraints/source/views.sdc
   02d57b2eb3c172f925155e8d8f00c7bd6c8c077f6e50842430d104c0ae2250e4  ./smw_top/layout/smw_top.def
   01f6d85cd3e7209ee3a30d0ef38d6f61e73033dd0a09084a53b225a855d9308c  ./smw_top/layout/smw_top.gds
   3728b430a85d4f7eb9e5941d54b3e6d19809214690507f068736524570570550  ./smw_top/layout/smw_top.odb
   3251c1aaf43d4ee0f732dd05db11ff8392b45efd76e74238784e71c3403fbf20  ./smw_top/netlist/smw_top.v
   3b45033d1d89944fd9b8e42217f38dc0fe80df8784e48791048ee86b95a99a3e  ./smw_top/parasitics/smw_top.spef
   63a4b32b4b2dba0f7a2abd1879d8df66dfb7c28bea2c540c44e817d4a79c5fa5  ./smw_top/power/VDD.vsrc
   482a8b9bbfc81697c52dd668f1351b4e6db8379de04696d04a9ee6179b0e0510  ./smw_top/power/VSS.vsrc
   6ff514d7f1cae6aa71ff9f67c4d88d3a0c8c8bf538f0675994819cd0f4358ba6  ./smw_top/power/activity.txt
   49f61a491f29bf555877d3ceb8346359c83d48f6e03c8cc1f7ec8f5b647e6ccb  ./smw_top/power/ir.rpt
   d6b9db4b33832e6b87d6576aa7a4a8667cccdc4e28a6b7428f39a070f8154bda  ./smw_top/power/power.json
   865748185cb0977a7abbdf9386d70b28627a0c7f9aac9ae0ad73ba8d3b4eef4f  ./smw_top/power/power.rpt
   34a03eec1b7acc12e20f375c53cbfba3c3f6d16fbf04d139eaa33219f7f4babb  ./smw_top/power/smw_top_VDD.png
   acdc4d894d40e86ded1c9657ff35bccab26bedf830655712b27d857c55571625  ./smw_top/power/smw_top_VSS.png
   504d305ae4753691fe02b0f52383fa520bb4903dfc0e09071d6f2532769fa2b4  ./smw_top/power/summary.csv
   cc5828335cf6e74cedb4d9ae90c1789939bac5636f9b8a724dc1c80e5cf0eabb  ./smw_top/power/summary.txt
   4c6b3f550b45224868548324f4626a869fd4da1e5a1d4cfdbc888d86f458ea81  ./smw_top/spares/smw_top_spares.csv
   5c7ac18548d089961f8ca4a950c97164ae26cfd62a4c744e5fdd61e43b395c0d  ./smw_top/spares/smw_top_spares.txt
   ffe0f780f0011b5add56c3e8f6ec656be026d238613e62bb1ead912c88eee527  ./smw_top/test/smw_top_scan_chains.csv
   3cd7d7b672d566116331ce5434a6031a0bb4b1b20adf5069f443f03bcbdd8f04  ./smw_top/test/smw_top_test_modes.txt
   e1e9bf67967377b6fdaf66e93eae03497645b011d3596b25991fe2f294541dc2  ./smw_top/timing/smw_top_arcs.txt
   9ee99f143a94821062b78dae8bc0fbbc10850450f8bb6b7321768c4dce3bc76b  ./smw_top/timing/smw_top_fast.lib
   ae81b35c0372d6e293ee583191cf87d705248b34d936088eefebf6ec2ab3f3a8  ./smw_top/timing/smw_top_slow.lib
   8868956d267482750e422031906caec31827e5378273c55ae7356ec1680c4cf5  ./smw_top/timing/smw_top_typical.lib


5. GDS dates
============

Release 1.2's GDS files differed in bytes between its record and release
runs. Two writes of the same DEF a few seconds apart, by the writer of
release 1.2, differed only in the dates that the library header (BGNLIB) and
every cell header (BGNSTR) carry, the time of writing as both modification
and access date:

==========  ===========  ====================  =======
Level       Records      Records that differ   Bytes
==========  ===========  ====================  =======
smw_band    4,869,836    204 (1 + 203 cells)   408
smw_top     23,523,177   448 (1 + 447 cells)   1,792
==========  ===========  ====================  =======

Both writers now pass ``gds2_write_timestamps = False``, which writes zero
dates. Two writes of each level then gave identical files (``9f6a859a...``
for the partition and ``df4e1d40...`` for the top), and this record run and
an earlier build gave the same sums. ``scripts/gds_compare.py`` compared a
dated file of release 1.2 with the undated one of each level, cell by cell
(KLayout's layout comparison) and by a flat XOR of every layer at two
threads:

==============  ===================================  ===============  ========
Level           Compared                             Result           Time
==============  ===================================  ===============  ========
smw_band        204 cells, 36 layers, 346,447        same, 0 left     74 s
                shapes, cells and flat XOR           on every layer
smw_top         448 cells, 47 layers, 1,499,219      same             33 s
                shapes, cells
smw_top         47 layers, flat XOR                  0 left on        535 s
                                                     every layer
==============  ===================================  ===============  ========

The top's XOR ran with an earlier form of the script that did not yet
require equal polygon counts a layer; its log shows equal counts on every
layer. A partition GDS with one M1 path taken out failed the cell
comparison (``path_in_a_only 1``), while its flat XOR alone found no area
left, since the path lay on other shapes of its own layer, so the script
also fails on unequal polygon counts. Release 1.2's own GDS sums cannot be
repeated, as its files carry the dates of writing.
