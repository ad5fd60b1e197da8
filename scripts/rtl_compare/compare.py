#!/usr/bin/env python3
"""RTL of tpe against its synthesized netlist, register by register."""
import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

BLACK_BOXES = ("ICGx2_ASAP7_75t_L", "fakeram7_64x256", "fakeram7_256x34", "fakeram_256x128")
GATES = ("$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_", "$_BUF_")
LANES = 512
MASK = (1 << LANES) - 1


def fail(message):
    print(f"FAIL rtl_compare: {message}")
    sys.exit(1)


# One design as single-bit gates, flip-flops and black boxes
class Design:
    def __init__(self, path, side):
        self.side = side
        modules = json.load(open(path))["modules"]
        module = modules.get("tpe")
        if module is None:
            fail(f"{path} has no module tpe")
        self.ports = module["ports"]
        self.gates = []
        self.flops = {}
        self.boxes = {}
        self.driver = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "$_DFF_P_":
                q = connections["Q"][0]
                self.flops[q] = {"name": name, "d": connections["D"][0], "c": connections["C"][0]}
                self.driver[q] = ("flop", q)
            elif kind in BLACK_BOXES:
                self.boxes[name] = cell
                for port, bits in connections.items():
                    if cell["port_directions"][port] == "output":
                        for bit in bits:
                            self.driver[bit] = ("box", name)
            elif kind in GATES:
                self.gates.append((kind, connections))
                self.driver[connections["Y"][0]] = ("gate", len(self.gates) - 1)
            else:
                fail(f"{path}: cell {name} of type {kind} has no model here")
        self.inputs = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = key
                    self.driver[bit] = ("input", key)
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    if len(bits) == 1 and offset == 0:
                        self.names[bit].append(name)
                    else:
                        position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                        self.names[bit].append(f"{name}[{position}]")
        self.order = self.topological()

        # A net that nothing drives reads 0
        used = [bit for _, connections in self.gates for port, bits in connections.items() if port != "Y"
                for bit in bits]
        used += [flop["d"] for flop in self.flops.values()]
        used += [bit for cell in self.boxes.values() for port, bits in cell["connections"].items()
                 if cell["port_directions"][port] == "input" for bit in bits]
        used += [bit for port in self.ports.values() if port["direction"] == "output" for bit in port["bits"]]
        self.undriven = sorted({bit for bit in used if isinstance(bit, int) and bit not in self.driver})

    def topological(self):
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for index, (kind, connections) in enumerate(self.gates):
            sources = [bit for port, bits in connections.items() if port != "Y" for bit in bits
                       if isinstance(bit, int) and self.driver.get(bit, ("none",))[0] == "gate"]
            waiting[index] = len(sources)
            for bit in sources:
                users[bit].append(index)
            if not sources:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[self.gates[index][1]["Y"][0]]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            fail(f"{self.side} design has a combinational loop")
        return order

    # Gates that a bit depends on, in order
    def cone(self, bit):
        position = {index: rank for rank, index in enumerate(self.order)}
        found = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            kind, index = self.driver.get(current, ("none", None))
            if kind != "gate" or index in found:
                continue
            found.add(index)
            stack.extend(bits[0] for port, bits in self.gates[index][1].items() if port != "Y")
        return sorted(found, key=position.get)

    # The port or clock gate that clocks a flop
    def clock_source(self, bit):
        kind, name = self.driver.get(bit, ("none", None))
        while kind == "gate" and self.gates[name][0] == "$_BUF_":
            bit = self.gates[name][1]["A"][0]
            kind, name = self.driver.get(bit, ("none", None))
        if kind == "input":
            return name
        if kind == "box":
            return name
        return f"{kind}:{bit}"


