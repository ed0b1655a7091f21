=====================================
Peacock-SMW Segmented Record Writer
=====================================

-------------
Specification
-------------

1 Design
========

Peacock-SMW writes the sample streams of a four-channel, frequency-interleaved
oscilloscope into ring buffers and reads triggered segments back out as
records. Each channel is split into a low band and a high band, and the two
bands reach the block through DSP paths of different group delay. Eight band
streams arrive, each carrying 16 samples of 16 bits per core cycle on a
256-bit bus with a valid bit and no back-pressure.

The block has two levels. The partition ``smw_band`` serves one band. It
aligns the band to a common time base, writes it into a ring of 8,192 samples
and returns segments over a 512-bit link. It is hardened once and placed
eight times as ``u_band0`` to ``u_band7``, without parameter overrides, so
one set of views serves all eight instances. The top ``smw_top`` timestamps
triggers, queues segment descriptors, stitches headers and band data onto two
512-bit record ports, and holds the register interface and the root clock
gates.

Band ``b`` belongs to channel ``b / 2``. It is the low band when ``b % 2`` is
0 and the high band otherwise. Record port ``rec0`` carries channels 0 and 1
(bands 0 to 3), and ``rec1`` carries channels 2 and 3 (bands 4 to 7).

The main figures are listed below. The cell counts are those of the first
synthesis of each level at 24 pending entries, which corrected the planned
26,000 and 18,000 cells (sections 5.1 and 12.1).

=============================  ===============================================
Item                           Value
=============================  ===============================================
Process                        ASAP7
Core clock ``clk``             1.0 GHz at SS, 0.63 V, 100 C
Register clock ``reg_clk``     500 MHz, derived from ``clk`` and aligned to it
Cells at synthesis             15,655 per partition, 45,317 in the top,
                               170,557 in all
SRAMs                          64 ``fakeram7_64x256``, 8 per partition
Ring per band                  8,192 samples (256 words of 512 bits)
Segment length                 32 to 1,024 samples in steps of 32
Throughput                     every channel a 1,024-sample segment every
                               130 cycles without overrun
Record ports                   2, each 512 bits, one beat per cycle
=============================  ===============================================

The RTL is frozen at commit ``7598ea7``. A later change to it needs a reason
from a sign-off report, a design review or a failing test, and its commit
names that reason. Release 1.1 changes it once, at commit ``f0df071``, for
the stream hold (section 5.6), whose reason is the idle figure with random
samples that the power report of release 1.0 gave (section 10.1).

2 Parameters
============

All sizes come from one package, ``smw_pkg``, which both levels import.

====================  =====  ===================================================
Name                  Value  Meaning
====================  =====  ===================================================
``PENDING_ENTRIES``   24     pending entries per partition, equal to the
                             descriptor-queue depth per channel (16 planned, 8
                             to 24 allowed, set from the first synthesis as
                             the value that brings the partition nearest its
                             planned size)
``TAG_WIDTH``         5      width of ``cmd_tag``
``BAND_SCAN_CHAINS``  10     scan chains per partition (section 11)
``TOP_SCAN_CHAINS``   34     scan chains of the top's own logic
``RING_WORDS``        256    512-bit words per ring, 4 banks of 64 rows
``POS_WIDTH``         10     word position, 8 address bits and 2 lap bits
``BEAT_WIDTH``        11     instant counter, in beats of 16 samples
====================  =====  ===================================================

The longest burst of short segments that a channel can hold scales with
``PENDING_ENTRIES``, and so does the area of the pending tables and
descriptor queues.

3 Time base
===========

A beat is 16 samples of 16 bits. Sample ``k`` of a beat lies in
``data[16k+15:16k]``, and sample 0 is the earliest.

The top holds one free-running instant counter of ``BEAT_WIDTH`` bits. Core
reset clears it, and it then advances by one per ``clk`` cycle. The instant
and the timestamp count are 0 in the first cycle out of reset, the cycle
after the third ``clk`` edge after ``rst_n`` rises. The counter is never
gated and never loaded. B(t) denotes its value for the beats that are at the
top's band pins in cycle t. The top passes the band streams to the partitions
without a register, and drives B(t) on the ``acq_beat`` of all partitions in
the same cycle. All eight partitions therefore share one instant, whichever
channels run, and no partition counts on its own.

The lane ``k`` sample of the beat at the pins in cycle t has the arrival index
s = 16 B(t) + k, modulo 32,768. Each band has a programmed group delay D of
9 bits, made of a fine part D[3:0] in samples and a coarse part D[8:4] in
beats. Ring address a of a band holds its arrival sample a + D, so one ring
address means the same instant in all bands. With D = 0, ring address
16 B(t) + k holds lane k of the beat at the pins in cycle t.

Besides ``acq_beat``, each partition receives two signals of its channel:
``acq_write``, high while the channel is in RUN or DRAIN_WRITE, and
``acq_start``, a one-cycle pulse when the channel leaves IDLE for RUN.

4 Partition ``smw_band``
========================

4.1 Units and pipeline
----------------------

The partition's units follow the data from its pins to the ring and back.

=========================  ====================================================
Unit                       Function
=========================  ====================================================
``smw_band_input``         registers ``band_valid`` and ``band_data`` at the
                           pins and zeroes invalid or unwritten beats
``smw_aligner``            fine delay of 0 to 15 samples by a 16-of-32 sample
                           selector over two beats, with the coarse delay
                           applied as an offset of the ring write position
``smw_write_assembler``    packs two aligned beats into one 512-bit word every
                           second cycle
``smw_bank_scheduler``     places each write in its two-cycle slot and grants
                           reads to banks that are not being written
``smw_ring``               four banks of two SRAMs each, the gap bits, the 4:1
                           bank read multiplexer and the capture register,
                           which is the link output
``smw_pending_table``      ``PENDING_ENTRIES`` pending segments with start word,
                           length, read progress, state and overrun flag
``smw_link_tx``            fall-through prefetch buffer of four words behind
                           the capture register, and the read credit
``smw_band_regs``          configuration and status registers on ``cfg_``
=========================  ====================================================

All inputs are registered at the pins (``band_``, ``acq_``, ``cmd_``, ``cfg_``
and ``rst_n``). The only exception is ``link_ready``, which may drive the
enable of the capture register directly.

4.2 Ring addressing
-------------------

Ring word w holds ring samples 32w to 32w + 31, with sample 32w + i in bits
16i + 15 to 16i. Bits 255:0 hold the even aligned beat 2w and bits 511:256
the odd aligned beat 2w + 1. Word w lies in bank w % 4, row (w / 4) % 64.
Bank k is the pair of SRAMs in row k of the two SRAM columns, the west one
holding bits 255:0 and the east one bits 511:256. Positions carry two lap
bits above the eight address bits, so a position is w modulo 1,024.

The input stage writes a beat as zeros when its ``band_valid`` was low or when
it arrived while ``acq_write`` was low, so the alignment never slips. A word
is written to the ring when ``acq_write`` was high in the cycle that the
arrival beat completing its odd aligned beat was at the pins. Words are
therefore written in order, one every second cycle while writes are on.

4.3 Bank scheduler
------------------

Each SRAM is single-ported, so a bank serves either the write or the read in a
cycle. An assembled word w has a slot of two cycles. It is written in the
first cycle unless the read of that cycle wants bank w % 4. Otherwise the read
takes the bank and the write moves to the second cycle, where it always goes
and a read of the same bank waits. Two consecutive words of a sequential read
lie in different banks, so at most one cycle of a slot can clash with the
write, and a sequential read runs at one word per cycle whatever its start
phase. A read stalls only on a bank held by
a write or on lack of room in the link buffer. An SRAM is selected only on a
cycle in which it is read or written.

4.4 Gap bits
------------

The partition keeps one gap bit per ring word (256 flops). A run start sets
all of them, marking all words as not written in this run. The run start
reaches the assembler, the scheduler and the gap bits two cycles after
``acq_start``, together with the run's first aligned beat, and the run's
first word reaches the scheduler a cycle later at the earliest. A ring write
in the run start's cycle therefore holds a word of an earlier run, and the
run start takes priority over it in the gap bits and in the write position
(section 4.5). When word w is written, its bit is set if any of its 32
samples came from an invalid or unwritten beat or if the assembler holds no
even beat of w from this run, and cleared otherwise. An even beat held from
an earlier run never pairs with the new run's first beat, since its position
repeats with every lap of the instant. A word read with its gap bit set is
sent with ``link_gap`` high and its data forced to zero at the input of the
capture register. The same rule covers an invalid beat before the trigger
and history left from an earlier run.

