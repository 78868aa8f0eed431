.. ============================================================================
.. integration.rst : hand-off views and integration notes for the chip
.. ============================================================================

=============================
Ebetsu-DLFA integration notes
=============================

Ebetsu-DLFA is delivered to the chip as one hard block, ``dlfa_top``, of
2,571.84 x 5,143.68 um in IHP SG13G2. It holds four instances of the hardened
partition ``dlfa_carrier`` (``u_carrier0`` to ``u_carrier3``) and four
RM_IHPSG13_2P_512x32_c2_bm_bist payload buffers, and each partition holds four
RM_IHPSG13_1P_1024x32_c2_bm_bist symbol banks, 20 SRAM macros in all. Its
function is defined in *Ebetsu-DLFA downlink frame assembler* and its ports
and registers in *Ebetsu-DLFA interface*. Release 1.1 is the layout of run
r14, which passes sign-off with the release bars at both levels, and every
check of the project's own (section 8). Release 1.0 (run r12) was not signed
off. Release 1.2 gates the bank write queues and builds the clock trees from
small buffers, which lowers the power (section 3.3) and moves the clock
insertion (section 4.2). It is the layout of run r24 (commit cadc149),
which passes sign-off with the release bars at both levels and every check
of the project's own; its partition clock power misses its target (section
8). Its first build, run r20, passed sign-off but missed two own checks.
Its hand-off set was made by ``make handoff`` from run r24's build; the
figures of section 1 that name run r14 are release 1.1's.

The chip places and routes ``dlfa_top`` alone. The partition's views are
delivered so that the block can be timed flat through the hierarchy.


1. Hand-off views
=================

1.1 Files
---------

``make handoff`` writes one folder for each level, ``build/handoff/dlfa_carrier``
and ``build/handoff/dlfa_top``, from the signed-off databases, the top's after
its ECO stage. The files are listed in the following table, in which LEVEL
stands for the folder's name.

===============================  ==========  ==================================================
File                             Set         Contents
===============================  ==========  ==================================================
``LEVEL.gds``                    both        layout. The top's has the partitions and both
                                             SRAM macros merged in
``LEVEL.lef``                    both        abstract, each occupied layer obstructed over the
                                             whole outline
``LEVEL_slow.lib``               both        timing model at 1.08 V, 125 C
``LEVEL_typ.lib``                both        timing model at 1.20 V, 25 C
``LEVEL_fast.lib``               both        timing model at 1.32 V, -40 C (SRAMs at -55 C)
``LEVEL.v``                      both        sign-off netlist, antenna diodes included.
                                             The top's instantiates ``dlfa_carrier``
                                             and the SRAMs by name
``LEVEL_nominal.spef``           both        parasitics of the flow's extraction, nominal rules
``LEVEL_slow.spef``              both        sign-off parasitics, slow corner, maximum RC
``LEVEL_fast.spef``              both        sign-off parasitics, fast corner, minimum RC
``LEVEL_func_slow.sdc``          both        functional mode constraints, slow corner
``LEVEL_func_fast.sdc``          both        functional mode constraints, fast corner
``LEVEL_shift_slow.sdc``         both        shift mode constraints, slow corner
``LEVEL_shift_fast.sdc``         both        shift mode constraints, fast corner
``LEVEL_func_source.sdc``        both        committed functional mode constraints
``LEVEL_shift_source.sdc``       both        committed shift mode constraints
``reports/lane_skew_slow.rpt``   dlfa_top    own check ``lane_skew``, slow corner
``reports/lane_skew_fast.rpt``   dlfa_top    own check ``lane_skew``, fast corner
``reports/rx_clock_slow.rpt``    dlfa_top    own check ``rx_clock``, slow corner
``reports/rx_clock_fast.rpt``    dlfa_top    own check ``rx_clock``, fast corner
``reports/core_clock_slow.rpt``  dlfa_top    own check ``core_clock``, flat, slow corner
``reports/core_clock_fast.rpt``  dlfa_top    own check ``core_clock``, flat, fast corner
``README.txt``                   both        each file with its contents, and the revision
                                             that wrote the set
``SHA256SUMS``                   both        SHA-256 sum of each other file of the set
===============================  ==========  ==================================================

1.2 How the views are made
--------------------------

Each Liberty file is written by ``write_timing_model`` from the routed
database of its level, with the flow's extraction (``6_final.spef``) and
the level's functional constraints, in a session that holds one corner
alone. With several corners loaded, the model would take the slow corner's
clock-to-output at each corner and hide hold misses. The constraints are read
without their driving cells, because the model would count the clock port's
driving cell into every arc. Clocks are propagated through the built tree
from a source latency of zero, and each model gives its tree's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``.

``write_timing_model`` leaves the constraints' timing derates (5% early and
late) out of the model. A level that reads the model derates its
clock-to-output arcs, which are cell delays, but not its setup and hold
constraints, which are checks, so the derates on the clock and data paths
inside the block would be lost at its inputs. From run r21 on, each input's
setup and hold constraints are moved by the slack that the derates take
from its worst path inside the level: the timer finds the worst setup and
hold slack of each input with the derates and again without them, and adds
the difference to the constraint's values at every corner. In run r20,
made without this, the top read hold +0.10 ns at the partition's
``ifft_addr[3]`` in shift mode at fast, where flat timing through both
netlists read -0.006 ns; on r20's partition database the step raises the
fast view's hold constraints by 0.078 to 0.098 ns. A chip that reads these
views need not derate their checks again. The flow extracts with
the kit's one set of nominal rules (``LEVEL_nominal.spef``), so the slow and
fast models carry nominal wires, while ``LEVEL_slow.spef`` and
``LEVEL_fast.spef`` are the sign-off extractions at maximum and minimum RC.
In run r09 the partition's ``sym_ready`` clock-to-output at the first table
point was 1.876 ns in the slow view and 0.854 ns in the fast one.

