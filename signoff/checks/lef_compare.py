#!/usr/bin/env python3
"""Compare a block abstract with a released one: size, pins, layers, rectangles."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile


def fail(message):
    print(f"lef_compare: FAIL, {message}")
    sys.exit(1)


def parse(path):
    """Return (macro, class, size, pins) where pins maps a name to its
    direction, use and sorted (layer, rect) shapes."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path}: expected one MACRO, found {len(macros)}")
    macro = macros[0]
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        fail(f"{path}: MACRO {macro} has no END")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    if not size or not klass:
        fail(f"{path}: MACRO {macro} lacks SIZE or CLASS")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin_text = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_text)
        use = re.search(r"USE\s+(\S+)\s*;", pin_text)
        shapes = []
        layer = None
        for line in pin_text.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                                         "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    fail(f"{path}: pin {name}: unreadable line '{line.strip()}'")
                rect = tuple(round(float(value), 4) for value in words[1:5])
                shapes.append((layer, rect))
            else:
                fail(f"{path}: pin {name}: unparsed line '{line.strip()}'")
        if not shapes:
            fail(f"{path}: pin {name} has no rectangle")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    declared = re.findall(r"^  PIN (\S+)", body, re.M)
    if len(declared) != len(pins):
        fail(f"{path}: {len(declared)} pins declared, {len(pins)} read")
    if not pins:
        fail(f"{path}: no pins")
    return macro, klass.group(1).strip(), (float(size.group(1)), float(size.group(2))), pins


def compare(reference, candidate):
    ref = parse(reference)
    new = parse(candidate)
    faults = []
    for index, label in ((0, "macro name"), (1, "class"), (2, "size")):
        if ref[index] != new[index]:
            faults.append(f"{label} {new[index]} where the release has {ref[index]}")
    ref_pins, new_pins = ref[3], new[3]
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} is not in the release")
    for name in sorted(set(ref_pins) & set(new_pins)):
        ref_dir, ref_use, ref_shapes = ref_pins[name]
        new_dir, new_use, new_shapes = new_pins[name]
        if (ref_dir, ref_use) != (new_dir, new_use):
            faults.append(f"pin {name}: {new_dir} {new_use} where the release has {ref_dir} {ref_use}")
        if ref_shapes != new_shapes:
            faults.append(f"pin {name}: shapes {new_shapes} where the release has {ref_shapes}")
    return ref, faults


def self_test(reference, candidate):
    """A copy of the candidate with one pin moved by a track must fail."""
    text = open(candidate).read()
    match = re.search(r"^  PIN (?!VDD|VSS)(\S+)\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text, re.M | re.S)
    if not match:
        fail("self-test: no signal pin with a rectangle in the candidate")
    x0, x1 = float(match.group(2)), float(match.group(4))
    moved = f"RECT {x0 + 0.144:.3f} {match.group(3)} {x1 + 0.144:.3f} {match.group(5)} ;"
    start, end = match.span()
    rect_start = text.rindex("RECT", start, end)
    broken = text[:rect_start] + moved + text[end:]
    work = tempfile.mkdtemp(prefix="lef_compare_")
    try:
        path = os.path.join(work, "moved.lef")
        open(path, "w").write(broken)
        result = subprocess.run([sys.executable, __file__, "--reference", reference, "--lef", path],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode == 0 or f"pin {match.group(1)}: shapes" not in result.stdout:
            fail(f"self-test: pin {match.group(1)} moved by 0.144 um was not found")
    finally:
        shutil.rmtree(work)
    print(f"lef_compare: self-test PASS, pin {match.group(1)} moved by 0.144 um fails the comparison")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--reference-sha256", help="the released abstract's checksum")
    parser.add_argument("--lef", required=True, help="the abstract to compare")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.reference_sha256:
        digest = hashlib.sha256(open(args.reference, "rb").read()).hexdigest()
        if digest != args.reference_sha256:
            fail(f"{args.reference} has sha256 {digest}, the release's is {args.reference_sha256}")
    if args.self_test:
        self_test(args.reference, args.lef)
        return
    ref, faults = compare(args.reference, args.lef)
    if faults:
        for fault in faults[:20]:
            print(f"lef_compare: {fault}")
        fail(f"{len(faults)} differences from {args.reference}")
    pins = ref[3]
    rects = sum(len(shapes) for _, _, shapes in pins.values())
    print(f"lef_compare: PASS, size {ref[2][0]} x {ref[2][1]} um, {len(pins)} pins, {rects} rectangles "
          f"on {len({layer for _, _, shapes in pins.values() for layer, _ in shapes})} layers as released")


if __name__ == "__main__":
    main()
