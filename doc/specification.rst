.. ============================================================================
.. specification.rst : Ebetsu-DLFA design specification
.. ============================================================================

=====================================
Ebetsu-DLFA downlink frame assembler
=====================================

Ebetsu-DLFA assembles the downlink OFDMA symbols of four 10 MHz, 1,024-bin
sector carriers of an IEEE 802.16e base station. Encoded payload bits arrive
from the channel-coding FPGA on a source-synchronous DDR link. Each carrier
maps them to QPSK, 16-QAM or 64-QAM points, adds pilots, guards and the
preamble, and writes the 1,024 bins of each symbol into four symbol banks that
the IFFT neighbor reads at four bins per core cycle.

The block is built in IHP SG13G2 as a top level, ``dlfa_top``, that holds four
instances (``u_carrier0`` to ``u_carrier3``) of one hardened partition,
``dlfa_carrier``. How bins are filled is defined in the companion chapter
*Subcarrier allocation*. Ports and registers are listed in *Interface*.


1. Clocks, modes and resets
===========================

1.1 Clocks
----------

The block has the four clocks in the following table. Setup uncertainty is 3%
of each period and hold uncertainty is 50 ps.

=============  =============  ==========  ======  ==========================================
Clock          Port           Period      Mode    Domain contents
=============  =============  ==========  ======  ==========================================
``core_clk``   ``core_clk``   9.434 ns    func    partitions, payload read side, register
                                                  bus, strobes
``rx_clk``     ``rx_clk``     20 ns, DDR  func    link capture, word assembly, demux,
                                                  payload write side
``ring_clk``   ``ring_clk``   50 ns       func    register ring node
``test_clk``   ``test_clk``   40 ns       shift   every scan flop
=============  =============  ==========  ======  ==========================================

``core_clk``, ``rx_clk`` and ``ring_clk`` are asynchronous to each other. Every
crossing between them uses a two-flop synchronizer on a level signal, or data
that is held stable while such a level is asserted.

1.2 Modes
---------

The block has a functional mode (``func``) and a scan shift mode (``shift``).
In ``shift`` mode ``test_mode`` and ``scan_en`` are 1. Each clock root then
selects ``test_clk`` through its own clock multiplexer, every clock gate is
open, the reset synchronizers are bypassed, and the partitions hold their bank
enables off. The partition receives the selected clock on its ``core_clk``
port, so ``test_clk`` is defined there in the partition's shift constraints.

1.3 Resets
----------

Each domain has its own active-low reset port (``core_rst_n``, ``rx_rst_n``,
``ring_rst_n``), which may change at any time. The core and ring resets act
at once and are released through a two-flop synchronizer in ``dlfa_top``.
The link reset is sampled by its synchronizer, so it is asserted as well as
released on an ``rx_clk`` edge. The partition receives the synchronized
core reset on its ``core_rst_n`` port, timed as a synchronous input.

A reset of one domain leaves the other domains consistent, and no port accepts
a transfer while the logic behind it is in reset. The rules that give this are
listed below.

- Each side of a two-clock interface is reset by its own domain only. The
  partner's reset state crosses as a synchronized level.
- Synchronizers that carry a busy flag into a domain reset to the busy value,
  so that a side coming out of reset waits for the true state of its partner.
- Every flop of the link domain except the ``hold`` synchronizers uses a
  reset that is asserted and released synchronously to ``rx_clk``. The whole
  link domain feeds the payload macros' write pins, and an asynchronous
  assertion could change the macro's address and write enable inside its setup
  and hold window and write into the half that the core side is reading. Half
  tags have no reset, so a link reset cannot change the tag of a held half.
- The core domain's reset synchronizer also drives a settled level that rises
  16 core cycles after the reset is released. The ring node and the payload
  buffers' core sides act only while it is high, so that a core reset too short
  for the ring to see still ends every handshake in progress, and no half freed
  by the link side during the reset is taken before both sides agree.
- Address, write data and read data that cross between the ring and core
  domains are held in flops without reset. They are loaded before the request
  or acknowledge rises and kept until the handshake ends, so that a reset of
  either side cannot change them while the other side samples them.

The effect of each reset alone is given in the following table.

=================  ==========================================================
Reset              Effect
=================  ==========================================================
``rx_rst_n``       The frame in progress on the link is lost. Halves that
                   are complete but not yet taken by the core side are lost.
                   Halves held by the core side are kept and are not written
                   until released. After the reset the link side accepts
                   words only from the next frame start. Link counters are
                   kept, because they live in the core domain.
``core_rst_n``     Every partition returns to its reset state: slots invalid,
                   registers at reset values, symbol counter and SLOT at 0,
                   frame number 255. The top's link counters are cleared.
                   Halves held by the core side are released. The ring node
                   keeps forwarding and answers requests for this block with
                   the not-ready status. The IFFT ports return zero data.
``ring_rst_n``     The ring node's forwarding buffer and any message in
                   progress are lost. A message that the node is already
                   sending is cut short. A register access already passed to
                   the core domain completes there, and its reply is dropped.
