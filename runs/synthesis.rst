First synthesis
===============

We synthesized both levels at full size at the SS corner, the bank at ``LANES = 8`` and the
tile with ``amu_bank`` as a black box, from the RTL of the working tree before its first
commit. The input stamps were ``d1cb0c3a2a4b`` for the bank and ``0843e272855c`` for the tile
(the sha256 of ``build/<level>/synth/inputs.sha256``, cut to twelve digits). The RTL was still
changing while we ran. Over the runs of this record the bank moved between 47,555 and 49,455
cells and the tile between 60,239 and 70,355.

Commands, from the repository root::

    make synth-bank synth-tile
    make cells
    make eqcheck-bank eqcheck-tile

Cell counts
-----------

``make cells`` printed, for the bank::

    level                  amu_bank
    standard cells         49224
    flip-flops             14721
    clock gates            241
    buffers and inverters  9428
    slvt cells             5212 (10.6%)
    spare flip-flops       333
    sram macros            18
    hard blocks            0
    area um2               12718.7

Both levels:

==========================  ==========  ==========  ==========================
figure                      bank        tile        estimate of the plan
==========================  ==========  ==========  ==========================
standard cells              49,224      60,239      65,000 and 30,000
flip-flops                  14,721      18,031      10,500 in the bank
clock gates                 241         589
buffers and inverters       9,428       12,999
SLVT cells                  5,212       7,619
SLVT share                  10.6%       12.6%       at most 35%
spare flip-flops            333         2
SRAM macros                 18          24          18 and 24
hard blocks                 0           4
area, um2                   12,718.7    15,148.1
area of the macros, um2     4,724.1     5,503.8
area of the cells, um2      7,994.6     9,644.3     8,200 in the bank
==========================  ==========  ==========  ==========================

The tile has no bank cells in these figures. Macro areas are those of the register-file
Liberty (275.2 um2 for 128x64, 229.3 um2 for 64x64).

- The bank is 24% under its estimate in cells but has 40% more flip-flops. Its cell area is
  within 3% of the plan's 8,200 um2, so the plan's bank outline holds.
- The tile is twice its estimate. Half of its gates are the four ``amu_ingress`` copies, whose
  four head registers of 352 bits each come to 5,632 flip-flops, and the pass-through stages
  add 2,048. The north and south bands must be sized again from 9,644 um2 of cells and
  5,504 um2 of macros.
- The tile's SLVT share moved with its timing. In the run before this one, whose RTL missed
  the clock by far, it reached 29.3%, near the limit of 35% that the synthesis script
  enforces.

Timing at synthesis
-------------------

These figures come from the estimate of the layout at synthesis, with ideal clocks. The SRAM
arcs rest on a typical-only view, so every path through a macro is an estimate.

- Bank: 833 ps met with 7 ps to spare. The worst path runs from ``rsp_grant_port`` to the
  ready-list counter ``g_list[3].count``, and the lane's one-cycle forward (``l2_match_two`` to
  ``l3_new`` of lane 6) has 7 ps as well. An earlier RTL missed by 67 ps on the grant path into
  the clock-gate enables of the assembly entries.
- Tile: 833 ps met with 9 ps to spare, on the arrival stamps of ``u_ingress2``. A run on an
  earlier RTL missed by 569 ps on a path of about 45 gate levels from
  ``u_ingress0.popped`` through the request allocation to the read address of an SRAM of
  ``u_ingress3``.
- Tile: ``scan_out[16]`` from ``u_bank0`` showed a miss of 9 ps in some runs. The bank has no
  timing view yet and its outputs are assumed to arrive at 0.4 of the period, so this path is
  not real.

Decision: clock latency at synthesis
------------------------------------

The port budgets count from the mean clock arrival at the registers. Synthesis by default
adds the estimated depth of the clock tree to every output path and takes it off every input
path, so we set the latency to zero in the synthesis script. We compared both on one snapshot
of the RTL. The slacks are each run's own estimate.

==========  ===============  ===========  ==========  ===========
level       clock latency    cells        area, um2   slack, ps
==========  ===============  ===========  ==========  ===========
bank        estimated tree   49,236       12,735.6    -14
bank        zero             49,455       12,750.3    +7
tile        estimated tree   68,251       16,154.4    -86
tile        zero             70,355       16,236.8    -71
==========  ===============  ===========  ==========  ===========

Zero latency costs 0.1% of area in the bank and 0.5% in the tile, and puts the effort on the
input paths, where the bank's grant path lies.

Equivalence
-----------

``make eqcheck-bank`` and ``make eqcheck-tile`` proved both netlists equal to the RTL, with
``scan_en`` held at 0 and ``scan_out`` left out on both sides. The bank took 27 s with 18
macros compared at their pins, and the tile 28 s with 24 macros and 4 banks. The tile's check
ran without the glitch and crossing rules, as it must with two clocks.

The bank's reference now holds an unknown value: ``amu_result_queue`` reads ``slot_data`` and
``spare_slot_unchanged`` at an index that can pass the end of the seven slots. The bank's job
therefore let an x of the RTL take any value. This is RTL feedback: a guarded read, or a power
of two of slots, would let the check run with no such freedom, as it did on the earlier RTL.

Early sign-off
--------------

The sign-off configurations of both levels are not in the repository yet, so we ran
``signoff run --early`` on the synthesized netlists with draft configurations that named
``constraints/<level>_func.sdc`` and ``constraints/<level>_shift.sdc`` as modes ``func`` and
``shift``.

=====  ===============  ====  =====  ===========  ==========  ====================================
level  verdict          lock  sdc    constrained  exceptions  figures
=====  ===============  ====  =====  ===========  ==========  ====================================
bank   SIGNOFF PARTIAL  2/2   20/20  19/19        3/3         33,240 timed endpoints, 128 s
tile   SIGNOFF PARTIAL  2/2   23/23  12/12        3/3         10 exceptions over 3,656 endpoints,
                                                              longest bound 0.833 ns, 201 s
=====  ===============  ====  =====  ===========  ==========  ====================================

The first bank run failed in ``sdc`` because the draft had no port limits for the bank
(``no [[timing.port]] gives input_ns``), and a later one because the draft still held an
older budget. Both passed once the draft carried the budgets of the AMU tile timing document,
section Bank port budgets. The first tile run failed ``constrained`` on a test netlist whose APB output
was driven from ``clk``, which the crossing exceptions had cut from hold. One tile run ended in
an error of the command itself, because the draft still listed an RTL file that had been
removed.

Not judged yet: paths into and out of the banks at the tile (no bank views), scan outputs and
exception coverage of the scan paths (chains unstitched), and taps (no placement).

Checks seen to fail
-------------------

- The SLVT limit stopped a synthesis of a test bank at a 650 ps clock (38.2% SLVT).
- The spare check stopped a test bank without ``spare_*`` registers, and a test bank whose
  unread spare register was not held (3 in the RTL, 2 in the netlist).
- The equivalence target failed on a copy of the bank netlist with one ``AND2x2`` turned into
  ``OR2x2`` (not equivalent, exit 1).
- A date change of an RTL file started no synthesis, and a change of its content did.
