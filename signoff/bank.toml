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
