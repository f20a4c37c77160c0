#!/usr/bin/env python3
# Scan flush bench generator
import argparse
import re
import sys
from pathlib import Path

CLOCK_PORTS = {"rxdsp_engine": "clk", "rxdsp": "clk_scan"}
HIGH_PORTS = {"scan_mode", "scan_en", "rst_n", "rst_core_n", "rst_adc_n", "s_axi_aresetn"}


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, clock, length, parity = line.split()[:4]
        chains.append({"index": int(index), "clock": clock, "length": int(length), "parity": int(parity)})
    if not chains:
        sys.exit(f"scan_flush: no chain in {path}")
    return chains


def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan_flush: module {module} not in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports, text


def lef_ports(lef, macro):
    ports = {}
    in_macro = False
    pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif not in_macro or not words:
            continue
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "input", "supply": False}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = "output" if words[1] == "OUTPUT" else "input"
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            pin["supply"] = True
        elif pin and words[:2] == ["END", pin["name"]]:
            if not pin["supply"]:
                bus = re.match(r"(\w+)\[(\d+)\]$", pin["name"])
                base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
                high = ports.get(base, (None, -1))[1]
                ports[base] = (pin["direction"], max(high, bit) if bit is not None else None)
            pin = None
        elif words[:2] == ["END", macro]:
            break
    if not ports:
        sys.exit(f"scan_flush: macro {macro} has no pins in {lef}")
    return {name: (direction, f"[{high}:0]" if high is not None else "") for name, (direction, high) in ports.items()}


def write_engine_model(path, ports, chains):
    lines = ["// Engine scan model, written by scripts/scan_flush.py", "module rxdsp_engine ("]
    lines.append(",\n".join(f"  {direction} logic {width} {name}" for name, (direction, width) in ports.items()))
    lines.append(");")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for chain in chains:
        index, length = chain["index"], chain["length"]
        lines.append(f"  logic [{length - 1}:0] chain_{index};")
        shifted = f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}}"
        lines.append(f"  always_ff @(posedge clk) if (scan_en) chain_{index} <= ~{shifted};")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}];")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_dut(path, level, ports, chains):
    clock = CLOCK_PORTS[level]
    lines = ["// Device under test of the scan flush bench, written by scripts/scan_flush.py"]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    for key in ("index", "length", "parity"):
        values = ", ".join(str(chain[key]) for chain in chains)
        lines.append(f"localparam int CHAIN_{key.upper()} [CHAINS] = '{{{values}}};")
    for name, (direction, width) in ports.items():
        lines.append(f"logic {width} {name};")
    lines.append("logic scan_clock;")
    lines.append(f"assign {clock} = scan_clock;")
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("scan_in", clock):
            lines.append(f"assign {name} = {'1' if name in HIGH_PORTS else '0'};")
    connections = ",\n".join(f"  .{name}({name})" for name in ports)
    lines.append(f"{level} dut (\n{connections}\n);")
    Path(path).write_text("\n".join(lines) + "\n")


def write_cell_models(path, netlist_text, modelled):
    # Clock gates get a latch model, pinless physical cells (well taps) an empty module
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist_text, re.M)) - {"module"}
    gates = sorted(master for master in used if master.startswith("ICG"))
    stubs = []
    for master in sorted(used - modelled - set(gates)):
        if re.search(r"^\s*" + master + r"\s+\\?\S+\s*\(\s*\.", netlist_text, re.M):
            sys.exit(f"scan_flush: no model for cell {master}")
        stubs.append(f"module {master} ();\nendmodule\n")
    Path(path).write_text("// Clock gate models and cell stubs, written by scripts/scan_flush.py\n"
                          + "".join(icg_model(master) for master in gates) + "".join(stubs))
    return gates


def icg_model(master):
    return f"""module {master} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def break_chain(netlist, output):
    # Take one flop out of a chain: the next flop's SI is fed from the flop before it
    text = Path(netlist).read_text()
    flops = []
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        flops.append((match.group(1), pins.get("QN", "").strip(), scan_input.start(1) + match.start(2),
                      scan_input.end(1) + match.start(2), pins["SI"].strip()))
    by_output = {flop[1]: flop for flop in flops}
    for name, _, start, end, net in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        previous = by_output.get(net)
        if previous and previous[4] in by_output:
            Path(output).write_text(text[:start] + previous[4] + text[end:])
            print(f"scan_flush: took {previous[0]} out of its chain, {name} now shifts from {previous[4]}")
            return
    sys.exit("scan_flush: found no two scan flops in a row to break a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["bench", "break"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--cells", help="cell models from the kit's Liberty")
    parser.add_argument("--engine-lef")
    parser.add_argument("--engine-chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if args.command == "break":
        break_chain(args.netlist, out)
        return

    chains = read_chains(args.chains)

    out.mkdir(parents=True, exist_ok=True)
    ports, text = module_ports(args.netlist, args.level)
    modelled = set(re.findall(r"^module\s+(\w+)", Path(args.cells).read_text(), re.M))
    modelled |= {"fakeregfile_64x64", "fakeregfile_32x46", "rxdsp_engine"}
    gates = write_cell_models(out / "scan_flush_cells.sv", text, modelled)
    print(f"scan_flush: {len(gates)} clock gate models: {' '.join(gates)}")

    # Chains of the engines pass through the top's ports 4 e to 4 e + 3
    if args.level == "rxdsp":
        engine_chains = read_chains(args.engine_chains)
        engine_ports = lef_ports(args.engine_lef, "rxdsp_engine")
        write_engine_model(out / "rxdsp_engine_model.sv", engine_ports, engine_chains)
        engines = len(re.findall(r"^\s*rxdsp_engine\s", text, re.M))
        per_engine = len(engine_chains)
        chains = [dict(chain, index=engine * per_engine + chain["index"], clock=f"engine {engine}")
                  for engine in range(engines) for chain in engine_chains] + chains
        print(f"scan_flush: {engines} engines as scan models, {per_engine} chains each")
    write_dut(out / "scan_flush_dut.svh", args.level, ports, chains)
    for chain in chains:
        print(f"scan_flush: chain {chain['index']} ({chain['clock']}): {chain['length']} flops, "
              f"parity {chain['parity']}")


if __name__ == "__main__":
    main()
