#!/usr/bin/env python3
"""Port traces of sign-off's mutants against the unmutated model, in every run of the top bench."""

import argparse
import csv
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

NO_MUTANT = -1
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.M)


class CheckError(Exception):
    pass


def read_list(path):
    """Mutant numbers and the runs each may change: none, all or a count."""
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit() or not (words[1] in ("none", "all") or words[1].isdigit()):
            raise CheckError(f"{path}:{number}: expected 'MUTANT none|all|RUNS', found '{line.strip()}'")
        if int(words[0]) in expected:
            raise CheckError(f"{path}:{number}: mutant {words[0]} listed twice")
        expected[int(words[0])] = words[1]
    if not expected:
        raise CheckError(f"{path}: no mutant listed")
    return expected


def expected_runs(expectation, runs):
    if expectation == "none":
        return 0
    if expectation == "all":
        return runs
    return int(expectation)


def read_mutants(folder):
    table = folder / "mutants.csv"
    if not table.is_file():
        raise CheckError(f"{table}: missing")
    with table.open(newline="") as handle:
        return {int(row["number"]): row for row in csv.DictReader(handle)}


def top_ports(model, top):
    """Ports of the top in the mutated model, as (direction, name, width)."""
    ports = []
    inside = False
    for line in model.read_text().splitlines():
        if line.startswith(f"module {top}("):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports.append((direction, name, width))
    if not ports:
        raise CheckError(f"{model}: no module {top} with ports")
    return ports


def copy_models(signoff, design, work):
    """Copies of sign-off's mutated models, and the build's file list in sign-off's order."""
    mutants = signoff / "mutants"
    models = work / "models"
    if models.exists():
        shutil.rmtree(models)
    models.mkdir(parents=True)
    for name in ("mutated.v", "nets.v", "bench0/models.sv"):
        if not (mutants / name).is_file():
            raise CheckError(f"{mutants / name}: missing")
        shutil.copy(mutants / name, models / Path(name).name)

    # sign-off renames the top's own RTL file to rtlN.sv, N its place in the design's list, so that the
    # mutated top replaces it
    files = list(design["files"])
    top = design["top"]
    for renamed in sorted(mutants.glob("rtl[0-9]*.sv")):
        index = int(renamed.stem[3:])
        if index >= len(files):
            raise CheckError(f"{renamed}: the design lists {len(files)} files")
        own = re.sub(r"\bsignoff_unmutated\b", top, renamed.read_text())
        if own != Path(files[index]).read_text():
            raise CheckError(f"{renamed} is not {files[index]} renamed: the mutated models were not made "
                             "from these sources")
        shutil.copy(renamed, models / renamed.name)
        files[index] = str(models / renamed.name)
    return [str(models / "models.sv")] + files + [str(models / "nets.v"), str(models / "mutated.v")]


HOOK = """// bound into this build's copy of the top; the committed testbench has no trace
`timescale {timescale}
module {top}_port_trace (
{inputs}
);
  int trace;

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "no +port_trace=FILE");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", path);
    $fdisplay(trace, "ports {names}");
  end
{samplers}
  // the mutant that the model had on, so that a run whose plusarg missed it fails
  final begin
    int selected;
    selected = -1;
    for (int index = 0; index < $bits(signoff_select.on); index++)
      if (signoff_select.on[index]) selected = index;
    $fdisplay(trace, "end %0d", selected);
    $fclose(trace);
  end
endmodule

bind {top} {top}_port_trace u_port_trace (.*);
"""

SAMPLER = """
  longint unsigned {clock}_edges = 0;
  always @(posedge {clock}) begin
    $fdisplay(trace, "{clock} %0d %0.3f {formats}", {clock}_edges, $realtime, {values});
    {clock}_edges++;
  end
"""


