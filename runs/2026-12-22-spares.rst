=================================
Spare cells in both base layers
=================================

Release 1.2 puts spare cells into the base layers of the partition and the
top (specification, section 12.5). The RTL is that of release 1.1. Both
levels were built again at 8 threads in five trials, each judged at
placement and on the routed layout with sign-off's ``slack`` and
``electrical`` groups, and the mix was tried on the placed partition with
sign-off's checks that see the netlist. The fifth trial is the layout of
commit ``5badee7``.

1. Placed trial of the partition
================================

The first cluster held the two-input gates, two inverters, the and-or and
or-and gates, a buffer and two scan flops, 28 clusters in the partition,
inserted after global placement. Before the mix was fixed, sign-off ran the
checks that see the netlist on the placed partition in a folder of its own
(``signoff run --only structure,equiv,rtl,gatesim`` on a copy of the
configuration that names the placed DEF, and ``--early`` on the same DEF,
whose ``constrained`` group needs no routing)::

   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  rtl          7 of 7 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  constrained  26 of 26 items passed, 118 s   (early)

``constrained`` counts no register with a tied clock as unclocked ("0
register clock pins have no clock", "0 registers are clocked in no mode"),
and the others pass because the spares' outputs drive nothing. No
``[[allow]]`` entry was needed. The same checks passed again with the clock
gate added to the cluster (the second mix below). The whole run of
``constrained`` on a placed DEF fails, since its extraction finds no routed
net, so that group was judged by the early run only.

The flow's own constraint check lists unclocked register pins and failed on
the tied spare flops. It now passes a finding that lists only pins of spare
cells. In a scratch session on each level's placed database it passed the
spares and failed once the clock pin of one functional register was moved
to a spare's tie net::

   partition  constraints: Warning: There are 61 unclocked register/latch pins.
   top        constraints: unclocked register pin u_stitcher0.alloc_seq[0]$_DFFE_PP_/CLK; ...

2. Trials
=========

The table gives each trial, what it showed and what followed.

=====  =========================================  =================================================
Trial  Layout                                     Finding and change
=====  =========================================  =================================================
1      clusters after global placement, sites     The top's reach was 71.5 um on the placed top.
       from the placed registers                  Clusters aimed into the port buffers' boxes were
                                                  legalized out of them, up to 127 um apart, since
                                                  the boxes are regions of their own. A site inside
                                                  a region now joins its group.
2      as 1, clusters join regions                The top's stitchers were 30.7 um from a cluster
                                                  against 20, since repair and legalization moved
                                                  the registers after the sites were chosen. The
                                                  sites are now chosen on the legal placement
                                                  after repair. The review of the plan (section 3)
                                                  added a clock gate to every cluster, an XOR2 and
                                                  a BUFx4 to the top's, the link to the
                                                  partition's groups, and the clearance from
                                                  macros and the core's edge.
3      sites after repair, second mix             The partition's ``electrical`` group failed:
                                                  ``3 ports meet logic with no buffer or pad
                                                  between: cmd_start[6], cmd_start[7],
                                                  cmd_words[2]``. Repair at placement takes out
                                                  pin buffers, and in releases 1.0 and 1.1 the
                                                  later hold buffers happened to take every load
                                                  of those ports. The inputs now get their pin
                                                  buffers again after repair and keep them.
4      as 3, pin buffers kept                     The root gates' ``stream_open[4]`` lay 23.6 um
                                                  from a cluster against 20, once its site had
                                                  moved clear of band 4's pin edge. The top's
                                                  sites are now chosen 5 um inside the reach.
                                                  On the routed top the root clock gate of band 3
                                                  lay 60.8 um from a cluster, since the tree
                                                  builder had moved it 120 um.
5      as 4, clusters added after the tree        Every group within its reach on both routed
                                                  levels (section 4).
=====  =========================================  =================================================

3. Review of the plan
=====================

The plan was given to one review with only the specification. Its findings
and what followed from each stand in the design review, rows SP-1 to SP-19.
Three changed the layout: a clock gate in every cluster (SP-2), the sites'
clearance from macros and the core's edge (SP-3), and the XOR2 and BUFx4 of
the top's clusters (SP-15).

4. Figures of the fifth trial
=============================

The table gives the spares of the routed levels, from the spare lists of
``make spares`` and the flow's spare report.

=========================  ===============  ===============
Figure                     smw_band         smw_top
=========================  ===============  ===============
clusters                   36               77
spare cells with ties      468              1,155
spare area                 62.46 um2        154.93 um2
share of standard cells    1.79%            1.09%
reach, worst group         13.5 um          23.6 um
                           (pending table)  (port buffers)
reach, every register      14.9 um          33.1 um
=========================  ===============  ===============

Per group, on the routed layouts:

==========================  ======  ========  ==========================  ======  ========
Partition group             Reach   Measured  Top group                   Reach   Measured
==========================  ======  ========  ==========================  ======  ========
``u_input``                 15 um   12.3 um   ``u_root_gates``            20 um   19.6 um
``u_aligner``               15 um   13.4 um   ``u_stitcher``              20 um   13.7 um
``u_pending``               15 um   13.5 um   ``u_read_issuer``           25 um   19.7 um
``u_scheduler``             15 um   10.9 um   ``u_reg_bridge``            25 um   17.7 um
``u_assembler``             15 um   11.9 um   ``u_trigger_in``            25 um   18.2 um
``u_ring``                  15 um   13.2 um   ``u_port_buffer*``          30 um   23.6 um
``u_link``                  15 um   13.4 um   every register              40 um   33.1 um
every register              20 um   14.9 um
==========================  ======  ========  ==========================  ======  ========

The flow's own timing of the routed levels, against release 1.1's layouts:

=============================  ==================  ==================
Figure                         release 1.1         fifth trial
=============================  ==================  ==================
partition setup / hold, flow   +9.8 / +10.4 ps     +14.4 / +10.4 ps
top setup / hold, flow         +14.8 / +15.2 ps    +16.4 / +14.3 ps
top global route overflow      292 tracks          126 tracks on 119 edges
top detailed route             0 violations        0 violations
=============================  ==================  ==================
