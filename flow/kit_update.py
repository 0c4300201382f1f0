#!/usr/bin/env python3
# Kit update after freeze

import argparse
import gzip
import os
import re
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Capacitance factors by routing layer; vias and M8 to M10 keep the kit's values
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The kit routes signals on M2 to M7 and clocks on M4 to M7
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[A-Za-z]*$")


class KitError(Exception):
    pass


def log(message):
    print(f"kit_update: {message}", flush=True)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# Search once for each keyword, since a pattern that opens with a literal is found fast in 0.5 GB of tables
LIBERTY_KEYS = {
    key: re.compile(key + r"\s*(?:\(\s*\"?(?P<group>[^\")\s]+)|:\s*\"?(?P<value>[^\";]*))")
    for key in ("cell", "pin", "direction", "function")
}


def read_liberty(path, with_pins):
    opener = gzip.open if path.name.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
    except (OSError, EOFError, zlib.error) as error:
        raise KitError(f"cannot read Liberty {path}: {error}")

    # Keep whole words only, so that test_cell, pg_pin, related_pin and power_down_function drop out
    statements = []
    for key in ("cell", "pin", "direction", "function") if with_pins else ("cell",):
        for match in LIBERTY_KEYS[key].finditer(text):
            before = text[match.start() - 1] if match.start() else " "
            if before.isalnum() or before in "_.":
                continue
            grouped = key in ("cell", "pin")
            value = match.group("group") if grouped else match.group("value")
            if value is None:
                continue
            statements.append((match.start(), key, value))
    statements.sort()

    # Walk the cell, pin, direction and function statements in file order
    cells = {}
    cell = None
    pin = None
    for _, key, value in statements:
        if key == "cell":
            cell = cells.setdefault(value, {})
            pin = None
        elif key == "pin":
            if cell is None:
                raise KitError(f"{path}: pin {value} outside a cell")
            pin = cell.setdefault(value, {})
        elif pin is not None:
            pin[key] = value.strip()
    if not cells:
        raise KitError(f"{path}: no cells found")
    return cells


