#!/usr/bin/env python3
# Clock gate shares and registers

import argparse
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/power/gate_shares.sh"
RUN_MONITOR = "u_run_clk_monitor"
GATE_MONITOR = "u_gate_monitor"
UNIT_GATES = [
    ("u_writer.u_unit_gate", "Grid writer"),
    ("u_pilot.u_unit_gate", "Pilot estimator"),
    ("u_seq.u_pass_gate", "Pass sequencer"),
    ("u_reest.u_unit_gate", "Re-estimator"),
    ("u_llr_out.u_pack_gate", "LLR packer"),
    ("u_llr_out.u_drain_gate", "LLR drain"),
]
BANK_GROUPS = [
    (r"g_grid\[\d+\]\.u_grid_ram", "Grid banks"),
    (r"g_est\[[01]\]\.u_est_ram", "Estimate set A"),
    (r"g_est\[[23]\]\.u_est_ram", "Estimate set B"),
    (r"g_llr\[\d+\]\.u_llr_ram", "LLR banks"),
]


class Failure(Exception):
    pass


# Place a gate in its table row
def row_of(gate):
    if gate == "u_idle_gate":
        return (0, gate), "Idle gate"
    for index, (name, label) in enumerate(UNIT_GATES):
        if gate == name:
            return (1, index), label
    lane = re.fullmatch(r"g_lane\[(\d+)\]\.u_clock_gate", gate)
    if lane:
        return (2, int(lane.group(1))), f"Lane {lane.group(1)}"
    for index, (pattern, label) in enumerate(BANK_GROUPS):
        bank = re.fullmatch(pattern + r"\.u_(macro|read)_gate", gate)
        if bank:
            kind = bank.group(1)
            return (3, index, kind), f"{label}, {kind} gates"
    return (4, gate), gate


# List one gate of every row that the gating scheme must have
def required_gates(lanes):
    names = ["u_idle_gate"] + [name for name, _ in UNIT_GATES]
    names += [f"g_lane[{lane}].u_clock_gate" for lane in range(lanes)]
    names += [f"g_grid[0].u_grid_ram.u_{kind}_gate" for kind in ("macro", "read")]
    names += [f"g_est[{bank}].u_est_ram.u_{kind}_gate" for bank in (0, 2) for kind in ("macro", "read")]
    names += [f"g_llr[0].u_llr_ram.u_{kind}_gate" for kind in ("macro", "read")]
    return names


def read_gate_list(path):
    gates = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line:
                continue
            if "/" not in line:
                raise Failure(f"{path}: unexpected line '{line}'")
            gates.append(line.split("/", 1)[1])
    if not gates:
        raise Failure(f"{path}: the RTL holds no clock_gate instance")
    return sorted(gates)


# Read the monitor lines of one run, keyed by the gate's path below the DUT
def read_counts(path, run):
    pattern = re.compile(r"gate_monitor (\S+) edges (\d+) enabled (\d+) pulses (\d+) window_edges (\d+) "
                         r"window_pulses (\d+)")
    found = {}
    for line in open(path, errors="replace"):
        if not line.startswith("gate_monitor "):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            raise Failure(f"{run}: unparsed monitor line '{line.strip()}'")
        name = match.group(1)
        counts = dict(zip(("edges", "enabled", "pulses", "window_edges", "window_pulses"),
                          (int(value) for value in match.groups()[1:])))
        if name in found:
            raise Failure(f"{run}: {name} is reported twice")
        found[name] = counts

    # Strip the bench's path to the DUT
    runs = [name for name in found if name.split(".")[-1] == RUN_MONITOR]
    if len(runs) != 1:
        raise Failure(f"{run}: expected one core_clk monitor, found {len(runs)}")
    prefix = runs[0][: -len(RUN_MONITOR)]
    core = found.pop(runs[0])
    gates = {}
    for name, counts in found.items():
        if not name.startswith(prefix) or not name.endswith("." + GATE_MONITOR):
            raise Failure(f"{run}: monitor {name} is outside the DUT")
        gates[name[len(prefix): -len(GATE_MONITOR) - 1]] = counts
    return core, gates


# Read the cells with their pin nets, and the input ports
def read_netlist(path):
    cell_start = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    input_line = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^\s;]+)\s*;")
    cells = []
    inputs = set()
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        if current is None:
            match = cell_start.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                current = (match.group(1), net_name(match.group(2)), {})
                continue
            match = input_line.match(line)
            if match:
                inputs.add(net_name(match.group(1)))
            continue
        if line.strip() == ");":
            cells.append(current)
            current = None
            continue
        match = pin_line.match(line)
        if not match:
            raise Failure(f"{path}: unparsed line in cell {current[1]}: '{line.strip()[:80]}'")
        current[2][match.group(1)] = net_name(match.group(2))
    if current is not None or not cells:
        raise Failure(f"{path}: no complete cell list")
    return cells, inputs


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


