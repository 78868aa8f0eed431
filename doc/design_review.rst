.. ============================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ============================================================================

==================
Plan review record
==================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. A second
review of the plan followed. Each finding that held is listed below with its
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs. Where a run does
not exist yet, the entry says so.

1. First review
===============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The partition outline was sized from placed cell area, but 53% is
       counted on the routed database, where the clock tree, hold buffers and
       repair add 15 to 20%. Routed utilization would have been 56 to 57%.
     - high
     - Outline derived from the routed cell area of the first full pass,
       about 1.96 mm2 (1,716 x 1,144 um); the top follows at about
       2,520 x 5,040 um.
     - routed partition at 52.9%, run r02, and at 52.95% on the 1.5:1
       die, run r06
   * - D2
     - All 379 signal pins of the 512x32 payload macro lie on its long edge. A
       strip as wide as that edge must place it R0 or MX, so its pins face
       north or south; R90 would make its Metal4 supply pins parallel to the
       Metal5 straps.
     - medium
     - Payload macros R0 or MX, pin edge facing a band of strip logic that
       holds the read register and write logic.
     - floorplan check in CI; global route of the top without overflow, run
       r03
   * - D3
     - With a flop between the request register and the bank pins, the data
       lands at R+9 and the neighbor captures the previous request's bins.
     - medium
     - The R+1 request register drives the banks through the IFFT-first
       multiplexer; R+2 is the macro's own input latch.
     - ``test=ifft_conflict`` and every IFFT read of every run check an
       8-cycle latency; placed timing of the request-to-bank path
   * - D4
     - Only descriptors were double-buffered, so a zone table rewritten during
       a frame changed permutation mid-frame, and a swap after a partial load
       activated stale entries.
     - medium
     - Descriptors and zone table form one shadow set, swapped at frame start
       only after a commit; the new shadow starts invalid; a frame without a
       commit is sent empty and counted.
     - ``case=zone_change``
   * - D5
     - Resetting both sides of a payload buffer on a link reset broke the
       symbol in progress; a core reset in mid-frame handed over a half of
       mixed new and stale words.
     - high
     - Each side reset by its own domain; full and hold level flags; the link
       side writes only free halves and restarts at the next frame start.
     - ``test=rx_reset``, ``test=core_reset``
   * - D6
     - A half-ready bit without symbol identity shifted a carrier by one
       symbol for good after one lost frame.
     - high
     - The header carries the symbol number, kept with the half; stale halves
       are released, missing ones leave the symbol empty, both counted.
     - ``case=lost_frame``
   * - D7
     - Resetting both sides of the ring interface cut ring messages or wrote a
       wrong value to a wrong register.
     - medium
     - Each side reset by its own domain; the node keeps forwarding and
       answers not ready while the core is in reset.
     - ``test=ring_reset``, ``test=core_reset``
   * - D8
     - Back-to-back strobes starve the link, which cannot fill four 64-QAM
       halves in 1,400 cycles.
     - low
     - The symbol period (10,903 cycles) is stated; the workload strobes no
       faster than the link fills the halves; 1,400 cycles is strobe to
       ready.
     - ``case=workload``, figure ``symbol_cycles``
   * - D9
     - IFFT port delays taken from the clock pin ignore 2.2 ns of top
       insertion, so the flat path misses while the partition alone passes.
     - low
     - Core clock port delays at both levels count from the mean clock
       arrival at the port registers.
     - flat timing across the hierarchy, runs r03, r04 and r07: both modes
       pass at slow and fast in r04 and r07
   * - D10
     - The partition's ``test_mode`` input had no reader.
     - low
     - ``test_mode`` holds the bank enables off in shift mode.
     - structure check of the partition, runs r02 and r06; scan shift
       simulation through every chain, runs r03, r04 and r07
   * - D11
     - The bank read margin was given as 1.3 ns; Liberty and derates give
       about 1.5 ns.
     - low
     - Figure corrected; read data still goes straight into a flop beside the
       pins.
     - routed timing of the bank read paths, run r02 (+0.236 ns worst setup
       in the partition)

2. Second review
================

The cases of the second review are given in the following table. All four
held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Symbol numbers restart every frame. A half tagged with the last symbol
       of one frame, still present at symbol 1 of the next, looks early and
       blocks the carrier for a frame; reading every mismatch as stale instead
       discards a buffered next half after one lost frame.
     - high
     - A half is early only if its tag is one of the next two payload
       symbols, wrapping at the frame end; every other mismatch is released,
       repeatedly, until the presented half is current, early or absent.
     - ``case=stale_wrap`` (a last-symbol half released at symbol 1,
       a symbol-1 half kept at the last two symbols), ``case=lost_frame``,
       ``case=long_frame``. They fail on RTL that orders tags by number,
       releases every mismatch, releases only once, or does not wrap the
       window's second entry, run r08
   * - R2
     - A commit that lands after its frame has started leaves old descriptors
       valid in the shadow and later activates them with a shorter table, or
       activates a half-written set.
     - high
     - The commit carries its target frame number; a commit for a frame that
       has started is refused, counted, and invalidates every shadow
       descriptor.
     - ``case=zone_change`` (a 20-entry set refused, then a 3-entry set;
       a commit two frames ahead). It fails on RTL whose refused commit
       leaves the shadow valid, or that swaps whatever the target, run r08
   * - R3
     - An asynchronous link reset asserted near an ``rx_clk`` edge changes the
       payload macro's write address and enable inside its setup and hold
       window and can write into the half that the core side reads.
     - medium
     - Flops that drive payload macro pins on the link side use a reset that
       is asserted and released synchronously to ``rx_clk``.
     - own check ``reset_reach`` on the synthesized and final top: the link
       reset port reaches only its synchronizer's first stage. It fails on
       the plan's synchronizer with asynchronous assertion, run r08.
       ``test=rx_reset`` covers the function
   * - R4
     - A core reset between the ring node's sampling of the acknowledge and
       its capture of the read data returns cleared data as a good reply. A
       ring reset can change a write's address and data in the same way.
     - medium
     - Address, write data and read data crossing between ring and core are
       held in flops without reset, loaded before the request or acknowledge
       rises and kept until the handshake ends. The request enters the core
       domain as busy after a core reset, and the core side takes a request
       only once the settled level is high and any request raised before the
       reset has ended.
     - ``test=core_reset`` places a core reset at 306 offsets of ring reads,
       and fails on read-data flops with a reset (26 reads returned 0 as
       good). ``test=ring_reset`` does the same over 152 ring writes. Own
       check ``reset_reach``: the 84 crossing registers have no reset, which
       alone shows the request fields, since RTL simulation clears them all
       at once. Run r08. The access sweep of ``test=core_reset`` places a
       core reset of 1 to 16 cycles after the last byte of 48 ring writes and
       reads of registers that hold other than their reset value, and fails
       on a core side that takes a request again after the reset (the RTL
       before commit ba2b3bc)
