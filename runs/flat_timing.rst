Flat timing of the tile with its banks
======================================

The tile's sign-off times each bank by its timing view, so paths inside a bank and the exact
wires of a net across a bank's port are never timed together with the top. ``make
flat-timing`` closes that gap. It links the tile's routed netlist with the bank's routed
netlist for ``u_bank0`` to ``u_bank3``, reads the tile's SPEF for the top nets and the bank's
SPEF once for each instance under its path (``read_spef -path``), and reads the tile's SDC as it
stands, so the derates, uncertainty and port budgets are those of sign-off. Each corner (SS,
FF) and mode (``func``, ``shift``) is its own session. A second session of each reads the
bank's timing view in place of its netlist, as the tile alone does, and the checker sets the
two side by side, bank by bank, for the paths into and out of each bank.

The target fails on negative setup or hold slack in any flat session, on a missing netlist,
SPEF, view or constraint file, on more than 10 loaded nets without parasitics in one session,
and on a report that it cannot parse or that has no end line. Reports go to
``build/flat/<corner>_<mode>/`` as ``flat.txt`` and ``views.txt``, with the full worst paths
beside them.

Decisions
---------

- The bank's one ``final.spef`` serves both corners. ASAP7 has one set of extraction rules, and
  the per-corner copies that the views step writes hold the same values (the FF copy is
  identical to it).
- The tile's SPEF is read a second time after the SDC, because the SDC's ``set_load`` on the
  outputs comes after the first read.
- Drivers without parasitics are counted only when their net has a load. Unused SRAM outputs,
  unused adder carries and unconnected inputs are listed apart and do not count. The limit is
  10 loaded nets a session.
- The SDC's port reference (``at_mean_arrival``) is taken over every register of the flat
  design, the banks' included. In a trial with propagated clocks it named a pending-queue SRAM
  clock pin inside ``u_bank0``, where the tile alone takes a top register. Each report prints
  the reference so that the two can be compared once the tile has its tree.
- The bank has timing views of mode ``func`` only, so the ``shift`` comparison sets the flat
  bank in shift against its functional view.
- A placed tile can be timed only with ``FLAT_DEVELOPMENT=1``. It leaves every clock ideal and
  lets the tile's SPEF be absent. The make target strips the switch from the session's
  environment, and the checker fails a report made under it unless it is given
  ``--development``.

Runs on the placed tile
-----------------------

Before the tile was routed, we timed the placed tile (``3_2_place``, no clock tree),
written to Verilog from its DEF by ``flow/scripts/write_netlist.tcl``, with top parasitics
estimated from the placement by ``estimate_parasitics -placement -spef_file``, and the bank's
routed netlist and SPEF from the same finish run as the views that the placement used. Every
clock is ideal. The sessions were run by hand with the development switch, one at a time on
4 threads, and then judged with ``check_flat_timing.py --development``.

=========  ====================  ===========  ====================  ===========
session    setup WNS / TNS (ps)  views WNS    hold WNS / TNS (ps)   views WNS
=========  ====================  ===========  ====================  ===========
SS func    -159.3 / -116,944     -147.2       -11.2 / -4,666        -11.2
SS shift   +4,666.5 / 0          +5,217.8     -11.2 / -4,662        -11.2
FF func    +121.6 / 0            +121.6       -10.2 / -8,410        -10.2
FF shift   +5,140.5 / 0          +5,454.4     -10.2 / -8,414        -10.2
=========  ====================  ===========  ====================  ===========

Every session fails, and the checker ends with ``flat timing: 0 passed, 4 failed``. No loaded
net was left without parasitics, 367 unloaded drivers were set apart, and no net across a bank
port was partly annotated. The failures are the tile's own. Setup at SS is the response
allocator fed straight from ``rsp_done_valid`` and the ingress refill address, which the tile
placement record already lists. Hold is about 11 ps at the pass stages' scan inputs, which no
hold repair has seen yet. The worst paths across a bank's ports, the worst of the four banks:

