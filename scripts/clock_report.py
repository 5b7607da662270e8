#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_report import CORNERS, LANE, Unreadable, figure, read_sessions  # noqa: E402

# Limits in ps: item, which scopes, limit, pending key. Insertion counts from the clock's own pin (clk_core from
# the top pin, clk_dfi from the lane's pin), skew is the spread of arrivals within one level, and the skew
# between levels is the largest difference of arrivals along a clk_core path between the top and a lane.
LIMITS = [
    ("insertion_core", "top", 350.0, "clock_insertion_top"),
    ("insertion_core", "lane", 600.0, "clock_insertion_lane"),
    ("insertion_dfi", "lane", 350.0, "clock_insertion_dfi"),
    ("skew_core", "top", 80.0, "clock_skew_top"),
    ("skew_core", "lane", 80.0, "clock_skew_lane"),
    ("skew_dfi", "lane", 80.0, "clock_skew_dfi"),
    ("skew_levels", "lane", 100.0, "clock_skew_levels"),
]
SRAM_LEAD = 40.0         # at SS only
SRAM_CORNER = "SS"

LEVEL_ITEMS = {
    "flat": {"top": ["insertion_core", "skew_core"],
             "lane": ["insertion_core", "skew_core", "insertion_dfi", "skew_dfi", "skew_levels", "mean_offset"]},
    "lane": {"lane": ["insertion_core", "skew_core", "insertion_dfi", "skew_dfi"]},
}


def scopes_of(session, level, lanes):
    if level == "lane":
        found = session.scopes("insertion_core")
        if len(found) != 1:
            raise Unreadable(f"{session.path}: {len(found)} levels, not the lane alone")
        return {"lane": found}
    found = sorted((scope for scope in session.scopes("insertion_core") if LANE.match(scope)),
                   key=lambda name: int(name[len("u_lane"):]))
    if len(found) != lanes:
        raise Unreadable(f"{session.path}: clk_core reaches registers in {len(found)} lane instances, not {lanes}")
    return {"top": ["top"], "lane": found}


def main():
    parser = argparse.ArgumentParser(
        description="Holds clock insertion, skew and the SRAM clock lead of each functional session to their limits.")
    parser.add_argument("sessions", nargs="+", help="one TSV of the functional mode for each corner")
    parser.add_argument("--level", choices=["flat", "lane"], default="flat",
                        help="the assembled block, or the lane timed alone")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners expected, with commas")
    parser.add_argument("--lanes", type=int, default=8, help="hardened lane instances expected in the block")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--tsv", help="the clock rows of every session, as one TSV")
    args = parser.parse_args()
    args.corners = args.corners.split(",")

    items = LEVEL_ITEMS[args.level]
    try:
        sessions = read_sessions(args.sessions, ["func"], args.corners)
        order = [sessions[("func", corner)] for corner in args.corners]
        figures = {}
        leads = {}
        for session in order:
            scopes = scopes_of(session, args.level, args.lanes)
            for level, names in scopes.items():
                for scope in names:
                    for item in items[level]:
                        value, count, detail = session.value(item, scope)
                        if value is None:
                            raise Unreadable(f"{session.path}: {item} of {scope} has no figure ({detail})")
                        figures[(session.corner, item, scope)] = (value, count, detail, level)
            if args.level == "flat":
                pins = session.scopes("sram_lead")
                if not pins:
                    raise Unreadable(f"{session.path}: no sram_lead rows")
                for pin in pins:
                    value, count, detail = session.value("sram_lead", pin)
                    if value is None:
                        raise Unreadable(f"{session.path}: sram_lead of {pin} has no figure ({detail})")
                    leads[(session.corner, pin)] = (value, count, detail)
    except Unreadable as error:
        print(f"clock_report: cannot judge: {error}")
        print("clock_report: FAIL")
        return 2

    lines = []
    title = "Clock trees of the assembled block" if args.level == "flat" else "Clock trees of the lane alone"
    lines.append(title)
    lines.append("")
    lines.append("Inputs of each session (file, modified):")
    for session in order:
        lines.append(f"  {session.corner}  {session.path}")
        for entry in session.inputs:
            lines.append(f"      {entry}")
    lines.append("")

    # TABLE BY CORNER
    columns = [("insertion_core", "core ins"), ("skew_core", "core skew"), ("insertion_dfi", "dfi ins"),
               ("skew_dfi", "dfi skew"), ("skew_levels", "to top"), ("mean_offset", "mean off")]
    shown = {item for names in items.values() for item in names}
    columns = [column for column in columns if column[0] in shown]
    for session in order:
        lines.append(f"Late arrivals at {session.corner} (ps)")
        lines.append(f"  {'level':<10}" + "".join(f"{head:>11}" for _, head in columns))
        for level, names in scopes_of(session, args.level, args.lanes).items():
            for scope in names:
                cells = []
                for item, _ in columns:
                    entry = figures.get((session.corner, item, scope))
                    cells.append(figure(entry[0]) if entry else "")
                lines.append(f"  {scope:<10}" + "".join(f"{cell:>11}" for cell in cells))
        lines.append("")
    if args.level == "flat":
        lines.append("The skew to the top is the largest difference, capture less launch, along the clk_core paths "
                     "between the top's registers and the lane's, one path per endpoint (the worst for hold). "
                     "The mean offset is the lane's mean arrival less the top's, for information.")
        lines.append("")

    # SRAM CLOCK LEAD
    if leads:
        lines.append("SRAM clock pins ahead of their input registers (ps), largest lead")
        for session in order:
            entries = [(value, pin, detail) for (corner, pin), (value, _, detail) in leads.items()
                       if corner == session.corner]
            value, pin, detail = max(entries)
            lines.append(f"  {session.corner}: {value:.1f} at {pin} ({detail}), {len(entries)} pins")
        lines.append("")

    # LIMITS
    pending = []
    for item, level, limit, key in LIMITS:
        worst = None
        for (corner, name, scope), (value, count, detail, where) in figures.items():
            if name != item or where != level:
                continue
            size = abs(value) if item == "skew_levels" else value
            if size > limit and (worst is None or size > worst[0]):
                worst = (size, value, corner, scope, detail)
        if worst is not None:
            _, value, corner, scope, detail = worst
            session = sessions[("func", corner)]
            pending.append(f"{key}  {scope} {item} {value:.1f} ps at {corner} against {limit:.0f} ps "
                           f"({detail}), from {session.path}")
    judged = [(value, pin, detail) for (corner, pin), (value, _, detail) in leads.items() if corner == SRAM_CORNER]
    over = [entry for entry in judged if entry[0] > SRAM_LEAD]
    if over:
        value, pin, detail = max(over)
        pending.append(f"clock_sram_lead  {pin} leads its input registers by {value:.1f} ps at {SRAM_CORNER} against "
                       f"{SRAM_LEAD:.0f} ps ({detail}), {len(over)} of {len(judged)} pins over")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("corner\titem\tscope\tvalue_ps\tcount\tdetail\n")
            for (corner, item, scope), (value, count, detail, _) in figures.items():
                handle.write(f"{corner}\t{item}\t{scope}\t{value:.1f}\t{count}\t{detail}\n")
            for (corner, pin), (value, count, detail) in leads.items():
                handle.write(f"{corner}\tsram_lead\t{pin}\t{value:.1f}\t{count}\t{detail}\n")

    for line in pending:
        print(line)
    if pending:
        print(f"clock_report: FAIL ({len(pending)} item{'s' if len(pending) > 1 else ''})")
        return 1
    print("clock_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
