"""Write a copy of the partition's abstract without its TopMetal1 obstructions, as the abstract
was written up to release 1.7, which the strap check must report."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
obstruction = re.compile(r"^    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+(?=  END\n)", re.M)
if len(obstruction.findall(text)) != 1:
    sys.exit(f"make_case: {source} has no TopMetal1 obstruction to remove")
open(target, "w").write(obstruction.sub("", text))
print(f"case: TopMetal1 obstructions removed in {target}")
