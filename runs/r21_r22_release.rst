.. ============================================================================
.. r21_r22_release.rst : release 1.2 rebuilt for the two open own checks
.. ============================================================================

=====================================
r21 and r22: release 1.2 rebuilt
=====================================

Run r20 built release 1.2 with SIGNOFF PASS at both levels, but two own
checks failed: flat hold in shift mode at the fast corner (-0.006 ns on
three IFFT address inputs) and the strict antenna deck (20 markers inside
the partition's banks). Runs r21 and r22 each built one commit from a clean
checkout with an empty build folder, as r20 did::

    make -j2 signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,slack,exceptions,constrained,bench,sdc,parasitics,goals"

with ORFS at eight threads a level. The RTL, the constraints and the bench
are release 1.2's.

Flat hold: derates in the partition's views
===========================================

The top reads each partition as its timing view, written by
``write_timing_model``. The top's sign-off read hold +0.10 ns at the
partition's ``ifft_addr[3]`` in shift mode at fast in r20, where the own
check through both netlists read -0.006 ns. ``write_timing_model`` leaves
the constraints' timing derates (5% early and late) out of the model, and
the top derates the model's clock-to-output arcs, which are cell delays,
but not its setup and hold constraints, which are checks; so the derates on
the clock and data paths inside the partition were lost at its inputs.

Commit a2ed51c moves each input's setup and hold constraints by the slack
that the derates take from its worst path inside the level, as found by the
timer with and without the derates (``flow/scripts/write_views.tcl``). On
r20's partition database the fast view's hold constraints rose by 0.078 to
0.098 ns and its setup constraints by 0.078 to 0.123 ns. The step stops
with an error if a move comes out negative; run on a constraint file with
the derates inverted (early 1.05, late 0.95) it stopped with ``FLW-0944``,
as it should.

In r21 the largest moves were, setup and hold:

==========  ==================  ==================
View        Setup               Hold
==========  ==================  ==================
fast        0.1228 ns           0.0952 ns
typical     0.1804 ns           0.1381 ns
slow        0.2802 ns           0.2093 ns
==========  ==================  ==================

and the top's own views moved 76 setup and 73 hold constraints (at most
0.159 and 0.157 ns).

Strict antenna: the bank pins
=============================

In r20 the strict deck found two kinds of marker inside the banks: a row
address register of bank 1 at 233.6 (Ant.b_Metal4) and a column register of
bank 0 beside ``A_DIN[0]`` at 200.4 (Ant.b_Metal2). Three trials ran on a
copy of r20's tree stage, with ORFS in a scratch folder, the partition's
routing hook changed, and the strict deck run on the trial's GDS directly.

- a1: a diode also on each BIST tie input (which was a wrong reading of the
  first marker) and on each data and mask pin whose net spans over 120 um
  (400 um before): 176 diodes. The data-pin marker was gone; 8 markers were
  left, all behind ``A_ADDR[4]`` of bank 1 (233.4). That net leaves the pin
  on Metal2 and Metal3, runs 170 um on Metal4, and reaches its driver and
  its diode, 19 um from the pin, only through Metal5, so the deck counts
  neither. The clock trim on global routes added 213 subtree buffers and
  539 single pins.
- a2: Metal4 and Metal5 closed in a 30 um strip along each bank's whole pin
  edge, and no BIST tie diodes (116 diodes). The clock trim added 162
  subtree buffers and 944 single pins, more clock power than a1; stopped
  after the tree stage.
- a3: Metal4 closed only in the spans in front of pins with a diode, 30 um
  deep from the bank's edge, each reaching from the pin to its diode and
  3 um past both, merged where they meet (66 spans), and opened again after
  routing. The clock trim gave a1's figures (213 and 539), global routing
  the same resources, and detailed routing ended with no violation. The
  strict deck was started on its GDS, but the machine was replaced before
  its result was read, so a3's antenna result is not known.

Commit a2ed51c held a1's diodes; commit c54c364 removed the BIST tie diodes
and added a3's spans.

r21: commit a2ed51c
===================

Run r21 built the derated views and a1's diodes. Both levels' recording runs
ended as expected with ``--only``, and the partition's release run was
stopped before its end, so r21 has no release verdict. Its build was lost
with the machine; the figures below are those read from it before then.

