# Nets that an extraction gives in more than one piece
#
# usage: python3 flow/spef_pieces.py [--list] SPEF OUTPUT
#
# Each net's nodes (its pins under *CONN, and its own nodes under *CAP and *RES) are joined by its resistors, and a
# net whose nodes do not all lie on one joined piece is in pieces: timing then sees some of its loads with no path
# from the driver. The names of such nets go to OUTPUT, one a line, and the script fails if there is any. With
# --list, they are only listed for the ECO stage to route again, and the script fails only when it cannot judge: a
# missing file, a line that it cannot parse, a net without *END, or a file with no net.
# Run rc4's detailed route left net5172 so: the router joined one of its wire paths to the driver's only by
# coordinates, and the extraction (the flow's and sign-off's) read its driver apart from its eight loads.
import sys


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def net_pieces(name, nodes, edges):
    parent = {node: node for node in nodes}
    for a, b in edges:
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        ra, rb = find(parent, a), find(parent, b)
        if ra != rb:
            parent[ra] = rb
    return len({find(parent, node) for node in parent})


def main(argv):
    listing = "--list" in argv
    args = [a for a in argv if a != "--list"]
    if len(args) != 2:
        fail("usage: spef_pieces.py [--list] SPEF OUTPUT")
    spef, output = args
    try:
        lines = open(spef)
    except OSError as error:
        fail(f"cannot read {spef}: {error}")
    names = {}
    nets = 0
    split = []
    section = None
    net = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        fields = line.split()
        head = fields[0]
        if head == "*NAME_MAP":
            section = "map"
            continue
        if head == "*D_NET":
            if net is not None:
                fail(f"line {number}: *D_NET before the *END of {net[0]}")
            if len(fields) < 3:
                fail(f"line {number}: cannot parse '{line}'")
            net = (fields[1], set(), [])
            section = None
            continue
        if head == "*END":
            if net is None:
                fail(f"line {number}: *END outside a net")
            key, nodes, edges = net
            name = names.get(key, key)
            nets += 1
            pieces = net_pieces(name, nodes, edges)
            if pieces > 1:
                split.append((name, pieces))
            net = None
            continue
        if head in ("*CONN", "*CAP", "*RES"):
            if net is None:
                fail(f"line {number}: {head} outside a net")
            section = head
            continue
        if section == "map":
            if head.startswith("*") and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
                continue
            section = None
        if net is None:
            continue
        key, nodes, edges = net
        own = key + ":"
        if section == "*CONN":
            if head not in ("*I", "*P") or len(fields) < 3:
                fail(f"line {number}: cannot parse '{line}'")
            nodes.add(fields[1])
        elif section == "*CAP":
            if len(fields) == 3:
                nodes.add(fields[1])
            elif len(fields) == 4:
                for node in fields[1:3]:
                    if node.startswith(own) or node in nodes:
                        nodes.add(node)
            else:
                fail(f"line {number}: cannot parse '{line}'")
        elif section == "*RES":
            if len(fields) != 4:
                fail(f"line {number}: cannot parse '{line}'")
            edges.append((fields[1], fields[2]))
        else:
            fail(f"line {number}: cannot parse '{line}'")
    if net is not None:
        fail(f"net {net[0]} has no *END")
    if nets == 0:
        fail(f"{spef} has no net")
    with open(output, "w") as out:
        for name, pieces in split:
            out.write(name + "\n")
    for name, pieces in split:
        print(f"{'net' if listing else 'FAIL net'} {name}: {pieces} pieces")
    if split and not listing:
        fail(f"nets in pieces: {len(split)} of {nets}")
    print(f"nets in pieces: {len(split)} of {nets}")


if __name__ == "__main__":
    main(sys.argv[1:])
