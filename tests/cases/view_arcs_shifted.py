"""Copy of a Liberty timing view whose late clock-to-output arcs are made shorter."""

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a timing group has no end")


def shift_values(table, shift):
    def shifted(match):
        numbers = [float(value) + shift for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', shifted, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("out")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every late clock-to-output delay")
    args = parser.parse_args()

    text = open(args.view).read()
    pieces = []
    position = 0
    arcs = 0
    # the early arcs carry an sdf_cond; only the late ones change
    for match in re.finditer(r"timing\(\) \{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        group = text[match.start():end]
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{.*?\})",
                           lambda table: shift_values(table.group(1), args.shift), group, flags=re.S)
            arcs += 1
        pieces.append(text[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(text[position:])
    if arcs == 0:
        sys.exit(f"{args.view} has no late clock-to-output arc")
    open(args.out, "w").write("".join(pieces))
    print(f"{args.out}: {arcs} late clock-to-output arcs shifted by {args.shift:+.1f} ps")


if __name__ == "__main__":
    main()
