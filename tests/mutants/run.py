#!/usr/bin/env python3
"""Proofs of the mutants that no bench run can reach."""

import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Each proof names the sign-off mutant and the one line of the RTL that it changes
PROOFS = (
    {
        "name": "bf16_round_nan",
        "mutant": "attn_tile 10, u_scalar.u_grad.u_round_probability",
        "file": "rtl/attn_bf16_round.v",
        "line": 13,
        "before": "assign y = is_nan ?",
        "after": "assign y = 1'b0 ?",
        "module": "attn_bf16_round",
    },
    {
        "name": "o_row_turn",
        "mutant": "attn_top 104, u_tile_13.u_o_row.g_chain[0]",
        "file": "rtl/attn_row_register.v",
        "line": 39,
        "before": "(select == k)",
        "after": "((select == k) ^ (k == 0))",
        "module": "attn_row_register",
    },
    {
        "name": "sram_clock",
        "mutant": "attn_top 20, u_sram_v3.u_macro",
        "file": "rtl/attn_sram.v",
        "line": 17,
        "before": ".clk     (clk)",
        "after": ".clk     (~clk)",
        "module": "attn_sram",
        "jobs": ("sram_clock_spacing", "sram_clock"),
    },
    {
        "name": "tile_schedule",
        "subject": "attn_tile, inputs of u_scalar under the tile bus rules",
    },
    {
        "name": "stats_nan",
        "mutant": "attn_tile 110, u_scalar.u_stats",
        "file": "rtl/attn_stats.v",
        "line": 37,
        "before": "(score[30:23] == 8'hFF)",
        "after": "(1'b0)",
        "module": "attn_stats",
        "parent": ("rtl/attn_scalar.v", "attn_scalar", "attn_stats u_stats ("),
    },
    {
        "name": "ln_sign",
        "mutant": "attn_tile 98, u_scalar.u_stats.u_ln",
        "file": "rtl/attn_ln.v",
        "line": 198,
        "before": "step == 5'd13",
        "after": "1'b1",
        "module": "attn_ln",
        "jobs": ("ln_sign_unit", "ln_sign_contracts", "ln_sign_schedule"),
        "simulation": {
            "top": "ln_sign_sweep",
            "sources": ("@HERE@/ln_sign_sweep.sv", "@BUILD@/mutant.v", "@ROOT@/rtl/attn_ln.v",
                        "@ROOT@/rtl/attn_exp.v", "@ROOT@/rtl/generated/attn_exp_table.v",
                        "@ROOT@/rtl/generated/attn_ln_table.v", "@ROOT@/rtl/generated/attn_ln_recip_table.v",
                        "@HERE@/ln_sign_sweep.cpp"),
            # Exponent field 127 must pass and 126 must fail
            "runs": ((("127", "4"), True), (("126", "4"), False)),
        },
    },
)


def rename(lines, path, module):
    """Rename a module to NAME_mutant, or fail if its header is not found once."""
    header = f"module {module} ("
    if lines.count(header) != 1:
        raise ValueError(f"{path} has no line '{header}'")
    lines[lines.index(header)] = f"module {module}_mutant ("


def mutate(proof, folder):
    """Write the changed module as NAME_mutant, or fail if the line no longer reads as expected."""
    with open(os.path.join(ROOT, proof["file"])) as handle:
        lines = handle.read().split("\n")
    index = proof["line"] - 1
    if lines[index].count(proof["before"]) != 1:
        raise ValueError(f"{proof['file']}:{proof['line']} no longer holds '{proof['before']}'")
    lines[index] = lines[index].replace(proof["before"], proof["after"])
    rename(lines, proof["file"], proof["module"])
    with open(os.path.join(folder, "mutant.v"), "w") as handle:
        handle.write("\n".join(lines))

    # Copy the parent as NAME_mutant too, with the one instance turned to the changed module
    if "parent" in proof:
        path, module, instance = proof["parent"]
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        found = [number for number, line in enumerate(lines) if line.strip() == instance]
        if len(found) != 1:
            raise ValueError(f"{path} has no line '{instance}'")
        lines[found[0]] = lines[found[0]].replace(f"{proof['module']} ", f"{proof['module']}_mutant ", 1)
        rename(lines, path, module)
        with open(os.path.join(folder, "parent.v"), "w") as handle:
            handle.write("\n".join(lines))


