# ------------------------------------------------------------------
# power_breakdown.py    Virus power by group, unit and clock level
# ------------------------------------------------------------------
#
#     python3 scripts/power_breakdown.py INSTANCES ACTIVITY SPEF REPORT

import json
import re
import os
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01
HELD_CYCLES = 100
CLOCK_PAD = ("u_pad_clk", "p2c")
LEAF_BUCKETS = 8

UNITS = (
    ("Front-end capture",       r"u_core\.u_fe_capture\."),
    ("Capture writer",          r"u_core\.u_capture_writer\."),
    ("Sample store",            r"u_core\.u_sample_store\."),
    ("Replay",                  r"u_core\.u_replay\."),
    ("Carrier NCO",             r"u_core\.u_carrier_nco\."),
    ("Delay line",              r"u_core\.u_delay_line\."),
    ("Code generator",          r"u_core\.g_bank\[\d\]\.u_gold_code\."),
    ("Tap bank",                r"u_core\.g_bank\[\d\]\.u_tap_bank\."),
    ("Coherent accumulator",    r"u_core\.g_bank\[\d\]\.u_coherent_acc\."),
    ("Noncoherent accumulator", r"u_core\.g_bank\[\d\]\.u_noncoherent_acc\."),
    ("Peak sort",               r"u_core\.g_bank\[\d\]\.u_peak_sort\."),
    ("Pass sequencer",          r"u_core\.u_pass_sequencer\."),
    ("SPI target",              r"u_core\.u_spi_target\."),
    ("Registers",               r"u_core\.u_reg_file\."),
    ("Memory BIST",             r"u_core\.u_mbist_ctrl\.|u_core\..*\.u_collar\."),
    ("Clocks and resets",       r"u_core\.u_clock_reset\."),
)
UNIT_ORDER = [unit for unit, _ in UNITS]
CLOCK_ROW = "Clock network"
PAD_ROW = "Pads"
LOOSE_ROW = "Unattributed"
FILL_ROW = "Fill and antenna cells"

GROUPS = (
    ("pads",          r"sg13g2_(IOPad\w+|Filler\d+|Corner)"),
    ("macros",        r"RM_IHPSG13_\w+"),
    ("registers",     r"sg13g2_(s?df\w+|dl[hl]\w*)"),
    ("combinational", r"sg13g2_(inv|buf|nand\d|nor\d|and\d|or\d|xor\d|xnor\d|a\d+oi|a\d+o|o\d+ai|o\d+a"
                      r"|mux\d|dlygate\w+|tiehi|tielo|slgcp|lgcp|ebufn|einvn)\w*"),
    ("physical",      r"sg13g2_(fill|decap|antennanp)\w*"),
)
GROUP_ROWS = (
    ("clock network", "clock_power_mw"),
    ("registers",     "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros",        "macro_power_mw"),
    ("pads",          "pad_power_mw"),
    ("physical",      None),
)

# Clock cells and the input that carries the clock through them
CLOCK_INPUTS = (
    (r"sg13g2_buf_\d+",   ("A",)),
    (r"sg13g2_inv_\d+",   ("A",)),
    (r"sg13g2_slgcp_\d+", ("CLK",)),
    (r"sg13g2_mux2_\d+",  ("A0", "A1")),
)

PORT_ENABLES = ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN")
ENABLES = PORT_ENABLES + ("A_BIST_EN", "B_BIST_EN")

errors = []


