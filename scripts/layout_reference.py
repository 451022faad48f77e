#!/usr/bin/env python3
"""Writes a text reference of released layouts (DEF) and abstracts (LEF), or compares rebuilt files with it."""

import argparse
import hashlib
import os
import re
import sys
import traceback
from collections import Counter

MACRO_MASTER = "fakeregfile_128x64"
SECTION_LINE_LIMIT = 3000
DETAIL_LINES = 10
NAME_PATTERN = re.compile(r"[A-Za-z0-9_.-]+")

DEF_HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                    "GCELLGRID"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
DEF_REQUIRED = {"DIEAREA", "ROW", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
PLACEMENT_WORDS = {"FIXED", "PLACED", "COVER"}
WIRING_WORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}
SPECIAL_NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"}
INTEGER = re.compile(r"-?\d+")

LAYOUT_ORDER = ["design", "units", "die", "rows", "tracks", "gcell", "via", "nondefault", "pin", "macro", "blockages",
                "specialnet", "components", "nets", "file"]
ABSTRACT_ORDER = ["units", "macro", "class", "foreign", "origin", "size", "symmetry", "site", "supply", "pin", "obs",
                  "file"]


class InputError(Exception):
    pass


def natural_key(text):
    parts = re.split(r"(-?\d+)", text)
    return [int(part) if index % 2 else part for index, part in enumerate(parts)], text


