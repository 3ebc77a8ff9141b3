#!/usr/bin/env python3
# Changes of an ECO'd layout against its start

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_count.py START.def FINAL.def OUT")
start_path, final_path, out_path = sys.argv[1:]

# Cells that neither do logic nor count as moved: fill is laid again after every change
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    print(f"eco_count: reading {path}", flush=True)
    with open(path) as channel:
        text = channel.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[1]] = (words[2], place.groups()[1:] if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        words = entry.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = entry
    return components, nets


start_cells, start_nets = read_def(start_path)
final_cells, final_nets = read_def(final_path)


def logic(cells):
    return {name for name, (master, _) in cells.items() if not PHYSICAL.match(master)}


added = sorted(logic(final_cells) - logic(start_cells))
removed = sorted(logic(start_cells) - logic(final_cells))
kept = logic(start_cells) & logic(final_cells)
resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
rerouted = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])
new_nets = sorted(set(final_nets) - set(start_nets))
gone_nets = sorted(set(start_nets) - set(final_nets))

with open(out_path, "w") as channel:
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("rerouted", rerouted), ("new_net", new_nets), ("removed_net", gone_nets)):
        for name in names:
            channel.write(f"{label} {name}\n")
print(f"eco_count: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
print(f"eco_count: nets rerouted {len(rerouted)}, added {len(new_nets)}, removed {len(gone_nets)}")
print(f"eco_count: lists in {out_path}")
