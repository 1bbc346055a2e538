First sign-off runs of the tile
===============================

All runs are on the first routed tile (``runs/tile_route.rst``: RTL of ``0e93812``, flow of
``f83234c``, GDS with the bank's own GDS as ``amu_bank``), with the bank signed off by its third
whole run. Excerpts are copied from the command's output; the full logs were in
``build/signoff/``.

Whole run (stopped)
-------------------

``signoff run signoff/tile.toml -j 4 --record``, configuration of ``030113f`` (three times the
tools' time-outs). It was stopped after 1 hour 48 minutes, while ``routing``, ``power`` and the
timing checks were still running and ``drc`` had finished 57 of its 533 windows of 10 um (about
1.2 windows a minute on four jobs, so about 7 hours for the deck alone). It wrote no
``report.json``. The checks that had ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 206 s
            note: cells inside amu_bank are not counted
    PASS  design       14 of 14 items passed, 210 s
    FAIL  structure    5 of 6 items passed, 294 s
            fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input":
            apb_paddr[0], apb_paddr[1], apb_pwdata[10], apb_pwdata[11], apb_pwdata[12] and 27 more
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  bench        14 of 14 items passed, 506 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 780 s
    PASS  rtl          6 of 6 items passed, 1095 s
    FAIL  crossings    1 of 3 items passed, 1330 s
            fail unlisted/func: 503 crossings with no [[crossing]] entry: u_apb_regs.ack (clk) to
            u_apb_regs.u_sync_ack.stage1 (pclk), ...
            fail reset/rst_n: presetn reaches u_apb_regs.u_gate_config.u_icg.ENA, which is no
            flip-flop, ... and 1286 more
    PASS  placement    4 of 4 items passed, 1445 s
    PASS  gatesim      20 of 20 items passed, 1816 s
    PASS  mutants      2 of 2 items passed, 2642 s
    PASS  lvs          7 of 7 items passed, 5878 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
            and no device was extracted
            note: traced to their pins, and not checked inside: amu_bank

The 57 finished DRC windows hold marker files with about 178,000 items, most of them
``V5.M6.AUX.2`` (93,580), ``V7.M8.AUX.2`` (16,765), ``M4.S.5`` (12,998), ``V4.M5.AUX.2`` (9,030),
``V6.M7.AUX.2`` (6,490) and ``M5.S.5`` (6,038). The check did not finish, so these were not sorted
into the rules that stock blocks also break and the others, and the check gave no verdict.

Logic checks with the crossings listed
--------------------------------------

The unread inputs are the two low address bits and the reserved bits of ``CONFIG``; the unlisted
crossings are the APB slave's four synchronized signals, the core reset into the APB domain, the
held snapshot, and the bank's reserved response bits 25 to 31, which the bank ties to 0 and whose
timing view has no arc. With these listed in ``signoff/tile.toml`` (``4e061b5``), ``signoff run
signoff/tile.toml -j 2 --only structure,crossings``::

    PASS  structure    7 of 7 items passed, 222 s
    FAIL  crossings    6 of 7 items passed, 548 s
            fail reset/rst_n: presetn reaches u_apb_regs.u_gate_config.u_icg.ENA, which is no
            flip-flop, presetn reaches u_apb_regs.u_gate_pulse.u_icg.ENA, which is no flip-flop,
            ... and 1286 more

The raw resets reach the registers because synthesis mapped the ``test_mode`` bypass of
``amu_reset_sync`` in the tile to an OA222 with a redundant term (``rst_n`` or the
synchronizer's output), which case analysis on ``test_mode`` cannot block; the bank maps the
same module to an AO22. This is row 24 of the design review table.

The early run on the placed tile with this configuration (``--early 3_2_place.def``) passed its
five checks.

Layout and timing checks
------------------------

``signoff run signoff/tile.toml -j 6 --only
macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,levels,goals``,
configuration of ``4e061b5``, started after the whole run was stopped:

It ran for more than 2 hours 45 minutes, and was stopped after 3 hours 20 minutes with three checks ended::

    PASS  grid         7 of 7 items passed, 4691 s
    PASS  lvs          7 of 7 items passed, 8552 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: traced to their pins, and not checked inside: amu_bank
    PASS  macros       11 of 11 items passed, 11059 s

Its ``routing`` check had, in the first of its regions, found 8 markers that the router's own
count of 0 did not show: minimum width on M5 and M3 and end-of-line spacing on M5, at the west
edge of the south band (``pass_west_out[202]`` among them), and was checking further regions.
Its timing sessions (``slack``, ``clocks``, ``electrical``, ``corners``) ran one at a time, each
for more than ten minutes on one thread. Their verdicts, and those of ``power``,
``ir``, ``levels`` and ``goals``, are not in this record. The flow's own figures on the
extracted tile (``runs/tile_route.rst``) and the flat timing (``runs/flat_timing.rst``) show
setup and hold missed at both corners, so ``slack`` cannot pass.
