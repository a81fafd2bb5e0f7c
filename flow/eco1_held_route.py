# ------------------------------------------------------------------
# eco1_held_route.py
# Route of the ECO's nets around the held wires
# ------------------------------------------------------------------

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_def_wires import encode_wire, net_statements  # noqa: E402

start_time = time.time()
tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs a Tcl command and stops on its error, which evalTclString
    would only return as text"""
    status = design.evalTclString(f"catch {{{command}}} ::eco1_result")
    result = design.evalTclString("set ::eco1_result")
    if status != "0":
        raise RuntimeError(result)
    return result


def report(text):
    print(f"eco1_held_route: {text}", flush=True)


# ==================================================================
# Settings and files
# ==================================================================

tcl("source flow/config.tcl")
tcl("source flow/eco1_config.tcl")
route_dir      = tcl("set eco_route_dir")
eco_dir        = tcl("set eco_dir")
patched_def    = f"{route_dir}/eco1_patched.def"
guide_file     = f"{route_dir}/eco1_guides.txt"
release_file   = f"{route_dir}/eco1_release.txt"
routed_def     = f"{route_dir}/eco1_held_nets.def"
drc_report     = f"{route_dir}/eco1_held_drc.rpt"
end_iteration  = int(tcl("set eco_held_end_iteration"))

for lef in [tcl("set tech_lef")] + tcl("set cell_lefs").split() + tcl("set macro_lefs").split():
    tech.readLef(lef)
design.readDef(patched_def)
block = design.getBlock()
db_tech = block.getTech()

added_cells = set(open(f"{eco_dir}/added_cells.txt").read().split())
released = set()
if os.path.exists(release_file):
    released = set(open(release_file).read().split())
special_file = f"{route_dir}/eco1_special.txt"
forced_special = set()
if os.path.exists(special_file):
    forced_special = set(open(special_file).read().split())

# ==================================================================
# Wire patches
# ==================================================================

# The path iterator below leaves out the router's RECT patches, so they
# are read from the DEF itself
patch_pattern = re.compile(
    r"(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) "
    r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
net_name = None
in_nets = False
with open(patched_def) as stream:
    for line in stream:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        text = line.lstrip()
        if text.startswith("- "):
            net_name = text.split()[1]
        if " RECT " in line:
            match = patch_pattern.search(line)
            if not match:
                sys.exit(f"eco1_held_route: unparsed wire patch: {line.strip()}")
            layer = match.group(1)
            x, y = int(match.group(2)), int(match.group(3))
            dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(4, 8))
            patches.setdefault(net_name, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2))

# ==================================================================
# Start wires over new cells
# ==================================================================

# A start wire on the pin layers that crosses a new cell's pins or
# obstructions shorts to them, so its net is routed again too
pin_layers = {"M1", "M2"}
bucket = 2000
new_shapes = {}
for inst in block.getInsts():
    if inst.getName() not in added_cells:
        continue
    transform = inst.getTransform()
    master = inst.getMaster()
    geometries = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            geometries.extend(mpin.getGeometry())
    for geometry in geometries:
        layer = geometry.getTechLayer()
        if layer is None or layer.getName() not in pin_layers:
            continue
        corners = [odb.Point(geometry.xMin(), geometry.yMin()),
                   odb.Point(geometry.xMax(), geometry.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.getX() for corner in corners)
        ys = sorted(corner.getY() for corner in corners)
        spacing = layer.getSpacing()
        box = (layer.getName(), xs[0] - spacing, ys[0] - spacing, xs[1] + spacing, ys[1] + spacing)
        for bx in range(box[1] // bucket, box[3] // bucket + 1):
            for by in range(box[2] // bucket, box[4] // bucket + 1):
                new_shapes.setdefault((bx, by), []).append(box)


def crosses_new_cell(layer_name, x1, y1, x2, y2):
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for name, a1, b1, a2, b2 in new_shapes.get((bx, by), ()):
                if name == layer_name and x1 < a2 and a1 < x2 and y1 < b2 and b1 < y2:
                    return True
    return False


def wire_shapes(wire):
    """Each shape of a wire as (via, layer, origin, box). The iterator
    reuses its shape, so the values are copied out at once."""
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            rect = shape.getBox()
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via, None, tuple(shape.getViaXY()[:2]), box))
            else:
                shapes.append((None, shape.getTechLayer(), None, box))
    return shapes


def shape_crosses_new_cell(shape):
    via, layer, _, box = shape
    if via is not None:
        names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
    else:
        names = [layer.getName()]
    return any(name in pin_layers and crosses_new_cell(name, *box) for name in names)


# ==================================================================
# Nets to route
# ==================================================================

# New nets, start nets whose wires the patch dropped, start wires over
# new cells' pins and the nets that an earlier round released
route_nets = []
held_shapes = {}
crossing = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        route_nets.append(net.getName())
        continue
    shapes = wire_shapes(wire)
    crosses = any(shape_crosses_new_cell(shape) for shape in shapes)
    for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), ()):
        if layer_name in pin_layers and crosses_new_cell(layer_name, x1, y1, x2, y2):
            crosses = True
    if crosses:
        crossing += 1
    if crosses or net.getName() in released:
        odb.dbWire_destroy(wire)
        route_nets.append(net.getName())
        continue
    held_shapes[net.getName()] = shapes

# ==================================================================
# Guides
# ==================================================================

# The patch stage's global route made these guides with the clocks
# known, so the clock nets keep to their layers
wanted = set(route_nets)
scratch_guides = f"{route_dir}/eco1_held_guides.txt"
missing = set(wanted)
guide_boxes = []
with open(guide_file) as source, open(scratch_guides, "w") as target:
    keep = False
    for line in source:
        text = line.strip()
        if text and text[0] not in "()" and " " not in text:
            keep = text in wanted
            missing.discard(text)
        if keep:
            target.write(line)
            words = text.split()
            if len(words) == 5:
                guide_boxes.append(tuple(int(word) for word in words[:4]))
# A net that the incremental global route left without guides (a short
# net between two new buffers, say) gets one box over its pins on every
# signal layer
unguided = []
signal_layers = tcl("set signal_layers").split("-")
layer_names = []
for layer in db_tech.getLayers():
    if layer.getType() == "ROUTING":
        layer_names.append(layer.getName())
first, last = layer_names.index(signal_layers[0]), layer_names.index(signal_layers[1])
margin = 2 * block.getDefUnits()
with open(scratch_guides, "a") as target:
    for name in sorted(missing):
        net = block.findNet(name)
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if len(boxes) < 2:
            continue
        x1 = min(box.xMin() for box in boxes) - margin
        y1 = min(box.yMin() for box in boxes) - margin
        x2 = max(box.xMax() for box in boxes) + margin
        y2 = max(box.yMax() for box in boxes) + margin
        target.write(f"{name}\n(\n")
        for layer_name in layer_names[first:last + 1]:
            target.write(f"{x1} {y1} {x2} {y2} {layer_name}\n")
        target.write(")\n")
        guide_boxes.append((x1, y1, x2, y2))
        unguided.append(name)
if unguided:
    report(f"{len(unguided)} nets without guides get a box over their pins, {unguided[:5]}")

# ==================================================================
# Held nets
# ==================================================================

# Every other routed start net keeps its wires. The router checks no
# corner spacing against special wiring (runs E3 to E7: 183 to 213
# misses in sign-off), so a held net with a shape within the guard of
# the guides of the nets to route keeps its own wire, written again as
# FIXED: the router then checks every rule against it and rips up no
# fixed net. The held nets further away become special nets of their own
# shapes, which keeps the router's work to the routed region.
guard = round(float(tcl("set eco_held_guard")) * block.getDefUnits())
guard_buckets = {}
for x1, y1, x2, y2 in guide_boxes:
    box = (x1 - guard, y1 - guard, x2 + guard, y2 + guard)
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            guard_buckets.setdefault((bx, by), []).append(box)


def in_guard(x1, y1, x2, y2):
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for a1, b1, a2, b2 in guard_buckets.get((bx, by), ()):
                if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
                    return True
    return False


fixed_names = set()
for name, shapes in held_shapes.items():
    if name in forced_special:
        continue
    boxes = [shape[3] for shape in shapes] + [patch[1:] for patch in patches.get(name, ())]
    if any(in_guard(*box) for box in boxes):
        fixed_names.add(name)
fixed_statements = net_statements(patched_def, fixed_names)
if set(fixed_statements) != fixed_names:
    raise RuntimeError(f"{len(fixed_names - set(fixed_statements))} held nets missing from the patched DEF")

special = 0
shape_count = 0
for name, shapes in held_shapes.items():
    net = block.findNet(name)
    if name in fixed_names:
        # The same wire as FIXED: its shapes must stay exactly as they were
        encode_wire(block, net, fixed_statements[name], "FIXED")
        if sorted(shape[3] for shape in wire_shapes(net.getWire())) != sorted(shape[3] for shape in shapes):
            raise RuntimeError(f"held net {name} changed shape when written as FIXED")
        continue
    special += 1
    special_wire = odb.dbSWire_create(net, "ROUTED")
    for via, layer, origin, box in shapes:
        if via is not None:
            odb.dbSBox_create(special_wire, via, *origin, "NONE")
        else:
            odb.dbSBox_create(special_wire, layer, *box, "NONE")
        shape_count += 1
    for layer_name, x1, y1, x2, y2 in patches.get(name, ()):
        odb.dbSBox_create(special_wire, db_tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        shape_count += 1
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
held_names = set(held_shapes)

report(f"{len(held_shapes)} nets held: {len(fixed_names)} as FIXED wires within "
       f"{guard / block.getDefUnits():.2f} um of the guides, {special} as special nets with "
       f"{shape_count} shapes; {len(route_nets)} nets to route, {crossing} of them start nets "
       f"over new cells, {len(released)} released before")
tcl(f"read_guides {scratch_guides}")

# ==================================================================
# Detailed route
# ==================================================================

tcl(f"set_thread_count {tcl('set thread_count')}")
tcl(f"set_routing_layers -signal {tcl('set signal_layers')} -clock {tcl('set clock_layers')}")
# A pin without an access point stops the router (DRT-1231). The
# message names the pin only in the log, which is copied for that. A
# held FIXED net's pin so stopped the first round of run E8: that net is
# held as a special net in the next round, and any other held net is
# routed again.
drt_log = f"{route_dir}/eco1_held_drt.log"
tcl(f"utl::teeFileBegin {drt_log}")
try:
    tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
except RuntimeError as error:
    tcl("utl::teeFileEnd")
    match = re.search(r"Pin (\S+) does not have access point", open(drt_log).read())
    if not match:
        raise
    inst_name, term_name = match.group(1).rsplit("/", 1)
    net = block.findInst(inst_name).findITerm(term_name).getNet()
    if net is None or net.getName() not in held_names:
        raise
    if net.getName() in fixed_names:
        with open(special_file, "w") as stream:
            stream.write("\n".join(sorted(forced_special | {net.getName()})) + "\n")
        report(f"no access to pin {match.group(1)}, its net {net.getName()} held as a special net "
               f"in the next round")
    else:
        with open(release_file, "w") as stream:
            stream.write("\n".join(sorted(released | {net.getName()})) + "\n")
        report(f"no access to pin {match.group(1)}, its net {net.getName()} released for the next round")
    sys.exit(3)
tcl("utl::teeFileEnd")
violations = int(tcl("drt::detailed_route_num_drvs"))
report(f"{violations} violations after detailed routing")

# The merge takes the held nets from the patched database, so a FIXED
# wire that the router changed would be lost; the count shows whether
# it ever does
moved = []
for name in sorted(fixed_names):
    wire = block.findNet(name).getWire()
    if wire is None or sorted(shape[3] for shape in wire_shapes(wire)) \
            != sorted(shape[3] for shape in held_shapes[name]):
        moved.append(name)
report(f"{len(moved)} FIXED held nets changed by the router{', ' + str(moved[:5]) if moved else ''}")

# ==================================================================
# Routed nets
# ==================================================================

# Only the routed nets and the vias that the router made go back into
# the patched database
scratch_def = f"{route_dir}/eco1_held_scratch.def"
tcl(f"write_def {scratch_def}")
with open(patched_def) as stream:
    old_vias = set()
    in_vias = False
    for line in stream:
        if line.startswith("VIAS "):
            in_vias = True
        elif line.startswith("END VIAS"):
            break
        elif in_vias and line.lstrip().startswith("- "):
            old_vias.add(line.split()[1])

with open(scratch_def) as source, open(routed_def + ".tmp", "w") as target:
    section = None
    keep = False
    for line in source:
        if section is None:
            if line.startswith(("VIAS ", "NETS ")):
                section = line.split()[0]
                target.write(line)
            elif line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")):
                target.write(line)
            continue
        if line.startswith("END "):
            target.write(line)
            section = None
            continue
        text = line.lstrip()
        if text.startswith("- "):
            name = text.split()[1]
            keep = name not in old_vias if section == "VIAS" else name in wanted
        if keep:
            target.write(line)
    target.write("END DESIGN\n")
os.replace(routed_def + ".tmp", routed_def)
os.remove(scratch_def)

with open(f"{route_dir}/eco1_routed_nets.txt", "w") as stream:
    stream.write("\n".join(sorted(route_nets)) + "\n")

# ==================================================================
# Markers
# ==================================================================

# A marker on a held net names a start wire in the way, which the next
# round routes again
if violations > 0:
    blocking = set()
    with open(drc_report) as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:"):
                        name = source[4:]
                        net = block.findNet(name)
                        if net is not None and name in held_names:
                            blocking.add(name)
    with open(release_file, "w") as stream:
        stream.write("\n".join(sorted(released | blocking)) + "\n")
    report(f"{len(blocking)} held nets in the markers, released for the next round")
    report(f"runtime {time.time() - start_time:.0f} s")
    sys.exit(3)

report(f"runtime {time.time() - start_time:.0f} s")
