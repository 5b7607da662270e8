#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lefdef  # noqa: E402

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]

# LEVEL SETTINGS
LEVELS = {
    "ecc_lane": {
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 3.0,
        "aspect": 2.0 / 3.0,               # width over height
        "aspect_tolerance": 0.10,          # share of the aspect
        "top_layer": "M5",
        "pin_sides": [
            (r"dfi_.*|clk_dfi|rst_dfi_n", "N"),
            (r"(req|rsp|cmd|cfg|evt|sts|scan)_.*|clk_core|rst_core_n", "S"),
        ],
        "pin_layers": {"N": ["M3", "M5"], "S": ["M3", "M5"]},
        "corner_um": None,
        "columns": None,
        "macro_orient": [],
        "clock_ports": [r"clk_dfi", r"clk_core"],
        "async_ports": [r"rst_dfi_n"],
        "port_domains": [(r"dfi_.*|rst_dfi_n", "clk_dfi"), (r".*", "clk_core")],
        "hardened_scan": None,
        "max_chain_flops": 2000,
    },
    "pinto_ecc": {
        "utilization_pct": None,           # no plan figure yet, so it is given on the command line
        "utilization_tolerance_pct": 3.0,
        "aspect": 4.0,
        "aspect_tolerance": 0.10,
        "top_layer": "M7",
        "pin_sides": [
            (r"dfi\d+_.*|clk_dfi\d+|rst_dfi\d+_n", "N"),
            (r"ctl\d+_.*|scr_.*", "S"),
            (r"axi_.*|irq|cfg_phase|scan_.*", "W"),
            (r"clk_core|rst_core_n", "SW"),
        ],
        "pin_layers": {"N": ["M3", "M5", "M7"], "S": ["M5", "M7"], "W": ["M4", "M6"]},
        "corner_um": 15.0,                 # a corner pin lies this close to the southwest corner
        "columns": (r"(?:dfi|clk_dfi|rst_dfi|ctl)(\d+)(?:_.*)?", "u_lane{}", 12.0),
        "macro_orient": [(r"u_lane\d+", ["N"])],
        "clock_ports": [r"clk_dfi\d+", r"clk_core", r"scan_clk"],
        "async_ports": [r"rst_core_n", r"rst_dfi\d+_n"],
        "port_domains": [(r".*", "clk_core")],
        "hardened_scan": (r"u_lane(\d+)", 16),   # lane n takes top chains 16n to 16n+15
        "max_chain_flops": 2000,
    },
}

EDGE_EPS_UM = 0.01
SYNC_FIRST_STAGE = r"(^|[./])stage(_reg)?\[0\]"
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")

EPILOG = """\
The failing inputs are in tests/cases/; python3 scripts/test_checks.py runs every case and
shows each check failing on its own bad input. DEF tracks are not judged, because the flow
makes tracks on every layer; the routing layers are taken from the settings files, the pins
and any routed wires.
"""


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = []

    def fail(self, check, message):
        self.failures.append((check, message))
        print(f"  {check}: FAIL {message}")

    def ok(self, check, message):
        print(f"  {check}: ok {message}")

    def key(self, check):
        return f"check_floorplan.{self.level}.{check}"


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def box_overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


# UTILIZATION AND OUTLINE

