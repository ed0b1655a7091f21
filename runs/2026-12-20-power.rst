==========================================================
Power, clock gating, cell mix and IR drop of the hierarchy
==========================================================

1. Method
=========

The bench's three activity runs (workload, idle and partial) are
simulated on the layout netlists, the top's netlist with the
partition's netlist in all eight instances, from the kit's cell models
and the project's SRAM model, without timing. Each run is simulated
first on the RTL, which gives its window, and then twice on the
netlists, counting from each end of the window, so that the difference
of the two counts is the window's activity. The window runs from the
first to the last beat on either record port, or, in a run that sends
no record, from the reset release to the end. The closing register
checks are therefore left out. Every cell pin then receives the
activity of its net, and the power tool finds activity on every pin
of both levels.

Power is taken at the typical corner (TT, 0.70 V) in one session a
level. The partition's database serves each of its eight copies in
turn, with that copy's activity. No clock is defined in these
sessions, so that clock nets also follow the simulation (section 3).
Standard-cell power is the total without macros. Each SRAM is
counted by the model of the specification (section 10.3), 5 mW at one
access per cycle scaled by the share of cycles in which its enable is
high, and 0.1 mW for the rest. The partition instances at the top are
counted from the partition sessions.

A flop counts as gated when a clock gate other than a root gate drives
its clock pin, directly or through buffers and inverters. The root
gates are the partition and record-port gates of ``u_root_gates``.
SLVT share counts every logic cell of the top and of eight partitions,
without taps, fill and macros. Partition utilization is cells, taps
and macros over the core rows. Channels are the gaps between
neighbouring partitions in a row and between a partition and the die
edge, the notch included. The side that faces the spine is the top's
placement region and is not a channel.

Static drop is solved per rail at full load, with the workload's
powers and the SRAM model. The top is fed at its bumps (the bump list
of the floorplan, at the typical supply), and each partition instance
draws its own cell and SRAM power at its supply pins. The partition
is analysed as the copy that draws most, fed where the top's M7 straps
cross its M6 straps, every 10 um along each strap. Each rail gets a
map in which every bin shows the worst drop of the pins inside it,
from none (blue) to the rail's worst (red).

The steps run with ``make power`` and the variables below, and each
run writes its folder under ``build/power``. Every step reads copies of
the layout files, the partition views and the bench, taken once per
run folder, since the layout flows rewrite theirs in place.

.. list-table::
   :header-rows: 1

   * - Run folder
     - Partition
     - Top
     - Variables
   * - ``placed-placed``
     - placed, parasitics estimated from placement, copied at 18:11 UTC
     - placed, estimated, copied at 18:11 UTC
     - ``POWER_STAGE=placed``
   * - ``final-placed``
     - routed and extracted (``final.spef``), copied at 18:36 UTC
     - placed on the routed partition's views, estimated, copied at 18:36 UTC
     - ``POWER_BAND_STAGE=final POWER_TOP_STAGE=placed POWER_BAND_SPEF=build/smw_band/final.spef``
   * - ``final-cts``
     - routed and extracted (``final.spef``), copied at 19:07 UTC
     - with its clock tree, estimated from placement, copied at 19:07 UTC
     - ``POWER_BAND_STAGE=final POWER_TOP_STAGE=cts POWER_BAND_SPEF=build/smw_band/final.spef``
   * - ``final-final``
     - routed and extracted (``final.spef``), copied at 20:14 UTC
     - routed and extracted (``final.spef``), copied at 20:14 UTC
     - ``POWER_STAGE=final POWER_BAND_SPEF=build/smw_band/final.spef POWER_TOP_SPEF=build/smw_top/final.spef``

2. Results
==========

The figures below come from run ``final-final``, the routed and
extracted hierarchy. The windows are 6,241 cycles of the workload
(449.5 to 6,690.5 ns), 3,375 cycles of the idle run and 2,991 cycles
of the partial run. In every window all 1,014,143 pin activities were
annotated, with no pin left out.

2.1 Power
---------

The table gives the typical-corner power of each level in mW
(``build/power/final-final/report/power.rpt``).

