import re
import sys

# One clock leaf buffer of a netlist drives a net of its own that nothing
# reads, for the clock check's failing case.
source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(BUFx\w+\s+(clkbuf_leaf_\w+)\s*\(.*?\.Y\()([^)]*)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"FAIL no clock leaf buffer in {source}")
net = "loadless_case_net"
text = text[:match.start(3)] + net + text[match.end(3):]
text = re.sub(r"(\n\s*wire\s)", rf"\n wire {net};\1", text, count=1)
open(target, "w").write(text)
print(f"{match.group(2)} now drives {net}")
