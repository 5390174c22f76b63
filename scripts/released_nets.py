# Upolu-BRX release 1.1: the nets that the counter ECO released
#
# Lists the nets whose routing in the release 1.1 DEF differs from the
# recovered database's DEF and that the change itself does not name
# (changed_nets.txt of the ECO, and the new eco_* nets), in the form of the
# except list of signoff/upolu_brx_1_1.toml, with the count of rerouted nets
# that the frozen check will see. The ECO releases nets by their wires, so
# a rebuild whose clock tree stage mirrored differently releases others.
#
# The DEF reading repeats that of eco/counters_route.py on purpose: moving
# it into a shared module would change the ECO stage's input content and
# rebuild the release 1.1 database, and importing the stage's script runs
# its step dispatch.
#
# Usage: python3 scripts/released_nets.py START_DEF ECO_DEF CHANGED_NETS
# Exits 1 if a file is missing, a DEF has no NETS section, or a net of the
# start is missing from the ECO's DEF.

import sys


def routes(path):
    """Each net's routing statements, sorted, from a DEF's NETS section."""
    result = {}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"released_nets: FAIL {path} has no NETS section")
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            entry.extend(line.split())
            if not entry or entry[-1] != ";":
                continue
            statements, current = [], None
            for token in entry[2:-1]:
                if token in ("ROUTED", "NEW"):
                    current = []
                    statements.append(current)
                elif token == "+":
                    current = None
                elif current is not None:
                    current.append(token)
            result[entry[1]] = sorted(statements)
            entry = []
        else:
            sys.exit(f"released_nets: FAIL {path} has no END NETS")
    return result


if len(sys.argv) != 4:
    sys.exit("usage: released_nets.py START_DEF ECO_DEF CHANGED_NETS")
start = routes(sys.argv[1])
eco = routes(sys.argv[2])
with open(sys.argv[3]) as file:
    changed = set(file.read().split())
missing = sorted(set(start) - set(eco))
if missing:
    sys.exit(f"released_nets: FAIL {len(missing)} nets of the start are missing, first {missing[0]}")
rerouted = sorted(name for name in eco if eco[name] != start.get(name))
logic = [name for name in rerouted if name in changed or name.startswith("eco_")]
released = [name for name in rerouted if name not in logic]
print(f"released_nets: {len(rerouted)} nets rerouted, {len(logic)} of the change and {len(released)} released")
print(f"released_nets: change nets not rerouted: {len(changed - set(rerouted))}")
line = "   "
for name in released:
    escaped = name.replace("\\", "\\\\")
    item = f' "{escaped}",'
    if len(line) + len(item) > 78:
        print(line)
        line = "   "
    line += item
if line.strip():
    print(line)
