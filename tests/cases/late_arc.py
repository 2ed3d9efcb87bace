#!/usr/bin/env python3
# a timing model with the clock-to-output delays of one output made later by a fixed amount
import re
import sys


def main(source, target, port, late_ps):
    text = open(source).read()
    pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not pin:
        raise SystemExit(f"late_arc: no pin {port} in {source}")

    def later(table):
        values = ",".join(f"{float(value) + float(late_ps):.5f}" for value in table.group(2).split(","))
        return f'{table.group(1)}values("{values}")'

    body, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]+"\);\s*)values\("([^"]+)"\)', later, pin.group(0))
    if count != 2:
        raise SystemExit(f"late_arc: {port} has {count} delay tables, expected two")
    with open(target, "w") as handle:
        handle.write(text[:pin.start()] + body + text[pin.end():])
    print(f"late_arc: {port} clock-to-output {late_ps} ps later in {target}")


if __name__ == "__main__":
    main(*sys.argv[1:])
