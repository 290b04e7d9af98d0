import os
import re
import sys
from pathlib import Path


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = lines.index(f"END {name}", start)
    return start, end


def entries(lines, start, end):
    items = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            order.append(current)
            items[current] = []
        items[current].append(line)
    return order, items


patched = Path(os.environ["SPLICE_PATCHED"]).read_text().splitlines()
routed = Path(os.environ["SPLICE_ROUTED"]).read_text().splitlines()
changed = Path(os.environ["SPLICE_CHANGED"]).read_text().split()

# the routed session's cells: the patched ones and the router's antenna diodes
patched_start, patched_end = section(patched, "COMPONENTS")
routed_start, routed_end = section(routed, "COMPONENTS")
cells_before = set(entries(patched, patched_start, patched_end)[0])
cells_after = set(entries(routed, routed_start, routed_end)[0])
for name in sorted(cells_before - cells_after):
    print(f"cell removed: {name}")
for name in sorted(cells_after - cells_before):
    print(f"cell added: {name}")
removed = cells_before - cells_after
added = cells_after - cells_before
merged = patched[:patched_start] + routed[routed_start:routed_end] + patched[patched_end:]

# supply connections follow the cells: those of removed cells go, those of added cells are
# taken from the routed session
tuple_pattern = re.compile(r"\( (\S+) (\S+) \)")
start, end = section(merged, "SPECIALNETS")
for index in range(start + 1, end):
    if "(" in merged[index]:
        merged[index] = tuple_pattern.sub(lambda m: "" if m.group(1) in removed else m.group(0), merged[index])
routed_start, routed_end = section(routed, "SPECIALNETS")
routed_order, routed_special = entries(routed, routed_start, routed_end)
order, special = entries(merged, start, end)
for name in order:
    if name not in routed_special:
        sys.exit(f"supply net {name} is not in the routed session")
    new = [m.group(0) for line in routed_special[name] for m in tuple_pattern.finditer(line)
           if m.group(1) in added]
    if new:
        special[name].insert(1, "      " + " ".join(new))
merged = merged[:start + 1] + [line for name in order for line in special[name]] + merged[end:]

# changed nets take the routed session's wiring; any other net that it
# routed would be a change outside the list
start, end = section(merged, "NETS")
order, nets = entries(merged, start, end)
routed_start, routed_end = section(routed, "NETS")
_, routed_nets = entries(routed, routed_start, routed_end)
missing = [name for name in changed if name not in routed_nets or
           not any("ROUTED" in line for line in routed_nets[name])]
if missing:
    sys.exit(f"not routed in the routed session: {' '.join(missing)}")
strays = [name for name, lines in routed_nets.items()
          if name not in changed and any("ROUTED" in line for line in lines)]
if strays:
    sys.exit(f"routed outside the change: {' '.join(strays)}")
for name in changed:
    nets[name] = routed_nets[name]
body = [line for name in order for line in nets[name]]
merged = merged[:start + 1] + body + merged[end:]

Path(os.environ["SPLICE_OUT"]).write_text("\n".join(merged) + "\n")
print(f"{len(changed)} nets spliced, {len(added)} cells added, {len(removed)} removed")