The partition's LEF and Liberty are its abstract. The top's timing models are
built over the partition's models, so a figure that they give for a path
into or out of a partition is an estimate.

Each SPEF covers the nets of its level. A flat analysis links the top's
netlist over the partition's, reads the top's SPEF, and reads the partition's
SPEF once for each instance (``read_spef -path u_carrier0`` and so on), as the
flat checks of *Own sign-off checks* do.

The constraints named by corner are written by OpenSTA from the committed
constraints of each mode, on the final layout with the sign-off parasitics of
that corner and propagated clocks, and need no sign-off installation. A port
delay that counts from the mean clock arrival names a register's clock pin
inside the level (``-reference_pin``), so the level's netlist must be loaded
with these files. The committed constraints (the ``_source.sdc`` files) read
the sign-off installation's procedures and are given for reference.

The reports are the unfiltered logs of the own checks at each corner, each
ending with its OWN PASS or OWN FAIL verdict. ``make handoff`` stops when the
GDS lacks the drawn layout of a macro, when a written constraints file names a
sign-off procedure or lacks a clock or the port delays of its source, when a
parasitics file or report is older than the database that it belongs to, or
when the netlist, a SPEF and a written constraints file of one corner give any
warning when read together in plain sta. The netlist is the sign-off's own
export, because the flow's ``6_final.v`` leaves out the antenna diodes that
the SPEF names.

1.3 Checks
----------

The checks of each view are given in the following table. The ``signoff``
command ran its checks at each level in runs r10, r12 and r14, and the own checks
ran on the same databases. The top's sign-off times each partition by its Liberty, so
flat timing through the hierarchy is left to the own checks.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - View
     - Checked by
     - Not checked
   * - GDS
     - ``drc`` with the kit's deck and ``lvs`` against the database, at each
       level. Both first hold the GDS to the database. The own ``antenna``
       check, a stricter form of the kit's antenna deck, on the top's merged
       GDS.
     - At the top, ``drc`` and ``lvs`` treat the partitions and the payload
       macros as black boxes. The partition passed both on the same GDS in
       its sign-off run, and the payload macro is the kit's. The top's
       ``drc`` ran without the kit's density rules.
   * - LEF
     - The partition's, by the top's ``macros`` check against the layout it
       was made with and against the partition's Liberty and RTL.
     - The antenna values on the partition's pins (the gate and diffusion
       area of the cell pins on each pin's net inside the partition, summed
       from the standard-cell LEF when the views are written) are not held
       to the layout by any check. The top's LEF has no level above it and
       was not checked.
   * - Liberty
     - The partition's, by the top's ``slack``, ``clocks`` and
       ``electrical`` checks in both modes at slow and fast, and by its
       ``corners`` check, which fails when the fast view carries the slow
       corner's clock-to-output.
     - The models against the layouts that they stand for, which sign-off
       does not judge. The top's models were not checked.
   * - Netlist
     - ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim`` at
       each level. The own checks ``scan_shift`` and ``reset_reach`` on the
       top's.
     - --
   * - SPEF
     - ``parasitics``, then ``slack``, ``clocks`` and ``electrical`` at each
       level. The own checks ``flat_timing`` and ``core_clock`` on both levels
       linked, and ``lane_skew`` and ``rx_clock`` on the top.
     - The top's sign-off does not read the partition's SPEF.
   * - SDC
     - ``sdc``, ``constrained`` and ``exceptions``, and the timing checks in
       both modes at slow and fast.
     - --
   * - Reports
     - Written by the own checks ``lane_skew``, ``rx_clock`` and
       ``core_clock``.
     - --

The partition's abstract LEF gives each signal pin the antenna gate and
diffusion area of the cell pins on its net inside the partition, summed from
the standard-cell LEF when the views are written. The top's ``antenna``
check and the top's router read them, so the gates behind a partition's
inputs are judged at the top (in release 1.0 the check noted those inputs as
unchecked). The SRAM macros' LEFs still give their pins no gate area. The top
places an antenna diode beside each partition input and beside each gate that
a partition output drives, and its ECO stage adds one where the top's wire
repair split such a net; each level places one beside every address and
control pin of its SRAM macros, and the partition beside the bank data and
mask pins whose nets span over 120 um (400 um up to run r20). The strict
deck below counts a diode only through the metals that join it to the gate,
so from run r22 on the partition's router keeps Metal4 out of the span in
front of each bank pin that has a diode, 30 um deep from the bank's edge
and reaching from the pin to its diode and 3 um past both: such a net
leaves its pin on Metal2 and Metal3 and meets its diode there; from run
r23 on, the driver of each bank input whose slew on the final global routes
is over 80% of the bank's limit is sized up, since those detours raised
bank 0's address slew over its limit in r22. Since run r22 the top's ECO
stage counts a partition net as protected only where one
of its diodes lies within 30 um of the partition input or 20 um of the gate
that a partition output drives, and adds one where none is so close: the
top's hold repair, which runs after its routing script has placed the
diodes, moves the partition input to a new net and leaves the diode behind. The own ``antenna`` check runs a stricter form of
the kit's antenna deck on the top's merged GDS, in which a driver's diffusion
counts only through the metal that joins it and never as a diode for the
whole net. Its figures for this release are in section 8.

