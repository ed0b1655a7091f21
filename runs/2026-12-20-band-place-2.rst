===============================================
Band partition placement, command path and slew
===============================================

1. Cause and fix
================

The first full-size placement met setup by 7 ps, and every path
within 30 ps of that ran from ``cmd_valid`` and ``cmd_tag`` into the
head registers of the pending table. A command for the head entry
reached them through the sixteen-entry tag decode and a select over
the entry vector. The RTL now compares the command's tag with the
head's tag in binary, so that path passes one comparator. The command
inputs are still not registered at the pins, and the path from
``cmd_tag[3]`` to ``u_pending.head_left[2]`` is now third worst, at
+76 ps.

The same run showed the outputs without a slew limit: the capture
register drove ``link_data`` to its pin at up to 313 ps against the
library's 320 ps, since the constraints load each output with 5 fF
and name no limit. The place stage now sets 160 ps on every output
before repair, which buffered 406 of them.

2. Results
==========

Each run was made in a fresh checkout with six threads, at the slow
corner with ideal clocks. The table compares the three runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``d3b6911``
     - ``94b04ce`` (tag compared in binary)
     - ``3b4be5e`` (output slew limit)
   * - Setup WNS
     - +0.007 ns
     - +0.050 ns
     - +0.071 ns
   * - Setup TNS
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, ideal clocks
     - -0.006 ns
     - -0.007 ns
     - -0.008 ns
   * - Placed cells
     - 16,105
     - 16,101
     - 16,558
   * - Cell area (cells and taps)
     - 3,009 um2
     - 3,036 um2
     - 3,055 um2
   * - SLVT share
     - 7.0%
     - 1.3%
     - 2.6%
   * - Utilization
     - 52.7%
     - 52.8%
     - 52.9%

The worst path of the last run starts at the pending table's head
pointer and ends at the link's room flag::

   Startpoint: u_pending.head[7]$_DFFE_PP_
   Endpoint: u_link.link_room$_DFF_P_
                                       71.291   slack (MET)

The next ends at the address pins of ``u_ring.g_bank[2].u_high``
(+76 ps). The die is 154.656 by 196.020 um, and the placed netlist is
proved equal to the RTL with ``scan_en`` held low.

3. Not checked
==============

As in the first run, no clock tree, routing or extraction was run.
The enable of the pending table's clock gate still comes from the
``cmd_valid`` pin and is timed against an ideal clock here.
