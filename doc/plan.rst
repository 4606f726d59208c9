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

======================  ============  =========================  ==========================================
Level                   Module        Instances                  SRAM macros
======================  ============  =========================  ==========================================
Top                     fulnek        1                          2 x RM_IHPSG13_1P_512x64_c2_bm_bist,
                                                                 2 x RM_IHPSG13_1P_256x64_c2_bm_bist
Partition               fulnek_lane   u_lane0 to u_lane3         2 x RM_IHPSG13_1P_512x32_c2_bm_bist,
                                                                 1 x RM_IHPSG13_1P_512x64_c2_bm_bist
======================  ============  =========================  ==========================================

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

Slice data lies at header address + offset. Byte i of the slice is byte i
mod 8 of the 64-bit word at (slice address + i) with bits 2:0 of the address
cleared, little-endian. Every address that the block forms (header, table,
slice data and output) is taken modulo 2^32.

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
A picture's output area must not overlap the header, slice table or slice
data of a picture in flight. The decoded result is then undefined.

2.10 Encoder
------------

The format prescribes only the decoder. The reference model's encoder is a
range coder with carry propagation that mirrors section 2.7, and it flushes
enough bits that decoding with zero pad bits gives the coded bins.

3 Units
=======

3.1 Top level
-------------

The top level contains the units below. The APB register file and the pclk
halves of the crossing and reset wrappers are the only logic on ``pclk``.

=========================  ======  ==============================================================
Unit                       Clock   Function
=========================  ======  ==============================================================
APB register file          pclk    registers, descriptor queue of two entries, status and
                                   interrupt (interface specification, section 3)
Domain crossings           both    synchronizer, pulse and handshake wrappers between pclk
                                   and clk, each with a half in either domain
AXI read master            clk     header, slice table and slice byte bursts of up to 16 beats,
                                   up to 4 reads outstanding
Dispatcher                 clk     parses the header and the slice table, checks the format
                                   limits, hands slices in order to free streams and starts
                                   the next picture while the current one finishes, with at
                                   most two pictures in flight
Prefetch (two)             clk     one 512x64 SRAM each, holding a ring of slice bytes for each
                                   of the four streams of lanes 0 and 1 or lanes 2 and 3
Output packer (two)        clk     packs four coefficients to a word into one 256x64 SRAM each,
                                   and flags all-zero words in flops instead of writing them
AXI write master           clk     16-beat bursts from the write-combining SRAMs, response
                                   tracking per slice
Picture done               clk     completes a picture on ``pic_done_`` once every write of it
                                   has its response, strictly in picture order, and frees its
                                   descriptor entry
Reset and clock wrappers   both    reset synchronizers, clock gates, SRAM wrappers
=========================  ======  ==============================================================

3.2 Lane
--------

Each lane runs on ``clk`` alone and contains the units below. Every unit except
the arithmetic decoder is either kept per stream or shared at less than one
access per cycle, so the decoder is the only unit that both streams need in
every cycle.

=========================  ======  ==============================================================
Unit                       Clock   Function
=========================  ======  ==============================================================
Stream input               clk     per-stream word buffer of 8 words and bit buffer, fed by the
                                   top against credits; supplies zero pad bits past the slice's
                                   last byte without stalling (section 2.3)
Slice header               clk     per-stream quantizer indices from the slice header
Context banks              clk     per stream, 17 probabilities of 16 bits in flops, set at
                                   every slice start (section 2.6)
Context select             clk     context index from the debinarization state, the parent
                                   significance and the left, above and above-left magnitudes
Arithmetic decoder         clk     one, two register stages, shared by both streams (section 4)
Debinarization             clk     interleaved exp-Golomb and zero-skip flags, state per stream
Dequantization             clk     quantizer factor per band, one coefficient per cycle per lane
Neighbour store            clk     two row stores and the parent store, each read ahead into a
                                   small window of flops; a pending write is forwarded to a read
                                   of the same word
Lane output                clk     coefficients and slice completion to the top, one queue per
                                   stream so that a run of zeros from one stream never blocks
                                   the other
