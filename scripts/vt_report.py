#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "tap"))
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|//[^\n]*|/\*.*?\*/|"[^"]*"|[^\s\\]+?', re.S)


def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            yield statement + [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_netlist(path):
    """instance counts by master for each module of a structural netlist"""
    modules = {}
    module = None
    unparsed = []
    with open(path) as file:
        text = file.read()
    for statement in statements(text):
        if not statement:
            continue
        if statement[-1] == "endmodule":
            module = None
            statement = statement[:-1]
            if not statement:
                continue
        head = statement[0]
        if head == "module":
            module = statement[1]
            modules[module] = Counter()
        elif module is None:
            unparsed.append(" ".join(statement[:4]))
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and statement[1] == "#":
            modules[module][head] += 1
        elif len(statement) >= 3 and statement[2] == "(":
            modules[module][head] += 1
        else:
            unparsed.append(" ".join(statement[:4]))
    return modules, unparsed


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match.group(1)] if match else None


def physical(master):
    for prefix, kind in PHYSICAL:
        if master.startswith(prefix):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="threshold flavours of the standard cells of every level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    notes = []
    verdicts = []

    def check(passed, message):
        verdicts.append(("PASS " if passed else "FAIL ") + message)

    levels = dict(args.netlist)
    missing = [path for path in levels.values() if not open_readable(path)]
    if args.top not in levels:
        missing.append(f"netlist of {args.top}")
    if missing:
        write(args.report, [f"FAIL missing inputs: {' '.join(missing)}", "vt report: FAIL (missing inputs)"])
        return 2

    # cells by kind for each level's own module
    counts = {}
    parsed = {}
    for level, path in levels.items():
        modules, unparsed = read_netlist(path)
        parsed[level] = modules
        check(not unparsed, f"{level} netlist {path} read" + (f", {len(unparsed)} statements not understood" if unparsed else ""))
        notes.extend(f"not understood in {path}: {text}" for text in unparsed[:10])
        if level not in modules:
            check(False, f"{level} netlist {path} defines module {level}")
            continue
        tally = Counter()
        unknown = Counter()
        for master, number in modules[level].items():
            kind = physical(master) or flavour(master)
            if kind is None and master in args.macros:
                kind = "macro"
            if kind is None and master in levels and master != level:
                kind = "partition"
            if kind is None:
                unknown[master] += number
                continue
            tally[kind] += number
        check(not unknown, f"{level} every cell classified" + "".join(
            f", {master} x{number} has no flavour" for master, number in unknown.most_common(5)))
        counts[level] = tally

    # partitions once per instance in the top
    instances = {level: 1 for level in levels}
    for level in levels:
        if level != args.top:
            instances[level] = parsed[args.top].get(args.top, Counter())[level]
            number = instances[level]
            check(number > 0, f"{args.top} holds {number} instance{'' if number == 1 else 's'} of {level}")

    kinds = ["SLVT", "LVT", "RVT"]
    header = f"{'level':<16} {'instances':>9} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'cells':>8} {'SLVT share':>10}" \
             f" {'fill':>8} {'decap':>8} {'tap':>8} {'macros':>6}"
    lines = ["threshold flavours of the standard cells from each level's routed netlist",
             "fill, decap and tap cells are physical only and left out of the share, as are the SRAM macros",
             "", header]
    whole = Counter()
    order = [level for level in levels if level != args.top] + [args.top]
    for level in order:
        if level not in counts:
            continue
        tally = counts[level]
        cells = sum(tally[kind] for kind in kinds)
        share = 100.0 * tally["SLVT"] / cells if cells else 0.0
        lines.append(row(level, instances[level], tally, cells, share))
        check(cells > 0 and share <= args.limit,
              f"{level} SLVT {share:.1f}% of {cells:,} standard cells, limit {args.limit:g}%")
        for kind, number in tally.items():
            whole[kind] += number * instances[level]
    cells = sum(whole[kind] for kind in kinds)
    share = 100.0 * whole["SLVT"] / cells if cells else 0.0
    lines.append(row("whole design", "", whole, cells, share))
    check(cells > 0 and share <= args.limit,
          f"whole design SLVT {share:.1f}% of {cells:,} standard cells, each partition once per instance, "
          f"limit {args.limit:g}%")

    failures = sum(verdict.startswith("FAIL") for verdict in verdicts)
    lines += [""] + notes + verdicts
    lines.append("vt report: PASS" if failures == 0 else f"vt report: FAIL ({failures} of {len(verdicts)} items)")
    write(args.report, lines)
    return 1 if failures else 0


def row(level, instances, tally, cells, share):
    return f"{level:<16} {instances!s:>9} {tally['SLVT']:>8,} {tally['LVT']:>8,} {tally['RVT']:>8,} {cells:>8,}" \
           f" {share:>9.1f}% {tally['fill']:>8,} {tally['decap']:>8,} {tally['tap']:>8,} {tally['macro']:>6,}"


def open_readable(path):
    try:
        with open(path):
            return True
    except OSError:
        return False


def write(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
