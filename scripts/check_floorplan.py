#!/usr/bin/env python3

import argparse
import math
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5  # percentage points, half a 1.08 um step of the die height
ASPECT_TOLERANCE = 0.01
BUS_SPAN = 0.70
CLOCK_CHAINS = 15
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SPARE_PREFIX = "spare_"
PASS_THROUGH = {"A": "Y"}
MACRO_CLOCK_PINS = {"rclk", "wclk"}

NORTH_PORTS = ("desc_valid", "desc_meter", "desc_length", "dec_forward", "clk", "rst_n")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            pin_x = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2)):
                    pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pin_x": pin_x,
            }
    return masters


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    count = int(match.group(1))
    items = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip()]
    if len(items) != count:
        raise CheckError(f"DEF {section}: {len(items)} read, {count} declared")
    return items


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, columns, lines, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + columns * step_x) / units, y / units))

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        if "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not place:
            raise CheckError(f"pin {name} has no layer or placement")
        pins[unescape(name)] = {
            "layer": layer.group(1),
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
            "net": unescape(re.search(r"\+\s+NET\s+(\S+)", item).group(1)),
        }

    nets = {}
    wire_layers = {}
    for item in statements(text, "NETS"):
        name = unescape(re.match(r"-\s+(\S+)", item).group(1))
        body = item.split("+", 1)[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return {"units": units, "die": die, "rows": rows, "components": components,
            "pins": pins, "nets": nets, "wire_layers": wire_layers}


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def core_box(rows):
    if not rows:
        raise CheckError("DEF has no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def cell_area_of(layout, masters, names=None):
    cell_area = macro_area = 0.0
    for name, component in layout["components"].items():
        if names is not None and not names(name):
            continue
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for master {component['master']}")
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(PHYSICAL_PREFIXES):
            cell_area += area
    return cell_area, macro_area


def check_outline(check, layout, placed, masters, outline=None, utilization_max=None):
    die = layout["die"]
    if outline is not None:
        check.expect(die == outline["die"],
                     f"die {die} differs from the product's {outline['die']}")
        check.expect(layout["rows"] == outline["rows"], "rows differ from the product's")
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - 2.0) <= 2.0 * ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um is not 2:1 with the long side east-west")

    left, bottom, right, top = core_box(layout["rows"])
    top += 0.27
    core_area = (right - left) * (top - bottom)
    cell_area, macro_area = cell_area_of(layout, masters)
    # Spare cells join after global placement and count with the netlist
    # that the floorplan sized the core for.
    spare_area, _ = cell_area_of(placed, masters, lambda name: unescape(name).startswith(SPARE_PREFIX))
    if cell_area_of(layout, masters, lambda name: unescape(name).startswith(SPARE_PREFIX))[0] > 0:
        spare_area = 0.0
    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area
    if utilization_max is None:
        check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {utilization:.2f}% is not {TARGET_UTILIZATION}% "
                     f"within {UTILIZATION_TOLERANCE} points")
    else:
        check.expect(utilization <= utilization_max,
                     f"starting utilization {utilization:.2f}% is over {utilization_max}%")
    return {"die": (width, height), "core": (right - left, top - bottom), "utilization": utilization,
            "spares": spare_area}


def check_pins(check, layout):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    sides = {}
    for name, pin in layout["pins"].items():
        if math.isclose(pin["x"], die[0], abs_tol=0.5):
            side = "W"
        elif math.isclose(pin["x"], die[2], abs_tol=0.5):
            side = "E"
        elif math.isclose(pin["y"], die[1], abs_tol=0.5):
            side = "S"
        elif math.isclose(pin["y"], die[3], abs_tol=0.5):
            side = "N"
        else:
            side = "inside"
        sides[name] = side
        port = base_port(name)
        expected = "W" if port == "hdr_in" else "E" if port == "hdr_out" else \
            "N" if port in NORTH_PORTS else "S"
        check.expect(side == expected, f"pin {name} is on side {side}, not {expected}")
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")

    low, high = die[1] + (1 - BUS_SPAN) / 2 * height, die[1] + (1 + BUS_SPAN) / 2 * height
    for port in ("hdr_in", "hdr_out"):
        bits = sorted((bit_of(name), pin) for name, pin in layout["pins"].items() if base_port(name) == port)
        check.expect(len(bits) == 576, f"{port} has {len(bits)} pins")
        for (bit, pin), (_, following) in zip(bits, bits[1:]):
            if not check.expect(pin["y"] < following["y"], f"{port}[{bit}] is not south of bit {bit + 1}"):
                break
        for bit, pin in bits:
            expected = "M4" if bit % 2 == 0 else "M6"
            if not check.expect(low <= pin["y"] <= high and pin["layer"] == expected,
                                f"{port}[{bit}] lies outside the middle of the edge or off {expected}"):
                break

    pipe_x = []
    for pipe in range(4):
        names = [f"desc_valid[{pipe}]", f"dec_forward[{pipe}]"] + \
            [f"desc_meter[{bit}]" for bit in range(10 * pipe, 10 * pipe + 10)] + \
            [f"desc_length[{bit}]" for bit in range(14 * pipe, 14 * pipe + 14)]
        xs = [layout["pins"][name]["x"] for name in names]
        pipe_x.append((min(xs), max(xs)))
    for pipe in range(3):
        check.expect(pipe_x[pipe][1] < pipe_x[pipe + 1][0], f"pipe {pipe} pins are not west of pipe {pipe + 1}")
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        check.expect(abs(layout["pins"][name]["x"] - centre) <= 0.05 * width, f"{name} is not at the centre")
    for name, side in sides.items():
        if side == "S":
            check.expect(abs(layout["pins"][name]["x"] - centre) <= 0.25 * width,
                         f"{name} is not at the centre of the south edge")


