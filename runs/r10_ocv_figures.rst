.. ============================================================================
.. r10_ocv_figures.rst : clock and lane figures under OCV, antennas
.. ============================================================================

==========================================================
r10: clock and lane figures under OCV, strict antenna deck
==========================================================

Run r10 is ``make -j2 signoff`` in a fresh build folder of commit c620ae1,
whose flow inputs equal r09's, with the own checks of commit be8bd72 in the
working tree: the lane skew, ``rx_clk`` and ``core_clk`` checks that bound
each figure with the constraints' 5% derates and credit the shared clock path
(CRPR), at slow and fast, and the strict antenna deck on the top's merged GDS.
The layouts equal r09's, and both sign-off runs gave r09's figures::

    SIGNOFF PASS dlfa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dlfa_top: 31 passed; not applicable: frozen, rebuilt, faults

The locked outline goals (``die_area_um2``) count as one more passed check at
each level: the dies are 2,068,541 um2 and 13,228,722 um2.

Figures
=======

Measured as the timer bounds them, the core clock misses its skew target at
the slow corner, and the partition's own tree misses the plan's budget::

    figure                                 derated   nominal     limit
    insertion, port to any sink              3.036     2.892     5.100
    skew, every sink                         0.892     0.699     0.800
    port to partition pin                    1.429     1.361     2.200
      spread over the partitions             0.122     0.049     0.150
    partition pin to any sink                1.611     1.534     2.600
      skew inside a partition                0.378     0.231     0.350
    OWN FAIL core_clock/slow: skew, every sink 0.892 ns over 0.800;
      skew inside a partition 0.378 ns over 0.350

The worst pair is a partition register at 3.036 ns late against the payload
macro read clock ``u_paybuf2/u_sram/u_macro/B_CLK`` at 2.083 ns early, which
share the spine up to ``core_spine_center`` (0.062 ns credited). The top's
sinks ran from 2.083 ns early to 2.761 ns late, the partitions' from 2.484 to
3.036 ns. At the fast corner every figure passes (skew 0.465 ns derated).

The other clock and lane figures pass at both corners, as given in the
following table.

==================================  ==============  ==============  ========
Figure                              Slow            Fast            Limit
==================================  ==============  ==============  ========
Lane skew, worst, derated           -0.388 ns       -0.148 ns       ±0.6 ns
Lane skew, worst, nominal           -0.344 ns       -0.131 ns       --
``rx_clk`` insertion, derated       2.970 ns        1.379 ns        3.5 ns
``rx_clk`` capture spread, derated  0.121 ns        0.045 ns        0.5 ns
``core_clk`` insertion, derated     3.036 ns        1.373 ns        5.1 ns
``core_clk`` skew, derated          0.892 ns        0.465 ns        0.8 ns
==================================  ==============  ==============  ========

The worst lane is ``rx_data[0]`` on the falling edge at both corners: 0.257 ns
of early data against 0.645 ns of late clock at slow.

Antennas
========

The strict deck on the top's merged GDS (run in a scratch folder by the same
script, 24.8 minutes) found 34 markers on 8 gates, the worst ratio 250.74
against 200 on Metal4. None is behind a partition's input pin. Every one is a
register inside an SRAM macro, on an address or control input whose wire is
joined to its driver only through a higher metal: the row address registers of
banks 1 and 3 (250.74 and 206.20, the same in each of the four partitions), a
column control register of bank 1 (205.80), and one address register of
payload macro 2 (219.41). The kit's own deck passes the partition's GDS, and
no flow check sees these gates, because the macros' LEFs give no gate area.

Causes and fixes
================

The skew has two causes. The payload macros' read clock legs were balanced
with a delay cell driving the long wire to the pin, and the wire buffer added
after the loop then made the pins 0.3 ns early. The top's register trees were
balanced on placement estimates, which read them 0.10 ns slower against the
partition pins than the routed extraction does (1.308 ns from the pins to the
registers' mean estimated, 1.210 ns extracted, on this run's final netlist),
and the last delay step of 0.12 ns left them up to that much short. Inside the
partition, no two sinks share a buffer below the clock port, so the derates
add about a tenth of the 1.6 ns insertion to the 0.231 ns nominal spread.

The fixes, tried in run r11, are in the flow's clock scripts (commit 5c0d6db)
and the antenna diodes in its routing scripts (commit 0b27f40).

Not run
=======

``make own-faults`` was not run on this build. The lane and clock checks'
bad inputs were run on the trial layouts of r11.
