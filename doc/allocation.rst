.. ============================================================================
.. allocation.rst : subcarrier allocation of one 1,024-bin symbol
.. ============================================================================

=====================
Subcarrier Allocation
=====================

This chapter defines how the partition fills the 1,024 bins of one 10 MHz
downlink OFDMA symbol. It covers the three zone types (DL PUSC, DL FUSC and
AMC 2x3), the pilots, the preamble, the data mapping and the fixed-point
values that are written to the symbol banks. The reference model imports
``model/allocation_tables.py``, which holds every table of this chapter, and
the RTL must match it bit for bit.

The permutations follow IEEE Std 802.16e-2005 and IEEE Std 802.16-2009,
section 8.4 (OFDMA PHY). Section 10 lists which figures were compared with
independent reproductions of the standard and which are values of this
project that could not be checked against the published text.


1 Symbol Layout
===============

Bin k (0 to 1023) counts from the lowest frequency, and the DC subcarrier is
bin 512. Every bin is written exactly once per symbol, as data, pilot,
preamble carrier or zero. Each zone type has its own guard bands, and the
resulting bin counts are given in the following table.

=========  ==========  ===========  ====  ======  ========  ===========  =============
Zone type  Left guard  Right guard  DC    Pilots  Data      Subchannels  Data per
                                                                         subchannel
=========  ==========  ===========  ====  ======  ========  ===========  =============
DL PUSC    92          91           1     120     720       30           24
DL FUSC    87          86           1     82      768       16           48
AMC 2x3    80          79           1     96      768       48           16
=========  ==========  ===========  ====  ======  ========  ===========  =============

The left guard occupies bins 0 up to the count minus one, and the right guard
occupies the top bins up to 1023. The bins between the guards other than DC
are the used bins. They are numbered as a used index u from 0 at the lowest
used bin, skipping the DC bin, except in DL FUSC, where the index includes DC
(section 3.1).

Symbol index t counts the symbols of the current zone from 0. In the first
DL PUSC zone, t = 0 is the first symbol after the preamble.


2 DL PUSC
=========

2.1 Clusters and Pilots
-----------------------

The 840 used bins of a PUSC symbol (bins 92 to 932 without bin 512) form 60
physical clusters of 14 adjacent subcarriers. Physical cluster p holds used
indices 14p to 14p + 13, so cluster 29 ends at bin 511 and cluster 30 starts
at bin 513. Each cluster carries two pilots, at positions 4 and 8 of the
cluster when t is even and at positions 0 and 12 when t is odd. The
remaining 12 subcarriers of a cluster are its data subcarriers, numbered
0 to 11 in increasing frequency.

2.2 Cluster Renumbering
-----------------------

Physical cluster p becomes logical cluster RS[(p + c) mod 60], where RS is
the renumbering sequence for FFT size 1,024 and c is the rotation. The
rotation is 0 when the zone's cluster rotation bit is clear, and
(13 x DL_PermBase) mod 60 when it is set. The standard uses no rotation in
the first DL zone and in STC zones with Use All SC indicator 0, and the
rotation in all other zones, so software sets the bit accordingly. The
sequence is given in the following table, read row by row (entry 0 is the
top left, entry 59 the bottom right).

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
6     48    37    21    31    40    42    56    32    47    30    33
54    18    10    15    50    51    58    46    23    45    16    57
39    35    7     55    25    59    53    11    22    38    28    19
17    3     27    12    29    26    5     41    49    44    9     8
1     13    36    14    43    2     20    24    52    4     34    0
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The RTL needs the inverse mapping. With RSinv the inverse of the sequence,
logical cluster L lies in physical cluster (RSinv[L] - c) mod 60.

2.3 Major Groups
----------------

The logical clusters form six major groups, and each group carries its own
subchannels. A zone in this design always uses all six groups, so the
logical subchannels 0 to 29 are numbered continuously across the groups as
in the following table.

