#!/usr/bin/env python3
"""Copies the cones of the registers that a functional change alters into the base netlist."""

import argparse
import concurrent.futures
import gzip
import hashlib
import heapq
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

import numpy

WORDS = 128                 # 64 patterns a word
TRUSTED_MINORITY = 24       # fewest patterns on the rarer value for a signature match to count


def fail(message):
    print(f"ECO CONES FAILED: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                end = pin_body.find("timing")
                head = pin_body if end < 0 else pin_body[:end]
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", head)
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {"sequential": sequential, "functions": functions}
    return cells


def parse_function(expression):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), ("const", value)
    and ("pin", name)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = alternation()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = ("xor", result, conjunction())
        return result

    def alternation():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = alternation()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def render(tree, pin, constant, unary, binary):
    if tree[0] == "pin":
        return pin(tree[1])
    if tree[0] == "const":
        return constant(tree[1])
    if tree[0] == "not":
        return unary(render(tree[1], pin, constant, unary, binary))
    return binary(tree[0], render(tree[1], pin, constant, unary, binary), render(tree[2], pin, constant, unary, binary))


def compile_function(expression):
    operators = {"and": "&", "or": "|", "xor": "^"}
    body = render(parse_function(expression), lambda name: f"pins[{name!r}]",
                  lambda value: "ones" if value else "zeros", lambda inner: f"(~{inner})",
                  lambda operation, left, right: f"({left} {operators[operation]} {right})")
    return eval(f"lambda pins, zeros, ones: {body}")


# NETLIST DUMPS
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.places = {}
        self.status = {}
        self.pins = defaultdict(dict)        # instance -> pin -> net
        self.directions = defaultdict(dict)  # instance -> pin -> INPUT or OUTPUT
        self.ports = {}                      # port -> (direction, net)
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (int(fields[3]), int(fields[4]))
                    self.status[fields[1]] = fields[5]
                elif fields[0] == "P":
                    self.pins[fields[1]][fields[2]] = fields[3]
                    self.directions[fields[1]][fields[2]] = fields[4]
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    fail(f"{path}: unreadable line {line!r}")
        self.connect()

    def rename(self, renames):
        for table in (self.masters, self.places, self.status, self.pins, self.directions):
            moved = {old: table.pop(old) for old in renames if old in table}
            for old, value in moved.items():
                table[renames[old]] = value
        self.connect()

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net == "-":
                    continue
                if self.directions[instance][pin] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT" and net != "-":
                self.driver[net] = ("", port)


def kind(cells, master):
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    cell = cells.get(master)
    if cell is None or cell["sequential"] or not cell["functions"]:
        return "box"
    return "logic"


# SIGNATURES
# Every net gets a random value per pattern. Box outputs (flops, clock gates, macros) and inputs take values
# keyed by name, so that the same register carries the same value in both netlists. Each input is biased
# strongly or mildly towards 0 or 1 in some words, on its own draw, so that counts near empty or full meet
# valid bits that are set, and idle states with almost every input at 0 come up.
FOCUS = None               # pattern indices where the change showed, for the second round
FOCUS_FLIP = 32            # one bit in this many is flipped in a focused pattern


def random_values(key, seed):
    digest = hashlib.sha256(repr((key, seed)).encode()).digest()
    generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
    draws = [generator.integers(0, 1 << 64, size=WORDS, dtype=numpy.uint64, endpoint=False) for _ in range(6)]
    rare = draws[0] & draws[1] & draws[2] & draws[3] & draws[4] & draws[5]
    sparse = draws[0] & draws[1] & draws[2]
    dense = draws[0] | draws[1] | draws[2]
    common = draws[0] | draws[1] | draws[2] | draws[3] | draws[4] | draws[5]
    bias = generator.integers(0, 5, size=WORDS)
    words = numpy.select([bias == 0, bias == 1, bias == 2, bias == 3], [rare, sparse, draws[0], dense], common)

    # Every register output and every input at 0 or at 1, in the four mixes, where equivalence checkers
    # often find their cases
    port = key[0] == "port"
    words[0] = 0
    words[1] = ~numpy.uint64(0)
    words[2] = ~numpy.uint64(0) if port else 0
    words[3] = 0 if port else ~numpy.uint64(0)
    return words, generator


def key_values(key, seed):
    words, generator = random_values(key, seed)
    if FOCUS is None:
        return words

    # The second half repeats patterns in which the change showed, each input flipped now and then
    half = WORDS // 2
    bits = numpy.unpackbits(words.view(numpy.uint8), bitorder="little")
    focused = bits[FOCUS[: half * 64]] ^ (generator.integers(0, FOCUS_FLIP, size=half * 64) == 0).astype(numpy.uint8)
    result = words.copy()
    result[half:] = numpy.packbits(focused, bitorder="little").view(numpy.uint64)
    return result


def simulate(netlist, cells, compiled, seed):
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
    ones = ~zeros
    values = {}
    for net, (instance, pin) in netlist.driver.items():
        if instance == "":
            values[net] = key_values(("port", pin), seed)
        else:
            master = netlist.masters[instance]
            cell_kind = kind(cells, master)
            if cell_kind == "box":
                values[net] = key_values((instance, pin), seed)
            elif cell_kind == "one":
                values[net] = ones
            elif cell_kind == "zero":
                values[net] = zeros

    # Logic in topological order
    pending = {}
    ready = []
    for instance, master in netlist.masters.items():
        if kind(cells, master) != "logic":
            continue
        inputs = [net for pin, net in netlist.pins[instance].items()
                  if netlist.directions[instance][pin] == "INPUT" and net != "-"]
        count = sum(1 for net in inputs if net not in values)
        pending[instance] = count
        if count == 0:
            ready.append(instance)
    waiting = defaultdict(list)
    for instance in pending:
        for pin, net in netlist.pins[instance].items():
            if netlist.directions[instance][pin] == "INPUT" and net != "-" and net not in values:
                waiting[net].append(instance)
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        master = netlist.masters[instance]
        pins = {}
        for pin, net in netlist.pins[instance].items():
            if netlist.directions[instance][pin] == "INPUT":
                pins[pin] = values.get(net, zeros) if net != "-" else zeros
        for pin, function in compiled[master].items():
            net = netlist.pins[instance].get(pin, "-")
            if net == "-":
                continue
            values[net] = function(pins, zeros, ones)
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    left = [instance for instance, count in pending.items() if count > 0]
    if left:
        fail(f"{len(left)} gates lie on a combinational loop or have undriven inputs, for example {left[:3]}")
    netlist.order = {instance: index for index, instance in enumerate(order)}
    return values


