#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py
# The patched layout's next-state functions against the netlist of rtl/
# ----------------------------------------------------------------------
# usage: prove.py RTL_FLAT.v LAYOUT.v LIBERTY[,LIBERTY...] WORK_DIR REGISTER...
#
# RTL_FLAT.v is the synth-rtl stage's netlist of rtl/, flattened by Yosys;
# LAYOUT.v is the netlist that OpenROAD writes from a database. For each
# named register (its name in RTL_FLAT.v), the script takes the
# combinational cone of its D input in each netlist, back to the cone's
# leaves: flip-flop outputs (Q, or Q_N as the inverse of Q), outputs of
# other cells that are no logic (the SRAMs), top inputs and constants.
# Flip-flops are matched by name ('/' and escapes in the layout's names
# read as Yosys's '.'). Both cones become modules with the union of the
# leaves as inputs, and Yosys proves them equal (miter, sat -prove) over
# every value of the leaves, with the cells' functions from the first
# LIBERTY (the standard cells); the others give the macros' pins.
#
# The script prints PATCH PROOF PASS when every register's function is
# equal, and fails (exit 1) on a difference, on a register missing from
# either netlist, on a cell that the Liberty does not know, on a leaf
# that it cannot name, and when Yosys does not end with a proof.
import os
import re
import subprocess
import sys


def fail(message):
    sys.stderr.write(f"prove.py: {message}\n")
    print("PATCH PROOF FAIL")
    sys.exit(1)


