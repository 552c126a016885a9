#!/usr/bin/env python3
"""Find the nets of the backoff fix in a routed netlist.

The fix clamps the retry count before the nack to 14. A count of 15 changes
the exponent only where BACKOFF INIT is 0 and MAX is 15, and then only the
top bit of the drawn delay, so the layout clears that bit when the count is
15 and INIT is 0. Synthesis keeps no name for the count or the delay, so
they are found by their fan-in:

- a count bit k is a net of the delay's cone whose registers include every
  entry's retry_q[k] and no other count bit, INIT, MAX or the LFSR, in the
  polarity of the fill entry's count;
- the delay's top bit is the input of the reset gate in front of
  u_mshr.fx_delay[14], which the wait flag's cone must read as well;
- INIT is 0 where the inverted outputs of u_regs.backoff_init are all 1.

Every net is checked on random register states, with one fill entry set in
each pattern, by the cells' functions in the kit's Liberty: the delay's top
bit against the interface's exponent of the frozen design, and the patched
bit against the exponent with the count clamped to 14. Anything else stops
the script.

Usage: backoff_nets.py NETLIST TCL_OUT
"""

import collections
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1

DELAY_TOP = re.compile(r"^\\u_mshr\.fx_delay\[14\]\$")
WAIT = re.compile(r"^\\u_mshr\.fx_wait\$")
RETRY = re.compile(r"^\\u_mshr\.g_entry\[(\d+)\]\.u_entry\.retry_q\[(\d)\]\$")
FILL_ENTRY = re.compile(r"^\\u_mshr\.f2_hot\[(\d+)\]\$")
FIELD = re.compile(r"^\\u_regs\.backoff_(init|max)\[(\d)\]\$")
ENABLE = re.compile(r"^\\u_regs\.backoff_enable\$")
LFSR_TOP = re.compile(r"^\\u_mshr\.lfsr_q\[14\]\$")
SETTINGS = re.compile(r"^\\(u_regs\.backoff_|u_mshr\.lfsr_q)")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)
        cells[name] = (master, dict(connections))
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_functions():
    # pin functions of every cell, from the typical libraries
    functions = {}
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in sorted(glob.glob(os.path.join(folder, "*_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell.group(2)))
            for index, pin in enumerate(pins):
                end = pins[index + 1].start() if index + 1 < len(pins) else len(cell.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", cell.group(2)[pin.end():end])
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = python_expression(function.group(1))
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    return re.sub(r"(\w)\s+(\w|\()", r"\1&\2", expression)


def is_register(master):
    return master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL"))


def one_register(cells, pattern, what):
    names = [name for name in cells if pattern.match(name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {what}")
    return names[0]


def main():
    netlist, tcl_out = sys.argv[1:3]
    cells, drivers, loads = read_netlist(netlist)
    sys.setrecursionlimit(100000)
    delay_top = one_register(cells, DELAY_TOP, "u_mshr.fx_delay[14]")
    wait = one_register(cells, WAIT, "u_mshr.fx_wait")

    # registers behind each net, as bit sets
    sources = {}
    support = {}

    def source_bit(name):
        return 1 << sources.setdefault(name, len(sources))

    def walk(net, cone):
        if net in support:
            if net in cone or net not in drivers or is_register(cells[drivers[net][0]][0]):
                return support[net]
        if net not in drivers:
            support[net] = source_bit("port " + net)
            return support[net]
        name, pin = drivers[net]
        master, connections = cells[name]
        if is_register(master):
            support[net] = source_bit(name)
            return support[net]
        cone.add(net)
        found = 0
        for input_pin, input_net in connections.items():
            if input_pin not in OUTPUT_PINS:
                found |= walk(input_net, cone)
        support[net] = found
        return found

    delay_cone = set()
    walk(cells[delay_top][1]["D"], delay_cone)
    wait_cone = set()
    walk(cells[wait][1]["D"], wait_cone)
    retry = [0, 0, 0, 0]
    settings = 0
    for name, index in sources.items():
        match = RETRY.match(name)
        if match:
            retry[int(match.group(2))] |= 1 << index
        elif SETTINGS.match(name):
            settings |= 1 << index
    entries = bin(retry[0]).count("1")
    if entries == 0 or any(bin(bits).count("1") != entries for bits in retry):
        fail("the delay's cone does not read every entry's retry count")

    # count bits: one candidate list a bit
    bit_nets = []
    for bit in range(4):
        others = settings
        for other in range(4):
            if other != bit:
                others |= retry[other]
        nets = sorted(net for net in delay_cone if support[net] & retry[bit] == retry[bit] and not support[net] & others)
        if not nets:
            fail(f"no net carries bit {bit} of the count")
        bit_nets.append(nets)

    # the delay's top bit in front of its reset gate
    master, connections = cells[drivers[cells[delay_top][1]["D"]][0]]
    inputs = [net for pin, net in sorted(connections.items()) if pin not in OUTPUT_PINS]
    top = [net for net in inputs if support[net] & settings]
    if not master.startswith("AND2") or len(inputs) != 2 or len(top) != 1:
        fail(f"u_mshr.fx_delay[14] is not fed by a two-input AND of its reset and the delay ({master})")
    top = top[0]
    if top not in wait_cone:
        fail(f"the wait flag does not read the delay's top bit {top}")

    # random register states, with one fill entry a pattern, MAX 15 and a drawn top bit in most, and a saturated count and INIT 0 in a quarter
    functions = read_functions()
    generator = random.Random(1)
    fill_entry = [generator.randrange(entries) for _ in range(PATTERNS)]
    saturated = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    widest = generator.getrandbits(PATTERNS) | saturated
    state = {}
    registers = {"init": [None] * 4, "max": [None] * 4}
    for name in cells:
        match = FILL_ENTRY.match(name)
        if match:
            entry = int(match.group(1))
            state[name] = sum(1 << pattern for pattern in range(PATTERNS) if fill_entry[pattern] == entry)
        match = RETRY.match(name)
        if match:
            state[name] = generator.getrandbits(PATTERNS) | saturated
        match = FIELD.match(name)
        if match:
            registers[match.group(1)][int(match.group(2))] = name
            bits = generator.getrandbits(PATTERNS)
            state[name] = bits & ~saturated & MASK if match.group(1) == "init" else bits | widest
        if ENABLE.match(name) or LFSR_TOP.match(name):
            state[name] = generator.getrandbits(PATTERNS) | widest
    if None in registers["init"] or None in registers["max"]:
        fail("the BACKOFF fields are not all found")
    values = {"1'b0": 0, "1'b1": MASK}

    def value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = generator.getrandbits(PATTERNS)
            return values[net]
        name, pin = drivers[net]
        master, connections = cells[name]
        if is_register(master):
            if name not in state:
                state[name] = generator.getrandbits(PATTERNS)
            values[net] = state[name] ^ MASK if pin == "QN" else state[name]
            return values[net]
        if master not in functions or pin not in functions[master]:
            fail(f"no function for {master}/{pin}")
        expression = functions[master][pin]
        inputs = {input_pin: value(input_net) for input_pin, input_net in connections.items()
                  if input_pin not in OUTPUT_PINS and re.search(rf"\b{input_pin}\b", expression)}
        values[net] = eval(expression, {}, inputs) & MASK
        return values[net]

    retry_registers = {}
    for name in cells:
        match = RETRY.match(name)
        if match:
            retry_registers[(int(match.group(1)), int(match.group(2)))] = name
    expected = []
    for bit in range(4):
        bits = 0
        for pattern in range(PATTERNS):
            bits |= ((state[retry_registers[(fill_entry[pattern], bit)]] >> pattern) & 1) << pattern
        expected.append(bits)

    # a true count bit is the fill entry's bit where the entry stays in use, and where it doesn't none is set
    true_nets = []
    for bit in range(4):
        true_nets.append([net for net in bit_nets[bit] if value(net) and value(net) & ~expected[bit] & MASK == 0])
        if not true_nets[bit]:
            fail(f"no net of bit {bit} has the count's polarity")
    in_use = 0
    for bit in range(4):
        in_use |= value(true_nets[bit][0])
    for bit in range(4):
        for net in true_nets[bit]:
            if value(net) != expected[bit] & in_use:
                fail(f"count bit {bit} ({net}) does not follow the fill entry's count")

    # the delay's top bit against the exponent, before and after the clamp
    enable = one_register(cells, ENABLE, "u_regs.backoff_enable")
    lfsr_top = one_register(cells, LFSR_TOP, "u_mshr.lfsr_q[14]")
    init_zero = [cells[name][1]["QN"] for name in registers["init"]]
    for net in init_zero:
        value(net)
    value(cells[enable][1]["QN"])
    value(cells[lfsr_top][1]["QN"])
    top_value = value(top)
    cases = collections.Counter()
    for pattern in range(PATTERNS):
        count = sum(((value(true_nets[bit][0]) >> pattern) & 1) << bit for bit in range(4))
        init = sum(((state[registers["init"][bit]] >> pattern) & 1) << bit for bit in range(4))
        limit = sum(((state[registers["max"][bit]] >> pattern) & 1) << bit for bit in range(4))
        drawn = (state[enable] >> pattern) & 1 and (state[lfsr_top] >> pattern) & 1
        frozen = int(bool(drawn) and min(init + count, limit) == 15)
        fixed = int(bool(drawn) and min(init + min(count, 14), limit) == 15)
        killed = int(count == 15 and init == 0)
        if (top_value >> pattern) & 1 != frozen:
            fail(f"the delay's top bit {top} differs from the frozen design's exponent in pattern {pattern}")
        if (frozen and not killed) != fixed:
            fail(f"clearing the top bit at a count of 15 and INIT 0 differs from the clamp in pattern {pattern}")
        cases["changed" if frozen != fixed else "top bit set" if frozen else "top bit clear"] += 1

    with open(tcl_out, "w") as out:
        out.write("set count_nets {%s}\n" % " ".join("{%s}" % " ".join(nets) for nets in true_nets))
        out.write(f"set init_zero_nets {{{' '.join(init_zero)}}}\n")
        out.write(f"set delay_top_net {top}\n")
    print(f"{entries} entries, {len(delay_cone)} nets in the delay's cone")
    for bit in range(4):
        print(f"count bit {bit}: {' '.join(true_nets[bit])}")
    print(f"delay top bit: {top}, read by u_mshr.fx_delay[14] and u_mshr.fx_wait")
    print(f"init zero: {' '.join(init_zero)}")
    print(f"{PATTERNS} patterns: {cases['changed']} changed by the clamp, {cases['top bit set']} with the top bit set, "
          f"{cases['top bit clear']} clear, every one as the exponent gives")


if __name__ == "__main__":
    main()
