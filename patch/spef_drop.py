#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_drop.py
# A SPEF without the D_NET sections of the named nets
# ----------------------------------------------------------------------
# usage: spef_drop.py IN.spef OUT.spef NETS_FILE
#
# NETS_FILE lists one net name per line, as the database names them
# (escapes and hierarchy dividers are compared without backslashes, and
# with the SPEF's divider read as '/'). The functional patch
# (patch/functional_patch.tcl) reads the round's parasitics again from
# this file, so that the nets whose pins the patch changed keep the
# estimates that it gave them. A named net that the SPEF does not hold
# is reported; a SPEF without a name map stops the script.
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.stderr.write("usage: spef_drop.py IN.spef OUT.spef NETS_FILE\n")
        sys.exit(2)
    src, dst, names_file = sys.argv[1:]
    with open(names_file) as f:
        nets = {line.strip().replace("\\", "") for line in f if line.strip()}
    divider = "/"
    index = set()
    found = set()
    in_map = False
    seen_map = False
    skip = False
    with open(src) as f, open(dst, "w") as out:
        for line in f:
            m = re.match(r"\*DIVIDER\s+(\S)", line)
            if m:
                divider = m.group(1)
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
                in_map = False
            if in_map:
                m = re.match(r"(\*\d+)\s+(\S+)", line)
                if m:
                    name = m.group(2).replace("\\", "").replace(divider, "/")
                    if name in nets:
                        index.add(m.group(1))
                        found.add(name)
            if line.startswith("*D_NET"):
                skip = line.split()[1] in index
            if not skip:
                out.write(line)
            elif line.startswith("*END"):
                skip = False
    if not seen_map:
        sys.stderr.write(f"spef_drop.py: {src} has no name map\n")
        sys.exit(1)
    missing = sorted(nets - found)
    print(f"spef_drop.py: {len(found)} of {len(nets)} nets dropped; not in the SPEF: {len(missing)}")


if __name__ == "__main__":
    main()
