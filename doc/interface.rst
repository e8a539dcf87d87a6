Galatia-IQ interface reference
==============================

This reference lists every port and register of ``galatia_iq`` and the
outcome wherever two requests meet on one entry, bank, row or register. The
cycle rules behind them are in the *Galatia-IQ specification*. Per-slot and
per-port fields are packed, with slot or port 0 in the low bits.

Ports
-----

Rename dispatch (north edge, ``clk``, inputs at 440 ps, 396 ps at 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``rn_valid``       in     4      slot holds a micro-op
``rn_src1_tag``    in     4x8    first source tag
``rn_src1_ready``  in     4      first source available (wakeup of cycle c-2
                                 or earlier, or unused source), and may be set
                                 for a wakeup of cycle c-1 or c, never later
``rn_src2_tag``    in     4x8    second source tag
``rn_src2_ready``  in     4      second source available
``rn_dst_tag``     in     4x8    destination tag
``rn_dst_valid``   in     4      micro-op writes a destination
``rn_port``        in     4x3    issue port, 0 to 5
``rn_latency``     in     4x2    1 to 3: wakes consumers that many cycles after
                                 its grant through the matrix; 0: a load, whose
                                 consumers wake on the load-return buses
``rn_uop_id``      in     4x8    identifier returned at issue
``rn_seq``         in     3      group sequence number, equal to the lookahead
                                 group's
``rn_flush``       in     1      discard every micro-op in the scheduler
``rn_ready``       out    1      a group presented in this cycle is taken
=================  =====  =====  ==============================================

Lookahead PC (north edge, ``clk``, inputs at 440 ps, 396 ps at 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``rn_la_valid``    in     4      slot holds a PC to look up
``rn_la_pc``       in     4x48   PC of each slot
``rn_la_seq``      in     3      group sequence number
=================  =====  =====  ==============================================

Issue (east edge, ``clk``, outputs at 500 ps, 450 ps at 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
``iss_valid``      out    6      port issues a micro-op in this cycle
``iss_entry``      out    6x6    entry index, 0 to 39
``iss_uop_id``     out    6x8    the micro-op's ``rn_uop_id``
``iss_src1_tag``   out    6x8    first source tag
``iss_src2_tag``   out    6x8    second source tag
``iss_dst_tag``    out    6x8    destination tag
``iss_dst_valid``  out    6      destination is written
=================  =====  =====  ==============================================

Every field of a port is zero in a cycle in which its ``iss_valid`` is low.

Load wakeup (south edge, ``clk``, inputs at 610 ps, 549 ps at 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  =============================================
Port                Dir    Width  Meaning
==================  =====  =====  =============================================
``ld_wake_valid``   in     2      bus broadcasts a returning load's tag
``ld_wake_tag``     in     2x8    the tag
``ld_cancel``       in     2      withdraws the bus's broadcast of the previous
                                  cycle
==================  =====  =====  =============================================

Retirement training (west edge, ``clk``, inputs at 550 ps, 495 ps at 1.0 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ============================================
Port                 Dir    Width  Meaning
===================  =====  =====  ============================================
``tr_valid``         in     2      an update
``tr_pc``            in     2x48   PC of the retired micro-op
``tr_load_miss``     in     2      it fed a load-miss chain
``tr_branch_feed``   in     2      it fed a branch
===================  =====  =====  ============================================

AHB-Lite (west edge, ``hclk``, 1,250 ps both ways)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ============================================
Port                 Dir    Width  Meaning
===================  =====  =====  ============================================
``ahb_hsel``         in     1      slave select
``ahb_haddr``        in     12     byte address
``ahb_htrans``       in     2      IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``       in     1      write
``ahb_hsize``        in     3      transfer size, 2 (word) only
``ahb_hwdata``       in     32     write data, in the data phase
``ahb_hready``       in     1      previous transfer complete on the bus
``ahb_hrdata``       out    32     read data
``ahb_hreadyout``    out    1      this slave's transfer complete, high while
                                   no transfer of this slave is in its data
                                   phase
``ahb_hresp``        out    1      0 OKAY, 1 ERROR
===================  =====  =====  ============================================

Clocks, resets and scan (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ==========================================
Port                    Dir    Width  Meaning
======================  =====  =====  ==========================================
``clk``                 in     1      core clock, 900 MHz or 1.0 GHz
``rst_n``               in     1      core reset, synchronous, active low
``hclk``                in     1      fabric clock, 400 MHz
``hresetn``             in     1      fabric reset, synchronous, active low
``scan_clk0`` to ``3``  in     1      shift clocks of scan groups 0 to 3
``scan_en``             in     1      shift enable; selects the scan clocks
``scan_in``             in     16     chain inputs
``scan_out``            out    16     chain outputs; low in the RTL, driven by
                                      the chains after scan insertion
======================  =====  =====  ==========================================

Registers
---------

Word registers at byte offsets of the AHB-Lite port. Bits not listed read 0
and ignore writes. Counters are 32 bits, wrap, count in the core domain, and
take a written value.

=======  ==================  ====  ===========  ===============================
Offset   Name                Type  Reset        Contents
=======  ==================  ====  ===========  ===============================
0x000    ID                  RO    0x47510002   [31:4] block identifier
                                                0x4751000, [3:0] metal
                                                revision (0x47510001 in
                                                releases 1.0 to 1.2)
0x004    CTRL                RW    0x0000000F   [0] crit_enable, [1]
                                                starve_enable, [2]
                                                predict_enable, [3]
                                                train_enable, [4]
                                                train_aged_disable (from
                                                release 1.3)
0x008    THRESH              RW    0x00002022   [1:0] lmc_thresh, [5:4]
                                                bf_thresh, [13:8]
                                                starve_limit
0x00C    STATUS              RO    0x00000000   [0] init_done
0x010    DISPATCH_COUNT      RW    0            micro-ops written into entries
0x014    ISSUE_COUNT         RW    0            high ``iss_valid`` bits
0x018    CRITICAL_COUNT      RW    0            L4 slots with a class other
                                                than normal
0x01C    CONFLICT_COUNT      RW    0            lookahead slots that lost
                                                their bank
0x020    TRAIN_DROP_COUNT    RW    0            training updates dropped
0x024    TRAIN_WRITE_COUNT   RW    0            rows written by training
0x028    STARVE_COUNT        RW    0            grants to starved entries
0x02C    FLUSH_COUNT         RW    0            cycles with ``rn_flush``
                                                high
=======  ==================  ====  ===========  ===============================

Any other offset, a size other than a word, an unaligned address and a write
to ID or STATUS give ERROR. STATUS reads 0 while the walker runs and 1 after.

The metal revision in ID[3:0] counts changes made in the metal layers alone
on one placement. A change made in metal only moves one or more of its bits
to the tie cell of the other value that stands beside each (specification,
*Spare cells*), so software can tell the changed parts apart.

=======  ===============  ========  ==========  ==============================
Release  Placement        Revision  ID          CTRL bits
=======  ===============  ========  ==========  ==============================
1.0      its own          1         0x47510001  [3:0]
1.1      its own          1         0x47510001  [3:0]
1.2      its own          1         0x47510001  [3:0]
1.3      release 1.2's    2         0x47510002  [4:0]
2.0      its own          2         0x47510002  [4:0]
=======  ===============  ========  ==========  ==============================

CTRL.train_aged_disable (bit 4) is low after the core reset, and the block
then behaves as release 1.2, in which bit 4 is unlisted, reads 0 and ignores
writes. With it high no training slot is ever aged: each bank serves the
walker, then the lowest lookup, then its training slot, so a training slot
takes its bank only in a cycle with no lookup of that bank. The age still
counts and saturates at 16 but grants nothing, and CONFLICT_COUNT counts only
lookups lost to a lower slot. The bit is read in L1, so a write takes effect
from the first L1 after the cycle in which the core performs it. It is
cleared by ``rst_n`` only; ``hresetn`` alone keeps it.

Where requests meet
-------------------

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Two dispatch slots of one group                Lower slot takes the lower free
                                               entry and is older.
A dispatch write and a grant on one entry      Cannot occur: D1 writes only
                                               entries invalid at the start of
                                               the cycle, and only valid
                                               entries request.
A dispatch source and a producer firing in     The source is set ready, with no
its D1 cycle                                   dependence bit.
A dispatch source and a load broadcast whose   Not ready: the source waits for
cancel arrives in D1                           the replayed broadcast.
Two requests on one port                       Higher priority, then older,
                                               wins; the other waits and counts
                                               toward starvation.
A load wakeup and its cancel                   Cancel in the next cycle wins;
                                               a cancel with no broadcast
                                               before it does nothing.
Two lookahead slots on one bank                Lower slot reads; the other gets
                                               normal and is counted.
An aged training update and a lookup on one    Training takes the bank; the
bank, CTRL.train_aged_disable low              lookup gets normal and is
                                               counted.
An aged training update and a lookup on one    The lookup takes the bank; the
bank, CTRL.train_aged_disable high (1.3)       update waits.
A training update and a lookup on one bank,    The lookup takes the bank; the
not aged                                       update waits.
A training write and a lookup of one row       They take the bank in different
                                               cycles. A lookup whose L1 comes
                                               before the write's cycle reads
                                               the old row, a later one the
                                               new row.
Two training updates of one cycle on one       Update 0 is entered first;
bank                                           update 1 merges if same row and
                                               a different word while the slot
                                               is EMPTY or READ, else is
                                               dropped.
Two training updates of one word               The second is dropped and
                                               counted.
An L4 write and a D1 of the same sequence      D1 takes L4's class.
An AHB write and a counter increment           The written value wins.
An AHB access during ``rst_n``                 ERROR, nothing performed.
An AHB access during ``hresetn``               Not taken; the port is idle.
An AHB access whose handshake the core has     Completes in the core with the
seen when ``hresetn`` asserts                  held address and data; no
                                               response on the bus.
An access in the first cycle after a reset     OKAY with the correct data, or
ends                                           ERROR while the core side still
                                               reports reset; never cleared
                                               data.
=============================================  ================================