=================  ==========================================================


2. Top level
============

2.1 Units
---------

The top level contains the units in the following table.

=====================  ===============  ===================================================
Unit                   Clock            Function
=====================  ===============  ===================================================
``dlfa_rx``            rx_clk           DDR capture of four data lanes and the frame lane,
                                        frame decode, 32-bit word assembly
``dlfa_demux``         rx_clk           routes each frame to the payload buffer of the
                                        carrier named in its header
``dlfa_paybuf`` (x4)   rx_clk,          two 256-word halves in one 512x32 two-port
                       core_clk         macro, half ownership flags, registered read data
``dlfa_ring``          ring_clk,        register ring node, request and acknowledge
                       core_clk         handshake, register bus, top status registers
``dlfa_strobe``        core_clk         symbol strobe delivery to the four carriers,
                                        ready and slot collection
``dlfa_clkrst``        all              clock multiplexers, reset synchronizers
=====================  ===============  ===================================================

2.2 Payload link
----------------

The link carries four data lanes (``rx_data[3:0]``) and one frame lane
(``rx_frame``), sampled on both edges of ``rx_clk``. Each edge carries one
nibble. A word is eight consecutive edges, starting with a rising edge. The
first nibble of a word is bits 31 to 28 and ``rx_data[3]`` is the most
significant bit of each nibble. The link therefore moves one 32-bit word in
80 ns.

A frame starts at a rising edge at which ``rx_frame`` is 1 after an edge at
which it was 0. ``rx_frame`` stays 1 on every edge of every word of the frame
and is 0 on the first edge after the last word. The first word is the header,
laid out as in the following table.

=======  ================  ==============================================
Bits     Field             Meaning
=======  ================  ==============================================
31:24    marker            0xA5
23:22    carrier           carrier 0 to 3
21:16    symbol            symbol number within the frame, 1 to 63
15:0     word count        number of payload words that follow, 0 to 256
=======  ================  ==============================================

A frame is accepted when its marker is 0xA5, its word count is at most 256,
a half of the named carrier's buffer is free when the header arrives, and
``rx_frame`` falls after exactly the stated number of payload words, on a word
boundary. The half is then marked full and tagged with the symbol number. A
frame that fails any of these conditions leaves no full half and is counted in
one of the link counters (section 2.6): header errors for a bad marker or word
count, length errors for a frame that ends early, late or inside a word, and
drops for a frame that finds no free half. Each frame is counted once. A frame
with a header error or a drop is not checked for length, and a frame that ends
inside its header word is a length error. A frame lane that rises on a falling
edge does not start a frame and is not counted.

The worst symbol holds 768 data subcarriers of 64-QAM, which is 4,608 bits or
144 words, so one 256-word half holds it. Four such frames take
4 x 145 x 80 ns = 46.4 us, against the 102.86 us symbol period (10,903 core
cycles) of a 10 MHz carrier.

2.3 Payload buffer halves
-------------------------

Each carrier's buffer has two halves, A (words 0 to 255) and B (words 256 to
511). A half is owned through two level flags: ``full``, set by the link side,
and ``hold``, set by the core side. The handshake runs as follows.

1. The link side writes a half only while both its ``full`` flag and its
   synchronized ``hold`` flag are 0. It takes the free half that it did not
   use last, or the other one if only that is free.
2. At the end of an accepted frame the link side sets ``full``.
3. When the synchronized ``full`` flag of a half is 1 and its ``hold`` flag is
   0, the core side sets ``hold`` and appends the half to a two-entry queue in
   arrival order. The head of the queue is presented to the partition on
   ``pay_half_ready`` and ``pay_half_sym``.
4. When the synchronized ``hold`` flag is 1, the link side clears ``full``.
5. When the partition pulses ``pay_half_done``, the core side removes the head
   from the queue and clears its ``hold`` flag once the synchronized ``full``
   flag of that half is 0.

The ``hold`` synchronizer in the link domain resets to 1, so after a link
reset no held half is written. A core reset clears ``hold`` and the queue, so
after it every half that the link side still marks full is taken again and
presented anew. The symbol tag is written by the link side before ``full``
rises and is stable while the half is full or held.

Reads use the macro's core-clock port. The partition drives ``pay_rd_en`` and
``pay_rd_addr`` from its edge flops at edge E. The macro samples them, with the
head half as address bit 8, at edge E+1. A register in the top beside the
macro captures the word at edge E+2 and drives ``pay_rd_data``, which the
partition captures at edge E+3.

2.4 Register ring
-----------------

The register ring is a byte-wide ring clocked by ``ring_clk``. A message is a
run of consecutive bytes with ``ring_in_valid`` at 1, followed by at least one
cycle with ``ring_in_valid`` at 0. The board controller keeps at most one
request to this block in flight and waits for its response.

A request has seven bytes, as in the following table. A response has the same
layout, with byte 0 set to the controller's node number 0 and the status code.