The ``power`` check leaves out glitch power. Figures that rest on the
partition's abstract are marked as estimates in this document. Both SRAMs
have kit Liberty at all three corners, which both levels read, so no figure
rests on a typical-only SRAM model.


2. Placement
============

2.1 Outlines
------------

The outlines were fixed at RTL freeze (section 5 of *Ebetsu-DLFA downlink
frame assembler*) and are given in the following table. Coordinates are in
um from the die's lower left corner.

================  ======================  ==================================  =========
Level             Die                     Core                                Outline
================  ======================  ==================================  =========
``dlfa_top``      2,571.84 x 5,143.68     (10.08, 11.34) to                   2:1,
                                          (2,568.96, 5,129.46)                portrait
``dlfa_carrier``  1,761.48 x 1,174.32     (7.68, 7.56) to                     1.5:1,
                                          (1,753.92, 1,169.28)                landscape
================  ======================  ==================================  =========

2.2 Partitions and macros
-------------------------

The placement of the partitions and macros is given in the following table.
Their halos are described in section 2.5.

=================================  ================================  ======  =======================================
Instances                          Master                            Orient  Place
=================================  ================================  ======  =======================================
``u_carrier0`` to ``u_carrier3``   ``dlfa_carrier``                  R0      stack along the east edge, carrier 0
                                                                             at the north, from x = 780.48 um to
                                                                             29.88 um inside the east edge,
                                                                             29.82 um apart, the stack centred in
                                                                             the die height
``u_paybuf0/u_sram/u_macro``,      RM_IHPSG13_2P_512x32_c2_bm_bist   R0      west strip, 20.16 um inside the
``u_paybuf1/u_sram/u_macro``                                                 core's west edge, flush with the
                                                                             north edge of its carrier's partition
``u_paybuf2/u_sram/u_macro``,      RM_IHPSG13_2P_512x32_c2_bm_bist   MX      west strip, 20.16 um inside the
``u_paybuf3/u_sram/u_macro``                                                 core's west edge, flush with the
                                                                             south edge of its carrier's partition
``u_bank_arb/u_bank0/u_macro``,    RM_IHPSG13_1P_1024x32_c2_bm_bist  R0      north pair of a 2 by 2 block in each
``u_bank_arb/u_bank1/u_macro``                                               partition's east half
``u_bank_arb/u_bank2/u_macro``,    RM_IHPSG13_1P_1024x32_c2_bm_bist  MX      south pair of the same block
``u_bank_arb/u_bank3/u_macro``
=================================  ================================  ======  =======================================

The payload macro is 685.49 x 219.77 um, and its pin edge faces the strip
logic toward mid-height. The ring node is placed in the band between the
payload macros of carriers 1 and 2, and the link capture flops are fixed in
the rows beside their west pins. Each bank is 416.64 x 336.46 um. The bank
block is flush with the partition's north, south and east core edges, and
its pin rows face a centre band of 487.54 um.

2.3 Pins
--------

The top's pins lie on the die edge, 1.0 x 0.2 um on Metal3 on the west and
east edges and 0.2 x 1.0 um on Metal2 on the north and south edges. They are
grouped as in the following table. Groups are placed from the south or west
end, and each port is listed in section 1 of *Ebetsu-DLFA interface*.

=================  ============  ==========================================================
Interface          Edge          Order and spacing
=================  ============  ==========================================================
Link, core clock   west          centred at mid-height. ``rx_rst_n``, then ``rx_data[0]``,
and reset                        ``rx_data[1]``, ``rx_clk``, ``rx_data[2]``, ``rx_data[3]``,
                                 ``rx_frame``, then ``core_clk``, ``core_rst_n``. Pitch
                                 3.36 um, 16.8 um between groups
IFFT read ports    east          each pin level with the partition pin that it feeds, so
                                 carrier c lies across the centre band of its partition.
                                 From the south, its ``ifft_data`` bits 64 to 127, then
                                 ``ifft_req`` and ``ifft_addr``, then bits 0 to 63. Pitch
                                 2.94 um, 8.4 um between groups
Register ring and  south         centred on the west strip. ``ring_clk``, ``ring_rst_n``,
symbol strobes                   ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
                                 ``ring_out_valid``, then ``sym_strobe``, ``sym_frame``,
                                 ``sym_ready``, ``sym_slot``. Pitch 3.84 um, 19.2 um
                                 between groups
Test               north         centred on the west strip. ``test_clk``, ``test_mode``,
                                 ``scan_en``, then ``scan_in``, ``scan_out``. Pitch
                                 3.84 um, 19.2 um between groups
=================  ============  ==========================================================

The partition's pins are on Metal3. The IFFT pins are on its east edge across
the centre band, and the other pins are on its west edge, with the clock,
reset and scan group near mid-height.

2.4 Layers
----------

The layers of each level are given in the following table.

================  ===================  ========================================  ================
Level             Signals              Supply grid                               Free above
================  ===================  ========================================  ================
``dlfa_carrier``  Metal2 to Metal5     Metal1 rails, Metal5 straps over the      TopMetal2, which
                                       banks, TopMetal1 straps                   the top's grid
                                                                                 takes
