#!/usr/bin/env bash
# usage: scripts/reset_startup.sh BUILD_DIR [REPLACED=REPLACEMENT ...]
set -euo pipefail

out=${1:?usage: scripts/reset_startup.sh BUILD_DIR [REPLACED=REPLACEMENT ...]}
shift
mkdir -p "$out"

# the top's RTL from the design description, the project's cell and SRAM models, the start-up bench
python3 - design.json "$@" > "$out/files.f" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
swaps = dict(pair.split("=", 1) for pair in sys.argv[2:])
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
missing = set(swaps) - set(files)
if missing:
    sys.exit(f"reset_startup: {', '.join(sorted(missing))} is no source of the design")
files = [swaps.get(name, name) for name in files]
files += ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/ICGx1_ASAP7_75t_R.v", "scripts/reset_startup.sv"]
print("\n".join(files))
PY

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --top-module reset_startup -Mdir "$out/obj" -o reset_startup -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# every register starts from a random value, so that the reset has to clear it
"$out/obj/reset_startup" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "RESET STARTUP PASS" ] && ! grep -q "FAIL\|%Error" "$out/run.log"
