#!/usr/bin/env python3
"""Mutation test of the testbench, drawn from the RTL text and built as one simulation"""

import argparse
import csv
import hashlib
import json
import re
import resource
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Bars of sign-off's own mutant check
ALL_COUNT = 30
ALL_BAR = 26
CONTROL_COUNT = 20
CONTROL_BAR = 14

THREADS = 3
CLOCK_PORTS = {"clk", "reg_clk", "test_enable", "scan_en"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<literal>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<fill>'[01xXzZ](?![\w']))
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<number>\d[\d_]*)
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\+:|-:|::|->
                 |[-+*/%<>&|^~!?:=.'\#@,;])
  | (?P<open>[(\[{])
  | (?P<close>[)\]}])
""", re.X)

SWAP = {
    "&": "|", "|": "&", "&&": "||", "||": "&&", "^": "&",
    "+": "-", "-": "+", "==": "!=", "!=": "==",
    "<": "<=", "<=": "<", ">": ">=", ">=": ">", "<<": ">>", ">>": "<<",
}

KEYWORDS = {
    "assign", "localparam", "parameter", "logic", "wire", "reg", "bit", "int", "integer",
    "genvar", "for", "if", "else", "return", "begin", "end", "case", "unique", "priority",
    "default", "typedef", "function", "endfunction", "always_ff", "always_comb",
    "always_latch", "always", "initial", "module", "endmodule", "import", "input",
    "output", "inout", "package", "endpackage", "endcase", "void", "assert", "assume",
    "cover", "property",
}

DECLARATION = re.compile(
    r"^\s*(?:(input|output|inout)\s+)?(?:var\s+)?(logic|wire|reg|bit|\w+_t)\b\s*"
    r"(?:signed\s+|unsigned\s+)?((?:\[[^\]]*\]\s*)*)([A-Za-z_][^;=]*?)\s*[,;)]?\s*$")
ASSIGNMENT = re.compile(r"^\s*(assign\s+)?([A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*(?:\.\w+)*|\{[^}]*\})\s*(<=|=)(?!=)")


def tokenize(text):
    return [(m.lastgroup, m.group(), m.start(), m.end()) for m in TOKEN.finditer(text)
            if m.lastgroup != "space"]


def digest(*parts):
    return hashlib.sha256("|".join(str(p) for p in parts).encode()).hexdigest()


def strip_comments(lines):
    text = "\n".join(lines)
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group().count("\n"), text, flags=re.S)
    return [re.sub(r"//.*", "", line) for line in text.split("\n")]


def matching(text, start):
    """Index just past the bracket that closes the one at text[start]"""
    depth = 0
    for i in range(start, len(text)):
        if text[i] in "([{":
            depth += 1
        elif text[i] in ")]}":
            depth -= 1
            if depth == 0:
                return i + 1
    return -1


@dataclass
class Declaration:
    direction: str
    scalar: bool
    dimensions: int


@dataclass
class Site:
    module: str
    file: str
    line: int
    end_line: int
    form: str
    statement: str
    start: int
    end: int
    lhs: str = ""
    one_bit: bool = False
    reset: bool = False
    control: str = ""
    key: str = ""
    procedure: str = ""

    @property
    def expression(self):
        return self.statement[self.start:self.end]


@dataclass
class Mutant:
    number: int
    group: str
    site: Site
    change: str
    text: str
    verdict: str = ""
    caught_by: str = ""
    detail: str = ""


@dataclass
class Module:
    name: str
    file: str
    lines: list
    code: list
    declarations: dict = field(default_factory=dict)
    localparams: list = field(default_factory=list)
    sites: list = field(default_factory=list)


# Declarations and ports

def read_declarations(module):
    for raw in module.code:
        if re.match(r"^\s*(localparam|parameter)\b", raw):
            name = re.search(r"(\w+)\s*=", raw)
            if name:
                module.localparams.append(name.group(1))
            continue
        match = DECLARATION.match(raw)
        if not match:
            continue
        direction, kind, packed, names = match.groups()
        for item in names.split(","):
            item = item.strip()
            name = re.match(r"([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)$", item)
            if not name or name.group(1) in KEYWORDS:
                continue
            dimensions = packed.count("[") + name.group(2).count("[")
            scalar = kind in ("logic", "wire", "reg", "bit")
            module.declarations[name.group(1)] = Declaration(direction or "", scalar, dimensions)


def lhs_one_bit(module, lhs):
    match = re.match(r"([A-Za-z_]\w*)((?:\s*\[[^\]]*\])*)$", lhs.strip())
    if not match or match.group(1) not in module.declarations:
        return False
    declaration = module.declarations[match.group(1)]
    indices = re.findall(r"\[([^\]]*)\]", match.group(2))
    if any(":" in index for index in indices):
        return False
    return declaration.scalar and len(indices) == declaration.dimensions


def base_name(lhs):
    match = re.match(r"\s*([A-Za-z_]\w*)", lhs)
    return match.group(1) if match else ""


# Sites: assignments, if conditions, returns and input connections

def find_sites(module, modules, resets):
    code = module.code
    sites = []
    depth = 0
    procedures = []
    pending_procedure = ""
    in_function = False
    reset_depth = None
    instance = None
    instance_state = ""
    line = 0
    while line < len(code):
        text = code[line]
        first = line

        if re.match(r"^\s*function\b", text):
            in_function = True
        if re.match(r"^\s*endfunction\b", text):
            in_function = False
        kind = re.match(r"^\s*(always_ff|always_comb|always_latch|always|initial|final)\b", text)
        if kind:
            pending_procedure = kind.group(1)

        # instances of design modules
        head = re.match(r"^\s*(\w+)\s*#\s*\(", text)
        if head and head.group(1) in modules:
            instance, instance_state = head.group(1), "parameters"
        head = re.match(r"^\s*\)\s*(\w+)\s*\(", text)
        if head and instance_state == "parameters":
            instance_state = "ports"
        head = re.match(r"^\s*(\w+)\s+(\w+)\s*\(", text)
        if head and head.group(1) in modules:
            instance, instance_state = head.group(1), "ports"

        statement = None
        condition = re.match(r"^\s*(?:end\s+else\s+)?if\s*\(", text)
        assignment = ASSIGNMENT.match(text)
        connection = re.match(r"^\s*\.(\w+)\s*\(", text)
        in_procedure = bool(procedures) or in_function

        if condition and in_procedure:
            joined = text
            while matching(joined, condition.end() - 1) < 0 and line + 1 < len(code):
                line += 1
                joined += " " + code[line].strip()
            close = matching(joined, condition.end() - 1)
            statement = ("condition", joined, condition.end(), close - 1, "")
        elif (assignment and base_name(assignment.group(2)) not in KEYWORDS
              and (assignment.group(1) or in_procedure)):
            joined = text
            while ";" not in joined and line + 1 < len(code):
                line += 1
                joined += " " + code[line].strip()
            semicolon = joined.index(";")
            statement = ("assign" if assignment.group(1) else "procedural", joined,
                         assignment.end(), semicolon, assignment.group(2).strip())
        elif re.match(r"^\s*return\b", text) and in_function:
            joined = text
            while ";" not in joined and line + 1 < len(code):
                line += 1
                joined += " " + code[line].strip()
            start = re.match(r"^\s*return\b", joined).end()
            statement = ("return", joined, start, joined.index(";"), "")
        elif connection and instance_state == "ports":
            joined = text
            while matching(joined, connection.end() - 1) < 0 and line + 1 < len(code):
                line += 1
                joined += " " + code[line].strip()
            close = matching(joined, connection.end() - 1)
            statement = ("connection", joined, connection.end(), close - 1, connection.group(1))

        reset_test = False
        guard = False
        if statement and statement[0] == "condition":
            inner = re.sub(r"\s+", "", statement[1][statement[2]:statement[3]])
            reset_test = bool(re.fullmatch(r"[!~](\w+)", inner)) and inner[1:] in resets
            guard = guards_assertions(code, line + 1)
        if statement and not reset_test and not guard:
            form, joined, start, end, lhs = statement
            site = Site(module.name, module.file, first + 1, line + 1, form, joined.strip(),
                        start - (len(joined) - len(joined.lstrip())),
                        end - (len(joined) - len(joined.lstrip())), lhs)
            site.reset = reset_depth is not None and form == "procedural"
            site.procedure = procedures[-1][0] if procedures else ("function" if in_function else "")
            if form == "connection":
                port = modules[instance].declarations.get(lhs)
                if port is None or port.direction != "input" or lhs in CLOCK_PORTS:
                    site = None
                else:
                    site.one_bit = port.scalar and port.dimensions == 0
            elif form == "condition":
                site.one_bit = True
            elif form in ("assign", "procedural"):
                site.one_bit = lhs_one_bit(module, lhs)
            if site and site.expression.strip():
                sites.append(site)

        # begin and end, procedures and reset branches, in line order
        for word in re.findall(r"\b(begin|end)\b", " ".join(code[first:line + 1])):
            if word == "begin":
                if pending_procedure:
                    procedures.append((pending_procedure, depth))
                    pending_procedure = ""
                depth += 1
            elif word == "end":
                depth -= 1
                if reset_depth is not None and depth < reset_depth:
                    reset_depth = None
                if procedures and depth == procedures[-1][1]:
                    procedures.pop()
        if reset_test and code[line].strip().endswith("begin") and procedures and procedures[-1][0] == "always_ff":
            reset_depth = depth
        if instance_state == "ports" and re.match(r"^\s*\)\s*;", code[line]):
            instance, instance_state = None, ""
        line += 1
    return sites


def guards_assertions(code, line):
    """True when the block that starts at this line holds assertions only"""
    body = []
    while line < len(code) and not re.match(r"^\s*end\b", code[line]):
        if code[line].strip():
            body.append(code[line].strip())
        line += 1
    return bool(body) and all(re.match(r"(assert|assume|cover)\b", text) for text in body)


def values(expression):
    """The values that an expression can take: its arms when it is a select, else itself"""
    tokens = tokenize(expression)
    nesting = 0
    for kind, token, start, end in tokens:
        nesting += (kind == "open") - (kind == "close")
        if kind == "operator" and token == "?" and nesting == 0:
            rest = expression[end:]
            depth = 0
            for index, character in enumerate(rest):
                depth += (character in "([{") - (character in ")]}")
                if character == ":" and depth == 0 and "::" not in rest[max(index - 1, 0):index + 2]:
                    return values(rest[:index]) + values(rest[index + 1:])
    return [re.sub(r"^\((.*)\)$", r"\1", expression.strip()).strip()]


def classify(module, sites):
    """Control logic by structure: resets, enables, state machines, counters, one-bit outputs"""
    groups = {}
    for name in module.localparams:
        groups.setdefault(name.split("_")[0], []).append(name)
    enumerations = {name for members in groups.values() if len(members) >= 3 for name in members}
    states = set()
    for _ in range(3):
        for site in sites:
            if site.form not in ("assign", "procedural"):
                continue
            if set(values(site.expression)) & (enumerations | states):
                states.add(base_name(site.lhs))

    for site in sites:
        lhs = base_name(site.lhs)
        declaration = module.declarations.get(lhs)
        counter = re.fullmatch(
            r"\(?\s*" + re.escape(site.lhs.strip()) + r"\s*[-+]\s*(\d+\s*'[sS]?[bdh]\s*[0-9a-fA-F_]+|\d+)\s*\)?",
            site.expression.strip()) if site.lhs else None
        if site.reset:
            site.control = "reset"
        elif site.form == "condition" and site.procedure == "always_ff":
            site.control = "enable"
        elif site.form == "connection" and site.lhs == "enable":
            site.control = "enable"
        elif site.form in ("assign", "procedural") and lhs in states:
            site.control = "state machine"
        elif counter:
            site.control = "counter"
        elif (site.form in ("assign", "procedural") and declaration and declaration.direction == "output"
              and lhs_one_bit(module, site.lhs)):
            site.control = "one-bit output"


def unread(module, site):
    """An assigned signal that nothing reads changes no output, so it is never drawn"""
    if site.form not in ("assign", "procedural"):
        return False
    name = base_name(site.lhs)
    declaration = module.declarations.get(name)
    if declaration is None or declaration.direction == "output":
        return False
    reads = 0
    for text in module.code:
        if DECLARATION.match(text):
            continue
        reads += len(re.findall(r"\b" + re.escape(name) + r"\b", text))
        assignment = ASSIGNMENT.match(text)
        if assignment and base_name(assignment.group(2)) == name:
            reads -= 1
    return reads == 0


# Mutations of one site

def flip_literal(text, bit_choice):
    match = re.fullmatch(r"(\d+)?\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
    value = int(match.group(4).replace("_", ""), base)
    bit = bit_choice % min(width, 64)
    value ^= 1 << bit
    digits = {2: "b", 8: "o", 10: "d", 16: "h"}[base]
    body = {2: format(value, f"0{width}b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[base]
    prefix = match.group(1) or ""
    return f"{prefix}'{match.group(2)}{digits}{body}", bit


def mutations(site):
    """Every single change the site allows, as (description, mutated expression)"""
    text = site.expression
    found = []
    if site.reset:
        found.append(("reset value bit 0 inverted", f"({text}) ^ 1'b1"))
        found.append(("reset removed", site.lhs))
        return found

    tokens = tokenize(text)
    brackets = 0
    system_close = None
    top_question = None
    nesting = 0
    for index, (kind, token, start, end) in enumerate(tokens):
        if kind == "open":
            nesting += 1
            if token == "[":
                brackets += 1
        elif kind == "close":
            nesting -= 1
            if token == "]":
                brackets -= 1
        if system_close is not None:
            if start >= system_close:
                system_close = None
            else:
                continue
        if kind == "name" and token.startswith("$") and index + 1 < len(tokens) and tokens[index + 1][1] == "(":
            system_close = matching(text, tokens[index + 1][2])
            continue
        if brackets:
            continue
        if kind == "operator" and token == "?" and nesting == 0 and top_question is None:
            top_question = start
        if kind == "operator" and token in SWAP:
            found.append((f"{token} to {SWAP[token]}", text[:start] + SWAP[token] + text[end:]))
        elif kind == "operator" and token in ("!", "~"):
            found.append((f"{token} removed", text[:start] + text[end:]))
        elif kind == "literal":
            bit_choice = int(digest(site.key, start, token), 16)
            flipped = flip_literal(token, bit_choice)
            if flipped:
                found.append((f"{token} to {flipped[0]} (bit {flipped[1]})", text[:start] + flipped[0] + text[end:]))

    if site.form == "condition":
        found.append(("condition inverted", f"!({text})"))
    elif top_question is not None:
        found.append(("select inverted", f"!({text[:top_question].strip()}) {text[top_question:]}"))
    if site.one_bit:
        for value in ("0", "1"):
            if re.sub(r"\s", "", text) != f"1'b{value}":
                found.append((f"stuck at {value}", f"1'b{value}"))
    return found


def choose(site):
    options = mutations(site)
    if not options:
        return None
    return min(options, key=lambda option: digest(site.key, option[0], option[1]))


# Draw

def draw(modules, seed, rejected):
    sites = []
    for module in modules:
        seen = {}
        for site in module.sites:
            normal = re.sub(r"\s+", " ", site.statement)
            seen[normal] = seen.get(normal, 0) + 1
            site.key = digest(seed, module.name, normal, seen[normal])
            if (site.module, site.line) not in rejected and choose(site):
                sites.append(site)
    sites.sort(key=lambda site: site.key)

    def spread(pool, count):
        taken = []
        for module in sorted({site.module for site in pool},
                             key=lambda name: min(s.key for s in pool if s.module == name)):
            taken.append(next(site for site in pool if site.module == module))
        taken = taken[:count]
        for site in pool:
            if len(taken) >= count:
                break
            if site not in taken:
                taken.append(site)
        return sorted(taken, key=lambda site: site.key)

    everywhere = spread(sites, ALL_COUNT)
    control = spread([site for site in sites if site.control and site not in everywhere], CONTROL_COUNT)
    chosen = []
    for group, picked in (("all", everywhere), ("control", control)):
        for site in picked:
            change, text = choose(site)
            chosen.append(Mutant(len(chosen) + 1, group, site, change, text))
    return chosen


# Instrumented copy of the design

def instrument(design, mutants, work, select, identity):
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    by_file = {}
    for mutant in mutants:
        by_file.setdefault(mutant.site.file, []).append(mutant)
    files = []
    for name in design["files"]:
        lines = (ROOT / name).read_text().split("\n")
        for mutant in by_file.get(name, []):
            site = mutant.site
            original = site.expression
            changed = original if identity else mutant.text
            statement = (site.statement[:site.start]
                         + f"(({select} == {mutant.number}) ? ({changed}) : ({original}))"
                         + site.statement[site.end:])
            indent = re.match(r"\s*", lines[site.line - 1]).group()
            lines[site.line - 1] = indent + statement
            for extra in range(site.line, site.end_line):
                lines[extra] = ""
        text = "\n".join(lines)
        if re.search(r"^\s*package\s+" + select.split("::")[0] + r"\b", text, re.M):
            text = re.sub(r"^(\s*)endpackage", r"\1  int unsigned mutant_select = 0;\n\1endpackage",
                          text, count=1, flags=re.M)
        if re.search(r"^\s*module\s+" + design["top"] + r"\b", text, re.M):
            text = re.sub(r"^endmodule", "  initial begin\n"
                          f"    if (!$value$plusargs(\"mutant=%d\", {select})) {select} = 0;\n"
                          "  end\n\nendmodule", text, count=1, flags=re.M)
        target = copy / Path(name).name
        target.write_text(text)
        files.append(str(target))
    return files


CLOCK_GATE_MODEL = """\
// Simulation model of the kit's integrated clock gate, for the mutant build only
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


def verilator_command(design, models, rtl, work, lint):
    bench = design["bench"]
    command = ["verilator", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", bench["top"], "-I" + str(work / "rtl")]
    command += ["-I" + str(ROOT / path) for path in bench.get("inc", []) + design.get("inc", [])]
    command += ["+define+" + define for define in bench.get("defines", []) + design.get("defines", [])]
    if lint:
        command += ["--lint-only"]
    else:
        command += ["--binary", "-j", str(THREADS), "--output-split", "20000", "--output-split-cfuncs", "1000",
                    "--Mdir", str(work / "obj"), "-o", "bench"]
    return command + [str(work / "clock_gate.sv")] + models + rtl + [str(ROOT / path) for path in bench["files"]]


def run(command, log, timeout=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        output = output.decode(errors="replace") if isinstance(output, bytes) else output
        status = "timeout"
    except OSError as error:
        output, status = str(error), "not started"
    log.write_text(output)
    log.with_suffix(log.suffix + ".cmd").write_text(f"cd {ROOT} && {shlex.join(command)}\n")
    return status, output, time.monotonic() - started


def judge(status, output):
    """None for a passing run, else what failed"""
    if status == "timeout":
        return "time-out"
    if status == "not started":
        return f"run did not start: {output}"
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    for line in lines:
        if "BENCH FAIL" in line or line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line:
            return line[:160]
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


# Main

def fail(reason):
    print(f"FAIL mutants_standin: {reason}")
    sys.exit(1)


def read_modules(design):
    """Every module of the design, and the package that will hold the mutant select"""
    modules = {}
    package = None
    for name in design["files"]:
        lines = (ROOT / name).read_text().split("\n")
        code = strip_comments(lines)
        header = re.search(r"^\s*(module|package)\s+(\w+)", "\n".join(code), re.M)
        if header and header.group(1) == "package":
            package = package or header.group(2)
        elif header:
            module = Module(header.group(2), name, lines, code)
            read_declarations(module)
            modules[module.name] = module
    if package is None:
        fail("no package in the design to hold the mutant select")
    return modules, f"{package}::mutant_select"


def draw_parsing(design, modules, models, work, select, seed, identity):
    """Draw, and draw again in place of any change that Verilator does not parse"""
    # Wrappers of macros and kit cells carry no mutants
    wrappers = set(design.get("macros", [])) | {"ICGx2_ASAP7_75t_L"}
    resets = {design["reset"]["port"]} | {reset["port"] for reset in design.get("more_resets", [])}
    candidates = []
    for module in modules.values():
        body = "\n".join(module.code)
        if any(re.search(r"^\s*" + cell + r"\b", body, re.M) for cell in wrappers):
            continue
        module.sites = [site for site in find_sites(module, modules, resets) if not unread(module, site)]
        classify(module, module.sites)
        candidates.append(module)

    rejected = set()
    for _ in range(20):
        mutants = draw(candidates, seed, rejected)
        counts = [sum(1 for m in mutants if m.group == group) for group in ("all", "control")]
        if counts != [ALL_COUNT, CONTROL_COUNT]:
            fail(f"only {counts[0]} and {counts[1]} mutants could be drawn")
        rtl = instrument(design, mutants, work, select, identity)
        status, output, _ = run(verilator_command(design, models, rtl, work, lint=True), work / "lint.log")
        places = []
        inside = False
        for text in output.splitlines():
            inside = text.startswith("%Error") or (inside and text.startswith(" "))
            if inside:
                places += re.findall(r"([^:\s]+\.s?v):(\d+):", text)
        if status == 0 and not places:
            return mutants, rtl, len(rejected)
        bad = {(m.site.module, m.site.line) for m in mutants for path, number in places
               if Path(path).name == Path(m.site.file).name and int(number) == m.site.line}
        if not bad:
            fail(f"the instrumented design does not parse, see {work / 'lint.log'}")
        rejected |= bad
    fail("no parsing set of mutants after 20 draws")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/mutants", help="work folder")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/tpe.toml", help="gives the macro models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--identity", action="store_true",
                        help="leave every drawn expression as it is, so that no mutant can be caught")
    args = parser.parse_args()

    started = time.monotonic()
    work = (ROOT / args.work).resolve()
    for stale in ("obj", "runs", "rtl"):
        shutil.rmtree(work / stale, ignore_errors=True)
    (work / "runs").mkdir(parents=True)
    (work / "clock_gate.sv").write_text(CLOCK_GATE_MODEL)

    try:
        design = json.loads((ROOT / args.design).read_text())
        config = tomllib.loads((ROOT / args.config).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the design or configuration: {error}")
    models = [str(ROOT / model) for macro in config.get("macro", []) for model in macro.get("model", [])]
    missing = [path for path in design["files"] + design["bench"]["files"] if not (ROOT / path).is_file()]
    missing += [path for path in models if not Path(path).is_file()]
    if missing:
        fail(f"missing files: {' '.join(missing)}")
    if not shutil.which("verilator"):
        fail("verilator not found")

    modules, select = read_modules(design)
    mutants, rtl, redrawn = draw_parsing(design, modules, models, work, select, args.seed, args.identity)
    print(f"drawn: {ALL_COUNT} over all modules and {CONTROL_COUNT} in control logic, seed {args.seed}, "
          f"{redrawn} changes that did not parse drawn again")

    # Build
    status, output, seconds = run(verilator_command(design, models, rtl, work, lint=False), work / "build.log")
    binary = work / "obj" / "bench"
    if status != 0 or not binary.is_file():
        fail(f"the bench does not build, see {work / 'build.log'}")
    print(f"build: {seconds:.0f} s")

    # Runs with no mutant
    period = design["clocks"][0]["period_ns"]
    period = int(period) if float(period).is_integer() else period
    plusargs = design["bench"]["plusargs"]

    # A run that signoff/pending lists as failing cannot judge a mutant
    pending = ROOT / "signoff" / "pending"
    listed = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()} if pending.is_file() else set()
    failing = [arguments for arguments in plusargs if f"{design['top']}:bench:run/{run_name(arguments)}" in listed]
    for arguments in failing:
        print(f"left out: run {run_name(arguments)}, listed as failing in signoff/pending")
    plusargs = [arguments for arguments in plusargs if arguments not in failing]

    def command(number, arguments):
        return [str(binary), "+verilator+quiet", f"+mutant={number}", *arguments.split(), f"+period_ns={period}"]

    baseline = {}
    for arguments in plusargs:
        status, output, seconds = run(command(0, arguments), work / "runs" / f"0.{run_name(arguments)}.log")
        problem = judge(status, output)
        if problem:
            fail(f"run {run_name(arguments)} fails with no mutant: {problem}")
        baseline[arguments] = seconds
    timeout = max(20.0, 20 * max(baseline.values()))
    print(f"no mutant: all {len(plusargs)} runs pass in {sum(baseline.values()):.1f} s, "
          f"time-out per run {timeout:.0f} s")

    # Runs of each mutant until one fails
    def attempt(mutant):
        for arguments in plusargs:
            status, output, seconds = run(command(mutant.number, arguments),
                                          work / "runs" / f"{mutant.number}.log", timeout)
            problem = judge(status, output)
            if status == "not started":
                mutant.verdict, mutant.detail = "error", problem
                return
            if problem:
                mutant.verdict, mutant.caught_by, mutant.detail = "caught", run_name(arguments), problem
                return
        mutant.verdict = "survived"

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        list(pool.map(attempt, mutants))

    # Table and verdict
    with open(work / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["mutant", "set", "module", "place", "class", "change", "statement",
                         "verdict", "caught_by", "detail"])
        for mutant in mutants:
            site = mutant.site
            writer.writerow([mutant.number, mutant.group, site.module, f"{site.file}:{site.line}",
                             site.control, mutant.change, re.sub(r"\s+", " ", site.statement)[:200],
                             mutant.verdict, mutant.caught_by, mutant.detail])
            print(f"{mutant.number:3d} {mutant.group:8s} {site.file + ':' + str(site.line):30s} "
                  f"{mutant.change[:36]:36s} {mutant.verdict:9s} {mutant.caught_by}")
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"table: {work / 'mutants.csv'}; {time.monotonic() - started:.0f} s in all, "
          f"largest process {usage.ru_maxrss / 1024:.0f} MB")
    errors = [str(m.number) for m in mutants if m.verdict == "error"]
    if errors:
        fail(f"runs of mutants {' '.join(errors)} did not start")
    caught = [sum(1 for m in mutants if m.group == group and m.verdict == "caught") for group in ("all", "control")]
    verdict = "PASS" if caught[0] >= ALL_BAR and caught[1] >= CONTROL_BAR else "FAIL"
    print(f"{verdict} mutants_standin: caught {caught[0]} of {ALL_COUNT} and {caught[1]} of {CONTROL_COUNT} "
          f"(bars {ALL_BAR} and {CONTROL_BAR}, seed {args.seed})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