======  ==================================  ======================================
Byte    Request                             Response
======  ==================================  ======================================
0       [7:4] node 0x5, [3:0] operation     [7:4] 0x0, [3:0] status
        (0x1 read, 0x2 write)               (0x0 done, 0x1 not ready,
                                            0x2 no such unit or operation)
1       unit (0 to 3 carrier, 4 top)        unit, echoed
2       register address                    register address, echoed
3 to 6  write data, bits 31:24 first;       read data, or write data echoed,
        zero for a read                     bits 31:24 first; zero when not done
======  ==================================  ======================================

The node forwards every message whose node number is not 0x5, unchanged, with
one cycle of latency, through an eight-byte buffer. It consumes messages for
node 0x5 and sends one response for each complete seven-byte request. A
message for node 0x5 that is not seven bytes long, or that arrives while an
earlier request is still being served, is discarded without a response. A
response starts in the first cycle in which the forwarding buffer is empty and
no byte arrives or leaves. It therefore waits while messages for other nodes
arrive one idle cycle apart. While the response is sent, arriving bytes wait
in the buffer.

The node passes a request to the core domain with a level handshake. It loads
unit, address, operation and write data into flops without reset, then raises
its request level. The core domain performs the register access on the
register bus or in the top's own registers, loads the read data into flops
without reset, and raises its acknowledge level. The node captures the data
two ``ring_clk`` edges after it first samples the synchronized acknowledge, and
lowers its request. The core side lowers the acknowledge when it sees the
request low. After a core reset it takes no request until it has seen the
request low with the settled level high.

While the synchronized core reset level is asserted, the node answers every
request with the not-ready status without raising its request. If the core
domain enters reset while a request is raised and before the acknowledge is
seen, the node ends the handshake and answers with not-ready. The node never
waits for an acknowledge that cannot come.

2.5 Register bus
----------------

The top drives the partitions' register bus from core-domain flops. A transfer
is a one-cycle ``reg_req`` pulse to one partition with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable in that cycle. The partition answers with
a one-cycle ``reg_ack`` pulse with ``reg_rdata`` valid in the same cycle, at
most 8 cycles after the request at its port. A write takes effect at the edge
that the partition's register slave processes it, before its acknowledge.

2.6 Top registers
-----------------

The top's registers (unit 4) are listed in *Interface*. The link counters
count events of the link domain in the core domain, so that a link reset keeps
them. Each event crosses as a toggle through a two-flop synchronizer. Flips
of one toggle are at least one ``rx_clk`` cycle (20 ns) apart, as with the
length errors of back-to-back frames that end inside their header word. Each
level is therefore held for more than two ``core_clk`` periods (18.87 ns), the
synchronizer's first stage takes it by the second edge at the latest, and every
event is counted once. A link-up level crosses beside the toggles, and the core side counts
only after it has seen that level high for three cycles, because a link reset
returns the toggles to 0 and would otherwise count an event that never
happened.

2.7 Symbol strobes
------------------

``sym_strobe`` is a one-cycle pulse on ``core_clk`` at the start of each
symbol period. ``sym_frame`` is 1 with the strobe that starts a frame, whose
first symbol (number 0) is the preamble. ``dlfa_strobe`` registers both once at
the port and delivers them to the four partitions through one more register
stage each, so all carriers start in the same cycle. Each partition returns a
one-cycle ``sym_ready`` pulse with the slot number on ``sym_slot``.
``dlfa_strobe`` registers them and drives ``sym_ready[c]`` and
``sym_slot[2c+1:2c]`` for carrier c. The slot field holds its value until the
carrier's next ready pulse.


3. Partition
============

3.1 Units
---------

Each partition assembles one symbol of its carrier per symbol strobe into one
of four slots of its symbol banks. Its units, in data-flow order, are given in
the following table.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``dlfa_regif``         register slave: configuration, zone table, preamble
                       series, descriptor writes, commit, status counters
``dlfa_desc_table``    ``DESC_ENTRIES`` descriptors in shadow and active
                       copies, rectangle match on (symbol, subchannel)
``dlfa_walker``        symbol sequencing, and the walk over every subchannel
                       of the zone and every data subcarrier of each
``dlfa_perm``          (zone, subchannel, data index) to physical bin
``dlfa_paybits``       payload half selection, word fetch and extraction of
                       2, 4 or 6 bits per allocated subcarrier
``dlfa_mapper``        Gray mapping, normalization and boost to 16-bit I, Q
``dlfa_pilot``         guard, DC, pilot and preamble bins
``dlfa_bank_arb``      four write queues, IFFT-first arbitration, four
                       1024x32 banks, slot valid flags
``dlfa_ifft_rd``       fixed-latency IFFT read pipeline
=====================  =======================================================

Every partition input and output except clock, reset and test inputs is
registered at the partition edge.

3.2 Descriptors
---------------

A descriptor is one 32-bit word, laid out as in the following table. A burst
covers a rectangle of symbols and logical subchannels. Symbol numbers count
from the frame's preamble (symbol 0).

