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

2. Results
==========

The figures below come from run ``final-placed``. The windows are
6,241 cycles of the workload (449.5 to 6,690.5 ns), 3,375 cycles of
the idle run and 2,991 cycles of the partial run. In every window all
961,413 pin activities were annotated, with no pin left out.

2.1 Power
---------

The table gives the typical-corner power of each level in mW
(``build/power/final-placed/report/power.rpt``).

================================  ==========  ========  =========
Part                              Workload    Idle      Partial
================================  ==========  ========  =========
top standard cells                42.42       1.90      13.80
partition standard cells, 8       59.52       1.36      25.76
standard cells                    101.94      3.26      39.56
SRAMs by the model, 64            64.86       6.40      31.00
total                             166.80      9.66      70.56
band-stream cells of the top      1.40        1.40      1.40
================================  ==========  ========  =========

The partition copies draw 6.67 to 8.13 mW of cells at full load,
``u_band3`` and ``u_band7`` most. Each SRAM is enabled in
18.6% of the workload's cycles, close to the 19% that the
specification derives from one write in 8 cycles and 8 reads in 130,
so each draws 1.01 mW. In the partial run the SRAMs of bands 0 to 3
are enabled in 15.7% of the cycles, and those of bands 4 to 7 never.

The ratios are measured against the specification's targets as
follows.

==============================  ========  ========  ======
Figure                          Measured  Target    Result
==============================  ========  ========  ======
idle / full, standard cells     3.20%     <= 15%    met
partial / full, standard cells  38.80%    <= 58%    met
==============================  ========  ========  ======

2.2 Gating, cells and floorplan
-------------------------------

The table gives the cell figures of the same netlists
(``build/power/final-placed/cells/cells.rpt``).

====================  ==============  ===============  ========  =======  ======
Level                 Flops           Gated            Cells     SLVT     Result
====================  ==============  ===============  ========  =======  ======
top                   18,482          18,438 (99.8%)   68,941    8.9%
``smw_band``          4,980           4,979 (100.0%)   20,860    4.5%
top and 8 partitions  58,322          58,270 (99.9%)   235,821   5.8%     met
====================  ==============  ===============  ========  =======  ======

The ungated flops are the reset synchronizers, the root-gate control
and the partition's reset register (``reset_n``), which must see every
clock. The gated share meets the target of 92%, and the SLVT share the
limit of 25%.

The routed partition fills 54.3% of its core (16,069 of 29,605 um2)
against the planned 53%. The top's widest channel is 12.00 um, between
neighbouring partitions of both rows and between ``u_band4`` and the
notch, against the limit of 12 um. The channels to the west and east
die edges are 1.97 um, and those to the south and north edges 3.98 and
4.00 um.

2.3 IR drop
-----------

The table gives the worst static drop of each rail at the workload's
power (``build/power/final-placed/ir/ir.rpt``). The maps are
``smw_band_VDD.png``, ``smw_band_VSS.png``, ``smw_top_VDD.png`` and
``smw_top_VSS.png`` in the same folder.

==========  ====  =========  ==========  ==============  =======  ======
Level       Rail  Worst      Worst       99.9th pct      Limit    Result
==========  ====  =========  ==========  ==============  =======  ======
smw_band    VDD   3.96 mV    0.566%      0.336%          0.5%     missed
smw_band    VSS   3.13 mV    0.447%      0.331%          0.5%     met
smw_top     VDD   76.25 mV   10.89%      3.55%           1.9%     not judged
smw_top     VSS   80.95 mV   11.56%      3.76%           1.9%     not judged
==========  ====  =========  ==========  ==============  =======  ======

The partition's worst VDD drop lies on the clock root buffers
(``clkbuf_0__07035_``, ``clkbuf_leaf_7_clk``) at 5 um from the spine
edge, beside the clock pin, and misses its 0.5% share by 0.07 points.
The top's worst drops lie on the unit gates of the two port buffers
(``u_port_buffer1``, ``u_port_buffer0``) at the east edge. The placed
top has no clock tree, so each of these gates drives its thousands of
flops alone and carries their whole clock power in one cell. Its worst
figure is therefore not judged until the top has its tree. The top's
drop at the partitions' supply pins is 0.35% on VDD and 0.34% on VSS,
so a partition cell sees at most about 0.35% + 0.57% = 0.92% against
the 2.4% that the two levels share.

3. Clock nets in the power sessions
===================================

The first sessions read the functional constraints. The tool then
drives every pin of a clock's network at the clock's own rate and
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
estimated like the others. Until the top has its tree these nets run
unbuffered from each gate to its flops, so the top's clock power
remains an estimate.

The run on the placed partition (``placed-placed``) gave 1.54% idle
and 36.86% partial, with 83.84 mW in the eight partitions at full
load. Its unbuffered gated clock nets are estimated larger than the
routed tree.

4. Gating of the band streams at the top's ports
================================================

The idle ratio is 3.20% against 15%, so the band streams are not
gated at the top's ports. In the idle run the band-stream buffers and
inverters of the top (3,364 cells) draw 1.40 mW, 1.4% of the full-load
cell power, and the eight idle partitions 1.36 mW. The bench's samples
count up, so each data bit toggles only 0.124 times a cycle. Random
samples toggle 0.5 times a cycle. Scaling the stream cells and the
idle partitions by that factor gives an idle ratio of at most 11.39%,
still within 15%, and the full-load power, which would also rise, is
kept at its measured value in that bound.

5. Not run and open
===================

* The top is placed but not routed. Its cell power comes from
  placement estimates without a clock tree, and its IR hot spots are
  not judged. The power and drop of the routed, extracted top remain
  to be measured, which the specification requires.
* The partition's VDD drop misses its 0.5% share by 0.07 points at
  the clock root near the spine edge.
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