=========================  ======  ==============================================================

4 Decoder pipeline and the two-cycle recurrence
===============================================

4.1 Pipeline
------------

The arithmetic decoder has two register stages, and the two streams of a lane
alternate through them. A bin of stream A is in stage 1 in cycle t and in
stage 2 in cycle t+1, while stream B occupies the other stage. The next bin of
stream A enters stage 1 in cycle t+2. Each stream therefore has exactly two
cycles from one bin to the next, and that loop covers context select, the
16x16 range-probability product, the compare with the value, renormalization
and the probability update of section 2.7.

With both streams busy the lane retires one bin per cycle, and the four lanes
reach the peak of four bins per cycle. With one stream busy the other slot is
empty, so the lane retires a bin only every other cycle. A bin's context and
interval depend on the previous bin of the same stream, so one stream can
never use the decoder in two consecutive cycles.

The work is split between the stages as follows.

=======  ====================================================================  ========
Stage    Logic                                                                 Estimate
=======  ====================================================================  ========
1        starts from the registered context index, reads the probability,      5.1 ns
         recodes the range radix-4 Booth and reduces the nine partial
         product rows in four compressor levels to carry-save form
2        final add merged into the compare, range and value update,            4.6 ns
         renormalization, probability update, and the next context index
         formed for both bin values, of which the bin selects the one that
         is registered
=======  ====================================================================  ========

A radix-4 Booth recoding of the 16-bit unsigned range gives nine partial
product rows. Rows of 3:2 compressors reduce them from nine to six, four,
three and two, which takes four levels. The kit has no adder cells, so a
compressor level costs two XOR delays, about 0.57 ns at the slow corner, and
the tree takes about 2.3 ns of stage 1.

4.2 Stage budget
----------------

Each stage is a single-cycle path between scan flops and pays its own
overheads. The logic allowed per stage at placement is derived below. The 5%
derate is removed last, so the result compares with cell delays before
derating.

=============================================  ==========
Item                                           ns
=============================================  ==========
Clock period                                   8.62
Setup uncertainty                              -0.26
Stage margin after placement                   -0.86
Scan-flop setup                                -0.34
Clock-to-output and logic, derated             7.16
Same, before the 5% derate (7.16 / 1.05)       6.82
Scan-flop clock-to-output                      -0.43
Logic per stage, before derate                 6.39
=============================================  ==========

A stage thus has about 6.4 ns of slow-corner logic. Stage 1 leaves about
1.3 ns of this for wire and stage 2 about 1.8 ns. The loop of two stages is not a
17.2 ns path, because every stage pays clock-to-output, setup, uncertainty and
margin again.

4.3 What stays out of the loop
------------------------------

No SRAM pin, FIFO pop, dequantizer or output handshake may lie on the loop. An
SRAM alone takes about 6.45 ns from clock to data, more than the logic of a
whole stage, and a FIFO or a handshake would tie the decoder's timing to the
state of another unit and to the lane's ports. The neighbour and parent values
of the next coefficient are read ahead of the decode position and held in
flops, which context select reads. A stall of the stream input or the lane
output holds a stream between bins, where its state is all in registers.

5 Memories
==========

5.1 Macros
----------

The block contains 16 SRAM macros, four at the top and three in each lane.
Each is behind its wrapper (``fulnek_sram_512x64``, ``fulnek_sram_256x64`` or
``fulnek_sram_512x32``), and all are listed below.

===========  ================  ==================================  =====  ======================================  ==========
Level        Memory            Macro                               Count  Use                                     Words per
                                                                                                                  stream
===========  ================  ==================================  =====  ======================================  ==========
Top          Prefetch          RM_IHPSG13_1P_512x64_c2_bm_bist     2      slice bytes, a 128-word ring for each   128
                                                                          of four streams
Top          Write-combining   RM_IHPSG13_1P_256x64_c2_bm_bist     2      output words of four streams, four      64
                                                                          coefficients a word
Lane         Row store         RM_IHPSG13_1P_512x32_c2_bm_bist     2      previous row of the band being          512
                                                                          decoded, one store per stream
