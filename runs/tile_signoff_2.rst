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
