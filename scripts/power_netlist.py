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
# With a name map only the map entries that name a D_NET are renamed. Without one, the D_NET name and
# its numbered nodes are.
spef_clashes = {re.sub(r"([^\w\[\]])", r"\\\1", net.strip().lstrip("\\")) for net in clashes}
map_entry = re.compile(r"^(\*\d+) (\S+)$")
node = re.compile(r"(?<!\S)([^\s:*]+):(\d+)(?=\s)")

entries = {}
nets = set()
with open(spef_source) as spef:
    for line in spef:
        match = map_entry.match(line)
        if match and match.group(2) in spef_clashes:
            entries[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET "):
            nets.add(line.split()[1])
renamed_entries = {index for index in entries if index in nets}


def renamed_node(match):
    if match.group(1) in spef_clashes:
        return f"{match.group(1)}_net:{match.group(2)}"
    return match.group(0)


count = 0
with open(spef_source) as spef, open(spef_target, "w") as out:
    for line in spef:
        match = map_entry.match(line)
        if match and match.group(1) in renamed_entries:
            line = f"{match.group(1)} {match.group(2)}_net\n"
            count += 1
        elif not entries and line.startswith("*D_NET ") and line.split()[1] in spef_clashes:
            fields = line.split()
            line = " ".join(["*D_NET", fields[1] + "_net"] + fields[2:]) + "\n"
            count += 1
        elif not entries and line[:1].isdigit():
            line = node.sub(renamed_node, line)
        out.write(line)

print(f"{len(clashes)} nets renamed in the netlist, {count} in the SPEF")
