AMU tile timing
===============

The tile runs on two clocks in two modes. ``clk`` drives the whole core, the four banks
included, and ``pclk`` drives the APB slave alone. Mode ``func`` is normal operation and mode
``shift`` is scan shift from the tester. Both levels close setup at the SS corner (0.63 V,
100 C) with on-chip variation, and hold closes at SS and FF. The folder ``constraints/`` holds
one file for each level and mode (``tile_func.sdc``, ``tile_shift.sdc``, ``bank_func.sdc`` and
``bank_shift.sdc``). Each file stands alone, because the flow copies it to its results before
it is read again. Times are in ps and loads in fF.

Clocks
------

========  ======  ======  ======  ================================================
clock     port    func    shift   registers
========  ======  ======  ======  ================================================
``clk``   clk     833     10,000  core, pass-through stages, every bank register
``pclk``  pclk    5,000   10,000  APB slave and its held registers (tile only)
========  ======  ======  ======  ================================================

``pclk`` is asynchronous to ``clk`` in function. In shift the tester drives both clocks with
the same period and waveform, so they are related there.

Every clock carries 25 ps of setup and 8 ps of hold uncertainty. Cell and net delays are
derated by 5%, early and late. The register-file macros have only a typical view, so their
cell delays carry 10% in place of 5%.

Port budgets count from the mean clock arrival at the registers, through the sign-off
command's ``at_mean_arrival`` procedure. After clock tree synthesis the flow must source the
file again with ``clock_tree_built`` set to 1. Every clock is then propagated and each budget
gets its reference pin, so a budget keeps its meaning once the tree is built.

Modes
-----

=====  ===========  =============  ==========================================================
mode   ``scan_en``  ``test_mode``  effect
=====  ===========  =============  ==========================================================
func   0            0              scan multiplexers pass functional data, and the resets
                                   come through their synchronizers
shift  1            1              every flop loads its scan input, every clock gate is open,
                                   and the resets come straight from their pins
=====  ===========  =============  ==========================================================

Both inputs are held by case analysis in each mode. No capture mode is timed.

Tile port budgets
-----------------

The specification gives the tile's budgets. Each figure is the time taken outside the tile,
given as ``-max``. Every ``-min`` is 0, which times hold with no delay outside.

======================================================  =====  =======  ======  ====
ports                                                   clock  func     shift   load
======================================================  =====  =======  ======  ====
``req<p>_valid``, ``req<p>_flit``, ``rsp<q>_ready``,    clk    375      4,000
``rsp<q>_credit``
``req<p>_ready``, ``req<p>_credit``, ``rsp<q>_valid``,  clk    375      4,000   4
``rsp<q>_flit``
``pass_east_in``, ``pass_west_in``                      clk    417      4,000
``pass_east_out``, ``pass_west_out``                    clk    417      4,000   4
``apb_psel``, ``apb_penable``, ``apb_pwrite``,          pclk   2,000    4,000
``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``         pclk   2,000    4,000   6
``scan_in`` except bit 31                               clk    417      4,000
``scan_out`` except bit 31                              clk    417      4,000   6
``scan_in[31]``                                         pclk   417      4,000
``scan_out[31]``                                        pclk   417      4,000   6
``rst_n``                                               clk    bounded  4,000
``presetn``                                             pclk   bounded  4,000
======================================================  =====  =======  ======  ====

- Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``.
- In shift every output carries 6 fF.
- The scan ports carry no data in function. We still give them half a core period outside, so
  that the first and last flop of every chain stay timed in both modes. Bit 31 is the chain of
  the APB block's ``pclk`` flops, so its two ports are timed on ``pclk``.
- In function ``rst_n`` and ``presetn`` have no input delay. They are asynchronous and are
  bounded as the exceptions below describe. In shift the tester drives them like any other
  input.

Bank port budgets
-----------------

Every port of the bank faces the top, so its budgets follow from the floorplan of the AMU tile
plan (section Floorplan) and from the cells that launch and capture on each side. Every path
across the bank's edge starts and ends at a register on ``clk``, so it has 833 - 25 = 808 ps.
We estimate what the top and the bank each need, share the rest equally, and give the bank the
top's share as its outside delay, rounded to 5 ps.

Figures at SS and LVT, with the 5% derate:

============================================================  =====
item                                                          ps
============================================================  =====
clock to output of ``DFFHQNx2`` (40 ps clock slew, 11.5 fF)   110
setup of ``DFFHQN``                                           25
port buffer or one repeater                                   30
one gate level (AO22, mux or NAND with its fan-out)           30
register-file address setup (50 ps and the 10% derate)        55
repeated wire on M4 and M5, per um                            0.7
============================================================  =====

The wire figure was measured in OpenSTA on a chain of ``BUFx8_ASAP7_75t_L`` at 150 um spacing,
with the platform's M4 and M5 resistance and capacitance (0.69 ps/um). ``BUFx4_ASAP7_75t_L``
at 100 um gave 0.85 ps/um and ``BUFx12f_ASAP7_75t_L`` at 100 um gave 0.56, so 0.7 is a middle
value for the sizes that repair will choose.

Routes on the top:

==================  ====================================================================  ======
signals             longest route                                                         um
==================  ====================================================================  ======
request and grant   from a register in the north band above bank b to the bank's north    200
inputs, counter     edge: the band's height (122 um), one channel (12 um) and half the
outputs             bank's edge (63 um)
response outputs    from bank b to the output register of port q, three bank pitches      500
                    away (3 x 138 um), and down the band below the SRAM row (88 um)