def liberty_cells(paths):
    """Output pins of each cell, and whether it is logic: every output
    with a function, and no flip-flop, latch, state table or memory."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as f:
            for line in f:
                m = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if m:
                    cell = m.group(1)
                    cells[cell] = {"outputs": set(), "functions": set(), "seq": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line):
                    cells[cell]["seq"] = True
                m = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if m:
                    pin = m.group(2)
                    continue
                m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if m and pin and m.group(1) == "output":
                    cells[cell]["outputs"].add(pin)
                m = re.match(r'\s*function\s*:', line)
                if m and pin:
                    cells[cell]["functions"].add(pin)
    for cell in cells.values():
        if cell["outputs"] - cell["functions"]:
            cell["seq"] = True
    return cells


def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = name.strip().replace("\\", "").replace("/", ".")
    return re.sub(r"\s+\[", "[", name)


def split_bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        depth = 0
        item = ""
        for ch in text[1:-1]:
            if ch == "{":
                depth += 1
            if ch == "}":
                depth -= 1
            if ch == "," and depth == 0:
                bits += split_bits(item, widths)
                item = ""
            else:
                item += ch
        bits += split_bits(item, widths)
        return bits
    m = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ]+)$", text)
    if m:
        width, base, digits = int(m.group(1)), m.group(2), m.group(3)
        value = int(digits.replace("x", "0").replace("z", "0"), 2 if base == "b" else 16)
        return [f"const{(value >> i) & 1}" for i in reversed(range(width))]
    name = norm(text)
    if name in widths and not re.search(r"\[\d+\]$", text.strip()):
        hi, lo = widths[name]
        step = -1 if hi >= lo else 1
        return [f"{name}[{i}]" for i in range(hi, lo + step, step)]
    return [name]


def read_flat(path, top):
    """Cells, port directions and assigns of a flat module."""
    with open(path) as f:
        text = f.read()
    m = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\(", text, re.M)
    if not m:
        fail(f"no module {top} in {path}")
    end = text.find("\nendmodule", m.start())
    body = text[m.start():end]
    # statements end with ';'
    statements = [s.strip() for s in body.split(";")]
    widths = {}
    directions = {}
    cells = []
    assigns = []
    for s in statements[1:]:
        s = re.sub(r"\(\*.*?\*\)", "", s).strip()
        if not s:
            continue
        m = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", s, re.S)
        if m:
            kind, hi, lo, names = m.groups()
            for n in names.split(","):
                n = norm(n)
                if hi is not None:
                    widths[n] = (int(hi), int(lo))
                if kind in ("input", "output"):
                    directions[n] = kind
            continue
        m = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", s, re.S)
        if m:
            assigns.append((m.group(1), m.group(2)))
            continue
        m = re.match(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", s, re.S)
        if m:
            master, name, conns = m.group(1), m.group(2), m.group(3)
            pins = {}
            for c in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", conns):
                pins[c.group(1)] = c.group(2).strip()
            cells.append((master.lstrip("\\"), norm(name), pins))
    alias = {}
    for lhs, rhs in assigns:
        lb, rb = split_bits(lhs, widths), split_bits(rhs, widths)
        if len(lb) == len(rb):
            for a, b in zip(lb, rb):
                alias[a] = b
    return cells, widths, directions, alias


class Netlist:
    def __init__(self, path, top, lib):
        cells, widths, directions, alias = read_flat(path, top)
        self.lib = lib
        self.alias = alias
        self.driver = {}
        self.cells = {}
        for master, name, pins in cells:
            if master not in lib and not any(n for n in pins.values()):
                continue  # a cell with no connection (taps, fill)
            if master not in lib:
                fail(f"{path}: cell {name} is a {master}, which the Liberty does not give")
            bits = {p: split_bits(n, widths) for p, n in pins.items() if n}
            if any(len(b) != 1 for b in bits.values()):
                if not lib[master]["seq"]:
                    fail(f"{path}: a pin of logic cell {name} has more than one bit")
                # a macro's bus: each output bit is a leaf of its own
                for p, b in bits.items():
                    if p in lib[master]["outputs"]:
                        for i, n in enumerate(reversed(b)):
                            self.driver[n] = (name, f"{p}[{i}]")
                self.cells[name] = (master, {})
                continue
            bits = {p: b[0] for p, b in bits.items()}
            self.cells[name] = (master, bits)
            for p, n in bits.items():
                if p in lib[master]["outputs"]:
                    self.driver[n] = (name, p)
        self.inputs = set()
        for n, d in directions.items():
            if d != "input":
                continue
            if n in widths:
                hi, lo = widths[n]
                for i in range(min(hi, lo), max(hi, lo) + 1):
                    self.inputs.add(f"{n}[{i}]")
            else:
                self.inputs.add(n)

    def resolve(self, net):
        seen = set()
        while net not in self.driver and net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cone(self, register):
        """Gates (in order) and leaves of a register's D cone."""
        if register not in self.cells:
            fail(f"no register {register}")
        master, pins = self.cells[register]
        if not self.lib[master]["seq"] or "D" not in pins:
            fail(f"{register} ({master}) is not a flip-flop with a D input")
        gates = []
        done = set()
        leaves = {}

        def visit(net):
            net = self.resolve(net)
            if net in done or net in leaves:
                return
            if net in ("const0", "const1"):
                return
            if net in self.inputs:
                leaves[net] = ("input", net, None)
                return
            if net not in self.driver:
                fail(f"net {net} in the cone of {register} has no driver")
            name, pin = self.driver[net]
            cmaster, cpins = self.cells[name]
            cell = self.lib[cmaster]
            if cell["seq"] or not cell["outputs"] or cmaster.find("__sdlclkp") >= 0:
                if pin == "Q":
                    leaves[net] = ("reg", name, False)
                elif pin == "Q_N":
                    leaves[net] = ("reg", name, True)
                else:
                    leaves[net] = ("pin", f"{name}.{pin}", None)
                return
            done.add(net)
            for p, n in cpins.items():
                if p not in cell["outputs"]:
                    visit(n)
            gates.append(name)
            for p, n in cpins.items():
                if p in cell["outputs"]:
                    done.add(self.resolve(n))

        visit(pins["D"])
        return gates, leaves, self.resolve(pins["D"])


def ident(text):
    return "\\" + text + " "


def leaf_port(leaf):
    kind, name, _ = leaf
    return "in_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{kind}_{name}")