# Sort the flops, macros and gates by clock source, which is an ICG cell or an input port
def clock_loads(path):
    cells, inputs = read_netlist(path)
    drivers = {}
    gate_cells = {}
    for cell_type, name, pins in cells:
        if cell_type.startswith("BUF"):
            drivers[pins["Y"]] = ("buffer", pins["A"])
        elif cell_type.startswith("ICG"):
            drivers[pins["GCLK"]] = ("gate", name)
            gate_cells[name] = pins["CLK"]

    def source(net):
        seen = set()
        while net in drivers and drivers[net][0] == "buffer":
            if net in seen:
                raise Failure(f"{path}: buffer loop at {net}")
            seen.add(net)
            net = drivers[net][1]
        if net in drivers:
            return drivers[net][1]
        if net in inputs:
            return net
        raise Failure(f"{path}: clock net {net} is driven by logic")

    loads = defaultdict(lambda: {"flops": 0, "macros": [], "gates": []})
    flops = 0
    for cell_type, name, pins in cells:
        if cell_type.startswith(("BUF", "ICG")):
            continue
        if "CLK" in pins:
            loads[source(pins["CLK"])]["flops"] += 1
            flops += 1
        elif "clk" in pins:
            loads[source(pins["clk"])]["macros"].append(cell_type)
    for name, clock in gate_cells.items():
        loads[source(clock)]["gates"].append(name)
    return loads, gate_cells, flops


def percent(part, whole):
    return 100.0 * part / whole


def share_text(values):
    low, high = min(values), max(values)
    if f"{low:.2f}" == f"{high:.2f}":
        return f"{low:.2f} %"
    return f"{low:.2f} to {high:.2f} %"


def count_text(values, noun):
    low, high = min(values), max(values)
    return f"{low} {noun}" if low == high else f"{low} to {high} {noun}"


def register_text(entries):
    flops = [entry["flops"] for entry in entries]
    macros = [len(entry["macros"]) for entry in entries]
    gates = [len(entry["gates"]) for entry in entries]
    parts = []
    if max(flops) > 0 or max(macros) == 0:
        parts.append(count_text(flops, "flops"))
    if max(macros) > 0:
        parts.append(count_text(macros, "macro" if max(macros) == 1 else "macros"))
    if max(gates) > 0:
        parts.append(count_text(gates, "gates"))
    return ", ".join(parts)


# Name a group by its first index range, for example g_grid[0..7].u_grid_ram.u_read_gate
def group_name(members):
    if len(members) == 1:
        return members[0]
    indices = [re.search(r"\[(\d+)\]", member) for member in members]
    shapes = {re.sub(r"\[\d+\]", "[]", member, count=1) for member in members}
    if None in indices or len(shapes) != 1:
        return f"{len(members)} gates"
    numbers = sorted(int(index.group(1)) for index in indices)
    if numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        return f"{len(members)} gates"
    return re.sub(r"\[\d+\]", f"[{numbers[0]}..{numbers[-1]}]", members[0], count=1)


# Name a file by its path from the repository root where it lies inside
def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