=======  ===================  ===================================================
Bits     Field                Meaning
=======  ===================  ===================================================
31       valid                the descriptor takes part in matching
30:25    symbol offset        first symbol of the burst
24:19    symbol count         number of symbols, 0 matches nothing
18:13    subchannel offset    first logical subchannel
12:7     subchannel count     number of subchannels, 0 matches nothing
6:5      modulation           0 QPSK, 1 16-QAM, 2 64-QAM, 3 matches nothing
4:2      boost                boost code of *Subcarrier allocation*
1:0      reserved             written as 0, ignored
=======  ===================  ===================================================

Descriptor n matches symbol s and subchannel c when it is valid, its
modulation is not 3, offset <= s < offset + count for symbols and likewise for
subchannels, with sums taken without overflow. Where several descriptors
match, the lowest-numbered one wins. A data subcarrier of a subchannel that no
descriptor matches is not allocated. It is written as 0 and takes no payload
bits.

``DESC_ENTRIES`` sets the table size, 16 as built (section 4) and legal from 16 to 32.
Entries from ``DESC_ENTRIES`` to 31 are not built: their registers read 0 and
ignore writes.

3.3 Zones
---------

The zone table has four entries. A zone entry gives its first symbol, its
permutation (PUSC, FUSC or AMC) and its permutation base. Symbol s belongs to
the valid zone with the largest first symbol that is at most s. Where valid
entries share that first symbol, the lowest-numbered one wins. The zone ends
at the next valid zone's first symbol, or at the frame length
(``FRAME_SYMBOLS``). Symbol 0 is the preamble, also when ``FRAME_SYMBOLS``
is 0. Any other symbol that falls in no valid zone, or whose number is
``FRAME_SYMBOLS`` or more, is written as 1,024 zero bins.

Within a zone, symbols are counted from 0 at the zone's first symbol. That
index, not the symbol number, selects the pilot pattern and the permutation of
*Subcarrier allocation*. A zone entry also gives its PRBS_ID and whether PUSC
clusters are renumbered with the 13 x DL_PermBase offset.

3.4 Shadow set and commit
-------------------------

The descriptors and the zone table form one shadow set that software loads
during the previous frame. The active set drives assembly. The partition counts
frames. Its 8-bit frame number is 255 after reset and steps by one at every
strobe with ``sym_frame``, so the first frame after reset is frame 0.

Software ends a load by writing the target frame number F to ``COMMIT``. At
that write, F is compared with the current frame number N modulo 256.

- If (F - N) mod 256 is 0 or at least 128, frame F has already started or is
  in the past. The commit is refused, every shadow descriptor is made
  invalid, and the late-commit counter steps. A commit already pending stays
  in place.
- Otherwise the commit is pending for frame F. A later accepted commit
  replaces it.

At each frame start the partition steps its frame number to N' and then acts
as follows.

- If a commit is pending for N', the shadow set becomes the active set, every
  shadow descriptor is made invalid, and the pending commit is cleared. Shadow
  zone entries keep their values.
- Otherwise every active descriptor is made invalid and the no-commit counter
  steps, so the frame is sent with its data subcarriers empty. The active zone
  table is kept, so that pilots and the preamble are still sent.

Writes to the shadow set after a commit change what becomes active.

3.5 Symbol sequencing
---------------------

The partition numbers symbols with a 6-bit counter. A strobe with
``sym_frame`` sets it to 0, and every other strobe steps it, saturating at 63.
At each strobe the partition starts the assembly of that symbol into a slot.
The first assembly after reset uses slot 0, and each later one the next slot
modulo 4.

A strobe that arrives while an assembly is in progress still steps the symbol
and frame counters and takes the frame-start actions of section 3.4, but
starts no assembly, gives no ready pulse and leaves the slot unchanged. It
steps the strobe-overrun counter. If it starts a frame, the symbol in progress
keeps the zone found at its start, and its remaining subchannels, from the
second after the one being walked, use the descriptors then active.

At the start of each assembly the slot's valid flag is cleared. When every
bin of the symbol has been written into the banks, the partition pulses
``sym_ready`` with the slot on ``sym_slot`` and sets the slot's valid flag.

3.6 Payload halves at the partition
-----------------------------------

Each data symbol s, from 1 to ``FRAME_SYMBOLS`` - 1, consumes the payload half
tagged s. The early window of s is the next two payload symbols after s,
counted from 1 to ``FRAME_SYMBOLS`` - 1 and wrapping from the last back to 1.
The assembly of a data symbol s examines the half that the partition's ports
present at the 12th ``core_clk`` edge after the edge that samples
``sym_strobe``, as follows, and repeats. A half whose frame ends before the
strobe at the top's ports is presented by then. It reaches the partition's
ports within 13 ``core_clk`` edges of the ``rx_clk`` edge at which
``rx_frame`` is 0, and the examination comes at least 15 edges after that
edge, because the strobe takes 2 edges to reach the partition.

- No half is presented: the half is missing. Every data subcarrier of the
  symbol is written as 0, and the missing-half counter steps.
