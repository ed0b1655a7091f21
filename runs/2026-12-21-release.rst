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

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the commit that holds this record, with an empty build folder,
was started after this record was committed.

5. Hand-off
===========

``make handoff`` is run in the release run's checkout once that run ends.
