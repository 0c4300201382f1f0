#!/usr/bin/env python3
# Register cones of an edited netlist against synthesis

import argparse
import os
import re
import subprocess
import sys

from ack_cone import cone, read_netlist


def leaves(cells):
    found = set()
    for name, master, out_pin, inputs_of in cells:
        for source in inputs_of.values():
            if source[0] != "cell":
                found.add(source[:2])
    return found


def module(name, root, cells, ports):
    """A module of one cone, its leaves as inputs named by one port map for both and its root as output d."""
    def net(source):
        if source[0] != "cell":
            return ports[source[:2]]
        return "n" + re.sub(r"\W", "_", source[1]) + "_" + source[2]

    lines = [f"module {name} ({', '.join(sorted(ports.values()))}, d);"]
    lines += [f"    input {port};" for port in sorted(ports.values())]
    lines.append("    output d;")
    lines += [f"    wire {net(('cell', cell, out_pin))};" for cell, master, out_pin, inputs_of in cells]
    for index, (cell, master, out_pin, inputs_of) in enumerate(cells):
        pins = [f".{pin}({net(source)})" for pin, source in sorted(inputs_of.items())]
        pins.append(f".{out_pin}({net(('cell', cell, out_pin))})")
        lines.append(f"    {master} g{index} ({', '.join(pins)});")
    lines.append(f"    assign d = {net(root)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Prove registers' next-state cones of two netlists equal")
    parser.add_argument("--reference", required=True, help="synthesized netlist")
    parser.add_argument("--edited", required=True, help="netlist written from the edited database")
    parser.add_argument("--register", action="append", required=True, help="register whose cone is compared")
    parser.add_argument("--models", required=True, help="Verilog models of the cells")
    parser.add_argument("--work", required=True, help="folder for the cone modules and the Yosys log")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    reference = read_netlist(args.reference)
    edited = read_netlist(args.edited)
    print(f"cone_check: {len(reference[0])} cells in {args.reference}, {len(edited[0])} in {args.edited}")

    # Write both cones of each register with the union of their leaves as inputs
    modules = []
    script = [f"read_verilog {args.models}"]
    for index, register in enumerate(args.register):
        reference_root, reference_cells = cone(reference, register)
        edited_root, edited_cells = cone(edited, register)
        ports = {leaf: f"leaf{number}" for number, leaf in
                 enumerate(sorted(leaves(reference_cells) | leaves(edited_cells)))}
        print(f"cone_check: {register}: {len(reference_cells)} cells in synthesis, {len(edited_cells)} edited,"
              f" {len(ports)} leaves")
        only = sorted(leaves(edited_cells) - leaves(reference_cells))
        if only:
            print(f"cone_check:   leaves of the edited cone alone: {only}")
        modules.append(module(f"reference{index}", reference_root, reference_cells, ports))
        modules.append(module(f"edited{index}", edited_root, edited_cells, ports))
        script += [f"miter -equiv -flatten -make_assert reference{index} edited{index} miter{index}",
                   f"tee -o {args.work}/sat{index}.txt sat -prove-asserts -show-inputs miter{index}"]
    with open(f"{args.work}/cones.v", "w") as channel:
        channel.write("\n\n".join(modules) + "\n")
    script.insert(1, f"read_verilog {args.work}/cones.v")
    script.insert(2, "hierarchy -check; proc; flatten; opt_clean")
    with open(f"{args.work}/cones.ys", "w") as channel:
        channel.write("\n".join(script) + "\n")

    # Prove each miter; a counterexample or a Yosys error fails
    result = subprocess.run(["yosys", "-q", "-l", f"{args.work}/yosys.log", "-s", f"{args.work}/cones.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"FAIL cone_check: Yosys stopped, see {args.work}/yosys.log")
        sys.exit(1)
    failed = 0
    for index, register in enumerate(args.register):
        with open(f"{args.work}/sat{index}.txt") as channel:
            text = channel.read()
        proved = "SUCCESS!" in text and "FAIL!" not in text
        print(f"cone_check: {register}: {'equal' if proved else 'differs, see ' + args.work + f'/sat{index}.txt'}")
        failed += not proved
    if failed:
        print(f"FAIL cone_check: {failed} of {len(args.register)} cones differ")
        sys.exit(1)
    print(f"PASS cone_check: {len(args.register)} of {len(args.register)} cones equal")


if __name__ == "__main__":
    main()