- The tag is s: the half is current. The symbol reads its payload from it,
  and the partition pulses ``pay_half_done`` 3 cycles after the symbol's
  ``sym_ready`` pulse at the partition ports.
- The tag is in the early window: the half is left for a later symbol. The
  symbol's own half is missing, so it is sent as above and the missing-half
  counter steps.
- Any other tag: the half is stale. The partition pulses ``pay_half_done``,
  steps the stale-half counter, waits 6 cycles for the next presentation and
  examines it.

The preamble, symbols outside any zone, and symbols from ``FRAME_SYMBOLS`` on
examine no half. One lost link frame therefore costs one symbol: its own
strobe finds the next half early and keeps it.

A symbol takes exactly the payload bits its allocated subcarriers need, in
walk order, from bit 31 of word 0 of the half down, continuing through the
words in order. Bits of the half beyond those are ignored. A symbol needs at
most 768 x 6 bits, which is 144 words, so it never reads past its half. A
frame shorter than its symbol's allocation leaves the remaining words of the
half as an earlier frame wrote them, and those are read.

3.7 Walk order
--------------

For a data symbol, the walker visits the zone's logical subchannels in
ascending order and, within each, its data subcarriers in ascending data index
k, as *Subcarrier allocation* defines them. The descriptor match is made once
per subchannel. Each visited subcarrier gives one bank write at its physical
bin: a constellation point if it is allocated, 0 otherwise. Guard, DC and pilot
bins are written by ``dlfa_pilot``. The preamble symbol and zero symbols are
written entirely by ``dlfa_pilot``. Every one of the 1,024 bins of a slot is
written exactly once per assembly.

3.8 Symbol banks
----------------

The four banks are RM_IHPSG13_1P_1024x32 single-port macros. They are
interleaved by bin: bin k of slot s is in bank k[1:0] at address
{s[1:0], k[9:2]}. A bin's word is {I[15:0], Q[15:0]}.

Writes enter four write queues, one per bank. An IFFT read takes all four
banks in its cycle, and every queued write waits. In a cycle without a read
each bank takes the head of its queue. The write sources stall while the
queues could overflow, so no write is lost.

3.9 IFFT read timing
--------------------

The IFFT neighbor requests bin group g of slot s by driving ``ifft_req`` at 1
with ``ifft_addr`` = {s[1:0], g[7:0]} after edge R. The partition returns bins
4g to 4g+3 of that slot on ``ifft_data``, with bin 4g+j on bits
[32j+31:32j], valid from edge R+7 and captured by the neighbor at edge R+8.
Requests can come in every cycle. ``ifft_data`` is 0 in every cycle that
follows no request. The stages are listed in the following table.

=======  ====================================================  ================
Edge     Register                                              Place
=======  ====================================================  ================
R+1      request capture, drives bank address and enables      east edge
         through the IFFT-first multiplexer
R+2      bank input latch, with the slot valid flag sampled    inside each bank
         in the same cycle
R+3      read data capture, no logic between macro and flop    beside each bank
R+4      read data pipeline                                    centre band
R+5      read data pipeline                                    centre band
R+6      slot valid qualification: data forced to 0 if the     east edge
         slot was not valid in the R+1 to R+2 cycle
R+7      output register driving ``ifft_data``                 east edge
=======  ====================================================  ================

A read of a slot that is under assembly, or that was never written after a
core reset, returns zero bins. A read against a queued write to the same bin
cannot return a partly written symbol, because that slot is not valid until
the write has been performed.

3.10 Symbol cycle budget
------------------------

A partition writes one bin per cycle from a single merged stream of the walker
and ``dlfa_pilot``, so each assembly takes 1,024 write cycles. The budget from
``sym_strobe`` at the top port to ``sym_ready`` at the top port is given in the
following table.

==============================================================  ===========
Item                                                            Cycles
==============================================================  ===========
Bin writes at one per cycle                                     1,024
Write cycles lost while the IFFT reads one symbol                256
Strobe and ready registers at the top and partition edges        4
Half selection with two stale halves released                    14
Zone and descriptor set-up, pipeline fill and queue drain        at most 60
Total, against the limit of 1,400                               1,358
==============================================================  ===========


4. Size
=======

Cells are counted at the first synthesis with scan flops and clock gates in.
The plan gave 17,000 cells per partition and 10,000 for the top's own logic.
The first synthesis, in the trial placement run, counted the figures in the
following table.

==========================  ================  =============  ===========
Level                       ``DESC_ENTRIES``  Cells          of which
                                                             buffers
==========================  ================  =============  ===========
``dlfa_carrier``            24                22,033         1,550
``dlfa_carrier``            16                19,894         1,470
``dlfa_top`` own logic      --                4,498          269
==========================  ================  =============  ===========

