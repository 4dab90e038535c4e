#!/usr/bin/env python3
"""Port slacks of the tile's timing models at the context top against the
tile's own, mode by mode and corner by corner.

Each report has one line a port, 'port GROUP PORT SETUP HOLD' in ps or
'none', and ends with 'end'. Every port must agree within the tolerance on
both sides; a port timed on one side only, a missing report, an unparsed
line or a report without its end fails. With --signoff, the worst slacks
of the same ports in sign-off's timing folder are printed beside them.
"""
import argparse
import os
import sys

MODES = ("wideband", "narrowband", "shift")
CORNERS = ("SS", "TT", "FF")


class ReportError(Exception):
    pass


def read_report(path):
    if not os.path.exists(path):
        raise ReportError(f"missing report {path}")
    ports, ended = {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["end"]:
                ended = True
                continue
            if len(words) != 5 or words[0] != "port" or ended:
                raise ReportError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks = []
            for word in words[3:]:
                if word == "none":
                    slacks.append(None)
                    continue
                try:
                    slacks.append(float(word))
                except ValueError:
                    raise ReportError(f"{path}:{number}: unparsed slack {word}")
            ports[words[2]] = (words[1], slacks[0], slacks[1])
    if not ended:
        raise ReportError(f"{path}: no end line, the session stopped early")
    if not ports:
        raise ReportError(f"{path}: no port")
    return ports


def signoff_slacks(folder, mode, corner, ports):
    """Worst setup and hold slack in ps of each port, from sign-off's sta.tsv."""
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.exists(path):
        return None
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                continue
            side, end, start = fields[1], fields[5], fields[6]
            slack = float(fields[4]) * 1000.0
            for port in (end, start):
                if port in ports:
                    key = (port, side)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def group_worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of tile_MODE_CORNER.rpt and context_MODE_CORNER.rpt")
    parser.add_argument("--model-reports", help="folder of the context reports, if not the same")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--signoff", help="sign-off's timing folder, printed for comparison only")
    args = parser.parse_args()
    model_folder = args.model_reports or args.folder

    faults, worst_difference = [], 0.0
    print(f"{'mode':<11} {'corner':<6} {'group':<15} {'side':<5} {'tile':>9} {'model':>9} {'worst gap':>9}"
          + (f" {'sign-off':>9}" if args.signoff else ""))
    for mode in MODES:
        for corner in CORNERS:
            try:
                tile = read_report(os.path.join(args.folder, f"tile_{mode}_{corner}.rpt"))
                model = read_report(os.path.join(model_folder, f"context_{mode}_{corner}.rpt"))
            except ReportError as error:
                faults.append(str(error))
                continue
            if set(tile) != set(model):
                faults.append(f"{mode} {corner}: the reports list different ports "
                              f"({sorted(set(tile) ^ set(model))[:5]})")
                continue
            signoff = signoff_slacks(args.signoff, mode, corner, tile) if args.signoff else None
            groups = {}
            for port, (group, setup, hold) in tile.items():
                groups.setdefault(group, []).append(port)
            for group in sorted(groups):
                for index, side in ((1, "setup"), (2, "hold")):
                    gap = 0.0
                    for port in groups[group]:
                        mine, theirs = tile[port][index], model[port][index]
                        if (mine is None) != (theirs is None):
                            where = "in the model" if theirs is None else "on the tile"
                            faults.append(f"{mode} {corner} {port} {side}: no path {where}")
                            continue
                        if mine is None:
                            continue
                        difference = theirs - mine
                        if abs(difference) > abs(gap):
                            gap = difference
                        if abs(difference) > args.tolerance:
                            faults.append(f"{mode} {corner} {port} {side}: model {theirs:.2f} ps, "
                                          f"tile {mine:.2f} ps")
                    worst_difference = max(worst_difference, abs(gap))
                    row = (f"{mode:<11} {corner:<6} {group:<15} {side:<5} "
                           f"{text(group_worst(tile[p][index] for p in groups[group])):>9} "
                           f"{text(group_worst(model[p][index] for p in groups[group])):>9} {gap:>+9.1f}")
                    if args.signoff:
                        if signoff is None:
                            row += f" {'no file':>9}"
                        else:
                            key = "max" if side == "setup" else "min"
                            row += f" {text(group_worst(signoff.get((p, key)) for p in groups[group])):>9}"
                    print(row)

    print(f"largest gap between model and tile: {worst_difference:.1f} ps, tolerance {args.tolerance:.1f} ps")
    if faults:
        faults.sort(key=lambda fault: "no path" not in fault)
        shown = faults[:40]
        for fault in shown:
            print(f"FAIL {fault}")
        if len(faults) > len(shown):
            print(f"FAIL ... and {len(faults) - len(shown)} more")
        print(f"context check: FAIL, {len(faults)} faults")
        return 1
    print("context check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
