.. ----------------------------------------------------------------------------
.. interface.rst: ports, registers and access outcomes
.. ----------------------------------------------------------------------------

==============================
Drizzly-PTD interface
==============================

Drizzly-PTD takes one segment frame every four ``clk_core`` cycles from the
segment-link receiver, with no back-pressure, and sends four 96-bit sector words
per frame to the output serializer. An AHB-Lite slave on the fabric clock
``hclk`` holds the configuration and loads the window tables. The function is
specified in the block plan (doc/plan.rst), whose section numbers are used
below.

1. Ports
========

The ports are listed below by interface. All inputs are driven by a
sg13g2_buf_4 class driver. ``trk_`` outputs see 30 fF and other outputs 10 fF.

==================  ===  =========  ========  ====================================
Port                Dir  Width      Clock     Function
==================  ===  =========  ========  ====================================
``clk_core``        in   1          --        core clock, 127.2 MHz
``rst_core_n``      in   1          async     core reset, active low
``seg_frame``       in   1          clk_core  frame strobe, high on word 0
``seg_data``        in   660        clk_core  three sector lanes of 220 bits
``trk_valid``       out  1          clk_core  output word valid
``trk_first``       out  1          clk_core  output word 0 of a frame
``trk_data``        out  96         clk_core  three sector words, 0 when not valid
``hclk``            in   1          --        fabric clock, 50 MHz
``hresetn``         in   1          hclk      AHB reset, active low
``hsel``            in   1          hclk      slave select
``haddr``           in   17         hclk      byte address
``htrans``          in   2          hclk      transfer type
``hwrite``          in   1          hclk      write
``hsize``           in   3          hclk      transfer size, word only
``hwdata``          in   32         hclk      write data
``hready``          in   1          hclk      bus ready
``hrdata``          out  32         hclk      read data
``hreadyout``       out  1          hclk      transfer done
``hresp``           out  1          hclk      ERROR response
``scan_en``         in   1          --        scan enable
``test_mode``       in   1          --        test mode, bypasses the reset
                                              synchronizer
``scan_in``         in   16         --        scan chain inputs
``scan_out``        out  16         --        scan chain outputs
==================  ===  =========  ========  ====================================

Segment inputs are sampled 2.75 ns after the mean core clock arrival at the
registers, and ``trk_`` outputs are valid 3.9 ns before the next one. AHB inputs
and outputs have 9 ns of the 20 ns period on each side.

1.1 Output timing
-----------------

If word 3 of a frame is on ``seg_data`` in core cycle c, output word 0 of that
frame is on ``trk_data`` in cycle c + 14, and words 1 to 3 follow in cycles
c + 15 to c + 17. With frames back to back, ``trk_valid`` stays high. While
``trk_valid`` is low, ``trk_data`` and ``trk_first`` are 0.

2. Registers
============

Only 32-bit accesses (``hsize`` = 2) at word-aligned addresses are allowed. The
registers are listed below. Unused bits read 0 and ignore writes, and writes to
read-only registers are ignored with an OKAY response.

=========  ==============  ======  ===========  ==================================
Address    Name            Access  Reset        Fields
=========  ==============  ======  ===========  ==================================
0x000      CTRL            RW      0x00000000   [0] ENABLE, processing enable
0x004      CONFIG          RW      0x00000000   [1:0] RATIO (D = 16, 18, 20, 20),
                                                [5:4] TOL
0x008      FRAMES          RO      0x00000000   [31:0] frames taken in, wrapping
0x00C      FRAME_ERRORS    RO      0x00000000   [15:0] framing errors, saturating
0x010      ID              RO      0x50544404   block identifier; [7:0] is the
                                                revision: 0x01 in release 1.0,
                                                0x02 in 1.1, 0x03 in 2.0 and
                                                0x04 in release 2.1
0x014      SECTOR_MASK     RW      0x00000000   [11:0] MASK, one bit a sector
                                                (from release 1.1)
=========  ==============  ======  ===========  ==================================

ID's revision byte is held in eight tie cells, one a bit, so that a
metal-only revision of the block can change it without new base layers.
Software tells releases apart by this byte.

FRAMES counts frames whose word 3 was taken, and FRAME_ERRORS counts strobes
that abandoned a frame in progress. Both are cleared by the core reset only, so
reading never clears them.

