"""usage: ir_exact.py powers BASIS TABLE REPORT_JSON LIMITS_TOML SCALE OUT
                        [BLOCK_CELL BLOCK_TABLE BLOCK_REPORT_JSON BLOCK_LIMITS_TOML]
       ir_exact.py solve BASIS DIR STEM SUPPLY_V LIMIT_PCT SCALE JOBS TABLE SOLVER...

'powers' writes each instance's power in watts, scaled, from a workload run's
power table. BASIS 'spec' takes each memory at the power that the limits
assume for it, 'conservative' adds that to the memory's Liberty power as the
run's report does. The conservative sums are checked against the report
whatever the basis. A block cell draws the power of its own table on the same
basis. 'solve' joins the top's supply deck STEM_top_RAIL.sp in DIR and eight
copies of the partition's STEM_partition_RAIL.sp at the top's M6-M7 vias,
solves each rail flat in DIR/STEM and exits 1 when a rail's worst drop is over
LIMIT_PCT of SUPPLY_V."""
import array
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import signal
import sys
import threading
import time
import tomllib

RAILS = ("VDD", "VSS")
NODE = re.compile(r"^(ITerm)?Node_(M\d+)_(-?\d+)_(-?\d+)$", re.I)
# the report rounds its figures, the table does not
TOTAL_TOLERANCE = 1e-4
# the decks round currents to four digits, so their solution may differ from
# the router's own by some microvolts
AGREEMENT_V = 1e-4
BALANCE_TOLERANCE = 1e-6
stop = threading.Event()


def fail(message):
    sys.exit(f"ir_exact: {message}")


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields")
                rows.append((fields[0], fields[1], float(fields[-1])))
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error})")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        return figures["power_mw"], figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {path} ({error})")


BASES = {
    "spec": "each memory at its assumed power alone, the specification's peak load",
    "conservative": "each memory at its Liberty power plus its assumed power",
}


def level_powers(table_path, report, limits, basis, block_cell=None, block_watts=0.0):
    """Each instance's unscaled power on the basis, and the level's parts in
    watts: cells, memories' Liberty power and their assumed power."""
    with open(limits, "rb") as stream:
        assumed = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    power_mw, macro_mw = read_figures(report)
    used = []
    parts = dict.fromkeys(("cells", "liberty", "assumed"), 0.0)
    blocks = 0
    for name, cell, watts in read_table(table_path):
        if cell == block_cell:
            used.append((name, block_watts))
            blocks += 1
        elif cell in assumed:
            parts["liberty"] += watts
            parts["assumed"] += assumed[cell] / 1000
            used.append((name, assumed[cell] / 1000 + (watts if basis == "conservative" else 0.0)))
        else:
            parts["cells"] += watts
            used.append((name, watts))

    # a cluster's report counts each block at the power of the block's run at that time
    memories = parts["liberty"] + parts["assumed"]
    expected = power_mw - macro_mw if block_cell else power_mw
    measured = parts["cells"] if block_cell else parts["cells"] + memories
    if abs(measured * 1000 - expected) > TOTAL_TOLERANCE * expected:
        fail(f"{table_path} sums to {measured * 1000:.4f} mW where {report} gives {expected:.4f} mW")
    if not block_cell and abs(memories * 1000 - macro_mw) > TOTAL_TOLERANCE * macro_mw:
        fail(f"the memories of {table_path} sum to {memories * 1000:.4f} mW where {report} gives {macro_mw:.4f} mW")
    return used, parts, blocks


