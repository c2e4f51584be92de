#!/usr/bin/python3
import argparse
import hashlib
import os
import re
import shutil
import textwrap
from pathlib import Path

from checklib import (PDK_REF, ROOT, CheckError, clock_periods, exit_with, file_list, pdk_models, require_env,
                      require_file, require_tool, run)

NAME = "power-idle"
DESIGN_SCOPE = "power_window.u_bench.dut"

# Stimulus, bench run, and the figures that open and close its power window
STIMULI = [
    ("load", "workload", "load_start_ns", "load_end_ns"),
    ("idle", "idle", "idle_start_ns", "idle_end_ns"),
]

SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_(s?lgcp)")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
# Tie outputs are roots of the activity propagation and would otherwise take
# the tool's default input activity
TIE_PINS = {"L_HI": (0.0, 1.0), "L_LO": (0.0, 0.0)}
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
PARTITION_CELL = "topaz_ctx"
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]
LEFT_OUT_GROUPS = ["Macro", "Pad"]
POWER_COLUMNS = ["internal", "switching", "leakage", "total"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", type=Path, default=ROOT)
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/idle_power")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/topaz_rx/results/1_2_yosys.v")
    parser.add_argument("--ctx-netlist", type=Path, default=ROOT / "build/topaz_ctx/results/1_2_yosys.v")
    parser.add_argument("--limit", type=float, default=15.0, help="the specification's idle limit in percent")
    parser.add_argument("--min-annotated", type=float, default=90.0,
                        help="percent of each level's registers that must take their activity from the simulation")
    parser.add_argument("--top-spef", type=Path, help="the top's extracted parasitics; with --ctx-spef, the netlists "
                        "are routed and are simulated themselves, clock trees included")
    parser.add_argument("--ctx-spef", type=Path)
    parser.add_argument("--doc", type=Path, help="writes the power table as reStructuredText")
    parser.add_argument("--run", default="", help="the run whose databases the netlists come from, for the table")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# SIMULATION
def build_bench(args):
    verilator = require_tool("verilator")
    sources = pdk_models() + file_list(args.rtl_root, "files_rx.f")
    sources += sorted((ROOT / "tb").glob("*.sv")) + [require_file(ROOT / "scripts/power_window.sv")]
    work = args.build / "bench"
    program = work / "power_window"
    command = [verilator, "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", "power_window", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Mdir", work, "-o", "power_window", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_GLOBAL=-O2"] + sources

    # A build is reused while its sources and command are unchanged
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "sources.sha256"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return program
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    run(command, args.build / "bench_build.log", args.timeout)
    require_file(program)
    stamp.write_text(digest.hexdigest())
    return program


def run_bench(args, program, test, log, extra=()):
    lines = run([program, f"+test={test}"] + list(extra), log, args.timeout)
    for line in lines:
        if line.startswith(("%Error", "%Fatal")) or "BENCH FAIL" in line or "Assertion failed" in line:
            raise CheckError(f"bench run {test}: {line.strip()} (see {log})")
    return lines


def window(args, program, test, start_figure, end_figure):
    lines = run_bench(args, program, test, args.build / f"{test}.log")
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        raise CheckError(f"bench run {test} gave {verdicts or 'no verdict'}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) ([-0-9.]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for figure in (start_figure, end_figure):
        if figure not in figures:
            raise CheckError(f"bench run {test} printed no FIGURE {figure}")
    start, end = figures[start_figure], figures[end_figure]
    if end <= start:
        raise CheckError(f"bench run {test}: power window {start} to {end} ns is empty")
    return start, end


def read_saif(path):
    text = re.sub(r"//[^\n]*", "", require_file(path).read_text())
    match = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)", text)
    if not match:
        raise CheckError(f"{path} has no timescale")
    unit_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    values = {}
    scope = []
    position = 0

    def parse_list():
        nonlocal position
        position += 1
        head = tokens[position]
        position += 1
        if head == "INSTANCE":
            scope.append(tokens[position].replace("\\", ""))
            position += 1
        elif head in ("NET", "PORT"):
            while tokens[position] == "(":
                name = tokens[position + 1].replace("\\", "")
                position += 2
                record = {}
                while tokens[position] == "(":
                    record[tokens[position + 1]] = int(tokens[position + 2])
                    if tokens[position + 3] != ")":
                        raise CheckError(f"unparsed SAIF entry {name} in {path}")
                    position += 4
                position += 1
                values[".".join(scope + [name])] = record
        while tokens[position] != ")":
            if tokens[position] == "(":
                parse_list()
            else:
                position += 1
        position += 1
        if head == "INSTANCE":
            scope.pop()

    parse_list()
    return values, unit_ns


