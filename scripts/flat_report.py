#!/usr/bin/env python3
import argparse
import re
import sys

COLUMNS = ["mode", "corner", "item", "scope", "value_ps", "count", "detail"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
LANE = re.compile(r"^u_lane\d+$")


class Unreadable(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.mode = None
        self.corner = None
        self.inputs = []
        self.rows = {}         # (item, scope) -> (value or None, count, detail)

    def value(self, item, scope):
        if (item, scope) not in self.rows:
            raise Unreadable(f"{self.path}: no {item} row for {scope}")
        return self.rows[(item, scope)]

    def scopes(self, item):
        return [scope for (name, scope) in self.rows if name == item]

    def name(self):
        return f"{self.mode} {self.corner}"


def read_session(path):
    session = Session(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror.lower()}")
    header = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# input "):
                session.inputs.append(line[len("# input "):])
                continue
            if line.startswith("# mode "):
                continue
            if not header:
                if line.split("\t") != COLUMNS:
                    raise Unreadable(f"{where}: expected the column line, got '{line[:60]}'")
                header = True
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{where}: {len(fields)} fields, not {len(COLUMNS)}: '{line[:60]}'")
            mode, corner, item, scope, value, count, detail = fields
            if value == "none":
                number_value = None
            else:
                try:
                    number_value = float(value)
                except ValueError:
                    raise Unreadable(f"{where}: value '{value}' is not a number")
            try:
                count = int(count)
            except ValueError:
                raise Unreadable(f"{where}: count '{count}' is not a whole number")
            if session.mode is None:
                session.mode, session.corner = mode, corner
            elif (mode, corner) != (session.mode, session.corner):
                raise Unreadable(f"{where}: {mode} {corner} in a file of {session.mode} {session.corner}")
            if (item, scope) in session.rows:
                raise Unreadable(f"{where}: second {item} row for {scope}")
            session.rows[(item, scope)] = (number_value, count, detail)
    if not header:
        raise Unreadable(f"{path}: no column line")
    if session.mode is None:
        raise Unreadable(f"{path}: no rows")
    return session


def read_sessions(paths, modes, corners):
    sessions = {}
    for path in paths:
        session = read_session(path)
        key = (session.mode, session.corner)
        if key in sessions:
            raise Unreadable(f"{path}: {session.name()} was already read from {sessions[key].path}")
        sessions[key] = session
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in sessions:
                raise Unreadable(f"no session for {mode} at {corner}")
    return sessions


def figure(value):
    return "none" if value is None else f"{value:.1f}"


# CLASSES OF PATHS
def lane_scopes(session, lanes):
    found = sorted((scope for scope in session.scopes("spef") if LANE.match(scope)),
                   key=lambda name: int(name[len("u_lane"):]))
    if len(found) != lanes:
        raise Unreadable(f"{session.path}: parasitics of {len(found)} lane instances, not {lanes}")
    return found


def classes(lanes):
    names = ["top"]
    for lane in lanes:
        names += [lane, f"top>{lane}", f"{lane}>top", f"{lane}>lanes"]
    return names + ["ports>top", "top>ports", "ports>lanes", "lanes>ports"]


def main():
    parser = argparse.ArgumentParser(
        description="Holds the flat timing sessions of the block to zero slack and writes their report.")
    parser.add_argument("sessions", nargs="+", help="one TSV for each mode and corner")
    parser.add_argument("--modes", default=",".join(MODES), help="modes expected, with commas")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners expected, with commas")
    parser.add_argument("--lanes", type=int, default=8, help="hardened lane instances expected")
    parser.add_argument("--alone", action="append", default=[],
                        help="TSV of the lane timed alone at one corner, to set its own hold beside the flat figure")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--tsv", help="all rows of all sessions, as one TSV")
    args = parser.parse_args()
    args.corners = args.corners.split(",")
    args.modes = args.modes.split(",")

    try:
        sessions = read_sessions(args.sessions, args.modes, args.corners)
        alone = {}
        for session in map(read_session, args.alone):
            scopes = session.scopes("hold")
            if len(scopes) != 1:
                raise Unreadable(f"{session.path}: {len(scopes)} hold rows, not one for the lane alone")
            alone[session.corner] = session.value("hold", scopes[0])[0]
        order = [sessions[(mode, corner)] for mode in args.modes for corner in args.corners]
        lanes = lane_scopes(order[0], args.lanes)
        names = classes(lanes)
        totals = {}
        table = {}
        for session in order:
            if lane_scopes(session, args.lanes) != lanes:
                raise Unreadable(f"{session.path}: other lane names than {order[0].path}")
            for item in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
                value = session.value(item, "all")[0]
                if value is None:
                    raise Unreadable(f"{session.path}: {item} has no figure")
                totals[(session.mode, session.corner, item)] = value
            for name in names:
                for check in ("setup", "hold"):
                    table[(session.mode, session.corner, check, name)] = session.value(check, name)
            session.value("spef", "top")
    except Unreadable as error:
        print(f"flat_report: cannot judge: {error}")
        print("flat_report: FAIL")
        return 2

    lines = []
    pending = []

    # INPUTS
    lines.append("Flat timing of the assembled block")
    lines.append("")
    lines.append("Inputs of each session (file, modified):")
    for session in order:
        lines.append(f"  {session.name()}  {session.path}")
        for entry in session.inputs:
            lines.append(f"      {entry}")
    lines.append("")

    # TOTALS
    lines.append("Worst and total negative slack (ps)")
    lines.append(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for session in order:
        key = (session.mode, session.corner)
        lines.append(f"  {session.mode:<6} {session.corner:<6} {totals[key + ('setup_wns',)]:>10.1f} "
                     f"{totals[key + ('setup_tns',)]:>12.1f} {totals[key + ('hold_wns',)]:>10.1f} "
                     f"{totals[key + ('hold_tns',)]:>12.1f}")
    lines.append("")

    # CLASSES
    for mode in args.modes:
        heads = [f"setup {corner}" for corner in args.corners] + [f"hold {corner}" for corner in args.corners]
        lines.append(f"Worst slack by level in {mode} (ps): within the top, within each lane, between levels")
        lines.append(f"  {'class':<18}" + "".join(f"{head:>10}" for head in heads))
        for name in names:
            cells = []
            for check in ("setup", "hold"):
                for corner in args.corners:
                    cells.append(figure(table[(mode, corner, check, name)][0]))
            lines.append(f"  {name:<18}" + "".join(f"{cell:>10}" for cell in cells))
        lines.append("")

    # WORST PATHS
    for check, key in (("setup", "flat_setup"), ("hold", "flat_hold")):
        worst = None
        for (mode, corner, kind, name), (value, _, detail) in table.items():
            if kind == check and value is not None and (worst is None or value < worst[0]):
                worst = (value, mode, corner, name, detail)
        total = min(totals[(session.mode, session.corner, f"{check}_wns")] for session in order)
        if worst is not None:
            value, mode, corner, name, detail = worst
            lines.append(f"Worst {check} path: {value:.1f} ps in {mode} at {corner}, {name}: {detail}")
        if total < 0:
            where = min(order, key=lambda session: totals[(session.mode, session.corner, f"{check}_wns")])
            text = f"{key}  flat {check} slack {total:.1f} ps in {where.mode} at {where.corner}"
            if worst is not None and worst[0] < 0:
                text += f", worst class {worst[3]} ({worst[4]})"
            pending.append(text + f", from {where.path}")
    lines.append("")

    # LANE ALONE
    if alone:
        lines.append("Hold between a lane's own registers, alone and in the block (ps)")
        for corner in args.corners:
            if corner not in alone or ("func", corner) not in sessions:
                lines.append(f"  {corner}: not measured")
                continue
            own = alone[corner]
            flat = [(table[("func", corner, "hold", lane)][0], lane) for lane in lanes]
            flat = [entry for entry in flat if entry[0] is not None]
            if own is None or not flat:
                lines.append(f"  {corner}: no figure")
                continue
            value, lane = min(flat)
            lines.append(f"  {corner}: alone {own:.1f}, in the block {value:.1f} ({lane}), "
                         f"change {value - own:+.1f}")
        lines.append("")

    # PARASITICS
    missing = [session for session in order if not session.value("spef", "top")[0]]
    if missing:
        lines.append("The top's nets were timed without parasitics in: "
                     + ", ".join(session.name() for session in missing)
                     + ". The lanes' pin nets then also lack their wire from the pin inward.")
        pending.append("flat_parasitics  the top's nets had no extracted parasitics in "
                       f"{len(missing)} of {len(order)} flat sessions, such as {missing[0].path}")
        lines.append("")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(COLUMNS) + "\n")
            for session in order:
                for (item, scope), (value, count, detail) in session.rows.items():
                    handle.write("\t".join([session.mode, session.corner, item, scope,
                                            figure(value), str(count), detail]) + "\n")

    for line in pending:
        print(line)
    if pending:
        print(f"flat_report: FAIL ({len(pending)} item{'s' if len(pending) > 1 else ''})")
        return 1
    print("flat_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
