import argparse
import concurrent.futures
import json
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix",
    "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
    "--output-split-cfuncs", "1000",
]
DEFAULT_RUNS = ["ring", "malformed"]


def patch_runs(patch):
    """The runs named on the patch's 'runs:' line, in order."""
    for line in patch.read_text().splitlines():
        if line.startswith("runs:"):
            return line.split(":", 1)[1].split()
        if line.startswith("--- "):
            break
    return DEFAULT_RUNS


def no_core_files():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


class Mutant:
    def __init__(self, name, patch, runs):
        self.name = name
        self.patch = patch
        self.runs = runs
        self.verdict = "error"
        self.detail = ""
        self.seconds = {}


def build(mutant, args, design, root):
    folder = args.out / mutant.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(root / "rtl", folder / "rtl")

    # patch of the copy, with no fuzz so that a stale patch fails
    if mutant.patch:
        result = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", str(folder),
                                 "-i", str(mutant.patch.resolve())], capture_output=True, text=True)
        (folder / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return f"the patch does not apply (see {folder / 'patch.log'})"

    # the bench as the sign-off command builds it, on the copy
    rtl = [str(folder / name) if name.startswith("rtl/") else str(root / name) for name in design["files"]]
    bench = [str(root / name) for name in design["bench"]["files"]]
    command = [args.verilator, *VERILATOR_FLAGS, "--Mdir", str(folder / "obj"), "--top-module", design["bench"]["top"],
               f"-I{root / 'tb'}", f"-I{folder / 'rtl'}", f"-I{root}", *map(str, args.models), *rtl, *bench]
    with open(folder / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return f"Verilator failed (see {folder / 'build.log'})"
        make = ["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", f"-j{args.make_jobs}", "OPT_FAST=-O1",
                "OPT_GLOBAL=-O1", "OBJCACHE="]
        log.write(" ".join(make) + "\n")
        log.flush()
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return f"the C++ build failed (see {folder / 'build.log'})"
    return None


def judge(output, code, timed_out):
    """(outcome, detail): outcome is pass, caught or error."""
    if timed_out:
        return "caught", "hung (time-out)"
    bench_lines = [line.strip() for line in output.splitlines() if line.startswith("BENCH ")]
    error = re.search(r"^%Error.*", output, re.M)
    if bench_lines and bench_lines[-1].startswith("BENCH FAIL"):
        first = next(line for line in bench_lines if line.startswith("BENCH FAIL"))
        return "caught", first[:160]
    if error:
        return "caught", error[0][:160]
    if bench_lines and bench_lines[-1] == "BENCH PASS" and code == 0:
        return "pass", "BENCH PASS"
    return "error", f"no verdict, exit {code}"


def run_mutant(mutant, args, design, root, plusargs, period):
    started = time.monotonic()
    problem = build(mutant, args, design, root)
    mutant.seconds["build"] = time.monotonic() - started
    if problem:
        mutant.detail = problem
        return mutant
    folder = args.out / mutant.name
    mutant.verdict = "survived"
    mutant.detail = "every run passed"
    for run in mutant.runs:
        if run not in plusargs:
            mutant.verdict, mutant.detail = "error", f"design.json has no run +test={run}"
            return mutant
        command = [str(folder / "obj" / "bench"), "+verilator+seed+1", *plusargs[run], f"+period_ns={period}"]
        started = time.monotonic()
        try:
            result = subprocess.run(command, cwd=root, capture_output=True, text=True, errors="replace",
                                    timeout=args.timeout, preexec_fn=no_core_files)
            output, code, timed_out = result.stdout + result.stderr, result.returncode, False
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            code, timed_out = None, True
        mutant.seconds[run] = time.monotonic() - started
        (folder / f"{run}.log").write_text(" ".join(command) + "\n" + output)
        outcome, detail = judge(output, code, timed_out)
        if outcome == "caught":
            mutant.verdict, mutant.detail = f"caught by {run}", detail
            return mutant
        if outcome == "error":
            mutant.verdict, mutant.detail = "error", f"{run}: {detail} (see {folder / (run + '.log')})"
            return mutant
    return mutant


def main():
    parser = argparse.ArgumentParser(description="own mutants of the RTL, each caught by a bench run")
    parser.add_argument("patches", nargs="*", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--model", dest="models", type=Path, action="append", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--make-jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    root = Path.cwd()
    design = json.loads((root / "design.json").read_text())
    plusargs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        plusargs.setdefault(words[0].removeprefix("+test="), words)
    period = design["clocks"][0]["period_ns"]
    if not args.patches:
        print("FAIL: no mutants given")
        return 1
    missing = [str(path) for path in [*args.patches, *args.models] if not path.is_file()]
    if missing:
        print(f"FAIL: missing files: {' '.join(missing)}")
        return 1

    # the unchanged RTL must pass every run that a mutant names
    named = sorted({run for patch in args.patches for run in patch_runs(patch)})
    mutants = [Mutant("unchanged", None, named)]
    mutants += [Mutant(patch.stem, patch, patch_runs(patch)) for patch in args.patches]
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda mutant: run_mutant(mutant, args, design, root, plusargs, period), mutants))

    width = max(len(mutant.name) for mutant in mutants)
    print(f"{'mutant':<{width}}  {'runs':<16}  {'verdict':<20}  {'seconds':>7}  detail")
    for mutant in mutants:
        verdict = mutant.verdict
        if mutant.patch is None and verdict == "survived":
            verdict, mutant.detail = "passed", "every run passed"
        seconds = sum(mutant.seconds.values())
        print(f"{mutant.name:<{width}}  {' '.join(mutant.runs):<16}  {verdict:<20}  {seconds:7.1f}  {mutant.detail}")

    baseline, changed = mutants[0], mutants[1:]
    caught = [mutant for mutant in changed if mutant.verdict.startswith("caught")]
    survivors = [mutant.name for mutant in changed if mutant.verdict == "survived"]
    errors = [mutant.name for mutant in mutants if mutant.verdict == "error"]
    print(f"revision_mutants: {len(caught)} of {len(changed)} caught")
    failed = False
    if baseline.verdict != "survived":
        print(f"FAIL: the unchanged RTL does not pass its runs: {baseline.detail}")
        failed = True
    if survivors:
        print(f"FAIL: survivors: {' '.join(survivors)}")
        failed = True
    if [name for name in errors if name != "unchanged"]:
        print(f"FAIL: not judged: {' '.join(name for name in errors if name != 'unchanged')}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
