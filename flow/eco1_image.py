# ------------------------------------------------------------------
# eco1_image.py
# Shape list of the ECO's new cells and routed nets
# ------------------------------------------------------------------

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/config.tcl")
tcl("source flow/eco1_config.tcl")
route_dir = tcl("set eco_route_dir")
eco_dir = tcl("set eco_dir")
design.readDb(f"{route_dir}/final.odb")
block = design.getBlock()
dbu = block.getDefUnits()

added_cells = set(open(f"{eco_dir}/added_cells.txt").read().split())
routed_nets = set(open(f"{route_dir}/eco1_routed_nets.txt").read().split())


def box_um(x1, y1, x2, y2):
    return f"{x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}"


# ==================================================================
# Shape list
# ==================================================================

start_count = 0
new_count = 0
segments = 0
with open(f"{route_dir}/eco1_shapes.txt", "w") as stream:
    stream.write("style die    #f4f4f4 #000000 solid\n")
    stream.write("style cell   #c8c8c8 #c8c8c8 solid\n")
    stream.write("style macro  #ffffff #000000 solid\n")
    stream.write("style wire   #1f5fbf #1f5fbf solid\n")
    stream.write("style new    #d62728 #d62728 solid\n")
    stream.write(f"die {tcl('join $die_outline { }')}\n")

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        box = inst.getBBox()
        coordinates = box_um(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            stream.write(f"macro {coordinates}\n")
        elif inst.getName() in added_cells:
            new_count += 1
        else:
            stream.write(f"cell {coordinates}\n")
            start_count += 1

    # Wires are drawn at least 0.3 um wide so that they show at the
    # picture's scale
    half = int(0.15 * dbu)
    for name in sorted(routed_nets):
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                if x2 - x1 < 2 * half:
                    x1, x2 = (x1 + x2) // 2 - half, (x1 + x2) // 2 + half
                if y2 - y1 < 2 * half:
                    y1, y2 = (y1 + y2) // 2 - half, (y1 + y2) // 2 + half
                stream.write(f"wire {box_um(x1, y1, x2, y2)}\n")
                segments += 1

    for inst in block.getInsts():
        if inst.getName() in added_cells:
            box = inst.getBBox()
            stream.write(f"new {box_um(box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")

    stream.write(f"legend new   New cells ({new_count:,})\n")
    stream.write(f"legend wire  Nets routed by the ECO ({len(routed_nets):,})\n")
    stream.write(f"legend cell  Start cells ({start_count:,})\n")
    stream.write("legend die   Fill, decap and taps\n")
    stream.write(f"note {route_dir}/final.odb\n")
    stream.write("note Every other net keeps the wires\n")
    stream.write("note of the frozen database.\n")

print(f"eco1_image: {new_count} new cells, {start_count} start cells, {segments} wire segments", flush=True)