4.5 Pending table and overrun
-----------------------------

A read command (``cmd_valid``) fills the pending entry named by ``cmd_tag``
with its start position ``cmd_start`` and length ``cmd_words`` + 1. The head
entry, the oldest pending segment, reads its words in order. Word r may be
read when d = (written - r) mod 1,024 lies in 1 to 512, where ``written`` is
the position of the next word to be written. It moves only with ring writes,
and a run start sets it to the first word of the new run, so history of an
earlier run is neither waited for nor taken as overrun. A word is therefore
readable from the cycle after its write. For d in 257 to 512 the word has
been overwritten, the segment's overrun flag is set, and the word is still
read and sent with unspecified data. A segment whose flag is set reads its
remaining words without the test on d, because a reader lapped twice would
otherwise take its words for unwritten ones and wait for a whole lap. All
entries, not only the head, check their next unread word in each cycle, so an
overrun is flagged as soon as the writer laps the unread part of a segment. The flag is sticky until the entry
is freed. A segment always sends exactly ``cmd_words`` + 1 words, and the
last carries ``link_last``. An entry is freed on the edge after its last read
is issued, and the head then moves to the next tag.

4.6 Link
--------

The link is a 512-bit valid/ready channel from each partition to the top. A
word moves on a cycle in which ``link_valid`` and ``link_ready`` are both high
at the partition pins. While ``link_valid`` is high and ``link_ready`` low the
word and its flags are held. The capture register is the link's output
register and drives ``link_valid``, ``link_data``, ``link_last``,
``link_overrun`` (the segment's flag as of this word) and ``link_gap`` (this
word's gap bit). Words read while it is held wait in a prefetch buffer of
four words. When that buffer is empty, a word passes from the bank
multiplexer straight into the capture register. Reads are issued only when
the capture register, the buffer and the words in flight leave room for them.

In the top, ``link_ready`` comes from a register in the stitcher. It is
raised only for a word that has a free place in the port buffer, judged by
the word's sequence number on the port and the words already in flight, and
only while the segment still owes more words than are in flight. The
stitcher raises the next link's ready ahead of its turn, and the port buffer
places each word by its sequence number, so a high-band word may arrive
before the low band's last word.

5 Top ``smw_top``
=================

5.1 Units
---------

The top's units sit in a horizontal spine between the two rows of partitions
(section 12.2).

======================  =======================================================
Unit                    Function
======================  =======================================================
``smw_axil_slave``      AXI4-Lite slave on ``reg_clk``, 12-bit address,
                        32-bit data
``smw_reg_bridge``      carries register accesses into the ``clk`` domain and
                        drives the partitions' ``cfg_`` buses
``smw_top_regs``        control, channel configuration, status and interrupt
``smw_trigger_in``      registers the ``trig_`` and ``ts_`` inputs
``smw_timestamp``       48-bit cycle count, loadable from ``ts_value``, and
                        the instant counter
``smw_desc_queue``      one per record port, holding a queue of
                        ``PENDING_ENTRIES`` descriptors for each of its two
                        channels and the order in which they triggered
``smw_read_issuer``     sends each accepted trigger's read command to the
                        channel's two partitions
``smw_link_rx``         input register of each link
``smw_stitcher``        one per record port, sends the header, then the low
                        band's and the high band's words in trigger order,
                        and drives ``link_ready``
``smw_port_buffer``     one per record port at the east edge, with four
                        reorder slots, a header register and the head
                        register that drives the port, sized to the ready
                        round trip
``smw_root_gates``      root clock gates of the partitions and record ports,
                        the channel states and occupancy counts that enable
                        them, the stream hold registers and the core reset
                        register
======================  =======================================================

The top's first synthesis gives 45,317 cells, 18,482 of them flops,
against the plan's 18,000 cells. The flops are mostly storage that the
plan's estimate left out or undercounted: the two descriptor queues take
7,626 (48 descriptors of 79 bits each, sized by ``PENDING_ENTRIES``), the
two port buffers 5,538 and the eight link input registers 4,128. The
planned size of the top is corrected to about 45,000 cells at synthesis.
Placement adds about 25,000 buffers and repeaters on the band streams and
links that cross the spine (run 2026-12-20-top-place).

The stream hold of release 1.1 (section 5.6) adds 8 flops and 2,056 AND
gates, and the top's synthesis gave 48,343 cells in release 1.1, 18,680 of
them flops, against 46,103 in release 1.0. In release 1.2 it gives 48,290,
since it times against the partition's new slow view. The synthesis report
counts every instance, the eight partitions among them; sign-off counts
standard cells only and reads eight fewer, 48,335 in release 1.1 and 48,282
in release 1.2 (run 2026-12-22-release-1.2). In the layout each gate stands
right behind its input's pin buffer.

5.2 Triggers and segments
-------------------------

Each channel has a configured segment length LENGTH (5 bits, words per band
minus one, so 32 to 1,024 samples) and pre-trigger length PRETRIG (7 bits, in
words, so 0 to 4,064 samples in steps of 32). A trigger of channel c is
``trig_valid[c]`` high at the pins in cycle t with ``trig_pos[4c+3:4c]`` = p.
Its ring instant is T = 16 B(t) + p.

The segment starts at word W0 = floor(T / 32) - PRETRIG (mod 1,024) and has
N = LENGTH + 1 words per band. The trigger lies at offset O = T mod 32 in the
first word and is sample 32 PRETRIG + O of the band's part of the record.
The record covers ring samples 32 W0 to 32 (W0 + N) - 1 of both bands.

A trigger is accepted only while its channel is in RUN and its occupancy
count is below ``PENDING_ENTRIES``. The count rises with each accepted
trigger and falls when the last words of both bands' parts of that record
have crossed their links, so both partitions have freed the entry by then.
Waiting for the high band alone is not enough. The stitcher raises the high
band's ready ahead of its turn, so with a short segment the high band's last
word can cross first, for example when the low band has the larger group
delay, and a new command could then reach the low band's entry while it is
still in use (section 15). A refused trigger increments the channel's
dropped count, sets the DROPPED flag of the channel's next header built
(section 5.4) and sets the channel's refused bit in the interrupt status.

An accepted trigger sends one read command to each of the channel's two
partitions at edge 3 of the latency table (section 6), with the same start,
length and tag. Tags are issued round-robin from 0 to ``PENDING_ENTRIES`` - 1
per channel. Because the occupancy stays below the table depth and counts a
record until both its bands have crossed, a tag is issued again only after
both partitions have freed its entry, so ``cmd_`` needs no ready.

Several channels may trigger in one cycle, and each is accepted or refused on
its own. Each channel's descriptor queue and its partitions' pending tables
have the same depth and are reset together.

5.3 Channel states
------------------

Each channel has a state in the top, which the STATE register shows. The
transitions are listed below. Core reset puts all channels in IDLE.

=============  =============  ====================================================
From           To             Condition
=============  =============  ====================================================
IDLE           RUN            ``CONTROL.run[c]`` is 1, and ``acq_start`` pulses
                              for one cycle to both partitions
RUN            DRAIN_WRITE    ``CONTROL.run[c]`` is 0, after which triggers are
                              refused
DRAIN_WRITE    RUN            ``CONTROL.run[c]`` is 1 again, and the run
                              continues without a new run start
DRAIN_WRITE    DRAIN_READ     every accepted segment is written in both bands,
                              which holds once the instant has passed the
                              latest end word of the accepted segments by
                              24 words, or at once if that has already
                              happened or the run accepted no segment
DRAIN_READ     IDLE           the occupancy count is 0
=============  =============  ====================================================

The margin of 24 words covers the largest coarse delay of 31 beats and the
write pipeline. Ring writes stay on in RUN and DRAIN_WRITE, so a stop
applies to new triggers only and all accepted records are written and sent.
A run request in DRAIN_READ waits until the channel is IDLE.

The drain keeps the latest end word, not the end of the most recently
accepted segment. A CH_CONFIG write during a run that lowers LENGTH + 1 -
PRETRIG gives a later segment an earlier end, and draining on that end would
stop the writes before the earlier segment is written, so its record would
never complete (section 15).

5.4 Record ports
----------------

A record is one header beat (``recN_header`` high), then N words of the low
band, then N words of the high band. ``recN_last`` marks the final high-band
word, and ``recN_status`` carries, with that beat only, the gap bit [0] and
the overrun bit [1], each the OR over all words of both bands. Gap and
overrun can arise after the header has left, so the header carries only the
DROPPED flag. On each port, records leave in trigger order, and channels that
trigger in the same cycle leave in ascending channel order. A beat moves when
``recN_valid`` and ``recN_ready`` are both high. With 1,024-sample segments a
port carries 2 x (1 + 64) = 130 beats per trigger period of its two
channels, so it must stream without a bubble while data is available.

The header beat holds the fields below. All other bits are 0.

=========  ==================================================================
Bits       Field
=========  ==================================================================
1:0        channel
15:8       record sequence number of the channel, mod 256, 0 after core reset
63:16      timestamp, the 48-bit count in the trigger's cycle
67:64      trigger sample position p
72:68      offset O = T mod 32
84:80      LENGTH
94:88      PRETRIG
96         DROPPED, a trigger of this channel was refused. The flag is set
           in the first header of the channel that the port builds after
           the refusal. A header is built when its record leaves the
           descriptor queue, so it can belong to a trigger before the
           refused one.
138:128    trigger beat B(t)
153:144    first word W0 with lap bits
=========  ==================================================================

5.5 Timestamp
-------------

The 48-bit count advances by one per cycle. If ``ts_load`` is high at the pins
in cycle t, the count for cycle t + 2 is ``ts_value`` of cycle t, and counting
continues from there. A trigger in cycle t carries the count for cycle t.

5.6 Stream hold
---------------

Each band stream is held at zero at the top's pins while its channel writes
no beats. One AND gate per bit, 257 for each band, takes the stream input and
the band's ``stream_open`` register, and drives the stream on to the
partition. The eight ``stream_open`` registers sit in ``smw_root_gates``
beside ``acq_write`` and take the same value, one register for each band,
which the layout places apart from ``acq_write`` on the way to the band's
gates. Synthesis keeps every register, so the eight are not merged with
``acq_write`` or with each other. While a channel is IDLE or in DRAIN_READ
its two streams are constant behind the gates, and neither the top's stream
wires and repeaters nor the partition's input pins and input stage toggle,
whatever the samples do. The input wire from a pin to its pin buffer still
follows the samples, charged by the driver outside the block, and so do the
pin buffer and its short wire to the gate.

The hold opens in the cycle in which ``acq_write`` rises at the partition's
pins, the first cycle whose beat is written (section 4.2), and closes in the
cycle in which it falls. It zeroes only beats that arrive while
``acq_write`` is low, which the input stage zeroes and marks unwritten on the
same edge, so the aligner, the assembler and the gap bits see the same beats
as without the hold. A coarse delay moves only the ring write position, so a
band with the largest group delay opens in the same cycle as any other. A
stop and a restart within a few cycles pass through DRAIN_WRITE, where the
hold stays open, or through DRAIN_READ and IDLE, where it closes for at least
two cycles whose beats are unwritten in any case. A core reset clears
``stream_open`` with the channel state.

Scan shift closes every hold too. The gates take
``stream_open & !scan_en``, so while ``scan_en`` is high every band pin of
every partition stays at 0, whatever the chain data in ``stream_open`` and
the samples at the pins. Synthesis maps each band's term to an OR2x2 of the
``stream_open`` register's inverted output and ``scan_en``, followed by an
inverter that drives the band's 257 gates. The routed top keeps the eight
OR2 cells, each fed from the ``scan_en`` buffer tree. Repair has buffered
every inverter's output to its gates and given five of the OR2 cells
another threshold voltage, one of them also a larger drive. In func and
capture ``scan_en`` is low and the hold behaves as described above.

Each gate stands where its stream meets the spine, right behind the pin
buffer that every input receives (section 12.2), so only the pin buffers
and the short wires to the gates still follow the samples. The first beat
of a run takes the enable's path: from ``stream_open`` through its buffer
tree and the gate to the partition's pins, which it must reach within the
partition's 0.80 ns ``band_`` budget, as the samples do from their arrival
400 ps after the edge. Both paths are timed at every corner in the top's
sign-off and in flat timing. In flat timing at SS the enable paths keep
+124.4 ps and the stream paths +36.0 ps (run 2026-12-23-release-1.4).

6 Latency
=========

The latency runs from a trigger at the pins in cycle t to the first low-band
data beat valid on its record port, with an idle port whose ready is high and
the first word already in both rings. The specification's limit is 11 cycles.
The path has the eight register edges below, counted from the RTL, so the beat
is valid in cycle t + 8 (t + 9 for a one-word segment, LENGTH 0, whose link
ready falls for the cycle in which its word reaches the link).

====  ======================  ================================================
Edge  Unit                    Register
====  ======================  ================================================
1     ``smw_trigger_in``      trigger input register
2     ``smw_read_issuer``     first read command register, formed from the
                              trigger register, its beat and the channel's
                              configuration, with the descriptor queued on
                              the same edge
3     ``smw_read_issuer``     second read command register, which drives the
                              partitions' ``cmd_`` pins
4     ``smw_pending_table``   pending entry and head registers, which are the
                              partition's command input registers and from
                              which the scheduler drives the SRAM address
5     ``smw_ring``            SRAM access
6     ``smw_ring``            capture register after the bank multiplexer,
                              the link output
7     ``smw_link_rx``         link input register in the top
8     ``smw_port_buffer``     head register at the east edge, fed by the
                              stitcher's multiplexer, which drives the port
====  ======================  ================================================

The second command register holds the command back one cycle, because a
trigger taken in the first cycle of a run would otherwise reach the pending
tables one cycle before the partitions' run start loads the write position,
and the new entry would be judged against the position at which the earlier
run stopped. The descriptor reaches the stitcher on edge 3, the stitcher
raises the link's ready on edge 5, and the header is valid on the port in
cycle t + 5, so the header adds no edge. No read waits for a write (section
4.3). Three cycles remain for a stage that a long wire may need, two for a
one-word segment. The testbench asserts the limit on each record whose first
word was already in the ring.

7 Registers
===========

Registers are reached through the AXI4-Lite port with 32-bit data and a 12-bit
byte address. The map is summarized below. Fields, reset values and the
outcome of colliding accesses are given in the interface document.

=================  ==============  ============================================
Address            Name            Content
=================  ==============  ============================================
0x000              ID              0x534D5701
0x004              CONTROL         run bit per channel
0x008              STATE           channel states
0x00C              IRQ_STATUS      record done, overrun seen, trigger refused
0x010              IRQ_ENABLE      interrupt enables
0x020 + 16c        CH_CONFIG       LENGTH and PRETRIG of channel c
0x024 + 16c        CH_RECORDS      records sent
0x028 + 16c        CH_DROPPED      triggers refused
0x02C + 16c        CH_OCCUPANCY    occupancy count
0x100 + 16b + 4i   band b, reg i   partition register i of band b
=================  ==============  ============================================

The configuration registers live in the ``clk`` domain, so that they survive a
register reset. Partition registers (DELAY, STATUS, OVERRUNS, GAPS) are
reached over the partition's ``cfg_`` bus, which acknowledges a fixed two
cycles after the strobe.

8 Resets
========

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, both
active low. Each passes a two-flop synchronizer (``smw_reset_sync``) in the top
and then acts synchronously, because the ASAP7 scan flip-flop has no reset
pin. The core reset passes one more register beside the root gates, and the
partitions register it again before use. Each reset must be held low for at least 8 cycles of its own
clock, and either can be asserted while the other domain keeps running.

A core reset alone clears the datapath, the rings' state, the descriptor
queues, the channel states, the timestamp, the instant counter and the
configuration registers. An AXI4-Lite access already handed to the bridge
completes with SLVERR. The slave masks ``axi_awready``, ``axi_wready`` and
``axi_arready`` with two ``reg_clk`` registers of the core reset. One takes
``rst_n`` through a first stage on ``clk``, so the readies are low from the
second or third ``clk`` edge after ``rst_n`` falls, whichever ``clk`` edges
``reg_clk`` rises on. No transfer therefore completes from the fourth, on
which the core registers take their reset values, until the readies rise
again. The other register takes the core synchronizer's output and keeps the readies low until the core
logic has left reset, and they also wait for the bridge to be idle again.

A register reset alone clears only the AXI4-Lite slave and the ``reg_clk``
side of the bridge. Acquisition continues with its configuration. After the
reset ends, the slave keeps its ready signals low until the bridge is idle.

The bridge's handshake carries a sequence bit that both resets clear, so an
acknowledge that arrives after a reset of either side is dropped. The root
gates are held open while a core reset is in progress and for 8 cycles after
its release, so the partitions' synchronous reset sees clock edges.

9 Clocks
========

9.1 Clock sources
-----------------

Both clocks enter as ports and are created there with aligned waveforms.
``reg_clk`` is produced outside the block by dividing ``clk``, and its rising
edges coincide with every second rising edge of ``clk``. Paths between the
two clocks are therefore synchronous paths of one ``clk`` period and need no
exception. No clock is asynchronous.

=============  ========  ==================================================
Clock          Period    Use
=============  ========  ==================================================
``clk``        1.0 ns    core, partitions, record ports, configuration
``reg_clk``    2.0 ns    AXI4-Lite slave and its side of the bridge, ``irq``
=============  ========  ==================================================

9.2 Clock gating
----------------

``clk`` enters at the bend of the L (section 12.2). The root gates for the
eight partitions and the two record ports sit beside the entry, and the
control that enables them sits next to them, so the enables reach their gates
within one cycle. A partition's root gate is enabled while any of these holds:

* its channel is not IDLE,
* a core reset is in progress, or ended less than 8 cycles ago,
* a ``cfg_`` access to the partition is pending, from one cycle before the
  strobe until ``cfg_ack``,
* the channel's occupancy count is above 0.

A record port's root gate is enabled while a core reset is in progress, while
either of its channels has an occupancy count above 0, while its descriptor
queue, stitcher, link input registers or port buffer hold work, and in the
cycle in which a trigger of its channels is accepted or refused. The busy
flags of those units lie up to 300 um from the gate and reach it through a
register. A unit turns busy only on a clock edge that one of the other terms
has let through, so the register only keeps the port's clock running for one
more cycle after its units go idle.

Below the root gates each unit has a gate of its own, whose enable covers all
cycles in which any of its control registers can change, reset included, and
synthesis infers register-level gates. All gates use the wrapper
``smw_clock_gate`` around the ASAP7 integrated clock gate
(``ICGx1_ASAP7_75t_R``), with ``scan_en`` on its test enable. The top's
layout gives a stronger gate (``ICGx4_ASAP7_75t_L``) to each gate that drives
other gates, 32 registers or more, or a subtree whose slew exceeds 80 ps
after the tree is built.

A data register that is used only while a control register of its unit marks
it valid may keep a stale value while the gate is closed, as the aligner's
aligned beat and its index do while ``aligned_write`` is low. The aligner's
gate stays open until an edge with writes stopped has cleared both its
previous beat and ``aligned_write``, whether the run's last beats were valid
or not, so no stale beat is joined to a fresh one.

A root gate and the partition's own tree precede each partition register, so
the top's registers on partition paths are clocked at the same latency. The
SRAM clock pins are tapped ahead of the partition's register tree, which eases
the SRAMs' 50 ps hold requirement on their inputs and gives the read path more
time.

10 Power
========

10.1 Activity runs
------------------

Power is reported at TT for three activity runs of the testbench, on the
routed and extracted hierarchy.

=========  ==================================================================
Run        Activity
=========  ==================================================================
workload   full load: all four channels trigger every 130 cycles with
           1,024-sample segments, all eight bands write and both ports stream
idle       acquisition stopped, all channels IDLE, band samples still arriving
partial    bands 4 to 7 off, channels 0 and 1 triggering at half the maximum rate
=========  ==================================================================

Standard-cell power must be at most 15% of full load in the idle run and at
most 58% in the partial run, and at least 92% of the flops must sit behind
clock gates. A flop counts as gated only when a unit or register gate lies on
its clock path, so a root gate alone does not count.

The target is met on the testbench's own samples, which count up so that a
data bit toggles 0.12 times a cycle, and with random samples, whose bits
toggle every second cycle. For the second figure the power run sets every
band-stream pin ahead of a hold to a toggle rate of 0.5 in both the idle and
the full-load run, and every stream pin behind a hold, in the top or in a
partition, to 0.5 times the share of the run in which that band's
``acq_write`` is high. A hold closed for the whole run leaves its pins at
the simulation's values. The table compares release 1.1, with the stream
hold of section 5.6, with release 1.0 on the routed and extracted
hierarchy.

===================================  ===============  ===============
Figure                               Release 1.0      Release 1.1
===================================  ===============  ===============
idle, of full load, testbench        5.45%            2.20%
idle, of full load, samples at 0.5   14.06%           2.61%
partial, of full load, testbench     41.97%           40.13%
idle standard cells, testbench       4.63 mW          1.88 mW
idle standard cells, samples at 0.5  13.08 mW         2.48 mW
full load, testbench                 84.91 mW         85.55 mW
full load, samples at 0.5            93.01 mW         94.91 mW
===================================  ===============  ===============

Release 1.0 is from run 2026-12-21-release and release 1.1 from run
2026-12-21-release-1.1. With random samples the hold saves 10.60 mW in idle,
and the ratio falls by 11.45 points. On the testbench's samples it saves
2.75 mW. What still follows the samples in idle are the pin buffer of each
input and its short wire to the gate, which draw 0.60 mW more at a toggle
rate of 0.5 than on the testbench's samples.
Release 1.0 gave its idle figure with random samples as 15.4%, against the
testbench's full load, whose samples kept counting; with random samples in
both runs, as above, it was 14.06%.

10.2 Supply and cells
---------------------

The block has one supply, VDD and VSS, without power domains or switched
rails. Cells are RVT, with LVT and SLVT only where timing needs them. SLVT is
kept below 20% of cells, inside the limit of 25%.

10.3 IR drop
------------

For IR analysis each SRAM is taken as 5 mW at one access per cycle, scaled by
its access rate in the workload, and 0.1 mW over the cycles in which it is
deselected. From the workload's definition each SRAM is written on 1 cycle in
8 and read on about 8 cycles in 130, so it is expected to draw about 1.0 mW.
The IR analysis takes the rates from the workload's activity.

The static drop limit is 3% per rail at 1.25 times full-load power. Static
drop scales with current, so the limit is 3% / 1.25 = 2.4% at the workload's
own power. The drops of the two levels add, and the 2.4% is shared as 0.5% for
the partition and 1.9% for the top. The top takes the larger share because
its drop is dominated by the M9 straps and the bump pattern.

11 Test and modes
=================

Scan is full, with at most 600 flops per chain and one clock domain per chain.
The number of chains per partition is ceil(1.1 F / 600) for F scan flops in
the first synthesis, and is then fixed in the RTL ports as
``BAND_SCAN_CHAINS``. The top chains its own flops in the same way
(``TOP_SCAN_CHAINS``) and passes each partition's chains to its own
``scan_in`` and ``scan_out`` ports. Clock gates take ``scan_en`` on their test
enable. Under ``test_mode`` a low reset pin asserts its reset at once, past the
two synchronizer stages, while the release still passes them, and the chains
load those stages like any other flop. A full bypass multiplexer was mapped
with a redundant term that left the raw pin live in func mode, where the reset
must reach only its synchronizer. In the RTL ``scan_out`` is tied to 0, and the
chains are stitched in the layout. In the top they keep the flops behind one
clock gate together, since shift paths between gated branches needed hold
buffers for the skew between them.

The ``stream_open`` registers are scan flops in the top's chains.
``scan_en`` closes every hold in shift (section 5.6), so the band pins of
the partitions stay at 0 and the band inputs may move freely during shift,
whereas up to release 1.2 a stream passed whenever its ``stream_open`` bit
was 1. ``scan_en`` must fall at least one shift period, 10 ns, before the
first capture edge. Shift mode times the path from ``scan_en`` through the
OR2 cells, the inverters and the hold gates to the partitions' band input
registers at that period, and flat timing fails unless the path keeps a
setup and a hold slack of at least 0. At SS that path keeps +7,941.7 ps of
setup slack, so ``scan_en`` settles at the band registers in 2.06 ns, and
every path from ``scan_en`` keeps at least +7,719.8 ps and settles within
2.28 ns (run 2026-12-23-release-1.4).

In capture each hold follows its loaded bit: a pattern that tests a stream
path loads 1 into its ``stream_open`` and into the partition's
``acq_write``, whose input register's gate it opens, and one that tests a
gate's enable pin loads 0 with a 1 on the stream. A second capture pulse
reloads ``stream_open`` from the channel state. Every stuck-at fault of the
hold gates, of the enable trees and inverters, of the stream wires and of
the other pins of the synthesized OR2 cells can be set and seen through the
chains in this way. A stuck-at-0 on the ``scan_en`` input of a band's
synthesized OR2 cannot, because it only lets the streams move in shift
again, where no register samples a band pin. No scan pattern finds it, and
only the supply current in shift or the shift run of section 14 shows it.
Such a die keeps release 1.2's shift power and has no functional error. No
pattern generator has been run on the block, so these statements rest on
reasoning and on single-fault simulation of one band's OR2, inverter and
gates, made on release 1.3's netlist of the same structure, not on a
measured coverage.

The block has the three modes below.

===========  ====================================================================
Mode         Conditions
===========  ====================================================================
func         ``clk`` at 1.0 GHz, ``reg_clk`` at 500 MHz, ``scan_en`` and
             ``test_mode`` low
shift        every clock at 100 MHz, ``scan_en`` high, ``test_mode`` high
capture      functional periods, ``scan_en`` low, ``test_mode`` high
===========  ====================================================================

12 Floorplan
============

12.1 Partition
--------------

The partition is one rectangle. Its eight SRAMs (33.25 by 46.8 um each,
12,449 um2 together) stand in two columns of four, row k holding bank k. The
west column holds bits 255:0 and is mirrored, so that both columns' pin edges
face the datapath between them. All signal pins lie on one edge, the spine
edge, and the input stage, the assembler and the link buffer sit next to it,
with the bank multiplexers beside each column.

The outline is fixed by the rule that cells and macros fill 53% of the core
at the routed stage. The core height is a south strip for the spine-edge
logic plus four SRAM pitches, each the macro height of 46.8 um and a gap of
ten M4 tracks (0.48 um), rounded up to the row grid.
Abutted SRAMs left the router nine spacing faults and three shorts on M4 at
their top edges (run 2026-12-20-band-route). The width follows from the area,
and the floorplan script derives it from the synthesized netlist in every
run.

The plan grew the synthesized cell area by a flat 1.25 for scan, the clock
tree, hold buffers and repair. The routed partition then grew 1.375 times and
filled 54.2% of its core (run 2026-12-21-band-signoff). The scan swap alone
adds 14%, because each of the 4,980 flops becomes a larger scan flop, and
the taps, which the rule left out, fill 0.25% of the core. The table shows
where the cells of that layout came from.

===============================  ============  ============
Stage                            Cells         Area
===============================  ============  ============
synthesis                        15,655        2,565 um2
scan swap and taps               18,184        3,002 um2
placement repair and pin cells   20,157        3,209 um2
clock tree (797 buffers)         22,255        3,484 um2
repair after the tree, routing   23,642        3,601 um2
===============================  ============  ============

The floorplan script now counts the scan flops and the taps exactly and
grows the rest by 1.23. Two routed runs of the same netlist grew 1.184 and
1.205 after the scan swap (runs 2026-12-20-band-route and
2026-12-21-band-signoff), and a third, on an outline sized for 1.21, grew
1.212 (run 2026-12-21-band-outline). The core area is (1.23 x scan-swapped
cell area + 12,449 um2) / (0.53 - 0.0025), rounded up to the 0.432 um grid.
The script stops when the outline exceeds the specification's goal of
31,500 um2. The next grid step, 159.408 um, would give 31,548 um2, so the
scan-swapped cell area has 0.2% of room before the floorplan stops, and a
larger partition needs a taller outline or a new goal. The table gives the
plan's estimate, the first layout and the present one.

===============================  ============  ============  ============
Quantity                         Plan          First layout  Present
===============================  ============  ============  ============
synthesized cell area            3,360 um2     2,565 um2     2,565 um2
scan-swapped cell area           not counted   2,928 um2     2,928 um2
cell area at the routed stage    4,200 um2     3,527 um2     3,540 um2
core area                        31,420 um2    29,605 um2    30,442 um2
core height                      190.1 um      193.6 um      193.6 um
core width                       165.3 um      152.9 um      157.2 um
outline                          167.0 x       154.66 x      158.98 x
                                 194.4 um      197.91 um     197.91 um
die area                         32,465 um2    30,608 um2    31,463 um2
routed utilization               53%           54.2%         52.8%
===============================  ============  ============  ============

The first layout is that of run 2026-12-21-band-signoff and the present one
that of releases 1.0 and 1.1, which share it (runs 2026-12-21-release and
2026-12-21-release-1.1), on the outline of run
2026-12-21-band-outline, whose cells grew 1.209 after the scan swap. Utilization counts cells, taps and SRAMs against the core.

The partition is smaller than the plan's 26,000 cells. Its synthesis gives
15,655 cells, 4,980 of them flops, with ``PENDING_ENTRIES`` at 24, the largest
value allowed. The ring lies in the SRAMs, and the logic around it is a 512-bit
datapath of about two words' depth (input and alignment registers, the
assembler, the capture register and the four-word prefetch buffer) plus the
pending table. Placed, the partition had 16,558 cells with 16 entries (run
2026-12-20-band-place-2) and 17,448 with 24 (run 2026-12-20-band-place-3), so eight more entries add about
900 cells and the planned size cannot be reached within the allowed range.
The planned size is corrected to about 16,000 cells at synthesis. Nothing is
padded.

