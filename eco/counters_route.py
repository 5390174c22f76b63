# Upolu-BRX release 1.1 counter ECO: routing of the changed nets

import json
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

step = sys.argv[1]
out = os.environ["ECO_DIR"]
threads = os.environ["THREADS"]
platform = os.environ["PLATFORM_DIR"]

# Grid and margin of the wire check, in um
CHECK_TILE = 15
CHECK_MARGIN = 1

# Growth of a keep-out over a corner spacing marker, in database units:
# with the layer's spacing of 18 nm (M2, M3) or 24 nm (M4 to M7) to it, a
# routed wire then stands at least the corner spacing of 20 or 40 nm from
# the held corner in both axes
KEEPOUT_GROW = {"M2": 12, "M3": 12, "M4": 35, "M5": 35, "M6": 35, "M7": 35}

# Rounds of route, splice and check before the stage gives up
ROUNDS = 16


def changed_names(routed=False):
    with open(f"{out}/{'8_2_rerouted' if routed else 'changed_nets'}.txt") as names:
        return [name for name in names.read().split() if name]



def released_names():
    if not os.path.exists(f"{out}/8_2_released.txt"):
        return set()
    with open(f"{out}/8_2_released.txt") as names:
        return set(names.read().split())


def load_routes(name):
    if not os.path.exists(f"{out}/{name}"):
        return {}
    with open(f"{out}/{name}") as routes:
        return json.load(routes)


def save_routes(name, routes):
    with open(f"{out}/{name}", "w") as file:
        json.dump(routes, file)


def def_routes(path, names=None):
    """Each net's routing statements in a DEF's NETS section, as token lists."""
    routes = {}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            if line.startswith("NETS "):
                break
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            entry.extend(line.split())
            if not entry or entry[-1] != ";":
                continue
            name = entry[1]
            if names is None or name in names:
                statements = []
                tokens = entry[2:-1]
                index = 0
                while index < len(tokens):
                    if tokens[index] == "+" and tokens[index + 1] == "ROUTED" or tokens[index] == "NEW":
                        index += 2 if tokens[index] == "+" else 1
                        statement = []
                        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                            statement.append(tokens[index])
                            index += 1
                        statements.append(statement)
                    else:
                        index += 1
                routes[name] = statements
            entry = []
    return routes


def patches(statements):
    """The RECT patches of a net's routing statements, as absolute rects."""
    found = []
    for statement in statements:
        layer = statement[0]
        point = None
        index = 1
        while index < len(statement):
            if statement[index] == "(":
                point = (int(statement[index + 1]) if statement[index + 1] != "*" else point[0],
                         int(statement[index + 2]) if statement[index + 2] != "*" else point[1])
                index = statement.index(")", index) + 1
            elif statement[index] == "RECT":
                x1, y1, x2, y2 = (int(value) for value in statement[index + 2:index + 6])
                found.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                index += 7
            else:
                index += 1
    return found


def segments_and_vias(wire):
    """The segments and vias of a wire; the path iterator leaves out RECT patches."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                found.append(("via", via.getName(), x, y))
            else:
                found.append(("rect", shape.getTechLayer().getName(),
                              shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def encode(net, statements, block, tech_db):
    """Write a net's wire from DEF routing statements, as the DEF reader does."""
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in statements:
        encoder.newPath(tech_db.findLayer(statement[0]), "ROUTED")
        point = None
        index = 1
        while index < len(statement):
            token = statement[index]
            if token == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                point = (int(values[0]) if values[0] != "*" else point[0],
                         int(values[1]) if values[1] != "*" else point[1])
                if len(values) == 3:
                    encoder.addPoint(point[0], point[1], int(values[2]))
                else:
                    encoder.addPoint(point[0], point[1])
                index = end + 1
            elif token == "RECT":
                encoder.addRect(*(int(value) for value in statement[index + 2:index + 6]))
                index += 7
            elif tech_db.findVia(token) is not None:
                encoder.addTechVia(tech_db.findVia(token))
                index += 1
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
                index += 1
            else:
                sys.exit(f"ECO: FAIL {net.getName()}: routing token {token} is not handled")
    encoder.end()
    return wire


