AMU tile interface
==================

The AMU tile (``amu_tile``) takes remote atomic packets from its mesh stop on four request
ports, executes them in four banks (``amu_bank``, instances ``u_bank0`` to ``u_bank3``) and
returns one response per packet on the response port with the same number as the request port.
This document gives what is seen at the pins and registers of both levels. The
microarchitecture behind it is in the AMU tile plan.

Every core-domain signal is sampled and launched on the rising edge of ``clk``. A cycle is the
time between two rising edges, and "cycle n" is the cycle that starts at edge n.

Packet formats
--------------

A request flit is 352 bits, a 32-bit header and four 80-bit elements.

======================  ==============  ================================================
field                   bits            meaning
======================  ==============  ================================================
opcode                  [3:0]           0 fetch-add 64, 1 unsigned min 64, 2 compare-swap 32,
                                        3 to 15 undefined
mask                    [7:4]           element e is present when mask[e] is set
bank                    [9:8]           bank that owns every address of the packet
tag                     [25:10]         returned unchanged in the response
reserved                [31:26]         ignored
element e address       [32+80e +: 16]  lane = address[2:0], word = address[9:3],
                                        address[15:10] ignored
element e operand       [48+80e +: 64]
======================  ==============  ================================================

A response flit is 288 bits, a 32-bit header and four 64-bit results.

======================  ==============  ================================================
field                   bits            meaning
======================  ==============  ================================================
tag                     [15:0]          the request's tag
mask                    [19:16]         the request's mask
unchanged               [23:20]         spare, reads 0 in the base revision
error                   [24]            spare, reads 0 in the base revision
reserved                [31:25]         reads 0
result e                [32+64e +: 64]  the word's value before element e's operation,
                                        0 where mask[e] is clear
======================  ==============  ================================================

Operations
----------

Each present element acts on one 64-bit word of its bank. ``old`` is the word's value before the
element, ``op`` its operand, ``new`` the value left in the word. The result is always ``old``.

==============  =======================================================================
opcode          new
==============  =======================================================================
0 fetch-add     ``old + op``, modulo 2^64
1 min-reduce    ``op`` if ``op < old`` unsigned, else ``old``
2 compare-swap  ``{old[63:32], op[63:32]}`` if ``old[31:0] == op[31:0]``, else ``old``
3 to 15         ``old``; the word is read and not written
==============  =======================================================================

A packet with mask 0 is legal. It executes nothing and returns a response with mask 0 and all
results 0, with the same ordering and credit rules as any other packet.

Data words are not reset. After reset a word holds whatever it held before, or an unknown value
after power-up. Tests must write a known value into a word (compare-swap from a value read with
fetch-add of 0, for example) before they predict its results.

Order
-----

- Within a packet, elements execute in element order (0 to 3). Two elements of one packet to
  one word see each other's effect.
- Packets for one bank execute in the order of their arrival at the tile's request pins, on
  every word and across all ports. A packet's arrival is the edge at which the tile captures it.
- Packets for one bank that arrive at different ports at the same edge execute in port order,
  port 0 first.
- Packets for different banks may execute and respond in any order. Responses on one port may
  return in any order; the tag identifies them.

Tile ports
----------

Request port p (p = 0 to 3):

===================  =====  ===========  =====================================================
port                 dir    width        function
===================  =====  ===========  =====================================================
``req<p>_valid``     in     1            a flit is present in this cycle
``req<p>_flit``      in     352          the request flit
``req<p>_ready``     out    1            registered; high while port p's logic is out of reset
``req<p>_credit``    out    1            registered; each cycle high returns one credit
===================  =====  ===========  =====================================================

Response port q (q = 0 to 3):

===================  =====  ===========  =====================================================
port                 dir    width        function
===================  =====  ===========  =====================================================
``rsp<q>_valid``     out    1            registered; a response flit is present in this cycle
``rsp<q>_flit``      out    288          registered response flit
``rsp<q>_ready``     in     1            the mesh stop's level, high while it is out of reset
``rsp<q>_credit``    in     1            each cycle high returns one response credit
===================  =====  ===========  =====================================================

Pass-through, APB, clocks, resets and test:

====================  =====  =====  =============================================================
port                  dir    width  function
====================  =====  =====  =============================================================
``pass_east_in``      in     512    west edge; appears on ``pass_east_out`` two cycles later
``pass_east_out``     out    512    east edge, registered
``pass_west_in``      in     512    east edge; appears on ``pass_west_out`` two cycles later
``pass_west_out``     out    512    west edge, registered
``clk``               in     1      core clock, 0.833 ns
``rst_n``             in     1      core reset, active low, asynchronous to ``clk``
``pclk``              in     1      APB clock, 5.0 ns, asynchronous to ``clk``
``presetn``           in     1      APB reset, active low, asynchronous to ``pclk``
``apb_psel``          in     1      APB select
``apb_penable``       in     1      APB enable
``apb_pwrite``        in     1      APB write
``apb_paddr``         in     12     byte address; bits [1:0] are ignored
``apb_pwdata``        in     32     write data
``apb_prdata``        out    32     read data, valid with ``apb_pready``
``apb_pready``        out    1      transfer completes
``apb_pslverr``       out    1      transfer error, valid with ``apb_pready``
``scan_en``           in     1      scan shift enable
``test_mode``         in     1      held high in test, low in function
``scan_in``           in     112    one bit for each scan chain
``scan_out``          out    112    one bit for each scan chain
====================  =====  =====  =============================================================

