# amaranth-dmr antenna check on the GDS

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

LAYER_NAMES = {
    "Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
    "TopMetal1": "tm1", "TopMetal2": "tm2",
    "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4",
    "TopVia1": "tv1", "TopVia2": "tv2",
}

# Hold every net to Ant.b, and count a layer's ratio as 0 once a diffusion
# joins at or below it, instead of waiving the whole net for a diffusion that
# only a higher metal reaches
STRICT_EDIT = "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/"
STRICT_MARKS = [
    "put('has_diode', 0)",
    '{ "d" => diode, var => eval(layer.to_s) }',
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]


def say(text):
    print(f"[antenna] {text}", flush=True)


# Exit with 2, not 1, so that a check that could not run never reads as a
# list of violations
def cannot_run(text):
    say(f"FAIL: {text}")
    sys.exit(2)


def write_strict_deck(deck_dir, path):
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        cannot_run(f"no antenna deck at {kit_deck}")
    command = ["sed", "-e", STRICT_EDIT, "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|", kit_deck]
    with open(path, "w") as out:
        if subprocess.run(command, stdout=out).returncode != 0:
            cannot_run(f"sed could not copy {kit_deck}")

    # Refuse a copy that a changed kit deck left as loose as the original
    with open(path) as deck:
        text = deck.read()
    for mark in STRICT_MARKS + [f"script_dir = '{deck_dir}'"]:
        if mark not in text:
            cannot_run(f"the strict copy lacks \"{mark}\"; {kit_deck} has changed")


def run_deck(deck, gds, top, report, log, threads):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            cannot_run(f"klayout did not start: {error}")
    if status != 0:
        with open(log) as text:
            for line in text.readlines()[-10:]:
                print("    " + line.rstrip())
        cannot_run(f"klayout stopped with status {status}, see {log}")
    say(f"klayout done in {time.time() - start:.1f} s")


def unquote(name):
    return ".".join(part.strip("'") for part in name.split("."))


def rule_limit(description):
    found = re.search(r"[=:] *([0-9.]+?)\.?$", description or "")
    return float(found.group(1)) if found else None


def ratio_tag(category):
    rule, _, layer = category.partition("_")
    short = LAYER_NAMES.get(layer)
    if short is None:
        return None
    if rule in ("Ant.b", "Ant.e"):
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    if rule in ("Ant.d", "Ant.f"):
        return "sum_v1" if short == "v1" else f"sum_v1_{short}"
    return None


def read_report(report):
    if not os.path.isfile(report):
        cannot_run(f"klayout wrote no report at {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        cannot_run(f"{report} does not parse: {error}")
    if root.tag != "report-database":
        cannot_run(f"{report} is no KLayout report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            limits[unquote(name)] = rule_limit(category.findtext("description"))

    items = []
    for item in root.iter("item"):
        category = unquote(item.findtext("category") or "")
        cell = item.findtext("cell") or ""
        points, ratios = [], {}
        for value in item.iter("value"):
            text = value.text or ""
            ratio = re.match(r"\[#?(\w+)\] float: (\S+)$", text)
            if ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            elif not points and re.match(r"(polygon|box|edge-pair|edge|path|text): ", text):
                points = [(float(x), float(y)) for x, y in
                          re.findall(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)", text)]
        if not points:
            cannot_run(f"{report}: an item of {category} carries no shape")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        items.append({"category": category, "cell": cell, "centre": centre, "ratios": ratios})
    return limits, items


# Place items of a lower cell at the first of its placements in the top cell.
# The deck reports a net that lies within an SRAM in the SRAM's own
# coordinates, and the report names only one of its placements.
def place_items(items, gds, top):
    if all(item["cell"] == top for item in items):
        return
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top_index = layout.cell(top).cell_index()
    cache = {}

    def placements(index):
        if index == top_index:
            return [db.DCplxTrans()]
        if index not in cache:
            found = []
            for parent in layout.cell(index).each_parent_inst():
                above = placements(parent.parent_cell_index())
                for local in parent.child_inst().dcell_inst.each_cplx_trans():
                    found += [outer * local for outer in above]
            cache[index] = found
        return cache[index]

    for item in items:
        if item["cell"] == top:
            continue
        cell = layout.cell(item["cell"])
        found = placements(cell.cell_index()) if cell else []
        if not found:
            cannot_run(f"cell {item['cell']} of the report is not placed under {top} in {gds}")
        point = found[0] * db.DPoint(*item["centre"])
        item["centre"] = (point.x, point.y)
        item["where"] = f" in cell {item['cell']}" + (f", 1 of {len(found)} placements" if len(found) > 1 else "")


def main():
    if len(sys.argv) != 4:
        print("usage: antenna_gds.py GDS TOP_CELL WORK_FOLDER", file=sys.stderr)
        sys.exit(2)
    gds, top, work = sys.argv[1:4]
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    threads = os.environ.get("ANTENNA_THREADS", "8")
    if not os.path.isfile(gds):
        cannot_run(f"no GDS at {gds}")
    if not os.environ.get("PDK_ROOT"):
        cannot_run("PDK_ROOT is not set")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

    # Write the strict deck
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    write_strict_deck(deck_dir, deck)
    say(f"strict deck written to {deck}")

    # Run the deck
    if os.path.exists(report):
        os.remove(report)
    say(f"running the deck on {gds}, top {top}, {threads} threads, log in {log}")
    run_deck(deck, gds, top, report, log, threads)

    # Read the report
    limits, items = read_report(report)
    metals = [layer for layer in LAYER_NAMES if "Metal" in layer]
    missing = [f"Ant.b_{layer}" for layer in metals if f"Ant.b_{layer}" not in limits]
    if missing:
        cannot_run(f"{report} lacks the categories {' '.join(missing)}")
    limit = limits["Ant.b_Metal1"]
    say(f"report {report}: {len(limits)} categories, Ant.b limit {'not given' if limit is None else f'{limit:g}'}")
    place_items(items, gds, top)

    # List violations
    counts = {}
    for item in sorted(items, key=lambda item: (item["category"], item["centre"])):
        category = item["category"]
        if not category.startswith("Ant."):
            continue
        counts[category] = counts.get(category, 0) + 1
        x, y = item["centre"]
        line = f"{category} at ({x:.3f}, {y:.3f}) um{item.get('where', '')}"
        ratio = item["ratios"].get(ratio_tag(category))
        if ratio is not None:
            line += f": ratio {ratio:g}"
            if limits.get(category) is not None:
                line += f", limit {limits[category]:g}"
        say(line)

    if counts:
        listed = ", ".join(f"{category} {count}" for category, count in sorted(counts.items()))
        say(f"FAIL: {sum(counts.values())} antenna violations in {os.path.basename(gds)} ({listed})")
        sys.exit(1)
    say(f"PASS: no antenna violation in {os.path.basename(gds)}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
