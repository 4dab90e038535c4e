#!/usr/bin/env python3
"""Hold a routed run of dpd_tile to the conditions that CI does not let through."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

BAND_LAYER = "M7"
PENDING_BLOCK = "dpd_tile"


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path, errors="replace") as stream:
        return stream.read()


def statements(text):
    """Split a DEF or LEF section into statements that end with ';'."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name, path):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no {name} section in {path}")
    return match.group(1)


# Settings of the project

def read_pending(path):
    keys = set()
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_unread_inputs(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def read_bounded(sdc_paths):
    """Ports and pins that a set_max_delay names: asynchronous inputs and
    crossings are bounded so, without a port budget."""
    patterns = set()
    for path in sdc_paths:
        for line in read_text(path).splitlines():
            if not line.strip().startswith("set_max_delay"):
                continue
            for match in re.finditer(r"-(?:from|to)\s+\[get_(?:ports|pins)\s+(\{[^}]*\}|[^\]\s]+)\]", line):
                patterns.update(name.replace("[", "[[]") for name in match.group(1).strip("{}").split())
    return patterns


def is_bounded(item, patterns):
    """A port or pin of a gap report that a set_max_delay names."""
    name = item.split()[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.replace("$", ""), pattern)
               for pattern in patterns)


def is_unread(port, names):
    """A port that the configuration allows to stay unread, by name, pattern or whole bus."""
    return any(port == name or port.startswith(name + "[") or fnmatch.fnmatchcase(port, name) for name in names)


# Library views

def read_lef(paths):
    masters = {}
    vias = {}
    grid = None
    widths = {}
    for path in paths:
        text = read_text(path)
        match = re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", text)
        if match:
            grid = float(match.group(1))
        for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)", body, re.M)
            if width:
                widths[layer] = float(width.group(1))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[name] = via_rect(body.split("\n"), 1.0)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
            supply = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(POWER|GROUND)", pin_body, re.M)
                if use:
                    supply[pin] = use.group(1)
            if not kind or not size:
                raise InputError(f"macro {name} in {path} has no CLASS or SIZE")
            masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
                             "supply": supply}
    if grid is None:
        raise InputError("no MANUFACTURINGGRID in the LEF files")
    if BAND_LAYER not in widths:
        raise InputError(f"no width of {BAND_LAYER} in the LEF files")
    return masters, vias, grid, widths


def via_rect(lines, scale):
    """The band layer's rectangle of a via, from LEF lines (um) or DEF RECTs (DEF units)."""
    layer = None
    for line in lines:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
        if match and layer == BAND_LAYER:
            return tuple(float(v) * scale for v in match.groups())
    return None


# Layout

def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"no UNITS or DIEAREA in {path}")
    design = {"dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    components = []
    for item in statements(section(text, "COMPONENTS", path)):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise InputError(f"unparsed component in {path}: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components.append({"name": name, "master": master,
                           "status": place.group(1) if place else "UNPLACED",
                           "x": int(place.group(2)) if place else 0,
                           "y": int(place.group(3)) if place else 0,
                           "orient": place.group(4) if place else ""})
    design["components"] = components

    bands = []
    if re.search(r"^BLOCKAGES\b", text, re.M):
        for item in statements(section(text, "BLOCKAGES", path)):
            match = re.match(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             item, re.S)
            if match and match.group(1) == BAND_LAYER:
                bands.append(tuple(int(v) for v in match.groups()[1:]))
    design["bands"] = bands

    def_vias = {}
    if re.search(r"^VIAS\b", text, re.M):
        for item in statements(section(text, "VIAS", path)):
            match = re.match(r"-\s+(\S+)", item)
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            band = [tuple(int(v) for v in r[1:]) for r in rects if r[0] == BAND_LAYER]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", item)
            if band:
                def_vias[match.group(1)] = band[0]
            elif layers and BAND_LAYER in layers.groups():
                def_vias[match.group(1)] = "rule"
    design["def_vias"] = def_vias

    ndr = {}
    if re.search(r"^NONDEFAULTRULES\b", text, re.M):
        for item in statements(section(text, "NONDEFAULTRULES", path)):
            match = re.match(r"-\s+(\S+)", item)
            width = re.search(rf"\+\s*LAYER\s+{BAND_LAYER}\s+WIDTH\s+(\d+)", item)
            if match and width:
                ndr[match.group(1)] = int(width.group(1))
    design["ndr"] = ndr

    supply = {}
    for item in statements(section(text, "SPECIALNETS", path)):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise InputError(f"unparsed special net in {path}: {item[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        pairs = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        supply[name] = {"use": use.group(1) if use else "", "pairs": pairs}
    design["supply"] = supply

    nets = []
    for item in statements(section(text, "NETS", path)):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise InputError(f"unparsed net in {path}: {item[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", rest)
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", rest)
        nets.append({"name": name, "pins": len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)),
                     "use": use.group(1) if use else "SIGNAL", "rule": rule.group(1) if rule else None,
                     "wiring": rest[routed.start():] if routed else ""})
    design["nets"] = nets
    return design


