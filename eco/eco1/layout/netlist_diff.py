#!/usr/bin/env python3
#==============================================================================
# netlist_diff.py
# Changed registers and ports, and the patch of the layout
#==============================================================================
"""Compare the patched netlist with the released one and with the layout.

Every net is simulated on the same random values at the register outputs,
the input ports and the macro outputs of all three netlists, so that two nets
with one function carry one signature. A register's next state takes its
clock gate's enable into account. Registers are paired by name without the
suffix that synthesis adds.

The patch is written as Tcl calls to the procedures of eco_procs.tcl. Each
endpoint of the layout whose function differs from the patched netlist is
driven anew: where the driving gates of both netlists are of one kind, the
differing inputs are followed down, so that a changed shared net (a reset,
say) is changed once at its source. Otherwise the cone of the patched netlist
is copied down to nets that the layout already holds. The patched layout is
simulated again, and endpoints that still differ get a full copy of their
cone. Equal signatures over the random patterns are strong evidence of
equal functions, not a proof.
"""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
SCAN_OUTPUT = re.compile(r"^scan_out\[")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


#------------------------------------------------------------------------------
# Liberty functions and pin directions
#------------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "kind": "logic"})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["kind"] = "sequential"
                if re.match(r"\s*memory\s*\(|\s*is_macro_cell", line):
                    cell["kind"] = "macro"
    for name, cell in cells.items():
        cell["evaluate"] = {}
        if cell["kind"] != "logic":
            continue
        for output, function in cell["outputs"].items():
            if function is None:
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            for pin in sorted(cell["inputs"], key=len, reverse=True):
                expression = re.sub(r"\b%s\b" % re.escape(pin), "v['%s']" % pin, expression)
            if expression.strip() in ("1", "0"):
                expression = "-1" if expression.strip() == "1" else "0"
            cell["evaluate"][output] = eval("lambda v, mask: (%s) & mask" % expression)
    return cells


def read_lef_macros(paths, cells):
    """Pin directions of macros whose Liberty view has none."""
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {"inputs": [], "outputs": {}, "kind": "macro", "evaluate": {}})
                    macro["kind"] = "macro"
                elif words[0] == "PIN" and macro is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1].startswith("INPUT") and pin not in macro["inputs"]:
                        macro["inputs"].append(pin)
                    elif words[1].startswith("OUTPUT"):
                        macro["outputs"].setdefault(pin, None)


#------------------------------------------------------------------------------
# Structural Verilog
#------------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(item) for item in text[1:-1].split(",")]
    return [plain(text)] if text else []


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = plain(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                        widths[name] = (high, low)
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if statement.startswith("assign"):
                raise SystemExit("%s: assign statements are not handled: %s" % (path, statement[:80]))
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit("%s: unreadable statement: %s" % (path, statement[:120]))
            cell, name, pins_text = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins_text):
                nets = split_nets(nets)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, index)] = net
            self.instances[name] = (cell, pins)
        # Bus ports whose bits are named without the brackets' width
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None:
                raise SystemExit("%s: no Liberty or LEF view of %s (%s)" % (path, cell, name))
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


def register_name(name):
    return re.sub(r"\$.*$", "", name)


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
def leaf_value(key):
    generator = random.Random(key)
    return generator.getrandbits(WIDTH)


