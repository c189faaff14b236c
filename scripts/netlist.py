import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}.,;:=])|(\S)")


def tokens(text):
    # comments become blanks of the same lines, so that line numbers hold
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, constant, number, punctuation, other = match.groups()
        if other:
            raise NetlistError(f"line {line}: unexpected '{other}'")
        if escaped:
            yield ("name", escaped[1:], line)
        elif name:
            yield ("name", name, line)
        elif constant:
            yield ("constant", constant, line)
        elif number:
            yield ("number", number, line)
        else:
            yield ("punct", punctuation, line)


class Reader:
    def __init__(self, stream):
        self.items = list(stream)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "", "the end")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise NetlistError(f"line {item[2]}: expected '{value or kind}', found '{item[1]}'")
        self.position += 1
        return item[1]

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] == "punct"

    def net(self):
        # a net, a bit of a bus, a constant or a concatenation of those
        if self.at("{"):
            self.take("punct", "{")
            parts = [self.net()]
            while self.at(","):
                self.take("punct", ",")
                parts.append(self.net())
            self.take("punct", "}")
            return [bit for part in parts for bit in part]
        if self.peek()[0] == "constant":
            return ["'" + self.take()]
        name = self.take("name")
        if self.at("["):
            self.take("punct", "[")
            high = self.take("number")
            if self.at(":"):
                self.take("punct", ":")
                low = self.take("number")
                self.take("punct", "]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("punct", "]")
            return [f"{name}[{high}]"]
        return [name]


def read_netlist(path, top=None):
    """Returns the top module's ports, its cell instances and its assigns, one net name a bit."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    reader = Reader(tokens(text))
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        name = reader.take("name")
        module = {"ports": {}, "instances": [], "assigns": [], "buses": {}}
        modules[name] = module
        if reader.at("("):
            reader.take("punct", "(")
            reader.take("name")
            while reader.at(","):
                reader.take("punct", ",")
                reader.take("name")
            reader.take("punct", ")")
        reader.take("punct", ";")

        while True:
            word = reader.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.at("["):
                    reader.take("punct", "[")
                    high = int(reader.take("number"))
                    reader.take("punct", ":")
                    low = int(reader.take("number"))
                    reader.take("punct", "]")
                    width = (high, low)
                while True:
                    signal = reader.take("name")
                    if word != "wire":
                        module["ports"][signal] = (word, width)
                    if width:
                        module["buses"][signal] = width
                    if reader.at(";"):
                        break
                    reader.take("punct", ",")
                reader.take("punct", ";")
            elif word == "assign":
                left = reader.net()
                reader.take("punct", "=")
                right = reader.net()
                reader.take("punct", ";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module["assigns"].extend(zip(left, right))
            else:
                instance = reader.take("name")
                pins = {}
                reader.take("punct", "(")
                while not reader.at(")"):
                    if pins:
                        reader.take("punct", ",")
                    reader.take("punct", ".")
                    pin = reader.take("name")
                    reader.take("punct", "(")
                    bits = [] if reader.at(")") else reader.net()
                    reader.take("punct", ")")
                    pins[pin] = bits
                reader.take("punct", ")")
                reader.take("punct", ";")
                module["instances"].append((word, instance, pins))

    if not modules:
        raise NetlistError(f"{path} holds no module")
    top = top or list(modules)[-1]
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    module = modules[top]

    # whole-bus connections name every bit
    for cell, instance, pins in module["instances"]:
        for pin, bits in pins.items():
            expanded = []
            for bit in bits:
                if bit in module["buses"]:
                    high, low = module["buses"][bit]
                    step = -1 if high >= low else 1
                    expanded.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
                else:
                    expanded.append(bit)
            pins[pin] = expanded
    return top, module
