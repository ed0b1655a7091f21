=============================
Peacock-SMW Integration Notes
=============================

The block is delivered as the top ``smw_top`` with eight placed instances of
the hardened partition ``smw_band``. ``make handoff`` builds both levels from
a checkout of the repository and the installed tools, and collects in
``build/handoff`` everything that chip integration needs, one folder a level.
This document describes that folder, and a reader needs nothing else.

1 Hand-off
==========

1.1 Views
---------

Each level's folder (``smw_top/`` and ``smw_band/``) holds the views below,
each file named after its level. ``SHA256SUMS`` beside the two folders lists
the sum of every file.

=======================================  ==================================================
File                                     Content and origin
=======================================  ==================================================
``layout/LEVEL.odb``, ``LEVEL.def``      routed database and DEF after the last repair
                                         round on extracted wires
``layout/LEVEL.gds``                     GDS of the level, merged with the standard
                                         cells and, for the top, the partition's GDS
                                         in its eight places, with the SRAMs as
                                         empty cells (section 9)
``abstract/LEVEL.lef``                   abstract written from the routed database,
                                         with pins and obstructions on every layer that
                                         the level uses
``abstract/LEVEL_ports.csv``,            every signal pin with its edge, position and
``LEVEL_ports.rst``                      layers, and the same grouped by port (section 2)
``timing/LEVEL_slow.lib``,               Liberty timing models at SS, TT and FF
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``timing/LEVEL_arcs.txt``                worst arcs and clock insertion of each model
``netlist/LEVEL.v``                      gate-level netlist with the stitched scan
                                         chains, without taps and fill
``parasitics/LEVEL.spef``                parasitics extracted from the routed layout
``constraints/``                         constraints by mode (section 5)
``test/LEVEL_scan_chains.csv``           scan chains traced through the netlist
                                         (section 6)
``test/smw_top_test_modes.txt``          clocks and held ports of each mode (section 6)
``power/``                               power report, IR report and maps, bump list
                                         and the activity they came from (section 7)
``spares/LEVEL_spares.csv``,             every spare cell with its place and state, and
``LEVEL_spares.txt``                     the level's spare figures (section 10)
=======================================  ==================================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. Setup and hold are signed off in every
mode at SS and FF with 5% on-chip variation, and power is reported at TT. The
SRAM macro has only a typical timing view, so it is derated by 10% at all
corners, and figures that rest on it are estimates.

1.2 How the views are made
--------------------------

The abstract of the top starts as the stock abstract of the routed database,
which covers the bounding box. ``scripts/lef_outline.py`` then cuts every
obstruction to the L-shaped die polygon of the DEF, adds the same polygon on
the ``OVERLAP`` layer, and fails if any pin or obstruction lies in the notch.
The notch is therefore free on every layer (section 2.2).

Each timing model is written in a session of its own with one corner loaded,
from the routed database, its extracted parasitics and the constraints
``views.sdc`` of its level. With several corners loaded, every model would
take the slow corner's clock-to-output. ``views.sdc`` is the flow mode of the
level's constraints, with ``scan_en`` and ``test_mode`` free so that the
models hold the shift and reset paths too, and without the input driving cell,
which would otherwise add its delay to every arc. The top's model is written
with the partition's model of the same corner in its eight places.

Every arc of a model is measured against the clock at its pin. The setup and
hold arcs include the 5% on-chip variation of sign-off, but the
clock-to-output arcs do not, so a chip-level derate on the model's delays
(``set_timing_derate -cell_delay``) must not be applied to its checks. Clock
uncertainty is left out of every arc. ``make handoff`` fails unless each
model's latest clock-to-output falls from SS to TT to FF, and lies at FF below
0.8 times its SS value.

``make views-check`` compares each level's models with flat timing of the
routed level at every corner, on the views' constraints, with setup and hold
taken under the 5% derate and clock-to-output without it. The worst setup,
hold and clock-to-output of each clock, over all ports and over the
functional ports, must agree within 3 ps, about 1 ps of table error for each
model level that a path crosses. The release record gives the table.

