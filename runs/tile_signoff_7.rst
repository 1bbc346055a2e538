Seventh sign-off runs of the tile
=================================

The runs were made with version 1.6d of the sign-off command on the tile with the clock stage
(``runs/tile_route.rst``, Clock stage): the hold-padded fourth tile with the stage
``6_6_clock``, first built from a copy of the hold-padded database and then rebuilt by
``make layout-tile`` at ``90ec800`` with the same final DEF. The logic, timing and clock runs
read the copy's folder (``-D tile_pnr=...``), the routing and deck runs the rebuilt one.
Excerpts are copied from the command's output and its reports.

Power and IR drop, tried again
------------------------------

``signoff run signoff/tile.toml -j 4 --only power,ir``, in its own folder, on the hold-padded
tile before the clock stage, stopped as before, after 24 minutes::

    OPEN  power        0 of 1 items passed, 1469 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero
    OPEN  ir           0 of 1 items passed, 1469 s

Both rows stay in ``signoff/pending`` as faults of the command ('tool:').

Logic checks
------------

``signoff run signoff/tile.toml -j 2 --only equiv,structure,placement,crossings``::

    PASS  structure    7 of 7 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 172 s
            note: compared only with scan_en = 0
    PASS  crossings    7 of 7 items passed, 363 s
    PASS  placement    4 of 4 items passed, 384 s
    figures: die_area_um2=2.624e+05 core_area_um2=2.5997e+05 cell_area_um2=25569

The routed netlist without the four clock buffers and with the two resized cells is proven
equal to the synthesized one, and the crossings are those of the sixth runs.

Routing
-------

``signoff run signoff/tile.toml -j 4 --only routing``::

    PASS  routing      6 of 6 items passed, 2649 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=3.6724e+06

This is the first routing check on a tile with hold pads and the clock stage. A first try ran
beside the timing run and a rebuild of the tile and was stopped by the machine when memory ran
out (the check's process held 30 GB); it was run again alone.

Levels
------

``signoff run signoff/tile.toml -j 2 --only levels`` failed first::

    FAIL  levels       0 of 1 items passed, 98 s
            fail amu_bank: no run of its own has judged this GDS; see 'signoff help levels'

since the rebuild had streamed the bank's GDS again (``runs/bank_signoff_5.rst``). After the
bank's fifth whole run on that GDS ended SIGNOFF PASS, the same command gave::

    PASS  levels       1 of 1 items passed, 76 s

This is the first time the levels check reported at the tile.

Timing
------

``signoff run signoff/tile.toml -j 4 --only parasitics,corners,slack,clocks,electrical,sdc,
constrained,exceptions``. The six timing sessions gave::

    PASS  electrical   13 of 13 items passed, 3454 s
    PASS  parasitics   3 of 3 items passed, 3458 s
    OPEN  slack        35 of 36 items passed, 3460 s
            fail setup/func/SS: -0.15433 ns (at least 0), u_request_switch.bank_credit[17]$_DFF_P_/QN
            to u_ingress1.g_sram[1].u_sram.u_macro/raddr_in[0]; 1274 of 51491 endpoints miss, by
            48.98 ns in all
    PASS  corners      11 of 11 items passed, 3460 s

===========  ======================  ======================
session      worst setup, hold       before the clock stage
===========  ======================  ======================
func SS      -154.3, +14.8 ps        -154.3, +14.8 ps
func TT      +3.6, +10.2 ps          +2.9, +10.2 ps
func FF      +82.6, +0.051 ps        +81.6, +0.051 ps
shift SS     +5,080.2, +14.8 ps      +5,081.2, +14.8 ps
shift TT     +5,314.5, +10.2 ps      +5,313.8, +10.2 ps
shift FF     +5,443.2, +0.051 ps     +5,442.2, +0.051 ps
===========  ======================  ======================

The column before the clock stage is the hold-padded tile's run (``runs/tile_signoff_6.rst``).
The clock stage moves no worst figure by more than 1 ps, and two fewer ends miss setup at SS
(1,274 against 1,276).

After the timing sessions the command ran one audit session a mode on a single core, 101
minutes for ``func`` and 94 for ``shift``. The run ended after 4 hours 5 minutes::

    PASS  exceptions   3 of 3 items passed, 14682 s
    FAIL  clocks       16 of 17 items passed, 14684 s
            fail pending/*: nothing fails under the pending row tile:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 14684 s
    PASS  sdc          23 of 23 items passed, 14689 s

Every clock item passes, and the only failure is the pending row of the sixth runs' misses,
which is removed. From ``report.json``:

=======================  =====================================  =====================================
item                     hold-padded tile (sixth runs)          with the clock stage
=======================  =====================================  =====================================
port skew, func SS       116.2 ps, ``output_valid[0]`` late     37.3 ps, ``g_output[3].flit[103]``
                                                                early
port skew, func TT       94.2 ps                                27.0 ps
port skew, func FF       82.8 ps                                27.7 ps, ``output_valid[0]`` late
clock slew, TT           60.97 ps at 2 pins                     52.94 ps (``slot0[163]``), none over
=======================  =====================================  =====================================

The limit on port skew is 41.65 ps in ``func`` and 0.5 ns in ``shift``; the ``shift`` items
pass at 145.1 ps or less. At SS the margin is now 4.3 ps, on the response switch's port 3 output
registers, which come 37.3 ps before the mean; they stood there before the clock stage too.

LVS and DRC
-----------

``signoff run signoff/tile.toml -j 4 --only lvs,drc``, on the rebuilt folder::

    PASS  lvs          7 of 7 items passed, 1717 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells'
            pins, and no device was extracted
            note: traced to their pins, and not checked inside: amu_bank
    PASS  drc          3 of 3 items passed, 8656 s
            note: the deck ran on 533 of the die's 2665 windows; --seed draws others
            note: 585506 markers lie in 15 rules that stock blocks break too, and are not judged

Not run on this layout: lock, design, bench, coverage, mutants, gatesim, size, rtl, macros, grid
and goals. No whole run of the tile has ended.
