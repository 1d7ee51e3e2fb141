import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)\s*;")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")
THRESHOLD = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                fail(f"{path}:{number}: bad chain line: {line.strip()}")
            index = int(fields[1])
            if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} names {fields[2]} and {fields[3]}")
            chains.append({"index": index, "clock": fields[4], "length": int(fields[5]), "flops": []})
        elif chains and len(fields) == 3:
            chains[-1]["flops"].append(fields[0])
        else:
            fail(f"{path}:{number}: unexpected line: {line.strip()}")
    return chains


def kit_ports(directory):
    ports = {}
    for path in sorted(Path(directory).glob("*.v")):
        name = None
        for line in path.read_text().splitlines():
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                ports[name] = {"order": [port.strip() for port in match.group(2).split(",")], "output": set()}
                continue
            match = DIRECTION.match(line)
            if name and match and match.group(1) == "output":
                ports[name]["output"].update(port.strip() for port in match.group(2).split(","))
            if line.startswith("endmodule"):
                name = None
    return ports


def own_modules(paths):
    names = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*module\s+([A-Za-z0-9_]+)", line)
            if match:
                names.add(match.group(1))
    return names


# every flop of the chain file by its place, so that the bench can see the order as well as the length
def write_stages(chains, path):
    lines = ["function automatic void check_stages(int chain, int shifts);", "  case (chain)"]
    for chain in chains:
        lines.append(f"    {chain['index']}: begin")
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f'      check_stage({chain["index"]}, {position}, shifts, dut.\\{flop} .QN, "{flop}");')
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n")


# threshold variants share the function of the regular cell, so each is a thin shell around it
def shell(name, twin, ports):
    lines = [f"module {name} ({', '.join(ports['order'])});"]
    for port in ports["order"]:
        lines.append(f"  {'output' if port in ports['output'] else 'input'} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports["order"])
    lines.append(f"  {twin} regular ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 6:
        fail("usage: prepare.py NETLIST CHAINS KIT_MODELS OUTPUT_DIR [OWN_MODELS...]")
    netlist, chain_path, kit, output = sys.argv[1:5]
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)

    chains = read_chains(chain_path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']}: length {chain['length']} in its header, "
                 f"{len(chain['flops'])} flops listed")
    with open(output / "chains.txt", "w") as table:
        for chain in chains:
            table.write(f"{chain['index']} {chain['clock']} {chain['length']}\n")
    write_stages(chains, output / "stages.svh")

    used = set()
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                used.add(match.group(1))
    ports = kit_ports(kit)
    known = set(ports) | own_modules(sys.argv[5:])
    shells = []
    missing = []
    for name in sorted(used - known):
        match = THRESHOLD.match(name)
        twin = match and match.group(1) + "R"
        if twin in ports:
            shells.append(shell(name, twin, ports[twin]))
        else:
            missing.append(name)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    (output / "threshold_cells.v").write_text("\n\n".join(shells) + "\n")
    print(f"scan shift: {len(chains)} chains in {chain_path}, {len(used)} cell types, "
          f"{len(shells)} threshold variants on regular models")


if __name__ == "__main__":
    main()