def fail(reason):
    print(f"ERROR: {reason}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def error(reason):
    if len(errors) < 20:
        print(f"ERROR: {reason}")
    errors.append(reason)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as problem:
        fail(f"cannot read {path}: {problem}")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    seen_header = False
    for number, line in enumerate(read_lines(path), start=1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not seen_header:
            if fields != header:
                fail(f"{path} line {number} is not the header {' '.join(header)}")
            seen_header = True
            continue
        if len(fields) != len(header):
            error(f"{path} line {number}: {len(fields)} fields, {len(header)} expected: {line[:60]}")
            continue
        try:
            total = float(fields[5])
        except ValueError:
            error(f"{path} line {number}: total_w is not a number: {fields[5]!r}")
            continue
        instances[fields[0]] = (fields[1], total * 1e3)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        found = pattern.match(line)
        try:
            activity[plain(found[1])] = (float(found[2]), float(found[3]))
        except (TypeError, ValueError):
            error(f"{path} line {number}: cannot read {line[:80]}")
    if "clk" not in activity:
        fail(f"{path} holds no activity for the clk port")
    return activity


def read_spef(path):
    names = {}
    nets = {}
    current = None
    section = None
    for number, line in enumerate(read_lines(path), start=1):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) < 2:
                error(f"{path} line {number}: net without a name")
                continue
            current = plain(names.get(fields[1], fields[1]))
            nets[current] = []
            section = None
            continue
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if section == "map":
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip()
            elif line.strip():
                section = None
            continue
        if section == "conn":
            if line.startswith("*I "):
                fields = line.split()
                if len(fields) < 3 or ":" not in fields[1]:
                    error(f"{path} line {number}: cannot read {line[:80]}")
                    continue
                instance, pin = fields[1].rsplit(":", 1)
                nets[current].append((plain(names.get(instance, instance)), pin, fields[2]))
            elif line.startswith("*P "):
                continue
            elif line.strip():
                section = None
    if not nets:
        fail(f"{path} holds no nets")
    return nets


# The grade's run counts its macro access at its own clock
MACRO_SETTINGS = Path(os.environ.get(
    "POWER_MACROS", Path(__file__).resolve().parent.parent / "signoff" / "macro_access.toml"))


def read_macro_settings():
    try:
        with open(MACRO_SETTINGS, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, ValueError) as problem:
        fail(f"cannot read {MACRO_SETTINGS}: {problem}")
    settings = power.get("macro_mw", {})
    if not settings:
        fail(f"{MACRO_SETTINGS} holds no power.macro_mw setting")
    return {cell: float(mw) for cell, mw in settings.items()}


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as problem:
        fail(f"cannot read {path}: {problem}")
    if "power_mw" not in figures:
        fail(f"{path} holds no power_mw figure")
    return figures


# ------------------------------------------------------------------
# Netlist from the parasitics' connections
# ------------------------------------------------------------------

def build_netlist(nets, instances):
    outputs = defaultdict(list)
    loads = defaultdict(list)
    unknown = set()
    for net, connections in nets.items():
        drivers = [instance for instance, _, direction in connections if direction == "O"]
        for instance, pin, direction in connections:
            if instance not in instances:
                unknown.add(instance)
            if direction == "O":
                outputs[instance].append(net)
            else:
                for driver in drivers:
                    if driver != instance:
                        loads[driver].append((instance, pin))
    for instance in sorted(unknown)[:5]:
        error(f"{instance} is in the parasitics but not in the power table")
    if len(unknown) > 5:
        error(f"{len(unknown) - 5} more instances of the parasitics are not in the power table")
    return outputs, loads


def group_of(cell):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, cell):
            return group
    return None


def clock_input(cell, pin):
    for pattern, pins in CLOCK_INPUTS:
        if re.fullmatch(pattern, cell):
            return pin in pins
    return False


# The tree starts at the clk pad's core side, which release 1.1 buffers
# before the net clk_core.
def clock_root(nets):
    for net, pins in nets.items():
        if (CLOCK_PAD[0], CLOCK_PAD[1], "O") in pins:
            return net
    fail(f"no net is driven by {CLOCK_PAD[0]}/{CLOCK_PAD[1]} in the parasitics")


def walk_clock(nets, outputs, instances):
    root = clock_root(nets)
    levels = {}
    frontier = [root]
    level = 0
    while frontier:
        level += 1
        reached = []
        for net in frontier:
            for instance, pin, direction in nets[net]:
                if direction == "O" or instance in levels or instance not in instances:
                    continue
                if clock_input(instances[instance][0], pin):
                    levels[instance] = level
                    reached.extend(outputs[instance])
        frontier = reached
    if not levels:
        fail(f"no clock cell is driven from {root}")
    return levels


def unit_of(instance):
    for unit, pattern in UNITS:
        if re.match(pattern, instance):
            return unit
    return None


