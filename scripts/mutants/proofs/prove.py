#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants of the mutation test, original against mutant from reset"""

import argparse
import fcntl
import fnmatch
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE.parent))

import mutants as standin  # noqa: E402

CLOCK_GATE_MODEL = ROOT / "scripts/xcheck/ICGx2_ASAP7_75t_L.v"
SUFFIX = "_mutant"


def fail(reason):
    print(f"FAIL mutant_proofs: {reason}")
    sys.exit(1)


def run(command, log, timeout=None, cwd=None):
    """Run a command in its own process group, so that a time-out also ends the solvers below it"""
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, cwd=cwd or ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        log.write_text(str(error))
        return "not started", str(error), 0.0
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = "timeout"
    log.write_text(output)
    return status, output, time.monotonic() - started


# Mutant draw, as the mutation test makes it

def draw(design, config, work, seed):
    models = [str(ROOT / model) for macro in config.get("macro", []) for model in macro.get("model", [])]
    (work / "clock_gate.sv").write_text(standin.CLOCK_GATE_MODEL)
    modules, select = standin.read_modules(design)
    drawn, _, _ = standin.draw_parsing(design, modules, models, work, select, seed, False)
    return {mutant.number: mutant for mutant in drawn}, modules, models


def mutated_text(mutant):
    """The site's file with the drawn change in place, lines kept where they were"""
    site = mutant.site
    lines = (ROOT / site.file).read_text().split("\n")
    statement = site.statement[:site.start] + f"({mutant.text})" + site.statement[site.end:]
    indent = re.match(r"\s*", lines[site.line - 1]).group()
    lines[site.line - 1] = indent + statement
    for extra in range(site.line, site.end_line):
        lines[extra] = ""
    return "\n".join(lines)


