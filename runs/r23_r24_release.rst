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
antenna,parasitics``) passed all six (setup +0.464 ns, hold +0.086 ns), and
the own checks ``core_clock`` (spread over the partitions 0.095 ns derated,
0.032 ns nominal; skew over every sink 0.478 ns), ``flat_timing`` (worst
hold +0.063 ns at fast, worst setup +0.679 ns in shift mode at slow),
``lane_skew`` and ``rx_clock`` (insertion 3.206 ns derated against 3.5)
passed. The first form of the step stopped in ``detailed_placement``
(``DPL-0033``), since the resized cells were still locked; they are now
free to move.

.. image:: pictures/r23_carrier_routed.png
   :width: 60%

The picture shows r23's routed partition from its GDS; r24 builds the same
partition from the same scripts.

Release build r24
=================

Run r24 started from a clean checkout of commit cadc149 with an empty build
folder. Its results are added here when its sign-off runs end; until then
it gives no figure.