The spine edge carries 903 signal pins with ten scan chains (257 ``band_``,
13 ``acq_``, 21 ``cmd_``, 517 ``link_``, 71 ``cfg_``, reset and 22 scan and
test pins) and the clock. They lie between the two SRAM columns, about 87 um
of edge, and alternate between M5 and M3, so that neighbouring pins on one
layer stay about 0.19 um apart, more than two tracks. The clock pin takes
the M5 track nearest the middle of the edge, at the same place on all
partitions.

12.2 Top
--------

The top is L-shaped. Its bounding box is 844.3 by 572.7 um (483,500 um2),
and the notch for the trigger processor, 330.9 by 201.9 um, takes the
north-east corner
above the spine and east of the north row. The south row holds five
partitions, bands 2, 3, 5, 6 and 7 from west to east. The north row, in the
west arm, holds bands 0, 1 and 4. Each row is oriented so that the
partitions' pin edges face the spine. The spine runs the full width between
the rows. It is not a channel but the top's own placement region, holding all
its logic and its horizontal buses.
Channels between neighbouring partitions and between a partition and the die
edge are at most 12 um wide.

The box follows from the partition outline. Its width is five partitions and
four 12 um channels plus the die-edge margins (5 x 158.54 + 4 x 12 + 4 =
844.7 um), and its height is two partitions and the spine plus the margins
(2 x 197.9 + 169 + 8 = 572.8 um). Every partition origin and the outline are
then snapped down to 0.144 um, the common multiple of the M3 and M5 track
pitches, so that each partition pin lies on a top track, which gives 844.3 by
572.7 um and channels of 11.95 um. The specification's goal for the box is
at most 485,000 um2. The plan's box of about 887 by 502 um was drawn for a
partition of 167 by 195 um and a spine of 104 um, and the first layout's of
824.8 by 572.7 um for a partition 154.66 um wide.

