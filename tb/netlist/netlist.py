"""Reader for the flat netlists that Yosys and OpenROAD write."""

import re

TOKEN = re.compile(
    r"\\\S+"                          # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"       # identifier or keyword
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{},;:.=]"
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def normalize(name):
    """Escaped identifiers lose their backslash so that both writers agree."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # port name -> (direction, msb, lsb)
        self.widths = {}      # vector name -> (msb, lsb)
        self.instances = {}   # instance name -> (cell, {pin: [bit nets]})
        self.assigns = []     # (left bit, right bit)
        self.module = None
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        self._parse(TOKEN.findall(text))

    # Parsing
    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                self.module = normalize(tokens[position + 1])
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                self._declare(token, tokens[position + 1:end])
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                self._assign(tokens[position + 1:end])
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                end = tokens.index(";", position)
                self._instance(tokens[position:end])
                position = end + 1

    def _declare(self, kind, body):
        msb = lsb = None
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            body = body[5:]
        for name in body:
            if name == ",":
                continue
            name = normalize(name)
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = (kind, msb, lsb)

    def _bits(self, tokens):
        """Expand an expression into single-bit names, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                width = int(size) if size else 32
                if base == "b" and all(c in "01xXzZ" for c in digits):
                    text = digits.rjust(width, "0")
                else:
                    number = int(digits, {"o": 8, "d": 10, "h": 16}.get(base, 2))
                    text = format(number, "0%db" % width)
                bits.extend("1'b" + c for c in text[-width:])
                position += 1
                continue
            name = normalize(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%s]" % (name, tokens[position + 2]))
                    position += 4
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def _assign(self, body):
        split = body.index("=")
        left = self._bits(body[:split])
        right = self._bits(body[split + 1:])
        self.assigns.extend(zip(left, right))

    def _instance(self, body):
        cell = normalize(body[0])
        position = 1
        if body[position] == "#":
            depth = 0
            while True:
                position += 1
                if body[position] == "(":
                    depth += 1
                elif body[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = normalize(body[position])
        pins = {}
        position += 2
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 1
                end = position + 3
                while depth:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = self._bits(body[position + 3:end - 1])
                position = end
            else:
                position += 1
        self.instances[name] = (cell, pins)


class Connectivity:
    """Drivers and loads of every single-bit net, with assigns merged."""

    def __init__(self, netlist, output_pins):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self._union(left, right)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = output_pins.get(cell)
            if outputs is None:
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, (direction, msb, lsb) in netlist.ports.items():
            if msb is None:
                bits = [port]
            else:
                step = -1 if msb >= lsb else 1
                bits = ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]
            for bit in bits:
                self.port_of.setdefault(self.find(bit), []).append((direction, bit))

    def _union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Constants and ports stay the representative of their group.
            if right.startswith("1'b") or right.split("[")[0] in self.netlist.ports:
                self.parent[left] = right
            else:
                self.parent[right] = left

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])


def cell_outputs(model_files):
    """Output pins of each cell, read from the kit's Verilog models."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(n for n in re.split(r"[\s,]+", body) if n and n not in ("reg", "wire"))
            outputs[match.group(1)] = names
    return outputs


def written_name(name, vectors=()):
    """A net or instance name as a Verilog writer spells it."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    select = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$", name)
    if select and select.group(1) in vectors:
        return name
    return "\\" + name + " "


def reconnect(text, instance, pin, expression):
    """Netlist text with one pin of an instance tied to another expression."""
    start = re.compile(r"(?<![\w$\\])" + re.escape(written_name(instance)) + r"\s*\(")
    match = start.search(text)
    if match is None:
        raise KeyError("instance %s not found" % instance)
    end = text.index(";", match.end())
    statement = text[match.end():end]
    connection = re.compile(r"\.%s\s*\(\s*[^()]*\)" % re.escape(pin))
    if connection.search(statement):
        statement = connection.sub(lambda _: ".%s(%s)" % (pin, expression), statement, count=1)
    else:
        statement = ".%s(%s),\n    " % (pin, expression) + statement
    return text[:match.end()] + statement + text[end:]


def port_driver(connect, port, buffer_pattern):
    """Instance whose output reaches an output port through buffers alone."""
    net = connect.find(port)
    while True:
        driver = connect.driver.get(net)
        if driver is None:
            return None
        instance, _ = driver
        if not buffer_pattern.match(connect.netlist.instances[instance][0]):
            return instance
        net = connect.net(instance, "A")
