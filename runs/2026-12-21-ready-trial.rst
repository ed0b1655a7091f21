=================================================
Record port ready as a data enable, trial dropped
=================================================

The top's worst setup path in run 2026-12-21-top-signoff ran from
``rec0_ready`` to the enable of a register-level clock gate in
``u_port_buffer0``, with +27.5 ps, and had moved by 20 ps between layouts.
The port's ready arrives 550 ps into the cycle. The head registers load on
``take``, which includes ready, so synthesis built 89 gates for 527 of them
in each port buffer, and a gate's enable must settle before the gate's own
clock edge, about 260 ps ahead of the port registers.

1. Trial
========

The head registers were given instantiated gates, 64 of 8 bits for
``rec_data`` and one for the status registers, that open whenever a word can
move to the head (``from_header | from_slot | from_a``). The port's ready then
chose between the new beat and the held one in the registers' data. A keep
attribute stopped synthesis from folding ``take`` back into a gate, and in
the netlist no gate enable read ``recN_ready`` (89 of 462 did before). Both
versions were taken through the clock trees, routing and the last repair
round at 4 threads on the partition of commit ``a345206``.

2. Result
=========

The head gates met with 130 ps to spare, but ready now reached 527 register
data pins behind the port buffer's deep tree. After the clock trees those
registers arrived 20 to 160 ps after the mean arrival that the ready budget
refers to, and the ready paths missed hold:

::

   hold, FF:  rec0_ready to u_port_buffer0/g_head_data[18].data_q[4]   -138.2 ps
   setup, SS: rec0_ready to u_port_buffer0/g_head_data[30].data_q[0]   -176.9 ps (final)

Hold repair after global routing delayed the shared ready net by about
145 ps, and the last repair round left a setup miss of 177 ps. Placement,
which times ideal clocks, had shown a gain of 14 to 17 ps and could show
neither effect.

==================================  ==========================  ==========================
Figure                              Present RTL                 Trial
==================================  ==========================  ==========================
rec0_ready, placed                  +82.8 ps                    +96.5 ps
rec0_ready, after the tree          +4.2 ps                     +3.9 ps
hold after the tree, WNS / TNS      -10.4 / -35.6 ps            -138.2 / -11,623 ps
rec0_ready, final                   +16.6 ps (gate enable)      -176.9 ps (head data)
rec1_ready, final                   +40.1 ps                    +7.2 ps
WNS, final                          +16.6 ps                    -176.9 ps
gated flops                         99.9%                       99.9%
cells, final, without fill          84,654                      90,711
==================================  ==========================  ==========================

The testbench (12 runs, ``backpressure`` among them) and sign-off's RTL and
netlist comparisons (18,680 registers and 1,076 outputs, ``scan_en`` at 0)
passed on the trial. The project's own equivalence script, written for the
partition, came back undecided on the top after 14 minutes, so that route
proved nothing. Slew, skew and drop were not run on the trial.

The trial was dropped and the RTL stays as frozen. Ready can only act in the
head's data if the head registers' clocks stay within the port skew limit
from the clock trees onward, before hold repair runs, which is the work of
the clock tree stage (run 2026-12-21-top-closure).