``req<p>_credit`` and ``rsp<q>_valid`` are low from the edge at which ``req<p>_ready`` falls
until it rises again.

Scan bits [31:0] are the top level's 32 chains, of which chain 31 holds the APB block's ``pclk``
flops and the others are on ``clk``, and bits [32+20b+c] are chain c of bank b. The pass
stages are not reset, so ``pass_*_out`` is unknown until data has passed. ``scan_en`` and
``test_mode`` are held low in function.

Request credits
---------------

- ``req<p>_ready`` is low from the edge at which the core reset reaches port p's logic, and rises
  at the first edge after the reset ends there. It stays high until the next core reset.
- The mesh stop holds 64 credits for port p from the cycle after it first sees ``req<p>_ready``
  high. It sends a flit only while it holds a credit, and each flit spends one.
- The tile never refuses a flit. A flit sent while ``req<p>_ready`` is low is lost, with its
  credit.
- An ingress entry of port p is freed when its packet leaves for its bank. ``req<p>_credit`` is
  high for one cycle for each freed entry. Up to four entries of one port can be freed at one
  edge. Credits are returned one a cycle, each after those of entries freed before it, so the
  port is high in exactly one cycle for each flit.
- At the end of a core reset the mesh stop, which shares ``rst_n``, holds no credits, and every
  packet held in the tile is lost. No response is returned for it.

Response credits
----------------

- The tile holds 12 response credits for port q (``RSP_CREDITS``) from the cycle after it first
  samples ``rsp<q>_ready`` high, and never sends a flit on port q without a credit. Each flit
  spends one.
- The mesh stop accepts every flit that arrives while it is out of reset.
- The mesh stop returns each credit as a one-cycle pulse on ``rsp<q>_credit``. It captures a flit
  at edge n and drives the credit in cycle n + 1, as a registered output. The tile may be given
  the credit later, by any number of cycles, and must keep its throughput limit only for that
  timing; credits given later only slow it down.
- The tile samples ``rsp<q>_credit`` into a register, and a credit can be spent two cycles after
  the cycle in which the pulse was driven.

Latency
-------

Latency is the number of cycles from the cycle in which ``req<p>_valid`` is high for a request
to the first cycle in which ``rsp<q>_valid`` is high for its response. It counts the capture
edge, the launch edge and every edge between them, so a response launched n edges after the
capture edge has a latency of n + 1.

===================================================================  ===========
packet, with no other traffic                                        cycles
===================================================================  ===========
every present element in a different lane                            12
k = the largest number of present elements in any one lane (2 to 4)  11 + k
mask 0                                                               at most 12
===================================================================  ===========

The largest uncontended latency is 15 cycles, against the limit of 16 in the specification.

Throughput
----------

With all four ports saturated by packets of four elements at uniform random addresses and banks,
and credits returned at the timing above, each bank accepts a packet on at least 90% of cycles,
averaged over 100,000 cycles of the saturated workload.

APB registers
-------------

The APB slave completes a transfer one cycle after ``apb_penable`` rises, with ``apb_pready``
high, except for reads of core-domain registers, which wait for the snapshot described below,
and transfers set up before the slave leaves reset. The slave leaves reset at the second
``pclk`` edge after ``presetn`` rises, or at the third if the release resolves late. A transfer
whose setup phase ends at or before that edge is taken up in the cycle that starts there, so a
transfer set up in the first ``pclk`` cycle after the rise has one wait state, or two if the
release resolves late. ``apb_pslverr`` is high for an address that is not in the table, for a
write to a read-only register, and for any access to a core-domain register while the slave
sees the core domain in reset. Read data is 0 when ``apb_pslverr`` is high. The slave sees the
core reset through a synchronizer that ``presetn`` clears, so it refuses nothing for a core
reset in a transfer whose setup phase ends at or before the second ``pclk`` edge after it
leaves reset: the first three ``pclk`` cycles after ``presetn`` rises, or four if the release
resolves late. A ``CONFIG`` access there completes normally, and the core domain uses a value
written there once it leaves reset. A snapshot read there waits, and ends with
``apb_pslverr`` if the slave then sees the core domain in reset.

===========  =================  ======  =========  ===========================================
offset       name               access  domain     contents
===========  =================  ======  =========  ===========================================
0x000        ``ID``             RO      pclk       0x414D_5501
0x004        ``CONFIG``         RW      clk        [0] count_enable (reset 1), [1] clear_counters
                                                   (write 1, reads 0), [31:2] reserved, read 0
