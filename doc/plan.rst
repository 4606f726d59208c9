.. ==================================================================
.. plan.rst
.. Fulnek-ED specification and implementation plan
.. ==================================================================

==========================================
Fulnek-ED wavelet subband decoder
==========================================

1 Design
========

Fulnek-ED decodes the entropy-coded wavelet subbands of an intra-only,
Dirac-style picture format. It is built on IHP SG13G2 and runs at 116 MHz
(8.62 ns) at the slow corner.

Pictures are cut into slices of 32 rows that are coded independently. Eight
decode streams work on separate slices. The streams are grouped in pairs, and
each pair shares one binary arithmetic decoder inside a lane. The lane is
hardened once as the partition ``fulnek_lane`` and placed four times
(``u_lane0`` to ``u_lane3``) in the top level ``fulnek``.

The top level reads the picture header and slice table over a 64-bit AXI4
read master, prefetches slice bytes into two 512x64 SRAMs and hands each slice
to a free stream. Decoded coefficients return to the top, are packed four to a
64-bit word in two 256x64 write-combining SRAMs and leave over a 64-bit AXI4
write master for the wavelet synthesis block. Software queues pictures over
APB3 on its own clock ``pclk``. Ports and registers are specified in the
interface document (Fulnek-ED interface, all sections).

The levels are listed below.

======================  ==========  =========================  ==========================================
Level                   Module      Instances                  SRAM macros
======================  ==========  =========================  ==========================================
Top                     fulnek      1                          2 x RM_IHPSG13_1P_512x64_c2_bm_bist,
                                                               2 x RM_IHPSG13_1P_256x64_c2_bm_bist
Partition               fulnek_lane u_lane0 to u_lane3         2 x RM_IHPSG13_1P_512x32_c2_bm_bist,
                                                               1 x RM_IHPSG13_1P_512x64_c2_bm_bist
======================  ==========  =========================  ==========================================

The number of streams in a lane is the parameter ``STREAMS_PER_LANE``. It is
2, since one stream per lane retires a bin only every other cycle and the
block would then top out at half the required throughput.

2 Bit stream format
===================

This section defines the format bit for bit. The Python reference model in
``model/`` implements it, and every decoded coefficient of the RTL must equal
the model's.

2.1 Picture in memory
---------------------

A picture is described by a picture header in memory at the header address
(a multiple of 8 bytes). The header is a sequence of 64-bit little-endian
words. Word 0 holds the picture size, and words 1 to N hold the slice table,
one word per slice.

The fields of word 0 are given below.

=======  =============  ==============================================================
Bits     Field          Meaning
=======  =============  ==============================================================
15:0     width          luma width W in samples
31:16    height         coded height H in rows
63:32    reserved       ignored
=======  =============  ==============================================================

The picture has N = ceil(H / 32) slices. Slice k covers rows 32k to
32k + 31. When H is an odd multiple of 16, the last slice has 16 rows.

The fields of a slice table word are given below.

=======  =============  ==============================================================
Bits     Field          Meaning
=======  =============  ==============================================================
31:0     offset         byte offset of the slice data from the header address;
                        bits 2:0 are ignored and read as 0
55:32    bytes          slice length in bytes, slice header included
63:56    reserved       ignored
=======  =============  ==============================================================

Slice data lies at header address + offset (modulo 2^32). Byte i of the slice
is byte i mod 8 of the 64-bit word at (slice address + i) with bits 2:0 of the
address cleared, little-endian.

2.2 Format limits and header errors
-----------------------------------

The limits below follow from the fixed memory sizes.

=====================  ============================================  ===========================================================
Item                   Limit                                         Reason
=====================  ============================================  ===========================================================
Luma width W           256 to 2048, a multiple of 32                 a level-1 luma row of 1024 coefficients fills one row store
                                                                     at two per word; the chroma level-4 band then has a whole
                                                                     number of coefficients, at least 8
Coded height H         16 to 4096, a multiple of 16 (1080 is         every band of every slice has a whole number of rows
                       coded as 1088)
Wavelet depth          4 levels, 13 subbands per component           parent significance of one 2048-wide slice is 16,384 bits
Chroma                 4:2:2, components coded Y, Cb, Cr             chroma width W/2, full height
Slice                  32 rows, the last slice 16 or 32 rows         contexts are reset at every slice
Slice length           0 to 2^24 - 1 bytes                           field width
Coefficient            16-bit signed after dequantization            four coefficients to a 64-bit output word
=====================  ============================================  ===========================================================

A header whose width or height breaks these limits is a header error. The
picture is then not decoded. Its slice table is not read, no coefficient is
written, and it completes in picture order with the header-error status bit
set (interface section 4.3).

2.3 Slice data
--------------

Slice bytes 0 to 3 are the slice header, and the arithmetic-coded data starts
at byte 4. Every byte at an index of ``bytes`` or more reads as 0, so a slice
shorter than 4 bytes has a header of zeros, and the arithmetic decoder reads
zero pad bits past the last byte without waiting for data.

=======  =============  ==============================================================
Byte     Field          Meaning
=======  =============  ==============================================================
0        qindex_luma    quantizer index of the Y component
1        qindex_chroma  quantizer index of the Cb and Cr components
2, 3     reserved       ignored
=======  =============  ==============================================================

Bits of the arithmetic-coded data are read most significant bit first, byte 4
first.

2.4 Subbands and scan order
---------------------------

Each slice holds three components in the order Y, Cb, Cr. The component width
Wc is W for Y and W/2 for Cb and Cr, and the slice height R is 32 or 16 rows.
A component holds 13 subbands of a depth-4 transform, coded from coarse to
fine in the order below.

