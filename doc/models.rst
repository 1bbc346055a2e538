AMU tile models
===============

Three models of the tile come before the RTL. A cycle-level throughput model in Python
measures per-bank acceptance under the sustained workload. Two Murphi models check the
message protocol between the mesh stop, the switches and the banks, and the lane pipeline
cycle by cycle. All three live in ``model/`` and run with ``make model`` (``model/model.mk``),
outside CI, which installs the rumur package when it is missing and compiles each verifier
with ``-O2 -mcx16``. Each model finishes in under five minutes on four threads.

=====================  ==========================  ================================================
model                  file                        checks
=====================  ==========================  ================================================
throughput             ``model/throughput.py``     per-bank acceptance, overtaking, stamp window,
                                                   order per word, uncontended latency
message protocol       ``model/protocol.m``        order per word, credit conservation, unexpected
                                                   messages, deadlock freedom, core reset
lane pipeline          ``model/lane.m``            every operand equals sequential execution, no
                                                   result queue overflow, deadlock freedom
=====================  ==========================  ================================================

The allocator that the models check is not the one of the AMU tile plan, section
Microarchitecture decisions. The throughput model shows that the plan's allocator accepts
about 65% per bank, against the target of 90%, and the section on the throughput model gives
the change that reaches 93%. The Murphi models cover both allocators.

Throughput model
----------------

The model steps the whole tile one cycle at a time: the four mesh stops, the tile input
registers with their stamps, the ingress queues and head registers, the request switch, bank
credits, and in each of the four banks the pending queue, dispatch, every lane (input FIFO,
issue gate, L1 to L3, result queue), the column arbiters, completion reports and ready lists.
The response switch, response credits and the mesh stop's credit return close the loop. It
uses the Python standard library only.

The workload saturates all four ports. A mesh stop sends whenever it holds one of its 64
credits, every packet has four elements, and bank and ``address[9:0]`` are uniform. Acceptance
is the number of packets granted to a bank per cycle, over 100,000 cycles after 2,000 warm-up
cycles.

We set the stage timing so that the model reproduces the latency table of the AMU tile
interface document, section Latency, counted as that section counts. It reports 12 cycles for
four elements in four lanes and 15 for four elements in one lane, and ``make model`` fails if
either differs.

===============================================  ===========================================
event                                            cycle, relative to the grant decision g
===============================================  ===========================================
grant, bank credit spent                         g
crossbar register                                g + 1
bank input register, pending queue bypass,       g + 2
dispatch into the lane FIFOs
``req<p>_credit`` pulse, one per port and cycle  g + 1 or later
mesh stop spends the returned request credit     pulse + 1
bank credit returned to the top                  dispatch + 2
===============================================  ===========================================

===============================================  ===========================================
event                                            cycle, relative to the response grant r
===============================================  ===========================================
``rsp_grant_valid`` at the bank                  r + 1
assembly entry free for a new dispatch           r + 3
``rsp<q>_valid`` at the tile pins                r + 4
mesh stop's credit pulse                         r + 5 (+ the slower return, where tested)
credit spent again                               r + 7
===============================================  ===========================================

Results
~~~~~~~

Command: ``make model`` (``python3 model/throughput.py --jobs 4``), seed 1, 100,000 cycles.

=====================================  ========  ==========  ========  ========  ========  ========
case                                   lowest    most        largest   no        oldest    blocked
                                       bank, %   overtaken   stamp     packet    loading
                                                             window
=====================================  ========  ==========  ========  ========  ========  ========
per-bank oldest, two head registers    93.3      0           175       1.4       4.6       0.0
same, seed 2                           93.2      0           135       0.7       5.7       0.0
same, SRAM read in the grant cycle     94.1      0           173       1.4       3.4       0.0
same, one head register                76.8      0           193       8.2       14.8      0.0
same, FIFO room without the pop        93.2      0           176       1.4       4.7       0.0
same, two results seen                 93.8      0           157       0.8       5.1       0.0
same, credit return 4 late             93.3      0           175       1.4       4.6       0.0
same, credit return 6 late             91.0      0           180       4.3       1.0       0.0
same, credit return 8 late             78.8      0           192       8.0       0.2       0.0
same, credit return 12 late            62.4      0           207       17.6      0.0       0.0
same, LANES = 4                        72.0      0           200       10.5      0.1       0.0
plan rule, four rounds                 64.3      10          170       12.7      9.5       13.2
plan rule, seed 2                      65.1      11          215       11.5      10.0      13.3
plan rule, one round                   56.9      0           203       14.4      8.7       19.9
strict oldest only                     56.9      0           203       14.4      8.7       19.9
plan rule, two head registers          73.0      15          188       9.8       0.0       17.1
plan rule, four older, words known     83.6      20          179       5.4       2.1       8.7
bank alone                             94.5
bank alone, LANES = 4                  72.1
bank alone, two results seen           98.5
=====================================  ========  ==========  ========  ========  ========  ========

