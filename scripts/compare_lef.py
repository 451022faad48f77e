#!/usr/bin/env python3
"""Compares the footprint, pins, supply pins and obstructions of two abstract LEF views of one macro."""

import argparse
import sys
import traceback
from collections import Counter
from decimal import Decimal, InvalidOperation

BLOCK_WORDS = {"PIN", "PORT", "OBS", "END"}
HEADER_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"}
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number")
    if not value.is_finite():
        raise LefError(f"{where}: '{word}' is not a number")
    return value


def text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    if shape is None:
        return "none"
    kind, values = shape
    return kind + " " + " ".join(text(value) for value in values)


# Macro lines
def find_macro(lines, path):
    name = start = end = None
    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        # PROPERTYDEFINITIONS lines also begin with MACRO, but end with ';'
        if len(words) == 2 and words[0] == "MACRO":
            if name is not None:
                raise LefError(f"{path}:{index + 1}: second MACRO {words[1]}, expected exactly one")
            name, start = words[1], index
        elif name is not None and end is None and words == ["END", name]:
            end = index
    if name is None:
        raise LefError(f"{path}: no MACRO")
    if end is None:
        raise LefError(f"{path}: MACRO {name} has no END {name}")
    return name, list(enumerate(lines[start + 1:end], start + 2))


def statements(numbered_lines, path):
    pending, first_line = [], 0
    for line_number, line in numbered_lines:
        segments = line.split("#", 1)[0].split(";")
        for index, segment in enumerate(segments):
            words = segment.split()
            if words and not pending:
                first_line = line_number
            pending += words
            if index < len(segments) - 1:
                if not pending:
                    raise LefError(f"{path}:{line_number}: empty statement")
                yield first_line, pending
                pending = []
        if pending and pending[0] in BLOCK_WORDS:
            yield first_line, pending
            pending = []
    if pending:
        raise LefError(f"{path}:{first_line}: statement without ';': {' '.join(pending)}")


# Layers and shapes
def add_geometry(words, layer, shapes, where):
    kind = words[0]
    if kind == "LAYER":
        if len(words) != 2:
            raise LefError(f"{where}: LAYER with options is not understood: {' '.join(words)}")
        shapes.setdefault(words[1], [])
        return words[1]
    if kind not in ("RECT", "POLYGON"):
        raise LefError(f"{where}: not understood: {' '.join(words)}")
    if layer is None:
        raise LefError(f"{where}: {kind} before any LAYER")
    values = [number(word, where) for word in words[1:]]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"{where}: RECT needs 4 numbers: {' '.join(words)}")
        x1, y1, x2, y2 = values
        values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(values) < 6 or len(values) % 2:
        raise LefError(f"{where}: POLYGON needs 3 or more points: {' '.join(words)}")
    shapes[layer].append((kind, tuple(values)))
    return layer


def parse(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")

    name, macro_lines = find_macro(lines, path)
    macro = {"name": name, "header": {}, "sites": [], "pins": {}, "obs": {}}
    pin = layer = None
    in_port = in_obs = False
    for line_number, words in statements(macro_lines, path):
        where = f"{path}:{line_number}"
        key = words[0]

        # Pin port
        if in_port:
            if words == ["END"]:
                in_port, layer = False, None
            else:
                layer = add_geometry(words, layer, pin["shapes"], where)

        # Pin
        elif pin is not None:
            if key in ("DIRECTION", "USE") and len(words) >= 2:
                pin[key] = " ".join(words[1:])
            elif words == ["PORT"]:
                in_port = True
                pin["ports"] += 1
            elif words == ["END", pin["name"]]:
                pin = None
            else:
                raise LefError(f"{where}: not understood in PIN {pin['name']}: {' '.join(words)}")

        # Obstructions
        elif in_obs:
            if words == ["END"]:
                in_obs, layer = False, None
            else:
                layer = add_geometry(words, layer, macro["obs"], where)

        # Macro header
        elif key in HEADER_WORDS and len(words) >= 2:
            if key in macro["header"]:
                raise LefError(f"{where}: second {key}")
            if key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE must read 'SIZE w BY h'")
                macro["header"][key] = f"{text(number(words[1], where))} x {text(number(words[3], where))}"
            elif key == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"{where}: ORIGIN must read 'ORIGIN x y'")
                macro["header"][key] = f"{text(number(words[1], where))} {text(number(words[2], where))}"
            elif key == "SYMMETRY":
                macro["header"][key] = " ".join(sorted(words[1:]))
            else:
                macro["header"][key] = " ".join(words[1:])
        elif key == "SITE" and len(words) >= 2:
            macro["sites"].append(" ".join(words[1:]))
        elif key == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: second PIN {words[1]}")
            pin = {"name": words[1], "DIRECTION": None, "USE": None, "ports": 0, "shapes": {}}
            macro["pins"][words[1]] = pin
        elif words == ["OBS"]:
            in_obs = True
        else:
            raise LefError(f"{where}: not understood in MACRO: {' '.join(words)}")

    if pin is not None or in_obs:
        raise LefError(f"{path}: MACRO ends inside a PIN or OBS block")
    if "SIZE" not in macro["header"]:
        raise LefError(f"{path}: MACRO has no SIZE")
    return macro