def powers(basis, table_path, report, limits, scale, out, block_cell=None, block_table=None, block_report=None,
           block_limits=None):
    if basis not in BASES:
        fail(f"basis {basis}, not one of {' '.join(BASES)}")
    with open(report) as stream:
        level = json.load(stream).get("name", os.path.basename(report))
    block_parts = dict.fromkeys(("cells", "liberty", "assumed"), 0.0)
    block_watts = 0.0
    if block_cell:
        block_used, block_parts, _ = level_powers(block_table, block_report, block_limits, basis)
        block_watts = sum(watts for _, watts in block_used)
    used, parts, blocks = level_powers(table_path, report, limits, basis, block_cell, block_watts)
    with open(out, "w") as listing:
        for name, watts in used:
            listing.write(f"{name}\t{scale * watts:.9e}\n")

    # composition in mW: the tables with the assumed memory power, and the basis before and after scaling
    rows = [("cells", parts["cells"], parts["cells"])]
    each = ""
    if block_cell:
        rows = [("own cells", parts["cells"], parts["cells"]),
                (f"{block_cell} cells, {blocks} x", blocks * block_parts["cells"], blocks * block_parts["cells"])]
        parts = {key: value + blocks * block_parts[key] for key, value in parts.items()}
        each = f", {blocks} x"
    liberty_used = parts["liberty"] if basis == "conservative" else 0.0
    rows += [(f"memories, Liberty{each}", parts["liberty"], liberty_used),
             (f"memories, assumed{each}", parts["assumed"], parts["assumed"])]
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    print(f"ir_exact: {level} in mW, {basis} basis, {BASES[basis]}")
    print(f"ir_exact:   {'':<30} {'tables':>9} {basis:>12} {f'x {scale}':>9}")
    for label, tabled, taken in rows:
        print(f"ir_exact:   {label:<30} {tabled * 1000:9.4f} {taken * 1000:12.4f} {scale * taken * 1000:9.4f}")
    if block_cell:
        print(f"ir_exact:   {blocks} x {block_cell} at {block_watts * 1000:.4f} mW, "
              f"{scale * block_watts * 1000:.4f} mW scaled")
    return 0


class Deck:
    """A supply deck as the router writes it: resistors, sinks by instance and
    sources. Any other line is an error."""

    def __init__(self, path):
        self.path = path
        self.resistors = []
        self.sinks = []
        self.sources = []
        instance = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"no deck ({error})")
        with stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                try:
                    if not fields:
                        continue
                    kind = line[0]
                    if kind == "R" and len(fields) == 4 and fields[3].startswith("R="):
                        self.resistors.append((fields[1], fields[2], float(fields[3][2:])))
                    elif kind == "I" and len(fields) == 5 and fields[3] == "DC" and "0" in fields[1:3]:
                        if instance is None:
                            raise ValueError("a sink without its instance")
                        node = fields[1] if fields[2] == "0" else fields[2]
                        self.sinks.append((node, float(fields[4]), instance))
                        instance = None
                    elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                        self.sources.append((fields[1], float(fields[4])))
                    elif line.startswith("* Sink for "):
                        instance = line[11:].strip().rsplit("/", 1)[0].replace("\\", "")
                    elif kind == "*" or fields[0].upper() in (".OPTION", ".OP", ".SAVE", ".END"):
                        continue
                    else:
                        raise ValueError("unknown line")
                except ValueError as error:
                    fail(f"{path}:{number}: unparsed line ({error}): {line.strip()[:80]}")
        if not self.resistors or not self.sinks or not self.sources:
            fail(f"{path}: {len(self.resistors)} resistors, {len(self.sinks)} sinks, {len(self.sources)} sources")
        for node in {node for resistor in self.resistors for node in resistor[:2]}:
            if not NODE.match(node):
                fail(f"{path}: node {node} names no layer and place")


def place(node):
    match = NODE.match(node)
    return match[2].upper(), int(match[3]), int(match[4])


def read_powers(path):
    table = {}
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                name, watts = line.rstrip("\n").split("\t")
                table[name] = float(watts)
    except OSError as error:
        fail(f"no power list ({error})")
    except ValueError:
        fail(f"{path}:{number}: unparsed line")
    return table


def scaled_sinks(deck, powers, supply, skip=()):
    """Each instance's sinks keep the deck's spread but carry the current of
    the instance's listed power, since the deck rounds currents to four digits."""
    deck_amps = {}
    for node, amps, instance in deck.sinks:
        deck_amps[instance] = deck_amps.get(instance, 0.0) + amps
    sinks = []
    for node, amps, instance in deck.sinks:
        if instance in skip:
            continue
        if instance not in powers:
            fail(f"{deck.path}: sink of {instance}, which has no power")
        wanted = powers[instance] / supply
        if deck_amps[instance] > 0:
            amps *= wanted / deck_amps[instance]
        elif wanted > 0:
            fail(f"{deck.path}: {instance} draws {wanted:.3e} A but its sinks carry none")
        sinks.append((node, amps, instance))
    unfed = [name for name, watts in powers.items() if watts > 0 and name not in deck_amps and name not in skip]
    if unfed:
        fail(f"{deck.path}: {len(unfed)} instances with power have no sink, such as {unfed[:3]}")
    return sinks


