=====================
Release 1.0 sign-off
=====================

Release 1.0 was built from a clean checkout of its commit with an empty
build folder by ``make signoff``, which rebuilds both levels to GDS, runs
the project's checks on the routed netlists and signs off each level, the
partition first. The record of the figures was written first, on the same
layouts, by a whole run with ``--record`` from commit ``4f10197``, since a
release run compares its figures with the committed record. Both runs, and
the trial of run 2026-12-21-band-grid, rebuilt the routed DEFs of both
levels bit for bit alike.

1. Record run
=============

The record run started at 13:42 and ended at 16:47, at 8 threads for
the layout, in a fresh clone with an empty build folder. Its verdicts::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS smw_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures that the run recorded:

==============================  ====================  ====================
Figure                          ``smw_band``          ``smw_top``
==============================  ====================  ====================
setup slack, SS                 +6.7 ps               +21.9 ps
hold slack, FF                  +9.8 ps               +12.0 ps
port skew                       11.6 ps               38.3 ps
clock slew, worst               25.4 ps               30.5 ps
static drop, worst rail         0.15%                 1.29%
line / branch coverage          99.6% / 99.2%         99.9% / 99.0%
mutants, all / control          29 of 30 / 18 of 20   27 of 30 / 19 of 20
DRC, violations                 0                     0
die area                        31,463 um2            484,740 um2
utilization                     52.8%                 see below
power, workload, TT             28.1 mW               246.4 mW, see below
==============================  ====================  ====================

The top's ``levels`` check passed, since the partition's passing run on
the same GDS existed before the top's began, and the top's figures then
take in its eight partitions: its power is that of the whole hierarchy
with the sign-off's own SRAM power, its drop includes the partitions'
current (0.62% on the layouts first recorded, whose ``levels`` check had
failed), and its utilization of 188.6% counts the partitions' cells and
SRAMs against the top's own core. The top's DRC ran on 986 of its 4,930
windows, the partition's on 64 of 320. The top's sign-off took 135
minutes, of which DRC and the constraint audits took most.

2. Project checks
=================

``make signoff`` ran the project's own checks on the routed layouts beside
the partition's sign-off. They gave the results below.

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan shift, both levels         pass: 114 chains of the top (longest 561
                                flops) and 10 of the partition
four-state reset, both levels   pass
partition equivalence, routed   pass
flat timing, all modes          setup +16.0 ps at SS, hold +9.8 ps at FF,
                                every loaded net annotated
timing models against flat      pass, within 2.0 ps (limit 3 ps)
power and cells                 idle 5.45%, partial 41.97% of full load,
                                gated flops 99.9%, SLVT 5.2%, partition
                                utilization 52.8%, channels 11.95 um
static drop, own analysis       top 0.823% VDD, 0.886% VSS (share 1.9%),
                                partition 0.247% VDD, 0.256% VSS (share
                                0.5%), sum at 1.25 times full load 1.34%
                                VDD, 1.43% VSS (limit 3%)
==============================  ==========================================

The flat timing of all three modes, on one stitched file of both levels'
parasitics, in ps (218 drivers have no load and so no wire to extract)::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    16.0       0.0        21.7      0.0       0
   func     fast    202.4      0.0        9.8       0.0       0
   shift    slow    665.6      0.0        21.7      0.0       0
   shift    fast    835.0      0.0        9.8       0.0       0
   capture  slow    16.0       0.0        21.7      0.0       0
   capture  fast    202.4      0.0        9.8       0.0       0

The worst setup path of the flat timing runs from
``u_top_regs.pretrig[21]`` to the enable of the clock gate ``clockgate$_134``
(+16.0 ps), and the next from ``rec0_ready`` to
``u_port_buffer0/slot_valid[3]`` (+16.7 ps). The worst hold path ends at the
output ``rec0_data[30]`` (+9.8 ps at FF). A query in the same flat session
gave the worst paths between ``clk`` and ``reg_clk``, from which the
integration notes take the skew that the timing allows between the two
clock pins:

==================  =========  =========  =========  =========
Paths               setup SS   hold SS    setup FF   hold FF
==================  =========  =========  =========  =========
``reg_clk`` to clk  113.6      194.6      538.4      66.1
``clk`` to reg_clk  274.3      104.0      590.5      47.5
==================  =========  =========  =========  =========

