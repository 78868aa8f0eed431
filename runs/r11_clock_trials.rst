.. ============================================================================
.. r11_clock_trials.rst : trial runs of the clock and antenna fixes
.. ============================================================================

===============================================
r11: trials of the core clock and antenna fixes
===============================================

Run r11 holds three trials on copies of r10's databases, each run by ORFS in
a scratch folder from the stage that its change reads. They decided the flow
changes of commits 5c0d6db and 0b27f40, which the release run r12 then built
from a clean checkout.

============  =========================================  ==========================
Trial         Change                                     From
============  =========================================  ==========================
r11a          partition, a buffer on the clock pin of    r10's placed partition,
              each register more than 0.07 ns ahead of   CTS to GDS
              the mean
r11b          top, payload read clock legs, register     r10's placed top with
              tap target and steps, early registers      r10's partition views, CTS
                                                         to GDS
r11c          partition, a buffer per early leaf net,    r10's placed partition,
              diodes at the bank pins                    CTS to GDS
============  =========================================  ==========================

Partition
=========

In r11a the early registers of the partition took 141 buffers, and the skew
inside the partition fell from 0.386 to 0.296 ns derated (0.166 ns nominal),
timed alone at slow on the flow's extraction. The cells took the routed
partition to 53.01% of its core against the target of 53%::

    dlfa_carrier utilization                               53.01%           53.00%
    OWN FAIL utilization: partition utilization 53.01% over 53.00%

The routed r10 partition has 1,065 um2 left below 53%. Its early registers
sit on few leaf nets (123 registers more than 0.07 ns early on 36 nets, 23 of
them early as a whole), so r11c buffers a whole leaf where its registers are
on average more than 0.04 ns early, and the rest one by one with the smallest
buffer. At the tree stage that is 29 leaves and 31 registers, 537 um2 more
than r10 (512,635 um2 of standard cells against 512,098). The 52 diodes at the
bank pins add 283 um2.

Top
===

In r11b the payload read clock legs take their wire buffer first and the delay
cells ahead of it, and the register taps a target 0.10 ns higher with a last
step of sg13g2_buf_2. The tree stage then reported::

    core registers: partition pins at 1.545 ns, partition tree 1.264 to 1.486 ns, target 3.020 ns
    payload read clock 0: 4 delay cells, 3.013 ns against the core mean 3.049 ns

Flat through the hierarchy over r10's partition, at slow, the top's sinks
moved onto the partitions' range::

    level         sinks         pin, late      first, early        last, late        skew, CRPR pin->last
    top             471                 -   2.432 (  2.560)   2.892 (  2.754)   0.400 (  0.195)
    u_carrier0     4701   1.330 (  1.267)   2.436 (  2.564)   2.935 (  2.795)   0.377 (  0.231)     1.605

    skew, every sink                         0.456     0.248     0.800

Flat timing passed in both modes at both corners before the ECO stage, with
the worst hold +0.024 ns in shift mode at fast (``u_carrier1`` IFFT address
flop) and setup +0.599 ns in shift mode at slow. The partition's skew in this
trial is r10's (0.377 ns), since the top was built over r10's partition.

.. image:: pictures/r11_top_core_clock.png
   :width: 40%

The picture shows r11b's core clock tree at the slow corner as the flow drew
it after the tree stage.

Before and after
================

The figures of r10 and the trials are given in the following table, at slow
with derates.

===================================  ==========  ==========  ==========  ==========  ========
Figure                               r10         r11a        r11b        r11c        Limit
===================================  ==========  ==========  ==========  ==========  ========
``core_clk`` skew, flat              0.892 ns    --          0.456 ns    --          0.8 ns
Skew inside a partition              0.378 ns    0.296 ns    0.377 ns    0.380 ns    0.35 ns
                                                 (alone)     (r10's)     (alone)
Top sinks, earliest early            2.083 ns    --          2.432 ns    --          --
Partition utilization                52.95%      53.01%      --          52.99%      53%
Strict antenna deck, partition       250.74      --          --          205.80      200
===================================  ==========  ==========  ==========  ==========  ========

Trial r11c routed
=================

The release run r12 was started from commit 0b27f40 before r11c had routed.
Both build the same partition from the same inputs, and their tree stages
agree (29 leaves and 31 registers). Routed, r11c gives::

    dlfa_carrier utilization                               52.99%           53.00%
    derated: skew 0.380  latest 1.903  earliest 1.487   (partition alone, slow)
    nominal: skew 0.247

The leaf buffers overshoot. A leaf that the placement estimates put 0.04 to
0.07 ns early took about 0.17 ns from its sg13g2_buf_2 once routed, so the
latest registers (``u_desc_table/g_entry[7].g_built.shadow``) moved from
1.83 to 1.90 ns, and the skew inside the partition stayed at r10's. Only the
per-register buffers of r11a met the plan's 0.35 ns, and they did not fit in
53%.

The strict antenna deck on r11c's partition GDS (12 minutes) gives 8
markers on 2 gates, against 26 on 6 in r10. The row address registers are
mended. What is left is a column register of bank 1 next to its ``A_DIN<24>``
pin, at 205.80 against 200, which the diodes on the address and control pins
do not reach::

    Ant.b_Metal4            200        2       205.80  1672.24, 837.13
    OWN FAIL antenna: 8 markers break the deck's limit, worst ratio 205.8 (Ant.b_Metal4, limit 200)

Not run
=======

No trial ran the ``signoff`` command. r11b ran without the ECO stage, and
r11c was not timed flat through a top.