An idle bank cycle is counted as "no packet" when no ingress queue holds a packet for the bank,
as "oldest loading" when the bank's oldest packet heads a queue whose head register is still
being loaded, and as "blocked" when the eligibility rule or the match left the bank out. In
the rest of the idle cycles the bank's credits are spent, under 1% at eight lanes with the
specified credit timing. "Two results seen" lets the columns take from the first two entries
of each result queue.

- No case put two packets of one word out of arrival order.
- The largest stamp difference between two waiting packets of one bank stays under 256, well
  inside the window of 512 that the signed comparison needs.
- The bank alone, with its pending queue never empty, accepts 94.5% of cycles at eight lanes,
  below the 99% that was expected for it. A result queue hands the columns one result a
  cycle, so a result that waits for a busy column holds back the results behind it. With the
  first two entries of each queue visible the bank alone reaches 98.5%, but the tile gains
  only 0.5%, because the switch then limits.
- At four lanes every lane carries one element per packet, and the lanes cap a bank at 72%.
- The mesh stop's credit may come up to four cycles late at no cost. Six cycles late costs 2%
  and eight cycles 15%, because 12 credits then no longer cover the loop.

What limits the plan's allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the allocator as written (eligibility by the exactly-one-older rule, four rounds of
bank-proposes and port-accepts, one packet per port and cycle, one head register per queue)
a bank is idle in about 35% of its cycles, in three roughly equal parts.

- Blocked, 13%. Every eligible candidate sits at a port that the match gave to another bank,
  or none is eligible. With deep queues the packets of one bank interleave across the ports,
  so a candidate rarely has at most one older packet at every other port.
- Oldest loading, 10%. The ingress SRAM has one read a cycle, issued from the registered
  grant, so the next packet reaches the head register two cycles after the grant. Its words
  are not in flip-flops, so no packet from another port may pass it either.
- No packet, 13%. The ingress of every port is full, and it fills with the packets of the
  banks that are served least, so a bank that was just served finds none of its own.

A one-round allocator is exactly strict order. In round one every bank proposes its oldest
packet, which is always eligible, and nothing can pass a head that is still being loaded.
Wider eligibility helps little while a port sends one packet a cycle. A second head register
reaches 73%, and four older packets with the words of every ingress entry known reach 84%.

The change we propose
~~~~~~~~~~~~~~~~~~~~~

- Each bank takes its oldest loaded head among its own four head registers and the bypass,
  and a port may send to several banks in one cycle. The head registers belong to one bank
  each, so the crossbar register of a bank selects among its own sources with no conflict.
  The four-round match and the word comparators go away.
- Each virtual output queue keeps its first two packets in registers, a head and a next
  register, so that a queue can send on consecutive cycles. The SRAM read port refills an
  empty head register before an empty next register. This costs 16 registers of 362 bits at
  the top, about 5,800 flip-flops.
- ``req<p>_credit`` still pulses at most once a cycle. The ingress counts freed entries and
  pulses while the count is above zero.

With the change the lowest bank accepts 93.2 to 93.3% and no packet is ever overtaken, so
every bank receives its packets in arrival order. The overtaking rule of the AMU tile
interface document, section Order, stays the set of allowed outcomes. The interface sentence
on ``req<p>_credit`` must allow a pulse later than the cycle in which the entry is freed. The
remaining loss is about 1% of bank cycles with no packet for the bank and 5% with the oldest
packet's head register still loading. Reading the SRAM in the grant cycle instead of the
cycle after gives 94.1%.

Decisions
~~~~~~~~~

These choices were open and the figures above rest on them. The RTL must keep them or
measure again.

- The head register is refilled by an SRAM read issued in the cycle after the grant.
- A packet in a head register that is still loading cannot be passed, because its words are
  unknown.
- Lane FIFO room counts the L0 pop of the same cycle. Without it the figure does not change.
- A result in L3 goes straight to its column when the lane's result queue is empty. Without
  this bypass the latency table is one cycle short.
- Completed entries are reported one a cycle, in completion order, and join their ready list
  when reported.
- The response switch sees ``rsp_done_valid`` in the cycle in which it is high and registers
  its grant at the end of that cycle, as the latency table needs.
