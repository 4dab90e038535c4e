#!/usr/bin/env python3
"""Hold a placed DEF of dpd_tile and the floorplan settings to the floorplan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 3.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
WIDE_MACRO = "fakeram_256x128"
MACRO_COUNTS = {"fakeram_256x128": 24, "fakeram7_256x32": 4, "fakeram7_64x28": 8}
CLOCK_PORTS = {"clk_w", "clk_n", "pclk", "scan_clk", "rst_n"}
CLOCK_SPAN = 0.05
SETTINGS = ["DIE_AREA", "CORE_AREA", "STD_CELL_AREA", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X",
            "MACRO_MIN_ROW_UM", "M7_RESERVED_FRACTION"]
SWAPPED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def pin_side(name):
    base = name.split("[")[0]
    if base in CLOCK_PORTS:
        return "south, middle"
    if base.startswith("tx_"):
        return "west"
    if base.startswith("pd_"):
        return "east"
    if base.startswith("obs_"):
        return "south"
    if base.startswith(("apb_", "scan_")) or base in ("presetn", "test_mode"):
        return "north"
    return None


# Settings of the flow

def read_settings(makefiles):
    values = {}
    for makefile in makefiles:
        if not os.path.isfile(makefile):
            raise InputError(f"settings file {makefile} not found")
        recipe = " ; ".join(f'echo "{name}=$({name})"' for name in SETTINGS)
        command = ["make", "-s", "-f", makefile, "--eval", f"print-floorplan: ; @{recipe}",
                   "print-floorplan"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            raise InputError(f"make could not read {makefile}: {result.stderr.strip()}")
        for line in result.stdout.splitlines():
            name, _, value = line.partition("=")
            if value.strip():
                values[name] = value.strip()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise InputError("settings not found: " + ", ".join(missing))
    return values


# LEF

def read_lefs(paths):
    masters = {}
    vias = {}
    sites = {"grid": None}
    for path in paths:
        with open(path, errors="replace") as handle:
            kind = name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    sites["grid"] = float(words[1])
                elif words[0] == "MACRO" and len(words) > 1:
                    kind, name = "macro", words[1]
                    masters[name] = {"size": None, "class": ""}
                elif words[0] == "VIA" and len(words) > 1 and kind is None:
                    kind, name = "via", words[1]
                    vias[name] = set()
                elif words[0] == "SITE" and len(words) > 1 and kind is None:
                    kind, name = "site", words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "macro" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif kind == "macro" and words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "via" and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif kind == "site" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
    return masters, vias, sites


# DEF

def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def wiring(tokens, vias, dbu):
    """Yield (layer, x0, y0, x1, y1) boxes of wires, widened by half their width, and of via points."""
    layer = None
    last = None
    half = 0
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and i + 1 < len(tokens):
            layer = tokens[i + 1]
            last = None
            half = round(0.016 * dbu)
            if i + 2 < len(tokens) and tokens[i + 2].isdigit():
                half = int(tokens[i + 2]) // 2
                i += 1
            i += 2
            continue
        if token == "(" and layer:
            x = tokens[i + 1]
            y = tokens[i + 2]
            end = tokens.index(")", i)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                yield (layer, min(last[0], x) - half, min(last[1], y) - half,
                       max(last[0], x) + half, max(last[1], y) + half)
            last = (x, y)
            i = end + 1
            continue
        if token == "RECT" and layer and last is not None and i + 6 < len(tokens) and tokens[i + 1] == "(":
            numbers = [int(t) for t in tokens[i + 2:i + 10] if re.fullmatch(r"-?\d+", t)][:4]
            if len(numbers) == 4:
                yield layer, last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]
            i = tokens.index(")", i) + 1
            continue
        if token in vias and last is not None:
            for via_layer in vias[token]:
                yield via_layer, last[0], last[1], last[0], last[1]
        i += 1


def read_def(path, vias_lef):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} not found")
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    design["rows"] = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(step_x or 0)))

    design["m7_tracks"] = []
    for track in re.finditer(r"^\s*TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M7\b", text, re.M):
        start, count, step = (int(v) for v in track.groups())
        design["m7_tracks"] += [start + k * step for k in range(count)]

    vias = dict(vias_lef)
    for statement in statements(text, "VIAS"):
        if statement[0] == "-":
            layers = set()
            for k, token in enumerate(statement):
                if token in ("RECT", "POLYGON") and k + 1 < len(statement):
                    layers.add(statement[k + 1])
                if token == "LAYERS":
                    layers.update(statement[k + 1:k + 4])
            vias[statement[1]] = layers

    design["components"] = []
    for statement in statements(text, "COMPONENTS"):
        if statement[0] != "-":
            continue
        component = {"name": statement[1].replace("\\", ""), "master": statement[2], "status": "UNPLACED"}
        for k, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[k + 1] == "(":
                component["status"] = token
                component["x"] = int(statement[k + 2])
                component["y"] = int(statement[k + 3])
                component["orient"] = statement[k + 5]
        design["components"].append(component)

    design["pins"] = []
    for statement in statements(text, "PINS"):
        if statement[0] != "-":
            continue
        pin = {"name": statement[1].replace("\\", ""), "use": "SIGNAL", "layer": None, "status": "UNPLACED"}
        for k, token in enumerate(statement):
            if token == "USE":
                pin["use"] = statement[k + 1]
            elif token == "LAYER" and pin["layer"] is None:
                pin["layer"] = statement[k + 1]
            elif token in ("PLACED", "FIXED", "COVER") and statement[k + 1] == "(":
                pin["status"] = token
                pin["x"] = int(statement[k + 2])
                pin["y"] = int(statement[k + 3])
        design["pins"].append(pin)

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        numbers = [int(t) for t in statement if re.fullmatch(r"-?\d+", t)]
        if "RECT" not in statement or len(numbers) < 4:
            continue
        box = tuple(numbers[-4:])
        if statement[1] == "LAYER":
            design["blockages"].append(("layer", statement[2], box))
        elif statement[1] == "PLACEMENT":
            kind = "partial" if ("PARTIAL" in statement or "SOFT" in statement) else "placement"
            design["blockages"].append((kind, None, box))

    design["wires"] = []
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            if statement[0] == "-":
                for shape in wiring(statement, vias, design["dbu"]):
                    design["wires"].append((section, statement[1]) + shape)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# Checks

def check(design, settings, masters, sites):
    misses = []
    dbu = design["dbu"]
    um = lambda value: value / dbu

    def figure(name, value, good, target):
        print(f"{name:<34} {value:<28} {'ok' if good else 'MISS'}  ({target})")
        if not good:
            misses.append(name)

    # Outline
    die = design["die"]
    wanted_die = tuple(round(float(v) * dbu) for v in settings["DIE_AREA"].split())
    core = tuple(round(float(v) * dbu) for v in settings["CORE_AREA"].split())
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    figure("die_um", f"{width:.3f} x {height:.3f}", die == wanted_die, f"DIE_AREA {settings['DIE_AREA']}")
    aspect = width / height
    figure("aspect", f"{aspect:.3f}", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE,
           f"{TARGET_ASPECT} +- {ASPECT_TOLERANCE}")

    # Utilization
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    cell_area = macro_area = 0.0
    unknown = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if "SPACER" in master["class"]:
            continue
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if unknown:
        raise InputError("no LEF size for " + ", ".join(sorted(unknown)[:5]))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure("core_area_um2", f"{core_area:.1f}", core_area > 0, "CORE_AREA")
    figure("cell_area_um2 (cells, taps)", f"{cell_area:.1f}", True, f"STD_CELL_AREA {settings['STD_CELL_AREA']}")
    figure("macro_area_um2", f"{macro_area:.1f}", abs(macro_area - 35814) < 1, "35814")
    figure("utilization_pct", f"{utilization:.2f}", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    placed = [c for c in design["components"] if c["status"] != "UNPLACED"]
    figure("placed_components", f"{len(placed)} of {len(design['components'])}",
           len(placed) == len(design["components"]), "all")

    # Macros
    macros = []
    for component in design["components"]:
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            misses.append("macro placed")
            print(f"  unplaced macro {component['name']}")
            continue
        w, h = (round(v * dbu) for v in master["size"])
        if component["orient"] in SWAPPED:
            w, h = h, w
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        macros.append(dict(component, box=box))
    counts = {name: sum(1 for m in macros if m["master"] == name) for name in MACRO_COUNTS}
    figure("macro_counts", " ".join(f"{k}:{v}" for k, v in counts.items()), counts == MACRO_COUNTS,
           " ".join(f"{k}:{v}" for k, v in MACRO_COUNTS.items()))
    grid = sites["grid"]
    if not grid:
        raise InputError("no MANUFACTURINGGRID in the LEF files")
    step = round(grid * dbu)
    off_grid = [m["name"] for m in macros if m["x"] % step or m["y"] % step]
    figure("macros_off_grid", len(off_grid), not off_grid, f"{grid} um grid")
    outside = [m["name"] for m in macros if not contains(die, m["box"])]
    figure("macros_outside_die", len(outside), not outside, "0")
    overlapping = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:]
                   if overlaps(a["box"], b["box"])]
    figure("macro_overlaps", len(overlapping), not overlapping, "0")
    for pair in overlapping[:5]:
        print(f"  {pair[0]} overlaps {pair[1]}")

    # Mirrored pairs
    halo = float(settings["MACRO_ROWS_HALO_X"])
    min_row = float(settings["MACRO_MIN_ROW_UM"])
    min_channel = min_row + 2 * halo
    rows = {}
    for macro in macros:
        if macro["master"] == WIDE_MACRO:
            rows.setdefault(macro["box"][1], []).append(macro)
    row_sizes = sorted(len(r) for r in rows.values())
    figure("wide_macro_rows", " ".join(str(s) for s in row_sizes), row_sizes == [12, 12], "12 12")
    bad_pairs = []
    narrow = []
    for row in rows.values():
        row.sort(key=lambda m: m["box"][0])
        for left, right in zip(row[0::2], row[1::2]):
            if (left["orient"], right["orient"]) != ("FN", "N"):
                bad_pairs.append(f"{left['name']} {left['orient']}, {right['name']} {right['orient']}")
            if um(right["box"][0] - left["box"][2]) < min_channel - 1e-6:
                narrow.append(f"{left['name']} to {right['name']}")
    figure("mirrored_pairs (MY west, R0 east)", f"{len(bad_pairs)} wrong", not bad_pairs and len(rows) == 2, "0 wrong")
    for text in bad_pairs[:6]:
        print(f"  {text}")
    figure("pair_channels_under_min", len(narrow), not narrow, f"every channel >= {min_channel:.2f} um")

    # Clock leg channel
    centre = (die[0] + die[2]) / 2
    south = rows[min(rows)] if rows else []
    gap = None
    for left, right in zip(south, south[1:]):
        if left["box"][2] <= centre <= right["box"][0]:
            gap = um(right["box"][0] - left["box"][2])
    figure("south_centre_channel_um", "none" if gap is None else f"{gap:.3f}",
           gap is not None and gap >= min_channel - 1e-6, f">= {min_channel:.2f} um on the centre line")

    # Pins
    wrong = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(pin["name"])
        if pin["status"] == "UNPLACED" or side is None:
            wrong.append(f"{pin['name']} {'unplaced' if side else 'has no side'}")
            continue
        x, y = pin["x"], pin["y"]
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(edges, key=edges.get)
        if side == "south, middle":
            if actual != "south" or abs(x - centre) > CLOCK_SPAN * (die[2] - die[0]):
                wrong.append(f"{pin['name']} at {um(x):.2f} {um(y):.2f}")
        elif actual != side:
            wrong.append(f"{pin['name']} on the {actual} side")
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    figure("pins_off_their_side", f"{len(wrong)} of {len(signal_pins)}", not wrong and signal_pins, "0")
    for text in wrong[:8]:
        print(f"  {text}")
    supply = sorted({(p["name"], p["layer"]) for p in design["pins"] if p["use"] in ("POWER", "GROUND")})
    supply_names = {name for name, layer in supply if layer == "M8"}
    figure("supply_pins_on_M8", " ".join(sorted(supply_names)) or "none", {"VDD", "VSS"} <= supply_names, "VDD VSS")

    # Routing layers
    figure("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"] == "M7", "M7")
    high = [w for w in design["wires"] if w[0] == "NETS" and w[2] in ("M8", "M9", "Pad")]
    figure("signal_shapes_above_M7", len(high), not high, "0")

    # Reserved M7 bands
    bands = sorted(box for kind, layer, box in design["blockages"] if kind == "layer" and layer == "M7")
    tracks = design["m7_tracks"]
    if not tracks:
        raise InputError("no M7 TRACKS in the DEF")
    reserved = sum(1 for t in tracks if any(b[0] < t < b[2] for b in bands))
    fraction = reserved / len(tracks)
    wanted = float(settings["M7_RESERVED_FRACTION"])
    figure("m7_reserved_tracks", f"{reserved} of {len(tracks)} ({100 * fraction:.1f}%)",
           wanted - 0.001 <= fraction <= wanted + 0.05, f">= {100 * wanted:.1f}%")
    short = [b for b in bands if b[1] > die[1] or b[3] < die[3]]
    figure("m7_bands_short_of_die_height", len(short), bands and not short, "0")
    columns = [m["box"] for m in macros if m["master"] == WIDE_MACRO]
    astray = [b for b in bands if not any(c[0] <= b[0] and b[2] <= c[2] for c in columns)]
    figure("m7_bands_off_macro_columns", len(astray), not astray, "0")
    over_centre = [b for b in bands if b[0] <= centre <= b[2]]
    figure("m7_band_on_centre_line", len(over_centre), not over_centre, "0")
    intruders = {}
    for section, net, layer, x0, y0, x1, y1 in design["wires"]:
        if layer != "M7":
            continue
        for band in bands:
            if band[0] < x1 and x0 < band[2]:
                intruders[net] = intruders.get(net, 0) + 1
    pins_in_bands = [p["name"] for p in design["pins"] if p["layer"] == "M7" and "x" in p
                     and any(b[0] < p["x"] < b[2] for b in bands)]
    figure("m7_shapes_in_bands", sum(intruders.values()) + len(pins_in_bands),
           not intruders and not pins_in_bands, "0")
    for net, count in sorted(intruders.items())[:5]:
        print(f"  {net}: {count}")

    # Keep-outs
    hard = [box for kind, layer, box in design["blockages"] if kind == "placement"]
    short_rows = []
    for site, x, y, count, step in design["rows"]:
        site_width, site_height = sites.get(site, (0.0, 0.0))
        if not site_width:
            raise InputError(f"no LEF size for site {site}")
        length = count * (step or round(site_width * dbu))
        box = (x, y, x + length, y + round(site_height * dbu))
        if um(length) < min_row - 1e-6 and not any(contains(h, box) for h in hard):
            short_rows.append(box)
    figure("short_rows_outside_keepouts", len(short_rows), not short_rows, f"rows under {min_row} um blocked")
    for box in short_rows[:5]:
        print(f"  row at {um(box[0]):.2f} {um(box[1]):.2f}, {um(box[2] - box[0]):.2f} um")
    intruding = []
    for component in placed:
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"]:
            continue
        w, h = (round(v * dbu) for v in master["size"])
        box = (component["x"], component["y"], component["x"] + w, component["y"] + h)
        if any(overlaps(h_box, box) for h_box in hard):
            intruding.append(component["name"])
    figure("cells_in_keepouts", len(intruding), not intruding, "0")
    figure("keepouts", len(hard), True, "hard placement blockages")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--mk", action="append", help="flow settings (default flow/floorplan.mk)")
    parser.add_argument("--lef", action="append", help="LEF files (default the platform's)")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    makefiles = args.mk or [os.path.join(root, "flow", "floorplan.mk")]
    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("check_floorplan: FLOW_HOME is not set and no --lef given", file=sys.stderr)
            return 2
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    try:
        settings = read_settings(makefiles)
        masters, vias, sites = read_lefs(lefs)
        if not masters:
            raise InputError("no MACRO in the LEF files")
        design = read_def(args.def_file, vias)
        if not design["components"]:
            raise InputError(f"{args.def_file}: no COMPONENTS")
        misses = check(design, settings, masters, sites)
    except (InputError, OSError, ValueError, IndexError, KeyError, subprocess.SubprocessError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses: {', '.join(misses)}")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
