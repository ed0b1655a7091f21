==============================================
Top clock tree, route and first sign-off run
==============================================

The placed top of the placement record was carried through the clock
tree, global and detailed routing, and merged with the partition's
GDS. All figures rest on the partition's routed views and layout as
written at 18:16 (copied to ``build/smw_top/band_routed``), and on
the kit's typical-only SRAM view inside them.

.. image:: 2026-12-20-top-route.png
   :width: 600

1. Cause and fix
================

The clock tree builder balanced the top's registers to the
partitions' registers through their insertion delay from the views
(247 to 293 ps at the slow corner), so the partitions' clock pins
arrive 366 to 509 ps after the entry and the top's registers at a
mean of 688 ps. The port buffers sit 300 um east of the entry behind
three levels of gates, and the builder left their registers up to
280 ps late. A round of ``repair_clock_tree`` took the rec1 buffer back
to the mean, but not the rec0 buffer (mean 874 ps, up to 1,017 ps).
Its unit gate, an ``ICGx1``, takes 99 ps to drive its subtree::

   20.8 1138.2 ^ u_root_gates.u_port0_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   99.3 1380.1 ^ u_port_buffer0/u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    4.5 1689.1 ^ u_port_buffer0/rec_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)

That late clock costs the rec0 outputs their budget and makes hold
repair pad the ready path (12 hold buffers between ``rec0_ready`` and
``u_port_buffer0/rec_valid``), which is the worst setup path after
routing. ``reg_clk`` reached its registers 337 ps before ``clk``
reached its own; 14 delay cells at its port bring it within 8 ps.

The first global route after the tree overflowed along the west edge
of the rec1 buffer's box, which lay over band 7's link pins, and
stopped with GRT-0232 after repair. The boxes now keep 24 um clear of
the south row's pin edge. The detailed router then found no access to
2,255 partition pins: the partition's pins lie on its M3 and M5
tracks, and five of the eight origins were multiples of 0.048 um but
not of 0.036. The route stage moved those five by 0.048 um onto the
common grid of 0.144 um, and the floorplan now snaps to that grid.

Of the 142 markers that detailed routing left, all are end-of-line
spacing between the pins on the notch's inner edges (``clk``,
``rst_n``, ``ts_``, ``trig_``) and the notch, which the router takes
for an obstruction::

   violation type: Lef58SpacingEndOfLine
        srcs: net:trig_pos[0] obstruction:
        bbox = (501.9360, 375.8320) - (501.9360, 375.9440) on Layer M6

Standing those pins back from the notch by more than the end-of-line
spacing (0.025 um within 0.04 um) should clear them. A trial in
``build/smw_top_next`` did so and also fenced the root gates beside
the clock entry, as the plan places them. It placed at -190.6 ps, on
the header path into the rec0 buffer, and reached the clock tree at
-100.8 ps against -64.7 ps, so it was stopped before routing and
neither change is in the scripts.

2. Results
==========

Each figure is from the route stage's own reports in the top's build
folder (``reports/cts``, ``reports/groute``, ``reports/route`` and
``reports/final_MODE_CORNER.rpt``, with ``cts.log``, ``groute.log``
and ``route.log``), with the partitions by their views. The clock
tree and global route columns time the flow constraints, which hold
the same paths as func apart from the scan controls; the detailed
route column is func on the extracted parasitics. Capture mode gives
the same figures as func. The table follows the stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
   * - Setup WNS, slow
     - -64.7 ps
     - -175.5 ps
     - -202.8 ps
   * - Setup TNS, slow
     - -2,024 ps
     - -28,158 ps
     - -25,030 ps
   * - Hold WNS, slow
     - +3.7 ps (both corners)
     - -3.8 ps (both corners)
     - -4.6 ps
   * - Setup WNS, fast
     - n/a
     - n/a
     - +108.1 ps
   * - Hold WNS, fast
     - n/a
     - n/a
     - -21.4 ps (TNS -112 ps)
   * - Cells (no taps or fill)
     - 79,668
     - 93,015
     - 93,015
   * - Hold buffers added in the stage
     - 7,740
     - 5,362
     - 0
   * - Global route overflow
     - n/a
     - 554 tracks first, 1,595 over the adjusted capacity after repair
     - n/a
   * - Router markers
     - n/a
     - n/a
     - 142

The global route's overflow after repair lies within the physical
tracks (GRT-9010: "all have free tracks"); the tightest area was 114%
near (822, 323) um. The cell area before fill is 14,661 um2, and the
core with the partitions is 54.9% full. The merged GDS holds the
partition's layout in its eight places (``gds.log``).

