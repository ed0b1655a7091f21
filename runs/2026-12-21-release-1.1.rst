=====================
Release 1.1 sign-off
=====================

Release 1.1 adds the stream hold (specification, section 5.6) to release
1.0. Its record run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_TOP=14`` in a fresh clone of commit
``3ec01f1`` with an empty build folder, from 23:20 to 02:16. It
rebuilt the partition's routed DEF bit for bit alike that of release 1.0, and
the top's bit for bit alike that of the fourth trial of run
2026-12-21-stream-hold.

1. Sign-off
===========

The verdicts::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS smw_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures that the run recorded, beside those of release 1.0:

==============================  =====================  =====================
Figure                          ``smw_band``           ``smw_top``
                                1.0 and 1.1            1.0 / 1.1
==============================  =====================  =====================
setup slack, SS                 +6.7 ps                +21.9 / +37.2 ps
hold slack, FF                  +9.8 ps                +12.0 / +15.0 ps
port skew                       11.6 ps                38.3 / 27.3 ps
clock slew, worst               25.4 ps                30.5 / 23.3 ps
static drop, VDD / VSS          0.15%                  1.26 / 1.29% in both
line / branch coverage          99.6% / 99.2%          99.9% / 99.0% in both
mutants, all                    29 of 30               27 / 28 of 30
mutants, control                18 of 20               19 of 20 in both
DRC, violations                 0                      0
die area                        31,463 um2             484,741 um2 in both
cells at synthesis              15,655                 46,103 / 48,335
placed cells                    not taken              79,323 / 80,077
power, workload, TT             28.1 mW                246.4 / 246.9 mW
==============================  =====================  =====================

The partition's figures equal those of release 1.0 but its power, 28.124 mW
against 28.128 mW, a difference of the size that release 1.0's own release
run showed on the same layout (28.127 mW).

The top's ``levels`` check passed, as in release 1.0, so its power is that
of the whole hierarchy and its drop includes the partitions' current. Its
DRC ran on 986 of its 4,930 windows, the partition's on 64 of 320. The
top's sign-off took 7,646 seconds. The top's global route ended with 292
tracks over the derated capacity on 286 gcell edges, all within their
physical tracks, and detailed routing left no violation.

The top's mutants, drawn from the RTL's text, changed with the edit of
``smw_top.sv``: mutant 19 is now a bit of the CH_CONFIG length write, which
the config run catches, so 28 of 30 are caught against 27. The survivors
are mutants 1 and 12 of release 1.0 and the control mutant 100
(``link_busy`` of ``u_stitcher1``, stuck at 0), which the specification,
section 14, shows to be equivalent. Sign-off sets a survivor aside when its
proof engine shows, within a limit of 67 CPU seconds, that the mutant
changes no output. For mutant 100 the proof did not finish within the
limit in the record and release runs of release 1.0 or in this record run,
whose proof logs are empty, so the control figure reads 19 of 20. A clean
run of commit ``fe39f65``, made as a new user would, set the mutant aside,
so there the proof finished within the limit, and read 20 of 20. A limit in
CPU seconds ends the same proof sooner or later in work done, with the
machine's speed and load, so the figure can read either way for the same
design.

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
flat timing, all modes          setup +14.8 ps at SS, hold +7.9 ps at FF,
                                every loaded net annotated
timing models against flat      pass, within 1.2 ps (limit 3 ps)
power and cells                 idle 2.20%, partial 40.13% of full load,
                                idle with random samples in both runs
                                2.61%, gated flops 99.9%, SLVT 6.3%,
                                partition utilization 52.8%, channels
                                11.95 um
static drop, own analysis       top 0.899% VDD, 0.873% VSS (share 1.9%),
                                partition 0.247% VDD, 0.256% VSS (share
                                0.5%), sum at 1.25 times full load 1.43%
                                VDD, 1.41% VSS (limit 3%)
==============================  ==========================================

The flat timing of all three modes, in ps (220 drivers have no load and so
no wire to extract)::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    14.8       0.0        25.3      0.0       0
   func     fast    205.1      0.0        7.9       0.0       0
   shift    slow    636.1      0.0        25.3      0.0       0
   shift    fast    824.2      0.0        7.9       0.0       0
   capture  slow    14.8       0.0        25.3      0.0       0
   capture  fast    205.1      0.0        7.9       0.0       0

