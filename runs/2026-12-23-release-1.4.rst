=====================
Release 1.4 sign-off
=====================

Release 1.4 mends three RTL faults, at a restart after invalid last beats,
at a restart a whole number of instant laps after the stop, and at the
start of a core reset, carries release 1.3's stream hold in scan shift in
the RTL, and lays out both levels again. Its record run was ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_BAND=6
SIGNOFF_JOBS_TOP=14`` at eight threads in a fresh clone of commit
``1b3c68f`` with an empty build folder, from 06:43. It rebuilt both levels with
the routed DEFs of the working build, bit for bit:

==============  ==================================================================
Layout          SHA-256
==============  ==================================================================
band DEF        ``d32e6d6f5df84ecbbe824dd58814b91ed17db09dbea3ad61a4cb9b37b98d7f2c``
top DEF         ``c000ba524496b77c500589a9b6dd051db7a4bddb847339468f22e3cf0cd53330``
band GDS        ``7e3a195f3f3b8b68ee378d2b69107d37f9a58761d0b95779b37e6493c58fea02``
top GDS         ``c7b2495835b163da15d03ecd1ad256a3a7bacc56b0814499237196596add4bc5``
==============  ==================================================================

The project's checks and the partition's sign-off ran side by side and
passed. The top's first sign-off was killed by the kernel for want of
memory at 07:20, in its crossings check, when a trial sign-off of the top
and a CI run in another clone shared the machine with it. It was run again
alone in the same clone with ``make signoff-top SIGNOFF_FLAGS=--record
SIGNOFF_JOBS_TOP=14`` from 07:22 to 08:35 (4,351 s), on the same build
folder, whose stages were all unchanged. Commit ``dd563cc`` holds the
partition's record and commit ``94541b5`` both levels'. The working build's
checks and trials of the same layouts, made before the record run, gave the
same figures.

1. Faults and their runs
========================

Each fault has a testbench run that was run on release 1.3's RTL and on the
mended RTL, with the simulator, seeds 1 and 2, and with Verilator.

``restart_invalid`` (channel 1, band 2 DELAY 511, band 3 DELAY 331, LENGTH
24, bands invalid in cycles S+4 to S+19 after the stop's handshake in cycle
S, restart with a trigger in every cycle from the CONTROL write). On
release 1.3's RTL the first record after the restart failed::

   restart after invalid beats, PRETRIG 0: ch 1 trig 2174, band 3 word 0 differs in 32 samples,
     sample 0 expected 691b (band 3 index 2331) seen 0000
   restart after invalid beats, PRETRIG 0: ch 1 trig 2174 left with status 1, expected 0 from 0 zero words of 50
   restart after invalid beats, PRETRIG 116: ch 1 trig 5154 left with status 3, expected 1 from 50 zero words of 50
   BENCH FAIL 5 errors

The aligner's gate enable (``beat_write | previous_ok``) closed before an
edge with writes stopped reached ``aligned_write`` when the last beat was
invalid, so ``aligned_write`` stayed high with the last index until the next
run. The assembler then kept forming that word, and its ``write_now`` fell in
the run start's cycle, where the scheduler let the write win over the run
start. The enable now includes ``aligned_write``, and the run start takes
priority in the scheduler and in the ring's gap bits. On the failing RTL the
fault repeats every 2,048 cycles and shows for restarts 1,520 to 2,020
cycles (PRETRIG 0) and 1,240 to 1,740 cycles (PRETRIG 116) after the stop,
so the run restarts inside those windows with 120 cycles of margin.