Lane         Parent store      RM_IHPSG13_1P_512x64_c2_bm_bist     1      parent significance bits, split in      256
                                                                          halves by stream
===========  ================  ==================================  =====  ======================================  ==========

The prefetch and write-combining SRAMs each serve the four streams of two
lanes, so 4 x 128 and 4 x 64 words fill them. A stream's 64 write-combining
words are four 16-beat bursts.

5.2 Row store
-------------

The widest band row is a level-1 luma row of W/2 coefficients, which is 1024
at the largest width of 2048. A row store keeps two 16-bit values in a 32-bit
word, so 1024 values need exactly the 512 words of the macro. This is the
reason for the upper width limit of section 2.2.

5.3 Parent store
----------------

Every band except those of level 1 is a parent (section 2.4). A band of level
L holds Wc x R / 4^L coefficients, so the parents of a component take

   4 x Wc x R / 256 + 3 x Wc x R / 64 + 3 x Wc x R / 16 = Wc x R / 4

significance bits. For the luma of a 2048-wide slice of 32 rows this is
2048 x 32 / 4 = 16,384 bits, which is 256 words of 64 bits and exactly half
of the 512x64 store. Parents lie in the component being decoded, so the store
holds one component at a time, and a chroma component needs half of this.
The store is therefore split in halves, one per stream.

A stream reads a parent word into its window once. It reads the store again
only for another word, or for any word after its next slice start. Band 0
has no parent and reads nothing.

5.4 Read capture
----------------

SRAM read data appears on the wrapper's ``read_data`` in the cycle after the
read and is captured by a flop with no logic in between, placed within about
100 um of the macro's pins. This holds for every SRAM at both levels. The
reason is the 512-word macros, which give data about 6.45 ns after the clock
at the slow corner, or 6.75 ns with the 5% derate. Of the period that leaves

   8.62 - 6.75 - 0.26 (uncertainty) - 0.86 (placement margin) - 0.34 (setup) = 0.41 ns

for wire, and that holds the capture flop to about 100 um from the pins.

A path from a top SRAM to a lane interface register therefore takes two
cycles, one to the capture flops at the macro and one across the strip to the
register north of the lane. Lane 1's registers lie 1 to 1.9 mm from the
prefetch SRAM of lanes 0 and 1. The input credits count a word from its
prefetch read until the lane frees it, and the output credits count a
coefficient until its packer slot is free, so the extra register stages never
let a buffer overflow. Inside the lane the row stores' capture flops sit in the
memory channel and the parent store's in the rows just north of it, each held
there by a placement fence along the pin edge (section 7.3).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, listed below. The SDC clock names equal the port
names.

=======  ==================================  ===============  ===============================
Clock    Functional                          Scan shift       Source
=======  ==================================  ===============  ===============================
clk      8.62 ns (116 MHz)                   40 ns (25 MHz)   chip clock pad, entering at the
                                                              southwest corner
pclk     20 ns (50 MHz), asynchronous        40 ns (25 MHz)   APB subsystem, west edge
         to clk
=======  ==================================  ===============  ===============================

Every clock in every mode has an uncertainty of 0.26 ns for setup and 0.05 ns
for hold, with 5% derates on cells and nets.

6.2 Modes
---------

The two modes and the values held in each by case analysis are given below.
Both modes are timed at every corner.

=======  =====================================  ==================  ====================================
Mode     scan_en                                test_mode           Clocks
=======  =====================================  ==================  ====================================
func     0, case analysis                       0, case analysis    clk and pclk, asynchronous
shift    timed input, delay on both clocks      1, case analysis    both at 40 ns, still unrelated
=======  =====================================  ==================  ====================================

The clocks stay unrelated in ``shift`` and no chain mixes them, so the crossing
bounds of section 8.4 apply in both modes. The fanout of ``scan_en`` is timed at
25 MHz in ``shift``.

6.3 Scan
--------

Scan is full scan with mux-D scan flops. A lane has four chains
(``scan_in[3:0]`` to ``scan_out[3:0]``) declared in its RTL. The top has 17
chains, listed below.

