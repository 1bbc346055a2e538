Bank placement and routing
==========================

The bank was placed at full size on the floorplan of ``flow/bank/floorplan.tcl``: a core of
130.0 x 191.2 um (1.47:1) derived from the synthesized area at 56% starting utilization
(4,822 um2 of macros and 9,096 um2 of cells counted as scan flops, over 0.56), the lane
SRAMs in two columns facing the centre, the queue SRAMs in a row under the north edge.

First run. On an earlier bank RTL the worst placed path missed by 98.3 ps: from a lane's
result queue head through the column arbiter into the completion queue slot, 35 to 39 logic
levels. The RTL was pipelined there (the result queue's head became a register, and the
completion report a queue of its own).

Second run. With that RTL placement met setup at SS with +52.5 ps. The ten worst endpoints
were eight lane forward-to-ALU loops (``l2_match_*`` and ``l3_new`` to ``l3_new``) and one path
inside the assembly's free list. In the worst one about 370 ps is the forward multiplexer
and a ripple of seven LVT full-adder cells (about 48 ps each), so a faster adder mapping is
the next lever if margin is needed.

Routed. The clock tree hangs the SRAM clock pins on the register tree; insertion delay is
about 310 ps at the SRAMs and 276 ps mean at the registers at SS. Global routing found no
overflow (25.2% of the tracks used, 1.7% of the die above 100% of what detailed routing can
fill), and detailed routing ended with 0 markers. Final setup +23.4 ps at SS and hold +4.3 ps
at FF by the flow's own timing; sign-off read +29.0 and +3.8 ps (bank_signoff_1.rst).

Picture of the routed bank: pictures/bank_routed.png.
