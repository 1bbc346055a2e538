Bank, first whole sign-off run
==============================

The first whole ``signoff run signoff/bank.toml -j 4`` was made on the routed bank built from
the bank RTL of commit ``82cf445`` (49,224 synthesized cells, 14,721 flip-flops, LANES = 8),
with the layout scripts as they stood before they were committed in ``cb8085c``.
It took about 75 minutes beside other work and ended SIGNOFF FAIL with three failing checks.
Every other check passed.

==========  ============================================================================
check       result
==========  ============================================================================
structure   8 constant outputs and 32 unread inputs not listed under [[allow]]
ir          0.787% on VDD and 0.783% on VSS against 0.5%, 5.51 mV at the assembly
            header SRAM in the north-east corner (126.1, 177.3 um)
record      runs/signoff.csv has no row for the bank
==========  ============================================================================

Lines of report.json, one to four items a check (cut at 110 characters)::

    slack       pass  setup/func/SS: 0.029035 ns (at least 0), rsp_grant_port[0] to u_assembly.g_memory[2].u_result.u_macro/raddr_in[2]
    slack       pass  output_setup/func/SS: 0.10761 ns (at least 0), u_assembly.output_port[1]$_DFF_P_/QN to rsp_port[1]
    slack       pass  hold/func/SS: 0.016354 ns (at least 0), u_pending.buffer_count[1]$_DFF_P_/QN to g_lane[0].u_lane.u_fifo.count[2]$_DFF_P_/SI
    slack       pass  output_hold/func/SS: 0.080872 ns (at least 0), u_dispatch.spare_error_seen$_DFF_P_/QN to scan_out[10]
    clocks      pass  tree/func: 14739 clock pins
    clocks      pass  port_skew/func/SS/clk: 0.022561 ns (at most 0.04165), u_assembly.output_port[0]$_DFF_P_/CLK at 0.2983, mean 0.2757; 0 of 738 port reg
    clocks      pass  slew/func/TT: 23.428 ps (at most 60), g_lane[2].u_lane.retired_value[27]$_DFF_P_/CLK; 0 of 14721 pins over
    clocks      pass  port_skew/func/TT/clk: 0.012477 ns (at most 0.04165), u_assembly.output_port[0]$_DFF_P_/CLK at 0.2194, mean 0.2069; 0 of 738 port reg
    electrical  pass  slew/func/SS: 0 pins over; worst g_lane[2].u_lane.u_results.u_control_gate.u_icg/SE 0.2571 ns (at most 0.32)
    electrical  pass  capacitance/func/SS: 0 pins over; worst _051281_/Y 6.573 fF (at most 23.04)
    electrical  pass  slew/func/TT: 0 pins over; worst g_lane[2].u_lane.u_results.u_control_gate.u_icg/SE 0.1816 ns (at most 0.32)
    electrical  pass  capacitance/func/TT: 0 pins over; worst _051281_/Y 6.845 fF (at most 23.04)
    routing     pass  inside: 0 signal nets have a wire or pin wholly outside the die
    routing     pass  opens: 0 of 73252 signal nets open
    routing     pass  rules: 0 violations
    routing     pass  shorts: 0 shorts
    drc         pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    drc         pass  gds/cells: 0 cells differ between the GDS and the database
    drc         pass  deck: ran 258 rules; markers in /var/cache/amu-build/signoff/bank/drc/violations.txt
    lvs         pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs         pass  gds/cells: 0 cells differ between the GDS and the database
    lvs         pass  wells: 0 n-wells reach no tap (fill every row)
    lvs         pass  devices: 0 shapes on device layers are drawn over the cells
    ir          fail  drop/VDD: 0.787 % (at most 0.5), 5.51 mV at u_assembly.u_header.u_macro (126.13, 177.312)
    ir          fail  drop/VSS: 0.78314 % (at most 0.5), 5.48 mV at u_assembly.u_header.u_macro (126.13, 177.312)
    power       pass  annotated: 100 % (at least 95), of 284988 pins
    power       pass  total: 180 mW on the run test=workload, mode func, corner TT
    power       pass  period/clk: the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.833 ns
    mutants     pass  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants     pass  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent); see /var/cache/amu-build/signoff/bank/mutant
    coverage    pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage    pass  lines: 100 % (at least 90), 250 of 250 covered
    coverage    pass  branches: 99.138 % (at least 90), 115 of 116 covered; not rtl/amu_reset_sync.v:19 (cond_then); see /var/cache/amu-build/
    gatesim     pass  synth/test=workload: passes from seed1, seed2, seed3, ones
    gatesim     pass  synth/test=latency: passes from seed1, seed2, seed3, ones
    gatesim     pass  synth/test=same_word: passes from seed1, seed2, seed3, ones
    gatesim     pass  synth/test=collisions: passes from seed1, seed2, seed3, ones
    rtl         pass  ports: the same port bits as the RTL
    rtl         pass  outputs: 298 of 298 outputs proved equal to the RTL
    rtl         pass  registers: 14721 of 14721 registers' next states proved equal to the RTL
    rtl         pass  clocks: 14721 of 14721 registers' clocks and edges proved equal to the RTL
    equiv       pass  ports: the same port bits as the synthesised netlist
    equiv       pass  outputs: 298 of 298 outputs proved equal to the synthesised netlist
    equiv       pass  registers: 14721 of 14721 registers' next states proved equal to the synthesised netlist
    equiv       pass  clocks: 14721 of 14721 registers' clocks and edges proved equal to the synthesised netlist
    crossings   pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    crossings   pass  unlisted/func: 0 crossings with no [[crossing]] entry
    crossings   pass  reset/rst_n: 1 crossings

Figures: setup slack +29.0 ps at SS, hold slack +3.8 ps at FF, clock latency 276 ps and skew
30 ps at SS, port skew 22.6 ps, clock slew 23.4 ps at TT, power 180 mW on the workload run
(152 mW of it in the SRAM macros), 0 router violations, DRC and LVS clean, lines 100% and
branches 99.1% covered, 30 of 30 and 18 of 20 control mutants caught.

Diagnosis and what followed:

- The constant outputs are the reserved response header bits [31:25] and ``spare_out[1]``,
  and the unread inputs are address bits [15:10] of each element, the reserved header bits
  and the bank field. The interface document defines all of them so, and the configuration
  now lists them under [[allow]] with that reason. Not yet confirmed by a new run.
- The drop is highest at the north row of SRAMs, which the M5 and M6 straps cross only
  between macros. It stays open in the pending list until the grid is strengthened there.
- The record needs a whole run with ``--record``, which was not repeated in this session.
