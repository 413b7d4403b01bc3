"""usage: ir_hier.py power REPORT_JSON
       ir_hier.py top DIR JOBS SOLVER...
       ir_hier.py partitions DIR SUPPLY_V LIMIT_PCT JOBS SOLVER...

Solves the supply decks that the layout tool writes, because it reports no
node voltages and takes sources of one voltage only. 'top' finds the top
grid's voltage at every M6-M7 crossing over each partition, with each
partition drawn evenly over its pins, and writes each placement's feed points
in the partition's frame. 'partitions' feeds each placement's own grid at its
crossings with those voltages, then exchanges the partitions' crossing
currents and the top's crossing voltages until they settle. It reports the
drops per rail, writes the maps' voltage files and exits 1 when the worse
total of a rail is over LIMIT_PCT."""
import array
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import threading

RAILS = ("VDD", "VSS")
NODE = re.compile(r"^(?:ITerm)?Node_(M\d+)_(-?\d+)_(-?\d+)$", re.I)
SOURCE_UM = 0.02
# the decks round currents to four digits, so their solution may differ from
# the layout tool's own by some microvolts
AGREEMENT_V = 1e-4
SETTLED_V = 5e-5
EXCHANGES = 10
# a partition's crossing currents swing with small differences between
# neighbouring crossings, so each new top voltage is averaged with the last
# to keep the exchange from oscillating
RELAXATION = 0.5
slots = threading.Semaphore(1)


def node_place(name):
    match = NODE.match(name)
    return (match[1].upper(), int(match[2]), int(match[3])) if match else None


def read_placements(folder):
    placements = []
    with open(os.path.join(folder, "ir_hier_partitions.txt")) as listing:
        for line in listing:
            if line.strip():
                name, orient, *box = line.strip().split(",")
                if orient not in ("R0", "R180"):
                    sys.exit(f"ir_hier: {name} is placed {orient}, only R0 and R180 are mapped")
                label = "P" + re.search(r"\[(\d+)\]", name.replace("\\", ""))[1]
                placements.append((label, orient, [round(float(value) * 1000) for value in box]))
    return placements


def to_partition(orient, box, x, y):
    x0, y0, x1, y1 = box
    return (x - x0, y - y0) if orient == "R0" else (x1 - x, y1 - y)


def to_top(orient, box, x, y):
    x0, y0, x1, y1 = box
    return (x + x0, y + y0) if orient == "R0" else (x1 - x, y1 - y)


def corner(box, x, y):
    x0, y0, x1, y1 = box
    return ("north" if 2 * y > y0 + y1 else "south") + "-" + ("east" if 2 * x > x0 + x1 else "west")


def split_deck(deck, network, keep=lambda instance: True):
    """Writes the deck's resistors and the sinks of the kept instances to
    NETWORK, and returns its sources and the instance of each sink node."""
    sources = []
    loads = {}
    instance = None
    with open(deck) as lines, open(network, "w") as out:
        for line in lines:
            if line.startswith("* Sink for "):
                instance = line[11:].strip().rsplit("/", 1)[0]
            elif line.startswith("V"):
                name, node, _, _, volts = line.split()
                sources.append((name, node, float(volts)))
            elif line.startswith("R"):
                out.write(line)
            elif line.startswith("I") and keep(instance):
                out.write(line)
                fields = line.split()
                loads[(fields[1] if fields[2] == "0" else fields[2]).lower()] = instance
    return sources, loads


def read_raw(path):
    with open(path, "rb") as stream:
        data = stream.read()
    start = data.index(b"Binary:\n")
    header = data[:start].decode().split("\n")
    names = [line.split()[1] for line in header[header.index("Variables:") + 1:] if len(line.split()) >= 2]
    values = array.array("d")
    values.frombytes(data[start + 8:start + 8 + 8 * len(names)])
    return dict(zip(names, values))


