=============================
Peacock-SMW Interface
=============================

1 Top ports
===========

The ports of ``smw_top`` are listed below. Outputs come from registers, the
AXI readies through one gate with the two core-reset masks (section 6.1). The
band, trigger, timestamp and record ports belong to ``clk``, and the AXI4-Lite
port and ``irq`` to ``reg_clk``. Signals named with ``N`` exist once for each
band (``band0_`` to ``band7_``) or each record port (``rec0_`` and ``rec1_``).

=====================  ===  =====  ========  ==========================================
Port                   Dir  Width  Clock     Description
=====================  ===  =====  ========  ==========================================
``clk``                in   1                core clock, 1.0 GHz
``rst_n``              in   1      any       core reset, active low, synchronized inside
``reg_clk``            in   1                register clock, 500 MHz, rising edges on
                                             every second rising edge of ``clk``
``reg_rst_n``          in   1      any       register reset, active low, synchronized
                                             inside
``bandN_valid``        in   1      clk       beat valid of band N
``bandN_data``         in   256    clk       16 samples of band N, sample k in
                                             bits 16k+15:16k
``trig_valid``         in   4      clk       trigger, one bit per channel
``trig_pos``           in   16     clk       sample of the trigger within the beat,
                                             bits 4c+3:4c for channel c
``ts_load``            in   1      clk       load the timestamp count
``ts_value``           in   48     clk       value to load
``recN_valid``         out  1      clk       record beat valid
``recN_ready``         in   1      clk       record beat accepted
``recN_data``          out  512    clk       header or band data
``recN_last``          out  1      clk       last beat of a record
``recN_header``        out  1      clk       the beat is a header
``recN_status``        out  2      clk       [0] gap, [1] overrun, valid with
                                             ``recN_last``, 0 otherwise
``axi_awvalid``        in   1      reg_clk   write address valid
``axi_awready``        out  1      reg_clk   write address ready
``axi_awaddr``         in   12     reg_clk   write byte address
``axi_wvalid``         in   1      reg_clk   write data valid
``axi_wready``         out  1      reg_clk   write data ready
``axi_wdata``          in   32     reg_clk   write data
``axi_wstrb``          in   4      reg_clk   write strobes
``axi_bvalid``         out  1      reg_clk   write response valid
``axi_bready``         in   1      reg_clk   write response ready
``axi_bresp``          out  2      reg_clk   write response, OKAY or SLVERR
``axi_arvalid``        in   1      reg_clk   read address valid
``axi_arready``        out  1      reg_clk   read address ready
``axi_araddr``         in   12     reg_clk   read byte address
``axi_rvalid``         out  1      reg_clk   read data valid
``axi_rready``         in   1      reg_clk   read data ready
``axi_rdata``          out  32     reg_clk   read data
``axi_rresp``          out  2      reg_clk   read response, OKAY or SLVERR
``irq``                out  1      reg_clk   interrupt, active high
``scan_en``            in   1      both      scan shift enable
``test_mode``          in   1      static    test mode, resets assert past
                                             their synchronizers
``scan_in``            in   114    both      scan chain inputs, 34 of the top and
                                             10 of each partition
``scan_out``           out  114    both      scan chain outputs, tied to 0 in the RTL
=====================  ===  =====  ========  ==========================================

2 Partition ports
=================

The ports of ``smw_band`` are listed below, all on ``clk``, which is the
partition's root-gated clock. All inputs except ``link_ready`` are registered at
the pins, and all outputs come from registers.

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
``clk``            in   1      core clock from the partition's root gate
``rst_n``          in   1      synchronized core reset, active low, registered again
``band_valid``     in   1      beat valid
``band_data``      in   256    16 samples
``acq_write``      in   1      ring writes on for the band's channel
``acq_start``      in   1      one-cycle pulse at a run start, sets every gap bit
``acq_beat``       in   11     instant B(t) of the beat at the band pins
``cmd_valid``      in   1      read command
``cmd_start``      in   10     first word W0 with lap bits
``cmd_words``      in   5      words minus one
``cmd_tag``        in   5      pending entry
``link_valid``     out  1      link word valid
``link_data``      out  512    ring word
``link_last``      out  1      last word of the segment
``link_overrun``   out  1      the segment has been overrun, as of this word
``link_gap``       out  1      the word's gap bit, with the data forced to 0
``link_ready``     in   1      word accepted, may steer the output register directly
``cfg_valid``      in   1      one-cycle access strobe
``cfg_write``      in   1      1 for a write, 0 for a read
``cfg_addr``       in   4      register index
``cfg_wdata``      in   32     write data
``cfg_rdata``      out  32     read data, valid with ``cfg_ack``
``cfg_ack``        out  1      one-cycle acknowledge
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode, unused inside the partition
``scan_in``        in   10     scan chain inputs
``scan_out``       out  10     scan chain outputs, tied to 0 in the RTL
=================  ===  =====  =====================================================