The table gives the check of the release 1.4 layouts for the top at SS and
FF, in ps, over all ports (run 2026-12-23-release-1.4). The partition's
models agreed with its flat timing within 0.9 ps at every corner.

=================================  ======  ======  ======  ======
Arc                                Model   Flat    Model   Flat
                                   SS      SS      FF      FF
=================================  ======  ======  ======  ======
setup, ``clk``                     1379.3  1379.3  654.9   654.8
setup, ``reg_clk``                 645.3   645.3   284.0   284.0
hold, ``clk``                      483.7   483.7   292.4   292.5
hold, ``reg_clk``                  504.5   504.5   293.4   293.4
clock-to-output, latest            1380.4  1378.3  763.4   762.4
clock-to-output, earliest          654.1   654.1   391.8   391.8
=================================  ======  ======  ======  ======

The flat figures of clock-to-output are taken without the on-chip variation,
as the models are written. With it the latest output arrives 5% later.

1.3 Known contents of the models
--------------------------------

The partition drives ``cfg_rdata[31:16]`` from constants, so its model has no
arc on those 16 pins. A reader of the top's abstract needs an ``OVERLAP``
layer in its technology. The kit's technology LEF has that layer commented
out, so OpenROAD warns (ODB-0176) and reads the rest of the abstract, whose
obstructions alone keep the notch free.

2 Ports and outline
===================

2.1 Ports by edge
-----------------

The top is L-shaped, 844.3 by 572.7 um over its bounding box, with its origin
at the south-west corner. The table gives the top's pins grouped by port and
edge. From and To are the lowest and highest pin centre along the edge (x on
a north or south edge, y on a west or east edge), in um. The table is written
by ``scripts/port_table.py`` from the abstract, and the hand-off folder holds
the same table and every single pin in ``abstract/smw_top_ports.csv``.

=============  =========  ===========  ====  ======  =========  =======
Ports          Direction  Edge         Pins  Layers  From (um)  To (um)
=============  =========  ===========  ====  ======  =========  =======
``band4_``     input      west         257   M4, M6  223.6      237.7
``band1_``     input      west         257   M4, M6  279.2      293.3
``band0_``     input      west         257   M4, M6  334.9      349.0
``scan_in``    input      north        114   M7      115.8      487.1
``scan_out``   output     north        114   M7      123.5      500.2
``axi_``       output     north        41    M7      401.1      427.6
``axi_``       input      north        65    M7      401.5      441.4
``reg_clk``    input      north        1     M7      441.8      441.8
``reg_rst_n``  input      north        1     M7      442.2      442.2
``irq``        output     north        1     M7      442.6      442.6
``scan_en``    input      north        1     M7      443.0      443.0
``test_mode``  input      north        1     M7      443.3      443.3
``trig_``      input      notch west   20    M4, M6  375.8      376.8
``clk``        input      notch south  1     M5      515.3      515.3
``rst_n``      input      notch south  1     M5      517.4      517.4
``ts_``        input      notch south  49    M5, M7  525.1      527.7
``rec1_``      output     east         517   M4, M6  234.7      291.4
``rec1_``      input      east         1     M4      234.9      234.9
``rec0_``      output     east         517   M4, M6  305.2      361.9
``rec0_``      input      east         1     M4      305.4      305.4
``band2_``     input      south        257   M7      1.9        100.2
``band3_``     input      south        257   M7      172.4      270.7
``band5_``     input      south        257   M7      342.9      441.2
``band6_``     input      south        257   M7      513.4      611.7
``band7_``     input      south        257   M7      683.9      782.2
=============  =========  ===========  ====  ======  =========  =======

The pins on the notch's inner edges stand 0.2 um back from the notch, so that
the trigger processor's own wires keep their end-of-line spacing. The single
input among the ``recN_`` pins is ``recN_ready``. The ports' functions are
given in the interface description, section 1.

