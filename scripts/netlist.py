# ============================================================================
# netlist.py : reader of structural Verilog netlists, bit by bit
# ============================================================================
import re

IDENT    = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATE    = re.compile(r"\s*(input|output|inout|wire|assign|module|endmodule)\b(.*)", re.S)
INSTANCE = re.compile(rf"\s*({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(rf"\.({IDENT})\s*\(")
RANGE    = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
OUTPUTS  = {"Q", "Q_N", "X", "Y", "GCLK", "COUT", "SUM", "HI", "LO"}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = {}
        self.aliases   = {}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def declared_bits(text):
    found = RANGE.match(text.strip())
    names = RANGE.sub("", text, count=1) if found else text
    names = [clean(name) for name in names.split(",") if name.strip()]
    if not found:
        return [(name, [None]) for name in names]
    high, low = int(found[1]), int(found[2])
    step = -1 if high >= low else 1
    return [(name, list(range(high, low + step, step))) for name in names]


def bits_of(module, expression):
    """Nets of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits_of(module, part)]
    constant = re.fullmatch(r"(\d*)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width  = int(constant[1] or 1)
        digits = constant[3].replace("_", "")
        value  = format(int(digits, 16), f"0{width}b") if constant[2] == "h" else digits.rjust(width, "0")
        return [f"1'b{bit}" for bit in value[-width:]]
    if expression.startswith("\\"):
        return [clean(expression)]
    ranged = re.fullmatch(rf"({IDENT})\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if ranged:
        high, low = int(ranged[2]), int(ranged[3])
        step = -1 if high >= low else 1
        return [f"{ranged[1]}[{index}]" for index in range(high, low + step, step)]
    if expression in module.widths and module.widths[expression] != [None]:
        return [f"{expression}[{index}]" for index in module.widths[expression]]
    return [re.sub(r"\s+", "", expression)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def pin_map(module, text):
    pins   = {}
    starts = list(PIN.finditer(text))
    for number, found in enumerate(starts):
        end   = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        inner = text[found.end():end].rstrip().rstrip(",").rstrip()
        if not inner.endswith(")"):
            raise ValueError(f"unreadable pin list near .{found[1]} in {module.name}")
        pins[clean(found[1])] = bits_of(module, inner[:-1])
    return pins


def read(paths):
    modules = {}
    module  = None
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"`\w+[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for statement in text.split(";"):
            if "endmodule" in statement:
                head, _, statement = statement.partition("endmodule")
                if module is not None and head.strip():
                    raise ValueError(f"unreadable line before endmodule in {module.name}")
                module = None
            if not statement.strip():
                continue
            found = STATE.match(statement)
            kind  = found[1] if found else None
            if kind == "module":
                name   = clean(re.match(rf"\s*({IDENT})", found[2])[1])
                module = modules[name] = Module(name)
            elif module is None:
                raise ValueError(f"text outside a module in {path}: {statement.strip()[:60]}")
            elif kind in ("input", "output", "inout"):
                for name, bits in declared_bits(found[2]):
                    module.ports[name]  = kind
                    module.widths[name] = bits
            elif kind == "wire":
                for name, bits in declared_bits(found[2]):
                    module.widths.setdefault(name, bits)
            elif kind == "assign":
                left, right = found[2].split("=", 1)
                for target, source in zip(bits_of(module, left), bits_of(module, right)):
                    module.aliases[target] = source
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise ValueError(f"unreadable statement in {module.name}: {statement.strip()[:60]}")
                cell, name = clean(instance[1]), clean(instance[2])
                module.instances[name] = (cell, pin_map(module, instance[3]))
    return modules


def port_bits(module, port):
    return [port if bit is None else f"{port}[{bit}]" for bit in module.widths[port]]


def drivers(module, modules):
    """Net to (instance, pin bit name) of its driver."""
    found = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            if child is not None:
                if child.ports.get(pin) != "output":
                    continue
                names = port_bits(child, pin)
            elif pin in OUTPUTS:
                names = [pin]
            else:
                continue
            for net, bit in zip(nets, names):
                found[net] = (name, bit)
    return found
