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

# static drop: fed from the bumps, 50 um apart for each rail, at five points along the M9 strap under each pad
[power]
sources.VDD = [
  ["M9", 318.410, 6.500], ["M9", 318.410, 9.500], ["M9", 318.410, 12.500], ["M9", 318.410, 15.500], ["M9", 318.410, 18.500],
  ["M9", 318.410, 56.500], ["M9", 318.410, 59.500], ["M9", 318.410, 62.500], ["M9", 318.410, 65.500], ["M9", 318.410, 68.500],
  ["M9", 318.410, 106.500], ["M9", 318.410, 109.500], ["M9", 318.410, 112.500], ["M9", 318.410, 115.500], ["M9", 318.410, 118.500],
  ["M9", 318.410, 156.500], ["M9", 318.410, 159.500], ["M9", 318.410, 162.500], ["M9", 318.410, 165.500], ["M9", 318.410, 168.500],
  ["M9", 318.410, 206.500], ["M9", 318.410, 209.500], ["M9", 318.410, 212.500], ["M9", 318.410, 215.500], ["M9", 318.410, 218.500],
  ["M9", 268.410, 6.500], ["M9", 268.410, 9.500], ["M9", 268.410, 12.500], ["M9", 268.410, 15.500], ["M9", 268.410, 18.500],
  ["M9", 268.410, 56.500], ["M9", 268.410, 59.500], ["M9", 268.410, 62.500], ["M9", 268.410, 65.500], ["M9", 268.410, 68.500],
  ["M9", 268.410, 106.500], ["M9", 268.410, 109.500], ["M9", 268.410, 112.500], ["M9", 268.410, 115.500], ["M9", 268.410, 118.500],
  ["M9", 268.410, 156.500], ["M9", 268.410, 159.500], ["M9", 268.410, 162.500], ["M9", 268.410, 165.500], ["M9", 268.410, 168.500],
  ["M9", 268.410, 206.500], ["M9", 268.410, 209.500], ["M9", 268.410, 212.500], ["M9", 268.410, 215.500], ["M9", 268.410, 218.500],
  ["M9", 218.410, 6.500], ["M9", 218.410, 9.500], ["M9", 218.410, 12.500], ["M9", 218.410, 15.500], ["M9", 218.410, 18.500],
  ["M9", 218.410, 56.500], ["M9", 218.410, 59.500], ["M9", 218.410, 62.500], ["M9", 218.410, 65.500], ["M9", 218.410, 68.500],
  ["M9", 218.410, 106.500], ["M9", 218.410, 109.500], ["M9", 218.410, 112.500], ["M9", 218.410, 115.500], ["M9", 218.410, 118.500],
  ["M9", 218.410, 156.500], ["M9", 218.410, 159.500], ["M9", 218.410, 162.500], ["M9", 218.410, 165.500], ["M9", 218.410, 168.500],
  ["M9", 218.410, 206.500], ["M9", 218.410, 209.500], ["M9", 218.410, 212.500], ["M9", 218.410, 215.500], ["M9", 218.410, 218.500],
  ["M9", 168.410, 6.500], ["M9", 168.410, 9.500], ["M9", 168.410, 12.500], ["M9", 168.410, 15.500], ["M9", 168.410, 18.500],
  ["M9", 168.410, 56.500], ["M9", 168.410, 59.500], ["M9", 168.410, 62.500], ["M9", 168.410, 65.500], ["M9", 168.410, 68.500],
  ["M9", 168.410, 106.500], ["M9", 168.410, 109.500], ["M9", 168.410, 112.500], ["M9", 168.410, 115.500], ["M9", 168.410, 118.500],
  ["M9", 168.410, 156.500], ["M9", 168.410, 159.500], ["M9", 168.410, 162.500], ["M9", 168.410, 165.500], ["M9", 168.410, 168.500],
  ["M9", 168.410, 206.500], ["M9", 168.410, 209.500], ["M9", 168.410, 212.500], ["M9", 168.410, 215.500], ["M9", 168.410, 218.500],
  ["M9", 118.410, 6.500], ["M9", 118.410, 9.500], ["M9", 118.410, 12.500], ["M9", 118.410, 15.500], ["M9", 118.410, 18.500],
  ["M9", 118.410, 56.500], ["M9", 118.410, 59.500], ["M9", 118.410, 62.500], ["M9", 118.410, 65.500], ["M9", 118.410, 68.500],
  ["M9", 118.410, 106.500], ["M9", 118.410, 109.500], ["M9", 118.410, 112.500], ["M9", 118.410, 115.500], ["M9", 118.410, 118.500],
  ["M9", 118.410, 156.500], ["M9", 118.410, 159.500], ["M9", 118.410, 162.500], ["M9", 118.410, 165.500], ["M9", 118.410, 168.500],
  ["M9", 118.410, 206.500], ["M9", 118.410, 209.500], ["M9", 118.410, 212.500], ["M9", 118.410, 215.500], ["M9", 118.410, 218.500],
  ["M9", 118.410, 256.500], ["M9", 118.410, 259.500], ["M9", 118.410, 262.500], ["M9", 118.410, 265.500], ["M9", 118.410, 268.500],
  ["M9", 118.410, 306.500], ["M9", 118.410, 309.500], ["M9", 118.410, 312.500], ["M9", 118.410, 315.500], ["M9", 118.410, 318.500],
  ["M9", 118.410, 356.500], ["M9", 118.410, 359.500], ["M9", 118.410, 362.500], ["M9", 118.410, 365.500], ["M9", 118.410, 368.500],
  ["M9", 118.410, 406.500], ["M9", 118.410, 409.500], ["M9", 118.410, 412.500], ["M9", 118.410, 415.500], ["M9", 118.410, 418.500],
  ["M9", 118.410, 456.500], ["M9", 118.410, 459.500], ["M9", 118.410, 462.500], ["M9", 118.410, 465.500], ["M9", 118.410, 468.500],
  ["M9", 68.410, 6.500], ["M9", 68.410, 9.500], ["M9", 68.410, 12.500], ["M9", 68.410, 15.500], ["M9", 68.410, 18.500],
  ["M9", 68.410, 56.500], ["M9", 68.410, 59.500], ["M9", 68.410, 62.500], ["M9", 68.410, 65.500], ["M9", 68.410, 68.500],
  ["M9", 68.410, 106.500], ["M9", 68.410, 109.500], ["M9", 68.410, 112.500], ["M9", 68.410, 115.500], ["M9", 68.410, 118.500],
  ["M9", 68.410, 156.500], ["M9", 68.410, 159.500], ["M9", 68.410, 162.500], ["M9", 68.410, 165.500], ["M9", 68.410, 168.500],
  ["M9", 68.410, 206.500], ["M9", 68.410, 209.500], ["M9", 68.410, 212.500], ["M9", 68.410, 215.500], ["M9", 68.410, 218.500],
  ["M9", 68.410, 256.500], ["M9", 68.410, 259.500], ["M9", 68.410, 262.500], ["M9", 68.410, 265.500], ["M9", 68.410, 268.500],
  ["M9", 68.410, 306.500], ["M9", 68.410, 309.500], ["M9", 68.410, 312.500], ["M9", 68.410, 315.500], ["M9", 68.410, 318.500],
  ["M9", 68.410, 356.500], ["M9", 68.410, 359.500], ["M9", 68.410, 362.500], ["M9", 68.410, 365.500], ["M9", 68.410, 368.500],
  ["M9", 68.410, 406.500], ["M9", 68.410, 409.500], ["M9", 68.410, 412.500], ["M9", 68.410, 415.500], ["M9", 68.410, 418.500],
  ["M9", 68.410, 456.500], ["M9", 68.410, 459.500], ["M9", 68.410, 462.500], ["M9", 68.410, 465.500], ["M9", 68.410, 468.500],
  ["M9", 18.410, 6.500], ["M9", 18.410, 9.500], ["M9", 18.410, 12.500], ["M9", 18.410, 15.500], ["M9", 18.410, 18.500],
  ["M9", 18.410, 56.500], ["M9", 18.410, 59.500], ["M9", 18.410, 62.500], ["M9", 18.410, 65.500], ["M9", 18.410, 68.500],
  ["M9", 18.410, 106.500], ["M9", 18.410, 109.500], ["M9", 18.410, 112.500], ["M9", 18.410, 115.500], ["M9", 18.410, 118.500],
  ["M9", 18.410, 156.500], ["M9", 18.410, 159.500], ["M9", 18.410, 162.500], ["M9", 18.410, 165.500], ["M9", 18.410, 168.500],
  ["M9", 18.410, 206.500], ["M9", 18.410, 209.500], ["M9", 18.410, 212.500], ["M9", 18.410, 215.500], ["M9", 18.410, 218.500],
  ["M9", 18.410, 256.500], ["M9", 18.410, 259.500], ["M9", 18.410, 262.500], ["M9", 18.410, 265.500], ["M9", 18.410, 268.500],
  ["M9", 18.410, 306.500], ["M9", 18.410, 309.500], ["M9", 18.410, 312.500], ["M9", 18.410, 315.500], ["M9", 18.410, 318.500],
  ["M9", 18.410, 356.500], ["M9", 18.410, 359.500], ["M9", 18.410, 362.500], ["M9", 18.410, 365.500], ["M9", 18.410, 368.500],
  ["M9", 18.410, 406.500], ["M9", 18.410, 409.500], ["M9", 18.410, 412.500], ["M9", 18.410, 415.500], ["M9", 18.410, 418.500],
  ["M9", 18.410, 456.500], ["M9", 18.410, 459.500], ["M9", 18.410, 462.500], ["M9", 18.410, 465.500], ["M9", 18.410, 468.500],
]
sources.VSS = [
  ["M9", 355.910, 31.500], ["M9", 355.910, 34.500], ["M9", 355.910, 37.500], ["M9", 355.910, 40.500], ["M9", 355.910, 43.500],
  ["M9", 355.910, 81.500], ["M9", 355.910, 84.500], ["M9", 355.910, 87.500], ["M9", 355.910, 90.500], ["M9", 355.910, 93.500],
  ["M9", 355.910, 131.500], ["M9", 355.910, 134.500], ["M9", 355.910, 137.500], ["M9", 355.910, 140.500], ["M9", 355.910, 143.500],
  ["M9", 355.910, 181.500], ["M9", 355.910, 184.500], ["M9", 355.910, 187.500], ["M9", 355.910, 190.500], ["M9", 355.910, 193.500],
  ["M9", 355.910, 231.500], ["M9", 355.910, 234.500], ["M9", 355.910, 237.500], ["M9", 305.910, 31.500], ["M9", 305.910, 34.500],
  ["M9", 305.910, 37.500], ["M9", 305.910, 40.500], ["M9", 305.910, 43.500], ["M9", 305.910, 81.500], ["M9", 305.910, 84.500],
  ["M9", 305.910, 87.500], ["M9", 305.910, 90.500], ["M9", 305.910, 93.500], ["M9", 305.910, 131.500], ["M9", 305.910, 134.500],
  ["M9", 305.910, 137.500], ["M9", 305.910, 140.500], ["M9", 305.910, 143.500], ["M9", 305.910, 181.500], ["M9", 305.910, 184.500],
  ["M9", 305.910, 187.500], ["M9", 305.910, 190.500], ["M9", 305.910, 193.500], ["M9", 305.910, 231.500], ["M9", 305.910, 234.500],
  ["M9", 305.910, 237.500], ["M9", 255.910, 31.500], ["M9", 255.910, 34.500], ["M9", 255.910, 37.500], ["M9", 255.910, 40.500],
  ["M9", 255.910, 43.500], ["M9", 255.910, 81.500], ["M9", 255.910, 84.500], ["M9", 255.910, 87.500], ["M9", 255.910, 90.500],
  ["M9", 255.910, 93.500], ["M9", 255.910, 131.500], ["M9", 255.910, 134.500], ["M9", 255.910, 137.500], ["M9", 255.910, 140.500],
  ["M9", 255.910, 143.500], ["M9", 255.910, 181.500], ["M9", 255.910, 184.500], ["M9", 255.910, 187.500], ["M9", 255.910, 190.500],
  ["M9", 255.910, 193.500], ["M9", 255.910, 231.500], ["M9", 255.910, 234.500], ["M9", 255.910, 237.500], ["M9", 205.910, 31.500],
  ["M9", 205.910, 34.500], ["M9", 205.910, 37.500], ["M9", 205.910, 40.500], ["M9", 205.910, 43.500], ["M9", 205.910, 81.500],
  ["M9", 205.910, 84.500], ["M9", 205.910, 87.500], ["M9", 205.910, 90.500], ["M9", 205.910, 93.500], ["M9", 205.910, 131.500],
  ["M9", 205.910, 134.500], ["M9", 205.910, 137.500], ["M9", 205.910, 140.500], ["M9", 205.910, 143.500], ["M9", 205.910, 181.500],
  ["M9", 205.910, 184.500], ["M9", 205.910, 187.500], ["M9", 205.910, 190.500], ["M9", 205.910, 193.500], ["M9", 205.910, 231.500],
  ["M9", 205.910, 234.500], ["M9", 205.910, 237.500], ["M9", 155.910, 31.500], ["M9", 155.910, 34.500], ["M9", 155.910, 37.500],
  ["M9", 155.910, 40.500], ["M9", 155.910, 43.500], ["M9", 155.910, 81.500], ["M9", 155.910, 84.500], ["M9", 155.910, 87.500],
  ["M9", 155.910, 90.500], ["M9", 155.910, 93.500], ["M9", 155.910, 131.500], ["M9", 155.910, 134.500], ["M9", 155.910, 137.500],
  ["M9", 155.910, 140.500], ["M9", 155.910, 143.500], ["M9", 155.910, 181.500], ["M9", 155.910, 184.500], ["M9", 155.910, 187.500],
  ["M9", 155.910, 190.500], ["M9", 155.910, 193.500], ["M9", 155.910, 231.500], ["M9", 155.910, 234.500], ["M9", 155.910, 237.500],
  ["M9", 105.910, 31.500], ["M9", 105.910, 34.500], ["M9", 105.910, 37.500], ["M9", 105.910, 40.500], ["M9", 105.910, 43.500],
  ["M9", 105.910, 81.500], ["M9", 105.910, 84.500], ["M9", 105.910, 87.500], ["M9", 105.910, 90.500], ["M9", 105.910, 93.500],
  ["M9", 105.910, 131.500], ["M9", 105.910, 134.500], ["M9", 105.910, 137.500], ["M9", 105.910, 140.500], ["M9", 105.910, 143.500],
  ["M9", 105.910, 181.500], ["M9", 105.910, 184.500], ["M9", 105.910, 187.500], ["M9", 105.910, 190.500], ["M9", 105.910, 193.500],
  ["M9", 105.910, 231.500], ["M9", 105.910, 234.500], ["M9", 105.910, 237.500], ["M9", 105.910, 240.500], ["M9", 105.910, 243.500],
  ["M9", 105.910, 281.500], ["M9", 105.910, 284.500], ["M9", 105.910, 287.500], ["M9", 105.910, 290.500], ["M9", 105.910, 293.500],
  ["M9", 105.910, 331.500], ["M9", 105.910, 334.500], ["M9", 105.910, 337.500], ["M9", 105.910, 340.500], ["M9", 105.910, 343.500],
  ["M9", 105.910, 381.500], ["M9", 105.910, 384.500], ["M9", 105.910, 387.500], ["M9", 105.910, 390.500], ["M9", 105.910, 393.500],
  ["M9", 105.910, 431.500], ["M9", 105.910, 434.500], ["M9", 105.910, 437.500], ["M9", 105.910, 440.500], ["M9", 105.910, 443.500],
  ["M9", 105.910, 481.500], ["M9", 105.910, 484.500], ["M9", 105.910, 487.500], ["M9", 105.910, 490.500], ["M9", 105.910, 493.500],
  ["M9", 55.910, 31.500], ["M9", 55.910, 34.500], ["M9", 55.910, 37.500], ["M9", 55.910, 40.500], ["M9", 55.910, 43.500],
  ["M9", 55.910, 81.500], ["M9", 55.910, 84.500], ["M9", 55.910, 87.500], ["M9", 55.910, 90.500], ["M9", 55.910, 93.500],
  ["M9", 55.910, 131.500], ["M9", 55.910, 134.500], ["M9", 55.910, 137.500], ["M9", 55.910, 140.500], ["M9", 55.910, 143.500],
  ["M9", 55.910, 181.500], ["M9", 55.910, 184.500], ["M9", 55.910, 187.500], ["M9", 55.910, 190.500], ["M9", 55.910, 193.500],
  ["M9", 55.910, 231.500], ["M9", 55.910, 234.500], ["M9", 55.910, 237.500], ["M9", 55.910, 240.500], ["M9", 55.910, 243.500],
  ["M9", 55.910, 281.500], ["M9", 55.910, 284.500], ["M9", 55.910, 287.500], ["M9", 55.910, 290.500], ["M9", 55.910, 293.500],
  ["M9", 55.910, 331.500], ["M9", 55.910, 334.500], ["M9", 55.910, 337.500], ["M9", 55.910, 340.500], ["M9", 55.910, 343.500],
  ["M9", 55.910, 381.500], ["M9", 55.910, 384.500], ["M9", 55.910, 387.500], ["M9", 55.910, 390.500], ["M9", 55.910, 393.500],
  ["M9", 55.910, 431.500], ["M9", 55.910, 434.500], ["M9", 55.910, 437.500], ["M9", 55.910, 440.500], ["M9", 55.910, 443.500],
  ["M9", 55.910, 481.500], ["M9", 55.910, 484.500], ["M9", 55.910, 487.500], ["M9", 55.910, 490.500], ["M9", 55.910, 493.500],
  ["M9", 5.910, 31.500], ["M9", 5.910, 34.500], ["M9", 5.910, 37.500], ["M9", 5.910, 40.500], ["M9", 5.910, 43.500],
  ["M9", 5.910, 81.500], ["M9", 5.910, 84.500], ["M9", 5.910, 87.500], ["M9", 5.910, 90.500], ["M9", 5.910, 93.500],
  ["M9", 5.910, 131.500], ["M9", 5.910, 134.500], ["M9", 5.910, 137.500], ["M9", 5.910, 140.500], ["M9", 5.910, 143.500],
  ["M9", 5.910, 181.500], ["M9", 5.910, 184.500], ["M9", 5.910, 187.500], ["M9", 5.910, 190.500], ["M9", 5.910, 193.500],
  ["M9", 5.910, 231.500], ["M9", 5.910, 234.500], ["M9", 5.910, 237.500], ["M9", 5.910, 240.500], ["M9", 5.910, 243.500],
  ["M9", 5.910, 281.500], ["M9", 5.910, 284.500], ["M9", 5.910, 287.500], ["M9", 5.910, 290.500], ["M9", 5.910, 293.500],
  ["M9", 5.910, 331.500], ["M9", 5.910, 334.500], ["M9", 5.910, 337.500], ["M9", 5.910, 340.500], ["M9", 5.910, 343.500],
  ["M9", 5.910, 381.500], ["M9", 5.910, 384.500], ["M9", 5.910, 387.500], ["M9", 5.910, 390.500], ["M9", 5.910, 393.500],
  ["M9", 5.910, 431.500], ["M9", 5.910, 434.500], ["M9", 5.910, 437.500], ["M9", 5.910, 440.500], ["M9", 5.910, 443.500],
  ["M9", 5.910, 481.500], ["M9", 5.910, 484.500], ["M9", 5.910, 487.500], ["M9", 5.910, 490.500], ["M9", 5.910, 493.500],
]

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

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is captured only with scan_en high, in mode shift, where the shift constraints time it at 10 ns; in mode func scan_en is held at 0, so every scan multiplexer keeps its functional input and scan_in is bounded by one shift period"

# coverage: code that no input reaches
[[coverage.exclude]]
module = "bank_decision"
text = ["if (set_parity_bad) begin"]
reason = "every way is written by the bank with its parity computed, and the clearing after reset writes all-zero ways with good parity, so no port can make a way fail its check"

[[coverage.exclude]]
module = "pool_engine"
text = ["default: begin"]
reason = "a recall slot's state register takes only the five named codes, from reset on"

[[coverage.exclude]]
module = "pool_queue"
text = ["if (agent < AGENT_W'(AGENTS)) begin"]
reason = "the queue receives only listed sharers and requesters of add-sharer and remove-sharer operations, all below 48, since a request with a higher agent is answered ST_ERR_AGENT before any pool operation"
