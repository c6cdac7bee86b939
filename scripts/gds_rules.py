#!/usr/bin/env python3
"""Kit rules that the sign-off DRC leaves out, run on a GDS.

antenna: the kit's antenna deck with the macros' metal and gates counted, in
which a driver or diode protects a gate only from the metal that joins it.
recommended: the kit's recommended rules (TM2.bR and the other decks that
carry them), which the sign-off DRC runs without.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["antenna", "recommended"])
parser.add_argument("gds")
parser.add_argument("--topcell", default="bobbinet")
parser.add_argument("--out", required=True, help="folder for the deck, log and report")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

drc_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)


def cannot_run(message):
    print(f"gds_rules {arguments.check}: could not run: {message}")
    sys.exit(2)


if not Path(arguments.gds).is_file():
    cannot_run(f"no GDS at {arguments.gds}")

# Strict antenna deck
# Written from the kit's deck at run time. Its diode flag is dropped, and each
# layer's area counts as zero once a diode is joined at that layer, so that a
# diode or driver joined only through a higher metal protects nothing below.
if arguments.check == "antenna":
    rule_decks = drc_dir / "rule_decks"
    deck = []
    for line in (rule_decks / "antenna.drc").read_text().splitlines(keepends=True):
        line = line.replace("area(d) > 0.16 ? 1 : 0", "0", 1)
        line = line.replace("{ var =>", '{ "d" => diode, var =>', 1)
        line = line.replace("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1)
        line = re.sub(r"^ *script_dir = .*", f"script_dir = '{rule_decks}'", line)
        deck.append(line)
    deck_file = out / "strict_antenna.drc"
    deck_file.write_text("".join(deck))
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck_file), "-rd", f"input={arguments.gds}",
               "-rd", f"topcell={arguments.topcell}", "-rd", f"report={report}",
               "-rd", f"threads={arguments.threads}"]
else:
    run_dir = out / "recommended"
    command = ["python3", str(drc_dir / "run_drc.py"), f"--path={arguments.gds}",
               f"--topcell={arguments.topcell}", "--table=topmetal2", "--table=mim", "--table=pad",
               "--table=npnsubstratetie", "--no_density", f"--run_dir={run_dir}"]

with open(out / f"{arguments.check}.log", "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

if arguments.check == "recommended":
    reports = sorted((out / "recommended").glob("*.lyrdb"))
    if len(reports) != 1:
        cannot_run(f"expected one report in {out / 'recommended'}, found {len(reports)}")
    report = reports[0]
elif result.returncode != 0:
    cannot_run(f"klayout exit code {result.returncode}, see {out / 'antenna.log'}")
if not report.is_file():
    cannot_run(f"no report {report}")

# Report items
root = ElementTree.parse(report).getroot()
items = root.find("items")
if items is None:
    cannot_run(f"report {report} has no items section")

# Cumulative ratio of each metal step in the antenna deck
ratio_keys = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
layer_order = list(ratio_keys)

found = {}
for item in items:
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if re.match(r"(polygon|edge-pair|box|edge):", value)]
    if not category or not shapes:
        cannot_run(f"unparsed item in {report}: {category!r} {values[:2]}")
    numbers = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    key = (cell, shapes[0])
    layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else ""
    rank = layer_order.index(layer) if layer in layer_order else len(layer_order)
    ratio = numbers.get(ratio_keys.get(layer, ""), max(numbers.values(), default=0.0))
    # A gate over the limit at one metal is listed again at every metal above
    # it, so each is shown at the lowest.
    if key not in found or rank < found[key][0]:
        found[key] = (rank, category, ratio)

for (cell, shape), (rank, category, ratio) in sorted(found.items(), key=lambda entry: -entry[1][2]):
    figure = f" ratio {ratio:.0f}" if arguments.check == "antenna" else ""
    print(f"{category:<18}{figure} in {cell} at {shape}")

name = "gds_antenna_gates" if arguments.check == "antenna" else "gds_recommended_rules"
print(f"{name} {len(found)} {'ok' if not found else 'MISS'}")
sys.exit(1 if found else 0)