def rename_modules(text, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b(?!\s*::)")
    return pattern.sub(lambda match: match.group(1) + SUFFIX, text)


def drop_parameters(text, names):
    """Instances of left-out modules lose their parameter list, which a black box cannot take"""
    for name in names:
        text = re.sub(r"\b(" + name + r")\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*", r"\1 ", text)
    return text


def write_copies(design, modules, mutant, folder, cut=()):
    """Original design files, and a copy with every module renamed and the mutant in place"""
    original = folder / "original"
    changed = folder / "mutant"
    for path in (original, changed):
        shutil.rmtree(path, ignore_errors=True)
        path.mkdir(parents=True)
    names = set(modules)
    package = []
    originals = []
    mutants = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if not re.search(r"^\s*module\b", text, re.M):
            target = original / Path(name).name
            target.write_text(text)
            package.append(str(target))
            continue
        (original / Path(name).name).write_text(drop_parameters(text, cut))
        originals.append(str(original / Path(name).name))
        if name == mutant.site.file:
            text = mutated_text(mutant)
        (changed / Path(name).name).write_text(rename_modules(drop_parameters(text, cut), names))
        mutants.append(str(changed / Path(name).name))
    return package + originals + mutants


def module_file(modules, name):
    if name not in modules:
        fail(f"no module {name} to leave out")
    return modules[name].file


# Miter

def level_ports(top, parameters, files, models, folder):
    """Ports of one module, read from yosys after elaboration"""
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    script = folder / f"ports_{top}.ys"
    script.write_text(
        f"read_verilog -sv -lib {' '.join(models)} {CLOCK_GATE_MODEL}\n"
        f"read_slang --top {top} {overrides} {' '.join(files)}\n"
        f"hierarchy -top {top}\n"
        f"write_json {folder / f'ports_{top}.json'}\n")
    status, _, _ = run(["yosys", "-q", "-s", str(script)], folder / f"ports_{top}.log")
    if status != 0:
        fail(f"module {top} does not elaborate, see {folder / f'ports_{top}.log'}")
    netlist = json.loads((folder / f"ports_{top}.json").read_text())
    module = next(body for name, body in netlist["modules"].items() if name == top or name.startswith(top + "$"))
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def cut_stubs(proof, files, models, folder):
    """Black boxes in place of the modules that the proof leaves out, in both copies"""
    stubs = []
    directions = {}
    for module in proof.get("cut", []):
        ports = level_ports(module, proof.get("cut_parameters", {}), files, models, folder)
        declarations = ",\n".join(f"  {direction} logic [{width - 1}:0] {name}" for name, direction, width in ports)
        for name in (module, module + SUFFIX):
            stubs.append(f"(* blackbox *)\nmodule {name} (\n{declarations}\n);\nendmodule\n")
            directions[name] = {port: (direction, width) for port, direction, width in ports}
    path = folder / "cut_stubs.sv"
    path.write_text("\n".join(stubs))
    return path, directions


def miter_text(proof, ports, harness):
    clock = proof.get("clock", "clk")
    resets = proof["reset"] if isinstance(proof["reset"], list) else [proof["reset"]]
    parameters = ", ".join(f".{key}({value})" for key, value in proof.get("parameters", {}).items())
    parameters = f" #({parameters})" if parameters else ""
    derived = proof.get("derived_clocks", [])
    inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in derived]
    inner = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]

    lines = ["// Miter of the original and the mutated module, written by prove.py", "module mutant_miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    lines.append("")
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] original_{name};")
        lines.append(f"  logic [{width - 1}:0] mutant_{name};")
    lines.append("")

    # A derived clock rises on every other rising edge of the clock, from either phase
    for name in derived:
        lines += [f"  logic {name};",
                  f"  logic {name}_phase;",
                  "",
                  f"  always_ff @(posedge {clock}) begin",
                  f"    {name}_phase <= !{name}_phase;",
                  "  end",
                  "",
                  f"  ICGx2_ASAP7_75t_L u_{name}_gate (.CLK({clock}), .ENA({name}_phase), .SE(1'b0), .GCLK({name}));",
                  ""]
    for copy, module in (("original", proof["level"]), ("mutant", proof["level"] + SUFFIX)):
        connections = [f".{name}({name})" for name, _ in inner]
        connections += [f".{name}({copy}_{name})" for name, _ in outputs]
        lines.append(f"  {module}{parameters} {copy} (")
        lines.append(",\n".join(f"    {item}" for item in connections))
        lines.append("  );")
        lines.append("")

    # Cycle count from the initial state, for the reset and the environment
    lines += [
        "  logic [7:0] cycle = 8'd0;",
        "",
        f"  always_ff @(posedge {clock}) begin",
        "    if (cycle != 8'd255) begin",
        "      cycle <= cycle + 8'd1;",
        "    end",
        "  end",
        "",
        "  always_comb begin",
        f"    if (cycle < 8'd{proof.get('reset_cycles', 1)}) begin",
        *[f"      assume (!{reset});" for reset in resets],
        "    end",
        "  end",
        "",
    ]
    # Environment, as the interface or the enclosing level guarantees it
    assumptions = proof.get("assume", [])
    if assumptions:
        lines.append("  always_comb begin")
        lines += [f"    assume ({expression});" for expression in assumptions]
        lines.append("  end")
        lines.append("")
    if harness:
        lines.append(harness.rstrip())
        lines.append("")
    # Every output in every cycle
    lines.append("  always_comb begin")
    lines += [f"    assert (original_{name} == mutant_{name});" for name, _ in outputs]
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist edits: equal initial state and shared SRAM contents

