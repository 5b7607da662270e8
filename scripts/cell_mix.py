#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lefdef  # noqa: E402
from check_floorplan import DEFAULT_LEFS, LEVELS as FLOORPLAN_LEVELS, PLATFORM_LEF  # noqa: E402

# LEVEL SETTINGS
LEVELS = {
    "ecc_lane": {"slvt_pct": 28.0, "hold_pct": 8.0},
    "pinto_ecc": {"slvt_pct": 28.0, "hold_pct": 10.0},
}
CAUSES = ["cross-domain", "macro", "scan", "same-domain"]
CONE_LIMIT = 5000

LIMITS = """\
What the netlist cannot tell:
  - which corner, mode or path needed a buffer; a buffer is classed by all the
    endpoints it drives (scan only when every endpoint is a scan input or scan_out),
  - set_max_delay exceptions: a crossing is seen only as a path between registers or
    ports of different clock domains, so an exception inside one domain counts as
    same-domain,
  - the domain of an output of an SRAM or hardened block, which is left out of the
    cross-domain test (a path from a block into this level is then same-domain),
  - cones wider than {limit} nets are cut there.
"""

EPILOG = """\
Shown to fail on tests/cases/lane_bad_slvt.def and lane_bad_hold.def:
  python3 scripts/test_checks.py runs every case.
Connectivity, and so the hold classification, needs a DEF or a flat netlist; a
hierarchical netlist gives the cell counts only.
"""


class Level:
    def __init__(self, name):
        self.name = name
        self.targets = LEVELS[name]
        self.floorplan = FLOORPLAN_LEVELS[name]

    def port_domain(self, port):
        if any(re.fullmatch(pattern, port) for pattern in self.floorplan["async_ports"]):
            return "asynchronous:" + port
        for pattern, clock in self.floorplan["port_domains"]:
            if re.fullmatch(pattern, port):
                return clock
        return None


# COUNTS

def count_cells(masters, lef):
    flavours = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    unknown = {}
    physical = 0
    macros = 0
    area = 0.0
    total = 0
    for master, number in masters.items():
        if master not in lef.macros:
            unknown[master] = number
            continue
        macro = lef.macros[master]
        kind = lefdef.cell_kind(macro)
        if kind == "macro":
            macros += number
            continue
        if kind == "physical":
            physical += number
            continue
        flavour = lefdef.cell_vt(master)
        if flavour is None:
            unknown[master] = number
            continue
        flavours[flavour] += number
        total += number
        area += macro.area * number
    return {"flavours": flavours, "unknown": unknown, "physical": physical, "macros": macros,
            "cells": total, "area": area}


# HOLD CLASSIFICATION

def register_domain(netlist, trees, instance):
    root = trees.root(instance)
    if root is None:
        return None
    return trees.domain(root)


def start_domains(netlist, trees, level, net):
    """Domains of the registers and ports in the fan-in cone of a net."""
    domains = set()
    stack = [net]
    seen = set()
    while stack and len(seen) < CONE_LIMIT:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        driver = netlist.driver(current)
        if driver is None:
            continue
        source, pin = driver
        if source is None:
            domain = level.port_domain(pin)
            if domain:
                domains.add(domain)
            continue
        kind = netlist.kind(source)
        if kind in ("flop", "scan_flop", "latch"):
            domains.add(register_domain(netlist, trees, source))
        elif kind in ("macro", "tie", "clock_gate"):
            continue
        else:
            stack.extend(netlist.pin_net.get((source, input_pin)) for input_pin in netlist.input_pins(source))
    return domains


def end_points(netlist, net):
    """Register, macro and port pins in the fan-out cone of a net, through any logic."""
    ends = []
    stack = [net]
    seen = set()
    while stack and len(seen) < CONE_LIMIT:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.sinks(current):
            if instance is None:
                ends.append((None, pin))
                continue
            kind = netlist.kind(instance)
            if kind in ("flop", "scan_flop", "latch", "macro", "clock_gate"):
                ends.append((instance, pin))
            elif kind != "tie":
                stack.extend(netlist.pin_net.get((instance, output)) for output in netlist.output_pins(instance))
    return ends


