Galatia-IQ specification
========================

Galatia-IQ is the integer scheduler of one server core. Each of the 64 cores
of the processor has one instance. Rename dispatches up to four micro-ops a
cycle into 40 entries, and the scheduler issues up to six a cycle, one on each
issue port. Micro-ops that a PC-indexed predictor marks as critical (feeding a
load-miss chain or a branch) are issued ahead of older ones, unless an entry
has waited past its starvation limit. The block is implemented flat in ASAP7
at 900 MHz, with eight 256x64 SRAM macros for the predictor and
staggered-clock scan.

This document is the behaviour that the RTL, the reference model and the
testbench are held to, cycle by cycle. The ports and registers are listed in
the *Galatia-IQ interface reference*.

Parameters
----------

==================  =======  ===================================================
Name                Value    Meaning
==================  =======  ===================================================
``ENTRIES``         40       scheduler entries, five select groups of eight
``GROUP_SIZE``      8        entries per select group
``DISPATCH_WIDTH``  4        rename slots a cycle
``ISSUE_PORTS``     6        issue ports, one grant each a cycle
``TAG_WIDTH``       8        physical register tag (256 registers)
``UOP_ID_WIDTH``    8        identifier returned with each grant
``PC_WIDTH``        48       virtual PC
predictor           8192x16  eight banks of 256 rows of 64 bits
==================  =======  ===================================================

``ENTRIES`` may lie between 40 and 64 in steps of ``GROUP_SIZE``, and every
unit follows it. The plan had 48. It was set from the first synthesis to come
nearest the planned 50,000 cells: 69,147 cells at 48 and 59,818 at 40, so
the block has 40 entries in five select groups, with a 40x40 dependence
matrix. The counts are in the run log.

Conventions
-----------

Cycle *t* is the core clock period that ends at a rising edge of ``clk``.
An input "in cycle *t*" is the value sampled at that edge. A register
"written in cycle *t*" takes its new value at that edge and shows it from
cycle *t+1*. "At the start of cycle *t*" means the register values during
cycle *t*. Per-slot and per-port fields are packed vectors with slot or port 0
in the low bits (for example ``rn_src1_tag[8k+7:8k]`` belongs to slot *k*).

Clocks, resets and modes
------------------------

====================  ==========  ============================================
Clock                 Period      Use
====================  ==========  ============================================
``clk``               1.111 ns    core clock, 900 MHz at SS, 0.63 V, 100 C
                      1.000 ns    core clock of the 1.0 GHz grade
``hclk``              2.5 ns      fabric clock of the AHB-Lite port,
                                  asynchronous to ``clk``
``scan_clk0`` to 3    10 ns       scan shift, one clock for each scan group
====================  ==========  ============================================

The block has two speed grades, which differ only in the period of ``clk``
and in the budgets of the ports on it. The budgets of the 1.0 GHz grade are
those of the 900 MHz grade scaled by 1.000/1.111, because the neighbouring
units of the core move to the faster clock too. The AHB-Lite ports, the
fabric reset and the idle scan ports stay on the unchanged ``hclk`` or at
500 ps, and shift is the same in both grades.

=========================  =========  =========  ===========================
Port class                 900 MHz    1.0 GHz    Direction and clock
=========================  =========  =========  ===========================
rename and lookahead       440 ps     396 ps     in, ``clk``
load wakeup and cancel     610 ps     549 ps     in, ``clk``
retirement training        550 ps     495 ps     in, ``clk``
issue                      500 ps     450 ps     out, ``clk``
``rn_ready``               500 ps     450 ps     out, ``clk``
``rst_n``                  500 ps     450 ps     in, ``clk``
AHB-Lite                   1,250 ps   1,250 ps   both ways, ``hclk``
``hresetn``, idle scan     500 ps     500 ps     in and out
=========================  =========  =========  ===========================

The constraints take the period, the port budgets and the bound of the
crossing from ``hclk`` to ``clk`` from one variable, ``GRADE`` (``900mhz`` or
``1ghz``), so that each grade's constraints give its budgets exactly. The
layout is built at the 1.0 GHz grade, and each grade's sign-off configuration
judges the same layout against its own limits. The bench runs at either
core period, from 1.0 to 1.111 ns, with ``hclk`` at 2.5 ns.

The scan clocks rise at 0, 2.5, 5.0 and 7.5 ns and are high for 3.75 ns, so
the eight edges of a shift cycle are 1.25 ns apart and every group has its own
edges. Each scan group has its own clock tree behind a clock multiplexer
selected by ``scan_en``. In functional and capture operation the four group
trees carry ``clk`` and the fabric tree carries ``hclk``. In shift the group
trees carry their scan clocks and the fabric tree carries ``scan_clk3``, the
clock of the group that holds the fabric domain.

Chip integration balances its clock tree to the block's mean clock arrivals:
the latency of each clock at its registers, midway between early and late,
averaged over the registers, as the sign-off command's clock figures count it.
Release 2.0 holds every clock within 5 ps of release 1.3's figures below, at
SS and at FF, and ``make check-clock-arrival`` checks it on the final layout
with the hand-off parasitics. The figures of ``clk`` and ``hclk`` come from
run r16, on release 1.3's layout, and those of the scan clocks from run r14,
on release 1.2's, which release 1.3's metal-only change held within 0.24 ps.

===============  =====  ==================  ==================  ===
Clock            Mode   Mean arrival at SS  Mean arrival at FF  Run
===============  =====  ==================  ==================  ===
``clk``          func   264.7 ps            172.3 ps            r16
``hclk``         func   160.6 ps            100.6 ps            r16
``scan_clk0``    shift  224.6 ps            147.2 ps            r14
``scan_clk1``    shift  236.1 ps            153.0 ps            r14
``scan_clk2``    shift  242.6 ps            159.0 ps            r14
``scan_clk3``    shift  223.9 ps            144.7 ps            r14
===============  =====  ==================  ==================  ===

Both resets are synchronous and active low. ``rst_n`` resets the core domain
and ``hresetn`` the fabric domain. Each is registered once in its own domain.
The core domain is *in reset* in cycle *t* when ``rst_n`` was low in cycle
*t-1*. Every core register with a reset value takes it in every cycle in
which the domain is in reset. If ``rst_n`` is first high again in cycle *r*,
the domain is still in reset in cycle *r*, and cycle *r+1* is its first
operating cycle, starting from reset values. The fabric domain behaves the
same on ``hclk`` with ``hresetn``.

In every cycle in which the core domain is in reset, ``rn_ready`` is low
and the issue outputs are zero (both are gated by the registered reset), and
whatever is presented on the rename, lookahead, training and load ports is
ignored. AHB transfers complete with an ERROR response (see *Register
interface*). The predictor's contents are not reset; its walker clears them
after every core reset.

While the fabric domain is in reset, ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY, ``ahb_hrdata`` is zero and no transfer is taken. The
core keeps running with its last register values.

Each reset must be held for at least 16 cycles of its own clock and 8 cycles
of the other clock. The derivation is in *Reset lengths* below.

Dispatch
--------

Transfer and ``rn_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot *k* is transferred in cycle *t* when ``rn_valid[k]`` and ``rn_ready``
are both high in cycle *t*. A group is transferred when any of its slots is.
While ``rn_ready`` is low the slot inputs are ignored (``rn_flush`` still
acts), and rename holds the same
micro-ops in the same slots until a cycle in which ``rn_ready`` is high. It
keeps updating their ready bits while it holds them, because the rule for
*R* below counts from the cycle of the transfer.

