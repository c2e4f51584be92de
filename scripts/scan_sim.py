#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "topaz_ctx"
MARKER = "11101000"  # holds 111, which the 0011 pattern never does
CLOCK_PERIOD_NS = 40


class ScanError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {timeout} s (see {log})")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} exited with {result.returncode} (see {log})")


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ScanError(f"{name} is not installed")
    return path


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise ScanError(f"no {what} at {path}")
    return path


# NETLISTS
def write_netlist(level, build, stage, work):
    database = existing(build / level / "results" / f"{stage}.odb", f"{level} database")
    netlist = work / f"{level}.v"
    probes = work / f"{level}.probes"
    env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist), SCAN_PROBES=str(probes))
    run([tool("openroad"), "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/scan_netlist.tcl")],
        work / f"{level}_netlist.log", 600, env)
    return netlist, probes


def module_ports(netlist, module):
    text = netlist.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        raise ScanError(f"{netlist} has no module {module}")
    body = text[start:text.find("endmodule", start)]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        raise ScanError(f"module {module} in {netlist} has no ports")
    return ports


def instantiated(netlist):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", netlist.read_text(), re.M))


# CELL MODELS
# Standard cells come from read_liberty; the clock gate, which it leaves out,
# is written by hand. SRAMs read zero, since MEN is held low in test mode.
def cell_models(masters, work):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = existing(pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "standard cell Liberty")
    cells = work / "cells.v"
    run([tool("yosys"), "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; "
         f"write_verilog -noattr {cells}"], work / "cells.log", 600, dict(os.environ, TMPDIR="/tmp"))
    models = [cells, ROOT / "scripts/scan_clock_gate.v"]

    for master in sorted(m for m in masters if m.startswith("RM_IHPSG13_")):
        liberty = existing(pdk / f"sg13g2_sram/lib/{master}_typ_1p20V_25C.lib", f"{master} Liberty")
        stub = work / f"{master}.v"
        run([tool("yosys"), "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {stub}"],
            work / f"{master}.log", 600, dict(os.environ, TMPDIR="/tmp"))
        text = stub.read_text()
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s+)?(\w+);", text, re.M)
        ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
        stub.write_text(text.replace("endmodule", ties + "endmodule", 1))
        models.append(stub)
    return models


# CHAINS
def chain_report(level, build):
    report = existing(build / level / "reports" / "scan_chains.rpt", f"{level} chain report")
    chains = []
    for line in report.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 7:
            raise ScanError(f"{report}: unreadable line '{line}'")
        scan_in, scan_out, domain, length, first, last, lockup = fields
        bit = int(re.fullmatch(r"scan_in\[(\d+)\]", scan_in).group(1))
        if int(re.fullmatch(r"scan_out\[(\d+)\]", scan_out).group(1)) != bit:
            raise ScanError(f"{report}: {scan_in} ends at {scan_out}")
        chains.append({"bit": bit, "domain": domain, "length": length, "first": first})
    if not chains:
        raise ScanError(f"{report} lists no chain")
    return chains


def resolve_lengths(chains, partition_chains):
    lengths = {chain["bit"]: int(chain["length"]) for chain in partition_chains}
    for chain in chains:
        if chain["length"] == "-":
            pin = int(re.fullmatch(r"\w+/scan_in\[(\d+)\]", chain["first"]).group(1))
            chain["length"] = lengths[pin]
        else:
            chain["length"] = int(chain["length"])
    return chains


