.. ============================================================================
.. interface.rst : ports, registers and conflict outcomes
.. ============================================================================

=====================
Ebetsu-DLFA interface
=====================

This document gives what is seen at the ports and registers of ``dlfa_top``
and ``dlfa_carrier``, fully enough to verify the block from. Formats and
timing rules that it does not repeat are in the *Ebetsu-DLFA downlink frame
assembler* specification and its *Subcarrier allocation* chapter.


1. Top-level ports
==================

The top-level ports are listed in the following table. Carrier c uses
``ifft_req[c]``, ``ifft_addr[10c+9:10c]``, ``ifft_data[128c+127:128c]``,
``sym_ready[c]`` and ``sym_slot[2c+1:2c]``.

====================  =====  =====  =========  =================================================
Port                  Dir    Width  Clock      Function
====================  =====  =====  =========  =================================================
``rx_clk``            in     1      --         link clock, 50 MHz, both edges used
``rx_rst_n``          in     1      async      link domain reset, active low
``rx_data``           in     4      rx_clk     link data lanes, DDR
``rx_frame``          in     1      rx_clk     link frame lane, DDR
``core_clk``          in     1      --         core clock, 106 MHz
``core_rst_n``        in     1      async      core domain reset, active low
``ifft_req``          in     4      core_clk   IFFT read request per carrier
``ifft_addr``         in     40     core_clk   {slot[1:0], group[7:0]} per carrier
``ifft_data``         out    512    core_clk   four bins per carrier, 8 cycles after request
``ring_clk``          in     1      --         ring clock, 20 MHz
``ring_rst_n``        in     1      async      ring domain reset, active low
``ring_in_data``      in     8      ring_clk   ring byte in
``ring_in_valid``     in     1      ring_clk   ring byte in valid
``ring_out_data``     out    8      ring_clk   ring byte out
``ring_out_valid``    out    1      ring_clk   ring byte out valid
``sym_strobe``        in     1      core_clk   symbol start pulse
``sym_frame``         in     1      core_clk   with ``sym_strobe``: symbol 0 of a frame
``sym_ready``         out    4      core_clk   symbol assembled pulse per carrier
``sym_slot``          out    8      core_clk   slot of the last assembled symbol per carrier
``test_clk``          in     1      --         scan shift clock, 25 MHz
``test_mode``         in     1      static     1 in shift mode
``scan_en``           in     1      test_clk   scan enable
``scan_in``           in     8      test_clk   scan chain inputs
``scan_out``          out    8      test_clk   scan chain outputs
====================  =====  =====  =========  =================================================


2. Partition ports
==================

The partition ports are listed in the following table. Every port except
clock, reset and test inputs is registered at the partition edge.

====================  =====  =====  ======  ==============================================
Port                  Dir    Width  Edge    Function
====================  =====  =====  ======  ==============================================
``core_clk``          in     1      west    core clock, or ``test_clk`` in shift mode
``core_rst_n``        in     1      west    synchronized core reset, active low
``test_mode``         in     1      west    holds bank enables off in shift mode
``scan_en``           in     1      west    scan enable, opens clock gates
``scan_in``           in     8      west    scan chain inputs
``scan_out``          out    8      west    scan chain outputs
``reg_req``           in     1      west    register request pulse
``reg_we``            in     1      west    1 for a write
``reg_addr``          in     8      west    register address
``reg_wdata``         in     32     west    write data
``reg_ack``           out    1      west    register acknowledge pulse
``reg_rdata``         out    32     west    read data, valid with ``reg_ack``
``sym_strobe``        in     1      west    symbol start pulse
``sym_frame``         in     1      west    frame start, with ``sym_strobe``
``sym_ready``         out    1      west    symbol assembled pulse
``sym_slot``          out    2      west    slot of the assembled symbol
``pay_rd_en``         out    1      west    payload word read enable
``pay_rd_addr``       out    8      west    word address within the presented half
``pay_rd_data``       in     32     west    payload word, 2 cycles after the request
``pay_half_ready``    in     1      west    a held half is presented
``pay_half_sym``      in     6      west    symbol tag of the presented half
``pay_half_done``     out    1      west    release pulse for the presented half
``ifft_req``          in     1      east    IFFT read request
``ifft_addr``         in     10     east    {slot[1:0], group[7:0]}
``ifft_data``         out    128    east    bins 4g to 4g+3, 8 cycles after the request
====================  =====  =====  ======  ==============================================

At the partition ports, ``pay_rd_data`` carries the word of the
``pay_rd_en`` and ``pay_rd_addr`` that were on the ports two cycles earlier.
After a ``pay_half_done`` pulse at the port, ``pay_half_ready`` and
``pay_half_sym`` show the next held half, or no half, within 3 cycles.


3. Partition registers
======================

