# Netlist simulation

import os
import signal
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_SUFFIX = "_ASAP7_75t_"
SEQUENTIAL_PRIMITIVES = ("altos_dff", "altos_latch")
CLOCK_GATES = ("ICG",)
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def log(tag, text):
    print(f"{tag}: {text}", flush=True)


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {folder}")
    return files


# Parse structural netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.instances = {}
        self.assigns = []
        self.modules = []
        if not self.path.is_file():
            raise CheckError(f"netlist {self.path} is missing")
        self._read()

    def _read(self):
        statement = []
        header = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("//"):
                    continue
                if header:
                    header = not stripped.endswith(";")
                    continue
                if statement:
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        self._instance(" ".join(statement), number)
                        statement = []
                    continue
                word = stripped.split()[0]
                if word == "module":
                    self.modules.append(stripped.split()[1].split("(")[0])
                    header = not stripped.endswith(";")
                    continue
                if word in KEYWORDS or stripped.startswith((")", ".")):
                    match = ASSIGN.match(stripped)
                    if match:
                        self.assigns.append((match.group(1), match.group(2)))
                    elif word == "assign":
                        raise CheckError(f"{self.path}:{number}: unparsed assign: {stripped}")
                    continue
                if INSTANCE.match(stripped):
                    statement = [stripped]
                    if stripped.endswith(";"):
                        self._instance(stripped, number)
                        statement = []
                    continue
                raise CheckError(f"{self.path}:{number}: unparsed line: {stripped[:80]}")
        if statement:
            raise CheckError(f"{self.path}: unterminated instance {statement[0][:80]}")
        if len(self.modules) != 1:
            raise CheckError(f"{self.path}: expected one flat module, found {len(self.modules)}")

    def _instance(self, text, number):
        match = INSTANCE.match(text)
        if not match:
            raise CheckError(f"{self.path}:{number}: unparsed instance: {text[:80]}")
        master, name, rest = match.groups()
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        pins = {pin: net for pin, net in CONNECTION.findall(rest)}
        self.instances[name] = (master, pins)

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})


# Read kit cell models
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_kit_models():
    models = {}
    for path in kit_model_files():
        text = path.read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            directions = {}
            for kind, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            sequential = any(primitive in body for primitive in SEQUENTIAL_PRIMITIVES)
            models[name] = {"ports": order, "directions": directions, "sequential": sequential}
    return models


def kit_name(master):
    if KIT_SUFFIX not in master:
        return None
    base, _ = master.rsplit(KIT_SUFFIX, 1)
    return f"{base}{KIT_SUFFIX}R"


# Write cell library
# The kit ships RVT models only, so every flavour of a cell is a wrapper around the RVT model,
# renamed in a run-time copy. Sequential outputs get a small delay, because the clock trees
# are zero-delay buffers here and a flop deeper in a tree would otherwise take its
# neighbour's new value on the same edge. A clock gate's output is part of the tree, so it
# gets no delay, or its flops would take their neighbours' new values instead.
def write_cell_library(masters, out_dir, output_delay_ns):
    models = read_kit_models()
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    renamed = out_dir / "kit_models.v"
    with open(renamed, "w") as handle:
        for path in kit_model_files():
            text = path.read_text()
            handle.write(f"// {path}, modules renamed with the suffix _kit\n")
            handle.write(MODULE.sub(lambda m: m.group(0).replace(m.group(1), m.group(1) + "_kit", 1), text))
            handle.write("\n")
    wrappers = out_dir / "cell_wrappers.v"
    sequential = 0
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for master in masters:
            model = models.get(kit_name(master) or "")
            if model is None:
                if master.startswith(EMPTY_CELLS):
                    handle.write(f"module {master};\nendmodule\n\n")
                    continue
                if KIT_SUFFIX in master:
                    raise CheckError(f"no kit model for {master}")
                continue
            ports = model["ports"]
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  {model['directions'][port]} {port};\n")
            outputs = [port for port in ports if model["directions"][port] == "output"]
            delayed = model["sequential"] and not master.startswith(CLOCK_GATES)
            connections = []
            for port in ports:
                if delayed and port in outputs:
                    handle.write(f"  wire {port}_cell;\n")
                    connections.append(f".{port}({port}_cell)")
                else:
                    connections.append(f".{port}({port})")
            handle.write(f"  {kit_name(master)}_kit kit ({', '.join(connections)});\n")
            if delayed:
                sequential += 1
                for port in outputs:
                    handle.write(f"  assign #{output_delay_ns} {port} = {port}_cell;\n")
            handle.write("endmodule\n\n")
    return [renamed, wrappers], models, sequential


# Run the simulator
def simulator_command(files, top, plusargs, run_dir):
    template = os.environ.get("SIMULATOR")
    if not template:
        raise CheckError("SIMULATOR is not set (the simulator command, with {files} and {top})")
    file_list = Path(run_dir) / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(template.format(files=file_list, top=top))
    return command + list(plusargs)


def run_simulation(files, top, plusargs, run_dir, timeout_s, tag):
    run_dir = Path(run_dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    command = simulator_command(files, top, plusargs, run_dir)
    log_path = run_dir / "sim.log"
    log(tag, f"simulating in {run_dir} (log {log_path.name}, time-out {timeout_s} s)")
    start = time.time()

    # Stop the whole process group on a time-out
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except FileNotFoundError as error:
            raise CheckError(f"simulator not found: {error}")
        try:
            returncode = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout_s} s ({log_path})")
    lines = log_path.read_text().splitlines()[1:]
    log(tag, f"simulation ended with exit code {returncode} after {time.time() - start:.0f} s")
    if returncode != 0:
        tail = "\n".join(lines[-10:])
        raise CheckError(f"simulation failed with exit code {returncode} ({log_path}):\n{tail}")
    return lines


def finish(tag, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {tag} {figure}", flush=True)
    sys.exit(0 if passed else 1)


def main_guard(tag, body):
    try:
        body()
    except CheckError as error:
        log(tag, f"error: {error}")
        finish(tag, False, "(could not run)")
    except Exception as error:
        log(tag, f"crash: {type(error).__name__}: {error}")
        finish(tag, False, "(crashed)")
