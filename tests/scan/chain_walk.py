#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import netlist

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MAX_STEPS = 200000


def read_chain_list(path):
    lengths = {}
    for line in open(path):
        if not line.startswith("chain "):
            continue
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) inverting ([01])$", line.strip())
        if not match:
            sys.exit(f"chain_walk: FAIL unparsed line in {path}: {line.strip()}")
        lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        sys.exit(f"chain_walk: FAIL no chains in {path}")
    return lengths


class Walker:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.inputs = {}
        self.cache = {}
        for module in modules.values():
            self.index(module)

    def output_pins(self, master):
        if master in self.modules:
            return self.modules[master].port_bits("output")
        return self.outputs.get(CELL_SUFFIX.sub("_ASAP7_75t_R", master))

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            outputs = self.output_pins(instance.master)
            if outputs is None:
                continue
            sub = self.modules.get(instance.master)
            for pin, bits in instance.pins.items():
                names = sub.bits(pin) if sub else [pin]
                if len(names) != len(bits):
                    if bits:
                        raise netlist.NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                                   f"{instance.master} has {len(names)}")
                    continue
                for name, bit in zip(names, bits):
                    if name in outputs:
                        drivers.setdefault(bit, []).append((instance, name))
        self.drivers[module.name] = drivers
        self.inputs[module.name] = module.port_bits("input")

    def pin_bit(self, instance, port_bit):
        sub = self.modules[instance.master]
        name, _, _ = port_bit.partition("[")
        return instance.pins[name][sub.bits(name).index(port_bit)]

    # Follows a chain back from one output port bit to the input port bit it starts at. Returns the start, the
    # scan flop count, the inversion parity and the flops in shift order, or raises ValueError where it stops.
    def walk(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        inputs = self.inputs[module_name]
        net = out_bit
        flops = []
        parity = 0
        for _ in range(MAX_STEPS):
            while net in module.assigns:
                net = module.assigns[net]
            if net in inputs:
                result = (net, len(flops), parity, flops[::-1])
                self.cache[key] = result
                return result
            found = drivers.get(net, [])
            if len(found) != 1:
                raise ValueError(f"net {net} has {len(found)} drivers")
            instance, pin = found[0]
            cell = CELL_SUFFIX.sub("", instance.master)
            if instance.master in self.modules:
                start, count, inversion, inner = self.walk(instance.master, pin)
                flops.extend(f"{instance.name}.{name}" for name in reversed(inner))
                parity ^= inversion
                net = self.pin_bit(instance, start)
            elif re.match(r"(BUF|HB)", cell):
                net = instance.pins["A"][0]
            elif cell.startswith("INV"):
                parity ^= 1
                net = instance.pins["A"][0]
            elif cell.startswith("SDFH") and pin == "QN":
                flops.append(instance.name)
                parity ^= 1
                net = instance.pins["SI"][0] if instance.pins.get("SI") else None
                if net is None:
                    raise ValueError(f"{instance.name} has no SI connection")
            else:
                raise ValueError(f"stops at {instance.name} ({instance.master}) pin {pin}")
        raise ValueError(f"no input port within {MAX_STEPS} cells")


def main():
    parser = argparse.ArgumentParser(description="Walk every scan chain of a netlist and write the "
                                     "testbench's expectations: listed length and output polarity.")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, top last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's own chain list")
    parser.add_argument("--lane-chains", help="the lane's chain list, for chains that run through the lanes")
    parser.add_argument("--lane-width", type=int, default=16, help="chains per lane")
    parser.add_argument("--lanes", type=int, default=0, help="lanes, whose chains come first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not models:
        sys.exit(f"chain_walk: FAIL no ASAP7 cell models under {KIT_MODELS}")
    try:
        modules = netlist.read_modules(args.netlist)
    except netlist.NetlistError as error:
        sys.exit(f"chain_walk: FAIL {error}")
    if args.top not in modules:
        sys.exit(f"chain_walk: FAIL no module {args.top} in {' '.join(args.netlist)}")
    walker = Walker(modules, netlist.cell_outputs(models))
    top = modules[args.top]

    # LISTED LENGTHS
    listed = read_chain_list(args.chains)
    if args.lanes:
        if not args.lane_chains:
            sys.exit("chain_walk: FAIL --lanes needs --lane-chains")
        lane = read_chain_list(args.lane_chains)
        for chain in range(args.lanes * args.lane_width):
            if chain in listed:
                sys.exit(f"chain_walk: FAIL chain {chain} is listed both in the lanes and in {args.chains}")
            if chain % args.lane_width not in lane:
                sys.exit(f"chain_walk: FAIL lane chain {chain % args.lane_width} is not in {args.lane_chains}")
            listed[chain] = lane[chain % args.lane_width]
    width = len(top.bits("scan_out"))
    if sorted(listed) != list(range(width)):
        sys.exit(f"chain_walk: FAIL the lists give chains {min(listed)} to {max(listed)} ({len(listed)}), "
                 f"the netlist has {width} scan outputs")

    # WALK
    # A chain whose walk stops gets polarity 2, and the testbench fails it. It is still simulated, so that the
    # log shows what reaches its output.
    broken = 0
    with open(args.out, "w") as out:
        for chain in range(width):
            try:
                start, count, parity, _ = walker.walk(args.top, f"scan_out[{chain}]")
                note = f"from {start}, {count} scan flops, {'inverting' if parity else 'not inverting'}"
                if start != f"scan_in[{chain}]":
                    note += ", not from its own input"
            except ValueError as error:
                parity = 2
                note = f"walk stops: {error}"
                broken += 1
            out.write(f"{chain} {listed[chain]} {parity}\n")
            print(f"chain_walk: chain {chain} listed {listed[chain]}, {note}")
    print(f"chain_walk: {width} chains written to {args.out}, {broken} walks stopped")


if __name__ == "__main__":
    main()
