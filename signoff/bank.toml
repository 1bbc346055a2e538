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

[[allow]]
what = "unread_input"
names = ["req_flit[42]", "req_flit[43]", "req_flit[44]", "req_flit[45]", "req_flit[46]", "req_flit[47]", "req_flit[122]", "req_flit[123]", "req_flit[124]", "req_flit[125]", "req_flit[126]", "req_flit[127]", "req_flit[202]", "req_flit[203]", "req_flit[204]", "req_flit[205]", "req_flit[206]", "req_flit[207]", "req_flit[282]", "req_flit[283]", "req_flit[284]", "req_flit[285]", "req_flit[286]", "req_flit[287]", "req_flit[26]", "req_flit[27]", "req_flit[28]", "req_flit[29]", "req_flit[30]", "req_flit[31]", "req_flit[8]", "req_flit[9]"]
reason = "address bits [15:10] of each element, the reserved header bits and the bank field are ignored by the bank, as the interface document's request format states"

[[allow]]
what = "constant_output"
names = ["rsp_flit[25]", "rsp_flit[26]", "rsp_flit[27]", "rsp_flit[28]", "rsp_flit[29]", "rsp_flit[30]", "rsp_flit[31]", "spare_out[1]"]
reason = "the reserved response header bits read 0 and spare_out[1] is an ECO spare output tied low in the base revision"
