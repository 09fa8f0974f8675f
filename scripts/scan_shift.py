#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of a gate-level netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY      = Path(__file__).resolve().parent.parent
MACRO_MODEL     = REPOSITORY / "tb" / "fakeregfile_32x46.sv"
CELL_FILES      = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
TOP             = "hanover_lq"
HALF_PERIOD     = 5
HELD_HIGH       = ("core_rst_n", "cfg_rst_n", "scan_en", "test_mode")
CLOCKS          = ("core_clk", "cfg_clk")
REPORTED_ERRORS = 3
SEQUENTIAL      = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
FLOP_DELAY_NS   = "0.01"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[3].isdigit():
            index = int(fields[1])
            if fields[4] not in ("0", "1"):
                raise Failure(f"{path}:{number}: bad parity: {line}")
            chains[index] = {"clock": fields[2], "length": int(fields[3]),
                             "parity": int(fields[4]), "flops": []}
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            chain, order, name, parity = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain not in chains or order != len(chains[chain]["flops"]) + 1 or parity not in ("0", "1"):
                raise Failure(f"{path}:{number}: flop out of order: {line}")
            chains[chain]["flops"].append((name, int(parity)))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")

    if not chains or sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains missing or not numbered from 0")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise Failure(f"{path}: chain {index} lists {len(chain['flops'])} of {chain['length']} flops")
        if chain["flops"][-1][1] != chain["parity"]:
            raise Failure(f"{path}: chain {index} parity differs from its last flop")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The kit ships Verilog for its RVT cells only. The simulation copy of the
# netlist therefore names every LVT and SLVT cell by its RVT twin, which has
# the same function.

def prepare_netlist(source, target):
    text = source.read_text()
    header = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not header:
        raise Failure(f"{source}: no module {TOP}")

    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        ports.append((direction, name, 1 if high is None else int(high) - int(low) + 1))
    if not ports:
        raise Failure(f"{source}: no port declarations")

    instances = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances.add(match.group(1).lstrip("\\"))

    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    target.write_text(text)
    return ports, instances


# The kit's flip-flops switch their output with no delay, like every other
# cell model, so a simulation without delays orders a clock edge and the data
# that it launches only by the simulator's event queue. Run 20's final
# netlist failed 7 of 16 chains, each from one flop onwards, where chain
# neighbours sit at different depths of the clock tree: in chain 3 a flop
# 10 cells below the clock root takes its scan input from a pointer gate
# register 15 cells below it (behind the shared delay cells in front of that
# gate), in chain 1 a load-port register (9 cells) from a snoop register
# (11). The same netlist passed every chain with the flops' outputs 10 ps
# after their clock. The copy of
# the sequential models in the work folder therefore gives each flip-flop's
# output buffer that delay, so that the whole clock tree, which has none,
# settles before any register changes. Latches and clock gates keep no
# delay. Shift timing itself is the sign-off's, in the shift mode at every
# corner.

def delay_flops(source, target):
    text = source.read_text()
    delayed, modules = [], 0
    output = []
    module = None
    for line in text.splitlines(keepends=True):
        if match := re.match(r"module\s+(\w+)", line):
            module = match.group(1)
            if re.match(r"(DFF|SDF)\w+_ASAP7_75t_R$", module):
                modules += 1
        elif module and re.match(r"(DFF|SDF)", module) and re.fullmatch(r"\s*buf \((QN?), int_fwire_IQN?\);\s*", line):
            line = line.replace("buf (", f"buf #{FLOP_DELAY_NS} (", 1)
            delayed.append(module)
        output.append(line)
    if modules == 0 or sorted(delayed) != sorted(set(delayed)) or len(delayed) != modules:
        raise Failure(f"{source}: {len(delayed)} flip-flop outputs delayed in {modules} flip-flop models")
    target.write_text("".join(output))
    return modules


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# A bit driven on scan_in before edge c is seen on scan_out before edge
# c + length, inverted when the chain parity is odd. The flop at order i
# holds, after edge c, the bit driven before edge c + 1 - i, inverted by its
# own parity.