# Read a reference of gated edges, one gate a line with its workload and idle window counts
def read_reference(path, name):
    entry = re.compile(r"(\S+)\s+(\d+)\s+(\d+)")
    counts = {}
    problems = []
    with open(path) as reference:
        for number, line in enumerate(reference, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = entry.fullmatch(line)
            if not match:
                problems.append(f"{name} line {number} is unreadable: '{line[:80]}'")
            elif match.group(1) in counts:
                problems.append(f"{name} line {number} repeats {match.group(1)}")
            else:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not counts and not problems:
        problems.append(f"{name} holds no gate")
    return counts, problems


def compare_reference(path, measured):
    reference, problems = read_reference(path, shown(path))
    for gate in sorted(set(reference) - set(measured)):
        problems.append(f"{gate} is in the reference but not in the RTL")
    for gate in sorted(set(measured) - set(reference)):
        problems.append(f"{gate} is missing from the reference")
    for gate in sorted(set(measured) & set(reference)):
        (workload, idle), (workload_reference, idle_reference) = measured[gate], reference[gate]
        if (workload, idle) != (workload_reference, idle_reference):
            problems.append(f"{gate} differs from the reference, workload run {workload} edges (reference "
                            f"{workload_reference}), idle window {idle} edges (reference {idle_reference})")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--regs", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--window", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--rtl-sum", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--write-reference")
    args = parser.parse_args()

    window_start, window_end = args.window.split(":")
    problems = []

    # Read the gate list and both runs
    gates = read_gate_list(args.gates)
    workload_core, workload = read_counts(args.workload, "workload")
    regs_core, regs = read_counts(args.regs, "regs")
    print(f"gate_shares: {len(gates)} gates in the RTL, workload {workload_core['edges']} core_clk cycles, "
          f"idle window {regs_core['window_edges']} core_clk cycles")

    # Check that every gate was counted in both runs, and nothing else
    for run, counts in (("workload", workload), ("regs", regs)):
        missing = sorted(set(gates) - set(counts))
        extra = sorted(set(counts) - set(gates))
        if missing:
            problems.append(f"{run}: {len(missing)} gates not counted ({', '.join(missing[:4])})")
        if extra:
            problems.append(f"{run}: {len(extra)} counted gates are not in the RTL ({', '.join(extra[:4])})")
        for gate, values in counts.items():
            if values["pulses"] != values["enabled"]:
                problems.append(f"{run}: {gate} passed {values['pulses']} edges but found the enable high at "
                                f"{values['enabled']}")
            if values["pulses"] > values["edges"] or values["window_pulses"] > values["window_edges"]:
                problems.append(f"{run}: {gate} passed more edges than it received")
    if workload_core["edges"] == 0:
        problems.append("workload: no core_clk cycles")
    if regs_core["window_edges"] == 0:
        problems.append(f"regs: no core_clk cycles in the window {window_start} to {window_end} ns")
    for run, core, counts in (("workload", workload_core, workload), ("regs", regs_core, regs)):
        if core["pulses"] != core["enabled"]:
            problems.append(f"{run}: run_clk pulses differ from the idle enable")
        if "u_idle_gate" in counts and core["pulses"] != counts["u_idle_gate"]["pulses"]:
            problems.append(f"{run}: run_clk pulses {core['pulses']} times, u_idle_gate passes "
                            f"{counts['u_idle_gate']['pulses']} edges")

    # Check that every row of the gating scheme has its gates
    lanes = sum(1 for gate in gates if re.fullmatch(r"g_lane\[\d+\]\.u_clock_gate", gate))
    rows = defaultdict(list)
    labels = {}
    for gate in gates:
        key, label = row_of(gate)
        rows[key].append(gate)
        labels[key] = label
    for name in required_gates(max(lanes, 1)):
        key, label = row_of(name)
        if key not in rows:
            problems.append(f"no gate in the row {label} (such as {name})")

    # Trace the netlist's clock nets
    if args.netlist:
        loads, gate_cells, flops = clock_loads(args.netlist)
        netlist_gates = {name.rsplit(".", 1)[0]: name for name in gate_cells}
        if set(netlist_gates) != set(gates):
            difference = sorted(set(netlist_gates) ^ set(gates))
            problems.append(f"netlist and RTL gates differ in {len(difference)} ({', '.join(difference[:4])})")
        print(f"gate_shares: netlist has {len(gate_cells)} gates and {flops} flops")
    else:
        print("gate_shares: no netlist given, register counts skipped")

    if problems:
        for problem in problems:
            print(f"gate_shares: {problem}")
        raise Failure(f"{len(problems)} problems")

    # Gate table
    workload_cycles = workload_core["edges"]
    window_cycles = regs_core["window_edges"]
    if args.netlist:
        table = ["| Gate | Instances | Clock loads of each | Workload open | Idle window open |",
                 "| --- | --- | --- | ---: | ---: |"]
    else:
        table = ["| Gate | Instances | Workload open | Idle window open |", "| --- | --- | ---: | ---: |"]
    for key in sorted(rows):
        members = rows[key]
        cells = [labels[key], group_name(members)]
        if args.netlist:
            cells.append(register_text([loads[netlist_gates[gate]] for gate in members]))
        cells.append(share_text([percent(workload[gate]["pulses"], workload_cycles) for gate in members]))
        cells.append(share_text([percent(regs[gate]["window_pulses"], window_cycles) for gate in members]))
        table.append("| " + " | ".join(cells) + " |")

    # Clock table
    clock_text = []
    if args.netlist:
        idle_cell = netlist_gates["u_idle_gate"]
        clock_rows = ["| Clock | Flops | Macros | Gates |", "| --- | ---: | ---: | ---: |"]
        for label, source in (("core_clk, ungated", "core_clk"), ("run_clk, below the idle gate", idle_cell)):
            entry = loads[source]
            clock_rows.append(f"| {label} | {entry['flops']} | {len(entry['macros'])} | {len(entry['gates'])} |")
        for source in sorted(set(loads) - set(gate_cells) - {"core_clk"}):
            entry = loads[source]
            clock_rows.append(f"| {source} | {entry['flops']} | {len(entry['macros'])} | {len(entry['gates'])} |")
        clock_text = [
            f"The netlist holds {flops} flops and {sum(len(entry['macros']) for entry in loads.values())} SRAM "
            "macros. The table below gives the clock loads that sit directly on each clock.",
            "",
            *clock_rows,
            "",
        ]
        register_note = ("Register counts come from the synthesized netlist, traced from each gate's output through "
                         "buffers to the clock pins that it reaches before the next gate.")
    else:
        register_note = "This run had no synthesized netlist, so the table gives no register counts."

    # Gates open in the window
    window_open = [(gate, regs[gate]["window_pulses"]) for gate in gates if regs[gate]["window_pulses"] > 0]
    run_pulses = regs_core["window_pulses"]
    if window_open:
        opened = ["| Gate | Open cycles |", "| --- | ---: |"] + [f"| {gate} | {count} |" for gate, count in window_open]
    else:
        opened = ["No gate passes a clock edge in the idle window."]

    text = [
        "# Clock gate shares of release 2.1",
        "",
        f"Generated by {GENERATOR} from {args.sources}.",
        "",
        "A gate is open in a core_clk cycle when it passes that cycle's rising edge. Each share below is the "
        "number of open cycles divided by the core_clk cycles of the same span. The workload run "
        f"(+test=workload, +period_ns=0.8138) has {workload_cycles} core_clk cycles. The idle window of the regs "
        f"run (+test=regs, +period_ns=0.8138) covers the rising edges from {window_start} ns up to {window_end} ns, "
        f"{window_cycles} core_clk cycles in which the block holds no job. Groups of SRAM gates give the lowest and "
        f"the highest share of their members. {register_note}",
        "",
        *table,
        "",
        "## Clocks",
        "",
        f"In the idle window run_clk pulses in {run_pulses} of {window_cycles} core_clk cycles "
        f"({percent(run_pulses, window_cycles):.2f} %). Over the workload run it pulses in "
        f"{workload_core['pulses']} of {workload_cycles} ({percent(workload_core['pulses'], workload_cycles):.2f} %).",
        "",
        *clock_text,
        "## Gates open in the idle window",
        "",
        *opened,
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print("\n".join(text))

    # Refuse any edge in the idle window, since nothing behind the idle gate may be clocked without a job
    refused = [f"{gate} passes {count} edges in the idle window, where the block holds no job"
               for gate, count in window_open]
    if not window_open:
        print(f"gate_shares: no gate passes an edge in the idle window ({window_cycles} core_clk cycles)")

    # Compare the exact counts with the reference
    order = sorted(gates, key=lambda gate: (row_of(gate)[0], gate))
    measured = {gate: (workload[gate]["pulses"], regs[gate]["window_pulses"]) for gate in order}
    if args.reference:
        differences = compare_reference(args.reference, measured)
        if differences:
            refused += differences
        else:
            print(f"gate_shares: edge counts of all {len(measured)} gates match {shown(args.reference)}")

    if refused:
        for problem in refused:
            print(f"gate_shares: {problem}")
        raise Failure(f"{len(refused)} {'problem' if len(refused) == 1 else 'problems'} with the gated edges")

    # Write the reference
    if args.write_reference:
        width = max(len(gate) for gate in order)
        lines = [f"# Generated by {GENERATOR} from the RTL in {args.rtl} (its *.sv files in name order have sha256 "
                 f"{args.rtl_sum})",
                 f"# Edges passed by each clock gate in the workload run and in the idle window {window_start} to "
                 f"{window_end} ns of the regs run, both at +period_ns=0.8138"]
        lines += [f"{gate:<{width}}  {counts[0]:>6}  {counts[1]:>6}" for gate, counts in measured.items()]
        with open(args.write_reference, "w") as reference:
            reference.write("\n".join(lines) + "\n")
        print(f"gate_shares: wrote {len(measured)} gates to {shown(args.write_reference)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"gate_shares: {failure}")
        sys.exit(1)
    except (OSError, KeyError, ValueError) as error:
        print(f"gate_shares: {error!r}")
        sys.exit(1)
