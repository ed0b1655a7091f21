===================================================
Top placement, port buffers at the east edge
===================================================

The first full placement of ``smw_top`` on the partition's views. The
top synthesized to 46,020 cells, 18,482 of them flops, and 8,810 um2
of cell area. Its outline is 825.2 by 572.8 um with the notch, the
eight partitions at 154.656 by 197.910 um and a spine 169 um high.

.. image:: 2026-12-20-top-place.png
   :width: 600

1. Cause and fix
================

The first placement left each port buffer beside its stitcher, about
570 um from the port's pins. Every record output then missed its
550 ps output delay, and the port's ready reached the head's clock
gates too late::

   Startpoint: u_port_buffer0.rec_data[274]$_DFFE_PP_
   Endpoint: rec0_data[274] (output port clocked by clk)
                            -173.9   slack (VIOLATED)

Each port buffer is now fenced at the east end of the spine, beside
its port's pins. Fencing only its registers left the slot and head
multiplexers outside the box, and a trial global route found 7% of
the die over capacity along the box's west edge, up to 740%. A fence
of only the head and its control made the head select cross the spine
twice (-1,139 ps). Synthesis now keeps ``smw_port_buffer`` whole, so
each box holds the module's multiplexers with its registers.

The stitcher reaches its port buffer over the buffer's stitcher-side
ports, 1,235 wires a port (two write words, the header and their
sequence numbers), not the 520 wires of the record port that the cut
table had counted. The busiest cut now carries 3,690 wires at x = 551
to 593 um, which at 60% use of M4 and M6 sets the spine at 169 um
instead of 104. With the old spine, the trial route overflowed at
x = 675 to 725 um over the whole spine's height.

The last change keeps both boxes 24 um clear of the south row's pin
edge, the height in which band 7's 517 link wires turn from its pins
toward the rec1 stitcher. With the boxes down to that edge, the global
route after the clock tree overflowed there (up to 348% near x = 708,
y = 200 um) and stopped.

Two repair effects were mended in the place stage. Timing repair took
out the buffers that design repair had put behind full adders driving
a port buffer's header register across the spine (959 ps of slew at
``_41386_/SN``), so design repair now runs again last. The placement
estimate had used the platform's signal average, fitted to blocks
routed on M2 and M3; the spine's buses run on M4 to M7, and the
estimate now takes M5. The partitions' ``scan_en``, ``scan_in`` and
``scan_out`` checks, which their views keep, were timed at the core
period although scan data moves only in shift; func and capture now
take scan data off the core period, and the flow constraints leave
its setup to the shift mode.

2. Results
==========

Each figure is the slow corner with 5% derates and 30 ps of setup
uncertainty, ideal clocks and placement parasitics, from the place
stage's reports (``reports/placed_func_slow.rpt``, ``place_figures.rpt``
and ``place.log`` in the top's build folder). The table compares the
first placement with the last.

.. list-table::
   :header-rows: 1

   * - Figure
     - Port buffers at the stitchers, spine 104 um
     - Port buffers fenced whole, spine 169 um
   * - Partition views
     - placed partition
     - routed partition
   * - Setup WNS, func
     - -173.9 ps
     - -5.9 ps
   * - Setup TNS, func
     - -55,014 ps
     - -9.4 ps
   * - Hold WNS, func, ideal clocks
     - +0.5 ps
     - -1.9 ps
   * - Trial global route
     - not judged
     - no congestion reported
   * - Placed cells (no taps)
     - 72,483
     - 66,394
   * - Cell area (cells and taps)
     - 12,775 um2
     - 12,378 um2
   * - SLVT share
     - 4.3%
     - 7.2%
   * - Utilization (cells, taps and partitions)
     - 61.4%
     - 54.4%

The three failing paths of the last run carry the rec0 port buffer's
head sequence across the spine into the stitcher's link ready flags,
through an 8-bit count of free entries::

   Startpoint: u_port_buffer0/head_seq[2]$_DFFE_PP_
   Endpoint: u_stitcher0.link_ready[2]$_DFF_P_
                             -5.947   slack (VIOLATED)

With the boxes down to the pin edge the same placement had met setup
by 10.3 ps, its worst path then gathering the partitions'
configuration acknowledge into the bridge's read data.

Scan replaced all 18,482 flops and stitched them by place into 34
chains, 33 on ``clk`` of at most 555 flops and one on ``reg_clk`` of
173, against 600.

The early sign-off run on the last placed DEF, with the partition's
routed views (``-D partition_views``), ends in SIGNOFF PARTIAL with
its five checks passed, in ``/var/cache/peacock-smw/so/top_early``::

   PASS  placement    2 of 2 items passed, 54 s
   PASS  exceptions   3 of 3 items passed, 593 s
   PASS  constrained  26 of 26 items passed, 594 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  sdc          30 of 30 items passed, 600 s

Its first try failed ``constrained``, since the false path then taken
from every ``scan_in`` cut the bound of ``scan_in[33]``, timed on
``clk``, into the first flop of the ``reg_clk`` chain. Each chain's
ports now follow the clock of its flops, and func and capture take
only scan data off the core period.

3. Not checked
==============

No clock tree, routing or extraction was run in this record, so hold
is only that of ideal clocks. The cell count of 66,286 exceeds the
limit of 36,000 top cells, which was set at twice the planned 18,000
before the first synthesis gave 45,076. The grid drop that the place
stage reports uses default activity and leaves the partitions' power
out, so it is not a figure of the limit.
