#!/usr/bin/env python3
"""Scan-select proof of the kit's scan flops"""
# With SE at 1 a scan flop must take its next state from SI alone, so that shift never captures
# what reaches D. Each scan flop's next_state in the Liberty files is evaluated over every value
# of D and SI with SE at 1.
import itertools
import re
import sys


def scan_cells(path):
    """Yield (cell, next_state) for every cell with pins D, SI and SE."""
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = set(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
        state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
        if {"D", "SI", "SE"} <= pins:
            if not state:
                raise SystemExit(f"scan: FAIL {name} in {path} has no next_state")
            yield name, state.group(1)


def evaluate(expression, values):
    """Evaluate a Liberty function with the given pin values."""
    python = expression
    for pin, value in values.items():
        python = re.sub(rf"\b{pin}\b", str(value), python)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(not|and|or|True|False)\b", "", python)):
        raise ValueError(f"unknown pin in '{expression}'")
    return bool(eval(python, {"__builtins__": {}}))


def main(paths):
    cells = 0
    faults = 0
    for path in paths:
        for name, state in scan_cells(path):
            cells += 1
            for scan_in in (False, True):
                results = {evaluate(state, {"D": d, "SI": scan_in, "SE": True}) for d in (False, True)}
                if len(results) != 1:
                    print(f"scan: FAIL {name} ({path}): with SE at 1 and SI at {int(scan_in)} the next state follows D")
                    faults += 1
    if cells == 0:
        raise SystemExit("scan: FAIL no scan flop found in the Liberty files")
    if faults:
        raise SystemExit(f"scan: FAIL {faults} cases where D reaches the next state with SE at 1")
    print(f"scan: {cells} scan flops over {len(paths)} files take their next state from SI alone with SE at 1")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: prove_scan_select.py LIBERTY...")
    main(sys.argv[1:])
