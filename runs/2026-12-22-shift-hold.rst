================================================
Run 2026-12-22-shift-hold: streams in scan shift
================================================

Sign-off's equivalence holds ``scan_en`` at 0, so it cannot see what the
metal-only change of release 1.3 does in shift. This run shows it on the
routed netlists. ``make shift-hold`` runs the top's scan shift run with the
routed partition in its eight places, once on the changed top
(``build/smw_top_eco/final.v``) and once on release 1.2's base top
(``build/smw_top/final.v``), with the base's chain list for both. Random
patterns shift through all 114 chains (58,520 flops, the longest 561) for
1,202 shift cycles at 10 ns, while every band input of the top
(``band0_valid`` to ``band7_valid``, ``band0_data`` to ``band7_data``) takes a
new random value at every falling clock edge. All 2,056 band pins of the
partitions (``u_bandN/band_valid`` and ``u_bandN/band_data``) are sampled a
quarter period after each clock edge in every cycle, and any X or 1 fails
the run. The target passes only when the changed top passes and the base
fails on the watched pins alone, with every chain shifting correctly.
The layouts are those of commit ``9b421a6``, whose routed DEFs equal
release 1.2's (base) and the change trial's (run 2026-12-22-eco-trial).

Results
=======

Both runs shifted every chain without an error. The watched pins decide:

================================  ==============  ==============
Figure                            Base (1.2)      Change (1.3)
================================  ==============  ==============
watch result                      fail            pass
band pins that moved              2,056           0
cycles in which a pin moved       1,200 of 1,202  0
band pin toggles, cycle 561 on    651,621         0
================================  ==============  ==============

The base fails as it should. Its summary ends::

   watched 2056 pins in 1202 shift cycles (2404 samples): 2056 pins left their value, in 1200 cycles
   toggles on watched pins from cycle 561 to the end: 651621, 651621 by the activity file
   FAIL watch: 2056 of 2056 pins left their value in 1200 of 1202 cycles, first u_band7/band_data[0] at x in cycle 0, ...
   SCAN SHIFT FAIL

The first pins named are unknown in cycle 0, before chain data has reached
``stream_open``. Every pin then toggles, 79,551 to 83,140 times a partition's
data pins from cycle 561. The changed top's summary ends::

   watched 2056 pins in 1202 shift cycles (2404 samples): 0 pins left their value, in 0 cycles
   toggles on watched pins from cycle 561 to the end: 0, 0 by the activity file
   SCAN SHIFT PASS

The run's toggle count and the activity file's agree on every pin. The
target printed ``SHIFT HOLD FAIL`` when a copy of the changed netlist was
given as the base, and the unit tests on a small netlist fail a hold whose
``scan_en`` term is tied low and a watched pin that stays unknown.

Power in shift
==============

``make shift-hold-power`` reads each run's activity from cycle 561, when
every chain is full, to the end (5,616 to 12,020 ns), with the routed DEF
and extracted parasitics of each level, at TT. The figures are standard
cells only, with the SRAMs and, for the top, the partitions left out.

============================  ========  ========  ========
Power in shift, mW            Base      Change    Change
============================  ========  ========  ========
top's own cells, internal     7.323     7.042     -0.281
top's own cells, switching    6.942     6.355     -0.587
top's own cells, leakage      0.134     0.163     +0.029
top's own cells, total        14.399    13.560    -0.839
``u_band0``, internal         1.550     1.521     -0.029
``u_band0``, switching        1.248     1.236     -0.012
``u_band0``, leakage          0.026     0.029     +0.003
``u_band0``, total            2.824     2.786     -0.038
============================  ========  ========  ========

The change saves 0.84 mW in the top's own cells, the 2,056 hold gates and
the stream wires behind them that no longer follow the samples, and 0.04 mW
in each partition, whose input registers load scan data in shift in both
cases. Leakage rises slightly with the different held state.

Not checked
===========

The runs use zero-delay cell models, so glitches in shift are not seen. The
band inputs come from the simulator's default seed, and the runs repeated
exactly. One routed partition stands in all eight places, and its power is
given for ``u_band0`` only.