def activity(args, program, test, start, end):
    saifs = []
    for edge, stop in (("start", start), ("end", end)):
        saif = args.build / f"{test}_{edge}.saif"
        if saif.exists():
            saif.unlink()
        lines = run_bench(args, program, test, args.build / f"{test}_{edge}.log", [f"+saif={saif}", f"+stop_ns={stop}"])
        if not any(line.startswith("WINDOW STOP") for line in lines):
            raise CheckError(f"bench run {test} ended before {stop} ns")
        saifs.append(read_saif(saif))

    # Counts of the window are the end run's less the start run's
    (before, unit), (after, _) = saifs
    duration = end - start
    result = {}
    prefix = DESIGN_SCOPE + "."
    for name, record in after.items():
        if not name.startswith(prefix):
            continue
        earlier = before.get(name, {})
        toggles = record.get("TC", 0) - earlier.get("TC", 0)
        high = (record.get("T1", 0) - earlier.get("T1", 0)) * unit
        if toggles < 0 or high < 0:
            raise CheckError(f"SAIF counts of {name} fall between the two runs")
        result[name[len(prefix):]] = (toggles / duration, min(max(high / duration, 0.0), 1.0))
    if not result:
        raise CheckError(f"no activity of {DESIGN_SCOPE} in the SAIF of {test}")
    return result


# NETLIST
def read_netlist(path):
    cells = []
    current = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\(")
    for line in require_file(path).read_text().splitlines():
        if current is None:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2).lstrip("\\"), [])
        else:
            match = pin.match(line)
            if match:
                current[2].append(match.group(1))
            if line.strip().endswith(");"):
                cells.append(current)
                current = None
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells


def tcl_path(path):
    return path.replace("[", "\\[").replace("]", "\\]")


def write_activity(file, signals, top_cells, ctx_cells, input_ports):
    lines = []
    counts = {}
    partitions = [name for cell, name, _ in top_cells if cell == PARTITION_CELL]
    if len(partitions) != 4:
        raise CheckError(f"the top netlist places {len(partitions)} partitions, not 4")
    levels = [("topaz_rx", "", top_cells)] + [("topaz_ctx", partition + ".", ctx_cells) for partition in partitions]
    pins_by_scope = {}
    for key, value in signals.items():
        scope, _, port = key.rpartition(".")
        pins_by_scope.setdefault(scope, {})[port] = value
    for level, prefix, cells in levels:
        registers = 0
        found = 0
        for cell, name, pins in cells:
            pairs = {}
            if SEQUENTIAL_CELL.match(cell):
                registers += 1
                signal = signals.get(prefix + re.sub(r"\$.*$", "", name))
                if signal is None:
                    continue
                found += 1
                density, duty = signal
                for port in pins:
                    if port in ("Q", "Q_N"):
                        pairs[port] = (density, duty if port == "Q" else 1.0 - duty)
            elif TIE_CELL.match(cell):
                pairs = {port: TIE_PINS[port] for port in pins if port in TIE_PINS}
            elif CLOCK_GATE_CELL.match(cell) or MACRO_CELL.match(cell):
                # Kit cells that the RTL places itself keep their pin names
                pairs = dict(pins_by_scope.get(prefix + name, {}))
                if not pairs:
                    raise CheckError(f"no activity for the pins of {prefix}{name}")
            if pairs:
                entries = " ".join(f"{port} {{{density:.6g} {duty:.6g}}}" for port, (density, duty) in pairs.items())
                lines.append(f"annotate {{{tcl_path(prefix.replace('.', '/') + name)}}} {{{entries}}}")
        counts.setdefault(level, [0, 0])
        counts[level][0] += found
        counts[level][1] += registers
    for port in input_ports:
        signal = signals.get(port)
        if signal is None:
            raise CheckError(f"no activity for the input {port}")
        lines.append(f"annotate_input {{{port}}} {signal[0]:.6g} {signal[1]:.6g}")
    Path(file).write_text("\n".join(lines) + "\n")
    return counts, len(lines)


