.. ============================================================================
.. r12_release.rst : release run 1.0 from a clean checkout
.. ============================================================================

=====================================
r12: release run 1.0, not signed off
=====================================

Run r12 is the release run of commit 0b27f40, built from a clean checkout
with an empty build folder. It was started as ``make -j2 signoff
SIGNOFF_FLAGS="--release --record"``, which built the partition to GDS and
then stopped at the partition's sign-off::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command was not repeated. In the same build, the wrapper's ``make
handoff`` then took the top through its flow and ECO stage, and the two
sign-off runs were started by hand as the Makefile's recipes give them, with
``--release`` alone: ``signoff run signoff/dlfa_carrier.toml --release --out
build/signoff/dlfa_carrier`` once the partition was done, and the same for
the top once the ECO stage had written its stamp. The release therefore
compares its figures with ``runs/signoff.csv`` as committed, which holds
r10's. ``make own-antenna`` was started in the same build as soon as the
top's GDS was written, so that ``make -k own`` after the sign-off runs found
its report current.

Verdicts
========

Neither level is signed off::

    SIGNOFF FAIL dlfa_carrier (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 163.72 ps (at most 150), u_desc_table/g_entry[7].g_built.shadow[4]$_DFF_PN0_/CLK; 4 of 4697 pins over

    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: net2110 on Metal2 at strobe_hold_delay9135/A (ratio 222.29, at most 200.00),
            net2115 on Metal2 at strobe_hold_delay9140/A (ratio 226.82, at most 200.00)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_paybuf2/u_sram/u_macro/B_ADDR[6] 0.6539 ns (at most 0.5952),
            u_rx/_376_/B 2.522 ns (at most 2.507)

    SIGNOFF FAIL dlfa_top (not signed off): 27 passed; failed: antenna, electrical, levels, record; not applicable: frozen, rebuilt, faults
    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 1.7566e+05, recorded as 1.7205e+05 (within 3.44e+03)
            fail excepted_endpoints: 2264, recorded as 2268 (within 0.02)

The top's ``levels`` check fails because the partition's sign-off fails. Its
``record`` check fails because the release compares with r10's record, and
the SRAM pin diodes and the clock delay cells grew the top's cell area by
2.1%. The partition's figures lie within 2% of the record.

Each failure comes from a fix of this release:

- The partition's slew miss is at the four sinks of one leaf buffer of the
  skew fix (sg13g2_buf_2, about 0.17 ns once routed). In sta on the routed
  partition, the 29 leaf buffers as sg13g2_buf_4 give 93.7 ps at the typical
  corner and 0.336 ns of skew inside the partition, against 0.397 ns as
  built. That change is not yet an ECO on the routed partition.
- The top's antenna miss is on two strobe nets that the ECO stage rerouted,
  since that stage repaired no antennas. Trial r13 ran the ECO stage with a
  repair round on a copy of this top: no violation was left, and the
  ``antenna`` check passes on its result.
- The top's slew miss is at the payload macros' address pins, whose new
  diodes are placed after the top's ``repair_design``, so that their load is
  not repaired. The diodes are to go in ahead of it. This was not tried.

Figures
=======

The sign-off figures of r12 are compared with r10's in the following table.

===============================  ==============  ==============
Figure                           r10             r12
===============================  ==============  ==============
Partition setup, slow            +0.605 ns       +0.615 ns
Partition hold, fast             +0.062 ns       +0.073 ns
Partition cell area              512,218 um2     513,049 um2
Partition power                  33.17 mW        33.17 mW
Top setup, slow                  +0.547 ns       +0.418 ns
Top hold, fast                   +0.045 ns       +0.105 ns
Top cell area                    172,052 um2     175,658 um2
Top power                        142.56 mW       142.87 mW
Top static IR drop               0.237%          0.160%
===============================  ==============  ==============

Timing, DRC (without the kit's extra rules, as a release of over 10,000
cells runs it), LVS, IR drop, the bench (15 and 18 items), coverage, mutants
(the same survivors as r10), equivalence and crossings pass at both levels.

The strict antenna deck on r12's merged top GDS (run before ``make -k own``
reached it, 25 minutes) gives 32 markers, the worst at 229.65 on the strobe
net of ``strobe_hold_delay9140`` that the sign-off's antenna check also
fails, and 205.80 at the bank 1 column register inside each partition. No
marker lies behind a partition input, and the payload macros' markers of r10
are gone::

    OWN FAIL antenna: 32 markers break the deck's limit, worst ratio 229.7 (Ant.b_Metal2, limit 200)

