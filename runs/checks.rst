Project checks
==============

The sign-off command does not measure utilization, channel widths, pin edges, the tile's aspect
band, macro orientation, routing layers, the SLVT share, scan chains, the four-state reset or
the testbench's latency and acceptance figures. The project's own checks hold them, each
failing its make target when a target is missed or when the check cannot run (a missing
database or report, a crash, a time-out or a line that cannot be read). The numbers stand once
in each level's targets file, ``flow/bank/targets.tcl`` and ``flow/tile/targets.tcl``, and the
make targets are in ``tools/checks.mk``.

==========================  ====================================================================
target                      what it runs
==========================  ====================================================================
``check-bank-layout``       the floorplan check on the bank's floorplan and routed DEF, and the
                            SLVT share of the routed netlist
``check-tile-layout``       the floorplan check on the tile's floorplan, placed and routed DEF,
                            and the SLVT share of the routed netlist
``scan-sim-tile``           a scan shift simulation of every tile chain, the banks' chains
                            through ``u_bank0`` to ``u_bank3`` included
``reset-check-bank``,       the four-state reset check on the RTL and on the synthesized
``reset-check-tile``        netlists
``check-bench-figures``     a sign-off bench run of the tile and its ``FIGURE`` lines
``ir-tile``                 the static IR drop estimate of the routed tile, which stands in for
                            the sign-off's ``ir`` check (see below)
``checks``                  all of the above, each failure reported
==========================  ====================================================================

Decisions
---------

- Utilization is held at the start as the specification gives it: the bank at 56% of its core
  (within 2 points), and the tile's control fence at 45% and its pass stage columns at 50%, the
  figures that the tile floorplan sizes them for. The other fences and the bands have no
  starting figure. On every stage every region must stay at or under 70%, which leaves sites
  for the ECO cells (300 in the bank, 200 at the top) and for the router. The bank row of the
  tile must hold no standard cell at all.
- A plain channel is a gap between two facing macros, with no third macro between them, that is
  not mostly covered by rows free of hard blockages. Every plain channel and every gap between
  two banks must be at most 12 um. Wider gaps that hold rows are placement area.
- Pin edges. Every port must match one edge pattern. The bank's ``spare_out`` is held to the
  south edge with the scan, clock and reset pins, since its only load is the top's APB status
  in the south band. At the tile, port p's pins must lie within bank p's width, bit i of a
  pass-through bus must leave at the height at which it enters, and each bank's scan bits must
  stand below that bank.
- The bank may be mirrored about the vertical axis only (R0 or MY), so that its request and
  response pins stay on the north edge. Every other macro's pins face the die's middle or a
  macro across a channel whose pins face back.
- The SLVT limit of the requirements is "at most 35% of cells", so the check holds the share of
  the standard-cell count. Tap, fill, decap and end-cap cells are not counted. The area share is
  printed beside it. Each level is held on its own cells, since the banks are macros at the
  tile.
- Scan chains are traced from the scan_in port through SI and QN and through any buffer or
  inverter. The tile's own chains are bits 0 to 31, bit 31 on ``pclk`` and the rest on
  ``clk``, and bit 32 + 20 b + c must reach chain c of ``u_bank<b>`` and return from it.
- The bank's reset check holds ``rst_n`` low for 19 clock edges, because the bank sees the top's
  synchronized reset, which is one cycle shorter than the 20 cycles at the tile pin (AMU tile
  plan, section Resets). The tile holds ``rst_n`` for 20 ``clk`` edges and at least 3 ``pclk``
  edges, and ``presetn`` for 4 ``pclk`` edges, both from time zero (AMU tile interface,
  section Resets).
- Control outputs for the reset check: the bank's ``req_ready``, ``req_credit``,
  ``rsp_done_valid`` and ``rsp_valid``, and the tile's ``req<p>_ready``, ``req<p>_credit``,
  ``rsp<q>_valid``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. Data inputs stay
  unknown through the run, the handshake inputs are held low, and the tile's ``rsp<q>_ready``
  rises two cycles after the core reset ends, as the mesh stop's would. Every control output is
  sampled in each of 64 core cycles after both resets have ended.
- The tile's scan shift runs 1,100 cycles. A chain of up to 1,000 flops is measured, so one over
  the 900 limit is reported as over-long, and a longer one as broken.

Results on the current databases
--------------------------------

