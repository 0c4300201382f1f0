#!/usr/bin/env python3
# Clock latency and port arcs of hand-off views

import argparse
import os
import re
import sys

from compare_views import liberty_arcs

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "reg_clk"]

# Port groups, their arcs and the clock that they are timed against
PORT_GROUPS = [
    ("fft_data", r"fft_data\[\d+\]", ["setup_rising", "hold_rising"], "core_clk"),
    ("fft_valid", r"fft_valid", ["setup_rising", "hold_rising"], "core_clk"),
    ("dec_ready", r"dec_ready", ["setup_rising", "hold_rising"], "core_clk"),
    ("fft_ready", r"fft_ready", ["rising_edge"], "core_clk"),
    ("dec_data, dec_valid", r"dec_data\[\d+\]|dec_valid", ["rising_edge"], "core_clk"),
    ("reg_req", r"reg_req", ["setup_rising", "hold_rising"], "reg_clk"),
    ("reg_ack, reg_rdata", r"reg_ack|reg_rdata\[\d+\]", ["rising_edge"], "reg_clk"),
]
CONSTRAINT_TABLES = ["rise_constraint", "fall_constraint"]
DELAY_TABLES = ["cell_rise", "cell_fall"]


# Scale of the library's time unit to ps
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}


# First table point of each arc, in ps
def first_points(arcs, pin, related, kind, tables, scale):
    points = []
    for table in tables:
        values = arcs.get((pin, related, kind, table))
        if values:
            points.append(values[0] * scale)
    return points


def summary(folder):
    lines = []
    for corner in CORNERS:
        path = os.path.join(folder, "pdcch_%s.lib" % corner)
        if not os.path.isfile(path):
            raise ValueError("%s: no such view" % path)
        arcs = liberty_arcs(path)
        with open(path) as channel:
            time_unit = re.search(r'time_unit\s*:\s*"([^"]+)"', channel.read())
        if not time_unit or time_unit.group(1) not in TIME_UNITS:
            unit = time_unit.group(1) if time_unit else "missing"
            raise ValueError("%s: time unit %s, not 1ps or 1ns" % (path, unit))
        scale = TIME_UNITS[time_unit.group(1)]

        # Latency of each clock pin, rising edge (the clock tree arcs have no related pin)
        for clock in CLOCKS:
            low = first_points(arcs, clock, "-", "min_clock_tree_path", ["cell_rise"], scale)
            high = first_points(arcs, clock, "-", "max_clock_tree_path", ["cell_rise"], scale)
            if not low or not high:
                raise ValueError("%s: no clock tree path arcs on %s" % (path, clock))
            lines.append("latency %s %s min %.1f max %.1f ps" % (corner, clock, low[0], high[0]))

        # Worst pin of each port group
        pins = sorted({key[0] for key in arcs if len(key) == 4})
        for name, pattern, kinds, clock in PORT_GROUPS:
            members = [pin for pin in pins if re.fullmatch(pattern, pin)]
            if not members:
                raise ValueError("%s: no pin of group %s" % (path, name))
            for kind in kinds:
                tables = DELAY_TABLES if kind == "rising_edge" else CONSTRAINT_TABLES
                worst = None
                for pin in members:
                    points = first_points(arcs, pin, clock, kind, tables, scale)
                    if points and (worst is None or max(points) > worst[0]):
                        worst = (max(points), pin)
                if worst is None:
                    raise ValueError("%s: no %s arc on group %s" % (path, kind, name))
                lines.append("arc %s %s %s %.1f ps at %s" % (corner, name, kind, worst[0], worst[1]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock latency and worst port arcs of a release's Liberty views")
    parser.add_argument("views", help="folder of the hand-off views")
    args = parser.parse_args()
    try:
        lines = summary(args.views)
    except (OSError, ValueError) as error:
        print("FAIL liberty_summary: %s" % error)
        return 1
    for line in lines:
        print(line)
    print("liberty_summary: %d figures from %s" % (len(lines), args.views))
    return 0


if __name__ == "__main__":
    sys.exit(main())