Each partition's registers are reached on the register bus, or on the ring as
units 0 to 3. Addresses are word addresses. Reads of unlisted addresses return
0, and writes to them are ignored. Bits that the table does not list read 0.
The registers are listed in the following table.

=============  ========  ====  ======================================================
Address        Name      Type  Contents
=============  ========  ====  ======================================================
0x00           ID        RO    0xCA00_0000 + ``DESC_ENTRIES`` x 0x100
0x01           CONFIG    RW    [5:0] ``FRAME_SYMBOLS``, reset 48; [17:16] preamble
                               segment (0 to 2; 3 acts as 0 and reads back as 3),
                               reset 0
0x02           COMMIT    RW    write: [7:0] target frame number (section 3.4 of the
                               specification). Read: [7:0] current frame number,
                               [8] commit pending, [23:16] target of the last
                               accepted commit, 0 after reset
0x03           SLOT      RO    [1:0] slot of the last ready symbol, [2] assembly in
                               progress, [13:8] current symbol number; reads 0
                               after reset
0x04           COUNTS    RC    [7:0] stale halves, [15:8] missing halves, [23:16]
                               frames without commit, [31:24] late commits
0x05           OVERRUN   RC    [7:0] strobe overruns
0x08 to 0x0B   ZONE0-3   RW    shadow zone entry: [31] valid, [21:16] first symbol,
                               [13:12] PRBS_ID, [10] PUSC cluster rotation,
                               [9:8] permutation (0 PUSC, 1 FUSC, 2 AMC, 3 invalid),
                               [4:0] DL_PermBase; reset 0
0x10 to 0x18   PREAMBLE  RW    preamble series, bit n of the series is bit n mod 32
                               of register 0x10 + n div 32, for n = 0 to 283;
                               bits of 0x18 above bit 27 read 0; reset 0
0x40 to 0x5F   DESC0-31  RW    shadow descriptor n at 0x40 + n; reset 0 (invalid)
=============  ========  ====  ======================================================

An RC register holds counters that saturate at 255. A write of any value to
its address clears every field, and a read does not clear it. An event in the
same cycle as the clearing write is lost. Zone entries with permutation 3 are
treated as invalid. The shadow set is readable. The active set is not. A write
to CONFIG or PREAMBLE while symbol 0 is being assembled leaves the preamble of
that symbol undefined.


4. Top registers
================

The top's own registers are reached on the ring as unit 4. They are listed in
the following table.

=============  ===========  ====  ===================================================
Address        Name         Type  Contents
=============  ===========  ====  ===================================================
0x00           ID           RO    0xD1FA_0100
0x01           LINK_DROPS   RC    [8c+7:8c] frames for carrier c that found no free
                                  half
0x02           LINK_ERRORS  RC    [7:0] header errors, [15:8] length errors
0x03           LINK_FRAMES  RC    [15:0] accepted frames, all carriers
=============  ===========  ====  ===================================================

Counters saturate at their maximum and are cleared by a write of any value to
their address, not by a read. Writes to read-only registers, and register
addresses above 0x03, answer with the done status and have no effect. Reads of
addresses above 0x03 return 0.


5. Where requests meet
======================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table.

=====================================================  ==============================================
Case                                                   Outcome
=====================================================  ==============================================
IFFT read and queued write to the same bank            The read takes the bank. The write waits in its
                                                       queue and is performed in a later cycle.
IFFT read and queued write to the same bin             As above. The slot under assembly is not valid,
                                                       so the read returns 0.
IFFT read of the slot under assembly                   Returns 0 for every bin.
IFFT read of a slot never written since core reset     Returns 0 for every bin.
IFFT read during core reset                            Returns 0.
Register write and frame start in the same cycle       The frame start acts first, then the write.
                                                       A COMMIT write in that cycle is compared with
                                                       the new frame number.
Counter event and clearing write in the same cycle     The counter is cleared, the event is lost.
Two commits before one frame start                     The later accepted commit replaces the earlier
                                                       one. A refused commit leaves a pending commit
                                                       in place.
Ring request while the core domain is in reset         Response with status not ready.
Core reset during a ring access                        Response with status not ready, or the access
                                                       completes if the acknowledge was already seen.
Ring request for a unit above 4 or an operation        Response with status 0x2, no access.
other than read or write
Message for another node while a response is sent      Waits in the forwarding buffer, forwarded in
                                                       order after the response.
Link frame that finds no free half                     Dropped, LINK_DROPS of its carrier steps.
Link frame during a link reset                         Lost. Words are accepted from the next frame
                                                       start after the reset.
Strobe while an assembly is in progress                Counters step; no assembly, no ready pulse;
                                                       OVERRUN steps.
Stale, early, missing half                             As in section 3.6 of the specification.
=====================================================  ==============================================
