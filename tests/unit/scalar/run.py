#!/usr/bin/env python3
"""Scalar unit benches."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")
GENERATED = os.path.join(RTL, "generated")

SOURCES = {
    "exp": ["attn_exp.v", "generated/attn_exp_table.v"],
    "ln": [
        "attn_ln.v", "attn_exp.v", "generated/attn_exp_table.v",
        "generated/attn_ln_recip_table.v", "generated/attn_ln_table.v",
    ],
    "scalar": [
        "attn_scalar.v", "attn_stats.v", "attn_grad.v", "attn_exp.v", "attn_ln.v",
        "attn_fp_add.v", "attn_fp_mul.v", "attn_scale8.v", "attn_bf16_round.v",
        "generated/attn_exp_table.v", "generated/attn_ln_recip_table.v", "generated/attn_ln_table.v",
    ],
}
TOPS = {"exp": "attn_exp", "ln": "ln_harness", "scalar": "attn_scalar"}
HARNESSES = {"ln": ["ln_harness.v"]}
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def say(text):
    print(text, flush=True)


def run(command, log=None):
    """Run a command, echoing its output, and return its exit code and output."""
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(process.stdout)
    return process.returncode, process.stdout


def vectors(bench, work, count, seed):
    """Write the bench's vectors from the reference model."""
    path = os.path.join(work, f"{bench}_vectors.txt")
    if bench == "scalar":
        command = [sys.executable, os.path.join(HERE, "scalar_rows.py"), str(count), str(seed)]
    else:
        command = [sys.executable, os.path.join(ROOT, "model", "gen_unit_vectors.py"), bench, str(count), str(seed)]
    code, output = run(command)
    if code != 0:
        say(output)
        return None
    with open(path, "w") as handle:
        handle.write(output)
    return path


def build(bench, work, threads):
    """Compile the bench with Verilator."""
    folder = os.path.join(work, f"{bench}_obj")
    sources = [os.path.join(RTL, name) for name in SOURCES[bench]]
    sources += [os.path.join(HERE, name) for name in HARNESSES.get(bench, [])]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        say("missing: " + " ".join(missing))
        return None
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(threads), "-O2",
        "--top-module", TOPS[bench], "-Mdir", folder, f"-I{RTL}", f"-I{GENERATED}",
        "--assert", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM",
        os.path.join(HERE, f"{bench}_tb.cpp"),
    ] + sources
    code, output = run(command, os.path.join(work, f"{bench}_build.log"))
    if code != 0:
        say(output[-4000:])
        return None
    return os.path.join(folder, "V" + TOPS[bench])


def bench_run(bench, work, count, seed, threads):
    unit = "rows" if bench == "scalar" else "vectors"
    say(f"{bench}: generating {count} {unit}, seed {seed}")
    path = vectors(bench, work, count, seed)
    if path is None:
        say(f"{bench}: vector generation failed")
        return 0, 1
    say(f"{bench}: building")
    binary = build(bench, work, threads)
    if binary is None:
        say(f"{bench}: build failed")
        return 0, 1
    say(f"{bench}: running")
    code, output = run([binary, path], os.path.join(work, f"{bench}_run.log"))
    sys.stdout.write(output)
    lines = output.strip().splitlines()
    match = SUMMARY.match(lines[-1]) if lines else None
    if match is None:
        say(f"{bench}: no summary line, counted as failed")
        return 0, 1
    passed, failed = int(match.group(1)), int(match.group(2))
    if code != 0 and failed == 0:
        failed = 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", metavar="BENCH", help="exp, ln or scalar (default: all three)")
    parser.add_argument("--count", type=int, default=100000, help="vectors for exp and ln")
    parser.add_argument("--rows", type=int, default=48, help="rows for the scalar bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "scalar"))
    args = parser.parse_args()
    benches = args.benches or ["exp", "ln", "scalar"]
    unknown = [name for name in benches if name not in TOPS]
    if unknown:
        parser.error("unknown bench: " + " ".join(unknown))
    os.makedirs(args.work, exist_ok=True)

    # Run every bench and add up the checks
    passed = 0
    failed = 0
    for bench in benches:
        count = args.rows if bench == "scalar" else args.count
        bench_passed, bench_failed = bench_run(bench, args.work, count, args.seed, args.threads)
        say(f"{bench}: {bench_passed} passed, {bench_failed} failed")
        passed += bench_passed
        failed += bench_failed
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
