#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ZERO, ONE, X = 0, 1, 2

# flop kinds, without and with an asynchronous set or clear
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"),
    "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"),
    "$_OAI4_": ("A", "B", "C", "D"),
}

TIED_PORTS = ("scan_mode", "scan_en")
YOSYS_SECONDS = 150
SYNC_MODULE = "mdm_sync"


class RuleError(Exception):
    pass


def v_not(a):
    return X if a == X else 1 - a


def v_and(a, b):
    if a == ZERO or b == ZERO:
        return ZERO
    if a == ONE and b == ONE:
        return ONE
    return X


def v_or(a, b):
    if a == ONE or b == ONE:
        return ONE
    if a == ZERO and b == ZERO:
        return ZERO
    return X


def v_xor(a, b):
    if a == X or b == X:
        return X
    return a ^ b


def v_mux(a, b, s):
    if s == ZERO:
        return a
    if s == ONE:
        return b
    return a if a == b else X


def gate_value(kind, v):
    if kind == "$_BUF_":
        return v[0]
    if kind == "$_NOT_":
        return v_not(v[0])
    if kind == "$_AND_":
        return v_and(v[0], v[1])
    if kind == "$_NAND_":
        return v_not(v_and(v[0], v[1]))
    if kind == "$_OR_":
        return v_or(v[0], v[1])
    if kind == "$_NOR_":
        return v_not(v_or(v[0], v[1]))
    if kind == "$_XOR_":
        return v_xor(v[0], v[1])
    if kind == "$_XNOR_":
        return v_not(v_xor(v[0], v[1]))
    if kind == "$_ANDNOT_":
        return v_and(v[0], v_not(v[1]))
    if kind == "$_ORNOT_":
        return v_or(v[0], v_not(v[1]))
    if kind == "$_MUX_":
        return v_mux(v[0], v[1], v[2])
    if kind == "$_NMUX_":
        return v_not(v_mux(v[0], v[1], v[2]))
    if kind == "$_AOI3_":
        return v_not(v_or(v_and(v[0], v[1]), v[2]))
    if kind == "$_OAI3_":
        return v_not(v_and(v_or(v[0], v[1]), v[2]))
    if kind == "$_AOI4_":
        return v_not(v_or(v_and(v[0], v[1]), v_and(v[2], v[3])))
    if kind == "$_OAI4_":
        return v_not(v_and(v_or(v[0], v[1]), v_or(v[2], v[3])))
    if kind == "INV":
        return v_not(v[0])
    if kind == "AO22":
        return v_or(v_and(v[0], v[1]), v_and(v[2], v[3]))
    raise RuleError(f"no function for {kind}")


# kit cells with a logic function, by name, with their input pins in order
KIT_LOGIC = [
    (re.compile(r"^INVx\w*_ASAP7_75t_(R|L|SL)$"), "INV", ("A",), "Y"),
    (re.compile(r"^AO22x\w*_ASAP7_75t_(R|L|SL)$"), "AO22", ("A1", "A2", "B1", "B2"), "Y"),
]
KIT_CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def flag(value):
    text = str(value or "0")
    return int(text, 2) != 0 if set(text) <= {"0", "1"} else True