The partition was over its estimate at the default of 24 entries, so
``DESC_ENTRIES`` is set to 16, the bottom of its legal range, and bursts per
carrier per frame follow it. The descriptor table costs about 180 cells an
entry, so the partition is still about 2,900 cells over the plan. The
planned size of the partition is corrected to 19,900 cells, the count of the
first full pass (run r02). The
top's own logic is less than half of the plan because the link, ring and
strobe units need no more. No logic is added or removed to reach a planned
size.


5. Floorplan
============

Outline ratios are long side to short side. The partition is a 1.5:1
landscape outline and the top a 2:1 portrait outline, so that the four
partitions stack along the east edge in carrier order.

5.1 Partition
-------------

The partition core is sized for 53% utilization on the routed database,
counting standard cells without fill, decap or taps, plus macros. Each bank is
416.64 x 336.46 um, so the four banks take 0.561 mm2. The plan's core of
1,716 x 1,144 um was already at 53.4% at placement with 24 descriptors. The
derivation at 16 descriptors is given in the following table.

=====================================================  ==============
Item                                                   Area
=====================================================  ==============
Logic at the first synthesis                           0.368 mm2
Scan flops, 4,697 at 14.5 um2 more each                0.436 mm2
Placement repair                                       0.443 mm2
First pass on a 1,757.76 x 1,171.80 um core, placed    0.449 mm2
Same pass, routed (14% over placed), at 52.0%          0.510 mm2
Core for 53% with the banks, less 0.3 points margin    2.033 mm2
=====================================================  ==============

The core is therefore 1,746.24 x 1,164.24 um (3,638 sites by 308 rows) at
1.5:1. The die is exactly 1.5:1, 1,761.48 x 1,174.32 um. Its height is a
whole number of 0.42 um tracks, so that the top stacks the partitions on its
track grid. The core was asked for at 7.68 um from the west edge and 5.04 um
from the south edge, but the floorplan moves the core's lower edge up to the
3.78 um row grid, at 7.56 um. The built core is therefore 1,746.24 x
1,160.46 um (3,638 sites by 307 rows, 2.026 mm2), one row short of the
derivation, and the centre band between the bank pin rows is 487.54 um tall.
The first pass had a die of 1,765.44 x 1,186.92 um (1.487:1) with 308 rows.
The outline is fixed at RTL freeze from the routed cell area of the first
full pass.

The banks form a 2 by 2 block in the east half, flush with the north, south
and east core edges. The north pair is placed R0 and the south pair MX, so
that every pin row faces a centre band about 470 um tall. The band holds the
write queues, the bank-side flops and the read pipeline. The west half holds
the register slave, descriptor table, walker, permutation, payload and mapper
logic. IFFT pins sit on the east edge across the band. Every other pin is on
the west edge.

5.2 Top
-------

The top stacks the four partitions, all R0, with 30 um channels, their east
edges 30 um inside the die's east edge. The east gap holds only the port
buffers of the IFFT buses. A west strip holds each payload macro level with
its partition, placed R0 or MX with its long pin edge facing a band of strip
logic that holds that buffer's read register and write-side logic, and the
link, demux, ring, strobe, clock and reset logic. The strip's width is set by
the payload macro and its halos, which makes the die about 2,520 x 5,040 um.

The top's outline is derived from the partition's in the following table.
Metal2 to Metal4 are closed over a payload macro, so the wires to carriers 0
and 3 that pass the macros of carriers 1 and 2 need a routing channel beside
them as well as TopMetal1.

=====================================================  ==============
Part                                                   Size (um)
=====================================================  ==============
West strip: pin margin 10.08, halo 20.16, payload      776.21
macro 685.49, halo 20.16, routing channel 40.32
Partition width                                        1,761.48
East gap for the IFFT port buffers                     30.00
Sum, against the die width of the first pass           2,567.69
Die width, kept from the first pass                    2,571.84
Die height, 2:1 portrait                               5,143.68
Stack: four partitions of 1,174.32 and three           4,786.74
channels of 29.82
Left above and below the stack for the north and       178.47
south pins
=====================================================  ==============

The partitions start at 780.48 um on the 0.48 um column grid and end 29.88 um
inside the east edge. The core lies 10.08 um inside the die, but 2.88 um on
the east edge, so that the rows between the partitions' halos and the IFFT
pins are 16.8 um wide for the port buffers and their antenna diodes.


6. Clocks and timing budgets
============================

Clock insertion is measured at the slow corner from the port to every flop and
macro clock pin, flat through the hierarchy. The core clock budget is given in
the following table.

===========================================================  ==================
Part                                                         Budget
===========================================================  ==================
``core_clk`` port to each partition clock pin, through the   at most 2.2 ns,
root multiplexer                                             spread 0.15 ns
Partition clock pin to any sink                              at most 2.6 ns,
                                                             skew 0.45 ns
Total, against 5.1 ns insertion and 0.8 ns skew              4.8 ns
===========================================================  ==================