def fill(text, folder):
    return text.replace("@HERE@", HERE).replace("@ROOT@", ROOT).replace("@BUILD@", folder)


def prove(name, folder, say):
    """Run one job file; every proof task must pass and every fault task must fail."""
    with open(os.path.join(HERE, name + ".sby")) as handle:
        job = fill(handle.read(), folder)
    with open(os.path.join(folder, name + ".sby"), "w") as handle:
        handle.write(job)
    tasks = [line for line in job.split("[tasks]", 1)[1].split("\n[", 1)[0].split("\n") if line.strip()]

    log = os.path.join(folder, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sby", "-f", "-j", "1", name + ".sby"], cwd=folder,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        done = [line.split(" [", 1)[-1].replace("]", "", 1).strip() for line in handle if "DONE" in line]
    for line in done:
        say(f"  {line}")
    return result.returncode == 0 and len(done) == len(tasks)


def simulate(simulation, folder, say):
    """Build the simulation harness, then run it; each run must pass or fail as listed."""
    build = os.environ.get("HARNESS_BUILD")
    if not build:
        say("  HARNESS_BUILD is not set; make mutant-proofs sets it from the tools folder")
        return False
    sources = [fill(source, folder) for source in simulation["sources"]]
    result = subprocess.run(build.split() + [os.path.join(folder, "harness"), simulation["top"]] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        say(result.stdout + result.stderr)
        say("  the harness did not build")
        return False
    program = result.stdout.split()[-1]
    passed = True
    for arguments, expected in simulation["runs"]:
        result = subprocess.run([program] + list(arguments), capture_output=True, text=True)
        for line in result.stdout.splitlines():
            say(f"  {simulation['top']}: {line}")
        verdict = "passed" if result.returncode == 0 else "failed"
        if (result.returncode == 0) != expected or result.returncode not in (0, 1):
            say(f"  {simulation['top']} {' '.join(arguments)} {verdict}, which was not expected")
            passed = False
    return passed


def run(proof, build, say):
    folder = os.path.join(build, proof["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    if "file" in proof:
        mutate(proof, folder)

    passed = True
    if "simulation" in proof:
        passed = simulate(proof["simulation"], folder, say)
    for name in proof.get("jobs", (proof["name"],)):
        passed = prove(name, folder, say) and passed
    return passed


def settle(proof, build):
    """Run one proof and return its verdict with the lines that it reported."""
    lines = []
    start = time.monotonic()
    try:
        passed = run(proof, build, lines.append)
    except (OSError, ValueError) as error:
        lines.append(f"  {error}")
        passed = False
    verdict = "passed" if passed else "FAILED"
    lines.append(f"proof {proof['name']} {verdict} in {time.monotonic() - start:.0f} s")
    return passed, lines


def main():
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "mutants"))
    names = sys.argv[2:]
    os.makedirs(build, exist_ok=True)
    failed = []
    chosen = [proof for proof in PROOFS if not names or proof["name"] in names]
    if not chosen:
        print(f"no proof is named {' '.join(names)}")
        return 1
    # Run the proofs side by side, each job on one thread, and report each as it ends
    jobs = int(os.environ.get("PROOF_JOBS", "4"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        running = {}
        for proof in chosen:
            if "file" in proof:
                subject = f"mutant {proof['mutant']}, {proof['file']}:{proof['line']}"
            else:
                subject = proof["subject"]
            print(f"proof {proof['name']} started: {subject}", flush=True)
            running[pool.submit(settle, proof, build)] = proof
        for future in concurrent.futures.as_completed(running):
            passed, lines = future.result()
            print("\n".join(lines), flush=True)
            if not passed:
                failed.append(running[future]["name"])
    print(f"{len(chosen) - len(failed)} of {len(chosen)} proofs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
