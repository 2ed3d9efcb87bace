"""Writes a copy of a synthesized netlist in which the present select of slice 5 takes fdi_pl_trdy through an AND2."""
import re
import sys


def main(netlist, output):
    text = open(netlist).read()
    flop = re.search(r"\n\s*DFF\w+\s+\S*g_out_slice\[5\]\.slice_present\S*\s*\((.*?)\);", text, re.S)
    if not flop:
        print(f"mutation: no present flop of slice 5 in {netlist}")
        return 1
    data = re.search(r"\.D\(\s*(.*?)\s*\)", flop.group(1), re.S).group(1)

    # the select gate is the cell whose output is the flop's D net
    gate = None
    for cell in re.finditer(r"\n\s*\w+\s+\S+\s*\((.*?)\);", text, re.S):
        if re.search(rf"\.Y\(\s*{re.escape(data)}\s*\)", cell.group(1)):
            gate = cell
            break
    if not gate:
        print(f"mutation: no cell drives {data}")
        return 1
    body, count = re.subn(r"\((\s*)fdi_pl_trdy(\s*)\)", r"(\1late_select_mutation\2)", gate.group(1))
    if count != 1:
        print(f"mutation: the driver of {data} has {count} pins on fdi_pl_trdy")
        return 1

    start, end = gate.span(1)
    mutated = text[:start] + body + text[end:]
    extra = ("  wire late_select_mutation;\n"
             "  AND2x2_ASAP7_75t_R late_select_mutation_gate (\n"
             "    .A(fdi_pl_trdy),\n    .B(fdi_pl_trdy),\n    .Y(late_select_mutation)\n  );\n")
    last = mutated.rindex("endmodule")
    with open(output, "w") as file:
        file.write(mutated[:last] + extra + mutated[last:])
    print(f"mutation: the driver of {data} takes fdi_pl_trdy through late_select_mutation_gate")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