def read_layout(def_path):
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    tech.readLef(f"{platform}/lef/fakeregfile_128x64.lef")
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def route_attempt(iterations):
    """Route the changed nets once, with every other net's wires held as special wires."""
    tech, design = read_layout(f"{out}/8_1_patch.def")
    block = design.getBlock()
    tech_db = tech.getDB().getTech()
    design.evalTclString(f"set_thread_count {threads}")

    # Hold every other net as special wires
    # The router takes special wires as fixed shapes and routes only the
    # nets without a wire. The scratch database comes from the DEF, and is
    # never written. The router's patches come from the DEF's text, since
    # the path iterator leaves them out. Nets that an earlier attempt
    # released are routed with the changed nets.
    changed = set(changed_names()) | released_names()
    patch_shapes = {name: patches(statements)
                    for name, statements in def_routes(f"{out}/8_1_patch.def").items()}

    # Hold the routed nets that a check found clean on their last wires
    # Only the nets near a new marker are routed again, so that each round
    # has fewer nets to place.
    settled = load_routes("8_2_settled.json")
    for name, statements in settled.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        encode(net, statements, block, tech_db)
        patch_shapes[name] = patches(statements)
    held = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if net.getName() in changed and net.getName() not in settled:
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for kind, name, *place in segments_and_vias(wire):
            if kind == "via":
                via = tech_db.findVia(name) or block.findVia(name)
                odb.dbSBox_create(special, via, place[0], place[1], "NONE")
            else:
                odb.dbSBox_create(special, tech_db.findLayer(name), *place, "NONE")
        for layer, *box in patch_shapes.get(net.getName(), []):
            odb.dbSBox_create(special, tech_db.findLayer(layer), *box, "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"ECO: {held} nets held as special wires, {len(settled)} of them routed before,"
          f" {len(changed) - len(settled)} nets to route", flush=True)

    # Keep the routed nets off the held corners that the check found them at
    # The router keeps its spacing to a routing obstruction, so an
    # obstruction over the gap of a corner spacing marker, grown until that
    # spacing exceeds the corner spacing rule in both axes, keeps the next
    # route of the routed net away from the held net's corner. The scratch
    # database is never written, so the obstructions stay out of the result.
    keepouts = [keepout for keepout in load_routes("8_2_keepouts.json") or []
                if keepout["held"] not in changed - set(settled)]
    for keepout in keepouts:
        grow = KEEPOUT_GROW[keepout["layer"]]
        x1, y1, x2, y2 = keepout["box"]
        odb.dbObstruction_create(block, tech_db.findLayer(keepout["layer"]),
                                 x1 - grow, y1 - grow, x2 + grow, y2 + grow)
    if keepouts:
        print(f"ECO: {len(keepouts)} keep-outs at held corners", flush=True)

    # Route them
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
    design.evalTclString(f"global_route -congestion_report_file {out}/reports/8_2_congestion.rpt")
    design.evalTclString(f"detailed_route -droute_end_iter {iterations}"
                         f" -output_drc {out}/reports/8_2_route_drc.rpt -verbose 1")
    markers = int(design.evalTclString("drt::detailed_route_num_drvs"))
    print(f"ECO: {markers} markers after {iterations} passes", flush=True)
    if markers:
        blocking = set()
        unsettled = set()
        for kind, names, place in route_markers(f"{out}/reports/8_2_route_drc.rpt"):
            blocking |= {name for name in names
                         if name not in changed
                         and block.findNet(name).getSigType() not in ("POWER", "GROUND")}
            # A keep-out that a routed net cannot pass releases its held net,
            # or, where the kept net is a routed one held on its last wires,
            # routes that net again: in route run 8 a kept routed net stayed
            # on its wires, and the same corner spacing came back for nine
            # rounds
            layer, box = marker_box(place, block.getDbUnitsPerMicron())
            for keepout in list(keepouts):
                grow = KEEPOUT_GROW[keepout["layer"]] + 1
                x1, y1, x2, y2 = keepout["box"]
                if (keepout["layer"] == layer and box[0] <= x2 + grow and box[2] >= x1 - grow
                        and box[1] <= y2 + grow and box[3] >= y1 - grow):
                    print(f"ECO: the keep-out at {keepout['held']} blocks the route", flush=True)
                    if keepout["held"] in settled:
                        unsettled.add(keepout["held"])
                    else:
                        blocking.add(keepout["held"])
                    keepouts.remove(keepout)
        save_routes("8_2_keepouts.json", keepouts)
        if unsettled:
            for name in sorted(unsettled):
                print(f"ECO: {name} is routed again with the net that its keep-out blocked", flush=True)
            save_routes("8_2_settled.json", {name: statements for name, statements in settled.items()
                                             if name not in unsettled})
        with open(f"{out}/8_2_released.txt", "a") as names:
            for name in sorted(blocking):
                print(f"ECO: {name} blocks the route and is released", flush=True)
                names.write(name + "\n")
        sys.exit(3 if blocking or unsettled else 4)
    for name in changed - set(settled):
        if block.findNet(name).getWire() is None:
            sys.exit(f"ECO: FAIL {name} has no wire after the route")
    with open(f"{out}/8_2_rerouted.txt", "w") as names:
        names.write("\n".join(sorted(changed)) + "\n")
    design.evalTclString(f"write_def {out}/8_2_routed.def")
    routes = dict(settled)
    routes.update(def_routes(f"{out}/8_2_routed.def", changed - set(settled)))
    save_routes("8_2_routes.json", routes)
    print(f"ECO: {len(changed)} nets routed, {len(settled)} of them in an earlier round", flush=True)


