Bank, fifth whole sign-off run: SIGNOFF PASS
============================================

A new checkout gave ``flow/scripts/def_to_gds.py`` a later date than the bank's GDS, so the
tile's ``make layout-tile`` at ``90ec800`` streamed the bank's GDS again from the same final DEF
(the GDS rules of both levels follow dates, not content). The tile's ``levels`` check then
failed with "amu_bank: no run of its own has judged this GDS", and
``signoff run signoff/bank.toml -j 4`` was run again on the bank as built, with version 1.6d of
the command. It took 40 minutes beside the tile's DRC and timing audit, and ended SIGNOFF PASS:
29 checks passed, and frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults
had nothing to judge.

Figures, equal to the fourth run's: setup +37.0 ps at SS, hold +3.0 ps at FF, port skew 23.1 ps
at SS, clock slew 24.1 ps, static drop 0.397% of VDD, power 180.6 mW on the workload run, 95% of
the control mutants caught.

Lines of the command's output::

    PASS  slack        36 of 36 items passed, 1101 s
    PASS  routing      6 of 6 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1577 s
    PASS  clocks       10 of 10 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 2119 s
    PASS  mutants      2 of 2 items passed, 2228 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's ``levels`` check passed on it (``runs/tile_signoff_7.rst``).