0x008        ``STATUS``         RO      clk        [0] banks_ready (all four banks out of reset),
                                                   [1] reserved for the error flag, reads 0,
                                                   [31:2] read 0
0x010+4p     ``REQ_COUNT<p>``   RO      clk        packets accepted on request port p
0x020+4q     ``RSP_COUNT<q>``   RO      clk        responses sent on response port q
0x030+4b     ``BANK_COUNT<b>``  RO      clk        packets sent to bank b
===========  =================  ======  =========  ===========================================

- Counters are 32 bits, wrap at 2^32, count while ``count_enable`` is set, and clear on the core
  reset and when ``clear_counters`` is written with 1.
- ``REQ_COUNT<p>`` counts a packet at the edge after its capture edge. ``RSP_COUNT<q>`` counts at
  the edge that ends a cycle with ``rsp<q>_valid`` high, and ``BANK_COUNT<b>`` at the edge that
  ends the cycle in which the packet is presented to bank b.
- ``CONFIG`` is held in the APB domain (reset by ``presetn`` to 0x1) and each bit is synchronized
  into the core domain. A write takes effect in the core domain within six core cycles after the
  transfer ends. A core reset does not clear the synchronized ``count_enable``, so a core reset
  alone does not change which packets are counted.
- A read of a core-domain register requests a snapshot of all counters and ``STATUS`` from the
  core domain, by a four-phase request and acknowledge, and completes when the snapshot has
  arrived (within 6 APB cycles). It returns the counters and ``STATUS`` as they stood at one core
  edge between the start of its access phase and its completion, so the values of one snapshot
  are coherent with each other.
- A read of ``CONFIG`` returns the held value and needs no snapshot; while the slave sees the
  core domain in reset it completes with ``apb_pslverr``, as a write does.
- ``banks_ready`` reads 1 on every read that completes without ``apb_pslverr``, except that a
  read set up in the first three ``pclk`` cycles after ``presetn`` rises can read 0 when
  ``rst_n`` rises in the same three cycles. ``presetn`` clears the slave's view of the core
  reset, so such a core reset may not be seen in the APB domain at all.

Resets
------

Both resets are taken through two-stage synchronizers, and are bypassed by ``test_mode``.

===========  ==============================================================================
reset        what it does alone
===========  ==============================================================================
``rst_n``    Clears the whole core domain: ingress queues, switches, banks and credits, and
             drops every ``ready``. Data SRAM contents are kept but every packet held is lost.
             On each word, the operations of lost packets that took effect are the first
             ones in arrival order, and the others have no effect.
             The APB slave keeps its registers, and answers core-domain accesses with
             ``apb_pslverr`` while it sees the core domain in reset.
``presetn``  Clears the APB slave (``CONFIG`` back to 0x1, any transfer abandoned). The core
             domain goes on with traffic; it takes the new ``CONFIG`` value through its
             synchronizers.
===========  ==============================================================================

Minimum lengths: ``rst_n`` must be low for at least 20 core cycles and 3 APB cycles, and
``presetn`` for at least 4 APB cycles. The derivation is in the AMU tile plan.

Bank ports
----------

Bank b is driven by the top level's registers and drives its outputs from registers, except
where noted.

=======================  =====  =====  =====================================================
port                     dir    width  function
=======================  =====  =====  =====================================================
``clk``                  in     1      core clock
``rst_n``                in     1      the top's synchronized core reset, active low
``req_valid``            in     1      a packet is present in this cycle
``req_port``             in     2      its request port, which is also its response port
``req_flit``             in     352    the request flit
``req_ready``            out    1      registered; high while the bank is out of reset
``req_credit``           out    1      registered; each cycle high returns one pending entry
``rsp_done_valid``       out    1      registered; one response has completed
``rsp_done_port``        out    2      its response port
``rsp_grant_valid``      in     1      the top grants one completed response
``rsp_grant_port``       in     2      of this port
``rsp_valid``            out    1      registered; the granted response, two cycles after its grant
``rsp_port``             out    2      its port
``rsp_flit``             out    288    the response flit
``spare_out``            out    2      tied low in the base revision
``scan_en``              in     1      scan shift enable
``test_mode``            in     1      test mode
``scan_in``              in     20     one bit for each scan chain
``scan_out``             out    20     one bit for each scan chain
=======================  =====  =====  =====================================================

- The top holds 128 credits for each bank from the cycle after it first samples ``req_ready``
  high. The bank never refuses a packet.
- ``req_credit``, ``rsp_done_valid`` and ``rsp_valid`` are low from the edge at which
  ``req_ready`` falls until it rises again.
- ``rsp_done_valid`` is high once for each completed response. The top keeps, for each bank and
  port, the number of completed and not yet granted responses, and grants only while it is above
  zero.
- A grant in cycle n produces ``rsp_valid`` with that port's response in cycle n + 2. Grants to one
  bank may come in every cycle. For each port, a bank returns its completed responses in the
  order in which it reported them.
