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
merged = patched[:patched_start] + routed[routed_start:routed_end] + patched[patched_end:]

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
print(f"{len(changed)} nets spliced, {len(cells_after - cells_before)} cells added, "
      f"{len(cells_before - cells_after)} removed")
