#!/usr/bin/env python3
# Hand mutants of the derivative's pair logic

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

SIMULATOR = ["poppy", "verilate"]
BUILD_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique",
                 "--x-assign", "unique", "-j", "1"]
RUN_OPTIONS = ["+verilator+seed+1", "+verilator+rand+reset+2"]
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_L.v"
RUN_TIMEOUT = 120
FAILURE = re.compile(r"ACCESS FAIL|BENCH FAIL|MISMATCH|EXTRA|%Error|%Fatal|\$error|Assertion failed|error:", re.IGNORECASE)


def benches(design, config):
    bench = design["bench"]
    found = [{"top": bench["top"], "files": bench["files"], "plusargs": bench["plusargs"]}]
    for extra in config.get("extra_bench", []):
        found.append({"top": extra["top"], "files": extra["files"], "plusargs": extra["plusargs"]})
    return found


def simulate(name, rtl_root, design, bench, work, period):
    # build the bench on this copy of the RTL
    folder = work / bench["top"]
    sources = [str(rtl_root / path) if path.startswith("rtl/") else path for path in design["files"]]
    command = (SIMULATOR + BUILD_OPTIONS
               + [f"-D{define}" for define in design.get("defines") or []]
               + [f"-I{rtl_root / 'rtl'}"]
               + ["--Mdir", str(folder), "--top-module", bench["top"], "-o", "sim", CLOCK_GATE_MODEL]
               + sources + bench["files"])
    with open(work / f"{bench['top']}.build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not (folder / "sim").exists():
        return None, f"does not build (exit {built.returncode}), see {work / (bench['top'] + '.build.log')}"

    # run every run, and keep the first failing one
    results = []
    for plusargs in bench["plusargs"]:
        label = plusargs.replace("+", "").replace(" ", ",")
        log_path = work / f"{bench['top']}.{label}.log"
        try:
            with open(log_path, "w") as log:
                status = subprocess.run([str(folder / "sim")] + RUN_OPTIONS + plusargs.split()
                                        + [f"+period_ns={period}"], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            results.append((label, False, f"no end after {RUN_TIMEOUT} s"))
            continue
        lines = log_path.read_text(errors="replace").splitlines()
        failures = [line for line in lines if FAILURE.search(line)]
        passed = status == 0 and not failures and any(line.strip() == "BENCH PASS" for line in lines[-20:])
        results.append((label, passed, "" if passed else (failures[0] if failures else f"exit {status}")))
    return results, ""


def probe(name, diff, args, design, config, period):
    work = args.out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # apply the mutant to a copy of the RTL
    shutil.copytree("rtl", work / "rtl")
    if diff is not None:
        applied = subprocess.run(["patch", "-p1", "--quiet", "--forward", "-d", str(work), "-i",
                                  str(diff.resolve())], capture_output=True, text=True)
        if applied.returncode != 0:
            return name, None, f"the diff does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"

    outcome = {}
    for bench in benches(design, config):
        results, problem = simulate(name, work, design, bench, work, period)
        if results is None:
            return name, None, f"{bench['top']} {problem}"
        outcome[bench["top"]] = results
    return name, outcome, ""


def verdict(results):
    failed = [(label, message) for label, passed, message in results if not passed]
    if failed:
        return f"caught by {failed[0][0]} ({len(failed)} of {len(results)} runs fail): {failed[0][1].strip()}"
    return f"passes {len(results)} runs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--mutants", required=True, type=pathlib.Path)
    parser.add_argument("--expect", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    # read the design file, the sign-off configuration and the expected verdicts
    design = json.loads(pathlib.Path(args.design).read_text())
    config = tomllib.loads(pathlib.Path(args.config).read_text())
    period = design["clocks"][0]["period_ns"]
    expected = {}
    for number, line in enumerate(args.expect.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("caught", "survives"):
            sys.exit(f"Pair mutants: FAIL, {args.expect}:{number} is not 'NAME caught|survives'")
        expected[fields[0]] = fields[1]
    diffs = {path.stem: path for path in sorted(args.mutants.glob("*.diff"))}
    if set(diffs) != set(expected):
        sys.exit(f"Pair mutants: FAIL, diffs and {args.expect} differ: "
                 f"{sorted(set(diffs) ^ set(expected))}")
    if args.only:
        diffs = {name: path for name, path in diffs.items() if name in args.only}
    tops = [bench["top"] for bench in benches(design, config)]
    print(f"Pair mutants: {len(diffs)} mutants, benches {', '.join(tops)}, {args.jobs} at a time", flush=True)

    # run the clean RTL first, then every mutant
    start = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    name, outcome, problem = probe("clean", None, args, design, config, period)
    if outcome is None or any(not passed for results in outcome.values() for _, passed, _ in results):
        print(f"Pair mutants: FAIL, the clean RTL does not pass every run: {problem or outcome}")
        return 1
    print(f"Pair mutants: the clean RTL passes every run of {len(tops)} benches", flush=True)

    status = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(probe, name, path, args, design, config, period) for name, path in diffs.items()]
        for job in concurrent.futures.as_completed(jobs):
            name, outcome, problem = job.result()
            if outcome is None:
                print(f"Pair mutants: FAIL, {name}: {problem}", flush=True)
                rows.append((name, "error", {}, problem))
                status = 1
                continue
            caught = any(not passed for results in outcome.values() for _, passed, _ in results)
            result = "caught" if caught else "survives"
            mark = "" if result == expected[name] else f" (expected: {expected[name]})"
            if mark:
                status = 1
            print(f"Pair mutants: {name}: {result}{mark}", flush=True)
            for top, results in outcome.items():
                print(f"  {top}: {verdict(results)}", flush=True)
            rows.append((name, result, outcome, ""))

    # write the table of verdicts by bench
    with open(args.out / "summary.tsv", "w") as table:
        table.write("mutant\tverdict\t" + "\t".join(tops) + "\n")
        for name, result, outcome, problem in sorted(rows):
            cells = [verdict(outcome[top]) if top in outcome else problem for top in tops]
            table.write(f"{name}\t{result}\t" + "\t".join(cells) + "\n")
    survivors = sorted(name for name, result, _, _ in rows if result == "survives")
    caught = sum(result == "caught" for _, result, _, _ in rows)
    print(f"Pair mutants: {caught} of {len(rows)} caught, survivors: "
          f"{' '.join(survivors) or 'none'}, {time.time() - start:.0f} s, table {args.out / 'summary.tsv'}")
    print("Pair mutants: PASS" if status == 0 else "Pair mutants: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
