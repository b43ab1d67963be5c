#!/usr/bin/env python3
# Pin order along the block's edges

import argparse
import collections
import os
import re
import sys

from def_reader import DefError, read_pins

PREFIXES = (("st_", "store"), ("ld_", "load"), ("abort_", "abort"), ("sn_", "snoop"), ("cm_", "commit"),
            ("dr_", "drain"), ("ring_", "ring"), ("scan_", "scan"))
NAMES = {"clk": "clock", "rst_n": "reset"}

# Scan pins have no home edge, because the specification puts chain 31 on the north edge while the flow
# places every chain on the south edge
HOME_EDGE = {"store": "west", "load": "west", "abort": "west", "snoop": "east", "commit": "east", "drain": "east",
             "ring": "north", "clock": "south", "reset": "south"}
EDGES = ("west", "east", "north", "south")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def interface_of(name):
    if name in NAMES:
        return NAMES[name]
    for prefix, interface in PREFIXES:
        if name.startswith(prefix):
            return interface
    return None


def edges_touched(box, die):
    x0, y0, x1, y1 = box
    touched = []
    if x0 <= die[0]:
        touched.append("west")
    if x1 >= die[2]:
        touched.append("east")
    if y1 >= die[3]:
        touched.append("north")
    if y0 <= die[1]:
        touched.append("south")
    return touched


def listed(names, limit=6):
    text = " ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_ports(layout, errors):
    """Return {name: (interface, direction, edge, layer, position in um)} of the signal ports"""
    units = layout.units
    signals = [pin for pin in layout.pins if pin.use not in ("POWER", "GROUND")]

    # Count every port once
    counts = collections.Counter(pin.name for pin in signals)
    for name, count in sorted(counts.items()):
        if count > 1:
            errors.append(f"port {name} appears {count} times in the PINS section")

    ports = {}
    for pin in signals:
        if pin.name in ports:
            continue
        interface = interface_of(pin.name)
        if interface is None:
            errors.append(f"port {pin.name} belongs to no interface")
            continue
        shapes = pin.placed_shapes()
        if not shapes:
            errors.append(f"port {pin.name} is not placed")
            continue
        if len(shapes) > 1:
            errors.append(f"port {pin.name} has {len(shapes)} shapes, and the order takes one per port")
            continue
        layer, box = shapes[0]
        touched = edges_touched(box, layout.die)
        if len(touched) != 1:
            where = "on no edge" if not touched else "at the corner of " + " and ".join(touched)
            errors.append(f"port {pin.name} stands {where}")
            continue
        edge = touched[0]
        if edge in ("west", "east"):
            position = ((box[1] + box[3]) / 2 - layout.die[1]) / units
        else:
            position = ((box[0] + box[2]) / 2 - layout.die[0]) / units
        ports[pin.name] = (interface, pin.direction or "", edge, layer, position)
    return ports


def check_buses(ports, errors):
    bits = collections.defaultdict(set)
    for name in ports:
        found = BIT.match(name)
        if found:
            bits[found.group(1)].add(int(found.group(2)))
    for bus, indices in sorted(bits.items()):
        missing = sorted(set(range(max(indices) + 1)) - indices)
        if missing:
            errors.append(f"bus {bus}[{max(indices)}:0] lacks bit {listed([str(bit) for bit in missing])}")


def check_edges(ports, errors):
    stray = collections.defaultdict(list)
    for name, (interface, _, edge, _, _) in sorted(ports.items()):
        home = HOME_EDGE.get(interface)
        if home and edge != home:
            stray[interface].append(f"{name} ({edge})")
    for interface, names in stray.items():
        errors.append(f"{interface} port off the {HOME_EDGE[interface]} edge: {listed(names)}")


