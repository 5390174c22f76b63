# Upolu-BRX layout picture

import json
import sys

# OpenROAD's Python has OpenDB and no KLayout, the system's Python the reverse,
# so the outlines pass from one to the other through a JSON file.
step, source, target = sys.argv[1:4]


def export():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    shapes = {"die": [], "macro": [], "flop": [], "cell": [], "tap": [], "pin": []}
    die = block.getDieArea()
    shapes["die"].append([die.xMin(), die.yMin(), die.xMax(), die.yMax()])
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        elif master.getType() == "CORE_WELLTAP":
            kind = "tap"
        elif master.getName().startswith(("SDFH", "ICG")):
            kind = "flop"
        else:
            kind = "cell"
        shapes[kind].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            shapes["pin"].append([box.xMin(), box.yMin() - 400, box.xMax() + 120, box.yMax() + 400])
    with open(target, "w") as file:
        json.dump(shapes, file)
    print(f"Picture: {sum(len(boxes) for boxes in shapes.values())} outlines written to {target}")


def draw():
    import klayout.db as db
    import klayout.lay as lay

    with open(source) as file:
        shapes = json.load(file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("upolu_brx")
    colours = {"die": 0x000000, "cell": 0x7fa7d9, "flop": 0x2e5c99, "tap": 0xb0b0b0, "macro": 0x505050, "pin": 0xd02020}
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    view.cellview(index).cell = top
    for number, (kind, boxes) in enumerate(shapes.items()):
        layer = layout.layer(number + 1, 0, kind)
        for box in boxes:
            top.shapes(layer).insert(db.Box(*box))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(target, 1200, 630)
    print(f"Picture: {target}")


if step == "export":
    export()
elif step == "draw":
    draw()
else:
    sys.exit(f"picture: unknown step {step}")
