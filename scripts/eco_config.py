#!/usr/bin/env python3
"""Writes the sign-off configurations of the bank's ECO and its top from those of the frozen design."""
import argparse
import sys

BANK = "build/eco/dir_bank"
TOP = "build/eco/betelgeuse_dir"


def replace(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"eco_config: {source} holds {text.count(old)} copies of {old!r}, not one")
    return text.replace(old, new)


def bank(text, source, start):
    text = replace(text, 'include = "signoff/dir_bank.limits.toml"', 'include = "signoff/dir_bank_eco.limits.toml"', source)
    text = replace(text, 'design = "designs/dir_bank.json"', 'design = "designs/dir_bank_eco.json"', source)
    text = replace(text, 'synth = "build/dir_bank/synth/synth.v"', f'synth = "{BANK}/synth/synth.v"', source)
    text = replace(text, 'def = "build/dir_bank/final.def"', f'def = "{BANK}/final.def"', source)
    text = replace(text, 'gds = "build/dir_bank/final.gds"', f'gds = "{BANK}/final.gds"', source)
    text += f"""
# the changed bank is placed and routed again from the netlist with every change, since the nets
# that the changes from release 1.4 on read carry no name in release 1.3's routed bank (run record
# eco_bank_2). The frozen design's floorplan, pin, macro and grid scripts keep the partition's face
# to the top.
[frozen]
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "placed and routed again from the patched netlist with the frozen design's scripts: only the partition's ports, pins, pin order and outline are kept, which the top was laid out against"
"""
    return text


def top(text, source):
    text = replace(text, 'include = "signoff/betelgeuse_dir.limits.toml"', 'include = "signoff/betelgeuse_dir_eco.limits.toml"', source)
    text = replace(text, 'design = "design.json"', 'design = "designs/betelgeuse_dir_eco.json"', source)
    text = replace(text, 'gds = "build/betelgeuse_dir/final.gds"', f'gds = "{TOP}/final.gds"', source)
    text = replace(text, 'lef = "build/dir_bank/views/dir_bank.lef"', f'lef = "{BANK}/views/dir_bank.lef"', source)
    text = replace(text, 'gds = "build/dir_bank/final.gds"', f'gds = "{BANK}/final.gds"', source)
    for corner in ("SS", "TT", "FF"):
        text = replace(text, f'"build/dir_bank/views/dir_bank_{corner}.lib"', f'"{BANK}/views/dir_bank_{corner}.lib"', source)
    text = "# the ECO changes nothing of the top's own layout, which is read where the frozen design builds it;\n" \
        "# the top's GDS, with the changed bank, and the bank's views are the ECO's\n" + text
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", nargs=2, metavar=("FROZEN", "OUT"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("FROZEN", "OUT"), required=True)
    parser.add_argument("--start", required=True, help="the routed bank that the ECO starts from, as DEF")
    arguments = parser.parse_args()

    note = "# written by scripts/eco_config.py from {} (make eco-config); edit the generator, not this file\n"
    frozen, out = arguments.bank
    text = open(frozen).read()
    open(out, "w").write(note.format(frozen) + bank(text, frozen, arguments.start))
    frozen, out = arguments.top
    text = open(frozen).read()
    open(out, "w").write(note.format(frozen) + top(text, frozen))


if __name__ == "__main__":
    main()
