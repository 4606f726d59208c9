.. ==================================================================
.. interface.rst
.. Fulnek-ED ports, registers and transfer rules
.. ==================================================================

==========================================
Fulnek-ED interface
==========================================

1 Top-level ports
=================

The block has two clocks, ``clk`` for the decoder and both AXI4 masters and
``pclk`` for APB3. Every port name carries the prefix of its interface. All
signals are active high unless the name ends in ``_n`` or is ``presetn``.

1.1 Clocks, resets and test
---------------------------

=============  ====  =====  ======  ==================================================================
Port           Dir   Width  Clock   Description
=============  ====  =====  ======  ==================================================================
clk            in    1              core clock, 116 MHz
rst_n          in    1              core reset, asserted asynchronously, released through a
                                    two-stage synchronizer on clk
pclk           in    1              APB clock, 50 MHz, asynchronous to clk
presetn        in    1              APB reset, asserted asynchronously, released through a
                                    two-stage synchronizer on pclk
test_mode      in    1              1 in scan test; bypasses the reset synchronizers
scan_en        in    1      both    scan shift enable
scan_in        in    17     clk     scan chain inputs; chain 16 is on pclk
scan_out       out   17     clk     scan chain outputs; chain 16 is on pclk
=============  ====  =====  ======  ==================================================================

1.2 AXI4 read master
--------------------

The read master uses AXI4 with the defaults for the signals it does not have:
ID 0, size 8 bytes, burst type INCR, no cache or protection attributes. All
reads carry the same ID, so read data returns in request order.

===============  ====  =====  ==================================================================
Port             Dir   Width  Description
===============  ====  =====  ==================================================================
m_axi_araddr     out   32     burst start address, a multiple of 8
m_axi_arlen      out   8      beats minus 1, 0 to 15
m_axi_arvalid    out   1      address valid
m_axi_arready    in    1      address ready
m_axi_rdata      in    64     read data
m_axi_rresp      in    2      read response; any value other than 0 is an error
m_axi_rlast      in    1      last beat of a burst
m_axi_rvalid     in    1      read data valid
m_axi_rready     out   1      read data ready
===============  ====  =====  ==================================================================

1.3 AXI4 write master
---------------------

The write master uses the same defaults, with every write strobe set.

===============  ====  =====  ==================================================================
Port             Dir   Width  Description
===============  ====  =====  ==================================================================
m_axi_awaddr     out   32     burst start address, a multiple of 128
m_axi_awlen      out   8      always 15 (16 beats)
m_axi_awvalid    out   1      address valid
m_axi_awready    in    1      address ready
m_axi_wdata      out   64     write data, four coefficients
m_axi_wlast      out   1      last beat of a burst
m_axi_wvalid     out   1      write data valid
m_axi_wready     in    1      write data ready
m_axi_bresp      in    2      write response; any value other than 0 is an error
m_axi_bvalid     in    1      write response valid
m_axi_bready     out   1      write response ready
===============  ====  =====  ==================================================================

1.4 APB3 slave and interrupt
----------------------------

===============  ====  =====  ==================================================================
Port             Dir   Width  Description
===============  ====  =====  ==================================================================
apb_psel         in    1      select
apb_penable      in    1      enable (access phase)
apb_pwrite       in    1      write
apb_paddr        in    12     byte address; bits 1:0 are ignored
apb_pwdata       in    32     write data
apb_prdata       out   32     read data
apb_pready       out   1      ready; 0 while pclk logic is in reset
apb_pslverr      out   1      error response
irq              out   1      interrupt, level, on pclk
===============  ====  =====  ==================================================================

1.5 Picture-done handshake
--------------------------

===============  ====  =====  ==================================================================
Port             Dir   Width  Description
===============  ====  =====  ==================================================================
pic_done_valid   out   1      a picture has been decoded and all its writes have a response
pic_done_ready   in    1      the synthesis block takes the completion
pic_done_tag     out   8      tag of the completed picture
pic_done_status  out   3      bit 0 header error, bit 1 read error, bit 2 write error
===============  ====  =====  ==================================================================

``pic_done_valid`` stays asserted, with tag and status stable, until
``pic_done_ready`` is sampled high on a rising edge of clk.

2 Lane ports
============

The lane ``fulnek_lane`` runs on ``clk`` alone. Every ``slc_``, ``in_`` and
``out_`` port is registered inside the lane, and the top registers it again
next to the lane. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan
data ports are not registered. ``rst_n`` is the top's synchronized core reset.