def route():
    """Route until no marker is left, releasing the held nets that block.

    A held net's wire can lie over a new cell's pin or fill a track that a
    changed net needs, and the router, which cannot move a special wire,
    then leaves a short. Each held net that a marker names is released and
    routed again with the changed nets in the next attempt, and listed. An
    attempt stops after a set number of passes, since the router does not
    clear a marker against a fixed wire however long it runs; one that
    leaves markers between routed nets only is followed by a longer one.
    Each attempt runs in a session of its own, since a second route in one
    session did not see the nets that the first left.
    """
    iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "5"))
    start = time.time()
    for attempt in range(1, 6):
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", sys.argv[0],
                                 "route_attempt", str(iterations)])
        print(f"ECO: route attempt {attempt} ended with {result.returncode},"
              f" {time.time() - start:.0f} s in all", flush=True)
        if result.returncode == 0:
            print(f"ECO: released nets: {' '.join(sorted(released_names())) or 'none'}", flush=True)
            return
        if result.returncode == 4:
            iterations *= 2
        elif result.returncode != 3:
            sys.exit("ECO: FAIL a route attempt failed")
    sys.exit("ECO: FAIL the router still left markers, see 8_2_route_drc.rpt")


def route_and_check(start_odb, fresh=True):
    """Route, copy and check until the wires around the routed nets are clean.

    Without fresh, the rounds go on from the released and settled nets of
    an earlier run.
    """
    for name in ("8_2_released.txt", "8_2_settled.json", "8_2_routes.json", "8_2_keepouts.json",
                 "8_2_tried.json", "8_4_check_tiles_start.json"):
        if fresh and os.path.exists(f"{out}/{name}"):
            os.remove(f"{out}/{name}")
    for round_number in range(1, ROUNDS + 1):
        route()
        for step_name, *arguments in (("splice",), ("check", start_odb)):
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", sys.argv[0], step_name,
                                     *arguments])
            if result.returncode == 3:
                break
            if result.returncode != 0:
                sys.exit(f"ECO: FAIL {step_name} failed")
        else:
            print(f"ECO: clean after {round_number} rounds", flush=True)
            return
    # The spliced database of a round that was not clean must not stand as
    # the stage's result
    for name in ("8_3_splice.odb", "8_3_splice.def"):
        if os.path.exists(f"{out}/{name}"):
            os.remove(f"{out}/{name}")
    sys.exit(f"ECO: FAIL markers around the routed nets after {ROUNDS} rounds")


