=============================================================
Power, gating, cells and IR drop of the routed hierarchy
=============================================================

The bench's three activity runs were simulated on the routed netlists of
both levels, and power, cell figures and static drop were taken with
``make power POWER_STAGE=final POWER_BAND_SPEF=build/smw_band/final.spef
POWER_TOP_SPEF=build/smw_top/final.spef`` (run folder
``build/power/final-final``). The method is that of run 2026-12-20-power,
section 1. The top is the layout of commit ``fa4b595`` and the partition
that of run 2026-12-21-band-signoff. Every pin of both levels was annotated
in each window. SRAM power comes from the specification's model (section
10.3), so the totals and the drop are estimates.

1. Power
========

The table gives the typical-corner power of each level in mW
(``report/power.rpt``).

================================  ==========  ========  =========
Part                              Workload    Idle      Partial
================================  ==========  ========  =========
top standard cells                29.44       2.70      10.73
partition standard cells, 8       57.08       1.47      24.79
standard cells                    86.52       4.16      35.52
SRAMs by the model, 64            64.87       6.40      31.00
total                             151.39      10.56     66.53
================================  ==========  ========  =========

The ratios are measured against the specification's targets as follows.

=====================================  ========  ========  ======
Figure                                 Measured  Target    Result
=====================================  ========  ========  ======
idle / full, standard cells            4.81%     <= 15%    met
partial / full, standard cells         41.06%    <= 58%    met
idle / full, stream paths at 0.5       13.90%    <= 15%    met
=====================================  ========  ========  ======

The last row sets every band-stream cell of both levels to a toggle rate
of 0.5, as random samples would give, which adds 7.86 mW in idle. The top
therefore does not gate the streams at its ports (specification, section
10.1).

2. Gating, cells and floorplan
==============================

The table gives the cell figures of the same netlists (``cells/cells.rpt``).

====================  ========  ===============  ========  =======  ======
Level                 Flops     Gated            Cells     SLVT     Result
====================  ========  ===============  ========  =======  ======
top                   18,672    18,626 (99.8%)   84,516    6.7%
``smw_band``          4,980     4,979 (100.0%)   21,105    6.6%
top and 8 partitions  58,512    58,458 (99.9%)   253,356   6.6%     met
====================  ========  ===============  ========  =======  ======

The ungated flops are the reset synchronizers, the root-gate control and
the partition's reset register. The partition fills 54.2% of its core
(16,050 of 29,605 um2) against the planned 53%. Every channel between
partitions is 11.95 um wide, within the 12 um limit, and those to the die
edges are 1.87 to 3.98 um.

3. IR drop
==========

The table gives the worst static drop of each rail at the workload's power
(``ir/ir.rpt``). The maps are ``ir/smw_top_VDD.png`` and
``ir/smw_top_VSS.png`` and the partition's beside them.

==========  ====  =========  ==========  ==============  =======  ======
Level       Rail  Worst      Worst       99.9th pct      Limit    Result
==========  ====  =========  ==========  ==============  =======  ======
smw_band    VDD   2.91 mV    0.416%      0.325%          0.5%     met
smw_band    VSS   3.00 mV    0.429%      0.327%          0.5%     met
smw_top     VDD   12.00 mV   1.714%      1.076%          1.9%     met
smw_top     VSS   11.45 mV   1.636%      0.976%          1.9%     met
==========  ====  =========  ==========  ==============  =======  ======

With M5 straps every 10.8 um (commit ``bddf69d``) the top had dropped
19.16 mV (2.737%) on VDD and 22.39 mV (3.199%) on VSS, worst along one row
of about 40 clock buffers of ``u_port_buffer1`` at x = 750 to 754 um,
y = 226 um. The rails carried their current up to 5.4 um to the nearest
M5 strap. At 5.4 um the worst drop lies in the same region and the
99.9th percentile fell from 1.42% to 1.08%. The drop at the partitions'
supply pins is 0.22% on each rail, so a partition cell sees at most about
0.22% + 0.43% = 0.65% against the 2.4% that the two levels share.

.. image:: 2026-12-21-ir-top-VDD.png
   :width: 600