class Simulation:
    """Signatures of every net, with scan_en held low."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.mask = (1 << WIDTH) - 1
        self.values = {}

    def leaf(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            return 0
        inst, pin = netlist.driver[net]
        if inst == "":
            return 0 if pin == "scan_en" else leaf_value("port:" + pin)
        cell, pins = netlist.instances[inst]
        info = netlist.cells[cell]
        if info["kind"] == "macro":
            return leaf_value("macro:%s/%s" % (inst, pin))
        if REGISTER.match(cell):
            return leaf_value("reg:%s/%s" % (register_name(inst), pin))
        if GATE.match(cell) or info["kind"] == "sequential":
            return leaf_value("clock:%s/%s" % (inst, pin))
        return None

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if len(stack) > 200000:
                raise SystemExit("%s: combinational loop through %s" % (self.netlist.path, current))
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[inst]
            info = self.netlist.cells[cell]
            missing = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values.get(pins.get(p), 0) for p in info["inputs"]}
            function = info["evaluate"].get(pin)
            if function is None:
                raise SystemExit("%s: no function for %s/%s (%s)" % (self.netlist.path, inst, pin, cell))
            values[current] = function(inputs, self.mask)
            stack.pop()
        return values[net]

    def clear(self):
        self.values = {}


#------------------------------------------------------------------------------
# Endpoints
#------------------------------------------------------------------------------
def clock_path(netlist, simulation, net):
    """Root port and enable of a clock pin, through buffers and gates."""
    enable = simulation.mask
    gates = []
    while True:
        inst, pin = netlist.driver.get(net, ("", None))
        if inst == "":
            return pin, enable, gates
        cell, pins = netlist.instances[inst]
        if GATE.match(cell):
            gate_enable = simulation.value(pins["ENA"]) | simulation.value(pins["SE"])
            enable &= gate_enable
            gates.append(inst)
            net = pins["CLK"]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        else:
            return "%s/%s" % (inst, pin), enable, gates


def endpoints(netlist, simulation):
    """Function of every endpoint: register next state, macro and port input."""
    result = {}
    mask = simulation.mask
    for name, (cell, pins) in netlist.instances.items():
        info = netlist.cells[cell]
        if REGISTER.match(cell):
            register = register_name(name)
            root, enable, gates = clock_path(netlist, simulation, pins["CLK"])
            state = ~simulation.value(pins["QN"]) & mask
            data = simulation.value(pins["D"])
            result["reg:" + register] = {
                "value": (enable & data) | (~enable & state & mask),
                "instance": name, "pin": "D", "clock": root, "gates": gates,
                "enable": enable, "data": data, "cell": cell}
            for extra in ("SETN", "RESETN"):
                if extra in pins:
                    result["reg:%s/%s" % (register, extra)] = {
                        "value": simulation.value(pins[extra]), "instance": name, "pin": extra,
                        "clock": root, "gates": [], "enable": mask, "cell": cell}
        elif info["kind"] == "macro":
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in info["inputs"]:
                    continue
                if base in ("clk", "rclk", "wclk"):
                    continue
                result["macro:%s/%s" % (name, pin)] = {
                    "value": simulation.value(net), "instance": name, "pin": pin,
                    "clock": None, "gates": [], "enable": mask, "cell": cell}
    for port in netlist.outputs:
        if SCAN_OUTPUT.match(port):
            continue
        result["port:" + port] = {
            "value": simulation.value(port), "instance": "", "pin": port,
            "clock": None, "gates": [], "enable": mask, "cell": ""}
    return result


def compare(old, new):
    """Kinds of change between two endpoint tables."""
    changes = {"added": [], "removed": [], "changed": [], "clock": []}
    for key in sorted(new):
        if key not in old:
            changes["added"].append(key)
        elif old[key]["value"] != new[key]["value"]:
            changes["changed"].append(key)
        elif old[key]["clock"] != new[key]["clock"]:
            changes["clock"].append(key)
    for key in sorted(old):
        if key not in new:
            changes["removed"].append(key)
    return changes


#------------------------------------------------------------------------------
# Patch of the layout
#------------------------------------------------------------------------------
def cell_kind(cell):
    return re.sub(r"(x\d+(p\d+)?|xp\d+)?_ASAP7_75t_[A-Z]+$", "", cell)


def scan_twin(cell):
    match = re.match(r"^DFF([HL])QNx(\d)_(ASAP7_75t_[A-Z]+)$", cell)
    if not match:
        raise SystemExit("no scan twin for %s" % cell)
    return "SDF%sx%s_%s" % match.groups()


class Conflict(Exception):
    pass


class Patch:
    def __init__(self, layout, new, tie_low, tie_high, inverter):
        self.layout = layout
        self.new = new
        self.tie = {0: tie_low, 1: tie_high}
        self.inverter = inverter
        self.edits = []
        self.made = {}
        self.made_private = {}
        self.rewired = {}
        self.plan = []
        self.net_plan = {}
        self.conflicts = 0
        self.whole_nets = 0
        self.counter = 0
        self.layout_simulation = Simulation(layout)
        self.new_simulation = Simulation(new)
        self.mask = self.new_simulation.mask
        self.index = None

    # Edits, mirrored in the layout's netlist so that it can be simulated again
    def edit(self, *words):
        self.edits.append(words)
        layout = self.layout
        if words[0] == "create_cell":
            name, cell = words[1], words[2]
            layout.instances[name] = (cell, {})
        elif words[0] == "create_register":
            # The clock joins the tree in the layout step, at the root here
            name, cell, root = words[1:4]
            layout.instances[name] = (cell, {"CLK": root})
            layout.loads[root].append((name, "CLK"))
        elif words[0] == "connect":
            inst, pin, net = words[1:4]
            cell, pins = layout.instances[inst]
            old = pins.get(pin)
            if old is not None:
                self.unlink(inst, pin, old)
            pins[pin] = net
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in layout.cells[cell]["outputs"]:
                layout.driver[net] = (inst, pin)
            else:
                layout.loads[net].append((inst, pin))
        elif words[0] == "remove_register":
            cell, pins = layout.instances.pop(words[1])
            for pin, net in pins.items():
                self.unlink(words[1], pin, net)

    def unlink(self, inst, pin, net):
        layout = self.layout
        if layout.driver.get(net) == (inst, pin):
            del layout.driver[net]
        elif (inst, pin) in layout.loads.get(net, []):
            layout.loads[net].remove((inst, pin))

    def fresh(self, stem):
        self.counter += 1
        return "eco1_%s_%d" % (re.sub(r"[^A-Za-z0-9_]", "_", stem), self.counter)

    # Nets of the layout by signature
    def build_index(self, tainted=()):
        simulation = self.layout_simulation
        simulation.clear()
        index = {}
        layout = self.layout
        for net, (inst, pin) in layout.driver.items():
            if net in tainted:
                continue
            if inst != "":
                cell = layout.instances[inst][0]
                if GATE.match(cell) or (REGISTER.match(cell) and pin != "QN"):
                    continue
                if layout.cells[cell]["kind"] == "sequential" and not REGISTER.match(cell):
                    continue
            elif pin in ("scan_en",):
                continue
            value = simulation.value(net)
            if value in (0, self.mask):
                continue
            # The source of a buffer tree is preferred, but an input port's
            # own net only where it has no port buffer
            if inst == "":
                rank = 0
            elif BUFFER.match(layout.instances[inst][0]):
                rank = 1
            else:
                rank = 2
            if value not in index or rank > index[value][1]:
                index[value] = (net, rank)
        self.index = {value: net for value, (net, rank) in index.items()}

    def layout_value(self, net):
        return self.layout_simulation.value(net)

    def new_value(self, net):
        return self.new_simulation.value(net)

    # A net of the layout with the function of a net of the patched netlist
    def materialize(self, net, private=False):
        """With private set, the cone is copied down to registers and ports,
        so that its paths share no gate with the rest of the layout."""
        if private:
            inst, pin = self.new.driver.get(net, ("", None))
            if inst != "" and self.new.cells[self.new.instances[inst][0]]["kind"] == "logic" \
                    and not REGISTER.match(self.new.instances[inst][0]) \
                    and self.new_value(net) not in (0, self.mask):
                if net not in self.made_private:
                    self.made_private[net] = self.copy_gate(net, private=True)
                return self.made_private[net]
        if net in self.made:
            return self.made[net]
        value = self.new_value(net)
        if value in (0, self.mask):
            level = 1 if value else 0
            tie = self.fresh("tie%d" % level)
            output = tie + "_net"
            self.edit("create_cell", tie, self.tie[level][0])
            self.edit("create_net", output)
            self.edit("connect", tie, self.tie[level][1], output)
            self.made[net] = output
            return output
        if value in self.index:
            self.made[net] = self.index[value]
            return self.made[net]
        complement = ~value & self.mask
        if complement in self.index:
            inverter = self.fresh("inv")
            output = inverter + "_net"
            self.edit("create_cell", inverter, self.inverter)
            self.edit("create_net", output)
            self.edit("connect", inverter, "A", self.index[complement])
            self.edit("connect", inverter, "Y", output)
            self.made[net] = output
            self.index[value] = output
            return output
        return self.copy_gate(net)

    def copy_gate(self, net, private=False):
        inst, pin = self.new.driver.get(net, ("", None))
        if inst == "":
            raise SystemExit("input port %s has no net in the layout" % pin)
        cell, pins = self.new.instances[inst]
        info = self.new.cells[cell]
        value = self.new_value(net)
        if REGISTER.match(cell) or info["kind"] != "logic":
            raise SystemExit("%s/%s of the patched netlist has no net in the layout" % (inst, pin))
        copy = self.fresh(inst)
        self.edit("create_cell", copy, cell)
        outputs = {}
        for output_pin in info["outputs"]:
            if output_pin in pins:
                outputs[output_pin] = copy + "_" + output_pin
                self.edit("create_net", outputs[output_pin])
                self.edit("connect", copy, output_pin, outputs[output_pin])
                (self.made_private if private else self.made)[pins[output_pin]] = outputs[output_pin]
        for input_pin in info["inputs"]:
            if input_pin in pins:
                self.edit("connect", copy, input_pin, self.materialize(pins[input_pin], private))
        if not private:
            self.index.setdefault(value, outputs[pin])
        return outputs[pin]

    # Drive a pin of the layout with the function of a net of the patched
    # netlist, changing the layout's cone as low down as the two agree.
    def rewire_endpoint(self, inst, pin, net):
        """A shared gate that two endpoints want changed apart is left alone."""
        try:
            self.rewire(inst, pin, net)
        except Conflict:
            self.conflicts += 1
            self.plan.append((inst, pin, net))

    def rewire(self, inst, pin, net, depth=0):
        key = (inst, pin)
        if key in self.rewired:
            if self.rewired[key] != net:
                raise Conflict()
            return
        layout_net = self.layout.instances[inst][1].get(pin)
        if layout_net is not None and self.layout_value(layout_net) == self.new_value(net):
            return
        self.rewired[key] = net
        if layout_net is not None and depth < 40:
            layout_root = self.source(self.layout, self.layout_simulation, layout_net)
            new_root = self.source(self.new, self.new_simulation, net)
            if layout_root is not None and new_root is not None:
                (layout_inst, layout_pin), (new_inst, new_pin) = layout_root, new_root
                layout_cell, layout_pins = self.layout.instances[layout_inst]
                new_cell, new_pins = self.new.instances[new_inst]
                inputs = self.new.cells[new_cell]["inputs"]
                if cell_kind(layout_cell) == cell_kind(new_cell) and layout_pin == new_pin \
                        and all(p in layout_pins for p in inputs if p in new_pins):
                    differing = [p for p in inputs if p in new_pins and
                                 self.layout_value(layout_pins[p]) != self.new_value(new_pins[p])]
                    if 0 < len(differing) < len([p for p in inputs if p in new_pins]):
                        for p in differing:
                            self.rewire(layout_inst, p, new_pins[p], depth + 1)
                        return
            # A gate of another kind, or with every input changed, may still
            # differ in one input alone: a net whose function the patched
            # netlist no longer has, such as a changed reset. Its counterpart
            # is searched among the nets that only the patched netlist has.
            if layout_root is not None and new_root is not None and \
                    self.counterpart(layout_root, new_root, net, depth):
                return
        # Inside a cone, a net that every load wants changed alike is
        # replaced at its source, so that its buffers stay
        if layout_net is not None and depth > 0 and \
                self.source(self.layout, self.layout_simulation, layout_net) is not None:
            self.net_plan.setdefault(self.root_net(layout_net), {})[(inst, pin)] = net
            return
        self.plan.append((inst, pin, net))

    def terminal_loads(self, root):
        loads = []
        queue = [root]
        while queue:
            net = queue.pop()
            for inst, pin in self.layout.loads.get(net, []):
                cell, pins = self.layout.instances[inst]
                if BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append(pins["Y"])
                else:
                    loads.append((inst, pin))
        return loads

    def prepare_search(self):
        layout_values = set()
        for net in self.layout.driver:
            layout_values.add(self.layout_value(net))
        new_values = {}
        for net in self.new.driver:
            new_values.setdefault(self.new_value(net), net)
        self.layout_values = layout_values
        self.new_values = set(new_values)
        self.counterparts = {}

    def nearby(self, new_root, levels=2):
        """Input nets of a gate of the patched netlist, and theirs."""
        nets = []
        gates = [new_root[0]]
        for level in range(levels):
            following = []
            for inst in gates:
                cell, pins = self.new.instances[inst]
                for p in self.new.cells[cell]["inputs"]:
                    if p in pins and pins[p] not in nets:
                        nets.append(pins[p])
                        source = self.source(self.new, self.new_simulation, pins[p])
                        if source is not None:
                            following.append(source[0])
            gates = following
        return nets

    def counterpart(self, layout_root, new_root, net, depth):
        inst, pin = layout_root
        cell, pins = self.layout.instances[inst]
        info = self.layout.cells[cell]
        function = info["evaluate"].get(pin)
        inputs = [p for p in info["inputs"] if p in pins]
        values = {p: self.layout_value(pins[p]) for p in inputs}
        missing = sorted(set(pins[p] for p in inputs if values[p] not in self.new_values))
        if function is None or not missing or len(missing) > 3:
            return False
        target = self.new_value(net)
        nearby = [candidate for candidate in self.nearby(new_root)
                  if self.new_value(candidate) not in self.layout_values][:12]

        # Each net that the patched netlist lacks keeps its function or takes
        # that of a nearby net of the patched netlist
        choices = []
        for layout_net in missing:
            root = self.root_net(layout_net)
            options = [None]
            if root in self.counterparts:
                options.append(self.counterparts[root])
            options += [c for c in nearby if c not in options]
            choices.append(options)
        for combination in itertools.product(*choices):
            if all(choice is None for choice in combination):
                continue
            trial = dict(values)
            for layout_net, choice in zip(missing, combination):
                if choice is not None:
                    for p in inputs:
                        if pins[p] == layout_net:
                            trial[p] = self.new_value(choice)
            if function(trial, self.mask) != target:
                continue
            for layout_net, choice in zip(missing, combination):
                if choice is None:
                    continue
                self.counterparts[self.root_net(layout_net)] = choice
                for p in inputs:
                    if pins[p] == layout_net:
                        self.rewire(inst, p, choice, depth + 1)
            return True
        return False

    def root_net(self, net):
        while True:
            inst, pin = self.layout.driver.get(net, ("", None))
            if inst == "" or not BUFFER.match(self.layout.instances[inst][0]):
                return net
            net = self.layout.instances[inst][1]["A"]

    def fanout(self, pins):
        """Nets of the layout whose function the planned pins change."""
        layout = self.layout
        seen = set()
        queue = [inst for inst, pin in pins]
        while queue:
            inst = queue.pop()
            cell, connections = layout.instances[inst]
            info = layout.cells[cell]
            if info["kind"] != "logic" or REGISTER.match(cell):
                continue
            for pin, net in connections.items():
                if pin in info["outputs"] and net not in seen:
                    seen.add(net)
                    queue.extend(load for load, load_pin in layout.loads.get(net, []))
        return seen

    def apply_plan(self):
        """Cones are copied once all pins are known, from nets that keep their function."""
        replaced = {}
        for root, wanted in self.net_plan.items():
            if len(set(wanted.values())) == 1 and set(self.terminal_loads(root)) == set(wanted):
                replaced[root] = (list(self.layout.loads.get(root, [])), list(wanted.values())[0])
            else:
                self.plan += [(inst, pin, net) for (inst, pin), net in wanted.items()]
        self.whole_nets += len(replaced)
        changed_pins = [(i, p) for i, p, n in self.plan]
        for loads, net in replaced.values():
            changed_pins += loads
        self.build_index(self.fanout(changed_pins) | set(replaced))
        for root, (loads, net) in replaced.items():
            source = self.materialize(net)
            for inst, pin in loads:
                self.drive(inst, pin, source)
        for inst, pin, net in self.plan:
            self.drive(inst, pin, self.materialize(net))
        self.plan = []
        self.net_plan = {}

    def drive(self, inst, pin, net):
        if self.layout.instances[inst][1].get(pin) != net:
            self.edit("connect", inst, pin, net)

    @staticmethod
    def source(netlist, simulation, net):
        """The logic gate that drives a net, through buffers."""
        while True:
            inst, pin = netlist.driver.get(net, ("", None))
            if inst == "":
                return None
            cell, pins = netlist.instances[inst]
            info = netlist.cells[cell]
            if info["kind"] != "logic" or REGISTER.match(cell) or TIE.match(cell):
                return None
            if BUFFER.match(cell):
                net = pins["A"]
                continue
            return inst, pin


def endpoint_pin(layout, key, point):
    """Pin of the layout that an endpoint's function arrives at."""
    if key.startswith("port:"):
        port = point["pin"]
        inst, pin = layout.driver.get(port, ("", None))
        if inst == "" or not BUFFER.match(layout.instances[inst][0]):
            raise SystemExit("output %s has no port buffer in the layout" % port)
        return inst, "A"
    inst, pin = point["instance"], point["pin"]
    mux = inst + "_scan_mux"
    if pin == "D" and mux in layout.instances:
        return mux, "B2"
    return inst, pin


