=====================================
First record of the release candidate
=====================================

The layouts of commit ``fc29642`` were rebuilt from a clean checkout with an
empty build folder by ``make signoff`` and signed off whole with
``--record``. The partition gave SIGNOFF PASS and the top failed only
``levels`` (section 1), but the project's own drop analysis of the
partition missed its share (section 2), so these
layouts were not released: the partition's grid was changed (run
2026-12-21-band-grid) and release 1.0 was built from the new layouts (run
2026-12-21-release). Two release runs on these layouts were started: the
first was cut off when the machine restarted, and the second was stopped
when the grid change was taken.

1. Record run
=============

The first attempt ran both sign-offs with ``--record --release``, which the
command refuses, and a second, with ``--record``, stopped after 40 minutes
when the disk filled with the trial runs' folders, with five checks in
error. After the trial folders were removed, the record run was made again
in the same checkout, the partition's and the top's sign-off side by side::

   SIGNOFF PASS smw_band: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF FAIL smw_top (not signed off): 27 passed; failed: levels; not
   applicable: lock, frozen, antenna, rebuilt, faults, record
         fail smw_band: no run of its own has judged this GDS

The top's ``levels`` check failed because its run began before the
partition's passing run existed. ``make signoff`` now judges the partition
first. The lock check had nothing to compare in that checkout. The figures
that the run recorded:

==============================  ====================  ====================
Figure                          ``smw_band``          ``smw_top``
==============================  ====================  ====================
setup slack, SS                 +4.7 ps               +30.3 ps
hold slack, FF                  +9.8 ps               +14.7 ps
port skew                       11.3 ps               37.2 ps
static drop, worst rail         0.36%                 0.62%
line / branch coverage          99.6% / 99.2%         99.9% / 99.0%
mutants, all / control          29 of 30 / 18 of 20   27 of 30 / 19 of 20
DRC windows, violations         64 of 320, 0          986 of 4,930, 0
die area                        31,463 um2            484,740 um2
power, workload, TT             28.1 mW               19.7 mW
==============================  ====================  ====================


2. Project checks
=================

The project's own checks on these layouts gave the results below
(``make checks`` in the record run's checkout).

==============================  ==========================================
Check                           Result
==============================  ==========================================
scan shift, both levels         pass: 114 chains of the top (longest 561
                                flops) and 10 of the partition
four-state reset, both levels   pass
partition equivalence, routed   pass
flat timing, all modes          setup +1.2 ps at SS, hold +7.4 ps at FF,
                                every net annotated
timing models against flat      pass, within 2.0 ps (limit 3 ps)
power and cells                 idle 4.97%, partial 41.75% of full load,
                                gated flops 99.9%, SLVT 8.8%, partition
                                utilization 52.6%, channels 11.95 um
static drop, own analysis       top 0.851% VDD, 0.795% VSS (share 1.9%),
                                partition 0.427% VDD, 0.502% VSS (share
                                0.5%, missed), sum at 1.25 times full load
                                1.60% VDD, 1.62% VSS (limit 3%)
==============================  ==========================================

The flat timing of all three modes, on one stitched file of both levels'
parasitics::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    1.2        0.0        27.8      0.0       0
   func     fast    188.9      0.0        7.4       0.0       0
   shift    slow    598.4      0.0        27.8      0.0       0
   shift    fast    804.0      0.0        7.4       0.0       0
   capture  slow    1.2        0.0        27.8      0.0       0
   capture  fast    188.9      0.0        7.4       0.0       0

The worst setup path of the flat timing runs from ``rec0_ready`` to
``u_port_buffer0/slot_valid[2]``. The top's own flow read +16.1 ps for the
same layout, with the partitions as timing models.

The IR maps of these layouts were replaced in the repository by those of
the release layouts.

The power of the routed, extracted hierarchy at TT, from the testbench's
workload, idle and partial runs (values marked * rest on the SRAM model and
are estimates):

==============================  ========  ========  ========
Power, mW                       workload  idle      partial
==============================  ========  ========  ========
top standard cells              24.14     2.74      9.17
partition standard cells, 8     58.81     1.38      25.46
standard cells                  82.95     4.12      34.63
SRAMs by the model, 64 *        64.87     6.40      31.00
total *                         147.82    10.52     65.63
==============================  ========  ========  ========

The activity came from these testbench runs:

==========  ===================  ==================================================================
Run         Window, ns           SAIF SHA-256
==========  ===================  ==================================================================
workload    449.5 to 6691.5      0e6ea438c6fa701866843cf17a0a24851c34bd3aa67b8e8cf9923e281e1ffdb4
idle        21.0 to 3396.0       83db851149cce4a81cc684648470c930915a4657fe8c5ad4fc56a5078ee7e4bc
partial     345.5 to 3337.5      de8046b9a9a9530b56e1256556fafec328e98ed02c47f89c101a85f8d38c1dbe
==========  ===================  ==================================================================

3. Timing models against flat timing
====================================

``make views-check`` compared each level's models with flat timing of the
routed level. The top's rows over all ports, in ps:

::

   corner   arc         clock    model    flat     diff   pin
   slow     setup       clk      1410.6   1410.5   -0.1   scan_en
   slow     hold        clk      522.8    522.8    -0.0   band3_data[112]
   slow     output_max  clk      1395.2   1393.2   -2.0   scan_out[109]
   slow     output_min  clk      677.3    677.3    -0.0   rec1_data[327]
   typical  output_max  clk      1002.6   1002.0   -0.6   scan_out[109]
   fast     setup       clk      648.8    648.7    -0.1   scan_en
   fast     hold        clk      314.5    314.6    +0.1   band6_data[111]
   fast     output_max  clk      785.9    785.7    -0.2   scan_out[108]
   fast     output_min  clk      404.8    404.8    +0.0   rec0_data[94]
   smw_top MODELS MATCH within 3 ps

The partition's models agreed within 0.9 ps at every corner.