``rn_ready`` is a register output. Let *free(t)* be the number of invalid
entries at the start of cycle *t*, *rel(t)* the number of entries released
at the end of cycle *t* (a flush aside), *n(t)* the number of slots
transferred in cycle *t-1* (a group discarded by a flush counts too), and
*x(t)* the number of slots transferred in cycle *t*. Then ``rn_ready`` in
cycle *t+1* is high exactly when the core domain is not in reset in cycle *t*
and

    *free(t)* + *rel(t)* - *n(t)* - *x(t)* >= 4.

The entries free at the start of *t+1* are at least *free(t)* + *rel(t)* -
*n(t)*, and the group of cycle *t* takes *x(t)* of them in its D1, so the
formula guarantees four free entries for a group transferred in any cycle
with ``rn_ready`` high. *x(t)* comes from the pins, so the comparison is made
for each of its five values ahead of their arrival. ``rn_ready`` is low in the
first operating cycle after a reset and high from the second.

Pipeline
~~~~~~~~

Dispatch takes two cycles. A group transferred in cycle *c* is held in the
D0 registers at the north edge, and in cycle *d = c+1* (D1) it is allocated
and written. Its entries can request issue from cycle *d+1*. A group
transferred in a cycle in which ``rn_flush`` is high is discarded.

In D1 the valid slots, in increasing slot order, take the entries that are
invalid at the start of cycle *d*, in increasing entry order. Each written
entry holds:

========================  ====================================================
Field                     Value written in D1
========================  ====================================================
valid                     1
issued, fired             0
source tags, dest tag     ``rn_src1_tag``, ``rn_src2_tag``, ``rn_dst_tag``,
                          ``rn_dst_valid`` of the slot
port, latency, uop id     ``rn_port`` (0 to 5), ``rn_latency``, ``rn_uop_id``
source ready bits         from the source resolution below
dependence row            from the source resolution below
class, class pending      from the result table (see *Criticality lookup*)
sequence, slot            ``rn_seq`` and the slot number
starvation count          0
age                       older than no valid entry (see *Select*)
========================  ====================================================

Source resolution
~~~~~~~~~~~~~~~~~

A source's ready bit means that the source is not waiting for a load
wakeup: it is set when the operand is available or when the source waits on
a producer through the dependence matrix. Each source of slot *k*, with tag
*T* and rename's ready bit *R*, is resolved in D1 (cycle *d*, presented in
*c = d-1*) in this order:

1. The source is ready when *R* is high, or when an entry *j* that is valid
   at the start of cycle *d*, has ``dst_valid``, a nonzero latency and
   destination tag *T*, has already fired or fires in cycle *d*, or when *T*
   was broadcast on load-return bus *b* (``ld_wake_valid[b]`` with
   ``ld_wake_tag[8b+7:8b]``) in cycle *d-3*, *d-2* or *d-1* and
   ``ld_cancel[b]`` was low in the cycle after that broadcast (for a
   broadcast in *d-1*, that is cycle *d* itself). The ready bit is set and no
   dependence bit is written for this source.
2. Otherwise the source depends on every producer with a destination
   (``dst_valid``), destination tag *T* and a nonzero latency that is either
   a valid entry that has not fired and does not fire in cycle *d*, or an earlier slot *i < k* of the same group
   with ``rn_valid[i]`` and ``rn_dst_valid[i]``. The dependence bit of that
   producer's entry is written, and the ready bit is set.
3. Otherwise the ready bit is clear, and the source waits for a load
   wakeup.

The window in step 1 covers every wakeup that rename has not seen. Rename
sets *R* for every wakeup of cycle *c-2* or earlier, where *c* is the cycle of
the transfer, and may set it for those of cycles *c-1* and *c*, never for a
later one. The wakeup of a matrix producer is the cycle in which its column
fires.
The wakeup of a load is the cycle after its broadcast, in which a cancel
could still arrive. A new row first sees a column firing in cycle *d+1*, so
the scheduler covers the wakeups of cycles *c-1*, *c* and *c+1*.

A producer whose column fires in D1 itself sets the source ready and gives
no dependence bit, because the pulse would be gone before the row could see
it.

Tag rules for rename
~~~~~~~~~~~~~~~~~~~~

* A destination tag is presented again only in a cycle at least two cycles
  after the wakeup of its previous value, or after a flush or a core reset,
  after which the load unit broadcasts no return of a load issued before it.
  So at most one
  producer of a tag is ever live, and a held entry or load history never
  answers for a new producer.
* Rename presents source tags of a latency-0 producer (a load) only when that
  load's return will be broadcast on a load-return bus.
* Sources that a micro-op does not use are presented ready.
* ``rn_port`` is 0 to 5. A micro-op with a nonzero latency and no destination
  fires its column, which nothing depends on.

Entries and wakeup
------------------

Request
~~~~~~~

Entry *e* requests issue in cycle *t* on port ``port[e]`` when, at the start
of *t*, it is valid and not issued, both source ready bits are set, and every
set dependence bit *j* of its row belongs to a column that fires in cycle *t*.

Column firing and release
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry granted in cycle *g* is marked issued in *g*. If its latency *L* is 1
to 3, its column fires in cycle *g+L*. A firing column clears dependence bit
*j* in every row, and sets the fired flag of entry *j*, in that cycle. A
latency-1 producer therefore wakes its consumers in the cycle after its grant,
and dependent single-cycle micro-ops issue in consecutive cycles.

An entry with a nonzero latency is released (made invalid) in cycle *g+L+2*,
so it is free from cycle *g+L+3*. It is held for two cycles after firing so
that D1 can find the fired producer by its stored destination tag. An entry
of latency 0 fires no column and is released in cycle *g+1*. A column is
never reused while its wakeup is pending.

Load wakeup and cancel
~~~~~~~~~~~~~~~~~~~~~~

A tag broadcast on bus *b* in cycle *t* is registered and compared with the
two sources of every valid entry in cycle *t+1*. A source with a clear ready
bit and an equal tag sets its ready bit in cycle *t+1*, unless
``ld_cancel[b]`` is high in cycle *t+1*. A cancel therefore withdraws the
wakeup that its bus broadcast in the previous cycle, and no micro-op issues
on a withdrawn wakeup. The earliest issue of a consumer of a load broadcast
in cycle *t* is in cycle *t+3* at the issue ports. A cancel in a cycle with
no broadcast in the cycle before has no effect.

Select
------

Priority and age
~~~~~~~~~~~~~~~~

Each entry has a priority from its registers at the start of the cycle:

============  ==================================================================
Priority      Condition
============  ==================================================================
2 (starved)   CTRL.starve_enable and starvation count >= THRESH.starve_limit
1 (critical)  otherwise, CTRL.crit_enable and class is not 00
0 (normal)    otherwise
============  ==================================================================

Entry *a* is older than entry *b* when *a* was written in an earlier D1, or
in the same D1 from a lower slot.

On each port the grant goes to the requesting entry of highest priority, and
among those to the oldest. Each port grants at most one entry a cycle, and an
entry requests on its own port only, so six grants are made whenever each port
has a request.

The implementation selects in two levels. The first finds, in each group of
eight entries, the request that no other request of its group beats. The
second drops a group winner that the winner of another group beats. Because
"beats" (higher priority, or equal priority and older) is a total order of the
requests of one port, the result is the same as a search over all entries.

Starvation
~~~~~~~~~~

