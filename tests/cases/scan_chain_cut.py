import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_chain_cut.py NETLIST INSTANCE COPY")
source, instance, copy = sys.argv[1:4]

# The flop's scan input is tied low, so its chain stops there
text = open(source).read()
pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
cut, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"{instance}: found {count} scan inputs to cut, expected 1")
open(copy, "w").write(cut)