The skew inside a partition was budgeted at 0.35 ns up to release 1.1. With
the constraints' 5% derates the skew between two sinks includes a tenth of
their clock paths below the point that they share, so the budget holds the
nominal spread plus about a tenth of the insertion below the partition pin.
Release 1.2's tree of small buffers, with a clock gate ahead of 1,648 more
registers and the buffers that balance the gated and free branches, takes
2.06 ns from the partition pin to its latest sink at slow, against 1.64 ns
in release 1.1, so the derates alone take about 0.19 ns where they took
0.13 ns. The budget inside a partition is therefore 0.45 ns, which leaves
0.26 ns of nominal spread, as release 1.1's tree had (0.21 ns). Together
with the 0.15 ns over the partition pins, 0.20 ns of the 0.8 ns remain for
the top's own registers and payload macros against the partitions.

The core clock enters at the west edge mid-height and runs as a spine in the
west strip to each partition's clock pin and each payload macro. Top flops are
balanced to the partitions' mean internal arrival.

The link capture flops sit beside the west-edge pins on a short branch of
``rx_clk``, with insertion near 1 ns, at most 3.5 ns, and spread at most
0.5 ns. Data lanes are matched to that branch so that each lane's data and
clock delays differ by at most 0.6 ns at the slow and fast corners.
Falling-edge capture uses a clock inverter behind a wrapper.

The port budgets at the top are given in the following table. Core clock and
ring port delays count from the mean clock arrival at the port registers,
because the neighbors' trees are matched to this one. The link lanes are
timed against the clock pin. Ports without a stated minimum delay take a
minimum of zero for hold.

=====================================  ===============  ==========================
Ports                                  Clock            Budget
=====================================  ===============  ==========================
``rx_data``, ``rx_frame``              ``rx_clk``       valid 2.0 ns before and
                                       both edges       after each edge
``ifft_req``, ``ifft_addr``            ``core_clk``     input delay 4.2 ns
``ifft_data``                          ``core_clk``     output delay 3.8 ns
``ring_in_*``, ``ring_out_*``          ``ring_clk``     40% of the period
``sym_strobe``, ``sym_frame``,         ``core_clk``     40% of the period
``sym_ready``, ``sym_slot``
=====================================  ===============  ==========================

The top's buffers take at most 0.6 ns of the IFFT budgets, so the partition's
own constraints use 4.8 ns input and 4.4 ns output delay for its IFFT ports.
The partition's other ports connect to registers in the top and are budgeted
at 40% of the period on each side.

The bank read path binds. A bank's clock-to-data is 7.3 ns at the slow corner,
which leaves about 1.5 ns for wire, skew and setup after derate and
uncertainty, so read data goes straight into a flop beside the pins. The
payload macro's 6.6 ns read is registered in the top beside the macro before
it crosses into a partition.


6.1 Clock trees
---------------

Each tree is built from small buffers, with the tree builder given its buffer
list, because left to choose it takes ``sg13g2_buf_16`` everywhere. The
Liberty fanout limit of 8 binds the clock buffers, so every leaf drives at
most eight sinks within 60 um. The partition's tree is described in the
following table.

========================  ===================================================
Part                      Design
========================  ===================================================
Root                      ``sg13g2_buf_8`` at the ``core_clk`` pin
Branches                  ``sg13g2_buf_4`` or ``sg13g2_buf_8`` at each branch
                          and every 200 um of leg, chosen by the tree builder
Leaves                    ``sg13g2_buf_4``, up to eight sinks
Clock gates               ``sg13g2_slgcp_1`` on the macro tree, each with a
                          tree of its own below
Banks                     one ``sg13g2_buf_16`` beside each bank's clock pin,
                          because the macro tree reaches the banks over long
                          legs
Balance                   buffers on early subtrees and single clock pins
========================  ===================================================

A gated register is clocked through its gate and the gate's own tree, so it
arrives up to 0.4 ns after a free register of the same tree. The tree is
balanced twice to the 99th percentile of the sink arrivals at the slow
corner, once on placement estimates after the tree is built and once on
global routes before routing. A subtree whose latest sink is early by more
than one buffer's delay (0.12 ns at a leaf, 0.15 ns at a branch) gets an
``sg13g2_buf_4`` or ``sg13g2_buf_8`` on its root net, as high in the tree
as possible, and a register still 0.10 ns early gets an ``sg13g2_buf_1`` on
its clock pin. Branches behind those buffers can come out late once the
partition is routed and extracted, so after detailed routing each balance
buffer whose sinks all lie late is taken out again: one whose last sink is
more than 0.08 ns after the median sink at slow, and whose sinks stay at
least 0.02 ns after the earliest without its delay.

The partition's tree in release 1.2 (run r20) is made of the cells in the
following table.

=============================================  ====================  =======
Part                                           Cell                  Count
=============================================  ====================  =======
Root and branches                              ``sg13g2_buf_8``      808
Leaves                                         ``sg13g2_buf_4``      306
Tree builder's delay chains on the macro tree  ``sg13g2_buf_8``      43
Bank clock pins                                ``sg13g2_buf_16``     4
Balance after the tree, subtrees               ``sg13g2_buf_4``,     336
                                               ``sg13g2_buf_8``
