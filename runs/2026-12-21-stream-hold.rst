=====================================
Stream hold: gates at the top's pins
=====================================

Release 1.1 holds each band stream at zero at the top's pins while its
channel writes no beats (specification, section 5.6). The partition is
unchanged, so its layout of release 1.0 was used as it is, and only the top
was built again, at 8 threads, in four trials judged at placement, routing
and sign-off's ``slack`` and ``electrical`` groups. The fourth became commit
``3ec01f1``, whose record run is run 2026-12-21-release-1.1.

1. First layout: gates straight at the pins
===========================================

The first trial left the stream inputs without pin buffers, so that the
gate was the first cell, fenced the west bands' gates in a box 3 um deep
beside their pins, and set the south bands' gates above their pins. In a
first placement the south gates had been pulled up to 36 um aside by the
enable's fanout, against 12 um for release 1.0's pin buffers, which would
have lengthened the crossing wires behind the port's driver. The layout
gave:

==================================  =================  =================
Figure                              release 1.0        first trial
==================================  =================  =================
placed setup / hold, flow           +45.4 / +27.4 ps   +42.4 / +38.2 ps
band input paths, placed, worst     not recorded       +112.6 ps (band 4)
enable paths, placed, worst         none               +167.5 ps (band 4)
worst slew at a stream's first      not recorded       257 ps, estimated
cell, placed                                           (limit 320 ps)
routed setup / hold, flow           +16.0 / +12.5 ps   +16.9 / +15.4 ps
flat timing, setup SS / hold FF     +16.0 / +9.8 ps    +16.9 / +10.6 ps
==================================  =================  =================

Sign-off's ``slack`` group passed (+26.3 ps setup, +14.6 ps hold), but its
``electrical`` group failed::

   fail port_buffers: 2056 ports meet logic with no buffer or pad between:
   band0_data[0], band0_data[100], band0_data[101], band0_data[102],
   band0_data[103] and 2051 more

Sign-off wants a buffer between every input and its logic, so the gate
cannot be the first cell. The project's power run on this layout gave an
idle ratio of 1.93% on the testbench's samples, against 5.45% for release
1.0.

2. Second layout: pin buffers, fences kept
==========================================

Each stream input got its pin buffer back, and the south pin buffers were
set above their pins with their gates. Placement then missed by 394 ps on
one path::

   band4_data[136] -> input21061 (BUFx2) -> _37828_ (AND2x2) -> 8 repeaters
   -> u_band4/band_data[136]                              slack -393.7 ps

One of the repeaters that repair had inserted behind the gate stood at
2.6 um from the west edge, inside band 4's fence, while its neighbours on
the path stood at 308 and 172 um, so the path ran out and back.

3. Third layout: fences off before repair
=========================================

The fences steer global placement only, and are taken off before the pin
buffers and repair. The south streams' cells, from the pin to the gate, are
set above their pins after global placement and after each pin buffering.

==================================  =================  =================
Figure                              first trial        third trial
==================================  =================  =================
placed setup / hold, flow           +42.4 / +38.2 ps   +5.3 / +38.3 ps
band input paths, placed, worst     +112.6 ps          +77.5 ps (band 4)
enable paths, placed, worst         +167.5 ps          +159.5 ps (band 4)
worst slew at a stream's first      257 ps             258 ps
cell, placed, estimated
south first cell to its pin, worst  217.6 um           217.7 um
routed setup / hold, flow           +16.9 / +15.4 ps   +16.1 / +15.2 ps
routing violations                  0                  0
==================================  =================  =================

The pin buffers cost the stream paths 35 ps at placement. The worst placed
path of the third trial runs from ``u_port_buffer0/head_seq[1]`` to
``u_stitcher0.link_ready[1]`` (+5.3 ps), and the routed top, after the tree
and the clock ECO, keeps +16.1 ps. Sign-off's ``slack`` group passed
(+24.2 ps setup, +15.0 ps hold), and its ``electrical`` group failed 13
inputs::

   fail port_buffers: 13 ports meet logic with no buffer or pad between:
   band2_data[175], band2_data[194], band5_data[194], band5_data[199],
   band5_data[202] and 8 more

The placed netlist had a lone pin buffer on every stream input, and the
routed one lacked 13 of them, which the repair after the tree had taken off.

4. Fourth layout: pin buffers kept
==================================

The streams' pin buffers are kept as placed, so later repair can neither
remove nor resize them. The routed netlist has a lone buffer on each of the
2,056 stream inputs. The routed top gave +14.8 ps setup and +15.2 ps hold in
the flow's own timing, with no routing violation. Sign-off's ``electrical``
group passed all 19 items and its ``slack`` group all 54 (+37.2 ps setup,
+15.0 ps hold). The routed top holds 80,077 cells
without taps and fill, 754 more than release 1.0's 79,323: the 2,056 gates
and the enable trees, less 2,486 hold buffers and 934 repair buffers. Counted
by name in the two routed netlists:

======================================  ============  ============
Cells of the routed top                 release 1.0   release 1.1
======================================  ============  ============
from synthesis                          46,073        48,650
clock tree                              5,870         5,921
hold buffers                            6,515         4,029
pin buffers, named as such              380           1,926
repair buffers                          20,485        19,551
all                                     79,323        80,077
======================================  ============  ============

In release 1.0 most stream pin buffers had been renamed by repair and count
among its buffers.
