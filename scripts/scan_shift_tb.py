import argparse
import gzip
import re
import sys
from pathlib import Path

MARGIN = 256


class ChainError(Exception):
    pass


# CHAIN FILES

def parse_port(text, where):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", text)
    if not match:
        raise ChainError(f"{where}: cannot read port '{text}'")
    return match.group(1), int(match.group(2) or 0)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = text.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
            raise ChainError(f"{where}: expected '<index> <scan_in> <scan_out> <clock> <flops>', got '{text}'")
        flops = int(fields[4])
        if flops < 1:
            raise ChainError(f"{where}: chain without flops")
        chains.append({
            "index": int(fields[0]),
            "in": parse_port(fields[1], where),
            "out": parse_port(fields[2], where),
            "clock": fields[3],
            "flops": flops,
        })
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


def add_slice_chains(top, slice_chains, width):
    # The top's file lists only the top's own chains. The others pass through
    # the slices in slice order and take the slice's chain lengths.
    own = {chain["index"] for chain in top}
    inner = sorted(set(range(width)) - own)
    per_slice = len(slice_chains)
    if len(inner) % per_slice or inner != list(range(len(inner))):
        raise ChainError(f"top chains {inner[:4]}... do not fit {per_slice} chains a slice")
    by_index = {chain["index"]: chain for chain in slice_chains}
    if sorted(by_index) != list(range(per_slice)):
        raise ChainError("slice chain indices are not 0 to %d" % (per_slice - 1))
    in_name = top[0]["in"][0]
    out_name = top[0]["out"][0]
    for index in inner:
        slice_chain = by_index[index % per_slice]
        top.append({
            "index": index,
            "in": (in_name, index),
            "out": (out_name, index),
            "clock": slice_chain["clock"],
            "flops": slice_chain["flops"],
        })
    return sorted(top, key=lambda chain: chain["index"])


# NETLIST PORTS

def read_ports(path, module):
    # Stop at the first instance, since the ports are declared ahead of it and
    # a routed netlist is large.
    ports = []
    pending = None
    header = True
    with open(path) as netlist:
        for line in netlist:
            line = re.sub(r"//.*", "", line)
            if pending is None:
                if not re.match(rf"\s*module\s+{module}\b", line):
                    continue
                pending = ""
            pending += line
            *statements, pending = pending.split(";")
            for statement in statements:
                if header:
                    header = False
                elif not read_declaration(statement, ports, path):
                    return ports
    if pending is None:
        raise ChainError(f"{path}: no module {module}")
    return ports


def read_declaration(statement, ports, path):
    text = " ".join(re.sub(r"\(\*.*?\*\)", " ", statement, flags=re.S).split())
    keyword = text.split(" ", 1)[0]
    if keyword in ("wire", ""):
        return True
    if keyword not in ("input", "output", "inout"):
        return False
    match = re.fullmatch(r"(input|output|inout)(?: wire)?(?: \[(\d+):(\d+)\])? (.+)", text)
    if not match:
        raise ChainError(f"{path}: cannot read port declaration '{text}'")
    for name in match.group(4).split(","):
        ports.append((match.group(1), name.strip(), int(match.group(2) or 0), int(match.group(3) or 0)))
    return True


# CHECKS

def check_chains(chains, ports):
    directions = {name: (direction, msb, lsb) for direction, name, msb, lsb in ports}
    for key, direction in (("in", "input"), ("out", "output")):
        names = {chain[key][0] for chain in chains}
        if len(names) != 1:
            raise ChainError(f"scan {direction}s on several ports: {sorted(names)}")
        name = names.pop()
        if directions.get(name, (None,))[0] != direction:
            raise ChainError(f"netlist has no {direction} {name}")
        _, msb, lsb = directions[name]
        if lsb != 0 or msb < lsb:
            raise ChainError(f"{name}[{msb}:{lsb}] must count up from bit 0")
        bits = sorted(chain[key][1] for chain in chains)
        if bits != list(range(msb + 1)):
            raise ChainError(f"chains use {name} bits {bits}, port has {msb + 1}")
    for chain in chains:
        if chain["in"][1] != chain["index"] or chain["out"][1] != chain["index"]:
            raise ChainError("chain %d does not run from bit %d to bit %d" % ((chain["index"],) * 3))
    if directions.get("scan_en", (None,))[0] != "input":
        raise ChainError("netlist has no input scan_en")
    for clock in {chain["clock"] for chain in chains}:
        if directions.get(clock, (None,))[0] != "input":
            raise ChainError(f"netlist has no clock input {clock}")