Balance after the tree, clock pins             ``sg13g2_buf_1``      993
Balance on global routes, subtrees             ``sg13g2_buf_4``,     263
                                               ``sg13g2_buf_8``
Balance on global routes, clock pins           ``sg13g2_buf_1``      396
Splits of clock nets over eight loads          ``sg13g2_buf_8``      2
Clock gates                                    ``sg13g2_slgcp_1``    73
=============================================  ====================  =======

Release 1.1's tree had 1,081 ``sg13g2_buf_16``, 29 ``sg13g2_buf_4`` and 31
``sg13g2_buf_1``. The figures of both trees, flat through the hierarchy with
sign-off's parasitics, are given in the following table, derated at slow and
fast with the nominal figure in brackets.

=============================================  ===================  ===================
Figure                                         Release 1.2 (r24)    Release 1.1 (r14)
=============================================  ===================  ===================
Partition pin to latest sink, slow             2.069 (1.970) ns     1.637 (1.560) ns
Partition pin to latest sink, fast             0.862 (0.821) ns     0.722 (0.688) ns
Skew inside a partition, slow                  0.389 (0.201) ns     0.338 (0.209) ns
Skew inside a partition, fast                  0.171 (0.091) ns     0.140 (0.081) ns
Clock slew at the sinks, typ                   106.4 ps             86.1 ps
Clock power, typ, sustained workload           6.78 mW              14.66 mW
=============================================  ===================  ===================

The top's ``core_clk`` spine keeps ``sg13g2_buf_16`` at its root, its
splits and its four leaves, since each drives a leg of about 600 um to a
partition pin. Each leaf drives an ``sg13g2_buf_8`` tap for its payload
macro's read clock and one for the top's registers. Below the register taps,
and on the ``rx_clk`` tree and the ring tree, the tree builder uses the
partition's buffer list with 100 um legs. The top's registers are delayed
at their tap to the partitions' mean internal arrival, as before. From
release 1.2's run r24 the top's ECO stage sizes each leaf on the routed
top's extraction so that the four partition pins' arrivals meet: a smaller
leaf delays its partition, payload macro and register tap alike, and in r24
the leaves of ``u_carrier0`` and ``u_carrier1`` are ``sg13g2_buf_8`` (spread
over the partition pins 0.101 ns derated at slow, against the 0.15 ns
budget). The same stage sizes up the driver of any clock net whose register
pins exceed 0.17 ns of slew at slow on that extraction, or gives those
pins a buffer of their own (in r24 two drivers became ``sg13g2_buf_16`` and
one register of ``u_paybuf1`` got an ``sg13g2_buf_8``). In run r20
the top's own clock cells are 12 ``sg13g2_buf_16`` (the 11 of the spine and a
repeater on the ring clock), 237 ``sg13g2_buf_8``, 174 ``sg13g2_buf_4``, eight
``sg13g2_buf_2`` and 19 delay cells, where release 1.1's top had 393
``sg13g2_buf_16`` on its clock nets after the tree stage.


7. Power
========

The supplies are VDD and VSS, and each SRAM's VDDARRAY is tied to VDD. The 3%
static IR-drop limit per rail is split 1.5% to the partition and 1.5% to the
top, since the drops add. The partition grid uses Metal1 rails, Metal5 straps
that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that are its
supply pins. The top grid puts TopMetal2 straps over everything and joins each
partition's TopMetal1 pins from them. Partition signals route on Metal1 to
Metal5, and the top adds TopMetal1 for signals.

Registers that are loaded rarely are clock gated. Each of the ten 40-bit
entries of a bank write queue has its own gate, opened by a push to that
entry, since an entry is loaded about once in 40 cycles of the sustained
workload. The descriptor, zone, preamble and configuration registers are
gated by their write enables. Power is judged at the typical corner on the
bench's sustained workload, and the targets of each release and their
results are given in the following table.

==========================================  ============  ============  ==============
Figure, typ, sustained workload             Release 1.1   Release 1.2   Release 1.2
                                            (r14)         target        (r24)
==========================================  ============  ============  ==============
Partition power                             33.17 mW      21.0 mW       18.76 mW
Partition clock power                       14.66 mW      6.0 mW        6.78 mW
Block power, four partitions and the top    142.68 mW     95 mW         82.26 mW
Clock power of the top's own cells          6.90 mW       --            4.13 mW
==========================================  ============  ============  ==============

The partition's clock power misses its target. About 2.5 mW of it is in the
buffers that balance gated and free branches (section 6.1), which the skew
budget inside a partition needs.


8. Test
=======

Every flop is a scan flop. Each partition has eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, declared in its RTL with the outputs
held low until the flow stitches the chains. The top threads top chain i
through chain i of carriers 0 to 3 and appends its own flops, with a lockup
latch wherever a chain changes clock domain or edge. No chain ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, used on the zone table, preamble series, configuration and
descriptor registers and on each entry of the bank write queues, and opened
by ``scan_en``. SRAM BIST pins are tied
inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1.