``dlfa_top``      Metal2 to TopMetal1  Metal1 rails, Metal5 straps over the      none
                                       payload macros, TopMetal1 and TopMetal2
                                       straps
================  ===================  ========================================  ================

The abstract of each level obstructs each layer that it occupies over its
whole outline. No layer is free over ``dlfa_top``, so the chip must not route
over the block. The chip joins the block's supply on its TopMetal2 straps
(section 3).

2.5 Keep-outs and halos
-----------------------

At the top, rows are cut in a halo of 10.08 um in x and 11.34 um in y around
each partition and payload macro. Each partition's halo also carries a hard
placement blockage on its west, north and south sides, and the channels
between partitions are blocked to cells. The 16.8 um of rows east of the
partitions hold only the IFFT port buffers and their antenna diodes. A row of
diodes lies outside each payload macro's halo along its pin edge. Over a
payload macro, Metal2 and Metal4 are closed to routing except on a 10 um rim
at its edge, so wires that cross a macro take TopMetal1.

In the partition, rows are cut in a halo of 20.16 um in x and 10.08 um in y
around each bank, and the x halo is the gap between the two bank columns. The
bank's address and control pins, and its data and mask pins whose nets
span over 120 um, each have a diode in the first rows outside the halo.
During routing, Metal4 is closed in front of the pins with diodes, 30 um
deep from the bank's edge (from run r22), and opened again after routing.

All halos lie inside the die.


3. Power
========

3.1 Supplies
------------

The block has one voltage domain with the supply nets in the following
table.

=======  ============================  ============================  =========================================
Net      Pins of ``dlfa_top``          Pins of ``dlfa_carrier``      Connected inside
=======  ============================  ============================  =========================================
VDD      TopMetal2 straps              TopMetal1 straps              standard cells, SRAM ``VDD!`` and
                                                                     ``VDDARRAY!``
VSS      TopMetal2 straps              TopMetal1 straps              standard cells, SRAM ``VSS!``
=======  ============================  ============================  =========================================

3.2 Grid
--------

The grid of each level is given in the following table (section 7 of
*Ebetsu-DLFA downlink frame assembler*).

================  ==========  =====================================================  ==========================
Level             Layer       Straps                                                 Role
================  ==========  =====================================================  ==========================
``dlfa_top``      Metal1      0.44 um rails along the rows                           standard cells
``dlfa_top``      Metal5      2.00 um, 3.00 um apart, pitch 20.16 um, over each      joins the macro's Metal4
                              payload macro                                          pins to TopMetal1
``dlfa_top``      TopMetal1   2.20 um, VDD and VSS pairs 1.80 um apart, pitch        joins the rails to
                              75.60 um, offset 13.60 um                              TopMetal2
``dlfa_top``      TopMetal2   5.00 um, pitch 75.60 um, offset 20.00 um, over the     supply pins, also joined
                              whole die                                              to each partition's pins
``dlfa_carrier``  Metal1      0.44 um rails along the rows                           standard cells
``dlfa_carrier``  Metal5      2.00 um, 3.00 um apart, pitch 20.16 um, over each      joins the bank's Metal4
                              bank                                                   pins to TopMetal1
``dlfa_carrier``  TopMetal1   2.20 um, pitch 75.60 um, offset 13.60 um               supply pins
================  ==========  =====================================================  ==========================

3.3 Drop and power
------------------

The specification's 3% static drop per rail is split 1.5% to each level,
because the drops add (section 7 of the specification). Each level's drop is measured from its supply pins
on their highest layer, so the drop in the chip's grid up to the TopMetal2
straps is not part of either figure. Power is that of the final netlist with
extracted parasitics, in functional mode at the typical corner, on the
activity of the bench's sustained workload run (``case=workload``) with
``core_clk`` at 9.434 ns. Glitch power is not counted. The figures are given
in the following table.

=========================================  ============  ============  ======
Figure                                     Release 1.2   Release 1.1   Limit
                                           (r24)         (r14)
=========================================  ============  ============  ======
Static IR drop, ``dlfa_carrier``           0.071%        0.098%        1.5%
Static IR drop, ``dlfa_top`` (estimate)    0.133%        0.171%        1.5%
Power, ``dlfa_carrier``                    18.76 mW      33.17 mW      --
Clock power, ``dlfa_carrier``              6.78 mW       14.66 mW      --
Power, ``dlfa_top`` with four partitions   82.26 mW      142.68 mW     --
(estimate)
=========================================  ============  ============  ======

The partition's power is that of ``u_carrier0`` in the top's workload run. The
top's power, and the drop that it gives, take each partition at that figure,
so both are estimates. From release 1.2 each entry of a bank write queue has
its own clock gate, and the trees are built from small buffers (section 6.1
of the specification).


4. Clocks
=========

4.1 Clock entry
---------------

Each clock enters the block as given in the following table. Periods and
relations are defined in section 1.1 of *Ebetsu-DLFA downlink frame
assembler*.

============  ===========================  =========  ==========================================================
Clock         Port                         Period     Structure
============  ===========================  =========  ==========================================================
``core_clk``  west edge, mid-height        9.434 ns   root multiplexer beside the pin, then an H spine of
                                                      sg13g2_buf_16 in the west strip with the same stages to
                                                      each partition's west clock pin. Each leaf also drives its
                                                      payload macro's read clock and a tap for the top's
                                                      registers, which are delayed to the partitions' mean
                                                      internal arrival
