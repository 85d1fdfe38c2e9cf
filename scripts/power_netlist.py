import re
import sys

# Verilator rejects a net that has the name of an instance, and the OpenSTA SPEF reader takes such a
# net's node (name:1) for a pin of the instance and drops it. Clock trees built before their nets were
# named apart from their buffers have such nets. They are renamed in both files, and instance names
# stay as they are.
netlist_source, netlist_target, spef_source, spef_target = sys.argv[1:5]

# NETLIST
text = open(netlist_source).read()
name = r"(\\\S+ |[A-Za-z_][\w$]*)"
declaration = re.compile(r"^(\s*wire\s+(?:\[[^\]]*\]\s*)?)" + name + r"(\s*;)", re.M)
instance = re.compile(r"^\s*[A-Za-z_]\w*\s+" + name + r"\s*\(", re.M)
connection = re.compile(r"\(\s*" + name + r"\s*\)")

clashes = {match.group(2) for match in declaration.finditer(text)} & set(instance.findall(text))


def renamed(net):
    if net not in clashes:
        return net
    if net.startswith("\\"):
        return net.rstrip() + "_net "
    return net + "_net"


text = declaration.sub(lambda match: match.group(1) + renamed(match.group(2)) + match.group(3), text)
text = connection.sub(lambda match: "(" + renamed(match.group(1)) + ")", text)
open(netlist_target, "w").write(text)

# SPEF
# The extraction also holds cells that the netlist leaves out (antenna diodes). Their pins are made
# into wire nodes of their net, because the reader drops a node that it cannot find and with it the
# wires to the loads behind it.

# Names are compared without escapes, which the two SPEF writers set differently.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip().lstrip("\\"))


spef_clashes = {plain(net) for net in clashes}
spef_instances = {plain(cell) for cell in instance.findall(text)}
map_entry = re.compile(r"^(\*\d+) (\S+)$")

names = {}
nets = set()
orphans = {}
with open(spef_source) as spef:
    net = None
    for line in spef:
        match = map_entry.match(line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET "):
            net = line.split()[1]
            nets.add(net)
            owner = net + "_net" if not names and plain(net) in spef_clashes else net
        elif line.startswith("*I ") and net:
            pin = line.split()[1]
            cell = pin.rsplit(":", 1)[0]
            if plain(names.get(cell, cell)) not in spef_instances:
                orphans[pin] = f"{owner}:{800000 + len(orphans)}"
renamed_entries = {index for index in nets if plain(names.get(index, "")) in spef_clashes}


def renamed_node(node):
    if node in orphans:
        return orphans[node]
    if not names and ":" in node:
        net, number = node.rsplit(":", 1)
        if plain(net) in spef_clashes and number.isdigit():
            return f"{net}_net:{number}"
    return node


count = 0
with open(spef_source) as spef, open(spef_target, "w") as out:
    for line in spef:
        match = map_entry.match(line)
        if match and match.group(1) in renamed_entries:
            line = f"{match.group(1)} {match.group(2)}_net\n"
            count += 1
        elif not names and line.startswith("*D_NET ") and plain(line.split()[1]) in spef_clashes:
            fields = line.split()
            line = " ".join(["*D_NET", fields[1] + "_net"] + fields[2:]) + "\n"
            count += 1
        elif line.startswith("*I ") and line.split()[1] in orphans:
            continue
        elif line[:1].isdigit() and (orphans or (clashes and not names)):
            line = " ".join(renamed_node(field) for field in line.split()) + "\n"
        out.write(line)

print(f"{len(clashes)} nets renamed in the netlist, {count} in the SPEF, "
      f"{len(orphans)} pins of cells outside the netlist made into wire nodes")
