# written by scripts/eco_config.py from signoff/dir_bank.toml (make eco-config); edit the generator, not this file
include = "signoff/dir_bank_eco.limits.toml"
design = "designs/dir_bank_eco.json"

[files]
synth = "build/eco/dir_bank/synth/synth.v"
def = "build/eco/dir_bank/final.def"
gds = "build/eco/dir_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# the bench runs the whole slice, so the other partition's SRAM needs its model too
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# every port: driver and load of the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# channel interfaces, through the top's channel registers beside the bank
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "bank_id*"
input_ns = [0.0, 0.575]

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "vhit_*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "sched_*"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.425]

[[timing.port]]
name = "snp_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ack_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "mh_*"
output_ns = [0.0, 0.425]

# pool port, to and from the pool relay at the far end of the spine
[[timing.port]]
name = "pq_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "pr_*"
input_ns = [0.0, 0.625]

[[timing.port]]
name = "rcl_*"
output_ns = [0.0, 0.8]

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
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]", "ack_data[6]", "ack_data[7]",
         "ack_data[13]", "ack_data[14]", "ack_data[15]"]
reason = "an acknowledgment reaches the bank by the entry number in its tracker and counts alike whatever its kind, so the kind and agent fields (bits [7:0]) and the tracker's unit bits (bits [15:13]) are not read; the kind and agent are for the home agent"

[[allow]]
what = "unread_input"
names = ["req_data[22]", "req_data[23]", "pr_data[0]"]
reason = "line-address bits [1:0] select the bank, so the crossbar has decoded them before the request arrives; pr_data[0] is the spare bit of the pool message"

# the changed bank is placed and routed again from the netlist with every change, since the nets
# that the changes from release 1.4 on read carry no name in release 1.3's routed bank (run record
# eco_bank_2). The frozen design's floorplan, pin, macro and grid scripts keep the partition's face
# to the top.
[frozen]
start = "build/eco/dir_bank_1.3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "placed and routed again from the patched netlist with the frozen design's scripts: only the partition's ports, pins, pin order and outline are kept, which the top was laid out against"
