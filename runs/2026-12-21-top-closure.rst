===========================
Top closure and sign-off
===========================

The whole sign-off of the top in run 2026-12-21-top-signoff failed on the
slew of the inputs that cross a partition and on the skew of the port
registers, and the partition missed its utilization. The partition was
re-derived first (run 2026-12-21-band-outline), which widened the top's box
to 846.4 by 572.7 um. Each miss of the top was then traced on trial layouts
at 4 threads and fixed in the flow, and both levels were rebuilt from a
clean checkout of commit ``fc29642`` and signed off with ``make signoff``
(``--record --release``, run 2026-12-21-release).

.. image:: 2026-12-21-top-release.png
   :width: 600

1. Causes and fixes
===================

Crossing slew
-------------

The crossing inputs over 320 ps ran beside another stream for the whole
203 um over their partition. The global router turned streams in the 3.9 um
strip between the die edge and the partition onto another stream's column
(``band7_data[168]`` moved 4.3 um to sit beside ``[157]``), and pins on an
M7 power strap jogged round it (``band2_valid`` at x = 1.936 um, on the
strap at 1.728 to 2.272 um). The pin script now reads the M7 strap line of
the grid script and keeps each crossing pin and both of its neighbour tracks
clear of the straps. Over each crossed partition M7 stays open only on the
pins' tracks and one spare track between each pair, so a stream that turns
still has two empty tracks on either side. The global router sees only the
blocks beside the pins' tracks, because with all of them it led up to 934
streams round the partitions and missed setup by 157 ps. The other blocks
are added before detailed routing, and all are removed after it. On a trial
layout the worst crossing-input slew at SS fell from 420.7 to 180.2 ps and
the largest load from 54 to 26 fF, with no stream one track from another.

Port skew
---------

Sign-off measures the 1,121 port registers against the mean arrival of all
``clk`` registers. Rebuilt at the new box, the old flow left them up to
163 ps from that mean at SS, with 82 over 50 ps and six clock pins over the
60 ps slew limit at TT. The cause was the port buffers' placement fences,
which kept every other cell out of their boxes, the clock tree's buffers
included. The buffers that drive the port buffers' register gates stood at
the fence edges, up to 125 um from their gates, with 84 to 106 ps on a
single ``BUFx12f``, and which branch got a near buffer changed from run to
run. Sizing and placing the port gates as one group, as first planned,
gave +55 ps and then +119 ps on two placements one gate apart, and nothing
once the fences were gone, so it was dropped. The clock tree stage now takes
the fences off, since placement is done, and a clock ECO stage on the routed
top measures the port registers on the extracted wires at SS and FF and
sizes up late branches or delays early leaves that lie more than 15 ps from
the mean. The tree's wire fell from 115 to 41 mm.

Pin buffers
-----------

A sign-off of the trial layouts found 13 AXI address inputs driving logic
straight from the pin. Timing repair at placement had taken out their pin
buffers (it removed 1,164 buffers in all), so the placement stage now
buffers such inputs again after repair.

Drop at the east edge
---------------------

With the wider box the centred bump columns left 22 um to the east edge,
where the port buffers' clock trees draw the densest current, and the
project's own drop check read 1.900% on VSS against the top's 1.9% share
there. The bump columns now keep to the east edge (12 um).

Hold buffers and cells
----------------------

The routed top of run 2026-12-21-top-signoff held 84,516 cells, 38,271 of
them buffers. Rebuilt at the new box, it held 12,692 hold buffers, and 7,878 of the
12,011 whose chains were traced sat on shift paths between flops of different register gates, whose branches
differed by up to 210 ps at FF. The chains now keep the flops behind one
gate together, which removed about 5,500 hold buffers. Of the hold chains
left, most lie on the link words from the partitions into the top's
receive registers. Their clock arrives 175 to 215 ps after the partitions'
clock pins, against a partition clock-to-output of about 200 ps at FF, so the
margin is about 20 ps, and the global route's estimate put those clocks
70 ps later than extraction did, so repair added chains that the routed top
does not need (+124 ps of hold slack on ``g_port0_rx[1]`` words). The table
gives the cells of the routed top by origin.

==============================  ===============  ===============
Cells                           before           release
==============================  ===============  ===============
logic from synthesis            46,084           46,219
repair buffers                  21,012           20,759
hold buffers                    12,692           6,163
clock tree                      about 3,500      3,721
input pin buffers               383              406
total, without taps and fill    84,654           77,296
==============================  ===============  ===============

"Before" is the old flow rebuilt at the new box. Of the 6,163 hold buffers
of the release layout, the 5,549 whose chains were traced serve receive
registers of the links (2,213), shift paths inside the descriptor queues
(1,025) and port buffers (412), and the partitions' inputs (637).

The ready path
--------------

The record ports' ready still enables the port buffers' register gates,
whose clock comes about 260 ps ahead of the port registers. A trial that
made ready a data enable moved the miss into hold and was dropped (run
2026-12-21-ready-trial).

2. Results
==========

The whole sign-off of the release layouts (run 2026-12-21-release) passed
every check of the top but ``levels``, which failed only because the top's
run had started beside the partition's. The main lines::

   PASS  electrical   19 of 19 items passed, 974 s
   PASS  slack        54 of 54 items passed, 984 s
   PASS  ir           2 of 2 items passed, 2376 s
   PASS  routing      6 of 6 items passed, 3892 s
   PASS  drc          3 of 3 items passed, 4736 s
   PASS  clocks       24 of 24 items passed, 4912 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail smw_band: no run of its own has judged this GDS

The table compares the layout of run 2026-12-21-top-signoff with the release
layout. Trial figures above come from the flow's own timing of trial
layouts at 4 threads.

==================================  =====================  =====================
Figure                              ``fa4b595``            release (``fc29642``)
==================================  =====================  =====================
bounding box                        824.8 x 572.7 um       846.4 x 572.7 um
setup slack, sign-off, SS           +27.5 ps               +30.3 ps
hold slack, sign-off, FF            +7.9 ps                +14.7 ps
slew over 320 ps, SS                18 pins, worst 440 ps  none
port skew, SS                       64 ps, 48 over         37.2 ps, none over
clock slew, worst                   not recorded           25.3 ps
static drop, sign-off, VDD / VSS    1.37% / 1.38%          0.60% / 0.62%
static drop, own, VDD / VSS         1.71% / 1.64%          0.85% / 0.80%
global route overflow, tracks       738                    143
detailed route violations           0                      0
cells, flow count                   84,516                 76,320
flat timing, SS setup / FF hold     +16.2 / +10.1 ps       +1.2 / +7.4 ps
==================================  =====================  =====================

Flat timing lost margin although the top's own slack grew. Its worst path
runs from ``rec0_ready`` to ``u_port_buffer0/slot_valid[2]``, the ready
path of finding CR-4, whose slack moves by 20 ps or more between layouts.
DRC ran on 986 of the top's 4,930 windows. The partition's own drop
analysis, fed at the top's strap crossings, read 0.502% on VSS against its
0.5% share, at the partition's clock root buffer near its south edge. The
partition's M5 straps every 2.7 um later closed it (run
2026-12-21-band-grid).