# TESTBENCH
# The database escapes brackets in flattened names; Verilog escapes the name
def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def testbench(level, ports, chains, probes, path):
    cycles = 2 * max(chain["length"] for chain in chains) + 8 * len(chains) + 2 * len(MARKER)
    scan_width = next(width for direction, name, width in ports if name == "scan_in")
    declarations = [f"  logic [{scan_width - 1}:0] scan_in = '0;", f"  wire [{scan_width - 1}:0] scan_out;"]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name.endswith("_clk"):
            connections.append(f".{name}(test_clk)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    probe_lines = [f"  wire probe_{index} = dut.{verilog_name(net)};" for index, net in enumerate(probes)]
    probe_names = ", ".join('"{}"'.format(net.replace("\\", "")) for net in probes) or '""'
    probe_values = ", ".join(f"probe_{index}" for index in reversed(range(len(probes)))) or "1'b1"

    def table(key):
        return ", ".join(str(chain[key]) for chain in chains)

    path.write_text(f"""// Scan shift testbench of {level}, generated by scripts/scan_sim.py.
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int PROBES = {max(1, len(probes))};
  localparam int MARKER_LENGTH = {len(MARKER)};
  localparam bit [MARKER_LENGTH-1:0] MARKER = {len(MARKER)}'b{MARKER};
  localparam int BIT [CHAINS] = '{{{table("bit")}}};
  localparam int LENGTH [CHAINS] = '{{{table("length")}}};
  localparam string PROBE_NAME [PROBES] = '{{{probe_names}}};

  logic test_clk = 1'b0;
{chr(10).join(declarations)}

  {PARTITION if level == PARTITION else "topaz_rx"} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // RESET SYNCHRONIZERS
{chr(10).join(probe_lines)}
  wire [PROBES-1:0] probe = {{{probe_values}}};

  // Each chain gets the 0011 pattern with the marker at its own place, so
  // that a chain wired to another port or of another length is seen
  function automatic bit stream(int chain, int cycle);
    int start = 8 * chain;
    if (cycle >= start && cycle < start + MARKER_LENGTH) return MARKER[MARKER_LENGTH - 1 - (cycle - start)];
    return (cycle % 4) >= 2;
  endfunction

  bit seen [CHAINS][CYCLES];
  int reset_cycles [PROBES];
  int failures = 0;

  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != stream(chain, cycle - lag)) count++;
    end
    return count;
  endfunction

  initial begin
    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[BIT[chain]];
        scan_in[BIT[chain]] = stream(chain, cycle);
      end
      for (int index = 0; index < PROBES; index++) begin
        if (!probe[index]) reset_cycles[index]++;
      end
      #{CLOCK_PERIOD_NS // 2} test_clk = 1'b1;
      #{CLOCK_PERIOD_NS // 2} test_clk = 1'b0;
    end

    // CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, LENGTH[chain]);
      automatic int found = -1;
      if (errors == 0) begin
        $display("pass: chain %0d returns the pattern after %0d cycles", BIT[chain], LENGTH[chain]);
      end else begin
        for (int lag = 0; lag < CYCLES / 2 && found < 0; lag++) begin
          if (mismatches(chain, lag) == 0) found = lag;
        end
        failures++;
        if (found >= 0)
          $display("FAIL: chain %0d returns the pattern after %0d cycles, not %0d", BIT[chain], found, LENGTH[chain]);
        else
          $display("FAIL: chain %0d returns no shifted copy of the pattern (%0d bits wrong at %0d cycles)",
                   BIT[chain], errors, LENGTH[chain]);
      end
    end

    // RESET DURING SHIFT
    // A synchronizer holding zeros asserts its domain's reset in functional
    // mode; with test_mode high the chains must shift through it unharmed
    for (int index = 0; index < PROBES; index++) begin
      if (PROBE_NAME[index] == "") begin
        $display("note: no reset synchronizer at this level");
        continue;
      end
      if (reset_cycles[index] == 0) begin
        failures++;
        $display("FAIL: %s never held its reset during shift", PROBE_NAME[index]);
      end else begin
        $display("pass: %s held its reset in %0d of %0d shift cycles", PROBE_NAME[index], reset_cycles[index], CYCLES);
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    else $display("SCAN SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
""")
    return cycles


# SIMULATION
def simulate(sources, work, threads, timeout):
    binary = work / "obj" / "Vscan_tb"
    if binary.exists():
        binary.unlink()
    run([tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_tb", "-Mdir", str(work / "obj"), "-j", str(threads), "--build-jobs", str(threads),
         *map(str, sources)], work / "verilator.log", timeout)
    log = work / "simulation.log"
    run([str(binary)], log, timeout)
    text = log.read_text()
    print(text.rstrip())
    if "SCAN SHIFT PASS" not in text or "FAIL" in text:
        raise ScanError(f"scan shift failed (see {log})")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed level.")
    parser.add_argument("level", choices=["topaz_ctx", "topaz_rx"])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--stage", default="3_place", help="database of the level, such as 3_place or 6_final")
    parser.add_argument("--partition-stage", default="3_place")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist of the level instead of the database")
    parser.add_argument("--patch", type=Path, help="Python script that alters the level's netlist in place")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    build = args.build.resolve()
    work = (args.work or build / args.level / "scan_sim").resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        for name in ("openroad", "yosys", "verilator"):
            tool(name)
        chains = chain_report(args.level, build)
        netlist, probes = write_netlist(args.level, build, args.stage, work)
        if args.netlist:
            netlist = existing(args.netlist, "netlist")
        if args.patch:
            run([sys.executable, str(existing(args.patch, "patch")), str(netlist)], work / "patch.log", 600)
        sources = [netlist]
        partition_chains = chains
        masters = instantiated(netlist)
        if args.level != PARTITION:
            partition_chains = chain_report(PARTITION, build)
            partition, _ = write_netlist(PARTITION, build, args.partition_stage, work)
            sources.append(partition)
            masters |= instantiated(partition)
        resolve_lengths(chains, partition_chains)
        ports = module_ports(netlist, args.level)
        probe_nets = [line for line in existing(probes, "probe list").read_text().splitlines() if line]
        if args.level != PARTITION and not probe_nets:
            raise ScanError(f"no reset synchronizer found in {args.level}")

        bench = work / "scan_tb.sv"
        cycles = testbench(args.level, ports, chains, probe_nets, bench)
        print(f"scan-sim {args.level}: {len(chains)} chains of "
              f"{', '.join(str(chain['length']) for chain in chains)} flip-flops, {cycles} shift cycles")
        simulate(cell_models(masters, work) + sources + [bench], work, args.threads, args.timeout)
    except ScanError as error:
        print(f"scan-sim {args.level}: FAIL: {error}")
        return 1
    print(f"scan-sim {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
