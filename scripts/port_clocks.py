#!/usr/bin/env python3
"""Holds the top's port registers to the mean clock arrival and every clock pin's slew to its limit.

The sessions are those of flow/flat/ports.tcl, one a corner. At every corner, each register of the top on a
controller or configuration port path must be clocked within a share of its clock's period of the mean
arrival that the port budgets count from; at the slew corner, no register or SRAM clock pin may switch slower
than the slew limit. These are the figures that the sign-off constraint audit judges at the lane and cannot
finish at the top, where this script stands in for them.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_report import CORNERS, LANE, Unreadable, read_sessions  # noqa: E402

CLOCKS = ["clk_core", "clk_cfg"]
DETAIL = re.compile(r"^(\S+) at (\S+), arrival (-?[0-9.]+), mean (-?[0-9.]+)$")


def slew_key(scope):
    return "clock_slew_lane" if LANE.match(scope) else "clock_slew_top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sessions", nargs="+", help="one TSV of flow/flat/ports.tcl for each corner")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners expected, with commas")
    parser.add_argument("--share", type=float, default=0.05,
                        help="largest distance of a port register from the mean, as a share of the period")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="largest clock pin slew in ps")
    parser.add_argument("--slew-corner", default="TT", help="corner at which clock slew is judged")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()
    corners = args.corners.split(",")
    if args.slew_corner not in corners:
        corners.append(args.slew_corner)

    offsets = {}       # corner -> list of (offset, port, clock, detail)
    bounds = {}        # corner -> clock -> (bound, mean, period)
    counts = {}        # corner -> (judged, unreached, unreached detail)
    slews = {}         # scope -> (value, count, detail) at the slew corner
    macro_slews = {}   # SRAM clock pin -> slew at the slew corner
    try:
        sessions = read_sessions(args.sessions, ["func"], corners)
        for corner in corners:
            session = sessions[("func", corner)]
            bounds[corner] = {}
            for clock in CLOCKS:
                mean = session.value("mean", clock)[0]
                period = session.value("period", clock)[0]
                if mean is None or period is None or period <= 0:
                    raise Unreadable(f"{session.path}: no mean or period of {clock}")
                bounds[corner][clock] = (args.share * period, mean, period)
            judged = session.value("ports_judged", "all")[1]
            unreached_count, unreached_detail = session.value("ports_unreached", "all")[1:]
            ports = session.scopes("port_offset")
            if judged <= 0 or not ports:
                raise Unreadable(f"{session.path}: no port was judged")
            if len(ports) + unreached_count != judged:
                raise Unreadable(f"{session.path}: {len(ports)} port rows and {unreached_count} ports without a "
                                 f"register, not the {judged} judged")
            counts[corner] = (judged, unreached_count, unreached_detail)
            offsets[corner] = []
            for port in ports:
                value, count, detail = session.value("port_offset", port)
                match = DETAIL.match(detail)
                if value is None or not match or match.group(1) not in CLOCKS or count <= 0:
                    raise Unreadable(f"{session.path}: port_offset row of {port} is not understood: '{detail}'")
                offsets[corner].append((value, port, match.group(1), detail))
            if corner == args.slew_corner:
                scopes = session.scopes("clock_slew")
                for needed in ["top", "top_macros"]:
                    if needed not in scopes:
                        raise Unreadable(f"{session.path}: no clock_slew row for {needed}")
                for scope in scopes:
                    value, count, detail = session.value("clock_slew", scope)
                    if value is None or count <= 0:
                        raise Unreadable(f"{session.path}: clock_slew of {scope} has no figure")
                    slews[scope] = (value, count, detail)
                for pin in session.scopes("macro_clock_slew"):
                    value = session.value("macro_clock_slew", pin)[0]
                    if value is None:
                        raise Unreadable(f"{session.path}: macro_clock_slew of {pin} has no figure")
                    macro_slews[pin] = value
                if len(macro_slews) != slews["top_macros"][1]:
                    raise Unreadable(f"{session.path}: {len(macro_slews)} SRAM clock pin rows, not the "
                                     f"{slews['top_macros'][1]} counted")
    except Unreadable as error:
        print(f"port_clocks: cannot judge: {error}")
        print("port_clocks: FAIL")
        return 2

    lines = ["Port registers and clock slew of the top", ""]
    lines.append("Inputs of each session (file, modified):")
    for corner in corners:
        session = sessions[("func", corner)]
        lines.append(f"  {corner}  {session.path}")
        for entry in session.inputs:
            lines.append(f"      {entry}")
    lines.append("")
    lines.append(f"Top registers on port paths against the mean arrival (ps); limit {args.share:.0%} of the period")
    lines.append(f"  {'corner':<7}{'clock':<10}{'mean':>8}{'limit':>8}{'ports':>7}{'latest':>9}{'earliest':>10}"
                 f"{'over':>6}")
    pending = []
    worst_over = None
    for corner in corners:
        for clock in CLOCKS:
            bound, mean, _ = bounds[corner][clock]
            entries = [entry for entry in offsets[corner] if entry[2] == clock]
            if not entries:
                lines.append(f"  {corner:<7}{clock:<10}{mean:>8.1f}{bound:>8.1f}{0:>7}")
                continue
            latest = max(entries)
            earliest = min(entries)
            over = [entry for entry in entries if abs(entry[0]) > bound]
            lines.append(f"  {corner:<7}{clock:<10}{mean:>8.1f}{bound:>8.1f}{len(entries):>7}{latest[0]:>+9.1f}"
                         f"{earliest[0]:>+10.1f}{len(over):>6}")
            for entry in over:
                if worst_over is None or abs(entry[0]) > abs(worst_over[1][0]):
                    worst_over = (corner, entry, bound, len(over), len(entries))
    lines.append("")
    for corner in corners:
        judged, unreached, detail = counts[corner]
        lines.append(f"  {corner}: {judged} ports in the groups, {unreached} reach no register of the top"
                     f"{' (' + detail + ' ...)' if unreached else ''}")
    lines.append("")
    for corner in corners:
        entries = sorted(offsets[corner], key=lambda entry: -abs(entry[0]))[:3]
        lines.append(f"Furthest from the mean at {corner}:")
        for value, port, _, detail in entries:
            lines.append(f"  {value:+7.1f}  {port}  ({detail})")
    lines.append("")
    if worst_over is not None:
        corner, (value, port, clock, detail), bound, over, total = worst_over
        pending.append(f"port_clock_offset_top  {port}: {value:+.1f} ps from the mean at {corner} against "
                       f"{bound:.1f} ps ({detail}); {over} of {total} {clock} ports over at {corner}")

    lines.append(f"Clock pin slew at {args.slew_corner} (ps); limit {args.slew_limit:.0f}")
    worst_slew = {}
    for scope in sorted(slews, key=lambda name: (LANE.match(name) is not None, name)):
        value, count, detail = slews[scope]
        lines.append(f"  {scope:<12}{value:>8.1f}  over {count} pins, {detail}")
        if value > args.slew_limit:
            key = slew_key(scope)
            if key not in worst_slew or value > worst_slew[key][0]:
                worst_slew[key] = (value, scope, detail)
    over_pins = sorted((pin for pin, value in macro_slews.items() if value > args.slew_limit),
                       key=lambda pin: -macro_slews[pin])
    if macro_slews:
        lines.append(f"  SRAM clock pins over {args.slew_limit:.0f} ps: {len(over_pins)} of {len(macro_slews)}")
        for pin in over_pins:
            lines.append(f"    {macro_slews[pin]:6.1f}  {pin}")
    for key, (value, scope, detail) in sorted(worst_slew.items()):
        extra = f"; {len(over_pins)} of {len(macro_slews)} SRAM clock pins over" if scope == "top_macros" else ""
        pending.append(f"{key}  {scope} clock pin slew {value:.1f} ps at {args.slew_corner} against "
                       f"{args.slew_limit:.0f} ps ({detail}){extra}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for line in pending:
        print(line)
    if pending:
        print(f"port_clocks: FAIL ({len(pending)} item{'s' if len(pending) > 1 else ''})")
        return 1
    print("port_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
