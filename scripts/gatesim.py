"""Netlist reading, cell models and Icarus runs shared by the scan and reset checks."""
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.environ.get("CHECKS_DIR", os.path.join(ROOT, "build", "checks"))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = [os.path.join(ROOT, "rtl", "macros", name)
                for name in ("fakeram7_256x256.sv", "fakeregfile_64x64.sv")]
DESIGNS = {
    "tile": ("saale_tile", os.path.join(ROOT, "build/saale_tile/results/asap7/saale_tile/base/6_final.odb")),
    "top": ("saale_tcl", os.path.join(ROOT, "build/saale_tcl/results/asap7/saale_tcl/base/6_final.odb")),
}


class CheckError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb), msb None for a scalar
        self.order = []
        self.instances = []      # (master, name, {pin: [bit expressions]})
        self.assigns = []        # (left bits, right bits)

    def bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise CheckError("netlist ends early")
        if value is not None and item[1] != value:
            raise CheckError(f"expected '{value}', found '{item[1]}' at token {self.at}")
        self.at += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, widths):
        """A connection as a list of bit names, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            size = int(width)
            return [f"1'b{(number >> index) & 1}" for index in range(size - 1, -1, -1)]
        if kind != "name":
            raise CheckError(f"unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        if value in widths:
            msb, lsb = widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take()[1])
        widths = {}
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    if msb is not None:
                        widths[name] = (msb, lsb)
                    if value != "wire":
                        module.ports[name] = (value, msb, lsb)
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(widths)
                self.take("=")
                right = self.expression(widths)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(widths) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((value, name, pins))
            else:
                raise CheckError(f"unexpected '{value}' in module {module.name}")


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def model_ports():
    """Output pins and port order of every kit cell model, for the R, L and SL names."""
    outputs = {}
    orders = {}
    for name in KIT_FILES + [KIT_SEQUENTIAL]:
        with open(os.path.join(KIT_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule",
                                 text, flags=re.M | re.S):
            base, ports, body = match.groups()
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            found = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, flags=re.M):
                found |= {port.strip() for port in declaration.group(1).split(",")}
            for vt in ("R", "L", "SL"):
                outputs[f"{base}_ASAP7_75t_{vt}"] = found
                orders[f"{base}_ASAP7_75t_{vt}"] = order
    return outputs, orders


def macro_outputs():
    outputs = {}
    for path in MACRO_MODELS:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"module\s+(\w+)", text).group(1)
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    return outputs


# CONNECTIVITY
class Graph:
    """Drivers and loads of every net of one module, with assign aliases merged."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[self.find(target)] = self.find(source)
        self.loads = {}
        self.drivers = {}
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                outs = {pin for pin, (direction, _, _) in child.ports.items() if direction == "output"}
                widths = {pin: child.bits(pin) for pin in child.ports}
            else:
                outs = outputs.get(master)
                if outs is None:
                    raise CheckError(f"no model for cell {master} ({name})")
                widths = {}
            for pin, bits in pins.items():
                names = widths.get(pin, [pin] if len(bits) == 1 else
                                   [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)])
                if len(names) != len(bits):
                    raise CheckError(f"{name}.{pin} has {len(bits)} bits, {master} has {len(names)}")
                table = self.drivers if pin in outs else self.loads
                for pin_bit, net in zip(names, bits):
                    table.setdefault(self.find(net), []).append((master, name, pin_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CELL MODELS
def write_file(path, text):
    """Write through a temporary file, since two checks may prepare the models at once."""
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def prepare_models():
    """Models under build/checks: the kit's sequential file with 10 ps on every
    flop and latch output, and L and SL names for every R cell."""
    os.makedirs(WORK, exist_ok=True)
    source = os.path.join(KIT_MODELS, KIT_SEQUENTIAL)
    if not os.path.isfile(source):
        raise CheckError(f"missing kit model {source}")

    # The clock tree is zero-delay in Icarus, so a flop's output must move
    # after every clock edge has arrived, or a shift races through.
    with open(source) as handle:
        text = handle.read()
    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
    if count < 20:
        raise CheckError(f"only {count} flop outputs found in {source}")
    sequential = os.path.join(WORK, "asap7_seq_delayed.v")
    write_file(sequential, f"// Written by scripts/gatesim.py from {source}: flop and latch outputs delayed by 10 ps.\n"
               + delayed)

    outputs, orders = model_ports()
    wrappers = os.path.join(WORK, "asap7_vt_names.v")
    lines = ["// Written by scripts/gatesim.py: L and SL cell names on the kit's R models.", "`timescale 1ns/10ps"]
    for cell, order in sorted(orders.items()):
        if cell.endswith("_R"):
            continue
        base = re.sub(r"_(L|SL)$", "_R", cell)
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {'output' if port in outputs[cell] else 'input'} {port};")
        if order:
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
    write_file(wrappers, "\n".join(lines) + "\n")
    files = [os.path.join(KIT_MODELS, name) for name in KIT_FILES] + [sequential, wrappers] + MACRO_MODELS
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing model {path}")
    return files


# NETLIST FROM A DATABASE
def netlist_of(path, name):
    """The path itself for a netlist, or a netlist written from the database."""
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    if path.endswith(".v"):
        return path
    openroad = shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad is not on the path")
    os.makedirs(WORK, exist_ok=True)
    stem = os.path.splitext(os.path.basename(path))[0]
    netlist = os.path.join(WORK, f"{name}_{stem}.v")
    script = os.path.join(WORK, f"{name}_{stem}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run([openroad, "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write a netlist from {path}:\n{result.stdout[-2000:]}")
    return netlist


def load_design(level, tile, block):
    """Modules, top module and netlist files of a level; the block takes the tile's own netlist."""
    tile_netlist = netlist_of(tile, "saale_tile")
    modules = read_netlist(tile_netlist)
    if "saale_tile" not in modules:
        raise CheckError(f"{tile_netlist} has no module saale_tile")
    if level == "tile":
        return modules, modules["saale_tile"], [tile_netlist]
    block_netlist = netlist_of(block, "saale_tcl")
    block_modules = read_netlist(block_netlist)
    if "saale_tcl" not in block_modules:
        raise CheckError(f"{block_netlist} has no module saale_tcl")
    if "saale_tile" in block_modules:
        raise CheckError(f"{block_netlist} defines saale_tile itself")
    modules.update(block_modules)
    return modules, modules["saale_tcl"], [tile_netlist, block_netlist]


def instance(module, connections):
    """The design's instance in a testbench: named ports as given, other inputs low, other outputs open."""
    items = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if port in connections:
            items.append(f".{port}({connections[port]})")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            items.append(f".{port}({width}'d0)")
        else:
            items.append(f".{port}()")
    return [f"  {module.name} dut ("] + [f"    {item}," for item in items[:-1]] + [f"    {items[-1]}", "  );"]


# ICARUS
def simulate(name, sources, top, timeout):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        raise CheckError("iverilog or vvp is not on the path")
    image = os.path.join(WORK, f"{name}.vvp")
    command = [iverilog, "-g2012", "-s", top, "-o", image] + sources
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    problems = [line for line in result.stdout.splitlines()
                if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line
                and "timescale" not in line]
    if result.returncode:
        raise CheckError("iverilog failed:\n" + "\n".join(problems[-30:]))
    # The log is written as the simulation runs, so that a long shift can be followed.
    log_path = os.path.join(WORK, f"{name}.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen([vvp, "-n", image], stdout=log, stderr=subprocess.STDOUT, text=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"simulation {name} ran out of its {timeout} s, see {log_path}")
    with open(log_path) as handle:
        output = handle.read()
    if process.returncode:
        raise CheckError(f"vvp ended with {process.returncode}:\n{output[-2000:]}")
    return output
