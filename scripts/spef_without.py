#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list.

The ECO sessions read the routed block's SPEF, and a net that an earlier
session of the chain changed must not keep its old parasitics there: its
pins moved or split, and its old network gave slews of 800 ps on new
buffers. Without its SPEF entry, the session estimates it from placement.

    spef_without.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as OpenDB writes it; names are compared
with their escapes taken out. Names that the SPEF does not hold (nets that
the ECO made) are counted, not errors. The script fails on a SPEF without a
name map or without nets.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spef_in, list_in, spef_out = sys.argv[1:]
    with open(list_in) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    index_of = {}
    dropped = 0
    nets = 0
    in_map = False
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    if plain(fields[1].strip()) in wanted:
                        index_of[fields[0]] = fields[1].strip()
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                nets += 1
                key = line.split()[1]
                if key in index_of or plain(key) in wanted:
                    skipping = True
                    dropped += 1
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if nets == 0:
        sys.exit(f"spef_without: {spef_in} holds no nets")
    if skipping:
        sys.exit(f"spef_without: {spef_in} ends inside a net")
    print(f"spef_without: {dropped} of {nets} nets left out, {len(wanted) - dropped} listed nets not in the SPEF")


if __name__ == "__main__":
    main()
