=============================================
Band partition clock tree, route and sign-off
=============================================

1. Run
======

The band partition was taken from its placement through the clock
tree, global and detailed route, the timing ECO, the GDS and the
timing views, with eight threads, and then through four whole runs
of sign-off. The first was made at commit ``462a243``, the second at
``133cc2b`` after the input buffers and the trims at global route,
the third at ``d248152`` with a hold margin in the ECO, and the last
at ``cdd3b52``. Flow figures come from the stage reports in
``build/smw_band`` (``STAGE/timing.rpt``, ``STAGE/figures.rpt``) and
sign-off figures from ``report.json`` of each run.

.. figure:: 2026-12-20-band-route.png
   :width: 60%

   The routed partition of the last run, supply nets hidden. The
   SRAM columns stand at the west and east edges, and every signal
   pin lies on the south edge.

2. Clock tree
=============

The first tree put 1,259 buffers under 4,980 registers and reached
them at 289 to 309 ps at the slow corner. Two causes stood out in the
paths. The clock port drove the root buffer 64 um away and the SRAM
driver 123 um away, so the root saw an input slew of 90 ps at the
fast corner. The clock gates were RVT among LVT buffers, and a branch
with two gates scaled otherwise between corners than one with a
single gate, which put the band input registers 14 ps late at the
fast corner and 8 ps late at the slow one.

The stage now swaps the 672 gates to their LVT twin, puts a buffer at
the clock pin for the register tree and another for the SRAM tap, and
builds the tree with a skew limit of 20 ps. The SRAMs lead the
registers by 53 ps at the slow corner. The tree builder reports::

   [INFO CTS-0018]     Created 797 clock buffers.
   [INFO CTS-0901]  Latency 250.2 - 265.9 ps, skew 15.7 ps, largest slew at a register 46.5 ps

3. Band inputs
==============

A band input arrives up to 800 ps after the mean clock arrival, and
the clock's early and late spread takes about 45 ps of the rest of
the cycle at the slow corner and 35 ps at the fast one. With a minimum
input delay of 0 and the RVT scan flop, which needs 32 ps of setup,
no hold delay fitted, and the repair gave up on all 257 inputs::

   [INFO RSZ-9488] 257 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Three changes opened the window. The band registers are now the SLVT
scan flop, which needs 13 ps of setup and has the same footprint.
Each band input gets its own chain of hold buffers, grown in SLVT and
then swapped to LVT or RVT one buffer at a time until hold reaches
3 ps at the fast corner, because the repair's RVT buffers grow 2.4
times from the fast corner to the slow one and SLVT ones 2.0 times.
The constraints give the band inputs an earliest arrival of 20 ps,
which is the top's wire to the spine edge, at least the partition's
own height of 196 um with a repeater. Global route and the timing ECO
trim each chain again with swaps of one footprint. The top must keep
that 20 ps on every band stream at the fast corner.

4. Route
========

The first detailed route left 12 violations, all on M4 where two
SRAMs of a column abutted::

   Violations left: 9 Metal Spacing on M4, 3 Short on M4.
     3 at ( 34.02 53.28 ) - ( 34.11 53.35 ): pins or wires hemmed in by obstructions or supply wires

The SRAMs of a column now stand 0.48 um (ten M4 tracks) apart, which
makes the die 154.656 by 197.910 um. Global route then ended with no
edge short of tracks and 19 gcell edges over the adjusted capacity,
all with free tracks. Detailed route ends with no violation.

The first sign-off run failed its electrical check on 11 control
inputs that met logic with no buffer (``acq_start``, ``acq_write``,
``cfg_valid``, ``cmd_start[8]`` and others). Placement now buffers
every input at its pin.

5. Hold margin
==============

The third run met hold by 10.5 ps but left the band inputs 2.4 ps of
setup slack, because the ECO's hold repair also padded them, with an
RVT buffer between a chain and its register that the trim did not
reach. The trims now take in every buffer between a band pin and its
register, and the ECO trims again after its repair. The repair round
runs wherever hold slack away from the band inputs is under the
10 ps margin, which the 4 to 6 ps between flat and partition timing
needs.

6. Results
==========

The following table gives the stages of the last run in the flow's
own timing, with setup at the slow corner and hold at the fast one.
Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Utilization
   * - Placement, ideal clocks
     - +75.9 ps
     - +20.1 ps
     - 17,620
     - 52.9%
   * - Clock tree
     - -0.7 ps
     - +5.5 ps
     - 19,718
     - 53.8%
   * - Global route
     - +3.7 ps
     - +6.2 ps
     - 20,288
     - 54.0%
   * - Detailed route
     - +5.4 ps
     - +7.0 ps
     - 20,288
     - 54.0%
   * - Timing ECO
     - +5.2 ps
     - +10.8 ps
     - 21,105
     - 54.2%

The sign-off runs compare as follows. TNS is zero for setup and hold
in every mode and corner of each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``462a243``
     - ``133cc2b``
     - ``d248152``
     - ``cdd3b52``
   * - Setup WNS, SS
     - +11.4 ps
     - +6.0 ps
     - +2.4 ps
     - +7.6 ps
   * - Hold WNS, FF
     - +9.2 ps
     - +7.5 ps
     - +10.5 ps
     - +10.5 ps
   * - Clock latency, SS / FF
     - 247 / 146 ps
     - 252 / 150 ps
     - 252 / 150 ps
     - 252 / 150 ps
   * - Clock skew
     - 14.3 ps
     - 19.6 ps
     - 19.7 ps
     - 19.7 ps
   * - Port register skew
     - 10.2 ps
     - 10.6 ps
     - 10.6 ps
     - 10.4 ps
   * - Placed cells
     - 20,860
     - 20,288
     - 21,102
     - 21,105
   * - Cell area
     - 3,546 um2
     - 3,466 um2
     - 3,527 um2
     - 3,527 um2
   * - Utilization
     - 54.3%
     - 54.0%
     - 54.2%
     - 54.2%
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Static drop, VDD
     - 0.42%
     - 0.33%
     - 0.33%
     - 0.33%
   * - Power, workload
     - 28.2 mW
     - 27.9 mW
     - 27.9 mW
     - 27.9 mW
   * - Failed checks
     - structure, electrical, mutants, record
     - structure, record
     - structure, record
     - structure, record

In the last run the worst setup path runs from ``band_data[59]`` to
``u_input.beat_data[59]``, and the worst hold path along the scan
chain from ``u_input.beat_data[95]`` to ``u_input.beat_data[113]``.
The clock reaches the registers at 186 ps at the typical corner, with
a slew of 33 ps. The routed netlist is proved equal to the RTL with
``scan_en`` held low.

7. Failed and unchecked
=======================

The structure check fails on 16 constant outputs (``cfg_rdata[16]``
to ``cfg_rdata[31]``) and 23 unread inputs (``cfg_wdata[10]`` and
above), which the configuration does not yet list as allowed. The
record check fails because ``runs/signoff.csv`` has no row for the
partition. The mutant score of the first run, 83.3% against 85%,
came from the testbench, and the later runs passed it.

The deck ran on 64 of the die's 320 windows, and about 29,400
markers of the rules that stock blocks also break were not judged.
The SRAM has no layout, so the GDS holds an empty cell for it, and
its paths rest on a typical-only timing view. The band inputs keep
7.6 ps of setup slack at the slow corner, and the 20 ps earliest
arrival is still to be shown in flat timing of the hierarchy.