Each stitcher sits at the mean position of its four links' pins, which evens
out its longest links. The descriptor queues, the timestamp, the root gates
and the clock entry sit at the bend near x = 500 um. The port buffers are
fenced at the east end of the spine, each module whole with its multiplexers,
so that the record outputs meet their 550 ps budget (run
2026-12-20-top-place). The fences hold only for placement. Kept for the
clock tree, they also kept its buffers out of the boxes, up to 125 um from
the port buffers' register gates, and the port registers reached their clock
up to 163 ps from the mean. The clock tree stage takes them off, and a clock
ECO on the routed top sizes or delays the port-register branches that lie
more than 15 ps from the mean (run 2026-12-21-top-closure). The pins are
placed by edge as follows.

==============================  ==================================================
Pins                            Edge
==============================  ==================================================
``clk``, ``rst_n``              notch's south inner edge, at the bend
``trig_``                       notch's west inner edge
``ts_``                         notch's south inner edge
band streams 2, 3, 5, 6, 7      south
band streams 0, 1, 4            west, at the height of the spine
``rec0_``, ``rec1_``            east
AXI4-Lite, ``reg_clk``,         north
``reg_rst_n``, ``irq``, scan
==============================  ==================================================

Bands 2, 3, 5, 6 and 7 cross their own partitions on M7 from the south edge to
the spine. Bands 0, 1 and 4 run along the west part of the spine. A crossing
wire runs 203 um with no cell on it, driven by the port's ``BUFx4``, so its
slew is set by its capacitance. On every second track, 49 of its 59 fF was
coupling to its neighbours and the slew at the spine reached 504 ps at SS
against the 320 ps limit (run 2026-12-21-top-signoff). The crossing pins on
the south and north edges therefore stand on every sixth M7 track, and each
pin and both of its neighbour tracks keep clear of the M7 power straps, which
spreads a band's 257 pins over about 117 um of its partition's width.

