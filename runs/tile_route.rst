Tile clock tree, routing and GDS
================================

The first routed tile, built by ``make layout-tile`` from the placement of ``runs/tile_place.rst``
(RTL of ``0e93812``) with the flow of commit ``f83234c``. All figures below are from that run:
slack at SS with the SDC's derates and uncertainty, hold at SS and FF, the stage's own report
files under ``build/tile/pnr/reports/``.

Clock tree (``4_cts``)
----------------------

The first tree, without a bound on the distance between buffers, had latencies of 514 to 827 ps
and a skew of 313 ps as the tree builder built it. Its trunks to the north band ran up to 250 um
between buffers. On the global routes these wires came out 20 to 70 ps slower each than the
estimate on the placement, so the registers that stood within 120 ps of each other at SS spread
over 280 ps and hold at FF missed by 191.8 ps on 9,075 ends. Repair on those global routes then
buffered 670,000 nets (``repair_design``), asked for more than the rows hold and stopped at the
buffer limit of hold repair.

With a buffer at least every 60 um of trunk the tree builder gave latencies of 773 to 1,011 ps
and a skew of 238 ps, and after the flow's own balance and the repair of the tree stage:

==========  ===========  ===========  ============  ===========
corner      setup WNS    setup TNS    hold WNS      hold TNS
==========  ===========  ===========  ============  ===========
SS          -200.1       -106,870     +2.0          0
FF          +60.5        0            +0.9          0
==========  ===========  ===========  ============  ===========

The worst ends are the enables of clock gates that take a port's input in the same cycle
(``rsp0_ready`` to ``u_response_switch.u_gate_sample``, ``req0_valid`` to
``u_ingress0.u_gate_control``): the gate is clocked about 300 ps ahead of its registers, so its
enable has 70 ps after the port's 375 ps budget. An option of the tree builder that copies clock
gates towards their registers changed nothing in a trial.

Global route and repair (``5_groute``)
--------------------------------------

=========================  ===========  ===========  ===========  ===========  ========
point                      setup WNS    setup TNS    hold SS      hold FF      ends
=========================  ===========  ===========  ===========  ===========  ========
global route, as built     -288.5       -260,527     -52.2        -99.1        3,717 h
branches and banks         -331.0       -624,566     -119.7       -145.4       4,751 h
balanced again
after repair               -277.9       -427,118     -50.8        -115.5       2,980 h
=========================  ===========  ===========  ===========  ===========  ========

Balancing on the routes brought the registers from 887-1,167 ps to 983-1,190 ps at SS, and the
banks from 117 to 150 ps ahead of the top registers that talk to them to between 32 ps ahead and
8 ps behind (``global_route_balance.txt``). A first version of the bank extension put its
buffers at the bank's clock pin and took 20 ps a buffer; the buffers were legalized away from the
pin, the banks overshot to 46 to 129 ps late, and setup fell to -432.8 ps. The extension now
stands beside the chain's last buffer and takes the delay that its first round gave.

The global route ended with 13,815 tracks over the adjusted capacity on 12,467 gcell edges,
none short of free tracks; 9% of the die asked for more than detailed routing was expected to
fill, worst at (438.9, 363.7) um, the SRAM row of port 2. Hold repair met the packed rows there
(1,120 fixes wanted cells where none were free).

Detailed route (``6_route``, ``6_1_route``)
-------------------------------------------

The first call, twelve iterations on eight threads, took 19 minutes and left 171 violations:
55 end-of-line keep-outs, 50 shorts, 22 end-of-line spacings, 17 dead ends and a few cut and
corner spacings, 117 of them in the 50 um square at (400, 350) um, the SRAM row and pins of
port 2. The second call went on from those wires and ended with none after 14 minutes. An
earlier trial route of the tree without the 60 um bound and without the balance on the routes
stayed near 1,000 violations from its seventh iteration to its fourteenth and was stopped.

Finish and GDS
--------------

