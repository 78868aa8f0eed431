.. ============================================================================
.. r20_release.rst : release run 1.2 and the runs before it
.. ============================================================================

==============================
r18 to r20: release run 1.2
==============================

Release 1.2 gates the bank write queues by entry and builds both levels'
clock trees from small buffers (commits 553397c, 57cb9f1 and 9932e67, trials
in run r17). Each run built one commit from a clean checkout with an empty
build folder, as::

    make -j2 signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,slack,exceptions,constrained,bench,sdc,parasitics,goals"

which runs both levels' flows, the top's ECO stage, a recording sign-off run
of the figure checks at each level, and the own checks. ORFS ran with eight
threads a level.

r18: commit 57cb9f1
===================

Run r18 built the trees of trial h4 of r17, balanced on placement
estimates. It finished in 1 h 34 min, and its figures are given in the
following table with the own clock check's lines.

==========================================  ==============  ==============
Figure                                      Partition       Top
==========================================  ==============  ==============
Setup slack, slow                           +0.387 ns       +0.300 ns
Hold slack, fast                            +0.047 ns       +0.022 ns
``power_mw``                                18.32 mW        see below
``clock_power_mw``                          6.35 mW         4.22 mW
Cell area                                   473,544 um2     164,940 um2
==========================================  ==============  ==============

::

    tree balance: 336 subtree buffers, 993 single registers, sinks 2.021 to 2.153 ns at the slow corner
      spread over the partitions             0.252     0.176     0.150
      skew inside a partition                0.412     0.235     0.350
    OWN FAIL core_clock: slow: spread over the partitions 0.252 ns over 0.150; skew inside a partition 0.412 ns over 0.350; fast: spread over the partitions 0.169 ns over 0.150

Every other own check passed, and the flat ``core_clk`` skew was 0.656 ns
(0.404 nominal) against 0.8 ns. Two causes were found.

- The partition's tree, balanced to 0.145 ns of sink spread on placement
  estimates, spread 0.262 ns at slow on global routes and 0.230 ns on the
  flow's final extraction (release 1.1: 0.182, 0.224 and 0.208 ns). The
  200 um legs make the arrivals depend more on the wires than release 1.1's
  ``sg13g2_buf_16`` tree did.
- The top's global router took the spine's south legs around congestion in
  the west strip: ``core_spine_lower`` got 1,488 um of wire against 640 um
  in r14, and ``core_spine_south`` 2,001 um against 1,226 um, so partitions
  2 and 3 were clocked 0.165 and 0.107 ns after partition 0 (nominal, pin
  arrivals 1.300, 1.289, 1.465 and 1.407 ns).

The first cause led to the trim on global routes of commit 9932e67, tried on
a copy of r18's tree stage (0.172 ns after the stage's own global route) and
built in r19. The second was not mended. The partition's clock power of
6.35 mW misses the target of 6.0 mW. The top's ``power_mw`` of this
recording run (7.30 mW) is the top's own logic alone, since the partition's
sign-off folder then held a recording run, not a full one.

r19: commit 9932e67
===================

Run r19 added the balance on global routes. The partition's tree stage gave
the same balance as r18, and the routing stage trimmed it::

    tree balance: 336 subtree buffers, 993 single registers, sinks 2.021 to 2.153 ns at the slow corner
    clock trim: 266 subtree buffers, 380 single registers, sinks 2.161 to 2.299 ns at the slow corner

``make`` finished with the recording runs of both levels and the own checks.
The partition's release run (``signoff run --release``) on the same build
then failed on one pin::

    FAIL  electrical   13 of 19 items passed, 110 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_desc_table/zone_active_clock/X 16 (at most 8)
    SIGNOFF FAIL dlfa_carrier (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The tree builder gave the root buffer of the ``zone_active_clock`` tree (68
sinks behind one clock gate) 16 branch buffers, and no later step repairs
fanout on clock nets. Commit 1e74c6c splits such nets in the post-tree hook
and is built as run r20. Every other check of the partition passed, and its
figures are given in the following table beside r14's.

================================================  ===============  ===============
Figure, partition                                 r19              r14
================================================  ===============  ===============
Setup slack, slow; hold slack, fast               +0.451; +0.053   +0.600; +0.074
Clock slew at the sinks, typ                      103.7 ps         86.1 ps
``power_mw``; ``clock_power_mw``                  18.62; 6.64 mW   33.17; 14.66 mW
Sequential power; the banks                       8.00; 3.64 mW    14.47; 3.64 mW
Cell area                                         480,716 um2      513,152 um2
Utilization (own check)                           51.39%           52.99%
Static IR drop, VDD and VSS                       0.052%, 0.070%   0.098%
Mutants caught, all and control                   26/30, 18/20     26/30, 18/20
================================================  ===============  ===============

The top's release run on the same build passed every check but ``levels``,
which read the partition's failed report, and ``record``, whose top power had
been recorded while the partition's folder held a partial run (7.26 mW, the
top's own logic)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dlfa_carrier: build/signoff/dlfa_carrier/report.json says FAIL
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 81.742, recorded as 7.2562 (within 0.145)
    SIGNOFF FAIL dlfa_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The block's power is 81.74 mW, each partition counted at 18.62 mW, with
setup +0.245 ns (shift, slow) and hold +0.031 ns at the top. DRC passed in
1,290 s.

The own checks on r19::

    OWN PASS lane_skew
    OWN PASS rx_clock
    OWN FAIL core_clock: slow: spread over the partitions 0.166 ns over 0.150; skew inside a partition 0.404 ns over 0.350
    OWN PASS flat_timing
    OWN PASS utilization
    OWN PASS scan_shift
    OWN PASS reset_reach

The skew inside a partition is 0.217 ns nominal (r14: 0.209), and the
derates on the longer path below the partition pin (2.05 ns against 1.64
ns) take the rest. The budget is re-derived as 0.45 ns in section 6 of the
specification. The spread over the partition pins, 0.166 ns (0.093
nominal), follows the spine's routing: ``core_spine_lower`` got 1,362 um of
wire against 640 um in r14.

Trials on copies
================

Three trials ran on copies of the release runs' databases, with ORFS in a
scratch folder and the changed script in a scratch checkout.

- t1, on r18's tree stage: the routing hook's balance on global routes.
  After the stage's own global route the sink spread at slow was 0.172 ns
  (p1 to p99 0.137 ns), against 0.262 ns in r18, with no overflow. A first
  version with ``insert_buffer`` stopped with a floating-point fault
  (``dpl::Opendp::pointOffMacro``), and a second left the parasitics in a
  state that ``repair_design`` refused (``EST-0104``), so the committed step
  adds its buffers by odb and returns to placement estimates at its end.
- t2, on r19's placement: the tree builder's 43 delay buffers on the macro
  tree removed ahead of the balance step, as a third way to lower the clock
  power. The earliest sinks came 0.32 ns earlier (1.421 against 1.744 ns),
  the balance step then added 1,409 pin buffers, and the clock group of the
  estimate rose to 6.89 mW against 6.64 mW. Not committed.
- t3, on r19's placement: the fanout split of commit 1e74c6c. Two buffers
  were added, no net was left with more than eight loads, and the balance
  step gave the same figures as r19's.

.. image:: pictures/r19_carrier_routed.png
   :width: 60%

The picture shows r19's routed partition from its GDS, with the four banks
in the east half.
