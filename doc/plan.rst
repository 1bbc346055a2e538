AMU tile plan
=============

The AMU tile executes remote atomic packets for the 4,096 words that it owns, 1,024 in each of
four banks. It is laid out in ASAP7 at 1.2 GHz as one top level, ``amu_tile`` (sign-off level
``tile``), and one hardened bank partition, ``amu_bank`` (level ``bank``), placed four times. The
ports, formats and visible behaviour are in the AMU tile interface document. This document is
the specification behind them.

Microarchitecture decisions
---------------------------

These decisions are binding on the RTL, the reference model and the testbench. The sections
that follow derive and explain them.

Top level
~~~~~~~~~

- Tile input register at the pins for each request port. The captured flit, its port and an
  arrival stamp form the packet.
- Arrival stamps are kept for each bank. ``stamp_counter[b]`` (10 bits) advances by one in every
  cycle in which at least one packet for bank b is captured, and such packets take its value
  before the advance. Packets captured at one edge for one bank share a stamp, and port order
  breaks the tie (the lower port is older). Two stamps of one bank are compared modulo 1,024 as
  signed differences. The window of live stamps of one bank is at most 255 waiting packets plus
  63 overtakers, under 512, so the comparison is exact.
- ``amu_ingress`` for each port: 64 entries in 6 x 64x64 SRAM (bits [351:0] the flit, the rest
  zero), a free list, one linked list per bank (virtual output queue) with the next pointers and
  stamps in flip-flops, and a head register for each of the four queues holding the head packet
  (flit and stamp). A packet whose queue is empty goes from the input register into the head
  register, and may be granted from the input register in its first cycle (bypass). The SRAM read
  port refills a head register after its packet leaves. A credit is returned when a packet leaves
  for its bank; the ingress never holds more than 64 packets.
- ``amu_request_switch``: each bank b is eligible while its credit counter (128 from the cycle
  after ``req_ready`` of the bank is seen high) is above zero. The candidates for bank b are the
  four heads for bank b. A candidate Y at port j is eligible when, for each other port i, either
  no packet for bank b at port i is older than Y, or exactly one is (the head X; the second packet
  of that queue is younger than Y or absent) and X names no word (address[9:0] of a present
  element) that Y names. The oldest packet for a bank is therefore always eligible.
- Allocation is iterative and maximal, four rounds in one cycle: each unmatched eligible bank
  proposes its oldest eligible candidate among unmatched ports, and each port accepts the oldest
  proposal it receives. A packet is overtaken only when its own port accepts an older packet for
  another bank, so at most 63 times. The granted packets are written into the crossbar register
  above each bank, which drives the bank's ``req_valid``, ``req_port`` and ``req_flit``.
- ``amu_response_switch``: ``done_count[b][q]`` (7 bits) rises on ``rsp_done`` from bank b for port
  q and falls on each grant. ``rsp_credit_count[q]`` is loaded with 12 in the cycle after
  ``rsp<q>_ready`` is first sampled high, falls on each grant to port q and rises one cycle after
  each sampled ``rsp<q>_credit``. A maximal 4x4 match of banks to ports, with round-robin
  priority that rotates every cycle, grants (b, q) where ``done_count[b][q] > 0`` and the port
  has a credit. Grants are registered and drive ``rsp_grant_valid`` and ``rsp_grant_port``. Two
  cycles later the bank's ``rsp_valid``, ``rsp_port`` and ``rsp_flit`` come back, and the
  response crossbar writes them into the tile output register of that port.
- ``amu_pass_stage``: one 512-bit register, no reset, no clock gate. Four instances:
  ``u_pass_east0`` and ``u_pass_east1`` (west to east) and ``u_pass_west0`` and ``u_pass_west1``
  (east to west).