==========  ======  ==================================================  ==========
Chains      Clock   Contents                                            Pins
==========  ======  ==================================================  ==========
0 to 7      clk     chain k mod 4 of lane k div 4 (lanes 0 and 1),      west
                    followed by a segment of top clk registers
8 to 15     clk     the same for lanes 2 and 3                          east
16          pclk    the pclk registers                                  west
==========  ======  ==================================================  ==========

No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. Each lane's chain takes its ``scan_in`` straight from the top's
port, as the RTL wires it, so the lanes' inputs in the final netlist are those
of the RTL and only the lanes' ``scan_out`` pins feed inserted logic. Register banks with a common enable are clocked through
``fulnek_clock_gate``, whose test enable is tied to ``scan_en`` so that every
gated flop shifts.

6.4 Resets
----------

The resets are ``rst_n`` for clk and ``presetn`` for pclk, both active low.
Each is asserted asynchronously and released through its own two-stage
synchronizer (``fulnek_reset_sync``) in its domain. In ``test_mode`` the
synchronizer is bypassed, so the reset is driven from its port during scan.

The lanes receive the synchronized core reset on their ``rst_n`` port as a
timed input, with no register in between. A reset register at the lane edge
would sit inside a scan chain, and a 0 shifted through it would clear the lane
during shift. Either reset clears both halves of every crossing wrapper.

The reset rules seen at the ports are those of the interface specification,
section 5: the minimum length, the ports in reset, each reset alone and the
crossing wrappers.

7 Floorplan and clocking
========================

7.1 Die
-------

The die is a 2:1 rectangle of 4127.04 um by 2063.88 um, fixed at RTL freeze
from the measured areas (section 9). The regions are given below.

=============  ================================  ================================================
Region         Size                              Content
=============  ================================  ================================================
Edge margin    30 um on every side, inside the   pin buffers, clock trunk buffers on the west side
               top's core, with cell rows
Top strip      full width, about 0.42 mm tall,   top logic and its four SRAMs
               north
Lane row       four lanes of 994.08 um by        u_lane0 (west) to u_lane3 (east), all R0
               1553.58 um, south
Channels       at most 30 um                     between neighbouring lanes, and between the
                                                 lane row and the strip
=============  ================================  ================================================

The height is the margin, a lane, a channel, the strip and the margin:

   30.72 + 1553.58 + 29.76 + 419.10 + 30.72 = 2063.88 um

The lane row takes 4 x 994.08 + 3 x 29.76 + 2 x 30.72 = 4127.04 um, the full
width, and 4127.04 / 2063.88 = 1.9996.

The pins lie on the sides given below.

==================================  ==========================================
Ports                               Side
==================================  ==========================================
m_axi_*                             north, in the central gap of the strip
apb_*, irq, pclk, presetn, rst_n    west
pic_done_*                          east
clk                                 southwest corner
scan_en, test_mode                  west
scan chains 0 to 7 and 16           west
scan chains 8 to 15                 east
==================================  ==========================================

7.2 Top strip
-------------

The four SRAMs of the top stand against the north margin, R0, with their pins
facing south into the logic of the strip. From west to east they are the
prefetch SRAM of lanes 0 and 1, the write-combining SRAM of lanes 0 and 1, a
central gap of about 0.65 mm, the write-combining SRAM of lanes 2 and 3 and the
prefetch SRAM of lanes 2 and 3. The AXI pins, both AXI masters and the
dispatcher sit in the central gap. The APB register file sits at the west end
beside its pins, and picture done at the east end. The top's registers for
each lane's ports sit in the strip directly north of that lane.

7.3 Lane
--------

Inside a lane, every port, ``clk`` included, sits on the north edge, with
``clk`` in the middle. The macros are placed as below.

==============  ==============================  ===========  ======
Macro           Place                           Orientation  Pins
==============  ==============================  ===========  ======
Row stores      in the two south corners        MX           north
Parent store    80 um above the row stores,     MX           north
                centred across the lane
==============  ==============================  ===========  ======

