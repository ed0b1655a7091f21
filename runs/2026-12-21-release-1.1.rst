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

The release run, ``make signoff`` with ``--release`` from a clean checkout of
the commit that holds this record, with an empty build folder, had not been
made when this record was written.