- ``amu_apb_regs``: the register block of the interface document. ``presetn`` and ``rst_n`` each
  pass an ``amu_reset_sync``. ``CONFIG`` bits cross to ``clk`` through ``amu_sync``, the clear
  request as a toggle through ``amu_sync`` and an edge detector. Counters and ``STATUS`` cross to
  ``pclk`` by a four-phase request and acknowledge (each through ``amu_sync``), with the
  snapshot held in ``clk``-domain registers that are stable while the acknowledge is high. The
  core domain's reset state crosses to ``pclk`` through ``amu_sync`` and decides ``apb_pslverr``.
- The core reset is synchronized once at the top (``amu_reset_sync``). Its registered output
  drives every bank's ``rst_n``, and each bank synchronizes it again, so the banks leave reset a
  fixed two cycles after the top.

Bank
~~~~

- ``amu_bank_input``: input register at the pins (``req_valid``, ``req_port``, ``req_flit``),
  ``req_ready`` and ``req_credit`` registers.
- ``amu_pending_queue``: 128 entries of 320 bits in 5 x 128x64 SRAM, a two-entry output buffer in
  flip-flops, and a bypass from the input register into the output buffer when the queue is
  empty. An entry holds opcode as 2 bits (3 means undefined), mask, tag, port (24 bits) and four
  elements of a 10-bit address (lane and word) and a 64-bit operand. A credit is returned when a
  packet leaves the output buffer for dispatch.
- ``amu_dispatch``: the head packet dispatches in one cycle when every lane it names has room in
  its input FIFO for all its elements there, and an assembly entry is free. It writes the
  elements into the lane FIFOs in element order (the scatter crossbar, up to four writes a cycle
  into one FIFO), allocates the assembly entry from a free bitmap, and writes the header column.
  A packet with mask 0 allocates its entry complete.
- ``amu_lane`` (LANES of them, 8 planned): a four-entry input FIFO, the L0 to L3 pipeline of the
  plan with the one-cycle forward (L2 result register), the two-cycle forward (L3 register) and
  the three-cycle forward (the write that lands on the read edge, whose SRAM read data is
  unknown), and a result queue of 8. L0 issues only while the result queue's free entries exceed
  the elements in L1 to L3, so nothing stalls after issue. Each result carries its assembly entry,
  element index, dispatch age, the 64-bit value and the unchanged flag (spare, driven low).
- ``amu_assembly``: 64 entries in 5 x 64x64 SRAM (four result columns and a header column),
  remaining-element flags, completion, one ready list for each port (a linked list over the
  entries), ``rsp_done``, and the response readout. Each column's arbiter takes the oldest result
  among the lane queue heads of that element index, by dispatch age. An entry completes when its
  last present element is written, and is reported once on ``rsp_done_valid``. A grant pops the
  head of its port's ready list, reads the five SRAMs, and the response register drives
  ``rsp_valid`` two cycles after the grant. The entry is then free.
- Word address of an element inside a bank: lane = address[log2(LANES)-1:0], word = the next 7
  bits. At 8 lanes that is lane = address[2:0] and word = address[9:3].

Both levels
~~~~~~~~~~~

- Verilog 2005, one module per file, one statement per line. Synchronous active-high resets from
  ``amu_reset_sync``. Every register group sits behind an ``amu_clock_gate`` on its valid or
  write enable, with the reset ORed into the enable; the pass stages and synchronizers are not
  gated. The test enable of every gate is ``scan_en``.
- Scan ports in the RTL: the bank has ``scan_in[15:0]`` and ``scan_out[15:0]``, the tile
  ``scan_in[79:0]`` and ``scan_out[79:0]``. The RTL ties scan outputs low; the flow stitches the
  chains.
- ECO spare bits are present and kept: each lane's unchanged flag through the result queue and
  the completion flags to the header's unchanged field, the error bit from dispatch through the
  header column, ``spare_out[0]`` from each bank to the top's reserved ``STATUS`` bit (sticky,
  through the snapshot), and ``spare_out[1]``. In the base revision their sources are driven low.
  Their registers carry names that start with ``spare_``.
