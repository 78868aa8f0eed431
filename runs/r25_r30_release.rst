.. ============================================================================
.. r25_r30_release.rst : the RTL mends of release 1.3 laid out
.. ============================================================================

====================================================
r25 to r30: release 1.3, the two RTL mends laid out
====================================================

Commit ba2b3bc mends two faults of the RTL that the bench's new tests
found at the top's ports (both also fail at the partition's bench, which
runs the same testbench through the top):

- ``test=core_reset,case=short_frames`` (``core_reset_access_sweep``): "reset
  of 9.4 ns 0.0 ns after a ring write of unit 0 address 01 (status 1),
  reads 00020031 after it, reset value 00000030". The ring node's request
  synchronizer reset to the idle value, so the core side left its settle
  state at once and took the request that the ring side was still raising.
  The synchronizer now resets to busy, and the core side leaves its settle
  state only once ``core_settled`` is high and the request has dropped.
- ``test=strobe_overrun,test_clk`` (``frame_before_strobe``): "symbol 1,
  frame ended 2.0 ns before the strobe, COUNTS 00000100 (missing 1, stale
  0)". The partition examined the presented half 7 cycles after it sampled
  ``sym_strobe``, before a frame that ended just before the strobe had
  passed the demultiplexer, the ``full`` synchronizer and the queue. The
  examination now comes 13 cycles after that edge.

With the mends both levels' benches pass (18 of 18 and 15 of 15 runs),
``bench_symbol_cycles`` stays 1,261, and the four pending rows that stood
for the failing runs (commit 24dc19a) are removed. Each run below is a
``make -j2 signoff`` with a recording run of the figure checks at each
level::

    make -j2 signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,slack,exceptions,constrained,bench,sdc,parasitics,goals"

followed by ``signoff run --release`` at each level on the same build. ORFS
runs with eight threads a level.

r25: the partition stops in global routing
==========================================

