#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_fanout.py
# Asynchronously asserted reset levels used as data
# ------------------------------------------------------------------

import argparse
import collections
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

CLOCK_PINS = {"C", "clk", "CLK"}

# ==================================================================
# Flat netlist
# ==================================================================


def kit_lib(flow_home, name):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    for candidate in (name, name + ".gz"):
        path = os.path.join(folder, candidate)
        if os.path.exists(path):
            return path
    sys.exit(f"reset_fanout: FAIL, {name} not found in {folder}")


def flat_netlist(out_dir, flow_home, rtl_dir):
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    files = " ".join(os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"])
    libs = " ".join(kit_lib(flow_home, name) for name in
                    ("asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fakeram_256x128.lib", "fakeram_256x64.lib"))
    netlist = os.path.join(out_dir, "flat.json")

    # Functional and BIST modes: scan_mode is tied low, which closes the
    # reset bypasses of the synchronizers. Gates are mapped bit by bit.
    script = "; ".join([
        f"read_liberty -lib {libs}",
        f"read_slang --top {design['top']} --ignore-assertions {files}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "delete -input w:scan_mode",
        "connect -set scan_mode 1'b0",
        "opt_expr",
        "opt_clean",
        "memory",
        "simplemap",
        "opt_expr",
        "opt_clean",
        "rename -wire -suffix _reg t:$_*DFF* t:$_DLATCH*",
        f"write_json {netlist}",
    ])
    log = os.path.join(out_dir, "yosys.log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit(f"reset_fanout: FAIL, yosys failed, see {log}")
    with open(netlist) as stream:
        return design, stream.read()


# ==================================================================
# Cell pins
# ==================================================================


def is_sequential(kind):
    return kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_"))


# Asynchronous controls of a Yosys fine-grained register
def async_pins(kind):
    if kind.startswith("$_SDFF"):
        return ()
    if kind.startswith("$_ALDFF"):
        return ("L", "AD")
    return ("R", "S")


def data_pins(kind):
    if kind.startswith("$_SDFF"):
        return ("D", "E", "R")
    return ("D", "E")


# ==================================================================
# Check
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description="Checks that no asynchronously asserted reset level is data "
                                                 "to more than one register.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/resets"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files of design.json")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design, text = flat_netlist(args.out, args.flow_home, os.path.abspath(args.rtl))
    module = json.loads(text)["modules"][design["top"]]
    cells = module["cells"]

    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    # A reset net is traced back through inverters and buffers to its root
    def root_of(bit):
        while bit in drivers:
            cell = cells[drivers[bit][0]]
            if cell["type"] not in ("$_NOT_", "$_BUF_"):
                break
            source = cell["connections"]["A"][0]
            if not isinstance(source, int):
                break
            bit = source
        return bit

    def async_roots(cell):
        roots = set()
        for pin in async_pins(cell["type"]):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    roots.add(root_of(bit))
        return roots

    # ------------------------------------------------------------------
    # Reset levels: the reset ports, and every stage of a synchronizer
    # that a reset clears asynchronously (first stage D constant, later
    # stages fed by the one before under the same reset)
    # ------------------------------------------------------------------
    levels = {}
    ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    for port in ports:
        if port not in module["ports"]:
            sys.exit(f"reset_fanout: FAIL, reset port {port} not in the netlist")
        for bit in module["ports"][port]["bits"]:
            levels[bit] = (port, bit)

    stages = {}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in stages or not is_sequential(cell["type"]):
                continue
            roots = async_roots(cell)
            data = cell["connections"].get("D", [])
            if len(roots) != 1 or len(data) != 1:
                continue
            source = data[0]
            if not isinstance(source, int) or (source in drivers and drivers[source][0] in stages
                                               and stages[drivers[source][0]] == roots):
                stages[name] = roots
                changed = True
    for name in stages:
        bit = cells[name]["connections"]["Q"][0]
        levels[bit] = (name.removesuffix("_reg"), next(iter(stages[name])))

    # ------------------------------------------------------------------
    # Registers that take each level as data, through logic alone.
    # Registers cleared by the same reset are held while it asserts.
    # ------------------------------------------------------------------
    failures = 0
    print(f"reset_fanout: {'level':<52} registers")
    for start, (label, root) in sorted(levels.items(), key=lambda item: item[1][0]):
        registers = set()
        seen = {start}
        queue = collections.deque([start])
        while queue:
            bit = queue.popleft()
            for name, pin in loads[bit]:
                cell = cells[name]
                kind = cell["type"]
                if is_sequential(kind):
                    if pin in data_pins(kind) and root not in async_roots(cell):
                        registers.add(name)
                elif not kind.startswith("$"):
                    if pin not in CLOCK_PINS:
                        registers.add(name)
                else:
                    for out_pin, bits in cell["connections"].items():
                        if cell["port_directions"].get(out_pin) != "output":
                            continue
                        for out in bits:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                queue.append(out)

        listed = sorted(registers)
        shown = ", ".join(listed[:6]) + (", ..." if len(listed) > 6 else "")
        print(f"reset_fanout: {label:<52} {len(registers):>9}  {shown}".rstrip())
        if len(registers) > 1:
            failures += 1

    if failures:
        print(f"reset_fanout: FAIL, {failures} asynchronously asserted reset level(s) reach more than one register as data")
        return 1
    print("reset_fanout: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
