# ----------------------------------------------------------------------------
# handoff_files.py  Hand-off files, bump list and manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ============================================================================
# Collect
# ============================================================================

def signed_inputs(report, level, build, pattern):
    """Inputs of the sign-off run matching pattern, with the build's file of the same name.
    Where the run read such a file from this build itself, only those count: an
    ECO's run also reads the layout it started from, under another folder."""
    found = []
    for key, value in report["inputs"].items():
        match = re.search(pattern, key)
        if match:
            found.append((key, value, build / match.group(0).lstrip("/")))
    own = [entry for entry in found if pathlib.Path(entry[0]).resolve() == entry[2].resolve()]
    return own or found


def check_run(level, build, signoff, tile_build=None):
    path = signoff / "report.json"
    if not path.is_file():
        fail(f"collect {level}: no sign-off report {path}")
    report = json.loads(path.read_text())
    verdict = report.get("verdict")
    # An OPEN run is handed off only where every item left open is a limit of
    # the sign-off command itself ('tool:' rows of signoff/pending), and the
    # items are named.
    if verdict == "OPEN":
        held = [(name, item) for name, check in report.get("checks", {}).items()
                for item in check.get("items", []) if item.get("status") not in ("pass", "n/a", "na")]
        others = [name for name, item in held if not str(item.get("pending", "")).startswith("tool:")]
        if others or not held:
            fail(f"collect {level}: the sign-off run {signoff} says OPEN, with {others[0] if others else 'nothing'}"
                 f" open that is no limit of the sign-off command")
        for name, item in held:
            print(f"note: collect {level}: {name}/{item.get('name')} open: {item['pending']}")
    elif verdict != "PASS":
        fail(f"collect {level}: the sign-off run {signoff} says {verdict}")

    # The run must have judged this layout and, at the top, these tile views.
    pairs = signed_inputs(report, level, build, rf"final/{level}\.(def|gds)$")
    if tile_build is not None:
        pairs += signed_inputs(report, "hmt_tile", tile_build,
                               r"(views/hmt_tile(\.lef|_(SS|TT|FF)\.lib)|final/hmt_tile\.gds)$")
    if len(pairs) < 2:
        fail(f"collect {level}: the sign-off report names no layout of {level}")
    for key, value, local in pairs:
        if not local.is_file():
            fail(f"collect {level}: no {local}")
        if digest(local) != value:
            fail(f"collect {level}: {local} is not the {key} that {signoff} signed off")
    print(f"collect {level}: {signoff} says {verdict} on {len(pairs)} files of this build")


def collect(args):
    out = pathlib.Path(args.out)
    levels = {
        "hmt_tile": (pathlib.Path(args.tile_build), pathlib.Path(args.tile_signoff), None),
        "hmt_top": (pathlib.Path(args.top_build), pathlib.Path(args.top_signoff), pathlib.Path(args.tile_build)),
    }
    for level, (build, signoff, tile_build) in levels.items():
        check_run(level, build, signoff, tile_build)

    for level, (build, signoff, tile_build) in levels.items():
        copies = [(build / "final" / f"{level}.gds", out / f"{level}.gds"),
                  (build / "views" / f"{level}.lef", out / f"{level}.lef")]
        for corner in CORNERS:
            copies.append((build / "views" / f"{level}_{corner}.lib", out / f"{level}_{corner}.lib"))
            copies.append((signoff / "parasitics" / f"{corner}.spef", out / f"{level}_{corner}.spef"))
        for source, target in copies:
            if not source.is_file():
                fail(f"collect {level}: no {source}")
            shutil.copyfile(source, target)


# ============================================================================
# Bumps
# ============================================================================

