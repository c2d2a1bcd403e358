"""Write a copy of the partition's abstract in which the first input pin with a gate area has
lost every antenna statement, which the read-back must report."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    body = pin.group(2)
    if "DIRECTION INPUT" in body and "ANTENNAGATEAREA" in body:
        stripped = "".join(line for line in body.splitlines(True) if not line.lstrip().startswith("ANTENNA"))
        text = text[: pin.start(2)] + stripped + text[pin.end(2) :]
        break
else:
    sys.exit(f"no input pin with a gate area in {source}")
open(target, "w").write(text)
print(f"case: antenna statements of {pin.group(1)} removed in {target}")