3 Transfers
===========

3.1 Band streams
----------------

A band stream has no ready. A beat is taken in each cycle, and
``bandN_valid`` low marks it invalid. An invalid beat is written to the ring
as zeros and sets the gap bit of its word (the specification, section 4.4).

3.2 Triggers and timestamp
--------------------------

Each cycle with ``trig_valid[c]`` high is one trigger of channel c, with its
sample position on ``trig_pos[4c+3:4c]``. The position names a sample of the
beat that is at the band pins in the same cycle. Triggers in consecutive
cycles are separate triggers. A trigger is accepted while its channel is in
RUN and its occupancy count is below ``PENDING_ENTRIES`` (24), and is
refused otherwise.
``ts_load`` high in cycle t sets the count for cycle t + 2 to ``ts_value`` of
cycle t.

3.3 Record ports
----------------

A beat moves on a cycle in which ``recN_valid`` and ``recN_ready`` are both
high. While ``recN_valid`` is high and ``recN_ready`` low, the beat and its
side signals are held. ``recN_ready`` may be held low for any number of cycles.
The record format is given in the specification, section 5.4.

3.4 Links and read commands
---------------------------

A link word moves on a cycle in which ``link_valid`` and ``link_ready`` are both
high at the partition pins, and is held while ``link_ready`` is low. A read
command is one cycle of ``cmd_valid``. The command has no ready, because the
top never issues a tag whose entry is still in use (section 5).

3.5 Configuration bus
---------------------

The top strobes ``cfg_valid`` of one partition for one cycle with the access on
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition answers with
``cfg_ack`` exactly two cycles after the strobe at its pins, with the read data
on ``cfg_rdata`` (0 for a write). A write takes effect in the cycle of the
acknowledge. Only one access is open at a time.

3.6 AXI4-Lite
-------------

The slave serves one access at a time, and accepts a new one only after the
previous response has been accepted. A valid that waits while an access is
open is seen on the first ``reg_clk`` edge after the previous response is
accepted. Each ready is raised in the cycle after its valid is seen and stays
high until the handshake. The write address and the write data may arrive in
either order or together, and the slave performs the write when it holds both.
A read and a write offered in the same cycle are served write first. A write
counts as offered when ``axi_awvalid`` or ``axi_wvalid`` is high. Addresses
are byte addresses, and bits 1:0 are ignored. A write always writes the
whole register, and ``axi_wstrb`` is not used. The response is OKAY for all
addresses, mapped or not, except for an access cut short by a core reset,
which ends with SLVERR.

4 Registers
===========

4.1 Top registers
-----------------

The top's registers are listed below. Channel registers repeat every 16 bytes
for channels c = 0 to 3. Bits not listed read 0 and ignore writes, and
unmapped addresses behave the same way.

================  ==============  =======  ======  ==================================  =======
Address           Name            Bits     Access  Field                               Reset
================  ==============  =======  ======  ==================================  =======
0x000             ID              31:0     RO      block identifier                    0x534D5701
0x004             CONTROL         3:0      RW      run, one bit per channel            0
0x008             STATE           2c+1:2c  RO      channel c: 0 IDLE, 1 RUN,           0
                                                   2 DRAIN_WRITE, 3 DRAIN_READ
0x00C             IRQ_STATUS      3:0      RW1C    record done: channel c's last       0
                                                   beat has left
                                  7:4      RW1C    overrun seen: a record of channel   0
                                                   c has left with overrun status
                                  11:8     RW1C    trigger refused on channel c        0
