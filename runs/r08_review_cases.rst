.. ============================================================================
.. r08_review_cases.rst : directed checks for review cases R1 to R4
.. ============================================================================

==============================================
r08: directed checks for review cases R1 to R4
==============================================

The four cases of the second review (R1 to R4 in the review record) were
already met by the frozen RTL. Run r08 adds a check for each, runs it on the
design as it stands, and runs it again on a copy of the RTL with the plan's
behaviour put back, where it must fail. The RTL in ``rtl/`` did not change.
The checks are in commits 37482b7, bc17e90 and f2efa31.

Checks added
============

The checks are given in the following table.

==========  ==============================================================
Case        Check
==========  ==============================================================
R1          ``case=stale_wrap``: carrier 0 loses the frames of symbols 5
            and 6 (``FRAME_SYMBOLS`` 7) while symbol 1 of the next frame is
            presented, which must be kept as early at symbols 5 and 6
R2          ``case=zone_change``: a 20-entry set committed for the frame
            in progress (refused, shadow invalid), then a 3-entry set for
            the next frame; a commit written two frames ahead
R3          own check ``reset_reach`` on the top's netlist, in CI on the
            synthesized one: ``rx_rst_n`` reaches exactly one register data
            pin and no reset, set or payload macro pin
R4          ``test=core_reset``: a 28.3 ns core reset at 306 offsets of a
            ring read; ``test=ring_reset``: a 120 ns ring reset at 152
            offsets of a ring write; ``reset_reach``: the 84 registers that
            cross between ring and core have no reset
==========  ==============================================================

On the design as it stands, every bench run of both levels ends in BENCH PASS
(``signoff run --only lock,design,bench``), with 20.8 s of simulation at the
top and 21.9 s at the partition against the limit of 40 s. The sweeps give::

    core_reset: 306 ring reads with a 28.3 ns core reset 0 to 1250.5 ns after
      the first request byte, step 4.1 ns: 200 completed, 106 not ready
    ring_reset: 152 ring writes with a 120.0 ns ring reset 0 to 1253.3 ns after
      the first request byte, step 8.3 ns: 52 kept the old value, 100 took the
      new one, 13 replied before the reset

``reset_reach`` passes on the synthesized top and on the final top of run
r07 (one data pin, one path blocked by ``test_mode``, 84 reset pins held by
tie cells).

The plan's behaviour put back
=============================

Each line of the following table is one edit to a scratch copy of the RTL,
checked by the top's bench (``signoff run signoff/dlfa_top.toml --only
lock,design,bench``) or, for R3 and R4, by ``reset_reach`` on the copy's
synthesized top. None of these edits is in the repository.

====  =================================================  ===============================================
Case  Edit                                               Result
====  =================================================  ===============================================
R1    a half is early when its tag is above the symbol   fails: ``stale_wrap``, ``long_frame``
R1    every mismatch is stale                            fails: ``stale_wrap``, ``lost_frame``,
                                                         ``long_frame``
R1    one stale release, then the symbol is missing      fails: ``stale_wrap``, ``lost_frame``
R1    the window's second entry does not wrap            passed before f2efa31; fails: ``stale_wrap``
R2    a refused commit leaves the shadow valid           fails: ``zone_change``, ``strobe_overrun``
R2    a pending commit swaps whatever its target         passed before f2efa31; fails: ``zone_change``
R3    link reset synchronizer asserted asynchronously    ``reset_reach`` fails: 403 data pins, 18 reset
                                                         pins reached
R4    ring node's read data cleared by the core reset    fails: ``test=core_reset``, 26 reads;
                                                         ``reset_reach`` fails: 32 reset pins
R4    request fields cleared by the ring reset           bench passes; ``reset_reach`` fails: 52 reset
                                                         pins
====  =================================================  ===============================================

Some lines from the failing runs::

    ERROR ... core_reset: reset 610.9 ns into a read of unit 4, status 0 data
      00000000, expected not ready or d1fa0100
    ERROR ... carrier 0 symbol 1 slot 2 bin 276 expected 16a116a1 got 00000000
    ERROR ... ring read unit 0 address 02 got 00080007 expected 00080107
    OWN FAIL link_reset: rx_rst_n reaches 403 register data pins, 1 expected;
      rx_rst_n reaches 18 asynchronous reset or set pins

The check was named ``link_reset`` when the R3 line was run, and covered the
link reset alone.

What is not shown
=================

RTL simulation clears every request field at once, and the partition copies
them within three core cycles of the request, before a ring edge can change
them. The bench therefore cannot show a ring reset that clears them, and
that edit passed it. ``reset_reach`` shows it on the netlist. The setup and
hold window at a macro pin is not simulated for R3 either. The check is
structural and relies on timing of the synchronized reset by sign-off.
