.. ============================================================================
.. r17_tree_trials.rst : clock tree trials for release 1.2
.. ============================================================================

==========================================
r17: clock tree trials on placed copies
==========================================

Run r17 holds the clock tree trials behind release 1.2. Each trial ran the
tree stage alone (ORFS ``do-4_1_cts``, four threads) in a scratch folder on a
copy of a placed partition, with the tree builder's settings given as
``CTS_ARGS`` on the command line. Trials a to f used release 1.1's placement
(run r14). Trials g and h used a placement of the gated RTL of commit
553397c, made by ``flow/stage.sh`` in a scratch build. The figures were read
after the stage, with the post-tree hook and its repair done, in one
OpenROAD session with the slow, typical and fast libraries loaded and
parasitics estimated from the placement. Power is the clock group of
``report_power`` at the typical corner with the timer's default activity,
so a gated branch counts as if it were clocked every cycle. It matched
sign-off's ``clock_power_mw`` of release 1.1 within 2% (14.9 against 14.66
mW), and it overstates the gated trees against the workload.

Cause
=====

With no buffer list the tree builder characterizes the library's buffers
and keeps one type, ``sg13g2_buf_16`` (``CTS-0049 Characterization buffer
is sg13g2_buf_16``, ``CTS-0051 Sink buffer is sg13g2_buf_16``). Release
1.1's partition tree has 1,081 of them for 4,701 sinks: 586 drive leaves of
6.9 sinks on average, 362 drive only other buffers, with a mean fanout of
3.1, and 133 drive both. Their inputs are 17 fF each, against 3.7 fF for an
``sg13g2_buf_4``, and their internal power is most of the tree's.

Tree builder settings
=====================

The trials on release 1.1's placement are given in the following table.
Spread is the latest less the earliest sink arrival at the slow corner,
nominal, after the hook.

=====  ================================================  ====================================  ==========  ========  =======
Trial  Settings                                          Clock buffers                         Mean (ns)   Spread    Power
=====  ================================================  ====================================  ==========  ========  =======
r14    default list, 100 um legs                         1,081 buf_16, 29 buf_4, 31 buf_1      1.893       0.182     14.9
a      list buf_4 and buf_8, root buf_8, sink buf_4      573 buf_8, 520 buf_4, 40 buf_1        1.939       0.338     7.22
b      list buf_4, root buf_16, sink buf_4               212 buf_16, 978 buf_4, 351 buf_1      2.429       0.326     7.01
c      as a, 200 um legs                                 461 buf_8, 587 buf_4, 281 buf_1       1.768       0.325     6.95
d      as a, 300 um legs                                 423 buf_8, 570 buf_4, 231 buf_1       1.714       0.338     6.82
e, f   as c and a, with ``-balance_levels``              as c and a                            as c, a     as c, a   as c, a
=====  ================================================  ====================================  ==========  ========  =======

Small buffers halve the tree's power, and longer legs lower the insertion.
``-balance_levels`` changed nothing. Every small-buffer tree spread twice as
far as release 1.1's: gated branches, which pass a clock gate and a tree of
their own, came up to 0.25 ns late, and the banks, behind the tree builder's
macro tree, 0.2 ns late in trial a.

Gated placement
===============

On the gated placement the bank queues add 40 clock gates. The trials with
the release 1.1 hook (trial g) and with the new balance step (trial h) are
given in the following table.

=====  ======================================================  =======================================  ==========  ============  =======
Trial  Settings                                                Clock buffers                            Mean (ns)   Spread        Power
=====  ======================================================  =======================================  ==========  ============  =======
g1     as a                                                    1,119 buf_8, 418 buf_4, 121 buf_1        2.230       0.332         5.68
g2     as a, macro clusters of 4 within 150 um                 1,125 buf_8, 325 buf_4, 3 buf_1          2.282       0.384         5.75
g3     as a, list also buf_16                                  570 buf_16, 549 buf_8, 480 buf_4         2.150       0.379         7.60
h5     as a, balance step                                      1,194 buf_8, 583 buf_4, 925 buf_1        2.392       0.145         6.48
h4     as c (200 um legs), balance step                        882 buf_8, 611 buf_4, 993 buf_1          2.098       0.145         6.64
=====  ======================================================  =======================================  ==========  ============  =======