``final`` (extracted with the kit's rules, both corners reading the same parasitics):

==========  ===========  ===========  ============  ===========
corner      setup WNS    setup TNS    hold WNS      hold TNS
==========  ===========  ===========  ============  ===========
SS          -364.6       -486,803     -167.7        -61,740
FF          +78.1        0            -64.5         -58,806
==========  ===========  ===========  ============  ===========

4,831 setup and 3,637 hold ends miss. Design area 133,259 um2 at 51% of the core, of which
106,172 um2 are the 24 SRAMs and the four banks; standard cells about 27,090 um2. The GDS is
755 MB, with the bank's own GDS as the cell ``amu_bank``.

The worst setup paths run from the banks' response outputs (``u_bank1/rsp_flit[90]``,
``u_bank2/rsp_valid``) to the response switch's output registers, 16 to 25 levels. The worst
hold ends are the scan inputs of the banks (``scan_in[91]`` and ``scan_in[80]`` to ``u_bank2``).
Both follow from the clock: on the extracted routes the banks' registers come 82 to 117 ps after
the top registers that talk to them (``make clocks-tile``, ``clocks_final_ss.txt``), where the
estimate on the global routes had them 8 to 32 ps ahead. The top registers spread over 200 ps
at SS (792 to 992 ps), the port registers over 162 ps, the SRAMs over 250 ps.

Project checks on the routed tile
---------------------------------

``make check-tile-layout``: the floorplan and placed stages pass. On the routed stage 23 of 24
items pass; ``utilization_fences`` fails with ``pass_column_west`` at 70.2% against 70.0%, and the
SLVT check fails with 38.8% of 191,111 cells by count (30.9% by area) against 35%. Scan: 32
chains of at most 776 flops, on their partitions and ports.

``make flat-timing`` on the routed tile and banks (``runs/flat_timing.rst``): every session
fails. SS ``func``: setup -360.1 ps on 5,772 ends, hold -128.1 ps on 1,118; FF ``func``: hold
-56.3 ps on 2,390; FF ``shift``: hold -144.7 ps. The bank views agree with the flat banks
within 15 ps on the ``func`` setup paths across the bank ports.

Second routed tile
==================

Built by ``make layout-tile`` with the flow of commit ``7f624db`` (RTL of ``0e93812``, same
synthesized netlist), from the floorplan on. Its changes against the first: the reset bypass
OA222 cells rewritten to OA22 at the floorplan (design review row 24), a tree built for balance
alone with clock gates free to be copied (row 29), the grid built again after the tree with
short straps at the rail ends (row 27), SLVT cells with slack returned to LVT after hold repair
(row 28), and a second detailed-route call that routes the nets of leftover violations again.
Two trials led to it. The first, with the tree change and the reset rewrite, left 3 shorts after
the second detailed-route call (M5 to M7 in the SRAM row of port 2), so extraction refused it;
its global-route figures are in the table of ``runs/runs.rst``. The second, with M5 and M6
straps every 2.7 um from the grid stage on, moved the placement, and its tree then missed hold
on 6,679 ends and stopped at the hold repair's buffer limit; so the grid now changes only after
the tree. The placement and tree of the layout below are those of the first trial.

==================  ===========  ===========  ============  ===========  ==========
stage               setup WNS    setup TNS    hold SS       hold FF      ends
==================  ===========  ===========  ============  ===========  ==========
tree (``4_cts``)    -138.1       -30,197      +2.1          +2.0         1,081 s
global route, as    -292.6       -254,127     -52.4         -34.4        4,255 s,
built                                                                    440 h
after repair and    -208.0       -89,433      +2.3          -6.8         2,325 s,
Vt recovery                                                              191 h
final, extracted    -173.0       -58,389      -34.4         -18.8        1,663 s,
                                                                         26 h
==================  ===========  ===========  ============  ===========  ==========

The tree reaches the registers after 549 to 800 ps as built; on the extracted layout after 567
to 777 ps at SS and 346 to 497 ps at FF (``make clocks-tile``). The banks come 20 to 66 ps after
the top registers that talk to them at SS and -8 to +21 ps at FF, against 82 to 117 ps late at
SS on the first tile. The global route left 6,208 tracks over the adjusted capacity on 5,723
gcell edges, none short of free tracks (13,815 on the first tile). The Vt recovery took the
SLVT share from 38.5% to 31.7% of cells on the global routes (``global_route_vt.txt``), with
setup WNS unchanged. The first detailed-route call ended with no violation after 19 minutes, so
the second had nothing to do. Design area 132,122 um2 at 51% of the core.

