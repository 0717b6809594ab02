include = "signoff/dir_pool.limits.toml"
design = "designs/dir_pool.json"

[files]
synth = "build/dir_pool/synth/synth.v"
def = "build/dir_pool/final.def"
gds = "build/dir_pool/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_pool_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the bench runs the whole slice, so the other partition's SRAM needs its model too
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# every port: driver and load of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# channel interfaces, through the top's channel registers beside the pool
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.275]

[[timing.port]]
name = "snp_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.275]

[[timing.port]]
name = "ack_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "pool_hold"
output_ns = [0.0, 0.275]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.275]

# pool relay: recall answers and messages through its registers, operation lanes after its choice
[[timing.port]]
name = "rcl_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "pr_*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pq0_*"
input_ns = [0.0, 0.975]

[[timing.port]]
name = "pq1_*"
input_ns = [0.0, 0.975]

# vector-mode hit responses into the response merge
[[timing.port]]
name = "vrsp_*"
output_ns = [0.0, 0.875]

# scan
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]", "ack_data[6]", "ack_data[7]"]
reason = "the pool matches an acknowledgment by its whole tracker, unit and slot, and counts it alike whatever its kind, so the kind and agent fields (bits [7:0]) are not read by the logic; an assertion checks them in simulation only, and they are for the home agent"

[[allow]]
what = "unread_input"
names = ["req_data[30]", "req_data[31]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]"]
reason = "the crossbar sends the pool configuration writes only, so their opcode is known; a configuration write carries its register in line-address bits [7:0] and its value in bits [41:10], and bits [9:8] carry nothing"