The lane core equals its outline, and every macro has a halo of 10 um. The row
stores' pins face a memory channel of 80 um between them and the parent store,
which holds their interface registers. The parent store is centred, which
leaves gaps of about 105 um on both sides. Each row store lies below one gap,
and its registered links reach the logic through that gap. The parent store's
pins face north into the logic that reads and writes it, so its links need no
gap. The decoder, the context banks and debinarization fill the lane north of
the parent store. The SRAMs block Metal1 to Metal4, so only Metal5 is free for
signals above them.

The placer's wire length does not see a macro, so a cell on an SRAM pin would
be placed anywhere between the pin and its other loads. During global
placement the cells on each SRAM's signal pins are therefore fenced into seven
rows (26.46 um) along its pin edge and within its width, which keeps every
capture flop within 100 um of its pins (section 5.4).

Lane utilization is 53%, counted as standard cells and macros over the lane
core at the routed database.

An earlier floorplan placed the row stores side by side from the west edge
and turned the parent store's pins south into the same channel, with the
parent store flush with the west edge. The placer, whose
wire length does not see a macro, then put the loads of the parent store's
pins north of it, and global routing failed with 2,025 overflowing edges over
the macro (flow run L4). Holding those cells in the channel moved the overflow
into the channel, which lacks the tracks to carry both memories' links to one
gap (flow run L5).

7.4 Clock tree
--------------

The clock enters at the southwest corner, far from lanes 1 to 3. A trunk of
large buffers runs north in the west margin on TopMetal1 and then east along
the strip on Metal5, because TopMetal1 runs only north-south and TopMetal2
carries power. It ends at a tree centre in the middle of the strip. The trunk
buffers stand in the margin's rows and in the strip below the SRAMs. From the
centre an H-tree with equal branches drives the four lane ``clk`` pins and the
top's own clusters, which are balanced to the lane's internal latency as the
lane's timing views give it.

The clock budgets are shared between the levels as below.

===================  =========  ====================================================
Item                 Limit      Plan
===================  =========  ====================================================
Insertion delay      5.1 ns     about 2.5 ns to the lane pins and 2 ns inside a lane
Skew                 0.7 ns     0.25 ns inside a lane, 0.2 ns between lane pins, the
                                rest for the top's own sinks
===================  =========  ====================================================

The insertion delay counts from the clock port to every flop and SRAM clock
pin. Both figures are measured flat across the hierarchy.

7.5 Power grid and layers
-------------------------

The supplies are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and ``VDDARRAY!``
join ``VDD``, and ``VSS!`` joins ``VSS``. The layers of each level are given
below.

=======  ====================  ==============================================================
Level    Signals               Grid
=======  ====================  ==============================================================
Lane     Metal1 to Metal5      Metal1 rails, Metal5 straps crossing every SRAM's Metal4
                               supply pins, TopMetal1 straps, supply pins on TopMetal1
Top      Metal1 to TopMetal1   Metal1 rails, Metal5 and TopMetal1 in the strip, TopMetal2
                               straps over the whole die joined to each lane's TopMetal1
                               pins
=======  ====================  ==============================================================

The static IR drop is at most 3% per rail. A lane's drop adds to the drop of
the top's grid at its pins, so the limit is shared as 2.0% inside a lane and
1.0% at the top.

8 Timing budgets
================

8.1 Corners and stage margins
-----------------------------

Setup is closed at the slow corner (1.08 V, 125 C, maximum RC) with 5% OCV.
Hold is closed at the fast corner (1.32 V, -40 C, minimum RC) and at the
others. The stage margins on setup slack below are recorded for every run, and
hold is met from clock tree synthesis onward.

=============================  ===========
Stage                          Setup slack
=============================  ===========
After placement                0.86 ns
After clock tree synthesis     0.43 ns
After global routing           0.17 ns
=============================  ===========

8.2 Top ports
-------------

The port budgets of the top are given below. The neighbouring blocks are
modelled as a ``sg13g2_buf_4`` driver and a 20 fF load on every port.