================================  ==========  ========  =========
Part                              Workload    Idle      Partial
================================  ==========  ========  =========
top standard cells                27.99       2.47      10.44
partition standard cells, 8       57.08       1.47      24.78
standard cells                    85.06       3.93      35.23
SRAMs by the model, 64            64.86       6.40      31.00
total                             149.92      10.33     66.23
================================  ==========  ========  =========

The partition copies draw 6.40 to 7.79 mW of cells at full load,
``u_band3`` and ``u_band7`` most. Each SRAM is enabled in 18.6% of
the workload's cycles, close to the 19% that the specification derives
from one write in 8 cycles and 8 reads in 130, so each draws 1.01 mW.
In the partial run the SRAMs of bands 0 to 3 are enabled in 15.7% of
the cycles, and those of bands 4 to 7 never.

The ratios are measured against the specification's targets as
follows.

==============================  ========  ========  ======
Figure                          Measured  Target    Result
==============================  ========  ========  ======
idle / full, standard cells     4.62%     <= 15%    met
partial / full, standard cells  41.41%    <= 58%    met
==============================  ========  ========  ======

The top with its clock tree but estimated wires (run ``final-cts``)
gave 4.64% and 41.13%, and 27.27 mW of top cells at full load.

2.2 Gating, cells and floorplan
-------------------------------

The table gives the cell figures of the same netlists
(``build/power/final-final/cells/cells.rpt``).

====================  ==============  ===============  ========  =======  ======
Level                 Flops           Gated            Cells     SLVT     Result
====================  ==============  ===============  ========  =======  ======
top                   18,482          18,438 (99.8%)   93,015    7.4%
``smw_band``          4,980           4,979 (100.0%)   21,105    6.6%
top and 8 partitions  58,322          58,270 (99.9%)   261,855   6.9%     met
====================  ==============  ===============  ========  =======  ======

The ungated flops are the reset synchronizers, the root-gate control
and the partition's reset register (``reset_n``), which must see every
clock. The gated share meets the target of 92%, and the SLVT share the
limit of 25%.

The routed partition fills 54.2% of its core (16,050 of 29,605 um2)
against the planned 53%. Two of the routed top's channels are wider
than 12 um: 12.10 um between ``u_band5`` and ``u_band6``, and 12.05 um
between ``u_band4`` and the notch. The other channels between
partitions are 11.95 um, those to the west and east die edges 1.97 to
2.02 um, and those to the south and north edges 3.98 and 4.03 um. The
earlier placement of the top had 12.00 um in every such channel (run
``final-cts``).

2.3 IR drop
-----------

The table gives the worst static drop of each rail at the workload's
power (``build/power/final-final/ir/ir.rpt``). The maps are
``smw_band_VDD.png``, ``smw_band_VSS.png``, ``smw_top_VDD.png`` and
``smw_top_VSS.png`` in the same folder. The top's maps show its own
cells and one supply node of each partition. The partition is analysed
as ``u_band7``, which draws 15.90 mW.

==========  ====  =========  ==========  ==============  =======  ======
Level       Rail  Worst      Worst       99.9th pct      Limit    Result
==========  ====  =========  ==========  ==============  =======  ======
smw_band    VDD   2.91 mV    0.416%      0.325%          0.5%     met
smw_band    VSS   3.00 mV    0.429%      0.327%          0.5%     met
smw_top     VDD   21.57 mV   3.081%      2.459%          1.9%     missed
smw_top     VSS   20.54 mV   2.934%      2.353%          1.9%     missed
==========  ====  =========  ==========  ==============  =======  ======

The partition's worst drop lies on its clock root buffers
(``clkbuf_leaf_4__07035_``) at the spine edge beside the clock pin.
The top's VDD drop exceeds 1.9% at 1,326 cells, all in the port
buffers at the east edge: near x = 720 to 760 um, y = 220 to 240 um,
where the leaf clock buffers of ``u_port_buffer1`` reach the worst,
and along the east edge at x = 800 to 825 um, y = 280 to 360 um. Those
are the leaf clock buffers of both port buffers and their flops,
about 6,200 flops clocked every cycle at full load, on a grid whose M5
and M6 straps are 10.8 and 21.6 um apart. The top's drop at the
partitions' supply pins is 0.21% on each rail, so a partition cell
sees at most about 0.21% + 0.43% = 0.64% against the 2.4% that the
two levels share.

