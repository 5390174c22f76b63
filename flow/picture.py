# Upolu-BRX layout picture

import json
import os
import re
import sys
import time

# OpenROAD's Python has OpenDB and no KLayout, the system's Python the reverse,
# so the outlines pass from one to the other through a JSON file.
step, source, target = sys.argv[1:4]
inputs = sys.argv[4:]

routing_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
layer_properties = f"{platform}/KLayout/asap7.lyp"


def stop(message):
    sys.exit(f"picture: {message}")


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            stop(f"missing input {path}")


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


def grid():
    import odb
    from openroad import Design, Tech

    require(source)
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    die = block.getDieArea()
    routing = {"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "macro": [], "nets": 0, "layers": {},
               "supply_vias": []}

    # Collect the tracks of each routing layer
    for track_grid in block.getTrackGrids():
        layer = track_grid.getTechLayer()
        if layer.getName() not in routing_layers:
            continue
        horizontal = layer.getDirection() == "HORIZONTAL"
        routing["layers"][layer.getName()] = {
            "direction": layer.getDirection(),
            "tracks": list(track_grid.getGridY() if horizontal else track_grid.getGridX()),
            "obstructions": [],
            "supply": [],
        }
    missing = [name for name in routing_layers if name not in routing["layers"]]
    if missing:
        stop(f"no tracks on {' '.join(missing)} in {source}")

    # Collect the macro outlines and obstructions
    # SWIG takes no odb.Rect in dbTransform.apply, so the corners move one by one.
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        routing["macro"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            name = obstruction.getTechLayer().getName()
            if name not in routing["layers"]:
                continue
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                       odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            routing["layers"][name]["obstructions"].append([xs[0], ys[0], xs[1], ys[1]])

    # Collect the supply wires and count the routable nets
    for net in block.getNets():
        if not net.isSpecial():
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                routing["nets"] += 1
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getName() not in routing["supply_vias"]:
                        routing["supply_vias"].append(via.getName())
                    continue
                if box.getTechLayer().getName() not in routing["layers"]:
                    continue
                routing["layers"][box.getTechLayer().getName()]["supply"].append(
                    [box.xMin(), box.yMin(), box.xMax(), box.yMax()])

    with open(target, "w") as file:
        json.dump(routing, file)
    supply = sum(len(layer["supply"]) for layer in routing["layers"].values())
    print(f"Picture: tracks of {len(routing['layers'])} layers, {len(routing['macro'])} macros, "
          f"{supply} supply wires and {routing['nets']} routable nets written to {target}")


def show(view, index, number, colour, pattern=0, width=1, below=False):
    import klayout.lay as lay

    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.begin_layers() if below else view.end_layers(), properties)


def write(cell, layer, text, x, y, height, rotated=False):
    import klayout.db as db

    dbu = cell.layout().dbu
    # The default font's capitals are 0.7 um high at a magnification of 1.
    glyphs = db.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    place = db.ICplxTrans(1, 90 if rotated else 0, False, round(x / dbu), round(y / dbu))
    cell.shapes(layer).insert(glyphs.transformed(place))