def propagate(netlist, compiled, values, overrides):
    """Values of the nets that change when the given nets take new values, in the fanout of those nets."""
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
    ones = ~zeros
    changed = dict(overrides)
    queue = []
    queued = set()
    for net in overrides:
        for instance, _ in netlist.loads.get(net, []):
            if instance in netlist.order and instance not in queued:
                queued.add(instance)
                heapq.heappush(queue, (netlist.order[instance], instance))
    while queue:
        _, instance = heapq.heappop(queue)
        pins = {}
        for pin, net in netlist.pins[instance].items():
            if netlist.directions[instance][pin] == "INPUT":
                pins[pin] = changed.get(net, values.get(net, zeros)) if net != "-" else zeros
        for pin, function in compiled[netlist.masters[instance]].items():
            net = netlist.pins[instance].get(pin, "-")
            if net == "-" or net in overrides:
                continue
            words = function(pins, zeros, ones)
            if numpy.array_equal(words, values.get(net, zeros)) and net not in changed:
                continue
            changed[net] = words
            for load, _ in netlist.loads.get(net, []):
                if load in netlist.order and load not in queued:
                    queued.add(load)
                    heapq.heappush(queue, (netlist.order[load], load))
    return changed


def clock_source(netlist, net):
    """The port or clock gate output that drives a clock net, through buffers."""
    while True:
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            fail(f"clock net {net} has no driver")
        if instance == "":
            return pin
        master = netlist.masters[instance]
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            inputs = [other for other_pin, other in netlist.pins[instance].items()
                      if netlist.directions[instance][other_pin] == "INPUT"]
            net = inputs[0]
            continue
        return f"{instance}/{pin}"


SUPPORT_LIMIT = 14          # most inputs of a cone that is proved equal by trying every input value


def support(netlist, cells, net, memo):
    """The registers, macros and ports that a net depends on, or None past SUPPORT_LIMIT."""
    if net in memo:
        return memo[net]
    memo[net] = None
    instance, pin = netlist.driver.get(net, (None, None))
    if instance is None:
        result = None
    elif instance == "":
        result = frozenset([("port", pin)])
    else:
        cell_kind = kind(cells, netlist.masters[instance])
        if cell_kind == "box":
            result = frozenset([(instance, pin)])
        elif cell_kind in ("one", "zero"):
            result = frozenset()
        else:
            result = frozenset()
            for input_pin, input_net in netlist.pins[instance].items():
                if netlist.directions[instance][input_pin] != "INPUT":
                    continue
                inner = support(netlist, cells, input_net, memo) if input_net != "-" else frozenset()
                if inner is None:
                    result = None
                    break
                result = result | inner
                if len(result) > SUPPORT_LIMIT:
                    result = None
                    break
    memo[net] = result
    return result


def full_support(netlist, cells, net, memo):
    """Every register, macro and port that a net depends on."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        instance, pin = netlist.driver.get(current, (None, None))
        if instance is None:
            memo[current] = frozenset()
            stack.pop()
            continue
        if instance == "":
            memo[current] = frozenset([("port", pin)])
            stack.pop()
            continue
        cell_kind = kind(cells, netlist.masters[instance])
        if cell_kind == "box":
            memo[current] = frozenset([(instance, pin)])
            stack.pop()
            continue
        inputs = [input_net for input_pin, input_net in netlist.pins[instance].items()
                  if netlist.directions[instance][input_pin] == "INPUT" and input_net != "-"]
        missing = [input_net for input_net in inputs if input_net not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = frozenset()
        for input_net in inputs:
            result = result | memo[input_net]
        memo[current] = result
        stack.pop()
    return memo[net]


def smt_expression(expression, pins):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    return render(parse_function(expression), lambda name: pins[name], lambda value: "true" if value else "false",
                  lambda inner: f"(not {inner})", lambda operation, left, right: f"({operation} {left} {right})")


class Prover:
    """Proves relations between nets of several netlists with z3, registers and ports shared by name."""

    def __init__(self, cells):
        self.cells = cells
        self.count = 0

    def term(self, netlist, tag, net, leaves, definitions, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            if instance == "":
                name = "p_" + re.sub(r"\W", "_", pin)
                leaves.add(name)
                memo[current] = name
                stack.pop()
                continue
            cell_kind = kind(self.cells, netlist.masters[instance])
            if cell_kind == "box":
                name = "r_" + re.sub(r"\W", "_", f"{instance}__{pin}")
                leaves.add(name)
                memo[current] = name
                stack.pop()
                continue
            if cell_kind in ("one", "zero"):
                memo[current] = "true" if cell_kind == "one" else "false"
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in netlist.pins[instance].items()
                      if netlist.directions[instance][input_pin] == "INPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            name = f"{tag}{len(memo)}"
            function = self.cells[netlist.masters[instance]]["functions"][pin]
            definitions.append(f"(define-fun {name} () Bool {smt_expression(function, {key: memo[value] for key, value in inputs.items()})})")
            memo[current] = name
            stack.pop()
        return memo[net]

    def holds(self, claim, nets):
        """True when z3 proves the claim, a format string over the nets' terms, for every input."""
        leaves = set()
        definitions = []
        terms = []
        for index, (netlist, net) in enumerate(nets):
            terms.append(self.term(netlist, f"n{index}_", net, leaves, definitions, {}))
        query = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + definitions
        query += [f"(assert (not {claim.format(*terms)}))", "(check-sat)"]
        self.count += 1
        try:
            result = subprocess.run(["z3", "-T:60", "-in"], input="\n".join(query), capture_output=True, text=True, timeout=90)
        except (OSError, subprocess.TimeoutExpired):
            return False
        return result.stdout.strip().startswith("unsat")


def exhaustive(netlist, cells, compiled, net, leaves):
    """The net's value for every combination of its support, leaves in the given order."""
    count = 1 << len(leaves)
    index = numpy.arange(max(count, 64), dtype=numpy.uint64)
    patterns = {}
    for position, leaf in enumerate(leaves):
        bits = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
        patterns[leaf] = numpy.packbits(bits, bitorder="little").view(numpy.uint64)
    words = len(patterns[leaves[0]]) if leaves else 1
    zeros = numpy.zeros(words, dtype=numpy.uint64)
    ones = ~zeros
    memo = {}

    def value(current):
        if current in memo:
            return memo[current]
        instance, pin = netlist.driver[current]
        if instance == "":
            result = patterns[("port", pin)]
        else:
            cell_kind = kind(cells, netlist.masters[instance])
            if cell_kind == "box":
                result = patterns[(instance, pin)]
            elif cell_kind == "one":
                result = ones
            elif cell_kind == "zero":
                result = zeros
            else:
                pins = {input_pin: value(input_net) if input_net != "-" else zeros
                        for input_pin, input_net in netlist.pins[instance].items()
                        if netlist.directions[instance][input_pin] == "INPUT"}
                result = compiled[netlist.masters[instance]][pin](pins, zeros, ones)
        memo[current] = result
        return result

    return value(net)


