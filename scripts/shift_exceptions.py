#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text, wanted):
    """Returns {cell: body} for the named cells, each body up to its closing brace."""
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"cell {name} has no closing brace")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found[name] = text[match.end():position - 1]
    return found


def register_function(body):
    """Returns (next_state, clocked_on) of the cell's ff group, or None."""
    match = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", body)
    if match is None:
        return None
    group = match.group(1)
    state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group)
    clock = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", group)
    if state is None or clock is None:
        return None
    return state.group(1), clock.group(1)


class Expression:
    """A Liberty Boolean function: ! and ' for not, * & or a space for and, + | for or, ^ for xor."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"unread characters in the function {text!r}")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unread end of the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in a function")
            return node
        if token in ("0", "1"):
            return ("constant", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in a function")
        return ("pin", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def ignores(expression, pin, constants):
    """True when no assignment of the free inputs lets the pin change the function."""
    free = sorted(expression.names() - {pin} - set(constants))
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, bits))
        if expression.value({**values, pin: 0}) != expression.value({**values, pin: 1}):
            return False, dict(zip(free, bits))
    return True, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the end pins written by shift_exceptions.tcl")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    rows = []
    asynchronous = []
    with open(arguments.pins) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"FAIL: unread line in {arguments.pins}: {line.strip()}")
            if fields[1] == "asynchronous input":
                asynchronous.append(fields)
            else:
                rows.append(fields)

    cells = {row[2] for row in rows}
    bodies = {}
    for path in arguments.liberty:
        for name, body in cell_groups(read_text(path), cells - set(bodies)).items():
            bodies[name] = body

    lines = []
    failures = 0
    functions = {}
    for exception, pin, cell, library_pin, case_values in rows:
        verdict = ""
        if cell not in bodies:
            verdict = f"no Liberty file describes {cell}"
        else:
            if cell not in functions:
                found = register_function(bodies[cell])
                functions[cell] = None if found is None else (Expression(found[0]), found[1])
            if functions[cell] is None:
                verdict = f"{cell} has no register function"
            else:
                expression, clock = functions[cell]
                constants = {}
                for item in case_values.split():
                    name, value = item.split("=", 1)
                    if value in ("0", "1") and name != library_pin:
                        constants[name] = int(value)
                if library_pin == clock:
                    verdict = f"{library_pin} is the clock of {cell}"
                else:
                    ignored, witness = ignores(expression, library_pin, constants)
                    held = " ".join(f"{name}={value}" for name, value in sorted(constants.items())) or "nothing held"
                    if ignored:
                        lines.append(f"ignored  {pin}  {cell}, {held}")
                        continue
                    reads = " ".join(f"{name}={value}" for name, value in sorted(witness.items()))
                    verdict = f"{cell} reads {library_pin} with {held}, at {reads}"
        failures += 1
        lines.append(f"READ     {pin}  {verdict}")

    with open(arguments.report, "w") as handle:
        for fields in asynchronous:
            handle.write(f"outside  exception {fields[0]} starts at ports only: {fields[2]}\n")
        for line in lines:
            handle.write(line + "\n")
        if not rows:
            handle.write("no end pins to judge\n")
        verdict = "PASS" if rows and not failures else "FAIL"
        handle.write(f"SHIFT EXCEPTIONS {verdict}: {len(rows) - failures} of {len(rows)} end pins ignored by their cells\n")

    with open(arguments.report) as handle:
        summary = handle.read().splitlines()
    for line in summary:
        if not line.startswith("ignored"):
            print(line)
    return 0 if rows and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