def write_trace_hook(path, top, clocks, ports, timescale):
    # Every output is sampled at the rising edges of every clock, its own among them, with the values
    # that a register at that edge would take.
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    inputs = [f"  input logic {name}" for name in clocks]
    inputs += [f"  input logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, width in outputs]
    formats = " ".join("%b" if width == 1 else "%h" for _, width in outputs)
    values = ", ".join(name for name, _ in outputs)
    samplers = "".join(SAMPLER.format(clock=clock, formats=formats, values=values) for clock in clocks)
    path.write_text(HOOK.format(timescale=timescale, top=top, inputs=",\n".join(inputs),
                                names=" ".join(name for name, _ in outputs), samplers=samplers))


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(simulator, file_list, plusargs, mutant, folder, name, timeout):
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = simulator + ["-f", str(file_list)] + plusargs + [f"+port_trace={trace}"]
    if mutant != NO_MUTANT:
        command.append(f"+signoff_mutant={mutant}")
    (folder / f"{name}.log.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot run {simulator[0]}: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return {"error": f"timed out after {timeout} s ({log})"}
    text = log.read_text(errors="replace")
    verdicts = VERDICT.findall(text)
    if status == 0 and verdicts == ["PASS"]:
        verdict = "pass"
    elif status == 1 and "FAIL" in verdicts:
        verdict = "fail"
    else:
        last = " | ".join(text.strip().splitlines()[-3:])
        return {"error": f"exit {status} with no bench verdict, not built or crashed ({log}: {last})"}
    return {"verdict": verdict, "trace": trace}


def read_trace(path, mutant):
    """Sampled port values by clock, as lists of (edge, time, values), and the port names."""
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("ports "):
        raise CheckError(f"{path}: no port list")
    names = lines[0].split()[1:]
    if len(lines) < 2 or not lines[-1].startswith("end "):
        raise CheckError(f"{path}: cut short")
    selected = int(lines[-1].split()[1])
    if selected != mutant:
        on = "no mutant" if selected == NO_MUTANT else f"mutant {selected}"
        raise CheckError(f"{path}: the model ran with {on} on")
    samples = {}
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) != 3 + len(names):
            raise CheckError(f"{path}:{number}: {len(words) - 3} values for {len(names)} ports")
        samples.setdefault(words[0], []).append((words[1], words[2], words[3:]))
    return names, samples


def first_difference(reference, mutated):
    """The earliest sample at which the mutant's ports differ, as text, or None."""
    names, reference_samples = reference
    found = []
    for clock in sorted(set(reference_samples) | set(mutated[1])):
        ours = reference_samples.get(clock, [])
        theirs = mutated[1].get(clock, [])
        for index in range(max(len(ours), len(theirs))):
            if index >= len(theirs):
                edge, when, _ = ours[index]
                found.append((float(when), f"the trace ends before {clock} edge {edge} ({when} ns)"))
                break
            if index >= len(ours):
                edge, when, _ = theirs[index]
                found.append((float(when), f"the trace goes on past the unmutated one's end, at {clock} edge {edge} "
                                           f"({when} ns)"))
                break
            if ours[index] != theirs[index]:
                edge, when, values = theirs[index]
                changed = [f"{name} {new} (unmutated {old})" for name, old, new in
                           zip(names, ours[index][2], values) if old != new]
                if ours[index][:2] != theirs[index][:2]:
                    changed = [f"sampled at {when} ns, unmutated at {ours[index][1]} ns"]
                found.append((float(when), f"{clock} edge {edge} ({when} ns): {', '.join(changed)}"))
                break
    return min(found)[1] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench's files and runs")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder with mutants/")
    parser.add_argument("--list", required=True, help="mutants to check and the runs each may change")
    parser.add_argument("--simulator", required=True, help="simulator command for the bench; sources and plusargs "
                                                           "are appended")
    parser.add_argument("--work", required=True, type=Path, help="build folder of the check")
    parser.add_argument("--timeout", type=float, default=120, help="seconds a run")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        expected = read_list(args.list)
        mutants = read_mutants(args.signoff / "mutants")
        unknown = sorted(set(expected) - set(mutants))
        if unknown:
            raise CheckError(f"{args.list}: mutants {', '.join(map(str, unknown))} are not in "
                             f"{args.signoff / 'mutants/mutants.csv'}")
        simulator = shlex.split(args.simulator)
        if not simulator:
            raise CheckError("no simulator command given")

        args.work.mkdir(parents=True, exist_ok=True)
        files = copy_models(args.signoff, design, args.work)
        clocks = [clock["port"] for clock in design["clocks"]]
        ports = top_ports(args.work / "models" / "mutated.v", design["top"])
        hook = args.work / "models" / "port_trace.sv"
        write_trace_hook(hook, design["top"], clocks, ports, bench.get("timescale", "1ns/1ps"))
        file_list = args.work / "files.f"
        file_list.write_text("\n".join(files + bench["files"] + [str(hook)]) + "\n")

        # sign-off adds the first clock's period last
        runs = [(run_name(plusargs), plusargs.split() + [f"+period_ns={design['clocks'][0]['period_ns']:g}"])
                for plusargs in bench["plusargs"]]
        models = [NO_MUTANT] + sorted(expected)
        for folder in ("runs", "cache"):
            if (args.work / folder).exists():
                shutil.rmtree(args.work / folder)
        results = {}
        for mutant in models:
            folder = args.work / "runs" / ("unmutated" if mutant == NO_MUTANT else f"mutant{mutant}")
            folder.mkdir(parents=True)
            for name, plusargs in runs:
                results[mutant, name] = run_bench(simulator, file_list, plusargs, mutant, folder, name, args.timeout)

        # the unmutated model must pass every run, or there is nothing to compare with
        errors = [f"unmutated {name}: {results[NO_MUTANT, name]['error']}" for name, _ in runs
                  if "error" in results[NO_MUTANT, name]]
        errors += [f"unmutated {name}: the bench failed ({results[NO_MUTANT, name]['trace'].with_suffix('.log')})"
                   for name, _ in runs if results[NO_MUTANT, name].get("verdict") == "fail"]
        if errors:
            raise CheckError("; ".join(errors))

        for name, _ in runs:
            reference = read_trace(results[NO_MUTANT, name]["trace"], NO_MUTANT)
            for mutant in sorted(expected):
                result = results[mutant, name]
                if "error" in result:
                    continue
                try:
                    mutated = read_trace(result["trace"], mutant)
                except CheckError as error:
                    result["error"] = str(error)
                    continue
                if mutated[0] != reference[0]:
                    result["error"] = f"{result['trace']}: ports {mutated[0]}, unmutated {reference[0]}"
                    continue
                result["difference"] = first_difference(reference, mutated)
                if result["difference"] is None and result["verdict"] == "fail":
                    result["difference"] = "the bench failed on equal port traces"
    except CheckError as error:
        print(f"MUTANT TRACES FAIL: {error}")
        return 2

    with (args.work / "runs.txt").open("w") as table:
        for mutant in sorted(expected):
            for name, _ in runs:
                result = results[mutant, name]
                outcome = result.get("error") or f"bench {result['verdict']}, {result['difference'] or 'equal ports'}"
                table.write(f"{mutant} {name}: {outcome}\n")

    print(f"{len(runs)} runs of {bench['top']} on {args.signoff / 'mutants/mutated.v'}, "
          f"{time.monotonic() - started:.0f} s")
    print(f"{'mutant':<8}{'verdict':<10}{'runs differing':<16}{'expected':<10}first difference")
    failures = []
    unread = False
    for mutant in sorted(expected):
        broken = [f"{name}: {results[mutant, name]['error']}" for name, _ in runs if "error" in results[mutant, name]]
        differing = [name for name, _ in runs if results[mutant, name].get("difference")]
        first = f"{differing[0]}: {results[mutant, differing[0]]['difference']}" if differing else "none"
        count = f"{len(differing)} of {len(runs)}" if not broken else f"{len(broken)} runs unread"
        print(f"{mutant:<8}{mutants[mutant]['verdict']:<10}{count:<16}{expected[mutant]:<10}{first}")
        if broken:
            unread = True
            failures += [f"mutant {mutant} {message}" for message in broken]
        elif len(differing) != expected_runs(expected[mutant], len(runs)):
            failures.append(f"mutant {mutant}: ports differ in {len(differing)} of {len(runs)} runs, "
                            f"expected {expected[mutant]}")
    for failure in failures:
        print(f"MUTANT TRACES FAIL {failure}")
    if failures:
        return 2 if unread else 1
    print(f"MUTANT TRACES PASS: {len(expected)} mutants as listed in {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
