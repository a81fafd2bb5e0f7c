# ------------------------------------------------------------------
# eco1_def_wires.py
# DEF net statements read as tokens and encoded as database wires
# ------------------------------------------------------------------

import odb


class WireError(Exception):
    """A statement that the encoder cannot write"""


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


def encode_wire(block, net, tokens, wire_type):
    """Writes the routing of a net's ROUTED statement as its database
    wire, with every path of the given type ("ROUTED" or "FIXED"), step
    for step as the DEF reader does (read_def -incremental reads no
    wires). An existing wire is replaced. Returns False for a statement
    without routing."""
    name = net.getName()
    db_tech = block.getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if "ROUTED" not in tokens:
        return False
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
                raise WireError(f"{name}: unknown layer {token}")
            index += 1
            if tokens[index] == "TAPERRULE":
                raise WireError(f"{name}: path with a taper rule")
            if tokens[index] == "TAPER":
                # A path of a rule net at the layer's default width
                encoder.newPath(layer, wire_type)
                index += 1
            elif rule is not None:
                encoder.newPath(layer, wire_type, rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, wire_type)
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
            raise WireError(f"{name}: {token} in its routing")
        else:
            via = db_tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
            else:
                raise WireError(f"{name}: unknown via {token}")
        index += 1
    encoder.end()
    return True
