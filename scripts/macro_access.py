# ------------------------------------------------------------------
# macro_access.py    SRAM access power counted edge by edge
# ------------------------------------------------------------------
#
#     python3 scripts/macro_access.py [--log RUN_LOG] [--table INSTANCES | --no-table]
#                                     [--out DIR] [--settings TOML] [--liberty CELL=LIB]
#
# Without --log the workload of the sign-off configuration is built
# with Verilator and run with probes on every macro clock pin.

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "signoff/burnet_acq.toml"
TABLE = "build/signoff/burnet_acq/power/instances.tsv"
OUT = "build/burnet_acq/macro_access"
SETTINGS = OUT + "/macro_access.toml"
PROBES = "tests/macro_access_tb.sv"
PROBE_TOP = "macro_access_tb"
SRAM_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram"
THREADS = 4
BUILD_SECONDS = 1800
RUN_SECONDS = 600

# Sign-off's instance power against the modelled count of its accesses
TOLERANCE_MW = 0.005
TOLERANCE_SHARE = 0.005

# An even spread is called faithful while every instance's own missing
# power lies within this share of the kind's mean.
SPREAD_SHARE = 0.05

# Sampled enables (MEN, WEN, REN) at a rising clock edge
STATE_NAMES = {
    "000": "idle", "100": "idle", "101": "read", "110": "write",
    "111": "write_read", "001": "stray", "010": "stray", "011": "stray",
}
COUNT_COLUMNS = ("read", "write", "write_read", "idle", "stray")

errors = []


def fail(reason):
    print(f"ERROR: {reason}")
    print("MACRO ACCESS FAIL")
    sys.exit(1)


def error(reason):
    print(f"ERROR: {reason}")
    errors.append(reason)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as problem:
        fail(f"cannot read {what} {path}: {problem}")


# ------------------------------------------------------------------
# Design and sign-off settings
# ------------------------------------------------------------------

def read_design(path):
    try:
        design = json.loads(read_text(path, "design"))
        files = [str(name) for name in design["files"]]
        bench = design["bench"]
        clock = design["clocks"][0]
        period = float(clock["period_ns"])
        kinds = [str(name) for name in design["macros"]]
    except (ValueError, KeyError, IndexError, TypeError) as problem:
        fail(f"{path} is incomplete: {problem}")
    return design, files, bench, period, kinds


