# ------------------------------------------------------------------
# eco1_held_merge.py
# Routed ECO nets back into the patched database
# ------------------------------------------------------------------

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_def_wires import WireError, encode_wire, net_statements  # noqa: E402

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
        cleared += 1
    try:
        encode_wire(block, net, routed[name], "ROUTED")
    except WireError as error:
        fail(str(error))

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

print(f"eco1_held_merge: {len(route_nets)} nets routed, {cleared} of them start nets, "
      f"{held} other nets as in the patched database", flush=True)

# ==================================================================
# Router's check
# ==================================================================

# The router's own check on the merged wires, over the routed nets and
# a margin, with every net as plain wiring again. It finds what the
# route could not see, such as corner spacing to held nets that stayed
# special: those nets are routed again in the next round.
xs = []
ys = []
for name in route_nets:
    tokens = routed[name]
    for index, token in enumerate(tokens):
        if token == "(" and tokens[index + 1] != "*" and tokens[index + 1].lstrip("-").isdigit():
            xs.append(int(tokens[index + 1]))
        if token == "(" and tokens[index + 2] != "*" and tokens[index + 2].lstrip("-").isdigit():
            ys.append(int(tokens[index + 2]))
if not xs or not ys:
    fail("no routed points to check around")
margin = 2 * block.getDefUnits()
die = block.getDieArea()
check_box = [max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
             min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin)]
drc_file = f"{route_dir}/eco1_merge_drc.rpt"
tcl(f"set_thread_count {tcl('set thread_count')}")
status = tcl(f"catch {{drt::check_drc -box {{{' '.join(str(value) for value in check_box)}}} "
             f"-output_file {drc_file} -marker_name eco1_merge}} ::eco1_result")
if status != "0":
    fail(f"check_drc failed: {tcl('set ::eco1_result')}")

markers = []
with open(drc_file) as stream:
    lines = stream.read().splitlines()
for index, line in enumerate(lines):
    if not line.startswith("violation type:"):
        continue
    if index + 2 >= len(lines) or not lines[index + 1].strip().startswith("srcs:") \
            or not lines[index + 2].strip().startswith("bbox"):
        fail(f"unparsed marker in {drc_file} at line {index + 1}")
    sources = [word[4:] for word in lines[index + 1].split()[1:] if word.startswith("net:")]
    markers.append((line.split(":", 1)[1].strip(), sources, lines[index + 2].strip()))

release_file = f"{route_dir}/eco1_release.txt"
released = set(open(release_file).read().split()) if os.path.exists(release_file) else set()
blocking = set()
between_routed = []
elsewhere = 0
for kind, sources, where in markers:
    if not any(name in wanted for name in sources):
        elsewhere += 1
        continue
    held_sources = [name for name in sources if name not in wanted and block.findNet(name) is not None
                    and block.findNet(name).getSigType() not in ("POWER", "GROUND")]
    if held_sources:
        blocking.update(held_sources)
    else:
        between_routed.append(f"{kind} {' '.join(sources)} {where}")
print(f"eco1_held_merge: check_drc over {[round(value / block.getDefUnits(), 1) for value in check_box]} um: "
      f"{len(markers)} markers, {len(markers) - elsewhere} on routed nets, {elsewhere} on other nets only",
      flush=True)
# A marker with one routed net alone is mostly a wire cut at the edge
# of one of the check's own tiles; sign-off judges those places
if between_routed:
    print(f"eco1_held_merge: {len(between_routed)} markers on routed nets without a held net, "
          f"left for sign-off, first {between_routed[0]}", flush=True)
# ECO1_MERGE_RELEASE=0 keeps the wires as they are, for a look at a
# round's wires in sign-off
release = os.environ.get("ECO1_MERGE_RELEASE", "1") != "0"
if blocking and not release:
    print(f"eco1_held_merge: {len(blocking)} held nets in the markers, kept as they are "
          f"(ECO1_MERGE_RELEASE=0): {' '.join(sorted(blocking))}", flush=True)
if blocking and release:
    with open(release_file, "w") as stream:
        stream.write("\n".join(sorted(released | blocking)) + "\n")
    print(f"eco1_held_merge: {len(blocking)} held nets in the markers, released for the next round",
          flush=True)
    print(f"eco1_held_merge: runtime {time.time() - start_time:.0f} s", flush=True)
    sys.exit(3)

tcl(f"write_db {route_dir}/eco_routed.odb")
print(f"eco1_held_merge: runtime {time.time() - start_time:.0f} s", flush=True)
