==========================
Peacock-SMW Design Review
==========================

The design review found ten faults in the plan, five of high and five of
medium severity, each shown by a failing case worked through the plan. A
second review of the revised design found five more cases. Each fault has
its fix in the specification, and model checking refined two of the fixes
(SR-2 and SR-4). The table gives each
failing case, its severity, the fix and the testbench run or flow step that
covers it. Testbench runs are listed in the specification, section 14, and
the two models in section 15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A sequential read gains one bank on the write every two cycles and
       then stalls on every write cycle, so 32 words take up to 64 cycles
       and a port period grows to about 200 cycles against 130.
     - high
     - Each assembled word is written in whichever cycle of its two-cycle
       slot the read does not want (specification, section 4.3).
     - ``phases``, ``workload``, scheduler pipeline model
   * - DR-2
     - A one-cycle drop of ``rec0_ready`` reaches the partition two or more
       cycles late, and words already launched are lost or miscounted at a
       single input register.
     - high
     - Valid/ready at the partition pins, ``link_ready`` driven from a count
       of free port-buffer entries including words in flight, a buffer of
       about six words per port, and the next link's ready raised ahead of
       its turn for a word that has a place in the port buffer.
     - ``backpressure``, ring messages model
   * - DR-3
     - A band's valid drops after the header has left, or the writer laps a
       segment under back-pressure, and the record leaves with clean flags.
     - high
     - ``link_gap`` beside ``link_overrun``, and ``recN_status`` valid with
       the record's last beat. The header carries only flags known when it
       is sent.
     - ``status``
   * - DR-4
     - Closed root gates keep the partitions' synchronous reset from seeing
       a clock edge, a configuration write to a stopped partition never
       acknowledges, and a stop mid-record freezes ``rec0_valid`` high.
     - high
     - The root gate is also enabled during reset (stretched by 8 cycles),
       around a ``cfg_`` access and while work remains. A stop applies to
       new triggers only, and each reset is held at least 8 cycles.
     - four-state reset simulation, ``config``, ``core_reset``
   * - DR-5
     - A partition register read is in flight when ``rst_n`` falls and no
       response returns. After a short register reset the next read
       returns the old read's data.
     - medium
     - An access accepted before a core reset completes with SLVERR, the
       bridge handshake carries a sequence bit that both resets clear, and
       the slave keeps its ready signals low until the bridge is idle.
     - ``core_reset``, ``reg_reset``
   * - DR-6
     - The link's register slice and the registered partition ports add
       edges, giving 10 to 12 cycles of latency against the limit of 11.
     - medium
     - The capture register is the link's first entry, the prefetch buffer
       falls through, the command is formed from the trigger register and
       the stitcher feeds the port buffer directly, giving seven edges. A
       second command register, which makes a trigger in the first cycle
       of a run wait for the partitions' run start, adds the eighth.
     - ``latency``, and the latency assertion in all runs
   * - DR-7
     - The throughput figure counted the start-up, so a design that
       sustains the rate would report more than 130 cycles per segment.
     - medium
     - Throughput is measured from the header of the 9th segment to the last
       beat of the 48th, divided by 40.
     - ``workload``
   * - DR-8
     - Near the ``rec1`` stitcher a cut of about 2,070 wires plus control
       faces about 1,575 tracks in a 72 um spine at 60% use.
     - high
     - The spine height is derived from a table of cuts (specification,
       section 12.3). The box becomes about 887 by 502 um with the notch
       inside the north-east quarter, and the channels stay at most 12 um.
     - global routing of the top without overflow
   * - DR-9
     - An outline sized from the synthesized area reaches 54 to 56%
       utilization once scan, the clock tree, hold buffers and repair are
       added.
     - medium
     - The outline is sized from the synthesized cell area times 1.25 and
       corrected by the first routed run.
     - utilization check on the routed partition
   * - DR-10
     - With 0.65 ns of input delay at the partition, the top keeps 250 ps
       for up to 510 um of band wire from the west edge, which needs 240 to
       340 ps at SS.
     - medium
     - The partition's ``band_`` input delay is 0.80 ns with its register at
       the pins, leaving the top 400 ps.
     - flat timing of the hierarchy at SS on bands 0, 1 and 4
   * - SR-1
     - A channel enabled while others run starts its partitions' instant
       counters out of step with the running ones, so one ring address no
       longer means one instant in all bands.
     - high
     - One free-running instant counter in the top, broadcast on
       ``acq_beat`` to all partitions in each cycle.
     - ``restart``
   * - SR-2
     - A stop soon after a trigger turns off the ring writes before the
       segment is written, and the port waits for words that never come.
     - high
     - The DRAIN_WRITE state keeps writes on until the latest end of the
       accepted segments is written, and DRAIN_READ keeps the channel until
       every record has left.
     - ``config``, ring messages model
   * - SR-3
     - An invalid beat before the trigger is written into the ring and
       reaches the record without a gap flag.
     - medium
     - A gap bit per ring word, set when any of its samples was invalid or
       unwritten, sent as ``link_gap`` with the data forced to zero.
     - ``status``
   * - SR-4
     - Equal queue and table depths do not guarantee a free pending entry,
       because the top frees a descriptor before the partition frees its
       entry, so a read command can arrive while all entries are busy and is
       lost.
     - high
     - The occupancy count falls only when the last words of both bands have
       crossed their links, and triggers are refused at ``PENDING_ENTRIES``.
     - ``burst``, ring messages model
   * - SR-5
     - A trigger soon after a run start with a long pre-trigger returns ring
       words written by an earlier run.
     - medium
     - All gap bits are set at each run start, so words not written in this
       run are sent as zeros with ``link_gap``.
     - ``status``, ``restart``