The starvation count of an entry is incremented, saturating at 63, in every
cycle in which the entry requests and is not granted. It is cleared when the
entry is written. A grant to an entry of priority 2 is counted in
STARVE_COUNT.

Issue outputs
-------------

An entry granted in cycle *g* appears in cycle *g+1* on the outputs of its
port *p*: ``iss_valid[p]`` is high, and ``iss_entry``, ``iss_uop_id``,
``iss_src1_tag``, ``iss_src2_tag``, ``iss_dst_tag`` and ``iss_dst_valid``
carry its entry index and fields. When ``iss_valid[p]`` is low, every field
of port *p* is zero. The outputs are driven from the grant registers through
the output multiplexers, with no further register. ISSUE_COUNT adds the
number of high ``iss_valid`` bits in every cycle.

Flush
-----

``rn_flush`` discards every micro-op in the scheduler. Rename presents it
only when every micro-op in flight is to be discarded (a flush at retirement),
and the load unit broadcasts no return of a discarded load from the cycle
after the flush. After a flush, rename presents every source ready except
those whose producers were dispatched after the flush.

For ``rn_flush`` high in cycle *f*:

* the group transferred in cycle *f* and the lookahead group presented in
  cycle *f* are discarded;
* grants made in cycle *f* itself are made normally (they mark their entries
  issued, and a starved one is counted in STARVE_COUNT, but none is counted
  in ISSUE_COUNT, because none reaches the issue outputs), but in cycle *f+1*
  every ``iss_valid`` is low, no grant is made and no column fires;
* every lookahead group presented in cycle *f* or earlier is dropped: from
  cycle *f+1* it takes no bank, writes no result and counts nothing;
* in cycle *f+1* every entry is released, and the grant registers, the column
  delay registers, the load wakeup history and the result table are cleared;
* groups transferred and lookahead groups presented from cycle *f+1* on are
  taken normally;
* the predictor's contents, the training slots, the walker, the configuration
  and the counters are kept. FLUSH_COUNT adds one in cycle *f+1*.

``rn_ready`` keeps following its formula.

Criticality predictor
---------------------

Entry format and hash
~~~~~~~~~~~~~~~~~~~~~

The predictor holds 8,192 entries of 16 bits in eight banks of 256 rows of 64
bits, four entries a row. For a PC:

