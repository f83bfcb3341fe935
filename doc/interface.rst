=====================================
dfe_engine interface and register map
=====================================

The engine has six interfaces, each with its own prefix and block edge. This
document gives what is seen at the ports and in the registers, and is the
reference for the testbench. The arithmetic behind the output samples is in
the specification (`dfe_engine specification`, sections 3 and 4).

1 Ports
=======

All ports are listed below. Inputs are sampled on the rising edge of the
clock named in the last column, and outputs change after that edge.

.. table:: Ports

   ======================  =====  ======  =====  =============================================
   Port                    Dir    Width   Edge   Clock and meaning
   ======================  =====  ======  =====  =============================================
   ``clk``                 in     1       north  core clock, 1.000 GHz
   ``rst_n``               in     1       north  core reset, active low, asynchronous
   ``dig_clk``             in     1       north  digitizer word clock, 937.5 MHz
   ``dig_rst_n``           in     1       north  digitizer reset, active low, asynchronous
   ``dig_data``            in     192     west   ``dig_clk``, digitizer word
   ``dig_valid``           in     1       west   ``dig_clk``, word present
   ``mem_data``            out    320     east   ``clk``, output word
   ``mem_last``            out    1       east   ``clk``, the word is a state word
   ``mem_valid``           out    1       east   ``clk``, word present
   ``mem_ready``           in     1       east   ``clk``, controller takes the word
   ``reg_clk``             in     1       north  register clock, 100 MHz
   ``reg_rst_n``           in     1       north  register-port reset, active low, asynchronous
   ``reg_req``             in     1       north  ``reg_clk``, request
   ``reg_we``              in     1       north  ``reg_clk``, 1 for a write
   ``reg_addr``            in     8       north  ``reg_clk``, register address
   ``reg_wdata``           in     32      north  ``reg_clk``, write data
   ``reg_ack``             out    1       north  ``reg_clk``, acknowledge
   ``reg_rdata``           out    32      north  ``reg_clk``, read data, valid with ``reg_ack``
   ``tap_tck``             in     1       north  test clock, 100 MHz
   ``tap_trst_n``          in     1       north  test reset, active low, asynchronous
   ``tap_tms``             in     1       north  ``tap_tck``, mode select
   ``tap_tdi``             in     1       north  ``tap_tck``, data in
   ``tap_tdo``             out    1       north  ``tap_tck``, data out, changes on the falling edge
   ``test_mode``           in     1       north  static, 1 in every test mode
   ``scan_en``             in     1       north  1 while chains shift
   ``scan_in``             in     44      north  chain inputs
   ``scan_out``            out    44      north  chain outputs, 0 while ``test_mode`` is 0
   ======================  =====  ======  =====  =============================================

In functional operation ``test_mode`` and ``scan_en`` must be 0.

2 Digitizer input
=================

A word is taken on every rising edge of ``dig_clk`` at which ``dig_valid`` is 1.
There is no back-pressure. The word holds 16 samples and 32 markers.

.. table:: Digitizer word

   ==============  ========================================================
   Bits            Content
   ==============  ========================================================
   10i+9 to 10i    sample i, i = 0 to 15, signed 10-bit, sample 0 first in time
   191 to 160      markers, carried to the output word unchanged
   ==============  ========================================================

A word is dropped, and counted in the input drop count, when it arrives
while the input FIFO is full or while the digitizer reset is in effect
(section 6). A word that arrives while the core reset holds the FIFO is lost
without being counted, because the count is cleared by that reset. The
write side sees a read of the input FIFO within four ``dig_clk`` edges.

3 Memory link
=============

The engine offers a word with ``mem_valid`` at 1. A transfer takes place at
each rising edge of ``clk`` at which ``mem_valid`` and ``mem_ready`` are both 1.
``mem_data`` and ``mem_last`` stay constant while ``mem_valid`` is 1 and
``mem_ready`` is 0. Once 1, ``mem_valid`` stays 1 until the transfer, except
at a core reset. The controller may hold ``mem_ready`` at 1 permanently, or
drop it for any number of cycles. Words leave in the order in which they
were written into the output FIFO.

