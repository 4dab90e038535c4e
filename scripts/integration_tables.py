#!/usr/bin/env python3
"""Write the generated tables of the integration notes from a built layout of dpd_tile and its sign-off."""

import argparse
import json
import os
import re
import sys

GENERATOR = "scripts/integration_tables.py"
SUPPLY_USES = ("POWER", "GROUND")
BAND_LAYER = "M7"
FUNCTIONAL_MODES = ("wideband", "narrowband")
MODE_CLOCKS = {"wideband": ("clk_w", "pclk"), "narrowband": ("clk_n", "pclk"), "shift": ("scan_clk",)}
CORNERS = ("SS", "TT", "FF")
SIDE_ORDER = ("west", "east", "south", "north")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path, errors="replace") as stream:
        return stream.read()


def section(text, name, path):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no {name} section in {path}")
    return match.group(1)


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def plain(name):
    return name.replace("\\", "")


def um(value, dbu):
    return f"{value / dbu:.3f}"


# Layout

def read_outline(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"no UNITS or DIEAREA in {path}")
    return int(units.group(1)), tuple(int(v) for v in die.groups())


def orient(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise InputError(f"unknown pin orientation {orientation}")
    return turns[orientation]


def read_pins(path):
    text = read_text(path)
    dbu, die = read_outline(text, path)
    pins = []
    for item in statements(section(text, "PINS", path)):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not head:
            raise InputError(f"unparsed pin in {path}: {item[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            item)
        if not place or not shapes:
            raise InputError(f"pin {plain(head.group(1))} in {path} is not placed or has no shape")
        x, y = int(place.group(2)), int(place.group(3))
        boxes = []
        for layer, *corners in shapes:
            x0, y0 = orient(int(corners[0]), int(corners[1]), place.group(4))
            x1, y1 = orient(int(corners[2]), int(corners[3]), place.group(4))
            boxes.append((layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y))
        pins.append({"name": plain(head.group(1)), "net": plain(head.group(2)),
                     "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "x": x, "y": y, "boxes": boxes})
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    if not signals:
        raise InputError(f"no signal pins in {path}")
    for pin in signals:
        layer, x0, y0, x1, y1 = pin["boxes"][0]
        touching = [side for side, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                           ("south", y0 <= die[1]), ("north", y1 >= die[3])) if hit]
        if len(touching) != 1:
            raise InputError(f"pin {pin['name']} in {path} does not lie on one edge of the die")
        pin["side"] = touching[0]
        pin["layer"] = layer
    return {"dbu": dbu, "die": die, "pins": pins, "text": text}


def read_macros(text, path, lef_dir):
    sizes = {}
    macros = []
    pattern = r"-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, section(text, "COMPONENTS", path)):
        if master not in sizes:
            lef = read_text(os.path.join(lef_dir, f"{master}.lef"))
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.M)
            if not size:
                raise InputError(f"no SIZE in the LEF of {master}")
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append({"name": plain(name), "x": int(x), "y": int(y), "width": width, "height": height})
    if not macros:
        raise InputError(f"no memory macros in {path}")
    return macros


def read_bands(path):
    text = read_text(path)
    dbu, die = read_outline(text, path)
    bands = []
    for item in statements(section(text, "BLOCKAGES", path)):
        match = re.match(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match and match.group(1) == BAND_LAYER:
            bands.append(tuple(int(v) for v in match.groups()[1:]))
    if not bands:
        raise InputError(f"no {BAND_LAYER} routing blockages in {path}")
    tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {BAND_LAYER} ;", text, re.M)
    if not tracks:
        raise InputError(f"no vertical {BAND_LAYER} tracks in {path}")
    start, count, step = (int(v) for v in tracks.groups())
    return {"dbu": dbu, "die": die, "bands": sorted(bands), "tracks": [start + step * k for k in range(count)],
            "text": text}


def read_chains(path, def_text):
    chains = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"unparsed line in {path}: {line[:80]}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    if not chains:
        raise InputError(f"no chain in {path}")
    lockups = {}
    for chain in re.findall(r"^\s*-\s+scan_lockup_(\d+)_\d+\s", def_text, re.M):
        lockups[int(chain)] = lockups.get(int(chain), 0) + 1
    table = []
    for chain in sorted(chains):
        flops = sorted(chains[chain])
        if [position for position, _ in flops] != list(range(len(flops))):
            raise InputError(f"chain {chain} in {path} has a gap or a repeated position")
        table.append({"chain": chain, "length": len(flops), "first": flops[0][1], "last": flops[-1][1],
                      "lockups": lockups.get(chain, 0)})
    return table


# Sign-off reports

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise InputError(f"no {key} in {path}")
    for check in ("slack", "clocks", "power", "ir"):
        if check not in report["checks"]:
            raise InputError(f"no {check} check in {path}")
    return report


def items(report, check):
    return {item["name"]: item for item in report["checks"][check].get("items", [])}


def figure(report, name, path):
    if name not in report["figures"]:
        raise InputError(f"no figure {name} in {path}")
    return report["figures"][name]


def read_ir_log(path):
    text = read_text(path)
    values = {}
    for key, label in (("volts", "Supply voltage"), ("watts", "Total power"), ("drop", "Worstcase IR drop"),
                       ("percent", "Percentage drop")):
        match = re.search(rf"^{label}\s*:\s*([-0-9.e+]+)", text, re.M)
        if not match:
            raise InputError(f"no '{label}' in {path}")
        values[key] = float(match.group(1))
    return values


def strap_currents(path, straps, layer):
    """Current into each supply strap, summed over the vias that leave it."""
    totals = [0.0] * len(straps)
    elsewhere = 0.0
    vias = 0
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("Node0 Layer"):
            raise InputError(f"{path} has no current header")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise InputError(f"unparsed line in {path}: {line[:80]}")
            if (fields[0] == layer) == (fields[3] == layer):
                continue
            node = (fields[1], fields[2]) if fields[0] == layer else (fields[4], fields[5])
            x, y = float(node[0]), float(node[1])
            current = abs(float(fields[6]))
            vias += 1
            for index, (x0, y0, x1, y1) in enumerate(straps):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    totals[index] += current
                    break
            else:
                elsewhere += current
    if not vias:
        raise InputError(f"no via below {layer} in {path}")
    return totals, elsewhere


def read_clock_log(path):
    text = read_text(path)
    head = re.search(r"^clock_report: (\w+) from (\w+), (\d+) sinks \((\d+) registers, (\d+) macros\), (\d+) tree buffers",
                     text, re.M)
    legs = re.search(r"^clock_report: legs to their gates clk_w ([0-9.]+) ps, clk_n ([0-9.]+) ps", text, re.M)
    earliest = re.search(r"^clock_report: earliest ([0-9.]+) ps at (\S+)", text, re.M)
    latest = re.search(r"^clock_report: latest ([0-9.]+) ps at (\S+)", text, re.M)
    if not (head and legs and earliest and latest):
        raise InputError(f"{path} holds no complete clock report")
    mode = head.group(1)
    insertion = re.search(rf"^{mode} insertion_ps ([0-9.]+) (PASS|FAIL) \(limit ([0-9.]+)\)", text, re.M)
    skew = re.search(rf"^{mode} skew_ps ([0-9.]+) (PASS|FAIL) \(limit ([0-9.]+)\)", text, re.M)
    if not insertion or not skew:
        raise InputError(f"no insertion or skew verdict in {path}")
    return {"mode": mode, "port": head.group(2), "registers": int(head.group(4)), "macros": int(head.group(5)),
            "buffers": int(head.group(6)), "legs": {"clk_w": legs.group(1), "clk_n": legs.group(2)},
            "earliest": earliest.groups(), "latest": latest.groups(), "insertion": insertion.groups(),
            "skew": skew.groups()}


# Output

def csv_table(title, header, rows, widths=None):
    if not rows:
        raise InputError(f"no rows for the table '{title}'")
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{name}"' for name in header)]
    if widths:
        lines.append("   :widths: " + ", ".join(str(width) for width in widths))
    lines.append("")
    for row in rows:
        lines.append("   " + ", ".join('"' + str(value).replace('"', '""') + '"' for value in row))
    return lines


def block(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def slack_item(text, path, name):
    match = re.match(r"(-?[0-9.]+) ns \(at least [-0-9.]+\), (\S+) to (\S+)", text)
    if not match:
        raise InputError(f"unparsed slack item {name} in {path}: {text[:80]}")
    return float(match.group(1)) * 1000, match.group(2), match.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run, as in the run table")
    parser.add_argument("--commit", required=True, help="commit whose layout was built")
    parser.add_argument("--signoff-commit", help="commit at which sign-off judged it, if another")
    parser.add_argument("--def", dest="def_file", default="build/dpd_tile/final.def", help="final DEF")
    parser.add_argument("--bands-def", default="build/dpd_tile/routed.def",
                        help="DEF that holds the reserved M7 bands; the final DEF no longer carries them")
    parser.add_argument("--chains", default="build/dpd_tile/scan_chains.txt", help="scan chain list")
    parser.add_argument("--report", default="build/signoff/dpd_tile/report.json", help="sign-off report")
    parser.add_argument("--ir", default="build/signoff/dpd_tile/ir", help="sign-off's drop analysis folder")
    parser.add_argument("--clock-log", nargs="+",
                        default=["build/clock/clock_wideband.log", "build/clock/clock_narrowband.log"],
                        help="logs of scripts/clock_report.tcl on the same layout, one per functional mode")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"),
                        help="LEF folder of the memory macros")
    parser.add_argument("-o", "--output", default="doc/integration_tables.rst")
    args = parser.parse_args()

    try:
        layout = read_pins(args.def_file)
        dbu, die = layout["dbu"], layout["die"]
        signals = [pin for pin in layout["pins"] if pin["use"] not in SUPPLY_USES]
        supplies = [pin for pin in layout["pins"] if pin["use"] in SUPPLY_USES]
        if {pin["use"] for pin in supplies} != set(SUPPLY_USES):
            raise InputError(f"no power or no ground pin in {args.def_file}")
        bands = read_bands(args.bands_def)
        if bands["die"] != die:
            raise InputError(f"{args.bands_def} has another die than {args.def_file}")
        macros = read_macros(layout["text"], args.def_file, args.lef_dir)
        chains = read_chains(args.chains, layout["text"])
        report = read_report(args.report)
        clocks = [read_clock_log(path) for path in args.clock_log]
        if sorted(c["mode"] for c in clocks) != sorted(FUNCTIONAL_MODES):
            raise InputError("the clock logs must hold exactly one report for each of " + ", ".join(FUNCTIONAL_MODES))

        output = [f".. Generated by {GENERATOR} from run {args.run}; rerun it rather than edit this file.", ""]

        # Source
        judged = f", judged by sign-off at commit {args.signoff_commit}" if args.signoff_commit else ""
        output += block("source", [
            f"These figures come from run {args.run}, the layout of commit {args.commit}{judged}. "
            f"The die is {um(die[2] - die[0], dbu)} by {um(die[3] - die[1], dbu)} um, and sign-off ended "
            f"{report['verdict']}."])

        # Pin sides
        rows = []
        for side in SIDE_ORDER:
            on_side = [pin for pin in signals if pin["side"] == side]
            if not on_side:
                continue
            along = [pin["x"] if side in ("south", "north") else pin["y"] for pin in on_side]
            rows.append([side, len(on_side), " ".join(sorted({pin["layer"] for pin in on_side})),
                         "x" if side in ("south", "north") else "y", um(min(along), dbu), um(max(along), dbu)])
        output += block("pin-sides", csv_table("Signal pins by side", ["side", "pins", "layers", "along",
                                                                      "from um", "to um"], rows))

        # Pin map
        def pin_key(pin):
            along = pin["x"] if pin["side"] in ("south", "north") else pin["y"]
            return SIDE_ORDER.index(pin["side"]), along, pin["name"]

        rows = []
        for pin in sorted(signals, key=pin_key):
            layer, x0, y0, x1, y1 = pin["boxes"][0]
            rows.append([pin["name"], pin["direction"].lower(), pin["side"], layer, um(pin["x"], dbu),
                         um(pin["y"], dbu), f"{um(x1 - x0, dbu)} x {um(y1 - y0, dbu)}"])
        output += block("pins", csv_table("Pin map (pin origin on the die edge)",
                                          ["port", "dir", "side", "layer", "x um", "y um", "shape um"], rows,
                                          [22, 8, 8, 8, 10, 10, 14]))

        # Bands
        tracks = bands["tracks"]
        rows = []
        reserved = 0
        for index, (x0, y0, x1, y1) in enumerate(bands["bands"]):
            count = sum(1 for track in tracks if x0 <= track <= x1)
            reserved += count
            centre = (x0 + x1) / 2 / dbu
            under = sorted(m["name"] for m in macros if m["x"] / dbu <= centre <= m["x"] / dbu + m["width"])
            rows.append([index, um(x0, dbu), um(x1, dbu), um(x1 - x0, dbu), count, " ".join(under) or "none"])
        output += block("bands", csv_table(f"Reserved {BAND_LAYER} bands, each over the full die height "
                                           f"from y = {um(die[1], dbu)} to {um(die[3], dbu)} um",
                                           ["band", "x from um", "x to um", "width um", "tracks", "memories below"],
                                           rows, [6, 10, 10, 9, 7, 40]))
        output += block("band-share", [
            f"The {len(bands['bands'])} bands hold {reserved} of the {len(tracks)} vertical {BAND_LAYER} tracks "
            f"({100.0 * reserved / len(tracks):.1f}%), at a pitch of {um(tracks[1] - tracks[0], dbu)} um."])

        # Supplies
        ir_items = items(report, "ir")
        power_items = items(report, "power")
        total = power_items.get("total")
        workload = re.match(r"([0-9.]+) mW on the run (\S+), mode (\w+), corner (\w+)", total["text"]) if total else None
        if not workload:
            raise InputError(f"no total power item in {args.report}")
        rows = []
        strap_rows = []
        volts = None
        for net in sorted({pin["net"] for pin in supplies}):
            pins = [pin for pin in supplies if pin["net"] == net]
            boxes = [box for pin in pins for box in pin["boxes"]]
            layers = sorted({box[0] for box in boxes})
            if len(layers) != 1:
                raise InputError(f"supply {net} has pin shapes on {', '.join(layers)}; one layer expected")
            log = read_ir_log(os.path.join(args.ir, f"{net}.log"))
            straps = sorted([tuple(v / dbu for v in box[1:]) for box in boxes], key=lambda b: b[1])
            currents, elsewhere = strap_currents(os.path.join(args.ir, f"{net}.current.csv"), straps, layers[0])
            if elsewhere > 0.001 * sum(currents):
                raise InputError(f"{1000 * elsewhere:.1f} mA of {net} leave {layers[0]} outside its pin shapes")
            drop = ir_items.get(f"drop/{net}")
            if not drop:
                raise InputError(f"no drop/{net} item in {args.report}")
            worst = re.search(r"mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", drop["text"])
            if not worst:
                raise InputError(f"unparsed drop/{net} item in {args.report}: {drop['text'][:80]}")
            pitch = straps[1][1] - straps[0][1] if len(straps) > 1 else 0.0
            rows.append([net, pins[0]["use"].lower(), layers[0], len(straps), f"{straps[0][3] - straps[0][1]:.3f}",
                         f"{pitch:.3f}", f"{1000 * sum(currents):.1f}", f"{1000 * max(currents):.2f}",
                         f"{1000 * log['drop']:.1f}", f"{log['percent']:.2f}", worst.group(1)])
            for index, (strap, current) in enumerate(zip(straps, currents)):
                strap_rows.append([net, index, f"{strap[0]:.3f} to {strap[2]:.3f}", f"{strap[1]:.3f} to {strap[3]:.3f}",
                                   f"{1000 * current:.2f}"])
            if pins[0]["use"] == "POWER":
                volts = log["volts"]
        watts = figure(report, "power_mw", args.report) / 1000
        if not volts:
            raise InputError(f"no supply voltage for the power net in {args.ir}")
        output += block("supplies", csv_table(
            "Supply pins and rail currents", ["net", "use", "layer", "straps", "width um", "pitch um", "current mA",
                                              "largest strap mA", "worst drop mV", "drop %", "at"],
            rows, [6, 7, 6, 6, 7, 7, 8, 8, 7, 6, 26]))
        output += block("supply-basis", [
            f"The currents are the sums over the vias below each strap in sign-off's static drop analysis, which "
            f"feeds {1000 * watts:.1f} mW from a {volts:.2f} V supply ({1000 * watts / volts:.1f} mA). The power is "
            f"that of the workload {workload.group(2)} in mode {workload.group(3)} at corner {workload.group(4)}, "
            f"{figure(report, 'macro_power_mw', args.report):.1f} mW of it in the memories. The drop is given "
            f"against that {volts:.2f} V."])
        output += block("straps", csv_table("Current into each supply strap",
                                            ["net", "strap", "x um", "y um", "current mA"], strap_rows))

        # Clock insertion
        rows = []
        for clock in sorted(clocks, key=lambda c: FUNCTIONAL_MODES.index(c["mode"])):
            rows.append([clock["mode"], clock["port"], clock["insertion"][0], clock["earliest"][0],
                         f"{clock['skew'][0]} ({clock['skew'][1].lower()})", clock["skew"][2],
                         clock["legs"][clock["port"]], clock["latest"][1], clock["earliest"][1]])
        output += block("insertion", csv_table(
            "Core clock insertion and skew at SS", ["mode", "port", "latest ps", "earliest ps", "skew ps",
                                                     "skew limit ps", "leg ps", "latest sink", "earliest sink"],
            rows, [10, 7, 7, 7, 9, 6, 6, 24, 24]))
        sinks = clocks[0]
        output += block("tree-size", [
            f"The clock report counts {sinks['registers']:,} registers and {sinks['macros']} memory clock pins "
            f"behind {sinks['buffers']} tree buffers. The leg delay runs from the port to the leg's clock gate."])

        # Clock arrival at the port registers
        clock_items = items(report, "clocks")
        rows = []
        for mode, names in MODE_CLOCKS.items():
            for name in names:
                for corner in CORNERS:
                    item = clock_items.get(f"port_skew/{mode}/{corner}/{name}")
                    if not item:
                        raise InputError(f"no port_skew/{mode}/{corner}/{name} item in {args.report}")
                    match = re.match(r"([0-9.e-]+) ns \(at most ([0-9.]+)\), \S+ at [0-9.]+, mean ([0-9.]+); "
                                     r"(\d+) of (\d+) port registers over", item["text"])
                    if not match:
                        raise InputError(f"unparsed port_skew item in {args.report}: {item['text'][:80]}")
                    rows.append([mode, name, corner, f"{1000 * float(match.group(3)):.1f}",
                                 f"{1000 * float(match.group(1)):.1f}", f"{1000 * float(match.group(2)):.1f}",
                                 match.group(5)])
        output += block("arrival", csv_table(
            "Mean clock arrival at the port registers", ["mode", "clock", "corner", "mean arrival ps",
                                                         "port skew ps", "limit ps", "port registers"], rows))

        # Output slack against the budgets
        slack_items = items(report, "slack")
        rows = []
        for mode in MODE_CLOCKS:
            for corner in CORNERS:
                setup = slack_items.get(f"output_setup/{mode}/{corner}")
                hold = slack_items.get(f"output_hold/{mode}/{corner}")
                if not setup or not hold:
                    raise InputError(f"no output slack of {mode} at {corner} in {args.report}")
                setup_ps, _, setup_port = slack_item(setup["text"], args.report, setup["name"])
                hold_ps, _, hold_port = slack_item(hold["text"], args.report, hold["name"])
                rows.append([mode, corner, f"{setup_ps:.1f}", setup_port, f"{hold_ps:.1f}", hold_port])
        output += block("port-slack", csv_table(
            "Worst output slack against the port budgets", ["mode", "corner", "setup ps", "at", "hold ps", "at"], rows))

        # Scan chains
        rows = []
        for chain in chains:
            rows.append([chain["chain"], f"scan_in[{chain['chain']}]", f"scan_out[{chain['chain']}]",
                         f"{chain['length']:,}", chain["lockups"], "inverted" if chain["length"] % 2 else "as shifted in",
                         chain["first"], chain["last"]])
        lengths = [chain["length"] for chain in chains]
        output += block("chains", csv_table(
            "Scan chains", ["chain", "in", "out", "flops", "lockup latches", "scan_out gives", "first flop",
                            "last flop"], rows, [5, 9, 10, 6, 7, 8, 28, 28]))
        output += block("chain-summary", [
            f"The {len(chains)} chains hold {sum(lengths):,} flops, {min(lengths):,} to {max(lengths):,} each, so "
            f"a full load takes {max(lengths):,} shift cycles."])

        # Main figures
        main_figures = [
            ("setup_slack_ns", "worst setup slack, every mode and corner", "ps", 1000, 1),
            ("hold_slack_ns", "worst hold slack, every mode and corner", "ps", 1000, 1),
            ("ir_drop_pct", "static drop, worst rail", "%", 1, 2),
            ("power_mw", "power at the workload", "mW", 1, 1),
            ("synth_cells", "synthesized cells", "", 1, 0),
            ("placed_cells", "placed cells", "", 1, 0),
            ("cell_area_um2", "standard-cell area", "um2", 1, 0),
            ("utilisation_pct", "utilization", "%", 1, 1),
            ("wire_length_um", "wire length", "m", 1e-6, 3),
            ("router_violations", "router DRC violations", "", 1, 0),
            ("drc_violations", "DRC violations", "", 1, 0),
            ("lines_percent", "line coverage", "%", 1, 1),
            ("branches_percent", "branch coverage", "%", 1, 1),
            ("mutants_percent", "mutants caught", "%", 1, 1),
            ("control_mutants_percent", "control mutants caught", "%", 1, 1),
            ("bench_latency_cycles", "latency", "cycles", 1, 0),
            ("bench_training_cycles", "training set", "cycles", 1, 0),
        ]
        rows = []
        for name, label, unit, scale, digits in main_figures:
            value = figure(report, name, args.report) * scale
            rows.append([label, f"{value:,.{digits}f}", unit])
        output += block("figures", csv_table(f"Main figures of run {args.run}", ["figure", "value", "unit"], rows,
                                             [40, 12, 8]))

        # Sign-off checks
        rows = []
        for name, check in report["checks"].items():
            status = check.get("status", "")
            failed = [item for item in check.get("items", []) if item.get("status") == "fail"]
            if failed:
                note = ", ".join(item["name"] for item in failed) + ": " + failed[0]["text"]
            elif check.get("notes"):
                note = check["notes"][0]
            else:
                note = ""
            rows.append([name, status, note[:240]])
        output += block("checks", csv_table(
            f"Sign-off checks of run {args.run} (verdict {report['verdict']})", ["check", "verdict", "note"], rows,
            [12, 8, 80]))
    except (InputError, OSError, ValueError) as error:
        print(f"integration_tables: cannot write the tables: {error}", file=sys.stderr)
        return 2

    temporary = args.output + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(output))
    os.replace(temporary, args.output)
    print(f"integration_tables: wrote {args.output} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
