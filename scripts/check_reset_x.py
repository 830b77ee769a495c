#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py  Unknown control outputs after reset, Icarus run
# ============================================================================

import glob
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ.get("BUILD_DIR") or "build/dpd"
bench = os.environ.get("XCHECK_BENCH") or "tb/dpd_xcheck_tb.v"
report_file = os.environ.get("XCHECK_REPORT") or os.path.join(build_dir, "reports", "reset_x.txt")
work_dir = os.environ.get("XCHECK_WORK") or os.path.join(build_dir, "xcheck")
netlist = os.environ.get("XCHECK_NETLIST") or ""
flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
time_limit = float(os.environ.get("XCHECK_TIMEOUT") or 600)

lines = []


def finish(verdict):
    lines.append(f"reset X check: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "pass" else 1)


def run(command, log_name):
    log_path = os.path.join(work_dir, log_name)
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        lines.append(f"FAIL  {command[0]} stopped after {time_limit:.0f} s")
        finish("FAIL")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines.append(f"{command[0]:8s} exit {result.returncode} in {time.monotonic() - start:.1f} s, log {log_path}")
    return result


# Sources
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        lines.append(f"FAIL  {tool} not on PATH")
        finish("FAIL")

bench_path = os.path.join(root, bench)
if not os.path.isfile(bench_path):
    lines.append(f"FAIL  cannot read {bench}")
    finish("FAIL")
os.makedirs(work_dir, exist_ok=True)

if not netlist:
    sources = sorted(glob.glob(os.path.join(root, "rtl", "*.v"))) + sorted(glob.glob(os.path.join(root, "sim", "*.v")))
    if not any(path.endswith("/rtl/dpd.v") for path in sources):
        lines.append("FAIL  rtl/dpd.v not found")
        finish("FAIL")
    lines.append(f"bench {bench} on the RTL, {len(sources)} RTL and model files")
else:
    # The kit ships Verilog views of the R flavour only, with the same
    # functions as L and SL, so a copy of the netlist is renamed to R. Gate
    # level shows X where RTL if and case statements resolve it.
    netlist_path = os.path.join(root, netlist)
    cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    if not os.path.isfile(netlist_path):
        lines.append(f"FAIL  cannot read {netlist}")
        finish("FAIL")
    if not cell_models:
        lines.append(f"FAIL  no cell models in {cell_dir}")
        finish("FAIL")
    renamed = os.path.join(work_dir, "netlist_r.v")
    with open(netlist_path) as source, open(renamed, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
    macro_models = [path for path in sorted(glob.glob(os.path.join(root, "sim", "*.v")))
                    if os.path.basename(path).startswith("fake")]
    sources = [renamed] + macro_models + cell_models + [os.path.join(cell_dir, "empty.v")]
    lines.append(f"bench {bench} on the netlist {netlist}, {len(cell_models)} kit cell files")

# Build and run
image = os.path.join(work_dir, "dpd_xcheck.vvp")
if os.path.exists(image):
    os.remove(image)
compiled = run(["iverilog", "-g2012", "-s", "dpd_xcheck_tb", "-o", image, bench_path] + sources, "iverilog.log")
if compiled.returncode != 0 or not os.path.isfile(image):
    lines.extend("  " + line for line in compiled.stdout.splitlines()[-10:])
    lines.append("FAIL  the bench does not compile")
    finish("FAIL")

simulated = run(["vvp", "-n", image], "vvp.log")

# Outcome
# The bench's own lines decide. Every line it prints must be one of its
# forms, and the last must be PASS with a nonzero sample count before it.
samples = None
errors = None
verdict = None
unknown = []
for line in simulated.stdout.splitlines():
    if not line.startswith("XCHECK"):
        if "$finish called" in line or not line.strip():
            continue
        unknown.append(line)
        continue
    lines.append("  " + line)
    match = re.fullmatch(r"XCHECK (\d+) samples, (\d+) errors", line)
    if match:
        samples, errors = int(match.group(1)), int(match.group(2))
    elif line in ("XCHECK PASS", "XCHECK FAIL"):
        verdict = line.split()[1]
    elif not re.match(r"XCHECK (ERROR )?\d+ ps: |XCHECK ERROR ", line):
        unknown.append(line)

for line in unknown[:10]:
    lines.append(f"FAIL  unexpected output: {line}")
if simulated.returncode != 0:
    lines.append(f"FAIL  vvp exit {simulated.returncode}")
if verdict is None or samples is None:
    lines.append("FAIL  no result line from the bench")
elif samples == 0:
    lines.append("FAIL  no output was sampled")

passed = (not unknown and simulated.returncode == 0 and verdict == "PASS"
          and samples is not None and samples > 0 and errors == 0)
finish("pass" if passed else "FAIL")