=========  ==================================================================
Field      Bits
=========  ==================================================================
bank       PC[4:2], so four consecutive instructions fall in four banks
word       PC[6:5], the entry within the row
row        PC[14:7]
tag        PC[24:15] ^ PC[34:25] ^ PC[44:35] ^ {7'b0, PC[47:45]}
=========  ==================================================================

Word *w* of a row occupies bits [16w+15:16w]:

=======  =====  ============================================================
Bits     Name   Meaning
=======  =====  ============================================================
[15:6]   tag    partial tag
[5:4]    lmc    load-miss-chain counter
[3:2]    bf     branch-feeding counter
[1:0]    use    usefulness
=======  =====  ============================================================

Lookup
~~~~~~

A lookahead group is presented in cycle *a* when any ``rn_la_valid`` bit is
high. Its stages are L0 (cycle *a*, the PCs are registered), L1 (*a+1*, bank
arbitration and SRAM address), L2 (*a+2*, the selected 16-bit entries are
registered), L3 (*a+3*, tag compare and class) and L4 (*a+4*, write). The
class of slot *k* is 00 (normal) when ``rn_la_valid[k]`` is low,
CTRL.predict_enable is low in L1, the walker is active in L1, the slot lost
its bank in L1, or the stored tag differs from the PC's tag. Otherwise it is
``{bf >= THRESH.bf_thresh, lmc >= THRESH.lmc_thresh}``, with the thresholds
read in L3. CRITICAL_COUNT adds the number of slots with a class other than
00 in L4.

The lookahead port never stalls. In L1 each bank serves at most one access,
chosen in this order:

1. While the walker is active it writes every bank, and lookups and training
   take none.
2. The training slot of the bank, if it is aged (see *Training*), waits
   for a read or a write, and CTRL.train_aged_disable is low in L1. That bit
   exists from release 1.3 (see *CTRL.train_aged_disable*) and
   reads 0 in release 1.2, in which this rule has no such term.
3. The lowest valid lookahead slot whose PC selects the bank, if
   CTRL.predict_enable is high.
4. The training slot of the bank, if it waits for a read or a write.

Every lookahead slot that wanted a bank and did not get it (to a lower slot
or to an aged update) gets the normal class and is counted in CONFLICT_COUNT
in its L1 cycle. Lookups during the walker take no bank and are not counted. With CTRL.predict_enable low no lookup takes a bank or is
counted.

Result table and class delivery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result table has, for each of the eight sequence numbers and four slots,
a known bit and a class. A lookahead group with ``rn_la_seq`` = *s* clears
the known bits of *s* in its L0 cycle. Its L4 writes the class of all four
slots of *s* and sets their known bits.

A dispatch group with ``rn_seq`` = *s* holds the same micro-ops in the same
slots as the lookahead group with ``rn_la_seq`` = *s*, which rename presents
in the same cycle as the transfer or earlier. In its D1 cycle slot *k* gets:

* the class of L4, if an L4 of sequence *s* takes place in the same cycle;
* else the table's class, if the known bit of *s*, *k* is set;
* else class 00 with class pending set.

An L4 of sequence *s* also writes its class into every valid, not issued
entry whose class pending bit is set and whose stored sequence is *s*, taking
the class of the entry's stored slot, and clears its pending bit. A class
that arrives after its entry has issued is dropped. The pending bit is what
keeps a lookup from reaching an older entry of the same 3-bit sequence
number.

Both ports number their groups consecutively, modulo 8, and the dispatch
groups follow the lookahead groups in the same order. Rename keeps at most
eight groups between lookahead and dispatch: it presents a lookahead group
only while at most seven lookahead groups presented in earlier cycles have
not had their dispatch group transferred in an earlier cycle. A flush or a
core reset ends every outstanding lookahead group. From the cycle after the
flush, or from the first operating cycle after a reset, rename presents a new
lookahead group for every dispatch group, and the numbering may restart. The L4 of a group is then always earlier than the L4 of the next group
with the same number, and the table entry is never overwritten before its
dispatch reads it.

Training
~~~~~~~~

Retired micro-ops train the predictor, up to two a cycle, on ``tr_valid``,
``tr_pc``, ``tr_load_miss`` and ``tr_branch_feed``. An update presented in
cycle *u* is registered (T0) and is entered into its bank's training slot in
cycle *u+1* (T1). Updates are ignored, and not counted, while
CTRL.train_enable is low in T1. Otherwise, while the walker is active in T1,
they are dropped and counted in TRAIN_DROP_COUNT.

Each bank has one training slot, in one of the states EMPTY, READ (waiting
for a read), DATA (the read row returns) and WRITE (waiting for the write). A
slot holds the row, up to four word updates (one a word, each with the tag,
load-miss and branch-feed flags), an age and the modified row. In T1, update
0 is taken before update 1, and update 1 sees the slot as update 0 left it:

* A slot EMPTY at the start of the cycle, and not taken by update 0, takes
  the update and enters READ with age 0.
* A slot in READ at the start of the cycle, or taken by update 0 in it, for
  the same row and with no update for that word yet, merges the update.
* Any other update is dropped and counted in TRAIN_DROP_COUNT.

A READ slot granted in cycle *t* reads its row in *t* and is in DATA in
*t+1*. In *t+1* it applies its word updates to the returned row. If the
modified row equals the returned row the slot becomes EMPTY; otherwise it
enters WRITE with age 0. A WRITE slot granted in cycle *t* writes its row in
*t*, becomes EMPTY and is counted in TRAIN_WRITE_COUNT. In READ and WRITE the
age is incremented, saturating at 16, in each cycle in which the slot waits
and is not granted. A slot is aged when its age is 16 at the start of the
cycle, that is, after it has waited 16 cycles.

A word update with tag *G* and flags *m* (load miss) and *f* (branch feed)
changes the stored entry as follows:

* Tag equal to *G*: lmc is incremented if *m* and decremented otherwise, bf
  likewise with *f*, both saturating at 0 and 3, and use is incremented
  (saturating at 3) if *m* or *f*.
* Tag different and neither *m* nor *f*: no change.
* Tag different, *m* or *f*, and use 0: the entry is replaced by tag *G*,
  lmc = 2 if *m* else 0, bf = 2 if *f* else 0, use = 0.
* Tag different, *m* or *f*, and use above 0: use is decremented.

Four lookups and two read-modify-write updates a cycle need every bank cycle,
so under that load some updates are dropped. The aged slot's priority over a
lookup keeps a loop that looks up the same banks every cycle trained. With
CTRL.train_aged_disable high (release 1.3), the age still counts and
saturates at 16 but grants nothing, so a training slot takes its bank only in
a cycle with no lookup of that bank, and CONFLICT_COUNT counts only lookups
lost to a lower slot.

Initialization
~~~~~~~~~~~~~~

After every core reset every training slot is EMPTY and the walker is
active. In the first operating cycle it
writes row 0 of every bank with zeros, and one row a cycle after that, so row
255 is written in the 256th operating cycle and the walker is inactive from
the 257th. Until then lookups return the normal class without taking a bank,
training is dropped, and STATUS.init_done is low.

Register interface
------------------

The AHB-Lite port runs on ``hclk``. It takes word transfers (``ahb_hsize`` =
2) at word-aligned addresses, with one wait state at least, and returns OKAY
or a two-cycle ERROR response. The registers themselves are in the core
domain, and every transfer crosses to it through one four-phase
request/acknowledge handshake with two-flop synchronizers.

1. In the data phase of a transfer the fabric side holds the address, the
   direction and the write data in registers that no reset changes, and
   raises its request. It raises a request only while the synchronized
   acknowledge is low.
2. The core side performs the access in the cycle in which it first sees the
   synchronized request high while its acknowledge is low. In a cycle in
   which the core domain is in reset it performs nothing and answers ERROR.
   In that cycle it registers the response (ERROR flag and read data, held
   by no reset) and its acknowledge, so both are seen together from the next
   cycle. The core side of the handshake is not reset by ``rst_n``.
3. The fabric side sees the synchronized acknowledge, registers the response,
   drops its request and completes the transfer. The core side drops its
   acknowledge once it sees the request low.

Because the acknowledge and the core's reset status cross together, a
transfer returns either its data or ERROR, never cleared data. A transfer
that the core has seen completes in the core with its held address and data,
and one it has not seen is never performed. An address that is not mapped, a
transfer other than a word at an aligned address, and a write to a read-only
register complete with ERROR and change nothing. Idle and busy transfers
complete with OKAY and no wait state. ``ahb_hrdata`` is zero except in the
cycle that completes a read with OKAY.

A write takes effect in the core from the cycle after the core performs it.
A counter that counts in the cycle of a write takes the written value. A read
returns the register's value at the start of the cycle in which the core
performs it. The fabric reset also resets the bus master, so a transfer in
flight when ``hresetn`` asserts is abandoned and gets no response.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must be held for 16 cycles of ``clk`` and 8 of ``hclk``; ``hresetn``
for 16 cycles of ``hclk`` and 8 of ``clk``:

* The core reset is registered once, so one ``clk`` cycle applies it. The 16
  cycles also cover a fabric request that is in flight: the core side answers
  it with ERROR within 3 ``clk`` cycles, and the 8 ``hclk`` cycles (20 ns,
  18 ``clk`` cycles) cover the fabric side's two-flop synchronizer and
  completion, so no transfer is left half done when the core comes out.
* A fabric reset drops the request at once. The core side sees it low after
  its two-flop synchronizer (2 ``clk`` cycles) and drops its acknowledge (1
  more), and the fabric side sees that after two ``hclk`` cycles. That is
  3 ``clk`` and 3 ``hclk`` cycles, 10.8 ns, within 8 ``clk`` and 16 ``hclk``
  cycles. The fabric side raises no new request while the synchronized
  acknowledge is high, so an acknowledge left from before the reset is never
  taken for a new transfer.
* At power-up both resets are asserted together, and the unreset handshake
  registers are defined within these lengths because the request is reset.

Scan and test
-------------

There are 16 scan chains in four groups of similar size, with chain lengths
within 2% of each other. The RTL assigns the groups by unit: group 0 holds
the predictor and its SRAM banks, group 1 dispatch and the entry fields,
group 2 the dependence matrix, and group 3 the age matrix, select, issue,
registers and the fabric domain. These units are not of equal size (the run log gives
their flop counts), so the layout scripts move flops of the
larger groups onto the clock of a smaller neighbouring group until the groups
are within 5% of each other. A clock gate moves with all its flops, by moving its
clock pin, or not at all. Flops fed by an input port, or driving an
output port, keep their unit's group, so that the shift constraints time each
port against one group. The flops are then ordered group by group in
edge order (0, 1, 2, 3) and cut into 16 chains of equal length (within one
flop). A chain that straddles two groups crosses from a group to the next one
in edge order, never from group 3 to group 0, through a ``DLLx1`` lockup latch
clocked by the launching group's clock, which is still high when the next
group captures. Each SRAM bank, and every flop whose output reaches an SRAM
pin through the lookup or training datapath, is in group 0. The configuration,
flush and reset registers of other groups reach only the chip enable and the
arbitration, which carry no data in shift, where the chip enable is held low.
The layout scripts swap in the scan flops after the floorplan and stitch the
chains by location after a first global placement.

The tester must hold ``clk``, ``hclk`` and the four scan clocks low from at
least 20 ns before ``scan_en`` changes until 20 ns after, and give capture
pulses on ``clk`` or ``hclk`` only with ``scan_en`` steady low. The clock multiplexers switch only
while both their inputs are low, so no group sees a short pulse, and every
flop has settled on its new input before the next edge. Shift, capture and
shift are simulated on the final netlist with these waveforms.

Shift timing has no path exception. A path from one group into another,
whether it ends on a scan input, a functional input or a clock-gate enable,
is timed against the staggered edges: from the launching edge to the next
rising edge of the capturing group is 2.5, 5.0 or 7.5 ns, and the hold
check is made against the capturing edge one period earlier, which leaves
7.5, 5.0 or 2.5 ns. The slowest such path is well under 1 ns at SS, so
these paths meet both checks as they stand. Each input port counts from the
clock of the group that its flops belong to. Two ports have flops in several
groups: ``rst_n`` (the reset registers of the predictor in group 0, dispatch
and entries in group 1, and select, issue and registers in group 3) and
``rn_flush`` (dispatch in group 1 and issue in group 3). Both count from
``scan_clk1``, the clock from which every one of these registers has its
capture edge at least 5 ns later.

Clock gating
------------

Registers that hold their value for most cycles, and the predictor banks, are
clocked through integrated clock gates. Each gate is an ``iq_clock_gate``
around the kit's ``ICGx*`` cell. Its enable is a hand-written signal that is
high in every cycle in which any of its flops must take a new value, and its
test enable is ``scan_en``, so every gated flop is clocked in shift. Where a
gate covers exactly the cycles in which its flops load, the flops load their
new value unconditionally and the feedback multiplexer is gone. Where a gate
opens for a wider set of cycles, the flops keep their own load condition.

A gate whose flops have a synchronous reset (the training data, the
configuration registers and the event counters) is also open in every cycle in
which its domain is in reset, so that the reset reaches its flops. The bank
gates open in a core reset too, in which the walker already takes every bank,
and so does the fabric read data gate in a fabric reset, because that register
loads zero in every cycle without a response and must clear from an unknown
start.
Every other gate stays closed in a reset. Its flops have no reset and load unconditionally
behind the gate, and the handshake registers among them must keep their value
through a reset of one domain alone, because the other domain may still be
reading them.

Gates
~~~~~

=====================  =====  =====  =============================================  =====
Gate                   Gates  Flops  Enable                                         Group
=====================  =====  =====  =============================================  =====
bank clock             8      0      the bank's chip enable before the shift hold   0
                                     (walker, waiting training slot, or a wanted
                                     lookup), or the core reset
entry, port-tied       40     39     ``write_enable[e]``                            1
                                     (source and destination tags, destination
                                     valid, uop id, one-hot port)
entry, free            40     10     ``write_enable[e]``                            any
                                     (port, latency, sequence, slot)
dependence row         40     39     ``write_enable[r]`` or a set bit of the row    any
                                     whose column fires, ``|(row & fire)``
training data          8      64     the slot is in DATA, or the core reset         0
training words         8      48     an update enters any word of the slot          any
register response      1      33     the core performs a transfer                   3
configuration          1      14     a write to CTRL or THRESH, or the core reset   3
event counters 2 to 7  6      32     a write to the counter, a non-zero increment,  3
                                     or the core reset (the starvation counter
                                     opens while any entry is starved instead of
                                     on its increment)
fabric request         2      16,    a transfer is taken (address, direction,       3
                              32     size), the request is raised (write data)
fabric read data       1      32     a response is given, the data register is      3
                                     non-zero, or the fabric reset
=====================  =====  =====  =============================================  =====

The dependence row enable includes the fire term because a bit clears when its
producer's column fires, which happens in cycles without a dispatch. The
training words of a slot share one gate, so each word keeps its own load
condition. The starvation counter's increment comes from the request vector
at the end of the wakeup-select loop, so its gate opens on the registered
starved flags instead, which are high in every cycle in which it can count.
No load-port signal reaches an enable: the ready bits, which take
``ld_cancel``, are not gated. The only enable that a port reaches is the
fabric request gate's, from ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready``.

A gate drives flops of one scan group only. It hangs on the tree of that
group, or on the ``hclk`` tree for the fabric gates, and is placed near its
flops. The ``hclk`` tree carries ``scan_clk3`` in shift, so the fabric gates
and every fabric flop belong to group 3, and the balancing never moves them. When the layout scripts balance the scan groups, a gate moves with all
its flops or not at all. Entry flops that reach the issue outputs stay in
group 1, so their gate is kept apart from the free fields of the entry, which
may move. The expected group sizes are those of release 1.0, 1,761, 1,831,
1,761 and 1,761 flops, because the moves are made in units of at most 48
flops.

A bank's gate is an ``ICGx6p67DC``, placed at the bank's clock pin, which it
drives with its 25 fF. It is fed by a clock buffer of its own (``BUFx12f``),
placed beside the driver of a leaf net of the group 0 tree that lies behind no
gate. A leaf net reaches flops or clock gates, and the buffer adds only its
input pin to it, so the wire of up to 110 um from there to the bank is driven
by the buffer and does not slow the flops on that leaf. The clock tree stage
tries every such leaf whose driver lies within 110 um of the bank clock pin,
times the bank clock pin on estimated wires, and keeps the leaf that brings it
nearest a target 8 ps ahead of the mean arrival at the ungated group 0 flops at
SS. The leaves that feed clock gates arrive earlier than the flops by about the
delay of a gate and its subtree, which the buffer and the bank's gate take up.
Higher trunks are not tried, because the estimate put a bank hung from them
about 10 ps later beside its flops than it came out after routing.

The lead lowers the hold that the bank asks. Its inputs hold 50 ps after its
clock at every corner, and every flop that drives them is in group 0, so a bank
clock ahead of those flops needs fewer hold buffers on its 592 inputs. The
paths into the banks had at least 147 ps of setup slack at SS in release 1.1's
first layout (run r09), and those out of them at least 173 ps, so the lead
costs no failing path. In release 1.0 the bank clock pins lay 6 to 14 ps after
the group 0 flops at SS (run r06). The lead is aimed at the mean of all
ungated group 0 flops, not at the flops that drive each bank, and the common
part of their clock paths is not counted, so the saving is judged by the hold
buffers on the bank inputs after routing: 1,048 in release 1.1 (run r12),
against 1,838 with the gates of r09 and 1,412 in release 1.0 (run r06). Each
bank clock pin must lie within 20 ps of that mean at SS and at FF, as every
gated branch must (see Clock trees). In r12 the bank clock pins lay 9.2 ps
ahead of it to 0.1 ps after it at SS, and 6.8 to 0.4 ps ahead at FF. The
bank gate's clock pin sees the clock one gate delay before the bank clock pin,
and its enable is checked there by the sign-off timing.

Registers not gated
~~~~~~~~~~~~~~~~~~~

=============================  ======  ===================================================
Registers                      Flops   Reason
=============================  ======  ===================================================
age matrix rows                780     a bit of row *a* is set by a write to any entry above
                                       *a*, so a row gate opens on writes at or above *a*:
                                       open in 60% of the flop cycles, about 0.3 mW, and
                                       its flops launch into select next to the loop
source ready bits              80      set by load wakeups under ``ld_cancel``
entry class and pending        120     three flops an entry, about 0.1 mW for 40 gates
starvation counts              240     the increment comes from the request vector
valid, issued, fired, held     160     change with grants and fires
grant and fire registers       160     change in most cycles
lookup stages L0 to L3         about   load every cycle and change in 99.9% of cycles
                               400
training rows                  64      enable is a slot's EMPTY state, open 62% of cycles
result table classes           64      about 0.05 mW for eight gates
dispatch and issue counters    64      increment in 89% of cycles
=============================  ======  ===================================================

Clock trees
~~~~~~~~~~~

The group trees are built through the gates, and each gated branch is
balanced against the ungated flops of its group. The wakeup-select loop
launches from gated entry and dependence flops into the ungated grant
registers, so equal group means are not enough. The clock spread check
(``make clock-spread``) takes, in each group, the mean clock arrival at its
gated flops and at its ungated flops and bank clock pins, and the
group means must lie within 20 ps of each other at SS and at FF. Within each
group, the mean of the gated flops, the mean of each gate's own flops and each
bank clock pin must also lie within 20 ps of the mean of the group's ungated
flops, so that one late gated branch is seen. Gate clock pins are not counted,
because no data is launched or captured there. The bar is a check of the tree
builder, not a timing margin: the sign-off timing judges every path with its
own extracted clock arrivals.

Release 1.2 aims at 15 ps for the same figures at SS and FF, so that a later
metal-only change, whose new nets run beside the clock leaves, keeps 5 ps of
the bar. In run r14 every gated branch lies within 11.3 ps of its group's
ungated flops and the bank clock pins between 9.8 ps ahead and 0.5 ps after
those of group 0 at SS, but the group means lie 18.3 ps apart at SS (9.6 ps at
FF), group 1 the latest. That gap misses the aim. It was 3.2 ps on the
placement estimate the tree is built on, and the run record gives the
attempts that did not close it.

Power budget
~~~~~~~~~~~~

The shares below were measured on the release 1.0 RTL in the sustained
workload run, the run that gives the activity for power, over all its 3,084
core cycles and 1,370 fabric cycles (``make gate-activity``). The enable duty
is the share of cycles in which the gate would be open, with its reset term
where it has one, and the change share that in which any of its flops
changes. A gated flop is taken to save its clock
power of 1.1 uW at 900 MHz (0.49 uW at 400 MHz) in each closed cycle, the
release 1.0 power of flops that never change, and each gate to cost one flop's
clock power. The clock wiring below the gates and the multiplexers taken out
are not counted. A bank saves 2 x 1.345 pJ at 900 MHz, 2.42 mW, in each
closed cycle. That saving rests on the kit's typical-only SRAM view, which
charges the clock energy whether or not the chip enable is high, so it is an
estimate.

=====================  ===========  ============  ==========
Gate                   Enable duty  Change share  Saving, mW
=====================  ===========  ============  ==========
bank clock (mean)      0.656        0.656         6.66
entry, port-tied       0.088        0.088         1.52
entry, free            0.088        0.088         0.36
dependence row         0.105        0.032         1.49
training data          0.131        0.106         0.48
training words         0.147        0.056         0.35
register response      0.003        0.003         0.04
configuration          0.007        0.000         0.01
event counters 2 to 7  0.007-0.512  0.000-0.505   0.15
fabric registers       0.007-0.013  0.007-0.012   0.04
total                                             11.1
=====================  ===========  ============  ==========

Release 1.0 took 43.53 mW on the workload, so the expected power is about
32.4 mW against the release's target of 38.0 mW. The flops alone give 4.4 mW,
which would leave 39.1 mW. The banks give 6.7 mW, a saving that exists in the
bank view's power model and rests on it. The signed-off layout of release 1.1
took 30.10 mW on the same workload (run r12): the banks 6.81 mW less than in
release 1.0, the sequential cells 4.50 mW less, the clock network 0.93 mW less
and the combinational logic 1.20 mW less, the last from the multiplexers taken
out. Release 1.2, with its spare cells, takes 29.91 mW (run r14).

Enable timing
~~~~~~~~~~~~~

A gate's clock pin sits above the subtree that it drives, so it sees the
clock earlier than its flops by the gate's delay and that of its subtree,
about 40 to 80 ps at SS. An enable must be stable at the gate's clock pin
with the gate's setup (43 to 77 ps at SS for the kit's gates) before that
earlier edge. Every enable but two comes from registers of the core domain
through at most the column broadcast and a 40-input OR (the dependence row),
well inside the cycle. The bank enable is the chip enable of release 1.0, which
had to meet the bank's 50 ps setup at the bank clock pin. At the gate it must
arrive the gate's delay and the difference of the setups earlier, about 35 +
77 - 50 = 62 ps, which comes off the chip enable's slack of release 1.0. The
fabric request enable comes from ports with 1,250 ps of input delay in the
2,500 ps ``hclk`` period, which leaves 2,500 - 35 - 1,250 - 80 (clock advance)
- 77 (gate setup) - 60 (5% derate of the path) = about 1,000 ps for a
three-input AND. The sign-off timing checks every gate's enable at SS and FF in
both modes. In release 1.2 (run r14, ``make path-summary``) the worst enable
has 141.6 ps of setup slack at SS in func (160.9 ps in release 1.1): a
dependence row's gate, reached from an entry's valid flag. The bank gate
enables have at least 287.5 ps.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, at 46% starting
utilization, because the wakeup array is wire-bound. Utilization is the
standard-cell area after scan replacement plus the macro area, over the core
area. The outline was derived from the synthesis and is frozen with the RTL:
the die is 217.458 x 144.720 um (31,470 um2) and the core 213.138 x 140.400 um
inside a 2.16 um margin.

