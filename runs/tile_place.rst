Tile placement
==============

The tile was placed with its four banks as macros (the bank's LEF and timing views from its
placed database), on a die of 588.4 x 367.8 um (1.6:1) derived from the bank's outline.

First run, flat netlist. WNS at SS was -1,081.7 ps with 10,293 failing endpoints, and 9.8%
of the die was over 100% in a trial global route. Repair added about 79,000 buffers. Two
causes shared the paths:

- Timing-driven placement pulled north-band logic into the south band, so the worst path
  crossed the bank row three times at about 150 ps each. The netlist was flat, so no unit
  could be fenced.
- The RTL of that time fed the bank credit counters into all four ingresses' allocation and
  SRAM read addresses in one cycle, across the tile.

Fix. Synthesis keeps the top units' hierarchy, the floorplan fences each ingress under its
port and the switch logic in the north band, and the request path was rewritten so that each
bank takes its oldest packet from its own head registers.

Attempts with kept hierarchy (WNS and TNS at SS after placement, ideal clocks):

=====  ==========================================================  ===============  =========
run    fences                                                      WNS / TNS (ps)   overflow
=====  ==========================================================  ===============  =========
a1     one fence a unit, each ingress in its port's column         -1,959 / -11.6M  not run
a2     ingress queue control in a full-width switch strip          -936 / -6.6M     not run
a3     one central control fence for both switches and the         -157 / -138k     304,529
       ingress control, 45% full
a4     a3 with the SRAM pairs packed toward the middle             -155 / -69k      276,621
a5     a4 with the ports' single-bit output flops fenced by pins   -181 / -234k     286,250
=====  ==========================================================  ===============  =========

a4 is kept. Per-port columns failed because the loop of queue control, the four oldest-first
selectors and the head and next register loads crossed the tile up to three times in one
cycle; a central fence keeps that loop together. Overflow counts gcell edges over capacity in
a trial global route (11.4% of the die for a4), worst where the port buses enter the control
fence under the SRAM row. The north band is 127.4 um tall against the 145 um that the
specification derives for two 352-bit paths a port, so the band must grow or the bank shrink.

Run a3 in detail. WNS at SS -157.2 ps, TNS -137,805 ps, 3,169 failing endpoints, hold
-11.1 ps before repair. The north band holds 26.8% of its area in cells, the south band
9.5%; the control fence (request and response switches) is at 56.5%. SLVT is 22.2% of the
cells. The worst paths now run from an ingress buffer's read state (``head_reading``)
through the request switch's list logic to another ingress's SRAM read address, and from the
rst_n input through the reset synchronizer's test-mode multiplexer. In a4 the worst paths are
RTL depth: ``rsp_done_valid`` straight into the response allocator (-155 ps, 18 levels,
about 530 um), the ingress list update's two chained 64-way lookups (-112 ps), the grant to
head and next register load (-105 ps), and the SRAM refill address chosen from this cycle's
grants of all four banks (-84 to -157 ps, about 600 ps of logic). The RTL must register the
refill address and the completion report ahead of the allocator. The tile stays open in the
pending list.

Not run: the tile's clock tree, routing and sign-off. Picture: pictures/tile_placed.png.

Placement with the pipelined top RTL
------------------------------------

The top RTL of ``0e93812`` starts each grant, the head register loads, the SRAM read address and
the response match from registers (AMU tile design review, row 22), and the floorplan of
``6610125`` takes a north band of 165 um at 1.6:1 (die 647.952 x 404.970 um, edge margins of
44.1 um). Synthesis gives 73,639 cells and 23,998 flops. After placement:

=======================  =================  ================
figure                   SRAMs packed (a4)  pipelined RTL
=======================  =================  ================
setup WNS / TNS at SS    -155.2 / -69,243   +12.1 / 0 ps
failing endpoints        2,428              0
hold WNS at SS, ideal    -11.2              -11.2 ps
north band cells         26.8%              17.5%
control fence            56.5%              50.2%
SLVT share of cells      22.2%              26.6%
=======================  =================  ================

The worst paths left run from a bank's ``rsp_valid`` pin into the response crossbar register
(+12.1 ps, 19 levels) and through the ingress list update (+13.1 ps, 14 levels), and the
reset input reaches the response switch's port registers with +84.5 ps. The hold misses are
those of ideal clocks and are repaired after the tree. The trial global route of this
placement was not run again before the clock tree.
