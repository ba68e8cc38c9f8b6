#!/usr/bin/env python3
"""Write the project's metal fill rules for the router's density fill (FILL_CONFIG)."""

import json
import sys

# SHAPES
# Fill shapes lie along each layer's routing direction, so that they fit the
# channels between wires, and come in falling sizes: the fill places the
# largest that fits, then the next in what is left. Widths stay within the
# kit's 1 to 5 um for Metal1 to Metal5 fill.
ALONG = [5.0, 5.0, 2.0, 1.0]
ACROSS = [2.0, 1.0, 1.0, 1.0]

# SPACING
# 0.6 um from any wire, pin or cell shape, against the kit's 0.42 um. A
# Metal2 wire then sees a fill edge at three times its 0.21 um spacing to a
# neighbour, so a floating fill shape beside it adds at most a third of a
# neighbour's coupling. Fill to fill stays at one track pitch, 0.48 um, which
# clears the kit's 0.42 um.
SPACE_TO_WIRE = 0.6
SPACE_TO_FILL = 0.48

# LAYERS
# Name, GDS layer and routing direction. TopMetal1 keeps the platform's
# 10 x 5 um shapes, 3 um apart and 4.9 um from other shapes, since it is
# already above its minimum. TopMetal2 is left to the chip's power grid and
# gets no fill.
LAYERS = [
    ('Metal1', 8, 'horizontal'),
    ('Metal2', 10, 'vertical'),
    ('Metal3', 30, 'horizontal'),
    ('Metal4', 50, 'vertical'),
    ('Metal5', 67, 'horizontal'),
]
TOP_METAL1 = {
    'layer': 126, 'datatype': 0, 'name': 'TopMetal1', 'space_to_outline': 0,
    'non-opc': {'datatype': 22, 'width': [10.0], 'height': [5.0],
                'space_to_fill': 3.0, 'space_to_non_fill': 4.9},
}
FILL_DATATYPE = 22
OUTLINE = {'layer': 39, 'datatype': 4}


def rules(space_to_wire=SPACE_TO_WIRE, space_to_fill=SPACE_TO_FILL):
    layers = {}
    for name, number, direction in LAYERS:
        widths, heights = (ALONG, ACROSS) if direction == 'horizontal' else (ACROSS, ALONG)
        layers[name] = {
            'layer': number, 'datatype': 0, 'name': name, 'space_to_outline': 0,
            'non-opc': {'datatype': FILL_DATATYPE, 'width': widths, 'height': heights,
                        'space_to_fill': space_to_fill, 'space_to_non_fill': space_to_wire},
        }
    layers['TopMetal1'] = TOP_METAL1
    return {'layers': layers, 'outline': OUTLINE}


def main():
    # A level may give both spacings, in um, down to the kit's 0.42 um
    if len(sys.argv) not in (2, 4):
        sys.exit('usage: fill_rules.py OUT_JSON [SPACE_TO_WIRE SPACE_TO_FILL]')
    out = sys.argv[1]
    spacings = [float(value) for value in sys.argv[2:]]
    if any(value < 0.42 for value in spacings):
        sys.exit('fill_rules.py: a spacing under the kit\'s 0.42 um')
    text = json.dumps(rules(*spacings), indent=2) + '\n'
    try:
        with open(out) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