=============  =====  ===========  ===========
Ports          Mode   Input delay  Output delay
=============  =====  ===========  ===========
m_axi_*        func   3.9 ns       3.9 ns
apb_*          func   8.0 ns       8.0 ns
irq            func                3.4 ns
pic_done_*     func   3.4 ns       3.4 ns
scan_*         shift  10.0 ns      10.0 ns
=============  =====  ===========  ===========

The delays count from the mean clock arrival at the block's registers (the
sign-off library's ``at_mean_arrival``). Before clock tree synthesis that is
the clock itself, and after it the insertion delay is carried at every corner,
so the budgets stay correct with a tree of about 4.5 ns. The SDC is read again
after clock tree synthesis for this reason. The ports of chain 16 are timed
against pclk.

8.3 Lane ports
--------------

Every ``slc_``, ``in_`` and ``out_`` port is registered in the lane and again
in the top next to the lane, so each crossing of the lane edge is one
register-to-register path shared between the levels. The lane gets at least
60% of the period, so the lane's SDC sets an input and output delay of
0.4 x 8.62 = 3.45 ns on these ports.

8.4 Crossings and exceptions
----------------------------

Paths between clk and pclk, and from the asynchronous reset ports, are bounded
by ``set_max_delay -ignore_clock_latency`` of 8.62 ns, with hold removed by
``set_false_path -hold``. Every exception in the SDC carries its reason.

8.5 RC agreement
----------------

The technology set-up is generated by script from the installed kit. It gives
a don't-use list with a reason for each excluded cell family, and per-layer and
via RC fitted to extraction of this block. After global routing the estimated
setup WNS must lie within 0.26 ns of the extracted figure, and for 90% of the
nets longer than 200 um the estimated delay must lie within 10% of the
extracted delay.

The estimate is the coupling-aware global-route estimate of the technology
set-up, and the extraction is sign-off's at the slow corner. The delay judged
is the net delay, from the driver's output pin to the net's latest load pin.
The latest load is the one with the largest extracted delay among the loads
present in both analyses. The driver cell's own delay is not part of it,
since it is nearly equal in both analyses and would hide the wire's error.
Nets driven by an input port are judged in the same way, through the
driving cell of the SDC.

9 Sizes
=======

The planned cell counts are 16,000 for a lane and 14,000 for the top's own
logic, so 4 x 16,000 + 14,000 = 78,000 cells in all. The sign-off limits set
each ceiling at twice the plan. ``STREAMS_PER_LANE`` stays at 2, and a count
that differs from the plan changes the plan, not the parameter. The lane RTL
is written for two streams per lane, with the stream count fixed in its
package.

The synthesis of each level gives the counts below (logic cells, ABC's
buffers left out). The placed and routed counts include scan, tie, repair and
clock tree cells. The lane figures come from flow run L6, the top's from T4.

===================  ==================  ==========  ========================
Item                 Planned             Ceiling     Measured
===================  ==================  ==========  ========================
Lane cells           16,000              32,000      20,157 synthesized,
                                                     25,740 placed,
                                                     27,837 at global route
Top cells (own)      14,000              28,000      15,022 synthesized
Block cells          78,000                          95,650 synthesized
Lane outline         0.93 mm x 1.44 mm               994.08 um x 1553.58 um
Die outline          3.9 mm x 1.95 mm                4127.04 um x 2063.88 um
===================  ==================  ==========  ========================

The lane outline follows from the measured areas (``flow/synth_size.py``).
The synthesized lane with scan flops takes 384,420 um2. Flow run L4 measured
the cells after the clock tree's repair at 1.283 times that, and 3% more is
allowed for the repair, hold buffers and antenna diodes of global routing, so
the routed cells are taken at 1.32 times the scan netlist, 507,400 um2. With
the three SRAMs (309,542 um2) at the lane utilization of 53%, the lane core is
1,541,470 um2. The die holds four lanes, three channels of 29.76 um and two
margins of 30.72 um in its width, and is twice as wide as it is tall, with a
strip of about 420 um, so 4 W + 150 um = 2 (H + 510 um). With W H equal to the
core and the sides on the site and row grid, the lane is 994.08 um by
1553.58 um. The die is 4 x 994.08 + 150.72 = 4127.04 um wide, and its height,
rounded up to whole rows, is 2063.88 um, which leaves the strip 419.10 um.
Flow run L6 reached 52.1% at global route on this outline.

