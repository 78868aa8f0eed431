.. ============================================================================
.. r09_clean_head.rst : make signoff from a clean checkout, ECO included
.. ============================================================================

===============================================================
r09: make signoff from a clean checkout, the ECO stage included
===============================================================

Run r09 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 4d2d861 with an empty build folder. It runs both levels to GDS,
the top's scripted ECO stage, the full sign-off of each level with its
figures recorded, and ``make -k own``, as one command. It ended with exit
status 0 after 151 minutes 39 seconds::

    SIGNOFF PASS dlfa_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dlfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    OWN PASS lane_skew
    OWN PASS rx_clock
    OWN PASS core_clock
    OWN PASS flat_timing
    OWN PASS utilization
    OWN PASS scan_shift
    OWN PASS reset_reach

Since r06, the flow has moved the ECO script out of ``flow/scripts`` and
changed a comment in the partition's configuration, and the bench and the own
checks have grown (run r08). No flow input that reaches a result changed. The
partition's final netlist is byte-identical to r06's, the top's figures equal
r07's, and ``runs/signoff.csv`` was rewritten with the same values. The
bench's new sweeps and cases ran in both sign-off runs: 15 of 15 bench items
at the partition and 18 of 18 at the top, with 22.3 s and 24.4 s of
simulation.

Figures
=======

The main figures are given in the following table. Lane skew reads -0.344 ns
at slow here against -0.336 ns in r07. The check read sign-off's SPEF here
and parasitics from OpenRCX in r07, as its reports state::

    Lane skew at slow, parasitics from signoff SPEF (build/signoff/dlfa_top/parasitics/slow_1p08V_125C.spef)
    Worst -0.344 ns (rx_data[0] fall), limit 0.600 ns

===============================  ==================  ==================
Figure                           r09                 Limit
===============================  ==================  ==================
Partition setup, slow            +0.605 ns           0
Partition hold, fast             +0.062 ns           0
Partition utilization            52.95%              53%
Partition power                  33.17 mW            --
Top setup, slow                  +0.547 ns (shift)   0
Top hold, fast                   +0.045 ns           0
Top static IR drop               0.237%              1.5%
Lane skew, worst                 -0.344 ns (slow)    ±0.6 ns
rx_clk insertion, spread         2.970 ns, 0.098 ns  3.5 ns, 0.5 ns
core_clk insertion, skew, flat   3.036 ns, 0.734 ns  5.1 ns, 0.8 ns
Flat setup, worst                +0.470 ns           0
Flat hold, worst                 +0.043 ns           0
Channels                         29.82 um            30 um
Scan shift, 8 chains             2,456 to 2,506      all shift
Mutants caught, partition        26 of 30, 18 of 20  26 of 30, 14 of 20
Mutants caught, top              29 of 30, 19 of 20  26 of 30, 14 of 20
===============================  ==================  ==================

The mutants that survive are the same as in r06 and r07. At the partition
they are three lost resets and an SRAM read enable, and among the control
mutants a bit of the payload quiet counter and the condition that loads the
wanted symbol. At the top they are two SRAM enables. The new bench checks
caught none of them.

Routed layouts
==============

.. image:: pictures/r09_carrier_routed.png

.. image:: pictures/r09_top_routed.png

After the run
=============

In the same checkout, ``make own-faults`` ran every own check on its bad
input, and each failed as it must (6 minutes 24 seconds)::

    caught  reset_reach: OWN FAIL reset_reach: rx_rst_n reaches 2 register data pins, 1 expected;
      rx_rst_n reaches 1 asynchronous reset or set pins; rx_rst_n reaches 2 payload macro pins
    caught  reset_reach: OWN FAIL reset_reach: 1 crossing register reset pins not held by a tie cell;
      83 crossing register reset pins held, 84 expected
    faults: every check failed on its bad input

``make handoff`` then wrote the views of both levels from the signed-off
databases, each corner's Liberty from its own session. The partition's
``sym_ready`` clock-to-output at the first table point reads 1.876 ns in the
slow view and 0.854 ns in the fast one.
