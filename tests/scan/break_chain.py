#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py
# Netlist copy with one scan chain broken
# ----------------------------------------------------------------------
"""usage: break_chain.py cut|skip CHAIN NETLIST OUTPUT

cut   leaves the scan input of the chain's first flop unconnected
skip  feeds the flop after the chain's middle flop from the middle
      flop's own scan input, so the chain is one flop short

The netlist is the one that OpenROAD's write_verilog gives, with one
instance statement spread over several lines.
"""

import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


def read_instances(lines):
    instances = []
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and current is None:
            current = {"master": match.group(1), "name": match.group(2).strip(),
                       "first": number, "pins": {}}
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = net.strip()
            if line.rstrip().endswith(");"):
                current["last"] = number
                instances.append(current)
                current = None
    return instances


def trace(instances, chain):
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((instance, pin))

    # The next flop is found through any buffers on the way
    def next_flop(net, seen):
        for instance, pin in loads.get(net, []):
            if pin == "SCD":
                return instance
            if BUFFER.match(instance["master"]) and instance["name"] not in seen:
                seen.add(instance["name"])
                found = next_flop(instance["pins"].get("X", ""), seen)
                if found is not None:
                    return found
        return None

    flops = []
    net = "scan_in[%d]" % chain
    while True:
        flop = next_flop(net, set())
        if flop is None or len(flops) > len(instances):
            break
        flops.append(flop)
        net = flop["pins"]["Q"]
    return flops


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("cut", "skip"):
        sys.exit(__doc__)
    mode, chain, source, target = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]

    with open(source) as handle:
        lines = handle.readlines()
    flops = trace(read_instances(lines), chain)
    if len(flops) < 3:
        sys.exit("break_chain: chain %d has %d flops" % (chain, len(flops)))

    if mode == "cut":
        victim = flops[0]
        new_net = ""
    else:
        middle = len(flops) // 2
        victim = flops[middle + 1]
        new_net = flops[middle]["pins"]["SCD"]

    old_net = victim["pins"]["SCD"]
    pattern = ".SCD(" + (old_net + " " if old_net.startswith("\\") else old_net) + ")"
    replacement = ".SCD(" + (new_net + " " if new_net.startswith("\\") else new_net) + ")"
    edited = 0
    for number in range(victim["first"], victim["last"] + 1):
        if pattern in lines[number]:
            lines[number] = lines[number].replace(pattern, replacement)
            edited += 1
    if edited != 1:
        sys.exit("break_chain: SCD of %s not found" % victim["name"])

    with open(target, "w") as handle:
        handle.writelines(lines)
    print("break_chain: chain %d of %d flops, %s at %s, SCD %s -> %s"
          % (chain, len(flops), mode, victim["name"], old_net, new_net or "open"))


if __name__ == "__main__":
    main()