Where the router turned a stream in the strip between the die edge and the
partition onto the track beside another stream, the coupling still took the
slew over the limit. Over each crossed partition M7 is therefore reserved for
the pins' tracks and one spare track between each pair, so every stream keeps
two empty tracks on either side. The global router sees only the blocks
beside the pins' tracks, since with all of them it led streams round the
partitions, and the rest are added for detailed routing and removed after
it (run 2026-12-21-top-closure).

Every input gets a pin buffer, which a stream input's hold gate follows
(section 5.6). The west bands' gates are fenced in a box 3 um deep beside
their pins for global placement, and the fences are taken off before repair,
whose buffers would otherwise be legalized into them. The south bands' pin
buffers and gates are set above their pins in the spine's lowest row before
legalization, where the pin buffers of release 1.0 stood, so the crossing
wires keep their length. Each ``stream_open`` register and its buffer tree
are placed freely.

12.3 Spine height
-----------------

The spine's height is set by its busiest vertical cut. The buses that run
along the spine have the widths below. The two partitions of a channel
receive the same acquisition signals and commands, and a signal that reaches
all partitions runs once along the spine, so each is counted once.

=========================  =====  ===========================================
Bus                        Wires  Content
=========================  =====  ===========================================
record bus                 518    stitcher to the east edge: valid, ready,
                                  512 data, last, header, 2 status