def check_placement(report, design, lef, stage):
    check = "placement"
    unplaced = []
    for component in design.components.values():
        if component.status in ("PLACED", "FIXED", "COVER"):
            continue
        if stage == "floorplan" and lefdef.cell_kind(lef.macros[component.master]) != "macro":
            continue
        unplaced.append(component.name)
    if unplaced:
        report.fail(check, f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    elif stage == "floorplan":
        report.ok(check, "every macro placed (standard cells are not judged at the floorplan)")
    else:
        report.ok(check, f"all {len(design.components)} instances placed")


def check_utilization(report, design, lef, target, tolerance, stage):
    check = "utilization"
    try:
        core = design.core_box(lef)
    except lefdef.ReadError as error:
        report.fail(check, str(error))
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = lef.macros[component.master]
        kind = lefdef.cell_kind(macro)
        if kind == "macro":
            macro_area += macro.area
        elif not macro.cls.upper().startswith("CORE SPACER"):
            cell_area += macro.area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    areas = f"cells {cell_area:,.1f} um2, macros {macro_area:,.1f} um2, core {core_area:,.1f} um2"
    if target is None:
        if stage == "floorplan":
            report.fail(check, f"{utilization:.1f}% but no target for this level; give --utilization ({areas})")
        else:
            report.ok(check, f"{utilization:.1f}%, not judged: the target holds at the floorplan ({areas})")
        return
    text = f"{utilization:.1f}% (target {target:.1f} +- {tolerance:.1f}), {areas}"
    if abs(utilization - target) > tolerance:
        report.fail(check, text)
    else:
        report.ok(check, text)


def check_aspect(report, design, target, tolerance):
    die = design.die_box()
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    text = f"{width:.2f} x {height:.2f} um, width over height {aspect:.3f} (target {target:.3f} +- {100 * tolerance:.0f}%)"
    if abs(aspect / target - 1.0) > tolerance:
        report.fail("aspect", text)
    else:
        report.ok("aspect", text)


# PINS

def pin_sides(rect, die):
    sides = set()
    if rect[0] <= die[0] + EDGE_EPS_UM:
        sides.add("W")
    if rect[2] >= die[2] - EDGE_EPS_UM:
        sides.add("E")
    if rect[1] <= die[1] + EDGE_EPS_UM:
        sides.add("S")
    if rect[3] >= die[3] - EDGE_EPS_UM:
        sides.add("N")
    return sides


def check_pins(report, design, lef, settings):
    check = "pins"
    die = design.die_box()
    bad = []
    counted = 0
    lanes = {}
    columns = settings["columns"]
    if columns:
        for name, component in design.components.items():
            if re.fullmatch(r"u_lane\d+", name) and component.master in lef.macros:
                lanes[name] = design.instance_box(component, lef)
    for name in sorted(design.pins):
        pin = design.pins[name]
        if pin.use in ("POWER", "GROUND"):
            continue
        counted += 1
        rule = next((side for pattern, side in settings["pin_sides"] if re.fullmatch(pattern, name)), None)
        if rule is None:
            bad.append(("rule", f"{name} matches no side rule"))
            continue
        shapes = pin.placed_shapes()
        if not shapes:
            bad.append(("placement", f"{name} is not placed"))
            continue
        for shape in shapes:
            rect = tuple(value / design.dbu for value in shape["rect"])
            layer = shape["layer"]
            touched = pin_sides(rect, die)
            if rule == "SW":
                reach = settings["corner_um"]
                near_south = "S" in touched and rect[0] - die[0] <= reach
                near_west = "W" in touched and rect[1] - die[1] <= reach
                if not (near_south or near_west):
                    bad.append(("corner", f"{name} at ({rect[0]:.2f}, {rect[1]:.2f}) is not within {reach} um "
                                          "of the southwest corner"))
                    continue
                side = "S" if near_south else "W"
            else:
                if rule not in touched:
                    where = ",".join(sorted(touched)) or "no edge"
                    bad.append(("side", f"{name} is on {where}, not {rule}"))
                    continue
                side = rule
            allowed = settings["pin_layers"].get(side, [])
            if layer not in allowed:
                bad.append(("layer", f"{name} is on {layer}, not {'/'.join(allowed)} as the {side} edge takes"))
            if columns and side in ("N", "S"):
                match = re.fullmatch(columns[0], name)
                if match:
                    lane = columns[1].format(match.group(1))
                    if lane not in lanes:
                        bad.append(("column", f"{name} belongs over {lane}, which is not placed in the design"))
                        continue
                    box = lanes[lane]
                    margin = columns[2] / 2.0
                    centre = (rect[0] + rect[2]) / 2.0
                    if not (box[0] - margin <= centre <= box[2] + margin):
                        bad.append(("column", f"{name} at x {centre:.2f} is outside the column of {lane} "
                                              f"({box[0]:.2f} to {box[2]:.2f} um)"))
    if counted == 0:
        report.fail(check, "the DEF has no signal pins")
        return
    for _kind, line in bad[:20]:
        report.fail(check, line)
    if len(bad) > 20:
        kinds = {}
        for kind, _line in bad:
            kinds[kind] = kinds.get(kind, 0) + 1
        parts = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
        report.fail(check, f"and {len(bad) - 20} more pin violations ({len(bad)} in all: {parts})")
    if not bad:
        report.ok(check, f"{counted} pins on their edges and layers")


# MACROS

def master_pin_sides(macro):
    sides = set()
    for pin in macro.signal_pins():
        for _layer, x1, y1, x2, y2 in pin.shapes:
            if x1 <= EDGE_EPS_UM:
                sides.add("W")
            elif x2 >= macro.width - EDGE_EPS_UM:
                sides.add("E")
            elif y1 <= EDGE_EPS_UM:
                sides.add("S")
            elif y2 >= macro.height - EDGE_EPS_UM:
                sides.add("N")
            else:
                sides.add("inside")
    return sides


def macro_instances(design, lef):
    return [component for component in design.components.values()
            if lefdef.cell_kind(lef.macros[component.master]) == "macro"]


def check_keepouts(report, design, lef, halo):
    check = "keepouts"
    macros = macro_instances(design, lef)
    if not macros:
        report.ok(check, "no macros")
        return
    if halo is None:
        report.fail(check, f"{len(macros)} macros but no --halo given")
        return
    zones = []
    for component in macros:
        box = design.instance_box(component, lef)
        zones.append((component.name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    inside = []
    for component in design.components.values():
        macro = lef.macros[component.master]
        if lefdef.cell_kind(macro) == "macro" or component.status not in ("PLACED", "FIXED", "COVER"):
            continue
        box = design.instance_box(component, lef)
        for name, zone in zones:
            if box_overlap(box, zone):
                inside.append(f"{component.name} ({component.master}) lies inside the {halo} um halo of {name}")
                break
    for line in inside[:20]:
        report.fail(check, line)
    if len(inside) > 20:
        report.fail(check, f"and {len(inside) - 20} more cells inside halos")
    if not inside:
        report.ok(check, f"no cell within {halo} um of {len(macros)} macros")


def check_macros(report, design, lef, settings, facing_rules):
    check = "macros"
    macros = macro_instances(design, lef)
    if not macros:
        report.ok(check, "no macros")
        return
    bad = []
    for component in sorted(macros, key=lambda item: item.name):
        macro = lef.macros[component.master]
        judged = False
        for pattern, orients in settings["macro_orient"]:
            if re.fullmatch(pattern, component.name):
                judged = True
                if component.orient not in orients:
                    bad.append(f"{component.name} is {component.orient}, not {'/'.join(orients)}")
        for pattern, side in facing_rules:
            if re.fullmatch(pattern, component.name):
                judged = True
                sides = master_pin_sides(macro)
                if len(sides) != 1 or "inside" in sides:
                    bad.append(f"{component.name}: {macro.name} has pins on {','.join(sorted(sides))}, "
                               "so its facing cannot be judged; give an orientation rule")
                    continue
                placed = lefdef.oriented_side(next(iter(sides)), component.orient)
                if placed != side:
                    bad.append(f"{component.name} ({component.orient}) has its pins facing {placed}, not {side}")
        if not judged:
            bad.append(f"{component.name} ({macro.name}) has no orientation or facing rule")
    for line in bad:
        report.fail(check, line)
    if not bad:
        report.ok(check, f"{len(macros)} macros in their orientations")


# ROUTING LAYERS

SETTING_PATTERNS = [
    re.compile(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)"),
    re.compile(r"^\s*set\s+(?:::)?env\(MAX_ROUTING_LAYER\)\s+\"?(\w+)"),
    re.compile(r"set_routing_layers\b.*-signal\s+\S+?-(\w+)"),
    re.compile(r"set_routing_layers\b.*-clock\s+\S+?-(\w+)"),
]


def check_routing(report, design, lef, top_layer, settings_files):
    check = "routing"
    try:
        limit = lef.routing_index(top_layer)
    except lefdef.ReadError as error:
        report.fail(check, str(error))
        return
    bad = []
    evidence = []
    for path in settings_files:
        if not os.path.isfile(path):
            bad.append(f"settings file {path} does not exist")
            continue
        found = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for pattern in SETTING_PATTERNS:
                    match = pattern.search(line)
                    if match:
                        found.append((number, match.group(1)))
        if not found:
            bad.append(f"{path} sets no routing layer (MAX_ROUTING_LAYER or set_routing_layers)")
        for number, layer in found:
            try:
                index = lef.routing_index(layer)
            except lefdef.ReadError:
                bad.append(f"{path}:{number}: {layer} is not a routing layer")
                continue
            evidence.append(f"{os.path.basename(path)} {layer}")
            if index > limit:
                bad.append(f"{path}:{number} routes up to {layer}, above {top_layer}")
    for name, pin in design.pins.items():
        for shape in pin.ports:
            layer = shape["layer"]
            if layer in lef.layers and lef.layers[layer]["type"] == "ROUTING" and lef.routing_index(layer) > limit:
                bad.append(f"pin {name} is on {layer}, above {top_layer}")
    via_layers = dict(lef.vias)
    via_layers.update(design.vias)
    wired = {"net": 0, "supply net": 0}
    for special, layers_by_net, vias_by_net in (("net", design.wire_layers, design.wire_vias),
                                                ("supply net", design.special_layers, design.special_vias)):
        for net, layers in layers_by_net.items():
            used = set(layers)
            for via in vias_by_net.get(net, ()):
                if via not in via_layers:
                    bad.append(f"{special} {net} uses {via}, which is neither a via of the LEF or the DEF "
                               "nor a word the reader knows")
                    continue
                used |= {layer for layer in via_layers[via] if lef.layers.get(layer, {}).get("type") == "ROUTING"}
            if used:
                wired[special] += 1
            for layer in used:
                if layer not in lef.layers:
                    bad.append(f"{special} {net} has a wire on {layer}, which the LEF does not define")
                elif lef.layers[layer]["type"] == "ROUTING" and lef.routing_index(layer) > limit:
                    bad.append(f"{special} {net} has a wire or via on {layer}, above {top_layer}")
    if not settings_files and wired["net"] == 0:
        bad.append("no settings file given and no routed wires in the DEF, so nothing shows the layers")
    for line in bad[:20]:
        report.fail(check, line)
    if len(bad) > 20:
        report.fail(check, f"and {len(bad) - 20} more layer violations")
    if not bad:
        sources = ", ".join(evidence) if evidence else "no settings file"
        report.ok(check, f"nothing above {top_layer} ({sources}; pins; wires of {wired['net']} signal "
                         f"and {wired['supply net']} supply nets)")


# SCAN CHAINS

def chain_endpoints(netlist, net, settings):
    """Scan elements fed by a net, through buffers and inverters."""
    endpoints, passed = lefdef.forward_through_buffers(netlist, net)
    found = []
    for instance, pin in endpoints:
        if instance is None:
            if SCAN_OUT.fullmatch(pin):
                found.append(("out", None, pin))
            continue
        kind = netlist.kind(instance)
        if kind == "scan_flop" and pin == "SI":
            found.append(("flop", instance, pin))
        elif kind == "latch" and pin == "D":
            found.append(("latch", instance, pin))
        elif kind == "macro" and settings["hardened_scan"] and SCAN_IN.fullmatch(pin):
            found.append(("block", instance, pin))
    return found, passed


def first_stage(netlist, trees, instance, settings, sync_pattern):
    if sync_pattern and re.search(sync_pattern, instance):
        return "its name is that of a synchronizer's first register"
    net = netlist.pin_net.get((instance, "D"))
    driver = lefdef.trace_back_through_buffers(netlist, net)
    if driver is None:
        return None
    source, pin = driver
    own = trees.domain(trees.root(instance))
    if source is None:
        if any(re.fullmatch(pattern, pin) for pattern in settings["async_ports"]):
            return f"its D comes from the asynchronous port {pin}"
        domain = next(clock for pattern, clock in settings["port_domains"] if re.fullmatch(pattern, pin))
        if domain != own:
            return f"its D comes from port {pin} of {domain}, and it is clocked by {own}"
        return None
    if netlist.kind(source) in ("flop", "scan_flop", "latch"):
        other = trees.domain(trees.root(source))
        if other != own:
            return f"its D comes from {source} on {other}, and it is clocked by {own}"
    return None


def check_chains(report, design, lef, settings, sync_pattern, max_flops):
    check = "chains"
    netlist = lefdef.Netlist.from_def(design, lef)
    trees = lefdef.ClockTrees(netlist, settings["clock_ports"])
    try:
        kinds = {name: netlist.kind(name) for name in netlist.masters}
    except lefdef.ReadError as error:
        report.fail(check, str(error))
        return
    scan_flops = sorted(name for name, kind in kinds.items() if kind == "scan_flop")
    plain_flops = sorted(name for name, kind in kinds.items() if kind == "flop")
    bad = []
    if plain_flops:
        bad.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]} ({netlist.masters[plain_flops[0]]})")
    inputs = sorted((int(SCAN_IN.fullmatch(name).group(1)), name)
                    for name in design.pins if SCAN_IN.fullmatch(name))
    if not inputs:
        report.fail(check, "the design has no scan_in ports")
        return
    scan_enable = netlist.port_net.get("scan_en")
    on_chain = {}
    chains = []
    for index, port in inputs:
        net = netlist.port_net.get(port)
        flops = []
        blocks = []
        latches = 0
        end = None
        broken = None
        while net is not None:
            found, _passed = chain_endpoints(netlist, net, settings)
            if not found:
                broken = f"stops at net {net}"
                break
            if len(found) > 1:
                names = ", ".join(f"{item[1] or 'port'} {item[2]}" for item in found[:3])
                broken = f"forks at net {net} into {names}"
                break
            role, instance, pin = found[0]
            if role == "out":
                end = pin
                break
            # A hardened block is passed once for each of its chain ports
            element = (instance, pin) if role == "block" else instance
            if element in on_chain:
                broken = f"reaches {instance} {pin} a second time (already on scan_in[{on_chain[element]}])"
                break
            on_chain[element] = index
            if role == "block":
                blocks.append((instance, pin))
                out_pin = "scan_out[" + SCAN_IN.fullmatch(pin).group(1) + "]"
                net = netlist.pin_net.get((instance, out_pin))
                if net is None:
                    broken = f"enters {instance} {pin}, whose {out_pin} is not connected"
                continue
            if role == "latch":
                latches += 1
                net = netlist.pin_net.get((instance, "Q"))
                continue
            flops.append(instance)
            enable = lefdef.trace_back_through_buffers(netlist, netlist.pin_net.get((instance, "SE")))
            if scan_enable is None or enable != (None, "scan_en"):
                broken = f"{instance} SE is not driven from scan_en"
                break
            outputs = [name for name in ("QN", "Q") if (instance, name) in netlist.pin_net]
            if not outputs:
                broken = f"{instance} has no connected output"
                break
            net = netlist.pin_net[(instance, outputs[0])]
        unused = not flops and not blocks and not latches and end is None and (broken or "stops at").startswith("stops at")
        chains.append({"index": index, "port": port, "flops": flops, "blocks": blocks,
                       "latches": latches, "end": end, "broken": broken, "unused": unused})
    stitched = [chain for chain in chains if not chain["unused"]]
    if scan_flops and not stitched:
        bad.append(f"not stitched ({len(scan_flops)} scan flops, no scan_in port reaches one)")
        for line in bad:
            report.fail(check, line)
        return
    if not scan_flops and not stitched:
        bad.append("the design has no scan flops")
    per_tree = {}
    for chain in stitched:
        label = chain["port"]
        if chain["broken"]:
            bad.append(f"{label} {chain['broken']}")
            continue
        expected = f"scan_out[{chain['index']}]"
        if chain["end"] != expected:
            bad.append(f"{label} ends at {chain['end']}, not {expected}")
        if len(chain["flops"]) > max_flops:
            bad.append(f"{label} holds {len(chain['flops'])} flops, more than {max_flops}")
        if chain["flops"] and chain["blocks"]:
            bad.append(f"{label} passes {chain['blocks'][0][0]} and {len(chain['flops'])} flops of this level, "
                       "so it leaves its level")
        if chain["blocks"]:
            pattern, width = settings["hardened_scan"]
            for instance, pin in chain["blocks"]:
                match = re.fullmatch(pattern, instance)
                inner = int(SCAN_IN.fullmatch(pin).group(1))
                if not match or int(match.group(1)) * width + inner != chain["index"]:
                    bad.append(f"{label} enters {instance} {pin}, which is not the chain that port feeds")
            if len(chain["blocks"]) > 1:
                bad.append(f"{label} passes {len(chain['blocks'])} hardened blocks in a row")
        roots = {}
        for flop in chain["flops"]:
            roots.setdefault(trees.root(flop), []).append(flop)
        if len(roots) > 1:
            parts = ", ".join(f"{len(members)} on {trees.domain(root)} ({root})" for root, members in roots.items())
            bad.append(f"{label} spans clock trees: {parts}")
        elif roots:
            root = next(iter(roots))
            per_tree.setdefault(f"{trees.domain(root)} ({root})", []).append(len(chain["flops"]))
        if chain["flops"]:
            reason = first_stage(netlist, trees, chain["flops"][-1], settings, sync_pattern)
            if reason:
                bad.append(f"{label} ends on {chain['flops'][-1]}, a synchronizer's first stage ({reason})")
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        bad.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    for line in bad[:30]:
        report.fail(check, line)
    if len(bad) > 30:
        report.fail(check, f"and {len(bad) - 30} more chain violations")
    through = sum(len(chain["blocks"]) for chain in stitched)
    unused = [chain["port"] for chain in chains if chain["unused"]]
    summary = (f"{len(stitched)} chains, {len(on_chain) - through} flops, longest "
               f"{max((len(chain['flops']) for chain in stitched), default=0)}")
    if through:
        summary += f", {through} through hardened blocks"
    if unused:
        summary += f", {len(unused)} scan_in ports unused"
    for tree, lengths in sorted(per_tree.items()):
        summary += f"; {tree}: {len(lengths)} chains, {sum(lengths)} flops"
    if not bad:
        report.ok(check, summary)
    else:
        print(f"  chains: {summary}")


# MAIN

def main():
    parser = argparse.ArgumentParser(
        usage="check_floorplan.py --level ecc_lane [--stage floorplan] --def build/ecc_lane/5_global_place.def --settings FLOW_SETTINGS",
        description="Holds a placed DEF to its level's floorplan and scan targets.",
        epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="extra LEF (such as a hardened block's); the ASAP7 technology, cell and "
                             "fakeregfile LEFs are always read")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings file that sets the routing layers (make or Tcl)")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed",
                        help="floorplan: standard cells may be unplaced, the level's utilization target applies "
                             "and chains are not judged; placed (default): every check, and utilization only "
                             "against an explicit --utilization")
    parser.add_argument("--utilization", type=float,
                        help="target in percent (default at the floorplan: the level's; 58 for the lane)")
    parser.add_argument("--tolerance", type=float, help="utilization tolerance in points")
    parser.add_argument("--aspect-tolerance", type=float, help="aspect tolerance as a share, such as 0.1")
    parser.add_argument("--halo", type=float, help="macro keep-out in um")
    parser.add_argument("--macro-facing", action="append", default=[], metavar="REGEX=SIDE",
                        help="macros whose instance name matches REGEX have their pins facing SIDE (N, S, E or W)")
    parser.add_argument("--max-chain", type=int, help="most flops on one chain")
    parser.add_argument("--sync-pattern", default=SYNC_FIRST_STAGE,
                        help="regular expression for synchronizer first stages by name, in addition to those "
                             "found from their D input (default: the first register of the sync_bit, sync_gray "
                             "and reset_sync wrappers, " + SYNC_FIRST_STAGE.replace("%", "%%") + ")")
    parser.add_argument("--pending", help="pending list; failures of a listed check key are reported as pending")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    pending = read_pending(args.pending) if args.pending else {}
    report = Report(args.level, pending)
    print(f"check_floorplan {args.level}: {args.def_file}")
    try:
        lef = lefdef.Lef()
        for name in DEFAULT_LEFS:
            lef.read(os.path.join(PLATFORM_LEF, name))
        for path in args.lef:
            lef.read(path)
        design = lefdef.Def(args.def_file)
        missing = sorted({component.master for component in design.components.values()
                          if component.master not in lef.macros})
        if missing:
            raise lefdef.ReadError(f"cells in no LEF given: {', '.join(missing[:5])}")
        facing = []
        for rule in args.macro_facing:
            pattern, _, side = rule.rpartition("=")
            side = side.upper()[:1]
            if not pattern or side not in "NSEW":
                raise lefdef.ReadError(f"--macro-facing {rule}: expected REGEX=SIDE")
            facing.append((pattern, side))

        target = args.utilization
        if target is None and args.stage == "floorplan":
            target = settings["utilization_pct"]
        tolerance = args.tolerance if args.tolerance is not None else settings["utilization_tolerance_pct"]
        check_placement(report, design, lef, args.stage)
        check_utilization(report, design, lef, target, tolerance, args.stage)
        check_aspect(report, design, settings["aspect"],
                     args.aspect_tolerance if args.aspect_tolerance is not None else settings["aspect_tolerance"])
        check_pins(report, design, lef, settings)
        check_keepouts(report, design, lef, args.halo)
        check_macros(report, design, lef, settings, facing)
        check_routing(report, design, lef, settings["top_layer"], args.settings)
        if args.stage == "floorplan":
            print("  chains: not judged at the floorplan, before the chains are stitched")
        else:
            check_chains(report, design, lef, settings, args.sync_pattern,
                         args.max_chain or settings["max_chain_flops"])
    except lefdef.ReadError as error:
        print(f"  read: FAIL {error}")
        print(f"check_floorplan {args.level}: FAIL (input unreadable)")
        return 2
    except (KeyError, IndexError, ValueError) as error:
        print(f"  read: FAIL unexpected input ({type(error).__name__}: {error})")
        print(f"check_floorplan {args.level}: FAIL (input unreadable)")
        return 2

    failing = {}
    for check, message in report.failures:
        failing.setdefault(report.key(check), []).append(message)
    open_keys = [key for key in failing if key in pending]
    hard = [key for key in failing if key not in pending]
    stale = [key for key in pending if key.startswith(f"check_floorplan.{args.level}.") and key not in failing]
    for key in open_keys:
        print(f"  pending: {key} ({pending[key]})")
    for key in stale:
        print(f"  pending: FAIL {key} is listed but nothing under it fails; remove the row")
    if hard or stale:
        count = sum(len(failing[key]) for key in hard) + len(stale)
        print(f"check_floorplan {args.level}: FAIL ({count} violations in {', '.join(sorted(hard)) or 'the pending list'})")
        return 1
    if open_keys:
        print(f"check_floorplan {args.level}: OPEN (only pending checks fail: {', '.join(open_keys)})")
        return 0
    print(f"check_floorplan {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
