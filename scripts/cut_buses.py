#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_buses.py
# Nets across each band's cut lines, grouped by bus
# ----------------------------------------------------------------------
"""usage: cut_buses.py DUMP [--step 200] [--csv FILE] [--budget BAND=NETS ...] [--rows]

DUMP is written by scripts/cut_crossings.tcl with CUT_DUMP set. A bus is
named by the register groups at its two ends: a net driven or read by
gates is traced back and forward through them to the nearest registers,
memories or block pins.

With --rows the report also gives the nets that cross each macro row from
north to south (pins both north and south of the row), grouped by bus,
with the free vertical width of the row that they have to pass through.
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl|sdfx|sdfr|sdfs|sram)|sky130_sram")


def group_of(name):
    name = name.replace("\\", "")
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane:
        return "lane[%s]" % lane.group(1)
    name = re.sub(r"\$.*$", "", name)
    parts = re.split(r"[./]", name)
    parts = [re.sub(r"\[\d+\]", "", part) for part in parts]
    if len(parts) >= 2 and parts[0].startswith("u_"):
        if parts[1] == "u_macro":
            return parts[0]
        return parts[0] + "." + parts[1]
    return None


def read_dump(path):
    insts = {}
    nets = []
    macros = {}
    core = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "CORE":
                core = tuple(float(v) for v in fields[1:5])
            elif fields[0] == "MACRO":
                macros[fields[1]] = tuple(float(v) for v in fields[2:6])
            elif fields[0] == "I":
                insts[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "N":
                driver = None
                sinks = []
                points = []
                for term in fields[3:]:
                    if term.startswith("PIN:"):
                        _, port, xy = term.split(":")
                        x, y = (float(v) for v in xy.split(","))
                        points.append((x, y))
                        label = "pin " + re.sub(r"\[\d+\]", "", port)
                        sinks.append(("PIN", label))
                        continue
                    inst, pin, output = term.rsplit(":", 2)
                    x, y, _ = insts[inst]
                    points.append((x, y))
                    if output == "1":
                        driver = inst
                    else:
                        sinks.append((inst, pin))
                nets.append((fields[1], fields[2], driver, sinks, points))
            else:
                sys.exit(f"cut_buses.py: unparsed line: {line[:80]}")
    if core is None or not macros or not nets:
        sys.exit("cut_buses.py: dump has no core, macros or nets")
    return core, macros, insts, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--step", type=float, default=200.0)
    parser.add_argument("--csv")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--budget", action="append", default=[])
    parser.add_argument("--rows", action="store_true")
    args = parser.parse_args()
    budgets = {}
    for item in args.budget:
        band, _, nets = item.partition("=")
        if not nets.isdigit():
            sys.exit(f"cut_buses.py: unreadable budget {item}")
        budgets[band] = int(nets)
    core, macros, insts, nets = read_dump(args.dump)

    # Netlist graph through gates
    drives = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    for index, (_, _, driver, sinks, _) in enumerate(nets):
        if driver:
            drives[driver].append(index)
        for inst, _ in sinks:
            if inst != "PIN":
                reads[inst].append(index)
    port_of_net = {}
    for index, (_, _, driver, sinks, _) in enumerate(nets):
        for inst, label in sinks:
            if inst == "PIN":
                port_of_net[index] = label

    def endpoint(inst):
        if SEQUENTIAL.search(insts[inst][2]):
            return group_of(inst) or "other registers"
        return None

    def trace(net_index, backward, depth=40):
        found = collections.Counter()
        seen = set()
        frontier = [net_index]
        while frontier and depth > 0:
            depth -= 1
            following = []
            for index in frontier:
                if index in seen:
                    continue
                seen.add(index)
                _, _, driver, sinks, _ = nets[index]
                if index in port_of_net:
                    found[port_of_net[index]] += 1
                if backward:
                    cells = [driver] if driver else []
                else:
                    cells = [inst for inst, _ in sinks if inst != "PIN"]
                for cell in cells:
                    label = endpoint(cell)
                    if label:
                        found[label] += 1
                    else:
                        following.extend(reads[cell] if backward else drives[cell])
            frontier = following
        return found

    # Bands
    upper = [box for name, box in macros.items() if "acc" in name]
    lower = [box for name, box in macros.items() if "acc" not in name]
    upper_y0 = min(b[1] for b in upper)
    upper_y1 = max(b[3] for b in upper)
    lower_y1 = max(b[3] for b in lower)
    west_x = min(b[0] for b in upper) - 10.0

    def band(x, y):
        if y >= upper_y1:
            return "north"
        if y >= upper_y0:
            return "west" if x < west_x else "upper row"
        if y >= lower_y1:
            return "middle"
        return "lower row"

    cuts = []
    x = args.step
    while x < core[2]:
        cuts.append(x)
        x += args.step
    table = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    for index, (name, sigtype, driver, sinks, points) in enumerate(nets):
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        low, high = min(xs), max(xs)
        crossing = [cut for cut in cuts if low < cut < high]
        if not crossing:
            continue
        if sigtype == "CLOCK":
            bus = "clock"
        else:
            source = trace(index, True).most_common(1)
            sink = trace(index, False).most_common(1)
            source = source[0][0] if source else "?"
            sink = sink[0][0] if sink else "?"
            if source.startswith("lane[") and sink.startswith("lane["):
                bus = "inside one lane" if source == sink else "lane to lane"
            else:
                bus = re.sub(r"lane\[\d+\]", "lanes", source) + " -> " + re.sub(r"lane\[\d+\]", "lanes", sink)
        for cut in crossing:
            west = max((p for p in points if p[0] < cut), key=lambda p: p[0])
            east = min((p for p in points if p[0] > cut), key=lambda p: p[0])
            bands = {band(*west), band(*east)}
            where = "north" if "north" in bands else ("middle" if "middle" in bands else sorted(bands)[0])
            table[(where, cut)][bus] += 1
            totals[(where, cut)] += 1

    if args.rows:
        for row_name, boxes in (("upper", upper), ("lower", lower)):
            y0 = min(b[1] for b in boxes)
            y1 = max(b[3] for b in boxes)
            covered = sorted((b[0], b[2]) for b in boxes)
            free = 0.0
            edge = core[0]
            for x0, x1 in covered:
                free += max(0.0, x0 - edge)
                edge = max(edge, x1)
            free += max(0.0, core[2] - edge)
            spans = []
            edge = core[0]
            for x0, x1 in covered:
                if x0 - 10.0 > edge:
                    spans.append((edge, x0 - 10.0))
                edge = max(edge, x1 + 10.0)
            if core[2] > edge:
                spans.append((edge, core[2]))
            crossing = collections.Counter()
            count = 0
            through = 0
            for index, (name, sigtype, driver, sinks, points) in enumerate(nets):
                if len(points) < 2:
                    continue
                ys = [p[1] for p in points]
                if not (min(ys) < y0 and max(ys) > y1):
                    continue
                count += 1
                xs = [p[0] for p in points]
                if any(a <= min(xs) and max(xs) <= b for a, b in spans):
                    through += 1
                    continue
                if sigtype == "CLOCK":
                    crossing["clock"] += 1
                    continue
                source = trace(index, True).most_common(1)
                sink = trace(index, False).most_common(1)
                source = source[0][0] if source else "?"
                sink = sink[0][0] if sink else "?"
                crossing[re.sub(r"lane\[\d+\]", "lanes", source) + " -> "
                         + re.sub(r"lane\[\d+\]", "lanes", sink)] += 1
            print(f"{row_name} macro row, y = {y0:.0f} to {y1:.0f} um, free width {free:.0f} um: "
                  f"{count} nets cross north to south, {through} of them with every pin over one "
                  f"free column; the {count - through} others by bus:")
            for bus, number in crossing.most_common(max(args.top, 30)):
                print(f"    {number:5d}  {bus}")

    rows = []
    over = []
    for where in ("north", "middle", "west", "upper row", "lower row"):
        for cut in cuts:
            if totals[(where, cut)] == 0:
                continue
            buses = totals[(where, cut)] - table[(where, cut)]["inside one lane"]
            print(f"{where} band, x = {cut:.0f} um: {totals[(where, cut)]} nets, {buses} of them buses")
            if where in budgets and buses > budgets[where]:
                over.append(f"{where} band at x = {cut:.0f} um: {buses} bus nets, budget {budgets[where]}")
            for bus, count in table[(where, cut)].most_common(args.top):
                print(f"    {count:5d}  {bus}")
            for bus, count in table[(where, cut)].items():
                rows.append((where, cut, bus, count))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("band,cut_um,bus,nets\n")
            for where, cut, bus, count in rows:
                handle.write(f"{where},{cut:.0f},\"{bus}\",{count}\n")
    for band in budgets:
        if not any(where == band for where, _ in totals):
            sys.exit(f"cut_buses.py: no cut of the {band} band to judge")
    for line in over:
        print("OVER " + line)
    if budgets:
        print(("FAIL " if over else "PASS ") + f"crossing budget, {len(over)} cuts over")
        if over:
            sys.exit(1)


if __name__ == "__main__":
    main()