link                       517    valid, ready, 512 data, last, overrun, gap
band stream                257    valid, 256 data
partition's own control    55     gated clock, ``cfg_valid``, 32
                                  ``cfg_rdata``, ``cfg_ack``, 20 scan
channel control            23     ``acq_write``, ``acq_start``, 21 ``cmd_``
broadcast control          51     reset, 11 ``acq_beat``, ``cfg_write``,
                                  4 ``cfg_addr``, 32 ``cfg_wdata``,
                                  ``scan_en``, ``test_mode``
record-port clock          1      root-gated clock of one port, from the bend
                                  to the east edge
=========================  =====  ===========================================

The cuts below are taken from west to east. The partitions' control starts at
the bend, and each link runs to its port's stitcher.

==================================  ==============================================  =====
Cut                                 Crossing buses                                  Wires
==================================  ==============================================  =====
between bands 0, 2 and 1, 3         band streams 1 and 4, links 0 and 2, control    1,755
                                    of bands 0 and 2
between bands 1, 3 and 4, 5         ``rec0``, band stream 4, control of bands 0     1,092
                                    to 3
west of the bend                    ``rec0``, links 4 and 5, control of bands 0     2,002
                                    to 5
between the ``rec1`` stitcher and   ``rec0``, ``rec1``, links 6 and 7, control      2,256
band 6                              of bands 6 and 7, both port clocks
over band 7                         ``rec0``, ``rec1``, link 7, control of band     1,684
                                    7, both port clocks
==================================  ==============================================  =====

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 tracks
per um, or 21.9 at 60% use. By the table above, the busiest cut, 2,256 wires
east of the ``rec1`` stitcher, would need 103.1 um, and the plan set the spine
at 104 um.

The table undercounts the record buses. A stitcher reaches its port buffer
over the buffer's write side, two words, the header and their sequence
numbers, 1,235 wires a port, not the 518 of the record port. The floorplan
script derives the cut table from the partition's abstract and the
synthesized netlist in every run and sets the spine from its busiest cut. It
writes the table to ``flow/smw_top/spine_cuts.rst``, where the busiest cut
carries 3,690 wires between x = 546.7 and 588.4 um and sets the spine at
169 um. With the 104 um spine, a trial global route overflowed over the
whole spine's height at x = 675 to 725 um (run 2026-12-20-top-place).

12.4 Routing layers and bumps
-----------------------------

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry
only power. The partition's power grid ends in M6 pins, which the top's M7
straps meet as they run over the partitions.

In the spine, the M1 and M2 rails reach vertical M5 straps every 5.4 um and
horizontal M6 straps every 10.8 um (a VDD and a VSS strap each). At twice
that M5 pitch, the rails dropped 2.7% on VDD and 3.2% on VSS along a row of
about 40 clock buffers of the ``rec1`` port buffer.

In the partition, the rails reach M5 straps every 2.7 um and M6 straps every
5.4 um. The input stage's registers and clock tree fill the south half of
the core and draw its densest current. With M5 straps every 5.4 um the rails
there dropped 0.50% on VSS against the partition's share of 0.5%; every
2.7 um they drop 0.26% (run 2026-12-21-band-grid).

The bumps lie on a 50 um grid over the outline except the notch, VDD and VSS
alternating as a checkerboard, about 150 in all. Each bump feeds the M9 straps
below it. The columns keep 12 um from the east edge, where the port buffers'
clock trees draw the densest current. Centred on the 846 um box they left
23 um there and 1.9% of drop. With both changes the top drops 0.82% on VDD
and 0.89% on VSS in the project's own analysis (run 2026-12-21-release), and
0.90% and 0.87% with the stream hold of release 1.1 (run
2026-12-21-release-1.1).

12.5 Spare cells
----------------

Both levels carry spare cells in their base layers from release 1.2, so that
a late fix can be made in the metal layers alone. The spares stand in
clusters. Each cluster holds the cells below, all RVT for low leakage, whose
inputs are tied to the cluster's own tie-low cell and whose outputs are open.

=========  ===============  =====  ==================================================
Name       Cell             Count  Typical use
=========  ===============  =====  ==================================================
nand2      NAND2x1          1      an enable or select of inverted sense
nor2       NOR2x1           1      an enable closed by a second signal, such as
                                   a register's inverted output
and2       AND2x2           1      a new enable term
or2        OR2x2            1      a new set or wake-up term
inv0/inv1  INVx1            2      a polarity change or an inverted control
ao21       AO21x1           1      a multiplexer leg, or an AND with B at the tie
oa21       OA21x2           1      a gated OR, or an AND with A2 at the tie
buf        BUFx2            1      a repeater on a long ECO wire
icg        ICGx1            1      a clock gate for new state
flop0/1    SDFHx1           2      new state bits, with scan pins for a chain
xor2       XOR2x1           1      a compare or parity term (top only)
buf4       BUFx4            1      a stronger repeater or a tree's first level
                                   (top only)
tielo      TIELOx1          1      the cluster's tie
=========  ===============  =====  ==================================================

A partition's cluster takes 1.735 um2 and a top's 2.012 um2. The flops have
scan pins, so that a flop used in a fix can join a chain, and only ``QN``,
as every scan flop of the kit.

Sites are chosen on the legal placement after repair. The registers and
clock gates of the units that a fix is most likely to touch get a cluster
within a short reach first, and then every register and clock gate of the
level gets one within the level's reach. Each new site goes on the register
furthest from all sites so far, and then moves at least 3 um clear of every
macro and 5 um inside the core, away from the SRAMs' pin edges, the pin
strips and the channels, where the router would find no room for an ECO
wire. A site inside a placement region joins the region's group. Sites are
chosen 1 um (partition) and 5 um (top) inside the reach, which legalization
and the clearance take up. The clock tree builder moves clock gates, by up
to 120 um in the top, so after the tree every register or gate that has
left the reach gets a cluster of its own. Distances are Manhattan, from a
register's centre to the mean centre of a complete cluster's cells. The
table gives the groups and the reach measured on the routed layouts of
release 1.2 (run 2026-12-22-spares).

=========  ===================================================  ======  ========
Level      Units (instance)                                     Reach   Measured
=========  ===================================================  ======  ========
partition  input stage (``u_input``)                            15 um   12.3 um
partition  aligner (``u_aligner``)                              15 um   13.4 um
partition  pending table (``u_pending``)                        15 um   13.5 um
partition  bank scheduler (``u_scheduler``)                     15 um   10.9 um
partition  write assembler (``u_assembler``)                    15 um   11.9 um
partition  ring, with the bank multiplexers (``u_ring``)        15 um   13.2 um
partition  link (``u_link``)                                    15 um   13.4 um
partition  every register and clock gate                        20 um   14.9 um
top        root gates and stream holds (``u_root_gates``)       20 um   19.6 um
top        stitchers (``u_stitcher``)                           20 um   13.7 um
top        read issuers (``u_read_issuer``)                     25 um   19.7 um
top        register bridge (``u_reg_bridge``)                   25 um   17.7 um
top        trigger path (``u_trigger_in``)                      25 um   18.2 um
top        port buffers (``u_port_buffer*``)                    30 um   23.6 um
top        every register and clock gate of the spine           40 um   33.1 um
=========  ===================================================  ======  ========

