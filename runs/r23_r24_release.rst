.. ============================================================================
.. r23_r24_release.rst : partition slew, spine balance and clock slew
.. ============================================================================

========================================================
r23 and r24: partition slew, spine balance, clock slew
========================================================

Run r22 (commit 880df38) left the partition one bank address pin over its
slew limit and stopped the top in global routing. Run r23 is a build of the
flow after the partition fix (commit ca7c6b0) in a working checkout with an
empty build folder; its top then served as the database for the ECO fixes
of commit cadc149. Run r24 is the release build of commit cadc149 from a
clean checkout with an empty build folder::

    make -j2 signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,slack,exceptions,constrained,bench,sdc,parasitics,goals"

followed by ``signoff run --release`` at each level on the same build and
``make handoff``. ORFS runs with eight threads a level. The RTL, the
constraints and the bench are release 1.2's.

Partition: slew at the bank inputs
==================================

With Metal4 closed in front of the bank pins that have a diode (commit
c54c364), the address nets reach their pins on Metal2 and Metal3 detours.
The flow repairs slew once after global routing, before its hold repair and
antenna repair change the nets again. On r23's global routes, read in a
session of its own at the slow corner, bank 2's ``A_ADDR[7]`` was at
0.5954 ns against the bank's 0.5952 ns, driven by a ``sg13g2_nand2_1``
(0.4465 ns at its output, 0.0344 pF). A ``repair_design -slew_margin 20``
run at the end of the stage (a first form of the hook) inserted 6
buffers in 8 other nets and left that pin, since it finds nothing to buffer on the net's
Steiner estimate.

``flow/scripts/carrier_grt_slew.tcl`` (``POST_GLOBAL_ROUTE_TCL``) now sizes
up the driver of each bank input whose slew on the final global routes is
over 80% of the bank's slow limit, and routes the changed nets again
incrementally; a driver without a larger size would get a buffer, and a pin
left over the bar stops the stage. In r23 it gave::

    carrier_grt_slew: u_bank_arb/u_bank0/u_macro/A_ADDR[1] at 0.5859 ns, driver u_bank_arb/_4049_ from sg13g2_nand2_1 to sg13g2_nand2_2
    carrier_grt_slew: u_bank_arb/u_bank0/u_macro/A_WEN at 0.5019 ns, driver u_bank_arb/_2159_ from sg13g2_inv_2 to sg13g2_inv_4
    carrier_grt_slew: u_bank_arb/u_bank2/u_macro/A_ADDR[1] at 0.5962 ns, driver u_bank_arb/_3834_ from sg13g2_nand2_1 to sg13g2_nand2_2
    carrier_grt_slew: u_bank_arb/u_bank2/u_macro/A_ADDR[4] at 0.5678 ns, driver u_bank_arb/_3791_ from sg13g2_nand2_1 to sg13g2_nand2_2
    carrier_grt_slew: u_bank_arb/u_bank2/u_macro/A_ADDR[7] at 0.5954 ns, driver u_bank_arb/_3750_ from sg13g2_nand2_1 to sg13g2_nand2_2
    carrier_grt_slew: 5 drivers of bank inputs sized up; every bank input within 0.4762 ns

Bank 0's ``A_ADDR[1]`` is the pin that failed r22. r23's partition, signed
off with the default bars (``signoff run``, all checks)::

    PASS  electrical   19 of 19 items passed
    figures: ... cell_area_um2=4.8315e+05 wire_length_um=1.167e+06 power_mw=18.764 period_ns=9.434 setup_slack_ns=0.42323 hold_slack_ns=0.052966 ...
    SIGNOFF PASS dlfa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The strict antenna deck, run on the partition's GDS alone (top cell
``dlfa_carrier``, deep mode, four threads), found no marker.

``flow/stage.sh`` had let ORFS skip a changed stage: it removes the stamps
when a run starts, and ORFS goes by dates, so a stage whose hook changed,
or a run stopped part-way, kept results that ORFS took as current (r23's
first global route ran again only after its results were removed by hand).
It now removes the results of the first changed stage and of every later
stage before it calls ORFS.

Top: r23 up to sign-off
=======================