``restart_lap`` (channel 1, band 2 DELAY 112, LENGTH 21, PRETRIG 18,
restart whose handshake completes exactly 2,048 and then 4,096 cycles after
the stop's). On release 1.3's RTL::

   restart 2048 cycles after the stop: ch 1 trig 2954, band 2 word 15 must be zeros, 32 samples are not,
     the first sample 0 58a0 (band 2 index 6304)
   BENCH FAIL 2 errors

The assembler kept the old run's last even beat and compared only the
10-bit word position, which repeats every 2,048 cycles. The run start now
marks the even half missing. The status alone does not show the fault,
since words 0 to 14 of that record precede the run start and are gap words
in either case; the word's content does.

``reset_entry`` (an AXI write, AW and W together, and an AXI read, each with
``rst_n`` falling 1 to 5 cycles after the offer, both ``reg_clk`` phases).
On release 1.3's RTL::

   AXI AW W handshake on reg_clk edge 312, edge f+4 of a core reset with rst_n low from cycle f = 308
   AXI write 040: response 2, expected 0
   register CH_CONFIG(2) written in cycle f+1 of a core reset (040) reads 0000001f, expected 00000203
   BENCH FAIL 7 errors

Every run passes on the mended RTL, and the twelve earlier runs give
byte-identical logs.

``drain_hold`` answers the aligner mutant (``aligned_write`` stuck at 1)
that the restart mend left alive: with the run start winning, the stale
words that the mutant writes after a stop no longer reach a record at a
restart. The run queues six segments a channel behind stalled record
ports, one of them starting exactly at the oldest whole word of the ring
and one a word older as a witness that must leave flagged, stops all
channels and holds the ports 5,000 cycles. With the mutant in ``u_band5``
alone::

   segment one word older than the oldest whole word: ch 2 trig 407 left with status 3, expected 2
   oldest whole segment held past the stop: ch 2 trig 409, band 5 word 0 differs in 32 samples,
     sample 0 expected b8c0 (band 5 index 6336) seen 0000 (band 0 index 0)
   BENCH FAIL 3 errors

It also fails with the mutant in ``u_band0`` alone and in every band, and
passes on the RTL with seeds 1 to 16. The run rests on the measured end of
writes (arrival beat 2 x (E + 24) + 3 for the latest end word E); the
witness pins it, and moving the target segment by one word either way
fails the run on the good RTL.

2. AXI readies at reset entry
=============================

The first mend masked the readies with the core reset synchronizer's
output directly. That put a path from a ``clk`` register onto the AXI
outputs, which changes on a ``clk`` edge between two ``reg_clk`` edges and
has one ``clk`` period less the 900 ps output delay. The first layout of the
top missed it by far (flow's final timing, SS)::

   Startpoint: u_core_reset.u_sync.data_out$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: axi_awready (output port clocked by reg_clk)
                            1753.4   data arrival time
                     -900.0 1586.8   output external delay
                            -166.7   slack (VIOLATED)

The readies now take a synchronizer of their own, ``smw_ready_sync``, whose
first stage samples ``rst_n`` on ``clk`` with the core synchronizer's and
whose second stage runs on ``reg_clk``. Its output falls on the first
``reg_clk`` edge after the first ``clk`` edge after ``rst_n`` falls, the
second or third ``clk`` edge, so no transfer completes from the fourth, on
which the core registers reset. Every path to the AXI outputs starts on
``reg_clk`` again, and the layout closed with +20.8 ps of setup in the
flow's final timing. Sign-off's crossings check passed the new chain, whose
first stage feeds only its second.

3. Flat timing judged on slack
==============================

``flat-timing-top`` now ends in ``scripts/flat_timing_check.py``, which fails
on a negative setup or hold WNS in any mode and corner, a missing session,
an unannotated or partial driver, and a required named path that is missing
or negative. On this release's flat tables it passes, and with one figure
made negative it fails::

   $ (summary.tsv with func slow setup_wns 17.1 changed to -3.2)
   flat timing: summary.tsv:2: func slow setup_wns -3.2 ps
   FLAT TIMING FAIL
   $ (func_slow_paths.tsv with rec0_ready's setup 30.5 changed to -0.5)
   flat timing: func_slow_paths.tsv:3: rec0_ready setup slack -0.5 ps
   FLAT TIMING FAIL

``eco-paths``, which left the build with release 1.3's change scripts
(``eco/eco.mk``), now fails on a negative slack too. Run with ``make -f
Makefile -f eco/eco.mk eco-paths`` on tables whose OR2 path had -4.0 ps of
hold at SS::

   eco-paths: no path from scan_en through the OR2 cells with positive slack in /tmp/neg/eco/shift_slow_paths.tsv
   ECO PATHS FAIL

The script's tests (``tests/test_flat_timing_check.py``) fail it on each
kind of bad table.

4. Sign-off
===========

The verdicts::

   SIGNOFF PASS smw_band: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS smw_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

==============================  =====================  =====================
Figure                          ``smw_band``           ``smw_top``
==============================  =====================  =====================
setup slack, SS                 +11.5 ps               +18.1 ps
hold slack, FF                  +10.1 ps               +11.5 ps
port skew, ``clk``, func        7.3 ps                 18.0 ps
clock slew, worst               32.1 ps                30.4 ps
signal slew, worst, SS          240 ps                 305 ps (limit 320)
static drop, worst rail         0.26%                  1.28%
line / branch coverage          99.6 / 99.2%           99.9 / 99.2%
mutants, all                    28 of 30               27 of 30
mutants, control                18 of 20               19 of 20
DRC, violations                 0, 64 windows          0, 986 windows
router violations               0                      0
cells at synthesis              15,370                 48,921
placed cells                    21,096                 81,635
utilization                     52.8%                  not judged
die area                        31,463 um2             484,741 um2
==============================  =====================  =====================

The top's worst setup path runs from ``rec1_ready`` to
``u_port_buffer1/record_overrun[1]``, and its worst hold path at FF is a
scan path between two status registers of ``u_port_buffer0``. The
partition's worst setup path is a band input to its input register. Global routing ended
100 tracks over the derated capacity on 98 edges in the top and 37 on 37
edges in the partition, none short of physical tracks, and detailed routing
left no violation. The top's mutant draw, with the further bench counted,
leaves the register bridge's, the reset stretch's and the port-busy mutants
and the stitcher's equivalent one; the partition's leaves four, each with
its reason in the specification, section 14. Without the further bench,
as a release run counts, the top's control figure is 18 of 20.

5. Project checks
=================

============================  ============================================
Check                         Result
============================  ============================================
scan shift                    pass: partition and top, 114 chains
four-state reset              pass: partition and top
shift run, moving band        pass, 0 of 2,056 band pins moved in 1,202
inputs                        shift cycles; top's cells 13.55 mW and one
                              partition's 2.84 mW at TT in shift
partition equivalence,        pass
routed
flat timing, all modes        pass, judged on every slack and named path
timing models against flat    pass, within 2.1 ps (top) and 0.9 ps
                              (partition), limit 3 ps
power and cells               idle 2.21%, partial 39.92% of full load,
                              idle with streams at 0.5 2.68%, gated flops
                              99.9%, SLVT 6.6%, partition utilization
                              52.8%, channels 11.95 um
static drop, own analysis     top 0.863% VDD, 0.834% VSS, partition
                              0.291% VDD, 0.283% VSS, sum at 1.25 times
                              full load 1.442% VDD, 1.397% VSS (limit 3%)
spares                        pass: partition 494 in 38 clusters, top
                              1,260 in 84 clusters, none used
============================  ============================================

Flat timing, in ps::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated  partial
   func     slow    17.1       0.0        29.4      0.0       0            0
   func     fast    206.9      0.0        10.4      0.0       0            0
   shift    slow    661.5      0.0        29.4      0.0       0            0
   shift    fast    840.4      0.0        10.4      0.0       0            0
   capture  slow    17.1       0.0        29.4      0.0       0            0
   capture  fast    206.9      0.0        10.4      0.0       0            0

Its named paths, in ps:

==================================  ===========  ==========  ===========
Path                                Setup, SS    Hold, FF    Mode
==================================  ===========  ==========  ===========
``rec0_ready`` to its clock gates   +30.5        +44.7       func
``rec0_ready``, worst               +30.5        +27.7       func
``rec1_ready`` to its clock gates   +37.9        +35.9       func
``rec1_ready``, worst               +17.1        +35.9       func
``clk`` to ``reg_clk``, registers   +295.3       +47.1       func
``reg_clk`` to ``clk``, registers   +24.2        +46.3       func
``scan_en``, every path             +7,719.8     +93.6       shift
``scan_en`` to the band registers   +7,941.7     +333.6      shift
==================================  ===========  ==========  ===========

Two more queries of the same flat session at SS, made on the working
build's identical layouts, give the stream hold's paths to the partitions'
band registers: from the ``stream_open`` registers +124.4 ps, from the band
inputs +36.0 ps (specification, section 5.6).

The window in which ``reg_clk`` may reach its pin follows from the paths
between the clocks: early by at most 46.3 ps (hold from ``reg_clk`` to
``clk`` at FF, into ``u_reg_bridge.top_valid``) and late by at most
24.2 ps (setup from ``reg_clk`` to ``clk`` at SS, into
``u_reg_bridge.cfg_wdata[22]``). The insertion delays in the hand-off's
timing arcs are 467 to 664 ps for ``clk`` and 605 to 641 ps for
``reg_clk`` at SS, 302 to 384 and 334 to 350 ps at FF.

6. Hand-off
===========

``make handoff`` ran in the record run's clone after the top's sign-off and
wrote 62 files. The working build's hand-off of the same layouts differs
only in the two ``power/activity.txt`` files, whose testbench sum is that of
the testbench before ``drain_hold`` was added. The record's sums::

   3a4334fa00cafe9399d12b9f2efce9f53f882feb4fa7d5e01fb7a0e5f72acc1c  ./smw_band/abstract/smw_band.lef
   8ecc528d9f483e149b410d7894da3277910af711333a9e92187332d00afea61b  ./smw_band/abstract/smw_band_ports.csv
   d58ad5db6dd6b74799dd978bdf4478cc5167c8900ef900ecc5799fe81da73387  ./smw_band/abstract/smw_band_ports.rst
   c640605aa66e603454ab31b16847464e8272d3de6f663b1da8cae17b4afb9550  ./smw_band/constraints/capture.sdc
   bd44ba8fa99300c3db8700a05f6645604fb3d06b4606becdf5ba61c955b8bd30  ./smw_band/constraints/func.sdc
   869695ca8fcfb2fb32ce9b08ae26e8b16c73b9b160a0ed4baf61badb21377a28  ./smw_band/constraints/shift.sdc
   438ec1b1d42f697d3a9fe0ce4593cc0e4a5870d586b6a9879de27232f39dadea  ./smw_band/constraints/smw_band.sdc
   46d87874f1ab49d03b802f934c78c31748ef7568797283e3cd51accdcac3a93b  ./smw_band/constraints/views.sdc
   d32e6d6f5df84ecbbe824dd58814b91ed17db09dbea3ad61a4cb9b37b98d7f2c  ./smw_band/layout/smw_band.def
   7e3a195f3f3b8b68ee378d2b69107d37f9a58761d0b95779b37e6493c58fea02  ./smw_band/layout/smw_band.gds
   524de79122963fddfc8eb4db497981b8144b3fe73716a7406e7fb64526ada781  ./smw_band/layout/smw_band.odb
   d10b67955cf0937c304643d5ebe3e1066957c3fef38580dde084b9e289f30eed  ./smw_band/netlist/smw_band.v
   4b30bf759d3b5ab399a47d687de4442c17c99d249bd278b626d290b9e4a5baac  ./smw_band/parasitics/smw_band.spef
   a778c1c7bda2456438d9c65817147a6b646d0c5c263bfb481f3c3b06e59b5e34  ./smw_band/power/activity.txt
   12f951b5d2024b37b2581310133fcc80bd5e416859dff3bac3903325efa746e0  ./smw_band/power/ir.rpt
   64bdaf222a369352bfb2ada9fdbce00eeba51a25fce52ca2ed74a7380bcba3c4  ./smw_band/power/power.json
   6064e3d41e83183fd1fc94400a8aa4cc31b81defa7c385b2ba6b296a07f7d76d  ./smw_band/power/power.rpt
   6ca60689f1b2c60b03e0121a198daf15998286ac453ee88ed3720e3d915c45c9  ./smw_band/power/smw_band_VDD.png
   397e41958ce1a4ddd70703efaf9ec0ee0eb3d53798d8e205b6db135351908476  ./smw_band/power/smw_band_VSS.png
   b61886466a06fab91dc229c99f3029416e7e6dc1706eb688051d2c25d20b38ee  ./smw_band/power/summary.csv
   551366e3442b47ca35b1e1aadf7e94d1355a8514e614c446723b0ed3145b848c  ./smw_band/power/summary.txt
   9a73bc7abf6318fb8bb881b3f98b5315d0a480cec0556b47889aee6e0678cea6  ./smw_band/spares/smw_band_spares.csv
   2801d38c418e0fc9cf5a17628d5e757a02ff04b3f5956cfb03d44289acdb1d99  ./smw_band/spares/smw_band_spares.txt
   ae209224f2c7fded4429fdbe5dd6b17338f41550863520eebc4fda132592582b  ./smw_band/test/smw_band_scan_chains.csv
   ec60421a2e005e0a0ba305a481fbd05ff864d5b3deef6e02bcfb6a8c09a65b70  ./smw_band/timing/smw_band_arcs.txt
   c7d0e7997e32a16d8b8b61c39184dc4aff525167065386a99459cd6edbf08cc4  ./smw_band/timing/smw_band_fast.lib
   37fd731aa1f9b4ebfa0e15f72e3bf50476beb130f335c77334b603e0d5646c56  ./smw_band/timing/smw_band_slow.lib
   53e7557e97c42d7413a5d067dee6071e5dd6f1d63f08e80b1d631b5e54b8226c  ./smw_band/timing/smw_band_typical.lib
   e72bdf7145454be9093231e288cc0806e37f8305235d40861fce6b7104637b69  ./smw_top/abstract/smw_top.lef
   b3ee976deadcdb94402b9999755937e041feb6d062fd075aa599f17333788e03  ./smw_top/abstract/smw_top_ports.csv
   fed319a8f2d563800d6fda9174cc4aa06a6cfa813271e207f870a9c469cbb3aa  ./smw_top/abstract/smw_top_ports.rst
   df0f8d1ea910bc9b3e5533582fc928e332986bea7daf66e0139a24bf8edbecc8  ./smw_top/constraints/smw_top_capture.sdc
   6d36194c1a6d0e39976fa91c51160167a661a9f613fb13fc88f2ea3816be5abb  ./smw_top/constraints/smw_top_func.sdc
   e593e806af0769ea2e5426faf0f05542a6750ab71b26ebbfef264dbd1cec09dc  ./smw_top/constraints/smw_top_shift.sdc
   f3275db2758adc9dcdb84c43002b367c6982aa7d8d4c43514b3882f20de27dca  ./smw_top/constraints/source/capture.sdc
   61d3f9693f277f0f407fbd4f72333094d9accece8286b452dbef17fd056e6a85  ./smw_top/constraints/source/func.sdc
   d570d069a9e0c152974e25b5ee35e2df02098797a75a58fe3114dc86531f9c70  ./smw_top/constraints/source/shift.sdc
   c4a091a017a642783c8d6de00e54d7786f65d142306f4a4a66fa67747908636f  ./smw_top/constraints/source/smw_top.sdc
   20b805d8351a347a3cbfeccbf0e27b40ed1598cded934e5bd28b5ed87ce33964  ./smw_top/constraints/source/views.sdc
   c000ba524496b77c500589a9b6dd051db7a4bddb847339468f22e3cf0cd53330  ./smw_top/layout/smw_top.def
   c7b2495835b163da15d03ecd1ad256a3a7bacc56b0814499237196596add4bc5  ./smw_top/layout/smw_top.gds
   b24fc29a27b63684dda0a377665f41dc4906a642a839f38c7482f9d708f75f55  ./smw_top/layout/smw_top.odb
   cd7ac75ed0b55c2b033133e6a69587bfd077da04fd404966e0fceb8bb0bab212  ./smw_top/netlist/smw_top.v
   ae63f1ea21fccbb16d12e51be8a9790c53522ee5d2d8705ef3379f23e7549efe  ./smw_top/parasitics/smw_top.spef
   63a4b32b4b2dba0f7a2abd1879d8df66dfb7c28bea2c540c44e817d4a79c5fa5  ./smw_top/power/VDD.vsrc
   482a8b9bbfc81697c52dd668f1351b4e6db8379de04696d04a9ee6179b0e0510  ./smw_top/power/VSS.vsrc
   a778c1c7bda2456438d9c65817147a6b646d0c5c263bfb481f3c3b06e59b5e34  ./smw_top/power/activity.txt
   12f951b5d2024b37b2581310133fcc80bd5e416859dff3bac3903325efa746e0  ./smw_top/power/ir.rpt
   64bdaf222a369352bfb2ada9fdbce00eeba51a25fce52ca2ed74a7380bcba3c4  ./smw_top/power/power.json
   6064e3d41e83183fd1fc94400a8aa4cc31b81defa7c385b2ba6b296a07f7d76d  ./smw_top/power/power.rpt
   4cd3e1e5dfd2afbbfb133ade7795ca519efc18bf76524e20deb5ec8685382ee9  ./smw_top/power/smw_top_VDD.png
   ca2f42fc5916de00a47497569af1b67c036039c5a4c4cd0f57d7d1fa3afd5c75  ./smw_top/power/smw_top_VSS.png
   b61886466a06fab91dc229c99f3029416e7e6dc1706eb688051d2c25d20b38ee  ./smw_top/power/summary.csv
   551366e3442b47ca35b1e1aadf7e94d1355a8514e614c446723b0ed3145b848c  ./smw_top/power/summary.txt
   19bce5a0588e428ce36ab185d5efeb5bc94ff33375925f04f8350f71e8076092  ./smw_top/spares/smw_top_spares.csv
   e60f2d3ec03163b61a12652889a0ed9bd910c9635941a84a6c53f9aa76889b0e  ./smw_top/spares/smw_top_spares.txt
   cd52d0e3ea4d5c958f9c31798d96f729a2e4abe3afc1eaf04434338c60a7a471  ./smw_top/test/smw_top_scan_chains.csv
   3cd7d7b672d566116331ce5434a6031a0bb4b1b20adf5069f443f03bcbdd8f04  ./smw_top/test/smw_top_test_modes.txt
   21709aee77a2d9e8c939a0246a64aae6feb15a7abffecd1140f1e4f0204fd95a  ./smw_top/timing/smw_top_arcs.txt
   b2efe3da0df0f480122b2ea6b46925e7e46a3777d40e12c51e223ebf99493d66  ./smw_top/timing/smw_top_fast.lib
   135525820469cd15436fea29cac5054d0566fb141927ace2d6acf8ea15965310  ./smw_top/timing/smw_top_slow.lib
   9cb99076dcc985d1eca431cdf92829f35c3b8208a17a1a00e9ef8c21a939b360  ./smw_top/timing/smw_top_typical.lib


7. Release run
==============

A first release run started from a clean clone of ``dd563cc`` with an
empty build folder while the record's top was still being judged: ``make
layout``, then ``make -j2 checks signoff-band SIGNOFF_FLAGS=--release``. It
rebuilt both levels with the same DEFs and GDS files, its project checks
all passed, and the partition gave SIGNOFF PASS (29 passed) with its record
check passing on 17 of 17 figures. The clone then pulled ``94541b5``, which
changes only ``runs/signoff.csv``, and ``make signoff-top
SIGNOFF_FLAGS=--release`` ended with SIGNOFF PASS (30 passed, record 18 of
18). That machine was replaced before the hand-off was compared, and the
run's files went with it.

The release run was therefore made again on the new machine (AMD EPYC,
15 cores, 47 GB), from a clean clone of ``4af7b38``, which changes only
documents after ``94541b5``, with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2 SIGNOFF_JOBS_BAND=6
SIGNOFF_JOBS_TOP=14`` at eight threads from 11:53 to 13:03, then ``make
handoff``. It rebuilt both levels with the same DEFs and GDS files as the
record (table above), every project check passed, and it gave::

   SIGNOFF PASS smw_band: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   figures: bench_segment_cycles=130 bench_overruns=0
   bench_latency_cycles=8 synth_cells=15370 power_mw=27.82
   setup_slack_ns=0.011549 hold_slack_ns=0.01012

   SIGNOFF PASS smw_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   figures: bench_segment_cycles=130 bench_overruns=0
   bench_latency_cycles=8 synth_cells=48921 power_mw=243.97
   setup_slack_ns=0.018127 hold_slack_ns=0.011451

with the record checks passing on 17 of 17 and 18 of 18 figures. ``make
handoff`` wrote 62 files, and their SHA256SUMS equals the record's
(section 6) line for line. The top's worst slew in this run's electrical
check is 305.0 ps at SS, limit 320 ps, at ``load_slew22159/A``, the first
buffer of ``axi_awaddr[6]``.


8. Left out or unchecked
========================

- The four newest testbench runs are a further bench of sign-off, which
  counts them for coverage and mutants but not in its bench check and not
  at a release run. CI's stream hold bench runs all sixteen.
- DRC judged 64 of the partition's 320 windows and 986 of the top's 4,930,
  and LVS traced metal to the cells' pins, as in every release.
- The SRAM figures are estimates from its model and typical view.