def splice():
    """Add the routed wires to the patched database, whose other wires stay as they are."""
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/8_1_patch.odb")
    block = design.getBlock()
    tech_db = tech.getDB().getTech()
    unrouted = set(changed_names())
    changed = changed_names(routed=True)
    routes = load_routes("8_2_routes.json")
    if sorted(routes) != sorted(changed):
        sys.exit("ECO: FAIL the routed nets are not the changed nets")
    for name in changed:
        net = block.findNet(name)
        if net.getWire() is not None:
            if name in unrouted:
                sys.exit(f"ECO: FAIL {name} already has a wire")
            odb.dbWire_destroy(net.getWire())
        encode(net, routes[name], block, tech_db)
    print(f"ECO: wires of {len(changed)} nets copied from the route", flush=True)

    design.evalTclString("global_connect")
    design.evalTclString("check_placement -verbose")
    design.evalTclString(f"check_antennas -report_file {out}/reports/8_3_antennas.txt")
    if design.evalTclString("design_is_routed") != "1":
        sys.exit("ECO: FAIL some nets are not routed")
    design.writeDb(f"{out}/8_3_splice.odb")
    design.evalTclString(f"write_def {out}/8_3_splice.def")
    print("ECO: 8_3_splice.odb written", flush=True)


def markers(report):
    """The markers of a check_drc report, as (type, nets, box text) tuples."""
    found = set()
    with open(report) as text:
        for entry in text.read().split("violation type:")[1:]:
            kind = entry.split("\n")[0].strip()
            nets = tuple(sorted(token[4:] for token in re.search(r"srcs:(.*)", entry).group(1).split()
                                if token.startswith("net:")))
            box = re.search(r"bbox = (.*)", entry).group(1).strip()
            found.add((kind, nets, box))
    return found


def route_markers(report):
    """The markers of the router's report, as (type, nets, box text) tuples."""
    found = []
    with open(report) as text:
        for entry in text.read().split("violation type:")[1:]:
            kind = entry.split("\n")[0].strip()
            sources = re.search(r"srcs:(.*)", entry)
            nets = tuple(sorted(token[4:] for token in (sources.group(1).split() if sources else [])
                                if token.startswith("net:")))
            found.append((kind, nets, re.search(r"bbox = (.*)", entry).group(1).strip()))
    return found