3. Clock nets in the power sessions
===================================

The first sessions read the functional constraints. The power analysis
then drives every pin of a clock's network at the clock's own rate and
ignores the simulated activity there. In a partition session the
clock port is the clock's source, so the partition's tree ran at the
full rate in the idle run too, although the top's root gate stops it.
The simulated clock port of ``u_band0`` toggles 62 times in 3,375 idle
cycles. The SRAM clock drivers and the tree's root buffers of each copy
then drew 0.33 mW, the same in the idle run as at full load. The fix
defines no clock in the power and grid sessions, so that clock nets
follow the simulation like every other net. The table compares the two
on run ``final-placed``.

==========================================  ===============  ============
Figure                                      Clocks defined   No clocks
==========================================  ===============  ============
partition cells, idle, one copy             0.48 mW          0.17 mW
partition cells, full load, 8 copies        59.79 mW         59.52 mW
top cells, full load                        18.22 mW         42.42 mW
idle / full, standard cells                 7.30%            3.20%
partial / full, standard cells              43.42%           38.80%
==========================================  ===============  ============

The top's full-load power rose because its clock nets had no wire
estimate while clocks were ideal. Without clocks their placed wires are
estimated like the others. On the placed top these nets run unbuffered
from each gate to its flops. With its clock tree (run ``final-cts``)
the top draws 27.27 mW at full load.

The run on the placed partition (``placed-placed``) gave 1.54% idle
and 36.86% partial, with 83.84 mW in the eight partitions at full
load. Its unbuffered gated clock nets are estimated larger than the
routed tree.

4. Gating of the band streams at the top's ports
================================================

The idle ratio is 4.62% against 15%, so the band streams are not
gated at the top's ports. In the idle run the band-stream buffers and
inverters of the top (5,138 cells) draw 1.46 mW, and the partitions'
band-stream buffers (969 a copy) and input registers (257 a copy)
1.11 mW, together 3.0% of the full-load cell power.

The bench's samples count up, so each data bit toggles only 0.124
times a cycle, where sampled signals toggle about 0.5 times. With
these cells' pins, the input registers' data pins included, set to
0.5 toggles a cycle, the idle run draws 7.56 mW more, and the idle
ratio becomes 13.51%. The full-load power in that ratio keeps the
bench's samples. Random samples would raise it too, since most of it
is the 512-bit datapath, so the ratio with real samples lies below
13.51%, within the limit by 1.5 points or more. A gate at each
stream's port (2,056 gates) would remove most of the 7.56 mW, and it
remains the remedy if a bench with random samples brings the measured
ratio near the limit.

5. Not run and open
===================

* The top's drop misses its 1.9% share at the port buffers on the
  east edge (3.08% VDD, 2.93% VSS).
* Two of the routed top's channels are 0.10 and 0.05 um wider than
  12 um.
* The power sessions read the partition's typical timing view only to
  link the top. The partitions' power comes from their own sessions.
* The top was routed on the partition's views of 18:17 UTC, while the
  partition's netlist and parasitics in run ``final-final`` are those
  of its routing at 19:50 UTC. Both have the same ports and outline.
* Power is the average of a zero-delay simulation, so glitches are not
  counted.
* The top's grid analysis draws each partition's power at the
  partition's supply pins. The partition's own drop is analysed on
  its own grid, and the two are added by hand.
* The bench file was copied from the working tree with uncommitted
  changes to its checks. Its stimulus is unchanged, since every record
  of the workload and partial runs left on the same cycle as in the
  sign-off run of the committed bench.
* In the simulator the bench's closing register checks take about 290
  cycles longer than in Verilator. The partial run once reached its
  watchdog there after its last record (run ``placed-placed``). Such a
  run is taken when the watchdog is its only fault, and its activity
  report names the fault.