# OUTPUT

def write_chains(path, chains):
    # Labels are padded here, since Verilator and Icarus differ on padded
    # strings in $display.
    labels = ["%-5d %-12s %-12s %s" % (c["index"], "%s[%d]" % c["in"], "%s[%d]" % c["out"], c["clock"])
              for c in chains]
    header = "%-5s %-12s %-12s %s" % ("chain", "scan_in", "scan_out", "clock")
    width = max(len(text) for text in labels + [header])
    longest = max(chain["flops"] for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int WIDTH = {len(chains)};",
        f"localparam int CYCLES = {longest + MARGIN};",
        f'localparam string HEADER = "{header.ljust(width)}";',
        "",
    ]
    for chain, label in zip(chains, labels):
        chain["label"] = label.ljust(width)
    for function, value in (("chain_length", lambda c: str(c["flops"])),
                            ("chain_in", lambda c: str(c["in"][1])),
                            ("chain_out", lambda c: str(c["out"][1])),
                            ("chain_label", lambda c: '"%s"' % c["label"])):
        kind = "string" if function == "chain_label" else "int"
        lines.append(f"function automatic {kind} {function}(int chain);")
        lines.append("  case (chain)")
        for position, chain in enumerate(chains):
            lines.append(f"    {position}: return {value(chain)};")
        lines.append("    default: return %s;" % ('""' if kind == "string" else "-1"))
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_dut(path, module, ports, chains):
    clocks = {chain["clock"] for chain in chains}
    scan_in = chains[0]["in"][0]
    scan_out = chains[0]["out"][0]
    connections = []
    for direction, name, _, _ in ports:
        if name in clocks:
            signal = "clock"
        elif name == "scan_en":
            signal = "scan_enable"
        elif name == scan_in:
            signal = "scan_in"
        elif name == scan_out:
            signal = "scan_out"
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    text = f"{module} dut (\n" + ",\n".join(connections) + "\n);\n"
    Path(path).write_text(text)


def write_clock_gates(path, liberty_files):
    # Yosys leaves the clock gates out of its Liberty models, since their
    # function is a statetable. Every ICG has the same pins and latch.
    names = set()
    for liberty in liberty_files:
        opener = gzip.open if liberty.endswith(".gz") else open
        with opener(liberty, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(ICG\w+)", line)
                if match:
                    names.add(match.group(1))
    modules = []
    for name in sorted(names):
        modules.append(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    Path(path).write_text("\n".join(modules))


def write_memories(path, names):
    # The macros are in no chain, so a stub with the kit's ports will do.
    modules = []
    for name in names:
        words, bits = map(int, re.fullmatch(r"fakeram_(\d+)x(\d+)", name).groups())
        address = (words - 1).bit_length()
        modules.append(f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [{bits - 1}:0] rd_out;
  input [{address - 1}:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = '0;
endmodule
""")
    Path(path).write_text("\n".join(modules))


def write_physical(path, lef_files):
    # Tap, filler and decap cells have no signal pin and no Liberty function.
    names = []
    for lef in lef_files:
        macro = None
        signal = False
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro, signal = fields[1], False
            elif fields[:2] in (["USE", "SIGNAL"], ["USE", "CLOCK"]):
                signal = True
            elif macro and fields == ["END", macro]:
                if not signal:
                    names.append(macro)
                macro = None
    Path(path).write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(names)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-chains")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--memories", nargs="*", default=["fakeram_256x64", "fakeram_256x128"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        ports = read_ports(args.netlist, args.module)
        if args.slice_chains:
            scan_in = chains[0]["in"][0]
            width = next((msb + 1 for _, name, msb, _ in ports if name == scan_in), 0)
            chains = add_slice_chains(chains, read_chains(args.slice_chains), width)
        check_chains(chains, ports)
    except (ChainError, OSError) as error:
        print(f"scan_shift_tb: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    write_chains(out / "scan_shift_chains.svh", chains)
    write_dut(out / "scan_shift_dut.svh", args.module, ports, chains)
    write_clock_gates(out / "asap7_clock_gates.v", args.liberty)
    write_memories(out / "memories.v", args.memories)
    write_physical(out / "asap7_physical.v", args.lef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