def read_config(path, parents=()):
    """The configuration with its included files, tables merged."""
    if path.resolve() in parents:
        fail(f"{path} includes itself")
    try:
        config = tomllib.loads(read_text(path, "sign-off configuration"))
    except ValueError as problem:
        fail(f"{path}: {problem}")
    included = config.pop("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        other_path = Path(other) if Path(other).is_absolute() else ROOT / other
        merge(merged, read_config(other_path, (*parents, path.resolve())))
    return merge(merged, config)


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def typical_corner(config):
    power = config.get("power", {})
    corners = config.get("corner", [])
    if power.get("corner"):
        return power["corner"]
    for corner in corners:
        if corner.get("role") == "typical":
            return corner["name"]
    fail("the sign-off configuration names no typical corner")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# The same reading as sign-off's: a run's name, then plusargs that go
# ahead of the run's own, and the first clock's period last.
def workload_args(power, bench, period):
    asked = str(power.get("workload", "")).strip()
    runs = {run_name(entry): entry.split() for entry in bench.get("plusargs") or []}
    if not asked:
        fail("the sign-off configuration sets no power.workload")
    if asked.startswith("+"):
        name, more = "", asked
    else:
        name, _, more = asked.partition(" ")
        if name not in runs:
            fail(f"power.workload names '{name}', which is not a run of the bench: {', '.join(runs)}")
    return [*more.split(), *runs.get(name, []), f"+period_ns={period:g}"]


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    references = Path(kit) / "ihp-sg13g2/libs.ref"
    models = [
        references / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        references / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        references / "sg13g2_io/verilog/sg13g2_io.v",
        references / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        references / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        references / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        references / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        references / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"kit model {model} is missing")
    return models


# Icarus 13 cannot run the bench (its case statement on a string picks
# no branch), so the probes run under Verilator as sign-off's do. The
# kit's pad models drive their input pads as inout, which Verilator
# refuses unless ASSIGNIN is waived.
def simulate(out, design, files, bench, args):
    build = out / "verilator"
    log = out / "run.log"
    sources = [*bench["files"], *files, *kit_models(), PROBES]
    defines = [f"-D{name}" for name in design.get("defines") or []]
    defines += [f"-D{name}" for name in bench.get("defines") or []]
    command = [
        "verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ASSIGNIN",
        "-DFUNCTIONAL", *defines, "-j", str(THREADS),
        "--top-module", PROBE_TOP, "-Mdir", str(build), "-o", "probes",
        *[str(source) for source in sources],
    ]
    print(f"build    {' '.join(command[:4])} ... {PROBE_TOP} in {build}")
    with open(out / "build.log", "w") as handle:
        try:
            built = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=BUILD_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as problem:
            fail(f"Verilator did not build the probes: {problem}")
    if built.returncode != 0:
        fail(f"Verilator build failed with exit {built.returncode}, see {out / 'build.log'}")

    print(f"run      {' '.join(args)}")
    with open(log, "w") as handle:
        try:
            ran = subprocess.run([str(build / "probes"), "+verilator+seed+1", *args], cwd=ROOT,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as problem:
            fail(f"the workload run did not finish: {problem}")
    if ran.returncode != 0:
        fail(f"the workload run ended with exit {ran.returncode}, see {log}")
    return log


# ------------------------------------------------------------------
# Run log
# ------------------------------------------------------------------

LOG_PATTERNS = {
    "MACRO_PROBE": re.compile(r"MACRO_PROBE (\S+) (\w+) (\w+)"),
    "MACRO_LEVEL": re.compile(r"MACRO_LEVEL (\S+) (\w+) (\d+) ([01xz])"),
    "MACRO_EDGES": re.compile(r"MACRO_EDGES (\S+) (\w+) (\d+) (\d+) (\d+) ([01xz]{3})"),
    "MACRO_DONE":  re.compile(r"MACRO_DONE (\S+) (\w+) (\d+)"),
    "FIGURE":      re.compile(r"FIGURE +(\w+) +([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"),
}


def read_log(path):
    if not Path(path).is_file():
        fail(f"simulation output {path} is missing")
    figures = {}
    cells = {}
    levels = defaultdict(list)
    runs = defaultdict(list)
    done = {}
    verdicts = []
    output = read_text(path, "simulation output")
    if output and not output.endswith("\n"):
        fail(f"{path} is truncated: its last line {output.splitlines()[-1][:60]!r} has no end")
    for number, line in enumerate(output.splitlines(), start=1):
        line = line.rstrip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
            continue
        keyword = line.split(" ", 1)[0]
        if keyword not in LOG_PATTERNS:
            continue
        found = LOG_PATTERNS[keyword].fullmatch(line)
        if found is None:
            fail(f"{path} line {number} is not a {keyword} line: {line[:100]!r}")
        if keyword == "FIGURE":
            figures[found[1]] = float(found[2])
        elif keyword == "MACRO_PROBE":
            cells[(found[1], found[2])] = found[3]
        elif keyword == "MACRO_LEVEL":
            levels[(found[1], found[2])].append((int(found[3]), found[4]))
        elif keyword == "MACRO_EDGES":
            runs[(found[1], found[2])].append((int(found[3]), int(found[4]), int(found[5]), found[6]))
        else:
            done[(found[1], found[2])] = int(found[3])

    if not cells:
        fail(f"{path} holds no probe, so it is not a run of {PROBES}")
    unfinished = sorted(probe for probe in cells if probe not in done)
    if unfinished:
        fail(f"{path} is truncated: {len(unfinished)} of {len(cells)} probes never reported their end, "
             f"first {' '.join(unfinished[0])}")
    if "BENCH FAIL" in verdicts or verdicts[-1:] != ["BENCH PASS"]:
        fail(f"{path} does not end its bench with BENCH PASS")
    for probe, total in done.items():
        counted = sum(run[2] for run in runs[probe])
        if counted != total:
            fail(f"{path}: probe {' '.join(probe)} reports {total} edges but its runs hold {counted}")
    return figures, cells, levels, runs


def window_of(power, figures):
    window = []
    for key in ("from_ns", "to_ns"):
        asked = power.get(key)
        if isinstance(asked, (int, float)):
            window.append(float(asked))
        elif isinstance(asked, str) and asked in figures:
            window.append(figures[asked])
        else:
            fail(f"power.{key} = {asked!r} is neither a time nor a FIGURE that the run printed")
    if window[1] <= window[0]:
        fail(f"the window from {window[0]:g} to {window[1]:g} ns holds no time")
    return window


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

SPACE = re.compile(r"\s*")
LIBERTY_TOKEN = re.compile(r"""
    (?:
      (?P<open>\w+)\s*\((?P<open_args>[^()]*)\)\s*\{
    | (?P<close>\})
    | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^;{}"()])*)\)\s*;?
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(?:;|\n|$)
    )""", re.X)


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found[0].count("\n"), text, flags=re.S)
    if "/*" in text:
        fail(f"{path} ends inside a comment, so it is truncated")
    top = Group("file", "", 0)
    stack = [top]
    position = 0
    line = 1
    while True:
        start = SPACE.match(text, position).end()
        line += text.count("\n", position, start)
        position = start
        if position == len(text):
            break
        found = LIBERTY_TOKEN.match(text, position)
        if found is None or found.end() == position:
            rest = text[position:position + 200]
            if "\n" not in rest and position + 200 >= len(text):
                fail(f"{path} is truncated: it ends inside the statement {rest[:60]!r} at line {line}")
            fail(f"{path} line {line}: cannot read {rest.splitlines()[0][:60]!r}")
        if found["open"]:
            group = Group(found["open"], found["open_args"], line)
            stack[-1].children.append(group)
            stack.append(group)
        elif found["close"]:
            if len(stack) == 1:
                fail(f"{path} line {line}: a brace closes no group")
            stack.pop()
        elif found["complex"]:
            stack[-1].complex[found["complex"]].append(found["complex_args"])
        else:
            stack[-1].attributes[found["simple"]] = found["value"].strip().strip('"')
        line += text.count("\n", position, found.end())
        position = found.end()
    if len(stack) > 1:
        fail(f"{path} is truncated: it ends inside {stack[-1].kind}({stack[-1].name}) "
             f"opened at line {stack[-1].line}")
    libraries = top.all("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def energy_unit_pj(library, path):
    """pJ per Liberty internal power unit: capacitance unit times voltage unit squared."""
    capacitance = library.complex.get("capacitive_load_unit", [""])[0].replace(" ", "").lower()
    voltage = library.attributes.get("voltage_unit", "").lower()
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"1v": 1.0, "1mv": 1e-3}
    found = re.fullmatch(r"([\d.]+),(ff|pf)", capacitance)
    if found is None or voltage not in volts:
        fail(f"{path}: units capacitive_load_unit ({capacitance}) and voltage_unit ({voltage}) are not read")
    return float(found[1]) * farads[found[2]] * volts[voltage] ** 2 / 1e-12


def scalar(group, path):
    if group.name != "scalar":
        fail(f"{path} line {group.line}: {group.kind}({group.name}) is indexed, and only scalar "
             f"clock pin energies are read here")
    values = group.complex.get("values", [])
    try:
        numbers = [float(value) for value in values[0].replace('"', "").split(",")]
    except (IndexError, ValueError):
        fail(f"{path} line {group.line}: {group.kind} holds no readable value")
    if len(numbers) != 1:
        fail(f"{path} line {group.line}: scalar {group.kind} holds {len(numbers)} values")
    return numbers[0]


def pins_of(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def literals(when, path, line):
    terms = [term.strip() for term in when.split("&")]
    found = [re.fullmatch(r"(!?)(\w+)", term) for term in terms]
    if not terms or None in found:
        fail(f"{path} line {line}: when \"{when}\" is not a product of pins")
    return [(match[2], match[1] != "!") for match in found]


# The access energies are the internal power of the clock pins, one
# group for each state of MEN, WEN and REN.
def access_energies(path, cell):
    library = parse_liberty(path)
    unit = energy_unit_pj(library, path)
    cells = [group for group in library.all("cell") if group.name == cell]
    if len(cells) != 1:
        fail(f"{path} holds no cell {cell}")
    clocks = {}
    for pin in pins_of(cells[0]):
        if pin.attributes.get("clock") != "true":
            continue
        groups = []
        for power in pin.all("internal_power"):
            when = power.attributes.get("when")
            rises = power.all("rise_power")
            falls = power.all("fall_power")
            if when is None or len(rises) != 1 or len(falls) != 1:
                fail(f"{path} line {power.line}: internal_power of {pin.name} needs a when, "
                     f"a rise_power and a fall_power")
            groups.append((literals(when, path, power.line), when,
                           scalar(rises[0], path) * unit, scalar(falls[0], path) * unit))
        if groups:
            clocks[pin.name] = groups
    if not clocks:
        fail(f"{path}: cell {cell} has no clock pin with internal power")
    for pin, groups in clocks.items():
        prefix = pin[:-len("CLK")]
        named = {name for terms, _, _, _ in groups for name, _ in terms}
        if not named <= {prefix + "MEN", prefix + "WEN", prefix + "REN"}:
            fail(f"{path}: the when conditions of {pin} name {', '.join(sorted(named))}, "
                 f"not only {prefix}MEN, WEN and REN")
        for state in STATE_NAMES:
            matches = [group for group in groups if matching(group[0], prefix, state)]
            if len(matches) != 1:
                fail(f"{path}: {len(matches)} internal_power groups of {pin} match enables {state}")
    return clocks


def matching(terms, prefix, state):
    values = dict(zip((prefix + "MEN", prefix + "WEN", prefix + "REN"), state))
    return all((values[pin] == "1") == high for pin, high in terms)


def state_energy(groups, prefix, state):
    terms, _, rise, fall = next(group for group in groups if matching(group[0], prefix, state))
    return rise + fall


# ------------------------------------------------------------------
# Counts and power
# ------------------------------------------------------------------

def edges_within(run, low, high):
    first, period, count, _ = run
    if count == 1 or period == 0:
        return 1 if low < first <= high else 0
    first_inside = max(0, (low - first) // period + 1)
    last_inside = min(count - 1, (high - first) // period)
    return max(0, last_inside - first_inside + 1)


def high_share(changes, low, high):
    level = "x"
    since = low
    high_ps = 0
    for time, value in sorted(changes, key=lambda change: change[0]):
        if time > high:
            break
        if time > since:
            if level not in ("0", "1"):
                return None
            if level == "1":
                high_ps += time - since
            since = time
        level = value
    if level not in ("0", "1"):
        return None
    if level == "1":
        high_ps += high - since
    return high_ps / (high - low)


def count_probes(cells, levels, runs, window_ps):
    low, high = window_ps
    counts = {}
    duties = {}
    for probe in cells:
        instance, clock = probe
        prefix = clock[:-len("CLK")]
        states = Counter()
        for run in runs[probe]:
            inside = edges_within(run, low, high)
            if inside and run[3] not in STATE_NAMES:
                fail(f"probe {instance} {clock} samples unknown enables {run[3]} in the window")
            states[run[3]] += inside
        counts[probe] = states
        for enable in ("MEN", "WEN", "REN"):
            share = high_share(levels[(instance, prefix + enable)], low, high)
            if share is None:
                fail(f"{instance} {prefix}{enable} is unknown somewhere in the window")
            duties[(instance, prefix + enable)] = share
    return counts, duties


# Full count: each rising edge takes the energy of the group that its
# own sampled enables select, rise and fall together as in one cycle.
def full_power(states, groups, prefix, window_ns):
    energy = sum(edges * state_energy(groups, prefix, state) for state, edges in states.items())
    return energy / window_ns


# What the power check counts: every group weighted with the product of
# its pins' duties, at the clock's toggle rate and the mean of rise and
# fall energy.
def counted_power(states, groups, duties, instance, window_ns):
    toggles_per_ns = 2 * sum(states.values()) / window_ns
    power = 0.0
    for terms, _, rise, fall in groups:
        weight = 1.0
        for pin, high in terms:
            duty = duties[(instance, pin)]
            weight *= duty if high else 1 - duty
        power += (rise + fall) / 2 * toggles_per_ns * weight
    return power


# ------------------------------------------------------------------
# Sign-off power table
# ------------------------------------------------------------------

def read_table(path, kinds):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not Path(path).is_file():
        fail(f"sign-off power table {path} is missing")
    macros = {}
    seen_header = False
    for number, line in enumerate(read_text(path, "sign-off power table").splitlines(), start=1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not seen_header:
            if fields != header:
                fail(f"{path} line {number} is not the header {' '.join(header)}")
            seen_header = True
            continue
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected, "
                 f"so the table is cut short")
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"{path} line {number}: total_w is not a number: {fields[5]!r}")
        if fields[1] in kinds:
            macros[fields[0]] = (fields[1], total * 1e3)
    if not seen_header:
        fail(f"{path} is empty")
    if not macros:
        fail(f"{path} has no row of the macros {', '.join(kinds)}")
    return macros


# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

def write_settings(path, additions, comments, window, args):
    lines = [
        "# ------------------------------------------------------------------",
        f"# {path.name}    Macro accesses that the power check misses",
        "# ------------------------------------------------------------------",
        "",
        "# Written by scripts/macro_access.py. The power check weights each",
        "# access energy with the product of its enables' duties, while the",
        "# enables of one port share a net, so each kind gets the access power",
        "# that it misses, spread evenly over its instances.",
        "#",
        f"# run     {' '.join(args)}",
        f"# window  {window[0]:.1f} to {window[1]:.1f} ns",
        "",
        "[power]",
    ]
    width = max((len(kind) for kind in additions), default=0)
    for kind, milliwatts in additions.items():
        lines.append("")
        lines.append(f"# {comments[kind]}")
        lines.append(f"macro_mw.{kind:<{width}} = {milliwatts:.4f}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def table(rows, heads, aligns):
    widths = [max(len(str(row[column])) for row in [heads, *rows]) for column in range(len(heads))]
    lines = []
    for row in [heads, *rows]:
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="an earlier run's output instead of a new run")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--no-table", action="store_true")
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--liberty", action="append", default=[], metavar="CELL=LIB")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def show(lines):
        for line in lines:
            print(line)
        report.extend(lines)

    config = read_config(ROOT / options.config)
    design, files, bench, period, kinds = read_design(ROOT / config.get("design", "design.json"))
    power = config.get("power", {})
    corner = typical_corner(config)
    args = workload_args(power, bench, period)

    # Liberty
    liberties = {kind: Path(os.environ.get("PDK_ROOT", "")) / SRAM_DIR / "lib" / f"{kind}_{corner}.lib"
                 for kind in kinds}
    for entry in options.liberty:
        kind, _, path = entry.partition("=")
        if kind not in liberties or not path:
            fail(f"--liberty {entry}: CELL must be one of {', '.join(kinds)}")
        liberties[kind] = Path(path)
    energies = {}
    for kind, path in liberties.items():
        if not path.is_file():
            fail(f"Liberty {path} of {kind} is missing")
        energies[kind] = access_energies(path, kind)

    # Run and window
    log = Path(options.log) if options.log else simulate(out, design, files, bench, args)
    figures, cells, levels, runs = read_log(log)
    window = window_of(power, figures)
    window_ps = (round(window[0] * 1000), round(window[1] * 1000))
    window_ns = (window_ps[1] - window_ps[0]) / 1000

    # Probes against the Liberty
    unknown = sorted({cell for cell in cells.values() if cell not in energies})
    if unknown:
        fail(f"probes name cells {', '.join(unknown)}, which design.json does not list as macros")
    for (instance, clock), cell in cells.items():
        if clock not in energies[cell]:
            fail(f"{instance} is probed at {clock}, which {cell} has no access energy for")
    instances = sorted({instance for instance, _ in cells})
    cell_of = {instance: cell for (instance, _), cell in cells.items()}
    for instance in instances:
        probed = {clock for name, clock in cells if name == instance}
        missing = sorted(set(energies[cell_of[instance]]) - probed)
        if missing:
            fail(f"{instance} ({cell_of[instance]}) has no probe on {', '.join(missing)}")
    counts, duties = count_probes(cells, levels, runs, window_ps)
    if sum(sum(states.values()) for states in counts.values()) == 0:
        fail(f"the window from {window[0]:g} to {window[1]:g} ns holds no macro clock edge")

    show([f"run      {log} ({' '.join(args)})",
          f"window   {power.get('from_ns')} to {power.get('to_ns')}: {window[0]:.1f} to {window[1]:.1f} ns "
          f"({window_ns:.1f} ns)",
          f"corner   {corner}",
          ""])

    # Energies
    rows = []
    for kind in kinds:
        for clock, groups in energies[kind].items():
            prefix = clock[:-len("CLK")]
            chosen = [state_energy(groups, prefix, state) for state in ("101", "110", "111")]
            rows.append([kind, clock, *(f"{energy:.4f}" for energy in chosen), liberties[kind].name])
    show(["Access energy per cycle (pJ, rise_power plus fall_power of the clock pin)"])
    show(table(rows, ["Cell", "Clock pin", "Read", "Write", "Write+read", "Liberty"], "llrrrl"))
    show([""])

    # Counts per port
    per_probe = {}
    rows = []
    for probe in sorted(cells):
        instance, clock = probe
        cell = cells[probe]
        states = counts[probe]
        prefix = clock[:-len("CLK")]
        full = full_power(states, energies[cell][clock], prefix, window_ns)
        counted = counted_power(states, energies[cell][clock], duties, instance, window_ns)
        per_probe[probe] = (full, counted)
        named = Counter()
        for state, edges in states.items():
            named[STATE_NAMES[state]] += edges
        rows.append([instance, clock, sum(states.values()), *(named[name] for name in COUNT_COLUMNS),
                     *(f"{duties[(instance, prefix + enable)]:.4f}" for enable in ("MEN", "WEN", "REN")),
                     f"{full:.4f}", f"{counted:.4f}", f"{full - counted:.4f}"])
    heads = ["Instance", "Clock", "Edges", "Read", "Write", "Wr+rd", "Idle", "Stray",
             "MEN", "WEN", "REN", "Full mW", "Counted mW", "Missing mW"]
    show(["Clock edges in the window by sampled enables, enable duties and access power"])
    show(table(rows, heads, "llrrrrrrrrrrrr"))
    show([""])
    with open(out / "macro_access.tsv", "w") as handle:
        handle.write("\t".join(head.lower().replace(" ", "_").replace("+", "_") for head in heads) + "\n")
        for row in rows:
            handle.write("\t".join(map(str, row)) + "\n")

    # Per instance
    by_instance = {}
    for instance in instances:
        probes = [probe for probe in cells if probe[0] == instance]
        by_instance[instance] = (sum(per_probe[probe][0] for probe in probes),
                                 sum(per_probe[probe][1] for probe in probes))
    rows = []
    for instance, (full, counted) in by_instance.items():
        short = cell_of[instance].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")
        rows.append([instance, short, f"{full:.4f}", f"{counted:.4f}", f"{full - counted:.4f}"])
    heads = ["Instance", "Cell", "Full mW", "Counted mW", "Missing mW"]

    signoff = None
    if not options.no_table:
        signoff = read_table(options.table, kinds)
        if set(signoff) != set(instances):
            only_table = sorted(set(signoff) - set(instances))
            only_run = sorted(set(instances) - set(signoff))
            fail(f"the power table and the probes name different macros: table only {only_table[:3]}, "
                 f"probes only {only_run[:3]}")
        heads += ["Sign-off mW", "Other pins mW", "Corrected mW"]
        for row, (instance, (full, counted)) in zip(rows, by_instance.items()):
            table_cell, total = signoff[instance]
            if table_cell != cell_of[instance]:
                error(f"{instance} is {table_cell} in the power table and {cell_of[instance]} in the probes")
            if counted > total * (1 + TOLERANCE_SHARE) + TOLERANCE_MW:
                error(f"{instance}: sign-off's {total:.4f} mW is below the {counted:.4f} mW that its own "
                      f"weighting of these accesses gives, so the table and this run disagree")
            row += [f"{total:.4f}", f"{total - counted:.4f}", f"{total + full - counted:.4f}"]
        show([f"Access power per instance against {options.table}"])
    else:
        show(["Access power per instance, with no sign-off table compared"])
    show(table(rows, heads, "llrrrrrr"))
    show([""])

    # Per kind
    additions = {}
    comments = {}
    total_missing = 0.0
    rows = []
    notes = []
    for kind in kinds:
        members = {instance: values for instance, values in by_instance.items() if cell_of[instance] == kind}
        if not members:
            continue
        full = sum(values[0] for values in members.values())
        counted = sum(values[1] for values in members.values())
        missing = full - counted
        total_missing += missing
        mean = missing / len(members)
        each = math.ceil(mean * 1e4) / 1e4 if missing > TOLERANCE_MW else 0.0
        row = [kind, len(members), f"{full:.4f}", f"{counted:.4f}", f"{missing:.4f}"]
        if signoff is not None:
            row.append(f"{sum(signoff[instance][1] for instance in members):.4f}")
        row.append(f"{each:.4f}")
        rows.append(row)
        if each > 0:
            additions[kind] = each
            worst = max(members, key=lambda instance: abs(members[instance][0] - members[instance][1] - mean))
            worst_missing = members[worst][0] - members[worst][1]
            if abs(worst_missing - mean) <= SPREAD_SHARE * mean:
                comments[kind] = (f"{missing:.4f} mW in all, an even spread is faithful: each of "
                                  f"{len(members)} misses {mean:.4f} mW")
                notes.append(f"{kind}: the even spread is faithful, every instance misses "
                             f"{mean:.4f} mW to within {abs(worst_missing - mean):.4f} mW")
            else:
                comments[kind] = (f"{missing:.4f} mW in all, an even spread is not faithful: "
                                  f"{worst} misses {worst_missing:.4f} mW")
                notes.append(f"{kind}: the even spread is not faithful, {worst} misses "
                             f"{worst_missing:.4f} mW against a mean of {mean:.4f} mW, so the kind's total "
                             f"is right but part of it is placed at instances that do not draw it")
        elif missing < -TOLERANCE_MW:
            notes.append(f"{kind}: sign-off counts {-missing:.4f} mW more than the accesses, which "
                         f"power.macro_mw cannot take back")
        else:
            notes.append(f"{kind}: no access power is missing, so no setting is written")
    heads = ["Cell", "Count", "Full mW", "Counted mW", "Missing mW"]
    if signoff is not None:
        heads.append("Sign-off mW")
    heads.append("macro_mw each")
    added = sum(additions[kind] * sum(1 for instance in instances if cell_of[instance] == kind)
                for kind in additions)
    show(["Access power per kind and the setting for each of its instances"])
    show(table(rows, heads, "lrrrrrr"))
    show([""])
    show(notes)
    show([f"missing  {total_missing:.4f} mW in all, {added:.4f} mW added by the settings"])

    if errors:
        (out / "macro_access.txt").write_text("\n".join(report) + "\n")
        print(f"{len(errors)} errors, no settings written")
        print("MACRO ACCESS FAIL")
        sys.exit(1)
    settings = Path(options.settings).resolve()
    write_settings(settings, additions, comments, window, args)
    show([f"settings {settings}", f"counts   {out / 'macro_access.tsv'}"])
    (out / "macro_access.txt").write_text("\n".join(report) + "\n")
    print("MACRO ACCESS PASS")


if __name__ == "__main__":
    main()