def band_shapes(wiring, half_width, vias, def_vias, dbu):
    """Rectangles of one net's wiring on the band layer, in DEF units."""
    shapes = []
    for part in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        at = 1
        via = None
        rect = None
        while at < len(tokens):
            if tokens[at] == "(":
                values = []
                at += 1
                while at < len(tokens) and tokens[at] != ")":
                    values.append(tokens[at])
                    at += 1
                if rect == "pending":
                    rect = tuple(int(v) for v in values)
                else:
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
            elif tokens[at] == "RECT":
                rect = "pending"
            elif tokens[at] in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
                at += 1
            elif re.match(r"^[A-Za-z_]", tokens[at]):
                via = tokens[at]
            at += 1
        if layer == BAND_LAYER:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes.append((min(x0, x1) - half_width, min(y0, y1) - half_width,
                               max(x0, x1) + half_width, max(y0, y1) + half_width))
            if isinstance(rect, tuple) and points:
                x, y = points[0]
                shapes.append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        if via and points:
            x, y = points[-1]
            if via in vias and vias[via]:
                box = vias[via]
                shapes.append((x + box[0] * dbu, y + box[1] * dbu, x + box[2] * dbu, y + box[3] * dbu))
            elif via in def_vias:
                box = def_vias[via]
                if box == "rule":
                    box = (-half_width, -half_width, half_width, half_width)
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


# Reports

def read_drc(report, log):
    text = read_text(log)
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        raise InputError(f"no violation count in {log}")
    final = int(counts[-1])
    markers = len(re.findall(r"^\s*violation type", read_text(report), re.M | re.I))
    # The router lists at most 20,000 markers, drawn evenly from the rest
    if markers != min(final, 20000):
        raise InputError(f"{log} ends with {final} violations and {report} lists {markers}")
    return final, markers


def read_timing(path):
    text = read_text(path)
    setup = re.search(r"^worst slack max (-?[0-9.]+)", text, re.M)
    hold = re.search(r"^worst slack min (-?[0-9.]+)", text, re.M)
    if not setup or not hold:
        raise InputError(f"no worst setup or hold slack in {path}")
    gaps = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if match:
            current = match.group(2)
            gaps[current] = []
        elif current and line.startswith("  ") and line.strip():
            gaps[current].append(line.strip())
        elif not line.startswith("  "):
            current = None
    return float(setup.group(1)), float(hold.group(1)), gaps