``rx_clk``    west edge, mid-height,       20 ns,     root multiplexer beside the pin, a short branch of two
              between ``rx_data[1]`` and   both       sg13g2_buf_4 to the rising capture flops and to the
              ``rx_data[2]``               edges      falling edge inverter, and a tree under a root buffer of
                                                      its own for the other link sinks. Each payload macro's write
                                                      clock has a buffer beside its pin
``ring_clk``  south edge, west strip       50 ns      root multiplexer, tree to the ring node
``test_clk``  north edge, west strip       40 ns      second input of each root multiplexer, taken in shift
                                                      mode. The link tree arrives 1.3 ns after the core tree
                                                      and the ring tree with the core tree
============  ===========================  =========  ==========================================================

4.2 Insertion
-------------

Insertion is the late arrival of the active edge at a clock pin less the time
of the port's edge, flat through the hierarchy, and the earliest figure of a
group is its early arrival. Derated figures take the constraints' 5% derates,
and nominal figures none. Port delays on ``core_clk`` count from the mean
arrival at the port registers (section 6 of the specification), so the IFFT
neighbor matches its core clock tree to the mean of the first row. The link
lanes are timed against the ``rx_clk`` pin, and the capture branch reaches the
lanes' ten capture flops. The figures in ns are given in the following table.

=============================================  =======  ===============  ===============  ===============  ===============
Clock and sinks                                Release  Slow, derated    Slow, nominal    Fast, derated    Fast, nominal
=============================================  =======  ===============  ===============  ===============  ===============
``core_clk``, every register, mean midway      1.2      --               3.137            --               1.323
between early and late                         1.1      --               2.707            --               1.204
``core_clk``, partition clock pins, latest     1.2      1.379            1.314            0.620            0.591
                                               1.1      1.379            1.314            0.616            0.587
``core_clk``, every flop and SRAM, latest      1.2      3.435            3.271            1.468            1.398
                                               1.1      3.016            2.873            1.335            1.271
``rx_clk``, lane capture flops, earliest       1.2      0.511 to 0.662   --               0.199 to 0.256   --
early to latest late                           1.1      0.504 to 0.645   --               0.197 to 0.251   --
``rx_clk``, every sink, latest                 1.2      3.322            3.164            1.439            1.371
                                               1.1      2.975            2.833            1.382            1.317
=============================================  =======  ===============  ===============  ===============  ===============

The figures of release 1.2 are those of its release run r24, and those of
release 1.1 of run r14, flat through the hierarchy
with sign-off's SPEF of each level, and the reports of section 1.1 give them
sink by sink. The specification limits insertion at the slow
corner to 5.1 ns for ``core_clk`` and to 3.5 ns for ``rx_clk``. Skew and
spread are the latest late arrival at one sink less the earliest early
arrival at another, less the difference of late and early arrival on the
clock path that the two share. They are given against their limits in the
following table.

=========================================  =======  ===============  ===============  ========
Figure                                     Release  Slow             Fast             Limit
=========================================  =======  ===============  ===============  ========
``core_clk`` skew over every flop and      1.2      0.505 (0.253)    0.245 (0.138)    0.8 ns
SRAM, flat                                 1.1      0.490 (0.279)    0.276 (0.184)
``core_clk`` skew inside a partition       1.2      0.389 (0.201)    0.171 (0.091)    0.45 ns
(plan budget)                              1.1      0.338 (0.209)    0.140 (0.081)    0.35 ns
``core_clk`` spread over the partition     1.2      0.101 (0.034)    0.091 (0.061)    0.15 ns
pins (plan budget)                         1.1      0.136 (0.071)    0.076 (0.045)
``rx_clk`` spread over the capture flops   1.2      0.120 (0.092)    0.046 (0.035)    0.5 ns
                                           1.1      0.112 (0.084)    0.043 (0.033)
=========================================  =======  ===============  ===============  ========

Nominal figures are in brackets. The ``core_clk`` skew meets the
specification's limit in both releases. Release 1.2's smaller trees take
0.41 ns more from the partition pin to its latest sink at slow, and the
derates on that path raise the skew inside a partition, so its budget is
0.45 ns from release 1.2 on, as section 6 of the specification derives. The
spread over the partition pins depends on the spine's routing: in run
r20 the spine's leg from its center to its lower split took 688 um of wire,
but in r18 and r19 the router took it around congestion in the west strip
(1,488 and 1,362 um, against 640 um in r14), and the spread was 0.252 and
0.166 ns. From release 1.2's run r24 the top's ECO stage sizes each spine
leaf buffer so that the partition pins' arrivals meet on its extraction:
``u_carrier0`` and ``u_carrier1`` have ``sg13g2_buf_8`` leaves, and the
spread is 0.101 ns, where r23 read 0.166 ns on the same routes before that
step (section 8). In release 1.0 (run r12) the skew
inside a partition was 0.393 ns and the spread over the partition pins 0.166
ns at slow. In run r10, before the clock fixes, the skew was 0.892 ns at
slow, with the payload macros' read clocks 0.55 ns ahead of the partitions'
registers.

4.3 Lane skew
-------------