def patterns(chains, seed):
    longest = max(chain["length"] for chain in chains.values())
    cycles  = 2 * longest + 1
    generator = random.Random(seed)
    stream = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}

    words, expected, masks = [], [], []
    for cycle in range(cycles):
        word = value = mask = 0
        for index, chain in chains.items():
            word |= stream[index][cycle] << index
            if cycle >= chain["length"]:
                value |= (stream[index][cycle - chain["length"]] ^ chain["parity"]) << index
                mask  |= 1 << index
        words.append(word)
        expected.append(value)
        masks.append(mask)

    flops = []
    for index, chain in chains.items():
        for order, (name, parity) in enumerate(chain["flops"], 1):
            flops.append((index, order, name, stream[index][longest - order] ^ parity))
    return longest, cycles, words, expected, masks, flops


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, ports, chains, load_cycle, cycles, flops):
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # Ports
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            if name == "scan_out":
                connections.append(f"    .{name}({name})")
            continue
        if name in CLOCKS or name == "scan_in":
            connections.append(f"    .{name}({name})")
        else:
            value = "1'b1" if name in HELD_HIGH else f"{width}'d0"
            connections.append(f"    .{name}({value})")

    lines += [
        "  reg core_clk = 1'b0;",
        "  reg cfg_clk  = 1'b0;",
        f"  reg  [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  reg  [{count - 1}:0] stream      [0:{cycles - 1}];",
        f"  reg  [{count - 1}:0] expected    [0:{cycles - 1}];",
        f"  reg  [{count - 1}:0] compared    [0:{cycles - 1}];",
        f"  integer mismatches [0:{count - 1}];",
        f"  integer flop_errors [0:{count - 1}];",
        f"  integer samples [0:{count - 1}];",
        "  integer cycle, chain;",
        "",
        f"  always #{HALF_PERIOD} core_clk = ~core_clk;",
        f"  always #{HALF_PERIOD} cfg_clk  = ~cfg_clk;",
        "",
        f"  {TOP} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ]

    # Flop contents after the load
    lines.append("  task check_flops;")
    lines.append("    begin")
    for index, order, name, value in flops:
        reference = f"dut.{verilog_name(name)}.QN"
        lines.append(f"      if ({reference} !== 1'b{value}) begin")
        lines.append(f"        if (flop_errors[{index}] < {REPORTED_ERRORS}) "
                     f"$display(\"FLOP chain %0d order %0d expected %b got %b\", "
                     f"{index}, {order}, 1'b{value}, {reference});")
        lines.append(f"        flop_errors[{index}] = flop_errors[{index}] + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Shift
    lines += [
        "  initial begin",
        "    $readmemh(\"stream.mem\", stream);",
        "    $readmemh(\"expected.mem\", expected);",
        "    $readmemh(\"compared.mem\", compared);",
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "      mismatches[chain] = 0;",
        "      flop_errors[chain] = 0;",
        "      samples[chain] = 0;",
        "    end",
        "",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stream[cycle];",
        "      #4;",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (compared[cycle][chain]) begin",
        "          samples[chain] = samples[chain] + 1;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        f"            if (mismatches[chain] < {REPORTED_ERRORS}) $display(\"MISMATCH chain %0d cycle %0d expected %b got %b\",",
        "              chain, cycle, expected[cycle][chain], scan_out[chain]);",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        f"      if (cycle == {load_cycle}) check_flops;",
        "      #6;",
        "    end",
        "",
        f"    for (chain = 0; chain < {count}; chain = chain + 1)",
        "      $display(\"RESULT chain %0d samples %0d mismatches %0d flop_errors %0d\",",
        "        chain, samples[chain], mismatches[chain], flop_errors[chain]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_words(path, words, count):
    digits = (count + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(command, work, timeout, log):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s")
    except OSError as error:
        raise Failure(f"{command[0]} did not start: {error}")
    output = result.stdout + result.stderr
    (work / log).write_text(output)
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}:\n{output[-3000:]}")
    return output, time.monotonic() - start


# Icarus cannot read some specify paths of the kit's flip-flops, which a
# run without delays does not use, and warns about the missing time units.
# Any other compiler line fails the run.
COMPILE_NOTES = (
    re.compile(r"\S+_RVT_\S+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\."),
    re.compile(r".*: warning: Some (design elements|modules) have no explicit time unit.*"),
    re.compile(r"\s*: This may cause confusing timing results\..*"),
    re.compile(r"\s*: Affected design elements are:"),
    re.compile(r"\s*:\s+-- (module|package) \S+ declared here: .*"),
)


def check_compile(output):
    for line in output.splitlines():
        if line.strip() and not any(note.fullmatch(line) for note in COMPILE_NOTES):
            raise Failure(f"unexpected compiler output: {line}")


def read_results(output, chains):
    results = {}
    errors = []
    for line in output.splitlines():
        if match := re.fullmatch(r"RESULT chain (\d+) samples (\d+) mismatches (\d+) flop_errors (\d+)", line):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.startswith(("MISMATCH chain ", "FLOP chain ")):
            errors.append(line)
        elif line == "DONE" or re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line):
            continue
        else:
            raise Failure(f"unparsed simulator output: {line}")
    if "DONE" not in output.splitlines() or sorted(results) != sorted(chains):
        raise Failure("simulation ended without a result for every chain")
    return results, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    cell_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = [cell_dir / name for name in CELL_FILES] + [MACRO_MODEL]
    for path in [arguments.netlist, arguments.chains, *sources]:
        if not path.is_file():
            raise Failure(f"missing file {path}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift.vvp", "compile.log", "simulation.log"):
        (work / stale).unlink(missing_ok=True)

    # Inputs
    sources[CELL_FILES.index(SEQUENTIAL)] = work / SEQUENTIAL
    delay_flops(cell_dir / SEQUENTIAL, work / SEQUENTIAL)
    chains = read_chains(arguments.chains)
    ports, instances = prepare_netlist(arguments.netlist, work / "netlist.v")
    port_widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out"):
        if port_widths.get(name) != len(chains):
            raise Failure(f"{name} is {port_widths.get(name)} bits wide for {len(chains)} chains")
    missing = [name for chain in chains.values() for name, _ in chain["flops"] if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")

    longest, cycles, words, expected, masks, flops = patterns(chains, arguments.seed)
    write_words(work / "stream.mem", words, len(chains))
    write_words(work / "expected.mem", expected, len(chains))
    write_words(work / "compared.mem", masks, len(chains))
    write_testbench(work / "scan_shift_tb.sv", ports, chains, longest, cycles, flops)

    # Compile and shift
    compile_output, compile_time = run(
        ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", "scan_shift_tb.sv",
         "netlist.v", *[str(path) for path in sources]], work, arguments.timeout, "compile.log")
    check_compile(compile_output)
    output, simulation_time = run(["vvp", "-n", "scan_shift.vvp"], work, arguments.timeout, "simulation.log")
    results, errors = read_results(output, chains)

    # Report
    failed = 0
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'parity':>6} {'samples':>7} {'mismatches':>10} {'flop errors':>11}")
    for index, chain in chains.items():
        samples, mismatches, flop_errors = results[index]
        bad = mismatches > 0 or flop_errors > 0 or samples != cycles - chain["length"]
        failed += bad
        print(f"{index:>5} {chain['clock']:<9} {chain['length']:>6} {chain['parity']:>6} {samples:>7} "
              f"{mismatches:>10} {flop_errors:>11}{'  FAIL' if bad else ''}")
    for line in errors:
        print(line)
    print(f"scan_shift: {cycles} cycles, compile {compile_time:.0f} s, simulation {simulation_time:.0f} s")
    if failed:
        raise Failure(f"{failed} of {len(chains)} chains do not return their pattern")
    print(f"scan_shift: PASS, {len(chains)} chains, {sum(len(c['flops']) for c in chains.values())} flops")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan_shift: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