The reach follows from the delay of an unbuffered ECO wire at SS. A spare
takes a wire from the existing driver and one back to the load. The table
gives a path through a spare AND2x2, driven by a NAND2x1 and loading an
INVx1, with both wires of the flow's average signal values (32.3 ohm and
0.173 fF per um) and a 40 ps edge at the path's input, in the slow library.
At 40 um the spare costs about 110 ps more than beside its driver, and the
edge at its input stays near 120 ps, inside the library's limits. At 80 um
the cost passes 220 ps. The top's reach of 40 um therefore serves a path
with about 150 ps of slack once the ECO wire detours, and its groups of
likely fixes have a nearer cluster. The partition's registers lie closer
together, and its reach follows from the area it can spare. The ECO's own
sign-off judges the real path.

===========  ===========  =============  =============
Each wire    Path delay   Slew at spare  Added by wire
===========  ===========  =============  =============
0 um         71 ps        30 ps          0 ps
20 um        128 ps       75 ps          56 ps
40 um        181 ps       123 ps         109 ps
80 um        294 ps       220 ps         223 ps
===========  ===========  =============  =============

The partition keeps its outline. The spares are inserted after the
floorplan, so the core is sized without them, and they count in the routed
utilization, which was 52.76% without spares in release 1.1 and is 52.6% with them on the
routed partition of release 1.2, whose repair came out smaller (run
2026-12-22-release-1.2). The table gives the spares of each level, with
their leakage at TT in the workload run; the partition's is one copy's, 524
nW for all eight, and all spares together leak 0.17% of the standard cells'
leakage (run 2026-12-22-release-1.2).

=========  ========  ======  ==========  ===========================  ===========
Level      Clusters  Cells   Area        Share of standard-cell area  Leakage, TT
=========  ========  ======  ==========  ===========================  ===========
partition  36        468     62.46 um2   1.79%                        65.5 nW
top        77        1,155   154.93 um2  1.09%                        173.8 nW
=========  ========  ======  ==========  ===========================  ===========

Spare cells are kept out of timing repair and buffer removal by a
do-not-touch mark on each cell and tie net, and their placements are locked
after the first legalization. They are kept out of the scan chains, because
a flop with a tied clock cannot shift, and a spare on a chain would have to
be cut out again when a fix uses it. Every spare input is routed on its tie
net in the base layout, which shows that the router reaches each spare's
pins.

A spare flop used in a fix takes its clock from the leaf net, or the spare
clock gate's output, that clocks the registers it works with, which adds one
sink to that net. Every used spare flop joins a scan chain. It is wired
between two flops of that net's chain (``SI`` from the first one's ``QN``,
its ``QN`` to the second one's ``SI``, ``SE`` from the chain's ``scan_en``
net), so the chain's length and inversion count change, and its
description in the hand-off is written again. A chain at 600 flops takes
none. A change in the partition holds in all eight copies. Until it is used,
a spare flop is a register with a tied clock that holds no function.

Sign-off takes unused spares without entries. Its constrained check counts
no register with a tied clock as unclocked, and structure, equiv, rtl and
gatesim pass with the spares in place, since their outputs drive nothing
(run 2026-12-22-spares, placed trial of the partition). The flow's own
constraint check lists the tied clock pins and passes only spare cells.

The spares cannot serve a fix that repeats in each of the 24 pending
entries, which needs more gates of one kind than the table's clusters hold,
nor one that needs a new signal between the top and a partition, since the
partition has no spare pin. Either needs new base layers.

The hand-off lists every spare by name, cell, place and state (integration
notes, section 10).

Release 1.4 uses no spare. Its top carries 1,260 spares in 84 clusters and
its partition 494 in 38 clusters, all unused, and every register and clock
gate lies within 34.6 um of a complete cluster in the top and within
18.2 um in the partition (run 2026-12-23-release-1.4). Release 1.3 made the
hold in scan shift (section 5.6) by a metal-only change on eight spare OR2
cells of release 1.2's routed top. That change's scripts stay in the tree
outside the build and run at commit a6d9ff5.

13 Targets
==========

The block must meet the targets below at both levels of the hierarchy.

==================================  ==============================================
Target                              Value
==================================  ==============================================
clock uncertainty                   setup 30 ps, hold 8 ps (hold also at FF)
input delay, band streams           400 ps at the top, 0.80 ns at the partition
input delay, trigger and timestamp  500 ps
output delay, record ports          550 ps
AXI4-Lite input and output delay    900 ps
partition, other inputs and         0.60 ns
outputs
latency                             at most 11 cycles (section 6)
utilization                         partition 53%, top channels at most 12 um
outline                             partition at most 31,500 um2, the top's box
                                    at most 485,000 um2
SLVT                                at most 25% of cells
idle power                          at most 15% of full load, at TT, on the
                                    testbench's samples and with samples at a
                                    toggle rate of 0.5 (section 10.1)
partial power                       at most 58% of full load, at TT
gated flops                         at least 92%
static IR drop                      3% per rail at 1.25 times full load
                                    (section 10.3)
throughput                          at most 130 cycles per segment, no overrun
==================================  ==============================================

The partition's ``band_`` budget of 0.80 ns keeps its input register at the
pins and leaves the top 400 ps for up to 510 um of band wire from the west
edge.

14 Verification
===============

A Python reference model and a self-checking testbench are written from this
specification. The testbench drives the eight band streams with samples that
encode their band and instant (value = {band[2:0], arrival index[12:0]},
counting from the first beat after reset), and checks each record against the
expected content, the latency limit and the ordering rules. Its runs are
selected by name.

===============  ===============================================================
Run              Content
===============  ===============================================================
workload         full load with 48 segments per channel, printing the
                 throughput and the overrun count
idle             acquisition stopped
partial          channels 0 and 1 at half rate, channels 2 and 3 off
latency          single triggers with the data in the ring, printing the latency
core_reset       core reset alone in mid-traffic, then an access and a trigger
                 in the first cycles after it
reg_reset        register reset alone in mid-traffic, then an access in the
                 first cycle after it, and a clearing read just before the
                 reset that the reset must not repeat
backpressure     ``rec0_ready`` and ``rec1_ready`` low for 1, 3 and 50 cycles
                 mid-record
status           an invalid beat before and after the trigger, a trigger soon
                 after each run start on all four channels, 24 pending segments
                 lapped twice by the writer and then a stop, records held at a
                 stopped channel's port, each pending entry of channel 0
                 stalled until the writer overwrites its first word, and
                 one-word segments of which one in each entry is read in the
                 cycle after its word is overwritten
burst            more triggers than ``PENDING_ENTRIES`` on a stalled port, and
                 two-word segments on every cycle with the low band delayed
                 by 511 samples, first on channel 0 alone and then on all four
phases           every start-word phase on all four channels, a record's words
                 in one cycle each
config           configuration while stopped, a stop soon after a trigger while
                 the other channel runs, a CH_CONFIG write that gives a
                 later segment an earlier end before a stop, and two records
                 whose low-band words wait in the link register and the link
                 buffer behind a stalled port
restart          a channel started about 2,500 cycles after the others with its
                 clocks stopped, its first run after power-up, and a channel
                 restarted 1,500 cycles after each of three stops with a
                 trigger in each of the first cycles of the run
restart_invalid  a restart after a run whose last beats before the stop were
                 invalid, with a trigger in the first RUN cycle, at PRETRIG 0
                 and 116, each record checked word by word
restart_lap      a restart whose run request completes exactly 2,048 and
                 4,096 cycles after the stop, with a trigger in the first RUN
                 cycle, each record checked word by word
reset_entry      an AXI write and an AXI read offered 1 to 5 cycles after
                 ``rst_n`` falls, in both ``reg_clk`` phases, with no handshake
                 allowed from the fourth ``clk`` edge of the reset until the
                 core has left it, every response OKAY and the write read back
drain_hold       six segments a channel queued behind stalled record ports,
                 one at the oldest whole word of the ring, then a stop and
                 5,000 more stalled cycles, each record checked word by word
===============  ===============================================================

Sign-off accepts twelve runs in the design description, so the last four
runs form a further bench of the same testbench in both sign-off
configurations.

Throughput is the larger port's cycles from the header of the 9th segment to
the last beat of the 48th, divided by 40, so the start-up does not count.