The worst setup paths after routing fall into three groups: the port's
ready into the rec0 head (-202.8 ps), the rec0 stitcher's segment
state into the rec0 buffer's clock gate enables (-150 ps), and the
rec0 outputs (-99 ps). Hold at the fast corner fails on scan links
inside the rec0 buffer (-21.4 ps).

Flat timing of the routed top with the partition's routed netlist and
parasitics in its eight places (``make flat-timing-top``, reports in
``build/smw_top/flat``) used the partition as written at 19:50, which
is newer than the views that the top was built on. Its figures are
setup -175.4 ps and hold -91.7 ps at the slow corner, setup +78.9 ps
and hold -40.9 ps at the fast corner. They are estimates only: 1,001
nets of the top's parasitics name pins on the partitions that the
linked netlist holds as hierarchical pins (STA-1647), and those nets
lost their wire load. The worst hold paths run from the partitions'
link registers into the top's link input registers.

3. Sign-off
===========

The whole sign-off run on this layout, with the partition copy given
by ``-D partition_views`` and ``-D partition_gds``, wrote to
``/var/cache/peacock-smw/so/top_full``; a run of slack and electrical
alone (``so/top_slack``) gave the same timing lines. The table lists
the checks that had ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, size, design, placement, grid, rtl, equiv, macros, lvs,
       parasitics, corners, power
   * - N/A
     - rebuilt, frozen, antenna
   * - FAIL
     - structure, crossings, bench, electrical, slack, ir, gatesim
   * - ERROR
     - coverage (its bench run fails, as in bench)
   * - still running at 22:15
     - routing, drc, clocks, mutants, levels, goals, record

The failing items are these::

   fail setup/func/SS: -0.19519 ns (at least 0), rec0_ready to u_port_buffer0/rec_valid$_DFFE_PP_/D; 377 of 42345 endpoints miss, by 19.86 ns in all
   fail output_setup/func/SS: -0.04167 ns (at least 0), u_port_buffer1/rec_data[498]$_DFFE_PP_/QN to rec1_data[498]; 3 of 1076 endpoints miss
   fail hold/func/FF: -0.018083 ns (at least 0), u_port_buffer0/header_data_q[48]$_DFFE_PP_/QN to u_port_buffer0/slot[2][54]$_DFFE_PP_/SI; 13 of 42340 endpoints miss
   fail slew/func/SS: 203 pins over; worst rebuffer2395/A 0.4928 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: rec1_ready, rst_n, trig_valid[0], trig_valid[1], trig_valid[2] and 2 more
   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wstrb[0] and 3 more
   fail unlisted/func: 208 crossings with no [[crossing]] entry: scan_in[113] (asynchronous) to u_band7.scan_in[9] (clk), u_band0.cfg_rdata[31] (asynchronous) to u_reg_bridge.rdata_q[31] (clk) ...
   fail reset/rst_n: rst_n to u_axil_slave.core_up: stage 1 of 2 (u_axil_slave.core_up) must feed one flip-flop of its own clock and nothing else ...
   fail run/test=reg_reset: BENCH FAIL 1 errors, after: ERROR cycle 1278: gap counted after a clearing read
   fail drop/VDD: 2.7174 % (at most 1.9), 19 mV at clkbuf_leaf_62_u_port_buffer1__02769_ (750.384, 224.37)
   fail drop/VSS: 2.3931 % (at most 1.9), 16.8 mV at clkbuf_leaf_0_u_port_buffer1__02830_ (760.617, 226.26)

Hold at the slow and typical corners fails on one and two scan links
by 8 to 10 ps. The crossings that the run lists come from the false
paths taken from the scan inputs in func and capture, which make
them asynchronous to the check, and from 16 of the partition's
``cfg_rdata`` pins, which its timing view leaves without arcs. The
reset structure and the bench failure lie in the RTL and the testbench;
gatesim fails on the same run. The worst drop lies under the port
buffers' clock buffers at the foot of their boxes, where the M5 and
M6 straps (10.8 and 21.6 um apart) feed the densest cells of the
spine. The routing check is expected to report the 142 notch markers.

4. Not checked
==============

The notch pin setback, the root gate fence and the 0.144 um floorplan
grid have not been routed.
Power, IR drop and the partition's level check are as the sign-off
run reports them. The partition was rewritten after the top was
built, so the top's GDS and timing rest on the earlier partition.

The whole sign-off run ended after its gatesim check, so routing, drc
and clocks gave no verdict in it. A run of those three checks alone on
the same layout and partition copy (``--only routing,clocks,drc``,
started at 22:58 UTC) had not ended at 23:28 UTC, so they remain
unchecked at the top. Coverage and mutants of the top pass in CI on the
current testbench, which also passes the ``reg_reset`` run that failed
in the whole run. The structure check now passes on the routed top,
with the unused AXI address bits and write strobes listed.
