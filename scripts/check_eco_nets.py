#!/usr/bin/env python3
# ======================================================================
# check_eco_nets.py
# ECO layout against its base, net by net
# ======================================================================

import argparse
import collections
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the layout before the ECO")
parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
parser.add_argument("--nets", required=True, help="nets that the ECO rerouted, one a line")
parser.add_argument("--report", help="file for the full listing")
arguments = parser.parse_args()

# ======================================================================
# DEF reading
# ======================================================================

STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TRACKS", "GCELLGRID"}
NAMED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
UNNAMED_SECTIONS = {"BLOCKAGES"}
WIRE_SECTIONS = {"SPECIALNETS", "NETS"}
CONNECTION = re.compile(r"\( ([^()]*?) \)")


class DefError(Exception):
    pass


# Nets keep a digest of the whole record instead of its text, so that two
# routed databases fit in memory. The connections and the segment count
# are kept for the listing.
def summarize_wire(text):
    digest = hashlib.blake2b(text.encode(), digest_size=16).digest()
    head = text.split(" + ", 1)[0]
    segments = text.count(" NEW ") + text.count(" + ROUTED ") + text.count(" + FIXED ") + text.count(" + COVER ")
    return digest, head, segments


def read_def(path):
    layout = {"ROWS": {}}
    section = None
    declared = 0
    record = []
    statement = []
    finished = False

    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"

            # records inside a section
            if section:
                stripped = line.strip()
                if not record and stripped == "END " + section:
                    found = len(layout[section])
                    if found != declared:
                        raise DefError(f"{where}: {section} declares {declared} records, {found} read")
                    section = None
                    continue
                if not record and not stripped.startswith("- "):
                    if stripped:
                        raise DefError(f"{where}: unparsed text in {section}: {stripped[:60]}")
                    continue
                record.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(" ".join(record).split())
                record = []
                if section in UNNAMED_SECTIONS:
                    layout[section].append(text)
                    continue
                name = text.split(" ", 2)[1]
                if name in layout[section]:
                    raise DefError(f"{where}: {section} holds {name} twice")
                layout[section][name] = summarize_wire(text) if section in WIRE_SECTIONS else text
                continue

            # statements and section openings
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if finished:
                raise DefError(f"{where}: text after END DESIGN")
            statement += words
            if not statement[-1].endswith(";") and statement[0] != "END":
                continue
            tokens = statement
            keyword = tokens[0]
            text = " ".join(tokens)
            statement = []

            if keyword == "END":
                if text != "END DESIGN":
                    raise DefError(f"{where}: {text} outside its section")
                finished = True
            elif keyword in NAMED_SECTIONS or keyword in UNNAMED_SECTIONS:
                if keyword in layout:
                    raise DefError(f"{where}: second {keyword} section")
                section = keyword
                declared = int(tokens[1])
                layout[section] = [] if section in UNNAMED_SECTIONS else {}
            elif keyword == "ROW":
                if tokens[1] in layout["ROWS"]:
                    raise DefError(f"{where}: row {tokens[1]} twice")
                layout["ROWS"][tokens[1]] = text
            elif keyword in STATEMENTS:
                layout.setdefault(keyword, []).append(text)
            else:
                raise DefError(f"{where}: unparsed section or statement {keyword}")

    if section:
        raise DefError(f"{path}: ends inside {section}")
    if not finished:
        raise DefError(f"{path}: no END DESIGN")
    if "NETS" not in layout:
        raise DefError(f"{path}: no NETS section")
    return layout


# ======================================================================
# Comparison
# ======================================================================

def compare_named(base, eco):
    changed = sorted(name for name in base.keys() & eco.keys() if base[name] != eco[name])
    only_base = sorted(base.keys() - eco.keys())
    only_eco = sorted(eco.keys() - base.keys())
    return changed, only_base, only_eco


def compare_listed(base, eco):
    base_count = collections.Counter(base)
    eco_count = collections.Counter(eco)
    return sorted((base_count - eco_count).elements()), sorted((eco_count - base_count).elements())


