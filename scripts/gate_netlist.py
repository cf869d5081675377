"""Reader for flat gate-level Verilog netlists, with pin directions from the cell models."""
import glob
import gzip
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[().,;{}\[\]:#=]")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def base_name(cell):
    """Cell name without the kit's threshold suffix, e.g. SDFHx1."""
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_directions(paths):
    """Output pins of every module in the given model files, keyed by module name."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = COMMENTS.sub(" ", stream.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word not in ("logic", "reg", "wire", "signed", "input", "output"):
                        pins.add(word)
            outputs[match.group(1)] = pins
    return outputs


def kit_directions(paths):
    """Output pins by cell; the kit's models are written for RVT cells, whose pins the other flavours share."""
    outputs = read_directions(paths)
    for name in list(outputs):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs.setdefault(name[:-1] + flavour, outputs[name])
    return outputs


def model_files(flow_home, extra=()):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    # dff.v repeats the flip-flop models in a simpler form for another simulator; the kit's own are kept.
    files = sorted(path for path in glob.glob(os.path.join(stdcell, "*.v")) if os.path.basename(path) != "dff.v")
    if not files:
        raise NetlistError(f"no cell models in {stdcell}")
    return files + list(extra)


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.ports = {}          # port bit -> "input" or "output"
        self.cells = {}          # instance -> (cell, {pin: [net bits]})
        self.driver = {}         # net bit -> (instance, pin) or ("<port>", name)
        self.loads = {}          # net bit -> [(instance, pin)]
        self.outputs = outputs
        self.module = None
        self._read(path)

    def _read(self, path):
        with open(path, errors="replace") as stream:
            text = COMMENTS.sub(" ", stream.read())
        tokens = TOKEN.findall(text)
        modules = [i for i, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        position = modules[0] + 1
        self.module = tokens[position]
        position = tokens.index(";", position) + 1
        widths = {}
        statement = []
        unknown_cells = set()
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement, widths)
            elif head == "assign":
                self._assign(statement, widths)
            elif head == "endmodule":
                break
            else:
                self._instance(statement, widths, unknown_cells)
            statement = []
        if statement and statement[0] != "endmodule":
            raise NetlistError(f"{path}: unterminated statement {' '.join(statement[:6])}")
        if unknown_cells:
            raise NetlistError(f"no model gives the pin directions of {', '.join(sorted(unknown_cells)[:8])}")

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _declare(self, statement, widths):
        kind = statement[0]
        rest = [t for t in statement[1:] if t not in ("wire", "logic", "reg", "signed")]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = self._name(token)
            widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                for bit in self._bits(name, widths):
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("<port>", bit)

    @staticmethod
    def _bits(name, widths):
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def _expression(self, tokens, widths):
        """Net bits of a port expression, most significant first; constants give None."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                bits.extend([None] * int(token.split("'")[0]))
                index += 1
                continue
            name = self._name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
                if tokens[index + 3] == ":":
                    msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            bits.extend(self._bits(name, widths))
            index += 1
        return bits

    def _assign(self, statement, widths):
        equals = statement.index("=")
        left = self._expression(statement[1:equals], widths)
        right = self._expression(statement[equals + 1:], widths)
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(statement[:8])}")
        for target, source in zip(left, right):
            self.cells[f"<assign>{target}"] = ("<assign>", {"A": [source], "Y": [target]})
            self._connect(f"<assign>{target}", "A", source, False)
            self._connect(f"<assign>{target}", "Y", target, True)

    def _instance(self, statement, widths, unknown_cells):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = self._name(statement[position])
        body = statement[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth = 0
            start = index + 2
            end = start
            while end < len(body):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._expression(body[start + 1:end], widths)
            index = end + 1
        self.cells[name] = (cell, pins)
        model = self.outputs.get(cell)
        if model is None:
            unknown_cells.add(cell)
            return
        for pin, bits in pins.items():
            for bit in bits:
                if bit is not None:
                    self._connect(name, pin, bit, pin in model)

    def _connect(self, instance, pin, bit, is_output):
        if is_output:
            if bit in self.driver and self.driver[bit] != (instance, pin):
                raise NetlistError(f"net {bit} has two drivers: {self.driver[bit]} and {(instance, pin)}")
            self.driver[bit] = (instance, pin)
        else:
            self.loads.setdefault(bit, []).append((instance, pin))

    def pin_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def trace_back(self, net, through_clock_gates=False, limit=200):
        """Follows a net back through buffers and inverters (and clock gates if asked).
        Returns (kind, name, inversions, cells) with kind port, cell, constant or open."""
        inversions = 0
        path = []
        for _ in range(limit):
            if net is None:
                return ("constant", None, inversions, path)
            source = self.driver.get(net)
            if source is None:
                return ("open", net, inversions, path)
            instance, pin = source
            if instance == "<port>":
                return ("port", pin, inversions, path)
            cell = base_name(self.cells[instance][0])
            if cell == "<assign>" or BUFFER.match(cell):
                path.append(instance)
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                path.append(instance)
                inversions += 1
                net = self.pin_net(instance, "A")
            elif through_clock_gates and CLOCK_GATE.match(cell):
                path.append(instance)
                net = self.pin_net(instance, "CLK")
            else:
                return ("cell", instance, inversions, path)
        raise NetlistError(f"no source within {limit} cells behind {net}")


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def set_pin(text, instance, pin, value):
    """Netlist text with one pin of one instance connected to VALUE instead."""
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape("\\" + instance + " ")
    match = re.search(r"\n\s*[A-Za-z_]\w*\s+" + name + r"\s*(?=\()", text)
    if not match:
        raise NetlistError(f"instance {instance} not found in the netlist text")
    end = text.index(";", match.end())
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({value})", text[match.end():end], count=1)
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} not found")
    return text[:match.end()] + body + text[end:]
