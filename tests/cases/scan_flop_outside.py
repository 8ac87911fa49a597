import json
import re
import sys

from netlist_edit import read, write

# Takes one flop out of chip chain 0 on a copy, as a change that ties a new flop's scan inputs
# would leave it: its neighbours are joined, its scan data is its own output, and the chain file
# no longer lists it, so the chains still follow their file.
source, chains_source, target, chains_target = sys.argv[1:5]
text = read(source)
with open(chains_source) as handle:
    record = json.load(handle)


def unescape(name):
    return name.replace("\\", "")


def statement(text, name):
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if unescape(match.group(2)) == name:
            return match
    sys.exit(f"no instance {name}")


def pin(match, name):
    found = re.search(rf"\.{name}\(\s*([^()]*?)\s*\)", match.group(0))
    if found is None:
        sys.exit(f"no pin {name} on {match.group(2)}")
    return found.group(1)


def connect(text, match, name, net):
    edited = re.sub(rf"\.{name}\(\s*[^()]*?\s*\)", lambda _: f".{name}({net} )", match.group(0), count=1)
    return text[:match.start()] + edited + text[match.end():]


chain = next(chain for chain in record["chains"] if chain["index"] == 0)
cells = chain["cells"]
index = next(i for i in range(2, len(cells) - 1)
             if all(cell["kind"] == "flop" for cell in cells[i - 1:i + 2]))
taken, following = unescape(cells[index]["name"]), unescape(cells[index + 1]["name"])

scan_data = pin(statement(text, taken), "SCD")
text = connect(text, statement(text, following), "SCD", scan_data)
text = connect(text, statement(text, taken), "SCD", pin(statement(text, taken), "Q"))
write(target, text)

del cells[index]
chain["flops"] -= 1
with open(chains_target, "w") as handle:
    json.dump(record, handle, indent=1)
print(f"scan_flop_outside: {taken} taken out of chain 0, {following} follows its predecessor")