================  ====  =====  ==================================================================
Port              Dir   Width  Description
================  ====  =====  ==================================================================
clk               in    1      core clock
rst_n             in    1      synchronized core reset, active low
scan_en           in    1      scan shift enable
test_mode         in    1      scan test mode
scan_in           in    4      scan chain inputs
scan_out          out   4      scan chain outputs
slc_valid         in    1      slice command for stream slc_stream
slc_stream        in    1      stream within the lane
slc_width         in    12     luma width W in samples
slc_short         in    1      1 for a 16-row slice, 0 for a 32-row slice
slc_bytes         in    24     slice length in bytes
slc_done          out   2      one pulse per stream when its slice is complete
in_valid          in    1      slice data word for stream in_stream
in_stream         in    1      stream within the lane
in_data           in    64     eight slice bytes, byte 0 at bits 7:0
in_credit         out   2      one pulse per stream for each input word freed
out_valid         out   1      coefficient for stream out_stream
out_stream        out   1      stream within the lane
out_coeff         out   16     dequantized coefficient, two's complement
out_last          out   1      last coefficient of the slice
out_credit        in    2      one pulse per stream for each coefficient slot freed in the top
================  ====  =====  ==================================================================

A stream takes a slice command only when idle. The top sends it the slice's
ceil(bytes / 8) data words in order after the command and none of another
slice until ``slc_done``. The lane holds 8 input words per stream, and the top
starts each stream with 8 input credits after reset. The top holds 8
coefficients per stream, and the lane starts with 8 output credits per stream.
A stream sends its coefficients in decode order. When it has sent its last
coefficient (``out_last``) and freed every data word of the slice, including
words that the decoder did not need, it pulses ``slc_done`` and is idle.

3 Registers
===========

The registers are 32 bits wide, on pclk, at the byte offsets below. A read of
a write-only field returns 0. Bits outside the listed fields read as 0, and
writes to them are ignored. A write to a read-only register (ID, STATUS,
DONE_LAST) changes nothing and completes without ``apb_pslverr``. An access to
any other offset completes with ``apb_pslverr`` set, reads 0 and changes
nothing. ``apb_pready`` is 1 in every cycle once pclk logic is out of reset,
so every access takes two pclk cycles. Read data and the refusal of a push
are formed from the registers as they stand in the setup phase. A write takes
effect on the edge that completes it.

=======  ===========  ======  ==================================================================
Offset   Name         Access  Fields
=======  ===========  ======  ==================================================================
0x000    ID           RO      0x464E4B31
0x004    CTRL         RW      bit 0 ENABLE: the core takes queued pictures; reset 0
0x008    STATUS       RO      bit 0 CORE_READY, bits 2:1 QUEUE_COUNT, bit 3 BUSY
0x00C    IRQ_STATUS   W1C     bit 0 DONE, bit 1 ERROR, bit 2 LOST, bit 3 REFUSED; reset 0
0x010    IRQ_ENABLE   RW      one enable per IRQ_STATUS bit; reset 0
0x014    DESC_HEADER  RW      header address; bits 2:0 read as 0; reset 0
0x018    DESC_OUTPUT  RW      output base address; bits 6:0 read as 0; reset 0
0x01C    DESC_PUSH    WO      bits 7:0 tag; a write queues a picture
0x020    DONE_COUNT   WC      bits 15:0 pictures completed since presetn or the last write,
                              wrapping; any write sets it to 0 (section 3.3)
0x024    DONE_LAST    RO      bits 7:0 tag and bits 10:8 status of the last completed picture;
                              reset 0
=======  ===========  ======  ==================================================================

``irq`` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE is set in both. An
event that sets an IRQ_STATUS bit on the edge of a write that clears it leaves
the bit set.

3.1 Descriptor queue
--------------------

A write to DESC_PUSH queues the picture {DESC_HEADER, DESC_OUTPUT, tag}. The
queue holds two pictures, counted in QUEUE_COUNT from the push until their
completion. A push is refused, with ``apb_pslverr`` set and IRQ_STATUS.REFUSED
raised, when QUEUE_COUNT is 2 or CORE_READY is 0 in its setup phase. BUSY is 1
while QUEUE_COUNT is not 0.

The core takes queued pictures in push order while CTRL.ENABLE is 1, and holds
at most two pictures in flight. Clearing ENABLE stops it taking more; pictures
already taken are finished. A change of CTRL.ENABLE reaches the core on the
second clk edge after the write, or one edge later when a synchronizer
resolves late.

3.2 Completion
--------------

A picture completes when its last coefficient write has a response and the
picture-done handshake has taken it. Completions come strictly in push order,
even when a later picture finishes decoding first. Each completion raises
IRQ_STATUS.DONE, raises ERROR when its status is not 0, updates DONE_COUNT and
DONE_LAST and frees its queue entry. The pclk side counts the completion on
the fourth rising pclk edge after the picture-done handshake, or one edge
later when a synchronizer resolves late, and all of these registers change on
that edge.

3.3 DONE_COUNT clear
--------------------

A write to DONE_COUNT sets it to 0, so that software can restart the count
without ``presetn``, which would also empty the queue and clear IRQ_STATUS.
The written value is ignored, and the write completes without
``apb_pslverr``, also while the core is in reset. DONE_LAST, IRQ_STATUS and
the descriptor queue do not change on the write.

When a completion is counted on or near the edge that completes the write,
DONE_COUNT reads as follows afterwards.