def item_key(item):
    words = item.split()
    abstract = words[0] == "abstract"
    order = ABSTRACT_ORDER if abstract else LAYOUT_ORDER
    first = words[1] if abstract and len(words) > 1 else words[0]
    rank = order.index(first) if first in order else len(order)
    return abstract, rank, natural_key(item)


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def read_body(path):
    """Returns the text after the first line, which names the writing tool and its version, and its sha256."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    end = data.find(b"\n")
    if not data.startswith(b"#") or end < 0:
        raise InputError(f"{path}: line 1 is not the comment that names the writing tool")
    body = memoryview(data)[end + 1:]
    try:
        text = str(body, "ascii")
    except UnicodeDecodeError as error:
        raise InputError(f"{path}: not ASCII text ({error.reason} at byte {error.start + end + 1})")
    return text, hashlib.sha256(body).hexdigest()


class Place:
    """File and line of a statement, counted only when an error names it."""

    def __init__(self, path, text, position):
        self.path, self.text, self.position = path, text, position

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.position) + 2}"


def points_text(tokens, where):
    """'( x y )' groups, checked to hold integers."""
    if len(tokens) % 4 or not tokens:
        raise InputError(f"{where}: expected points, read {' '.join(tokens)}")
    for index in range(0, len(tokens), 4):
        group = tokens[index:index + 4]
        if group[0] != "(" or group[3] != ")" or not all(INTEGER.fullmatch(word) for word in group[1:3]):
            raise InputError(f"{where}: expected a point, read {' '.join(group)}")
    return " ".join(tokens)


def option_groups(tokens, where):
    if tokens and tokens[0] != "+":
        raise InputError(f"{where}: expected '+', read {tokens[0]}")
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    if any(not group for group in groups):
        raise InputError(f"{where}: '+' without a keyword")
    return groups


def statements(path, body, text, body_start, section, count):
    pieces = body.split(";")
    if pieces[-1].strip():
        where = Place(path, text, body_start + len(body) - len(pieces[-1]))
        raise InputError(f"{where}: {section} statement without ';'")
    found = []
    position = body_start
    for piece in pieces[:-1]:
        tokens = piece.split()
        where = Place(path, text, position + len(piece) - len(piece.lstrip()))
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"{where}: {section} statement does not begin with '- name'")
        found.append((where, tokens))
        position += len(piece) + 1
    if len(found) != count:
        raise InputError(f"{path}: {section} declares {count} statements and holds {len(found)}")
    return found


# DEF sections
def pin_items(tokens, where, items):
    name = tokens[1]
    properties = {"NET": name, "DIRECTION": "none", "USE": "none"}
    flags = ""
    ports = []
    for group in option_groups(tokens[2:], where):
        key = group[0]
        if key in ("NET", "DIRECTION", "USE") and len(group) == 2:
            properties[key] = group[1]
        elif group == ["SPECIAL"]:
            flags = " SPECIAL"
        elif group == ["PORT"]:
            ports.append({"shapes": [], "place": None})
        elif key == "LAYER" and len(group) == 10:
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["shapes"].append(f"{group[1]} {points_text(group[2:], where)}")
        elif key in PLACEMENT_WORDS and len(group) == 6:
            if not ports:
                ports.append({"shapes": [], "place": None})
            if ports[-1]["place"]:
                raise InputError(f"{where}: pin {name} placed twice in one port")
            ports[-1]["place"] = f"{key} {points_text(group[1:5], where)} {group[5]}"
        else:
            raise InputError(f"{where}: not understood in pin {name}: + {' '.join(group)}")

    if properties["NET"] != name:
        flags += f" NET {properties['NET']}"
    head = f"{properties['DIRECTION']} {properties['USE']}{flags}"
    lines = []
    for index, port in enumerate(ports, 1):
        prefix = f"port {index} " if len(ports) > 1 else ""
        place = port["place"] or "UNPLACED"
        for shape in port["shapes"] or ["no shape"]:
            lines.append(f"{prefix}{head} {place} {shape}")
    items[f"pin {name}"] = lines or [f"{head} UNPLACED no shape"]


def special_net_items(tokens, where, items, digested):
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    connections = " ".join(tokens[2:index]) or "no connection"
    options = []
    wiring = {}

    def add(status, segment):
        if len(segment) < 2:
            raise InputError(f"{where}: empty wiring segment in special net {name}")
        layer = segment[0]
        group = f"{status} {layer}" if status != "ROUTED" else layer
        wiring.setdefault(group, []).append(" ".join(word for word in segment[1:] if word != "+"))

    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{where}: not understood in special net {name}: {' '.join(tokens[index:index + 6])}")
        key = tokens[index + 1]
        index += 2
        if key in WIRING_WORDS:
            status = key
            if key == "SHIELD":
                status = f"SHIELD {tokens[index]}"
                index += 1
            segment = []
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and (index + 1 >= len(tokens) or tokens[index + 1] not in WIRING_OPTIONS):
                    break
                if token == "NEW":
                    add(status, segment)
                    segment = []
                else:
                    segment.append(token)
                index += 1
            add(status, segment)
        elif key in SPECIAL_NET_OPTIONS and index < len(tokens):
            options.append(f"{key} {tokens[index]}")
            index += 1
        else:
            raise InputError(f"{where}: not understood in special net {name}: + {key}")

    items[f"specialnet {name}"] = [" ".join([connections] + options)]
    for group, lines in wiring.items():
        item = f"specialnet {name} {group}"
        layer = re.fullmatch(r"M(\d+)", group.split()[-1])
        # Rails and their via stacks below M4 are many thousand short pieces, kept as a digest only
        rail = bool(layer) and int(layer.group(1)) < 4
        if rail or len(lines) > SECTION_LINE_LIMIT:
            items[item] = [f"{len(lines)} lines, sha256 {digest(lines)}"]
            if not rail:
                digested.add(item)
        else:
            items[item] = lines


def parse_def(path):
    text, file_digest = read_body(path)
    items = {}
    digested = set()
    seen = set()
    rows = []
    tracks = []
    gcells = []
    section = None
    ended = False

    for match in re.finditer(r"^\S.*$", text, re.M):
        line = match.group(0).rstrip()
        words = line.split()
        where = Place(path, text, match.start())

        if ended:
            raise InputError(f"{where}: text after END DESIGN")

        # Section body
        if section:
            name, count, start, body_start = section
            if words != ["END", name]:
                raise InputError(f"{where}: line at column 1 inside {name}: {line}")
            body = text[body_start:match.start()]
            whole = text[start:match.end()]
            section_items(path, name, count, body, whole, text, body_start, items, digested)
            section = None
            continue

        key = words[0]
        if key in DEF_SECTIONS:
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise InputError(f"{where}: section header must read '{key} count ;'")
            if key in seen:
                raise InputError(f"{where}: second {key} section")
            seen.add(key)
            section = (key, int(words[1]), match.start(), match.end() + 1)
        elif words == ["END", "DESIGN"]:
            ended = True
        elif key in DEF_HEADER_WORDS:
            if words[-1] != ";":
                raise InputError(f"{where}: {key} statement must end on its own line with ';'")
            statement = " ".join(words[:-1])
            seen.add(key)
            if key == "ROW":
                rows.append(statement)
            elif key == "TRACKS":
                tracks.append(statement)
            elif key == "GCELLGRID":
                gcells.append(statement)
            elif key == "DIEAREA":
                items["die"] = [points_text(words[1:-1], where)]
            elif key == "UNITS":
                items["units"] = [" ".join(words[1:-1])]
            elif key == "DESIGN":
                items["design"] = [" ".join(words[1:-1])]
        else:
            raise InputError(f"{where}: not understood: {line}")

    if section:
        raise InputError(f"{path}: {section[0]} has no END {section[0]}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    missing = DEF_REQUIRED - seen
    if missing:
        raise InputError(f"{path}: no {', '.join(sorted(missing))}")

    items["rows"] = [f"count {len(rows)}", f"first {rows[0]}", f"last {rows[-1]}", f"sha256 {digest(rows)}"]
    if tracks:
        items["tracks"] = tracks
    if gcells:
        items["gcell grid"] = gcells
    items.setdefault("blockages", ["none"])
    items["file sha256"] = [file_digest]
    return items, digested


def section_items(path, name, count, body, whole, text, body_start, items, digested):
    if name in ("COMPONENTS", "NETS"):
        found = body.count(";")
        if found != count:
            raise InputError(f"{path}: {name} declares {count} statements and holds {found}")
        items[f"{name.lower()} sha256"] = [f"{count} statements, sha256 "
                                           f"{hashlib.sha256(whole.encode()).hexdigest()}"]
        if name == "COMPONENTS":
            macro_items(path, body, text, body_start, items)
        return

    for where, tokens in statements(path, body, text, body_start, name, count):
        if name == "PINS":
            pin_items(tokens, where, items)
        elif name == "SPECIALNETS":
            special_net_items(tokens, where, items, digested)
        elif name == "BLOCKAGES":
            items.setdefault("blockages", []).append(" ".join(tokens[1:]))
        elif name == "VIAS":
            items[f"via {tokens[1]}"] = [" ".join(tokens[2:]) or "no definition"]
        elif name == "NONDEFAULTRULES":
            items[f"nondefault rule {tokens[1]}"] = [" ".join(tokens[2:]) or "no definition"]
    if name == "BLOCKAGES" and not count:
        items["blockages"] = ["none"]


def macro_items(path, body, text, body_start, items):
    pattern = re.compile(r"^[ \t]*-\s+(\S+)\s+" + re.escape(MACRO_MASTER) + r"\s([^;]*);", re.M)
    for match in pattern.finditer(body):
        where = Place(path, text, body_start + match.start())
        name = match.group(1)
        place = "UNPLACED"
        for group in option_groups(match.group(2).split(), where):
            if group[0] in PLACEMENT_WORDS:
                if len(group) != 6:
                    raise InputError(f"{where}: placement of {name} not understood: {' '.join(group)}")
                place = f"{group[0]} {points_text(group[1:5], where)} {group[5]}"
        items[f"macro {name}"] = [f"{MACRO_MASTER} {place}"]


# LEF abstract
def lef_statements(text, path):
    for number, line in enumerate(text.splitlines(), 2):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        elif words[0] not in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"):
            raise InputError(f"{where}: statement without ';' on its line: {line.strip()}")
        if not words:
            raise InputError(f"{where}: empty statement")
        yield where, words


def parse_lef(path):
    text, file_digest = read_body(path)
    items = {}
    macro = None
    inside = False
    block = None
    pin = layer = None
    pins = {}
    obs = {}
    ended = False

    for where, words in lef_statements(text, path):
        key = words[0]
        if ended:
            raise InputError(f"{where}: text after END LIBRARY")

        # Blocks outside the macro
        if block in ("UNITS", "PROPERTYDEFINITIONS"):
            if words == ["END", block]:
                block = None
            elif block == "UNITS":
                items["abstract units"] = items.get("abstract units", []) + [" ".join(words)]
            continue

        # Macro
        if not inside:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words in (["UNITS"], ["PROPERTYDEFINITIONS"]):
                block = key
            elif key == "MACRO" and len(words) == 2:
                if "abstract macro" in items:
                    raise InputError(f"{where}: second MACRO, expected exactly one")
                macro = words[1]
                inside = True
                items["abstract macro"] = [macro]
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise InputError(f"{where}: not understood: {' '.join(words)}")
            continue

        # Pin port and obstruction shapes
        if block in ("PORT", "OBS"):
            if words == ["END"]:
                block = "PIN" if block == "PORT" else None
                layer = None
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
                if block == "OBS":
                    obs.setdefault(layer, [])
            elif key in ("RECT", "POLYGON") and layer and block == "OBS":
                obs[layer].append(" ".join(words))
            elif key in ("RECT", "POLYGON") and layer:
                pins[pin]["shapes"].append(f"{layer} {' '.join(words)}")
            else:
                raise InputError(f"{where}: not understood in {block}: {' '.join(words)}")
            continue

        # Pin
        if block == "PIN":
            if key in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pins[pin][key] = words[1]
            elif words == ["PORT"]:
                block = "PORT"
                pins[pin]["ports"] += 1
            elif words == ["END", pin]:
                block = pin = None
            else:
                raise InputError(f"{where}: not understood in pin {pin}: {' '.join(words)}")
            continue

        # Macro header
        if key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and len(words) >= 2:
            item = f"abstract {key.lower()}"
            if item in items and key != "SITE":
                raise InputError(f"{where}: second {key}")
            items[item] = items.get(item, []) + [" ".join(words[1:])]
        elif key == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise InputError(f"{where}: second PIN {words[1]}")
            pin = words[1]
            pins[pin] = {"DIRECTION": "none", "USE": "none", "SHAPE": None, "ports": 0, "shapes": []}
            block = "PIN"
        elif words == ["OBS"]:
            block = "OBS"
        elif words == ["END", macro]:
            inside = False
        else:
            raise InputError(f"{where}: not understood in MACRO {macro}: {' '.join(words)}")

    if macro is None:
        raise InputError(f"{path}: no MACRO")
    if inside or block:
        raise InputError(f"{path}: MACRO ends inside a block, or has no END")
    if not ended:
        raise InputError(f"{path}: no END LIBRARY")
    if "abstract size" not in items:
        raise InputError(f"{path}: MACRO has no SIZE")

    items.setdefault("abstract origin", ["none"])
    items.setdefault("abstract class", ["none"])
    supplies = []
    for name, pin in pins.items():
        head = f"{pin['DIRECTION']} {pin['USE']}" + (f" SHAPE {pin['SHAPE']}" if pin["SHAPE"] else "")
        if pin["ports"] > 1:
            head += f" {pin['ports']} ports"
        items[f"abstract pin {name}"] = [f"{head} {shape}" for shape in pin["shapes"]] or [f"{head} no shape"]
        if pin["USE"] in ("POWER", "GROUND"):
            supplies.append(f"{name} {pin['DIRECTION']} {pin['USE']}")
    items["abstract supply pins"] = supplies or ["none"]
    for layer, shapes in obs.items():
        items[f"abstract obs {layer}"] = shapes or ["no shape"]
    items["abstract file sha256"] = [file_digest]
    return items, set()


# Reference text
def named_paths(values, kind):
    found = {}
    for value in values or []:
        name, separator, path = value.partition("=")
        if not separator or not path or not NAME_PATTERN.fullmatch(name):
            raise InputError(f"--{kind} {value}: expected NAME=PATH")
        if name in found:
            raise InputError(f"--{kind} {name} given twice")
        found[name] = path
    return found


def build(layouts, abstracts):
    """Returns {(name, kind): items} and the items written as a digest because of their length."""
    built = {}
    digested = set()
    for kind, paths, parse in (("layout", layouts, parse_def), ("abstract", abstracts, parse_lef)):
        for name, path in paths.items():
            items, long_items = parse(path)
            built[(name, kind)] = items
            digested |= long_items
    return built, digested


def render(built):
    lines = []
    for name, kind in sorted(built, key=lambda key: (natural_key(key[0]), key[1] == "abstract")):
        items = built[(name, kind)]
        for item in sorted(items, key=item_key):
            for value in sorted(items[item], key=natural_key):
                lines.append(f"{name} {item}: {value}")
    return lines


def parse_reference(lines, source):
    """Returns {(name, kind): {item: [values]}} from reference lines."""
    reference = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        head, separator, value = line.partition(": ")
        name, _, item = head.partition(" ")
        if not separator or not item or not value or not NAME_PATTERN.fullmatch(name):
            raise InputError(f"{source}:{number}: not a reference line: {line}")
        kind = "abstract" if item.startswith("abstract ") else "layout"
        reference.setdefault((name, kind), {}).setdefault(item, []).append(value)
    return reference


def write(arguments):
    layouts = named_paths(arguments.layout, "layout")
    abstracts = named_paths(arguments.abstract, "abstract")
    if not layouts and not abstracts:
        raise InputError("no --layout or --abstract given")
    built, digested = build(layouts, abstracts)

    header = [
        "# Released layouts of acc_slice, generated by scripts/layout_reference.py (make released-reference).",
        "# Rewrite it only when a released layout is deliberately changed, because released-reference-check",
        "# compares every rebuild of these layouts with it.",
        "# Layouts:",
    ]
    header += [f"#   {name} {path}" for name, path in sorted(layouts.items(), key=lambda pair: natural_key(pair[0]))]
    if abstracts:
        header.append("# Abstracts:")
        header += [f"#   {name} {path}" for name, path in sorted(abstracts.items(),
                                                               key=lambda pair: natural_key(pair[0]))]
    header += [
        "# DEF lengths are in DEF units, LEF lengths in um. Every sha256 leaves out line 1 of its file, which",
        "# names the writing tool and its version. Special wiring on M1 to M3 (rails and via stacks) is kept as",
        "# a count and a sha256.",
    ]
    if digested:
        header.append(f"# Over {SECTION_LINE_LIMIT} lines, so kept as a count and a sha256: "
                      + ", ".join(sorted(digested, key=natural_key)) + ".")

    lines = render(built)
    directory = os.path.dirname(arguments.out) or "."
    temporary = os.path.join(directory, f".{os.path.basename(arguments.out)}.part")
    try:
        with open(temporary, "w", encoding="ascii") as handle:
            handle.write("\n".join(header + lines) + "\n")
        os.replace(temporary, arguments.out)
    except OSError as error:
        raise InputError(f"cannot write {arguments.out}: {error.strerror}")
    item_count = sum(len(items) for items in built.values())
    print(f"Wrote {arguments.out}: {len(built)} layouts and abstracts, {item_count} items, {len(lines)} lines")
    return 0


def count_text(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def show_difference(only_reference, only_rebuilt):
    reference_shown = min(len(only_reference), max(DETAIL_LINES // 2, DETAIL_LINES - len(only_rebuilt)))
    rebuilt_shown = min(len(only_rebuilt), DETAIL_LINES - reference_shown)
    for value in only_reference[:reference_shown]:
        print(f"    reference  {value}")
    for value in only_rebuilt[:rebuilt_shown]:
        print(f"    rebuilt    {value}")
    rest = len(only_reference) + len(only_rebuilt) - reference_shown - rebuilt_shown
    if rest:
        print(f"    and {count_text(rest, 'more differing line')}")


def compare(arguments):
    layouts = named_paths(arguments.layout, "layout")
    abstracts = named_paths(arguments.abstract, "abstract")
    try:
        with open(arguments.reference, encoding="ascii") as handle:
            reference = parse_reference(handle.read().splitlines(), arguments.reference)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {arguments.reference}: {error}")
    if not reference:
        raise InputError(f"{arguments.reference} holds no reference lines")
    built, _ = build(layouts, abstracts)
    rebuilt = parse_reference(render(built), "rebuilt text")

    total = differing = 0
    for key in sorted(set(reference) | set(rebuilt), key=lambda key: (natural_key(key[0]), key[1] == "abstract")):
        name, kind = key
        if key not in rebuilt:
            total += len(reference[key])
            differing += len(reference[key])
            print(f"FAIL {name} {kind}: in the reference ({count_text(len(reference[key]), 'item')}) but not given")
            continue
        if key not in reference:
            total += len(rebuilt[key])
            differing += len(rebuilt[key])
            print(f"FAIL {name} {kind}: given ({count_text(len(rebuilt[key]), 'item')}) but not in the reference")
            continue

        for item in sorted(set(reference[key]) | set(rebuilt[key]), key=item_key):
            total += 1
            reference_values = Counter(reference[key].get(item, []))
            rebuilt_values = Counter(rebuilt[key].get(item, []))
            if reference_values == rebuilt_values:
                continue
            differing += 1
            only_reference = sorted((reference_values - rebuilt_values).elements(), key=natural_key)
            only_rebuilt = sorted((rebuilt_values - reference_values).elements(), key=natural_key)
            if not rebuilt_values:
                print(f"FAIL {name} {item}: only in the reference")
            elif not reference_values:
                print(f"FAIL {name} {item}: only in the rebuild")
            else:
                print(f"FAIL {name} {item}: {count_text(len(only_reference), 'line')} only in the reference, "
                      f"{len(only_rebuilt)} only in the rebuild")
            show_difference(only_reference, only_rebuilt)

    if differing:
        print(f"FAIL released layouts: {differing} of {total} items differ")
        return 1
    print(f"PASS released layouts: {total} items equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "compare"):
        command_parser = commands.add_parser(command)
        command_parser.add_argument("--layout", action="append", metavar="NAME=DEF",
                                    help="layout DEF under a release name")
        command_parser.add_argument("--abstract", action="append", metavar="NAME=LEF",
                                    help="abstract LEF under a release name")
        if command == "write":
            command_parser.add_argument("--out", required=True, help="reference file to write")
        else:
            command_parser.add_argument("--reference", required=True, help="reference file to compare with")
    arguments = parser.parse_args()

    try:
        return write(arguments) if arguments.command == "write" else compare(arguments)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except Exception:
        # A crash must not read as a difference (exit 1) or a pass
        traceback.print_exc()
        print("ERROR layout reference crashed", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
