AMU tile design review
======================

The tile plan was checked before design work by working concrete cases through it: area and pin
counts against the floorplan, budgets across boundaries and corners, the clock and power plans
and the design's own hazards. Each fault below was shown with its failing case, and the plan was
then fixed. Rows 1 to 9 come from the first review of the plan, rows 10 to 12 from the second,
rows 13 to 21 were found while writing the AMU tile plan, rows 22 to 32 came from the first
placements, layouts and sign-off runs, and rows 33 and 34 from reading the RTL against the
interface. Testbench runs are those of the top-level testbench, selected by ``+test=NAME``, and
the models run under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - 1
     - Under the sustained workload each port needs about 0.9 response flits a cycle. A credit
       spent at the grant comes back about seven cycles later, so four credits carry at most
       4 / 7 = 57% and the banks settle between 57% and 80%.
     - serious
     - ``RSP_CREDITS`` = 12, from the credit loop counted at the mesh stop's credit timing,
       which the interface document states.
     - ``workload`` (``bank_accept_pct``), ``credits`` with a later credit return
   * - 2
     - Every packet writes each of the four result columns, so each column is 90% busy. With an
       in-order result queue of two, a lane's head waits for a busy column while the column of
       its next result idles, and queue models gave 55% to 88%. Freezing L1 to L3 would break
       the fixed forward distances.
     - serious
     - Result queue of eight, issue at L0 only while the free entries exceed the elements in L1
       to L3, oldest-first column arbiters by dispatch age.
     - throughput model, ``workload``, lane Murphi model
   * - 3
     - Bank 2 completes one response for port 1. The top grants it, but a registered pending
       mask still shows it in the next cycle, so a second grant spends a credit on an empty
       list. Four such grants lock port 1.
     - serious
     - The bank reports each completion once on ``rsp_done_valid`` and ``rsp_done_port``. The
       top counts them per bank and port and each grant decrements the count.
     - ``latency`` with more isolated packets than credits on one port, protocol Murphi model
   * - 4
     - Four elements to one word issue over four cycles in one lane, so the latency is
       13 + 3 = 16 of 16 and no stage can be added.
     - serious
     - Pending queue bypass and dispatch in one cycle, giving 12 cycles for distinct lanes and
       15 for one lane.
     - ``latency``, which includes a four-element packet to one word
   * - 5
     - The west edge carries 1,024 pass-through pins in a 38 um south band. M4 and M6 give
       1,384 tracks there, 692 at two-track spacing, and the top routes only M7 over a bank.
     - serious
     - South band of 48 um, pins at one track on M4 and M6, 1,750 tracks and 59% used.
     - floorplan check in CI, placed tile
   * - 6
     - Port 0 holds 40 packets for bank 1 ahead of A to word w. B to w arrives on port 1 five
       cycles later, and round-robin allocation serves B about 75 cycles before A.
     - serious
     - Arrival stamps per bank. Each bank now takes only its oldest packet, so the order per
       bank is strict (rows 11 and 13).
     - ``collisions``, order check of the throughput model
   * - 7
     - ``rst_n`` rises and the mesh stop, holding 64 credits, sends in the first cycle while
       the tile's synchronized reset is still asserted. The flit is dropped and its credit is
       lost for good. The same holds between the top and a bank.
     - serious
     - Registered ``req<p>_ready``, ``rsp<q>_ready`` and bank ``req_ready``, low while the
       logic behind the receiver is in reset, with credits counted from the cycle after ready
       rises.
     - ``core_reset``, ``reset_both``, each with an access in the first cycle after the reset
   * - 8
     - ``rst_n`` alone while a lane's result queue holds results. Push and pop are low, the
       clock gate stays closed and the synchronous reset is never clocked in, so the stale
       results later complete entries of the cleared assembly buffer.
     - serious
     - Every gated group that has a reset takes the reset into its gate enable.
     - ``core_reset`` with full result queues, four-state reset check
   * - 9
     - The banks draw about 2.5 W/mm2 and the top carries all of it from the bumps. An
       estimate scaled to that density gives about 2.0% at the top against the 1.7% that the
       first split gave it, while a bank's own drop is about 0.3% against its 0.8%.
     - minor
     - The 2.5% limit is shared as 0.5% in the bank and 2.0% at the top, in the limits of each
       level.
     - ir check of sign-off at both levels
   * - 10
     - A one-round oldest-first allocator cannot reach 90% per bank. If ports choose first,
       each offers its oldest head, which is the FIFO head, and the 65% of a plain FIFO
       applies. If banks choose first, banks 0 and 1 may both pick port 0 and one idles
       although port 1 holds a packet for it, which caps a bank near 1 - 0.75^4 = 68%.
     - serious
     - Iterative maximal allocation in four rounds, modelled before the RTL. The model then
       showed it short as well (row 13).
     - throughput model, ``workload``
   * - 11
     - Word W of bank 0 holds 0. Port 0 holds P for bank 1, then A, a compare-swap of W from 0
       to 1. Port 1 later receives B, a compare-swap of W from 0 to 2. Port 0 sends P and in
       that cycle bank 0 takes B, so B succeeds and A fails with W = 2, where arrival order
       needs A to succeed and W = 1.
     - serious
     - A word-conflict eligibility rule that lets a packet pass at most one older entry at
       another port. It was replaced by strict order per bank (row 13), under which A always
       goes before B.
     - ``collisions`` (the case swept over the backlog ahead of P and the gap before B),
       protocol Murphi model, order check of the throughput model
   * - 12
     - A packet with an empty mask has no defined completion. After 64 of them the assembly
       buffer is full and the bank hangs.
     - serious
     - A mask-0 packet returns a header-only response. Dispatch allocates its entry complete,
       which needs room in the completion queue.
     - ``opcodes`` with more than 64 mask-0 packets on a port
   * - 13
     - The four-round match with the word rule gives 64% to 65% per bank in the throughput
       model. A bank's oldest packet often waits behind a head register that is refilling, and
       then nothing may pass it. Also, a port that accepts the oldest of its proposals compares
       stamps of different banks, which have no common order, and a packet that is not its
       bank's oldest can be passed up to 63 times for each of three ports, 189 in all.
     - serious
     - Each bank takes its own oldest packet, with head and next registers for each list and
       separate capture and refill paths for each port, 93% to 94% in the model with strict
       arrival order per bank and no overtaking.
     - throughput model, ``workload``, ``collisions``
   * - 14
     - With a port sending to up to four banks in one cycle, each port needs a capture path and
       a refill path across the north band, 4,118 wires across its middle. A 122 um band in a
       568 x 355 um tile carries about 3,350. A single shared path per port gave 89% in a model
       variant.
     - serious
     - North band of 145 um, bank shaped at about 1.35:1, tile about 592 x 370 um at the
       plan's bank area.
     - floorplan check in CI, placed tile
   * - 15
     - Four packets of one element each, with masks 1, 2, 4 and 8, finish in the four columns
       at one edge while a mask-0 packet is allocated. With one ``rsp_done`` a cycle and no
       queue, four completions are lost and their responses are never granted.
     - serious
     - A completion queue that takes five completions a cycle and reports one. Column writes
       wait while it lacks room.
     - ``workload``, ``opcodes``
   * - 16
     - Port 0's head for bank 1 leaves at the edge that captures B, the next packet of that
       list. A refill from the SRAM would read B's row at the edge that writes it, and the SRAM
       returns unknown data.
     - serious
     - A packet that is the first or second of its list after this cycle's departure is loaded
       from the capture path and never through the SRAM.
     - ``workload``, whose SRAM models return unknown data on that collision
   * - 17
     - After an odd number of ``clear_counters`` writes a toggle holds 1. ``presetn`` alone
       returns it to 0, the core's edge detector sees a change and clears every counter, which
       an APB reset must not do.
     - moderate
     - The clear crosses as a pulse of one ``pclk`` cycle, whose idle value is 0.
     - ``apb_reset`` with an odd number of clears before the reset
   * - 18
     - A read raises the snapshot request and the core copies and acknowledges. ``rst_n``
       pulses low for 20 cycles. Leaving reset, the core sees the request still high and copies
       again about 19 ns after the first acknowledge, while the APB side may load the data up
       to 20 ns after it, so it samples a changing bus. Snapshot registers cleared by the reset
       change at once.
     - serious
     - Snapshot registers take no reset. After a core reset the core answers only after it has
       seen the request low, and the APB side ends a waiting read with ``apb_pslverr`` when it
       sees the reset.
     - ``core_reset`` with the reset in each cycle of a snapshot transfer, ``reset_both``
   * - 19
     - The first plan gave each level 16 scan chains. About 14,500 bank flops then give 910 a
       chain, over the 900 target, and about 23,400 top flops need 26 ``clk`` chains and one
       ``pclk`` chain.
     - moderate
     - The first synthesis confirmed it (14,721 bank flops). The bank has 20 chains (736 flops
       each after stitching) and the top 32, so the scan ports are 20 bits at the bank and 112
       at the tile.
     - floorplan check in CI (chain lengths)
   * - 20
     - A port with a long list for one bank and short lists for the others sends two packets a
       cycle but pulses one credit a cycle. A credit then comes back up to 63 cycles late, and a
       mesh model that expects it within a few cycles flags a correct tile.
     - minor
     - None in the design, since the mesh stop loses no throughput. The bound is stated in the
       AMU tile plan, section Credits.
     - ``credits``
   * - 21
     - The throughput model returns a response credit seven cycles after its grant, where the
       interface timing gives eight.
     - minor
     - None for the figures, since returns two and four cycles later still give 94%. The
       model is to follow the interface timing.
     - throughput model cases with a later return, ``credits``
   * - 22
     - After the first tile placement the request switch decided each grant, the 352-bit head
       and next register loads and the ingress SRAM read address in one cycle, from a search
       over all four ports, and the response match took the completion report as it crossed
       the north band. Placed WNS at SS was -155 ps.
     - serious
     - Each bank's oldest list is found a cycle ahead, the two head registers are used in turn,
       each buffer entry keeps its successor's stamp, and the response match reads registered
       counts. Deciding refills from registers without the read data path first cost 4 points
       of acceptance in the throughput model (89%), so a first packet can still leave straight
       from the read data. Latency and acceptance are unchanged.
     - tile placement (``place_timing.txt``), throughput model, ``workload``, ``latency``
   * - 23
     - The bank's static drop was 0.79% against its 0.5% share, at every SRAM, because three
       M5 straps a rail crossed each macro and fed its 12 mA.
     - moderate
     - M5 straps at 1.35 um and M6 straps at 2.7 um. The drop is 0.40%.
     - ``ir`` of the bank's whole sign-off run
   * - 24
     - In the tile's synthesized netlist the ``test_mode`` bypass of the core reset
       synchronizer is mapped to one OA222 whose third term, ``rst_n`` or the synchronizer's
       output, is redundant. With ``test_mode`` held at 0 the output no longer depends on
       ``rst_n``, but case analysis cannot block it, so the raw reset reaches every core
       register in the functional mode as timing and the sign-off's crossing check see it.
       The bank's netlist maps the same module to an AO22 and is clean.
     - serious
     - The tile's floorplan stage checks that the third term of each OA222 that reads
       ``rst_n`` or ``presetn`` is the consensus of the other two and drops it (OA22); the APB
       synchronizer's multiplexer, which synthesis put among the cells of ``u_apb_regs``, is
       the second such cell. The RTL needs no change, and the netlists stay equal to it.
     - ``crossings`` of the tile's sign-off (``reset/rst_n``), ``equiv`` and ``rtl``
   * - 25
     - Clock gates whose enable comes from a port in the same cycle (``rsp<q>_ready`` to
       ``u_response_switch.u_gate_sample``, ``req<p>_valid`` to ``u_ingress<p>.u_gate_control``)
       are clocked about 300 ps ahead of their registers in the tile's tree, so the enable has
       about 70 ps after the port's 375 ps budget.
     - serious
     - None yet. Either a register between the port and the enable, or gates copied down to
       their leaf clusters. On the fourth routed tile a clock buffer half-way on the gated
       clock of ``u_gate_valid`` took its worst enable path from -186.2 to -125.9 ps at
       sign-off; ``rsp0_ready`` into ``u_gate_sample`` still misses by 146.4 ps.
     - tile clock tree stage (``cts_timing.txt``), ``slack`` of the tile's sign-off
   * - 26
     - The tile's clock tree reaches its registers after 0.8 to 1.0 ns at SS, and the trunks to
       the north band are long enough that the global routes and the extraction time them 20 to
       70 ps a wire apart from the estimates. The banks, balanced on the global routes to within
       32 ps of the top registers that talk to them, come 82 to 117 ps late on the extracted
       layout, and the paths out of the banks miss setup by up to 365 ps.
     - serious
     - In part: buffers at least every 60 um of trunk, a second balance on the global routes,
       and a tree built for balance alone (row 29). On the second routed tile the latency is
       567 to 777 ps at SS, and the banks come 20 to 66 ps after the top registers at SS and
       -8 to +21 ps at FF; setup misses by 173.0 ps. A balance on the extracted layout, by ECO,
       is still to come. The fourth routed tile is the same here (20 to 66 ps at SS); its
       setup miss at sign-off, 154.3 ps, is led by the paths of row 30.
     - ``make clocks-tile``, ``slack`` of the tile's sign-off, ``make flat-timing``
   * - 27
     - The tile's static drop, estimated on the first routed tile at the typical corner with
       each bank at its own run's power, was 2.45% on VDD and 2.79% on VSS against 2%, worst
       where M1 and M2 rails run on past their last M5 strap at the ends of rows beside the
       SRAMs and the banks. The sign-off's own ``ir`` check cannot judge the tile.
     - serious
     - After the clock tree the grid is built again with short straps at the rail ends. The
       second routed tile reads 1.46% (VDD) and 1.51% (VSS).
     - ``make ir-tile``
   * - 28
     - Repair before detailed routing sizes all cells together and swaps many to SLVT on
       paths that met: the routed tile had 38.8% and then 40.4% SLVT cells against 35%.
     - moderate
     - After hold repair on the global routes, cells with over 75 ps of setup slack go back to
       the LVT cell of the same size until the share is under 33%. The second routed tile has
       31.4%.
     - ``make check-tile-layout`` (``slvt``)
   * - 29
     - The tile's tree builder spends skew on the data paths that the placement estimates
       show. That skew does not hold on the routes: the first routed tile's registers spread
       over 200 ps at SS, and 30,307 hold buffers were added at the tree stage alone.
     - serious
     - The tree is built for balance alone, and clock gates may be copied towards their
       registers. On the second routed tile setup at SS went from -364.6 to -173.0 ps and hold
       from -167.7 to -34.4 ps, with 26 ends missing hold in place of 3,637.
     - tile clock tree and final stages (``cts_corners.txt``, ``final_corners.txt``)
   * - 30
     - Single-cycle paths cross the tile. Read from the sign-off's timing of the third routed
       tile and the flow's path lengths on it: the response crossbar selects each output
       port's flit with ``bank_rsp_valid``, so ``u_bank0``'s valid (at x = 110 um) steers the
       output registers of port 3 (x = 470 um) over 584 um after the bank's clock-to-output
       (657 ends, -120 ps); the request switch's bank registers read the ingress SRAMs' data
       up to 350 um away (355 ends, -121 ps); the ingress SRAM read addresses come from the
       request switch's credit registers through 10 to 12 levels and 200 um, behind up to eight
       hold buffers that hold repair put at the SRAM pin for the register files' 50 ps hold
       (85 ends, -153 ps). Repair on the routed wires gains nothing on them.
     - serious
     - None kept yet. Two RTL changes with this report as their reason were laid out with the
       tree of row 31 (``runs/tile_route.rst``, Fifth layout). The response crossbar steered by
       the registered grant schedule alone reached -172.9 ps (TNS -154,063 ps) at global route,
       where the frozen RTL on the same flow reaches -168.2 ps (TNS -42,940 ps), and its ECO
       stage did not route, so it was taken back. With it, a request path that chose each
       refill read from the ingress's own registers and loaded the crossbar registers from the
       head registers only (acceptance 91%, latency 15 cycles) reached -103.2 ps (TNS -32,003
       ps), but its detailed route left 2,013 violations at the pass columns of the north band.
       That one needs room at the pass columns before it can be taken.
     - ``slack`` of the tile's sign-off, ``flow/tile/path_report.tcl``, ``make flat-timing``
   * - 31
     - On the placement of a changed netlist the tree builder put its root 510 um from the clock
       port, and the balance of gated branches, aimed at the median register, left about 5,000
       gated registers (the ingress link registers and the crossbar registers) 150 ps after the
       rest. Hold repair at the tree stage then stopped at its buffer limit (RSZ-0060) with
       9,755 ends open, so the earlier tree had met hold by a margin that any RTL change could
       take away.
     - serious
     - None in this revision. Tree buffers every 100 um, a chain of buffers from the port to
       the root where it stands far from the port, and the balance aimed at the 85th percentile
       of the register arrivals met hold at the tree stage on the changed netlist (776 to 909
       ps, 30,034 hold buffers). On the frozen RTL (fifth layout) they put the registers within
       576 to 682 ps with 17,141 hold buffers, and took setup at SS from -138.1 to -60.6 ps
       after the tree and from -208.0 to -168.2 ps at global route, but that layout's detailed
       route left 21 shorts at the pass columns, so the default flow keeps the earlier tree
       until the pass columns have more room.
     - tile clock tree stage (``cts_balance.txt``, ``cts_corners.txt``)
   * - 32
     - The pass columns cross the north band at x = 206 and 440 um, and the horizontal layers
       beside their upper ends (y = 350 to 380 um) carry the repeaters of the response flits
       across them. The global route asks for up to 143% of what detailed routing can fill
       there. The request path trial and the fifth layout left their detailed route faults at
       those spots (2,013 and 21); where the crossbar trial's ECO faults lay was not read.
     - serious
     - None yet. It blocks the tree of row 31 and the request path of row 30. Candidates: a
       partial placement blockage beside the upper ends of the columns, or the response output
       registers kept nearer the response switch so that fewer repeaters cross the columns.
     - tile global route (``global_route_congestion.rpt``), detailed route (``route_again.txt``)
   * - 33
     - ``presetn`` resets the APB side's synchronizer of the core reset to "out of reset". When
       ``rst_n`` rises within about three ``pclk`` cycles after ``presetn``, the APB side may
       never see that core reset, and a ``STATUS`` read set up in those cycles can complete
       without ``apb_pslverr`` and read ``banks_ready`` = 0. Found by reading the RTL and in a
       directed simulation outside the testbench.
     - minor
     - None after RTL freeze. The interface document states the case under APB registers.
     - none; ``reset_both`` does not check ``banks_ready`` in this window
   * - 34
     - The same synchronizer with ``rst_n`` held low: after ``presetn`` rises, it shows the core
       reset only at the second ``pclk`` edge after the APB slave leaves reset. A ``CONFIG``
       write or read whose setup phase ends at or before that edge completes without
       ``apb_pslverr``, and the write changes the held value. A snapshot read set up there
       waits and then ends with ``apb_pslverr``. Found by reading the RTL.
     - minor
     - None after RTL freeze; no requirement is broken, since the slave and the ``CONFIG``
       register are out of reset when they take the write and the core takes the held value
       when it leaves reset. The interface document states the limit under APB registers.
     - none; no testbench test sets up a transfer in this window with ``rst_n`` low