The partition is a rectangle of 158.5 by 197.9 um, and all its signal pins lie
on its south edge, as the table below gives (from ``abstract/smw_band.lef``).
The north row of the top holds it mirrored, so that its pins face the spine.

=============  =========  =====  ====  ======  =========  =======
Ports          Direction  Edge   Pins  Layers  From (um)  To (um)
=============  =========  =====  ====  ======  =========  =======
``rst_n``      input      south  1     M5      36.2       36.2
``band_``      input      south  257   M3, M5  36.3       60.7
``acq_``       input      south  13    M3, M5  60.8       61.9
``cmd_``       input      south  21    M3, M5  62.0       63.9
``link_``      output     south  516   M3, M5  64.0       113.5
``clk``        input      south  1     M5      79.3       79.3
``link_``      input      south  1     M3      113.4      113.4
``cfg_``       output     south  33    M3, M5  113.6      117.0
``cfg_``       input      south  38    M3, M5  113.7      120.3
``test_mode``  input      south  1     M5      120.3      120.3
``scan_en``    input      south  1     M3      120.5      120.5
``scan_in``    input      south  10    M3, M5  120.5      121.4
``scan_out``   output     south  10    M3, M5  121.5      122.4
=============  =========  =====  ====  ======  =========  =======

2.2 Notch
---------

The notch for the trigger processor is the north-east corner of the bounding
box, 330.9 by 201.9 um, from x = 513.4 um and y = 370.8 um to the box's
corner. The block places no cell, wire, via, pin or bump in it, on any layer,
M8 and M9 included. The abstract states this twice: its obstructions are
polygons of the L alone, and the same polygon on the ``OVERLAP`` layer tells a
placer that another macro may overlap the bounding box outside it. The
trigger processor connects to ``trig_`` on the notch's west inner edge and to
``clk``, ``rst_n`` and ``ts_`` on its south inner edge.

3 Clocks
========

``clk`` runs at 1.0 GHz and enters on the notch's south inner edge, at the
bend. ``reg_clk`` runs at 500 MHz and must be produced by dividing ``clk``, so
that its rising edges coincide with every second rising edge of ``clk`` at the
pins. Paths between the two clocks are timed as synchronous paths of one
``clk`` period, and the block holds no synchronizer on them. The AXI4-Lite
master must run on ``reg_clk`` or on ``clk`` in the same phase. A master on
``clk`` changes the AXI inputs and samples the outputs only at the ``clk``
edges at which ``reg_clk`` rises.

The timing allows ``reg_clk`` to reach its pin at most 46 ps before or 24 ps
after ``clk`` reaches its own. A ``reg_clk`` that arrives early takes its
lead from the hold slack of the register paths from ``reg_clk`` to ``clk`` and
from the setup slack of those from ``clk`` to ``reg_clk``. One that arrives
late takes its lag from the setup slack of the paths from ``reg_clk`` to
``clk`` and from the hold slack of those from ``clk`` to ``reg_clk``. Each
limit is the smallest of its two slacks at SS and FF. The table gives the
worst slacks of these paths in flat timing of the routed hierarchy, func
mode, in ps, with the 30 ps setup and 8 ps hold uncertainty included (run
2026-12-23-release-1.4).

======================  ========  ========  ========  ========
Paths                   Setup SS  Setup FF  Hold SS   Hold FF
======================  ========  ========  ========  ========
``clk`` to ``reg_clk``  295.3     612.7     101.0     47.1
``reg_clk`` to ``clk``  24.2      510.1     133.4     46.3
======================  ========  ========  ========  ========

The early limit of 46.3 ps is set by hold at FF on the path from ``reg_clk``
to ``u_reg_bridge.top_valid``. The late limit of 24.2 ps is set by setup at
SS on the path from ``reg_clk`` to ``u_reg_bridge.cfg_wdata[22]``. Both
endpoints are ``clk`` registers inside the register bridge.

