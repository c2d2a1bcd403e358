#!/usr/bin/env python3
"""Copy a routed DEF without spare group 5: its cells, their pins on every net and its tie nets
are taken out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
group = "spare_g05_"
text = open(source).read()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
entries = text[start:end].split(";")
kept = [entry for entry in entries if not re.match(r"\s*- " + group, entry)]
removed = len(entries) - len(kept)
if removed != 14:
    sys.exit(f"{source}: {removed} cells of {group}*, not 14")
count = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
section = ";".join(kept).replace(f"\nCOMPONENTS {count} ;", f"\nCOMPONENTS {count - removed} ;", 1)
text = text[:start] + section + text[end:]

start = text.index("\nNETS ")
end = text.index("\nEND NETS")
entries = text[start:end].split(";")
kept = [entry for entry in entries if not re.match(r"\s*- " + group + r"tie\d_net\b", entry)]
removed = len(entries) - len(kept)
count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
section = ";".join(kept).replace(f"\nNETS {count} ;", f"\nNETS {count - removed} ;", 1)
section = re.sub(r"\( " + group + r"\w+ \w+ \)", "", section)
open(target, "w").write(text[:start] + section + text[end:])