def read_placements(path):
    placements = []
    try:
        with open(path) as listing:
            for line in listing:
                if line.strip():
                    name, orient, *box = line.strip().split(",")
                    if orient not in ("R0", "R180"):
                        fail(f"{name} is placed {orient}, only R0 and R180 are mapped")
                    label = "P" + re.search(r"\[(\d+)\]", name)[1]
                    placements.append((label, name, orient, [int(value) for value in box]))
    except (OSError, ValueError, TypeError) as error:
        fail(f"no placements ({error})")
    if len(placements) != 8:
        fail(f"{len(placements)} placements, not eight")
    return sorted(placements)


def to_partition(orient, box, x, y):
    x0, y0, x1, y1 = box
    return (x - x0, y - y0) if orient == "R0" else (x1 - x, y1 - y)


def to_top(orient, box, x, y):
    x0, y0, x1, y1 = box
    return (x + x0, y + y0) if orient == "R0" else (x1 - x, y1 - y)


def corner(box, x, y):
    x0, y0, x1, y1 = box
    return ("north" if 2 * y > y0 + y1 else "south") + "-" + ("east" if 2 * x > x0 + x1 else "west")


def read_raw(path):
    with open(path, "rb") as stream:
        data = stream.read()
    start = data.index(b"Binary:\n")
    header = data[:start].decode().split("\n")
    rows = [line for line in header if line.startswith("No. Points:")]
    if rows != ["No. Points: 1"]:
        fail(f"{path}: {rows or 'no point count'}")
    names = [line.split()[1] for line in header[header.index("Variables:") + 1:] if len(line.split()) >= 2]
    values = array.array("d")
    values.frombytes(data[start + 8:start + 8 + 8 * len(names)])
    if len(values) != len(names):
        fail(f"{path}: {len(values)} values for {len(names)} names")
    return names, values


def run_solver(solver, stem, body):
    """Writes the deck, solves its operating point and returns the names and
    values that the solver wrote, with its peak memory in MB and seconds."""
    with open(stem + ".cir", "w") as out:
        out.write(f"* {os.path.basename(stem)}\n")
        body(out)
        out.write(f".option klu\n.control\nop\nwrite {os.path.abspath(stem)}.raw\n.endc\n.end\n")
    start = time.time()
    command = ["/usr/bin/time", "-f", "peak_kb %M"] + solver + [stem + ".cir"]
    # a failed rail ends the other's solve rather than leave it running for many minutes
    with open(stem + ".solve.log", "w") as log:
        if stop.is_set():
            fail(f"{stem}.cir not solved, the other rail failed")
        solving = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        while True:
            try:
                status = solving.wait(timeout=2)
                break
            except subprocess.TimeoutExpired:
                if stop.is_set():
                    os.killpg(solving.pid, signal.SIGTERM)
                    solving.wait()
                    fail(f"{stem}.cir stopped, the other rail failed")
    with open(stem + ".solve.log") as log:
        text = log.read()
    trouble = re.search(r"^.*(error|singular|gmin|source stepping|not converge|too small).*$", text, re.I | re.M)
    if status or trouble or not os.path.exists(stem + ".raw"):
        fail(f"the solver failed on {stem}.cir ({trouble[0].strip() if trouble else f'exit {status}'}), "
             f"see {stem}.solve.log")
    names, values = read_raw(stem + ".raw")
    os.remove(stem + ".raw")
    os.remove(stem + ".cir")
    peak = int(re.findall(r"^peak_kb (\d+)", text, re.M)[-1]) / 1024
    return names, values, peak, time.time() - start


def check_alone(solver, stem, deck, voltage_file, nominal, what):
    """The deck alone, solved as the router wrote it, must give the router's
    own voltages, which are the worst over each instance's sinks."""
    def body(out):
        for number, (a, b, ohms) in enumerate(deck.resistors):
            out.write(f"R{number} {a} {b} {ohms!r}\n")
        for number, (node, amps, _) in enumerate(deck.sinks):
            out.write(f"I{number} {node} 0 DC {amps!r}\n" if nominal > 0 else f"I{number} 0 {node} DC {amps!r}\n")
        for number, (node, volts) in enumerate(deck.sources):
            out.write(f"V{number} {node} 0 DC {volts!r}\n")
    names, values, peak, seconds = run_solver(solver, stem, body)
    voltages = {name[2:-1]: value for name, value in zip(names, values) if name.startswith("v(")}
    worst = {}
    for node, _, instance in deck.sinks:
        worst[instance] = max(worst.get(instance, 0.0), abs(voltages[node.lower()] - nominal))
    difference = 0.0
    count = 0
    try:
        with open(voltage_file) as table:
            for row in csv.DictReader(table):
                instance = row["Instance"].replace("\\", "")
                if instance in worst:
                    difference = max(difference, abs(worst[instance] - abs(float(row["Voltage"]) - nominal)))
                    count += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"no router voltages in {voltage_file} ({error})")
    if count == 0 or difference > AGREEMENT_V:
        fail(f"{what} solved from its deck differs from the router by {difference * 1e3:.3f} mV at {count} instances")
    return (f"{what}: deck and router agree within {difference * 1e3:.4f} mV at {count} instances "
            f"({seconds:.0f} s, {peak:.0f} MB)")