Two further changes came from the budgets without a failing case. The
static IR limit is shared as 0.5% for the partition and 1.9% for the top,
because the top's estimated drop of 1.3 to 1.5% left little of a 1.6%
share. The band wires in the top keep toggling in the idle run, and the first
power run decides whether the top gates the streams at its ports before the
RTL is frozen (specification, section 10.1).

The first whole sign-off of the top found a fault that the review had not
shown. The band streams that cross a partition on M7 ran 203 um on
neighbouring tracks behind the port's driver, and 166 of their pins exceeded
the slew limit at SS. Their pins now stand on every sixth track
(specification, section 12.2), and the sign-off's electrical check covers
them.

Review of the partition outline
-------------------------------

The partition's outline was re-derived after the first routed layouts grew
more than planned (finding CR-1 below), and the top's box followed it. A
review of that change, given only the specification and the change, worked
the areas, grids and margins through it and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OR-1
     - The outline and the top's box stood 0.4% and 0.3% under their goals
       of 31,500 and 485,000 um2, and a netlist 3% larger would have widened
       the partition to 159.408 um, over both goals, with nothing to stop the
       flow.
     - high
     - Both floorplan scripts read the die-area goal from the limits and
       stop when the outline exceeds it. The headroom is stated in the
       specification, section 12.1.
     - floorplan stage of both levels, seen to stop on a lowered goal
   * - OR-2
     - A growth of 1.21 rested on one layout (1.205), while two routed runs
       of the same netlist had grown 1.184 and 1.205. At 1.227 the partition
       would fill 53.1%.
     - medium
     - Growth after the scan swap is 1.23, which gives a width of
       158.976 um and a predicted 53.0%.
     - ``band_utilization`` of the power run on the release layouts
   * - OR-3
     - The "present" column of the outline table gave a predicted
       utilization as if it were measured.
     - low
     - The column gives the routed figures with their run.
     - specification, section 12.1
   * - OR-4
     - ``DFFLQNx3`` had no scan twin in the script's map and would have
       stopped it with a Python error, and flops of other kinds would have
       been counted unswapped.
     - low
     - Every flop is mapped, and one without a scan twin stops the script
       with a message.
     - floorplan stage, seen to stop on a planted ``DFFHQx4``
   * - OR-5
     - The text said the core height is rounded to the row and M4 grids,
       but 193.59 um is only a whole number of rows.
     - low
     - The text says the row grid. Only vertical pins stand on the south
       row's edge, so the height needs no other grid.
     - specification, section 12.1
   * - OR-6
     - The clock pin cannot stand both at the middle of the edge and on an
       M5 track.
     - low
     - The clock pin takes the M5 track nearest the middle.
     - specification, section 12.1
   * - OR-7
     - The pins were said to lie on about 95 um of edge, more than the
       90 um between the SRAM columns.
     - low
     - Corrected to 87 um and 0.19 um between pins on one layer.
     - specification, section 12.1

