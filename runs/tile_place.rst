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

Second run, fenced units. WNS at SS -157.2 ps, TNS -137,805 ps, 3,169 failing endpoints,
hold -11.1 ps before repair. The north band holds 26.8% of its area in cells, the south band
9.5%; the control fence (request and response switches) is at 56.5%. SLVT is 22.2% of the
cells. The worst paths now run from an ingress buffer's read state (``head_reading``)
through the request switch's list logic to another ingress's SRAM read address, and from the
rst_n input through the reset synchronizer's test-mode multiplexer. The tile is still 115 ps
from the 5% target, which stays open in the pending list.

Not run: the tile's clock tree, routing and sign-off. Picture: pictures/tile_placed.png.
