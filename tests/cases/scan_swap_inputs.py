#!/usr/bin/env python3
# deliberate test bug: two flops of different chains trade their scan inputs, so that
# each of the two chains continues on the other one, which the scan shift check must find
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_swap_inputs.py NETLIST CHAINS OUT")
source, chain_list, target = sys.argv[1:]

chains = {}
for line in open(chain_list):
    header = re.match(r"chain (\d+) ", line)
    if header:
        current = chains.setdefault(int(header.group(1)), [])
    elif line.strip():
        current.append(line.strip().replace("\\", ""))

# flop 50 of chain 5 and flop 200 of chain 6
picks = [(5, 49), (6, 199)]
text = open(source).read()
found = []
for chain, position in picks:
    if chain not in chains or len(chains[chain]) <= position:
        sys.exit(f"scan_swap_inputs: chain {chain} has no flop {position + 1}")
    name = chains[chain][position]
    instance = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"scan_swap_inputs: no instance {name} in {source}")
    scan_input = re.search(r"\.SI\(([^)]*)\)", instance.group(1))
    if not scan_input:
        sys.exit(f"scan_swap_inputs: {name} has no SI pin")
    found.append((name, instance.start(1) + scan_input.start(1), instance.start(1) + scan_input.end(1), scan_input.group(1)))

(first, first_start, first_end, first_net), (second, second_start, second_end, second_net) = sorted(found, key=lambda item: item[1])
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(target, "w").write(text)
print(f"scan_swap_inputs: {first} now shifts from {second_net}, {second} from {first_net}")