SRAM_PAIR = """\
// Two SRAMs of one shape, one in each copy, holding the same contents
module {name} (
  input  logic                clk,
  input  logic                original_ce,
  input  logic                original_we,
  input  logic [{abits}:0]     original_addr,
  input  logic [{dbits}:0]    original_wdata,
  output logic [{dbits}:0]    original_rdata,
  input  logic                mutant_ce,
  input  logic                mutant_we,
  input  logic [{abits}:0]     mutant_addr,
  input  logic [{dbits}:0]    mutant_wdata,
  output logic [{dbits}:0]    mutant_rdata
);

  // The copies keep equal contents when they write the same word in the same cycle.
  // A write in one copy alone may only repeat the last word that both wrote, with
  // no other write since. Reads of one address in the same cycle then give one
  // value. The output after an idle cycle is left free, but the macro is a
  // deterministic part, so both copies see one value there while their pins have
  // been alike since both outputs last agreed. Any other output is a free value
  // of its own.
  (* anyseq *) logic [{dbits}:0] common;
  (* anyseq *) logic [{dbits}:0] original_free;
  (* anyseq *) logic [{dbits}:0] mutant_free;
  logic               same_read;
  logic               same_pins;
  logic               shared;
  logic               synced = 1'b1;
  logic               original_write;
  logic               mutant_write;
  logic               both_write;
  logic               last_valid = 1'b0;
  logic [{abits}:0]    last_addr;
  logic [{dbits}:0]   last_wdata;

  assign original_write = original_ce && original_we;
  assign mutant_write = mutant_ce && mutant_we;
  assign both_write = original_write && mutant_write
                   && (original_addr == mutant_addr) && (original_wdata == mutant_wdata);
  assign same_read = original_ce && mutant_ce && (original_addr == mutant_addr);
  assign same_pins = (original_ce == mutant_ce) && (!original_ce || (same_read && (original_we == mutant_we)
                   && (!original_we || (original_wdata == mutant_wdata))));
  assign shared = same_read || (synced && same_pins);

  always @(*) begin
    if (original_write && !both_write) begin
      assert (last_valid && (original_addr == last_addr) && (original_wdata == last_wdata));
    end
    if (mutant_write && !both_write) begin
      assert (last_valid && (mutant_addr == last_addr) && (mutant_wdata == last_wdata));
    end
    if ($initstate) begin
      assume (original_rdata == mutant_rdata);
    end
  end

  always @(posedge clk) begin
    original_rdata <= shared ? common : original_free;
    mutant_rdata <= shared ? common : mutant_free;
    synced <= shared;
    if (both_write) begin
      last_valid <= 1'b1;
      last_addr <= original_addr;
      last_wdata <= original_wdata;
    end
  end

endmodule
"""


def parse_cells(text):
    """Cells of the top module as (start line, end line, type, name, connections)"""
    lines = text.split("\n")
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while start > 0 and lines[start - 1].lstrip().startswith("attribute "):
                start -= 1
            connections = {}
            while not re.match(r"\s*end$", lines[index]):
                connect = re.match(r"\s*connect (\S+) (.*)$", lines[index])
                if connect:
                    connections[connect.group(1)] = connect.group(2)
                index += 1
            cells.append((start, index, match.group(1), match.group(2), connections))
        index += 1
    return lines, cells


def compare_cells(number, left, right, width, kind, enable):
    """RTLIL text of left == right as an assertion or assumption"""
    return [f"  wire $pair$equal{number}",
            f"  cell $eq $pair$eq{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {left}", f"    connect \\B {right}", f"    connect \\Y $pair$equal{number}",
            "  end",
            f"  cell {kind} $pair${kind[1:]}{number}",
            f"    connect \\A $pair$equal{number}", f"    connect \\EN {enable}",
            "  end"]