2.1 SECTOR_MASK (from release 1.1)
----------------------------------

SECTOR_MASK takes a sector whose chamber wires are noisy out of the trigger
without losing the rest of the ring. It is a core-domain register like CTRL and
CONFIG: written and read through the access crossing of section 4, reset to 0
by the core reset only, and kept through the AHB reset. Bits 31 to 12 read 0
and ignore writes.

Bit s (0 to 11) set masks sector s. In every frame that uses the mask, each of
the masked sector's ten segments (seeds 0 and 1 and outer segments 0 to 7)
counts as not valid, whatever its valid bit on ``seg_data``. So:

- the masked sector's seeds pair with nothing: its counts are 0, its code is 7
  and its phi and bend are 0;
- its outer segments are no candidates: not for its own seeds, not in the left
  list of sector (s+1) mod 12 and not in the right list of sector (s+11) mod 12.
  This holds across the ring's wrap: a mask on sector 0 takes its segments out
  of sector 11's right list, and a mask on sector 11 takes them out of sector
  0's left list. Where the lists are shorter than a neighbour's eight segments
  (``CANDIDATES`` below 24), they are chosen among the valid segments only, so
  a masked neighbour leaves its list filled with invalid entries (block plan,
  section 2.2);
- the other sectors are unchanged, except that their pairs with the masked
  sector's segments are gone.

A frame uses the mask as it was when the frame entered the hold copy (the core
cycle after its word 3), like RATIO and TOL, for all four of its output words.
Frames already in the hold copy keep the mask they took. The mask does not
change which frames are taken or counted: FRAMES and FRAME_ERRORS count as
before, and a masked sector still gives its word in every frame. The latency
(14 core cycles), the rate (one frame every four cycles), the table address
map and the ports are those of release 1.0.

3. Table address map
====================

The six window tables keep the address map of the earlier 1024-deep plan. Table
t (0 to 5) starts at 0x1_0000 + t x 0x2000, and entry i (0 to 1023) takes 8 bytes
at + 8i, low word first. Entry bit 9 selects the sector 2t + i[9] and bits 8 to 0
are the row of that sector's bank. The words of a row are shown below.

=============  ===============================================================
Offset         Row bits
=============  ===============================================================
+8i            [31:0] = {hi1, lo1, hi0, lo0}
+8i + 4        [63:32] = {hi3, lo3, hi2, lo2}
=============  ===============================================================

Each bound is an 8-bit signed number, and threshold t passes when lo_t <= dphi
<= hi_t. Table contents are not initialized and are kept through both resets.

Any address outside 0x000 to 0x017 (0x000 to 0x013 in release 1.0) and
0x1_0000 to 0x1_BFFF, any size other
than a word and any unaligned address gets the two-cycle ERROR response, and the
access is not performed. IDLE and BUSY transfers get a zero-wait OKAY.

4. Access crossing
==================

Every legal access crosses from ``hclk`` to ``clk_core`` as one four-phase
handshake. The slave holds address, data and direction in registers, raises a
request and keeps HREADYOUT low. The core performs the access once, returns read
data in a register and raises the acknowledge. The slave completes the transfer
when it sees the acknowledge, then drops the request. The next request waits for
the acknowledge to fall. The time an access takes is set by the two
synchronizers and is not a fixed number of cycles, but it is bounded. At the
rated clocks (``hclk`` 50 MHz, ``clk_core`` 127.2 MHz) a legal access ends at
most 14 ``hclk`` cycles after its address phase (13 wait states), and the first
legal access after ``hresetn`` at most 23 (22 wait states). Where a core reset
ends an access with the two-cycle ERROR response (section 6), it may end one
cycle later than that. The bound counts each synchronizer one cycle longer for a
metastable sample, each crossing wire at its bound of one core period, the wait
for the previous acknowledge to fall, the two-cycle bank wait, the table read
and, after ``hresetn``, the 8 quiet cycles restarted by a late acknowledge
(section 6). A slower ``hclk`` gives no more cycles.

A table access uses a core cycle in which the engine does not read that bank.
The engine has priority, so an access waits at most two core cycles and never
delays a frame.

5. Colliding requests
=====================

The outcome where requests meet on one address or resource is given below.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
Table access against an engine read of     The engine read goes first. The table access
the same bank                              takes the next free cycle (at most two cycles
                                           later). A table read returns the row as stored
                                           at that cycle.
