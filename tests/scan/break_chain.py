#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def read_chain_flops(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def statement(text, name):
    """Start and end of the instance statement named name, end just past its ';'."""
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    match = re.search(r"(?<=\s)" + re.escape(token) + r"\s*\(", text)
    if not match:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_text(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    return match.group(1)


def set_pin(text, name, pin, value):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} {pin} connections")
    return text[:start] + body + text[end:]


def position(argument, chains):
    chain, index = (int(part) for part in argument.split(":"))
    if chain not in chains or not 0 < index < len(chains[chain]) - 1:
        sys.exit(f"break_chain: no inner flop {index} on chain {chain}")
    return chains[chain], index


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with broken scan chains.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of that netlist")
    parser.add_argument("--skip", action="append", default=[], metavar="CHAIN:INDEX",
                        help="the next flop takes this flop's SI, so the chain is one flop short")
    parser.add_argument("--unclock", action="append", default=[], metavar="CHAIN:INDEX",
                        help="this flop loses its clock and holds X")
    parser.add_argument("--extra", action="append", default=[], metavar="CHAIN:INDEX",
                        help="a new scan flop goes in front of this flop, so the chain is one flop long")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = netlist.read_text(args.netlist)
    chains = read_chain_flops(args.chains)

    for argument in args.skip:
        flops, index = position(argument, chains)
        text = set_pin(text, flops[index + 1], "SI", pin_text(text, flops[index], "SI"))
        print(f"break_chain: chain {argument.split(':')[0]} skips {flops[index]}")

    for argument in args.unclock:
        flops, index = position(argument, chains)
        text = set_pin(text, flops[index], "CLK", "")
        print(f"break_chain: chain {argument.split(':')[0]}, {flops[index]} has no clock")

    for number, argument in enumerate(args.extra):
        flops, index = position(argument, chains)
        name = f"scan_fault_extra_{number}"
        flop = flops[index]
        cell = (f" SDFHx1_ASAP7_75t_R {name} (.CLK({pin_text(text, flop, 'CLK')}),\n"
                f"    .QN({name}_qn),\n    .D(1'b0),\n    .SE({pin_text(text, flop, 'SE')}),\n"
                f"    .SI({pin_text(text, flop, 'SI')}));\n")
        text = set_pin(text, flop, "SI", f"{name}_qn")
        end = text.rindex("endmodule")
        text = text[:end] + cell + text[end:]
        header = text.index(");") + 2
        text = text[:header] + f"\n wire {name}_qn;" + text[header:]
        print(f"break_chain: chain {argument.split(':')[0]} has a new flop in front of {flop}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