def solve(solver, stem, network, lines):
    """Node voltages by name, and i(SOURCE) for the current into each source."""
    with open(stem + ".cir", "w") as out:
        out.write(f"* {os.path.basename(stem)}\n.include {os.path.abspath(network)}\n")
        out.writelines(lines)
        out.write(f".option klu\n.control\nop\nwrite {os.path.abspath(stem)}.raw\n.endc\n.end\n")
    with open(stem + ".solve.log", "w") as log, slots:
        if subprocess.run(solver + [stem + ".cir"], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"ir_hier: the solver failed on {stem}.cir, see {stem}.solve.log")
    if not os.path.exists(stem + ".raw"):
        sys.exit(f"ir_hier: the solver wrote no voltages for {stem}.cir, see {stem}.solve.log")
    values = read_raw(stem + ".raw")
    os.remove(stem + ".cir")
    os.remove(stem + ".raw")
    return {name[2:-1]: value for name, value in values.items() if name.startswith("v(")}, \
        {name[2:-1]: value for name, value in values.items() if name.startswith("i(")}


def sources_at(sources, volts):
    return [f"{name} {node} 0 DC {volts(node):.9f}\n" for name, node, _ in sources]


def agree(voltages, loads, nominal, voltage_file, what):
    """The deck's solution must match the layout tool's own, which gives each
    instance the worst voltage over its sinks."""
    worst = {}
    for node, instance in loads.items():
        worst[instance] = max(worst.get(instance, 0.0), abs(voltages[node] - nominal))
    difference = 0.0
    count = 0
    with open(voltage_file) as table:
        for row in csv.DictReader(table):
            if row["Instance"] in worst:
                difference = max(difference, abs(worst[row["Instance"]] - abs(float(row["Voltage"]) - nominal)))
                count += 1
    if count == 0 or difference > AGREEMENT_V:
        sys.exit(f"ir_hier: {what} solved from its deck differs from the layout tool by {difference * 1e3:.3f} mV "
                 f"at {count} instances")
    return f"{what}: deck and layout tool agree within {difference * 1e3:.3f} mV at {count} instances"


def power(report):
    """Prints the partition's measured power and its memories' share, in mW."""
    try:
        with open(report) as stream:
            figures = json.load(stream)["figures"]
        print(f"{figures['power_mw']:.4f} {figures['macro_power_mw']:.4f}")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_hier: no partition power in {report} ({error}); run the partition's sign-off "
                 "or give IR_PARTITION_MW and IR_MACRO_MW")
    return 0


def top(folder, jobs, solver):
    global slots
    slots = threading.Semaphore(jobs)
    placements = read_placements(folder)
    work = os.path.join(folder, "ir_hier")
    os.makedirs(work, exist_ok=True)

    def one(rail):
        stem = os.path.join(folder, f"ir_hier_top_{rail}")
        network = os.path.join(work, f"top_{rail}.net")
        sources, loads = split_deck(stem + ".sp", network)
        nominal = sources[0][2]
        voltages, _ = solve(solver, stem, network, sources_at(sources, lambda node: nominal))
        lines = [agree(voltages, loads, nominal, stem + ".voltage.csv", f"{rail} top")]

        # the partition side of each M6-M7 via over a partition
        crossings = {}
        with open(network) as resistors:
            for line in resistors:
                if not line.startswith("R"):
                    continue
                nodes = line.split()[1:3]
                places = [node_place(node) for node in nodes]
                if None in places or sorted(place[0] for place in places) != ["M6", "M7"]:
                    continue
                node, (_, x, y) = next((node, place) for node, place in zip(nodes, places) if place[0] == "M6")
                for label, orient, box in placements:
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        crossings.setdefault(label, {})[(x, y)] = voltages[node.lower()]
        os.remove(network)

        with open(os.path.join(folder, f"ir_hier_crossings_{rail}.csv"), "w") as table:
            table.write("partition,top_x,top_y,partition_x,partition_y,volts,drop_mv\n")
            for label, orient, box in placements:
                fed = crossings.get(label)
                if not fed:
                    sys.exit(f"ir_hier: no {rail} crossing found over {label}")
                with open(os.path.join(work, f"{label}_{rail}.src"), "w") as feeds:
                    for (x, y), volts in sorted(fed.items()):
                        px, py = to_partition(orient, box, x, y)
                        table.write(f"{label},{x / 1000:.3f},{y / 1000:.3f},{px / 1000:.3f},{py / 1000:.3f},"
                                    f"{volts:.7f},{abs(volts - nominal) * 1000:.4f}\n")
                        feeds.write(f"{px / 1000:.3f}, {py / 1000:.3f}, {SOURCE_UM}, {nominal:.3f}\n")
                drops = [abs(volts - nominal) * 1000 for volts in fed.values()]
                lines.append(f"{rail} top: {label} {len(drops)} crossing nodes, drop {min(drops):.2f} to {max(drops):.2f} mV")
        return lines

    with concurrent.futures.ThreadPoolExecutor(min(jobs, len(RAILS))) as pool:
        for lines in pool.map(one, RAILS):
            print("\n".join(lines))