The IR maps of the release layouts, at the workload's power with the bumps
or feed points of each rail drawn:

.. image:: 2026-12-21-release-ir-top-VDD.png
   :width: 380
.. image:: 2026-12-21-release-ir-top-VSS.png
   :width: 380
.. image:: 2026-12-21-release-ir-band-VDD.png
   :width: 300
.. image:: 2026-12-21-release-ir-band-VSS.png
   :width: 300

The power of the routed, extracted hierarchy at TT, from the testbench's
workload, idle and partial runs (values marked * rest on the SRAM model and
are estimates):

==============================  ========  ========  ========
Power, mW                       workload  idle      partial
==============================  ========  ========  ========
top standard cells              25.91     3.28      10.07
partition standard cells, 8     59.01     1.35      25.57
standard cells                  84.91     4.63      35.64
SRAMs by the model, 64 *        64.87     6.40      31.00
total *                         149.78    11.03     66.64
==============================  ========  ========  ========

The activity came from these testbench runs:

==========  ===================  ==================================================================
Run         Window, ns           SAIF SHA-256
==========  ===================  ==================================================================
workload    449.5 to 6691.5      4bff8ca5c210fbecf4675b4dde305e54a85d068c5cb52510856b70455f47a131
idle        21.0 to 3396.0       2b7555a3df4ba27201fdd0320ee08593381e8e2cdf642404008d56ed54772be3
partial     345.5 to 3337.5      596f7071b195ddcfa623af248524e28867f3130c9e345262d455db0680ef38fd
==========  ===================  ==================================================================

3. Timing models against flat timing
====================================

``make views-check`` compared each level's models with flat timing of the
routed level. The top's rows over all ports for ``clk``, in ps:

::

   corner   arc         clock    model    flat     diff   pin
   slow     setup       clk      1638.4   1638.4   +0.0   scan_en
   slow     hold        clk      510.6    510.6    +0.0   band5_data[103]
   slow     output_max  clk      1338.4   1336.8   -1.6   scan_out[109]
   slow     output_min  clk      670.9    670.9    -0.0   rec0_data[48]
   typical  output_max  clk      958.2    956.7    -1.5   scan_out[109]
   fast     setup       clk      732.6    732.6    +0.0   scan_en
   fast     hold        clk      311.0    311.1    +0.1   band6_data[112]
   fast     output_max  clk      760.3    762.3    +2.0   scan_out[106]
   fast     output_min  clk      399.9    399.9    -0.0   rec0_data[246]
   smw_top MODELS MATCH within 3 ps

The partition's models agreed within 0.8 ps at every corner.

4. Release run
==============

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_TOP=14``, ran in a fresh clone of commit
``3f7b033``, which holds this record, with an empty build folder, from 16:56
to 19:55. It rebuilt the routed DEFs and databases of both levels bit for
bit alike those of the record run. The project's checks gave the same
results: the flat timing table, the power and drop summary and the model
check are identical to the record run's but for run times. The sign-off
printed::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS smw_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The ``record`` check compared 15 figures of the partition and 16 of the top
with ``runs/signoff.csv`` and found every one within its tolerance. The only
figure that differed is the partition's power, 28.127 mW against the
recorded 28.128 mW. The top's sign-off took 2 hours 15 minutes, its DRC on
986 windows ending at 6,949 s and the constraint audits at 8,134 s.

5. Hand-off
===========