=====  ================  =================  ===========  ==========  ============
Group  Logical clusters  Logical            Subchannels  Local       Permutation
                         subchannels        N            index s     base
=====  ================  =================  ===========  ==========  ============
0      0 to 11           0 to 5             6            0 to 5      PB6
1      12 to 19          6 to 9             4            0 to 3      PB4
2      20 to 31          10 to 15           6            0 to 5      PB6
3      32 to 39          16 to 19           4            0 to 3      PB4
4      40 to 51          20 to 25           6            0 to 5      PB6
5      52 to 59          26 to 29           4            0 to 3      PB4
=====  ================  =================  ===========  ==========  ============

The local index s is the logical subchannel minus the first subchannel of its
group. The two permutation bases are given in the following table.

=====  ======================
Name   Entries 0 to N - 1
=====  ======================
PB6    3, 2, 0, 4, 5, 1
PB4    3, 0, 2, 1
=====  ======================

2.4 Subcarrier Permutation
--------------------------

A group of N subchannels holds 24N data subcarriers (144 for N = 6, 96 for
N = 4), numbered by the group data index d = 12 x (L - L0) + j, where L0 is
the group's first logical cluster and j the data subcarrier within logical
cluster L. Data subcarrier k (0 to 23) of local subchannel s is group data
index::

   d(k, s) = N x n_k + ((p_s[n_k mod N] + DL_PermBase) mod N)

with n_k = (k + 13s) mod 24 and p_s[x] = PB[(x + s) mod N], which is the
permutation base rotated left s times. DL_PermBase is the zone's 5-bit
permutation base (0 to 31). In the first DL zone it equals IDcell.

2.5 Mapping Procedure
---------------------

Logical subchannel S (0 to 29), data index k (0 to 23) and symbol index t
map to a bin through the following steps.

1. Find the major group of S, its N, PB, first subchannel S0 and first
   logical cluster L0 from the table of section 2.3, and set s = S - S0.
2. Compute n_k = (k + 13s) mod 24 and d = N x n_k + ((PB[(n_k mod N + s)
   mod N] + DL_PermBase) mod N).
3. Set L = L0 + floor(d / 12) and j = d mod 12.
4. Convert j to the position q inside the cluster, skipping the pilots.
   For even t, q = j + [j >= 4] + [j >= 7]. For odd t, q = j + 1 + [j >= 11].
   The bracket is 1 when the condition holds and 0 otherwise.
5. Find the physical cluster p = (RSinv[L] - c) mod 60.
6. Compute u = 14p + q and the bin 92 + u, plus 1 when that sum is 512 or
   more.


3 DL FUSC
=========

3.1 Pilots
----------

DL FUSC indexes its 851 used subcarriers as i = 0 to 850 from bin 87, with
the DC subcarrier included as i = 425, so bin = 87 + i. The pilots are the
union of two variable sets and two constant sets, given in the following
table. The variable sets move up by 6 on odd symbols, so a pilot of a
variable set lies at its listed index plus 6 x (t mod 2). The constant sets
never move.

==================  ===============================  =======
Set                 Indices i                        Pilots
==================  ===============================  =======
Variable set 0      24m, m = 0 to 34                 35
Variable set 1      12 + 24m, m = 0 to 34            35
Constant set 0      9 + 144m, m = 0 to 5             6
Constant set 1      81 + 144m, m = 0 to 5            6
==================  ===============================  =======

Variable pilots always fall on even indices and constant pilots on odd
indices, so the 82 pilots never coincide, and none of them is the DC index.
The remaining 768 indices are the data subcarriers of the symbol. They are
numbered as the data rank r = 0 to 767 in increasing frequency.

3.2 Subcarrier Permutation
--------------------------

The 768 data subcarriers form 48 groups of 16 adjacent ranks, and every
subchannel takes one subcarrier from each group. The permutation base for
FFT size 1,024 is given in the following table.