The outline is frozen. Release 1.1 changed the RTL for clock gating inside
the same outline. Release 1.2 added the metal revision field, and its
synthesized netlist came out 113 um2 smaller than release 1.1's, so the
floorplan alone reads 45.15% in the frozen outline. The spare cells, made
after global placement, belong to the starting netlist as the scan flops do,
and with their 118.8 um2 the starting utilization is 45.55% (run r14). A later change to a released design needs a reason from a
report, a review or a failing test.

The eight macros (16.72 x 42 um each, with their 139 signal pins on M4 along
one 42 um side) stand in a row along the north edge, unrotated, in four
pairs, the left one of each pair mirrored so that the pin edges face each
other across a vertical channel. Each channel takes 278 pins, which on M3, M5
and the free two thirds of M7 need about 10 um, so the row is 8 x 16.72 +
4 x 10 = 174 um wide before the gaps between pairs. The outline width is
the square root of 1.5 times the cell and macro area over 0.46, so the row
fits at about 4,500 um2 of standard cells and more. The crossbar, the lookup pipeline and the training
slots sit in a strip just south of the row. Rename and lookahead pins are
spread along the north edge and route over the macros on M5 and M6. The
dispatch logic lies under the crossbar strip, the entries with their
dependence and age matrices fill the centre, select and the issue output
registers lie toward the east edge, and the load wakeup registers along the
south edge. Training, the AHB slave, the registers, clocks, resets and scan
use the west edge.

