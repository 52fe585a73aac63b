import glob
import json
import os
import re
import subprocess

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
THRESHOLDS = ("L", "R", "SL")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


class NetlistError(Exception):
    pass


# CELL MODELS
# The kit ships simulation models under RVT names only. Every threshold of a
# cell has the same function, so each model is written again under the L and
# SL names.
def kit_models(folder):
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(KIT_MODELS, "empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        raise NetlistError(f"cell models missing in {KIT_MODELS}")
    os.makedirs(folder, exist_ok=True)
    files = []
    for threshold in THRESHOLDS:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            name = os.path.basename(source)[:-2]
            target = os.path.join(folder, f"{name}_{threshold}.v")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(target)
    return files


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", declaration.group(1))
                pins.update(name for name in re.findall(r"\w+", body))
            outputs[match.group(1)] = pins
    return outputs


# NETLIST
# One flat module. Names lose the backslash of an escaped name, and a bus bit
# is written name[index].
class Netlist:

    def __init__(self, path, outputs):
        self.ports = {}          # port bit -> input or output
        self.cells = {}          # instance -> (cell, {pin: net})
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> (instance, pin)
        self.outputs = outputs
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    # TOKENS
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    # STATEMENTS
    def parse(self):
        self.take("module")
        self.name = self.plain(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                self.declaration(token)
            elif token == "wire":
                while self.take() != ";":
                    pass
            elif token == "assign":
                raise NetlistError("assign statements are not handled")
            else:
                self.instance(self.plain(token))

    def range_bits(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def declaration(self, direction):
        bits = self.range_bits()
        while True:
            name = self.plain(self.take())
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction
            if self.take() == ";":
                return

    def net(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.net())
                if self.take() == "}":
                    return nets
        if "'" in token:
            return [None] * int(token.split("'")[0])
        name = self.plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            index = self.take()
            self.take("]")
            name = f"{name}[{index}]"
        return [name]

    def instance(self, cell):
        name = self.plain(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek() == ")" else self.net()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                # A concatenation lists the highest bit first.
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (cell, pins)

    # CONNECTIVITY
    def connect(self):
        for name, (cell, pins) in self.cells.items():
            if cell not in self.outputs:
                raise NetlistError(f"no model of cell {cell} (instance {name})")
            outputs = self.outputs[cell]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# SIMULATION
# Returns the exit status, None after a timeout, and the log.
def simulator(command, log, top, file_list, options=(), plusargs=(), timeout=900):
    arguments = [*command, *options, log, top, file_list, *plusargs]
    try:
        status = subprocess.run(arguments, timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return None, ""
    with open(log, errors="replace") as handle:
        return status, handle.read()


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return ([os.path.join(ROOT, path) for path in design["files"]],
            [os.path.join(ROOT, path) for path in design["bench"]["files"]])


def sram_models():
    return sorted(glob.glob(os.path.join(ROOT, "rtl/models/fakeram7_*.sv")))


def write_list(path, files):
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise NetlistError(f"missing source files: {' '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path