Run r25 (clean checkout of ba2b3bc, empty build folder) stopped in the
partition's global route stage. The bank-input slew hook sized up eight
drivers, and bank 0's ``A_ADDR[7]`` stayed over its bar with its driver at
the largest size, so the hook took its buffer branch for the first time::

    carrier_grt_slew: u_bank_arb/u_bank0/u_macro/A_ADDR[7] at 0.6360 ns, driver u_bank_arb/_3969_ from sg13g2_nand2_1 to sg13g2_nand2_2
    carrier_grt_slew: u_bank_arb/u_bank0/u_macro/A_ADDR[7] at 0.4869 ns, sg13g2_buf_4 after u_bank_arb/_3969_ (sg13g2_nand2_2)
    [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` stops there on global route parasitics. Commit 63694ea
makes the buffer by odb, as the clock trim hook does, and ends each round
with detailed placement and an incremental route, so that the next round
judges routed nets. Run again on r25's tree database, the stage passed with
8 drivers sized up and one ``sg13g2_buf_4`` added.

r26: both levels signed off, the own clock check fails
======================================================

Run r26 built commit 63694ea from a clean checkout with an empty build
folder. The partition routed with no violation, and its post-route hold
check gave the new buffer's pin a delay cell
(``hold: u_bank_arb/u_bank0/u_macro/A_ADDR[7] at -0.026 ns``). The release
runs::

    SIGNOFF PASS dlfa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=4534 ... cell_area_um2=1.6892e+05 ... power_mw=82.673 period_ns=9.434 setup_slack_ns=0.28008 hold_slack_ns=0.035129 ...
    SIGNOFF PASS dlfa_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst setup path is the shift-mode input ``rx_frame`` at its 40%
budget into the falling-edge capture flop (+0.280 ns; +0.464 ns in r24).
Every own check passed but ``core_clock``::

    figure                                 derated   nominal     limit
    port to partition pin                    1.518     1.446     2.200
      spread over the partitions             0.184     0.112     0.150
    partition pin to any sink                1.846     1.759     2.600
      skew inside a partition                0.454     0.293     0.450
    OWN FAIL core_clock/slow: spread over the partitions 0.184 ns over 0.150; skew inside a partition 0.454 ns over 0.450

Spread over the partition pins
------------------------------

The ECO stage read the partition pins at 1.2919, 1.2821, 1.4266 and
1.3993 ns (nominal, carriers 0 to 3): carriers 0 and 1 together 0.13 ns
before carrier 2. A ``sg13g2_buf_8`` leaf adds about 0.05 ns and a
``sg13g2_buf_4`` about 0.18 ns, so the leaves alone left 0.100 ns. Commit
a8b18fe sizes the early half's branch drivers (``core_spine_upper_driver``
and ``core_spine_north_driver``, or the lower and south pair) together with
its leaves and the latest leg's sibling leaf, keeping every partition pin
and spine driver input within the ECO's 0.17 ns clock slew bar, and keeps
the sizes with the least spread. A first form that checked the slew at the
partition pins and leaf inputs alone chose a ``sg13g2_buf_4`` upper driver,
which left ``core_spine_north_driver``'s input at 0.1701 ns. On r26's
routed top::

    eco: spine driver core_spine_upper_driver takes sg13g2_buf_8
    eco: spine driver core_spine_leaf0_driver takes sg13g2_buf_8
    eco: spine driver core_spine_leaf1_driver takes sg13g2_buf_8
    eco: partition pin arrivals after 1.3784 1.3700 1.4229 1.3956 ns, spread 0.0529 ns

Skew inside a partition
-----------------------

The partition's sinks at slow, from the flat check's own arrivals on r26
(nominal, from the partition pin), by the cell that drives them:

===========================================  =====  ======  ======  =====
Driver                                       Sinks  Median  90%     Last
===========================================  =====  ======  ======  =====
Balance buffers (after the tree)             1,219  1.601   1.628   1.732
Trim buffers on subtrees (on global routes)    862  1.621   1.708   1.759
Trim buffers on single registers               599  1.656   1.697   1.732
Leaf buffers of the tree builder               335  1.554   1.585   1.620
===========================================  =====  ======  ======  =====

The latest sinks sit behind trim buffers, placed on global route
parasitics, which come out later than the rest once extracted; the
earliest are the IFFT read registers on the tree builder's leaves (1.470
ns). Sizing the late buffers up, tried in a session on r26's routed
partition, made the last sink later (1.9588 to 1.9766 ns in that session's
measure, which counts from the partition's port), since a larger input
loads the net above. Commit b01b8ac therefore takes late balance and trim
buffers out after detailed routing (``flow/scripts/carrier_clock_pins.tcl``
from ``carrier_post_route.tcl``): on the extracted partition at slow, a
buffer goes when its last sink is more than 0.08 ns after the median sink
and all its sinks stay 0.02 ns after the earliest without its delay; its
loads join the net above, the changed nets are routed again, and the hold
check follows as before. Tried on r26's routed partition::

    clock pins: median 1.7997 ns, sinks 1.6668 to 1.9588 ns at slow, 229 balance and trim buffers out, last sink 1.8795 ns by their delays
    carrier_post_route: 229 clock balance and trim buffers taken out
    hold: u_bank_arb/u_bank0/u_macro/A_ADDR[7] at -0.027 ns

It routed with no violation, and the same measure then read the sinks from
1.6653 to 1.8895 ns (0.224 ns, against 0.292).

r27: r26's build with the spine change
======================================

Run r27 is r26's build in the same checkout, updated to commit a8b18fe,
which changes only the top's ECO script. ``flow/stage.sh`` and
``flow/eco.sh`` go by content, so ``make`` reused every stage and ran the
ECO stage, the recording runs, the own checks and the top's release run
again. The partition is r26's. Own ``core_clock``::

      spread over the partitions             0.099     0.027     0.150
      skew inside a partition                0.454     0.293     0.450
    OWN FAIL core_clock/slow: skew inside a partition 0.454 ns over 0.450

r28: the fill step crashes
==========================

Run r28 built commit b01b8ac from a clean checkout with an empty build
folder. The post-route hook took the same 229 buffers out, routed with no
violation, and gave the same pin a hold delay cell; the fill step then
crashed in a fresh session::

    carrier_post_route: 229 clock balance and trim buffers taken out
    hold: 1 inputs get a delay cell
    filler_placement "sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
    Signal 11 received
     3# odb::dbInst::create(odb::dbBlock*, odb::dbMaster*, char const*, odb::dbRegion*, bool, odb::dbModule*) in /usr/local/bin/openroad.bin
     5# dpl::Opendp::placeRowFillers(...)

The trial on r26's partition had stopped before the fill step. On copies
of r26's routed partition, ``filler_placement`` passed after the same 229
buffers were destroyed by odb, also with detailed placement and an
incremental global route after it, and crashed only on the database from
the hook, whose session routes again after destroying them. Commit
fa0473f leaves each buffer unconnected in the hook and destroys it and its
empty net before the fill cells (``PRE_FILLCELL_TCL``,
``flow/scripts/carrier_fill_prep.tcl``), in a session that routes nothing.

r29: the own rx_clk check fails
===============================

Run r29 built commit fa0473f from a clean checkout with an empty build
folder. The partition's post-route hook took the same 229 buffers out, and
the fill step destroyed them::

    carrier_post_route: 229 clock balance and trim buffers taken out
    hold: u_bank_arb/u_bank0/u_macro/A_ADDR[7] at -0.027 ns
    carrier_fill_prep: 229 unconnected clock buffers and their empty nets destroyed

Both levels passed sign-off with the release bars (30 and 31 passed;
partition setup +0.437 ns, hold +0.041 ns; top +0.287 ns, +0.054 ns). The
ECO stage balanced the spine with one branch driver and one leaf::

    eco: partition pin arrivals 1.2578 1.2692 1.3145 1.2690 ns, spread 0.0567 ns
    eco: spine driver core_spine_upper_driver takes sg13g2_buf_8
    eco: spine driver core_spine_leaf3_driver takes sg13g2_buf_8
    eco: partition pin arrivals after 1.3053 1.3166 1.3080 1.3194 ns, spread 0.0141 ns

``core_clock`` passed (skew inside a partition 0.369 ns derated, spread over
the partition pins 0.091 ns), and every other own check passed but
``rx_clock``::

    insertion, every rx_clk sink             3.585     3.414     3.500     416
    OWN FAIL rx_clock/slow: insertion 3.585 ns over 3.500

The latest sinks were ``u_rx/frame_end``, ``runt_frame`` and
``word_valid`` on ``clkbuf_leaf_108_rx_tree_root_regs``, whose input came
at 0.319 ns of slew from a ``sg13g2_buf_8`` branch driver on a long net;
the payload buffers' write registers followed at 3.502 ns. The insertion
was 3.322 ns in r24 and 3.470 ns in r26, so it follows the top's placement.
Commit 3c36edc adds a step to the ECO stage: on the latest ``rx_clk``
sink's clock path, the driver of each buffer whose input slew is over
0.12 ns at slow is sized up, as far as ``sg13g2_buf_16``, round by round
while the latest sink changes. On r29's routed top::

    eco: latest rx_clk sink u_rx/frame_end$_SDFF_PN0_/CLK at 3.4531 ns, 419 sinks
    eco: rx_clk driver clkbuf_5_13_1_rx_tree_root_regs from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_leaf_108_rx_tree_root_regs/A at 0.2871 ns
    eco: rx_clk driver clkbuf_1_0_6_rx_tree_root_regs from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_2_1_0_rx_tree_root_regs/A at 0.1446 ns
    eco: rx_clk driver clkbuf_1_0_5_rx_tree_root_regs from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_1_0_6_rx_tree_root_regs/A at 0.1333 ns
    eco: latest rx_clk sink u_paybuf1/word_address[5]$_SDFFE_PP0P_/CLK at 3.3833 ns
    eco: rx_clk driver clkbuf_1_1_6_rx_tree_root_regs from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_2_3_0_rx_tree_root_regs/A at 0.1741 ns
    eco: rx_clk driver clkbuf_1_1_5_rx_tree_root_regs from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_1_1_6_rx_tree_root_regs/A at 0.2388 ns
    eco: latest rx_clk sink u_rx/frame_end$_SDFF_PN0_/CLK at 3.2964 ns

A bar of 0.15 ns sized up the first driver alone and left 3.3861 ns in the
stage's measure, which counts about 0.04 ns over sign-off's nominal figure.

r30: release 1.3
================

Run r30 is r29's build in the same checkout, updated to commit 3c36edc,
which changes only the top's ECO script; ``make`` reran the ECO stage (the
lines above), the recording runs and the own checks, and reused every other
stage by content. Recorded top figures: setup +0.288 ns, hold +0.055 ns,
power 82.905 mW. Every own check passed::

    insertion, every rx_clk sink             3.395     3.233     3.500     416
      spread over the partitions             0.087     0.016     0.150
      skew inside a partition                0.369     0.209     0.450
    OWN PASS antenna

Flat timing: worst hold +0.044 ns (func, fast), worst setup +0.415 ns
(shift, slow). The partition release run is r29's (SIGNOFF PASS, 30
passed) on the same partition. The top's release run on r30's build::

    SIGNOFF PASS dlfa_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` was not run on r30's build.

.. image:: pictures/r30_top_routed.png
   :width: 40%
