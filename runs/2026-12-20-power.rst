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
is analysed as the copy that draws most (``u_band7``, 16.24 mW), fed
where the top's M7 straps cross its M6 straps, every 10 um along each
strap. Each rail gets a map in which every bin shows the worst drop of
the pins inside it, from none (blue) to the rail's worst (red).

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

2. Results
==========

The figures below come from run ``final-cts``, the latest partition
under the top with its clock tree. The top's clock-tree stage writes
no netlist, so its netlist was written from its DEF. The windows are
6,241 cycles of the workload (449.5 to 6,690.5 ns), 3,375 cycles of
the idle run and 2,991 cycles of the partial run. In every window all
969,497 pin activities were annotated, with no pin left out.

2.1 Power
---------

The table gives the typical-corner power of each level in mW
(``build/power/final-cts/report/power.rpt``).

================================  ==========  ========  =========
Part                              Workload    Idle      Partial
================================  ==========  ========  =========
top standard cells                27.27       2.45      9.92
partition standard cells, 8       56.92       1.46      24.71
standard cells                    84.19       3.91      34.63
SRAMs by the model, 64            64.86       6.40      31.00
total                             149.05      10.31     65.63
band-stream cells of the top      1.43        1.43      1.43
================================  ==========  ========  =========

The partition copies draw 6.38 to 7.77 mW of cells at full load,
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
idle / full, standard cells     4.64%     <= 15%    met
partial / full, standard cells  41.13%    <= 58%    met
==============================  ========  ========  ======

2.2 Gating, cells and floorplan
-------------------------------

The table gives the cell figures of the same netlists
(``build/power/final-cts/cells/cells.rpt``).

====================  ==============  ===============  ========  =======  ======
Level                 Flops           Gated            Cells     SLVT     Result
====================  ==============  ===============  ========  =======  ======
top                   18,482          18,438 (99.8%)   77,207    4.4%
``smw_band``          4,980           4,979 (100.0%)   20,288    6.9%
top and 8 partitions  58,322          58,270 (99.9%)   239,511   6.1%     met
====================  ==============  ===============  ========  =======  ======

The ungated flops are the reset synchronizers, the root-gate control
and the partition's reset register (``reset_n``), which must see every
clock. The gated share meets the target of 92%, and the SLVT share the
limit of 25%.

The routed partition fills 54.0% of its core (15,989 of 29,605 um2)
against the planned 53%. The top's widest channel is 12.00 um, between
neighbouring partitions of both rows and between ``u_band4`` and the
notch, against the limit of 12 um. The channels to the west and east
die edges are 1.97 um, and those to the south and north edges 3.98 and
4.03 um.

2.3 IR drop
-----------

The table gives the worst static drop of each rail at the workload's
power (``build/power/final-cts/ir/ir.rpt``). The maps are
``smw_band_VDD.png``, ``smw_band_VSS.png``, ``smw_top_VDD.png`` and
``smw_top_VSS.png`` in the same folder. The partition is analysed as
``u_band7``, which draws 15.88 mW.

==========  ====  =========  ==========  ==============  =======  ======
Level       Rail  Worst      Worst       99.9th pct      Limit    Result
==========  ====  =========  ==========  ==============  =======  ======
smw_band    VDD   2.89 mV    0.413%      0.322%          0.5%     met
smw_band    VSS   2.99 mV    0.427%      0.326%          0.5%     met
smw_top     VDD   19.46 mV   2.781%      2.501%          1.9%     missed
smw_top     VSS   18.67 mV   2.667%      2.427%          1.9%     missed
==========  ====  =========  ==========  ==============  =======  ======

The partition's worst drop lies on its clock root buffers
(``clkbuf_0__07035_``) at the spine edge beside the clock pin. The
top's drop exceeds 1.9% on 3,118 pins, all at the east edge: 2,313 in
and around the two port buffers' fences near x = 700 to 740 um, and
803 near x = 820 um, where the port buffers' leaf clock buffers
(``clkbuf_leaf_0_u_port_buffer0__02847_``) reach the worst. The port
buffers hold about 6,200 flops clocked every cycle at full load, on a
grid whose M5 and M6 straps are 10.8 and 21.6 um apart. The top's
drop at the partitions' supply pins is 0.24% on VDD and 0.28% on VSS,
so a partition cell sees at most about 0.28% + 0.43% = 0.71% against
the 2.4% that the two levels share.

Run ``final-placed`` gave the same ratios within two points (3.20%
idle, 38.80% partial). Its top had no clock tree, so each unit gate
drove its flops alone, and the top's drop reached 10.9% on the port
buffers' gates. On that partition, routed earlier, the partition's VDD
drop was 0.566% on the same clock root buffers.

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

The idle ratio is 4.64% against 15%, so the band streams are not
gated at the top's ports. In the idle run the band-stream buffers and
inverters of the top (3,814 cells) draw 1.43 mW, and the partitions'
band-stream buffers (969 a copy) and input registers (257 a copy)
1.10 mW, together 3.0% of the full-load cell power.

The bench's samples count up, so each data bit toggles only 0.124
times a cycle, where sampled signals toggle about 0.5 times. With
these cells' pins, the input registers' data pins included, set to
0.5 toggles a cycle, the idle run draws 7.47 mW more, and the idle
ratio becomes 13.52%. The full-load power in that ratio keeps the
bench's samples. Random samples would raise it too, since most of it
is the 512-bit datapath, so the ratio with real samples lies below
13.52%, within the limit by 1.5 points or more. A gate at each
stream's port (2,056 gates) would remove most of the 7.47 mW, and it
remains the remedy if the routed top or a bench with random samples
brings the measured ratio near the limit.

5. Not run and open
===================

* The top has its clock tree but is not routed. Its cell power and
  drop come from placement estimates. The power and drop of the
  routed, extracted top remain to be measured, which the
  specification requires.
* The top's drop misses its 1.9% share at the port buffers on the
  east edge (2.78% VDD, 2.67% VSS).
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