The RTL was frozen at commit ``ff88527``, and the die
outline of 4127.04 um by 2063.88 um and the lane outline of 994.08 um by
1553.58 um are fixed with it. A later RTL change needs a reason from a
report, a review finding or a failing test, and the commit that makes it
names that reason.

10 Verification
===============

10.1 Reference model and cases
------------------------------

The Python reference model in ``model/`` contains an encoder that writes test
streams and a decoder that is bit-exact to section 2. It generates the test
cases in ``tests/cases/``, each with its inputs and the expected output.

10.2 Testbenches
----------------

The self-checking top-level testbench is written from this specification and
the interface specification. It serves AXI reads with a 32-cycle latency and
random back-pressure, and checks every written word, every handshake and every
status. Its runs are selected with ``+test=NAME``. A run named after a case
uses that case, and the others use case ``small``. The runs are listed below.

============  ================================================================
Run           Checks
============  ================================================================
workload      three 256x256 pictures back to back, about two coded bits per
              coefficient, the throughput figure and the activity for power
mixed         random AXI latency and back-pressure, codeblock edges, skipped
              and dense chroma level-4 bands, a dense stream beside an
              all-skip partner
order         completions in push order when the later picture finishes
              decoding first
errors        read and write error responses, header errors, a truncated
              slice and a 16-row last slice of 0 bytes
wide          a sparse 2048-wide picture
last_short    a 1280x16 picture, whose one slice is a 16-row last slice with
              dense chroma bands (parent read-ahead)
tall          256x1088, the 34 slices of a 1080-row picture, rows per band
              and words written
odd           a 288x160 picture, whose fifth slice runs on stream 0 of lane 2,
              with chroma level-4 bands of odd width and small magnitudes
data_first    a write slave that raises AWREADY only while WVALID is 1, as
              AXI4 allows, with the 256x16 picture of case small
hd            1920x1080 coded as 1088 rows, rows per band and words written,
              as a long run at sign-off (``make sim-top-long``) outside CI
apb           register accesses, refused pushes and error responses
core_reset    ``rst_n`` alone in mid-traffic
apb_reset     ``presetn`` alone in mid-traffic
reset_sweep   each reset at its minimum length, alone and together, from a
              random start state and in every clk and pclk cycle of a
              descriptor push and of a picture-done transfer
============  ================================================================

Every reset run also makes an access in the first cycle after each reset
ends. A run fails and stops when AWVALID or WVALID has been high for 2000
clk cycles without a write handshake.

The sign-off command's bench check takes at most twelve runs. Run
``data_first`` is therefore listed in ``signoff/fulnek.toml`` as an extra
bench, which the command's coverage and mutant checks run and its bench check
and release runs do not. ``make sim-top`` runs it with the others, and
``make sim-top-awready-fault`` must see it stopped by its watchdog on a write
master whose WVALID waits for an accepted address.

The lane has a bench of its own for short runs, selected with ``+case=NAME``,
one for each lane case: ``lane_basic``, ``lane_edges``, ``lane_narrow``,
``lane_parent``, ``lane_short``, ``lane_wide``, ``lane_max``, ``lane_dense``
(dense level-1 and level-2 bands at widths 1280 and 2048) and ``lane_odd``
(widths whose chroma level-4 band is odd, 288 to 800). It checks every
coefficient against the model.

The workload run prints the throughput figure ``FIGURE bins_per_kcycle N``,
which is defined with its target in the interface specification, section 6.

The sign-off command's mutant check of closing run T16 left the survivors
listed below. Each was either caught by a new run or check, or shown to
change no value at any port, and the arguments are given in full in run
record M1. Three of them change no value at a port and only move a transfer
by a cycle. They are caught inside the design by the checks of
``make sim-top-internal`` (section 10.3), which the sign-off command's bench
cannot hold, since that bench may not reach inside the design. The command's
own mutant check therefore still counts them as survivors.