def classify(netlist, trees, level, instance):
    inputs = netlist.input_pins(instance)
    outputs = netlist.output_pins(instance)
    if len(inputs) != 1 or len(outputs) != 1:
        raise lefdef.ReadError(f"hold cell {instance} ({netlist.masters[instance]}) is not a buffer")
    out_net = netlist.pin_net.get((instance, outputs[0]))
    in_net = netlist.pin_net.get((instance, inputs[0]))
    ends = end_points(netlist, out_net)
    if not ends:
        return "same-domain", "drives nothing", ""
    first = ends[0]
    first_text = f"{first[0] or 'port'} {first[1]}"

    def scan_end(end):
        instance_name, pin = end
        if instance_name is None:
            return pin.startswith("scan_out")
        return netlist.kind(instance_name) == "scan_flop" and pin == "SI"

    direct, _passed = lefdef.forward_through_buffers(netlist, out_net)
    if direct and all(scan_end(end) for end in direct):
        return "scan", "drives only scan inputs", first_text
    macro_ends = [end for end in ends if end[0] is not None and netlist.kind(end[0]) == "macro"]
    if macro_ends:
        instance_name, pin = macro_ends[0]
        return "macro", f"reaches {netlist.masters[instance_name]} pin {pin}", f"{instance_name} {pin}"
    starts = {domain for domain in start_domains(netlist, trees, level, in_net) if domain}
    finishes = set()
    for instance_name, pin in ends:
        if instance_name is None:
            domain = level.port_domain(pin)
        else:
            domain = register_domain(netlist, trees, instance_name)
        if domain:
            finishes.add(domain)
    if (starts | finishes) and len(starts | finishes) > 1:
        return "cross-domain", f"from {','.join(sorted(starts)) or '-'} to {','.join(sorted(finishes)) or '-'}", first_text
    return "same-domain", f"within {','.join(sorted(starts | finishes)) or 'no clocked end'}", first_text


# MAIN