3.1 Data word
-------------

A data word carries one input word after equalization. ``mem_last`` is 0.

.. table:: Data word

   ==============  ===========================================================
   Bits            Content
   ==============  ===========================================================
   9i+8 to 9i      CTLE sample of lane i, signed 9-bit, step 2 input LSB
   144+8i+7 to     equalized sample of lane i, signed 8-bit, step 4 input LSB
   144+8i
   272+i           decision of lane i
   319 to 288      the input word's markers
   ==============  ===========================================================

3.2 State word
--------------

Every block of 128 data words ends with a state word, with ``mem_last`` at 1.
It closes the block named in its first field and gives what software needs to
replay the next block.

.. table:: State word

   ============  ===============================================================
   Bits          Content
   ============  ===============================================================
   15 to 0       number of the block that this word closes, from 0 after a core reset
   31 to 16      data words of this block dropped at the output, with those of the blocks whose state words it replaced, modulo 2^16
   47 to 32      state words lost since the previous state word that was written, modulo 2^16
   63 to 48      input drop count when the block's last word was read (running, stops at 0xFFFF)
   79 to 64      core cycle at which the block's last word was read from the input FIFO
   95 to 80      core cycle at which that word reached the output write stage
   103 to 96     decision history after the block's last word (bit 0 is the last decision), bits above N read 0
   119 to 104    CTLE state y_last after the block's last word, signed 16-bit
   135 to 120    last input sample of the block, sign-extended to 16 bits
   143 to 136    coefficient a in force for the next block
   151 to 144    coefficient b0 in force for the next block
   159 to 152    coefficient b1 in force for the next block
   204 to 160    taps c1 to c5 in force for the next block, tap k at 160+9(k-1), signed 9-bit; taps above SPECULATED_TAPS read 0
   207 to 205    0
   217 to 208    data level in force for the next block, unsigned 10-bit
   223 to 218    0
   231 to 224    SPECULATED_TAPS
   319 to 232    0
   ============  ===============================================================

The cycle counter is a free-running 16-bit count of ``clk`` cycles, cleared by
the core reset, so that it is 0 in the cycle after the fourth ``clk`` edge
after ``rst_n`` rises. Field 95 to 80 minus field 79 to 64, modulo 2^16, is the
pipeline latency, which is fixed (specification, section 3.5).

3.3 Back-pressure and drops
---------------------------

The output FIFO holds 128 words, and the link's registers up to five more.
A data word that finds the FIFO full at the write stage is dropped and
counted. Once a data word of a block has been dropped, the remaining data
words of that block are dropped as well, so the data delivered for a block
are always its first words, in order.

A state word is not dropped while a place is free to hold it. Two state words
can wait. A state word that finds the FIFO full waits in the first holding
register. A second one waits in the second register. A third one, arriving
while both wait, replaces the second and adds the replaced word's own count
plus one to its lost count (bits 47 to 32). Waiting state words are written
in block order as soon as the FIFO has room, one per cycle, and they take
precedence over data words. While any state word waits, data words are
dropped. After the last waiting state word has been written, data words are
written again from the first word of the next block that reaches the write
stage.

The outcome of each case where requests meet is as follows.

.. table:: Link outcomes

   ================================================  ===============================================
   Case                                              Outcome
   ================================================  ===============================================
   ``mem_ready`` low for one cycle while streaming   no word lost or repeated, order kept
   ``mem_ready`` low across a block end              the state word waits, data words of the next
                                                     block are dropped until it is written
   ``mem_ready`` low for three or more blocks        the first and newest state words are kept, the
                                                     lost count says how many were replaced
   core reset while a word is offered                ``mem_valid`` falls at once, the FIFO and the
                                                     holding registers are cleared
   ================================================  ===============================================

4 Register port
===============

The register port uses a four-phase handshake on ``reg_clk``. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The engine
carries out the access in the core clock domain and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the
engine lowers ``reg_ack``. The host must keep the request fields constant
while ``reg_req`` is 1, and must not raise ``reg_req`` again before
``reg_ack`` is 0. ``reg_rdata`` is 0 while ``reg_ack`` is 0.