The databases were being rebuilt while the checks ran, so each figure belongs to the file of
that moment. The tile's routed rows come from the first routed tile (``runs/tile_route.rst``,
flow of ``f83234c``) unless marked as the second layout (flow of ``7f624db``).

================================  ===========================================  ===============
check                             figure                                       result
================================  ===========================================  ===============
bank floorplan                    56.25% of the core, 1.466:1, 5 plain         pass
                                  channels of 9.234 um, 700 pins on their
                                  edges, 18 macros facing in
bank routed DEF                   63.72% of the core, wires on M1 to M6 only,  pass
                                  20 chains of 736 and 737 flops, one clock
bank routed netlist, SLVT         8,318 of 69,874 cells, 11.9% (8.9% of area)  pass
tile floorplan                    control fence 45.10%, stage columns 48.68%,  pass
                                  615.952 x 384.970 um, 1.6000, bank channels
                                  11.994 um, SRAM channels up to 4.0 um
tile placed DEF                   fences up to 55.9% (control), north band     pass
                                  22.1%, south band 9.1%, no cell in the bank
                                  row, 32 chains up to 774 flops, chain 31 of
                                  44 ``pclk`` flops
tile routed DEF                   23 of 24 items: ``pass_column_west`` at      fail
                                  70.2% against 70%; wires on M1 to M7 only,
                                  32 chains up to 776 flops on their ports
tile routed netlist, SLVT         74,156 of 191,111 cells, 38.8% (30.9% of     fail
                                  area), against 35%
tile scan shift (routed tile      112 chains, 82,882 flops, longest 776,       pass
and bank)                         about 16 minutes
tile routed DEF, second layout    24 of 24 items, fences at most 70%, wires    pass
                                  on M1 to M7 only, 32 chains up to 776 flops
tile routed netlist, SLVT,        55,693 of 177,508 cells, 31.4% (23.9% of     pass
second layout                     area)
tile static IR drop, first        VDD 2.455% (17.2 mV), VSS 2.789% (19.5 mV)   fail
layout                            against 2%
tile static IR drop, second       VDD 1.459% (10.2 mV), VSS 1.510% (10.6 mV)   pass
layout
tile scan shift, second layout    112 chains, 82,882 flops, longest 776        pass
tile placed netlist, SLVT         38,230 of 149,242 cells, 25.6%               pass, shown
                                                                               only
tile scan shift (placed tile,     112 chains, 82,816 flops, top chains 768     pass
routed bank)                      to 774 and 44 (``pclk``), bank chains 736
                                  and 737, 1,100 cycles in 16 minutes
bank reset, RTL and netlist       4 outputs over 64 cycles, none unknown       pass
tile reset, RTL and netlist       15 outputs over 64 cycles, none unknown      pass
testbench figures                 latency 15 cycles, lowest bank 93%           pass
================================  ===========================================  ===============

The bank's scan shift (``make scan-sim-bank``) was run again after the shift script was extended
to read several netlists and clocks. It still passes in 10 seconds: 20 chains of 736 and 737
flops, 14,721 in all. ``make checks`` ran in 5 minutes 41 seconds and failed, as it must while
the tile is unrouted, on ``check-tile-layout`` and ``scan-sim-tile``. Everything else passed.

Failing inputs
--------------

Each check was shown failing once on a copy of a database, netlist or run folder under
``build/checks/demo/``, made as below from the inputs of the moment.

Starting utilization, bank floorplan widened by 20%::

    sed 's/^DIEAREA ( 0 0 ) ( 130950 191970 ) ;/DIEAREA ( 0 0 ) ( 157140 191970 ) ;/' bank_floorplan.def > bank_wide.def
    FAIL start_utilization: 46.81 % of the core (target 56.0 +- 2.0)

Fence utilization, tile control fence widened by 40 um::

    sed 's/^\(    - control\) ( 181980 239970 ) ( 433998 344790 )/\1 ( 161982 239970 ) ( 453996 344790 )/'
    FAIL utilization_control: 38.92 % of the fence (target 45.0 +- 2.0)

Channel width, ``u_bank1`` moved 0.528 um east::

    sed 's/^\(    - u_bank1 amu_bank + FIXED\) ( 171024 48000 )/\1 ( 171552 48000 )/'
    FAIL channel_widths: ... 3 between partitions {12.522 11.466 11.994} (at most 12.0),
      wider: {u_bank0|u_bank1 12.522}

Aspect ratio, tile die 10 um taller, which also takes the north pins off the edge::

    FAIL aspect: die 615.952 x 394.970 um, width over height 1.5595 (1.59 to 1.61)
    FAIL pins_north: 2584 ports of {req* rsp*}, elsewhere: {req0_credit (inside)} ...