0x010             IRQ_ENABLE      11:0     RW      one enable per IRQ_STATUS bit       0
0x020 + 16c       CH_CONFIG       4:0      RW      LENGTH, words per band minus one    31
                                  14:8     RW      PRETRIG, words before the trigger   0
0x024 + 16c       CH_RECORDS      15:0     RO      records sent                        0
0x028 + 16c       CH_DROPPED      15:0     RO      triggers refused                    0
0x02C + 16c       CH_OCCUPANCY    4:0      RO      occupancy count                     0
0x100 + 16b + 4i  band register   31:0     4.2     partition register i of band b      4.2
================  ==============  =======  ======  ==================================  =======

``irq`` is high while any bit of IRQ_STATUS and the same bit of IRQ_ENABLE are
both set. The counters CH_RECORDS and CH_DROPPED count modulo 65,536 and are
cleared only by a core reset.

4.2 Partition registers
-----------------------

Each partition has the registers below, reached at byte address
0x100 + 16b + 4i for band b and index i.

=====  ========  =====  ======================  ===================================  =====
Index  Name      Bits   Access                  Field                                Reset
=====  ========  =====  ======================  ===================================  =====
0      DELAY     8:0    RW                      group delay D in samples             0
1      STATUS    4:0    RO                      pending entries in use               0
2      OVERRUNS  15:0   RO, clear on read       segments flagged overrun             0
3      GAPS      15:0   RO, clear on read       words sent with the gap bit          0
=====  ========  =====  ======================  ===================================  =====

OVERRUNS and GAPS stop at 0xFFFF. Indexes 4 to 15 read 0 and ignore writes.

5 Colliding requests
====================

Where two requests meet on one address or resource in a cycle, the outcome is
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A read and a write to one bank in one cycle
     - In the first cycle of a write's two-cycle slot the read takes the bank
       and the write moves to the second cycle. In the second cycle the write
       takes the bank and the read waits. A sequential read wants a different
       bank in the second cycle, so it loses no cycle. A word is readable only
       from the cycle after its write, so a read never meets the write of its
       own word.
   * - Two triggers in one cycle
     - Only different channels can trigger in one cycle. Each is accepted or
       refused on its own and carries the same count and beat. Channels that
       share a record port leave in ascending channel order.
   * - A trigger while the channel's queue is full
     - The trigger is refused. CH_DROPPED counts it, the first header of the
       channel that the port builds after the refusal carries DROPPED, and
       IRQ_STATUS bit 8 + c is set. That header can belong to a trigger
       before the refused one (the specification, section 5.4). Acceptance
       is decided in the cycle after the trigger reaches the pins, from the
       state and count held at the start of that cycle, so a record that
       retires in the same cycle does not make room for it.
   * - A trigger in the same cycle as ``ts_load``
     - The trigger carries the count before the load. The loaded value applies
       from two cycles later.
   * - A read command for a tag still in use
     - Cannot happen. Tags are issued in turn, and a trigger is accepted only
       while fewer than ``PENDING_ENTRIES`` of the channel's records are
       counted. A record is counted until the last words of both its bands
       have crossed their links, and each partition frees its entry earlier,
       on the edge after the entry's last read is issued. The previous record
       with the same tag has therefore left both pending tables.
   * - Back-pressure at both record ports at once
     - The ports are independent, because they serve disjoint channels and
       partitions. Each stitcher holds its own links, the partitions stop
       reading when their link buffers are full and keep writing, and an
       unread segment that the writer laps is flagged as overrun. Triggers are
       accepted until the occupancy limit is reached.
   * - An AXI write and read offered in the same cycle (section 3.6)
     - The write is served first and the read follows it, so a read of the
       written register returns the written value.
   * - AW before W, or W before AW
     - The slave takes each channel as it arrives, holds it and performs the
       write when it has both. The order is free.
   * - A configuration write during acquisition
     - A CH_CONFIG write applies to every trigger accepted after its response,
       and a trigger accepted while the write is in flight may use either
       value. A write that gives later segments an earlier end does not cut
       the drain short, because the drain waits for the latest end of the
       accepted segments (the specification, section 5.3). A DELAY
       write to a running band applies at once, and the ring words around
       that instant hold unspecified data. A CONTROL write changes the
       channel states (the specification, section 5.3) on the fifth ``clk``
       edge after the ``reg_clk`` edge that completes its handshake. A run
       that starts there writes from the beat at the band pins in the cycle
       after that edge.
   * - A status update in the cycle of its read
     - The read returns the value held at the start of the cycle in which the
       bridge's strobe reaches the register, and the update appears in the
       next read. This holds for STATE, IRQ_STATUS, CH_RECORDS, CH_DROPPED,
       CH_OCCUPANCY and STATUS.
   * - An event in the cycle of a clear-on-read of OVERRUNS or GAPS
     - The read returns the count without the event, and the register keeps
       the event, so it then holds 1.
   * - An IRQ_STATUS event in the cycle of a write-one-to-clear of its bit
     - The event wins and the bit stays set.
   * - A configuration access to a partition while its link is stalled
     - The two are independent. The partition's root gate is open for the
       access, and the access is acknowledged after two cycles.