def pair_netlist(text, macros, differ, cut_ports):
    """Equal initial state of the two copies, merged registers and one shared model for each SRAM pair

    A register that the proof does not list as free to differ is merged: the mutant copy reads
    the original's register, and the two next values are asserted equal in every cycle. Both
    copies then start equal and stay equal as long as no assertion fails, and the logic that
    both copies compute from merged registers alone folds into one. A listed register is kept
    in both copies, assumed equal in the initial state only.
    """
    lines, cells = parse_cells(text)
    registers = {}
    srams = {}
    cuts = {}
    for start, end, kind, name, connections in cells:
        if kind == "$anyinit":
            width = int(re.search(r"parameter \\WIDTH (\d+)", "\n".join(lines[start:end])).group(1))
            registers[connections["\\Q"]] = (start, end, connections["\\D"], width)
        elif kind.lstrip("\\") in macros:
            srams[name] = (start, end, kind.lstrip("\\"), connections)
        elif kind.lstrip("\\") in cut_ports:
            cuts[name] = (start, end, kind.lstrip("\\"), connections)

    added = ["  wire $pair$initstate", "  cell $initstate $pair$initstate_cell",
             "    connect \\Y $pair$initstate", "  end"]
    remove = set()
    pairs = 0
    free = 0
    unpaired = []
    for signal, (start, end, data, width) in registers.items():
        # Registers of the miter itself have no partner
        if "\\original." not in signal and "$original." not in signal:
            continue
        partner = signal.replace("\\original.", "\\mutant.").replace("$original.", "$mutant.")
        if partner not in registers:
            unpaired.append(signal)
            continue
        pairs += 1
        local = re.sub(r"^[\\$]original\.", "", signal.split(" ")[0])
        if any(fnmatch.fnmatchcase(local, pattern) for pattern in differ):
            free += 1
            added += compare_cells(pairs, signal, partner, width, "$assume", "$pair$initstate")
            continue
        other_start, other_end, other_data, _ = registers[partner]
        remove.add((other_start, other_end))
        added.append(f"  connect {partner} {signal}")
        added += compare_cells(pairs, data, other_data, width, "$assert", "1'1")
    mutant_registers = sum(1 for signal in registers if "mutant." in signal)
    if unpaired or mutant_registers != pairs:
        fail(f"registers without a partner in the other copy: {unpaired[:5]}")

    shapes = {}
    sram_pairs = 0
    for name, (start, end, kind, connections) in srams.items():
        if "original." not in name:
            continue
        sram_pairs += 1
        partner = name.replace("original.", "mutant.", 1)
        if partner not in srams:
            fail(f"SRAM {name} has no partner in the mutant copy")
        remove.add((start, end))
        remove.add(srams[partner][:2])
        other = srams[partner][3]
        pair_type = f"\\formal_pair_{kind}"
        shapes[kind] = pair_type
        pins = {"ce": "\\ce_in", "we": "\\we_in", "addr": "\\addr_in", "wdata": "\\wd_in", "rdata": "\\rd_out"}
        added += [f"  cell {pair_type} {name.replace('original.', 'pair.', 1)}",
                  "    connect \\clk " + connections["\\clk"]]
        for copy, pins_of in (("original", connections), ("mutant", other)):
            added += [f"    connect \\{copy}_{pin} " + pins_of[port] for pin, port in pins.items()]
        added.append("  end")
    if len(srams) != 2 * sram_pairs:
        fail("SRAM cells that could not be paired")

    # A module left out gets equal inputs from both copies, so it would give both the same
    # outputs, and one free value stands for each of them
    cut_pairs = 0
    for name, (start, end, kind, connections) in cuts.items():
        if "original." not in name:
            continue
        partner = name.replace("original.", "mutant.", 1)
        if partner not in cuts:
            fail(f"left-out module {name} has no partner in the mutant copy")
        cut_pairs += 1
        remove.add((start, end))
        remove.add(cuts[partner][:2])
        other = cuts[partner][3]
        for port, (direction, width) in cut_ports[kind].items():
            signal = connections.get("\\" + port)
            partner_signal = other.get("\\" + port)
            if signal is None or partner_signal is None:
                fail(f"port {port} of {name} is not connected")
            wire = f"$cut${cut_pairs}${port}"
            if direction == "output":
                added += [f"  wire width {width} {wire}",
                          f"  cell $anyseq {wire}$cell", f"    parameter \\WIDTH {width}",
                          f"    connect \\Y {wire}", "  end",
                          f"  connect {signal} {wire}", f"  connect {partner_signal} {wire}"]
            else:
                added += compare_cells(f"$cut{cut_pairs}${port}", signal, partner_signal, width, "$assert", "1'1")
    if len(cuts) != 2 * cut_pairs:
        fail("left-out modules that could not be paired")

    kept = []
    skip = set()
    for start, end in remove:
        skip.update(range(start, end + 1))
    top_end = None
    for index, line in enumerate(lines):
        if index in skip:
            continue
        kept.append(line)
    # The miter is the only module left after flattening
    for index in range(len(kept) - 1, -1, -1):
        if kept[index].strip() == "end":
            top_end = index
            break
    kept[top_end:top_end] = added
    return "\n".join(kept), pairs, free, shapes