Pin placement, ``pass_west_out[7]`` moved up by 0.192 um::

    FAIL pins_matched: 1024 bit pairs, at different heights: {pass_west_out[7]}

Macro orientation, lane 1's SRAM turned from MY to R0::

    FAIL macro_orientation: 18 macros, facing away: {g_lane\[1\].u_lane.u_data.u_macro (R0, pins west)}

Routing layers, one M6 segment of the routed bank moved to M7::

    sed '433175s/NEW M6 ( 10908 117520 ) ( 38460 \* )/NEW M7 ( 10908 117520 ) ( 38460 * )/'
    FAIL wire_layers: 1 signal nets or special wires above M6

Scan chains in the DEF, the SI pin of ``u_assembly.output_header[11]`` taken off its net in the
placed bank::

    FAIL scan_chains: 20 chains of at most 900, longest 737, lengths {... 367 737};
      chain 18 does not reach scan_out[18] after 367 flops; 14352 of 14721 scan flops on the chains

SLVT share, the bank's routed netlist with every LVT gate, inverter and buffer made SLVT::

    sed -E 's/^( *(NAND|NOR|AND|OR|AO|OA|INV|BUF|XOR|XNOR)[A-Za-z0-9]*_ASAP7_75t)_L /\1_SL /'
    FAIL slvt: amu_bank SLVT 76.3 % of 68756 cells by count (limit 35.0 %), 49.7 % by area

Scan shift through the tile, the SI pin of ``u_request_switch.bank_credit[0]`` tied low in a
copy of the placed tile's netlist::

    sed '593422s/    .SI(\\u_request_switch._12705_ ));/    .SI(1'"'"'b0));/' placed.v > tile_cut.v
    FAIL chain 17 is broken or longer than 1000 flops: no shift delay up to 1000 matches its output

Reset, a scratch copy of ``amu_bank_input.v`` without the reset of its credit register, given to
the bench with ``--replace rtl/amu_bank_input.v=build/checks/demo/amu_bank_input.v``::

    FAIL unknown after reset: req_credit at 16.680 ns: x
    FAIL unknown after reset: req_credit at 17.514 ns: x
    FAIL reset_check: amu_bank RTL: 4 control outputs over 64 cycles after rst_n low for 19 clk edges

Testbench figures, a copy of a sign-off bench run with the latency figure raised to 17 in the
latency run's log and in ``report.json``::

    FAIL uncontended latency 17 cycles (run test=latency) over 16

Open
----

- The routed tile misses two targets: its SLVT share is 38.8% of cells (25.6% at placement; the
  repairs after the clock tree added or swapped about 36,000 SLVT cells, which were not sorted
  by kind), and the
  west pass column is 70.2% full. Both stand in ``signoff/pending``.
- The tile's scan shift takes 16 minutes against 10 seconds for the bank alone. Early in the
  run the simulator reported an internal fault and went on at a slower level of its own. The
  chains were read from that run as usual, but the cause is not known.
- The gate-level reset check runs on the synthesized netlists. The routed netlists carry scan
  and repair buffers and were not simulated from reset.
- The bench figures come from RTL runs only. The RTL of both levels was changing in the work
  tree while the checks ran.
- The 70% ceiling, the 2-point tolerance and the classification of channels by row cover are
  our own rules. The requirements give only the 56% start and the 12 um limit.

Static IR drop of the tile
--------------------------

The sign-off's ``power`` and ``ir`` checks stop at the tile on the locked limits' macro power
for ``fakeregfile_128x64``, which lies only inside the banks (``signoff/pending``). ``make
ir-tile`` stands in: ``flow/tile/ir_drop.tcl`` reads the routed tile at the typical corner
(0.7 V) with its extracted parasitics, takes cell power from the libraries at the timer's
default activity, sets each bank to the power of the bank's own sign-off run (180.6 mW) and
each ingress SRAM to the specification's 1.5 mW, feeds both supplies over their top straps, and
writes the worst drop of each net from the voltage of every supply pin; ``scripts/check_ir.py``
holds it against 2%. The estimate is not the sign-off's: it has no simulated workload, and
its sources are the straps, not bumps. It was seen failing on the first routed tile (2.455% on
VDD, 2.789% on VSS) and on a report with a figure missing (``FAIL ir_drop:
VDD_worst_drop_pct missing``).

