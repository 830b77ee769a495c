#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Gate-level shift simulation of the scan chains
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ.get("BUILD_DIR") or "build/dpd"
flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group()
source.add_argument("--odb", help="database to write the netlist from (default 3_scan.odb of the build)")
source.add_argument("--netlist", help="gate-level netlist to simulate as it is")
parser.add_argument("--chains", default=os.path.join(build_dir, "reports", "scan_chains.txt"))
parser.add_argument("--work", default=os.path.join(build_dir, "scan_shift"))
parser.add_argument("--report", help="result file (default scan_shift.txt in the work folder)")
parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
parser.add_argument("--timeout", type=float, default=7200, help="seconds for each tool run")
args = parser.parse_args()
if args.netlist is None and args.odb is None:
    args.odb = os.path.join(build_dir, "3_scan.odb")
report_file = args.report or os.path.join(args.work, "scan_shift.txt")

chain_clocks = ["clk_core"] * 8 + ["clk_orx", "pclk"]
kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
kit_groups = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
macro_models = ("fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
physical_only = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
supply_nets = ("VDD", "VSS")

lines = []
started = time.monotonic()


def finish(verdict):
    lines.append(f"scan shift: {verdict} in {time.monotonic() - started:.0f} s")
    os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "pass" else 1)


def fail(message):
    lines.append(f"FAIL  {message}")
    finish("FAIL")


def run(command, log_name):
    log_path = os.path.join(args.work, log_name)
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} stopped after {args.timeout:.0f} s")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    lines.append(f"{command[0]:10s} exit {result.returncode} in {time.monotonic() - start:.0f} s, log {log_path}")
    return result


# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

tools = ["iverilog", "vvp"] + (["openroad"] if args.odb else [])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} not on PATH")

bench = os.path.join(root, "tb", "scan_shift_tb.v")
inputs = [bench, args.chains, args.odb or args.netlist]
inputs += [os.path.join(root, "sim", f"{name}.v") for name in macro_models]
kit_files = {}
for group in kit_groups:
    found = sorted(glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
    if len(found) != 1:
        fail(f"{len(found)} kit models for {group} in {kit_dir}, expected one")
    kit_files[group] = found[0]
for path in inputs:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
os.makedirs(args.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

chains = []
header = re.compile(r"chain (\d+) (\S+)\s+(\d+) flops  first (\S+)  last (\S+)")
with open(args.chains) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        match = header.fullmatch(line)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "count": int(match.group(3)),
                           "first": match.group(4), "last": match.group(5), "members": []})
        elif re.fullmatch(r"  \S+", line) and chains:
            chains[-1]["members"].append(line.strip())
        elif line.strip():
            fail(f"{args.chains} line {number} not understood: {line[:80]}")

if [chain["index"] for chain in chains] != list(range(len(chain_clocks))):
    fail(f"{args.chains} lists chains {[chain['index'] for chain in chains]}, expected 0 to {len(chain_clocks) - 1}")
for chain in chains:
    members = chain["members"]
    if chain["clock"] != chain_clocks[chain["index"]]:
        fail(f"chain {chain['index']} on {chain['clock']}, expected {chain_clocks[chain['index']]}")
    if len(members) != chain["count"] or not members:
        fail(f"chain {chain['index']} header gives {chain['count']} flops, the list {len(members)}")
    if members[0] != chain["first"] or members[-1] != chain["last"]:
        fail(f"chain {chain['index']} first or last flop differs from its list")
