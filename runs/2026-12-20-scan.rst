===================================================
Scan shift and reset checks of the layout netlists
===================================================

1. Checks
=========

Two simulations of the layout netlists are run with the kit's cell
models, from an unknown start and without timing. The SRAMs take the
project's own behavioural model. ``make scan-band`` and ``make
scan-top`` shift every scan chain, and ``make xprop-band`` and ``make
xprop-top`` check the control outputs after reset. Each takes the
placed netlist unless ``BAND_GATE_NETLIST`` or ``TOP_GATE_NETLIST``
names another, and writes its log and summary to a folder named after
the netlist (``build/smw_band/scan_placed``, for example). CI runs both
checks on the placed partition.

In the shift run ``scan_en`` and ``test_mode`` are held high, and
every clock port is pulsed at the 100 MHz shift rate. Each chain
receives its own pseudo-random pattern. Once the longest chain is
full, every listed flop is read in 32 consecutive cycles and compared
with the pattern, taking its polarity from the chain list, since each
SDFH passes on its complement. The pattern is then shifted out, and
each ``scan_out`` bit is compared with the bit that entered the chain
as many cycles earlier as the chain has flops. The delay that fits
the whole output stream is reported as the measured length. A chain
fails on a wrong flop, a wrong or unknown output bit, a measured
length that differs from the list, or a missing result. The run also
fails on a flop that no chain lists or that two positions list, a scan
port without a chain, a line of the list or netlist that cannot be
read, a missing netlist, a simulator error or a time-out. Reading the flops is what finds two
flops that trade places, because the chain then keeps its length and
its output.

In the reset run every flop and SRAM word starts unknown. Both resets
are held low for 32 core cycles (16 cycles of ``reg_clk``), the ready
inputs are held high and all other inputs low, with ``scan_en`` and
``test_mode`` low. The control outputs are then read at every falling
edge of ``clk`` for 100 cycles, and a single unknown or floating bit
fails the run. Every output counts as control except the data buses
and the scan outputs, as the table below gives. The data buses are
qualified by a valid or an acknowledge, and a scan output shows the
last flop of its chain outside shift, which need not be reset.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs (checked)
     - Data and test outputs (not checked)
   * - ``smw_band``
     - ``link_valid``, ``link_last``, ``link_overrun``, ``link_gap``,
       ``cfg_ack``
     - ``link_data``, ``cfg_rdata``, ``scan_out``
   * - ``smw_top``
     - ``rec0_valid``, ``rec0_last``, ``rec0_header``, ``rec0_status``,
       the same four of ``rec1``, ``axi_awready``, ``axi_wready``,
       ``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``,
       ``axi_rresp``, ``irq`` (20 bits)
     - ``rec0_data``, ``rec1_data``, ``axi_rdata``, ``scan_out``

2. Results
==========

The netlists were taken from the build folder in four sets, as
written at 17:56, 18:16, 19:26 and 20:11 UTC. The second set holds the
routed partition (``final.v``, 20,860 cells). The top's netlist after
its clock tree was written from its database (``cts.odb``) for the
third set, and the fourth holds the routed top (``final.v``, 93,015
cells of its own) with the partition routed at 19:50. In the top's
runs the same partition netlist stands in all eight instances, with
the partition's chain list on scan ports 34 to 113. Every run passed,
as the table shows.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops
     - Chain lengths
     - Scan shift
     - Reset run
   * - Partition, placed
     - 10
     - 4,980
     - 498 each
     - pass
     - pass
   * - Partition, after the clock tree
     - 10
     - 4,980
     - 498 each
     - pass
     - pass
   * - Top, placed, with eight placed partitions
     - 114 (34 of the top)
     - 58,322 (18,482 of the top)
     - top: 27 of 555, 6 of 554 on ``clk``, 1 of 173 on ``reg_clk``;
       partitions: 498
     - pass
     - pass
   * - Partition, routed
     - 10
     - 4,980
     - 498 each
     - pass
     - pass
   * - Top, placed, with eight routed partitions
     - 114 (34 of the top)
     - 58,322 (18,482 of the top)
     - as above
     - pass
     - pass
   * - Top, after its clock tree, with eight routed partitions
     - 114 (34 of the top)
     - 58,322 (18,482 of the top)
     - as above
     - pass
     - pass
   * - Top, routed, with eight routed partitions
     - 114 (34 of the top)
     - 58,322 (18,482 of the top)
     - as above
     - pass
     - pass

The summary of the top's shift run ends as follows::

   u_band7.chain 9  113   498     498       0            0              0        pass

   114 chains, 58322 flops, longest 555
   SCAN SHIFT PASS

A run of the partition takes about 3 s, and one of the top about 16 s
on two cores.

3. Unchained flops at the top
=============================

The first netlist of the top that was shifted, written from its
database after global placement and stitching, passed on all 114
chains and still failed, because its own chains left out the register
clock domain::

   114 chains, 58149 flops, longest 539
   FAIL 173 of 18482 flops in the top module are on no chain, such as
   u_axil_slave.arready_q$_DFFE_PP_, u_axil_slave.awready_q$_DFFE_PP_,
   u_axil_slave.axi_bresp[0]$_DFFE_PP_
   SCAN SHIFT FAIL

The chains were shared among the clock domains by flop count, and the
rounding gave all 34 of the top's chains to ``clk`` and none to
``reg_clk``. The placed netlist that followed has a chain of its own
for the 173 flops on ``reg_clk``, and passes.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Chains of the top
     - Flops of the top on no chain
     - Result
   * - After global placement
     - 34 on ``clk``
     - 173
     - fail
   * - Placed
     - 33 on ``clk``, 1 on ``reg_clk``
     - 0
     - pass

4. Faults put in on purpose
===========================

Each check was run on scratch copies of the netlists with one fault
put in, and failed every time, as the table shows. The copies were not
kept. The tests in ``tests/test_gate_checks.py`` repeat these faults on
a small netlist of two chains in every CI run.

.. list-table::
   :header-rows: 1

   * - Netlist and fault
     - Reported
   * - Partition: flops 200 and 201 of chain 4 trade places
     - ``chain 4: 498 flops listed, shift delay 498, 2 flops wrong,
       0 scan_out bits wrong``
   * - Partition: scan input of flop 300 of chain 7 tied low
     - ``chain 7: 498 flops listed, shift delay none, 198 flops wrong,
       318 scan_out bits wrong``
   * - Partition: ``u_ring.link_valid`` holds its value, without reset
     - ``link_valid unknown from cycle 0 after reset, in 100 of 100 cycles``
   * - Top: flops 50 and 51 of chain 33 (``reg_clk``) trade places
     - ``chain 33: 173 flops listed, shift delay 173, 2 flops wrong,
       0 scan_out bits wrong``
   * - Top: ``u_top_regs.irq`` holds its value, without reset
     - ``irq unknown from cycle 0 after reset, in 100 of 100 cycles``

5. Not checked
==============

The runs have no timing, so hold races in shift and the shift clock's
skew are left to the sign-off's timing in shift mode. No capture cycle
was simulated, and the chains were not shifted through a capture. The
reset run holds the inputs idle, asserts both resets together and
releases them together, so it shows neither a reset of one domain
alone nor unknowns that traffic could bring out. The top's runs hold
the partition's latest netlist, which need not be the one whose
abstract the top was laid out against, although both have the same
ports.