=====  ===  =======  ================================================  ======================================
Level  No.  Draw     Mutant                                            Outcome
=====  ===  =======  ================================================  ======================================
Lane   16   all      stream 0 ``stage2_parent_tag[2]`` stuck at 0      equivalent, argued (M1, 3.2)
Lane   25   all      stream 1 ``~window_load`` stuck at 1 in           equivalent, argued (M1, 3.3)
                     ``window_copy``
Lane   29   all      stream 1 ``qindex_luma`` never reset              equivalent, stream input proved by
                                                                       k-induction (``make formal-mutants``),
                                                                       dequantizer argued (M1, 3.4)
Lane   31   all      multiplier ``digit_one[8]`` stuck at 1            equivalent, product proved equal
                                                                       for a normalized range
                                                                       (``make formal-mutants``), range
                                                                       argued (M1, 3.5)
Lane   90   control  stream 0 ``left_clip`` loads between its ticks    equivalent, proved by k-induction
                                                                       (``make formal-mutants``) under
                                                                       argued premises (M1, 3.6)
Lane   92   control  stream 1 ``need_parent`` tag compare stuck at 1   caught inside the design by the
                                                                       parent-read check (M1, 3.10)
Lane   97   control  stream 0 position FIFO entry 0 shifts on every    equivalent, argued (M1, 3.7)
                     retire
Lane   100  control  stream 0 ``active`` stuck at 1                    equivalent, argued (M1, 3.8)
Top    1    all      lane 2 stream 1 ``need_parent`` stuck at 1        caught inside the design by the
                                                                       parent-read check (M1, 3.10)
Top    31   all      lane 0 stream 0 issue without the parent read     equivalent, argued (M1, 3.9)
                     grant
Top    92   control  lane 3 stream 1 ``window_live`` never reset       equivalent, argued (M1, 3.4)
Top    97   control  lane 1 stream 0 input entry 7 loads on every pop  equivalent, proved by k-induction
                                                                       (``make formal-mutants``) under
                                                                       argued premises (M1, 3.7)
Top    102  control  lane 2 stream 0 ``row_free`` with ``~need_row``   caught by run ``odd``
                     inverted
Top    108  control  packer 0 ``asm_zero[3]`` stuck at 0               caught inside the design by the
                                                                       zero-write check (M1, 3.11)
=====  ===  =======  ================================================  ======================================

10.3 Project checks
-------------------

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain, with patterns that pass zeros,
  ``rst_n`` high and pclk out of phase with clk;
* a short four-state simulation in Icarus in which no control output is
  unknown after reset;
* flat timing across the hierarchy, from each level's routed netlist and
  parasitics, which also measures the clock insertion delay and skew of
  section 7.4;
* proofs behind four equivalent mutants (``make formal-mutants``): by SAT,
  that the multiplier's top recoding digit leaves the product unchanged for
  a range of 0x8000 or more or a probability of 0, and by k-induction, that
  the debinarization gives the same outputs when stream 0's left clip is
  also loaded between its ticks, and that the stream input gives the same
  outputs when its entry 7 is loaded on every pop, and from the first slice
  command on when its luma quantizer index is not reset, each with a fault
  run that must fail;
* the top bench's runs with two checks bound inside the design
  (``make sim-top-internal``): no output packer writes an all-zero word to
  its SRAM (section 3.1), and no stream reads a parent word again before its
  next slice start (section 5.3), with a fault run that must fail on both;
* a floorplan check in CI that holds the placed design and the flow settings to
  the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers and the distance of the SRAM capture
  flops).

10.4 Sign-off
-------------

Each level is signed off by the ``signoff`` command with its configuration in
``signoff/``, the lane first and then the top. CI runs
``signoff run --only lock,design,bench``, ``signoff run --early`` on every
level, the flow of the lane through global placement and the floorplan check.
``make signoff`` rebuilds every level from a clean checkout to GDS and runs the
command and the project's scripts. A target that is not met yet stands in
``signoff/pending`` with its figure.