def check_macros(check, layout, masters):
    components = layout["components"]
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"}
    check.expect(len(macros) == 9, f"{len(macros)} macros, 9 expected")

    # The logic that a macro's data and address pins reach directly, clocks
    # and ties left out.
    neighbours = {name: [] for name in macros}
    for terms in layout["nets"].values():
        at_macro = [inst for inst, pin in terms if inst in macros and pin not in MACRO_CLOCK_PINS]
        if not at_macro:
            continue
        for inst, _ in terms:
            if inst == "PIN" or inst in macros or components[inst]["master"].startswith("TIE"):
                continue
            for macro in at_macro:
                neighbours[macro].append(components[inst]["x"])

    for name, macro in macros.items():
        master = masters[macro["master"]]
        check.expect(macro["status"] == "FIXED", f"macro {name} is {macro['status']}")
        check.expect(macro["orient"] in ("N", "FN", "S", "FS"), f"macro {name} is not upright ({macro['orient']})")
        halo = macro["halo"]
        check.expect(halo is not None and min(halo) > 0, f"macro {name} has no halo")
        if not check.expect(neighbours[name], f"macro {name} reaches no logic"):
            continue
        pins_west = sum(1 for x in master["pin_x"] if x < master["width"] / 2) > len(master["pin_x"]) / 2
        if macro["orient"] in ("FN", "S"):
            pins_west = not pins_west
        logic_x = sum(neighbours[name]) / len(neighbours[name])
        macro_x = macro["x"] + master["width"] / 2
        check.expect((logic_x < macro_x) == pins_west,
                     f"macro {name} faces {'west' if pins_west else 'east'} but the logic on its pins "
                     f"lies at x {logic_x:.1f} um")

        # Rows must stop at the halo, which keeps cells off the macro.
        if halo:
            x1, y1 = macro["x"] - halo[0], macro["y"] - halo[1]
            x2, y2 = macro["x"] + master["width"] + halo[2], macro["y"] + master["height"] + halo[3]
            for row in layout["rows"]:
                if row[1] + 0.27 > y1 + 1e-6 and row[1] < y2 - 1e-6 and row[0] < x2 - 1e-6 and row[2] > x1 + 1e-6:
                    check.expect(False, f"a row at y {row[1]:.2f} um enters the keep-out of {name}")
                    break


def trace_forward(layout, net, wanted):
    """Sinks of a net, past buffers and inverters: (instance, pin) of a wanted kind, or ports."""
    found, visited, todo = [], set(), [net]
    pin_nets = layout["pin_nets"]
    while todo:
        net = todo.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = layout["components"][inst]["master"]
            if re.match(r"(BUF|HB|INV)", master) and pin in PASS_THROUGH:
                todo.append(pin_nets.get((inst, PASS_THROUGH[pin])))
            elif wanted(master, pin):
                found.append((inst, pin))
    return found


def trace_clock(layout, net, cache):
    start, seen = net, []
    pin_nets = layout["pin_nets"]
    while net not in cache:
        seen.append(net)
        ports = [pin for inst, pin in layout["nets"].get(net, []) if inst == "PIN"]
        if ports:
            cache[net] = ports[0]
            break
        driver = None
        for inst, pin in layout["nets"].get(net, []):
            master = layout["components"][inst]["master"]
            if pin in ("Y", "GCLK") and re.match(r"(BUF|HB|INV|ICG)", master):
                driver = (inst, "CLK" if master.startswith("ICG") else "A")
        if driver is None:
            raise CheckError(f"clock net {start} has no port at its root")
        net = pin_nets.get(driver)
    for name in seen:
        cache[name] = cache[net]
    return cache[start]


