=========================================
Top route and whole sign-off, first pass
=========================================

Both levels were rebuilt from a clean build folder at 8 threads. The top's
layout of commit ``65b992b`` (M6 straps every 10.8 um) met its flow
constraints after routing, and a sign-off run of its slack and electrical
checks found the misses below. The layouts of commits ``bddf69d`` and
``fa4b595`` mend most of them. The last was signed off whole with
``--record`` from its own commit, with 12 jobs, in 82 minutes. It is not
signed off: the slew check, the port skew check and a stale row of
``signoff/pending`` failed.

.. image:: 2026-12-21-top-route.png
   :width: 600

1. Cause and fix
================

The sign-off found 166 pins over the 320 ps slew limit at the slow corner
(74 at FF), all on inputs that cross a partition on M7 from the die edge,
and a setup miss of 6 ps on one endpoint (``u_stitcher0`` segment to
``u_port_buffer0/rec_data[155]``) where the flow's own extraction read
+2.2 ps::

   fail slew/func/SS: 166 pins over; worst rebuffer807/A 0.5037 ns (at most 0.32)
   fail setup/func/SS: -0.006006 ns (at least 0), u_stitcher0.segment[0][15]$_DFFE_PP_/QN
        to u_port_buffer0/rec_data[155]$_DFFE_PP_/D; 1 of 42769 endpoints miss

A crossing input such as ``band3_data[118]`` runs 203 um on M7 from its pin
to the first cell at the spine, since no cell can stand over the partition.
Of its 59 fF, 49 fF was coupling to the neighbouring streams on every second
track, so the port's driver (``BUFx4``, the specification's) gave 253 ps at
the pin and 504 ps at the far end. With the coupling cut to 30% in a copy of
the parasitics, the far end came to 225 ps. The crossing pins now stand on
every sixth M7 track, which spreads each band's 257 pins over 99 um of its
partition's 155 um width.

Two trials came first. Keeping the input buffers at their pins changed
nothing for the crossing inputs, whose buffers cannot stand near their pins,
and the placement it gave missed setup by 159 ps after the clock tree, on
link words into the rec0 port buffer; it was dropped. The spread pins
alone moved the placement enough that global routing detoured the rec0 port
buffer's clock nets through its crowded box, where ``BUFx4`` leaves drove up
to 253 ps of slew and left the slots 200 ps late against the ready input's
reference. Hold repair then stopped at -102 ps. The clock trees are now
built of ``BUFx8`` and ``BUFx12f`` only. The same commit also let the
builder delay clock gates by up to 100 ps for late inputs, since the record
ports' ready inputs arrive 550 ps into the cycle and enable port-buffer gates
that sit 260 ps ahead of the mean arrival. A rebuild with 60 ps and one
without the option gave the same routed DEF, so the option was
taken out again. The last repair round aims at 15 ps of setup
slack, which covers the 8 ps by which the sign-off extraction read the
routed top slower than the flow's own.

A whole run of the ``bddf69d`` layout passed slack and found 6 slew
violations (worst 432 ps) and a static drop of 2.21% on VDD and 2.36% on
VSS against 1.9%, worst along a row of about 40 clock buffers of
``u_port_buffer1`` at x = 750 to 761 um, y = 226 um. It was stopped after
its IR check. The rails there carried their current up to 5.4 um to the
nearest M5 strap, so commit ``fa4b595`` lays the M5 straps every 5.4 um
(run 2026-12-21-power).

A last trial gave the crossing inputs a non-default rule with three empty
M7 tracks on each side and put their south pins on every eighth track. The
global router could not hold the rule and detoured the streams, and the top
missed setup by 352 ps on ``band6_data`` after global routing, so it was
stopped and dropped.

The table compares the three layouts.

==================================  =================  =================  =================
Figure                              ``65b992b``        ``bddf69d``        ``fa4b595``
==================================  =================  =================  =================
setup slack, flow, SS               +2.2 ps            +17.7 ps           +16.2 ps
hold slack, flow, FF                +8.7 ps            +9.8 ps            +10.1 ps
setup slack, sign-off, SS           -6.0 ps            met                +27.5 ps
hold slack, sign-off                +8.2 ps            met                +7.9 ps
slew violations, sign-off, SS       166, 504 ps        6, 432 ps          18, 440 ps
static drop, sign-off, VDD / VSS    not run            2.21% / 2.36%      1.37% / 1.38%
global route overflow, tracks       1,983              587                738
detailed route violations           0                  0                  0
cells, without fill                 85,098             82,786             84,516
flat timing, SS setup               -7.9 ps            +17.7 ps           +16.2 ps
flat timing, FF hold                +8.7 ps            +8.8 ps            +10.1 ps
==================================  =================  =================  =================

