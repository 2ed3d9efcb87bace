#!/usr/bin/env python3
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CONSTANT_ONE = {"1'b1", "1'h1"}
SUPPLIES = {"VDD", "VSS"}


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot parse {text[position:position + 40]!r}")
        if match.lastgroup != "space":
            yield match.group(), line
        line += match.group().count("\n")
        position = match.end()


def statements(text):
    statement = []
    for token, line in tokens(text):
        if not statement and token == "endmodule":
            yield [("endmodule", line)]
            continue
        statement.append((token, line))
        if token == ";":
            yield statement
            statement = []
    if statement:
        raise ParseError(f"line {statement[0][1]}: statement without ';'")


def connections(words, line):
    # .PIN(expression), ... between the outer parentheses
    if words[0] != "(" or words[-1] != ")":
        raise ParseError(f"line {line}: cannot parse the pin list")
    pins = {}
    body = words[1:-1]
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise ParseError(f"line {line}: cannot parse connection near {' '.join(body[index:index + 4])!r}")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if end >= len(body):
                raise ParseError(f"line {line}: unbalanced parentheses on pin {pin}")
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = "".join(body[index + 3:end])
        index = end + 1
        if index < len(body):
            if body[index] != ",":
                raise ParseError(f"line {line}: cannot parse connection after pin {pin}")
            index += 1
    return pins


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read: {error}")

    modules = 0
    cells = []
    aliases = {}
    for statement in statements(text):
        words = [token for token, _ in statement]
        line = statement[0][1]
        keyword = words[0]
        if keyword == "module":
            modules += 1
        elif keyword in DECLARATIONS or keyword == "endmodule":
            pass
        elif keyword == "assign":
            if "=" not in words:
                raise ParseError(f"line {line}: cannot parse assign")
            split = words.index("=")
            aliases["".join(words[1:split])] = "".join(words[split + 1:-1])
        elif len(words) >= 5 and words[-1] == ";" and words[2] == "(":
            cells.append((keyword, words[1], connections(words[2:-1], line)))
        else:
            raise ParseError(f"line {line}: cannot parse statement {' '.join(words[:6])!r}")
    if modules != 1:
        raise ParseError(f"{modules} modules, expected one flat module")
    return cells, aliases


def share(path):
    cells, aliases = read_netlist(path)

    # drivers of clock nets: buffers and inverters pass a clock on, gates drive a gated one
    drivers = dict((net, ("assign", source)) for net, source in aliases.items())
    tied_high = set()
    for cell, name, pins in cells:
        if set(pins) - SUPPLIES == {"A", "Y"}:
            drivers[pins["Y"]] = ("buffer", pins["A"])
        elif cell.startswith("ICG"):
            if "GCLK" not in pins or "ENA" not in pins:
                raise ParseError(f"clock gate {name} lacks a GCLK or ENA connection")
            drivers[pins["GCLK"]] = ("gate", pins["ENA"])
        elif cell.startswith("TIEHI") and "H" in pins:
            tied_high.add(pins["H"])

    flops = 0
    gated = 0
    ungated = Counter()
    for cell, name, pins in cells:
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins:
            raise ParseError(f"flop {name} ({cell}) has no CLK connection")
        flops += 1
        net = pins["CLK"]
        for _ in range(64):
            kind, source = drivers.get(net, ("root", None))
            if kind == "gate" and source not in CONSTANT_ONE and source not in tied_high:
                gated += 1
                break
            if kind in ("root", "gate"):
                ungated[net if kind == "root" else f"{net} (gate enable tied high)"] += 1
                break
            net = source
        else:
            raise ParseError(f"clock of flop {name} does not reach a root within 64 cells")
    if not flops:
        raise ParseError("no flops found")
    return flops, gated, ungated


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: gated_share.py NETLIST.v [LIMIT_PERCENT]")
        return 2
    path = arguments[0]
    limit = float(arguments[1]) if len(arguments) == 2 else 90.0
    try:
        flops, gated, ungated = share(path)
    except ParseError as error:
        print(f"FAIL {path}: {error}")
        return 1
    percent = 100.0 * gated / flops
    verdict = "PASS" if percent >= limit else "FAIL"
    print(f"{verdict} {path}: {gated} of {flops} flops behind clock gates, {percent:.1f}% (limit {limit:.0f}%)")
    for net, count in ungated.most_common(5):
        print(f"     ungated on {net}: {count}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