=====  ==============================================================
Name   Entries 0 to 15
=====  ==============================================================
PB16   6, 14, 2, 3, 10, 8, 11, 15, 9, 1, 13, 12, 5, 7, 4, 0
=====  ==============================================================

Subchannel s (0 to 15), data index k (0 to 47) and symbol index t map to a
bin through the following steps.

1. Compute n_k = (k + 13s) mod 48.
2. Compute the rank r = 16 x n_k + ((PB16[(n_k mod 16 + s) mod 16] +
   DL_PermBase) mod 16).
3. Take the data subcarrier of rank r in the pilot pattern of symbol t. Its
   bin is 87 + i.


4 AMC 2x3
=========

The 864 used bins of an AMC symbol (bins 80 to 944 without bin 512) form 96
AMC bins of 9 adjacent subcarriers. AMC bin b (0 to 95) holds used indices 9b
to 9b + 8, so AMC bins 0 to 47 lie below DC and 48 to 95 above it. Each AMC
bin carries one pilot at position 3 x (t mod 3) + 1 and eight data
subcarriers at the other positions.

Subchannel s (0 to 47) consists of AMC bins 2s and 2s + 1, which gives 16
data subcarriers per symbol. A 2x3 slot is one subchannel over three
consecutive symbols of the zone, 48 data subcarriers in all. Subchannel s,
data index k (0 to 15) and symbol index t map to a bin through the following
steps.

1. Set b = 2s + floor(k / 8) and j = k mod 8.
2. Set q = j, plus 1 when j is at or above the pilot position
   3 x (t mod 3) + 1.
3. Compute u = 9b + q and the bin 80 + u, plus 1 when that sum is 512 or
   more.

This numbering of subchannels by adjacent AMC bins is a definition of this
project. The standard groups bins into bands and numbers AMC subchannels
within the allocated bands, and that numbering is left to software, which
chooses the subchannel offsets of each burst.


5 Pilot Modulation
==================

Every pilot is a BPSK value with an amplitude of 4/3 relative to a data
subcarrier of unit power, which is a 2.5 dB boost. A pilot in bin x carries
I = +4/3 when w = 0 and I = -4/3 when w = 1, with Q = 0, where w is the
PRBS output bit numbered x - G and G is the zone's left guard count. The
first used bin therefore takes output bit 0, and the PRBS advances once per
bin up to the last used bin. The DC bin also advances it.

The PRBS has the generator 1 + X^9 + X^11 and an 11-bit register b0 to b10.
Each step outputs b10, moves b0 to b9 into b1 to b10 and loads b0 with
b8 XOR b10. The register is loaded at the start of every symbol with the
zone's initialization vector, which is given in the following table.

=========  ============================================================
Bits       Value
=========  ============================================================
b0 to b4   DL_PermBase bits 4 to 0 (b0 holds bit 4)
b5, b6     PRBS_ID + 1, bit 1 in b5 and bit 0 in b6
b7 to b10  1, 1, 1, 1
=========  ============================================================

In the first DL zone, DL_PermBase is IDcell and PRBS_ID is the segment
number, as the standard requires. Both fields come from the zone entry, so
the hardware does not treat the first zone differently.


6 Preamble
==========

The preamble symbol uses only the carriers of one of three carrier sets. With
segment n (0, 1 or 2), carrier k (0 to 283) is bin 86 + n + 3k. Bins 0 to 85
and 938 to 1023 are guards, and every bin outside the carrier set is zero.

Each carrier is BPSK with I = +2 x sqrt(2) when series bit w_k = 0 and
I = -2 x sqrt(2) when w_k = 1, with Q = 0. Carrier 142 of segment 0 falls on
the DC bin. It is written as zero, and its series bit is not used, so
segment 0 has 283 carriers and segments 1 and 2 have 284.