Closure findings
----------------

Reading the first signed-off partition and the first whole sign-off of the
top gave the five cases below. Each has its fix in the flow or the
specification, except the ready path, whose trial was dropped.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The routed partition filled 54.2% of its core against 53%, because
       the outline grew the synthesized cells by a flat 1.25 while the scan
       swap alone adds 14% and the routed cells grew 1.375 times.
     - medium
     - The floorplan counts the scan flops and taps exactly and grows the
       rest by 1.23 (specification, section 12.1).
     - run 2026-12-21-band-outline
   * - CR-2
     - Crossing inputs reached 440 ps of slew at the spine against 320 ps:
       the router turned streams onto the track beside another stream, and
       some north pins stood on an M7 power strap.
     - high
     - Pins and their neighbour tracks keep clear of the straps, and M7
       over each crossed partition is reserved for the pins' tracks and one
       spare between each pair (specification, section 12.2).
     - sign-off electrical check of the top, run 2026-12-21-top-closure
   * - CR-3
     - The ``rec0`` port buffer's registers arrived 64 ps from the mean of
       the 1,121 port registers against 50 ps, behind a ``BUFx8`` leaf, a
       second ``BUFx8`` and a register gate.
     - high
     - The port buffers' placement fences, which kept the tree's buffers up
       to 125 um from the register gates, are taken off before the tree,
       and a clock ECO on the routed top sizes late branches and delays
       early ones to within 15 ps of the mean. Building the port gates as
       one group changed nothing once the fences were gone.
     - sign-off clocks check of the top, run 2026-12-21-top-closure
   * - CR-4
     - ``recN_ready`` arrives 550 ps into the cycle and enables register
       gates whose clock comes about 260 ps ahead of the port registers, so
       the path keeps under 30 ps and moves by 20 ps with placement.
     - medium
     - None kept. Ready as a data enable moved the miss into hold
       (-138 ps) behind the port buffer's deep tree, and was dropped.
     - run 2026-12-21-ready-trial, sign-off slack of the top
   * - CR-5
     - The routed top held 84,516 cells, 38,271 of them buffers. Rebuilt
       at the new box it held 12,692 hold buffers, and 7,878 of the 12,011
       traced sat on shift paths between flops of different register
       gates, whose branches differed by up to 210 ps at FF.
     - low
     - Scan chains keep the flops of one gate together, which removed
       about 5,500 hold buffers.
     - run 2026-12-21-top-closure

Review of the stream hold
-------------------------

