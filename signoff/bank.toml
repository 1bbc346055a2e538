include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth/amu_bank.v"
def = "build/bank/pnr/final.def"
gds = "build/bank/pnr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters through amu_reset_sync"
[[timing.port]]
name = ["req_valid", "req_port*", "req_flit*"]
modes = ["func"]
input_ns = [0.0, 0.485]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rsp_grant_valid", "rsp_grant_port*"]
modes = ["func"]
input_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.505]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rsp_valid", "rsp_port*", "rsp_flit*"]
modes = ["func"]
output_ns = [0.0, 0.535]
load_ff = 4

[[timing.port]]
name = ["req_ready", "req_credit", "rsp_done_valid", "rsp_done_port*"]
modes = ["func"]
output_ns = [0.0, 0.46]
load_ff = 4

[[timing.port]]
name = ["spare_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 6

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.065]
output_ns = [0.0, 4.065]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