Lane skew is the delay from a lane's port to the D pin of its capture flop
less the delay from the ``rx_clk`` port to that flop's clock pin. The check
judges it with the constraints' derates (late data less early clock, and
early data less late clock) against ±0.6 ns at slow and fast. The worst over
the rising and falling capture flops of each lane is given in the following
table, and the reports give each lane and edge with and without derates.

==============  ===============  ===============
Lane            Slow             Fast
==============  ===============  ===============
``rx_data[0]``  -0.400 (-0.356)  -0.153 (-0.136)
``rx_data[1]``  -0.314 (-0.265)  -0.128 (-0.110)
``rx_data[2]``  -0.321 (-0.273)  -0.130 (-0.112)
``rx_data[3]``  -0.401 (-0.358)  -0.154 (-0.137)
``rx_frame``    -0.328 (-0.281)  -0.132 (-0.114)
==============  ===============  ===============

The figures are those of run r14, derated with the nominal figure in
brackets, and the worst of each lane is on its falling-edge flop, where the
inverter lengthens the clock path. The valid window of section 5.1 holds at
the block's ports, so the chip's pads and wires must keep the five lanes
matched to ``rx_clk`` up to those ports.


5. Port timing
==============

5.1 Functional mode
-------------------

The budgets of the top in functional mode are given in the following table.
Core and ring budgets count from the mean clock arrival at the port
registers, and a minimum not stated is 0 ns.

======================================  =====================  ================================================
Ports                                   Clock                  Budget
======================================  =====================  ================================================
``rx_data[3:0]``, ``rx_frame``          ``rx_clk``, both       input 8.0 ns maximum, 2.0 ns minimum, against
                                        edges                  the clock pin. Valid 2.0 ns before and after
                                                               each edge
``ifft_req[3:0]``, ``ifft_addr[39:0]``  ``core_clk``           input 4.2 ns
``ifft_data[511:0]``                    ``core_clk``           output 3.8 ns
``sym_strobe``, ``sym_frame``,          ``core_clk``           input 3.774 ns (40% of the period)
``scan_in[7:0]``
``sym_ready[3:0]``, ``sym_slot[7:0]``,  ``core_clk``           output 3.774 ns
``scan_out[6:0]``
``scan_out[7]``                         ``rx_clk``, falling    output 8.0 ns (40% of the period)
``ring_in_data[7:0]``,                  ``ring_clk``           input 20.0 ns (40% of the period)
``ring_in_valid``
``ring_out_data[7:0]``,                 ``ring_clk``           output 20.0 ns
``ring_out_valid``
``core_rst_n``, ``rx_rst_n``,           none                   9.434, 20.0 and 50.0 ns to the domain's
``ring_rst_n``                                                 synchronizer, no hold check
``test_mode``, ``scan_en``              none                   held at 0
======================================  =====================  ================================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with
derates of 0.95 early and 1.05 late. The three functional clocks are
asynchronous. Each crossing to or from ``core_clk`` is bounded to one core
period without a hold check.

5.2 Shift mode
--------------

The budgets of the top in shift mode are given in the following table.
The data ports are timed against ``test_clk`` from its mean arrival at the
port registers.

==================================================================  ================================================
Ports                                                               Budget
==================================================================  ================================================
``scan_in``, ``rx_data``, ``rx_frame``, ``ifft_req``,               input 16.0 ns (40% of the period), minimum 0 ns
``ifft_addr``, ``ring_in_data``, ``ring_in_valid``,
``sym_strobe``, ``sym_frame``
``scan_out``, ``ifft_data``, ``ring_out_data``,                     output 16.0 ns, minimum 0 ns
``ring_out_valid``, ``sym_ready``, ``sym_slot``
``core_rst_n``, ``rx_rst_n``, ``ring_rst_n``                        20.0 ns, no hold check. The tester moves
                                                                    them only between shift edges
``test_mode``, ``scan_en``                                          held at 1
==================================================================  ================================================

5.3 IFFT read latency
---------------------

The IFFT neighbor drives ``ifft_req[c]`` and ``ifft_addr[10c+9:10c]`` after
edge R and captures ``ifft_data[128c+127:128c]`` at edge R+8, exactly 8 core
cycles later (section 3.9 of the specification). The data are valid from edge
R+7. Requests may come in each cycle, and ``ifft_data`` is 0 in a cycle that
follows no request. The top's port buffers east of the partitions take
at most 0.6 ns of the 4.2 ns and 3.8 ns budgets, so each partition is
constrained with 4.8 ns of input and 4.4 ns of output delay at its IFFT
pins.

5.4 Drivers and loads
---------------------

Both modes assume that each input, clocks and resets included, is driven as
by the output of an sg13g2_buf_4 cell (``set_driving_cell``) and that each
output drives 10 fF (``set_load 0.010``). The maximum fanout is 8, and each
port has a buffer inside the block. A driver weaker than that cell, or an
output load of more than 10 fF of wire and pins, takes time that the block's
budgets do not hold, and the chip must then time those ports with its actual
drivers and loads.

5.5 Partition budgets
---------------------

The partition's constraints, which its views were made with, give the
budgets in the following table. The minimums are 0 ns, and the drivers and
loads are those of the top.

=======================================  ====================================  =====================
Ports                                    Functional mode                       Shift mode
=======================================  ====================================  =====================
West edge inputs and outputs             5.660 ns (60% of the period),         24.0 ns (60% of the
                                         the top's 40% and its wire's 20%      period)
