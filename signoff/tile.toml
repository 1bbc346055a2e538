include = "signoff/tile.limits.toml"
design = "design.json"
# The tile is read flat with its four banks, about five times the bank; every tool gets three
# times its time.
patience = 3

[files]
synth = "build/tile/synth/amu_tile.v"
def = "build/tile/pnr/final.def"
gds = "build/tile/pnr/final.gds"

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

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