def top_inputs(path, clocks):
    text = require_file(path).read_text()
    module = re.search(r"^module topaz_rx\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CheckError(f"{path} holds no module topaz_rx")
    ports = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module.group(0), re.MULTILINE):
        name = match.group(3)
        if name in clocks:
            continue
        if match.group(1) is None:
            ports.append(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    if not ports:
        raise CheckError(f"{path} declares no input of topaz_rx")
    return ports


# POWER
def report_power(args, netlists, activity_files, clocks):
    platform = Path(require_env("FLOW_HOME")) / "platforms/ihp-sg13g2/lib"
    sram = Path(require_env("PDK_ROOT")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    liberty = [require_file(platform / "sg13g2_stdcell_typ_1p20V_25C.lib"),
               require_file(sram / "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"),
               require_file(sram / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib")]
    environment = {
        "POWER_LIBERTY": " ".join(str(path) for path in liberty),
        "POWER_NETLISTS": " ".join(str(path) for path in netlists),
        "POWER_TOP": "topaz_rx",
        "POWER_CLOCKS": " ".join(f"{port} {period}" for port, period in clocks.items()),
        "POWER_ACTIVITY": " ".join(f"{stimulus} {path}" for stimulus, path in activity_files.items()),
    }
    os.environ.update(environment)
    sta = require_tool("sta")
    lines = run([sta, "-no_init", "-no_splash", "-exit", require_file(ROOT / "scripts/idle_power.tcl")],
                args.build / "sta.log", args.timeout)
    if not any(line.strip() == "POWER DONE" for line in lines):
        raise CheckError(f"sta stopped before its last report (see {args.build / 'sta.log'})")
    for line in lines:
        if line.startswith("Error"):
            raise CheckError(f"sta: {line.strip()}")

    # GROUPS PER STIMULUS
    results = {}
    annotated = {}
    stimulus = None
    for line in lines:
        match = re.match(r"^ANNOTATED (\w+) cells (\d+) pins (\d+) inputs (\d+)$", line.strip())
        if match:
            annotated[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
            continue
        match = re.match(r"^POWER (\w+)$", line.strip())
        if match:
            stimulus = match.group(1)
            results[stimulus] = {}
            continue
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and stimulus:
            results[stimulus][match.group(1)] = dict(zip(POWER_COLUMNS, (float(match.group(index))
                                                                         for index in range(2, 6))))
    for name in activity_files:
        groups = results.get(name, {})
        missing = [group for group in STANDARD_GROUPS + LEFT_OUT_GROUPS + ["Total"] if group not in groups]
        if missing:
            raise CheckError(f"report_power for {name} lacks {', '.join(missing)} (see {args.build / 'sta.log'})")
        if name not in annotated:
            raise CheckError(f"sta did not annotate {name}")
    return results, annotated


# GATE-LEVEL MODELS
# The kit's cell models take their clocks and data through specify-block
# delayed signals, which Verilator leaves undriven, so zero-delay models are
# written from the typical Liberty's functions instead
def group_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def liberty_groups(text, kind):
    pattern = re.compile(kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    groups = {}
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return groups
        end = group_end(text, match.end())
        groups[match.group(1).strip()] = text[match.end():end - 1]
        position = end


def liberty_attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def liberty_cells(path, names):
    text = require_file(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in names:
            continue
        body = text[match.end():group_end(text, match.end()) - 1]
        # A scan cell's test_cell group repeats its pins and flip-flop without the scan mux
        test_cell = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test_cell:
            body = body[:test_cell.start()] + body[group_end(body, test_cell.end()):]
        pins = {}
        for pin, pin_body in liberty_groups(body, r"\bpin").items():
            direction = liberty_attribute(pin_body, "direction")
            if direction in ("input", "output"):
                pins[pin] = (direction, liberty_attribute(pin_body, "function")
                             or liberty_attribute(pin_body, "state_function"))
        cells[name] = {
            "pins": pins,
            "ff": liberty_groups(body, r"\bff"),
            "latch": liberty_groups(body, r"\blatch"),
            "clock_gate": liberty_attribute(body, "clock_gating_integrated_cell"),
        }
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"{path} has no cell {', '.join(missing)}")
    return cells


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def product():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            return "(~" + unary() + ")"
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {function}")
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    result = alternatives()
    if position != len(tokens):
        raise CheckError(f"Liberty function not understood: {function}")
    return result


def cell_model(name, cell):
    inputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    if cell["clock_gate"]:
        # Latch open while the clock is low, as in the cell's state table
        enables = [pin for pin in inputs if pin != "CLK"]
        lines += ["  reg open;", "  always_latch", "    if (!CLK)", f"      open = {' | '.join(enables)};"]
        lines += [f"  assign {pin} = CLK & open;" for pin in outputs]
    for (state, inverted), body in [(tuple(part.strip() for part in key.split(",")), value)
                                    for key, value in cell["ff"].items()]:
        clocked_on = verilog_expression(liberty_attribute(body, "clocked_on"))
        next_state = verilog_expression(liberty_attribute(body, "next_state"))
        clear = liberty_attribute(body, "clear")
        lines += [f"  reg {state};", f"  wire {state}_clock = {clocked_on};", f"  wire {state}_next = {next_state};"]
        if clear:
            lines += [f"  wire {state}_clear = {verilog_expression(clear)};",
                      f"  always @(posedge {state}_clock or posedge {state}_clear)",
                      f"    if ({state}_clear) {state} <= 1'b0;", f"    else {state} <= {state}_next;"]
        else:
            lines += [f"  always @(posedge {state}_clock) {state} <= {state}_next;"]
        lines += [f"  wire {inverted} = ~{state};"]
    for (state, inverted), body in [(tuple(part.strip() for part in key.split(",")), value)
                                    for key, value in cell["latch"].items()]:
        enable = verilog_expression(liberty_attribute(body, "enable"))
        data = verilog_expression(liberty_attribute(body, "data_in"))
        clear = liberty_attribute(body, "clear")
        lines += [f"  reg {state};", "  always_latch"]
        if clear:
            lines += [f"    if ({verilog_expression(clear)}) {state} = 1'b0;",
                      f"    else if ({enable}) {state} = {data};"]
        else:
            lines += [f"    if ({enable}) {state} = {data};"]
        lines += [f"  wire {inverted} = ~{state};"]
    if not cell["clock_gate"]:
        for pin in outputs:
            function = cell["pins"][pin][1]
            if function is None:
                raise CheckError(f"Liberty gives {name}/{pin} no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Cell instances of each module: {module: [(cell, instance, {pin: net})]}
def read_connections(path):
    modules = {}
    text = require_file(path).read_text()
    for module in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        instances = []
        body = module.group(2)
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body,
                                 re.MULTILINE | re.DOTALL):
            if match.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)?\s*\)", match.group(3)):
                if pin.group(2):
                    pins[pin.group(1)] = pin.group(2).lstrip("\\")
            instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
        modules[module.group(1)] = instances
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def write_models(args, modules):
    used = {cell for instances in modules.values() for cell, _, _ in instances
            if cell not in modules and not MACRO_CELL.match(cell)}
    platform = Path(require_env("FLOW_HOME")) / "platforms/ihp-sg13g2/lib"
    cells = liberty_cells(platform / "sg13g2_stdcell_typ_1p20V_25C.lib", used)
    models = args.build / "cell_models.sv"
    models.write_text("// Generated by scripts/check_idle_power.py from the typical Liberty\n"
                      + "\n\n".join(cell_model(name, cells[name]) for name in sorted(cells)) + "\n")
    outputs = {name: [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
               for name, cell in cells.items()}
    return models, outputs


def build_gate_bench(args, netlists, models):
    verilator = require_tool("verilator")
    pdk = Path(require_env("PDK_ROOT")) / PDK_REF / "sg13g2_sram/verilog"
    srams = [require_file(pdk / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             require_file(pdk / "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
             require_file(pdk / "RM_IHPSG13_1P_256x48_c2_bm_bist.v")]
    # Only the netlists' own nets are traced, not the inside of a cell model
    control = args.build / "trace.vlt"
    control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in [models] + srams))
    sources = [control, models] + srams + list(netlists)
    sources += sorted((ROOT / "tb").glob("*.sv")) + [require_file(ROOT / "scripts/power_window.sv")]
    work = args.build / "gate_bench"
    program = work / "power_window"
    # The netlists' own net names (_01775_) begin with an underscore, which
    # Verilator leaves untraced unless told
    command = [verilator, "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", "power_window",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Mdir", work, "-o", "power_window", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "sources.sha256"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return program
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    run(command, args.build / "gate_bench_build.log", args.timeout * 4)
    require_file(program)
    stamp.write_text(digest.hexdigest())
    return program


# Every cell output takes its net's toggles
def write_gate_activity(file, signals, modules, outputs, input_ports):
    lines = []
    found = 0
    total = 0
    partitions = [name for cell, name, _ in modules["topaz_rx"] if cell == PARTITION_CELL]
    if len(partitions) != 4:
        raise CheckError(f"the top netlist places {len(partitions)} partitions, not 4")
    scopes = [("topaz_rx", "")] + [("topaz_ctx", partition + ".") for partition in partitions]
    for module, prefix in scopes:
        for cell, name, pins in modules[module]:
            pairs = {}
            for port in outputs.get(cell, []):
                net = pins.get(port)
                if net is None:
                    continue
                total += 1
                signal = signals.get(prefix + net)
                if signal is not None:
                    found += 1
                    pairs[port] = signal
            if MACRO_CELL.match(cell):
                for port, net in pins.items():
                    signal = signals.get(prefix + net)
                    if signal is not None:
                        pairs[port] = signal
            if pairs:
                entries = " ".join(f"{port} {{{density:.6g} {duty:.6g}}}" for port, (density, duty) in pairs.items())
                lines.append(f"annotate {{{tcl_path(prefix.replace('.', '/') + name)}}} {{{entries}}}")
    for port in input_ports:
        signal = signals.get(port)
        if signal is None:
            raise CheckError(f"no activity for the input {port}")
        lines.append(f"annotate_input {{{port}}} {signal[0]:.6g} {signal[1]:.6g}")
    Path(file).write_text("\n".join(lines) + "\n")
    return found, total


# Clock gates and register groups that still switch in the idle window
def idle_toggles(signals, modules):
    gates = {}
    registers = {}
    partitions = [name for cell, name, _ in modules["topaz_rx"] if cell == PARTITION_CELL]
    scopes = [("topaz_rx", "")] + [("topaz_ctx", partition + ".") for partition in partitions]
    for module, prefix in scopes:
        for cell, name, pins in modules[module]:
            if CLOCK_GATE_CELL.match(cell) and "GCLK" in pins and "CLK" in pins:
                passed = signals.get(prefix + pins["GCLK"], (0.0, 0.0))[0]
                clock = signals.get(prefix + pins["CLK"], (0.0, 0.0))[0]
                group = gates.setdefault(re.sub(r"\[\d+\]", "[*]", prefix + name), [0, 0, 0.0])
                group[1] += 1
                if passed > 0.0:
                    group[0] += 1
                    group[2] = max(group[2], passed / clock if clock > 0.0 else 1.0)
            elif SEQUENTIAL_CELL.match(cell) and "Q" in pins:
                group = registers.setdefault(re.sub(r"\[\d+\]", "[*]", prefix + re.split(r"\.", name)[0]), [0, 0])
                group[1] += 1
                if signals.get(prefix + pins["Q"], (0.0, 0.0))[0] > 0.0:
                    group[0] += 1
    open_gates = sorted(((share, count, total, name) for name, (count, total, share) in gates.items() if count),
                        reverse=True)
    toggling = sorted(((count, total, name) for name, (count, total) in registers.items() if count), reverse=True)
    return open_gates, sum(total for _, total, _ in gates.values()), toggling


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


# Paragraphs and list items to 105 columns, tables as they are
def wrap(lines):
    wrapped = []
    for line in lines:
        if line.startswith("=") or "  " in line.strip() or len(line) <= 105:
            wrapped.append(line)
        else:
            indent = "  " if line.startswith("- ") else ""
            wrapped += textwrap.wrap(line, 105, subsequent_indent=indent, break_on_hyphens=False)
    return wrapped


def write_doc(path, args, rows, percent, passed, details):
    header = ["window", "clock tree", "sequential", "combinational", "leakage", "standard cells", "SRAMs", "total"]
    names = {"load": "full load", "idle": "idle"}
    body = [[names[name]] + [f"{value:.3f}" for value in values] for name, values in rows]
    text = [".. Generated by scripts/check_idle_power.py (make power-idle POWER_STAGE=6_final).",
            "   Regenerate it rather than edit it.", "", "Power", "=====", ""]
    text += wrap(details["intro"]) + [""] + table(header, body) + [""]
    text += wrap([f"Idle standard-cell power is {percent:.1f}% of full load, against the specification's limit "
                  f"of {args.limit:g}%, so the target is {'met' if passed else 'missed'}.", ""])
    text += wrap(details["notes"])
    Path(path).write_text("\n".join(text).rstrip() + "\n")


def check_gate_level(args, clocks):
    # NETLISTS
    netlist_dir = args.build / "netlist"
    netlist_dir.mkdir(exist_ok=True)
    ctx_netlist = netlist_dir / "topaz_ctx.v"
    top_netlist = netlist_dir / "topaz_rx.v"
    shutil.copyfile(require_file(args.ctx_netlist), ctx_netlist)
    shutil.copyfile(require_file(args.top_netlist), top_netlist)
    modules = read_connections(ctx_netlist)
    modules.update(read_connections(top_netlist))
    for module in ("topaz_rx", "topaz_ctx"):
        if module not in modules:
            raise CheckError(f"no module {module} in the netlists")
    inputs = top_inputs(top_netlist, clocks)
    models, outputs = write_models(args, modules)

    # ACTIVITY OF BOTH STIMULI
    program = build_gate_bench(args, [ctx_netlist, top_netlist], models)
    activity_files = {}
    windows = {}
    idle_signals = None
    for stimulus, test, start_figure, end_figure in STIMULI:
        start, end = window(args, program, test, start_figure, end_figure)
        signals = activity(args, program, test, start, end)
        activity_files[stimulus] = args.build / f"{stimulus}_activity.tcl"
        found, total = write_gate_activity(activity_files[stimulus], signals, modules, outputs, inputs)
        windows[stimulus] = (test, start, end)
        print(f"{stimulus}: gate-level bench run {test} passes, window {start / 1000:.3f} to {end / 1000:.3f} us "
              f"({(end - start) / clocks['core_clk']:.0f} core cycles), {found} of {total} cell outputs annotated")
        if found < 0.99 * total:
            raise CheckError(f"only {found} of {total} cell outputs of the netlists have a simulated net")
        if stimulus == "idle":
            idle_signals = signals

    # POWER
    os.environ["POWER_SPEF"] = f"{require_file(args.top_spef)} {require_file(args.ctx_spef)}"
    results, annotated = report_power(args, [ctx_netlist, top_netlist], activity_files, clocks)
    rows = []
    standard = {}
    for stimulus in activity_files:
        groups = results[stimulus]
        dynamic = {group: (groups[group]["internal"] + groups[group]["switching"]) * 1e3 for group in STANDARD_GROUPS}
        leakage = sum(groups[group]["leakage"] for group in STANDARD_GROUPS) * 1e3
        standard[stimulus] = sum(groups[group]["total"] for group in STANDARD_GROUPS) * 1e3
        sram = groups["Macro"]["total"] * 1e3
        rows.append((stimulus, [dynamic["Clock"], dynamic["Sequential"], dynamic["Combinational"], leakage,
                                standard[stimulus], sram, standard[stimulus] + sram]))
        print(f"{stimulus}: {standard[stimulus]:.3f} mW in standard cells (clock tree {dynamic['Clock']:.3f}, "
              f"sequential {dynamic['Sequential']:.3f}, combinational {dynamic['Combinational']:.3f}, "
              f"leakage {leakage:.3f}), SRAMs {sram:.3f} mW, {annotated[stimulus][1]} pins annotated")
    if standard["load"] <= 0.0:
        raise CheckError("full-load power is zero")
    percent = 100.0 * standard["idle"] / standard["load"]
    passed = percent <= args.limit

    # IDLE TOGGLES
    open_gates, gate_count, register_groups = idle_toggles(idle_signals, modules)
    print(f"idle: {sum(count for _, count, _, _ in open_gates)} of {gate_count} clock gates switch")
    for share, count, total, name in open_gates:
        print(f"idle: {count} of {total} clock gates {name} switch, passing at most {100.0 * share:.1f}% "
              "of their clock's edges")
    for count, total, group in register_groups:
        print(f"idle: {count} of {total} registers of {group} toggle")

    # Nets of the SPEF whose pins the netlist lacks (the flow's netlist leaves
    # out the antenna diodes)
    counts = dict((kind.strip(), int(count)) for count, kind in
                  re.findall(r"^Found (\d+) ((?:partially )?)unannotated drivers", (args.build / "sta.log").read_text(),
                             re.MULTILINE))
    if set(counts) != {"", "partially"}:
        raise CheckError(f"sta gave no count of unannotated drivers (see {args.build / 'sta.log'})")
    print(f"parasitics: {counts['']} drivers without extracted wire, {counts['partially']} with part of it")

    if args.doc:
        idle_test, idle_start, idle_end = windows["idle"]
        load_test, load_start, load_end = windows["load"]
        cycles = {name: (end - start) / clocks["core_clk"] for name, (_, start, end) in windows.items()}
        details = {
            "intro": [
                "Power is taken at the typical corner (1.20 V, 25 C) on the routed netlists of both levels with "
                "their extracted parasitics and built clock trees. The switching activity comes from a zero-delay "
                "simulation of those netlists, clock trees included, under the top-level testbench, so every "
                "clock buffer, clock gate and register switches as it did there.",
                "",
                f"The netlists are those of run {args.run or '(not named)'} "
                f"(``{'/'.join(args.top_netlist.parts[-3:])}`` and ``{'/'.join(args.ctx_netlist.parts[-3:])}``), "
                f"read with {args.top_spef.name} of each level, the partition's on each of its four copies. "
                "The two windows are:",
                "",
                f"- idle: bench run ``{idle_test}`` from {idle_start / 1000:.3f} to {idle_end / 1000:.3f} us "
                f"({cycles['idle']:.0f} core cycles), with the lanes clocked, every ``laneN_valid`` low, no context "
                "assigned and every ``sts_busy`` low",
                f"- full load: bench run ``{load_test}`` from {load_start / 1000:.3f} to {load_end / 1000:.3f} us "
                f"({cycles['load']:.0f} core cycles), with all four contexts running, both slots loaded, a replay "
                "and the lanes at full rate",
                "",
                "Figures are in mW. Clock tree, sequential and combinational are the standard cells' dynamic power "
                "(internal and switching), and leakage is theirs too. The SRAMs' figure holds their dynamic and "
                "leakage power.",
            ],
            "notes": [
                "The SRAM figures come from the kit's Liberty views of the 256x48 and 256x32 macros at typical, "
                "with the simulated activity at their pins. The kit gives these macros slow, typical and fast "
                "views, so no SRAM figure rests on a typical-only model. The standard cells' figures use the "
                f"flow's nominal extraction ({args.top_spef.name}), which the typical corner shares. "
                f"{counts['']} drivers have no extracted wire, such as the clock trees' dummy loads, whose "
                f"outputs drive nothing, and {counts['partially']} keep part of their wire unannotated, since "
                "the flow's netlist leaves out the antenna diodes that the SPEF holds. Cells that only fill, "
                "tap or decouple are not counted.",
                "",
                "The plan lets the lane trees, the FIFO write control, the always-on core branch and the word "
                "index switch in idle. These clock gates pass edges in the idle window (indices folded into "
                "``[*]``):",
                "",
            ] + table(["clock gates", "switching", "of", "edges passed, at most"],
                      [[f"``{name}``", count, total, f"{100.0 * share:.1f}%"]
                       for share, count, total, name in open_gates]) + [
                "",
                "and these registers toggle there, grouped by the first part of their name:",
                "",
            ] + table(["registers", "toggling", "of"],
                      [[f"``{group}``", count, total] for count, total, group in register_groups]) + [""],
        }
        write_doc(args.doc, args, rows, percent, passed, details)

    text = (f"idle {standard['idle']:.3f} mW is {percent:.1f}% of full load {standard['load']:.3f} mW "
            f"in standard cells (limit {args.limit:g}%), routed netlists with parasitics and gate-level activity")
    return passed, text


def check():
    args = parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    clocks = clock_periods()
    if args.top_spef or args.ctx_spef:
        if not (args.top_spef and args.ctx_spef):
            raise CheckError("routed netlists need both --top-spef and --ctx-spef")
        return check_gate_level(args, clocks)
    os.environ["POWER_SPEF"] = ""

    # NETLISTS
    # Copied first, since the flow may rewrite them during the run
    netlist_dir = args.build / "netlist"
    netlist_dir.mkdir(exist_ok=True)
    ctx_netlist = netlist_dir / "topaz_ctx.v"
    top_netlist = netlist_dir / "topaz_rx.v"
    shutil.copyfile(require_file(args.ctx_netlist), ctx_netlist)
    shutil.copyfile(require_file(args.top_netlist), top_netlist)
    ctx_cells = read_netlist(ctx_netlist)
    top_cells = read_netlist(top_netlist)
    inputs = top_inputs(top_netlist, clocks)

    # ACTIVITY OF BOTH STIMULI
    program = build_bench(args)
    activity_files = {}
    counts = None
    for stimulus, test, start_figure, end_figure in STIMULI:
        start, end = window(args, program, test, start_figure, end_figure)
        signals = activity(args, program, test, start, end)
        activity_files[stimulus] = args.build / f"{stimulus}_activity.tcl"
        counts, entries = write_activity(activity_files[stimulus], signals, top_cells, ctx_cells, inputs)
        print(f"{stimulus}: bench run {test} passes, window {start / 1000:.3f} to {end / 1000:.3f} us, "
              f"{entries} annotations")
    for level, (found, registers) in counts.items():
        share = 100.0 * found / registers if registers else 0.0
        print(f"{level}: {found} of {registers} registers take their activity from the simulation ({share:.1f}%)")
        if share < args.min_annotated:
            raise CheckError(f"only {share:.1f}% of the {level} registers match the simulated RTL "
                             f"(at least {args.min_annotated}%), the netlist is older than the RTL")

    # POWER
    results, annotated = report_power(args, [ctx_netlist, top_netlist], activity_files, clocks)
    standard = {}
    for stimulus in activity_files:
        groups = results[stimulus]
        standard[stimulus] = sum(groups[group]["total"] for group in STANDARD_GROUPS)
        parts = ", ".join(f"{group.lower()} {groups[group]['total'] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"{stimulus}: {standard[stimulus] * 1e3:.3f} mW in standard cells ({parts}), "
              f"SRAMs {groups['Macro']['total'] * 1e3:.3f} mW left out, {annotated[stimulus][1]} pins annotated")
    if standard["load"] <= 0.0:
        raise CheckError("full-load power is zero")
    percent = 100.0 * standard["idle"] / standard["load"]
    text = (f"idle {standard['idle'] * 1e3:.3f} mW is {percent:.1f}% of full load {standard['load'] * 1e3:.3f} mW "
            f"in standard cells (limit {args.limit:g}%), estimate from RTL activity on the synthesized netlist")
    return percent <= args.limit, text


if __name__ == "__main__":
    exit_with(NAME, check)
