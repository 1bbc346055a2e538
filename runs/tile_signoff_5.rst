Fifth sign-off runs of the tile
===============================

Both runs were made with version 1.6d of the sign-off command, on the fourth routed tile
(``runs/tile_route.rst``, section Fourth routed tile: RTL of ``0e93812``, flow of ``2ea3691``),
configuration of ``d560577``. Excerpts are copied from the command's output and its reports.

Power and IR drop, tried again
------------------------------

``signoff run signoff/tile.toml --only power,ir -j 4``, in its own folder. Both checks ran the
activity simulation and the extraction, and then stopped on the same entry as with the earlier
version, after 41 minutes::

    OPEN  power        0 of 1 items passed, 2468 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero
    OPEN  ir           0 of 1 items passed, 2468 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero

The 128x64 register files lie only inside the banks, and the locked tile limits give them a
macro power. Both rows stay in ``signoff/pending`` as faults of the command ('tool:'), and the
project's estimate (``make ir-tile``, 1.459% on VDD and 1.509% on VSS) stands in.

Fifth whole run (stopped)
-------------------------

``signoff run signoff/tile.toml -j 12 --record``, started with the machine otherwise idle; the
layout trials of ``runs/tile_route.rst`` (Fifth layout) ran beside it on four to eight threads.
It was stopped after 2 hours 45 minutes: the command's own process had grown to 40 GB and left 4
GB of the machine's 47 GB free while DRC ran its windows (84 of 533 in about 27 minutes), and
the routing check and LVS had not begun their work. At that pace DRC alone would have needed
more than two hours more, and the routing check (94 minutes on its own) and LVS (which
reported 1.8 hours into the third whole run) would have followed. It wrote no ``report.json``. The checks that had ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 156 s
    PASS  design       14 of 14 items passed, 163 s
    PASS  structure    7 of 7 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  bench        14 of 14 items passed, 228 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 521 s
    PASS  rtl          6 of 6 items passed, 675 s
    PASS  crossings    7 of 7 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  gatesim      20 of 20 items passed, 1070 s
    PASS  placement    4 of 4 items passed, 1725 s
    PASS  grid         7 of 7 items passed, 6640 s
    OPEN  power        0 of 1 items passed, 8004 s
    OPEN  ir           0 of 1 items passed, 8004 s

Not reported: routing, macros, drc, lvs, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals, faults, record.

Four of the six timing sessions had written their reports. Their worst slacks, read from the
reports (the slack check itself had not reported), are those of the fourth runs' ``--only``
sessions on the same layout:

=======  ======  ===============  ==============  ===================
mode     corner  setup (ns)       hold (ns)       worst slew (ns)
=======  ======  ===============  ==============  ===================
func     SS      -0.1543          +0.0148         0.311 of 0.320
func     FF      +0.0816          -0.0009         0.288 of 0.320
shift    SS      +5.1182          +0.0148         0.311 of 0.320
shift    FF      +5.4630          -0.0051         0.288 of 0.320
=======  ======  ===============  ==============  ===================

What the run decided:

- With this version, crossings reported 12 minutes into the run, where the third whole run
  reported it after 48, and grid after 1.8 hours. The command ran its timing sessions one at a
  time, and its own process grew with the layout checks, so the machine held nothing else
  beside it.
- Lock to grid pass again on the fourth tile. A whole run of the tile does not fit into a
  working session on this machine, and the tile's whole sign-off stays open.