The hold bench (``tests/smw_hold_tb.sv``) runs each of these sixteen runs
inside a wrapper that compares every partition's band pins with the top's
band inputs in every cycle: zero while the partition's ``acq_write`` is low,
and the inputs unchanged while it is high. The testbench accepts data or
zeros in words next to a run start, so it passes a hold that opens one
cycle late. The hold bench fails that fault and a hold that never closes,
each seeded into a copy of the root gates. It reaches inside the design,
which sign-off's benches may not, so it runs in CI and not in sign-off.

The hold in scan shift (section 5.6) is shown on the routed netlists, since
sign-off's equivalence holds ``scan_en`` at 0. The shift run of the top with
its eight partitions shifts random patterns through every chain while every
band input of the top toggles at random in every cycle, and checks all
2,056 band pins of the partitions in every shift cycle. It passes only
when every one of them stays at 0. On the routed top of release 1.4 it
passes, with 0 of the 2,056 pins moving in 1,202 shift cycles (run
2026-12-23-release-1.4). It failed on the base top of release 1.2 (run
2026-12-22-shift-hold), which shows that the run tells a top with the hold
in shift from one without it.

The restart run found that a trigger in the first cycle in which its channel
is in RUN reached the partitions' pending tables one cycle before their run
start had loaded the write position. The new entry was then checked against
the position at which the previous run stopped, so it could be flagged as
overrun and read its words before they were written, and the first record of
channel 2 after each restart left with zeros and the overrun status. The
second command register (section 6) mends it, and the run passes on the RTL
(run 2026-12-21-top-signoff).

The mutant check of the top left six mutants that the runs did not catch.
They are listed below with the run that now catches each one, or the reason
why none can.

==========================  ==============================  =================================
Unit                        Mutant                          Outcome
==========================  ==============================  =================================
``smw_reg_bridge``          bit 2 of the value that clears  not caught, because the mutant
                            ``cfg_open`` at an acknowledge  keeps band 2's root gate open,
                            is set                          which only adds clock edges to
                                                            units whose own gates are
                                                            closed, and every run prints the
                                                            same records and registers
``smw_root_gates``          bit 0 of ``stretch`` inverted   not caught, for the same reason,
                            before its decrement            since the reset stretch never
                                                            ends and every root gate stays
                                                            open
``smw_top``                 the link term of ``rec0``'s     not caught, for the same reason,
                            port-busy signal stuck at 1     since the root gate of ``rec0``
                                                            never closes
``smw_ring``, band 6        ``link_last`` taken from the    caught by the config run, where
                            link buffer even when it is     a word that passes the empty
                            empty                           buffer carries the last flag of
                                                            the word fetched before it, so
                                                            CH_OCCUPANCY(3) stays above 0
                                                            after the two records and
                                                            channel 3 never returns to IDLE
``smw_aligner``, band 5     ``aligned_write`` stuck at 1    caught by the drain_hold run. After
                                                            a stop the band then writes, gap
                                                            bit set, the half-filled word
                                                            after the last one written
                                                            whenever its root gate is open,
                                                            which moves the write position,
                                                            so the pending segment that
                                                            starts at the oldest whole word
                                                            of the ring leaves zeros with the
                                                            overrun status
``smw_stitcher``, ``rec1``  the second entry's term of      equivalent, because the second
                            ``link_busy`` stuck at 0        entry always holds the segment
                                                            after the first and the fill is
                                                            the one after that, so their
                                                            bands always differ
==========================  ==============================  =================================

A partition's root gate can close in the cycle after its channel returns to
IDLE while the aligner, the assembler and the scheduler still hold the last
words of a run. Those words lie beyond every segment that the run accepted,
since the drain waits until every accepted segment is written (section 5.3).
They are written in the first two cycles after the gate next opens, and at a
restart that is before the run start takes effect. The run start then sets
every gap bit and loads the write position even if a write falls in its own
cycle, and an even beat held from the earlier run never pairs with the new
run's first beat (section 4.4). The restart runs (``restart``,
``restart_invalid`` and ``restart_lap``) show no difference at the ports.
The three root-gate mutants only let those words be written earlier.

In the draw of release 1.4 the survivors are the register bridge's, the
reset stretch's and the port-busy mutants above and the stitcher's
equivalent one, 27 of 30 caught and 19 of 20 in control logic (run
2026-12-23-release-1.4). The aligner mutant is caught by ``drain_hold``,
which sign-off runs as part of its further bench, so a release run, which
counts the design description's runs alone, leaves it a survivor too.

The mutant check of the partition, whose mutants sit in ``u_band0``, left
the four survivors below, and proved two more equivalent (run
2026-12-23-release-1.4).

==========================  ==============================  =================================
Unit                        Mutant                          Outcome
==========================  ==============================  =================================
``smw_write_assembler``     bit 209 of ``even_data`` taken  not caught, because the even half
                            as 0 while the register holds   is always paired on the edge
                                                            after it is loaded, so a bit lost
                                                            while it is held reaches no word.
                                                            A word whose odd half comes later
                                                            is a gap word and reads as zeros
``smw_band_input``          ``~reset_n`` left out of the    not caught, because the two
                            unit gate's enable              registers that the reset clears,
                                                            ``beat_write`` and
                                                            ``start_delay``, are terms of the
                                                            enable, so the gate is open
                                                            whenever they hold anything to
                                                            clear, and the beat registers no
                                                            longer loaded in reset are marked
                                                            unwritten until ``acq_write``
                                                            opens the gate
``smw_band_input``          ``reset_n`` stuck at 0 in the   not caught, because the gate then
                            unit gate's enable              never closes, which only adds
                                                            clock edges, since the aligner
                                                            takes the beat registers only
                                                            after cycles in which
                                                            ``beat_write`` held the gate open
``smw_aligner``             the reset of ``previous_ok``    not caught, because in reset
                            and ``aligned_write`` lost      ``beat_write`` is cleared and the
                                                            unit gate stays open, so both
                                                            registers take 0 from it on the
                                                            next edge of the reset, which
                                                            lasts at least 8 cycles
==========================  ==============================  =================================

The samples repeat every lap, so a word read after its overwrite shows only
when the overwriting beats differ. The status run therefore makes those beats
invalid, and the testbench requires a record without the overrun status to
hold the data of every word that left after its overwrite.

15 Model checking
=================

The ring's write, read and overrun rules and the scheduler's pipeline are
checked with two Murphi models (``make model``, outside CI), each at the
smallest size at which requests collide.

=====================  ======================================================
Model                  Scope
=====================  ======================================================
ring messages          one channel with both bands, a ring of 8 words with
                       two lap bits, 2 pending entries, segments of 1 to 3
                       words, a port buffer of 3 beats and a ready round trip
                       of 2, with the channel states, run starts and gap bits
scheduler pipeline     one partition cycle by cycle, with the write slot, 2
                       pending entries, the SRAM stage, the capture register
                       and the prefetch buffer, a ring of 8 words in 4 banks
=====================  ======================================================

The ring messages model leaves out the second channel of a port, invalid
band beats (they take the same gap path as history of an earlier run),
refused triggers and the DROPPED flag, coarse delay offsets between the bands
and cycle timing. The scheduler model leaves out gap bits and run starts,
the top and its ordering between bands, invalid beats, the writer's stop and
reset. Both check ownership of pending entries and port slots, data and word
order, flagging of each lost word, and deadlock.

Each rule below was decided by a counterexample of the model, which the model
keeps as a variant and which must still fail when the rule is undone. The
testbench run named beside each rule checks it. A copy of the RTL with the
rule undone failed that run for the first five rules. For the last, the run
catches a mutant of the link's read credit, and the rule itself was not
undone in the RTL.

==============================================  =========================================  ================
Rule                                            Counterexample without it                  Testbench run
==============================================  =========================================  ================
occupancy falls only when both bands' last      a read command reaches a pending entry     ``burst``
words have crossed (section 5.2)                still in use
link ready only for a word with a free place    a word arrives at a full port buffer       ``backpressure``
in the port buffer, by its sequence number
a flagged segment reads on without waiting      deadlock of a reader lapped twice          ``status``
(section 4.5)
drain waits for the latest end of the           deadlock, a record whose words are never   ``config``
accepted segments (section 5.3)                 written
write in either cycle of its slot (section      a sequential read falls below one word     ``phases``
4.3)                                            per cycle
read space counts the word in the SRAM stage    a word arrives at a full prefetch buffer   ``restart``
==============================================  =========================================  ================

The link's read credit does not count the capture register as free in a
cycle in which ``link_ready`` is high. Both choices pass the model, and the
one without ``link_ready`` keeps the late ready out of the read decision.
