"""Reader for the structural Verilog that OpenROAD and Yosys write."""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read '%s'" % (line, text[position:position + 40].strip()))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError("expected '%s' near token %d, found '%s'" % (value, self.position, token[1]))
        self.position += 1
        return token[1]

    def name(self):
        kind, value = self.peek()
        if kind != "name":
            raise NetlistError("expected a name near token %d, found '%s'" % (self.position, value))
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError("expected a number, found '%s'" % value)
        self.position += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        upper = self.number()
        self.take(":")
        lower = self.number()
        self.take("]")
        return upper, lower

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            keyword = self.name()
            if keyword != "module":
                raise NetlistError("expected module, found '%s'" % keyword)
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.name()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.name()
                    if span:
                        module.vectors[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits to %d" % (module.name, len(right), len(left)))
                module.aliases.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, keyword))

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(master, self.name())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        """Bits of a net expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.position += 1
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                raise NetlistError("unknown constant %s" % value)
            number = int(digits[1:].replace("_", ""), base)
            return [("1'b%d" % ((number >> bit) & 1), None) for bit in reversed(range(int(width)))]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            upper = self.number()
            lower = upper
            if self.peek()[1] == ":":
                self.take(":")
                lower = self.number()
            self.take("]")
            step = -1 if upper >= lower else 1
            return [(name, bit) for bit in range(upper, lower + step, step)]
        if name in module.vectors:
            upper, lower = module.vectors[name]
            step = -1 if upper >= lower else 1
            return [(name, bit) for bit in range(upper, lower + step, step)]
        return [(name, None)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        try:
            found = Parser(tokens_of(text)).modules()
        except NetlistError as error:
            raise NetlistError("%s: %s" % (path, error))
        for name in found:
            if name in modules:
                raise NetlistError("module %s is defined twice" % name)
        modules.update(found)
    return modules


def bit_name(bit):
    name, index = bit
    return name if index is None else "%s[%d]" % (name, index)


def port_bits(module, port):
    if port in module.vectors:
        upper, lower = module.vectors[port]
        step = -1 if upper >= lower else 1
        return [(port, bit) for bit in range(upper, lower + step, step)]
    return [(port, None)]


class Nets:
    """Union of net names joined by assigns."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root