def marker_box(place, units):
    """A marker's layer and box in database units, from its box text."""
    found = re.fullmatch(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", place)
    if found is None:
        sys.exit(f"ECO: FAIL a marker's box is not read: {place}")
    return found.group(5), [round(float(value) * units) for value in found.groups()[:4]]


def tile_boxes(block, names):
    """Check boxes on a fixed grid, over every wire of the named nets.

    A box is a tile of the grid that a wire comes within the margin of,
    grown by the margin so that a marker on a tile's edge lies wholly in
    one box. The grid is fixed, so a tile's box is the same in every round
    and the start's markers in it are checked once.
    """
    units = block.getDbUnitsPerMicron()
    size = CHECK_TILE * units
    margin = CHECK_MARGIN * units
    die = block.getDieArea()
    tiles = set()
    for name in names:
        for kind, _, *place in segments_and_vias(block.findNet(name).getWire()):
            x1, y1, x2, y2 = place if kind == "rect" else (place[0], place[1], place[0], place[1])
            for column in range((x1 - margin) // size, (x2 + margin) // size + 1):
                for row in range((y1 - margin) // size, (y2 + margin) // size + 1):
                    tiles.add((column, row))
    return sorted((max(die.xMin(), column * size - margin), max(die.yMin(), row * size - margin),
                   min(die.xMax(), (column + 1) * size + margin), min(die.yMax(), (row + 1) * size + margin))
                  for column, row in tiles)


def check(start_odb):
    """Check the spliced database's wires around every routed net against the start's.

    The router keeps the LEF's spacing to special wires but not its corner
    spacing rule, so the copied wires are checked with all nets regular, in
    boxes on a grid over every wire of the routed nets, the released ones
    included: in route run 6 a box around the change alone missed five
    corner spacings on the far parts of released long nets, which the
    sign-off found. One box over all of them took more memory than the
    machine has; a box of 15 um takes about 10 s. For a corner spacing
    between two nets, the shorter one is routed again, released if held,
    and kept off the other's corner by a keep-out: releasing the held net
    each time moved long nets, whose new wires broke the rule elsewhere
    (route run 7: 25, 25, 17, 5, 8, 4, 1, 3 new markers in eight rounds).
    For any other marker missing from the start, or a pair whose keep-out
    was already tried, each held net that it names is released and the
    routed nets that it names are routed again; a routed net held on its
    wires in a round is as blind to that rule as a held one. A marker on
    one routed net alone is listed and left to the sign-off's routing and
    DRC checks: in route run 6 such end-of-line markers were not among the
    sign-off's findings on the ECO's first database.
    """
    changed = set(changed_names(routed=True))
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{out}/8_3_splice.odb")
    boxes = tile_boxes(design.getBlock(), sorted(changed))
    print(f"ECO: checking {len(boxes)} boxes of {CHECK_TILE} um around {len(changed)} routed nets", flush=True)
    found = {}
    for database, name in ((f"{out}/8_3_splice.odb", "8_4_check_tiles.json"),
                           (start_odb, "8_4_check_tiles_start.json")):
        known = load_routes(name) if name.endswith("start.json") else {}
        missing = [box for box in boxes if " ".join(map(str, box)) not in known]
        if missing:
            with open(f"{out}/8_4_boxes.json", "w") as file:
                json.dump(missing, file)
            subprocess.run(["openroad", "-python", "-no_splash", "-exit", sys.argv[0], "check_tiles", database,
                            name], check=True)
        found[name] = load_routes(name)
        if len(found[name]) < len(missing):
            sys.exit(f"ECO: FAIL {name} has {len(found[name])} of {len(missing)} boxes")
    new = set()
    for box in boxes:
        key = " ".join(map(str, box))
        for database in found.values():
            if key not in database:
                sys.exit(f"ECO: FAIL box {key} was not checked")
        new |= ({(kind, tuple(nets), place) for kind, nets, place in found["8_4_check_tiles.json"][key]}
                - {(kind, tuple(nets), place) for kind, nets, place in found["8_4_check_tiles_start.json"][key]})
    print(f"ECO: {len(new)} markers around the routed nets that the start does not have", flush=True)
    blocking = set()
    reroute = set()
    # Every pair whose keep-out was tried is kept in a file of its own,
    # since a keep-out that blocked a route is dropped from the keep-outs
    keepouts = load_routes("8_2_keepouts.json") or []
    tried = load_routes("8_2_tried.json") or []
    kept = {(held, routed) for held, routed in tried}
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    lengths = {name: block.findNet(name).getWire().getLength() if block.findNet(name).getWire() else 0
               for kind, nets, box in new for name in nets}
    for kind, nets, box in sorted(new):
        held = {name for name in nets if name not in changed}
        print(f"ECO:   {kind} {' '.join(nets)} {box}{'' if held else ', routed nets only'}", flush=True)
        routed = set(nets) - held
        if kind == "Corner Spacing" and len(nets) == 2:
            # The shorter net alone is routed again, kept off the other's
            # corner, which stays on its wires, unless a keep-out between
            # the two was already tried
            moved, kept_net = sorted(nets, key=lambda name: (lengths[name], name))
            if (kept_net, moved) not in kept:
                layer, place = marker_box(box, units)
                keepouts.append({"layer": layer, "box": place, "held": kept_net, "routed": moved})
                kept.add((kept_net, moved))
                tried.append([kept_net, moved])
                if moved in held:
                    blocking.add(moved)
                else:
                    reroute.add(moved)
                print(f"ECO: {moved} is routed again off the corner of {kept_net}", flush=True)
                continue
        if held or len(nets) > 1:
            blocking |= held
            reroute |= routed
    save_routes("8_2_keepouts.json", keepouts)
    save_routes("8_2_tried.json", tried)
    if blocking or reroute:
        with open(f"{out}/8_2_released.txt", "a") as names:
            for name in sorted(blocking):
                print(f"ECO: {name} is released for the next route", flush=True)
                names.write(name + "\n")
        routes = load_routes("8_2_routes.json")
        save_routes("8_2_settled.json", {name: statements for name, statements in routes.items()
                                         if name not in reroute})
        print(f"ECO: {len(reroute)} routed nets are routed again with them", flush=True)
        sys.exit(3)


def check_tiles(database, name):
    """Run the router's check in each box of 8_4_boxes.json, adding the markers to a file of their own.

    The start's file keeps the boxes of earlier rounds; the spliced
    database's file is written anew.
    """
    with open(f"{out}/8_4_boxes.json") as file:
        boxes = json.load(file)
    result = load_routes(name) if name.endswith("start.json") else {}
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    design.evalTclString(f"set_thread_count {threads}")
    report = f"{out}/reports/8_4_check_drc_box.rpt"
    for box in boxes:
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report}")
        if not os.path.exists(report):
            sys.exit(f"ECO: FAIL the check of box {box} wrote no report")
        result[" ".join(map(str, box))] = [list(marker) for marker in sorted(markers(report))]
    save_routes(name, result)
    print(f"ECO: {len(boxes)} boxes of {database} checked,"
          f" {sum(len(result[' '.join(map(str, box))]) for box in boxes)} markers", flush=True)


def compare(start_def):
    """Hold the new DEF's routing to the start's and the router's, net by net."""
    changed = set(changed_names(routed=True))
    start = def_routes(start_def)
    routed = load_routes("8_2_routes.json")
    final = def_routes(f"{out}/8_3_splice.def")
    failures = 0
    for name, statements in final.items():
        expected = routed.get(name) if name in changed else start.get(name)
        if expected is None:
            print(f"ECO: FAIL {name} is not in the {'route' if name in changed else 'start'}")
            failures += 1
        elif sorted(map(tuple, statements)) != sorted(map(tuple, expected)):
            print(f"ECO: FAIL the wires of {name} differ from the {'route' if name in changed else 'start'}")
            failures += 1
    missing = set(start) - set(final)
    for name in sorted(missing):
        print(f"ECO: FAIL {name} of the start is missing")
        failures += 1
    print(f"ECO: {len(final) - len(changed)} nets keep the start's wires, {len(changed)} carry the route's,"
          f" {failures} differ")
    if failures:
        sys.exit(1)


if step == "route":
    route_and_check(sys.argv[2])
elif step == "resume":
    route_and_check(sys.argv[2], fresh=False)
elif step == "route_attempt":
    route_attempt(int(sys.argv[2]))
elif step == "splice":
    splice()
elif step == "compare":
    compare(sys.argv[2])
elif step == "check":
    check(sys.argv[2])
elif step == "check_tiles":
    check_tiles(sys.argv[2], sys.argv[3])
else:
    sys.exit(f"ECO: unknown step {step}")