- The response match takes the banks in an order that rotates every cycle, each bank taking the
  first free port with a credit from a rotating offset.
- At four lanes ``address[9]`` is ignored, so any word compare must use ``address[8:0]``.
  Two addresses that differ only in bit 9 name the same word.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Data values, opcodes and masks other than four elements. Every element is treated alike.
- The two-entry output buffer of the pending queue is taken to hide the SRAM read, so
  dispatch never waits for it.
- Resets, APB and scan.

Message protocol model
----------------------

The model follows packets from the mesh stop through the ingress, the request switch and a
bank to the response switch and back, with every credit. Rules fire one at a time, so two
events of one cycle appear in both orders. The allocator may send any eligible packet, which
covers the plan's four-round match, oldest-first priority and the per-bank oldest rule above.
Two ports and two banks are the smallest size at which requests collide. Bank 0 holds the one
word, and a packet to bank 0 either names it or has mask 0. Packets to bank 1 have mask 0 and
serve to keep a port busy and to compete for response ports.

State of the model:

- mesh stop request credits and the waiting packets of each bank in arrival order, from which
  each port's virtual output queue follows
- bank credits and the pending queue of each bank
- assembly entries (free, complete, reported), one ready list for each bank and port
- ``done_count`` for each bank and port, grants on their way to the bank, response credits
- the reset state of the mesh stop, the top and each bank

Undefined values fill every empty queue slot and free entry, so idle fields add no states.
Ports are a symmetric type.

Checks
~~~~~~

- Order. Each packet that names the word carries the number of older packets on the word that
  have not executed, and it may execute only when that number is zero. The word therefore
  takes its values in arrival order, on every port.
- Unexpected messages are errors: a request flit while ``req_ready`` is low, a flit into a full
  ingress, a packet for a bank in reset or a full pending queue, a grant for an empty ready
  list, a response while the mesh stop is in reset or on the wrong port, and any credit
  returned beyond the depth.
- Credit conservation, as invariants: request credits plus waiting packets equal the ingress
  depth, bank credits plus pending packets equal the pending depth, the tile's response
  credits plus grants in flight equal the credits it was given, and ``done_count`` plus grants
  in flight equal the length of each ready list. No credit is held before the ready that gives it.
- Deadlock freedom, as a liveness property: from every reachable state the tile can drain, with
  every credit home and every entry free.

The core reset may strike once, in any state. It clears the mesh stop, the top and the banks
and loses every packet. The mesh stop and the top then leave reset in either order, and each
bank leaves after the top. A side takes its credits when it sees the other side's ready.

Sizes and results
~~~~~~~~~~~~~~~~~

The full size of two credits everywhere did not finish in five minutes (16 million states and
still growing), so ``make model`` runs the model at two sizes.

========  ========  ========  ========  ========  ===========  ===========  ==========
size      request   pending   entries   response  one reset    states       time (s)
          credits   entries             credits
========  ========  ========  ========  ========  ===========  ===========  ==========
request   2         1         1         1         yes          432,928      18
response  1         1         2         2         yes          3,221,332    159
========  ========  ========  ========  ========  ===========  ===========  ==========

No error was found at either size. Commands: ``model/run_murphi.sh model/protocol.m
protocol_request`` and ``model/run_murphi.sh model/protocol.m protocol_response
REQ_CREDITS=1 ENTRIES=2 RSP_CREDITS=2``.

Decisions
~~~~~~~~~

- Credits are loaded in the step in which the reset ends, because nothing can use them
  earlier. Credit returns, the response readout and the mesh stop's capture of the response
  are single steps. Their delays matter to throughput only.
- A packet executes when it dispatches. The lane model shows that the pipeline keeps dispatch
  order on a word. Entries may still be reported in any order.
- Packets that reach different ports at one edge appear in either order. The port-order
  tie-break of the interface is a refinement of that.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Three or more ports. The eligibility rule works port by port, so two ports show each case.
- Two pending entries in one bank, and two request credits together with two assembly
  entries, because of the run time.
- Timing, bypasses and the per-cycle limits (one grant a cycle for each bank and port).
- A second word and data values other than the order.

Lane pipeline model
-------------------

One rule is one clock edge. At each edge the model takes a dispatch into the input FIFO, a
column that takes the head of the result queue or refuses it, and the word and opcode of the
element that L0 issues. Everything else follows the stages of the AMU tile plan.

==============  ================================================================================
register        contents during a cycle
==============  ================================================================================
input FIFO      count of waiting elements, at most 4
L1              the element issued one edge earlier and its SRAM read data, unknown when the
                read edge also wrote its word