def def_pads(path):
    """Centres of the M9 bump pads in a DEF: {(net, x, y)} in um.

    A pad is drawn as upright M9 strips of the pad's height side by side; the
    straps between pad columns run the core's height.
    """
    units = None
    die_height = None
    net = None
    strips = {}
    in_special = False
    number = r"(-?\d+|\*)"
    segment = re.compile(rf"\bM9 \d+ \+ SHAPE STRIPE \( {number} {number} \) \( {number} {number} \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die_height = values[3] - values[1]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = segment.search(line)
                if match:
                    x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
                    if x0 == x1 and abs(y1 - y0) < die_height / 2:
                        strips.setdefault((net, min(y0, y1), max(y0, y1)), []).append(x0)
    if units is None or die_height is None:
        fail(f"bumps: {path} has no UNITS or DIEAREA")

    pads = set()
    for (net, low, high), xs in strips.items():
        xs = sorted(xs)
        group = [xs[0]]
        for x in xs[1:] + [None]:
            if x is not None and x - group[-1] < high - low:
                group.append(x)
                continue
            pads.add((net, round((group[0] + group[-1]) / 2 / units, 3), round((low + high) / 2 / units, 3)))
            if x is not None:
                group = [x]
    return pads


def flow_bumps(path):
    """The bump list that the power grid script writes: i j x y net."""
    bumps = set()
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            fail(f"bumps: unparsed line in {path}: {line}")
        bumps.add((fields[4], round(float(fields[2]), 3), round(float(fields[3]), 3)))
    return bumps


def bumps(args):
    drawn = def_pads(args.def_file)
    listed = flow_bumps(args.flow_list)
    for bump in sorted(drawn - listed)[:10]:
        print(f"FAIL bumps: pad {bump[0]} at {bump[1]:.3f}, {bump[2]:.3f} um is drawn in the DEF and not listed")
    for bump in sorted(listed - drawn)[:10]:
        print(f"FAIL bumps: bump {bump[0]} at {bump[1]:.3f}, {bump[2]:.3f} um is listed and has no pad in the DEF")
    if drawn != listed or not drawn:
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("net,x_um,y_um\n")
        for net, x, y in sorted(drawn, key=lambda bump: (bump[1], bump[2])):
            stream.write(f"{net},{x:.3f},{y:.3f}\n")
    counts = {net: sum(1 for bump in drawn if bump[0] == net) for net in sorted({bump[0] for bump in drawn})}
    print("bumps: " + ", ".join(f"{count} {net}" for net, count in counts.items())
          + f" pads in the final DEF, as the power grid script lists them")


# ============================================================================
# Manifest
# ============================================================================

def corner_text(path):
    text = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if voltage and temperature:
        return f" ({float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C)"
    return ""


def describe(path, directory):
    name = path.name
    level = "the top" if name.startswith("hmt_top") else "the tile"
    patterns = [
        (r"hmt_top\.gds", "GDS of the top, top cell hmt_top, with the tile's layout merged into cell hmt_tile"),
        (r"hmt_tile\.gds", "GDS of the tile, top cell hmt_tile"),
        (r"hmt_\w+\.lef", f"LEF abstract of {level}, pins and obstructions, read with the kit's technology LEF"),
        (r"hmt_\w+_(SS|TT|FF)\.lib", f"Liberty timing model of {level} at {{corner}}{{conditions}}"),
        (r"hmt_\w+_pg\.v", f"netlist of {level} with supply connections and every cell, taps, fillers and decaps too"),
        (r"hmt_\w+\.v", f"netlist of {level} for timing, without the cells that have no signal pin"),
        (r"hmt_\w+_(SS|TT|FF)\.spef",
         f"parasitics of {level} for {{corner}}, sign-off's extraction (one rule set, the same for every corner)"),
        (r"hmt_\w+_(func|shift)_(SS|TT|FF)\.sdc",
         f"constraints of {level} in {{mode}} mode at {{corner}}, port delays resolved for that corner"),
        (r"hmt_top_bumps\.csv", "bump sites of the top: supply net and pad centre in um from the die origin"),
        (r"readback\.txt", "the views read back: worst slack, annotation, pins and cell counts"),
        (r"power_ir\.txt", "power and drop reports of the own sign-off scripts"),
        (r"power_ir\.rst", "the peak-workload power and IR drop report (reStructuredText)"),
        (r"integration\.rst", "the integration notes (reStructuredText)"),
    ]
    for pattern, text in patterns:
        if re.fullmatch(pattern, name):
            corner = re.search(r"_(SS|TT|FF)\.", name)
            mode = re.search(r"_(func|shift)_", name)
            return text.format(corner=corner.group(1) if corner else "",
                               mode=mode.group(1) if mode else "",
                               conditions=corner_text(path) if name.endswith(".lib") else "")
    return None


def manifest(args):
    directory = pathlib.Path(args.dir)
    target = directory / "MANIFEST.txt"
    rows = []
    unknown = []
    for path in sorted(directory.iterdir()):
        if path == target:
            continue
        if path.is_dir():
            size = sum(inner.stat().st_size for inner in path.rglob("*") if inner.is_file())
            rows.append((f"{path.name}/", size, "working files: session logs and results, and the sessions' "
                                               "copies of the kit's sequential Liberty"))
            continue
        text = describe(path, directory)
        if text is None:
            unknown.append(path.name)
            continue
        rows.append((path.name, path.stat().st_size, text))
    if unknown:
        fail("manifest: no description for " + ", ".join(unknown))
    width = max(len(name) for name, _, _ in rows)
    lines = [f"{'file':<{width}}  {'bytes':>11}  what it is"]
    lines += [f"{name:<{width}}  {size:>11}  {text}" for name, size, text in rows]
    target.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {target}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("collect")
    command.add_argument("--out", required=True)
    command.add_argument("--tile-build", required=True)
    command.add_argument("--tile-signoff", required=True)
    command.add_argument("--top-build", required=True)
    command.add_argument("--top-signoff", required=True)
    command.set_defaults(run=collect)

    command = commands.add_parser("bumps")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--flow-list", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=bumps)

    command = commands.add_parser("manifest")
    command.add_argument("--dir", required=True)
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
