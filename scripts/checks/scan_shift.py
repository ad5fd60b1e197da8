#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist, in Icarus Verilog."""
import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHAINS = 16
WINDOW = 96
KIT = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


# Kit cell models: ports, outputs and whether the cell is a flop
def read_kit():
    cells = {}
    if not os.path.isdir(KIT):
        fail(f"no ASAP7 cell models in {KIT}")
    files = sorted(os.path.join(KIT, name) for name in os.listdir(KIT)
                   if re.fullmatch(r"asap7sc7p5t_[A-Z]+_RVT_TT_\d+\.v", name))
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            outputs = set()
            for group in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M):
                outputs.update(word.strip() for word in group.split(","))
            cells[name] = ([port.strip() for port in ports.split(",")], outputs, "altos_dff" in body)
    if not cells:
        fail(f"no ASAP7 cell models in {KIT}")
    return files, cells


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


# Flat netlist as written by OpenROAD
def read_netlist(path):
    text = open(path).read()
    top = re.search(r"^module (\S+)", text, re.M).group(1)
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", text, re.M):
        alias[net_name(left)] = net_name(right)
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master == "module":
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[net_name(name)] = (master, pins)
    return top, ports, alias, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    kit_files, kit = read_kit()
    top, ports, alias, instances = read_netlist(args.netlist)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # Drivers of every net
    driver = {}
    for direction, width, name in ports:
        if direction == "input":
            msb, lsb = map(int, re.findall(r"\d+", width)) if width else (None, None)
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(lsb, msb + 1)]
            for bit in bits:
                driver[bit] = (None, bit)
    missing = set()
    for name, (master, pins) in instances.items():
        if kit_name(master) not in kit:
            missing.add(master)
            continue
        for pin, net in pins.items():
            if pin in kit[kit_name(master)][1] and net:
                driver[resolve(net)] = (name, pin)

    # Held inputs of a gate on a chain: constants, ties and scan_en
    def held(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            net = resolve(net)
            if net in ("1'b0", "1'b1", "scan_en"):
                return True
            source = driver.get(net)
            if source is None or source[0] is None:
                return False
            master, pins = instances[source[0]]
            if master.startswith("TIE"):
                return True
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return False
            net = pins["A"]
        return False

    # Chains traced back from each scan_out through SI pins, buffers,
    # inverters and two-input gates whose other input is held
    def trace(chain):
        net = resolve(f"scan_out[{chain}]")
        flops = []
        parity = 0
        seen = set()
        while True:
            if net in seen:
                return None, f"loop at net {net}"
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return None, f"net {net} has no driver after {len(flops)} flops"
            name, pin = source
            if name is None:
                start = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not start:
                    return None, f"reaches port {pin}"
                if int(start.group(1)) != chain:
                    return None, f"starts at scan_in[{start.group(1)}]"
                if not flops:
                    return None, "holds no flop"
                return (flops[::-1], parity), ""
            master, pins = instances[name]
            if master.startswith("SDF") and pin == "QN":
                flops.append(name)
                parity ^= 1
                net = resolve(pins.get("SI", ""))
                continue
            kind = re.match(r"(BUF|HB|CKINV|INV|AND2|NAND2|OR2|NOR2)", master)
            if not kind:
                return None, f"passes through {master} {name}"
            inputs = [net for port, net in pins.items() if port != pin and not held(net)]
            if len(inputs) != 1:
                return None, f"{master} {name} has {len(inputs)} free inputs"
            parity ^= kind.group(1) in ("CKINV", "INV", "NAND2", "NOR2")
            net = resolve(inputs[0])

    local_models = sorted(os.path.join(HERE, "models", name) for name in os.listdir(os.path.join(HERE, "models")))
    modelled = set()
    for path in local_models + args.macro_models:
        modelled.update(re.findall(r"^module (\w+)", open(path).read(), re.M))
    if missing - modelled:
        fail(f"no simulation model for {', '.join(sorted(missing - modelled))}")

    widths = {name: width for direction, width, name in ports}
    if widths.get("scan_in", "").replace(" ", "") != f"[{CHAINS - 1}:0]":
        fail(f"scan_in is not {CHAINS} bits wide")
    chains = []
    problems = []
    for chain in range(CHAINS):
        result, problem = trace(chain)
        chains.append(result)
        if problem:
            problems.append(f"chain {chain} {problem}")

    # Every flop on exactly one chain
    all_flops = {name for name, (master, pins) in instances.items()
                 if kit_name(master) in kit and kit[kit_name(master)][2]}
    chained = [flop for result in chains if result for flop in result[0]]
    if len(chained) != len(set(chained)):
        problems.append(f"{len(chained) - len(set(chained))} flops on two chains")
    if not problems and all_flops - set(chained):
        problems.append(f"{len(all_flops - set(chained))} of {len(all_flops)} flops on no chain")

    # Flavour wrappers on the kit's models. Flop outputs get 20 ps, since
    # with zero-delay clock buffers a flop deeper in the tree would
    # otherwise take its neighbour's new value.
    lines = ["`timescale 1ns/1ps"]
    for master in sorted({master for master, pins in instances.values()}):
        base = kit_name(master)
        if master == base or base not in kit:
            continue
        pin_list, outputs, flop = kit[base]
        inputs = [pin for pin in pin_list if pin not in outputs]
        lines.append(f"module {master} ({', '.join(pin_list)});")
        lines.append(f"  output {', '.join(sorted(outputs))};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        if flop:
            lines.append("  wire " + ", ".join(f"{pin}_cell" for pin in sorted(outputs)) + ";")
            lines.append(f"  {base} kit (" + ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pin_list) + ");")
            lines.extend(f"  assign #0.02 {pin} = {pin}_cell;" for pin in sorted(outputs))
        else:
            lines.append(f"  {base} kit (" + ", ".join(f".{pin}({pin})" for pin in pin_list) + ");")
        lines.append("endmodule")
    wrappers = os.path.join(args.work, "flavours.v")
    open(wrappers, "w").write("\n".join(lines) + "\n")

    # Patterns and testbench
    lengths = [len(result[0]) if result else 0 for result in chains]
    cycles = max(lengths) + WINDOW
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for chain in range(CHAINS)] for cycle in range(cycles)]
    pattern_file = os.path.join(args.work, "patterns.txt")
    with open(pattern_file, "w") as out:
        for bits in patterns:
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    declarations = []
    connections = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        value = " = 1" if name in ("scan_en", "rst_n", "reg_rst_n") else " = 0" if kind == "reg" else ""
        declarations.append(f"  {kind} {width or ''}{name}{value};")
        connections.append(f".{name}({name})")
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    open(testbench, "w").write(f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  reg [8*512-1:0] out_name;
  reg core_on, reg_on;
  integer cycle, out;
  {top} dut ({", ".join(connections)});
  initial begin
    $readmemb("{os.path.abspath(pattern_file)}", pattern);
    core_on = !$test$plusargs("reg_only");
    reg_on = !$test$plusargs("core_only");
    if (!$value$plusargs("out=%s", out_name)) $finish;
    out = $fopen(out_name, "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #0.9 $fdisplay(out, "%b", scan_out);
      #0.1 clk = core_on; reg_clk = reg_on;
      #2.0 clk = 0; reg_clk = 0;
      #1.0;
    end
    $fclose(out);
    $finish;
  end
endmodule
""")

    # Build once, shift with both clocks and with each alone
    image = os.path.join(args.work, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", wrappers, *kit_files,
                            *local_models, *args.macro_models, args.netlist, testbench],
                           capture_output=True, text=True)
    open(os.path.join(args.work, "build.log"), "w").write(build.stdout + build.stderr)
    if build.returncode:
        fail(f"the simulation did not build, see {args.work}/build.log")

    def shift(mode):
        output = os.path.join(args.work, f"out_{mode}.txt")
        plusargs = {"both": [], "core": ["+core_only"], "reg": ["+reg_only"]}[mode]
        try:
            run = subprocess.run(["vvp", "-n", image, f"+out={output}", *plusargs],
                                 capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None
        if run.returncode or not os.path.isfile(output):
            return None
        return [line.strip() for line in open(output)]

    with ThreadPoolExecutor(3) as pool:
        results = dict(zip(("both", "core", "reg"), pool.map(shift, ("both", "core", "reg"))))
    for mode, lines in results.items():
        if lines is None or len(lines) != cycles:
            fail(f"the {mode} shift did not finish")

    def shifts(mode, chain):
        length, parity = lengths[chain], chains[chain][1]
        for cycle in range(length, cycles):
            seen = results[mode][cycle][CHAINS - 1 - chain]
            if seen != str(patterns[cycle - length][chain] ^ parity):
                return cycle
        return None

    # Verdict by chain
    clocks = []
    for chain in range(CHAINS):
        if not chains[chain]:
            clocks.append("-")
            continue
        first = shifts("both", chain)
        alone = [clock for clock, mode in (("core_clk", "core"), ("reg_clk", "reg")) if shifts(mode, chain) is None]
        clocks.append(alone[0] if len(alone) == 1 else "-")
        if first is not None:
            problems.append(f"chain {chain} wrong from cycle {first} of {cycles} with both clocks")
        elif not alone:
            problems.append(f"chain {chain} mixes core_clk and reg_clk")
        elif len(alone) == 2:
            problems.append(f"chain {chain} shifts without its clock")
    for clock in ("core_clk", "reg_clk"):
        group = [lengths[chain] for chain in range(CHAINS) if clocks[chain] == clock]
        if group and max(group) - min(group) > 1:
            problems.append(f"{clock} chains differ by {max(group) - min(group)} flops")
    for chain in range(CHAINS):
        print(f"chain {chain:2d}: {lengths[chain]:5d} flops, {clocks[chain]}")

    if problems:
        fail("; ".join(problems[:8]))
    print(f"PASS scan_shift: {CHAINS} chains, {len(chained)} flops, each pattern out after its chain's length "
          f"({min(lengths)} to {max(lengths)}), no chain mixes the clocks, chains of one clock within one flop")


if __name__ == "__main__":
    main()