The top's global route ended with no overflow (5.69% of resources used).
Hold repair after the tree inserted 410 buffers for 268 endpoints and after
global routing 89 for 87, against 378 in r22's global route stage, and the
incremental routes passed. r22's congestion after its hold repair was not
read, as its database was lost; r23 did not meet it. The routing script
placed 1,132 diodes at the partitions' pins and 96 at the payload macros'.
The ECO stage added 3 diodes at partition inputs and 30 beside gates that
partition outputs drive, where the repairs had left none within 30 or 20 um
(commit 880df38's first use on a real database).

Sign-off of r23's top (all checks, default bars) failed two::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 189.36 ps (at most 150), u_paybuf1/write_data[15]$_SDFFE_PN0P_/CLK; 5 of 1090 pins over
    FAIL  record       15 of 16 items passed
            fail excepted_endpoints: 2294, recorded as 2268 (within 0.02)
    figures: ... cell_area_um2=1.6586e+05 ... power_mw=82.291 ... setup_slack_ns=0.46404 hold_slack_ns=0.084241 ...

``record`` compares with the last figures recorded in ``runs/signoff.csv``;
a release build records its own first. The own checks on r23 passed except
``core_clock``::

    OWN FAIL core_clock/slow: spread over the partitions 0.166 ns over 0.150

with the late arrivals at the partition pins 1.288, 1.328, 1.394 and
1.364 ns (carriers 0 to 3, derated). The strict antenna deck on the merged
top GDS (own check ``antenna``) found no marker on any of its 31 rules, and
flat timing read hold +0.063 ns at fast in both modes, inside a partition
(r20: -0.006 ns at ``ifft_addr[13]``).

Top ECO: spine leaves and clock slew
====================================

Commit cadc149 adds two steps to the ECO stage, both on its nominal
extraction of the routed top and both by resizing, which keeps the
extraction valid for the next measurement:

- Spine legs. Each leaf of the core spine (``sg13g2_buf_16``) drives its
  partition pin (0.118 pF in the partition's view), its payload macro's
  branch and the tap of the top's registers nearby, so a smaller leaf delays
  the whole region alike. On r23, a ``sg13g2_buf_8`` leaf added 0.047 to
  0.058 ns at its pin (slew 0.154 to 0.176 ns at slow) and a
  ``sg13g2_buf_4`` 0.179 to 0.208 ns. Each leaf takes the size whose
  arrival lies nearest the latest pin's, at most 0.02 ns after it, with the
  pin's slew within the clock bar below.
- Clock slew. The driver of each clock net with a register or macro clock
  pin over 0.17 ns at slow on the nominal extraction (r23's worst pin read
  0.2297 ns there and 189.36 ps in sign-off at typical, so 0.17 ns stands
  for about 140 ps) is sized up as far as ``sg13g2_buf_16``; pins still
  over get a ``sg13g2_buf_8`` of their own.

Run again on r23's routed top::

    eco: partition pin arrivals 1.2431 1.2794 1.3363 1.3151 ns, spread 0.0932 ns
    eco: leaf 0 takes sg13g2_buf_8, arrival 1.2964 ns
    eco: leaf 1 takes sg13g2_buf_8, arrival 1.3234 ns
    eco: partition pin arrivals after 1.2936 1.3234 1.3363 1.3151 ns, spread 0.0427 ns
    eco: 6 clock pins over 0.17 ns at slow
    eco: clock driver clkbuf_4_12_0_rx_tree_root_regs now sg13g2_buf_16, u_paybuf1/write_data[15]$_SDFFE_PN0P_/CLK at 0.1804 ns
    eco: clock driver clkbuf_4_3_0_core_registers3 now sg13g2_buf_16, u_paybuf3/pay_rd_data[20]$_DFF_PN0_/CLK at 0.1069 ns
    eco: 1 clock pins of clknet_4_12_0_rx_tree_root_regs get a sg13g2_buf_8 of their own

Sign-off of that ECO result (``--only clocks,electrical,slack,routing,
antenna,parasitics``) passed all six (setup +0.464 ns, hold +0.086 ns). The
own checks ``core_clock`` (spread over the partitions 0.095 ns derated),
``flat_timing`` (worst hold +0.063 ns at fast), ``lane_skew`` and
``rx_clock`` (insertion 3.206 ns) then passed as well, but they read the
top's sign-off SPEF, and that was still the one of the top before the ECO
change (the partial run wrote its parasitics to a folder of its own), so
these figures mix the new netlist with the old parasitics; r24's own
checks below are the valid ones. The first form of the step stopped in
``detailed_placement`` (``DPL-0033``), since the resized cells were still
locked; they are now free to move.

.. image:: pictures/r23_carrier_routed.png
   :width: 60%

The picture shows r23's routed partition from its GDS; r24 builds the same
partition from the same scripts.

Release build r24
=================

Run r24 built commit cadc149 from a clean checkout with an empty build
folder. Its partition came out as r23's to the last digit (setup
+0.423229 ns, hold +0.052966 ns, power 18.7642 mW), and its routed top
picture equals that of r23's top after the ECO change. The recording run
wrote ``runs/signoff.csv``; the release runs then judged the same build::

    SIGNOFF PASS dlfa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1261 synth_cells=4490 die_area_um2=1.3229e+07 core_area_um2=1.3097e+07 cell_area_um2=1.6588e+05 wire_length_um=1.4087e+06 power_mw=82.264 period_ns=9.434 setup_slack_ns=0.46404 hold_slack_ns=0.085596 timed_endpoints=7900 exceptions=16 excepted_endpoints=2294 max_delays_ns=79.434
    SIGNOFF PASS dlfa_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run was started by hand on the build once ``make`` had
written the top's figures, while ``make``'s own checks were still running,
and ``make handoff`` after it. The ECO stage gave::

    eco: partition pin arrivals 1.2431 1.2794 1.3363 1.3151 ns, spread 0.0932 ns
    eco: leaf 0 takes sg13g2_buf_8, arrival 1.2964 ns
    eco: leaf 1 takes sg13g2_buf_8, arrival 1.3234 ns
    eco: partition pin arrivals after 1.2936 1.3234 1.3363 1.3151 ns, spread 0.0427 ns
    eco: 6 clock pins over 0.17 ns at slow
    eco: 1 clock pins of clknet_4_12_0_rx_tree_root_regs get a sg13g2_buf_8 of their own
    eco: 3 diodes at partition inputs and 30 beside partition output gates that had none so close

Figures of r24 (sign-off ``power``, ``ir`` and the own checks' logs):

=============================================  ==================  ==================
Figure                                         r24                 r20
=============================================  ==================  ==================
Partition power, clock power                   18.76, 6.78 mW      18.62, 6.64 mW
Block power (each partition at its own run)    82.26 mW            81.69 mW
Partition setup, hold (level sign-off)         +0.423, +0.053 ns   +0.420, +0.052 ns
Top setup, hold (level sign-off)               +0.464, +0.086 ns   +0.354, +0.071 ns
Static IR drop, partition and top              0.071%, 0.133%      0.070%, 0.136%
Utilization, partition                         51.51%              51.40%
``core_clk`` skew, flat, slow (nominal)        0.505 (0.253)       0.555 (0.305)
Skew inside a partition, slow                  0.389 (0.201)       0.416 (0.232)
Spread over the partition pins, slow           0.101 (0.034)       0.116 (0.049)
``core_clk`` insertion, slow                   3.435 (3.271)       3.434 (3.270)
``rx_clk`` insertion, slow                     3.322 (3.164)       3.294 (3.137)
Lane skew, worst, slow                         -0.412 ns           --
Flat timing, worst setup (shift, slow)         +0.552 ns           --
Flat timing, worst hold at fast                +0.053 ns (func)    -0.006 ns (shift)
Strict antenna deck, merged top GDS            no marker           20 markers
=============================================  ==================  ==================

The worst flat hold is at ``u_carrier0/u_bank_arb/u_bank0/u_macro/A_DIN[6]``
in functional mode and at a write queue entry's scan input inside
``u_carrier0`` in shift mode (+0.065 ns). ``make handoff`` wrote 16 files for the partition and 22 for the top, each
set with its checksum list, and its view checks passed.

.. image:: pictures/r24_top_routed.png
   :width: 40%

The picture shows r24's top after its ECO stage, from its merged GDS.