def check_lanes(ports, errors):
    """Lane i from south to north: ld_data[8i+7:8i], then ld_hit[i]"""
    hits = sorted(int(BIT.match(name).group(2)) for name in ports if name.startswith("ld_hit["))
    data = [name for name in ports if name.startswith("ld_data[")]
    lanes = len(hits)
    if lanes == 0 or len(data) != 8 * lanes:
        errors.append(f"load lanes not checked: {lanes} ld_hit and {len(data)} ld_data ports")
        return
    off_edge = [name for name in ports if name.startswith(("ld_hit[", "ld_data[")) and ports[name][2] != "west"]
    if off_edge:
        errors.append(f"load lanes not checked: {listed(sorted(off_edge))} off the west edge")
        return

    def position(name):
        return ports[name][4]

    ascending = True
    previous_hit = None
    for lane in range(lanes):
        lane_data = [f"ld_data[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]
        hit = f"ld_hit[{lane}]"
        if any(name not in ports for name in lane_data + [hit]):
            errors.append(f"load lane {lane} lacks a port")
            return
        lowest = min(lane_data, key=position)
        highest = max(lane_data, key=position)
        if position(highest) >= position(hit):
            errors.append(f"load lane {lane}: {hit} at {position(hit):.3f} um is not north of {highest} "
                          f"at {position(highest):.3f} um")
        if previous_hit and position(lowest) <= position(previous_hit):
            errors.append(f"load lane {lane}: {lowest} at {position(lowest):.3f} um is not north of {previous_hit} "
                          f"at {position(previous_hit):.3f} um")
        previous_hit = hit
        if [position(name) for name in lane_data] != sorted(position(name) for name in lane_data):
            ascending = False
    if not any(error.startswith("load lane") for error in errors):
        first, last = position("ld_data[0]"), position(f"ld_hit[{lanes - 1}]")
        print(f"pin_order: load lanes 0 to {lanes - 1} stand from {first:.3f} to {last:.3f} um on the west edge, "
              f"each lane's data below its hit pin, data bits {'ascending' if ascending else 'not ascending'} "
              f"within every lane")


def summarize(ports):
    for edge in EDGES:
        on_edge = [port for port in ports.values() if port[2] == edge]
        if not on_edge:
            print(f"pin_order: {edge:5} no ports")
            continue
        layers = collections.Counter(port[3] for port in on_edge)
        print(f"pin_order: {edge:5} {len(on_edge):5d} ports, {min(port[4] for port in on_edge):.3f} to "
              f"{max(port[4] for port in on_edge):.3f} um, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        for interface in sorted({port[0] for port in on_edge}):
            spots = [port[4] for port in on_edge if port[0] == interface]
            print(f"  {interface:7} {len(spots):5d}  {min(spots):8.3f} to {max(spots):8.3f} um")


def write_order(path, ports, def_file, layout):
    width = (layout.die[2] - layout.die[0]) / layout.units
    height = (layout.die[3] - layout.die[1]) / layout.units
    rows = []
    for edge in EDGES:
        on_edge = sorted((port[4], port[3], name) for name, port in ports.items() if port[2] == edge)
        for order, (position, _, name) in enumerate(on_edge, 1):
            interface, direction, _, layer, _ = ports[name]
            rows.append(f"{edge},{order},{position:.3f},{name},{interface},{direction.lower()},{layer}")
    with open(path, "w") as out:
        out.write("# Written by scripts/pin_order.py (make pin_order) from the final DEF of the flow\n")
        out.write(f"# Source {os.path.basename(def_file)}, die {width:.3f} x {height:.3f} um, positions of pin centres "
                  f"from the south end (west, east) or the west end (north, south)\n")
        out.write("edge,order,position_um,name,interface,direction,layer\n")
        out.write("\n".join(rows) + "\n")
    print(f"pin_order: wrote {path}, {len(rows)} ports")


def main():
    parser = argparse.ArgumentParser(description="Signal ports of a DEF in order along each edge, with their checks.")
    parser.add_argument("def_file")
    parser.add_argument("out_file", nargs="?", help="order file, written only when every check passes")
    args = parser.parse_args()

    print(f"pin_order: reading {args.def_file}", flush=True)
    try:
        layout = read_pins(args.def_file)
    except (DefError, OSError) as error:
        print(f"pin_order: FAIL, cannot read the pins: {error}")
        return 1

    # Check the ports, then write the order only if all hold
    errors = []
    ports = read_ports(layout, errors)
    check_buses(ports, errors)
    check_edges(ports, errors)
    check_lanes(ports, errors)
    summarize(ports)
    if errors:
        for error in errors:
            print(f"pin_order: FAIL, {error}")
        return 1
    print(f"pin_order: PASS, {len(ports)} signal ports, each once and each interface on its edge")
    if args.out_file:
        write_order(args.out_file, ports, args.def_file, layout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