The own checks::

    OWN PASS lane_skew
    OWN PASS rx_clock
    OWN PASS core_clock
    OWN PASS flat_timing
    OWN PASS utilization
    OWN PASS scan_shift
    OWN PASS reset_reach
    OWN FAIL antenna: 18 markers break the deck's limit, worst ratio 262.0 (Ant.b_Metal3, limit 200)

Flat timing, worst slack through both netlists:

============  ====================  ====================
Mode          Setup, slow           Hold, fast
============  ====================  ====================
func          +0.940 ns             +0.036 ns
shift         +0.479 ns             +0.056 ns
============  ====================  ====================

The worst antenna marker was new: the partition's input hold buffer
``hold12028`` (``sg13g2_dlygate4sd3_1``) in ``u_carrier3`` only, at
788.85, 674.28 in the top, near the partition pins ``sym_frame`` and
``sym_ready``, at 262.0 on Metal3 with the top's wire to the pin counted
in. The top placed 411 hold buffers after global route (392 in r20): the
derated views raised the partition's input hold constraints, and the top's
hold repair puts its buffer between a net's driver and the partition input,
while the diode that the routing script had placed at that input stays on
the driver's side. The other markers were a1's, behind ``A_ADDR[4]`` of
bank 1 (233.36).

Commit 880df38 makes the top's ECO stage add a diode at each partition
input that has none on its net within 30 um, and beside each gate of a
partition output net that has none within 20 um (it was tried on a small
database made for the purpose, where it placed one diode at a partition
input left without one and one beside a far gate, and none beside a gate
with a diode 5 um away).

r22: commit 880df38
===================

Run r22 built commit 880df38 (a3's Metal4 spans, no BIST tie diodes, and
the top's new ECO diodes) from a clean checkout with an empty build folder,
started at 11:24. The partition's routing hook placed 116 diodes and
closed Metal4 in 66 spans; the clock trim on global routes added 174
subtree buffers and 881 single pins (r20: 263 and 396), with no overflow::

    carrier_route: 116 diodes beside the bank address, control and long data pins
    carrier_route: Metal4 closed in 66 spans of 30.0 um in front of the bank pins with diodes
    clock trim: 174 subtree buffers, 881 single registers, sinks 2.174 to 2.336 ns at the slow corner

The partition's recording run gave setup +0.430 ns at slow, hold +0.057 ns
at fast and ``power_mw`` 18.76. Its release run on the same build failed
on one pin::

    FAIL  electrical   17 of 19 items passed, 58 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_arb/u_bank0/u_macro/A_ADDR[1] 0.6147 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank_arb/u_bank0/u_macro/A_ADDR[1] 0.6147 ns (at most 0.5952)
    SIGNOFF FAIL dlfa_carrier (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

With Metal4 closed in front of the pin, the address net takes a longer run
on Metal2 and Metal3 to its pin; the driver was sized on the flow's
estimates, and no step repairs slew on the extracted routes in the
partition. This was not mended in this build.

The strict deck, run directly on the partition's GDS (``dlfa_carrier``
as top cell, four threads, deep mode), found no marker, where the same kind of run on a1's GDS had 8.

The top's flow stopped in global routing. After its routing script had
placed 1,133 diodes at the partitions' pins and 96 at the payload macros'
and the first global route had no overflow, the hold repair found 377
endpoints, nearly all the ``ifft_data`` outputs, and inserted 378 buffers,
and the incremental global route then ended in congestion::

    [INFO RSZ-0032] Inserted 378 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's stages up to that point and its scripts are those of r21, where
the same step passed with 411 hold buffers; the partition's views differ
because its routes did. The incremental route stopped before it wrote its
congestion report (``congestion_post_repair_timing.rpt`` is missing), and
the congestion was not looked at in the GUI before the session ended, so
its place and cause are not known. The top's new ECO diodes were therefore
not built, and r22 gives no top figures, no own checks and no release.

.. image:: pictures/r22_carrier_routed.png
   :width: 60%

The picture shows r22's routed partition from its GDS.

What stands after r22
=====================

Release 1.2 stays run r20. For the next build:

- the bank address nets behind the closed Metal4 spans need a slew repair on
  extracted routes, or a narrower span, before the partition passes
  ``electrical``;
- the top's congestion after its hold repair must be read on r22's global
  route database (``5_1_grt`` of the top), which is lost with this
  session's build unless remade;
- the top's ECO diodes at partition inputs (commit 880df38) are unbuilt.
