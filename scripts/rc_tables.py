"""Readers of the tables that the correlation scripts write. Every reader stops
with a message and exit code 2 on a missing column, a short or unparsed row or
an empty table, which a figure out of bound (exit code 1) never gives."""

import csv
import glob
import hashlib
import json
import math
import os
import re
import sys


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def _rows(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path}: empty")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            rows.append((number, dict(zip(header, row))))
    if not rows:
        fail(f"{path}: no rows")
    return header, rows


def _number(path, number, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{number}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{number}: '{text}' is not a finite number")
    return value


def read_lengths(path):
    """Global-route length by layer and the estimated capacitance of each net."""
    header, rows = _rows(path, ["net", "type", "pins", "estimate_ff"])
    layers = [column[:-3] for column in header if column.endswith("_um")]
    if not layers:
        fail(f"{path}: no layer columns")
    nets = {}
    for number, row in rows:
        nets[row["net"]] = {
            "type": row["type"],
            "length": {layer: _number(path, number, row[layer + "_um"]) for layer in layers},
            "estimate_ff": _number(path, number, row["estimate_ff"]),
        }
    return layers, nets


def read_segments(path):
    """Extracted capacitance and wire resistance by net and layer, and the via
    count and resistance of each cut layer."""
    _, rows = _rows(path, ["net", "type", "layer", "length_um", "count", "res_ohm", "cap_ff"])
    nets = {}
    vias = {}
    for number, row in rows:
        net = nets.setdefault(row["net"], {"type": row["type"], "cap_ff": 0.0, "wire_res_ohm": 0.0,
                                           "layer_cap_ff": {}, "layer_res_ohm": {},
                                           "layer_length_um": {}})
        layer = row["layer"]
        length = _number(path, number, row["length_um"])
        res = _number(path, number, row["res_ohm"])
        cap = _number(path, number, row["cap_ff"])
        net["cap_ff"] += cap
        net["layer_cap_ff"][layer] = net["layer_cap_ff"].get(layer, 0.0) + cap
        if length > 0:
            net["wire_res_ohm"] += res
            net["layer_res_ohm"][layer] = net["layer_res_ohm"].get(layer, 0.0) + res
            net["layer_length_um"][layer] = net["layer_length_um"].get(layer, 0.0) + length
        else:
            count, total = vias.get(layer, (0, 0.0))
            vias[layer] = (count + int(_number(path, number, row["count"])), total + res)
    return nets, vias


SET_LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$")
SET_WIRE_RC = re.compile(r"^\s*set_wire_rc\s+-(signal|clock)\s+(.*)$")
OPTION = re.compile(r"-(resistance|capacitance)\s+(\S+)")


def read_platform_rc(path):
    """set_layer_rc and set_wire_rc values of a Tcl file: layers, vias, wires.
    Any other command but a comment is an error, as the values could then not be
    known without running it."""
    layers, vias, wires = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        layer_match = SET_LAYER_RC.match(line)
        wire_match = SET_WIRE_RC.match(line)
        if not layer_match and not wire_match:
            fail(f"{path}:{number}: not a set_layer_rc or set_wire_rc line")
        options = dict(OPTION.findall(line))
        values = {key: _number(path, number, text) for key, text in options.items()}
        if layer_match:
            kind, name, _ = layer_match.groups()
            if kind == "layer":
                if set(values) != {"resistance", "capacitance"}:
                    fail(f"{path}:{number}: a layer needs -resistance and -capacitance")
                layers[name] = (values["resistance"], values["capacitance"])
            else:
                if "resistance" not in values:
                    fail(f"{path}:{number}: a via needs -resistance")
                vias[name] = values["resistance"]
        else:
            kind = wire_match.group(1)
            if set(values) != {"resistance", "capacitance"}:
                fail(f"{path}:{number}: set_wire_rc needs -resistance and -capacitance")
            wires[kind] = (values["resistance"], values["capacitance"])
    if not layers:
        fail(f"{path}: no set_layer_rc -layer line")
    return layers, vias, wires


def read_slacks(path):
    """Slack in ps by check, scene and endpoint."""
    _, rows = _rows(path, ["check", "scene", "endpoint", "slack_ps"])
    slacks = {}
    for number, row in rows:
        key = (row["check"], row["scene"])
        slacks.setdefault(key, {})[row["endpoint"]] = _number(path, number, row["slack_ps"])
    return slacks


def read_startpoints(path):
    """The startpoint of each endpoint's worst path by check, where the table
    names startpoints; else an empty table."""
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\n").split("\t")
    if "startpoint" not in header:
        return {}
    _, rows = _rows(path, ["check", "endpoint", "slack_ps", "startpoint"])
    worst = {}
    for number, row in rows:
        key = (row["check"], row["endpoint"])
        slack = _number(path, number, row["slack_ps"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["startpoint"])
    return {key: startpoint for key, (_, startpoint) in worst.items()}


def worst_by_endpoint(slacks, check):
    """The least slack of each endpoint over the scenes of one check."""
    worst = {}
    for (kind, _), table in slacks.items():
        if kind != check:
            continue
        for endpoint, slack in table.items():
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return worst


def read_signoff_run(folder, layout):
    """Slack in ps by check, mode and corner, and endpoint, from the per-endpoint
    tables of a sign-off run, which must have timed this layout (a DEF)."""
    try:
        inputs = json.load(open(os.path.join(folder, "report.json")))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{folder}: no inputs in its report.json ({error})")
    with open(layout, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    timed = [name for name in inputs if name.endswith(".def")]
    if not timed:
        # A layout outside the project's root is not among the inputs; the
        # run's own export script names it.
        try:
            script = open(os.path.join(folder, "layout", "export.tcl")).read()
        except OSError as error:
            fail(f"{folder}: no layout among its inputs and no layout/export.tcl ({error.strerror})")
        named = re.findall(r'^set ::so::def "([^"]+)"$', script, re.MULTILINE)
        if len(named) != 1 or os.path.realpath(named[0]) != os.path.realpath(layout):
            fail(f"{folder} did not time {layout} (its layout: {', '.join(named) or 'none'})")
        if os.path.getmtime(layout) > os.path.getmtime(os.path.join(folder, "report.json")):
            fail(f"{layout} was written after {folder} timed it")
    elif [inputs[name] for name in timed] != [digest]:
        fail(f"{folder} did not time {layout} (its layout: {', '.join(timed) or 'none'})")

    paths = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not paths:
        fail(f"{folder}: no timing tables")
    slacks = {}
    for path in paths:
        scene = "/".join(path.split(os.sep)[-3:-1])
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}:{number}: not a slack row of 7 fields")
                check = "setup" if fields[1] == "max" else "hold"
                value = _number(path, number, fields[4]) * 1000.0
                table = slacks.setdefault((check, scene), {})
                table[fields[5]] = min(value, table.get(fields[5], value))
        if not any(key[1] == scene for key in slacks):
            fail(f"{path}: no slack rows")
    return slacks
