#!/usr/bin/env python3
"""Write power views of the SRAM macros for IR analysis.

Each view is the kit's Liberty file with every internal_power and
leakage_power group removed and the cell leakage set to 0.  Sign-off adds
the specification's fixed power for each macro, which is then the only
SRAM power that the analysis sees.  The kit's files are read at run time
and nothing of them is kept in the repository.
"""

import argparse
import json
import os
import re
import sys

REMOVED_GROUPS = ("internal_power", "leakage_power")


def kit_library(name):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("error: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", name + ".lib")


def skip_string(text, at):
    end = at + 1
    while end < len(text):
        if text[end] == "\\":
            end += 2
            continue
        if text[end] == '"':
            return end + 1
        end += 1
    raise ValueError("string not closed at offset %d" % at)


def group_end(text, brace):
    """Offset just past the brace that closes the one at offset brace."""
    depth = 0
    at = brace
    while at < len(text):
        char = text[at]
        if char == '"':
            at = skip_string(text, at)
            continue
        if text.startswith("/*", at):
            close = text.find("*/", at + 2)
            if close < 0:
                raise ValueError("comment not closed at offset %d" % at)
            at = close + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise ValueError("group not closed at offset %d" % brace)


def strip_power(text, groups=REMOVED_GROUPS):
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(groups), re.M)
    pieces = []
    removed = 0
    at = 0
    while True:
        found = pattern.search(text, at)
        if not found:
            break
        end = group_end(text, found.end() - 1)
        newline = text.find("\n", end)
        if newline >= 0 and not text[end:newline].strip():
            end = newline + 1
        pieces.append(text[at:found.start()])
        at = end
        removed += 1
    pieces.append(text[at:])
    stripped = "".join(pieces)
    stripped, zeroed = re.subn(r"(\bcell_leakage_power\s*:\s*)[-+0-9.eE]+", r"\g<1>0", stripped)
    return stripped, removed, zeroed


def check_view(text, name):
    for group in REMOVED_GROUPS:
        if re.search(r"\b%s\s*\(" % group, text):
            raise ValueError("%s: a %s group is left" % (name, group))
    for value in re.findall(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)", text):
        if float(value) != 0.0:
            raise ValueError("%s: cell leakage %s is left" % (name, value))
    if text.count("{") != text.count("}"):
        raise ValueError("%s: braces do not balance" % name)
    if not re.search(r"\bcell\s*\(\s*%s\s*\)" % re.escape(name), text):
        raise ValueError("%s: the cell is missing" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir", help="folder for the views, such as build/views")
    parser.add_argument("macros", nargs="*", help="macro names; default: design.json's macros")
    args = parser.parse_args()

    macros = args.macros
    if not macros:
        with open("design.json") as handle:
            macros = json.load(handle)["macros"]
    if not macros:
        sys.exit("error: no macros named")

    os.makedirs(args.out_dir, exist_ok=True)
    for name in macros:
        source = kit_library(name)
        try:
            with open(source) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit("error: %s" % error)
        try:
            view, removed, zeroed = strip_power(text)
            if removed == 0:
                raise ValueError("%s: no power group found, so this is not the expected view" % name)
            check_view(view, name)
        except ValueError as error:
            sys.exit("error: %s" % error)
        target = os.path.join(args.out_dir, name + ".lib")
        note = ("/* Power view of %s, written by flow/sram_power_views.py from %s:\n"
                "   internal and leakage power removed for IR analysis. */\n" % (name, source))
        with open(target + ".tmp", "w") as handle:
            handle.write(note + view)
        os.replace(target + ".tmp", target)
        print("%s: %d power groups removed, %d leakage values zeroed -> %s" % (name, removed, zeroed, target))


if __name__ == "__main__":
    main()