Release 1.1 holds each band stream at the top's pins while its channel
writes no beats (specification, section 5.6). A review given only the
specification and the change worked the run start on the band with the
largest group delay, a stop and a restart within a few cycles, a channel
stopped while its records are read, a core reset during a run and scan
capture with the hold closed. It found no case in which the ring, the gap
bits or a record differ from the design without the hold, and it found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SH-1
     - The first beat of a run takes the enable's path. With the register
       at the bend and its gates at the west edge, about 500 um of enable
       wire and 500 um of stream wire would miss the partition's 0.80 ns
       ``band_`` budget at SS, and the first beat would be written with
       some bits still zero and no gap bit. Zero-delay simulation cannot
       show it.
     - high
     - Each ``stream_open`` is a register of its own that the layout places
       on the way to its gates, and both the enable and the stream paths
       are timed at every corner (section 5.6).
     - sign-off slack of the top and flat timing, +200.5 ps on the
       enable paths at SS (run 2026-12-21-release-1.1)
   * - SH-2
     - The gate need not stand at the pin. Where the placer pulls it
       towards the enable, or a pin buffer comes first, the stream wires
       behind it keep toggling, and a longer crossing wire behind the
       port's driver brings back the crossing slew of CR-2.
     - high
     - Each gate follows its input's pin buffer, which sign-off requires
       of every input. The west gates are fenced beside their pins for
       global placement, and the south pin buffers and gates are set above
       their pins before legalization (section 12.2).
     - placement stage, which stops if a port drives anything but one
       gate or lacks a lone pin buffer; sign-off electrical check of the
       top (runs 2026-12-21-stream-hold and 2026-12-21-release-1.1)
   * - SH-3
     - The text placed the registers beside their gates, while the flow
       fences neither them nor the root gates' control, and the top's
       chains keep the flops of one clock gate together.
     - low
     - The text says that the layout places them apart from ``acq_write``
       on the way to the gates; shift timing covers their chain wiring.
     - specification, section 5.6; sign-off slack in shift mode
   * - SH-4
     - Synthesis might merge ``stream_open`` with ``acq_write``, which has
       the same input, clock and reset, and an equivalence check would
       not notice.
     - medium
     - Synthesis keeps every register; the top's synthesis has 8 more
       flops than release 1.0's (18,680 against 18,672).
     - top synthesis report
   * - SH-5
     - In shift the registers carry chain data, so the streams pass
       whenever a 1 shifts through, and a capture with a second pulse
       reloads them from the channel state.
     - low
     - Section 11 states both and what a pattern must load.
     - specification, section 11
   * - SH-6
     - The text reasoned about the aligner's previous beat from partition
       logic that the change does not touch, where a simpler reason holds.
     - low
     - The text says that the hold zeroes only beats that the input stage
       already zeroes and marks unwritten.
     - specification, section 5.6; the hold bench
   * - SH-7
     - The text gave the enable 400 ps without a run behind it.
     - low
     - The text states what the paths must meet and where they are timed.
     - specification, section 5.6
   * - SH-8
     - The power section still said that the top does not gate the streams,
       and the cell counts left out the hold.
     - low
     - Sections 5.1 and 10.1 give the hold's cells and power.
     - specification, sections 5.1 and 10.1

The testbench accepts data or zeros in words next to a run start, so it
passes a hold that opens one cycle late. The hold bench, which compares
every partition's band pins with the top's inputs in every cycle of all
twelve testbench runs, catches that fault and a hold that never closes.

Review of the spare cells
-------------------------