def sram_models(shapes, models, folder):
    text = []
    for kind in shapes:
        source = next(Path(path).read_text() for path in models if Path(path).stem == kind)
        address = re.search(r"\[(\d+):0\]\s+addr_in", source).group(1)
        data = re.search(r"\[(\d+):0\]\s+rd_out", source).group(1)
        text.append(SRAM_PAIR.format(name=f"formal_pair_{kind}", abits=address, dbits=data))
    path = folder / "sram_pairs.sv"
    path.write_text("\n".join(text))
    return path


# One proof

def prove(proof, design, config, mutants, modules, models, work):
    number = proof["mutant"]
    mutant = mutants.get(number)
    if mutant is None:
        fail(f"mutant {number} is not in the draw")
    site = mutant.site
    place = f"{site.file}:{site.line}"
    statement = re.sub(r"\s+", " ", site.statement).strip()
    if (site.file, statement, mutant.change) != (proof["file"], proof["statement"], proof["change"]):
        fail(f"mutant {number} is now {place} '{statement}' ({mutant.change}), not the one this proof was "
             f"written for, {proof['file']} '{proof['statement']}' ({proof['change']})")

    name = proof.get("name", f"mutant{number}")
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    cut = proof.get("cut", [])
    files = write_copies(design, modules, mutant, folder, cut)
    ports = level_ports(proof["level"], proof.get("parameters", {}), files, models, folder)
    full = write_copies(design, modules, mutant, folder / "full") if cut else files
    stubs, cut_ports = cut_stubs(proof, full, models, folder)
    cut_files = {str(folder / copy / Path(module_file(modules, module)).name)
                 for module in proof.get("cut", []) for copy in ("original", "mutant")}
    files = [path for path in files if path not in cut_files]
    harness = proof.get("harness", "")
    (folder / "miter.sv").write_text(miter_text(proof, ports, harness))

    # Elaborate, flatten and turn gated clocks into enables
    macros = set(design.get("macros", []))
    script = folder / "elaborate.ys"
    script.write_text(
        f"read_verilog -sv -lib {' '.join(models)}\n"
        f"read_verilog -sv -lib {stubs}\n"
        f"read_verilog -sv {CLOCK_GATE_MODEL}\n"
        f"read_slang --top mutant_miter {' '.join(files)} {folder / 'miter.sv'}\n"
        "hierarchy -top mutant_miter\n"
        "proc\n"
        "flatten\n"
        "memory -nomap\n"
        "memory_map\n"
        "chtype -map $shiftx $shift\n"
        "setundef -zero\n"
        "opt_clean\n"
        # A gate on a derived clock is undone only after the gates below it
        "formalff -declockgate\n"
        "formalff -declockgate\n"
        "formalff -clk2ff -ff2anyinit\n"
        "opt_clean\n"
        "select -assert-none t:$dlatch t:$dff t:$dffe t:$sdff t:$adff t:$aldff t:$dffsr\n"
        # Assertions of the RTL itself are no output of the copies
        "chformal -remove a:src=*/original/* a:src=*/mutant/*\n"
        f"write_rtlil {folder / 'flat.il'}\n")
    status, _, seconds = run(["yosys", "-q", "-s", str(script)], folder / "elaborate.log")
    if status != 0:
        return "error", f"elaboration failed, see {folder / 'elaborate.log'}", seconds
    text, pairs, free, shapes = pair_netlist((folder / "flat.il").read_text(), macros, proof.get("differ", []),
                                             cut_ports)
    (folder / "miter.il").write_text(text)
    pair_file = sram_models(shapes, models, folder)

    engine = proof.get("engine", "smtbmc yices")
    engine = "\n".join(engine) if isinstance(engine, list) else engine
    depth = proof.get("depth", 4)
    mode = proof.get("mode", "prove")
    (folder / "proof.sby").write_text(
        "[options]\n"
        f"mode {mode}\n"
        f"depth {depth}\n"
        "\n[engines]\n"
        f"{engine}\n"
        "\n[script]\n"
        "read_rtlil miter.il\n"
        "read_verilog -sv -formal sram_pairs.sv\n"
        "hierarchy -top mutant_miter\n"
        "proc\n"
        "flatten\n"
        "formalff -clk2ff\n"
        "opt -keepdc -fast\n"
        "prep -top mutant_miter\n"
        "\n[files]\n"
        f"{folder / 'miter.il'}\n"
        f"{pair_file}\n")
    status, output, proof_seconds = run(["sby", "-f", "proof.sby"], folder / "sby.log",
                                        timeout=proof.get("timeout", 3600), cwd=folder)
    seconds += proof_seconds
    result = re.findall(r"summary: engine_\d+ \(([^)]*)\) returned (\w+)", output)
    final = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    if status == "timeout":
        return "undecided", "time-out", seconds
    if final is None:
        return "error", f"no result from sby, see {folder / 'sby.log'}", seconds
    verdict = {"PASS": "proved" if mode == "prove" else f"bounded {depth}", "FAIL": "fails"}.get(final.group(1), "undecided")
    detail = f"{pairs} register pairs ({free} free to differ), {len(shapes)} SRAM shapes, " + ", ".join(f"{e}: {r}" for e, r in result)
    return verdict, detail, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("numbers", nargs="*", type=int, help="mutants to prove, all listed ones by default")
    parser.add_argument("--work", default="build/mutant_proofs", help="work folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/tpe.toml", help="gives the macro models")
    parser.add_argument("--proofs", default=str(HERE / "proofs.toml"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine", help="sby engine line in place of each proof's own")
    parser.add_argument("--bounded", type=int, metavar="DEPTH",
                        help="check from reset to this depth only (abc bmc3), which proves nothing beyond it")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lock = open(work / "lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        fail(f"another run holds {work}")
    try:
        design = json.loads((ROOT / args.design).read_text())
        config = tomllib.loads((ROOT / args.config).read_text())
        table = tomllib.loads(Path(args.proofs).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the design, configuration or proof table: {error}")
    for tool in ("yosys", "sby", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    proofs = [proof for proof in table["proof"] if not args.numbers or proof["mutant"] in args.numbers]

    # A proof may take its level, environment, invariants and engine from the proof of another
    # mutant, listed or open, so that a seen-to-fail run checks that very setup
    shared = {}
    for name in ("proofs.toml", "open.toml"):
        if (HERE / name).exists():
            shared.update({proof["mutant"]: proof for proof in tomllib.loads((HERE / name).read_text())["proof"]})
    for index, proof in enumerate(proofs):
        if "settings_of" in proof:
            if proof["settings_of"] not in shared:
                fail(f"no proof of mutant {proof['settings_of']} to take settings from")
            settings = {key: value for key, value in shared[proof["settings_of"]].items()
                        if key not in ("mutant", "file", "statement", "change", "name", "expect")}
            proofs[index] = {**settings, **proof}
    if args.engine:
        proofs = [dict(proof, engine=args.engine) for proof in proofs]
    if args.bounded:
        proofs = [dict(proof, mode="bmc", depth=args.bounded, engine=args.engine or "abc bmc3",
                       expect=f"bounded {args.bounded}") for proof in proofs]
    if args.numbers and {proof["mutant"] for proof in proofs} != set(args.numbers):
        fail(f"no proof listed for {sorted(set(args.numbers) - {p['mutant'] for p in proofs})}")
    mutants, modules, models = draw(design, config, work, args.seed)

    # A proof listed as expected to fail shows that the check can fail
    misses = []
    for proof in proofs:
        verdict, detail, seconds = prove(proof, design, config, mutants, modules, models, work)
        expected = proof.get("expect", "proved")
        if verdict != expected:
            misses.append(str(proof["mutant"]))
        print(f"mutant {proof['mutant']:3d} {proof['level']:22s} {verdict:10s} {seconds:6.0f} s  {detail}")
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"largest process {usage.ru_maxrss / 1024:.0f} MB")
    if misses:
        print(f"FAIL mutant_proofs: mutants {' '.join(misses)} not as expected, "
              f"{len(proofs) - len(misses)} of {len(proofs)} as expected")
        sys.exit(1)
    print(f"PASS mutant_proofs: {len(proofs)} of {len(proofs)} as expected")


if __name__ == "__main__":
    main()
