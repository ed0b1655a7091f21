=========================================
Band partition, first full-size placement
=========================================

1. Run
======

The band partition was taken from synthesis through placement, views
and the equivalence proof in a fresh checkout of commit ``d3b6911``,
with six threads. The whole run took 92 s. Every figure below is at
the slow corner (SS, 0.63 V, 100 C) with the flow constraints, 5% OCV
and 30 ps of setup uncertainty, ideal clocks and wires estimated from
placement.

The outline comes from the synthesized cell area. With 2,443 um2 of
cells, 1.25 times that for scan, tree and repair, and 12,449 um2 of
SRAM, a core at 53% is 152.9 by 191.7 um. The figures of the stages
are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, flops, clock gates
     - 14,799, 4,831, 646
   * - Die
     - 154.656 by 196.020 um
   * - Placed cells (without taps)
     - 16,105
   * - Cell area (cells and taps)
     - 3,009 um2
   * - Utilization (cells, taps and SRAMs over the core)
     - 52.7%
   * - SLVT share, synthesis and placement
     - 4.2%, 7.0%
   * - Setup WNS, TNS
     - +0.007 ns, 0.000 ns
   * - Hold WNS, ideal clocks
     - -0.006 ns
   * - Scan chains
     - 10 of at most 484 flops; 9 would do with 10% margin
   * - Equivalence of the placed netlist, ``scan_en`` held low
     - proved

2. Worst paths
==============

Before repair the slack was -100.6 ps over 101 endpoints, led by the
SRAM read path into the capture register (``u_ring.link_data[427]``)
and by the command path of the pending table. Repair sized 2,673
cells (1,546 of them to another threshold), added 289 buffers and
rebuilt 62 cones, which cleared both.

The worst paths left all start at the ``cmd_valid`` pin and end at the
head registers of the pending table (``u_pending.head_next[*]``,
``head_left[*]``). Their cause lies in the RTL: the command inputs are
not registered at the pins. ``cmd_valid`` and ``cmd_tag`` are decoded
to the sixteen entries, selected against the head and muxed into
``head_next`` in the cycle they arrive, and ``cmd_valid`` also opens
the unit's clock gate. With 600 ps of input delay the path keeps
370 ps for 13 gates, all of them SLVT already::

   600.000  600.000 v input external delay
     5.547  605.547 v cmd_valid (in)
   ...
    39.743  921.538 v _24510_/Y (OA211x2_ASAP7_75t_SL)
    11.995  933.774 ^ u_pending.head_next[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                    6.990   slack (MET)

The path meets by 7 ps with ideal clocks. Behind the clock tree the
enable of the unit's gate is checked against the gate's earlier clock,
so this path is the first to fail. Registering ``cmd_`` at the pins,
as every other input is, removes it.

3. Floorplan change
===================

In the first placement of the full RTL the SRAM columns filled the
whole core height, so the rows ran only in the datapath channel. A
DEF carries its core as the extent of its rows, and utilization read
from the DEF counted that channel alone. The columns now stand on the
M4 grid (46.8 um pitch, abutting) above a 4.32 um strip of full-width
rows, which also holds pin registers and lets wires from the pins
pass under the SRAMs. The RTL changed between the two runs as well,
so the slack is not the floorplan's alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Columns on the full core height
     - Columns above a row strip
   * - Die
     - 155.520 by 194.400 um
     - 154.656 by 196.020 um
   * - Utilization read from the DEF
     - 97.6%
     - 52.7%
   * - Setup WNS
     - +0.039 ns
     - +0.007 ns

4. Not checked
==============

No clock tree, routing or extraction was run, so hold, overflow and
DRC are open and the hold figure above is of ideal clocks. The timing
views come from the placed design and are estimates, and the SRAM has
only a typical view, derated by 10% at every corner.
