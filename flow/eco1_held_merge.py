# ------------------------------------------------------------------
# eco1_held_merge.py
# Routed ECO nets back into the patched database
# ------------------------------------------------------------------

import os
import sys
import time

import odb
from openroad import Design, Tech

start_time = time.time()
tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def fail(text):
    sys.exit(f"eco1_held_merge: {text}")


tcl("source flow/config.tcl")
tcl("source flow/eco1_config.tcl")
route_dir = tcl("set eco_route_dir")
design.readDb(f"{route_dir}/eco1_patched.odb")
block = design.getBlock()
db_tech = block.getTech()

route_nets = open(f"{route_dir}/eco1_routed_nets.txt").read().split()


def net_statements(def_file, names=None, digest=False):
    """The NETS statements of the named nets (all nets without names),
    each as its list of tokens or as a digest of them"""
    statements = {}
    tokens = None
    in_nets = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                tokens = words if names is None or words[1] in names else None
            elif tokens is not None:
                tokens.extend(words)
            if tokens is not None and tokens[-1] == ";":
                statements[tokens[1]] = hash(" ".join(tokens)) if digest else tokens
                tokens = None
    return statements


# ==================================================================
# Wires
# ==================================================================

# read_def -incremental places components and pins but reads no wires,
# so the routed nets' statements are encoded here, step for step as the
# DEF reader does
wanted = set(route_nets)
routed = net_statements(f"{route_dir}/eco1_held_nets.def", wanted)
missing = [name for name in route_nets if name not in routed]
if missing:
    fail(f"{len(missing)} routed nets missing from eco1_held_nets.def, {missing[:5]}")

cleared = 0
for name in route_nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        cleared += 1

    tokens = routed[name]
    if "ROUTED" not in tokens:
        continue
    start = tokens.index("ROUTED") + 1
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    index = start
    new_path = True
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        token = tokens[index]
        if new_path:
            layer = db_tech.findLayer(token)
            if layer is None:
                fail(f"{name}: unknown layer {token}")
            index += 1
            if tokens[index] in ("TAPER", "TAPERRULE"):
                fail(f"{name}: tapered path")
            if rule is not None:
                encoder.newPath(layer, "ROUTED", rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, "ROUTED")
            new_path = False
            continue
        if token == "NEW":
            new_path = True
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = end
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            encoder.addRect(*values)
            index += 6
        elif token in ("MASK", "VIRTUAL"):
            fail(f"{name}: {token} in its routing")
        else:
            via = db_tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
            else:
                fail(f"{name}: unknown via {token}")
        index += 1
    encoder.end()

# ==================================================================
# Check
# ==================================================================

# The merged database must give back exactly the router's statements for
# the routed nets and the patched database's for every other net
check_def = f"{route_dir}/eco1_held_check.def"
tcl(f"write_def {check_def}")
written = net_statements(check_def, wanted)
differ = [name for name in route_nets if written.get(name) != routed[name]]
if differ:
    fail(f"{len(differ)} nets differ from the router's DEF after the merge, {differ[:5]}")

before = net_statements(f"{route_dir}/eco1_patched.def", digest=True)
after = net_statements(check_def, digest=True)
os.remove(check_def)
held = 0
changed = []
for name, statement in before.items():
    if name in wanted:
        continue
    if after.get(name) != statement:
        changed.append(name)
    held += 1
if changed:
    fail(f"{len(changed)} held nets changed in the merge, {changed[:5]}")

tcl(f"write_db {route_dir}/eco_routed.odb")
print(f"eco1_held_merge: {len(route_nets)} nets routed, {cleared} of them start nets, "
      f"{held} other nets as in the patched database", flush=True)
print(f"eco1_held_merge: runtime {time.time() - start_time:.0f} s", flush=True)