Addresses are register numbers. An access to an address that is not listed
is acknowledged; it writes nothing and reads 0.

.. table:: Registers

   =======  ===============  ====  ===========  ==================================================
   Address  Name             Type  Reset        Fields
   =======  ===============  ====  ===========  ==================================================
   0x00     ``ID``           RO    0xDFE0_0N04  N is SPECULATED_TAPS in bits 11 to 8, bits 7 to 0
                                                are the revision, set by metal
   0x01     ``CONTROL``      RW    0x0000_0113  0 tap adaptation on, 1 level adaptation on,
                                                7:4 tap step, 11:8 level step, in input LSB
   0x02     ``STATUS``       RO    0x0000_0000  0 CTLE set pending, 1 memory BIST holds the datapath
   0x03     ``CTLE_COEF``    RW    0x0000_4000  7:0 a, 15:8 b0, 23:16 b1 (last written set)
   0x04     ``CTLE_ACTIVE``  RO    0x0000_4000  7:0 a, 15:8 b0, 23:16 b1 in force at the input of the datapath
   0x05     ``DATA_LEVEL``   RW    0x0000_0080  9:0 data level, unsigned
   0x06     ``DROPS``        RO    0x0000_0000  15:0 input drop count, 31:16 output drop count,
                                                each stops at 0xFFFF
   0x07     ``BLOCKS``       RO    0x0000_0000  15:0 number of the block being read, or, between
                                                blocks, of the next one
   0x08+k   ``TAP`` k+1      RW    0x0000_0000  8:0 tap c(k+1), signed, bits 31:9 read 0
   =======  ===============  ====  ===========  ==================================================

Unused bits read 0. The coefficient formats are those of the specification,
section 3.1.

Each drop count in ``DROPS`` stops at 0xFFFF instead of wrapping, and stays
there until the core reset clears it. Bits 63 to 48 of the state word carry
the same input drop count and stop with it.

The revision in bits 7 to 0 of ``ID`` is 0x04. Each of its bits is driven by
one of a pair of tie cells, a high and a low one, so that a later revision
can be set by a change of the metal layers alone. The other bits of ``ID`` are
fixed.

4.1 Coefficient writes
----------------------

A write to ``CTLE_COEF`` supplies a, b0 and b1 together. The engine computes
the powers of a for the new set, which takes at most 40 core cycles, and
then applies the whole set from the next block whose choice is made after
the powers are ready. The choice for block b+1 is made in the cycle after the
read of block b's last word (specification, section 4.4). Until then ``STATUS`` bit 0 is 1. A second write
before the set is applied replaces the first, which is never used.

A write to ``TAP`` k or ``DATA_LEVEL`` is an override. It replaces the value
that the next update computes (specification, section 4.3), whatever the
adaptation would have given, and is then in force from the second block
after the block whose end triggered that update. A read returns the newest
value: a pending override from its write on, else the value in force for the
block after the one being read.

A write is carried out in the core clock domain some cycles after
``reg_req`` rises and before ``reg_ack`` rises. A host that writes near the end
of a block cannot tell which update takes the write, and the state words show
which one did.

4.2 Outcomes where requests meet
--------------------------------

.. table:: Register outcomes

   ===================================================  ==================================================
   Case                                                 Outcome
   ===================================================  ==================================================
   tap write and adaptation update of the same tap      the write wins at the next update
   two tap writes before an update                      the later one wins
   ``CTLE_COEF`` write in the last cycles of a block    applied at the first block boundary after its
                                                        powers are ready, never to part of a block
   write while the core is in reset                     no acknowledge; the access is carried out, and
                                                        acknowledged, after the core reset ends
   core reset during an access                          an access not yet acknowledged is carried out,
                                                        and acknowledged, after the core reset ends; an
                                                        acknowledged access is not repeated, and
                                                        ``reg_ack`` stays 1 until ``reg_req`` falls
   register-port reset during an access                 ``reg_ack`` falls at once; an access already passed
                                                        to the core may complete there unacknowledged
   ===================================================  ==================================================