The flat timing runs all three modes at SS and FF on one stitched file of
both levels' parasitics (``make flat-timing-top``), with every net
annotated::

   mode     corner  setup_wns  setup_tns  hold_wns  hold_tns  unannotated
   func     slow    16.2       0.0        26.7      0.0       0
   func     fast    186.5      0.0        10.1      0.0       0
   shift    slow    709.7      0.0        26.7      0.0       0
   shift    fast    863.1      0.0        10.1      0.0       0
   capture  slow    16.2       0.0        26.7      0.0       0
   capture  fast    186.5      0.0        10.1      0.0       0

2. Sign-off
===========

The whole run of the ``fa4b595`` layout gave these verdicts::

   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  crossings    9 of 9 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  lvs          7 of 7 items passed, 1018 s
   FAIL  electrical   10 of 19 items passed, 1058 s
         fail slew/func/SS: 18 pins over; worst rebuffer2607/A 0.4401 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1770 s
   FAIL  routing      6 of 7 items passed, 3086 s
         fail pending/*: nothing fails under the pending row smw_top:routing: remove the row
   PASS  drc          3 of 3 items passed, 4076 s
   FAIL  clocks       18 of 24 items passed, 4571 s
         fail port_skew/func/SS/clk: 0.064045 ns (at most 0.05),
         u_port_buffer0/rec_data[156]$_DFFE_PP_/CLK at 0.6446, mean 0.5806;
         48 of 1121 port registers over
   SIGNOFF FAIL smw_top (not signed off): 26 passed; failed: routing, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack, SS                 +27.5 ps (``rec0_ready`` to a port-buffer
                                clock gate enable)
hold slack                      +7.9 ps (scan link inside
                                ``u_port_buffer0``)
output setup slack, SS          +130 ps
static drop                     1.37% VDD, 1.38% VSS (limit 1.9%)
line coverage                   99.9% (907 of 908)
branch coverage                 99.0% (384 of 388)
mutants                         27 of 30 drawn, 19 of 20 in control logic
testbench                       all 12 runs, ``restart`` included
power, workload, TT             247.5 mW
synthesized cells               46,084
placed cells                    84,516
wire length                     2.87 m
==============================  ==========================================

The routing check found no violation, short or open; it failed only on the
row left for the earlier layout, which has been removed. The slew
violations all lie on inputs that cross a partition. Twelve are within
13 ps of the limit. The others have about 50 fF of coupling where their
neighbours have about 10 fF: the router laid ``band7_data[157]`` beside
``band7_data[168]`` and ``band7_data[169]`` for part of the crossing, and
some north pins (``scan_in[53]``) stand on an M7 power strap and jog around
it. The port skew check finds the registers of the ``rec0`` port buffer up
to 64 ps after the mean arrival of the port registers at SS, against
50 ps. In the flow's own timing the head registers of that buffer span
75 ps at SS. The latest, ``rec_data[156]``, sits behind the buffer's unit
gate, a ``BUFx8`` leaf (``clkbuf_leaf_0_u_port_buffer0__02769_``) that
takes 73 ps, a second ``BUFx8`` and a register gate that take 98 ps
together, so sizing up those cells on the late registers' branches is the
first step to try as a scripted change on the routed database.

The project's own checks ran on the routed netlists of both levels
(``make scan-band scan-top xprop-band xprop-top`` with the final netlists)::

   10 chains, 4980 flops, longest 498
   SCAN SHIFT PASS
   114 chains, 58512 flops, longest 561
   SCAN SHIFT PASS
   XPROP PASS
   XPROP PASS

A run of the electrical, routing and clock checks from commit ``323a48b``,
on the same layout with the rows of ``signoff/pending`` brought up to date,
gave routing PASS and the slew and port skew misses as OPEN under their
rows.

3. Open and unchecked
=====================

- The slew and port skew misses above, and the rows of ``signoff/pending``.
- The DRC deck ran on 963 of the die's 4,814 windows, and 613,598 markers in
  14 rules that the kit's own blocks also break were not judged. LVS traced
  the metal to the cells' pins and took the partitions as their pins, since
  the kit has no LVS deck.
- Timing takes the partitions from their Liberty views. The flat timing
  above covers the paths across the boundary with both levels' parasitics.
  Paths through the SRAMs rest on their typical-only view.
- Equivalence and the RTL comparison held ``scan_en`` low, and the 114 scan
  outputs were not compared.
- The four surviving mutants are given with their reasons in section 14 of
  the specification.