def box_inputs(netlist, cells):
    """Box inputs and output ports, the points at which two netlists are compared."""
    result = {}
    for instance, master in netlist.masters.items():
        if kind(cells, master) != "box":
            continue
        for pin, net in netlist.pins[instance].items():
            if netlist.directions[instance][pin] == "INPUT":
                result[(instance, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            result[("", port)] = net
    return result


def popcount(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="dump of the base's final database")
    parser.add_argument("--patched", required=True, help="dump of the resynthesized patched netlist")
    parser.add_argument("--marked-base", help="dump of the base RTL synthesized with the change points kept")
    parser.add_argument("--marked-patched", help="dump of the patched RTL synthesized with the change points kept")
    parser.add_argument("--points", help="file of the RTL signals that the change redefines")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--changes", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    netlists = [base, patched]
    marked_base = marked_patched = None
    if arguments.points:
        marked_base = Netlist(arguments.marked_base)
        marked_patched = Netlist(arguments.marked_patched)
        netlists += [marked_base, marked_patched]
    compiled = {}
    masters = set()
    for netlist in netlists:
        masters |= set(netlist.masters.values())
    # The cells that the edits add themselves
    masters |= {"AO22x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R"}
    for master in masters:
        if kind(cells, master) == "logic":
            try:
                compiled[master] = {pin: compile_function(function)
                                    for pin, function in cells[master]["functions"].items()}
            except ValueError as error:
                fail(f"{master}: cannot read function {error}")
    macros = sorted({master for master in masters if master not in cells and not master.startswith(("TIEHI", "TIELO"))})
    print(f"masters without Liberty, taken as boxes: {macros}")
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)

    def trusted(words):
        ones = popcount(words)
        return min(ones, WORDS * 64 - ones) >= TRUSTED_MINORITY

    def is_box(netlist, instance):
        return kind(cells, netlist.masters[instance]) == "box"

    # REGISTER CORRESPONDENCE
    # Synthesis can name a register bit differently in two runs, and can give one register's name to
    # another (the words of an array of registers). A register that only one netlist has, or whose
    # namesake in the base differs from it in both next state and fanout, is renamed after the base's
    # register with the same next-state signature. Where the change alters that next state, it is renamed
    # after the base's register whose outputs reach the same register and port inputs, when exactly one
    # register on each side reaches that set. A namesake in the way is moved aside and matched in turn.
    def fanout_boxes(netlist, instance):
        outputs = [net for pin, net in netlist.pins[instance].items()
                   if netlist.directions[instance][pin] == "OUTPUT" and net != "-"]
        seen = set(outputs)
        stack = list(outputs)
        reached = set()
        while stack:
            net = stack.pop()
            for load, pin in netlist.loads.get(net, []):
                load_kind = kind(cells, netlist.masters[load])
                if load_kind == "box":
                    if pin not in ("SI", "SE"):
                        reached.add((load, pin))
                elif load_kind == "logic":
                    for output_pin, output_net in netlist.pins[load].items():
                        if netlist.directions[load][output_pin] == "OUTPUT" and output_net != "-" and output_net not in seen:
                            seen.add(output_net)
                            stack.append(output_net)
        for port, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT" and net in seen and not port.startswith("scan_out"):
                reached.add(("", port))
        return frozenset(reached)

    def unique_by_fanout(netlist, instances):
        groups = defaultdict(list)
        for instance in instances:
            reached = fanout_boxes(netlist, instance)
            if reached:
                groups[reached].append(instance)
        return {reached: members[0] for reached, members in groups.items() if len(members) == 1}

    def next_state(netlist, values, instance):
        words = values.get(netlist.pins[instance].get("D", "-"))
        return words.tobytes() if words is not None and trusted(words) else None

    def align(netlist):
        for _ in range(6):
            values = simulate(netlist, cells, compiled, 1)
            base_only = [instance for instance in base.masters if is_box(base, instance) and instance not in netlist.masters]
            other_only = [instance for instance in netlist.masters if is_box(netlist, instance) and instance not in base.masters]
            misnamed = []
            for instance in netlist.masters:
                if not is_box(netlist, instance) or instance not in base.masters:
                    continue
                base_state = next_state(base, base_values, instance)
                state = next_state(netlist, values, instance)
                if base_state is None or state is None or base_state == state:
                    continue
                if fanout_boxes(base, instance) != fanout_boxes(netlist, instance):
                    misnamed.append(instance)
            base_pool = base_only + misnamed
            other_pool = other_only + misnamed

            by_next_state = defaultdict(list)
            for instance in base_pool:
                state = next_state(base, base_values, instance)
                if state is not None:
                    by_next_state[state].append(instance)
            renames = {}
            for instance in other_pool:
                state = next_state(netlist, values, instance)
                if state is None:
                    continue
                matches = [other for other in by_next_state.get(state, []) if other not in renames.values()]
                if matches and matches[0] != instance:
                    renames[instance] = matches[0]
            kind_of_match = "next state"
            if not renames:
                base_by_fanout = unique_by_fanout(base, base_pool)
                for reached, instance in unique_by_fanout(netlist, other_pool).items():
                    if reached in base_by_fanout and base_by_fanout[reached] != instance:
                        renames[instance] = base_by_fanout[reached]
                kind_of_match = "fanout"
            if not renames:
                return values
            for target in list(renames.values()):
                if target in netlist.masters and target not in renames:
                    renames[target] = f"{target}__unaligned"
            netlist.rename(renames)
            print(f"registers renamed after the base by {kind_of_match}: {len(renames)}")
        return simulate(netlist, cells, compiled, 1)

    # Two rounds: where the change shows in few random patterns, the second round spends half of the
    # patterns near those
    global FOCUS
    for round_number in (1, 2):
        base_values = simulate(base, cells, compiled, 1)
        patched_values = align(patched)
        if arguments.points:
            marked_base_values = align(marked_base)
            marked_patched_values = align(marked_patched)
        if round_number == 2:
            break
        shown = numpy.zeros(WORDS, dtype=numpy.uint64)
        base_inputs = box_inputs(base, cells)
        for endpoint, net in box_inputs(patched, cells).items():
            base_net = base_inputs.get(endpoint)
            if base_net and base_net != "-" and net != "-":
                if base_net in base_values and net in patched_values:
                    shown |= base_values[base_net] ^ patched_values[net]
        indices = numpy.flatnonzero(numpy.unpackbits(shown.view(numpy.uint8), bitorder="little"))
        print(f"round 1: the change shows in {len(indices)} of {WORDS * 64} patterns")
        if len(indices) == 0 or len(indices) >= WORDS * 64 // 8:
            break
        FOCUS = numpy.random.default_rng(7).choice(indices, size=WORDS * 32, replace=True)

    # CHANGED ENDPOINTS
    # Box inputs and output ports that both netlists have, with a different value in some pattern. Scan pins
    # are not compared, and the inputs of boxes that only the patched netlist has are made new.
    def endpoints(netlist):
        return box_inputs(netlist, cells)

    base_endpoints = endpoints(base)
    patched_endpoints = endpoints(patched)
    new_boxes = sorted({instance for instance in patched.masters
                        if is_box(patched, instance) and instance not in base.masters})
    removed_boxes = sorted({instance for instance in base.masters
                            if is_box(base, instance) and instance not in patched.masters})
    if removed_boxes:
        fail(f"the change removes registers or macros, which this script does not handle: {removed_boxes[:5]}")
    compared = []
    for endpoint, net in sorted(patched_endpoints.items()):
        instance, pin = endpoint
        if instance in new_boxes:
            continue
        if endpoint not in base_endpoints:
            fail(f"{instance}/{pin} of the patched netlist has no counterpart in the base")
        if (net == "-") != (base_endpoints[endpoint] == "-"):
            fail(f"{instance}/{pin} is connected in one netlist only")
        if net != "-":
            compared.append(endpoint)

    def wrong(changes, endpoint):
        base_net = base_endpoints[endpoint]
        return changes.get(base_net, base_values.get(base_net, zeros)) ^ patched_values.get(patched_endpoints[endpoint], zeros)

    def mismatches(changes):
        return sum(popcount(wrong(changes, endpoint)) for endpoint in compared)

    def differing(changes):
        return [endpoint for endpoint in compared if wrong(changes, endpoint).any()]

    def worsens(before, after):
        """True when some endpoint is wrong in a pattern in which it was right before."""
        for endpoint in compared:
            if base_endpoints[endpoint] in after and (wrong(after, endpoint) & ~wrong(before, endpoint)).any():
                return True
        return False

    # An endpoint can change only in rare cases, as a read of one register address does, so an endpoint
    # whose registers and ports differ between the two netlists counts as changed too
    support_memo = {"base": {}, "patched": {}}
    changed_before = differing({})
    suspects = [endpoint for endpoint in compared if endpoint not in changed_before
                and full_support(base, cells, base_endpoints[endpoint], support_memo["base"])
                != full_support(patched, cells, patched_endpoints[endpoint], support_memo["patched"])]
    early_prover = Prover(cells)

    def unchanged(endpoint):
        return endpoint, early_prover.holds("(= {0} {1})", [(base, base_endpoints[endpoint]), (patched, patched_endpoints[endpoint])])

    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "4"))) as pool:
        changed_before += [endpoint for endpoint, same in pool.map(unchanged, suspects) if not same]
    print(f"endpoints that read other registers or ports: {len(suspects)}, of them changed: "
          f"{len(changed_before) - len(differing({}))}")
    active = numpy.zeros(WORDS, dtype=numpy.uint64)
    for endpoint in changed_before:
        active |= wrong({}, endpoint)
    quiet = ~active
    print(f"endpoints changed: {len(changed_before)}; patterns where the change shows: {popcount(active)} of {WORDS * 64}")

    substitutions = {}      # base net -> (source netlist, source net, inverted)
    changes = {}
    remaining = mismatches(changes)

    def override_values():
        sources = {"patched": patched_values, "marked": marked_patched_values if arguments.points else None}
        result = {}
        for other, (source, net, inverted) in substitutions.items():
            if source == "select":
                words = sources["marked"][net[5]]
            elif source == "gate":
                words = sources["marked"][net[3]]
            else:
                words = sources[source][net]
            result[other] = ~words if inverted else words
        return result

    new_box_outputs = []
    if arguments.points:
        for instance in sorted(marked_patched.masters):
            if is_box(marked_patched, instance) and instance not in base.masters:
                new_box_outputs += [net for pin, net in marked_patched.pins[instance].items()
                                    if marked_patched.directions[instance][pin] == "OUTPUT" and net != "-"]

    # LOGIC DEPTH OF COPIES
    # The cells that a copy of a marked net would add on its longest path: nets that the base has by
    # signature, and buffers, add none
    copy_depth = {}
    if arguments.points:
        base_signature_set = {words.tobytes() for words in base_values.values() if trusted(words)}
        for net in sorted(marked_patched_values, key=lambda item: marked_patched.order.get(marked_patched.driver.get(item, ("", ""))[0], -1)):
            instance, _ = marked_patched.driver.get(net, ("", None))
            words = marked_patched_values[net]
            if not instance or kind(cells, marked_patched.masters[instance]) != "logic" or words.tobytes() in base_signature_set:
                copy_depth[net] = 0
                continue
            inputs = [copy_depth.get(input_net, 0) for input_pin, input_net in marked_patched.pins[instance].items()
                      if marked_patched.directions[instance][input_pin] == "INPUT"]
            step = 0 if marked_patched.masters[instance].startswith("BUF") else 1
            copy_depth[net] = max(inputs, default=0) + step

    # A point whose new function lies inside or around its old one is an AND or an OR of the old net with
    # a second term. The term is a base net outside the old net's fanout, or the marked net of least
    # depth that comes before the point in the marked netlist.
    after_roots = set()
    prover = Prover(cells)

    def fanout_of(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, _ in base.loads.get(current, []):
                if kind(cells, base.masters[instance]) != "logic":
                    continue
                for pin, output in base.pins[instance].items():
                    if base.directions[instance][pin] == "OUTPUT" and output != "-" and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return seen

    def gate_form(root, root_words, target, point_net):
        if not (target & ~root_words).any():
            operation, mask = "and", root_words
        elif not (root_words & ~target).any():
            operation, mask = "or", ~root_words
        else:
            return None
        wanted = (target & mask).tobytes()
        if not trusted(target & mask) and not trusted(target):
            return None
        for net, words in base_values.items():
            if net in after_roots or base.driver.get(net, ("", None))[0] == "":
                continue
            if (words & mask).tobytes() == wanted:
                return (operation, "base", net, point_net)
        limit = marked_patched.order.get(marked_patched.driver[point_net][0], -1)
        best = None
        for net, words in marked_patched_values.items():
            instance = marked_patched.driver.get(net, ("", None))[0]
            if not instance or marked_patched.order.get(instance, 1 << 30) >= limit:
                continue
            if (words & mask).tobytes() == wanted and (best is None or copy_depth.get(net, 0) < copy_depth.get(best, 0)):
                best = net
        if best is None or copy_depth.get(best, 0) >= copy_depth.get(point_net, 0):
            return None
        return (operation, "marked", best, point_net)

    # A point that keeps its old function wherever one new register output is 0 takes a select in front of
    # the old net, whatever logic synthesis merged the select into. The value where it is 1 comes from a
    # new register, a base net or the shallowest marked net, as for the AND and OR forms.
    def term_candidates(mask, wanted, point_net):
        """Nets equal to the wanted value wherever the mask is 1: new register outputs, base nets before the
        points, then marked nets shallower than the point, best first."""
        found = []
        for net in new_box_outputs:
            for inverted in (False, True):
                words = marked_patched_values[net]
                words = ~words if inverted else words
                if (words & mask).tobytes() == wanted:
                    found.append(("marked", net, inverted))
        for net, words in base_values.items():
            if net in after_roots or base.driver.get(net, ("", None))[0] == "":
                continue
            if (words & mask).tobytes() == wanted:
                found.append(("base", net, False))
        limit = marked_patched.order.get(marked_patched.driver[point_net][0], -1)
        marked = []
        for net, words in marked_patched_values.items():
            instance = marked_patched.driver.get(net, ("", None))[0]
            if not instance or marked_patched.order.get(instance, 1 << 30) >= limit:
                continue
            if (words & mask).tobytes() == wanted and copy_depth.get(net, 0) < copy_depth.get(point_net, 0):
                marked.append(net)
        marked.sort(key=lambda net: copy_depth.get(net, 0))
        found += [("marked", net, False) for net in marked]
        return found[:6]

    def as_term(kind_name, net, inverted):
        netlist = base if kind_name == "base" else marked_patched
        return (netlist, net), ("(not {%d})" if inverted else "{%d}")

    # Every form below is proved with z3 before it is used, since signatures only sample the inputs
    def select_form(root, root_words, target, point_net, inverted_point):
        point = "(not {1})" if inverted_point else "{1}"
        for select_net in new_box_outputs:
            for select_inverted in (False, True):
                chosen = marked_patched_values[select_net]
                chosen = ~chosen if select_inverted else chosen
                if ((target ^ root_words) & ~chosen).any() or not trusted(chosen):
                    continue
                select = "(not {2})" if select_inverted else "{2}"
                if not prover.holds(f"(or {select} (= {{0}} {point}))",
                                    [(base, root), (marked_patched, point_net), (marked_patched, select_net)]):
                    continue
                for term in term_candidates(chosen, (target & chosen).tobytes(), point_net):
                    net_term, term_format = as_term(*term)
                    claim = f"(or (not {select}) (= {term_format % 3} {point}))"
                    if prover.holds(claim, [(base, root), (marked_patched, point_net), (marked_patched, select_net), net_term]):
                        return (select_net, select_inverted, *term, point_net)
        return None

    def gate_form(root, root_words, target, point_net, inverted_point):
        if not (target & ~root_words).any():
            operation, mask = "and", root_words
        elif not (root_words & ~target).any():
            operation, mask = "or", ~root_words
        else:
            return None
        if not trusted(target & mask) and not trusted(target):
            return None
        point = "(not {1})" if inverted_point else "{1}"
        for term in term_candidates(mask, (target & mask).tobytes(), point_net):
            if term[2]:
                continue
            net_term, term_format = as_term(*term)
            claim = f"(= ({operation} {{0}} {term_format % 2}) {point})"
            if prover.holds(claim, [(base, root), (marked_patched, point_net), net_term]):
                return (operation, term[0], term[1], point_net)
        return None

    # CHANGE POINTS
    # Each signal that the change redefines is found in the base by the signature of its old function, in
    # either polarity. Where a buffer tree carries it, only the root takes the new function.
    points_found = []
    points_missing = []
    if arguments.points:
        prefixes = []
        for line in open(arguments.points):
            fields = line.split()
            if len(fields) == 2 and not fields[0].startswith("#"):
                prefixes.append(fields[1])
        by_value = defaultdict(list)
        for net, words in base_values.items():
            if trusted(words) and net not in base.ports:
                by_value[words.tobytes()].append(net)

        def plain(name):
            return name.replace("\\", "")

        # Roots of every point first, so that no term of a point is taken from after any root
        point_roots = []
        marked_support = {}
        base_support = {}
        for prefix in prefixes:
            bits = sorted(net for net in marked_base.driver if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", plain(net)))
            if not bits:
                fail(f"change point {prefix} has no net in the marked base netlist")
            for net in bits:
                if net not in marked_patched.driver:
                    fail(f"change point {plain(net)} has no net in the marked patched netlist")
                old = marked_base_values[net]
                new = marked_patched_values[net]
                if numpy.array_equal(old, new):
                    continue
                found = False
                for inverted, words in ((False, old), (True, ~old)):
                    nets = by_value.get(words.tobytes(), []) if trusted(words) else []
                    roots = [other for other in nets
                             if not any(input_net in nets for input_pin, input_net in base.pins.get(base.driver[other][0], {}).items()
                                        if base.directions[base.driver[other][0]][input_pin] == "INPUT")]
                    # A base net can share a signature with the point and still differ in rare cases, so
                    # it must also read exactly the point's registers and ports
                    wanted_support = full_support(marked_base, cells, net, marked_support)
                    roots = [other for other in roots if full_support(base, cells, other, base_support) == wanted_support]
                    claim = "(= {0} (not {1}))" if inverted else "(= {0} {1})"
                    roots = [other for other in roots if prover.holds(claim, [(base, other), (marked_base, net)])]
                    if os.environ.get("ECO_CONES_DEBUG"):
                        print(f"debug point {plain(net)} inverted {inverted}: roots {roots}")
                    for other in roots:
                        found = True
                        point_roots.append((other, words, ~new if inverted else new, net, inverted))
                (points_found if found else points_missing).append(plain(net))
        after_roots.update(other for other, *_ in point_roots)
        for other, *_ in point_roots:
            after_roots.update(fanout_of(other))
        for other, words, target, net, inverted in point_roots:
            select = select_form(other, words, target, net, inverted)
            if select:
                substitutions[other] = ("select", select, inverted)
                continue
            gate = gate_form(other, words, target, net, inverted)
            substitutions[other] = ("gate", gate, inverted) if gate else ("marked", net, inverted)
        if substitutions:
            changes = propagate(base, compiled, base_values, override_values())
            remaining = mismatches(changes)
        print(f"change points found {len(points_found)}, missing {len(points_missing)}; mismatching bits left {remaining}")
        if os.environ.get("ECO_CONES_DEBUG"):
            for instance, pin in differing(changes):
                print(f"debug left {instance}/{pin} {popcount(wrong(changes, (instance, pin)))}")

    # RECTIFICATION BY NEW NETS
    # What the points leave is moved onto base nets where it can be: a base net that equals a new patched net
    # wherever the change does not show takes that net's function. A substitution is kept only when it
    # brings the base closer to the patched netlist and makes no endpoint wrong where it was right.
    # With change points, the marked patched netlist is the source, since its logic after the points reads
    # the points' nets, which the substitutions already provide.
    if arguments.points:
        source_name, source_netlist, source_values = "marked", marked_patched, marked_patched_values
    else:
        source_name, source_netlist, source_values = "patched", patched, patched_values
    source_endpoints = endpoints(source_netlist)
    for endpoint in compared:
        if endpoint not in source_endpoints:
            fail(f"{endpoint[0]}/{endpoint[1]} is missing from the {source_name} netlist")
    base_signatures = {words.tobytes() for words in base_values.values()}
    cone = set()
    stack = [source_endpoints[endpoint] for endpoint in differing(changes)]
    while stack:
        net = stack.pop()
        if net in cone or net == "-":
            continue
        cone.add(net)
        instance, _ = source_netlist.driver.get(net, ("", None))
        if instance and kind(cells, source_netlist.masters[instance]) == "logic":
            stack += [input_net for input_pin, input_net in source_netlist.pins[instance].items()
                      if source_netlist.directions[instance][input_pin] == "INPUT"]
    new_nets = [net for net in cone if net in source_values and source_values[net].tobytes() not in base_signatures]
    new_nets.sort(key=lambda net: source_netlist.order.get(source_netlist.driver[net][0], -1) if net in source_netlist.driver else -1)
    by_quiet = defaultdict(list)
    for net, words in base_values.items():
        masked = words & quiet
        if trusted(masked) and net not in base.ports:
            by_quiet[masked.tobytes()].append(net)
    tried = 0
    kept = 0
    for net in new_nets:
        if remaining == 0:
            break
        words = source_values[net]
        partners = [other for other in by_quiet.get((words & quiet).tobytes(), [])
                    if other not in substitutions and base.driver.get(other, ("", None))[0] != ""
                    and not numpy.array_equal(base_values[other], words)]
        # Only the roots take the new function, and the buffers after a root pass it on, so that the new
        # driver does not collect the loads of a whole buffer tree
        partner_set = set(partners)
        partners = [other for other in partners
                    if not any(input_net in partner_set for input_pin, input_net in base.pins[base.driver[other][0]].items()
                               if base.directions[base.driver[other][0]][input_pin] == "INPUT")]
        if not partners:
            continue
        tried += 1
        previous = dict(substitutions)
        for other in partners:
            substitutions[other] = (source_name, net, False)
        trial = propagate(base, compiled, base_values, override_values())
        score = mismatches(trial)
        if score < remaining and not worsens(changes, trial):
            changes = trial
            remaining = score
            kept += len(partners)
        else:
            substitutions = previous
    print(f"substitutions by new nets tried {tried}, kept {kept}; mismatching bits left {remaining}")
    final_values = dict(base_values)
    final_values.update(changes)
    changed_after = differing(changes)
    # A change that no pattern showed is carried by the substitutions only where the endpoint lies after
    # one of them; any other gets its cone copied. The proof after the edits settles both.
    rare = [endpoint for endpoint in changed_before if endpoint not in changed_after and not wrong({}, endpoint).any()
            and base_endpoints[endpoint] not in after_roots and base_endpoints[endpoint] not in changes]
    changed_after += rare

    # CONE COPY
    # A source net whose signature some base net has after the substitutions is taken from the base. A base
    # net after a substitution may serve only a source net that comes later than every substitution ahead
    # of it, so that no copy reads its own output. Any other net is made by a copy of its source gate. Box
    # outputs and input ports are found by name.
    sources = {"patched": (patched, patched_values)}
    if arguments.points:
        sources["marked"] = (marked_patched, marked_patched_values)
    order_of = {}
    for source, (netlist, values) in sources.items():
        for net in values:
            if net in netlist.driver:
                order_of[(source, net)] = netlist.order.get(netlist.driver[net][0], -1)
    def point_of(source, net):
        """The marked or patched net whose function a substitution brings in."""
        if source == "select":
            return ("marked", net[5])
        if source == "gate":
            return ("marked", net[3])
        return (source, net)

    latest = {other: order_of.get(point_of(source, net), -1) for other, (source, net, _) in substitutions.items()}
    for instance in sorted(base.order, key=base.order.get):
        inputs = [latest[net] for pin, net in base.pins[instance].items()
                  if base.directions[instance][pin] == "INPUT" and net in latest]
        if not inputs:
            continue
        for pin, net in base.pins[instance].items():
            if base.directions[instance][pin] == "OUTPUT" and net != "-" and net not in substitutions:
                latest[net] = max(inputs)
    # A substituted net keeps its driver and hands only its loads over, so where its driver's inputs are
    # unchanged it still carries the old function and can serve a copy, the new function of a point in
    # particular
    by_signature = defaultdict(list)
    for net, words in final_values.items():
        if net in substitutions:
            driver = base.driver.get(net, ("", None))[0]
            inputs = [input_net for input_pin, input_net in base.pins.get(driver, {}).items()
                      if base.directions[driver][input_pin] == "INPUT"]
            if not driver or any(input_net in changes for input_net in inputs):
                continue
            words = base_values[net]
            latest[net] = -1
        if trusted(words):
            by_signature[words.tobytes()].append(net)

    # A rare signature, such as one decode of a register index, says little, so such a net is reused only
    # where a base net outside the change has the same small support and equals it for every input value
    by_rare = defaultdict(list)
    for net, words in base_values.items():
        if not trusted(words) and net not in changes and base.driver.get(net, ("", None))[0] != "":
            by_rare[words.tobytes()].append(net)
    support_memo = {"base": {}, "patched": {}, "marked": {}}
    proofs = 0

    def proved_equal(source, net, words):
        nonlocal proofs
        netlist = sources[source][0]
        leaves = support(netlist, cells, net, support_memo[source])
        if not leaves:
            return []
        for other in by_rare.get(words.tobytes(), [])[:20]:
            if support(base, cells, other, support_memo["base"]) != leaves:
                continue
            order = sorted(leaves)
            if numpy.array_equal(exhaustive(netlist, cells, compiled, net, order),
                                 exhaustive(base, cells, compiled, other, order)):
                proofs += 1
                return [other]
        return []

    commands = []
    made = {}
    copied = []
    reused = 0
    reuse_support = {"patched": {}, "marked": {}, "final": {}}
    final_netlist = base

    def new_net():
        name = f"{arguments.prefix}net_{len(made) + len(commands)}"
        commands.append(f"eco_net {{{name}}}")
        return name

    # An input port's net feeds only its input buffer in the base, so new cells read the buffer's output.
    # An input that the base leaves unread has no buffer, and gets a new one like the base's.
    port_buffers = {}

    def port_net(port):
        net = base.ports[port][1]
        loads = base.loads.get(net, [])
        buffers = [instance for instance, _ in loads if base.masters[instance].startswith("BUF")]
        if buffers and len(buffers) == len(loads):
            return base.pins[buffers[0]]["Y"]
        if loads:
            return net
        if port not in port_buffers:
            gate = f"{arguments.prefix}input_{re.sub(r'[^A-Za-z0-9]+', '_', port).strip('_')}"
            port_buffers[port] = new_net()
            commands.append(f"eco_cell {{{gate}}} BUFx2_ASAP7_75t_R")
            commands.append(f"eco_connect {{{gate}}} A {{{net}}}")
            commands.append(f"eco_connect {{{gate}}} Y {{{port_buffers[port]}}}")
            copied.append(gate)
        return port_buffers[port]

    def base_net_of(source, net):
        nonlocal reused
        if (source, net) in made:
            return made[(source, net)]
        netlist, values = sources[source]
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            fail(f"{source} net {net} has no driver")
        if instance == "":
            result = port_net(pin)
        elif is_box(netlist, instance) and instance in base.masters:
            result = base.pins[instance].get(pin, "-")
            if result == "-":
                fail(f"base {instance}/{pin} drives no net")
        elif is_box(netlist, instance):
            fail(f"{source} register {instance} is neither in the base nor new")
        elif netlist.masters[instance].startswith("BUF"):
            result = base_net_of(source, netlist.pins[instance]["A"])
        else:
            words = values[net]
            candidates = by_signature.get(words.tobytes(), []) if trusted(words) else []
            candidates = [other for other in candidates if latest.get(other, -1) < order_of.get((source, net), -1)]
            if candidates:
                # As for the points, a shared signature counts only with the same registers and ports read
                wanted_support = full_support(netlist, cells, net, reuse_support[source])
                candidates = [other for other in candidates
                              if full_support(final_netlist, cells, other, reuse_support["final"]) == wanted_support]
            if not candidates and not trusted(words):
                candidates = proved_equal(source, net, words)
            if candidates:
                reused += 1
                result = candidates[0]
            else:
                result = new_net()
                made[(source, net)] = result
                gate = f"{arguments.prefix}{source[0]}{instance.lstrip('_')}"
                copied.append(gate)
                commands.append(f"eco_cell {{{gate}}} {netlist.masters[instance]}")
                commands.append(f"eco_connect {{{gate}}} {pin} {{{result}}}")
                for input_pin, input_net in netlist.pins[instance].items():
                    if netlist.directions[instance][input_pin] != "INPUT":
                        continue
                    if input_net == "-":
                        fail(f"{source} gate {instance}/{input_pin} is unconnected")
                    commands.append(f"eco_connect {{{gate}}} {input_pin} {{{base_net_of(source, input_net)}}}")
                return result
        made[(source, net)] = result
        return result

    for instance in new_boxes:
        commands.append(f"eco_box {{{instance}}} {patched.masters[instance]}")
        for pin, net in patched.pins[instance].items():
            if patched.directions[instance][pin] == "OUTPUT" and net != "-":
                name = new_net()
                made[("patched", net)] = name
                commands.append(f"eco_connect {{{instance}}} {pin} {{{name}}}")
                if arguments.points:
                    for other_net, (other_instance, other_pin) in marked_patched.driver.items():
                        if other_instance == instance and other_pin == pin:
                            made[("marked", other_net)] = name
    inverted_nets = {}

    def inverse(net):
        if net not in inverted_nets:
            gate = f"{arguments.prefix}inverter_{len(inverted_nets) + 1}"
            inverted_nets[net] = new_net()
            commands.append(f"eco_cell {{{gate}}} INVx1_ASAP7_75t_R")
            commands.append(f"eco_connect {{{gate}}} A {{{net}}}")
            commands.append(f"eco_connect {{{gate}}} Y {{{inverted_nets[net]}}}")
            copied.append(gate)
        return inverted_nets[net]

    # The loads of a root that lie before another root keep the old function, so that a chain of points
    # (one slot's choice feeding the next slot's) keeps its old depth, and each root's select or gate
    # reads the old function it was proved against
    before_roots = set()
    for root in substitutions:
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            instance = base.driver.get(net, ("", None))[0]
            if not instance or instance in seen or kind(cells, base.masters[instance]) != "logic":
                continue
            seen.add(instance)
            if net != root:
                before_roots.add(instance)
            stack += [input_net for input_pin, input_net in base.pins[instance].items()
                      if base.directions[instance][input_pin] == "INPUT" and input_net != "-"]
        driver = base.driver.get(root, ("", None))[0]
        if driver:
            before_roots.add(driver)

    # Only a load whose every path ends in a root may keep the old function
    pure = set()
    for instance in sorted(before_roots, key=lambda name: -base.order.get(name, 0)):
        outputs = [net for pin, net in base.pins[instance].items() if base.directions[instance][pin] == "OUTPUT" and net != "-"]
        if all(net in substitutions or (base.loads.get(net) and all(load in pure for load, _ in base.loads[net])
                                         and not any(port_net == net for _, port_net in base.ports.values()))
               for net in outputs):
            pure.add(instance)

    def move_loads(old_net, new_net_name):
        for instance, pin in sorted(base.loads.get(old_net, [])):
            if instance in pure:
                continue
            commands.append(f"eco_move_load {{{instance}}} {pin} {{{new_net_name}}}")
        for port, (direction, net) in base.ports.items():
            if net == old_net and direction == "OUTPUT":
                commands.append(f"eco_port {{{port}}} {{{new_net_name}}}")

    selects = 0
    for other, (source, net, inverted) in sorted(substitutions.items()):
        before = len(copied)
        if source == "select":
            select_net, select_inverted, then_source, then_net, then_inverted, _ = net
            chosen = base_net_of("marked", select_net)
            value = then_net if then_source == "base" else base_net_of("marked", then_net)
            if select_inverted:
                chosen = inverse(chosen)
            if then_inverted:
                value = inverse(value)
            selects += 1
            gate = f"{arguments.prefix}select_{selects}"
            output = new_net()
            commands.append(f"eco_cell {{{gate}}} AO22x2_ASAP7_75t_R")
            commands.append(f"eco_connect {{{gate}}} A1 {{{chosen}}}")
            commands.append(f"eco_connect {{{gate}}} A2 {{{value}}}")
            commands.append(f"eco_connect {{{gate}}} B1 {{{inverse(chosen)}}}")
            commands.append(f"eco_connect {{{gate}}} B2 {{{other}}}")
            commands.append(f"eco_connect {{{gate}}} Y {{{output}}}")
            copied.append(gate)
            move_loads(other, output)
            continue
        if source == "gate":
            operation, term_source, term_net, _ = net
            term = term_net if term_source == "base" else base_net_of(term_source, term_net)
            selects += 1
            gate = f"{arguments.prefix}{operation}_{selects}"
            output = new_net()
            commands.append(f"eco_cell {{{gate}}} {'AND2x2_ASAP7_75t_R' if operation == 'and' else 'OR2x2_ASAP7_75t_R'}")
            commands.append(f"eco_connect {{{gate}}} A {{{other}}}")
            commands.append(f"eco_connect {{{gate}}} B {{{term}}}")
            commands.append(f"eco_connect {{{gate}}} Y {{{output}}}")
            copied.append(gate)
            move_loads(other, output)
            if os.environ.get("ECO_CONES_DEBUG"):
                print(f"debug cone {other} <- {operation} {term_source} {term_net}: {len(copied) - before} gates")
            continue
        target = base_net_of(source, net)
        if os.environ.get("ECO_CONES_DEBUG"):
            print(f"debug cone {other} <- {source} {net} inverted {inverted}: {len(copied) - before} gates")
        if inverted:
            target = inverse(target)
        move_loads(other, target)
    for instance in new_boxes:
        for pin, net in patched.pins[instance].items():
            if patched.directions[instance][pin] != "INPUT" or net == "-":
                continue
            if pin == "CLK":
                commands.append(f"eco_clock {{{instance}}} {{{clock_source(patched, net)}}}")
            else:
                commands.append(f"eco_endpoint {{{instance}}} {pin} {{{base_net_of(source_name, source_netlist.pins[instance][pin])}}}")
    for instance, pin in changed_after:
        target = base_net_of(source_name, source_endpoints[(instance, pin)])
        if instance == "":
            commands.append(f"eco_port {{{pin}}} {{{target}}}")
        else:
            commands.append(f"eco_endpoint {{{instance}}} {pin} {{{target}}}")

    # CHECK OF THE EDITS
    # The edits are applied to a copy of the base's netlist, which must then match the patched netlist at
    # every compared point, with no loop
    edited = Netlist.__new__(Netlist)
    edited.masters = dict(base.masters)
    edited.places = dict(base.places)
    edited.status = dict(base.status)
    edited.pins = defaultdict(dict, {instance: dict(pins) for instance, pins in base.pins.items()})
    edited.directions = defaultdict(dict, {instance: dict(pins) for instance, pins in base.directions.items()})
    edited.ports = dict(base.ports)
    new_instances = set()
    box_scan = {}
    for command in commands:
        words = re.findall(r"\{([^}]*)\}|(\S+)", command)
        fields = [braced or plain_word for braced, plain_word in words]
        verb = fields[0]
        if verb == "eco_cell":
            name, master = fields[1], fields[2]
            edited.masters[name] = master
            new_instances.add(name)
            library_cell = cells[master]
            edited.pins[name] = {}
            edited.directions[name] = {pin: "OUTPUT" for pin in library_cell["functions"]}
        elif verb == "eco_box":
            name, master = fields[1], fields[2]
            edited.masters[name] = master
            new_instances.add(name)
            edited.pins[name] = {}
            edited.directions[name] = dict(patched.directions[name])
        elif verb == "eco_connect":
            instance, pin, net = fields[1], fields[2], fields[3]
            edited.pins[instance][pin] = net
            if pin not in edited.directions[instance]:
                edited.directions[instance][pin] = "INPUT"
        elif verb == "eco_move_loads":
            old_net, new_net_name = fields[1], fields[2]
            for instance, pins in edited.pins.items():
                if instance in new_instances:
                    continue
                for pin, net in pins.items():
                    if net == old_net and edited.directions[instance][pin] == "INPUT":
                        pins[pin] = new_net_name
            for port, (direction, net) in edited.ports.items():
                if net == old_net and direction == "OUTPUT":
                    edited.ports[port] = (direction, new_net_name)
        elif verb == "eco_move_load":
            instance, pin, net = fields[1], fields[2], fields[3]
            edited.pins[instance][pin] = net
        elif verb == "eco_endpoint":
            instance, pin, net = fields[1], fields[2], fields[3]
            edited.pins[instance][pin] = net
        elif verb == "eco_port":
            port, net = fields[1], fields[2]
            edited.ports[port] = (edited.ports[port][0], net)
        elif verb in ("eco_net", "eco_clock"):
            pass
        else:
            fail(f"check of the edits: unknown edit {verb}")
    edited.connect()
    edited_values = simulate(edited, cells, compiled, 1)
    edited_inputs = box_inputs(edited, cells)
    wrong_points = []
    for endpoint, net in patched_endpoints.items():
        if endpoint[1] == "CLK" or endpoint not in edited_inputs:
            continue
        if not numpy.array_equal(edited_values.get(edited_inputs[endpoint], zeros), patched_values.get(net, zeros)):
            wrong_points.append(endpoint)
    if wrong_points:
        fail(f"the edited base differs from the patched netlist at {len(wrong_points)} points, for example "
             + ", ".join(f"{instance}/{pin}" for instance, pin in wrong_points[:5]))
    print(f"edits checked: the edited base matches the patched netlist at {len(patched_endpoints)} points")

    # Every endpoint whose cone holds a new cell or a moved load is then proved with z3
    touched_nets = set()
    for instance in new_instances:
        touched_nets.update(net for pin, net in edited.pins[instance].items()
                            if edited.directions[instance][pin] == "OUTPUT" and net != "-")
    stack = list(touched_nets)
    while stack:
        net = stack.pop()
        for instance, _ in edited.loads.get(net, []):
            if kind(cells, edited.masters[instance]) != "logic":
                continue
            for pin, output in edited.pins[instance].items():
                if edited.directions[instance][pin] == "OUTPUT" and output != "-" and output not in touched_nets:
                    touched_nets.add(output)
                    stack.append(output)
    to_prove = [endpoint for endpoint, net in edited_inputs.items()
                if endpoint[1] != "CLK" and net in touched_nets and endpoint in patched_endpoints]
    to_prove += [endpoint for endpoint in changed_before if endpoint not in to_prove]

    def prove(endpoint):
        return endpoint, prover.holds("(= {0} {1})", [(edited, edited_inputs[endpoint]), (patched, patched_endpoints[endpoint])])

    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "4"))) as pool:
        unproved = [endpoint for endpoint, proved in pool.map(prove, to_prove) if not proved]
    if unproved:
        fail(f"z3 did not prove {len(unproved)} of {len(to_prove)} edited endpoints equal to the patched netlist, "
             "for example " + ", ".join(f"{instance or 'port'}/{pin}" for instance, pin in unproved[:5]))
    print(f"edits proved: {len(to_prove)} endpoints after the edits equal the patched netlist's")

    with open(arguments.changes, "w") as stream:
        stream.write("\n".join(commands) + "\n")
    with open(arguments.report, "w") as stream:
        stream.write(f"endpoints changed by the patch        {len(changed_before)}\n")
        stream.write(f"patterns where the change shows      {popcount(active)} of {WORDS * 64}\n")
        stream.write(f"new registers                        {len(new_boxes)}\n")
        stream.write(f"change points found in the base      {len(points_found)}\n")
        stream.write(f"change points not found              {len(points_missing)}\n")
        stream.write(f"base nets that take a new function   {len(substitutions)}\n")
        stream.write(f"endpoints rewired to a copied cone   {len(changed_after)}\n")
        stream.write(f"gates copied                         {len(copied)}\n")
        stream.write(f"base nets reused in copied cones     {reused}\n")
        stream.write(f"of them proved on every input value  {proofs}\n")
        stream.write(f"endpoints proved after the edits     {len(to_prove)}\n")
        stream.write(f"z3 proofs run                        {prover.count}\n")
        for instance in new_boxes:
            stream.write(f"new register {instance}\n")
        for point in points_found:
            stream.write(f"point found {point}\n")
        for point in points_missing:
            stream.write(f"point missing {point}\n")
        for other, (source, net, inverted) in sorted(substitutions.items()):
            point = net[5] if source == "select" else net[3] if source == "gate" else net
            stream.write(f"substituted {other} by {source} {point}{' inverted' if inverted else ''}\n")
        for instance, pin in changed_after:
            stream.write(f"rewired {instance or 'port'}/{pin}\n")
    with open(arguments.report) as stream:
        print("".join(line for line in stream if "  " in line), end="")

if __name__ == "__main__":
    main()
