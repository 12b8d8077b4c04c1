#!/usr/bin/env python3
"""Copy a flat netlist without some output ports: drop_ports.py IN OUT PORT..."""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, declared = re.subn(rf"^\s*output\s+(\[[^]]*\]\s*)?{re.escape(port)}\s*;\s*\n", "", text, flags=re.M)
        if not declared:
            sys.exit(f"{source} declares no output {port}")
        text = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\s*\n", "", text, flags=re.M)
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