# A cell without a unit in its name takes the unit that most of its
# loads belong to, following unnamed loads forward to named ones.
def attribute(instances, levels, groups, loads):
    owner = {}
    for instance in instances:
        if instance in levels:
            owner[instance] = CLOCK_ROW
        elif groups[instance] == "pads":
            owner[instance] = PAD_ROW
        elif groups[instance] == "physical":
            owner[instance] = FILL_ROW
        else:
            owner[instance] = unit_of(instance)
    resolved = {}
    visiting = set()
    split = set()

    def resolve(instance):
        if owner[instance] is not None:
            return owner[instance] if owner[instance] in UNIT_ORDER else None
        if instance in resolved:
            return resolved[instance]
        if instance in visiting:
            return None
        visiting.add(instance)
        votes = Counter()
        for load, _ in loads[instance]:
            unit = resolve(load)
            if unit is not None:
                votes[unit] += 1
        visiting.discard(instance)
        if len(votes) > 1:
            split.add(instance)
        best = None
        if votes:
            best = max(votes, key=lambda unit: (votes[unit], -UNIT_ORDER.index(unit)))
        resolved[instance] = best
        return best

    sys.setrecursionlimit(10000)
    by_loads = {}
    for instance in instances:
        if owner[instance] is None:
            by_loads[instance] = resolve(instance) or LOOSE_ROW
    for instance, unit in by_loads.items():
        owner[instance] = unit
    return owner, by_loads, split


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def print_table(title, columns, rows):
    widths = [max(len(str(column)), *(len(str(row[index])) for row in rows)) for index, column in enumerate(columns)]
    print()
    print(title)
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(column).ljust(width) if index == 0 else str(column).rjust(width)
                    for index, (column, width) in enumerate(zip(columns, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(line)


def main():
    if len(sys.argv) != 5:
        fail("usage: power_breakdown.py INSTANCES ACTIVITY SPEF REPORT")
    table_path, activity_path, spef_path, report_path = sys.argv[1:]

    instances = read_instances(table_path)
    activity = read_activity(activity_path)
    nets = read_spef(spef_path)
    figures = read_report(report_path)
    outputs, loads = build_netlist(nets, instances)

    groups = {}
    for instance, (cell, _) in instances.items():
        groups[instance] = group_of(cell)
        if groups[instance] is None:
            error(f"{instance} ({cell}) fits no group")

    levels = walk_clock(nets, outputs, instances)
    for instance in levels:
        groups[instance] = "clock network"

    power = {instance: mw for instance, (_, mw) in instances.items()}
    cell_of = {instance: cell for instance, (cell, _) in instances.items()}

    # Sign-off adds the configured macro access power to each instance
    # of a kind after its table is written, so it is added here alike.
    settings = read_macro_settings()
    added = 0.0
    for instance, cell in cell_of.items():
        if cell in settings:
            power[instance] += settings[cell]
            added += settings[cell]
    print(f"macro access settings add {added:.3f} mW ({MACRO_SETTINGS})")
    total = sum(power.values())
    clock_cycles = activity["clk"][0] / 2

    # ------------------------------------------------------------------
    # By group
    # ------------------------------------------------------------------

    rows = []
    for group, key in GROUP_ROWS:
        members = [instance for instance in instances if groups[instance] == group]
        mw = sum(power[instance] for instance in members)
        reference = figures.get(key) if key else None
        if key and reference is None:
            error(f"{report_path} holds no {key} figure")
        if reference is not None and abs(mw - reference) > TOLERANCE_MW:
            error(f"{group} sums to {mw:.3f} mW, and sign-off's {key} is {reference:.3f} mW")
        rows.append((group, len(members), f"{mw:.3f}", f"{100 * mw / total:.1f}",
                     "" if reference is None else f"{reference:.3f}"))
    rows.append(("total", len(instances), f"{total:.3f}", "100.0", f"{figures['power_mw']:.3f}"))
    print_table("Power by group (mW)", ("Group", "Cells", "mW", "%", "Sign-off"), rows)
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        error(f"the instances sum to {total:.3f} mW, and sign-off's power_mw is {figures['power_mw']:.3f} mW")

    # ------------------------------------------------------------------
    # By unit
    # ------------------------------------------------------------------

    owner, by_loads, split = attribute(instances, levels, groups, loads)
    sums = defaultdict(Counter)
    for instance, unit in owner.items():
        kind = {"registers": "registers", "macros": "macros"}.get(groups[instance], "logic")
        sums[unit][kind] += power[instance]
        if kind == "registers":
            sums[unit]["count"] += 1
    rows = []
    unit_total = 0.0
    for unit in UNIT_ORDER + [CLOCK_ROW, PAD_ROW, LOOSE_ROW]:
        row = sums[unit]
        mw = row["registers"] + row["logic"] + row["macros"]
        unit_total += mw
        rows.append((unit, int(row["count"]), f"{row['registers']:.3f}", f"{row['logic']:.3f}",
                     f"{row['macros']:.3f}", f"{mw:.3f}", f"{100 * mw / total:.1f}"))
    rows.append(("total", sum(int(sums[unit]["count"]) for unit in sums), "", "", "", f"{unit_total:.3f}", "100.0"))
    print_table("Power by unit (mW)", ("Unit", "Flops", "Flops mW", "Logic mW", "Macros mW", "mW", "%"), rows)
    if abs(unit_total + sum(sums[FILL_ROW].values()) - total) > TOLERANCE_MW:
        error(f"the units sum to {unit_total:.3f} mW against {total:.3f} mW")

    origins = defaultdict(Counter)
    for instance, unit in by_loads.items():
        origin = re.sub(r"\d+", "N", instance)
        origins[origin]["cells"] += 1
        origins[origin]["mw"] += power[instance]
        if instance in split:
            origins[origin]["split"] += 1
            origins[origin]["split_mw"] += power[instance]
        if unit == LOOSE_ROW:
            origins[origin]["loose"] += 1
            origins[origin]["loose_mw"] += power[instance]
    rows = [(origin, int(row["cells"]), f"{row['mw']:.3f}", int(row["split"]), f"{row['split_mw']:.3f}",
             int(row["loose"]), f"{row['loose_mw']:.3f}")
            for origin, row in sorted(origins.items(), key=lambda item: -item[1]["mw"])]
    print_table("Cells without a unit in their name, attributed by their loads",
                ("Name", "Cells", "mW", "Loads in several units", "Their mW", "Unattributed", "Unattributed mW"),
                rows)

    # ------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------

    fanout = {}
    for instance in levels:
        counts = Counter()
        for load, _ in loads[instance]:
            counts["loads"] += 1
            if groups.get(load) == "registers":
                counts["registers"] += 1
            elif groups.get(load) == "macros":
                counts["macros"] += 1
        fanout[instance] = counts

    def masters(members):
        kinds = Counter(cell_of[instance].replace("sg13g2_", "") for instance in members)
        return ", ".join(f"{cell} x{count}" for cell, count in sorted(kinds.items(), key=lambda item: -item[1]))

    rows = []
    for level in sorted(set(levels.values())):
        members = [instance for instance in levels if levels[instance] == level]
        rows.append((level, len(members), masters(members),
                     sum(fanout[instance]["loads"] for instance in members),
                     sum(fanout[instance]["registers"] for instance in members),
                     sum(fanout[instance]["macros"] for instance in members),
                     f"{sum(power[instance] for instance in members):.3f}"))
    print_table(f"Clock network by level from the {CLOCK_PAD[0]} pad",
                ("Level", "Cells", "Types", "Loads", "Register loads", "Macro pins", "mW"), rows)

    leaves = {instance for instance in levels if fanout[instance]["registers"] > 0}
    rows = []
    for cell in sorted({cell_of[instance] for instance in levels}):
        members = [instance for instance in levels if cell_of[instance] == cell]
        drivers = [instance for instance in members if instance in leaves]
        rows.append((cell, len(members),
                     sum(fanout[instance]["loads"] for instance in members),
                     sum(fanout[instance]["registers"] for instance in members),
                     f"{sum(power[instance] for instance in members):.3f}",
                     len(drivers), f"{sum(power[instance] for instance in drivers):.3f}"))
    print_table("Clock network by cell type",
                ("Cell", "Cells", "Loads", "Register loads", "mW", "Drive registers", "Their mW"), rows)

    leaf_cells = sorted({cell_of[instance] for instance in leaves})
    rows = []
    for bucket in range(1, LEAF_BUCKETS + 2):
        if bucket <= LEAF_BUCKETS:
            members = [instance for instance in leaves if fanout[instance]["registers"] == bucket]
            label = str(bucket)
        else:
            members = [instance for instance in leaves if fanout[instance]["registers"] > LEAF_BUCKETS]
            label = f"more than {LEAF_BUCKETS}"
        rows.append((label, len(members),
                     *(sum(1 for instance in members if cell_of[instance] == cell) for cell in leaf_cells),
                     f"{sum(power[instance] for instance in members):.3f}"))
    rows.append(("total", len(leaves),
                 *(sum(1 for instance in leaves if cell_of[instance] == cell) for cell in leaf_cells),
                 f"{sum(power[instance] for instance in leaves):.3f}"))
    print_table("Clock cells that drive registers, by register loads",
                ("Register loads", "Drivers", *leaf_cells, "mW"), rows)

    # ------------------------------------------------------------------
    # Held registers
    # ------------------------------------------------------------------

    threshold = clock_cycles / HELD_CYCLES
    held = defaultdict(Counter)
    for instance in instances:
        if groups[instance] != "registers":
            continue
        unit = owner[instance]
        found = activity.get(f"{instance}.Q")
        if found is None:
            error(f"{instance}.Q has no activity")
            continue
        held[unit]["registers"] += 1
        held[unit]["registers_mw"] += power[instance]
        if found[0] < threshold:
            held[unit]["held"] += 1
            held[unit]["held_mw"] += power[instance]
        if found[0] == 0:
            held[unit]["still"] += 1
            held[unit]["still_mw"] += power[instance]
    rows = []
    for unit in UNIT_ORDER + [LOOSE_ROW]:
        row = held[unit]
        if unit == LOOSE_ROW and not row:
            continue
        rows.append((unit, int(row["registers"]), f"{row['registers_mw']:.3f}", int(row["held"]),
                     f"{row['held_mw']:.3f}", int(row["still"]), f"{row['still_mw']:.3f}"))
    totals = Counter()
    for row in held.values():
        totals.update(row)
    rows.append(("total", int(totals["registers"]), f"{totals['registers_mw']:.3f}", int(totals["held"]),
                 f"{totals['held_mw']:.3f}", int(totals["still"]), f"{totals['still_mw']:.3f}"))
    print_table(f"Registers whose Q toggles less than once in {HELD_CYCLES} clk cycles "
                f"(below {threshold:.4g} toggles/s)",
                ("Unit", "Flops", "mW", "Held", "Held mW", "No toggle", "No toggle mW"), rows)

    # ------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------

    rows = []
    for instance in sorted(instance for instance in instances if groups[instance] == "macros"):
        two_ports = f"{instance}.B_CLK" in activity
        duties = []
        for pin in ENABLES:
            found = activity.get(f"{instance}.{pin}")
            if found is None and pin.startswith("B_") and not two_ports:
                duties.append("")
            elif found is None:
                error(f"{instance}.{pin} has no activity")
                duties.append("?")
            else:
                duties.append(f"{found[1]:.3f}")
        rows.append((instance.replace("u_core.", "").replace(".u_ram.u_macro", ""),
                     cell_of[instance].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""),
                     f"{power[instance]:.3f}", *duties))
    print_table("Macros: power and the share of the window each enable is high",
                ("Macro", "Cell", "mW", *ENABLES), rows)

    enable_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin, direction in connections:
            if pin in PORT_ENABLES and groups.get(instance) == "macros":
                enable_nets[(instance, net)].append(pin)
    paired = []
    for (instance, net), pins in sorted(enable_nets.items()):
        if len(pins) > 1:
            paired.append(f"{instance}: {' and '.join(sorted(pins))} on net {net}")
    print()
    print("Enables of one macro on one net:")
    for line in paired or ["none"]:
        print(f"  {line}")

    print()
    print(f"total {total:.3f} mW against sign-off's {figures['power_mw']:.3f} mW, "
          f"{len(levels)} clock cells, {len(by_loads)} cells attributed by their loads")
    if errors:
        print(f"{len(errors)} errors")
        print("POWER BREAKDOWN FAIL")
        sys.exit(1)
    print("POWER BREAKDOWN PASS")


main()
