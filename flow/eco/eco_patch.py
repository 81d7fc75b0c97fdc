#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# output pins of every cell and macro, buses by name, with their functions
def liberty_cells(paths):
    outputs = defaultdict(set)
    functions = defaultdict(dict)
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        cell = pin = None
        for match in token.finditer(read_text(path)):
            kind, name, direction, formula = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind in ("pin", "bus"):
                pin = name
            elif direction == "output" and cell and pin:
                outputs[cell].add(pin)
            elif formula is not None and cell and pin:
                functions[cell][pin] = formula
    return outputs, functions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def function(master):
    match = re.match(r"(.+?)x\d*p?\d*f?(DC)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return not re.search(r"_ASAP7_75t_[A-Z]+$", master)


def is_buffer(master):
    return function(master) == "BUF"


def is_tie(master):
    return master.startswith("TIE")


class Netlist:
    def __init__(self, path, outputs, registers):
        self.cells = {}
        self.inputs = set()
        self.outputs = []
        self.driver = {}
        body = read_text(path)
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            word, rest = statement.split(None, 1)
            if word in ("input", "output", "inout", "wire"):
                self.declare(word, rest)
            else:
                self.instance(statement, outputs)

        # registers by their RTL name, so that both netlists agree
        self.owner = {}
        for line in Path(registers).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) > 2 and fields[1] == "kept":
                self.owner[fields[2]] = fields[0]

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip(), flags=re.S)
        names = match.group(3) if match else text
        for name in names.split(","):
            name = net_name(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                members = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                members = [name]
            if kind == "input":
                self.inputs.update(members)
            elif kind == "output":
                self.outputs.extend(members)

    def instance(self, statement, outputs):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco: unread statement: {statement[:120]}")
        master, name, text = match.group(1), net_name(match.group(2)), match.group(3)
        if master not in outputs:
            sys.exit(f"eco: no Liberty view of {master}")
        pins = {}
        inputs = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", text, flags=re.S):
            if expression.startswith("{"):
                members = [net_name(item) for item in expression[1:-1].split(",")]
                named = [(f"{pin}[{len(members) - 1 - index}]", net) for index, net in enumerate(members)]
            elif expression:
                named = [(pin, net_name(expression))]
            else:
                named = []
            for bit, net in named:
                pins[bit] = net
                if pin in outputs[master]:
                    self.driver[net] = (name, bit)
                else:
                    inputs.append((bit, net))
        self.cells[name] = (master, pins, sorted(inputs))


class Values:
    """Values of every net under the same random leaves in both netlists.

    Leaves are ports, register and macro outputs and clock gate outputs,
    named as in the RTL, so nets that compute the same function of them
    agree whatever gates and pins synthesis chose. A false match is left for
    the equivalence check of the final netlist to find.
    """

    # Each segment of 64 words sets leaves to 1 with its own odds, so that
    # wide AND and OR terms are met with both values, which even odds alone
    # leave to chance.
    odds = [(1, 1), (3, 1), (1, 3), (5, 1), (1, 5), (8, 1), (1, 8)]
    segment = 64 * 64
    width = len(odds) * segment

    def __init__(self, functions):
        self.mask = (1 << self.width) - 1
        self.compiled = {}
        self.functions = functions

    def leaf(self, *key):
        value = 0
        for index, (ors, ands) in enumerate(self.odds):
            draws = [self.draw(key, index, n) for n in range(ors + ands - 1)]
            bits = draws[0]
            for draw in draws[1:ors]:
                bits |= draw
            for draw in draws[ors:]:
                bits &= draw
            value |= bits << (index * self.segment)
        return value

    def draw(self, key, index, n):
        seed = repr((key, index, n)).encode()
        words = b"".join(hashlib.blake2b(seed + bytes([block]), digest_size=64).digest()
                         for block in range(self.segment // 512))
        return int.from_bytes(words, "big")

    def formula(self, master, pin, inputs):
        names = [name for name, net in inputs]
        entry = (master, pin, tuple(names))
        if entry not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None or set(re.findall(r"[A-Za-z_]\w*", text)) - set(names):
                self.compiled[entry] = None
            else:
                body = re.sub(r"\b1\b", "-1", text.replace("!", "~").replace("*", "&").replace("+", "|"))
                arguments = ", ".join(re.sub(r"\W", "_", name) for name in names)
                body = re.sub(r"[A-Za-z_]\w*", lambda match: re.sub(r"\W", "_", match.group(0)), body)
                self.compiled[entry] = eval(f"lambda {arguments}: {body}") if names else eval(f"lambda: {body}")
        return self.compiled[entry]

    def of(self, netlist, root):
        memo = netlist.__dict__.setdefault("values", {})
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            value, pending = self.value(netlist, net, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[net] = value & self.mask
            stack.pop()
        return memo[root]

    def value(self, netlist, net, memo):
        if net in netlist.inputs:
            return self.leaf("port", net), []
        if net not in netlist.driver:
            return self.leaf("open", net), []
        name, pin = netlist.driver[net]
        master, pins, inputs = netlist.cells[name]
        if is_register(master):
            return self.leaf("register", netlist.owner.get(name, name), pin), []
        if is_macro(master):
            return self.leaf("macro", name, pin), []
        formula = self.formula(master, pin, inputs)
        if formula is None:
            return self.leaf("state", name, pin), []
        pending = [input_net for input_pin, input_net in inputs if input_net not in memo]
        if pending:
            return None, pending
        return formula(*[memo[input_net] for input_pin, input_net in inputs]), []


def endpoints(netlist):
    found = {}
    for name, (master, pins, inputs) in netlist.cells.items():
        if is_register(master):
            owner = netlist.owner.get(name, name)
        elif is_macro(master):
            owner = name
        else:
            continue
        for pin, net in inputs:
            found[(owner, pin)] = (name, net)
    for port in netlist.outputs:
        found[("port", port)] = ("port", port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the routed base")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--unchanged", nargs="*", default=[],
                        help="instances whose RTL the change leaves as it is")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs, functions = liberty_cells(options.lib)
    base = Netlist(options.base, outputs, options.base_registers)
    new = Netlist(options.new, outputs, options.new_registers)
    components = read_text(options.layout).split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    placed = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, flags=re.M)}
    keys = Values(functions)

    # base nets by key, each at a driver that the routed layout still holds
    known = {}
    for net in sorted(base.inputs):
        known.setdefault(keys.of(base, net), ("port", net))
    for net, (name, pin) in base.driver.items():
        master = base.cells[name][0]
        held = placed.get(name)
        if is_buffer(master) or is_tie(master) or held is None:
            continue
        if not (is_register(master) or is_macro(master)) and function(held) != function(master):
            continue
        known.setdefault(keys.of(base, net), ("pin", name, pin))

    # endpoints whose logic differs, and registers that are new or gone
    base_ends = endpoints(base)
    new_ends = endpoints(new)
    base_registers = {base.owner.get(name, name): name for name, cell in base.cells.items() if is_register(cell[0])}
    new_registers = {new.owner.get(name, name): name for name, cell in new.cells.items() if is_register(cell[0])}

    def end_key(netlist, where):
        name, net = where
        if name == "port" and net not in netlist.driver and net not in netlist.inputs:
            return None
        return keys.of(netlist, net)

    # Synthesis of the changed RTL can encode the registers of a unit whose
    # RTL did not change in another way, so such a unit's endpoints keep the
    # base's logic. The equivalence of the result with the changed RTL
    # proves that choice.
    def unchanged(owner):
        return any(owner.startswith(instance + ".") for instance in options.unchanged)

    differing = [end for end in sorted(new_ends)
                 if end not in base_ends or end_key(new, new_ends[end]) != end_key(base, base_ends[end])]
    changed = [end for end in differing if not unchanged(end[0])]
    kept = [end for end in differing if unchanged(end[0])]
    removed = sorted(base_registers[owner] for owner in base_registers
                     if owner not in new_registers and not unchanged(owner))

    # copy the gates that the base lacks, from each changed endpoint back to known nets
    cells = []
    flops = []
    made = {}
    serial = [0]

    def fresh(kind):
        serial[0] += 1
        return f"{options.prefix}_{kind}_{serial[0]}"

    def clock_partners(master, clock_net):
        clock = keys.of(new, clock_net)
        partners = []
        for (owner, pin), (name, net) in base_ends.items():
            if pin == "CLK" and base.cells[name][0][:4] == master[:4] and keys.of(base, net) == clock:
                partners.append(name)
        return sorted(partners)

    def resolve(net):
        key = keys.of(new, net)
        if key in known:
            return known[key]
        if key in made:
            return made[key]
        if net not in new.driver:
            sys.exit(f"eco: {net} of the changed netlist has no match in the base")
        name, pin = new.driver[net]
        master, pins, inputs = new.cells[name]
        if is_buffer(master):
            made[key] = resolve(inputs[0][1])
            return made[key]
        if is_macro(master):
            sys.exit(f"eco: macro {name} is not in the base")
        cell = {"name": name if is_register(master) else fresh("cell"), "master": master, "pins": {}}
        for output_pin, output_net in pins.items():
            if output_pin.split("[")[0] in outputs[master]:
                cell["pins"][output_pin] = ("new", fresh("net"))
                made[keys.of(new, output_net)] = cell["pins"][output_pin]
        if is_register(master):
            flops.append(cell)
        else:
            cells.append(cell)
        for input_pin, input_net in inputs:
            if is_register(master) and input_pin == "CLK":
                cell["partners"] = clock_partners(master, input_net)
                if not cell["partners"]:
                    sys.exit(f"eco: no base register shares the clock of {name}")
            else:
                cell["pins"][input_pin] = resolve(input_net)
        return made[key]

    rewires = []
    for end in changed:
        name, net = new_ends[end]
        owner, pin = end
        if owner == "port":
            rewires.append((("port", pin), resolve(pin)))
        elif owner in new_registers and owner not in base_registers:
            master, pins, inputs = new.cells[name]
            resolve(next(net for bit, net in pins.items() if bit in outputs[master]))
        elif owner in base_registers:
            rewires.append((("pin", base_registers[owner], pin), resolve(net)))
        else:
            rewires.append((("pin", name, pin), resolve(net)))

    def tcl(reference):
        return "{" + " ".join("{" + item + "}" for item in reference) + "}"

    lines = ["set eco_cells {}", "set eco_flops {}", "set eco_rewires {}", "set eco_removed {}"]
    for cell in cells:
        pins = " ".join(f"{pin} {tcl(reference)}" for pin, reference in sorted(cell["pins"].items()))
        lines.append(f"lappend eco_cells [list {{{cell['name']}}} {cell['master']} {{{pins}}}]")
    for flop in flops:
        pins = " ".join(f"{pin} {tcl(reference)}" for pin, reference in sorted(flop["pins"].items()))
        partners = " ".join("{" + name + "}" for name in flop["partners"])
        lines.append(f"lappend eco_flops [list {{{flop['name']}}} {flop['master']} {{{pins}}} {{{partners}}}]")
    for target, source in rewires:
        lines.append(f"lappend eco_rewires [list {tcl(target)} {tcl(source)}]")
    for name in removed:
        lines.append(f"lappend eco_removed {{{name}}}")
    Path(options.out).write_text("\n".join(lines) + "\n")

    print(f"eco: {len(changed)} endpoints changed; {len(cells)} gates and {len(flops)} flip-flops to add, "
          f"{len(removed)} registers to remove")
    for owner, pin in changed:
        print(f"eco: changed {owner} {pin}")
    for owner, pin in kept:
        print(f"eco: kept as in the base, in a unit whose RTL is unchanged: {owner} {pin}")
    for flop in flops:
        print(f"eco: new flip-flop {flop['name']} ({flop['master']}), clocked like {len(flop['partners'])} base registers")
    kinds = Counter(function(cell["master"]) for cell in cells)
    print("eco: gates " + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))


if __name__ == "__main__":
    main()
