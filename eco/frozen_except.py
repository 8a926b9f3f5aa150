#!/usr/bin/env python3
"""Write the cells that the ECO swept into the [frozen] except list of its sign-off configuration.

usage: frozen_except.py ECO_PATCH_REPORT CONFIG [--check]
"""
import sys

report, config = sys.argv[1], sys.argv[2]
swept = sorted(line.split()[1] for line in open(report) if line.startswith("swept "))
if not swept:
    sys.exit(f"{report}: no swept cells")
lines = ["# except: written by eco/frozen_except.py from the ECO's patch report, do not edit by hand"]
lines.append("except = [")
lines += [f'  "{name}",' for name in swept]
lines.append("]")
lines.append("# end of except")
block = "\n".join(lines)
text = open(config).read()
start = text.index("# except:")
end = text.index("# end of except") + len("# end of except")
if "--check" in sys.argv:
    if text[start:end] != block:
        sys.exit(f"{config}: the except list does not match the {len(swept)} cells that the ECO swept; run eco/frozen_except.py")
    print(f"frozen except: {len(swept)} swept cells match")
else:
    open(config, "w").write(text[:start] + block + text[end:])
    print(f"frozen except: {len(swept)} swept cells written")