The chip's clock tree must allow for the block's insertion delay, which the
models give as the clock tree paths below, in ps from the pin to the earliest
and latest register (``timing/smw_top_arcs.txt``, run
2026-12-23-release-1.4). The top's tree includes the root gates and the
partitions' own trees.

===========  ==========  ==========  ==========
Clock        SS          TT          FF
===========  ==========  ==========  ==========
``clk``      467 to 664  363 to 482  302 to 384
``reg_clk``  605 to 641  430 to 452  334 to 350
===========  ==========  ==========  ==========

In scan shift both clocks run at 100 MHz. In capture the functional periods
apply, with ``scan_en`` low and ``test_mode`` high.

4 Resets
========

``rst_n`` and ``reg_rst_n`` are active low. They are synchronized inside the
top, so they may be asserted without regard to the clocks. Each must be held
for at least 8 cycles of its own clock with the clocks running, because the
block resets synchronously. Either can be asserted alone and in any order, and
each domain's reset is described below as if the other domain kept running.

A core reset alone asserts the top's core reset on the third ``clk`` edge
after ``rst_n`` falls, so the core registers take their reset values on the
fourth, and releases it on the third edge after ``rst_n`` rises. Each
partition follows one edge later. While the core is in reset no core port
accepts a transfer, ``recN_valid`` is low, and a record in progress is cut
short without its last beat. All channels return to IDLE, the queues,
counters and configuration registers to their reset values. The AXI4-Lite
slave ends an access that it has fully accepted with SLVERR, and holds
``axi_awready``, ``axi_wready`` and ``axi_arready`` low from the second or
third ``clk`` edge after ``rst_n`` falls, whichever ``clk`` edges ``reg_clk``
rises on, until the core has left reset and the bridge is idle again.

A register reset alone holds the AXI4-Lite slave and its side of the bridge in
reset from the second ``reg_clk`` edge after ``reg_rst_n`` falls to the second
edge after it rises. The slave's outputs and ``irq`` are low from the third
``reg_clk`` edge after ``reg_rst_n`` falls and while the reset lasts.
Acquisition, configuration and records continue, and the record ports never
see the register reset.

After power-up both resets are held while both clocks run, and released in
any order. From the third ``clk`` edge after ``rst_n`` rises the top takes
triggers again, but all channels are IDLE, so a trigger in that first cycle is
refused and counted. The first AXI4-Lite access is accepted once the bridge
is idle, and sees reset values. Software then writes each band's DELAY and
each channel's CH_CONFIG before setting its bit in CONTROL. The interface
description, section 6, gives the port behaviour in detail.

Under ``test_mode`` a low reset pin asserts its reset at once, past the two
synchronizer stages, so both resets must be held high while the chains shift.

5 Port budgets and constraints
==============================

5.1 Budgets
-----------

The top's ports are constrained with the budgets below, which leave the rest
of each cycle to the integrator. Each budget counts from the mean arrival of
its clock at the block's registers, not from the clock pin, so
the chip's tree must deliver the clock early by the insertion delay of
section 3. The models of section 1 restate every budget against the pin.

================================  ===========  =========  =============  ============
Ports                             Clock        Direction  func, capture  shift
================================  ===========  =========  =============  ============
``band0_`` to ``band7_``          ``clk``      input      400 ps         400 ps
``trig_``, ``ts_``                ``clk``      input      500 ps         500 ps
``rec0_``, ``rec1_``              ``clk``      output     550 ps         550 ps
``rec0_ready``, ``rec1_ready``    ``clk``      input      550 ps         550 ps
``axi_``, ``irq``                 ``reg_clk``  both       900 ps         900 ps
``scan_in``, ``scan_out``         the chain's  both       not timed      200 ps
                                  clock
``scan_en``                       ``clk``      input      held at 0      200 ps
``test_mode``                     none         input      held           held at 1
``rst_n``                         ``clk``      input      1,000 ps max   1,000 ps max
``reg_rst_n``                     ``reg_clk``  input      2,000 ps max   2,000 ps max
================================  ===========  =========  =============  ============

