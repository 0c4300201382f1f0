#!/usr/bin/env python3
# Hand-off views of two releases

import argparse
import filecmp
import os
import re
import sys

VIEWS = ["pdcch.gds", "pdcch.lef", "pdcch.v", "pdcch_SS.lib", "pdcch_TT.lib", "pdcch_FF.lib", "pdcch_SS.spef",
         "pdcch_TT.spef", "pdcch_FF.spef", "pdcch_func.sdc", "pdcch_shift.sdc", "kit_update.py"]


# Split a Liberty group into its named subgroups
def groups(text, keyword):
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[match.end():index]))
                    break
    return found


def liberty_arcs(path):
    with open(path) as channel:
        text = channel.read()
    arcs = {}
    for pin, body in groups(text, "pin"):
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)", body)
        if capacitance:
            arcs[(pin, "capacitance")] = [float(capacitance.group(1))]
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            key_base = (pin, related.group(1) if related else "-", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*values\s*\(([^)]*)\)", timing):
                values = [float(value) for value in re.findall(r"[-0-9.eE]+", table.group(2))]
                arcs[key_base + (table.group(1),)] = values
    return arcs


def netlist_instances(path):
    instances = {}
    with open(path) as channel:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", channel.read(), re.M):
            if match.group(1) not in ("module", "input", "output", "wire", "inout"):
                instances[match.group(2)] = match.group(1)
    return instances


def spef_nets(path):
    nets = {}
    names = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*") and line[1:2].isdigit() and " " in line:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                nets[names.get(net, net)] = float(total)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases")
    parser.add_argument("old", help="views of the earlier release")
    parser.add_argument("new", help="views of the later release")
    parser.add_argument("--threshold", type=float, default=0.5, help="Liberty difference listed by table, in ps or fF")
    args = parser.parse_args()
    missing = [os.path.join(folder, view) for folder in (args.old, args.new) for view in VIEWS
               if not os.path.isfile(os.path.join(folder, view))]
    if missing:
        for path in missing:
            print(f"compare_views: {path} not found")
        sys.exit(1)

    for view in VIEWS:
        old = os.path.join(args.old, view)
        new = os.path.join(args.new, view)
        if filecmp.cmp(old, new, shallow=False):
            print(f"{view:16s} identical")
            continue

        # Say what differs in the views that a change can touch
        if view.endswith(".lib"):
            old_arcs = liberty_arcs(old)
            new_arcs = liberty_arcs(new)
            worst = {}
            changed = 0
            for key in sorted(set(old_arcs) | set(new_arcs)):
                if key not in old_arcs or key not in new_arcs:
                    delta = float("inf")
                else:
                    delta = max((abs(a - b) for a, b in zip(old_arcs[key], new_arcs[key])), default=0.0)
                if delta == 0:
                    continue
                changed += 1
                if delta > worst.get(key[0], (0.0, ""))[0]:
                    worst[key[0]] = (delta, "/".join(key[1:]))
            large = sorted((pin for pin in worst if worst[pin][0] > args.threshold), key=lambda pin: -worst[pin][0])
            small = max((worst[pin][0] for pin in worst if worst[pin][0] <= args.threshold), default=0.0)
            print(f"{view:16s} {changed} of {len(old_arcs)} tables differ; {len(large)} pins by more than"
                  f" {args.threshold:g}, the other {len(worst) - len(large)} by at most {small:.3f}")
            for pin in large:
                print(f"{'':16s}   {pin:16s} up to {worst[pin][0]:.3f} ({worst[pin][1]})")
        elif view.endswith(".v"):
            old_instances = netlist_instances(old)
            new_instances = netlist_instances(new)
            added = sorted(set(new_instances) - set(old_instances))
            removed = sorted(set(old_instances) - set(new_instances))
            resized = sorted(name for name in set(old_instances) & set(new_instances)
                             if old_instances[name] != new_instances[name])
            print(f"{view:16s} differs: {len(added)} instances added, {len(removed)} removed, {len(resized)} of another"
                  f" master, of {len(old_instances)}")
            for name in added:
                print(f"{'':16s}   added {name} {new_instances[name]}")
            for name in removed:
                print(f"{'':16s}   removed {name} {old_instances[name]}")
            for name in resized:
                print(f"{'':16s}   {name} {old_instances[name]} to {new_instances[name]}")
        elif view.endswith(".spef"):
            old_nets = spef_nets(old)
            new_nets = spef_nets(new)
            changed = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name] != new_nets[name])
            added = sorted(set(new_nets) - set(old_nets))
            removed = sorted(set(old_nets) - set(new_nets))
            print(f"{view:16s} differs: {len(changed)} nets of other capacitance, {len(added)} added, {len(removed)}"
                  f" removed, of {len(old_nets)}")
        elif view.endswith(".sdc"):
            with open(old) as channel:
                old_lines = channel.read().splitlines()
            with open(new) as channel:
                new_lines = channel.read().splitlines()
            different = [(a, b) for a, b in zip(old_lines, new_lines) if a != b]
            reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
            values_same = len(old_lines) == len(new_lines) and all(
                reference.sub("", a) == reference.sub("", b) for a, b in different)
            pins = sorted({match for a, b in different for match in reference.findall(a + " " + b)})
            if values_same:
                print(f"{view:16s} differs in {len(different)} of {len(old_lines)} lines, only in the reference"
                      f" registers: {' against '.join(pins)}")
            else:
                print(f"{view:16s} differs in {len(different)} of {len(old_lines)} lines, values too")
        else:
            with open(old, "rb") as channel:
                old_lines = channel.read().splitlines()
            with open(new, "rb") as channel:
                new_lines = channel.read().splitlines()
            different = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
            print(f"{view:16s} differs in {different} of {len(old_lines)} lines")


if __name__ == "__main__":
    main()
