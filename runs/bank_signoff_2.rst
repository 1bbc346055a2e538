Bank, second whole sign-off run
===============================

The second whole ``signoff run signoff/bank.toml -j 4 --record`` was made on the bank rebuilt
from commit ``92e3b02`` (M5 straps at 1.35 um and M6 straps at 2.7 um) with the bank RTL of
``82cf445``. It took 95 minutes beside other work and ended SIGNOFF FAIL. It wrote the bank's
rows of ``runs/signoff.csv``.

==========  ============================================================================
check       result
==========  ============================================================================
ir          both drops passed (0.397% on VDD, 0.382% on VSS, limit 0.5%); the check failed
            only because the pending row ``bank:ir`` still stood
drc         one marker of V0.M1.AUX.3 at (22.91, 10.66) um, in the 56 of 280 windows that
            the deck drew
record      the row ``bank:record`` still stood, although the run wrote the figures
==========  ============================================================================

Every other check passed: setup +38.8 ps at SS, hold +3.0 ps at FF, port skew 22.5 ps, clock
slew 23.9 ps, power 180.5 mW on the workload run, no router violation and no open, lines and
branches 100% covered, 30 of 30 and 19 of 20 control mutants caught, structure clean with the
[[allow]] entries.

Lines of report.json (cut at 110 characters)::

    ir          pass  drop/VDD: 0.39729 % (at most 0.5), 2.78 mV at u_assembly.g_memory[2].u_result.u_macro
    ir          pass  drop/VSS: 0.38171 % (at most 0.5), 2.67 mV at u_assembly.g_memory[1].u_result.u_macro
    drc         fail  rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
                      perpendicular to the M1 length' at (22.91, 10.66) in amu_bank; stock blocks have none
    slack       pass  setup/func/SS: 0.038759 ns (at least 0)
    mutants     pass  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Cause and fix
-------------

- Drop. The first run's 0.79% sat at every SRAM: each draws about 12 mA through its M4 bars, and
  only three M5 straps a rail crossed a macro. With the pitches halved each bar has twice the
  vias to M5 and the straps four times the vias to M6, and the worst drop fell to 2.78 mV. A
  trial with straps of the SRAMs' own grid only, at a finer pitch, cut the core straps at each
  macro's edge and left 2,142 router violations at the pins of the MY macros, so it was
  dropped.
- V0.M1.AUX.3. The marker lies in an OR2x2 where the router ran a signal on M1 over the cell's
  contact (net ``_037870_``, 18 nm of M1 at x = 22.905 um). The bank was routed from M1 up,
  where stock blocks start at M2, and the routed bank held about 30,000 such M1 pieces. The
  detailed router now starts at M2 (``route_bottom_layer``), and the bank is routed again.