``make handoff`` in the release run's checkout wrote 58 files in 1.3 GB,
one folder a level, as the integration notes list. Its ``SHA256SUMS``
(itself of SHA-256
``a91eb963bdc7fe5bcbefeab2024efa3f8c7056110c8baf60f58f42fa8389f189``)::

   3a4334fa00cafe9399d12b9f2efce9f53f882feb4fa7d5e01fb7a0e5f72acc1c  ./smw_band/abstract/smw_band.lef
   8ecc528d9f483e149b410d7894da3277910af711333a9e92187332d00afea61b  ./smw_band/abstract/smw_band_ports.csv
   d58ad5db6dd6b74799dd978bdf4478cc5167c8900ef900ecc5799fe81da73387  ./smw_band/abstract/smw_band_ports.rst
   c640605aa66e603454ab31b16847464e8272d3de6f663b1da8cae17b4afb9550  ./smw_band/constraints/capture.sdc
   bd44ba8fa99300c3db8700a05f6645604fb3d06b4606becdf5ba61c955b8bd30  ./smw_band/constraints/func.sdc
   869695ca8fcfb2fb32ce9b08ae26e8b16c73b9b160a0ed4baf61badb21377a28  ./smw_band/constraints/shift.sdc
   438ec1b1d42f697d3a9fe0ce4593cc0e4a5870d586b6a9879de27232f39dadea  ./smw_band/constraints/smw_band.sdc
   46d87874f1ab49d03b802f934c78c31748ef7568797283e3cd51accdcac3a93b  ./smw_band/constraints/views.sdc
   45dcfd1348c2c2ec8c59f17eaf0f372b930966d8678d6b8502fa92e9a4344821  ./smw_band/layout/smw_band.def
   f297434890f67aed0e9218e99ba9c8aba074cc8f0af7638762187cd16cfd9039  ./smw_band/layout/smw_band.gds
   c866c31fdf7edcc106df1bd46e7d15213a36e6b464f78e1e7962d402a4012e5e  ./smw_band/layout/smw_band.odb
   a43bd19db0c85f91e606c566fdc9b7b8d7453d6700d24faf723417c39cad50e7  ./smw_band/netlist/smw_band.v
   5d9205a4d286ae96f22ff6230809c69addeeee8e80a8207ef025ffdda98e0e04  ./smw_band/parasitics/smw_band.spef
   bb75481065a0f88053cdba57b8a173d8bda76cbdfa8f18f07df4dcee7de019f2  ./smw_band/power/activity.txt
   a0e5ec915cd0a742d6634da84df0d8bddfdeb673efac5985eb69e7542a315bfa  ./smw_band/power/ir.rpt
   d33fb86f1eca2f6b31a27648f3e8731ecdae259a2d448d02dfc94522c9220810  ./smw_band/power/power.json
   1263979c8b4267a08d394a3382f2e3778a0c5c882cb1525e3f6e6855fd90dbdf  ./smw_band/power/power.rpt
   943ef2c713c79ad4bcba89b31ef26058a42ef852af41715af8bba399b272b2af  ./smw_band/power/smw_band_VDD.png
   f5f7e535195703608b93ffc080a7c1b8acb093cd6abba878932a261d06db7d26  ./smw_band/power/smw_band_VSS.png
   1e06d47f4543e193c8ba7741f18c52ced5f6ea90a7f2b24c779def3daa0bbb5b  ./smw_band/power/summary.csv
   6edbcba67d2e003fbe8c07321c33bdb1e015735d676742574ed4c0d80dd96e91  ./smw_band/power/summary.txt
   79fcd068e2901737a0feeb39da10cb8a8cde4c4f0d125c84d23749e3b3f681f3  ./smw_band/test/smw_band_scan_chains.csv
   73eeef75c2d7cd21b9efd7649bdaf127389d562e6f7e3df251108a32f7274437  ./smw_band/timing/smw_band_arcs.txt
   f4436fb57ad5b8aa75e27110917301761707b1a0b5a2c0d6d039410c2b1d740e  ./smw_band/timing/smw_band_fast.lib
   50bdbdd85ddf33b8606db54f746f400a642a7bae7de737b6ca52b2261a748052  ./smw_band/timing/smw_band_slow.lib
   386f083746294b5942a9ff0349f0d4a0c868a365e305ac474430b0c23607270b  ./smw_band/timing/smw_band_typical.lib
   e72bdf7145454be9093231e288cc0806e37f8305235d40861fce6b7104637b69  ./smw_top/abstract/smw_top.lef
   b3ee976deadcdb94402b9999755937e041feb6d062fd075aa599f17333788e03  ./smw_top/abstract/smw_top_ports.csv
   fed319a8f2d563800d6fda9174cc4aa06a6cfa813271e207f870a9c469cbb3aa  ./smw_top/abstract/smw_top_ports.rst
   6d1041b6df85e9a787aa0ffc3b4c0be075ef64bb4580ce61b3ed27ba7a4c1ed5  ./smw_top/constraints/smw_top_capture.sdc
   3277266de9657dc7a5f5ad38b2b1c1714b260cb2244b41b826979561fbfe01a8  ./smw_top/constraints/smw_top_func.sdc
   a33fdb44891e1dc9c8c2e61d0d0e5231775f601aea00a4525ef3f9e838374b8e  ./smw_top/constraints/smw_top_shift.sdc
   f3275db2758adc9dcdb84c43002b367c6982aa7d8d4c43514b3882f20de27dca  ./smw_top/constraints/source/capture.sdc
   61d3f9693f277f0f407fbd4f72333094d9accece8286b452dbef17fd056e6a85  ./smw_top/constraints/source/func.sdc
   d570d069a9e0c152974e25b5ee35e2df02098797a75a58fe3114dc86531f9c70  ./smw_top/constraints/source/shift.sdc
   c4a091a017a642783c8d6de00e54d7786f65d142306f4a4a66fa67747908636f  ./smw_top/constraints/source/smw_top.sdc
   20b805d8351a347a3cbfeccbf0e27b40ed1598cded934e5bd28b5ed87ce33964  ./smw_top/constraints/source/views.sdc
   9b76ed1745e98b50d53b52e22ed818c2d08eb19de7fe42836c6e6b6895202f50  ./smw_top/layout/smw_top.def
   a3ee946f81c64d6db5460d2012cee840c33af2de4f983f780b3f8d369213f03e  ./smw_top/layout/smw_top.gds
   82b1a09659249d389c25d2fc041f11bd17cb4814a11e823f15c3aa731bb90687  ./smw_top/layout/smw_top.odb
   0c646dcadbebb45facec3ad5f080bac8d79ceeed67fdba595718e39a647f92ac  ./smw_top/netlist/smw_top.v
   17cf9b9a7669269c476fb1027cfa989311267b0372a28d7800c725912d18f089  ./smw_top/parasitics/smw_top.spef
   63a4b32b4b2dba0f7a2abd1879d8df66dfb7c28bea2c540c44e817d4a79c5fa5  ./smw_top/power/VDD.vsrc
   482a8b9bbfc81697c52dd668f1351b4e6db8379de04696d04a9ee6179b0e0510  ./smw_top/power/VSS.vsrc
   bb75481065a0f88053cdba57b8a173d8bda76cbdfa8f18f07df4dcee7de019f2  ./smw_top/power/activity.txt
   a0e5ec915cd0a742d6634da84df0d8bddfdeb673efac5985eb69e7542a315bfa  ./smw_top/power/ir.rpt
   d33fb86f1eca2f6b31a27648f3e8731ecdae259a2d448d02dfc94522c9220810  ./smw_top/power/power.json
   1263979c8b4267a08d394a3382f2e3778a0c5c882cb1525e3f6e6855fd90dbdf  ./smw_top/power/power.rpt
   2bfab650424d6b56c30542dde11bf291b715a2b6d2e7a1daf0fd0cde179dcda8  ./smw_top/power/smw_top_VDD.png
   ad4ecb35f6e09e4c8472c3003591c1bd1bb3004f1d09544d544f79a889f4b29e  ./smw_top/power/smw_top_VSS.png
   1e06d47f4543e193c8ba7741f18c52ced5f6ea90a7f2b24c779def3daa0bbb5b  ./smw_top/power/summary.csv
   6edbcba67d2e003fbe8c07321c33bdb1e015735d676742574ed4c0d80dd96e91  ./smw_top/power/summary.txt
   0c47de29c818a1fb64c265887be4b5a4cb20b1569fa6c5d13f252eb93aa34d7e  ./smw_top/test/smw_top_scan_chains.csv
   3cd7d7b672d566116331ce5434a6031a0bb4b1b20adf5069f443f03bcbdd8f04  ./smw_top/test/smw_top_test_modes.txt
   a349ffa97dbb5050ae0737d58b9f0001ffd3352d16a9ce6ee065d786f04e2b09  ./smw_top/timing/smw_top_arcs.txt
   410b7c4328fd0790fe22d1f1a0a91b44261900dd3c39e70c1fcdd41a3792807e  ./smw_top/timing/smw_top_fast.lib
   6a769868d1deb2ef1d26d36bccc6781d56397ca1e70de24c79ecdf74204fcf91  ./smw_top/timing/smw_top_slow.lib
   4cf3be3826b2f9aa74b055c689663647f8259adc67ac437113102288c8d22d4c  ./smw_top/timing/smw_top_typical.lib

The same target in the record run's checkout gave the same sums for every
file but the two GDS files. A walk through their records found every
difference in the library's and the structures' header records, which
carry the date on which the file was written (190 records of the
partition's GDS and 419 of the top's), and none in any other record.