class Network:
    """The flat network by node number; number 0 is ground."""

    def __init__(self):
        self.index = {}
        self.first = array.array("l")
        self.second = array.array("l")
        self.ohms = array.array("d")

    def node(self, key):
        number = self.index.get(key)
        if number is None:
            number = self.index[key] = len(self.index) + 1
        return number

    def add(self, a, b, ohms):
        self.first.append(a)
        self.second.append(b)
        self.ohms.append(ohms)


class Straps:
    """The partition's M6 straps: each plain M6 node by its place, and the
    resistors along each strap by its height."""

    def __init__(self, partition):
        self.places = []
        self.by_height = {}
        self.at_place = {}
        for number, (a, b, _) in enumerate(partition.resistors):
            place_a, place_b = place(a), place(b)
            self.places.append((place_a, place_b))
            plain_a = place_a[0] == "M6" and not a.startswith("ITerm")
            plain_b = place_b[0] == "M6" and not b.startswith("ITerm")
            if plain_a:
                self.at_place[place_a[1:]] = a
            if plain_b:
                self.at_place[place_b[1:]] = b
            if plain_a and plain_b and place_a[2] == place_b[2]:
                low, high = sorted((place_a[1], place_b[1]))
                self.by_height.setdefault(place_a[2], []).append((low, high, number))


def join_placement(network, partition, straps, label, orient, box, joins):
    """Adds one placement's grid to the network. Each top via's M6 node is put
    on the partition's M6 strap at its place, splitting the strap's resistor
    there in proportion to length, so that the via lands on the strap itself."""
    alias = {}
    splits = {}
    for top_node, (x, y) in joins.items():
        px, py = to_partition(orient, box, x, y)
        found = (px, py) in straps.at_place
        if found:
            node = straps.at_place[(px, py)]
            if alias.setdefault(node, top_node) != top_node:
                fail(f"{label}: top vias {alias[node]} and {top_node} land on one partition node")
        for low, high, number in straps.by_height.get(py, []):
            if low < px < high:
                splits.setdefault(number, []).append((px, top_node))
                found = True
        if not found:
            fail(f"{label}: the top via at {top_node} lands on no M6 strap of the partition")

    def number_of(node):
        return network.node(alias[node]) if node in alias else network.node((label, node))

    for number, (a, b, ohms) in enumerate(partition.resistors):
        if number not in splits:
            network.add(number_of(a), number_of(b), ohms)
            continue
        (_, xa, _), (_, xb, _) = straps.places[number]
        ends = sorted([(xa, a), (xb, b)])
        points = [(ends[0][0], number_of(ends[0][1]))]
        points += [(px, network.node(top_node)) for px, top_node in sorted(splits[number])]
        points.append((ends[1][0], number_of(ends[1][1])))
        for (x1, n1), (x2, n2) in zip(points, points[1:]):
            network.add(n1, n2, ohms * (x2 - x1) / (ends[1][0] - ends[0][0]))
    return number_of, len(splits)


def components(count, network, fed):
    parent = list(range(count + 1))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(network.first, network.second):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    fed_roots = {root(node) for node in fed}
    return [root(node) in fed_roots for node in range(count + 1)]