The minimum input and output delay is 0 on every port. In func and capture
``scan_en`` is held at 0 and the scan ports are not timed. In shift every
clock runs at 10 ns, so the same budgets leave ample time. The resets are
bounded by a maximum delay from the pin and have no hold check, since each
meets a synchronizer first. Inside the top each partition is timed with its
own budgets of 0.80 ns input delay on ``band_`` and 0.60 ns on the other
inputs and outputs.

5.2 Drivers and loads
---------------------

Each input is signed off with a ``BUFx4_ASAP7_75t_R`` driving its pin, and
each output with a 5 fF load. The band streams on the south edge cross their
own partition on M7 from the pin to the first cell at the spine, about 200 um
with no cell on the way, and the scan and register inputs on the north edge
cross the north row in the same way. Such an input must be driven by a cell
at least as strong as ``BUFx4`` placed at the pin. Each crossing pin keeps
both neighbour tracks free and its wire has M7 to itself over the partition,
so with that driver every input reaches its first cell within the
library's 320 ps limit at SS. The slowest is ``axi_awaddr[6]``, a
north-edge register input, whose first buffer sees 305 ps, the top's worst
slew in sign-off (run 2026-12-23-release-1.4).

5.3 Constraint files
--------------------

``constraints/smw_top_func.sdc``, ``smw_top_shift.sdc`` and
``smw_top_capture.sdc`` hold each mode's constraints as read on the routed
top, written out whole, with each budget's reference register resolved, so
that they stand alone. ``constraints/source/`` holds the project's own files,
which compute those references with the sign-off command's ``at_mean_arrival``
helper and therefore need it installed. The partition's folder holds its
project files only.

6 Test mode and scan
====================

Scan is full, with at most 600 flops per chain and one clock domain per chain.
The top has 114 chains on ``scan_in[113:0]`` and ``scan_out[113:0]``: chains 0
to 33 are the top's own, and chain 34 + 10 b + k is chain k of partition
``u_bandb``. ``test/smw_top_scan_chains.csv`` gives each chain's ports, length,
clock and polarity from ``scan_in`` to ``scan_out``, with its first and last
flop. ``scripts/scan_description.py`` traces the chains through the routed
netlists, and checks their lengths against the stitching step's own list.
The chains of the release 1.4 layouts are summarized below, from both
levels' chain descriptions (run 2026-12-23-release-1.4). The partition's own
description lists its 10 chains, which the top passes through as chains 34 to
113.

=================  ======  ===========  ======================
Chains             Count   Clock        Flops each
=================  ======  ===========  ======================
top, 0 to 32       33      ``clk``      560 or 561
top, 33            1       ``reg_clk``  174
partitions         80      ``clk``      498
=================  ======  ===========  ======================

The modes below are those of ``test/smw_top_test_modes.txt``, which takes the
clocks and the held ports from the written constraints and adds the ports
that the tester holds in shift. Clock gates take ``scan_en`` on their test
enable, and every other input may be left at 0 during shift.

The eight ``stream_open`` registers of the stream hold lie in the top's
chains. The hold gates take ``stream_open & !scan_en``, so in shift the
partitions' band pins stay at 0 whatever the chain data and the band inputs
do, and the band inputs may move during shift, as they could not up to
release 1.2 (specification, section 5.6). Through the hold gates
``scan_en`` also reaches every partition's input registers, so it must fall
at least one shift period, 10 ns, before the first capture edge. It must be
held at 0 in func and capture. In capture each stream passes only if its
``stream_open`` was loaded with 1 (specification, section 11). In the shift
run with moving band inputs none of the partitions' 2,056 band pins moved
in 1,202 shift cycles (run 2026-12-23-release-1.4).