The worst setup path runs from ``u_stitcher0.segment[1][15]`` to
``u_port_buffer0/slot[0][488]`` (+14.8 ps). A query on the same netlists and
parasitics in func mode gave the paths that the change and the integration
notes need, in ps:

====================================  =========  =========
Paths                                 setup SS   hold FF
====================================  =========  =========
band inputs to the partitions, worst  +39.6      not taken
  (band 1)
``stream_open`` to the partitions,    +200.5     not taken
  worst (band 1)
``rec0_ready``, to the port buffer's  +40.5      not taken
  gate ``clockgate$_79``
``rec1_ready``, to ``slot_valid[3]``  +39.4      not taken
``reg_clk`` to ``clk``                +110.9     +55.2
``clk`` to ``reg_clk``                +316.0     +46.9
====================================  =========  =========

In release 1.0 ``rec0_ready`` kept +16.7 ps in the same flat timing (run
2026-12-21-release). The power of the routed, extracted hierarchy at TT
(values marked * rest on the SRAM model and are estimates), with the stream
cells that the random-sample figures change:

==============================  ========  ========  ========
Power, mW                       workload  idle      partial
==============================  ========  ========  ========
top standard cells              26.54     1.49      9.24
partition standard cells, 8     59.01     0.39      25.09
standard cells                  85.55     1.88      34.33
SRAMs by the model, 64 *        64.87     6.40      31.00
total *                         150.42    8.28      65.33
top band-stream cells           2.28      0.26      1.05
partition band-stream cells, 8  4.31      0.12      2.21
added at samples of 0.5         9.36      0.60      not taken
==============================  ========  ========  ========

The power run sets the stream pins ahead of the holds, the pin buffers and
the gates' stream inputs, to a toggle rate of 0.5 in every run, and the
pins behind each hold, in the top and in the partitions, to 0.5 times the
share of the run in which the band's ``acq_write`` is high: 1 for all bands
in the workload, 0 in the idle run, and 1 for bands 0 to 3 and 0 for bands 4
to 7 in the partial run. Pins behind a hold that stays closed keep the
simulation's values. The activity came from these testbench runs:

==========  ===================  ==================================================================
Run         Window, ns           SAIF SHA-256
==========  ===================  ==================================================================
workload    449.5 to 6691.5      43cd423ea3c07a34fd334b6192550c650d6bc1829ead9f480f93734010958155
idle        21.0 to 3396.0       2cf5e5dcae34156df0327231c26091a201fa235288e9905b9901d3ff547bf011
partial     345.5 to 3337.5      5733fb36510c467ef2b5c3042fd11f5dccd5cc378d31c0812d6dd62ab2a5fa5e
==========  ===================  ==================================================================

The IR maps of the top at the workload's power:

.. image:: 2026-12-21-release-1.1-ir-top-VDD.png
   :width: 380
.. image:: 2026-12-21-release-1.1-ir-top-VSS.png
   :width: 380

The routed top:

.. image:: 2026-12-21-top-release-1.1.png
   :width: 480

3. Release run
==============

The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_TOP=14``, ran in a fresh clone of commit
``29b6991``, which holds this record, with an empty build folder, from
02:18 to 05:00. It rebuilt the routed DEFs and databases of both levels
bit for bit alike those of the record run. The project's checks gave the
same results: the flat timing table, the power report, the drop report and
the model check are identical to the record run's but for run times. The
sign-off printed::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS smw_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The ``record`` check compared the figures of both levels with
``runs/signoff.csv`` and passed all 17 items of the partition and all 18 of
the top. The top's mutants gave the same survivors as the record run, so its
control figure read 19 of 20 again. The top's release sign-off took 6,774
seconds.

4. Hand-off
===========