Signals route on M1 to M7. The core's result buses cross the block on M7, so
a third of the M7 tracks is kept free as vertical routing blockages spread
evenly across the width; the abstract leaves them open. M8 and M9 carry power
only. The power vias from M6 up to M8 stand only outside the reserved M7
bands.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M5 straps over the macros to
reach their M4 supply pins, and an M8 and M9 mesh. The supply comes from one
bump array at a 50 um pitch, with VDD and VSS bumps alternating along each row
and from row to row, so each rail has one bump in every 50 x 100 um of area.
Each bump is modelled as source points on the M9 straps under a pad no wider
than 20 um. The block does not choose the array's offset, so both the
functional and the shift analyses are run at the offsets that give the worst
drop, and the M9 straps of each rail repeat at most every 16 um, so that a
pad covers a strap of its rail at any offset. For IR analysis each predictor bank counts 2.5 mW when accessed every
cycle, that is 2.5 mW times its access share. Its Liberty view gives 2.42 mW
for a clock edge in every cycle (2 x 1.345 pJ x 0.9 GHz) and 0.13 mW of
leakage, and its clock is gated by the chip enable, so at an access share *a*
it gives 2.42 *a* + 0.13 mW, which is at least 2.5 *a* for every share up to 1.
Nothing is added to the view's power.

Budgets
-------

At the slow corner the wakeup-select loop has 1,111 ps less 35 ps of
uncertainty, 56 ps of derate, about 100 ps of clock-to-output and 30 ps of
setup, about 890 ps. At the 1.0 GHz grade it has 1,000 ps less 35 ps, 50 ps
of derate, 100 ps and 30 ps, about 785 ps, so each stage below loses about
12%. The loop runs from registers of groups 1 and 2 to the
grant registers of group 3, so the four group trees are balanced at their
roots to within 20 ps at both corners. The plan
gives about 120 ps to the column broadcast, 100 ps to the ready AND over all columns,
80 ps to the first select level, 120 ps to the second and 150 ps to the
grant's return.

