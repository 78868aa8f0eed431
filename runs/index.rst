.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

=========
Run table
=========

Each run that decided something is listed in the following table, with its
record. Slack figures are at the slow corner with 5% derates unless the record
says otherwise. Hold is the worst hold slack at the fast corner. A dash means
that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - dlfa_carrier
     - detailed placement
     - -2.193
     - -17.55
     - -0.37
     - --
     - --
     - 489,000
     - :doc:`r01_trial_placement`
   * - r01
     - dlfa_top
     - detailed placement
     - -2.980
     - -20.74
     - -0.64
     - --
     - --
     - 77,300 own logic
     - :doc:`r01_trial_placement`
   * - r02
     - dlfa_carrier
     - GDS, full sign-off
     - +0.236
     - 0.00
     - -0.003
     - 0
     - 0
     - 514,484
     - :doc:`r02_carrier_first_pass`
   * - r03
     - dlfa_top
     - GDS
     - +1.26
     - 0.00
     - --
     - 0
     - 0
     - --
     - :doc:`r03_top_first_pass`
   * - r04
     - dlfa_top
     - GDS, full sign-off
     - +0.487
     - 0.00
     - +0.082
     - 0
     - 0
     - 172,787
     - :doc:`r04_top_closure`
   * - r05
     - dlfa_carrier
     - GDS, full sign-off
     - +0.192
     - 0.00
     - +0.065
     - 0
     - 0
     - 514,092
     - :doc:`r05_clean_rebuild`
   * - r05
     - dlfa_top
     - GDS, full sign-off
     - +0.571
     - 0.00
     - +0.050
     - 0
     - 0
     - 173,019
     - :doc:`r05_clean_rebuild`
   * - r06
     - dlfa_carrier
     - GDS, full sign-off
     - +0.605
     - 0.00
     - +0.062
     - 0
     - 0
     - 512,218
     - :doc:`r06_final_outline`
   * - r06
     - dlfa_top
     - GDS, full sign-off
     - +0.547
     - 0.00
     - +0.042
     - 0
     - 0
     - 171,878
     - :doc:`r06_final_outline`
   * - r07
     - dlfa_top
     - ECO on r06, full sign-off
     - +0.547
     - 0.00
     - +0.045
     - 0
     - 0
     - 172,052
     - :doc:`r06_final_outline`
   * - r08
     - both
     - bench and own checks, no layout
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r08_review_cases`
   * - r09
     - dlfa_carrier
     - GDS, full sign-off
     - +0.605
     - 0.00
     - +0.062
     - 0
     - 0
     - 512,218
     - :doc:`r09_clean_head`
   * - r09
     - dlfa_top
     - GDS, ECO, full sign-off
     - +0.547
     - 0.00
     - +0.045
     - 0
     - 0
     - 172,052
     - :doc:`r09_clean_head`
   * - r10
     - dlfa_carrier
     - GDS, full sign-off, own checks under OCV
     - +0.605
     - 0.00
     - +0.062
     - 0
     - 0
     - 512,218
     - :doc:`r10_ocv_figures`
   * - r10
     - dlfa_top
     - GDS, ECO, full sign-off, own checks under OCV
     - +0.547
     - 0.00
     - +0.045
     - 0
     - 0
     - 172,052
     - :doc:`r10_ocv_figures`
   * - r11a
     - dlfa_carrier
     - GDS, trial, no sign-off
     - --
     - --
     - --
     - --
     - --
     - 513,475
     - :doc:`r11_clock_trials`
   * - r11b
     - dlfa_top
     - GDS, trial, no ECO, no sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r11_clock_trials`
   * - r11c
     - dlfa_carrier
     - GDS, trial, no sign-off
     - --
     - --
     - --
     - --
     - --
     - 513,049
     - :doc:`r11_clock_trials`
   * - r12
     - dlfa_carrier
     - GDS, full sign-off with release bars, SIGNOFF FAIL (clocks)
     - +0.615
     - 0.00
     - +0.073
     - 0
     - 0
     - 513,049
     - :doc:`r12_release`
   * - r12
     - dlfa_top
     - GDS, ECO, full sign-off with release bars, SIGNOFF FAIL (antenna, electrical, levels, record)
     - +0.418
     - 0.00
     - +0.105
     - 0
     - 0
     - 175,658
     - :doc:`r12_release`
   * - r13
     - dlfa_top
     - ECO stage on a copy of r12's top, antenna, routing and electrical checks
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r12_release`
   * - r15a
     - dlfa_top
     - global route on a copy of r12's top, clock nets on Metal5 and TopMetal1; stopped, not converging
     - --
     - --
     - --
     - not converged
     - --
     - --
     - :doc:`r15_spine_trials`
   * - r15b
     - dlfa_top
     - global route on a copy of r12's top, spine nets on a wide rule; GRT-0116 after hold repair
     - --
     - --
     - --
     - 0, then congestion
     - --
     - --
     - :doc:`r15_spine_trials`
   * - r14
     - dlfa_carrier
     - GDS from a clean checkout, full sign-off with release bars, SIGNOFF PASS
     - +0.600
     - 0.00
     - +0.074
     - 0
     - 0
     - 513,152
     - :doc:`r14_release`
   * - r14
     - dlfa_top
     - GDS, ECO (commit 361de47), full sign-off with release bars
     - +0.497
     - 0.00
     - +0.092
     - 0
     - 0
     - 177,525
     - :doc:`r14_release`
   * - r16
     - dlfa_top
     - ECO stage with slew repair on a copy of r14's routed top; electrical, antenna, slack and routing checks
     - +0.496
     - --
     - +0.095
     - --
     - 0
     - --
     - :doc:`r14_release`
   * - r17
     - dlfa_carrier, dlfa_top
     - clock tree stage on placed copies, buffer lists and balance step
     - +0.253 (h4)
     - 0.00
     - --
     - --
     - --
     - --
     - :doc:`r17_tree_trials`
   * - r18
     - dlfa_carrier
     - GDS from a clean checkout (commit 57cb9f1), recording sign-off run and own checks
     - +0.387
     - 0.00
     - +0.047
     - 0
     - --
     - 473,544
     - :doc:`r20_release`
   * - r18
     - dlfa_top
     - GDS and ECO, recording sign-off run and own checks (core_clock failed)
     - +0.300
     - 0.00
     - +0.022
     - 0
     - --
     - 164,940
     - :doc:`r20_release`
   * - r19
     - dlfa_carrier
     - GDS from a clean checkout (commit 9932e67), release sign-off run, electrical failed on one pin
     - +0.451
     - 0.00
     - +0.053
     - 0
     - 0
     - 480,716
     - :doc:`r20_release`
   * - r19
     - dlfa_top
     - GDS and ECO, release sign-off run (levels and record failed)
     - +0.245
     - 0.00
     - +0.031
     - 0
     - 0
     - 163,864
     - :doc:`r20_release`
   * - r20
     - dlfa_carrier
     - GDS from a clean checkout (commit 1e74c6c), release sign-off run, SIGNOFF PASS
     - +0.420
     - 0.00
     - +0.052
     - 0
     - 0
     - 480,883
     - :doc:`r20_release`
   * - r20
     - dlfa_top
     - GDS and ECO, release sign-off run, SIGNOFF PASS
     - +0.354
     - 0.00
     - +0.071
     - 0
     - 0
     - 164,528
     - :doc:`r20_release`
   * - r21
     - both
     - GDS and ECO from a clean checkout (commit a2ed51c), recording runs; no release verdict, build lost
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r21_r22_release`
   * - r22
     - dlfa_carrier
     - GDS from a clean checkout (commit 880df38), release sign-off run, SIGNOFF FAIL (electrical)
     - +0.430
     - --
     - +0.057
     - 0
     - --
     - 483,130
     - :doc:`r21_r22_release`
   * - r22
     - dlfa_top
     - global route, stopped with congestion after hold repair
     - --
     - --
     - --
     - GRT-0116
     - --
     - --
     - :doc:`r21_r22_release`
   * - r23
     - dlfa_carrier
     - GDS (commit ca7c6b0, working checkout, empty build), full sign-off, SIGNOFF PASS
     - +0.423
     - --
     - +0.053
     - 0
     - 0
     - 483,150
     - :doc:`r23_r24_release`
   * - r23
     - dlfa_top
     - GDS and ECO stage of commit cadc149; sign-off of clocks, electrical, slack, routing, antenna, parasitics pass
     - +0.464
     - --
     - +0.086
     - 0
     - --
     - --
     - :doc:`r23_r24_release`
   * - r24
     - dlfa_carrier
     - GDS from a clean checkout (commit cadc149), release sign-off, SIGNOFF PASS (release 1.2)
     - +0.423
     - 0.00
     - +0.053
     - 0
     - 0
     - 483,148
     - :doc:`r23_r24_release`
   * - r24
     - dlfa_top
     - GDS and ECO stage from a clean checkout (commit cadc149), release sign-off, SIGNOFF PASS (release 1.2)
     - +0.464
     - 0.00
     - +0.086
     - 0
     - 0
     - 165,880
     - :doc:`r23_r24_release`
   * - r25
     - dlfa_carrier
     - global route, stopped (EST-0104 in the slew hook)
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r25_r30_release`
   * - r26
     - dlfa_top
     - GDS and ECO stage (commit 63694ea), release sign-off PASS, own core_clock failed
     - +0.280
     - 0.00
     - +0.035
     - 0
     - 0
     - 168,920
     - :doc:`r25_r30_release`
   * - r28
     - dlfa_carrier
     - fill step, crashed after the clock hook
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`r25_r30_release`
   * - r29
     - dlfa_carrier
     - GDS from a clean checkout (commit fa0473f), release sign-off PASS
     - +0.437
     - 0.00
     - +0.041
     - 0
     - 0
     - 478,581
     - :doc:`r25_r30_release`
   * - r30
     - dlfa_top
     - r29's build with the ECO change (commit 3c36edc), release sign-off PASS (release 1.3), every own check passes
     - +0.288
     - 0.00
     - +0.055
     - 0
     - 0
     - 166,190
     - :doc:`r25_r30_release`