L2              read register, and the operand is selected here, newest first
L3              the L2 result register (one-cycle forward) and the SRAM write
after L3        the L3 register (two-cycle forward), whose write landed on this edge
after write     the write that landed on the read edge of the element in L2 (three-cycle forward)
result queue    count of results, at most 8, and while it is empty the column may take the L3
                result
==============  ================================================================================

L0 issues only while the free entries of the result queue exceed the elements in L1 to L3.
A forward is taken from a stage that writes the same word. The SRAM returns an unknown value
when a word is read and written on one edge.

The model has two words, values modulo 4, fetch-add of one, which writes, and an undefined
opcode, which reads and does not write. An operand from the wrong stage for the same word is
then off by one to three writes, which values modulo 4 always show. The element that does not write stands for
the undefined opcode and for the min-reduce write that ECO 1 suppresses.

Checks
~~~~~~

- The operand selected in L2 equals the word's value in sequential execution, and never
  comes from a read that collided with a write.
- The result queue never overflows, so nothing has to stall after issue.
- Deadlock freedom, as a liveness property: from every reachable state the lane can drain.

Result: no error in 960,000 states, 68 s. Command: ``model/run_murphi.sh model/lane.m lane``.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Dispatch writes at most one element a cycle into the FIFO, where the lane takes up to four.
  With four the run took 228 s, too close to the limit. The FIFO is a count in either case,
  and one write a cycle already gives every issue pattern.
- The arithmetic of min-reduce and compare-swap, which the testbench checks.
- The element contents before issue, which are chosen at issue because the FIFO keeps order.

Seeded faults
-------------

Every check above was seen to fail. ``make model-faults`` builds each model with one fault
switched on and passes only when the fault is found.

=======================  =========  ==========================================================
fault                    model      check that failed
=======================  =========  ==========================================================
``EARLY_CREDITS``        protocol   request flit while ``req_ready`` is low
``EARLY_BANK_CREDITS``   protocol   bank credits are conserved (credits held in reset)
``DONE_AS_LEVEL``        protocol   grant for an empty ready list (response size)
``SECOND_UNCHECKED``     protocol   packet executes ahead of an older packet on its word
``CREDIT_AT_CAPTURE``    protocol   request credits are conserved
``GRANT_NEEDS_TWO``      protocol   deadlock
``NO_FORWARD_3``         lane       operand taken from a read that collided with a write
``OLDEST_FIRST``         lane       operand differs from sequential execution
``GATE_WITHOUT_L3``      lane       result queue overflow
``FORWARD_ANY_WORD``     lane       operand differs from sequential execution
``COLUMN_WAITS_FULL``    lane       liveness, the lane can drain
=======================  =========  ==========================================================

The faults are constants in the model files, each described where it is declared.
``DONE_AS_LEVEL`` grants from a registered pending level, which is still set in the cycle
after a grant. ``COLUMN_WAITS_FULL`` is a fault of the column, not of the lane, and shows that
the liveness property is checked.

The throughput model was also seen to fail, once with 4 response credits (acceptance 56%) and
once with an allocator that ignores order (packets out of arrival order on a word).

Testbench cases
---------------

No model found a fault in the design. Each counterexample of a seeded fault is a case for the
testbench. The results must match sequential execution in arrival order.

- Same word, three cycles apart. Two fetch-adds to one word of one lane, issued with exactly
  two idle cycles between them. The second element's SRAM read meets the first one's write,
  so its operand must come from the three-cycle forward.
- Same word at t, t + 2 and t + 3. The third element has candidates one and three ahead, and
  must take the newer.
- Two different words back to back in one lane. The second must not take the first one's
  forward.
- A column that refuses for eight or more cycles while one lane issues every cycle, at the bank
  level. The result queue fills to 8 with L1 to L3 busy, and no result may be lost or stall.
- Port 1 holds a mask-0 packet and then a packet naming word w, both for bank b, and port 0
  then sends a packet naming w to bank b. The packet of port 0 must execute after the second
  packet of port 1.
- A single packet completes for port q while the tile holds two or more response credits for
  q. Exactly one response is returned.
- After a core reset, the first request flit in the cycle after the mesh stop first sees
  ``req<p>_ready`` high, and no flit before.
- After a core reset the top sends nothing to a bank before the bank's ``req_ready`` rises,
  two cycles after the top leaves reset.
- With the ingress of a port full, ``req<p>_credit`` pulses only for packets that have left
  for their bank.
- Response credits withheld by the mesh stop until the tile holds exactly one. A response
  must still be sent.
