#!/usr/bin/env python3
# Idle power against full load
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 15.0


def fail(message):
    print(f"idle: FAIL {message}")
    sys.exit(1)


def standard_cell_power(run):
    """Power of a level's own standard cells in one sign-off run, with its macros apart."""
    report_path = Path(run) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        reasons = "; ".join(item.get("text", "") for item in power.get("items", []) if item.get("status") != "pass")
        fail(f"the power check of {run} did not pass ({power.get('status', 'not run')}): {reasons}")
    # A figure is a number, or an object that holds it under "value"
    figures = {}
    for name, figure in {**report.get("figures", {}), **power.get("figures", {})}.items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(figures[name], (int, float)):
            fail(f"{report_path} gives the figure {name} as {figure!r}")
    for name in ("power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
    macros = figures.get("macro_power_mw", 0.0)
    cells = figures["power_mw"] - macros
    print(f"idle: {report['name']}: {figures['power_mw']:.3f} mW, of which macros {macros:.3f} mW, "
          f"standard cells {cells:.3f} mW over {figures['workload_ns']:.0f} ns")
    return cells


def engine_copies(netlist, engine):
    """Instances of the engine in the top's netlist."""
    if not Path(netlist).is_file():
        fail(f"{netlist} is missing")
    text = Path(netlist).read_text()
    return len(re.findall(rf"^\s*{engine}\s", text, re.MULTILINE))


parser = argparse.ArgumentParser()
parser.add_argument("--top-sleep", required=True)
parser.add_argument("--top-load", required=True)
parser.add_argument("--engine-sleep", required=True)
parser.add_argument("--engine-load", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--engine", default="rxdsp_engine")
args = parser.parse_args()

# Standard cells of both levels, each engine copy counted once
copies = engine_copies(args.top_netlist, args.engine)
if copies == 0:
    fail(f"{args.top_netlist} holds no instance of {args.engine}")
print(f"idle: {copies} copies of {args.engine} in {args.top_netlist}")
sleep = standard_cell_power(args.top_sleep) + copies * standard_cell_power(args.engine_sleep)
load = standard_cell_power(args.top_load) + copies * standard_cell_power(args.engine_load)
if load <= 0:
    fail(f"full-load standard-cell power is {load:.3f} mW")

share = 100.0 * sleep / load
print(f"idle: standard cells asleep {sleep:.3f} mW, full load {load:.3f} mW, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    fail(f"idle power above {LIMIT_PCT:.0f}% of full load")
print("idle: pass")
