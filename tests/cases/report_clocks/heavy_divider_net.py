"""Bad input for report_clocks.tcl: sign-off's parasitics of one corner with thirty times the
ground capacitance on the output clock divider's data net."""

import re
import sys

source, target = sys.argv[1:3]
factor = 30.0

text = open(source).read()
net_id = re.search(r"^(\*\d+) u_core\\\.divider_next$", text, re.M).group(1)
start = text.index(f"*D_NET {net_id} ")
end = text.index("*END", start)
section = text[start:end].split("\n")

scaled = []
for line in section:
    fields = line.split()
    if len(fields) == 3 and fields[0].isdigit() and ":" in fields[1]:
        fields[2] = f"{float(fields[2]) * factor:g}"
        line = " ".join(fields)
    elif fields[:1] == ["*D_NET"]:
        fields[2] = f"{float(fields[2]) * factor:g}"
        line = " ".join(fields)
    scaled.append(line)

open(target, "w").write(text[:start] + "\n".join(scaled) + text[end:])
