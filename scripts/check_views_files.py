#!/usr/bin/env python3
# ======================================================================
# check_views_files.py
# Views against their manifest, the proof and sign-off
# ======================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--routed", required=True, help="netlist that the flow wrote and the proof copied")
parser.add_argument("--proof", required=True, help="folder of the routed equivalence run")
parser.add_argument("--signoff", required=True, help="sign-off configuration of the block")
arguments = parser.parse_args()

failures = []
items = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    items.append(name)
    if not ok:
        failures.append(name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def short(digest):
    return digest[:12]


# ---------------------------------------------------------------- manifest
manifest = {}
manifest_file = os.path.join(arguments.views, "MANIFEST")
try:
    with open(manifest_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                manifest[fields[0]] = fields[2]
except OSError as error:
    verdict("manifest", False, f"{manifest_file} can't be read ({error.strerror})")

if manifest:
    changed = []
    for name, digest in sorted(manifest.items()):
        path = os.path.join(arguments.views, name)
        if not os.path.exists(path) or sha256(path) != digest:
            changed.append(name)
    verdict("manifest", not changed,
            f"{len(manifest)} views, {'changed or missing: ' + ', '.join(changed) if changed else 'each matches its sha256'}")
elif not failures:
    verdict("manifest", False, f"{manifest_file} lists no view")

design = None
for name in manifest:
    if name.endswith(".v"):
        design = name[:-2]
if design is None:
    print("FAIL netlist: the manifest names no netlist")
    print("FAIL gds: the manifest names no GDS")
    sys.exit(1)

# ---------------------------------------------------------------- netlist
# The view netlist is the flow's routed netlist, and the proof ran on that
# netlist with the scan_out port taken off (the reference ties it low).
netlist_digest = manifest[design + ".v"]
routed_digest = sha256(arguments.routed) if os.path.exists(arguments.routed) else "missing"
verdict("netlist", netlist_digest == routed_digest,
        f"{design}.v {short(netlist_digest)}, {arguments.routed} {short(routed_digest)}"
        + ("" if netlist_digest == routed_digest else ", not the routed netlist"))


def netlist_parts(path):
    """Port list and declarations of the top module, and the digest of the body."""
    header = []
    digest = hashlib.sha256()
    with open(path) as handle:
        line = handle.readline()
        while line.strip():
            header.append(line)
            line = handle.readline()
        for block in iter(lambda: handle.read(1 << 20), ""):
            digest.update(block.encode())
    match = re.match(r"\s*module\s+\S+\s*\(([^)]*)\);(.*)", "".join(header), re.S)
    if not match:
        raise ValueError(f"{path} opens with no module header")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = [tuple(line.split()) for line in match.group(2).strip().splitlines()]
    return ports, declarations, digest.hexdigest()


report_file = os.path.join(arguments.proof, "report.json")
proved_file = os.path.join(arguments.proof, "in", "netlist.v")
try:
    with open(report_file) as handle:
        report = json.load(handle)
    candidate = [entry for entry in report.get("designs", []) if entry.get("role") != "golden"]
    inputs = candidate[0]["inputs"] if candidate else []
    proved = report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0
    fresh = os.path.getmtime(report_file) >= os.path.getmtime(proved_file)
    verdict("proof", proved and fresh and "in/netlist.v" in inputs,
            f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, on {', '.join(inputs) or 'nothing'}"
            + ("" if fresh else ", older than its netlist"))

    view_ports, view_declarations, view_body = netlist_parts(os.path.join(arguments.views, design + ".v"))
    proved_ports, proved_declarations, proved_body = netlist_parts(proved_file)
    expected_ports = [port for port in view_ports if port != "scan_out"]
    expected_declarations = [("wire",) + fields[1:] if fields[-1] == "scan_out;" else fields
                             for fields in view_declarations]
    same = (proved_ports == expected_ports and proved_declarations == expected_declarations
            and proved_body == view_body)
    verdict("proved netlist", same,
            f"{proved_file} is {design}.v less the scan_out port"
            if same else f"{design}.v less the scan_out port is not the one proved in {proved_file}")
except (OSError, ValueError, KeyError, IndexError) as error:
    verdict("proof", False, f"{report_file} or {proved_file} can't be read ({error})")

# ---------------------------------------------------------------- layout
# The GDS is the file that sign-off's DRC and LVS read.
try:
    with open(arguments.signoff, "rb") as handle:
        signed_gds = tomllib.load(handle)["files"]["gds"]
    gds_digest = manifest.get(design + ".gds", "missing")
    signed_digest = sha256(signed_gds) if os.path.exists(signed_gds) else "missing"
    verdict("gds", gds_digest == signed_digest,
            f"{design}.gds {short(gds_digest)}, {signed_gds} of {arguments.signoff} {short(signed_digest)}")
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    verdict("gds", False, f"{arguments.signoff} names no GDS ({error})")

if failures:
    print(f"view files check: {len(failures)} of {len(items)} items failed in {arguments.views}")
    sys.exit(1)
print(f"view files check: all {len(items)} items passed in {arguments.views}")