# One evaluation of a design's gates, with a word of patterns on every input,
# black-box output and register
def evaluate(design, level):
    value = {"0": 0, "1": MASK, "x": 0, "z": 0}
    value.update({bit: 0 for bit in design.undriven})
    for bit, key in design.inputs.items():
        value[bit] = level("P:" + key)
    for name, cell in design.boxes.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    value[bit] = level(f"B:{name}/{port}[{index}]")
    for q in design.flops:
        value[q] = level((design.side, q))
    for index in design.order:
        kind, connections = design.gates[index]
        a = value[connections["A"][0]]
        if kind == "$_NOT_":
            y = MASK & ~a
        elif kind == "$_BUF_":
            y = a
        else:
            b = value[connections["B"][0]]
            if kind == "$_AND_":
                y = a & b
            elif kind == "$_OR_":
                y = a | b
            elif kind == "$_XOR_":
                y = a ^ b
            else:
                s = value[connections["S"][0]]
                y = (a & (MASK & ~s)) | (b & s)
        value[connections["Y"][0]] = y
    return value


# A bit again, with some bits of an evaluation changed
def recompute(design, base, changed, order, bit):
    local = dict(changed)

    def get(source):
        return local[source] if source in local else base[source]

    for index in order:
        kind, connections = design.gates[index]
        a = get(connections["A"][0])
        if kind == "$_NOT_":
            y = MASK & ~a
        elif kind == "$_BUF_":
            y = a
        else:
            b = get(connections["B"][0])
            if kind == "$_AND_":
                y = a & b
            elif kind == "$_OR_":
                y = a | b
            elif kind == "$_XOR_":
                y = a ^ b
            else:
                select = get(connections["S"][0])
                y = (a & (MASK & ~select)) | (b & select)
        local[connections["Y"][0]] = y
    return get(bit)


# Both designs from a reset under random inputs, for the traces of their
# registers. Gated registers load only when their clock gate is enabled, and
# registers of reg_clk every other cycle.
def simulate(designs, cycles, generator):
    shared = {}

    def level(key, cycle):
        if (key, cycle) not in shared:
            if key in ("P:rst_n", "P:reg_rst_n"):
                low = MASK
                for _ in range(6):
                    low &= generator.getrandbits(LANES)
                shared[key, cycle] = 0 if cycle < 8 else MASK & ~low
            elif key in ("P:scan_en", "P:clk", "P:reg_clk"):
                shared[key, cycle] = 0
            else:
                shared[key, cycle] = generator.getrandbits(LANES)
        return shared[key, cycle]

    traces = {}
    for side, design in designs.items():
        state = {q: 0 for q in design.flops}
        trace = {q: [] for q in design.flops}
        sources = {q: design.clock_source(flop["c"]) for q, flop in design.flops.items()}
        gates = {name: (cell["connections"]["ENA"][0], cell["connections"]["SE"][0],
                        design.clock_source(cell["connections"]["CLK"][0]))
                 for name, cell in design.boxes.items() if cell["type"] == "ICGx2_ASAP7_75t_L"}
        for cycle in range(cycles):
            values = evaluate(design, lambda key: state[key[1]] if isinstance(key, tuple) else level(key, cycle))
            for q in design.flops:
                trace[q].append(state[q])
            slow = cycle % 2 == 0
            enable = {"clk": MASK, "reg_clk": MASK if slow else 0}
            for name, (ena, test, root) in gates.items():
                enable[name] = (values[ena] | values[test]) & enable.get(root, MASK)
            for q, flop in design.flops.items():
                on = enable.get(sources[q], MASK)
                state[q] = (values[flop["d"]] & on) | (state[q] & (MASK & ~on))
        traces[side] = {q: tuple(words) for q, words in trace.items()}
    return traces


# Registers of the netlist by the names synthesis gave them
STATE = re.compile(r"^(.*)\$_[A-Z0-9_]+_\.state$")


def netlist_register(design, q):
    for name in design.names.get(q, []):
        match = STATE.match(name)
        if match:
            return match.group(1)
    plain = [name[:-len(".state")] for name in design.names.get(q, []) if name.endswith(".state")]
    return "unnamed:" + (plain[0] if plain else str(q))


def rtl_register(design, q):
    names = sorted(design.names.get(q, []), key=lambda name: (name.count("."), len(name), name))
    return names[0] if names else f"unnamed:{q}"


