#!/usr/bin/env python3
"""Reset-domain check of the RTL: registers that see an asynchronously asserted reset at a clock edge."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

LABEL = "RESET-DOMAINS"
KIT_GROUPS = [
    ("INVBUF", "220122", ".lib.gz"),
    ("AO", "211120", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]

# Values: 0, 1, unknown, or a symbol for the output of one flip-flop or root (2 + 2 * index) and its inverse
# (3 + 2 * index). The symbols tell a reset that holds a register, or is sampled as it is, from one that loads it.
ZERO, ONE, UNKNOWN = 0, 1, -1
GATES = {"$_BUF_": 1, "$_NOT_": 1, "$_AND_": 2, "$_OR_": 2, "$_XOR_": 2, "$_NAND_": 2, "$_NOR_": 2, "$_XNOR_": 2,
         "$_ANDNOT_": 2, "$_ORNOT_": 2, "$_MUX_": 3, "$_NMUX_": 3}
SYNC_FLOPS = re.compile(r"^\$_DFF_[NP]_$")
ASYNC_FLOPS = re.compile(r"^\$_(DFF_[NP][NP][01]|ALDFF_[NP][NP]|DFFSR_[NP][NP][NP])_$")


def fail(label, text):
    print(f"{LABEL} FAIL {label}: {text}")
    sys.exit(2)


def invert(value):
    if value in (ZERO, ONE):
        return 1 - value
    if value == UNKNOWN:
        return UNKNOWN
    return value ^ 1


def complement(a, b):
    return a >= 2 and b >= 2 and a ^ 1 == b


def gate_and(a, b):
    if a == ZERO or b == ZERO or complement(a, b):
        return ZERO
    if a == ONE or a == b:
        return b
    if b == ONE:
        return a
    return UNKNOWN


def gate_or(a, b):
    return invert(gate_and(invert(a), invert(b)))


def gate_xor(a, b):
    if a == ZERO:
        return b
    if b == ZERO:
        return a
    if a == ONE:
        return invert(b)
    if b == ONE:
        return invert(a)
    if a == b and a != UNKNOWN:
        return ZERO
    if complement(a, b):
        return ONE
    return UNKNOWN


def evaluate(kind, a, b, s):
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return invert(a)
    if kind == "$_AND_":
        return gate_and(a, b)
    if kind == "$_OR_":
        return gate_or(a, b)
    if kind == "$_XOR_":
        return gate_xor(a, b)
    if kind == "$_NAND_":
        return invert(gate_and(a, b))
    if kind == "$_NOR_":
        return invert(gate_or(a, b))
    if kind == "$_XNOR_":
        return invert(gate_xor(a, b))
    if kind == "$_ANDNOT_":
        return gate_and(a, invert(b))
    if kind == "$_ORNOT_":
        return gate_or(a, invert(b))
    if s == ZERO:
        value = a
    elif s == ONE:
        value = b
    elif (a, b) == (ZERO, ONE):
        value = s
    elif (a, b) == (ONE, ZERO):
        value = invert(s)
    else:
        value = a if a == b else UNKNOWN
    return invert(value) if kind == "$_NMUX_" else value


def instance_modules(files):
    """Module of every instance path, from the RTL text; generate scopes take their parent's module."""
    comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
    module_re = re.compile(r"^\s*module\s+(\w+)", re.M)
    instance_re = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    children = {}
    module_file = {}
    for path in files:
        with open(path) as source:
            text = comment.sub("", source.read())
        names = module_re.findall(text)
        for name in names:
            module_file[name] = os.path.realpath(path)
        if len(names) == 1:
            children[names[0]] = {inst: mod for mod, inst in instance_re.findall(text)}
    return children, module_file


def scope_file(path, top, children, module_file):
    module = top
    for part in path.split(".")[:-1]:
        part = re.sub(r"\[\d+\]$", "", part) if part.startswith("g_") else part
        if part in children.get(module, {}):
            module = children[module][part]
    return module_file.get(module)


