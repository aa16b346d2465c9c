import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")
flops = [i for i, statement in enumerate(statements) if re.match(r"\s*SDFH\w+\s", statement)]
if not flops:
    sys.exit("break_chain: no scan flop in " + source)

# The scan input of a flop in the middle of the netlist takes the net of its
# functional input, so its chain carries logic data from there on.
for index in flops[len(flops) // 2:]:
    statement = statements[index]
    scan_in = re.search(r"\.SI\(([^()]*)\)", statement)
    data_in = re.search(r"\.D\(([^()]*)\)", statement)
    if scan_in and data_in and scan_in.group(1) != data_in.group(1):
        break
else:
    sys.exit("break_chain: no scan flop with distinct SI and D nets")

name = statement.split()[1]
statements[index] = statement[:scan_in.start(1)] + data_in.group(1) + statement[scan_in.end(1):]
open(target, "w").write(";".join(statements))
print(f"break_chain: {name} SI moved from {scan_in.group(1).strip()} to {data_in.group(1).strip()}")