=========  =====  =====  ========  =========  ==========
session    ports  check  flat ps   views ps   flat-views
=========  =====  =====  ========  =========  ==========
SS func    in     setup  -4.9      +17.3      -22.2
SS func    in     hold   +131.8    +182.9     -51.1
SS func    out    setup  -159.3    -108.7     -50.6
SS func    out    hold   +115.7    +137.5     -21.8
SS shift   in     setup  +4,666.5  +5,217.8   -551.3
FF func    in     setup  +260.2    +273.4     -13.2
FF func    in     hold   +65.1     +98.8      -33.7
FF func    out    setup  +240.8    +278.1     -37.3
FF func    out    hold   +58.4     +72.2      -13.8
=========  =====  =====  ========  =========  ==========

Flat timing reads every crossing 13 to 51 ps worse than the views, but with ideal clocks the
two models are not alike. The flat design puts every bank register at the ideal edge. The view
takes one figure out of all its paths, its largest clock tree path (329.4 ps at SS), for setup
launches and hold captures alike, so a register with less insertion than that looks early. The
worst SS path out of a bank, in both sessions::

    flat     0.0    0.0 ^ u_bank0/u_assembly.u_completions.report_valid$_DFF_P_/CLK
           105.5  105.5 ^ u_bank0/u_assembly.u_completions.report_valid$_DFF_P_/QN
            67.3  230.5 v u_bank0/output7046/Y (BUFx2_ASAP7_75t_L)
            50.4  281.0 v load_slew515321/Y (BUFx6f_ASAP7_75t_SL)
    views -329.4 -329.4   clock network delay (ideal)
           520.8  191.5 v u_bank0/rsp_done_valid (amu_bank)
            38.9  230.4 v load_slew515321/Y (BUFx6f_ASAP7_75t_SL)

The register has about 256 ps of insertion in the bank, 73 ps under the view's figure, and the
port is reached 39 ps later flat. The first top buffer adds 11 ps more flat, because it sees
the bank's real output slew (69 ps). Both offsets belong to ideal clocks, so these figures do
not yet tell which model is the optimistic one in the routed tile. With the tile's tree built
and clocks propagated, the view's arcs carry the insertion of their own registers and the
comparison becomes a true one.

In ``shift`` the paths into a bank are 551 ps worse flat at SS because the flat bank
times the reset bypass of its synchronizers (``rst_n`` straight to the registers under
``test_mode``), which the functional view does not hold. Its slack is 4.7 ns.

The same SS ``func`` session without the tile's SPEF gave a setup WNS of -28.2 ps against
-159.3 ps with the placement estimate, which is why a missing tile SPEF is refused outside
development.

Failing inputs
--------------

====================================  ======================================================  ====
input                                 result                                                  exit
====================================  ======================================================  ====
no routed tile yet                    ``flat timing: missing tile netlist:                    2
                                      'build/tile/pnr/final.v'``
placed netlist, switch exported       ``flat timing: missing tile parasitics:                 2
                                      'build/tile/pnr/final_SS.spef'``
bank SPEF path that does not exist    ``flat timing: missing bank parasitics: ...``           2
bank SPEF cut at half its nets        ``FAIL SS_func: 138165 loaded nets without parasitics,  1
                                      more than 10 (u_bank0/_050566_/Y, ...)``
report cut to 20 lines                ``FAIL SS_func: ... no end line, the session stopped    1
                                      early``
a stray line in a views report        ``FAIL FF_shift: ...:4: unparsed line: garbage line``   1
a slack that is not a number          ``FAIL FF_func: ...:17: bad number: setup_wns_ps n/a``  1
placed-tile reports, no switch given  ``FAIL SS_func: timed on a placed tile under the        1
                                      development switch; setup WNS -159.3 ps, ...``
====================================  ======================================================  ====

