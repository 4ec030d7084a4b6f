"""Names the internal nets of the synthesized netlist in the order of the netlist's cells.

Usage: canonical_nets.py RAW_NETLIST NETLIST

Yosys writes the same cells, in the same order and with the same connections, from run to run, but it numbers
the internal nets (the '\\PATH._N' names of 'rename -enumerate' and the '_N_' names of write_verilog) in an
order that changes between runs, and placement follows the names. Each such net is named here by the order in
which the cells' connections first use it: '\\PATH._nK' (K counted within its PATH) and '_nK_', and their
declarations follow the other declarations in that order. Ports, registers and every other public name keep
their names. The script stops on a netlist of other than one module, on a line of the cell section that is
neither a cell's first or last line nor one connection, on a renamed net that is declared but that no cell
uses, and on a new name that the netlist already has.
"""
import re
import sys

ESCAPED = re.compile(r"\\(\S+)\._(\d+) ")
PLAIN = re.compile(r"(?<![\w\\$.])_(\d+)_(?![\w$])")
WIRE = re.compile(r"^  wire (?:\[\d+:\d+\] )?(\\\S+ |[A-Za-z_]\w*);$")
CELL = re.compile(r"^  [A-Za-z_]\w* \\?\S+ +\($")
CONNECTION = re.compile(r"^    \.\w+\(.*\),?$")
DECLARATION = re.compile(r"^  (wire|input|output|inout) ")


def main(raw_path, out_path):
    lines = open(raw_path).read().split("\n")
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        sys.exit("canonical_nets: expected one module in " + raw_path)
    first_cell = next(i for i, line in enumerate(lines) if CELL.match(line))
    original = set()
    for line in lines:
        original.update(re.findall(r"\\\S+ |(?<![\w\\$.])_n\d+_(?![\w$])", line))

    names = {}  # old name -> new name
    counts = {}

    def escaped(match):
        old = match.group(0)
        if old not in names:
            prefix = match.group(1)
            names[old] = "\\%s._n%d " % (prefix, counts.setdefault(prefix, 0))
            counts[prefix] += 1
        return names[old]

    def plain(match):
        old = match.group(0)
        if old not in names:
            names[old] = "_n%d_" % counts.setdefault("", 0)
            counts[""] += 1
        return names[old]

    # Connections of the cells, in the netlist's order: only the part in parentheses names nets, since a
    # cell's first line holds its own name.
    body = []
    for number, line in enumerate(lines[first_cell:], first_cell + 1):
        if CONNECTION.match(line):
            head, _, rest = line.partition("(")
            line = head + "(" + PLAIN.sub(plain, ESCAPED.sub(escaped, rest))
        elif not (CELL.match(line) or line in ("  );", "endmodule", "")):
            sys.exit("canonical_nets: line %d of the cell section is not understood: %s" % (number, line[:80]))
        body.append(line)

    clashes = original & set(names.values())
    if clashes:
        sys.exit("canonical_nets: the netlist already has nets named " + ", ".join(sorted(clashes)[:5]))

    # Declarations: those of the renamed nets move, in the new order, after the others.
    kept = []
    moved = []
    for line in lines[:first_cell]:
        match = WIRE.match(line)
        if match and (ESCAPED.fullmatch(match.group(1)) or PLAIN.fullmatch(match.group(1))):
            if match.group(1) not in names:
                sys.exit("canonical_nets: net %s is declared but no cell uses it" % match.group(1).strip())
            moved.append((names[match.group(1)], line.replace(match.group(1), names[match.group(1)])))
            continue
        kept.append(line)
    if len(moved) != len(names):
        sys.exit("canonical_nets: %d nets renamed but %d declared" % (len(names), len(moved)))

    def order(entry):
        prefix, _, number = entry[0].rpartition("_n")
        return prefix, int(number.strip(" _"))

    moved.sort(key=order)
    last = max(i for i, line in enumerate(kept) if DECLARATION.match(line))
    result = kept[: last + 1] + [line for _, line in moved] + kept[last + 1 :] + body
    with open(out_path, "w") as out:
        out.write("\n".join(result))
    print("canonical_nets: %d nets renamed in %d paths" % (len(names), len(counts)))


if __name__ == "__main__":
    main(*sys.argv[1:])