The standard lists 114 series of 284 bits, one per IDcell and segment. The
design holds none of them. Software writes the series of the carrier into
nine 32-bit registers, with series bit k in register floor(k / 32) at bit
position k mod 32, and writes the segment number. Bits 284 to 287 of the
last register are ignored. Bit 0 is the first bit of the series as the
standard lists it, which is the most significant bit of its first
hexadecimal digit.


7 Data Modulation
=================

7.1 Bit Mapping
---------------

A data subcarrier takes 2, 4 or 6 bits, b0 first in the order in which the
payload delivers them. b0 sets the sign of I and b1 the sign of Q, with 0
meaning positive. The remaining bits set the magnitudes as odd levels, with
b2 (and b4) for I and b3 (and b5) for Q. The level assignment is given in the
following table.

==========  =====================  ========================  ==============
Modulation  Magnitude bits         Level by bits             Normalization
==========  =====================  ========================  ==============
QPSK        none                   1                         1/sqrt(2)
16-QAM      I: b2, Q: b3           0 = 1, 1 = 3              1/sqrt(10)
64-QAM      I: b2 b4, Q: b3 b5     01 = 1, 00 = 3, 10 = 5,   1/sqrt(42)
                                   11 = 7
==========  =====================  ========================  ==============

For example, 16-QAM bits 1001 give I = -1/sqrt(10) and Q = +3/sqrt(10).

7.2 Boost
---------

Each burst descriptor carries the 3-bit Boosting code of its DL-MAP IE, which
scales the data subcarriers of the burst. Pilots and preamble carriers are
never boosted. The codes are given in the following table.

=====  ========  ====================
Code   Boost     Amplitude factor
=====  ========  ====================
000    0 dB      1
001    +6 dB     10^(6/20)
010    -6 dB     10^(-6/20)
011    +9 dB     10^(9/20)
100    +3 dB     10^(3/20)
101    -3 dB     10^(-3/20)
110    -9 dB     10^(-9/20)
111    -12 dB    10^(-12/20)
=====  ========  ====================

7.3 Fixed-Point Values
----------------------

I and Q are 16-bit two's complement numbers in which 8192 is amplitude 1
(Q2.13), so a unit-power constellation without boost has an RMS of 8192 per
complex sample. Every output value is round(8192 x level x normalization x
factor), rounded to the nearest integer with halves away from zero. A
negative level gives the negated value. The values are given in the
following table, which the RTL holds as a constant table indexed by
modulation, level and boost code.

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Modulation  Level  000    001    010    011    100    101    110    111
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
QPSK        1      5793   11558  2903   16326  8182   4101   2055   1455
16-QAM      1      2591   5169   1298   7301   3659   1834   919    651
16-QAM      3      7772   15506  3895   21903  10978  5502   2757   1952
64-QAM      1      1264   2522   634    3563   1786   895    449    318
64-QAM      3      3792   7566   1901   10688  5357   2685   1346   953
64-QAM      5      6320   12611  3168   17813  8928   4474   2243   1588
64-QAM      7      8848   17655  4435   24938  12499  6264   3140   2223
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The pilot and preamble amplitudes in the same scale are given in the
following table.

==================  =============  =========
Carrier             Amplitude      Value
==================  =============  =========
Pilot               4/3            10923
Preamble carrier    2 x sqrt(2)    23170
==================  =============  =========

7.4 Bin Word
------------

A bin is stored as one 32-bit word with I in bits 31:16 and Q in bits 15:0.


8 Unused Bins
=============

Guard bins, the DC bin and every data subcarrier that no valid burst covers
are written as zero. In a preamble symbol, every bin outside the active
carrier set is zero as well.


9 Reference Model
=================

