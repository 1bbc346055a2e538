Fourth sign-off runs of the tile
================================

Excerpts are copied from the command's output and its reports; the full logs were in
``build/signoff/`` and in the runs' own folders.

Routing check on the third routed tile (stopped after its second pass)
----------------------------------------------------------------------

``signoff run signoff/tile.toml --only routing -j 4``, in its own folder, configuration of
``53ccec2``, on the third routed tile (``runs/tile_route.rst``, section Third routed tile: flow
of ``7efe286``). The check reads the layout, writes every routed wire anew and runs the router's
checker over the die in 12 strips, at a tile of 17 um; where it finds markers it checks the die
again at tiles of 21.3 and 13.1 um and keeps only the markers found at all three, since a tile's
edge can give false ones. On a machine with only this check and the flow's stages beside it, a
strip took 2.5 to 3 minutes (8 minutes for the first, while the timing stage started beside it),
so a pass over the die took about 35 minutes. It was stopped after the second pass, to start the
whole run of the fourth tile; it wrote no verdict.

=====================  ========  =============================================================
pass (tile)            markers   by rule
=====================  ========  =============================================================
first (17 um)          1,131     end-of-line keep-out 637, end-of-line spacing 133, metal
                                 spacing 148, corner spacing 113, minimum width 100
second (21.3 um)       369       end-of-line keep-out 193, end-of-line spacing 47, metal
                                 spacing 29, corner spacing 31, minimum width 69
=====================  ========  =============================================================

The first pass's markers lie on 574 signal nets, most on M2 (517) and M3 (192), then M5 (197),
M6 (112), M4 (65), M1 (38) and M7 (10), and 1,104 of them in the strips between 166 and 481 um,
where the switches and the ingress queues stand; the strips of the die's west and east edges
held 13 and 1. The router counted no violation on this layout. The first two strips had also
held 15 markers on the second tile, which had no ECO stage. The run ended before it compared
its passes, so it is not known how many of these markers the check would have kept.

What the run decided: the nets marked in the first pass are routed afresh by a new stage
(``6_4_reroute``, ``runs/tile_route.rst``, Fourth routed tile). Run over two of the densest
strips of the fourth tile's DEF (x from 293.5 to 323.4 um and from 354.0 to 390.7 um) as a
diagnostic, OpenROAD's router checker found 97 and 111 markers at a tile of 17 um, where the
third tile held 181 and 200 in the same strips. Markers at one tile size include false ones at
the tiles' edges; on the fourth tile the sign-off's check kept none (below).

Fourth whole run, on the fourth routed tile (stopped)
-----------------------------------------------------

``signoff run signoff/tile.toml -j 12``, configuration of ``2ea3691``, on the fourth routed tile
(``runs/tile_route.rst``, section Fourth routed tile), with a CI check of the tree beside it. It
was stopped after 43 minutes: by then the command's own process held 32 GB and worked on one
core, the first strip of the routing check had waited 23 minutes without starting, the timing
sessions had their scripts written and had not started, and DRC had just begun. The third
whole run had shown the same order (crossings after 48 minutes, LVS after 1.8 hours, DRC after
2.9 hours, the routing check at its second strip after 3 hours), so this one could not end
within the working session. The checks that had ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 238 s
    PASS  design       14 of 14 items passed, 260 s
    PASS  structure    7 of 7 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  bench        14 of 14 items passed, 340 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 720 s
    PASS  rtl          6 of 6 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 1240 s
    PASS  gatesim      20 of 20 items passed, 1316 s
    PASS  placement    4 of 4 items passed, 1590 s

equiv and rtl prove the fourth tile's routed netlist equal to the RTL, with the timing stage's
and the reroute's cells in it.

Checks on the fourth routed tile, in folders of their own
---------------------------------------------------------

