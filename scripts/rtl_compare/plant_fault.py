#!/usr/bin/env python3
"""Copy of a netlist with the data inputs of two flops swapped."""
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def data_input(name):
    match = re.search(r"(DFFHQNx1_ASAP7_75t_L \\" + re.escape(name) + r"\$_\w+_\s*\(.*?\.D\()([^)]*)(\))", text, re.S)
    if not match:
        sys.exit(f"no flop {name} in {source}")
    return match


a = data_input(first)
b = data_input(second)
if a.start() > b.start():
    a, b = b, a
text = text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):]
open(target, "w").write(text)
print(f"swapped the data inputs of {first} ({a.group(2).strip()}) and {second} ({b.group(2).strip()})")
