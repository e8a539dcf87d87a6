# Netlist logic simulation

import collections
import glob
import gzip
import os
import random
import re

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
STATE_CELLS = ("SDF", "DLL", "fakeram", "ICG")
WIDTH = 1024
ALL = (1 << WIDTH) - 1


def parse_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = [kind, pins]
    if not cells:
        raise RuntimeError(f"no cells in {path}")
    return cells


# Read cell functions from the slow corner's Liberty
def cell_functions():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    functions = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_2*.lib*")):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + (following.start() if following else len(text) - start)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[match.group(1)] = pins
    if not functions:
        raise RuntimeError(f"no cell functions in {folder}")
    return functions


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.code = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def compiled(self, kind, pin):
        key = (kind, pin)
        if key not in self.code:
            function = self.functions[kind][pin]
            names = sorted(set(re.findall(r"\b[A-Z][A-Z0-9]*\b", function)))
            python = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]',
                            function.replace("!", "~").replace("*", "&").replace("+", "|"))
            if function.strip() in ("0", "1"):
                python = "ALL" if function.strip() == "1" else "0"
            self.code[key] = (names, compile(python, kind + pin, "eval"))
        return self.code[key]

    # Evaluate nets on demand
    # Each value holds WIDTH random cycles at once, one bit each. Registers, latches and
    # macro outputs take the given state, and undriven nets the given inputs.
    def evaluate(self, state, inputs):
        values = {}
        for name, (kind, pins) in self.cells.items():
            if kind.startswith(STATE_CELLS):
                for pin, net in pins.items():
                    if pin == "QN":
                        values[net] = ~state[name] & ALL
                    elif pin in OUTPUTS or (kind.startswith("fakeram") and pin.startswith("rd_out")):
                        values[net] = state[name]
        values.update(inputs)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise KeyError(f"net {current} has no driver")
                cell, pin = self.driver[current]
                kind, pins = self.cells[cell]
                names, code = self.compiled(kind, pin)
                pending = [pins[name] for name in names if pins[name] not in values]
                if pending:
                    if len(stack) > 200000:
                        raise RuntimeError(f"combinational loop at {current}")
                    stack.extend(pending)
                    continue
                v = {name: values[pins[name]] for name in names}
                values[current] = eval(code) & ALL
                stack.pop()
            return values[net]
        return value

    def random_state(self, seed, bias):
        generator = random.Random(seed)
        state = {name: generator.getrandbits(WIDTH) for name, (kind, pins) in sorted(self.cells.items())
                 if kind.startswith(STATE_CELLS)}
        inputs = {net: generator.getrandbits(WIDTH) for net in sorted(n for n in self.loads if n not in self.driver)}
        for name, share in bias.items():
            bits = 0
            for index in range(WIDTH):
                if generator.random() < share:
                    bits |= 1 << index
            state[name] = bits
        return state, inputs
