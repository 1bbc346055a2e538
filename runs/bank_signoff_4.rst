Bank, fourth whole sign-off run: SIGNOFF PASS
=============================================

The bank was rebuilt from a clean checkout of ``dbf4f70`` (bank RTL of ``82cf445``, top RTL of
``0e93812`` in the testbench) by ``make layout-bank``, and ``signoff run signoff/bank.toml -j 4``
was run on it with version 1.6d of the command. It took 48 minutes beside the tile's layout and
``--only`` runs, and ended SIGNOFF PASS: 29 checks passed, and frozen, antenna (the kit has no
antenna rules), rebuilt, levels and faults had nothing to judge. The record check found the
run's main figures within 2% of the bank's rows of ``runs/signoff.csv``.

Figures, equal to the third run's: setup +37.0 ps at SS, hold +3.0 ps at FF, port skew 23.1 ps
at SS, clock slew 24.1 ps, static drop 0.397% of VDD, power 180.6 mW on the workload run, no
router violation, lines and branches 100% covered, 95% of the control mutants caught.

Lines of the command's output::

    PASS  slack        36 of 36 items passed, 1086 s
    PASS  routing      6 of 6 items passed, 1968 s
    PASS  clocks       10 of 10 items passed, 2444 s
    PASS  ir           2 of 2 items passed, 2451 s
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  mutants      2 of 2 items passed, 2849 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This run's ``report.json`` is also what the tile's IR estimate (``make ir-tile``) and the tile's
``levels`` check read.
