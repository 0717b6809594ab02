#!/usr/bin/env python3
# deliberate test bug: the first AND2 of a netlist becomes an OR2, which the equivalence check must find
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
found = re.search(r"^(\s*)AND2(x\d+_ASAP7_75t_[A-Z]+)\s", text, re.M)
if not found:
    sys.exit(f"swap_gate: no AND2 cell in {source}")
start = found.start() + len(found.group(1))
text = text[:start] + "OR2" + text[start + len("AND2"):]
open(target, "w").write(text)
print(f"swap_gate: AND2{found.group(2)} at character {start} is now OR2{found.group(2)}")