=================================  ===========================================
Completion counted                 DONE_COUNT after the write and completion
=================================  ===========================================
on an earlier edge                 0
on the same edge                   1, because the completion counts after the
                                   clear
on a later edge                    1
=================================  ===========================================

DONE_LAST loads only when a completion is counted, never on the write. A clear
before the first completion since ``presetn`` therefore leaves DONE_LAST at 0,
also after ``presetn`` alone.

4 Transfers
===========

4.1 Reads
---------

The core reads the header word, then the slice table one word at a time in
single-beat reads, then each slice's ceil(bytes / 8) words in bursts of up to
16 beats. No burst crosses a 4 KB boundary. Up to 4 reads are outstanding. A
slice of 0 bytes is not read.

4.2 Writes
----------

Each slice's coefficients are written in 16-beat bursts in increasing address
order. Bursts of different slices may interleave in any order. The beats of
the bursts are sent in the order of their addresses, and ``m_axi_wvalid`` does
not wait for ``m_axi_awready``, so a burst's beats can reach the slave before
its address is accepted. The block accepts write responses at any time and
never issues more than 16 writes without a response.

4.3 Errors
----------

The outcome of each error is given below. An error never stops the block.

==========================  ===========================================================================
Event                       Outcome
==========================  ===========================================================================
Header error                no further reads or writes for the picture; status bit 0
Read response not OKAY      the beat's data is used as returned; status bit 1 for the picture that
                            the read belongs to
Write response not OKAY     status bit 2 for the picture that the burst belongs to
Corrupt slice data          decoded by the rules of the specification, never a hang; each slice
                            writes exactly its 2 * W * R coefficients
==========================  ===========================================================================

5 Resets
========

5.1 Minimum length
------------------

Each reset must be held low for at least 120 ns. That covers four cycles of
the slower clock (pclk) for the synchronizer that carries each reset into the
other domain, and two cycles of clk for the core's own synchronizer. Every
register of the reset domain is cleared asynchronously at assertion, so the
pipelines hold no state beyond the reset.

5.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready``, ``m_axi_bready`` and ``pic_done_valid`` are 0, and
CORE_READY is 0 so that pushes are refused. While pclk logic is in reset,
``apb_pready``, ``apb_pslverr`` and ``irq`` are 0. ``apb_prdata`` is 0 then as
well. The logic behind each reset leaves it on the second rising edge of its
own clock after the reset port rises, and ``apb_pready``, ``m_axi_rready`` and
``m_axi_bready`` rise on the third, so these ports can first take a transfer
on the fourth edge. The AXI interconnect and the synthesis block are reset
with ``rst_n`` and discard their outstanding transfers with it.

5.3 rst_n alone
---------------

The core abandons every picture in flight. The pclk side sees the core reset
through its own synchronizer. CORE_READY reads 0 from the second pclk edge
after ``rst_n`` falls. On the next edge the queue empties, and IRQ_STATUS.LOST
rises when the queue held a picture or a push completes on that edge.
CORE_READY returns to 1 on the second pclk edge after both domains have left
reset (section 5.2). Each edge is the one given, or one edge later when a
synchronizer resolves late. A completion already crossing to pclk when
``rst_n`` falls is either reported as DONE or counted in LOST, never both and
never with cleared tag or status.

5.4 presetn alone
-----------------

The pclk registers return to their reset values and the queue is empty. The
core is not reset. It finishes the pictures that it has taken and signals them
on ``pic_done_``, but their completions are not reported to pclk. A push in
flight to the core when ``presetn`` falls is either taken whole, and then
treated like the other pictures in flight, or dropped; it is never taken with
cleared fields. New pushes are taken as usual once CORE_READY is 1, and the
core starts them after the older pictures, at most two in flight.

5.5 Crossing wrappers
---------------------

Each crossing wrapper has a half in each domain. A reset clears its own
domain's half asynchronously. The other half is cleared synchronously by that
reset after it passes a two-stage synchronizer in the half's own clock, so a
reset reaches running logic only on that logic's clock edges. The request
path of every handshake is one stage longer than that reset synchronizer, so
a reset that cuts a transfer clears the destination half before the request
arrives there. Held data is never cleared by the reset of its own side while
a request is outstanding.

6 Throughput figure
===================

The testbench's sustained workload decodes at least three pictures back to
back with about two bits per coefficient. It prints ``FIGURE bins_per_kcycle
N``, where N is the number of bins decoded by all streams times 1000 divided
by the clk cycles from the start of the count to the last picture-done
handshake. The count starts on the pclk edge that completes the first
DESC_PUSH write. The target is at least 3200, 80% of the peak of four bins per
cycle, with the workload run's memory: the first beat of a read comes 32 clk
cycles after its address is accepted at the earliest, reads return in order,
a write response comes 2 to 6 clk cycles after the burst's last beat, and
each of ``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_awready``,
``m_axi_wready`` and ``m_axi_bvalid`` is held low in a random 10% of the
cycles in which the memory could raise it.
