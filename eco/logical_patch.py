"""Logical patch between a routed netlist and a resynthesized one"""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 1 << 11
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# Liberty

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of each group of one kind, with balanced braces."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth, index = 1, match.end()
        while depth:
            brace = text.find("{", index), text.find("}", index)
            if brace[0] != -1 and brace[0] < brace[1]:
                depth, index = depth + 1, brace[0] + 1
            else:
                depth, index = depth - 1, brace[1] + 1
        yield match.group(1).strip(), text[match.end():index - 1]


def to_python(function):
    """Liberty function text as a Python expression over integers."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.width = 0.0

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.width = float(area.group(1)) if area else 0.0
            for kind in ("ff", "latch", "statetable"):
                for variables, state_body in groups(body, kind):
                    next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", state_body)
                    cell.state = (kind, [v.strip() for v in variables.split(",")],
                                  next_state.group(1) if next_state else None)
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            cells[name] = cell
    return cells


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)")


def net_name(text):
    text = text.strip()
    if not text:
        return None
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    if re.fullmatch(r"\d+'b[01]", text):
        return "1'b" + text[-1]
    return text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        text = Path(path).read_text()
        module = re.search(r"^\s*module\s+(\S+)\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise PatchError(f"{path}: no module")
        self.top = module.group(1)
        body = re.sub(r"//[^\n]*", "", module.group(2))
        for statement in self.statements(body):
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                bus = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in bus.group(3).split(","):
                    name = net_name(name)
                    if bus.group(1) is None:
                        self.ports[name] = word
                    else:
                        low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = word
            elif word in ("wire", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                raise PatchError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        current = []
        for token in re.finditer(r"\\\S*\s|;|[^\\;]+", body):
            if token.group(0) == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(token.group(0))

    def instance(self, statement):
        head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise PatchError(f"{self.path}: statement not understood: {statement[:80]}")
        master, name, body = head.group(1), net_name(head.group(2)), head.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            text = pin.group(2).strip()
            if text.startswith("{"):
                bits = [net_name(part) for part in self.split_concatenation(text)]
                for index, net in enumerate(bits):
                    if net:
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
                continue
            net = net_name(text)
            if net and re.search(r"\[\d+:\d+\]$", net):
                raise PatchError(f"{self.path}: bus slice not read: {net}")
            if net:
                pins[pin.group(1)] = net
        self.instances[name] = (master, pins)

    @staticmethod
    def split_concatenation(text):
        inner = text.strip()[1:-1]
        parts = [match.group(0) for match in re.finditer(r"\\\S+\s|[^,\s]+", inner)]
        if any(part.startswith("{") for part in parts):
            raise PatchError(f"nested concatenation not read: {text[:60]}")
        return parts


# Evaluation on random words, the same word for a start point of the same name in either netlist

def word(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)


class Model:
    """Signatures of every net, from register states, inputs and macro outputs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = set()
        self.compiled = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    continue
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
            if cell is None:
                for pin, net in pins.items():
                    (self.driver.__setitem__(net, (name, pin)) if net not in self.driver and self.is_macro_output(name, pin, net)
                     else self.loads[net].append((name, pin)))
            elif cell.state and cell.state[0] == "ff":
                self.registers.add(name)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.signature = {}
        for net in list(self.driver):
            self.evaluate(net)

    def is_macro_output(self, instance, pin, net):
        return pin.split("[")[0] in MACRO_OUTPUTS.get(self.netlist.instances[instance][0], ())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master].outputs[pin]
            self.compiled[key] = compile(to_python(text), f"{master}.{pin}", "eval") if text else None
        return self.compiled[key]

    def inputs_of(self, net):
        """The cell input pins and their nets behind a combinational net, or None for a start point."""
        if net not in self.driver:
            return None
        instance, pin = self.driver[net]
        if instance is None:
            return None
        master, pins = self.netlist.instances[instance]
        cell = self.cells.get(master)
        if cell is None or cell.state or self.function(master, pin) is None:
            return None
        return [(instance, name, pins.get(name)) for name in cell.inputs]

    def start_value(self, net):
        if net == "1'b1":
            return MASK
        if net == "1'b0" or net is None:
            return 0
        if net not in self.driver:
            return word("floating:" + net)
        instance, pin = self.driver[net]
        if instance is None:
            return word("port:" + pin)
        master, pins = self.netlist.instances[instance]
        cell = self.cells.get(master)
        if cell is None:
            return word(f"macro:{instance}/{pin}")
        kind, variables, next_state = cell.state if cell.state else (None, None, None)
        if kind != "ff":
            return word(f"state:{instance}/{pin}")
        scope = {"MASK": MASK, **{name: 0 for name in cell.inputs}, "D": word("register:" + instance)}
        first = eval(compile(to_python(next_state), "next", "eval"), scope) & MASK
        scope[variables[0]] = first
        if len(variables) > 1:
            scope[variables[1]] = ~first & MASK
        return eval(self.function(master, pin), scope) & MASK

    def compute(self, net, value_of, forced=None):
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        scope = {"MASK": MASK}
        for name in self.cells[master].inputs:
            if forced and (instance, name) in forced:
                scope[name] = forced[(instance, name)]
            else:
                scope[name] = value_of(pins.get(name))
        return eval(self.function(master, pin), scope) & MASK

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            inputs = self.inputs_of(current) if current not in ("1'b0", "1'b1", None) else None
            if inputs is None:
                self.signature[current] = self.start_value(current)
                stack.pop()
                continue
            missing = [source for _, _, source in inputs if source is not None and source not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            self.signature[current] = self.compute(current, self.value)
            stack.pop()
        return self.signature[net]

    def value(self, net):
        if net is None or net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.signature:
            self.evaluate(net)
        return self.signature[net]

    def endpoints(self):
        """Pins whose function both netlists share: register D pins, macro inputs and output ports."""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if name in self.registers and "D" in pins:
                found["register:" + name] = (name, "D", pins["D"])
            elif cell is None:
                for pin, net in pins.items():
                    if self.driver.get(net) != (name, pin):
                        found[f"macro:{name}/{pin}"] = (name, pin, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found["port:" + port] = (None, port, port)
        return found

    def cone(self, nets):
        """Combinational nets behind the given nets, start points excluded."""
        cone, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            inputs = self.inputs_of(net) if net is not None else None
            if inputs is None:
                continue
            cone.add(net)
            stack.extend(source for _, _, source in inputs if source is not None)
        return cone

    def region(self, pins):
        """Combinational nets that the given load pins reach, in an order that evaluates inputs first."""
        reached, stack = set(), [instance for instance, _ in pins]
        seen = set()
        while stack:
            instance = stack.pop()
            if instance is None or instance in seen:
                continue
            seen.add(instance)
            master, cell_pins = self.netlist.instances[instance]
            cell = self.cells.get(master)
            if cell is None or cell.state:
                continue
            for pin in cell.outputs:
                net = cell_pins.get(pin)
                if net and self.function(master, pin) is not None:
                    reached.add(net)
                    stack.extend(load for load, _ in self.loads[net])
        order, done = [], set()
        for net in reached:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    order.append(current)
                    continue
                stack.append((current, True))
                for _, _, source in self.inputs_of(current):
                    if source in reached and source not in done:
                        stack.append((source, False))
        return order

    def values_with(self, order, forced):
        values = {}

        def value_of(net):
            return values[net] if net in values else self.value(net)

        for net in order:
            values[net] = self.compute(net, value_of, forced)
        return values


MACRO_OUTPUTS = {}


def macro_outputs(paths):
    """Output pins of macros, from their Liberty views."""
    for path in paths:
        text = liberty_text(path)
        for name, body in groups(text, "cell"):
            outputs = set()
            for pin, pin_body in groups(body, "pin"):
                if re.search(r"direction\s*:\s*output", pin_body):
                    outputs.add(pin)
            for bus, bus_body in groups(body, "bus"):
                if re.search(r"direction\s*:\s*output", bus_body):
                    width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                    outputs.add(bus)
                    for pin, _ in groups(bus_body, "pin"):
                        outputs.add(pin)
            MACRO_OUTPUTS[name] = outputs


# Small cells that a patch may use

def small_cells(cells, allowed):
    found = []
    for name in allowed:
        cell = cells[name]
        if cell.state or len(cell.outputs) != 1 or not 2 <= len(cell.inputs) <= 5:
            continue
        pin, function = next(iter(cell.outputs.items()))
        if function:
            found.append((name, cell.inputs, pin, compile(to_python(function), name, "eval"), cell.width))
    return found


# Rectification

def moved_pins(base, net, inside):
    """Loads of a net that lie in the changed cone: cell inputs there and the changed endpoints' pins."""
    moved = []
    for instance, pin in base.loads[net]:
        if (instance, pin) in inside["pins"]:
            moved.append((instance, pin))
            continue
        master, pins = base.netlist.instances[instance]
        cell = base.cells.get(master)
        if cell and not cell.state and any(pins.get(out) in inside["nets"] for out in cell.outputs):
            moved.append((instance, pin))
    return moved


def ok_words(base, new_signature, endpoints, points, inside):
    """For each combination of forced values at the points' moved loads, where every endpoint reached is right."""
    moved = [moved_pins(base, net, inside) for net in points]
    if not all(moved):
        return None
    order = base.region([pin for group in moved for pin in group])
    reached = set(order)
    flat = {pin for group in moved for pin in group}
    affected = [(key, pin) for key, pin in endpoints.items() if pin[2] in reached or (pin[0], pin[1]) in flat]
    if not inside["changed"] <= {key for key, _ in affected}:
        return None
    words = {}
    for combination in itertools.product((0, 1), repeat=len(points)):
        forced = {pin: (MASK if bit else 0) for bit, group in zip(combination, moved) for pin in group}
        values = base.values_with(order, forced)
        good = MASK
        for key, (instance, pin, endpoint_net) in affected:
            if key not in new_signature:
                raise PatchError(f"endpoint {key} of the routed netlist is missing in the new one")
            value = forced[(instance, pin)] if (instance, pin) in forced else values.get(endpoint_net, base.value(endpoint_net))
            good &= ~(value ^ new_signature[key]) & MASK
        words[combination] = good
    return {"moved": moved, "words": words, "region": reached, "affected": [key for key, _ in affected]}


def candidates(base, net, gates, pool, region, extra_inputs=2):
    """Single cells that could drive a net's moved loads: the old cell's inputs plus up to two pool nets."""
    own = [source for _, _, source in base.inputs_of(net) if source is not None]
    own = list(dict.fromkeys(own))
    usable = [(n, s) for n, s in pool if n not in region and n != net and n not in own]
    found = {}
    for extra in range(extra_inputs + 1):
        for added in itertools.combinations(usable, extra):
            names = own + [n for n, _ in added]
            signals = [base.value(n) for n in own] + [s for _, s in added]
            for name, pins, out, code, width in gates:
                if len(pins) != len(names):
                    continue
                for order in itertools.permutations(range(len(names))):
                    scope = {"MASK": MASK}
                    scope.update((pin, signals[k]) for pin, k in zip(pins, order))
                    value = eval(code, scope) & MASK
                    if value not in found or width < found[value][3]:
                        found[value] = (name, {pin: names[k] for pin, k in zip(pins, order)}, out, width)
    return found


def search(base, new, cells, allowed, changed, endpoints, new_signature):
    changed_nets = {endpoints[key][2] for key in changed}
    cone = base.cone(changed_nets)
    inside = {"nets": cone, "pins": {(endpoints[key][0], endpoints[key][1]) for key in changed}, "changed": set(changed)}

    # Pool: base nets equal to what the new netlist computes for the changed endpoints, and the cone's own nets
    new_cone = new.cone({new.endpoints()[key][2] for key in changed})
    wanted = set()
    for net in new_cone:
        wanted.add(new.signature[net])
        wanted.update(new.value(source) for _, _, source in new.inputs_of(net) if source is not None)
    by_signature = defaultdict(list)
    for net, signature in base.signature.items():
        if signature in wanted or net in cone:
            by_signature[signature].append(net)
    pool = []
    for signature, nets in sorted(by_signature.items(), key=lambda item: min(item[1])):
        inside_nets = sorted(n for n in nets if n in cone)
        pool.append(((inside_nets or sorted(nets))[0], signature))
    print(f"logical patch: {len(cone)} cone nets, {len(pool)} pool signals", flush=True)

    gates = small_cells(cells, allowed)
    points = sorted(cone, key=lambda net: (len(base.cone({net})), net))
    cache = {}

    def cell_choices(net, region):
        key = (net, frozenset(region) & frozenset(n for n, _ in pool))
        if key not in cache:
            cache[key] = candidates(base, net, gates, pool, region)
        return cache[key]

    # One point, then two
    for size in (1, 2):
        solutions = []
        for group in itertools.combinations(points, size):
            result = ok_words(base, new_signature, endpoints, list(group), inside)
            if result is None:
                continue
            words = result["words"]
            if size == 1:
                zero, one = words[(0,)], words[(1,)]
                if zero | one != MASK:
                    continue
                need = {"must_one": one & ~zero & MASK, "care": (zero ^ one) & MASK}
                for value, choice in cell_choices(group[0], result["region"]).items():
                    if (value ^ need["must_one"]) & need["care"] == 0:
                        solutions.append((choice[3], group, [choice], result, [value]))
                continue
            if words[(0, 0)] | words[(0, 1)] | words[(1, 0)] | words[(1, 1)] != MASK:
                continue
            first_choices = cell_choices(group[0], result["region"])
            second_choices = cell_choices(group[1], result["region"])
            for first_value, first in first_choices.items():
                zero = (words[(0, 0)] & ~first_value | words[(1, 0)] & first_value) & MASK
                one = (words[(0, 1)] & ~first_value | words[(1, 1)] & first_value) & MASK
                if zero | one != MASK:
                    continue
                must_one, care = one & ~zero & MASK, (zero ^ one) & MASK
                for second_value, second in second_choices.items():
                    if (second_value ^ must_one) & care == 0:
                        solutions.append((first[3] + second[3], group, [first, second], result,
                                          [first_value, second_value]))
        if solutions:
            solutions.sort(key=lambda item: (item[0], item[1]))
            print(f"logical patch: {len(solutions)} patch(es) of {size} cell(s) found", flush=True)
            return solutions[0], by_signature, cone, new_cone
    raise PatchError("no patch of one or two cells found at the changed registers' inputs")


def tcl_value(value):
    """A JSON value as a Tcl dict or list, with every word in braces."""
    if isinstance(value, dict):
        return " ".join(f"{{{key}}} {{{tcl_value(item)}}}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(f"{{{tcl_value(item)}}}" for item in value)
    if isinstance(value, bool):
        return "1" if value else "0"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="macro Liberty files, for their output pins")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that the patch may not use")
    parser.add_argument("--vt", default="_R", help="threshold suffix of the new cells")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints that only the routed netlist drives (scan)")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    macro_outputs(args.macro_lib)
    print("logical patch: reading the netlists", flush=True)
    base = Model(Netlist(args.base), cells)
    new = Model(Netlist(args.new), cells)
    base_endpoints, new_endpoints = base.endpoints(), new.endpoints()
    for endpoints in (base_endpoints, new_endpoints):
        for key in [key for key in endpoints if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore)]:
            del endpoints[key]
    new_signature = {key: new.value(pin[2]) for key, pin in new_endpoints.items()}

    # Compare every shared endpoint
    missing = sorted(set(new_endpoints) - set(base_endpoints))
    extra = sorted(set(base_endpoints) - set(new_endpoints))
    if missing or extra:
        raise PatchError(f"endpoints differ: only new {missing[:5]}, only routed {extra[:5]}")
    changed = sorted(key for key, pin in base_endpoints.items()
                     if key in new_signature and base.value(pin[2]) != new_signature[key])
    print(f"logical patch: {len(base_endpoints)} endpoints compared, {len(changed)} differ", flush=True)
    for key in changed:
        print(f"logical patch: changed {key}")
    if not changed:
        raise PatchError("no endpoint differs")

    allowed = sorted(name for name in cells if name.endswith("_ASAP7_75t" + args.vt) and name not in args.dont_use)
    choice, by_signature, cone, new_cone = search(base, new, cells, allowed, changed, base_endpoints, new_signature)
    width, points, chosen, result, values = choice

    # Check the patch on every endpoint that it reaches
    forced = {pin: value for group, value in zip(result["moved"], values) for pin in group}
    order = base.region(list(forced))
    region_values = base.values_with(order, forced)
    for key in result["affected"]:
        instance, pin, endpoint_net = base_endpoints[key]
        value = forced[(instance, pin)] if (instance, pin) in forced else region_values.get(endpoint_net, base.value(endpoint_net))
        if value != new_signature[key]:
            raise PatchError(f"the patch leaves {key} different")
    unchanged = sorted(set(result["affected"]) - set(changed))

    # Write the patch: each point's new cell, its inputs with every net of the same function, and the loads it takes
    patch = {"changed_endpoints": changed, "synthesized_cone_cells": len(new_cone), "routed_cone_cells": len(cone),
             "endpoints_reached": result["affected"], "unchanged_endpoints_reached": unchanged, "points": []}
    for net, (master, inputs, out, _), moved in zip(points, chosen, result["moved"]):
        driver = base.driver[net][0]
        others = [(instance, pin) for instance, pin in base.loads[net] if (instance, pin) not in moved]
        alternatives = {}
        for pin, source in inputs.items():
            same = [n for n in by_signature.get(base.value(source), [source]) if n not in result["region"]]
            alternatives[pin] = [source] + sorted(n for n in same if n != source)
        patch["points"].append({
            "net": net, "driver": driver, "driver_master": base.netlist.instances[driver][0],
            "replaced": not others, "master": master, "output": out, "inputs": alternatives,
            "moved_loads": [{"instance": instance, "pin": pin} for instance, pin in moved],
            "other_loads": [{"instance": instance, "pin": pin} for instance, pin in others],
        })
    Path(args.out).write_text(json.dumps(patch, indent=2) + "\n")
    Path(args.out).with_suffix(".tcl").write_text(f"set patch {{{tcl_value(patch)}}}\n")
    print(f"logical patch: {len(patch['points'])} new cell(s), {sum(p['replaced'] for p in patch['points'])} replaced, "
          f"{len(result['affected'])} endpoints reached ({len(unchanged)} unchanged and checked)")
    print(f"logical patch: the synthesized cone of the changed endpoints holds {len(new_cone)} cells, "
          f"the routed one {len(cone)}")
    for point in patch["points"]:
        print(f"logical patch: net {point['net']} ({point['driver_master']} {point['driver']}, "
              f"{'replaced' if point['replaced'] else 'kept'}) from {point['master']}, "
              f"{len(point['moved_loads'])} load(s) moved")
        for pin, nets in point["inputs"].items():
            print(f"logical patch:   {pin} from {nets[0]}" + (f" or {len(nets) - 1} more" if len(nets) > 1 else ""))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"logical patch: {error}", file=sys.stderr)
        sys.exit(1)
