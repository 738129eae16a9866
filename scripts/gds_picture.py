import argparse

import klayout.db as db
import klayout.lay as lay

CELL_LAYER = (100, 0)
DIE_LAYER = (235, 0)
MACRO_LAYER = (1000, 0)
LOGIC_LAYER = (1001, 0)
FILLER_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def add_layer(view, layer, fill, frame, width=1, dither=0):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer[0]}/{layer[1]}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    if not sizes:
        raise SystemExit(f"no macro size in {' '.join(paths)}")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # the memories' GDS cells are empty, so each gets a box of its own size to show where it stands
    marker = layout.layer(*MACRO_LAYER)
    found = 0
    for name, (width, height) in lef_sizes(args.macro_lefs).items():
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"no cell {name} in {args.gds}")
        cell.shapes(marker).insert(db.DBox(0, 0, width, height))
        found += 1
    # standard cells other than fill and taps, so that free row space stays light
    logic = layout.layer(*LOGIC_LAYER)
    boundary = layout.layer(*CELL_LAYER)
    for cell in layout.each_cell():
        if "_ASAP7_" in cell.name and not cell.name.startswith(FILLER_PREFIXES):
            cell.shapes(logic).insert(cell.bbox_per_layer(boundary))

    for name in args.partitions:
        if layout.cell(name) is None:
            raise SystemExit(f"no cell {name} in {args.gds}")

    view.clear_layers()
    add_layer(view, CELL_LAYER, 0xe4e8ee, 0xe4e8ee)
    add_layer(view, LOGIC_LAYER, 0x5b7fb0, 0x5b7fb0)
    add_layer(view, MACRO_LAYER, 0xe8a040, 0x8a5010, 1)
    add_layer(view, DIE_LAYER, 0xffffff, 0x202020, 2, dither=1)

    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} px from {args.gds}, {found} memory cells marked")


if __name__ == "__main__":
    main()