6 Resets
========

6.1 Core reset alone
--------------------

The top's core reset is asserted on the third ``clk`` edge after ``rst_n``
falls and released on the third edge after ``rst_n`` rises, after two
synchronizer flops and a register beside the root gates. The core registers
take their reset values on the fourth ``clk`` edge after ``rst_n`` falls, so
``recN_valid`` is low from that edge. Each partition follows one edge later,
because it registers the reset again. While the logic is in reset no port of
the core domain accepts a transfer. All ``link_valid`` and ``link_ready``
signals are low, and band beats, triggers and ``ts_load`` are ignored. A
record in progress is cut short without its last beat, and the receiver must
discard it. The reset returns all channels to IDLE, empties the descriptor
queues and pending tables, sets the record sequence numbers and all counters
to 0, and returns the configuration registers to their reset values. The
instant and the timestamp count are 0 in the first cycle out of reset, the
cycle after the third ``clk`` edge after ``rst_n`` rises. The root gates stay
open during the reset and for 8 cycles after it.

When the core reset starts, the AXI4-Lite slave ends an access that it has
fully accepted (a read address, or both halves of a write) with SLVERR. Its
readies (``axi_awready``, ``axi_wready`` and ``axi_arready``) are masked by
two ``reg_clk`` registers of the core reset. The first takes ``rst_n``
through a stage on ``clk`` and falls on the first ``reg_clk`` edge after the
first ``clk`` edge after ``rst_n`` falls. That is the second or the third
``clk`` edge after ``rst_n`` falls, whichever ``clk`` edges ``reg_clk`` rises
on, and at least one ``clk`` edge before the core registers take their reset
values on the fourth. No AXI transfer therefore completes from that fourth
edge until the readies rise again. The second register takes the core reset
synchronizer's output and rises on the first ``reg_clk`` edge after that output has risen, so the
readies stay low until the core logic has left reset. They also stay low
until the bridge is idle again. A transfer offered meanwhile waits and is
served normally afterwards. A write of which only one half was taken before
the reset waits for the other half, takes it after the reset and is then
performed normally.

6.2 Register reset alone
------------------------

The register reset is asserted from the second ``reg_clk`` edge after
``reg_rst_n`` falls to the second edge after it rises. The slave's outputs and
``irq`` are low from the third ``reg_clk`` edge after ``reg_rst_n`` falls, and
stay low while the reset is asserted. Acquisition, configuration and records
continue, and the record ports never see the register reset. A partition
access in flight completes inside the core domain, and its acknowledge is
dropped because the handshake's sequence bit was cleared.

6.3 First access after each reset
---------------------------------

From the third ``clk`` edge after ``rst_n`` rises the top takes triggers
again. All channels are IDLE, so a trigger in that first cycle is refused,
counted in CH_DROPPED and flagged in IRQ_STATUS, and no band beat is written.
The first AXI4-Lite access is accepted once the bridge is idle, and it sees
reset values. The first record leaves only after software has set a CONTROL
bit and a trigger has been accepted.

After a register reset the slave raises its first ready once the bridge is
idle, at the earliest one ``reg_clk`` cycle after it leaves reset, and the
first access is served normally with the configuration that acquisition kept.
