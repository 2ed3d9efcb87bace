#!/usr/bin/env python3
# the abstract with each pin layer's obstruction over the whole block, as write_abstract_lef -bloat_occupied_layers
# writes it
import re
import sys


def main(source, target):
    text = open(source).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        raise SystemExit(f"cover_pins: no SIZE or OBS in {source}")
    pin_layers = set(re.findall(r"^      LAYER (\S+) ;", text[:obstruction.start()], re.M))
    whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"

    layers = re.split(r"^    LAYER (\S+) ;\n", obstruction.group(1), flags=re.M)[1:]
    lines = []
    covered = 0
    for layer, rects in zip(layers[0::2], layers[1::2]):
        if layer in pin_layers and rects.strip() != whole.strip():
            rects = whole + "\n"
            covered += 1
        lines.append(f"    LAYER {layer} ;\n{rects}")
    if not covered:
        raise SystemExit(f"cover_pins: no pin layer of {source} has an opening")
    text = text[:obstruction.start()] + "  OBS\n" + "".join(lines) + "  END\n" + text[obstruction.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"cover_pins: {covered} pin layers covered whole in {target}")


if __name__ == "__main__":
    main(*sys.argv[1:])