The first three ran through ``make flat-timing`` (the second with the placed netlist as
``FLAT_TILE_NETLIST`` and ``FLAT_DEVELOPMENT=1`` in make's environment, which the session did
not see). The cut SPEF ran as a development session, and the last four are the checker alone on
edited copies of the placed-tile reports.

With half of the bank's SPEF missing, the SS setup WNS read -147.2 ps, better than with all of
it, so the count of unannotated nets must hold the run and not the slack alone. To see that the
checker can also pass, we ran it on a copy of the placed-tile reports with every negative slack
set to 0. It printed ``flat timing: 4 passed, 0 failed`` and exited 0.

Cross-check and run time
------------------------

The SS ``func`` flat analysis was repeated in OpenSTA's own ``sta`` binary on the same inputs,
by a scratch script with the same reads. Setup WNS was -158.6 ps against -159.3 ps, TNS -116,299 ps against -116,944 ps, and hold
WNS -11.2 ps in both. Both read 9.2 fF of wire on a net across a bank port (4.3 fF in the tile,
4.9 fF in the bank), so the two SPEFs are joined at the bank's pins. ``sta`` needed 5.4 minutes
to reach its slack figures, where the make target's timer takes 15 to 25 s for a flat session and 5
to 7 s for a views session. All eight sessions took 1 minute 51 seconds one after another.

Run on the routed tile
----------------------

``make flat-timing`` on the first routed tile (``runs/tile_route.rst``, flow of ``f83234c``),
with the tile's extracted SPEF, the bank's routed netlist and SPEF, propagated clocks and no
development switch. The eight sessions took 19 to 57 s each. No loaded net was left without
parasitics.

=========  ====================  ===========  ====================  ===========
session    setup WNS / TNS (ps)  views WNS    hold WNS / TNS (ps)   views WNS
=========  ====================  ===========  ====================  ===========
SS func    -360.1 / -522,799     -364.6       -128.1 / -41,877      -131.8
SS shift   +4,850.0 / 0          +5,023.0     -128.1 / -41,862      -155.1
FF func    +68.2 / 0             +51.7        -56.3 / -40,648       -56.3
FF shift   +5,311.7 / 0          +5,332.7     -144.7 / -42,115      -129.3
=========  ====================  ===========  ====================  ===========

Every session fails, and the checker ends with ``flat timing: 0 passed, 4 failed``. The worst
setup path runs out of ``u_bank1`` (``u_assembly.output_results[58]`` to the response switch's
``g_output[3].flit[90]``); the worst hold path runs into ``u_bank2`` (the request switch's
``g_bank[2].flit[141]`` to ``u_input.elements[97]``). The worst paths across each bank's ports,
flat less views:

- SS ``func``: out of the banks, setup agrees within 4.5 ps in all four, but hold reads 55 to
  89 ps less flat; into the banks, setup reads up to 89 ps less flat (``u_bank2``), and hold
  3.7 to 73.5 ps more.
- FF ``func``: within 14 ps on setup both ways; hold into a bank up to 12.5 ps less flat, out of
  it between 2.4 ps less and 47.3 ps more.

So with the tree built the two models still differ at SS by up to about 90 ps on some
crossings, in both directions, while at FF they agree within the 4 to 6 ps of hold that the kit
notes report plus about 7 ps. Which register inside the bank each model finds worst has not
been compared path by path. In ``shift`` the paths into a bank are 307 ps (FF) and 663 ps (SS)
worse flat, because the flat bank times the reset bypass of its synchronizers, which the
functional view does not hold; their slack is still over 4.8 ns.

Not run
-------

- The crossings where flat and views differ by more than 15 ps have not been read path by
  path, so the cause of the SS differences is not known.
- Hold inside a bank, flat against the bank alone, has not been compared.
- With the tile's SPEF missing, the make target's timer reports the partly annotated nets of
  the last bank read only (665 where ``sta`` counts 2,657). With the tile's SPEF read, both
  report none. Without it the run is refused anyway outside development.

Second routed tile
------------------

