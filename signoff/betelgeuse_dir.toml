include = "signoff/betelgeuse_dir.limits.toml"
design = "design.json"

[files]
synth = "build/betelgeuse_dir/synth/synth.v"
def = "build/betelgeuse_dir/final.def"
gds = "build/betelgeuse_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/betelgeuse_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/betelgeuse_dir_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/views/dir_bank.lef"
gds = "build/dir_bank/final.gds"
lib = { slow = "build/dir_bank/views/dir_bank_SS.lib", typical = "build/dir_bank/views/dir_bank_TT.lib", fast = "build/dir_bank/views/dir_bank_FF.lib" }

[[macro]]
name = "dir_pool"
lef = "build/dir_pool/views/dir_pool.lef"
gds = "build/dir_pool/final.gds"
lib = { slow = "build/dir_pool/views/dir_pool_SS.lib", typical = "build/dir_pool/views/dir_pool_TT.lib", fast = "build/dir_pool/views/dir_pool_FF.lib" }

# every port: driver and load of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports take the south-edge budgets in mode func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]

# mode shift keeps the functional budgets, and times the scan ports
[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rsp*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "snp*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ack*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mh*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is an asynchronous input from outside the slice; the reset synchronizer takes it"