Release 1.2 adds spare cells to the base layers of both levels
(specification, section 12.5). A review given only the specification and the
plan worked five cases: a gate added on a root gate's enable, a flop added
behind a stitcher's state, a fix in the partition's pending table, a spare
flop that must join a scan chain, and spares beside the SRAM columns. It
found the plan able to serve the first two in logic and the third at any
point shared by the table's entries, and it found the cases below. The table
gives each with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A fix to a term that exists once per pending entry needs 24 gates
       of one kind, or 24 flops, beside the table. The clusters near the
       table hold a few of each.
     - high
     - Section 12.5 states that a fix repeated in every entry is out of
       reach of the spares and needs new base layers.
     - specification, section 12.5
   * - SP-2
     - A new state bit whose update cycles are not a subset of an existing
       clock gate's enable has no clock of its own to take: the plan had
       no spare clock gate.
     - high
     - Every cluster holds a clock gate (ICGx1) with its inputs tied.
     - spare report of each level (run 2026-12-22-spares)
   * - SP-3
     - Sites go on the outermost registers, so a cluster could land beside
       an SRAM's pin edge, in the pin strip at the spine edge or in the
       top's channels, where M4 and the upper layers leave no escape for
       an ECO wire.
     - high
     - Each site is moved at least 3 um clear of every macro and 5 um
       inside the core before the cluster is placed. Every spare input is
       routed in the base layout on its tie net, which shows that each
       spare pin has router access.
     - placement stage; routing check of sign-off on both levels
   * - SP-4
     - Twenty-eight clusters looked too few for a 15 um reach over the
       partition's logic, and the plan did not say whether reach or count
       gives way.
     - medium
     - The sites are chosen by reach, not by count, and the reach that
       each group reaches on the final layout is given in section 12.5.
     - spare report of each level (run 2026-12-22-spares)
   * - SP-5
     - Counted by the floorplan script, the spares would grow the
       partition's core by a grid step, past the outline goal.
     - medium
     - The spares are inserted after the floorplan and are counted in
       the routed utilization, not in the core's sizing.
     - project cell figures (run 2026-12-22-spares)
   * - SP-6
     - The reach table counted one wire from the spare alone, with a
       sharp input edge. A spare takes a wire there and one back.
     - medium
     - Section 12.5 gives the delay of a path through a spare AND2x2 at
       the reach, with both wires, and states that the ECO's own sign-off
       judges the real path.
     - specification, section 12.5
   * - SP-7
     - The root gates' enable paths have no published slack, so the cost
       of a spare on them cannot be judged ahead.
     - medium
     - Left open. The ECO's sign-off times every changed path, and the
       root gates have a cluster within 20 um of each of their registers.
     - sign-off slack of an ECO
   * - SP-8
     - A spare NOR2x1 in place of the inverter that drives a
       ``stream_open`` tree may drive it slowly.
     - medium
     - The ECO trial takes the spare that drives the tree's first level
       and reports the changed nets' slew and slack.
     - ECO trial (run 2026-12-22-eco-trial)
   * - SP-9
     - The scan fix is known before the base layers freeze, so it could be
       made in the RTL of this release.
     - medium
     - Not followed. Release 1.2 keeps the RTL of release 1.1 so that the
       ECO stage is tried on a real change against a frozen base; release
       1.3 makes the fix.
     - release notes, section 1
   * - SP-10
     - A spare flop's clock joins a balanced leaf after the tree, which
       moves that leaf's latency and may break hold.
     - medium
     - An ECO that clocks a spare flop is signed off whole, clocks and
       hold at every corner included.
     - sign-off of an ECO
   * - SP-11
     - A used spare flop left off the chains is an uncontrolled state
       element in capture, and a chain at 600 flops cannot take it.
     - medium
     - Section 12.5 requires every used spare flop to join a chain, and the
       hand-off lists each chain's length.
     - specification, section 12.5; scan chain description of the
       hand-off
   * - SP-12
     - Equivalence holds ``scan_en`` low, so it cannot see a fix that acts
       only in shift.
     - medium
     - The ECO trial's equivalence proves functional mode unchanged, and
       release 1.3 adds a gate-level shift run with toggling band inputs.
     - shift run (run 2026-12-22-shift-hold), row SH-5
   * - SP-13
     - An ECO route without the top's M7 blocks beside the crossing stream
       tracks can couple onto the streams again.
     - medium
     - The ECO stage routes with the same blocks as the top's detailed
       route.
     - ECO trial (run 2026-12-22-eco-trial)
   * - SP-14
     - A fix that needs a new signal between the top and a partition has
       no spare pin.
     - medium
     - Section 12.5 states that such a fix needs new base layers.
     - specification, section 12.5
   * - SP-15
     - The mix has no exclusive-or, no stronger buffer and no faster
       flavour.
     - low
     - The top's clusters add an XOR2x1 and a BUFx4. All spares stay RVT
       for leakage, which section 12.5 states.
     - spare report of the top (run 2026-12-22-spares)
   * - SP-16
     - Sites are chosen before repair, and legalization can spread a
       cluster.
     - low
     - The reach is measured again on the final layout, per group.
     - spare report of each level (run 2026-12-22-spares)
   * - SP-17
     - Synthesis would remove spares, and checks would flag their open
       outputs and tied clocks.
     - low
     - The spares are inserted in the layout with do-not-touch marks, and
       sign-off takes them without entries (section 12.5).
     - placed trial of the partition (run 2026-12-22-spares)
   * - SP-18
     - The top's count, area and leakage were not given.
     - low
     - Section 12.5 gives them.
     - specification, section 12.5
   * - SP-19
     - The bank multiplexers' instance also holds the gap bits and the
       capture register, and the link was not among the groups.
     - low
     - The groups name the ring's instance as a whole and add the link.
     - specification, section 12.5

Review of the scan-shift hold change
------------------------------------