Port budgets count from the mean clock arrival at the registers, so the
tree's latency is not charged to them. What a port leaves inside the block
is the period less 35 ps of uncertainty and the budget. The 1.0 GHz budgets
are the 900 MHz ones times 1.000/1.111, so the room inside the block shrinks
by about 10% with the period, as the table shows.

=========================  =================  =================  ==========================================
Port class                 Budget, 900 MHz    Budget, 1.0 GHz    Left in the block, 900 MHz / 1.0 GHz
=========================  =================  =================  ==========================================
rename and lookahead       440 ps             396 ps             636 / 569 ps, to a register near the north pins
load wakeup tags           610 ps             549 ps             466 / 416 ps, to a register before the compare
``ld_cancel``              610 ps             549 ps             466 / 416 ps, straight to the ready bits
retirement training        550 ps             495 ps             526 / 470 ps, to a register at the west edge
issue                      500 ps             450 ps             576 / 515 ps, from the grant register
``rn_ready``, ``rst_n``    500 ps             450 ps             576 / 515 ps
=========================  =================  =================  ==========================================

Less about 100 ps of clock-to-output and 30 ps of derate, an issue output
has about 450 ps (385 ps at 1.0 GHz) for the 40-to-1 output multiplexer of
six ports of 39 bits and the wire to the east edge, so the multiplexer is a
two-level tree placed toward the east edge. ``ld_cancel`` keeps about 380 ps
(330 ps at 1.0 GHz) after the input buffer and derate for its fanout to
every entry's ready bits, which is why it is the thinnest input class. Hold
budgets (the minimum input and output delays) are 0 on every port. The
AHB-Lite ports have 1,250 ps both ways of the 2,500 ps ``hclk`` period in
both grades, and ``hresetn`` 500 ps.

The IR limit of 3% at 1.25 times the full-issue workload's power is held as
2.4% at the workload's power, because static drop scales with current.

The SRAM's Liberty view is characterized at one typical condition (0.7 V,
25 C) with a flat 218 ps clock-to-output and 50 ps setup and hold, and the
sign-off timing applies it at both corners with a 10% derate. Every figure on
a path to or from a bank, and the bank power, is therefore an estimate.

Spare cells
-----------

The block carries spare gates, spare flops and a metal revision field, so
that a late fix can be made in the metal layers alone, on the routed database
of a release, without a new placement. A metal-only change may alter signal
wires and vias on M1 to M7, the connections to spare cells and the revision
bits. It must keep every cell and its place, fill included, the pins, the
outline, the power grid, and the wiring of every clock net, which it holds as
special wires while the changed nets are routed. The sign-off command's
frozen check holds the base layers, pins and outline of such a change, and
the clock spread check (``make clock-spread``) runs again after it.

Fixes served
~~~~~~~~~~~~

The spares are sized for the fixes below, each a cone taken from this RTL.
The cell counts are counted by hand from the RTL. A metal-only change derives
its patch from the synthesized netlist and proves it with the equivalence
check, so its own count can differ.

========================================  ==========================================  =========
Fix                                       Cone                                        Spares
========================================  ==========================================  =========
New enable bit in the control register    flop with its write multiplexer (AO22 and   1 flop, 6
(bit 4, a chicken bit)                    inverter), its reset term, the write        gates
                                          decode term, the read multiplexer term,
                                          one gate where it acts
Another event on counter 7 (flushes)      two-bit increment from two events (NAND2    5 gates
                                          with an inverter), bit 0 of the sum         and the
                                          (XOR2), the carry into bit 1 (AO22) onto    moved
                                          which the incrementer's loads of bit 0      loads
                                          move, one term in the gate enable
One term of an issue control              one AOI22 or OAI22 with an inverter on the  1 to 3
(``iss_valid`` of a port, a term of the   port's or the formula's output              gates
``rn_ready`` formula)
Training takes its bank after 12 cycles   one AND of two age bits in place of bit 4,  8 gates
of waiting, not 16                        in each of the eight banks' arbiters
Hold fix after routing                    one to three buffers at the endpoint        1 to 3
                                                                                      BUFx2
Setup fix after routing                   a strong buffer that splits a long net      1 BUFx4f
========================================  ==========================================  =========

The control registers are in the core domain, and a new bit is loaded from
the held write data after the synchronized request, as the existing bits
are, so it crosses no clock of its own. Spares cannot serve a change that
repeats in every entry, every matrix row or every select group (40 copies or
more in one region), a new port, a new clock gate, a change inside the fabric
clock domain, which has no spare flops, or a change that needs more flops in
one place than two or three clusters hold. These need a new placement.

Cluster
~~~~~~~

The spares stand in clusters of 19 cells, each with a tie cell of each value
of its own. Every gate input and every spare flop's D is tied through the
cluster's own tie cells, the AND-type gates (NAND2, AO22, AOI22) high and
the others low, so that no tie net runs outside the cluster. Gate outputs
are unloaded. The gates are RVT, for leakage, except the strong buffer, which
is LVT to drive a long net. Every gate is of x1 drive or more. The kit has no
MUX2, so a multiplexer is an AO22 or an AOI22 with an inverter on the
select, and a delay is a buffer, since the kit's delay cells are barred with
the other fractional-drive cells.

=======  ======================  =====  ========================================
Kind     Cell                    Count  Reason
=======  ======================  =====  ========================================
tiehi    TIEHIx1_ASAP7_75t_R     1      ties, and a constant 1 for a fix
tielo    TIELOx1_ASAP7_75t_R     1      ties, and a constant 0 for a fix
inv      INVx1_ASAP7_75t_R       2      polarity, multiplexer select
nand     NAND2x1_ASAP7_75t_R     2      one term of an enable or a decode
nor      NOR2x1_ASAP7_75t_R      2      one term of an enable or a decode
ao       AO22x1_ASAP7_75t_R      2      two-way multiplexer, read term
aoi      AOI22x1_ASAP7_75t_R     1      inverting multiplexer, select term
oai      OAI22x1_ASAP7_75t_R     1      select or issue term
xor      XOR2x1_ASAP7_75t_R      2      increment bit, compare bit
buf      BUFx2_ASAP7_75t_R       2      hold delay
drive    BUFx4f_ASAP7_75t_L      1      setup, a long net
flop     SDFHx1_ASAP7_75t_R      2      one more state bit each
=======  ======================  =====  ========================================

A cluster takes 8.96 um of row, 2.42 um2, placed in two rows.

Spare flops are scan flops like every other. Each joins the clock net of the
nearest ungated ``clk`` register of its unit before the tree is built, so that the
tree balances it like any other flop of its group, and it is stitched into a
chain by location. The scan balance may move it to another group's ungated
clock net like any free flop. Only its D is tied. It carries no dont_touch,
because the tree builder stops on a dont_touch sink. A fix that uses it
rewires only its D and its functional loads, so its clock and its place in the
chain stay. Spare gates and tie cells are dont_touch, so that repair neither
sizes nor removes them. Every spare cell is fixed in place (FIRM) so that
repair, the tree and detailed placement never move it. All spare cells are
named ``spare_UNIT_N_KIND_M``, where N is the cluster and M the copy.

Placement
~~~~~~~~~