class Placement:
    """One partition placement on one rail: its deck, and the crossing of the
    top grid that each of its sources lies beside."""

    def __init__(self, work, label, orient, box, rail, crossings):
        self.label, self.orient, self.box, self.rail = label, orient, box, rail
        self.stem = os.path.join(work, f"{label}_{rail}")
        self.network = self.stem + ".net"
        self.sources, self.loads = split_deck(self.stem + ".sp", self.network)
        self.top_node = {}
        rows = {}
        for place, (node, _) in crossings.items():
            rows.setdefault(place[1], []).append(place)
            self.top_node[place] = node
        # the layout tool spreads each source over a small square, so every
        # source node takes the voltage of the crossing it lies beside
        reach = round(SOURCE_UM * 1000 / 2) + 2
        self.beside = {}
        for name, node, _ in self.sources:
            _, x, y = node_place(node)
            near = [place for place in rows.get(y, []) if abs(place[0] - x) <= reach]
            if len(near) != 1:
                sys.exit(f"ir_hier: {label} {rail} source {node} lies beside {len(near)} crossings")
            self.beside[node] = near[0]
        if len(set(self.beside.values())) != len(crossings):
            sys.exit(f"ir_hier: {label} {rail} has crossings without a source in its deck")

    def solve(self, solver, tag, volts):
        """Voltages at the loads and the current drawn at each crossing."""
        voltages, currents = solve(solver, f"{self.stem}_{tag}", self.network,
                                   sources_at(self.sources, lambda node: volts[self.beside[node]]))
        drawn = {}
        for name, node, _ in self.sources:
            drawn[self.beside[node]] = drawn.get(self.beside[node], 0.0) - currents[name.lower()]
        return {node: voltages[node] for node in self.loads}, drawn

    def worst(self, at_loads, nominal):
        node, volts = max(at_loads.items(), key=lambda item: abs(item[1] - nominal))
        x, y = to_top(self.orient, self.box, *node_place(node)[1:])
        return abs(volts - nominal), x, y, f"{corner(self.box, x, y)}, {self.loads[node]}"