def gated_ends(layout, net, chain, is_scan_input):
    # The stitch drives each scan_out port through an AND with scan_en, which
    # repair may have put behind buffers.
    is_gate_input = lambda master, pin: master.startswith("AND2x") and pin in ("A", "B")
    ends = []
    for inst, pin in trace_forward(layout, net, is_gate_input):
        if inst == "PIN":
            continue
        output = layout["pin_nets"].get((inst, "Y"))
        if ("PIN", f"scan_out[{chain}]") in trace_forward(layout, output, is_scan_input):
            ends.append((inst, "Y"))
    return ends


def check_chains(check, layout):
    layout["pin_nets"] = {(inst, pin): net for net, terms in layout["nets"].items() for inst, pin in terms}
    pins = layout["pins"]
    # Spare flops stay off the chains (spare cell check).
    scan_flops = {name for name, component in layout["components"].items()
                  if component["master"].startswith("SDF") and not unescape(name).startswith(SPARE_PREFIX)}
    is_scan_input = lambda master, pin: master.startswith("SDF") and pin == "SI"
    clocks, chained, lengths = {}, set(), []

    for chain in range(16):
        net = pins[f"scan_in[{chain}]"]["net"]
        flops = []
        while True:
            sinks = trace_forward(layout, net, is_scan_input)
            scan_sinks = [sink for sink in sinks if sink[0] != "PIN"]
            ends = [sink for sink in sinks if sink == ("PIN", f"scan_out[{chain}]")]
            ends += gated_ends(layout, net, chain, is_scan_input)
            if ends and not scan_sinks:
                break
            if not check.expect(len(scan_sinks) == 1 and not ends,
                                f"chain {chain} branches or breaks after {len(flops)} flops"):
                break
            flop = scan_sinks[0][0]
            if not check.expect(flop not in chained, f"flop {flop} is on two chains"):
                break
            flops.append(flop)
            chained.add(flop)
            net = layout["pin_nets"].get((flop, "QN"))
        lengths.append(len(flops))
        chain_clocks = {trace_clock(layout, layout["pin_nets"][(flop, "CLK")], clocks) for flop in flops}
        expected = "clk" if chain < CLOCK_CHAINS else "reg_clk"
        check.expect(chain_clocks == {expected}, f"chain {chain} runs on {sorted(chain_clocks)}, not {expected}")
        check.expect(not any("sync_q" in flop for flop in flops), f"chain {chain} holds a synchronizer flop")

    check.expect(max(lengths[:CLOCK_CHAINS]) - min(lengths[:CLOCK_CHAINS]) <= 1,
                 f"clk chains are not balanced: lengths {lengths[:CLOCK_CHAINS]}")
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
    return lengths