Table write to a row that a frame reads    The frame sees the row either before or after
                                           the write, whole for each 32-bit half. The two
                                           halves of a row are written by two accesses,
                                           so a frame between them sees old and new halves.
                                           Tables are loaded with ENABLE = 0 where that
                                           matters.
CONFIG write while frames are in flight    Each frame uses RATIO and TOL as they were when
                                           it entered the hold copy (the core cycle after
                                           its word 3), for all of its 24 seeds. Frames
                                           already in the hold copy keep their setting.
SECTOR_MASK write while frames are in      Each frame uses the mask as it was when it
flight (from 1.1)                          entered the hold copy (the core cycle after its
                                           word 3), for all four of its output words and
                                           its neighbours' candidate lists. Frames already
                                           in the hold copy keep their mask; a change
                                           between back-to-back frames applies from the
                                           next frame whole.
CTRL.ENABLE cleared during a frame         The frame completes and is output, unless a
                                           strobe in word 1, 2 or 3 abandons it. No new
                                           frame starts.
CTRL.ENABLE set during a frame's words     The frame is ignored. The first frame taken is
                                           the next one whose strobe is sampled with ENABLE
                                           set.
Two seeds with equal best pairs            Seed 0 gives the sector's best track.
Two candidates with equal class and        The lower candidate index wins. Left neighbour
abs(dphi)                                  entries come before the own sector and the own
                                           sector before the right neighbour.
AHB access during a core reset             ERROR, not performed, with the exception
                                           that section 6 gives.
=========================================  ==================================================

6. Resets
=========

Each reset acts on its own domain alone. The outcome of each is given below.

=========================  =====================================================
Event                      Outcome
=========================  =====================================================
``rst_core_n`` asserted    The reset acts just after the ``clk_core`` edge that
                           follows the first edge to sample the pin low, and
                           ends just after the edge that follows the first edge
                           to sample it high again. So a pulse that one edge
                           samples resets the core for one cycle, and one that
                           no edge samples is missed. The reset clears the
                           pipeline, counters and configuration (ENABLE = 0,
                           RATIO = 0, TOL = 0 and, from release 1.1,
                           SECTOR_MASK = 0); ``trk_valid`` and ``trk_first`` are
                           low and core-ready falls. SRAM contents are kept.
                           An AHB access ends with ERROR, and is not performed,
                           if core-ready reads low when the slave is about to
                           raise its request (after the previous acknowledge has
                           fallen and, after ``hresetn``, after the 8 quiet
                           cycles). At the rated clocks this holds for every
                           access accepted while the core is in reset, except a
                           first access after ``hresetn`` whose 8 quiet cycles
                           are restarted by the acknowledge of an access taken
                           before ``hresetn``: it can wait until core-ready has
                           risen and then end with OKAY, performed after the
                           reset. An access whose request is raised ends with
                           ERROR if the slave sees core-ready fall before the
                           acknowledge or with it. Where it sees the acknowledge
                           first, the access ends with OKAY, and the core
                           performed it before the reset. A register access
                           ended with ERROR leaves no effect after the reset. A
                           table write ended so may already have been performed,
                           so software rewrites that word.
``rst_core_n`` released    Core-ready rises 17 ``clk_core`` cycles after the
                           release takes effect, or later while a request from
                           the slave still reads high, so the slave has seen
                           core-ready low and withdrawn any request before the
                           core takes a new one. Segment words are ignored until
                           ENABLE is written and a strobe is then sampled, so no
                           output appears before that frame's 14 cycles.
``hresetn`` asserted       The slave is idle at once, HREADYOUT is high and the
                           request is dropped. Core state and configuration are
                           kept. An access that the core had already taken
                           completes in the core, and its acknowledge is
                           discarded.
``hresetn`` released       A transfer is taken in the first cycle. The first
                           legal access waits with HREADYOUT low until the
                           acknowledge has read low for 8 consecutive ``hclk``
                           cycles, which covers the longest core access, and
                           then proceeds normally; IDLE and BUSY transfers and
                           accesses that get the ERROR response of section 3
                           are answered at once.
=========================  =====================================================

With ``test_mode`` = 1 the core reset synchronizer passes ``rst_core_n``
directly, so the reset acts at once, without a clock, and the tester controls
it in ``shift``. The function is otherwise unchanged.