# Miter: both designs side by side, with the register correspondence as shared
# inputs and one XOR per compared point
class Miter:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.last = 1
        self.inputs = {}

    def bit(self):
        self.last += 1
        return self.last

    def cell(self, kind, **pins):
        y = self.bit()
        connections = {port: [bit] for port, bit in pins.items()}
        connections["Y"] = [y]
        directions = {port: "input" for port in pins}
        directions["Y"] = "output"
        self.cells[f"c{y}"] = {"type": kind, "port_directions": directions, "connections": connections,
                               "parameters": {}, "attributes": {}}
        return y

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.bit()
            self.ports[name] = {"direction": "input", "bits": [self.inputs[name]]}
        return self.inputs[name]

    def output(self, name, bit):
        self.ports[name] = {"direction": "output", "bits": [self.cell("$_BUF_", A=bit)]}

    def json(self):
        netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                    for name, port in self.ports.items()}
        return {"creator": "rtl_compare", "modules": {"miter": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": self.ports, "cells": self.cells, "netnames": netnames}}}


def build(rtl, netlist, keys, points):
    miter = Miter()
    maps = {"rtl": {}, "netlist": {}}
    rails = {}
    designs = {"rtl": rtl, "netlist": netlist}

    def const(level):
        return miter.cell("$_BUF_", A=level)

    # Bits that a side takes from outside its own logic: ports, black-box
    # outputs and registers, the related ones shared between the designs
    for side, design in designs.items():
        for bit, key in design.inputs.items():
            maps[side][bit] = miter.input("P:" + key)
        for name, cell in design.boxes.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for index, bit in enumerate(bits):
                        maps[side][bit] = miter.input(f"B:{name}/{port}[{index}]")
        for bit in design.undriven:
            maps[side][bit] = const("0")
        for q in design.flops:
            key, inverted = keys.get((side, q), (f"F:{side}:{q}", False))
            bit = const(key) if key in ("0", "1") else miter.input(key)
            maps[side][q] = miter.cell("$_NOT_", A=bit) if inverted else bit

    def get(side, bit):
        if bit in ("0", "1"):
            return const(bit)
        if bit in ("x", "z"):
            return const("0")
        return maps[side][bit]

    def rail(bit):
        if bit in rails:
            return rails[bit]
        if bit in ("x", "z"):
            low = const("0")
            return low, low
        level = get("rtl", bit)
        return level, miter.cell("$_NOT_", A=level)

    def both(a, b, kind):
        return miter.cell(kind, A=a, B=b)

    # Both designs' gates. Where an undefined value of the RTL can reach, the RTL
    # also gets two rails, definitely 1 and definitely 0.
    for side, design in designs.items():
        for index in design.order:
            kind, connections = design.gates[index]
            y = connections["Y"][0]
            pins = {port: get(side, bits[0]) for port, bits in connections.items() if port != "Y"}
            maps[side][y] = miter.cell(kind, **pins)
            if side != "rtl":
                continue
            sources = [bits[0] for port, bits in connections.items() if port != "Y"]
            if not any(bit in ("x", "z") or bit in rails for bit in sources):
                continue
            a1, a0 = rail(connections["A"][0])
            if kind == "$_NOT_":
                rails[y] = (a0, a1)
                continue
            if kind == "$_BUF_":
                rails[y] = (a1, a0)
                continue
            b1, b0 = rail(connections["B"][0])
            if kind == "$_AND_":
                rails[y] = (both(a1, b1, "$_AND_"), both(a0, b0, "$_OR_"))
            elif kind == "$_OR_":
                rails[y] = (both(a1, b1, "$_OR_"), both(a0, b0, "$_AND_"))
            elif kind == "$_XOR_":
                rails[y] = (both(both(a1, b0, "$_AND_"), both(a0, b1, "$_AND_"), "$_OR_"),
                            both(both(a1, b1, "$_AND_"), both(a0, b0, "$_AND_"), "$_OR_"))
            else:
                s1, s0 = rail(connections["S"][0])
                rails[y] = (both(both(both(s0, a1, "$_AND_"), both(s1, b1, "$_AND_"), "$_OR_"),
                                 both(a1, b1, "$_AND_"), "$_OR_"),
                            both(both(both(s0, a0, "$_AND_"), both(s1, b0, "$_AND_"), "$_OR_"),
                                 both(a0, b0, "$_AND_"), "$_OR_"))

    # A term is a bit of one side, maybe inverted, or a constant
    def term_rails(term):
        side, bit, inverted = term
        if side == "const":
            high = const(bit)
            pair = (high, miter.cell("$_NOT_", A=high))
        elif side == "rtl":
            pair = rail(bit)
        else:
            high = get(side, bit)
            pair = (high, miter.cell("$_NOT_", A=high))
        return (pair[1], pair[0]) if inverted else pair

    # A point differs where one side is definitely 1 and the other definitely 0
    for name, (first, second) in points.items():
        h1, l1 = term_rails(first)
        h2, l2 = term_rails(second)
        miter.output("diff:" + name, both(both(h1, l2, "$_AND_"), both(l1, h2, "$_AND_"), "$_OR_"))
    return miter


def run(command, log, cwd=None):
    with open(log, "w") as channel:
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        fail(f"{' '.join(command[:2])} failed, see {log}")


def read_outputs(path):
    with open(path, "rb") as channel:
        header = channel.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0:
            fail(f"{path} is not a combinational AIGER file")
        return [int(channel.readline()) for _ in range(int(header[4]))]


# Each chunk of points is swept by ABC, and what the sweep leaves is solved
# point by point
def prove(miter, work, jobs, conflicts):
    names = sorted(name for name in miter.ports if name.startswith("diff:"))
    chunks = [names[index::jobs] for index in range(jobs)]
    base = miter.json()
    results = {}

    module = base["modules"]["miter"]
    for index, chunk in enumerate(chunks):
        folder = os.path.join(work, f"chunk{index}")
        os.makedirs(folder, exist_ok=True)
        keep = set(chunk)
        ports = {name: port for name, port in module["ports"].items() if not name.startswith("diff:") or name in keep}
        part = dict(module, ports=ports, netnames={name: module["netnames"][name] for name in ports})
        with open(os.path.join(folder, "miter.json"), "w") as channel:
            json.dump({"creator": base["creator"], "modules": {"miter": part}}, channel)

    def one(index):
        folder = os.path.join(work, f"chunk{index}")
        run(["yosys", "-q", "-p", "read_json miter.json; hierarchy -top miter; opt_clean; aigmap; opt_clean; "
             "write_aiger -map miter.map miter.aig"], os.path.join(folder, "aiger.log"), cwd=folder)
        run(["yosys-abc", "-c", "&r miter.aig; &st; &fraig -x; &w swept.aig"], os.path.join(folder, "sweep.log"),
            cwd=folder)
        order = {}
        for line in open(os.path.join(folder, "miter.map")):
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = fields[3][len("diff:"):]
        literals = read_outputs(os.path.join(folder, "swept.aig"))
        local = {}
        left = []
        for position, literal in enumerate(literals):
            if literal == 0:
                local[order[position]] = "proved"
            else:
                left.append(position)
        script = "; ".join(f"&r swept.aig; &cone -O {position}; &put; sat -C {conflicts}" for position in left)
        if left:
            run(["yosys-abc", "-c", script], os.path.join(folder, "solve.log"), cwd=folder)
            verdicts = re.findall(r"\b(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", open(os.path.join(folder, "solve.log")).read())
            if len(verdicts) != len(left):
                fail(f"ABC gave {len(verdicts)} verdicts for {len(left)} points, see {folder}/solve.log")
            for position, verdict in zip(left, verdicts):
                local[order[position]] = {"UNSATISFIABLE": "proved", "SATISFIABLE": "differs",
                                          "UNDECIDED": "undecided"}[verdict]
        return local

    with ThreadPoolExecutor(jobs) as pool:
        for local in pool.map(one, range(jobs)):
            results.update(local)
    missing = [name[len("diff:"):] for name in names if name[len("diff:"):] not in results]
    if missing:
        fail(f"no verdict for {len(missing)} points, first {missing[0]}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--conflicts", type=int, default=200000)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=48)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    rtl = Design(args.rtl, "rtl")
    netlist = Design(args.netlist, "netlist")
    designs = {"rtl": rtl, "netlist": netlist}
    for design in designs.values():
        if design.undriven:
            print(f"rtl_compare: {len(design.undriven)} undriven nets of the {design.side} read as 0")

    # Black boxes by instance name, ports by name
    if set(rtl.boxes) != set(netlist.boxes):
        only = sorted(set(rtl.boxes) ^ set(netlist.boxes))
        fail(f"{len(only)} clock gates or SRAMs are in one design only, first {only[0]}")
    if set(rtl.ports) != set(netlist.ports):
        fail("the designs have different ports")

    # Registers paired by name: the netlist's flop carries the name of the
    # register that synthesis mapped to it
    names = {"rtl": {q: rtl_register(rtl, q) for q in rtl.flops},
             "netlist": {q: netlist_register(netlist, q) for q in netlist.flops}}
    rtl_by_name = {}
    for q in rtl.flops:
        for name in rtl.names.get(q, []):
            rtl_by_name.setdefault(name, q)
    keys = {}
    members = collections.defaultdict(list)
    for q, name in names["netlist"].items():
        partner = rtl_by_name.get(name)
        if partner is not None and ("rtl", partner) not in keys:
            keys["rtl", partner] = ("R:" + name, False)
            keys["netlist", q] = ("R:" + name, False)
            members["R:" + name] = [("rtl", partner, False), ("netlist", q, False)]
    paired = len(members)

    # The others are related by their next states: constant, a copy or an
    # inverse of a register of either design. Candidates come from random
    # patterns, and the proof below decides.
    generator = random.Random(1)
    words = {}

    def level(key):
        if key not in words:
            words[key] = generator.getrandbits(LANES)
        return words[key]

    mode = {"loose": "random"}
    clocks = {(side, q): design.clock_source(flop["c"]) for side, design in designs.items()
              for q, flop in design.flops.items()}

    def related_level(key):
        if isinstance(key, tuple) and mode["loose"] == "reset":
            return 0
        if isinstance(key, tuple) and key in keys:
            shared, inverted = keys[key]
            if shared in ("0", "1"):
                return MASK if shared == "1" else 0
            return MASK & ~level(shared) if inverted else level(shared)
        if isinstance(key, tuple) and mode["loose"] == "zero":
            return 0
        return level(key)

    relations = {}

    # Registers with the same trace from a reset, on the same clock
    traces = simulate(designs, args.cycles, random.Random(2))
    print(f"rtl_compare: simulated {args.cycles} cycles, {time.time() - start:.0f} s")
    flat = (tuple([0] * args.cycles), tuple([MASK] * args.cycles))
    by_trace = {}
    for key, group in members.items():
        side, q, _ = group[0]
        by_trace.setdefault((clocks[side, q], traces[side][q]), (key, False))
        by_trace.setdefault((clocks[side, q], tuple(MASK & ~word for word in traces[side][q])), (key, True))
    waiting = {}
    for side, design in designs.items():
        for q in design.flops:
            if (side, q) in keys or traces[side][q] in flat:
                continue
            signature = (clocks[side, q], traces[side][q])
            if signature in by_trace:
                key, inverted = by_trace[signature]
                keys[side, q] = (key, inverted)
                members[key].append((side, q, inverted))
                relations[side, q] = ("inverse of " if inverted else "copy of ") + key[2:]
            elif signature in waiting and waiting[signature][0] != side:
                other_side, other = waiting.pop(signature)
                key = "R:" + names[other_side][other] + "/" + names[side][q]
                keys[other_side, other] = (key, False)
                keys[side, q] = (key, False)
                members[key] = [(other_side, other, False), (side, q, False)]
                relations[other_side, other] = "copy of " + names[side][q]
                relations[side, q] = "copy of " + names[other_side][other]
            else:
                waiting.setdefault(signature, (side, q))

    # The rest by their next states: every register at 0, as after a reset,
    # then only the unrelated ones at 0, then at random
    for loose_mode in ("reset", "zero", "random", "zero", "random"):
        mode["loose"] = loose_mode
        values = {side: evaluate(design, related_level) for side, design in designs.items()}
        reference = {}
        for key, group in members.items():
            if key in ("0", "1"):
                continue
            side, q, inverted = group[0]
            signature = values[side][designs[side].flops[q]["d"]]
            signature = MASK & ~signature if inverted else signature
            clock = clocks[side, q]
            reference.setdefault((clock, signature), (key, False))
            reference.setdefault((clock, MASK & ~signature), (key, True))
        loose = [(side, q) for side, design in designs.items() for q in design.flops if (side, q) not in keys]
        found = 0
        fresh = {}
        for side, q in loose:
            signature = values[side][designs[side].flops[q]["d"]]
            if signature in (0, MASK):
                continue
            signature = (clocks[side, q], signature)
            if signature in reference:
                key, inverted = reference[signature]
                keys[side, q] = (key, inverted)
                members[key].append((side, q, inverted))
                relations[side, q] = ("inverse of " if inverted else "copy of ") + key[2:]
                found += 1
            elif signature in fresh and fresh[signature][0] != side:
                other_side, other = fresh.pop(signature)
                key = "R:" + names[other_side][other] + "/" + names[side][q]
                keys[other_side, other] = (key, False)
                keys[side, q] = (key, False)
                members[key] = [(other_side, other, False), (side, q, False)]
                relations[other_side, other] = "copy of " + names[side][q]
                relations[side, q] = "copy of " + names[other_side][other]
                found += 1
            else:
                fresh.setdefault(signature, (side, q))

    # Registers that hold a constant once loaded with it
    for constant in ("0", "1"):
        loose = [(side, q) for side, design in designs.items() for q in design.flops if (side, q) not in keys]
        saved = dict(words)
        for side, q in loose:
            words[(side, q)] = MASK if constant == "1" else 0
        values = {side: evaluate(design, related_level) for side, design in designs.items()}
        words.clear()
        words.update(saved)
        target = MASK if constant == "1" else 0
        for side, q in loose:
            if values[side][designs[side].flops[q]["d"]] == target:
                keys[side, q] = (constant, False)
                members[constant].append((side, q, False))
                relations[side, q] = f"constant {constant}"

    # A copy whose next state depends on itself: try each register of its clock
    mode["loose"] = "random"
    values = {side: evaluate(design, related_level) for side, design in designs.items()}
    for side, design in designs.items():
        for q in design.flops:
            if (side, q) in keys:
                continue
            d = design.flops[q]["d"]
            order = design.cone(d)
            for key, group in list(members.items()):
                if key in ("0", "1"):
                    continue
                first_side, first, first_inverted = group[0]
                if clocks[first_side, first] != clocks[side, q]:
                    continue
                reference = values[first_side][designs[first_side].flops[first]["d"]]
                reference = MASK & ~reference if first_inverted else reference
                if recompute(design, values[side], {q: level(key)}, order, d) == reference:
                    keys[side, q] = (key, False)
                    members[key].append((side, q, False))
                    relations[side, q] = "copy of " + key[2:]
                    break

    loose = [names[side][q] for side, design in designs.items() for q in design.flops if (side, q) not in keys]
    if loose:
        print(f"rtl_compare: {len(loose)} registers without a partner before the proof: {', '.join(sorted(loose)[:8])}")

    # Points: next states of related registers, outputs and black-box inputs
    named = set(members)
    owner = {}

    def register_points():
        points = {}
        owner.clear()
        for key, group in members.items():
            if key in ("0", "1"):
                for side, q, _ in group:
                    label = f"K:{side}:{names[side][q]}"
                    owner[label] = (side, q)
                    points[label] = ((side, designs[side].flops[q]["d"], False), ("const", key, False))
                continue
            first = group[0]
            for index, (side, q, inverted) in enumerate(group[1:]):
                if index == 0 and key in named:
                    label = "D:" + key[2:]
                else:
                    label = f"M:{side}:{names[side][q]}"
                    owner[label] = (side, q)
                points[label] = ((first[0], designs[first[0]].flops[first[1]]["d"], first[2]),
                                 (side, designs[side].flops[q]["d"], inverted))
        return points

    fixed = {}
    for key in rtl.ports:
        port_rtl = rtl.ports[key]
        port_netlist = netlist.ports[key]
        if port_rtl["direction"] == "output":
            for index, (a, b) in enumerate(zip(port_rtl["bits"], port_netlist["bits"])):
                label = key if len(port_rtl["bits"]) == 1 else f"{key}[{index}]"
                fixed["O:" + label] = (("rtl", a, False), ("netlist", b, False))
    for name, cell in rtl.boxes.items():
        other = netlist.boxes[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for index, (a, b) in enumerate(zip(bits, other["connections"][port])):
                    fixed[f"I:{name}/{port}[{index}]"] = (("rtl", a, False), ("netlist", b, False))

    # Clocks: every register of a group has the same clock
    clock_faults = []
    for key, group in members.items():
        if key in ("0", "1"):
            continue
        sources = {designs[side].clock_source(designs[side].flops[q]["c"]) for side, q, _ in group}
        if len(sources) > 1:
            clock_faults.append(f"{key[2:]} ({', '.join(sorted(sources))})")

    # Proof; a relation found from patterns that fails is dropped, and the proof
    # runs again. A pair by name is never dropped.
    for round_number in range(args.rounds):
        points = dict(fixed)
        points.update(register_points())
        miter = build(rtl, netlist, keys, points)
        print(f"rtl_compare: {paired} registers paired by name, {len(relations)} related otherwise; "
              f"{len(points)} points in a miter of {len(miter.cells)} cells, {time.time() - start:.0f} s")
        results = prove(miter, os.path.join(args.work, f"round{round_number}"), args.jobs, args.conflicts)
        failed_relations = [owner[label] for label, verdict in results.items()
                            if verdict != "proved" and label in owner]
        if not failed_relations:
            break
        for side, q in failed_relations:
            key, _ = keys.pop((side, q))
            members[key] = [member for member in members[key] if member[:2] != (side, q)]
            if len(members[key]) < 2 and key not in ("0", "1"):
                for other_side, other, _ in members[key]:
                    keys.pop((other_side, other), None)
                    relations.pop((other_side, other), None)
                members.pop(key)
            relations.pop((side, q), None)

    # Report
    free = [(side, q) for side, design in designs.items() for q in design.flops if (side, q) not in keys]
    report = os.path.join(args.work, "points.txt")
    with open(report, "w") as channel:
        for label in sorted(results):
            channel.write(f"{results[label]} {label}\n")
        for (side, q), text in sorted(relations.items(), key=lambda item: names[item[0][0]][item[0][1]]):
            channel.write(f"related {side} register {names[side][q]}: {text}\n")
        for side, q in free:
            channel.write(f"free {side} register {names[side][q]}\n")
        for fault in clock_faults:
            channel.write(f"clock {fault}\n")
    counts = collections.Counter(results.values())
    print(f"rtl_compare: {len(rtl.flops)} RTL and {len(netlist.flops)} netlist registers, {paired} pairs by name, "
          f"{len(relations)} related otherwise, {len(free)} without a partner")
    print(f"rtl_compare: {len(results)} points, {counts['proved']} proved, {counts['differs']} differ, "
          f"{counts['undecided']} undecided; {len(clock_faults)} clock differences; "
          f"{time.time() - start:.0f} s; {report}")
    bad = sorted(label for label, verdict in results.items() if verdict != "proved")
    if bad or clock_faults:
        first = bad[:5] + clock_faults[:5]
        fail(f"{len(bad)} points not proved and {len(clock_faults)} clocks differ: {', '.join(first)}")
    print(f"PASS rtl_compare: {len(results)} points proved, {paired + len(relations)} registers related, "
          f"{len(free)} without a partner")


if __name__ == "__main__":
    main()