Release 1.3 ships the metal-only change that closes every stream hold in
scan shift (specification, sections 5.6 and 11). A review given the
specification's description, the RTL patch and the change script worked
four cases on the routed netlists: ``scan_en`` falling ahead of a capture
edge, an unknown ``scan_en`` in the four-state run, the stuck-at faults of
the used OR2 and of the hold gates in capture, and a partition whose band
pins were moving when shift began. It found no functional fault. In func
and capture the changed netlist behaves as the base, and in shift it holds
all 2,056 band pins at 0. The table gives what it found with the change
that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SH-1
     - ``scan_en`` timed 200 ps after the last shift edge with a capture
       edge 1 ns later: the new paths from ``scan_en`` through the OR2,
       the enable tree and the hold gates to the partitions' input
       registers miss setup at SS by 386 to 1,194 ps, and capture would
       then see zeros or a mix of old and new bits. Func and capture hold
       ``scan_en`` by case analysis, so only shift mode times the path, at
       its 10 ns period. The partitions' own ``scan_en`` pins need more
       time than the new paths, on the base as well.
     - medium
     - The specification and the integration notes require ``scan_en`` to
       fall at least one shift period before the first capture edge. Flat
       timing names the path from ``scan_en`` through the spare OR2 cells
       and every path from ``scan_en`` in every mode, and gives the time
       each needs at SS. ``make eco-paths``, part of the shipped top's
       checks, fails unless shift mode times the paths through the OR2
       cells at both corners; it fails on the base. In release 1.4 flat
       timing itself requires the path from ``scan_en`` to the partitions'
       band registers in shift mode (``scan_en_to_band_registers``) and
       fails unless its setup and hold slack are both at least 0, while
       ``eco-paths`` stays with release 1.3's change scripts outside the
       build.
     - flat timing of the shipped top (run 2026-12-22-release-1.3)
   * - SH-2
     - An unknown ``scan_en`` makes every scan flop's and clock gate's
       enable unknown, so every control output is unknown on the base and
       on the change alike. The four-state run held ``scan_en`` at 0 only
       because unnamed inputs default to 0. With ``stream_open`` cleared by
       reset the hold gives 0 at the band pins even with ``scan_en``
       unknown.
     - low
     - The four-state run of the top names ``scan_en`` and ``test_mode``
       at 0.
     - four-state run of the base and of the shipped top (run
       2026-12-22-release-1.3)
   * - SH-3
     - A stuck-at-0 on an OR2's ``scan_en`` input lets the streams move in
       shift again, where no register samples a band pin, so no scan
       pattern finds it in any of the eight bands. Every other stuck-at
       fault of the OR2, the inverter and the 257 AND2 gates is set and
       seen through the chains in capture, with ``acq_write`` loaded 1.
       The section on test claimed that the hold removes no fault.
     - medium
     - The specification states the undetected fault and what shows it:
       the supply current in shift or the shift run. A die with the fault
       keeps release 1.2's shift power and works.
     - specification, section 11; single-fault simulation of one band's
       gates in the review
   * - SH-4
     - A stream open and moving when ``scan_en`` rises: the band pins fall
       to 0 with ``scan_en``, the first shift edge loads the scan input,
       and the band pins feed only the input registers, so nothing in the
       partition misbehaves. The same bench fails 21 times on the base.
     - note
     - none needed
     - gate-level run of the review on the changed netlist
   * - SH-5
     - Before release 1.3 only the change script's constant check saw the
       change act in shift. The scan shift run, the hold bench and
       equivalence cannot.
     - medium
     - A gate-level shift run of the top with every band input toggling
       watches every partition band pin in every shift cycle, and must
       pass on the change and fail on the base.
     - shift run (run 2026-12-22-shift-hold), part of ``make signoff``
   * - SH-6
     - The specification's hold and test sections and the integration
       notes still described release 1.2's shift behaviour.
     - low
     - Sections 5.6 and 11 and the integration notes' test section
       describe release 1.3.
     - specification, sections 5.6 and 11
   * - SH-7
     - Equivalence with ``scan_en`` at 0 proves the changed layout equal
       to the patched and to the unpatched RTL alike, so its pass shows
       only that func and capture are unchanged.
     - note
     - The function in shift rests on the shift run, not on equivalence,
       and the release notes say so.
     - shift run (run 2026-12-22-shift-hold)