Two runs side by side after the whole run was stopped, configuration of ``2ea3691``, on the
fourth routed tile: ``signoff run signoff/tile.toml --only routing -j 4`` and ``signoff run
signoff/tile.toml --only parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,levels,goals,power,ir -j 6``.
The pending rows in brackets (the list as it stood when the runs began) are cut::

    FAIL  routing      6 of 7 items passed, 5661 s
            fail pending/*: nothing fails under the pending row tile:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  electrical   13 of 14 items passed, 8118 s
            fail pending/*: nothing fails under the pending row tile:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 8137 s
    OPEN  slack        33 of 36 items passed, 8142 s
            fail setup/func/SS: -0.15433 ns (at least 0), u_request_switch.bank_credit[17]$_DFF_P_/QN
            to u_ingress1.g_sram[1].u_sram.u_macro/raddr_in[0]; 1276 of 51491 endpoints miss, by
            49.08 ns in all
            fail hold/func/FF: -0.000945 ns (at least 0),
            u_request_switch.g_port_lists[1].g_list[3].slot0[107]$_DFF_P_/QN to
            u_request_switch.g_bank[3].flit[107]$_DFF_P_/D; 7 of 51484 endpoints miss, by
            0.002712 ns in all
            fail hold/shift/FF: -0.005116 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_P_/D;
            8 of 51462 endpoints miss, by 0.007828 ns in all
    PASS  corners      11 of 11 items passed, 8144 s

The second run was stopped when the session's time ran out: after the timing sessions it ran
``timing/func/SS/audit.tcl`` on one core for 54 minutes without ending, and clocks, sdc, constrained,
exceptions, levels, goals, power and ir had not reported.

Both failures of routing and electrical are only the pending rows that they make stale; the rows
are removed. The routing check's first pass found 640 markers at a tile of 17 um (end-of-line
keep-out 362, end-of-line spacing 79, metal spacing 89, corner spacing 44, minimum width 66), its
second 371 at 21.3 um, and none of the first stood at the same place in the second, so it
needed no third pass and kept none (``routing/violations.txt`` is empty). Whether the third
tile's 1,131 first-pass markers would have been kept is not known, since that run was stopped
before it compared its passes; the reroute stage may therefore have been needless, and it stays
in the flow until a layout without it is checked.

The timing sessions' own reports (``timing/MODE/CORNER/``: ``sta.tsv``, ``max_slew.rpt``):

===========  ===========  ===========  ===========  ============  ===========
session      setup WNS    setup ends   hold WNS     hold ends     worst slew
===========  ===========  ===========  ===========  ============  ===========
func SS      -154.3       1,276        +14.8        0             0.311 ns
func TT      +2.9         0            +10.2        0             0.294 ns
func FF      +81.6        0            -0.9         7             0.288 ns
shift SS     met          0            +14.8        0             0.311 ns
shift TT     met          0            +10.2        0             0.294 ns
shift FF     met          0            -5.1         8             0.288 ns
===========  ===========  ===========  ===========  ============  ===========

- Setup at SS. The worst ends are now the ingress SRAMs' read addresses from the request
  switch's credit registers (-154.3 ps, 85 ends): the path runs through 10 to 12 levels over
  about 200 um and then through up to eight hold buffers that hold repair put at the SRAM pin
  for the register files' 50 ps hold. Then come the request switch's bank registers, reading
  the ingress SRAMs' data up to 350 um away (353 ends, -122.0 ps), and the response crossbar's
  output registers, steered by each bank's ``rsp_valid`` over up to 584 um (722 ends,
  -119.9 ps); design review row 30. Of the clock gate enables, ``rsp0_ready`` into
  ``u_gate_sample`` misses by 146.4 ps, and the enable of ``u_gate_valid`` that led on the
  third tile (-186.2 ps) by 125.9 ps, after the clock buffer on its gated clock.
- Hold at FF. In ``func`` 7 ends miss by at most 0.9 ps, the request switch's crossbar registers
  fed from the list slots; in ``shift`` 8 ends miss by at most 5.1 ps, led by ``rst_n`` into
  the reset synchronizer's first stage. The flow's own FF view of the same wires read hold
  as met at +5.1 ps, the timing stage's 10 ps margin not being reached on these ends.
- Slew: every session's worst pin is within the limit (0.311 ns at SS, a hold buffer's input).