def congestion():
    import klayout.db as db
    import klayout.lay as lay
    import numpy as np

    if len(inputs) != 2:
        stop("congestion takes the guides, the picture, the routing grid and the global route log")
    grid_file, log_file = inputs
    require(source, grid_file, log_file)
    with open(grid_file) as file:
        routing = json.load(file)
    layers = {name: routing["layers"][name] for name in routing_layers}
    start = time.time()

    # Read the guides
    guides = []
    name = None
    boxes = None
    with open(source) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if boxes is not None and fields == [")"]:
                guides.append((name, boxes))
                name = boxes = None
            elif boxes is not None and len(fields) == 5 and re.fullmatch(r"M\d", fields[4]):
                try:
                    boxes.append((fields[4], *map(int, fields[:4])))
                except ValueError:
                    stop(f"{source} line {number} is not a guide box: {line.strip()}")
            elif boxes is None and name is not None and fields == ["("]:
                boxes = []
            elif boxes is None and name is None and len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
            else:
                stop(f"{source} line {number} is not a guide: {line.strip()}")
    if name is not None:
        stop(f"{source} ends inside the guides of net {name}")
    if len(guides) != routing["nets"]:
        stop(f"{source} has guides for {len(guides)} nets, {grid_file} has {routing['nets']} routable nets")
    print(f"Picture: guides of {len(guides)} nets read from {source} in {time.time() - start:.1f} s")

    # Derive the gcell grid from the guide boxes
    # The last gcell of each row and column reaches the die edge, as in the
    # router.
    x0, y0, x1, y1 = routing["die"]
    sizes = {}
    for _, boxes in guides:
        for _, left, bottom, right, top in boxes:
            for size in (right - left, top - bottom):
                sizes[size] = sizes.get(size, 0) + 1
    size = max(sizes, key=sizes.get)
    if size <= 0:
        stop(f"no gcell size in {source}")
    columns = np.append(np.arange(x0, x1 - size + 1, size), x1)
    rows = np.append(np.arange(y0, y1 - size + 1, size), y1)
    column_index = {int(x): i for i, x in enumerate(columns)}
    row_index = {int(y): i for i, y in enumerate(rows)}
    shape = (len(rows) - 1, len(columns) - 1)
    print(f"Picture: gcells of {size / 1000:.3f} um, {shape[1]} columns by {shape[0]} rows")

    # Count the nets on each gcell and across each gcell edge
    # A net counts once per gcell however many of its boxes overlap there. The
    # edge of a gcell is its boundary with the next gcell along the layer.
    covered = {layer: [] for layer in layers}
    crossed = {layer: [] for layer in layers}
    for name, boxes in guides:
        cells = set()
        edges = set()
        for layer, left, bottom, right, top in boxes:
            try:
                first_column, last_column = column_index[left], column_index[right]
                first_row, last_row = row_index[bottom], row_index[top]
            except KeyError:
                stop(f"guide box {left} {bottom} {right} {top} {layer} of net {name} is off the gcell grid")
            if first_column >= last_column or first_row >= last_row:
                stop(f"guide box {left} {bottom} {right} {top} {layer} of net {name} is empty")
            if layer not in layers:
                if layer != "M1":
                    stop(f"guide box {left} {bottom} {right} {top} {layer} of net {name} is outside M2 to M7")
                continue
            horizontal = layers[layer]["direction"] == "HORIZONTAL"
            for row in range(first_row, last_row):
                for column in range(first_column, last_column):
                    cells.add((layer, row * shape[1] + column))
                    if (column < last_column - 1) if horizontal else (row < last_row - 1):
                        edges.add((layer, row * shape[1] + column))
        for layer, cell in cells:
            covered[layer].append(cell)
        for layer, cell in edges:
            crossed[layer].append(cell)
    cells = shape[0] * shape[1]
    covered = {layer: np.bincount(covered[layer], minlength=cells).reshape(shape) for layer in layers}
    crossed = {layer: np.bincount(crossed[layer], minlength=cells).reshape(shape) for layer in layers}

    # Count the free tracks of each gcell and each gcell edge
    # A track is lost over the length where its centre line runs inside a
    # supply wire or an SRAM obstruction. A margin of half a pitch would close
    # M6 rows between the strap pairs that the router still routes through.
    # An edge spans from the centre of its gcell to the centre of the next.
    def free_tracks(grid, across, starts, ends):
        tracks = np.array(grid["tracks"])
        horizontal = grid["direction"] == "HORIZONTAL"
        blocked = np.zeros((len(tracks), len(starts)))
        for left, bottom, right, top in grid["obstructions"] + grid["supply"]:
            low, high, begin, end = (bottom, top, left, right) if horizontal else (left, right, bottom, top)
            first = np.searchsorted(tracks, low, "right")
            last = np.searchsorted(tracks, high, "left")
            overlap = np.clip(np.minimum(ends, end) - np.maximum(starts, begin), 0, None)
            blocked[first:last] += overlap / (ends - starts)
        strip = np.clip(np.searchsorted(across, tracks, "right") - 1, 0, len(across) - 2)
        count = np.zeros((len(across) - 1, len(starts)))
        np.add.at(count, strip, 1 - np.minimum(blocked, 1))
        return count if horizontal else count.T

    # Take the router's layer adjustment off each capacity
    # The router rounds each edge down after set_global_routing_layer_adjustment
    # M2-M7 0.25 and leaves at least one track where there was one.
    adjustment = 0.25
    capacity = {}
    edge_capacity = {}
    for layer, grid in layers.items():
        horizontal = grid["direction"] == "HORIZONTAL"
        across, along = (rows, columns) if horizontal else (columns, rows)
        centres = (along[:-1] + along[1:]) / 2
        spans = ((capacity, along[:-1], along[1:]), (edge_capacity, centres[:-1], centres[1:]))
        for capacities, starts, ends in spans:
            tracks = np.floor(free_tracks(grid, across, starts, ends) + 1e-6)
            capacities[layer] = np.where(tracks > 0, np.maximum(np.floor(tracks * (1 - adjustment)), 1), 0)
        padding = ((0, 0), (0, 1)) if horizontal else ((0, 1), (0, 0))
        edge_capacity[layer] = np.pad(edge_capacity[layer], padding, constant_values=np.nan)

    # Turn the crossings into usage per gcell
    # A gcell whose edge has no track is blocked, and over 100% if a net
    # crosses it anyway. The last gcell along a layer has no edge.
    usage = {}
    with np.errstate(divide="ignore", invalid="ignore"):
        for layer in layers:
            usage[layer] = np.where(edge_capacity[layer] > 0, 100 * crossed[layer] / edge_capacity[layer],
                                    np.where(crossed[layer] > 0, np.inf, np.nan))

    # Read the router's own congestion report
    with open(log_file) as file:
        reports = file.read().split("Final congestion report")
    if len(reports) < 2:
        stop(f"no final congestion report (GRT-0096) in {log_file}")
    router = {}
    for match in re.finditer(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%", reports[-1], re.MULTILINE):
        router.setdefault(match.group(1), [float(value) for value in match.group(2, 3, 4)])
    missing = [layer for layer in layers if layer not in router]
    if missing:
        stop(f"the congestion report in {log_file} has no line for {' '.join(missing)}")

    # Print the guide counts beside the router's report
    # Capacity and demand count tracks across gcell edges, as the router does.
    # The gcells column counts a net as one track on every gcell that its
    # guides cover, pin and via gcells included. The picture leaves those out.
    print(f"Picture: {'layer':<7}{'capacity':>9}{'router':>9}{'demand':>9}{'router':>9}"
          f"{'usage':>9}{'router':>9}{'gcells':>9}{'peak':>7}")
    average = {}
    totals = np.zeros(6)
    for layer in layers:
        resource, demand, percent = router[layer]
        edges = np.nansum(edge_capacity[layer])
        average[layer] = 100 * crossed[layer].sum() / edges
        cover = 100 * covered[layer].sum() / capacity[layer].sum()
        peak = np.nanmax(usage[layer])
        print(f"Picture: {layer:<7}{edges:>9.0f}{resource:>9.0f}{crossed[layer].sum():>9}{demand:>9.0f}"
              f"{average[layer]:>8.2f}%{percent:>8.2f}%{cover:>8.2f}%{peak:>6.0f}%")
        totals += [edges, resource, crossed[layer].sum(), demand, covered[layer].sum(), capacity[layer].sum()]
    print(f"Picture: {'total':<7}{totals[0]:>9.0f}{totals[1]:>9.0f}{totals[2]:>9.0f}{totals[3]:>9.0f}"
          f"{100 * totals[2] / totals[0]:>8.2f}%{100 * totals[3] / totals[1]:>8.2f}%"
          f"{100 * totals[4] / totals[5]:>8.2f}%")

    # Find the peak
    peak_layer = max(layers, key=lambda layer: np.nanmax(usage[layer]))
    peak = np.nanmax(usage[peak_layer])
    at_peak = {layer: int((usage[layer] >= peak).sum()) for layer in layers}
    at_peak = {layer: count for layer, count in at_peak.items() if count}
    over = int(sum((usage[layer] > 100).sum() for layer in layers))
    if not np.isfinite(peak):
        peak_text = "peak on gcell edges without a free track"
    elif sum(at_peak.values()) == 1:
        row, column = np.argwhere(usage[peak_layer] >= peak)[0]
        x = (columns[column] + columns[column + 1]) / 2000
        y = (rows[row] + rows[row + 1]) / 2000
        peak_text = f"peak {peak:.0f}% on {peak_layer} at ({x:.1f}, {y:.1f}) um"
    else:
        peak_text = f"peak {peak:.0f}% on {sum(at_peak.values())} gcell edges"
    print(f"Picture: {peak_text} ({', '.join(f'{layer} {count}' for layer, count in at_peak.items())}), "
          f"{over} over 100%")

    # Set out the panels, the colour bar and the text in micrometres
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    view.cellview(index).cell = top
    left, bottom, right, upper = (value / 1000 for value in routing["die"])
    xs = columns / 1000
    ys = rows / 1000
    text = 3.6
    gap = 2.4 * text
    height = upper - bottom
    groups = [(["M2", "M3"], height + gap), (["M4", "M5", "M6", "M7"], 0)]

    # Mix the colours of the usage steps
    palette = np.array([[0xff, 0xff, 0xcc], [0xff, 0xed, 0xa0], [0xfe, 0xd9, 0x76], [0xfe, 0xb2, 0x4c],
                        [0xfd, 0x8d, 0x3c], [0xfc, 0x4e, 0x2a], [0xe3, 0x1a, 0x1c], [0xbd, 0x00, 0x26],
                        [0x80, 0x00, 0x26]])
    steps = 20
    colours = []
    for number in range(steps):
        position = (number + 0.5) / steps * (len(palette) - 1)
        red, green, blue = (round(np.interp(position, range(len(palette)), palette[:, channel]))
                            for channel in range(3))
        colours.append(red << 16 | green << 8 | blue)
    colours.append(0x3f007d)
    bins = [layout.layer(number + 1, 0) for number in range(len(colours))]
    blocked = layout.layer(100, 0)
    outline = layout.layer(101, 0)
    sram = layout.layer(102, 0)
    label = layout.layer(103, 0)

    # Draw the worst layer of each group per gcell
    for names, offset in groups:
        stack = np.stack([usage[layer] for layer in names])
        worst = np.max(np.where(np.isnan(stack), -1, stack), axis=0)
        for row in range(shape[0]):
            for column in range(shape[1]):
                value = worst[row, column]
                box = db.DBox(xs[column], ys[row] + offset, xs[column + 1], ys[row + 1] + offset)
                if value < 0:
                    top.shapes(blocked).insert(box)
                else:
                    level = steps if value > 100 else min(int(value * steps / 100), steps - 1)
                    top.shapes(bins[level]).insert(box)
        top.shapes(outline).insert(db.DBox(left, bottom + offset, right, upper + offset))
        for box in routing["macro"]:
            top.shapes(sram).insert(db.DBox(*(value / 1000 for value in box)).moved(0, offset))
        group = " and ".join(names) if len(names) == 2 else f"{names[0]} to {names[-1]}"
        figures = ", ".join(f"{layer} {average[layer]:.1f}%" for layer in names)
        write(top, label, f"{group} (average {figures})", left, upper + offset + 0.6 * text, text)

    # Draw the colour bar
    bar = right + 2 * text
    step_height = (2 * height + gap) / (steps + 4)
    for number, layer in enumerate(bins + [blocked]):
        base = (number + (number >= steps) + (number > steps)) * step_height
        top.shapes(layer).insert(db.DBox(bar, base, bar + 2 * text, base + step_height))
        if number % 4 == 0 and number < steps:
            write(top, label, f"{number * 100 // steps}%", bar + 2.6 * text, base - text / 2, text)
    write(top, label, "100%", bar + 2.6 * text, steps * step_height - text / 2, text)
    write(top, label, "over", bar + 2.6 * text, (steps + 1.5) * step_height - text / 2, text)
    write(top, label, "no track", bar + 2.6 * text, (steps + 3.5) * step_height - text / 2, text)

    # Write the title and the legend
    title = f"Global route usage, {peak_text}"
    write(top, label, title, left, 2 * height + gap + 2.9 * text, 1.2 * text)
    legend = [
        "Each gcell shows the worst layer of its group: the nets that cross into",
        "the next gcell along the layer, per free track at that edge. Free tracks",
        "leave out supply wires and SRAM obstructions, and 25% of them are held",
        "back by set_global_routing_layer_adjustment M2-M7 0.25. Black outlines",
        "are the six SRAMs, which block M1 to M4.",
    ]
    for number, line in enumerate(legend):
        write(top, label, line, left, -(number + 1.5) * 1.4 * text, text)

    # Render
    for layer, colour in zip(bins, colours):
        show(view, index, layout.get_info(layer).layer, colour)
    show(view, index, 100, 0xb8b8b8, 5)
    show(view, index, 101, 0x404040, 1)
    show(view, index, 102, 0x000000, 1, 2)
    show(view, index, 103, 0x202020)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    frame = top.dbbox().enlarged(text, text)
    view.zoom_box(frame)
    view.save_image_with_options(target, 1600, round(1600 * frame.height() / frame.width()), 0, 2)
    print(f"Picture: {target} in {time.time() - start:.1f} s")


def gds():
    import klayout.db as db
    import klayout.lay as lay

    if len(inputs) != 1:
        stop("gds takes the GDS, the picture and the routing grid of the final database")
    grid_file = inputs[0]
    require(source, grid_file, layer_properties)
    start = time.time()
    with open(grid_file) as file:
        routing = json.load(file)

    # Read the layout
    view = lay.LayoutView(True)
    index = view.load_layout(source, True)
    layout = view.cellview(index).layout()
    names = [cell.name for cell in layout.top_cells()]
    if names != ["upolu_brx"]:
        stop(f"{source} has top cells {' '.join(names)}, expected upolu_brx")
    top = layout.top_cell()
    view.cellview(index).cell = top
    print(f"Picture: {source} read in {time.time() - start:.1f} s")

    # Check the SRAM outlines against the empty cells
    empty = sum(inst.size() for inst in top.each_inst() if inst.cell.is_empty())
    if empty != len(routing["macro"]):
        stop(f"{source} has {empty} empty cell instances, {grid_file} has {len(routing['macro'])} macros")

    # Find the metal layers in the kit's layer properties
    metals = {}
    view.load_layer_props(layer_properties)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        match = re.search(r"\b(M\d) drawing$", properties.name)
        if match:
            metals[match.group(1)] = layers.current()
        properties.visible = False
        layers.next()
    missing = [f"M{number}" for number in range(2, 10) if f"M{number}" not in metals]
    if missing:
        stop(f"{layer_properties} has no {' '.join(missing)}")

    # Move the supply wires of M2 to M7 to a layer of their own
    # The grid's straps and rails share the signal layers in the GDS, so they
    # are found by their outlines in the database.
    supply = layout.layer(1000, 0)
    for metal in routing_layers:
        wanted = {tuple(box) for box in routing["layers"][metal]["supply"]}
        layer = layout.find_layer(metals[metal].source_layer, metals[metal].source_datatype)
        moved = 0
        for shape in list(top.shapes(layer).each()):
            box = shape.dbbox()
            if tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)) in wanted:
                shape.layer = supply
                moved += 1
        print(f"Picture: {metal} {moved} of {len(wanted)} supply wires moved")
        if moved != len(wanted):
            stop(f"{source} and {grid_file} differ in the {metal} supply wires")

    # Move the metal of the supply vias as well
    # The grid's vias have names of their own, which no signal net uses.
    for name in routing["supply_vias"]:
        cell = layout.cell(f"VIA_{name}")
        if cell is None:
            stop(f"{source} has no cell VIA_{name} for the supply via {name}")
        for metal in routing_layers:
            layer = layout.find_layer(metals[metal].source_layer, metals[metal].source_datatype)
            for shape in list(cell.shapes(layer).each()):
                shape.layer = supply
    print(f"Picture: metal of {len(routing['supply_vias'])} supply vias moved")

    # Show the signal routing over the supply grid
    # The kit's colours are near-white pastels that do not tell the metals
    # apart at this scale, so the routing layers get colours of their own.
    # The layers drawn last lie on top, so the supply goes first.
    colours = {"M2": 0x3060d0, "M3": 0xd03030, "M4": 0x20a040, "M5": 0xe08000, "M6": 0x8040c0, "M7": 0x00a0b0}
    for metal, colour in colours.items():
        metals[metal].visible = True
        metals[metal].fill_color = metals[metal].frame_color = colour
        metals[metal].dither_pattern = 0
    mesh = [metals[metal].source_layer for metal in ("M8", "M9")]
    show(view, index, 1000, 0xd8d8d8, below=True)
    for number in mesh:
        show(view, index, number, 0xb8b8b8, 1, below=True)

    # Draw the SRAM outlines
    sram = layout.layer(1001, 0)
    label = layout.layer(1002, 0)
    for box in routing["macro"]:
        left, bottom, right, upper = (value / 1000 for value in box)
        top.shapes(sram).insert(db.DBox(left, bottom, right, upper))
        write(top, label, "SRAM", (left + right) / 2 + 1.4, bottom + 3, 2.8, True)
    show(view, index, 1001, 0x000000, 1, 2)
    show(view, index, 1002, 0x000000)

    # Write the title and the legend
    left, bottom, right, upper = (value / 1000 for value in routing["die"])
    text = 2.8
    write(top, label, f"Upolu-BRX routed layout, {right - left:.1f} x {upper - bottom:.1f} um",
          left, upper + 1.2 * text, 1.25 * text)
    keys = [(metal, colours[metal], 0) for metal in colours]
    keys += [("M2 to M7 supply", 0xd8d8d8, 0), ("M8 and M9", 0xb8b8b8, 1), ("SRAM (empty)", 0x000000, 1)]
    # The default font advances 0.84 of its height per character.
    x = left
    for number, (name, colour, pattern) in enumerate(keys):
        swatch = db.DBox(x, bottom - 2.6 * text, x + 1.4 * text, bottom - 1.2 * text)
        top.shapes(layout.layer(1003 + number, 0)).insert(swatch)
        write(top, label, name, x + 1.9 * text, bottom - 2.6 * text, text)
        x += (len(name) * 0.84 + 2.8) * text
        show(view, index, 1003 + number, colour, pattern, 2)

    # Render
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    frame = db.DBox(left, bottom - 2.6 * text, right, upper + 2.6 * text).enlarged(text, text)
    view.zoom_box(frame)
    view.save_image_with_options(target, 1600, round(1600 * frame.height() / frame.width()), 0, 2)
    print(f"Picture: {target} in {time.time() - start:.1f} s")


if step == "export":
    export()
elif step == "draw":
    draw()
elif step == "grid":
    grid()
elif step == "congestion":
    congestion()
elif step == "gds":
    gds()
else:
    sys.exit(f"picture: unknown step {step}")