def describe_net(name, base, eco):
    if name not in eco:
        return f"net {name}: only in the base"
    if name not in base:
        return f"net {name}: only in the ECO"
    _, base_head, base_segments = base[name]
    _, eco_head, eco_segments = eco[name]
    base_connections = CONNECTION.findall(base_head)
    eco_connections = CONNECTION.findall(eco_head)
    words = [f"net {name}: connections {len(base_connections)} -> {len(eco_connections)}"]
    removed = sorted(set(base_connections) - set(eco_connections))
    added = sorted(set(eco_connections) - set(base_connections))
    if removed:
        words.append("removed " + ", ".join(removed))
    if added:
        words.append("added " + ", ".join(added))
    words.append(f"segments {base_segments} -> {eco_segments}")
    return ", ".join(words)


failures = collections.defaultdict(list)
details = []

try:
    with open(arguments.nets, encoding="utf-8") as stream:
        listed = {line.strip() for line in stream if line.strip()}
    base = read_def(arguments.base)
    eco = read_def(arguments.eco)
except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
    print(f"FAIL eco nets: {error}")
    sys.exit(1)

if not listed:
    failures["nets"].append(f"{arguments.nets} lists no net")

# routed nets
changed, only_base, only_eco = compare_named(base["NETS"], eco["NETS"])
changed_nets = sorted(set(changed) | set(only_base) | set(only_eco))
for name in changed_nets:
    details.append(describe_net(name, base["NETS"], eco["NETS"]))
    if name not in listed:
        failures["nets"].append(f"net {name} differs but the ECO does not list it")
for name in sorted(listed - set(changed_nets)):
    if name in base["NETS"] or name in eco["NETS"]:
        failures["nets"].append(f"listed net {name} did not change")
    else:
        failures["nets"].append(f"listed net {name} is in neither DEF")

# named sections and rows
section_counts = {}
for section in ("SPECIALNETS", "COMPONENTS", "PINS", "ROWS", "VIAS", "NONDEFAULTRULES"):
    if section not in base and section not in eco:
        section_counts[section] = 0
        continue
    if section not in base or section not in eco:
        failures[section].append(f"{section} section in only one DEF")
        section_counts[section] = max(len(base.get(section, ())), len(eco.get(section, ())))
        continue
    changed, only_base, only_eco = compare_named(base[section], eco[section])
    section_counts[section] = len(changed) + len(only_base) + len(only_eco)
    for name in changed:
        if section in WIRE_SECTIONS:
            failures[section].append(f"{section} {name} differs")
        else:
            failures[section].append(f"{section} {name} differs: base '{base[section][name]}', ECO '{eco[section][name]}'")
    for name in only_base:
        failures[section].append(f"{section} {name} only in the base")
    for name in only_eco:
        failures[section].append(f"{section} {name} only in the ECO")

# blockages and single statements
for section in sorted(UNNAMED_SECTIONS | STATEMENTS):
    only_base, only_eco = compare_listed(base.get(section, []), eco.get(section, []))
    for text in only_base:
        failures[section].append(f"{section} only in the base: {text[:120]}")
    for text in only_eco:
        failures[section].append(f"{section} only in the ECO: {text[:120]}")

# ======================================================================
# Result
# ======================================================================

table = [
    f"base  {arguments.base}",
    f"ECO   {arguments.eco}",
    f"nets compared          {len(base['NETS'].keys() | eco['NETS'].keys()):>8}",
    f"nets changed           {len(changed_nets):>8}",
    f"special nets changed   {section_counts['SPECIALNETS']:>8}",
    f"components changed     {section_counts['COMPONENTS']:>8}",
    f"pins changed           {section_counts['PINS']:>8}",
]

if failures:
    verdict = []
else:
    verdict = [f"PASS eco nets: changed nets are exactly the {len(listed)} listed ({', '.join(sorted(listed))}), nothing else differs"]

# Standard output shows at most 20 lines of each kind, the report holds all.
shown = []
everything = []
for kind, messages in failures.items():
    everything += [f"FAIL eco nets: {message}" for message in messages]
    shown += [f"FAIL eco nets: {message}" for message in messages[:20]]
    if len(messages) > 20:
        shown.append(f"FAIL eco nets: {len(messages) - 20} more {kind} differences")

print("\n".join(table + details + shown + verdict))
if arguments.report:
    with open(arguments.report, "w", encoding="utf-8") as stream:
        stream.write("\n".join(table + details + everything + verdict) + "\n")

sys.exit(1 if failures else 0)