lines.append(f"chains {args.chains}: " + ", ".join(str(chain["count"]) for chain in chains))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if args.odb:
    netlist = os.path.join(args.work, "dpd_from_odb.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    write_script = os.path.join(args.work, "write_netlist.tcl")
    with open(write_script, "w") as script:
        script.write("source flow/settings.tcl\n"
                     "source flow/scripts/session.tcl\n"
                     f"open_stage {os.path.abspath(args.odb)}\n"
                     f"write_verilog {netlist}\n")
    written = run(["openroad", "-no_init", "-exit", write_script], "openroad.log")
    if written.returncode != 0 or not os.path.isfile(netlist):
        lines.extend("  " + line for line in written.stdout.splitlines()[-10:])
        fail(f"no netlist from {args.odb}")
    lines.append(f"netlist written from {args.odb}")
else:
    netlist = args.netlist
    lines.append(f"netlist {netlist}")

with open(netlist) as source_file:
    text = source_file.read()

# Supply pins have no counterpart in the kit models, so every connection to
# them and every supply port of the top module is removed.
supply = "|".join(supply_nets)
connection = rf"\.(?:{supply})\s*\(\s*[^()]*\)"
supply_pins = len(re.findall(connection, text))
text = re.sub(rf"{connection}\s*,\s*", "", text)
text = re.sub(rf",\s*{connection}", "", text)
text = re.sub(connection, "", text)
text = re.sub(rf"^\s*(?:input|inout|output|wire|supply0|supply1)\s+(?:{supply})\s*;\s*\n", "", text, flags=re.M)
text = re.sub(rf"(module\s+\w+\s*\()\s*(?:{supply})\s*,\s*", r"\1", text)
text = re.sub(rf"(module\s+\w+\s*\()\s*(?:{supply})\s*,\s*", r"\1", text)
text = re.sub(rf",\s*(?:{supply})\b(?=[\s,]*[,)])", "", text)

# Instances by master
modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
if modules != ["dpd"]:
    fail(f"netlist holds modules {modules[:5]}, expected dpd alone")
instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
masters = {}
scan_flops = set()
for master, name in instance.findall(text):
    if master in keywords:
        continue
    masters[master] = masters.get(master, 0) + 1
    if master.startswith("SDFH"):
        scan_flops.add(name.lstrip("\\"))

simulation_netlist = os.path.join(args.work, "dpd_sim.v")
with open(simulation_netlist, "w") as target:
    target.write(text)
lines.append(f"{sum(masters.values())} instances of {len(masters)} masters, "
             f"{len(scan_flops)} scan flip-flops, {supply_pins} supply pins removed")

# Chain members against the netlist
listed = set()
for chain in chains:
    for member in chain["members"]:
        if member in listed:
            fail(f"{member} stands in more than one chain")
        listed.add(member)
missing = sorted(listed - scan_flops)
unchained = sorted(scan_flops - listed)
if missing:
    fail(f"{len(missing)} chain flops are no scan flip-flops of the netlist, first {missing[0]}")
if unchained:
    fail(f"{len(unchained)} scan flip-flops stand in no chain, first {unchained[0]}")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models are of the R flavour only and are copied under each
# flavour's suffix. With zero delay, a flip-flop behind clock buffers or a
# gate captures its neighbour's new value on the same edge, so every
# flip-flop output gets 1 ns of delay in the copy.
model_dir = os.path.join(args.work, "cells")
os.makedirs(model_dir, exist_ok=True)
flavours = sorted({match.group(1) for master in masters
                   for match in [re.fullmatch(r"\w+_ASAP7_75t_(\w+)", master)] if match})
models = []
defined = set()
for flavour in flavours:
    for group, kit_file in kit_files.items():
        with open(kit_file) as kit:
            model = kit.read()
        model = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model)
        if group == "SEQ":
            model, delayed = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #1 (\2, ", model, flags=re.M)
            if delayed == 0:
                fail(f"no flip-flop output found in {kit_file}")
        path = os.path.join(model_dir, f"{group}_{flavour}.v")
        with open(path, "w") as copy:
            copy.write(model)
        models.append(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", model, re.M))
models += [os.path.join(root, "sim", f"{name}.v") for name in macro_models]
defined.update(macro_models)

stubs = sorted(master for master in masters if master not in defined and physical_only.match(master))
stub_file = os.path.join(model_dir, "physical_only.v")
with open(stub_file, "w") as stub:
    for master in stubs:
        stub.write(f"module {master};\nendmodule\n")
models.append(stub_file)
unmodelled = sorted(master for master in masters if master not in defined and master not in stubs)
if unmodelled:
    fail(f"no model for {', '.join(unmodelled[:5])}")
lines.append(f"cell models for flavours {', '.join(flavours)}, physical-only stubs {', '.join(stubs) or 'none'}")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

lengths_file = os.path.join(args.work, "chain_lengths.hex")
with open(lengths_file, "w") as lengths:
    lengths.write("".join(f"{chain['count']:x}\n" for chain in chains))

image = os.path.join(args.work, "scan_shift.vvp")
if os.path.exists(image):
    os.remove(image)
compiled = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, simulation_netlist] + models,
               "iverilog.log")
