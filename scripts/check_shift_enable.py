#!/usr/bin/env python3
"""usage: check_shift_enable.py --def PLACED.def [--lef EXTRA.lef ...] [--enable scan_en]

Proves the reason given for the shift-mode hold exceptions between the lane's two clock trees: with the
shift enable high, no register captures its D input. Every register of the placed design must be a scan
flop whose SE pin is driven from the enable port through buffers and an even number of inverters, and
every clock gate's SE pin likewise, so that a gated clock runs whatever its enable does. A flop that is
not a scan flop, or an SE pin tied, inverted or driven by logic, fails the proof.

Seen to fail on tests/cases/lane_bad_scan_enable.def, where one scan flop takes SE from a tie cell, and on
tests/cases/lane_bad_plain_flop.def, which holds a flop without scan.
"""
import argparse
import os
import sys

import lefdef

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]


def enable_source(netlist, instance, pin):
    """Walk an SE pin back to its source: (port or None, inversions, where the walk stopped)."""
    net = netlist.pin_net.get((instance, pin))
    inversions = 0
    seen = set()
    while True:
        if net is None:
            return None, inversions, "unconnected"
        if net in seen:
            return None, inversions, "loop at " + net
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            return None, inversions, "undriven net " + net
        source, source_pin = driver
        if source is None:
            return source_pin, inversions, "port"
        kind = netlist.kind(source)
        if kind == "buffer":
            net = netlist.pin_net.get((source, netlist.input_pins(source)[0]))
            continue
        if kind == "inverter":
            inversions += 1
            net = netlist.pin_net.get((source, netlist.input_pins(source)[0]))
            continue
        return None, inversions, f"{kind} {source} ({netlist.masters[source]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    print(f"check_shift_enable: {args.def_file}")
    try:
        lef = lefdef.Lef()
        for name in DEFAULT_LEFS:
            lef.read(os.path.join(PLATFORM_LEF, name))
        for path in args.lef:
            lef.read(path)
        design = lefdef.Def(args.def_file)
        netlist = lefdef.Netlist.from_def(design, lef)

        # REGISTERS AND GATES
        flops = 0
        gates = 0
        failures = []
        for instance in sorted(netlist.masters):
            kind = netlist.kind(instance)
            if kind == "flop":
                failures.append(f"{instance} ({netlist.masters[instance]}) is not a scan flop")
                continue
            if kind not in ("scan_flop", "clock_gate"):
                continue
            if kind == "scan_flop":
                flops += 1
            else:
                gates += 1
            port, inversions, stop = enable_source(netlist, instance, "SE")
            if port != args.enable or inversions % 2:
                failures.append(f"{instance} SE comes from {port or stop}"
                                f"{' through an odd number of inverters' if inversions % 2 else ''}")
    except lefdef.ReadError as error:
        print(f"  read: FAIL {error}")
        print("check_shift_enable: FAIL (input unreadable)")
        return 2
    except (KeyError, IndexError, ValueError) as error:
        print(f"  read: FAIL unexpected input ({type(error).__name__}: {error})")
        print("check_shift_enable: FAIL (input unreadable)")
        return 2

    if flops == 0:
        print("  registers: FAIL no scan flop found")
        print("check_shift_enable: FAIL")
        return 1
    for message in failures[:20]:
        print(f"  FAIL {message}")
    if len(failures) > 20:
        print(f"  ... and {len(failures) - 20} more")
    print(f"  {flops} scan flops and {gates} clock gates, {len(failures)} not held by {args.enable}")
    if failures:
        print("check_shift_enable: FAIL")
        return 1
    print("check_shift_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
