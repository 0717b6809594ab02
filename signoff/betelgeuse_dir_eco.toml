# written by scripts/eco_config.py from signoff/betelgeuse_dir.toml (make eco-config); edit the generator, not this file
# the ECO changes nothing of the top's own layout, which is read where the frozen design builds it;
# the top's GDS, with the changed bank, and the bank's views are the ECO's
include = "signoff/betelgeuse_dir_eco.limits.toml"
design = "designs/betelgeuse_dir_eco.json"

[files]
synth = "build/betelgeuse_dir/synth/synth.v"
def = "build/betelgeuse_dir/final.def"
gds = "build/eco/betelgeuse_dir/final.gds"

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
lef = "build/eco/dir_bank/views/dir_bank.lef"
gds = "build/eco/dir_bank/final.gds"
lib = { slow = "build/eco/dir_bank/views/dir_bank_SS.lib", typical = "build/eco/dir_bank/views/dir_bank_TT.lib", fast = "build/eco/dir_bank/views/dir_bank_FF.lib" }

[[macro]]
name = "dir_pool"
lef = "build/dir_pool/views/dir_pool.lef"
gds = "build/dir_pool/final.gds"
lib = { slow = "build/dir_pool/views/dir_pool_SS.lib", typical = "build/dir_pool/views/dir_pool_TT.lib", fast = "build/dir_pool/views/dir_pool_FF.lib" }

