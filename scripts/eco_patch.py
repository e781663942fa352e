#!/usr/bin/env python3
"""Metal-only ECO patch between a signed gate netlist and a re-synthesized netlist, built from spare cell kinds."""

import argparse
import collections
import fnmatch
import glob
import json
import math
import os
import random
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

SIM_BLOCKS = 48
BLOCK_BITS = 64
SIM_BITS = SIM_BLOCKS * BLOCK_BITS
SIM_MASK = (1 << SIM_BITS) - 1
MAX_WALK_ROUNDS = 80
EXACT_DEPTH = 1
EXACT_COST = 3
SLACK_FLOOR_NS = 0.5
SLACK_STEP_NS = 0.1
DISTANCE_STEP_UM = 50.0
RARE_HITS = 64
WITNESSES = 48
SAT_TIMEOUT_S = 300
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "always", "initial", "begin", "end", "if", "else", "case"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Fail(Exception):
    pass


def norm(name):
    return name.replace("/", ".")


def escape(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def hierarchical(raw, hdlname):
    """Flat name with '/' at instance boundaries, taken from the hdlname scopes that flatten keeps."""
    if not hdlname:
        return raw
    scopes = hdlname.split(" ")[:-1]
    prefix = ".".join(scopes) + "."
    if scopes and raw.startswith(prefix):
        return "/".join(scopes) + "/" + raw[len(prefix):]
    return raw


# liberty reading

def liberty_tree(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"type": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    pending = []
    for match in re.finditer(r'"[^"]*"|[{};]|[^{};"]+', text):
        token = match.group(0)
        if token == "{":
            header = "".join(pending).strip()
            pending = []
            found = re.match(r"(\w+)\s*\((.*)\)\s*$", header, re.S)
            if not found:
                raise Fail(f"cannot read Liberty group {header[:60]!r} in {path}")
            group = {"type": found.group(1), "args": found.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if token in (";", "}"):
            statement = "".join(pending).strip()
            pending = []
            if statement:
                simple = re.match(r"(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
                compound = re.match(r"(\w+)\s*\((.*)\)\s*$", statement, re.S)
                if simple:
                    stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip('"')
                elif compound:
                    stack[-1]["attrs"][compound.group(1)] = compound.group(2)
            if token == "}":
                if len(stack) == 1:
                    raise Fail(f"unbalanced braces in {path}")
                stack.pop()
            continue
        pending.append(token)
    return root


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&|+^]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def starts_primary(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xterm()
        while peek() in ("*", "&") or starts_primary(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xterm())
        return node

    def xterm():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        if peek() == "!":
            take()
            return ("not", factor())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = peek()
        if token is None:
            raise Fail(f"Liberty function {text!r} ends early")
        take()
        if token == "(":
            node = expression()
            if peek() != ")":
                raise Fail(f"Liberty function {text!r} misses a parenthesis")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise Fail(f"Liberty function {text!r} has an unexpected {token!r}")

    tree = expression()
    if position[0] != len(tokens):
        raise Fail(f"Liberty function {text!r} has trailing text")
    return tree


def tree_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


class CellKind:
    def __init__(self, name):
        self.name = name
        self.kind = "unknown"
        self.directions = {}
        self.functions = {}
        self.roles = {}
        self.clock_roles = set()
        self.state = None
        self.area = 0.0


def read_library(path):
    cells = {}
    root = liberty_tree(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if not libraries:
        raise Fail(f"no library group in {path}")
    for group in libraries[0]["groups"]:
        if group["type"] != "cell":
            continue
        cell = CellKind(group["args"])
        cell.area = float(group["attrs"].get("area", "0") or 0)
        pins = [child for child in group["groups"] if child["type"] == "pin"]
        for pin in pins:
            cell.directions[pin["args"]] = pin["attrs"].get("direction", "").strip('"')
        outputs = [pin for pin in pins if cell.directions[pin["args"]] == "output"]
        sequential = [child for child in group["groups"] if child["type"] in ("ff", "latch")]
        if "clock_gating_integrated_cell" in group["attrs"]:
            cell.kind = "gate"
            for pin in pins:
                if cell.directions[pin["args"]] == "input":
                    cell.roles[pin["args"]] = ("var", pin["args"])
                    if pin["attrs"].get("clock_gate_clock_pin", "").strip('"') == "true":
                        cell.clock_roles.add(pin["args"])
            cell.functions = {pin["args"]: None for pin in outputs}
        elif sequential:
            state = sequential[0]
            variables = [part.strip() for part in state["args"].split(",")]
            cell.state = variables
            for pin in outputs:
                function = pin["attrs"].get("function")
                if function is None:
                    raise Fail(f"output {pin['args']} of {cell.name} has no function")
                cell.functions[pin["args"]] = parse_function(function)
            if state["type"] == "ff":
                cell.kind = "flop"
                names = {"next_state": "next", "clear": "clear", "preset": "preset", "clocked_on": "clock"}
                cell.clock_roles.add("clock")
            else:
                cell.kind = "latch"
                names = {"data_in": "data", "enable": "enable", "clear": "clear", "preset": "preset"}
                cell.clock_roles.add("enable")
            for attribute, role in names.items():
                if attribute in state["attrs"]:
                    cell.roles[role] = parse_function(state["attrs"][attribute])
        elif any("three_state" in pin["attrs"] for pin in outputs):
            cell.kind = "tristate"
        elif outputs and all("function" in pin["attrs"] for pin in outputs):
            cell.kind = "comb"
            for pin in outputs:
                cell.functions[pin["args"]] = parse_function(pin["attrs"]["function"])
        elif not outputs:
            cell.kind = "none"
        cells[cell.name] = cell
    return cells


def reduced_library(path, keep, out_path):
    with open(path) as handle:
        text = handle.read()
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    if not starts:
        raise Fail(f"no cells found in {path}")
    pieces = [text[:starts[0].start()]]
    for match in starts:
        depth = 0
        index = match.end() - 1
        in_string = False
        while index < len(text):
            char = text[index]
            if in_string:
                in_string = char != '"'
            elif char == '"':
                in_string = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if match.group(1) in keep:
            pieces.append(text[match.start():index + 1])
    pieces.append("\n}\n")
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))


# and-inverter graph

class Aig:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.table = {}
        self.leaves = {}
        self.leaf_name = {}

    def leaf(self, name):
        literal = self.leaves.get(name)
        if literal is None:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            literal = 2 * node
            self.leaves[name] = literal
            self.leaf_name[node] = name
        return literal

    def is_leaf(self, literal):
        return self.left[literal >> 1] < 0

    def conjoin(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0:
            return 0
        if first == 1:
            return second
        if first == second:
            return first
        if first ^ second == 1:
            return 0
        key = (first << 32) | second
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(first)
            self.right.append(second)
            self.table[key] = node
        return 2 * node

    def disjoin(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def xor(self, first, second):
        phase = (first ^ second) & 1
        first &= ~1
        second &= ~1
        return self.disjoin(self.conjoin(first, second ^ 1), self.conjoin(first ^ 1, second)) ^ phase

    def evaluate(self, tree, env):
        operator = tree[0]
        if operator == "var":
            return env[tree[1]]
        if operator == "const":
            return tree[1]
        if operator == "not":
            return self.evaluate(tree[1], env) ^ 1
        first = self.evaluate(tree[1], env)
        second = self.evaluate(tree[2], env)
        if operator == "and":
            return self.conjoin(first, second)
        if operator == "or":
            return self.disjoin(first, second)
        return self.xor(first, second)

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.left[node] >= 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return seen

    def support(self, literal):
        return frozenset(self.leaf_name[node] for node in self.cone([literal]) if self.left[node] < 0)


class Simulator:
    def __init__(self, aig):
        self.aig = aig
        self.values = [0]
        self.leaf_values = {}
        self.width = SIM_BITS
        self.mask = SIM_MASK

    def leaf_value(self, name):
        value = self.leaf_values.get(name)
        if value is not None:
            return value
        generator = random.Random("eco:" + name)
        value = 0
        # Blocks with a biased share of ones, so that wide address decodes come true now and then.
        for block in range(SIM_BLOCKS):
            schedule = block % 4
            if schedule == 0:
                depth, polarity = 1, 0
            elif schedule == 1:
                depth, polarity = generator.choice([2, 3, 4, 5]), generator.randrange(2)
            else:
                depth, polarity = [2, 3, 4, 5][(block // 4) % 4], schedule - 2
            word = (1 << BLOCK_BITS) - 1
            for _ in range(depth):
                word &= generator.getrandbits(BLOCK_BITS)
            if polarity:
                word ^= (1 << BLOCK_BITS) - 1
            value |= word << (block * BLOCK_BITS)
        if self.width > SIM_BITS:
            value |= generator.getrandbits(self.width - SIM_BITS) << SIM_BITS
        self.leaf_values[name] = value
        return value

    def add_counterexamples(self, examples):
        """Append one vector per SAT counterexample; leaves it does not name get random values."""
        if not examples:
            return
        self.update()
        start, count = self.width, len(examples)
        column_mask = (1 << count) - 1
        left, right, values = self.aig.left, self.aig.right, self.values
        columns = [0] * len(values)
        for node in range(1, len(values)):
            first = left[node]
            if first < 0:
                name = self.aig.leaf_name[node]
                bits = random.Random(f"eco:{name}:{start}").getrandbits(count)
                for index, example in enumerate(examples):
                    if name in example:
                        bits = (bits & ~(1 << index)) | (int(example[name]) << index)
                self.leaf_values[name] = self.leaf_value(name) | (bits << start)
            else:
                second = right[node]
                bits = (columns[first >> 1] ^ (column_mask if first & 1 else 0)) & \
                       (columns[second >> 1] ^ (column_mask if second & 1 else 0))
            columns[node] = bits
            values[node] |= bits << start
        self.width += count
        self.mask = (1 << self.width) - 1

    def update(self):
        left, right, values, mask = self.aig.left, self.aig.right, self.values, self.mask
        for node in range(len(values), len(left)):
            first = left[node]
            if first < 0:
                values.append(self.leaf_value(self.aig.leaf_name[node]))
                continue
            second = right[node]
            left_value = values[first >> 1] ^ (mask if first & 1 else 0)
            right_value = values[second >> 1] ^ (mask if second & 1 else 0)
            values.append(left_value & right_value)

    def signature(self, literal):
        if (literal >> 1) >= len(self.values):
            self.update()
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)


class Supports:
    """Leaf support of every graph node as a bit mask, one bit per leaf."""

    def __init__(self, aig):
        self.aig = aig
        self.masks = [0]
        self.position = {}

    def of(self, literal):
        left, right, masks = self.aig.left, self.aig.right, self.masks
        for node in range(len(masks), len(left)):
            if left[node] < 0:
                masks.append(1 << self.position.setdefault(node, len(self.position)))
            else:
                masks.append(masks[left[node] >> 1] | masks[right[node] >> 1])
        return masks[literal >> 1]


# proofs with the z3 binary

class Prover:
    def __init__(self, aig, simulator, work, threads):
        self.aig = aig
        self.simulator = simulator
        self.work = work
        self.threads = threads
        self.count = 0
        self.sat_calls = 0
        self.cache = {}
        self.lock = threading.Lock()
        self.examples = []

    def term(self, literal):
        node = literal >> 1
        if node == 0:
            return "true" if literal & 1 else "false"
        return f"(not v{node})" if literal & 1 else f"v{node}"

    def decide(self, pairs):
        """'equal' or 'different' for each pair of literals; z3 decides what simulation cannot."""
        self.simulator.update()
        results = [None] * len(pairs)
        pending = []
        for index, (first, second) in enumerate(pairs):
            key = (min(first, second), max(first, second))
            if first == second:
                results[index] = "equal"
            elif first == second ^ 1:
                results[index] = "different"
            elif self.simulator.signature(first) != self.simulator.signature(second):
                results[index] = "different"
            elif key in self.cache:
                results[index] = self.cache[key]
            else:
                pending.append(index)
        unique = []
        seen = set()
        for index in pending:
            first, second = pairs[index]
            key = (min(first, second), max(first, second))
            if key not in seen:
                seen.add(key)
                unique.append(key)
        if unique:
            chunks = [unique[start::self.threads] for start in range(self.threads)]
            chunks = [chunk for chunk in chunks if chunk]
            with ThreadPoolExecutor(max_workers=self.threads) as pool:
                answers = list(pool.map(self.solve, chunks))
            for chunk, answer in zip(chunks, answers):
                for key, verdict in zip(chunk, answer):
                    self.cache[key] = verdict
            for index in pending:
                first, second = pairs[index]
                results[index] = self.cache[(min(first, second), max(first, second))]
        return results

    def witnesses(self, literal, count):
        """Up to count distinct input vectors under which literal is true, asked from z3 one by one."""
        nodes = sorted(self.aig.cone([literal]))
        left, right = self.aig.left, self.aig.right
        leaves = [node for node in nodes if left[node] < 0]
        if not leaves:
            return []
        lines = [f"(set-option :timeout {SAT_TIMEOUT_S * 1000})", "(set-option :produce-models true)"]
        for node in nodes:
            if left[node] < 0:
                lines.append(f"(declare-const v{node} Bool)")
            else:
                lines.append(f"(define-fun v{node} () Bool (and {self.term(left[node])} {self.term(right[node])}))")
        lines.append(f"(assert {self.term(literal)})")
        with self.lock:
            self.sat_calls += 1
        solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                  stderr=subprocess.DEVNULL, text=True)
        found = []
        generator = random.Random(literal)
        try:
            solver.stdin.write("\n".join(lines) + "\n")
            for _ in range(count):
                solver.stdin.write("(check-sat)\n")
                solver.stdin.flush()
                verdict = solver.stdout.readline().strip()
                if verdict != "sat":
                    break
                solver.stdin.write(f"(get-value ({' '.join(f'v{node}' for node in leaves)}))\n")
                solver.stdin.flush()
                text, depth = "", 0
                while True:
                    line = solver.stdout.readline()
                    if not line:
                        raise Fail("z3 stopped while giving a witness")
                    text += line
                    depth += line.count("(") - line.count(")")
                    if depth <= 0 and "(" in text:
                        break
                model = {int(node): value == "true" for node, value in re.findall(r"\(v(\d+) (true|false)\)", text)}
                found.append({self.aig.leaf_name[node]: value for node, value in model.items()})
                # Block a random handful of leaves rather than the whole model, so the next witness lands
                # somewhere else instead of one bit away.
                chosen = generator.sample(leaves, min(len(leaves), 8))
                clause = " ".join(f"v{node}" if model.get(node) else f"(not v{node})" for node in chosen)
                solver.stdin.write(f"(assert (not (and {clause} true)))\n")
        finally:
            solver.stdin.close()
            solver.kill()
            solver.wait()
        return found

    def take_examples(self):
        examples, self.examples = self.examples, []
        return examples

    def solve(self, pairs):
        with self.lock:
            self.count += 1
            number = self.count
            self.sat_calls += len(pairs)
        nodes = sorted(self.aig.cone([literal for pair in pairs for literal in pair]))
        left, right = self.aig.left, self.aig.right
        lines = [f"(set-option :timeout {SAT_TIMEOUT_S * 1000})", "(set-option :produce-models true)"]
        for node in nodes:
            if left[node] < 0:
                lines.append(f"(declare-const v{node} Bool)")
            else:
                lines.append(f"(define-fun v{node} () Bool (and {self.term(left[node])} {self.term(right[node])}))")
        for first, second in pairs:
            leaves = [node for node in self.aig.cone([first, second]) if left[node] < 0]
            lines.append(f"(push 1)\n(assert (xor {self.term(first)} {self.term(second)}))\n(check-sat)")
            if leaves:
                lines.append(f"(get-value ({' '.join(f'v{node}' for node in sorted(leaves))}))")
            lines.append('(echo "@@")\n(pop 1)')
        path = os.path.join(self.work, f"query_{number:04d}.smt2")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            run = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True,
                                 timeout=SAT_TIMEOUT_S * (len(pairs) + 1))
        except subprocess.TimeoutExpired:
            raise Fail(f"z3 ran out of time on {path}")
        segments = run.stdout.split("@@")[:len(pairs)]
        verdicts = []
        for segment in segments:
            words = segment.split()
            verdict = words[0] if words else ""
            if verdict == "unsat":
                verdicts.append("equal")
            elif verdict == "sat":
                verdicts.append("different")
                example = {self.aig.leaf_name[int(node)]: value == "true"
                           for node, value in re.findall(r"\(v(\d+) (true|false)\)", segment)}
                with self.lock:
                    self.examples.append(example)
            else:
                raise Fail(f"z3 left {path} undecided: {segment.strip()[:200]} {run.stderr.strip()[:200]}")
        if len(verdicts) != len(pairs):
            raise Fail(f"z3 answered {len(verdicts)} of {len(pairs)} queries in {path}: {run.stderr.strip()[:200]}")
        return verdicts


# netlists

def instance_types(path):
    types, modules = set(), set()
    header = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+\\?([^\s(;]+)", line)
            if found:
                modules.add(found.group(1))
                continue
            found = header.match(line)
            if found and found.group(1) not in KEYWORDS:
                types.add(found.group(1))
    return types - modules


def macro_liberty(cell, directories):
    for directory in directories:
        found = sorted(glob.glob(os.path.join(directory, cell + "_*.lib")) +
                       glob.glob(os.path.join(directory, cell + ".lib")))
        if found:
            typical = [path for path in found if "typ" in os.path.basename(path)]
            return (typical or found)[0]
    return None


def yosys_json(verilog, top, liberties, work, label):
    script = os.path.join(work, f"read_{label}.ys")
    output = os.path.join(work, f"{label}.json")
    log = os.path.join(work, f"read_{label}.log")
    lines = [f"read_liberty -lib {path}" for path in liberties]
    lines += [f"read_verilog {verilog}", f"hierarchy -top {top}", "setattr -mod -unset keep_hierarchy",
              "flatten", f"write_json {output}"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise Fail(f"yosys could not read {verilog}: {(run.stderr or run.stdout).strip()[-400:]}")
    return output


class Netlist:
    def __init__(self, path, top, label):
        with open(path) as handle:
            data = json.load(handle)
        if top not in data["modules"]:
            raise Fail(f"top {top} missing from {label} netlist")
        module = data["modules"][top]
        self.label = label
        self.ports = {name: (info["direction"], info["bits"]) for name, info in module["ports"].items()}
        self.cells = module["cells"]
        self.bit_name = {}
        self.bit_ref = {}
        ranked = []
        for name, info in module["netnames"].items():
            bits = info["bits"]
            width = len(bits)
            offset = info.get("offset", 0)
            upto = info.get("upto", 0)
            hidden = info.get("hide_name", 0)
            hdl = info.get("attributes", {}).get("hdlname")
            display_base = hierarchical(name, hdl) if label != "old" else name
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if width == 1:
                    display, reference = display_base, escape(name)
                else:
                    index = offset + (width - 1 - position if upto else position)
                    display, reference = f"{display_base}[{index}]", f"{escape(name).rstrip()}[{index}]"
                ranked.append((hidden, 0 if name in self.ports else 1, len(display), bit, display, reference))
        for hidden, _, _, bit, display, reference in sorted(ranked, key=lambda item: item[:3]):
            if bit not in self.bit_name:
                self.bit_name[bit] = display
                self.bit_ref[bit] = reference

    def display(self, cell):
        if self.label == "old":
            return cell
        return hierarchical(cell, self.cells[cell].get("attributes", {}).get("hdlname"))


def pin_bits(name, bits):
    if len(bits) == 1:
        return [(name, bits[0])]
    return [(f"{name}[{index}]", bit) for index, bit in enumerate(bits)]


class Design:
    """Functions of one netlist over the shared graph: net literals, leaves and endpoint roles."""

    def __init__(self, netlist, library, aig, holds):
        self.netlist = netlist
        self.library = library
        self.aig = aig
        self.holds = holds
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.literal_of = {}
        self.roles = {}
        self.undriven = set()
        label = netlist.label
        for name, (direction, bits) in netlist.ports.items():
            for pin, bit in pin_bits(name, bits):
                if not isinstance(bit, int):
                    continue
                if direction == "input":
                    self.driver[bit] = ("<port>", pin)
                elif direction == "output":
                    self.loads[bit].append(("<port>", pin))
                else:
                    raise Fail(f"inout port {name} of the {label} netlist is not supported")
        for name, cell in netlist.cells.items():
            kind = self.classify(name, cell)
            self.kind[name] = kind
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if kind in ("comb", "flop", "latch", "gate"):
                    direction = library[cell["type"]].directions.get(pin, direction)
                for bit_pin, bit in pin_bits(pin, bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise Fail(f"net {netlist.bit_name.get(bit, bit)} of the {label} netlist has two drivers")
                        self.driver[bit] = (name, bit_pin)
                    elif direction == "input":
                        self.loads[bit].append((name, bit_pin))

    def classify(self, name, cell):
        kind = self.library.get(cell["type"])
        if kind is not None:
            return kind.kind
        if cell["type"] == "$scopeinfo":
            return "none"
        directions = cell.get("port_directions", {})
        if directions and all(value in ("input", "output") for value in directions.values()):
            return "macro"
        raise Fail(f"cell {name} of type {cell['type']} in the {self.netlist.label} netlist has no model")

    def state_literal(self, name):
        kind = self.kind[name]
        prefix = {"flop": "reg:", "latch": "reg:", "gate": "gate:"}[kind]
        return self.aig.leaf(prefix + norm(name))

    def source_literal(self, bit):
        """Literal of a net whose driver is a leaf; None for a combinational driver."""
        driver = self.driver.get(bit)
        if driver is None:
            self.undriven.add(bit)
            return self.aig.leaf(f"undriven:{self.netlist.label}:{self.netlist.bit_name.get(bit, bit)}")
        name, pin = driver
        if name == "<port>":
            base = pin.split("[")[0]
            if pin in self.holds:
                return self.holds[pin]
            if base in self.holds:
                return self.holds[base]
            return self.aig.leaf("port:" + pin)
        kind = self.kind[name]
        if kind == "comb":
            return None
        if kind == "macro":
            return self.aig.leaf("macro:" + norm(name) + "/" + pin)
        if kind in ("flop", "latch"):
            state = self.state_literal(name)
            model = self.library[self.netlist.cells[name]["type"]]
            variables = model.state
            env = {variables[0]: state, variables[1]: state ^ 1}
            return self.aig.evaluate(model.functions[pin], env)
        if kind == "gate":
            return self.state_literal(name)
        raise Fail(f"net {self.netlist.bit_name.get(bit, bit)} is driven by {name}, a {kind} cell")

    def input_bits(self, name):
        cell = self.netlist.cells[name]
        model = self.library[cell["type"]]
        pins = {}
        for pin, bits in cell["connections"].items():
            if model.directions.get(pin) == "input":
                if len(bits) != 1:
                    raise Fail(f"pin {pin} of {name} is a bus")
                pins[pin] = bits[0]
        return pins

    def constant(self, bit, site):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        # each x or z gets its own leaf, so that no two of them can prove equal
        return self.aig.leaf(f"undefined:{self.netlist.label}:{site}")

    def input_pins(self, name):
        cell = self.netlist.cells[name]
        model = self.library.get(cell["type"])
        pins = []
        for pin, bits in cell["connections"].items():
            direction = model.directions.get(pin) if model else cell.get("port_directions", {}).get(pin)
            if direction == "input":
                pins.extend(pin_bits(pin, bits))
        return pins

    def literal(self, bit, site="net"):
        if not isinstance(bit, int):
            return self.constant(bit, site)
        if bit in self.literal_of:
            return self.literal_of[bit]
        stack = [bit]
        open_bits = set()
        while stack:
            current = stack[-1]
            if current in self.literal_of:
                stack.pop()
                continue
            value = self.source_literal(current)
            if value is not None:
                self.literal_of[current] = value
                stack.pop()
                continue
            name = self.driver[current][0]
            inputs = self.input_bits(name)
            missing = [b for b in inputs.values() if isinstance(b, int) and b not in self.literal_of]
            if missing:
                if current in open_bits:
                    raise Fail(f"combinational loop through {name} in the {self.netlist.label} netlist")
                open_bits.add(current)
                for child in missing:
                    if child in open_bits:
                        raise Fail(f"combinational loop through {name} in the {self.netlist.label} netlist")
                    stack.append(child)
                continue
            env = {p: (self.literal_of[b] if isinstance(b, int) else self.constant(b, f"{name}/{p}"))
                   for p, b in inputs.items()}
            cell = self.netlist.cells[name]
            model = self.library[cell["type"]]
            for input_pin, direction in model.directions.items():
                if direction == "input" and input_pin not in env:
                    env[input_pin] = self.aig.leaf(f"open:{self.netlist.label}:{name}/{input_pin}")
            for out_pin, out_bits in cell["connections"].items():
                if model.directions.get(out_pin) == "output" and out_bits and isinstance(out_bits[0], int):
                    self.literal_of[out_bits[0]] = self.aig.evaluate(model.functions[out_pin], env)
            open_bits.discard(current)
            stack.pop()
        return self.literal_of[bit]

    def pin_literals(self, name):
        return {pin: self.literal(bit, f"{name}/{pin}") for pin, bit in self.input_pins(name)}

    def build_roles(self):
        for name, kind in self.kind.items():
            cell = self.netlist.cells[name]
            if kind in ("flop", "latch", "gate"):
                # spare and dead cells: no output net with a load
                if all(not bits or not isinstance(bits[0], int) or not self.loads.get(bits[0])
                       for pin, bits in cell["connections"].items()
                       if self.library[cell["type"]].directions.get(pin) == "output"):
                    continue
                model = self.library[cell["type"]]
                env = self.pin_literals(name)
                for pin in model.directions:
                    if model.directions[pin] == "input" and pin not in env:
                        env[pin] = self.aig.leaf(f"open:{self.netlist.label}:{name}/{pin}")
                group = "gate" if kind == "gate" else "reg"
                for role, tree in model.roles.items():
                    self.roles[(group, norm(name), role)] = {
                        "literal": self.aig.evaluate(tree, env), "cell": name, "role": role, "tree": tree,
                        "env": env, "clock": role in model.clock_roles}
            elif kind == "macro":
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) != "input":
                        continue
                    for bit_pin, bit in pin_bits(pin, bits):
                        self.roles[("macro", norm(name), bit_pin)] = {
                            "literal": self.literal(bit, f"{name}/{bit_pin}"), "cell": name, "role": bit_pin,
                            "tree": ("var", bit_pin), "env": None, "clock": False}
        for name, (direction, bits) in self.netlist.ports.items():
            if direction != "output":
                continue
            for pin, bit in pin_bits(name, bits):
                self.roles[("port", pin, "")] = {"literal": self.literal(bit, pin), "cell": None, "role": pin,
                                                 "tree": ("var", pin), "env": None, "clock": False}

    def rewire_pin(self, key):
        """Pin of the cell that carries the role, and the polarity between pin and role."""
        role = self.roles[key]
        if role["env"] is None:
            return role["role"], 0
        probe = self.aig.leaf("probe:")
        for pin in sorted(tree_variables(role["tree"])):
            env = dict(role["env"])
            env[pin] = probe
            value = self.aig.evaluate(role["tree"], env)
            if value in (probe, probe ^ 1):
                return pin, value & 1
        return None, 0


def describe(key):
    group, name, role = key
    if group == "port":
        return f"output port {name}"
    return f"{name.replace('.', '/')} {role}"


# patch search

class Patcher:
    def __init__(self, aig, simulator, prover, old, new, new_registers, kept, clock_nodes, net_costs=None):
        self.aig = aig
        self.net_costs = net_costs or {}
        self.simulator = simulator
        self.prover = prover
        self.old = old
        self.new = new
        self.new_registers = new_registers
        self.kept = kept
        self.blocked = set()
        self.enriched = set()
        self.rank_cache = {}
        self.interval_memo = {}
        self.supports = Supports(aig)
        self.cofactor_cache = {}
        self.usable = []
        for bit in old.netlist.bit_name:
            driver = old.driver.get(bit)
            if driver is None or not (old.loads.get(bit) or driver[0] == "<port>"):
                continue
            if driver[0] != "<port>" and old.kind[driver[0]] not in ("comb", "flop", "latch", "gate", "macro"):
                continue
            literal = old.literal(bit)
            leaf = self.aig.leaf_name.get(literal >> 1, "")
            if literal in (0, 1) or leaf.startswith(("undriven:", "undefined:", "open:")) or \
                    (literal >> 1) in clock_nodes:
                continue
            self.usable.append((bit, literal))
        self.index()

    def index(self):
        self.simulator.update()
        mask = self.simulator.mask
        self.exact = collections.defaultdict(list)
        self.by_signature = collections.defaultdict(list)
        functions = {}
        for bit, literal in self.usable:
            self.exact[literal].append(bit)
            signature = self.simulator.signature(literal)
            phase = signature & 1
            self.by_signature[signature ^ (mask if phase else 0)].append((bit, literal, phase))
            for inverted in (False, True):
                value = signature ^ (mask if inverted else 0)
                key = self.rank(bit, inverted)
                best = functions.get(value)
                if best is None or key < best[0]:
                    functions[value] = (key, bit, inverted, literal ^ int(inverted))
        self.functions = [(value,) + entry + (self.supports.of(entry[3]),) for value, entry in functions.items()]
        self.interval_memo = {}

    def rank(self, bit, inverted):
        key = (bit, inverted)
        if key not in self.rank_cache:
            self.rank_cache[key] = self.rank_of(bit, inverted)
        return self.rank_cache[key]

    def rank_of(self, bit, inverted):
        driver = self.old.driver[bit]
        if driver[0] == "<port>" or self.old.kind[driver[0]] != "comb":
            level = 0
        elif bit in self.kept:
            model = self.old.library[self.old.netlist.cells[driver[0]]["type"]]
            level = 2 if list(model.functions.values()) == [("var", "A")] else 1
        else:
            level = 3
        # Among equal nets, one with setup slack to spare and a free spare nearby keeps the patch short
        # and off the critical paths.
        name = self.old.netlist.bit_name[bit]
        short, far = 0, 0
        if name in self.net_costs:
            slack, distance = self.net_costs[name]
            if slack is not None:
                short = math.ceil(max(0.0, SLACK_FLOOR_NS - slack) / SLACK_STEP_NS)
            far = int(distance // DISTANCE_STEP_UM)
        return (int(inverted), level, short, far, len(self.old.loads.get(bit, [])), name)

    def support(self, literal):
        return self.supports.of(literal)

    def cofactor(self, literal, leaf, value):
        key = (literal, leaf, value)
        if key not in self.cofactor_cache:
            mapped = {0: 0}
            for node in sorted(self.aig.cone([literal])):
                first = self.aig.left[node]
                if first < 0:
                    mapped[node] = value if node == leaf else 2 * node
                else:
                    second = self.aig.right[node]
                    mapped[node] = self.aig.conjoin(mapped[first >> 1] ^ (first & 1),
                                                    mapped[second >> 1] ^ (second & 1))
            self.cofactor_cache[key] = mapped[literal >> 1] ^ (literal & 1)
        return self.cofactor_cache[key]

    def candidates(self, literal, prefer=None):
        """Old nets for a new literal: (bit, inverted, proven) sorted best first."""
        found = [(bit, False, True) for bit in self.exact.get(literal, [])]
        found += [(bit, True, True) for bit in self.exact.get(literal ^ 1, [])]
        if not found and not self.aig.is_leaf(literal):
            mask = self.simulator.mask
            signature = self.simulator.signature(literal)
            phase = signature & 1
            wanted = self.support(literal)
            for bit, old_literal, old_phase in self.by_signature.get(signature ^ (mask if phase else 0), []):
                if (literal, bit) in self.blocked or self.support(old_literal) != wanted:
                    continue
                found.append((bit, phase != old_phase, False))
        prefer = prefer or {}
        return sorted(found, key=lambda item: (prefer.get(item[0], len(prefer) + 1),) + self.rank(item[0], item[1]))

    def oblige(self, first, second, key):
        self.tentative.append(((first, second), key))

    def run(self, targets, reset_preference):
        for round_number in range(1, MAX_WALK_ROUNDS + 1):
            self.patch = Aig()
            self.memo = {}
            self.interval_memo = {}
            self.tentative = []
            self.cuts = {}
            self.gates = set()
            self.decomposed = []
            self.rebuilt = []
            outputs = []
            for target in targets:
                if target["kind"] == "reset":
                    value = self.resolve(target["bit"], reset_preference(target["register"], set(self.cuts)))
                else:
                    value = self.resolve_role(target["key"])
                outputs.append(value ^ target["polarity"])
            if not self.tentative:
                return outputs, round_number
            verdicts = self.prover.decide([pair for pair, _ in self.tentative])
            refuted = [key for (_, key), verdict in zip(self.tentative, verdicts) if verdict != "equal"]
            if not refuted:
                return outputs, round_number
            self.blocked.update(refuted)
            examples = self.prover.take_examples()
            if examples:
                self.simulator.add_counterexamples(examples)
                self.index()
        raise Fail(f"cut point search did not settle in {MAX_WALK_ROUNDS} rounds")

    def resolve_role(self, key):
        role = self.new.roles[key]
        if role["env"] is None:
            name = role["role"].split("[")[0]
            cell = self.new.netlist.cells.get(role["cell"]) if role["cell"] else None
            bits = cell["connections"][name] if cell is not None else self.new.netlist.ports[name][1]
            index = int(role["role"].split("[")[1][:-1]) if "[" in role["role"] else 0
            return self.resolve(bits[index])
        cell = self.new.netlist.cells[role["cell"]]
        env = {}
        for pin in tree_variables(role["tree"]):
            bits = cell["connections"].get(pin)
            if not bits:
                raise Fail(f"pin {pin} of {role['cell']} in the new netlist is open")
            env[pin] = self.resolve(bits[0])
        return self.patch.evaluate(role["tree"], env)

    def resolve(self, bit, prefer=None):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return int(bit)
            raise Fail("the new netlist drives an endpoint from an undefined constant")
        if bit in self.memo:
            return self.memo[bit]
        literal = self.new.literal(bit)
        label = self.new.netlist.bit_name.get(bit, str(bit))
        if literal in (0, 1):
            self.memo[bit] = literal
            return literal
        node_name = self.aig.leaf_name.get(literal >> 1)
        if node_name in self.new_registers:
            value = self.patch.leaf("register:" + self.new_registers[node_name]) ^ (literal & 1)
            self.memo[bit] = value
            return value
        options = self.candidates(literal, prefer)
        if options:
            old_bit, inverted, proven = options[0]
            if not proven:
                self.oblige(literal, self.old.literal(old_bit), (literal, old_bit))
            self.cuts[old_bit] = (label, inverted)
            value = self.patch.leaf(f"net:{old_bit}") ^ int(inverted)
            self.memo[bit] = value
            return value
        if self.aig.is_leaf(literal):
            raise Fail(f"new net {label} ({node_name}) has no net in the old netlist")
        value = self.decompose(literal, label)
        if value is None and not self.fresh_support(literal):
            # A function that synthesis built anew often equals a gate or two on old nets (an overflow
            # test on the nets of the saturation it sits beside), which keeps the patch small and local.
            choice = self.interval(literal, literal, depth=EXACT_DEPTH)
            if choice is not None and choice["cost"] <= EXACT_COST:
                value = self.realize(choice, literal, literal, label)
                self.rebuilt.append(f"{label} from {self.describe_choice(choice)}")
        if value is None:
            driver = self.new.driver.get(bit)
            if driver is None or driver[0] == "<port>" or self.new.kind[driver[0]] != "comb":
                raise Fail(f"new net {label} cannot be traced")
            name, pin = driver
            self.gates.add(name)
            model = self.new.library[self.new.netlist.cells[name]["type"]]
            env = {input_pin: self.resolve(input_bit) for input_pin, input_bit in self.new.input_bits(name).items()}
            value = self.patch.evaluate(model.functions[pin], env)
        self.memo[bit] = value
        return value

    # divisors between two bounds

    def interval(self, low, high, depth=2, top=True):
        """Cheapest function between low and high built from old nets, or None."""
        key = (low, high, depth)
        if key not in self.interval_memo:
            self.interval_memo[key] = self.search(low, high, depth, top)
        return self.interval_memo[key]

    def search(self, low, high, depth, top):
        mask = self.simulator.mask
        low_value = self.simulator.signature(low)
        high_value = self.simulator.signature(high)
        outside = high_value ^ mask
        if low_value & outside:
            return None
        sparse = [literal for literal, value in ((low, low_value), (high ^ 1, outside))
                  if value.bit_count() < RARE_HITS and literal not in self.enriched]
        if sparse and top:
            examples = []
            for literal in sparse:
                self.enriched.add(literal)
                examples += self.prover.witnesses(literal, WITNESSES)
            if examples:
                self.simulator.add_counterexamples(examples)
                self.index()
                mask = self.simulator.mask
                low_value = self.simulator.signature(low)
                high_value = self.simulator.signature(high)
                outside = high_value ^ mask
                if low_value & outside:
                    return None
        tag = ("interval", low, high)

        def allowed(choice):
            return tag + (choice["name"],) not in self.blocked

        for value in (0, 1):
            choice = {"kind": "const", "value": value, "cost": 0, "literal": value, "name": ("const", value)}
            if (low_value == 0 if value == 0 else high_value == mask) and allowed(choice):
                return choice
        best = None
        covering, inside = [], []
        foreign = ~(self.support(low) | self.support(high))
        for value, rank, bit, inverted, literal, support in self.functions:
            if support & foreign:
                continue
            covers = not (low_value & ~value)
            within = not (value & outside)
            choice = None
            if covers and within:
                choice = {"kind": "single", "bit": bit, "inverted": inverted, "literal": literal,
                          "cost": 0.5 * inverted, "rank": rank, "name": ("net", bit, inverted)}
                if allowed(choice) and (best is None or rank < best["rank"]):
                    best = choice
            elif covers:
                covering.append(((value & outside).bit_count(), rank, bit, inverted, literal, value))
            elif within:
                inside.append(((low_value & ~value).bit_count(), rank, bit, inverted, literal, value))
        if best is not None:
            return best

        def single(entry):
            return {"kind": "single", "bit": entry[2], "inverted": entry[3], "literal": entry[4],
                    "cost": 0.5 * entry[3], "rank": entry[1], "name": ("net", entry[2], entry[3])}

        def combine(operator, first, second):
            if operator == "and":
                literal = self.aig.conjoin(first["literal"], second["literal"])
            else:
                literal = self.aig.disjoin(first["literal"], second["literal"])
            return {"kind": operator, "parts": [first, second], "literal": literal,
                    "cost": 1 + first["cost"] + second["cost"], "name": (operator, first["name"], second["name"])}

        options = []
        covering.sort(key=lambda item: item[:2])
        inside.sort(key=lambda item: item[:2])
        for pool, operator in ((covering[:160], "and"), (inside[:160], "or")):
            for i in range(len(pool)):
                for j in range(i + 1, len(pool)):
                    first, second = pool[i], pool[j]
                    if operator == "and" and first[5] & second[5] & outside:
                        continue
                    if operator == "or" and low_value & ~(first[5] | second[5]):
                        continue
                    choice = combine(operator, single(first), single(second))
                    if allowed(choice):
                        options.append((choice["cost"], first[1][1] + second[1][1], first[1][1:] + second[1][1:],
                                        choice))
                if len(options) > 4000:
                    break
        if options:
            return min(options, key=lambda item: item[:3])[3]
        if depth == 0:
            return None
        deeper = []
        for entry in covering[:2]:
            rest = self.interval(low, self.aig.disjoin(high, entry[4] ^ 1), depth - 1, False)
            if rest is not None:
                deeper.append(combine("and", single(entry), rest))
        for entry in inside[:2]:
            rest = self.interval(self.aig.conjoin(low, entry[4] ^ 1), high, depth - 1, False)
            if rest is not None:
                deeper.append(combine("or", single(entry), rest))
        deeper = [choice for choice in deeper if allowed(choice)]
        if not deeper:
            return None
        return min(deeper, key=lambda choice: choice["cost"])

    def build(self, choice, label):
        if choice["kind"] == "const":
            return choice["value"]
        if choice["kind"] == "single":
            self.cuts.setdefault(choice["bit"], (label, choice["inverted"]))
            return self.patch.leaf(f"net:{choice['bit']}") ^ int(choice["inverted"])
        first, second = (self.build(part, label) for part in choice["parts"])
        if choice["kind"] == "and":
            return self.patch.conjoin(first, second)
        return self.patch.disjoin(first, second)

    def realize(self, choice, low, high, label):
        key = ("interval", low, high, choice["name"])
        literal = choice["literal"]
        if low == high:
            self.oblige(literal, low, key)
        else:
            self.oblige(self.aig.conjoin(low, literal ^ 1), 0, key)
            self.oblige(self.aig.conjoin(literal, high ^ 1), 0, key)
        return self.build(choice, label)

    def fresh_support(self, literal):
        return any(name in self.new_registers for name in self.aig.support(literal))

    def describe_choice(self, choice):
        if choice["kind"] == "const":
            return str(choice["value"])
        if choice["kind"] == "single":
            name = self.old.netlist.bit_name[choice["bit"]]
            return ("~" if choice["inverted"] else "") + name
        parts = [self.describe_choice(part) for part in choice["parts"]]
        return "(" + f" {choice['kind']} ".join(parts) + ")"

    def decompose(self, literal, label):
        """Split a new function on its one new-register leaf and build both halves from old nets."""
        fresh = sorted(name for name in self.aig.support(literal) if name in self.new_registers)
        if len(fresh) != 1:
            return None
        leaf = self.aig.leaves[fresh[0]]
        short = re.sub(r"\$_.*$", "", self.new_registers[fresh[0]].rsplit("/", 1)[-1])
        sides = {value: self.cofactor(literal, leaf >> 1, value) for value in (0, 1)}
        values = {value: self.simulator.signature(sides[value]) for value in (0, 1)}
        exact = {value: self.interval(sides[value], sides[value], depth=0) for value in (0, 1)}
        plans = []
        if exact[0] and exact[1]:
            plans.append((1 + exact[0]["cost"] + exact[1]["cost"], "mux", None, None, None))
        for base in (0, 1):
            if not exact[base] or any(plan[1] != "mux" for plan in plans):
                continue
            own, other = sides[base], sides[1 - base]
            if not values[base] & ~values[1 - base] and ("mono", own, other) not in self.blocked:
                rest = self.interval(self.aig.conjoin(other, own ^ 1), other)
                if rest:
                    plans.append((2 + exact[base]["cost"] + rest["cost"], "or", base, rest, (own, other)))
            if not values[1 - base] & ~values[base] and ("mono", other, own) not in self.blocked:
                rest = self.interval(other, self.aig.disjoin(other, own ^ 1))
                if rest:
                    plans.append((2 + exact[base]["cost"] + rest["cost"], "and", base, rest, (other, own)))
        if not plans:
            return None
        _, plan, base, rest, order = min(plans, key=lambda item: item[0])
        register = self.patch.leaf("register:" + self.new_registers[fresh[0]])
        if plan == "mux":
            zero = self.realize(exact[0], sides[0], sides[0], f"{label} at {short}=0")
            one = self.realize(exact[1], sides[1], sides[1], f"{label} at {short}=1")
            self.decomposed.append(f"{label} as a mux on {short}")
            return self.patch.disjoin(self.patch.conjoin(register ^ 1, zero), self.patch.conjoin(register, one))
        self.oblige(self.aig.conjoin(order[0], order[1] ^ 1), 0, ("mono",) + order)
        own, other = sides[base], sides[1 - base]
        select = register if base == 0 else register ^ 1
        fixed = self.realize(exact[base], own, own, f"{label} at {short}={base}")
        self.decomposed.append(f"{label} at {short}={base} {'or' if plan == 'or' else 'and'} a term of {short}")
        if plan == "or":
            term = self.realize(rest, self.aig.conjoin(other, own ^ 1), other, f"term of {label} at {short}={1 - base}")
            return self.patch.disjoin(fixed, self.patch.conjoin(select, term))
        factor = self.realize(rest, other, self.aig.disjoin(other, own ^ 1), f"factor of {label} at {short}={1 - base}")
        return self.patch.conjoin(fixed, self.patch.disjoin(select ^ 1, factor))


def write_patch_logic(patch, outputs, path):
    nodes = sorted(patch.cone(outputs))
    inputs = [node for node in nodes if patch.left[node] < 0]
    names = {node: f"in{index}" for index, node in enumerate(inputs)}

    def term(literal):
        node = literal >> 1
        if node == 0:
            return "1'b1" if literal & 1 else "1'b0"
        return ("~" if literal & 1 else "") + names[node]

    lines = []
    for node in nodes:
        if patch.left[node] >= 0:
            names[node] = f"w{node}"
            lines.append(f"  assign w{node} = {term(patch.left[node])} & {term(patch.right[node])};")
    ports = [names[node] for node in inputs] + [f"out{index}" for index in range(len(outputs))]
    text = [f"module eco_patch_logic ({', '.join(ports)});"]
    text += [f"  input {names[node]};" for node in inputs]
    text += [f"  output out{index};" for index in range(len(outputs))]
    text += [f"  wire w{node};" for node in nodes if patch.left[node] >= 0]
    text += lines
    text += [f"  assign out{index} = {term(literal)};" for index, literal in enumerate(outputs)]
    text.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return {names[node]: patch.leaf_name[node] for node in inputs}


ABC_SCRIPTS = [
    None,
    "+strash;dch,-f;map,-a;topo;dnsize;stime,-p",
    "+strash;resyn2;dch,-f;map,-a;topo",
    "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;strash;dch,-f;map,-a;topo",
]


def map_patch(logic_path, library_path, kinds, library, work):
    best = None
    for index, abc_script in enumerate(ABC_SCRIPTS):
        output = os.path.join(work, f"patch_mapped_{index}.json")
        script = os.path.join(work, f"patch_map_{index}.ys")
        abc = f"abc -liberty {library_path}" + (f" -script {abc_script}" if abc_script else "")
        with open(script, "w") as handle:
            handle.write("\n".join([f"read_verilog {logic_path}", "hierarchy -top eco_patch_logic", "proc",
                                    "opt -full", "techmap", "opt -fast", abc, "opt_clean -purge",
                                    f"write_json {output}"]) + "\n")
        run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"patch_map_{index}.log"), "-s", script],
                             capture_output=True, text=True)
        if run.returncode != 0:
            if abc_script is None:
                raise Fail(f"yosys could not map the patch: {(run.stderr or run.stdout).strip()[-400:]}")
            continue
        with open(output) as handle:
            module = json.load(handle)["modules"]["eco_patch_logic"]
        cells = module["cells"]
        if any(cell["type"] not in kinds for cell in cells.values()):
            continue
        area = sum(library[cell["type"]].area for cell in cells.values())
        score = (len(cells), area)
        if best is None or score < best[0]:
            best = (score, module, index)
    if best is None:
        raise Fail("abc found no mapping of the patch onto the spare kinds")
    return best[1], best[2]


# patched netlist text

def edit_old_verilog(old_path, out_path, edits, wires, instances):
    header = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    done = set()
    wires_written = False
    with open(old_path) as source, open(out_path, "w") as target:
        lines = iter(source)
        for line in lines:
            if not wires_written and re.match(r"\s*wire\b", line):
                target.writelines(f" wire {escape(wire)};\n" for wire in wires)
                wires_written = True
            found = header.match(line)
            if found and found.group(1) not in KEYWORDS:
                name = found.group(2).lstrip("\\")
                if name in edits:
                    block = line
                    while not block.rstrip().endswith(");"):
                        block += next(lines)
                    for pin, expression in edits[name].items():
                        block = replace_pin(block, pin, expression, name)
                    done.add(name)
                    line = block
            if line.startswith("endmodule"):
                if not wires_written:
                    raise Fail("no wire declaration found in the old netlist")
                target.writelines(instances)
            target.write(line)
    missing = set(edits) - done
    if missing:
        raise Fail(f"instances {sorted(missing)[:5]} not found in {old_path}")


def replace_pin(block, pin, expression, instance):
    base, _, index = pin.partition("[")
    found = re.search(r"\.%s\s*\(" % re.escape(base), block)
    if not found:
        raise Fail(f"pin {base} of {instance} not found in the old netlist text")
    start = found.end()
    depth, end = 1, start
    while depth:
        if block[end] == "\\":
            while not block[end].isspace():
                end += 1
        elif block[end] == "(":
            depth += 1
        elif block[end] == ")":
            depth -= 1
        end += 1
    inner = block[start:end - 1]
    if not index:
        return block[:start] + expression + block[end - 1:]
    parts = inner.strip()
    if not (parts.startswith("{") and parts.endswith("}")):
        raise Fail(f"bus pin {base} of {instance} is not written as a concatenation")
    items = [item.strip() for item in parts[1:-1].split(",")]
    position = len(items) - 1 - int(index[:-1])
    if position < 0:
        raise Fail(f"bit {pin} of {instance} is outside its bus")
    items[position] = expression
    return block[:start] + "{" + ", ".join(items) + "}" + block[end - 1:]


# main flow

class EcoRun:
    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.threads = max(1, min(4, args.threads))
        os.makedirs(args.work, exist_ok=True)
        for stale in glob.glob(os.path.join(args.work, "query_*.smt2")):
            os.remove(stale)

    def step(self, message):
        print(f"[{time.time() - self.started:6.1f}s] {message}", flush=True)

    # libraries and options

    def read_libraries(self):
        args = self.args
        self.library = read_library(args.liberty)
        self.kinds = [kind.strip() for kind in args.kinds.split(",") if kind.strip()]
        for kind in self.kinds:
            if kind not in self.library or self.library[kind].kind != "comb":
                raise Fail(f"spare kind {kind} is not a combinational cell of {args.liberty}")
        self.flop = self.library.get(args.flop)
        if self.flop is None or self.flop.kind != "flop":
            raise Fail(f"--flop {args.flop} is not a flip-flop of {args.liberty}")
        self.holds = {}
        for hold in args.hold:
            name, _, value = hold.partition("=")
            if value not in ("0", "1"):
                raise Fail(f"--hold {hold} must be NAME=0 or NAME=1")
            self.holds[name] = int(value)
        unknown = (instance_types(args.old) | instance_types(args.new)) - set(self.library)
        directories = [os.path.dirname(os.path.abspath(args.liberty)),
                       os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")]
        macro_libs = list(args.macro_liberty)
        for cell in sorted(unknown):
            if any(os.path.basename(path).startswith(cell) for path in macro_libs):
                continue
            path = macro_liberty(cell, directories)
            if path is None:
                raise Fail(f"no Liberty model for cell {cell}; give it with --macro-liberty")
            macro_libs.append(path)
        self.liberties = [args.liberty] + macro_libs

    # netlists and their functions

    def read_designs(self):
        args = self.args
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {label: pool.submit(yosys_json, path, args.top, self.liberties, args.work, label)
                    for label, path in (("old", args.old), ("new", args.new))}
            paths = {label: job.result() for label, job in jobs.items()}
        self.step("netlists read with yosys")
        self.aig = Aig()
        self.old_netlist = Netlist(paths["old"], args.top, "old")
        self.new_netlist = Netlist(paths["new"], args.top, "new")
        for name in self.holds:
            base = name.split("[")[0]
            if base not in self.old_netlist.ports or base not in self.new_netlist.ports:
                raise Fail(f"held port {name} is missing from a netlist")
        self.old = Design(self.old_netlist, self.library, self.aig, self.holds)
        self.new = Design(self.new_netlist, self.library, self.aig, self.holds)
        self.old.build_roles()
        self.new.build_roles()
        self.inserted_patterns = self.args.inserted_port if self.args.inserted_port is not None else ["scan_out*"]
        self.inserted = sorted(key for key in set(self.old.roles) | set(self.new.roles) if key[0] == "port" and
                               any(fnmatch.fnmatchcase(key[1], pattern) for pattern in self.inserted_patterns))
        # Scan stitching drives scan_out from the last flop of each chain while the RTL ties it low, so those
        # ports are left out of the comparison and reported.
        for key in self.inserted:
            self.old.roles.pop(key, None)
            self.new.roles.pop(key, None)
        self.step(f"functions built: {len(self.aig.left)} graph nodes, {len(self.old.roles)} old and "
                  f"{len(self.new.roles)} new endpoints")

    def live_cells(self):
        """Registers and clock gates of the new netlist that reach an output port or a macro."""
        new, aig = self.new, self.aig
        live = set()
        role_by_cell = collections.defaultdict(list)
        for key, role in new.roles.items():
            role_by_cell[role["cell"]].append(key)
        leaf_cell = {}
        for name, kind in new.kind.items():
            if kind in ("flop", "latch"):
                leaf_cell["reg:" + norm(name)] = name
            elif kind == "gate":
                leaf_cell["gate:" + norm(name)] = name
        frontier = [key for key in new.roles if key[0] in ("port", "macro")]
        seen = set()
        while frontier:
            stack = [new.roles[key]["literal"] >> 1 for key in frontier]
            frontier = []
            while stack:
                node = stack.pop()
                if node in seen or node == 0:
                    continue
                seen.add(node)
                if aig.left[node] >= 0:
                    stack.append(aig.left[node] >> 1)
                    stack.append(aig.right[node] >> 1)
                    continue
                cell = leaf_cell.get(aig.leaf_name[node])
                if cell is not None and cell not in live:
                    live.add(cell)
                    frontier.extend(role_by_cell[cell])
        return live

    # changed endpoints

    def compare(self):
        old, new = self.old, self.new
        self.simulator = Simulator(self.aig)
        self.prover = Prover(self.aig, self.simulator, self.args.work, self.threads)
        common = sorted(key for key in new.roles if key in old.roles)
        new_only = sorted(key for key in new.roles if key not in old.roles)
        self.old_only = sorted(key for key in old.roles if key not in new.roles)
        for key in self.old_only:
            if key[0] in ("port", "macro"):
                raise Fail(f"endpoint {describe(key)} of the old netlist has no counterpart in the new one")
        verdicts = self.prover.decide([(old.roles[key]["literal"], new.roles[key]["literal"]) for key in common])
        structural = sum(1 for key in common if old.roles[key]["literal"] == new.roles[key]["literal"])
        self.changed = [key for key, verdict in zip(common, verdicts) if verdict != "equal"]
        self.step(f"{len(common)} common endpoints: {structural} equal by structure, "
                  f"{len(common) - structural - len(self.changed)} proved equal, {len(self.changed)} changed "
                  f"({self.prover.sat_calls} SAT checks)")
        live = self.live_cells()
        self.new_registers = {}
        self.dead_registers = set()
        for key in new_only:
            cell = new.roles[key]["cell"]
            if key[0] == "reg" and new.kind.get(cell) == "flop":
                if cell in live:
                    self.new_registers["reg:" + key[1]] = cell
                else:
                    self.dead_registers.add(self.new_netlist.display(cell))
            elif not (key[0] in ("reg", "gate") and cell not in live):
                raise Fail(f"endpoint {describe(key)} of the new netlist has no counterpart in the old one")
        for key in self.changed:
            if old.roles[key]["clock"]:
                raise Fail(f"clock endpoint {describe(key)} changed; clock tree edits are not supported")
            if key[0] == "port":
                raise Fail(f"{describe(key)} changed; rewiring an output port is not supported")
        old_names = {norm(name) for name in self.old_netlist.cells}
        for cell in self.new_registers.values():
            if norm(cell) in old_names:
                raise Fail(f"new register {cell} has the name of an old cell")
            model = self.library[self.new_netlist.cells[cell]["type"]]
            if set(model.roles) - {"next", "clear", "clock"}:
                raise Fail(f"new register {cell} needs a set pin, which {self.args.flop} lacks")
        self.rewire = {}
        for key in self.changed:
            pin, polarity = old.rewire_pin(key)
            if pin is None:
                raise Fail(f"no single pin of {old.roles[key]['cell']} carries its {key[2]} function")
            self.rewire[key] = (old.roles[key]["cell"], pin, polarity)

    def kept_nets(self):
        """Old nets still read by some endpoint that the patch leaves alone."""
        old = self.old
        rewired = {(cell, pin) for cell, pin, _ in self.rewire.values()}
        stack = []
        for name, kind in old.kind.items():
            if kind in ("flop", "latch", "gate", "macro"):
                stack.extend(bit for pin, bit in old.input_pins(name)
                             if isinstance(bit, int) and (name, pin) not in rewired)
        for direction, bits in self.old_netlist.ports.values():
            if direction == "output":
                stack.extend(bit for bit in bits if isinstance(bit, int))
        kept = set()
        while stack:
            bit = stack.pop()
            if bit in kept:
                continue
            kept.add(bit)
            driver = old.driver.get(bit)
            if driver and driver[0] != "<port>" and old.kind[driver[0]] == "comb":
                stack.extend(b for b in old.input_bits(driver[0]).values() if isinstance(b, int))
        return kept

    # patch logic

    def flop_pin(self, role):
        """Pin of the spare flop that carries a role with its test pins low, and its polarity."""
        if role not in self.flop.roles:
            raise Fail(f"{self.args.flop} has no {role} function")
        probe = self.aig.leaf("probe:")
        env = {pin: 0 for pin, direction in self.flop.directions.items() if direction == "input"}
        for pin in sorted(tree_variables(self.flop.roles[role])):
            value = self.aig.evaluate(self.flop.roles[role], dict(env, **{pin: probe}))
            if value in (probe, probe ^ 1):
                return pin, value & 1
        raise Fail(f"{self.args.flop} with test pins low has no pin for its {role} function")

    def targets(self):
        targets = [{"kind": "role", "key": key, "polarity": self.rewire[key][2]} for key in self.changed]
        self.register_slots = []
        for cell in sorted(self.new_registers.values()):
            model = self.library[self.new_netlist.cells[cell]["type"]]
            name = self.new_netlist.display(cell)
            for role in ("next", "clear"):
                if role not in model.roles:
                    continue
                pin, polarity = self.flop_pin(role)
                key = ("reg", norm(cell), role)
                self.register_slots.append((name, pin, len(targets)))
                # The reset pin takes a net of the old reset tree as it is, picked near the new register.
                if role == "clear" and self.new.roles[key]["tree"] == ("not", ("var", "RESET_B")) \
                        and (pin, polarity) == ("RESET_B", 1):
                    bits = self.new_netlist.cells[cell]["connections"]["RESET_B"]
                    targets.append({"kind": "reset", "bit": bits[0], "register": cell, "polarity": 0})
                else:
                    targets.append({"kind": "role", "key": key, "polarity": polarity})
        return targets

    def neighbour_ranking(self, cell, cut_bits, pin):
        """Old nets on a pin of registers near a new register: ones that feed its patch, then its scope."""
        scope = norm(cell).rsplit(".", 1)[0] if "." in norm(cell) else ""
        feeding = set()
        for bit in cut_bits:
            driver = self.old.driver.get(bit)
            if driver and driver[0] != "<port>" and self.old.kind[driver[0]] == "flop":
                feeding.add(driver[0])
        scores = collections.defaultdict(lambda: [3, 0])
        for name, kind in self.old.kind.items():
            if kind != "flop":
                continue
            bits = self.old_netlist.cells[name]["connections"].get(pin)
            if not bits or not isinstance(bits[0], int):
                continue
            inside = (norm(name).rsplit(".", 1)[0] if "." in norm(name) else "") == scope
            level = 0 if name in feeding and inside else 1 if inside else 2 if name in feeding else 3
            score = scores[bits[0]]
            score[0] = min(score[0], level)
            score[1] -= int(inside)
        ordered = sorted(scores, key=lambda bit: (scores[bit][0], scores[bit][1], self.old_netlist.bit_name[bit]))
        return {bit: rank for rank, bit in enumerate(ordered)}

    def net_costs(self):
        """Setup slack and distance to the nearest free spare of each old net, by netlist name."""
        if not getattr(self.args, "net_slack", None):
            return {}
        nets = {}
        spares = []
        with open(self.args.net_slack) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    if fields[0] == "net" and len(fields) == 5:
                        slack = None if fields[2] == "none" else float(fields[2])
                        nets[fields[1].replace("\\", "")] = (slack, float(fields[3]), float(fields[4]))
                        continue
                    if fields[0] == "spare" and len(fields) == 5:
                        spares.append((float(fields[3]), float(fields[4])))
                        continue
                except ValueError:
                    pass
                raise Fail(f"{self.args.net_slack} line {number} is not understood: {line.strip()}")
        if not nets or not spares:
            raise Fail(f"{self.args.net_slack} lists {len(nets)} nets and {len(spares)} free spares")
        costs = {}
        for name, (slack, x, y) in nets.items():
            distance = min(math.hypot(x - sx, y - sy) for sx, sy in spares)
            costs[name] = (slack, distance)
        known = sum(1 for name in self.old_netlist.bit_name.values() if name in costs)
        self.step(f"net costs: {len(nets)} nets with slack, {len(spares)} free spares, "
                  f"{known} netlist nets matched")
        if known == 0:
            raise Fail(f"no net of {self.args.net_slack} matches a netlist name")
        return costs

    def search(self):
        clock_literals = {role["literal"] >> 1 for role in self.old.roles.values() if role["clock"]}
        self.patcher = Patcher(self.aig, self.simulator, self.prover, self.old, self.new,
                               {leaf: self.new_netlist.display(cell) for leaf, cell in self.new_registers.items()},
                               self.kept_nets(), clock_literals, self.net_costs())
        self.outputs, rounds = self.patcher.run(
            self.targets(), lambda cell, cuts: self.neighbour_ranking(cell, cuts, "RESET_B"))
        self.step(f"cut points found in {rounds} round(s): {len(self.patcher.cuts)} cuts, "
                  f"{len(self.patcher.gates)} new gates joined the patch")

    def clocks(self):
        self.clock_of = {}
        for cell in self.new_registers.values():
            clock_literal = self.new.roles[("reg", norm(cell), "clock")]["literal"]
            ranking = self.neighbour_ranking(cell, set(self.patcher.cuts), "CLK")
            options = []
            for name, kind in self.old.kind.items():
                key = ("reg", norm(name), "clock")
                if kind != "flop" or key not in self.old.roles or self.old.roles[key]["literal"] != clock_literal:
                    continue
                bit = self.old_netlist.cells[name]["connections"]["CLK"][0]
                options.append((ranking[bit], self.old_netlist.bit_name[bit]))
            if options:
                self.clock_of[cell] = min(options)[1]
                continue
            leaf = self.aig.leaf_name.get(clock_literal >> 1, "")
            if clock_literal & 1 or not leaf.startswith("port:") or leaf[5:] not in self.old_netlist.bit_name.values():
                raise Fail(f"no old clock net matches the clock of new register {cell}")
            self.clock_of[cell] = leaf[5:]

    # mapping onto the spare kinds

    def map(self):
        work = self.args.work
        logic_path = os.path.join(work, "patch_logic.v")
        reduced = os.path.join(work, "spare_kinds.lib")
        reduced_library(self.args.liberty, set(self.kinds), reduced)
        port_sources = write_patch_logic(self.patcher.patch, self.outputs, logic_path)
        mapped, script = map_patch(logic_path, reduced, set(self.kinds), self.library, work)
        self.step(f"patch mapped with abc (script {script}): {len(mapped['cells'])} cells")
        if len(mapped["cells"]) > self.args.max_gates:
            raise Fail(f"patch needs {len(mapped['cells'])} gates, more than --max-gates {self.args.max_gates}")

        bit_source = {}
        for name, info in mapped["ports"].items():
            if info["direction"] == "input":
                kind, _, value = port_sources[name].partition(":")
                bit_source[info["bits"][0]] = ({"net": self.old_netlist.bit_name[int(value)]} if kind == "net"
                                               else {"register": value})
        driven_by = {}
        for name, cell in mapped["cells"].items():
            cell["port_directions"] = dict(self.library[cell["type"]].directions)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    driven_by[bits[0]] = name
        order = []

        def place(name):
            if name in order:
                return
            cell = mapped["cells"][name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and bits[0] in driven_by:
                    place(driven_by[bits[0]])
            order.append(name)

        for name in sorted(mapped["cells"]):
            place(name)
        gate_id = {name: f"p{index}" for index, name in enumerate(order)}

        def source(bit):
            if bit in ("0", "1"):
                return {"const": int(bit)}
            if bit in driven_by:
                return {"gate": gate_id[driven_by[bit]]}
            if bit in bit_source:
                return bit_source[bit]
            raise Fail("the mapped patch has an undriven net")

        self.gates = []
        for name in order:
            cell = mapped["cells"][name]
            pins = {pin: source(bits[0]) for pin, bits in sorted(cell["connections"].items())
                    if cell["port_directions"][pin] == "input"}
            output = [pin for pin in cell["connections"] if cell["port_directions"][pin] == "output"][0]
            self.gates.append({"id": gate_id[name], "cell": cell["type"], "pins": pins, "output": output})
        sources = [source(mapped["ports"][f"out{index}"]["bits"][0]) for index in range(len(self.outputs))]
        self.endpoints = []
        for index, key in enumerate(self.changed):
            cell, pin, _ = self.rewire[key]
            self.endpoints.append({"instance": cell, "pin": pin, "from": sources[index]})
        self.registers = []
        for cell in sorted(self.new_registers.values()):
            name = self.new_netlist.display(cell)
            pins = {pin: sources[index] for register, pin, index in self.register_slots if register == name}
            self.registers.append({"name": name, "cell": self.args.flop, "pins": pins, "clock": self.clock_of[cell]})

    def check_spares(self):
        self.spares = collections.Counter(cell["type"] for name, cell in self.old_netlist.cells.items()
                                          if name.split("/")[-1].startswith("spare_"))
        needed = collections.Counter(gate["cell"] for gate in self.gates)
        needed += collections.Counter(register["cell"] for register in self.registers)
        if self.spares:
            short = {kind: f"{count} needed, {self.spares.get(kind, 0)} spare" for kind, count in needed.items()
                     if self.spares.get(kind, 0) < count}
            if short:
                raise Fail(f"not enough spare cells: {short}")

    # patched netlist proof

    def verify(self):
        args = self.args
        net_ref = {name: self.old_netlist.bit_ref[bit] for bit, name in self.old_netlist.bit_name.items()}
        gate_wire = {gate["id"]: f"eco_{gate['id']}_net" for gate in self.gates}
        register_wire = {register["name"]: f"eco_reg{index}_q" for index, register in enumerate(self.registers)}

        def reference(source):
            if "net" in source:
                return net_ref[source["net"]]
            if "gate" in source:
                return gate_wire[source["gate"]]
            if "register" in source:
                return register_wire[source["register"]]
            return f"1'b{source['const']}"

        edits = collections.defaultdict(dict)
        for endpoint in self.endpoints:
            edits[endpoint["instance"]][endpoint["pin"]] = reference(endpoint["from"])
        instances = []
        for gate in self.gates:
            connections = [f".{pin}({reference(source)})" for pin, source in gate["pins"].items()]
            connections.append(f".{gate['output']}({gate_wire[gate['id']]})")
            instances.append(f" {gate['cell']} eco_{gate['id']} ({', '.join(connections)});\n")
        flop_output = [pin for pin, direction in self.flop.directions.items() if direction == "output"][0]
        for register in self.registers:
            connections = [f".{pin}({reference(source)})" for pin, source in register["pins"].items()]
            connections.append(f".CLK({net_ref[register['clock']]})")
            connections += [f".{pin}(1'b0)" for pin, direction in self.flop.directions.items()
                            if direction == "input" and pin not in register["pins"] and pin != "CLK"]
            connections.append(f".{flop_output}({register_wire[register['name']]})")
            instances.append(f" {args.flop} {escape(register['name'])} ({', '.join(connections)});\n")
        patched_path = os.path.join(args.work, "old_patched.v")
        edit_old_verilog(args.old, patched_path, edits, list(gate_wire.values()) + list(register_wire.values()),
                         instances)
        netlist = Netlist(yosys_json(patched_path, args.top, self.liberties, args.work, "patched"), args.top, "old")
        patched = Design(netlist, self.library, self.aig, self.holds)
        patched.build_roles()
        for key in self.inserted:
            patched.roles.pop(key, None)
        self.step("patched netlist read back")

        old, new = self.old, self.new
        touched = [key for key in old.roles if key not in self.changed and
                   (key not in patched.roles or patched.roles[key]["literal"] != old.roles[key]["literal"])]
        if touched:
            raise Fail(f"the patch touches unchanged endpoint {describe(touched[0])} (and {len(touched) - 1} more)")
        extra = [key for key in patched.roles
                 if key not in old.roles and not (key[0] == "reg" and "reg:" + key[1] in self.new_registers)]
        if extra:
            raise Fail(f"the patched netlist has unexpected endpoint {describe(extra[0])}")
        keys = list(self.changed)
        keys += [key for key in new.roles if key[0] == "reg" and "reg:" + key[1] in self.new_registers]
        missing = [key for key in keys if key not in patched.roles]
        if missing:
            raise Fail(f"endpoint {describe(missing[0])} is missing from the patched netlist")
        verdicts = self.prover.decide([(patched.roles[key]["literal"], new.roles[key]["literal"]) for key in keys])
        unproven = [key for key, verdict in zip(keys, verdicts) if verdict != "equal"]
        if unproven:
            raise Fail(f"patched endpoint {describe(unproven[0])} does not match the new netlist")
        self.step(f"proved {len(keys)} patched endpoints equal to the new netlist, "
                  f"{len(old.roles) - len(self.changed)} others untouched")

    # results

    def no_change(self):
        with open(self.args.out, "w") as handle:
            json.dump({"registers": [], "gates": [], "endpoints": [], "cuts": [], "changed": [], "proved": True},
                      handle, indent=2)
            handle.write("\n")
        print(f"no endpoint changed: every common endpoint proved equal, empty patch written to {self.args.out}")
        if self.dead_registers:
            print(f"new registers without a load, not built: {', '.join(sorted(self.dead_registers))}")
        print(f"run time {time.time() - self.started:.1f} s")

    def write(self):
        sources = [source for gate in self.gates for source in gate["pins"].values()]
        sources += [endpoint["from"] for endpoint in self.endpoints]
        sources += [source for register in self.registers for source in register["pins"].values()]
        used = {source["net"] for source in sources if "net" in source}
        name_of = self.old_netlist.bit_name
        self.cuts = [{"net": name_of[bit], "equals": equals, "inverted": inverted}
                     for bit, (equals, inverted) in sorted(self.patcher.cuts.items(), key=lambda item: name_of[item[0]])
                     if name_of[bit] in used]
        self.descriptions = [f"{self.rewire[key][0]} {self.rewire[key][1]} ({key[2]})" for key in self.changed]
        self.descriptions += [f"{register['name']} (new register)" for register in self.registers]
        result = {"registers": self.registers, "gates": self.gates, "endpoints": self.endpoints, "cuts": self.cuts,
                  "changed": self.descriptions, "proved": True}
        with open(self.args.out, "w") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")

    def summary(self):
        print("changed endpoints:")
        for text in self.descriptions:
            print(f"  {text}")
        if self.inserted:
            print(f"output ports left out as scan-inserted ({', '.join(self.inserted_patterns)}): {len(self.inserted)}")
        if self.dead_registers:
            print(f"new registers without a load, not built: {', '.join(sorted(self.dead_registers))}")
        if self.old_only:
            names = sorted({self.old.roles[key]["cell"] for key in self.old_only})
            print(f"old-only endpoints left alone: {len(self.old_only)} on {len(names)} cells "
                  f"({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")
        for text in self.patcher.decomposed:
            print(f"split: {text}")
        for text in self.patcher.rebuilt:
            print(f"rebuilt: {text}")
        print("cut points:")
        for cut in self.cuts:
            print(f"  {cut['net']:<32} = {'~' if cut['inverted'] else ''}{cut['equals']}")
        for register in self.registers:
            print(f"new register {register['name']} ({register['cell']}): clock {register['clock']}, "
                  + ", ".join(f"{pin} <- {json.dumps(source)}" for pin, source in register["pins"].items()))
        for endpoint in self.endpoints:
            print(f"rewire {endpoint['instance']} {endpoint['pin']} <- {json.dumps(endpoint['from'])}")
        kinds = collections.Counter(gate["cell"] for gate in self.gates)
        print("patch gates: " + (", ".join(f"{count} x {kind}" for kind, count in sorted(kinds.items())) or "none")
              + f" ({len(self.gates)} in all)")
        if not self.spares:
            print("no spare_* cells in the old netlist, spare budget not checked")
        print(f"SAT checks: {self.prover.sat_calls}; undriven old nets seen: {len(self.old.undriven)}")
        print(f"wrote {self.args.out}; run time {time.time() - self.started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the signed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--kinds", required=True, help="spare cell kinds the patch may use, comma separated")
    parser.add_argument("--flop", required=True, help="spare flop kind for new registers")
    parser.add_argument("--hold", action="append", default=[], help="input port held constant, NAME=0 or NAME=1")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--inserted-port", action="append", default=None,
                        help="output ports that scan stitching drives, left out of the comparison (default scan_out*)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-gates", type=int, default=200)
    parser.add_argument("--net-slack", help="setup slack and place of every net and free spare, from eco_net_slack.tcl")
    run = EcoRun(parser.parse_args())
    run.read_libraries()
    run.read_designs()
    run.compare()
    if not run.changed and not run.new_registers:
        run.no_change()
        return
    run.search()
    run.clocks()
    run.map()
    run.check_spares()
    run.verify()
    run.write()
    run.summary()


def entry():
    outcome = {}

    def target():
        try:
            main()
            outcome["code"] = 0
        except Fail as error:
            print(f"FAIL: {error}", flush=True)
            outcome["code"] = 1
        except SystemExit as error:
            outcome["code"] = error.code if isinstance(error.code, int) else 1
        except Exception as error:
            import traceback
            traceback.print_exc()
            print(f"FAIL: internal error: {error!r}", flush=True)
            outcome["code"] = 1

    # Run in a thread with a large stack, since the walk recurses through deep cones.
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    sys.exit(outcome.get("code", 1))


if __name__ == "__main__":
    entry()
