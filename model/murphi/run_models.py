#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TIME_LIMIT = 300

# the bank clock rule never stops, so its own watchdog invariant stands in for deadlock detection
MODELS = {
    "crossbar": "stuck",
    "bank": "off",
}

# each variant weakens one rule and must be caught with the stated message
VARIANTS = [
    ("crossbar", "link phase ends before the front end has drained (S2)",
     "  & next_job = JOBS\n  & crossbar_empty()", "  & crossbar_empty()",
     "link phase ends with a job or message in flight"),
    ("crossbar", "link phase ends on echoes alone, without the job counts (R2)",
     "seen_echo[lane] = LINK & seen_retired[lane] = sent[lane]", "seen_echo[lane] = LINK",
     "link phase ends with a job or message in flight"),
    ("crossbar", "lane sends a request without a credit (R5)",
     "| request_out_credit[lane] > 0)\n    ==>\n    var\n      message: Request;",
     "| true)\n    ==>\n    var\n      message: Request;",
     "request lost: receive buffer full"),
    ("crossbar", "lane serves a request only with two response credits",
     "request_in[lane].count > 0 & response_out_credit[lane] > 0",
     "request_in[lane].count > 0 & response_out_credit[lane] > 1",
     "deadlock"),
    ("bank", "bank without the interlock (R1)",
     "function may_issue(id: RequestId): boolean;\nbegin\n",
     "function may_issue(id: RequestId): boolean;\nbegin\n  return true;\n",
     "a request returns a stale value"),
    ("bank", "bank without forwarding from the pending write (S1)",
     "return pending.valid ? pending.data : data;", "return data;",
     "a request returns a stale value"),
]


def check(source, name, deadlock, build, threads):
    generated = os.path.join(build, name + ".c")
    binary = os.path.join(build, name)
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", deadlock,
                    "--output", generated, source], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", binary, generated, "-lpthread"], check=True)
    start = time.monotonic()
    try:
        run = subprocess.run([binary], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"no answer within {TIME_LIMIT} s", 0.0
    seconds = time.monotonic() - start
    with open(binary + ".log", "w") as log:
        log.write(run.stdout + run.stderr)
    states = re.search(r"(\d+) states, (\d+) rules fired", run.stdout)
    if run.returncode == 0 and "No error found." in run.stdout and states:
        return True, f"{states.group(1)} states, {states.group(2)} rules fired", seconds
    if run.returncode == 1 and re.search(r"\d+ error\(s\) found", run.stdout):
        trace = run.stdout.split("error trace for the error:", 1)[-1].strip().splitlines()
        return False, trace[0].strip() if trace else "error", seconds
    return None, f"verifier exited {run.returncode} without a verdict", seconds


def main():
    parser = argparse.ArgumentParser(description="run the protocol models and their weakened variants")
    parser.add_argument("--build", required=True, help="folder for generated verifiers and logs")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    failures = 0
    for name, deadlock in MODELS.items():
        verdict, detail, seconds = check(os.path.join(HERE, name + ".m"), name, deadlock,
                                         args.build, args.threads)
        print(f"{'PASS' if verdict else 'FAIL'} {name}: {detail} in {seconds:.1f} s")
        failures += verdict is not True

    for index, (name, description, original, replacement, expected) in enumerate(VARIANTS):
        with open(os.path.join(HERE, name + ".m")) as handle:
            text = handle.read()
        label = f"{name} variant {index}"
        if text.count(original) != 1:
            print(f"FAIL {label}: the rule to weaken is not found once in {name}.m")
            failures += 1
            continue
        source = os.path.join(args.build, f"{name}_variant{index}.m")
        with open(source, "w") as handle:
            handle.write(text.replace(original, replacement))
        verdict, detail, seconds = check(source, f"{name}_variant{index}", MODELS[name],
                                         args.build, args.threads)
        caught = verdict is False and expected in detail
        print(f"{'PASS' if caught else 'FAIL'} {label} ({description}): {detail}")
        failures += not caught

    print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
