"""Pin order of a final database as a table, with a short reStructuredText summary.

Run inside OpenROAD: openroad -no_init -exit -python pin_table.py --odb DB --level NAME --table TSV --summary RST
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_intent import SUPPLY, SUPPLY_INTERFACE, SUPPLY_SIDE, interface_of  # noqa: E402
from openroad import Design, Tech  # noqa: E402

COLUMNS = ("pin", "direction", "interface", "side", "layer", "x_um", "y_um")


def edge_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return "+".join(sides) or "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True, choices=sorted(SUPPLY))
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getDb().getChip().getBlock()
    if block.getName() != args.level:
        sys.exit(f"pin_table: {args.odb} holds {block.getName()}, not {args.level}")
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    for term in block.getBTerms():
        name = term.getName()
        direction = term.getIoType().lower()
        if term.getSigType() in ("POWER", "GROUND"):
            layers = sorted({wire.getTechLayer().getName() for swire in term.getNet().getSWires()
                             for wire in swire.getWires() if not wire.isVia()}, key=lambda layer: int(layer[1:]))
            rows.append([name, direction, SUPPLY_INTERFACE, SUPPLY_SIDE, layers[-1] if layers else "none", "", ""])
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"pin_table: {name} has {len(boxes)} pin shapes, the table expects one")
        box = boxes[0]
        interface, _ = interface_of(args.level, name)
        rows.append([name, direction, interface.name if interface else "none", edge_of(box, die),
                     box.getTechLayer().getName(),
                     f"{(box.xMin() + box.xMax()) / 2 / unit:.3f}", f"{(box.yMin() + box.yMax()) / 2 / unit:.3f}"])

    # West and east edges read from south to north, north and south edges from west to east.
    def place(row):
        name, direction, interface, side, layer, x, y = row
        if not x:
            return (1, side, 0.0, name)
        return (0, side, float(x) if side in ("north", "south") else float(y), name)
    rows.sort(key=place)

    size = [die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit]
    with open(args.table, "w") as table:
        table.write(f"# {args.level} die {' '.join(f'{value:.3f}' for value in size)} um\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    groups = {}
    for name, direction, interface, side, layer, x, y in rows:
        group = groups.setdefault(interface, {"side": side, "layers": set(), "pins": 0, "along": []})
        group["layers"].add(layer)
        group["pins"] += 1
        if x:
            group["along"].append(float(x) if side in ("north", "south") else float(y))
    header = ("Interface", "Side", "Layers", "Pins", "From (um)", "To (um)")
    lines = []
    for interface, group in groups.items():
        along = group["along"]
        lines.append((interface, group["side"], " ".join(sorted(group["layers"])), str(group["pins"]),
                      f"{min(along):.3f}" if along else "", f"{max(along):.3f}" if along else ""))
    widths = [max(len(item) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    title = f"{args.level} pin order"
    text = [title, "=" * len(title), "",
            f"The die of ``{args.level}`` spans {size[2] - size[0]:.3f} by {size[3] - size[1]:.3f} um.",
            f"Every pin is listed with its layer and centre in ``{Path(args.table).name}``.",
            "Positions along the west and east edges are y, and along the north and south edges x.",
            "Supply pins are straps over the whole block on its top supply layer.", "", rule,
            "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(item.ljust(width) for item, width in zip(line, widths)).rstrip() for line in lines]
    text += [rule, ""]
    Path(args.summary).write_text("\n".join(text))
    print(f"pin_table: {len(rows)} pins of {args.level} written to {args.table}")


main()