===========  ===================================  =====================================
Mode         Clocks                               Held ports
===========  ===================================  =====================================
func         ``clk`` 1 ns, ``reg_clk`` 2 ns       ``scan_en`` 0, ``test_mode`` 0
shift        ``clk`` and ``reg_clk`` 10 ns        ``scan_en`` 1, ``test_mode`` 1,
                                                  ``rst_n`` 1, ``reg_rst_n`` 1
capture      ``clk`` 1 ns, ``reg_clk`` 2 ns       ``scan_en`` 0, ``test_mode`` 1
===========  ===================================  =====================================

7 Supplies, bumps and power
===========================

7.1 Supplies and bumps
----------------------

The block has one supply, VDD and VSS, with no power domains and no switched
rails. The bumps are 16 um pads on a 50 um grid over the L-shaped outline, not
over the notch, with VDD and VSS alternating as a checkerboard, 88 of each.
Each bump lands on the M9 straps of its net below it. ``power/VDD.vsrc`` and
``power/VSS.vsrc`` give each bump's centre and pad size in um, and the voltage
at which it was analysed. The top routes signals up to M7 and the partition up
to M6. M8 and M9 carry only power, so the integrator must not route signals
over the block on them.

7.2 IR drop
-----------

The static drop limit is 3% per rail at 1.25 times full-load power, which is
2.4% at the workload's own power. The drops of the two levels add, and the
limit is shared as the table gives, with the worst drop of each level at the
workload's power in the project's own analysis (run 2026-12-23-release-1.4).
Each level keeps within its share, and the sum of both levels at 1.25 times
full-load power is 1.442% on VDD and 1.397% on VSS against 3%.

============  ======  ================  ================
Level         Share   VDD               VSS
============  ======  ================  ================
``smw_band``  0.5%    0.291%            0.283%
``smw_top``   1.9%    0.863%            0.834%
============  ======  ================  ================

At the partitions' supply pins the top's drop is 0.212% on VDD and 0.258% on
VSS, so a partition cell sees at most about 0.54%. The SRAMs are taken as
5 mW at one access per cycle, scaled by their access rate, and 0.1 mW when
deselected, so the totals and the drop are estimates.

7.3 Power figures and their activity
------------------------------------

``power/power.rpt`` gives the power of each level at TT for the testbench's
workload, idle and partial runs, with each partition apart, and
``power.json`` the same figures, and ``summary.txt`` and ``summary.csv`` the
ratios, cell shares and drops against their targets. ``ir.rpt`` and the maps
give the static drop
of each rail. ``activity.txt`` names the power run, the testbench with its
SHA-256, and for each run its plusargs, the window over which activity was
counted, and the activity file's name and SHA-256. ``make handoff`` takes the
run made on exactly the routed netlists, DEFs and parasitics that it hands
off, and fails on one made on any other layout.

8 Integrator's part
===================

The integrator must supply the following:

* ``clk`` and a divided, aligned ``reg_clk`` as in section 3, with the
  insertion delay of the block allowed for,
* both resets, held as in section 4,
* the eight band streams, one beat per cycle, without back-pressure, on the
  south and west edges, each bit driven as in section 5.2. The block holds
  each stream at zero behind its pin buffer while the stream's channel
  writes no beats, so the band DSPs may keep streaming while acquisition is
  stopped,
* the trigger processor in the notch, driving ``trig_`` and ``ts_`` on the
  notch's inner edges,
* a memory controller on the east edge that takes the two record ports and
  discards a record cut short by a core reset,
* an AXI4-Lite master, the interrupt input and the scan connections on the
  north edge,
* VDD and VSS bumps in the pattern of section 7.1.

9 Open items and estimates
==========================

Release 1.4 hands off new layouts of both levels, the partition
``smw_band`` and the top ``smw_top``. The release notes, section 2, give the
sign-off verdicts of both levels. Each level keeps within its share of the
drop (section 7.2).

The following are estimates or were not checked in full:

* The SRAM has only a typical timing view, used at every corner with twice
  the cells' derate, so every path through an SRAM, and the models' arcs that
  include one, are estimates. Its power for IR is a model (section 7.2).