# Comparison
def layer_differences(reference, candidate):
    """Returns the first differing layer and a text with its first shape on each side and the count of the rest."""
    found = []
    for layer in sorted(set(reference) | set(candidate)):
        reference_count = Counter(reference.get(layer, []))
        candidate_count = Counter(candidate.get(layer, []))
        only_reference = sorted((reference_count - candidate_count).elements())
        only_candidate = sorted((candidate_count - reference_count).elements())
        if only_reference or only_candidate:
            found.append((layer, only_reference, only_candidate))
    if not found:
        return None
    layer, only_reference, only_candidate = found[0]
    total = sum(len(ref) + len(cand) for _, ref, cand in found)
    shown = min(1, len(only_reference)) + min(1, len(only_candidate))
    return layer, (f"reference {shape_text(only_reference[0] if only_reference else None)}, "
                   f"candidate {shape_text(only_candidate[0] if only_candidate else None)}, "
                   f"{total - shown} more differing shapes")


def pin_difference(reference, candidate):
    difference = layer_differences(reference["shapes"], candidate["shapes"])
    if difference is not None:
        return f"{difference[0]}: {difference[1]}"
    if reference["ports"] != candidate["ports"]:
        return f"{reference['ports']} ports in reference, {candidate['ports']} in candidate"
    return None


def shape_count(shapes):
    return sum(len(items) for items in shapes.values())


def compare(reference, candidate, obstructions=True):
    results = []

    def report(item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        results.append(passed)

    def pair(ref, cand):
        return f"reference {ref or 'absent'}, candidate {cand or 'absent'}"

    # Footprint
    report("macro", reference["name"] == candidate["name"],
           reference["name"] if reference["name"] == candidate["name"] else pair(reference["name"], candidate["name"]))
    for key in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
        ref, cand = reference["header"].get(key), candidate["header"].get(key)
        report(key.lower(), ref == cand, (ref or "absent in both") if ref == cand else pair(ref, cand))
    ref, cand = " ".join(sorted(reference["sites"])), " ".join(sorted(candidate["sites"]))
    report("site", ref == cand, (ref or "absent in both") if ref == cand else pair(ref, cand))

    # Pin names
    ref_pins, cand_pins = reference["pins"], candidate["pins"]
    only_reference = sorted(set(ref_pins) - set(cand_pins))
    only_candidate = sorted(set(cand_pins) - set(ref_pins))
    if only_reference or only_candidate:
        sides = [f"{len(names)} only in {side} ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})"
                 for side, names in (("reference", only_reference), ("candidate", only_candidate)) if names]
        report("pin names", False, ", ".join(sides))
    else:
        report("pin names", True, f"{len(ref_pins)} pins in both")
    common = sorted(set(ref_pins) & set(cand_pins))

    # Direction and use
    for key in ("DIRECTION", "USE"):
        differing = [name for name in common if ref_pins[name][key] != cand_pins[name][key]]
        for name in differing:
            report(f"pin {key.lower()}", False, f"{name}: {pair(ref_pins[name][key], cand_pins[name][key])}")
        if not differing:
            report(f"pin {key.lower()}", True, f"{len(common)} pins match")

    # Signal pin shapes
    supply = {name for pins in (ref_pins, cand_pins) for name, pin in pins.items() if pin["USE"] in SUPPLY_USES}
    signal = [name for name in common if name not in supply]
    failed = 0
    for name in signal:
        ref, cand = ref_pins[name], cand_pins[name]
        difference = pin_difference(ref, cand)
        if difference is not None:
            report("pin shapes", False, f"{name} {difference}")
            failed += 1
    if not failed:
        shapes = sum(shape_count(ref_pins[name]["shapes"]) for name in signal)
        report("pin shapes", True, f"{len(signal)} signal pins, {shapes} shapes match")

    # Supply pin shapes
    for name in sorted(supply):
        if name not in common:
            report(f"supply pin {name}", False, "only in " + ("reference" if name in ref_pins else "candidate"))
            continue
        ref, cand = ref_pins[name], cand_pins[name]
        difference = pin_difference(ref, cand)
        if difference is None:
            layers = ", ".join(f"{len(items)} on {layer}" for layer, items in sorted(ref["shapes"].items()))
            report(f"supply pin {name}", True, f"USE {ref['USE']}, shapes match ({layers})")
        else:
            report(f"supply pin {name}", False, difference)

    # Obstructions. A placed design has no routing yet, so its abstract is held to the pins alone.
    if not obstructions:
        print("SKIP obstructions: not compared, pins only")
        reference["obs"], candidate["obs"] = {}, {}
    for layer in sorted(set(reference["obs"]) | set(candidate["obs"])):
        ref, cand = reference["obs"].get(layer, []), candidate["obs"].get(layer, [])
        difference = layer_differences({layer: ref}, {layer: cand})
        report(f"obs {layer}", difference is None, f"shapes match ({len(ref)})" if difference is None else difference[1])

    # Layer sets
    for item, ref_layers, cand_layers in (
            ("pin layers", {layer for pin in ref_pins.values() for layer in pin["shapes"]},
             {layer for pin in cand_pins.values() for layer in pin["shapes"]}),
            ("obs layers", set(reference["obs"]), set(candidate["obs"]))):
        if item == "obs layers" and not obstructions:
            continue
        ref, cand = " ".join(sorted(ref_layers)), " ".join(sorted(cand_layers))
        report(item, ref == cand, (ref or "none in both") if ref == cand else pair(ref, cand))

    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF taken as correct")
    parser.add_argument("--candidate", required=True, help="LEF under test")
    parser.add_argument("--pins-only", action="store_true", help="leave the obstructions out")
    args = parser.parse_args()

    try:
        reference = parse(args.reference)
        candidate = parse(args.candidate)
        passed = compare(reference, candidate, not args.pins_only)
    except LefError as error:
        print(f"LEF COMPARE ERROR: {error}", file=sys.stderr)
        return 2
    print("LEF COMPARE PASS" if passed else "LEF COMPARE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # A crash must not read as a mismatch (exit 1), so it exits 2 like a file error
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("LEF COMPARE ERROR: script failed", file=sys.stderr)
        sys.exit(2)