def elaborate(args, label):
    """Yosys: the RTL flattened to single-bit gates and flip-flops, written as JSON."""
    os.makedirs(args.work, exist_ok=True)
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    kit = []
    for group, date, suffix in KIT_GROUPS:
        path = os.path.join(lib_dir, f"asap7sc7p5t_{group}_RVT_TT_nldm_{date}{suffix}")
        if not os.path.exists(path):
            fail(label, f"missing {path}")
        kit.append(path)
    macros = []
    for name in args.macros:
        path = os.path.join(lib_dir, f"{name}.lib")
        if not os.path.exists(path):
            fail(label, f"missing {path}")
        macros.append(path)
    for path in args.files:
        if not os.path.exists(path):
            fail(label, f"missing {path}")

    netlist = os.path.join(args.work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    # The kit's clock gates have a state table that Yosys does not model, so every sequential cell is read a
    # second time as a black box, and only those without a function stay so.
    script = [f"read_liberty -lib {path}" for path in macros]
    script += [f"read_liberty -ignore_miss_func {path}" for path in kit]
    script += [f"read_liberty -lib -ignore_redef {kit[-1]}"]
    script += [
        f"read_slang {' '.join(args.files)} --top {args.top}",
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        "delete t:$scopeinfo",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(os.path.join(args.work, "elaborate.ys"), "w") as ys:
        ys.write("\n".join(script) + "\n")
    log = os.path.join(args.work, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(args.work, "elaborate.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(label, "no yosys")
    except subprocess.TimeoutExpired:
        fail(label, f"yosys timed out after {args.timeout} s")
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(label, f"yosys failed, see {log}")
    with open(netlist) as source:
        design = json.load(source)
    if args.top not in design.get("modules", {}):
        fail(label, f"no module {args.top} in {netlist}")
    return design["modules"][args.top]


def read_exceptions(path, label):
    exceptions = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) < 2:
                fail(label, f"{path}:{number}: a pattern needs a reason")
            # Only * is a wildcard, so that bit indices in brackets match as written
            regex = re.compile(".*".join(re.escape(piece) for piece in parts[0].split("*")))
            exceptions.append({"pattern": parts[0], "regex": regex, "reason": parts[1], "line": number, "used": 0})
    return exceptions


def bit_range(indices):
    indices = sorted(index for index in indices if index is not None)
    if not indices:
        return ""
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return f"[{len(indices)} bits]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design.json, for top, files and resets")
    parser.add_argument("--top")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--reset", action="append", default=[], metavar="PORT:low|high",
                        help="an asynchronously asserted reset input, besides those of --design")
    parser.add_argument("--root", action="append", default=[], metavar="INSTANCE.PIN:low|high",
                        help="a black box output whose assertion is asynchronous (a PLL lock)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="an input held for the analysis (the test mode)")
    parser.add_argument("--macros", nargs="*", default=[], help="kit macros read as black boxes")
    parser.add_argument("--allow", required=True, help="exceptions: a register pattern and a reason a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--show", type=int, default=12, help="registers listed for each source")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Inputs
    resets = [item.split(":") for item in args.reset]
    if args.design:
        with open(args.design) as source:
            spec = json.load(source)
        args.top = args.top or spec["top"]
        args.files = args.files or spec["files"]
        for reset in [spec.get("reset")] + (spec.get("more_resets") or []):
            if reset and not reset.get("sync"):
                resets.append([reset["port"], reset["active"]])
        args.macros = args.macros or [name for name in spec.get("macros") or [] if name.startswith("fakeram")]
    label = args.top or "?"
    if not args.top or not args.files:
        fail(label, "no top or no RTL files")
    if not os.path.exists(args.allow):
        fail(label, f"missing {args.allow}")
    exceptions = read_exceptions(args.allow, label)
    roots = [(port, active) for port, active in resets] + [tuple(item.split(":")) for item in args.root]
    for name, active in roots:
        if active not in ("low", "high"):
            fail(label, f"reset {name}: active must be low or high")
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        if value not in ("0", "1"):
            fail(label, f"hold {item}: value must be 0 or 1")
        holds[port] = int(value)

    module = elaborate(args, label)
    children, module_file = instance_modules(args.files)

    # Nets
    constant = {"0": ZERO, "1": ONE, "x": UNKNOWN, "z": UNKNOWN}
    net_names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                net_names[bit].append((name, index if len(net["bits"]) > 1 else None))
    ports = module["ports"]

    # Cells
    gates = []
    flops = []
    async_flops = []
    endpoints = []
    driven = {}
    root_bits = {}
    # A root's own black box (the PLL) takes its reset asynchronously by design
    root_cells = {name.rsplit(".", 1)[0] for name, _ in roots if "." in name}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in GATES:
            if kind in ("$_MUX_", "$_NMUX_"):
                inputs = [pins["A"][0], pins["B"][0], pins["S"][0]]
            elif GATES[kind] == 2:
                inputs = [pins["A"][0], pins["B"][0]]
            else:
                inputs = [pins["A"][0]]
            gates.append((kind, inputs, pins["Y"][0]))
            driven[pins["Y"][0]] = cell_name
        elif SYNC_FLOPS.match(kind):
            flops.append((cell_name, cell, pins["D"][0], pins["Q"][0]))
        elif ASYNC_FLOPS.match(kind):
            async_flops.append((cell_name, cell))
        elif kind.startswith("$"):
            fail(label, f"cell {cell_name} of type {kind} is not handled")
        else:
            # Black boxes: kit clock gates, macros and the PLL. Their inputs are capture points.
            directions = cell.get("port_directions", {})
            for pin, bits in pins.items():
                if pin not in directions:
                    fail(label, f"black box {cell_name} ({kind}) has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if directions[pin] == "input" and isinstance(bit, int) and cell_name not in root_cells:
                        endpoints.append((f"{cell_name}/{pin_name}", kind, bit))
                    elif directions[pin] == "output":
                        root_bits[f"{cell_name}.{pin_name}"] = bit

    # Inputs held for the analysis, and the roots
    for port, value in holds.items():
        if port not in ports or ports[port]["direction"] != "input":
            fail(label, f"held input {port} is not an input of {args.top}")
    sources = []
    for name, active in roots:
        if name in ports and ports[name]["direction"] == "input":
            bits = ports[name]["bits"]
        elif name in root_bits:
            bits = [root_bits[name]]
        else:
            fail(label, f"reset {name} is neither an input of {args.top} nor a black box output")
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(label, f"reset {name} is not a single driven bit")
        sources.append((name, bits[0], ZERO if active == "low" else ONE))

    # Readers of each net
    readers = defaultdict(list)
    for _, inputs, _ in gates:
        for bit in inputs:
            readers[bit].append("gate")
    for _, cell in [(flop[0], flop[1]) for flop in flops] + async_flops:
        for pin, bits in cell["connections"].items():
            if pin != "Q":
                readers[bits[0]].append("flop")
    for _, _, bit in endpoints:
        readers[bit].append("black box")
    for port in ports.values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit].append("port")

    # Combinational order
    bit_count = max([b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
                    + [0]) + 1
    consumers = defaultdict(list)
    pending = []
    for number, (kind, inputs, output) in enumerate(gates):
        count = 0
        for bit in inputs:
            if isinstance(bit, int) and bit in driven:
                consumers[bit].append(number)
                count += 1
        pending.append(count)
    order = [number for number, count in enumerate(pending) if count == 0]
    for number in order:
        for later in consumers[gates[number][2]]:
            pending[later] -= 1
            if pending[later] == 0:
                order.append(later)
    if len(order) != len(gates):
        fail(label, f"{len(gates) - len(order)} gates lie on combinational loops")
    program = [(gates[n][0], gates[n][1], gates[n][2]) for n in order]

    # Register names: the alias in the module that holds the register, else the shortest one
    def register_name(cell_name, cell, q_bit):
        source_file = (cell.get("attributes", {}).get("src") or "").split(":")[0]
        source_file = os.path.realpath(source_file) if source_file else ""
        kit_cell = re.match(r"^\$flatten\\(.+?)\.\$auto", cell_name)
        if not source_file and kit_cell:
            return kit_cell.group(1), None
        names = net_names.get(q_bit, [])
        own = [item for item in names if source_file and
               scope_file(item[0], args.top, children, module_file) == source_file]
        pool = own or names
        if not pool:
            return cell_name, None
        return min(pool, key=lambda item: (not item[0].endswith("_q"), len(item[0]), item[0]))

    def run(forced):
        value = [UNKNOWN] * bit_count
        for port, held in holds.items():
            for bit in ports[port]["bits"]:
                value[bit] = held
        for number, (_, _, _, q_bit) in enumerate(flops):
            value[q_bit] = 2 + 2 * number
        for number, (_, cell) in enumerate(async_flops):
            value[cell["connections"]["Q"][0]] = 2 + 2 * (len(flops) + number)
        for number, (_, bit, _) in enumerate(sources):
            value[bit] = 2 + 2 * (len(flops) + len(async_flops) + number)
        if forced is not None:
            value[forced[0]] = forced[1]
        asserted = set()

        def get(bit):
            return constant[bit] if isinstance(bit, str) else value[bit]

        # Flip-flops with an asynchronous clear, preset or load take their reset value once it is asserted,
        # and the logic is evaluated again until no more of them change
        while True:
            for kind, inputs, output in program:
                a = get(inputs[0])
                b = get(inputs[1]) if len(inputs) > 1 else UNKNOWN
                s = get(inputs[2]) if len(inputs) > 2 else UNKNOWN
                value[output] = evaluate(kind, a, b, s)
            if forced is not None:
                value[forced[0]] = forced[1]
            changed = False
            for cell_name, cell in async_flops:
                pins = cell["connections"]
                kind = cell["type"]
                polarity = kind.split("_")[2]
                if kind.startswith("$_DFF_") and not kind.startswith("$_DFFSR"):
                    active = get(pins["R"][0]) == (ONE if polarity[1] == "P" else ZERO)
                    target = int(polarity[2])
                elif kind.startswith("$_ALDFF"):
                    active = get(pins["L"][0]) == (ONE if polarity[1] == "P" else ZERO)
                    target = get(pins["AD"][0])
                else:
                    set_on = get(pins["S"][0]) == (ONE if polarity[1] == "P" else ZERO)
                    clear_on = get(pins["R"][0]) == (ONE if polarity[2] == "P" else ZERO)
                    active = set_on or clear_on
                    target = ZERO if clear_on else ONE
                if active and target in (ZERO, ONE):
                    q_bit = pins["Q"][0]
                    if value[q_bit] != target:
                        value[q_bit] = target
                        changed = True
                    asserted.add(q_bit)
            if not changed:
                return value, asserted

    base, _ = run(None)
    endpoint_base = [base[bit] if isinstance(bit, int) else constant[bit] for _, _, bit in endpoints]

    # Reset sources of each net: the asserted asynchronous flop outputs and roots that reach it through logic.
    # Only the inputs that decide a gate pass their sources on: a known select and the input it picks, the
    # controlling inputs of an AND or OR. A mux held by the test mode then passes on only the functional path.
    def deciding(kind, values, output):
        if output == UNKNOWN or kind in ("$_BUF_", "$_NOT_", "$_XOR_", "$_XNOR_"):
            return range(len(values))
        if kind in ("$_MUX_", "$_NMUX_"):
            select = values[2]
            return [2, 1 if select == ONE else 0] if select in (ZERO, ONE) else range(3)
        effective = list(values)
        if kind in ("$_ANDNOT_", "$_ORNOT_"):
            effective[1] = invert(effective[1])
        control = ZERO if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_") else ONE
        chosen = [number for number, item in enumerate(effective) if item == control]
        return chosen or range(len(values))

    def source_masks(source_bits, value):
        mask = defaultdict(int)
        for number, bit in enumerate(source_bits):
            mask[bit] |= 1 << number

        def get(bit):
            return constant[bit] if isinstance(bit, str) else value[bit]

        for kind, inputs, output in program:
            masks = [mask.get(bit, 0) if isinstance(bit, int) else 0 for bit in inputs]
            if not any(masks):
                continue
            for number in deciding(kind, [get(bit) for bit in inputs], value[output]):
                mask[output] |= masks[number]
        return mask

    async_names = {}
    for cell_name, cell in async_flops:
        q_bit = cell["connections"]["Q"][0]
        async_names[q_bit] = register_name(cell_name, cell, q_bit)

    findings = {}
    for root, bit, level in sources:
        value, asserted = run((bit, level))
        source_bits = [bit] + sorted(asserted)
        source_label = [(root, None)] + [async_names[q] for q in sorted(asserted)]
        masks = source_masks(source_bits, value)

        def record(what, name, index, kind, d_bit, src):
            mask = masks.get(d_bit, 0) if isinstance(d_bit, int) else 0
            via = tuple(sorted((source_label[n] for n in range(len(source_bits)) if mask >> n & 1),
                               key=str)) or ((root, None),)
            entry = findings.setdefault((what, name, index, kind, via), {"src": src, "roots": set()})
            entry["roots"].add(root)

        for number, (cell_name, cell, d_bit, q_bit) in enumerate(flops):
            forced_d = value[d_bit] if isinstance(d_bit, int) else constant[d_bit]
            base_d = base[d_bit] if isinstance(d_bit, int) else constant[d_bit]
            own = 2 + 2 * number
            if forced_d in (ZERO, ONE) and base_d >= 2 + 2 * len(flops):
                # The reset itself is sampled. The first stage of a synchroniser feeds one flip-flop and
                # nothing else, and is left to the crossing check.
                reader = readers.get(q_bit, [])
                if len(reader) == 1 and reader[0] == "flop":
                    continue
                kind = "capture"
            elif forced_d in (ZERO, ONE) and base_d not in (ZERO, ONE):
                kind = "reset"
            elif forced_d == own and base_d != own:
                kind = "hold"
            elif isinstance(d_bit, int) and masks.get(d_bit, 0):
                kind = "data"
            else:
                continue
            name, index = register_name(cell_name, cell, q_bit)
            src = re.sub(r"^(.*?:\d+)\..*$", r"\1", (cell.get("attributes", {}).get("src") or "").split("|")[0])
            record("register", name, index, kind, d_bit, src)

        for number, (pin, cell_kind, bit) in enumerate(endpoints):
            if value[bit] in (ZERO, ONE) and endpoint_base[number] not in (ZERO, ONE):
                record(f"{cell_kind} input", pin, None, "reset", bit, "")
            elif masks.get(bit, 0):
                record(f"{cell_kind} input", pin, None, "data", bit, "")

    # Exceptions
    open_findings = {}
    waived = defaultdict(int)
    for key, entry in findings.items():
        what, name, index, kind, via = key
        full = name if index is None else f"{name}[{index}]"
        match = next((e for e in exceptions if e["regex"].fullmatch(full) or e["regex"].fullmatch(name)), None)
        if match:
            match["used"] += 1
            waived[match["pattern"]] += 1
        else:
            open_findings[key] = entry
    unused = [e for e in exceptions if e["used"] == 0]

    # Report: grouped by source, then register
    # A source register's bits share one group
    groups = defaultdict(lambda: defaultdict(set))
    group_roots = defaultdict(set)
    group_bits = defaultdict(lambda: defaultdict(set))
    for (what, name, index, kind, via), entry in open_findings.items():
        group = tuple(sorted({source for source, _ in via}))
        groups[group][(what, name, kind, entry["src"])].add(index)
        group_roots[group].update(entry["roots"])
        for source, bit in via:
            group_bits[group][source].add(bit)
    report = os.path.join(args.work, "findings.txt")
    held = ", ".join(f"{port}={value}" for port, value in sorted(holds.items())) or "none"
    print(f"reset-domains {args.top}: {len(flops) + len(async_flops)} flip-flop bits "
          f"({len(async_flops)} with asynchronous clear or preset), {len(endpoints)} black box input bits, "
          f"held for the analysis: {held}")
    print(f"reset-domains {args.top}: asynchronous roots: "
          + ", ".join(f"{name} ({'low' if level == ZERO else 'high'})" for name, _, level in sources))
    order = {"reset": 0, "hold": 1, "capture": 2, "data": 3}
    summary = []
    with open(report, "w") as out:
        for group in sorted(groups):
            registers = groups[group]
            via = " + ".join(source + bit_range(group_bits[group][source]) for source in group)
            bits = sum(len(indices) for indices in registers.values())
            kinds = defaultdict(int)
            for (_, _, kind, _), indices in registers.items():
                kinds[kind] += len(indices)
            counts = ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds, key=order.get))
            line = (f"source {via} (asserted by {', '.join(sorted(group_roots[group]))}): "
                    f"{len(registers)} registers, {bits} bits ({counts})")
            print(f"reset-domains {args.top}: {line}")
            summary.append(line)
            out.write(line + "\n")
            listed = sorted(registers.items(), key=lambda item: (order[item[0][2]], item[0][1]))
            for number, (key, indices) in enumerate(listed):
                what, name, kind, src = key
                text = f"  {name}{bit_range(indices)}  {kind}" + (f"  {src}" if src else "") + \
                    ("" if what == "register" else f"  ({what})")
                out.write(text + "\n")
                if number < args.show:
                    print(f"reset-domains {args.top}: {text}")
            if len(registers) > args.show:
                print(f"reset-domains {args.top}:   ... {len(registers) - args.show} more in {report}")

    # Counts again, for a log's tail
    for name, _, _ in sources:
        reached = {key[:3] for key, entry in findings.items() if name in entry["roots"]}
        print(f"reset-domains {args.top}: {name} reaches {len(reached)} bits")
    for line in summary:
        print(f"reset-domains {args.top}: {line}")
    for pattern, count in sorted(waived.items()):
        print(f"reset-domains {args.top}: excepted by {pattern}: {count} bits")

    if unused:
        for e in unused:
            print(f"reset-domains {args.top}: {args.allow}:{e['line']}: {e['pattern']} matches no finding")
    bits = len({key[:3] for key in open_findings})
    registers = len({key[:2] for key in open_findings})
    if open_findings or unused:
        print(f"{LABEL} FAIL {args.top}: {registers} registers ({bits} bits) see a reset whose assertion is "
              f"asynchronous" + (f", {len(unused)} unused exceptions" if unused else ""))
        sys.exit(1)
    print(f"{LABEL} PASS {args.top}: no register takes an asynchronously asserted reset at a clock edge")


if __name__ == "__main__":
    main()