In g1 the latest sinks were the registers of bank queue entries (2.44 ns),
behind their gate, against 2.11 to 2.38 ns for the free registers. The tree
builder already delays its macro tree with chains of ``sg13g2_buf_8``
(``delaybuf_*``, seven ahead of each bank's clock buffer in h2), but not the
free registers against the gated ones.

The balance step replaces the hook's early-leaf buffers. Its target is the
99th percentile of the sink arrivals at slow before any change. It walks
the tree from the clock port, and each subtree whose latest sink is earlier
than the target by more than one buffer's delay gets an ``sg13g2_buf_4``
(leaf) or ``sg13g2_buf_8`` (branch) on its root net, as high as possible, in
rounds until none is early. Registers still 0.10 ns early get an
``sg13g2_buf_1`` on their own clock pin, in up to three rounds. The first
versions overshot: with a 0.05 ns threshold and the target recomputed each
round (h1) the sinks spread from 2.45 to 2.74 ns, and with 0.08 and 0.11 ns
(h2) to 2.26 to 2.50 ns. Thresholds of 0.12 ns (leaf) and 0.15 ns (branch)
overshot by 0.02 ns. Trial h4's log::

    balance round 0: target 2.125 ns, sinks 1.744 to 2.132 ns, 239 early subtrees
    balance round 1: target 2.125 ns, sinks 1.825 to 2.148 ns, 94 early subtrees
    balance round 2: target 2.125 ns, sinks 1.825 to 2.153 ns, 3 early subtrees
    balance round 3: target 2.125 ns, sinks 1.825 to 2.153 ns, 0 early subtrees
    tree balance: 336 subtree buffers, 993 single registers, sinks 2.021 to 2.153 ns at the slow corner

Trial h4 was chosen (commit 57cb9f1). Its figures beside release 1.1's tree
at the same stage are given in the following table.

==============================================  =================  ================
Figure, after the tree stage                    Release 1.1 (r14)  h4
==============================================  =================  ================
Clock buffers                                   1,141              2,490
Of these ``sg13g2_buf_16``                      1,081              4 (bank pins)
Sink arrival at slow, mean; spread              1.893; 0.182 ns    2.098; 0.145 ns
Spread at fast                                  0.128 ns           0.120 ns
Worst sink clock slew, any corner               126.8 ps           106.8 ps
Clock group power, default activity, typ        14.9 mW            6.64 mW
Design area in the tree stage log               1,060,923 um2      1,010,212 um2
Worst setup after the hook's repair, slow       +0.316 ns          +0.253 ns
Hold buffers from the hook's repair             718                666
==============================================  =================  ================

.. image:: pictures/r17_carrier_tree_r14.png
   :width: 45%

.. image:: pictures/r17_carrier_tree_h4.png
   :width: 45%

The pictures show the partition's ``core_clk`` tree at the slow corner as
OpenROAD's clock tree viewer drew it after the tree stage, release 1.1's on
the left and h4's on the right (clock gates in magenta).

Top
===

Trial topA ran the top's tree stage on a copy of r14's placed top with the
buffer list of trial a in ``flow/scripts/top_clocks.tcl`` (100 um legs) and
r14's partition views. The spine and register taps are the top's own and
keep their sizes. The clock buffers after the tree stage went from 393
``sg13g2_buf_16`` (the spine's 11 among them) to 11 ``sg13g2_buf_16``, 233
``sg13g2_buf_8`` and 182 ``sg13g2_buf_4``, and the clock group of the
stage's report from 3.15 to 1.88 mW at slow and from 5.19 to 3.00 mW at
fast. The register taps met their target as before (``core registers 0: 4
delay cells, mean 3.096 ns`` against 3.063 ns).

Not done
========

The trials were judged at the tree stage only, on estimated parasitics.
None went on to global routing; release 1.2's run (r18) is the first judged
there. The balance step adds about 1,000 ``sg13g2_buf_1`` on single clock
pins, and no trial sized the leaf buffers by their load instead. The top
was not tried with 200 um legs.
