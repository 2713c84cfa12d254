#!/usr/bin/env python3
# Broken port decode of the response router
import re
import sys

INVERSES = {"AO": "AOI", "OA": "OAI", "AND": "NAND", "OR": "NOR", "XOR": "XNOR", "BUF": "INV"}
INVERSES.update({inverted: plain for plain, inverted in INVERSES.items()})


# Give the inverted gate of the same inputs, in the first drive strength the models hold
def inverted(master, known):
    family, _, rest = master.partition("x")
    flavor = rest.split("_ASAP7_75t_")[-1]
    match = re.fullmatch(r"([A-Z]+?)(\d*)", family)
    if not match or match.group(1) not in INVERSES:
        return None
    prefix = INVERSES[match.group(1)] + match.group(2) + "x"
    for name in known:
        if name.startswith(prefix) and name.endswith("_ASAP7_75t_" + flavor):
            return name
    return None


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
known = []
for models in sys.argv[3:]:
    known += re.findall(r"^module\s+(\w+)", open(models).read(), re.M)

# Find the first router cell that reads both low tag bits of the port field
cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s+\\u_response_router\.\S+\s*\(.*?\);)", re.M | re.S)
for match in cell.finditer(text):
    body = match.group(3)
    if "lkp_rsp_tag[5]" not in body or "lkp_rsp_tag[6]" not in body:
        continue
    master = match.group(2)
    other = inverted(master, known)
    if other is None:
        continue
    text = text[:match.start(2)] + other + text[match.end(2):]
    name = body.split()[0]
    print("gatesim_broken_decode: %s changed from %s to %s" % (name, master, other))
    break
else:
    sys.exit("gatesim_broken_decode: no router cell reads lkp_rsp_tag[6:5] in " + source)

# Write the changed copy
with open(target, "w") as out:
    out.write(text)