def read_unmatched(path):
    """Objects that the constraints name and the design lacks, from the session's log."""
    return [line.strip() for line in read_text(path).splitlines()
            if re.match(r"\[WARNING STA-\d+\] .* not found\.?$", line.strip())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--route-log", required=True, help="log of detailed routing")
    parser.add_argument("--chains", help="scan chain list (chain, position, instance); the SI pin of each "
                        "chain's first flop is fed by its scan_in port, which a set_max_delay bounds")
    parser.add_argument("--bands-def", help="DEF that holds the reserved M7 bands (default --def); "
                        "the final DEF of the flow no longer carries the routing blockages")
    parser.add_argument("--timing", nargs="+", required=True, help="routed timing reports")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--config", required=True, help="sign-off configuration of the block")
    parser.add_argument("--lef", action="append", help="LEF files (default the platform's)")
    args = parser.parse_args()

    failures = []

    def figure(name, value, ok, note=""):
        print(f"{name:34} {str(value):24} {'ok' if ok else 'FAIL'}{'  (' + note + ')' if note else ''}")
        if not ok:
            failures.append(name)

    try:
        pending = read_pending(args.pending)
        unread = read_unread_inputs(args.config)
        chain_heads = set()
        if args.chains:
            for line in read_text(args.chains).splitlines():
                fields = line.split()
                if len(fields) == 3 and not line.startswith("#") and fields[1] == "0":
                    chain_heads.add(fields[2] + "/SI")
            if not chain_heads:
                raise InputError(f"no chain in {args.chains}")
        bounded = read_bounded(sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(args.config)), "..", "constraints", "*.sdc"))))
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef"))) + [
            os.path.join(platform, f"{name}.lef") for name in
            ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28")]
        masters, vias, grid, widths = read_lef(lefs)
        design = read_def(args.def_file)
        if args.bands_def:
            design["bands"] = read_def(args.bands_def)["bands"]
        dbu = design["dbu"]
        die = design["die"]

        # Router DRC
        final, markers = read_drc(args.drc, args.route_log)
        listed = f"{PENDING_BLOCK}:routing" in pending
        figure("router_violations", final, final == 0 or listed,
               "listed in signoff/pending" if final and listed else "")

        # Unrouted nets
        unrouted = [n["name"] for n in design["nets"] if n["pins"] >= 2 and not n["wiring"]]
        figure("unrouted_nets", len(unrouted), not unrouted)
        for name in unrouted[:5]:
            print(f"  {name}")

        # Macros
        unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown[:5])}")
        macros = [c for c in design["components"] if masters[c["master"]]["class"].startswith("BLOCK")]
        if not macros:
            raise InputError(f"no macro in {args.def_file}")
        step = round(grid * dbu)
        bad = []
        boxes = []
        for macro in macros:
            width, height = (round(v * dbu) for v in masters[macro["master"]]["size"])
            if macro["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
            boxes.append((macro["name"], box))
            if macro["status"] not in ("PLACED", "FIXED"):
                bad.append(f"{macro['name']} {macro['status']}")
            elif macro["x"] % step or macro["y"] % step:
                bad.append(f"{macro['name']} off the {grid} um grid")
            elif box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                bad.append(f"{macro['name']} outside the die")
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    bad.append(f"{name} overlaps {other}")
        figure("illegal_macros", f"{len(bad)} of {len(macros)}", not bad)
        for text in bad[:5]:
            print(f"  {text}")

        # Supplies
        connected = {"POWER": set(), "GROUND": set()}
        wildcard = {"POWER": set(), "GROUND": set()}
        for net in design["supply"].values():
            if net["use"] not in connected:
                continue
            for inst, pin in net["pairs"]:
                (wildcard if inst == "*" else connected)[net["use"]].add(pin if inst == "*" else (inst, pin))
        if not connected["POWER"] and not wildcard["POWER"]:
            raise InputError(f"no supply connections in {args.def_file}")
        open_pins = []
        for component in design["components"]:
            for pin, use in masters[component["master"]]["supply"].items():
                if (component["name"], pin) not in connected[use] and pin not in wildcard[use]:
                    open_pins.append(f"{component['name']}/{pin}")
        figure("unconnected_supply_pins", len(open_pins), not open_pins)
        for text in open_pins[:5]:
            print(f"  {text}")

        # Reserved bands
        if not design["bands"]:
            raise InputError(f"no {BAND_LAYER} routing blockages in {args.bands_def or args.def_file}")
        default_width = round(widths[BAND_LAYER] * dbu)
        intruders = {}
        for net in design["nets"]:
            if not net["wiring"]:
                continue
            width = design["ndr"].get(net["rule"], default_width)
            for shape in band_shapes(net["wiring"], width // 2, vias, design["def_vias"], dbu):
                for band in design["bands"]:
                    if shape[0] < band[2] and band[0] < shape[2] and shape[1] < band[3] and band[1] < shape[3]:
                        intruders[net["name"]] = intruders.get(net["name"], 0) + 1
        figure("wires_in_m7_bands", f"{len(intruders)} nets", not intruders, f"{len(design['bands'])} bands")
        for name, count in sorted(intruders.items())[:5]:
            print(f"  {name}: {count}")

        # Timing
        slack_listed = f"{PENDING_BLOCK}:slack" in pending
        for path in args.timing:
            label = os.path.basename(path).removesuffix(".rpt")
            setup, hold, gaps = read_timing(path)
            worst = min(setup, hold)
            figure(f"{label}_slack", f"setup {setup} hold {hold}", worst >= 0 or slack_listed,
                   "listed in signoff/pending" if worst < 0 and slack_listed else "")
            left = []
            for kind_name, items in gaps.items():
                kept = [item for item in items if not is_unread(item, unread) and not is_bounded(item, bounded)
                        and item.split()[0] not in chain_heads]
                if kept or not items:
                    left.append(f"{len(kept) or '?'} {kind_name}")
                    for item in kept[:3]:
                        left.append(f"  {item}")
            figure(f"{label}_constraint_gaps", len([t for t in left if not t.startswith("  ")]), not left)
            for text in left[:8]:
                print(f"  {text}")
            missing = read_unmatched(path + ".log")
            figure(f"{label}_unmatched_objects", len(missing), not missing)
            for text in missing[:5]:
                print(f"  {text}")
    except (InputError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"check_flow: cannot check: {error}")
        return 2

    print(f"check_flow: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