The module ``model/allocation_tables.py`` holds the tables above and the
functions in the following table. Zone types are the strings ``"PUSC"``,
``"FUSC"`` and ``"AMC"``. The names are stable because the reference model
of the design imports them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Function
     - Result
   * - ``bin_of(zone_type, perm_base, symbol_index, subchannel, k, rotate_clusters=False)``
     - bin of data subcarrier k of the subchannel
   * - ``pilot_bins(zone_type, perm_base, symbol_index, prbs_id=0)``
     - ``{bin: (I, Q)}`` of the pilots of the symbol
   * - ``preamble_bins(segment, series)``
     - ``{bin: (I, Q)}`` of the preamble carriers
   * - ``map_point(modulation, bits, boost_code)``
     - integer ``(I, Q)`` of one data subcarrier
   * - ``guard_bins(zone_type)``
     - list of guard bins
   * - ``data_bin_list(zone_type, symbol_index)``
     - data bins in increasing order
   * - ``bin_word(i_value, q_value)``
     - 32-bit bin word

The constants ``LEVEL_TABLE``, ``PILOT_AMPLITUDE`` and
``PREAMBLE_AMPLITUDE`` hold the integers of section 7.3. Running the module
checks, for every zone type, symbol parity, DL_PermBase 0 to 31 and both
rotation settings, that every (subchannel, k) maps to a distinct bin and that
data, pilot, guard and DC bins partition the 1,024 bins with the counts of
section 1. The following table gives check values for the RTL testbench.

=========  ===========  ==  ==========  ==  ========  ===
Zone type  DL_PermBase  t   Subchannel  k   Rotation  Bin
=========  ===========  ==  ==========  ==  ========  ===
DL PUSC    0            0   0           0   off       922
DL PUSC    5            1   13          7   off       150
DL PUSC    5            1   13          7   on        921
DL FUSC    0            0   0           0   n/a       94
DL FUSC    7            1   9           30  n/a       154
AMC 2x3    0            2   47          15  n/a       944
=========  ===========  ==  ==========  ==  ========  ===


10 Sources and Unchecked Figures
================================

The standard's text was not available to the project, so its figures were
compared with independent public reproductions where these exist. The status
of each figure is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - IEEE Std 802.16-2009 section
     - Status
   * - PUSC guards, 60 clusters of 14, renumbering sequence, PB6, PB4, pilot positions, 720 data and 120 pilots
     - 8.4.6.1.2.1
     - matches public reproductions
   * - PUSC rotation by 13 x DL_PermBase
     - 8.4.6.1.2.1
     - matches a public reproduction
   * - Permutation formula with DL_PermBase
     - 8.4.6.1.2.2.2
     - matches the corrigendum to IEEE Std 802.16-2004
   * - Local subchannel index s in PUSC
     - 8.4.6.1.2.1
     - reading of this project, not checked
   * - FUSC DC inside the index range, odd-symbol shift of 6
     - 8.4.6.1.2.2
     - confirmed by working-group discussion of the FUSC tables
   * - FUSC guards 87 and 86, pilot sets, PB16
     - 8.4.6.1.2.2
     - values of this project, not checked against the 1,024 table
   * - AMC bin structure, pilot position rule, subchannel numbering
     - 8.4.6.3
     - values of this project, not checked
   * - PRBS generator and initialization fields
     - 8.4.9.4.3
     - field contents match a public reproduction, bit order and the per-symbol reload not checked
   * - Pilot amplitude 4/3
     - 8.4.9.4.3
     - not checked
   * - Preamble carrier sets, guards of 86, zero DC carrier
     - 8.4.6.1.1
     - matches a public reproduction
   * - Preamble amplitude 2 x sqrt(2)
     - 8.4.6.1.1
     - not checked
   * - QPSK bit mapping
     - 8.4.9.4.2
     - consistent with a public receiver
   * - 16-QAM and 64-QAM bit mapping
     - 8.4.9.4.2
     - not checked
   * - Boosting codes
     - 8.4.5.3 (DL-MAP IE)
     - matches a public reproduction (the WiMAX DL-MAP decoder of Wireshark)

Every figure marked as not checked is the value of this project. The RTL was
frozen with these figures unchecked, so each must still be compared with the
published standard, and a difference would change the RTL.