def run_yosys(args, design, out):
    platform = args.platform
    if not platform or not os.path.isdir(platform):
        raise RuleError(f"platform folder not found: {platform!r} (is FLOW_HOME set?)")
    nldm = os.path.join(platform, "lib", "NLDM")
    kit_libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        found = sorted(path for path in glob.glob(os.path.join(nldm, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
                       if "_FAKE" not in path)
        if not found:
            raise RuleError(f"no {vt} SS Liberty files in {nldm}")
        kit_libs += found
    macro_libs = []
    for name in design.get("macros", []):
        path = os.path.join(nldm, f"{name}.lib")
        if not os.path.isfile(path):
            raise RuleError(f"macro Liberty not found: {path}")
        macro_libs.append(path)
    files = design.get("files") or []
    if not files:
        raise RuleError("design.json lists no files")
    for path in files:
        if not os.path.isfile(path):
            raise RuleError(f"RTL file not found: {path}")
    top = design.get("top")
    if not top:
        raise RuleError("design.json has no top")

    netlist = os.path.join(out, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    includes = " ".join(f"-I {path}" for path in design.get("inc", []))
    lines = [
        "read_liberty -overwrite -setattr liberty_cell -lib " + " ".join(kit_libs + macro_libs),
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {includes} "
        + " ".join(files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "",
        "# functional mode",
    ]
    for port in TIED_PORTS:
        lines += [f"select -assert-count 1 {top}/w:{port} {top}/i:* %i"]
    lines += [f"cd {top}"]

    # -nounset keeps the port's connections into the hierarchy, which a plain -set would cut
    for port in TIED_PORTS:
        lines += [f"delete -port w:{port}", f"connect -nounset -set {port} 1'b0"]
    lines += [
        "cd ..",
        "opt_expr",
        "opt_clean",
        "",
        "# registers kept whole so that their names survive, the rest lowered to gates",
        "memory_collect",
        "memory_map",
        "opt_expr",
        "opt_clean",
        "techmap * t:$*ff* %d t:$dlatch* %d t:$sr %d",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = os.path.join(out, "reset_rule.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log = os.path.join(out, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        raise RuleError("yosys not found")
    except subprocess.TimeoutExpired:
        raise RuleError(f"yosys ran past {YOSYS_SECONDS} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = result.stderr.strip().splitlines()[-20:]
        raise RuleError("yosys failed (see " + log + "):\n  " + "\n  ".join(tail))
    return netlist


class Netlist:
    def __init__(self, path, top, macros):
        with open(path) as handle:
            data = json.load(handle)
        if top not in data["modules"]:
            raise RuleError(f"top {top} missing from the netlist")
        self.modules = data["modules"]
        module = self.modules[top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.ports = module["ports"]
        self.macros = set(macros)

        for port in TIED_PORTS:
            if port in self.ports:
                raise RuleError(f"port {port} was not tied")

        top_bits = [bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int)]
        cell_bits = [bit for cell in self.cells.values() for bits in cell["connections"].values()
                     for bit in bits if isinstance(bit, int)]
        self.size = max(top_bits + cell_bits + [1]) + 2
        self.undefined = self.size - 1

        # instance scopes from the flattened hierarchy
        self.scopes = {"": top}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                module_name = cell["attributes"].get("module", "")
                self.scopes[name] = module_name.split("$")[0]
        if len(self.scopes) < 2:
            raise RuleError("the netlist keeps no instance scopes")

    def bit(self, value):
        if isinstance(value, int):
            return value
        if value == "0":
            return 0
        if value == "1":
            return 1
        return self.undefined

    # only the macros and kit cells read from Liberty are black boxes
    def blackbox(self, kind):
        attributes = self.modules.get(kind, {}).get("attributes", {})
        if not flag(attributes.get("blackbox")) or not flag(attributes.get("liberty_cell")):
            return False
        return kind in self.macros or KIT_CELL.match(kind) is not None

    def scope_of(self, path):
        while path:
            if path in self.scopes:
                return path
            cut = path.rfind(".")
            path = path[:cut] if cut >= 0 else ""
        return ""


def param(cell, name):
    value = cell["parameters"].get(name, "0")
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else 0


def flop_name(net, cell_name, cell, position):
    if cell_name.startswith("$flatten") and ".$driver$" in cell_name:
        path, variable = cell_name[len("$flatten"):].split(".$driver$", 1)
        base = (path + "." + variable).replace("\\", "")
    elif cell_name.startswith("$memory"):
        base = re.sub(r"\$\d+$", "", cell_name[len("$memory"):]).replace("\\", "")
    elif cell_name.startswith("$driver$"):
        base = cell_name[len("$driver$"):]
    else:
        base = cell_name.replace("\\", "")
    q_bit = cell["connections"]["Q"][position]
    wire = net.netnames.get(base)
    if wire and wire["hide_name"] == 0 and q_bit in wire["bits"]:
        index = wire["bits"].index(q_bit)
        if len(wire["bits"]) == 1 and not wire.get("offset"):
            return base
        offset = wire.get("offset", 0)
        if wire.get("upto"):
            return f"{base}[{offset + len(wire['bits']) - 1 - index}]"
        return f"{base}[{offset + index}]"
    width = len(cell["connections"]["Q"])
    return base if width == 1 else f"{base}[{position}]"


class Endpoint:
    __slots__ = ("name", "scope", "kind", "cell", "position", "pins", "gates")

    def __init__(self, name, scope, kind, cell, position, pins, gates):
        self.name = name
        self.scope = scope
        self.kind = kind
        self.cell = cell
        self.position = position
        self.pins = pins
        self.gates = gates


def build(net):
    nodes = []
    driver = {}
    flops = []
    clock_gates = {}
    async_q = {}
    unknown = defaultdict(int)
    opaque = defaultdict(int)
    evaluated = defaultdict(int)

    def drive(bit, owner):
        if not isinstance(bit, int):
            return
        if bit in driver:
            raise RuleError(f"net bit {bit} has two drivers: {driver[bit]} and {owner}")
        driver[bit] = owner

    for name, cell in net.cells.items():
        kind = cell["type"]
        conn = cell["connections"]
        if kind == "$scopeinfo":
            continue
        if kind in GATES:
            inputs = [net.bit(conn[pin][0]) for pin in GATES[kind]]
            nodes.append((kind, inputs, conn["Y"][0], name))
            drive(conn["Y"][0], name)
        elif kind in SYNC_FLOPS:
            for bit in conn["Q"]:
                drive(bit, name)
            flops.append((name, cell))
        elif kind in ASYNC_FLOPS:
            for position, bit in enumerate(conn["Q"]):
                drive(bit, name)
                async_q[bit] = (name, cell, position)
        elif net.blackbox(kind):
            directions = cell.get("port_directions") or {}
            if not directions:
                raise RuleError(f"black box {name} ({kind}) has no port directions")
            logic = next((entry for entry in KIT_LOGIC if entry[0].match(kind)), None)
            if logic:
                evaluated[kind] += 1
                inputs = [net.bit(conn[pin][0]) for pin in logic[2]]
                nodes.append((logic[1], inputs, conn[logic[3]][0], name))
                drive(conn[logic[3]][0], name)
            else:
                if KIT_CLOCK_GATE.match(kind):
                    clock_gates[name] = cell
                opaque[kind] += 1
                for pin, direction in directions.items():
                    if direction != "input":
                        for bit in conn.get(pin, []):
                            drive(bit, name)
        else:
            unknown[kind] += 1

    if unknown:
        listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
        raise RuleError(f"unknown cell types: {listed}")
    return nodes, driver, flops, clock_gates, async_q, opaque, evaluated


def topological(nodes, driver_node):
    readers = defaultdict(list)
    pending = [0] * len(nodes)
    for index, (_, inputs, _, _) in enumerate(nodes):
        for bit in set(inputs):
            if bit in driver_node:
                readers[bit].append(index)
                pending[index] += 1
    ready = [index for index, count in enumerate(pending) if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers.get(nodes[index][2], ()):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    if len(order) != len(nodes):
        stuck = [nodes[index][3] for index, count in enumerate(pending) if count][:5]
        raise RuleError("combinational loop through " + ", ".join(stuck))
    return order


def next_state(endpoint, value):
    if endpoint.kind == "gate":
        enable, test = endpoint.pins
        return v_or(value(enable), value(test))
    cell = endpoint.cell
    kind = cell["type"]
    pins = endpoint.pins
    data = value(pins["D"])
    hold = X
    if kind == "$dff":
        state = data
    elif kind == "$dffe":
        state = v_mux(hold, data, active(value(pins["EN"]), param(cell, "EN_POLARITY")))
    else:
        reset = active(value(pins["SRST"]), param(cell, "SRST_POLARITY"))
        reset_value = ONE if param(cell, "SRST_VALUE") >> endpoint.position & 1 else ZERO
        if kind == "$sdff":
            state = v_mux(data, reset_value, reset)
        elif kind == "$sdffe":
            enable = active(value(pins["EN"]), param(cell, "EN_POLARITY"))
            state = v_mux(v_mux(hold, data, enable), reset_value, reset)
        else:
            enable = active(value(pins["EN"]), param(cell, "EN_POLARITY"))
            state = v_mux(hold, v_mux(data, reset_value, reset), enable)
    for enable, test in endpoint.gates:
        state = v_mux(hold, state, v_or(value(enable), value(test)))
    return state


def active(level, polarity):
    return level if polarity else v_not(level)


def glob_match(pattern, text):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, text) is not None


def read_allow(path):
    entries = []
    if not os.path.isfile(path):
        raise RuleError(f"allow list not found: {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise RuleError(f"{path}:{number}: expected endpoint, synchronizer and reason")
            entries.append({"line": number, "endpoint": fields[0], "sync": fields[1], "reason": fields[2],
                            "used": 0})
    return entries


def compress(names):
    groups = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = [(name, name) for name in singles]
    for base, indices in groups.items():
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:]:
            if index != previous + 1:
                runs.append((start, previous))
                start = index
            previous = index
        runs.append((start, previous))
        for low, high in runs:
            label = f"{base}[{low}]" if low == high else f"{base}[{high}:{low}]"
            parts.append((base, label))
    return [label for _, label in sorted(parts, key=lambda part: (natural(part[0]), natural(part[1])))]


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def relative(name, scope):
    return name[len(scope) + 1:] if scope and name.startswith(scope + ".") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--allow", default="scripts/reset_rule_allow.txt")
    parser.add_argument("--out", default="build/checks/reset_rule")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = []

    def say(text=""):
        report.append(text)
        print(text, flush=True)

    start = time.time()
    try:
        if not os.path.isfile(args.design):
            raise RuleError(f"design description not found: {args.design}")
        with open(args.design) as handle:
            design = json.load(handle)
        allow = read_allow(args.allow)
        netlist = run_yosys(args, design, args.out)
        elaborated = time.time()
        status = check(args, design, netlist, allow, say)
    except RuleError as error:
        say(f"error: {error}")
        say("RESET RULE FAILED")
        status = 1
    else:
        say(f"run time {time.time() - start:.1f} s, yosys {elaborated - start:.1f} s")
        say("RESET RULE PASSED" if status == 0 else "RESET RULE FAILED")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return status


def check(args, design, netlist, allow, say):
    top = design["top"]
    net = Netlist(netlist, top, design.get("macros", []))
    nodes, driver, flops, clock_gates, async_q, opaque, evaluated = build(net)
    driver_node = {node[2]: index for index, node in enumerate(nodes) if isinstance(node[2], int)}
    order = topological(nodes, driver_node)
    rank = [0] * len(nodes)
    for position, index in enumerate(order):
        rank[index] = position

    # baseline with every leaf unknown
    base = [X] * net.size
    base[0], base[1] = ZERO, ONE
    for index in order:
        kind, inputs, output, _ = nodes[index]
        base[output] = gate_value(kind, [base[bit] for bit in inputs])

    # clock gates and the gates on each flop's clock
    gate_pins = {}
    gate_by_output = {}
    for name, cell in clock_gates.items():
        conn = cell["connections"]
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in conn:
                raise RuleError(f"clock gate {name} has no {pin} pin")
        gate_pins[name] = (net.bit(conn["ENA"][0]), net.bit(conn["SE"][0]))
        gate_by_output[conn["GCLK"][0]] = name

    def gate_chain_root(clock_bit):
        seen = set()
        while clock_bit in gate_by_output and clock_bit not in seen:
            seen.add(clock_bit)
            clock_bit = net.cells[gate_by_output[clock_bit]]["connections"]["CLK"][0]
        return clock_bit

    def gate_chain(clock_bit):
        chain = []
        seen = set()
        while clock_bit in gate_by_output and clock_bit not in seen:
            seen.add(clock_bit)
            name = gate_by_output[clock_bit]
            chain.append(name)
            clock_bit = net.cells[name]["connections"]["CLK"][0]
        return chain

    endpoints = []
    for name, cell in flops:
        conn = cell["connections"]
        root = driver_node.get(gate_chain_root(conn["CLK"][0]))
        if root is not None and nodes[root][0].startswith("$_"):
            raise RuleError(f"{name} is clocked through logic ({nodes[root][3]}), which the rule does not model")
        chain = gate_chain(conn["CLK"][0])
        gates = [gate_pins[gate] for gate in chain]
        for position in range(len(conn["Q"])):
            pins = {pin: net.bit(conn[pin][position if pin == "D" else 0])
                    for pin in ("D", "EN", "SRST") if pin in conn}
            endpoint_name = flop_name(net, name, cell, position)
            endpoints.append(Endpoint(endpoint_name, net.scope_of(endpoint_name), "flop", cell, position, pins,
                                      gates))

    # a clock gate inside its own wrapper is listed under the instance that holds the wrapper
    flop_scopes = {endpoint.scope for endpoint in endpoints}
    gates_in_scope = defaultdict(int)
    for name in clock_gates:
        gates_in_scope[net.scope_of(name)] += 1
    for name in clock_gates:
        scope = net.scope_of(name)
        label = name
        if scope and scope not in flop_scopes and gates_in_scope[scope] == 1:
            label = scope
            scope = net.scope_of(scope.rsplit(".", 1)[0]) if "." in scope else ""
        endpoints.append(Endpoint(label, scope, "gate", None, 0, gate_pins[name], []))

    # pins that feed each endpoint's next state
    readers = defaultdict(list)
    for index, endpoint in enumerate(endpoints):
        bits = set(endpoint.pins.values()) if endpoint.kind == "flop" else set(endpoint.pins)
        for enable, test in endpoint.gates:
            bits.update((enable, test))
        for bit in bits:
            readers[bit].append(index)

    # every net read by logic has a driver or is a top input
    top_inputs = {bit for port in net.ports.values() if port["direction"] == "input" for bit in port["bits"]}
    read = {bit for _, bits, _, _ in nodes for bit in bits}
    read.update(readers)
    undriven = sorted(bit for bit in read if bit > 1 and bit != net.undefined and bit not in driver
                      and bit not in top_inputs)
    if undriven:
        names = [name for name, wire in net.netnames.items() if set(wire["bits"]) & set(undriven[:20])]
        raise RuleError(f"{len(undriven)} undriven net bits are read by logic, for example " + ", ".join(names[:5]))

    fanout = defaultdict(list)
    for index, (_, inputs, _, _) in enumerate(nodes):
        for bit in set(inputs):
            fanout[bit].append(index)

    # reset nets, named by the synchronizer instance
    resets = []
    for bit, (cell_name, cell, position) in async_q.items():
        name = flop_name(net, cell_name, cell, position)
        scope = net.scope_of(name)
        resets.append({"bit": bit, "flop": name, "sync": scope or name,
                       "register": relative(name, scope)})
    resets.sort(key=lambda reset: (natural(reset["sync"]), reset["register"]))
    if not resets:
        raise RuleError("no flop with an asynchronous set or clear, so there is nothing to check")

    say(f"reset rule on {top}, functional mode ({' = 0, '.join(TIED_PORTS)} = 0)")
    flop_bits = sum(1 for endpoint in endpoints if endpoint.kind == "flop")
    say(f"read {len(nodes)} gates, {flop_bits} flop bits, {len(clock_gates)} clock gates, "
        f"{len(async_q)} flop bits with an asynchronous set or clear")
    say("black boxes, outputs unknown: " + (", ".join(f"{kind} x{count}" for kind, count in sorted(opaque.items()))
                                            or "none"))
    say("kit cells evaluated: " + (", ".join(f"{kind} x{count}" for kind, count in sorted(evaluated.items()))
                                   or "none"))
    say("not checked: scan mode, and flops with an asynchronous set or clear as endpoints")
    say()

    violations = []
    synchronized = []
    summary = []
    for reset in resets:
        rb = reset["bit"]
        reached = {rb}
        touched = []
        stack = [rb]
        while stack:
            bit = stack.pop()
            for index in fanout.get(bit, ()):
                output = nodes[index][2]
                if output not in reached:
                    reached.add(output)
                    touched.append(index)
                    stack.append(output)
        value_of = {rb: ZERO}
        for index in sorted(touched, key=rank.__getitem__):
            kind, inputs, output, _ = nodes[index]
            value_of[output] = gate_value(kind, [value_of.get(bit, base[bit]) for bit in inputs])

        def value(bit):
            return value_of.get(bit, base[bit])

        hit = set()
        for bit in reached:
            hit.update(readers.get(bit, ()))
        cleared = failed = synced = 0
        for index in sorted(hit):
            endpoint = endpoints[index]
            if endpoint.kind == "flop" and endpoint.cell["type"] == "$dff" and endpoint.pins["D"] == rb \
                    and not endpoint.gates and net.scopes.get(endpoint.scope) == SYNC_MODULE:
                synchronized.append((reset, endpoint))
                synced += 1
            elif next_state(endpoint, value) == X:
                violations.append((reset, endpoint))
                failed += 1
            else:
                cleared += 1
        summary.append((reset, len(hit), cleared, failed, synced))

    # allow list
    open_violations = []
    allowed = []
    for reset, endpoint in violations:
        entry = next((entry for entry in allow if glob_match(entry["endpoint"], endpoint.name)
                      and glob_match(entry["sync"], reset["sync"])), None)
        if entry:
            entry["used"] += 1
            allowed.append((reset, endpoint, entry))
        else:
            open_violations.append((reset, endpoint))
    stale = [entry for entry in allow if entry["used"] == 0]

    def listing(title, items):
        say(f"{title} ({len(items)})")
        if not items:
            say("  none")
        by_sync = defaultdict(lambda: defaultdict(list))
        for reset, endpoint in items:
            key = (reset["sync"], reset["register"])
            by_sync[key][endpoint.scope].append(endpoint.name)
        for (sync, register), scopes in sorted(by_sync.items(), key=lambda item: natural(item[0][0])):
            total = sum(len(names) for names in scopes.values())
            say(f"  {sync} ({register}): {total}")
            for scope, names in sorted(scopes.items(), key=lambda item: natural(item[0])):
                labels = compress([relative(name, scope) for name in names])
                say(f"    {scope or top} ({net.scopes.get(scope, top)}): {len(names)}")
                for label in labels:
                    say(f"      {label}")
        say()

    listing("violations", open_violations)

    say(f"allowed ({len(allowed)})")
    if not allowed:
        say("  none")
    for entry in allow:
        if entry["used"]:
            say(f"  line {entry['line']}: {entry['endpoint']} {entry['sync']}: {entry['used']} ({entry['reason']})")
    say()

    say(f"synchronized ({len(synchronized)})")
    if not synchronized:
        say("  none")
    for reset, endpoint in synchronized:
        say(f"  {endpoint.name} ({net.scopes.get(endpoint.scope)}) takes {reset['sync']} ({reset['register']})")
    say()

    say("summary")
    say(f"  {'synchronizer':40} {'register':10} {'endpoints':>9} {'cleared':>8} {'violations':>10} "
        f"{'synchronized':>12}")
    for reset, total, cleared, failed, synced in summary:
        say(f"  {reset['sync']:40} {reset['register']:10} {total:9} {cleared:8} {failed:10} {synced:12}")
    say(f"  violations {len(violations)}, allowed {len(allowed)}, open {len(open_violations)}, "
        f"stale allow entries {len(stale)}")
    say()

    with open(os.path.join(args.out, "violations.txt"), "w") as handle:
        for reset, endpoint in violations:
            handle.write(f"{endpoint.name} {reset['sync']} {endpoint.scope or top} "
                         f"{net.scopes.get(endpoint.scope, top)}\n")

    for entry in stale:
        say(f"stale allow entry, line {entry['line']}: {entry['endpoint']} {entry['sync']} matches no violation")
    return 1 if open_violations or stale else 0


if __name__ == "__main__":
    sys.exit(main())