def solve_rail(folder, stem, rail, supply, solver, work, placements, top, partition, top_powers, partition_powers):
    nominal = supply if rail == "VDD" else 0.0
    lines = []

    def inside(x, y):
        for label, _, _, (x0, y0, x1, y1) in placements:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return label
        return None

    # the top: the partitions' abstract pins and their even sinks give way to the partitions' own grids
    network = Network()
    joins = {label: {} for label, *_ in placements}
    dropped = dict.fromkeys(joins, 0)
    for a, b, ohms in top.resistors:
        layer_a, xa, ya = place(a)
        layer_b, xb, yb = place(b)
        over_a, over_b = inside(xa, ya), inside(xb, yb)
        low_a, low_b = int(layer_a[1:]) <= 6, int(layer_b[1:]) <= 6
        if (over_a and low_a) or (over_b and low_b):
            if over_a and over_b and low_a and low_b and over_a == over_b and layer_a == layer_b == "M6":
                dropped[over_a] += 1
                continue
            if {layer_a, layer_b} == {"M6", "M7"} and over_a == over_b:
                node, x, y = (a, xa, ya) if layer_a == "M6" else (b, xb, yb)
                joins[over_a][node] = (x, y)
            else:
                fail(f"top resistor {a} {b} reaches into a partition other than by an M6 pin or M6-M7 via")
        network.add(network.node(a), network.node(b), ohms)
    top_sinks = scaled_sinks(top, top_powers, supply, skip={name for _, name, _, _ in placements})
    sinks = [(network.node(node), amps, "top", instance, place(node)[1:]) for node, amps, instance in top_sinks]
    sources = [(network.node(node), volts) for node, volts in top.sources]
    if any(abs(volts - nominal) > 1e-9 for _, volts in sources):
        fail(f"{top.path}: sources other than {nominal} V")

    # eight copies of the partition's grid, fed only through the top's vias
    partition_sinks = scaled_sinks(partition, partition_powers, supply)
    straps = Straps(partition)
    join_nodes = {}
    for label, name, orient, box in placements:
        if not joins[label]:
            fail(f"no top via lands on {label}")
        number_of, split = join_placement(network, partition, straps, label, orient, box, joins[label])
        join_nodes[label] = [network.node(node) for node in joins[label]]
        for node, amps, instance in partition_sinks:
            _, x, y = place(node)
            sinks.append((number_of(node), amps, label, f"{name}/{instance}", to_top(orient, box, x, y)))
        lines.append(f"{rail} {label}: {dropped[label]} M6 pin resistors of the abstract dropped, "
                     f"{len(joins[label])} via nodes joined, {split} strap resistors split")

    count = len(network.index)
    fed = components(count, network, [node for node, _ in sources])
    floating = [sink for sink in sinks if not fed[sink[0]]]
    if floating:
        fail(f"{rail}: {len(floating)} sinks reach no bump, such as {floating[0][3]}")
    kept = [number for number, a in enumerate(network.first) if fed[a]]
    total_amps = sum(amps for _, amps, *_ in sinks)
    lines.append(f"{rail} flat: {count} nodes, {len(kept)} resistors ({len(network.first) - len(kept)} on unfed "
                 f"islands left out), {len(sinks)} sinks drawing {total_amps * 1000:.3f} mA, {len(sources)} sources")

    # each deck alone against the router's own solution
    lines.append(check_alone(solver, os.path.join(work, f"alone_partition_{rail}"), partition,
                             os.path.join(folder, f"{stem}_partition_{rail}.voltage.csv"), nominal,
                             f"{rail} partition alone"))
    lines.append(check_alone(solver, os.path.join(work, f"alone_top_{rail}"), top,
                             os.path.join(folder, f"{stem}_top_{rail}.voltage.csv"), nominal,
                             f"{rail} top alone"))

    def body(out):
        write = out.write
        for number in kept:
            write(f"R{number} {network.first[number]} {network.second[number]} {network.ohms[number]!r}\n")
        for number, (node, amps, *_) in enumerate(sinks):
            write(f"I{number} {node} 0 DC {amps!r}\n" if rail == "VDD" else f"I{number} 0 {node} DC {amps!r}\n")
        for number, (node, volts) in enumerate(sources):
            write(f"V{number} {node} 0 DC {volts!r}\n")
    names, values, peak, seconds = run_solver(solver, os.path.join(work, f"flat_{rail}"), body)
    voltage = array.array("d", bytes(8 * (count + 1)))
    drawn = 0.0
    seen = 0
    for name, value in zip(names, values):
        if name.startswith("v("):
            voltage[int(name[2:-1])] = value
            seen += 1
        elif name.startswith("i("):
            drawn += value
    if seen != len({node for number in kept for node in (network.first[number], network.second[number])}):
        fail(f"{rail}: the solver gave {seen} node voltages")
    if abs(abs(drawn) - total_amps) > BALANCE_TOLERANCE * total_amps:
        fail(f"{rail}: the sources give {abs(drawn) * 1000:.4f} mA where the sinks draw {total_amps * 1000:.4f} mA")
    lines.append(f"{rail} flat: solved in {seconds:.0f} s and {peak / 1024:.1f} GB, the sources give "
                 f"{abs(drawn) * 1000:.3f} mA")

    # worst sink of each placement and of the top's own cells
    worst = {}
    with open(os.path.join(folder, f"{stem}_{rail}.voltage.csv"), "w") as out:
        out.write("Instance,X location,Y location,Voltage\n")
        for node, amps, owner, instance, (x, y) in sinks:
            drop = abs(voltage[node] - nominal)
            out.write(f"{instance},{x / 1000:.3f},{y / 1000:.3f},{voltage[node]:.7f}\n")
            if drop > worst.get(owner, (-1.0,))[0]:
                worst[owner] = (drop, x, y, instance)
    rows = []
    for label, name, orient, box in placements:
        drop, x, y, instance = worst[label]
        at_via = max(abs(voltage[node] - nominal) for node in join_nodes[label])
        rows.append((label, drop, at_via, x, y, f"{corner(box, x, y)}, {instance}"))
    drop, x, y, instance = worst["top"]
    rows.append(("top", drop, None, x, y, instance))
    return lines, rows


