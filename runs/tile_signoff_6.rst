Sixth sign-off runs of the tile
===============================

The runs were made with version 1.6d of the sign-off command on the fourth routed tile, built
again from a clean checkout of ``dbf4f70`` (RTL of ``0e93812``) by ``make layout-bank`` and
``make layout-tile``. The rebuilt tile's final corner report equals the fourth tile's (setup
-160.4 ps at SS, hold +5.1 ps at FF, ``final_corners.txt``). Excerpts are copied from the
command's output and its reports.

Crossings with the narrowed bank response entry
-----------------------------------------------

The static entry of the tile's configuration named ``u_bank*.rsp_flit``, which the command
reads as every bit of each bank's 288-bit response bus, so every response bit into the response
switch's output registers was exempt, not only the seven reserved header bits that its reason
covers. From ``ad081ba`` it names ``u_bank*.rsp_flit[25]`` to ``u_bank*.rsp_flit[31]``.
``signoff run signoff/tile.toml -j 4 --only crossings``, in its own folder::

    PASS  crossings    7 of 7 items passed, 423 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a
            [[crossing]] names it
            note: listed with a reason, and not verified: static/u_bank*.rsp_flit[25]

``crossings/crossings.tsv`` holds 505 crossings in ``func``, and ``unlisted/func`` found none
without an entry. The static entry took 112 of them, bits 25 to 31 of each of the four banks
into each of the four output flit registers, 16 for each bit. No other bank response bit reads
as asynchronous at the tile, so the bank's SS view, which the check reads, carries an arc for
each of them. The item's name in the report shows only the entry's first name.

=======================================  ==============================  ====================
entry                                    bank bits exempt                crossings matched
=======================================  ==============================  ====================
``u_bank*.rsp_flit`` (before)            4 x 288                         not recorded
``u_bank*.rsp_flit[25]`` to ``[31]``     4 x 7                           112
=======================================  ==============================  ====================

Power and IR drop, tried again
------------------------------

``signoff run signoff/tile.toml -j 4 --only power,ir``, in its own folder, stopped as with the
earlier versions, after 28 minutes::

    OPEN  power        0 of 1 items passed, 1696 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
            power above zero
    OPEN  ir           0 of 1 items passed, 1696 s

Both rows stay in ``signoff/pending`` as faults of the command ('tool:').

Timing checks on the routed tile
--------------------------------

``signoff run signoff/tile.toml -j 4 --only parasitics,corners,slack,clocks,electrical,sdc,
constrained,exceptions,goals``, in its own folder. The six timing sessions ran one at a time in
about 66 minutes; then the checks reported::

    PASS  electrical   13 of 13 items passed, 4139 s
    OPEN  slack        33 of 36 items passed, 4146 s
            fail setup/func/SS: -0.15433 ns (at least 0), u_request_switch.bank_credit[17]$_DFF_P_/QN
            to u_ingress1.g_sram[1].u_sram.u_macro/raddr_in[0]; 1276 of 51491 endpoints miss
            fail hold/func/FF: -0.000945 ns (at least 0), u_request_switch.g_port_lists[1].g_list[3].slot0[107]$_DFF_P_/QN
            to u_request_switch.g_bank[3].flit[107]$_DFF_P_/D; 7 of 51484 endpoints miss
            fail hold/shift/FF: -0.005116 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_P_/D;
            8 of 51462 endpoints miss
    PASS  parasitics   3 of 3 items passed, 4153 s
    PASS  corners      11 of 11 items passed, 4154 s

After the timing sessions the command ran one audit session a mode on a single core, which
took 113 minutes for ``func`` and about 80 for ``shift``. The run ended after 4 hours 24 minutes::

    PASS  exceptions   3 of 3 items passed, 15810 s
    FAIL  clocks       11 of 16 items passed, 15811 s
            fail port_skew/func/SS/clk: 0.11619 ns (at most 0.04165),
            u_response_switch.output_valid[0]$_SDFF_PP0_/CLK at 0.6883, mean 0.5721; 1 of 4632
            port registers over
            fail slew/func/TT: 60.972 ps (at most 60),
            u_request_switch.g_port_lists[2].g_list[3].slot0[163]$_DFF_P_/CLK; 2 of 23998 pins over
            fail port_skew/func/TT/clk: 0.094195 ns, fail port_skew/func/FF/clk: 0.082831 ns (same
            register), fail slew/shift/TT: 60.972 ps (same pins)
    PASS  constrained  19 of 19 items passed, 15811 s
    PASS  sdc          23 of 23 items passed, 15814 s
    ERROR goals        0 of 3 items passed, 0 s
            error tile_aspect: this run measured no figure die_width_um
    SIGNOFF FAIL tile (not signed off): 6 passed; failed: clocks, goals; open: slack