=====  ======  =====  ===============  ================
Band   Name    Level  Parent band      Quantizer add
=====  ======  =====  ===============  ================
0      LL4     4      none             0
1      HL4     4      0 (LL4)          1
2      LH4     4      0 (LL4)          1
3      HH4     4      0 (LL4)          2
4      HL3     3      1                2
5      LH3     3      2                2
6      HH3     3      3                3
7      HL2     2      4                3
8      LH2     2      5                3
9      HH2     2      6                4
10     HL1     1      7                4
11     LH1     1      8                4
12     HH1     1      9                5
=====  ======  =====  ===============  ================

A band at level L is Wc >> L coefficients wide and R >> L rows high. Its
coefficients are decoded in raster order along whole rows, row 0 first. For a
coefficient at column x and row y of a band:

* the left neighbour is the band's value at (x - 1, y), the above neighbour
  at (x, y - 1) and the above-left neighbour at (x - 1, y - 1), each 0 where
  it falls outside the band;
* the parent is the value at (x, y) of band 0 for bands 1 to 3, and at
  (x >> 1, y >> 1) of the parent band for bands 4 to 12; band 0 has none.

A coefficient is significant when its quantized magnitude is not 0. The
neighbours and the parent refer to quantized values of the same slice and
component, so slices are independent.

2.5 Codeblocks and zero-skip flags
----------------------------------

Bands 1 to 12 are divided into codeblocks 16 coefficients wide and 4 rows
high, the last codeblock of a row narrower where the band width is not a
multiple of 16 and the codeblocks shorter where the band has fewer than 4
rows. Band 0 has no codeblocks.

When the raster scan reaches a coefficient with x mod 16 = 0 and y mod 4 = 0
in bands 1 to 12, it first decodes the zero-skip flag of the codeblock that
starts there. When the flag is 1, every coefficient of that codeblock is 0 and
no bin is decoded for it. When it is 0, each coefficient of the codeblock is
decoded as in section 2.7.

2.6 Contexts
------------

Each stream holds 17 contexts, each a 16-bit probability p0 that the next bin
is 0, in units of 2^-16. Every context is set to 32768 at the start of each
slice. The context of a bin is selected as follows.

For a coefficient, let p be 1 when its parent is significant and 0 otherwise,
and let s be the sum of min(\|left\|, 3), min(\|above\|, 3) and
min(\|above-left\|, 3). The neighbourhood class n is 0 for s = 0, 1 for s of 1
or 2, and 2 for s of 3 or more.

The context indices are listed below.

==========  =================================================
Index       Bin
==========  =================================================
0 to 5      follow bin 1, index 3p + n
6, 7        follow bin 2, index 6 + p
8           follow bin 3
9           follow bin 4
10          follow bins 5 to 14
11          data bin 1
12          data bins 2 to 14
13          sign, left neighbour greater than 0
14          sign, left neighbour less than 0
15          sign, left neighbour equal to 0
16          zero-skip flag
==========  =================================================

After a bin b is decoded with a context whose probability is p0, the context
is updated to p0 + ((65536 - p0) >> 5) for b = 0 and to p0 - (p0 >> 5) for
b = 1. A probability therefore stays between 31 and 65505.

2.7 Arithmetic decoding and debinarization
------------------------------------------

The arithmetic decoder of a stream holds a 16-bit range and a 16-bit value.
At the start of the arithmetic-coded data, range is 0xFFFF and value is the
first 16 bits of the data.

A bin is decoded with probability p0 as follows, all arithmetic on 16-bit
registers, unsigned, modulo 2^16:

#. t = (range * p0) >> 16.
#. When value < t, the bin is 0 and range becomes t. Otherwise the bin is 1,
   value becomes value - t and range becomes range - t.
#. While range < 0x8000, range becomes range << 1 and value becomes
   (value << 1) | next data bit.

A correctly coded stream keeps value below range. A corrupt stream is decoded
by the same rules, so its output is defined and equal in model and RTL.
Renormalization consumes at most 12 bits for one bin, since t and range - t
are both at least 15 for a probability between 31 and 65505 and a range of at
least 0x8000.

The magnitude of a coefficient is coded in interleaved exp-Golomb form with
at most 14 data bins:

.. code-block:: text

   value = 1
   for k = 1 to 14:
       if decode(follow context k) == 1: stop
       value = (value << 1) | decode(data context k)
   magnitude = value - 1

The loop also stops after the fourteenth data bin, so a magnitude is at most
32766. A magnitude other than 0 is followed by a sign bin, 1 meaning negative.
The quantized value is the signed magnitude.

2.8 Dequantization
------------------

The quantizer index of band b is q = min(qindex + add(b), 47), where qindex is
the slice header's luma or chroma index and add(b) is the table's quantizer
add. The quantizer factor is qf = M[q mod 4] << (q div 4) with
M = {4, 5, 6, 7}. A quantized value with magnitude m and sign s gives the
coefficient

   r = min((m * qf + (qf >> 1)) >> 2, 32767), coefficient = s ? -r : r.

A magnitude of 0 gives 0. At q = 0 the coefficient equals the quantized
value.

2.9 Output layout
-----------------

A slice holds 2 * W * R coefficients. They are written in decode order
(component, band, row, column) as 16-bit two's complement values, four to a
64-bit word with coefficient 4j + i at bits 16i + 15 to 16i of word j. Slice k
is written at output base + k * 128 * W, so a slice of 16 rows fills the first
half of its area. The output base is a multiple of 128 bytes, and every slice
fills a whole number of 16-beat bursts.

2.10 Encoder
------------

The format prescribes only the decoder. The reference model's encoder is a
range coder with carry propagation that mirrors section 2.7, and it flushes
enough bits that decoding with zero pad bits gives the coded bins.
