Bank, third whole sign-off run: SIGNOFF PASS
============================================

The third whole ``signoff run signoff/bank.toml -j 4 --record`` was made on the bank rebuilt
from commit ``d030248`` (straps of ``92e3b02``, detailed routing from M2 up) with the bank RTL
of ``82cf445`` and the top RTL of ``0e93812`` in the testbench. It took 81 minutes beside other
work and ended SIGNOFF PASS: 28 checks passed, and frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults and record had nothing to judge. It wrote the bank's rows of
``runs/signoff.csv``.

Figures: setup +37.0 ps at SS, hold +3.0 ps at FF, port skew 23.1 ps at SS, clock slew 24.1 ps
at TT, static drop 0.397% on VDD and 0.382% on VSS, power 180.6 mW on the workload run, no
router violation, no open and no short, lines and branches 100% covered, 30 of 30 and 19 of 20
control mutants caught, 28 of 28 slack items over both modes and corners.

Lines of report.json (cut at 110 characters)::

    slack      pass  setup/func/SS: 0.037002 ns (at least 0), g_lane[5].u_lane.retired_value[0]$_DFF_P_/QN to g_lane
    slack      pass  hold/func/SS: 0.013125 ns (at least 0), u_pending.buffer0[98]$_DFF_P_/QN to g_lane[0].u_lane.u_
    clocks     pass  port_skew/func/SS/clk: 0.023071 ns (at most 0.04165), u_assembly.g_list[2].head[2]$_DFFE_PP_/CL
    ir         pass  drop/VDD: 0.39729 % (at most 0.5), 2.78 mV at u_assembly.g_memory[2].u_result.u_macro (100.176,
    ir         pass  drop/VSS: 0.38171 % (at most 0.5), 2.67 mV at u_assembly.g_memory[1].u_result.u_macro (82.582,
    power      pass  total: 180.6 mW on the run test=workload, mode func, corner TT
    drc        pass  deck: ran 258 rules; markers in /var/cache/amu-build/signoff/bank/drc/violations.txt
    drc        note  the deck ran on 56 of the die's 280 windows; --seed draws others
    mutants    note  survivor 95 (control): rtl/amu_assembly.v:381: u_assembly.g_entry[41].link_hit stuck at 1
    routing    pass  opens: 0 of 71910 signal nets open

Not checked by this run:

- The DRC deck ran on 56 of the 280 windows of the die that it drew. The other windows were not
  run, and a run with another ``--seed`` would draw others.
- The register files have no layout and only a typical timing view, so paths through them and
  their power are estimates, and LVS and DRC take them as their LEF pins.
- The survivor of the control mutants (the stuck link-hit condition in the assembly's ready
  list) still has no directed test.
