#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64
SNAPSHOT_CYCLES = 16
RESULT_LINE = re.compile(r"^SCAN SHIFT (PASS|FAIL)\b", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"scan shift check: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    name = unescape(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def read_chains(path):
    """Chains as {index: {"scan_in", "scan_out", "clock", "elements"}} from the stitching's list."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "exempt":
            continue
        if kind == "chain" and len(words) == 8 and words[4] == "clock" and words[6] == "flops":
            current = {"scan_in": words[2], "scan_out": words[3], "clock": words[5],
                       "flops": int(words[7]), "elements": []}
            chains[int(words[1])] = current
        elif kind in ("flop", "lockup") and len(words) == 2 and current is not None:
            current["elements"].append((kind, words[1]))
        elif kind == "partition" and len(words) == 4 and current is not None:
            current["elements"].append((kind, words[1], words[2], int(words[3])))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def flop_paths(chain, partitions):
    """Hierarchical paths of the chain's registers below the design, in shift order."""
    paths = []
    for element in chain["elements"]:
        if element[0] == "flop":
            paths.append(reference(element[1]))
        elif element[0] == "partition":
            _, instance, master, index = element
            if master not in partitions:
                fail(f"no chain list given for partition {master}")
            inner = partitions[master].get(index)
            if inner is None:
                fail(f"partition {master} has no chain {index}")
            paths += [f"{reference(instance)}.{path}" for path in flop_paths(inner, {})]
    own = sum(element[0] == "flop" for element in chain["elements"])
    if own != chain["flops"]:
        fail(f"chain through {chain['scan_in']} lists {own} registers, not {chain['flops']}")
    return paths


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in {netlist}")
    ports = {}
    for direction, _, names in re.findall(
            r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    if not ports:
        fail(f"no ports read from module {top} in {netlist}")
    return ports


def used_masters(netlists):
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
    for netlist in netlists:
        for master, _, first in instance.findall(Path(netlist).read_text()):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            masters.setdefault(master, False)
            masters[master] |= first != ")"
    return masters


def write_cell_models(netlists, kit_folder, own_modules, path):
    """The kit ships RVT models only, so each flavour a netlist uses is a renamed copy."""
    blocks = {}
    primitives = {}
    for source in sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1", text, re.M | re.S):
            if kind == "primitive":
                primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
            else:
                blocks.setdefault(name, body)
    if not blocks:
        fail(f"no cell models found in {kit_folder}")

    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for master, connected in sorted(used_masters(netlists).items()):
        if master in own_modules:
            continue
        match = KIT_CELL.match(master)
        model = blocks.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
        if model is not None:
            lines.append(f"module {master}{model}endmodule\n")
        elif match and not connected:
            lines.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no model for cell {master}")
    Path(path).write_text("\n".join(lines))


def write_testbench(path, top, ports, chains, partitions, seed):
    generator = random.Random(seed)
    order = sorted(chains)
    paths = {index: flop_paths(chains[index], partitions) for index in order}
    longest = max(len(found) for found in paths.values())
    cycles = longest + EXTRA_CYCLES
    clocks = {chains[index]["clock"] for index in order}
    scan_width = max(order) + 1

    lines = [
        "module scan_shift_tb;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {scan_width};",
        f"  localparam int SNAPSHOTS = {SNAPSHOT_CYCLES};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in = 'x;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  int length [CHAINS];",
        "  int errors [CHAINS];",
        "  int register_errors = 0;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clock = !clock;",
        "",
    ]

    connections = []
    for name, direction in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines.append("  initial begin")
    for index in order:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
        lines.append(f"    length[{index}] = {len(paths[index])};")
    lines.append("  end")
    lines.append("")

    # expected scan output: unknown until the chain is full, then the input with one inversion a register
    lines += [
        "  function automatic logic expected(int chain, int cycle, int position);",
        "    return pattern[chain][cycle - position + 1] ^ logic'(position % 2);",
        "  endfunction",
        "",
        "  task automatic check_register(int chain, int position, int cycle, logic value);",
        "    if (value !== expected(chain, cycle, position)) begin",
        "      register_errors++;",
        "      if (register_errors <= 10) begin",
        "        $display(\"chain %0d register %0d holds %b after cycle %0d, expected %b\", chain, position,",
        "          value, cycle, expected(chain, cycle, position));",
        "      end",
        "    end",
        "  endtask",
        "",
    ]

    # Every register is compared over several cycles, so that two registers that trade places in a
    # chain differ from the list in at least one of them.
    lines.append("  task automatic check_registers(int cycle);")
    for index in order:
        for position, register in enumerate(paths[index], 1):
            lines.append(f"    check_register({index}, {position}, cycle, dut.{register}.QN);")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    foreach (errors[chain]) begin",
        "      errors[chain] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      foreach (pattern[chain]) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "      @(posedge clock);",
        "      #1;",
        "      foreach (pattern[chain]) begin",
        "        if (length[chain] == 0) begin",
        "          continue;",
        "        end",
        "        if (cycle < length[chain] - 1 ? !$isunknown(scan_out[chain])",
        "            : scan_out[chain] !== expected(chain, cycle, length[chain])) begin",
        "          errors[chain]++;",
        "          if (errors[chain] <= 3) begin",
        "            $display(\"chain %0d cycle %0d: scan_out %b\", chain, cycle, scan_out[chain]);",
        "          end",
        "        end",
        "      end",
        "      if (cycle >= CYCLES - SNAPSHOTS) begin",
        "        check_registers(cycle);",
        "      end",
        "    end",
        "",
        "    foreach (errors[chain]) begin",
        "      $display(\"chain %0d length %0d inversions %0s errors %0d\", chain, length[chain],",
        "        length[chain] % 2 ? \"odd\" : \"even\", errors[chain]);",
        "    end",
        "    $display(\"%0d registers out of place\", register_errors);",
        "    if (register_errors == 0 && errors.sum() == 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return {index: len(paths[index]) for index in order}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=NETLIST,CHAINS",
                        help="netlist and chain list of a partition the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="own model of a macro")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--work", required=True, help="folder for the generated files")
    parser.add_argument("--simulator", required=True, help="simulator command; the files are appended")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlists = [args.netlist]
    partitions = {}
    for entry in args.partition:
        master, _, files = entry.partition("=")
        netlist, _, chain_list = files.partition(",")
        if not master or not netlist or not chain_list:
            fail(f"cannot read --partition {entry}")
        partitions[master] = read_chains(chain_list)
        netlists.append(netlist)
    for path in netlists + args.model:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    own = {re.search(r"^module\s+(\w+)", Path(model).read_text(), re.M).group(1) for model in args.model}
    own |= set(partitions) | {args.top}
    cells = work / "cells.v"
    write_cell_models(netlists, args.kit_models, own, cells)
    bench = work / "scan_shift_tb.sv"
    lengths = write_testbench(bench, args.top, read_ports(args.netlist, args.top), chains, partitions, args.seed)

    simulator = shlex.split(args.simulator)
    if not simulator:
        fail("no simulator command given")
    command = simulator + [str(cells)] + args.model + netlists + [str(bench)]
    log = work / "scan_shift.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run {simulator[0]}: {error}")
    text = log.read_text()
    verdict = RESULT_LINE.findall(text)
    if result.returncode != 0 or verdict != ["PASS"]:
        print("\n".join(text.splitlines()[-30:]))
        fail(f"simulation of {args.top} failed (exit {result.returncode}), log in {log}")
    for line in text.splitlines():
        if re.match(r"chain \d+ length", line):
            print(line)
    print(f"scan shift check of {args.top} passed: {len(lengths)} chains, lengths "
          + " ".join(str(lengths[index]) for index in sorted(lengths)))


if __name__ == "__main__":
    main()
