#!/usr/bin/env python3
"""Copy a netlist for eqcheck with the given output ports taken off its top module.

The ports become plain wires, so the cells that drove them stay and are left unread.
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eqcheck_netlist.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";")
    header = module[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"none of {sorted(ports)} is a port of {top}")
    header = header[:header.index("(") + 1] + ", ".join(kept) + ")"

    body = module[header_end:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    open(target, "w").write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
