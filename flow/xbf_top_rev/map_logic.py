#!/usr/bin/env python3
# ============================================================================
# map_logic.py : mapped spare gates against the byte clamp
# ============================================================================
import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
GATES  = {
    "nand2": (("A", "B"),          lambda pin: 1 - (pin["A"] & pin["B"])),
    "nor2":  (("A", "B"),          lambda pin: 1 - (pin["A"] | pin["B"])),
    "inv":   (("A",),              lambda pin: 1 - pin["A"]),
    "buf":   (("A",),              lambda pin: pin["A"]),
    "a21oi": (("A1", "A2", "B1"),  lambda pin: 1 - ((pin["A1"] & pin["A2"]) | pin["B1"])),
    "o21ai": (("A1", "A2", "B1"),  lambda pin: 1 - ((pin["A1"] | pin["A2"]) & pin["B1"])),
    "mux2":  (("A0", "A1", "S"),   lambda pin: pin["A1"] if pin["S"] else pin["A0"]),
    "xor2":  (("A", "B"),          lambda pin: pin["A"] ^ pin["B"]),
}
PASS    = re.compile(r"^(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERT  = re.compile(r"^(inv|clkinv)_\d+$")
OUTPUTS = ("Q", "X", "Y")


def fail(text):
    print(f"map_logic: FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
def read_map(path):
    text = open(path).read()
    lists = {}
    for name in ("clamp_connections", "clamp_outputs"):
        found = re.search(rf"^\s*set\s+{name}\s+{{(.*?)^}}", text, re.M | re.S)
        if not found:
            fail(f"no list {name} in {path}")
        words = [plain(word) for word in found.group(1).split()]
        if len(words) % 3:
            fail(f"list {name} in {path} is not in rows of three")
        lists[name] = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    return lists


# Masters of the cells, and the pins of every net, of the start layout
def read_layout(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        net_text   = text[text.index("\nNETS "):text.index("\nEND NETS")]
    except ValueError:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = {plain(name): master.replace(PREFIX, "")
               for name, master in re.findall(r"\n\s*- (\S+) (\S+)", components)}
    nets = {}
    pins = {}
    for entry in net_text.split("\n    - ")[1:]:
        name  = plain(entry.split()[0])
        head  = entry.split("+")[0]
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for connection in nets[name]:
            pins[connection] = name
    if not masters or not nets:
        fail(f"no cells or nets read from {path}")
    return masters, nets, pins


# ----------------------------------------------------------------------------
# evaluation
# ----------------------------------------------------------------------------
class Map:
    def __init__(self, lists, layout):
        self.masters, self.nets, self.pins = layout
        self.inputs = {}
        for inst, pin, source in lists["clamp_connections"]:
            self.inputs.setdefault(inst, {})[pin] = source
        self.moved = set()

    def driver(self, net, skip=None):
        found = [(inst, pin) for inst, pin in self.nets.get(net, []) if pin in OUTPUTS and (inst, pin) != skip]
        if len(found) != 1:
            fail(f"net {net} has {len(found)} drivers")
        return found[0]

    # Register bit behind an output pin, through buffers and inverters, with
    # its polarity. A cell behind a moved load sees the clamp, so it is refused.
    def trace(self, inst, pin):
        invert = 0
        for _ in range(16):
            if inst not in self.masters:
                fail(f"{inst} is not in the start layout")
            master = self.masters[inst]
            if PASS.match(master) or INVERT.match(master):
                if (inst, "A") in self.moved:
                    fail(f"{inst} is behind a moved load, so its net changes value")
                invert ^= bool(INVERT.match(master))
                inst, pin = self.driver(self.pins[(inst, "A")])
                continue
            found = re.fullmatch(r"(.*)\[(\d+)\]\$\w+", inst)
            if not found or pin != "Q":
                fail(f"{inst}/{pin} is no register output")
            return found.group(1), int(found.group(2)), invert
        fail(f"no register behind {inst}/{pin}")

    def value(self, source, bits, seen=()):
        kind, _, name = source.partition(":")
        if kind == "high":
            return 1
        if kind == "low":
            return 0
        if kind == "tap":
            register, bit, invert = self.trace(*name.rsplit("/", 1))
            if (register, bit) not in bits:
                fail(f"tap {name} is bit {bit} of {register}, outside the byte")
            return bits[(register, bit)] ^ invert
        if kind == "spare":
            if name in seen:
                fail(f"loop through {name}")
            gate = re.fullmatch(r"spare_\w+?_\d+_([a-z0-9]+?)_\d+", name)
            if not gate or gate.group(1) not in GATES or name not in self.inputs:
                fail(f"spare {name} is not mapped")
            order, function = GATES[gate.group(1)]
            return function({pin: self.value(self.inputs[name][pin], bits, seen + (name,)) for pin in order})
        fail(f"source {source} not handled")


def clamp(field):
    return field & 1 | ((field >> 7) & 1 & int((field >> 1) & 0x3f == 0))


def main():
    parser = argparse.ArgumentParser(description="mapped spare gates against the byte clamp")
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="start layout")
    parser.add_argument("--bits", type=int, default=8)
    args = parser.parse_args()

    lists  = read_map(args.map)
    mapped = Map(lists, read_layout(args.layout))

    # register bit that each moved load saw before the change
    outputs = []
    for inst, pin, source in lists["clamp_outputs"]:
        if (inst, pin) not in mapped.pins:
            fail(f"{inst}/{pin} is not in the start layout")
        driver = mapped.driver(mapped.pins[(inst, pin)])
        outputs.append((inst, pin, source, mapped.trace(*driver)))
    mapped.moved = {(inst, pin) for inst, pin, _ in lists["clamp_outputs"]}
    if not outputs:
        fail("no moved load")

    # A load moved onto a spare takes the clamp of its byte, and a load moved
    # back onto a tap the value that it saw before.
    failures = 0
    for inst, pin, source, (register, bit, invert) in outputs:
        base  = bit - bit % args.bits
        wrong = 0
        for field in range(1 << args.bits):
            bits = {(register, base + index): (field >> index) & 1 for index in range(args.bits)}
            kept = (field >> (bit - base)) & 1
            want = (clamp(field) if bit == base and source.startswith("spare:") else kept) ^ invert
            wrong += mapped.value(source, bits) != want
        failures += wrong
        print(f"map_logic: {inst}/{pin} from {source}: {register}[{base + args.bits - 1}:{base}] bit {bit}, "
              f"{(1 << args.bits) - wrong} of {1 << args.bits} values right")
    if failures:
        fail(f"{failures} values wrong")
    print(f"map_logic: PASS: {len(outputs)} moved loads right for all {1 << args.bits} values")


if __name__ == "__main__":
    main()