* The kit has no layout of the SRAM, so each GDS holds ``fakeram7_64x256``
  as an empty cell of that name, which the SRAM's own layout must replace.
  DRC and LVS did not see the SRAMs' contents.
* DRC ran on a sample of each level's windows (64 of the partition's 320
  and 986 of the top's 4,930), and markers in rules that the kit's own
  blocks also break were not judged.
* LVS traced the metal to the cells' pins and took the partitions as their
  pins, since the kit has no LVS deck.
* Equivalence held ``scan_en`` low, so the scan paths are checked only by the
  scan shift simulation of every chain, and the hold in shift only by the
  shift run with moving band inputs, on zero-delay cell models.
* The idle power is 2.21% of full load on the testbench's counting samples
  and 2.68% with random samples on the streams, since each band stream is
  held behind its pin buffer while its channel writes no beats. The pin
  buffers still follow the samples and add 0.64 mW in idle at random
  samples (run 2026-12-23-release-1.4). The SRAMs' share of the idle power
  rests on their model.
* ``recN_ready`` is the block's tightest input. It enables the port buffers'
  register gates, whose clock comes about 260 ps ahead of the port
  registers. Flat timing of the release 1.4 layouts keeps +30.5 ps at SS
  on ``rec0_ready`` within its 550 ps budget, to its port buffer's clock
  gates and on its worst path alike. ``rec1_ready`` keeps +17.1 ps on its
  worst path and +37.9 ps to its gates. Hold at FF keeps at least +27.7 ps
  on these paths (run 2026-12-23-release-1.4). The margin moves with
  placement from one layout to the next. Ready that arrives earlier than
  the budget gains margin one for one.

10 Spare cells
==============

Both levels hold spare cells in their base layers for metal-only changes
(specification, section 12.5). Each cluster has a tie-low cell and the
cells that the specification lists, with every input on the cluster's tie
net and every output open. The partition's clusters stand in each of its
eight copies, so a change to them holds in all eight, and the top's stand in
its spine. ``make handoff`` writes the list of each level to
``LEVEL/spares/LEVEL_spares.csv``, one row a cell with its instance, cell,
place, orientation, cluster and state, and the figures to
``LEVEL/spares/LEVEL_spares.txt``. A spare is unused while all its inputs
lie on its tie net.

The table gives the spares of the release 1.4 layouts (run
2026-12-23-release-1.4). The reach is the largest Manhattan distance from
any register or clock gate of the level to the centre of its nearest
cluster.

============  ========  ==========  ======  ====  =======
Level         Clusters  Cells each  Spares  Used  Reach
============  ========  ==========  ======  ====  =======
``smw_band``  38        13          494     0     18.2 um
``smw_top``   84        15          1,260   0     34.6 um
============  ========  ==========  ======  ====  =======

Each cluster's count includes its tie-low cell, and the top's clusters add
a ``BUFx4`` and an ``XOR2`` to the partition's kinds.

To use a spare, disconnect the inputs that the change needs from the tie
net and wire them, and wire the output. Cells and places stay as they are,
so only the metal and via layers change. Take the nearest complete cluster,
and keep each ECO wire within the level's reach or add the cluster's buffer,
since a spare 40 um away adds about 110 ps at SS to its path. A spare flop
takes its clock from the leaf net or the spare clock gate that clocks the
registers it works with, and joins a scan chain between two flops of that
net, so the chain description must be written again. A used spare counts as
an ordinary cell in every check.

The metal-only change stage of release 1.3 shows the form such a change
takes: its make include ``eco/eco.mk``, the patch and change script in
``eco/``, and ``signoff/smw_top_eco.toml``. It runs at commit ``a6d9ff5``,
outside the current build. Its sign-off configuration keeps the base layers,
the pins and the outline against the released layout and allows no cell to
be added, moved, removed or resized. Equivalence holds ``scan_en`` low, so a
change that acts only in shift needs a gate-level shift run as well.