def new_net(new, key, point):
    if key.startswith("port:"):
        return point["pin"]
    return new.instances[point["instance"]][1][point["pin"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--released", required=True, help="netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--tie-low", nargs=2, default=["TIELOx1_ASAP7_75t_L", "L"])
    parser.add_argument("--tie-high", nargs=2, default=["TIEHIx1_ASAP7_75t_L", "H"])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--edits", help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--check", action="store_true",
                        help="only compare the layout's netlist with the patched one, and fail where they differ")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    read_lef_macros(arguments.lef, cells)
    if arguments.check:
        check(arguments, cells)
        return
    released = Netlist(arguments.released, cells)
    new = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    lines = []

    # Changes between the released and the patched netlist
    new_points = endpoints(new, Simulation(new))
    released_points = endpoints(released, Simulation(released))
    changes = compare(released_points, new_points)
    lines.append("Patched against released netlist (%d and %d endpoints)" %
                 (len(released_points), len(new_points)))
    for kind in ("added", "removed", "changed", "clock"):
        registers = [k for k in changes[kind] if k.startswith("reg:")]
        ports = [k for k in changes[kind] if k.startswith("port:")]
        macros = [k for k in changes[kind] if k.startswith("macro:")]
        lines.append("  %-8s %5d registers %4d output ports %4d macro pins" %
                     (kind, len(registers), len(ports), len(macros)))
    for kind in ("added", "removed"):
        for key in changes[kind]:
            lines.append("  %s %s" % (kind, key))
    for key in changes["changed"]:
        if not key.startswith("reg:"):
            lines.append("  changed %s" % key)
    if changes["clock"]:
        raise SystemExit("clock roots differ: %s" % " ".join(changes["clock"][:10]))

    # Changes between the layout and the patched netlist
    layout_points = endpoints(layout, Simulation(layout))
    against = compare(layout_points, new_points)
    lines.append("Patched netlist against the layout (%d endpoints)" % len(layout_points))
    for kind in ("added", "removed", "changed", "clock"):
        lines.append("  %-8s %5d endpoints" % (kind, len(against[kind])))
    if against["clock"]:
        raise SystemExit("clock roots differ from the layout: %s" % " ".join(against["clock"][:10]))
    patch = Patch(layout, new, arguments.tie_low, arguments.tie_high, arguments.inverter)

    # Removed and new registers
    for key in against["removed"]:
        if not key.startswith("reg:") or "/" in key:
            raise SystemExit("%s is gone from the patched netlist, which the patch does not handle" % key)
        patch.edit("remove_register", layout_points[key]["instance"])
    for key in against["added"]:
        if not key.startswith("reg:") or "/" in key:
            raise SystemExit("%s is new in the patched netlist, which the patch does not handle" % key)
        point = new_points[key]
        if point["gates"]:
            raise SystemExit("%s is behind a clock gate, which the patch does not handle" % key)
        name = point["instance"]
        output = "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", register_name(name)) + "_QN"
        patch.edit("create_register", name, scan_twin(point["cell"]), point["clock"])
        patch.edit("create_net", output)
        patch.edit("connect", name, "QN", output)

    # Changed and new endpoints. A register whose clock gate enable changed
    # has the enable pin of its gate in the layout driven anew. Endpoints
    # that the patched layout still gets wrong are taken again from the
    # patched layout, and at last copied whole.
    def fix(keys, before_points, whole):
        gated = 0
        for key in keys:
            point = new_points[key]
            if key in against["added"]:
                pins = [(point["instance"], "D", new_net(new, key, point))]
            else:
                before = before_points[key]
                pins = []
                if key.startswith("reg:") and "/" not in key and before["enable"] != point["enable"]:
                    if len(before["gates"]) != 1 or len(point["gates"]) != 1:
                        raise SystemExit("%s: changed clock gating of %d gates in the layout and %d in the "
                                         "patched netlist, which the patch does not handle" %
                                         (key, len(before["gates"]), len(point["gates"])))
                    pins.append((before["gates"][0], "ENA", new.instances[point["gates"][0]][1]["ENA"]))
                    gated += 1
                if not pins or before["data"] != point["data"] or not key.startswith("reg:"):
                    inst, pin = endpoint_pin(layout, key, layout_points[key])
                    pins.append((inst, pin, new_net(new, key, point)))
            # An output's cone is copied whole, because a reused net may
            # lie deep in a distant tree (the core reset's, say) and leave
            # the port budget no room
            for inst, pin, net in pins:
                if key.startswith("port:"):
                    patch.drive(inst, pin, patch.materialize(net, private=True))
                elif whole:
                    patch.drive(inst, pin, patch.materialize(net))
                else:
                    patch.rewire_endpoint(inst, pin, net)
        if not whole:
            patch.apply_plan()
        return gated

    patch.build_index()
    patch.prepare_search()
    gated = fix(against["added"] + against["changed"], layout_points, False)
    lines.append("  %d registers with a changed clock gate enable, %d endpoints whose cones "
                 "met at a gate wanted two ways" % (gated, patch.conflicts))

    for round_number in range(1, 5):
        patched_points = endpoints(layout, Simulation(layout))
        left = [k for k in new_points if k not in patched_points or
                patched_points[k]["value"] != new_points[k]["value"]]
        extra = [k for k in patched_points if k not in new_points]
        lines.append("Round %d of the check: %d endpoints differ, %d not in the patched netlist" %
                     (round_number, len(left), len(extra)))
        if extra:
            raise SystemExit("endpoints left over: %s" % " ".join(extra[:10]))
        if not left:
            break
        if round_number == 4:
            raise SystemExit("the patched layout still differs at %d endpoints: %s" %
                             (len(left), " ".join(left[:10])))
        patch.layout_simulation = Simulation(layout)
        patch.build_index()
        patch.made = {}
        patch.rewired = {}
        whole = round_number == 3
        if not whole:
            patch.prepare_search()
        fix(left, patched_points, whole)

    created = [e for e in patch.edits if e[0] == "create_cell"]
    new_registers = set(r[1] for r in patch.edits if r[0] == "create_register")
    rewired = [e for e in patch.edits if e[0] == "connect" and not e[1].startswith("eco1_")
               and e[1] not in new_registers]
    lines.append("Patch: %d cells and %d registers added, %d registers removed, %d pins of the layout "
                 "reconnected, %d nets given a new source" % (len(created), len(against["added"]),
                 len(against["removed"]), len(rewired), patch.whole_nets))

    with open(arguments.edits, "w") as handle:
        handle.write("# Written by eco/eco1/layout/netlist_diff.py\n")
        for words in patch.edits:
            handle.write("eco_%s %s\n" % (words[0], " ".join("{%s}" % w for w in words[1:])))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12] + lines[-6:]))


def check(arguments, cells):
    """Every endpoint of the layout against the patched netlist."""
    new = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    new_points = endpoints(new, Simulation(new))
    layout_points = endpoints(layout, Simulation(layout))
    changes = compare(layout_points, new_points)
    lines = ["%s against %s: %d and %d endpoints, %d random patterns" %
             (arguments.layout, arguments.patched, len(layout_points), len(new_points), WIDTH)]
    for kind in ("added", "removed", "changed", "clock"):
        lines.append("  %-8s %5d endpoints %s" % (kind, len(changes[kind]), " ".join(changes[kind][:20])))
    failed = any(changes[kind] for kind in changes)
    lines.append("NETLIST CHECK %s" % ("FAIL" if failed else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
