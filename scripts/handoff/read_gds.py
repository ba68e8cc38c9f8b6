# Run by the layout viewer in batch mode, with level, gds, lef, layers (the
# kit's layer properties) and out given by -rd.
import re
import sys

import pya


def fail(text):
    print(f'gds: {text}')
    sys.exit(1)


def outline(path):
    with open(path) as handle:
        match = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)', handle.read(), flags=re.M)
    if not match:
        fail(f'{path}: no SIZE')
    return float(match.group(1)), float(match.group(2))


def layer_names(path):
    with open(path) as handle:
        pairs = re.findall(r'<name>([^<]*)</name>\s*<source>(\d+/\d+)', handle.read())
    return {source: name for name, source in pairs}


given = {name: globals().get(name) for name in ('level', 'gds', 'lef', 'layers', 'out')}
missing = [name for name, value in given.items() if not value]
if missing:
    fail(f'{" ".join(missing)} not given')
level, gds, lef, layers, out = given.values()

try:
    layout = pya.Layout()
    layout.read(gds)
except RuntimeError as error:
    fail(f'{gds} not read ({error})')

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f'{gds} has the top cells {" ".join(tops)}, not {level}')
top = layout.top_cell()
width, height = outline(lef)
names = layer_names(layers)
box = top.dbbox()
print(f'gds: {level}, top cell {top.name}, {layout.cells()} cells, outline {width:.3f} x {height:.3f} um, '
      f'shapes from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})')
if box.left > 0.001 or box.bottom > 0.001 or box.right < width - 0.001 or box.top < height - 0.001:
    fail(f'{level} does not fill its outline')

# OUTSIDE THE OUTLINE
# Shapes beyond the abstract's outline are reported by edge and layer, for the
# chip to keep clear.
beyond = {}
for index in layout.layer_indexes():
    part = top.dbbox_per_layer(index)
    if part.empty():
        continue
    info = layout.get_info(index)
    source = f'{info.layer}/{info.datatype}'
    label = f'{names.get(source, "layer")} ({source})'
    for edge, distance in (('west', -part.left), ('south', -part.bottom), ('east', part.right - width),
                           ('north', part.top - height)):
        if distance > 0.0005:
            beyond.setdefault(edge, {})[label] = max(distance, beyond.get(edge, {}).get(label, 0.0))

with open(out, 'w') as handle:
    handle.write('edge\tbeyond_um\tlayers\n')
    for edge, found in sorted(beyond.items()):
        handle.write(f'{edge}\t{max(found.values()):.3f}\t{", ".join(sorted(found))}\n')
        print(f'gds:   {max(found.values()):.3f} um beyond the {edge} edge on {", ".join(sorted(found))}')
print(f'gds: {level} PASS, shapes outside the outline on {len(beyond)} edges')
