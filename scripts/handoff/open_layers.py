#!/usr/bin/env python3
"""Replace whole-layer obstructions of an abstract LEF by the shapes of an unbloated one."""

import re
import sys
from pathlib import Path


def obstructions(text):
    """Return (start, end, {layer: [lines]}) of the OBS block of a one-macro LEF."""
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not match:
        sys.exit("open_layers: no OBS block")
    layers, layer = {}, None
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif layer is None:
            sys.exit(f"open_layers: shape before any layer: {line.strip()}")
        else:
            layers[layer].append(line)
    return match.start(1), match.end(1), layers


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    target, shapes, opened = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    text = target.read_text()
    start, end, layers = obstructions(text)
    _, _, exact = obstructions(shapes.read_text())
    for layer in opened:
        if layer not in layers:
            sys.exit(f"open_layers: {layer} has no obstruction in {target}")
        if not exact.get(layer):
            sys.exit(f"open_layers: {layer} has no shapes in {shapes}")
        layers[layer] = exact[layer]
        print(f"open_layers: {layer} obstructed by {len(exact[layer])} shapes in place of the whole layer")
    body = "".join(f"    LAYER {layer} ;\n" + "".join(line + "\n" for line in lines) for layer, lines in layers.items())
    target.write_text(text[:start] + "\n" + body + text[end:])


if __name__ == "__main__":
    main()