def main():
    parser = argparse.ArgumentParser(
        usage="cell_mix.py --level ecc_lane --def build/ecc_lane/final.def [--hold-pattern REGEX] [--report FILE]",
        description="SLVT share and hold cells by cause against the level's budgets.",
        epilog=EPILOG + "\n" + LIMITS.format(limit=CONE_LIMIT), formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--verilog", help="netlist from synthesis or the router")
    parser.add_argument("--top", help="top module of the netlist (default: the level)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block's")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="regular expression that the repair step's hold cells match in full (default: hold\\d+)")
    parser.add_argument("--hold-list", help="file with one hold cell instance name a line, in place of the pattern")
    parser.add_argument("--report", help="write each hold cell, its cause and its area to this file")
    args = parser.parse_args()

    level = Level(args.level)
    print(f"cell_mix {args.level}: {args.def_file or args.verilog}")
    try:
        lef = lefdef.Lef()
        for name in DEFAULT_LEFS:
            lef.read(os.path.join(PLATFORM_LEF, name))
        for path in args.lef:
            lef.read(path)
        netlist = None
        if args.def_file:
            design = lefdef.Def(args.def_file)
            masters = {}
            for component in design.components.values():
                masters[component.master] = masters.get(component.master, 0) + 1
            netlist = lefdef.Netlist.from_def(design, lef)
        else:
            modules = lefdef.read_verilog(args.verilog)
            top = args.top or args.level
            if top not in modules:
                raise lefdef.ReadError(f"module {top} is not in {args.verilog}")
            masters = lefdef.flat_instance_counts(modules, top)
            try:
                netlist = lefdef.Netlist.from_verilog(modules, top, lef)
            except lefdef.ReadError as error:
                print(f"  note: {error}")
        counts = count_cells(masters, lef)
        if counts["unknown"]:
            names = ", ".join(f"{name} ({number})" for name, number in sorted(counts["unknown"].items())[:5])
            raise lefdef.ReadError(f"cells of unknown kind or threshold flavour: {names}")
        if counts["cells"] == 0:
            raise lefdef.ReadError("no standard cells found")

        if args.hold_list:
            with lefdef.open_text(args.hold_list) as handle:
                hold_cells = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
            source_text = f"listed in {args.hold_list}"
            if netlist is None:
                raise lefdef.ReadError("a hold list needs connectivity: give a DEF or a flat netlist")
            absent = [name for name in hold_cells if name not in netlist.masters]
            if absent:
                raise lefdef.ReadError(f"{len(absent)} listed hold cells are not in the design, such as {absent[0]}")
        elif netlist is not None:
            pattern = re.compile(args.hold_pattern)
            hold_cells = sorted(name for name in netlist.masters if pattern.fullmatch(name))
            source_text = f"matching {args.hold_pattern}"
        else:
            hold_cells = []
            source_text = "not looked for (no connectivity)"
    except lefdef.ReadError as error:
        print(f"  read: FAIL {error}")
        print(f"cell_mix {args.level}: FAIL (input unreadable)")
        return 2

    failures = []

    # threshold flavours
    flavours = counts["flavours"]
    slvt = 100.0 * flavours["SL"] / counts["cells"]
    limit = level.targets["slvt_pct"]
    print(f"  cells: {counts['cells']:,} standard cells ({flavours['SL']:,} SLVT, {flavours['L']:,} LVT, "
          f"{flavours['R']:,} RVT, {flavours['SRAM']:,} SRAM flavour), {counts['macros']} macros, "
          f"{counts['physical']:,} fill, decap and tap cells left out")
    text = f"SLVT {slvt:.1f}% of cells (limit {limit:.0f}%)"
    if slvt > limit:
        failures.append(text)
        print(f"  slvt: FAIL {text}")
    else:
        print(f"  slvt: ok {text}")

    # hold cells by cause
    area = counts["area"]
    by_cause = {cause: [0, 0.0] for cause in CAUSES}
    rows = []
    if hold_cells:
        trees = lefdef.ClockTrees(netlist, level.floorplan["clock_ports"])
        try:
            for instance in hold_cells:
                cause, reason, endpoint = classify(netlist, trees, level, instance)
                cell_area = lef.macros[netlist.masters[instance]].area
                by_cause[cause][0] += 1
                by_cause[cause][1] += cell_area
                rows.append((instance, netlist.masters[instance], cause, cell_area, endpoint, reason))
        except lefdef.ReadError as error:
            print(f"  read: FAIL {error}")
            print(f"cell_mix {args.level}: FAIL (input unreadable)")
            return 2
    hold_area = sum(entry[1] for entry in by_cause.values())
    share = 100.0 * hold_area / area
    limit = level.targets["hold_pct"]
    print(f"  hold cells {source_text}: {len(hold_cells)}, {hold_area:.2f} um2 of {area:,.2f} um2 standard-cell area")
    print(f"    {'cause':14s} {'cells':>7s} {'area um2':>10s} {'share':>7s}")
    for cause in CAUSES:
        number, cause_area = by_cause[cause]
        print(f"    {cause:14s} {number:7d} {cause_area:10.2f} {100.0 * cause_area / area:6.2f}%")
    text = f"hold cells {share:.2f}% of standard-cell area (limit {limit:.0f}%)"
    if share > limit:
        failures.append(text)
        print(f"  hold: FAIL {text}")
    else:
        print(f"  hold: ok {text}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("instance\tcell\tcause\tarea_um2\tendpoint\treason\n")
            for row in rows:
                handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]}\t{row[5]}\n")
        print(f"  report: {args.report}")

    if failures:
        print(f"cell_mix {args.level}: FAIL ({'; '.join(failures)})")
        return 1
    print(f"cell_mix {args.level}: PASS (SLVT {slvt:.1f}%, hold {share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