``ifft_req``, ``ifft_addr``              input 4.8 ns                          24.0 ns
``ifft_data``                            output 4.4 ns                         24.0 ns
``test_mode``, ``scan_en``               held at 0                             held at 1
=======================================  ====================================  =====================


6. Resets and bring-up
======================

6.1 Resets
----------

Each domain has an active-low reset port, as given in the following
table. The effect of each reset alone is defined in section 1.3 of the
specification and summarized here.

================  ====================================  =================================================
Port              Assertion and release                 Effect of the reset alone
================  ====================================  =================================================
``core_rst_n``    acts at once, released through a      Every partition returns to its reset state and
                  two-flop synchronizer on              releases the halves that it holds. The ring node
                  ``core_clk``. A settle level rises    keeps forwarding and answers requests for this
                  16 core cycles after the release      block with not ready. The IFFT ports return zero
                                                        data
``rx_rst_n``      sampled by its two-flop synchronizer  The frame in progress and complete halves not yet
                  on ``rx_clk``, so it is asserted and  taken are lost. Words are accepted again from the
                  released on an ``rx_clk`` edge        next frame start. The link counters are kept
``ring_rst_n``    acts at once, released through a      The forwarding buffer and any message in progress
                  two-flop synchronizer on              are lost. An access already passed to the core
                  ``ring_clk``                          domain completes, and its reply is dropped
================  ====================================  =================================================

6.2 Order
---------

The resets are independent. Each may be asserted or released at any time and
in any order, and no port accepts a transfer while the logic behind it is in
reset. The link reset acts only on ``rx_clk`` edges, so ``rx_clk`` must run
while ``rx_rst_n`` is low. The core and ring resets need their clocks only for
the release. While the core domain is in reset, the ring node answers each
request for this block with the not-ready status (0x1), and software repeats
the request until it is done. In shift mode the synchronizers are bypassed
and each reset port drives its domain's reset pins directly.

6.3 Starting a carrier
----------------------

Carrier c is set up over the register ring as unit c, with the seven-byte
requests to node 0x5 of section 2.4 of the specification. The registers are
listed in sections 3 and 4 of *Ebetsu-DLFA interface*. The sequence is given
in the following table.

====  ==========================================  ==================================================
Step  Access                                      Purpose
====  ==========================================  ==================================================
1     read ID (0x00) of unit 4, then of unit c    0xD1FA_0100 and 0xCA00_1000 (16 descriptors). A
                                                  not-ready reply is repeated
2     write CONFIG (0x01)                         ``FRAME_SYMBOLS`` in bits 5:0 (reset 48) and the
                                                  preamble segment in bits 17:16
3     write PREAMBLE (0x10 to 0x18)               preamble series, bits 0 to 283
4     write ZONE0 to ZONE3 (0x08 to 0x0B)         shadow zone entries, at least one valid
5     write DESC0 to DESC15 (0x40 to 0x4F)        shadow descriptors of the first frame. Entries
                                                  16 to 31 are not built
6     read COMMIT (0x02)                          current frame number N in bits 7:0, 255 after
                                                  reset
7     write COMMIT (0x02)                         target frame F with (F - N) mod 256 from 1 to
                                                  127, for example N + 1
8     ``sym_strobe`` with ``sym_frame``           starts frame F, whose symbol 0 is the preamble.
                                                  Each strobe starts one assembly, which ends with a
                                                  ``sym_ready[c]`` pulse and the slot on ``sym_slot``
9     steps 5 to 7 during each frame              loads and commits the next frame's set
====  ==========================================  ==================================================

A commit makes the shadow set active at the start of its target frame and
then makes every shadow descriptor invalid, while shadow zone entries keep
their values. A frame without a commit is sent with its data subcarriers empty
and counted in COUNTS. The payload of data symbol s must have arrived on the
link, as one frame with carrier c and symbol s in its header, before the
strobe of symbol s, or the symbol is sent with its data subcarriers empty
(section 3.6 of the specification). The IFFT neighbor reads the slot named on
``sym_slot`` after the ``sym_ready`` pulse. The strobe comes once in each
symbol period of 10,903 core cycles, and an assembly took at most 1,261 cycles
from strobe to ready in run r14, against the limit of 1,400.


7. Test
=======

The block has one test mode, scan shift, with the ports in the following
table (section 8 of the specification).

=================  =====  =================================================================
Port               Edge   Function
=================  =====  =================================================================
``test_clk``       north  shift clock, 25 MHz, taken by every clock root in shift mode
``test_mode``      north  static 1 in shift mode. Roots select ``test_clk``, the reset
                          synchronizers are bypassed and the partitions hold their bank
                          enables off
``scan_en``        north  1 in shift mode. Flops take their scan input and clock gates open
``scan_in[7:0]``   north  chain inputs
``scan_out[7:0]``  north  chain outputs
=================  =====  =================================================================

Top chain i runs from ``scan_in[i]`` through chain i of ``u_carrier0`` to
``u_carrier3`` and then through the top's flops to ``scan_out[i]``. A
lockup latch (sg13g2_dllrq_1, named ``scan_lockup_*``), open while its
launching clock is low, sits wherever a chain changes clock domain or edge.
Chains 0 to 6 end on core flops. Chain 7 ends on the falling-edge link capture
flops, so in functional mode ``scan_out[7]`` is timed against the falling edge
of ``rx_clk``. The chain figures are given in the following table.