# static drop: fed from the bumps, 50 um apart for each rail, at five points along each M9 strap under a
# 16 um pad. The points are generated: the pdn stage writes them, and 'make bump-sources' copies them here.
[power]
sources.VDD = [
  ["M9", 352.785, 6.500], ["M9", 352.785, 9.500], ["M9", 352.785, 12.500], ["M9", 352.785, 15.500], ["M9", 352.785, 18.500],
  ["M9", 352.785, 56.500], ["M9", 352.785, 59.500], ["M9", 352.785, 62.500], ["M9", 352.785, 65.500], ["M9", 352.785, 68.500],
  ["M9", 352.785, 106.500], ["M9", 352.785, 109.500], ["M9", 352.785, 112.500], ["M9", 352.785, 115.500], ["M9", 352.785, 118.500],
  ["M9", 352.785, 156.500], ["M9", 352.785, 159.500], ["M9", 352.785, 162.500], ["M9", 352.785, 165.500], ["M9", 352.785, 168.500],
  ["M9", 315.285, 6.500], ["M9", 315.285, 9.500], ["M9", 315.285, 12.500], ["M9", 315.285, 15.500], ["M9", 315.285, 18.500],
  ["M9", 315.285, 56.500], ["M9", 315.285, 59.500], ["M9", 315.285, 62.500], ["M9", 315.285, 65.500], ["M9", 315.285, 68.500],
  ["M9", 315.285, 106.500], ["M9", 315.285, 109.500], ["M9", 315.285, 112.500], ["M9", 315.285, 115.500], ["M9", 315.285, 118.500],
  ["M9", 315.285, 156.500], ["M9", 315.285, 159.500], ["M9", 315.285, 162.500], ["M9", 315.285, 165.500], ["M9", 315.285, 168.500],
  ["M9", 309.035, 6.500], ["M9", 309.035, 9.500], ["M9", 309.035, 12.500], ["M9", 309.035, 15.500], ["M9", 309.035, 18.500],
  ["M9", 309.035, 56.500], ["M9", 309.035, 59.500], ["M9", 309.035, 62.500], ["M9", 309.035, 65.500], ["M9", 309.035, 68.500],
  ["M9", 309.035, 106.500], ["M9", 309.035, 109.500], ["M9", 309.035, 112.500], ["M9", 309.035, 115.500], ["M9", 309.035, 118.500],
  ["M9", 309.035, 156.500], ["M9", 309.035, 159.500], ["M9", 309.035, 162.500], ["M9", 309.035, 165.500], ["M9", 309.035, 168.500],
  ["M9", 302.785, 6.500], ["M9", 302.785, 9.500], ["M9", 302.785, 12.500], ["M9", 302.785, 15.500], ["M9", 302.785, 18.500],
  ["M9", 302.785, 56.500], ["M9", 302.785, 59.500], ["M9", 302.785, 62.500], ["M9", 302.785, 65.500], ["M9", 302.785, 68.500],
  ["M9", 302.785, 106.500], ["M9", 302.785, 109.500], ["M9", 302.785, 112.500], ["M9", 302.785, 115.500], ["M9", 302.785, 118.500],
  ["M9", 302.785, 156.500], ["M9", 302.785, 159.500], ["M9", 302.785, 162.500], ["M9", 302.785, 165.500], ["M9", 302.785, 168.500],
  ["M9", 265.285, 6.500], ["M9", 265.285, 9.500], ["M9", 265.285, 12.500], ["M9", 265.285, 15.500], ["M9", 265.285, 18.500],
  ["M9", 265.285, 56.500], ["M9", 265.285, 59.500], ["M9", 265.285, 62.500], ["M9", 265.285, 65.500], ["M9", 265.285, 68.500],
  ["M9", 265.285, 106.500], ["M9", 265.285, 109.500], ["M9", 265.285, 112.500], ["M9", 265.285, 115.500], ["M9", 265.285, 118.500],
  ["M9", 265.285, 156.500], ["M9", 265.285, 159.500], ["M9", 265.285, 162.500], ["M9", 265.285, 165.500], ["M9", 265.285, 168.500],
  ["M9", 259.035, 6.500], ["M9", 259.035, 9.500], ["M9", 259.035, 12.500], ["M9", 259.035, 15.500], ["M9", 259.035, 18.500],
  ["M9", 259.035, 56.500], ["M9", 259.035, 59.500], ["M9", 259.035, 62.500], ["M9", 259.035, 65.500], ["M9", 259.035, 68.500],
  ["M9", 259.035, 106.500], ["M9", 259.035, 109.500], ["M9", 259.035, 112.500], ["M9", 259.035, 115.500], ["M9", 259.035, 118.500],
  ["M9", 259.035, 156.500], ["M9", 259.035, 159.500], ["M9", 259.035, 162.500], ["M9", 259.035, 165.500], ["M9", 259.035, 168.500],
  ["M9", 252.785, 6.500], ["M9", 252.785, 9.500], ["M9", 252.785, 12.500], ["M9", 252.785, 15.500], ["M9", 252.785, 18.500],
  ["M9", 252.785, 56.500], ["M9", 252.785, 59.500], ["M9", 252.785, 62.500], ["M9", 252.785, 65.500], ["M9", 252.785, 68.500],
  ["M9", 252.785, 106.500], ["M9", 252.785, 109.500], ["M9", 252.785, 112.500], ["M9", 252.785, 115.500], ["M9", 252.785, 118.500],
  ["M9", 252.785, 156.500], ["M9", 252.785, 159.500], ["M9", 252.785, 162.500], ["M9", 252.785, 165.500], ["M9", 252.785, 168.500],
  ["M9", 215.285, 6.500], ["M9", 215.285, 9.500], ["M9", 215.285, 12.500], ["M9", 215.285, 15.500], ["M9", 215.285, 18.500],
  ["M9", 215.285, 56.500], ["M9", 215.285, 59.500], ["M9", 215.285, 62.500], ["M9", 215.285, 65.500], ["M9", 215.285, 68.500],
  ["M9", 215.285, 106.500], ["M9", 215.285, 109.500], ["M9", 215.285, 112.500], ["M9", 215.285, 115.500], ["M9", 215.285, 118.500],
  ["M9", 215.285, 156.500], ["M9", 215.285, 159.500], ["M9", 215.285, 162.500], ["M9", 215.285, 165.500], ["M9", 215.285, 168.500],
  ["M9", 209.035, 6.500], ["M9", 209.035, 9.500], ["M9", 209.035, 12.500], ["M9", 209.035, 15.500], ["M9", 209.035, 18.500],
  ["M9", 209.035, 56.500], ["M9", 209.035, 59.500], ["M9", 209.035, 62.500], ["M9", 209.035, 65.500], ["M9", 209.035, 68.500],
  ["M9", 209.035, 106.500], ["M9", 209.035, 109.500], ["M9", 209.035, 112.500], ["M9", 209.035, 115.500], ["M9", 209.035, 118.500],
  ["M9", 209.035, 156.500], ["M9", 209.035, 159.500], ["M9", 209.035, 162.500], ["M9", 209.035, 165.500], ["M9", 209.035, 168.500],
  ["M9", 202.785, 6.500], ["M9", 202.785, 9.500], ["M9", 202.785, 12.500], ["M9", 202.785, 15.500], ["M9", 202.785, 18.500],
  ["M9", 202.785, 56.500], ["M9", 202.785, 59.500], ["M9", 202.785, 62.500], ["M9", 202.785, 65.500], ["M9", 202.785, 68.500],
  ["M9", 202.785, 106.500], ["M9", 202.785, 109.500], ["M9", 202.785, 112.500], ["M9", 202.785, 115.500], ["M9", 202.785, 118.500],
  ["M9", 202.785, 156.500], ["M9", 202.785, 159.500], ["M9", 202.785, 162.500], ["M9", 202.785, 165.500], ["M9", 202.785, 168.500],
  ["M9", 165.285, 6.500], ["M9", 165.285, 9.500], ["M9", 165.285, 12.500], ["M9", 165.285, 15.500], ["M9", 165.285, 18.500],
  ["M9", 165.285, 56.500], ["M9", 165.285, 59.500], ["M9", 165.285, 62.500], ["M9", 165.285, 65.500], ["M9", 165.285, 68.500],
  ["M9", 165.285, 106.500], ["M9", 165.285, 109.500], ["M9", 165.285, 112.500], ["M9", 165.285, 115.500], ["M9", 165.285, 118.500],
  ["M9", 165.285, 156.500], ["M9", 165.285, 159.500], ["M9", 165.285, 162.500], ["M9", 165.285, 165.500], ["M9", 165.285, 168.500],
  ["M9", 159.035, 6.500], ["M9", 159.035, 9.500], ["M9", 159.035, 12.500], ["M9", 159.035, 15.500], ["M9", 159.035, 18.500],
  ["M9", 159.035, 56.500], ["M9", 159.035, 59.500], ["M9", 159.035, 62.500], ["M9", 159.035, 65.500], ["M9", 159.035, 68.500],
  ["M9", 159.035, 106.500], ["M9", 159.035, 109.500], ["M9", 159.035, 112.500], ["M9", 159.035, 115.500], ["M9", 159.035, 118.500],
  ["M9", 159.035, 156.500], ["M9", 159.035, 159.500], ["M9", 159.035, 162.500], ["M9", 159.035, 165.500], ["M9", 159.035, 168.500],
  ["M9", 152.785, 6.500], ["M9", 152.785, 9.500], ["M9", 152.785, 12.500], ["M9", 152.785, 15.500], ["M9", 152.785, 18.500],
  ["M9", 152.785, 56.500], ["M9", 152.785, 59.500], ["M9", 152.785, 62.500], ["M9", 152.785, 65.500], ["M9", 152.785, 68.500],
  ["M9", 152.785, 106.500], ["M9", 152.785, 109.500], ["M9", 152.785, 112.500], ["M9", 152.785, 115.500], ["M9", 152.785, 118.500],
  ["M9", 152.785, 156.500], ["M9", 152.785, 159.500], ["M9", 152.785, 162.500], ["M9", 152.785, 165.500], ["M9", 152.785, 168.500],
  ["M9", 115.285, 6.500], ["M9", 115.285, 9.500], ["M9", 115.285, 12.500], ["M9", 115.285, 15.500], ["M9", 115.285, 18.500],
  ["M9", 115.285, 56.500], ["M9", 115.285, 59.500], ["M9", 115.285, 62.500], ["M9", 115.285, 65.500], ["M9", 115.285, 68.500],
  ["M9", 115.285, 106.500], ["M9", 115.285, 109.500], ["M9", 115.285, 112.500], ["M9", 115.285, 115.500], ["M9", 115.285, 118.500],
  ["M9", 115.285, 156.500], ["M9", 115.285, 159.500], ["M9", 115.285, 162.500], ["M9", 115.285, 165.500], ["M9", 115.285, 168.500],
  ["M9", 115.285, 206.500], ["M9", 115.285, 209.500], ["M9", 115.285, 212.500], ["M9", 115.285, 215.500], ["M9", 115.285, 218.500],
  ["M9", 115.285, 256.500], ["M9", 115.285, 259.500], ["M9", 115.285, 262.500], ["M9", 115.285, 265.500], ["M9", 115.285, 268.500],
  ["M9", 115.285, 306.500], ["M9", 115.285, 309.500], ["M9", 115.285, 312.500], ["M9", 115.285, 315.500], ["M9", 115.285, 318.500],
  ["M9", 115.285, 356.500], ["M9", 115.285, 359.500], ["M9", 115.285, 362.500], ["M9", 115.285, 365.500], ["M9", 115.285, 368.500],
  ["M9", 115.285, 406.500], ["M9", 115.285, 409.500], ["M9", 115.285, 412.500], ["M9", 115.285, 415.500], ["M9", 115.285, 418.500],
  ["M9", 109.035, 6.500], ["M9", 109.035, 9.500], ["M9", 109.035, 12.500], ["M9", 109.035, 15.500], ["M9", 109.035, 18.500],
  ["M9", 109.035, 56.500], ["M9", 109.035, 59.500], ["M9", 109.035, 62.500], ["M9", 109.035, 65.500], ["M9", 109.035, 68.500],
  ["M9", 109.035, 106.500], ["M9", 109.035, 109.500], ["M9", 109.035, 112.500], ["M9", 109.035, 115.500], ["M9", 109.035, 118.500],
  ["M9", 109.035, 156.500], ["M9", 109.035, 159.500], ["M9", 109.035, 162.500], ["M9", 109.035, 165.500], ["M9", 109.035, 168.500],
  ["M9", 109.035, 206.500], ["M9", 109.035, 209.500], ["M9", 109.035, 212.500], ["M9", 109.035, 215.500], ["M9", 109.035, 218.500],
  ["M9", 109.035, 256.500], ["M9", 109.035, 259.500], ["M9", 109.035, 262.500], ["M9", 109.035, 265.500], ["M9", 109.035, 268.500],
  ["M9", 109.035, 306.500], ["M9", 109.035, 309.500], ["M9", 109.035, 312.500], ["M9", 109.035, 315.500], ["M9", 109.035, 318.500],
  ["M9", 109.035, 356.500], ["M9", 109.035, 359.500], ["M9", 109.035, 362.500], ["M9", 109.035, 365.500], ["M9", 109.035, 368.500],
  ["M9", 109.035, 406.500], ["M9", 109.035, 409.500], ["M9", 109.035, 412.500], ["M9", 109.035, 415.500], ["M9", 109.035, 418.500],
  ["M9", 102.785, 6.500], ["M9", 102.785, 9.500], ["M9", 102.785, 12.500], ["M9", 102.785, 15.500], ["M9", 102.785, 18.500],
  ["M9", 102.785, 56.500], ["M9", 102.785, 59.500], ["M9", 102.785, 62.500], ["M9", 102.785, 65.500], ["M9", 102.785, 68.500],
  ["M9", 102.785, 106.500], ["M9", 102.785, 109.500], ["M9", 102.785, 112.500], ["M9", 102.785, 115.500], ["M9", 102.785, 118.500],
  ["M9", 102.785, 156.500], ["M9", 102.785, 159.500], ["M9", 102.785, 162.500], ["M9", 102.785, 165.500], ["M9", 102.785, 168.500],
  ["M9", 102.785, 206.500], ["M9", 102.785, 209.500], ["M9", 102.785, 212.500], ["M9", 102.785, 215.500], ["M9", 102.785, 218.500],
  ["M9", 102.785, 256.500], ["M9", 102.785, 259.500], ["M9", 102.785, 262.500], ["M9", 102.785, 265.500], ["M9", 102.785, 268.500],
  ["M9", 102.785, 306.500], ["M9", 102.785, 309.500], ["M9", 102.785, 312.500], ["M9", 102.785, 315.500], ["M9", 102.785, 318.500],
  ["M9", 102.785, 356.500], ["M9", 102.785, 359.500], ["M9", 102.785, 362.500], ["M9", 102.785, 365.500], ["M9", 102.785, 368.500],
  ["M9", 102.785, 406.500], ["M9", 102.785, 409.500], ["M9", 102.785, 412.500], ["M9", 102.785, 415.500], ["M9", 102.785, 418.500],
  ["M9", 65.285, 6.500], ["M9", 65.285, 9.500], ["M9", 65.285, 12.500], ["M9", 65.285, 15.500], ["M9", 65.285, 18.500],
  ["M9", 65.285, 56.500], ["M9", 65.285, 59.500], ["M9", 65.285, 62.500], ["M9", 65.285, 65.500], ["M9", 65.285, 68.500],
  ["M9", 65.285, 106.500], ["M9", 65.285, 109.500], ["M9", 65.285, 112.500], ["M9", 65.285, 115.500], ["M9", 65.285, 118.500],
  ["M9", 65.285, 156.500], ["M9", 65.285, 159.500], ["M9", 65.285, 162.500], ["M9", 65.285, 165.500], ["M9", 65.285, 168.500],
  ["M9", 65.285, 206.500], ["M9", 65.285, 209.500], ["M9", 65.285, 212.500], ["M9", 65.285, 215.500], ["M9", 65.285, 218.500],
  ["M9", 65.285, 256.500], ["M9", 65.285, 259.500], ["M9", 65.285, 262.500], ["M9", 65.285, 265.500], ["M9", 65.285, 268.500],
  ["M9", 65.285, 306.500], ["M9", 65.285, 309.500], ["M9", 65.285, 312.500], ["M9", 65.285, 315.500], ["M9", 65.285, 318.500],
  ["M9", 65.285, 356.500], ["M9", 65.285, 359.500], ["M9", 65.285, 362.500], ["M9", 65.285, 365.500], ["M9", 65.285, 368.500],
  ["M9", 65.285, 406.500], ["M9", 65.285, 409.500], ["M9", 65.285, 412.500], ["M9", 65.285, 415.500], ["M9", 65.285, 418.500],
  ["M9", 59.035, 6.500], ["M9", 59.035, 9.500], ["M9", 59.035, 12.500], ["M9", 59.035, 15.500], ["M9", 59.035, 18.500],
  ["M9", 59.035, 56.500], ["M9", 59.035, 59.500], ["M9", 59.035, 62.500], ["M9", 59.035, 65.500], ["M9", 59.035, 68.500],
  ["M9", 59.035, 106.500], ["M9", 59.035, 109.500], ["M9", 59.035, 112.500], ["M9", 59.035, 115.500], ["M9", 59.035, 118.500],
  ["M9", 59.035, 156.500], ["M9", 59.035, 159.500], ["M9", 59.035, 162.500], ["M9", 59.035, 165.500], ["M9", 59.035, 168.500],
  ["M9", 59.035, 206.500], ["M9", 59.035, 209.500], ["M9", 59.035, 212.500], ["M9", 59.035, 215.500], ["M9", 59.035, 218.500],
  ["M9", 59.035, 256.500], ["M9", 59.035, 259.500], ["M9", 59.035, 262.500], ["M9", 59.035, 265.500], ["M9", 59.035, 268.500],
  ["M9", 59.035, 306.500], ["M9", 59.035, 309.500], ["M9", 59.035, 312.500], ["M9", 59.035, 315.500], ["M9", 59.035, 318.500],
  ["M9", 59.035, 356.500], ["M9", 59.035, 359.500], ["M9", 59.035, 362.500], ["M9", 59.035, 365.500], ["M9", 59.035, 368.500],
  ["M9", 59.035, 406.500], ["M9", 59.035, 409.500], ["M9", 59.035, 412.500], ["M9", 59.035, 415.500], ["M9", 59.035, 418.500],
  ["M9", 52.785, 6.500], ["M9", 52.785, 9.500], ["M9", 52.785, 12.500], ["M9", 52.785, 15.500], ["M9", 52.785, 18.500],
  ["M9", 52.785, 56.500], ["M9", 52.785, 59.500], ["M9", 52.785, 62.500], ["M9", 52.785, 65.500], ["M9", 52.785, 68.500],
  ["M9", 52.785, 106.500], ["M9", 52.785, 109.500], ["M9", 52.785, 112.500], ["M9", 52.785, 115.500], ["M9", 52.785, 118.500],
  ["M9", 52.785, 156.500], ["M9", 52.785, 159.500], ["M9", 52.785, 162.500], ["M9", 52.785, 165.500], ["M9", 52.785, 168.500],
  ["M9", 52.785, 206.500], ["M9", 52.785, 209.500], ["M9", 52.785, 212.500], ["M9", 52.785, 215.500], ["M9", 52.785, 218.500],
  ["M9", 52.785, 256.500], ["M9", 52.785, 259.500], ["M9", 52.785, 262.500], ["M9", 52.785, 265.500], ["M9", 52.785, 268.500],
  ["M9", 52.785, 306.500], ["M9", 52.785, 309.500], ["M9", 52.785, 312.500], ["M9", 52.785, 315.500], ["M9", 52.785, 318.500],
  ["M9", 52.785, 356.500], ["M9", 52.785, 359.500], ["M9", 52.785, 362.500], ["M9", 52.785, 365.500], ["M9", 52.785, 368.500],
  ["M9", 52.785, 406.500], ["M9", 52.785, 409.500], ["M9", 52.785, 412.500], ["M9", 52.785, 415.500], ["M9", 52.785, 418.500],
  ["M9", 15.285, 6.500], ["M9", 15.285, 9.500], ["M9", 15.285, 12.500], ["M9", 15.285, 15.500], ["M9", 15.285, 18.500],
  ["M9", 15.285, 56.500], ["M9", 15.285, 59.500], ["M9", 15.285, 62.500], ["M9", 15.285, 65.500], ["M9", 15.285, 68.500],
  ["M9", 15.285, 106.500], ["M9", 15.285, 109.500], ["M9", 15.285, 112.500], ["M9", 15.285, 115.500], ["M9", 15.285, 118.500],
  ["M9", 15.285, 156.500], ["M9", 15.285, 159.500], ["M9", 15.285, 162.500], ["M9", 15.285, 165.500], ["M9", 15.285, 168.500],
  ["M9", 15.285, 206.500], ["M9", 15.285, 209.500], ["M9", 15.285, 212.500], ["M9", 15.285, 215.500], ["M9", 15.285, 218.500],
  ["M9", 15.285, 256.500], ["M9", 15.285, 259.500], ["M9", 15.285, 262.500], ["M9", 15.285, 265.500], ["M9", 15.285, 268.500],
  ["M9", 15.285, 306.500], ["M9", 15.285, 309.500], ["M9", 15.285, 312.500], ["M9", 15.285, 315.500], ["M9", 15.285, 318.500],
  ["M9", 15.285, 356.500], ["M9", 15.285, 359.500], ["M9", 15.285, 362.500], ["M9", 15.285, 365.500], ["M9", 15.285, 368.500],
  ["M9", 15.285, 406.500], ["M9", 15.285, 409.500], ["M9", 15.285, 412.500], ["M9", 15.285, 415.500], ["M9", 15.285, 418.500],
  ["M9", 9.035, 6.500], ["M9", 9.035, 9.500], ["M9", 9.035, 12.500], ["M9", 9.035, 15.500], ["M9", 9.035, 18.500],
  ["M9", 9.035, 56.500], ["M9", 9.035, 59.500], ["M9", 9.035, 62.500], ["M9", 9.035, 65.500], ["M9", 9.035, 68.500],
  ["M9", 9.035, 106.500], ["M9", 9.035, 109.500], ["M9", 9.035, 112.500], ["M9", 9.035, 115.500], ["M9", 9.035, 118.500],
  ["M9", 9.035, 156.500], ["M9", 9.035, 159.500], ["M9", 9.035, 162.500], ["M9", 9.035, 165.500], ["M9", 9.035, 168.500],
  ["M9", 9.035, 206.500], ["M9", 9.035, 209.500], ["M9", 9.035, 212.500], ["M9", 9.035, 215.500], ["M9", 9.035, 218.500],
  ["M9", 9.035, 256.500], ["M9", 9.035, 259.500], ["M9", 9.035, 262.500], ["M9", 9.035, 265.500], ["M9", 9.035, 268.500],
  ["M9", 9.035, 306.500], ["M9", 9.035, 309.500], ["M9", 9.035, 312.500], ["M9", 9.035, 315.500], ["M9", 9.035, 318.500],
  ["M9", 9.035, 356.500], ["M9", 9.035, 359.500], ["M9", 9.035, 362.500], ["M9", 9.035, 365.500], ["M9", 9.035, 368.500],
  ["M9", 9.035, 406.500], ["M9", 9.035, 409.500], ["M9", 9.035, 412.500], ["M9", 9.035, 415.500], ["M9", 9.035, 418.500]
]
sources.VSS = [
  ["M9", 337.160, 31.500], ["M9", 337.160, 34.500], ["M9", 337.160, 37.500], ["M9", 337.160, 40.500], ["M9", 337.160, 43.500],
  ["M9", 337.160, 81.500], ["M9", 337.160, 84.500], ["M9", 337.160, 87.500], ["M9", 337.160, 90.500], ["M9", 337.160, 93.500],
  ["M9", 337.160, 131.500], ["M9", 337.160, 134.500], ["M9", 337.160, 137.500], ["M9", 337.160, 140.500], ["M9", 337.160, 143.500],
  ["M9", 337.160, 181.500], ["M9", 337.160, 184.500], ["M9", 337.160, 187.500], ["M9", 330.910, 31.500], ["M9", 330.910, 34.500],
  ["M9", 330.910, 37.500], ["M9", 330.910, 40.500], ["M9", 330.910, 43.500], ["M9", 330.910, 81.500], ["M9", 330.910, 84.500],
  ["M9", 330.910, 87.500], ["M9", 330.910, 90.500], ["M9", 330.910, 93.500], ["M9", 330.910, 131.500], ["M9", 330.910, 134.500],
  ["M9", 330.910, 137.500], ["M9", 330.910, 140.500], ["M9", 330.910, 143.500], ["M9", 330.910, 181.500], ["M9", 330.910, 184.500],
  ["M9", 330.910, 187.500], ["M9", 324.660, 31.500], ["M9", 324.660, 34.500], ["M9", 324.660, 37.500], ["M9", 324.660, 40.500],
  ["M9", 324.660, 43.500], ["M9", 324.660, 81.500], ["M9", 324.660, 84.500], ["M9", 324.660, 87.500], ["M9", 324.660, 90.500],
  ["M9", 324.660, 93.500], ["M9", 324.660, 131.500], ["M9", 324.660, 134.500], ["M9", 324.660, 137.500], ["M9", 324.660, 140.500],
  ["M9", 324.660, 143.500], ["M9", 324.660, 181.500], ["M9", 324.660, 184.500], ["M9", 324.660, 187.500], ["M9", 287.160, 31.500],
  ["M9", 287.160, 34.500], ["M9", 287.160, 37.500], ["M9", 287.160, 40.500], ["M9", 287.160, 43.500], ["M9", 287.160, 81.500],
  ["M9", 287.160, 84.500], ["M9", 287.160, 87.500], ["M9", 287.160, 90.500], ["M9", 287.160, 93.500], ["M9", 287.160, 131.500],
  ["M9", 287.160, 134.500], ["M9", 287.160, 137.500], ["M9", 287.160, 140.500], ["M9", 287.160, 143.500], ["M9", 287.160, 181.500],
  ["M9", 287.160, 184.500], ["M9", 287.160, 187.500], ["M9", 280.910, 31.500], ["M9", 280.910, 34.500], ["M9", 280.910, 37.500],
  ["M9", 280.910, 40.500], ["M9", 280.910, 43.500], ["M9", 280.910, 81.500], ["M9", 280.910, 84.500], ["M9", 280.910, 87.500],
  ["M9", 280.910, 90.500], ["M9", 280.910, 93.500], ["M9", 280.910, 131.500], ["M9", 280.910, 134.500], ["M9", 280.910, 137.500],
  ["M9", 280.910, 140.500], ["M9", 280.910, 143.500], ["M9", 280.910, 181.500], ["M9", 280.910, 184.500], ["M9", 280.910, 187.500],
  ["M9", 274.660, 31.500], ["M9", 274.660, 34.500], ["M9", 274.660, 37.500], ["M9", 274.660, 40.500], ["M9", 274.660, 43.500],
  ["M9", 274.660, 81.500], ["M9", 274.660, 84.500], ["M9", 274.660, 87.500], ["M9", 274.660, 90.500], ["M9", 274.660, 93.500],
  ["M9", 274.660, 131.500], ["M9", 274.660, 134.500], ["M9", 274.660, 137.500], ["M9", 274.660, 140.500], ["M9", 274.660, 143.500],
  ["M9", 274.660, 181.500], ["M9", 274.660, 184.500], ["M9", 274.660, 187.500], ["M9", 237.160, 31.500], ["M9", 237.160, 34.500],
  ["M9", 237.160, 37.500], ["M9", 237.160, 40.500], ["M9", 237.160, 43.500], ["M9", 237.160, 81.500], ["M9", 237.160, 84.500],
  ["M9", 237.160, 87.500], ["M9", 237.160, 90.500], ["M9", 237.160, 93.500], ["M9", 237.160, 131.500], ["M9", 237.160, 134.500],
  ["M9", 237.160, 137.500], ["M9", 237.160, 140.500], ["M9", 237.160, 143.500], ["M9", 237.160, 181.500], ["M9", 237.160, 184.500],
  ["M9", 237.160, 187.500], ["M9", 230.910, 31.500], ["M9", 230.910, 34.500], ["M9", 230.910, 37.500], ["M9", 230.910, 40.500],
  ["M9", 230.910, 43.500], ["M9", 230.910, 81.500], ["M9", 230.910, 84.500], ["M9", 230.910, 87.500], ["M9", 230.910, 90.500],
  ["M9", 230.910, 93.500], ["M9", 230.910, 131.500], ["M9", 230.910, 134.500], ["M9", 230.910, 137.500], ["M9", 230.910, 140.500],
  ["M9", 230.910, 143.500], ["M9", 230.910, 181.500], ["M9", 230.910, 184.500], ["M9", 230.910, 187.500], ["M9", 224.660, 31.500],
  ["M9", 224.660, 34.500], ["M9", 224.660, 37.500], ["M9", 224.660, 40.500], ["M9", 224.660, 43.500], ["M9", 224.660, 81.500],
  ["M9", 224.660, 84.500], ["M9", 224.660, 87.500], ["M9", 224.660, 90.500], ["M9", 224.660, 93.500], ["M9", 224.660, 131.500],
  ["M9", 224.660, 134.500], ["M9", 224.660, 137.500], ["M9", 224.660, 140.500], ["M9", 224.660, 143.500], ["M9", 224.660, 181.500],
  ["M9", 224.660, 184.500], ["M9", 224.660, 187.500], ["M9", 187.160, 31.500], ["M9", 187.160, 34.500], ["M9", 187.160, 37.500],
  ["M9", 187.160, 40.500], ["M9", 187.160, 43.500], ["M9", 187.160, 81.500], ["M9", 187.160, 84.500], ["M9", 187.160, 87.500],
  ["M9", 187.160, 90.500], ["M9", 187.160, 93.500], ["M9", 187.160, 131.500], ["M9", 187.160, 134.500], ["M9", 187.160, 137.500],
  ["M9", 187.160, 140.500], ["M9", 187.160, 143.500], ["M9", 187.160, 181.500], ["M9", 187.160, 184.500], ["M9", 187.160, 187.500],
  ["M9", 180.910, 31.500], ["M9", 180.910, 34.500], ["M9", 180.910, 37.500], ["M9", 180.910, 40.500], ["M9", 180.910, 43.500],
  ["M9", 180.910, 81.500], ["M9", 180.910, 84.500], ["M9", 180.910, 87.500], ["M9", 180.910, 90.500], ["M9", 180.910, 93.500],
  ["M9", 180.910, 131.500], ["M9", 180.910, 134.500], ["M9", 180.910, 137.500], ["M9", 180.910, 140.500], ["M9", 180.910, 143.500],
  ["M9", 180.910, 181.500], ["M9", 180.910, 184.500], ["M9", 180.910, 187.500], ["M9", 174.660, 31.500], ["M9", 174.660, 34.500],
  ["M9", 174.660, 37.500], ["M9", 174.660, 40.500], ["M9", 174.660, 43.500], ["M9", 174.660, 81.500], ["M9", 174.660, 84.500],
  ["M9", 174.660, 87.500], ["M9", 174.660, 90.500], ["M9", 174.660, 93.500], ["M9", 174.660, 131.500], ["M9", 174.660, 134.500],
  ["M9", 174.660, 137.500], ["M9", 174.660, 140.500], ["M9", 174.660, 143.500], ["M9", 174.660, 181.500], ["M9", 174.660, 184.500],
  ["M9", 174.660, 187.500], ["M9", 137.160, 31.500], ["M9", 137.160, 34.500], ["M9", 137.160, 37.500], ["M9", 137.160, 40.500],
  ["M9", 137.160, 43.500], ["M9", 137.160, 81.500], ["M9", 137.160, 84.500], ["M9", 137.160, 87.500], ["M9", 137.160, 90.500],
  ["M9", 137.160, 93.500], ["M9", 137.160, 131.500], ["M9", 137.160, 134.500], ["M9", 137.160, 137.500], ["M9", 137.160, 140.500],
  ["M9", 137.160, 143.500], ["M9", 137.160, 181.500], ["M9", 137.160, 184.500], ["M9", 137.160, 187.500], ["M9", 130.910, 31.500],
  ["M9", 130.910, 34.500], ["M9", 130.910, 37.500], ["M9", 130.910, 40.500], ["M9", 130.910, 43.500], ["M9", 130.910, 81.500],
  ["M9", 130.910, 84.500], ["M9", 130.910, 87.500], ["M9", 130.910, 90.500], ["M9", 130.910, 93.500], ["M9", 130.910, 131.500],
  ["M9", 130.910, 134.500], ["M9", 130.910, 137.500], ["M9", 130.910, 140.500], ["M9", 130.910, 143.500], ["M9", 130.910, 181.500],
  ["M9", 130.910, 184.500], ["M9", 130.910, 187.500], ["M9", 124.660, 31.500], ["M9", 124.660, 34.500], ["M9", 124.660, 37.500],
  ["M9", 124.660, 40.500], ["M9", 124.660, 43.500], ["M9", 124.660, 81.500], ["M9", 124.660, 84.500], ["M9", 124.660, 87.500],
  ["M9", 124.660, 90.500], ["M9", 124.660, 93.500], ["M9", 124.660, 131.500], ["M9", 124.660, 134.500], ["M9", 124.660, 137.500],
  ["M9", 124.660, 140.500], ["M9", 124.660, 143.500], ["M9", 124.660, 181.500], ["M9", 124.660, 184.500], ["M9", 124.660, 187.500],
  ["M9", 87.160, 31.500], ["M9", 87.160, 34.500], ["M9", 87.160, 37.500], ["M9", 87.160, 40.500], ["M9", 87.160, 43.500],
  ["M9", 87.160, 81.500], ["M9", 87.160, 84.500], ["M9", 87.160, 87.500], ["M9", 87.160, 90.500], ["M9", 87.160, 93.500],
  ["M9", 87.160, 131.500], ["M9", 87.160, 134.500], ["M9", 87.160, 137.500], ["M9", 87.160, 140.500], ["M9", 87.160, 143.500],
  ["M9", 87.160, 181.500], ["M9", 87.160, 184.500], ["M9", 87.160, 187.500], ["M9", 87.160, 190.500], ["M9", 87.160, 193.500],
  ["M9", 87.160, 231.500], ["M9", 87.160, 234.500], ["M9", 87.160, 237.500], ["M9", 87.160, 240.500], ["M9", 87.160, 243.500],
  ["M9", 87.160, 281.500], ["M9", 87.160, 284.500], ["M9", 87.160, 287.500], ["M9", 87.160, 290.500], ["M9", 87.160, 293.500],
  ["M9", 87.160, 331.500], ["M9", 87.160, 334.500], ["M9", 87.160, 337.500], ["M9", 87.160, 340.500], ["M9", 87.160, 343.500],
  ["M9", 87.160, 381.500], ["M9", 87.160, 384.500], ["M9", 87.160, 387.500], ["M9", 87.160, 390.500], ["M9", 87.160, 393.500],
  ["M9", 87.160, 431.500], ["M9", 87.160, 434.500], ["M9", 87.160, 437.500], ["M9", 87.160, 440.500], ["M9", 87.160, 443.500],
  ["M9", 80.910, 31.500], ["M9", 80.910, 34.500], ["M9", 80.910, 37.500], ["M9", 80.910, 40.500], ["M9", 80.910, 43.500],
  ["M9", 80.910, 81.500], ["M9", 80.910, 84.500], ["M9", 80.910, 87.500], ["M9", 80.910, 90.500], ["M9", 80.910, 93.500],
  ["M9", 80.910, 131.500], ["M9", 80.910, 134.500], ["M9", 80.910, 137.500], ["M9", 80.910, 140.500], ["M9", 80.910, 143.500],
  ["M9", 80.910, 181.500], ["M9", 80.910, 184.500], ["M9", 80.910, 187.500], ["M9", 80.910, 190.500], ["M9", 80.910, 193.500],
  ["M9", 80.910, 231.500], ["M9", 80.910, 234.500], ["M9", 80.910, 237.500], ["M9", 80.910, 240.500], ["M9", 80.910, 243.500],
  ["M9", 80.910, 281.500], ["M9", 80.910, 284.500], ["M9", 80.910, 287.500], ["M9", 80.910, 290.500], ["M9", 80.910, 293.500],
  ["M9", 80.910, 331.500], ["M9", 80.910, 334.500], ["M9", 80.910, 337.500], ["M9", 80.910, 340.500], ["M9", 80.910, 343.500],
  ["M9", 80.910, 381.500], ["M9", 80.910, 384.500], ["M9", 80.910, 387.500], ["M9", 80.910, 390.500], ["M9", 80.910, 393.500],
  ["M9", 80.910, 431.500], ["M9", 80.910, 434.500], ["M9", 80.910, 437.500], ["M9", 80.910, 440.500], ["M9", 80.910, 443.500],
  ["M9", 74.660, 31.500], ["M9", 74.660, 34.500], ["M9", 74.660, 37.500], ["M9", 74.660, 40.500], ["M9", 74.660, 43.500],
  ["M9", 74.660, 81.500], ["M9", 74.660, 84.500], ["M9", 74.660, 87.500], ["M9", 74.660, 90.500], ["M9", 74.660, 93.500],
  ["M9", 74.660, 131.500], ["M9", 74.660, 134.500], ["M9", 74.660, 137.500], ["M9", 74.660, 140.500], ["M9", 74.660, 143.500],
  ["M9", 74.660, 181.500], ["M9", 74.660, 184.500], ["M9", 74.660, 187.500], ["M9", 74.660, 190.500], ["M9", 74.660, 193.500],
  ["M9", 74.660, 231.500], ["M9", 74.660, 234.500], ["M9", 74.660, 237.500], ["M9", 74.660, 240.500], ["M9", 74.660, 243.500],
  ["M9", 74.660, 281.500], ["M9", 74.660, 284.500], ["M9", 74.660, 287.500], ["M9", 74.660, 290.500], ["M9", 74.660, 293.500],
  ["M9", 74.660, 331.500], ["M9", 74.660, 334.500], ["M9", 74.660, 337.500], ["M9", 74.660, 340.500], ["M9", 74.660, 343.500],
  ["M9", 74.660, 381.500], ["M9", 74.660, 384.500], ["M9", 74.660, 387.500], ["M9", 74.660, 390.500], ["M9", 74.660, 393.500],
  ["M9", 74.660, 431.500], ["M9", 74.660, 434.500], ["M9", 74.660, 437.500], ["M9", 74.660, 440.500], ["M9", 74.660, 443.500],
  ["M9", 37.160, 31.500], ["M9", 37.160, 34.500], ["M9", 37.160, 37.500], ["M9", 37.160, 40.500], ["M9", 37.160, 43.500],
  ["M9", 37.160, 81.500], ["M9", 37.160, 84.500], ["M9", 37.160, 87.500], ["M9", 37.160, 90.500], ["M9", 37.160, 93.500],
  ["M9", 37.160, 131.500], ["M9", 37.160, 134.500], ["M9", 37.160, 137.500], ["M9", 37.160, 140.500], ["M9", 37.160, 143.500],
  ["M9", 37.160, 181.500], ["M9", 37.160, 184.500], ["M9", 37.160, 187.500], ["M9", 37.160, 190.500], ["M9", 37.160, 193.500],
  ["M9", 37.160, 231.500], ["M9", 37.160, 234.500], ["M9", 37.160, 237.500], ["M9", 37.160, 240.500], ["M9", 37.160, 243.500],
  ["M9", 37.160, 281.500], ["M9", 37.160, 284.500], ["M9", 37.160, 287.500], ["M9", 37.160, 290.500], ["M9", 37.160, 293.500],
  ["M9", 37.160, 331.500], ["M9", 37.160, 334.500], ["M9", 37.160, 337.500], ["M9", 37.160, 340.500], ["M9", 37.160, 343.500],
  ["M9", 37.160, 381.500], ["M9", 37.160, 384.500], ["M9", 37.160, 387.500], ["M9", 37.160, 390.500], ["M9", 37.160, 393.500],
  ["M9", 37.160, 431.500], ["M9", 37.160, 434.500], ["M9", 37.160, 437.500], ["M9", 37.160, 440.500], ["M9", 37.160, 443.500],
  ["M9", 30.910, 31.500], ["M9", 30.910, 34.500], ["M9", 30.910, 37.500], ["M9", 30.910, 40.500], ["M9", 30.910, 43.500],
  ["M9", 30.910, 81.500], ["M9", 30.910, 84.500], ["M9", 30.910, 87.500], ["M9", 30.910, 90.500], ["M9", 30.910, 93.500],
  ["M9", 30.910, 131.500], ["M9", 30.910, 134.500], ["M9", 30.910, 137.500], ["M9", 30.910, 140.500], ["M9", 30.910, 143.500],
  ["M9", 30.910, 181.500], ["M9", 30.910, 184.500], ["M9", 30.910, 187.500], ["M9", 30.910, 190.500], ["M9", 30.910, 193.500],
  ["M9", 30.910, 231.500], ["M9", 30.910, 234.500], ["M9", 30.910, 237.500], ["M9", 30.910, 240.500], ["M9", 30.910, 243.500],
  ["M9", 30.910, 281.500], ["M9", 30.910, 284.500], ["M9", 30.910, 287.500], ["M9", 30.910, 290.500], ["M9", 30.910, 293.500],
  ["M9", 30.910, 331.500], ["M9", 30.910, 334.500], ["M9", 30.910, 337.500], ["M9", 30.910, 340.500], ["M9", 30.910, 343.500],
  ["M9", 30.910, 381.500], ["M9", 30.910, 384.500], ["M9", 30.910, 387.500], ["M9", 30.910, 390.500], ["M9", 30.910, 393.500],
  ["M9", 30.910, 431.500], ["M9", 30.910, 434.500], ["M9", 30.910, 437.500], ["M9", 30.910, 440.500], ["M9", 30.910, 443.500],
  ["M9", 24.660, 31.500], ["M9", 24.660, 34.500], ["M9", 24.660, 37.500], ["M9", 24.660, 40.500], ["M9", 24.660, 43.500],
  ["M9", 24.660, 81.500], ["M9", 24.660, 84.500], ["M9", 24.660, 87.500], ["M9", 24.660, 90.500], ["M9", 24.660, 93.500],
  ["M9", 24.660, 131.500], ["M9", 24.660, 134.500], ["M9", 24.660, 137.500], ["M9", 24.660, 140.500], ["M9", 24.660, 143.500],
  ["M9", 24.660, 181.500], ["M9", 24.660, 184.500], ["M9", 24.660, 187.500], ["M9", 24.660, 190.500], ["M9", 24.660, 193.500],
  ["M9", 24.660, 231.500], ["M9", 24.660, 234.500], ["M9", 24.660, 237.500], ["M9", 24.660, 240.500], ["M9", 24.660, 243.500],
  ["M9", 24.660, 281.500], ["M9", 24.660, 284.500], ["M9", 24.660, 287.500], ["M9", 24.660, 290.500], ["M9", 24.660, 293.500],
  ["M9", 24.660, 331.500], ["M9", 24.660, 334.500], ["M9", 24.660, 337.500], ["M9", 24.660, 340.500], ["M9", 24.660, 343.500],
  ["M9", 24.660, 381.500], ["M9", 24.660, 384.500], ["M9", 24.660, 387.500], ["M9", 24.660, 390.500], ["M9", 24.660, 393.500],
  ["M9", 24.660, 431.500], ["M9", 24.660, 434.500], ["M9", 24.660, 437.500], ["M9", 24.660, 440.500], ["M9", 24.660, 443.500]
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
module = "pool_engine"
text = ["default: begin"]
reason = "a recall slot's state register takes only the five named codes, from reset on"

[[coverage.exclude]]
module = "pool_queue"
text = ["if (agent < AGENT_W'(AGENTS)) begin"]
reason = "the queue receives only listed sharers and requesters of add-sharer and remove-sharer operations, all below 48, since a request with a higher agent is answered ST_ERR_AGENT before any pool operation"
