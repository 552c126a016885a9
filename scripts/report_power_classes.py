#!/usr/bin/env python3
import argparse
import sys
import tomllib

TREE = ["trunk", "pad", "macro_leaf", "gated_subtree", "ungated_subtree", "fabric_tree"]
CLASSES = TREE + ["clock_gate", "register", "macro", "hold", "logic", "physical"]
REQUIRED = ["trunk", "ungated_subtree", "clock_gate", "register", "macro", "logic"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish():
    if failures:
        print(f"{len(failures)} failed")
        sys.exit(1)
    print("passed")
    sys.exit(0)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        print(f"FAIL: {path} can't be read: {error.strerror}")
        sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
arguments.add_argument("--classes", required=True, help="classes.tsv of the clock tree report")
arguments.add_argument("--limits", help="limits file whose [power] macro_mw is added per macro")
arguments.add_argument("--max-tree-mw", type=float, help="limit on tree buffers and clock gates")
arguments.add_argument("--max-total-mw", type=float, help="limit on the total with the macro adder")
options = arguments.parse_args()

# class of every instance
classes = {}
lines = read_lines(options.classes)
if not lines or lines[0].split("\t") != ["instance", "class"]:
    print(f"FAIL: {options.classes} has no instance and class header")
    sys.exit(1)
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 2 or fields[1] not in CLASSES:
        fail(f"{options.classes} line {number} is not an instance and a known class: {line[:80]}")
        continue
    classes[fields[0]] = fields[1]

macro_mw = {}
if options.limits:
    try:
        with open(options.limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {options.limits} can't be read: {error}")
        sys.exit(1)

# power of every instance
lines = read_lines(options.instances)
if not lines or lines[0].split("\t") != POWER_HEADER:
    print(f"FAIL: {options.instances} has no {' '.join(POWER_HEADER)} header")
    sys.exit(1)
power = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
seen = set()
unparsed = 0
unclassified = []
macros = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(POWER_HEADER):
            raise ValueError
        watts = [float(field) for field in fields[2:]]
    except ValueError:
        unparsed += 1
        if unparsed <= 10:
            fail(f"{options.instances} line {number} is not parsed: {line[:80]}")
        continue
    instance, cell = fields[:2]
    seen.add(instance)
    if instance not in classes:
        unclassified.append(instance)
        continue
    entry = power[classes[instance]]
    entry[0] += 1
    for index, value in enumerate(watts):
        entry[index + 1] += value * 1e3
    if cell in macro_mw:
        macros[cell] = macros.get(cell, 0) + 1
if unparsed > 10:
    fail(f"{unparsed} lines of {options.instances} are not parsed")
if not seen:
    fail(f"{options.instances} lists no instance")
for instance in unclassified[:10]:
    fail(f"{instance} has no class")
if len(unclassified) > 10:
    fail(f"{len(unclassified)} instances have no class")
missing = [instance for instance in classes if instance not in seen]
for instance in missing[:10]:
    fail(f"{instance} is missing from {options.instances}")
if len(missing) > 10:
    fail(f"{len(missing)} instances are missing from {options.instances}")
for name in REQUIRED:
    if not power[name][0]:
        fail(f"no instance of class {name} has power")

# table in mW
print(f"power by class, {options.instances}")
print(f"{'class':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
for name in CLASSES:
    count, internal, switching, leakage, total = power[name]
    print(f"{name:<16} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}")
tree = sum(power[name][4] for name in TREE)
gates = power["clock_gate"][4]
instances = sum(entry[4] for entry in power.values())
adder = sum(count * macro_mw[cell] for cell, count in macros.items())
print(f"tree buffers {tree:.3f} mW, with clock gates {tree + gates:.3f} mW")
print(f"instance sum {instances:.3f} mW")
for cell, count in sorted(macros.items()):
    print(f"macro adder {count} x {macro_mw[cell]} mW for {cell}")
print(f"total {instances + adder:.3f} mW")

if options.max_tree_mw is not None and tree + gates > options.max_tree_mw:
    fail(f"tree buffers and clock gates take {tree + gates:.3f} mW, over {options.max_tree_mw} mW")
if options.max_total_mw is not None and instances + adder > options.max_total_mw:
    fail(f"total {instances + adder:.3f} mW is over {options.max_total_mw} mW")
finish()