=====================================  ======================================  =====
Figure                                 Result                                  Run
=====================================  ======================================  =====
Chains                                 8
Flops per chain                        2,456 to 2,506                          r14
Scan flops in all                      19,868                                  r14
Lockup latches                         10                                      r04
Shift simulation of each chain         the pattern appears after the traced    r14
                                       number of flops
Setup slack in shift mode, slow        +0.174 ns (flat)                        r14
Hold slack in shift mode, fast         +0.043 ns (flat)                        r14
=====================================  ======================================  =====

Only scan shift is constrained. A capture cycle, with ``test_mode`` at 1 and
``scan_en`` at 0, was not timed. The SRAMs' BIST pins are tied inactive inside
the block, so the chip has no access to them, and the hand-off set holds no
test patterns.


8. Open items
=============

Release 1.2 (run r24) and release 1.1 (run r14) pass sign-off with the
release bars at both levels, and every own check. What the runs leave
unjudged or unproved, and what was seen but not mended, is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason
   * - Release 1.2's first build (r20) missed flat hold in shift mode at the
       fast corner by 0.006 ns on three IFFT address inputs of the
       partitions, and the strict antenna deck found 20 markers inside the
       partition's banks (worst 233.6 against 200).
     - Mended in r24: the views carry the derates in their input
       constraints (section 1.2; worst flat hold +0.053 ns at fast), and the
       bank pins' routes and the top's ECO diodes were changed (section 1.3);
       the strict deck finds no marker on the merged top GDS. The chip should
       take r24's hand-off set, not r20's.
   * - The spread over the partition clock pins depends on the spine's
       routing: 0.116 ns in r20, 0.252 and 0.166 ns in runs r18 and r19, and
       0.166 ns in r23 before the ECO stage balanced the leaves, against the
       plan's 0.15 ns.
     - In r18 and r19 the global router took the spine's leg from its center
       to its lower split around congestion in the west strip (1,488 and
       1,362 um of wire, 688 um in r20). Clock nets on Metal5 and TopMetal1,
       and a wide rule on the spine, failed in global routing (trials r15a,
       r15b). From r24 the ECO stage sizes the leaves to the routes (0.101
       ns); the routes themselves stay unequal.
   * - The partition's clock power is 6.78 mW (r24; 6.64 mW in r20) against
       release 1.2's target of 6.0 mW.
     - About 2.5 mW is in the buffers that balance gated and free branches
       to the skew budget inside a partition; without them (r18) the budget
       was missed.
   * - The top's routing script repairs wires after it places the diodes
       beside gates that partition outputs drive, so 43 of those nets were
       left with no diode on their first segment.
     - The ECO stage gives each such net a diode; the strict antenna deck then
       finds no marker on the merged GDS (r14). The routing script's order is
       unchanged, since the release's flow stages were built with it.
   * - The top's DRC ran without the kit's density rules.
     - The rules run only when the sign-off configuration asks for them, and
       neither level's does.
   * - The top's DRC and LVS treat the partitions and the payload macros as
       black boxes.
     - The partition passed both in its sign-off run on the same GDS, and the
       payload macro is the kit's.
   * - The antenna values on the partition's abstract pins are summed from
       the standard-cell LEF over the cell pins on each pin's net.
     - No check holds them to the layout. The SRAM macros' LEFs give their
       pins no gate area; each SRAM address and control pin has a diode.
   * - Power leaves out glitches, and the top takes each partition at the
       figure of the partition's sign-off run.
     - The ``power`` check counts no glitches and takes a hardened block at
       the power of that block's run.
   * - Hold at the strobe outputs, flat through the hierarchy, was thin in
       each run before the ECO (+0.029 to +0.051 ns, and -0.034 ns in r06).
     - The flow's repair sees the top alone. The ECO's delay cells on the 12
       strobe outputs are the fix.
   * - An estimated SPEF of the top's clock tree database could not be read.
     - The top's clock script names each inserted clock buffer's output net
       after its instance. The final databases read cleanly.
   * - Some 802.16e figures of section 10 of *Subcarrier Allocation* were not
       checked against the published standard, and the RTL was frozen with
       them.
     - The standard's text was not available. The boost codes now match a
       public DL-MAP decoder.
   * - Eight mutants survive (the same in r06, r07, r09, r10, r12 and r14).
     - They are argued equivalent by reasoning, one of them by enumeration of
       the payload quiet counter. The rest are a value used only when equal,
       SRAM pins while idle, and lost resets of flops idle at their reset
       value.
   * - The bench cannot show a ring reset that clears the request fields, and
       the setup and hold window at a payload macro pin is not simulated.
     - RTL simulation clears those fields together. The project's check
       ``reset_reach`` shows on the netlist that the fields have no reset and
       that no asynchronous reset reaches a payload macro pin.
   * - Lane skew depends on the parasitics that the check reads.
     - It read -0.336 ns on r07 with OpenRCX parasitics and -0.344 ns on r09
       with sign-off's SPEF of the same layout. Each report names its source.
   * - The partition's clock tree uses about 1,080 sg13g2_buf_16 cells, and
       its west logic packs at mid-height.
     - Smaller leaf buffers were not tried. The tree takes about 14.6 mW of
       the partition's 33 mW.
   * - A change to a shared flow script reruns both levels.
     - The stage stamps hash all scripts of the flow for a level's
       floorplan stage, whichever stage reads it.
