=================================================
Band partition placement with 24 pending entries
=================================================

1. Cause and change
===================

The first synthesis at 16 pending entries came to about 15,000 cells
against the plan's 26,000, so ``PENDING_ENTRIES`` was raised to 24, the
largest value allowed, and the partition was synthesized and placed again
from a clean build folder at commit ``4a7b7ca`` with eight threads. The
outline is derived again from the new netlist by the floorplan script.

2. Results
==========

The table compares the last 16-entry run with this one, at the slow corner
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``3b4be5e`` (16 entries)
     - ``4a7b7ca`` (24 entries)
   * - Synthesized cells
     - not recorded
     - 15,655 (4,980 flops, 672 clock gates)
   * - Placed cells
     - 16,558
     - 17,448
   * - Outline
     - 154.66 x 196.02 um
     - 155.95 x 196.02 um
   * - Utilization, placed
     - 52.9%
     - 52.8%
   * - Setup WNS
     - +0.071 ns
     - +0.056 ns
   * - Setup TNS
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, ideal clocks
     - -0.008 ns
     - -0.006 ns
   * - SLVT share
     - 2.6%
     - 4.9%
   * - Scan chains
     - 10
     - 10 of 499 flops

The worst path is still the command input, from ``cmd_tag[3]`` through
the tag comparison to ``u_pending.head_left[2]``::

   Startpoint: cmd_tag[3] (input port clocked by clk)
   Endpoint: u_pending.head_left[2]$_DFFE_PP_
                                  882.162   data arrival time
                                  938.306   data required time
                                   56.143   slack (MET)

3. Open
=======

Two slew faults remain after placement (``rebuffer1166/A`` at 329 ps and
``_18148_/Y`` at 322 ps against 320 ps), which the repair after the clock
tree must clear. Hold is not judged before the clock tree is built.