def solve_rails(basis, folder, stem, supply, limit_pct, scale, jobs, table, solver):
    if basis not in BASES:
        fail(f"basis {basis}, not one of {' '.join(BASES)}")
    work = os.path.join(folder, stem)
    placements = read_placements(os.path.join(folder, f"{stem}_partitions.txt"))
    top_powers = read_powers(os.path.join(work, "top.power"))
    partition_powers = read_powers(os.path.join(work, "partition.power"))
    decks = {rail: (Deck(os.path.join(folder, f"{stem}_top_{rail}.sp")),
                    Deck(os.path.join(folder, f"{stem}_partition_{rail}.sp"))) for rail in RAILS}

    def one(rail):
        try:
            return solve_rail(folder, stem, rail, supply, solver, work, placements, *decks.pop(rail),
                              top_powers, partition_powers)
        except SystemExit:
            stop.set()
            raise

    with concurrent.futures.ThreadPoolExecutor(min(jobs, len(RAILS))) as pool:
        results = list(pool.map(one, RAILS))
    report = [f"load: {basis}, {BASES[basis]}, times {scale}", ""]
    verdicts = []
    for rail, (lines, rows) in zip(RAILS, results):
        print("\n".join(lines))
        report.append(f"{rail}: worst drop of each placement at {scale} times peak, in mV and % of {supply} V, "
                      "with the worst at the top's vias over it")
        report.append(f"{'part':<5} {'drop':>7} {'%':>7} {'at via':>7} {'x um':>7} {'y um':>7}  instance")
        for label, drop, at_via, x, y, where in rows:
            via = f"{at_via * 1000:7.2f}" if at_via is not None else f"{'-':>7}"
            report.append(f"{label:<5} {drop * 1000:7.2f} {100 * drop / supply:7.3f} {via} {x / 1000:7.1f} "
                          f"{y / 1000:7.1f}  {where}")
        report.append("")
        label, drop, _, x, y, where = max(rows, key=lambda row: row[1])
        share = 100 * drop / supply
        verdicts.append(f"{'PASS' if share <= limit_pct else 'FAIL'} {rail}: worst {drop * 1000:.2f} mV, {share:.3f}% "
                        f"of {supply} V against {limit_pct}%, {label} at ({x / 1000:.1f}, {y / 1000:.1f}) um, {where}")
    with open(table, "w") as out:
        out.write("\n".join(report + verdicts) + "\n")
    print("\n".join(report + verdicts))
    return 1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0


def main():
    if len(sys.argv) in (8, 12) and sys.argv[1] == "powers":
        return powers(*sys.argv[2:6], float(sys.argv[6]), *sys.argv[7:])
    if len(sys.argv) > 10 and sys.argv[1] == "solve":
        return solve_rails(*sys.argv[2:5], float(sys.argv[5]), float(sys.argv[6]), float(sys.argv[7]), int(sys.argv[8]),
                           sys.argv[9], sys.argv[10:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