The worst setup ends at SS: the enable of the response switch's ``u_gate_valid`` copies from
``output_valid`` (-173.0 ps, 15 levels), the SRAM read addresses of ports 1 and 2 from the
request switch's ``bank_credit`` (-159.1 ps, 23 levels) and the enable of ``u_gate_sample`` from
``rsp0_ready`` (-144.9 ps, 6 levels). The two clock-gate enables are clocked 300 to 440 ps
ahead of their registers (design review row 25); the SRAM address path is logic depth.

Project checks on the second routed tile: ``make check-tile-layout`` passes all 24 items of the
routed stage, the fences at most 70%, with 55,693 SLVT cells of 177,508 (31.4%, 23.9% of area);
``make ir-tile`` reads 1.459% on VDD and 1.510% on VSS against 2% (10.2 and 10.6 mV, the banks
at 180.6 mW each from the bank's sign-off run); ``make scan-sim-tile`` shifts through all 112
chains (82,882 flops, longest 776).

Third routed tile: ECO on the routed database
=============================================

Built by ``make layout-tile`` with the flow of commit ``7efe286`` (stage ``6_2_eco``,
``flow/tile/eco.tcl``), from the second tile's routed database
(``6_1_route``); the stages before it are the second tile's. The round works on the extraction
of the routed wires and aims at the faults that the sign-off checks of the second tile found
and the stages before routing cannot mend (``runs/tile_signoff_2.rst``):

- Port buffers: 51 ports met a cell other than a buffer or inverter (ten APB inputs, presetn,
  two ready outputs and the scan outputs that the chains' last flops drive straight). Each got a
  BUFx4 beside its pin, the port keeping its net.
- Slew: 155 pins over 0.32 ns at SS on 101 nets. Long wires from scan flops, small inverters and
  hold buffers' drivers got a repeater half-way between the driver and each load over the limit
  (114), and five test-enable nets of copied clock gates a buffer for each group of six loads.
  A second round on the extraction of the first round's wires mended 11 of the 14 pins that were
  left. One clock net (the gated clock of the response switch's ``u_gate_valid``, 248 um from
  the gate to its first buffer at 0.390 ns) is left to the tree.
- Hold: repaired in function mode and again under the shift mode's test controls, with input
  delays on ``rst_n`` and ``presetn``, which the function SDC leaves untimed at the synchronizers
  (``rst_n`` into ``u_reset_sync.stage1`` read -71.7 ps at SS), with every standing cell locked.

Three tries led to the stage. The layout tool's electrical repair on its own estimate of the
wires found 6,371 slew misses and added 30,000 cells, and the stage now stops above 3,000 (it
is not used). A plain incremental global route after the edits rerouted 6,570 nets, because hold
repair had moved 3,625 standing cells (the SRAMs' tie cells among them), and the detailed route
went from 162,000 markers to 33,000 and back to 181,000 in eight iterations; it was stopped. A
repeater at the centre of all loads fell back beside drivers whose loads lie on both sides, and
mended nothing on those nets. The stage as committed adds 231 cells, routes in the tool's own
ECO session with no router violation after either round, and took 724 s on eight threads.

==================  ===========  ===========  ============  ===========  ==========
point               setup WNS    setup TNS    hold SS       hold FF      ends
==================  ===========  ===========  ============  ===========  ==========
before (extracted)  -173.0       -58,389      -34.4         -18.8        1,663 s,
                                                                         26 h
shift, before       -173.0       -57,942      -71.7         -58.1        6 h
hold repair
final, extracted    -172.8       -58,798      +3.4          -0.0         1,691 s,
                                                                         1 h
==================  ===========  ===========  ============  ===========  ==========

Pins over the slew limit at SS in the flow's own report fell from 155 to 1. Setup is unchanged:
its causes (design review row 25 and the SRAM address depth) are not touched by this round.
Picture of the third tile: pictures/tile_routed.png.

Project checks on the third tile (same commit): ``make check-tile-layout`` passes all 24 items
of the routed stage, with 55,693 SLVT cells of 177,739 (23.8% of area); ``make ir-tile`` reads
1.459% on VDD and 1.509% on VSS against 2%; ``make scan-sim-tile`` shifts through all 112
chains (82,882 flops, longest 776), the scan outputs now through their port buffers. The tree
reaches the registers after 567 to 777 ps at SS and 346 to 497 ps at FF (``make clocks-tile``);
the banks come 20 to 66 ps after the top registers at SS, as on the second tile.

Flat timing (``make flat-timing``) still fails in all four sessions, with every net annotated:

==========  ===========  ===========  ===========  ==============
session     setup WNS    hold WNS     hold ends    hold with views
==========  ===========  ===========  ===========  ==============
SS func     -185.1       -31.0        288          +3.4
SS shift    met          -27.8        236          +3.4
FF func     met          -14.9        165          -0.0
FF shift    met          -13.1        103          -0.5
==========  ===========  ===========  ===========  ==============

The worst flat hold misses are at the response outputs, whose output delays the SDC's budget
helper refers to a register clock: read flat, that reference falls on a register inside
``u_bank0``, whose clock comes later than the top registers', and with the bank's views it falls
on a top register. Every path across a bank port meets hold flat (+16.3 ps at FF, +40.3 ps at
SS). Setup across the bank ports misses by 107.9 ps at SS (``u_assembly.output_valid`` of
``u_bank2`` into the response switch).

Fourth routed tile: timing repair and reroute on the routed database
====================================================================

Built by ``make layout-tile`` with the flow of commit ``2ea3691``, from the third tile's routed
database (``6_1_route``); the ECO stage ``6_2_eco`` ran again unchanged in function, and two
stages follow it (``runs/tile_signoff_4.rst`` holds the sign-off checks that led to them):

- ``6_3_timing`` (``flow/tile/timing_eco.tcl``) repairs setup, hold and limits in rounds on the
  extracted wires with the layout tool's routed-timing repair, each round routed, extracted
  again and undone if it loses; hold at a margin of 10 ps, because the sign-off read the fast
  corner's hold up to 12 ps worse than the flow on the third tile. Hold in shift mode is
  repaired again as in the ECO stage, and then the pins left over the slew limit are mended on
  a new extraction, with a clock buffer half-way on a gated clock whose first buffer is over
  the limit.
- ``6_4_reroute`` (``flow/tile/reroute.tcl``) takes the wires off the 574 nets that the
  sign-off's routing check marked on the third tile (``flow/tile/reroute_nets.txt``, written by
  ``scripts/marker_nets.py`` from the check's first pass) and routes them again. On the fourth
  tile the check kept none of its first pass's markers, so this stage may be needless; it stays
  until a layout without it has been checked.

A first try of the routed-timing repair with its electrical repair on judged 16,128 pins at or
over the limits on its own margins (against 1 pin at sign-off) and inserted 10,811 buffers,
which took the wires off 21,735 nets; it was stopped, and the stage leaves that repair out.

=======================  ===========  ===========  ===========  ===========  =============
point (flow, extracted)  setup WNS    setup TNS    hold SS      hold FF      ends
=======================  ===========  ===========  ===========  ===========  =============
third tile, final        -172.8       -58,798      +3.4         -0.0         1,691 s, 1 h
after the rounds         -172.7       -62,847      +15.5        +5.2         1,771 s, 0 h
shift, before repair     -172.7       -62,509      +9.3         -0.3         1 h
after the limits round   -159.4       -58,797      +15.4        +5.2         1,693 s, 0 h
final (after reroute)    -160.4       -58,925      +15.4        +5.1         1,701 s, 0 h
=======================  ===========  ===========  ===========  ===========  =============

- Setup. The rounds gained nothing on setup: the first was undone (most of its cells did not
  route), and the repairs of the fifth changed nothing; the kept rounds added 580 hold buffers,
  and the shift and limits rounds 12 more. The clock buffer half-way on the response switch's
  gated clock ``u_gate_valid`` brought that branch's first buffer (0.390 ns of input slew at SS
  in the flow's report before) within the limit, and setup from -172.7 to -159.4 ps, since the
  worst path is launched from that branch.
- Hold. The flow reads +5.1 ps at FF and +15.4 ps at SS in function; shift repair took FF hold
  from -0.3 to +5.2 ps.
- Slew. The flow's final report names one pin over the limit at SS, the input of a hold buffer
  at 321.05 ps against 320 ps (``hold448604/A``), which the reroute left; the limits round had
  left none.
- Routing. 574 nets rerouted with no router violation (734 s). The stage took 756 s and added
  594 cells; the reroute 734 s, both on eight threads.

The tree reaches the registers after 567 to 739 ps at SS (``make clocks-tile``); the banks come
20 to 66 ps after the top registers at SS, as on the third tile. Picture of the fourth tile:
pictures/tile_routed.png.

Fifth layout: a tree that holds on a changed netlist
====================================================

Two RTL changes were laid out first, each from synthesis with ``make global-route-tile`` and on
to detailed routing, in build folders of their own; the design review's row 30 gives their
reasons.

Response crossbar steered by the grant record (``a9131a3``)
-----------------------------------------------------------

Synthesis gave 73,584 cells, and placement -8.6 ps (3 ends) with ideal clocks, the worst a
bank's flit across the tile into port 0's output register. The tree stage of the flow as it
stood then failed:

=====================================  ====================  ==========================  =========
tree stage                             registers at SS (ps)  hold repair                 outcome
=====================================  ====================  ==========================  =========
as before (60 um, median balance)      907 to 1,119 (tree)   47,487 buffers, 9,755 ends  RSZ-0060
root chain added                       same                  9,662 ends left             RSZ-0060
buffers every 100 um                   624 to 836            46,593 buffers, 8,317 ends  RSZ-0060
and balance at the 85th percentile     776 to 909            30,034 buffers              met
=====================================  ====================  ==========================  =========

The tree builder had put its root 510 um from the clock port (a slew of 729 ps on the port's
wire), with one branch running down the middle channel to the south band's pass and APB
registers and back. With buffers every 100 um the root stands 243 um from the port. The balance
then left 5,300 gated registers (the ingress link registers, 1,024 a port, and the crossbar
registers) 150 ps after the median that it aimed at, since it can only delay branches; hold
repair met the scan and data paths into them with a buffer each 10 to 20 ps and ran out.
Raising the late gates several levels at once put 275 clock gates on the tree's upper nets and
took the latency to 3.7 ns, so it was dropped. Aimed at the 85th percentile, the balance
delayed two upper branches and brought the registers within 133 ps.

At global route this netlist reached -172.9 ps (TNS -154,063 ps, 2,675 ends) and hold -4.7 ps
at FF. The detailed route left 161 violations and its second call none; the ECO stage's
incremental global route then overflowed by 19,380 on 5,298 nets, its detailed route stopped
at 25,242 violations, and its two rounds of taking the marked nets' wires off, while the router
rested, left 147,702. The run was stopped, and the change taken back (``6f69c66``).

With the request path from registers
------------------------------------

A second trial added a request path that chose each refill read from the ingress's own
registers and loaded the crossbar registers from the head registers only (64,941 cells). It
reached +28.4 ps at placement, -37.9 ps after the tree (18,704 hold buffers) and -103.2 ps (TNS
-32,003 ps, 1,423 ends) at global route. Its detailed route left 1,782 violations after twelve
iterations and 2,013 after the second call, and the router rested; the rounds of rerouting then
took the count to 22,377. Most lay at the pass columns of the north band near x = 431 and 207
um, y = 350 to 380 um, on horizontal layers crossed by repeaters of the response flits, where
the global route had asked for up to 143% of what detailed routing can fill. The trial is not
part of this revision: it needs room at the pass columns first.

Both stages that take the wires off marked nets now do so only with at most 300 violations
left.

Frozen RTL on the new tree
--------------------------

The RTL of ``0e93812`` with the flow of this section, from synthesis (the placement is the
second tile's):

==============================  ===========  ===========  ===========  ===========  ==========
point (flow)                    setup WNS    setup TNS    hold SS      hold FF      ends
==============================  ===========  ===========  ===========  ===========  ==========
second tile, tree               -138.1       -30,197      n/a          +2.0         n/a
fifth, tree                     -60.6        -8,979       +4.5         +1.7         n/a
second tile, global route       -208.0       -89,433      n/a          -6.8         n/a
fifth, global route             -168.2       -42,940      +3.4         -7.2         1,420 s, 4 h
==============================  ===========  ===========  ===========  ===========  ==========

The tree stage put the registers within 576 to 682 ps after the balance (the root stood near the
port, so no chain was needed) and added 17,141 hold buffers. At global route 3,599 gcell edges
exceed the adjusted capacity by 3,867 tracks, all with free tracks, against 6,208 on the second
tile; the SLVT share is 30.5%.

The detailed route left 19 violations after twelve iterations, the second call 13, and the two
rounds of routing the marked nets afresh 17 and then 21: 15 shorts on M2, 4 end-of-line
keep-outs and 2 end-of-line spacings, all at the pass columns of the north band (x = 206 and
440 um, y = 363 um), between repeaters that lie a few tracks apart. The ECO stage's extraction
refused the layout (RCX-0577, 29 faults), and the run stopped there. A diagnostic that moved the
441 cells within 1 um of the markers by two sites and routed their 821 nets again went to 700
violations and was stopped. The fourth tile, on the earlier tree, had routed clean at this
stage (``route_again.txt``: 0).

What the runs decided:

- The earlier tree stays in the default flow (``2081e4b``), since its layouts route clean; the
  new tree gains about 40 ps at global route and is held back until the pass columns have more
  room. No fifth routed tile exists, and the fourth stays the tile's best layout.
- The stage that routes marked nets again after the second call does so only with at most 300
  violations left (``01ba36c``), as does the ECO stages' routing procedure, which the ECO and
  timing stages now share (``6f69c66``, ``195b0e9``).
- The response crossbar change is taken back, and the request path change is held back until
  the same congestion is cleared (design review, row 30).

The flow of this revision on the fourth tile
--------------------------------------------

The ECO and timing stages, with their routing now in one shared procedure, were run again on
the fourth tile's detailed route (``6_1_route``) in a build of their own. A first try of the
timing stage with a shift-mode hold margin of 20 ps, meant for the reset port's 5.1 ps at FF
that the sign-off reads and the flow does not, found 12,574 ends within that margin and stopped
at its buffer limit (RSZ-0060) after 3,880 buffers; the margin went back to 10 ps
(``bb4bb3c``). With it, both stages' reports (``eco.txt``, ``timing_eco.txt``,
``timing_eco_after.txt``) equal the fourth tile's line for line, apart from the new lines that
count the first call's violations (0 in each), so the shared procedure changes nothing on that
layout. The reroute, finish and GDS stages followed, and the final DEF is the fourth tile's,
byte for byte, as is the final corner report.

Fourth tile with hold pads
--------------------------

The sign-off's fast-corner sessions on the fourth tile, rebuilt from a clean checkout at
``dbf4f70`` (``runs/tile_signoff_6.rst``), found hold missed on 7 ends in ``func`` and 8 in
``shift``: the request switch's bank registers fed from the list slots (-0.9 ps at worst) in
both modes, and ``rst_n`` into ``u_reset_sync.stage1`` (-5.1 ps) in ``shift``. The timing
stage's hold repair works at a 10 ps margin but only on ends that miss, and the flow, with both
corners in one session, read these ends at +10.1 to +11.2 ps and the reset at +9.8 ps, so it
never touched them. A global margin of 20 ps had found 12,574 ends within it (previous
section), so a stage after the reroute, ``6_5_hold`` (``flow/tile/hold_pad.tcl``), pads only
the listed ends (``flow/tile/hold_ends.txt``, written by ``scripts/hold_ends.py`` from the
sessions' ``sta.tsv``), each with a ``BUFx2_ASAP7_75t_L`` ahead of the first load pin of a
short path, so that the ingress SRAM data into the same registers keeps its delay.

==================================  ======  ====================  ==========================
stage version                       pads    flow, FF, listed      sign-off, FF, ``func``
                                            ends (ps)
==================================  ======  ====================  ==========================
none (fourth tile)                  0       +9.8 to +11.2         -0.9 ps, 7 ends
shortest path of each end, 15 ps    8       +19.2 to +22.6        -0.055 ps, 1 end
every path under 20 ps              25      +20.0 to +28.3        see below
==================================  ======  ====================  ==========================

The first version padded the shortest path of each end. The sign-off's ``func`` FF session then
read the padded paths at +4.1 to +4.4 ps, so a pad that the flow reads as 10 ps gained about 5 ps
there, and ``u_request_switch.g_bank[2].flit[282]`` missed by 0.055 ps from another list slot
(port 1's) that had not been padded; that run was stopped once this was read. The second pads
every path into a listed end that the flow reads under 20 ps: 24 buffers in a first round and
one more on the reset in a second, routed with no router violation (``hold_pad.txt``). The
flow's corners stay as on the fourth tile (setup -160.4 ps at SS, hold +5.1 ps at FF), setup at
the padded ends is unchanged, and the tile's floorplan, SLVT and scan checks pass on it.

Clock stage
-----------

The sign-off's clock check of the fourth tile (``runs/tile_signoff_6.rst``) missed on two
items. The register of ``rsp0_valid``, ``u_response_switch.output_valid[0]``, was clocked
116.2 ps after the mean of the ``clk`` port registers at SS, against 41.65 ps, and two clock pins
of the request switch's list slots read 60.97 ps of slew at TT, against 60 ps. Read on the
hold-padded tile with the flow's extraction at SS:

- The register is the only load of the response switch's clock gate ``u_gate_valid``, an
  ``ICGx2`` at (285.6, 244.1) um, which clocks it from the register tree's leaf at 490.5 ps.
  The gated clock leaves the gate with 137.6 ps of slew, reaches the buffer that the timing
  stage put half-way for slew (``buf552022``, 618.7 ps at its output), and then runs through
  four buffers of the tree builder that stand beside the register at (177.7, 367.2) um, each
  with one load: 81.7 ps of clock for no fanout, and 717.5 ps at the register against a mean
  of 605.7 ps.
- The nine slot registers of one leaf (``clknet_leaf_8_u_request_switch__12800_``, port 2,
  list 3) hang on a ``BUFx8``; the four furthest read 74.6 to 76.1 ps at SS and 59.5 to
  61.3 ps at TT. Their hold margin at FF is 19.6 ps or more and their setup margin at SS 159 ps
  or more, so an earlier edge there costs nothing.

A stage after the hold pads, ``6_6_clock`` (``flow/tile/clock_eco.tcl``), takes the chain of
one-load tree buffers off the clock of each ``clk`` port register more than 30 ps after the
mean, sizes up the clock gate that then drives it alone to ``ICGx4``, and sizes up the driver of
each leaf with a register clock pin over 68 ps at SS by one step. On the hold-padded tile it
removed the four buffers, sized the gate and sized the leaf driver to ``BUFx12f``; the ECO
session routed 29 nets with no router violation (``clock_eco.txt``):

============================================  ===============  ===============
flow figure (SS unless named)                 before           after
============================================  ===============  ===============
``rsp0_valid`` register clock                 717.5 ps         607.6 ps
port registers from the mean, worst           111.8 ps         38.5 ps
clock pins over 68 ps                         4                0
leaf's worst clock pin at SS, at TT           76.1, 61.3 ps    61.7, under 55 ps
setup into the register, out to the port      115.6, 16.1 ps   30.1, 115.3 ps
setup WNS, hold WNS at FF                     -160.4, +5.1 ps  -160.4, +5.1 ps
============================================  ===============  ===============

The stage ran first from a copy of the hold-padded database, and then in a whole rebuild of the
tile with ``make layout-tile`` at ``90ec800`` (43 minutes of stages, the 6_6_clock stage 25 s),
whose final DEF equals the copy's byte for byte. The two GDS files, compared record by record,
differ only in the dates of the library and of its 223 cells.

On the rebuilt tile the project's floorplan checks pass at each stage, SLVT is 31.2% of 178,354
cells, a shift runs through all 112 chains (82,882 flops, longest 776), and the IR estimate reads
1.459% of VDD and 1.509% of VSS, all as before the stage. The sign-off's runs on this layout are
in ``runs/tile_signoff_7.rst``, flat timing in ``runs/flat_timing.rst``.
Picture of the tile with the clock stage: pictures/tile_routed.png.
