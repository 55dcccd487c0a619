#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist, against the specification's 28%.

Standard cells are counted by their ASAP7 suffix (_L, _R, _SL, _SRAM).
Tap, fill and decap cells are left out, since they switch nothing; macros
are counted apart.  Exit 0 within the limit, 1 above it, 2 when the netlist
can't be read.
"""

import argparse
import collections
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam",
    "defparam", "specify", "endspecify", "function", "endfunction", "initial",
    "always", "generate", "endgenerate", "genvar", "integer", "logic", "timescale",
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class NetlistError(Exception):
    pass


def tokens(text):
    """Identifiers, escaped names and punctuation, without comments or attributes."""
    at = 0
    size = len(text)
    while at < size:
        char = text[at]
        if char.isspace():
            at += 1
        elif text.startswith("//", at):
            end = text.find("\n", at)
            at = size if end < 0 else end
        elif text.startswith("/*", at):
            end = text.find("*/", at + 2)
            if end < 0:
                raise NetlistError("comment not closed")
            at = end + 2
        elif text.startswith("(*", at) and not text.startswith("(*)", at):
            end = text.find("*)", at + 2)
            if end < 0:
                raise NetlistError("attribute not closed")
            at = end + 2
        elif char == "\\":
            end = at
            while end < size and not text[end].isspace():
                end += 1
            yield text[at:end]
            at = end
        elif char == '"':
            end = text.find('"', at + 1)
            if end < 0:
                raise NetlistError("string not closed")
            yield text[at:end + 1]
            at = end + 1
        elif char == "`":
            end = text.find("\n", at)
            at = size if end < 0 else end
        else:
            found = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|[0-9][0-9_]*('[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|.").match(text, at)
            yield found.group(0)
            at = found.end()


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError("statement without ';' before endmodule: %s" % " ".join(statement[:6]))
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: %s" % " ".join(statement[:6]))


def read_modules(text):
    """{module: Counter of instantiated cell or module names}."""
    modules = {}
    current = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule":
            if current is None:
                raise NetlistError("endmodule without module")
            current = None
            continue
        if head == "module":
            if current is not None:
                raise NetlistError("module %s inside module %s" % (statement[1], current))
            current = statement[1]
            modules[current] = collections.Counter()
            continue
        if current is None:
            raise NetlistError("statement outside a module: %s" % " ".join(statement[:6]))
        if head in KEYWORDS or head.startswith("`"):
            continue
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", head):
            raise NetlistError("unparsed statement in %s: %s" % (current, " ".join(statement[:6])))
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, token in enumerate(rest[1:], 1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
            raise NetlistError("unparsed instance in %s: %s" % (current, " ".join(statement[:6])))
        modules[current][head] += 1
    if current is not None:
        raise NetlistError("module %s has no endmodule" % current)
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    path = []

    def visit(name, times):
        if name in path:
            raise NetlistError("module %s instantiates itself" % name)
        path.append(name)
        for cell, number in modules[name].items():
            if cell in modules:
                visit(cell, times * number)
            else:
                counts[cell] += times * number
        path.pop()

    visit(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; default: the one that nothing instantiates")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="a macro cell name (repeatable)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = read_modules(handle.read())
        if not modules:
            raise NetlistError("no module")
        top = args.top
        if top is None:
            used = {cell for counter in modules.values() for cell in counter}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError("name the top: candidates %s" % ", ".join(tops))
            top = tops[0]
        if top not in modules:
            raise NetlistError("no module %s" % top)
        counts = flatten(modules, top)
    except (OSError, NetlistError) as error:
        print("vt_share: FAIL, can't read %s: %s" % (args.netlist, error))
        return 2

    by_vt = collections.Counter()
    macros = 0
    physical = 0
    unknown = collections.Counter()
    for cell, number in counts.items():
        suffix = SUFFIX.search(cell)
        if PHYSICAL.match(cell):
            physical += number
        elif suffix:
            by_vt[suffix.group(1)] += number
        elif cell in args.macro or cell.startswith(("fakeram", "fakeregfile")):
            macros += number
        else:
            unknown[cell] += number
    if unknown:
        names = ", ".join("%s (%d)" % item for item in unknown.most_common(5))
        print("vt_share: FAIL, cells of no known kind: %s" % names)
        return 2
    total = sum(by_vt.values())
    if total == 0:
        print("vt_share: FAIL, no standard cell in %s" % args.netlist)
        return 2

    share = 100.0 * by_vt["SL"] / total
    print("cells %d (LVT %d, RVT %d, SLVT %d, SRAM %d), macros %d, physical cells left out %d"
          % (total, by_vt["L"], by_vt["R"], by_vt["SL"], by_vt["SRAM"], macros, physical))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("vt_share: %s, SLVT %.2f%% of cells, limit %.1f%%" % (verdict, share, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