This is the first time clocks, sdc, constrained and exceptions reported on a routed tile. The
port register of ``rsp0_valid`` is clocked late by the clock buffer that the timing stage puts
half-way on the gated clock of the response switch's ``u_gate_valid`` (for that gate's slew);
it now stands in ``signoff/pending`` as ``tile:clocks`` with the two clock pins over the slew
limit at TT. The goals need the die width and the testbench figures, which only the placement
and bench checks of the same run measure, so they can be judged only in a whole run.

The slack figures equal those of the fourth tile's earlier runs in every digit, as the
rebuilt layout is the same. The session reports give the hold ends that the next layout pads
(``runs/tile_route.rst``, Fourth tile with hold pads): in ``shift`` the 8 ends are the reset
and the same 7 bank registers as in ``func``.

Slack on the tile with hold pads
--------------------------------

``signoff run signoff/tile.toml -j 4 --only slack,electrical``, in its own folder, on the fourth
tile with the 25 hold pads of ``0d449b5`` (``runs/tile_route.rst``, Fourth tile with hold
pads)::

    PASS  electrical   13 of 13 items passed, 3372 s
    OPEN  slack        35 of 36 items passed, 3373 s
            fail setup/func/SS: -0.15433 ns (at least 0), u_request_switch.bank_credit[17]$_DFF_P_/QN
            to u_ingress1.g_sram[1].u_sram.u_macro/raddr_in[0]; 1276 of 51491 endpoints miss
    figures: period_ns=0.833 setup_slack_ns=-0.15433 hold_slack_ns=5.1e-05

===========  ===================  ===================  ===================
session      hold, fourth tile    hold, 8 pads         hold, 25 pads
===========  ===================  ===================  ===================
func SS      +14.8 ps             +14.8 ps             +14.8 ps
func TT      +10.2 ps             not run              +10.2 ps
func FF      -0.9 ps, 7 ends      -0.055 ps, 1 end     +0.051 ps
shift SS     +14.8 ps             not run              +14.8 ps
shift TT     +10.2 ps             not run              +10.2 ps
shift FF     -5.1 ps, 8 ends      not run              +0.051 ps
===========  ===================  ===================  ===================

Hold is met in both modes at every corner, and setup at SS in ``func`` is where it was
(-154.3 ps); the pads changed no setup figure. The reset into ``u_reset_sync.stage1`` went from
-5.1 to +13.3 ps in ``shift`` with two pads. The margin at FF is thin: the worst end is now
``u_request_switch.g_bank[2].flit[11]`` from port 2's list slot (+0.051 ps), an end that was
not listed, and 24 of the request switch's bank registers lie within 3 ps in each mode, where
the flow reads them 10 to 15 ps better. A later layout that moves these registers can miss
again by a few picoseconds.

Other checks on this layout: ``--only equiv,rtl,structure,placement`` passed on the first
padded tile (8 pads) and again on the 25 pads (equiv 6 of 6, rtl 6 of 6, structure 7 of 7,
placement 4 of 4; cell area 25,570 um2). The project's floorplan, SLVT, scan
shift and IR checks pass on it (SLVT 31.2% of 178,358 cells, 112 chains of up to 776 flops, IR
1.459% of VDD and 1.509% of VSS), and flat timing gives the fourth tile's figures within 0.1 ps
(``runs/flat_timing.rst``). The routing check, DRC and LVS were not run on the padded layout.

The bank was signed off again on this machine (``runs/bank_signoff_4.rst``), so the tile's IR
estimate could read its power.