class FunctionParser:
    """Liberty function strings as truth tables over a fixed list of inputs."""

    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])\b|(?P<op>[!'()*&+|^]))")

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = inputs
        self.mask = (1 << (1 << len(inputs))) - 1
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = self.TOKEN.match(text, position)
            if not match or match.end() == position:
                raise KitError(f"cannot parse function \"{text}\" at \"{text[position:]}\"")
            self.tokens.append(match)
            position = match.end()
        self.index = 0
        self.support = set()

    def variable(self, name):
        if name not in self.inputs:
            raise KeyError(name)
        self.support.add(name)
        bit = self.inputs.index(name)
        table = 0
        for point in range(1 << len(self.inputs)):
            if point >> bit & 1:
                table |= 1 << point
        return table

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take_op(self, ops):
        token = self.peek()
        if token is not None and token.group("op") is not None and token.group("op") in ops:
            self.index += 1
            return True
        return False

    def parse(self):
        table = self.parse_or()
        if self.peek() is not None:
            raise KitError(f"cannot parse function \"{self.text}\": trailing text")
        return table

    def parse_or(self):
        table = self.parse_and()
        while self.take_op("+|"):
            table |= self.parse_and()
        return table

    def parse_and(self):
        table = self.parse_xor()
        while True:
            if self.take_op("*&"):
                table &= self.parse_xor()
                continue
            # Liberty also reads two operands side by side as a product
            token = self.peek()
            if token is not None and (token.group("name") or token.group("const") or token.group("op") in ("!", "(")):
                table &= self.parse_xor()
                continue
            return table

    def parse_xor(self):
        table = self.parse_unary()
        while self.take_op("^"):
            table ^= self.parse_unary()
        return table

    def parse_unary(self):
        if self.take_op("!"):
            return self.mask ^ self.parse_unary()
        token = self.peek()
        if token is None:
            raise KitError(f"cannot parse function \"{self.text}\": ends early")
        self.index += 1
        if token.group("name"):
            table = self.variable(token.group("name"))
        elif token.group("const"):
            table = self.mask if token.group("const") == "1" else 0
        elif token.group("op") == "(":
            table = self.parse_or()
            if not self.take_op(")"):
                raise KitError(f"cannot parse function \"{self.text}\": unbalanced parentheses")
        else:
            raise KitError(f"cannot parse function \"{self.text}\": unexpected \"{token.group('op')}\"")
        while self.take_op("'"):
            table ^= self.mask
        return table


def read_once_groups(table, count):
    """Input groups of a positive function that is an OR of ANDs with each input in exactly one AND, else None."""
    true = lambda point: table >> point & 1
    for point in range(1 << count):
        if true(point):
            for bit in range(count):
                if not true(point | 1 << bit):
                    return None
    minimal = []
    for point in range(1 << count):
        if true(point) and all(not true(point & ~(1 << bit)) for bit in range(count) if point >> bit & 1):
            minimal.append(point)
    union = 0
    for point in minimal:
        if point & union:
            return None
        union |= point
    if union != (1 << count) - 1:
        return None
    return sorted(bin(point).count("1") for point in minimal)


def and_or_invert_kind(function, inputs):
    """AOI or OAI for a read-once inverted two-level function of all four inputs, else None.

    The output must be the complement of an OR of ANDs (AOI) or of an AND of ORs (OAI) in which every input appears
    exactly once, with at least two groups and at least one group of two inputs or more. This takes in AOI22,
    AOI211, AOI31 and their OAI duals, and leaves out NAND4 and NOR4 (one level) and the A2O1A1I compound gate
    (its inverted function repeats an input in any two-level form).
    """
    parser = FunctionParser(function, inputs)
    try:
        table = parser.parse()
    except KeyError:
        return None
    count = len(inputs)
    if count != 4 or parser.support != set(inputs):
        return None
    mask = (1 << (1 << count)) - 1
    inverted = table ^ mask
    for kind, positive in (("AOI", inverted), ("OAI", dual(inverted, count))):
        groups = read_once_groups(positive, count)
        if groups and len(groups) >= 2 and max(groups) >= 2:
            return kind
    return None


def inverting(function, inputs):
    """True when the output is high with every input low, as in NAND, NOR and the inverting compound gates."""
    try:
        return bool(FunctionParser(function, inputs).parse() & 1)
    except KeyError:
        return False


def dual(table, count):
    """The dual function, NOT f(NOT x), which turns an AND of ORs into an OR of ANDs."""
    full = (1 << count) - 1
    result = 0
    for point in range(1 << count):
        if not table >> (point ^ full) & 1:
            result |= 1 << point
    return result


def ban_cells(kit):
    lib_dir = kit / "lib" / "NLDM"
    paths = sorted(list(lib_dir.glob("*.lib")) + list(lib_dir.glob("*.lib.gz")))
    if not paths:
        raise KitError(f"no Liberty files in {lib_dir}")
    log(f"reading {len(paths)} Liberty files from {lib_dir}")

    # Gather every cell name, and the output functions of the SLVT cells
    names = set()
    slvt = {}
    for path in paths:
        for name, pins in read_liberty(path, "_SLVT_" in path.name).items():
            names.add(name)
            match = CELL_NAME.match(name)
            if match and match.group("flavour") == "SL":
                slvt.setdefault(name, pins)
    if not slvt:
        raise KitError(f"no SLVT cells in the Liberty files of {lib_dir}")

    # Rule a: drive strength with a fractional part, read from the name's drive suffix
    fractional = set()
    other = 0
    for name in names:
        match = CELL_NAME.match(name)
        if not match:
            other += 1
            continue
        drive = DRIVE.search(match.group("base"))
        if not drive or (drive.group("whole") == "" and drive.group("fraction") is None):
            raise KitError(f"cell {name} has no drive strength in its name")
        if drive.group("fraction") is not None:
            fractional.add(name)
    log(f"{len(names)} cells in the Liberty, {other} of them memory macros outside the standard-cell naming")

    # Rule b: SLVT cells whose output is a four-input AOI or OAI function
    and_or_invert = {}
    left_out = []
    for name, pins in slvt.items():
        inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
        outputs = [attributes for attributes in pins.values()
                   if attributes.get("direction") == "output" and "function" in attributes]
        if len(outputs) != 1:
            continue
        kind = and_or_invert_kind(outputs[0]["function"], inputs)
        if kind:
            and_or_invert[name] = kind
        elif len(inputs) == 4 and inverting(outputs[0]["function"], inputs):
            left_out.append(name)

    log(f"rule a, fractional drive of every flavour: {len(fractional)} cells")
    log(f"rule b, SLVT four-input AOI and OAI: {len(and_or_invert)} cells")
    for kind in ("AOI", "OAI"):
        found = sorted(name for name, found_kind in and_or_invert.items() if found_kind == kind)
        log(f"  {kind}: {' '.join(name.replace('_ASAP7_75t_SL', '') for name in found)}")
    log(f"  other four-input inverting SLVT cells, not AOI or OAI: "
        f"{' '.join(sorted(name.replace('_ASAP7_75t_SL', '') for name in left_out))}")
    both = fractional & set(and_or_invert)
    banned = sorted(fractional | set(and_or_invert))
    log(f"banned: {len(banned)} cells ({len(both)} under both rules)")
    return banned, fractional, and_or_invert


# ---------------------------------------------------------------------------
# setRC.tcl
# ---------------------------------------------------------------------------

LAYER_RC = re.compile(r"^(?P<head>\s*set_layer_rc\s+-layer\s+M(?P<metal>\d+)\s+-resistance\s+\S+\s+-capacitance\s+)"
                      r"(?P<cap>\S+)(?P<tail>\s*)$")
WIRE_RC = re.compile(r"^(?P<head>\s*set_wire_rc\s+-(?P<kind>signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)"
                     r"(?P<cap>\S+)(?P<tail>\s*)$")


def scale_set_rc(path):
    if not path.is_file():
        raise KitError(f"kit file {path} not found")
    lines = path.read_text().splitlines()
    layer_caps = {}
    for line in lines:
        match = LAYER_RC.match(line)
        if match:
            layer_caps[int(match.group("metal"))] = float(match.group("cap"))
    missing = [f"M{metal}" for metal in CAP_FACTORS if metal not in layer_caps]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {' '.join(missing)}")

    # The averaged wire values move with the layers that they stand for, weighted by each layer's capacitance
    def weighted(metals):
        before = sum(layer_caps[metal] for metal in metals)
        return sum(layer_caps[metal] * CAP_FACTORS[metal] for metal in metals) / before

    wire_factors = {"signal": weighted(SIGNAL_LAYERS), "clock": weighted(CLOCK_LAYERS)}

    output = [
        "# ASAP7 setRC.tcl with the kit update's wire capacitance, written by flow/kit_update.py",
        "# Layer capacitance is scaled by 1.10 on M1 to M3 and by 1.06 on M4 to M7; resistance and vias are unchanged.",
        f"# set_wire_rc -signal is scaled by {wire_factors['signal']:.4f}, the capacitance-weighted mean factor of its "
        "routing layers M2 to M7,",
        f"# and set_wire_rc -clock by {wire_factors['clock']:.4f}, that of the clock layers M4 to M7.",
    ]
    seen_wire = set()
    for line in lines:
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and int(layer.group("metal")) in CAP_FACTORS:
            metal = int(layer.group("metal"))
            before = float(layer.group("cap"))
            after = before * CAP_FACTORS[metal]
            log(f"setRC M{metal}: capacitance {before:.5E} -> {after:.5E} (x{CAP_FACTORS[metal]:.2f})")
            output.append(f"{layer.group('head')}{after:.5E}{layer.group('tail')}")
        elif wire:
            kind = wire.group("kind")
            before = float(wire.group("cap"))
            after = before * wire_factors[kind]
            seen_wire.add(kind)
            log(f"setRC {kind} wire: capacitance {before:.5E} -> {after:.5E} (x{wire_factors[kind]:.4f})")
            output.append(f"{wire.group('head')}{after:.5E}{wire.group('tail')}")
        elif re.match(r"^\s*set_wire_rc\b", line) or re.match(r"^\s*set_layer_rc\s+-layer\s+M[1-7]\b", line):
            raise KitError(f"{path}: cannot parse \"{line}\"")
        else:
            output.append(line)
    if seen_wire != {"signal", "clock"}:
        raise KitError(f"{path}: set_wire_rc -signal and -clock lines not both found")
    return "\n".join(output) + "\n"


# ---------------------------------------------------------------------------
# OpenRCX rules
# ---------------------------------------------------------------------------

# A DIST row holds the spacing, the coupling capacitance, the fringe capacitance and the resistance per unit
# length. In RESOVER sections the first two columns are both spacings and the last one is the resistance, so those
# rows are kept. Every capacitance of a "Metal N" section, OVER, UNDER, DIAGUNDER and OVER a UNDER b alike, is
# the capacitance of a metal N wire, so it is scaled by metal N's factor whatever the layer on the other side.
SECTION = re.compile(r"^Metal\s+(?P<metal>\d+)\s+(?P<kind>RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)"
                     r"(\s+\d+(\s+UNDER\s+\d+)?)?\s*$")
DIST = re.compile(r"^DIST\s+count\s+(?P<count>\d+)\s+width\s+(?P<width>\S+)\s*$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(?P<dist>{NUMBER})\s+(?P<coupling>{NUMBER})\s+(?P<fringe>{NUMBER})\s+(?P<res>{NUMBER})\s*$")
KEPT = [
    re.compile(r"^\s*$"),
    re.compile(r"^Extraction Rules for OpenRCX\s*$"),
    re.compile(r"^DIAGMODEL (ON|OFF)\s*$"),
    re.compile(r"^LayerCount \d+\s*$"),
    re.compile(r"^DensityRate(\s+\S+)+\s*$"),
    re.compile(r"^DensityModel \d+\s*$"),
    re.compile(r"^END DensityModel \d+\s*$"),
    re.compile(rf"^WIDTH Table \d+ entries:(\s+{NUMBER})*\s*$"),
    re.compile(r"^END DIST\s*$"),
]


def scale_rules(path):
    if not path.is_file():
        raise KitError(f"kit file {path} not found")
    output = []
    metal = None
    kind = None
    rows_left = None
    totals = {metal: [0.0, 0.0, 0] for metal in CAP_FACTORS}
    resistance_rows = {metal: 0 for metal in CAP_FACTORS}
    sample = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        section = SECTION.match(line)
        dist = DIST.match(line)
        row = ROW.match(line)
        if rows_left:
            if not row:
                raise KitError(f"{where}: expected a DIST row, found \"{line}\"")
            rows_left -= 1
            if metal in CAP_FACTORS:
                resistance_rows[metal] += 1
            if metal in CAP_FACTORS and kind != "RESOVER":
                factor = CAP_FACTORS[metal]
                values = [float(row.group("coupling")), float(row.group("fringe"))]
                scaled = [format_value(value * factor) for value in values]
                totals[metal][0] += sum(values)
                totals[metal][1] += sum(value * factor for value in values)
                totals[metal][2] += 1
                if metal not in sample and kind == "OVER" and values[1] > 0:
                    sample[metal] = (line.strip(), values[1], values[1] * factor)
                line = f"{row.group('dist')} {scaled[0]} {scaled[1]} {row.group('res')}"
            output.append(line)
        elif section:
            metal = int(section.group("metal"))
            kind = section.group("kind")
            output.append(line)
        elif dist:
            if metal is None:
                raise KitError(f"{where}: DIST table outside a Metal section")
            rows_left = int(dist.group("count"))
            output.append(line)
        elif any(pattern.match(line) for pattern in KEPT):
            if line.startswith("END DIST") and rows_left:
                raise KitError(f"{where}: DIST table ends early")
            output.append(line)
        else:
            raise KitError(f"{where}: cannot parse \"{line}\"")
    if rows_left:
        raise KitError(f"{path}: the last DIST table ends early")

    missing = [f"M{metal}" for metal, total in totals.items() if total[2] == 0 or resistance_rows[metal] == 0]
    if missing:
        raise KitError(f"{path}: no capacitance rows for {' '.join(missing)}")
    for metal, (before, after, rows) in totals.items():
        log(f"rules M{metal}: {rows} rows, coupling and fringe sum {before:.6g} -> {after:.6g} "
            f"(mean x{after / before:.4f})")
        if metal in sample:
            text, first, second = sample[metal]
            log(f"rules M{metal}: first OVER fringe {first:.6g} -> {second:.6g} (row \"{text}\")")
    return "\n".join(output) + "\n"


def format_value(value):
    return "0" if value == 0 else f"{value:.6g}"


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def read_dont_use(path):
    if not path.is_file():
        raise KitError(f"dont-use list {path} not found")
    entries = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            entries.append(line)
    if not entries:
        raise KitError(f"dont-use list {path} has no entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to a copy of the ASAP7 kit views.")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--kit", type=Path, default=Path(flow_home) / "platforms" / "asap7" if flow_home else None,
                        help="installed ASAP7 kit folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--dont-use", type=Path, default=ROOT / "flow" / "dont_use.txt",
                        help="the project's dont-use list")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "kit", help="output folder")
    args = parser.parse_args()

    try:
        if args.kit is None:
            raise KitError("no kit folder: set FLOW_HOME or give --kit")
        if not args.kit.is_dir():
            raise KitError(f"kit folder {args.kit} not found")
        log(f"kit {args.kit}, output {args.out}")

        # Build every output in memory, so that a refused input leaves no partial kit
        set_rc = scale_set_rc(args.kit / "setRC.tcl")
        rules = scale_rules(args.kit / "rcx_patterns.rules")
        banned, fractional, and_or_invert = ban_cells(args.kit)
        entries = read_dont_use(args.dont_use)
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        return 1

    banned_text = [
        "# Cells banned by the kit update, generated by flow/kit_update.py from the kit's Liberty",
        f"# {len(fractional)} of fractional drive, {len(and_or_invert)} SLVT four-input AOI or OAI",
    ] + banned
    merged = list(dict.fromkeys(entries + banned))
    dont_use_text = [
        "# Generated by flow/kit_update.py: the project's flow/dont_use.txt and the cells banned by the kit update",
    ] + merged

    # Replace a file only when its content changes, and then by rename, since flows running beside this one read it
    args.out.mkdir(parents=True, exist_ok=True)
    outputs = {
        "banned.txt": "\n".join(banned_text) + "\n",
        "dont_use.txt": "\n".join(dont_use_text) + "\n",
        "setRC.tcl": set_rc,
        "rcx_patterns.rules": rules,
    }
    for name, text in outputs.items():
        path = args.out / name
        if path.exists() and path.read_text() == text:
            continue
        scratch = args.out / f".{name}.{os.getpid()}"
        scratch.write_text(text)
        os.replace(scratch, path)
    log(f"dont_use.txt: {len(entries)} entries of {args.dont_use.name} and {len(merged) - len(entries)} more")
    log(f"wrote banned.txt, dont_use.txt, setRC.tcl and rcx_patterns.rules in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
