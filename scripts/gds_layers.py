import argparse
import sys

import klayout.db as db


def gds_layers(map_file):
    """GDS layer number of each routing layer, from the lines of the PDK's map that carry nets."""
    numbers = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and "NET" in words[1].split(","):
                numbers.setdefault(words[0], int(words[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drawn", nargs="+", required=True, help="layers that must hold shapes")
    parser.add_argument("--empty", nargs="+", required=True, help="layers that must hold none")
    args = parser.parse_args()

    try:
        numbers = gds_layers(args.map)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        print(f"gds layers: FAIL: cannot read: {error}")
        return 1
    missing = [name for name in args.drawn + args.empty if name not in numbers]
    if missing:
        print(f"gds layers: FAIL: no GDS layer for {' '.join(missing)} in {args.map}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"gds layers: FAIL: no cell {args.top} in {args.gds}")
        return 1

    # Every datatype of a layer counts, in the top cell and every cell under it.
    cells = [top.cell_index()] + list(top.called_cells())
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(layout.cell(cell).shapes(index).size() for cell in cells)
        shapes[info.layer] = shapes.get(info.layer, 0) + count

    faults = []
    for name in args.drawn:
        count = shapes.get(numbers[name], 0)
        print(f"gds layers: {name} (layer {numbers[name]}) {count} shapes")
        if count == 0:
            faults.append(f"{name} holds no shape")
    for name in args.empty:
        count = shapes.get(numbers[name], 0)
        print(f"gds layers: {name} (layer {numbers[name]}) {count} shapes")
        if count:
            faults.append(f"{name} holds {count} shapes")
    if faults:
        print(f"gds layers: FAIL: {'; '.join(faults)}")
        return 1
    print(f"gds layers: {args.drawn[0]} to {args.drawn[-1]} drawn, nothing on {' '.join(args.empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