``make flat-timing`` on the second routed tile (``runs/tile_route.rst``, flow of ``7f624db``)
with the same routed banks. Every session still fails, by far less:

==========  ===========  ===========  ==========  ===========  ==========  ===========
session     setup WNS    setup TNS    views       hold WNS     hold TNS    views
==========  ===========  ===========  ==========  ===========  ==========  ===========
SS func     -184.3       -55,018.6    -173.0      -31.2        -3,111.8    -31.9
SS shift    +4,846.0     0            +5,115.3    -43.1        -2,195.7    -72.3
FF func     +78.5        0            +84.4       -7.0         -39.8       -14.7
FF shift    +5,333.2     0            +5,462.9    -53.2        -106.9      -59.3
==========  ===========  ===========  ==========  ===========  ==========  ===========

Setup at SS fails on 1,591 ends flat; hold on 317 ends at SS ``func``, 276 at SS ``shift``, 14
at FF ``func`` and 16 at FF ``shift``. No loaded net lacks parasitics. Across the banks' ports
flat and views now differ by up to 39 ps at SS on ``func`` paths (hold into a bank 33 ps better
flat, setup into ``u_bank1`` and ``u_bank2`` 39 ps worse flat) and by 8 to 9 ps in each
direction at FF, against up to about 90 ps at SS on the first tile; ``shift`` setup into a bank
is about 330 ps worse flat, the synchronizers' reset bypass as before.

Fourth routed tile
------------------

``make flat-timing`` on the fourth routed tile (``runs/tile_route.rst``, flow of ``2ea3691``)
with the same routed banks. Both FF sessions now pass; both SS sessions fail:

==========  ===========  ===========  ==========  ===========  ==========  ===========
session     setup WNS    setup TNS    views       hold WNS     hold TNS    views
==========  ===========  ===========  ==========  ===========  ==========  ===========
SS func     -183.0       -55,533.5    -160.4      -29.2        -2,204.6    +15.4
SS shift    +4,847.7     0            +5,116.6    -26.0        -1,376.6    +15.4
FF func     +78.3        0            +85.1       +3.9         0           +5.1
FF shift    +5,333.0     0            +5,464.0    +4.8         0           +5.1
==========  ===========  ===========  ==========  ===========  ==========  ===========

Setup at SS fails on 1,623 ends flat, hold on 268 ends at SS ``func`` and 199 at SS ``shift``,
led by the response outputs whose budget reference falls inside ``u_bank0`` when read flat, as
on the third tile. No loaded net lacks parasitics. Across the banks' ports hold is met flat in
every session (at least +23.3 ps); setup out of the banks misses at SS by up to 108.2 ps
(``u_bank2``'s ``u_assembly.output_valid`` into the response crossbar), 4.4 ps better flat
than with the views.

Fourth tile with hold pads
--------------------------

``make flat-timing`` on the fourth tile with the 25 hold pads of ``0d449b5`` and the rebuilt
banks gives the fourth tile's figures within 0.1 ps: SS ``func`` setup -183.1 ps (1,623 ends)
and hold -29.2 ps (268), SS ``shift`` hold -26.0 ps (199), and both FF sessions pass (hold
+3.9 ps in ``func`` and +4.8 ps in ``shift``). The pads lie on paths that flat timing already
read as met.

Tile with the clock stage
-------------------------

``make flat-timing`` on the tile rebuilt with the clock stage at ``90ec800``
(``runs/tile_route.rst``, Clock stage) and the same banks: SS ``func`` setup -183.1 ps
(1,620 ends) and hold -29.3 ps (269 ends), SS ``shift`` hold -26.1 ps (201), and both FF
sessions pass (hold +3.9 ps in ``func`` and +4.8 ps in ``shift``). The register of
``rsp0_valid`` now launches about 110 ps earlier at SS; in a copy of the SS ``func`` session
with two more reports, its port reads +106.7 ps of hold and +131.0 ps of setup flat. Which hold
ends are new at SS was not read.
