import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Each class of object gets one layer: (fill, frame, dither pattern, test on the master name)
CLASSES = [
    ("die", 0xffffff, 0x404040, 1, None),
    ("partition", 0xeef2ea, 0x408040, 0, None),
    ("ring", 0xc8c8c8, 0xc8c8c8, 0, lambda name: re.match(r"sg13g2_(Corner|Filler)", name)),
    ("cell", 0x9fbfe0, 0x9fbfe0, 0, lambda name: name.startswith("sg13g2_")),
    ("flop", 0x2f5f9f, 0x2f5f9f, 0, lambda name: re.match(r"sg13g2_s?df", name)),
    ("ram", 0xe8a040, 0x905010, 0, lambda name: name.startswith("RM_IHPSG13_")),
    ("pad", 0x707070, 0x303030, 0, lambda name: name.startswith("sg13g2_IOPad")),
    ("bond", 0xd8c060, 0x806020, 0, lambda name: name.startswith("bondpad")),
    ("strap", 0xd06060, 0xd06060, 0, None),
    ("spare", 0x20b040, 0x107020, 0, None),
]
STRAP_LAYERS = ("TopMetal1", "TopMetal2")

# Cells of a change, by their class in the marks file: (layer, fill, frame)
MARKS = {
    "added": ("added", 0xff00c8, 0xc00098),
    "spare": ("spare used", 0x00e0ff, 0x0098c0),
    "resized": ("resized", 0xffe000, 0xb89800),
}
MARK_SIZE = 12.0  # um, least side of a marked cell


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Relative LEF paths would count from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # Masters carry a FOREIGN name but no layout here, so draw them from their LEF with outlines.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def classify(name):
    for label, _, _, _, test in CLASSES:
        if test is not None and label != "cell" and test(name):
            return label
    return "cell" if name.startswith("sg13g2_") else None


def read_marks(paths):
    marks = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"picture: missing {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or fields[0] not in MARKS:
                    sys.exit(f"picture: {path}:{number}: expected one of {', '.join(MARKS)} and an instance")
                # OpenDB keeps the escapes of a DEF name, and KLayout drops them.
                name = fields[1].replace("\\", "")
                label = MARKS[fields[0]][0]
                if marks.setdefault(name, label) != label:
                    sys.exit(f"picture: {name} marked both {marks[name]} and {label}")
    return marks


def mark_box(box, size):
    return box.enlarged(max(size - box.width(), 0) // 2, max(size - box.height(), 0) // 2)


def draw(source, picture, layers, transform, partitions, marks=None, marked=None):
    top = source.top_cell()
    mark_size = round(MARK_SIZE / picture.dbu)
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.bbox().transformed(transform)
        if name in partitions:
            picture.top_cell().shapes(layers["partition"]).insert(box)
            draw(partitions[name], picture, layers, transform * inst.cplx_trans, {})
            continue
        instance = str(inst.property("name") or "")
        if marks and instance in marks:
            picture.top_cell().shapes(layers[marks[instance]]).insert(mark_box(box, mark_size))
            marked.add(instance)
            continue
        # Spare cells for later changes stand out by their instance names.
        label = "spare" if instance.startswith("spare_") else classify(name)
        if label is not None:
            picture.top_cell().shapes(layers[label]).insert(box)
    for index in source.layer_indexes():
        if source.get_info(index).name in STRAP_LAYERS:
            for shape in top.shapes(index).each():
                picture.top_cell().shapes(layers["strap"]).insert(shape.bbox().transformed(transform))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF drawn inside each instance")
    parser.add_argument("--marks", action="append", default=[], help="cells of a change, from change_cells.py")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"picture: missing {path}")

    source = read_def(args.def_file, args.lef)
    partitions = {}
    for item in args.partition:
        master, path = item.split("=", 1)
        if not os.path.isfile(path):
            sys.exit(f"picture: missing {path}")
        partitions[master] = read_def(path, args.lef)
    marks = read_marks(args.marks)

    # Marked cells go on layers of their own, drawn last so that they lie above the rest.
    styles = [(label, fill, frame, dither) for label, fill, frame, dither, _ in CLASSES]
    if marks:
        styles += [(label, fill, frame, 0) for label, fill, frame in MARKS.values()]

    # The die is the extent of the top cell's outline.
    picture = db.Layout()
    picture.dbu = source.dbu
    picture.create_cell(source.top_cell().name)
    layers = {label: picture.layer(index + 1, 0) for index, (label, *_) in enumerate(styles)}
    outline = source.find_layer(db.LayerInfo("OUTLINE"))
    die = source.top_cell().bbox_per_layer(outline) if outline is not None else source.top_cell().bbox()
    if die.empty():
        sys.exit(f"picture: no die area in {args.def_file}")
    picture.top_cell().shapes(layers["die"]).insert(die)
    marked = set()
    draw(source, picture, layers, db.ICplxTrans(), partitions, marks, marked)
    missing = sorted(set(marks) - marked)
    if missing:
        sys.exit(f"picture: {len(missing)} marked instances not in {args.def_file}: {' '.join(missing[:5])}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, (label, fill, frame, dither) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.name = label
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(die.to_dtype(picture.dbu).enlarged(die.width() * picture.dbu * 0.01))
    height = round(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