``make handoff`` in the release run's checkout, made while the top's
release sign-off ran on the same build folder, wrote 58 files in 1.3 GB, one
folder a level, as the integration notes list. Its ``SHA256SUMS`` (itself of
SHA-256
``51f6497582b3c355b7e83beab9e3ae15041804fa1ad8dbf58adb1419057af19f``)::

   3a4334fa00cafe9399d12b9f2efce9f53f882feb4fa7d5e01fb7a0e5f72acc1c  ./smw_band/abstract/smw_band.lef
   8ecc528d9f483e149b410d7894da3277910af711333a9e92187332d00afea61b  ./smw_band/abstract/smw_band_ports.csv
   d58ad5db6dd6b74799dd978bdf4478cc5167c8900ef900ecc5799fe81da73387  ./smw_band/abstract/smw_band_ports.rst
   c640605aa66e603454ab31b16847464e8272d3de6f663b1da8cae17b4afb9550  ./smw_band/constraints/capture.sdc
   bd44ba8fa99300c3db8700a05f6645604fb3d06b4606becdf5ba61c955b8bd30  ./smw_band/constraints/func.sdc
   869695ca8fcfb2fb32ce9b08ae26e8b16c73b9b160a0ed4baf61badb21377a28  ./smw_band/constraints/shift.sdc
   438ec1b1d42f697d3a9fe0ce4593cc0e4a5870d586b6a9879de27232f39dadea  ./smw_band/constraints/smw_band.sdc
   46d87874f1ab49d03b802f934c78c31748ef7568797283e3cd51accdcac3a93b  ./smw_band/constraints/views.sdc
   45dcfd1348c2c2ec8c59f17eaf0f372b930966d8678d6b8502fa92e9a4344821  ./smw_band/layout/smw_band.def
   7591964b235577135e7d50bbb46c7af9d773e0861885732160473b0a7c95663a  ./smw_band/layout/smw_band.gds
   c866c31fdf7edcc106df1bd46e7d15213a36e6b464f78e1e7962d402a4012e5e  ./smw_band/layout/smw_band.odb
   a43bd19db0c85f91e606c566fdc9b7b8d7453d6700d24faf723417c39cad50e7  ./smw_band/netlist/smw_band.v
   5d9205a4d286ae96f22ff6230809c69addeeee8e80a8207ef025ffdda98e0e04  ./smw_band/parasitics/smw_band.spef
   1c8e12945014c0f8d257caca18103110aac264dec46aecdd74709b216c79296c  ./smw_band/power/activity.txt
   2e9972841310471307400bc48fbf7d5378c79df58260ed84c2ba9a997e84a2b3  ./smw_band/power/ir.rpt
   a25ccbbc2f27f866437aa3a73268e297b52bcf9e4d257f29aa6acf8706d8c299  ./smw_band/power/power.json
   60526705abd518c0263a7cadf5d04614cd0411883594a0e9d5bca8102e16df4e  ./smw_band/power/power.rpt
   943ef2c713c79ad4bcba89b31ef26058a42ef852af41715af8bba399b272b2af  ./smw_band/power/smw_band_VDD.png
   f5f7e535195703608b93ffc080a7c1b8acb093cd6abba878932a261d06db7d26  ./smw_band/power/smw_band_VSS.png
   4df73e024da535274bb5f075eab5dbd1d825461e4e5c764fb3993d263bb6157c  ./smw_band/power/summary.csv
   91d28c3e4ff32ebba274cef7bba85d4ab7c58bd9b0cbaeb63496c23d4325864b  ./smw_band/power/summary.txt
   79fcd068e2901737a0feeb39da10cb8a8cde4c4f0d125c84d23749e3b3f681f3  ./smw_band/test/smw_band_scan_chains.csv
   73eeef75c2d7cd21b9efd7649bdaf127389d562e6f7e3df251108a32f7274437  ./smw_band/timing/smw_band_arcs.txt
   f4436fb57ad5b8aa75e27110917301761707b1a0b5a2c0d6d039410c2b1d740e  ./smw_band/timing/smw_band_fast.lib
   50bdbdd85ddf33b8606db54f746f400a642a7bae7de737b6ca52b2261a748052  ./smw_band/timing/smw_band_slow.lib
   386f083746294b5942a9ff0349f0d4a0c868a365e305ac474430b0c23607270b  ./smw_band/timing/smw_band_typical.lib
   e72bdf7145454be9093231e288cc0806e37f8305235d40861fce6b7104637b69  ./smw_top/abstract/smw_top.lef
   b3ee976deadcdb94402b9999755937e041feb6d062fd075aa599f17333788e03  ./smw_top/abstract/smw_top_ports.csv
   fed319a8f2d563800d6fda9174cc4aa06a6cfa813271e207f870a9c469cbb3aa  ./smw_top/abstract/smw_top_ports.rst
   ff0e8a84d3743f58d2a12ce1ec0787e2cef2dbfa01b6ca7ca1bdb2ec634471e1  ./smw_top/constraints/smw_top_capture.sdc
   37599e7dd8819adf4ca40788773d7734ce474ad3cd800abe7cc81f889e6ccfb2  ./smw_top/constraints/smw_top_func.sdc
   bb2b8b18fb2de64d2d5f4921d4b8706a278877d0d51ae11357be3269bf9f9ef6  ./smw_top/constraints/smw_top_shift.sdc
   f3275db2758adc9dcdb84c43002b367c6982aa7d8d4c43514b3882f20de27dca  ./smw_top/constraints/source/capture.sdc
   61d3f9693f277f0f407fbd4f72333094d9accece8286b452dbef17fd056e6a85  ./smw_top/constraints/source/func.sdc
   d570d069a9e0c152974e25b5ee35e2df02098797a75a58fe3114dc86531f9c70  ./smw_top/constraints/source/shift.sdc
   c4a091a017a642783c8d6de00e54d7786f65d142306f4a4a66fa67747908636f  ./smw_top/constraints/source/smw_top.sdc
   20b805d8351a347a3cbfeccbf0e27b40ed1598cded934e5bd28b5ed87ce33964  ./smw_top/constraints/source/views.sdc
   9670026318837b7cc5cbc8846891478992c6e7a2a63f81c8bfcde6d160937a04  ./smw_top/layout/smw_top.def
   676a92f9536fce220fc15071d312395432c24b59e712c5aff339b12ee9769af6  ./smw_top/layout/smw_top.gds
   c3e6ecbc31382d9ff1e381b5ae4a0865f5c8cdcb68ee17befd83b6ec9028598e  ./smw_top/layout/smw_top.odb
   1e456a5ee7e19090f3c11733993189713615d9dfd5feda735e7eef58b1d5eb29  ./smw_top/netlist/smw_top.v
   51e0ead13f03da5fdeae2ea03d7db259a19a0a9e6440b729160bdbcd47dbfe9a  ./smw_top/parasitics/smw_top.spef
   63a4b32b4b2dba0f7a2abd1879d8df66dfb7c28bea2c540c44e817d4a79c5fa5  ./smw_top/power/VDD.vsrc
   482a8b9bbfc81697c52dd668f1351b4e6db8379de04696d04a9ee6179b0e0510  ./smw_top/power/VSS.vsrc
   1c8e12945014c0f8d257caca18103110aac264dec46aecdd74709b216c79296c  ./smw_top/power/activity.txt
   2e9972841310471307400bc48fbf7d5378c79df58260ed84c2ba9a997e84a2b3  ./smw_top/power/ir.rpt
   a25ccbbc2f27f866437aa3a73268e297b52bcf9e4d257f29aa6acf8706d8c299  ./smw_top/power/power.json
   60526705abd518c0263a7cadf5d04614cd0411883594a0e9d5bca8102e16df4e  ./smw_top/power/power.rpt
   0dd82e4a24df3d55922dfbbac8c83c8e0d527ade91d304d062c0e35de010fbc8  ./smw_top/power/smw_top_VDD.png
   4afcca2b1b19fd9679cba08888bebb3b881a7202339e29b12c751718ea479b9d  ./smw_top/power/smw_top_VSS.png
   4df73e024da535274bb5f075eab5dbd1d825461e4e5c764fb3993d263bb6157c  ./smw_top/power/summary.csv
   91d28c3e4ff32ebba274cef7bba85d4ab7c58bd9b0cbaeb63496c23d4325864b  ./smw_top/power/summary.txt
   e84bb47ec6c1c987fcedbcfc4de0510974048c2980ab6293f9c6aff904ec2c0e  ./smw_top/test/smw_top_scan_chains.csv
   3cd7d7b672d566116331ce5434a6031a0bb4b1b20adf5069f443f03bcbdd8f04  ./smw_top/test/smw_top_test_modes.txt
   47d487003edd80c833e5e3438812aa919e1e231bce087a003c47771e33112f51  ./smw_top/timing/smw_top_arcs.txt
   3432b04b249710bdd79a8234321bd5e4f236e5b4b2a8cef97df8e86fccca6c5e  ./smw_top/timing/smw_top_fast.lib
   b73efac07435ed777c625e0c08d8712b6079b3b24bad77b749be4fe16d5e2c83  ./smw_top/timing/smw_top_slow.lib
   f13552113a358c16a9bf61fc69f689274ac98811f8eecdc5da3de2eedb14b0e0  ./smw_top/timing/smw_top_typical.lib

