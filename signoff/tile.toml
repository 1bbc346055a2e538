include = "signoff/tile.limits.toml"
design = "design.json"
# The tile is read flat with its four banks, about five times the bank; every tool gets three
# times its time.
patience = 3

# The tile's layout folder; -D tile_pnr=FOLDER judges a layout built elsewhere.
[vars]
tile_pnr = "build/tile/pnr"

[files]
synth = "build/tile/synth/amu_tile.v"
def = "$tile_pnr/final.def"
gds = "$tile_pnr/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "amu_bank"
lef = "build/bank/views/amu_bank.lef"
gds = "build/bank/pnr/final.gds"
lib = { slow = "build/bank/views/amu_bank_SS.lib", typical = "build/bank/views/amu_bank_TT.lib", fast = "build/bank/views/amu_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters through its own amu_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.clear_pulse", "u_apb_regs.count_enable_held", "u_apb_regs.snapshot_request"]
reason = "the snapshot request and acknowledge and the two CONFIG bits each cross through a two-stage amu_sync (interface document, APB registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
reason = "the core domain's synchronized reset enters the APB domain through the two-stage amu_sync u_sync_core_reset, so that core-domain accesses answer with an error while the core is in reset (interface document, APB registers)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.banks_ready_held", "u_apb_regs.count_held", "u_apb_regs.spare_error_snapshot"]
to = ["u_apb_regs.read_data"]
reason = "the snapshot of the counters and STATUS is held in the core domain from the request until the acknowledge, and read_data takes it only once the acknowledge has come through u_sync_ack"

[[crossing]]
scheme = "static"
from = ["u_bank*.rsp_flit[25]", "u_bank*.rsp_flit[26]", "u_bank*.rsp_flit[27]", "u_bank*.rsp_flit[28]", "u_bank*.rsp_flit[29]", "u_bank*.rsp_flit[30]", "u_bank*.rsp_flit[31]"]
to = ["u_response_switch.g_output[*].flit"]
reason = "only rsp_flit[25] to rsp_flit[31] of each bank cross here: the reserved response header bits, which the bank ties to 0 and whose timing view has no arc, so they read as asynchronous"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and CONFIG is the only writable register, with bits 0 and 1; its bits 31 to 2 are reserved (interface document, APB registers)"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