def write_cone(f, module, netlist, registers, ports):
    f.write(f"module {module} ({', '.join(ports + ['d_' + str(i) for i in range(len(registers))])});\n")
    for p in ports:
        f.write(f"  input {p};\n")
    for i in range(len(registers)):
        f.write(f"  output d_{i};\n")
    nets = set()
    seen = set()
    leaves_all = {}
    for i, reg in enumerate(registers):
        gates, leaves, dnet = netlist.cone(reg)
        leaves_all.update(leaves)
        for g in gates:
            if g in seen:
                continue
            seen.add(g)
            master, pins = netlist.cells[g]
            conns = []
            for p, n in sorted(pins.items()):
                n = netlist.resolve(n)
                if n in ("const0", "const1"):
                    conns.append(f".{p}(1'b{n[-1]})")
                else:
                    nets.add(n)
                    conns.append(f".{p}({ident('w_' + n)})")
            f.write(f"  {master} {ident('g_' + g)} ({', '.join(conns)});\n")
        if dnet in ("const0", "const1"):
            f.write(f"  assign d_{i} = 1'b{dnet[-1]};\n")
        else:
            nets.add(dnet)
            f.write(f"  assign d_{i} = {ident('w_' + dnet)};\n")
    for n in sorted(nets):
        f.write(f"  wire {ident('w_' + n)};\n")
    for net, leaf in sorted(leaves_all.items()):
        kind, name, inverted = leaf
        port = leaf_port(("reg", name, None) if kind == "reg" else leaf)
        f.write(f"  assign {ident('w_' + net)} = {'~' if inverted else ''}{port};\n")
    f.write("endmodule\n")


def main():
    if len(sys.argv) < 6:
        fail("usage: prove.py RTL_FLAT.v LAYOUT.v LIBERTY WORK_DIR REGISTER...")
    rtl_path, layout_path, lib_path, work, registers = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    os.makedirs(work, exist_ok=True)
    lib_paths = lib_path.split(",")
    lib = liberty_cells(lib_paths)
    rtl = Netlist(rtl_path, "shimoda_ade", lib)
    layout = Netlist(layout_path, "shimoda_ade", lib)
    registers = [norm(r) for r in registers]
    ports = set()
    for netlist in (rtl, layout):
        for reg in registers:
            _, leaves, _ = netlist.cone(reg)
            for leaf in leaves.values():
                kind, name, _ = leaf
                ports.add(leaf_port(("reg", name, None) if kind == "reg" else leaf))
    ports = sorted(ports)
    cones = os.path.join(work, "cones.v")
    with open(cones, "w") as f:
        f.write("// Generated by patch/prove.py: D-input cones of " + " ".join(registers) + "\n")
        write_cone(f, "cone_rtl", rtl, registers, ports)
        write_cone(f, "cone_layout", layout, registers, ports)
    for name, netlist in (("rtl", rtl), ("layout", layout)):
        sizes = [len(netlist.cone(r)[0]) for r in registers]
        print(f"prove.py: {name} cones, gates per register: {sizes}")
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as f:
        f.write(f"read_liberty -ignore_miss_func {lib_paths[0]}\n")
        f.write(f"read_verilog {cones}\n")
        f.write("hierarchy -check\n")
        f.write("miter -equiv -flatten -make_assert cone_rtl cone_layout miter\n")
        f.write("hierarchy -top miter\n")
        f.write("sat -verify -prove-asserts -show-ports miter\n")
    log = os.path.join(work, "prove.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-l", log + ".yosys", script], stdout=out, stderr=subprocess.STDOUT)
    with open(log + ".yosys") as f:
        text = f.read()
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        for line in text.splitlines():
            if "FAIL" in line or "ERROR" in line or "\\in_" in line or "\\d_" in line:
                print(line)
        fail(f"Yosys did not prove the cones equal (exit {result.returncode}, {log}.yosys)")
    print(f"prove.py: {len(registers)} next-state functions equal over {len(ports)} leaves")
    print("PATCH PROOF PASS")


if __name__ == "__main__":
    main()
