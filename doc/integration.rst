=============================
Peacock-SMW Integration Notes
=============================

1 Hand-off
==========

The block is delivered as the top ``smw_top`` with eight placed instances of
the hardened partition ``smw_band``. The Makefile builds the views below from
a checkout of the repository and the installed tools.

===========================  ==================================================
View                         Content
===========================  ==================================================
GDS                          merged layout of the top, with the partitions,
                             SRAMs and standard cells
LEF                          abstracts of ``smw_top`` and ``smw_band``
Liberty                      timing models of both levels at SS, TT and FF
netlist                      gate-level Verilog of both levels
SPEF                         extracted parasitics of both levels
SDC                          constraints by mode (func, shift, capture)
===========================  ==================================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. Setup and hold are signed off in every
mode at SS and FF with 5% on-chip variation, and power is reported at TT. The
SRAM macro has only a typical timing view, so it is derated by 10% at all
corners, and figures that rest on it are estimates.

2 Clocks
========

``clk`` runs at 1.0 GHz and enters on the notch's south inner edge, at the
bend. ``reg_clk`` runs at 500 MHz and must be produced by dividing ``clk``, so
that its rising edges coincide with every second rising edge of ``clk`` at the
pins. Paths between the two clocks are timed as synchronous paths of one
``clk`` period, and the block holds no synchronizer on them. Any skew between
the two pins must therefore be covered by the integrator's clock budget.
The AXI4-Lite master must run on ``reg_clk`` or on ``clk`` in the same phase.

In scan shift both clocks run at 100 MHz. In capture the functional periods
apply, with ``scan_en`` low and ``test_mode`` high.

3 Resets
========

``rst_n`` and ``reg_rst_n`` are active low. They are synchronized inside the
top, so they may be asserted without regard to the clocks. Each must be held
for at least 8 cycles of its own clock with the clocks running, because the
block resets synchronously. Either can be asserted alone and in any order.

The top's core logic leaves reset on the third ``clk`` edge after ``rst_n``
rises and the partitions one edge later. After a core reset all channels are
IDLE and the configuration registers hold their reset values. Software then
writes each band's DELAY and each channel's CH_CONFIG before setting its bit
in CONTROL. After a register reset
acquisition continues, and the AXI4-Lite slave accepts accesses again once its
bridge is idle. The interface document gives the port behaviour in detail.

4 Port budgets
==============

The top's ports are constrained against the clock at their pins with the
budgets below, which leave the rest of each cycle to the integrator.

================================  ===========  ===========  ==========
Ports                             Clock        Direction    Delay
================================  ===========  ===========  ==========
``band0_`` to ``band7_``          ``clk``      input        400 ps
``trig_``, ``ts_``                ``clk``      input        500 ps
``rec0_``, ``rec1_``              ``clk``      output       550 ps
``rec0_ready``, ``rec1_ready``    ``clk``      input        550 ps
``axi_``, ``irq``                 ``reg_clk``  both         900 ps
``scan_in``, ``scan_out``,        ``clk``      both         200 ps
``scan_en`` (shift)
================================  ===========  ===========  ==========

Each input is signed off with a ``BUFx4`` driving it, and each output with a
5 fF load. The band streams on the south edge and the register and scan
inputs on the north edge cross a partition on about 205 um of M7 before their
first cell, about 24 fF at the slow corner, so a weaker driver raises their
slew at the spine past the library's 320 ps limit.

Inside the top each partition is timed with its own planned budgets of
0.80 ns input delay on ``band_`` and 0.60 ns on the other inputs and
output. The clock uncertainty is 30 ps for setup and 8 ps for hold.

5 Supplies and bumps
====================

The block has one supply, VDD and VSS, with no power domains and no switched
rails. The bumps lie on a 50 um grid over the L-shaped outline, not over the
notch, with VDD and VSS alternating as a checkerboard. Each bump lands on the
M9 straps below it. M8 and M9 carry only power, so the integrator must not
route signals over the block on them. The static IR drop inside the block is
kept within 2.4% of the supply at full-load power, which is 3% at 1.25 times
that power.

6 Integrator's part
===================

The integrator must supply the following:

* ``clk`` and a divided, aligned ``reg_clk`` as in section 2,
* both resets, held as in section 3,
* the eight band streams, one beat per cycle, without back-pressure, on the
  south and west edges,
* the trigger processor in the notch, driving ``trig_`` and ``ts_`` on the
  notch's inner edges,
* a memory controller on the east edge that takes the two record ports and
  discards a record cut short by a core reset,
* an AXI4-Lite master, the interrupt input and the scan connections on the
  north edge,
* VDD and VSS bumps in the pattern of section 5.
