# ============================================================================
# netlist_tools.py : port lists, chain lengths and faults for netlist benches
# ============================================================================

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read(path):
    with open(path) as handle:
        return handle.read()


def top_ports(text):
    header = re.search(r"module\s+tms\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("netlist_tools: no module tms")
    return [name.strip() for name in header.group(1).split(",")]


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.strip()] = (cell, dict(PIN.findall(body)), match.span(3))
    return found


def ports(netlist, out):
    """Named connections of every port of tms to a bench signal of the same base name."""
    lines = []
    for port in top_ports(read(netlist)):
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        if bit:
            lines.append(f"    .{port} ({bit.group(1)}[{bit.group(2)}])")
        else:
            lines.append(f"    .{port}({port})")
    with open(out, "w") as handle:
        handle.write(",\n".join(lines) + "\n")


def chains(report, netlist, out):
    """Chain lengths from the stitch report, held to the netlist's scan flops."""
    lengths = {}
    for line in read(report).splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 2:
            lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(16)):
        sys.exit(f"netlist_tools: {report} lists chains {sorted(lengths)}, not 0 to 15")
    if max(lengths.values()) - min(lengths.values()) > 1:
        sys.exit(f"netlist_tools: chains unbalanced, {min(lengths.values())} to {max(lengths.values())}")
    flops = sum(1 for cell, _, _ in instances(read(netlist)).values() if cell.startswith("SDFH"))
    if flops != sum(lengths.values()):
        sys.exit(f"netlist_tools: {flops} scan flops in the netlist, {sum(lengths.values())} in the chains")
    with open(out, "w") as handle:
        handle.write(f"localparam int MAX_LENGTH = {max(lengths.values())};\n")
        handle.write("function automatic int chain_length(input int chain);\n    case (chain)\n")
        for chain in range(16):
            handle.write(f"        {chain}: return {lengths[chain]};\n")
        handle.write("        default: return 0;\n    endcase\nendfunction\n")
    print(f"netlist_tools: {flops} scan flops in chains of {min(lengths.values())} to {max(lengths.values())}")


def break_chain(netlist, out, chain):
    """Copy of the netlist whose chain input is tied low where the port enters."""
    text = read(netlist)
    # The port bit is a bus member, or an escaped name in older netlists
    port = rf"(?:\\scan_in\[{chain}\]\s|scan_in\[{chain}\])"
    broken, count = re.subn(rf"\.(\w+)\(\s*{port}\s*\)", r".\1(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"netlist_tools: scan_in[{chain}] drives no pin")
    with open(out, "w") as handle:
        handle.write(broken)
    print(f"netlist_tools: chain {chain} cut at its input in {out}")


def drop_reset(netlist, out, port):
    """Copy of the netlist whose register behind an output port loses its reset.

    The register's D is fed from its own QN, so it never leaves X.
    """
    text = read(netlist)
    cells = instances(text)
    driver_of = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = name
    aliases = dict(re.findall(r"^\s*assign\s+(\\\S+\s|\w+)\s*=\s*(\\\S+\s|\w+)\s*;", text, re.M))
    aliases = {left.strip(): right.strip() for left, right in aliases.items()}
    net = port
    while True:
        if net not in driver_of and net in aliases:
            net = aliases[net]
            continue
        if net not in driver_of:
            sys.exit(f"netlist_tools: no driver found for {net}")
        name = driver_of[net]
        cell, pins, span = cells[name]
        if cell.startswith(("SDF", "DFF")):
            break
        if not cell.startswith(("BUF", "INV")):
            sys.exit(f"netlist_tools: {port} reaches {cell} {name} before a register")
        net = pins["A"]
    body = text[span[0]:span[1]]
    held = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({pins['QN']} )", body, count=1)
    with open(out, "w") as handle:
        handle.write(text[:span[0]] + held + text[span[1]:])
    print(f"netlist_tools: register {name} behind {port} has no reset in {out}")


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "ports":
        ports(*arguments)
    elif command == "chains":
        chains(*arguments)
    elif command == "break-chain":
        break_chain(arguments[0], arguments[1], int(arguments[2]))
    elif command == "drop-reset":
        drop_reset(*arguments)
    else:
        sys.exit(f"netlist_tools: unknown command {command}")