A fix inserts spare gates into a path: the driver runs a net to the
cluster, and the last spare drives a net back. At SS an x1 gate adds 6.4 ps
per fF, about 1.1 ps per um of M2 or M3 wire at 0.17 fF per um, and its own
delay is about 20 ps. With the cluster 25 um from the path at most, the two
nets cost about 55 ps and each gate level 20 ps, so a fix of one level costs
75 ps, of two 95 ps and of three 115 ps. In release 1.2 (run r14, ``make
path-summary``) the wakeup-select loop has 120.4 ps of setup slack at SS,
the port field to counter paths 180.6 ps, the clock gate enables 141.6 ps and
the paths out of the banks 137.2 ps, so a fix of up to two levels keeps at
least 25 ps on each of them. The worst path of the block (49.8 ps) runs along
a counter's carry chain, which a change to the increment enters at its start
and does not lengthen. A fix is timed again by the metal-only change's own
sign-off. Every register therefore lies within 25 um of a cluster, Manhattan
distance, on the final layout.

The spare stage runs after global placement and before scan stitching and
the tree (``make spares``), and makes spare gates and spare flops together.
It first shares the logic among six units: each gate belongs to the unit
whose registers it reaches in the fewest steps back from their inputs. The
logic covers about its cell area over the placement density (0.60), and each
cluster covers a square 25 um on a side, so the count starts at that area
over 625 um2, shared among the units by their logic. The centres are then
chosen among each unit's registers, each time the register farthest from the
clusters so far. While any register lies beyond 22 um, its unit gets one
more cluster. The 3 um below the reach are left for legalization and repair,
which move the registers after this stage, and the spare check (``make
check-spares``) judges 25 um on the final layout. Each cluster is then placed on the nearest free sites, clear of
the taps and the macro halos.

==========  ========================================  ==========  ===========  ========
Unit        Modules                                   Logic, um2  First count  Clusters
==========  ========================================  ==========  ===========  ========
entries     ``iq_entries``                            3,325       9            19
matrices    ``iq_wakeup_matrix``, ``iq_age_matrix``   2,600       7            11
select      ``iq_select``, ``iq_issue``               73          1            1
dispatch    ``iq_dispatch``                           118         1            5
predictor   ``iq_predictor``, beside the banks        1,195       3            13
registers   ``iq_registers``, ``iq_ahb_slave``        450         1            4
total                                                 7,761       22           53
==========  ========================================  ==========  ===========  ========

Dispatch and the predictor get more clusters than their logic, because their
registers spread along the north edge under the banks. At global placement
the farthest register lies 21.8 um from its nearest cluster, and on the
final layout of run r20 21.5 um (``make check-spares``). The 53 clusters
take 1,007 cells and 128.3 um2, 1.4% of the standard-cell area. At the typical corner they leak
about 0.29 uW (the strong buffers most of it), and the 106 spare flops on
ungated clocks take about 0.17 mW of clock power, 0.5% of the block's.

The table is that of release 2.0, whose 1.0 GHz placement needs four more
clusters than release 1.2's for the same 22 um aim (49 clusters, run r14).
Releases 1.2 and 1.3 keep their own table at their commits.

Revision field
~~~~~~~~~~~~~~

The low four bits of the ID register are the metal revision. Each bit is
driven by a tie cell of its own (``iq_tie_cell``), which synthesis and
placement keep, and the spare stage fixes each one in place with a spare tie
cell of the other value beside it (``spare_revision_B_tiehi`` or
``spare_revision_B_tielo``). A metal-only change flips a bit by moving its
load from one tie cell to the other. Release 1.2 tied the field to 1, and the
metal-only change of release 1.3 moved it to 2. From release 2.0 the base
layers tie it to 2 with no spare used, so the ID register reads 0x47510002.

CTRL.train_aged_disable
-----------------------

CTRL bit 4 came in release 1.3 as a metal-only change on release 1.2's
routed database, with the metal revision set to 2 (run r16). It took 44 spare
cells in 11 clusters and rerouted 119 nets. Its scripts and its sign-off
configuration stand at commit 4abcb20, which rebuilds release 1.2 and the
change with ``make signoff``. From release 2.0 the bit is ordinary logic in
the RTL and the base layers, and the revision field is tied to 2.

=====  ======================  ====  =====  =========================================
Bit    Name                    Type  Reset  Meaning
=====  ======================  ====  =====  =========================================
[4]    ``train_aged_disable``  RW    0      1: no training slot is aged in L1
=====  ======================  ====  =====  =========================================

With the bit low the block behaves exactly as release 1.2. Software written
for release 1.2 writes the unlisted bit 4 as 0, so it keeps that behaviour,
and CTRL still resets to 0x0000000F. With the bit high no training slot is
ever aged in L1, so each bank serves the walker, then the lowest lookup, then
its training slot, and a training slot takes its bank only in a cycle with no
lookup of that bank. The age still counts and saturates at 16, and
CONFLICT_COUNT counts only lookups lost to a lower slot. The bit is read in
L1, like CTRL.predict_enable, so a write that the core performs in cycle *t*
acts on the L1 of cycle *t+1*. It is a chicken bit: software can give every
bank cycle to lookups, at the cost of training on the banks that they keep
busy, and return to release 1.2's behaviour by writing 0.

The bit is a disable that resets to 0, not an enable that resets to 1,
because software for release 1.2 writes CTRL = 0x0000000F, which would clear
such an enable and turn the aged priority off. It is written like the other
CTRL bits, from the held write data after the synchronized request, and it
is cleared by the core reset (``rst_n``) only. The fabric reset alone keeps
it.

Verification
------------

The reference model is a cycle-accurate SystemVerilog description of this
document with the block's ports. The self-checking testbench drives the same
inputs into both, plays the parts of rename, the load unit, retirement and the
fabric, and compares every output in every cycle. AHB responses are compared
by transfer, because the two clocks are asynchronous. Its sustained workload
offers four micro-ops every cycle and prints ``FIGURE dispatch_per_cycle``,
the transferred micro-ops per cycle over its steady phase, and ``FIGURE
issue_per_cycle``, the issues per cycle over the cycles in which each of the
six ports had a requesting entry. They are held to 4.0 and 6.0. The workload
also gives the activity for power.

The testbench runs at any ``clk`` period from 1.0 to 1.111 ns with ``hclk``
at 2.5 ns. Accesses that must reach the core in a given cycle (the first
operating cycle after a reset, the cycle in which a training slot is first
aged) are placed from one measured access of each direction and the common
period of the two clocks, so no placement depends on the ratio of the
periods. The starve run ends with a sweep that ranks every ordered pair of
entries on one port, by age between normal entries and by class against an
older normal entry, and fails if a pair is not reached.

The testbench never presents two PCs that share an entry and a tag, so a
hash that is wrong in the same way at training and at lookup passes it. A
directed test at the block's ports, ``tests/predictor_hash_tb.sv``, covers the
hash through aliasing. For each of the six pairs of tag fields it trains one
PC with a load miss in an entry of its own, then looks up that PC, a PC with
the same bit flipped in both fields of the pair (same tag, so critical) and a
PC with the bit flipped in one field only (another tag, so normal), and reads
CRITICAL_COUNT before and after each lookup. It runs on the RTL at the grade's
``clk`` period with the named mutants, in CI and in ``make signoff``. A fault
that inverts a field, or XORs a constant into it, maps the tags one to one,
the same at training and at lookup. It can be seen only through the zero tag
that the walker writes into every entry, which the directed test does not
probe.