The clock and lane checks, flat through the hierarchy with sign-off's SPEF,
give the figures in the following table, derated with the nominal figure in
brackets.

======================================  =================  =================  ========
Figure                                  Slow               Fast               Limit
======================================  =================  =================  ========
``core_clk`` skew, every flop and SRAM  0.570 (0.348)      0.271 (0.193)      0.8 ns
``core_clk`` insertion                  3.161 (3.011)      1.415 (1.348)      5.1 ns
Skew inside a partition (plan)          0.393 (0.261)      0.151 (0.093)      0.35 ns
Spread over the partition pins (plan)   0.166 (0.091)      0.104 (0.068)      0.15 ns
``rx_clk`` insertion                    3.197 (3.045)      1.528 (1.456)      3.5 ns
``rx_clk`` capture spread               0.123 (0.094)      0.046 (0.035)      0.5 ns
Lane skew, worst                        -0.404 (-0.360)    -0.153 (-0.136)    ±0.6 ns
======================================  =================  =================  ========

The ``core_clk`` skew meets its limit, against 0.892 ns in r10. The top's
sinks now arrive from 2.533 ns early to 3.088 ns late, inside the partitions'
2.529 to 3.070 ns, and the worst pair lies between two partitions' registers.
The plan's two budgets inside that skew miss: the leaf buffers overshoot
(``u_desc_table/g_entry[7].g_built.shadow`` is the latest sink), and the
earliest cell behind each partition pin moved::

    OWN FAIL core_clock/slow: spread over the partitions 0.166 ns over 0.150;
      skew inside a partition 0.393 ns over 0.350

The ``rx_clk`` insertion rose from 2.970 to 3.197 ns at the latest link
sink, within 3.5 ns. Flat timing passes in both modes at both corners, the
thinnest figures being setup +0.201 ns (shift, slow, ``scan_out[7]``) and hold
+0.016 ns (shift, fast, an IFFT address flop of ``u_carrier2``). The
partition's utilization is 52.99%, and the channels 29.82 um.

Scan shift moves its pattern through all eight chains (2,456 to 2,506
flops, 19,868 in all) and ``reset_reach`` passes::

    OWN PASS scan_shift
    OWN PASS reset_reach
    OWN FAIL antenna: 32 markers break the deck's limit, worst ratio 229.7 (Ant.b_Metal2, limit 200)

On this build each clock and lane check was also run once with a limit
halfway between its nominal and derated figure at slow, which only the
derated figure breaks, and each failed as it must::

    OWN FAIL lane_skew/slow: 1 lane edge figures over 0.382 ns, worst -0.404 ns at rx_data[1] fall
    OWN FAIL rx_clock/slow: capture spread 0.123 ns over 0.108
    OWN FAIL core_clock/slow: skew, every sink 0.570 ns over 0.459; ...

Hand-off
========

``make handoff`` then wrote both sets from this build in 186 s, with the
hand-off scripts of commit 8e8eb62 in place of the checkout's, since the
release commit predates them and they change no flow stage: 17 files for the
partition and 23 for the top, every written constraints file read back in
plain sta without a warning, and each ``SHA256SUMS`` verified afterwards.

.. image:: pictures/r12_carrier_routed.png
   :width: 60%

Not run
=======

No run has recorded r12's figures (``--record``). The sign-off of each level
was started by hand after the first command stopped, as described above. The
partition's leaf buffer fix and the top's diode order were not tried. Trial
r13 ran only the top's ECO stage, on a copy of r12's routed top, with the
antenna repair of commit 3d84113: no violation was left, the sign-off's
``antenna`` and ``routing`` checks pass on it, and ``electrical`` fails as in
r12.
