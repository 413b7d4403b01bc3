"""usage: ir_map.py VOLTAGE_CSV RAIL SUPPLY_V DIE_WIDTH_UM DIE_HEIGHT_UM OUT_PNG [BLOCK_LIST] [SCALE]"""
import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0


def colour(share):
    """Blue for no drop through green and yellow to red at the map's worst."""
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    voltage_file, rail, supply, die_width, die_height, out_png = sys.argv[1:7]
    supply, die_width, die_height = float(supply), float(die_width), float(die_height)
    blocks = {}
    # static drop is linear in the currents, so a map at 1.25 times the analysed power scales it
    scale = float(sys.argv[8]) if len(sys.argv) > 8 else 1.0
    if len(sys.argv) > 7 and sys.argv[7] != "-":
        with open(sys.argv[7]) as listing:
            for line in listing:
                if line.strip():
                    name, *box = line.split(",")
                    blocks[name] = [float(value) for value in box]

    drops = {}
    block_drop = {}
    with open(voltage_file) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = scale * (supply - volts if rail == "VDD" else volts)
            name = row["Instance"]
            if name in blocks:
                block_drop[name] = max(block_drop.get(name, 0.0), drop)
                continue
            key = (int(float(row["X location"]) / PIXEL_UM), int(float(row["Y location"]) / PIXEL_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
    if not drops and not block_drop:
        sys.exit(f"{voltage_file}: no pins read")

    worst = max(list(drops.values()) + list(block_drop.values()))
    width = int(die_width / PIXEL_UM) + 1
    height = int(die_height / PIXEL_UM) + 1
    grid = [[None] * width for _ in range(height)]
    for name, (x0, y0, x1, y1) in blocks.items():
        if name in block_drop:
            for y in range(int(y0 / PIXEL_UM), min(height, int(y1 / PIXEL_UM))):
                for x in range(int(x0 / PIXEL_UM), min(width, int(x1 / PIXEL_UM))):
                    grid[y][x] = block_drop[name]
    for (x, y), drop in drops.items():
        if 0 <= x < width and 0 <= y < height:
            grid[y][x] = drop
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            value = grid[y][x]
            row.extend((0, 0, 0) if value is None else colour(value / worst if worst > 0 else 0.0))
        rows.append(row)
    write_png(out_png, width, height, rows)

    print(f"{rail}: worst drop {worst * 1000:.2f} mV, {100 * worst / supply:.3f}% of {supply} V")
    for name in sorted(block_drop):
        print(f"{rail}: {name} {block_drop[name] * 1000:.2f} mV, {100 * block_drop[name] / supply:.3f}%")


if __name__ == "__main__":
    main()
