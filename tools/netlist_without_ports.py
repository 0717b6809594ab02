#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--top":
        sys.exit("usage: netlist_without_ports.py IN OUT --top MODULE PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[4], set(sys.argv[5:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_without_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - {name.lstrip("\\").strip() for name in names}
    if missing:
        sys.exit(f"netlist_without_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name.lstrip("\\").strip() not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"netlist_without_ports: no single output declaration of {port} in {top}")

    result = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body + text[body_end:]
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
