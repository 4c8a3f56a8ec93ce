#!/usr/bin/env python3
"""Top-level bench runs"""
import argparse
import json
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/hylia_drn/bench")
parser.add_argument("--package", help="a copy of rtl/hy_pkg.sv to use in its place")
parser.add_argument("--only", nargs="*", help="run names to run")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--simulator", help="command line that compiles and runs a top given after it, in four states; "
                    "without it the bench is built with Verilator")
args = parser.parse_args()

design = json.load(open("design.json"))
rtl = [args.package if (args.package and name == "rtl/hy_pkg.sv") else name for name in design["files"]]
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)

# Build the bench with the clock-gate cell model, or list its files for the simulator
sources = [*rtl, "tb/ICGx1_ASAP7_75t_R.sv", *bench["files"]]
if args.simulator:
    file_list = build / "bench.f"
    file_list.write_text("\n".join(sources) + "\n")
    base = [*args.simulator.split(), bench["top"], "-f", str(file_list)]
    print(f"bench: running {bench['top']} in four states", flush=True)
else:
    print(f"bench: building {bench['top']} in {build}", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-j", str(args.threads), "--top-module", bench["top"], "-Mdir", str(build / "obj"), *sources]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"bench: build failed, see {build / 'build.log'}")
            sys.exit(1)
    base = [str(build / "obj" / f"V{bench['top']}")]

# Run each entry of the plusargs list
failed = []
for plusargs in bench["plusargs"]:
    if args.only and not any(word in plusargs for word in args.only):
        continue
    started = time.time()
    result = subprocess.run([*base, *plusargs.split(), f"+period_ns={period}"],
                            capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and \
        not any("BENCH FAIL" in line or "%Error" in line or line.startswith("ERROR") for line in lines)
    figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
    print(f"bench: {'PASS' if passed else 'FAIL'} {plusargs} ({time.time() - started:.1f} s) {figures}", flush=True)
    if not passed:
        failed.append(plusargs)
        for line in (lines + result.stderr.splitlines())[-8:]:
            print(f"    {line}")

runs = len(bench["plusargs"]) if not args.only else len([p for p in bench["plusargs"] if any(w in p for w in args.only)])
print(f"bench: {runs - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed or runs == 0 else 0)