# HEADER BUS BANDS
# The bus's entry register stands in a band along the west core edge and
# its exit register in one along the east edge, SC_BUS_BAND_WIDTH wide and
# spanning the rows of the bus pins (plan, Header bus). Each flop and each
# port buffer must lie inside its band, within LEVEL_ROWS rows of its pin's
# height. The bound on the distance from the pin follows from that: the pin
# margin to the core edge, the band's width and LEVEL_ROWS rows, measured
# from the pin to the cell's centre.
ROW_HEIGHT = 0.27
LEVEL_ROWS = 2
BUS_STAGES = (("hdr_in", "entry_q", "W"), ("hdr_out", "exit_q_n", "E"))


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def check_bus(check, layout, masters, settings):
    if "SC_BUS_BAND_WIDTH" not in settings:
        raise CheckError("the flow configuration sets no SC_BUS_BAND_WIDTH")
    band_width = float(settings["SC_BUS_BAND_WIDTH"])
    left, bottom, right, top = core_box(layout["rows"])
    die = layout["die"]
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]

    flops = {}
    for name in components:
        match = re.match(r"u_hdr\.(entry_q|exit_q_n)\[(\d+)\]", name)
        if match:
            flops[(match.group(1), int(match.group(2)))] = name

    def centre(name):
        component = components[name]
        master = masters[component["master"]]
        return (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2,
                component["x"], component["x"] + master["width"])

    figures = {}
    for port, stage, side in BUS_STAGES:
        pin_ys = [pin["y"] for name, pin in pins.items() if base_port(name) == port]
        if len(pin_ys) != 576:
            raise CheckError(f"{port} has {len(pin_ys)} pins")
        low, high = min(pin_ys) - ROW_HEIGHT, max(pin_ys) + ROW_HEIGHT
        band_low, band_high = (left, left + band_width) if side == "W" else (right - band_width, right)
        margin = left - die[0] if side == "W" else die[2] - right
        bound = margin + band_width + LEVEL_ROWS * ROW_HEIGHT
        flop_distances, buffer_distances, outside = [], [], []
        cells_outside = {"flop": 0, "port buffer": 0}
        for bit in range(576):
            pin = pins[f"{port}[{bit}]"]
            terms = [inst for inst, _ in nets[pin["net"]] if inst != "PIN"]
            flop = flops.get((stage, bit))
            if flop is None or components[flop]["x"] is None:
                outside.append(f"{stage}[{bit}] is missing or unplaced")
                continue
            if len(terms) != 1:
                outside.append(f"{port}[{bit}] has {len(terms)} cells on its pin's net, not one port buffer")
                continue
            for kind, name, distances in (("flop", flop, flop_distances), ("port buffer", terms[0], buffer_distances)):
                x, y, x_low, x_high = centre(name)
                distance = abs(x - pin["x"]) + abs(y - pin["y"])
                distances.append(distance)
                inside = band_low - 1e-6 <= x_low and x_high <= band_high + 1e-6 and low <= y <= high and \
                    abs(y - pin["y"]) <= LEVEL_ROWS * ROW_HEIGHT + 1e-6
                if not inside or distance > bound + 1e-6:
                    cells_outside[kind] += 1
                    outside.append(f"{port}[{bit}] {kind} {name} at ({x:.2f}, {y:.2f}) um, "
                                   f"{distance:.2f} um from its pin (bound {bound:.2f} um)")
        for message in outside[:10]:
            check.expect(False, message)
        check.expect(len(outside) <= 10, f"{port}: {len(outside)} faults in all")
        figures[port] = {
            "bound": bound, "flops_outside": cells_outside["flop"], "buffers_outside": cells_outside["port buffer"],
            "faults": len(outside),
            "flop_max": max(flop_distances, default=float("nan")),
            "flop_median": median(flop_distances) if flop_distances else float("nan"),
            "buffer_max": max(buffer_distances, default=float("nan")),
            "buffer_median": median(buffer_distances) if buffer_distances else float("nan"),
        }
    return figures


def check_layers(check, layout, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    check.expect(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "MIN_ROUTING_LAYER is not M1 or M2")
    for net, layers in layout["wire_layers"].items():
        if not check.expect(layers <= SIGNAL_LAYERS, f"net {net} is routed on {sorted(layers - SIGNAL_LAYERS)}"):
            break


def main():
    parser = argparse.ArgumentParser(
        description="Hold the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the layout flow's design configuration")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan (starting utilization)")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--bus", help="DEF whose header bus bands are checked (default: the placed DEF)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline-of", help="floorplan DEF of the product, whose die and rows a speed grade keeps")
    parser.add_argument("--utilization-max", type=float,
                        help="a speed grade's bound on its starting utilization in the product's outline")
    args = parser.parse_args()
    if (args.outline_of is None) != (args.utilization_max is None):
        parser.error("--outline-of and --utilization-max go together")

    check = Checker()
    try:
        masters = read_lefs(args.lef)
        settings = read_config(args.config)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        outline = read_def(args.outline_of) if args.outline_of else None
        figures = check_outline(check, floorplan, placed, masters, outline, args.utilization_max)
        check_pins(check, placed)
        check_macros(check, placed, masters)
        lengths = check_chains(check, placed)
        check_layers(check, placed, settings)
        bus_layout = read_def(args.bus) if args.bus else placed
        bus = check_bus(check, bus_layout, masters, settings)
    except (OSError, CheckError, KeyError, AttributeError, ValueError) as error:
        print(f"FLOORPLAN CHECK ERROR: {type(error).__name__}: {error}")
        return 2

    print(f"die {figures['die'][0]:.3f} x {figures['die'][1]:.3f} um, core {figures['core'][0]:.3f} x "
          f"{figures['core'][1]:.3f} um, starting utilization {figures['utilization']:.2f}% "
          f"with {figures['spares']:.1f} um2 of spare cells")
    print(f"scan chains: {len(lengths)}, lengths {lengths}")
    print(f"header bus bands in {args.bus or args.placed}:")
    for port, figures in bus.items():
        print(f"  {port}: {figures['flops_outside']} flops and {figures['buffers_outside']} port buffers outside "
              f"the band, {figures['faults']} faults; pin to flop {figures['flop_median']:.2f} um "
              f"median, {figures['flop_max']:.2f} um largest; pin to port buffer {figures['buffer_median']:.2f} um "
              f"median, {figures['buffer_max']:.2f} um largest; bound {figures['bound']:.2f} um")
    for failure in check.failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