def partitions(folder, supply, limit_pct, jobs, solver):
    global slots
    slots = threading.Semaphore(jobs)
    placements = read_placements(folder)
    work = os.path.join(folder, "ir_hier")

    def one(rail):
        lines = []
        nominal = supply if rail == "VDD" else 0.0
        crossings = {}
        with open(os.path.join(folder, f"ir_hier_crossings_{rail}.csv")) as table:
            for row in csv.DictReader(table):
                place = (round(float(row["partition_x"]) * 1000), round(float(row["partition_y"]) * 1000))
                node = f"Node_M6_{round(float(row['top_x']) * 1000)}_{round(float(row['top_y']) * 1000)}"
                crossings.setdefault(row["partition"], {})[place] = (node, float(row["volts"]))
        parts = [Placement(work, label, orient, box, rail, crossings[label]) for label, orient, box in placements]

        def each(tag, volts_of):
            with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
                return list(pool.map(lambda part: part.solve(solver, tag, volts_of(part)), parts))

        # own grid alone, fed at the nominal voltage
        own = each("nominal", lambda part: {place: nominal for place in crossings[part.label]})
        for part, (at_loads, _) in zip(parts, own):
            lines.append(agree(at_loads, part.loads, nominal, part.stem + ".voltage.csv", f"{rail} {part.label} at nominal"))

        # fed with the top's voltages, each partition drawn evenly over its pins
        uniform = {part.label: {place: volts for place, (_, volts) in crossings[part.label].items()} for part in parts}
        first = each("uniform", lambda part: uniform[part.label])

        # the top again with each partition's crossing currents, until the voltages settle
        network = os.path.join(work, f"top_{rail}.net")
        top_sources, top_loads = split_deck(os.path.join(folder, f"ir_hier_top_{rail}.sp"), network,
                                            keep=lambda instance: "u_partition" not in instance)
        volts = {part.label: dict(uniform[part.label]) for part in parts}
        results = first
        for exchange in range(1, EXCHANGES + 1):
            sinks = []
            for part, (_, drawn) in zip(parts, results):
                for place, amps in drawn.items():
                    node = part.top_node[place]
                    sinks.append(f"I{part.label}_{len(sinks)} {node} 0 DC {amps:.6e}\n")
            top_voltages, _ = solve(solver, os.path.join(work, f"top_{rail}_exchange"), network,
                                    sources_at(top_sources, lambda node: nominal) + sinks)
            change = 0.0
            for part in parts:
                for place, (node, _) in crossings[part.label].items():
                    new = RELAXATION * top_voltages[node.lower()] + (1 - RELAXATION) * volts[part.label][place]
                    change = max(change, abs(new - volts[part.label][place]))
                    volts[part.label][place] = new
            results = each("coupled", lambda part: volts[part.label])
            worst = max(part.worst(at_loads, nominal)[0] for part, (at_loads, _) in zip(parts, results))
            print(f"{rail} exchange {exchange}: crossing voltages moved at most {change * 1000:.3f} mV, "
                  f"worst total {worst * 1000:.2f} mV", flush=True)
            if change < SETTLED_V:
                break
        else:
            sys.exit(f"ir_hier: the {rail} crossing voltages did not settle in {EXCHANGES} exchanges")
        os.remove(network)
        for part in parts:
            os.remove(part.network)

        with open(os.path.join(folder, f"ir_hier_{rail}.voltage.csv"), "w") as out:
            out.write("Instance,X location,Y location,Voltage\n")
            for part, (at_loads, _) in zip(parts, results):
                for node, value in at_loads.items():
                    x, y = to_top(part.orient, part.box, *node_place(node)[1:])
                    out.write(f"{part.label},{x / 1000:.3f},{y / 1000:.3f},{value:.7f}\n")
            for node in top_loads:
                _, x, y = node_place(node)
                out.write(f"top,{x / 1000:.3f},{y / 1000:.3f},{top_voltages[node]:.7f}\n")

        worst = (0.0,)
        for part, (own_loads, _), (first_loads, _), (last_loads, _) in zip(parts, own, first, results):
            own_drop = part.worst(own_loads, nominal)[0]
            top_first = max(abs(value - nominal) for value in uniform[part.label].values())
            top_last = max(abs(value - nominal) for value in volts[part.label].values())
            total_first = part.worst(first_loads, nominal)
            total_last = part.worst(last_loads, nominal)
            for total in (total_first, total_last):
                if total[0] > worst[0]:
                    worst = (*total, part.label)
            lines.append(f"{rail}: {part.label} own {own_drop * 1000:.2f} mV; even: top {top_first * 1000:.2f}, total "
                         f"{total_first[0] * 1000:.2f} mV; coupled: top {top_last * 1000:.2f}, total "
                         f"{total_last[0] * 1000:.2f} mV ({100 * total_last[0] / supply:.3f}%) at "
                         f"({total_last[1] / 1000:.1f}, {total_last[2] / 1000:.1f}) um, {total_last[3]}")
        total, x, y, where, label = worst
        share = 100 * total / supply
        verdict = "PASS" if share <= limit_pct else "FAIL"
        return lines, f"{verdict} {rail}: worst total {total * 1000:.2f} mV, {share:.3f}% of {supply} V against " \
            f"{limit_pct}%, {label} {where} at ({x / 1000:.1f}, {y / 1000:.1f}) um"

    with concurrent.futures.ThreadPoolExecutor(len(RAILS)) as pool:
        results = list(pool.map(one, RAILS))
    for lines, _ in results:
        print("\n".join(lines))
    for _, verdict in results:
        print(verdict)
    return 1 if any(verdict.startswith("FAIL") for _, verdict in results) else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "power":
        return power(sys.argv[2])
    if len(sys.argv) > 4 and sys.argv[1] == "top":
        top(sys.argv[2], int(sys.argv[3]), sys.argv[4:])
        return 0
    if len(sys.argv) > 6 and sys.argv[1] == "partitions":
        return partitions(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5]), sys.argv[6:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