5 Test access port
==================

The test access port follows the IEEE 1149.1 state machine, with a 4-bit
instruction register that captures 0b0101. TDO changes on the falling edge
of ``tap_tck`` and is 0 outside the Shift-DR and Shift-IR states. After a test
reset or five clocks with TMS at 1 the instruction is ``IDCODE``. Like every
reset, the test reset ends four ``tap_tck`` edges after ``tap_trst_n`` rises
(section 6), so TMS must be held at 1 until then.

.. table:: TAP instructions

   =================  ======  =============  ============================================
   Instruction        Code    Data register  Content
   =================  ======  =============  ============================================
   ``IDCODE``         0b0001  32 bits        0x4DFE_0001, version in bits 31 to 28,
                                             set by metal
   ``MBIST_CONTROL``  0b1000  1 bit          1 at Update-DR starts the memory BIST
   ``MBIST_STATUS``   0b1001  10 bits        0 done, 1 any fail, 9:2 fail of macro 7 to 0
   ``BYPASS``         0b1111  1 bit          0 captured
   =================  ======  =============  ============================================

Codes not listed select ``BYPASS``. Macros 0 to 2 are the input FIFO's, 3 to 7
the output FIFO's.

The version in bits 31 to 28 of the IDCODE is 4. Like the revision in ``ID``
(section 4), each of its bits comes from a pair of tie cells and can be
changed on the metal layers alone. The other bits of the IDCODE are fixed.

The memory BIST runs March C- on all eight macros at once on ``clk``, and
needs ``dig_clk`` running, because the input macros' write clock is handed
over in both clock domains. It applies one read or one write a cycle to
every macro, so the ten operations on each of the 128 words take 1,280 core
cycles, and ``done`` is not set sooner after Update-DR. While it runs, the
datapath is held: no word is read from the input FIFO, nothing is written
into the output FIFO, and digitizer words are dropped and counted. The
datapath is held from at most two ``tap_tck`` cycles after Update-DR until the
next core reset. Words that the engine holds when the BIST starts may be lost
without being counted, and no word is offered that the datapath did not
write. A start is ignored while the core reset is in effect and, once a BIST
has started, until the next core reset. A core reset is needed after the BIST
to resume operation; it also clears the status bits.

6 Resets
========

Each clock domain has its own asynchronous active-low reset, which is
synchronized in its domain for assertion and release (specification, section
6). A reset takes effect at the third rising edge of its clock after the port
falls, and ends at the fourth rising edge after the port rises. From the
next edge on, the domain works normally and its interface accepts a
transfer. At the digitizer port the core reset counts these edges on
``dig_clk``, so block 0 starts with the first word taken from the fifth
``dig_clk`` edge after ``rst_n`` rises. A port that falls again before the
third edge of its release keeps its reset in effect; a later fall takes
effect at the third edge after it. Two outputs are the exception:
``mem_valid`` falls as soon as ``rst_n`` falls, and ``reg_ack`` as soon as
``reg_rst_n`` falls. The table says what a reset of one domain alone does.

.. table:: Reset of one domain alone

   ================  =================================================================
   Reset             Effect
   ================  =================================================================
   ``rst_n``         Datapath, both FIFOs (both pointers), register file, BIST and
                     cycle counter cleared. ``mem_valid`` falls at once. Register
                     accesses wait. Digitizer words are lost without being counted.
                     After release the input FIFO restarts empty and block 0 starts
                     with the first word read.
   ``dig_rst_n``     Capture register cleared, writes into the input FIFO blocked, and
                     words counted as dropped while it lasts. FIFO pointers and words
                     already in the FIFO are kept, and the core goes on.
   ``reg_rst_n``     Register-port handshake cleared and ``reg_ack`` falls at once.
                     Register contents are kept.
   ``tap_trst_n``    TAP state machine to Test-Logic-Reset and instruction to
                     ``IDCODE``. A running BIST goes on.
   ================  =================================================================