if compiled.returncode != 0 or not os.path.isfile(image):
    lines.extend("  " + line for line in compiled.stdout.splitlines()[-10:])
    fail("the netlist and bench do not compile")

simulated = run(["vvp", "-n", image, f"+lengths={lengths_file}", f"+extra={args.extra}"], "vvp.log")

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------

# Every line of the bench must be one of its forms, with exactly one result
# line per chain.
result_line = re.compile(r"SCAN chain (\d+) expected (\d+) (inverted|true) measured (\d+|none) (inverted|true|none) "
                         r"checks (\d+) mismatches (\d+) unknown (\d+) (PASS|FAIL)")
results = {}
verdict = None
cycles = None
unknown_lines = []
for line in simulated.stdout.splitlines():
    match = result_line.fullmatch(line)
    summary = re.fullmatch(r"SCAN (\d+) shift cycles, (\d+) failures", line)
    if match:
        results.setdefault(int(match.group(1)), []).append(match.groups())
    elif summary:
        cycles = int(summary.group(1))
    elif line in ("SCAN PASS", "SCAN FAIL"):
        verdict = line.split()[1]
    elif line.startswith("SCAN ERROR"):
        lines.append(f"  {line}")
    elif "$finish called" in line or not line.strip():
        continue
    else:
        unknown_lines.append(line)

lines.append("")
lines.append(f"{'chain':>5s}  {'clock':9s}  {'expected':>8s}  {'measured':>8s}  {'parity':19s}  "
             f"{'checks':>6s}  {'mismatches':>10s}  {'unknown':>7s}  result")
failed_chains = 0
for chain in chains:
    index = chain["index"]
    found = results.get(index, [])
    if len(found) != 1:
        lines.append(f"{index:5d}  {chain['clock']:9s}  {chain['count']:8d}  {len(found)} result lines  FAIL")
        failed_chains += 1
        continue
    _, expected, want, measured, got, checks, mismatches, unknowns, result = found[0]
    if int(expected) != chain["count"]:
        result = "FAIL"
    if result != "PASS":
        failed_chains += 1
    lines.append(f"{index:5d}  {chain['clock']:9s}  {int(expected):8d}  {measured:>8s}  {want + ' / ' + got:19s}  "
                 f"{int(checks):6d}  {int(mismatches):10d}  {int(unknowns):7d}  {result}")
lines.append("")
lines.append("parity is expected / measured (inverted for an odd chain)")
if cycles is not None:
    lines.append(f"{cycles} shift cycles at 10 ns")

for line in unknown_lines[:10]:
    lines.append(f"FAIL  unexpected output: {line}")
if simulated.returncode != 0:
    lines.append(f"FAIL  vvp exit {simulated.returncode}")
if verdict is None or cycles is None:
    lines.append("FAIL  no result line from the bench")

passed = (not unknown_lines and simulated.returncode == 0 and verdict == "PASS" and failed_chains == 0
          and set(results) == set(range(len(chains))))
finish("pass" if passed else "FAIL")
