Third sign-off runs of the tile
===============================

Excerpts are copied from the command's output; the full logs were in ``build/signoff/``.

Third whole run, on the second routed tile (stopped)
----------------------------------------------------

``signoff run signoff/tile.toml -j 12``, configuration of ``fc23e5a``, on the second routed
tile (``runs/tile_route.rst``, section Second routed tile: flow of ``7f624db``, RTL of
``0e93812``). It was stopped after 3 hours, when the routing check had ended two of its strips
and DRC had reported: at the pace of those strips (30 and 70 minutes for 83 um each, while the
ECO layout was built beside it) the check's 648 um would have run past the session, and the
timing checks were still in their first session. It wrote no ``report.json``. The checks that
had ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 156 s
            note: cells inside amu_bank are not counted
    PASS  design       14 of 14 items passed, 174 s
    PASS  structure    7 of 7 items passed, 208 s
            note: unread inputs that are listed: 32
    PASS  bench        14 of 14 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 235 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 460 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 563 s
    PASS  placement    4 of 4 items passed, 831 s
    PASS  gatesim      20 of 20 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 907 s
            note: control: set aside by rule, without proof, and redrawn: 107. Each changes only
            a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  crossings    7 of 7 items passed, 2890 s
            note: mode shift only shifts scan chains, and was not searched
            note: listed with a reason, and not verified: static/u_bank*.rsp_flit
    PASS  lvs          7 of 7 items passed, 6437 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
            pins, and no device was extracted
            note: traced to their pins, and not checked inside: amu_bank
    PASS  grid         7 of 7 items passed, 7144 s
    PASS  drc          3 of 3 items passed, 10580 s
            note: the deck ran on 533 of the die's 2665 windows; --seed draws others
            note: 575790 markers lie in 15 rules that stock blocks break too, and are not judged

Not reported: routing, power, ir, macros, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults, record.

What the run decided:

- Crossings pass on a whole run: the rewritten reset bypass (design review row 24) holds.
- DRC passes in its 533 windows, and LVS by tracing, on the second layout.
- Routing. The router's checker found 13 markers in the first strip (0 to 83 um): end-of-line
  keep-out on M3 (3) and M5 (6), end-of-line spacing on M5 (2) and metal spacing on M5 (2), on
  three nets near the die's south-west corner; and 2 markers in the second (83 to 166 um):
  minimum width on M5 over 24 by 13 nm, on two nets. The router's own count on the same layout
  was 0. Their cause has not been read; the rest of the die was not checked.

Checks on the third routed tile
-------------------------------

``signoff run signoff/tile.toml -D tile_pnr=FOLDER --only equiv,rtl,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j 4``,
in its own folder, on the third routed tile (``runs/tile_route.rst``, section Third routed
tile: flow of ``7efe286``), configuration of ``fc23e5a``. Its timing sessions took about 20
minutes each, one at a time, beside a CI check of the tree. It was stopped when the session's
time ran out, after the slack and electrical checks had reported; clocks, sdc, constrained,
exceptions, levels, goals, power and ir had not (the rows in brackets, the pending list as it
stood when the run began, are cut)::

    PASS  equiv        6 of 6 items passed, 516 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 601 s
            note: compared only with scan_en = 0
    OPEN  electrical   9 of 13 items passed, 8912 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_u_response_switch__01343_/A
            0.3884 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst clkbuf_0_u_response_switch__01343_/A
            0.3371 ns (at most 0.32)
            fail slew/shift/SS, slew/shift/TT: as in func
    PASS  parasitics   3 of 3 items passed, 8928 s
    OPEN  slack        31 of 36 items passed, 8931 s
            fail setup/func/SS: -0.18623 ns (at least 0),
            u_response_switch.output_valid[0]$_SDFF_PP0_/QN to
            u_response_switch.u_gate_valid.u_icg_port3/ENA; 1276 of 51491 endpoints miss,
            by 49.08 ns in all
            fail hold/func/SS: -0.000247 ns, u_ingress1.release_entry[2]$_SDFF_PP0_/QN to
            u_ingress1.g_entry[36].next_entry[4]$_DFF_P_/SI; 1 of 51484 endpoints miss
            fail hold/func/FF: -0.007748 ns, u_request_switch.g_port_lists[1].g_list[2].slot1[342]
            to u_request_switch.g_bank[2].flit[342]; 27 of 51484 endpoints miss
            fail hold/shift/SS: -0.000247 ns, as in func; 1 of 51462 endpoints miss
            fail hold/shift/FF: -0.011593 ns, rst_n to u_response_switch.sent_port[3]$_SDFF_PP0_/D;
            41 of 51462 endpoints miss
    PASS  corners      11 of 11 items passed, 8933 s

The port check of electrical passes now (47 ports met logic on the second tile), and hold at TT
passes in both modes. The figures below are read from the timing sessions' own reports
(``timing/MODE/CORNER/``: ``sta.tsv``, ``max_slew.rpt``):

===========  ===========  ===========  ===========  ============  ===========
session      setup WNS    setup ends   hold WNS     hold ends     slew pins
===========  ===========  ===========  ===========  ============  ===========
func SS      -186.2       1,276        -0.25        1             1
func TT      +3.0         0            +2.0         0             1
func FF      met          0            -7.7         27            0
shift SS     met          0            -0.25        1             1
shift FF     met          0            -11.6        41            0
===========  ===========  ===========  ===========  ============  ===========

- Hold at FF. 25 of the 27 ends are the request switch's crossbar registers
  (``g_bank[*].flit``) fed from its list slots, at -7.7 ps at worst; the flow's own FF timing of
  the same layout read hold as met (-0.0 ps), so the round's margin of -0.5 ps was too small for
  the sign-off's FF view of these paths. On the second tile FF hold missed by 8.8 ps on 39 ends.
- Hold at FF in shift. 41 ends miss by up to 11.6 ps, from ``rst_n`` into the response
  switch's registers (``sent_port``, ``sent_valid``), which the test bypass feeds straight from
  the pin in shift mode; on the second tile they missed by 72.9 ps (57 ends). The round's shift
  repair judged them met on the flow's FF view.
- Hold at SS. The one end is ``u_ingress1.release_entry[2]`` into the scan input of
  ``u_ingress1.g_entry[36].next_entry[4]``, at -0.25 ps, in both modes. On the second tile hold
  missed by 27.7 ps in ``func`` (scan inputs into ``u_bank2``) and by 92.5 ps in ``shift``
  (``rst_n`` into the first stage of the core reset synchronizer).
- Slew. The one pin at SS is ``clkbuf_0_u_response_switch__01343_/A``, 0.388 ns against 0.32 ns,
  the first buffer behind the response switch's clock gate ``u_gate_valid``; the second tile
  had 128 pins over the limit at SS.
- Ports. The session's port table gives every one of the 4,911 signal ports a buffer or an
  inverter next to it; on the second tile 47 ports met logic.
- Setup is as on the second tile (-186.5 ps there), since the ECO round did not aim at it.