``rst_n``           from the top reset register at the clock entry in the middle of the   260
                    south band to bank 0 or 3 (207 um) and across the band (48 um)
``spare_out``       from the bank's north edge over the bank on M7 (185 um), across the   440
                    south band (48 um) and along it to the APB block (207 um)
scan ports          from the tile's scan pins below the bank across the south band        48
==================  ====================================================================  ======

What each side needs, in ps:

- Request inputs. Top: clock to output and 200 um of wire, 110 + 140 = 250. Bank: the input
  register at the pins behind a buffer and 50 um, 30 + 35 + 25 = 90.
- Grant inputs. Top: 250, as for requests. Bank: a buffer and 50 um to the ready-list heads,
  two levels of head multiplexer, a repeater and 80 um along the five assembly SRAMs, and their
  address setup, 30 + 35 + 60 + 30 + 56 + 55 = 266.
- ``rst_n``. Top: 110 + 182 = 292. Bank: its reset synchronizer near the pin, 90.
- Response outputs. Top: 500 um of wire, the 4:1 response crossbar and setup at the tile output
  register, 350 + 60 + 25 = 435. Bank: the response register at the edge, 50 um and a buffer,
  110 + 35 + 30 = 175.
- Counter outputs (ready, credits and completions). Top: 200 um, an incrementer and select of
  four levels and setup, 140 + 120 + 25 = 285. Bank: 175.
- ``spare_out``. Top: 440 um, the sticky OR of the status bit and setup, 308 + 30 + 25 = 363.
  Bank: 175.
- Scan ports in function. The top adds the south band and a buffer to the tile's own 417, so
  417 + 34 + 30 = 481, and the bank keeps the rest.

==============================================  ===  ====  ======  =======  ======
bank ports                                      top  bank  margin  outside  inside
==============================================  ===  ====  ======  =======  ======
``req_valid``, ``req_port``, ``req_flit``       250  90    468     485      323
``rsp_grant_valid``, ``rsp_grant_port``         250  266   292     395      413
``rst_n``                                       292  90    426     505      303
``rsp_valid``, ``rsp_port``, ``rsp_flit``       435  175   198     535      273
``req_ready``, ``req_credit``,                  285  175   348     460      348
``rsp_done_valid``, ``rsp_done_port``
``spare_out``                                   363  175   270     500      308
``scan_in``, ``scan_out`` (func)                481                480      328
==============================================  ===  ====  ======  =======  ======

Every ``-min`` is 0. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and outputs carry 4 fF on the
request and response ports and 6 fF on ``spare_out`` and ``scan_out``, as at the tile. The
loads hold only if the top places a repeater within about 20 um of each bank pin.

The bank's ``rst_n`` is the top's registered, synchronized reset, so it is a synchronous input
with a budget. The bank synchronizes it again, and the fixed offset of two cycles between the
top and the banks leaving reset relies on this path being timed.

In shift the tile's 4,000 ps reach the bank's scan ports across the south band, so these take
4,000 + 34 + 30 = 4,064, rounded to 4,065. Every other bank port takes 4,000, far more than the
top's registers need at the tester period.

The bank's locked limits give no port budgets, so its sign-off configuration carries these
figures as its port limits.

Exceptions
----------

Every exception stands in the constraint files with its reason in the comment right above it.

=====  ===========================================  ===================  ===============================================
mode   constraint                                   objects              reason
=====  ===========================================  ===================  ===============================================
func   ``set_case_analysis 0``                      ``scan_en`` and      function holds scan shift and the reset bypass
                                                    ``test_mode``        off
shift  ``set_case_analysis 1``                      ``scan_en`` and      shift loads every flop from its scan input and
                                                    ``test_mode``        takes the resets from their pins
func   ``set_max_delay 833 -ignore_clock_latency``  ``clk`` to ``pclk``  the clocks are asynchronous and every crossing
                                                    and back             ends in a synchronizer or in a held register
                                                                         qualified by one, so it needs a settling bound,
                                                                         not a clock relation
func   ``set_false_path -hold``                     ``clk`` to ``pclk``  hold has no meaning between unrelated clocks,
                                                    and back             and a synchronizer samples every crossing
func   ``set_max_delay 833 -ignore_clock_latency``  from ``rst_n`` and   asynchronous resets that reach only the first
                                                    ``presetn``          stages of ``amu_reset_sync``
func   ``set_false_path -hold``                     from ``rst_n`` and   hold into a synchronizer first stage has no
                                                    ``presetn``          meaning for an asynchronous input
shift  ``set_false_path -hold``                     ``clk`` to ``pclk``  every flop loads its scan input and each chain
                                                    and back             stays in one clock, so no captured path
                                                                         crosses, and the two trees are not balanced to
                                                                         each other
=====  ===========================================  ===================  ===============================================

The bound of one core period on crossings and resets is far shorter than the two synchronizer
cycles on either side. A held word (``CONFIG``, the counter snapshot) has therefore settled
before the synchronized control that qualifies it arrives. The bits of ``CONFIG``, each
synchronized on its own, change within one core cycle of each other, and the first stages of
one reset see its assertion in the same cycle. The specification's limit on the longest bound
is 833 ps.

The bank has one clock and no asynchronous input, so its only exceptions are the case analysis
of each mode. No mode holds a blanket false path or a clock group.
