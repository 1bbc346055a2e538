Second sign-off runs of the tile
================================

Excerpts are copied from the command's output; the full logs were in ``build/signoff/``. The
bank was signed off by its third whole run.

Whole run on the first routed tile (stopped)
--------------------------------------------

``signoff run signoff/tile.toml -j 12``, configuration of ``5adb590`` (three times the tools'
time-outs, the crossing schemes and the unread APB inputs listed), on the first routed tile
(``runs/tile_route.rst``: RTL of ``0e93812``, flow of ``f83234c``). It was stopped after 3 hours
38 minutes, in the routing check, because at its pace it could not end within the session: the
check runs the router's checker on vertical strips of the die, and the first strip (0 to 84 um)
took 31 minutes, the second (84 to 167 um) 2.5 hours, while the second layout was built beside
it. The timing checks, ``levels`` and ``goals`` had not started. It wrote no ``report.json``.
The checks that had ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 212 s
            note: cells inside amu_bank are not counted
    PASS  design       14 of 14 items passed, 217 s
    PASS  bench        14 of 14 items passed, 315 s
    PASS  structure    7 of 7 items passed, 319 s
            note: unread inputs that are listed: 32
    PASS  coverage     3 of 3 items passed, 329 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 771 s
    PASS  rtl          6 of 6 items passed, 937 s
    PASS  placement    4 of 4 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 1189 s
    PASS  gatesim      20 of 20 items passed, 1492 s
    PASS  grid         7 of 7 items passed, 2300 s
    OPEN  crossings    6 of 7 items passed, 2528 s
            fail reset/rst_n: presetn reaches u_apb_regs.u_gate_config.u_icg.ENA, which is no
            flip-flop, ... and 1286 more [open: ...]
            note: listed with a reason, and not verified: static/u_bank*.rsp_flit
    PASS  lvs          7 of 7 items passed, 5006 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
            pins, and no device was extracted
            note: traced to their pins, and not checked inside: amu_bank
    ERROR power        0 of 1 items passed, 7685 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero
    ERROR ir           0 of 1 items passed, 7685 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero
    FAIL  drc          3 of 4 items passed, 8264 s
            fail pending/*: nothing fails under the pending row tile:drc: remove the row
            note: the deck ran on 533 of the die's 2665 windows; --seed draws others
            note: 584206 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  macros       11 of 11 items passed, 8865 s
            note: fakeregfile_128x64 is not placed at this level, so its views were not compared

What the run decided:

- DRC. The deck found no violation in its 533 windows on twelve jobs (about 65 minutes). The
  only failing item is the pending row that said the deck had not finished, which has been
  removed.
- Crossings. The raw resets still reached the registers through the redundant term of the
  reset bypass (design review row 24). The fix, which the second layout carries, rewrites the
  two OA222 cells that read ``rst_n`` and ``presetn``; one of them had landed among the cells
  of ``u_apb_regs``, which is why the message names ``presetn``.
- Power and IR. Both checks stop before judging: the locked tile limits give
  ``fakeregfile_128x64`` a macro power of 2.0 mW, and the check wants every macro named there
  to be a macro of the tile's layout, where that SRAM lies only inside the banks. This stands
  as a 'tool:' row in ``signoff/pending``, and the project's own estimate (``make ir-tile``,
  ``runs/checks.rst``) stands in for the drop.
- Routing. The two strips that ended found 8 and 3 markers: minimum width on M5 and M6 (spans
  of 24 by 13 nm on ``pass_west_out[202]``, ``rsp0_flit[147]``, ``rsp0_flit[173]`` and three
  internal nets), minimum width on M3, and end-of-line spacing and keep-out on M5 at one wire
  end, where the router's own check counted none. Their cause has not been read.

Checks on the second routed tile
--------------------------------

Two runs with ``--only``, each in its own folder, on the second routed tile
(``runs/tile_route.rst``, flow of ``7f624db``), with ``-D tile_pnr=`` naming its build folder;
configuration of ``86ff8bc``. They ran beside the whole run above while it lasted.

``--only equiv,rtl,placement,grid -j 4`` (the netlist now carries the rewritten reset bypass)::

    PASS  equiv        6 of 6 items passed, 330 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 434 s
            note: compared only with scan_en = 0
    PASS  placement    4 of 4 items passed, 1056 s
    PASS  grid         7 of 7 items passed, 1690 s
    figures: die_area_um2=2.624e+05 core_area_um2=2.5997e+05 cell_area_um2=25493

The project's equivalence job (``make eqcheck-tile``) proved the placed netlist of this layout
equal to the RTL (exit 0). On the routed netlist (``final.v``) it ended with exit 2, no
relation found between the registers, so that netlist is not proved by the project's job;
the sign-off's ``equiv`` and ``rtl`` above are its proof.

``--only structure,crossings,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j 4``.
Its timing sessions took 15 to 20 minutes each, one at a time. The lines that had come when
the run was recorded (the rows in brackets are the pending list as it stood when the run
began)::

    PASS  structure    7 of 7 items passed, 262 s
    FAIL  electrical   6 of 13 items passed, 7266 s
            fail slew/func/SS: 128 pins over; worst u_response_switch.u_gate_valid.u_icg_port3/SE
            1.115 ns (at most 0.32), u_response_switch.u_gate_valid.u_icg_port2/SE 0.9455 ns
            fail slew/func/TT: 54 pins over; ...   fail slew/func/FF: 23 pins over; ...
            fail slew/shift/SS, TT, FF: as in func
            fail port_buffers: 47 ports meet logic with no buffer or pad between: apb_paddr[10],
            apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 42 more
    OPEN  slack        29 of 36 items passed, 7287 s
            fail setup/func/SS: -0.18654 ns (at least 0), u_response_switch.output_valid[0]$_SDFF_PP0_/QN
            to u_response_switch.u_gate_valid.u_icg_port3/ENA; 1264 of 51491 endpoints miss,
            by 48.88 ns in all [open: ...]
            fail hold/func/SS: -0.027686 ns, scan_in[72] to u_bank2/scan_in[0]; 15 of 51484 miss
            fail hold/func/TT: -0.015658 ns, scan_in[84] to u_bank2/scan_in[12]; 10 miss
            fail hold/func/FF: -0.008793 ns, scan_in[84] to u_bank2/scan_in[12]; 39 miss
            fail hold/shift/SS: -0.092491 ns, rst_n to u_reset_sync.stage1$_DFF_P_/D; 17 miss
            fail hold/shift/TT: -0.078192 ns, rst_n to u_reset_sync.stage1$_DFF_P_/D; 16 miss
            fail hold/shift/FF: -0.072865 ns, rst_n to u_reset_sync.stage1$_DFF_P_/D; 57 miss
            note: timed by the project's Liberty views as given, not flat: amu_bank
    PASS  corners      11 of 11 items passed, 7289 s
            note: one set of RC rules serves the slow and the fast corner
    FAIL  crossings    7 of 8 items passed, 7447 s
            fail pending/reset/rst_n: nothing fails under the pending row
            tile:crossings:reset/rst_n: remove the row

The run was stopped after 2 hours 20 minutes, at the end of the session's time, while its
audit sessions of the constraints went on one a mode and corner; ``parasitics``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``levels`` and ``goals`` had not reported. The early
run on this layout's placed DEF (``--early``, ideal clocks) passed ``sdc`` (23 items),
``constrained`` (19) and ``exceptions`` (3).

What these runs decided:

- The reset bypass is mended: ``crossings`` fails only on its now empty pending row, which has
  been removed, and ``equiv`` and ``rtl`` prove the rewritten netlist.
- Setup at SS: 1,264 ends miss, the worst by 186.5 ps, the enable of the response switch's
  ``u_gate_valid`` copies (design review row 25). At TT setup is met (+2.9 ps in the session's
  report) and at FF by +81.7 ps.
- Hold in ``func``: 15 to 39 ends miss by at most 27.7 ps, the scan inputs into ``u_bank2``
  (their ``func`` budget is 0 to 417 ps) and a few request switch paths at FF. In ``shift``
  the raw ``rst_n`` misses hold into the first stage of the core reset synchronizer by up to
  92.5 ps: the flow's SDC takes hold from the reset ports as false, so no repair saw it.
- Slew: the test-enable pins of the cloned and copied clock gates hang on an unbuffered net
  (up to 1.115 ns against 0.32 ns), and some hold buffers' inputs sit at the end of long
  wires. The flow runs no repair of slew after the global route; a ``repair_design`` round on
  the routed tile, by ECO, is still to come. The 47 unbuffered inputs are the APB and control
  inputs, which the flow leaves unbuffered.
